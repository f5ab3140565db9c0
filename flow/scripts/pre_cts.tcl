# ==============================================================================
# pre_cts.tcl
# Clock tree set-up: wire model and register file clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree's trunks are
# routed on M5, which has 19, so the tree is built and balanced against that.
set_wire_rc -clock -layer M5

# Wide fine gates split into leaf-level clones
if {[info exists ::env(CLOCK_GATE_SINKS)] && $::env(CLOCK_GATE_SINKS) > 0} {
    source [file join [file dirname [info script]] gate_clone.tcl]
}

# The tree builder puts macros on a tree of their own and balances it
# coarsely against the registers. Each register file's clock pins are taken
# off the clock net here and hung on a buffer of their own after the tree is
# built (post_cts.tcl), fed from the root of the same gated clock.
set ::macro_clock_pins {}
set macro_pin_names [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni $macro_pin_names} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin_name has no clock net"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
