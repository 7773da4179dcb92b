s9: release 1.2, make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit ad29267 with an empty build
folder and eight threads, with ``--record`` on both configurations, and ended
with exit status 0. It rebuilt revision A from synthesis and revision B by its
ECO on revision A's final database. Both final DEFs and revision A's final
netlist equal those of run t11 byte for byte.

.. code-block:: text

   check_place: PASS
   equiv: PASS, build/vsq/6_place.v is equivalent to the RTL
   equiv_rtl: PASS, the RTL is equivalent to commit 481c322 register by register
   scan: 16 chains of 728 to 729 flops, 11651 in all, 3 inverting
   scan: PASS, 16 chains, 11933 bits shifted out as sent
   xcheck: PASS, 13 control outputs known in each of 303 cycles from edge 3
   targets: all 18 passed
   gating_share: PASS, 9,545 of 11,651 flops behind 175 clock gates (81.9%)
   SIGNOFF PASS vsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   equiv_revb: PASS, build/vsq_revb/1_strip.v is equivalent to build/vsq/13_eco.v with scan_en free
   equiv_revb: PASS, build/vsq_revb/13_eco.v is equivalent to build/vsq/13_eco.v with scan_en free
   targets: all 23 passed
   SIGNOFF PASS vsq-revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Two earlier starts of this run did not finish, and neither is a release run.
s9a, at commit 27ce376, was stopped during revision A's sign-off, after its own
checks had passed, when revision B's clock tree was changed (commit 1115dd6,
run t10). s9b, at commit 1115dd6, was stopped once revision A's sign-off had
failed its electrical check on three unbuffered input ports; run t11 records
that failure and its fix (commit ad29267).

The record check wrote 21 figures of each revision to ``runs/signoff.csv``
instead of comparing them, and no locked folder lay beside the clone, so the
lock check had nothing to compare; ``make release`` (run s10) compared both.
``make handoff`` then wrote the views of both revisions, and the pin orders that
it wrote from the final DEFs equal the committed ``doc/pin_order_a.txt`` and
``doc/pin_order_b.txt`` (the clone's working tree stayed clean).

Excerpts of the sign-off reports:

.. code-block:: text

   vsq       setup/func/SS  0.040732 ns (at least 0), rt_rob[2] to u_stores.cmp_valid_q$_SDFFE_PP0P_/D
   vsq       hold/func/FF   0.008587 ns (at least 0), u_seq.out_data[117]$_DFFE_PP_/QN to u_seq.out_data[114]$_DFFE_PP_/SI
   vsq       drop/VDD       1.2646 % (at most 1.8), 8.85 mV at clkbuf_leaf_0_clk (99.954, 60.75)
   vsq       drop/VSS       1.3693 % (at most 1.8), 9.58 mV at clkbuf_leaf_0_clk (99.954, 61.02)
   vsq       figures: power_mw=52.59 setup_slack_ns=0.040732 hold_slack_ns=0.008587 synth_cells=62305
   vsq-revb  setup/func/SS  0.030436 ns (at least 0), rt_rob[2] to u_stores.cmp_valid_q$_SDFFE_PP0P_/D
   vsq-revb  hold/func/FF   0.007652 ns (at least 0), u_l1out.out_data_q[362]$_DFF_P_/QN to u_l1out.out_data_q[366]$_DFF_P_/SI
   vsq-revb  drop/VDD       0.89971 % (at most 1.8), 6.3 mV at rebuffer17742 (101.763, 65.07)
   vsq-revb  drop/VSS       1.0009 % (at most 1.8), 7.01 mV at clkbuf_leaf_39_clk (101.304, 64.8)
   vsq-revb  figures: power_mw=52.612 setup_slack_ns=0.030436 hold_slack_ns=0.007652 synth_cells=62305

=============================== ============== ============== ============== ==============
figure                          A, s7 (1.1)    A, s9 (1.2)    B, s7 (1.1)    B, s9 (1.2)
=============================== ============== ============== ============== ==============
power on the workload           52.495 mW      52.590 mW      52.407 mW      52.612 mW
setup slack, func SS            +46.4 ps       +40.7 ps       +33.3 ps       +30.4 ps
hold slack, func FF             +8.6 ps        +8.6 ps        +7.5 ps        +7.7 ps
setup slack, shift SS           +4.50 ns       +4.45 ns       +4.43 ns       +4.49 ns
IR drop VDD                     13.5 mV        8.85 mV        8.45 mV        6.30 mV
IR drop VSS                     12.2 mV        9.58 mV        7.59 mV        7.01 mV
power in the bank channel       1.085 mW       0.817 mW       0.816 mW       0.894 mW
clock skew, all sinks, SS (own) 68.0 ps        61.6 ps        78.8 ps        46.7 ps
hold buffers (DEF count)        5,139          5,501          5,141          5,246
placed cells (own)              73,372         72,265         73,274         71,893
synthesized cells               61,942         62,305         61,942         62,305
=============================== ============== ============== ============== ==============

The power by part, split by ``flow/power_parts.py`` from the sign-off's
per-instance reports:

================================ ========== ========== ========== ==========
part (mW)                        A, s7      A, s9      B, s7      B, s9
================================ ========== ========== ========== ==========
macros by Liberty                21.694     21.685     21.705     21.688
macro adder of the limits        16.500     16.500     16.500     16.500
flops behind a clock gate        2.735      2.699      2.696      2.698
flops on the free clock          2.860      2.842      2.837      2.807
clock gates                      0.278      0.279      0.298      0.294
clock tree, root                 0.824      0.988      0.844      1.007
clock tree, leaves of the root   0.917      0.850      0.874      0.906
clock tree, behind gates         0.808      0.796      0.782      0.869
hold buffers                     0.772      0.781      0.783      0.766
repair buffers                   1.374      1.322      1.346      1.272
port buffers                     0.210      0.232      0.232      0.202
inverters                        0.806      0.829      0.773      0.818
other logic                      2.717      2.788      2.736      2.786
total                            52.495     52.590     52.407     52.612
================================ ========== ========== ========== ==========

The channel's power (``make channel_power``) sums the per-instance power of the
ir check over the channel between the banks (A: x 99.0 to 113.1 um, B: x 90.6 to 104.6 um, both
y 54 to 82 um); s7's figures are those of runs t2 and t6. Revision A's worst
nodes of both rails lie at the clock tree's BUFx24 leaf buffer at the channel's
west edge, at the height of the new M8 pair. Revision B's setup margin lies
0.4 ps above the release's +30 ps, since its power recovery spends slack down to
that bar in the flow's reading (+31.9 ps in the flow's report). Timing through
the macros rests on their typical-only Liberty derated by 10%, so its margins
are estimates, as are the macros' power and the drop near them.
