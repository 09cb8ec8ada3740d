// ============================================================================
// reset_unknowns_tb.sv : four-state reset of the netlist, control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_unknowns_tb;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 600;

  logic clk_link = 1'b0;
  logic clk_mem  = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5  clk_link = ~clk_link;
  always #0.625 clk_mem = ~clk_mem;
  always #2.5  scan_clk = ~scan_clk;

  logic         rst_core_n  = 1'b1;
  logic         rst_mem_n   = 1'b1;
  logic         mode_replay = 1'b0;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic [5:0]   hdr_valid   = '0;
  logic [767:0] hdr_tlp     = 'x;
  logic [95:0]  hdr_meta    = 'x;
  logic [5:0]   vd_valid;
  logic [23:0]  vd_code;
  logic         ev_valid;
  logic         ev_ready    = 1'b0;
  logic [63:0]  ev_data;

  ats_tracer dut (.*);

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------
  // Header records stay unknown while hdr_valid is low, because no port may
  // take them then. Every control output is sampled on both clocks.
  bit      watching = 1'b0;
  longint  samples  = 0;
  longint  unknown  = 0;
  longint  data_unknown = 0;
  realtime first_unknown = -1.0;

  task automatic sample(input string clock);
    logic [22:0] control;
    control = {vd_valid, ev_valid, scan_out};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (first_unknown < 0.0) first_unknown = $realtime;
      if (unknown <= 10) begin
        $display("unknown at %0.3f ns (%s): vd_valid %b ev_valid %b scan_out %b",
                 $realtime, clock, vd_valid, ev_valid, scan_out);
      end
    end
    if ($isunknown(ev_data) && !ev_valid) data_unknown++;
  endtask

  always @(posedge clk_link) if (watching) sample("clk_link");
  always @(posedge clk_mem)  if (watching) sample("clk_mem");

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Outputs are unknown before the first reset if the run starts from X.
  bit started_unknown;

  initial begin
    mode_replay = $test$plusargs("replay");
    #3.0;
    started_unknown = $isunknown({vd_valid, ev_valid});
    #0.3;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;

    // Both resets act asynchronously on the outputs, so sampling starts
    // once each domain has had a few edges in reset.
    repeat (RESET_CYCLES) @(posedge clk_mem);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_mem);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;

    // Clearing pass, then an idle spell with the event port draining
    repeat (AFTER_CYCLES / 2) @(posedge clk_link);
    ev_ready = 1'b1;
    repeat (AFTER_CYCLES / 2) @(posedge clk_link);
    watching = 1'b0;

    $display("mode %s: %0d samples of vd_valid, ev_valid and scan_out, %0d with an unknown bit",
             mode_replay ? "replay" : "live", samples, unknown);
    $display("vd_valid and ev_valid unknown before the first reset: %s", started_unknown ? "yes" : "no");
    $display("ev_data unknown while ev_valid is low in %0d samples", data_unknown);
    if (!started_unknown) begin
      $display("RESULT FAIL outputs known before the first reset, so the run did not start from X");
    end else if (samples > 0 && unknown == 0) begin
      $display("RESULT PASS %0d samples known", samples);
    end else begin
      $display("RESULT FAIL %0d of %0d samples unknown, first at %0.3f ns", unknown, samples, first_unknown);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("RESULT FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
