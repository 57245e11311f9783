// Return buffer

module mct_return_buffer
  import mct_pkg::*;
(
  input  logic                        clk,

  // read and write lines from the delivery scheduler
  input  logic [1:0]                  buffer_read_enable_q,
  input  logic [BUFFER_ROW_BITS-1:0]  buffer_read_line_q,
  input  logic [1:0]                  buffer_write_enable_q,
  input  logic [BUFFER_ROW_BITS-1:0]  buffer_write_line_q,

  // write data from the return station
  input  logic [LINE_BITS-1:0]        station_line_q,
  input  buffer_tag_t                 station_tag,

  // read data of the half read
  output logic [LINE_BITS-1:0]        buffer_read_data,
  output buffer_tag_t                 buffer_read_tag
);

  localparam int SLICES = 8;
  localparam int SLICE_BITS = 64;

  logic [LINE_BITS-1:0] half_data [2];
  logic [SLICE_BITS-1:0] half_tag_word [2];
  logic read_half_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                       chip_enable;
    logic                       write_enable;
    logic [BUFFER_ROW_BITS-1:0] address;

    // share one port between the read and the write line
    assign chip_enable = buffer_read_enable_q[h] | buffer_write_enable_q[h];
    assign write_enable = buffer_write_enable_q[h];
    assign address = buffer_write_enable_q[h] ? buffer_write_line_q : buffer_read_line_q;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      mct_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (station_line_q[s*SLICE_BITS +: SLICE_BITS]),
        .read_data    (half_data[h][s*SLICE_BITS +: SLICE_BITS])
      );
    end

    mct_sram_256x64 u_tag_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (SLICE_BITS'(station_tag)),
      .read_data    (half_tag_word[h])
    );
  end

  // select the half read at the last edge
  always_ff @(posedge clk) begin
    if (buffer_read_enable_q != 2'b00) begin
      read_half_q <= buffer_read_enable_q[1];
    end
  end

  assign buffer_read_data = half_data[read_half_q];
  assign buffer_read_tag = buffer_tag_t'(half_tag_word[read_half_q][$bits(buffer_tag_t)-1:0]);

endmodule
