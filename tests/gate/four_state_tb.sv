// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_EDGES = 2;
  localparam int RUN_EDGES = 60;
  localparam int ANSWER_EDGES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // driven between edges
  logic         req_valid = 1'b0;
  logic [47:0]  req_address = 48'h0000_1234_5640;
  logic [6:0]   req_wavefront = 7'd9;
  logic [15:0]  req_dest = 16'h0bd5;
  logic         rf_credit = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [8:0]   axi_rid = 9'd0;
  logic [511:0] axi_rdata = {16{32'h5a0f_c3e1}};
  int           answer_edge = -1;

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

  // One load and its read beat, one credit, the fabric ready, no store, B response or access
  moquegua_mct dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_opcode        (3'd0),
    .req_address       (req_address),
    .req_wavefront     (req_wavefront),
    .req_dest          (req_dest),
    .req_data          (512'd0),
    .req_strobe        (64'd0),
    .rf_valid          (rf_valid),
    .rf_data           (rf_data),
    .rf_wavefront      (rf_wavefront),
    .rf_dest           (rf_dest),
    .rf_error          (rf_error),
    .rf_credit         (rf_credit),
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
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b1),
    .cfg_request       (1'b0),
    .cfg_write         (1'b0),
    .cfg_address       (8'd0),
    .cfg_write_data    (32'd0),
    .cfg_acknowledge   (cfg_acknowledge),
    .cfg_read_data     (cfg_read_data)
  );

  // Hold rst_n low for RESET_EDGES edges, then send one load
  // Every output is printed after each edge, with the rst_n that the edge sampled. The receiver's
  // credit and the load are offered in the first cycle after rst_n rises, and the fabric answers
  // the load ANSWER_EDGES edges after its AR handshake.
  initial begin
    bit request_taken;
    bit address_taken;
    bit beat_taken;
    logic [8:0] sent_id;
    $display("RESET %0d edges low, then %0d edges with one load", RESET_EDGES, RUN_EDGES);
    for (int edge_count = 1; edge_count <= RESET_EDGES + RUN_EDGES; edge_count++) begin
      request_taken = rst_n === 1'b1 && req_valid && req_ready === 1'b1;
      address_taken = rst_n === 1'b1 && axi_arvalid === 1'b1;
      sent_id = axi_arid;
      beat_taken = rst_n === 1'b1 && axi_rvalid && axi_rready === 1'b1;
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      $display("EDGE %0d rst_n=%b scan_out=%b req_ready=%b rf_valid=%b rf_data=%b rf_wavefront=%b rf_dest=%b rf_error=%b release_valid=%b release_wavefront=%b release_kind=%b axi_awvalid=%b axi_awid=%b axi_awaddr=%b axi_awlen=%b axi_awsize=%b axi_awburst=%b axi_wvalid=%b axi_wdata=%b axi_wstrb=%b axi_wlast=%b axi_bready=%b axi_arvalid=%b axi_arid=%b axi_araddr=%b axi_arlen=%b axi_arsize=%b axi_arburst=%b axi_rready=%b cfg_acknowledge=%b cfg_read_data=%b",
               edge_count, rst_n, scan_out, req_ready, rf_valid, rf_data, rf_wavefront, rf_dest, rf_error,
               release_valid, release_wavefront, release_kind, axi_awvalid, axi_awid, axi_awaddr, axi_awlen,
               axi_awsize, axi_awburst, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, axi_arvalid,
               axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready, cfg_acknowledge, cfg_read_data);

      // load
      if (request_taken) begin
        $display("LOAD ACCEPTED %0d", edge_count);
        req_valid = 1'b0;
      end
      if (address_taken) begin
        $display("LOAD SENT %0d id=%0d", edge_count, sent_id);
        axi_rid = sent_id;
        answer_edge = edge_count + ANSWER_EDGES - 1;
      end
      if (edge_count == answer_edge)
        axi_rvalid = 1'b1;
      if (beat_taken) begin
        $display("LOAD ANSWERED %0d", edge_count);
        axi_rvalid = 1'b0;
      end

      // reset, credit and request
      if (edge_count == RESET_EDGES) begin
        rst_n = 1'b1;
        rf_credit = 1'b1;
        req_valid = 1'b1;
      end
      if (edge_count == RESET_EDGES + 1)
        rf_credit = 1'b0;
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
