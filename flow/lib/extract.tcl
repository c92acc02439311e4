# Parasitics of a routed database, extracted as sign-off extracts, in a
# session that writes no database: extraction drops the router's patches
# from the wires of the session that runs it.
set source [env_or EXTRACT_SOURCE route]
load_design $level_dir/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$source.spef
