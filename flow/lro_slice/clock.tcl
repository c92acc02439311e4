load_design $level_dir/place.odb
free_test_ports

# Clock wires are estimated on M5, which carries the tree, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# macros on the register tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops, and their 50 ps hold then costs buffers on every input
# pin. Their clock pins leave the clock net for the build and join the
# nearest leaf net of the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach master $macro_masters {
  foreach inst [insts_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# register tree
# The clock port sits in the middle of the port edge. The tree is built for
# a short, known insertion delay, which the top's tree matches at the spine
# flops that talk to the slice.
set_propagated_clock [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# hang each macro on the nearest leaf buffer of its own tree
proc fed_from {net root_name} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] - x y
  set best $root
  set best_distance 1e12
  foreach buffer [$block getInsts] {
    if {![string match clkbuf* [$buffer getName]]} {
      continue
    }
    set output [$buffer findITerm Y]
    lassign [$output getAvgXY] - bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance && [fed_from [$output getNet] [$root getName]]} {
      set best [$output getNet]
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# Drivers whose sinks see a slow slew get the next larger buffer, up to three
# times. The bound is at the slow corner on placement parasitics. The leaf that
# gained a macro's clock pin above read 107.7 ps there with its BUFx8 and
# 72.1 ps at the typical corner once routed, against the specification's 60 ps;
# the next slowest leaves read 61 ps.
source $flow_dir/lib/edits.tcl
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  if {[llength [slow_clock_leaves $clock_leaf_slew_ps 1]] == 0} {
    break
  }
}

detailed_placement
estimate_parasitics -placement

# insertion delay for the top
set ::clock_tree_built 1
set out [open $level_dir/reports/clock_insertion.txt w]
foreach corner $corners {
  puts $out [format "clk %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $out
report_clock_latency -include_internal_latency > $level_dir/reports/clock_latency.rpt
report_clock_skew -setup >> $level_dir/reports/clock_latency.rpt
report_clock_skew -hold >> $level_dir/reports/clock_latency.rpt
report_stage cts
save_stage cts
