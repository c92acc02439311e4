source $flow_dir/lro_slice/floorplan.tcl
