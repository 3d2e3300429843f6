suppress_msg 1212

set corner $::env(RF_CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# inputs
set inputs [list $::env(RF_TOP_NETLIST) $::env(RF_SLICE_NETLIST) $::env(RF_TOP_SPEF) $::env(RF_SLICE_SPEF) $::env(RF_SDC)]
foreach liberty $::env(RF_LIBERTY) {
  lappend inputs $liberty
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "ERROR missing input $path"
    exit 1
  }
}

# libraries
foreach liberty $::env(RF_LIBERTY) {
  read_liberty $liberty
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  if {![llength [get_lib_cells -quiet */$macro]]} {
    puts "ERROR no Liberty view of $macro"
    exit 1
  }
}

# both levels
# No timing view of rf_slice is read, so the four instances link to the
# slice's gate-level module.
read_verilog $::env(RF_SLICE_NETLIST)
read_verilog $::env(RF_TOP_NETLIST)
link_design shader_rf
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    puts "ERROR $slice is not linked to the slice's netlist"
    exit 1
  }
}

# parasitics
read_spef $::env(RF_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(RF_SLICE_SPEF)
}

# Drivers without parasitics are allowed only on nets that reach no pin,
# such as unused macro outputs.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated driver $name"
    }
  }
}
puts "drivers without parasitics on loaded nets: $unannotated"
if {$unannotated} {
  puts "ERROR parasitics incomplete"
  exit 1
}

# clock gates with a constant enable
# OpenSTA passes no rising edge through an ICG whose ENA is constant 1, so the
# always-enabled gates' branches would stay unclocked. The enables are
# declared unknown before the SDC measures the mean clock arrival.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]

# functional constraints as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(RF_FLOW_TIMING)
read_sdc $::env(RF_SDC)

# The SDC sets port loads after the parasitics were read, and OpenSTA times
# such loads only once the parasitics are read again.
read_spef $::env(RF_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(RF_SLICE_SPEF)
}

puts "\nconstraint check, $corner corner"
check_setup -verbose

# slack over both levels
set setup_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]
set setup_tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]
set hold_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]
set hold_tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  puts "ERROR no constrained setup or hold path"
  exit 1
}

puts "\nworst setup paths, $corner corner"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1

puts "\nworst hold paths, $corner corner"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# clock arrival at every sink of clk
# Each sink's latency is taken midway between its early and late arrival,
# so that the 5% derates do not count as skew.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
puts "\nclk sinks: [llength $sinks] rising-edge registers, [llength $falling] falling-edge registers, [llength $macro_clocks] macro clock pins"
if {[llength $falling]} {
  puts "ERROR registers on the falling edge of clk"
  exit 1
}

# Skew counts the registers. The macros' clock pins are planned ahead of the
# registers by their hold time (the flow's RF_MACRO_CLOCK_LEAD) and are shown
# on their own.
set latency [dict create]
set unclocked 0
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
foreach pin $sinks {
  if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    continue
  }
  dict set latency [get_full_name $pin] [expr {($late + $early) / 2.0}]
}
set macro_times {}
foreach pin $macro_clocks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    continue
  }
  lappend macro_times [expr {($late + $early) / 2.0}]
}
if {[llength $macro_times]} {
  puts [format "macro clock pins: %d, from %.1f to %.1f ps" [llength $macro_times] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}
if {$unclocked || ![dict size $latency]} {
  puts "ERROR $unclocked clk sinks without a clock arrival, [dict size $latency] with one"
  exit 1
}

# spread by part, and over the whole hierarchy
set groups [dict create]
dict for {name time} $latency {
  set part top
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    set part $slice
  }
  dict lappend groups $part $time
  dict lappend groups all $time
}
foreach part [concat top $slices all] {
  set times [dict get $groups $part]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clk latency %-8s %6d sinks  min %7.1f ps  max %7.1f ps  spread %6.1f ps" $part [llength $times] $low $high [expr {$high - $low}]]
}
set all_times [dict get $groups all]
set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]

# registers at the top's ports
set port_data [get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]]
set port_sources [get_fanin -flat -startpoints_only -to [all_outputs]]
set port_times {}
foreach pin [concat $port_data $port_sources] {
  if {[sta::object_type $pin] ne "Pin"} {
    continue
  }
  set instance [get_cells -quiet -of_objects $pin]
  if {![llength $instance]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
    set name [get_full_name $clock_pin]
    if {[dict exists $latency $name]} {
      dict set port_times $name [dict get $latency $name]
    }
  }
}
if {![dict size $port_times]} {
  puts "ERROR no clk register found at the ports"
  exit 1
}
set port_values [dict values $port_times]
set port_skew [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
puts [format "clk latency at port registers: %d sinks, spread %.1f ps" [dict size $port_times] $port_skew]

# figures and limits
puts [format "FIGURE flat_setup_wns_ns_%s %.3f" $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_ns_%s %.3f" $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_ns_%s %.3f" $corner $hold_wns]
puts [format "FIGURE flat_hold_tns_ns_%s %.3f" $corner $hold_tns]
puts [format "FIGURE core_skew_ps_%s %.1f" $corner $skew]
puts [format "FIGURE core_port_skew_ps_%s %.1f" $corner $port_skew]

# The skew limit is the specification's 100 ps across the hierarchy.
set misses {}
if {$setup_wns < 0} {
  lappend misses [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
  lappend misses [format "hold slack %.3f ns" $hold_wns]
}
if {$skew > 100.0} {
  lappend misses [format "core skew %.1f ps over 100 ps" $skew]
}
if {[llength $misses]} {
  puts "FLAT TIMING FAIL $corner: [join $misses {, }]"
  exit 1
}
puts "FLAT TIMING PASS $corner"
exit 0
