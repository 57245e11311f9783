// Ordering scoreboard

module mct_scoreboard #(
  parameter  int WAVEFRONT_SLOTS = 64,
  localparam int SLOT_BITS = $clog2(WAVEFRONT_SLOTS)
) (
  input  logic                            clk,
  input  logic                            reset_logic_q,
  input  logic                            reset_port,

  // issue token
  input  logic                            token_valid_q,
  input  logic [SLOT_BITS-1:0]            token_slot_q,
  input  logic [1:0]                      token_kind_q,
  input  logic [1:0]                      token_epoch_q,
  input  logic                            token_allocate_q,
  input  logic [6:0]                      token_wavefront_q,

  // read decrement source
  input  logic                            r_token_valid_q,
  input  logic [SLOT_BITS-1:0]            r_token_slot,
  input  logic [1:0]                      r_token_epoch,
  input  logic                            r_token_acquire,

  // write decrement source
  input  logic                            b_token_valid_q,
  input  logic [SLOT_BITS-1:0]            b_token_slot_q,
  input  logic [1:0]                      b_token_epoch_q,

  // slot status
  output logic [WAVEFRONT_SLOTS-1:0][9:0] slot_total_q,
  output logic [WAVEFRONT_SLOTS-1:0]      slot_epoch_full_q,
  output logic [WAVEFRONT_SLOTS-1:0]      slot_idle_q,
  output logic [WAVEFRONT_SLOTS-1:0][6:0] slot_wavefront_q,

  // acquire answered
  output logic                            hold_clear_valid,
  output logic [SLOT_BITS-1:0]            hold_clear_slot,

  // release port
  output logic                            release_valid,
  output logic [6:0]                      release_wavefront,
  output logic                            release_kind
);

  import mct_pkg::*;

  localparam int LOW_BITS = SLOT_BITS / 2;
  localparam int HIGH_BITS = SLOT_BITS - LOW_BITS;

  // The decrement tokens carry the slot in the six-bit slot field of the context entry, so at
  // most 64 slots can be used.
  assert property (@(posedge clk) SLOT_BITS <= SLOT_FIELD_BITS);

  // Decode a slot number through two predecoded halves, so that each token bit drives a few
  // gates and every slot is one AND behind them.
  function automatic logic [WAVEFRONT_SLOTS-1:0] decode(logic valid, logic [SLOT_BITS-1:0] slot);
    logic [(1 << HIGH_BITS)-1:0] high;
    logic [(1 << LOW_BITS)-1:0]  low;
    for (int h = 0; h < (1 << HIGH_BITS); h++) begin
      high[h] = valid && (slot[SLOT_BITS-1:LOW_BITS] == HIGH_BITS'(h));
    end
    for (int l = 0; l < (1 << LOW_BITS); l++) begin
      low[l] = (slot[LOW_BITS-1:0] == LOW_BITS'(l));
    end
    for (int s = 0; s < WAVEFRONT_SLOTS; s++) begin
      decode[s] = high[s >> LOW_BITS] && low[s % (1 << LOW_BITS)];
    end
  endfunction

  // decrement token registers
  logic [WAVEFRONT_SLOTS-1:0] read_hit_q;
  logic [WAVEFRONT_SLOTS-1:0] write_hit_q;
  logic [EPOCHS-1:0]          read_epoch_q;
  logic [EPOCHS-1:0]          write_epoch_q;
  logic                       read_acquire_q;
  logic [SLOT_BITS-1:0]       read_slot_q;

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      read_hit_q <= '0;
      write_hit_q <= '0;
      read_acquire_q <= 1'b0;
    end else begin
      read_hit_q <= decode(r_token_valid_q, r_token_slot);
      write_hit_q <= decode(b_token_valid_q, b_token_slot_q);
      read_acquire_q <= r_token_valid_q && r_token_acquire;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= r_token_slot;
    read_epoch_q <= EPOCHS'(1) << r_token_epoch;
    write_epoch_q <= EPOCHS'(1) << b_token_epoch_q;
  end

  assign hold_clear_valid = read_acquire_q;
  assign hold_clear_slot = read_slot_q;

  // decode the issue token
  logic [WAVEFRONT_SLOTS-1:0] access_hit;
  logic [WAVEFRONT_SLOTS-1:0] boundary_hit;

  assign access_hit = decode(token_valid_q && (token_kind_q == TOKEN_ACCESS), token_slot_q);
  assign boundary_hit = decode(token_valid_q && (token_kind_q != TOKEN_ACCESS), token_slot_q);

  // per-slot state
  logic [WAVEFRONT_SLOTS-1:0][EPOCHS-1:0][COUNTER_BITS-1:0] counter_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0]                          oldest_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0]                          current_q;
  logic [WAVEFRONT_SLOTS-1:0][EPOCHS-1:0]                   kind_q;

  // Completed boundaries wait for the release port from release_q up to oldest_q. The pending
  // bit tells all four waiting from none when the two are equal.
  logic [WAVEFRONT_SLOTS-1:0][1:0]                          release_q;
  logic [WAVEFRONT_SLOTS-1:0]                               pending_q;

  // release pick
  logic [WAVEFRONT_SLOTS-1:0] grant;

  for (genvar s = 0; s < WAVEFRONT_SLOTS; s++) begin : g_slot
    logic [EPOCHS-1:0]              increment;
    logic [EPOCHS-1:0]              read_decrement;
    logic [EPOCHS-1:0]              write_decrement;
    logic [EPOCHS-1:0][9:0]         counter_next;
    logic [EPOCHS-1:0]              drained;
    logic [1:0]                     total_delta;
    logic [9:0]                     total_next;
    logic [1:0]                     gap;
    logic [2:0]                     drained_run;
    logic [2:0]                     retire_plain;
    logic [2:0]                     retire_boundary;
    logic [1:0]                     oldest_next;
    logic                           retire_any;
    logic                           last_waiting;
    logic                           pending_next;
    logic                           full_now;
    logic                           idle_now;

    for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
      logic [9:0] counter;
      logic [1:0] delta;
      logic       upper_zero;

      // Count an access in the slot's own current epoch, which the token's epoch always
      // equals, so that no epoch decode is fanned out to every slot.
      assign increment[e] = access_hit[s] && (current_q[s] == 2'(e));
      assign read_decrement[e] = read_hit_q[s] && read_epoch_q[e];
      assign write_decrement[e] = write_hit_q[s] && write_epoch_q[e];

      // apply the change as a two-bit signed step
      assign counter = counter_q[s][e];
      assign delta = step(increment[e], read_decrement[e], write_decrement[e]);
      assign counter_next[e] = counter + {{8{delta[1]}}, delta};

      // Detect drain from the old value and the decrements alone. An increment always lands on
      // the current epoch, which cannot retire in a cycle without a boundary token.
      assign upper_zero = (counter[9:2] == '0);
      assign drained[e] = upper_zero && (counter[1:0] == {read_decrement[e] && write_decrement[e], read_decrement[e] ^ write_decrement[e]});

      // check counter range
      assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
        (11'(counter) + 11'(increment[e])) >= (11'(read_decrement[e]) + 11'(write_decrement[e])));
      assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
        !(delta == 2'b01 && counter == 10'h3ff));
    end

    assign total_delta = step(access_hit[s], read_hit_q[s], write_hit_q[s]);
    assign total_next = slot_total_q[s] + {{8{total_delta[1]}}, total_delta};

    // find the run of drained epochs from the oldest
    assign gap = current_q[s] - oldest_q[s];
    assign drained_run[0] = drained[oldest_q[s]];
    assign drained_run[1] = drained_run[0] && drained[oldest_q[s] + 2'd1];
    assign drained_run[2] = drained_run[1] && drained[oldest_q[s] + 2'd2];

    // Retire up to the current epoch, or through it when a boundary arrives. The boundary hit
    // comes last, so it only selects between the two results.
    for (genvar j = 0; j < 3; j++) begin : g_retire
      assign retire_plain[j] = drained_run[j] && (gap > 2'(j));
      assign retire_boundary[j] = drained_run[j] && (3'(gap) + 3'd1 > 3'(j));
    end

    assign oldest_next = boundary_hit[s] ? advance(oldest_q[s], retire_boundary) : advance(oldest_q[s], retire_plain);
    assign retire_any = boundary_hit[s] ? retire_boundary[0] : retire_plain[0];

    // report waiting boundaries one at a time
    assign last_waiting = (release_q[s] + 2'd1 == oldest_q[s]);
    assign pending_next = retire_any || (pending_q[s] && !(grant[s] && last_waiting));

    // Register the status from the state registers, one edge after the update, to keep it off
    // the drain and retire path. The issue unit adds back the tokens it has not seen.
    assign full_now = (current_q[s] + 2'd1 == oldest_q[s]) || (pending_q[s] && (current_q[s] == release_q[s]));
    assign idle_now = (oldest_q[s] == current_q[s]) && (counter_q[s][current_q[s]] == '0) && !pending_q[s];

    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        counter_q[s] <= '0;
        slot_total_q[s] <= '0;
        oldest_q[s] <= '0;
        current_q[s] <= '0;
        release_q[s] <= '0;
        pending_q[s] <= 1'b0;
        slot_epoch_full_q[s] <= 1'b0;
        slot_idle_q[s] <= 1'b1;
      end else begin
        counter_q[s] <= counter_next;
        slot_total_q[s] <= total_next;
        oldest_q[s] <= oldest_next;
        current_q[s] <= current_q[s] + 2'(boundary_hit[s]);
        release_q[s] <= release_q[s] + 2'(grant[s]);
        pending_q[s] <= pending_next;
        slot_epoch_full_q[s] <= full_now;
        slot_idle_q[s] <= idle_now;
      end
    end

    always_ff @(posedge clk) begin
      if (boundary_hit[s]) begin
        kind_q[s][current_q[s]] <= (token_kind_q == TOKEN_RELEASE);
      end
      if ((access_hit[s] || boundary_hit[s]) && token_allocate_q) begin
        slot_wavefront_q[s] <= token_wavefront_q;
      end
    end

    // check epoch bookkeeping
    assert property (@(posedge clk) disable iff (reset_logic_q)
      boundary_hit[s] |-> !full_now);

    assert property (@(posedge clk) disable iff (reset_logic_q)
      access_hit[s] |-> (token_epoch_q == current_q[s]));

    assert property (@(posedge clk) disable iff (reset_logic_q)
      !pending_q[s] |-> (release_q[s] == oldest_q[s]));

    assert property (@(posedge clk) disable iff (reset_logic_q)
      pending_q[s] |-> (waiting_count(release_q[s], oldest_q[s]) + 3'(gap) <= 3'd4));

    assert property (@(posedge clk) disable iff (reset_logic_q)
      closed_epochs_zero(counter_q[s], open_mask(oldest_q[s], current_q[s])));

    assert property (@(posedge clk) disable iff (reset_logic_q)
      slot_total_q[s] == counter_q[s][0] + counter_q[s][1] + counter_q[s][2] + counter_q[s][3]);
  end

  // one increment and two decrements as a signed step
  function automatic logic [1:0] step(logic up, logic down_read, logic down_write);
    unique case ({up, down_read, down_write})
      3'b100:  step = 2'b01;
      3'b010,
      3'b001,
      3'b111:  step = 2'b11;
      3'b011:  step = 2'b10;
      default: step = 2'b00;
    endcase
  endfunction

  // move the oldest epoch past a run of retired epochs
  function automatic logic [1:0] advance(logic [1:0] oldest, logic [2:0] run);
    if (run[2]) begin
      advance = oldest + 2'd3;
    end else if (run[1]) begin
      advance = oldest + 2'd2;
    end else if (run[0]) begin
      advance = oldest + 2'd1;
    end else begin
      advance = oldest;
    end
  endfunction

  // boundaries waiting for the release port, when at least one does
  function automatic logic [2:0] waiting_count(logic [1:0] first, logic [1:0] oldest);
    logic [1:0] distance;
    distance = oldest - first;
    waiting_count = (distance == 2'd0) ? 3'd4 : 3'(distance);
  endfunction

  // epochs from oldest to current inclusive
  function automatic logic [EPOCHS-1:0] open_mask(logic [1:0] oldest, logic [1:0] current);
    logic [1:0] epoch;
    open_mask = '0;
    epoch = oldest;
    for (int j = 0; j < EPOCHS; j++) begin
      if (epoch - oldest <= current - oldest) begin
        open_mask[epoch] = 1'b1;
      end
      epoch = epoch + 2'd1;
    end
  endfunction

  function automatic logic closed_epochs_zero(logic [EPOCHS-1:0][9:0] counters, logic [EPOCHS-1:0] open);
    closed_epochs_zero = 1'b1;
    for (int e = 0; e < EPOCHS; e++) begin
      if (!open[e] && (counters[e] != '0)) begin
        closed_epochs_zero = 1'b0;
      end
    end
  endfunction

  // OR of every lower bit, in log2 stages
  function automatic logic [WAVEFRONT_SLOTS-1:0] below(logic [WAVEFRONT_SLOTS-1:0] bits);
    below = bits << 1;
    for (int span = 1; span < WAVEFRONT_SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
  endfunction

  // pick the first pending slot after the last one served, else the first pending slot
  logic [WAVEFRONT_SLOTS-1:0] later_q;
  logic [WAVEFRONT_SLOTS-1:0] pending_later;
  logic [WAVEFRONT_SLOTS-1:0] before_later;
  logic [WAVEFRONT_SLOTS-1:0] before_any;
  logic                       found_later;
  logic                       pick_valid;

  assign pending_later = pending_q & later_q;
  assign before_later = below(pending_later);
  assign before_any = below(pending_q);
  assign found_later = |pending_later;

  // hold completions while the release port is in reset
  assign pick_valid = (|pending_q) && !reset_port;

  always_comb begin
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      if (found_later) begin
        grant[index] = pending_later[index] && !before_later[index] && !reset_port;
      end else begin
        grant[index] = pending_q[index] && !before_any[index] && !reset_port;
      end
    end
  end

  // The lower-bit ORs of the winning search already mark the slots after the winner.
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      later_q <= '1;
    end else if (pick_valid) begin
      later_q <= found_later ? before_later : before_any;
    end
  end

  // select the release with the one-hot grant
  logic [6:0] pick_wavefront;
  logic       pick_kind;

  always_comb begin
    pick_wavefront = '0;
    pick_kind = 1'b0;
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      pick_wavefront |= grant[index] ? slot_wavefront_q[index] : '0;
      pick_kind |= grant[index] && kind_q[index][release_q[index]];
    end
  end

  assert property (@(posedge clk) disable iff (reset_logic_q)
    ((grant & (grant - 1'b1)) == '0) && ((grant != '0) == pick_valid));

  // release output register
  always_ff @(posedge clk) begin
    if (reset_port) begin
      release_valid <= 1'b0;
      release_wavefront <= '0;
      release_kind <= 1'b0;
    end else begin
      release_valid <= pick_valid;
      release_wavefront <= pick_wavefront;
      release_kind <= pick_kind;
    end
  end

endmodule
