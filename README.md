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
growing data TLB. Revision B also ships in a 1 GHz grade, the same netlist
buffered, sized and given SLVT cells where its paths need them, closed at
1,000 ps in revision B's outline with revision B's pins.
Since release 1.4 every shipping layout carries spare cells in its base layers,
and the three ship as metal revisions that fix two faults of releases 1.0 to 1.3
(E1 and E2) on those spare cells, in metal only.
Release 1.5 adds `vsq48`, a derivative with the store queue at 48 entries in an
outline of its own, signed off at 900 MHz for a core with deeper store buffering.
Release 1.6 lays the derivative out again for its masks, with its clock tree
balanced, half its hold buffers and its power within the core's budget.
Release 1.7 fixes three further faults of every earlier release (E3 to E5) in
metal only, on spare cells of all four shipping layouts.
Release 1.8 corrects the interface's and the specification's words on the
completion of a faulting store, with no change to the design.

![revision A, metal revision](doc/vsq_layout.png)

Revision A's metal revision of release 1.7: the coalescer's macro row along the
south edge, the bank pair in the middle, the reserved M7 stripes hatched, the pins
of each interface marked along the edges, the cell density in three shades, the 32
clusters of spare cells outlined in red and the 42 spare cells that the two metal
fixes took in green, 19 for E1 and E2 and 23 for E3 to E5 (drawn by `make
floorplan_picture` from the final DEF and the two fix reports of a build whose
four final layouts equal run w1's at bb939b3, `runs/w1_m2_layouts.sha256`). Revision B is drawn the same way in
[doc/vsq_revb_layout.png](doc/vsq_revb_layout.png), and the 1 GHz grade in
[doc/vsq_1ghz_layout.png](doc/vsq_1ghz_layout.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and cycle-level
behaviour [doc/interface.rst](doc/interface.rst), the review of the plan
[doc/design_review.rst](doc/design_review.rst), and the notes for the core's top
level [doc/integration.rst](doc/integration.rst).

## Release 1.8

Release 1.8 changes documents only: no RTL, bench, constraint, script or layout
differs from release 1.7, so release 1.7's layouts and sign-offs (run w1, below)
are release 1.8's, for revisions A and B, the 1 GHz grade and the derivative.

- The completion of a faulting store. The interface's completion row and the
  specification's "Completion" now say that a store completes after its last
  element has entered the queue, one cycle after its allocation when the
  completion register is free, and that elements at or past the cut of a
  faulting store enter the queue with empty masks, like all elements of a store
  with `vstart >= vl > 0`. This is what the sequencer does as read in
  `rtl/vsq_seq.sv` (no run was made for it): the completion register loads with
  the allocation of the element that carries the store's last flag, whatever its
  mask, and no element is dropped. The specification no longer allows elements
  past the cut to be dropped. Neither the
  requirements nor the RISC-V "V" vector extension set a latency for a faulting
  store's completion.
- Closed: the completion row. Open: as in release 1.7, less that row (the
  status and open items below).

## Release 1.7

Release 1.7 fixes three faults of every earlier release (E3, E4 and E5) in metal
only, on further spare cells of all four shipping layouts: a second metal
revision of revisions A and B and of the 1 GHz grade on release 1.4's (stage
`16_m2`), and the derivative on its release 1.6 layout (stage `14_m2`). Every
cell, port, pin, outline, supply pin, M7 stripe and scan chain stays in place,
and the masks from V6 up keep every shape.

- The faults. E3: a flush that removed a younger translation invalidate ended
  the hold of an older one still unretired, so a younger store could be
  translated before that invalidate retired. E4: `cmp_misaligned` was 1 on
  completions of stores without a fault, and unknown from power-up in four
  states. E5: retired stores younger than a completed fence waited until the
  fence's completion had transferred. Each is one term at its cause, and the
  mend is `eco/m2/rtl.patch`, applied after release 1.4's patch; a second
  invalidate now completes only after the first retires or is flushed, as the
  interface states. The integration notes give the rules that avoid the three on
  parts of releases 1.0 to 1.6, and the design review rows E3 to E5.
- The bench. `test=inval_hold`, `test=clean_misaligned`, `test=misaligned_reset`
  and `test=fence_drain` stand in `eco/m2/tb.patch`, after the locked bench and
  release 1.4's patch. Each fails on the frozen RTL and on release 1.4's RTL, in
  four states and in Verilator, and passes on the mended RTL (`make
  bench_m2_frozen`, `make bench_m2`), and on the four final netlists (run w1).
- The fix. `eco/m2/fix.py` finds the nets by function, as release 1.4's fix
  does, and holds the edited netlist to a synthesis of the mended RTL on the same
  random register states. It takes 23 spare cells and changes 85 nets in
  revision A, 24 and 87 in revision B and the grade, and 20 and 81 in the
  derivative, routed on M2 to M6 with every other net held (runs w0 and w1). It
  joins no net with wiring on M7 or above, and in revision B and the grade a
  spare buffer takes the eight loads of release 1.4's fix off `hold_tag_q[0]`'s
  QN net, which the new wiring beside it had pushed 9 ps over the slew limit in
  revision B's first sign-off. The specification gives each gate.
- The derivative laid out again from the mended RTL read 53.027 mW against its
  53.0 mW goal (run w0f), so it takes the metal fix on release 1.6's layout,
  whose power it keeps.
- The placed-cell target. The target report holds every configuration to the
  requirement's figure again, about 50,000 cells within a tenth (at most 55,000),
  and every one misses it: 73,481 in revision A, 73,109 in revision B and 72,709 in
  the grade (bases and both metal revisions alike, which add no cell) and 77,882 in
  the derivative (run w1). The miss stands in `signoff/pending` as `targets-cells`
  with its cause by unit; the specification's planned size is the team's estimate.
- The interface. Eight rules that a reader had to guess are settled where the
  reader looks: a beat at a flush edge with a dispatch, the end of a store's busy
  window, the stores that the throughput target covers, the lines that stay open
  (27 or 28) when more than 28 were open, two drained elements in one word with
  merge enabled, pages requested after their store was flushed, the blocking
  report's entry index, and an element that joins a line whose idle time has run
  out.

| target | specification | A metal 2 | B metal 2 | grade metal 2 | vsq48 |
|---|---|---|---|---|---|
| sign-off (w1) | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| power on the workload, TT | A, B and vsq48 at most 53.0 mW; grade at most 60.8 mW | 52.59 mW | 52.62 mW | 56.84 mW | 52.98 mW |
| core clock, setup at SS | A, B and vsq48 at least +30 ps at 1,111 ps; grade at least 0 at 1,000 ps | +40.3 ps | +33.4 ps | +13.3 ps | +42.7 ps |
| hold at FF | 8 ps uncertainty | +8.6 ps | +7.7 ps | +8.2 ps | +3.3 ps |
| scan shift clock, setup at SS | 10 ns | +4.45 ns | +4.49 ns | +4.50 ns | +4.44 ns |
| worst static drop per rail | at most 12.6 mV | 9.58 mV VSS | 7.01 mV VSS | 6.28 mV VSS | 8.10 mV VSS |
| cells added, removed, moved or resized; layers V6 to M9 (frozen table) | none; kept | none; kept | none; kept | none; kept | none; kept |
| equivalence | final netlist equal to the mended RTL | equal (sign-off and own proof) | equal (sign-off and own proof) | equal (sign-off and own proof) | equal (sign-off and own proof) |
| DRC, LVS | clean | clean | clean | clean | clean |
| coverage, mutants | lines and branches at least 90%, mutants 85% | 99.8%, 99.4%, 29 of 30 | 99.8%, 99.4%, 29 of 30 | 99.8%, 99.4%, 29 of 30 | 99.8%, 99.4%, 28 of 30 |
| spare cells taken; nets rerouted (own, fix report) | 1 to 2% laid in | 23; 85 | 24; 87 | 24; 87 | 20; 81 |
| bench runs | twelve locked runs (sign-off); E1 to E5 and long-vector runs on the final netlist (own) | 12 of 12; 8 of 8 | 12 of 12; 8 of 8 | 12 of 12; 8 of 8 | 12 of 12; 21 of 21 |
| placed cells (own) | about 50,000, within a tenth (at most 55,000) | 73,481: missed | 73,109: missed | 72,709: missed | 77,882: missed |

Figures come from run w1's sign-offs at bb939b3 (revision A's at 9c8e388, whose
layout is the same), and those marked own from the project's scripts in the same
run. Release 1.4's metal revisions keep run s13's figures (table below).

## Release 1.6

Release 1.6 is a new layout of `vsq48` from the same RTL, outline, pins, macros,
grid, scan chains and spare plan, made before its base masks are ordered. The six
shipping layouts stay release 1.4's byte for byte, and release 1.5's layout of the
derivative stays buildable from its tag.

![vsq48](doc/vsq48_layout.png)

The derivative's final layout of release 1.6 (run z1): the coalescer row and the
bank pair west, the queue and both searches in the eastern third, the 36 spare
clusters in red, the reserved M7 stripes hatched and the pins of each interface
along the edges (`make floorplan_picture PICTURE_DEF=build/vsq48/13_eco.def
PICTURE_FIX= PICTURE=doc/vsq48_layout.png`).

- Clock tree. Release 1.5's six late register-file clock pins shared one feed
  buffer 15 to 30 um from their gates, whose load also delayed three register
  leaves by 30 to 45 ps. Each macro's clock gates now sit beside its clock pins
  and hang on the tree buffer, within 30 um, that brings the pin nearest the
  registers' mean, timed in place and through one or two clock buffers where the
  tree's levels lie far on either side; weak feeds of late leaves are upsized.
  Every register-file clock pin lies inside the registers' spread, and the skew
  over every sink is 36.9 ps at SS and 22.3 ps at FF by the project's clock
  report (run x24, whose layout z1 rebuilt from bc47293; 75.3 and 45.9 ps in run
  y5). The specification gives each gate's place and feed.
- Hold buffers. 2,592 against 4,855 (`make hold_buffers` on runs x24 and y5):
  127 on macro inputs (1,315), 1,625 on input ports (1,910), 323 on register
  paths (489) and 517 on scan inputs (1,105). The macro inputs fell with the
  macro clocks; the repair on global routes and the routed repair no longer pad
  ends that already meet hold, which had added about 1,100 buffers in y5. The
  input-port buffers stand, a row of `signoff/pending`. Hold at FF is +3.4 ps
  (sign-off, run z1).
- Power. 52.98 mW on the workload at TT against the goal of 53.0 mW, now in
  `signoff/vsq48.toml` (sign-off, run z1; 53.33 mW in run y5). By part, the hold
  buffers drew 0.40 mW less, the repair and port buffers 0.06 mW less and the
  clock tree 0.01 mW less, while inverters and other logic drew 0.11 mW more. By
  lever, in pairs of runs: the clock, global-route and hold-margin changes of x13
  -0.21 mW (y5 to x13), no hold padding in the routed repair -0.09 mW (x13 to
  x22) and setup slack above +32 ps given back by resizing -0.05 mW (x22 to
  x24), each from the sign-off's power check (run x1's record).
- Global route. Release 1.5's 248 tracks of overflow lay at the west edges of the
  column macros, where the coalescer's write data crosses the macro row on M6
  and global routing derated M6 over the macros that the macro grid leaves free.
  M6 now keeps its capacity there: 2 tracks on 2 gcell edges remain at column
  3's south-west corner (run z1), a miss listed below.
- Long vectors (review rows G1 and G2). `test=long_vector` (random stores up to
  `vl` 512 at every width, one to eight fields, random strides, masks and
  `vstart`, the queue held full by a slow retire) and `test=field_overlap` (one
  store writing a byte twice) stand in `bench/long_vector.patch`, after the
  locked bench patches. They pass on the derivative's and the patched 32-entry
  RTL and on the final netlists of the derivative and the three metal
  revisions, and the long-vector run fails on a planted RTL fault (run z1). No
  RTL fault was found. The interface now states that the element a store writes last wins a
  byte that it writes twice: field by field, by rising index within a field.

| target | specification | vsq48, release 1.6 (z1, bc47293) | vsq48, release 1.5 (y5, e720bad) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks (z1) | PASS, 28 checks |
| workload power, TT | at most 53.0 mW (goal) | 52.98 mW (z1) | 53.33 mW |
| register-file clock pins | inside the registers' spread | 257.3 to 278.2 ps within 256.1 to 293.1 ps (x24, own) | 291.9 to 335.2 ps, registers to 313.6 |
| clock skew over every sink, own report | at most 40 ps at SS; FF reported | 36.9 ps; 22.3 ps (x24) | 75.3 ps; 45.9 ps |
| hold buffers (own) | cut at their cause, split | 2,592: 517 scan, 2,075 functional (x24) | 4,855: 1,105 scan, 3,750 functional |
| global-route overflow before detailed routing | none | 2 tracks on 2 edges, none short (x24): missed | 248 tracks on 202 edges |
| core clock, setup at SS | at least +30 ps at 1,111 ps | +42.7 ps (z1) | +84.7 ps |
| hold at FF | 8 ps uncertainty | +3.4 ps (z1) | +8.9 ps |
| scan shift clock, setup at SS | 10 ns | +4.44 ns (z1) | +4.49 ns |
| port budgets | every interface | met; worst output +128.6 ps `l1_addr[17]`, port skew 21.2 of 55.6 ps (z1) | met |
| worst static drop per rail, macros at 1.5 mW | at most 12.6 mV | 8.10 mV VSS (1.16%), 6.85 mV VDD (z1) | 7.82 mV VSS |
| SLVT share (own) | at most 25% | 0% (z1) | 0% |
| DRC, LVS | clean | clean (z1) | clean |
| equivalence | final netlist equal to the RTL | equal, sign-off and own proof (z1) | equal |
| throughput; four-field store | at least 1.95 elements a cycle; 16 cycles | 2.000; 16 (z1) | 2.000; 16 |
| bench runs | locked runs and the further bench | 12 of 12 (sign-off); 17 of 17 on the RTL and on the final netlist (own, z1) | 12; 15 and 15 |
| coverage, mutants | sign-off bars | 99.8% lines, 99.4% branches, 28 of 30 (z1) | 99.8%, 99.4%, 28 of 30 |
| placed cells (own) | about 50,000, within a tenth (at most 55,000) | 77,882 (z1): missed | 80,011 (y5): missed |
| load-query search, routed (own) | | +58.1 ps, 22 cells, depth 18 (x24) | +90.4 ps, 20 cells, depth 16 |

Figures marked x24 come from the flow's own reports of run x24, whose final DEF
and netlist z1 rebuilt byte for byte from bc47293; the others from z1's sign-off
and own checks.

## Release 1.5

Release 1.5 adds `vsq48`, a derivative with the store queue at its planned 48
entries for a core with deeper store buffering, laid out as a new tapeout in an
outline of its own and signed off at 900 MHz. Revisions A and B, the 1 GHz grade,
their bases and metal revisions stay release 1.4's layouts byte for byte.

Release 1.5's layout of the derivative is drawn in `doc/vsq48_layout.png` at its
tag: the coalescer row and the bank pair moved west, so that the eastern third
holds the 48-entry queue and both searches from the south edge to the north.

- Sources. The derivative's RTL is release 1.4's fixed RTL with the top's
  `SQ_ENTRIES` at 48, and its bench the locked bench with E1's and E2's runs and
  its queue size at 48, both made by `vsq48/vsq48.mk` from one variable. The
  32-entry bench fails `test=loads` on the 48-entry RTL (review row F1), and
  `test=flush` builds its held-beat case at 48 entries, 3 times of 3 (row F2,
  run y3). No RTL change was needed for 48 entries.
- Placement timing. Placement read the search at about half its wire load,
  because it estimated without the extraction rules that the later stages read
  (review row F3, run y0: +205.0 ps against -258.2 ps on one path of the grade's
  placed database). The derivative places with the later stages' loading; the
  shipping layouts keep the old setting so as not to move.
- Layout. 69,348 cells at the first synthesis against 62,316 at 32 entries
  (run y1), a 244.08 by 122.04 um die at 42.9%, revision A's ports, pins and pin
  order per interface, the M7 third for the core, power on M8 and M9, 16 scan
  chains, 191 clock gates, and 36 spare clusters laid in ahead of placement on the
  derivative's own 26.9 by 30.0 um grid. With revision A's macro shares the routed
  repair read +52.1 ps (run y1); with the coalescer row and the bank pair moved
  west, +73.1 ps (runs y2 and y4).
- Sign-off. `make signoff` from a clean checkout of e720bad with `--record` (run
  y5) rebuilt the six shipping layouts equal to run s13's, and built and signed
  off the derivative: SIGNOFF PASS, 28 checks, every own check passed. Its
  release bars passed with 29 checks (runs y6 and y7), and so did those of the
  three bases and the three metal revisions (30 each, run y7).

| target | specification | vsq48 (y5, e720bad) | revision A base (s13) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks (y5) | PASS, 29 checks |
| core clock, setup at SS | at least +30 ps at 1,111 ps, 33 ps uncertainty, 5% OCV | +84.7 ps | +41.9 ps |
| hold at FF | 8 ps uncertainty | +8.9 ps | +8.6 ps |
| scan shift clock, setup at SS | 10 ns | +4.49 ns | +4.45 ns |
| port budgets | every interface | met (sign-off slack and port skew) | met |
| worst static drop per rail, macros at 1.5 mW | at most 12.6 mV, 1.8% of 0.7 V | 7.82 mV VSS (1.12%), 6.85 mV VDD | 9.58 mV VSS |
| SLVT share (own) | at most 25% | 0% | 0% |
| DRC, LVS | clean | clean | clean |
| equivalence | final netlist equal to the derivative's RTL | equal (sign-off and own proof) | equal |
| throughput, workload; four-field store | at least 1.95 elements a cycle; at most 16 cycles | 2.000; 16 | 2.000; 16 |
| bench runs | the twelve locked runs at 48 entries, E1's and E2's | 12 of 12 (sign-off); 15 of 15 on the RTL and on the final netlist (own, with `test=loads_entries`) | 12 of 12 |
| coverage, mutants | sign-off bars | lines 99.8%, branches 99.4%, mutants 28 of 30 (27 by the locked runs, which bind at a release) | 28 of 30 |
| die | 2:1 at 43% of this netlist | 244.08 x 122.04 um, 29,788 um2 (goal) | 235.44 x 117.72 um, 27,716 um2 |
| utilization at floorplan; final (own) | 43% | 42.9%; 49.9% | 42.6%; 49.9% |
| synthesized cells; placed cells (own) | about 50,000 placed, within a tenth (at most 55,000) | 69,337 without macros; 80,011 (y5): missed | 62,305; 73,481 (s13): missed |
| spare cells | 1 to 2% of the placed cells, on a grid | 1,224 in 36 clusters and 144 tie cells (1.7%) | 1,088 in 32 clusters and 128 tie cells |
| power on the workload, typical corner | reported | 53.33 mW (macros 38.21) | 52.59 mW (macros 38.19) |
| flops behind a clock gate (own) | | 10,425 of 12,598 (82.8%), 191 gates | 9,545 of 11,651 (81.9%), 175 gates |
| hold buffers (own power split) | | 4,855 | 5,501 |
| clock insertion delay over every sink, SS (own) | | 259.9 to 335.2 ps, mean 269.1 | 254.4 to 316.1 ps, mean 276.5 |
| clock skew over every sink, SS and FF (own) | | 75.3 ps, 45.9 ps | 61.6 ps, 31.7 ps |
| load-query search, routed (own) | | +90.4 ps, 20 cells, depth 16 | +107.5 ps, 20 cells, depth 16 |

The power split by part (`make power_parts` on each sign-off report) puts the
derivative's 0.74 mW rise over revision A's base in the logic and flops of the
larger queue: other logic 3.13 against 2.79 mW, inverters 0.90 against 0.83,
flops 5.67 against 5.54, clock tree 2.79 against 2.63; the macros draw the same.
The worst setup path at SS is in the coalescer (`in_head_q[0]` to
`slot_line_q[37]`), and the search keeps +90.4 ps.

## Release 1.4

Release 1.4 fixes two faults of releases 1.0 to 1.3 in metal only, on spare
cells laid into the base layers of all three shipping configurations, as a fix
found after the base masks were released would be made.

- The faults. A reading of release 1.3's RTL against the interface found E1 (a
  micro-op retired at its own dispatch edge into a slot that last held a
  configuration loads that old configuration's settings) and E2 (a flush of a
  started translation invalidate with a dispatch at the flush edge holds
  translation until that store retires, and deadlocks a ROB that retires stores
  only after completion). Two bench runs written from the interface,
  `test=config_reuse` and `test=inval_flush`, fail on release 1.3's RTL and on its
  three final netlists at edge 49, at the L1 write and at the TLB request (run
  v0). The design review gives both rows, and the integration notes the rule that
  avoids them on parts of releases 1.0 to 1.3.
- The bases. 32 clusters of 34 spare cells (inverters, buffers, NAND2, NOR2,
  AOI21, OAI21, AOI22, OAI22, XOR2 and two scan flops) and their tie cells, on a
  grid of about 30 um over the core, 1.5% of the placed cells, are laid into the
  free sites of release 1.3's final layouts with every cell locked (stage
  `14_spare`). The plan and its pitch are derived in the specification. Only the
  tie nets are routed. Revision B's first base read +28.1 ps of setup at SS, under
  the +30 ps bar (run v2), so the stage ends with threshold swaps of the same
  footprint on paths under the routed repair's margin plus 4 ps: one in revision
  B, none in A, 43 in the grade. Each base keeps release 1.3's placement, logic,
  ports, pins, pin order and outline (frozen table), and met release 1.3's targets
  in runs v1, v3 and v4.
- The fix. The RTL fix is a patch to a copy of the frozen RTL (`eco/m1/rtl.patch`,
  2 gates for E1, 17 for E2, no flop), read case by case against the review's rows.
  Outside the two cases it is proved equal to the frozen RTL by a Yosys miter
  with both cases assumed away; the equivalence checker takes no such
  assumption. The twelve locked runs give the same port traces and cycle counts on
  both RTLs but one: `test=random` seed 2 meets E2 itself at edge 15649 and passes
  on both, in 31,876 cycles before the fix and 22,325 after.
- The metal ECO (stage `15_m1`, `eco/m1/`) maps the fix onto 19 spare cells and the
  base's tie cells of each base, found by simulating the netlist against the RTL's
  signals, routes only the 54 or 55 changed nets on M2 to M6 with every other net
  held, and adds, removes, moves or resizes no cell. The masks that change are V1
  to M6; V6, M7, V7, M8, V8 and M9 keep every shape. Each metal revision's netlist
  is proved equal to the patched RTL's synthesis.
- New sign-off configurations `signoff/vsq_m1.toml`, `vsq_revb_m1.toml` and
  `vsq_1ghz_m1.toml` hold each metal revision to its base (base layers, ports,
  pins, pin order, outline, and the layers from V6 up) with the locked limits and
  the base's goals. The sign-off's bench check takes twelve runs at most, so the
  two new runs stand there as a further bench, which counts for coverage and
  mutants; `make bench_m1` runs all fourteen on the patched RTL, and
  `make bench_m1_netlist` the two new ones on each final netlist.

## Release 1.3

Release 1.3 adds the 1 GHz grade: revision B closed at a 1,000 ps core clock,
for the faster grade of the server part, as a drop-in for revision B at the
core's top level. Outline, ports, pins and pin order, supply pins, M7 stripes
and the 16 scan chains are revision B's, and revisions A and B at 900 MHz are
release 1.2's, rebuilt byte for byte.

- The RTL is release 1.2's. Revision B's final layout timed at 1,000 ps missed
  by at most 75.7 ps, on paths of 12 to 27 cells (`make path_classes` on run
  u1's layout of revision B with the grade's SDC), so the grade is built from
  revision B's frozen netlist by revision B's ECO with buffering, sizing and
  threshold swaps only (`grade/settings.tcl` over the flow's settings, the
  grade's SDC, `make grade`). Its first complete run met setup in the flow's
  reading at every stage after the first repair (run u3), and no path called for
  resynthesis or a timing exception. The specification gives the path reports
  by class.
- SLVT cells are offered to every repair, and the routed repair's power
  recovery takes each one back to LVT where 10 ps of setup slack remain:
  2,363 (3.3%) of the grade's cells are SLVT, adding 0.026 mW of leakage at TT
  (`make grade_leakage` on run u6's layout, which s11 rebuilt byte for byte).
- The register files' clock gates are SLVT in the grade, which took the macros'
  clock from 27 to 18 ps after the registers' mean and the skew over all sinks
  at SS from 44.4 to 33.9 ps (runs u3 and u5). A tighter skew bound for the tree
  builder made the tree deeper and the skew worse (run u4).
- The flow's cell libraries are a setting (`thresholds`), and revision B's ECO
  takes a settings file of its own, which the grade uses (commit b1db5cc). Both
  revisions rebuild byte for byte with it (run u1).

## Release 1.2

Release 1.2 brings revision A's static IR drop within the specification's
12.6 mV on both rails, keeps at least 30 ps of setup margin at SS in both
revisions, and makes the bench draw the same stimulus in every simulator. It is a
drop-in for release 1.1: outline, ports, port budgets, pins and pin orders,
supply pins, M7 stripes and the 16 scan chains are unchanged.

- The coalescer builds its line masks (`full_line` and `buffer_leave`) as ORs of
  each slot's decoded line. Release 1.1's indexed update in the slot loop became
  a chain of eight line selects, 38 cells deep in release 1.1's layout (run t6,
  `make named_paths`), on the path from `slot_line_q` to `buffered_q`, whose
  slack moved between +5.2 and +38.6 ps with the placement (runs g2, g3, t3 and
  t4, where it was the worst); it now has 11 or 12 cells and over 490 ps to
  spare (commit 3653770, runs t7 and s9). The change after the RTL freeze is
  proved equal to release 1.1's RTL (commit 481c322) register by register, the
  proof refutes a planted fault in the new form (`make test_equiv_rtl_leave`),
  and its review is rows D1 to D8 of the design review.
- The core grid has one more M8 strap pair over the channel between the two
  queue banks, which had no strap across the banks' band (commit c8e8611, run
  t8). Revision A's worst drop on `VDD` fell from 13.5 mV (run s7) to 8.85 mV
  (run s9).
- Every repair stage buffers the input ports once more, since repair had
  rebuilt gates onto three port nets beside their buffers, which the sign-off's
  electrical check rejected (commit ad29267, run t11).
- Revision B's power recovery keeps the release's 30 ps of setup slack instead
  of 15, and the feed buffers that take the macro clock gates are BUFx12f, which
  took revision B's clock skew from 130.4 to 59.2 ps and its hold buffers from
  7,159 to 5,551 in the run that introduced it (commits c2964c4 and 1115dd6,
  runs t9 and t10).
- The bench makes each random draw in a statement of its own, and its flush
  checks follow the interface specification as written. All twelve runs pass in
  Verilator and in the team simulator's four-state mode with equal cycle counts
  (run t5), and `make ci` runs them in four states (`make bench_sim`, 12.4 s of
  wall time in run t5). On the fixed bench release 1.1's layouts draw the same
  power as before, 52.495 and 52.407 mW (run t6).

Release 1.1's revision A, rebuilt from its commit, fails the sign-off's drop bar
now: its ir check gives 13.5 mV (1.922%) on `VDD` at a repair buffer in the
channel between the queue banks, against 1.8%, and 12.2 mV (1.747%) on `VSS`,
which passes (run t6: release 1.1 rebuilt from commit 481c322, the sign-off's
ir check alone with release 1.2's limits). The sign-off judges the drop at the
typical corner's 0.7 V against 1.8%, which is the specification's 12.6 mV (2% of
the slow corner's 0.63 V). The channel between the banks had no M8 strap across
the banks' band, so its cells drew through two 0.12 um M5 straps fed 21.6 um
apart, and the gated placement of release 1.1 had put 1.09 mW there against
0.66 mW in release 1.0, more than half of the rise in repair and hold buffers
(runs t2 and t6).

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

Release 1.4's figures come from run s13, `make signoff` from a clean checkout of
commit 1301813 with `--record` on all six configurations: the three bases, built
from the RTL through revision A's flow, revision B's ECO and the grade's, and the
three metal revisions on them (the metal revisions and the bases' own checks were
run in the same clone updated to 0c985f2, see the status). Each base's final DEF
equals that of runs v1, v3 and v4 byte for byte. A figure marked (own) comes from
the project's own scripts on the same layout.

| target | specification | A base | A metal | B base | B metal | grade base | grade metal |
|---|---|---|---|---|---|---|---|
| sign-off (s13) | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| power on the workload, typical corner | A and B at most 53.0 mW; grade at most 60.8 mW | 52.59 mW | 52.59 mW | 52.61 mW | 52.62 mW | 56.83 mW | 56.84 mW |
| core clock, setup at SS | A and B at least +30 ps at 1,111 ps; grade at least 0 at 1,000 ps; 33 ps uncertainty, 5% OCV | +41.9 ps | +40.5 ps | +32.5 ps | +33.5 ps | +14.5 ps | +12.4 ps |
| hold at FF | 8 ps uncertainty | +8.6 ps | +8.6 ps | +7.7 ps | +7.7 ps | +8.2 ps | +8.2 ps |
| scan shift clock, setup at SS | 10 ns | +4.45 ns | +4.45 ns | +4.49 ns | +4.49 ns | +4.50 ns | +4.49 ns |
| worst static drop per rail | at most 12.6 mV, 1.8% of 0.7 V | 9.58 mV | 9.58 mV | 7.01 mV | 7.01 mV | 6.28 mV | 6.28 mV |
| bench runs on the RTL | the twelve locked runs; the metal revisions also E1's and E2's | 12 pass | 14 pass (own `bench_m1`; sign-off 12) | 12 pass | 14 pass | 12 pass | 14 pass |
| E1's and E2's runs on the final netlist (own) | fail on releases 1.0 to 1.3, pass when fixed | fail (release 1.3, v0) | pass | fail (release 1.3, v0) | pass | fail (release 1.3, v0) | pass |
| throughput, workload; four-field store | at least 1.95 elements a cycle; at most 16 cycles | 2.000; 16 | 2.000; 16 | 2.000; 16 | 2.000; 16 | 2.000; 16 | 2.000; 16 |
| spare cells | 1 to 2% of the placed cells, on a grid | 1,088 in 32 clusters and 128 tie cells | 19 used | the same plan | 19 used | the same plan | 19 used |
| cells added, removed, moved, resized against the start (sign-off frozen table) | base: none moved or removed; metal: none at all | 1,216, 0, 0, 0 | 0, 0, 0, 0 | 1,216, 0, 0, 1 | 0, 0, 0, 0 | 1,216, 0, 0, 43 | 0, 0, 0, 0 |
| layers kept by the metal revision (frozen table) | M8 and M9 at least | | V6 to M9 | | V6 to M9 | | V6 to M9 |
| SLVT share (own) | at most 25% | 0% | 0% | 0.0%, 1 cell | 0.0%, 1 cell | 3.3% | 3.3% |
| equivalence | bases to the frozen RTL; metal revisions to the patched RTL and its synthesis | equal | equal | equal | equal | equal | equal |
| outline, ports, pins and pin order, supply pins, M7 stripes, scan chains | release 1.3's | kept (frozen table, own targets) | kept | kept | kept | kept | kept |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean |

Release 1.3's figures, for comparison, come from run s11, `make signoff` from a clean checkout
of commit a5441f1 with `--record` on all three configurations, which built
revision A from the RTL, revision B by its ECO on revision A's final database,
and the 1 GHz grade by the same ECO with the grade's settings. The final DEFs of
revisions A and B equal those of runs t11 and s9 byte for byte, and the
sign-off gave the same figures as in s9; the grade's equals run u6's. Bench
figures are the same for all three, since the netlist's logic is. A figure
marked (own) comes from the project's own scripts on the same layout. The run
records are in [runs/](runs/).

| target | specification | revision A (s11) | revision B (s11) | 1 GHz grade (s11) |
|---|---|---|---|---|
| power on the workload, typical corner | A and B at most 53.0 mW (goal of release 1.1); grade at most 60.8 mW (release 1.3) | 52.59 mW (macros 38.19) | 52.61 mW (macros 38.19) | 56.83 mW at 1 GHz (macros 40.46) |
| core clock, setup at SS | A and B 1,111 ps, at least +30 ps (release 1.2); grade 1,000 ps; 33 ps uncertainty, 5% OCV | +40.7 ps | +30.4 ps | +8.8 ps |
| hold at FF | 8 ps uncertainty | +8.6 ps | +7.7 ps | +8.2 ps |
| scan shift clock, setup at SS | 10 ns | +4.45 ns | +4.49 ns | +4.50 ns |
| throughput, workload | at least 1.95 elements a cycle | 2.000 | 2.000 | 2.000 |
| four-field, eight-segment store | at most 16 cycles | 16 | 16 | 16 |
| three-field, eight-field, eight-field across scattered pages | at least 1.95 elements a cycle | 2.000, 2.000, 2.000 | 2.000, 2.000, 2.000 | 2.000, 2.000, 2.000 |
| L1 lines a cycle | 1 | 1 | 1 | 1 |
| flops behind a clock gate (own) | | 9,545 of 11,651 (81.9%), 175 gates | the same netlist | the same netlist |
| placed cells, macros included (own) | about 50,000, within a tenth (at most 55,000) | 72,265 (s11): missed | 71,893 (s11): missed | 71,493 (s11): missed |
| synthesized cells | | 62,305 without macros | the same netlist | the same netlist |
| die | A frozen at RTL freeze; B and the grade 92% of A | 235.44 x 117.72 um, 27,716 um2 | 216.594 x 117.72 um, 25,497 um2 | revision B's |
| utilization at floorplan, basis of the 43% start (own) | 43%; B near 48% | 42.6% | 46.4% | 46.4% |
| final utilization, every placed cell but fill (own) | | 49.4% | 53.5% | 53.4% |
| clock insertion delay over every sink, SS (own) | | 254.4 to 316.1 ps, mean 276.5 | 268.5 to 315.2 ps, mean 281.2 | 254.7 to 288.6 ps, mean 264.4 |
| clock skew over every sink, macros included, SS and FF (own) | | 61.6 ps, 31.7 ps | 46.7 ps, 28.4 ps | 33.9 ps, 21.9 ps |
| static IR drop per rail, macros at 1.5 mW | at most 1.8% of 0.7 V, which is 12.6 mV, 2% of 0.63 V | 1.26% VDD (8.85 mV, 3.75 mV inside), 1.37% VSS (9.58 mV, 3.02 mV inside) | 0.90% VDD (6.30 mV, 6.30 mV inside), 1.00% VSS (7.01 mV, 5.59 mV inside) | 0.89% VDD (6.26 mV, at a queue bank macro), 0.90% VSS (6.28 mV) |
| SLVT share | at most 25% | 0% | 0% | 3.3%, 2,363 cells, +0.026 mW leakage at TT (own) |
| M7 reserved for the core | a third of the tracks | 34.1%, 38 stripes | 34.1%, 35 stripes at A's positions | revision B's |
| signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7; power on M1, M2, M5, M6, M8, M9, with M7 only for its stacks | the same | the same |
| pins | N, S, W kept in B; E moved with the edge; the grade's are B's | pin order equal to release 1.1's | N, S, W identical; 73 E pins moved 18.846 um in order (own); pin order equal to release 1.1's | pins, pin order and outline equal to revision B's (sign-off frozen check) |
| equivalence | B and the grade equal to the frozen netlist; 1.2 RTL equal to 1.1 RTL | final netlist equal to the RTL and to the synthesized netlist; RTL equal to release 1.1's register by register | the same, and equal to A's final netlist with the scan paths (own) | the same, and equal to the RTL and to B's final netlist with the scan paths (own) |
| DRC, LVS | clean | clean | clean | clean |

The releases of revisions A and B side by side, each from its release run: 1.0
from run s6 (commit 8851809), 1.1 from run s7 (commit ff7a815, released as
481c322) and 1.2 from run s9 (commit ad29267). Release 1.3 rebuilt both
revisions byte for byte and gave s9's figures again (run s11). The worst drop is
that of the worse rail.

| figure | A, 1.0 (s6) | A, 1.1 (s7) | A, 1.2 (s9) | B, 1.0 (s6) | B, 1.1 (s7) | B, 1.2 (s9) |
|---|---|---|---|---|---|---|
| power on the workload | 57.7 mW | 52.5 mW | 52.6 mW | 57.8 mW | 52.4 mW | 52.6 mW |
| setup at SS | +56.1 ps | +46.4 ps | +40.7 ps | +28.8 ps | +33.3 ps | +30.4 ps |
| hold at FF | +7.7 ps | +8.6 ps | +8.6 ps | +5.1 ps | +7.5 ps | +7.7 ps |
| worst static drop | 9.4 mV (VSS) | 13.5 mV (VDD) | 9.58 mV (VSS) | 9.45 mV (VDD) | 8.45 mV (VDD) | 7.01 mV (VSS) |

Against release 1.1, revision A draws 0.09 mW more and revision B 0.21 mW more,
all of it the layout's and the RTL's, since the bench draws the workload's
stimulus as before (run t6). In the split by `flow/power_parts.py` from the
sign-off's per-instance reports, the largest rise is in the clock tree's ungated
root (0.82 to 0.99 mW in A, 0.84 to 1.01 mW in B), and the repair buffers draw
less (1.37 to 1.32 mW in A, 1.35 to 1.27 mW in B). Revision B's setup margin
lies 0.4 ps above the release's bar: its power recovery spends setup slack down
to 30 ps in the flow's reading, and the sign-off read the same path within 1.5
ps of it (run s9). In both revisions the worst setup path at SS is a port path,
`rt_rob[2]` through its input buffer to the completion valid register, within
the ROB's 611 ps input budget. Timing through the macros rests on their
typical-only Liberty, derated 10% at SS and FF, so it is an estimate, and so are
the power and the IR drop near them. The throughput rests on a ROB that retires
a store as soon as it is the oldest micro-op that may commit (review finding
A1).

## Status

Release 1.8 is commit a31247a, tagged `v1.8`. It changes the interface, the
specification, this README and the pending list, and no input of any layout.
The row it drops from the pending list names no sign-off item, so run w1's
sign-offs at bb939b3 stand for it (release 1.7, below). No layout or sign-off
was run for release 1.8, nor were the release bars (`make release`). CI
(`.ci/run`) passed on a clean clone of 9189aea, with an empty build folder and
the locked folder beside the clone, in 21 minutes (run w2,
`runs/w2_release18_ci.rst`). Closed in release 1.8: the completion row of a
faulting store. Open: as in release 1.7, less that row.

Release 1.7 is commit db2fe40, tagged `v1.7`; the grade's sign-off, which finished after it, is recorded in the commit that follows. Its layouts come from commit bb939b3, whose four
final layouts' digests are in `runs/w1_m2_layouts.sha256`; the commits after it
change documents, run records and layout pictures. Run w1 (`runs/w1_release17.rst`)
is a clean checkout of 9c8e388 with an empty build folder and the locked folder
beside the clone, updated to bb939b3 midway. `make signoff` with `--record`
rebuilt release 1.4's six layouts equal to run s13's digests, so run s13's
sign-offs stand for them, and built release 1.7's four metal revisions. Revision
A gave SIGNOFF PASS (29 checks) at 9c8e388, and its final DEF is the same at
bb939b3. Revision B failed its frozen and electrical checks there. The fix was
mended in bb939b3, and the derivative gave SIGNOFF PASS (29 checks) in the same
clone. Revision B then gave SIGNOFF PASS (29 checks, +33.4 ps of setup against +33.5 ps in release 1.4). The grade gave SIGNOFF PASS (29 checks, +13.3 ps at 1,000 ps, 56.84 mW). Every own check of the signed-off configurations
passed: the equivalence proofs with the mended RTL, the scan shift, the target
report with the cell count open, the fix's bad-input test, and the fault and
long-vector runs on each final netlist. `make handoff` then wrote the four metal revisions'
views in the same clone, each pin order equal to the committed one of its outline.
The release bars (`make release`) were not run for release 1.7. CI (`.ci/run`) passed on clean clones of 9c8e388 and bb939b3 in 56 and 57 minutes, each beside run w1.
Closed in release 1.7: faults E3, E4 and E5 on the layouts signed off above,
the placed-cell target shown at the requirement's figure with its miss listed,
and the eight interface rules. Open: the placed-cell count (`targets-cells`),
the derivative's rows of release 1.6, the tool row, and the items below.

Release 1.6 is commit 3747f1e, tagged `v1.6`. Its layout and figures come from
commit bc47293 (run z1); the commits after it change documents, run records, the
pending list, a comment of the derivative's settings (its layout rebuilt equal to
z1's) and the make rule of the metal fix's bench copies, which no layout reads. It lays the derivative out again. `make signoff` ran from a clean
checkout of bc47293 with `--record` and the locked folder beside the clone (run
z1, 28 minutes): the six shipping layouts rebuilt equal to run s13's digests, so
run s13's sign-offs stand for them, and the derivative gave SIGNOFF PASS (28
checks, its power goal of 53.0 mW included) with every own check passed, its
seventeen bench runs on the final netlist among them. `make release
RELEASE_NAMES=vsq48` then gave SIGNOFF PASS for the derivative (29 checks, the
lock and record checks included), `make bench_vsq48`, `make bench_m1` and `make
bench_m1_netlist` on the three metal revisions' final netlists passed with the
long-vector and field-overlap runs, the long-vector run failed on its planted
fault (`make test_bench_long_vector`), and `make handoff` wrote the derivative's
views with its pin order equal to `doc/pin_order_vsq48.txt`. The release bars of
the three bases and three metal revisions were not run again for release 1.6;
their layouts and configurations are release 1.5's, which passed them in run y7.
Closed in release 1.6: the derivative's power (52.98 mW), its clock tree (every
register-file clock pin inside the registers' spread, skew 36.9 ps at SS), its
hold buffers cut at their causes but one (2,592), rows G1 and G2. Open: 2 tracks
of global-route overflow (`vsq48_route_overflow` in `signoff/pending`), the 1,625
hold buffers on input ports, whose cause is the locked port budget
(`vsq48_port_hold_buffers`), and the tool row, with the known limits listed
below. CI (`.ci/run`) passed on clean clones of
569732d and 3747f1e in 18 minutes each with no locked folder beside them (there the
lock check is N/A); for the derivative it runs its seventeen runs on its RTL, the long-vector
run on its planted fault, its configuration through the lock, design and bench
checks and an early sign-off on its placed layout.

Release 1.5 is commit 158337a, tagged `v1.5`, which holds the records of runs y0
to y7; its layouts and figures come from commit e720bad (run y5), and the
commits after it change documents, run records and the release target's order of
building (bfc4cc9), which no layout stage reads. Release 1.5 adds the 48-entry
derivative. `make signoff` ran from a clean
checkout of e720bad with `--record` and the locked folder beside the clone (run
y5): the six shipping layouts rebuilt equal to run s13's digests (`make
check_layouts`), so run s13's sign-offs stand for them, and the derivative gave
SIGNOFF PASS (28 checks) with every own check passed: the floorplan and
placement checks, its final netlist proved equal to its RTL, the scan shift
through all 16 chains, the reset X simulations, the target report, the gating
share and its fifteen bench runs on the final netlist. `make release` then ran
in the same clone (run y6): SIGNOFF PASS for the derivative (29 checks, the lock
and record checks included) and for the three bases (30 each), whose release
bars release 1.4 had not run. The same call failed the metal revisions, whose
configurations read the patched sources and their synthesis, which `make
signoff` builds only when it signs them off again; `make release` now builds
them first (commit bfc4cc9), and the three metal revisions then gave SIGNOFF PASS
(30 checks each). Run y7 repeated it all on a clean checkout of bfc4cc9 with an
empty build folder: `make signoff` (30 minutes; the six shipping layouts equal
to run s13's, the derivative SIGNOFF PASS with 29 checks, its record check
against run y5's row), `make release` in one call (2 hours 8 minutes; SIGNOFF
PASS for all seven configurations: the derivative 29 checks, the others 30) and
`make handoff`, whose four pin orders equal the committed files
(`doc/pin_order_vsq48.txt`, `doc/pin_order_a.txt`, and `doc/pin_order_b.txt`
for revision B and the grade). CI (`.ci/run`) passed on clean clones of 7af8c29
and bfc4cc9 in 20 minutes each, and of 6c65e0b in 16 minutes with no locked
folder beside it; it runs the derivative's fifteen runs on its
RTL and its configuration through the lock, design and bench checks and an
early sign-off on its placed layout (coverage and mutants of the derivative run
only in the whole sign-off). Without the locked folder the lock check has nothing to
compare in CI (N/A); it compared in runs y5 to y7.

Release 1.4 is commit a50ac76, tagged `v1.4`, which holds run s13's records. Run
s13 built the three bases from a clean checkout of 1301813, and the three metal
revisions in the same clone updated to 0c985f2, whose changes since 1301813 touch
no base stage; the clone moved to d3c1692, which changes only documents and the
hand-off's pin-order rule, while revision B's metal revision was being judged,
so the grade's ran at d3c1692. It gave
SIGNOFF PASS for all six configurations: the bases of revision A, revision B and the grade (29 checks each,
the frozen table against release 1.3's layouts included) and their metal
revisions (29 checks each, the frozen table against the bases with the layers
from V6 up included). The bases' own checks failed in that checkout on the 64
spare flops, which the clock-gating share took for flops on a data net and the
scan chain count for flops missing from the chains. Both scripts now set a spare
flop with its clock tied apart, each with a planted case that must still fail
(commits 495aae5 and 0062809). The bases' own checks then passed in the same
clone, updated to 0c985f2 without a change to any layout stage: the placement
checks, the equivalence proofs, the scan shift through all 16 chains, the
four-state reset simulations, the target reports (18, 23 and 23 targets) and the
gating share. So did the metal revisions' own checks, run there at that commit:
each netlist proved equal to the patched RTL, the scan shift, the target
reports, E1's and E2's runs on each final netlist, and the fix tool's two
planted cases. The hand-off rules of `make handoff` wrote the views of the three metal revisions, and
each pin order equals the committed one of its outline. `make release` then
ran in the same clone with the locked folder beside it (run s14, which judges
the metal revisions first): SIGNOFF PASS for revision A's metal revision (30
checks, the lock and record checks included), revision B's (30) and the grade's
(30). The tool row of `signoff/pending`, a key of the project's own, stays open.
The release bars of the three bases were not run for release 1.4; their whole
sign-offs passed in s13. A first call of `make release` had stopped in its first
configuration with no verdict when the machine's disk filled.
CI (`.ci/run`) passed on a clean clone of bb929d1 in 14 minutes, with the metal
fix's checks. After the tag, commit 77fb122 puts the SLVT Liberty reading of three
layout scripts into one procedure; the six layouts rebuilt from it byte for byte
(DEF and netlist) and equal run s13's, so the figures stand for it.

Release 1.3 is commit ab357d6, tagged `v1.3`: commit e85f6ea with the grade's
sign-off figures of run s11 recorded in `runs/signoff.csv`. `make signoff` ran
from a clean checkout of a5441f1 with `--record` on all three configurations
(run s11) and gave SIGNOFF PASS for revision A (27 checks), revision B (28) and
the 1 GHz grade (28, the frozen table against revision B's final layout
included), and every own check passed. On revision A these are the placement
checks, the placed netlist and the RTL proved equal to the RTL and to release
1.1's, and the gating share; on revision B, its netlist proved equal to revision
A's; on the grade, its netlist proved equal to the RTL and to revision B's, the
two proofs between netlists with the scan paths. Each of the three also passed
the scan shift simulation through all 16 chains, the four-state reset
simulations and its target report (18, 23 and 23 targets). No locked
folder lay beside that clone, so its lock check had nothing to compare and its
record check wrote the figures. The commits from a5441f1 to e85f6ea change
documents, run records, a picture and the tools' notes, which no layout stage
reads. `make release` (`signoff run --release` on all three configurations) then ran in
the same clone, updated to ab357d6, with the locked folder beside it (run s12):
SIGNOFF PASS for revision A (29 checks, the lock and record checks included),
revision B (30) and the grade (30), with no item pending. `make handoff` wrote
the views of all three from s11's layouts. The pin orders that it wrote for
revisions A and B equal the committed `doc/pin_order_a.txt` and
`doc/pin_order_b.txt`, and the grade's equals `doc/pin_order_b.txt` but for its
title line, which names its DEF. The commits after ab357d6 change documents, run
records and the report rule `make view_figures`, which no layout stage reads.
No item is pending: there is no `signoff/pending`, and the locked bench list's
one row `*` is dropped, since no bench run fails.

Release 1.2 is commit d67fe5e, tagged `v1.2`, signed off by runs s9 and s10;
release 1.3 rebuilt its layouts byte for byte (runs u1 and s11).

Release 1.1 is commit 481c322, tagged `v1.1`, signed off by runs s7 and s8 and
still buildable from its commit (run t6 rebuilt both revisions from it, with
s7's flow figures and workload power). Release 1.0 is commit 8851809, tagged
`v1.0`, and stays buildable from it (run g0 rebuilt its layout from a0eeba5,
whose flow and RTL are 8851809's). The RTL freeze is at commit 5751e81. Release
1.1 changed the RTL after that freeze twice, with the power report of run g0 as
the reason: the clock gates (commit 367b58d) and the mask slots' line numbers
back on the free clock for timing (commit 873b7c7). Release 1.2 changes it once
more, with the path reports of release 1.1's layouts as the reason: the line
masks (commit 3653770). Release 1.3 changes no RTL.

Open items and known limits:

- Parts of releases 1.0 to 1.6 carry faults E3, E4 and E5, the bases, release
  1.4's metal revisions and the derivative's layouts of releases 1.5 and 1.6
  alike. The integration notes give the rules at the ROB and dispatch that avoid
  them; release 1.7's four metal revisions need none.
- `inval_start` is high in only a few of the second fix's random states, and
  fewer still with `hold_q` high, so its simulation check barely exercises E3's
  edit (run w0's record). E3 rests on the equivalence proofs of the four final
  netlists and on `test=inval_hold` on them.
- `test=misaligned_reset` sets the misaligned register to 1 before reset by a
  hierarchical write only in the project's own Verilator builds of the RTL
  (`VSQ_RTL`), since the sign-off's bench may not reach inside the block. In the
  sign-off's build the run relies on its second part (a misaligned fault, a reset
  and a clean store), and in four states on the register's unknown start.
- Release 1.7's bench patch moves the fence's byte check from the transfer of the
  fence's completion to its presentation, since younger stores may now reach the
  L1 before a held fence completion transfers. The check is that much earlier in
  the four new configurations than in the others.
- The placed cell count misses about 50,000 within a tenth (at most 55,000) in
  every configuration: 73,481 in revision A, 73,109 in revision B and 72,709 in
  the 1 GHz grade, each base and its metal revision alike (run s13), and 77,882
  in the derivative (run z1). The specification derives the cause by unit under
  "Cells and area". The row `targets-cells` in `signoff/pending` holds it, and the
  target report gives the count as open.
- The shipping layouts keep the placement setting of releases 1.0 to 1.4, so
  their placement stage estimated wires without the extraction rules and read
  the search at about half its wire load (review row F3, run y0). Their later
  stages and the sign-off read with the rules; placing them again would move
  layouts that ship. `make test_place_reading` shows revision A's placed
  database failing the comparison.
- The derivative's global route ends with 2 tracks of overflow on 2 gcell
  edges (release 1.5: 248 on 202), where release 1.6's target is none. They lie
  on the gcells along column 3's south edge at its south-west corner, where the
  L1 port nets pass the macro and M5 is derated for the macro grid's straps.
  Four attempts did not remove them (runs x10, x11, x14 and x15); detailed
  routing leaves no violation. The row `vsq48_route_overflow` in
  `signoff/pending` holds it.
- The derivative's hold buffers on input ports (1,625 of 2,592) stand: the
  outside hold budget counts from the registers' mean clock arrival with 5%
  derates on both clock paths, so a port path through its port buffer alone
  misses by about 15 ps at FF. Clocking the port registers earlier cut them but
  spread the registers beyond the 40 ps skew target (run x3). The row
  `vsq48_port_hold_buffers` in `signoff/pending` holds it.
- The derivative's workload power, 52.98 mW, lies 0.02 mW under its 53.0 mW
  goal, and its setup slack at the routed repair is held near +32 ps in the
  flow's own reading (+42.7 ps at sign-off); a later change to the derivative
  must recover power to keep both.
- tool: the derivative's further bench (E1's and E2's runs,
  `test=loads_entries`, `test=long_vector` and `test=field_overlap`) is not run
  by the sign-off's bench and gatesim checks, and counts for coverage and
  mutants but not at a release. The tool row in `signoff/pending` covers it;
  `make bench_vsq48` and `make bench_vsq48_netlist` run all seventeen.
- The locked `test=loads` run meets every tag index in every entry only at 32
  entries (each entry meets 8 or 9 of the 16 at 48), which left a tag-compare
  mutant alive on the derivative; `test=loads_entries` in the derivative's copy of
  the bench covers it. F2's check rests on a count that only the derivative's
  copy prints.
- For 48 entries, `vsq`, `vsq_stq` and `vsq_search` were read in full; the other
  units were read at their ports only, and the bench decides for them.

- Parts built from releases 1.0 to 1.3 carry faults E1 and E2. The integration
  notes give the rule at the ROB and dispatch that avoids both; the metal
  revisions of release 1.4 need none.
- tool: the sign-off's bench check takes twelve runs at most, and the locked
  bench fills them, so the metal configurations carry E1's and E2's runs as a
  further bench, which counts for coverage and mutants but is not run by the
  bench and gatesim checks. The row stands in `signoff/pending`. The project's
  own `make bench_m1` (all fourteen on the patched RTL, in CI) and
  `make bench_m1_netlist` (the two on each final netlist, in `make signoff`)
  stand in.
- The locked run `test=random` seed 2 meets E2 itself (edge 15649). It passes
  on both RTLs, but its ports differ from edge 15653 and its cycle count falls
  from 31,876 to 22,325 on the patched RTL, so that run's figure differs between
  the bases and the metal revisions. The other eleven locked runs give the same
  port traces and cycle counts. The trace comparison accepts any difference
  after a run's first case of the fix, which is loose for a later patch.
- The equivalence checker takes no assumption, so the fix's equality to the
  frozen RTL outside the two cases rests on a Yosys miter (`make m1_fix_proof`),
  not on the team's equivalence tool. The netlists are proved with the team's
  tool against the patched RTL.
- The sign-off's port budgets count from the register nearest the mean clock
  arrival, and that choice moved by 2 to 2.4 ps between release 1.3's layouts,
  the bases and the metal revisions, on paths whose data part did not change
  (runs v2 and v5). Revision B's first base read +28.1 ps against its +30 ps bar;
  the base's threshold swaps took it to +32.5 ps, and the metal revision reads
  +33.5 ps.
- E2's select needs 15 `AOI22`, more than the six of a cluster, so the fix takes
  three clusters, and some of its nets run up to 61 um, twice the wire that the
  pitch allows for. The fixed paths keep over 90 ps of setup slack at SS.
- The logic check lists no spare outputs as allowed constant outputs: it finds
  no constant output at the spare cells, whose outputs drive unloaded nets, and
  an `[[allow]]` entry that matches nothing fails the check.
- The clock skew over all sinks at SS is about 62 ps in revision A, 47 ps in
  revision B and 34 ps in the grade (own clock reports of release 1.3, whose
  trees the bases keep), and the tree builder balances the gated branches
  coarsely. A tighter skew bound made the grade's tree worse (run u4), and no
  other balancing was tried.
- The flow's two readings at global placement differ on the grade (run u3's
  record), and the grade's early check in CI notes that `design.json` names the
  900 MHz SDC as the flow's; both are release 1.3's, unchanged.
- In four states, with `scan_en` raised in mid-traffic, the line masks can turn
  an unknown full flag into an unknown `full_line` (review row D8), and the
  review's lockstep harness of the D rows is not kept in the project.
- The throughput figures rest on a ROB that retires a store as soon as it is
  the oldest micro-op that may commit (review finding A1), and timing through
  the macros on their typical-only model.
- Two of the sign-off's 30 mutants survive the bench, the same two as in
  releases 1.0 to 1.3; neither changes a byte or an order at the ports.

## Building and testing

Tools that the project needs: the `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Yosys for the metal fix's
miter proof, and `rumur` (Debian package) for the protocol models. `FLOW_HOME` must point at the OpenROAD flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the twelve bench runs in the team simulator's four-state mode (`make bench_sim`), the flow through global placement with its placement and floorplan checks, the equivalence proofs of the placed netlist against the RTL and of the RTL against release 1.1's, the early sign-off on the placed layout with the 900 MHz constraints and again with the 1 GHz grade's (lock, SDC, constrained endpoints, exceptions, taps), the own checks against their planted bad cases (`make test_checks` also plants bad cases for the equivalence, scan and reset X checks, outside CI), and the metal fix's checks (`make ci_m1`): the sixteen runs on the patched RTL (the long-vector and field-overlap runs among them), the two new runs failing on the frozen RTL, the locked runs traced on both RTLs, the fix's miter proof, each with its planted bad case, the lock and design checks of the three metal configurations, and the bench check and early sign-off of revision A's; and the derivative's checks (`make ci_vsq48`): its seventeen runs on its RTL, the 32-entry bench failing on it, its held-beat flush case, the long-vector run failing on its planted RTL fault, each with its planted bad case, its configuration through the lock, design and bench checks, and the early sign-off on its placed layout; and release 1.7's checks (`make ci_m2`): the runs on the mended RTL in both simulators, the four new runs failing on the frozen and on release 1.4's RTL, the derivative's 21 runs on its mended RTL, each target with its planted bad case, and the four new configurations through the lock and design checks, with the bench check on revision A's and the derivative's; with the placement reading's and the layout digests' planted cases among the own checks |
| `make signoff` | the six shipping layouts from synthesis (`make layouts`), compared with run s13's digests (`make check_layouts`); where all six equal them, run s13's sign-offs stand, and otherwise each is signed off again: revision A, revision B by its ECO on revision A's final database, the grade likewise, each base's own checks and whole sign-off, then each metal revision's fix, own checks (its netlist against the patched RTL, the scan chains, the targets, the two new runs on its netlist, and on revision A the fix tool's planted cases) and whole sign-off; then the derivative `vsq48` from synthesis to its release 1.6 layout, which is not signed off again; then release 1.7's four metal revisions (`make layouts_m2`), each with its own checks (`make checks_m2_a`, `checks_m2_b`, `checks_m2_1ghz`, `checks_vsq48_m2`) and whole sign-off |
| `make release` | the sign-off's release bars on release 1.7's four metal revisions after `make signoff`, or on the configurations named in `RELEASE_NAMES` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and sign-off report of release 1.7's four metal revisions, whose pin order must equal the committed one of its outline |
| `make m2_sources`, `make m2_synth`, `make m2_a`, `make m2_b`, `make m2_grade`, `make vsq48_m2` | the mended copy of the sources and its synthesis; release 1.7's metal revision of A, B, the grade (stage `16_m2`) and the derivative (stage `14_m2`) |
| `make bench_m2`, `make bench_m2_frozen`, `make bench_m2_netlist NETLIST=V M2_EXPECT=pass\|fail`, `make bench_vsq48_m2`, `make test_m2_fix` | the runs on the mended RTL; the four new runs failing on the frozen and release 1.4's RTL; the fault and long-vector runs on a netlist; the derivative's 21 runs on its mended RTL; the second fix refusing release 1.4's synthesis |
| `make model` | the two protocol models (outside CI) |
| `make -f flow/flow.mk <stage>` | one stage of revision A: synth, floorplan, pins, grid, scan, place, dplace, cts, groute, route, final, eco, views |
| `make revb` | revision B's stages (`eco/eco.mk`) |
| `make grade` | the 1 GHz grade's stages: revision B's with `grade/settings.tcl` and the grade's SDC (`grade/grade.mk`) |
| `make checks_grade`, `make test_checks_grade` | the grade's own checks, and its two equivalence proofs against planted faults |
| `make path_classes PATHS_STAGE=S`, `make grade_paths PATHS_STAGE=S` | the worst setup path of each class of paths (load-query search, coalescer, sequencer, store queue, ports) on stage S of revision A or of the grade |
| `make grade_leakage` | the grade's SLVT cells, their share, and the leakage they add at TT |
| `make unit_cells` | cells of each unit in the synthesized and final netlists |
| `make equiv_rtl` | the RTL against release 1.1's (commit 481c322, from git), register by register |
| `make gating_share` | flops behind a clock gate, by unit, in the final netlist |
| `make power_parts POWER_DIR=DIR` | the sign-off's per-instance power report of `DIR` split into macros, flops, gates, tree, buffers and logic |
| `make channel_power POWER_DIR=DIR CHANNEL_DEF=DEF` | the power of the same report in the channel between the queue banks, by kind |
| `make named_paths` | the worst setup path at SS of each named group of registers on the final layout (`BUILD_DIR=build/vsq_revb` for revision B) |
| `make view_figures` | the insertion delays and clock-to-output arcs of the hand-off timing views of both revisions and the grade that the integration notes quote |
| `make clock_report` | insertion delay and skew of the final layout at SS and FF, and the setup slack at every clock gate's enable |
| `make spare`, `make revb_spare`, `make grade_spare` | the spare-cell base of revision A, B or the grade (stage `14_spare`) |
| `make m1_a`, `make m1_b`, `make m1_grade` | the metal revision of each base (stage `15_m1`) |
| `make m1_sources`, `make m1_synth` | the patched copy of the sources, and its synthesis |
| `make bench_m1`, `make bench_m1_frozen`, `make bench_m1_netlist NETLIST=V M1_EXPECT=pass\|fail` | the sixteen runs on the patched RTL; the two new runs on the frozen RTL, expected to fail; the two and the long-vector and field-overlap runs on a gate netlist |
| `make m1_traces`, `make m1_fix_proof` | the twelve locked runs traced port by port on both RTLs; the miter proof of the two RTLs outside the two cases |
| `make checks_m1_a`, `make checks_m1_b`, `make checks_m1_1ghz` | a metal revision's own checks |
| `make vsq48_sources`, `make vsq48_layout` | the derivative's sources (`build/vsq48/src`), and its stages from synthesis to the routed repair (`vsq48/vsq48.mk`) |
| `make checks_vsq48`, `make signoff_vsq48` | the derivative's own checks (floorplan, placement constraints, equivalence with its RTL, scan shift, reset X, targets, gating share, its seventeen runs on the final netlist), and those with its whole sign-off |
| `make bench_vsq48`, `make bench_vsq48_netlist NETLIST=V`, `make bench_vsq48_f1`, `make bench_vsq48_flush` | the derivative's seventeen runs on its RTL or a netlist; the 32-entry bench failing on the 48-entry RTL (row F1); the held-beat flush case built at 48 entries (row F2) |
| `make place_reading BUILD_DIR=D` | the placement stage's reading of the worst search path against the later stages' on one placed database (row F3) |
| `make search_path PATHS_STAGE=S` | the search's worst path, its depth and the query registers' fan-out on stage S |
| `make hold_buffers HOLD_STAGE=S`, `make test_bench_long_vector`, `make release RELEASE_NAMES=...` | the hold buffers of stage S by the pins they serve; the long-vector run on its planted RTL fault, which must fail; the release bars of the named configurations |
| `make layouts`, `make check_layouts` | the six shipping layouts without their checks, and their DEFs and netlists against run s13's digests |

`build/` is a local link to a cache folder and is never committed. Each stage
saves its database there and reruns only when the content of an input changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model, the macro model, the scan and reset X benches |
| `formal/` | the Murphi models of the message and pipeline rules |
| `constraints/` | the SDC of the functional mode at 900 MHz and at 1 GHz, and of the scan-shift mode |
| `flow/` | revision A's flow stages and settings, the spare-cell stage and plan, floorplan and pin scripts, hand-off rules, the own checks |
| `eco/` | revision B: the scripted ECO on revision A's final database; `eco/m1/`: the metal fix of release 1.4, its patches to copies of the RTL and bench, its mapping, route and comparison scripts |
| `grade/` | the 1 GHz grade: its settings over the flow's and its make rules |
| `vsq48/` | the 48-entry derivative: its settings over the flow's, make rules for its sources, layout and checks, its design file and the bench patch of its further runs |
| `tools/` | everything that names the team's tools |
| `signoff/` | the locked limits, the sign-off configurations of the three bases, the three metal revisions and the derivative, the pending list, the target report |
| `doc/` | specification, interface, design review, integration notes, pin orders, pictures |
| `runs/` | the runs table, a record of each run that decided something, and the digests of run s13's shipping layouts |
| `tests/cases/` | the planted bad inputs of the own checks |
