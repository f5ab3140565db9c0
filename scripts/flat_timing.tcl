# ============================================================================
# flat_timing.tcl
# Flat timing of torus_interface with its partitions
# ============================================================================

# Run by sta for one corner and one mode, from scripts/flat_timing.sh, which
# sets the FLAT_TIMING_* variables.

proc fail {reason} {
    puts "FLAT TIMING FAIL: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc readable {file} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    return $file
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Captures a report as text, so that its figures can be parsed
proc report_text {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "[lindex $args 0]: $message"
    }
    return $text
}

# Worst slack of a report, or "none" where no path exists
proc worst_of {text what} {
    if {[regexp {No paths found} $text]} {
        return none
    }
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?=\s+(?:slack )?\((?:MET|VIOLATED)\))} $text]
    if {![llength $slacks]} {
        fail "can't parse $what"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1 while its clock arc carries this condition, so every register
# behind a gate would go untimed in shift mode. The copy drops the condition
# from the clock arcs, as sign-off does.
proc ungated_copy {source folder} {
    set target [file join $folder [file tail $source]]
    set input  [open $source]
    set output [open $target w]
    set previous ""
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
                && [string match {*timing_type : combinational*} $previous]} {
            set line ""
            incr dropped
        }
        puts $output $line
        set previous $line
    }
    close $input
    close $output
    if {$dropped == 0} {
        fail "no ICG clock arc condition found in $source"
    }
    return $target
}

# The instance path is split at the SPEF's own divider while it is read. A
# warning means the SPEF and the netlist disagree, and fails the check.
proc read_parasitics {file {instance ""}} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
            break
        }
    }
    close $channel

    sta::set_path_divider $divider
    sta::redirect_string_begin
    if {$instance eq ""} {
        set status [catch {read_spef $file} message]
    } else {
        set status [catch {read_spef -path $instance $file} message]
    }
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    puts -nonewline $text
    if {$status} {
        fail "read_spef $file: $message"
    }
    set target [expr {$instance eq "" ? "torus_interface" : $instance}]
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
        lappend ::failures "$warnings SPEF warnings for $target"
    }
    puts "read $file into $target"
}

# A driver with no load, such as an unused input port, has no net in the
# SPEF. A name that can't be found counts as loaded.
proc drives_load {name} {
    if {[catch {sta::get_port_pin_error pin $name} pin]} {
        return 1
    }
    set wires 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr wires
            }
        }
        $edges finish
    }
    return [expr {$wires > 0}]
}

# Any Tcl error fails the check as well
if {[catch {

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

set corner [setting FLAT_TIMING_CORNER]
set mode   [setting FLAT_TIMING_MODE]
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
set library_corner [dict get {slow SS fast FF} $corner]

set level_folders [dict create \
    torus_interface [setting FLAT_TIMING_TOP       $root/build/signoff/torus_interface] \
    ring_stop       [setting FLAT_TIMING_RING_STOP $root/build/signoff/ring_stop] \
    node_port       [setting FLAT_TIMING_NODE_PORT $root/build/signoff/node_port]]
set partitions [dict create \
    u_stop_xp   ring_stop \
    u_stop_xm   ring_stop \
    u_stop_yp   ring_stop \
    u_stop_ym   ring_stop \
    u_node_port node_port]

set sdc [readable [setting FLAT_TIMING_SDC $root/constraints/torus_interface.$mode.sdc]]
set work [file normalize [setting FLAT_TIMING_WORK $root/build/checks/flat_timing]/${corner}_$mode]
file mkdir $work

# Development mode reads netlists without parasitics, before the levels are
# routed. Its figures mean little and it never passes.
set development [expr {[setting FLAT_TIMING_NO_SPEF 0] eq "1"}]

puts "corner $corner ($library_corner), mode $mode"
if {$development} {
    puts "DEVELOPMENT MODE: no parasitics are read, the result is no sign-off"
}

set failures {}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
file mkdir $work/liberty

suppress_msg 1212
foreach threshold {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $group _] family date
        set base $nldm/asap7sc7p5t_${family}_${threshold}_${library_corner}_nldm_$date.lib
        if {$family eq "SEQ"} {
            read_liberty [ungated_copy [readable $base] $work/liberty]
        } else {
            read_liberty [readable $base.gz]
        }
    }
}

# Typical views only
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty [readable $nldm/$macro.lib]
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------

foreach level {ring_stop node_port torus_interface} {
    read_verilog [readable [dict get $level_folders $level]/layout/final.v]
}

if {[catch {link_design -no_black_boxes torus_interface} message]} {
    fail "link of torus_interface: $message"
}
if {![sta::network_is_linked]} {
    fail "link of torus_interface failed, see the warnings above"
}

set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
    incr leaf_count
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells without a Liberty view, first [lindex $unlinked 0]"
}

dict for {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level} {
        fail "torus_interface has no $level instance $instance"
    }
}
puts "linked torus_interface, $leaf_count leaf cells"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_files {}
if {!$development} {
    lappend spef_files [list [readable [dict get $level_folders torus_interface]/parasitics/$library_corner.spef] ""]
    dict for {instance level} $partitions {
        lappend spef_files [list [readable [dict get $level_folders $level]/parasitics/$library_corner.spef] $instance]
    }
}

# Read once and ahead of the SDC, whose port budgets measure the clock
# arrival. The top goes first, because read_spef replaces a top net's network
# and a partition's file adds its port nets to it. A second read_spef -path
# would add every partition net's capacitance again, so the SDC must set its
# loads before it asks for the arrival, as the top SDC does.
foreach entry $spef_files {
    read_parasitics {*}$entry
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $library_corner SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}

cd $root
if {[catch {source $sdc} message]} {
    fail "[file tail $sdc]: $message"
}
cd $work

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derates
# The partition SDCs derate every cell and net by 5 % and the register files
# by 10 %. The top SDC must reach inside with the same kinds of derate, else
# the missing ones are added here.
write_sdc -no_timestamp $work/effective.sdc
set channel [open $work/effective.sdc]
set effective [read $channel]
close $channel

set derated {}
foreach line [split $effective \n] {
    if {![regexp {^set_timing_derate (.*)$} $line -> words]} {
        continue
    }
    set side [expr {[string match *-early* $words] ? "early" : "late"}]
    set kinds [regexp -all -inline {cell_delay|net_delay} $words]
    if {![llength $kinds]} {
        set kinds {cell_delay net_delay}
    }
    if {![regexp {get_lib_cells \{[^/]*/(fakeregfile_\w+)\}} $words -> target]} {
        if {[string match {*\[get_*} $words]} {
            continue
        }
        set target all
    }
    foreach kind $kinds {
        dict set derated "$target $kind $side" 1
    }
}

foreach {target kind side factor} {
    all                cell_delay early 0.95
    all                cell_delay late  1.05
    all                net_delay  early 0.95
    all                net_delay  late  1.05
    fakeregfile_64x64  cell_delay early 0.90
    fakeregfile_64x64  cell_delay late  1.10
    fakeregfile_128x64 cell_delay early 0.90
    fakeregfile_128x64 cell_delay late  1.10
} {
    if {[dict exists $derated "$target $kind $side"]} {
        continue
    }
    puts "top SDC sets no $side $kind derate on $target, adding $factor"
    if {$target eq "all"} {
        set_timing_derate -$side -$kind $factor
    } else {
        set_timing_derate -$side -$kind $factor [get_lib_cells */$target]
    }
}

set_cmd_units -time ns -capacitance fF -resistance kohm

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

set text [report_text report_parasitic_annotation -report_unannotated]
write_text $work/annotation.rpt $text
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
        $text -> unannotated_count partial_count]} {
    fail "can't parse report_parasitic_annotation"
}

# Drivers are listed one space in, the loads of a partly annotated net two
set drivers {}
foreach line [split $text \n] {
    if {[regexp {^ (\S.*)$} $line -> driver]} {
        lappend drivers $driver
    }
}
if {[llength $drivers] != $unannotated_count + $partial_count} {
    fail "can't parse the driver list of report_parasitic_annotation"
}

if {$development} {
    puts "drivers without parasitics: [llength $drivers], none read"
} else {
    set missing {}
    set unloaded 0
    foreach driver $drivers {
        if {[drives_load $driver]} {
            lappend missing $driver
        } else {
            incr unloaded
        }
    }
    puts "drivers without parasitics: [llength $missing], without load: $unloaded"
    if {[llength $missing]} {
        lappend failures "[llength $missing] nets not fully annotated, first [lindex $missing 0]"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set figures [dict create corner $corner mode $mode]

foreach {side check} {max setup min hold} {
    set text [report_text report_worst_slack -$side -digits 4]
    if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
        fail "can't parse report_worst_slack -$side: [string trim $text]"
    }
    if {[string match -nocase *inf* $worst]} {
        fail "no constrained $check path"
    }
    set text [report_text report_tns -$side -digits 4]
    if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
        fail "can't parse report_tns -$side: [string trim $text]"
    }
    dict set figures ${check}_wns $worst
    dict set figures ${check}_tns $total
    puts [format "%-5s WNS %9.4f ns  TNS %11.4f ns" $check $worst $total]
    if {$worst < 0} {
        lappend failures "$check WNS $worst ns"
    }

    set text [report_text report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4]
    write_text $work/$check.rpt $text
    if {abs([worst_of $text "the worst $check paths"] - $worst) > 0.0002} {
        fail "the worst $check path disagrees with report_worst_slack"
    }
}

# ----------------------------------------------------------------------------
# Paths across partition edges
# ----------------------------------------------------------------------------

set edge_pins {}
set edge_table [format "%-12s %-9s %10s %10s\n" instance direction setup hold]
dict for {instance level} $partitions {
    foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
        if {![llength $pins]} {
            fail "no $direction pins found on $instance"
        }
        set edge_pins [concat $edge_pins $pins]
        set row [list $instance $direction]
        foreach {side check} {max setup min hold} {
            set text [report_text report_checks -path_delay $side -through $pins -format end -digits 4]
            lappend row [worst_of $text "$check paths through $instance $direction pins"]
        }
        append edge_table [format "%-12s %-9s %10s %10s\n" {*}$row]
    }
}
puts "worst slack through partition pins (ns)"
puts -nonewline $edge_table

set text ""
foreach {side check} {max setup min hold} {
    set paths [report_text report_checks -path_delay $side -through $edge_pins -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 4]
    worst_of $paths "$check paths across partition edges"
    append text $paths
}
write_text $work/boundary.rpt "$edge_table\n$text"

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

# Latency of each register's active edge, midway between early and late, as
# sign-off measures it. The register files' clock pins are listed apart and
# stay out of the skew.
if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}
set sinks [::clock_arrival::latencies]
if {![dict exists $sinks core_clk]} {
    fail "core_clk reaches no register"
}

set groups {}
dict for {pin corners} [dict get $sinks core_clk] {
    set latency [expr {[lindex $corners 1] * 1e9}]
    set group [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $group]} {
        set group top
    }
    if {[string match fakeregfile_* [[[$pin instance] cell] name]]} {
        dict lappend groups "$group macros" $latency
    } else {
        dict lappend groups $group $latency
        dict lappend groups all $latency
    }
}
if {![dict exists $groups all]} {
    fail "core_clk reaches no standard cell register"
}

set clock_table [format "%-20s %7s %9s %9s %9s %9s\n" group sinks min mean max skew]
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append clock_table [format "%-20s %7d %9.4f %9.4f %9.4f %9.4f\n" \
        $group [llength $values] $least $mean $most [expr {$most - $least}]]
    if {$group eq "all"} {
        dict set figures skew        [format %.4f [expr {$most - $least}]]
        dict set figures latency_min [format %.4f $least]
        dict set figures latency_max [format %.4f $most]
    }
}
puts "core_clk latency at registers (ns)"
puts -nonewline $clock_table
write_text $work/clocks.rpt $clock_table

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    set status FAIL
} elseif {$development} {
    set status DEVELOPMENT
} else {
    set status PASS
}
dict set figures status $status

set row {}
foreach key {corner mode setup_wns setup_tns hold_wns hold_tns skew latency_min latency_max status} {
    lappend row [dict get $figures $key]
}
write_text $work/result.txt "[join $row \t]\n"

if {$status eq "FAIL"} {
    fail [join $failures ", "]
} elseif {$status eq "DEVELOPMENT"} {
    puts "FLAT TIMING DEVELOPMENT ONLY: no parasitics, not a sign-off result"
    exit 2
}
puts "FLAT TIMING PASS"
exit 0

} message]} {
    fail $message
}
