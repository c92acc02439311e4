set source [env_or ROUTE_SOURCE eco]
set ::clock_tree_built 1
load_design $level_dir/$source.odb
free_test_ports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route
pin_access
set options [expr {[info exists global_route_options] ? $global_route_options : {-congestion_iterations 50}}]
global_route {*}$options -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global-route parasitics
source $flow_dir/lib/legalize.tcl
set before [instance_masters]
# the shift mode's hold budgets of the scan inputs, as in the repair after the tree
source $flow_dir/$level/scan_inputs.tcl
# Slew and capacitance are repaired with a margin, since routed nets read
# slower than their global routes.
set_max_fanout $max_fanout [current_design]
if {[info exists max_transition_ps]} {
  set_max_transition $max_transition_ps [current_design]
}
set margin [expr {[info exists repair_margin_pct] ? $repair_margin_pct : 10}]
repair_design -slew_margin $margin -cap_margin $margin
# Setup is repaired to 10 ps in hand: the slice lost 6.5 ps of setup from
# global route to sign-off in R12.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# new and resized cells only are legalized, then their nets routed again
global_route -start_incremental
legalize_changed $before
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage grt
save_stage grt
