.. ============================================================================
.. r19_rebuild.rst
.. Port faults mended, every level rebuilt on a new machine
.. ============================================================================

=================================================================
R19 Port faults mended, every level rebuilt from synthesis
=================================================================

Run R19 began on a new machine with an empty build folder. Eight functional faults at the
ports were mended in the RTL of the ring stop and the register block, each with a bench phase
that fails on the RTL of 067115b, and the node port's grant inputs lost a hold budget whose
reason held for only two of its four bits. Every level was then built again from synthesis.
The node port also got a new agent pin plan, a larger clock lead for its register files and a
clock-tree step that keeps a leaf's registers near its buffer. Every figure rests on the
register files' typical-only views and is an estimate. Section 7 lists what did not run.

1 Changes
=========

The changes of the run are listed in the following table. The RTL and bench changes land in
361e362, ffbb8f9 and e2e1472, the constraints in f916e0a.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cause and check
   * - Register block: the request synchronizer and the answer registers follow the request,
       which the APB reset clears; the core's reset state stays up until the request falls,
       and a request seen in it is refused and never run. The APB side waits for the core's
       answer once the request is up.
     - A core reset during an APB access let a write answered with PSLVERR take effect (740
       written to STARVE read back 740) and a read return 0 without PSLVERR. The core_reset
       run now writes STARVE and reads ID across resets of three lengths at ten offsets.
   * - credit_in reaches the ring stop's credit counters without a register, and the credit
       hold keeps no credit back while the held slot carries one.
     - The credit loop was nine cycles, so a share of eight carried 785 flits a kcycle. The
       counters run turns one flit a cycle into a share-8 region and ejects from one: 1000.
   * - A stop's outstanding reservation flag clears only on release, and a disabled stop
       releases its own reservation as the slot passes.
     - A disable and enable let a second reservation of one class out, and a disabled stop
       kept its reservations for ever. Phases of the refuse run.
   * - The enable seen at R0 travels with the slot to R3.
     - A change of the enable could split one slot between R0, R2 and R3. Phase of the refuse
       run.
   * - The coordinate 0 stop marks a reply slot only after RING_LEN cycles without one.
     - Every enable added a reply slot, until requests could never be inserted. The routing
       run at the origin toggles the enable fourteen times.
   * - Until a reply slot has passed, requests hold at most STAGING_DEPTH - 3 staging
       entries.
     - Waiting requests cut the turned replies from 600 to 333 a kcycle. The counters run
       compares both.
   * - A lone staged reply is kept for the reply slot for the lap after the reply slot passed
       open.
     - At STAGING_DEPTH 4 the insert_rate run gave 985 to 995 insertions a kcycle: 996 to 998
       on eight seeds now, 1000 at depth 8.
   * - The counters run measures the node's reply capacity behind a blocked ring (25 plus the
       staging depth) and sizes its trials by it; the staging-depth script runs workload,
       insert_rate and counters at depths 4 and 8.
     - Its fixed 30 replies fit only at depth 8, so it failed at depth 4 on the old RTL too.
   * - arb_gnt_in[3:2] of the node port keep the hold check from the mean arrival; the 50 ps
       minimum stays on arb_gnt_in[1:0].
     - The Y stops' arbiters also serve the X stops and their own masks, so their grants can
       change from a Y stop register at any time.
   * - Node port agent pins moved after the pin placer onto every fourth M4 and every third
       M6 track clear of the M6 straps (5d23c82 keeps the pin placer's order).
     - The top's route stalled on via stacks at pins on every other M4 track (R18).
   * - MACRO_CLOCK_LEAD 60 ps at the node port.
     - The register files' 50 ps input hold took 730 hold buffers in the node port's densest
       rows (R18).
   * - leaf_reach.tcl: a register more than 20 um from its leaf buffer moves to the nearest
       sibling leaf.
     - Section 4.
   * - The protocol model follows the new reply-slot, flag and disabled-stop rules.
     - 20 of 20 model checks give their expected result; each old rule fails its run.

2 Function checks
=================

The sign-off function checks ran with three threads on the RTL and bench of 361e362 (the
bench's counters run was changed afterwards, in e2e1472, and the ring stop's bench passed 15 of
15 again on it).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - ring_stop
     - node_port
     - torus_interface
   * - bench
     - 15 of 15
     - 15 of 15
     - 16 of 16
   * - lines, branches
     - 100%, 100%
     - 100%, 99.4%
     - 99.2%, 98.9%
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - time
     - 862 s
     - 859 s
     - 1,088 s

The two survivors are the ones listed since R17 (the ring stop's configuration gate without
its reset term, the node port's inject store data gate held open). The staging-depth script
passed all six runs: ring insertions 999 and insert_rate 998 at depth 4, 1000 and 1000 at
depth 8. make ci then ran as one command on the tree of bcacbd0 (beside the top's
route): 14 passed, 0 failed, in about 26 minutes.

3 Ring stop
===========

The ring stop was built from synthesis on the RTL of ffbb8f9 with six threads (16:17 to
18:18). The tree stage's leaf step moved 78 registers to a nearer leaf, and its repair left
setup +21.6 ps inside the flow's margin and hold -11.7 ps at u_credits.r3_granted with 1,162
hold buffers. The global route had no overflow (225,080 um), and the detailed route went
10,483, 2,123, 1,483, 117, 1, 1, 0. The post-route repair read setup -9.6 ps and hold -12.2 ps
with 160 slew misses at its round 0, and after two rounds:

.. code-block:: text

   route_repair: round 1, setup -4.6 ps, hold -7.4 ps, 0 slew and 0 load misses, 0 clock leaves over 60 ps
   route_repair: round 2, setup -4.1 ps, hold -7.4 ps, 0 slew and 0 load misses, 0 clock leaves over 60 ps

Sign-off (three threads, --record) failed only on slack, with one endpoint in each miss:

.. code-block:: text

   fail setup/func/SS: -0.003536 ns, credit_in[0] to u_credits.share[0].away$_SDFF_PP0_/D
   fail hold/func/FF:  -0.008209 ns, arb_gnt_in[0] to u_credits.r3_granted$_SDFF_PN0_/D
   fail hold/func/TT:  -0.005762 ns (and the same two in shift mode)

The setup path is the one that the credit loop's mend made direct: the 500 ps budget from the
pin, then the input buffer, which drives 30.5 fF, and an OR4x2 that takes 166.6 ps, and the
counter's carry into the away flag. The hold miss is the grant from the node port's arbiter
into the stop's grant register. Both are left to a scripted ECO on the routed stop, not yet
written. The sign-off's other figures are listed in the following table (SIGNOFF FAIL, 27
checks passed, slack failed; 31 min on three threads, peak 5.6 GB).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R19
     - R17
   * - Setup WNS at SS, TT, FF
     - -3.5, +65.6, +89.1 ps
     - +4.6, +51.2, +74.6 ps
   * - Hold WNS at SS, TT, FF
     - +0.9, -5.8, -8.2 ps
     - +15.1, +7.8, +6.6 ps
   * - Port-register skew at SS
     - 37.3 ps
     - 49.6 ps
   * - Clock-pin slew at TT
     - 47.7 ps
     - 47.9 ps
   * - Static drop VDD, VSS
     - 0.321%, 0.306%
     - 0.322%, 0.307%
   * - Power (workload, TT)
     - 23.99 mW
     - 24.11 mW
   * - Cell area, placed cells
     - 3,183.0 um2, 19,713
     - 3,177.6 um2
   * - Synthesis cells
     - 15,097
     - 15,133

Routing (no router violation), the DRC deck, LVS, gate-level simulation, coverage and mutants
all pass on the layout.

4 Node port
===========

The first build (agent pins in bit order) stopped twice in the tree stage. With the leaf moves
made in the database alone, the resizer then refused the design (EST-0104); through the
timer's network edits and with the parasitics estimated again after them it ran. The leaf
step was added after the first attempt's tree had put a leaf buffer at x = 171 um over eject
output registers at x = 180 to 187 um and the grant registers at x = 125 um, 88 ps of leaf
delay at the fast corner. The tree stage's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R17
     - R19 bit order
     - R19 placer order
   * - Hold buffers at the tree
     - 3,186
     - 1,736
     - 1,731
   * - Hold after the tree's repair (flow)
     - +9.2 ps
     - -37.1 ps
     - -65.6 ps
   * - Global-route overflow
     - 45
     - 244
     - 764

Both hold misses are the grant registers (u_send.granted and u_send.lost, bits 2 and 3), now
that arb_gnt_in[3:2] are held from the mean arrival. A session on the first tree shows why:

.. code-block:: text

   budget reference u_inject_store.data_word[177] clock, fast corner   235.2 ps
   u_send.granted[2] clock (leaf clkbuf_leaf_30_root_clk 71.1 ps)      323.0 ps
   data arb_gnt_in[2] -> input buffer -> AND3 -> D                       27.5 ps
   hold slack, fast corner                                              -75.2 ps
   setup slack of the same registers, slow corner                   45 to 67 ps

At the slow corner the same registers are clocked 12 ps before the reference, since the
reference's branch is made of delay buffers that slow down with the corner and the grant
registers' leaf is mostly wire. A hold buffer costs about twice its fast-corner delay at the
slow corner, so no amount of hold repair fits. The mend needs a tree that clocks the grant
registers with the reference at both corners (cell-dominated, from the root-gated branch), or
the flat timing at the fast corner that the budget allows with the Y stops' own launch.

The first build's overflow lies beside the inject register files (x = 160 to 180 um, y = 0 to
30 um), 232 of 244 boxes, on the register files' read data; the second build's report at its
fifteenth congestion iteration put 212 boxes in the same place, and it ended at 764. Keeping
the pin placer's order for the agent pins did not remove it, so the order was not its cause.
The register files' lead of 60 ps and the leaf step are the other changes there, and R17's 45
was measured on the same floorplan, so the next build must look at the register files' read
side before it routes. The second build's detailed route began at 19,696 violations at 60% of
its first iteration and was running at landing; with this overflow it is not expected to
converge soon.

5 Top
=====

The top was placed, given its tree and routed globally on the partitions' clock-tree views
twice. On the first node port views the global route overflowed by 18, and its detailed route
was stopped in its first iteration, since with the node port's and the ring stop's routes
beside it the machine reached 41.9 GB. On the second node port views (agent pins in the pin
placer's order) the global route overflowed by 22 (732,886 um), and the detailed route went
18,179 and 6,423 in its first two iterations (R18: 17,832 and 5,896) and was running at
landing. Whether the new agent pin plan clears the stall of R18 shows only in its late
iterations.

6 Node port grant inputs
========================

arb_gnt_in[3:2] now have a minimum input delay of 0 from the mean arrival in the node port's
constraints and sign-off configuration, and arb_gnt_in[1:0] keep 50 ps with their reason. The
ring stop's own grant inputs already had 0. At the node port's tree the resulting hold misses
could not be repaired (section 4). No flat timing ran in this run, so the real launch from the
Y stops' masks through the arbiter at the fast corner is not yet measured.

7 Not run
=========

- The node port's detailed route, its post-route repair, abstract and sign-off. The first
  build was stopped at its tree stage twice (EST-0104) and once in its first routing
  iteration; the second build's route was stopped after its first iteration because of its
  global-route overflow. A third build with the register files' lead at 30 ps (on the command
  line, in a flow variant of its own, lead30) was started to test the overflow's cause; its
  result came after this record.
- The top's route to its end, its relink, repair and sign-off; the ECO; both hand-offs; the
  project's own checks on final netlists (scan flush, reset simulation on netlists, flat
  timing, idle power, the top's drop).
- A scripted ECO for the ring stop's two endpoints.
- The staging-depth script at depths 5 to 7.

8 Open
======

- Ring stop: setup -3.5 ps on credit_in[0] and hold -8.2 ps on arb_gnt_in[0], one endpoint
  each, for a scripted ECO on the routed stop.
- Node port: the grant registers' clock at both corners; the overflow beside the inject
  register files; then route, repair, abstract and sign-off.
- Top: route with the new agent pin plan to its end, relink, repair, sign-off.
