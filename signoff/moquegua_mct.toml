include = "signoff/moquegua_mct.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/moquegua_mct/base/1_2_yosys.v"
odb = "build/flow/results/asap7/moquegua_mct/base/6_final.odb"
gds = "build/flow/results/asap7/moquegua_mct/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moquegua_mct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moquegua_mct_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# AXI burst fields and WLAST
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wlast"]
reason = "every transfer is one 64-byte INCR beat, so these fields are fixed by the AXI4 protocol settings of the block"
