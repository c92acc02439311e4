source $flow_dir/lro_slice/pdn.tcl
