.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis of both partitions
.. ============================================================================

=====================================
R01 First synthesis of the partitions
=====================================

The partitions were synthesized by the flow at the slow corner with the full-size RTL of that
afternoon (after commit 21ba51f, before 3d4cb12), scan flops not yet swapped in. The cell counts
against the plan's estimates are listed in the following table (``synth_stat.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Estimate
     - Synthesized
     - Cell area with macros (um2)
   * - ring_stop
     - 19,000
     - 15,097
     - 3,331
   * - node_port
     - 20,000
     - 35,025
     - 7,172

The ring stop's read staging depth was compared at 4, 6 and 8 with the same RTL (scratch
synthesis, flattened): 9,001, 11,291 and 11,927 cells. Depth 8 comes nearest the estimate, so
STAGING_DEPTH was set to 8, and nothing else was changed to reach a count. The node port is
1.75 times its estimate, mostly in the send staging (about 9,300 cells) and the two buffers with
their ECC (about 7,800). Its outline was sized from this count at 53% (specification,
section 7.1).

The top's own logic came to 7,052 cells in a scratch synthesis with the partitions as black
boxes, against an estimate of 10,000.
