// Return path unit test

`timescale 1ns / 1ps

module mct_delivery_tb;

  import mct_pkg::*;

  localparam int LATENCY = 6;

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
  logic                      issue_valid_q = 1'b0;
  logic                      issue_store_q = 1'b0;
  logic                      issue_acquire_q = 1'b0;
  logic [LOAD_ID_BITS-1:0]   issue_id_q = '0;
  logic [ADDRESS_BITS-1:0]   issue_address_q = '0;
  logic [LINE_BITS-1:0]      issue_data_q = '0;
  logic [STROBE_BITS-1:0]    issue_strobe_q = '0;
  logic [WAVEFRONT_BITS-1:0] issue_wavefront_q = '0;
  logic [EPOCH_BITS-1:0]     issue_epoch_q = '0;
  logic [DEST_BITS-1:0]      issue_dest_q = '0;
  logic [SLOT_FIELD_BITS-1:0] issue_slot_q = '0;

  // AXI
  logic                    axi_awvalid;
  logic                    axi_awready = 1'b1;
  logic [AXI_ID_BITS-1:0]  axi_awid;
  logic [ADDRESS_BITS-1:0] axi_awaddr;
  logic [7:0]              axi_awlen;
  logic [2:0]              axi_awsize;
  logic [1:0]              axi_awburst;
  logic                    axi_wvalid;
  logic                    axi_wready = 1'b1;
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
  logic                    axi_rlast = 1'b1;

  // internal buses
  logic                       ar_credit_q;
  logic                       aw_credit_q;
  logic                       w_credit_q;
  logic                       read_valid_q;
  logic [LOAD_ID_BITS-1:0]    read_id_q;
  logic [LINE_BITS-1:0]       read_data_q;
  logic                       read_fault_q;
  logic                       read_last_q;
  logic                       write_response_valid_q;
  logic [STORE_ID_BITS-1:0]   write_response_id_q;
  logic [1:0]                 write_response_code_q;
  logic                       context_read_valid;
  logic [LOAD_ID_BITS-1:0]    context_read_id;
  context_entry_t             context_read_data;
  logic [LINE_BITS-1:0]       station_line_q;
  buffer_tag_t                station_tag;
  logic                       r_token_valid_q;
  logic [SLOT_FIELD_BITS-1:0] r_token_slot;
  logic [EPOCH_BITS-1:0]      r_token_epoch;
  logic                       r_token_acquire;
  logic                       b_token_valid_q;
  logic [SLOT_FIELD_BITS-1:0] b_token_slot_q;
  logic [EPOCH_BITS-1:0]      b_token_epoch_q;
  logic                       store_free_valid_q;
  logic [STORE_ID_BITS-1:0]   store_free_id_q;
  logic                       store_error_q;
  logic [1:0]                 buffer_read_enable_q;
  logic [BUFFER_ROW_BITS-1:0] buffer_read_line_q;
  logic [1:0]                 buffer_write_enable_q;
  logic [BUFFER_ROW_BITS-1:0] buffer_write_line_q;
  logic [LINE_BITS-1:0]       buffer_read_data;
  buffer_tag_t                buffer_read_tag;

  // line return port
  logic                      rf_valid;
  logic [LINE_BITS-1:0]      rf_data;
  logic [WAVEFRONT_BITS-1:0] rf_wavefront;
  logic [DEST_BITS-1:0]      rf_dest;
  logic                      rf_error;
  logic                      rf_credit = 1'b0;
  logic                      load_free_valid_q;
  logic [LOAD_ID_BITS-1:0]   load_free_id_q;
  logic                      load_error_q;

  mct_axi_master u_axi_master (.*);
  mct_response u_response (.*);
  mct_context_table u_context_table (.*);
  mct_return_buffer u_return_buffer (.*);
  mct_delivery u_delivery (.*);

  // reference state
  context_entry_t       expected_context [LOAD_IDS];
  logic [LINE_BITS-1:0] expected_data [LOAD_IDS];
  logic                 expected_error [LOAD_IDS];
  int                   accept_cycle [LOAD_IDS];
  int                   accept_delivery [LOAD_IDS];
  bit                   id_busy [LOAD_IDS];
  int                   free_ids [2][$];
  int                   requested_ids [$];
  int                   arrived_ids [$];
  int                   beat_history [2];
  logic [SLOT_FIELD_BITS-1:0] expected_store_slot [STORE_IDS];
  logic [EPOCH_BITS-1:0]      expected_store_epoch [STORE_IDS];
  bit                   store_busy [STORE_IDS];
  int                   written_ids [$];

  // test controls
  bit   issue_enable = 1'b0;
  bit   store_enable = 1'b0;
  int   stores_to_issue = 0;
  int   arready_percent = 100;
  int   beat_mode = 0;
  int   beats_allowed = 0;
  int   credit_mode = 0;
  int   credits_to_grant = 0;
  bit   exact_latency = 1'b0;
  bit   fabric_reset = 1'b0;

  // measurements
  int   ar_credits = QUEUE_DEPTH;
  int   aw_credits = QUEUE_DEPTH;
  int   w_credits = QUEUE_DEPTH;
  int   write_tokens = 0;
  int   block_credits = 0;
  int   deliveries = 0;
  int   worst_latency = 0;
  int   worst_wait = 0;
  int   same_half_reads = 0;
  int   alternate_reads = 0;
  int   last_read_half = -1;
  int   collisions = 0;
  int   full_half_reads = 0;
  int   last_issue_bank = 0;

  function automatic logic [LINE_BITS-1:0] line_pattern(input int id, input int sequence_number);
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[word*32 +: 32] = {7'(word), id[8:0], sequence_number[15:0]} ^ $urandom;
    end
    line[8:0] = id[8:0];
    return line;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // issue model: loads alternate between the context banks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    issue_valid_q <= 1'b0;
    if (reset_logic_q) begin
      ar_credits = QUEUE_DEPTH;
      aw_credits = QUEUE_DEPTH;
      w_credits = QUEUE_DEPTH;
    end
    else begin
      if (ar_credit_q) begin
        ar_credits++;
      end
      if (aw_credit_q) begin
        aw_credits++;
      end
      if (w_credit_q) begin
        w_credits++;
      end
      if (store_enable && !issue_enable && stores_to_issue > 0 && aw_credits > 0 && w_credits > 0) begin
        int id;
        id = $urandom_range(0, STORE_IDS - 1);
        if (!store_busy[id]) begin
          store_busy[id] = 1'b1;
          expected_store_slot[id] = 6'($urandom);
          expected_store_epoch[id] = 2'($urandom);
          stores_to_issue--;
          aw_credits--;
          w_credits--;
          issue_valid_q <= 1'b1;
          issue_store_q <= 1'b1;
          issue_id_q <= 9'(id);
          issue_address_q <= 48'(id) << 6;
          issue_epoch_q <= expected_store_epoch[id];
          issue_slot_q <= expected_store_slot[id];
        end
      end
      if (issue_enable && ar_credits > 0) begin
        int bank;
        bank = 1 - last_issue_bank;
        if (free_ids[bank].size() == 0) begin
          bank = last_issue_bank;
        end
        if (free_ids[bank].size() > 0 && !(bank == last_issue_bank && issue_valid_q)) begin
          int id;
          context_entry_t entry;
          id = free_ids[bank].pop_front();
          entry.acquire = 1'($urandom_range(0, 1));
          entry.epoch = 2'($urandom);
          entry.wavefront = 7'($urandom);
          entry.dest = 16'($urandom);
          entry.slot = 6'($urandom);
          expected_context[id] = entry;
          id_busy[id] = 1'b1;
          ar_credits--;
          last_issue_bank = bank;
          issue_valid_q <= 1'b1;
          issue_store_q <= 1'b0;
          issue_acquire_q <= entry.acquire;
          issue_id_q <= 9'(id);
          issue_address_q <= 48'(id) << 6;
          issue_wavefront_q <= entry.wavefront;
          issue_epoch_q <= entry.epoch;
          issue_dest_q <= entry.dest;
          issue_slot_q <= entry.slot;
        end
      end
    end
  end

  // fabric model: AR acceptance and R beats
  always @(posedge clk) begin
    if (fabric_reset) begin
      requested_ids.delete();
      written_ids.delete();
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end
    else begin
      if (axi_arvalid && axi_arready) begin
        requested_ids.push_back(int'(axi_arid));
      end
      if (axi_awvalid && axi_awready) begin
        written_ids.push_back(int'(axi_awid));
      end
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= 1'b0;
        if (written_ids.size() > 0 && $urandom_range(0, 2) != 0) begin
          int index;
          index = $urandom_range(0, written_ids.size() - 1);
          axi_bvalid <= 1'b1;
          axi_bid <= 9'(written_ids[index]);
          axi_bresp <= 2'($urandom_range(0, 3));
          written_ids.delete(index);
        end
      end
      axi_arready <= $urandom_range(1, 100) <= arready_percent;

      if (axi_rvalid && axi_rready) begin
        accept_cycle[axi_rid] = cycle;
        accept_delivery[axi_rid] = deliveries;
        arrived_ids.push_back(int'(axi_rid));
      end
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= 1'b0;
        if (beat_mode != 0 && beats_allowed > 0 && requested_ids.size() > 0) begin
          int index;
          int id;
          logic [LINE_BITS-1:0] line;
          index = (beat_mode == 2) ? $urandom_range(0, requested_ids.size() - 1) : 0;
          id = requested_ids[index];
          requested_ids.delete(index);
          line = line_pattern(id, cycle);
          expected_data[id] = line;
          expected_error[id] = ($urandom_range(0, 15) == 0);
          beats_allowed--;
          axi_rvalid <= 1'b1;
          axi_rid <= 9'(id);
          axi_rdata <= line;
          axi_rresp <= expected_error[id] ? 2'b10 : 2'b00;
          axi_rlast <= 1'b1;
          if (expected_error[id] && $urandom_range(0, 1) == 1) begin
            axi_rresp <= 2'b00;
            axi_rlast <= 1'b0;
          end
        end
      end
    end
  end

  // receiver model
  always @(posedge clk) begin
    rf_credit <= 1'b0;
    if (credit_mode == 1 && credits_to_grant > 0) begin
      credits_to_grant--;
      rf_credit <= 1'b1;
    end
    if (credit_mode == 2) begin
      rf_credit <= block_credits < 40;
    end
    if (credit_mode == 3) begin
      rf_credit <= block_credits < 2 && $urandom_range(0, 1) == 1;
    end
  end

  // check the decrement token against the context of the beat
  always @(posedge clk) begin
    if (!reset_logic_q && read_valid_q) begin
      beat_history[0] <= int'(read_id_q);
    end
    if (!reset_logic_q && r_token_valid_q) begin
      context_entry_t entry;
      entry = expected_context[beat_history[0]];
      check(r_token_slot == entry.slot && r_token_epoch == entry.epoch && r_token_acquire == entry.acquire, $sformatf("R token of load %0d", beat_history[0]));
    end
  end

  // check the B decrement token against the store context, loaded with the freed store ID
  always @(posedge clk) begin
    if (!reset_logic_q && b_token_valid_q) begin
      write_tokens++;
      check(store_busy[store_free_id_q], $sformatf("B token of store %0d, which is not outstanding", store_free_id_q));
      check(b_token_slot_q == expected_store_slot[store_free_id_q] && b_token_epoch_q == expected_store_epoch[store_free_id_q],
            $sformatf("B token of store %0d", store_free_id_q));
      store_busy[store_free_id_q] = 1'b0;
    end
  end

  // check every delivered line
  always @(posedge clk) begin
    if (!rst_n) begin
      block_credits = 0;
    end
    else if (rf_credit) begin
      block_credits++;
    end
    // the receiver is reset with the block and ignores what arrives then
    if (rf_valid && rst_n) begin
      int id;
      int latency;
      int waited;
      id = int'(rf_data[8:0]);
      latency = cycle - accept_cycle[id];
      waited = deliveries - accept_delivery[id];
      block_credits--;
      deliveries++;
      check(block_credits >= 0, "line delivered without a credit");
      check(id_busy[id], $sformatf("line of load %0d delivered twice or never requested", id));
      check(rf_data == expected_data[id], $sformatf("data of load %0d", id));
      check(rf_wavefront == expected_context[id].wavefront && rf_dest == expected_context[id].dest, $sformatf("tag of load %0d", id));
      check(rf_error == expected_error[id], $sformatf("error flag of load %0d", id));
      check(!exact_latency || latency == LATENCY, $sformatf("load %0d took %0d cycles", id, latency));
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (waited > worst_wait) begin
        worst_wait = waited;
      end
    end
    if (load_free_valid_q) begin
      check(id_busy[load_free_id_q], $sformatf("load ID %0d given back twice", load_free_id_q));
      id_busy[load_free_id_q] = 1'b0;
      free_ids[load_free_id_q[8]].push_back(int'(load_free_id_q));
    end
    if (!reset_logic_q && buffer_read_enable_q != 2'b00) begin
      int half;
      half = int'(buffer_read_enable_q[1]);
      if (last_read_half == half) begin
        same_half_reads++;
      end
      else if (last_read_half >= 0) begin
        alternate_reads++;
      end
      last_read_half = half;
    end
    if (u_context_table.g_bank[0].collide || u_context_table.g_bank[1].collide) begin
      collisions++;
    end
    if (u_delivery.read_now && u_delivery.ready_any == 2'b11 && u_delivery.write_due && u_delivery.free_none[u_delivery.last_half_q]) begin
      full_half_reads++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((requested_ids.size() > 0 || axi_rvalid || u_delivery.ready_any != 2'b00 || rf_valid || u_delivery.buffer_read_enable_q != 2'b00 || u_delivery.read_pending_q) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
  endtask

  task automatic reset_block(input bit first_credit);
    rst_n = 1'b0;
    fabric_reset = 1'b1;
    issue_enable = 1'b0;
    beat_mode = 0;
    credit_mode = 0;
    wait_cycles(3);
    for (int bank = 0; bank < 2; bank++) begin
      free_ids[bank].delete();
      for (int row = 0; row < 256; row++) begin
        free_ids[bank].push_back(bank * 256 + row);
      end
    end
    for (int id = 0; id < LOAD_IDS; id++) begin
      id_busy[id] = 1'b0;
    end
    arrived_ids.delete();
    @(negedge clk);
    rst_n = 1'b1;
    rf_credit = first_credit;
    fabric_reset = 1'b0;
  endtask

  task automatic lone_beats(input int count);
    for (int i = 0; i < count; i++) begin
      beats_allowed = 1;
      beat_mode = 1;
      wait_cycles(12);
    end
    beat_mode = 0;
  endtask

  initial begin
    $display("return path test: reset");
    reset_block(1'b1);

    // credit in the first cycle after reset, then one lone beat
    credit_mode = 1;
    issue_enable = 1'b1;
    wait_cycles(40);
    check(u_delivery.credit_count_q == 6'd1, "credit sampled at the first edge after reset was lost");
    $display("return path test: lone beat");
    exact_latency = 1'b1;
    lone_beats(1);
    check(deliveries == 1, "lone beat not delivered");

    // a beat without credit waits
    $display("return path test: beat without credit");
    exact_latency = 1'b0;
    lone_beats(1);
    wait_cycles(20);
    check(deliveries == 1, "line delivered without a credit");
    credits_to_grant = 1;
    wait_cycles(12);
    check(deliveries == 2, "line not delivered after its credit");

    // lone beats with credits
    $display("return path test: lone beats with credits");
    credits_to_grant = 40;
    wait_cycles(50);
    worst_latency = 0;
    exact_latency = 1'b1;
    lone_beats(6);
    check(worst_latency == LATENCY, $sformatf("lone beat latency %0d", worst_latency));

    // back-to-back beats in request order and in random order
    $display("return path test: back-to-back beats");
    credit_mode = 2;
    beats_allowed = 2000;
    beat_mode = 1;
    wait_cycles(600);
    beat_mode = 2;
    wait_cycles(600);
    beat_mode = 0;
    wait_idle(200);
    $display("  deliveries %0d, worst latency %0d, context write collisions %0d", deliveries, worst_latency, collisions);
    check(worst_latency == LATENCY, "back-to-back beats missed the latency");

    // backlog of lines, then a full-rate stream through it
    $display("return path test: backlog and full-rate stream");
    exact_latency = 1'b0;
    credit_mode = 0;
    wait_cycles(10);
    beats_allowed = 300;
    beat_mode = 2;
    wait_cycles(400);
    check(block_credits == 0, "credit count of the test is off");
    begin
      int start_deliveries;
      int start_cycle;
      start_deliveries = deliveries;
      credit_mode = 2;
      beats_allowed = 100000;
      wait_cycles(200);
      start_deliveries = deliveries;
      start_cycle = cycle;
      wait_cycles(3000);
      $display("  steady state: %0d lines in %0d cycles", deliveries - start_deliveries, cycle - start_cycle);
      check(deliveries - start_deliveries >= cycle - start_cycle - 2, "stream fell below one line per cycle");
    end
    beat_mode = 0;
    wait_idle(2000);
    $display("  worst latency %0d cycles, worst wait %0d deliveries", worst_latency, worst_wait);
    $display("  reads from the same half %0d, alternating %0d", same_half_reads, alternate_reads);
    check(worst_wait <= 1024, "a line waited more than 1024 deliveries");
    check(same_half_reads > 0 && alternate_reads > 0, "reads never repeated or never alternated a half");

    // nearly every load ID held in the buffer, so that halves run full
    $display("return path test: buffer nearly full");
    credit_mode = 0;
    beats_allowed = 100000;
    beat_mode = 2;
    wait_cycles(1000);
    check(block_credits == 0, "credit count of the test is off");
    $display("  lines held %0d and %0d", 256 - u_delivery.free_count_q[0], 256 - u_delivery.free_count_q[1]);
    credit_mode = 3;
    beats_allowed = 100000;
    wait_cycles(3000);
    credit_mode = 2;
    beat_mode = 0;
    wait_idle(2000);
    $display("  reads of a full half that a line was due for %0d, worst wait %0d deliveries", full_half_reads, worst_wait);
    check(worst_wait <= 1024, "a line waited more than 1024 deliveries");

    // every line and ID is back
    $display("return path test: drained state");
    check(u_delivery.free_count_q[0] == 9'd256 && u_delivery.free_count_q[1] == 9'd256, "return buffer lines lost");

    // store contexts read back by B responses in random order
    $display("return path test: store contexts and B tokens");
    begin
      int tokens_before;
      tokens_before = write_tokens;
      issue_enable = 1'b0;
      stores_to_issue = 400;
      store_enable = 1'b1;
      wait_cycles(3000);
      store_enable = 1'b0;
      issue_enable = 1'b1;
      $display("  %0d B tokens checked", write_tokens - tokens_before);
      check(stores_to_issue == 0 && written_ids.size() == 0, "stores left unanswered");
      check(write_tokens - tokens_before == 400, $sformatf("%0d B tokens for 400 stores", write_tokens - tokens_before));
    end

    // reset in mid-traffic, then traffic again
    $display("return path test: reset in mid-traffic");
    beats_allowed = 100000;
    beat_mode = 2;
    wait_cycles(50);
    reset_block(1'b0);
    credit_mode = 2;
    issue_enable = 1'b1;
    exact_latency = 1'b0;
    wait_cycles(20);
    check(u_delivery.free_count_q[0] == 9'd256 && u_delivery.free_count_q[1] == 9'd256, "reset left lines taken");
    beats_allowed = 200;
    beat_mode = 1;
    begin
      int delivered_before;
      delivered_before = deliveries;
      wait_cycles(400);
      wait_idle(500);
      check(deliveries - delivered_before == 200, $sformatf("%0d of 200 lines delivered after reset", deliveries - delivered_before));
    end

    $display("return path test: %0d lines delivered, %0d errors", deliveries, errors);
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
    #400000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
