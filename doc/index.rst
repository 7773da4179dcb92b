===========
Malolos-VSQ
===========

Malolos-VSQ is the vector segment-store queue and line coalescer of the server
vector core, one flat ASAP7 block ``vsq`` at 900 MHz with about 50,000 cells and
11 ``fakeregfile_64x64`` macros. The specification is also the block's plan,
with its floorplan, clocking and derived sizes. The interface specification
gives every port and register with its cycle-level behaviour, and the design
review keeps the faults found in the plan with their fixes and coverage.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
