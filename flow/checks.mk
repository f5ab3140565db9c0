# ==============================================================================
# checks.mk
# The project's own checks on the built levels
# ==============================================================================

CHECK_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIGNOFF_OUT  ?= $(CHECK_ROOT)/build/signoff
FLOW_RESULTS ?= $(CHECK_ROOT)/build/flow/results/asap7
TOP_RESULTS_DIR ?= $(CHECK_ROOT)/build/flow_top/results/asap7/torus_interface/base

final_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v

.PHONY: scan-flush check-targets flat-timing gate-sim idle-power reset-xcheck top-ir

# ------------------------------------------------------------------------------
# Scan shift through every chain of the final netlists
# ------------------------------------------------------------------------------

# Icarus ran over 45 minutes on the top's 28,455 scan flops without an end;
# Verilator takes about two

scan-flush:
	python3 $(CHECK_ROOT)/scripts/scan_flush.py --top ring_stop $(call final_netlist,ring_stop)
	python3 $(CHECK_ROOT)/scripts/scan_flush.py --top node_port $(call final_netlist,node_port)
	python3 $(CHECK_ROOT)/scripts/scan_flush.py --top torus_interface --simulator verilator \
	    $(call final_netlist,torus_interface) $(call final_netlist,ring_stop) $(call final_netlist,node_port)

# ------------------------------------------------------------------------------
# Utilization, SLVT share, skew and insertion delay of each partition
# ------------------------------------------------------------------------------

check-targets:
	for partition in ring_stop node_port; do \
	    TARGET_ODB=$(FLOW_RESULTS)/$$partition/base/6_final.odb \
	    TARGET_FLOORPLAN_ODB=$(FLOW_RESULTS)/$$partition/base/2_floorplan.odb \
	    TARGET_SDC=$(FLOW_RESULTS)/$$partition/base/6_final.sdc \
	    TARGET_SPEF=$(SIGNOFF_OUT)/$$partition/parasitics/SS.spef \
	    openroad -no_splash -exit $(CHECK_ROOT)/scripts/check_targets.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Flat timing, gate-level simulation and idle power
# ------------------------------------------------------------------------------

flat-timing:
	bash $(CHECK_ROOT)/scripts/flat_timing.sh

gate-sim:
	bash $(CHECK_ROOT)/scripts/gate_sim.sh

idle-power:
	bash $(CHECK_ROOT)/scripts/idle_power.sh

reset-xcheck:
	bash $(CHECK_ROOT)/scripts/reset_xcheck.sh

# ------------------------------------------------------------------------------
# Top's static drop with each partition's power spread over its supply pins
# ------------------------------------------------------------------------------

top-ir:
	python3 $(CHECK_ROOT)/scripts/top_ir.py --def $(TOP_RESULTS_DIR)/6_final.def \
	    --views $(FLOW_RESULTS) --signoff $(SIGNOFF_OUT)
