Run v0: faults E1 and E2 on release 1.3
=======================================

Two runs were written from the interface specification for the faults E1 and E2
of the design review (``test=config_reuse`` and ``test=inval_flush``, in the
bench patch ``eco/m1/tb.patch``), before any fix was mapped. Both ran on release
1.3's RTL and on the final netlists of revision A, revision B and the 1 GHz grade
(stage ``13_eco``), in the team simulator in four states, seed 1, at 1.111 ns
(``make bench_m1_frozen`` and ``make bench_m1_netlist M1_EXPECT=fail``).

E1 fills 15 slots with configurations of one setting, retires a configuration of
another, and then retires six stores at their own dispatch edges into the slots
of the old configuration, checking each line write against the settings in
force. On release 1.3 the first store's retire loads the old settings, and every
element leaves as a write of its own::

  ERROR edge 49: L1 write of line 31fd8b3940 has mask 00000000000000ff, expected
  the whole mask ffffffffffffffff with merge 1 and idle time 64 in force

E2 flushes a started translation invalidate 20 times, each time with a store
dispatched at the flush edge with the invalidate's tag, under a ROB that retires
a store only after its completion, and bounds the time from a store's dispatch to
its first TLB request at 32 cycles (the specification gives 5 cycles into an idle
unit, and control runs without the dispatch at the flush edge took 5 to 6). On
release 1.3 the store never translates and never completes::

  ERROR edge 49: no TLB request (tlb_req_valid) for store ROB 175 tag 0 from its
  dispatch at edge 16 through cycle 48
  ERROR edge 409: no completion (cmp_valid) for KIND_STORE ROB 175 tag 0 in the
  393 cycles after its dispatch at edge 16

.. list-table::
   :header-rows: 1

   * - design
     - ``test=config_reuse``
     - ``test=inval_flush``
   * - release 1.3 RTL
     - BENCH FAIL, 20 errors, first at edge 49 (``l1_mask``), 84 cycles
     - BENCH FAIL, 3 errors, first at edge 49 (``tlb_req_valid``), 409 cycles
   * - revision A, ``build/vsq/13_eco.v``
     - the same
     - the same
   * - revision B, ``build/vsq_revb/13_eco.v``
     - the same
     - the same
   * - 1 GHz grade, ``build/vsq_1ghz/13_eco.v``
     - the same
     - the same
   * - patched RTL (``eco/m1/rtl.patch``)
     - BENCH PASS, 1,258 cycles
     - BENCH PASS, 779 cycles

No port of the gate runs was unknown at the failing checks. With the bench patch
applied, the twelve locked runs give the same logs and cycle counts on the frozen
RTL as the locked bench. Each check of the new runs was also run on scratch
variants of the runs that avoid the fault (no retire at the dispatch edge, equal
settings, no dispatch at the flush edge, the locked bench's ROB); none reported a
write-out, bound or completion error. Those variants are not kept.
