# Every layer the top uses is blocked whole, as in the slice's abstract. The
# parent reaches the top only at its pins: signals on M4 and M6 at the west
# and east edges, and the M9 straps of VDD and VSS under the bumps.
read_db $level_dir/final.odb
set out_dir [env_or VIEWS_DIR $build_root/views]/$level
file mkdir $out_dir
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
