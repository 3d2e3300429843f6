# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# safety monitor clock, asynchronous to clk
create_clock -name safety_clk -period 5000 [get_ports safety_clk]
set_clock_uncertainty -setup 150 [get_clocks safety_clk]
set_clock_uncertainty -hold 10 [get_clocks safety_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
if {![info exists ::env(RF_FLOW_TIMING)]} {
  # Sign-off holds scan_en low and times shift in its own mode. The flow
  # (RF_FLOW_TIMING) leaves it free, so that hold repair covers the shift paths.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only while shifting at 10 ns, so the flow checks its
  # setup over eight core cycles and keeps the shift paths' hold checks.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
  # The port's delays count from clk, which is asynchronous to safety_clk, and
  # the multicycle scaled by the safety period asked 20 ns of hold on the safety
  # registers' scan enables. Sign-off holds scan_en constant in both modes.
  set_false_path -from [get_ports scan_en] -to [get_clocks safety_clk]
}

# clock gates in the flow
if {[info exists ::env(RF_FLOW_TIMING)]} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  # OpenSTA passes no rising edge through an ICG whose ENA is constant 1, which
  # leaves the always-enabled gate's branch unclocked. Sign-off times such
  # gates itself, so only the flow declares the enables unknown.
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the log macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set safety_outside [at_mean_arrival safety_clk]

# north edge, issue
set issue_inputs [get_ports {issue_valid* issue_packet*}]
set_input_delay {*}$outside -max 625 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs

# north edge, issue ready, replay and checkpoint requests
set north_outputs [get_ports {issue_ready* replay_* ckpt_req*}]
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# east edge, writeback
set writeback_inputs [get_ports -filter "direction == input" {wb_alu_* wb_ld_*}]
set_input_delay {*}$outside -max 560 $writeback_inputs
set_input_delay {*}$outside -min 0 $writeback_inputs

# east edge, dispatch and writeback ready
set east_outputs [get_ports -filter "direction == output" {disp_* wb_alu_* wb_ld_*}]
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# west edge, scan chains
# chain 4 is the safety chain and is timed on safety_clk
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[4]}} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne {scan_out[4]}} {
    lappend core_scan_outputs $port
  }
}

# west edge, core reset and scan on clk
set core_west_inputs [concat [get_ports {rst_n scan_en}] $core_scan_inputs]
set_input_delay {*}$outside -max 560 $core_west_inputs
set_input_delay {*}$outside -min 0 $core_west_inputs

set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# west edge, safety report, safety reset and the safety scan chain
set safety_inputs [get_ports {safety_ready safety_rst_n scan_in[4]}]
set_input_delay {*}$safety_outside -max 2000 $safety_inputs
set_input_delay {*}$safety_outside -min 0 $safety_inputs

set safety_outputs [get_ports {safety_valid safety_record* scan_out[4]}]
set_output_delay {*}$safety_outside -max 2000 $safety_outputs
set_output_delay {*}$safety_outside -min 0 $safety_outputs

# crossing endpoints
# the registers of one clock that registers of the other clock reach
proc crossing_endpoints {from_clock to_clock} {
  set capture {}
  foreach pin [all_registers -clock $to_clock -data_pins] {
    dict set capture [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from_clock -output_pins]] {
    if {[dict exists $capture [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  if {![llength $endpoints]} {
    error "no crossing from $from_clock to $to_clock found"
  }
  return $endpoints
}

# safety report crossings
# Records cross on held data by request and acknowledge through rf_sync
# pairs, and each reset is synchronised into the other domain.
set core_to_safety [crossing_endpoints clk safety_clk]
set safety_to_core [crossing_endpoints safety_clk clk]

# Held data, request and core reset reach the safety side within one core
# period, without clock latency, so the data settles before the request is seen.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $core_to_safety
# a crossing has no hold check
set_false_path -hold -from [get_clocks clk] -to $core_to_safety

# acknowledge and safety reset reach their core synchronisers within one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks safety_clk] -to $safety_to_core
# a crossing has no hold check
set_false_path -hold -from [get_clocks safety_clk] -to $safety_to_core
