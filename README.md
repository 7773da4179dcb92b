# Malolos-VSQ

Malolos-VSQ is the vector segment-store queue and line coalescer of a server
vector core. It cracks RISC-V vector segment stores (unit-stride and strided, up
to eight fields of 8- to 64-bit elements) into element writes with physical
addresses, holds them in a 32-entry store queue that both load pipes search
every cycle, and after retire merges them into 64-byte lines that it writes,
with a byte mask, to the L1. It is one flat ASAP7 block, `vsq`, with 11
`fakeregfile_64x64` macros, clocked at 900 MHz (1,111 ps) at SS, 0.63 V, 100 C.
It ships in two revisions with the same netlist: revision A in the original
outline, and revision B with an 18.846 um strip of the east edge given to the
growing data TLB.

![revision A, final layout](doc/vsq_layout.png)

Revision A's final layout: the coalescer's macro row along the south edge, the
bank pair in the middle, the reserved M7 stripes hatched, the pins of each
interface marked along the edges, and the cell density in three shades (drawn by
`make floorplan_picture` from the DEF of run g3, which s7 rebuilt byte for
byte). Revision B is drawn the same
way in [doc/vsq_revb_layout.png](doc/vsq_revb_layout.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and cycle-level
behaviour [doc/interface.rst](doc/interface.rst), the review of the plan
[doc/design_review.rst](doc/design_review.rst), and the notes for the core's top
level [doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 cuts the block's power on the workload from 57.7 to 52.5 mW in
revision A and from 57.8 to 52.4 mW in revision B, below the 53.0 mW asked for,
as a drop-in for release 1.0. The RTL gates the clock of every group of
registers that holds its value on most cycles: 77 new clock gates, one for each
group of registers that share a load condition, with `scan_en` as their test
enable, so that 81.9% of the flops sit behind a gate against 40.8% before. The
RTL is proved equal to release 1.0's (commit 5751e81) register by register.
After the clock tree is built, the scan chains are stitched again so that the
flops of one clock leaf follow one another, which cuts the hold buffers on scan
inputs from 4,042 in the first gated layout (run g1) to 1,041. Outline, pins,
ports, port budgets, M7 stripes, supply pins and the 16 scan chains are those of
release 1.0, and the pin orders written from the final DEFs equal the committed
ones.

## Targets and results

Release 1.1's figures come from run s7, `make signoff` from a clean checkout of
commit ff7a815 with `--record` on both configurations, which built revision A
from the RTL of commit 873b7c7 and revision B by its ECO on revision A's final
database. Its layouts equal those of run g3 byte for byte. Bench figures are the
same for both revisions, since the netlist is. A figure marked (own) comes from
the project's own scripts on the same layout. The run records are in
[runs/](runs/).

| target | specification | revision A (s7) | revision B (s7) |
|---|---|---|---|
| power on the workload, typical corner | at most 53.0 mW (goal of release 1.1) | 52.50 mW (macros 38.19) | 52.41 mW (macros 38.20) |
| core clock, setup at SS | 1,111 ps, 33 ps uncertainty, 5% OCV | +46.4 ps | +33.3 ps |
| hold at FF | 8 ps uncertainty | +8.6 ps | +7.5 ps |
| scan shift clock, setup at SS | 10 ns | +4.50 ns | +4.43 ns |
| throughput, workload | at least 1.95 elements a cycle | 2.000 | 2.000 |
| four-field, eight-segment store | at most 16 cycles | 16 | 16 |
| three-field, eight-field, eight-field across scattered pages | at least 1.95 elements a cycle | 2.000, 2.000, 2.000 | 2.000, 2.000, 2.000 |
| L1 lines a cycle | 1 | 1 | 1 |
| flops behind a clock gate (own) | | 9,545 of 11,651 (81.9%), 175 gates | the same netlist |
| placed cells, macros included (own) | planned 75,145, within a tenth | 73,372 | 73,274 |
| synthesized cells | | 61,942 without macros | the same netlist |
| die | A frozen at RTL freeze; B 92% of A | 235.44 x 117.72 um, 27,716 um2 | 216.594 x 117.72 um, 25,497 um2 |
| utilization at floorplan, basis of the 43% start (own) | 43%; B near 48% | 42.7% | 46.4% |
| final utilization, every placed cell but fill (own) | | 50.0% | 54.4% |
| clock insertion delay over every sink, SS (own) | | 270.3 to 338.3 ps, mean 297.7 | 247.8 to 326.6 ps, mean 270.6 |
| clock skew over every sink, macros included, SS and FF (own) | | 68.0 ps, 34.8 ps | 78.8 ps, 48.2 ps |
| static IR drop per rail, macros at 1.5 mW | at most 2% at 0.7 V (sign-off); 12.6 mV, 2% of 0.63 V (specification) | 1.92% VDD (13.5 mV, over 12.6, open), 1.75% VSS (12.2 mV) | 1.21% VDD (8.45 mV), 1.08% VSS (7.59 mV) |
| SLVT share | at most 25% | 0% | 0% |
| M7 reserved for the core | a third of the tracks | 34.1%, 38 stripes | 34.1%, 35 stripes at A's positions |
| signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7; power on M1, M2, M5, M6, M8, M9, with M7 only for its stacks | the same |
| pins | N, S, W kept in B; E moved with the edge | pin order equal to release 1.0's | N, S, W identical; 73 E pins moved 18.846 um in order (own); pin order equal to release 1.0's |
| equivalence | B equal to the frozen netlist; 1.1 RTL equal to 1.0 RTL | final netlist equal to the RTL and to the synthesized netlist; RTL equal to release 1.0's register by register | the same, and equal to A's final netlist with the scan paths (own) |
| DRC, LVS | clean | clean | clean |

Release 1.0 beside release 1.1, from run s6 (commit 8851809) and run s7 (commit
ff7a815):

| figure | A, 1.0 (s6) | A, 1.1 (s7) | B, 1.0 (s6) | B, 1.1 (s7) |
|---|---|---|---|---|
| power on the workload | 57.7 mW | 52.5 mW | 57.8 mW | 52.4 mW |
| setup at SS | +56.1 ps | +46.4 ps | +28.8 ps | +33.3 ps |
| hold at FF | +7.7 ps | +8.6 ps | +5.1 ps | +7.5 ps |

Of the 5.2 mW saved in revision A, the flops give 4.1 mW (9.66 to 5.59 mW),
the clock gates and tree 0.9 mW, and the other logic 0.4 mW (fewer enable
multiplexers), while the hold buffers draw 0.3 mW more, as split by
`flow/power_parts.py` from the sign-off's per-instance report (runs g0 and
g3). Timing through the macros rests on their
typical-only Liberty, derated 10% at SS and FF, so it is an estimate, and so are
the power and the IR drop near them. The throughput rests on a ROB that retires
a store as soon as it is the oldest micro-op that may commit (review finding
A1).

## Status

Release 1.1 is commit 481c322, tagged `v1.1`: commit ff7a815 with the sign-off
figures of run s7 recorded in `runs/signoff.csv`, and two documentation commits
in `tools/` between them. `make signoff` from a clean
checkout of ff7a815 with `--record` (run s7) gives SIGNOFF PASS for revision A
(27 checks) and revision B (28 checks, the frozen table included), and
every own check passes on both: the placement checks, the equivalence proofs
(the placed netlist against the RTL, the RTL against release 1.0's, revision B
against revision A with the scan paths), the gating share (run on revision B
by hand, as its own checks do not hold it), the scan shift
simulation through all 16 chains, the four-state reset simulations and the
target reports. No locked folder lay beside that clone, so its lock check had
nothing to compare. `make release` (`signoff run --release` on both
configurations) then ran in the same clone, updated to 481c322 and with the
locked folder beside it: SIGNOFF PASS for revision A (29 checks, the lock and
record checks included) and revision B (30 checks). No item was pending in
those runs. The rows `ir-slow-supply` and `bench-four-state-flush` of
`signoff/pending` were added after them, for the specification's drop target
that revision A misses and the flush run that fails in four states (see
below); they name no check of the sign-off.
`make handoff` then wrote the views of both revisions, and the pin orders that
it wrote from the final DEFs equal the committed ones. The commits after
481c322 change documents, run records, `signoff/pending` and the rule
`bench_sim` that is run by hand, and no source of the layouts, so the figures
above stand for them. Run s8 ran `signoff run --release` on both configurations
again after those changes, on s7's layouts with the row `ir-slow-supply` in
`signoff/pending` (the flush row was added after s8 and was not run there):
SIGNOFF PASS for revision A (29 checks, at commit 42cf587) and revision B (30
checks, at commit cea8708).

Release 1.0 is commit 8851809, tagged `v1.0`, and stays buildable from it
(run g0 rebuilt its layout from a0eeba5, whose flow and RTL are 8851809's). Its
RTL freeze is at commit 5751e81. Release 1.1 changes the RTL after that freeze
twice, with the power report of run g0 as the reason: the clock gates (commit
367b58d) and the mask slots' line numbers back on the free clock for timing
(commit 873b7c7).

Open items and known limits:

- The power goal is met in both revisions, and every check of the sign-off
  passes. One target is open, in revision A only: the static IR drop of `VDD`
  rose to 13.5 mV. That is 1.92% of the typical corner's 0.7 V, which the
  release 1.1 sign-off judged against 2%, but it is over 2% of the slow
  corner's 0.63 V (12.6 mV). The sign-off's limit is now 1.8% of 0.7 V, which is
  the same 12.6 mV, so its `ir` check fails on release 1.1's layout of revision
  A, and the row `vsq:ir:drop/VDD` of `signoff/pending` replaces the project's
  own row `ir-slow-supply` until release 1.2. The requirements list their
  targets at that corner, the specification states this one there, and release
  1.0 met it with 8.9 mV on `VDD` and 9.4 mV on `VSS`. Revision B drops
  8.45 mV.
  The worst nodes lie in the channel between the two queue banks, which has no
  M8 strap across the banks' band and is fed over two thin M5 straps. The
  gated placement put more repair and hold buffers there, and the channel's
  power rose from 0.66 to 1.09 mW (runs t2 and s7). One more M8 strap pair
  across the band of the banks brought the drop to 7.50 mV (run t4), but moved
  the placement and cost 28 ps of setup slack in the flow's report on the path
  from `slot_line_q` to `buffered_q`, so the fix waits for a later release that
  wins that margin back.
- The clock skew over all sinks at SS doubled to 68.0 ps in revision A (own
  clock report), since the tree builder balances the 77 new gated branches
  coarsely. The sign-off's clock checks pass, and hold is met with 5,139 hold
  buffers against 4,928 in release 1.0.
- Release 1.1's bench failed `+test=flush` in the team simulator's four-state
  mode (run t1), because it made several random draws within one expression,
  whose order the two simulators take differently, and two of its checks then
  rejected what the interface allows. The bench now makes each draw in a
  statement of its own and follows the interface in both checks, and all twelve
  runs pass in both simulators with equal cycle counts (run t5). `make ci` runs
  them in four states (`make bench_sim`), and the row `bench-four-state-flush`
  is gone from `signoff/pending`.
- The clock insertion delay grew with the gated branches (mean register
  arrival at SS 275.7 ps in revision A against 235.9 ps), and with it the
  clock-to-output of the timing views: `cmp_valid` in revision A's slow view
  rose from 399.8 to 494.5 ps. The port budgets count from the mean register
  arrival, as the specification states them, and are met; the integration
  notes give the new views' figures for the top level.
- The throughput figures rest on a ROB that retires a store as soon as it is
  the oldest micro-op that may commit (review finding A1), and timing through
  the macros on their typical-only model.
- Two of the sign-off's 30 mutants survive the bench, the same two as in
  release 1.0. Neither changes a byte or an order at the ports (the
  specification's verification section gives the reasoning), so no test
  written from the specification can catch them.

## Building and testing

Tools that the project needs: the `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and `rumur` (Debian package)
for the protocol models. `FLOW_HOME` must point at the OpenROAD flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow through global placement with its placement and floorplan checks, the equivalence proofs of the placed netlist against the RTL and of the RTL against release 1.0's, the early sign-off on the placed layout, and the own checks against their planted bad cases (`make test_checks` also plants bad cases for the equivalence, scan and reset X checks, outside CI) |
| `make signoff` | revision A from synthesis to the GDS and its views, its own checks and whole sign-off; then revision B by its ECO on revision A's final database, its own checks and whole sign-off |
| `make release` | the sign-off's release bars on both revisions, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and sign-off report of each revision |
| `make model` | the two protocol models (outside CI) |
| `make -f flow/flow.mk <stage>` | one stage of revision A: synth, floorplan, pins, grid, scan, place, dplace, cts, groute, route, final, eco, views |
| `make revb` | revision B's stages (`eco/eco.mk`) |
| `make unit_cells` | cells of each unit in the synthesized and final netlists |
| `make equiv_rtl` | the RTL against release 1.0's (commit 5751e81, from git), register by register |
| `make gating_share` | flops behind a clock gate, by unit, in the final netlist |
| `make power_parts POWER_DIR=DIR` | the sign-off's per-instance power report of `DIR` split into macros, flops, gates, tree, buffers and logic |
| `make clock_report` | insertion delay and skew of the final layout at SS and FF, and the setup slack at every clock gate's enable |

`build/` is a local link to a cache folder and is never committed. Each stage
saves its database there and reruns only when the content of an input changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model, the macro model, the scan and reset X benches |
| `formal/` | the Murphi models of the message and pipeline rules |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | revision A's flow stages and settings, floorplan and pin scripts, hand-off rules, the own checks |
| `eco/` | revision B: the scripted ECO on revision A's final database |
| `tools/` | everything that names the team's tools |
| `signoff/` | the locked limits, the sign-off configurations of both revisions, the target report |
| `doc/` | specification, interface, design review, integration notes, pin orders, pictures |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | the planted bad inputs of the own checks |
