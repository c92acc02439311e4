set database [file normalize $::env(HOPS_DB)]
set output [file normalize $::env(HOPS_OUT)]
set margin [env_or HOPS_MARGIN_PS $hold_margin]
file delete $output $output.tmp

# shift mode at FF
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as
# scan_en holds it in shift mode, so every flop behind a gate would go
# untimed. As in flat timing, the sequential views are read from copies that
# drop the condition of the falling arc that causes it.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners fast
set liberty_dir $level_dir/views/shift
file mkdir $liberty_dir
foreach file [liberty_files fast] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file $liberty_dir/[file tail $file]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
  }
  read_liberty -corner fast $file
}
read_db $database
set constraints $root/constraints/${design}_shift.sdc
set ::clock_tree_built 1
read_sdc $constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# scan inputs and output ports a net reaches through buffers
proc chain_loads {net} {
  set found {}
  set seen {}
  set buffers 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName] $buffers]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend found [list block "[$inst getName]/$pin" $buffers]
        } elseif {[string match SDF* [$master getName]]} {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $buffers]
          }
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          set buffered [[$inst findITerm Y] getNet]
          if {$buffered ne "NULL"} {
            lappend next $buffered
          }
        }
      }
    }
    set nets $next
    incr buffers
  }
  return $found
}

# chains from their heads
set hops {}
set stitched {}
set heads {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    lappend heads [$bterm getName]
  }
}
foreach head [lsort -dictionary $heads] {
  set net [[$block findBTerm $head] getNet]
  set from $head
  set launch ""
  while {1} {
    set flops {}
    set ends {}
    foreach load [chain_loads $net] {
      lassign $load kind object buffers
      if {$kind eq "flop"} {
        lappend flops $object $buffers
      } elseif {[regexp {(^|/)scan_(out|in)\[} $object]} {
        lappend ends $object
      }
    }
    if {[llength $flops] > 2} {
      utl::error FLW 110 "$from reaches [expr {[llength $flops] / 2}] scan inputs"
    }
    if {[llength $flops] == 0} {
      if {[llength $ends] == 0} {
        utl::error FLW 111 "the trace from $from ends on no scan input"
      }
      break
    }
    lassign $flops capture buffers
    if {[dict exists $stitched $capture]} {
      utl::error FLW 112 "$from reaches [$capture getName], which is already on a chain"
    }
    dict set stitched $capture $head
    if {$launch ne ""} {
      lappend hops [list $head $launch $capture $buffers]
    }
    set launch $capture
    set from "[$capture getName]/QN"
    set net [[$capture findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 111 "the trace from $from ends on no scan input"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched $inst]} {
    utl::error FLW 113 "[$inst getName] is on no chain from a scan_in port"
  }
}
if {[llength $hops] == 0} {
  utl::error FLW 114 "no scan hops in $database"
}

# slack and clock arrival of each hop
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  return [[$driver getInst] getName]
}

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    utl::error FLW 115 "[$inst getName]/CLK has no clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The slack is split into the delay from the launch clock pin to SI, the skew,
# what the check adds to the capture clock's early arrival (its late arrival
# beyond the common path, and the uncertainty) and the hold time.
set rows {}
foreach hop $hops {
  lassign $hop head launch capture buffers
  set pin [sta::find_pin "[$capture getName]/SI"]
  set end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$end eq ""} {
    utl::error FLW 116 "[$capture getName]/SI has no hold check"
  }
  set slack [sta::time_sta_ui [$end slack]]
  set hold [sta::time_sta_ui [$end margin]]
  set launch_arrival [clock_arrival $launch]
  set capture_arrival [clock_arrival $capture]
  set skew [expr {$capture_arrival - $launch_arrival}]
  set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_arrival}]
  set added [expr {[sta::time_sta_ui [$end data_required_time]] - $hold - $capture_arrival}]
  set launch_leaf [clock_leaf $launch]
  set capture_leaf [clock_leaf $capture]
  set class [expr {$launch_leaf eq $capture_leaf ? "shared" : "cross"}]
  set names [lmap name [list [$launch getName] [$capture getName] $launch_leaf $capture_leaf] {
    string map {\\ {}} $name
  }]
  lappend rows [list $slack $skew $class $head {*}$names $buffers $data $added $hold $pin]
}
set rows [lsort -real -index 0 $rows]

# report
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

set classes {shared cross}
set slacks [dict create shared {} cross {}]
set skews [dict create shared {} cross {}]
set buffered 0
set buffers 0
foreach row $rows {
  lassign $row slack skew class
  dict lappend slacks $class $slack
  dict lappend skews $class $skew
  if {[lindex $row 8] > 0} {
    incr buffered
    incr buffers [lindex $row 8]
  }
}

set uncertainty "not set"
set in [open $constraints]
regexp {set_clock_uncertainty\s+-hold\s+(\S+)} [read $in] -> uncertainty
close $in

set out [open $output.tmp w]
puts $out "scan hops of $design in shift mode at the fast corner"
puts $out "database     $database"
puts $out "constraints  $constraints"
puts $out "parasitics   placement estimate, propagated clocks"
puts $out "hold uncertainty $uncertainty ps from the SDC, repair margin $margin ps"
puts $out "skew is the capture clock's early arrival less the launch clock's"
puts $out ""
puts $out [format "%-8s %7s %9s %9s" class hops "below 0" "0 to $margin"]
foreach class [concat $classes all] {
  set values [expr {$class eq "all" ? [concat {*}[dict values $slacks]] : [dict get $slacks $class]}]
  set below 0
  set inside 0
  foreach slack $values {
    if {$slack < 0} {
      incr below
    } elseif {$slack < $margin} {
      incr inside
    }
  }
  puts $out [format "%-8s %7d %9d %9d" $class [llength $values] $below $inside]
}
puts $out "hops with buffers between the flops: $buffered, with $buffers buffers"

# 5 ps bins from -50 to 50 ps, open at both ends
set low [expr {max(-50, 5 * int(floor(min(0, [lindex $rows 0 0]) / 5.0)))}]
set bins [dict create]
foreach class $classes {
  foreach slack [dict get $slacks $class] {
    set bin [expr {min(50, max($low - 5, 5 * int(floor($slack / 5.0))))}]
    dict incr bins "$bin $class"
  }
}
puts $out "\nhold slack (ps)   shared    cross"
for {set bin [expr {$low - 5}]} {$bin <= 50} {incr bin 5} {
  set counts {}
  foreach class $classes {
    lappend counts [expr {[dict exists $bins "$bin $class"] ? [dict get $bins "$bin $class"] : 0}]
  }
  if {$bin < $low} {
    set label "under $low"
  } elseif {$bin == 50} {
    set label "50 and over"
  } else {
    set label [format "%4d to %4d" $bin [expr {$bin + 5}]]
  }
  if {$bin >= $low || [lindex $counts 0] + [lindex $counts 1] > 0} {
    puts $out [format "%-12s %9d %8d" $label {*}$counts]
  }
}

puts $out "\nskew (ps)     median   90th pct   max"
foreach class $classes {
  set values [dict get $skews $class]
  if {[llength $values] > 0} {
    puts $out [format "%-8s %11.1f %10.1f %6.1f" $class [percentile $values 0.5] [percentile $values 0.9] \
      [tcl::mathfunc::max {*}$values]]
  }
}

puts $out "\nmedians (ps)          launch to SI    skew   check adds   hold   slack"
foreach class [list shared cross "cross below $margin"] {
  set selected {}
  foreach row $rows {
    if {[lindex $row 2] eq [lindex $class 0] && ([llength $class] == 1 || [lindex $row 0] < $margin)} {
      lappend selected $row
    }
  }
  if {[llength $selected] == 0} {
    continue
  }
  set medians {}
  foreach index {9 1 10 11 0} {
    lappend medians [percentile [lmap row $selected {lindex $row $index}] 0.5]
  }
  puts $out [format "%-20s %14.1f %7.1f %12.1f %6.1f %7.1f" $class {*}$medians]
}

puts $out "\nworst 20 hops"
puts $out [format "%7s %7s %-6s %-12s %s" slack skew class chain "launch -> capture (leaf -> leaf)"]
foreach row [lrange $rows 0 19] {
  lassign $row slack skew class head launch capture launch_leaf capture_leaf
  puts $out [format "%7.1f %7.1f %-6s %-12s %s -> %s (%s -> %s)" $slack $skew $class $head \
    $launch $capture $launch_leaf $capture_leaf]
}
puts $out "\nworst hop"
close $out
report_checks -path_delay min -to [lindex $rows 0 12] -format full_clock_expanded -digits 1 >> $output.tmp
file rename -force $output.tmp $output
utl::info FLW 117 "[llength $rows] scan hops, worst hold slack [format %.1f [lindex $rows 0 0]] ps, report in $output"
