// Response unit

module mct_response
  import mct_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_enable,
  input  logic                       reset_logic_q,

  // issue output register
  input  logic                       issue_valid_q,
  input  logic                       issue_store_q,
  // A store ID occupies bits 6:0 of the issue ID.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOAD_ID_BITS-1:0]    issue_id_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [EPOCH_BITS-1:0]      issue_epoch_q,
  input  logic [SLOT_FIELD_BITS-1:0] issue_slot_q,

  // R input register
  input  logic                       read_valid_q,
  input  logic [LOAD_ID_BITS-1:0]    read_id_q,
  input  logic [LINE_BITS-1:0]       read_data_q,
  input  logic                       read_fault_q,
  input  logic                       read_last_q,

  // B input register
  input  logic                       write_response_valid_q,
  input  logic [STORE_ID_BITS-1:0]   write_response_id_q,
  input  logic [1:0]                 write_response_code_q,

  // context table
  output logic                       context_read_valid,
  output logic [LOAD_ID_BITS-1:0]    context_read_id,
  input  context_entry_t             context_read_data,

  // return station to return buffer
  output logic [LINE_BITS-1:0]       station_line_q,
  output buffer_tag_t                station_tag,

  // decrement tokens
  output logic                       r_token_valid_q,
  output logic [SLOT_FIELD_BITS-1:0] r_token_slot,
  output logic [EPOCH_BITS-1:0]      r_token_epoch,
  output logic                       r_token_acquire,
  output logic                       b_token_valid_q,
  output logic [SLOT_FIELD_BITS-1:0] b_token_slot_q,
  output logic [EPOCH_BITS-1:0]      b_token_epoch_q,

  // store ID release and errors
  output logic                       store_free_valid_q,
  output logic [STORE_ID_BITS-1:0]   store_free_id_q,
  output logic                       store_error_q
);

  typedef struct packed {
    logic [SLOT_FIELD_BITS-1:0] slot;
    logic [EPOCH_BITS-1:0]      epoch;
  } store_context_t;

  logic                    station_clk;
  logic [LOAD_ID_BITS-1:0] station_id_q;
  logic                    station_error_q;
  store_context_t          store_context_q [STORE_IDS];
  store_context_t          write_response_context;

  // read the context by the beat's ID
  assign context_read_valid = read_valid_q;
  assign context_read_id = read_id_q;

  // return station
  mct_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .scan_enable (scan_enable),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_line_q <= read_data_q;
    station_id_q <= read_id_q;
    station_error_q <= read_fault_q | !read_last_q;
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      r_token_valid_q <= 1'b0;
    end
    else begin
      r_token_valid_q <= read_valid_q;
    end
  end

  // R decrement token from the context word
  assign r_token_slot = context_read_data.slot;
  assign r_token_epoch = context_read_data.epoch;
  assign r_token_acquire = context_read_data.acquire;

  // build the tag word
  assign station_tag.load_id = station_id_q;
  assign station_tag.error = station_error_q;
  assign station_tag.wavefront = context_read_data.wavefront;
  assign station_tag.dest = context_read_data.dest;

  // write the store context at issue
  always_ff @(posedge clk) begin
    if (issue_valid_q && issue_store_q) begin
      store_context_q[issue_id_q[STORE_ID_BITS-1:0]] <= '{slot: issue_slot_q, epoch: issue_epoch_q};
    end
  end

  // B decrement token and store ID release
  assign write_response_context = store_context_q[write_response_id_q];

  always_ff @(posedge clk) begin
    if (write_response_valid_q) begin
      b_token_slot_q <= write_response_context.slot;
      b_token_epoch_q <= write_response_context.epoch;
      store_free_id_q <= write_response_id_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      b_token_valid_q <= 1'b0;
      store_free_valid_q <= 1'b0;
      store_error_q <= 1'b0;
    end
    else begin
      b_token_valid_q <= write_response_valid_q;
      store_free_valid_q <= write_response_valid_q;
      store_error_q <= write_response_valid_q & (write_response_code_q != 2'b00);
    end
  end

endmodule
