# ==============================================================================
# clock_report.tcl
# Latency and skew of every clock, and the register files' clock arrival
# ==============================================================================

foreach clock [all_clocks] {
    if {[llength [all_registers -clock $clock -cells]] == 0} {
        continue
    }
    report_clock_latency -clock $clock -digits 1
}

# A register file's clock arrival is the latency of its read clock pin
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : ""}] {
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {[llength $pin] == 0} {
            continue
        }
        report_checks -path_delay max -to [get_pins [$inst getName]/*] -format full_clock_expanded \
            -group_path_count 1 -digits 1 -fields {fanout}
        break
    }
}
