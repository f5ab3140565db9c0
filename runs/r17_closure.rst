.. ============================================================================
.. r17_closure.rst
.. The eject output's select registers, the node port's outline at 53%, and
.. the rows beside its agent pins
.. ============================================================================

======================================================================================
R17 The eject output's select registers, the node port's outline, the agent pins' rows
======================================================================================

Run R17 reused the build folder of run R16 on the same machine. It made one RTL change, at the
cause of the node port's largest miss, re-derived the node port's outline from the new
synthesis, moved the top's south band to match, and rebuilt the ring stop, whose stage keys had
changed with R16's flow scripts. Every figure rests on the register files' typical-only views
and is an estimate. Section 6 lists what did not run.

1 Changes
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - Each flit register of the eject output (four agent output slices, the next reply and
       next request registers) is kept as a new register on its gate, an old register that
       takes the new one after a load, and a select register that takes the full load term
       (dbe8b45). agent_out_ready now reaches twelve select registers and the control flops.
     - R16 sign-off of the routed node port: setup -217.9 ps at SS on 778 endpoints, all from
       agent_out_ready[1] into the hold muxes of the 710 output and next registers, through a
       BUFx24 driving 55 selects with 205 ps of routed wire. The selected value equals the
       single register with a hold mux at every edge (design review section 6).
   * - Node port outline 305.424 x 54.0 um (6ee0664, 0a36dd1): 1,404 columns of core, 53.03% at
       the floorplan, 16,492.9 um2 against the 16,500 um2 goal
     - The change adds 722 flops: synthesis gives 37,063 cells and 7,620.9 um2 (R16: 35,418,
       7,377), and on R16's outline the floorplan stood at 54.9%, outside the 53% target's
       half-point tolerance.
   * - The top's APB strip 25.632 um (was 36.0), the node port at die x 25.632, its crossbar
       pin spans 10.368 um east in the partition so that they stay at die x 120 to 222 under
       the centre column; the register block's share of the strip may reach 65% (d22bbf4)
     - The node port is 10.368 um wider and the corridor east of it stays one channel wide. A
       first floorplan with an 8 um corridor, which kept the strip at 54%, overflowed global
       routing by 1,922 at x = 320 to 340 um (M6 1,403): the agent bus climbs the corridor from
       repeaters in the south margin to the node port's east pins, and R16 routed it at 11.95
       um with an overflow of 20.
   * - The top's rows end 2.7 um east of the node port over its height (1f67c34)
     - R16's detailed route kept 11 of its last 13 violations at the node port's east edge,
       M6 wires stacked over agent pins inside the partition. The first M5 straps stood 2.4 um
       east of the edge, and their via stacks to the rails put an M4 pad at every rail on
       about a third of the agent pins' tracks. Without rows there, no rail and no via stack
       stands in the first 2.7 um.
   * - Post-route repair and the ECO route without pin_access; on DRT-1231 the named pins'
       nets lose their wires and the route runs again (4b8517e, 3ee1019)
     - The ring stop's repair with pin access found again for every cell (R16's fix for the
       node port's DRT-1231) began its incremental route at 12,785 violations, against 4,414
       without it in R15, as a route from nothing does, and ended at -9.3 ps after its second
       round, against +4.1 ps in R15 (section 2).

2 Ring stop
===========

The ring stop's stage keys had changed with R16's flow scripts, so it was built again from
synthesis (six threads). Its route repeated R15 exactly: 11,122, 1,941, 1,616, 78 ... 0
violations, and the repair's round 0 read setup -63.4 ps, hold +0.7 ps, 183 slew misses and
two clock leaves over 60 ps, as in R15.

With pin access found again before the repair's route, the two rounds went:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R15 (no pin_access)
     - R17 (pin_access)
   * - round 1: cells new or changed
     - 210
     - 210
   * - round 1: route, violations after each iteration
     - 4,414, 513, 368, 24, 4, 4, 0
     - 12,785, 2,358, 1,618, 56, 16, 15, 15, 6, 0
   * - round 1: setup / hold after the route (extracted)
     - -0.3 / +3.4 ps
     - -1.1 / +3.9 ps
   * - round 2: cells new or changed
     - not kept
     - 5
   * - round 2: route, violations after each iteration
     - 152, 7, 0
     - 12,738, 2,402, 1,886 ... 1, 0
   * - after round 2: setup / hold (extracted)
     - +4.1 ps / not kept
     - -9.3 / +5.0 ps

Five changed cells cost a route from nothing, and the reroute moved setup by 8 ps. The stage
was therefore changed back (section 1). Its first run after the change stopped at once with
STA-0574: tee runs its command at the global level, where the iteration limit was not defined,
so the command now goes to tee as a list (0cae2c7). The top's floorplan script had changed
meanwhile, and as a file of flow/scripts it keys the partitions' routes, so the ring stop was
built once more from synthesis (six threads, 21:27 to 22:29): the route again repeated R15
exactly (11,122, 1,941, 1,616, 78, 22, 15, 21, 12, 12, 0). The repair then repeated R15 too:

.. code-block:: text

   route_repair: round 0, setup -63.4 ps, hold 0.7 ps, 183 slew and 0 load misses, 2 clock leaves over 60 ps
   route_repair: round 1, 210 new or changed cells        (route: 4,414, 513, 368, 24, 4, 4, 0)
   route_repair: round 1, setup -0.3 ps, hold 3.4 ps, 0 slew and 0 load misses, 0 clock leaves over 60 ps
   route_repair: round 2, 3 new or changed cells          (route: 152, 7, 0)
   route_repair: round 2, setup 4.1 ps, hold 5.3 ps, 0 slew and 0 load misses, 0 clock leaves over 60 ps

The repair's route did not meet DRT-1231, so the new retry has not yet run on a real stop.

Sign-off of this layout (``signoff run signoff/ring_stop.toml -j 6 --record``, checkout of
0cae2c7, 14 min 37 s, peak 5.6 GB):

.. code-block:: text

   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack  setup/func/SS +0.004629 ns, arb_gnt_in[1] to u_credits.r3_granted; TT +0.05121 ns
   slack  hold/func/SS +0.015105 ns; TT +0.007753 ns
   clocks port_skew/func/SS 0.049577 ns (at most 0.05); slew/func/TT 47.918 ps (at most 60)
   ir     drop/VDD 0.32214 %, drop/VSS 0.307 % (at most 0.5)

The figures equal R15's (runs/signoff.csv rows unchanged): setup +4.6 ps, hold +15.1 ps at SS,
port-register skew 49.6 ps, clock-pin slew 47.9 ps, power 24.11 mW, cell area 3,177.6 um2.

lvs alone on the same layout (``/usr/bin/time -v signoff run signoff/ring_stop.toml --only lvs
--out build/signoff/lvs-ring_stop``) passed in 28.5 s with a peak of 1.34 GB, for the
measurement that the top's lvs row asks of each partition; the node port's was not measured in
R17, as it has no layout.

3 Node port
===========

Synthesis of dbe8b45 gave 37,063 cells and 7,620.9 um2 with the macros; the flow kept the
twelve select registers apart (keep) and removed the simulation-only copies of the check. On
R16's outline the floorplan stood at 54.9%, so the outline was derived again (section 1): the
floorplan of the run holds 6,277.3 um2 of cells and scan flops, 2,059.9 um2 of macros and 70.5
um2 of taps in 15,721.2 um2 of core, 53.03%.

The tree stage, in the flow's own session (slow and fast corners, placement parasitics), and
the global route, in the flow's report (several corners, global-route parasitics, no repair
at global route):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R16
     - R17 (d22bbf4)
   * - tree stage: setup before its repair
     - not kept
     - -277.2 ps (clock gate enables, agent_out_flit)
   * - tree stage: setup after it
     - -57.0 ps (agent_out_ready into the output slices)
     - -8.5 ps (u_eject_output.u_request_fifo.fill[0], 16 endpoints, TNS -8.5 ps)
   * - tree stage: hold after it
     - not kept
     - +9.2 ps, 3,186 hold buffers (+4.2% area)
   * - global-route overflow
     - 11
     - 45
   * - global route: setup
     - not kept
     - -13.1 ps (out_select to agent_out_flit[10], TNS -0.22 ns)
   * - global route: hold
     - not kept
     - -76.2 ps (u_receive.write_flit[156] into an eject register file's write data)

agent_out_ready no longer appears among the worst paths. The outputs agent_out_flit, which now
leave through the select muxes (design review E1), are the worst setup endpoints at global
route, by 13 ps. A first build with the crossbar spans for an 8 um corridor (6ee0664) was
stopped after its global route, when the top's floorplan changed back (section 4); its tree
stage read -318.7 ps before and -9.1 ps after repair with 1,409 hold buffers, and its global
route 20 overflow, -49.7 ps of setup (an eject register file into u_eject_store.poisoned) and
-69.5 ps of hold (into an inject register file's write data).

4 Top
=====

The top was built to global route twice on the partitions' clock-tree views, with six threads.
The first floorplan stood the node port 8 um from the east edge (APB strip 29.52 um, the
register block at 54.4% of it), on the views of the node port's first R17 build. Its global
route overflowed by 1,922 (M6 1,403, M3 218, M5 150, M7 125), all at x = 320 to 340 um and y
= 10 to 70 um. The nets named there run from repeaters in the south margin (x = 288 to 292 um)
to the node port's agent pins, and their horizontal runs cross the partition, where the top has
no horizontal layer (M8 and M9 carry the grid). The corridor went back to one channel's width
(d22bbf4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (global route)
     - R16
     - R17 (d22bbf4)
   * - APB strip, register block's share
     - 36.0 um, 44.0%
     - 25.632 um, 63.4%
   * - corridor
     - 11.952 um, rows from 1.08 um east of the node port
     - 11.952 um, rows from 2.7 um east of it (209 rows cut)
   * - overflow
     - 20
     - 8 (M4 4, M6 4)
   * - setup, own session (functional, slow, placement parasitics)
     - -71.4 ps, TNS -0.38 ns, 13 endpoints
     - -71.3 ps, TNS -4.93 ns
   * - hold, same session
     - +24.0 ps
     - +18.4 ps

The worst setup endpoints are now the agent_out_flit outputs (-47.3 to -71.3 ps), then
u_stop_ym/scan_in[1] (-47.4 ps). For agent_out_flit[93] the node port's view gives 817.3 ps from
its clock pin to the pin, and the top's run to the south edge takes 209.3 ps through three
BUFx6f repeaters and the BUFx2 port buffer (51.2, 68.7, 38.5 and 50.4 ps), against the 150 ps
of wire that the budgets allow; the node port meets its own 400 ps inside. The select muxes add
their delay to these paths (design review E1), and the route to the south edge is longer than
the budget's wire allowance.

The core reset's runs, same session (design review D6 and D7):

.. code-block:: text

   u_core_reset_sync.stage2 to the seven release registers (two cycles): +1,591.8 to +1,783.9 ps
   release registers to rst_n:  u_stop_xp +149.6, u_stop_ym +180.7, u_stop_xm +183.4,
                                u_stop_yp +216.1, u_node_port +240.5 ps
   reset_stage_crossbar onward: +385.7 ps;  reset_stage_registers onward: +309.6 ps

The top's detailed route was not started: with the node port's route (about 20 GB) and the
ring stop's rebuild beside it, a third route would not have fitted the machine's memory.

5 Node port's detailed route
============================

The node port's detailed route (eight threads, no cap) started at 20:37 beside the ring stop's
rebuild and went 33,127, 10,665, 9,360, 2,825 and 1,486 violations in its first five iterations (the first two took about an hour each, beside the ring stop's runs). It converges more slowly than R16's (27,015, 7,410, 6,182),
which matches the global route's 45 overflow against 11: 38 of it lies at x = 160 to 180 um, y =
20 to 30 um, beside the macro pairs, where R15's last violations also stood. It was still
running when this session landed, so the node port has no routed layout, no post-route repair
and no sign-off in R17, and its route stage's stamp is written only if the route finishes
before the machine stops.

6 Not run
=========

- The node port's post-route repair, abstract and sign-off; with them its E1 to E5 figures
  (design review section 6), the hold-buffer count after routing, skew and slews.
- The top's detailed route, relink, sign-off, own drop check and the retry of its two 'tool:'
  rows (both need a routed top); lvs memory was measured on the ring stop only (section 2).
- The ECO on a routed base and its three results, both hand-offs, the project's own checks on
  final netlists (scan flush, reset four-state run, gate-level runs, flat timing, targets, idle
  power), the release run.
- make ci as one command. Its steps ran one by one on this session's RTL: the function checks
  of the node port and the top (bench, coverage, mutants; two threads each), and the early
  checks of the node port and the top (pass). The ring stop's RTL and bench did not change.

7 Open
======

- The top's own scripts in flow/scripts (top_floorplan.tcl, top_pdn.tcl and the others) key
  the partitions' route stages, so this run's change to the top's floorplan cost the ring stop
  a rebuild from synthesis. Keying the partitions by their own scripts alone changes both
  partitions' keys once, so it waits for the next change that rebuilds them anyway.
- The node port's agent_out_flit paths: the node port meets its 400 ps inside, the top's run to
  the south edge takes about 209 ps against 150 ps of wire in the budgets (section 4).
- The node port's global-route overflow beside its macro pairs (45, against 11 in R16) and its
  slower detailed route.
