.. ============================================================================
.. index.rst
.. Table of flow runs and their records
.. ============================================================================

====
Runs
====

Every run that decided something has a record in this folder. The table gives the stage that
each level reached, the slow-corner setup WNS and TNS, the fast-corner hold WNS, the global-route
overflow, the DRC count and the standard-cell area with macros. Timing before the clock tree is
with ideal clocks, and every figure rests on the register files' typical-only views, so it is an
estimate. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 7 12 15 12 11 11 8 10 6 8

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - after 21ba51f
     - ring_stop
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,331
   * - R01
     - after 21ba51f
     - node_port
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,172
   * - R02
     - after 3d4cb12
     - ring_stop
     - placement
     - -38.5
     - -126.9
     - -5.1
     - -
     - -
     - 3,801
   * - R02
     - after 3d4cb12
     - node_port
     - placement
     - -75.6
     - -13,740
     - -5.8
     - -
     - -
     - 7,796
   * - R03
     - after c171ea4
     - torus_interface
     - placement
     - -849.9
     - -470,258
     - -
     - 90,322
     - -
     - 2,135 (own)
   * - R04
     - 7adeb76
     - ring_stop
     - placement
     - -32.8
     - -32.8
     - -
     - -
     - -
     - 3,803
   * - R04
     - 7adeb76
     - node_port
     - placement
     - -123.5
     - -44,247
     - -
     - -
     - -
     - 8,113
   * - R05
     - 774f247
     - torus_interface
     - placement
     - -83.7
     - -186.5
     - -
     - 41,561
     - -
     - see record
   * - R06
     - fc1502b
     - node_port
     - placement
     - -26.8
     - -254.1
     - -
     - -
     - -
     - 8,003
   * - R06
     - 66520f5
     - torus_interface
     - placement
     - -22.1
     - -40.1
     - -
     - 42,903
     - -
     - see record

The records are:

- r01_first_synthesis.rst: cell counts against the estimates and the staging depth
- r02_partition_placement.rst: the first placement of both partitions at 1.0 GHz
- r03_top_first_placement.rst: the top with the partitions' real abstracts, reset feed-through
  and channel congestion
- r04_partition_placement.rst: the port-timing fixes, pin slots and the node port's agent output
- r05_top_placement.rst: the top with the R04 partitions, overflow halved
- r06_gated_output_and_top.rst: the node port's gated agent output and the top within 5% of
  the period, routability-driven placement stopped
