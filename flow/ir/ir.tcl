set flow_dir [file normalize [file dirname [info script]]/..]
set step $::env(IR_STEP)
set out_dir $::env(IR_OUT)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

source $flow_dir/lib/kit.tcl

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# instance power at a default activity
# Used only until sign-off's power run exists for the database. Inputs get
# an activity of 0.1 and the rest is propagated, so the figures stand for no
# workload.
if {$step eq "power"} {
  # cell libraries only; the SRAM views come from IR_MACRO_LIBS
  set macro_masters {}
  define_corners typical
  foreach lib [liberty_files typical] {
    read_liberty -corner typical $lib
  }
  foreach lib $::env(IR_MACRO_LIBS) {
    read_liberty -corner typical $lib
  }
  read_db $::env(IR_ODB)
  read_sdc $::env(IR_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set_power_activity -input -activity 0.1
  report_power

  set table [open $out_dir/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [plain_name [get_full_name $inst]] $cell {*}$power] \t]
  }
  close $table
  exit
}

# static drop of VDD and VSS
# No Liberty is read, so that PSM adds no power of its own to the
# figures set below.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances as sign-off takes them. The kit gives M8 and
# M9 none, so they take M7's 0.401 ohm a square, which is above the
# extraction rules' figures (8.4e-3 and 8.9e-3 per um at 0.04 um width).
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Cells added after the last global_connect have no supply net, and PSM
# would leave out their current without a word. Development runs on a
# database from before routing may connect them here.
if {[info exists ::env(IR_CONNECT)] && $::env(IR_CONNECT)} {
  global_connect
}

# instance power
set instances {}
set supplied {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  dict set instances $name $inst
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {"VDD" in $nets && "VSS" in $nets} {
    dict set supplied $name 1
  }
}
set in [open $::env(IR_POWER)]
set count 0
set total 0.0
set loose {}
while {[gets $in line] >= 0} {
  if {[llength [set fields [split $line \t]]] != 2 || ![string is double -strict [lindex $fields 1]]} {
    utl::error FLW 80 "unreadable power line: $line"
  }
  lassign $fields name watts
  if {![dict exists $instances $name]} {
    utl::error FLW 81 "$name of the power table is no instance of the layout"
  }
  if {$watts > 0 && ![dict exists $supplied $name]} {
    lappend loose $name
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $in
if {[llength $loose] > 0} {
  utl::error FLW 86 "[llength $loose] instances draw power but are not on both VDD and VSS, for example [lrange $loose 0 2]"
}
utl::info FLW 82 [format "power of %d instances set, %.4f mW in all" $count [expr {$total * 1e3}]]

# A bump map of another die can still put its feed points on M9 straps of
# this one, so the die it names must be the top's.
if {[info exists ::env(IR_BUMP_DIE)]} {
  lassign $::env(IR_BUMP_DIE) map_width map_height
  set die [$block getDieArea]
  if {abs($map_width - [ord::dbu_to_microns [$die dx]]) > 1e-3 || abs($map_height - [ord::dbu_to_microns [$die dy]]) > 1e-3} {
    utl::error FLW 87 "the bump map was made for a die of $map_width x $map_height um, not for this one"
  }
}

# feed points
# A block is fed at its own pins. At the top, every point of the source
# file must lie on an M9 strap of its net, or PSM would move it to the
# nearest node without a word.
foreach net {VDD VSS} {
  set source_file ""
  if {[info exists ::env(IR_VSRC_$net)]} {
    set source_file $::env(IR_VSRC_$net)
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend boxes [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
            [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
        }
      }
    }
    set in [open $source_file]
    set points 0
    while {[gets $in line] >= 0} {
      lassign [split $line ,] x y size level
      set found 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        utl::error FLW 83 "feed point $x $y of $net lies on no M9 strap of $net"
      }
      incr points
    }
    close $in
    utl::info FLW 84 "$net fed at $points points of $source_file"
  } else {
    utl::info FLW 85 "$net fed at its block pins"
  }

  set options [list -net $net -voltage_file $out_dir/$net.voltage.csv]
  if {$source_file ne ""} {
    lappend options -vsrc $source_file
  }
  analyze_power_grid {*}$options
}
