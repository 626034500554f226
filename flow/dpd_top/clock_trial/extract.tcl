# Extraction of a trial's detailed route, as the flow's final stage extracts, for judge.tcl.
# Run through the flow's `run` target with EXTRACT_ODB, EXTRACT_SDC (relative to the results
# folder) and EXTRACT_SPEF (the output).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
utl::info FLW 959 "extract: wrote $::env(EXTRACT_SPEF)"
