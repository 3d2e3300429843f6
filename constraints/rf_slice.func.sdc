# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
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

# the bank macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# electrical
set_max_fanout 32 [current_design]
set_load 4 [all_outputs]

# The slice's timing views are written with RF_NO_DRIVER set, because a
# driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(RF_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# east edge, writeback
# 560 ps outside the top and about 30 ps of wire in the top
set east_inputs [get_ports -filter "direction == input" {wb_alu_* wb_ld_*}]
set_input_delay {*}$outside -max 590 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs

# east edge, dispatch and writeback ready
# 500 ps outside the top and about 30 ps of wire in the top
set east_outputs [get_ports -filter "direction == output" {disp_* wb_alu_* wb_ld_*}]
set_output_delay {*}$outside -max 530 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# west edge, issue and control from the top's north strip
# The top keeps 750 ps for its register and up to 650 um of wire. The slice
# registers these at its west edge in the 465 ps left.
set gate_inputs [get_ports {ctl_wake ctl_ckpt_valid inj_arm inj_disarm}]
set north_inputs [get_ports {issue_valid issue_packet* ctl_ckpt_warp* inj_class* inj_warp* inj_reg* inj_beat inj_lane* inj_bit_* inj_double}]
set_input_delay {*}$outside -max 750 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# west edge, root clock gate enable from the top's north strip
# The gate sits at the root of the slice's tree, so its clock arrives about
# 435 ps before the mean register clock of the balanced tree. Of the cycle
# less that and the gate's setup, the top keeps 550 ps and the slice 150 ps
# for the enable's OR.
set_input_delay {*}$outside -max 550 $gate_inputs
set_input_delay {*}$outside -min 0 $gate_inputs

# west edge, restore, release, walk and reset from registers in the top's strip beside the slice
# The top needs its clock to output and a few tens of um, and keeps 400 ps
# for it. The slice decodes these before its registers in the 815 ps left.
set strip_inputs [get_ports -filter "direction == input" {restore_* ctl_release_* ctl_walk rst_n}]
set_input_delay {*}$outside -max 400 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# west edge, scan from the top's west ports
# 560 ps outside the top and up to 300 ps across it
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 860 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# west edge, registered outputs to the log macros, the top's control and the scan ports
# The slice keeps 315 ps from its clock to the pin. The top needs the rest
# for up to 650 um to its north and west ports, where 500 ps lie outside, or
# for the log macro setup.
set west_outputs [get_ports -filter "direction == output" {issue_ready log_* err_* ckpt_done_* warp_busy* inj_done scan_out*}]
set_output_delay {*}$outside -max 900 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
