Run v5: the metal fix on the three bases
========================================

The stage ``15_m1`` (``eco/m1/layout.mk``) made the fix of E1 and E2 on the spare
cells of each base (runs v1, v3 and v4), and the sign-off's groups judged each
result: frozen, structure, routing and antenna, then slack, electrical and
clocks. The whole sign-off of each metal revision is run s13.

The first version of the tool chose, among the nets that carry a kill signal,
the one nearest the gate. In the grade it gave a new pin to the root net of
``kill[15]``, which has 29 ps of setup slack on the grade's worst
``cmp_segment`` path, and the flow's worst setup slack fell from +15.2 to
+12.1 ps. The tool now reads each net's slack in the base (``eco/m1/slack.tcl``)
and joins a net under 100 ps only where no other carries the signal. The grade's
flow reading is then +14.1 ps. A first route that left the held nets' own wiring
attached beside their special copies gave 800,798 cut shorts; the wiring is now
detached during the route.

.. list-table:: Metal revisions against their bases
   :header-rows: 1

   * - figure
     - A
     - B
     - grade
   * - spare cells used, nets changed, pins moved off a net
     - 19, 55, 3
     - 19, 54, 3
     - 19, 54, 3
   * - clusters used
     - 4_3, 5_3, 4_2
     - 4_2, 5_3, 4_3
     - 4_2, 5_3, 4_3
   * - Manhattan distance from a spare to the nets it joins
     - 0.5 to 41.8 um, one spare-to-spare net 60.6 um
     - 0.5 to 55.5 um
     - 0.4 to 43.4 um
   * - layers with changed shapes
     - V1 to M6
     - V1 to M6
     - V1 to M6
   * - cells added, removed, moved, resized (frozen table)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - equivalence to the patched RTL's synthesis
     - equal, 20 s
     - equal, 17 s
     - equal, 15 s
   * - setup at SS, sign-off, base then fix
     - +41.9, +40.5 ps
     - +32.5, +33.5 ps
     - +14.5, +12.4 ps
   * - hold at FF, sign-off, base then fix
     - +8.6, +8.6 ps
     - +7.7, +7.7 ps
     - +8.2, +8.2 ps
   * - worst setup slack, flow, base then fix
     - +35.5, +35.5 ps
     - +35.3, +34.7 ps
     - +15.2, +14.1 ps
   * - fixed paths, setup at SS (flow): ``hold_q``, ``cfg_idle_q``, ``cfg_merge_q``
     - +338.8, +327.1 to +345.1, +357.8 ps
     - +263.3, +270.6 to +277.0, +291.4 ps
     - +184.5, +145.8 to +155.5, +90.6 ps
   * - fixed paths, hold at FF (flow): ``hold_q``, ``cfg_idle_q``
     - +40.5, +99.5 or more ps
     - +48.9, +94.8 or more ps
     - +48.9, +112.0 or more ps

The masks that change are the metal and via layers from V1 to M6: in revision A,
M2 gains 48 shapes (345,850 to 345,898), M6 9 (19,351 to 19,360), and V6, M7, V7,
M8, V8 and M9 keep every shape, as the frozen table of each metal configuration
holds. Only the listed nets have new wiring in any base (``eco/m1/compare.py``).

The grade's worst path at sign-off is its base's, from ``rt_rob[0]`` to
``cmp_valid_q``, and touches no changed net. Its 2.1 ps loss comes from the
reference register of the port budgets, as in run v2: ``u_seq.aq_offset0[51]``
at 268.3 ps of clock latency against ``u_seq.out_segment[2]`` at 265.9 ps in the
base. Clock arrivals moved by up to 1 ps between the base's and the metal
revision's clock reports. The router's own check, ``drt::check_drc`` on the whole
layout and the antenna check found nothing in any base.

The own checks of each metal revision (``make checks_m1_a``, ``checks_m1_b`` and
``checks_m1_1ghz``) passed on these layouts: the netlist proved equal to the
patched RTL, the scan shift through the 16 chains, the four-state reset
simulation of the patched RTL on revision A, the target reports (18, 23 and 23
targets), and ``test=config_reuse`` and ``test=inval_flush`` on each final
netlist in four states.

Checks seen to fail: ``make test_m1_fix`` moves one spare of revision A's base
out of its cluster and the tool refuses it; ``make test_m1_compare`` leaves one
changed net off the list and the comparison fails on exactly that net. A copy of
the tool with the select polarities swapped was refused by its own simulation
check, and the unfixed base against the patched RTL was found not equivalent;
those two copies are not kept.
