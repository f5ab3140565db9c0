.. ============================================================================
.. r09_third_pass.rst
.. Third pass: every level to a layout, capped routes, ECO from guides
.. ============================================================================

=================================================
R09 Third pass: every level to a layout and GDS
=================================================

Every level was built again from an empty build folder on a new machine, with the flow of
commit 4e84e28 (the partitions) and 840d38c (the top), on the RTL of commit eb9312b. Runs were
pinned at four threads (ring stop, top) and eight (node port). Every figure rests on the
register files' typical-only views and is an estimate.

1 Repeatability
===============

The ring stop's flow is unchanged since run R08, and it gave the same figures on the new
machine: 2,727 hold buffers at the tree, global routing with no overflow and +5.3 ps, detailed
routing to no violation (61 minutes from synthesis to GDS on four threads), and a sign-off that
differs from R08's in no figure::

    SIGNOFF OPEN ring_stop (not signed off): 22 passed; open: mutants, ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failure is on the pending list, which the verdict OPEN confirms. The node port's tree
(-129.054 ps, 830 hold buffers, -20.058 ps) and the first three detailed-routing iterations
(36,003, 13,443 and 12,089 violations) also repeat R08's to the last digit.

Continuous integration had failed on the commits of R08 (2 of 11 steps): sign-off refused the
pending list, whose rows node_port:route and torus_interface:route named no check of the
configuration. The rows are now keyed to the routing check (commit f2f97c4), and the function
runs of all three levels read the list again.

2 Detailed-routing caps
=======================

The node port's route took 17 to 24 minutes an iteration on eight threads and held 2,408
violations after about twenty in R08, and the top's took 22 to 27 minutes on four. So that
every level reaches a layout and a whole sign-off in one pass, the node port's route stops
after ten iterations and the top's after three (DETAILED_ROUTE_END_ITERATION in each
config.mk). A route that stops so leaves its violations in the layout, and sign-off's routing,
drc and lvs checks then judge them.

3 Node port: where detailed routing fails
=========================================

The router's report after the fifth iteration (4,351 violations) puts nearly all of them in one
column of the partition, 12 um wide, over the recv and extract_xm pins::

    x (um)     y 24-30   30-36   36-42   42-48   48-54
    120-132        0       0       0       0     168
    156-168      116     317     248     948   2,527
    elsewhere      0       1       1       8      17

The types are shorts and end-of-line keep-outs on M2 to M5, with cut spacing on V3 and V4. The
pin placer packed each bus at the end of its span nearest its logic, at the minimum distance of
one track on both M3 and M5, so that the 4 um from x = 160 to 164 hold 194 pins (93 of
recv_flit and 95 of extract_xm_flit), one on every M3 and M5 track there. Every vertical track
above the dense logic west of the inject macro pair is then a pin's wire, and the cells below
lose their M3 access. The top's global-route overflow at the node port's north edge (y = 59 to
66 um in the die, 775 of its 930) lies over the same pins. The next node port pass places its
pins at a minimum distance of two tracks, which still fits every span (the 20 um recv span
holds about 270 pins in 485 such places), and the top is then built again on its views.
