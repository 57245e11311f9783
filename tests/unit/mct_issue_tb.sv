// Issue unit and scoreboard unit test

module mct_issue_tb;

  import mct_pkg::*;

  localparam int SLOTS = 64;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic clk = 1'b0;
  logic reset_logic_q;
  logic reset_port;
  logic scan_enable = 1'b0;

  // coalescer request
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_opcode;
  logic [47:0]  req_address;
  logic [6:0]   req_wavefront;
  logic [15:0]  req_dest;
  logic [511:0] req_data;
  logic [63:0]  req_strobe;

  // northbound request bus
  logic         issue_valid_q;
  logic         issue_store_q;
  logic         issue_acquire_q;
  logic [8:0]   issue_id_q;
  logic [47:0]  issue_address_q;
  logic [511:0] issue_data_q;
  logic [63:0]  issue_strobe_q;
  logic [6:0]   issue_wavefront_q;
  logic [1:0]   issue_epoch_q;
  logic [15:0]  issue_dest_q;

  // north side
  logic         ar_credit_q;
  logic         aw_credit_q;
  logic         w_credit_q;
  logic         load_free_valid_q;
  logic [8:0]   load_free_id_q;
  logic         store_free_valid_q;
  logic [6:0]   store_free_id_q;
  logic         r_token_valid_q;
  logic [SLOT_BITS-1:0] r_token_slot;
  logic [1:0]   r_token_epoch;
  logic         r_token_acquire;
  logic         b_token_valid_q;
  logic [SLOT_BITS-1:0] b_token_slot_q;
  logic [1:0]   b_token_epoch_q;

  // between issue unit and scoreboard
  logic                                 token_valid_q;
  logic [SLOT_BITS-1:0]                 token_slot_q;
  logic [1:0]                           token_kind_q;
  logic [1:0]                           token_epoch_q;
  logic                                 token_allocate_q;
  logic [6:0]                           token_wavefront_q;
  logic [SLOTS-1:0][9:0]                slot_total_q;
  logic [SLOTS-1:0]                     slot_epoch_full_q;
  logic [SLOTS-1:0]                     slot_idle_q;
  logic [SLOTS-1:0][6:0]                slot_wavefront_q;
  logic                                 hold_clear_valid;
  logic [SLOT_BITS-1:0]                 hold_clear_slot;

  // quotas and status
  logic [WAVEFRONTS-1:0][9:0] quota_q;
  logic                       quota_write_valid_q;
  logic [6:0]                 quota_write_wavefront_q;
  logic [9:0]                 quota_write_data_q;
  logic [9:0]                 loads_outstanding;
  logic [7:0]                 stores_outstanding;
  logic [6:0]                 slots_in_use;

  // release port
  logic       release_valid;
  logic [6:0] release_wavefront;
  logic       release_kind;

  mct_issue #(
    .WAVEFRONT_SLOTS(SLOTS)
  ) dut (
    .*
  );

  mct_scoreboard #(
    .WAVEFRONT_SLOTS(SLOTS)
  ) scoreboard (
    .*
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // count the cycles in which an offered request is refused
  always @(posedge clk) begin
    if (!reset_port && req_valid && !req_ready) begin
      stalls <= stalls + 1;
    end
  end

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  typedef struct {
    logic [2:0]   opcode;
    int           serial;
    int           wavefront;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           latency;
  } request_t;

  typedef struct {
    int   serial;
    int   wavefront;
    int   epoch;
    logic store;
    logic acquire;
    int   id;
    int   slot;
    int   ready_cycle;
  } access_t;

  // stimulus and reference
  request_t stimulus[$];
  request_t expected[WAVEFRONTS][$];
  int       next_serial = 1;
  int       accepted = 0;
  int       issued = 0;
  int       issued_epoch[WAVEFRONTS];
  int       epoch_offset[WAVEFRONTS];
  int       outstanding[WAVEFRONTS];
  int       acquire_open[WAVEFRONTS];
  int       quota_now[WAVEFRONTS];
  int       quota_from_cycle[WAVEFRONTS];
  int       quota_before[WAVEFRONTS];
  logic     boundary_kind[WAVEFRONTS][$];
  int       boundary_accesses[WAVEFRONTS][$];
  int       answered_before[WAVEFRONTS];
  int       answered[WAVEFRONTS];
  int       issued_accesses[WAVEFRONTS];
  int       releases = 0;
  int       boundaries_past_acquire = 0;
  int       issued_serials[int];
  bit       load_id_used[LOAD_IDS];
  bit       store_id_used[STORE_IDS];
  int       last_load_cycle = -10;
  int       last_load_bank = 0;
  int       bank_alternations = 0;
  bit       saw_ready_low_starving = 1'b0;
  int       stalls = 0;
  int       default_latency_low = 20;
  int       default_latency_high = 40;
  int       queue_drain_percent = 100;

  access_t fabric_loads[$];
  access_t fabric_stores[$];
  int      load_frees[$];
  int      ar_queue = 0;
  int      aw_queue = 0;
  int      w_queue = 0;

  function automatic request_t make(logic [2:0] opcode, int wavefront, int latency);
    request_t request;
    request.opcode = opcode;
    request.serial = next_serial++;
    request.wavefront = wavefront;
    request.dest = 16'($urandom);
    request.data = {16{$urandom}};
    request.strobe = {$urandom, $urandom};
    request.latency = latency;
    return request;
  endfunction

  function automatic int random_latency();
    return $urandom_range(default_latency_high, default_latency_low);
  endfunction

  // sample the request handshake
  logic transfer_q = 1'b0;

  always @(posedge clk) begin
    transfer_q <= req_valid && req_ready;
  end

  // record each accepted request and offer the next one
  always @(negedge clk) begin
    if (transfer_q) begin
      request_t request;
      request = stimulus.pop_front();
      accepted++;
      if (request.opcode <= OPCODE_ACQUIRE) begin
        expected[request.wavefront].push_back(request);
      end
      req_valid = 1'b0;
    end
    if (!reset_port && !req_valid && stimulus.size() != 0) begin
      request_t request;
      request = stimulus[0];
      req_valid = 1'b1;
      req_opcode = request.opcode;
      req_address = {10'd0, 32'(request.serial), 6'd0};
      req_wavefront = 7'(request.wavefront);
      req_dest = request.dest;
      req_data = request.data;
      req_strobe = request.strobe;
    end
  end

  // check each decision against the reference
  always @(negedge clk) begin
    if (!reset_logic_q && token_valid_q) begin
      int       wavefront;
      request_t request;
      wavefront = int'(token_wavefront_q);
      issued++;
      if (expected[wavefront].size() == 0) begin
        fail($sformatf("wavefront %0d issued without a request", wavefront));
      end else begin
        request = expected[wavefront].pop_front();
        issued_serials[request.serial] = cycle;
        if (token_allocate_q) begin
          epoch_offset[wavefront] = (int'(token_epoch_q) - issued_epoch[wavefront]) & 3;
        end
        // a fence or release may pass its wavefront's open acquire, an access may not
        if (acquire_open[wavefront] != 0) begin
          if (request.opcode == OPCODE_FENCE || request.opcode == OPCODE_RELEASE) begin
            boundaries_past_acquire++;
          end else begin
            fail($sformatf("wavefront %0d issued serial %0d while its acquire is open", wavefront, request.serial));
          end
        end
        if (request.opcode == OPCODE_FENCE || request.opcode == OPCODE_RELEASE) begin
          if (token_kind_q != ((request.opcode == OPCODE_FENCE) ? TOKEN_FENCE : TOKEN_RELEASE)) begin
            fail($sformatf("serial %0d issued with token kind %0d", request.serial, token_kind_q));
          end
          if (issue_valid_q) begin
            fail("fence sent north");
          end
          boundary_kind[wavefront].push_back(request.opcode == OPCODE_RELEASE);
          boundary_accesses[wavefront].push_back(issued_accesses[wavefront]);
          issued_epoch[wavefront]++;
        end else begin
          access_t access;
          if (token_kind_q != TOKEN_ACCESS || !issue_valid_q) begin
            fail($sformatf("serial %0d not issued as an access", request.serial));
          end
          if (issue_address_q != {10'd0, 32'(request.serial), 6'd0}) begin
            fail($sformatf("serial %0d expected on wavefront %0d, address %h seen", request.serial, wavefront,
                           issue_address_q));
          end
          // the epoch numbers of a wavefront start where its slot left them
          if (int'(issue_epoch_q) != ((issued_epoch[wavefront] + epoch_offset[wavefront]) & 3)) begin
            fail($sformatf("serial %0d epoch %0d, expected %0d", request.serial, issue_epoch_q,
                           (issued_epoch[wavefront] + epoch_offset[wavefront]) & 3));
          end
          if (issue_store_q != (request.opcode == OPCODE_STORE)
              || issue_acquire_q != (request.opcode == OPCODE_ACQUIRE)
              || int'(issue_wavefront_q) != wavefront) begin
            fail($sformatf("serial %0d fields wrong", request.serial));
          end
          if (request.opcode == OPCODE_STORE && (issue_data_q != request.data || issue_strobe_q != request.strobe)) begin
            fail($sformatf("serial %0d store data wrong", request.serial));
          end
          if (request.opcode != OPCODE_STORE && issue_dest_q != request.dest) begin
            fail($sformatf("serial %0d destination wrong", request.serial));
          end
          if (quota_now[wavefront] != 0 && cycle > quota_from_cycle[wavefront]
              && outstanding[wavefront] >= quota_now[wavefront]) begin
            fail($sformatf("wavefront %0d issued with %0d outstanding, quota %0d", wavefront,
                           outstanding[wavefront], quota_now[wavefront]));
          end
          access.serial = request.serial;
          access.wavefront = wavefront;
          access.epoch = int'(issue_epoch_q);
          access.store = issue_store_q;
          access.acquire = issue_acquire_q;
          access.id = int'(issue_id_q);
          access.slot = int'(token_slot_q);
          access.ready_cycle = cycle + request.latency;
          outstanding[wavefront]++;
          issued_accesses[wavefront]++;
          if (issue_store_q) begin
            if (issue_id_q[8:7] != 2'b00 || store_id_used[issue_id_q[6:0]]) begin
              fail($sformatf("store ID %0d reused", issue_id_q));
            end
            store_id_used[issue_id_q[6:0]] = 1'b1;
            fabric_stores.push_back(access);
            aw_queue++;
            w_queue++;
          end else begin
            if (load_id_used[issue_id_q]) begin
              fail($sformatf("load ID %0d reused", issue_id_q));
            end
            load_id_used[issue_id_q] = 1'b1;
            if (last_load_cycle == cycle - 1) begin
              if (int'(issue_id_q[8]) == last_load_bank) begin
                fail("back-to-back loads from one bank");
              end
              bank_alternations++;
            end
            last_load_cycle = cycle;
            last_load_bank = int'(issue_id_q[8]);
            if (issue_acquire_q) begin
              acquire_open[wavefront]++;
            end
            fabric_loads.push_back(access);
            ar_queue++;
          end
          if (ar_queue > QUEUE_DEPTH || aw_queue > QUEUE_DEPTH || w_queue > QUEUE_DEPTH) begin
            fail("AXI queue overrun");
          end
        end
      end
    end else if (!reset_logic_q && issue_valid_q) begin
      fail("northbound request without a token");
    end
  end

  // drain the AXI queues and answer from the fabric
  always @(negedge clk) begin
    ar_credit_q = 1'b0;
    aw_credit_q = 1'b0;
    w_credit_q = 1'b0;
    r_token_valid_q = 1'b0;
    b_token_valid_q = 1'b0;
    load_free_valid_q = 1'b0;
    store_free_valid_q = 1'b0;
    if (!reset_logic_q) begin
      if (ar_queue != 0 && $urandom_range(99) < queue_drain_percent) begin
        ar_queue--;
        ar_credit_q = 1'b1;
      end
      if (aw_queue != 0 && $urandom_range(99) < queue_drain_percent) begin
        aw_queue--;
        aw_credit_q = 1'b1;
      end
      if (w_queue != 0 && $urandom_range(99) < queue_drain_percent) begin
        w_queue--;
        w_credit_q = 1'b1;
      end
      for (int index = 0; index < fabric_loads.size(); index++) begin
        if (fabric_loads[index].ready_cycle <= cycle) begin
          access_t access;
          access = fabric_loads[index];
          fabric_loads.delete(index);
          r_token_valid_q = 1'b1;
          r_token_slot = SLOT_BITS'(access.slot);
          r_token_epoch = 2'(access.epoch);
          r_token_acquire = access.acquire;
          answer(access);
          load_frees.push_back(access.id);
          break;
        end
      end
      for (int index = 0; index < fabric_stores.size(); index++) begin
        if (fabric_stores[index].ready_cycle <= cycle) begin
          access_t access;
          access = fabric_stores[index];
          fabric_stores.delete(index);
          b_token_valid_q = 1'b1;
          b_token_slot_q = SLOT_BITS'(access.slot);
          b_token_epoch_q = 2'(access.epoch);
          answer(access);
          store_free_valid_q = 1'b1;
          store_free_id_q = 7'(access.id);
          store_id_used[access.id] = 1'b0;
          break;
        end
      end
      if (load_frees.size() > 3) begin
        load_free_valid_q = 1'b1;
        load_free_id_q = 9'(load_frees[0]);
        load_id_used[load_frees[0]] = 1'b0;
        void'(load_frees.pop_front());
      end else if (load_frees.size() != 0 && $urandom_range(3) == 0) begin
        load_free_valid_q = 1'b1;
        load_free_id_q = 9'(load_frees[0]);
        load_id_used[load_frees[0]] = 1'b0;
        void'(load_frees.pop_front());
      end
    end
  end

  function automatic void answer(access_t access);
    outstanding[access.wavefront]--;
    answered[access.wavefront]++;
    if (access.acquire) begin
      acquire_open[access.wavefront]--;
    end
  endfunction

  // check releases in order, after the accesses before them
  always @(negedge clk) begin
    if (!reset_port && release_valid) begin
      int wavefront;
      wavefront = int'(release_wavefront);
      releases++;
      if (boundary_kind[wavefront].size() == 0) begin
        fail($sformatf("release of wavefront %0d without a fence", wavefront));
      end else begin
        logic kind;
        int   before_count;
        kind = boundary_kind[wavefront].pop_front();
        before_count = boundary_accesses[wavefront].pop_front();
        if (kind != release_kind) begin
          fail($sformatf("wavefront %0d release kind %0d, expected %0d", wavefront, release_kind, kind));
        end
        if (answered[wavefront] < before_count) begin
          fail($sformatf("wavefront %0d released before its older accesses were answered", wavefront));
        end
      end
    end
  end

  // watch the intake while a parked request starves
  always @(negedge clk) begin
    if (!reset_port && dut.starving && !req_ready) begin
      saw_ready_low_starving = 1'b1;
    end
  end

  task automatic wait_drained(int limit);
    int start_cycle;
    start_cycle = cycle;
    while (stimulus.size() != 0 || req_valid || pending_requests() != 0 || fabric_loads.size() != 0
           || fabric_stores.size() != 0 || load_frees.size() != 0) begin
      @(negedge clk);
      if (cycle - start_cycle > limit) begin
        fail($sformatf("not drained after %0d cycles, %0d requests waiting", limit, pending_requests()));
        break;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  function automatic int pending_requests();
    int count;
    count = 0;
    for (int wavefront = 0; wavefront < WAVEFRONTS; wavefront++) begin
      count += expected[wavefront].size();
    end
    return count;
  endfunction

  task automatic set_quota(int wavefront, int value);
    @(negedge clk);
    quota_before[wavefront] = quota_now[wavefront];
    quota_q[wavefront] = 10'(value);
    quota_write_valid_q = 1'b1;
    quota_write_wavefront_q = 7'(wavefront);
    quota_write_data_q = 10'(value);
    quota_now[wavefront] = value;
    quota_from_cycle[wavefront] = cycle + 2;
    @(negedge clk);
    quota_write_valid_q = 1'b0;
  endtask

  // full-rate stream of loads and stores
  task automatic test_throughput();
    int start_cycle;
    int start_accepted;
    int start_issued;
    $display("test: sustained issue");
    for (int count = 0; count < 3000; count++) begin
      stimulus.push_back(make((count % 3 == 2) ? OPCODE_STORE : OPCODE_LOAD, count % 40, random_latency()));
    end
    repeat (200) @(negedge clk);
    start_cycle = cycle;
    start_accepted = accepted;
    start_issued = issued;
    repeat (2000) @(negedge clk);
    $display("accepted %0d and issued %0d requests in %0d cycles", accepted - start_accepted,
             issued - start_issued, cycle - start_cycle);
    if (issued - start_issued < 1990) begin
      fail("issue rate below one per cycle");
    end
    wait_drained(2000);
    $display("%0d back-to-back loads alternated banks", bank_alternations);
    $display("test: sustained stores");
    for (int count = 0; count < 600; count++) begin
      stimulus.push_back(make(OPCODE_STORE, count % 30, random_latency()));
    end
    repeat (100) @(negedge clk);
    start_issued = issued;
    repeat (400) @(negedge clk);
    $display("issued %0d stores in 400 cycles", issued - start_issued);
    if (issued - start_issued < 395) begin
      fail("store issue rate below one per cycle");
    end
    wait_drained(2000);
  endtask

  // parked requests cost no intake cycle
  task automatic test_parked_throughput();
    int start_cycle;
    int start_accepted;
    int start_stalls;
    int wavefront;
    $display("test: sustained issue with parked requests");
    set_quota(39, 2);
    wavefront = 0;
    for (int count = 0; count < 3000; count++) begin
      logic [2:0] opcode;
      int         latency;
      if (count % 16 != 1) begin
        wavefront = count % 40;
      end
      opcode = (count % 16 == 0) ? OPCODE_ACQUIRE : ((count % 3 == 2) ? OPCODE_STORE : OPCODE_LOAD);
      latency = (count % 16 == 0) ? 30 : ((wavefront == 39) ? 60 : random_latency());
      stimulus.push_back(make(opcode, wavefront, latency));
    end
    repeat (200) @(negedge clk);
    start_cycle = cycle;
    start_accepted = accepted;
    start_stalls = stalls;
    repeat (2000) @(negedge clk);
    $display("accepted %0d requests in %0d cycles, %0d refused", accepted - start_accepted, cycle - start_cycle,
             stalls - start_stalls);
    if (stalls != start_stalls) begin
      fail("request refused while requests were parked");
    end
    wait_drained(3000);
    set_quota(39, 0);
  endtask

  // acquire holds its own wavefront only
  task automatic test_hold();
    int others;
    int passed;
    $display("test: acquire hold");
    stimulus.push_back(make(OPCODE_ACQUIRE, 5, 150));
    stimulus.push_back(make(OPCODE_LOAD, 5, 20));
    stimulus.push_back(make(OPCODE_STORE, 5, 20));
    stimulus.push_back(make(OPCODE_FENCE, 5, 0));
    stimulus.push_back(make(OPCODE_LOAD, 5, 20));
    for (int count = 0; count < 100; count++) begin
      stimulus.push_back(make(OPCODE_LOAD, 20 + count % 8, random_latency()));
    end
    others = issued;
    wait_drained(1000);
    if (issued - others != 105) begin
      fail($sformatf("%0d of 105 requests issued", issued - others));
    end

    // a fence and a release right behind an acquire issue before its R beat
    passed = boundaries_past_acquire;
    stimulus.push_back(make(OPCODE_ACQUIRE, 6, 150));
    stimulus.push_back(make(OPCODE_FENCE, 6, 0));
    stimulus.push_back(make(OPCODE_RELEASE, 6, 0));
    stimulus.push_back(make(OPCODE_LOAD, 6, 20));
    wait_drained(1000);
    if (boundaries_past_acquire - passed != 2) begin
      fail($sformatf("%0d of 2 boundaries issued while the acquire ahead of them was open",
                     boundaries_past_acquire - passed));
    end
  endtask

  // quota limits one wavefront
  task automatic test_quota();
    $display("test: quota");
    set_quota(7, 2);
    for (int count = 0; count < 8; count++) begin
      stimulus.push_back(make((count % 2 == 0) ? OPCODE_LOAD : OPCODE_STORE, 7, 60));
      stimulus.push_back(make(OPCODE_LOAD, 30 + count % 4, random_latency()));
    end
    wait_drained(2000);
    set_quota(7, 0);
  endtask

  // a fifth epoch waits for the oldest
  task automatic test_fifth_epoch();
    int before_count;
    $display("test: fifth epoch");
    stimulus.push_back(make(OPCODE_LOAD, 9, 120));
    stimulus.push_back(make(OPCODE_FENCE, 9, 0));
    stimulus.push_back(make(OPCODE_RELEASE, 9, 0));
    stimulus.push_back(make(OPCODE_FENCE, 9, 0));
    stimulus.push_back(make(OPCODE_FENCE, 9, 0));
    stimulus.push_back(make(OPCODE_LOAD, 9, 20));
    for (int count = 0; count < 20; count++) begin
      stimulus.push_back(make(OPCODE_STORE, 40 + count % 4, random_latency()));
    end
    repeat (60) @(negedge clk);
    if (expected[9].size() != 2) begin
      fail($sformatf("wavefront 9 has %0d requests waiting, expected 2", expected[9].size()));
    end
    before_count = releases;
    wait_drained(1000);
    if (releases - before_count != 4) begin
      fail($sformatf("%0d releases, expected 4", releases - before_count));
    end
  endtask

  // waiting requests keep the order of their wavefront
  task automatic test_park_order();
    $display("test: park order and park queue full");
    for (int wavefront = 50; wavefront < 53; wavefront++) begin
      stimulus.push_back(make(OPCODE_ACQUIRE, wavefront, 80 + 10 * wavefront));
      for (int count = 0; count < 3; count++) begin
        stimulus.push_back(make(OPCODE_STORE, wavefront, 20));
        stimulus.push_back(make(OPCODE_LOAD, 60 + count, random_latency()));
      end
      stimulus.push_back(make(OPCODE_RELEASE, wavefront, 0));
    end
    stimulus.push_back(make(3'd6, 50, 0));
    stimulus.push_back(make(OPCODE_LOAD, 50, 20));
    wait_drained(3000);
  endtask

  // a wavefront without a slot gets the next slot given back
  task automatic test_starvation();
    int serial;
    int start_cycle;
    $display("test: slot starvation");
    for (int wavefront = 0; wavefront < SLOTS; wavefront++) begin
      stimulus.push_back(make(OPCODE_LOAD, wavefront, 300));
    end
    stimulus.push_back(make(OPCODE_LOAD, 100, 20));
    serial = stimulus[$].serial;
    for (int count = 0; count < 600; count++) begin
      stimulus.push_back(make(OPCODE_LOAD, count % SLOTS, 300));
    end
    start_cycle = cycle;
    while (!issued_serials.exists(serial) && cycle - start_cycle < 3000) begin
      @(negedge clk);
    end
    if (!issued_serials.exists(serial)) begin
      fail("wavefront 100 never got a slot");
    end else begin
      $display("wavefront 100 issued after %0d cycles", cycle - start_cycle);
    end
    if (!saw_ready_low_starving) begin
      fail("intake never stopped for the starving request");
    end
    wait_drained(5000);
  endtask

  // random mix with waits of every kind
  task automatic test_random(int count);
    $display("test: random mix of %0d requests", count);
    queue_drain_percent = 70;
    default_latency_low = 5;
    default_latency_high = 80;
    for (int index = 0; index < count; index++) begin
      int       choice;
      int       wavefront;
      logic [2:0] opcode;
      choice = $urandom_range(99);
      wavefront = $urandom_range(15) + 64;
      if (choice < 40) opcode = OPCODE_LOAD;
      else if (choice < 75) opcode = OPCODE_STORE;
      else if (choice < 83) opcode = OPCODE_FENCE;
      else if (choice < 88) opcode = OPCODE_RELEASE;
      else if (choice < 96) opcode = OPCODE_ACQUIRE;
      else opcode = 3'($urandom_range(7, 5));
      stimulus.push_back(make(opcode, wavefront, random_latency()));
    end
    fork
      while (stimulus.size() > 100) begin
        repeat (300) @(negedge clk);
        set_quota(64 + $urandom_range(15), $urandom_range(4));
      end
    join_none
    wait_drained(count * 20);
    for (int wavefront = 64; wavefront < 80; wavefront++) begin
      set_quota(wavefront, 0);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    quota_q = '0;
    quota_write_valid_q = 1'b0;
    quota_write_wavefront_q = '0;
    quota_write_data_q = '0;
    req_valid = 1'b0;
    req_opcode = '0;
    req_address = '0;
    req_wavefront = '0;
    req_dest = '0;
    req_data = '0;
    req_strobe = '0;
    r_token_slot = '0;
    r_token_epoch = '0;
    r_token_acquire = 1'b0;
    b_token_slot_q = '0;
    b_token_epoch_q = '0;
    load_free_id_q = '0;
    store_free_id_q = '0;
    reset_logic_q = 1'b1;
    reset_port = 1'b1;
    repeat (3) @(negedge clk);
    reset_logic_q = 1'b0;
    @(negedge clk);
    reset_port = 1'b0;

    test_throughput();
    test_parked_throughput();
    test_hold();
    test_quota();
    test_fifth_epoch();
    test_park_order();
    test_starvation();
    test_random(4000);

    for (int wavefront = 0; wavefront < WAVEFRONTS; wavefront++) begin
      if (boundary_kind[wavefront].size() != 0) begin
        fail($sformatf("wavefront %0d has %0d fences not released", wavefront, boundary_kind[wavefront].size()));
      end
    end
    repeat (300) @(negedge clk);
    if (loads_outstanding != 0 || stores_outstanding != 0 || slots_in_use != 0) begin
      fail($sformatf("%0d loads, %0d stores and %0d slots still in use", loads_outstanding, stores_outstanding,
                     slots_in_use));
    end
    $display("%0d requests accepted, %0d issued, %0d releases", accepted, issued, releases);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
