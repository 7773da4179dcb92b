# Malolos-VSQ

Malolos-VSQ is the vector segment-store queue and line coalescer of a server
vector core. It cracks RISC-V vector segment stores (unit-stride and strided, up
to eight fields of 8- to 64-bit elements) into element writes with physical
addresses, holds them in a 32-entry store queue that both load pipes search
every cycle, and after retire merges them into 64-byte lines that it writes,
with a byte mask, to the L1. It is one flat ASAP7 block, `vsq`, with 11
`fakeregfile_64x64` macros, clocked at 900 MHz (1,111 ps) at SS, 0.63 V, 100 C.

![routed layout](doc/vsq_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and cycle-level
behaviour [doc/interface.rst](doc/interface.rst), and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

## Status

The whole sign-off of revision A gives **SIGNOFF PASS** (run s2, and again
from a fresh clone with `make signoff` in run s3), but revision A is **not
signed off**: the project's own target report fails on the placed
cell count, which stands with its figure in [signoff/pending](signoff/pending).
The shrunk revision B has not been started.

RTL freeze is declared at commit d15ad80. From that commit on, every RTL change
needs a reason from a report, a review finding or a failing test, given in its
commit message. The outline that the 43% starting utilization gives for the
frozen RTL is a die of 235.44 x 117.72 um and a core of 233.28 x 115.56 um
(run s2).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 33 ps uncertainty, 5% OCV | +65.7 ps | s2 |
| hold at FF | 8 ps uncertainty | +7.8 ps | s2 |
| scan shift clock | 10 ns | setup +4.48 ns, hold +7.8 ps | s2 |
| throughput, workload | at least 1.95 elements a cycle | 1.992 | bench, test=workload |
| four-field, eight-segment store | at most 16 cycles | 16 | bench, test=workload |
| three- and eight-field stores | two elements a cycle | 2.0 and 1.988 | bench, test=throughput |
| cells as placed | about 50,000 | 73,527 (open) | s2 |
| starting utilization | 43% | 43.01% at floorplan | s2 |
| final utilization | (revision B: near 48%) | 49.4% | s2 |
| static IR drop per rail | at most 2% | 1.23% VDD, 1.29% VSS | s2 |
| SLVT share | at most 25% | 0% | s2 |
| M7 reserved for the core | a third of the tracks | 34.1% of the tracks, in 38 stripes | s2 |
| signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7; power on M1, M2, M5, M6, M8, M9, with M7 only for its stacks | s2 |
| DRC, LVS | clean | 0 markers beyond a stock block's; LVS clean | s2 |
| power on the workload | (not specified) | 57.4 mW (macros 38.0 mW with 1.5 mW each) | s2 |

Figures of run s2 come from commit 929ab4b (RTL d15ad80, flow of 12cb29b); the run records are in
[runs/](runs/). Timing through the macros rests on their typical-only Liberty,
derated 10% at SS and FF, so it is an estimate. The design is flat, so there is
no hierarchy to time flat.

Open items:

- The placed design holds about 73,000 cells against the planned 50,000. The
  queue is at the smallest size the architecture allows (32 entries); the
  coalescer alone takes about 23,000 cells against 13,000 planned.
- The coalescer takes two elements a cycle only within one 16 KiB region.
  Eight-field unit-stride stores that cross 4 KiB pages mapped to scattered
  frames can fall to about 1.94 elements a cycle by count (review finding A2).
  No run covers that case yet.
- The throughput figures assume a ROB that retires a store as soon as it is
  the oldest micro-op that may commit (review finding A1).
- The locked limits plan 100,000 cells, twice the specification's 50,000, so
  the sign-off's size check is looser than the specification; the target
  report holds the placed count instead.

## Building and testing

Tools that the project needs: the `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and `rumur` (Debian package)
for the protocol models. `FLOW_HOME` must point at the OpenROAD flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks of the sign-off, the flow through global placement with its placement and floorplan checks, the equivalence proof of the placed netlist, the early sign-off on the placed layout, and the floorplan, placement and target checks against their planted bad cases (`make test_checks` also plants bad cases for the equivalence, scan and reset X checks, outside CI) |
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, the own checks on the final layout, then the whole sign-off |
| `make model` | the two protocol models (outside CI) |
| `make -f flow/flow.mk <stage>` | one flow stage: synth, floorplan, pins, grid, scan, place, dplace, cts, groute, route, final, eco, views |

`build/` is a local link to a cache folder and is never committed. Each stage
saves its database there and reruns only when the content of an input changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model, the macro model, the scan and reset X benches |
| `formal/` | the Murphi models of the message and pipeline rules |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | the flow stages and their settings, floorplan and pin scripts, the own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the locked limits, the sign-off configuration, the pending list, the target report |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | the planted bad inputs of the own checks |
