source $flow_dir/lro_top/clock.tcl
