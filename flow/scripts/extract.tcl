# Parasitic extraction

source flow/scripts/load.tcl
read_db $build_dir/$::env(EXTRACT_STAGE).odb

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
puts "extract: wrote $build_dir/$::env(EXTRACT_STAGE).spef"
