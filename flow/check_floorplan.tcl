set database [env_or CHECK_DB $level_dir/place.odb]
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea]]
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend std_cells $inst
  }
}

# placement status
set unplaced 0
foreach inst [concat $std_cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
set limit [dict get {lro_slice M6 lro_slice_w32 M6 lro_top M7} $design]
if {$top_layer ne $limit} {
  fail "signal routing is set up to $top_layer, the limit is $limit"
} else {
  pass "signal routing up to $top_layer"
}
set top_level [[$tech findLayer $limit] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high > 0} {
  fail "$high signal pins or wires lie above $limit"
} else {
  pass "no signal pin or wire above $limit"
}

# scan: every flop a scan flop, chains within their limits once stitched
set plain {}
set scan_flops {}
foreach inst $std_cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    lappend plain $inst
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops without scan, for example [[lindex $plain 0] getName]"
} else {
  pass "[llength $scan_flops] scan flops, none without scan"
}
set stitched 0
set si_nets {}
foreach flop $scan_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net ne "NULL"} {
    dict set si_nets [$net getName] $net
  }
}
dict for {name net} $si_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr stitched
      break
    }
  }
}
if {$stitched == 0} {
  puts "note: scan chains are not stitched yet, chain lengths not checked"
} else {
  # follow each chain from its scan_in port through SI and QN, buffers included
  set longest 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          incr length
        } elseif {![string match BUF* $master] && ![string match INV* $master]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
        break
      }
      set net $next
    }
    set longest [expr {max($longest, $length)}]
  }
  if {$longest > 1000} {
    fail "a scan chain holds $longest flops, the limit is 1000"
  } else {
    pass "longest scan chain $longest flops"
  }
}

# port sides
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [box_um $box] [[$box getTechLayer] getName]]
}

proc port_centres {pattern axis} {
  set values {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [port_box [$bterm getName]] box
      lassign $box x0 y0 x1 y1
      lappend values [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    }
  }
  return [lsort -real $values]
}

if {$design in {lro_slice lro_slice_w32}} {

  # utilization by the specification's definition, from the netlist's area
  set property [odb::dbDoubleProperty_find $block netlist_cell_area]
  if {$property eq "NULL"} {
    fail "the database carries no netlist cell area"
  } else {
    set netlist_area [$property getValue]
    set macro_area 0.0
    foreach inst $macros {
      set macro_area [expr {$macro_area + [inst_area $inst]}]
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
    set achieved [expr {$netlist_area / $free}]
    set row_share [expr {$row_height / ($core_y1 - $core_y0)}]
    if {$achieved > $utilization + 1e-4 || $achieved < $utilization * (1 - $row_share)} {
      fail [format "utilization %.2f%%, the target is %.0f%%" [expr {100 * $achieved}] \
        [expr {100 * $utilization}]]
    } else {
      pass [format "utilization %.2f%% of %.1f um2 free core (target %.0f%%)" \
        [expr {100 * $achieved}] $free [expr {100 * $utilization}]]
    }
  }

  # every port on the south edge, grouped west to east
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [port_box [$bterm getName]] box layer
    if {![near [lindex $box 1] $die_y0] || $layer ne $pin_layer} {
      lappend wrong [$bterm getName]
    }
  }
  if {[llength $wrong] > 0} {
    fail "[llength $wrong] ports off the south edge or off $pin_layer, for example [lindex $wrong 0]"
  } else {
    pass "every port on the south edge on $pin_layer"
  }
  set ring_in [port_centres ring_in* x]
  set segment [port_centres seg_* x]
  set clocks [port_centres *clk x]
  set aggregate [concat [port_centres agg_* x]]
  set ring_out [port_centres ring_out* x]
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set order [list ring_in $ring_in segment $segment clocks $clocks aggregate $aggregate \
    ring_out $ring_out]
  set before $failures
  set previous ""
  set last -1.0
  foreach {group values} $order {
    if {[lindex $values 0] < $last} {
      fail "$group ports are not east of the $previous ports"
    }
    set previous $group
    set last [lindex $values end]
  }
  foreach clock $clocks {
    if {abs($clock - $middle) > 0.1 * ($die_x1 - $die_x0)} {
      fail "a clock port at $clock um is not in the middle of the edge"
    }
  }
  if {$failures == $before} {
    pass "ports ordered ring in, segment, clocks, aggregate, ring out"
  }

  # macro row: flush with the north edge, pins into channels, backs abutting
  set row {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq $window_state_master} {
      set window_state $inst
    } else {
      lappend row [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set row [lmap entry [lsort -real -index 0 $row] {lindex $entry 1}]
  set before $failures
  lassign $core core_x0 core_y0 core_x1 core_y1
  set east_edge $core_x0
  set east_pins 0
  set index 0
  foreach inst $row {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set name [$inst getName]
    if {$core_y1 - $y1 > 0.05} {
      fail "$name is not flush with the north edge"
    }
    set gap [expr {$x0 - $east_edge}]
    if {$east_pins || $pins_west} {
      if {$index == 0} {
        fail "$name has its pins on the core edge"
      } elseif {$gap < 2 * $pin_halo} {
        fail "$name faces its neighbour across [format %.2f $gap] um"
      }
    } elseif {$gap > 0.01} {
      fail "$name stands [format %.2f $gap] um from the back it should abut"
    }
    set east_edge $x1
    set east_pins [expr {!$pins_west}]
    incr index
  }
  set gap [expr {$core_x1 - $east_edge}]
  if {$east_pins && $gap < 2 * $pin_halo} {
    fail "the east macro has its pins on the core edge"
  } elseif {!$east_pins && $gap > 0.01} {
    fail "the macro row does not reach the east core edge"
  }
  set cache_gap [expr {[microns [[[lindex $row 1] getBBox] xMin]] - [microns [[[lindex $row 0] getBBox] xMax]]}]
  if {$cache_gap < $compare_channel} {
    fail [format "the compare channel is %.2f um, planned %.1f" $cache_gap $compare_channel]
  }
  for {set west 2} {$west + 1 < [llength $row]} {incr west 2} {
    set east [expr {$west + 1}]
    set gap [expr {[microns [[[lindex $row $east] getBBox] xMin]] - [microns [[[lindex $row $west] getBBox] xMax]]}]
    if {abs($gap - $bank_channel) > 0.01} {
      fail [format "a bank channel is %.2f um, planned %.1f" $gap $bank_channel]
    }
  }
  if {[$window_state getOrient] ni {R0 MX}} {
    fail "the window-state macro does not face west"
  }
  set bank_bottom [microns [[[lindex $row 3] getBBox] yMin]]
  if {[microns [[$window_state getBBox] yMax]] > $bank_bottom + 0.01} {
    fail "the window-state macro is not below the bank row"
  }
  if {$failures == $before} {
    pass [format "macro row with a %.2f um compare channel, banks facing in pairs" $cache_gap]
  }

  # pin-side keep-outs
  set intruders 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] in {R0 MX}} {
      set keepout [list [expr {$x0 - $pin_halo + 0.01}] $y0 $x0 $y1]
    } else {
      set keepout [list $x1 $y0 [expr {$x1 + $pin_halo - 0.01}] $y1]
    }
    foreach cell $std_cells {
      lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
      if {$cx1 > [lindex $keepout 0] && $cx0 < [lindex $keepout 2] \
          && $cy1 > [lindex $keepout 1] + 0.01 && $cy0 < [lindex $keepout 3] - 0.01} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside pin-side halos"
  } else {
    pass "pin-side halos of $pin_halo um are clear"
  }

} else {

  # slice rows facing the spine
  set spine_bottom $die_y0
  set spine_top $die_y1
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {max($spine_bottom, $y1)}]
    } else {
      set spine_top [expr {min($spine_top, $y0)}]
    }
  }
  set north 0
  set south 0
  set columns {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    regexp {([0-9]+)} [$inst getName] -> index
    set orient [$inst getOrient]
    if {$index < 4 && $orient eq "R0" && [near $y0 $spine_top]} {
      incr north
    } elseif {$index >= 4 && $orient eq "MX" && [near $y1 $spine_bottom]} {
      incr south
    } else {
      fail "slice [$inst getName] ($orient) does not face the spine from its row"
    }
    lappend columns [list $x0 $x1]
  }
  set columns [lsort -real -unique -index 0 $columns]
  for {set column 1} {$column < [llength $columns]} {incr column} {
    set gap [expr {[lindex $columns $column 0] - [lindex $columns [expr {$column - 1}] 1]}]
    if {$gap > 10.0 || $gap < 0} {
      fail [format "a channel between slices is %.2f um, the limit is 10" $gap]
    }
  }
  if {$north == 4 && $south == 4} {
    pass [format "4 north and 4 south slices facing a %.2f um spine" \
      [expr {$spine_top - $spine_bottom}]]
  } else {
    fail "$north north and $south south slices, 4 of each expected"
  }

  # cells in the spine only, keep-outs over the slice rows
  set outside 0
  foreach cell $std_cells {
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cy0 < $spine_bottom - 0.01 || $cy1 > $spine_top + 0.01} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside cells outside the spine"
  } else {
    pass "every cell in the spine"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {($by1 >= $spine_bottom - 0.01 && $by0 <= $die_y0 + 2 * $edge_margin) \
        || ($by0 <= $spine_top + 0.01 && $by1 >= $die_y1 - 2 * $edge_margin)} {
      incr covered
    }
  }
  if {$covered < 2} {
    fail "placement blockages do not cover both slice rows"
  }

  # parser and clocks west, DMA east, both in the spine
  set before $failures
  foreach {pattern edge} {seg_* left clk left ring_clk left rst_n left ring_in* left \
      dma_* right ring_out* right scan_in* left scan_out* right} {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lassign [port_box [$bterm getName]] box
      lassign $box x0 y0 x1 y1
      set on_edge [expr {$edge eq "left" ? [near $x0 $die_x0] : [near $x1 $die_x1]}]
      set in_spine [expr {$y0 >= $spine_bottom && $y1 <= $spine_top}]
      if {!$on_edge || (!$in_spine && ![string match scan_* $pattern])} {
        fail "port [$bterm getName] is not on the $edge edge of the spine"
        break
      }
    }
  }
  if {$failures == $before} {
    pass "parser ports and clocks west, DMA ports east"
  }
}

if {$failures > 0} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: pass"
