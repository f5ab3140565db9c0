# ==============================================================================
# clock_latency.tcl
# Mean clock arrival at a partition's registers
# ==============================================================================

set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_abstract"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb $stem.sdc
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

set latency [mean_clock_arrival core_clk]
if {$latency <= 0} {
    error "clock_latency: no clock arrival at the registers"
}
set output [open $::env(RESULTS_DIR)/clock_latency.txt w]
puts $output [format "%.1f" $latency]
close $output
puts [format "clock_latency: %.1f ps" $latency]
