// ============================================================================
// ats_meet_cases.svh : invalidations that meet at one read
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // After a core reset: a translation of upage into tpage, requested 30
  // cycles before the returned cycle t and completed 29 before it, and read
  // R on it in cycle t - 6, held until the round releases it.
  function automatic longint meet_setup(string name, logic [9:0] read_tag, logic [35:0] upage,
                                        logic [31:0] tpage);
    longint start;
    repair_reset();
    start = plan_cycle + 1;
    header_at(start);
    demand(name, 0, hdr_trans_req(10'h100, upage), only(V_PASS), "translation request");
    next();
    demand(name, 4, hdr_trans_cpl(10'h100, tpage), only(V_PASS), "translation completion");
    next();
    act(A_FIX_ORDER, FIX_ORDER_OPEN);
    header_at(start + 24);
    demand(name, 0, read_of(read_tag, tpage), only(V_PASS), "read R");
    next();
    return start + 30;
  endfunction

  function automatic void meet_finish(fix_order_t item, logic [9:0] read_tag, longint release_at);
    header_at(release_at);
    put(4, hdr_read_cpl(read_tag));
    next();
    wait_cycles(REPAIR_SETTLE);
    item.made = item.count;
    fix_order_plan_check(item);
  endfunction

  // ==========================================================================
  // fix_pass_row_meet: an invalidation that misses the frame on the pass
  // ==========================================================================
  // The translation of 0x910002 sits on 0x3000c, set 0, way 0, so on row 0,
  // where the pass starts after the reset. A (ITag 2, page 0x910040 or,
  // with a_covers, 0x910002) arrives at t in slot 4, B (ITag 9, 0x910000 to
  // 0x910007) at t + b_delay in slot 5 (slot 5 of cycle t for 0), and one
  // completion at t + close_delay closes both. The sweep moves A lead
  // cycles later and B over the cycles around the last compare of the frame
  // of row 0, with the completion one or two cycles after B (the first cycle
  // in which a completion can name B).
  localparam logic [9:0]  MEET_ROW_READ   = 10'h384;
  localparam logic [35:0] MEET_ROW_SOURCE = 36'h0_0091_0000;
  localparam logic [31:0] MEET_ROW_PAGE   = 32'h0003_000C;

  function automatic void row_meet_round(string name, int b_delay, bit a_covers, int close_delay);
    row_meet_round_after(name, 0, b_delay, a_covers, close_delay);
  endfunction

  function automatic void row_meet_round_after(string name, int lead, int b_delay, bit a_covers,
                                               int close_delay);
    fix_order_t item;
    longint     t;
    t = meet_setup(name, MEET_ROW_READ, MEET_ROW_SOURCE + 36'h2, MEET_ROW_PAGE) + lead;

    header_at(t);
    demand(name, 4, hdr_inv_req(5'd2, MEET_ROW_SOURCE + (a_covers ? 36'h2 : 36'h40)), only(V_PASS),
           "invalidation A");
    if (b_delay > 0)
      next();
    header_at(t + b_delay);
    demand(name, 5, hdr_inv_req(5'd9, MEET_ROW_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation B");
    next();
    header_at(t + close_delay);
    demand(name, 1, hdr_inv_cpl(32'h0000_0204), only(V_PASS), "completion of A and B");
    next();

    item = fix_order_expect(name, MEET_ROW_READ, 1);
    if (a_covers)
      fix_order_add(item, MEET_ROW_READ, 2, -1);
    fix_order_add(item, MEET_ROW_READ, 9, (b_delay == 0) ? -1 : 1);
    meet_finish(item, MEET_ROW_READ, t + 1300);
  endfunction

  // Eight invalidations of 0x910000 to 0x910007 (ITags 0 to 7), two a cycle
  // from t in slots 4 and 5, and one completion of all at t + 4. The first
  // two may have marked R by then, and the other six reach row 0 at the end
  // of their lap.
  function automatic void row_meet_eight_round(string name);
    fix_order_t item;
    longint     t;
    t = meet_setup(name, MEET_ROW_READ, MEET_ROW_SOURCE + 36'h2, MEET_ROW_PAGE);

    header_at(t);
    for (int i = 0; i < 8; i += 2) begin
      demand(name, 4, hdr_inv_req(5'(i), MEET_ROW_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation");
      demand(name, 5, hdr_inv_req(5'(i + 1), MEET_ROW_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation");
      next();
    end
    demand(name, 1, hdr_inv_cpl(32'h0000_00FF), only(V_PASS), "completion of all eight");
    next();

    item = fix_order_expect(name, MEET_ROW_READ, 1);
    for (int i = 0; i < 8; i++)
      fix_order_add(item, MEET_ROW_READ, i, (i < 2) ? -1 : 1);
    meet_finish(item, MEET_ROW_READ, t + 1300);
  endfunction

  function automatic void test_fix_pass_row_meet();
    row_meet_round("B one cycle after A", 1, 1'b0, 4);
    row_meet_round("B two cycles after A", 2, 1'b0, 4);
    row_meet_round("B three cycles after A", 3, 1'b0, 4);
    row_meet_round("B two cycles after A, completion at t + 3", 2, 1'b0, 3);
    row_meet_round("B two cycles after A, completion at t + 5", 2, 1'b0, 5);
    row_meet_round("B in the cycle of A", 0, 1'b0, 4);
    row_meet_round("A covers R, B one cycle after A", 1, 1'b1, 4);
    row_meet_round("A covers R, B two cycles after A", 2, 1'b1, 4);
    row_meet_eight_round("eight invalidations, two a cycle");

    // B near the last compare of row 0's frame
    for (int lead = 0; lead < 2; lead++)
      for (int b_delay = 3; b_delay <= 6; b_delay++)
        for (int close_after = 1; close_after <= 2; close_after++)
          row_meet_round_after($sformatf("A at t + %0d, B %0d cycles after A, completion %0d after B",
                                         lead, b_delay, close_after),
                               lead, b_delay, 1'b0, b_delay + close_after);
  endfunction

  // ==========================================================================
  // fix_close_two_itags: one completion closes two carried ITags
  // ==========================================================================
  // The translation of 0x8e0002 sits on 0x16000, set 69. A (ITag 4) covers
  // 0x8e0000 to 0x8e0007 and B (ITag 11) covers 0x8e0002, B arriving b_at
  // cycles after A. Both close 1,101 cycles after B, when both passes have
  // gone round, in one completion, or with b_later in a second completion
  // that many cycles after the first (negative: B's completion first).
  localparam logic [9:0]  MEET_TWO_READ   = 10'h258;
  localparam logic [35:0] MEET_TWO_SOURCE = 36'h0_008E_0000;
  localparam logic [31:0] MEET_TWO_PAGE   = 32'h0001_6000;

  function automatic void two_itags_round(string name, int b_at, bit swap, int b_later);
    fix_order_t item;
    longint     t;
    longint     close_at;
    t = meet_setup(name, MEET_TWO_READ, MEET_TWO_SOURCE + 36'h2, MEET_TWO_PAGE);

    header_at(t);
    demand(name, swap ? 5 : 4, hdr_inv_req(5'd4, MEET_TWO_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation A");
    if (b_at > 0)
      next();
    header_at(t + b_at);
    demand(name, swap ? 4 : 5, hdr_inv_req(5'd11, MEET_TWO_SOURCE + 36'h2), only(V_PASS), "invalidation B");
    next();

    close_at = t + b_at + 1101;
    if (b_later == 0) begin
      header_at(close_at);
      demand(name, 1, hdr_inv_cpl(32'h0000_0810), only(V_PASS), "completion of A and B");
      next();
    end else begin
      header_at(close_at);
      demand(name, 1, hdr_inv_cpl((b_later > 0) ? 32'h0000_0010 : 32'h0000_0800), only(V_PASS),
             "first completion");
      next();
      header_at(close_at + ((b_later > 0) ? b_later : -b_later));
      demand(name, 1, hdr_inv_cpl((b_later > 0) ? 32'h0000_0800 : 32'h0000_0010), only(V_PASS),
             "second completion");
      next();
    end

    item = fix_order_expect(name, MEET_TWO_READ, 1);
    fix_order_add(item, MEET_TWO_READ, 4, 0);
    fix_order_add(item, MEET_TWO_READ, 11, 0);
    meet_finish(item, MEET_TWO_READ, close_at + 100);
  endfunction

  function automatic void test_fix_close_two_itags();
    two_itags_round("A and B in one cycle, one completion", 0, 1'b0, 0);
    two_itags_round("B in slot 4 and A in slot 5, one completion", 0, 1'b1, 0);
    two_itags_round("B 1,100 cycles after A, one completion", 1100, 1'b0, 0);
    two_itags_round("A and B in one cycle, B's completion 3 cycles after A's", 0, 1'b0, 3);
    two_itags_round("A and B in one cycle, A's completion 3 cycles after B's", 0, 1'b0, -3);
  endfunction

  // ==========================================================================
  // fix_close_mixed_late: a carried close and a late close in one cycle
  // ==========================================================================
  // The translation of 0x8f0002 sits on 0x17000, set 101. A (ITag 6) covers
  // 0x8f0002 and B (ITag 13), 1,101 cycles later, 0x8f0000 to 0x8f0007.
  // Both close at t + 1,105, when A's pass has marked R and B's has not
  // reached it, in one completion or in two of one cycle (slots 0 and 1,
  // B's first with b_first).
  localparam logic [9:0]  MEET_MIXED_READ   = 10'h2BC;
  localparam logic [35:0] MEET_MIXED_SOURCE = 36'h0_008F_0000;
  localparam logic [31:0] MEET_MIXED_PAGE   = 32'h0001_7000;

  function automatic void mixed_late_round(string name, bit split, bit b_first);
    fix_order_t item;
    longint     t;
    t = meet_setup(name, MEET_MIXED_READ, MEET_MIXED_SOURCE + 36'h2, MEET_MIXED_PAGE);

    header_at(t);
    demand(name, 4, hdr_inv_req(5'd6, MEET_MIXED_SOURCE + 36'h2), only(V_PASS), "invalidation A");
    next();
    header_at(t + 1101);
    demand(name, 4, hdr_inv_req(5'd13, MEET_MIXED_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation B");
    next();
    header_at(t + 1105);
    if (!split) begin
      demand(name, 1, hdr_inv_cpl(32'h0000_2040), only(V_PASS), "completion of A and B");
    end else begin
      demand(name, b_first ? 1 : 0, hdr_inv_cpl(32'h0000_0040), only(V_PASS), "completion of A");
      demand(name, b_first ? 0 : 1, hdr_inv_cpl(32'h0000_2000), only(V_PASS), "completion of B");
    end
    next();

    item = fix_order_expect(name, MEET_MIXED_READ, 1);
    fix_order_add(item, MEET_MIXED_READ, 6, 0);
    fix_order_add(item, MEET_MIXED_READ, 13, 1);
    meet_finish(item, MEET_MIXED_READ, t + 1105 + 1100);
  endfunction

  function automatic void test_fix_close_mixed_late();
    mixed_late_round("one completion", 1'b0, 1'b0);
    mixed_late_round("A's completion in slot 0, B's in slot 1", 1'b1, 1'b0);
    mixed_late_round("B's completion in slot 0, A's in slot 1", 1'b1, 1'b1);
  endfunction

  // ==========================================================================
  // Plans
  // ==========================================================================
  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_pass_row_meet") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_pass_row_meet();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_close_two_itags") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_close_two_itags();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_close_mixed_late") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_close_mixed_late();
        plan_made = 1'b1;
      end
    end
  end
