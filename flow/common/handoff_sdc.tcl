foreach lib $::env(RF_HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RF_HANDOFF_ODB)
read_spef $::env(RF_HANDOFF_SPEF)

# OpenSTA passes no rising clock edge through an ICG whose enable is constant
# high, which leaves the always-enabled gates' registers unclocked, and in
# shift mode every gated register. The gates' enables are declared unknown
# here, as in the flow's own timing, so that the mean clock arrival counts
# every register. write_sdc keeps these declarations in the hand-off SDC.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_logic_dc [concat [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] \
  [get_pins -of_objects $gates -filter "lib_pin_name == SE"]]

# the flow's constraints after the tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(RF_HANDOFF_MODE_SDC)
set written $::env(RF_HANDOFF_SDC).reference
write_sdc -no_timestamp $written

# The flow's SDC counts each port delay from the clock arrival at one register
# (its reference pin). The hand-off SDC gives the same delay from the clock
# edge at the port, as the timer takes the reference pin: an input delay adds
# the register's arrival and an output delay takes it off, the late arrival
# for a maximum and the early one for a minimum.
proc arrival {pin min_max} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# arrivals exist only once the timing is updated
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set arrivals {}
set input [open $written]
set output [open $::env(RF_HANDOFF_SDC) w]
set count 0
while {[gets $input line] >= 0} {
  set pattern {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  if {[regexp $pattern $line -> command kind value head side middle pin tail]} {
    if {![dict exists $arrivals $pin $side]} {
      dict set arrivals $pin $side [arrival $pin $side]
    }
    set latency [dict get $arrivals $pin $side]
    set number [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
    set line [format "%s %.4f %s -%s %s%s" $command $number $head $side $middle $tail]
    incr count
  }
  if {[string match "*reference_pin*" $line]} {
    error "a reference pin is left in: $line"
  }
  puts $output $line
}
close $input
close $output
file delete $written

dict for {pin edges} $arrivals {
  dict for {edge time} $edges {
    puts [format "HANDOFF reference %s %s arrival %.2f ps" $pin $edge $time]
  }
}
puts "HANDOFF port delays made numbers: $count"

# slack with the flow's SDC, which the hand-off SDC must repeat
foreach side {max min} {
  puts [format "HANDOFF flow worst %s slack %.2f ps" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1]
  if {[llength $ends]} {
    puts [format "HANDOFF flow input %s slack %.2f ps" $side [get_property [lindex $ends 0] slack]]
  }
  set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]
  if {[llength $ends]} {
    puts [format "HANDOFF flow output %s slack %.2f ps" $side [get_property [lindex $ends 0] slack]]
  }
}
