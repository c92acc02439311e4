source $flow_dir/lro_slice/eco.tcl
