source flow/nel/settings.tcl

# Extraction drops the router's patch wires from the database in memory, so it runs in a
# session of its own when the routing is to be changed afterwards.
read_db $::env(NEL_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(NEL_EXTRACT_SPEF)
