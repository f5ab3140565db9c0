# ==============================================================================
# common.mk
# Flow settings shared by every level
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_ROOT

# ------------------------------------------------------------------------------
# Platform and libraries
# ------------------------------------------------------------------------------

export PLATFORM        = asap7

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis maps at the slow corner. The platform's own default is the fast one.
export CORNER          = WC

export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MACRO_LEF_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(MACRO_LEF_FILES)

# The fakeregfile views are typical only, so both corners read the same file
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# The fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Cells left out
# ------------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS later with '=', so this list overrides
# it. DFFHQx4 has no scan twin. The platform's SDF* is left out, so that the
# resizer can size the scan flops that scan_swap.tcl puts in.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*
override export DONT_USE_CELLS = $(FLOW_DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock full- and half-adder map and yosys' own ABC pass give slow logic
# at this clock, so both are left out and the flow's ABC speed script maps.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl

# ------------------------------------------------------------------------------
# Placement and timing repair
# ------------------------------------------------------------------------------

# Setup is repaired 20 ps past zero and hold 15 ps past it. The flow's
# several-corner session read up to 25 ps kinder than one-corner sign-off,
# and hold inside a block came out 4 to 6 ps worse in flat timing.
export SETUP_SLACK_MARGIN  = 20
# Design repair aims 20% inside the slew and load limits, because no repair
# follows the global route (SKIP_INCREMENTAL_REPAIR) and routed wires put 71
# of the ring stop's pins over the 320 ps slew limit at sign-off (runs/r07)
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export HOLD_SLACK_MARGIN   = 15
export HOLD_BUFFER_PERCENT = 40

# Timing is repaired after the clock tree only. The incremental global route
# that follows a repair at global route ran over 50 minutes on the ring stop
# without finishing.
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# pre_cts.tcl models clock wires on M5 and takes the register files' clock
# pins off the tree; post_cts.tcl hangs them on a buffer of their own.
export PRE_CTS_TCL        = $(FLOW_DIR)/scripts/pre_cts.tcl
export MACRO_CLOCK_PINS  ?= rclk wclk
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_LEAD   = 30

# LVT buffers (the first Vt listed), leaf clusters of at most 16 sinks within
# 40 um: BUFx8 leaves with 24 sinks gave the ring stop 68.7 ps of clock-pin
# slew at the typical corner, where the specification allows 60 (runs/r07). Level balancing is left off: it padded every branch to the depth of
# the doubly gated ones and put 80 ps more insertion delay on the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
                  -buf_list "BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 40

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again after the tree and only then is timing repaired (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)
