s11 and s12: release 1.3, make signoff and make release
=======================================================

``make signoff`` ran in a fresh clone of commit a5441f1 with an empty build
folder and eight threads, with ``--record`` on all three configurations, and
ended with exit status 0 after 93 minutes. It built revision A from the RTL,
revision B by its ECO on revision A's final database, and the 1 GHz grade by the
same ECO with the grade's settings and SDC. Revision A's and revision B's final
DEFs and netlists equal those of run s9 byte for byte, and the grade's equal
those of run u6. The record check wrote the grade's 21 figures to
``runs/signoff.csv`` and wrote revisions A's and B's again unchanged; no locked
folder lay beside the clone, so the lock check had nothing to compare.

.. code-block:: text

   check_place: PASS
   equiv: PASS, build/vsq/6_place.v is equivalent to the RTL
   scan: PASS, 16 chains, 11933 bits shifted out as sent
   xcheck: PASS, 13 control outputs known in each of 303 cycles from edge 3
   targets: all 18 passed
   SIGNOFF PASS vsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   equiv_revb: PASS, build/vsq_revb/13_eco.v is equivalent to build/vsq/13_eco.v with scan_en free
   targets: all 23 passed
   SIGNOFF PASS vsq-revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   equiv_revb: PASS, build/vsq_1ghz/1_strip.v is equivalent to build/vsq/13_eco.v with scan_en free
   scan: PASS, 16 chains, 11933 bits shifted out as sent
   xcheck: PASS, 13 control outputs known in each of 303 cycles from edge 3
   equiv: PASS, build/vsq_1ghz/13_eco.v is equivalent to the RTL
   equiv_revb: PASS, build/vsq_1ghz/13_eco.v is equivalent to build/vsq_revb/13_eco.v with scan_en free
   targets: all 23 passed
   SIGNOFF PASS vsq-1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Excerpts of the grade's sign-off report:

.. code-block:: text

   vsq-1ghz  setup/func/SS  0.008786 ns (at least 0), rt_rob[0] to u_stores.cmp_valid_q$_SDFFE_PP0P_/D
   vsq-1ghz  hold/func/FF   0.008187 ns (at least 0), u_extract.g_beat[0].data[238]$_DFF_P_/QN to u_extract.g_beat[0].data[234]$_DFF_P_/SI
   vsq-1ghz  port_skew/func/SS/clk 0.009211 ns (at most 0.05), 0 of 1867 port registers over
   vsq-1ghz  drop/VDD       0.89414 % (at most 1.8), 6.26 mV at u_stq.u_bank1.u_mem (109.858, 67.92)
   vsq-1ghz  drop/VSS       0.89643 % (at most 1.8), 6.28 mV at rebuffer18304 (103.032, 62.64)
   vsq-1ghz  frozen         ports, logic, pins, pin_order, outline: 0 changes against revision B
   vsq-1ghz  figures: power_mw=56.8302 leakage_power_mw=1.5348 macro_power_mw=40.4553 setup_slack_ns=0.008786 hold_slack_ns=0.008187

=============================== ============== ============== ==============
figure                          A, s11         B, s11         grade, s11
=============================== ============== ============== ==============
period                          1,111 ps       1,111 ps       1,000 ps
power on the workload, TT       52.590 mW      52.612 mW      56.830 mW
setup slack, func SS            +40.7 ps       +30.4 ps       +8.8 ps
hold slack, func FF             +8.6 ps        +7.7 ps        +8.2 ps
worst static drop               9.58 mV (VSS)  7.01 mV (VSS)  6.28 mV (VSS)
cell area (sign-off)            10,619 um2     10,579 um2     10,535 um2
=============================== ============== ============== ==============

The grade's power is 56.83 mW against the goal of 60.8 mW: 56.83 pJ a cycle,
2.8% below revision B's 58.46 pJ (52.61 mW at 0.9 GHz). Its leakage at TT is
1.53 mW.

s12: make release with the locked folder
----------------------------------------

``make release`` (``signoff run --release`` on the three configurations, one
after the other) ran in run s11's clone, updated to commit ab357d6, which adds
the grade's figures that s11 recorded in ``runs/signoff.csv`` to e85f6ea and
changes no source of the layouts. The locked folder lay beside the clone for
this run and was taken away after it. Each configuration rebuilt nothing and
judged s11's final layouts; together they took 84 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  frozen       5 of 5 items passed
         note: pins: frozen.except allows 73 changes
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS vsq-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three reports carry the release flag, and no item was pending. The lock
check found every locked file equal to the project's copy, the grade's limits
included; the locked bench list's one row ``*`` is dropped in the project,
which has no bench list, since no bench run fails. The record check found each
run's figures within 2% of those that s11 wrote, and the figures equal s11's.

``make handoff`` then wrote the views of all three from s11's layouts in 44
seconds of wall time. The pin orders that it wrote for revisions A and B equal
the committed files (the clone's working tree stayed clean), and the grade's
equals ``doc/pin_order_b.txt`` but for the title line, which names the DEF it
was written from. The grade's LEF abstract obstructs the SLVT implant layers
beside the LVT ones.
