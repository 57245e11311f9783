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

  // wavefront-to-slot map
  output logic [mct_pkg::WAVEFRONTS-1:0]                slot_map_valid_q,
  output logic [mct_pkg::WAVEFRONTS-1:0][SLOT_BITS-1:0] slot_map_q,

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

  import mct_pkg::*;

  localparam int ENTRIES = PARK_ENTRIES;
  localparam int CANDIDATES = ENTRIES + 1;
  localparam int HEAD = ENTRIES;

  typedef struct packed {
    logic [2:0]   opcode;
    logic [47:0]  address;
    logic [6:0]   wavefront;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;
  } request_t;

  // slot and quota of a waiting request
  typedef struct packed {
    logic                 slot_valid;
    logic [SLOT_BITS-1:0] slot;
    logic [9:0]           quota;
  } lookup_t;

  logic                 issue;
  logic                 allocate;
  logic                 input_allocate_hit;
  logic                 spare_allocate_hit;
  logic                 head_allocate_hit;
  logic [ENTRIES-1:0]   park_allocate_hit;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 free_slot_available;
  logic                 starving;
  logic                 head_dequeue;

  // update a waiting request for this edge's slot allocation and quota write
  function automatic lookup_t refresh(lookup_t current, logic [6:0] wavefront, logic allocate_hit);
    refresh = current;
    if (allocate_hit) begin
      refresh.slot_valid = 1'b1;
      refresh.slot = free_slot;
    end
    if (quota_write_valid_q && (quota_write_wavefront_q == wavefront)) begin
      refresh.quota = quota_write_data_q;
    end
  endfunction

  // request input register
  logic     input_valid_q;
  request_t input_q;
  logic     input_clk;
  logic     input_move;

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

  // look up the slot and quota of the request entering the skid buffer
  lookup_t              input_lookup;
  logic                 input_slot_valid;
  logic [SLOT_BITS-1:0] input_slot;

  // add the slot taken by the last token, which the map receives one edge later
  always_comb begin
    input_slot_valid = slot_map_valid_q[input_q.wavefront];
    input_slot = slot_map_q[input_q.wavefront];
    if (token_valid_q && token_allocate_q && (token_wavefront_q == input_q.wavefront)) begin
      input_slot_valid = 1'b1;
      input_slot = token_slot_q;
    end
  end

  always_comb begin
    input_lookup.slot_valid = input_slot_valid;
    input_lookup.slot = input_slot;
    input_lookup.quota = quota_q[input_q.wavefront];
    if (input_allocate_hit) begin
      input_lookup.slot_valid = 1'b1;
      input_lookup.slot = free_slot;
    end
  end

  // skid buffer of two entries, head first
  logic     head_valid_q;
  request_t head_q;
  lookup_t  head_lookup_q;
  logic     spare_valid_q;
  request_t spare_q;
  lookup_t  spare_lookup_q;
  logic     head_free;
  logic     head_load;
  logic     spare_load;
  logic     head_clk;
  logic     spare_clk;
  lookup_t  head_lookup_next;
  lookup_t  spare_lookup_next;
  lookup_t  head_lookup_refreshed;
  lookup_t  spare_lookup_refreshed;

  assign head_free = !head_valid_q || head_dequeue;
  assign head_load = head_free && (spare_valid_q || input_valid_q);
  assign spare_load = input_valid_q && (head_free ? spare_valid_q : !spare_valid_q);
  assign input_move = input_valid_q && (!spare_valid_q || head_free);

  mct_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .scan_enable(scan_enable),
    .gated_clk  (head_clk)
  );

  mct_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .scan_enable(scan_enable),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : input_q;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= input_q;
  end

  assign head_lookup_refreshed = refresh(head_lookup_q, head_q.wavefront, head_allocate_hit);
  assign spare_lookup_refreshed = refresh(spare_lookup_q, spare_q.wavefront, spare_allocate_hit);

  always_comb begin
    spare_lookup_next = spare_load ? input_lookup : spare_lookup_refreshed;
    head_lookup_next = head_lookup_refreshed;
    if (head_load) begin
      head_lookup_next = spare_valid_q ? spare_lookup_refreshed : input_lookup;
    end
  end

  always_ff @(posedge clk) begin
    head_lookup_q <= head_lookup_next;
    spare_lookup_q <= spare_lookup_next;
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_free ? (spare_valid_q || input_valid_q) : 1'b1;
      spare_valid_q <= head_free ? (spare_valid_q && input_valid_q) : (spare_valid_q || input_valid_q);
    end
  end

  // park queue
  logic [ENTRIES-1:0]                park_push_entry;
  logic [ENTRIES-1:0]                park_valid_q;
  logic                              park_full;
  logic [ENTRIES-1:0]                park_first;
  logic [ENTRIES-1:0][ENTRIES-1:0]   park_older_q;
  logic [ENTRIES-1:0][2:0]           park_opcode_q;
  logic [ENTRIES-1:0][6:0]           park_wavefront_q;
  logic [ENTRIES-1:0]                park_slot_valid_q;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] park_slot_q;
  logic [ENTRIES-1:0][9:0]           park_quota_q;
  logic [ENTRIES-1:0]                park_expired;
  logic [ENTRIES-1:0][47:0]          park_address_q;
  logic [ENTRIES-1:0][15:0]          park_dest_q;
  logic [ENTRIES-1:0][511:0]         park_data_q;
  logic [ENTRIES-1:0][63:0]          park_strobe_q;
  logic                              head_park;
  logic [ENTRIES-1:0]                park_win;

  mct_park_queue #(
    .WAVEFRONT_SLOTS(WAVEFRONT_SLOTS)
  ) u_park_queue (
    .clk                    (clk),
    .reset                  (reset_logic_q),
    .scan_enable            (scan_enable),
    .push                   (head_park),
    .push_entry             (park_push_entry),
    .push_opcode            (head_q.opcode),
    .push_address           (head_q.address),
    .push_wavefront         (head_q.wavefront),
    .push_dest              (head_q.dest),
    .push_data              (head_q.data),
    .push_strobe            (head_q.strobe),
    .push_slot_valid        (head_lookup_refreshed.slot_valid),
    .push_slot              (head_lookup_refreshed.slot),
    .push_quota             (head_lookup_refreshed.quota),
    .valid_q                (park_valid_q),
    .full                   (park_full),
    .first_of_wavefront     (park_first),
    .older_q                (park_older_q),
    .opcode_q               (park_opcode_q),
    .wavefront_q            (park_wavefront_q),
    .slot_valid_q           (park_slot_valid_q),
    .slot_q                 (park_slot_q),
    .quota_q                (park_quota_q),
    .slot_wait_expired      (park_expired),
    .address_q              (park_address_q),
    .dest_q                 (park_dest_q),
    .data_q                 (park_data_q),
    .strobe_q               (park_strobe_q),
    .pop                    (park_win),
    .slot_allocate_hit      (park_allocate_hit),
    .slot_allocate_slot     (free_slot),
    .quota_write_valid_q    (quota_write_valid_q),
    .quota_write_wavefront_q(quota_write_wavefront_q),
    .quota_write_data_q     (quota_write_data_q)
  );

  // A parked request that has waited too long for a slot stops the intake and keeps the head
  // from taking a slot, so the next slot given back goes to the park queue.
  assign starving = |park_expired;

  // issue-side slot state
  logic [WAVEFRONT_SLOTS-1:0]      hold_q;
  logic [WAVEFRONT_SLOTS-1:0][1:0] current_q;
  logic [WAVEFRONT_SLOTS-1:0]      slot_held_q;

  // AXI queue credits and ID resources
  logic [2:0]           ar_count_q;
  logic [2:0]           aw_count_q;
  logic [2:0]           w_count_q;
  logic [1:0]           load_available;
  logic [1:0][8:0]      load_id;
  logic [1:0]           load_take;
  logic                 last_load_q;
  logic                 other_bank_q;
  logic                 load_bank;
  logic                 load_ready;
  logic                 store_available;
  logic [6:0]           store_id;
  logic                 store_ready;

  // Alternate the banks for back-to-back loads, so that a delayed context write never meets
  // the next one.
  assign load_bank = last_load_q ? other_bank_q : !load_available[0];
  assign load_ready = (last_load_q ? load_available[other_bank_q] : (|load_available)) && (ar_count_q != '0);
  assign store_ready = store_available && (aw_count_q != '0) && (w_count_q != '0);

  // Look up the slot state of every waiting request one edge ahead of the decision. The two
  // tokens decided since then are added back at the decision, and the hold clears and
  // decrements that the lookup misses only delay a request. The lookups do not depend on
  // the decision: it only registers which of them each position takes.
  typedef struct packed {
    logic [2:0] quota_reached;
    logic       full;
    logic       hold;
    logic [1:0] current;
  } status_t;

  // compare the quota with the total and with one or two more accesses
  function automatic logic [2:0] reached(logic [9:0] total, logic [9:0] limit);
    for (int extra = 0; extra < 3; extra++) begin
      reached[extra] = (limit != '0) && ((11'(total) + 11'(extra)) >= 11'(limit));
    end
  endfunction

  function automatic status_t status_of(logic [SLOT_BITS-1:0] index, logic [9:0] limit);
    status_of.quota_reached = reached(slot_total_q[index], limit);
    status_of.full = slot_epoch_full_q[index];
    status_of.hold = hold_q[index];
    status_of.current = current_q[index];
  endfunction

  // A slot taken by the last token was idle, so its total is zero and it holds no open
  // boundary or acquire.
  logic [1:0] taken_slot_epoch;
  logic [1:0] free_slot_epoch;

  assign taken_slot_epoch = current_q[token_slot_q];
  assign free_slot_epoch = current_q[free_slot];

  function automatic status_t taken_status(logic [9:0] limit);
    taken_status.quota_reached = reached(10'd0, limit);
    taken_status.full = 1'b0;
    taken_status.hold = 1'b0;
    taken_status.current = taken_slot_epoch;
  endfunction

  localparam logic [1:0] FROM_HEAD = 2'd0;
  localparam logic [1:0] FROM_SPARE = 2'd1;
  localparam logic [1:0] FROM_INPUT = 2'd2;

  status_t                 head_stay_q;
  status_t                 head_spare_q;
  status_t                 head_input_q;
  logic [1:0]              head_source_q;
  logic                    head_taken_q;
  status_t [ENTRIES-1:0]   park_own_q;
  logic [ENTRIES-1:0]      park_pushed_q;
  logic [ENTRIES-1:0]      park_taken_q;
  logic [ENTRIES-1:0][9:0] park_quota_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_quota_next[entry] = park_quota_q[entry];
      if (quota_write_valid_q && (quota_write_wavefront_q == park_wavefront_q[entry])) begin
        park_quota_next[entry] = quota_write_data_q;
      end
    end
  end

  // look up every source
  always_ff @(posedge clk) begin
    head_stay_q <= status_of(head_lookup_q.slot, head_lookup_refreshed.quota);
    head_spare_q <= status_of(spare_lookup_q.slot, spare_lookup_refreshed.quota);
    head_input_q <= status_of(input_slot, input_lookup.quota);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_own_q[entry] <= status_of(park_slot_q[entry], park_quota_next[entry]);
    end
  end

  // record which lookup each position takes
  always_ff @(posedge clk) begin
    if (!head_load) begin
      head_source_q <= FROM_HEAD;
      head_taken_q <= head_allocate_hit;
    end else if (spare_valid_q) begin
      head_source_q <= FROM_SPARE;
      head_taken_q <= spare_allocate_hit;
    end else begin
      head_source_q <= FROM_INPUT;
      head_taken_q <= input_allocate_hit;
    end
    park_pushed_q <= park_push_entry;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_taken_q[entry] <= park_push_entry[entry] ? head_allocate_hit : park_allocate_hit[entry];
    end
  end

  // tokens decided since the lookup, newest first
  logic                 previous_valid_q;
  logic [SLOT_BITS-1:0] previous_slot_q;
  logic [1:0]           previous_kind_q;
  logic                 previous_acquire_q;
  logic                 earlier_valid_q;
  logic [SLOT_BITS-1:0] earlier_slot_q;
  logic [1:0]           earlier_kind_q;
  logic                 token_acquire_q;

  // candidates: park entries, then the intake head
  logic [CANDIDATES-1:0][2:0]           opcode;
  logic [CANDIDATES-1:0][6:0]           wavefront;
  logic [CANDIDATES-1:0]                slot_valid;
  logic [CANDIDATES-1:0][SLOT_BITS-1:0] slot;
  status_t [CANDIDATES-1:0]             status;
  logic [CANDIDATES-1:0]                is_load;
  logic [CANDIDATES-1:0]                is_store;
  logic [CANDIDATES-1:0]                is_boundary;
  logic [CANDIDATES-1:0]                must_wait;
  logic [CANDIDATES-1:0]                resources;
  logic [CANDIDATES-1:0][1:0]           epoch;
  logic [CANDIDATES-1:0]                win;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      opcode[entry] = park_opcode_q[entry];
      wavefront[entry] = park_wavefront_q[entry];
      slot_valid[entry] = park_slot_valid_q[entry];
      slot[entry] = park_slot_q[entry];
      if (park_taken_q[entry]) begin
        status[entry] = taken_status(park_quota_q[entry]);
      end else if (park_pushed_q[entry]) begin
        status[entry] = head_stay_q;
      end else begin
        status[entry] = park_own_q[entry];
      end
    end
    opcode[HEAD] = head_q.opcode;
    wavefront[HEAD] = head_q.wavefront;
    slot_valid[HEAD] = head_lookup_q.slot_valid;
    slot[HEAD] = head_lookup_q.slot;
    if (head_taken_q) begin
      status[HEAD] = taken_status(head_lookup_q.quota);
    end else begin
      unique case (head_source_q)
        FROM_SPARE: status[HEAD] = head_spare_q;
        FROM_INPUT: status[HEAD] = head_input_q;
        default:    status[HEAD] = head_stay_q;
      endcase
    end
  end

  // check each candidate against its slot
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic        last_hit;
    logic        previous_hit;
    logic        last_access;
    logic        last_boundary;
    logic        previous_access;
    logic        previous_boundary;
    logic        earlier_boundary;
    logic [1:0]  recent_accesses;
    logic        hold_wait;
    logic        quota_wait;
    logic        epoch_wait;
    logic        slot_wait;

    assign is_load[candidate] = (opcode[candidate] == OPCODE_LOAD) || (opcode[candidate] == OPCODE_ACQUIRE);
    assign is_store[candidate] = (opcode[candidate] == OPCODE_STORE);
    assign is_boundary[candidate] = (opcode[candidate] == OPCODE_FENCE) || (opcode[candidate] == OPCODE_RELEASE);

    // add back the tokens that the lookup missed
    assign last_hit = token_valid_q && (token_slot_q == slot[candidate]);
    assign previous_hit = previous_valid_q && (previous_slot_q == slot[candidate]);
    assign last_access = last_hit && (token_kind_q == TOKEN_ACCESS);
    assign last_boundary = last_hit && (token_kind_q != TOKEN_ACCESS);
    assign previous_access = previous_hit && (previous_kind_q == TOKEN_ACCESS);
    assign previous_boundary = previous_hit && (previous_kind_q != TOKEN_ACCESS);

    // the epoch status lags the counters by one more edge
    assign earlier_boundary = earlier_valid_q && (earlier_slot_q == slot[candidate]) && (earlier_kind_q != TOKEN_ACCESS);
    assign recent_accesses = 2'(last_access) + 2'(previous_access);

    assign hold_wait = slot_valid[candidate] && (status[candidate].hold || (last_hit && token_acquire_q)
                                                 || (previous_hit && previous_acquire_q));
    assign quota_wait = (is_load[candidate] || is_store[candidate]) && slot_valid[candidate]
                        && status[candidate].quota_reached[recent_accesses];
    assign epoch_wait = is_boundary[candidate] && slot_valid[candidate]
                        && (status[candidate].full || last_boundary || previous_boundary || earlier_boundary);
    if (candidate == HEAD) begin : g_head
      assign slot_wait = !slot_valid[candidate] && (!free_slot_available || starving);
    end else begin : g_parked
      assign slot_wait = !slot_valid[candidate] && !free_slot_available;
    end

    assign must_wait[candidate] = hold_wait || quota_wait || epoch_wait || slot_wait;
    assign resources[candidate] = is_load[candidate] ? load_ready : (is_store[candidate] ? store_ready : 1'b1);
    assign epoch[candidate] = slot_valid[candidate]
                              ? (status[candidate].current + 2'(last_boundary) + 2'(previous_boundary))
                              : free_slot_epoch;
  end

  // pick the oldest eligible parked request
  logic [ENTRIES-1:0] eligible;
  logic               park_issue;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = park_valid_q[entry] && park_first[entry] && !must_wait[entry] && resources[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_win[entry] = eligible[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (eligible[other] && park_older_q[other][entry]) begin
          park_win[entry] = 1'b0;
        end
      end
    end
  end

  assign park_issue = |eligible;

  // decide the intake head
  logic head_blocked;
  logic head_reserved;
  logic head_issue;

  always_comb begin
    head_blocked = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (park_valid_q[entry] && (park_wavefront_q[entry] == head_q.wavefront)) begin
        head_blocked = 1'b1;
      end
    end
  end

  assign head_reserved = head_valid_q && (head_q.opcode > OPCODE_ACQUIRE);
  assign head_issue = head_valid_q && !head_reserved && !must_wait[HEAD] && !head_blocked
                      && resources[HEAD] && !park_issue;
  assign head_park = head_valid_q && !head_reserved && (must_wait[HEAD] || head_blocked) && !park_full;
  assign head_dequeue = head_issue || head_park || head_reserved;

  assign win = {head_issue, park_win};
  assign issue = park_issue || head_issue;

  // select the winner
  logic [2:0]           win_opcode;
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
    win_opcode = '0;
    win_wavefront = '0;
    win_slot_valid = 1'b0;
    win_slot = '0;
    win_epoch = '0;
    win_load = 1'b0;
    win_store = 1'b0;
    win_boundary = 1'b0;
    win_address = head_issue ? head_q.address : '0;
    win_dest = head_issue ? head_q.dest : '0;
    win_data = head_issue ? head_q.data : '0;
    win_strobe = head_issue ? head_q.strobe : '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      win_opcode |= win[candidate] ? opcode[candidate] : '0;
      win_wavefront |= win[candidate] ? wavefront[candidate] : '0;
      win_slot_valid |= win[candidate] && slot_valid[candidate];
      win_slot |= win[candidate] ? slot[candidate] : '0;
      win_epoch |= win[candidate] ? epoch[candidate] : '0;
      win_load |= win[candidate] && is_load[candidate];
      win_store |= win[candidate] && is_store[candidate];
      win_boundary |= win[candidate] && is_boundary[candidate];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      win_address |= park_win[entry] ? park_address_q[entry] : '0;
      win_dest |= park_win[entry] ? park_dest_q[entry] : '0;
      win_data |= park_win[entry] ? park_data_q[entry] : '0;
      win_strobe |= park_win[entry] ? park_strobe_q[entry] : '0;
    end
  end

  assign allocate = issue && !win_slot_valid;

  // match the waiting requests to the winner's wavefront without waiting for its fields
  logic [CANDIDATES-1:0] allocate_by;

  assign allocate_by = win & ~slot_valid;

  always_comb begin
    input_allocate_hit = 1'b0;
    spare_allocate_hit = 1'b0;
    head_allocate_hit = 1'b0;
    park_allocate_hit = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (allocate_by[candidate]) begin
        input_allocate_hit |= (input_q.wavefront == wavefront[candidate]);
        spare_allocate_hit |= (spare_q.wavefront == wavefront[candidate]);
        head_allocate_hit |= (head_q.wavefront == wavefront[candidate]);
        for (int entry = 0; entry < ENTRIES; entry++) begin
          park_allocate_hit[entry] |= (park_wavefront_q[entry] == wavefront[candidate]);
        end
      end
    end
  end

  logic [SLOT_BITS-1:0] issue_slot;

  assign issue_slot = win_slot_valid ? win_slot : free_slot;

  // issue token
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      token_valid_q <= 1'b0;
    end else begin
      token_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      previous_valid_q <= 1'b0;
      earlier_valid_q <= 1'b0;
    end else begin
      previous_valid_q <= token_valid_q;
      earlier_valid_q <= previous_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    earlier_slot_q <= previous_slot_q;
    earlier_kind_q <= previous_kind_q;
    previous_slot_q <= token_slot_q;
    previous_kind_q <= token_kind_q;
    previous_acquire_q <= token_acquire_q;
    token_acquire_q <= (win_opcode == OPCODE_ACQUIRE);
    token_slot_q <= issue_slot;
    token_kind_q <= win_boundary ? ((win_opcode == OPCODE_RELEASE) ? TOKEN_RELEASE : TOKEN_FENCE) : TOKEN_ACCESS;
    token_epoch_q <= win_epoch;
    token_allocate_q <= allocate;
    token_wavefront_q <= win_wavefront;
  end

  // issue output register
  logic issue_access;
  logic issue_clk;

  assign issue_access = issue && (win_load || win_store);

  mct_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_access),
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
    issue_acquire_q <= (win_opcode == OPCODE_ACQUIRE);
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

  // AXI queue credits
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      ar_count_q <= 3'(QUEUE_DEPTH);
      aw_count_q <= 3'(QUEUE_DEPTH);
      w_count_q <= 3'(QUEUE_DEPTH);
    end else begin
      ar_count_q <= ar_count_q + 3'(ar_credit_q) - 3'(load_issue);
      aw_count_q <= aw_count_q + 3'(aw_credit_q) - 3'(store_issue);
      w_count_q <= w_count_q + 3'(w_credit_q) - 3'(store_issue);
    end
  end

  // slot give-back, chosen one edge ahead and checked again when it is applied
  logic                 giveback_valid_q;
  logic [SLOT_BITS-1:0] giveback_slot_q;
  logic [6:0]           giveback_wavefront_q;
  logic                 giveback_pending;
  logic                 giveback;
  logic                 giveback_found;
  logic [SLOT_BITS-1:0] giveback_next;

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

  always_comb begin
    logic [WAVEFRONT_SLOTS-1:0] candidates;
    logic [WAVEFRONT_SLOTS-1:0] later;
    logic                       later_found;
    logic [SLOT_BITS-1:0]       later_slot;
    candidates = slot_held_q & slot_idle_q & ~hold_q;
    for (int index = 0; index < WAVEFRONT_SLOTS; index++) begin
      later[index] = candidates[index] && (index > int'(giveback_slot_q));
    end
    {later_found, later_slot} = lowest(later);
    {giveback_found, giveback_next} = lowest(candidates);
    if (later_found) begin
      giveback_next = later_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      giveback_valid_q <= 1'b0;
      giveback_slot_q <= '0;
    end else begin
      giveback_valid_q <= giveback_found;
      giveback_slot_q <= giveback_next;
    end
  end

  // A held slot keeps its wavefront, and one that was just taken fails the token check below.
  always_ff @(posedge clk) begin
    giveback_wavefront_q <= slot_wavefront_q[giveback_next];
  end

  // keep the slot of any wavefront that still has a request waiting
  always_comb begin
    giveback_pending = (input_valid_q && (input_q.wavefront == giveback_wavefront_q))
                       || (spare_valid_q && (spare_q.wavefront == giveback_wavefront_q))
                       || (head_valid_q && (head_q.wavefront == giveback_wavefront_q));
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (park_valid_q[entry] && (park_wavefront_q[entry] == giveback_wavefront_q)) begin
        giveback_pending = 1'b1;
      end
    end
  end

  assign giveback = giveback_valid_q && slot_held_q[giveback_slot_q] && slot_idle_q[giveback_slot_q]
                    && !hold_q[giveback_slot_q] && !giveback_pending
                    && !(token_valid_q && (token_slot_q == giveback_slot_q))
                    && !(previous_valid_q && (previous_slot_q == giveback_slot_q));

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
        end else if (giveback && (giveback_slot_q == SLOT_BITS'(index))) begin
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
  logic [1:0] occupancy;

  assign occupancy = 2'(input_valid_q) + 2'(spare_valid_q) + 2'(head_valid_q);

  // Count a request that may arrive at this edge as present, because req_valid must not reach
  // logic before its input register.
  always_ff @(posedge clk) begin
    if (reset_port) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !starving && ((3'(occupancy) + 3'(req_ready) - 3'(head_dequeue)) <= 3'd2);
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

endmodule
