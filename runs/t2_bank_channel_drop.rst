t2 to t4: the static drop in the bank channel
=============================================

Revision A's worst static drop on ``VDD`` rose from 8.91 mV in release 1.0 to
13.5 mV in release 1.1 (run s7). That passes the sign-off's 2% of the typical
0.7 V, but not the specification's 2% of the slow corner's 0.63 V (12.6 mV).
Run t2 rebuilt release 1.0 (commit 8851809) to the routed repair with six
threads and ran the sign-off's ir check alone on it. Its flow figures equal
g0's (75,145 placed cells, +48.5 ps and +8.1 ps in the flow's report), and its
drop equals s6's. Run t3 took commit a1041f3 with the M8 straps of the core grid
at 10.8 um instead of 21.6 um, and run t4 took commit 9e99e2f with one more M8
strap pair, at y 58.6 and 61.2 um, across the core at the height of the banks.
Both rebuilt revision A with eight threads and ran the same check. None of the
three runs is a release.

Cause
-----

The worst nodes of both releases lie in the 14 um channel between the two
queue banks (x 99.1 to 113.1 um, y 54 to 82 um), where the bank pins face each
other. There the core grid has no M8 strap between its pairs at y 47.8 to 50.4
um and 69.4 to 72.0 um, since the banks take the band, and each rail reaches the
cells over two 0.12 um M5 straps (x 104.5 and 110.6 um) fed at both ends. The
drop therefore grows from 3 to 4 mV at the M8 straps to its peak midway (y 60 to
66 um), with little change across the channel, and it follows the power that
the channel's cells draw. The table sums the per-instance power that the
sign-off's ir check applies:

============================ ========= ========= ========= ========= =========
figure                       1.0 (t2)  1.1 (s7)  B 1.1     t3        t4
============================ ========= ========= ========= ========= =========
power in the channel, mW     0.660     1.085     0.816     1.026     0.982
  rebuffer and split cells   0.074     0.204     0.166
  hold buffers               0.050     0.169     0.097
  other logic and flops      0.447     0.571     0.494
  clock buffers              0.088     0.141     0.059
worst drop, VDD, mV          8.91      13.5      8.45      7.85      7.50
worst drop, VSS, mV          9.39      12.2      7.59      8.32      8.37
drop per channel mW, VDD     13.5      12.4      10.4      7.7       7.6
============================ ========= ========= ========= ========= =========

(B's channel lies at x 90.6 to 104.6 um, since its outline is narrower.) The
gated placement of release 1.1 put 2.8 times the power of release 1.0's
rebuffer and split cells and 3.4 times that of its hold buffers into the
channel, so the drop rose with it.

Trial grids
-----------

Both trials put an M8 strap pair across the middle of the channel. t3 halves the
M8 pitch everywhere, and t4 adds the one pair at the height of the banks. Each
brought the worst drop under 8.4 mV on both rails, within 12.6 mV, with the
worst node still in the channel. Each also changed the
whole placement, and the flow's setup slack after the routed repair fell from
+38.6 ps to +5.2 ps (t3) and +10.6 ps (t4), on the known path from
``slot_line_q`` to ``buffered_q``. The flow's worst setup slack has ranged from
+5.2 to +38.6 ps over the runs since the clock gates (g1 to g4, t3, t4), with
this path the worst in g2, g3, t3 and t4, whose reports were read. A layout that
moves it has to win its margin back before revision B, which had +23.8 ps in
g3, can follow.

.. code-block:: text

   t3  cells 72727  worst slack max 5.2   worst slack min 8.8
       Overflow: 372 tracks on 236 gcell edges, 0 edges short of tracks.
       Worstcase IR drop: 7.85e-03 V (VDD)   8.32e-03 V (VSS)
   t4  cells 73045  worst slack max 10.6  worst slack min 7.6
       Overflow: 380 tracks on 235 gcell edges, 0 edges short of tracks.
       Worstcase IR drop: 7.50e-03 V (VDD)   8.37e-03 V (VSS)

Release 1.1 stays as signed off, with the drop listed as open. The strap pair
of t4 is the proposed fix for a later release, together with margin on the
``slot_line_q`` path. Neither trial was taken into revision B or through the
whole sign-off.
