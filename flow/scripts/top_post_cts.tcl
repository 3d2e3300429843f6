# The top's steps after the tree: its clock gates' drivers, then the steps
# of every level (balance, port budgets, repair) in RF_COMMON_POST_CTS.
source [file join [file dirname [info script]] top_gate_drivers.tcl]
source $::env(RF_COMMON_POST_CTS)
