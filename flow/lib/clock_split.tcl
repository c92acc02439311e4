# Clock leaves that an upsize cannot mend, for the routed ECO of release 1.2's
# top and of the derivative's (ROUTE_ECO_LATE_FIXES in flow/lib/route_eco.tcl).

# Clock leaf drivers (clkbuf_*) at the largest cell of clock_upsizes whose
# worst sink slew in the loaded corners is above limit_ps. Returns a list of
# driver names and slews in ps.
proc clock_leaves_at_top {limit_ps} {
  set largest [lindex $::clock_upsizes end]
  set leaves {}
  foreach driver [get_cells -quiet clkbuf_*] {
    if {[get_property [get_lib_cells -of_objects $driver] name] ne $largest} {
      continue
    }
    set out [get_pins -of_objects $driver -filter "direction == output"]
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit_ps} {
      lappend leaves [get_full_name $driver] $worst
    }
  }
  return $leaves
}

# Splits a clock leaf whose driver is already the largest cell: its sinks are
# cut in two at the median along the axis of their wider spread, and the half
# on the far side of the cut from the driver gets a copy of the driver on the
# same input net, placed at that half's centre for the legalizer to move. Each
# half then has about half the wire, and both drivers see the same input, so
# the latency of either half moves by its shorter wire and the input net's
# added load only. The new net takes the old one's signal type and
# non-default rule. Returns the number of sinks moved, 0 for a leaf with
# fewer than two sinks.
proc split_clock_leaf {name index} {
  set block [ord::get_db_block]
  set driver [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $driver] name]
  set in_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  set out_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set db_out [sta::sta_to_db_net $out_net]
  set box [[sta::sta_to_db_inst $driver] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend sinks [list $pin $x $y]
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 77 "$name has [llength $sinks] sink and is not split"
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set cut [lindex $sorted $half $axis]
  set own [expr {$axis == 1 ? $dx : $dy}]
  set moved [expr {$own < $cut ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set copy eco_clock_split_$index
  set net_name eco_clock_split_net_$index
  make_instance $copy [lindex [get_lib_cells */$master] 0]
  set new_net [make_net $net_name]
  connect_pin $in_net $copy/A
  connect_pin $new_net $copy/Y
  foreach sink $moved {
    disconnect_pin $out_net [lindex $sink 0]
    connect_pin $new_net [lindex $sink 0]
  }
  set db_net [sta::sta_to_db_net $new_net]
  $db_net setSigType [$db_out getSigType]
  if {[$db_out getNonDefaultRule] ne "NULL"} {
    $db_net setNonDefaultRule [$db_out getNonDefaultRule]
  }
  set inst [$block findInst $copy]
  $inst setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $inst setPlacementStatus PLACED
  return [llength $moved]
}
