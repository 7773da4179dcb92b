t1: the flush run in four states
================================

``make bench_sim`` (commit a1041f3) ran the twelve bench runs of ``design.json``
in the team simulator, four-state, on release 1.1's RTL and again on release
1.0's (commit 8851809). Both gave the same verdicts and cycle counts: eleven
runs pass and ``+test=flush`` fails with two errors. The sign-off runs the same
bench in Verilator, where all twelve pass.

.. code-block:: text

   bench_sim: +test=flush: BENCH FAIL 2 errors, first: lq1 blocking report source 0 id 22
     for ac331565fd8 size 4 searched in cycle 732 names no item that can block it (FIGURE cycles 6540)
   ERROR edge 3467: the flush of a store that overflows the full queue was not taken with its beat held

Stimulus
--------

Starting every register at 0, or running on one thread, changed
nothing, so no unknown value in the design caused the failure. A monitor bound
into the bench in a scratch folder, not committed, wrote the block's ports at
every edge in both simulators. The first difference is a beat's data at edge
224, whose first two 64-bit words are swapped. The bench fills a beat with
``{prng.next(), prng.next(), prng.next(), prng.next()}``, and the language
leaves the order of those calls open. A small test in a scratch folder, not
committed, showed the team simulator calling them left to right, and Verilator 5.046 calling the second
one first. Every later draw then differs, so ``random``, ``pages``, ``flush``,
``loads`` and ``reset`` run other stimulus in the two simulators, while the six
directed runs give equal cycle counts.

================== ========== ==============
run                Verilator  four states
================== ========== ==============
``random seed=1``  15,074     14,862
``random seed=2``  14,329     31,876
``pages``          10,975     10,394
``flush``          4,952      6,540, fails
``loads``          7,860      7,911
``reset``          2,312      2,191
================== ========== ==============

The two errors
--------------

The first error follows a flush accepted at edge 731 (the bench's count) that
removes the store with ROB index 0x6c and tag 0x0d. A load query for
0xac331565fd8 was accepted at edge 732 and searched in cycle 732, that is cycle
``f+1``. Queue entry 22 still held a word of the removed store (tag 0x0d, word
0xac331565fd8, all eight bytes), and the store queue dropped it at edge 733.
The block answered with a replay and named entry 22 in the blocking report.
The interface specification lets removed micro-ops make a query replay in
cycles ``f`` and ``f+1``, and the report names the first matching item, so
entry 22 is the item that the block has to name. The bench's check of the report
counts only stores that the flush did not remove, and so fails.

The second error is the directed case of a beat held at a flush. The bench
waits until the doomed store's beat has been held for eight cycles and takes
that as a full queue. Here the beat was held from edge 3459 to edge 3466 while
the block waited for the translation of the doomed store's page (request at
edge 3457, answer at edge 3462). The queue held 25 to 31 of its 32 entries and
took elements again after the answer, so the beat was transferred at the flush
edge 3467 and no held beat was withdrawn. The same case held its beat at the
flush in Verilator's stimulus.

Neither error shows a behaviour that the specifications forbid. Both are limits
of the bench, which is locked, and neither could be mended in this project.
The first could be covered by letting the report name a removed store in cycles
``f`` and ``f+1``, and the second by waiting until the queue is full rather
than for eight held cycles. The run stays failing in ``make bench_sim`` as a
listed miss, in ``signoff/pending`` as ``bench-four-state-flush``.
