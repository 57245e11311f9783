// Reset pipeline

module mct_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_pin_q,
  output logic       reset_port,
  output logic [3:0] reset_logic_q
);

  logic [2:0] delay_q;

  // register the pin and delay it
  always_ff @(posedge clk) begin
    reset_pin_q <= !rst_n;
    delay_q <= {delay_q[1:0], reset_pin_q};
  end

  // copy the second stage for each region
  always_ff @(posedge clk) begin
    reset_logic_q <= {4{delay_q[0]}};
  end

  // Hold the port flops in reset from the pin register until one edge after the logic is
  // released, so that even a one-cycle pin reset covers every logic reset edge.
  assign reset_port = reset_pin_q || (|delay_q);

endmodule
