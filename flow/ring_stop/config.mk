# ==============================================================================
# config.mk
# Ring stop partition settings
# ==============================================================================

export DESIGN_NAME     = ring_stop
export DESIGN_NICKNAME = ring_stop
export MACRO_NAMES     = fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         ring_stop.v \
                         stop_slot_pipeline.v \
                         stop_slot_decode.v \
                         stop_slot_grab.v \
                         stop_credits.v \
                         stop_reservation.v \
                         stop_reply_mark.v \
                         stop_read_staging.v \
                         flit_store.v \
                         write_arbiter.v \
                         secded_encode.v \
                         secded_decode.v \
                         sram_64x64.v \
                         sram_128x64.v \
                         clock_gate.v)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ring_stop.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis (15,097 cells): 2,414 um2 of cells, 312
# more once the 4,286 flops are scan flops, 936 of macros and about 40 of
# taps, 3,702 um2 in all. At 53 % that takes 6,986 um2 of core, which the
# 51.84 um of rows in the 54 um band give at 134.784 um (624 x 0.216 um).
export DIE_AREA  = 0 0 136.944 54.0
export CORE_AREA = 1.08 1.08 135.864 52.92

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/partition_floorplan.tcl
export MACRO_PAIR_ORDER    = fakeregfile_64x64
export MACRO_STRIP_WIDTH   = 12.0
export MACRO_EAST_SETBACK  = 20.0

# The macros are fixed before the flow's macro placer runs, which then only
# checks that each fits the core with this halo around it
export MACRO_PLACE_HALO    = 2 2

# Crossbar and ring output pins share the east side, which faces the die's
# centre in all four placements (R0, MY, MX, R180). Control pins go north,
# the side that MX and R180 turn toward the middle band.
export PINS_WEST  = ring_in_*
export PINS_EAST  = ring_out_* recv_* extract_* arb_* credit_*
export PINS_NORTH = cfg_* stat_* clk rst_n scan_*
# One horizontal layer, so that mirrored copies keep every pin on track. The
# east side then needs every M4 track: 769 pins on about 1,100.
export IO_PLACER_H     = M4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export IO_PLACER_V = M5

export PDN_TCL = $(FLOW_DIR)/scripts/partition_pdn.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS = 0 core_clk 1 core_clk 2 core_clk

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
