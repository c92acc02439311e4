source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the tester drives the chain heads only in shift mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads; timing views are written with lro_no_drivers set, because a
# driving cell on the clock port would enter every arc of the view
if {![info exists ::lro_no_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# spine interface, clk
set spine [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n seg_valid seg_desc[*] agg_ready}]
set spine_outputs [get_ports {seg_credit agg_valid agg_data[*]}]
set_input_delay {*}$spine -max 800 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max 800 $spine_outputs
set_output_delay {*}$spine -min -30 $spine_outputs

# register ring, ring_clk
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in[*]}]
set_input_delay {*}$ring -max 2250 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2250 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan chain tails carry no data in this mode and take the budgets of their domains;
# the last chain holds the ring_clk flops, the others the clk flops
set ring_chain [expr {[llength [get_ports {scan_out[*]}]] - 1}]
set clk_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend clk_chains $chain
}
set clk_tails [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$spine -max 800 $clk_tails
set_output_delay {*}$spine -min 0 $clk_tails
set_output_delay {*}$ring -max 800 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# clock domain crossings
# every path from ring_clk to clk ends in a synchronizer or in the configuration copy,
# whose source the handshake holds still; bound it to one clk period
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
# the same crossing has no hold relation, its clocks being asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# every path from clk to ring_clk ends in a synchronizer or in the counter shadow,
# whose source the handshake holds still; bound it to one clk period
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
# the same crossing has no hold relation, its clocks being asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
