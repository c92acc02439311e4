# The top's own layout is release 1.1's. Its database records the slice
# layout that it is merged and signed off with, and nothing else changes.
read_db $root/build/lro_top/final.odb
set block [ord::get_db_block]
odb::dbStringProperty_create $block release 1.2
odb::dbStringProperty_create $block slice_gds_md5 $::env(SLICE_GDS_MD5)
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
