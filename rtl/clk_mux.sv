// ============================================================================
// clk_mux.sv : glitch-free core clock mux and test muxes
// ============================================================================

module clk_mux (
  input  logic clk_link,
  input  logic clk_mem,
  input  logic scan_clk,
  input  logic mode_replay,
  input  logic scan_mode,
  input  logic rst_core_n,
  output logic clk_core,
  output logic clk_mem_root
);

  // --------------------------------------------------------------------------
  // Enable chains
  // --------------------------------------------------------------------------
  // Each side takes the other side's enable through two flops on the falling
  // edge of its own clock, so its gate changes only while that clock is low.
  // In reset the unselected side is cleared without an edge, so that a
  // stopped clock can be left.

  logic link_meta;
  logic link_enable;
  logic mem_meta;
  logic mem_enable;
  logic link_clear_n;
  logic mem_clear_n;

  assign link_clear_n = rst_core_n | ~mode_replay;
  assign mem_clear_n  = rst_core_n | mode_replay;

  always_ff @(negedge clk_link or negedge link_clear_n) begin
    if (!link_clear_n) begin
      link_meta   <= 1'b0;
      link_enable <= 1'b0;
    end else begin
      link_meta   <= ~mode_replay & ~mem_enable;
      link_enable <= link_meta;
    end
  end

  always_ff @(negedge clk_mem or negedge mem_clear_n) begin
    if (!mem_clear_n) begin
      mem_meta   <= 1'b0;
      mem_enable <= 1'b0;
    end else begin
      mem_meta   <= mode_replay & ~link_enable;
      mem_enable <= mem_meta;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates and combine
  // --------------------------------------------------------------------------
  // Kit cells with fixed names: the constraints put case analysis on the B
  // pins of the two gates and on the test mux selects.

  logic link_gated;
  logic mem_gated;
  logic clk_functional;
  logic scan_mode_n;

  AND2x2_ASAP7_75t_R u_link_gate (
    .A (clk_link),
    .B (link_enable),
    .Y (link_gated)
  );

  AND2x2_ASAP7_75t_R u_mem_gate (
    .A (clk_mem),
    .B (mem_enable),
    .Y (mem_gated)
  );

  OR2x2_ASAP7_75t_R u_func_or (
    .A (link_gated),
    .B (mem_gated),
    .Y (clk_functional)
  );

  // --------------------------------------------------------------------------
  // Test muxes
  // --------------------------------------------------------------------------

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_core_test_mux (
    .A1 (clk_functional),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_core)
  );

  AO22x2_ASAP7_75t_R u_mem_test_mux (
    .A1 (clk_mem),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_mem_root)
  );

endmodule
