Runs x1 to x25: the derivative's clock tree, hold buffers, power and global route
=================================================================================

Release 1.5's layout of ``vsq48`` (runs y4 and y5) met every target, but drew
53.33 mW on the workload against the core's budget of 53.0 mW for this unit, had
six register-file clock pins 25 to 35 ps after the other sinks, 75.3 ps of skew at
SS over every sink, 4,855 hold buffers and 248 tracks of global-route overflow.
Runs x1 to x25 each built the derivative from synthesis to the routed repair
(``make vsq48_layout``, eight or fewer threads) in a folder of its own, with a
copy of ``vsq48/settings.tcl`` changed in the lines named below. The copies were
scratch files and are not kept; x24's settings are the committed ones (commit
39e071a, with the power goal added in bc47293), and ``make vsq48_layout`` on them
gave x24's final DEF and netlist byte for byte, as it did again after a comment of
the settings was corrected. Figures are the flow's own
reports (``make clock_report``, ``make hold_buffers``, the stage summaries) unless
marked (s), which are the sign-off's ``--only power`` or ``--only power,slack`` on
that run's layout.

Clock tree
----------

The clock report of y5's layout put the late macro pins on ``u_coal`` columns 1
to 3 and the mask macro, and three register leaves (``clkbuf_leaf_97`` to ``99``,
66 flops of the coalescer) 30 to 45 ps after the registers' mean. The flow took
each macro clock gate off its leaf after the tree and hung it on the net feeding
that leaf. Six gates sat at the macros' clock pins, but their leaves shared the
feed ``clknet_5_3__f_clk``, a BUFx4f at (73.3, 53.5) um, 15 to 30 um away, whose
load and wire made both the gates and that buffer's other leaves late::

   u_coal.g_column[1].u_col.u_rclk_gate.u_icg  gate (65.5, 38.6)  feed clkbuf_5_3__f_clk (73.3, 53.5)  6 gates on the feed
   registers 12598  259.9  269.0  313.6  skew 53.7   (13_eco, SS)
   macros       22  291.9  307.0  335.2  skew 43.2

The derivative now places each macro's two gates beside its clock pins before the
tree, and after it hangs each gate on the input net of a nearby buffer of its own
ungated tree (``flow/gate_feeds.tcl``), at most two gates a net. A first choice by
estimated arrival missed by up to 39 ps, since the tree's buffers near the macro
row are few and their levels lie far on either side of the registers' mean. A gate
that misses by more than 6 ps is therefore timed in place on the 16 best-ranked
buffers within 30 um, directly and through one or two new clock buffers placed
beside it, and keeps the best; a pin within 6 ps of the edge of the registers'
spread counts as a miss of another order. Leaves whose registers sit over 15 ps
after the mean get their feed buffer upsized to BUFx6f.

.. list-table:: Routed repair, SS (FF in the last column)
   :header-rows: 1

   * - run, change
     - registers min to max
     - macro pins
     - skew, every sink
     - skew at FF
   * - y5, release 1.5
     - 259.9 to 313.6
     - 291.9 to 335.2
     - 75.3
     - 45.9
   * - x6, gates at the pins, feeds by timed trial
     - 257.7 to 293.4
     - 220.5 to 301.2
     - 80.7
     - 49.8
   * - x10, up to two buffers in a trial
     - 258.7 to 291.6
     - 254.5 to 270.9
     - 37.0
     - 23.5
   * - x12, target at the mean, spread guard
     - 258.4 to 298.9
     - 258.9 to 275.6
     - 40.4
     -
   * - x24, weak feeds of late leaves upsized (first in x13)
     - 256.1 to 293.1
     - 257.3 to 278.2
     - 36.9
     - 22.3

The x24 row is the final layout: every register-file clock pin lies inside the
registers' spread and the skew over every sink is 36.9 ps at SS. Five feeds were
upsized (``clkbuf_5_5__f``, ``5_6__f``, ``5_12__f``, ``5_13__f``, ``5_14__f``);
eight gates took two buffers and five one. Rejected: a tree bound of 20 ps in
place of 30 (x4) raised the mean insertion delay from 265.8 to 364.8 ps; aiming
the macro pins 5 to 10 ps ahead of the mean (x16, x18 to x21) left one to four pins
0.5 to 5 ps outside the registers' spread after routing, because both move by a few
picoseconds from the placement estimate to extraction.

Hold buffers
------------

``make hold_buffers`` counts the hold buffers of a stage by the pins that each
chain ends on:

.. list-table::
   :header-rows: 1

   * - pins served
     - y5, 8_cts
     - y5, final
     - z1 (x24), 8_cts
     - z1 (x24), final
   * - macro inputs
     - 1,230
     - 1,315
     - 127
     - 127
   * - scan inputs
     - 564
     - 1,105
     - 506
     - 517
   * - input ports
     - 1,691
     - 1,910
     - 1,621
     - 1,625
   * - register to register
     - 287
     - 489
     - 323
     - 323
   * - output ports
     - 0
     - 36
     - 0
     - 0
   * - total
     - 3,772
     - 4,855
     - 2,577
     - 2,592

The causes were read from the repairs' logs and from a scratch copy of the
clock-tree stage, run on y5's placement with x1's settings, that stopped before
its hold repair and listed every end that missed hold at FF (637 ends, 562 of
them registers capturing input ports):

* Macro inputs. The register files need 50 ps of hold, and their clock pins came
  25 to 35 ps after the launching registers. With the pins at the registers' mean
  the count fell from 1,315 to 127.
* Padding. In y5 the repair on global routes padded 1,434 ends that already met
  hold, against coupling that sign-off does not time, with 1,004 buffers, 529 of
  them on scan inputs, and the routed repair padded 138 more ends with 85 (the
  log lines stand in ``tools/log_excerpts.rst``). With the
  earlier macro clocks the routed repair added 508 buffers in x6 and 842 in x13. The repair
  on global routes now takes a margin of -0.5 ps, and the routed repair brings
  every end to its 2 ps margin without padding the ends above it (13 and 2 buffers
  added). Sign-off times no coupling, and its hold uncertainty of 8 ps stands.
* Input ports. The outside hold budget counts from the registers' mean clock
  arrival, with 5% derates on both clock paths and 8 ps of uncertainty, so a port
  path through its port buffer alone misses by about 15 ps at FF even with its
  register at the mean; ``u_extract.port_data`` (288 registers, two buffer levels
  behind their gate) missed by 31.7 ps. Hanging the four gates of port registers
  one level higher (x3) cut these buffers to 775 at global route, but raised those
  on register paths to 1,245 and spread the registers over 72.7 ps, beyond the
  40 ps target, so it was taken out. These 1,625 buffers stand, as a row of
  ``signoff/pending``.
* Scan inputs. Chains run by clock leaf, and the 517 left are on shift paths
  between leaves (1,793 of the chains' links cross leaves), by the skew between
  them.

The functional paths hold 2,075 of the 2,592 (macro inputs, input ports and
register paths), the scan inputs 517. Hold at FF stays met: +3.4 ps (s).

Power by lever
--------------

``make power_parts`` on the sign-off's power report of each layout (mW, TT,
``test=workload``):

.. list-table::
   :header-rows: 1

   * - part
     - y5
     - x24 (final)
     - change
   * - clock gates
     - 0.273
     - 0.267
     - -0.006
   * - clock tree, ungated root
     - 1.029
     - 1.053
     - +0.024
   * - clock tree, ungated leaves
     - 0.889
     - 0.878
     - -0.011
   * - clock tree, behind gates
     - 0.876
     - 0.856
     - -0.020
   * - flops, gated and ungated
     - 2.752, 2.921
     - 2.753, 2.923
     - +0.003
   * - hold buffers
     - 0.742 (4,855)
     - 0.344 (2,592)
     - -0.398
   * - repair buffers
     - 1.375 (3,454)
     - 1.331 (3,587)
     - -0.044
   * - port buffers
     - 0.241
     - 0.228
     - -0.013
   * - inverters, other logic
     - 0.897, 3.125
     - 0.899, 3.236
     - +0.113
   * - macros with the limits' adder
     - 38.212
     - 38.212
     - 0
   * - total
     - 53.331 (s)
     - 52.982 (s)
     - -0.349

The levers, each by a pair of runs. x13 and x22 differ also in the spread guard
(5 and 6 ps) and the miss rule's form outside it, but their clock reports are
the same to 0.1 ps; the others differ in the lever alone:

.. list-table::
   :header-rows: 1

   * - lever
     - runs
     - power (s)
     - gain
   * - macro gates at their pins and on timed feeds, no padding on global
       routes, M6 over the macros, late feeds upsized
     - y5 to x13
     - 53.331 to 53.117
     - -0.214
   * - no padding in the routed repair
     - x13 to x22
     - 53.117 to 53.032
     - -0.085
   * - setup slack above +32 ps given back by resizing (2,963 cells, -0.4% area)
     - x22 to x24
     - 53.032 to 52.982
     - -0.050

The recovery at +35 ps (x22) went to +34.2 ps and was taken back whole, and at
+30 ps (x25) to +29.9 ps and was taken back too. At +32 ps it kept +32.5 ps in the
flow's reading, and sign-off read +42.7 ps. Not taken: threshold choice, since
the standard cells leak 0.101 mW in all at TT, so RVT could save at most about
0.09 mW, and the derivative's base carries no second implant; flop placement, not
tried. Lowering the placement and clock-tree repair margins to 10 and 5 ps (x16)
or 0 (x17) moved the tree and gave 53.141 mW (s) and 72.3 ps of skew.

Global route
------------

In y4 and y5 the overflow lay along the west edges of five macros (x 39.90, 50.73,
75.24, 91.77 and 102.03 um, y 14 to 41 um), horizontal. The nets there were the
column macros' ``wdata_in``: their drivers (AO221 gates of the coalescer's write
data) stand beside their sources at x 35 to 39 um, and the wires to columns 4 to 7
run 70 to 125 um east at the data pins' height, over up to five macros on M6. The
global route derated M5 and M6 over every macro by 0.3, though the macro grid
leaves M6 free there but for its via landings, so those wires overflowed where
they climbed to M6 at each macro's west edge. M6 now keeps its capacity over the
macros (x2 onward); M5 keeps the derating, which matches its straps.

.. list-table::
   :header-rows: 1

   * - figure
     - y4, y5
     - z1 (x24)
   * - first routes' overflow
     - 14,425 tracks on 6,347 edges
     - 6,868 tracks on 4,626 edges
   * - final overflow, before detailed routing
     - 248 tracks on 202 edges, none short
     - 2 tracks on 2 edges, none short
   * - where
     - macro west edges, x 40 to 102 um, y 18 to 36 um, horizontal
     - column 3's south-west corner, x 75.24 to 76.95 um, y 13.11 to 13.68 um,
       vertical
   * - detailed route, violations
     - 0
     - 0

The two tracks left are on the gcells that straddle column 3's south edge, where
the L1 port nets from the pins under the row pass the macro's corner and M5 is
derated. Four attempts did not remove them: a limit of 100 overflow rounds for the
router in place of 50 (x10, 1 track; the router still ended after 16 to 24 rounds,
so the limit changed nothing that was measured, and it stays in the settings only
because the signed-off layout was built with it), no M5
derating (x11, 2 tracks on edges short of tracks), 18.9 um pin channels (x14, 1
track, skew 49.8 ps) and the macro row lifted to 14.31 um so that its south edge
lies on the gcell grid (x15, 3 tracks, skew 52.1 ps). The target of no overflow is
missed by these two tracks and stays in the pending list.

Load-query search
-----------------

``make search_path`` at each stage, SS:

.. list-table::
   :header-rows: 1

   * - stage
     - y5
     - z1 (x24)
   * - placement
     - +30.2 ps, 21 cells, depth 15
     - +30.2 ps, 21 cells, depth 15
   * - clock tree
     - +66.4 ps, 20 cells, depth 16
     - +60.1 ps, 22 cells, depth 18
   * - routed repair
     - +90.4 ps, 20 cells, depth 16
     - +58.1 ps, 22 cells, depth 18

The query registers keep their fan-out (48 loads at most on their own nets, 49
gates reached). The search lost 32 ps at the routed repair to the power recovery,
and the block's worst path in the flow's reading is the coalescer's
(``in_head_q[1]`` to ``slot_line_q[34]``).
