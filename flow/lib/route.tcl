set ::clock_tree_built 1
load_design $level_dir/grt.odb
free_test_ports
set_propagated_clock [all_clocks]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  utl::error FLW 51 "grt.odb holds no global route"
}
detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter [env_or ROUTE_END_ITER 64] -verbose 1
if {![design_is_routed]} {
  utl::error FLW 50 "design has unrouted nets"
}
save_stage route
