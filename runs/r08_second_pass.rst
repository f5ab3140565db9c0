.. ============================================================================
.. r08_second_pass.rst
.. Second full pass: gate enables, port budgets after balancing, ECO stage
.. ============================================================================

=====================================================
R08 Second pass: gate enables, budgets and timing ECO
=====================================================

Every level was built again from synthesis on a new machine, with the flow of commits 681f493
to 646b6b0 (port budgets read after clock balancing, M5 straps at 2.7 um, leaf clusters of 16,
slew and capacitance margins, the node port's crossbar pins in one span per bus, and placement
parasitics after a top route with overflow). The ring stop is on the frozen RTL. The node port
and the top are on the RTL of commit eb9312b, whose reason is the first section. Runs were
pinned at four threads (ring stop, top) and eight (node port). Every figure rests on the
register files' typical-only views and is an estimate.

1 Clock-gate enables from the node port's inputs
================================================

The node port's first tree of this pass, on the frozen RTL, missed setup at a gate enable::

    final |  ... | -201.582 |   -12184.4 | ... | u_landing.u_request_gate.u_icg/ENA

The landing gates opened on the accept, which is agent_in_valid and agent_in_class through two
gates. Agent inputs arrive 600 ps after the registers' mean clock, and a gate is clocked about
260 ps before its registers with about 80 ps of setup, so no placement closes such a path. The
top showed the same path from agent_in_class (-194.6 ps). Global routing of that database gave
19 of overflow and -206.8 ps, and the run was stopped there.

Commit eb9312b takes every partition input off the gate enables. The landing gates open on the
registered agent_in_ready of their class and load through a hold mux on the accept. The agent
output slices open on the registered terms of their loads, and agent_out_ready selects the hold
mux. The receive registers lost their gate and load through a hold mux on recv_valid. Every
register loads in the same cycles as before. The bench passes at every level (15, 15 and 16
runs), the node port catches 29 of 30 mutants with 100% line and 99.4% branch coverage, the
assertions and the four-state reset check pass, and synthesis keeps 8,234 flip-flops in 36,468
cells (34,050 before). An idle node now clocks 707 more flip-flops.

2 Ring stop
===========

The ring stop's tree took 2,727 hold buffers (12.4% of area). Global routing finished with no
overflow and +5.3 ps of setup, and detailed routing took 57 minutes on four threads to no
violation. The first sign-off gave::

    SIGNOFF FAIL ring_stop (not signed off): 20 passed; failed: gatesim, structure, record;
    open: mutants, ir, slack, clocks, electrical

The three failures are pending rows of run R07 whose checks now pass (gate-level simulation
24 of 24, the unread input allowed, the record written). The following table compares the
open checks with run R07.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - R07
     - R08 before the ECO
     - Cause
   * - setup, SS
     - -92.2 ps, 86 endpoints
     - -13.7 ps, 2 endpoints
     - ring_in_flit to u_pipeline.r0_flit
   * - hold, FF
     - -5.2 ps
     - -11.1 ps, 105 endpoints
     - scan shift paths (SI) inside the read staging
   * - clock-pin slew, TT
     - 68.7 ps, 36 pins
     - 103.1 ps, 26 pins
     - leaves of 16 spread over 54 um
   * - signal slew, SS
     - 0.398 ns, 71 pins
     - 0.474 ns, 129 pins
     - no design repair after routing
   * - IR drop
     - 0.96%
     - 0.53% on VDD, VSS passes
     - register file word 0
   * - mutants
     - 23 of 30
     - 23 of 30
     - listed as a fault of the tool

Reading the budgets after clock balancing removed the setup miss on the ring inputs, and the
M5 straps at 2.7 um took the drop from 0.96% to 0.53%. Clusters of 16 did not cure the clock
slew, because the gated staging entries spread their registers along the partition: the
worst leaf (clkbuf_leaf_12 of u_read_staging.entry[7].flit_clk) drives 16 registers across
x = 70 to 124 um.

3 Timing ECO on the routed database
===================================

The last misses are mended by a scripted stage, ``make eco-PARTITION``
(``flow/scripts/timing_eco.tcl``), on the filled database before the final report. It reads
sign-off's extraction of the slow and fast corners, whose worst slack it reproduced (setup
-12.3 ps, hold -11.1 ps against sign-off's -13.7 and -11.1 ps). It buffers an input that scan
stitching joined straight to a flop (scan_in[2]), moves clock leaves wider than 40 um from
BUFx8 to BUFx16f (30 leaves), repairs slew, then hold with 10 ps of margin and setup, with
every old cell locked. It then clears the wires of every changed net and of every net within
2 um of a new or changed cell, since a new cell can take a neighbour's pin access (the first
try stopped on DRT-1231 at an untouched pin), and routes again.

4 Node port
===========

The node port's tree on commit eb9312b gave::

    final |  ... | -129.054 |   -16812.1 | ... |   1263 | u_landing.reply_flit\[202\]$_DFFE_PP_/D
    final |  2 |     830 | ... | -20.058 | -259.856 | u_eject_output.load_early$_SDFF_PN0_/SI

Two kinds of path miss. The agent inputs reach the landing hold muxes 600 ps after the
reference, through 126 ps of wire from the pins at the east edge (x = 287.6 um), and the
landing registers are clocked 75 ps before the registers' mean. Registers behind the root gate
(clocked at 587 ps) feed enables of fine gates on the free clock, which are clocked at 280 ps,
for example parked_valid to u_landing.u_write_gate (-150.6 ps). Hold repair stopped at 830
buffers with -20.1 ps left, where setup and hold meet on the same endpoints.

An optional split of every wide fine gate into clones of at most 16 registers was tried on
the same placed database (``gate_clone.tcl``, 39 gates, 397 clones), so that each gate is
clocked just ahead of its registers. The following table compares the two trees.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - base, one gate a register group
     - -129.1 ps
     - -16.8 ns
     - -20.1 ps (830 buffers)
   * - clones of at most 16 registers
     - -144.5 ps
     - -13.5 ns
     - +2.6 ps (10,405 buffers)

The split mends the gate enables, but the worst paths move to the agent inputs and to rst_n,
whose hold buffers then cost setup at the cloned gates, so it stays off. The next fixes are the
agent pins beside the landing registers, or the landing group clocked at the mean, and the
root-gated enables taken from registers on the free clock.

Global routing left 22 of overflow.

5 Top
=====

The top was placed on the partitions' placed views and given its tree on their clock-tree
views (node port 426.3 ps, ring stop 259.5 ps from clock pin to register mean). The trunk
balanced every partition to within 8 ps of the top's registers at 680 ps, which misses the
specification's insertion delay of 595 ps. After the tree::

    final |  ... | -102.291 |   -15638.4 | ... | u_node_port/agent_out_ready[1]
    final |  0 |     676 | ... |  15.000 |   0.000 | u_crossbar.u_port_xp.recv_flit[39]$_DFF_P_/SI

The worst path now is agent_out_ready into the node port's output hold muxes. Global routing
finished with 845 of overflow after fifteen iterations. Of the 280 overflowing cells, 239 have
no capacity at all: they lie inside the node port's outline where its crossbar pins stand,
which the global router sees as a CORE master while the top opens M7 over the partitions. The
rest lie in the channel above the node port (die x = 120 to 210 um). The saved guides carry no
congestion flag, so detailed routing starts from them.

6 State at landing
==================

The ECO stage reproduced sign-off's slack and routed the ring stop to no violation once, but
stopped before writing: check_placement found resized flops that had been locked in place and
overlapped their neighbours (DPL-0033). Locking now keeps only cells whose master is unchanged
and the database is written before the check. The next try stopped in detailed routing on
DRT-1231 at an untouched pin (u_pipeline.r4_flit[175] D), and the retry that reads the pin from
the log did not take it. The routed ring stop of this pass is therefore the one without the
ECO, whose sign-off is section 2.

The node port's detailed route did not converge: after twenty iterations on eight threads it
held 2,408 violations and then rose to 7,440. The top's detailed route held 259 to 1,109
violations after a similar count. Neither reached GDS in this pass, so neither has a sign-off,
and the flat timing, gate-level simulation, idle power and scan flush scripts have not run on
final netlists of this pass. ``make signoff`` has not run end to end.
