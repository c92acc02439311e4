read_db $level_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set out_dir [env_or VIEWS_DIR $build_root/views]/$level
file mkdir $out_dir

# bump map against the routed die
set bump_map [env_or BUMP_MAP $bump_map]
set bumps {}
set map_width ""
set in [open $bump_map]
while {[gets $in line] >= 0} {
  if {[regexp {die of ([0-9.]+) x ([0-9.]+) um} $line -> map_width map_height]} {
    if {abs($map_width - [microns [$die dx]]) > 1e-3 || abs($map_height - [microns [$die dy]]) > 1e-3} {
      utl::error FLW 90 "the bump map was made for a die of $map_width x $map_height um"
    }
  }
  if {[string match "#*" $line] || [string match "bump,*" $line]} {
    continue
  }
  lassign [split $line ,] name net x y pad
  if {$x < 0 || $y < 0 || $x > [microns [$die xMax]] || $y > [microns [$die yMax]]} {
    utl::error FLW 91 "bump $name lies outside the die"
  }
  lappend bumps $name $net $x $y $pad
}
close $in
if {$map_width eq ""} {
  utl::error FLW 94 "$bump_map does not name the die it was made for"
}
if {[llength $bumps] == 0} {
  utl::error FLW 92 "$bump_map lists no bumps"
}

# pads for the picture only
# The bumps are not in the database. Each one is drawn as an instance of a
# pad master made here, filled for VDD and open for VSS and named after its
# bump and net, and the database is not written back.
set tech [ord::get_db_tech]
set pad_layer [$tech findLayer Pad]
set library [odb::dbLib_create [ord::get_db] bump_pads $tech]
foreach {name net x y pad} $bumps {
  set master_name pad_${net}_$pad
  set master [$library findMaster $master_name]
  if {$master eq "NULL"} {
    set size [ord::microns_to_dbu $pad]
    set bar [ord::microns_to_dbu [expr {$pad / 8}]]
    set master [odb::dbMaster_create $library $master_name]
    $master setWidth $size
    $master setHeight $size
    $master setType COVER_BUMP
    if {$net eq "VDD"} {
      odb::dbBox_create $master $pad_layer 0 0 $size $size
    } else {
      odb::dbBox_create $master $pad_layer 0 0 $size $bar
      odb::dbBox_create $master $pad_layer 0 [expr {$size - $bar}] $size $size
      odb::dbBox_create $master $pad_layer 0 0 $bar $size
      odb::dbBox_create $master $pad_layer [expr {$size - $bar}] 0 $size $size
    }
    $master setFrozen
  }
  set inst [odb::dbInst_create $block $master ${name}_$net]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $pad / 2}]] [ord::microns_to_dbu [expr {$y - $pad / 2}]]
  $inst setPlacementStatus FIRM
}

# slices, spine, M9 straps and pads
set hidden {}
foreach control {
  {Nets/Signal} {Nets/Clock}
  {Instances/StdCells/Combinational} {Instances/StdCells/Sequential} {Instances/StdCells/Level shifter}
  {Instances/StdCells/Buffers/Inverters/Timing opt.} {Instances/StdCells/Buffers/Inverters/Netlist}
  {Instances/StdCells/Clock tree/Clock gate} {Instances/StdCells/Clock tree/Buffer/Inverter}
  {Instances/Physical/Fill cell} {Instances/Physical/Welltap} {Instances/Physical/Endcap}
  {Instances/Physical/Tie high/low}
  {Layers/M1} {Layers/M2} {Layers/M3} {Layers/M4} {Layers/M5} {Layers/M6} {Layers/M7} {Layers/M8}
  {Layers/V1} {Layers/V2} {Layers/V3} {Layers/V4} {Layers/V5} {Layers/V6} {Layers/V7} {Layers/V8}
} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $out_dir/bumps.png
utl::info FLW 93 "[expr {[llength $bumps] / 5}] bumps drawn over $design"
