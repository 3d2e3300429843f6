# rf_slice: one register file slice, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz core clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.010, 0.035]

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "die_area_um2"
max = 19410                    # outline at RTL freeze: 105.408 x 184.140 um, 52% starting utilization
