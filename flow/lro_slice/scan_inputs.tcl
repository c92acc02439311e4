# The hold budgets of the scan inputs in shift mode (constraints/lro_slice_shift.sdc),
# for the repair on the routed database. Only the minimum delays are set: the
# functional clock is faster than the shift clock, so the maximum ones do not apply.
# Chain 11 holds the ring_clk flops, chains 0 to 10 the clk flops.
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10} {format {scan_in[%d]} $chain}]]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[11]}]
