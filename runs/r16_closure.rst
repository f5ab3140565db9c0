.. ============================================================================
.. r16_closure.rst
.. The register block's cones in the APB strip, and the node port's route
.. ============================================================================

==========================================================================
R16 The register block's cones in the APB strip, and the node port's route
==========================================================================

Run R16 reused the build folder of run R15 on the same machine. The ring stop was not built
again: its stage stamps matched the checkout, and its R15 sign-off (SIGNOFF PASS, 884b6d5)
stands. The node port was built again from synthesis with the inputs of R15 (commit 1fe8dcf,
unchanged since), this time through ``make signoff``'s own stage so that its stamps are
written. The top was built again on the partitions' clock-tree views with the change below.
Every figure rests on the register files' typical-only views and is an estimate. Section 6
lists what did not run.

1 Changes
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - the register block's input cones join the APB strip's placement group (1094db0): from
       each register's data and select inputs back through gates, up to flops, ports,
       partition pins and nets of more than 64 pins; 988 registers and 4,317 gates, 44.0% of
       the strip's area
     - R15: only the registers kept their names through synthesis, so only they were held in
       the strip. The gates between them stood just outside its edges, 2,859 cells in the
       channel above the strip and the node port's west end at 50% to 74% of the rows, with
       the strip's middle nearly empty (0% to 2% in 5 um bins). 534 of the detailed route's
       1,350 violations after five iterations lay there.

2 Node port
===========

The node port's flow repeated R15 exactly where both ran: 27,015, 7,410, 6,182, 785, 328, 248,
174, 154, 151, 133, 48, 43, 43, 9, 9, 5 and 5 violations in the first seventeen iterations of
detailed routing (eight threads). It then went 5, 5, 4, 4, 3 (six times), 2 (four times) and
1 from the 33rd iteration to the router's last, the 64th, and ended with one violation after
4 h 34 min (23 h 5 min of processor time). From about the fifteenth iteration each one ran
about as long on one thread's time as on the wall clock, the few regions left keeping one worker
busy. The one left is a metal spacing on M3 at the die's north edge, between the pins
extract_xm_flit[30] and clk at x = 149.5 um:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:extract_xm_flit[30] net:clk
       bbox = (149.5260, 53.9410) - (149.5440, 54.0000) on Layer M3

Read with the extracted parasitics of the routed layout (own session, slow corner), setup was
-219.6 ps (TNS -65.2 ns) and hold -50.7 ps. The worst paths run from agent_out_ready[1] into the
output slices' reply_bits registers: after the port's 600 ps budget, the pin's buffer, three
gates and two buffers reach a BUFx24 that drives 55 hold-mux selects, and its routed net takes
205 ps to the farthest of them. At the tree, on placement parasitics, the same paths read
-57.0 ps. The post-route repair reads the same figures in its round 0 (-218.5 ps, hold -52.4 ps,
198 slew misses, six clock leaves over 60 ps).

The first start of the post-route repair stopped in global_route -end_incremental on
GRT-0232 (congestion): the global router takes -allow_congestion from the start of the
incremental pair, not its end, and the node port's global route had 11 of overflow. The
repair now starts the pair with it (1f3a9d4) and was started again by hand (make
repair-node_port, make abstract-node_port), so its stage stamps are not written.

Sign-off of the routed layout before its repair (``signoff run signoff/node_port.toml -j 6
--record``, checkout of 7428dfc, 20 min 6 s, peak 7.2 GB), so that the route's own figures
stand on record while the repair runs:

.. code-block:: text

   SIGNOFF FAIL node_port (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical
   routing pass rules 0 violations / shorts 0 shorts / opens 0 of 45208 signal nets open
   drc pass deck ran 258 rules
   lvs pass shorts 0 shorts / opens 0 of 45210 nets open
   ir pass drop/VDD 0.492 % (at most 0.5) / drop/VSS 0.47929 % (at most 0.5)
   ir fail pending/*: nothing fails under the pending row node_port:ir: remove the row
   slack fail setup/func/SS: -0.21793 ns, agent_out_ready[1] to u_eject_output.flit_slice[1].reply_bits[5]; 778 of 17383 endpoints miss, by 61.34 ns in all
   slack fail hold/func/SS: -0.051826 ns, agent_in_flit[98] to u_landing.reply_flit[90]; 7 of 17383 endpoints miss
   clocks fail port_skew/func/SS/core_clk: 0.073892 ns (at most 0.05); slew/func/TT: 172.65 ps (at most 60)
   electrical fail slew/func/SS: 198 pins over; worst u_landing.reply_flit[48]/D 0.5539 ns (at most 0.32)

Routing, DRC, LVS and the drop pass for the first time at the node port; they failed only
because their pending rows, which R11's misses had left, were stale, and those rows are now
removed. Setup at TT is -131.6 ps and at FF -89.2 ps; output setup at SS -48.7 ps at
credit_out[4]; power 82.58 mW at TT; cell area 6,983.7 um2; mutants and coverage pass.

The repair, started again at 16:06, took setup to -170.2 ps and hold to -31.2 ps in its first
round (placement-parasitic estimate, 722 cells new or changed, 134 nets repaired with 204
buffers). Its incremental detailed route went 11,283 and 2,999 violations in its first two
iterations and then stopped with DRT-1231 on the scan-enable pin of
u_eject_output.u_reply_fifo.entry[0].flit[201], left without an access point after the
detailed placement of the changed cells. The repair now runs pin_access before its route, as
the flow does before its global route (004887e), and was started a third time at 17:21. With
pin access found again for every cell, its first iteration stood at 20,819 violations at 80%
(11,283 at the end of that iteration without it), so the existing wires meet new access points
in many places; whether it converges, and whether the pin access of the changed cells alone
would serve, is open. It was in that iteration when the session landed.

3 Top
=====

With the cones in the group, the strip holds the register block and the channel above it
carries wires. On the same partition views as R15:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R15
     - R16
   * - global-route overflow
     - 38
     - 20
   * - detailed-route violations after 5 iterations
     - 1,350 (534 at the strip's corner)
     - 423
   * - after 30 iterations
     - (stopped after 7: 1,076)
     - 31, none at the strip

The route then stayed between 13 and 27 violations up to its 57th iteration (23). In its 58th
iteration (a "guides tiles" pass) it reported 20% done at about 15:20 and nothing more for 85
minutes on one thread, and it was stopped, so the top has no routed database in this run and
the ECO trial queued behind it did not start. After thirty iterations the markers left lay at the node port's east end (x = 320 to 340 um,
y = 30 to 70 um), shorts on M5 and M6 with the node port's clock-tree view, whose obstructions
are fewer than the routed view's.

Own session at global route (functional mode, case scan_en = 0, slow corner, placement
parasitics, the flow's constraints): setup WNS -71.4 ps, TNS -381.1 ps on 13 endpoints:
u_node_port/agent_out_ready[1:0] (-71.4 ps), agent_out_valid (-43.2 ps), the ring stops'
scan_in pins at u_stop_ym and u_stop_xm (-33.2 ps), agent_in_ready (-23.5 ps),
u_node_port/agent_in_valid (-11.7 ps) and u_stop_ym/ring_in_valid (-5.5 ps). The register
block's paths pass by more than 770 ps. Hold passes (+24.0 ps). The flow's own reports time
scan_en against the core clock, so that it is buffered as a tree, and read -449.6 ps there.

4 ECO stage
===========

The ECO stage was to be tried on the top's filled layout from its clock-tree views once the
route above ended; the route did not end. The stage itself changed (973d5e5): it cleared every
signal wire and routed the whole top again, which this run shows to take more than four hours
here, so it now routes only the changed nets among the base's wires, tracked by an incremental
global route in the edit session, as the partitions' post-route repair does.

It was then tried (``make eco-torus_interface`` with the partitions' clock-tree views, in a
scratch folder) on R15's scratch top route capped at eight iterations (965 violations, no
fill), which is no base for figures but exercises the scripts. The base's own extraction
session and report ran. Twice the edit stopped with GRT-0703 where a repeater was removed
while the global router tracked changes: it reads a changed net's routes from the wires it
loaded at its start, and the agent nets' wires no longer reached their moved pins. The agent
nets' wires now go and the repeaters are removed before it starts (004887e), and the edit then
ran through:

.. code-block:: text

   eco: 875 ring endpoints within 20 ps of their budget
   eco: 2132 agent nets unrouted
   eco: 489 agent pins from 6.924 to 53.772 um, at most 11.376 um from the height of their partition pin
   eco: 489 port buffers moved, 1154 repeaters removed
   eco: 1954 cells free, 1440 other endpoints cut from the repair
   eco: u_stop_ym/ring_in_valid -223.3 ps extracted, -87.7 ps after the repair
   eco: 1262 cells added, moved or resized

On this capped base the ring paths missed by up to 223.3 ps before the ECO, at the old budget,
so the repair's -87.7 ps says nothing about the signed-off base. Its incremental detailed route
stopped at 40% of its first iteration (841 violations) with DRT-1231 on five of u_stop_yp's
configuration and status pins, which had no access point: the edit session had not run
pin_access, which the old whole-route session did. The stage now runs it before the route
(004887e), and the trial was started again with it: its edit gave the same figures, and its
route passed that point without DRT-1231 (7,058 violations at 40% and 11,400 at 50% of the
first iteration at 17:57) and was still running when the session landed.

5 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - ring_stop
     - node_port
     - torus_interface
   * - stage reached
     - not built again (R15 sign-off stands)
     - detailed route, 1 violation after 64 iterations; post-route repair running
     - detailed route on the tree views, 23 violations at the 57th iteration, stopped in the 58th
   * - setup WNS, SS
     - +4.6 ps (R15 sign-off)
     - -219.6 ps (route, extracted, own session)
     - -71.4 ps (global route, own session)
   * - global-route overflow
     - 0
     - 11
     - 20

6 Not run
=========

The node port's post-route repair, abstract and its sign-off after the repair; the top's relink onto routed views,
GDS and sign-off; the ECO revision's sign-off and its three results; both hand-offs; the
project's own checks (scan flush, flat timing, targets, gate-level simulation, idle power, top
drop); the release run. ``make ci`` was started as one command beside the two routes and was
stopped by a memory guard (3.0 GB left) after its first step (lock, passed), so it did not run
here; CI's runs of the landings are its record.
