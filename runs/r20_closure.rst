.. ============================================================================
.. r20_closure.rst
.. Enable per slot, grant budgets, node port macro floorplan
.. ============================================================================

=====================================================================
R20 Enable per slot, grant budgets, the node port's register files
=====================================================================

Run R20 reused the build folder of run R19 on the same machine. One more fault of the enable
was mended in the ring stop, the grant ports of every level got a hold budget that the
arbiters keep, and the node port's global-route overflow beside its inject register files was
traced to its floorplan. The ring stop and the node port were then built again from
synthesis. Every figure rests on the register files' typical-only views and is an estimate.
Section 8 lists what did not run.

1 Changes
=========

The changes of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cause and check
   * - Ring stop: the request release and the starvation counts are cleared by the enable
       of the slot at R3, the reply-slot marker counts from it and marks only an enabled
       slot, and the credit select at R1 no longer reads the live enable (98e1432).
     - Both flags were cleared one edge after CTRL.enable fell, while up to three slots that
       had entered enabled were still in R1 to R3. A reserved slot that came home empty then
       left empty and still reserved. The refuse run now sweeps the CTRL write over 14
       offsets around such a slot's return on X+ and Y+ (requests) and X+ (replies): on the
       RTL of 315b9e3 two offsets of each request sweep fail, on 98e1432 none.
   * - Every arbiter holds its grant outputs until 40 ps after the mean arrival
       (set_output_delay -min -40 on arb_gnt_out of both partitions), and every grant input
       counts from 40 ps, but the X stops' grants into the node port, which keep 50 ps
       (e3f4ed7).
     - Section 3.
   * - Register file clock buffers fed from far away may get repeaters (MACRO_CLOCK_REACH,
       db87ec9). No configuration sets it.
     - Section 4.
   * - The node port's inject register file pairs stand 30 um west of the eject pairs
       (a3628ba).
     - Section 4.
   * - Interface chapter and specification: the rules that a reader had to guess (25f3731),
       and the eleven-cycle loop into a stop's injection regions.
     - Documents only.

2 Function checks
=================

The sign-off function checks ran with three threads on the RTL and bench of 98e1432.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - ring_stop
     - node_port
     - torus_interface
   * - bench
     - 15 of 15
     - 15 of 15
     - 16 of 16
   * - lines, branches
     - 100%, 100%
     - 100%, 99.4%
     - 99.2%, 98.9%
   * - mutants (all, control)
     - 28 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - time
     - 665 s
     - 593 s
     - 946 s

The node port's survivor is the one listed since R17 (the inject store's data gate held
open). The ring stop has the survivor listed since R17 (the configuration gate without its
reset term) and a new one in the mend itself: the reply-slot mark with the slot's enable held
at 1, which differs only on the first slot that enters after the enable falls while the marker
is armed. No run of the bench met that case; section 5 gives the test written for it.

3 Grant hold budget
===================

R19 held the node port's arb_gnt_in[3:2] for hold from the mean arrival with no minimum, and its
tree stage could not repair them (hold -37.1 and -65.6 ps at u_send.granted and u_send.lost,
bits 2 and 3). A session on the tree stage of R19's last node port build (the lead30 variant)
shows why no clock placement can mend it:

.. code-block:: text

   u_send.granted[3], slow corner, input budget [0, 800] ps from the mean
   reference register clock, early (hold) / late (setup)      433.1 / 490.9 ps
   grant register clock, late (hold) / early (setup)          561.0 / 486.2 ps
   hold slack -86.3 ps, setup slack +62.7 ps, sum -23.6 ps

The sum of setup and hold slack does not depend on where the grant register is clocked. It is
the 200 ps left by the 800 ps input budget less the setup and hold times, the uncertainties,
and the early and late derates of two clock paths of about 500 ps that share only the clock
port (57.8 and 74.8 ps here). The budget is therefore split with the drivers. Every arbiter,
in a ring stop and in the node port, holds its grants until 40 ps after the mean arrival: its
arb_gnt_out ports carry a minimum output delay of -40 ps in both the constraints and the
sign-off configurations, and on the layouts of R19 they held 42.3 to 55.0 ps before any repair
for it. Every grant input then counts from 40 ps, except the node port's arb_gnt_in[1:0],
which keep 50 ps for their own reason. On the tree stage with the new budget the node port's
grant window is +23.6 ps (hold -24.5 ps, setup +48.1 ps at the slow corner), which the tree
stage's repair margins (hold 15 ps, setup 20 ps) do not fit and the post-route repair's (5 and
10 ps) do. The ring stop's sign-off miss of R19 (hold -8.2 ps at arb_gnt_in[0]) gains the same
40 ps. Flat timing of these paths has not run.

4 Node port's overflow beside the inject register files
=======================================================

R19's node port overflowed by 244 and 764 at global route, most of it in x = 160 to 180 um,
y = 0 to 30 um, where R17 had 45 on the same floorplan. The run judged candidate causes on tree
stages built from one synthesis with this run's constraints, each routed globally with three
congestion iterations in a session of its own (a probe, not part of the flow, so its figures
are higher than the flow's twenty iterations give). Hold cells are the
cells that the tree stage's repair named hold.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree stage
     - Overflow
     - Hold cells
     - Setup
   * - Agent pin plan of 5d23c82, register files 60 ps ahead (the R19 configuration)
     - 461
     - 5,918
     - +13.3 ps
   * - Agent pins where the pin placer puts them
     - 298
     - 5,273
     - -8.5 ps
   * - Write ports clocked 150 ps ahead on buffers of their own (trial, not kept)
     - 825
     - 6,660
     - +9.3 ps
   * - Repeaters every 60 um on the register files' clock feeds (MACRO_CLOCK_REACH)
     - 565
     - 5,254
     - +14.2 ps
   * - Inject pairs 30 um west of the eject pairs
     - 112
     - 4,833
     - +11.2 ps
   * - Inject pairs 60 um west of the eject pairs
     - 213
     - 4,112
     - -1.4 ps

The nets named in the overflow boxes of the first row at x = 160 to 180 um, y = 10 to 30 um
were the inject register files' read data (586 of 1,769 names), anonymous gate and buffer nets
(1,077) and inject_write_flit (64). The read logic behind those register files (decoders and
data registers of u_inject_store) stood at x = 12 to 166 um beside the send logic, so all
four files' 256 read data nets crossed the first inject macro, over which only M6 runs
across, and the rows west of it. With the inject pairs 30 um west the hot spot is gone; 95 of
the 112 left lie at x = 220 to 240 um, at the first eject macro. The pin plan is kept, since
the top needs it (runs/r18_closure.rst).

Two of the other trials answered questions about the hold cells. The register files are fed
from the top of the root-gated tree at x = 99 um over about 170 um of wire, so at the slow
corner they were 60 ps ahead of the registers and at the fast corner 66 ps behind them; with
repeaters they came to 35 ps behind at the fast corner, but the write data still needed about
1,100 hold chains, since the register files' 50 ps hold time and their 10% derate remain.
Most other hold chains are on inputs whose registers sit behind clock gates: at the fast
corner the budget's reference register (u_eject_arbiter.fresh_mask[0], on the ungated branch
of delay buffers) is clocked 28 to 41 ps ahead of the landing and receive registers, and
every input that may change at the mean arrival pays that and the derates in hold delay.

5 Ring stop
===========

The ring stop was built from synthesis on the RTL of 98e1432 and the constraints of e3f4ed7
with six threads from 21:41. Its tree stage's repair now meets hold (+10.0 ps, 1,363 hold
cells) as well as setup (+20.1 ps inside the flow's margin), since the grant inputs carry their
new budget. The global route had no overflow (224,176 um), and the detailed route ended with
no violation at 22:35 (10,275 violations at 20% of its first iteration, then 2,036, 1,434, 79,
29, 29 and 0).

The post-route repair read the route as sign-off does:

.. code-block:: text

   route_repair: round 0, setup 3.1 ps, hold -9.4 ps, 68 slew and 0 load misses, 0 clock leaves over 60 ps

Its first attempt held slews and loads 20% inside their limits, as the earlier stages do. It
buffered 102 nets (148 buffers, 349 changed cells), and the incremental route stood at 6,103,
1,654, 1,300, 920 ... 280 and then 1,903 and 523 after twenty iterations of two to six minutes
each, so it was stopped. The repair extracts the layout as sign-off does, so a 5% margin
covers the rerouted nets (cbeb94f). The second attempt buffered 36 nets (59 buffers, 231
changed cells), and its route went 3,049, 795, 702, 266, 144, 122, 122, 55, 55, 13, 1 and 0:

.. code-block:: text

   route_repair: round 1, setup 5.7 ps, hold 3.9 ps, 0 slew and 0 load misses, 0 clock leaves over 60 ps

Sign-off ran with three threads and --record. Its first run failed only the slack check's
pending item, since the row ring_stop:slack was still listed while every slack item passed,
and was stopped; with the row removed (bd08f24) the second run gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1969 s
   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are listed in the following table (33 min 56 s on three threads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R20
     - R19
   * - Setup WNS at SS, TT, FF
     - +5.8, +60.3, +83.9 ps
     - -3.5, +65.6, +89.1 ps
   * - Hold WNS at SS, TT, FF
     - +21.2, +12.8, +5.0 ps
     - +0.9, -5.8, -8.2 ps
   * - Port-register skew at SS
     - 37.5 ps
     - 37.3 ps
   * - Clock-pin slew at TT
     - 51.8 ps
     - 47.7 ps
   * - Clock latency (mean)
     - 290.6 ps
     -
   * - Static drop
     - 0.321%
     - 0.321%, 0.306%
   * - Power (workload, TT)
     - 24.04 mW
     - 23.99 mW
   * - Cell area, placed cells
     - 3,175.2 um2, 19,823
     - 3,183.0 um2, 19,713
   * - Synthesis cells
     - 15,053
     - 15,097
   * - Mutants (all, control), lines, branches
     - 29 of 30, 20 of 20, 100%, 100%
     - 29 of 30, 20 of 20, 100%, 100%

Routing, the DRC deck, LVS, equivalence, gate-level simulation (24 items) and the bench on the
layout all pass. The routed stop is in doc/layout_ring_stop.png.

6 Node port
===========

The node port was built from synthesis on the same commits and a3628ba with eight threads
from 22:21. Its tree stage is the 30 um row of section 4 (setup +11.2 ps, hold -15.5 ps at
u_send.granted[2], which the post-route repair's margins can reach). The global route ended
with no overflow (547,186 um; R19: 244 and 764, R17: 45), and the detailed route began at
22:47. It went as follows (R18: 33,127, 10,665, 9,360, 2,825, 1,486, 971, 831, 713, 586, 510,
490, and 25 after the 23rd):

.. code-block:: text

   29752 7822 6723 928 415 311 238 226 170 120 63 19 13 13 6 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
                                                         (iterations 0 to 31, 03:08)

R18's route spent most of its late iterations in x = 150 to 170 um, y = 20 to 40 um, west of
the first inject macro, where its hold cells and encoders stood at 74% to 78% of the rows. With
the inject pairs moved, the tree stage has 4,833 hold cells against 5,918, and the route
passed 100 violations in its tenth iteration and 2 in its fifteenth, against R18's 25 after
its 23rd. The two violations then stood through the 31st iteration, at 3 to 8 minutes an
iteration, so the stock 64 iterations would have taken hours more for nothing. The node port's
route now stops after 24 iterations, as the top's does after 54, and the post-route repair's
route takes what is left (flow/node_port/config.mk). This run's route was still going at
landing, so where the two violations lie is not yet known, and the repair and sign-off did
not run.

The top was placed, given its tree and routed globally on the clock-tree views of both
partitions of this run (ring stop and node port), six threads: 27 overflow (M4 22, M6 5;
R19: 22), 736,039 um. Its tree stage read setup -390.8 ps at u_stop_ym/scan_en, which the flow
leaves free with a 300 ps budget so that design repair builds its tree (sign-off holds it
constant), and hold +15.0 ps. Its detailed route did not run: beside the node port's it needs
more memory than the machine holds.

The project's staging-depth script now runs every depth from 4 to 8 (c77e1c0; depths 5 to 7
had not run). On the RTL and bench of 027cf42 all fifteen runs pass: ring insertions and
insert_rate 999 and 998 at depth 4 and 1000 and 1000 at depths 5 to 8, and the counters run's
turn and share-8 ejection 1000 at every depth.

make ci then ran as one command on the tree of f85399c (beside the node port's route): 14
passed, 0 failed, in 29 min 39 s.

7 Issues answered without a run
===============================

The interface chapter now states the rules that a reader had to guess (free flit bits of an
empty slot, the table lookup at the landing register's exit, the reservation details of 4.3,
the reply slot that has left the stop, the agent's freedom before a flit moves, rotation at the
ejection buffer read and the five flits beyond the shares, every register a core register,
the reset values of TABLE_e, STATUS.idle and CNT_POISONED, the checks after the strobes and
NODE writes), and the specification gives the eleven-cycle loop into a stop's injection
regions, the clock ratios of the register crossing, and the class mix of the insertion figure
(25f3731). No RTL changed for them.

8 Not run
=========

- The node port's detailed route to its end, its post-route repair, abstract and sign-off
  (running at landing, section 6).
- The top's detailed route on the new partition views, its relink, repair and sign-off (only
  its global route ran, section 6). The top's detailed route needs 15 to 21 GB and the node
  port's 17 to 20 GB, which with a sign-off beside them is more than the machine holds.
- Flat timing of the grant paths and every other own check on final netlists (scan flush,
  reset simulation on netlists, flat timing, idle power, the top's drop).
- The ECO, both hand-offs and the release run.

9 Weaknesses found and left
===========================

- The reply window (stop_slot_pipeline.v) does not look at the enable of the slots in R0 to
  R2. When the enable falls, the last enabled slot can pass a lone reply over for a reply slot
  behind it that enters disabled; the reply then waits for the next enable, so "at most three
  cycles later" in interface chapter 4.1 does not hold across a disable. Mending it exactly
  needs the enable at the ring input, a new input-to-register path.
- Credit holds end on the live enable. Their effect falls only on slots that meet a disabled
  stop, but no test times a disable against a held slot.
- The enable sweeps cover X+, X- (an older sweep without the empty-and-reserved check) and Y+;
  Y- is not swept, and each sweep is centred on the present crossing delay (a change of more
  than about three cycles makes it fail loudly rather than pass).
- The second case of the split enable in R19's list (a candidate decoded while disabled) has
  a model check but no bench scenario.
