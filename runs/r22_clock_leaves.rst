.. ============================================================================
.. r22_clock_leaves.rst
.. Node port clock leaves, clock routing layers, repair at global route
.. ============================================================================

======================================================================
R22 Node port clock leaves and repair at global route
======================================================================

Run R22 reused the build folder of run R21 on the same machine. R21's routed node port had
read setup -120.6 ps on its extraction, and its post-route repair of that miss did not route.
This run traced the miss to the clock tree and to the tree stage's estimate of long wires,
changed the node port's flow at its tree and global route stages, and built it again from
its placement, which the changes do not touch. The bench gained a phase that times a disable
against a credit hold, and the ring stop was signed off again on it. Every figure rests on
the register files' typical-only views and is an estimate. Section 7 lists what did not run.

1 Cause
=======

R21's routed node port was read again with its extraction (slow corner), and the mean clock
arrival of its registers and register files was compared with the tree stage's estimate
(placement parasitics, clock wires on M5), as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pins
     - Tree stage
     - Routed
   * - All registers, mean (range)
     - 452.0 ps (435.2 to 532.7)
     - 461.6 ps (432.7 to 566.9)
   * - The root gate's own 668 registers, range
     - 449.7 to 532.7 ps
     - 448.8 to 566.9 ps
   * - Eject register files' rclk
     - 467.4 to 471.2 ps
     - 506.5 to 509.4 ps
   * - Inject register files' rclk
     - 429.3 to 448.4 ps
     - 453.8 to 473.1 ps

Two faults show. Most of the registers behind the root gate stand west of x = 75 um, and the
tree builder hung its leaves east of x = 128 um (the eject output's select registers and read
counters among them) on the ends of branches built for the west end. clkbuf_leaf_33_root_clk
at x = 209 um was fed through a wire repeater from a branch buffer at x = 64 um, and its
registers came 82 ps after the other leaves at the tree stage already. The balancing script
cannot mend that, since it only delays early groups, and the root gate's registers form no
group of their own because their tree also feeds the fine gates. Second, the register files
were to be clocked 60 ps ahead of the registers' mean, but their feed from the root gate's
first net runs 100 to 165 um east, and once routed they came 45 ps after the mean. The clock
nets ran 58% of their 34.2 mm on M2 to M4 (M2 7,764 um, M3 11,598 um, M4 9,960 um, M5 3,827
um, M6 1,094 um), not on the M5 wires that the tree was built and balanced against.

Nearly every large setup miss of R21's route follows from these: the select registers to
agent_out_flit (238 endpoints, -104.2 ps), next_reply_valid into the output slices (26
endpoints, -118.6 ps), the read counters to the eject register files' raddr_in (16
endpoints, -120.6 ps) and the register files' read data into u_eject_store.data_word (22
endpoints, -119.0 ps). The rest are clock gate enables and the scan enable, which sign-off
holds constant.

2 Changes
=========

The changes of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cause and check
   * - leaf_feed.tcl (72ed360). Each leaf buffer whose registers arrive more than
       CLOCK_LEAF_FEED_LATE ps after the registers' mean is fed from the net of its own
       gated tree whose arrival, with CLOCK_LEAF_FEED_WIRE ps for each um to the leaf, best
       brings it to the mean, in two rounds. Tree buffers left without loads are removed.
       The node port sets 15 ps and 0.4 ps/um; the ring stop leaves it off.
     - The late east leaves of the root gate (section 1). At 25 ps and 0.25 ps/um, 4
       leaves moved and the three east ones still came 50 ps late at global route (a 135 um
       feed of 51 ps, and the leaf slowed by its 157 ps input slew); at 15 ps and 0.4
       ps/um, 62 leaves moved.
   * - The node port's clock nets are routed on M4 to M6 (set_routing_layers -clock, 72ed360).
     - Their resistance is at most that of the M5 wires that the tree is built against.
   * - The node port repairs timing again on the global route's parasitics
       (SKIP_INCREMENTAL_REPAIR = 0, SKIP_BUFFER_REMOVAL = 1), and congested_global_route.tcl
       lets the flow's incremental pair run, without -allow_congestion, where that repair runs
       (72ed360).
     - The tree stage's estimate missed the long data wires by 100 ps or more (R21).
   * - Specification 6.4 says so, and gives the leaf clusters (16 sinks within 40 um) and
       each partition's register file lead as configured (72ed360).
     - It gave 24 sinks within 50 um and a lead of 30 ps for both.
   * - The refuse run clears the enable while a credit hold's slot is away on Y+ (be26ce9).
     - No test timed a disable against a held slot (section 5).

3 Global route on the same placement
====================================

Each trial started from R21's placement with eight threads and was read at global route with
the global route's parasitics and the flow's own constraints, slow corner for setup and fast
for hold, as the following table shows. The register files' arrival is that of rclk.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flow
     - Setup (endpoints, TNS)
     - Hold
     - Register files (registers' mean)
     - Overflow, wire
   * - R21's
     - -137.8 ps (340, -9.97 ns)
     - -61.0 ps
     - 489.6 to 552.5 ps (479.7)
     - 0, 547,186 um
   * - Leaves fed at 25 ps, 0.25 ps/um; clock nets on M4 to M6
     - -83.9 ps (222, -3.33 ns)
     - -68.3 ps
     - 435.4 to 470.8 ps (476.3)
     - 0, 553,860 um
   * - Leaves fed at 15 ps, 0.4 ps/um; clock nets on M4 to M6; repair at global route
       (the build, 72ed360)
     - -92.6 ps (7, -0.13 ns)
     - -15.4 ps
     - 489.3 to 546.6 ps (482.8)
     - 0, 550,784 um

In the build, the tree stage's repair left setup +14.8 ps and hold -7.7 ps at
u_send.granted[2] with 3,207 hold buffers (R21: +11.2 ps and -15.5 ps with 289, when the
hold pass stalled on that endpoint and left about 2,400 others inside the 15 ps margin). The
repair at global route resized 431 cells and added 10 buffers for setup (+11.9 ps on its own
estimate), 160 for slew and 12 for hold, and the incremental route kept 0 overflow in 19
minutes. Its two worst endpoints are agent_in_flit[49] and one other bit into the landing
request flits, where a hold buffer at the end of a 100 ps wire drives 20.5 fF; the others
miss by 8 ps or less (extract_ym_flit, agent_out_flit, a clock gate enable). The hold misses
are the grant inputs (-15.4 ps at u_send.granted, whose budget specification 8.1 gives) and
agent_out_ready (-12.8 ps).

A trial of the same build with a hold margin of 5 ps at the tree stage (HOLD_SLACK_MARGIN,
on the command line) put 1,607 hold buffers in at the tree instead of 3,207, but the repair at
global route then read hold -136.5 ps at u_landing.reply_flit[141] (TNS -10.4 ns), and after
its hold pass the incremental global route stopped on GRT-0232 (congestion too high). Hold is
therefore repaired at the tree stage, where its buffers are legalised with the rest.

The receive registers' four leaves (clk_regs) moved too, and leaf_feed fed them from leaf
nets of other branches and, in the first trial, from the net behind a balancing delay. Such a
feed hangs a leaf on a wire that scales differently across corners: in the first trial
u_receive.write_flit[164] was clocked 119 ps after the budgets' reference register at the
fast corner, and its recv_flit input missed hold by 68.3 ps. A last trial offered leaf_feed
only the root and the tool's trunk nets (not kept: the route of the build was running on the
committed script). At global route it read setup -75.5 ps on 4 endpoints (TNS -0.11 ns), hold
-44.8 ps at arb_retry_in into u_eject_arbiter.retry_mask, 7,377 hold cells in all, and 530
hold cells on recv_flit in the crowded rows of section 4 against the build's 666, with 0
overflow. It is a candidate for the next build, to be judged by its detailed route.

The register files came late again in the build, 6 to 64 ps after the registers' mean. Their
feed is the root gate's first net, which is already the earliest net of their tree, so
MACRO_CLOCK_LEAD cannot be met from it. The build carries 6,935 hold cells against R21's
4,833: 529 of them lead to register file pins (R21: 456), 1,723 directly to registers (1,438)
and 4,683 into logic ahead of registers (2,939).

4 Node port route
=================

The detailed route started from the build's global route at 12:11 with eight threads, beside
nothing else until 15:03. Its markers by iteration:

.. code-block:: text

   32624 10054 8523 2414 1327 1014 924 805 617 576 377 258 229 142 123 114 78 78 35
                                                      (iterations 0 to 18, 18:08)

R21's route of the earlier build went 29752 7822 6723 928 415 over the same iterations, so this
one converges about three times slower, and the route was still running at landing. At 8 to
17 minutes an iteration, its cap of 24 iterations (DETAILED_ROUTE_END_ITERATION) may not be
reached before this run ends, and the router writes its database only at the end.

In the router's report after its 6th iteration (1,014 markers), 853 lay at x = 140 to 180 um,
y = 30 to 50 um, in the rows above the inject register files, and 112 more between there and
the north edge. That strip lies under the north edge's bus pins, and at x = 140 to 180 um,
y = 30 to 53 um its cells fill 59.4% of the area (R21: 55.4%): 520 of u_send, 1,145 hold
cells (R21: 667), 297 output and 242 input port buffers and 49 of u_landing. 666 of those
hold cells stand in chains between recv_flit pins and their input buffers (R21: 302), for the
inputs' hold budget into u_receive.write_flit; why the build needs twice as many there has
not been traced.

5 Ring stop on the new bench
============================

The refuse run now builds a credit hold on Y+ with a train of 26 requests for a refusing
agent, and clears the enable 0, 25 and 50 cycles after the held slot entered the stop.
Once the node has drained, STATUS.idle must read 1, 36 to 86 cycles before the held slot's
return; a control trial without the disable must read 0. On a mutant whose hold ends without
the enable term the run fails on seeds 1 to 4:

.. code-block:: text

   ERROR cycle 7480: ring Y+ credit hold, disable at 0: STATUS.idle low 122 cycles after the enable fell, 86 cycles before the held slot's return

The refuse run grew from 38,781 to 41,651 cycles. The ring stop's layout is R20's. Sign-off
ran on it on be26ce9 with six threads and --record (17 min 51 s) and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1071 s
   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals R20's (setup +5.8 ps at SS, hold +5.0 ps at FF, 19,696 timed
endpoints, 24.04 mW), and the mutation check catches 29 of 30 with the survivor listed since
R17. The flow scripts that 72ed360 changed do not act on the ring stop (it sets neither
CLOCK_LEAF_FEED_LATE nor SKIP_INCREMENTAL_REPAIR = 0), but they are inputs of its stage
keys, so a full `make signoff` builds it again.

6 Top
=====

The top's detailed route on R21's global route (clock-tree views of R20's ring stop and R21's
node port, six threads) was run again to its 30th iteration to see its markers. It repeated
R21's counts exactly (18,589 ... 71 after the 13th, 33 after the 30th) in 1 h 33 min, at a
peak of 20.1 GB. The 33 markers lie at three partition edges:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Markers
     - Kind
   * - u_stop_xm's west edge, x = 196.1 to 197.1 um
     - 14
     - Via stacks from M2 to M6 up to 1 um inside the stop's outline on four of its
       recv_flit pins (M4, at the edge), and M6 spacing
   * - u_node_port's east edge, x = 329.7 to 331.2 um, y = 16.7 to 32.7 um
     - 16
     - Shorts and end-of-line keep-outs on M2 to M6 inside the node port's outline at
       agent_in_flit pins, between two agent nets, and one with VDD
   * - u_stop_ym at x = 196.1 um, u_stop_xm at x = 332.9 um
     - 3
     - M6 shorts with the partitions' obstructions

The router reaches these pins through the partitions' obstructions where the channels beside
them are full. A trial destroyed the wires of the 14 nets named in the markers and routed again
(a script kept outside the flow): the first iteration reran every region, and the markers went
250, 159, 143, 63, 47, 47, 42, 40, 40, 38, 38, 38, 38, 38, 50 in 15 iterations, so the trial
was stopped. The cause is room at the centre column's edges and at the node port's east end,
which needs a change of the top's floorplan or the partitions' pin plans.

7 Not run
=========

The following did not run or did not finish:

- The node port's detailed route had not finished at landing, so it has no routed timing,
  post-route repair, abstract or sign-off in this run.
- The top has no routed layout, relink, repair or sign-off. Its lvs and ir items stay tool:
  rows under signoff 1.6d, which this machine still has; they were not tried again, since they
  need a routed top.
- The ECO, the hand-offs, flat timing of the grant paths, the own checks on final netlists and
  the release run.
- make ci as one command. The node port's and the top's function checks (lock, design, bench,
  coverage, mutants) ran on be26ce9 with three threads each and passed: node port bench 15/15,
  100% of lines, 99.4% of branches, mutants 30/30, control 19/20; top 16/16, 99.2%, 98.9%,
  30/30, 20/20. The ring stop's ran inside its sign-off.
- The trial with a hold margin of 5 ps (section 3) has no detailed route; it was an
  experiment on the command line, not a configuration.
