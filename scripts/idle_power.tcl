# ============================================================================
# idle_power.tcl
# Standard-cell power of one activity window
# ============================================================================

# Run in sta by scripts/idle_power.sh, which sets POWER_LIBERTY,
# POWER_NETLISTS, POWER_VCD, POWER_SCOPE, POWER_REPORT and optionally
# POWER_SPEF (pairs of instance path and file, "-" for the top).

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design torus_interface

# ----------------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------------

# Liberty times are in ps
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_groups -asynchronous -group core_clk -group apb_clk

# Power is computed once, at the first report, so parasitics come first
if {[info exists ::env(POWER_SPEF)]} {
    foreach {instance spef} $::env(POWER_SPEF) {
        if {$instance eq "-"} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
    report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

set report $::env(POWER_REPORT)
report_power > $report

set totals {}
set handle [open $report r]
while {[gets $handle line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
             $line -> group internal switching leakage total]} {
        if {![dict exists $totals $group]} {
            dict set totals $group [list $internal $switching $leakage $total]
        }
    }
}
close $handle

foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $totals $group]} {
        puts "POWER MISSING $group"
        exit 1
    }
    lassign [dict get $totals $group] internal switching leakage total
    puts [format "POWER %-13s %12s %12s %12s %12s" $group $internal $switching $leakage $total]
}
exit 0
