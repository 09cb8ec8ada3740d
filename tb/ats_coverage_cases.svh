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

  // ==========================================================================
  // Translations invalidated shortly before a seed write
  // ==========================================================================
  // The invalidations in slots 4 and 5 cover the 4 KiB and the 2 MiB
  // translation of two tracked reads and come before the HASH_SEED write in
  // link order, so both reads must be reported when the invalidations
  // complete after the clearing pass. The checker keeps its entries across
  // the write. The write follows in the next cycle, 5 cycles later and 301
  // cycles later, while the ranges are still marking. Each round waits for
  // the numbers to be freed, so that no retirement drops the next fills.
  function automatic void test_seed_mark();
    int          gap [3];
    logic [31:0] base;
    logic [35:0] ubase;
    logic [31:0] page;
    logic [35:0] upage;
    gap = '{0, 4, 300};
    for (int round = 0; round < 3; round++) begin
      base  = 32'h0009_8000 + 32'(round) * 32'h0000_1000;
      ubase = 36'h0_7C80_0000 + 36'(round) * 36'h0_0000_1000;
      page  = test_page(44 + round, 42);
      upage = 36'h0_7C90_0000 + 36'(round) * 36'h0_0000_0010;
      map_page(10'h1A4 + 10'(8 * round), page, upage);
      put(0, hdr_trans_req(10'h1A0 + 10'(8 * round), ubase + 36'h12));
      next();
      wait_cycles(2);
      put(4, hdr_trans_cpl(10'h1A0 + 10'(8 * round), base | 32'h0000_00FF, 1'b1));
      next();
      wait_cycles(FILL_SETTLE + 4);
      put(0, read_of(10'h3A0 + 10'(4 * round), base + 32'h10));
      put(1, read_of(10'h3A1 + 10'(4 * round), page));
      next();
      wait_cycles(8);
      put(4, hdr_inv_req(5'd26, upage));
      put(5, hdr_inv_req(5'd27, ubase + 36'h5));
      next();
      wait_cycles(gap[round]);
      put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h30 + 8'(round), 32'h0));
      next();
      wait_cycles(CLEAR_DONE);
      put(0, hdr_inv_cpl(32'h3 << 26));
      next();
      wait_cycles(8);
      put(4, hdr_read_cpl(10'h3A0 + 10'(4 * round)));
      put(5, hdr_read_cpl(10'h3A1 + 10'(4 * round)));
      next();
      wait_cycles(2 * MARK_BOUND + 16);
    end
  endfunction

  // ==========================================================================
  // Verdicts that the cases below state themselves
  // ==========================================================================
  // Judged a quarter period after the edge that drives them, half a cycle
  // ahead of the bench's own check.
  typedef struct {
    int            slot;
    longint        header_cycle;
    verdict_mask_t allowed;
    string         what;
  } cover_verdict_t;

  cover_verdict_t cover_verdicts [$];

  function automatic void expect_code(int slot, header_t header, verdict_mask_t allowed, string what);
    cover_verdict_t item;
    put(slot, header);
    item.slot         = slot;
    item.header_cycle = plan_cycle + 1;
    item.allowed      = allowed;
    item.what         = what;
    cover_verdicts.push_back(item);
  endfunction

  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    while (cover_verdicts.size() > 0 && cover_verdicts[0].header_cycle + LATENCY <= cycle + 1) begin
      if (cover_verdicts[0].header_cycle + LATENCY == cycle + 1) begin
        cover_verdict_t item;
        logic [3:0]     code;
        item = cover_verdicts[0];
        code = vd_code[4*item.slot +: 4];
        if (vd_valid[item.slot] !== 1'b1)
          fail($sformatf("%s: no verdict in slot %0d for the header of cycle %0d",
                         item.what, item.slot, item.header_cycle));
        else if (!item.allowed[code])
          fail($sformatf("%s: %s in slot %0d for the header of cycle %0d, allowed %05h",
                         item.what, verdict_name(code), item.slot, item.header_cycle, item.allowed));
      end
      void'(cover_verdicts.pop_front());
    end
  end

  // ==========================================================================
  // Large translations: read-only, and pending under two invalidations
  // ==========================================================================
  // A write inside a live read-only 2 MiB translation gets V_NO_PERMISSION.
  // A second invalidation over a pending large translation marks it shared,
  // and a read then gets V_UNRESOLVED until one of the two completes. The
  // first completion makes a later read V_STALE.
  function automatic void test_large_branches();
    logic [31:0] locked;
    logic [31:0] shared;
    logic [35:0] ushared;
    locked  = 32'h000A_4000;
    shared  = 32'h000A_8000;
    ushared = 36'h0_7D80_0000;

    wait_cycles(3 * MARK_BOUND);
    put(0, hdr_trans_req(10'h1B0, 36'h0_7D40_0000));
    put(1, hdr_trans_req(10'h1B1, ushared));
    next();
    wait_cycles(2);
    put(4, hdr_trans_cpl(10'h1B0, locked | 32'h0000_00FF, 1'b1, 1'b1, 1'b0));
    next();
    wait_cycles(FILL_SPACING + 1);
    put(4, hdr_trans_cpl(10'h1B1, shared | 32'h0000_00FF, 1'b1));
    next();
    wait_cycles(FILL_SETTLE + 4);

    expect_code(0, write_of(locked + 32'h20), only(V_NO_PERMISSION), "write to a read-only 2 MiB page");
    expect_code(1, read_of(10'h3B0, locked + 32'h21), only(V_PASS), "read of a read-only 2 MiB page");
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h3B0));
    next();

    put(4, hdr_inv_req(5'd20, ushared + 36'h3));
    next();
    wait_cycles(4);
    put(5, hdr_inv_req(5'd21, ushared + 36'h40));
    next();
    wait_cycles(4);
    expect_code(2, write_of(shared + 32'h7), only(V_UNRESOLVED), "write to a shared pending 2 MiB page");
    next();
    wait_cycles(MARK_BOUND);
    put(0, hdr_inv_cpl(32'h1 << 20));
    next();
    wait_cycles(4);
    expect_code(3, write_of(shared + 32'h9), only(V_STALE), "write after the first of two completes");
    next();
    put(1, hdr_inv_cpl(32'h1 << 21));
    next();
    wait_cycles(16);
  endfunction

  // ==========================================================================
  // Close fills into one index row while a pass runs
  // ==========================================================================
  // With a pass running, three fills follow each other closely, so that a
  // fill may wait in the engine behind another. The second and third fills
  // of each round take ways 0 and 1 of one set, which share an index row.
  // The spacing of the three completions changes from round to round,
  // because the frame phase decides how long each fill waits. Every read
  // afterwards is judged by the model.
  function automatic void test_source_tail();
    logic [31:0] page [3];
    logic [9:0]  tag [3];
    int          gap [8][2];
    gap = '{'{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}, '{0, 2}, '{2, 0}, '{1, 2}, '{2, 1}};

    put(4, hdr_inv_req(5'd22, 36'h0_7D90_0000));
    next();
    wait_cycles(8);
    for (int round = 0; round < 8; round++) begin
      page[0] = test_page(21 + 4 * round, 41);
      page[1] = test_page(20 + 4 * round, 41);
      page[2] = test_page(20 + 4 * round, 42);
      for (int i = 0; i < 3; i++)
        tag[i] = 10'h1C0 + 10'(4 * round + i);
      for (int i = 0; i < 3; i++)
        put(i, hdr_trans_req(tag[i], 36'h0_7DA0_0000 + 36'(4 * round + i)));
      next();
      wait_cycles(3);
      for (int i = 0; i < 3; i++) begin
        put(4, hdr_trans_cpl(tag[i], page[i]));
        next();
        if (i < 2 && gap[round][i] > 0) wait_cycles(gap[round][i]);
      end
      wait_cycles(2 * FILL_SETTLE);
      for (int i = 0; i < 3; i++)
        put(i, read_of(10'h3C0 + 10'(4 * round + i), page[i]));
      next();
      wait_cycles(8);
      put(4, hdr_read_cpl(10'h3C0 + 10'(4 * round)));
      put(5, hdr_read_cpl(10'h3C1 + 10'(4 * round)));
      next();
      put(4, hdr_read_cpl(10'h3C2 + 10'(4 * round)));
      next();
    end
    put(0, hdr_inv_cpl(32'h1 << 22));
    next();
    wait_cycles(16);
  endfunction
