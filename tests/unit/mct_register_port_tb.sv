// Register port and reset unit test

module mct_register_port_tb;

  import mct_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic reset_pin_q;
  logic reset_port;
  logic [3:0] reset_logic_q;

  logic        cfg_request;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;

  logic [WAVEFRONTS-1:0][9:0] quota_q;
  logic                       quota_write_valid_q;
  logic [6:0]                 quota_write_wavefront_q;
  logic [9:0]                 quota_write_data_q;
  logic [9:0]                 loads_outstanding = 10'd300;
  logic [7:0]                 stores_outstanding = 8'd77;
  logic [6:0]                 slots_in_use = 7'd12;
  logic                       load_error_q = 1'b0;
  logic                       store_error_q = 1'b0;

  mct_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_pin_q  (reset_pin_q),
    .reset_port   (reset_port),
    .reset_logic_q(reset_logic_q)
  );

  mct_register_port #(
    .WAVEFRONT_SLOTS(64)
  ) dut (
    .clk          (clk),
    .reset_logic_q(reset_logic_q[3]),
    .*
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // every logic reset edge must fall inside the port reset, with one edge to spare
  logic logic_reset_seen_q = 1'b0;

  always @(posedge clk) begin
    if (reset_logic_q[0] && !reset_port) begin
      fail("logic reset outside the port reset");
    end
    if (logic_reset_seen_q && !reset_port) begin
      fail("port reset released at the edge after the logic reset");
    end
    logic_reset_seen_q <= reset_logic_q[0];
    if (reset_logic_q != {4{reset_logic_q[0]}}) begin
      fail("reset copies differ");
    end
  end

  // check that data is 0 whenever the acknowledge is low
  always @(negedge clk) begin
    if (!cfg_acknowledge && cfg_read_data != '0) begin
      fail("read data without acknowledge");
    end
  end

  task automatic access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    cfg_request = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_write_data = data;
    waited = 0;
    while (!cfg_acknowledge) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        fail("no acknowledge");
        break;
      end
    end
    read_data = cfg_read_data;
    if (write && read_data != '0) begin
      fail("read data on a write");
    end
    cfg_request = 1'b0;
    while (cfg_acknowledge) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data != value) begin
      fail($sformatf("address %0d read %h, expected %h", address, data, value));
    end
  endtask

  task automatic pulse_error(int count, logic load);
    repeat (count) begin
      @(negedge clk);
      load_error_q = load;
      store_error_q = !load;
    end
    @(negedge clk);
    load_error_q = 1'b0;
    store_error_q = 1'b0;
  endtask

  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic [31:0] data;
  int          pulses;

  // count quota write pulses
  always @(posedge clk) begin
    if (!reset_logic_q[3] && quota_write_valid_q) begin
      pulses++;
    end
  end

  initial begin
    rst_n = 1'b0;
    cfg_request = 1'b0;
    cfg_write = 1'b0;
    cfg_address = '0;
    cfg_write_data = '0;
    pulses = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    $display("test: quota write and read");
    access(1'b1, 8'd3, 32'hffff_f007, data);
    if (quota_q[3] != 10'h007 || pulses != 1) begin
      fail("quota 3 not written once");
    end
    expect_read(8'd3, 32'd7);
    expect_read(8'd4, 32'd0);
    access(1'b1, 8'd127, 32'd1023, data);
    expect_read(8'd127, 32'd1023);

    $display("test: status registers");
    expect_read(8'd128, 32'd300);
    expect_read(8'd129, 32'd77);
    expect_read(8'd130, 32'd12);
    expect_read(8'd133, 32'd64);
    expect_read(8'd200, 32'd0);
    access(1'b1, 8'd200, 32'd5, data);
    access(1'b1, 8'd128, 32'd5, data);
    expect_read(8'd128, 32'd300);
    if (pulses != 2) begin
      fail("write to a status register reached the quotas");
    end

    $display("test: error counters");
    pulse_error(3, 1'b1);
    pulse_error(5, 1'b0);
    expect_read(8'd131, 32'd3);
    expect_read(8'd132, 32'd5);
    access(1'b1, 8'd131, 32'd0, data);
    expect_read(8'd131, 32'd0);
    expect_read(8'd132, 32'd5);
    pulse_error(70000, 1'b1);
    expect_read(8'd131, 32'hffff);

    $display("test: one-cycle reset");
    apply_reset(1);
    repeat (8) @(negedge clk);
    expect_read(8'd3, 32'd0);

    $display("test: request held across reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    cfg_request = 1'b1;
    cfg_write = 1'b1;
    cfg_address = 8'd9;
    cfg_write_data = 32'd44;
    repeat (3) @(negedge clk);
    pulses = 0;
    rst_n = 1'b1;
    while (!cfg_acknowledge) begin
      @(negedge clk);
    end
    cfg_request = 1'b0;
    repeat (4) @(negedge clk);
    if (quota_q[9] != 10'd44 || pulses != 1) begin
      fail("held write not performed exactly once after the reset");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
