include = "signoff/rf_slice.limits.toml"
design = "designs/rf_slice.json"

[files]
synth = "build/rf_slice/results/asap7/rf_slice/base/1_2_yosys.v"
odb = "build/rf_slice/results/asap7/rf_slice/base/6_final.odb"
gds = "build/rf_slice/results/asap7/rf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins at the floorplan and the chains are stitched after placement"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[power]
workload = "test=workload"

# the top's further bench (its configuration gives the reason), where the
# slices stand as in the slice's own bench
[[extra_bench]]
top = "shader_rf_tb"
files = ["rtl/rf_sync.sv", "rtl/rf_config.sv", "rtl/rf_inject_control.sv", "rtl/rf_issue_port.sv", "rtl/rf_log_ram.sv", "rtl/rf_log_control.sv", "rtl/rf_rollback.sv", "rtl/rf_error_log.sv", "rtl/rf_report_send.sv", "rtl/rf_report_receive.sv", "rtl/shader_rf.sv", "tb/shader_rf_tb_pkg.sv", "tb/shader_rf_tb_slice.sv", "tb/shader_rf_tb_safety.sv", "tb/shader_rf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=log_wake", "+test=queue_order"]

[[allow]]
what = "unread_input"
names = ["issue_packet[0]", "issue_packet[1]", "issue_packet[2]", "issue_packet[3]", "issue_packet[4]", "issue_packet[5]", "issue_packet[6]", "issue_packet[7]", "issue_packet[8]", "issue_packet[9]", "issue_packet[10]", "issue_packet[11]", "issue_packet[12]", "issue_packet[13]", "issue_packet[14]", "issue_packet[15]", "issue_packet[16]", "issue_packet[17]", "issue_packet[18]", "issue_packet[19]", "issue_packet[20]", "issue_packet[21]", "issue_packet[22]", "issue_packet[23]", "issue_packet[24]", "issue_packet[25]", "issue_packet[26]", "issue_packet[27]", "issue_packet[28]", "issue_packet[61]", "issue_packet[62]", "issue_packet[63]"]
reason = "the slice takes only instruction packets, whose type and epoch the top's issue port has already checked, and bits 28 to 0 of an instruction are reserved"

# port budgets of the slice, from the specification's timing budgets;
# the root gate inputs keep 550 ps for the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "ctl_wake"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "ctl_ckpt_valid"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "inj_arm"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "inj_disarm"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "ctl_ckpt_*"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "log_*"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "ckpt_done_*"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "warp_busy*"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
