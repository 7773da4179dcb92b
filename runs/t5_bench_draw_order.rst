t5: the bench's draws in a fixed order
======================================

Run t1 found that the bench drew other stimulus in the team simulator than in
Verilator, because it made several random draws within one expression. This run
puts every draw in a statement of its own, brings two checks of the flush run to
the interface specification, adds directed flush cases where the new stimulus
lost a mutant and some coverage, and runs the twelve bench runs in both
simulators. The RTL is release 1.1's, unchanged since commit ff7a815. The bench
changes are commits 7bddcbc, cd890b3, 33358ea and 88c00b4.

Draw order
----------

The language leaves the order of calls within one expression open. Besides the
beat data of run t1, the bench had two or more draws in the argument lists of
``new_flush``, ``make_config``, ``make_store`` and ``page_map.set``, in the
concatenations that form store bases, and in the sum and the concatenation that
form a query address near a recent store. Each of these draws is now a statement
of its own, in the order in which they stood from left to right. A conditional
expression with a draw in its condition and one in each branch is ordered by the
language and stays as it was.

With this change alone (commit 7bddcbc) Verilator gave the team simulator's
counts of run t1, including the failing flush run with its two errors in 6,540
cycles. The team simulator's order from left to right is therefore the one that
the bench now keeps, and the six runs that were already equal did not move.

The two checks
--------------

The check of the blocking report accepted only items of micro-ops that the
flush did not remove. The interface specification, section "Retire and flush",
says that removed micro-ops are no longer searched from cycle ``f+2`` on and can
still make a query replay in cycles ``f`` and ``f+1``. Section "Load query",
subsection "Blocking report", says that a query searched in cycle ``f`` or
``f+1`` of a flush can be blocked by a queue entry or busy store of a removed
micro-op, and that the report then names it. The bench now keeps the micro-ops
that each flush removes, and accepts a report of a queue entry when a removed
store older than the load writes a byte in the load's range, or a report of a
busy store when a removed store older than the load has that tag and is still
busy. Both are accepted only for a query searched in cycle ``f`` or ``f+1`` of
the flush that removed the store. On the stimulus of commit 7bddcbc this alone
clears the first error of run t1, and the run then fails only on the held-beat
case:

.. code-block:: text

   ERROR edge 3467: the flush of a store that overflows the full queue was not taken with its beat held
   FIGURE cycles 6540
   BENCH FAIL 1 errors, first: the flush of a store that overflows the full queue was not taken with its beat held

The held-beat case flushed once the doomed store's beat had been held for eight
cycles. In run t1 the beat was held that long while its page was translated, and
it was taken at the flush edge. The interface specification, section "Store
data", says that beats of 64-bit elements follow each other without a gap while
the queue has room, and its table under "Meeting requests" gives the outcome of
a held beat at a flush. The case now waits until the doomed store has handed
over at least as many elements as the queue has entries (32), which cannot leave
the unit before the flush because the store is not retired, and until its next
beat is still held two or more edges after the last beat was taken.

A monitor bound into the bench in a scratch folder, not committed, read the
store queue at each flush of this case in ``+test=flush`` with seeds 1 to 40 in
Verilator. All 120 such flushes found 31 of the 32 entries held and the queue's
allocation ready low, which is a full queue, and withdrew the held beat. They
came 43 to 109 edges after the doomed store's dispatch, so none of them reached
the limit of 1,000 edges after which the case flushes anyway, as before.

With the same monitor counting the reports that only the wider check accepts,
none of the twelve runs of commit 88c00b4 had one. Of ``+test=random`` with
seeds 1 to 16, seed 9 had one: queue entry 5 was named for a query searched in cycle 769, one
cycle after a flush at edge 768.

Mutants and coverage
--------------------

The first mutant run on the new stimulus (commit 33358ea) caught 19 of the 20
control mutants, and coverage lost two lines and a branch:

.. code-block:: text

   note: survivor 99 (control): rtl/vsq_extract.sv:181: 'desc_push & (desc_wr_fixed[3:0] == 4'(s))' stuck at 1
     as the condition of 'if (desc_push & (desc_wr_fixed[3:0] == 4'(s))) begin', in the logic of u_extract.desc_nf
   rtl/vsq_extract.sv:300  vsq_extract  if  end else if (buf_kill[!buf_rd[0]]) begin

The old stimulus caught that mutant in ``+test=random +seed=2``, with no
directed sequence. The stuck condition rewrites a descriptor slot whenever the
slot's clock gate opens, and a store dispatched at the flush edge opens every
slot's gate. Commit 88c00b4 adds two directed cases to each round of ``+test=flush``. The
first flushes with a store dispatched at the flush edge while a kept store that
is still owed its beats holds a descriptor slot, once for each of the 16 slots.
The second holds a kept store and a flushed one behind a translation of 30
cycles, so that the kept store's last item stays in the extractor's beat buffer,
in its element pair queue or in the virtual address queue beside the flushed
store's first one.

================================ ======== ======== ============= ===========
bench                            mutants  control  lines         branches
================================ ======== ======== ============= ===========
before, commit 4b51d5c           28 of 30 20 of 20 1,397 (99.3%) 519 (98.7%)
draws and checks, commit 33358ea 28 of 30 19 of 20 1,395 (99.1%) 518 (98.5%)
directed cases, commit 88c00b4   28 of 30 20 of 20 1,401 (99.6%) 522 (99.2%)
================================ ======== ======== ============= ===========

Lines are counted out of 1,407 and branches out of 526. The two survivors of all
three runs are the two that the specification explains (mutants 11 and 12). The
lines and branches left uncovered at commit 88c00b4 are all among those left at
commit 4b51d5c.

Runs
----

The sign-off ran with ``--only design,bench`` and with ``--only
lock,design,bench,mutants,coverage`` on commit 88c00b4, and ``make bench_sim``
ran the twelve runs in the team simulator, four-state, on the same commit. All
twelve pass in both, with equal cycle counts. Apart from the simulators' own
messages and the sign-off's probe lines, the two logs of every run are the same
line for line. The counts before the change are Verilator's at commit 4b51d5c.

================== =============== ========= ============
run                before          Verilator four states
================== =============== ========= ============
``workload``       1,652           1,652     1,652
``random seed=1``  15,074          14,862    14,862
``random seed=2``  14,329          31,876    31,876
``pages``          10,975          10,394    10,394
``flush``          4,952           8,013     8,013
``loads``          7,860           7,911     7,911
``reset``          2,312           2,191     2,191
``l1rate``         337             337       337
``throughput``     2,612           2,612     2,612
``remask``         1,767           1,767     1,767
``invalidate``     515             515       515
``wrap``           1,323           1,323     1,323
================== =============== ========= ============

.. code-block:: text

   FIGURE cycles 8013
   BENCH PASS

``make bench_sim CHECK_THREADS=4`` took 12.4 s of wall time for all twelve
runs, with the cell model list already built, at 399% of one processor.
The bench check of the sign-off took 20 s in Verilator, and the bench runs
together used 3.7 s of processor time there.

Not checked
-----------

The flush run now takes 8,013 cycles instead of 4,952, and ``random seed=2``
31,876, against the bench's watchdog of 40,000. Gate-level runs and the rest of
the sign-off were not run. The row ``bench-four-state-flush`` in
``signoff/pending`` has no failure under it any more, and it and the README
still describe the failure of run t1.
