read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(ROUTE_NETS)]]] \n]

# the rerouted nets' area, with a margin for their neighbours
set margin 1000
set xs {}
set ys {}
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $area -output_file $::env(CHECK_REPORT) -marker_name eco
puts "check_nets: [[$block findMarkerCategory eco] getMarkerCount] markers in $area"
