source $flow_dir/lro_top/setup.tcl

set netlist [env_or NETLIST $build_root/lro_top_w32/synth.v]
set slice_master lro_slice_w32
set hardened_blocks [list $slice_master]
set macro_masters [list $slice_master]
set bump_map $flow_dir/lro_top_w32/bump_map.csv
