# Moquegua-MCT sign-off limits

kind = "block"
kit = "asap7"

# Planned size: the requirement's estimate of 50,000 cells, corrected to the
# 48-slot synthesis (103,383 cells); sign-off allows 1.5 times this setting
cells = 100000

# Setup at the slow corner, hold at every corner
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged at the slow corner with the macros' stated power
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# Functional clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Coalescer request
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Line return to the register-file write arbiter
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Release
[[timing.port]]
name = ["release_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# AXI4 master
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# Reset and scan ports in functional mode
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput, steady state of the workload run
[[goal]]
figure = "bench_issue_gbps"
min = 57.6

[[goal]]
figure = "bench_delivery_gbps"
min = 57.6

# Latency without contention, latency run
[[goal]]
figure = "bench_line_latency_cycles"
max = 6.0

[[goal]]
figure = "bench_release_latency_cycles"
max = 5.0

# Outline frozen at RTL freeze: 158.6 x 317.2 um, a 2:1 die at 56% starting
# utilization with the macros
[[goal]]
figure = "die_area_um2"
max = 50308.0
