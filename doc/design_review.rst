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
``+test=`` plusarg. Every bench run, model, assertion and floorplan check named in sections 2
to 4 has run and passes. The gate-level simulation, the flat timing, skew, insertion delay and
idle power scripts, the routed top's overflow and the ECO run are named as the coverage to come
and have not run yet.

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
       every staging depth from 4 to 8 by the project's own script.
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

4 Review of the closure changes
===============================

The changes of run R12 to the landing stage, the node port's outline and its crossbar pin
plan were reviewed in the same way before they were built, against the requirements and the
changed specification. The reviewer worked the landing and ready rules cycle by cycle and in
a random simulation of the landing stage with the destination table (six seeds of 200,000
cycles, with releases, region sizes from 0 to 3, table writes, enable changes and resets),
and found no case in which a landing register loads over a flit that is still needed. The
findings are listed in the following table, with the findings of run R11 that changed the
design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - agent_in_class fans out to the 464 hold muxes of the two landing registers, 600 ps
       into the cycle, and misses setup by 209.0 ps at the slow corner (run R11, 464
       endpoints).
     - serious
     - The landing registers load the agent bus at every edge where their gate is open,
       with no hold mux, because ready promises that a held flit leaves in that cycle.
     - Node port bench (15 runs), mutants and run R12 slack.
   * - C2
     - The write gate's enable follows the route lookup and misses setup by 150.7 ps at
       the slow corner (run R11), and it ANDs in root_enable, a wide OR of about 20 flops,
       which a landed flit already holds open.
     - serious
     - The write stage loads whenever a flit is landed (registered landing state), and the
       write and size gates drop the redundant root_enable term.
     - Node port bench and run R12 slack.
   * - C3
     - About 500 crossbar pins stand in 37 um where two spans meet, and the wires that turn
       under them leave 1,815 of the node port's 2,328 routing violations there (run R11).
     - serious
     - Each bus is laid in bit order at an even pitch over a span of its own (section 7.2).
     - Run R12 global route (no overflow) and detailed route.
   * - C4
     - An enabled idle node keeps both landing gates open (ready is set while the landing
       registers are empty), so 707 flops with the receive registers are clocked in idle,
       about 1 mW of the 1.09 mW by which run R11 missed the idle power limit.
     - serious
     - None yet. Setting ready only after a flit was offered would cost a cycle on the
       first flit after idle and changes the interface. Listed under idle_power.
     - Idle power check (fails, listed).
   * - C5
     - With one region of a class full, ready of that class falls every other cycle, so the
       agent injects one flit in two cycles into the other rings (directed simulation: 500
       accepts in 1,000 cycles).
     - moderate
     - None in this revision. The rate is stated in the interface chapter. A room flag
       chosen by the offered flit's ring would need a table lookup within the agent
       budget.
     - Interface chapter, injection rate.
   * - C6
     - The corridor east of the node port was 27.9 um wide (35.2 um before) and held only
       buffers, against plain top channels of at most 12 um.
     - moderate
     - The node port stands one channel from the east edge (corridor 11.952 um), and the
       register block, APB slave and statistics registers are kept in the 36.0 um APB strip
       at the west end of the south band.
     - Top floorplan of run R12.
   * - C7
     - The plan gives no split of the 595 ps insertion delay between the top's trunk and
       the partitions, and the flat figure was 662.8 ps in run R11.
     - moderate
     - None in this revision. Listed under insertion_delay.
     - Flat timing (fails, listed).
   * - C8
     - About 650 crossbar pins lie outside the centre column's x range, so up to 331 wires
       turn in the 11.88 um channel at each edge of the column.
     - minor
     - Accepted: the spans reach at most 27 um beyond the column, within the channel's
       horizontal tracks on M2, M4 and M6.
     - Top global route of run R12.
   * - C9
     - The specification's figures were stale: the node port's origin, the arbitration
       budget split and the direction of the longer agent route.
     - minor
     - Corrected in sections 7.3, 8.1 and 8.2.
     - Specification.
   * - C10
     - Nearly every scan hop crosses a clock leaf once the tree is built (6,597 of 8,232 in
       the node port), so hold repair adds about one buffer a scan flop (6,360 hold buffers
       in run R11, 9.7% of the area).
     - moderate
     - The chains are stitched again by clock leaf after the tree (669 crossings left).
     - Run R12 hold-buffer count and scan flush.
   * - C11
     - With both buffers of the node port reporting an event in four or more consecutive
       cycles, the event backlog (port_event_merge) saturates and one event is lost, against
       the interface's counting rule. The coverage run of R12 never reaches that branch.
     - moderate
     - None yet. The backlog must be sized for the longest run of events, or the second
       event held.
     - Open: no test reaches it.
   * - C12
     - The released core reset reaches the five partitions' rst_n pins in one cycle from a
       single synchronizer that also resets the top's own flops. Left to placement, the
       synchronizer followed its asynchronous input to the south edge and its test-mode gate
       followed scan_mode to the west end, and the release crossed the die twice (-586.3 ps at
       the top's tree stage, run R13).
     - high
     - The synchronizer and its cone to core_reset_n are kept at the centre column (commit
       5401974), which left -160.4 to -291.9 ps at the partitions' pins (run R13). Each
       destination now takes its reset from a release register of its own, placed within 5.5 um
       of the partition's rst_n pin, and the synchronizer's run to the destinations is a
       two-cycle path (commit 79fbe6f). The core leaves reset one edge later than before. The
       findings on that change are listed in section 5.
     - Pending: the top's tree-stage report of the next run. No run has been made with the
       release registers, so the layout figure is still to come.

5 Review of the reset release change
====================================

The release registers of commit 79fbe6f were read against the requirements, the specification,
the RTL of the top, the register block and the APB slave, the functional constraints, the top's
placement script and the bench. The reset sequence was worked edge by edge through assertion,
release, scan mode and power-up. No simulation or flow run of the design was made for this
review, and none of the checks named in the last column has run on the change. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 8 26 18

   * - Id
     - Failing case
     - Affects
     - Severity
     - Disposition
     - Covered by
   * - D1
     - The bench's copy of the core reset synchronizer still releases two edges after
       core_rst_n rises. A slot that a ring stop takes in at the third edge is dropped,
       because the stop is still in reset, while the ring model expects a disabled node to
       pass it. The access that run ``core_reset`` makes in the first cycle after the reset
       lands on the third edge, the last one in reset, so the first cycle out of reset is no
       longer tested.
     - Bench runs ``core_reset`` and ``counters``
     - serious
     - Fixed (commit b4a0b68). The bench releases three edges after core_rst_n rises and
       makes its first access at the fourth. Each ring model fills the slots around the
       release, so a design released one edge early or one edge late fails ``core_reset`` on
       every ring at every reset. Releasing only the node port, the crossbar or the register
       block one edge early is not visible at the ports, because the node is disabled and
       empty after a reset, and stays a test gap.
     - Run ``core_reset`` (12 of 12 runs pass with the assertions enabled; both mutated
       releases fail it).
   * - D2
     - The two-cycle exception covers every path from the synchronizer's second stage except
       those to the release registers. It holds only while every load of core_reset_n is
       masked by a release register. The RTL assertion checks the release registers' value
       alone, and only in the project's assertion runs, since sign-off's bench builds without
       assertions and no netlist simulation carries it. A later load of core_reset_n that
       bypasses a release register would get two cycles without notice, and the constraints'
       count of one stage and seven registers would still pass.
     - Functional constraints, reset timing in the netlist
     - moderate
     - Fixed. The exception now covers only paths through the five partitions' gated resets
       (stop_xp_reset_n to node_reset_n) and paths into the crossbar's and the register block's
       own registers, whose gated resets synthesis folds into their reset logic. The
       constraints stop when any of those lists comes out empty or short. A new direct load of
       core_reset_n elsewhere keeps one cycle.
     - Sign-off's early constraint checks on the synthesized top (exceptions, sdc).
   * - D3
     - In scan mode the gate input (release register | scan_mode) and core_reset_n are both 1,
       so the leg from a release register to its gate is never observed and the register's
       data input always captures 1. A stuck-at-0 on that leg holds its destination in reset
       in functional mode. A stuck-at-1 on the leg, on the register's data input or on the
       gate's scan_mode input releases the destination one edge early, over the path that is
       timed for two cycles. No scan pattern detects either.
     - Manufacturing test of the seven release paths
     - minor
     - Test gap, accepted. The synchronizer's own test-mode bypass leaves the same class of
       faults, and a destination held in reset fails any functional test. Making them
       testable would need the release registers to control the resets during capture.
     - A functional reset test on the tester.
   * - D4
     - The release registers hold scan data after a test. If scan_mode falls while
       core_rst_n is high, each destination whose register holds 0 is reset for one cycle and
       the others are not. The documents did not say that a core reset must follow a test.
     - Return from scan mode
     - minor
     - Fixed. The specification (section 6.2) and the integration notes (section 7) now
       require a core reset before functional use.
     - Specification.
   * - D5
     - The assertion reaches each destination through its gate asynchronously, and the
       constraints bound core_rst_n only to the synchronizer. When it reaches the node port
       just before an edge, the landing register can take its reset at that edge while the
       agent, which sees agent_in_ready through the top's output path, still samples it high,
       so the agent counts a flit as accepted that the node drops. The interface chapter said
       only that the reset starts as soon as core_rst_n falls. The behaviour predates this
       change, which adds one gate to the path.
     - Agent and ring ports
     - minor
     - Fixed in the interface chapter (sections 6.2 and 8), which now states that a transfer
       at an edge shortly after core_rst_n falls may or may not take place and that a flit
       taken in is lost with the core state.
     - Interface chapter.
   * - D6
     - The one-cycle runs from the hub in the centre column to the partitions' release
       registers are nearly as long as the runs that missed in run R13, where they ended on
       the partition's own setup time at rst_n (319.1 ps at u_stop_ym) and a flop's setup time
       now stands. The node port's run missed by most (-291.9 ps). The release registers are
       clocked wherever clock-tree synthesis puts them. In run R13 the hub's own leaf was
       206 ps after the top's mean arrival, and a register alone in a channel can land on a
       leaf as late, while its run to the partition's pin has 300 ps from the mean arrival.
     - Node port reset, top clock tree
     - moderate
     - Measured, not closed. At the top's global route of run R17 (own session, slow
       corner, functional mode, placement parasitics) the runs from the synchronizer to the
       seven release registers, timed for two cycles, pass by 1,591.8 to 1,783.9 ps, and the
       runs from the release registers to the partitions' rst_n pins by 149.6 ps
       (u_stop_xp) to 240.5 ps (u_node_port); R13 missed the latter by up to 291.9 ps.
       Closed only by sign-off on the routed top, which has not run.
     - The top's sign-off (slack).
   * - D7
     - reset_stage_crossbar and reset_stage_registers have no placement region. The crossbar's
       reset masks its port selects and opens its clock gates (gate_enable = any_valid |
       ~rst_n), whose clock pins run ahead of the crossbar registers. The register block's
       reset reaches every register and counter in the APB strip at the west end of the die.
       Both runs from a release register have one cycle, with their start left to
       placement.
     - Crossbar and register block reset
     - minor
     - Measured, not closed. At the top's global route of run R17 (same session as D6) the
       worst path from reset_stage_crossbar passes by 385.7 ps (into
       u_crossbar.u_port_node.recv_valid) and from reset_stage_registers by 309.6 ps (into
       u_registers.u_eject_check.pair_sum[31]). Closed only by sign-off on the routed top.
     - The top's sign-off (slack).
   * - D8
     - The Y stops stand mirrored in the X stops' columns, so the rst_n pins of u_stop_xp and
       u_stop_yp (and of u_stop_xm and u_stop_ym) lie at the same x and face each other across
       the 11.88 um channel between the middle and north bands. Their 8 um deep release boxes
       therefore overlap.
     - Top placement script
     - minor
     - Fixed. The boxes are 5.5 um deep, so two facing boxes leave 0.88 um between them.
     - The top's placement log of the next run.

The following were worked through and found sound.

- Equivalence. The eight reset connections that took core_reset_n before the change now take
  (release register | scan_mode) & core_reset_n, and core_reset_n has no other load. In scan
  mode both terms are 1, as before. In functional mode every destination is asserted when it
  was before and released one edge later, all on the same edge. The top's function is
  therefore the old one with the release delayed by one core_clk edge, and a destination now
  takes at least three reset edges instead of two.
- Power-up. The release registers have no reset and start unknown. While core_reset_n is 0 the
  AND holds every destination in reset whatever they hold, and they load 0 at the first
  core_clk edge, which comes before core_reset_n can rise. A release register that samples
  core_reset_n as it falls may go metastable, but the AND with core_reset_n, already 0, masks
  it.
- Inside the block at assertion. Destinations may take their first reset edge one edge apart,
  but each then stays in reset for at least three edges and all are released together, so no
  transfer between partitions that was cut by the assertion survives the reset.
- APB view. The register block takes its reset_state flop from its own reset, so the state seen
  by the APB side falls at the fourth edge, the register block's first edge out of reset, as it
  fell at the third before. The APB side never sees the core out of reset while the register
  block is in reset, and its two-flop synchronizer still takes up to three apb_clk cycles from
  that edge.
- Chain order. In shift and capture scan_mode masks every release register, and their data
  inputs are 1, so their place on chain 14 does not matter to the destinations.
- Merging. The seven registers carry keep, so that synthesis does not merge registers with the
  same data input, and the constraints stop on any count other than seven.

6 Review of the eject output's select registers
===============================================

Commit dbe8b45 keeps each flit register of the eject output (the four agent output slices and
the next reply and next request registers ahead of them) as three: a new register that loads its
candidate whenever its gate is open, an old register that takes the new register's flit at the
edge after each load, and a select register that takes the full load term and picks between
them. The change was read against the specification (sections 4.2 and 4.3), the interface
chapter (agent ejection), the functional constraints and the assertion runs. What was run on
it: the assertion runs (12 of 12 pass; with the old reply register's gate tied to the reset
term alone, 9 of 12 fail on the new check) and the node port's synthesis (12 select registers
kept, the simulation-only copies removed). The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 12 8 26 18

   * - Id
     - Failing case
     - Affects
     - Severity
     - Disposition
     - Covered by
   * - E1
     - agent_out_flit now leaves through a 2:1 mux behind its registers, whose select
       register drives 60 muxes. The output budget leaves about 400 ps inside the partition,
       which a register at the pin used alone before.
     - Node port output setup
     - moderate
     - Open until the node port's sign-off of run R17. The four select registers are kept
       apart (one a slice) so that each stands beside its slice.
     - Sign-off's output setup at the node port.
   * - E2
     - The old registers' gates open at the edge after every load, so at full load 710 more
       flops are clocked each cycle. In idle no load term is set, every select register holds
       0 and the old gates stay shut.
     - Power
     - minor
     - Accepted: full-load power rises, idle power does not.
     - The idle power script and sign-off's power figure of the next full run.
   * - E3
     - The new-to-old register hop has no logic between two registers on different gated
       clocks, so it needs hold margin wherever the two gates' trees differ.
     - Node port hold
     - minor
     - Left to the hold repair; the record gives the hold-buffer count.
     - Sign-off's hold at the node port.
   * - E4
     - The check that the selected value equals the single register with a hold mux runs only
       in the project's assertion runs, starts at the first reset edge, and is removed by
       synthesis. Sign-off's bench builds without assertions, so a netlist that broke the
       equality would be caught only by a bench result at the ports.
     - Verification
     - minor
     - Test gap, accepted. Sign-off's equivalence check compares the netlist with this RTL.
     - Assertion runs; sign-off's bench and equivalence check.
   * - E5
     - 722 more scan flops lengthen the node port's two chains.
     - Scan
     - minor
     - Accepted.
     - The scan flush of the next full run.

The following were worked through and found sound.

- Equality. A load term implies the term that opens its new register's gate (out_load within
  out_may_load, pop within the next registers' gate terms), so a new register always holds its
  candidate of the cycle before whenever its select register is 1. With the select register 0
  the old register already holds the value presented the cycle before, which is why it loads
  only after a load, and from the new register alone. The selected value therefore follows
  R(t+1) = load(t) ? candidate(t) : R(t) at every edge, as the single register did, and the
  ports' behaviour is unchanged cycle for cycle, so the interface, the reference model and the
  bench stand as they are.
- Root gate. The select registers run on the root-gated clock and every new and old gate
  takes root_enable, so with the root gate shut all three registers hold together.
- Reset. The reset term opens every gate and sets every load term, so after the first reset
  edge every select register is 1 and every new register holds its reset value, and the
  outputs are known from that edge, as before.
