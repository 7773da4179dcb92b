g0: release 1.0's workload power by part
========================================

Release 1.0 (commit a0eeba5, whose layout equals that of 8851809) was rebuilt
from synthesis to the routed repair in a clone of its own with six threads, and
the sign-off's power check ran alone on that layout (``signoff run --only
power``). It gave 57.718 mW, the figure of run s6. ``flow/power_parts.py``
splits the per-instance report, and ``flow/gating_share.py`` tells the gated
flops from the others.

.. code-block:: text

   PASS  power        3 of 3 items passed, 515 s
   figures: power_mw=57.718
   gating_share: PASS, 4,754 of 11,651 flops behind 98 clock gates (40.8%)

================================ ======== =========
part                             cells    mW
================================ ======== =========
macros by Liberty                11       21.697
macro adder of the limits        11       16.500
flops behind a clock gate        4,754    1.184
flops on the free clock          6,897    8.477
clock gates                      98       0.188
clock tree, root                 37       0.687
clock tree, leaves of the root   361      2.581
clock tree, behind gates         279      0.290
hold buffers                     4,928    0.428
repair buffers                   3,725    1.489
port buffers                     1,307    0.242
inverters                        12,782   0.796
other logic                      39,966   3.159
total                                     57.718
================================ ======== =========

The flops on the free clock draw 1.23 uW each and those behind a gate 0.25 uW.
By unit they lie in the coalescer (3.12 mW), the sequencer (2.70 mW), the
extractor (0.82 mW), the store table (0.73 mW), each search unit (0.39 mW), the
queue (0.24 mW) and the L1 writer (0.09 mW). The report gives one figure an
instance, so a flop's clock-pin power is not told from its data power. Glitches
are left out, and the macros' power is their typical Liberty plus 1.5 mW each,
an estimate.
