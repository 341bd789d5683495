# Parasitics of a routed database, in a session of their own

source flow/libraries.tcl
read_db $::env(SOURCE_DB)

# One RC set in the kit, so one parasitics file serves every corner. Extraction drops the router's
# patches from the database in memory, so nothing is written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
