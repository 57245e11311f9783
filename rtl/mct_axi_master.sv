// AXI4 master queues and input registers

module mct_axi_master
  import mct_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_enable,
  input  logic                      reset_port,
  input  logic                      reset_logic_q,

  // issue output register
  input  logic                      issue_valid_q,
  input  logic                      issue_store_q,
  input  logic [LOAD_ID_BITS-1:0]   issue_id_q,
  input  logic [ADDRESS_BITS-1:0]   issue_address_q,
  input  logic [LINE_BITS-1:0]      issue_data_q,
  input  logic [STROBE_BITS-1:0]    issue_strobe_q,

  // queue credits
  output logic                      ar_credit_q,
  output logic                      aw_credit_q,
  output logic                      w_credit_q,

  // AXI4 write address
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [ADDRESS_BITS-1:0]   axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,

  // AXI4 write data
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [LINE_BITS-1:0]      axi_wdata,
  output logic [STROBE_BITS-1:0]    axi_wstrb,
  output logic                      axi_wlast,

  // AXI4 write response
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  // Store IDs fill BID[6:0] and the fabric returns BID[8:7] as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_BITS-1:0]    axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                axi_bresp,

  // AXI4 read address
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [ADDRESS_BITS-1:0]   axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,

  // AXI4 read data
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [AXI_ID_BITS-1:0]    axi_rid,
  input  logic [LINE_BITS-1:0]      axi_rdata,
  // RRESP[0] separates only OKAY from EXOKAY and SLVERR from DECERR, which are treated alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      axi_rlast,

  // R input register
  output logic                      read_valid_q,
  output logic [LOAD_ID_BITS-1:0]   read_id_q,
  output logic [LINE_BITS-1:0]      read_data_q,
  output logic                      read_fault_q,
  output logic                      read_last_q,

  // B input register
  output logic                      write_response_valid_q,
  output logic [STORE_ID_BITS-1:0]  write_response_id_q,
  output logic [1:0]                write_response_code_q
);

  localparam int CHANNEL_AR = 0;
  localparam int CHANNEL_AW = 1;
  localparam int CHANNEL_W = 2;
  localparam int TAIL_ENTRIES = QUEUE_DEPTH - 1;

  logic read_clk;

  // fixed burst fields
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;

  for (genvar c = 0; c < 3; c++) begin : g_queue
    localparam int WIDTH = (c == CHANNEL_W) ? LINE_BITS + STROBE_BITS : ((c == CHANNEL_AR) ? LOAD_ID_BITS : STORE_ID_BITS) + ADDRESS_BITS;

    logic                    incoming;
    logic [WIDTH-1:0]        incoming_entry;
    logic                    ready;
    logic [WIDTH-1:0]        head_q;
    logic                    head_valid_q;
    logic [WIDTH-1:0]        tail_q [TAIL_ENTRIES];
    logic [TAIL_ENTRIES-1:0] read_pointer_q;
    logic [TAIL_ENTRIES-1:0] write_pointer_q;
    logic [1:0]              tail_count_q;
    logic                    tail_empty;
    logic [WIDTH-1:0]        tail_head;
    logic [WIDTH-1:0]        head_next;
    logic                    leave;
    logic                    head_load;
    logic                    tail_push;
    logic                    tail_pop;
    logic                    credit_q;

    // connect the channel
    if (c == CHANNEL_AR) begin : g_ar
      assign incoming = issue_valid_q & !issue_store_q;
      assign incoming_entry = {issue_id_q, issue_address_q};
      assign ready = axi_arready;
      assign axi_arvalid = head_valid_q;
      assign axi_arid = head_q[ADDRESS_BITS +: LOAD_ID_BITS];
      assign axi_araddr = head_q[ADDRESS_BITS-1:0];
      assign ar_credit_q = credit_q;
    end
    else if (c == CHANNEL_AW) begin : g_aw
      assign incoming = issue_valid_q & issue_store_q;
      assign incoming_entry = {issue_id_q[STORE_ID_BITS-1:0], issue_address_q};
      assign ready = axi_awready;
      assign axi_awvalid = head_valid_q;
      assign axi_awid = AXI_ID_BITS'(head_q[ADDRESS_BITS +: STORE_ID_BITS]);
      assign axi_awaddr = head_q[ADDRESS_BITS-1:0];
      assign aw_credit_q = credit_q;
    end
    else begin : g_w
      assign incoming = issue_valid_q & issue_store_q;
      assign incoming_entry = {issue_strobe_q, issue_data_q};
      assign ready = axi_wready;
      assign axi_wvalid = head_valid_q;
      assign axi_wdata = head_q[LINE_BITS-1:0];
      assign axi_wstrb = head_q[LINE_BITS +: STROBE_BITS];
      assign w_credit_q = credit_q;
    end

    // The ready pin feeds only these two gates, so that the handshake closes within the
    // cycle in which the fabric raises it.
    assign leave = ready & head_valid_q;
    assign head_load = leave | (!head_valid_q & incoming);

    assign tail_empty = tail_count_q == 2'd0;
    assign tail_push = incoming & !(tail_empty & (leave | !head_valid_q));
    assign tail_pop = leave & !tail_empty;

    // select the oldest tail entry
    always_comb begin
      tail_head = '0;
      for (int i = 0; i < TAIL_ENTRIES; i++) begin
        tail_head = tail_head | ({WIDTH{read_pointer_q[i]}} & tail_q[i]);
      end
    end

    assign head_next = tail_empty ? incoming_entry : tail_head;

    // track the head and tail occupancy
    always_ff @(posedge clk) begin
      if (reset_port) begin
        head_valid_q <= 1'b0;
      end
      else if (leave) begin
        head_valid_q <= !tail_empty | incoming;
      end
      else begin
        head_valid_q <= head_valid_q | incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        tail_count_q <= 2'd0;
        read_pointer_q <= TAIL_ENTRIES'(1);
        write_pointer_q <= TAIL_ENTRIES'(1);
      end
      else begin
        tail_count_q <= tail_count_q + 2'(tail_push) - 2'(tail_pop);
        if (tail_pop) begin
          read_pointer_q <= {read_pointer_q[TAIL_ENTRIES-2:0], read_pointer_q[TAIL_ENTRIES-1]};
        end
        if (tail_push) begin
          write_pointer_q <= {write_pointer_q[TAIL_ENTRIES-2:0], write_pointer_q[TAIL_ENTRIES-1]};
        end
      end
    end

    // return a credit for each entry that leaves
    always_ff @(posedge clk) begin
      credit_q <= leave;
    end

    // Write the incoming entry into the tail slot even when it goes straight to the head.
    // The slot is not counted then, and the tail write enable stays free of the ready pin.
    if (c == CHANNEL_W) begin : g_gated
      logic head_clk;
      logic [TAIL_ENTRIES-1:0] tail_clk;

      mct_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .scan_enable (scan_enable),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_q <= head_next;
      end

      for (genvar i = 0; i < TAIL_ENTRIES; i++) begin : g_tail
        logic [WIDTH-1:0] entry_q;

        mct_clock_gate u_tail_gate (
          .clk         (clk),
          .enable      (incoming & write_pointer_q[i]),
          .scan_enable (scan_enable),
          .gated_clk   (tail_clk[i])
        );

        always_ff @(posedge tail_clk[i]) begin
          entry_q <= incoming_entry;
        end

        assign tail_q[i] = entry_q;
      end
    end
    else begin : g_plain
      always_ff @(posedge clk) begin
        if (head_load) begin
          head_q <= head_next;
        end
      end

      for (genvar i = 0; i < TAIL_ENTRIES; i++) begin : g_tail
        logic [WIDTH-1:0] entry_q;

        always_ff @(posedge clk) begin
          if (incoming & write_pointer_q[i]) begin
            entry_q <= incoming_entry;
          end
        end

        assign tail_q[i] = entry_q;
      end
    end

    // never push into a full queue
    assert property (@(posedge clk) disable iff (reset_logic_q) !(tail_push && !tail_pop && tail_count_q == 2'(TAIL_ENTRIES)));
  end

  // hold the response readies open outside reset
  always_ff @(posedge clk) begin
    if (reset_port) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end
    else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
    end
  end

  // R input register
  mct_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    read_valid_q <= axi_rvalid & axi_rready;
  end

  // Keep only RRESP[1], which is set for SLVERR and DECERR alike.
  always_ff @(posedge read_clk) begin
    read_id_q <= axi_rid;
    read_data_q <= axi_rdata;
    read_fault_q <= axi_rresp[1];
    read_last_q <= axi_rlast;
  end

  // B input register
  always_ff @(posedge clk) begin
    write_response_valid_q <= axi_bvalid & axi_bready;
    write_response_id_q <= axi_bid[STORE_ID_BITS-1:0];
    write_response_code_q <= axi_bresp;
  end

endmodule
