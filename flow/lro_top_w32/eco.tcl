source $flow_dir/lro_top/eco.tcl
