# ==============================================================================
# eco_report.tcl
# Port slack and node port clock arrival
# ==============================================================================

# Extracts the loaded layout (or reads the SPEF that another session wrote,
# with extract 0), then prints the worst slack through the ring and agent
# ports and the node port's clock arrival at each corner
proc eco_report {stage spef {extract 1}} {
    if {$extract} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    read_spef $spef
    foreach corner $::env(CORNERS) {
        foreach {ports pattern} [list ring ring_* agent agent_*] {
            foreach {side check} {max setup min hold} {
                set paths [find_timing_paths -path_delay $side -corner $corner \
                    -through [get_ports $pattern] -group_path_count 1]
                set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
                puts "eco: $stage $ports $check $corner $slack ps"
            }
        }
        # A path's points begin after the clock pin, so the arrival is read
        # from the expanded report
        set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == node_port" *] \
            -filter "direction == input && is_clock"]
        foreach pin [get_full_name $clock_pins] {
            sta::redirect_string_begin
            report_checks -corner $corner -from [get_pins $pin] -format full_clock_expanded -group_path_count 1
            set text [sta::redirect_string_end]
            set arrival ""
            foreach line [split $text \n] {
                if {[string first " $pin (" $line] > 0} {
                    set arrival [lindex $line 1]
                    break
                }
            }
            if {$arrival eq ""} {
                utl::error FLW 955 "eco: no clock arrival at $pin"
            }
            puts "eco: $stage clock $pin $corner $arrival ps"
        }
    }
}
