set flow_dir [file normalize [file dirname [info script]]/..]
set root [file dirname $flow_dir]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

proc give_up {message} {
  puts "FAIL: $message"
  exit 1
}

proc input_file {path} {
  if {![file exists $path]} {
    give_up "$path does not exist"
  }
  return $path
}

set design [setting FLAT_DESIGN lro_top]
set slice_master [setting FLAT_SLICE_MASTER lro_slice]
set mode [setting MODE]
set corner [setting CORNER]
set out_dir [file normalize [setting FLAT_DIR build/flat_timing/$design/${mode}_$corner]]
file mkdir $out_dir

# one corner a session, so the kit's typical-only SRAM views are read as they are
source $flow_dir/lib/kit.tcl
set corners [list $corner]
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_32x46}
set hardened_blocks {}
if {$corner ni {slow fast}} {
  give_up "CORNER is $corner, not slow or fast"
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so in shift mode every register behind a gate would go untimed. The copies
# drop the condition of the falling arc that causes it.
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
set libraries {}
foreach file [liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set in [open $file]
    set text [read $in]
    close $in
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      set file $liberty_dir/[file tail $file]
      set out [open $file w]
      puts -nonewline $out $text
      close $out
    }
  }
  lappend libraries $file
}

# netlists and parasitics of each level
# CORNER in a SPEF path becomes sign-off's name of the corner (SS or FF).
set spef_corner [dict get {slow SS fast FF} $corner]
set slice_netlist [input_file [setting SLICE_NETLIST build/signoff/lro_slice/layout/final.v]]
set slice_spef [string map [list CORNER $spef_corner] [setting SLICE_SPEF build/signoff/lro_slice/parasitics/CORNER.spef]]
set top_netlist [setting TOP_NETLIST build/signoff/lro_top/layout/final.v]
set top_spef [string map [list CORNER $spef_corner] [setting TOP_SPEF build/signoff/lro_top/parasitics/CORNER.spef]]

define_corners $corner
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_verilog $slice_netlist
if {$design eq "lro_top"} {
  read_verilog [input_file $top_netlist]
}
link_design $design

# parasitics, each file with the divider it declares
proc read_parasitics {file args} {
  set in [open [input_file $file]]
  set divider /
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $in
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

set copies {}
if {$design eq "lro_top"} {
  read_parasitics $top_spef
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $slice_master} {
      lappend copies [get_full_name $cell]
    }
  }
  if {[llength $copies] != 8} {
    give_up "$top_netlist holds [llength $copies] copies of $slice_master, not 8"
  }
  foreach copy $copies {
    read_parasitics $slice_spef -path $copy
  }
} else {
  read_parasitics $slice_spef
}

# constraints of the mode, with clocks propagated as at sign-off
set ::clock_tree_built 1
read_sdc [input_file constraints/${design}_$mode.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# annotation, where a driver that no load reads needs no parasitics
proc loaded {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

set annotation $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set partial 0
set section ""
set in [open $annotation]
while {[gets $in line] >= 0} {
  if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
    set section partial
    set partial $count
  } elseif {[regexp {Found \d+ unannotated} $line]} {
    set section none
  } elseif {$section eq "none" && [regexp {^\s+(\S+)$} $line -> name] && [loaded $name]} {
    incr unannotated
  }
}
close $in

# slack and the five worst paths of each check
set report $out_dir/timing.rpt
set out [open $report w]
puts $out "flat $design, mode $mode, corner $corner"
puts $out "netlists: $slice_netlist[expr {$design eq {lro_top} ? " $top_netlist" : {}}]"
puts $out "parasitics: [expr {$design eq {lro_top} ? "$top_spef, " : {}}]$slice_spef[expr {[llength $copies] ? " at [join $copies {, }]" : {}}]"
puts $out "loaded drivers without parasitics: $unannotated, partly annotated drivers: $partial"
close $out
sta::set_report_path_format full
sta::set_report_path_digits 1
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_no_split 0
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  sta::redirect_file_append_begin $report
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}
report_check_types -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set out [open $out_dir/summary.txt w]
puts $out [format "%s %s %.1f %.1f %.1f %.1f %d %d" $mode $corner $setup $setup_tns $hold $hold_tns $unannotated $partial]
close $out
puts [format "flat %s %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d loaded drivers without parasitics" \
  $design $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
