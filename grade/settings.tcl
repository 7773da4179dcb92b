# cells
# SLVT is offered to every repair, and the power recovery of the routed repair takes
# each SLVT cell back to LVT where its paths keep the margin below.
set thresholds {LVT SLVT}

# routed repair
# The grade has no setup target beyond sign-off's own zero, so recovery keeps a margin
# for the difference between the flow's extraction and sign-off's.
set recovery_margin 10

# fill and final
# The placer fills beside each cell with the filler of its own threshold implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
