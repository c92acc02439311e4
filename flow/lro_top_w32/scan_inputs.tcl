source $flow_dir/lro_top/scan_inputs.tcl
