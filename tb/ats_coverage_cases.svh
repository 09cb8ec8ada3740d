// ============================================================================
// ats_coverage_cases.svh : directed cases for unreached branches and mutants
// ============================================================================

  // ==========================================================================
  // Actions
  // ==========================================================================
  localparam int COVER_RESET_PULSE = 0;
  localparam int COVER_QUIET_OPEN  = 1;
  localparam int COVER_QUIET_CHECK = 2;

  bit quiet_open;
  int quiet_records;

  initial begin
    quiet_open    = 1'b0;
    quiet_records = 0;
  end

  always @(posedge clk_mem)
    if (quiet_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
        ev_data[63:60] == E_UNTRACKED) begin
      quiet_records++;
      fail($sformatf("E_UNTRACKED %016h after a core reset with no untracked header since",
                     ev_data));
    end

  // A core reset shorter than a clock cycle, asserted after the falling edge
  // and released before the rising edge of the same cycle. The bench keeps
  // its accounts as for a reset driven by step().
  task automatic pulse_core_reset();
    #(bench_period / 8.0);
    rst_core_n = 1'b0;
    model.assert_core_reset(cycle);
    untracked_seen_at_reset     = untracked_seen;
    untracked_sure_at_reset     = model.untracked_sure;
    model.period_restarted      = 1'b1;
    untracked_reported_at_reset = untracked_reported;
    foreach (due[i, k]) due[i][k].valid = 1'b0;
    foreach (ring_tail[k]) ring_tail[k] = ring_head[k];
    #(bench_period / 8.0);
    rst_core_n = 1'b1;
    model.release_core_reset(cycle);
  endtask

  task automatic coverage_action(int what);
    case (what)
      COVER_RESET_PULSE: pulse_core_reset();
      COVER_QUIET_OPEN: begin
        quiet_open    = 1'b1;
        quiet_records = 0;
      end
      COVER_QUIET_CHECK: quiet_open = 1'b0;
      default: fail($sformatf("unknown coverage action %0d", what));
    endcase
  endtask

  // ==========================================================================
  // A tracker queue drop at a short core reset
  // ==========================================================================
  // Bank 0 takes two completions a cycle for five cycles, so that its queue
  // drops the completion of slot 5 in the last three. A core reset in the
  // cycle in which the middle drop is decided clears every count, and no
  // E_UNTRACKED may follow while no header is untracked. The drops on either
  // side cover a pulse that lands one cycle early.
  function automatic void test_reset_drop();
    logic [9:0] tag [10];
    wait_cycles(64);
    for (int i = 0; i < 10; i++) begin
      tag[i] = 10'h140 + 10'(4 * i);
      put(0, hdr_trans_req(tag[i], 36'h0_7B80_0000 + 36'(i)));
      next();
    end
    wait_cycles(4);
    for (int i = 0; i < 10; i += 2) begin
      put(4, hdr_trans_cpl(tag[i], test_page(30 + i, 40)));
      put(5, hdr_trans_cpl(tag[i + 1], test_page(31 + i, 40)));
      next();
    end
    wait_cycles(2);
    act(A_COVERAGE, COVER_RESET_PULSE);
    act(A_COVERAGE, COVER_QUIET_OPEN);
    wait_cycles(CLEAR_DONE + 8);
    set_register(R_UNTRACKED_TIME, 32'd64);
    wait_cycles(300);
    act(A_COVERAGE, COVER_QUIET_CHECK);
  endfunction
