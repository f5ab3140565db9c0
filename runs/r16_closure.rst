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
detailed routing (eight threads). From about the fifteenth iteration each one ran about as long
on one thread's time as on the wall clock (2 to 6 minutes), the few regions left to route
keeping one worker busy. The markers left after the fifteenth were five metal spacing
violations on M3 and M4 at x = 140 to 160 um, y = 40 to 60 um, beside the inject macros.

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

After thirty iterations the markers left lay at the node port's east end (x = 320 to 340 um,
y = 30 to 70 um), shorts on M5 and M6 with the node port's clock-tree view, whose obstructions
are fewer than the routed view's.

Own session at global route (functional mode, case scan_en = 0, slow corner, placement
parasitics, the flow's constraints): setup WNS -71.4 ps, TNS -381.1 ps on 13 endpoints:
u_node_port/agent_out_ready[1:0] (-71.4 ps), agent_out_valid (-43.2 ps), the ring stops'
scan_in pins at u_stop_ym and u_stop_xm (-33.2 ps), agent_in_ready (-23.5 ps),
u_node_port/agent_in_valid (-11.7 ps) and u_stop_ym/ring_in_valid (-5.5 ps). The register
block's paths pass by more than 770 ps. Hold passes (+24.0 ps). The flow's own reports time
scan_en against the core clock, so that it is buffered as a tree, and read -449.6 ps there.

4 ECO trial
===========

The ECO stage (``make eco-torus_interface``) is tried on the top's filled layout from its
clock-tree views, in a scratch build folder, once the route above ends. It has no result yet.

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
     - detailed route, 2 violations at the 29th iteration, running
     - detailed route on the tree views, 13 to 27 violations from the 30th iteration
   * - setup WNS, SS
     - +4.6 ps (R15 sign-off)
     - -57.0 ps (R15, tree, own session)
     - -71.4 ps (global route, own session)
   * - global-route overflow
     - 0
     - 11
     - 20

6 Not run
=========

The node port's post-route repair, abstract and sign-off; the top's relink onto routed views,
GDS and sign-off; the ECO revision's sign-off and its three results; both hand-offs; the
project's own checks (scan flush, flat timing, targets, gate-level simulation, idle power, top
drop); the release run. ``make ci`` was started as one command beside the two routes and was
stopped by a memory guard (3.0 GB left) after its first step (lock, passed), so it did not run
here; CI's runs of the landings are its record.
