Run z1: sign-off and release of the derivative's release 1.6 layout
===================================================================

Run z1 is a clean checkout of bc47293 on an empty build folder, eight threads,
the locked folder beside the clone, with these calls in order::

   make signoff THREADS=8 CONFIG_VSQ48="signoff/vsq48.toml --record"   28 min
   make release THREADS=8 RELEASE_NAMES=vsq48                          16 min
   make bench_vsq48; make test_bench_long_vector; make bench_m1
   make bench_m1_netlist NETLIST=build/<each>/15_m1.v M1_EXPECT=pass   (vsq, vsq_revb, vsq_1ghz)
   make handoff THREADS=8

Its final DEF and netlist of ``vsq48`` equal run x24's byte for byte.

Sign-off
--------

::

   check_layouts: PASS, the six shipping layouts equal runs/s13_layouts.sha256 byte for byte
   make signoff: the six shipping layouts equal run s13's, whose sign-offs stand for them
   SIGNOFF PASS vsq48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals    power_mw  52.982 (at most 53)
   slack    setup/func/SS  0.042682 ns, u_coal.in_head_q[1]$_SDFF_PP0_/QN to u_coal.slot_line_q[34]$_DFFE_PP_/D
   slack    hold/func/FF   0.003386 ns, lq0_tag[2] to u_search0.query_tag_q[2]$_DFF_P_/D
   ir       drop/VSS  1.1569 % (at most 1.8), 8.1 mV at clkbuf_leaf_107_clk (58.212, 57.24)
   clocks   port_skew/func/SS/clk  0.021206 ns (at most 0.05555); slew/func/TT 37.997 ps (at most 60)

The own checks of ``make signoff_vsq48`` passed: the floorplan and placement
checks, the final netlist proved equal to the derivative's RTL, the scan shift
through all 16 chains (12,874 bits), the reset X simulations on the RTL and the
netlist, the target report (77,882 placed cells against the planned 81,789, SLVT
0%, the M7 third, pins per edge), the gating share (10,425 of 12,598 flops behind
191 gates) and the seventeen bench runs on the final netlist. ``--record`` wrote
the derivative's 22 figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures, corner SS unless named
   :header-rows: 1

   * - figure
     - z1
     - y5 (release 1.5)
   * - setup, 1,111 ps
     - +42.7 ps
     - +84.7 ps
   * - hold at FF
     - +3.4 ps, an input port's register
     - +8.9 ps
   * - scan shift setup, 10 ns
     - +4.44 ns
     - +4.49 ns
   * - worst output setup
     - +128.6 ps, ``l1_addr[17]``
     - +177.8 ps
   * - port skew; clock slew at TT
     - 21.2 of 55.6 ps; 38.0 of 60 ps
     - 30.7 ps; 43.4 ps
   * - worst static drop
     - 8.10 mV VSS (1.16%), 6.85 mV VDD
     - 7.82 mV VSS, 6.85 mV VDD
   * - workload power at TT
     - 52.98 mW, macros 38.21 mW, clock 3.05 mW
     - 53.33 mW, macros 38.21 mW
   * - coverage; mutants
     - 99.8%, 99.4%; 28 of 30, control 20 of 20
     - 99.8%, 99.4%; 28 of 30
   * - cell area; wire length
     - 11,515 um2; 610,293 um
     - 11,761 um2; 611,761 um
   * - DRC, LVS
     - clean
     - clean

Release bars
------------

``make release RELEASE_NAMES=vsq48`` judged the derivative alone::

   PASS  record       24 of 24 items passed
   SIGNOFF PASS vsq48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the locked runs alone the mutants are 27 of 30 (90%, bar 85%) and the control
mutants 20 of 20, the lines 99.6% and the branches 99.2%. The release bars of the
three bases and three metal revisions were not run again: their layouts equal run
s13's and their configurations are release 1.5's, which passed them in run y7.

Long-vector and field-overlap runs
----------------------------------

``make bench_vsq48`` passed all seventeen runs on the derivative's RTL, the
``checks_vsq48`` target all seventeen on its final netlist, ``make bench_m1``
all sixteen on the patched 32-entry RTL, and ``make bench_m1_netlist`` the two
fault runs and the two new runs on each metal revision's final netlist::

   bench_vsq48: +test=long_vector: BENCH PASS (FIGURE cycles 16818, 3 s)
   bench_vsq48: +test=field_overlap: BENCH PASS (FIGURE cycles 2264, 0 s)
   bench_m1: +test=long_vector: BENCH PASS (FIGURE cycles 16962, 3 s)
   bench_m1_netlist: PASS, both long-vector runs pass   (each of the three)
   test_bench_long_vector: +test=long_vector with tests/cases/long_vector_fault.patch: BENCH FAIL 20 errors,
     first: fence ROB 154 completed but byte 000004e624d04482 holds ff, not the value of the older stores

What the long-vector run reached with seed 1, from its own summary:

.. list-table::
   :header-rows: 1

   * - figure
     - 48 entries
     - 32 entries, patched RTL
   * - stores, elements
     - 49 (12 with ``vstart`` above 0), 20,813
     - the same
   * - ``vl`` by width, 0 / 1-40 / 41-128 / 129-256 / 257-512
     - 8-bit 1 3 4 2 5; 16-bit 1 2 3 1 2; 32-bit 1 5 3 2 2; 64-bit 1 3 2 4 2
     - the same
   * - fields, 1 to 8
     - 15 11 5 6 4 2 3 3
     - the same
   * - strides: unit, zero, negative, page, large, other
     - 19 5 8 6 5 6
     - the same
   * - page crossings
     - 724
     - 724
   * - cycles with the queue full, longest stretch
     - 4,446, 339
     - 4,553, 336

The locked random runs take ``vl`` up to 40 (16 with more than four fields), and
the locked directed runs reach ``vl`` 512 only at 8-bit elements and 48 at 64-bit
(review row G2); the locked bench counts neither queue-full cycles nor page
crossings, so those two figures have no locked counterpart. ``test=field_overlap``
wrote 2,072 bytes more than once within one store, 1,475 of them where segment
order and field order name different winners, and checked 4,513 byte writes at
the L1. Neither run found an RTL fault. The planted fault compares the element
index with ``vstart`` on eight bits, which only a store longer than 256 elements
with ``vstart`` above 0 shows; the locked runs and the other further runs pass on
it.

Hand-off
--------

``make handoff`` wrote the derivative's views (GDS, LEF, netlist, SDC, SPEF and
a timing view for each corner, each in a session of its own, from an SDC without
``set_driving_cell``), and its pin order equals ``doc/pin_order_vsq48.txt``. It
then stopped at the metal revisions, whose views need their own sign-off reports,
which this clone did not make; their views are release 1.4's, written in run y7.

Not run
-------

The three bases' and metal revisions' whole sign-offs and release bars (their
layouts equal run s13's), and CI, which ran afterwards on the commit that holds
this record.
