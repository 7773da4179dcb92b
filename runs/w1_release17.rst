Run w1: sign-off of release 1.7's metal revisions
=================================================

Run w1 is a clean checkout of 9c8e388 on an empty build folder, eight threads,
the locked folder beside the clone::

   make signoff THREADS=8 CONFIG_M2="signoff/vsq_m2.toml --record" (and the same for the other three)

It rebuilt release 1.4's six layouts equal to run s13's digests (``make
check_layouts``), so run s13's sign-offs stand for them, built the four metal
revisions of release 1.7 (45 minutes for all layouts), and signed off revision
A's and revision B's. Revision B failed two checks, and the grade's route report
showed the same slew miss, so the run was stopped before the grade's sign-off,
the fix was mended (commit bb939b3), and the clone was updated to bb939b3. The
derivative, revision B and the grade were then signed off in the same clone with
``make signoff_vsq48_m2``, ``signoff_b_m2`` and ``signoff_1ghz_m2``, each with
``--record``. At bb939b3 revision A's fix gives the same edit as at 9c8e388 and
its final DEF the same digest (rebuilt in the working folder), and the
derivative's final DEF and netlist rebuilt equal to those of the first pass, so
revision A's first sign-off stands for bb939b3. ``runs/w1_m2_layouts.sha256``
holds the four final layouts' digests at bb939b3.

Revision B's first sign-off
---------------------------

::

   SIGNOFF FAIL vsq-revb-m2 (not signed off): 27 passed; failed: frozen, electrical
   fail slew/func/SS: 19 pins over; worst spare_4_2_aoi22x1_5/A2 0.3245 ns (at most 0.32)
   fail layer/V6: 1 changes: u_stores._0591_ (VIA67 gone from 122.64 87.76)
   fail layer/M7: 1 changes: u_stores._0591_ (VIA67 gone from 122.64 87.76)

The 19 pins lie on ``hold_tag_q[0]``'s QN net, which drives eight ``AOI22`` of
release 1.4's fix in two clusters. Its slew at SS was 315.5 ps at ``15_m1``,
4.5 ps under the limit; the new wiring beside it raised its wire capacitance
from 11.24 to 12.34 fF and its slew to 328.9 ps. ``u_stores._0591_``
(``complete_q[14]``'s QN) had a via to M7, and the fix had joined it, so its
route on M2 to M6 removed that via. The fix now joins no net with wiring on M7
or above, and puts the spare loads of a net within 10 ps of the slew limit
behind a spare ``BUFx2`` (``spare_5_3_bufx2_1`` in revision B). Revision B then
routed with no violation in the stage's report, and the sign-off's electrical
and frozen checks passed alone on it, and on the grade, before the whole
sign-offs.

Sign-off
--------

::

   check_layouts: PASS, the six shipping layouts equal runs/s13_layouts.sha256 byte for byte
   SIGNOFF PASS vsq-m2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq48-m2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsq-revb-m2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack    setup/func/SS  0.040344 ns (vsq-m2), 0.033361 ns (vsq-revb-m2), 0.042726 ns (vsq48-m2)
   mutants  all 29 of 30 (vsq-m2, vsq-revb-m2), 28 of 30 (vsq48-m2); control 20 of 20

The grade's sign-off finished after the release's records were committed::

   SIGNOFF PASS vsq-1ghz-m2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack    setup/func/SS  0.013252 ns at 1,000 ps (+12.4 ps in release 1.4); hold/func/FF 0.008187 ns
   goals    power_mw 56.838 (at most 60.8); mutants 29 of 30

``--record`` wrote the figures of all four sign-offs to ``runs/signoff.csv``.

.. list-table:: Sign-off figures, corner SS unless named
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - derivative
   * - setup, 1,111 ps
     - +40.3 ps (+40.5 in release 1.4)
     - +33.4 ps (+33.5)
     - +42.7 ps (+42.7 in release 1.6)
   * - hold at FF
     - +8.6 ps
     - +7.7 ps
     - +3.3 ps (+3.4)
   * - scan shift setup, 10 ns
     - +4.45 ns
     - +4.49 ns
     - +4.44 ns
   * - workload power at TT
     - 52.59 mW
     - 52.62 mW
     - 52.98 mW (goal 53.0)
   * - worst static drop
     - 9.58 mV VSS
     - 7.01 mV VSS
     - 8.10 mV VSS
   * - coverage; mutants
     - 99.8%, 99.4%; 29 of 30
     - 99.8%, 99.4%; 29 of 30
     - 99.8%, 99.4%; 28 of 30
   * - frozen table
     - 11 of 11, against ``14_spare``
     - 11 of 11, against ``14_spare``
     - 11 of 11, against ``13_eco``

Own checks
----------

``make signoff_*_m2`` ran the own checks of each final netlist: the equivalence
proof with the mended RTL (and the 48-entry one), the scan shift through all 16
chains, the reset X simulations (revision A and the derivative), the target
report, and the fault and long-vector runs on the netlist: the four new runs,
E1's and E2's and the two long-vector runs on revisions A, B and the grade, and
all 21 of the derivative's runs on its netlist. All passed; the target report
gives the placed count as open under ``targets-cells`` (73,481 in revision A,
73,109 in revision B, 72,709 in the grade, 77,882 in the derivative) and passes
every other target. ``make test_m2_fix`` refused the edit against release 1.4's
synthesis.

Not run
-------

The release bars (``make release``) of the four configurations were not run in
this release.

Hand-off
--------

``make handoff`` ran in the same clone after the four sign-offs and wrote the
views of the four metal revisions into ``handoff_m2`` of each build folder::

   pin order: equal to doc/pin_order_vsq48.txt
   pin order: equal to doc/pin_order_a.txt
   pin order: equal to doc/pin_order_b.txt   (revision B and the grade)
