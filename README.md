# cicada-rtr

cicada-rtr is the torus network interface of a coherent socket-link chip: the whole network
interface of one node in a two-dimensional slotted-ring torus of up to 8 x 8 nodes. Four ring
stops (X+, X-, Y+, Y-) pass, insert and extract one 240-bit flit per cycle each, a node port
connects the coherence agent, and the top holds the turn crossbar, the APB registers and the
clock and reset control. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two
hardened partitions (ring_stop, placed four times, and node_port) and a top, with 24
register-file macros.

![Top level, routed](doc/layout_top.png)

The picture shows the routed top of run R09 with the partitions' abstracts (blue): the
crossbar registers (red) and the register block (green) in the centre column and the channel
above the node port, the APB slave (purple) at the west end of the south band, and the
detailed router's 1,500 remaining violations (red squares) at the node port's north-edge pins
and in the centre column (drawn by `scripts/layout_picture.py`). The routed ring stop is in
[doc/layout_ring_stop.png](doc/layout_ring_stop.png) and the routed node port, with its
violations, in [doc/layout_node_port.png](doc/layout_node_port.png).

## Status

**Not signed off.** The third pass (run R09, an empty build folder on a new machine) took every
level to GDS. The ring stop's whole sign-off is OPEN: every failure (setup -13.7 ps, hold
-11.1 ps, clock-pin and signal slew, IR drop 0.53%, mutants as a fault of the tool) is on the
pending list. The node port's is FAIL: its route, capped at ten iterations, left 3,331
violations in one column where the pin placer put a pin on every M3 and M5 track, and setup
misses by 261.9 ps at SS. The top's whole sign-off was ended twice by the kernel for lack of
memory; the checks that finished give setup -260.6 ps in the register block, hold met, an
unbuffered scan_en and a 16% static drop. Every miss is in `signoff/pending` with its figure,
and [runs/r09_third_pass.rst](runs/r09_third_pass.rst) has the diagnosis and the next fixes. The
RTL was frozen at commit e5ab96c; eb9312b takes the node port's inputs off its clock-gate
enables, from the clock-tree timing report of R08. Each figure names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS 0.63 V 100 C | sign-off setup at SS: ring_stop -13.7 ps, node_port -261.9 ps, torus_interface -260.6 ps; hold at FF: -11.1 ps, -73.3 ps, met; flat timing -260.6 ps setup, -73.3 ps hold | R09 |
| Ring insertion and extraction, 995 flits per 1000 cycles | 999 (depth 8), 998 (depth 4) | R09 sign-off bench; staging-depth build |
| Agent port, 995 flits per 1000 cycles | 1000 | R09 sign-off bench |
| Cells: ring stop 19,000, node port 20,000, top 10,000 (estimates) | 15,133, 36,460, 9,990 at synthesis; 23,516 and 51,526 placed cells in the routed partitions (fill excluded) | R09 (top synthesis R07) |
| Partition starting utilization 53% | ring_stop 53.3% (62.7% routed), node_port 55.0% (63.5% routed) | R09 |
| SLVT at most 35% of cells | ring_stop 8.3%, node_port 7.8% routed | R09 |
| Skew within 100 ps | ring_stop 80.1 ps, node_port 165.2 ps (miss) over their flip-flops; 155.6 ps flat | R09 |
| Insertion delay within 595 ps | ring_stop 370.0 ps, node_port 605.6 ps (miss) behind their clock pins; 654.5 ps flat at the top (miss) | R09 |
| Channels at most 12 um | 11.86 and 11.83 um | R06 |
| Die about 1.6:1, long east-west | 343.008 x 207.9 um (71,311 um2), 1.65 | R06 |
| Static IR drop 2.5% per rail (0.5% per partition) | ring_stop 0.53%, node_port 0.83%, torus_interface 16.3% (misses) | R09 |
| Idle power at most 15% of full load | 18.42% on netlists identical to the routed ones, typical corner, no parasitics (miss) | R09 |
| DRC | ring_stop 0 router markers, 0 deck violations; node_port 3,331 router markers, 341 deck violations; torus_interface 1,500 router markers, 433 deck violations on 147 of 735 windows | R09 |

The ring stop catches 23 of 30 mutants since the freeze, the node port 29 of 30 (R09) and the
top 28 of 30 (R07); the node port's run covers 100% of lines and 99.4% of branches (R09).

## Tools

The project needs the machine's EDA tools: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog 13,
rumur (for `make model`) and the sign-off command `signoff`. Only `signoff` signs the design
off: the project's own scripts cover only what it does not measure.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks at every level, the ring stop through global placement with its floorplan checks, and the early constraint checks of every level (what `.ci/run` calls) |
| `make model` | the two Murphi models of the ring protocol (outside CI) |
| `make bench` | sign-off's design and bench checks at every level |
| `make place-ring_stop`, `make place-node_port` | a partition through placement |
| `make abstract-ring_stop`, `make abstract-node_port` | a partition's LEF and Liberty views for the top |
| `make top-place`, `make top-route` | the top through placement or routing with the partitions' views |
| `make top-relink`, `make top-finish-relinked` | the top's filled layout, built on the clock-tree views (PARTITION_VARIANT=cts), read again on the routed views once their outlines and pins are seen to be equal, then its final report and GDS |
| `make eco-ring_stop`, `make eco-node_port` | a timing ECO on the routed partition from sign-off's extraction, in the flow variant `eco` (sign it off with `signoff run signoff/ring_stop.toml -D layout=eco`) |
| `make signoff` | every level from a clean checkout to GDS by content stamps, `signoff` at each level, then the own checks (hours) |
| `make scan-flush`, `make check-targets`, `make flat-timing`, `make gate-sim`, `make idle-power`, `make top-ir` | the project's own checks on the signed-off layouts (the top's scan flush runs in Verilator) |
| `make staging-depths` | the workload at STAGING_DEPTH 4 and 8 |
| `scripts/run_assertions.sh` | every bench run with the RTL's assertions enabled |
| `scripts/reset_xcheck.sh` | the four-state reset simulation in Icarus |

`make signoff` has not yet run end to end. Its stages took, in run R09 from an empty build
folder: the ring stop 61 minutes from synthesis to GDS on four threads and 17 minutes of
sign-off; the node port 3 h 27 min on eight threads (2 h 55 min of it in detailed routing,
capped at ten iterations) and 20 minutes of sign-off; the top 13 minutes to global route and
84 minutes of detailed routing (capped at three iterations) on four threads. The top's whole
sign-off was ended twice by the kernel for memory (47.8 GB at the second stop) once its drc and
mutants checks had started side by side, so `make signoff` cannot yet finish on this machine. `make ci` took 30 minutes on this 15-core
machine at commit 0ccb796 (11 steps passed, the three function checks side by side on four
threads each). `build/` is the work area of every run and is not part of the repository.

## Documents

- [doc/specification.rst](doc/specification.rst): the implementation, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the boundary
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and where each is covered
- [runs/index.rst](runs/index.rst): the table of runs and a record of each that decided something
