source $flow_dir/lro_slice/setup.tcl

set design lro_slice_w32
set netlist [env_or NETLIST $build_root/lro_slice_w32/synth.v]
