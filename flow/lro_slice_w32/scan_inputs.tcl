source $flow_dir/lro_slice/scan_inputs.tcl
