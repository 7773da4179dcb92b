w2: CI of release 1.8 on a clean clone
======================================

``.ci/run`` ran in a fresh clone of commit 9189aea (release 1.8, README naming
commit a31247a) with an empty HOME, an empty build folder and the locked folder
beside the clone. It calls ``make ci``: the function checks of the sign-off
(lock, design, bench, mutants, coverage) on revision A's configuration, the
twelve locked bench runs, the flow through global placement with the project's
own checks and proofs, the early sign-off of revision A and the grade on the
placed layout, the planted bad cases of every own check, and the metal fixes'
and the derivative's bench targets. It took 21 minutes (wall clock) and ended
with exit status 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 118 s
   bench_sim: PASS, 12 runs
   equiv: PASS, .../build/vsq/6_place.v is equivalent to the RTL
   equiv_rtl: PASS, the RTL is equivalent to commit 481c322 register by register
   bench_vsq48: PASS, 17 runs
   bench_m2: PASS, 20 runs and the four new runs in Verilator
   bench_m2_frozen: PASS, the four new runs fail as expected
   test_bench_m2: PASS, the RTL without the second fix failed the four new runs in both simulators
   real	21m1.024s

Every sign-off run in it is partial (``--only`` or ``--early``), so it signs
nothing off; release 1.8's sign-offs are release 1.7's (run w1), since no input
of any layout changed. It reads no timing, route or power figure, so it has no
row in the runs table.
