// Moquegua-MCT testbench

module moquegua_mct_tb;

  localparam logic [2:0] LOAD = 3'd0;
  localparam logic [2:0] STORE = 3'd1;
  localparam logic [2:0] FENCE = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] ACQUIRE = 3'd4;
  localparam int HELD = 1023;
  localparam int HELD_GROUP = 1021;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef struct {
    logic [2:0]   opcode;
    logic [47:0]  address;
    logic [6:0]   wavefront;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;
  } request_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  // clock, reset and scan
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_n_next = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  int           cycle = 0;
  int           reset_request = 10;
  real          period_ns = 1.111;

  // coalescer request
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [2:0]   req_opcode = '0;
  logic [47:0]  req_address = '0;
  logic [6:0]   req_wavefront = '0;
  logic [15:0]  req_dest = '0;
  logic [511:0] req_data = '0;
  logic [63:0]  req_strobe = '0;

  // line return
  logic         rf_valid;
  logic [511:0] rf_data;
  logic [6:0]   rf_wavefront;
  logic [15:0]  rf_dest;
  logic         rf_error;
  logic         rf_credit = 1'b0;

  // release
  logic         release_valid;
  logic [6:0]   release_wavefront;
  logic         release_kind;

  // AXI4
  logic         axi_awvalid;
  logic         axi_awready;
  logic [8:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [8:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [8:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [8:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // register port
  logic         cfg_request = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_address = '0;
  logic [31:0]  cfg_write_data = '0;
  logic         cfg_acknowledge;
  logic [31:0]  cfg_read_data;

  moquegua_mct dut (.*);

  mct_fabric fabric (
    .clk, .rst_n, .rst_n_next, .cycle,
    .axi_awvalid, .axi_awready, .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst,
    .axi_rvalid, .axi_rready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast
  );

  mct_reference reference (
    .clk, .cycle, .rst_n,
    .req_valid, .req_ready, .req_opcode, .req_address, .req_wavefront, .req_dest, .req_data, .req_strobe,
    .rf_valid, .rf_data, .rf_wavefront, .rf_dest, .rf_error, .rf_credit,
    .release_valid, .release_wavefront, .release_kind,
    .axi_awvalid, .axi_awready, .axi_awid, .axi_awaddr,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_arid, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast,
    .cfg_request, .cfg_write, .cfg_address, .cfg_write_data, .cfg_acknowledge, .cfg_read_data
  );

  // run state
  string test_name = "workload";
  int    seed = 1;
  int    random_state = 32'h2545_F491;
  int    errors = 0;
  int    checks = 0;
  int    watchdog_cycles = 200000;
  bit    junk_in_reset = 1'b0;

  // coalescer driver and generator
  request_t request_queue[$];
  request_t post_reset_requests[$];
  int    accepted = 0;
  int    stalled = 0;
  int    idle_offers = 0;
  int    last_accept_cycle = 0;
  int    accepted_at[logic [47:0]];
  int    address_number = 1;
  int    dest_number = 0;
  bit    generate_enable = 1'b0;
  bit    round_robin = 1'b0;
  int    round_robin_next = 0;
  int    rate_percent = 100;
  int    mix_load = 1000;
  int    mix_store = 0;
  int    mix_fence = 0;
  int    mix_release = 0;
  int    mix_acquire = 0;
  int    latency_low = 30;
  int    latency_high = 50;
  int    error_permille = 0;
  int    missing_last_permille = 0;
  int    active_wavefronts[$];
  int    quota_limit[128];
  int    last_generated[128];
  int    last_fence[128];
  int    follow_wavefront = -1;

  // receiver
  int    receiver_capacity = 32;
  int    credit_every = 1;
  int    hold_cycles = 1;
  bit    credit_stop = 1'b0;
  int    owed = 0;
  int    busy_until[$];
  int    received = 0;

  // reset and transfer times, for the timing checks
  int    low_edges = 0;
  int    last_low_edge = -100;
  int    first_credit_edge = -1;
  logic [47:0] read_address_of[512];
  int    read_sent_at[logic [47:0]];
  int    read_answered_at[logic [47:0]];
  int    line_delivered_at[logic [15:0]];

  // register driver
  access_t cfg_queue[$];
  access_t post_reset_accesses[$];
  access_t across_reset_accesses[$];
  int    cfg_state = 0;
  int    cfg_wait = 0;
  int    cfg_done = 0;
  logic [31:0] cfg_result = '0;

  initial begin
    foreach (quota_limit[w]) begin
      quota_limit[w] = 0;
      last_generated[w] = -100;
      last_fence[w] = -100;
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d testbench: %s", cycle, message);
  endfunction

  function automatic void expect_equal(string what, int value, int expected);
    checks++;
    if (value != expected)
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
  endfunction

  // run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // sequence the reset one edge ahead of rst_n
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= rst_n_next;
    if (reset_request > 0) begin
      rst_n_next <= 1'b0;
      reset_request--;
    end else begin
      rst_n_next <= 1'b1;
    end
  end

  // build a request whose address carries the fabric's answer
  function automatic request_t make_request(logic [2:0] opcode, int wavefront, int latency, logic [1:0] response, bit missing_last);
    request_t entry;
    entry.opcode = opcode;
    entry.address = {10'(latency), response, missing_last, 29'(address_number), 6'd0};
    entry.wavefront = 7'(wavefront);
    entry.dest = 16'(dest_number);
    entry.data = '0;
    entry.strobe = '0;
    if (opcode == STORE) begin
      for (int word = 0; word < 16; word++)
        entry.data[32*word +: 32] = next_random();
      entry.strobe = next_random() % 4 == 0 ? '1 : {next_random(), next_random()};
    end
    address_number++;
    if (opcode == LOAD || opcode == ACQUIRE)
      dest_number++;
    if (latency >= HELD_GROUP)
      fabric.hold_enable = 1'b1;
    return entry;
  endfunction

  // Pick wavefronts so that at most four requests can park at once (two acquire followers and one per quota-limited
  // wavefront), which is the load that the park queue is sized for.
  function automatic bit eligible(int w, logic [2:0] opcode);
    int pending = reference.pending_accesses[w] + (last_generated[w] >= cycle - 3 ? 1 : 0);
    bit access = opcode == LOAD || opcode == STORE || opcode == ACQUIRE;
    if (reference.acquires_of[w] > 0 || w == follow_wavefront)
      return 1'b0;
    if (quota_limit[w] > 0 && (opcode == ACQUIRE || pending > quota_limit[w] || (!access && pending >= quota_limit[w])))
      return 1'b0;
    if (opcode == ACQUIRE && reference.acquires_open >= 2)
      return 1'b0;
    if ((opcode == FENCE || opcode == RELEASE) && (reference.fences_open[w] >= 2 || last_fence[w] >= cycle - 8))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void generate_request();
    int roll = int'(next_random() % 1000);
    int w = -1;
    int latency = between(latency_low, latency_high);
    logic [1:0] response = OKAY;
    bit missing_last = int'(next_random() % 1000) < missing_last_permille;
    logic [2:0] opcode;
    if (int'(next_random() % 1000) < error_permille)
      response = next_random() % 2 == 0 ? SLVERR : DECERR;
    if (roll < mix_load)
      opcode = LOAD;
    else if (roll < mix_load + mix_store)
      opcode = STORE;
    else if (roll < mix_load + mix_store + mix_fence)
      opcode = FENCE;
    else if (roll < mix_load + mix_store + mix_fence + mix_release)
      opcode = RELEASE;
    else if (roll < mix_load + mix_store + mix_fence + mix_release + mix_acquire)
      opcode = ACQUIRE;
    else
      opcode = 3'(5 + next_random() % 3);

    if (follow_wavefront >= 0) begin
      w = follow_wavefront;
      opcode = next_random() % 2 == 0 ? LOAD : STORE;
      follow_wavefront = -1;
    end else if (round_robin) begin
      w = active_wavefronts[round_robin_next % active_wavefronts.size()];
      round_robin_next++;
    end else begin
      for (int attempt = 0; attempt < 24 && w < 0; attempt++) begin
        int candidate = active_wavefronts[next_random() % active_wavefronts.size()];
        if (attempt >= 12)
          opcode = LOAD;
        if (eligible(candidate, opcode))
          w = candidate;
      end
      if (w < 0) begin
        opcode = LOAD;
        foreach (active_wavefronts[index])
          if (w < 0 && eligible(active_wavefronts[index], LOAD))
            w = active_wavefronts[index];
      end
      if (w < 0)
        return;
      if (opcode == ACQUIRE)
        follow_wavefront = w;
    end
    if (opcode == FENCE || opcode == RELEASE)
      last_fence[w] = cycle;
    last_generated[w] = cycle;
    request_queue.push_back(make_request(opcode, w, latency, response, missing_last));
  endfunction

  // drive the coalescer port
  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      void'(request_queue.pop_front());
      accepted++;
      last_accept_cycle = cycle;
      accepted_at[req_address] = cycle;
    end
    if (rst_n && req_valid && !req_ready)
      stalled++;
    if (rst_n && !req_valid)
      idle_offers++;

    if (!rst_n_next) begin
      if (rst_n) begin
        request_queue = post_reset_requests;
        post_reset_requests.delete();
      end
      req_valid <= junk_in_reset;
      req_opcode <= 3'(next_random());
      req_address <= {next_random(), next_random()};
      req_wavefront <= 7'(next_random());
      req_dest <= 16'(next_random());
    end else begin
      if (generate_enable && request_queue.size() == 0 && int'(next_random() % 100) < rate_percent)
        generate_request();
      if (request_queue.size() > 0) begin
        req_valid <= 1'b1;
        req_opcode <= request_queue[0].opcode;
        req_address <= request_queue[0].address;
        req_wavefront <= request_queue[0].wavefront;
        req_dest <= request_queue[0].dest;
        req_data <= request_queue[0].data;
        req_strobe <= request_queue[0].strobe;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // receive lines and return credits
  always @(posedge clk) begin
    if (!rst_n) begin
      owed = receiver_capacity;
      busy_until.delete();
    end else begin
      if (rf_valid) begin
        received++;
        busy_until.push_back(cycle + hold_cycles);
      end
      while (busy_until.size() > 0 && busy_until[0] <= cycle) begin
        void'(busy_until.pop_front());
        owed++;
      end
    end
    if (!rst_n_next) begin
      rf_credit <= junk_in_reset;
    end else if (owed > 0 && !credit_stop && cycle % credit_every == 0) begin
      rf_credit <= 1'b1;
      owed--;
    end else begin
      rf_credit <= 1'b0;
    end
  end

  // time the resets, credits and transfers
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle != last_low_edge + 1)
        low_edges = 0;
      low_edges++;
      last_low_edge = cycle;
      first_credit_edge = -1;
    end else begin
      if (rf_credit && first_credit_edge < 0)
        first_credit_edge = cycle;
      if (axi_arvalid && axi_arready) begin
        read_address_of[axi_arid] = axi_araddr;
        read_sent_at[axi_araddr] = cycle;
      end
      if (axi_rvalid && axi_rready)
        read_answered_at[read_address_of[axi_rid]] = cycle;
      if (rf_valid)
        line_delivered_at[rf_dest] = cycle;
    end
  end

  // drive the register port, which the reset leaves alone
  always @(posedge clk) begin
    // an access raised at the edge before rst_n falls cannot be performed before the reset
    if (!rst_n_next && rst_n) begin
      foreach (across_reset_accesses[index])
        cfg_queue.push_front(across_reset_accesses[index]);
      foreach (post_reset_accesses[index])
        cfg_queue.push_back(post_reset_accesses[index]);
      across_reset_accesses.delete();
      post_reset_accesses.delete();
    end
    case (cfg_state)
      0: if (cfg_queue.size() > 0 && (rst_n_next || rst_n)) begin
        cfg_request <= 1'b1;
        cfg_write <= cfg_queue[0].write;
        cfg_address <= cfg_queue[0].address;
        cfg_write_data <= cfg_queue[0].data;
        cfg_state = 1;
      end
      1: if (cfg_acknowledge) begin
        cfg_result = cfg_read_data;
        cfg_wait = int'(next_random() % 4);
        cfg_state = 2;
      end
      2: if (cfg_wait == 0) begin
        cfg_request <= 1'b0;
        cfg_address <= 8'(next_random());
        cfg_write_data <= next_random();
        cfg_state = 3;
      end else begin
        cfg_wait--;
      end
      default: if (!cfg_acknowledge) begin
        void'(cfg_queue.pop_front());
        cfg_done++;
        cfg_state = 0;
      end
    endcase
  end

  // watch for hangs
  int last_progress_cycle = 0;
  int last_progress_transfers = 0;
  int trace_from = 0;
  int trace_cycles = 0;
  always @(posedge clk) begin
    if (reference.transfers != last_progress_transfers) begin
      last_progress_transfers = reference.transfers;
      last_progress_cycle = cycle;
    end
    if (cycle >= trace_from && cycle < trace_from + trace_cycles)
      $display("TRACE %0d rst_n %0d req %0d/%0d ar %0d/%0d aw %0d/%0d w %0d/%0d r %0d/%0d b %0d/%0d rf %0d credit %0d release %0d cfg %0d/%0d",
               cycle, rst_n, req_valid, req_ready, axi_arvalid, axi_arready, axi_awvalid, axi_awready, axi_wvalid, axi_wready,
               axi_rvalid, axi_rready, axi_bvalid, axi_bready, rf_valid, rf_credit, release_valid, cfg_request, cfg_acknowledge);
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      verdict();
    end
    if (cycle - last_progress_cycle > 5000) begin
      fail("no transfer for 5000 cycles");
      verdict();
    end
    if (errors + reference.errors + fabric.errors > 100) begin
      fail("too many errors");
      verdict();
    end
  end

  function automatic void verdict();
    int total_errors = errors + reference.errors + fabric.errors;
    int total_checks = checks + reference.checks + fabric.checks;
    $display("RESULT %s: %0d checks, %0d errors, %0d requests, %0d reads and %0d writes answered, %0d lines, %0d releases, %0d cycles",
             test_name, total_checks, total_errors, accepted, fabric.reads_answered, fabric.writes_answered, reference.lines_delivered,
             reference.releases_seen, cycle);
    if (total_errors == 0 && total_checks > 0)
      $display("BENCH PASS");
    else if (total_checks == 0)
      $display("BENCH FAIL nothing was checked");
    else
      $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  endfunction

  // steps shared by the tests
  task automatic phase(string name);
    $display("PHASE %s at cycle %0d", name, cycle);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(logic [2:0] opcode, int w, int latency, logic [1:0] response = OKAY, bit missing_last = 1'b0);
    request_queue.push_back(make_request(opcode, w, latency, response, missing_last));
  endtask

  function automatic logic [47:0] last_address();
    return request_queue[request_queue.size() - 1].address;
  endfunction

  task automatic wait_sent();
    while (request_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int start = cycle;
    wait_sent();
    while (reference.open_work() > 0 || fabric.outstanding() > 0 || cfg_queue.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d requests open in the reference, %0d transactions in the fabric", limit,
                       reference.open_work(), fabric.outstanding()));
        reference.describe_open();
        return;
      end
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic wait_wavefront(int w, int limit);
    int start = cycle;
    wait_sent();
    while (reference.open_requests[w] > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("wavefront %0d still has %0d requests open after %0d cycles", w, reference.open_requests[w], limit));
        reference.describe_open();
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_answered(int limit);
    int start = cycle;
    wait_sent();
    while (reference.unanswered() > 0 || fabric.outstanding() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("accesses unanswered after %0d cycles", limit));
        reference.describe_open();
        return;
      end
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  // release every held answer, and answer held accesses that are still to come after a short latency
  task automatic release_held();
    fabric.release_generation++;
    fabric.hold_enable = 1'b0;
  endtask

  task automatic cfg_access(bit write, int address, logic [31:0] data, output logic [31:0] result);
    access_t access;
    int target = cfg_done + cfg_queue.size() + 1;
    access.write = write;
    access.address = 8'(address);
    access.data = data;
    cfg_queue.push_back(access);
    while (cfg_done < target)
      @(posedge clk);
    result = cfg_result;
  endtask

  task automatic cfg_write_register(int address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read_register(int address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic set_quota(int w, int value);
    cfg_write_register(w, value);
    quota_limit[w] = value;
  endtask

  task automatic pulse_reset(int edges);
    reset_request = edges;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
  endtask

  task automatic use_wavefronts(int first, int count, int stride);
    active_wavefronts.delete();
    for (int index = 0; index < count; index++)
      active_wavefronts.push_back((first + index * stride) % 128);
  endtask

  task automatic set_mix(int load, int store, int fence, int release_share, int acquire);
    mix_load = load;
    mix_store = store;
    mix_fence = fence;
    mix_release = release_share;
    mix_acquire = acquire;
  endtask

  task automatic stop_traffic();
    generate_enable = 1'b0;
    follow_wavefront = -1;
  endtask

  // sustained mix, then a read stream
  task automatic test_workload();
    int wavefront_count;
    int start_cycle;
    int start_accepted;
    int start_received;
    int start_stalled;
    int start_idle;
    real issue_rate;
    real mix_delivery_rate;
    real stream_issue_rate;
    real delivery_rate;

    // a +wavefronts count other than 40 measures the rates past the slots that the block has
    wavefront_count = 40;
    void'($value$plusargs("wavefronts=%d", wavefront_count));
    phase($sformatf("workload: quotas and warm-up, %0d wavefronts", wavefront_count));
    use_wavefronts(11, wavefront_count, 37);
    set_mix(645, 250, 40, 30, 30);
    error_permille = 2;
    latency_low = 30;
    latency_high = 50;
    generate_enable = 1'b1;
    set_quota(active_wavefronts[0], 4);
    set_quota(active_wavefronts[1], 4);
    wait_cycles(1000);

    phase("workload: mix window of 6000 cycles");
    start_cycle = cycle;
    start_accepted = accepted;
    start_received = received;
    start_stalled = stalled;
    start_idle = idle_offers;
    wait_cycles(2000);
    set_quota(active_wavefronts[2], 6);
    set_quota(active_wavefronts[0], 3);
    wait_cycles(6000 - (cycle - start_cycle));
    issue_rate = real'(accepted - start_accepted) / real'(cycle - start_cycle);
    mix_delivery_rate = real'(received - start_received) / real'(cycle - start_cycle);
    $display("mix window: cycles %0d to %0d, %0.4f requests and %0.4f lines per cycle, req_ready low in %0d cycles, nothing offered in %0d",
             start_cycle, cycle, issue_rate, mix_delivery_rate, stalled - start_stalled, idle_offers - start_idle);

    // a constant latency keeps the lines in flight constant, so the window counts the delivery rate and not a change of backlog
    phase("workload: read stream without quotas");
    set_mix(1000, 0, 0, 0, 0);
    error_permille = 0;
    latency_low = 40;
    latency_high = 40;
    for (int index = 0; index < 3; index++)
      set_quota(active_wavefronts[index], 0);
    wait_cycles(500);
    start_cycle = cycle;
    start_accepted = accepted;
    start_received = received;
    start_stalled = stalled;
    start_idle = idle_offers;
    wait_cycles(3000);
    stream_issue_rate = real'(accepted - start_accepted) / real'(cycle - start_cycle);
    delivery_rate = real'(received - start_received) / real'(cycle - start_cycle);
    $display("stream window: cycles %0d to %0d, %0.4f requests and %0.4f lines per cycle, req_ready low in %0d cycles, nothing offered in %0d",
             start_cycle, cycle, stream_issue_rate, delivery_rate, stalled - start_stalled, idle_offers - start_idle);

    phase("workload: drain");
    stop_traffic();
    wait_idle(3000);
    $display("FIGURE issue_gbps %0.3f", issue_rate * 64.0 * 0.9);
    $display("FIGURE delivery_gbps %0.3f", delivery_rate * 64.0 * 0.9);
  endtask

  // send one access and give the block time to send it before the next is offered
  task automatic send_alone(logic [2:0] opcode, int w, int latency);
    send(opcode, w, latency);
    wait_sent();
    wait_cycles(8);
  endtask

  // The receiver has one entry and granted its credit at the first edge after a two-edge reset, so the load's line meets
  // no contention and must leave within the line latency.
  task automatic check_line_on_first_credit(request_t load);
    int start = cycle;
    while (!line_delivered_at.exists(load.dest) && cycle - start < 400)
      @(posedge clk);
    expect_equal("edges of the last reset with rst_n sampled 0", low_edges, 2);
    expect_equal("edges from the last low edge to the first credit", first_credit_edge - last_low_edge, 1);
    checks++;
    if (!read_answered_at.exists(load.address))
      fail($sformatf("load of dest %h after the reset not answered within %0d cycles", load.dest, cycle - start));
    else if (!line_delivered_at.exists(load.dest))
      fail($sformatf("line of dest %h after the reset not delivered %0d cycles after its R beat", load.dest,
                     cycle - read_answered_at[load.address]));
    else if (line_delivered_at[load.dest] - read_answered_at[load.address] > 6)
      fail($sformatf("line of dest %h after the reset delivered %0d cycles after its R beat, expected at most 6", load.dest,
                     line_delivered_at[load.dest] - read_answered_at[load.address]));
    else
      $display("line of dest %h after the reset delivered %0d cycles after its R beat", load.dest,
               line_delivered_at[load.dest] - read_answered_at[load.address]);
  endtask

  // A credit lost in a reset shows here as a line short, however many entries the receiver has.
  task automatic check_credits_held(int expected, int w);
    int start;
    int delivered;
    wait_idle(2000);
    start = cycle;
    while ((owed > 0 || busy_until.size() > 0) && cycle - start < 200)
      @(posedge clk);
    wait_cycles(4);
    credit_stop = 1'b1;
    delivered = reference.lines_delivered;
    for (int index = 0; index <= expected; index++)
      send(LOAD, w, 10);
    wait_answered(1000);
    wait_cycles(20);
    $display("%0d of %0d loads delivered on the credits held at the block", reference.lines_delivered - delivered, expected + 1);
    expect_equal("lines delivered on the credits held at the block", reference.lines_delivered - delivered, expected);
    credit_stop = 1'b0;
    wait_idle(2000);
  endtask

  // accesses without contention
  task automatic test_latency();
    logic [47:0] fence_address;
    int fence_accept;
    int first_alone;
    reference.enforce_latency = 1'b1;
    fabric.reorder = 1'b0;

    // Wavefronts 44 to 47 take new slots, then send again while they hold them with accesses outstanding.
    phase("latency: lone loads, acquires and stores with every AXI ready high");
    first_alone = reference.alone_accesses;
    send_alone(LOAD, 44, 60);
    send_alone(LOAD, 44, 60);
    send_alone(STORE, 45, 60);
    send_alone(STORE, 44, 60);
    send_alone(LOAD, 45, 60);
    send_alone(ACQUIRE, 46, 10);
    wait_answered(400);
    send_alone(LOAD, 46, 10);
    send_alone(STORE, 46, 10);
    send(FENCE, 47, 0);
    wait_idle(400);
    send_alone(LOAD, 47, 10);
    send_alone(STORE, 47, 10);
    wait_idle(400);
    expect_equal("lone accesses timed from acceptance to the AXI handshake", reference.alone_accesses - first_alone, 10);

    phase("latency: beats in groups of 1 to 4 with gaps of 0 to 3 cycles");
    for (int beats = 1; beats <= 4; beats++)
      for (int gap = 0; gap <= 3; gap++) begin
        for (int index = 0; index < beats; index++)
          send(LOAD, beats * 8 + gap + (gap == 1 ? 0 : index), 40 + index * gap);
        wait_idle(400);
      end

    phase("latency: a lone fence behind one load and behind one store");
    send(LOAD, 40, 40);
    send(FENCE, 40, 0);
    wait_idle(400);
    send(STORE, 41, 40);
    send(RELEASE, 41, 0);
    wait_idle(400);
    send(STORE, 42, 35);
    send(LOAD, 42, 40);
    send(RELEASE, 42, 0);
    wait_idle(400);

    // Keep the latency longer than a round so that every wavefront holds its slot, which then closes all four of its epochs.
    phase($sformatf("latency: a fence in every epoch of all %0d slots", reference.wavefront_slots));
    for (int round = 0; round < 4; round++)
      for (int w = 0; w < reference.wavefront_slots; w++) begin
        send(LOAD, w, 2 * reference.wavefront_slots + 32);
        send(round % 2 == 0 ? FENCE : RELEASE, w, 0);
      end
    wait_idle(2000);

    // Each wavefront keeps its slot with the accesses of the next group, and its last load and store of an epoch are
    // answered at the same edge. Five groups close every epoch of every slot at least once.
    phase($sformatf("latency: an R beat and a B response end every epoch of all %0d slots at one edge", reference.wavefront_slots));
    for (int group = 0; group < 5; group++) begin
      int first_releases = reference.releases_seen;
      for (int w = 0; w < reference.wavefront_slots; w++) begin
        send(LOAD, w, HELD_GROUP + group % 2);
        send(STORE, w, HELD_GROUP + group % 2);
        send(group % 2 == 0 ? FENCE : RELEASE, w, 0);
      end
      wait_sent();
      wait_cycles(20);
      if (group > 0) begin
        fabric.release_aligned(HELD_GROUP + (group - 1) % 2, 2);
        wait_cycles(reference.wavefront_slots + 20);
        expect_equal($sformatf("epochs closed by group %0d", group - 1), reference.releases_seen - first_releases, reference.wavefront_slots);
      end
    end
    fabric.release_aligned(HELD_GROUP, 2);
    wait_idle(2000);
    fabric.hold_enable = 1'b0;

    phase("latency: a lone fence with nothing outstanding");
    send(FENCE, 43, 0);
    fence_address = last_address();
    wait_sent();
    fence_accept = last_accept_cycle;
    wait_idle(400);
    checks++;
    if (!reference.completed_at.exists(fence_address))
      fail("lone fence never reported");
    else if (reference.completed_at[fence_address] - fence_accept > 7)
      fail($sformatf("lone fence reported %0d cycles after its acceptance, expected at most 7", reference.completed_at[fence_address] - fence_accept));
    else
      $display("lone fence reported %0d cycles after its acceptance", reference.completed_at[fence_address] - fence_accept);

    // The fence or release does not wait for the acquire's R beat, which is the last response of the epoch that it drains
    // and comes long after its own acceptance, so the report is due 5 cycles after that beat.
    phase("latency: a fence and a release accepted right behind an acquire");
    for (int kind = 0; kind < 2; kind++) begin
      logic [47:0] acquire_address;
      logic [47:0] boundary_address;
      string name = kind == 0 ? "fence" : "release";
      wait_idle(400);
      wait_cycles(64);
      send(ACQUIRE, 50 + kind, 24);
      acquire_address = last_address();
      send(kind == 0 ? FENCE : RELEASE, 50 + kind, 0);
      boundary_address = last_address();
      wait_idle(400);
      checks++;
      if (!read_answered_at.exists(acquire_address))
        fail($sformatf("acquire ahead of the %s never answered", name));
      else if (!reference.completed_at.exists(boundary_address))
        fail($sformatf("%s behind an acquire never reported", name));
      else begin
        int answer = read_answered_at[acquire_address];
        expect_equal($sformatf("edges from the acquire's acceptance to the %s's", name),
                     accepted_at[boundary_address] - accepted_at[acquire_address], 1);
        expect_equal("edges from the acquire's AR handshake to its R beat", answer - read_sent_at[acquire_address], 25);
        expect_equal($sformatf("edges from the acquire's R beat to the %s's report", name), reference.completed_at[boundary_address] - answer, 5);
        $display("%s behind an acquire reported %0d cycles after the acquire's R beat", name, reference.completed_at[boundary_address] - answer);
      end
    end

    $display("FIGURE line_latency_cycles %0d", reference.worst_line_latency);
    $display("FIGURE release_latency_cycles %0d", reference.worst_release_latency);
    $display("issue latency timed on %0d accesses that met no contention", reference.alone_accesses);
    $display("FIGURE issue_latency_cycles %0d", reference.worst_issue_latency);
    checks++;
    if (reference.worst_line_latency == 0 || reference.worst_release_latency == 0 || reference.worst_issue_latency == 0)
      fail("latency run measured nothing");
  endtask

  // resets in mid-traffic
  task automatic test_reset();
    logic [31:0] value;
    int delivered;
    request_t probe;
    test_power_up();
    junk_in_reset = 1'b1;
    fabric.junk_in_reset = 1'b1;
    use_wavefronts(5, 32, 7);
    set_mix(600, 250, 60, 40, 30);
    latency_low = 20;
    latency_high = 60;

    phase("reset: traffic before a five-edge reset");
    generate_enable = 1'b1;
    wait_cycles(400);
    begin
      access_t access;
      access.write = 1'b1;
      access.address = 8'd9;
      access.data = 32'd5;
      across_reset_accesses.push_back(access);
    end
    stop_traffic();
    post_reset_requests.push_back(make_request(LOAD, 3, 30, OKAY, 1'b0));
    pulse_reset(5);

    phase("reset: traffic after the reset reusing every ID");
    set_mix(700, 300, 0, 0, 0);
    generate_enable = 1'b1;
    wait_cycles(900);
    stop_traffic();
    wait_idle(2000);
    cfg_read_register(9, value);
    expect_equal("quota[9] written across the reset", value, 5);
    check_credits_held(32, 2);

    phase("reset: two-edge reset, the shortest allowed, in mid-traffic");
    set_mix(600, 250, 60, 40, 30);
    generate_enable = 1'b1;
    wait_cycles(300);
    stop_traffic();
    post_reset_requests.push_back(make_request(LOAD, 4, 30, OKAY, 1'b0));
    begin
      access_t access;
      access.write = 1'b1;
      access.address = 8'd3;
      access.data = 32'd7;
      post_reset_accesses.push_back(access);
    end
    pulse_reset(2);
    generate_enable = 1'b1;
    wait_cycles(300);
    stop_traffic();
    wait_idle(2000);
    cfg_read_register(3, value);
    expect_equal("quota[3] written in the first cycle after reset", value, 7);
    check_credits_held(32, 2);

    phase("reset: the first credit after reset is counted");
    generate_enable = 1'b1;
    wait_cycles(200);
    stop_traffic();
    receiver_capacity = 1;
    post_reset_requests.push_back(make_request(LOAD, 6, 10, OKAY, 1'b0));
    pulse_reset(3);
    delivered = reference.lines_delivered;
    wait_cycles(200);
    expect_equal("lines delivered with the single credit", reference.lines_delivered - delivered, 1);
    receiver_capacity = 32;
    owed += 31;

    // The receiver stops granting, so answered lines wait in the return buffer when rst_n falls. The stop is lifted
    // while rst_n_next is low, so that the receiver's one credit comes at the first edge after the reset.
    phase("reset: two-edge reset with lines waiting for credits and a one-entry receiver");
    set_mix(600, 250, 60, 40, 30);
    generate_enable = 1'b1;
    wait_cycles(200);
    credit_stop = 1'b1;
    wait_cycles(100);
    delivered = reference.lines_delivered;
    wait_cycles(20);
    checks++;
    if (reference.lines_delivered != delivered || reference.line_by_dest.size() == 0)
      fail($sformatf("%0d lines delivered and %0d waiting in the last 20 cycles before the reset, expected none delivered",
                     reference.lines_delivered - delivered, reference.line_by_dest.size()));
    else
      $display("%0d lines wait for credits before the reset", reference.line_by_dest.size());
    stop_traffic();
    receiver_capacity = 1;
    probe = make_request(LOAD, 6, 30, OKAY, 1'b0);
    line_delivered_at.delete(probe.dest);
    post_reset_requests.push_back(probe);
    reset_request = 2;
    while (rst_n_next)
      @(posedge clk);
    credit_stop = 1'b0;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    check_line_on_first_credit(probe);
    receiver_capacity = 32;
    owed += 31;
    check_credits_held(32, 2);

    phase("reset: traffic after the last reset");
    set_mix(700, 200, 40, 30, 30);
    generate_enable = 1'b1;
    wait_cycles(600);
    stop_traffic();
  endtask

  // two-edge reset from power-up, with a one-entry receiver
  task automatic test_power_up();
    request_t probe;
    phase("reset: power-up, one load on the credit granted at the first edge after the reset");
    probe = make_request(LOAD, 6, 30, OKAY, 1'b0);
    line_delivered_at.delete(probe.dest);
    request_queue.push_back(probe);
    check_line_on_first_credit(probe);

    phase("reset: power-up, credits held at the block with 32 entries");
    receiver_capacity = 32;
    owed += 31;
    check_credits_held(32, 2);

    phase("reset: power-up, traffic");
    use_wavefronts(5, 32, 7);
    set_mix(600, 250, 60, 40, 30);
    latency_low = 20;
    latency_high = 60;
    generate_enable = 1'b1;
    wait_cycles(600);
    stop_traffic();
    wait_idle(3000);
  endtask

  // per-wavefront order, epochs and quotas
  task automatic test_ordering();
    logic [47:0] first_load;
    logic [47:0] last_load;
    logic [47:0] fence_address;
    logic [511:0] expected;
    request_t stored;
    int count;

    phase("ordering: background traffic");
    use_wavefronts(64, 32, 1);
    set_mix(600, 400, 0, 0, 0);
    latency_low = 20;
    latency_high = 40;
    rate_percent = 40;
    generate_enable = 1'b1;
    wait_cycles(200);

    phase("ordering: requests parked behind an acquire keep their order");
    count = 0;
    for (int index = 0; index < 32; index++)
      count -= reference.handshaken[64 + index];
    send(ACQUIRE, 1, 160);
    send(LOAD, 1, 10);
    send(STORE, 1, 5);
    send(FENCE, 1, 0);
    send(LOAD, 1, 60);
    wait_sent();
    wait_cycles(100);
    for (int index = 0; index < 32; index++)
      count += reference.handshaken[64 + index];
    checks++;
    if (count < 10)
      fail($sformatf("only %0d accesses of other wavefronts issued while an acquire was held", count));
    send(FENCE, 1, 0);
    wait_wavefront(1, 800);

    phase("ordering: a load after a completed release sees the store");
    send(STORE, 9, 20);
    stored = request_queue[request_queue.size() - 1];
    send(RELEASE, 9, 0);
    fence_address = last_address();
    wait_sent();
    while (!reference.completed_at.exists(fence_address))
      @(posedge clk);
    reference.watched[stored.address] = 1'b1;
    expected = fabric.background(stored.address);
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (stored.strobe[byte_index])
        expected[8*byte_index +: 8] = stored.data[8*byte_index +: 8];
    stored.opcode = LOAD;
    stored.wavefront = 7'd10;
    stored.dest = 16'(dest_number);
    dest_number++;
    request_queue.push_back(stored);
    wait_wavefront(10, 400);
    checks++;
    if (!reference.watched_line.exists(stored.address))
      fail("load after a completed release was not delivered");
    else if (reference.watched_line[stored.address] != expected)
      fail("load after a completed release does not return the stored line");

    phase("ordering: fences and releases complete in order");
    send(LOAD, 2, 100);
    send(FENCE, 2, 0);
    send(LOAD, 2, 10);
    send(RELEASE, 2, 0);
    send(STORE, 2, 30);
    send(FENCE, 2, 0);
    send(LOAD, 2, 5);
    send(RELEASE, 2, 0);
    send(STORE, 2, 2);
    wait_wavefront(2, 800);

    phase("ordering: a fifth epoch waits");
    send(LOAD, 3, 150);
    first_load = last_address();
    for (int index = 0; index < 4; index++)
      send(index % 2 == 0 ? FENCE : RELEASE, 3, 0);
    send(LOAD, 3, 10);
    last_load = last_address();
    wait_wavefront(3, 800);
    checks++;
    if (reference.issued_at[last_load] <= reference.completed_at[first_load])
      fail("load behind a fifth epoch issued before the oldest epoch drained");

    // Leave a write of quota[4] = 1 on the register port without a request while the loads wait behind an acquire.
    phase("ordering: quota 0 sets no limit");
    cfg_write <= 1'b1;
    cfg_address <= 8'd4;
    cfg_write_data <= 32'd1;
    count = reference.handshaken[4];
    send(ACQUIRE, 4, 30);
    for (int index = 0; index < 40; index++)
      send(LOAD, 4, HELD);
    wait_sent();
    wait_cycles(60);
    expect_equal("loads of wavefront 4 sent with quota 0", reference.handshaken[4] - count, 41);
    release_held();
    wait_wavefront(4, 800);

    phase("ordering: quota lowered below the outstanding count");
    count = reference.handshaken[5];
    for (int index = 0; index < 6; index++)
      send(index % 2 == 0 ? LOAD : STORE, 5, HELD);
    wait_sent();
    wait_cycles(30);
    set_quota(5, 2);
    send(LOAD, 5, 10);
    send(STORE, 5, 10);
    send(LOAD, 5, 10);
    wait_sent();
    wait_cycles(80);
    expect_equal("accesses of wavefront 5 sent above its lowered quota", reference.handshaken[5] - count, 6);
    release_held();
    wait_wavefront(5, 800);
    expect_equal("accesses of wavefront 5 sent", reference.handshaken[5] - count, 9);

    phase("ordering: quota raised while accesses are outstanding");
    set_quota(6, 3);
    count = reference.handshaken[6];
    for (int index = 0; index < 3; index++)
      send(LOAD, 6, HELD);
    send(LOAD, 6, 10);
    send(STORE, 6, 10);
    wait_sent();
    wait_cycles(80);
    expect_equal("accesses of wavefront 6 sent under quota 3", reference.handshaken[6] - count, 3);
    set_quota(6, 5);
    wait_cycles(40);
    expect_equal("accesses of wavefront 6 sent under quota 5", reference.handshaken[6] - count, 5);
    release_held();
    wait_wavefront(6, 800);
    set_quota(5, 0);
    set_quota(6, 0);

    // Park a waiting request and a follower that is free on its own, so the follower must wait behind it. The first
    // round fills the park queue with two such pairs, the second puts a pair between two single requests.
    phase("ordering: followers of waiting requests stay behind them");
    for (int round = 0; round < 2; round++) begin
      int pair[2];
      pair[0] = 11 + 4 * round;
      pair[1] = 12 + 4 * round;
      wait_sent();
      for (int index = 0; index < 2; index++) begin
        set_quota(pair[index], 1);
        send(LOAD, pair[index], HELD);
      end
      if (round == 1) begin
        send(ACQUIRE, 13 + 4 * round, HELD);
        send(ACQUIRE, 14 + 4 * round, HELD);
      end
      wait_sent();
      wait_cycles(10);
      if (round == 1)
        send(LOAD, 13 + 4 * round, 10);
      send(LOAD, pair[0], 200);
      send(FENCE, pair[0], 0);
      if (round == 0) begin
        send(STORE, pair[1], 200);
        send(RELEASE, pair[1], 0);
      end else begin
        send(LOAD, 14 + 4 * round, 10);
      end
      wait_sent();
      wait_cycles(20);
      release_held();
      for (int index = 0; index < 2; index++)
        wait_wavefront(pair[index], 1000);
      for (int index = 0; index < 2; index++)
        set_quota(pair[index], 0);
    end

    phase("ordering: acquire answered with an error");
    send(ACQUIRE, 7, 40, SLVERR);
    send(LOAD, 7, 10);
    send(RELEASE, 7, 0);
    send(ACQUIRE, 7, 20, DECERR, 1'b1);
    send(STORE, 7, 10);
    wait_wavefront(7, 800);

    phase("ordering: reserved opcodes are discarded");
    for (int opcode = 5; opcode < 8; opcode++)
      send(3'(opcode), 8, 10);
    send(FENCE, 8, 0);
    wait_wavefront(8, 400);
    stop_traffic();
    rate_percent = 100;
    wait_idle(2000);

    // Send each step to every wavefront in turn, so that every slot stays held and takes each epoch in every role. In
    // the first four groups the oldest epoch retires alone, and in the last four a third load stops retirement after two.
    // That third load is answered well after the release backlog of the two before it has drained.
    phase($sformatf("ordering: epochs retire from the oldest in all %0d slots", reference.wavefront_slots));
    for (int group = 0; group < 8; group++) begin
      bit chained = group >= 4;
      for (int step = 0; step < (chained ? 6 : 5); step++)
        for (int w = 0; w < reference.wavefront_slots; w++)
          case (step)
            0: send(LOAD, w, (chained ? 360 : 300) * reference.wavefront_slots / 64);
            2: send(LOAD, w, (chained ? 100 : 250) * reference.wavefront_slots / 64);
            4: send(chained ? LOAD : FENCE, w, 260 * reference.wavefront_slots / 64);
            default: send(step == 5 ? RELEASE : FENCE, w, 0);
          endcase
    end
    wait_idle(8000);
  endtask

  // more waiting requests than park entries
  task automatic test_park_full();
    logic [31:0] value;
    int start_stalled;
    int others;
    int count;
    int delivered;

    phase("park_full: background traffic");
    use_wavefronts(40, 24, 1);
    set_mix(700, 300, 0, 0, 0);
    latency_low = 20;
    latency_high = 40;
    rate_percent = 30;
    generate_enable = 1'b1;
    wait_cycles(200);

    for (int round = 0; round < 3; round++) begin
      int w = 10 + round;
      string cause;
      cause = round == 0 ? "an acquire" : round == 1 ? "its quota" : "a fifth epoch";
      phase($sformatf("park_full: wavefront %0d waits on %s", w, cause));
      if (round == 1)
        set_quota(w, 1);
      generate_enable = 1'b0;
      wait_sent();
      send(round == 0 ? ACQUIRE : LOAD, w, HELD);
      if (round == 2)
        for (int index = 0; index < 3; index++)
          send(FENCE, w, 0);
      send(round == 2 ? FENCE : LOAD, w, 10);
      send(STORE, w, 10);
      wait_sent();
      others = 0;
      for (int index = 0; index < 24; index++)
        others -= reference.handshaken[40 + index];
      generate_enable = 1'b1;
      wait_cycles(60);
      generate_enable = 1'b0;
      wait_sent();
      start_stalled = stalled;
      send(LOAD, w, 10);
      send(STORE, w, 10);
      send(LOAD, w, 10);
      send(LOAD, w, 10);
      for (int index = 0; index < 6; index++)
        send(LOAD, 30 + index, 10);
      wait_cycles(100);
      for (int index = 0; index < 24; index++)
        others += reference.handshaken[40 + index];
      checks++;
      if (others == 0)
        fail("no other wavefront issued while entries were parked");
      checks++;
      if (stalled - start_stalled < 50)
        fail($sformatf("req_ready fell for only %0d cycles with the park queue full", stalled - start_stalled));
      release_held();
      wait_wavefront(w, 800);
      generate_enable = 1'b1;
      if (round == 1)
        set_quota(w, 0);
    end

    // Four loads park behind a held acquire and a fifth waits at the intake head, with loads of other wavefronts
    // behind it. Each round puts one load of wavefront 20 at a different place among the five, so that the waiting
    // load meets the pool in several states.
    phase("park_full: loads of other wavefronts pass a fifth waiting request");
    generate_enable = 1'b0;
    wait_sent();
    for (int between = 0; between < 5; between++) begin
      logic [47:0] passing[$];
      int start;
      int sent;
      send(ACQUIRE, 14, HELD);
      for (int index = 0; index < 5; index++) begin
        if (index == between)
          send(LOAD, 20, 10);
        send(LOAD, 14, 10);
      end
      for (int index = 0; index < 6; index++) begin
        send(LOAD, 24 + index, 10);
        passing.push_back(last_address());
      end
      start = cycle;
      do begin
        @(posedge clk);
        sent = 0;
        foreach (passing[index])
          if (reference.issued_at.exists(passing[index]))
            sent++;
      end while (sent < passing.size() && cycle - start < 300);
      checks++;
      if (sent < passing.size())
        fail($sformatf("%0d of %0d loads of other wavefronts sent behind a fifth waiting request in %0d cycles", sent,
                       passing.size(), cycle - start));
      else
        $display("loads of other wavefronts sent within %0d cycles, with a load of wavefront 20 before load %0d of wavefront 14",
                 cycle - start, between + 1);
      release_held();
      wait_wavefront(14, 800);
    end
    generate_enable = 1'b1;

    phase("park_full: every store ID held");
    stop_traffic();
    wait_idle(2000);
    count = reference.stores_handshaken;
    for (int index = 0; index < 136; index++)
      send(STORE, 50 + index % 8, HELD);
    send(LOAD, 60, 10);
    start_stalled = stalled;
    wait_cycles(300);
    expect_equal("stores sent with every store ID held", reference.stores_handshaken - count, 128);
    checks++;
    if (stalled - start_stalled < 100)
      fail($sformatf("req_ready fell for only %0d cycles with no store ID free", stalled - start_stalled));
    release_held();
    wait_idle(2000);

    phase("park_full: every load ID held");
    count = reference.loads_handshaken;
    for (int index = 0; index < 520; index++)
      send(LOAD, 70 + index % 16, HELD);
    send(STORE, 90, 10);
    wait_cycles(800);
    start_stalled = stalled;
    wait_cycles(100);
    expect_equal("loads sent with every load ID held", reference.loads_handshaken - count, 512);
    checks++;
    if (stalled - start_stalled < 100)
      fail($sformatf("req_ready fell for only %0d cycles with no load ID free", stalled - start_stalled));
    release_held();
    wait_idle(3000);

    // The block holds the credits granted before the stop, so the loads answered beyond 512 are those it could deliver.
    phase("park_full: every line waits in the return buffer");
    credit_stop = 1'b1;
    count = reference.loads_handshaken;
    delivered = reference.lines_delivered;
    for (int index = 0; index < 600; index++)
      send(LOAD, 70 + index % 16, 5);
    wait_cycles(900);
    start_stalled = stalled;
    wait_cycles(100);
    expect_equal("loads sent with no credit", reference.loads_handshaken - count, 512 + reference.lines_delivered - delivered);
    checks++;
    if (stalled - start_stalled < 100)
      fail($sformatf("req_ready fell for only %0d cycles with every line waiting for a credit", stalled - start_stalled));
    cfg_read_register(128, value);
    expect_equal("loads_outstanding with every line waiting", value, 512);

    // A slow receiver keeps the buffer full, so each write lands on a line freed by the last reads as they go round.
    phase("park_full: a full return buffer drained by a slow receiver");
    use_wavefronts(70, 16, 1);
    set_mix(1000, 0, 0, 0, 0);
    latency_low = 5;
    latency_high = 12;
    rate_percent = 100;
    credit_every = 3;
    credit_stop = 1'b0;
    generate_enable = 1'b1;
    wait_cycles(1600);
    stop_traffic();
    credit_every = 1;
    wait_idle(3000);
  endtask

  // random fabric timing and error responses
  task automatic test_axi_random();
    logic [31:0] value;
    int start_cycle;
    int start_stalled;
    int load_errors;
    int store_errors;

    phase("axi_random: random readies, reordered responses and errors");
    use_wavefronts(0, 48, 1);
    set_mix(560, 300, 50, 40, 30);
    latency_low = 1;
    latency_high = 80;
    error_permille = 100;
    missing_last_permille = 30;
    fabric.ar_ready_percent = 60;
    fabric.aw_ready_percent = 45;
    fabric.w_ready_percent = 55;
    fabric.response_percent = 70;
    generate_enable = 1'b1;
    wait_cycles(2500);
    fabric.ar_ready_percent = 15;
    fabric.aw_ready_percent = 90;
    fabric.w_ready_percent = 20;
    wait_cycles(1500);
    stop_traffic();
    wait_idle(4000);

    phase("axi_random: error counters");
    load_errors = reference.load_errors;
    store_errors = reference.store_errors;
    cfg_read_register(131, value);
    expect_equal("load_errors", value, load_errors);
    cfg_read_register(132, value);
    expect_equal("store_errors", value, store_errors);
    checks++;
    if (load_errors == 0 || store_errors == 0)
      fail("no error responses were counted");
    cfg_write_register(131, 32'h1);
    cfg_write_register(132, 32'h0);
    cfg_read_register(131, value);
    expect_equal("load_errors after clearing", value, 0);
    cfg_read_register(132, value);
    expect_equal("store_errors after clearing", value, 0);

    phase("axi_random: full rate with every ready high");
    fabric.ar_ready_percent = 100;
    fabric.aw_ready_percent = 100;
    fabric.w_ready_percent = 100;
    fabric.response_percent = 100;
    set_mix(600, 400, 0, 0, 0);
    error_permille = 0;
    missing_last_permille = 0;
    latency_low = 10;
    latency_high = 60;
    generate_enable = 1'b1;
    wait_cycles(500);
    start_cycle = cycle;
    start_stalled = stalled;
    wait_cycles(2000);
    $display("full-rate window: %0d requests in %0d cycles", 2000 - (stalled - start_stalled), cycle - start_cycle);
    expect_equal("cycles with req_ready low at full rate", stalled - start_stalled, 0);
    stop_traffic();
  endtask

  // one slow line inside a stream with credits every second cycle
  task automatic test_fairness();
    phase("fairness: stream with credits every second cycle");
    receiver_capacity = 63;
    owed += 31;
    credit_every = 2;
    use_wavefronts(0, 32, 1);
    set_mix(1000, 0, 0, 0, 0);
    latency_low = 30;
    latency_high = 50;
    generate_enable = 1'b1;
    wait_cycles(600);

    phase("fairness: one load with a latency of 400 cycles");
    send(LOAD, 33, 400);
    wait_cycles(1200);
    send(LOAD, 34, 600);
    send(LOAD, 35, 2);
    wait_cycles(4000);
    stop_traffic();
    wait_idle(3000);
    $display("longest wait: %0d deliveries", reference.worst_delivery_wait);
    credit_every = 1;
  endtask

  // every slot busy while another wavefront waits for one
  task automatic test_slots();
    logic [31:0] value;
    logic [47:0] store_address[3];
    logic [47:0] last_store;
    int slots = reference.wavefront_slots;
    int send_cycle;
    int start_stalled;
    int first_stall = -1;

    phase($sformatf("slots: %0d wavefronts keep every slot busy", slots));
    use_wavefronts(0, slots, 1);
    round_robin = 1'b1;
    set_mix(1000, 0, 0, 0, 0);
    latency_low = 200;
    latency_high = 250;
    generate_enable = 1'b1;
    wait_cycles(400);
    cfg_read_register(130, value);
    expect_equal("slots_in_use with every slot busy", value, slots);

    phase("slots: stores of wavefronts 120 to 122 wait for slots");
    generate_enable = 1'b0;
    for (int index = 0; index < 3; index++) begin
      send(STORE, 120 + index, 20);
      store_address[index] = last_address();
    end
    send_cycle = cycle;
    start_stalled = stalled;
    generate_enable = 1'b1;
    // bound the wait by two 256-cycle slot waits, the longest latency of the loads that hold the slots, and pipeline margin
    while (!(reference.issued_at.exists(store_address[0]) && reference.issued_at.exists(store_address[1])
             && reference.issued_at.exists(store_address[2])) && cycle - send_cycle < 2 * (256 + latency_high + 64)) begin
      if (first_stall < 0 && stalled != start_stalled)
        first_stall = cycle;
      @(posedge clk);
    end
    for (int index = 0; index < 3; index++) begin
      checks++;
      if (!reference.issued_at.exists(store_address[index]))
        fail($sformatf("store of wavefront %0d not issued within %0d cycles", 120 + index, 2 * (256 + latency_high + 64)));
      else
        $display("store of wavefront %0d issued %0d cycles after it was offered", 120 + index,
                 reference.issued_at[store_address[index]] - send_cycle);
    end
    // Allow the pipeline from acceptance to the park queue and the registered req_ready beyond the 256 cycles.
    checks++;
    if (first_stall < 0)
      fail("intake never stopped for the stores that waited for slots");
    else if (first_stall - accepted_at[store_address[0]] < 256)
      fail($sformatf("intake stopped %0d cycles after the first store was accepted, before its 256-cycle slot wait",
                     first_stall - accepted_at[store_address[0]]));
    else if (first_stall - accepted_at[store_address[0]] > 256 + 12)
      fail($sformatf("intake stopped %0d cycles after the first store was accepted, more than 12 beyond its 256-cycle slot wait",
                     first_stall - accepted_at[store_address[0]]));
    else
      $display("intake stopped %0d cycles after the first store was accepted", first_stall - accepted_at[store_address[0]]);

    phase("slots: wavefront 124 waits for a slot with requests behind it");
    send(STORE, 124, 20);
    send(FENCE, 124, 0);
    send(LOAD, 124, 100);
    send(FENCE, 124, 0);
    send(LOAD, 124, 30);
    send(STORE, 124, 30);
    last_store = last_address();
    send_cycle = cycle;
    while (!reference.completed_at.exists(last_store) || reference.open_requests[124] > 0) begin
      if (cycle - send_cycle > 2000) begin
        fail("requests of wavefront 124 still open after 2000 cycles");
        break;
      end
      @(posedge clk);
    end
    stop_traffic();
    round_robin = 1'b0;
    wait_idle(2000);

    phase("slots: 100 wavefronts share the slots");
    reference.release_bound = 1500;
    use_wavefronts(1, 100, 3);
    set_mix(600, 250, 50, 40, 30);
    latency_low = 5;
    latency_high = 60;
    generate_enable = 1'b1;
    wait_cycles(2500);
    stop_traffic();
  endtask

  // every register and the handshake
  task automatic test_registers();
    logic [31:0] value;
    int delivered_before;

    phase("registers: parameters and unmapped addresses");
    cfg_read_register(133, value);
    for (int address = 134; address < 256; address++)
      cfg_read_register(address, value);

    phase("registers: all 128 quotas");
    for (int w = 0; w < 128; w++)
      cfg_write_register(w, {next_random()} ^ 32'(w * 13 + 5));
    for (int w = 0; w < 128; w++)
      cfg_read_register(w, value);

    phase("registers: writes to read-only and unmapped addresses");
    for (int address = 128; address < 256; address++)
      if (address != 131 && address != 132)
        cfg_write_register(address, next_random());
    for (int w = 0; w < 128; w++)
      cfg_read_register(w, value);
    for (int w = 0; w < 128; w++)
      cfg_write_register(w, 0);
    for (int address = 128; address < 134; address++)
      cfg_read_register(address, value);

    phase("registers: status counts with responses held");
    credit_stop = 1'b1;
    for (int index = 0; index < 40; index++)
      send(LOAD, 100, 5);
    wait_answered(1000);
    delivered_before = reference.lines_delivered;
    for (int index = 0; index < 12; index++)
      send(LOAD, 20 + index % 5, HELD);
    for (int index = 0; index < 7; index++)
      send(STORE, 23 + index % 3, HELD);
    wait_sent();
    wait_cycles(50);
    cfg_read_register(128, value);
    expect_equal("loads_outstanding", value, 40 - delivered_before + 12);
    cfg_read_register(129, value);
    expect_equal("stores_outstanding", value, 7);
    cfg_read_register(130, value);
    expect_equal("slots_in_use", value, 6);
    release_held();
    wait_cycles(100);
    cfg_read_register(128, value);
    expect_equal("loads_outstanding with lines waiting for credits", value, 40 - delivered_before + 12);
    cfg_read_register(129, value);
    expect_equal("stores_outstanding after the responses", value, 0);
    cfg_read_register(130, value);
    expect_equal("slots_in_use after the responses", value, 0);
    credit_stop = 1'b0;
    wait_idle(1000);
    cfg_read_register(128, value);
    expect_equal("loads_outstanding after delivery", value, 0);

    phase("registers: status counts read under traffic");
    use_wavefronts(40, 24, 1);
    set_mix(550, 350, 40, 30, 30);
    latency_low = 5;
    latency_high = 80;
    generate_enable = 1'b1;
    for (int index = 0; index < 150; index++)
      cfg_read_register(128 + index % 3, value);
    stop_traffic();
    wait_idle(2000);

    phase("registers: error counters");
    for (int index = 0; index < 20; index++)
      send(LOAD, 30 + index % 4, 10, SLVERR);
    for (int index = 0; index < 5; index++)
      send(LOAD, 30, 10, DECERR);
    for (int index = 0; index < 3; index++)
      send(LOAD, 31, 10, OKAY, 1'b1);
    for (int index = 0; index < 10; index++)
      send(LOAD, 32, 10);
    for (int index = 0; index < 6; index++)
      send(STORE, 33, 10, SLVERR);
    for (int index = 0; index < 4; index++)
      send(STORE, 34, 10, DECERR);
    for (int index = 0; index < 5; index++)
      send(STORE, 34, 10);
    wait_idle(1000);
    cfg_read_register(131, value);
    expect_equal("load_errors", value, 28);
    cfg_read_register(132, value);
    expect_equal("store_errors", value, 10);
    cfg_write_register(131, 32'hFFFF_FFFF);
    cfg_read_register(131, value);
    expect_equal("load_errors after clearing", value, 0);
    cfg_read_register(132, value);
    expect_equal("store_errors after clearing load_errors", value, 10);
    cfg_write_register(132, 32'h0);
    cfg_read_register(132, value);
    expect_equal("store_errors after clearing", value, 0);

    // 65,536 errors of each kind take about 131,000 cycles, so this step runs only on request
    if ($test$plusargs("saturate")) begin
      phase("registers: saturating error counters");
      use_wavefronts(0, 32, 1);
      set_mix(500, 500, 0, 0, 0);
      error_permille = 1000;
      latency_low = 5;
      latency_high = 20;
      watchdog_cycles = 400000;
      generate_enable = 1'b1;
      while (reference.load_errors < 65535 || reference.store_errors < 65535)
        @(posedge clk);
      wait_cycles(200);
      stop_traffic();
      wait_idle(2000);
      cfg_read_register(131, value);
      expect_equal("load_errors after more than 65,535 errors", value, 65535);
      cfg_read_register(132, value);
      expect_equal("store_errors after more than 65,535 errors", value, 65535);
    end
  endtask

  // context writes meeting reads of their row
  task automatic test_collision();
    phase("collision: full-rate loads with immediate responses");
    receiver_capacity = 63;
    owed += 31;
    use_wavefronts(3, 48, 5);
    set_mix(900, 50, 0, 0, 50);
    latency_low = 0;
    latency_high = 2;
    generate_enable = 1'b1;
    wait_cycles(2000);

    phase("collision: loads only, one-cycle responses");
    set_mix(1000, 0, 0, 0, 0);
    latency_low = 0;
    latency_high = 0;
    wait_cycles(2000);
    stop_traffic();
  endtask

  // slot given back while a completion waits for the release port
  task automatic case_release_slot_reuse();
    int slots = reference.wavefront_slots;
    int first_releases = reference.releases_seen;
    int earliest_drain = -1;
    logic [47:0] third_fence[$];
    logic [47:0] load_address;

    phase($sformatf("murphi_cases: release_slot_reuse, wavefronts 0 to %0d hold every slot", slots - 1));
    for (int w = 0; w < slots; w++) begin
      send(STORE, w, HELD);
      for (int index = 0; index < 3; index++)
        send(FENCE, w, 0);
      third_fence.push_back(last_address());
    end
    wait_sent();
    send(LOAD, slots, 1);
    load_address = last_address();
    wait_sent();
    wait_cycles(40);
    checks++;
    if (reference.issued_at.exists(load_address))
      fail($sformatf("load of wavefront %0d sent while every slot is held", slots));

    phase("murphi_cases: release_slot_reuse, B responses build a release backlog");
    release_held();
    wait_idle(3000);
    foreach (third_fence[w])
      if (reference.completed_at.exists(third_fence[w]))
        if (earliest_drain < 0 || reference.completed_at[third_fence[w]] < earliest_drain)
          earliest_drain = reference.completed_at[third_fence[w]];
    expect_equal("fences reported", reference.releases_seen - first_releases, 3 * slots);
    checks++;
    if (!reference.issued_at.exists(load_address))
      fail($sformatf("load of wavefront %0d never sent", slots));
    else if (earliest_drain < 0 || reference.issued_at[load_address] <= earliest_drain)
      fail($sformatf("load of wavefront %0d sent at cycle %0d, before any wavefront reported its third fence (cycle %0d)", slots,
                     reference.issued_at[load_address], earliest_drain));
    else
      $display("load of wavefront %0d sent at cycle %0d, first slot drained at cycle %0d", slots, reference.issued_at[load_address],
               earliest_drain);
  endtask

  // four completed boundaries waiting in one slot, oldest epoch equal to current
  task automatic case_release_order_four_boundaries();
    int slots = reference.wavefront_slots;
    int first_releases;
    int first_writes;
    int waiting_slots;
    logic [47:0] fence_address;

    phase($sformatf("murphi_cases: release_order_four_boundaries, wavefronts 1 to %0d open three fences each", slots - 1));
    for (int w = 1; w < slots; w++) begin
      send(STORE, w, HELD);
      for (int index = 0; index < 3; index++)
        send(FENCE, w, 0);
    end
    wait_sent();
    wait_cycles(20);
    first_releases = reference.releases_seen;
    first_writes = fabric.writes_answered;

    phase("murphi_cases: release_order_four_boundaries, fence of wavefront 0 behind the backlog");
    release_held();
    while (fabric.writes_answered - first_writes < slots - 1)
      @(posedge clk);
    send(FENCE, 0, 0);
    fence_address = last_address();
    while (!reference.completed_at.exists(fence_address))
      @(posedge clk);

    // Send the next four while most slots still hold a completion, so that the round-robin pick comes back to this slot
    // only after all four have retired.
    waiting_slots = 0;
    for (int w = 1; w < slots; w++)
      if (reference.fences_open[w] > 0)
        waiting_slots++;
    $display("fence of wavefront 0 reported at cycle %0d with %0d other slots holding completions", cycle, waiting_slots);
    checks++;
    if (waiting_slots < 32)
      fail($sformatf("only %0d slots hold completions, too few for the case", waiting_slots));
    send(RELEASE, 0, 0);
    for (int index = 0; index < 3; index++)
      send(FENCE, 0, 0);
    wait_idle(3000);
    expect_equal("fences and releases reported", reference.releases_seen - first_releases, 3 * (slots - 1) + 5);
  endtask

  // counterexamples of the ordering models
  task automatic test_murphi_cases();
    case_release_slot_reuse();
    case_release_order_four_boundaries();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    fabric.random_state = 32'h1234_5678 ^ (seed * 32'h85EB_CA6B);
    $display("PHASE %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    // rst_n starts low, so a request of 0 holds it low for two edges
    if (test_name == "reset") begin
      reset_request = 0;
      receiver_capacity = 1;
    end

    while (!rst_n_next)
      @(posedge clk);
    wait_cycles(8);
    phase("reset released");
    begin
      logic [31:0] slots;
      cfg_read_register(133, slots);
      $display("WAVEFRONT_SLOTS reads %0d", slots);
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "ordering": test_ordering();
      "park_full": test_park_full();
      "axi_random": test_axi_random();
      "fairness": test_fairness();
      "slots": test_slots();
      "registers": test_registers();
      "collision": test_collision();
      "murphi_cases": test_murphi_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    phase("final drain");
    stop_traffic();
    release_held();
    wait_idle(5000);
    reference.final_check();

    phase("final drain: every ID and slot given back");
    wait_cycles(100);
    begin
      logic [31:0] value;
      cfg_read_register(128, value);
      expect_equal("loads_outstanding when idle", value, 0);
      cfg_read_register(129, value);
      expect_equal("stores_outstanding when idle", value, 0);
      cfg_read_register(130, value);
      expect_equal("slots_in_use when idle", value, 0);
    end
    verdict();
  end

endmodule
