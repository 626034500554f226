# SCAN SWAP AS A STAGE OF ITS OWN
# Swapped inside the floorplan's session, the flops are deleted after the SDC has been read,
# and its pin exceptions lose those pins. Here the swapped database is written alone, and
# the floorplan reads the SDC again, by name, onto the scan flops.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source flow/common/scan_swap.tcl
orfs_write_db $::env(RESULTS_DIR)/1_synth.odb
