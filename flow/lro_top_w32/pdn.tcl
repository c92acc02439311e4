source $flow_dir/lro_top/pdn.tcl
