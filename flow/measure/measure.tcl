set flow_dir [file normalize [file dirname [info script]]/..]
set root [file dirname $flow_dir]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? [file normalize $::env(BUILD_ROOT)] : "$root/build"}]
set level $::env(LEVEL)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$level/setup.tcl

# the fast-corner SRAM copies go to views/ under the output folder
set level_dir [file normalize [env_or MEASURE_DIR $build_root/$level]]
set database [file normalize [env_or DATABASE $build_root/$level/final.odb]]
set report_dir $level_dir/reports
file mkdir $report_dir

proc give_up {message} {
  puts "FAIL: $message"
  exit 1
}

if {![file exists $database]} {
  give_up "$database does not exist"
}

# A SPEF that is named must exist. Otherwise the one beside the database is
# read, and without it the wires are estimated from placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [file normalize $::env(SPEF)]
  if {![file exists $spef]} {
    give_up "$spef does not exist"
  }
} elseif {[file exists [file rootname $database].spef]} {
  set spef [file rootname $database].spef
} else {
  set spef ""
}
if {$spef ne ""} {
  set in [open $spef]
  set header [read $in 2000]
  close $in
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $design} {
    give_up "$spef holds no parasitics of $design"
  }
}

# design, constraints and parasitics
set_thread_count [env_or THREADS 2]
set ::clock_tree_built 1
load_design $database
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# cells by the specification's definition of utilization
set block [ord::get_db_block]
set counted 0
set counted_area 0.0
set slvt 0
set slvt_area 0.0
set taps 0
set fill 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [inst_area $inst]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    incr fill
  } else {
    incr counted
    set counted_area [expr {$counted_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$counted == 0 || $free_area <= 0} {
  give_up "no standard cells or no core area outside the macros in $database"
}

set values [dict create \
  cells $counted \
  cell_area_um2 [format %.1f $counted_area] \
  core_area_um2 [format %.1f $core_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f [expr {100.0 * $counted_area / $free_area}]] \
  slvt_cells $slvt \
  slvt_cells_pct [format %.2f [expr {100.0 * $slvt / $counted}]] \
  slvt_area_pct [format %.2f [expr {100.0 * $slvt_area / $counted_area}]] \
  taps $taps \
  fill_cells $fill \
  macros $macros]

# clock arrival at the registers, each pin midway between early and late
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  if {[catch {::clock_arrival::measure [get_name $clock]} result]} {
    puts $::errorInfo
    give_up "no clock arrival for [get_name $clock]: $result"
  }
  lassign $result name pins means
  if {![dict size $pins]} {
    give_up "clock $name reaches no register with a propagated arrival"
  }
  foreach corner $corners {
    set arrivals {}
    dict for {pin by_corner} $pins {
      if {[dict exists $by_corner $corner]} {
        lappend arrivals [sta::time_sta_ui [dict get $by_corner $corner]]
      }
    }
    if {![llength $arrivals]} {
      give_up "clock $name has no arrival at the $corner corner"
    }
    set mean [mean_clock_arrival $name $corner]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    dict set values ${name}_registers [llength $arrivals]
    dict set values ${name}_insertion_${corner}_ps [format %.1f $mean]
    dict set values ${name}_skew_${corner}_ps [format %.1f $skew]
  }
}

# hold buffers by the endpoints they delay
# Repair names its hold buffers hold*, the routed ECO eco_hold_*. Each chain is
# counted from its head under the class of the first pin past its end.
proc is_hold_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match eco_hold_* $name]}]
}
proc hold_endpoint_class {iterm head} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$::design eq "lro_top" ? "slice inputs" : "macro inputs"}]
  }
  if {$pin eq "SI"} {
    return "scan hops"
  }
  if {$pin in {RESETN SETN}} {
    return "reset pins"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enables"
  }
  set driver [[[$head findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "from input ports"
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    return [expr {$::design eq "lro_top" ? "from slice outputs" : "from macro outputs"}]
  }
  return "other register paths"
}
set hold_classes {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  set class ""
  set count 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      incr count
      set net [[$buffer findITerm Y] getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]]} {
          lappend next [$load getInst]
        } elseif {$class eq ""} {
          set class [hold_endpoint_class $load $inst]
        }
      }
      if {$class eq "" && [llength [$net getBTerms]]} {
        set class "output ports"
      }
    }
    set front $next
  }
  if {$class eq ""} {
    set class "no endpoint"
  }
  dict incr hold_classes $class $count
  incr hold_total $count
}
dict set values hold_buffers $hold_total

# table and key=value lines
set out [open $report_dir/measure.txt w]
puts $out "$design, [file tail $database], parasitics: $parasitics"
puts $out ""
puts $out [format "%-44s %12s" item value]
puts $out [format "%-44s %12d" "standard cells (no taps, fill or decap)" $counted]
puts $out [format "%-44s %12.1f" "standard-cell area (um2)" $counted_area]
puts $out [format "%-44s %12.1f" "core area (um2)" $core_area]
puts $out [format "%-44s %12.1f" "macro area (um2), $macros macros" $macro_area]
puts $out [format "%-44s %11s%%" "utilization" [dict get $values utilization_pct]]
puts $out [format "%-44s %12d" "SLVT cells" $slvt]
puts $out [format "%-44s %11s%%" "SLVT share of cells" [dict get $values slvt_cells_pct]]
puts $out [format "%-44s %11s%%" "SLVT share of cell area" [dict get $values slvt_area_pct]]
puts $out [format "%-44s %12d" "taps (not counted)" $taps]
puts $out [format "%-44s %12d" "fill and decap (not counted)" $fill]
puts $out ""
puts $out [format "%-10s %-6s %10s %15s %10s" clock corner registers "insertion (ps)" "skew (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $values ${name}_registers]} {
    continue
  }
  foreach corner $corners {
    puts $out [format "%-10s %-6s %10d %15s %10s" $name $corner [dict get $values ${name}_registers] \
      [dict get $values ${name}_insertion_${corner}_ps] [dict get $values ${name}_skew_${corner}_ps]]
  }
}
puts $out ""
puts $out [format "%-44s %12s" "hold buffers by endpoint" count]
foreach class [lsort [dict keys $hold_classes]] {
  puts $out [format "%-44s %12d" $class [dict get $hold_classes $class]]
}
puts $out [format "%-44s %12d" total $hold_total]
close $out

set out [open $report_dir/measure.values w]
dict for {key value} $values {
  puts $out "$key=$value"
}
close $out
puts "measured $design from [file tail $database] into $report_dir/measure.txt"
