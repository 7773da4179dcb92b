g1: the gated RTL, both revisions
=================================

The RTL of commit 367b58d (77 new clock gates) ran through every stage of
revision A with eight threads, and revision B's ECO then ran on that database.
The sign-off's power check ran on both layouts, and the whole sign-off on
revision A.

.. code-block:: text

   SIGNOFF FAIL vsq (not signed off): 28 passed; failed: record
     fail power_mw: 52.558, recorded as 57.718 (within 1.15)
     fail synth_cells: 62298, recorded as 65149 (within 1.3e+03)
   vsq-revb, --only power: figures: power_mw=52.787

Only the record check failed in revision A, since ``runs/signoff.csv`` still
held release 1.0's figures. The bench, coverage and mutants (28 of 30 and 20 of
20, the same two survivors as release 1.0) passed on the new RTL.

================================ ========== ========== ==========
figure                           g0 (1.0)   g1 A       g1 B
================================ ========== ========== ==========
power on the workload            57.718 mW  52.558 mW  52.787 mW
flops behind a clock gate        4,754      9,585      9,585
clock tree buffers               677        823        812
hold buffers                     4,928      7,378      8,307
setup, func SS (sign-off)        +56.1 ps   +38.4 ps   not run
setup, flow's report             +48.5 ps   +29.4 ps   +16.1 ps
hold, func FF (sign-off)         +7.7 ps    +6.0 ps    not run
register skew, SS (own)          35.8 ps    31.6 ps    36.3 ps
synthesized cells                65,149     62,298     62,298
placed cells (own)               75,145     75,673     76,697
================================ ========== ========== ==========

The flops saved 4.2 mW and the clock gates and tree 0.8 mW, while the hold
buffers grew by 2,450. Most of the new hold buffers sit on scan inputs (4,042
against 2,798), since a chain cut by location now mostly joins flops under
different gates, whose clocks share only the root buffer, so the hold check
loses its clock reconvergence credit. The flow's 20 worst setup paths all start at
``u_coal.slot_line_q`` behind its slot's gate and end at ``u_coal.buffered_q``
on the free clock, with 10.1 ps of reconvergence credit against 19.1 ps in
release 1.0 (review finding C3). Revision B keeps 13 ps less than revision A.
Revision B's whole sign-off was not run on this layout.
