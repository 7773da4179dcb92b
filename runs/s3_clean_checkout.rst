s3: make signoff from a fresh clone
===================================

``make signoff`` ran on a fresh clone of commit ed2c71a with an empty build
tree and eight threads: synthesis, every stage to the routed repair and its
GDS, the hand-off views, the own checks on the final layout and the whole
sign-off. It took 31 minutes.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vsq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   TARGET cells 73538 55000 FAIL
   TARGET cells_ratio 1.47 1.1 FAIL

The layout rebuilt to the same figures as s2 (setup +65.7 ps, hold +7.8 ps, IR
drop 1.29%, 73,527 placed cells, 57.4 mW), so the record check held every
figure of ``runs/signoff.csv``. The lock check had nothing to compare in the
clone, which has no locked folder beside it; it passed in s2. The placement
checks, the equivalence proof, the scan shift simulation and both reset X
simulations passed. The target report failed on the placed cell count only, so
``make signoff`` exited with an error, as it must while that item is open.
