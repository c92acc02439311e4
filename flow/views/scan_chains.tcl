read_db $level_dir/final.odb
set block [ord::get_db_block]
set views_dir [env_or VIEWS_DIR $build_root/views]
set out_dir $views_dir/$level
file mkdir $out_dir
set path $out_dir/${level}_scan.json
file delete $path

set shift_ports {scan_en test_mode}
foreach port $shift_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 120 "$design has no $port port"
  }
}

proc is_buffer {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# input port behind a net, through buffers and clock gates
proc port_behind {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_port {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {![dict exists $::port_of $net]} {
    dict set ::port_of $net [port_behind $net]
  }
  return [dict get $::port_of $net]
}
set port_of {}

# Scan inputs, block scan inputs and scan_out ports that a net reaches
# through buffers and inverters, each as {kind object pin inversions}. Loads
# of other cells are functional and end nothing.
proc scan_loads {net} {
  set stops {}
  set seen {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier end] net inversions
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] {} $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend stops [list block $inst $pin $inversions]
        }
      } elseif {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $inst SI $inversions]
        }
      } elseif {$pin eq "A" && [is_buffer $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {$pin eq "A" && [string match INV* $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $stops
}

# names as the netlist gives them, without the database's escapes
proc plain {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc stop_name {stop} {
  lassign $stop kind object pin
  switch $kind {
    port { return $object }
    flop { return "[plain [$object getName]]/SI" }
    block { return "[plain [$object getName]]/$pin" }
  }
}

# block chains, from the block's own description
# The description is read line by line as this script writes it, with a
# chain's header on one line and its flops one a line.
proc block_chains {master} {
  set description $::views_dir/$master/${master}_scan.json
  if {![file exists $description]} {
    utl::error FLW 121 "$description does not exist; the scan chains of $master are written first"
  }
  set in [open $description]
  set chains {}
  set chain ""
  foreach line [split [read $in] \n] {
    if {[regexp {"chain": (\d+), "clock": "([^"]*)", "scan_in": "([^"]*)", "scan_out": "([^"]*)", "length": (\d+), "inversions": (\d+)} \
        $line -> chain clock scan_in scan_out length inversions]} {
      dict set chains $chain [dict create clock $clock scan_in $scan_in scan_out $scan_out \
        length $length inversions $inversions listed 0]
    } elseif {$chain ne "" && [regexp {^\s*"[^"]*",?$} $line]} {
      dict with chains $chain {
        incr listed
      }
    }
  }
  close $in
  dict for {chain fields} $chains {
    if {[dict get $fields listed] != [dict get $fields length]} {
      utl::error FLW 122 "$description gives chain $chain a length of [dict get $fields length] but lists [dict get $fields listed] flops"
    }
  }
  return $chains
}

# scan ports
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins $index
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_outs $index
  }
}
set scan_ins [lsort -integer $scan_ins]
if {[llength $scan_ins] == 0 || $scan_ins ne [lsort -integer $scan_outs]} {
  utl::error FLW 123 "$design has scan_in ports [llength $scan_ins] and scan_out ports [llength $scan_outs] that do not pair up"
}

# trace every chain
set chains {}
set chain_of {}
foreach index $scan_ins {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set where "scan_in\[$index\]"
  set flops {}
  set passes {}
  set inversions 0
  while {1} {
    set stops [scan_loads $net]
    if {[llength $stops] == 0} {
      utl::error FLW 124 "chain $index: the scan path from $where reaches no scan input"
    }
    if {[llength $stops] > 1} {
      utl::error FLW 125 "chain $index: the scan path from $where reaches [llength $stops] scan inputs\
        ([join [lmap stop $stops {stop_name $stop}] {, }])"
    }
    lassign [lindex $stops 0] kind object pin count
    incr inversions $count
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        utl::error FLW 126 "chain $index: the scan path from $where ends on $object"
      }
      break
    }
    set key [stop_name [lindex $stops 0]]
    if {[dict exists $chain_of $key]} {
      set other [dict get $chain_of $key]
      if {$other == $index} {
        utl::error FLW 127 "chain $index: the scan path from $where loops back to $key"
      }
      utl::error FLW 128 "chain $index: the scan path from $where reaches $key, which chain $other holds"
    }
    dict set chain_of $key $index
    if {$kind eq "flop"} {
      lappend flops $object
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      } else {
        incr inversions
      }
    } else {
      regexp {\[(\d+)\]} $pin -> inner
      lappend passes [list $object $inner]
      set output [$object findITerm "scan_out\[$inner\]"]
    }
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    set where [plain [$object getName]]
  }
  if {[llength $passes] + [llength $flops] == 0} {
    utl::error FLW 129 "chain $index holds no flop"
  }
  if {[llength $passes] > 0 && ([llength $passes] > 1 || [llength $flops] > 0)} {
    utl::error FLW 130 "chain $index runs through [llength $passes] block chains and [llength $flops] own flops;\
      a chain is described either by its flops or by one block chain"
  }
  dict set chains $index [dict create flops $flops passes $passes inversions $inversions]
}

# every scan flop and every block chain on a chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    if {![dict exists $chain_of "[plain [$inst getName]]/SI"]} {
      utl::error FLW 131 "scan flop [plain [$inst getName]] is on no chain"
    }
  } elseif {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]
          && ![dict exists $chain_of "[plain [$inst getName]]/[$mterm getName]"]} {
        utl::error FLW 132 "block chain [plain [$inst getName]]/[$mterm getName] is on no chain"
      }
    }
  }
}

# clock, shift enable and length of each chain
set block_descriptions {}
dict for {index chain} $chains {
  set clocks {}
  set flops [dict get $chain flops]
  foreach inst $flops {
    lappend clocks [pin_port $inst CLK]
    if {[pin_port $inst SE] ne "scan_en"} {
      utl::error FLW 133 "chain $index: the SE pin of [plain [$inst getName]] is not driven from scan_en"
    }
  }
  set length [llength $flops]
  foreach pass [dict get $chain passes] {
    lassign $pass inst inner
    set master [[$inst getMaster] getName]
    if {![dict exists $block_descriptions $master]} {
      dict set block_descriptions $master [block_chains $master]
    }
    if {![dict exists $block_descriptions $master $inner]} {
      utl::error FLW 134 "chain $index runs through chain $inner of [plain [$inst getName]], which the $master description lacks"
    }
    set inner_chain [dict get $block_descriptions $master $inner]
    if {[dict get $inner_chain scan_in] ne "scan_in\[$inner\]" || [dict get $inner_chain scan_out] ne "scan_out\[$inner\]"} {
      utl::error FLW 135 "chain $inner of the $master description does not run from scan_in\[$inner\] to scan_out\[$inner\]"
    }
    lappend clocks [pin_port $inst [dict get $inner_chain clock]]
    foreach port $shift_ports {
      if {[pin_port $inst $port] ne $port} {
        utl::error FLW 136 "chain $index: the $port pin of [plain [$inst getName]] is not driven from $port"
      }
    }
    incr length [dict get $inner_chain length]
    dict incr chain inversions [dict get $inner_chain inversions]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    utl::error FLW 137 "chain $index is clocked from '[join $clocks {', '}]', not from one clock port"
  }
  dict set chain clock $clocks
  dict set chain length $length
  dict set chains $index $chain
}

# description
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[quoted $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

set entries {}
set total 0
dict for {index chain} $chains {
  set inversions [dict get $chain inversions]
  set fields [list chain $index clock [quoted [dict get $chain clock]] \
    scan_in [quoted "scan_in\[$index\]"] scan_out [quoted "scan_out\[$index\]"] \
    length [dict get $chain length] inversions $inversions parity [quoted [expr {$inversions % 2 ? "odd" : "even"}]]]
  set passes [dict get $chain passes]
  if {[llength $passes] > 0} {
    lassign [lindex $passes 0] inst inner
    lappend fields block [object [list instance [quoted [plain [$inst getName]]] \
      master [quoted [[$inst getMaster] getName]] chain $inner]]
  } else {
    set names [lmap inst [dict get $chain flops] {quoted [plain [$inst getName]]}]
    lappend fields flops "\[\n      [join $names ",\n      "]\n    \]"
  }
  lappend entries "    [object $fields]"
  incr total [dict get $chain length]
}
set shift [object {scan_enable "\"scan_en\"" test_mode "\"test_mode\"" value 1}]
set text [join [list "\{" \
  "  \"design\": [quoted $design]," \
  "  \"database\": [quoted $level/final.odb]," \
  "  \"shift\": $shift," \
  "  \"chains\": \[" \
  [join $entries ",\n"] \
  "  \]" \
  "\}"] \n]

# The file is written whole only once every chain has been traced, so a
# failed session leaves no description behind.
set out [open $path.tmp w]
puts $out $text
close $out
file rename -force $path.tmp $path
utl::info FLW 138 "[dict size $chains] chains, $total flops, written to $path"
