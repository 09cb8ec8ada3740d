// ============================================================================
// clk_gate.sv : integrated clock gate with scan test enable
// ============================================================================

module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  // The kit cell is instantiated so that synthesis and timing see a true
  // clock gate, with the enable latched while clk is low.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_mode),
    .GCLK (gclk)
  );

endmodule
