# Clusters stand on a grid of about 30 um over the core, so that a fix's gate is never
# more than one pitch of wire from the logic that it joins.
set spare_pitch 30.0

# cluster mix, from the cells that the netlist uses
set spare_mix {
  INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 3
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 3
  OAI21x1_ASAP7_75t_L 3
  AOI22x1_ASAP7_75t_L 6
  OAI22x1_ASAP7_75t_L 3
  XOR2x2_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_L 2
}

# inputs tied low, a few dozen pins a tie cell
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24

# setup margin kept after the spare cells are routed, 4 ps over the routed repair's
set spare_setup_margin [expr {$recovery_margin + 4}]
