# cicada-rtr

cicada-rtr is the torus network interface of a coherent socket-link chip: the whole network
interface of one node in a two-dimensional slotted-ring torus of up to 8 x 8 nodes. Four ring
stops (X+, X-, Y+, Y-) pass, insert and extract one 240-bit flit per cycle each, a node port
connects the coherence agent, and the top holds the turn crossbar, the APB registers and the
clock and reset control. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two
hardened partitions (ring_stop, placed four times, and node_port) and a top, with 24
register-file macros.

![Top level after its clock tree](doc/layout_top.png)

The picture shows the top after its clock tree, with the partitions' abstracts (blue): the
crossbar registers (red) and the register block (green) in the centre column and the channel
above the node port, the APB slave (purple) at the west end of the south band, and the clock
trunk (black) to the partitions' clock pins (run R07, drawn by `scripts/layout_picture.py`).
The routed ring stop is in [doc/layout_ring_stop.png](doc/layout_ring_stop.png) and the node
port after its clock tree in [doc/layout_node_port.png](doc/layout_node_port.png).

## Status

**Not signed off.** The second pass (run R08) took the ring stop to GDS and through a whole
sign-off: setup -13.7 ps, hold -11.1 ps, clock-pin slew, signal slew and IR drop (0.53%) miss,
and its mutant bar stays open as a fault of the tool. The node port and the top did not finish
detailed routing, so they have no GDS and no sign-off. Every miss is in `signoff/pending` with
its figure, and [runs/r08_second_pass.rst](runs/r08_second_pass.rst) has the diagnosis. The RTL
was frozen at commit e5ab96c; eb9312b takes the node port's inputs off its clock-gate enables,
from the clock-tree timing report of R08. Each figure names its run, and
[runs/index.rst](runs/index.rst) gives the commit of each run. The table below still holds the
figures of run R07 except where R08 is named.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS 0.63 V 100 C | ring_stop sign-off: setup -13.7 ps (2 endpoints), hold -11.1 ps (105 endpoints); clock-tree stage: node_port -129.1 ps, top -102.3 ps | R08 |
| Ring insertion and extraction, 995 flits per 1000 cycles | 999 (depth 8), 998 (depth 4) | R07 sign-off bench; staging-depth build |
| Agent port, 995 flits per 1000 cycles | 1000 | R07 sign-off bench |
| Cells: ring stop 19,000, node port 20,000, top 10,000 (estimates) | 15,100, 34,014, 9,990 at synthesis; ring_stop 25,487 placed with the tree and hold buffers | R07 |
| Partition starting utilization 53% | ring_stop 53.3% (64.6% routed), node_port 53.4% | R07 |
| SLVT at most 35% of cells | ring_stop 11.8% routed | R07 |
| Skew within 100 ps | ring_stop 54.6 ps over its flip-flops (sign-off 50.6 ps) | R07 |
| Insertion delay within 595 ps | top registers at 680 ps at the clock-tree stage (miss); node port 426.3 ps and ring stop 259.5 ps behind their clock pins | R08 |
| Channels at most 12 um | 11.86 and 11.83 um | R06 |
| Die about 1.6:1, long east-west | 343.008 x 207.9 um (71,311 um2), 1.65 | R06 |
| Static IR drop 2.5% per rail (0.5% per partition) | ring_stop 0.53% on VDD (miss) | R08 |
| Idle power at most 15% of full load | 11.25% on the synthesized netlists (no tree, no wires, estimate) | gate-level script |
| DRC | ring_stop 0 router markers, 0 deck violations | R07 |

The ring stop catches 24 of 30 mutants (23 after the freeze), the node port 29 of 30 and the
top 28 of 30; coverage of the ring stop's run was 99.6% of lines and 98.9% of branches.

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
| `make signoff` | every level from a clean checkout to GDS by content stamps, `signoff` at each level, then the own checks (hours) |
| `make scan-flush`, `make check-targets`, `make flat-timing`, `make gate-sim`, `make idle-power` | the project's own checks on the signed-off layouts |
| `make staging-depths` | the workload at STAGING_DEPTH 4 and 8 |
| `scripts/run_assertions.sh` | every bench run with the RTL's assertions enabled |
| `scripts/reset_xcheck.sh` | the four-state reset simulation in Icarus |

`make signoff` has not yet run end to end. The stages that it chains took, in run R07 on four
threads, about 2 h 20 min for the ring stop from synthesis to GDS (1 h 40 min of it detailed
routing) and 28 min for its sign-off. `make ci` took 30 minutes on this 15-core machine at commit 0ccb796 (11 steps passed, the three
function checks side by side on four threads each). `build/` is the work area of every run and
is not part of the repository.

## Documents

- [doc/specification.rst](doc/specification.rst): the implementation, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the boundary
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and where each is covered
- [runs/index.rst](runs/index.rst): the table of runs and a record of each that decided something
