# Once the tree exists the constraints are read again: port budgets then count from the mean
# clock arrival and the pre-tree setup allowance drops out. Repair follows here, since the
# stock repair in the tree step would run on the old constraints.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
