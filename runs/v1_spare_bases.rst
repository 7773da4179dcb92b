Runs v1 to v4: the spare-cell bases
===================================

The stage ``14_spare`` (``flow/spare.tcl``, plan in ``flow/spare_plan.tcl``) laid
32 clusters of 34 spare cells and 128 tie cells into the free sites of release
1.3's final layouts (stage ``13_eco``) of revision A, revision B and the 1 GHz
grade, with every placed cell locked. Each base was then judged by the whole
sign-off in the working tree, one run at a time, with the frozen table against its
release 1.3 layout.

Run v1 (revision A) gave SIGNOFF PASS, 29 checks. The frozen table counted 1,216
cells added and none removed, moved or resized.

Run v2 (revision B, first base) gave SIGNOFF PASS, but at +28.1 ps of setup at SS,
under the project's bar of +30 ps. The failing path is release 1.3's worst, from
``rt_rob[2]`` through its port buffer to ``u_stores.cmp_valid_q``, with the same
cells and delays to the picosecond. The difference is in the launch reference: the
port budgets count from the register nearest the mean clock arrival, which was
``u_l1out.out_data_q[331]`` at 0.2811 ns in release 1.3 and became
``u_seq.g_page[2].ppn[21]`` at 0.2834 ns::

  release 1.3   0.6110    0.8921 v input external delay   ...   0.0304   slack (MET)
  base, v2      0.6110    0.8944 v input external delay   ...   0.0281   slack (MET)

The router had moved the wiring of 134 nets of release 1.3 to reach the new pins,
three of them clock leaf nets; the flow's own clock report gave the same mean
arrival (281.2 ps) before and after, so the change is within the sign-off's choice
of reference register. The cause was not isolated further. Routing the tie nets
with every other net held was tried and refused: 14 spare pins had no access point
under the wires of release 1.3. The fix kept is a threshold swap of the same
footprint, after the spare cells are routed, on every path under the routed
repair's margin plus 4 ps in the flow's reading (``spare_setup_margin``). It
changes neither a place nor a wire. Revision B took one swap, ``remap10255``
(``AO21x1`` to SLVT) on that path, and run v3 read +32.5 ps. Revision A took none,
so its base is the layout of v1. The grade took 43, and run v4 read +14.5 ps.

.. list-table:: Bases against release 1.3 (run s11), sign-off figures
   :header-rows: 1

   * - figure
     - A, 1.3 (s11)
     - A base (v1)
     - B, 1.3 (s11)
     - B base (v3)
     - grade, 1.3 (s11)
     - grade base (v4)
   * - verdict
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 30 checks
     - PASS
     - PASS, 30 checks
   * - setup at SS
     - +40.7 ps
     - +41.9 ps
     - +30.4 ps
     - +32.5 ps
     - +8.8 ps
     - +14.5 ps
   * - hold at FF
     - +8.6 ps
     - +8.6 ps
     - +7.7 ps
     - +7.7 ps
     - +8.2 ps
     - +8.2 ps
   * - scan shift, setup at SS
     - +4.45 ns
     - +4.45 ns
     - +4.49 ns
     - +4.49 ns
     - +4.50 ns
     - +4.50 ns
   * - power on the workload, TT
     - 52.59 mW
     - 52.59 mW
     - 52.61 mW
     - 52.61 mW
     - 56.83 mW
     - 56.83 mW
   * - worst static drop
     - 9.58 mV
     - 9.58 mV
     - 7.01 mV
     - 7.01 mV
     - 6.28 mV
     - 6.28 mV
   * - cells added, removed, moved, resized (frozen table)
     -
     - 1,216, 0, 0, 0
     -
     - 1,216, 0, 0, 1
     -
     - 1,216, 0, 0, 43
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean

The spare cells add 1.5% to the placed cells and no measurable power at the
workload: their inputs are tied low and nothing toggles. Run v2 stands as the
record of the miss. Each base passed the sign-off's ``equiv`` and ``rtl`` checks
against release 1.3's synthesized netlist and RTL. The project's own scripts were
not run on these layouts in v1 to v4; ``make signoff`` runs them.
