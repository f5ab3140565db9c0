.. ============================================================================
.. design_review.rst
.. Findings against the plan and where each is covered
.. ============================================================================

=============
Design review
=============

1 Scope
=======

The plan was worked through against the requirements from three sides: ordinary
operation, limits and errors with mode changes, and the budgets. A second reading of the
fixed plan followed. Each finding below was shown with a concrete failing case. The
specification in this folder already contains every fix, and the last column names the
testbench run, assertion, model or flow run that shows it. Bench runs are named by their
``+test=`` plusarg. Every bench run, model, assertion and floorplan check named here has run and
passes. The gate-level simulation, the flat timing, skew, insertion delay and idle power
scripts, the routed top's overflow and the ECO run are named as the coverage to come and have
not run yet.

2 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 240 flit bits and two 8-bit check fields fill the four 64-bit macros, so the class
       and the poison state have no place in a stored flit, and a reply could reach the
       agent as a request.
     - serious
     - Buffer regions are split by class, so the region gives the class. The poison flag
       travels in the header code word (see S4).
     - Runs ``routing`` and ``workload`` (class at agent_out after a transfer buffer and a
       turn). Run ``ecc`` (double error in code word 1 arrives with agent_out_error).
   * - R2
     - An agent holds requests off while it waits for a reply. Refused requests lap, other
       nodes fill every empty slot with more, and the reply never finds a slot.
     - serious
     - One reply slot per ring, marked by the stop at coordinate 0 and marked again after a
       ring length without it. Regions and read staging are split by class, with one
       staging entry always open to replies. The agent must accept replies within a
       bounded time.
     - Message model (refusing agent, no deadlock). Run ``refuse``.
   * - R3
     - A stop requests without credit, wins with retry priority and leaves the write cycle
       unused, so reply ejection falls to one flit in two cycles.
     - serious
     - A request is made only when the credit count less the grants in flight is above
       zero. An injection request that lost once counts as retried.
     - Pipeline model (no grant unused while a credit was counted). Assertion in the RTL
       that every grant is followed by a write. Run ``workload`` (throughput figures).
   * - R4
     - Replacing a presented request by a reply breaks an ordinary valid/ready agent.
     - moderate
     - A presented reply is held until it moves. A presented request may be replaced by a
       reply, and the interface specification states it.
     - Bench monitor on agent_out in every run.
   * - R5
     - Counting valid slots at the ring outputs reads 1000 per 1000 cycles with passing
       flits alone, or on a deadlocked ring.
     - moderate
     - The figure is the least of insertions and extractions per ring, and agent injection
       and ejection, each in a phase that offers one flit per cycle.
     - Run ``workload`` (FIGURE ring_flits_per_kcycle, port_flits_per_kcycle), repeated at
       staging depths 4 and 8 by the project's own script.
   * - R6
     - A root-gated partition keeps its last outputs, so a flit, reservation, grant or
       credit pulse is repeated and arriving slots are lost.
     - serious
     - The root gate opens on activity and closes only with every output register idle.
       Input registers sit ahead of it. An APB bit forces it open.
     - Run ``idle``. Gate-level simulation of the same run. Idle power script.
   * - R7
     - A share is cut at a Y stop while the X stop that holds its credits keeps the old
       count, and unread flits are overwritten.
     - serious
     - A node enable. Configuration is writable only while the node is disabled, and
       counters and region pointers reload when it is enabled again.
     - Run ``shares``. Assertion in the RTL that no region holds more than its share.
   * - R8
     - After a core reset alone the node rejoins the torus with default coordinates and an
       empty table, extracts other nodes' flits and drops the agent's.
     - serious
     - The node enable is cleared by a core reset. While it is clear every stop passes
       every slot unchanged and agent_in_ready is low.
     - Run ``core_reset`` (mid-traffic, access in the first cycle after the reset).
   * - R9
     - A double error in the header code word, or a table entry beyond the ring size,
       sends a flit round its ring for ever.
     - serious
     - A flit whose header code word is uncorrectable is discarded and counted. A table
       write with a coordinate not below the ring size is answered with PSLVERR.
     - Run ``ecc`` (each code word). Run ``registers`` (out-of-range table write).
   * - R10
     - Seen from the clock pin, the port budgets after the ECO leave about 270 ps of
       insertion delay at the port registers.
     - moderate
     - Budgets count from the mean clock arrival. The top's tree balances its own
       registers against the partitions' port registers.
     - Flat timing script. Skew and insertion delay scripts.
   * - R11
     - The ECO's 100 ps rise fails ring paths with less slack, and repeaters on 992 ring
       bits would exceed the top's 8% change limit.
     - serious
     - The implementation constraints close the ring ports at 500 ps while the base signs
       off at 400 ps, and the agent ports keep slack for the longer ECO route.
     - Base run records ring port slack at 500 ps. ECO run reports changed instances.
   * - R12
     - Two 28 um macros do not stack in a 54 um band, and four in a row take the pin sites
       of the crossbar buses.
     - serious
     - Mirrored macro pairs face a shared logic strip, set back from the ring output side.
     - Floorplan check in CI. Placement congestion map.
   * - R13
     - The Y stops' ring inputs face the side edges while their ports are on the north and
       south edges, and the mouth of the X- output channel has too few pin sites.
     - serious
     - A strip about 10 um wide at each end of the north band carries the Y inputs, and the
       X- output pins are spread along the west strip.
     - Floorplan check in CI. Global route overflow of the top.

3 Second review
===============

The second reading found the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A starved request reserves the reply slot. The slot comes back empty, the owner
       cannot put a request into it and keeps the mark, and no other stop may insert a
       reply, so the ring hangs.
     - serious
     - A waiting request reserves only ordinary slots and a waiting reply only the reply
       slot, with one outstanding reservation for each class.
     - Message model (reservation of each class). Run ``routing`` (reservations from the
       ring models).
   * - S2
     - A gated stop passes empty slots while its output register is frozen, so
       reservations and reply marks carried by empty slots are lost.
     - serious
     - The valid, class and token bits of R0 to R4 and the reply-mark counter run ahead of
       the root gate, which stays open while a reservation of the stop is outstanding.
     - Run ``idle`` (tokens through an idle stop).
   * - S3
     - With a ring length that is a multiple of the credit return interval, the same slots
       meet every returned credit and the other flits for that region lap for ever.
     - serious
     - A candidate that finds no credit starts a credit hold: the next returned credit is
       kept for its slot until the slot comes round again.
     - Message model (liveness of a lapping flit). Run ``lapping``.
   * - S4
     - A poisoned flit is stored with an even reserved syndrome. One more bit error makes
       the syndrome odd, the decoder corrects a wrong bit and the flit is delivered as
       good.
     - serious
     - The poison flag travels in bit 0 of the header, which is redundant once the table
       has filled the coordinates, and the destination node is restored from the node's
       own number at ejection.
     - Run ``ecc`` (poisoned flit with a later single error still arrives with
       agent_out_error).
   * - S5
     - The channel between the north and middle bands would carry 1,209 east-west wires of
       the west stops' crossbar ports and X- output.
     - serious
     - The recv, extract, arbitration and credit pins stand on each stop's ring-output
       short side, which faces the centre in all four placements.
     - Floorplan check in CI. Global route overflow of the top.
   * - S6
     - With the node idle and its root gate closed, a synchronous core reset never reaches
       the gated registers, so agent_in_ready stays high in reset.
     - serious
     - Every clock gate is forced open while the synchronized reset is asserted, and
       agent_in_ready is forced low by the reset directly.
     - Run ``core_reset`` (reset of an idle node). Four-state reset simulation.
