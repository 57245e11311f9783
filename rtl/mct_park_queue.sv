// Request pool and park queue

module mct_park_queue #(
  parameter  int ENTRIES = 7
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_enable,

  // request moving in from the input register
  input  logic                              write,
  output logic [ENTRIES-1:0]                write_entry,
  output logic                              full,
  input  logic [6:0]                        write_wavefront,
  input  logic [47:0]                       write_address,
  input  logic [15:0]                       write_dest,
  input  logic [511:0]                      write_data,
  input  logic [63:0]                       write_strobe,

  // entry issued, intake head parked
  input  logic [ENTRIES-1:0]                leave,
  input  logic [ENTRIES-1:0]                park,

  // entry state
  output logic [ENTRIES-1:0]                valid_q,
  output logic [ENTRIES-1:0]                parked_q,
  output logic [ENTRIES-1:0][6:0]           wavefront_q,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   older_q,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   behind_q,
  output logic [ENTRIES-1:0]                blocked,
  output logic [ENTRIES-1:0]                head,
  output logic [ENTRIES-1:0]                next,
  output logic [$clog2(ENTRIES + 1)-1:0]    count,
  output logic [$clog2(ENTRIES + 1)-1:0]    parked_count,

  // entry payloads
  output logic [ENTRIES-1:0][47:0]          address_q,
  output logic [ENTRIES-1:0][15:0]          dest_q,
  output logic [ENTRIES-1:0][511:0]         data_q,
  output logic [ENTRIES-1:0][63:0]          strobe_q
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // write the lowest free entry
  always_comb begin
    write_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        write_entry = '0;
        write_entry[entry] = write;
      end
    end
  end

  assign full = &valid_q;

  // count occupied and parked entries
  always_comb begin
    count = '0;
    parked_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count += COUNT_BITS'(valid_q[entry]);
      parked_count += COUNT_BITS'(parked_q[entry]);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic gated_clk;

    mct_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_entry[entry]),
      .scan_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    logic [6:0]   wavefront;
    logic [47:0]  address;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;

    always_ff @(posedge gated_clk) begin
      wavefront <= write_wavefront;
      address <= write_address;
      dest <= write_dest;
      data <= write_data;
      strobe <= write_strobe;
    end

    assign wavefront_q[entry] = wavefront;
    assign address_q[entry] = address;
    assign dest_q[entry] = dest;
    assign data_q[entry] = data;
    assign strobe_q[entry] = strobe;

    // occupancy and parking
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[entry] <= 1'b0;
        parked_q[entry] <= 1'b0;
      end else if (write_entry[entry]) begin
        valid_q[entry] <= 1'b1;
        parked_q[entry] <= 1'b0;
      end else if (leave[entry]) begin
        valid_q[entry] <= 1'b0;
        parked_q[entry] <= 1'b0;
      end else if (park[entry]) begin
        parked_q[entry] <= 1'b1;
      end
    end

    // wait behind older entries of the same wavefront
    always_ff @(posedge clk) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (write_entry[entry]) begin
          behind_q[entry][other] <= valid_q[other] && !leave[other] && (other != entry)
                                    && (wavefront_q[other] == write_wavefront);
        end else if (leave[other] || write_entry[other]) begin
          // an entry written later is never ahead of this one, whatever the bit held before
          behind_q[entry][other] <= 1'b0;
        end
      end
    end

    assign blocked[entry] = (behind_q[entry] != '0);

    // check that only the first entry of a wavefront leaves
    assert property (@(posedge clk) disable iff (reset) leave[entry] |-> valid_q[entry] && !blocked[entry]);
    assert property (@(posedge clk) disable iff (reset) park[entry] |-> valid_q[entry] && !parked_q[entry]);
  end

  // order entries by age
  always_ff @(posedge clk) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (write_entry[column]) begin
          older_q[row][column] <= valid_q[row] && (row != column);
        end else if (write_entry[row]) begin
          older_q[row][column] <= 1'b0;
        end
      end
    end
  end

  // find the two oldest entries that are not parked
  logic [ENTRIES-1:0] intake;

  assign intake = valid_q & ~parked_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head[entry] = intake[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (intake[other] && older_q[other][entry]) begin
          head[entry] = 1'b0;
        end
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next[entry] = intake[entry] && !head[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (intake[other] && !head[other] && older_q[other][entry]) begin
          next[entry] = 1'b0;
        end
      end
    end
  end

  // check one write into a free entry and one leaving entry
  assert property (@(posedge clk) disable iff (reset) write |-> !full);
  assert property (@(posedge clk) disable iff (reset) (leave & (leave - 1'b1)) == '0);

endmodule
