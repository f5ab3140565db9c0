.. ============================================================================
.. r09_third_pass.rst
.. Third pass: every level to a layout, capped routes, ECO from guides
.. ============================================================================

=================================================
R09 Third pass: every level to a layout and GDS
=================================================

Every level was built again from an empty build folder on a new machine, with the flow of
commit 4e84e28 (the partitions) and 840d38c (the top), on the RTL of commit eb9312b. Runs were
pinned at four threads (ring stop, top) and eight (node port). Every figure rests on the
register files' typical-only views and is an estimate.

1 Repeatability
===============

The ring stop's flow is unchanged since run R08, and it gave the same figures on the new
machine: 2,727 hold buffers at the tree, global routing with no overflow and +5.3 ps, detailed
routing to no violation (61 minutes from synthesis to GDS on four threads), and a sign-off that
differs from R08's in no figure::

    SIGNOFF OPEN ring_stop (not signed off): 22 passed; open: mutants, ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failure is on the pending list, which the verdict OPEN confirms. The node port's tree
(-129.054 ps, 830 hold buffers, -20.058 ps) and the first three detailed-routing iterations
(36,003, 13,443 and 12,089 violations) also repeat R08's to the last digit.

Continuous integration had failed on the commits of R08 (2 of 11 steps): sign-off refused the
pending list, whose rows node_port:route and torus_interface:route named no check of the
configuration. The rows are now keyed to the routing check (commit f2f97c4), and the function
runs of all three levels read the list again.

2 Detailed-routing caps
=======================

The node port's route took 17 to 24 minutes an iteration on eight threads and held 2,408
violations after about twenty in R08, and the top's took 22 to 27 minutes on four. So that
every level reaches a layout and a whole sign-off in one pass, the node port's route stops
after ten iterations and the top's after three (DETAILED_ROUTE_END_ITERATION in each
config.mk). A route that stops so leaves its violations in the layout, and sign-off's routing,
drc and lvs checks then judge them.

3 Node port: where detailed routing fails
=========================================

The router's report after the fifth iteration (4,351 violations) puts nearly all of them in one
column of the partition, 12 um wide, over the recv and extract_xm pins::

    x (um)     y 24-30   30-36   36-42   42-48   48-54
    120-132        0       0       0       0     168
    156-168      116     317     248     948   2,527
    elsewhere      0       1       1       8      17

The types are shorts and end-of-line keep-outs on M2 to M5, with cut spacing on V3 and V4. The
pin placer packed each bus at the end of its span nearest its logic, at the minimum distance of
one track on both M3 and M5, so that the 4 um from x = 160 to 164 hold 194 pins (93 of
recv_flit and 95 of extract_xm_flit), one on every M3 and M5 track there. Every vertical track
above the dense logic west of the inject macro pair is then a pin's wire, and the cells below
lose their M3 access. The top's global-route overflow at the node port's north edge (y = 59 to
66 um in the die, 775 of its 930) lies over the same pins. The next node port pass places its
pins at a minimum distance of two tracks, which still fits every span (the 20 um recv span
holds about 270 pins in 485 such places), and the top is then built again on its views.

4 The project's own checks
==========================

The netlists that sign-off writes from each level's final database are, byte for byte, the
ones written from the global-route databases, since routing, filling and the final report
change no logic. The checks below that ran before sign-off therefore ran on the final logic.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Check
     - Result
     - Figures
   * - four-state reset (RTL)
     - pass
     - 130 samples in each reset phase, no control output unknown
   * - gate-level simulation
     - pass
     - idle, core reset and workload runs from four start states each (12 runs), and the
       four-state reset check on the netlists; build 428 s, on two threads
   * - scan flush
     - see section 7
     - ring stop 3 chains of 1,501 flops, node port 2 chains of 4,117, no mismatch; the top
       traced 16 chains of 28,455 flops in all
   * - idle power
     - miss
     - standby 6.630 mW against 36.000 mW at full load, 18.42% (at most 15%), typical corner,
       without parasitics; the clock network is 3.54 mW of standby and the flip-flops 2.84 mW
   * - targets, ring stop
     - pass
     - SLVT 8.3%, utilization 53.3% at the floorplan and 62.7% routed, skew 80.1 ps, latency
       289.9 to 370.0 ps with extracted parasitics at the slow corner

The idle-power miss is new. Run R07 measured 11.25% on the synthesized netlists, with no clock
tree. The routed netlists add the tree, whose leaves under the free-running clock toggle in
standby, and commit eb9312b clocks 707 more flip-flops in an idle node (the node port's receive
registers and the hold muxes that replaced gated loads).

5 Node port sign-off
====================

The node port reached GDS in 3 h 27 min from synthesis on eight threads, 2 h 55 min of it in
detailed routing, which left 3,331 violations after its ten iterations. Its first whole
sign-off gave::

    SIGNOFF FAIL node_port (not signed off): 19 passed; failed: structure, ir, drc, lvs, slack,
    clocks, electrical; open: routing

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Figures and cause
   * - structure
     - 12 unread inputs: agent_in_flit[13:6], which the interface ignores and the destination
       table rewrites, cfg_y[2:0], since the node port compares only x, and recv_class[1], the
       copy of flit bit 0. They are now listed with their reasons (commit e346aa8), and
       the structure check alone then passed.
   * - routing, drc, lvs
     - 991 shorts, 341 deck violations and 76 shorts in LVS, all in the pin column of
       section 3
   * - slack, func
     - setup SS -261.9 ps (1,455 endpoints, TNS -198.8 ns), TT -144.4 ps, FF -84.5 ps;
       output setup SS -127.2 ps (34 endpoints); hold FF -73.3 ps (478 endpoints,
       -7.39 ns), SS -60.9 ps, TT -68.8 ps
   * - slack, shift
     - setup met at every corner (+6.6 ns at SS); hold as in func
   * - clocks
     - clock-pin slew 211.0 ps at TT (62 pins), port-register skew 79.2 ps at SS (110 of
       3,241 port registers)
   * - electrical
     - slew 0.671 ns at SS on 140 pins, worst at the agent input buffers
   * - ir
     - 0.832% on VDD and 0.816% on VSS at inject store word 3 (0.5% allowed)

The worst setup path is the one that run R08 found at the tree, agent_in_valid into the
landing hold muxes, now 133 ps worse with the shorts of the unfinished route on its nets. The
hold misses are scan-in pins of the landing registers. Mutants (29 of 30), coverage (100% of
lines, 99.4% of branches), gate-level simulation (24 of 24), equivalence and crossings pass.
The project's target script gives SLVT 7.8%, utilization 55.0% at the floorplan and 63.5%
routed, and a skew of 165.2 ps with insertion delay up to 605.6 ps (both misses).

6 Ring stop timing ECO
======================

The ECO stage now clears every signal wire and routes the whole block again from the kept
guides, in place of the changed nets and their neighbours. On sign-off's extraction it
reproduced sign-off's worst slack (setup -12.3 ps, hold -11.1 ps against -13.7 and -11.1), then
buffered scan_in[2], moved 30 clock leaves from BUFx8 to BUFx16f, repaired slew (35 cells
resized, 87 buffers, 108 nets) and hold with 10 ps of margin (371 buffers, +0.9% area), with
+7.5 ps of setup left in its own figures. Its route from the guides (24,817 nets) went from
9,342 violations to 1,595, 1,096, 18 and 8 in about 50 minutes on four threads, without the
DRT-1231 stop of R08.

No run of the stage finished. The machine has 47 GB and no swap, and the node port's route
(up to 19.7 GB), the top's (16.5 GB) and the ECO's (12.4 GB in its route) did not fit side by
side: a memory guard stopped the ECO twice to keep the longer routes alive, the second time at
8 violations, and the guard stopped the third try when the top's first sign-off grew to 33 GB,
which the kernel then ended. The ECO now runs in a flow variant of its own (FLOW_VARIANT=eco, signed off
with -D layout=eco), so that it can run while the top reads the ring stop's base layout. The
ring stop's sign-off in this pass is therefore the base one of section 1.

7 Top
=====

The top was synthesized, placed, given its tree and globally routed on the partitions'
clock-tree-stage views, so that it could start while they were routed (tree: setup -101.3 ps at
u_node_port/agent_out_ready[1], hold +15.0 ps after 636 buffers). Global routing left 930 of
overflow, 775 of it at the node port's north-edge pins. Detailed routing, capped at three
iterations, went from 15,575 violations to 5,644, 4,601 and 1,500 in 84 minutes on four
threads. The picture in doc/layout_top.png shows the markers at the node port's pins and in
the centre column. The final stage merged the partitions' base GDS.

The whole sign-off did not finish. The kernel ended it twice for memory, at 33 GB and at
47.8 GB of the sign-off process, each time after the drc and mutants checks had started side
by side. Checks that finished before the second stop::

    PASS  lock, placement, size, design, grid, equiv, parasitics, corners, bench, exceptions,
          constrained, sdc, coverage, power, rtl, gatesim (24 of 24)
    FAIL  structure, crossings, electrical, slack, macros, clocks, ir
    OPEN  routing

Not run in the whole run: mutants, lvs, levels, drc. Run alone afterwards, the drc check held
about 2.5 GB, took 46 minutes on four threads, and found 433 deck violations on the 147 of the
die's 735 windows that it draws (spacing and bends on M4 to M6 and via spacing), at the same
places as the router's markers. The top's mutants (2 of 2 items) passed in a function run
of their own. lvs and levels have no figure in this pass. Of the failures,
structure (apb_penable and apb_paddr[1:0], which the APB slave ignores) and crossings (the APB
request handshake: request, acknowledge and the core's reset state through sync_2ff, and the
request and response words held around them) were gaps in the configuration. Both are now
described, and both checks then passed alone. The rest are design misses:

- setup SS -260.6 ps inside the register block (u_registers.step[6] to
  u_registers.current_value[8], 129 endpoints, TNS -5.48 ns); hold met at every corner;
- slew 115.5 ns on the crossbar registers' SE pins: the top's scan_en net has no buffer tree;
- static drop of 15.9% (VDD) and 16.3% (VSS), peaking inside the node port;
- the partitions' LEFs differ from the clock-tree-stage ones that the top was built on.

Flat timing of all three levels in one session (make flat-timing, 6 min 40 s on two
sessions side by side) gave setup -260.6 ps (TNS -178.1 ns) at SS and -44.1 ps at FF in func,
hold -60.9 ps at SS and -73.3 ps at FF in both modes, and register latencies of 498.9 to
654.5 ps at SS. The setup figure is the top's register-block path, and the hold figures are
the node port's landing scan-in pins, both as in the levels' own sign-offs.

8 Next
======

1. Node port pins at a minimum distance of two tracks, then the node port and the top again;
   both routes should then be run to convergence.
2. A buffer tree on the top's scan_en, and the register block's step counter path.
3. The node port's grid and its joint to the top's (16% drop).
4. The ring stop's ECO in its variant, alone on the machine, and its sign-off.
5. The top's whole sign-off alone on the machine, and the top's scan flush on a faster
   simulator.
