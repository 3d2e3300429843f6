# issue registers, log control registers and port buffers
source [file join [file dirname [info script]] top_north_strip.tcl]
source [file join [file dirname [info script]] top_log_seats.tcl]
source [file join [file dirname [info script]] top_port_buffers.tcl]
