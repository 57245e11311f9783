// Load context table

module mct_context_table
  import mct_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_logic_q,

  // issue output register
  input  logic                       issue_valid_q,
  input  logic                       issue_store_q,
  input  logic                       issue_acquire_q,
  input  logic [LOAD_ID_BITS-1:0]    issue_id_q,
  input  logic [WAVEFRONT_BITS-1:0]  issue_wavefront_q,
  input  logic [EPOCH_BITS-1:0]      issue_epoch_q,
  input  logic [DEST_BITS-1:0]       issue_dest_q,
  input  logic [SLOT_FIELD_BITS-1:0] issue_slot_q,

  // read by the beat in the R input register
  input  logic                       context_read_valid,
  input  logic [LOAD_ID_BITS-1:0]    context_read_id,
  output context_entry_t             context_read_data
);

  localparam int ROW_BITS = 7;
  localparam int WORD_BITS = 32;

  logic                 write_request;
  logic                 write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic                 write_word;
  context_entry_t       write_entry;
  logic                 read_bank;
  logic [ROW_BITS-1:0]  read_row;
  logic                 read_bank_q;
  logic                 read_word_q;
  logic [63:0]          bank_data [2];

  // split the load IDs
  assign write_request = issue_valid_q & !issue_store_q;
  assign write_bank = issue_id_q[LOAD_ID_BITS-1];
  assign write_row = issue_id_q[ROW_BITS:1];
  assign write_word = issue_id_q[0];
  assign write_entry = '{slot: issue_slot_q, acquire: issue_acquire_q, epoch: issue_epoch_q, wavefront: issue_wavefront_q, dest: issue_dest_q};
  assign read_bank = context_read_id[LOAD_ID_BITS-1];
  assign read_row = context_read_id[ROW_BITS:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                new_write;
    logic                read_here;
    logic                collide;
    logic                delayed_valid_q;
    logic [ROW_BITS-1:0] delayed_row_q;
    logic                delayed_word_q;
    context_entry_t      delayed_entry_q;
    logic                port_enable;
    logic [ROW_BITS-1:0] port_row;
    logic                port_word;
    context_entry_t      port_entry;

    assign new_write = write_request & (write_bank == 1'(b));
    assign read_here = context_read_valid & (read_bank == 1'(b));
    assign collide = new_write & read_here & (read_row == write_row);

    // Hold a write that meets the read of its row, because the macro returns unknown data
    // for that read. The next load write always goes to the other bank.
    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        delayed_valid_q <= 1'b0;
      end
      else begin
        delayed_valid_q <= collide;
      end
    end

    always_ff @(posedge clk) begin
      if (collide) begin
        delayed_row_q <= write_row;
        delayed_word_q <= write_word;
        delayed_entry_q <= write_entry;
      end
    end

    // choose the delayed or the new write
    assign port_enable = delayed_valid_q | (new_write & !collide);
    assign port_row = delayed_valid_q ? delayed_row_q : write_row;
    assign port_word = delayed_valid_q ? delayed_word_q : write_word;
    assign port_entry = delayed_valid_q ? delayed_entry_q : write_entry;

    mct_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_here),
      .read_address  (read_row),
      .read_data     (bank_data[b]),
      .write_enable  (port_enable),
      .write_address (port_row),
      .write_data    ({2{WORD_BITS'(port_entry)}}),
      .write_mask    ({{WORD_BITS{port_word}}, {WORD_BITS{!port_word}}})
    );

    // a delayed write never meets another write or a read of its row
    assert property (@(posedge clk) disable iff (reset_logic_q) !(delayed_valid_q && new_write));
    assert property (@(posedge clk) disable iff (reset_logic_q) !(delayed_valid_q && read_here && read_row == delayed_row_q));
  end

  // select the word read at the last edge
  always_ff @(posedge clk) begin
    if (context_read_valid) begin
      read_bank_q <= read_bank;
      read_word_q <= context_read_id[0];
    end
  end

  assign context_read_data = read_word_q ? bank_data[read_bank_q][WORD_BITS +: $bits(context_entry_t)] : bank_data[read_bank_q][0 +: $bits(context_entry_t)];

endmodule
