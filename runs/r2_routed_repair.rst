r2: routed repair on the restructured RTL
=========================================

Every stage from detailed placement to the routed repair ran on commit 7c85164
(32 entries, restructured coalescer), and a sign-off run of the timing and
layout groups judged ``13_eco``.

============ ======= ========== =========== ========
stage        cells   setup SS   hold FF     seconds
============ ======= ========== =========== ========
6 place      67,000  +32.4 ps   (ideal)
7 dplace     67,806  +63.6 ps   +0.7 ps     10
8 cts        71,376  +59.5 ps   +2.2 ps     18
9 groute     72,368  +46.4 ps   +4.4 ps     15
10 droute    72,368  +47.9 ps   +2.9 ps     19
13 eco       73,377  +47.9 ps   +7.0 ps     38
============ ======= ========== =========== ========

The sign-off read setup +66.7 ps and hold +4.6 ps, 37.7 ps of clock skew, 235 ps
of insertion delay and 36 ps of clock slew, with 0 router violations. The flow
reads setup about 19 ps worse than the sign-off and hold about 2.4 ps better, so
the routed repair keeps a 2 ps hold margin. Global routing left 234 tracks of
overflow on M6 at the macro edges, with no edge short of tracks.

.. code-block:: text

   drop/VDD | 8.6627 % (at most 2), 60.6 mV at u_coal.u_mask.u_mem (109.048, 27.168)
   drop/VSS | 8.1799 % (at most 2), 57.3 mV at u_coal.u_mask.u_mem (109.048, 27.168)

Power was 57.5 mW, of which the macros take 38.0 mW (their Liberty power plus
the specification's 1.5 mW each). The grid around the mask macro sits at 0.687
to 0.690 V, but the macro's own node is at 0.639 V. Most of the drop therefore
lies between the grid and the point at which the macro's current enters its
pins, which are 18 horizontal M4 rails of 0.096 by 8.17 um (about 40 ohm end to
end). The bank macro ``u_stq.u_bank0`` shows the same at 0.660 V. The grid over
the macros is being reworked.
