suppress_msg 1212

foreach liberty $::env(RF_TIMING_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(RF_NETLIST)
link_design $::env(RF_DESIGN)
read_sdc $::env(RF_SDC)

# no wires yet: gate delays with pin loads only
puts "\nslow corner, synthesized netlist of $::env(RF_DESIGN), without wires"
check_setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# nets that placement repair buffers, which distort the paths through them
puts "\nelectrical violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# endpoints by kind
set flops [get_cells -hierarchical -filter "ref_name =~ DFF*"]
set blocks [get_cells -hierarchical -filter "ref_name =~ fake* || ref_name == rf_slice"]
set flop_inputs [get_pins -of_objects $flops -filter "lib_pin_name == D"]
set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]

puts "\nworst paths between flops"
report_checks -path_delay max -from $flops -to $flop_inputs -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from $flops -to $flop_inputs -fields {fanout cap slew} -digits 1

puts "\nworst paths into flops"
report_checks -path_delay max -to $flop_inputs -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to $flop_inputs -fields {fanout cap slew} -digits 1

if {[llength $blocks]} {
  puts "\nworst paths into macros and blocks"
  report_checks -path_delay max -to $block_inputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -to $block_inputs -fields {fanout cap slew} -digits 1

  puts "\nworst paths out of macros and blocks"
  report_checks -path_delay max -through $block_outputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -through $block_outputs -fields {fanout cap slew} -digits 1
}

puts "\nworst paths to outputs"
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# timing model for the top until the routed slice has its abstract
if {[info exists ::env(RF_VIEW)]} {
  write_timing_model -library_name $::env(RF_DESIGN)_synth $::env(RF_VIEW)
  puts "\ntiming model written to $::env(RF_VIEW)"
}
