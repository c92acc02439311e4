set design lro_top
set netlist [env_or NETLIST $build_root/lro_top/synth.v]
set sdc_file [env_or SDC $root/constraints/lro_top_func.sdc]

set slice_master lro_slice
set hardened_blocks [list $slice_master]
set macro_masters [list $slice_master]

# floorplan
# The spine height comes from the horizontal tracks of the descriptor bus and
# the output bus (about 400 wires at half use of M4 and M6), not from the
# cell area.
# Channels carry no logic. Column pitch and margins stay on the 0.432 um grid
# of sites and M1 to M5 tracks, so every slice copy lands on the same tracks.
set slice_channel 4.32
set edge_margin 2.16
set spine_height 30.24
set row_height 0.27

# ports
set pin_layers {M4 M6}

# grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.376
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m6_strap_offset 0.528
set m7_strap_width 0.544
set m7_strap_pitch 10.752
set m8_strap_width 1.6
set m8_strap_pitch 10.0
set m9_strap_width 1.6
set m9_strap_pitch 10.0
set bump_pitch 50.0
set bump_pad 16.0
set bump_map $flow_dir/lro_top/bump_map.csv

# clock tree
# The largest sink slew of a leaf at SS on placement parasitics before its
# driver is upsized. R12's worst clock pin at TT, routed (59.8 ps at
# east_seg_desc[13]/CLK), read 64.4 ps there on a BUFx12 leaf of nine sinks;
# four leaves of R12's top read over 55 ps.
set clock_leaf_slew_ps 55

# the longest step between repeaters from a ring_clk leaf to a
# column's ring tap at the spine
set ring_repeater_step 60.0

# routing
# M6 runs only through the spine, where its power straps already take about
# 15% of the tracks, so global routing derates it less than the other layers.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M6 0.10}

# Fifty rounds of global routing did not clear the overflow, which sat at the
# middle of a slice's port edge, where the clock and test pins crowd into
# gcells that the slice blocks. The router clears it once it has dropped the
# non-default rule of the four clock tap nets, one after each round of ten.
# Any overflow that remains is left to the detailed router.
set global_route_options {-congestion_iterations 10 -allow_congestion}

# placement
# The spine is sparse, so placement needs no routability passes. Timing-driven
# placement stopped here with a segmentation fault in its repair pass, so it is
# left off.
set place_density 0.55
set place_options {}
set place_timing_driven 0

# repair
# The slice's timing views give its pins no slew limit, so repair held the
# descriptor copies along the spine to none: one reached 585 ps at a slice pin
# at global route, and flat timing then missed setup by 26.8 ps inside the
# slice. Every pin is held to the cells' own limit.
set max_transition_ps 320

# The routed top's extracted wire capacitance on its 601 longest nets was 1.06
# times the global-route estimate at the median and 1.32 at the 90th
# percentile. With 10% in hand, 155 nets still read over 290 ps routed, and
# seven long two-pin spine nets from OA222x2 and AO221x1 drivers over 320 ps
# after the routed ECO, so repair at global route keeps 30% in hand.
set repair_margin_pct 30

# The top is repaired against views of the slice after its tree. On the views
# of the routed slice its hold at FF read 6 to 10 ps short at up to 468
# endpoints, so its margin is larger than the slice's own. A margin of 20 ps
# took 7,711 endpoints into the repair after the tree, against 1,441 at none
# and 4,830 at 10 ps, and the repair stopped at 8,682 buffers (RSZ-0060).
set hold_margin 10
set hold_buffer_percent 40

# ECO on the routed database
# The flow's extraction is sign-off's (the same rules and cut resistances),
# so the margins cover the new route that follows the edits. That route took
# 4.2 ps of hold and up to 20% of slew on untouched nets in R11's first pass.
# One BUFx2 adds about 12 ps at FF and 25 ps at SS.
set eco_hold_margin_ps 8.0
set eco_hold_step_ps 12.0
set eco_hold_step_setup_ps 30.0
set eco_setup_reserve_ps 40.0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_slew_limit_ps 250.0
set eco_slew_buffer BUFx12f_ASAP7_75t_R
# A clock sink slew of 80 ps at SS stands for about 60 ps at TT: R12's top
# read 59.8 ps at TT after its routed ECO, on a leaf just under that bound.
# The bound is set for 54 ps at TT, 3 ps under the 57 ps aimed at.
set eco_clock_sink_slew_ps 72.0

# Slew still over 300 ps at SS after the routed ECO and its route (one pin at
# 328.3 ps in R11) is taken by the driver's SLVT twin (flow/lib/swap.tcl).
set final_swap_slew_ps 300.0
