s7: release 1.1, make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit ff7a815 with an empty build
folder and eight threads, with ``--record`` on both configurations, and ended
with exit status 0. It rebuilt revision A from synthesis and revision B by its
ECO on revision A's final database. Both final DEFs and revision A's final
netlist equal those of run g3 byte for byte.

.. code-block:: text

   targets: all 18 passed
   gating_share: PASS, 9,545 of 11,651 flops behind 175 clock gates (81.9%)
   equiv_rtl: PASS, the RTL is equivalent to release 1.0 (5751e81) register by register
   SIGNOFF PASS vsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   equiv_revb: PASS, build/vsq_revb/13_eco.v is equivalent to build/vsq/13_eco.v with scan_en free
   targets: all 23 passed
   SIGNOFF PASS vsq-revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The placement checks, the equivalence of the placed netlist to the RTL, the scan
shift simulation through all 16 chains (728 or 729 flops each) and the reset X
simulations passed on both revisions. The record check wrote 21 figures of each
revision to ``runs/signoff.csv`` instead of comparing them, and no locked folder
lay beside the clone, so the lock check had nothing to compare; ``make
release`` below compared both. The pin orders that ``make handoff`` wrote from
both final DEFs equal the committed ``doc/pin_order_a.txt`` and
``doc/pin_order_b.txt``.

=============================== ============== ============== ============== ==============
figure                          A, s6 (1.0)    A, s7 (1.1)    B, s6 (1.0)    B, s7 (1.1)
=============================== ============== ============== ============== ==============
power on the workload           57.718 mW      52.495 mW      57.8 mW        52.407 mW
setup slack, func SS            +56.1 ps       +46.4 ps       +28.8 ps       +33.3 ps
hold slack, func FF             +7.7 ps        +8.6 ps        +5.1 ps        +7.5 ps
setup slack, shift SS           +4.46 ns       +4.50 ns       +4.42 ns       +4.43 ns
IR drop VDD / VSS               1.27% / 1.34%  1.92% / 1.75%  1.35% / 1.33%  1.21% / 1.08%
clock skew (sign-off)           35.7 ps        50.7 ps        32.7 ps        51.0 ps
placed cells (sign-off)         75,134         73,361         75,473         73,263
synthesized cells               65,149         61,942         65,149         61,942
=============================== ============== ============== ============== ==============

The power by part, split by ``flow/power_parts.py`` from the sign-off's
per-instance reports, against release 1.0's (run g0):

================================ ========== ========== ==========
part (mW)                        A, g0      A, s7      B, s7
================================ ========== ========== ==========
macros by Liberty                21.697     21.694     21.705
macro adder of the limits        16.500     16.500     16.500
flops behind a clock gate        1.184      2.735      2.696
flops on the free clock          8.477      2.860      2.837
clock gates                      0.188      0.278      0.298
clock tree, root                 0.687      0.824      0.844
clock tree, leaves of the root   2.581      0.917      0.874
clock tree, behind gates         0.290      0.808      0.782
hold buffers                     0.428      0.772      0.783
repair buffers                   1.489      1.374      1.346
port buffers                     0.242      0.210      0.232
inverters                        0.796      0.806      0.773
other logic                      3.159      2.717      2.736
total                            57.718     52.495     52.407
================================ ========== ========== ==========

Revision A's worst ``VDD`` drop, 13.5 mV at a repair buffer in the channel
between the queue banks, passes the sign-off's 2% of the typical supply but is
over the 12.6 mV to which the specification also held release 1.0. Timing
through the macros rests on their typical-only Liberty derated by 10%, so its
margins are estimates, as are the macros' power and the drop near them.

``make release`` then ran ``signoff run --release`` on both configurations in
the same clone, updated to commit 481c322 (which adds the recorded figures and
two documentation commits in ``tools/``) and with the locked folder beside it,
one after the other, in about 50 minutes:

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry the release flag, and their lock and record checks passed.
``make handoff`` then wrote the views of both revisions from these layouts.
