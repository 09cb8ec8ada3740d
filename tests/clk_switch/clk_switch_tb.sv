// ============================================================================
// clk_switch_tb.sv : clk_mux switching between live, replay and scan
// ============================================================================

`timescale 1ns/1ps

module clk_switch_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam realtime LINK_HALF = 0.500ns;
  localparam realtime MEM_HALF  = 0.625ns;
  localparam realtime SCAN_HALF = 2.500ns;
  localparam realtime MIN_PHASE = 0.500ns;

  logic clk_link    = 1'b0;
  logic clk_mem     = 1'b0;
  logic scan_clk    = 1'b0;
  logic link_run    = 1'b1;
  logic link_hold   = 1'b0;
  logic mem_run     = 1'b1;
  logic mode_replay = 1'b0;
  logic scan_mode   = 1'b0;
  logic rst_core_n  = 1'b0;
  logic clk_core;
  logic clk_mem_root;

  // clk_link stops at the level in link_hold while link_run is 0
  initial begin
    #0.13ns;
    forever begin
      #(LINK_HALF) clk_link = link_run ? ~clk_link : link_hold;
    end
  end

  // clk_mem stops low while mem_run is 0
  always #(MEM_HALF) clk_mem = mem_run ? ~clk_mem : 1'b0;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  clk_mux dut (
    .clk_link     (clk_link),
    .clk_mem      (clk_mem),
    .scan_clk     (scan_clk),
    .mode_replay  (mode_replay),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .clk_core     (clk_core),
    .clk_mem_root (clk_mem_root)
  );

  // --------------------------------------------------------------------------
  // Phase monitor
  // --------------------------------------------------------------------------
  // Every change of clk_core ends a phase. The monitor pauses only while
  // scan_mode changes, because that select is static in every mode. A phase
  // that ends more than SETTLE after the last change of a control or of a
  // clock's run is counted in steady state, and any other around a switch,
  // so that the duty cycle of the delayed clock path shows apart from the
  // switch itself.

  localparam realtime SETTLE = 10.0ns;

  int      errors   = 0;
  int      phases   = 0;
  logic    watching = 1'b0;
  realtime last_change;
  realtime last_control;
  realtime shortest        = 1000.0ns;
  realtime shortest_steady = 1000.0ns;
  realtime shortest_switch = 1000.0ns;

  always @(posedge mode_replay or negedge mode_replay or posedge rst_core_n or negedge rst_core_n
           or posedge link_run or negedge link_run or posedge mem_run or negedge mem_run
           or posedge scan_mode or negedge scan_mode) begin
    last_control = $realtime;
  end

  always @(clk_core) begin
    if (watching) begin
      phases++;
      if ($realtime - last_change < shortest) begin
        shortest = $realtime - last_change;
      end
      if ($realtime - last_control > SETTLE) begin
        if ($realtime - last_change < shortest_steady) begin
          shortest_steady = $realtime - last_change;
        end
      end else if ($realtime - last_change < shortest_switch) begin
        shortest_switch = $realtime - last_change;
      end
      // Half a picosecond absorbs rounding of the time arithmetic
      if ($realtime - last_change < MIN_PHASE - 0.0005ns) begin
        errors++;
        $display("FAIL: clk_core phase of %0.3f ns ending at %0.3f ns (clk_core now %b)",
                 ($realtime - last_change) / 1.0ns, $realtime / 1.0ns, clk_core);
      end
    end
    last_change = $realtime;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Period of a clock over its next few rising edges
  task automatic expect_period(input string what, input realtime period);
    realtime first;
    realtime now;
    @(posedge clk_core);
    first = $realtime;
    repeat (4) @(posedge clk_core);
    now = $realtime;
    if ((now - first) / 4.0 < period - 0.001ns || (now - first) / 4.0 > period + 0.001ns) begin
      errors++;
      $display("FAIL: %s: clk_core period %0.3f ns, expected %0.3f ns",
               what, (now - first) / 4.0 / 1.0ns, period / 1.0ns);
    end else begin
      $display("ok   %s: clk_core period %0.3f ns", what, period / 1.0ns);
    end
  endtask

  // The memory root lags its source by the delay chain, so its period is
  // checked rather than its level
  task automatic expect_mem_root(input string what, input realtime period);
    realtime first;
    realtime now;
    @(posedge clk_mem_root);
    first = $realtime;
    repeat (4) @(posedge clk_mem_root);
    now = $realtime;
    if ((now - first) / 4.0 < period - 0.001ns || (now - first) / 4.0 > period + 0.001ns) begin
      errors++;
      $display("FAIL: %s: clk_mem_root period %0.3f ns, expected %0.3f ns",
               what, (now - first) / 4.0 / 1.0ns, period / 1.0ns);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  realtime offset;

  initial begin
    // live out of reset
    #20ns;
    rst_core_n = 1'b1;
    #10ns;
    watching = 1'b1;
    expect_period("live after reset", 2 * LINK_HALF);
    expect_mem_root("live", 2 * MEM_HALF);

    // live to replay and back, both clocks running, at offsets that walk
    // across both clock phases
    for (int i = 0; i < 40; i++) begin
      offset = 0.037ns * i;
      #(offset);
      mode_replay = 1'b1;
      #15ns;
      expect_period("replay", 2 * MEM_HALF);
      #(offset);
      mode_replay = 1'b0;
      #15ns;
      expect_period("live", 2 * LINK_HALF);
    end

    // switch under reset with clk_link stopped low, then high
    for (int level = 0; level < 2; level++) begin
      @(negedge clk_link);
      if (level == 1) begin
        @(posedge clk_link);
      end
      #0.2ns;
      link_hold  = 1'(level);
      link_run   = 1'b0;
      #3.3ns;
      rst_core_n = 1'b0;
      #2.1ns;
      mode_replay = 1'b1;
      #12ns;
      expect_period($sformatf("replay in reset, clk_link stopped at %0d", level), 2 * MEM_HALF);
      rst_core_n = 1'b1;
      #10ns;
      expect_period("replay after reset", 2 * MEM_HALF);
      link_run = 1'b1;
      #7.77ns;
      mode_replay = 1'b0;
      #15ns;
      expect_period("live after restart", 2 * LINK_HALF);
    end

    // replay to live under reset with clk_mem stopped
    mode_replay = 1'b1;
    #15ns;
    expect_period("replay before clk_mem stops", 2 * MEM_HALF);
    @(negedge clk_mem);
    #0.3ns;
    mem_run    = 1'b0;
    #4.1ns;
    rst_core_n = 1'b0;
    #1.7ns;
    mode_replay = 1'b0;
    #12ns;
    expect_period("live in reset, clk_mem stopped", 2 * LINK_HALF);
    rst_core_n = 1'b1;
    #10ns;
    expect_period("live after reset", 2 * LINK_HALF);
    mem_run = 1'b1;
    #10ns;

    // shift
    @(negedge scan_clk);
    wait (clk_core == 1'b0);
    watching  = 1'b0;
    scan_mode = 1'b1;
    #1.0ns;
    watching  = 1'b1;
    expect_period("shift", 2 * SCAN_HALF);
    expect_mem_root("shift", 2 * SCAN_HALF);

    $display("clk_core phases checked: %0d, shortest %0.3f ns, in steady state %0.3f ns, around a switch %0.3f ns",
             phases, shortest / 1.0ns, shortest_steady / 1.0ns, shortest_switch / 1.0ns);
    if (errors == 0 && phases > 1000) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "clock switch check failed");
    end
  end

  // Watchdog
  initial begin
    #5000ns;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
