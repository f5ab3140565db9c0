# ==============================================================================
# eco.mk
# Make rules for the revision 2 ECO of the top
# ==============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK    ?= $(ECO_ROOT)/build/flow_top
ECO_BASE     = $(ECO_WORK)/results/asap7/torus_interface/base
ECO_RESULTS  = $(ECO_WORK)/results/asap7/torus_interface/eco
ECO_CORES   ?= 3
ECO_SIGNOFF ?= $(ECO_ROOT)/build/signoff/torus_interface_eco

ifndef FLOW_DONT_USE_CELLS
include $(ECO_ROOT)/flow/common.mk
endif

# The base top is relinked onto the routed partition views, which the ECO
# reads as they are, since the partitions take no part in it
ECO_FLOW = $(MAKE) -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(ECO_ROOT)/flow/torus_interface/config.mk \
             WORK_HOME=$(ECO_WORK) \
             NUM_CORES=$(ECO_CORES) \
             FLOW_VARIANT=eco \
             PARTITION_VARIANT=base \
             DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)"

.PHONY: eco-torus_interface eco-finish eco-signoff

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

# The variant is laid anew from the base's final layout each time, so the
# base stays as the flow made it and the ECO always starts from it. The edit
# session moves the pins, repairs and routes the changed nets among the base's
# wires; it bends its own constraints for the repair, so the ECO's figures
# are read in a session of its own on the committed ones.
eco-torus_interface:
	test -f $(ECO_BASE)/6_final.odb
	for folder in results logs reports objects; do \
	    rm -rf $(ECO_WORK)/$$folder/asap7/torus_interface/eco; \
	    mkdir -p $(ECO_WORK)/$$folder/asap7/torus_interface/eco; \
	done
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	printf 'set ::clock_tree_built 1\nsource $(ECO_ROOT)/constraints/torus_interface_eco.sdc\n' \
	    > $(ECO_RESULTS)/6_0_eco.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_final.tcl RUN_LOG_NAME_STEM=6_0_eco_final
	$(MAKE) -C $(ECO_ROOT) eco-finish

# The flow's final report and GDS on the routed ECO
eco-finish:
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole configuration, as for the base top. ECO_ONLY picks checks, such
# as ECO_ONLY=frozen,placement,timing,goals for the ECO's own figures.
eco-signoff:
	cd $(ECO_ROOT) && signoff run signoff/torus_interface_eco.toml -j $(ECO_CORES) \
	    $(if $(ECO_ONLY),--only $(ECO_ONLY)) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF)
