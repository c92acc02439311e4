load_design $netlist
source $flow_dir/lib/scan.tcl

# macros by master
set flow_caches [insts_of $flow_cache_master]
set banks [insts_of $bank_master]
set window_state [lindex [insts_of $window_state_master] 0]
set cache_master [[lindex $flow_caches 0] getMaster]
set bank_master_obj [[lindex $banks 0] getMaster]
set cache_width [microns [$cache_master getWidth]]
set cache_height [microns [$cache_master getHeight]]
set bank_width [microns [$bank_master_obj getWidth]]
set bank_height [microns [$bank_master_obj getHeight]]
set window_state_width [microns [[$window_state getMaster] getWidth]]
set window_state_height [microns [[$window_state getMaster] getHeight]]

# outline
# The width follows the macro row and is rounded up to the common grid of
# sites and M1 to M5 tracks, so every copy at the top lands on the same
# tracks. The height then gives the target utilization.
set bank_count [llength $banks]
set bank_channels [expr {($bank_count + 1) / 2}]
set row_width [expr {2 * $cache_width + $bank_count * $bank_width + $compare_channel \
  + $bank_channels * $bank_channel}]
set width [expr {ceil($row_width / $grid_x - 1e-6) * $grid_x}]
set areas [area_summary]
set core_area [expr {[dict get $areas cells] / $utilization + [dict get $areas macros]}]
odb::dbDoubleProperty_create [ord::get_db_block] netlist_cell_area [dict get $areas cells]
set core_height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# a frozen outline is kept as given, and must still hold the macro row
if {[info exists fixed_outline]} {
  lassign $fixed_outline fixed_width fixed_height
  if {$fixed_width < $width - 1e-6} {
    utl::error FLW 22 "the macro row needs $width um, the fixed outline is $fixed_width um wide"
  }
  set width $fixed_width
  set core_height [expr {$fixed_height - $row_height}]
}

# One row between the port edge and the core keeps the lowest rail, and its
# vias, inside the die.
set height [expr {$core_height + $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $height" \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
repair_ties
set_routing_layers -signal $signal_layers -clock $clock_layers
utl::info FLW 20 [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $width $height [dict get $areas cells] [dict get $areas macros]]

# macro row along the north edge
# Flow caches face each other across the compare channel, which takes the
# width left over by rounding, and the slot banks follow in facing pairs (a
# bank left over faces a channel at the east edge).
# Pins are on the west edge in R0, so MY turns them east. Macro heights are
# whole M4 pitches, so a macro y on that pitch keeps every signal pin on an
# M4 track.
set compare_width [expr {$width - ($row_width - $compare_channel)}]
set m4_pitch 0.048
set cache_y [expr {floor(($height - $cache_height) / $m4_pitch) * $m4_pitch}]
set bank_y [expr {floor(($height - $bank_height) / $m4_pitch) * $m4_pitch}]
set x 0.0
set placements [list \
  [lindex $flow_caches 0] MY $cache_y [expr {$cache_width + $compare_width}] \
  [lindex $flow_caches 1] R0 $cache_y $cache_width]
set index 0
foreach bank $banks {
  if {$index % 2 == 0} {
    lappend placements $bank MY $bank_y [expr {$bank_width + $bank_channel}]
  } else {
    lappend placements $bank R0 $bank_y $bank_width
  }
  incr index
}
foreach {inst orient y advance} $placements {
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  set x [expr {$x + $advance}]
}

# window state below the first bank pair, pins to the merge logic on its west
set bank_east [microns [[[lindex $banks 1] getBBox] xMax]]
place_macro -macro_name [$window_state getName] -orientation R0 -exact \
  -location "[expr {$bank_east - $window_state_width}] [expr {$bank_y - $window_state_height}]"

foreach inst [concat $flow_caches $banks $window_state] {
  $inst setPlacementStatus FIRM
}

# rows and taps
# The x halo acts on pin sides only: every macro back abuts another macro or
# the core edge, except the window state's, which keeps the same halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_halo -halo_width_y 0

# ports on the south edge
# Segment inputs take the west end under the flow caches, aggregate outputs
# the east end under the slot banks, and clocks, resets and scan the middle.
# The ring enters at the west end and leaves at the east end. Pins stay off
# the M5 straps of the grid.
set keepouts {}
for {set x $m5_strap_offset} {$x < $width} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend keepouts [expr {$x - $pin_clearance}] \
    [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing + $pin_clearance}]
}
set west_ports [concat [port_names ring_in*] seg_valid [port_names seg_desc*] seg_credit]
set middle_ports [concat [port_names scan_in*] test_mode scan_en rst_n clk ring_clk ring_rst_n \
  [port_names scan_out*]]
set east_ports [concat agg_ready agg_valid [port_names agg_data*] [port_names ring_out*]]
set middle [expr {$width / 2}]
set middle_half [expr {[llength $middle_ports] * $middle_port_pitch / 2}]
place_edge_ports $west_ports bottom 0 [expr {$middle - $middle_half - $group_gap}] \
  $pin_layer $keepouts
place_edge_ports $middle_ports bottom [expr {$middle - $middle_half}] \
  [expr {$middle + $middle_half}] $pin_layer $keepouts
place_edge_ports $east_ports bottom [expr {$middle + $middle_half + $group_gap}] $width \
  $pin_layer $keepouts

report_stage floorplan
save_stage floorplan
