// ============================================================================
// ats_fix_order_cases.svh : early closes, late pairs and large retirement
// ============================================================================

  // ==========================================================================
  // Expected records of a round
  // ==========================================================================
  localparam int FIX_ORDER_OPEN  = 0;
  localparam int FIX_ORDER_CHECK = 1;
  localparam int FIX_ORDER_MOST  = 16;

  // E_ORDER records of tags first_tag to first_tag + tag_span - 1 must each
  // match one expected record. With all_due set every expected record must
  // arrive, else the ones missing must be counted lost. A made count of -1
  // and a free count of -1 are left unchecked.
  typedef struct {
    string       name;
    logic [9:0]  first_tag;
    int          tag_span;
    int          count;
    logic [9:0]  tag [FIX_ORDER_MOST];
    int          itag [FIX_ORDER_MOST];
    int          late [FIX_ORDER_MOST];
    bit          all_due;
    int          made;
    logic [7:0]  status_sequence;
    int          free_numbers;
  } fix_order_t;

  fix_order_t  fix_order_checks [$];
  logic [63:0] fix_order_records [$];
  bit          fix_order_open = 1'b0;

  always @(posedge clk_mem)
    if (fix_order_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1)
      fix_order_records.push_back(ev_data);

  function automatic fix_order_t fix_order_expect(string name, logic [9:0] first_tag, int tag_span);
    fix_order_t item;
    item.name            = name;
    item.first_tag       = first_tag;
    item.tag_span        = tag_span;
    item.count           = 0;
    item.all_due         = 1'b1;
    item.made            = -1;
    item.status_sequence = '0;
    item.free_numbers    = -1;
    return item;
  endfunction

  function automatic void fix_order_add(ref fix_order_t item, input logic [9:0] tag, input int itag,
                                     input int late);
    item.tag[item.count]  = tag;
    item.itag[item.count] = itag;
    item.late[item.count] = late;
    item.count++;
  endfunction

  function automatic void fix_order_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  function automatic void fix_order_check();
    fix_order_t item;
    bit         taken [FIX_ORDER_MOST];
    int         orders;
    int         delivered;
    int         lost;
    int         status;
    int         missing;
    item      = fix_order_checks.pop_front();
    orders    = 0;
    delivered = 0;
    lost      = 0;
    status    = -1;
    missing   = 0;
    foreach (taken[i]) taken[i] = 1'b0;

    foreach (fix_order_records[r]) begin
      logic [63:0] record;
      int          found;
      record = fix_order_records[r];
      if (record[63:60] == E_LOST) begin
        lost += int'(record[31:0]);
        continue;
      end
      delivered++;
      if (record[63:60] == E_CONFIG_ANSWER && record[59:52] == R_STATUS &&
          record[51:44] == item.status_sequence)
        status = int'(record[6:0]);
      if (record[63:60] != E_ORDER || record[52:37] != DEVICE_ID ||
          record[36:27] - item.first_tag >= 10'(item.tag_span))
        continue;
      orders++;
      found = -1;
      for (int i = 0; i < item.count; i++)
        if (!taken[i] && record[36:27] == item.tag[i] && record[58:54] == 5'(item.itag[i]) &&
            (item.late[i] < 0 || record[59] == item.late[i][0])) begin
          found = i;
          break;
        end
      if (found < 0)
        fix_order_fail(item.name, $sformatf("E_ORDER %016h (tag %03h, ITag %0d, late %0d) not expected",
                                            record, record[36:27], record[58:54], record[59]));
      else
        taken[found] = 1'b1;
    end

    for (int i = 0; i < item.count; i++)
      if (!taken[i]) begin
        missing++;
        if (item.all_due)
          fix_order_fail(item.name, $sformatf("no E_ORDER for tag %03h with ITag %0d%s", item.tag[i],
                                              item.itag[i], (item.late[i] < 0) ? "" :
                                              $sformatf(" and late = %0d", item.late[i])));
      end
    $display("FIX ORDER %s: E_ORDER %0d of %0d expected, delivered %0d, lost %0d%s", item.name, orders,
             item.count, delivered, lost,
             (item.free_numbers >= 0) ? $sformatf(", STATUS[6:0] %0d", status) : "");
    if (item.made >= 0 && delivered + lost != item.made)
      fix_order_fail(item.name, $sformatf("%0d records delivered and %0d counted lost, %0d made",
                                          delivered, lost, item.made));
    if (item.free_numbers >= 0 && status != item.free_numbers)
      fix_order_fail(item.name, $sformatf("STATUS shows %0d free invalidation numbers, expected %0d",
                                          status, item.free_numbers));
    fix_order_records.delete();
    fix_order_open = 1'b0;
  endfunction

  task automatic fix_order_action(int what);
    case (what)
      FIX_ORDER_OPEN: begin
        fix_order_records.delete();
        fix_order_open = 1'b1;
      end
      FIX_ORDER_CHECK: fix_order_check();
      default:         fail($sformatf("unknown ordering case action %0d", what));
    endcase
  endtask

  function automatic void fix_order_plan_check(fix_order_t item);
    fix_order_checks.push_back(item);
    act(A_FIX_ORDER, FIX_ORDER_CHECK);
  endfunction

  // ==========================================================================
  // fix_early_close_many: no report for a read that completed before the close
  // ==========================================================================
  // Cycles count from the first cycle in which headers are accepted after a
  // core reset. Translations of 0x4004b and 0x4104b (PASID 3) are filled to
  // 0x50ec2aab and 0x50ec3000, two invalidations stay open throughout, and
  // A (ITag 1) closes early at 3243 after early closes of C1 to Cn (ITags 3
  // on), two cycles apart and ending at 3239. B (ITag 2) covers R's
  // translation and closes at 3254, before its pass reaches R's row. R's
  // last completion comes at r_done, and R2 stays outstanding.
  localparam logic [9:0] EARLY_READ = 10'h2A0;

  function automatic void early_many_round(string name, int closes, int r_done);
    fix_order_t item;
    longint     base;
    act(A_CHECKPOINT, 0);
    act(A_SLACK, 4);
    act(A_CORE_RESET, 0);
    wait_cycles(10);
    act(A_CORE_RESET, 1);
    base = plan_cycle + 1 + CLEAR_DONE;
    header_at(base);
    act(A_FIX_ORDER, FIX_ORDER_OPEN);
    demand(name, 0, hdr_config(R_STATUS, 1'b0, 8'h31), only(V_CONFIG), "STATUS read");
    next();

    header_at(base + 25);
    demand(name, 0, hdr_trans_req(10'h070, 36'h0_0004_004B, 1'b1, 20'h00003), only(V_PASS),
           "translation request of 0x4004b");
    next();
    demand(name, 0, hdr_trans_req(10'h071, 36'h0_0004_104B, 1'b1, 20'h00003), only(V_PASS),
           "translation request of 0x4104b");
    next();
    header_at(base + 28);
    demand(name, 4, hdr_inv_req(5'd20, 36'h0_0004_000D, 1'b0, 1'b0, '0, 1'b1), only(V_PASS),
           "invalidation of 0x4000d, never completed");
    next();
    header_at(base + 103);
    demand(name, 4, hdr_inv_req(5'd21, 36'h0_0004_004F, 1'b0, 1'b1, 20'h00001), only(V_PASS),
           "invalidation of 0x4004f, never completed");
    next();
    header_at(base + 127);
    demand(name, 4, hdr_trans_cpl(10'h070, 32'h50EC_2AAB), only(V_PASS), "translation completion");
    next();
    demand(name, 4, hdr_trans_cpl(10'h071, 32'h50EC_3000), only(V_PASS), "translation completion");
    next();

    header_at(base + 2804);
    demand(name, 4, hdr_inv_req(5'd1, 36'h0_0004_0051, 1'b0, 1'b1, 20'h00001, 1'b1), only(V_PASS),
           "invalidation A");
    next();
    for (int i = 0; i < closes; i++) begin
      header_at(base + 2825 + 10 * i);
      demand(name, 4, hdr_inv_req(5'(3 + i), 36'h0_0006_0000 + 36'(i) * 36'h100, 1'b0, 1'b1, 20'h00007),
             only(V_PASS), $sformatf("invalidation C%0d", i + 1));
      next();
    end
    header_at(base + 3046);
    demand(name, 5, hdr_inv_req(5'd2, 36'h0_0004_0049, 1'b1, 1'b1, 20'h00003), only(V_PASS),
           "invalidation B of 0x40048 to 0x4004b");
    next();
    header_at(base + 3097);
    demand(name, 0, read_of(EARLY_READ, 32'h50EC_2AAB), only(V_PASS), "read R");
    next();
    demand(name, 1, read_of(EARLY_READ + 10'h1, 32'h50EC_3000), only(V_PASS), "read R2");
    next();

    // closes and R's completion, in cycle order
    for (int c = 3100; c <= 3260; c++) begin
      bit busy;
      busy = (c == 3243) || (c == 3254) || (c == r_done);
      for (int i = 0; i < closes; i++)
        if (c == 3241 - 2 * (closes - i)) busy = 1'b1;
      if (!busy)
        continue;
      header_at(base + c);
      for (int i = 0; i < closes; i++)
        if (c == 3241 - 2 * (closes - i))
          demand(name, 0, hdr_inv_cpl(32'h1 << (3 + i)), only(V_PASS), $sformatf("early close of C%0d", i + 1));
      if (c == 3243)
        demand(name, 1, hdr_inv_cpl(32'h0000_0002), only(V_PASS), "early close of A");
      if (c == 3254)
        demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "early close of B");
      if (c == r_done)
        put(4, hdr_read_cpl(EARLY_READ));
      next();
    end

    // R2 stays held until B's pass has surely gone round
    header_at(base + 3046 + MARK_BOUND + 64);
    put(4, hdr_read_cpl(EARLY_READ + 10'h1));
    next();
    wait_cycles(REPAIR_SETTLE);
    item = fix_order_expect(name, EARLY_READ, 2);
    if (r_done >= 3254)
      fix_order_add(item, EARLY_READ, 2, 1);

    // a read completion in the close's own cycle leaves the report free
    if (r_done == 3254)
      item.all_due = 1'b0;
    fix_order_plan_check(item);
    act(A_CHECKPOINT, 0);
  endfunction

  function automatic void test_fix_early_close_many();
    early_many_round("A and C1 to C3 closed early, R done before B's close", 3, 3248);
    early_many_round("A alone closed early, R done before B's close", 0, 3248);
    early_many_round("A and C1 closed early, R done before B's close", 1, 3248);
    early_many_round("A, C1 and C2 closed early, R done before B's close", 2, 3248);
    early_many_round("A and C1 to C4 closed early, R done before B's close", 4, 3248);
    early_many_round("A and C1 to C5 closed early, R done before B's close", 5, 3248);
    early_many_round("A and C1 to C3 closed early, R done the cycle before B's close", 3, 3253);
    early_many_round("A and C1 to C3 closed early, R done in B's close cycle", 3, 3254);
    early_many_round("A and C1 to C3 closed early, R done two cycles after B's close", 3, 3256);
    early_many_round("A and C1 to C5 closed early, R done two cycles after B's close", 5, 3256);
  endfunction

  // ==========================================================================
  // fix_late_pair_visit: two late closes of one translation in one visit
  // ==========================================================================
  // The translation of U + 2 sits on set 120, index row 240, which the pass
  // reaches some 480 cycles after A and B arrive. A covers [U, U + 8) with
  // ITag 1 and B covers U + 2 with ITag 2, and read R on the translation is
  // held throughout. Their completions come a_at and b_at cycles after the
  // requests, one completion for both when the two are equal. With swap, B
  // takes slot 4 and A slot 5.
  localparam logic [35:0] PAIR_SOURCE = REPAIR_SOURCE + 36'h40;
  localparam logic [9:0]  PAIR_READ   = 10'h240;

  function automatic void late_visit_round(string name, int a_at, int b_at, bit swap);
    fix_order_t  item;
    logic [31:0] page;
    longint      start;
    int          late;
    page = test_page(120, 55);
    repair_reset();
    demand(name, 0, hdr_trans_req(10'h064, PAIR_SOURCE + 36'h2), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h064, page), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);

    act(A_FIX_ORDER, FIX_ORDER_OPEN);
    demand(name, 0, read_of(PAIR_READ, page), only(V_PASS), "read R");
    next();
    wait_cycles(3);
    start = plan_cycle + 1;
    demand(name, swap ? 5 : 4, hdr_inv_req(5'd1, PAIR_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation A");
    demand(name, swap ? 4 : 5, hdr_inv_req(5'd2, PAIR_SOURCE + 36'h2), only(V_PASS), "invalidation B");
    next();
    for (int c = 1; c <= ((a_at > b_at) ? a_at : b_at); c++) begin
      logic [31:0] closing;
      closing = '0;
      if (c == a_at) closing[1] = 1'b1;
      if (c == b_at) closing[2] = 1'b1;
      if (closing == 0)
        continue;
      header_at(start + c);
      demand(name, 1, hdr_inv_cpl(closing), only(V_PASS), "completion");
      next();
    end
    header_at(start + ((a_at > b_at) ? a_at : b_at) + MARK_BOUND + 16);
    put(4, hdr_read_cpl(PAIR_READ));
    next();
    wait_cycles(REPAIR_SETTLE);
    late = (a_at < MARK_BOUND && b_at < MARK_BOUND) ? 1 : 0;
    item = fix_order_expect(name, PAIR_READ, 1);
    fix_order_add(item, PAIR_READ, 1, late);
    fix_order_add(item, PAIR_READ, 2, late);
    fix_order_plan_check(item);
  endfunction

  // Reads on eight translations, rows 40 to 208, each covered by A and B
  // over [U, U + 8). Both close early while the FIFO is full, so that each
  // visit of the pass owes two late records and the checker cannot keep
  // them all. Every record made is delivered or counted lost.
  function automatic void late_stall_round(string name, int b_at);
    fix_order_t  item;
    logic [31:0] page [8];
    longint      start;
    logic [3:0]  masks [$];
    int          made;
    repair_reset();
    for (int i = 0; i < 8; i++) begin
      page[i] = test_page(20 + 12 * i, 60 + i);
      demand(name, 0, hdr_trans_req(10'h068 + 10'(i), PAIR_SOURCE + 36'(i)), only(V_PASS),
             "translation request");
      next();
      wait_cycles(2);
      demand(name, 4, hdr_trans_cpl(10'h068 + 10'(i), page[i]), only(V_PASS), "translation completion");
      next();
      wait_cycles(FILL_APART);
    end
    wait_cycles(FILL_SETTLE);

    act(A_FIX_ORDER, FIX_ORDER_OPEN);
    for (int i = 0; i < 8; i += 2) begin
      demand(name, 0, read_of(PAIR_READ + 10'h10 + 10'(i), page[i]), only(V_PASS), "read");
      demand(name, 1, read_of(PAIR_READ + 10'h11 + 10'(i), page[i + 1]), only(V_PASS), "read");
      next();
    end
    act(A_STRICT, 0);
    act(A_READY, 2);
    for (int c = 0; c < 150; c++)
      masks.push_back(4'b0001);
    made = violations(name, masks);
    start = plan_cycle + 1;
    demand(name, 4, hdr_inv_req(5'd1, PAIR_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation A");
    demand(name, 5, hdr_inv_req(5'd2, PAIR_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation B");
    next();
    header_at(start + 6);
    demand(name, 1, hdr_inv_cpl((b_at == 6) ? 32'h0000_0006 : 32'h0000_0002), only(V_PASS),
           "completion of A");
    next();
    if (b_at != 6) begin
      header_at(start + b_at);
      demand(name, 1, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
      next();
    end
    header_at(start + MARK_BOUND + 16);
    act(A_READY, 0);
    for (int i = 0; i < 8; i++) begin
      put(4, hdr_read_cpl(PAIR_READ + 10'h10 + 10'(i)));
      next();
    end
    wait_cycles(2 * REPAIR_SETTLE);
    item = fix_order_expect(name, PAIR_READ + 10'h10, 8);
    for (int i = 0; i < 8; i++) begin
      fix_order_add(item, PAIR_READ + 10'h10 + 10'(i), 1, 1);
      fix_order_add(item, PAIR_READ + 10'h10 + 10'(i), 2, 1);
    end
    item.all_due = 1'b0;
    item.made    = made + 16;
    fix_order_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_fix_late_pair_visit();
    late_visit_round("A at +6, B at +7", 6, 7, 1'b0);
    late_visit_round("A and B in one completion at +6", 6, 6, 1'b0);
    late_visit_round("A at +6, B at +9", 6, 9, 1'b0);
    late_visit_round("B at +6, A at +7", 7, 6, 1'b0);
    late_visit_round("B in slot 4, A in slot 5, A at +6, B at +7", 6, 7, 1'b1);
    late_visit_round("A at +6, B at +200", 6, 200, 1'b0);
    late_visit_round("both after their passes, A first", MARK_BOUND + 20, MARK_BOUND + 21, 1'b0);
    late_visit_round("both after their passes, B first", MARK_BOUND + 21, MARK_BOUND + 20, 1'b0);
    late_stall_round("port stalled, A at +6, B at +7", 7);
    late_stall_round("port stalled, A and B in one completion", 6);
  endfunction

  // ==========================================================================
  // fix_large_retire_stale: a retiring pass makes a large translation stale
  // ==========================================================================
  // A 16 KiB translation of U to U + 3 onto T to T + 3, with W. A (ITag 1)
  // covers U + 1 and B (ITag 2), 1,100 cycles later, U + 2, so the entry is
  // pending on A and shared. The first completion comes 1,100 cycles after
  // B, of B or, with a_first, of A. 2,300 cycles on, once B's number is
  // free again, a write and a read to T + 1 must get V_STALE.
  localparam logic [35:0] LARGE_SOURCE = REPAIR_SOURCE + 36'h80;
  localparam logic [31:0] LARGE_TARGET = 32'h0005_1230;

  function automatic void large_retire_round(string name, bit a_first);
    fix_order_t    item;
    longint        start;
    verdict_mask_t early;
    repair_reset();
    demand(name, 0, hdr_trans_req(10'h06C, LARGE_SOURCE), only(V_PASS), "large translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h06C, LARGE_TARGET | 32'h1, 1'b1), only(V_PASS),
           "large translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);
    demand(name, 0, write_of(LARGE_TARGET + 32'h1), only(V_PASS), "write to T + 1 before A");
    next();

    act(A_FIX_ORDER, FIX_ORDER_OPEN);
    start = plan_cycle + 1;
    demand(name, 4, hdr_inv_req(5'd1, LARGE_SOURCE + 36'h1), only(V_PASS), "invalidation A of U + 1");
    next();
    header_at(start + 1100);
    demand(name, 4, hdr_inv_req(5'd2, LARGE_SOURCE + 36'h2), only(V_PASS), "invalidation B of U + 2");
    next();
    header_at(start + 1200);
    demand(name, 0, write_of(LARGE_TARGET + 32'h1), only(V_UNRESOLVED), "write to T + 1, pending and shared");
    next();
    header_at(start + 2200);
    demand(name, 1, hdr_inv_cpl(a_first ? 32'h0000_0002 : 32'h0000_0004), only(V_PASS),
           a_first ? "completion of A" : "completion of B");
    next();
    early = a_first ? only(V_STALE) : (only(V_UNRESOLVED) | only(V_STALE));
    demand(name, 0, write_of(LARGE_TARGET + 32'h1), early, "write to T + 1 after the first completion");
    next();
    header_at(start + 4500);
    demand(name, 0, hdr_config(R_STATUS, 1'b0, 8'h35), only(V_CONFIG), "STATUS read");
    next();
    demand(name, 0, write_of(LARGE_TARGET + 32'h1), only(V_STALE), "write to T + 1 after B retired");
    next();
    demand(name, 2, read_of(10'h2B0, LARGE_TARGET + 32'h1), only(V_STALE), "read of T + 1 after B retired");
    next();
    demand(name, 1, hdr_inv_cpl(a_first ? 32'h0000_0004 : 32'h0000_0002), only(V_PASS),
           a_first ? "completion of B" : "completion of A");
    next();
    demand(name, 3, write_of(LARGE_TARGET + 32'h3), only(V_STALE), "write to T + 3 after both completed");
    next();
    wait_cycles(REPAIR_SETTLE);
    item = fix_order_expect(name, 10'h2B0, 1);
    item.status_sequence = 8'h35;
    item.free_numbers    = INV_NUMBERS - 1;
    fix_order_plan_check(item);
  endfunction

  function automatic void test_fix_large_retire_stale();
    large_retire_round("B completes first", 1'b0);
    large_retire_round("A completes first", 1'b1);
  endfunction
