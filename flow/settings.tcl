# floorplan
set utilization 0.43
set aspect_ratio 2.0
# die solved for 43% at the RTL freeze with 32 entries (run s2)
set frozen_die {235.44 117.72}
set core_margin 1.08
set east_keepout 0.10
set tap_distance 25
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# cells
set thresholds {LVT}

# macros
set macro_master fakeregfile_64x64
set macro_halo {1.08 1.08}
set pin_channel 16.2
set macro_row_lift 12.15
set coalescer_order {u_col0 u_col1 u_col2 u_col3 u_mask u_col4 u_col5 u_col6 u_col7}
set bank_order {u_bank0 u_bank1}
# centres as shares of the core: the coalescer row's on the west nine tenths, the
# bank pair's channel in the middle band
set coalescer_row_centre 0.45
set bank_channel_centre {0.45 0.58}

# routing
# signals start at M2: router wires on M1 widened cells' M1 over their V0 contacts
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_share 0.3334
set reserved_pitch 6.144

# power grid
set rail_width 0.018
set mesh_pitch 10.8
set top_width 1.6
set top_pitch 21.6
set pin_pitch 5.4
set macro_strap_width 0.216
set macro_strap_pitch 1.2
set macro_top_pitch 10.8

# scan
set scan_chains 16
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# placement
set place_density 0.62
# Releases 1.0 to 1.4 placed with the SS views in one corner and the platform's wire RC,
# without the extraction rules that the later stages read, and their estimate gave the
# search's nets about half the capacitance that the later stages see (review row F3).
# The shipping layouts keep that setting, so that they stay release 1.4's byte for byte.
# "stage" loads both corners and the rules, as the later stages do.
set place_timing_views platform

# detailed placement and repair
set port_buffer BUFx4_ASAP7_75t_L
set place_setup_margin 20

# clock tree
set macro_clock_pins {rclk wclk}
set macro_gate_cell ICGx5_ASAP7_75t_L
# where the macro clock gates sit before the tree (placed or pin), and how the gates are
# hung on the tree after it (leaf, on the feed of their own leaf, or arrival)
set macro_gate_site placed
set gate_feeds leaf
set clock_max_skew 30
set clock_max_slew 50
set clock_cluster_size 24
set cts_setup_margin 10
set hold_margin 0

# global and detailed route
set route_setup_margin 5
set route_hold_margin 0
set global_route_options {}
set route_calls 3
set macro_route_layers {M5 M6}
set macro_route_adjustment 0.3
set antenna_margin 10

# fill and final
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# routed repair
# Revision B's power recovery spends setup slack down to release 1.2's target of +30 ps
# at SS in the flow's own reading. Sign-off's extraction read 8 to 10 ps better than the
# flow's in runs s6 and s7 but 1.5 ps worse in s9 (+30.4 ps against +31.9), so the margin
# kept is the target itself, with no allowance either way.
set recovery_margin 30
set eco_setup_margin 0
set eco_power_recovery 0
set eco_hold_margin 2
set eco_hold_padding 1
