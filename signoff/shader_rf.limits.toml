# shader_rf: the register file of one shader core, four slices and the shared top.
kind = "block"
kit = "asap7"
cells = 30000                  # the top's own logic: twice the planned 15,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz core clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "safety_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz safety monitor clock
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift on both clocks
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]        # writeback
output_ns = [0.0, 0.500]       # dispatch
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "safety_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[goal]]
figure = "bench_slice_cycles_per_100_instr"
max = 300

[[goal]]
figure = "bench_stream_cycles_per_100_instr"
max = 300                      # two-source instructions with writeback only, one every three cycles

[[goal]]
figure = "die_area_um2"
max = 156646                   # outline at RTL freeze: 195.804 x 800.010 um
