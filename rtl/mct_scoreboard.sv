// Ordering scoreboard

module mct_scoreboard #(
  parameter  int WAVEFRONT_SLOTS = 64,
  localparam int SLOT_BITS = $clog2(WAVEFRONT_SLOTS)
) (
  input  logic                                          clk,
  input  logic                                          reset_logic_q,
  input  logic                                          reset_port,

  // issue token
  input  logic                                          token_valid_q,
  input  logic [SLOT_BITS-1:0]                          token_slot_q,
  input  logic [1:0]                                    token_kind_q,
  input  logic [1:0]                                    token_epoch_q,
  input  logic                                          token_allocate_q,
  input  logic [6:0]                                    token_wavefront_q,

  // wavefront-to-slot map
  input  logic [mct_pkg::WAVEFRONTS-1:0]                slot_map_valid_q,
  input  logic [mct_pkg::WAVEFRONTS-1:0][SLOT_BITS-1:0] slot_map_q,

  // read decrement source
  input  logic                                          r_token_valid_q,
  input  logic [6:0]                                    r_token_wavefront,
  input  logic [1:0]                                    r_token_epoch,
  input  logic                                          r_token_acquire,

  // write decrement source
  input  logic                                          b_token_valid_q,
  input  logic [6:0]                                    b_token_wavefront_q,
  input  logic [1:0]                                    b_token_epoch_q,

  // slot status
  output logic [WAVEFRONT_SLOTS-1:0][9:0]               slot_total_q,
  output logic [WAVEFRONT_SLOTS-1:0]                    slot_epoch_full_q,
  output logic [WAVEFRONT_SLOTS-1:0]                    slot_idle_q,
  output logic [WAVEFRONT_SLOTS-1:0][6:0]               slot_wavefront_q,

  // acquire answered
  output logic                                          hold_clear_valid,
  output logic [SLOT_BITS-1:0]                          hold_clear_slot,

  // release port
  output logic                                          release_valid,
  output logic [6:0]                                    release_wavefront,
  output logic                                          release_kind
);

  import mct_pkg::*;

  localparam int EPOCH_COUNT = EPOCHS;

  // decrement token registers
  logic                 read_valid_q;
  logic [SLOT_BITS-1:0] read_slot_q;
  logic [1:0]           read_epoch_q;
  logic                 read_acquire_q;
  logic [1:0]           write_epoch_q;
  logic [SLOT_BITS-1:0] read_lookup;
  logic [SLOT_BITS-1:0] write_lookup;

  // Register the decrement slots decoded, so that each slot's counters load from a flop of
  // their own instead of a comparator on a shared bus.
  logic [WAVEFRONT_SLOTS-1:0] read_hit_q;
  logic [WAVEFRONT_SLOTS-1:0] write_hit_q;

  assign read_lookup = slot_map_q[r_token_wavefront];
  assign write_lookup = slot_map_q[b_token_wavefront_q];

  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      if (reset_logic_q) begin
        read_hit_q[index] <= 1'b0;
        write_hit_q[index] <= 1'b0;
      end else begin
        read_hit_q[index] <= r_token_valid_q && (read_lookup == SLOT_BITS'(index));
        write_hit_q[index] <= b_token_valid_q && (write_lookup == SLOT_BITS'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= r_token_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= read_lookup;
    read_epoch_q <= r_token_epoch;
    read_acquire_q <= r_token_acquire;
    write_epoch_q <= b_token_epoch_q;
  end

  assign hold_clear_valid = read_valid_q & read_acquire_q;
  assign hold_clear_slot = read_slot_q;

  // per-slot state
  logic [WAVEFRONT_SLOTS-1:0][EPOCH_COUNT-1:0][COUNTER_BITS-1:0] counter_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0]                               oldest_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0]                               current_q;
  logic [WAVEFRONT_SLOTS-1:0][EPOCH_COUNT-1:0]                   completed_q;
  logic [WAVEFRONT_SLOTS-1:0][EPOCH_COUNT-1:0]                   kind_q;

  // release pick
  logic [WAVEFRONT_SLOTS-1:0]        pending;
  logic [WAVEFRONT_SLOTS-1:0][1:0]   pending_epoch;
  logic [WAVEFRONT_SLOTS-1:0]        pending_kind;
  logic [WAVEFRONT_SLOTS-1:0]        later_q;
  logic                              pending_any;
  logic                              pick_valid;
  logic [SLOT_BITS-1:0]              pick_slot;
  logic [WAVEFRONT_SLOTS-1:0]        pick_clear;

  for (genvar s = 0; s < WAVEFRONT_SLOTS; s++) begin : g_slot
    logic                               issue_hit;
    logic                               access;
    logic                               boundary;
    logic [EPOCH_COUNT-1:0]             increment;
    logic [EPOCH_COUNT-1:0]             read_decrement;
    logic [EPOCH_COUNT-1:0]             write_decrement;
    logic [EPOCH_COUNT-1:0][9:0]        counter_next;
    logic [EPOCH_COUNT-1:0]             drained;
    logic [1:0]                         total_delta;
    logic [9:0]                         total_next;
    logic [1:0]                         current_next;
    logic [2:0]                         retire;
    logic [EPOCH_COUNT-1:0]             retire_mask;
    logic [1:0]                         retire_count;
    logic [1:0]                         oldest_next;
    logic [EPOCH_COUNT-1:0]             completed_next;
    logic                               full_now;
    logic                               idle_now;
    logic [EPOCH_COUNT-1:0]             release_clear;
    logic [EPOCH_COUNT-1:0]             completed_rotated;

    // decode tokens
    assign issue_hit = token_valid_q && (token_slot_q == SLOT_BITS'(s));
    assign access = issue_hit && (token_kind_q == TOKEN_ACCESS);
    assign boundary = issue_hit && (token_kind_q != TOKEN_ACCESS);

    for (genvar e = 0; e < EPOCH_COUNT; e++) begin : g_epoch
      logic [9:0] counter;
      logic [1:0] delta;
      logic       upper_zero;

      assign increment[e] = access && (token_epoch_q == 2'(e));
      assign read_decrement[e] = read_hit_q[s] && (read_epoch_q == 2'(e));
      assign write_decrement[e] = write_hit_q[s] && (write_epoch_q == 2'(e));

      // apply the change as a two-bit signed step
      assign counter = counter_q[s][e];
      assign delta = step(increment[e], read_decrement[e], write_decrement[e]);
      assign counter_next[e] = counter + {{8{delta[1]}}, delta};

      // detect drain from the old value so the adder stays off the retire path
      assign upper_zero = (counter[9:2] == '0);
      always_comb begin
        unique case (delta)
          2'b01:   drained[e] = 1'b0;
          2'b11:   drained[e] = upper_zero && (counter[1:0] == 2'd1);
          2'b10:   drained[e] = upper_zero && (counter[1:0] == 2'd2);
          default: drained[e] = upper_zero && (counter[1:0] == 2'd0);
        endcase
      end

      // check counter range
      assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
        (11'(counter) + 11'(increment[e])) >= (11'(read_decrement[e]) + 11'(write_decrement[e])));
      assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
        !(delta == 2'b01 && counter == 10'h3ff));
    end

    assign total_delta = step(access, |read_decrement, |write_decrement);
    assign total_next = slot_total_q[s] + {{8{total_delta[1]}}, total_delta};

    assign current_next = current_q[s] + 2'(boundary);

    // retire drained epochs from the oldest forward
    always_comb begin
      logic [1:0] epoch;
      logic       chain;
      chain = 1'b1;
      for (int j = 0; j < 3; j++) begin
        epoch = oldest_q[s] + 2'(j);
        chain = chain && drained[epoch] && (epoch != current_next);
        retire[j] = chain;
      end
    end

    always_comb begin
      retire_mask = '0;
      for (int j = 0; j < 3; j++) begin
        retire_mask[oldest_q[s] + 2'(j)] = retire[j];
      end
    end

    assign retire_count = 2'(retire[0]) + 2'(retire[1]) + 2'(retire[2]);
    assign oldest_next = oldest_q[s] + retire_count;

    // find the oldest completed boundary
    assign completed_rotated = EPOCH_COUNT'({completed_q[s], completed_q[s]} >> oldest_q[s]);
    assign pending[s] = |completed_q[s];

    always_comb begin
      pending_epoch[s] = oldest_q[s] + 2'd3;
      for (int j = 2; j >= 0; j--) begin
        if (completed_rotated[j]) begin
          pending_epoch[s] = oldest_q[s] + 2'(j);
        end
      end
    end

    assign pending_kind[s] = kind_q[s][pending_epoch[s]];

    always_comb begin
      release_clear = '0;
      release_clear[pending_epoch[s]] = pick_clear[s];
    end

    assign completed_next = (completed_q[s] & ~release_clear) | retire_mask;

    // Register the status from the state registers, one edge after the update, to keep it
    // off the drain and retire path. The issue unit adds back the tokens it has not seen.
    assign full_now = (current_q[s] + 2'd1 == oldest_q[s]) || completed_q[s][current_q[s]];
    assign idle_now = (oldest_q[s] == current_q[s]) && (counter_q[s][current_q[s]] == '0) && (completed_q[s] == '0);

    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        counter_q[s] <= '0;
        slot_total_q[s] <= '0;
        oldest_q[s] <= '0;
        current_q[s] <= '0;
        completed_q[s] <= '0;
        slot_epoch_full_q[s] <= 1'b0;
        slot_idle_q[s] <= 1'b1;
      end else begin
        counter_q[s] <= counter_next;
        slot_total_q[s] <= total_next;
        oldest_q[s] <= oldest_next;
        current_q[s] <= current_next;
        completed_q[s] <= completed_next;
        slot_epoch_full_q[s] <= full_now;
        slot_idle_q[s] <= idle_now;
      end
    end

    always_ff @(posedge clk) begin
      if (boundary) begin
        kind_q[s][current_q[s]] <= (token_kind_q == TOKEN_RELEASE);
      end
      if (token_valid_q && token_allocate_q && (token_slot_q == SLOT_BITS'(s))) begin
        slot_wavefront_q[s] <= token_wavefront_q;
      end
    end

    // check epoch bookkeeping
    assert property (@(posedge clk) disable iff (reset_logic_q)
      boundary |-> !full_now);

    // the current epoch may still carry the completion of its boundary from the previous lap
    assert property (@(posedge clk) disable iff (reset_logic_q)
      (completed_q[s] & open_mask(oldest_q[s], current_q[s]) & ~(EPOCH_COUNT'(1) << current_q[s])) == '0);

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

  // epochs from oldest to current inclusive
  function automatic logic [EPOCH_COUNT-1:0] open_mask(logic [1:0] oldest, logic [1:0] current);
    logic [1:0] epoch;
    open_mask = '0;
    epoch = oldest;
    for (int j = 0; j < EPOCH_COUNT; j++) begin
      if (epoch - oldest <= current - oldest) begin
        open_mask[epoch] = 1'b1;
      end
      epoch = epoch + 2'd1;
    end
  endfunction

  function automatic logic closed_epochs_zero(logic [EPOCH_COUNT-1:0][9:0] counters, logic [EPOCH_COUNT-1:0] open);
    closed_epochs_zero = 1'b1;
    for (int e = 0; e < EPOCH_COUNT; e++) begin
      if (!open[e] && (counters[e] != '0)) begin
        closed_epochs_zero = 1'b0;
      end
    end
  endfunction

  // check decrement lookups
  assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
    r_token_valid_q |-> slot_map_valid_q[r_token_wavefront]);

  assert property (@(posedge clk) disable iff (reset_logic_q || reset_port)
    b_token_valid_q |-> slot_map_valid_q[b_token_wavefront_q]);

  // lowest set bit, found by a tree of two-way choices
  function automatic logic [SLOT_BITS:0] lowest(logic [WAVEFRONT_SLOTS-1:0] bits);
    logic            node_valid [SLOT_BITS + 1][1 << SLOT_BITS];
    logic [SLOT_BITS-1:0] node_index [SLOT_BITS + 1][1 << SLOT_BITS];
    for (int leaf = 0; leaf < (1 << SLOT_BITS); leaf++) begin
      node_valid[0][leaf] = (leaf < WAVEFRONT_SLOTS) ? bits[leaf] : 1'b0;
      node_index[0][leaf] = '0;
    end
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int node = 0; node < ((1 << SLOT_BITS) >> level); node++) begin
        node_valid[level][node] = node_valid[level - 1][2 * node] || node_valid[level - 1][2 * node + 1];
        if (node_valid[level - 1][2 * node]) begin
          node_index[level][node] = node_index[level - 1][2 * node];
        end else begin
          node_index[level][node] = node_index[level - 1][2 * node + 1] | (SLOT_BITS'(1) << (level - 1));
        end
      end
    end
    lowest = {node_valid[SLOT_BITS][0], node_index[SLOT_BITS][0]};
  endfunction

  // pick the next slot after the last one served
  always_comb begin
    logic                       later_found;
    logic [SLOT_BITS-1:0]       later_slot;
    logic [SLOT_BITS-1:0]       any_slot;
    {later_found, later_slot} = lowest(pending & later_q);
    {pending_any, any_slot} = lowest(pending);
    pick_slot = later_found ? later_slot : any_slot;
  end

  // hold completions while the release port is in reset
  assign pick_valid = pending_any && !reset_port;

  always_comb begin
    pick_clear = '0;
    pick_clear[pick_slot] = pick_valid;
  end

  // keep the slots after the last one served as a mask, so the search starts from a register
  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      if (reset_logic_q) begin
        later_q[index] <= 1'b1;
      end else if (pick_valid) begin
        later_q[index] <= (index > int'(pick_slot));
      end
    end
  end

  // release output register
  always_ff @(posedge clk) begin
    if (reset_port) begin
      release_valid <= 1'b0;
      release_wavefront <= '0;
      release_kind <= 1'b0;
    end else begin
      release_valid <= pick_valid;
      release_wavefront <= slot_wavefront_q[pick_slot];
      release_kind <= pending_kind[pick_slot];
    end
  end

endmodule
