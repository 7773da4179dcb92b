g2 to g4: chains stitched by clock leaf, and the slot line numbers
==================================================================

Run g2 took g1's RTL and stitched the scan chains again once the tree was built,
each chain keeping its band of rows and each clock leaf's flops following one
another (``flow/scan_reorder.tcl``). Hold buffers on scan inputs fell from
4,042 to 1,217, and placed cells from 75,673 to 73,113, but the worst setup
path, again ``slot_line_q`` to ``buffered_q``, fell to +14.8 ps in the flow's
report, which would leave revision B near zero.

Run g3 added the fix for that path: ``slot_line_q`` goes back to the free clock
(commit 873b7c7), with the restitching kept. Run g4 took the same RTL without
the restitching, to tell the two changes apart. Every run rebuilt revision A
from synthesis with six threads; g3 and g4 also ran revision B's ECO, and g3
the sign-off's power check on both revisions.

============================== ========= ========= ========= =========
figure                         g1 A      g2 A      g3 A      g4 A
============================== ========= ========= ========= =========
setup, flow's report           +29.4 ps  +14.8 ps  +38.6 ps  +28.5 ps
hold, flow's report            +6.0 ps   +8.3 ps   +8.8 ps   +7.4 ps
shift paths between leaves     7,371     1,935     1,698     (not cut)
hold buffers on scan inputs    4,042     1,217     1,041     (not run)
hold buffers in all            7,378     4,838     5,139     (not run)
placed cells                   75,673    73,113    73,372    77,358
register skew, SS (own)        31.6 ps   33.4 ps   57.5 ps   58.4 ps
power on the workload          52.558    not run   52.495    not run
============================== ========= ========= ========= =========

In revision B, g3 gives +23.8 ps in the flow's report (g1: +16.1 ps, g4:
+11.1 ps), 73,274 placed cells (g1: 76,697, g4: 77,493) and 52.407 mW (g1:
52.787 mW). g3 was taken: it is the fastest and the smallest, and its power is
lower in both revisions.

The restitching saved little power, since the flops behind gates seldom toggle
and neither do the hold buffers on their scan inputs. The register skew rose to
about 58 ps with the RTL change, with or without the restitching, as the tree
builder balanced the netlist without ``slot_line_q``'s 40 flops behind their
gates differently. The skew limit of the sign-off applies only to registers on
port paths, and the whole sign-off judges it in run s7.
