// Moquegua-MCT bench fabric

module mct_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  int           cycle,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [8:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [8:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [8:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [8:0]   axi_rid,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // The bench encodes each access's answer in its address: latency, response and a missing RLAST.
  // Latencies from 1020 up hold the answer until the bench releases it.
  localparam int LATENCY_HELD = 1020;

  typedef struct {
    logic [8:0]  id;
    logic [47:0] address;
    int          due;
    bit          held;
  } read_t;

  typedef struct {
    logic [6:0]   id;
    logic [47:0]  address;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           due;
    bit           held;
  } write_t;

  typedef struct {
    logic [8:0]  id;
    logic [47:0] address;
  } address_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
  } beat_t;

  // settings written by the testbench
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int response_percent = 100;
  bit reorder = 1'b1;
  bit junk_in_reset = 1'b0;
  int release_generation = 0;
  bit hold_enable = 1'b1;
  int random_state = 32'h1234_5678;

  // results read by the testbench
  int errors = 0;
  int checks = 0;
  int reads_answered = 0;
  int writes_answered = 0;

  read_t    reads[$];
  write_t   writes[$];
  address_t write_addresses[$];
  beat_t    write_beats[$];
  logic [511:0] memory[logic [47:0]];
  bit       read_busy[512];
  bit       write_busy[128];
  int       released_generation = 0;
  int       last_low_edge = -100;
  bit       seen_reset = 1'b0;

  // previous edge, for the AXI stability rules
  logic         previous_arvalid = 1'b0;
  logic         previous_arready = 1'b0;
  logic [69:0]  previous_ar = '0;
  logic         previous_awvalid = 1'b0;
  logic         previous_awready = 1'b0;
  logic [69:0]  previous_aw = '0;
  logic         previous_wvalid = 1'b0;
  logic         previous_wready = 1'b0;
  logic [576:0] previous_w = '0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d fabric: %s", cycle, message);
  endfunction

  function automatic logic [511:0] background(logic [47:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32*word +: 32] = address[37:6] * 32'h9E37_79B9 + word * 32'h85EB_CA6B + address[47:38];
    return line;
  endfunction

  function automatic logic [511:0] stored_line(logic [47:0] address);
    if (memory.exists(address))
      return memory[address];
    return background(address);
  endfunction

  function automatic int latency_of(logic [47:0] address);
    return int'(address[47:38]);
  endfunction

  function automatic logic [1:0] response_of(logic [47:0] address);
    return address[37:36];
  endfunction

  function automatic void drop_everything();
    reads.delete();
    writes.delete();
    write_addresses.delete();
    write_beats.delete();
    foreach (read_busy[id])
      read_busy[id] = 1'b0;
    foreach (write_busy[id])
      write_busy[id] = 1'b0;
  endfunction

  function automatic void release_held();
    foreach (reads[index])
      if (reads[index].held) begin
        reads[index].held = 1'b0;
        reads[index].due = cycle + 1 + int'(next_random() % 8);
      end
    foreach (writes[index])
      if (writes[index].held) begin
        writes[index].held = 1'b0;
        writes[index].due = cycle + 1 + int'(next_random() % 8);
      end
  endfunction

  // Answer one held group with the same due cycle on both channels, so that a load and a store issued in the same
  // order leave R and B at the same edges.
  function automatic void release_aligned(int latency, int delay);
    foreach (reads[index])
      if (reads[index].held && latency_of(reads[index].address) == latency) begin
        reads[index].held = 1'b0;
        reads[index].due = cycle + delay;
      end
    foreach (writes[index])
      if (writes[index].held && latency_of(writes[index].address) == latency) begin
        writes[index].held = 1'b0;
        writes[index].due = cycle + delay;
      end
  endfunction

  function automatic int pick_read();
    int chosen = -1;
    int count = 0;
    foreach (reads[index])
      if (!reads[index].held && reads[index].due <= cycle) begin
        if (!reorder)
          return index;
        count++;
        if (next_random() % count == 0)
          chosen = index;
      end
    return chosen;
  endfunction

  function automatic int pick_write();
    int chosen = -1;
    int count = 0;
    foreach (writes[index])
      if (!writes[index].held && writes[index].due <= cycle) begin
        if (!reorder)
          return index;
        count++;
        if (next_random() % count == 0)
          chosen = index;
      end
    return chosen;
  endfunction

  function automatic void pair_writes();
    while (write_addresses.size() > 0 && write_beats.size() > 0) begin
      address_t head = write_addresses.pop_front();
      beat_t beat = write_beats.pop_front();
      write_t entry;
      entry.id = head.id[6:0];
      entry.address = head.address;
      entry.data = beat.data;
      entry.strobe = beat.strobe;
      entry.held = hold_enable && latency_of(head.address) >= LATENCY_HELD;
      entry.due = cycle + (latency_of(head.address) >= LATENCY_HELD ? 10 : latency_of(head.address));
      writes.push_back(entry);
    end
  endfunction

  function automatic void check_stable();
    bit checking = seen_reset && rst_n && cycle > last_low_edge + 6;
    if (!checking)
      return;
    if (previous_arvalid && !previous_arready) begin
      checks++;
      if (!axi_arvalid)
        fail("axi_arvalid dropped before its handshake");
      else if ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != previous_ar)
        fail("AR payload changed while waiting for axi_arready");
    end
    if (previous_awvalid && !previous_awready) begin
      checks++;
      if (!axi_awvalid)
        fail("axi_awvalid dropped before its handshake");
      else if ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != previous_aw)
        fail("AW payload changed while waiting for axi_awready");
    end
    if (previous_wvalid && !previous_wready) begin
      checks++;
      if (!axi_wvalid)
        fail("axi_wvalid dropped before its handshake");
      else if ({axi_wdata, axi_wstrb, axi_wlast} != previous_w)
        fail("W payload changed while waiting for axi_wready");
    end
  endfunction

  function automatic void take_requests();
    if (axi_arvalid && axi_arready) begin
      read_t entry;
      checks++;
      if (axi_arlen != 8'd0 || axi_arsize != 3'd6 || axi_arburst != 2'd1)
        fail($sformatf("AR id %0d with len %0d size %0d burst %0d", axi_arid, axi_arlen, axi_arsize, axi_arburst));
      if (axi_araddr[5:0] != 6'd0)
        fail($sformatf("AR address %h not line aligned", axi_araddr));
      if (read_busy[axi_arid])
        fail($sformatf("ARID %0d reused while its read is outstanding", axi_arid));
      read_busy[axi_arid] = 1'b1;
      entry.id = axi_arid;
      entry.address = axi_araddr;
      entry.held = hold_enable && latency_of(axi_araddr) >= LATENCY_HELD;
      entry.due = cycle + (latency_of(axi_araddr) >= LATENCY_HELD ? 10 : latency_of(axi_araddr));
      reads.push_back(entry);
    end

    if (axi_awvalid && axi_awready) begin
      address_t entry;
      checks++;
      if (axi_awlen != 8'd0 || axi_awsize != 3'd6 || axi_awburst != 2'd1)
        fail($sformatf("AW id %0d with len %0d size %0d burst %0d", axi_awid, axi_awlen, axi_awsize, axi_awburst));
      if (axi_awaddr[5:0] != 6'd0)
        fail($sformatf("AW address %h not line aligned", axi_awaddr));
      if (axi_awid[8:7] != 2'd0)
        fail($sformatf("AWID %0d outside the store ID range", axi_awid));
      if (write_busy[axi_awid[6:0]])
        fail($sformatf("AWID %0d reused while its write is outstanding", axi_awid));
      write_busy[axi_awid[6:0]] = 1'b1;
      entry.id = axi_awid;
      entry.address = axi_awaddr;
      write_addresses.push_back(entry);
    end

    if (axi_wvalid && axi_wready) begin
      beat_t beat;
      checks++;
      if (!axi_wlast)
        fail("W beat without axi_wlast");
      beat.data = axi_wdata;
      beat.strobe = axi_wstrb;
      write_beats.push_back(beat);
    end

    pair_writes();
  endfunction

  function automatic void drive_read();
    int index;
    if (axi_rvalid && axi_rready) begin
      reads_answered++;
      read_busy[axi_rid] = 1'b0;
      axi_rvalid <= 1'b0;
    end else if (axi_rvalid) begin
      return;
    end
    index = pick_read();
    if (index < 0 || !chance(response_percent))
      return;
    axi_rvalid <= 1'b1;
    axi_rid <= reads[index].id;
    axi_rdata <= stored_line(reads[index].address);
    axi_rresp <= response_of(reads[index].address);
    axi_rlast <= !reads[index].address[35];
    reads.delete(index);
  endfunction

  function automatic void drive_write_response();
    int index;
    logic [511:0] line;
    if (axi_bvalid && axi_bready) begin
      writes_answered++;
      write_busy[axi_bid[6:0]] = 1'b0;
      axi_bvalid <= 1'b0;
    end else if (axi_bvalid) begin
      return;
    end
    index = pick_write();
    if (index < 0 || !chance(response_percent))
      return;
    line = stored_line(writes[index].address);
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (writes[index].strobe[byte_index])
        line[8*byte_index +: 8] = writes[index].data[8*byte_index +: 8];
    memory[writes[index].address] = line;
    axi_bvalid <= 1'b1;
    axi_bid <= {2'b00, writes[index].id};
    axi_bresp <= response_of(writes[index].address);
    writes.delete(index);
  endfunction

  // AXI4 keeps RVALID and BVALID low in reset, so answers are offered only up to the edge that
  // starts it, and only for transactions that are outstanding.
  function automatic void drive_junk();
    axi_arready <= junk_in_reset;
    axi_awready <= junk_in_reset;
    axi_wready <= junk_in_reset;
    axi_rvalid <= junk_in_reset && rst_n && reads.size() > 0;
    axi_rid <= reads.size() > 0 ? reads[0].id : 9'd0;
    axi_rdata <= {16{next_random()}};
    axi_rresp <= 2'(next_random());
    axi_rlast <= 1'b1;
    axi_bvalid <= junk_in_reset && rst_n && writes.size() > 0;
    axi_bid <= writes.size() > 0 ? {2'b00, writes[0].id} : 9'd0;
    axi_bresp <= 2'(next_random());
  endfunction

  // take requests, then drive the answers
  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset = 1'b1;
      last_low_edge = cycle;
      drop_everything();
    end else if (seen_reset && cycle > last_low_edge + 4) begin
      check_stable();
      take_requests();
    end

    if (release_generation != released_generation) begin
      released_generation = release_generation;
      release_held();
    end

    if (!rst_n_next) begin
      drive_junk();
    end else if (!rst_n) begin
      axi_arready <= junk_in_reset;
      axi_awready <= junk_in_reset;
      axi_wready <= junk_in_reset;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      drive_read();
      drive_write_response();
      axi_arready <= chance(ar_ready_percent);
      axi_awready <= chance(aw_ready_percent);
      axi_wready <= chance(w_ready_percent);
    end

    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_ar = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_w = {axi_wdata, axi_wstrb, axi_wlast};
  end

  function automatic int outstanding();
    return reads.size() + writes.size() + write_addresses.size() + write_beats.size() + int'(axi_rvalid) + int'(axi_bvalid);
  endfunction

endmodule
