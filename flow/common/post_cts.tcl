# gate branches to the target register clock
# Only where RF_BALANCE_GATES names the gates, which the top does. In the
# slice it takes 60 ps off the latest registers, and its effect on hold
# repair has not been judged yet.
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
