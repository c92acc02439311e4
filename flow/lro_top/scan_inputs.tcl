# The hold budgets of the scan inputs in shift mode (constraints/lro_top_shift.sdc),
# for the repair on the routed database. Only the minimum delays are set: the
# functional clock is faster than the shift clock, so the maximum ones do not apply.
# Chain 7 and the last chain of each slice (8 + 12 * slice + 11) hold ring_clk
# flops, the others clk flops.
set ring_chains {}
set clk_chains {}
for {set chain 0} {$chain < 104} {incr chain} {
  if {$chain == 7 || ($chain >= 8 && ($chain - 8) % 12 == 11)} {
    lappend ring_chains $chain
  } else {
    lappend clk_chains $chain
  }
}
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 \
  [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
