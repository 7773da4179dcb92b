t6: release 1.1's layouts on the bench with draws in a fixed order
===================================================================

Run t5 changed the bench so that every random draw is a statement of its own.
Before any layout of release 1.2 was judged, this run measured release 1.1's
layouts on the changed bench, so that a later change of power can be told apart
into the bench's share and the layout's share.

A clone of commit 481c322 (release 1.1) with ``tb/vsq_tb.sv`` and
``tb/vsq_tb_pkg.sv`` of commit ca505a4 put over it (not committed there) rebuilt
both revisions with eight threads: ``make eco`` and ``make revb``. The flow's
reports equal those of run g3, from which s7 was rebuilt byte for byte: revision
A 73,372 placed cells and +38.6 ps setup after the routed repair, revision B
73,274 cells and +23.8 ps. The sign-off's power check alone then ran on each
revision (``signoff run CONFIG --only power``).

.. code-block:: text

   vsq       figures: power_mw=52.495
   vsq-revb  figures: power_mw=52.407

=============================== ============ ============
workload power, typical corner  A            B
=============================== ============ ============
s7, release 1.1's bench         52.495 mW    52.407 mW
t6, bench of ca505a4            52.495 mW    52.407 mW
=============================== ============ ============

The figures are equal to the last digit. The workload run (``+test=workload``)
takes 1,652 cycles on both benches: its stimulus is directed, and none of the
draws that changed order feeds it, so its activity is the same. The bench's share
of any change of power in release 1.2 is therefore nil, and all of it is the
layout's and the RTL's.

The drop bar on the same layouts
--------------------------------

The same rebuilt layout of revision A then ran the sign-off's ir check alone
(``signoff run signoff/vsq.toml --only ir``) with release 1.2's limits file put
into the clone, whose ``ir_drop_pct`` is 1.8:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.922 % (at most 1.8), 13.5 mV at rebuffer3550 (108.135, 65.61)
   drop/VSS: 1.7474 % (at most 1.8), 12.2 mV at hold15021 (112.833, 61.56)

Release 1.1's revision A, rebuilt from its commit, therefore fails the drop bar
that release 1.2 signs off against, on ``VDD`` only, at the figures of run s7.
