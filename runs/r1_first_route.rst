r1: first routed layout
=======================

The first pass through the clock tree, global and detailed routing and fill ran
on the working tree of 17:30 (48 queue entries, the coalescer before its control
restructure), and a sign-off run of its timing and layout groups judged
``11_final``.

.. code-block:: text

   setup/func/SS | -0.037442 ns (at least 0), u_coal.open_q[29] to u_coal.order_q[111];
                   182 of 25692 endpoints miss, by 4.772 ns in all
   drop/VDD      | 7.6233 % (at most 2), 53.4 mV at u_coal.u_mask.u_mem
   drop/VSS      | 7.4016 % (at most 2), 51.8 mV at u_stq.u_bank0.u_mem

Placement, macros, grid, routing (0 router violations), clocks (22.3 ps of
skew), electrical, constraints and exceptions passed. Hold at FF was +2.4 ps.

Two flow faults were found on the way. The stage reports had timed with no wire
parasitics, because extraction alone hands the timer nothing, so every stage now
writes its SPEF and reads it back. Stitching had left 16 buffers and tie cells
on the old scan-output nets, which detailed placement now removes.

The setup miss was the coalescer's 36-level path from the open-line flags into
the write-out order, which the restructure of the coalescer (run p3) removed.
The IR drop is analysed in r2.
