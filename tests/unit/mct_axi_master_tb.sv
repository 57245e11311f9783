// AXI master unit test

`timescale 1ns / 1ps

module mct_axi_master_tb;

  import mct_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5555 clk = !clk;

  // reset pipeline as built by the reset unit
  logic reset_pin_q = 1'b1;
  logic [2:0] reset_stage_q = '1;
  logic reset_port;
  logic reset_logic_q;

  always @(posedge clk) begin
    reset_pin_q <= !rst_n;
    reset_stage_q <= {reset_stage_q[1:0], reset_pin_q};
  end

  assign reset_logic_q = reset_stage_q[0];
  assign reset_port = reset_pin_q | (|reset_stage_q);

  // issue output register
  logic                    issue_valid_q = 1'b0;
  logic                    issue_store_q = 1'b0;
  logic [LOAD_ID_BITS-1:0] issue_id_q = '0;
  logic [ADDRESS_BITS-1:0] issue_address_q = '0;
  logic [LINE_BITS-1:0]    issue_data_q = '0;
  logic [STROBE_BITS-1:0]  issue_strobe_q = '0;

  logic                    ar_credit_q;
  logic                    aw_credit_q;
  logic                    w_credit_q;

  // AXI
  logic                    axi_awvalid;
  logic                    axi_awready = 1'b0;
  logic [AXI_ID_BITS-1:0]  axi_awid;
  logic [ADDRESS_BITS-1:0] axi_awaddr;
  logic [7:0]              axi_awlen;
  logic [2:0]              axi_awsize;
  logic [1:0]              axi_awburst;
  logic                    axi_wvalid;
  logic                    axi_wready = 1'b0;
  logic [LINE_BITS-1:0]    axi_wdata;
  logic [STROBE_BITS-1:0]  axi_wstrb;
  logic                    axi_wlast;
  logic                    axi_bvalid = 1'b0;
  logic                    axi_bready;
  logic [AXI_ID_BITS-1:0]  axi_bid = '0;
  logic [1:0]              axi_bresp = '0;
  logic                    axi_arvalid;
  logic                    axi_arready = 1'b0;
  logic [AXI_ID_BITS-1:0]  axi_arid;
  logic [ADDRESS_BITS-1:0] axi_araddr;
  logic [7:0]              axi_arlen;
  logic [2:0]              axi_arsize;
  logic [1:0]              axi_arburst;
  logic                    axi_rvalid = 1'b0;
  logic                    axi_rready;
  logic [AXI_ID_BITS-1:0]  axi_rid = '0;
  logic [LINE_BITS-1:0]    axi_rdata = '0;
  logic [1:0]              axi_rresp = '0;
  logic                    axi_rlast = 1'b0;

  // input registers
  logic                     read_valid_q;
  logic [LOAD_ID_BITS-1:0]  read_id_q;
  logic [LINE_BITS-1:0]     read_data_q;
  logic                     read_fault_q;
  logic                     read_last_q;
  logic                     write_response_valid_q;
  logic [STORE_ID_BITS-1:0] write_response_id_q;
  logic [1:0]               write_response_code_q;

  mct_axi_master u_axi_master (.*);

  // expected transfers in issue order
  logic [LOAD_ID_BITS+ADDRESS_BITS-1:0] expected_ar [$];
  logic [STORE_ID_BITS+ADDRESS_BITS-1:0] expected_aw [$];
  logic [LINE_BITS+STROBE_BITS-1:0] expected_w [$];

  int   ar_credits;
  int   aw_credits;
  int   w_credits;
  int   ready_percent = 50;
  int   ready_percent_list [4] = '{100, 70, 30, 5};
  bit   issue_enable = 1'b0;
  int   issued_loads = 0;
  int   issued_stores = 0;
  int   ar_transfers = 0;
  int   aw_transfers = 0;
  int   w_transfers = 0;
  int   beats = 0;
  int   responses = 0;

  logic                    last_arvalid = 1'b0;
  logic                    last_arready = 1'b0;
  logic [AXI_ID_BITS+ADDRESS_BITS-1:0] last_ar;
  logic                    last_awvalid = 1'b0;
  logic                    last_awready = 1'b0;
  logic [AXI_ID_BITS+ADDRESS_BITS-1:0] last_aw;
  logic                    last_wvalid = 1'b0;
  logic                    last_wready = 1'b0;
  logic [LINE_BITS+STROBE_BITS-1:0] last_w;
  logic                    beat_sent = 1'b0;
  logic [AXI_ID_BITS+LINE_BITS+2:0] last_beat;
  logic                    response_sent = 1'b0;
  logic [AXI_ID_BITS+1:0]  last_response;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[word*32 +: 32] = $urandom;
    end
    return line;
  endfunction

  // issue model with the credit counters of the issue unit
  always @(posedge clk) begin
    cycle <= cycle + 1;
    issue_valid_q <= 1'b0;
    if (reset_logic_q) begin
      ar_credits = QUEUE_DEPTH;
      aw_credits = QUEUE_DEPTH;
      w_credits = QUEUE_DEPTH;
    end
    else begin
      ar_credits += int'(ar_credit_q);
      aw_credits += int'(aw_credit_q);
      w_credits += int'(w_credit_q);
      check(ar_credits <= QUEUE_DEPTH && aw_credits <= QUEUE_DEPTH && w_credits <= QUEUE_DEPTH, "more credits returned than taken");
      if (issue_enable) begin
        logic store;
        logic [ADDRESS_BITS-1:0] address;
        store = 1'($urandom_range(0, 1));
        address = {16'($urandom), 32'($urandom)} & ~48'h3f;
        if (store && aw_credits > 0 && w_credits > 0) begin
          logic [STORE_ID_BITS-1:0] id;
          logic [LINE_BITS-1:0] data;
          logic [STROBE_BITS-1:0] strobe;
          id = 7'($urandom);
          data = random_line();
          strobe = {32'($urandom), 32'($urandom)};
          aw_credits--;
          w_credits--;
          issued_stores++;
          expected_aw.push_back({id, address});
          expected_w.push_back({strobe, data});
          issue_valid_q <= 1'b1;
          issue_store_q <= 1'b1;
          issue_id_q <= {2'b00, id};
          issue_address_q <= address;
          issue_data_q <= data;
          issue_strobe_q <= strobe;
        end
        else if (!store && ar_credits > 0) begin
          logic [LOAD_ID_BITS-1:0] id;
          id = 9'($urandom);
          ar_credits--;
          issued_loads++;
          expected_ar.push_back({id, address});
          issue_valid_q <= 1'b1;
          issue_store_q <= 1'b0;
          issue_id_q <= id;
          issue_address_q <= address;
          issue_data_q <= random_line();
          issue_strobe_q <= '1;
        end
      end
    end
  end

  // fabric model: random readies, every transfer checked once against the issue order
  always @(posedge clk) begin
    if (rst_n && !reset_port) begin
      check(axi_arlen == 8'd0 && axi_arsize == 3'd6 && axi_arburst == 2'b01, "AR burst fields");
      check(axi_awlen == 8'd0 && axi_awsize == 3'd6 && axi_awburst == 2'b01 && axi_wlast, "AW and W burst fields");
    end
    if (axi_arvalid && axi_arready) begin
      logic [LOAD_ID_BITS+ADDRESS_BITS-1:0] entry;
      entry = expected_ar.pop_front();
      check({axi_arid, axi_araddr} == entry, "AR transfer out of order or repeated");
      ar_transfers++;
    end
    if (axi_awvalid && axi_awready) begin
      logic [STORE_ID_BITS+ADDRESS_BITS-1:0] entry;
      entry = expected_aw.pop_front();
      check(axi_awid[8:7] == 2'b00 && {axi_awid[6:0], axi_awaddr} == entry, "AW transfer out of order or repeated");
      aw_transfers++;
    end
    if (axi_wvalid && axi_wready) begin
      logic [LINE_BITS+STROBE_BITS-1:0] entry;
      entry = expected_w.pop_front();
      check({axi_wstrb, axi_wdata} == entry, "W transfer out of order or repeated");
      w_transfers++;
    end

    // a valid held without a ready keeps its payload
    if (last_arvalid && !last_arready) begin
      check(axi_arvalid && {axi_arid, axi_araddr} == last_ar, "AR valid dropped or payload changed");
    end
    if (last_awvalid && !last_awready) begin
      check(axi_awvalid && {axi_awid, axi_awaddr} == last_aw, "AW valid dropped or payload changed");
    end
    if (last_wvalid && !last_wready) begin
      check(axi_wvalid && {axi_wstrb, axi_wdata} == last_w, "W valid dropped or payload changed");
    end
    last_arvalid <= axi_arvalid && !reset_port;
    last_arready <= axi_arready;
    last_ar <= {axi_arid, axi_araddr};
    last_awvalid <= axi_awvalid && !reset_port;
    last_awready <= axi_awready;
    last_aw <= {axi_awid, axi_awaddr};
    last_wvalid <= axi_wvalid && !reset_port;
    last_wready <= axi_wready;
    last_w <= {axi_wstrb, axi_wdata};

    axi_arready <= $urandom_range(1, 100) <= ready_percent;
    axi_awready <= $urandom_range(1, 100) <= ready_percent;
    axi_wready <= $urandom_range(1, 100) <= ready_percent;
  end

  // R and B input registers
  always @(posedge clk) begin
    if (beat_sent) begin
      check(read_valid_q && {read_id_q, read_data_q, read_fault_q, read_last_q} == last_beat, "R beat not registered");
      beats++;
    end
    else begin
      check(!read_valid_q, "R input register valid without a beat");
    end
    if (response_sent) begin
      check(write_response_valid_q && {2'b00, write_response_id_q, write_response_code_q} == last_response, "B response not registered");
      responses++;
    end
    else begin
      check(!write_response_valid_q, "B input register valid without a response");
    end
    beat_sent <= axi_rvalid && axi_rready;
    last_beat <= {axi_rid, axi_rdata, axi_rresp[1], axi_rlast};
    response_sent <= axi_bvalid && axi_bready;
    last_response <= {axi_bid, axi_bresp};

    axi_rvalid <= $urandom_range(0, 1) == 1;
    axi_rid <= 9'($urandom);
    axi_rdata <= random_line();
    axi_rresp <= 2'($urandom);
    axi_rlast <= 1'($urandom);
    axi_bvalid <= $urandom_range(0, 1) == 1;
    axi_bid <= {2'b00, 7'($urandom)};
    axi_bresp <= 2'($urandom);
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    issue_enable = 1'b0;
    ready_percent = 100;
    wait_cycles(20);
    check(expected_ar.size() == 0 && expected_aw.size() == 0 && expected_w.size() == 0, "requests left in the queues");
    check(ar_credits == QUEUE_DEPTH && aw_credits == QUEUE_DEPTH && w_credits == QUEUE_DEPTH, "credits not all returned");
  endtask

  initial begin
    $display("AXI master test: reset");
    wait_cycles(3);
    check(!axi_rready && !axi_bready && !axi_arvalid && !axi_awvalid && !axi_wvalid, "port flops not cleared in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    check(!axi_rready && !axi_bready, "response readies open before the logic leaves reset");
    wait_cycles(3);
    check(axi_rready && axi_bready, "response readies closed after reset");

    foreach (ready_percent_list[i]) begin
      $display("AXI master test: readies %0d%%", ready_percent_list[i]);
      ready_percent = ready_percent_list[i];
      issue_enable = 1'b1;
      wait_cycles(2000);
      drain();
    end

    $display("AXI master test: full rate");
    begin
      int start_transfers;
      ready_percent = 100;
      issue_enable = 1'b1;
      wait_cycles(50);
      start_transfers = ar_transfers + aw_transfers;
      wait_cycles(1000);
      $display("  %0d requests in 1000 cycles", ar_transfers + aw_transfers - start_transfers);
      check(ar_transfers + aw_transfers - start_transfers >= 998, "requests below one per cycle");
      drain();
    end

    $display("AXI master test: reset in mid-traffic");
    ready_percent = 30;
    issue_enable = 1'b1;
    wait_cycles(100);
    rst_n = 1'b0;
    issue_enable = 1'b0;
    wait_cycles(2);
    expected_ar.delete();
    expected_aw.delete();
    expected_w.delete();
    wait_cycles(2);
    check(!axi_arvalid && !axi_awvalid && !axi_wvalid, "queued requests offered in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    check(!axi_arvalid && !axi_awvalid && !axi_wvalid, "requests from before the reset offered after it");
    issue_enable = 1'b1;
    wait_cycles(500);
    drain();

    $display("AXI master test: %0d loads, %0d stores, %0d beats, %0d responses, %0d errors", issued_loads, issued_stores, beats, responses, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end
    else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
