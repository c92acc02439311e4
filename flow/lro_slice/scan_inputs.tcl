# The hold budgets of the scan inputs in shift mode (constraints/lro_slice_shift.sdc),
# for the repair on the routed database. Only the minimum delays are set: the
# functional clock is faster than the shift clock, so the maximum ones do not apply.
# The last chain holds the ring_clk flops, the others the clk flops.
set ring_chain [expr {[llength [get_ports {scan_out[*]}]] - 1}]
set clk_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend clk_chains $chain
}
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$ring_chain\]"]
