# gate branches to the target register clock
# In the slice every gate counts (RF_BALANCE_GATES = *); at the top only the
# top's own gates, against the slices' insertion delay.
if {[info exists ::env(RF_BALANCE_GATES)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# port budgets from the built tree
# The SDC is read again now that the tree is built, so that each port delay
# counts from a register at the mean clock arrival, then timing is repaired.
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)

# Hold repair after the first tree needed about 9,700 buffers, more than the
# default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 35
detailed_placement
check_placement -verbose
