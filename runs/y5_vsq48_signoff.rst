Runs y4 to y6: sign-off and release of the 48-entry derivative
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
