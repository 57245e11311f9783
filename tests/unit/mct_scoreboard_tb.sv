// Scoreboard unit test

module mct_scoreboard_tb;

  import mct_pkg::*;

  localparam int SLOTS = 16;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WAVEFRONT_OFFSET = 100;

  logic                                 clk = 1'b0;
  logic                                 reset_logic_q;
  logic                                 reset_port;
  logic                                 token_valid_q;
  logic [SLOT_BITS-1:0]                 token_slot_q;
  logic [1:0]                           token_kind_q;
  logic [1:0]                           token_epoch_q;
  logic                                 token_allocate_q;
  logic [6:0]                           token_wavefront_q;
  logic                                 r_token_valid_q;
  logic [SLOT_BITS-1:0]                 r_token_slot;
  logic [1:0]                           r_token_epoch;
  logic                                 r_token_acquire;
  logic                                 b_token_valid_q;
  logic [SLOT_BITS-1:0]                 b_token_slot_q;
  logic [1:0]                           b_token_epoch_q;
  logic [SLOTS-1:0][9:0]                slot_total_q;
  logic [SLOTS-1:0]                     slot_epoch_full_q;
  logic [SLOTS-1:0]                     slot_idle_q;
  logic [SLOTS-1:0][6:0]                slot_wavefront_q;
  logic                                 hold_clear_valid;
  logic [SLOT_BITS-1:0]                 hold_clear_slot;
  logic                                 release_valid;
  logic [6:0]                           release_wavefront;
  logic                                 release_kind;

  mct_scoreboard #(
    .WAVEFRONT_SLOTS(SLOTS)
  ) dut (
    .*
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reference state per slot
  int issued_epochs[SLOTS];
  int boundaries[SLOTS];
  int released[SLOTS];
  logic boundary_kind[SLOTS][$];
  int outstanding[SLOTS][int];
  int last_release_cycle[SLOTS];

  // releases seen by the checker
  int release_count = 0;
  int release_log_wavefront[$];
  int release_log_kind[$];

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // check each release against the reference
  always @(posedge clk) begin
    if (!reset_port && release_valid) begin
      int slot;
      int epoch;
      slot = int'(release_wavefront) - WAVEFRONT_OFFSET;
      release_count++;
      release_log_wavefront.push_back(int'(release_wavefront));
      release_log_kind.push_back(int'(release_kind));
      if (slot < 0 || slot >= SLOTS) begin
        fail($sformatf("release of unknown wavefront %0d", release_wavefront));
      end else if (released[slot] >= boundaries[slot]) begin
        fail($sformatf("release of slot %0d without an open boundary", slot));
      end else begin
        epoch = released[slot];
        if (release_kind != boundary_kind[slot][epoch]) begin
          fail($sformatf("slot %0d boundary %0d kind %0d, expected %0d", slot, epoch, release_kind,
                         boundary_kind[slot][epoch]));
        end
        for (int e = 0; e <= epoch; e++) begin
          if (outstanding[slot].exists(e) && outstanding[slot][e] != 0) begin
            fail($sformatf("slot %0d boundary %0d released with epoch %0d outstanding", slot, epoch, e));
          end
        end
        released[slot]++;
      end
    end
  end

  // drive one issue token for the next edge
  task automatic issue(int slot, logic [1:0] kind);
    token_valid_q = 1'b1;
    token_slot_q = SLOT_BITS'(slot);
    token_kind_q = kind;
    token_epoch_q = 2'(issued_epochs[slot]);
    token_allocate_q = 1'b1;
    token_wavefront_q = 7'(slot + WAVEFRONT_OFFSET);
    if (kind == TOKEN_ACCESS) begin
      if (!outstanding[slot].exists(issued_epochs[slot])) begin
        outstanding[slot][issued_epochs[slot]] = 0;
      end
      outstanding[slot][issued_epochs[slot]]++;
    end else begin
      boundary_kind[slot].push_back(kind == TOKEN_RELEASE);
      boundaries[slot]++;
      issued_epochs[slot]++;
    end
  endtask

  task automatic read_response(int slot, int epoch, logic acquire);
    r_token_valid_q = 1'b1;
    r_token_slot = SLOT_BITS'(slot);
    r_token_epoch = 2'(epoch);
    r_token_acquire = acquire;
    outstanding[slot][epoch]--;
  endtask

  task automatic write_response(int slot, int epoch);
    b_token_valid_q = 1'b1;
    b_token_slot_q = SLOT_BITS'(slot);
    b_token_epoch_q = 2'(epoch);
    outstanding[slot][epoch]--;
  endtask

  // drive and sample at the falling edge
  task automatic step();
    @(negedge clk);
    token_valid_q = 1'b0;
    r_token_valid_q = 1'b0;
    b_token_valid_q = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic expect_counter(int slot, int epoch, int value);
    if (int'(dut.counter_q[slot][epoch]) != value) begin
      fail($sformatf("slot %0d epoch %0d counter %0d, expected %0d", slot, epoch, dut.counter_q[slot][epoch], value));
    end
  endtask

  task automatic expect_total(int slot, int value);
    if (int'(slot_total_q[slot]) != value) begin
      fail($sformatf("slot %0d total %0d, expected %0d", slot, slot_total_q[slot], value));
    end
  endtask

  // increment and two decrements on one counter
  task automatic test_three_tokens();
    $display("test: one increment and two decrements on one counter");
    repeat (3) begin
      issue(0, TOKEN_ACCESS);
      step();
    end
    step();
    expect_counter(0, 0, 3);
    read_response(0, 0, 1'b0);
    write_response(0, 0);
    step();
    issue(0, TOKEN_ACCESS);
    step();
    step();
    expect_counter(0, 0, 2);
    expect_total(0, 2);
    read_response(0, 0, 1'b0);
    write_response(0, 0);
    step();
    step();
    step();
    expect_counter(0, 0, 0);
    expect_total(0, 0);
    if (!slot_idle_q[0]) begin
      fail("slot 0 not idle after its accesses drained");
    end
  endtask

  // three epochs retire in one cycle
  task automatic test_multiple_drain();
    int count_before;
    $display("test: drain of three epochs at once");
    issue(1, TOKEN_ACCESS);
    step();
    issue(1, TOKEN_FENCE);
    step();
    issue(1, TOKEN_ACCESS);
    step();
    issue(1, TOKEN_RELEASE);
    step();
    issue(1, TOKEN_ACCESS);
    step();
    issue(1, TOKEN_FENCE);
    step();
    step();
    if (!slot_epoch_full_q[1]) begin
      fail("slot 1 should be full with four epochs open");
    end
    read_response(1, 2, 1'b0);
    write_response(1, 1);
    wait_cycles(4);
    if (released[1] != 0) begin
      fail("slot 1 released while its oldest epoch was open");
    end
    count_before = release_count;
    read_response(1, 0, 1'b0);
    step();
    step();
    if (dut.oldest_q[1] != 2'd3 || dut.release_q[1] != 2'd0 || !dut.pending_q[1]) begin
      fail($sformatf("slot 1 oldest %0d, first waiting boundary %0d, pending %0d after drain", dut.oldest_q[1],
                     dut.release_q[1], dut.pending_q[1]));
    end
    wait_cycles(4);
    if (release_count - count_before != 3 || released[1] != 3) begin
      fail($sformatf("slot 1 gave %0d releases, expected 3", release_count - count_before));
    end
  endtask

  // release latency from the decrement source register
  task automatic test_latency();
    int start_cycle;
    $display("test: release latency");
    issue(5, TOKEN_ACCESS);
    step();
    issue(5, TOKEN_FENCE);
    wait_cycles(3);
    read_response(5, 0, 1'b1);
    start_cycle = cycle;
    step();
    if (!hold_clear_valid || int'(hold_clear_slot) != 5) begin
      fail("hold clear not seen for slot 5");
    end
    while (!release_valid) begin
      @(negedge clk);
    end
    if (cycle - start_cycle != 3) begin
      fail($sformatf("release seen %0d edges after the source register, expected 3", cycle - start_cycle));
    end
    step();
  endtask

  // completions queue behind each other, boundary reuse waits
  task automatic test_busy_boundary();
    $display("test: boundary busy while its completion waits for the port");
    for (int slot = 8; slot < 16; slot++) begin
      issue(slot, TOKEN_ACCESS);
      step();
      issue(slot, TOKEN_FENCE);
      step();
    end
    for (int slot = 8; slot < 16; slot += 2) begin
      read_response(slot, 0, 1'b0);
      write_response(slot + 1, 0);
      step();
    end
    for (int count = 0; count < 4; count++) begin
      issue(3, (count == 1) ? TOKEN_RELEASE : TOKEN_FENCE);
      step();
    end
    step();
    if (!slot_epoch_full_q[3]) begin
      fail("slot 3 not full while boundary 0 waits for the release port");
    end
    wait_cycles(16);
    if (slot_epoch_full_q[3] || !slot_idle_q[3]) begin
      fail("slot 3 not idle after its releases left");
    end
    if (released[3] != 4) begin
      fail($sformatf("slot 3 released %0d boundaries, expected 4", released[3]));
    end
  endtask

  // random tokens against the reference
  task automatic test_random(int cycles);
    int pending_read[$];
    int pending_write[$];
    int last_fence_slot;
    $display("test: random tokens for %0d cycles", cycles);
    last_fence_slot = -1;
    for (int count = 0; count < cycles; count++) begin
      int slot;
      int choice;
      slot = $urandom_range(SLOTS - 1);
      choice = $urandom_range(99);
      if (choice < 60) begin
        if (outstanding[slot].exists(issued_epochs[slot]) && outstanding[slot][issued_epochs[slot]] >= 600) begin
          choice = 99;
        end else begin
          if ($urandom_range(1) == 1) begin
            pending_read.push_back(slot * 1024 + (issued_epochs[slot] % 4) * 256 + issued_epochs[slot] / 4 % 256);
          end else begin
            pending_write.push_back(slot * 1024 + (issued_epochs[slot] % 4) * 256 + issued_epochs[slot] / 4 % 256);
          end
          issue(slot, TOKEN_ACCESS);
          last_fence_slot = -1;
        end
      end
      if (choice >= 60 && choice < 75) begin
        if (!slot_epoch_full_q[slot] && slot != last_fence_slot) begin
          issue(slot, (choice < 68) ? TOKEN_FENCE : TOKEN_RELEASE);
          last_fence_slot = slot;
        end else begin
          last_fence_slot = -1;
        end
      end
      if (choice >= 75) begin
        last_fence_slot = -1;
      end
      if (pending_read.size() != 0 && $urandom_range(99) < 45) begin
        int index;
        int entry;
        index = $urandom_range(pending_read.size() - 1);
        entry = pending_read[index];
        pending_read.delete(index);
        read_response(entry / 1024, epoch_of(entry), 1'b0);
      end
      if (pending_write.size() != 0 && $urandom_range(99) < 45) begin
        int index;
        int entry;
        index = $urandom_range(pending_write.size() - 1);
        entry = pending_write[index];
        pending_write.delete(index);
        write_response(entry / 1024, epoch_of(entry));
      end
      step();
    end
    $display("draining %0d reads and %0d writes", pending_read.size(), pending_write.size());
    while (pending_read.size() != 0 || pending_write.size() != 0) begin
      if (pending_read.size() != 0) begin
        int entry;
        entry = pending_read.pop_front();
        read_response(entry / 1024, epoch_of(entry), 1'b0);
      end
      if (pending_write.size() != 0) begin
        int entry;
        entry = pending_write.pop_front();
        write_response(entry / 1024, epoch_of(entry));
      end
      step();
    end
    wait_cycles(4 * SLOTS + 20);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (released[slot] != boundaries[slot]) begin
        fail($sformatf("slot %0d released %0d of %0d boundaries", slot, released[slot], boundaries[slot]));
      end
      if (slot_total_q[slot] != 0 || !slot_idle_q[slot]) begin
        fail($sformatf("slot %0d not idle at the end", slot));
      end
    end
  endtask

  // the reference keeps whole epoch numbers, the tokens carry them modulo four
  function automatic int epoch_of(int entry);
    return (entry % 1024) / 256 + 4 * (entry % 256);
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    token_valid_q = 1'b0;
    token_slot_q = '0;
    token_kind_q = TOKEN_ACCESS;
    token_epoch_q = '0;
    token_allocate_q = 1'b0;
    token_wavefront_q = '0;
    r_token_valid_q = 1'b0;
    r_token_slot = '0;
    r_token_epoch = '0;
    r_token_acquire = 1'b0;
    b_token_valid_q = 1'b0;
    b_token_slot_q = '0;
    b_token_epoch_q = '0;
    reset_logic_q = 1'b1;
    reset_port = 1'b1;
    repeat (3) @(negedge clk);
    reset_logic_q = 1'b0;
    @(negedge clk);
    reset_port = 1'b0;
    @(negedge clk);

    test_three_tokens();
    test_multiple_drain();
    test_latency();
    test_busy_boundary();
    test_random(20000);

    $display("%0d releases checked", release_count);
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
