# Hold endpoints of a routed database under the routed ECO's margin, timed
# with one corner alone, as sign-off times them: with several corners loaded,
# the port budgets that the SDC takes from the built tree (at_mean_arrival)
# are not the fast corner's, and the ring ports read 20 to 30 ps worse (R19).
# Called by the routed ECO, which gives the corner, its parasitics and the
# output file.
set ::clock_tree_built 1
set corner $::env(HOLD_CORNER)
load_design $level_dir/route.odb [list $corner]
free_test_ports
set_propagated_clock [all_clocks]
# the ECO's session renames instances that bear a net's name before it
# extracts, so its SPEF names them so (flow/lib/rename.tcl)
set block [ord::get_db_block]
source $flow_dir/lib/rename.tcl
source $flow_dir/$level/scan_inputs.tcl
read_spef -corner $corner $::env(HOLD_SPEF)
set out [open $::env(HOLD_TARGETS) w]
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin_ps] {
  puts $out [list [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]]
  incr count
}
close $out
utl::info FLW 82 "$count hold endpoints under $eco_hold_margin_ps ps at $corner alone"
