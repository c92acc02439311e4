source $flow_dir/lro_slice/clock.tcl
