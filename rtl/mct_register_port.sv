// Register port

module mct_register_port #(
  parameter int WAVEFRONT_SLOTS = 64
) (
  input  logic                                  clk,
  input  logic                                  reset_logic_q,
  input  logic                                  reset_port,

  // pins
  input  logic                                  cfg_request,
  input  logic                                  cfg_write,
  input  logic [7:0]                            cfg_address,
  // Store only the quota field, because no register keeps the other written bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                           cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  cfg_acknowledge,
  output logic [31:0]                           cfg_read_data,

  // quotas
  output logic [mct_pkg::WAVEFRONTS-1:0][9:0]   quota_q,
  output logic                                  quota_write_valid_q,
  output logic [6:0]                            quota_write_wavefront_q,
  output logic [9:0]                            quota_write_data_q,

  // status
  input  logic [9:0]                            loads_outstanding,
  input  logic [7:0]                            stores_outstanding,
  input  logic [6:0]                            slots_in_use,
  input  logic                                  load_error_q,
  input  logic                                  store_error_q
);

  import mct_pkg::*;

  localparam logic [7:0] ADDRESS_LOADS = 8'd128;
  localparam logic [7:0] ADDRESS_STORES = 8'd129;
  localparam logic [7:0] ADDRESS_SLOTS = 8'd130;
  localparam logic [7:0] ADDRESS_LOAD_ERRORS = 8'd131;
  localparam logic [7:0] ADDRESS_STORE_ERRORS = 8'd132;
  localparam logic [7:0] ADDRESS_PARAMETERS = 8'd133;

  // input registers
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [9:0]  write_data_q;

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_request;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    address_q <= cfg_address;
    write_data_q <= cfg_write_data[9:0];
  end

  // perform each access once, at the first edge that sees the request
  logic performed_q;
  logic perform;
  logic perform_write;

  assign perform = request_q && !performed_q;
  assign perform_write = perform && write_q;

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      performed_q <= 1'b0;
    end else begin
      performed_q <= request_q;
    end
  end

  // quota registers
  always_ff @(posedge clk) begin
    for (int wavefront = 0; wavefront < WAVEFRONTS; wavefront++) begin
      if (reset_logic_q) begin
        quota_q[wavefront] <= '0;
      end else if (perform_write && (address_q == 8'(wavefront))) begin
        quota_q[wavefront] <= write_data_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q) begin
      quota_write_valid_q <= 1'b0;
    end else begin
      quota_write_valid_q <= perform_write && !address_q[7];
    end
  end

  always_ff @(posedge clk) begin
    quota_write_wavefront_q <= address_q[6:0];
    quota_write_data_q <= write_data_q;
  end

  // error counters
  logic [15:0] load_errors_q;
  logic [15:0] store_errors_q;

  always_ff @(posedge clk) begin
    if (reset_logic_q || (perform_write && (address_q == ADDRESS_LOAD_ERRORS))) begin
      load_errors_q <= '0;
    end else if (load_error_q && (load_errors_q != 16'hffff)) begin
      load_errors_q <= load_errors_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic_q || (perform_write && (address_q == ADDRESS_STORE_ERRORS))) begin
      store_errors_q <= '0;
    end else if (store_error_q && (store_errors_q != 16'hffff)) begin
      store_errors_q <= store_errors_q + 16'd1;
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!address_q[7]) begin
      read_value[9:0] = quota_q[address_q[6:0]];
    end else begin
      unique case (address_q)
        ADDRESS_LOADS:        read_value[9:0] = loads_outstanding;
        ADDRESS_STORES:       read_value[7:0] = stores_outstanding;
        ADDRESS_SLOTS:        read_value[6:0] = slots_in_use;
        ADDRESS_LOAD_ERRORS:  read_value[15:0] = load_errors_q;
        ADDRESS_STORE_ERRORS: read_value[15:0] = store_errors_q;
        ADDRESS_PARAMETERS:   read_value[6:0] = 7'(WAVEFRONT_SLOTS);
        default:              read_value = '0;
      endcase
    end
  end

  // Raise the acknowledge one edge after the access, so that a quota write has reached the
  // issue unit's waiting requests before any later request can issue.
  always_ff @(posedge clk) begin
    if (reset_port) begin
      cfg_acknowledge <= 1'b0;
      cfg_read_data <= '0;
    end else begin
      cfg_acknowledge <= request_q && performed_q;
      if (request_q && performed_q && !cfg_acknowledge && !write_q) begin
        cfg_read_data <= read_value;
      end else if (!(request_q && performed_q)) begin
        cfg_read_data <= '0;
      end
    end
  end

endmodule
