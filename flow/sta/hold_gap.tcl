# hold slack at FF of every endpoint within 50 ps of hold, on one database
set database [file normalize $::env(GAP_DB)]
set parasitics $::env(GAP_PARASITICS)
set output [file normalize $::env(GAP_OUT)]
file delete $output

set ::clock_tree_built 1
load_design $database {fast}
free_test_ports
set_propagated_clock [all_clocks]
if {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  read_spef -corner fast $parasitics
} else {
  utl::error FLW 133 "parasitics '$parasitics' are neither global_routing nor a SPEF file"
}

set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 50]
if {[llength $ends] == 0} {
  utl::error FLW 134 "no endpoint within 50 ps of hold in $database"
}
set out [open $output.tmp w]
foreach end $ends {
  puts $out "[get_full_name [$end pin]] [format %.2f [sta::time_sta_ui [$end slack]]]"
}
close $out
file rename -force $output.tmp $output
