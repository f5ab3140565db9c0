.. ============================================================================
.. r11_fifth_pass.rst
.. Fifth pass: every level again on a new machine
.. ============================================================================

======================================================
R11 Fifth pass: node port buffers and the top's checks
======================================================

The machine was replaced, so every level was built again from synthesis on the RTL of commit
eb9312b, with the flow of commit addc762 (the top's relink and final report from db97563). Runs were pinned at four threads (ring stop, top,
sign-off) and eight (the node port's flow). Every figure rests on the register files'
typical-only views and is an estimate.

1 Changes
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - node port buffers within 10 um of their pins (PORT_BUFFER_REACH)
     - in R10 every port buffer stood at its pin, and the north edge's buffers filled the
       rows under the pins. 1,120 of the 1,964 buffers now move, by 45,430 um in all.
   * - node port detailed route capped at six iterations
     - so that the top can be relinked onto the routed node port and signed off in one
       session

Two floorplans of the node port were tried first and dropped at global route. With the
inject store's pairs moved west under the extract pins (x = 100 um, and x = 110 um with 6 um
between the pairs), the logic that the files serve stayed west of them, and after 15 congestion
iterations the overflow stood at 1,467 and 339, all horizontal over the westmost file, against 45 in R10 with the pairs at
x = 151.75 um. The pairs stand where they stood.

2 Ring stop
===========

The ring stop went from synthesis to GDS in 48 minutes on four threads. Detailed routing ended
with no violation (9,249, 1,761, 1,310, 64, 0), and every figure of its sign-off equals R10's,
so the run repeats exactly on the new machine at four threads::

    SIGNOFF OPEN ring_stop (not signed off): 23 passed; open: mutants, ir, slack, clocks,
    electrical; not applicable: rebuilt, frozen, antenna, levels, goals, faults

Setup is met at every corner (+3.6 ps at SS). The open items are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Sign-off's figure
   * - slack
     - hold -14.1 ps at FF (12 of 9,337 endpoints, -0.083 ns in all) and -6.1 ps at TT (2),
       u_read_staging.entry[2].flit[149] to entry[5].flit[149]/SI, in both modes
   * - clocks
     - clock-pin slew 93.3 ps at TT on 13 of 4,503 pins (at most 60)
   * - electrical
     - slew 0.398 ns at SS on 51 pins (at most 0.32), 3 pins at TT and 14 at FF
   * - ir
     - 0.531% on VDD (at most 0.5), 3.72 mV at register file word 0 (62.6, 15.0)
   * - mutants
     - 23 of 30 caught (at least 85%), the control set 17 of 20; tried again as a 'tool:'
       row with the same result

The timing ECO (make eco-ring_stop) was stopped once at 9.4 GB, because the node port's
and the top's detailed routes and the ECO together reached 43.9 GB of the machine's 47, and
was run again once the top's route had ended. It repeated R10's ECO exactly: 30 clock leaves
upsized, 62 slew buffers, 100 hold buffers, 218 cells changed and 24,465 nets rerouted, and
detailed routing ended with no violation (9,248, 1,550, 1,118, 23, 9, 9, 0). Its sign-off
(``-D layout=eco``) gave::

    SIGNOFF FAIL ring_stop (not signed off): 23 passed; failed: clocks, record; open: ir,
    slack, electrical

The ECO mended the clock-pin slew, so the base layout's pending row for clocks has nothing to
hold in this run, and sign-off fails that row and the recorded setup figure. It traded the rest:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - base
     - eco
   * - setup WNS, SS
     - +3.6 ps
     - -50.5 ps (2 endpoints, rst_n to u_pipeline.r4_flit[69])
   * - hold WNS, FF
     - -14.1 ps (12 endpoints)
     - -7.5 ps (30 endpoints, -0.066 ns)
   * - clock-pin slew, TT
     - 93.3 ps (13 pins)
     - met
   * - signal slew, SS
     - 0.398 ns (51 pins)
     - 0.626 ns (20 pins, _15154_/A)
   * - capacitance, SS
     - met
     - 26.7 fF at wire9335/Y (2 pins, at most 23.04)

The rerouted reset and the two wire buffers are the ECO's own misses. A second round, which
would repair them on the ECO's own extraction, was not run, to keep memory for the top's
sign-off.

After the ring stop's sign-off the bench gained checks on the root clock gates (they must open
for traffic, close within 64 cycles of idle, stay closed while idle and pass every edge of a
core reset) and on every single and double error of both code words, injected through the
bench's own register-file model. Run alone, the mutant check then caught 29 of 30 (control 20
of 20), against 23 of 30 and 17 of 20 before, and its pending row was removed. Survivor 19
('~rst_n' held at 0 in the configuration gate's enable) remains: it skips one reset edge of
an enabled node, at which the configuration copies already hold the values on their pins, so
no port shows it.

3 Node port
===========

With the port buffers within 10 um of their pins, the node port went to GDS
from floorplan in 1 h 47 min on eight threads (synthesis, 2 minutes, ran apart). The clock tree took 6,360 hold buffers (9.7% of the area) and
met hold in the flow; setup after the tree missed by 110 ps at the write clock gate's enable
(u_landing.u_write_gate), as in R10. Global routing ended with no overflow (R10: 45).
Detailed routing, capped at six iterations, fell much faster than in R10:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - it 0
     - it 1
     - it 2
     - it 3
     - last
   * - R10 (buffers at the pins)
     - 43,156
     - 20,777
     - 18,698
     - 11,621
     - about 10,800 (it 4, stopped)
   * - R11 (within 10 um)
     - 34,067
     - 11,743
     - 10,279
     - 3,962
     - 2,328 (it 6)

Of the 2,328 violations, 1,815 lie at x = 160 to 170 um in the top 10 um, under the pins where
the recv, arb and credit span (142 to 162 um) meets extract_xm (162 to 179 um), about 500 pins
in 37 um of the north edge. The whole sign-off gave::

    SIGNOFF FAIL node_port (not signed off): 20 passed; failed: record; open: routing, ir,
    drc, lvs, slack, clocks, electrical

The record check failed because the slack and wire figures moved from R09's (setup -209.0 ps
against -261.9, hold -30.6 ps against -73.3, wire 424,400 um against 439,150), and the whole
run was repeated with --record. Every other miss is on the pending list.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Sign-off's figure
   * - slack
     - setup SS -209.0 ps (1,390 endpoints, TNS -125.3 ns), TT -97.9 ps, FF -50.8 ps, from
       agent_in_class into the landing stage's flits; output setup SS -119.4 ps at
       arb_req_out[1]; hold FF -30.6 ps (156 endpoints), TT -20.6 ps, SS -6.7 ps
   * - clocks
     - clock-pin slew 165.7 ps at TT on 65 of 8,234 pins; port-register skew 65.6 ps at SS
       on 49 of 3,241 port registers (at most 50)
   * - electrical
     - slew 0.530 ns at SS on 131 pins, in the pin column
   * - routing, lvs, drc
     - 2,328 router markers, 97 shorts, 242 deck violations on 36 of 174 windows, all in
       the pin column
   * - ir
     - 0.832% on VDD and 0.816% on VSS (at most 0.5), at inject store word 3

4 Top
=====

The top was built on the partitions' clock-tree views of this run, from synthesis to its
filled layout in 82 minutes on four threads. Global routing ended with 5 overflow (R10: 25) and
detailed routing, capped at six iterations, with 113 violations (13,618, 4,488, 3,940, 508,
199, 139, 113) at the middle stops' edges beside the centre column. The filled layout was then
relinked onto the routed views (make top-relink), and the macro check, which failed in R09 on
the clock-tree views' obstructions, passes.

The first relinked layout left 159,570 filler supply pins on no net, because the DEF carries
no global connection rules, and sign-off's grid check failed on it. The read step now connects
them and stops on any that are left, and the layout was relinked again before the run below.

The whole sign-off ran 26 checks in 20 minutes and was then ended by the kernel::

    Out of memory: Killed process 24392 (python3) total-vm:48667308kB, anon-rss:44183692kB

The killed process is the sign-off command's own, not a tool that it runs, as in R09, when it
reached 47.8 GB. Its remaining checks (lvs, drc, mutants, levels) were then run one at a time
with --only (section 5). The checks that finished gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Sign-off's figure
   * - slack
     - setup SS -171.1 ps (165 endpoints, TNS -4.67 ns) from agent_in_class into the node
       port's view, TT -28.4 ps; output setup SS -87.4 ps at scan_out[3]; hold FF -1.0 ps at
       u_apb_slave.rdata[16]/SI (1 endpoint). The register block's -260.6 ps of R09 is gone.
   * - electrical
     - slew 0.685 ns at SS on 156 pins; the scan enable now has its tree (R09: 115.5 ns)
   * - clocks
     - clock-pin slew 98.0 ps at TT at the APB slave's leaf (17 of 2,213 pins)
   * - ir
     - 6.82% on VDD and 5.97% on VSS at the node port's centre column (R09: 15.9% and 16.3%)
   * - routing
     - the router's 113 markers
   * - passed
     - lock, placement, size, structure, grid, design, equiv, crossings, parasitics, corners,
       power, rtl, bench, constrained, exceptions, sdc, coverage, gatesim, macros (the last
       failed only on its stale pending row, now removed)

sign-off's drop check puts each partition's power into the supply node nearest its centre,
so its figure follows one column of the node port, and it stays a 'tool:' row. The project's
own check (make top-ir) gave 1.109% at the node port (0.277% at the top and 0.832% inside)
and at most 0.703% at the ring stops, but 2.163% on VSS at the top's own cells in one channel
row at (80.9, 132.8) um beside the clock buffers of u_stop_xp, where VDD reads 0.676%.

Run alone afterwards, mutants passed (28 of 30, control 19 of 20) and levels is open only
because both partitions are OPEN. The lvs check, alone with two threads, took the command's
own process to 45.2 GB in 29 minutes and was killed by the kernel again::

    Out of memory: Killed process 29496 (python3) total-vm:46071832kB, anon-rss:45178916kB

so the top has no LVS figure, and its row is a 'tool:' row. The drc check, alone for 40
minutes, found 62 deck violations on the 147 of 735 windows that it draws (R09: 433), all along
the node port's north edge at y = 61 to 63 um, where the node port's own pin column lies.

5 Own checks
============

Each ran on the final netlists and sign-off's parasitics of this run.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Check
     - Result
     - Figures
   * - scan flush
     - pass
     - ring stop 3 chains of 1,501 flops, node port 2 of 4,117, top 16 chains (Verilator)
   * - reset four-state
     - pass
     - core and APB reset, 130 samples each, no unknown control output
   * - gate-level simulation
     - pass
     - 12 runs and the netlist reset check
   * - targets
     - fail
     - node port skew 120.6 ps (insertion 410.3 to 530.8 ps, SLVT 8.2%, 55.0% at floorplan,
       63.1% routed); the ring stop passes (55.3 ps, 345.5 ps, 8.3%, 53.3%)
   * - flat timing
     - fail
     - setup SS -223.9 ps (TNS -267.6 ns), FF -15.6 ps; hold SS -3.5 ps, FF -30.6 ps; latency
       549.8 to 662.8 ps at SS, skew 113.0 ps
   * - idle power
     - fail
     - 6.490 mW standby against 36.000 mW, 18.03%
   * - top drop
     - fail
     - 2.163% on VSS in one channel row

Two own scripts stopped on the bench change before they gave these figures: the scan flush's
Yosys read and the reset check's Icarus build met the register-file model's new backdoor, and
now build it with PLAIN_MACRO_MODEL. The idle power's timer stopped on the bench's real
variables in the activity dump (Error: stoll), which are now stripped.

6 Next fixes
============

The next pass should take these, each from a report of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss
     - Fix
   * - node port route, lvs and drc in the pin column
     - wider pin spans for recv, arb, credit and extract_xm (about 500 pins in 37 um now),
       with the top's centre column moved to match
   * - node port setup from agent_in_class (-209.0 ps)
     - the agent inputs fan out to all 240 bits of the landing stage's request and reply
       flits: a buffer tree placed by the landing registers ahead of repair, or a register
       stage on the class input, which needs an RTL reason from this report
   * - node port setup at the write clock gate's enable (-110 ps after the tree)
     - the gate's clock arrives early at the root of its branch: clone the gate next to its
       enable logic or give it its own delayed branch
   * - ring stop hold at FF and slews, and the ECO's reset and wire-buffer misses
     - a second ECO round on the ECO's own extraction
   * - partition drops (0.531%, 0.832%) and the top's channel row (2.163% on VSS)
     - M5 straps at half the pitch over the register files, and straps over the top's
       channel rows
   * - idle power 18.03%
     - the clock network is 3.39 mW of the 6.49 mW standby figure: the free clock's
       branches that stay on when the stops are idle
   * - top sign-off memory
     - no fix in the project: the lvs check alone needs more than the machine's 47 GB
