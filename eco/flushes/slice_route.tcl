set ::clock_tree_built 1
load_design $level_dir/eco_routed.odb
free_test_ports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/scan_inputs.tcl
source $flow_dir/../eco/flushes/cone.tcl
if {![design_is_routed]} {
  utl::error FLW 123 "slice has unrouted nets after the FLUSHES ECO"
}

# Extraction drops the router's patches and orders every wire again, so the
# database is written before it and kept only once its timing is judged.
set pending $level_dir/route_pending.odb
write_db $pending

# extracted as sign-off extracts
set eco_spef $level_dir/eco_flushes.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_spef
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
set report [open $level_dir/reports/eco_flushes.rpt a]
cone_report $report "after, extracted"

# The change only moves loads between existing nets, so it needs no repair
# unless the moved loads cost a path its margin. The stage stops there
# rather than write a design with a new miss.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
close $report
file delete $eco_spef
if {$setup < 0 || $hold < 0} {
  utl::error FLW 124 [format "FLUSHES ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
}
file rename -force $pending $level_dir/route.odb
