s8: the release bars after release 1.1
======================================

Run s8 ran ``signoff run --release`` on both configurations in the clone of run
s7, on s7's layouts, once ``signoff/pending`` held the row ``ir-slow-supply``
and the rule ``bench_sim`` had been added: revision A at commit 42cf587 and
revision B at commit cea8708, with the locked folder beside the clone. No source
of the layouts differs from release 1.1's. Both passed, so the project's own row
does not hold back a release, and every figure equals s7's.

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=52.495 period_ns=1.111 setup_slack_ns=0.046418 hold_slack_ns=0.008566 ...
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=52.407 period_ns=1.111 setup_slack_ns=0.033272 hold_slack_ns=0.007521 ...

The sign-off's ir check passed in both, as in s7, since it judges 2% of the
typical 0.7 V. The specification's 12.6 mV is the project's own bar, and
revision A's 13.5 mV stays open under it.

The row ``bench-four-state-flush`` was added to ``signoff/pending`` after this
run, as a second row of the project's own kind, and the release bars were not
run again with it.
