set views_dir [env_or VIEWS_DIR $build_root/views]
set out_dir $views_dir/$level
file mkdir $out_dir

# corners and parasitics
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so in shift mode the registers behind a gate would have no clock and drop
# out of the mean arrival. The kit's SEQ views are read from copies without
# the condition of that falling arc, as flat timing reads them. Each session
# writes its own copies: under make -j2 the sessions of one level's two modes
# wrote the same files at once, and one of them read a half-written copy
# (STA-0164, R12's closing pass).
set liberty_dir $views_dir/work/liberty/${level}_[file rootname [file tail $sdc_file]]
file mkdir $liberty_dir
set view_corners {slow typical fast}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set in [open $lib]
      set text [read $in]
      close $in
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib $liberty_dir/[file tail $lib]
        set out [open $lib w]
        puts -nonewline $out $text
        close $out
      }
    }
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/final.odb
foreach corner $view_corners {
  read_spef -corner $corner $level_dir/final.spef
}

# Parasitics are read ahead of the constraints, so that the port budgets are
# set against the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [env_or SDC_VIEW $out_dir/[file tail $sdc_file]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
