# Moquegua-MCT functional mode

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays take 10% both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Scan held off
# Shift paths are timed in the shift mode, so the scan enable stays at 0 here
set_case_analysis 0 [get_ports scan_enable]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Coalescer request
set request_inputs [get_ports {req_valid req_opcode[*] req_address[*] req_wavefront[*] req_dest[*] req_data[*] req_strobe[*]}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Line return
set line_outputs [get_ports {rf_valid rf_data[*] rf_wavefront[*] rf_dest[*] rf_error}]
set_output_delay {*}$outside -max 500 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
set_input_delay {*}$outside -max 450 [get_ports rf_credit]
set_input_delay {*}$outside -min 0 [get_ports rf_credit]

# Release
set release_outputs [get_ports {release_valid release_wavefront[*] release_kind}]
set_output_delay {*}$outside -max 500 $release_outputs
set_output_delay {*}$outside -min 0 $release_outputs

# AXI4 master
# The AW, W and AR readies load their channel's head register in the handshake cycle, a full-cycle path
set axi_inputs [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_bid[*] axi_bresp[*] axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_ar* axi_bready axi_rready} -filter "direction == output"]
set_input_delay {*}$outside -max 555 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 555 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Register port
set register_inputs [get_ports {cfg_request cfg_write cfg_address[*] cfg_write_data[*]}]
set register_outputs [get_ports {cfg_acknowledge cfg_read_data[*]}]
set_input_delay {*}$outside -max 610 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 610 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
