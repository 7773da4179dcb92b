# cells
# SLVT is offered to every repair, and the power recovery of the routed repair takes
# each SLVT cell back to LVT where its paths keep the margin below.
set thresholds {LVT SLVT}

# clock tree
# A register-file clock gate takes the place of a leaf buffer, but an LVT ICGx5 took
# 59 ps where the leaf buffers take 26, so the macros were clocked 27 ps after the
# registers' mean at SS. The SLVT gate takes 10 ps of that back and cuts the skew
# over all sinks from 44 to 34 ps (runs u3 and u5).
set macro_gate_cell ICGx5_ASAP7_75t_SL

# routed repair
# The grade has no setup target beyond sign-off's own zero, so recovery keeps a margin
# for the difference between the flow's extraction and sign-off's.
set recovery_margin 10

# fill and final
# The placer fills beside each cell with the filler of its own threshold implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
