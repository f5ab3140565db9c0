# cicada-rtr

cicada-rtr is the torus network interface of a coherent socket-link chip: the whole network
interface of one node in a two-dimensional slotted-ring torus of up to 8 x 8 nodes. Four ring
stops (X+, X-, Y+, Y-) pass, insert and extract one 240-bit flit per cycle each, a node port
connects the coherence agent, and the top holds the turn crossbar, the APB registers and the
clock and reset control. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two
hardened partitions (ring_stop, placed four times, and node_port) and a top, with 24
register-file macros.

![Placed top level](doc/layout_top.png)

The picture shows the top placed with the partitions' abstracts (blue): the crossbar registers
(red) and the register block (green) in the centre column, and the APB slave (purple) at the
west end of the south band (run R06, drawn by `scripts/layout_picture.py`).

## Status

**Not signed off.** The trial netlist is placed at every level within 5% of the period at
1.0 GHz; clock trees, routing, GDS and the whole sign-off run are the next step. Each figure
names its run, and [runs/index.rst](runs/index.rst) gives the commit of each run. Bench figures
come from sign-off's bench check at commit 0ccb796 (twelve runs). `signoff/pending` lists what
is open: the ring stop's mutant bar (24 of 30 over all modules; five survivors only keep a clock
gate open, which the tool's equivalence proof does not decide, and one needs an error pattern
that the injection bits cannot make), and the locked limits' cell counts, which are twice the
specification's estimates. The top catches 28 of 30 mutants and the node port 29 of 30.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS 0.63 V 100 C | placed WNS / TNS: ring_stop -32.8 / -32.8 ps, node_port -26.8 / -254.1 ps, top -22.1 / -40.1 ps (ideal clocks, before the tree) | R04, R06 |
| Ring insertion and extraction, 995 flits per 1000 cycles | 999 (depth 8), 998 (depth 4) | bench workload |
| Agent port, 995 flits per 1000 cycles | 1000 | bench workload |
| Cells: ring stop 19,000, node port 20,000, top 10,000 (estimates) | 15,104, 34,014, 9,990 at synthesis (STAGING_DEPTH 8) | R04, R06 |
| Partition starting utilization 53% | ring_stop 53.3%, node_port 53.4% | R04, R06 |
| SLVT at most 35% of cells | ring_stop 18.2%, node_port 12.0% after placement | R04, R06 |
| Channels at most 12 um | 11.86 and 11.83 um | R06 |
| Die about 1.6:1, long east-west | 343.008 x 207.9 um (71,311 um2), 1.65 | R06 |
| Top global-route overflow | 42,903 after placement (three iterations), to be removed before routing | R06 |
| Skew within 100 ps, insertion within 595 ps | not yet measured (no clock tree) | |
| Static IR drop 2.5% per rail | not yet measured | |
| Idle power at most 15% of full load | not yet measured | |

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
| `make top-place` | the top through placement with the partitions' views |
| `make staging-depths` | the workload at STAGING_DEPTH 4 and 8 |
| `scripts/run_assertions.sh` | every bench run with the RTL's assertions enabled |
| `scripts/reset_xcheck.sh` | the four-state reset simulation in Icarus |

`make ci` took 30 minutes on this 15-core machine at commit 0ccb796 (11 steps passed, the three
function checks side by side on four threads each). `build/` is the work area of every run and
is not part of the repository.

## Documents

- [doc/specification.rst](doc/specification.rst): the implementation, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the boundary
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and where each is covered
- [runs/index.rst](runs/index.rst): the table of runs and a record of each that decided something
