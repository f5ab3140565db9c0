.. ============================================================================
.. r03_top_first_placement.rst
.. First top placement with the partitions' abstracts
.. ============================================================================

==========================================
R03 First top placement with real abstracts
==========================================

The top was floorplanned, given its grid and placed at 1.0 GHz with the abstracts of the R02
partitions (LEF and per-corner Liberty from the placed databases, ideal clocks), after earlier
runs with stand-in views of the planned sizes. The results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - WNS / TNS (slow, placed)
     - Global-route overflow
     - Views
   * - place4
     - -25.9 ps / -84 ps
     - 76,299
     - stand-ins, node port 288 um
   * - real1
     - -849.9 ps / -470.3 ns
     - 90,322 (max 26 H, 25 V)
     - placed partitions

The worst path ran from the core reset synchronizer through 237 ps of top reset distribution
into a ring stop and an 806 ps arc of its abstract to ``ring_xm_out_flit[97]``; every ring
output had it. With that path set aside the worst was -65.1 ps on ``agent_out_ready`` into the
node port. The overflow sat where the node port's crossbar pins met the centre column: its
extract pins were spread along 114 um and its recv pins further east, so about 1,200 wires ran
sideways through the 12 um southern channel.

Fixes: the partitions force ring_out, agent_in_ready and agent_out_valid from the reset only
while their registers are already zero, which RTL assertions check, and the top's constraints
carry a false path through the partitions' reset pins to those outputs with that reason. The
node port's crossbar pins now stand between 60 and 240 um of its north side, opposite the centre
column, and the ring stop uses M4 alone on its east and west sides so that the mirrored copies
keep every pin on track.
