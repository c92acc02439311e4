# Drivers of nets over the slew bound on the routed top, judged on extraction.
# The list goes to the final stage: extraction in the session that writes the
# database would rewrite its wires, so this session saves nothing.
set ::clock_tree_built 1
load_design $level_dir/[env_or FINAL_SOURCE route].odb
free_test_ports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/$level/scan_inputs.tcl

set spef $level_dir/swap_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# An output port's slew is read at its driver's pin, which no cell input sees.
set pins [get_pins -quiet -filter "direction == input" */*]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  lappend pins {*}[get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

set swaps {}
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $final_swap_slew_ps} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin
  if {$twin ne $master && ![dict exists $swaps [$inst getName]]} {
    dict set swaps [$inst getName] [list $master $twin]
    utl::info FLW 90 [format "%s %s -> %s for %.1f ps at %s" [$inst getName] $master $twin $slew [get_full_name $pin]]
  }
}

set out [open $level_dir/reports/swaps.txt w]
dict for {name swap} $swaps {
  puts $out [list $name {*}$swap]
}
close $out
file delete $spef
