// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [31:0] pattern = 32'h2545_f491;
  int          cycles;

  // Shift mode holds scan_enable at 1 and every other input at a constant
  moquegua_mct dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_opcode     (3'd0),
    .req_address    (48'd0),
    .req_wavefront  (7'd0),
    .req_dest       (16'd0),
    .req_data       (512'd0),
    .req_strobe     (64'd0),
    .rf_credit      (1'b0),
    .axi_awready    (1'b0),
    .axi_wready     (1'b0),
    .axi_bvalid     (1'b0),
    .axi_bid        (9'd0),
    .axi_bresp      (2'd0),
    .axi_arready    (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rid        (9'd0),
    .axi_rdata      (512'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .cfg_request    (1'b0),
    .cfg_write      (1'b0),
    .cfg_address    (8'd0),
    .cfg_write_data (32'd0)
  );

  // Drive a pseudo-random bit into every chain each cycle
  // scan_out is sampled after the new bits settle, so that a chain cut down to a wire shows as a length of 0.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR no +cycles given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[15:0];
      #1;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
