// Moquegua-MCT reference model

module mct_reference (
  input logic         clk,
  input int           cycle,
  input logic         rst_n,

  input logic         req_valid,
  input logic         req_ready,
  input logic [2:0]   req_opcode,
  input logic [47:0]  req_address,
  input logic [6:0]   req_wavefront,
  input logic [15:0]  req_dest,
  input logic [511:0] req_data,
  input logic [63:0]  req_strobe,

  input logic         rf_valid,
  input logic [511:0] rf_data,
  input logic [6:0]   rf_wavefront,
  input logic [15:0]  rf_dest,
  input logic         rf_error,
  input logic         rf_credit,

  input logic         release_valid,
  input logic [6:0]   release_wavefront,
  input logic         release_kind,

  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [8:0]   axi_awid,
  input logic [47:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [511:0] axi_wdata,
  input logic [63:0]  axi_wstrb,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [8:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [8:0]   axi_arid,
  input logic [47:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [8:0]   axi_rid,
  input logic [511:0] axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,

  input logic         cfg_request,
  input logic         cfg_write,
  input logic [7:0]   cfg_address,
  input logic [31:0]  cfg_write_data,
  input logic         cfg_acknowledge,
  input logic [31:0]  cfg_read_data
);

  localparam logic [2:0] LOAD = 3'd0;
  localparam logic [2:0] STORE = 3'd1;
  localparam logic [2:0] FENCE = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] ACQUIRE = 3'd4;
  localparam int WAVEFRONTS = 128;
  localparam int DELIVERY_BOUND = 1024;
  localparam int CREDIT_LIMIT = 63;
  localparam int CREDIT_DELAY = 4;
  localparam int ERROR_LIMIT = 65535;
  localparam int EDGES = 1 << 20;

  typedef struct {
    logic [2:0]   opcode;
    logic [47:0]  address;
    logic [6:0]   wavefront;
    logic [15:0]  dest;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           accept_edge;
    int           issue_edge;
    int           answer_edge;
    int           last_answer;
    logic [8:0]   id;
    logic [511:0] line;
    logic         error;
    bit           alone;
  } request_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    int           sent_edge;
  } beat_t;

  // settings written by the testbench
  bit enforce_latency = 1'b0;
  int release_bound = 400;

  // results read by the testbench
  int errors = 0;
  int checks = 0;
  int worst_line_latency = 0;
  int worst_release_latency = 0;
  int worst_issue_latency = 0;
  int alone_accesses = 0;
  int worst_delivery_wait = 0;
  int lines_delivered = 0;
  int loads_handshaken = 0;
  int stores_handshaken = 0;
  int transfers = 0;
  int releases_seen = 0;
  int wavefront_slots = 0;
  int load_errors = 0;
  int store_errors = 0;
  int pending_accesses[WAVEFRONTS];
  int handshaken[WAVEFRONTS];
  int quota[WAVEFRONTS];
  int issued_at[logic [47:0]];
  int completed_at[logic [47:0]];
  bit watched[logic [47:0]];
  logic [511:0] watched_line[logic [47:0]];
  int fences_open[WAVEFRONTS];
  int acquires_of[WAVEFRONTS];
  int open_requests[WAVEFRONTS];
  int acquires_open = 0;

  // requests in flight
  request_t request[int];
  int next_serial = 0;
  int load_by_address[logic [47:0]];
  int store_by_address[logic [47:0]];
  int load_by_id[int];
  int store_by_id[int];
  int line_by_dest[int];
  int dest_in_use[int];
  bit load_id_busy[512];
  bit store_id_busy[128];
  int aw_waiting[$];
  beat_t w_waiting[$];
  int last_sent_edge = -100;
  int last_report_edge = -100;
  int last_acquire_answer = -100;

  // per wavefront order
  int access_order[WAVEFRONTS][$];
  int load_order[WAVEFRONTS][$];
  int store_order[WAVEFRONTS][$];
  int fence_order[WAVEFRONTS][$];
  int acquire_order[WAVEFRONTS][$];
  int fence_history[WAVEFRONTS][$];
  int fence_released[WAVEFRONTS][$];
  int open_accesses[WAVEFRONTS][$];
  int quota_edge[WAVEFRONTS][$];
  int quota_value[WAVEFRONTS][$];
  int last_activity[WAVEFRONTS];
  int open_wavefronts = 0;

  // credits and counts since reset
  int credits = 0;
  int deliveries = 0;
  int delivered_by_edge[];
  int credits_by_edge[];
  int loads_accepted = 0;
  int stores_accepted = 0;
  int stores_answered = 0;
  int stores_answered_ring[8];

  // reset tracking
  bit seen_reset = 1'b0;
  bit previous_rst_n = 1'b0;
  int first_low_edge = -100;
  int last_low_edge = -100;
  bit req_ready_risen = 1'b0;

  // register port tracking
  bit previous_request = 1'b0;
  bit previous_acknowledge = 1'b0;
  bit access_open = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] acknowledged_data = '0;
  int access_low = 0;
  int access_high = 0;
  int status_low = 0;
  int status_high = 0;
  int status_check_edge = -1;
  logic [31:0] status_read = '0;
  logic [7:0] status_address = '0;

  initial begin
    delivered_by_edge = new[EDGES];
    credits_by_edge = new[EDGES];
    foreach (delivered_by_edge[index]) begin
      delivered_by_edge[index] = 0;
      credits_by_edge[index] = 0;
    end
    clear_state();
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d reference: %s", cycle, message);
  endfunction

  function automatic void clear_state();
    request.delete();
    load_by_address.delete();
    store_by_address.delete();
    load_by_id.delete();
    store_by_id.delete();
    line_by_dest.delete();
    dest_in_use.delete();
    aw_waiting.delete();
    w_waiting.delete();
    foreach (load_id_busy[id])
      load_id_busy[id] = 1'b0;
    foreach (store_id_busy[id])
      store_id_busy[id] = 1'b0;
    for (int w = 0; w < WAVEFRONTS; w++) begin
      access_order[w].delete();
      load_order[w].delete();
      store_order[w].delete();
      fence_order[w].delete();
      acquire_order[w].delete();
      fence_history[w].delete();
      fence_released[w].delete();
      open_accesses[w].delete();
      quota_edge[w].delete();
      quota_value[w].delete();
      pending_accesses[w] = 0;
      handshaken[w] = 0;
      quota[w] = 0;
      fences_open[w] = 0;
      acquires_of[w] = 0;
      open_requests[w] = 0;
      last_activity[w] = -100;
    end
    open_wavefronts = 0;
    acquires_open = 0;
    credits = 0;
    deliveries = 0;
    loads_accepted = 0;
    loads_handshaken = 0;
    stores_accepted = 0;
    stores_handshaken = 0;
    stores_answered = 0;
    foreach (stores_answered_ring[index])
      stores_answered_ring[index] = 0;
    load_errors = 0;
    store_errors = 0;
  endfunction

  // credits counted since reset at edges before the given one
  function automatic int credits_before(int edge_number);
    if (edge_number <= last_low_edge + 1)
      return 0;
    return credits_by_edge[edge_number - 1];
  endfunction

  // An associative entry is read even behind a false exists(), which creates it, so test first.
  function automatic bit answered(int serial);
    if (!request.exists(serial))
      return 1'b1;
    return request[serial].answer_edge >= 0;
  endfunction

  // find the loosest quota of [first, last], 0 for none
  function automatic int loosest_quota(int w, int first, int last);
    int value = 0;
    int loosest;
    for (int index = 0; index < quota_edge[w].size(); index++)
      if (quota_edge[w][index] < first)
        value = quota_value[w][index];
    loosest = value;
    for (int index = 0; index < quota_edge[w].size(); index++)
      if (quota_edge[w][index] >= first && quota_edge[w][index] <= last) begin
        if (quota_value[w][index] == 0 || loosest == 0)
          loosest = 0;
        else if (quota_value[w][index] > loosest)
          loosest = quota_value[w][index];
      end
    return loosest;
  endfunction

  function automatic bit quota_ever_set(int w);
    foreach (quota_value[w][index])
      if (quota_value[w][index] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take an access as uncontended only when every earlier request was sent or reported before the edge that accepts it.
  // Free slots and high readies are not checked here, because the latency run uses no more wavefronts than there are
  // slots and keeps every AXI ready high.
  function automatic bit uncontended(int w);
    if (acquires_of[w] > 0 || last_acquire_answer >= cycle || quota[w] != 0)
      return 1'b0;
    if (loads_handshaken - deliveries >= 512 || stores_handshaken - stores_answered >= 128)
      return 1'b0;
    if (aw_waiting.size() > 0 || last_sent_edge >= cycle || last_report_edge >= cycle)
      return 1'b0;
    foreach (request[serial])
      if (request[serial].issue_edge < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // time an uncontended access from its acceptance to one of its handshakes
  function automatic void check_issue_latency(int serial, string channel, int sent_edge);
    int latency;
    if (!request[serial].alone)
      return;
    latency = sent_edge - request[serial].accept_edge;
    checks++;
    if (latency > worst_issue_latency)
      worst_issue_latency = latency;
    if (latency > 5)
      fail($sformatf("%s of request %0d (wavefront %0d) sent %0d cycles after its acceptance", channel, serial, request[serial].wavefront, latency));
  endfunction

  // check an access when its AR or AW is seen
  function automatic void check_issue(int serial, string channel);
    int w = request[serial].wavefront;
    int fence_index = -1;
    int latest_accept;
    int limit;

    // acquire hold
    foreach (acquire_order[w][index])
      if (acquire_order[w][index] < serial) begin
        checks++;
        fail($sformatf("%s of wavefront %0d sent while its older acquire (request %0d) is unanswered", channel, w, acquire_order[w][index]));
        break;
      end

    // fifth epoch
    for (int index = fence_history[w].size() - 1; index >= 0; index--)
      if (fence_history[w][index] < serial) begin
        fence_index = index;
        break;
      end
    if (fence_index >= 3) begin
      checks++;
      if (fence_released[w][fence_index - 3] < 0 || fence_released[w][fence_index - 3] >= cycle)
        fail($sformatf("%s of wavefront %0d sent while its fence %0d would open a fifth epoch", channel, w, fence_history[w][fence_index]));
    end

    // quota
    open_accesses[w].push_back(serial);
    if (open_accesses[w].size() == 1)
      open_wavefronts++;
    if (quota_ever_set(w)) begin
      latest_accept = 0;
      foreach (open_accesses[w][index])
        if (request[open_accesses[w][index]].accept_edge > latest_accept)
          latest_accept = request[open_accesses[w][index]].accept_edge;
      limit = loosest_quota(w, latest_accept + 1, cycle - 1);
      checks++;
      if (limit != 0 && open_accesses[w].size() > limit)
        fail($sformatf("%s of wavefront %0d makes %0d accesses outstanding against a quota of %0d", channel, w, open_accesses[w].size(), limit));
    end

    // slots
    if (wavefront_slots > 0) begin
      checks++;
      if (open_wavefronts > wavefront_slots)
        fail($sformatf("%0d wavefronts have accesses outstanding, more than %0d slots", open_wavefronts, wavefront_slots));
    end

    request[serial].issue_edge = cycle;
    issued_at[request[serial].address] = cycle;
    handshaken[w]++;
    last_sent_edge = cycle;
    check_issue_latency(serial, channel, cycle);
  endfunction

  function automatic void check_write_beat(int serial, beat_t beat);
    checks++;
    if (beat.data != request[serial].data || beat.strobe != request[serial].strobe)
      fail($sformatf("W beat of store %0d (wavefront %0d) does not carry its data or strobes", serial, request[serial].wavefront));
    check_issue_latency(serial, "W", beat.sent_edge);
  endfunction

  function automatic void take_read_address();
    int serial;
    int w;
    checks++;
    if (!load_by_address.exists(axi_araddr)) begin
      fail($sformatf("AR id %0d address %h matches no accepted load", axi_arid, axi_araddr));
      return;
    end
    serial = load_by_address[axi_araddr];
    load_by_address.delete(axi_araddr);
    w = request[serial].wavefront;
    if (load_order[w].size() == 0 || load_order[w][0] != serial) begin
      fail($sformatf("AR of load %0d out of order for wavefront %0d", serial, w));
      foreach (load_order[w][index])
        if (load_order[w][index] == serial) begin
          load_order[w].delete(index);
          break;
        end
    end else begin
      void'(load_order[w].pop_front());
    end
    if (load_id_busy[axi_arid])
      fail($sformatf("load ID %0d reused before its line was delivered", axi_arid));
    load_id_busy[axi_arid] = 1'b1;
    load_by_id[axi_arid] = serial;
    request[serial].id = axi_arid;
    loads_handshaken++;
    check_issue(serial, "AR");
  endfunction

  function automatic void take_write_address();
    int serial;
    int w;
    checks++;
    if (!store_by_address.exists(axi_awaddr)) begin
      fail($sformatf("AW id %0d address %h matches no accepted store", axi_awid, axi_awaddr));
      return;
    end
    serial = store_by_address[axi_awaddr];
    store_by_address.delete(axi_awaddr);
    w = request[serial].wavefront;
    if (store_order[w].size() == 0 || store_order[w][0] != serial) begin
      fail($sformatf("AW of store %0d out of order for wavefront %0d", serial, w));
      foreach (store_order[w][index])
        if (store_order[w][index] == serial) begin
          store_order[w].delete(index);
          break;
        end
    end else begin
      void'(store_order[w].pop_front());
    end
    if (store_id_busy[axi_awid[6:0]])
      fail($sformatf("store ID %0d reused before its B response", axi_awid));
    store_id_busy[axi_awid[6:0]] = 1'b1;
    store_by_id[axi_awid[6:0]] = serial;
    request[serial].id = axi_awid;
    stores_handshaken++;
    check_issue(serial, "AW");
    if (w_waiting.size() > 0)
      check_write_beat(serial, w_waiting.pop_front());
    else
      aw_waiting.push_back(serial);
  endfunction

  function automatic void take_write_data();
    beat_t beat;
    beat.data = axi_wdata;
    beat.strobe = axi_wstrb;
    beat.sent_edge = cycle;
    last_sent_edge = cycle;
    if (aw_waiting.size() > 0)
      check_write_beat(aw_waiting.pop_front(), beat);
    else
      w_waiting.push_back(beat);
  endfunction

  function automatic void take_release();
    int w = release_wavefront;
    int serial;
    int since;
    checks++;
    releases_seen++;
    last_report_edge = cycle;
    if (fence_order[w].size() == 0) begin
      fail($sformatf("release port reports wavefront %0d, which has no fence or release open", w));
      return;
    end
    serial = fence_order[w].pop_front();
    fences_open[w]--;
    last_activity[w] = cycle;
    if (release_kind != (request[serial].opcode == RELEASE))
      fail($sformatf("release_kind %0d for request %0d of wavefront %0d, expected %0d", release_kind, serial, w, request[serial].opcode == RELEASE));
    while (access_order[w].size() > 0 && answered(access_order[w][0]))
      void'(access_order[w].pop_front());
    if (access_order[w].size() > 0 && access_order[w][0] < serial)
      fail($sformatf("fence %0d of wavefront %0d reported before its older access %0d was answered", serial, w, access_order[w][0]));
    if (request[serial].last_answer >= 0) begin
      if (cycle - request[serial].last_answer > worst_release_latency)
        worst_release_latency = cycle - request[serial].last_answer;
      if (enforce_latency && cycle - request[serial].last_answer > 5)
        fail($sformatf("release of wavefront %0d took %0d cycles after its last response", w, cycle - request[serial].last_answer));
    end
    since = request[serial].accept_edge > request[serial].last_answer ? request[serial].accept_edge : request[serial].last_answer;
    if (cycle - since > release_bound)
      fail($sformatf("release of wavefront %0d came %0d cycles late", w, cycle - since));
    foreach (fence_history[w][index])
      if (fence_history[w][index] == serial)
        fence_released[w][index] = cycle;
    completed_at[request[serial].address] = cycle;
    open_requests[w]--;
    request.delete(serial);
  endfunction

  function automatic void take_line();
    int serial;
    int wait_count;
    checks++;
    deliveries++;
    lines_delivered++;
    // A credit is registered at the pin and then passes the pick, the buffer read and the rf_* register.
    if (deliveries > credits_before(cycle - CREDIT_DELAY + 1))
      fail($sformatf("line delivered without a credit (%0d lines, %0d credits sampled %0d or more edges before)", deliveries,
                     credits_before(cycle - CREDIT_DELAY + 1), CREDIT_DELAY));
    if (!line_by_dest.exists(rf_dest)) begin
      if (dest_in_use.exists(rf_dest))
        fail($sformatf("line of dest %h delivered before its R beat", rf_dest));
      else
        fail($sformatf("line of dest %h delivered, but no such load is open", rf_dest));
      return;
    end
    serial = line_by_dest[rf_dest];
    line_by_dest.delete(rf_dest);
    dest_in_use.delete(rf_dest);
    if (rf_wavefront != request[serial].wavefront)
      fail($sformatf("line of dest %h has wavefront %0d, expected %0d", rf_dest, rf_wavefront, request[serial].wavefront));
    if (rf_data != request[serial].line)
      fail($sformatf("line of dest %h (load ID %0d) does not carry its R data", rf_dest, request[serial].id));
    if (rf_error != request[serial].error)
      fail($sformatf("line of dest %h has rf_error %0d, expected %0d", rf_dest, rf_error, request[serial].error));
    if (rf_error && load_errors < ERROR_LIMIT)
      load_errors++;
    if (watched.exists(request[serial].address))
      watched_line[request[serial].address] = rf_data;
    if (cycle - request[serial].answer_edge > worst_line_latency)
      worst_line_latency = cycle - request[serial].answer_edge;
    if (enforce_latency && cycle - request[serial].answer_edge > 6)
      fail($sformatf("line of dest %h took %0d cycles from its R beat", rf_dest, cycle - request[serial].answer_edge));
    wait_count = request[serial].answer_edge + 5 < cycle ? delivered_by_edge[cycle - 1] - delivered_by_edge[request[serial].answer_edge + 5] : 0;
    if (wait_count > worst_delivery_wait)
      worst_delivery_wait = wait_count;
    if (wait_count > DELIVERY_BOUND)
      fail($sformatf("line of dest %h waited %0d deliveries", rf_dest, wait_count));
    load_id_busy[request[serial].id] = 1'b0;
    open_requests[request[serial].wavefront]--;
    request.delete(serial);
  endfunction

  function automatic void answer_access(int serial);
    int w = request[serial].wavefront;
    request[serial].answer_edge = cycle;
    completed_at[request[serial].address] = cycle;
    pending_accesses[w]--;
    last_activity[w] = cycle;
    foreach (open_accesses[w][index])
      if (open_accesses[w][index] == serial) begin
        open_accesses[w].delete(index);
        if (open_accesses[w].size() == 0)
          open_wavefronts--;
        break;
      end
    foreach (acquire_order[w][index])
      if (acquire_order[w][index] == serial) begin
        acquire_order[w].delete(index);
        acquires_of[w]--;
        acquires_open--;
        last_acquire_answer = cycle;
        break;
      end
    foreach (fence_order[w][index])
      if (fence_order[w][index] > serial)
        request[fence_order[w][index]].last_answer = cycle;
  endfunction

  function automatic void take_read_data();
    int serial;
    checks++;
    if (!load_by_id.exists(axi_rid)) begin
      fail($sformatf("R beat for load ID %0d, which is not outstanding", axi_rid));
      return;
    end
    serial = load_by_id[axi_rid];
    load_by_id.delete(axi_rid);
    request[serial].line = axi_rdata;
    request[serial].error = axi_rresp != 2'd0 || !axi_rlast;
    line_by_dest[request[serial].dest] = serial;
    answer_access(serial);
  endfunction

  function automatic void take_write_response();
    int serial;
    checks++;
    if (!store_by_id.exists(axi_bid)) begin
      fail($sformatf("B response for store ID %0d, which is not outstanding", axi_bid));
      return;
    end
    serial = store_by_id[axi_bid];
    store_by_id.delete(axi_bid);
    foreach (aw_waiting[index])
      if (aw_waiting[index] == serial)
        fail($sformatf("B response for store %0d before its W beat", serial));
    store_id_busy[axi_bid[6:0]] = 1'b0;
    if (axi_bresp != 2'd0 && store_errors < ERROR_LIMIT)
      store_errors++;
    stores_answered++;
    answer_access(serial);
    open_requests[request[serial].wavefront]--;
    request.delete(serial);
  endfunction

  function automatic void take_request();
    int serial = next_serial++;
    int w = req_wavefront;
    request_t entry;
    entry.opcode = req_opcode;
    entry.address = req_address;
    entry.wavefront = req_wavefront;
    entry.dest = req_dest;
    entry.data = req_data;
    entry.strobe = req_strobe;
    entry.accept_edge = cycle;
    entry.issue_edge = -1;
    entry.answer_edge = -1;
    entry.last_answer = -1;
    entry.id = '0;
    entry.line = '0;
    entry.error = 1'b0;
    entry.alone = enforce_latency && req_opcode inside {LOAD, STORE, ACQUIRE} && uncontended(w);
    if (entry.alone)
      alone_accesses++;
    checks++;
    case (req_opcode)
      LOAD, ACQUIRE: begin
        if (load_by_address.exists(req_address))
          fail($sformatf("testbench sent two loads to address %h", req_address));
        if (dest_in_use.exists(req_dest))
          fail($sformatf("testbench reused dest %h while it is open", req_dest));
        request[serial] = entry;
        load_by_address[req_address] = serial;
        dest_in_use[req_dest] = serial;
        load_order[w].push_back(serial);
        access_order[w].push_back(serial);
        pending_accesses[w]++;
        loads_accepted++;
        if (req_opcode == ACQUIRE) begin
          acquire_order[w].push_back(serial);
          acquires_of[w]++;
          acquires_open++;
        end
      end
      STORE: begin
        if (store_by_address.exists(req_address))
          fail($sformatf("testbench sent two stores to address %h", req_address));
        request[serial] = entry;
        store_by_address[req_address] = serial;
        store_order[w].push_back(serial);
        access_order[w].push_back(serial);
        pending_accesses[w]++;
        stores_accepted++;
      end
      FENCE, RELEASE: begin
        request[serial] = entry;
        fence_order[w].push_back(serial);
        fence_history[w].push_back(serial);
        fence_released[w].push_back(-1);
        fences_open[w]++;
      end
      default: ;
    endcase
    if (request.exists(serial))
      open_requests[w]++;
    last_activity[w] = cycle;
  endfunction

  // bound the status registers at this edge
  function automatic int status_lower(logic [7:0] address);
    case (address)
      8'd128: return loads_handshaken - deliveries;
      8'd129: return stores_handshaken - stores_answered;
      8'd130: return open_wavefronts;
      8'd131: return load_errors;
      8'd132: return store_errors;
      default: return 0;
    endcase
  endfunction

  function automatic int status_upper(logic [7:0] address);
    int count = 0;
    case (address)
      8'd128: return loads_accepted - deliveries;
      8'd129: return stores_accepted - stores_answered_ring[(cycle + 4) % 8];
      8'd130: begin
        for (int w = 0; w < WAVEFRONTS; w++)
          if (pending_accesses[w] > 0 || fences_open[w] > 0 || last_activity[w] >= cycle - 12)
            count++;
        return count;
      end
      8'd131: return load_errors;
      8'd132: return store_errors;
      default: return 0;
    endcase
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value);
    checks++;
    if (address < 8'd128) begin
      if (value != 32'(quota[address]))
        fail($sformatf("quota[%0d] reads %0d, expected %0d", address, value, quota[address]));
    end else if (address == 8'd133) begin
      if (value[31:7] != 0 || value < 48 || value > 96)
        fail($sformatf("parameters reads %0d, outside 48 to 96 slots", value));
      wavefront_slots = value;
    end else if (address > 8'd133) begin
      if (value != 0)
        fail($sformatf("unmapped address %0d reads %h", address, value));
    end else begin
      status_read = value;
      status_address = address;
      status_check_edge = cycle + 4;
    end
  endfunction

  function automatic void perform_access();
    if (access_write) begin
      checks++;
      if (cfg_read_data != 0)
        fail($sformatf("cfg_read_data %h during a write acknowledge", cfg_read_data));
      if (access_address < 8'd128) begin
        quota[access_address] = access_data[9:0];
        quota_edge[access_address].push_back(cycle - 1);
        quota_value[access_address].push_back(access_data[9:0]);
      end else if (access_address == 8'd131) begin
        load_errors = 0;
      end else if (access_address == 8'd132) begin
        store_errors = 0;
      end
    end else begin
      check_read(access_address, cfg_read_data);
    end
  endfunction

  function automatic void open_access();
    if (cfg_request && !previous_request && !access_open) begin
      access_open = 1'b1;
      access_write = cfg_write;
      access_address = cfg_address;
      access_data = cfg_write_data;
      access_low = status_lower(cfg_address);
      access_high = status_upper(cfg_address);
    end
  endfunction

  function automatic void track_register_port(bit window);
    // status bounds of the pending check, then of the open access
    if (status_check_edge >= cycle) begin
      int low = status_lower(status_address);
      int high = status_upper(status_address);
      if (low < status_low)
        status_low = low;
      if (high > status_high)
        status_high = high;
    end
    if (status_check_edge == cycle) begin
      checks++;
      if (status_read < status_low || status_read > status_high)
        fail($sformatf("status register %0d reads %0d, expected %0d to %0d", status_address, status_read, status_low, status_high));
      status_check_edge = -1;
    end
    open_access();
    if (access_open) begin
      int low = status_lower(access_address);
      int high = status_upper(access_address);
      if (access_high < 0 || low < access_low)
        access_low = low;
      if (high > access_high)
        access_high = high;
      if (cfg_request && (cfg_write != access_write || cfg_address != access_address || cfg_write_data != access_data))
        fail("testbench changed a register request before its acknowledge");
    end

    // handshake
    if (!cfg_acknowledge && cfg_read_data != 0)
      fail($sformatf("cfg_read_data %h while cfg_acknowledge is low", cfg_read_data));
    if (cfg_acknowledge && !previous_acknowledge) begin
      checks++;
      if (!previous_request || !access_open) begin
        fail("cfg_acknowledge rose without a request");
      end else begin
        status_low = access_low;
        status_high = access_high;
        perform_access();
      end
      acknowledged_data = cfg_read_data;
      access_open = 1'b0;
    end
    if (cfg_acknowledge && previous_acknowledge && cfg_read_data != acknowledged_data)
      fail("cfg_read_data changed while cfg_acknowledge is high");
    if (!window && !cfg_acknowledge && previous_acknowledge && previous_request)
      fail("cfg_acknowledge fell while the request was still high");
    previous_request = cfg_request;
    previous_acknowledge = cfg_acknowledge;
  endfunction

  function automatic void check_ports_in_reset();
    checks++;
    if (req_ready || axi_awvalid || axi_wvalid || axi_arvalid || axi_rready || axi_bready || rf_valid || release_valid || cfg_acknowledge)
      fail($sformatf("port open in reset: req_ready %0d awvalid %0d wvalid %0d arvalid %0d rready %0d bready %0d rf_valid %0d release_valid %0d cfg_acknowledge %0d",
                     req_ready, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready, rf_valid, release_valid, cfg_acknowledge));
  endfunction

  always @(posedge clk) begin
    bit window;
    if (!rst_n) begin
      if (previous_rst_n || !seen_reset)
        first_low_edge = cycle;
      last_low_edge = cycle;
      seen_reset = 1'b1;
      req_ready_risen = 1'b0;
      if (cycle >= first_low_edge + 2)
        check_ports_in_reset();
      clear_state();

      // an acknowledge seen here was given before the reset, which then cleared its effect
      if (cfg_acknowledge && !previous_acknowledge && access_open)
        access_open = 1'b0;
      open_access();
      access_high = -1;
      status_check_edge = -1;
      previous_request = cfg_request;
      previous_acknowledge = cfg_acknowledge;
    end else if (seen_reset) begin
      window = cycle <= last_low_edge + 6;
      if (cycle <= last_low_edge + 4)
        check_ports_in_reset();
      if (req_ready)
        req_ready_risen = 1'b1;
      if (cycle == last_low_edge + 7 && !req_ready_risen)
        fail("req_ready did not rise within six edges of the reset");
      if (!window) begin
        checks++;
        if (!axi_rready || !axi_bready)
          fail($sformatf("axi_rready %0d axi_bready %0d outside reset", axi_rready, axi_bready));
      end

      transfers += int'(axi_arvalid && axi_arready) + int'(axi_awvalid && axi_awready) + int'(axi_wvalid && axi_wready)
                 + int'(release_valid) + int'(rf_valid) + int'(axi_rvalid && axi_rready) + int'(axi_bvalid && axi_bready)
                 + int'(cfg_acknowledge && !previous_acknowledge) + int'(req_valid && req_ready);
      // outputs that should be low in the reset window have been reported and are not taken as transfers
      if (cycle > last_low_edge + 4) begin
        if (axi_arvalid && axi_arready)
          take_read_address();
        if (axi_awvalid && axi_awready)
          take_write_address();
        if (axi_wvalid && axi_wready)
          take_write_data();
        if (release_valid)
          take_release();
        if (rf_valid)
          take_line();
      end
      if (rf_credit)
        credits++;
      if (credits - deliveries > CREDIT_LIMIT)
        fail("testbench holds more than 63 credits at the block");
      if (cycle > last_low_edge + 4) begin
        if (axi_rvalid && axi_rready)
          take_read_data();
        if (axi_bvalid && axi_bready)
          take_write_response();
      end
      track_register_port(window);
      if (req_valid && req_ready)
        take_request();
    end
    previous_rst_n = rst_n;
    stores_answered_ring[cycle % 8] = stores_answered;
    if (cycle >= 0 && cycle < EDGES) begin
      delivered_by_edge[cycle] = lines_delivered;
      credits_by_edge[cycle] = credits;
    end
  end

  // bound fences that are free to complete
  always @(posedge clk) begin
    if (rst_n && seen_reset && cycle % 64 == 0)
      for (int w = 0; w < WAVEFRONTS; w++)
        if (fence_order[w].size() > 0) begin
          int serial;
          int since;
          bit free;
          serial = fence_order[w][0];
          since = request[serial].accept_edge > request[serial].last_answer ? request[serial].accept_edge : request[serial].last_answer;
          free = 1'b1;
          foreach (access_order[w][index])
            if (access_order[w][index] < serial && !answered(access_order[w][index]))
              free = 1'b0;
          if (free && cycle - since > release_bound) begin
            fail($sformatf("fence %0d of wavefront %0d not reported %0d cycles after it could complete", serial, w, cycle - since));
            request[serial].accept_edge = cycle;
            request[serial].last_answer = cycle;
          end
        end
  end

  function automatic int open_work();
    return request.size() + w_waiting.size() + aw_waiting.size() + int'(access_open);
  endfunction

  function automatic int unanswered();
    int count = 0;
    foreach (request[serial])
      if (request[serial].answer_edge < 0)
        count++;
    return count + w_waiting.size() + aw_waiting.size();
  endfunction

  function automatic void describe_open();
    int shown = 0;
    foreach (request[serial])
      if (shown < 6) begin
        $display("  open request %0d: opcode %0d wavefront %0d address %h accepted %0d sent %0d answered %0d", serial, request[serial].opcode,
                 request[serial].wavefront, request[serial].address, request[serial].accept_edge, request[serial].issue_edge, request[serial].answer_edge);
        shown++;
      end
  endfunction

  function automatic void final_check();
    checks++;
    foreach (request[serial])
      fail($sformatf("request %0d (opcode %0d, wavefront %0d) never completed", serial, request[serial].opcode, request[serial].wavefront));
    if (w_waiting.size() > 0)
      fail($sformatf("%0d W beats without an AW", w_waiting.size()));
    if (aw_waiting.size() > 0)
      fail($sformatf("%0d AW transfers without a W beat", aw_waiting.size()));
  endfunction

endmodule
