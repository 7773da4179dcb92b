Runs w0: trials of release 1.7's metal fix
===========================================

Runs w0 are the trials of the metal fix of faults E3, E4 and E5 in one working
build folder, on the layouts that ``make layouts`` rebuilt from 6141640 (equal
to run s13's for the six shipping layouts) and on the derivative's release 1.6
layout, eight threads for revision A and four for the derivative. Each trial
changed ``eco/m2/fix.py`` or its make rules, and the one kept is commit 9c8e388.

The faults
----------

Three behaviours at the ports broke the interface specification on every RTL
that ships, at 32 and 48 entries. Each was traced to one term, and a change of
that term is ``eco/m2/rtl.patch``:

.. list-table::
   :header-rows: 1

   * - fault
     - behaviour
     - cause and change
   * - E3
     - a flush that removes a younger translation invalidate ends the hold of
       an older one still unretired; a younger store's TLB request follows
     - ``inval_start`` did not wait for ``hold_q``, so the second invalidate
       overwrote ``hold_tag_q``; it now needs ``!hold_q``
   * - E4
     - ``cmp_misaligned`` 1 on completions of stores without a fault, and
       unknown from power-up in four states
     - ``cut_misaligned`` passed the unreset ``cut_misaligned_q`` on without
       ``cut_in_valid``; it now needs it
   * - E5
     - retired stores younger than a completed fence wait for the fence's
       completion to transfer
     - ``fence_live`` held a fence until its slot was freed; it now needs
       ``!complete_q``

The four bench runs of ``eco/m2/tb.patch`` fail on the frozen RTL and on
release 1.4's RTL, in four states and in Verilator, and pass on the mended RTL
(``make bench_m2_frozen``, ``make bench_m2``)::

   test=inval_hold: BENCH FAIL 1 errors, first: TLB request (tlb_req_valid) for VPN 000003a10 in cycle 316
     while invalidate ROB 9 tag 5, complete since cycle 289, is neither retired nor flushed
   test=clean_misaligned: BENCH FAIL 1 errors, first: store ROB 31 tag 17 completed with fault 0
     misaligned 1 segment 0, expected all 0 without a fault
   test=misaligned_reset: BENCH FAIL 2 errors, first: store ROB 94 tag 0 completed with fault 0
     misaligned x segment 0, expected all 0 without a fault
   test=fence_drain: BENCH FAIL 1 errors, first: no L1 write (l1_valid) of line 389e3f2960 of store
     ROB 7 by edge 114, while fence ROB 6 completed in cycle 40 and cmp_ready is low

On the mended RTL the fence run's younger line is accepted at edge 53, and the
twelve locked runs keep their cycle counts.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - w0a
     - cut at ``inval_start``'s root, at the flag registers' data inputs, and
       at the reads of kind bit 0 in the drain cone, checked against the
       mended RTL's synthesis
     - the buffer pop (``buf_rd``, ``buf_valid``) departed from the reference:
       revision A builds ``buf_pop`` apart from ``inval_start``'s root
   * - w0b
     - the pop's own root cut as well
     - the check passed; the first route stopped on
       ``spare_5_2_invx1_1/Y``, which the held wiring shut in; the
       retry took another inverter. Setup +29.2 ps on
       ``cut_misaligned_q``'s data input, 80 ps under the base on that path,
       under the +30 ps bar
   * - w0c
     - E4 moved to the register's read inside the two flag cones, which is
       early, with ``OAI21`` and the existing inverter
     - the edit closed a loop through that inverter, since the new gate read
       its output; the simulator's ordering ran without end (18 GB). The fix
       now refuses a loop before it simulates and reads the state from a
       carrier outside the cone
   * - w0d
     - as w0c, with the state through a spare inverter of ``QN``
     - revision A +35.5 ps setup and +8.6 ps hold in the flow's reading, as
       ``15_m1``; ``cut_misaligned_q`` +142.4 ps; 23 spares, 85 nets; proved
       equal to the mended RTL (``make m2_equiv_a``). Revision B +32.7 ps
       (34.7 ps at ``15_m1``, on the path from ``oldest_q[2]`` to
       ``cmp_segment_q[9]``), proved equal; the grade +12.3 ps
   * - w0e
     - the derivative, 48 entries
     - the pop's cut departed from the reference at ``buf_rd``, ``buf_valid``
       and ``dp_ready_q``: there ``buf_pop`` is built from ``inval_start``'s
       root, which the first cut already mends. The pop's cut is now made only
       where its root does not read through that root: 20 spares, 81 nets,
       +30.4 ps (31.6 ps at ``13_eco``), hold +2.5 ps; its own checks passed,
       the equivalence proof and the 21 bench runs on the final netlist among
       them
   * - w0f
     - the derivative laid out again from the mended RTL instead (build folder
       ``vsq48n``, sign-off's power and slack checks alone)
     - 53.027 mW against the 53.0 mW goal, setup +43.6 ps, hold +3.2 ps; the
       derivative therefore takes the metal fix on release 1.6's layout

``make test_m2_fix`` holds the same edit of revision A to release 1.4's
synthesis, which lacks the mend; the fix refuses it::

   fix: the edited netlist departs from the reference at u_seq.buf_rd[0], u_seq.buf_valid[2],
     u_seq.cut_misaligned_q, u_seq.hold_q, u_seq.hold_tag_q[0], ...
   test_m2_fix: PASS, the edit was refused against the synthesis without the mend

Unchecked
---------

``inval_start`` is high in only a few of the fix's random states, and fewer
still have ``hold_q`` high with it, so the simulation check barely exercises
E3's edit. E3 rests on the equivalence proofs of the final netlists and on
``test=inval_hold`` on them.
