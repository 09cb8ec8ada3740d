// ============================================================================
// scan_shift_tb.sv : a pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  localparam int CHAINS = 16;

  logic clk_link = 1'b0;
  logic clk_mem  = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5   clk_link = ~clk_link;
  always #0.625 clk_mem  = ~clk_mem;

  logic         rst_core_n  = 1'b1;
  logic         rst_mem_n   = 1'b1;
  logic         mode_replay = 1'b0;
  logic         scan_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic [5:0]   hdr_valid   = '0;
  logic [767:0] hdr_tlp     = '0;
  logic [95:0]  hdr_meta    = '0;
  logic [5:0]   vd_valid;
  logic [23:0]  vd_code;
  logic         ev_valid;
  logic         ev_ready    = 1'b0;
  logic [63:0]  ev_data;

  ats_tracer dut (.*);

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in is driven and scan_out sampled while scan_clk is low, so after
  // t rising edges a chain of length L shows the bit that entered at
  // t - L, inverted once for each QN stage.
  int flops;
  int flush_cycles;
  int pattern_cycles;
  bit pattern [CHAINS][];
  logic seen  [CHAINS][];

  task automatic shift(input int cycles, input bit random_bits);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (random_bits) begin
          seen[k][t] = scan_out[k];
          pattern[k][t] = 1'($urandom);
          scan_in[k] = pattern[k][t];
        end else begin
          scan_in[k] = 1'b0;
        end
      end
      #2.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("RESULT FAIL no scan flop count (+flops=N)");
      $finish;
    end
    flush_cycles   = 2 * flops / CHAINS + 64;
    pattern_cycles = flush_cycles + 256;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[pattern_cycles];
      seen[k]    = new[pattern_cycles];
    end
    void'($urandom(7));

    #10;
    shift(flush_cycles, 1'b0);
    shift(pattern_cycles, 1'b1);

    begin
      int total;
      int broken;
      total  = 0;
      broken = 0;
      for (int k = 0; k < CHAINS; k++) begin
        int length;
        int inverted;
        length = -1;
        inverted = 0;
        for (int l = 1; l <= flush_cycles && length < 0; l++) begin
          for (int inversion = 0; inversion < 2 && length < 0; inversion++) begin
            bit match;
            match = 1'b1;
            for (int t = l; t < pattern_cycles && match; t++) begin
              if (seen[k][t] !== (pattern[k][t - l] ^ 1'(inversion))) match = 1'b0;
            end
            if (match) begin
              length = l;
              inverted = inversion;
            end
          end
        end
        if (length < 0) begin
          broken++;
          $display("chain %2d: pattern not found at scan_out within %0d cycles", k, flush_cycles);
        end else begin
          total += length;
          $display("chain %2d: %5d flops, %s", k, length, inverted ? "inverted" : "not inverted");
        end
      end
      $display("%0d of %0d scan flops on working chains, %0d chains broken", total, flops, broken);
      if (broken == 0 && total == flops) begin
        $display("RESULT PASS %0d chains, %0d flops", CHAINS, total);
      end else begin
        $display("RESULT FAIL %0d chains broken, %0d of %0d flops shifted", broken, total, flops);
      end
    end
    $finish;
  end

endmodule
