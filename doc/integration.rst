=======================
Malolos-VSQ integration
=======================

``vsq`` is a flat ASAP7 hard block with one clock port, a synchronous reset, 16
scan chains and its supplies on M9. Its signal pins lie on the four edges in M4
and M5, every output comes from a register and every input ends at one. It is
handed to the core's top level in two revisions with the same function and
ports. Revision A has the original outline. In revision B the data TLB takes a
strip of 18.846 um along the east edge, the east pins move with the new edge,
and every other pin keeps its position. Revision B also comes in a 1 GHz grade
with revision B's pins, whose differences for the top level are given in the
section "1 GHz grade". The behaviour at the ports is given in
the interface specification and the design behind it in the specification.

The layouts are those of release 1.2. Revision A is the layout of the RTL of
commit 3653770, built by run s9 from a clean checkout of commit ad29267 and
judged by the whole sign-off in that run. Revision B is revision A's final
netlist placed and routed again in the smaller outline by a scripted ECO that
changes only buffers and sizes, judged in the same run. Both revisions gave
SIGNOFF PASS. Run s9 also held revision B to revision A's final layout and
found no change in the logic beyond buffers and sizes, in the ports, or in the
pins and their order apart from the positions of the 73 east pins. Each figure
below names the run whose final layout it was read from. Figures of the timing
views and the abstract come from ``make handoff`` on the layouts of run s9.
Ports, pins, pin orders, supply pins and M7 stripes are those of release 1.1,
and the top level sees release 1.2 only in the timing figures and the drop
below. Release 1.3 rebuilt both revisions byte for byte from a clean checkout
(run s11), so these figures stand for it, and adds the 1 GHz grade, built and
signed off in the same run.

Release 1.4 lays spare cells into the free sites of release 1.3's three layouts
without moving a cell (the bases) and fixes the faults E1 and E2 on those spare
cells in metal only (the metal revisions), which are the layouts handed off. Ports,
pins, pin orders, outline, supply pins, M7 stripes and scan chains are release
1.3's in both. The top level sees the metal revisions only in the function (section
"Faults E1 and E2 of releases 1.0 to 1.3") and in timing changes of a few
picoseconds, given with the runs; the figures below that name earlier runs were
not measured again.

Release 1.5 adds ``vsq48``, a derivative with a 48-entry store queue in an
outline of its own, for a core with deeper store buffering (section "48-entry
derivative"). The three shipping layouts of release 1.4 are unchanged.

Release 1.7 fixes the faults E3 to E5 on further spare cells in metal only, on
release 1.4's three metal revisions (stage ``16_m2``) and on the derivative's
release 1.6 layout (stage ``14_m2``), and these four are the layouts handed off.
Ports, pins, pin orders, outlines, supply pins, M7 stripes, scan chains and every
cell stay as they were, and the masks from V6 up are unchanged. The top level sees
release 1.7 in the function (section "Faults E3 to E5 of releases 1.0 to 1.6")
and in timing changes of a few picoseconds, given with the runs.


Views
=====

``make handoff`` writes the views of release 1.7's four metal revisions from their
final layouts: the derivative ``vsq48`` (stage ``14_m2``) and revisions A, B and
the 1 GHz grade (stage ``16_m2``), each into ``handoff_m2`` of its build folder.
It reads only the final files of each build folder and the report of each
configuration's sign-off, or of its release run where ``make signoff`` kept an
earlier sign-off of an unchanged layout, and it fails when any of them is
missing. ``make -f flow/handoff.mk handoff REVISION=a METAL=m1`` writes release
1.4's metal revision (stage ``15_m1``) into ``handoff_m1``, and without ``METAL``
a base's views (stage ``14_spare``) into ``handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * -
     - revision A
     - revision B
     - 1 GHz grade
     - ``vsq48``
   * - hand-off folder
     - ``build/vsq/handoff_m2``
     - ``build/vsq_revb/handoff_m2``
     - ``build/vsq_1ghz/handoff_m2``
     - ``build/vsq48/handoff_m2``
   * - final layout
     - ``build/vsq/16_m2``
     - ``build/vsq_revb/16_m2``
     - ``build/vsq_1ghz/16_m2``
     - ``build/vsq48/14_m2``
   * - sign-off configuration
     - ``signoff/vsq_m2.toml``
     - ``signoff/vsq_revb_m2.toml``
     - ``signoff/vsq_1ghz_m2.toml``
     - ``signoff/vsq48_m2.toml``
   * - pin order, compared with
     - ``doc/pin_order_a.txt``
     - ``doc/pin_order_b.txt``
     - ``doc/pin_order_b.txt``
     - ``doc/pin_order_vsq48.txt``

Every folder holds the same file names. The pin order of each hand-off is written
from its final DEF and must equal the committed file apart from the title line.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``vsq.gds``
     - layout of the block. The 11 ``fakeregfile_64x64`` cells are empty,
       because the kit has no layout for that macro.
   * - ``vsq.lef``
     - abstract with the signal and supply pins. It obstructs M1 to M9 and the
       two LVT implant layers over the whole outline, except M7 in the
       reserved stripes (see below).
   * - ``vsq.v``
     - final netlist, flat, with the macros as instances
   * - ``vsq_slow.lib``, ``vsq_typ.lib``, ``vsq_fast.lib``
     - timing views of mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - ``vsq_slow.spef``, ``vsq_typ.spef``, ``vsq_fast.spef``
     - parasitics of the final layout
   * - ``vsq_func.sdc``, ``vsq_shift.sdc``
     - the block's constraints of its two modes
   * - ``vsq_pin_order.txt``
     - the revision's pin order, written from its final layout
   * - ``signoff_report.json``
     - report of the revision's whole sign-off run

The kit has one set of extraction rules, so the three SPEF files are copies of
one extraction. Each timing view is written in a session that loads only its
own corner, from the functional SDC without its ``set_driving_cell`` lines, so
that neither another corner's delays nor the port driver enter its arcs. The
views carry the SDC's derates at every corner, TT included: 5% on-chip
variation on cells and wires and 10% on the macros. The shift mode has no
timing view.

The SDC files take the reference of their port budgets from a script of the
sign-off command, which they source from its installation. It places each
budget against the mean clock arrival at the block's registers, which is given
under the clock below.

The views order their clock-to-output delays as the corners do, so no view
takes its delays from another corner. The table gives the late rising arc at a
clock transition of 0 and the SDC's load of 4 fF, interpolated in the views
that ``make handoff`` wrote on the layouts of run s9 (``make view_figures``; each
output has two rising arcs, and the table gives the later).

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 19 19

   * - output
     - revision
     - FF (ps)
     - TT (ps)
     - SS (ps)
   * - ``cmp_valid``
     - A
     - 253.5
     - 324.9
     - 449.3
   * - ``cmp_valid``
     - B
     - 258.9
     - 329.4
     - 451.6
   * - ``tlb_req_valid``
     - A
     - 225.4
     - 282.1
     - 383.1
   * - ``tlb_req_valid``
     - B
     - 218.8
     - 279.0
     - 384.0


Outline and pins
================

The origin is the lower left corner of the die, and the core lies 1.08 um inside
the die on every side. The figures are measured on the final layouts of runs
s4a and s4b.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure (um)
     - revision A (s4a)
     - revision B (s4b)
   * - die
     - 235.440 x 117.720
     - 216.594 x 117.720
   * - core
     - 233.280 x 115.560
     - 214.434 x 115.560
   * - centre of the east pins, x
     - 235.290
     - 216.444

Pins on the north and south edges are M5 shapes 0.024 um wide and 0.300 um
deep, and pins on the west and east edges are M4 shapes 0.300 um deep and
0.024 um high, each touching its edge. Each group follows the order of its
declaration in the RTL, bit 0 first. The spans below run along the edge from
the west for the north and south edges and from the south for the west and
east edges. They hold for both revisions: the north, south and west pins of
revision B have revision A's positions, shapes and layers, and its east pins
keep their order, heights, shapes and layer, 18.846 um further west with the
new east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 12 18 18

   * - edge
     - layer
     - pins
     - count
     - from (um)
     - to (um)
   * - north
     - M5
     - ``sd_``
     - 290
     - 4.860
     - 88.860
   * - north
     - M5
     - ``dp_``
     - 147
     - 97.836
     - 207.276
   * - south
     - M5
     - ``l1_``
     - 616
     - 1.356
     - 184.236
   * - south
     - M5
     - ``lq0_``
     - 65
     - 185.484
     - 198.060
   * - south
     - M5
     - ``lq1_``
     - 65
     - 198.252
     - 210.780
   * - west
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - 14.748
     - 54.972
   * - west
     - M4
     - ``rst_n``
     - 1
     - 56.220
     -
   * - west
     - M4
     - ``clk``
     - 1
     - 58.860
     -
   * - west
     - M4
     - ``rt_``, ``cmp_``
     - 33
     - 61.452
     - 99.468
   * - east
     - M4
     - ``tlb_``
     - 73
     - 24.012
     - 93.708

No north or south pin lies in the eastern tenth of revision A's edges, which
is where revision B's strip is taken. That keep-out is a rule of revision A's
edges only. The eastern tenth of revision B's own north and south edges holds
98 pins, which cannot move, the nearest 5.814 um from its east edge.

The exact position of every pin is in the pin order files, one line a pin with
its edge, layer, centre and shape size. They run along the north and south
edges from west to east and along the west and east edges from south to north.
``flow/pin_order.py`` writes them from the final DEF (``make -f flow/handoff.mk
pin_order REVISION=b`` for revision B).


Clock
=====

``clk`` is the only clock. It runs at 1,111 ps in mode ``func`` and at 10 ns in
mode ``shift``. In both revisions of run s9 the block has its own tree from the
``clk`` pin to 11,651 registers, 175 clock gates and the 22 clock pins of the
macros. The table gives the late arrival from the pin, derates included, at the
slow and the fast corner, from the flow's clock reports of the final layouts of
run t11, which run s9 rebuilt byte for byte. The clock gates are reached early on purpose and are left out of the
skew.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - sinks
     - revision
     - SS mean (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - registers
     - A
     - 276.4
     - 47.1
     - 165.2
     - 25.8
   * - registers
     - B
     - 281.2
     - 23.1
     - 160.8
     - 14.3
   * - macro clock pins
     - A
     - 307.2
     - 19.8
     - 178.2
     - 11.3
   * - macro clock pins
     - B
     - 307.9
     - 15.5
     - 175.9
     - 12.1
   * - registers and macros
     - A
     - 276.5
     - 61.6
     - 165.2
     - 31.7
   * - registers and macros
     - B
     - 281.2
     - 46.7
     - 160.9
     - 28.4

Every port budget counts from the mean clock arrival at the block's registers,
taken midway between the early and the late arrival. The sign-off also holds
the 1,867 registers on port paths near that mean. The figures are those of
mode ``func`` in run s9.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - sign-off
     - SS
     - TT
     - FF
   * - mean register arrival, s9 A (ps)
     - 257.2
     - 191.8
     - 155.3
   * - mean register arrival, s9 B (ps)
     - 261.6
     - 189.3
     - 150.3
   * - farthest port register from the mean, s9 A (ps)
     - 19.6
     - 12.8
     - 12.9
   * - farthest port register from the mean, s9 B (ps)
     - 11.2
     - 8.8
     - 7.0

The timing views give the insertion delay as the clock tree path of ``clk``.
The table gives its rising minimum and maximum at an input transition of 0 in
the views that ``make handoff`` wrote on the layouts of run s9
(``make view_figures``). The top level
must balance its tree to the block's ``clk`` pin against these figures, so
that the block's registers are clocked with those of its partners.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - A minimum (ps)
     - A maximum (ps)
     - B minimum (ps)
     - B maximum (ps)
   * - SS
     - 223.4
     - 295.6
     - 204.6
     - 262.7
   * - TT
     - 169.7
     - 216.2
     - 154.3
     - 197.0
   * - FF
     - 135.6
     - 172.6
     - 125.5
     - 160.0

Port budgets
============

Each budget is the external input or output delay in mode ``func``, counted from
the mean clock arrival at the registers, with a ``BUFx4_ASAP7_75t_R``
driver on every input and a 4 fF load on every output. What remains inside the
block is the period less the budget and the 33 ps of setup uncertainty. In mode
``shift`` every port has 5,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - interface
     - edge
     - budget (ps)
     - left inside (ps)
   * - ``dp_`` dispatch
     - north
     - 500
     - 578
   * - ``sd_`` store data
     - north
     - 556
     - 522
   * - ``lq0_``, ``lq1_`` load query and response
     - south
     - 444
     - 634
   * - ``l1_`` line write
     - south
     - 500
     - 578
   * - ``rt_`` retire, ``cmp_`` completion
     - west
     - 611
     - 467
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 500
     - 578
   * - ``tlb_`` translation
     - east
     - 444
     - 634

A ready input (``l1_ready``, ``cmp_ready``, ``tlb_req_ready``) enables its
output register directly, and ``rt_valid``, ``rt_flush`` and ``rt_rob`` also
reach the completion valid register through about 150 ps of logic, so these
inputs are not sampled by a register at the pin. Through the coalescer's take
signal, ``l1_ready`` also selects the next read of the line macros and reaches
their read enables and read clock gates in the same cycle. The sign-off found
these margins on the port paths. In release 1.2 the sign-off's worst setup
path at SS is itself a port path in both revisions, from ``rt_rob[2]`` through
its input buffer to the completion valid register, so the table takes every
figure from the sign-off's reports of run s9.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - path
     - run s9, A (ps)
     - run s9, B (ps)
   * - worst setup on a port path, SS (worst setup of the block)
     - +40.7, ``rt_rob[2]`` to the completion valid register
     - +30.4, ``rt_rob[2]`` to the completion valid register
   * - the same path, TT and FF
     - +173.9, +241.9
     - +159.8, +229.6
   * - worst output setup, SS
     - +164.1 (``cmp_rob[0]``)
     - +109.9 (``rt_ready``)
   * - worst output hold, FF
     - +33.0 (``l1_data[364]``)
     - +39.7 (``l1_data[256]``)

Reset
=====

``rst_n`` is synchronous and active low, with the 500 ps budget of the reset
and scan ports. It is registered at the pin and again behind it, so a single
sampled low value is a complete reset. For a reset first sampled low at edge
``t`` and high again at edge ``u``, every ready is low from cycle ``t+1`` to
cycle ``u+1`` and may be high from cycle ``u+2``, and every output valid is
cleared at edge ``t+2``. The block is one clock domain, and every partner must
take the same reset and drop its held transfers in it. The cycle table is in
the interface specification, section "Reset".


Scan
====

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` is 1 for shift and 0 in functional operation, and
it is also the test enable of every clock gate, so the gates pass the clock
during shift. Shift runs on ``clk`` at up to 100 MHz. The ``shift`` constraints
leave ``scan_en`` free, so shift and capture are both timed at 10 ns. The
chain cells have only an inverted output, so a chain with an odd number of
inversions delivers its data inverted at ``scan_out``. The lengths come from
tracing the final netlists of run s9 (``flow/scan_chains.py``, in the scan shift
check), and the two revisions have the same chains.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - chains
     - flops
     - ``scan_out``
   * - 0 to 4, 6 to 9, 11 to 14
     - 728
     - as shifted in
   * - 5, 10, 15
     - 729
     - inverted

The 16 chains hold 11,651 flops, so a full load takes 729 shift cycles.


Power
=====

The supply pins are the M9 straps of the block's grid, 1.6 um wide and running
the full height of the die. Each net has a strap every 5.4 um, which is less
than a macro's width, so every macro lies under pins of both nets. The straps
are anchored at the west edge in both revisions, the first ``VSS`` strap
spanning x = 2.28 to 3.88 um and the first ``VDD`` strap x = 4.88 to 6.48 um.
Revision A has 43 straps of each net. Revision B has 39 of ``VDD`` and 40 of
``VSS``, the last one spanning x = 212.88 to 214.48 um.

The block's own static IR drop is measured from all its M9 pin shapes held at
the ideal supply, at the typical corner (0.7 V) with the power of the workload
run. This drop adds to the drop of the top level's grid at the block's M9 pins,
and the top level must keep the sum within the core's own limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off
     - run s9, A
     - run s9, B
   * - power on the workload (mW)
     - 52.6
     - 52.6
   * - of which the macros, with 1.5 mW each (mW)
     - 38.2
     - 38.2
   * - worst drop on ``VDD``
     - 8.85 mV (1.26%)
     - 6.30 mV (0.90%)
   * - worst drop on ``VSS``
     - 9.58 mV (1.37%)
     - 7.01 mV (1.00%)

The block's limit is 1.8% of 0.7 V, 12.6 mV, on each rail. Release 1.2 adds an
M8 strap pair over the channel between the two queue banks, inside the block's
own grid and below its M9 pins, which release 1.1's revision A needed (13.5 mV
on ``VDD`` there). The M9 pins, their pitch and the M7 stripes are unchanged.

Reserved M7 stripes
===================

One third of the M7 tracks over the block belongs to the core's L2 fill buses.
M7 is kept free of the block's wiring in vertical stripes over the full height
of the die, one stripe in each period of 96 M7 tracks (6.144 um). Each stripe
is 33 tracks (2.112 um) wide, the first from x = 2.016 to 4.128 um and stripe
``k`` from 2.016 + 6.144 ``k`` um. Revision A has 38 stripes, 1,254 of its 3,679
tracks. Revision B keeps the 35 stripes that lie inside its die at the same
positions, the last from x = 210.912 to 213.024 um, which are 1,155 of its
3,384 tracks. Both make 34.1%. Between the stripes M7 carries the block's
signal wires and the supply stacks from M5 to M8.

The LEF abstract of each revision obstructs M7 only between its stripes, so the
top level can route its fill buses in them.


1 GHz grade
===========

The stepping that carries revision B ships in two grades: revision B at
900 MHz, and the 1 GHz grade, revision B's netlist closed again at 1,000 ps.
The grade is a drop-in for revision B. Its outline, ports, pins and pin order
(``doc/pin_order_b.txt``), supply pins, M7 stripes and scan chains are revision
B's, and its sign-off holds its pins, pin order and outline to revision B's
final layout. What the top level must do differently is given here: run
``clk`` at 1,000 ps, give the grade's port budgets, and read the grade's own
views, whose clock insertion delay and clock-to-output arcs differ from
revision B's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * -
     - 1 GHz grade
   * - hand-off folder
     - ``build/vsq_1ghz/handoff``
   * - final layout
     - ``build/vsq_1ghz/13_eco``
   * - sign-off configuration
     - ``signoff/vsq_1ghz.toml``
   * - sign-off runs and verdicts
     - s11, SIGNOFF PASS; s12 with the release bars, SIGNOFF PASS
   * - pin order
     - ``doc/pin_order_b.txt``, compared by ``make handoff``
   * - functional SDC
     - ``constraints/vsq_1ghz_func.sdc`` (``vsq_func.sdc`` in the folder)

The folder holds the same files as those of the revisions. The netlist holds
SLVT cells (2,363 of 71,493, 3.3%), so the LEF abstract obstructs the two SLVT
implant layers too, and the GDS carries the SLVT cell layouts. Revision B's
views must not stand in for the grade's.

The functional budgets are the same shares of the period as at 900 MHz, and
the shift mode is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - interface
     - edge
     - budget (ps)
     - left inside (ps)
   * - ``dp_`` dispatch
     - north
     - 450
     - 517
   * - ``sd_`` store data
     - north
     - 500
     - 467
   * - ``lq0_``, ``lq1_`` load query and response
     - south
     - 400
     - 567
   * - ``l1_`` line write
     - south
     - 450
     - 517
   * - ``rt_`` retire, ``cmp_`` completion
     - west
     - 550
     - 417
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 450
     - 517
   * - ``tlb_`` translation
     - east
     - 400
     - 567

The grade's clock tree clocks its registers earlier than revision B's and the
register files closer to them (specification, section "1 GHz grade"). The
figures are those of the flow's clock reports and of the sign-off, on the
layout of run s11, and of the views that ``make handoff`` wrote on that layout
(``make view_figures``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - SS
     - TT
     - FF
   * - registers, mean and skew (ps)
     - 264.3, 21.3
     - not reported
     - 162.5, 13.1
   * - macro clock pins, mean and skew (ps)
     - 282.0, 8.9
     - not reported
     - 172.5, 8.7
   * - mean register arrival, sign-off (ps)
     - 247.4
     - 187.4
     - 153.5
   * - farthest port register from the mean, sign-off (ps)
     - 9.2
     - 7.3
     - 6.9
   * - clock tree path in the view, minimum and maximum (ps)
     - 217.9, 263.4
     - 167.0, 199.0
     - 138.0, 163.4
   * - ``cmp_valid`` clock to output in the view (ps)
     - 442.2
     - 322.5
     - 252.8
   * - ``tlb_req_valid`` clock to output in the view (ps)
     - 387.5
     - 284.6
     - 225.5

The sign-off's port paths of the grade:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - run s11 (ps)
   * - worst setup, SS (a port path)
     - +8.8, ``rt_rob[0]`` to the completion valid register
   * - the same check at TT and FF
     - +131.4, +195.1
   * - worst output setup, SS
     - +143.4 (``cmp_rob[0]``)
   * - worst output hold, FF
     - +38.0 (``l1_data[256]``)

The grade draws 56.8 mW on the workload at TT and 1 GHz, 40.5 mW of it in
the macros with 1.5 mW each, against 60.8 mW allowed. Its worst static drop is
6.26 mV (0.89%) on ``VDD`` and 6.28 mV (0.90%) on ``VSS``, within the block's 12.6 mV, over
the same M9 pins as revision B's.


48-entry derivative
===================

``vsq48`` is the block with a store queue of 48 entries in place of 32, for a
core with deeper store buffering. It has the same function at the ports, the
same ports, clocks, port budgets, scan chains, supplies and M7 stripes rule as
revision A, and its own outline, pins positions and layout. Its module and its
views carry the name ``vsq``, as the 32-entry block's do, so the core's top level
tells the two apart by the hand-off folder that it reads (``build/vsq48/handoff``),
by the outline in the abstract (244.08 um by 122.04 um against revision A's
235.44 um by 117.72 um) and by the name ``vsq48`` of the sign-off report in that
folder. A library must hold only one of them. The core's RTL model of the block is
the derivative's source (``SQ_ENTRIES`` defaults to 48 there) or ``vsq`` with
``SQ_ENTRIES`` set to 48, and a core bench must size its queue to 48: a bench of
32 entries fails against the derivative (review row F1).

At the ports the derivative differs from the 32-entry block only in its depth.
Its queue holds up to 48 elements before store-data beats wait for room, and a
load query's blocking report from the store queue (``lqN_blk_src`` 0) names
entries 0 to 47 on the six-bit ``lqN_blk_id``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * -
     - vsq48
   * - hand-off folder
     - ``build/vsq48/handoff``
   * - final layout
     - ``build/vsq48/13_eco``
   * - sign-off configuration
     - ``signoff/vsq48.toml``
   * - pin order, compared with
     - ``doc/pin_order_vsq48.txt``
   * - die
     - 244.08 um by 122.04 um, long edges north and south

The folder holds the files of section "Views" under the same names. The pins
lie on revision A's edges and layers, in revision A's order within each
interface, and every pin of the 1,324 stands in the same place of that order in
both files. Their positions follow the derivative's edges at revision A's shares,
and the ``l1_`` pins follow the column macros, which stand further west, so no
position is revision A's. The 40 reserved M7 stripes keep the pitch of 6.144 um
from the west edge.

The views' clock tree paths and clock-to-output arcs, from ``make handoff`` on
release 1.6's layout (run z1; ``make view_figures``), read as in section "Views".
Release 1.6 balanced the derivative's tree, so its longest path is 40 ps shorter
at SS than release 1.5's (308.3 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - FF
     - TT
     - SS
   * - clock tree path, shortest to longest
     - 133.2 to 161.1
     - 164.7 to 196.8
     - 220.4 to 268.1
   * - ``cmp_valid``
     - 249.6
     - 320.5
     - 444.9
   * - ``tlb_req_valid``
     - 255.6
     - 327.3
     - 453.4

The workload draws 52.98 mW at TT with the macros at 1.5 mW each (53.33 mW in
release 1.5), within the 53.0 mW that the core gives this unit, and the worst
static drop is 8.10 mV on VSS with the supplies fed over the M9 pin shapes (run
z1).

A store whose fields overlap in memory writes a byte more than once. The block
leaves the element that it writes last, field by field and by rising index within
a field (interface, section "L1 write"; review row G1), and not the element of
the highest segment. RISC-V leaves that order free, so the core's verification
must expect field order. The patched 32-entry RTL of the metal revisions and
their final netlists keep the same order (``make bench_m1``, ``make
bench_m1_netlist``, run z1).


Faults E1 and E2 of releases 1.0 to 1.3
=======================================

Parts built from releases 1.0 to 1.3 carry two faults that release 1.4's metal
revisions fix (specification, section "Spare cells and metal fixes"; design
review, rows E1 and E2). The core's top level avoids both at the ROB and the
dispatch stage, within the rules of the interface specification:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - fault
     - what the part does
     - rule for the core's top level
   * - E1
     - A micro-op retired at its own dispatch edge into a slot whose last
       micro-op was a configuration loads that old configuration's idle time
       and merge setting, which then rule every line until the next
       configuration retires.
     - Retire no micro-op at its own dispatch edge: a micro-op dispatched at
       edge ``d`` is retired at edge ``d+1`` or later. A configuration retired
       at its own dispatch edge is taken correctly, but the rule is simplest
       kept for every kind.
   * - E2
     - A flush that removes a started translation invalidate, with a store
       dispatched at the flush edge, keeps translation held until that store
       retires. A ROB that retires a store only after its completion then
       deadlocks the unit.
     - Dispatch nothing at the edge of a flush (hold ``dp_valid`` low in the
       cycle in which ``rt_valid`` and ``rt_flush`` are presented and
       accepted). A dispatch one edge later is taken correctly.

Both rules cost at most one cycle at a retire or a flush. The metal revisions of
release 1.4 need neither.


Faults E3 to E5 of releases 1.0 to 1.6
======================================

Every part of releases 1.0 to 1.6 carries three further faults: the bases,
release 1.4's metal revisions and the 48-entry derivative ``vsq48`` of releases
1.5 and 1.6. Release 1.7's metal revisions of revision A, revision B and the
1 GHz grade (configurations ``vsq-m2``, ``vsq-revb-m2`` and ``vsq-1ghz-m2``,
stage ``16_m2``) and release 1.7's ``vsq48`` (stage ``14_m2``) fix them (design
review, rows E3 to E5). The core's top level avoids all three at the ROB and the
dispatch stage, within the rules of the interface specification:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - fault
     - what the part does
     - rule for the core's top level
   * - E3
     - A second translation invalidate can start while the first is still
       unretired, and the hold on translation then follows the second. A
       flush that removes the second and not the first ends the hold, so
       stores younger than the first send TLB requests before it retires.
     - Dispatch no translation invalidate while an older one is unretired. A
       dispatch at the edge of the older one's retire is taken correctly.
   * - E4
     - The completion of a store without a fault can carry
       ``cmp_misaligned`` 1 with ``cmp_fault`` 0. The flag repeats the kind of
       the last fault found in an earlier store, and after a reset, until the
       first fault, its value from before the reset (unknown after power-up).
       Completions of faulting stores are correct.
     - Read ``cmp_misaligned`` only when ``cmp_fault`` is 1.
   * - E5
     - Retired stores younger than a fence drain only once the fence's
       completion has transferred, not once the fence completes. While
       ``cmp_ready`` holds that completion, or one ahead of it, their entries
       wait in the queue, and a full queue stops the store-data port.
     - Hold ``cmp_ready`` high from a fence's retire until its completion has
       transferred.

The rule for E3 stops dispatch at a second invalidate until the first retires.
Invalidates come from SFENCE.VMA and from changes of address space or
privilege, so two in flight are rare. The rule for E4 costs nothing. The rule
for E5 costs nothing for a ROB that keeps ``cmp_ready`` high, and otherwise
makes the ROB take every completion while a retired fence's completion is
outstanding. Release 1.7's metal revisions and its ``vsq48`` need none of the
three rules.

Assumptions at the boundary
===========================

The block's results rest on two assumptions about its partners, which the top
level must meet.

* The L1 writes a line accepted at edge ``a`` into its array during cycle
  ``a``, a load that reads the L1 in cycle ``a+1`` or later sees the line, and
  a load reads the L1 in the cycle in which it sends its query. The block keeps
  the last two accepted lines in its search for that reason. A slower L1 lets
  a load miss an older store (interface specification, section "L1 write").
* The ROB retires a store as soon as it is the oldest micro-op that may commit,
  before its completion (review finding A1). The throughput of 2.000 elements
  a cycle in runs s4a, s4b and s9 (``test=workload``, and the three-field,
  eight-field and scattered-page runs alike) is measured under this rule. A
  ROB that waits for each store's completion gives about 1.45 elements a
  cycle (interface specification, section "Assumptions on the partners").


Estimates
=========

The kit gives ``fakeregfile_64x64`` one typical Liberty view, which every
corner reads with the 10% derate of the SDC. Every figure that rests on it is
an estimate:

* the setup and hold margins of the paths into and out of the 11 macros
* the block's power and the macros' share of it (section "Power")
* the IR drop, most of all near the macros

Every port path starts or ends at a register or a clock gate, so no port arc
of the timing views passes through a macro.
