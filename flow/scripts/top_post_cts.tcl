# top branches to the slices' register clock, then the common repair
source [file join [file dirname [info script]] top_clock_balance.tcl]
source $::env(RF_COMMON_POST_CTS_TCL)
