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

# Splits a clock leaf whose driver is already the largest cell. The sink
# farthest from the driver seeds a second group, and each sink joins the
# nearer of that sink and the driver, so that a few sinks far off (R24: one
# flop 80 um from a leaf whose twelve other sinks lay within 30 um) are
# parted from the rest. The far group gets a copy of the driver on the same
# input net, placed at the group's centre for the legalizer to move, so its
# latency moves by the input net's longer wire and added load only. R24's
# second routed ECO cut the sinks at the median instead: the near half went
# to the copy, the far flop stayed on the old driver, and its slew rose from
# 63.6 to 94.1 ps at TT. The new net takes the old one's signal type and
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
    lappend sinks [list $pin $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 77 "$name has [llength $sinks] sink and is not split"
    return 0
  }
  lassign [lindex [lsort -integer -decreasing -index 3 $sinks] 0] far_pin far_x far_y
  set moved {}
  foreach sink $sinks {
    lassign $sink pin x y own
    if {abs($x - $far_x) + abs($y - $far_y) < $own} {
      lappend moved $sink
    }
  }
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
