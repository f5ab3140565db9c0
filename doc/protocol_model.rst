=======================
Ring protocol models
=======================

1 Design
========

The ring protocol of the ring stop is model-checked in Murphi with rumur at the
smallest size at which requests collide: three stops on one ring, two sources
writing one buffer, and shares of one or two flits. Two models are kept.
model/ring_messages.m follows the messages between stops, arbiter, buffer and
agent with free relative timing. model/ring_pipeline.m follows one stop cycle by
cycle from R0 to R4 with the fixed request, grant, send and credit timing.

Each model has switches (Murphi constants) that take out one protocol rule or
restore an earlier one. The default setting is the design. Other switches set
the environment, such as the order of enables and whether a node may be
disabled and enabled again. model/run_models.sh checks every default model and
every environment setting, which must pass, and every switch setting that takes
a rule out, which must fail with the expected error. It is run by ``make
model``.

2 Message model
===============

2.1 Contents
------------

The ring has three slots and three stops, so every stop sees one slot per step
and a slot returns after three steps (cfg_ring_len 3). Stop 2 is the destination
of every flit. Its node has a refusing agent, which takes no request until an
awaited reply has reached it and takes replies at any time. A second ring writes
the same ejection buffer through the same write arbiter.

The model contains the following parts.

================================  =============================================
Part                              Modelled as
================================  =============================================
Slot                              flit, retry, reply slot, reservation valid and
                                  owner
Flit                              identity, class from the workload table
Staging                           per stop and class, in agent order, flits
                                  offered at any time
Credit counters                   destination stop, one per class, share 1
Credit hold                       per class, countdown of cfg_ring_len steps
Request and grant                 request on available credit, retried first,
                                  round robin between the two sources
Extraction and insertion          insertion rules as specified, with the
                                  reply-slot rule
Reservations                      per stop and class, starvation limit 1,
                                  outstanding flag cleared only on release
Reply slot                        marked by stop 0 when no reply slot has
                                  passed it for a ring length since the enable
                                  or the last reply slot
Request hold-back                 no request inserted after an enable until a
                                  reply slot has passed the stop
Node enable                       stop 0 enabled at the start or later, and one
                                  stop (0 or 1) disabled and enabled at any time
Disabled stop                     passes every slot, clears its own reservations
                                  as they pass, starvation counts cleared
Ejection buffer                   three regions as circular queues with bases
Credit return                     delayed for any time after the read
Other ring                        one request flit with its own credit
================================  =============================================

The workload is fixed. Stop 0 holds one request. Stop 1 holds four requests and
the awaited reply, enough to fill every slot and the request region with
requests that the agent refuses. The other ring holds one request.

2.2 Properties
--------------

The properties below are checked in every reachable state.

======================================  ======================================
Property                                Kind
======================================  ======================================
No region holds more than its share     invariant, and write into a full
                                        region is an error
Every flit is in exactly one place      invariant (staging, slot, buffer or
                                        agent), double delivery is an error
Credits are conserved                   invariant, return beyond the share is
                                        an error
A region holds its flits in write       invariant and check at every read
order
At most one reservation of a class per  invariant
stop
One reservation per outstanding flag    invariant
A disabled stop clears its              invariant (a count of the cycles in
reservations within a lap               which a disabled stop still holds one)
At most one reply slot                  invariant, also across enable
                                        toggling
Every flit can still reach the agent    rumur liveness
Flits of one stop reach the agent out   cover, must be reached
of order
======================================  ======================================

Order is claimed only within a region. The cover shows that flits of one stop
and class do reach the agent out of their injection order, so no order across
the ring may be assumed by the agent or the testbench.

2.3 Not modelled
----------------

Turning between rings, more than one destination stop, read staging depth, the
node port's injection path, ECC and poisoning, reset, cfg_load, the agent_out
presentation register and misprogrammed ring lengths are not in the model. Only
one stop at a time is toggled, and the destination stop is never disabled. The
agent's rule that replies are presented first is modelled by letting the agent
take a request only while no reply is stored.

3 Pipeline model
================

3.1 Contents
------------

One rule is one core_clk cycle. The stop under test has R0 to R4, and one more
slot position stands for the rest of the ring, so a slot returns to R0 after six
cycles (cfg_ring_len 6). The other stops may put a flit for the stop's
destination into an empty slot there (requests only into ordinary slots). The
reply slot is present from the start.

The stop holds the two credit counters of its destination. A candidate at R1
requests when its available credit is above zero and takes the credit at once.
The write arbiter of the destination is shared with a second source. It grants
combinationally, retried requests first, then round robin. The grant is
registered at R3, the extract register is loaded at the slot-grab decision, the
top's crossbar register follows, and the destination stores the flit three
cycles after the grant. The destination reads one flit per cycle and never
idles while it holds a flit. The credit return pulse is counted at the end of
its cycle.

The root gate is modelled with the specified enable. Root-gated registers hold
while it is closed. The valid, class and token bits of R0 to R4 are clocked
ahead of it.

3.2 Properties
--------------

The properties below are checked in every reachable state or at every clock
edge.

============================================  ================================
Property                                      Kind
============================================  ================================
Every grant is followed by exactly one        check at every edge
write three cycles later
No grant without a candidate at R3            check at the slot-grab decision
At most one write into the buffer per cycle   check at every edge
No region holds more than its share           invariant and write check
Credits are conserved (counter, request,      invariant
grant, extract, crossbar, stored, return)
Exactly one reply slot on the ring            invariant
The hold countdown expires on the held slot   check at R1
A lapping flit passes R1 at most three times  check at R1
A lapping flit can always be delivered        rumur liveness
============================================  ================================

The lap limit is a bounded response check. It holds while the destination reads
whenever it holds a flit and the second source sends only fresh requests. Under
those conditions a flit that found no credit is extracted within three passes of
R1.

3.3 Not modelled
----------------

The stop's own reservations and insertion, reply-slot marking, the transfer
buffer and read staging, injection from the node port, reset with its forced
gates, cfg_load and disabled stops are left out. The message model covers the
reservation, insertion, reply-slot and node enable rules.

4 Results
=========

The runs below were made with rumur v2025.02.02, one thread (MODEL_THREADS=1),
the default limit of 300 s a run and ``cc -O2 -mcx16 -pthread``. Times include
the run only. The full ``MODEL_THREADS=1 sh model/run_models.sh`` took 821 s,
generation and compilation included.

=========================  =========================  ============  =====  ======
Run                        Setting                    States        Time   Result
=========================  =========================  ============  =====  ======
messages                   default                    171,827        24 s  pass
messages_share2            request share 2            217,402        29 s  pass
messages_late_gated        mark stop enabled late     177,454        24 s  pass
messages_no_reply          no reply slot, no          134,646        18 s  fail
                           hold-back
messages_one_reserve       one reservation per stop   234,436        30 s  fail
messages_late_mark         mark stop enabled late,    414,168        60 s  fail
                           no hold-back
messages_ungated           no hold-back               200,326        29 s  fail
messages_mark_reserved     mark stop enabled late,    563             0 s  fail
                           mark may land on a
                           reserved slot
messages_toggle            stop 0 toggled             955,833       152 s  pass
messages_toggle_reply      stop 1 toggled             859,931       136 s  pass
messages_enable_mark       stop 0 toggled, mark at    152             0 s  fail
                           every enable
messages_flag_cleared      stop 0 toggled, flag       132             0 s  fail
                           cleared by the disable
messages_kept_disabled     stop 0 toggled, no         1,987           0 s  fail
                           release while disabled
pipeline                   default                    1,105,345      60 s  pass
pipeline_no_credit         request without credit     20,331          0 s  fail
pipeline_no_hold           no credit hold             3,712,438     113 s  fail
pipeline_gated_tokens      tokens behind the gate     5               0 s  fail
pipeline_gated_hold        hold not in gate enable    438,989        10 s  fail
pipeline_retried           second source retries      1,350,126      48 s  fail
=========================  =========================  ============  =====  ======

For a failing run the state count is the count when the first error was found.
With one thread the search is breadth first, so the failing state is one of the
shallowest and the count repeats from run to run. The failures are reported as
follows.

=========================  ====================================================
Run                        Error
=========================  ====================================================
messages_no_reply,         liveness "every flit can still reach the agent"
messages_one_reserve,
messages_late_mark,
messages_ungated
messages_mark_reserved,    invariant "one reservation per outstanding flag"
messages_flag_cleared
messages_enable_mark       invariant "at most one reply slot"
messages_kept_disabled     invariant "a disabled stop clears its reservations
                           within a lap"
pipeline_no_credit         "grant not followed by exactly one write three
                           cycles later"
pipeline_no_hold,          "a lapping flit passed R1 too often"
pipeline_retried
pipeline_gated_tokens      invariant "exactly one reply slot on the ring"
pipeline_gated_hold        "hold countdown expired on another slot"
=========================  ====================================================

5 Findings
==========

5.1 Fixes confirmed
-------------------

Each rule below was taken out with a switch, and rumur found the failure shown.

======================  ======================  ===============================
Rule                    Switch                  Failure without it
======================  ======================  ===============================
Reply slot              REPLY_SLOT              Refused requests fill every
                                                slot and the awaited reply is
                                                never inserted
Reservation per class,  CLASS_RESERVATION       A stop with a waiting request
reply slot only for                             reserves the reply slot and
replies                                         keeps it, so no reply can enter
Request only with       REQUEST_WITH_CREDIT     A grant arrives for a candidate
credit                                          without credit and its write
                                                cycle is unused
Credit hold             CREDIT_HOLD             Fresh flits take every returned
                                                credit and a lapping flit never
                                                gets one
Tokens ahead of the     TOKENS_AHEAD            An idle stop freezes the reply
root gate                                       mark in R1 to R4, so the mark
                                                is lost or repeated
Request hold-back       REQUEST_AFTER_MARK      Stop 1 fills every slot with
after an enable                                 refused requests before the
                                                first mark, and no reply slot
                                                is ever made
Reply mark counted      MARK_AT_ENABLE true     Each enable of stop 0 marks
from the enable                                 another slot while the reply
                                                slot is on the ring, so the
                                                ring holds two
Outstanding flag kept   FLAG_KEPT_DISABLED      The disable clears the flag
across a disable                                while the reservation is on
                                                the ring
Disabled stop clears    RELEASE_DISABLED        A disabled stop's reservation
its reservations                                passes it unchanged for more
                                                than a lap
======================  ======================  ===============================

With FLAG_KEPT_DISABLED false the lost flag is found first. A copy of the model
without the invariants on the flag and on the lap, run with FLAG_KEPT_DISABLED
and RELEASE_DISABLED false, reports the second request reservation that stop 0
then makes after a disable and an enable (at most one reservation of a class
per stop, 1,997 states). That run is not part of run_models.sh.

5.2 New findings
----------------

The models found the cases below.

The root gate enable does not include an active credit hold. When the held flit
is outside the stop, no valid slot is in R0 to R4 and the counter is back at its
loaded value, the gate closes and the hold countdown stops. It then expires one
or more cycles late on another slot, so the held credit goes to the wrong flit.
The default model adds an active hold to the enable (HOLD_OPENS_GATE).

The reply slot is marked only on an empty slot. If the stop at coordinate 0 is
enabled after the other stops have filled the ring with requests that an agent
refuses, no slot is ever empty there and no reply slot is made (run
messages_late_mark). Because the mark is counted from the enable, the first
reply slot appears only a ring length after that enable, and stop 1 can fill
the ring in that time even when both are enabled together (run
messages_ungated). A stop that inserts no request after its enable until a reply
slot has passed it removes the deadlock in both orders (REQUEST_AFTER_MARK, runs
messages and messages_late_gated), and the default model has this rule.

If stop 0 may mark an empty slot that carries another stop's request
reservation, the reservation turns into a reply reservation, because the token
has no class bit. The owner's request flag then stays set and the stop never
reserves for requests again. The default model marks only an empty slot without
a reservation (MARK_FREE_SLOT).

Round robin at a write arbiter is fair to sources, not to flits. A held request
can lose to the other source's retried request on every lap when its own stop
wins a grant for its other class in between, because that grant moves the
pointer past the stop. The lap limit then fails even with the credit hold
(OTHER_RETRIES, run pipeline_retried). No fix is in the model. Delivery of a
single lapping flit is therefore bounded only while no other source sends
retried requests to the same buffer.

6 Decisions for the specification
=================================

The following rules were needed by the models and are not stated elsewhere.

#. A request that is not granted gives its credit back at the end of the cycle
   in which arb_req_out was high.
#. The request decision at R1 uses the registered counters. A credit_in pulse
   or a credit given back in the same cycle is seen one cycle later.
#. The held slot is at R1 exactly cfg_ring_len cycles after its previous pass.
   The countdown restarts on every pass of the held slot, and a grant to the
   held request ends the hold one cycle later.
#. While a hold is active, an ordinary candidate sees the counter less one,
   and never less than zero.
#. The root gate stays open while a credit hold is active.
#. The reply-slot mark is placed only on an empty slot without a reservation.
   A slot marked in a cycle is already a reply slot for insertion in that cycle.
#. The class of a reservation is given by the slot's reply-slot bit.
#. A reservation is set in a cycle in which the starvation count is at the
   limit at the start of the cycle. The count stays at the limit until a flit
   of its class is inserted.
#. When an owner clears its reservation because its class staging is empty,
   the slot may take another head in the same cycle by the ordinary rules.
#. A stop inserts no request after its enable until a reply slot has passed
   it, and a slot that the stop at coordinate 0 marks counts as passed. The
   first mark comes a ring length after the enable, so without this rule every
   other node would have to be enabled only after the first reply slot had
   passed it.
#. Round robin at a write arbiter guarantees service per source. A bound on the
   delivery of one lapping flit holds only while the other sources send fresh
   requests.
#. The starvation counts are cleared while the node is disabled. A disabled
   stop clears a reservation of its own only while the outstanding flag of
   that class is set.

7 Testbench cases
=================

Every counterexample is given below as a directed case for the top-level
testbench on one node. The bench plays the rest of the ring. It loops each ring
output back to the same ring input after cfg_ring_len less four cycles and
inserts or removes flits there for the other nodes. The node under test is at
Y coordinate 0 unless stated, and the cases use the Y+ ring.

=====  ==========================  ====================================================  =====
Case   Name                        Stimulus and expected result                          Bench
=====  ==========================  ====================================================  =====
T1     reply behind refused        EJ_SHARE Y+ request 1, agent_out_ready[0] low until   yes
       requests                    a reply tagged by the bench arrives. The bench
                                   inserts requests for this node into every empty
                                   ordinary slot and offers one reply for this node
                                   from another node. Expected: the node marks a reply
                                   slot after enable, no request is ever inserted into
                                   it, the reply reaches agent_out, and then every
                                   request is delivered exactly once.
T2     request reservation on      STARVE 1, agent_in requests to another node on the    yes
       reply slot                  Y+ ring, every ordinary slot held by the bench with
                                   lapping flits, reply slot empty. Expected: token[2]
                                   with this node's owner never appears on the reply
                                   slot while only requests wait, and an agent reply
                                   offered later is inserted into the reply slot.
T3     late enable of the mark     Node at Y 0 disabled while the bench fills every      no
       node                        slot with lapping requests, then CTRL enable set.
                                   Expected with the present rules: no reply slot is
                                   marked. The case shows why the hold-back of
                                   decision 10 is needed.
T4     mark on a reserved slot     Node at Y 0, first empty slot after enable carries    yes
                                   token[2] for another owner, the next empty slot
                                   none. Expected: the mark goes on the second slot.
T5     grant only with credit      EJ_SHARE Y+ request 1, agent_out_ready[0] low, two    yes
                                   requests for this node in consecutive slots.
                                   Expected: the second returns on ring_yp_out with
                                   token[0] set, every ejection grant is followed by
                                   recv_valid three cycles later (bound assertion), and
                                   the flit is ejected on a lap after the agent
                                   accepts.
T6     credit hold                 EJ_SHARE Y+ request 1, agent_out_ready[0] high after  yes
                                   a fixed delay. Request A fills the region, request B
                                   finds no credit. On every lap the bench puts a new
                                   request for this node in the slot just ahead of B.
                                   Expected: B is ejected on the first lap after A's
                                   credit returns, and the new requests lap instead.
T7     tokens with the gate        CTRL gate_force 0, node idle. The bench sends empty   yes
       closed                      slots with token[1], and with token[2] and another
                                   owner, between long idle gaps. Expected: each token
                                   appears on ring_yp_out exactly once, four cycles
                                   later.
T8     hold across a closed gate   As T6 with CTRL gate_force 0 and no other valid slot  yes
                                   near this node. B is followed one slot behind by
                                   request C. A is read so the credit count returns to
                                   its loaded value while B is on the rest of the ring.
                                   Expected: B, not C, takes the held credit.
T9     retried collisions at the   Y+ stop has a held request and replies for this       yes
       ejection arbiter            node, and the X+ ring sends retried requests for
                                   this node timed to meet the held request at the node
                                   port's ejection arbiter on every lap. Expected with
                                   the present rules: the held request can be delayed
                                   without bound. The bench records its latency.
T10    enable toggles at the       Node at x 0, y 0 on short rings, the other stops      yes
       origin                      passing empty slots. CTRL enable cleared and set
                                   fourteen times. Expected: each ring keeps exactly
                                   one reply slot, and requests are still inserted.
T11    reservation across a        Ring full of passing flits, a request reservation of  yes
       disable                     this node on the rest of the ring while CTRL enable
                                   is cleared and set. Expected: no second request
                                   reservation until the first has returned.
T12    reservation of a disabled   Ring full of passing replies, this node's reply       yes
       node                        reservation on the reply slot, then CTRL enable
                                   cleared. Expected: the reservation is cleared as the
                                   slot passes, and other stops then use the slot.
=====  ==========================  ====================================================  =====

8 Limits of the check
=====================

rumur's liveness property states that a goal can be reached from every
reachable state. It finds deadlocks and livelocks from which no path leads to
the goal, but it does not show that the goal is reached on every path. The
delivery of a lapping flit on every path is checked only by the bounded lap
limit of the pipeline model, under the conditions of 3.2. Starvation in the
message model is not checked. With enable toggling, a path to the goal may
enable the node again, so liveness says nothing about a node that stays
disabled. The lap invariant covers what such a node must do.

The models are at three slots and six slots per ring. Enable toggling is
checked for one stop at a time (stop 0, which marks the reply slot and holds a
request, or stop 1, which holds the awaited reply), and the destination stop
stays enabled. Larger rings, eight stops, deeper shares, turning traffic, reset
in mid-traffic with the forced clock gates, the poison flag in the header and
the agent_out presentation register are left to the RTL testbench.
