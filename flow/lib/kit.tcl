set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# threshold flavours, first one for flops and the clock tree
set vts {LVT RVT SLVT}
set cell_lefs {}
foreach vt $vts {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# corners: slow is SS 0.63 V 100 C, fast is FF 0.77 V 0 C (the Liberty views declare both)
set corners {slow fast}
set corner_process {slow SS typical TT fast FF}

proc liberty_files {corner} {
  set process [dict get $::corner_process $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vts {
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files [macro_liberty $macro $corner]
  }
  return $files
}

# hardened blocks come from their own abstract stage; the kit's SRAM views
# are typical only, so both corners read the same file
proc macro_liberty {macro corner} {
  if {$macro in $::hardened_blocks} {
    return [env_or VIEW_DIR $::build_root/$macro/abstract]/${macro}_$corner.lib
  }
  set view $::platform_dir/lib/NLDM/$macro.lib
  if {$corner eq [lindex $::corners 0]} {
    return $view
  }
  # a library name can be read only once, so the other corners get a renamed copy
  set copy $::level_dir/views/${macro}_$corner.lib
  file mkdir [file dirname $copy]
  set text [read [set in [open $view]]]
  close $in
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$corner)" text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc macro_lef {macro} {
  if {$macro in $::hardened_blocks} {
    return $::build_root/$macro/abstract/$macro.lef
  }
  return $::platform_dir/lef/$macro.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# routing and fill
set layer_adjustment 0.25
# Hold is repaired with 7 ps in hand. On R12's slice, hold at FF read by the
# flow on the extracted routed database equalled sign-off's (+0.43 ps), and
# against the global-route estimate that repair had seen, 1% of the endpoints
# within 50 ps of hold lost more than 7.0 ps once routed (5% more than 4.9 ps).
set hold_margin 7
set hold_buffer_percent 20

# repair
# One net of 110 loads read 218 ps of slew at global route and 330 ps routed,
# against 320 ps, so repair also bounds the fanout.
set max_fanout 64
# every threshold flavour needs its own fill, since the implant layers differ
set fill_cells {}
foreach vt $vts {
  set tag [string map {VT {}} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
