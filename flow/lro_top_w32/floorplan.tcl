source $flow_dir/lro_top/floorplan.tcl
