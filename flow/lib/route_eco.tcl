set ::clock_tree_built 1
load_design $level_dir/route.odb
free_test_ports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/lib/legalize.tcl
source $flow_dir/lib/edits.tcl
source $flow_dir/lib/clock_split.tcl
source $flow_dir/lib/rename.tcl
source $flow_dir/$level/scan_inputs.tcl

# extracted as sign-off extracts
set eco_spef $level_dir/route_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_spef
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}

set before [instance_masters]
set report [open $level_dir/reports/route_eco.rpt w]
puts $report "ECO on the routed database, on extracted parasitics at [join $corners {, }]"
puts $report [format "before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[[$iterm getInst] getBBox] getBox] x y
  }
  return [list [microns $x] [microns $y]]
}

# hold endpoints below the margin, each with a chain of delay buffers at its pin
# where its setup slack covers the chain
set hold_cell [lindex [get_lib_cells */$eco_hold_buffer] 0]
set hold_edits 0
set hold_buffers 0
set hold_skipped {}
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin_ps]
set targets {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[dict exists $targets $name]} {
    continue
  }
  dict set targets $name [list $pin [get_property $end slack]]
}
# every figure is read before the first edit, since each edit makes the next
# query time the design again
set plans {}
dict for {name entry} $targets {
  lassign $entry pin slack
  set count [expr {int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_step_ps))}]
  set setup [get_property $pin slack_max]
  if {$setup < $eco_setup_reserve_ps + $count * $eco_hold_step_setup_ps} {
    lappend hold_skipped [format "%s hold %.1f ps setup %.1f ps" $name $slack $setup]
    continue
  }
  lappend plans [list $name $pin $slack $setup $count [pin_location $pin]]
}

# Release 1.2's and the derivative's tops set ROUTE_ECO_LATE_FIXES: a clock
# leaf over the bound at the largest cell is split (split_clock_leaf), and a
# slew buffer goes halfway between the driver and the slowest pin, since a
# buffer at the driver left 323.7 ps at SS on a slice's ring input, a long
# net between two slices (R24). Their sink bound is ECO_CLOCK_SINK_SLEW_PS:
# R24's leaves read 65 to 68 ps at SS on sign-off's extraction for 61 to
# 64.5 ps at TT, so 72 ps at SS did not hold them under 60 ps at TT.
set late_fixes [env_or ROUTE_ECO_LATE_FIXES 0]
set eco_clock_sink_slew_ps [env_or ECO_CLOCK_SINK_SLEW_PS $eco_clock_sink_slew_ps]

# nets over the slew bound at any pin, each with a strong buffer at its driver
set slew_nets {}
set slew_pins {}
foreach pin [get_pins -quiet -filter "direction == input" */*] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $eco_slew_limit_ps} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $slew_nets $name] || [dict get $slew_nets $name] < $slew} {
    dict set slew_nets $name $slew
    dict set slew_pins $name [pin_location $pin]
  }
}

# clock leaves whose sinks see a slow slew
set upsizes [slow_clock_leaves $eco_clock_sink_slew_ps 0]
set splits [expr {$late_fixes ? [clock_leaves_at_top $eco_clock_sink_slew_ps] : {}}]

# hold edits
global_route -start_incremental
foreach plan $plans {
  lassign $plan name pin slack setup count location
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $location \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
  puts $report [format "hold %-70s %7.1f ps, setup %7.1f ps: %d buffers" $name $slack $setup $count]
  incr hold_edits
}
foreach line $hold_skipped {
  puts $report "hold left, setup too short: $line"
}

# slew edits
set slew_cell [lindex [get_lib_cells */$eco_slew_buffer] 0]
set slew_buffers 0
dict for {name slew} $slew_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set location {}
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
      set location [list [microns [$box xMin]] [microns [$box yMin]]]
    }
  } else {
    lassign [$driver getAvgXY] ok x y
    set location [list [microns $x] [microns $y]]
  }
  set far [dict get $slew_pins $name]
  if {$late_fixes && [llength $location] == 2 && [llength $far] == 2} {
    set location [list [expr {([lindex $location 0] + [lindex $far 0]) / 2.0}] \
      [expr {([lindex $location 1] + [lindex $far 1]) / 2.0}]]
  }
  insert_buffer -buffer_cell $slew_cell -net [get_nets [string map {\\ {}} $name]] -location $location \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  puts $report [format "slew %-70s %7.1f ps: buffer at %s" $name $slew \
    [expr {[llength $location] == 2 ? [format "%.1f %.1f um" {*}$location] : "its driver"}]]
  incr slew_buffers
}

# clock leaf edits
foreach {name bigger} $upsizes {
  replace_cell $name [lindex [get_lib_cells */$bigger] 0]
  puts $report "clock leaf $name -> $bigger"
}
set leaves [expr {[llength $upsizes] / 2}]
set split_count 0
foreach {name worst} $splits {
  set moved [split_clock_leaf $name $split_count]
  if {$moved} {
    puts $report [format "clock leaf %s split, %.1f ps at its slowest sink: %d sinks to eco_clock_split_%d" \
      $name $worst $moved $split_count]
    incr split_count
  }
}

puts $report "$hold_edits hold endpoints with $hold_buffers buffers, [llength $hold_skipped] left; $slew_buffers slew buffers; $leaves clock leaves resized, $split_count split"
close $report
utl::info FLW 80 "route ECO: $hold_buffers hold buffers at $hold_edits endpoints, $slew_buffers slew buffers, $leaves clock leaves, $split_count split"

# place and route the changes
set changed [legalize_changed $before]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# With the other nets' wires kept, the router's first round on the top had
# 446,556 markers halfway, against 3,474 when it routed the whole top from its
# guides. Every wire goes, and the top is routed again from the updated guides.
# A level whose first route only measures the parasitics for these edits
# (ROUTE_ECO_REROUTE) is routed again even when no edit was made.
if {[llength $changed] || [env_or ROUTE_ECO_REROUTE 0]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $level_dir/reports/route_eco_drc.rpt -droute_end_iter [env_or ROUTE_END_ITER 64] -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 81 "design has unrouted nets after the route ECO"
  }
}
file delete $eco_spef
save_stage route_eco
