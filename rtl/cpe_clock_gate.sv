// Clock gate

module cpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  // Instantiate the kit's latch-based gate so that simulation and layout agree
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gated_clk)
  );

endmodule
