# ==============================================================================
# config.mk
# Node port partition settings
# ==============================================================================

export DESIGN_NAME     = node_port
export DESIGN_NICKNAME = node_port
export MACRO_NAMES     = fakeregfile_64x64 fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         node_port.v \
                         port_landing.v \
                         port_route_table.v \
                         port_send.v \
                         port_send_pool.v \
                         port_region_arbiter.v \
                         port_receive.v \
                         port_eject_output.v \
                         port_eject_fifo.v \
                         port_event_merge.v \
                         flit_store.v \
                         write_arbiter.v \
                         secded_encode.v \
                         secded_decode.v \
                         sram_64x64.v \
                         sram_128x64.v \
                         clock_gate.v)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/node_port.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis (35,025 cells): 5,154 um2 of cells, 565
# more once the 7,751 flops are scan flops, 2,060 of macros and about 60 of
# taps, 7,840 um2 in all. At 53 % that takes 14,793 um2 of core, which the
# 51.84 um of rows in the 54 um band give at 285.552 um (1,322 x 0.216 um).
export DIE_AREA  = 0 0 287.712 54.0
export CORE_AREA = 1.08 1.08 286.632 52.92

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/partition_floorplan.tcl
export MACRO_PAIR_ORDER    = fakeregfile_64x64 fakeregfile_128x64
export MACRO_STRIP_WIDTH   = 12.0
export MACRO_EAST_SETBACK  = 20.0

# The macros are fixed before the flow's macro placer runs, which then only
# checks that each fits the core with this halo around it
export MACRO_PLACE_HALO    = 2 2

# The agent bus leaves east. Everything else faces the middle band on the
# north side, which carries about 1,500 pins on M5.
export PINS_EAST   = agent_*
export PINS_NORTH  = extract_* recv_* arb_* credit_* cfg_* stat_* clk rst_n scan_*
# The crossbar buses stand under the top's centre column (die x 146.9 to
# 196.1, here 126.8 to 176.0) and up to 19 um to either side of it, so that
# they rise nearly straight into it. Spread over die x 92 to 224 they turned
# sideways in the 12 um channel above, where the top kept its global-route
# overflow (runs/r07). Packed in the column's 47 um as one group, the pin
# placer put them in its western 22 um, and both the node port and the top
# overflowed there (runs/r08). Each 240-bit bus now has a 17 um span of its
# own on M3 and M5, about 850 tracks, with the west-facing stops' buses to
# the west. Within a span the pin placer still packs the pins next to their
# loads: run R09 had 194 pins on every M3 and M5 track of 4 um (x 160 to 164
# um), and 3,295 of the router's 3,331 violations in that column. A minimum
# distance of two tracks leaves a free track beside each pin for its via and
# still fits every span (243 pins against 413 places in 17 um, 285 against
# 485 in 20 um).
export PIN_SPANS   = extract_xp_* 108 125 extract_yp_* 125 142 recv_* 142 162 \
                     arb_* 142 162 credit_* 142 162 extract_xm_* 162 179 extract_ym_* 179 196
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export PDN_TCL = $(FLOW_DIR)/scripts/partition_pdn.tcl

# Port buffers stand within 10 um of their pins (port_buffers.tcl): at the
# pins themselves, the north edge's buffers filled the rows under the pins
# and detailed routing began with 43,156 violations in run R10.
export PORT_BUFFER_REACH = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS = 0 core_clk 1 core_clk

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6

# About 1,000 of global-route overflow stays where the agent buses cross the
# abutted inject and eject macro pairs on M5 and M6 (runs/r07). Thirty
# congestion iterations took 39 minutes without removing it, so twenty are
# run with a smaller reserve, and the detailed router clears what is left.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/congested_global_route.tcl

# Detailed routing stops after six iterations, so that the partition
# reaches a layout and a whole sign-off however many violations are left,
# and the top can be relinked onto it within one working session. Run R08
# held 2,408 after about twenty iterations of 17 to 20 minutes on eight
# threads and then rose to 7,440; R09, capped at ten, left 3,331 in the pin
# column that the pins' spacing now opens; R10 had 11,621 after four.
export DETAILED_ROUTE_END_ITERATION ?= 6
