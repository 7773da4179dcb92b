p3: placement after the RTL timing changes
==========================================

Synthesis and placement of commits 7c85164 and 58e8add (32 entries), in the
flow's stages up to global placement with scan.

.. code-block:: text

   cells 63,994 (11,643 registers) after synthesis; 71,086 placed with taps
   die 235.44 x 117.72 um, core 233.28 x 115.56 um, 43.07% at floorplan
   worst slack max 32.4   tns max 0.0

========== ============== ==================================
unit       worst slack ps path
========== ============== ==================================
u_stores   +32.4          rt_rob to cmp_valid_q
u_seq      +44.8          gen_step to gen_addr0[47]
u_coal     +42.2          slot_line_q to buffered_q
u_extract  +103.0         u_stores.rtq_rob to desc_vl
u_stq      +106.2         u_stores.oldest_q to fix_index_q
u_search0  +105.3         query_word_q to rsp_replay
========== ============== ==================================

The load search, the critical path of the plan, keeps about 100 ps at 32
entries (it kept 12.8 ps in a trial at 48 entries). The nearest paths are now
the completion withdrawal on a flush, which compares ``rt_rob`` with the held
completion before the port register, and the address generator.
