.. ============================================================================
.. r21_closure.rst
.. Node port build on the final RTL, enable sweeps on every ring
.. ============================================================================

======================================================
R21 Node port on the final RTL, enable sweeps
======================================================

Run R21 reused the build folder of run R20 on the same machine. The bench's enable sweeps now
cover every ring, and a new phase sets the enable as candidates enter the stop. The node port
was built again from synthesis on the RTL and constraints that R20's ring stop carries, and
the top was routed on both partitions' clock-tree views. Every figure rests on the register
files' typical-only views and is an estimate. Section 7 lists what did not run.

1 Changes
=========

The changes of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cause and check
   * - The refuse run sweeps the CTRL write that clears the enable around a reserved slot's
       return on X-, Y+ and Y- as well as X+ (requests) and X+ (replies), each with the
       empty-and-reserved check. The older X- sweep, which only counted insertions, is gone
       (d77544b).
     - Y- was not swept and X- had no check. On the RTL of 315b9e3 the four request sweeps
       fail at offsets 30 and 31 (8 errors, for example "ring Y- request: offset 30, own
       reservation came home empty and left empty with token 14"); on d77544b every sweep
       gives iiiiiiiiirrrrr.
   * - A new phase of the refuse run sets the enable at 9 offsets as eight candidates
       (ejection, both turns, a reply in the reply slot) enter X+ with STARVE.limit at 1
       (d77544b).
     - A candidate decoded while the node was disabled had no bench scenario. On the RTL of
       4535be3 the phase fails at offsets 30 and 31 ("candidate 0 cycles from the reply slot
       left with token 2e (in 02) and no retry"); on d77544b the pattern is ddssseeee, and
       three offsets put the enable's rise between R0 and R3 of the reply slot.
   * - Specification 3.4: every credit hold ends on the first edge at which the stop's
       registered enable is clear (c219054).
     - The documents did not say what a disabled stop does with a hold. No test times a
       disable against a held slot.

The refuse run grew from 28,221 to 38,781 cycles. All twelve runs of a design together took
17.6 s (ring stop), 15.2 s (node port) and 16.4 s (top) on a loaded machine.

2 Ring stop on the new bench
============================

The ring stop's layout is R20's. Sign-off ran on it again on the bench of d77544b with three
threads and --record, and failed one check:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1899 s
         fail final/test=refuse: fails from seed2: BENCH FAIL (1 errors), after: ERROR cycle 6303:
         ring X+: no other stop inserted into the reply slot in 4 laps while the node was disabled
   SIGNOFF FAIL ring_stop (not signed off): 27 passed; failed: gatesim

The RTL fails in the same way with the same seed and random register reset, so the netlists
are not at fault. The phase allowed four laps for another stop to fill the reply slot that the
disabled stop had released, but the slot is free only on laps where its destination takes the
flit, one in two, and the new phase order gave seed 2 four laps without. The reservation must
still be gone after four laps, and the fill is now awaited for up to 32 (047683e). Seeds 1 to 8
pass with random register reset. Every other check passed in that run, the mutation check
among them (29 of 30, the survivor listed since R17).

Sign-off then ran on 047683e with eight threads and --record (13 min 39 s, 5.6 GB):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 803 s
   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it writes to runs/signoff.csv equals R20's (setup +5.8 ps at SS, hold +5.0
ps at FF, 19,696 timed endpoints, 24.04 mW), and the mutation check catches 29 of 30 with the
survivor listed since R17 (the configuration gate without its reset term).

3 Node port
===========

The node port was built again from synthesis with eight threads from 03:35, on the RTL and
constraints of R20 (98e1432, e3f4ed7) and the configuration of 40e3d54. Its synthesis, tree
stage and global route repeat R20's exactly: the tree stage's repair left setup +11.2 ps and
hold -15.5 ps at u_send.granted[2], and the global route had no overflow (547,186 um). The
detailed route ran beside the top's, and stopped at its cap of 24 iterations after 4 h 18 min
(peak 20.1 GB), with 451,915 um of wire:

.. code-block:: text

   29752 7822 6723 928 415 311 238 226 170 120 63 19 13 13 6 2 2 2 2 2 2 2 2 2 2

The two markers left are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Kind
     - Place
     - Nets
   * - Short, M4
     - (166.22, 41.86) um
     - VDD and clknet_0 of a clone of the request pool's entry gate
   * - Spacing, M3
     - (154.67, 53.91) um, at the north edge
     - recv_flit[210] and clk, beside their pins

The post-route repair then extracted the route as sign-off does and read it in its first round:

.. code-block:: text

   route_repair: round 0, setup -120.6 ps, hold -56.3 ps, 295 slew and 0 load misses, 7 clock leaves over 60 ps

The worst paths on that extraction are listed in the following table (slow corner for setup,
fast for hold).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Path
     - Slack
     - What sets it
   * - u_eject_output.u_reply_fifo.fill[1] to the raddr_in[0] pin of an eject register
       file (u_eject_store.g_word[3])
     - -120.6 ps
     - Three buffers of sizes 3 and 5 drive wires of 45, 88 and 65 ps (274 ps of slew at
       one input), and the register file is clocked 60 ps ahead of the registers
       (MACRO_CLOCK_LEAD) with its 50 ps setup time.
   * - agent_in_flit[24] to u_landing.request_flit[16]
     - -55.0 ps
     - 223 ps of wire from the port buffer to the landing register.
   * - u_landing.request_flit[217] to u_landing.reply_flit[217] (hold)
     - -56.3 ps
     - The capturing register's leaf (clkbuf_leaf_63_clk, 55.7 ps) and gate clone arrive
       109 ps after the launching one.

At the tree stage these paths met setup with placement parasitics, so the tree's estimate
misses the routed wire of these long nets by 100 ps or more. The repair's setup pass stood at
-113.9 ps after 27 moves, and its incremental global route then stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (232, 22) usage=65535 limit=3300
   Error: route_repair.tcl, 221 GRT-0228

A usage of 65535 is an unsigned underflow of the global router's edge count, not congestion;
the global router's own fault reports name the same kind of underflow in incremental routing.
The global router's maintainers trace such underflows to its cost of nets with a
non-default rule, so the repair now takes the tree's rules off before its first round
(016ee1d). The second attempt's setup pass came further (-40.4 ps after 690 moves, at
u_landing.request_flit[6]), but the repair stopped again with GRT-0228 at another edge
((463, 83), usage 65535). The error names the repair's loop, not a command in it, and the hold
pass had not started, so the underflow may come from the resizer's incremental global routing
during the setup pass rather than from the final incremental route.

Both stops followed setup passes that had removed two buffers. A trial of the same round with
-skip_buffer_removal, in a variant folder of its own, finished its setup pass at -27.8 ps and
its hold pass at -13.6 ps on the resizer's estimate, changed 1,084 cells and passed the
incremental global route. The repair now removes no buffers (d7ddac5), and the node port's
repair stage started again from the same route at 09:06 with eight threads. Its first round
passed the incremental global route, and its detailed route stopped once on DRT-1231 (the SE
pin of u_send.u_reply_pool.entry[1].flit[192]), lost that net's wires and ran again:

.. code-block:: text

   18394 7993 7533 7079 6975 6968 6939 6880 6814 6786 6786 6785 6785 ... 6785
                                                         (iterations 0 to 23, 09:50)

Of the 6,785 markers, 3,419 are shorts and 2,276 end-of-line keep-outs, on M2 to M6 (M4
2,461, M2 1,656, M3 1,088), spread over x = 140 to 260 um and y = 30 to 50 um, where the
repair's 1,084 new and changed cells stand among the landing, send and eject logic. The count
stood still from the 11th iteration, so the router met shapes that it does not reroute. The
stage was stopped before its second round, and no repaired layout, abstract or sign-off of
the node port exists.

4 Top
=====

The top was placed, given its tree and routed globally on the clock-tree views of R20's ring
stop and R21's node port with six threads, exactly as in R20: 27 overflow (M4 22, M6 5),
736,039 um. Its first detailed route was killed at 04:52 by the project's memory guard at
44.2 GB, when the ring stop's sign-off had started beside both routes; it was started again
from the global route at 04:55. It went as follows:

.. code-block:: text

   18589 6657 5448 1379 661 399 300 267 253 201 118 91 72 71 71 71 62 93 60 59 56 56 42 42 42
   46 42 42 36 36 33 33 28 29 25 25 24 24 24 23 23 27 25 25 25 25 15 14 14 21 19
                                                         (iterations 0 to 50)

The 51st iteration gave no progress line for 25 minutes, and the route was stopped at 08:15
to free six cores and 17 GB for the node port's repair and the ring stop's sign-off. R18's
route on the earlier pin plan kept 12 to 21 violations from its 46th iteration on, most of
them at the node port's agent pins. This run's markers were not written, since the router
writes them only when it ends.

5 Continuous integration
========================

make ci ran as one command on the tree of 4511209 (beside the node port's repair): 14
passed, 0 failed, in 24 min 52 s. A first attempt beside the repair and its trial, which was
still running, was stopped after the project's memory guard killed its coverage compile at
46.9 GB.

6 Findings
==========

- The node port's tree-stage estimate does not foresee the routed delay of its longest nets:
  the agent inputs to the landing registers and the eject output's read addresses to the eject
  register files both lose 100 ps or more from the tree stage to the routed extraction. The
  next build needs the landing registers and the read address logic placed near their pins
  and register files, or a timing-driven repair after global route on its parasitics.
- The post-route repair's buffer removal left the global router's incremental count at 65535
  on the node port. Taking the non-default rules off did not help, and repair without buffer
  removal passed the incremental global route. Its detailed route then stood at 6,785 markers
  among the 1,084 changed cells, so a repair of this size does not route incrementally here:
  the node port's setup must be met before detailed routing.
- On the routed node port the landing registers stand at x = 33 to 213 um (tenth to ninetieth
  percentile, median 163 um), 90 to 270 um west of the agent pins on the east edge, and the
  eject store's registers at a median of x = 76 um, while its register files stand at x = 230
  to 290 um (doc/layout_node_port.png, drawn from this route).
- The landing stage's scan path from request_flit to reply_flit crosses two clock leaves 109
  ps apart at the fast corner.

7 Not run
=========

- The node port's abstract and sign-off (no repaired layout).
- The top's detailed route to its end, its relink, repair and sign-off.
- Flat timing, the other own checks on final netlists, the ECO, both hand-offs and the release
  run.
