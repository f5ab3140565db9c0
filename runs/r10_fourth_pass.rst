.. ============================================================================
.. r10_fourth_pass.rst
.. Fourth pass: port buffers, pin spacing, scan enable tree, top grid
.. ============================================================================

================================================================
R10 Fourth pass: port buffers, pin spacing and the top's grid
================================================================

Every level was built again from placement on the RTL of commit eb9312b, with the flow of
commit a35a48c (the partitions) and a35a48c with 5fb5583 (the top). The partitions' synthesis
and floorplans are R09's. Runs were pinned at four threads (ring stop, top) and eight (node
port). Every figure rests on the register files' typical-only views and is an estimate.

1 Changes
=========

The fixes that R09 called for went into one pass, each from a report of R09:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Change
     - Cause in R09
   * - port buffers at their pins (port_buffers.tcl after global placement)
     - the node port's agent_in_valid buffer stood 134 um from its pin, so the port's driver
       met 36 fF of wire (0.19 ns at SS): the worst setup path and the 140 slew misses. The
       script moved 1,964 buffers in the node port (58,823 um in all) and 1,144 in the ring
       stop, and gave a buffer to each scan input that met none (2 and 3).
   * - node port pins two tracks apart (PLACE_PINS_ARGS)
     - 194 pins on every M3 and M5 track of 4 um at x = 160 to 164 um, and 3,295 of the
       3,331 routing violations in that column. The densest 4 um now holds 98 pins.
   * - scan_en free in the top's flow (TOP_FLOW_SCAN_FREE), with a 300 ps budget
     - held at 0 by case analysis in the flow, the net was never repaired: 115.5 ns of slew on
       2,549 scan-enable pins
   * - top grid: M7 at 10.8 um, M8 at 5.4 um (1.2 um wide), M9 at 10.8 um
     - 15.9% of drop at the node port with M7 to M9 at 21.6 um (section 5)
   * - relink of the top's filled layout onto the routed partition views (make top-relink)
     - the macro check found twelve obstruction layers that differ between the clock-tree
       views, which the top is built on, and the routed ones
   * - top scan flush in Verilator (scan_flush.py --simulator verilator)
     - Icarus ran over 45 minutes on the top's 28,455 scan flops without an end

2 Ring stop
===========

The ring stop went from placement to GDS in 56 minutes on four threads. Detailed routing
ended with no violation (9,249, 1,761, 1,310, 64, 0). Its whole sign-off gave::

    SIGNOFF OPEN ring_stop (not signed off): 22 passed; open: mutants, ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Figure
     - R09
     - R10
   * - setup WNS, SS
     - -13.7 ps (2 endpoints)
     - +3.6 ps
   * - hold WNS, FF
     - -11.1 ps (105 endpoints)
     - -14.1 ps (12 endpoints)
   * - hold WNS, TT
     - -5.9 ps
     - -6.1 ps (2 endpoints)
   * - clock-pin slew, TT
     - 103.1 ps (26 pins)
     - 93.3 ps (13 pins)
   * - signal slew, SS
     - 0.474 ns (129 pins)
     - 0.398 ns (51 pins)
   * - static drop, VDD
     - 0.53%
     - 0.531%
   * - skew, insertion delay (own script)
     - 80.1 ps, 370.0 ps
     - 55.3 ps, 345.5 ps

The input paths that set setup in R09 (ring_in_flit[189] into u_pipeline.r0_flit) now start
at a buffer beside the pin. The hold misses are scan-shift paths between read-staging entries,
and the slew misses are leaves whose registers spread wider than the tree builder's cluster
diameter. Both are the timing ECO's work (section 6). The mutant check was run again with
signoff 1.6d and caught 23 of 30 again, so its 'tool:' row stands. The scan flush passes (3
chains of 1,501 flops, Icarus, 53 s), and the target script passes: SLVT 8.3%, utilization
53.3% at the floorplan and 62.6% routed.

3 Ring stop timing ECO
======================

The timing ECO (make eco-ring_stop) ran on the routed database with sign-off's slow and fast
parasitics and a hold margin of 10 ps. Before it, its own estimate gave setup -8.2 ps and hold
-14.1 ps. It upsized 30 clock leaves, resized 26 cells, added 62 slew buffers and 100 hold
buffers (218 cells changed), rerouted 24,465 nets from the kept guides, and detailed routing
ended with no violation (9,248, 1,550, 1,118, 23, 9 and then 0). Its sign-off
(``-D layout=eco``) was running when the machine was shut down, and has no figure.

4 Node port
===========

Placement, the clock tree and global routing were run again with the pins two tracks apart.
The densest 4 um of the north edge held 98 pins (R09: 194). After the clock tree, setup missed
by 104.7 ps on 1,298 endpoints, through the landing stage's reply flit into the write clock
gate's enable (u_landing.u_write_gate), and the tree took 4,833 hold buffers (11% of the area);
registers stood 436 to 602 ps behind the clock pin. Global routing ended with 45 overflow, all
of it horizontal at x = 155 to 165 um. Detailed routing began with more violations than R09
(43,156 against 36,003) and fell to 20,777, 18,698, 11,621 and about 10,800 in the first five
iterations, at 17 to 20 minutes each on eight threads; the run was stopped by the shutdown.

The column at x = 155 to 165 um lies over the westmost inject-store register file (151.75 to
160.1 um, mirrored). The inject files' other pins lay at a median x of 123 to 145 um, west of
the macros, while their pins faced east into the strips between the pairs, so about 700 nets
crossed the westmost file on M6 and in the band above it. The port buffers, now at their pins,
add cells in the rows under the north-edge pins. The next fix is the floorplan: the inject
store's pairs under the extract pins, where their logic lies (run R11).

5 Top
=====

The top was built on the partitions' clock-tree views (ring stop latency 261.6 ps, node port
432.3 ps). The clock tree took 567 hold buffers. Global routing ended with 25 overflow (R09:
930), M7 carrying 6.7% of the top's wire. At global route, with scan_en held at 0, setup missed
by 135.7 ps (u_node_port/agent_out_ready[0], rst_n and scan_in) and hold by 60.4 ps at the
crossbar's receive registers. The free scan_en gave a flow-only miss of 320 ps into the node
port's scan enable, which sign-off's modes hold by case analysis. Detailed routing, capped at
six iterations, went 13,495, 4,291, 3,710, 647, 327, 197 and 179 in 83 minutes on four threads
(R09: 1,500 after three); the 179 markers stand at the middle stops' edges beside the centre
column. The filled layout was written; its relink, final report and sign-off were not reached.

The drop of R09 (16.1% at the node port) was read on the routed R09 top with the grid rebuilt:
13.6% as it was, 6.45% with M7 to M9 all at 10.8 um, 6.27% with the committed grid (M7 10.8,
M8 5.4 at 1.2 um wide, M9 10.8) and 3.07% with M7 at 5.4 um too. signoff's drop analysis puts
each partition's whole power into the supply node nearest the partition's centre (the node
port's 80 mW into ten nodes at x = 164.0 um), so its figure is set by that one column. The
project's own drop check (make top-ir) spreads each partition's power over its supply pins and
adds the partition's own drop: on the R09 top it gave 2.06% at the node port (1.225% at the top
and 0.832% in the partition) and at most 1.65% elsewhere, against 2%, and with --no-split it
gave 16.1%, as signoff did.

6 State at the shutdown
=======================

The machine was shut down and replaced while the node port's route, the ring stop's ECO
sign-off and the top's relink chain ran; its build folder was lost. None of R10's databases
remain, and the figures above are from the logs read before the shutdown. Run R11 builds every
level again from synthesis with the node port's new floorplan.
