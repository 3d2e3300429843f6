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
