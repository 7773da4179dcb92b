s10: release 1.2, make release with the locked folder
=====================================================

``make release`` (``signoff run --release`` on both configurations, one after
the other) ran in run s9's clone, updated to commit d67fe5e, which adds the
figures that s9 recorded in ``runs/signoff.csv`` to ad29267 and changes no
source of the layouts. The locked folder lay beside the clone for this run and
was taken away after it. Each configuration rebuilt nothing and judged s9's
final layouts; together they took about an hour.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  frozen       5 of 5 items passed
         note: pins: frozen.except allows 73 changes
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry the release flag. The lock check found every locked file
equal to the project's copy; the locked bench list's one row ``*`` is dropped in
the project, which has no bench list, since no bench run fails. No item was
pending. The record check found this run's figures within 2% of those that s9
wrote. The figures equal s9's (revision A: 52.59 mW, setup +40.7 ps, hold
+8.6 ps; revision B: 52.612 mW, +30.4 ps, +7.7 ps).
