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

# clock tree
# Each macro's clock gates sit beside its clock pins and hang on the tree buffer whose
# arrival brings the macro pins nearest the registers' mean, within 30 um and two gates
# a buffer. A gate that misses by over 6 ps tries the 16 best-ranked buffers in place,
# directly and through one or two clock buffers, and a pin less than 6 ps inside the
# registers' spread counts as a miss of another order. Feeds of leaves whose registers
# sit over 15 ps after the mean are made stronger.
set macro_gate_site pin
set gate_feeds arrival
set macro_gate_reach 30
set macro_gate_wire_cost 0.5
set macro_gates_per_feed 2
set macro_clock_advance 0
set macro_clock_tolerance 6
set macro_feed_trials 16
set macro_trial_reach 30
set macro_feed_buffer BUFx4f_ASAP7_75t_L
set macro_feed_chain 2
set macro_spread_guard 6
set late_leaf_limit 15
set late_feed_buffer BUFx6f_ASAP7_75t_L

# global route
# The repair on global routes pads no end that meets hold (a margin just under zero);
# the routed repair sets the final margin on extracted wires.
set route_hold_margin -0.5
# The write data of the coalescer's columns crosses the macro row on M6 at the height
# of the data pins, and the macro grid leaves M6 over the macros free but for its
# landings, so only M5 is derated there.
set macro_route_layers {M5}
# A limit of 100 overflow rounds, tried against the last tracks of overflow; the router
# still ends after 16 to 24 rounds (run x10).
set global_route_options {-congestion_iterations 100}

# routed repair
# Setup slack above +32 ps goes back to power before the hold repair, a 2 ps allowance
# over the target for sign-off's extraction. The hold repair brings every end to its
# 2 ps margin and pads no end that already meets it.
set eco_power_recovery 1
set recovery_margin 32
set eco_hold_padding 0
