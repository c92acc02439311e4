load_design $level_dir/place.odb
free_test_ports
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# spine geometry from the slices
set slices [insts_of $slice_master]
set spine_bottom 0.0
set spine_top 1e9
set column_x {}
foreach inst $slices {
  lassign [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] \
    [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, $y1)}]
  } else {
    set spine_top [expr {min($spine_top, $y0)}]
    lappend column_x [expr {($x0 + $x1) / 2}]
  }
}
set column_x [lsort -real $column_x]
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]

# trunk
# clk enters at the west end of the spine and runs east on repeaters to the
# middle, then splits twice so that the four column taps see the same delay.
# Trunk wires take a rule of double spacing at the default width. With double
# width as well, the top's detailed route ended on 57 rect-only markers, all on
# the trunk nets, after six rounds.
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set repeater_step 100.0
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

proc add_clock_buffer {name input x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$buffer findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

set middle [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set trunk $clock_net
set trunk_nets [list $clock_net]
set step 0
for {set x $repeater_step} {$x < $middle} {set x [expr {$x + $repeater_step}]} {
  set trunk [add_clock_buffer clock_trunk_[incr step] $trunk $x $trunk_y]
  lappend trunk_nets $trunk
}
set split [add_clock_buffer clock_split $trunk $middle $trunk_y]
lappend trunk_nets $split
set taps {}
foreach pair {{0 1} {2 3}} {
  set half_x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2}]
  set half [add_clock_buffer clock_half_[lindex $pair 0] $split $half_x $trunk_y]
  lappend trunk_nets $half
  foreach column $pair {
    lappend taps [add_clock_buffer clock_tap_$column $half [lindex $column_x $column] $trunk_y]
  }
}
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Each tap feeds its column's slices and two groups of sinks: the registers,
# and the clock gates of the gated branches. R10 hung both groups on one tree
# below a common delay chain; a gated branch then reached its registers about
# 110 ps after the ungated registers of its column at SS (gate, then a tree of
# its own), the mean arrival sat among the gated registers, and ungated port
# registers were 83 ps early against it. With a group of its own each, the
# chain of each group is sized to the column's target.
set group_taps {}
proc group_tap {group} {
  if {![dict exists $::group_taps $group]} {
    set column [expr {$group % 4}]
    set tap [lindex $::taps $column]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    set name [expr {$group < 4 ? "clock_rtap_$column" : "clock_gtap_$column"}]
    dict set ::group_taps $group [add_clock_buffer $name $tap [microns $x] [microns $y]]
  }
  return [dict get $::group_taps $group]
}

# the column whose middle lies nearest a pin
proc nearest_column {iterm} {
  lassign [$iterm getAvgXY] - x y
  set x [microns $x]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# sinks to their group of the nearest column; slices hang on the taps after the build
set slice_pins {}
foreach iterm $sinks {
  set nearest [nearest_column $iterm]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend slice_pins $iterm [lindex $taps $nearest]
  } elseif {[string match ICG* [$master getName]]} {
    $iterm connect [group_tap [expr {$nearest + 4}]]
  } else {
    $iterm connect [group_tap $nearest]
  }
}
detailed_placement

# local trees below the group taps, the ring clock and the gated branches
set groups [lsort -integer [dict keys $group_taps]]
set tree_nets [lmap group $groups {[dict get $group_taps $group] getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_propagated_clock [all_clocks]
# The names go over as one plain string. Passed as a Tcl list, the escaped
# names (g_merge\[0\]...) arrive in braces, no net matches them, and the
# build stops with CTS-0056.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
foreach {iterm tap} $slice_pins {
  $iterm connect $tap
}

# ring clock taps
# The tree builder hangs the slices' ring_clk pins on its leaves, four pins a
# leaf across two columns: in R11 one leaf drove slices 2, 3, 6 and 7 over
# about 150 um of wire, and the pins of slices 3 and 7 saw 187 ps of slew at
# FF, against 21 to 28 ps at the clk pins, which hang on taps at the spine.
# Inside a slice the ring_clk port feeds the launching and capturing branches
# apart, so flat timing read that slew and wire there and found hold 8 ps
# worse than the slice alone (-3.6 ps at FF). Each column's ring_clk pins take
# a tap of their own at the spine between them, fed from the leaf that fed
# them, with a repeater every ring_repeater_step um of the way.
set ring_pins {}
foreach inst $slices {
  set iterm [$inst findITerm ring_clk]
  set nearest [nearest_column $iterm]
  dict lappend ring_pins [list $nearest [[$iterm getNet] getName]] $iterm
}
set ring_taps 0
dict for {key pins} $ring_pins {
  lassign $key column feed_name
  set feed [$block findNet $feed_name]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 66 "ring clock net $feed_name has no driver"
  }
  lassign [$driver getAvgXY] - dx dy
  set dx [microns $dx]
  set dy [microns $dy]
  set tx 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    set tx [expr {$tx + [microns $x] / [llength $pins]}]
  }
  set ty $trunk_y
  set repeaters [expr {int((abs($tx - $dx) + abs($ty - $dy)) / $ring_repeater_step)}]
  set net $feed
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set net [add_clock_buffer clock_ring_repeater_${column}_$index $net \
      [expr {$dx + ($tx - $dx) * $fraction}] [expr {$dy + ($ty - $dy) * $fraction}]]
  }
  set tap [add_clock_buffer clock_ring_tap_$column $net $tx $ty]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  utl::info FLW 67 [format "ring_clk column %d: tap at %.1f um, %d repeaters from %s, %d pins" \
    $column $tx $repeaters [[$driver getInst] getName] [llength $pins]]
  incr ring_taps
}
if {$ring_taps == 0} {
  utl::error FLW 68 "no slice ring_clk pin found"
}
detailed_placement
estimate_parasitics -placement

# leaf drivers with a slow sink slew take the next larger buffer
source $flow_dir/lib/edits.tcl
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  if {[llength [slow_clock_leaves $clock_leaf_slew_ps 1]] == 0} {
    break
  }
}

# spine registers against the slices' insertion delay
# The spine registers of a column should see their tap plus the routed slice's
# own insertion delay, as the slice flops do. Delay buffers go between each tap
# and its local trees, sized at the slow corner from one measured stage.
set ::clock_tree_built 1
set insertion {}
set view [open $build_root/$slice_master/reports/clock_insertion_final.txt]
while {[gets $view line] >= 0} {
  lassign $line clock corner delay
  dict set insertion $corner $delay
}
close $view

# groups 0 to 3 are the columns' registers, 4 to 7 their clock gates
set tap_names {}
foreach group {0 1 2 3 4 5 6 7} {
  lappend tap_names [expr {[dict exists $group_taps $group] ? [[dict get $group_taps $group] getName] : ""}]
}
set slice_tap_names [lmap net $taps {$net getName}]
proc tap_column {net} {
  while {$net ne "NULL"} {
    set column [lsearch -exact $::tap_names [$net getName]]
    if {$column >= 0} {
      return $column
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

proc mean_values {sums} {
  set means {}
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc column_arrivals {} {
  set sums {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set column [tap_column [[sta::sta_to_db_pin $pin] getNet]]
    if {$column < 0} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend sums $column,$corner [expr {$time * 1e12}]
    }
  }
  return [mean_values $sums]
}

proc slice_pin_arrivals {} {
  set sums {}
  foreach cell [get_cells -filter "ref_name == $::slice_master" *] {
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set column [lsearch -exact $::slice_tap_names [[$iterm getNet] getName]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {corner time} [dict get $arrivals clk] {
        dict lappend sums $column,$corner [expr {$time * 1e12}]
      }
    }
  }
  return [mean_values $sums]
}

# delay chains, one a group, each stage added next to the local trees
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain_end {}
set stages {}
foreach column $groups {
  set tap [dict get $group_taps $column]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  dict set chain_end $column [list $tap [microns $x] [microns $y]]
  dict set stages $column 0
}

proc add_delay_stage {column} {
  lassign [dict get $::chain_end $column] feed x y
  set count [expr {[dict get $::stages $column] + 1}]
  set name clock_delay_${column}_$count
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$feed getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$::block findNet VDD]
  [$buffer findITerm VSS] connect [$::block findNet VSS]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  dict set ::chain_end $column [list $output $x $y]
  dict set ::stages $column $count
}

proc remove_delay_stage {column} {
  lassign [dict get $::chain_end $column] output x y
  set count [dict get $::stages $column]
  set buffer [$::block findInst clock_delay_${column}_$count]
  set feed [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbNet_destroy $output
  dict set ::chain_end $column [list $feed $x $y]
  dict set ::stages $column [expr {$count - 1}]
}

# The first round assumes 25 ps a stage at the slow corner, later rounds use
# what the last stages measured.
set slow [lindex $corners 0]
set stage_delay {}
foreach column $groups {
  dict set stage_delay $column 25.0
}
set added {}
set previous {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [column_arrivals]
  set pins [slice_pin_arrivals]
  set total 0
  foreach column $groups {
    if {![dict exists $means $column,$slow]} {
      continue
    }
    set spine [dict get $means $column,$slow]
    if {[dict exists $added $column] && [dict get $added $column] != 0} {
      set measured [expr {($spine - [dict get $previous $column]) / [dict get $added $column]}]
      if {$measured > 1.0} {
        dict set stage_delay $column $measured
      }
    }
    set target [expr {[dict get $pins [expr {$column % 4}],$slow] + [dict get $insertion $slow]}]
    set count [expr {max(-[dict get $stages $column], \
      int(floor(($target - $spine) / [dict get $stage_delay $column] + 0.5)))}]
    utl::info FLW 50 [format "round %d column %d: spine %.1f ps, target %.1f ps, %d stages, %d more" \
      $round $column $spine $target [dict get $stages $column] $count]
    dict set previous $column $spine
    dict set added $column $count
    for {set index 0} {$index < $count} {incr index} {
      add_delay_stage $column
    }
    for {set index 0} {$index > $count} {incr index -1} {
      remove_delay_stage $column
    }
    incr total [expr {abs($count)}]
  }
  if {$total == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
read_sdc $sdc_file
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set means [column_arrivals]
set pins [slice_pin_arrivals]
set out [open $level_dir/reports/clock_balance.rpt w]
puts $out [format "%-7s %-6s %7s %10s %10s %10s %7s" corner group slice spine target difference stages]
foreach corner $corners {
  foreach column $groups {
    if {![dict exists $means $column,$corner]} {
      continue
    }
    set target [expr {[dict get $pins [expr {$column % 4}],$corner] + [dict get $insertion $corner]}]
    set spine [dict get $means $column,$corner]
    puts $out [format "%-7s %-6d %7.1f %10.1f %10.1f %10.1f %7d" $corner $column \
      [dict get $pins [expr {$column % 4}],$corner] $spine $target [expr {$spine - $target}] [dict get $stages $column]]
  }
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
  foreach corner $corners {
    set values {}
    dict for {pin times} [dict get $latencies $clock] {
      lappend values [expr {[dict get $times $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] [mean_clock_arrival $clock $corner] $low $high [expr {$high - $low}]]
  }
}
close $out
report_clock_skew -setup >> $level_dir/reports/clock_balance.rpt
report_clock_skew -hold >> $level_dir/reports/clock_balance.rpt
report_stage cts
save_stage cts
