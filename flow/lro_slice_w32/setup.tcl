source $flow_dir/lro_slice/setup.tcl

set design lro_slice_w32
set netlist [env_or NETLIST $build_root/lro_slice_w32/synth.v]

# outline, frozen with the RTL: the macro row with 30 and 12 um channels, and
# 56% utilization of the scan-inserted netlist
set fixed_outline {187.488 98.280}
