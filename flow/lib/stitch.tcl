set ::clock_tree_built 1
load_design $level_dir/cts.odb
estimate_parasitics -placement
set block [ord::get_db_block]

# own chains by clock, in port order: the last one takes the ring_clk flops
if {$design eq "lro_top"} {
  set own_chains 8
} else {
  set own_chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
}
set chain_clocks [concat [lrepeat [expr {$own_chains - 1}] clk] ring_clk]
set max_chain_length 1000

# clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 60 "clock net [$net getName] is driven by '$master'"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by domain
set flops_of {}
set clock_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [clock_source $clock_net]
  }
  dict lappend flops_of [dict get $clock_of_net $clock_net] $inst
}

# Each synchronizer's second stage rides on its first stage, so that the
# first stage's output feeds nothing new and never ends a chain.
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match *u_sync*stage1* [$inst getName]]} {
    continue
  }
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]]} {
          if {$pin eq "D"} {
            lappend found $load
          }
        } elseif {[$iterm isInputSignal]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 61 "[$inst getName] feeds [llength $found] flops, not one second stage"
  }
  if {[[$inst findITerm CLK] getNet] ne [[$found findITerm CLK] getNet]} {
    utl::warn FLW 62 "[$inst getName] and [$found getName] are on different clock nets"
  }
  dict set second_stage $inst $found
}

# clock arrival of every scan flop at the fast corner, where hold is tightest
set flop_latency {}
foreach clock [lsort -unique $chain_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin times} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set flop_latency $inst [expr {[dict get $times fast] * 1e12}]
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# units and child clock nets on one clock net, each with its location
proc clock_net_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      if {$inst in $::riders} {
        continue
      }
      set unit [list $inst]
      if {[dict exists $::second_stage $inst]} {
        lappend unit [dict get $::second_stage $inst]
      }
      lappend items [list unit $unit [center [$inst getBBox]]]
      continue
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend items [list net $output [center [$inst getBBox]]]
    }
  }
  return $items
}

proc parent_net {net} {
  if {[$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  return [[$driver findITerm $input] getNet]
}

# depth-first walk of the tree below a net; the nearest item comes next
proc walk_tree {net from} {
  set items [clock_net_items $net]
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set gap [distance $from [lindex $item 2]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $items $best] kind object spot
    set items [lreplace $items $best $best]
    if {$kind eq "unit"} {
      lappend order [list $net $object]
      set from [center [[lindex $object end] getBBox]]
    } else {
      lassign [walk_tree $object $from] below from
      lappend order {*}$below
    }
  }
  return [list $order $from]
}

# chain order
# The tree is built, so a domain's flops are taken in a depth-first walk of
# it: flops on one leaf net stay together, and the hop from one leaf to the
# next crosses at the lowest branch of the tree that they share. The hold check
# of a hop derates the clock paths below that branch, which costs more than
# the skew between the two leaves.
set riders [dict values $second_stage]
set chains {}
set leaf_report {}
foreach clock [lsort -unique $chain_clocks] {
  set ports [lsearch -all $chain_clocks $clock]
  set flops [dict get $flops_of $clock]
  set count [llength $flops]
  # An overlong chain still shifts, so it is reported rather than refused.
  if {$count > [llength $ports] * $max_chain_length} {
    utl::warn FLW 63 "$count $clock flops in [llength $ports] chains exceed $max_chain_length flops a chain"
  }

  set from [center [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]]
  lassign [walk_tree [[$block findBTerm $clock] getNet] $from] order
  set units {}
  set leaves {}
  set changes 0
  set siblings 0
  set later_captures 0
  set worst_later 0.0
  set previous ""
  foreach entry $order {
    lassign $entry leaf unit
    lappend units $unit
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
      if {[parent_net $leaf] eq [parent_net $previous]} {
        incr siblings
      }
      set step [expr {[dict get $flop_latency [lindex $unit 0]] - [dict get $flop_latency $launch]}]
      if {$step > 0} {
        incr later_captures
        set worst_later [expr {max($worst_later, $step)}]
      }
    }
    dict set leaves $leaf 1
    set previous $leaf
    set launch [lindex $unit end]
  }
  set walked [llength [concat {*}$units]]
  if {$walked != $count} {
    utl::error FLW 130 "the $clock tree reaches $walked of its $count scan flops"
  }
  dict set leaf_report $clock [list [dict size $leaves] $changes $siblings $later_captures $worst_later]

# equal cuts, never inside a synchronizer pair
  set taken 0
  set index 0
  foreach port $ports {
    incr index
    set target [expr {round(double($count) * $index / [llength $ports])}]
    set chain {}
    while {$taken < $target && [llength $units] > 0} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend chain {*}$unit
      incr taken [llength $unit]
    }
    dict set chains $port $chain
  }
}

# stitch
set stitched 0
foreach port [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $port]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    incr stitched
  }

  # the tail takes over the port's driver from the tie cell
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_master [[$driver getMaster] getName]
  if {![string match BUF* $driver_master]} {
    utl::error FLW 64 "scan_out\[$port\] is driven by $driver_master"
  }
  set old_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
utl::info FLW 65 "$stitched flops stitched into [dict size $chains] chains"

# buffers that fed only scan inputs from scan_en
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 131 "$removed buffers without loads removed"

# report

set path $level_dir/reports/scan_chains.txt
set out [open $path w]
puts $out [format "%-5s %-9s %6s %10s %-6s %10s  %s" chain domain flops inversions parity "wire (um)" "first flop, last flop"]
set total 0.0
foreach port [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $port]
  set points [list [center [[$block findBTerm "scan_in\[$port\]"] getBBox]]]
  foreach inst $chain {
    lappend points [center [$inst getBBox]]
  }
  lappend points [center [[$block findBTerm "scan_out\[$port\]"] getBBox]]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set total [expr {$total + [microns $length]}]
  set count [llength $chain]
  puts $out [format "%-5d %-9s %6d %10d %-6s %10.1f  %s %s" $port [lindex $chain_clocks $port] $count $count \
    [expr {$count % 2 ? "odd" : "even"}] [microns $length] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts $out [format "\n%d flops, %.1f um of scan wire with the port connections" $stitched $total]
puts $out "Each flop inverts once (QN to the next SI), so a chain of odd parity returns its input inverted."
puts $out [format "\n%-9s %8s %14s %14s %16s %18s" domain leaves "leaf changes" "to a sibling" "later captures" "latest of them"]
dict for {clock figures} $leaf_report {
  puts $out [format "%-9s %8d %14d %14d %16d %15.1f ps" $clock {*}$figures]
}
puts $out "Flops are taken in a depth-first walk of each domain's tree, leaf by leaf;"
puts $out "a later capture is a leaf change whose capturing flop is clocked later at FF."
close $out

global_connect
check_placement -verbose
report_stage stitch
save_stage stitch
write_verilog $level_dir/stitch.v
