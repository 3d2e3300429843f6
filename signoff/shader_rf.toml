include = ["signoff/shader_rf.limits.toml", "signoff/shader_rf.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/shader_rf/results/asap7/shader_rf/base/1_2_yosys.v"
odb = "build/shader_rf/results/asap7/shader_rf/base/6_final.odb"
gds = "build/shader_rf/results/asap7/shader_rf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shader_rf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shader_rf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins at the floorplan and the chains are stitched after placement"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

[[macro]]
name = "rf_slice"
lef = "build/rf_slice/results/asap7/rf_slice/base/rf_slice.lef"
gds = "build/rf_slice/results/asap7/rf_slice/base/6_final.gds"
lib = { slow = "build/rf_slice/results/asap7/rf_slice/base/rf_slice_slow.lib", fast = "build/rf_slice/results/asap7/rf_slice/base/rf_slice_fast.lib", typical = "build/rf_slice/results/asap7/rf_slice/base/rf_slice_typical.lib" }

# clock-domain crossings between clk and safety_clk (specification, "Error log
# and safety report" and "Resets")
[[crossing]]
scheme = "synchroniser"
from = ["report_request", "report_acknowledge"]
reason = "the record handshake's request and acknowledge, each through rf_sync (two flops) on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "safety_side_rst_n"]
reason = "each registered reset enters the other domain as data through rf_sync, and holds that side of the handshake in reset"

[[crossing]]
scheme = "qualified"
from = ["held_record"]
to = ["safety_record"]
reason = "the record is held by the sender while its request is high, and the receiver takes it only on the synchronized request"

# The bench takes at most twelve runs, so the run that puts every log event
# first after an idle period (specification, "Log branch enable") and the run
# of write queue heads during restore walks (specification, "Write pipeline")
# are a further bench of the same top.
[[extra_bench]]
top = "shader_rf_tb"
files = ["tb/shader_rf_tb_pkg.sv", "tb/shader_rf_tb_slice.sv", "tb/shader_rf_tb_safety.sv", "tb/shader_rf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=log_wake", "+test=queue_order"]

# coverage exclusions, each unreachable through the ports
[[coverage.exclude]]
module = "rf_rollback"
text = ["default: begin"]
reason = "the state register only takes its three coded states, from reset or from the other arms"

[[coverage.exclude]]
module = "rf_log_control"
text = ["if (read_issued && !tag_ok) begin"]
reason = "a log entry's tag parity is written with the entry, and no port can change a log macro bit; the branch guards against a fault in the log macro"

[[coverage.exclude]]
module = "rf_log_control"
text = ["used[w] <= write_hit[w] ? 6'd1 : 6'd0;"]
reason = "a warp has no write in flight when its checkpoint commits or its walk ends, since the scheduler issues nothing after a marker until ckpt_req falls and a walk waits for the warp to drain"
