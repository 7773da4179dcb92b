Run y0: the placement stage's reading of the search
=====================================================

Review row F3 found that the placement stage read the search far kinder than the
later stages on the same placed database. The experiment loads the 1 GHz grade's
placed database (``build/vsq_1ghz/6_place``, release 1.4's flow, the grade's SDC
and settings) four ways and reads one search path with the placement estimate
each time (``flow/place_reading.tcl``, ``READING_LOADER`` set to each way, the path
from ``u_search1.line_hit[4]`` to ``u_search1.blk_id[2]``).

.. list-table::
   :header-rows: 1

   * - loading
     - corners
     - extraction rules
     - slack at SS
     - net of ``_11180_`` (AND3x2)
   * - placement stage of releases 1.0 to 1.4
     - SS views alone
     - no
     - +205.0 ps
     - 18.27 fF
   * - the same with the extraction rules
     - SS views alone
     - yes
     - -258.2 ps
     - 38.65 fF
   * - both corners, no rules
     - slow and fast
     - no
     - +205.0 ps
     - 18.27 fF
   * - later stages (``read_stage``)
     - slow and fast
     - yes
     - -258.2 ps
     - 38.65 fF

The extraction rules alone make the difference: with them read, the router's
estimate foretells its extraction, and without them it takes the platform's
wire RC. The second corner changes nothing on this path. The same path's other
nets read 6.6 against 17.7 fF, 16.0 against 38.4 fF and 14.4 against 39.7 fF, so
the stage sized the search's drivers for about half their load::

   loader placement  search path  205.0 ps 12 cells  line_hit[4] to blk_id[2]
       4   18.27   90.69  329.77 ^ u_search1._11180_/Y (AND3x2_ASAP7_75t_L)
   loader stage      search path -258.2 ps 12 cells  line_hit[4] to blk_id[2]
       4   38.65  131.00  389.10 v u_search1._11180_/Y (AND3x2_ASAP7_75t_L)

Fix
---

``flow/place.tcl`` and ``eco/place.tcl`` load as the later stages do when the
setting ``place_timing_views`` is ``stage``. The derivative ``vsq48`` sets it; the
shipping layouts keep ``platform``, the setting of releases 1.0 to 1.4, so that
they stay release 1.4's byte for byte (``make check_layouts``).

``make place_reading`` finds the worst search path on a placed database with the
later stages' loading, reads the same path as the placement stage's settings load
it, and fails unless slack and every net's capacitance agree within 5% (5 ps on a
slack near zero).

.. list-table::
   :header-rows: 1

   * - placed database
     - placement stage's reading
     - later stages' reading
     - result
   * - 1 GHz grade (release 1.4)
     - +205.0 ps, 18.27 fF on the worst net
     - -258.2 ps, 38.65 fF
     - fail, 12 figures differ
   * - revision A (release 1.4)
     - +100.2 ps
     - +115.0 ps, nets 8 to 24% apart
     - fail, 8 figures differ
   * - vsq48 (run y4)
     - +30.2 ps on its worst search path
     - +30.2 ps, every net equal
     - pass

``make test_place_reading`` keeps revision A's case in CI as the comparison's
failing input. The shipping layouts were not placed again, so their placement
stage still reads with the platform's wire RC; their later stages and the
sign-off read as before.
