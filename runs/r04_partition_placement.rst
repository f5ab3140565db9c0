.. ============================================================================
.. r04_partition_placement.rst
.. Partition placement after the port-timing fixes
.. ============================================================================

================================================
R04 Partition placement after port-timing fixes
================================================

Both partitions were placed again from commit 7adeb76, with the node port's crossbar pins
opposite the top's centre column and the ring stop's side pins on M4 alone. The first attempt
of each stopped in pin placement::

    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The ring stop's east side holds 769 pins and M4 has about 1,100 tracks there, so the default
spacing of two tracks left too few slots; the ring stop now places pins one track apart. The
node port's crossbar span of 120 um gave 1,250 slots for 1,257 pins and was widened to
60 to 240 um, which needed a new floorplan stage. The results are listed in the following table
with R02 for comparison.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ring_stop R02
     - ring_stop R04
     - node_port R02
     - node_port R04
   * - Setup WNS (slow, placed)
     - -38.5 ps
     - -32.8 ps
     - -75.6 ps
     - -123.5 ps
   * - Setup TNS
     - -126.9 ps
     - -32.8 ps
     - -13.74 ns
     - -44.25 ns
   * - Instances after placement
     - 17,947
     - 17,720
     - 38,763
     - 39,118
   * - Starting utilization
     - 53.3%
     - 53.3%
     - 52.7%
     - 54.2%
   * - SLVT share
     - 12.4%
     - 18.2%
     - 13.2%
     - 14.2%

The ring stop's port-register paths closed. Its one failing endpoint is
``arb_gnt_in[1]`` to ``u_credits.r3_granted`` at -32.8 ps, the grant's return from another
partition's arbiter, within 5% of the period. The node port got worse on its agent output:
``agent_out_ready[1]`` to ``u_eject_output.agent_out_flit[93]`` at -123.5 ps, because the
restructured output now refills two next registers on a move as well, so the ready input
reaches about 715 select pins. The output register and its next registers are to be held by
fine clock gates instead, so that the ready input drives a few gate enables and no data
select. Both floorplan checks (``make check-partition-ring_stop``, ``check-partition-node_port``)
pass.
