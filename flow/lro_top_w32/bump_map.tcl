source $flow_dir/lro_top/bump_map.tcl
