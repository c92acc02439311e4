# Global route of the placed netlist, before the clock tree, for the congestion
# map that sets the macro channels. Overflow is reported, not repaired.
load_design $level_dir/place.odb
free_test_ports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $level_dir/reports/trial_congestion.rpt
estimate_parasitics -global_routing
report_stage trial_grt

# congestion map and layout
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([microns [$die dx]], [microns [$die dy]]) / 1000}]
set hidden {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution $resolution {*}$hidden \
  -display_option {{Heat Maps/Routing Congestion} true} $level_dir/images/trial_congestion.png
save_image -resolution $resolution {*}$hidden \
  -display_option {{Heat Maps/Placement Density} true} $level_dir/images/trial_density.png
save_image -resolution $resolution {*}$hidden $level_dir/images/trial_place.png
