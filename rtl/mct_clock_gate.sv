// Clock gate

module mct_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .GCLK(gated_clk),
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_enable)
  );

endmodule
