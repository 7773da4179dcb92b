Runs y4 to y7: sign-off and release of the 48-entry derivative
===============================================================

Run y4 signed off the derivative in the working folder, with its own checks
(``make checks_vsq48``), on the layout that ``make vsq48_layout`` built from the
flow of commit 27250b5. Every check passed but the record check, which fails
without a row of the configuration in ``runs/signoff.csv`` and writes one only
with ``--record``.

Run y5 is ``make signoff`` from a clean checkout of e720bad with
``CONFIG_VSQ48="signoff/vsq48.toml --record"``, eight threads, the locked folder
beside the clone. It built the six shipping layouts from synthesis, found their
final DEFs and netlists equal to run s13's digests, so run s13's sign-offs stand
for them, then built the derivative from synthesis, ran its own checks and its
whole sign-off, in 37 minutes::

   check_layouts: PASS, the six shipping layouts equal runs/s13_layouts.sha256 byte for byte
   make signoff: the six shipping layouts equal run s13's, whose sign-offs stand for them
   SIGNOFF PASS vsq48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's final DEF and netlist equal run y4's byte for byte.

.. list-table:: Sign-off figures, corner SS unless named
   :header-rows: 1

   * - figure
     - vsq48 (y5)
     - revision A base (s13)
   * - setup, 1,111 ps
     - +84.7 ps, ``u_coal.in_head_q[0]`` to ``u_coal.slot_line_q[37]``
     - +41.9 ps
   * - hold at FF
     - +8.9 ps, ``u_extract.desc_nf[39]`` to ``desc_nf[42]`` (scan input)
     - +8.6 ps
   * - scan shift setup, 10 ns
     - +4.49 ns
     - +4.45 ns
   * - output setup, the worst port budget
     - +177.8 ps, ``l1_addr[17]``
     -
   * - port skew of the port registers
     - 30.7 ps of 55.6 allowed
     -
   * - clock slew at TT
     - 43.4 ps of 60 allowed
     -
   * - worst static drop
     - 7.82 mV on VSS (1.12%), 6.85 mV on VDD (0.98%)
     - 9.58 mV on VSS
   * - workload power at TT
     - 53.33 mW, macros 38.21 mW
     - 52.59 mW, macros 38.19 mW
   * - coverage, lines and branches
     - 99.8%, 99.4% (99.6%, 99.2% by the locked runs)
     -
   * - mutants
     - 28 of 30, control 20 of 20 (27 of 30 by the locked runs)
     - 27 of 30
   * - synthesized cells, without macros
     - 69,337
     - 62,305
   * - die area
     - 29,788 um2, at its goal
     - 27,716 um2
   * - DRC, LVS
     - clean
     - clean

Own checks of y5: the floorplan check (outline 2:1, 42.9% at the floorplan, the
macro row and bank pair, pins per interface, M7 stripes, 16 chains of 787 to 788
flops with the 72 tied spare flops left out), the placement checks with both
SDCs, the final netlist proved equal to the derivative's RTL, the scan shift
through all 16 chains, the reset X simulations on the RTL and the netlist, the
target report (18 targets, 80,011 placed cells against the planned 81,789), the
gating share (10,425 of 12,598 flops behind 191 gates) and the fifteen runs on the
final netlist.

Power by part
-------------

``make power_parts`` on the sign-off's per-instance report of each layout (mW):

.. list-table::
   :header-rows: 1

   * - part
     - vsq48 (y5)
     - revision A base (s13)
   * - register-file macros with the limits' 1.5 mW each
     - 38.21
     - 38.19
   * - flops behind a clock gate, on the ungated clock
     - 2.75, 2.92
     - 2.70, 2.84
   * - clock gates and tree
     - 3.07
     - 2.91
   * - hold, repair and port buffers
     - 0.74, 1.38, 0.24 (4,855, 3,454 and 1,323 cells)
     - 0.78, 1.32, 0.23 (5,501, 3,262 and 1,312 cells)
   * - inverters and other logic
     - 0.90, 3.13
     - 0.83, 2.79
   * - total
     - 53.33
     - 52.59

The rise of 0.74 mW is the larger queue's logic, flops and tree; the macros draw
the same. Revision A's split comes from run s13's report of its base, which the
script now reads with the spare cells as a part of their own.

Release bars (y6)
-----------------

``make release`` ran in y5's clone, updated to 7af8c29 (documents only since
e720bad), with the locked folder beside it, the derivative first and then the
three bases, whose release bars release 1.4 had not run::

   SIGNOFF PASS vsq48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the derivative's mutants count by the locked runs alone, 27
of 30 (90%, bar 85%), and its line and branch coverage 99.6% and 99.2%. The same
call then failed the metal revisions of revisions A and B, and was stopped in the
grade's, for want of the patched sources and their synthesis that their
configurations read::

   SIGNOFF FAIL vsq-m1 (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record; ...
     fail files: 11 named files do not exist: build/m1/src/rtl/vsq_clock_gate.sv, ...

``make signoff`` builds those files only when it signs the metal revisions off
again, and y5 kept run s13's sign-offs. ``make release`` now builds them first
(commit bfc4cc9). In the same clone, updated to bfc4cc9, ``make m1_sources
m1_synth`` and the release target's three sign-off commands for the metal
revisions then gave SIGNOFF PASS for the metal revisions of revision A
(``vsq-m1``), revision B (``vsq-revb-m1``) and the grade (``vsq-1ghz-m1``), 30
checks passed each, and the call's exit status 0. That log was not kept, so
its lines are not quoted here; run y7 repeats the whole release target in one
call on a fresh build folder.

Run y7: make signoff, make release and make handoff on a fresh build folder
---------------------------------------------------------------------------

Run y7 is a clean checkout of bfc4cc9 on an empty build folder, eight threads,
the locked folder beside the clone, with ``make signoff`` (without
``--record``, so that the record check compares the derivative's figures with
run y5's row), then ``make release`` and ``make handoff`` in the same clone.
``make signoff`` took 30 minutes, ``make release`` 2 hours 8 minutes and
``make handoff`` under a minute, each with exit status 0::

   check_layouts: PASS, the six shipping layouts equal runs/s13_layouts.sha256 byte for byte
   make signoff: the six shipping layouts equal run s13's, whose sign-offs stand for them
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vsq48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS vsq48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-revb-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsq-1ghz-m1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   pin order: equal to doc/pin_order_vsq48.txt
   pin order: equal to doc/pin_order_a.txt
   pin order: equal to doc/pin_order_b.txt
   pin order: equal to doc/pin_order_b.txt

The first four lines are ``make signoff``'s, the next seven ``make release``'s
in its order, the last four ``make handoff``'s (the derivative, then the metal
revisions of revision A, revision B and the grade). The derivative's own checks
passed as in y5 (placement, equivalence, scan shift of 12,874 bits through 16
chains, reset X simulations, targets, gating share, the fifteen runs on its
final netlist), and its figures equal y5's: setup +84.7 ps, hold +8.9 ps,
53.331 mW, 69,337 synthesized cells. At the release bars the derivative's
mutants count by the locked runs alone: 27 of 30 (90%, bar 85%) and 20 of 20 in
control logic, lines 99.6% and branches 99.2%, as in y6. The tool row of
``signoff/pending`` was tried again with the sign-off command of this machine
(version 1.6d): its bench check still takes twelve runs at most and runs no
further bench, so the row stays.
