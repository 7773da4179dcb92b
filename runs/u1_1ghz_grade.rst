u1 to u6: the 1 GHz grade
=========================

The grade is revision B at a 1,000 ps core clock. These runs chose how to build
it, closed it, and set its clock tree. Each ran the grade's stages (``make
grade``) with eight threads, from revision A's final database of this checkout,
which run u1 showed to equal run s9's. Figures are the flow's own reports after
the routed repair (SS setup, FF hold) unless marked (s), which are the
sign-off's.

========= ======================================================= ===============
run       change                                                  reached
========= ======================================================= ===============
u1        threshold flavours as a setting (b1db5cc), both         routed repair,
          revisions                                               equal to s9
u2        the grade's first run: revision B's stages with the     detailed route
          grade's SDC and SLVT cells offered to repair
u3        u2 with fillers of both implants (bd8cb14)              whole sign-off
u4        u3 with a tree skew bound of 15 ps instead of 30        routed repair
u5        u3 with SLVT register-file clock gates                  routed repair
u6        u5's settings as committed (a5441f1)                    sign-off groups
========= ======================================================= ===============

Resynthesis or ECO
------------------

Revision B's final layout, timed with the grade's constraints in the flow's
timer (``make path_classes`` on revision B's folder with the grade's SDC),
misses by at most 75.7 ps. The misses lie in every class but the output
paths, on paths of 12 to 27 cells, and most of them (885 ends) in the coalescer, whose paths
revision B's power recovery had downsized to 30 ps of slack at 1,111 ps. No
path showed a depth that sizing and SLVT cells could not bring within the
period, so the grade is built from revision B's frozen netlist by the same ECO,
and the RTL is release 1.2's. The first placement (u3) bore that out: the
search's hit-to-blocking-entry path read -258.2 ps at global placement, with
three single gates driving 17 to 39 fF, and the first repair brought the class to
+127.7 ps. From that repair on, every stage met setup in the flow's reading.

.. code-block:: text

   worst setup path of each class, corner slow, stage 13_eco (revision B, grade's SDC)
   load_query_search   -24.5 ps  18 cells    2 of  797 ends failing
   coalescer_tag_all   -75.2 ps  27 cells  885 of 8615 ends failing
   sequencer_address   -44.2 ps  23 cells   73 of 4954 ends failing
   store_queue_extra   -75.7 ps  26 cells   58 of 9488 ends failing
   port_inputs         -18.1 ps  12 cells    1 of 1241 ends failing  rt_rob[2] to cmp_valid_q
   port_outputs        +43.3 ps   7 cells    0 of  717 ends failing

At global placement the two readings of the flow differ. The placement stage's
own report, in a session with the slow corner alone, gave +59.7 ps as the worst
setup slack. ``make grade_paths``, which loads both corners as the later stages
do, read -258.2 ps on the same database, with about twice the capacitance on the
search's nets (38.7 against 18.3 fF on one of them). The repair of the next
stage runs with both corners and mended it. The cause of the difference was not
looked into further, since the routed repair's reading lies within 1 ps of the
sign-off's (+9.8 against +8.8 ps in u6 and s11).

Failures on the way
-------------------

u2 stopped in the fill stage, which found no filler for the SLVT implant (the
log line is in ``tools/log_excerpts.rst``). The placer fills beside each cell
with the filler of the cell's own implant, so the grade names the SLVT fillers
too. u3's whole sign-off then failed its power
check, and with it ir, goals and record: the locked bench runs the workload's
clock at 1.112 ns unless told the period, and the power check wants the
sign-off's 1 ns. The grade's configuration passes ``+period_ns=1.0`` to the
workload run, as the bench provides. The record check failed for want of a row
of the grade in ``runs/signoff.csv``, which the release run writes. Every other
check of u3 passed: slack at +13.8 ps (s), hold +7.1 ps (s), DRC and LVS clean,
and the frozen table against revision B's layout.

The clock tree
--------------

The trees of u3 clocked the registers within 21 ps but the register files 27 ps
after the registers' mean, because each macro clock gate takes the place of a
leaf buffer and its LVT ``ICGx5`` takes 59 ps where the leaf buffers take 26
(report of the path to ``u_stq.u_bank0.u_mem/rclk``). u4 bounded the tree
builder's skew at 15 ps instead of 30, which made the tree deeper and no
tighter. u5 made the 22 macro clock gates SLVT cells, which took 10 ps off
their arrival. u5 is kept. Both trials ran with a settings file outside the
repository: ``grade/settings.tcl`` of bd8cb14 with one line added,
``set clock_max_skew 15`` for u4 and ``set macro_gate_cell ICGx5_ASAP7_75t_SL``
for u5. u5's line is committed (u6); u4's layout cannot be rebuilt from a
commit.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure (routed repair)
     - B, s9
     - u3
     - u4
     - u5 and u6
   * - insertion at SS, mean over all sinks (ps)
     - 281.2
     - 262.1
     - 294.3
     - 264.4
   * - skew over all sinks, SS and FF (ps)
     - 46.7, 28.4
     - 44.4, 25.9
     - 48.0, 30.2
     - 33.9, 21.9
   * - macro pins after the registers' mean, SS (ps)
     - 26.7
     - 27.3
     - 12.3
     - 17.7
   * - hold buffers
     - 5,246
     - 4,338
     - 4,927
     - 4,069
   * - cells, taps and fill left out
     - 71,893
     - 71,461
     - 72,256
     - 71,493
   * - SLVT cells
     - 0
     - 1,168 (1.6%)
     - not counted
     - 2,363 (3.3%)
   * - setup, hold (ps)
     - +31.9, +8.0
     - +10.2, +7.7
     - +10.8, +8.1
     - +9.8, +8.0
   * - global route overflow
     - 313 on 197
     - 327 on 214
     - 330 on 209
     - 319 on 207

Every overflow is of tracks over the adjusted capacity on gcell edges that
still had free tracks, and every detailed route and routed repair ended with no
violation. The congestion map of u5 shows revision B's picture: the demand
gathers below the coalescer's column macros, where the line buses run to the
south edge, and the tightest area, at (91.2, 17.1) um, asks 111% of what
detailed routing can fill (113% in revision B), with 0.2% of the die above
100%. u5 has twice u3's SLVT cells, most of them inverters and OR gates;
where the change of the macro gates moved them was not traced. Their leakage
at TT is 0.026 mW (``make grade_leakage``).

u6
--

u6 built u5's settings from the commit and wrote u5's final DEF and netlist byte
for byte. The grade's own checks passed on it (scan shift through all 16
chains, the four-state reset run, the netlist equal to the RTL and to revision
B's final netlist, 23 targets), both proofs refuted their planted faults on
it (``make test_checks_grade``, as on u3's netlist before), and the sign-off's
electrical, slack, power and ir checks passed (``--only``, so no verdict):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD  0.89414 % (at most 1.8), 6.26 mV at u_stq.u_bank1.u_mem (109.858, 67.92)
   drop/VSS  0.89643 % (at most 1.8), 6.28 mV at rebuffer18304 (103.032, 62.64)
   figures: power_mw=56.83 setup_slack_ns=0.008786 hold_slack_ns=0.008187

Its goals check failed only for want of the figures that the groups left out
(bench and die). The power, 56.83 mW with 40.46 mW in the macros, is below the
grade's 60.8 mW.
