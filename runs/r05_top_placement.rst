.. ============================================================================
.. r05_top_placement.rst
.. Top placement with the R04 partitions
.. ============================================================================

=====================================
R05 Top placement with R04 partitions
=====================================

The top was floorplanned and placed again (commit 774f247) with the R04 abstracts, whose ring
stops now keep their side pins on M4 alone. The first attempt stopped in the floorplan::

    Error: floorplan.tcl, 117 no M6 pin on u_stop_yp

The script aligned the mirrored Y stops to both the M4 and the M6 grids. With M4 pins alone it
now aligns them to M4 only. The placed top passes ``make top-check-floorplan`` (die, bands,
orientations, channels, strips, halos, pin edges, partition pin sides, layers, partition
utilization and all 16 scan chains). The results are listed in the following table against R03.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R03
     - R05
   * - Setup WNS / TNS after placement (slow, ideal clocks)
     - -849.9 ps / -470.3 ns
     - -83.7 ps / -186.5 ps
   * - Setup WNS / TNS after a short global route
     - not run
     - -184.6 ps / -499.6 ps
   * - Global-route overflow (three iterations)
     - 90,322 (max 26 H, 25 V)
     - 41,561 (max 19 H, 20 V)
   * - Instances
     - not recorded
     - 18,684

The reset feed-through is gone, and the node port's crossbar pins opposite the centre column
halved the overflow. The worst endpoints after the global route were ``u_stop_xm/scan_in[2]``
(-184.6 ps: the chain from the scan pins at the west end of the south edge crosses the die to
the east stop on an unbuffered wire, which timing repair after the clock tree buffers) and
``agent_out_ready[1:0]`` into the node port (-132.8 and -114.0 ps), on the R04 node port whose
agent output was then reworked (R06). The overflow that remains has not been located yet; it
must be read from the congestion map before the top is routed.
