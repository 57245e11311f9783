// Delivery scheduler

module mct_delivery
  import mct_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_enable,
  input  logic                        reset_pin_q,
  input  logic                        reset_port,
  input  logic                        reset_logic_q,

  // beat in the R input register, written two edges later
  input  logic                        read_valid_q,

  // read and write lines for the next edge
  output logic [1:0]                  buffer_read_enable_q,
  output logic [BUFFER_ROW_BITS-1:0]  buffer_read_line_q,
  output logic [1:0]                  buffer_write_enable_q,
  output logic [BUFFER_ROW_BITS-1:0]  buffer_write_line_q,

  // return buffer read data
  input  logic [LINE_BITS-1:0]        buffer_read_data,
  input  buffer_tag_t                 buffer_read_tag,

  // line return port
  output logic                        rf_valid,
  output logic [LINE_BITS-1:0]        rf_data,
  output logic [WAVEFRONT_BITS-1:0]   rf_wavefront,
  output logic [DEST_BITS-1:0]        rf_dest,
  output logic                        rf_error,
  input  logic                        rf_credit,

  // load ID release and errors
  output logic                        load_free_valid_q,
  output logic [LOAD_ID_BITS-1:0]     load_free_id_q,
  output logic                        load_error_q
);

  localparam int GROUPS = 16;
  localparam int GROUP_LINES = 16;

  typedef logic [GROUPS-1:0] group_vector_t;

  // find-first helpers for groups of 16
  function automatic logic [15:0] below(input int position);
    return 16'((17'(1) << position) - 17'(1));
  endfunction

  function automatic logic [15:0] first_of(input logic [15:0] bits);
    logic [15:0] first;
    for (int i = 0; i < 16; i++) begin
      first[i] = bits[i] & !(|(bits & below(i)));
    end
    return first;
  endfunction

  function automatic logic [15:0] above_first(input logic [15:0] bits);
    logic [15:0] above;
    for (int i = 0; i < 16; i++) begin
      above[i] = |(bits & below(i));
    end
    return above;
  endfunction

  function automatic logic [15:0] with_bit(input int b);
    logic [15:0] positions;
    for (int i = 0; i < 16; i++) begin
      positions[i] = 1'((i >> b) & 1);
    end
    return positions;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    logic [3:0] index;
    for (int b = 0; b < 4; b++) begin
      index[b] = |(onehot & with_bit(b));
    end
    return index;
  endfunction

  // credit counter
  logic                   credit_in_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic                   credit_available;

  // per-half state and picks
  logic [BUFFER_LINES-1:0]    ready_q [2];
  logic [BUFFER_LINES-1:0]    free_q [2];
  logic [BUFFER_ROW_BITS:0]   free_count_q [2];
  logic [1:0]                 ready_any;
  logic [1:0]                 free_none;
  group_vector_t              pick_group [2];
  group_vector_t              pick_within [2];
  logic [BUFFER_ROW_BITS-1:0] pick_line [2];
  group_vector_t              spare_group [2];
  group_vector_t              spare_within [2];
  logic [BUFFER_ROW_BITS-1:0] spare_line [2];

  // decision for the next edge
  logic       last_half_q;
  logic       read_now;
  logic       read_half;
  logic       write_due;
  logic       write_half;
  logic [1:0] read_select;
  logic [1:0] write_select;

  // delivery stage
  logic       read_pending_q;
  logic       rf_clk;

  // register credits at the pin
  always_ff @(posedge clk) begin
    credit_in_q <= rf_credit;
  end

  // No line is read while the ports are held in reset: the ready bitmaps are cleared by the
  // logic reset, which acts two edges after the credit counter is released, and a read decided
  // from their old contents would take a credit and deliver nothing.
  assign credit_available = ((credit_count_q != '0) | credit_in_q) & !reset_port;

  // choose the half to read
  assign write_due = read_valid_q;
  assign read_now = credit_available & (ready_any != 2'b00);

  always_comb begin
    if (ready_any == 2'b11) begin
      read_half = !last_half_q;
      if (write_due && free_none[last_half_q]) begin
        read_half = last_half_q;
      end
    end
    else begin
      read_half = ready_any[1];
    end
  end

  // steer the arriving line
  always_comb begin
    if (read_now) begin
      write_half = !read_half;
    end
    else begin
      write_half = free_count_q[1] > free_count_q[0];
    end
  end

  assign read_select = {read_now & read_half, read_now & !read_half};
  assign write_select = {write_due & write_half, write_due & !write_half};

  for (genvar h = 0; h < 2; h++) begin : g_half
    group_vector_t           group_after_q;
    group_vector_t           group_last_q;
    group_vector_t           within_after_q;
    group_vector_t           ready_group_q;
    group_vector_t           single_group;
    group_vector_t           write_group;
    group_vector_t           ready_above [GROUPS];
    group_vector_t           group_after_next;
    group_vector_t           within_after_next;
    group_vector_t           tail_lines;
    group_vector_t           after_group;
    group_vector_t           free_group;
    group_vector_t           tail_group;
    logic [3:0]              ready_first_index [GROUPS];
    logic [3:0]              free_first_index [GROUPS];
    group_vector_t           ready_first [GROUPS];
    group_vector_t           free_first [GROUPS];
    group_vector_t           tail_first;
    group_vector_t           next_first;
    group_vector_t           wrap_first;
    group_vector_t           spare_first;
    group_vector_t           head_lines;
    group_vector_t           group_lines;
    logic                    found_tail;
    logic                    found_next;
    logic [BUFFER_LINES-1:0] write_line_bit;
    logic [BUFFER_LINES-1:0] ready_clear;
    logic [BUFFER_LINES-1:0] free_clear;

    // find the first ready and free line of every group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [GROUP_LINES-1:0] ready_lines;
      logic [GROUP_LINES-1:0] free_lines;

      assign ready_lines = ready_q[h][group*GROUP_LINES +: GROUP_LINES];
      assign free_lines = free_q[h][group*GROUP_LINES +: GROUP_LINES];
      assign single_group[group] = ready_lines == ready_first[group];
      assign free_group[group] = |free_lines;
      assign tail_group[group] = |(ready_lines & within_after_q);
      assign ready_first[group] = first_of(ready_lines);
      assign free_first[group] = first_of(free_lines);
      assign ready_first_index[group] = index_of(ready_first[group]);
      assign ready_above[group] = above_first(ready_lines);

      // the summary bit matches the bitmap
      assert property (@(posedge clk) disable iff (reset_logic_q) ready_group_q[group] == |ready_lines);
      assign free_first_index[group] = index_of(free_first[group]);
    end

    assign ready_any[h] = |ready_group_q;
    assign free_none[h] = free_count_q[h] == '0;

    // Search in three parts from the last line read: the rest of its group, the groups
    // after it, then every group from the first. Each part is found in parallel.
    assign found_tail = |(tail_group & group_last_q);
    assign after_group = ready_group_q & group_after_q;
    assign found_next = |after_group;
    assign next_first = first_of(after_group);
    assign wrap_first = first_of(ready_group_q);
    assign spare_first = first_of(free_group);

    always_comb begin
      head_lines = '0;
      for (int group = 0; group < GROUPS; group++) begin
        head_lines = head_lines | ({GROUP_LINES{group_last_q[group]}} & ready_q[h][group*GROUP_LINES +: GROUP_LINES]);
      end
    end

    assign tail_lines = head_lines & within_after_q;
    assign tail_first = first_of(tail_lines);

    always_comb begin
      if (found_tail) begin
        pick_group[h] = group_last_q;
      end
      else if (found_next) begin
        pick_group[h] = next_first;
      end
      else begin
        pick_group[h] = wrap_first;
      end
    end

    always_comb begin
      group_lines = '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_lines = group_lines | ({GROUP_LINES{pick_group[h][group]}} & ready_first[group]);
      end
    end

    assign pick_within[h] = found_tail ? tail_first : group_lines;

    always_comb begin
      pick_line[h] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        pick_line[h] = pick_line[h] | ({BUFFER_ROW_BITS{pick_group[h][group]}} & {4'(group), ready_first_index[group]});
      end
      if (found_tail) begin
        pick_line[h][3:0] = index_of(tail_first);
      end
    end

    // first free line for the write
    assign spare_group[h] = spare_first;

    always_comb begin
      spare_within[h] = '0;
      spare_line[h] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        spare_within[h] = spare_within[h] | ({GROUP_LINES{spare_first[group]}} & free_first[group]);
        spare_line[h] = spare_line[h] | ({BUFFER_ROW_BITS{spare_first[group]}} & {4'(group), free_first_index[group]});
      end
    end

    // Derive the masks of the line picked now from each candidate's bits, in parallel with the pick.
    always_comb begin
      if (found_tail) begin
        group_after_next = group_after_q;
      end
      else if (found_next) begin
        group_after_next = above_first(after_group);
      end
      else begin
        group_after_next = above_first(ready_group_q);
      end
    end

    always_comb begin
      within_after_next = '0;
      for (int group = 0; group < GROUPS; group++) begin
        within_after_next = within_after_next | ({GROUP_LINES{pick_group[h][group]}} & ready_above[group]);
      end
      if (found_tail) begin
        within_after_next = above_first(tail_lines);
      end
    end

    // decode the line set and the lines taken at this edge
    for (genvar line = 0; line < BUFFER_LINES; line++) begin : g_update
      assign write_line_bit[line] = buffer_write_enable_q[h] & (buffer_write_line_q == BUFFER_ROW_BITS'(line));
      assign ready_clear[line] = read_select[h] & pick_group[h][line / GROUP_LINES] & pick_within[h][line % GROUP_LINES];
      assign free_clear[line] = write_select[h] & spare_group[h][line / GROUP_LINES] & spare_within[h][line % GROUP_LINES];
    end

    // update the bitmaps and free count
    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        ready_q[h] <= '0;
        free_q[h] <= '1;
        free_count_q[h] <= (BUFFER_ROW_BITS + 1)'(BUFFER_LINES);
      end
      else begin
        ready_q[h] <= (ready_q[h] & ~ready_clear) | write_line_bit;
        free_q[h] <= (free_q[h] & ~free_clear) | ready_clear;
        free_count_q[h] <= free_count_q[h] + (BUFFER_ROW_BITS + 1)'(read_select[h]) - (BUFFER_ROW_BITS + 1)'(write_select[h]);
      end
    end

    // keep the last line read as group and line masks
    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        group_after_q <= '0;
        group_last_q <= '0;
        within_after_q <= '0;
      end
      else if (read_select[h]) begin
        group_after_q <= group_after_next;
        group_last_q <= pick_group[h];
        within_after_q <= within_after_next;
      end
    end

    // Keep a summary bit of each group. A pick empties its group only when it takes the
    // group's single ready line, which is known from the bitmap before the pick.
    for (genvar group = 0; group < GROUPS; group++) begin : g_summary
      assign write_group[group] = buffer_write_enable_q[h] & (buffer_write_line_q[7:4] == 4'(group));
    end

    always_ff @(posedge clk) begin
      if (reset_logic_q) begin
        ready_group_q <= '0;
      end
      else begin
        ready_group_q <= (ready_group_q & ~({GROUPS{read_select[h]}} & pick_group[h] & single_group)) | write_group;
      end
    end
  end

  // load the read and write lines for the next edge
  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      buffer_read_enable_q <= '0;
      buffer_write_enable_q <= '0;
      last_half_q <= 1'b0;
      read_pending_q <= 1'b0;
    end
    else begin
      buffer_read_enable_q <= read_select;
      buffer_write_enable_q <= write_select;
      last_half_q <= read_now ? read_half : last_half_q;
      read_pending_q <= buffer_read_enable_q != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      buffer_read_line_q <= pick_line[read_half];
    end
    if (write_due) begin
      buffer_write_line_q <= spare_line[write_half];
    end
  end

  // count credits
  always_ff @(posedge clk) begin
    if (reset_pin_q) begin
      credit_count_q <= '0;
    end
    else begin
      credit_count_q <= credit_count_q + CREDIT_BITS'(credit_in_q) - CREDIT_BITS'(read_now);
    end
  end

  // deliver the line read at the previous edge
  mct_clock_gate u_rf_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .scan_enable (scan_enable),
    .gated_clk   (rf_clk)
  );

  always_ff @(posedge rf_clk) begin
    rf_data <= buffer_read_data;
    rf_wavefront <= buffer_read_tag.wavefront;
    rf_dest <= buffer_read_tag.dest;
    rf_error <= buffer_read_tag.error;
    load_free_id_q <= buffer_read_tag.load_id;
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      rf_valid <= 1'b0;
    end
    else begin
      rf_valid <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      load_free_valid_q <= 1'b0;
      load_error_q <= 1'b0;
    end
    else begin
      load_free_valid_q <= read_pending_q;
      load_error_q <= read_pending_q & buffer_read_tag.error;
    end
  end

  // never steer a line into a half without a free line
  assert property (@(posedge clk) disable iff (reset_logic_q) !(write_due && free_none[write_half]));

  // never read and write one half at one edge
  assert property (@(posedge clk) disable iff (reset_logic_q) (buffer_read_enable_q & buffer_write_enable_q) == 2'b00);

  // never take more credits than were granted
  assert property (@(posedge clk) disable iff (reset_pin_q) !(credit_count_q == '1 && credit_in_q && !read_now));

endmodule
