// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [15:0]  scan_out;
  wire         req_ready;
  wire         rf_valid;
  wire [511:0] rf_data;
  wire [6:0]   rf_wavefront;
  wire [15:0]  rf_dest;
  wire         rf_error;
  wire         release_valid;
  wire [6:0]   release_wavefront;
  wire         release_kind;
  wire         axi_awvalid;
  wire [8:0]   axi_awid;
  wire [47:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [8:0]   axi_arid;
  wire [47:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         cfg_acknowledge;
  wire [31:0]  cfg_read_data;

  // Idle inputs: no request, credit, response or access, the fabric ready
  moquegua_mct dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .req_valid         (1'b0),
    .req_ready         (req_ready),
    .req_opcode        (3'd0),
    .req_address       (48'd0),
    .req_wavefront     (7'd0),
    .req_dest          (16'd0),
    .req_data          (512'd0),
    .req_strobe        (64'd0),
    .rf_valid          (rf_valid),
    .rf_data           (rf_data),
    .rf_wavefront      (rf_wavefront),
    .rf_dest           (rf_dest),
    .rf_error          (rf_error),
    .rf_credit         (1'b0),
    .release_valid     (release_valid),
    .release_wavefront (release_wavefront),
    .release_kind      (release_kind),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (1'b1),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (1'b1),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (1'b0),
    .axi_bready        (axi_bready),
    .axi_bid           (9'd0),
    .axi_bresp         (2'd0),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b1),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rid           (9'd0),
    .axi_rdata         (512'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .cfg_request       (1'b0),
    .cfg_write         (1'b0),
    .cfg_address       (8'd0),
    .cfg_write_data    (32'd0),
    .cfg_acknowledge   (cfg_acknowledge),
    .cfg_read_data     (cfg_read_data)
  );

  // Hold rst_n low for RESET_EDGES edges, then run idle
  // Every output is printed after each edge, with the rst_n that the edge sampled.
  initial begin
    $display("RESET %0d edges low, then %0d edges idle", RESET_EDGES, RUN_EDGES);
    for (int edge_count = 1; edge_count <= RESET_EDGES + RUN_EDGES; edge_count++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      $display("EDGE %0d rst_n=%b scan_out=%b req_ready=%b rf_valid=%b rf_data=%b rf_wavefront=%b rf_dest=%b rf_error=%b release_valid=%b release_wavefront=%b release_kind=%b axi_awvalid=%b axi_awid=%b axi_awaddr=%b axi_awlen=%b axi_awsize=%b axi_awburst=%b axi_wvalid=%b axi_wdata=%b axi_wstrb=%b axi_wlast=%b axi_bready=%b axi_arvalid=%b axi_arid=%b axi_araddr=%b axi_arlen=%b axi_arsize=%b axi_arburst=%b axi_rready=%b cfg_acknowledge=%b cfg_read_data=%b",
               edge_count, rst_n, scan_out, req_ready, rf_valid, rf_data, rf_wavefront, rf_dest, rf_error,
               release_valid, release_wavefront, release_kind, axi_awvalid, axi_awid, axi_awaddr, axi_awlen,
               axi_awsize, axi_awburst, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, axi_arvalid,
               axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready, cfg_acknowledge, cfg_read_data);
      if (edge_count == RESET_EDGES) begin
        rst_n = 1'b1;
      end
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
