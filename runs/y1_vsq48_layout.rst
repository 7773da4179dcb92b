Runs y1, y2 and y4: the 48-entry derivative from synthesis to the routed repair
================================================================================

The derivative ``vsq48`` was built by ``make vsq48_layout``: synthesis of its
sources in ``build/vsq48/src``, the floorplan solved from that netlist, the pins,
the grid, the scan swap, the spare clusters (``5_spare``), placement with the later
stages' loading, and the stages of revision A's flow to the routed repair
(``13_eco``), eight threads. Revision A's figures beside them are those of its
release 1.4 layout, rebuilt in the same folder (``make layouts``), read by the
same scripts.

First synthesis (y1)
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release 1.3 RTL
     - fixed RTL at 32 entries
     - vsq48
   * - cells, macros included
     - 62,316
     - 63,116
     - 69,348
   * - store queue and both searches
     - 19,516
     - 19,719
     - 25,891
   * - registers
     - 11,651
     - 11,651
     - 12,598
   * - cell area (um2)
     - 11,323
     -
     - 12,258

The ratio of revision A's placed to synthesized cells gives a planned placed
size of 81,789 cells with the spare cells (section "48-entry derivative" of the
specification).

Layouts
-------

Run y1 used revision A's macro shares in the derivative's outline. The placer put
the queue and both searches east of the bank pair, across the query pins' part of
the south edge, and the routed repair read +52.1 ps. Run y2 moved the coalescer
row and the bank pair west (centres at 38% and 36% of the core width), which
leaves the eastern third without a macro. Run y4 is y2's layout with the spare
cells' supply pins joined at the spare stage, after the placement check of y2
found 2,736 of them open in the placed database (the fill stage had joined them
later). Its stage figures equal y2's.

.. list-table::
   :header-rows: 1

   * - stage, flow's own reading
     - revision A
     - vsq48 y1
     - vsq48 y4
   * - placement, setup at SS
     - +7.7 ps (one corner, platform RC)
     - +68.8 ps
     - +27.5 ps
   * - after the clock tree, setup and hold
     - +27.4 ps, +4.0 ps
     - +45.5 ps, +5.4 ps
     - +30.3 ps, +6.1 ps
   * - global route, first routes' overflow
     - 10,725 tracks on 4,602 edges
     - 15,623 tracks on 6,594 edges
     - 14,425 tracks on 6,347 edges
   * - global route, final overflow
     - 338 tracks on 227 edges, none short
     - 82 tracks on 79 edges, none short
     - 248 tracks on 202 edges, none short
   * - detailed route, violations
     - 0
     - 0
     - 0
   * - routed repair, setup and hold
     - +35.5 ps, +8.6 ps
     - +52.1 ps, +8.3 ps
     - +73.1 ps, +9.3 ps
   * - placed cells
     - 72,265
     - 80,068
     - 80,011

In y4 the final overflow lies in the pin channels of the western column macros
(x 40 to 102 um, y 18 to 36 um), not over the queue, and routes clean.

Path classes at placement
-------------------------

``make path_classes PATHS_STAGE=6_place`` on both placed databases, read with the
later stages' loading::

   revision A                   vsq48 (y4)
   load_query_search  +115.0    load_query_search  +30.2  20 cells  query_word_q[36] to rsp_replay
   coalescer          +0.4      coalescer          +9.2
   sequencer          +48.0     sequencer          +36.7
   store_queue        +20.2     store_queue        +54.8
   port_inputs        +96.1     port_inputs        +53.5
   port_outputs       +171.4    port_outputs       +220.3

The search is the derivative's fourth class at placement, with 862 ends against
798, and no class fails. At the routed repair the search reads +90.4 ps (20 cells,
depth 16, query registers with up to 48 loads on their own nets) against
revision A's +107.5 ps; the specification gives the path at each stage.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (own clock report, SS)
     - revision A, 8_cts
     - vsq48 y4, 8_cts
     - vsq48 y4, 13_eco
   * - clock buffers
     - 813, 7 levels
     - 929, 8 levels
     -
   * - register insertion delay
     - 254.0 to 302.0 ps
     - 256.4 to 307.7 ps
     - 259.9 to 313.6 ps
   * - register-file clock pins
     - 295.3 to 313.4 ps
     - 289.5 to 330.3 ps
     - 291.9 to 335.2 ps
   * - skew over every sink, SS and FF
     - 59.4 ps, 30.4 ps
     - 73.9 ps
     - 75.3 ps, 45.9 ps

Six register-file clock pins (``col1`` read, ``col2``, ``col3`` and the mask
macro's read clock) arrive 25 to 35 ps after the others, whose spread is revision
A's. Every macro clock is seven cells from the root. The clock gates of those
six pins, at x 60 to 89 um and y 38 um, all hang on one feed buffer at about
(73, 53) um once the tree script moves each gate from its leaf net to the net
that feeds the leaf buffer, so their wires from that buffer are 15 to 30 um long
and share its load. This was not balanced further; the sign-off's clock checks
judge the tree (run y4's sign-off record).
