.. ============================================================================
.. r06_gated_output_and_top.rst
.. Node port with a gated agent output, and the top
.. ============================================================================

===========================================
R06 Gated agent output and the top at 1 GHz
===========================================

The node port was synthesized and placed again from commit fc1502b, whose agent output
registers load through fine clock gates, so that ``agent_out_ready`` drives twelve gate
enables and a few control flops instead of about 715 data selects. Its abstracts were written
again and the top was placed with them.

The first top placement did not converge. Routability-driven placement reported a weighted
congestion of 1.29 in the centre column and kept inflating its cells::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing
    congestion, could not reach target.

after which the density overflow stayed between 0.52 and 0.62 for over 3,700 iterations against
a target of 0.10. The run was stopped. Every crossbar bus meets in the 49 um column, so
inflating its cells cannot relieve it; the top is now placed for wire length and timing
(``GPL_ROUTABILITY_DRIVEN = 0``, commit 66520f5) and its congestion is judged at global route.
The results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - node_port R04
     - node_port R06
     - top R06
   * - Setup WNS (slow, placed, ideal clocks)
     - -123.5 ps
     - -26.8 ps
     - -22.1 ps
   * - Setup TNS
     - -44.25 ns
     - -254.1 ps
     - -40.1 ps
   * - Instances
     - 39,118
     - 37,825
     - 18,454
   * - Cells at synthesis
     - 35,479
     - 34,014
     - 9,990
   * - Starting utilization
     - 54.2%
     - 53.4%
     - not applicable
   * - SLVT share
     - 14.2%
     - 12.0%
     - not measured

After a short global route of the placed top (three congestion iterations,
``make top-congestion``) the top reads a WNS of -54.9 ps and a TNS of -160.8 ps with
global-route parasitics, and 42,903 of overflow (max 22 horizontal, 17 vertical), about the same
as R05. The overflow must be located and removed before the top is routed.

The node port's worst endpoint is now a clock-gate enable of the output register,
``agent_out_ready[1]`` to ``u_eject_output.flit_slice[3].u_out_gate.u_icg`` at -26.8 ps. Every
level is placed within 5% of the period at 1.0 GHz. The floorplan and partition checks pass on
the new databases.
