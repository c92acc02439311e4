set ::clock_tree_built 1
set release_dir $root/build/lro_slice
load_design $release_dir/final.odb
free_test_ports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/scan_inputs.tcl
define_process_corner -ext_model_index 0 X

source $flow_dir/../eco/flushes/cone.tcl

set report [open $level_dir/reports/eco_flushes.rpt w]
puts $report "FLUSHES ECO on release 1.1's routed slice"
foreach corner $corners {
  read_spef -corner $corner $release_dir/final.spef
}
cone_report $report "before, on release 1.1's extracted parasitics"

# Each moved net is checked against the cells that drive it, so that the
# stage stops on any database other than release 1.1's.
proc expect_cell {name master pins} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 120 "$name is not a $master"
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      utl::error FLW 121 "$name/$pin is not on $net"
    }
  }
}

# close_flush, merge_flush | misaligned_flush and their sum's terms
expect_cell _41306_ AND3x1_ASAP7_75t_R {Y _21744_}
expect_cell _33859_ OR2x2_ASAP7_75t_SL {A _15588_ B _15752_ Y _15753_}
expect_cell place1901 BUFx2_ASAP7_75t_L {A _15753_ Y net1900}
expect_cell _42331_ NAND2x1_ASAP7_75t_R {A _21744_ B _15753_ Y _22532_}
expect_cell _42336_ OR3x1_ASAP7_75t_SL {A _21744_ B _15588_ C _15752_ Y _22537_}
expect_cell _42349_ AOI21x1_ASAP7_75t_R {A1 _21744_ A2 net1900 B _01268_}

# close_job (net2128), the flush job's bitmap test (net1900 and net1937),
# and the job terms that S6 already forms for the builder queue
expect_cell _33870_ AND3x1_ASAP7_75t_R {A net2128 B net1900 C net1937 Y _15764_}
expect_cell _34102_ INVx1_ASAP7_75t_SL {A _15764_ Y _15989_}
expect_cell _42252_ AO21x1_ASAP7_75t_R {A1 net1900 A2 net1937 B net2128 Y _22491_}

set touched {}
proc move_loads {from to} {
  set source [$::block findNet $from]
  set target [$::block findNet $to]
  set moved {}
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $target
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::touched $to
  return $moved
}

proc remove_cell {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# ~(close_job & flush_job) in place of ~(close_flush & (merge_flush | misaligned_flush))
set moved [move_loads _22532_ _15989_]
puts $report "\nloads of _22532_ moved to _15989_: [join $moved {, }]"

# close_job | flush_job in place of close_flush | merge_flush | misaligned_flush
set moved [move_loads _22537_ _22491_]
puts $report "loads of _22537_ moved to _22491_: [join $moved {, }]"

# Pin A1 stays on close_flush, which close_job implies, so the AND of the
# two inputs is close_job & flush_job.
set iterm [[$block findInst _42349_] findITerm A2]
$iterm disconnect
$iterm connect [$block findNet _15764_]
lappend touched net1900 _15764_
puts $report "_42349_/A2 moved from net1900 to _15764_"

foreach name {_42331_ _42336_} {
  set master [[[$block findInst $name] getMaster] getName]
  remove_cell $name
  puts $report "removed $name ($master), whose output no longer has a load"
}
foreach name {_22532_ _22537_} {
  odb::dbNet_destroy [$block findNet $name]
}

# Every other net keeps its wires. The touched ones lose theirs and are
# routed in a scratch session, where the rest stand as fixed shapes.
set touched [lsort -unique $touched]
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
set out [open $level_dir/eco_flushes_nets.txt w]
puts $out [join $routed \n]
close $out
puts $report "nets to route again: [join $routed {, }]"
close $report
save_stage eco_edit

# The scratch session starts from the DEF: from the database, the router
# crashed as it wrote back its pin access points.
write_def $level_dir/eco_edit.def
set out [open $level_dir/eco_edit_lefs.txt w]
puts $out [join [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {macro_lef $macro}]] \n]
close $out
set out [open $level_dir/eco_edit_layers.txt w]
puts $out "$signal_layers $clock_layers"
close $out
