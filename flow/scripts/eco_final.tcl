# ==============================================================================
# eco_final.tcl
# The ECO's figures on its routed layout, with its constraints as committed
# ==============================================================================

# eco_edit.tcl bends its session's constraints for the repair, so the
# routed layout is read again here with the ECO's constraints as committed.
# Nothing is written to the layout after the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_report.tcl
load_design 6_1_fill.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]

file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
eco_report eco $::env(OBJECTS_DIR)/6_1_eco.spef
