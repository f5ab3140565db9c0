.. ============================================================================
.. integration.rst
.. Notes for chip integration of the torus interface
.. ============================================================================

=================
Integration notes
=================

1 Views
=======

The block is delivered as a hardened top, torus_interface, which contains four copies of the
ring_stop partition and one node_port partition. The hand-off views of each level are listed in
the following table. The partitions' LEF and Liberty views are built today from their placed
databases (``make abstract-ring_stop``, ``make abstract-node_port``). The routed views follow
once the levels are routed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the routed layout of each level, with the register-file macros as black boxes
   * - LEF
     - the abstract of each partition and of the top, with pin positions
   * - Liberty
     - one timing model per corner (slow, typical and fast), each written in a session of
       its own
   * - netlist
     - the final Verilog netlist of each level, with scan
   * - SPEF
     - parasitics extracted from the final layout, per corner
   * - SDC
     - the sign-off constraints, func and shift, with the port budgets

The register-file views are typical-only, so every timing figure that rests on them is an
estimate and carries a 10% derate.

2 Clocks and resets
===================

core_clk (1.0 GHz) and apb_clk (100 MHz) are asynchronous to each other. Both resets are
active low, may be asserted at any time and are released through two-flop synchronizers in
their own domain. A core reset alone clears the node's configuration, so the node leaves the
torus until software enables it again. The link layer must quiesce the rings before it resets
a node, because slots that arrive during the reset are dropped. scan_mode releases the internal
resets and must be low in functional mode.

3 Port budgets
==============

The sign-off budgets count from the mean clock arrival at the port registers, so the chip's
clock tree must balance the block's clock pin against its neighbours with the block's own
insertion delay in mind. The budgets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Input and output delay
     - Clock
   * - ring_*
     - 400 ps (500 ps after the ECO)
     - core_clk
   * - agent_*
     - 450 ps
     - core_clk
   * - apb_p*
     - 5 ns
     - apb_clk

Every port is driven by the equivalent of BUFx2_ASAP7_75t_R and loaded with 5 fF.

4 Pins and power
================

The ring pins stand on the die edges of their direction: X+ in and X- out on the west edge,
X+ out and X- in on the east edge, Y+ in and Y- out on the north edge, Y+ out and Y- in on the
south edge. The agent bus stands at the centre of the south edge, and moves to the southern
half of the east edge with the ECO. APB and scan pins stand at the west end of the south edge.
The block routes signals up to M7. M8 and M9 carry its power grid, which the chip's grid joins
from above. The block's share of the static IR-drop budget is 2.5% per rail.

5 Software
==========

After a core reset the node is disabled. Software writes the node's coordinates, ring sizes
and ring lengths, the destination table and, if the defaults do not suit, the shares, and then
sets CTRL.enable. To change the configuration later, software stops the agent's injection,
waits for STATUS.idle, clears the enable, writes the registers and sets the enable again. The
node at ring coordinate 0 keeps each ring's reply slot, and the other nodes on that ring insert
no request until they have seen it.
