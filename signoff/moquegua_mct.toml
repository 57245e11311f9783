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

# Store IDs and narrow registers
[[allow]]
what = "constant_output"
names = ["axi_awid[7]", "axi_awid[8]", "cfg_read_data[16]", "cfg_read_data[17]", "cfg_read_data[18]", "cfg_read_data[19]", "cfg_read_data[20]", "cfg_read_data[21]", "cfg_read_data[22]", "cfg_read_data[23]", "cfg_read_data[24]", "cfg_read_data[25]", "cfg_read_data[26]", "cfg_read_data[27]", "cfg_read_data[28]", "cfg_read_data[29]", "cfg_read_data[30]", "cfg_read_data[31]"]
reason = "store IDs are {2'b00, id[6:0]} (interface, AXI master port), and the widest register field is 16 bits, so cfg_read_data[31:16] reads 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_bid[7]", "axi_bid[8]", "axi_rresp[0]", "cfg_write_data[10]", "cfg_write_data[11]", "cfg_write_data[12]", "cfg_write_data[13]", "cfg_write_data[14]", "cfg_write_data[15]", "cfg_write_data[16]", "cfg_write_data[17]", "cfg_write_data[18]", "cfg_write_data[19]", "cfg_write_data[20]", "cfg_write_data[21]", "cfg_write_data[22]", "cfg_write_data[23]", "cfg_write_data[24]", "cfg_write_data[25]", "cfg_write_data[26]", "cfg_write_data[27]", "cfg_write_data[28]", "cfg_write_data[29]", "cfg_write_data[30]", "cfg_write_data[31]"]
reason = "a store's B response carries zeros in BID[8:7]; RRESP[1] alone marks SLVERR and DECERR, since the block makes no exclusive access and gets no EXOKAY (interface, AXI master port); the only written field is a 10-bit quota and the error counters clear on any value (interface, Registers)"
