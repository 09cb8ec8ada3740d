// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Reset is held inactive in test mode so that scan controls every register
  assign rst_n = stage2 | scan_mode;

endmodule
