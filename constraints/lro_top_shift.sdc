source /opt/signoff/sdc.tcl

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift mode: every flop takes its scan input, every clock gate is open and
# the reset pins reach the logic through the bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads; timing views are written with lro_no_drivers set, because a
# driving cell on the clock port would enter every arc of the view
if {![info exists ::lro_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# parser, clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {seg_valid seg_desc[*]}]
set_input_delay {*}$core -min 0 [get_ports {seg_valid seg_desc[*]}]
set_output_delay {*}$core -max 500 [get_ports seg_ready]
set_output_delay {*}$core -min 0 [get_ports seg_ready]

# DMA queues, clk
set_input_delay {*}$core -max 625 [get_ports dma_ready]
set_input_delay {*}$core -min 0 [get_ports dma_ready]
set_output_delay {*}$core -max 625 [get_ports {dma_valid dma_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dma_valid dma_data[*]}]

# register ring, ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2250 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan chains; chain 7 and the last chain of each slice hold
# ring_clk flops, the others clk flops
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
set clk_heads [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_tails [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set ring_heads [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
set ring_tails [get_ports [lmap chain $ring_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 2500 $clk_heads
set_input_delay {*}$core -min 0 $clk_heads
set_output_delay {*}$core -max 2500 $clk_tails
set_output_delay {*}$core -min 0 $clk_tails
set_input_delay {*}$ring -max 2500 $ring_heads
set_input_delay {*}$ring -min 0 $ring_heads
set_output_delay {*}$ring -max 2500 $ring_tails
set_output_delay {*}$ring -min 0 $ring_tails

# asynchronous resets
# rst_n clears the reset synchronizer and, through the test bypass, reaches every clk
# register; the tester holds it still while it shifts, so bound it to one clk period of func mode
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold or removal check
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n clears the reset synchronizer and, through the test bypass, reaches every
# ring_clk register; the tester holds it still while it shifts, so bound it to one clk period of func mode
set_max_delay -ignore_clock_latency 1250 -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold or removal check
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# every path from ring_clk to clk ends in a synchronizer, or in the slices' configuration
# copy, whose source the handshake holds still; bound it to one clk period of func mode
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
# the same crossing has no hold relation, its clocks being asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# every path from clk to ring_clk ends in a synchronizer or in a counter shadow,
# whose source the handshake holds still; bound it to one clk period of func mode
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
# the same crossing has no hold relation, its clocks being asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
