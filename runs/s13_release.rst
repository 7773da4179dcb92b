Run s13: release 1.4 from a clean checkout
==========================================

The three bases were built and signed off from a clean checkout of commit 1301813
with ``--record`` (``make signoff_a signoff_b signoff_1ghz``), in 68 minutes with
the locked folder beside the clone. The clone was then updated to 0c985f2, whose
changes since 1301813 touch no base stage, and the three metal revisions were
built on the bases and signed off with ``--record`` (``make signoff_a_m1
signoff_b_m1 signoff_1ghz_m1``). The final DEFs of the bases equal those of runs
v1, v3 and v4 byte for byte.

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-revb-m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-1ghz-m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check writes the figures in a run with ``--record`` and compares
nothing, hence its N/A. The frozen tables of the metal revisions passed 11 of 11
items (base layers, ports, pins, pin order, outline, and V6, M7, V7, M8, V8 and
M9), with no cell added, removed, moved or resized, and 55, 54 and 54 nets
rerouted.

At 1301813 the bases' own checks failed: the clock-gating share counted the 64
spare flops as flops clocked from a data net, and the scan shift simulation
stopped at its count of the chains (11,651 of 11,715 scan flops). Neither is a
fault of the layout: the spare flops wait outside the chains with their clock
tied. Commits 495aae5 and 0062809 set such flops apart, each with a planted case
that must still fail. At 0c985f2 the bases' own checks (``make checks``,
``checks_revb``, ``checks_grade``) and the metal revisions' (``checks_m1_a``,
``checks_m1_b``, ``checks_m1_1ghz``, run by ``make signoff_*_m1``) passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - A base
     - A metal
     - B base
     - B metal
     - grade base
     - grade metal
   * - setup at SS
     - +41.9 ps
     - +40.5 ps
     - +32.5 ps
     - +33.5 ps
     - +14.5 ps
     - +12.4 ps
   * - hold at FF
     - +8.6 ps
     - +8.6 ps
     - +7.7 ps
     - +7.7 ps
     - +8.2 ps
     - +8.2 ps
   * - power on the workload, TT
     - 52.59 mW
     - 52.59 mW
     - 52.61 mW
     - 52.62 mW
     - 56.83 mW
     - 56.84 mW
   * - worst static drop
     - 9.58 mV
     - 9.58 mV
     - 7.01 mV
     - 7.01 mV
     - 6.28 mV
     - 6.28 mV
   * - bench runs (sign-off), slowest run
     - 12, 31,876 cycles
     - 12, 22,325 cycles
     - 12, 31,876 cycles
     - 12, 22,325 cycles
     - 12, 31,876 cycles
     - 12, 22,325 cycles

The slowest locked run is ``test=random`` seed 2, which meets fault E2 and runs
faster on the patched RTL. The mutant draws left the same two survivors in the
bases and the metal revisions.

Run s14: ``make release`` in the same clone, at d3c1692 with s13's records, with the
locked folder beside it. Its first call stopped in the first configuration when
the machine's disk filled, after the lock check and with no verdict (a Python
error, ``No space left on device``); old build folders outside the project were
removed, and the second call judged the metal revisions first::

   SIGNOFF PASS vsq-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-revb-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-1ghz-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The call was then stopped, so the release bars of the three bases were not run
for release 1.4; their whole sign-offs passed in s13.
