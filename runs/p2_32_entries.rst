p2: 32 entries, before the timing restructure
=============================================

The same flow on the RTL of 17:25 with ``SQ_ENTRIES`` = 32 (commit 49476cd
plus the parameter change).

.. code-block:: text

   worst slack max -271.5
   tns max -21019.3

Synthesis gave 64,272 cells (11,271 registers). Its layout estimate missed the
clock by 345 ps on the address generator (``gen_addr0[1]`` to
``gen_addr0[47]``).

Synthesis judged the address generator out of reach and then aimed every other
path at the missed period, so placement was worse than p1 although the queue
shrank. The worst placed paths were the generator (-271 ps) and the
coalescer's mask-buffer eviction into its admission bookkeeping (-257 ps, about
50 cells deep).

Two RTL changes followed. The sequencer writes virtual addresses into a
two-entry queue and translates them a cycle later, with split adders for the
page offset and page number. The coalescer registers its eviction choice as a
line one-hot, works on one-hot targets, keeps its input queue as a ring and
lets ``wo_take`` select only between precomputed next states.

Only 4,500 cells went with the 16 entries. The queue and search arrays are not
where the design exceeds its planned size.
