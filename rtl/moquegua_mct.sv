// Moquegua-MCT top

module moquegua_mct #(
  parameter int WAVEFRONT_SLOTS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // coalescer request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_opcode,
  input  logic [47:0]  req_address,
  input  logic [6:0]   req_wavefront,
  input  logic [15:0]  req_dest,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_strobe,

  // line return
  output logic         rf_valid,
  output logic [511:0] rf_data,
  output logic [6:0]   rf_wavefront,
  output logic [15:0]  rf_dest,
  output logic         rf_error,
  input  logic         rf_credit,

  // release
  output logic         release_valid,
  output logic [6:0]   release_wavefront,
  output logic         release_kind,

  // AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [8:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [8:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [8:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [8:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // register port
  input  logic         cfg_request,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         cfg_acknowledge,
  output logic [31:0]  cfg_read_data
);

  import mct_pkg::*;

  localparam int SLOT_BITS = $clog2(WAVEFRONT_SLOTS);

  // reset
  logic       reset_pin_q;
  logic       reset_port;
  logic [3:0] reset_logic_q;

  // northbound request bus
  logic                      issue_valid_q;
  logic                      issue_store_q;
  logic                      issue_acquire_q;
  logic [LOAD_ID_BITS-1:0]   issue_id_q;
  logic [ADDRESS_BITS-1:0]   issue_address_q;
  logic [LINE_BITS-1:0]      issue_data_q;
  logic [STROBE_BITS-1:0]    issue_strobe_q;
  logic [WAVEFRONT_BITS-1:0] issue_wavefront_q;
  logic [EPOCH_BITS-1:0]     issue_epoch_q;
  logic [DEST_BITS-1:0]      issue_dest_q;
  logic [SLOT_BITS-1:0]      issue_slot_q;

  // queue credits
  logic ar_credit_q;
  logic aw_credit_q;
  logic w_credit_q;

  // IDs given back
  logic                     load_free_valid_q;
  logic [LOAD_ID_BITS-1:0]  load_free_id_q;
  logic                     store_free_valid_q;
  logic [STORE_ID_BITS-1:0] store_free_id_q;

  // issue token
  logic                 token_valid_q;
  logic [SLOT_BITS-1:0] token_slot_q;
  logic [1:0]           token_kind_q;
  logic [1:0]           token_epoch_q;
  logic                 token_allocate_q;
  logic [6:0]           token_wavefront_q;

  // slot status
  logic [WAVEFRONT_SLOTS-1:0][9:0] slot_total_q;
  logic [WAVEFRONT_SLOTS-1:0]      slot_epoch_full_q;
  logic [WAVEFRONT_SLOTS-1:0]      slot_idle_q;
  logic [WAVEFRONT_SLOTS-1:0][6:0] slot_wavefront_q;
  logic                            hold_clear_valid;
  logic [SLOT_BITS-1:0]            hold_clear_slot;

  // quotas and status
  logic [WAVEFRONTS-1:0][9:0] quota_q;
  logic                       quota_write_valid_q;
  logic [6:0]                 quota_write_wavefront_q;
  logic [9:0]                 quota_write_data_q;
  logic [9:0]                 loads_outstanding;
  logic [7:0]                 stores_outstanding;
  logic [6:0]                 slots_in_use;
  logic                       load_error_q;
  logic                       store_error_q;

  // R and B input registers
  logic                     read_valid_q;
  logic [LOAD_ID_BITS-1:0]  read_id_q;
  logic [LINE_BITS-1:0]     read_data_q;
  logic                     read_fault_q;
  logic                     read_last_q;
  logic                     write_response_valid_q;
  logic [STORE_ID_BITS-1:0] write_response_id_q;
  logic [1:0]               write_response_code_q;

  // context table read
  logic                    context_read_valid;
  logic [LOAD_ID_BITS-1:0] context_read_id;
  context_entry_t          context_read_data;

  // return station
  logic [LINE_BITS-1:0] station_line_q;
  buffer_tag_t          station_tag;

  // decrement tokens
  logic                       r_token_valid_q;
  logic [SLOT_FIELD_BITS-1:0] r_token_slot;
  logic [EPOCH_BITS-1:0]      r_token_epoch;
  logic                       r_token_acquire;
  logic                       b_token_valid_q;
  logic [SLOT_FIELD_BITS-1:0] b_token_slot_q;
  logic [EPOCH_BITS-1:0]      b_token_epoch_q;

  // return buffer lines
  logic [1:0]                 buffer_read_enable_q;
  logic [BUFFER_ROW_BITS-1:0] buffer_read_line_q;
  logic [1:0]                 buffer_write_enable_q;
  logic [BUFFER_ROW_BITS-1:0] buffer_write_line_q;
  logic [LINE_BITS-1:0]       buffer_read_data;
  buffer_tag_t                buffer_read_tag;

  // Drive the scan outputs low until the chains are stitched in the layout flow.
  assign scan_out = '0;

  // reset
  mct_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_pin_q   (reset_pin_q),
    .reset_port    (reset_port),
    .reset_logic_q (reset_logic_q)
  );

  // issue unit
  mct_issue #(
    .WAVEFRONT_SLOTS (WAVEFRONT_SLOTS)
  ) u_issue (
    .clk                     (clk),
    .reset_logic_q           (reset_logic_q[0]),
    .reset_port              (reset_port),
    .scan_enable             (scan_enable),
    .req_valid               (req_valid),
    .req_ready               (req_ready),
    .req_opcode              (req_opcode),
    .req_address             (req_address),
    .req_wavefront           (req_wavefront),
    .req_dest                (req_dest),
    .req_data                (req_data),
    .req_strobe              (req_strobe),
    .issue_valid_q           (issue_valid_q),
    .issue_store_q           (issue_store_q),
    .issue_acquire_q         (issue_acquire_q),
    .issue_id_q              (issue_id_q),
    .issue_address_q         (issue_address_q),
    .issue_data_q            (issue_data_q),
    .issue_strobe_q          (issue_strobe_q),
    .issue_wavefront_q       (issue_wavefront_q),
    .issue_epoch_q           (issue_epoch_q),
    .issue_dest_q            (issue_dest_q),
    .ar_credit_q             (ar_credit_q),
    .aw_credit_q             (aw_credit_q),
    .w_credit_q              (w_credit_q),
    .load_free_valid_q       (load_free_valid_q),
    .load_free_id_q          (load_free_id_q),
    .store_free_valid_q      (store_free_valid_q),
    .store_free_id_q         (store_free_id_q),
    .token_valid_q           (token_valid_q),
    .token_slot_q            (token_slot_q),
    .token_kind_q            (token_kind_q),
    .token_epoch_q           (token_epoch_q),
    .token_allocate_q        (token_allocate_q),
    .token_wavefront_q       (token_wavefront_q),
    .slot_total_q            (slot_total_q),
    .slot_epoch_full_q       (slot_epoch_full_q),
    .slot_idle_q             (slot_idle_q),
    .slot_wavefront_q        (slot_wavefront_q),
    .hold_clear_valid        (hold_clear_valid),
    .hold_clear_slot         (hold_clear_slot),
    .quota_q                 (quota_q),
    .quota_write_valid_q     (quota_write_valid_q),
    .quota_write_wavefront_q (quota_write_wavefront_q),
    .quota_write_data_q      (quota_write_data_q),
    .loads_outstanding       (loads_outstanding),
    .stores_outstanding      (stores_outstanding),
    .slots_in_use            (slots_in_use)
  );

  // Take the slot of the northbound request from the issue token, which is loaded at the same
  // edge as the issue output register.
  assign issue_slot_q = token_slot_q;

  // ordering scoreboard
  mct_scoreboard #(
    .WAVEFRONT_SLOTS (WAVEFRONT_SLOTS)
  ) u_scoreboard (
    .clk                 (clk),
    .reset_logic_q       (reset_logic_q[0]),
    .reset_port          (reset_port),
    .token_valid_q       (token_valid_q),
    .token_slot_q        (token_slot_q),
    .token_kind_q        (token_kind_q),
    .token_epoch_q       (token_epoch_q),
    .token_allocate_q    (token_allocate_q),
    .token_wavefront_q   (token_wavefront_q),
    .r_token_valid_q     (r_token_valid_q),
    .r_token_slot        (r_token_slot[SLOT_BITS-1:0]),
    .r_token_epoch       (r_token_epoch),
    .r_token_acquire     (r_token_acquire),
    .b_token_valid_q     (b_token_valid_q),
    .b_token_slot_q      (b_token_slot_q[SLOT_BITS-1:0]),
    .b_token_epoch_q     (b_token_epoch_q),
    .slot_total_q        (slot_total_q),
    .slot_epoch_full_q   (slot_epoch_full_q),
    .slot_idle_q         (slot_idle_q),
    .slot_wavefront_q    (slot_wavefront_q),
    .hold_clear_valid    (hold_clear_valid),
    .hold_clear_slot     (hold_clear_slot),
    .release_valid       (release_valid),
    .release_wavefront   (release_wavefront),
    .release_kind        (release_kind)
  );

  // register port
  mct_register_port #(
    .WAVEFRONT_SLOTS (WAVEFRONT_SLOTS)
  ) u_register_port (
    .clk                     (clk),
    .reset_logic_q           (reset_logic_q[3]),
    .reset_port              (reset_port),
    .cfg_request             (cfg_request),
    .cfg_write               (cfg_write),
    .cfg_address             (cfg_address),
    .cfg_write_data          (cfg_write_data),
    .cfg_acknowledge         (cfg_acknowledge),
    .cfg_read_data           (cfg_read_data),
    .quota_q                 (quota_q),
    .quota_write_valid_q     (quota_write_valid_q),
    .quota_write_wavefront_q (quota_write_wavefront_q),
    .quota_write_data_q      (quota_write_data_q),
    .loads_outstanding       (loads_outstanding),
    .stores_outstanding      (stores_outstanding),
    .slots_in_use            (slots_in_use),
    .load_error_q            (load_error_q),
    .store_error_q           (store_error_q)
  );

  // AXI master
  mct_axi_master u_axi_master (
    .clk                    (clk),
    .scan_enable            (scan_enable),
    .reset_port             (reset_port),
    .reset_logic_q          (reset_logic_q[1]),
    .issue_valid_q          (issue_valid_q),
    .issue_store_q          (issue_store_q),
    .issue_id_q             (issue_id_q),
    .issue_address_q        (issue_address_q),
    .issue_data_q           (issue_data_q),
    .issue_strobe_q         (issue_strobe_q),
    .ar_credit_q            (ar_credit_q),
    .aw_credit_q            (aw_credit_q),
    .w_credit_q             (w_credit_q),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awid               (axi_awid),
    .axi_awaddr             (axi_awaddr),
    .axi_awlen              (axi_awlen),
    .axi_awsize             (axi_awsize),
    .axi_awburst            (axi_awburst),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bid                (axi_bid),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_arid               (axi_arid),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rid                (axi_rid),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .read_valid_q           (read_valid_q),
    .read_id_q              (read_id_q),
    .read_data_q            (read_data_q),
    .read_fault_q           (read_fault_q),
    .read_last_q            (read_last_q),
    .write_response_valid_q (write_response_valid_q),
    .write_response_id_q    (write_response_id_q),
    .write_response_code_q  (write_response_code_q)
  );

  // response unit
  mct_response u_response (
    .clk                    (clk),
    .scan_enable            (scan_enable),
    .reset_logic_q          (reset_logic_q[1]),
    .issue_valid_q          (issue_valid_q),
    .issue_store_q          (issue_store_q),
    .issue_id_q             (issue_id_q),
    .issue_epoch_q          (issue_epoch_q),
    .issue_slot_q           (SLOT_FIELD_BITS'(issue_slot_q)),
    .read_valid_q           (read_valid_q),
    .read_id_q              (read_id_q),
    .read_data_q            (read_data_q),
    .read_fault_q           (read_fault_q),
    .read_last_q            (read_last_q),
    .write_response_valid_q (write_response_valid_q),
    .write_response_id_q    (write_response_id_q),
    .write_response_code_q  (write_response_code_q),
    .context_read_valid     (context_read_valid),
    .context_read_id        (context_read_id),
    .context_read_data      (context_read_data),
    .station_line_q         (station_line_q),
    .station_tag            (station_tag),
    .r_token_valid_q        (r_token_valid_q),
    .r_token_slot           (r_token_slot),
    .r_token_epoch          (r_token_epoch),
    .r_token_acquire        (r_token_acquire),
    .b_token_valid_q        (b_token_valid_q),
    .b_token_slot_q         (b_token_slot_q),
    .b_token_epoch_q        (b_token_epoch_q),
    .store_free_valid_q     (store_free_valid_q),
    .store_free_id_q        (store_free_id_q),
    .store_error_q          (store_error_q)
  );

  // context table
  mct_context_table u_context_table (
    .clk                (clk),
    .reset_logic_q      (reset_logic_q[1]),
    .issue_valid_q      (issue_valid_q),
    .issue_store_q      (issue_store_q),
    .issue_acquire_q    (issue_acquire_q),
    .issue_id_q         (issue_id_q),
    .issue_wavefront_q  (issue_wavefront_q),
    .issue_epoch_q      (issue_epoch_q),
    .issue_dest_q       (issue_dest_q),
    .issue_slot_q       (SLOT_FIELD_BITS'(issue_slot_q)),
    .context_read_valid (context_read_valid),
    .context_read_id    (context_read_id),
    .context_read_data  (context_read_data)
  );

  // return buffer
  mct_return_buffer u_return_buffer (
    .clk                   (clk),
    .buffer_read_enable_q  (buffer_read_enable_q),
    .buffer_read_line_q    (buffer_read_line_q),
    .buffer_write_enable_q (buffer_write_enable_q),
    .buffer_write_line_q   (buffer_write_line_q),
    .station_line_q        (station_line_q),
    .station_tag           (station_tag),
    .buffer_read_data      (buffer_read_data),
    .buffer_read_tag       (buffer_read_tag)
  );

  // delivery scheduler
  mct_delivery u_delivery (
    .clk                   (clk),
    .scan_enable           (scan_enable),
    .reset_pin_q           (reset_pin_q),
    .reset_port            (reset_port),
    .reset_logic_q         (reset_logic_q[2]),
    .read_valid_q          (read_valid_q),
    .buffer_read_enable_q  (buffer_read_enable_q),
    .buffer_read_line_q    (buffer_read_line_q),
    .buffer_write_enable_q (buffer_write_enable_q),
    .buffer_write_line_q   (buffer_write_line_q),
    .buffer_read_data      (buffer_read_data),
    .buffer_read_tag       (buffer_read_tag),
    .rf_valid              (rf_valid),
    .rf_data               (rf_data),
    .rf_wavefront          (rf_wavefront),
    .rf_dest               (rf_dest),
    .rf_error              (rf_error),
    .rf_credit             (rf_credit),
    .load_free_valid_q     (load_free_valid_q),
    .load_free_id_q        (load_free_id_q),
    .load_error_q          (load_error_q)
  );

endmodule
