# PORT BUDGETS AGAINST THE BUILT TREE
# The flow skips its own repair after the tree. The SDC is read again once the
# tree exists, so that at_mean_arrival can give every port delay its reference
# pin, and only then is timing repaired. SDC_FILE is unset at this stage, so
# the path comes in CONSTRAINTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
