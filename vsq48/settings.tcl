# floorplan
# The outline is solved from this netlist at the common utilization and aspect ratio.
unset frozen_die
# The coalescer row and the bank pair move west, so that the eastern third of the core
# holds no macro and the 48-entry queue and both searches take a band over the full
# height beside the query pins and the TLB pins. In the first layout with revision A's
# shares the routed repair read +52.1 ps at SS and this one +73.1 ps (runs y1 and y2).
set coalescer_row_centre 0.38
set bank_channel_centre {0.36 0.60}

# placement
set place_timing_views stage
