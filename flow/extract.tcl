source flow/common.tcl

# Parasitics of a routed database by OpenRCX, in a session of its own:
# extraction drops the router's patches from the database in memory, so the
# session that extracts writes no database.
load_checkpoint $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
