// Park queue

module mct_park_queue #(
  parameter  int WAVEFRONT_SLOTS = 64,
  localparam int SLOT_BITS = $clog2(WAVEFRONT_SLOTS),
  localparam int ENTRIES = mct_pkg::PARK_ENTRIES
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_enable,

  // entry written from the intake head
  input  logic                                    push,
  input  logic [2:0]                              push_opcode,
  input  logic [47:0]                             push_address,
  input  logic [6:0]                              push_wavefront,
  input  logic [15:0]                             push_dest,
  input  logic [511:0]                            push_data,
  input  logic [63:0]                             push_strobe,
  input  logic                                    push_slot_valid,
  input  logic [SLOT_BITS-1:0]                    push_slot,
  input  logic [9:0]                              push_quota,

  // entry state
  output logic [ENTRIES-1:0]                      push_entry,
  output logic [ENTRIES-1:0]                      valid_q,
  output logic                                    full,
  output logic [ENTRIES-1:0]                      first_of_wavefront,
  output logic [ENTRIES-1:0][ENTRIES-1:0]         older_q,
  output logic [ENTRIES-1:0][2:0]                 opcode_q,
  output logic [ENTRIES-1:0][6:0]                 wavefront_q,
  output logic [ENTRIES-1:0]                      slot_valid_q,
  output logic [ENTRIES-1:0][SLOT_BITS-1:0]       slot_q,
  output logic [ENTRIES-1:0][9:0]                 quota_q,
  output logic [ENTRIES-1:0]                      slot_wait_expired,

  // entry payloads
  output logic [ENTRIES-1:0][47:0]                address_q,
  output logic [ENTRIES-1:0][15:0]                dest_q,
  output logic [ENTRIES-1:0][511:0]               data_q,
  output logic [ENTRIES-1:0][63:0]                strobe_q,

  // entry leaving
  input  logic [ENTRIES-1:0]                      pop,

  // slot taken by a wavefront
  input  logic [ENTRIES-1:0]                      slot_allocate_hit,
  input  logic [SLOT_BITS-1:0]                    slot_allocate_slot,

  // quota written
  input  logic                                    quota_write_valid_q,
  input  logic [6:0]                              quota_write_wavefront_q,
  input  logic [9:0]                              quota_write_data_q
);

  logic [ENTRIES-1:0][ENTRIES-1:0] behind_q;
  logic [ENTRIES-1:0][7:0]         wait_q;

  // write the lowest free entry
  always_comb begin
    push_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        push_entry = '0;
        push_entry[entry] = push;
      end
    end
  end

  assign full = &valid_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic gated_clk;
    logic quota_hit;

    // payload on a gated clock
    mct_clock_gate u_gate (
      .clk        (clk),
      .enable     (push_entry[entry]),
      .scan_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    logic [2:0]   opcode;
    logic [6:0]   wavefront;
    logic [47:0]  address;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;

    always_ff @(posedge gated_clk) begin
      opcode <= push_opcode;
      wavefront <= push_wavefront;
      address <= push_address;
      dest <= push_dest;
      data <= push_data;
      strobe <= push_strobe;
    end

    assign opcode_q[entry] = opcode;
    assign wavefront_q[entry] = wavefront;
    assign address_q[entry] = address;
    assign dest_q[entry] = dest;
    assign data_q[entry] = data;
    assign strobe_q[entry] = strobe;

    assign quota_hit = quota_write_valid_q && (wavefront_q[entry] == quota_write_wavefront_q);

    // occupancy, slot and quota
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[entry] <= 1'b0;
      end else if (push_entry[entry]) begin
        valid_q[entry] <= 1'b1;
      end else if (pop[entry]) begin
        valid_q[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push_entry[entry]) begin
        slot_valid_q[entry] <= push_slot_valid;
        slot_q[entry] <= push_slot;
        quota_q[entry] <= push_quota;
        wait_q[entry] <= '0;
      end else begin
        if (slot_allocate_hit[entry]) begin
          slot_valid_q[entry] <= 1'b1;
          slot_q[entry] <= slot_allocate_slot;
        end
        if (quota_hit) begin
          quota_q[entry] <= quota_write_data_q;
        end
        if (valid_q[entry] && !slot_valid_q[entry] && (wait_q[entry] != 8'hff)) begin
          wait_q[entry] <= wait_q[entry] + 8'd1;
        end
      end
    end

    assign slot_wait_expired[entry] = valid_q[entry] && !slot_valid_q[entry] && (wait_q[entry] == 8'hff);

    // wait behind older entries of the same wavefront
    always_ff @(posedge clk) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (push_entry[entry]) begin
          behind_q[entry][other] <= valid_q[other] && !pop[other] && (other != entry)
                                    && (wavefront_q[other] == push_wavefront);
        end else if (pop[other]) begin
          behind_q[entry][other] <= 1'b0;
        end
      end
    end

    assign first_of_wavefront[entry] = (behind_q[entry] == '0);

    // check that only the first entry of a wavefront leaves
    assert property (@(posedge clk) disable iff (reset) pop[entry] |-> valid_q[entry] && first_of_wavefront[entry]);
  end

  // order entries by age
  always_ff @(posedge clk) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (push_entry[column]) begin
          older_q[row][column] <= valid_q[row] && (row != column);
        end else if (push_entry[row]) begin
          older_q[row][column] <= 1'b0;
        end
      end
    end
  end

  // check one push into a free entry and one pop
  assert property (@(posedge clk) disable iff (reset) push |-> !full);
  assert property (@(posedge clk) disable iff (reset) (pop & (pop - 1'b1)) == '0);

endmodule
