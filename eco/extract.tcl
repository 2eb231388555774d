# ==================================================================
#  extract.tcl  Extraction of one database to SPEF
# ==================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
