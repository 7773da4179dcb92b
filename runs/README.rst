Runs
====

Each row is one run of the flow on the RTL named, judged at the stage it
reached. Setup is at SS and hold at FF, both in the functional mode; a figure
marked (s) is the sign-off's, the others are the flow's own reports. Cells
leave out taps and fillers. Route overflow is the global router's final figure
before the repair at global route: tracks over the adjusted capacity and the
gcell edges that carry them, with "none short" where every such edge still had
free tracks. Records of the runs that decided something are the files beside
this one.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - route overflow
     - DRC
     - cells
     - cell area (um2)
   * - p1
     - working tree between 4f1fc9f and 7acba21, 48 entries
     - placement
     - -108.1
     - -16.5
     - not timed
     - not routed
     - not routed
     - 72,519
     - 10,780
   * - p2
     - 49476cd, 32 entries
     - placement
     - -271.5
     - -21.0
     - not timed
     - not routed
     - not routed
     - 72,531
     - 10,223
   * - p3
     - 7c85164 and 58e8add
     - placement
     - +32.4
     - 0.0
     - not timed
     - not routed
     - not routed
     - 71,086
     - 10,148
   * - r1
     - working tree of 17:30, 48 entries
     - fill (11_final)
     - -37.4 (s)
     - -4.77 (s)
     - +2.4 (s)
     - log not kept
     - 0 (s)
     - 78,865
     - 11,389
   * - r2
     - 7c85164
     - routed repair (13_eco)
     - +66.7 (s)
     - 0.0 (s)
     - +4.6 (s)
     - 234 M6 tracks, no edge short
     - 0 (s)
     - 73,366
     - 10,628
   * - s1
     - c33be38, clean checkout
     - whole sign-off (13_eco)
     - +66.7 (s)
     - 0.0 (s)
     - +4.6 (s)
     - 234 M6 tracks on 147 edges, none short
     - 115 (s)
     - 73,366
     - 10,628
   * - s2
     - d15ad80 (flow of 12cb29b)
     - whole sign-off, SIGNOFF PASS
     - +65.7 (s)
     - 0.0 (s)
     - +7.8 (s)
     - 305 M6 tracks on 240 edges, none short
     - 0 (s)
     - 73,527
     - 10,629
   * - s3
     - ed2c71a, clean checkout
     - whole sign-off, SIGNOFF PASS
     - +65.7 (s)
     - 0.0 (s)
     - +7.8 (s)
     - 305 M6 tracks on 240 edges, none short
     - 0 (s)
     - 73,527
     - 10,629
   * - r3
     - 5751e81
     - routed repair (13_eco)
     - +48.5
     - 0.0
     - +8.1
     - 268 M6 tracks on 182 edges, none short
     - 0
     - 75,134
     - 10,962
   * - b1
     - revision B on d15ad80's layout
     - routed repair (13_eco)
     - +20.9 (s)
     - 0.0 (s)
     - +6.4 (s)
     - 297 M6 tracks on 210 edges, none short
     - 0
     - 73,336
     - not recorded
   * - s4a
     - 5751e81, layout of r3
     - whole sign-off, SIGNOFF PASS, recorded
     - +56.1 (s)
     - 0.0 (s)
     - +7.7 (s)
     - 268 M6 tracks on 182 edges, none short
     - 0 (s)
     - 75,134
     - 10,843
   * - s4b
     - revision B (a5c3ed7) on 5751e81
     - whole sign-off, SIGNOFF PASS, recorded
     - +28.8 (s)
     - 0.0 (s)
     - +5.1 (s)
     - 154 M6 tracks on 126 edges, none short
     - 0 (s)
     - 75,473
     - 10,802
   * - s5
     - fd3a29e, clean checkout, both revisions
     - make signoff, SIGNOFF PASS for A and B
     - +56.1 and +28.8 (s)
     - 0.0 (s)
     - +7.7 and +5.1 (s)
     - 268 and 154 M6 tracks, none short
     - 0 (s)
     - 75,134 and 75,473
     - 10,843 and 10,802
   * - s6
     - 8851809 (release 1.0), clean checkout, both revisions
     - make signoff and make release, SIGNOFF PASS for A and B
     - +56.1 and +28.8 (s)
     - 0.0 (s)
     - +7.7 and +5.1 (s)
     - 268 and 154 M6 tracks, none short
     - 0 (s)
     - 75,134 and 75,473
     - 10,843 and 10,802
   * - g0
     - a0eeba5 (release 1.0), rebuilt to the routed repair, revision A
     - routed repair, sign-off power only: 57.718 mW
     - +48.5
     - 0.0
     - +8.1
     - as s6
     - 0
     - 75,145
     - not measured
   * - g1
     - 367b58d, the first gated RTL, both revisions
     - whole sign-off of A (record only failed), power of B
     - +38.4 (s) and +16.1
     - 0.0 (s)
     - +6.0 (s) and +7.1
     - 342 and 128 tracks on 239 and 118 edges, none short
     - 0 (s) and 0
     - 75,673 and 76,697
     - 10,921 (s) and not measured
   * - g2
     - 367b58d, chains stitched again by clock leaf, revision A
     - routed repair
     - +14.8
     - 0.0
     - +8.3
     - not read
     - 0
     - 73,113
     - not measured
   * - g3
     - 873b7c7 and 30447ae, both revisions
     - routed repair, sign-off power of both, own checks of A
     - +38.6 and +23.8
     - 0.0
     - +8.8 and +7.7
     - 386 and 227 tracks on 246 and 170 edges, none short
     - 0 and 0
     - 73,372 and 73,274
     - not measured
   * - g4
     - 873b7c7 without the restitching, both revisions
     - routed repair
     - +28.5 and +11.1
     - 0.0
     - +7.4 and +6.5
     - not read
     - 0 and 0
     - 77,358 and 77,493
     - not measured
   * - s7
     - ff7a815 (release 1.1 before its record), clean checkout, both revisions
     - make signoff with --record, SIGNOFF PASS for A and B
     - +46.4 and +33.3 (s)
     - 0.0 (s)
     - +8.6 and +7.5 (s)
     - 386 and 227 tracks on 246 and 170 edges, none short (as g3)
     - 0 (s)
     - 73,361 and 73,263 (s)
     - 10,781 and 10,790 (s)
   * - t2
     - 8851809 (release 1.0), rebuilt to the routed repair, revision A
     - routed repair, sign-off ir only: 9.39 mV
     - +48.5
     - 0.0
     - +8.1
     - as s6
     - 0
     - 75,145
     - not measured
   * - t3
     - a1041f3 with M8 straps at 10.8 um, revision A, a trial
     - routed repair, sign-off ir only: 8.32 mV
     - +5.2
     - 0.0
     - +8.8
     - 372 tracks on 236 edges, none short
     - 0
     - 72,727
     - not measured
   * - t4
     - 9e99e2f with one more M8 strap pair, revision A, a trial
     - routed repair, sign-off ir only: 8.37 mV
     - +10.6
     - 0.0
     - +7.6
     - 380 tracks on 235 edges, none short
     - 0
     - 73,045
     - not measured
   * - s8
     - 42cf587 (A) and cea8708 (B), s7's layouts
     - signoff run --release on both, SIGNOFF PASS for A and B
     - +46.4 and +33.3 (s)
     - 0.0 (s)
     - +8.6 and +7.5 (s)
     - as s7
     - 0 (s)
     - as s7
     - as s7
   * - t5
     - ff7a815 (release 1.1's RTL), bench of 88c00b4
     - bench only, in Verilator and the team simulator, four-state: 12 of 12
       runs pass with equal cycle counts
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - t6
     - 481c322 (release 1.1), bench of ca505a4, both revisions
     - routed repair, sign-off power only: 52.495 and 52.407 mW, as s7;
       sign-off ir only on A with release 1.2's limits: fails, 13.5 mV
     - +38.6 and +23.8
     - 0.0
     - +8.8 and +7.7
     - as s7
     - 0
     - 73,372 and 73,274
     - not measured
   * - t7
     - ca505a4, line masks from decoded slot lines, release 1.1's grid,
       revision A
     - routed repair, sign-off ir only: 13.24 mV
     - +59.6
     - 0.0
     - +8.6
     - 345 tracks on 228 edges, none short
     - 0
     - 72,156
     - not measured
   * - t8
     - c8e8611, t7 and an M8 strap pair over the queue banks, both
       revisions
     - routed repair, sign-off ir only on A: 7.99 mV
     - +68.0 and +15.6
     - 0.0
     - +10.2 and +7.9
     - 331 tracks on 227 edges, none short (A)
     - 0 (A); B's report was overwritten by t9 before it was read
     - 71,220 and 73,956
     - not measured
   * - t9
     - c2964c4, revision B's recovery keeps 30 ps
     - routed repair
     - +32.4
     - 0.0
     - +7.9
     - 323 tracks on 222 edges, none short
     - 0
     - 73,969
     - not measured
   * - t10
     - 1115dd6, revision B's feed buffers of the macro clock gates BUFx12f
     - routed repair
     - +30.8
     - 0.0
     - +7.9
     - 339 tracks on 222 edges, none short
     - 0
     - 72,479
     - not measured
   * - t11
     - ad29267, every input port buffered again after each repair, both
       revisions
     - routed repair
     - +35.5 and +31.9
     - 0.0
     - +8.6 and +8.0
     - 338 tracks on 227 edges and 313 on 197, none short
     - 0
     - 72,265 and 71,893
     - not measured
   * - s9a
     - 27ce376, clean checkout, stopped
     - revision A's own checks passed; stopped in its sign-off when revision
       B's tree changed (t10), no verdict
     - not read
     - not read
     - not read
     - as t8
     - not read
     - 71,220
     - not measured
   * - s9b
     - 1115dd6, clean checkout, stopped
     - revision A's sign-off: electrical failed on 3 unbuffered input ports,
       slack, power, ir, drc and lvs passed; stopped, fixed in t11
     - not read
     - not read
     - not read
     - as t8
     - 0 (s)
     - 71,220
     - not measured
   * - s9
     - ad29267, clean checkout, both revisions
     - make signoff with --record, SIGNOFF PASS for A and B
     - +40.7 and +30.4 (s)
     - 0.0 (s)
     - +8.6 and +7.7 (s)
     - 338 tracks on 227 edges and 313 on 197, none short (as t11)
     - 0 (s)
     - 72,265 and 71,893
     - 10,619 and 10,579 (s)
   * - s10
     - d67fe5e, s9's layouts
     - signoff run --release on both, SIGNOFF PASS for A and B
     - +40.7 and +30.4 (s)
     - 0.0 (s)
     - +8.6 and +7.7 (s)
     - as s9
     - 0 (s)
     - as s9
     - as s9
   * - t12
     - revision B's routed repair again after a comment-only change of
       eco/eco.tcl
     - routed repair: DEF and netlist equal to s9's byte for byte
     - as s9
     - as s9
     - as s9
     - as s9
     - as s9
     - 71,893
     - as s9
   * - u1
     - b1db5cc, threshold flavours as a setting, both revisions
     - routed repair: DEFs and netlists equal to s9's byte for byte
     - as s9
     - as s9
     - as s9
     - as s9
     - as s9
     - 72,265 and 71,893
     - as s9
   * - u2
     - 1 GHz grade, first run, working tree before bd8cb14
     - detailed route; fill failed (no SLVT filler named)
     - +36.2
     - 0.0
     - +6.8
     - 327 tracks on 214 edges, none short
     - 0
     - 71,316
     - not measured
   * - u3
     - 1 GHz grade, bd8cb14
     - routed repair; sign-off failed power only (workload at 1.112 ns)
     - +10.2
     - 0.0
     - +7.7
     - 327 tracks on 214 edges, none short
     - 0
     - 71,461
     - not measured
   * - u4
     - 1 GHz grade, u3 with a tree skew bound of 15 ps, not kept
     - routed repair
     - +10.8
     - 0.0
     - +8.1
     - 330 tracks on 209 edges, none short
     - 0
     - 72,256
     - not measured
   * - u5
     - 1 GHz grade, u3 with SLVT register-file clock gates
     - routed repair
     - +9.8
     - 0.0
     - +8.0
     - 319 tracks on 207 edges, none short
     - 0
     - 71,493
     - not measured
   * - u6
     - a5441f1, the grade as committed
     - routed repair equal to u5's byte for byte; sign-off's electrical,
       slack, power and ir passed (--only)
     - +8.8 (s)
     - 0.0 (s)
     - +8.2 (s)
     - 319 tracks on 207 edges, none short
     - 0
     - 71,493
     - not measured
   * - s11
     - a5441f1, clean checkout, both revisions and the 1 GHz grade
     - make signoff with --record, SIGNOFF PASS for A, B and the grade
     - +40.7, +30.4 and +8.8 (s)
     - 0.0 (s)
     - +8.6, +7.7 and +8.2 (s)
     - as s9 for A and B; 319 tracks on 207 edges, none short, for the grade
     - 0 (s)
     - 72,265, 71,893 and 71,493
     - 10,619, 10,579 and 10,535 (s)
   * - s12
     - ab357d6, s11's layouts
     - signoff run --release on all three, SIGNOFF PASS for A, B and the grade
     - +40.7, +30.4 and +8.8 (s)
     - 0.0 (s)
     - +8.6, +7.7 and +8.2 (s)
     - as s11
     - 0 (s)
     - as s11
     - as s11
   * - v0
     - release 1.3's RTL and final netlists, with the bench patch of the metal fix
     - ``test=config_reuse`` and ``test=inval_flush`` fail on all four, at edge 49
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as s11
     - as s11
   * - v1
     - revision A's spare-cell base, the stage of 3b7bf1a in the working tree;
       its DEF equals s13's
     - whole sign-off, SIGNOFF PASS
     - +41.9 (s)
     - 0.0 (s)
     - +8.6 (s)
     - tie nets only, routed clean
     - 0 (s)
     - 73,481
     - 10,757 (s)
   * - v2
     - revision B's first spare-cell base, the same stage, before the threshold
       swaps of b63997c
     - whole sign-off, SIGNOFF PASS, but under the project's +30 ps bar
     - +28.1 (s)
     - 0.0 (s)
     - +7.7 (s)
     - tie nets only, routed clean
     - 0 (s)
     - 73,109
     - 10,718 (s)
   * - v3
     - revision B's spare-cell base with one threshold swap, b63997c; its DEF
       equals s13's
     - whole sign-off, SIGNOFF PASS
     - +32.5 (s)
     - 0.0 (s)
     - +7.7 (s)
     - as v2
     - 0 (s)
     - 73,109
     - 10,718 (s)
   * - v4
     - the grade's spare-cell base with 43 threshold swaps, b63997c; its DEF
       equals s13's
     - whole sign-off, SIGNOFF PASS
     - +14.5 (s)
     - 0.0 (s)
     - +8.2 (s)
     - tie nets only, routed clean
     - 0 (s)
     - 72,709
     - 10,673 (s)
   * - v5
     - the metal fix on the bases of v1, v3 and v4, the fix tool as committed in
       80094f8; the DEFs equal s13's
     - sign-off's frozen, structure, routing, slack, electrical and clocks passed
       (--only) for A, B and the grade
     - +40.5, +33.5 and +12.4 (s)
     - 0.0 (s)
     - +8.6, +7.7 and +8.2 (s)
     - the changed nets only, routed clean
     - 0
     - as v1, v3 and v4
     - as v1, v3 and v4
   * - s13
     - clean checkout of 1301813 for the bases, the same clone at 0c985f2 for the
       metal revisions
     - make signoff with --record on all six, SIGNOFF PASS for each
     - +41.9, +32.5 and +14.5 (bases), +40.5, +33.5 and +12.4 (metal) (s)
     - 0.0 (s)
     - +8.6, +7.7 and +8.2 for bases and metal revisions (s)
     - as v1 to v5
     - 0 (s)
     - 73,481, 73,109 and 72,709
     - 10,757, 10,718 and 10,673 (s)
   * - s14
     - d3c1692, s13's layouts and records, the locked folder beside the clone
     - make release on the metal revisions: SIGNOFF PASS for A, B and the
       grade; a first call stopped on a full disk with no verdict; the bases
       not judged
     - +40.5, +33.5 and +12.4 (s)
     - 0.0 (s)
     - +8.6, +7.7 and +8.2 (s)
     - as s13
     - 0 (s)
     - as s13
     - as s13
   * - y0
     - the grade's placed database of release 1.4, read four ways
     - placement reading only
     - +205.0 and -258.2 on one search path (placement and later loading)
     - not timed
     - not timed
     - not routed
     - not routed
     - as s13
     - as s13
   * - y1
     - vsq48, the working tree before 937087b, revision A's macro shares
     - routed repair (13_eco)
     - +52.1
     - 0.0
     - +8.3
     - 82 tracks on 79 edges, none short
     - 0
     - 80,068
     - 14,447 with macros (flow)
   * - y2
     - vsq48, the same tree, coalescer row and bank pair moved west
     - routed repair (13_eco)
     - +73.1
     - 0.0
     - +9.3
     - 248 tracks on 202 edges, none short
     - 0
     - 80,011
     - 14,459 with macros (flow)
   * - y3
     - vsq48's bench copy, working tree before ac32106
     - bench, F1 and F2 targets, sign-off lock, design, bench, coverage and
       mutants (--only)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
   * - y4
     - vsq48, y2's layout with the spare cells' supplies joined at 5_spare, the
       flow of 27250b5
     - own checks and whole sign-off; SIGNOFF FAIL on the record check alone
       (no row without --record)
     - +84.7 (s)
     - 0.0 (s)
     - +8.9 (s)
     - as y2
     - 0 (s)
     - 80,011
     - 11,761 (s)
   * - y5
     - clean checkout of e720bad, the locked folder beside the clone
     - make signoff with --record: the six shipping layouts equal to s13's,
       vsq48's own checks and whole sign-off, SIGNOFF PASS
     - +84.7 (s)
     - 0.0 (s)
     - +8.9 (s)
     - as y2
     - 0 (s)
     - 80,011
     - 11,761 (s)
   * - y6
     - y5's clone updated to 7af8c29, then to bfc4cc9; the locked folder
       beside it
     - make release: SIGNOFF PASS for vsq48 (29) and the three bases (30
       each); the metal revisions failed for want of the patched sources, then
       after make m1_sources m1_synth at bfc4cc9 SIGNOFF PASS for the three (30
       each)
     - as y5 and s13 (s)
     - 0.0 (s)
     - as y5 and s13 (s)
     - as y5 and s13
     - 0 (s)
     - as y5 and s13
     - as y5 and s13
   * - y7
     - clean checkout of bfc4cc9 on an empty build folder, the locked folder
       beside the clone
     - make signoff without --record (six shipping layouts equal to s13's;
       vsq48 SIGNOFF PASS, 29, the record check against y5's row), make
       release (SIGNOFF PASS for all seven), make handoff (four pin orders
       equal to the committed ones)
     - as y5 and s13 (s)
     - 0.0 (s)
     - as y5 and s13 (s)
     - as y5 and s13
     - 0 (s)
     - as y5 and s13
     - as y5 and s13
   * - x3
     - as x6, gate feeds by estimated arrival, four port-register gates one level up
     - routed repair; register skew 72.7 ps at CTS, rejected
     - +35.1
     - 0.0
     - +8.4
     - 1 track on 1 edge, none short
     - 0
     - 78,639
     - not read
   * - x10
     - as x6, trials through up to two clock buffers, limit of 100 router rounds
     - routed repair; skew 37.0 ps, macro pins 4 ps before the registers
     - +34.0
     - 0.0
     - +8.4
     - 1 track on 1 edge, none short
     - 0
     - 78,381
     - not read
   * - x11
     - as x10, no M5 derating over the macros
     - routed repair; rejected
     - +35.1
     - 0.0
     - +8.2
     - 2 tracks on 2 edges, 2 short
     - 0
     - 78,724
     - not read
   * - x14
     - as x13, pin channels of 18.9 um
     - routed repair; skew 49.8 ps, rejected
     - +33.6
     - 0.0
     - +7.2
     - 1 track on 1 edge, none short
     - 0
     - 78,812
     - not read
   * - x15
     - as x13, macro row lifted to 14.31 um
     - routed repair; skew 52.1 ps, rejected
     - +35.1
     - 0.0
     - +8.9
     - 3 tracks on 3 edges, none short
     - 0
     - 78,737
     - not read
   * - x16
     - as x13, macro pins aimed 5 ps early, repair margins 10 and 5 ps
     - routed repair; power 53.14 mW (s), one macro pin 3 ps after the registers
     - +34.4
     - 0.0
     - +7.8
     - 1 track on 1 edge, none short
     - 0
     - 78,512
     - not read
   * - x19
     - as x16 with default margins, aimed 10 ps early, no routed hold padding
     - routed repair; power 52.90 mW (s), macro pins 2.8 ps before the registers
     - +35.4
     - 0.0
     - +4.8
     - 1 track on 1 edge, none short
     - 0
     - 77,909
     - not read
   * - x6
     - derivative's RTL (release 1.4's fixed RTL, 48 entries); flow between 28a36d7 and 39e071a, settings of run x1's record
     - routed repair; power 52.93 mW (s)
     - +39.5
     - 0.0
     - +8.5
     - 1 track on 1 edge, none short
     - 0
     - 78,098
     - not read
   * - x13
     - as x6
     - routed repair; power 53.12 mW (s)
     - +47.5
     - 0.0
     - +7.9
     - 2 tracks on 2 edges, none short
     - 0
     - 78,722
     - not read
   * - x22
     - as x6
     - routed repair; power 53.03 mW (s)
     - +47.5
     - 0.0
     - +2.2
     - 2 tracks on 2 edges, none short
     - 0
     - 77,884
     - not read
   * - x24
     - as x6, with the settings committed in 39e071a
     - routed repair; power 52.98 mW (s)
     - +31.6; +42.7 (s)
     - 0.0
     - +2.5; +3.4 (s)
     - 2 tracks on 2 edges, none short
     - 0
     - 77,882
     - not read
   * - z1
     - clean checkout of bc47293 on an empty build folder, the locked folder beside the clone
     - make signoff with --record (six shipping layouts equal to s13's; vsq48 SIGNOFF PASS, 28), make release for vsq48 (SIGNOFF PASS, 29), the long-vector runs, make handoff (vsq48's pin order equal to the committed one)
     - +42.7 (s)
     - 0.0 (s)
     - +3.4 (s)
     - 2 tracks on 2 edges, none short
     - 0 (s)
     - 77,882
     - 11,515 (s)
   * - w0d
     - 9c8e388's fix on revision A's ``15_m1``, in the working build folder
     - release 1.7's metal fix (``16_m2``); revision B +32.7, grade +12.3
     - +35.5
     - 0.0
     - +8.6
     - not routed again; 85 nets on M2 to M6
     - 0
     - 73,481
     - not read
   * - w0e
     - 9c8e388's fix on the derivative's ``13_eco``, in the working build folder
     - release 1.7's metal fix (``14_m2``)
     - +30.4
     - 0.0
     - +2.5
     - not routed again; 81 nets on M2 to M6
     - 0
     - 77,882
     - not read
   * - w0f
     - 9c8e388's derivative laid out again from the mended RTL (folder ``vsq48n``)
     - routed repair; power 53.027 mW (s), over the 53.0 mW goal
     - +34.6; +43.6 (s)
     - 0.0
     - +3.1; +3.2 (s)
     - not read
     - not read
     - not read
     - not read
   * - w1
     - clean checkout of 9c8e388, updated to bb939b3 midway, on an empty build folder, the locked folder beside the clone
     - make signoff with --record (six shipping layouts equal to s13's; vsq-m2 SIGNOFF PASS, 29; vsq-revb-m2 failed frozen and electrical at 9c8e388, SIGNOFF PASS, 29, at bb939b3; vsq48-m2 SIGNOFF PASS, 29; vsq-1ghz-m2 SIGNOFF PASS, 29, +13.3 ps at 1,000 ps)
     - +40.3 (A), +33.4 (B), +42.7 (derivative) (s)
     - 0.0 (s)
     - +8.6, +7.7, +3.3 (s)
     - not routed again
     - 0 (s)
     - 73,481, 73,109, 77,882
     - 10,757 (A, s)
