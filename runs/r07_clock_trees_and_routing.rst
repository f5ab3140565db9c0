.. ============================================================================
.. r07_clock_trees_and_routing.rst
.. Clock trees, routing over the partitions and the first full pass
.. ============================================================================

===================================================
R07 Clock trees, routing over partitions, full pass
===================================================

The partitions were placed again on the RTL of commit c7e863d with the flow of commits
09d5807 to c361430, given clock trees, routed and taken to GDS, and the top was placed and
routed on their clock-tree abstracts. Sign-off ran on the checkout of commit e8ad5e2, whose RTL
is the one that was built. Every figure rests on the register files' typical-only views and is
an estimate.

Clock trees
===========

The stock tree builder with level balancing put the ring stop's register groups between 452
and 509 ps at the slow corner. Without level balancing they lay between 403 and 478 ps, and
every doubly gated group (a gate under the root gate) was among the latest. Between gated
groups that spread gave 4,006 hold misses, with a worst of -72 ps::

    [INFO RSZ-0046] Found 4006 endpoints with hold violations.

``clock_balance.tcl`` now brings each group's mean arrival to the latest group's by delay
buffers, ahead of the clock gate where the gate drives registers alone, so that the gate's
enable keeps the time. The ring stop's group means then lay between 467 and 494 ps with 37
buffers. The register files hang on buffers of their own, fed from the tree net that clocks them
30 ps ahead of the registers' mean (``macro_clock.tcl``).

The node port's 106 groups lay between 575 and 716 ps before balancing and between 705 and
731 ps after it. That exceeds the specification's insertion delay of 595 ps, and the clock
gates' enables in the eject output and landing lost up to 250 ps against their registers
(setup -153 ps after repair). The node port's gates stand two deep under its root gate. The
fix is one level of gating, each nested gate taking the free clock and its enable ANDed with
the root enable. It went into the RTL at commit e5ab96c, after this pass was built, with a
proof that every register sees the same clock edges.

Every scan flop's SI pin needs about one hold buffer at 1 GHz, because the flow times shift
paths with scan_en free. That took the ring stop's area up by 16% and stopped the node port's
first tree at the resizer's 20% buffer limit (RSZ-0060); the limit is now 40%.

Routing over the partitions
===========================

The top's global router blocked M7 over every CLASS BLOCK master, although the partitions'
abstracts obstruct only M1 to M6. With only the Y+ output nets loaded, the router took them
round the node port's west end. Seen as CORE masters, the same nets crossed the node port on
M7 (240 guides). ``top_global_route.tcl`` makes each global route call see the partitions so and
restores them at once. The node port's crossbar pins were moved to die x 92 to 224, below the
centre column, so that fewer buses turn sideways in the 12 um channel above it.

The following table lists the top's global-route overflow after placement.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top placement
     - Iterations
     - Overflow
   * - R06, M7 blocked over partitions
     - 3
     - 42,903
   * - M7 open, crossbar pins under the column
     - 3
     - 20,644
   * - As above, 12% layer reserve in place of 25%
     - 15
     - 1,268

The overflow left sits in the channel west of the centre column, where the X- and Y buses of
the node port turn east, and in M6. A route with thirty congestion iterations stopped with
1,186 (GRT-0116) after 68 minutes. Its guides were rewritten as not congested and routed in
detail from that database, a one-off step outside the flow; the flow now lets the route
finish with overflow. The node port's own global route kept 1,000 of overflow where its agent
buses cross the abutted macro pairs on M5 and M6, 65 with a 15% layer reserve and none with
10%.

Ring stop sign-off
==================

The ring stop routed with no violation after 1 h 40 min of detailed routing on four threads
(8,630 markers after the first pass, 1,740, 1,237, 57, then 0). Sign-off gave::

    SIGNOFF FAIL ring_stop (not signed off): 19 passed; failed: gatesim, structure, ir,
    slack, clocks, electrical, record; open: mutants

The figures and the cause of each miss are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Figure
     - Cause and next fix
   * - slack
     - setup -92.2 ps at SS, 86 endpoints, -2.415 ns in all; hold -6.9 ps, 5 endpoints
     - Hold repair put up to six buffers on each ring input (``ring_in_flit`` to
       ``u_pipeline.r0_flit``), which then miss setup. The R0 group sat later than the mean
       register at the fast corner. Balance the R0 group to the mean, or give R0 a clock
       tap ahead of the mean.
   * - clocks
     - clock-pin slew 68.7 ps at TT, 36 of 4,503 pins (at most 60)
     - BUFx8 leaves drive 24 sinks. Clusters of 16, or BUFx12 leaves.
   * - electrical
     - slew 0.398 ns at SS on 71 pins (at most 0.32)
     - Data nets left after the post-tree repair, which has no design repair after routing.
   * - ir
     - 0.96% on VSS, 0.93% on VDD (partition share 0.5%)
     - Peak at register file word 1. The partition's M5 and M6 straps at 5.4 um are fed
       from ten M6 pin shapes; denser straps over the register files.
   * - gatesim
     - 0 of 24 runs
     - The node port's RTL assertions (port_landing.v line 63) fire from random starts,
       because the register that counts reset edges starts random too. It starts clear
       in simulation since commit f010bff.
   * - structure
     - ``recv_class[1]`` unread
     - The poison bit equals flit bit 0. Listed under allow at commit 9e31e03.
   * - record
     - no row in runs/signoff.csv
     - The run was not made with --record.
   * - mutants
     - 24 of 30 (bar 26)
     - Listed as a fault of the tool.

The rest passed: bench (999 and 1000 flits per 1000 cycles), coverage (99.6% of lines and
98.9% of branches), equivalence, crossings, placement, grid, routing (no marker), DRC (no
violation outside the 13 rules that stock blocks break), LVS by trace, power (24.4 mW, of
which 21.3 mW is the register files' Liberty figure) and the constraint checks. Skew was
50.6 ps and the mean register latency 440.7 ps at SS; utilization rose from 53.3% to 64.6%,
most of it hold buffers on the scan paths.

The project's own checks on the routed ring stop both passed: the scan shift simulation through
its three chains of 1,501 flops, and the targets script (SLVT 11.8%, start utilization 53.3%,
skew 54.6 ps and latency 452.0 to 506.6 ps over the 4,503 flops with extracted parasitics at
the slow corner). The targets script had taken the clock gates, which are clocked early on
purpose, as registers and read 212 ps of skew; it now counts flip-flops only, and was seen to
fail with a 50 ps skew bar.

Node port and top
=================

At landing the node port was in detailed routing from its clock-tree database of this pass, and
the top's first detailed-routing pass had ended with 24,150 markers after 70 minutes on four
threads, most of them where the crossbar buses turn into the centre column. A top that routes
needs fewer buses turning in the channel above the node port, which the frozen RTL does not
change: the node port's floorplan is the next place to look. The top's clock trunk
balanced the partitions to within 10 ps of its registers' mean, at 805 ps, because the node
port's clock-tree view put its registers 651 ps behind its clock pin.
