# port budgets from the built tree
# The SDC is read again now that the tree is built, so that each port delay
# counts from a register at the mean clock arrival, then timing is repaired.
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
