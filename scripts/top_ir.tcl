# ============================================================================
# top_ir.tcl
# Top's drop analysis on split partition abstracts
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/asap7sc7p5t_DFFHQNH2V2X.lef
foreach lef $::env(TOP_IR_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_IR_DEF)

# Typical corner, as the partitions' own power figures
foreach lib [lsort [glob $platform/lib/NLDM/*TT*.lib*]] {
    read_liberty $lib
}

# The platform's layer values, and M8 and M9, which it leaves without
# resistance, at the extraction rules' values as in the top's flow
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3

# Clocks for the default activity of the top's own cells (units of ps)
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set volts 0.7
set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Partition power from their own runs
set partition_power [dict create {*}$::env(TOP_IR_POWER)]
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_power $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $partition_power $master]
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "no partition instances in $::env(TOP_IR_DEF)"
}

foreach net {VDD VSS} {
    set voltages $::env(TOP_IR_WORK)/$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $voltages

    # Worst node inside each partition's outline, and over the top's own cells
    set worst [dict create]
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        set place top_cells
        set kind standard
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL" && [lsearch $partitions $inst] >= 0} {
            set place [$inst getName]
            set kind [[$inst getMaster] getName]
        }
        if {![dict exists $worst $place] || $drop > [lindex [dict get $worst $place] 1]} {
            dict set worst $place [list $kind $drop]
        }
    }
    close $file
    dict for {place figures} $worst {
        lassign $figures kind drop
        puts [format "TOP IR RESULT %s/%s %s drop %.3f mV of %s V" $place $net $kind [expr {1000 * $drop}] $volts]
    }
}
