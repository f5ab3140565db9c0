# ==============================================================================
# scan_swap.tcl
# Flip-flops swapped for scan flip-flops
# ==============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN is replaced here by
# the SDFH of the same drive and threshold, under the same name. Both have QN
# only, so the chains that scan_stitch.tcl builds invert at every stage.
# dbInst swapMaster refuses masters with other pins, hence the new instance.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set others  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        set inst_name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${inst_name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan rename $inst_name
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match SDFH* $name]} {
        lappend others "[$inst getName] ($name)"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# A flop with an asynchronous reset has no scan twin in ASAP7. Only the reset
# synchronizers of the top may have one, and they stay off the chains.
foreach other $others {
    utl::warn FLW 903 "scan_swap: no scan twin for $other"
}
utl::info FLW 904 "scan_swap: $swapped flip-flops now scan flip-flops"
