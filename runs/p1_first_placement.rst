p1: first placement at 48 entries
=================================

The first synthesis and placement of the whole block ran on the RTL of the
working tree between commits 4f1fc9f and 7acba21 (48 queue entries), through
the flow's stages up to global placement with scan stitched, at SS with the
functional constraints and an ideal clock.

.. code-block:: text

   cells 68,756 (12,083 registers) after synthesis; 72,519 placed without taps
   die 241.92 x 120.96 um, core 239.76 x 118.80 um, 43.03% at floorplan
   worst slack max -108.1   tns max -16.5 ns   286 failing endpoints

The failing paths fell into three groups. ``l1_ready`` reached the coalescer's
write-out order list through ``wo_take`` in the same cycle (-108 ps, 166
endpoints), which also breaks the rule that a ready input only enables its
output register. The sequencer's address step (``gen_addr0`` to itself,
``gen_step`` to ``gen_addr1``, -63 ps) was one cycle deep. The coalescer's idle
counters and input word followed the open-line flags (-39 ps).

The placed cell count was 45% over the planned 50,000. The sizing rule of the
specification sets ``SQ_ENTRIES`` to the even value that brings the placed
design nearest 50,000, which is the lower bound of 32, so the next run used 32
entries.
