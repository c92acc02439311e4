# The outline, the pins and the grid are fixed once the block is placed, and
# every layer up to M6 is blocked whole, so the abstract needs no routing.
read_db $level_dir/place.odb
file mkdir $level_dir/abstract
set lef_path $level_dir/abstract/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# clip to the outline
# The bloated obstructions overhang the top edge (94.793 um on a block
# 94.77 um high), and a parent reading the abstract would see blockages
# beyond the slice. Every rectangle is cut back to the box that SIZE gives.
set in [open $lef_path]
set lines [split [read -nonewline $in] \n]
close $in
set clipped 0
set kept {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
  if {![regexp {^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    lappend kept $line
    continue
  }
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] limit [list $width $height $width $height] {
    if {$value < 0} {
      set value 0
    } elseif {$value > $limit} {
      set value $limit
    }
    lappend box $value
  }
  if {$box ne [list $x1 $y1 $x2 $y2]} {
    incr clipped
  }
  lassign $box x1 y1 x2 y2
  if {$x1 < $x2 && $y1 < $y2} {
    lappend kept "$head$x1 $y1 $x2 $y2$tail"
  }
}
set out [open $lef_path w]
puts $out [join $kept \n]
close $out
utl::info FLW 132 "$clipped rectangles clipped to the outline $width x $height um"
