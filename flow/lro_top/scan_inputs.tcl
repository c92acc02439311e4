# The hold budgets of the scan inputs in shift mode (constraints/lro_top_shift.sdc),
# for the repair on the routed database. Only the minimum delays are set: the
# functional clock is faster than the shift clock, so the maximum ones do not apply.
# Chain 7 and the last chain of each slice hold ring_clk
# flops, the others clk flops.
set ring_chains {}
set clk_chains {}
set chain_count [llength [get_ports {scan_in[*]}]]
set slice_chains [expr {($chain_count - 8) / 8}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == 7 || ($chain >= 8 && ($chain - 8) % $slice_chains == $slice_chains - 1)} {
    lappend ring_chains $chain
  } else {
    lappend clk_chains $chain
  }
}
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 \
  [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
