# kit Liberty warnings on timing groups of output pins
suppress_msg 1212

foreach lib $::env(RF_HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RF_HANDOFF_NETLIST)
link_design $::env(RF_HANDOFF_DESIGN)

puts "HANDOFF reading $::env(RF_HANDOFF_SDC)"
read_sdc $::env(RF_HANDOFF_SDC)
puts "HANDOFF read"

# The SDC declares the clock gates' enables unknown itself, and nothing is
# added here, so the timing below is what the shipped SDC gives.
read_spef $::env(RF_HANDOFF_SPEF)

foreach side {max min} {
  puts [format "HANDOFF handoff worst %s slack %.2f ps" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts [format "HANDOFF handoff total %s slack %.2f ps" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1]
  if {[llength $ends]} {
    puts [format "HANDOFF handoff input %s slack %.2f ps" $side [get_property [lindex $ends 0] slack]]
  }
  set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]
  if {[llength $ends]} {
    puts [format "HANDOFF handoff output %s slack %.2f ps" $side [get_property [lindex $ends 0] slack]]
  }
}

# registers that no clock reaches, once the timing is updated
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "HANDOFF register clock pins [llength [all_registers -clock_pins]], unclocked [llength $unclocked]"
foreach name [lrange [lsort $unclocked] 0 9] {
  puts "HANDOFF unclocked $name"
}

report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock insertion delay to the registers, and to the clock pins of blocks
report_clock_latency
foreach cell [get_cells -quiet -filter "ref_name == rf_slice" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL"} {
      puts [format "HANDOFF clock arrival %s %s %.2f ps" [get_full_name $pin] $side [sta::time_sta_ui [$path arrival]]]
    }
  }
}

# worst slack by interface
set groups {}
if {[info exists ::env(RF_HANDOFF_GROUPS)]} {
  set groups $::env(RF_HANDOFF_GROUPS)
}
foreach group $groups {
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  foreach side {max min} {
    if {[llength $inputs]} {
      set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        puts [format "HANDOFF interface %s input %s slack %.2f ps" $group $side [get_property [lindex $ends 0] slack]]
      }
    }
    if {[llength $outputs]} {
      set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        puts [format "HANDOFF interface %s output %s slack %.2f ps" $group $side [get_property [lindex $ends 0] slack]]
      }
    }
  }
}

# worst slack into the blocks' pins
set groups {}
if {[info exists ::env(RF_HANDOFF_PINS)]} {
  set groups $::env(RF_HANDOFF_PINS)
}
foreach group $groups {
  set pins [get_pins -quiet $group]
  foreach side {max min} {
    if {[llength $pins]} {
      set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        puts [format "HANDOFF pins %s %s slack %.2f ps" $group $side [get_property [lindex $ends 0] slack]]
      }
    }
  }
}
