# ==============================================================================
# ring_stop.sdc
# Ring stop constraints, func and shift modes
# ==============================================================================

# Units are ps and fF. The mode comes from a Tcl variable 'mode' or from
# SIGNOFF_MODE. The flow sets neither and then times func with scan_en left
# free, so that the shift paths get hold repair as well.
if {![info exists mode]} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
}
if {$mode ni {flow func shift}} {
    error "ring_stop.sdc: unknown mode $mode"
}

# Every query must match, so a renamed port stops the flow here
proc matching {kind pattern} {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] == 0} {
        error "no $kind match $pattern"
    }
    return $found
}

proc port_group {pattern} {
    return [matching ports $pattern]
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 10000 : 1000}]

create_clock -name core_clk -period $period [port_group clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en drives every scan flop's SE and every clock gate's test enable
if {$mode eq "func"} {
    set_case_analysis 0 [port_group scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [port_group scan_en]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeregfile views are typical only, so the macros get 10 %
set register_files [matching lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set ring_inputs     [port_group ring_in_*]
set ring_outputs    [port_group ring_out_*]
set recv_inputs     [port_group recv_*]
set extract_outputs [port_group extract_*]
set request_outputs [concat [port_group arb_req_out*] [port_group arb_retry_out*]]
set request_inputs  [concat [port_group arb_req_in*] [port_group arb_retry_in*]]
set grant_outputs   [port_group arb_gnt_out*]
set grant_inputs    [port_group arb_gnt_in*]
set credit_outputs  [port_group credit_out*]
set credit_inputs   [port_group credit_in*]
set config_inputs   [port_group cfg_*]
set status_outputs  [port_group stat_*]
set reset_input     [port_group rst_n]
set scan_enable     [port_group scan_en]
set scan_inputs     [port_group scan_in*]
set scan_outputs    [port_group scan_out*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The abstract for the top is written without drivers, because the timing
# model would count the driver into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [port_group clk] \
        $ring_inputs $recv_inputs $request_inputs $grant_inputs $credit_inputs \
        $config_inputs $reset_input $scan_enable $scan_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so the tree's
# insertion delay cancels between partition and top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ring ports
# R0 and R4 sit next to their pins. The top owns 500 ps at the die edge plus
# 150 ps of wire to the partition, which leaves 320 ps inside.
set_input_delay  {*}$outside -max 650 $ring_inputs
set_output_delay {*}$outside -max 650 $ring_outputs

# Crossbar data
# recv comes from the top's crossbar register, which has 400 ps to reach the
# pins. extract goes to it, with 600 ps left for the wire and the OR of
# sources.
set_input_delay  {*}$outside -max 400 $recv_inputs
set_output_delay {*}$outside -max 600 $extract_outputs

# Request and grant
# They make one round trip in a cycle. Source register to pin takes 200 ps,
# the top's wire 150, the destination's arbiter pin to pin 300, the wire back
# 150 and grant pin to source register 200. A stop is source and destination.
set_output_delay {*}$outside -max 800 $request_outputs
set_input_delay  {*}$outside -max 350 $request_inputs
set_output_delay {*}$outside -max 350 $grant_outputs
set_input_delay  {*}$outside -max 800 $grant_inputs

# Credits
# Register to pin takes 250 ps, the top's wire 250 and pin to counter 500
set_output_delay {*}$outside -max 750 $credit_outputs
set_input_delay  {*}$outside -max 500 $credit_inputs

# Configuration and status
# Both run to the register block at the die's west end
set_input_delay  {*}$outside -max 400 $config_inputs
set_output_delay {*}$outside -max 500 $status_outputs

# Reset and scan enable
# Both are buffered across the die by the top
set_input_delay  {*}$outside -max 300 [concat $reset_input $scan_enable]

# Scan ports
# Threaded straight from the die's scan pins
if {$mode eq "shift"} {
    set_input_delay  {*}$outside -max 3000 $scan_inputs
    set_output_delay {*}$outside -max 3000 $scan_outputs
} else {
    set_input_delay  {*}$outside -max 500 $scan_inputs
    set_output_delay {*}$outside -max 500 $scan_outputs
}

# Hold
# Every input may change at the mean arrival, and every output is captured
# there, except the grants. Every arbiter holds its grants until 40 ps after
# the mean arrival, so a grant input changes no sooner. From the mean itself,
# the grant's 200 ps setup window less the early and late derates of two
# clock paths of about 500 ps leaves no room for the hold delay.
set_input_delay  {*}$outside -min 0 [concat $ring_inputs $recv_inputs $request_inputs \
    $credit_inputs $config_inputs $reset_input $scan_enable $scan_inputs]
set_input_delay  {*}$outside -min 40 $grant_inputs
set_output_delay {*}$outside -min 0 [concat $ring_outputs $extract_outputs $request_outputs \
    $credit_outputs $status_outputs $scan_outputs]
set_output_delay {*}$outside -min -40 $grant_outputs

# ------------------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------------------

# rst_n forces ring_out to an empty slot. Every R4 register is reset to 0 from
# the first edge in reset, which an assertion in the RTL checks, so the rise of
# rst_n changes no output. Its fall is the asynchronous assertion of the top's
# reset synchronizer, so neither edge is a timed event at these pins.
set_false_path -from $reset_input -to $ring_outputs
