t7 to t11: the line masks, the bank channel's strap, revision B's tree and the port buffers
===========================================================================================

Release 1.1 left revision A's static drop on ``VDD`` at 13.5 mV, over the 12.6 mV
of the specification, and run t4 showed that one more M8 strap pair over the
queue banks brings it down but moves the placement, while the path from
``slot_line_q`` to ``buffered_q`` sat at the edge of the period. These runs take
the path first, then the grid, then revision B. Each rebuilt its revision from
the RTL with eight threads, like the release runs. Figures are the flow's own
reports after the routed repair (SS setup, FF hold) unless marked (s), which are
the sign-off's ir check alone on the same layout. Before is release 1.1 rebuilt
in run t6, whose layouts equal s7's.

============ ================================================= =============
run          commit and change                                 revision
============ ================================================= =============
t7           ca505a4: line masks from decoded slot lines        A
             (3653770), release 1.1's grid
t8           c8e8611: t7 and one more M8 strap pair over the    A and B
             queue banks
t9           c2964c4: t8, and revision B's power recovery       B
             keeps 30 ps instead of 15
t10          1115dd6: t9, and revision B's feed buffers of the  B
             macro clock gates made BUFx12f
t11          ad29267: t10, and every input port buffered again  A and B
             after each repair
============ ================================================= =============

The path at its cause
---------------------

In release 1.1's layout of revision A the worst path ran from ``slot_line_q`` to
``buffered_q`` through 38 cells, with 934 ps of cell delay against 8 ps of wire,
all inside a box of 6 by 24 um (commit 3653770 gives the reading). The depth, not
the placement, was the cause: the slot loop updated ``buffer_leave`` by an indexed
read-modify-write, which synthesis made a chain of eight line selects, one after
the other. The RTL now decodes each slot's line once and builds ``full_line``
and ``buffer_leave`` as ORs over the slots. The registers are those of release
1.1, proved equal register by register (``make equiv_rtl``), and the reviewed
cases are rows D1 to D8 of the design review.

The table gives the worst setup slack of each named group of registers in the
flow's timer at SS on the routed repair, with the cells on the path (each cell
has two points on it), as ``make named_paths`` reports them
(``flow/named_paths.tcl``, committed after these runs). It gave every column
again on the layouts still at hand (before, t7, t10 and t11); t8 and t9 were
read with the same commands before it was committed, and their layouts have
since been built over. t11's layouts are those of the release run s9.

========================== ========== ========== ========== ========== ========= ========== ========== ==========
path (slack ps, cells)     A, before  A, t7      A, t8      A, t11     B, before B, t9      B, t10     B, t11
========================== ========== ========== ========== ========== ========= ========== ========== ==========
slot_line_q to buffered_q  +38.6, 38  +527.6, 12 +509.8, 12 +497.9, 11 +23.8, 39 +511.3, 12 +510.7, 12 +490.7, 12
in_head_q to slot_line_q   +46.4, 25  +74.1, 22  +81.2, 24  +55.6, 27  +58.7, 22 +43.5, 24  +34.6, 24  +35.8, 27
gen_step to gen_addr1      +88.6, 35  +101.3, 23 +87.9, 21  +85.6, 21  +46.7, 35 +90.7, 21  +83.9, 21  +95.8, 21
dq_stride_q to base1_sum_q +102.2, 35 +208.1, 24 +82.0, 32  +67.4, 34  +95.1, 35 +66.8, 32  +87.3, 32  +101.9, 30
read_line_q to turn_mask_q +92.9, 25  +65.0, 29  +68.0, 29  +46.7, 29  +78.9, 26 +68.0, 27  +35.1, 26  +52.6, 21
========================== ========== ========== ========== ========== ========= ========== ========== ==========

With the depth gone, the two paths that followed it in release 1.1 got
shallower too: ``gen_step`` to ``gen_addr1`` from 35 to 21 or 23 cells, and
``dq_stride_q`` to ``base1_sum_q`` from 35 to 24 or 32. In release 1.1 synthesis
had found the clock out of reach and mapped every path only for what it could
reach; with the new RTL it no longer reports that, and its own worst slack with
its wire model rose from -325.6 ps to -154.4 ps (the synthesis results of the
builds of t6 and t8). In t8 the worst path of revision A was ``read_line_q`` to
``turn_mask_q`` at +68.0 ps; in t11 no named path is the worst of either
revision, since a port path is (see "Port buffers" below).

The grid
--------

t7 shows that the RTL alone does not mend the drop: the placement moved and the
channel's power fell, but the drop stays over 12.6 mV on ``VDD``, since the
channel is still fed by two M5 straps 21.6 um between M8 feeds. t8 adds the
strap pair that t4 tried, now found by the grid script from the banks'
position: ``VSS`` at y 57.78 to 59.38 um and ``VDD`` at 60.38 to 61.98 um, in
both revisions.

=============================== ============ ============ ============
figure, revision A              before (s7)  t7           t8
=============================== ============ ============ ============
worst drop ``VDD`` (s)          13.5 mV      13.24 mV     7.80 mV
worst drop ``VSS`` (s)          12.2 mV      12.56 mV     7.99 mV
power in the channel            1.085 mW     0.939 mW     0.831 mW
  rebuffer and split cells      0.204        0.239        0.178
  hold buffers                  0.169        0.182        0.115
  other logic and flops         0.571        0.387        0.414
  clock buffers                 0.141        0.132        0.124
block power, workload (s)       52.495 mW    52.620 mW    52.355 mW
setup, flow                     +38.6 ps     +59.6 ps     +68.0 ps
hold, flow                      +8.8 ps      +8.6 ps      +10.2 ps
placed cells                    73,372       72,156       71,220
hold buffers                    5,139        5,153        4,375
skew over all sinks, SS         68.0 ps      57.8 ps      55.0 ps
route overflow                  386 on 246   345 on 228   331 on 227
=============================== ============ ============ ============

The channel is x 99.03 to 113.08 um and y 54 to 82 um; its power sums the
per-instance power of the sign-off's ir check (block power is that sum with the
macros' 1.5 mW each), by ``make channel_power`` (``flow/channel_power.py``,
committed after these runs; it gives the figures above again on the layouts of
s7 and t7, and t8's was taken with the same computation before its layout was
built over). In t7 the worst ``VDD`` node is still midway up the
channel (a hold buffer at x 112.8, y 61.8 um). In t8 it is a bank's clock gate
at x 99.7, y 79.7 um, in the channel's top between the new pair and the next
core pair, and the worst ``VSS`` node is at x 101.3, y 28.6 um in the pin
channel of the macro row: the bank channel no longer sets the drop. The margin
to 12.6 mV is 4.8 mV on ``VDD`` and 4.6 mV on ``VSS``.

Revision B
----------

Revision B is the ECO of revision A's final database in the narrower outline,
with its own repair. On t8's revision A it came out at +15.6 ps on
``in_head_q`` to ``slot_line_q`` (73,956 cells, hold +7.9 ps), because its power
recovery hands slack back to smaller cells down to 15 ps in the flow's reading.
t9 keeps 30 ps, the release's target: +32.4 ps on ``order_q`` to
``turn_mask_q``, 73,969 cells.

t9's clock tree, however, had 130.4 ps of skew over all sinks and 7,159 hold
buffers. Its clock report put seven macro clock pins (columns 2 and 3, column 4's
read clock, the mask) at 375 ps against 300 ps for the others and 271 ps for the
mean register, and eight registers of one leaf at 337 ps. All of them hang under
one BUFx2 feed buffer at the die's south edge (x 85.4, y 11.9 um), which took
90 ps where the other feed buffers took 34 to 66 ps. The tree had clustered the
macros' clock gates as sinks into leaves under it, and the flow then moves each
gate up onto its leaf's feed net, so that this BUFx2 drove the seven gates'
clock pins, 35 to 48 um away, on top of its leaf buffers. (The feed buffers and
their delays were read by tracing each macro clock pin's net back to the clock
port in a timing session on t9's routed database, with its SPEF; that scratch
script is not kept.) t10 makes every feed
buffer that takes a gate a BUFx12f, as the trunk buffers are (eight in
revision B):

=============================== ============ ============ ============
figure, revision B              before (s7)  t9           t10
=============================== ============ ============ ============
skew over all sinks, SS         78.8 ps      130.4 ps     59.2 ps
  registers                     58.8 ps      74.9 ps      25.6 ps
  macro pins                    50.8 ps      93.3 ps      35.7 ps
hold buffers                    5,141        7,159        5,551
placed cells                    73,274       73,969       72,479
setup, flow                     +23.8 ps     +32.4 ps     +30.8 ps
hold, flow                      +7.7 ps      +7.9 ps      +7.9 ps
route overflow                  227 on 170   323 on 222   339 on 222
=============================== ============ ============ ============

Revision A's feed buffers of the gates take 36 to 56 ps in t8 and its macro pins
lie 4 to 28 ps after its mean register, so its flow keeps the tree as it is. 
Port buffers
------------

Run s9b, the first sign-off run of revision A on commit 1115dd6 (stopped
before its end, once this was found), failed the electrical check, whose other items and the
slack, power, ir, drc and lvs checks had passed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: rt_rob[6], rt_rob[7], rt_valid

The databases of that run show the cause. After global placement ``rt_rob[6]``
and ``rt_rob[7]`` each drove one buffer that placement's repair had added, so the
port buffering of the detailed placement passed them by, and the repair after it
rebuilt a gate onto each port's net beside that buffer; ``rt_valid`` also drove
only such a buffer after global placement, and the same repair took it out of
the path. Release 1.1's layouts passed the same check (run s7), so its repair
left no such port. Each repair stage of both revisions
now buffers the inputs once more, which touches only inputs left without a
buffer: 3 in revision A (at the detailed placement) and 3 in revision B (at its
clock tree stage). The extra buffer moved both layouts:

=============================== ============ ============ ============ ============
figure                          A, t8        A, t11       B, t10       B, t11
=============================== ============ ============ ============ ============
setup, flow                     +68.0 ps     +35.5 ps     +30.8 ps     +31.9 ps
hold, flow                      +10.2 ps     +8.6 ps      +7.9 ps      +8.0 ps
placed cells                    71,220       72,265       72,479       71,893
hold buffers                    4,375        5,501        5,551        5,246
skew over all sinks, SS         55.0 ps      61.6 ps      59.2 ps      46.7 ps
route overflow                  331 on 227   338 on 227   339 on 222   313 on 197
=============================== ============ ============ ============ ============

The worst path of revision A is now ``rt_rob[1]`` to the completion valid
register (+35.5 ps in the flow's report): 611 ps of the ROB's input budget, the
new input buffer, ten gates and two hold buffers that the fast corner asks for
at that register. The sign-off's figures of both revisions on this flow, drop
included, are those of the release run s9.

.. code-block:: text

   t7   cells 72156  worst slack max 59.6  worst slack min 8.6
        Worstcase IR drop: 1.32e-02 V (VDD)  1.26e-02 V (VSS)
   t8   cells 71220  worst slack max 68.0  worst slack min 10.2
        Worstcase IR drop: 7.80e-03 V (VDD)  7.99e-03 V (VSS)
        grid: 1 extra M8 pairs over the queue banks from y 58.58 um
   t8 B cells 73956  worst slack max 15.6  worst slack min 7.9
   t9 B cells 73969  worst slack max 32.4  worst slack min 7.9
   t10 B cells 72479 worst slack max 30.8  worst slack min 7.9
        registers 11651 261.6 272.1 287.2 25.6 / sinks 11673 261.6 272.1 320.8 59.2
   t11  cells 72265  worst slack max 35.5  worst slack min 8.6
   t11 B cells 71893 worst slack max 31.9  worst slack min 8.0
