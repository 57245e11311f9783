// Issue unit

module mct_issue #(
  parameter  int WAVEFRONT_SLOTS = 64,
  localparam int SLOT_BITS = $clog2(WAVEFRONT_SLOTS)
) (
  input  logic                                          clk,
  input  logic                                          reset_logic_q,
  input  logic                                          reset_port,
  input  logic                                          scan_enable,

  // coalescer request
  input  logic                                          req_valid,
  output logic                                          req_ready,
  input  logic [2:0]                                    req_opcode,
  input  logic [47:0]                                   req_address,
  input  logic [6:0]                                    req_wavefront,
  input  logic [15:0]                                   req_dest,
  input  logic [511:0]                                  req_data,
  input  logic [63:0]                                   req_strobe,

  // northbound request bus
  output logic                                          issue_valid_q,
  output logic                                          issue_store_q,
  output logic                                          issue_acquire_q,
  output logic [8:0]                                    issue_id_q,
  output logic [47:0]                                   issue_address_q,
  output logic [511:0]                                  issue_data_q,
  output logic [63:0]                                   issue_strobe_q,
  output logic [6:0]                                    issue_wavefront_q,
  output logic [1:0]                                    issue_epoch_q,
  output logic [15:0]                                   issue_dest_q,

  // AXI queue credits
  input  logic                                          ar_credit_q,
  input  logic                                          aw_credit_q,
  input  logic                                          w_credit_q,

  // IDs given back
  input  logic                                          load_free_valid_q,
  input  logic [8:0]                                    load_free_id_q,
  input  logic                                          store_free_valid_q,
  input  logic [6:0]                                    store_free_id_q,

  // issue token
  output logic                                          token_valid_q,
  output logic [SLOT_BITS-1:0]                          token_slot_q,
  output logic [1:0]                                    token_kind_q,
  output logic [1:0]                                    token_epoch_q,
  output logic                                          token_allocate_q,
  output logic [6:0]                                    token_wavefront_q,

  // slot status
  input  logic [WAVEFRONT_SLOTS-1:0][9:0]               slot_total_q,
  input  logic [WAVEFRONT_SLOTS-1:0]                    slot_epoch_full_q,
  input  logic [WAVEFRONT_SLOTS-1:0]                    slot_idle_q,
  input  logic [WAVEFRONT_SLOTS-1:0][6:0]               slot_wavefront_q,
  input  logic                                          hold_clear_valid,
  input  logic [SLOT_BITS-1:0]                          hold_clear_slot,

  // quotas
  input  logic [mct_pkg::WAVEFRONTS-1:0][9:0]           quota_q,
  input  logic                                          quota_write_valid_q,
  input  logic [6:0]                                    quota_write_wavefront_q,
  input  logic [9:0]                                    quota_write_data_q,

  // status
  output logic [9:0]                                    loads_outstanding,
  output logic [7:0]                                    stores_outstanding,
  output logic [6:0]                                    slots_in_use
);

  // wavefront-to-slot map
  logic [mct_pkg::WAVEFRONTS-1:0]                slot_map_valid_q;
  logic [mct_pkg::WAVEFRONTS-1:0][SLOT_BITS-1:0] slot_map_q;

  import mct_pkg::*;

  localparam int ENTRIES = PARK_ENTRIES + 3;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic [2:0]   opcode;
    logic [47:0]  address;
    logic [6:0]   wavefront;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;
  } request_t;

  logic                 issue;
  logic                 allocate;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 free_slot_available;
  logic                 starving;

  // request input register
  logic     input_valid_q;
  request_t input_q;
  logic     input_clk;
  logic     input_move;
  logic     input_reserved;
  logic     pool_full;
  logic     pool_write;

  mct_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (req_ready),
    .scan_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q.opcode <= req_opcode;
    input_q.address <= req_address;
    input_q.wavefront <= req_wavefront;
    input_q.dest <= req_dest;
    input_q.data <= req_data;
    input_q.strobe <= req_strobe;
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      input_valid_q <= 1'b0;
    end else if (req_ready) begin
      input_valid_q <= req_valid;
    end else if (input_move) begin
      input_valid_q <= 1'b0;
    end
  end

  // Discard reserved opcodes here, so that they never take a pool entry.
  assign input_reserved = (input_q.opcode > OPCODE_ACQUIRE);
  assign input_move = input_valid_q && (input_reserved || !pool_full);
  assign pool_write = input_valid_q && !input_reserved && !pool_full;

  // look up the slot and quota of the request entering the pool
  logic                 input_slot_valid;
  logic [SLOT_BITS-1:0] input_slot;
  logic                 input_token_hit;

  // add the slot taken by the last token, which the map receives one edge later
  always_comb begin
    input_slot_valid = slot_map_valid_q[input_q.wavefront];
    input_slot = slot_map_q[input_q.wavefront];
    if (token_valid_q && token_allocate_q && (token_wavefront_q == input_q.wavefront)) begin
      input_slot_valid = 1'b1;
      input_slot = token_slot_q;
    end
  end

  assign input_token_hit = token_valid_q && (token_wavefront_q == input_q.wavefront);

  // Hold every request that has left the input register in one pool, parked or not, so that
  // it never moves again. A parked request that issues takes the cycle of the intake head,
  // and the intake catches up later when its head parks and the entry behind it issues. The
  // entries beyond the four parked ones and the two in the pipeline hold that lag. With six
  // entries the workload still loses cycles, with seven it loses none.
  logic [ENTRIES-1:0]                write_entry;
  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                parked_q;
  logic [ENTRIES-1:0][6:0]           wavefront_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]   behind_q;
  logic [ENTRIES-1:0]                blocked;
  logic [ENTRIES-1:0]                head;
  logic [ENTRIES-1:0]                next;
  logic [COUNT_BITS-1:0]             pool_count;
  logic [COUNT_BITS-1:0]             parked_count;
  logic [ENTRIES-1:0][47:0]          address_q;
  logic [ENTRIES-1:0][15:0]          dest_q;
  logic [ENTRIES-1:0][511:0]         data_q;
  logic [ENTRIES-1:0][63:0]          strobe_q;
  logic [ENTRIES-1:0]                win;
  logic [ENTRIES-1:0]                park;

  mct_park_queue #(
    .ENTRIES(ENTRIES)
  ) u_park_queue (
    .clk            (clk),
    .reset          (reset_logic_q),
    .scan_enable    (scan_enable),
    .write          (pool_write),
    .write_entry    (write_entry),
    .full           (pool_full),
    .write_wavefront(input_q.wavefront),
    .write_address  (input_q.address),
    .write_dest     (input_q.dest),
    .write_data     (input_q.data),
    .write_strobe   (input_q.strobe),
    .leave          (win),
    .park           (park),
    .valid_q        (valid_q),
    .parked_q       (parked_q),
    .wavefront_q    (wavefront_q),
    .older_q        (older_q),
    .behind_q       (behind_q),
    .blocked        (blocked),
    .head           (head),
    .next           (next),
    .count          (pool_count),
    .parked_count   (parked_count),
    .address_q      (address_q),
    .dest_q         (dest_q),
    .data_q         (data_q),
    .strobe_q       (strobe_q)
  );

  // issue-side slot state
  logic [WAVEFRONT_SLOTS-1:0]      hold_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0] current_q;
  logic [WAVEFRONT_SLOTS-1:0]      slot_held_q;

  // kind of the newest token
  logic token_acquire_q;

  localparam int GROUPS = (WAVEFRONT_SLOTS + 7) / 8;

  // slot as one group bit and one bit within the group, for the status lookup
  typedef struct packed {
    logic [GROUPS-1:0] group;
    logic [7:0]        member;
  } select_t;

  function automatic select_t decode(logic [SLOT_BITS-1:0] slot);
    decode.group = '0;
    decode.member = '0;
    decode.group[slot / 8] = 1'b1;
    decode.member[slot % 8] = 1'b1;
  endfunction

  // slot status of each entry, read one edge ahead of the decision
  typedef struct packed {
    logic [2:0] quota_reached;
    logic       full;
    logic       hold;
    logic [1:0] current;
  } status_t;

  // Compare the total against the quota less one or two, so that the subtraction runs beside
  // the slot lookup instead of after it.
  function automatic logic [2:0] reached(logic [9:0] total, logic [9:0] limit);
    for (int extra = 0; extra < 3; extra++) begin
      reached[extra] = (limit != '0) && ((limit <= 10'(extra)) || (total >= (limit - 10'(extra))));
    end
  endfunction

  // read the slot state through the decoded select, first within each group of eight
  function automatic status_t status_of(select_t select, logic [9:0] limit);
    logic [GROUPS-1:0][12:0] group_state;
    logic [12:0]             state;
    for (int group = 0; group < GROUPS; group++) begin
      group_state[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if ((group * 8 + member) < WAVEFRONT_SLOTS) begin
          group_state[group] |= select.member[member]
                                ? {slot_total_q[group * 8 + member], slot_epoch_full_q[group * 8 + member],
                                   current_q[group * 8 + member]}
                                : '0;
        end
      end
    end
    state = '0;
    for (int group = 0; group < GROUPS; group++) begin
      state |= select.group[group] ? group_state[group] : '0;
    end
    status_of.quota_reached = reached(state[12:3], limit);
    status_of.full = state[2];
    status_of.current = state[1:0];
    status_of.hold = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int member = 0; member < 8; member++) begin
        if ((group * 8 + member) < WAVEFRONT_SLOTS) begin
          status_of.hold |= select.group[group] && select.member[member] && hold_q[group * 8 + member];
        end
      end
    end
  endfunction

  logic [ENTRIES-1:0]                slot_valid_q;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] slot_q;
  select_t [ENTRIES-1:0]             slot_select_q;
  logic [ENTRIES-1:0][9:0]           quota_entry_q;
  logic [ENTRIES-1:0][9:0]           quota_next;
  status_t [ENTRIES-1:0]             status_q;
  logic [ENTRIES-1:0]                looked_up_q;
  logic [ENTRIES-1:0]                is_load_q;
  logic [ENTRIES-1:0]                is_store_q;
  logic [ENTRIES-1:0]                is_boundary_q;
  logic [ENTRIES-1:0]                is_acquire_q;
  logic [ENTRIES-1:0]                is_release_q;
  logic [ENTRIES-1:0]                last_access_q;
  logic [ENTRIES-1:0]                last_boundary_q;
  logic [ENTRIES-1:0]                last_acquire_q;
  logic [ENTRIES-1:0]                previous_access_q;
  logic [ENTRIES-1:0]                previous_boundary_q;
  logic [ENTRIES-1:0]                previous_acquire_q;
  logic [ENTRIES-1:0]                earlier_boundary_q;
  logic [4:0]                        input_kind;
  logic                              returned_q;
  logic [SLOT_BITS-1:0]              returned_slot_q;
  logic [1:0]                        free_slot_epoch;
  logic [ENTRIES-1:0][7:0]           slot_wait_q;
  logic [ENTRIES-1:0]                share;
  logic [ENTRIES-1:0]                learn;
  logic [ENTRIES-1:0]                expired;

  assign free_slot_epoch = current_q[free_slot];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      quota_next[entry] = quota_entry_q[entry];
      if (quota_write_valid_q && (quota_write_wavefront_q == wavefront_q[entry])) begin
        quota_next[entry] = quota_write_data_q;
      end
    end
  end

  // Give the slot that the winner takes to the younger entries of its wavefront at once. An
  // entry written at the same edge misses it and learns it from the token one edge later.
  logic [ENTRIES-1:0] token_hit;
  logic [ENTRIES-1:0] access_q;
  logic [ENTRIES-1:0] win_access;
  logic [ENTRIES-1:0] win_boundary_hit;
  logic [ENTRIES-1:0] win_acquire;

  assign access_q = is_load_q | is_store_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      win_access[entry] = ((win & behind_q[entry] & access_q) != '0);
      win_boundary_hit[entry] = ((win & behind_q[entry] & is_boundary_q) != '0);
      win_acquire[entry] = ((win & behind_q[entry] & is_acquire_q) != '0);
      share[entry] = ((win & behind_q[entry] & ~slot_valid_q) != '0);
      token_hit[entry] = token_valid_q && (token_wavefront_q == wavefront_q[entry]);
      learn[entry] = !slot_valid_q[entry] && token_allocate_q && token_hit[entry];
    end
  end

  // The status of a slot that was just taken is that of an idle slot.
  status_t [ENTRIES-1:0] status_looked_up;
  status_t [ENTRIES-1:0] status_idle;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      status_looked_up[entry] = status_of(slot_select_q[entry], quota_next[entry]);
      status_idle[entry].quota_reached = reached(10'd0, quota_next[entry]);
      status_idle[entry].full = 1'b0;
      status_idle[entry].hold = 1'b0;
      status_idle[entry].current = free_slot_epoch;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      status_q[entry] <= share[entry] ? status_idle[entry] : status_looked_up[entry];
    end
  end

  // record the tokens that the status misses, by kind
  assign input_kind = {(input_q.opcode == OPCODE_RELEASE), (input_q.opcode == OPCODE_ACQUIRE),
                       (input_q.opcode == OPCODE_FENCE) || (input_q.opcode == OPCODE_RELEASE),
                       (input_q.opcode == OPCODE_STORE),
                       (input_q.opcode == OPCODE_LOAD) || (input_q.opcode == OPCODE_ACQUIRE)};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      last_access_q[entry] <= win_access[entry];
      last_boundary_q[entry] <= win_boundary_hit[entry];
      last_acquire_q[entry] <= win_acquire[entry];
      earlier_boundary_q[entry] <= previous_boundary_q[entry];
      if (write_entry[entry]) begin
        {is_release_q[entry], is_acquire_q[entry], is_boundary_q[entry], is_store_q[entry], is_load_q[entry]} <= input_kind;
        previous_access_q[entry] <= input_token_hit && (token_kind_q == TOKEN_ACCESS);
        previous_boundary_q[entry] <= input_token_hit && (token_kind_q != TOKEN_ACCESS);
        previous_acquire_q[entry] <= input_token_hit && token_acquire_q;
      end else begin
        previous_access_q[entry] <= token_hit[entry] && (token_kind_q == TOKEN_ACCESS);
        previous_boundary_q[entry] <= token_hit[entry] && (token_kind_q != TOKEN_ACCESS);
        previous_acquire_q[entry] <= token_hit[entry] && token_acquire_q;
      end
    end
  end

  // A slotless entry follows the free slot at every edge, because its slot is not read until
  // its valid bit is set. A share then only sets the valid bit, which keeps the decision off
  // the slot registers.
  logic [ENTRIES-1:0]                slot_valid_early;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] slot_early;
  select_t [ENTRIES-1:0]             select_early;
  logic [ENTRIES-1:0]                drop;
  select_t                           input_select;
  select_t                           token_select;
  select_t                           free_select;

  assign input_select = decode(input_slot);
  assign token_select = decode(token_slot_q);
  assign free_select = decode(free_slot);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drop[entry] = returned_q && !looked_up_q[entry] && slot_valid_q[entry] && (slot_q[entry] == returned_slot_q);
      slot_valid_early[entry] = slot_valid_q[entry];
      slot_early[entry] = slot_q[entry];
      select_early[entry] = slot_select_q[entry];
      if (write_entry[entry]) begin
        slot_valid_early[entry] = input_slot_valid;
        slot_early[entry] = input_slot;
        select_early[entry] = input_select;
      end else if (learn[entry]) begin
        slot_valid_early[entry] = 1'b1;
        slot_early[entry] = token_slot_q;
        select_early[entry] = token_select;
      end else if (drop[entry]) begin
        slot_valid_early[entry] = 1'b0;
      end else if (!slot_valid_q[entry]) begin
        slot_early[entry] = free_slot;
        select_early[entry] = free_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      slot_valid_q[entry] <= slot_valid_early[entry] || share[entry];
      slot_q[entry] <= slot_early[entry];
      slot_select_q[entry] <= select_early[entry];
      if (write_entry[entry]) begin
        quota_entry_q[entry] <= quota_q[input_q.wavefront];
        looked_up_q[entry] <= 1'b0;
        slot_wait_q[entry] <= '0;
      end else begin
        quota_entry_q[entry] <= quota_next[entry];
        looked_up_q[entry] <= !learn[entry];
        if (parked_q[entry] && !slot_valid_q[entry] && (slot_wait_q[entry] != 8'hff)) begin
          slot_wait_q[entry] <= slot_wait_q[entry] + 8'd1;
        end
      end
    end
  end

  // A parked request that has waited too long for a slot stops the intake and keeps the
  // intake entries from taking a slot, so the next slot given back goes to a parked request.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      expired[entry] = valid_q[entry] && parked_q[entry] && !slot_valid_q[entry] && (slot_wait_q[entry] == 8'hff);
    end
  end

  // Register the starvation flag, which only delays the intake by one more cycle.
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      starving <= 1'b0;
    end else begin
      starving <= (expired != '0);
    end
  end

  // AXI queue credits and ID resources
  logic [2:0]      ar_count_q;
  logic [2:0]      aw_count_q;
  logic [2:0]      w_count_q;
  logic [2:0]      ar_count_next;
  logic [2:0]      aw_count_next;
  logic [2:0]      w_count_next;
  logic            ar_open_q;
  logic            aw_open_q;
  logic            w_open_q;
  logic [1:0]      load_available;
  logic [1:0][8:0] load_id;
  logic [1:0]      load_take;
  logic            last_load_q;
  logic            other_bank_q;
  logic            load_bank;
  logic            load_ready;
  logic            store_available;
  logic [6:0]      store_id;
  logic            store_ready;

  // Alternate the banks for back-to-back loads, so that a delayed context write never meets
  // the next one.
  assign load_bank = last_load_q ? other_bank_q : !load_available[0];
  assign load_ready = (last_load_q ? load_available[other_bank_q] : (|load_available)) && ar_open_q;
  assign store_ready = store_available && aw_open_q && w_open_q;

  // check each entry against its slot and the tokens that its status misses
  logic [ENTRIES-1:0]      must_wait;
  logic [ENTRIES-1:0]      eligible;
  logic [ENTRIES-1:0][1:0] epoch;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    logic [2:0] reached_now;
    logic       quota_hit;
    logic       hold_wait;
    logic       quota_wait;
    logic       epoch_wait;
    logic       slot_wait;
    logic       resources;

    assign reached_now = status_q[entry].quota_reached;

    // pick the comparison for the accesses issued since the status was read
    always_comb begin
      if (last_access_q[entry] && previous_access_q[entry]) begin
        quota_hit = reached_now[2];
      end else if (last_access_q[entry] || previous_access_q[entry]) begin
        quota_hit = reached_now[1];
      end else begin
        quota_hit = reached_now[0];
      end
    end

    // An acquire's hold stops the loads, stores and acquires of its wavefront behind it. A
    // fence or release sends nothing to the fabric and completes only when the acquire's epoch
    // has drained, so it does not wait for the hold.
    assign hold_wait = access_q[entry] && slot_valid_q[entry]
                       && (status_q[entry].hold || last_acquire_q[entry] || previous_acquire_q[entry]);
    assign quota_wait = access_q[entry] && slot_valid_q[entry] && quota_hit;
    assign epoch_wait = is_boundary_q[entry] && slot_valid_q[entry]
                        && (status_q[entry].full || last_boundary_q[entry] || previous_boundary_q[entry]
                            || earlier_boundary_q[entry]);
    assign slot_wait = !slot_valid_q[entry] && (!free_slot_available || (starving && !parked_q[entry]));

    assign must_wait[entry] = hold_wait || quota_wait || epoch_wait || slot_wait;
    assign resources = (!is_load_q[entry] || load_ready) && (!is_store_q[entry] || store_ready);
    assign eligible[entry] = valid_q[entry] && looked_up_q[entry] && !must_wait[entry] && !blocked[entry] && resources;
    assign epoch[entry] = slot_valid_q[entry]
                          ? (status_q[entry].current + 2'(last_boundary_q[entry]) + 2'(previous_boundary_q[entry]))
                          : free_slot_epoch;
  end

  // Issue the oldest eligible parked request, else the intake head. When the head cannot
  // issue, the entry behind it may, which lets the intake catch up after a parked request
  // has taken a cycle.
  logic [ENTRIES-1:0] parked_eligible;
  logic [ENTRIES-1:0] oldest_parked;
  logic               park_issue;
  logic               head_eligible;
  logic               next_eligible;
  logic               park_room;

  always_comb begin
    parked_eligible = eligible & parked_q;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_parked[entry] = parked_eligible[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (parked_eligible[other] && older_q[other][entry]) begin
          oldest_parked[entry] = 1'b0;
        end
      end
    end
  end

  assign park_issue = (parked_eligible != '0);
  assign head_eligible = ((head & eligible) != '0);
  assign next_eligible = ((next & eligible) != '0);
  assign win = oldest_parked
               | (head & eligible & {ENTRIES{!park_issue}})
               | (next & eligible & {ENTRIES{!park_issue && !head_eligible}});
  assign issue = park_issue || head_eligible || next_eligible;

  // Select the payload without the eligibility of the entry behind the head, which matters
  // only when something issues. The select then differs from the winner, so the payload's
  // large fanout stays off the winner's other loads.
  logic [ENTRIES-1:0] payload_select;

  assign payload_select = oldest_parked
                          | (head & {ENTRIES{!park_issue && head_eligible}})
                          | (next & {ENTRIES{!park_issue && !head_eligible}});

  // park the intake head when it must wait
  assign park_room = (parked_count < COUNT_BITS'(PARK_ENTRIES));
  assign park = head & looked_up_q & (must_wait | blocked) & {ENTRIES{park_room}};

  // select the winner
  logic                 win_acquire_kind;
  logic                 win_release;
  logic [6:0]           win_wavefront;
  logic                 win_slot_valid;
  logic [SLOT_BITS-1:0] win_slot;
  logic [1:0]           win_epoch;
  logic                 win_load;
  logic                 win_store;
  logic                 win_boundary;
  logic [47:0]          win_address;
  logic [15:0]          win_dest;
  logic [511:0]         win_data;
  logic [63:0]          win_strobe;

  always_comb begin
    win_acquire_kind = 1'b0;
    win_release = 1'b0;
    win_wavefront = '0;
    win_slot_valid = 1'b0;
    win_slot = '0;
    win_epoch = '0;
    win_load = 1'b0;
    win_store = 1'b0;
    win_boundary = 1'b0;
    win_address = '0;
    win_dest = '0;
    win_data = '0;
    win_strobe = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      win_acquire_kind |= win[entry] && is_acquire_q[entry];
      win_release |= win[entry] && is_release_q[entry];
      win_wavefront |= win[entry] ? wavefront_q[entry] : '0;
      win_slot_valid |= win[entry] && slot_valid_q[entry];
      win_slot |= win[entry] ? slot_q[entry] : '0;
      win_epoch |= win[entry] ? epoch[entry] : '0;
      win_load |= win[entry] && is_load_q[entry];
      win_store |= win[entry] && is_store_q[entry];
      win_boundary |= win[entry] && is_boundary_q[entry];
      win_address |= payload_select[entry] ? address_q[entry] : '0;
      win_dest |= payload_select[entry] ? dest_q[entry] : '0;
      win_data |= payload_select[entry] ? data_q[entry] : '0;
      win_strobe |= payload_select[entry] ? strobe_q[entry] : '0;
    end
  end

  assign allocate = issue && !win_slot_valid;

  logic [SLOT_BITS-1:0] issue_slot;

  assign issue_slot = win_slot_valid ? win_slot : free_slot;

  // issue token
  logic                 previous_valid_q;
  logic [SLOT_BITS-1:0] previous_slot_q;
  logic                 earlier_valid_q;
  logic [SLOT_BITS-1:0] earlier_slot_q;

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      token_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
      earlier_valid_q <= 1'b0;
    end else begin
      token_valid_q <= issue;
      previous_valid_q <= token_valid_q;
      earlier_valid_q <= previous_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    earlier_slot_q <= previous_slot_q;
    previous_slot_q <= token_slot_q;
    token_acquire_q <= win_acquire_kind;
    token_slot_q <= issue_slot;
    token_kind_q <= win_boundary ? (win_release ? TOKEN_RELEASE : TOKEN_FENCE) : TOKEN_ACCESS;
    token_epoch_q <= win_epoch;
    token_allocate_q <= allocate;
    token_wavefront_q <= win_wavefront;
  end
  // issue output register
  logic issue_access;
  logic issue_clk;

  assign issue_access = issue && (win_load || win_store);

  // Clock the register on every issue, because the valid alone marks a fence.
  mct_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .scan_enable(scan_enable),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_access;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_store_q <= win_store;
    issue_acquire_q <= win_acquire_kind;
    issue_id_q <= win_store ? {2'b00, store_id} : load_id[load_bank];
    issue_address_q <= win_address;
    issue_data_q <= win_data;
    issue_strobe_q <= win_strobe;
    issue_wavefront_q <= win_wavefront;
    issue_epoch_q <= win_epoch;
    issue_dest_q <= win_dest;
  end

  // ID free lists
  logic [1:0][8:0] load_in_use;
  logic [7:0]      store_in_use;
  logic            load_issue;
  logic            store_issue;

  assign load_issue = issue && win_load;
  assign store_issue = issue && win_store;

  for (genvar bank = 0; bank < 2; bank++) begin : g_load_bank
    assign load_take[bank] = load_issue && (load_bank == 1'(bank));

    mct_free_list #(
      .IDS    (LOAD_IDS / 2),
      .ID_BASE(bank * LOAD_IDS / 2),
      .ID_BITS(LOAD_ID_BITS)
    ) u_load_ids (
      .clk        (clk),
      .reset      (reset_logic_q),
      .available_q(load_available[bank]),
      .id_q       (load_id[bank]),
      .take       (load_take[bank]),
      .give       (load_free_valid_q && (load_free_id_q[8] == 1'(bank))),
      .give_id    (load_free_id_q),
      .in_use     (load_in_use[bank])
    );
  end

  mct_free_list #(
    .IDS    (STORE_IDS),
    .ID_BASE(0),
    .ID_BITS(STORE_ID_BITS)
  ) u_store_ids (
    .clk        (clk),
    .reset      (reset_logic_q),
    .available_q(store_available),
    .id_q       (store_id),
    .take       (store_issue),
    .give       (store_free_valid_q),
    .give_id    (store_free_id_q),
    .in_use     (store_in_use)
  );

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      last_load_q <= 1'b0;
      other_bank_q <= 1'b0;
    end else begin
      last_load_q <= load_issue;
      if (load_issue) begin
        other_bank_q <= !load_bank;
      end
    end
  end

  // AXI queue credits, with a registered flag for a credit left
  assign ar_count_next = ar_count_q + 3'(ar_credit_q) - 3'(load_issue);
  assign aw_count_next = aw_count_q + 3'(aw_credit_q) - 3'(store_issue);
  assign w_count_next = w_count_q + 3'(w_credit_q) - 3'(store_issue);

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      ar_count_q <= 3'(QUEUE_DEPTH);
      aw_count_q <= 3'(QUEUE_DEPTH);
      w_count_q <= 3'(QUEUE_DEPTH);
      ar_open_q <= 1'b1;
      aw_open_q <= 1'b1;
      w_open_q <= 1'b1;
    end else begin
      ar_count_q <= ar_count_next;
      aw_count_q <= aw_count_next;
      w_count_q <= w_count_next;
      ar_open_q <= (ar_count_next != '0);
      aw_open_q <= (aw_count_next != '0);
      w_open_q <= (w_count_next != '0);
    end
  end

  // slot give-back, chosen one edge ahead and checked again when it is applied
  logic                       giveback_valid_q;
  logic [SLOT_BITS-1:0]       giveback_slot_q;
  logic [WAVEFRONT_SLOTS-1:0] giveback_select_q;
  logic [6:0]                 giveback_wavefront_q;
  logic                       giveback_pending;
  logic                       giveback;
  logic                       giveback_found;
  logic [SLOT_BITS-1:0]       giveback_next;
  logic [6:0]                 giveback_wavefront;

  // Find the lowest candidate by a tree of two-way choices that carries each slot's wavefront
  // along, so that no multiplexer follows the search. Leave out the slot under check, so that
  // no slot is chosen twice in a row and every edge can give one back.
  always_comb begin
    logic [WAVEFRONT_SLOTS-1:0] candidates;
    logic                       node_valid [SLOT_BITS + 1][1 << SLOT_BITS];
    logic [SLOT_BITS-1:0]       node_index [SLOT_BITS + 1][1 << SLOT_BITS];
    logic [6:0]                 node_wavefront [SLOT_BITS + 1][1 << SLOT_BITS];
    candidates = slot_held_q & slot_idle_q & ~hold_q & ~giveback_select_q;
    for (int leaf = 0; leaf < (1 << SLOT_BITS); leaf++) begin
      node_valid[0][leaf] = (leaf < WAVEFRONT_SLOTS) ? candidates[leaf] : 1'b0;
      node_index[0][leaf] = '0;
      node_wavefront[0][leaf] = (leaf < WAVEFRONT_SLOTS) ? slot_wavefront_q[leaf] : '0;
    end
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int node = 0; node < ((1 << SLOT_BITS) >> level); node++) begin
        node_valid[level][node] = node_valid[level - 1][2 * node] || node_valid[level - 1][2 * node + 1];
        if (node_valid[level - 1][2 * node]) begin
          node_index[level][node] = node_index[level - 1][2 * node];
          node_wavefront[level][node] = node_wavefront[level - 1][2 * node];
        end else begin
          node_index[level][node] = node_index[level - 1][2 * node + 1] | (SLOT_BITS'(1) << (level - 1));
          node_wavefront[level][node] = node_wavefront[level - 1][2 * node + 1];
        end
      end
    end
    giveback_found = node_valid[SLOT_BITS][0];
    giveback_next = node_index[SLOT_BITS][0];
    giveback_wavefront = node_wavefront[SLOT_BITS][0];
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      giveback_valid_q <= 1'b0;
      giveback_slot_q <= '0;
      giveback_select_q <= '0;
    end else begin
      giveback_valid_q <= giveback_found;
      giveback_slot_q <= giveback_next;
      giveback_select_q <= WAVEFRONT_SLOTS'(giveback_found) << giveback_next;
    end
  end

  // remember the slot given back, for a request that moved into the pool at the same edge
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      returned_q <= 1'b0;
    end else begin
      returned_q <= giveback;
    end
  end

  always_ff @(posedge clk) begin
    returned_slot_q <= giveback_slot_q;
  end

  // A held slot keeps its wavefront, and one that was just taken fails the token check below.
  always_ff @(posedge clk) begin
    giveback_wavefront_q <= giveback_wavefront;
  end

  // Keep the slot of a wavefront that has a request in the pool. A request in the input
  // register is not checked, to keep it off the map lookup's fanout. If it moves into the pool
  // at the same edge, it drops the slot one edge later and takes a new one when it issues.
  always_comb begin
    giveback_pending = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid_q[entry] && (wavefront_q[entry] == giveback_wavefront_q)) begin
        giveback_pending = 1'b1;
      end
    end
  end

  // The candidate was held, idle and free of an acquire when it was chosen. Only a token
  // decided since then can change that, so the three newest tokens are checked instead of
  // reading the slot state again.
  assign giveback = giveback_valid_q && !giveback_pending
                    && !(token_valid_q && (token_slot_q == giveback_slot_q))
                    && !(previous_valid_q && (previous_slot_q == giveback_slot_q))
                    && !(earlier_valid_q && (earlier_slot_q == giveback_slot_q));

  // slot free list
  logic [$clog2(WAVEFRONT_SLOTS + 1)-1:0] slot_in_use;

  mct_free_list #(
    .IDS    (WAVEFRONT_SLOTS),
    .ID_BASE(0),
    .ID_BITS(SLOT_BITS)
  ) u_slots (
    .clk        (clk),
    .reset      (reset_logic_q),
    .available_q(free_slot_available),
    .id_q       (free_slot),
    .take       (allocate),
    .give       (giveback),
    .give_id    (giveback_slot_q),
    .in_use     (slot_in_use)
  );

  // Update the hold, epoch and map from the issue token one edge after the decision, to keep
  // their decoders off the decision path. The lookups add the recent tokens back.
  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      if (reset_logic_q) begin
        hold_q[index] <= 1'b0;
        current_q[index] <= '0;
        slot_held_q[index] <= 1'b0;
      end else begin
        if (token_valid_q && token_acquire_q && (token_slot_q == SLOT_BITS'(index))) begin
          hold_q[index] <= 1'b1;
        end else if (hold_clear_valid && (hold_clear_slot == SLOT_BITS'(index))) begin
          hold_q[index] <= 1'b0;
        end
        if (token_valid_q && (token_kind_q != TOKEN_ACCESS) && (token_slot_q == SLOT_BITS'(index))) begin
          current_q[index] <= current_q[index] + 2'd1;
        end
        if (allocate && (free_slot == SLOT_BITS'(index))) begin
          slot_held_q[index] <= 1'b1;
        end else if (giveback && giveback_select_q[index]) begin
          slot_held_q[index] <= 1'b0;
        end
      end
    end
  end

  // wavefront-to-slot map
  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVEFRONTS; index++) begin
      if (reset_logic_q) begin
        slot_map_valid_q[index] <= 1'b0;
      end else if (token_valid_q && token_allocate_q && (token_wavefront_q == 7'(index))) begin
        slot_map_valid_q[index] <= 1'b1;
      end else if (giveback && (giveback_wavefront_q == 7'(index))) begin
        slot_map_valid_q[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVEFRONTS; index++) begin
      if (token_valid_q && token_allocate_q && (token_wavefront_q == 7'(index))) begin
        slot_map_q[index] <= token_slot_q;
      end
    end
  end

  // request ready
  logic [COUNT_BITS:0] held_next;

  // Count a request that may arrive at this edge as present, because req_valid must not reach
  // logic before its input register.
  assign held_next = (COUNT_BITS + 1)'(pool_count) - (COUNT_BITS + 1)'(issue) + (COUNT_BITS + 1)'(pool_write)
                     + (COUNT_BITS + 1)'(req_ready || (input_valid_q && !input_move));

  always_ff @(posedge clk) begin
    if (reset_port) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !starving && (held_next <= (COUNT_BITS + 1)'(ENTRIES - 1));
    end
  end

  // status
  assign loads_outstanding = 10'(load_in_use[0]) + 10'(load_in_use[1]);
  assign stores_outstanding = store_in_use;
  assign slots_in_use = 7'(slot_in_use);

  // check the decision
  assert property (@(posedge clk) disable iff (reset_logic_q) (win & (win - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset_logic_q) allocate |-> free_slot_available);
  assert property (@(posedge clk) disable iff (reset_logic_q) input_valid_q && req_ready |-> input_move);
  assert property (@(posedge clk) disable iff (reset_logic_q) ar_count_q <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (reset_logic_q) aw_count_q <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (reset_logic_q) w_count_q <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (reset_logic_q) issue && win_boundary |-> !slot_epoch_full_q[issue_slot]
                                                                 || !win_slot_valid);
  assert property (@(posedge clk) disable iff (reset_logic_q) (win & park) == '0);

endmodule
