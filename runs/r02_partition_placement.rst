.. ============================================================================
.. r02_partition_placement.rst
.. First placement of both partitions at 1.0 GHz
.. ============================================================================

==============================================
R02 First placement of the partitions at 1 GHz
==============================================

Both partitions were taken through floorplan, power grid, scan swap, global and detailed
placement at 1.0 GHz, with 5% derates (10% on the macros), 30 ps of setup uncertainty and ideal
clocks. The RTL was the working tree of 17:10, between commits 3d4cb12 and c171ea4. The results
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ring_stop
     - node_port
   * - Setup WNS / TNS (slow)
     - -38.5 ps / -126.9 ps
     - -75.6 ps / -13.74 ns
   * - Hold WNS (fast, ideal clocks)
     - -5.1 ps
     - -5.8 ps
   * - Placed cells / scan flops
     - 16,175 / 4,412
     - 33,902 / 7,755
   * - Utilization
     - 54.4%
     - 52.7%
   * - SLVT share
     - 12.4%
     - 13.2%

The ring stop's worst paths were the port registers ``u_credits.arb_req_out[*]`` and
``r2_held[*]``, which also fed logic near R1, so placement put them 88 to 114 um from their east
pins, against 170 ps of budget. The node port's worst path was
``agent_out_ready[0]`` through five logic levels and a 35-load buffer tree into all 240 bits of
the agent output register (412 ps against 370).

The fixes went into the RTL (commit 7adeb76): every output port got its own register that
drives only the pin, static configuration is registered before use, the root clock gate's
enable became one gate after two flops, and the node port's agent output is prepared a cycle
ahead so that ``agent_out_ready`` reaches one AND-OR and a 2:1 select.

A trial clock tree on a copy of the ring stop repaired setup to -4.5 ps, but hold repair
inserted 1,094 buffers (+16.8% area) and stopped at -43 ps on ``u_credits.r3_granted``. Chains
that cross between differently gated branches and inputs with a 0 ps minimum delay are the
likely cause; the tree and hold are not closed yet.
