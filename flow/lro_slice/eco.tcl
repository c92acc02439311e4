# A timing repair round on a database that later stages have built. The SDC
# measures port budgets from the built tree once clock_tree_built is set, and
# unchanged cells are locked while new and resized ones are legalized.
set source [env_or ECO_SOURCE stitch]
set ::clock_tree_built 1
load_design $level_dir/$source.odb
free_test_ports
set block [ord::get_db_block]
set routed [expr {[file exists $level_dir/$source.spef]}]
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$source.spef
  }
} else {
  estimate_parasitics -placement
}

source $flow_dir/lib/legalize.tcl
source $flow_dir/lib/edits.tcl
set before [instance_masters]

# Each scan input gets a buffer at its port, and the shift mode's hold budgets
# of the scan inputs are set, so that the hold repair times the paths from
# them; the functional SDC leaves them unconstrained.
if {[buffer_scan_inputs] > 0 && !$routed} {
  estimate_parasitics -placement
}
source $flow_dir/$level/scan_inputs.tcl

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

legalize_changed $before

report_stage eco
save_stage eco
