# ==============================================================================
# clock_latency.tcl
# Mean clock arrival at a partition's registers
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_abstract.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_abstract.spef
source /opt/signoff/sdc.tcl

set latency [mean_clock_arrival core_clk]
if {$latency <= 0} {
    error "clock_latency: no clock arrival at the registers"
}
set output [open $::env(RESULTS_DIR)/clock_latency.txt w]
puts $output [format "%.1f" $latency]
close $output
puts [format "clock_latency: %.1f ps" $latency]
