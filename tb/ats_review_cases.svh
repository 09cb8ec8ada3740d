// ============================================================================
// ats_review_cases.svh : directed cases of the second plan reading
// ============================================================================

  // --------------------------------------------------------------------------
  // Case expectations
  // --------------------------------------------------------------------------
  // Each case states its own outcome, so that a failure names the case
  // beside the reference model's own message.
  localparam int REVIEW_CASES = 7;

  typedef struct {
    int            number;
    int            slot;
    longint        header_cycle;
    verdict_mask_t allowed;
    string         what;
  } review_verdict_t;

  typedef struct {
    int            number;
    logic [9:0]    tag;
    bit            wanted;
    int            itag;        // -1 any
    int            late;        // -1 either
    longint        after;
    string         what;
  } review_order_t;

  typedef struct {
    logic [63:0]   record;
    longint        cycle;
  } review_record_t;

  review_verdict_t review_verdicts [$];
  review_order_t   review_orders [$];
  review_record_t  review_records [$];
  longint          review_end = -1;
  int              review_checks [REVIEW_CASES + 1];
  int              review_misses [REVIEW_CASES + 1];

  function automatic void review_fail(int number, string message);
    review_misses[number]++;
    fail($sformatf("review case %0d: %s", number, message));
  endfunction

  function automatic string mask_names(verdict_mask_t mask);
    string names;
    names = "";
    for (int i = 0; i < 16; i++)
      if (mask[i]) begin
        if (names != "") names = {names, " or "};
        names = {names, verdict_name(i)};
      end
    return names;
  endfunction

  // Puts a header into the plan and states the verdict the case needs.
  function automatic void expect_verdict(int number, int slot, header_t header,
                                         verdict_mask_t allowed, string what);
    review_verdict_t item;
    put(slot, header);
    item.number       = number;
    item.slot         = slot;
    item.header_cycle = plan_cycle + 1;
    item.allowed      = allowed;
    item.what         = what;
    review_verdicts.push_back(item);
    review_checks[number]++;
  endfunction

  function automatic void expect_order(int number, logic [9:0] tag, bit wanted, int itag,
                                       int late, string what);
    review_order_t item;
    item.number = number;
    item.tag    = tag;
    item.wanted = wanted;
    item.itag   = itag;
    item.late   = late;
    item.after  = plan_cycle;
    item.what   = what;
    review_orders.push_back(item);
    review_checks[number]++;
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // The simulator stops at the first error, so the cases are judged ahead of
  // the bench's own checks: verdicts a quarter period after the edge that
  // drives them, half a cycle before the bench samples them, and records at
  // the edge that transfers them.
  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    while (review_verdicts.size() > 0 && review_verdicts[0].header_cycle + LATENCY <= cycle + 1) begin
      if (review_verdicts[0].header_cycle + LATENCY == cycle + 1)
        review_check_verdict(review_verdicts[0]);
      void'(review_verdicts.pop_front());
    end
    if (cycle + 1 == review_end)
      review_check_orders();
  end

  always @(posedge clk_mem) begin
    review_record_t item;
    if (rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
        ev_data[63:60] == E_ORDER && ev_data[52:37] == DEVICE_ID) begin
      item.record = ev_data;
      item.cycle  = cycle;
      review_records.push_back(item);
      review_check_record(item);
    end
  end

  function automatic void review_check_verdict(review_verdict_t item);
    logic       valid;
    logic [3:0] code;
    valid = vd_valid[item.slot];
    code  = vd_code[4*item.slot +: 4];
    if (valid !== 1'b1)
      review_fail(item.number, $sformatf("%s: no verdict in slot %0d for the header of cycle %0d",
                                         item.what, item.slot, item.header_cycle));
    else if (!item.allowed[code])
      review_fail(item.number, $sformatf("%s: %s in slot %0d for the header of cycle %0d, expected %s",
                                         item.what, verdict_name(code), item.slot, item.header_cycle,
                                         mask_names(item.allowed)));
  endfunction

  // Every read of the cases has its own tag, so a record is judged by its tag.
  function automatic void review_check_record(review_record_t seen);
    int count;
    foreach (review_orders[i]) begin
      review_order_t item;
      item = review_orders[i];
      if (seen.record[36:27] != item.tag)
        continue;
      count = 0;
      foreach (review_records[j])
        if (review_records[j].record[36:27] == item.tag) count++;
      if (!item.wanted)
        review_fail(item.number, $sformatf("%s: E_ORDER %016h for tag %03h, none expected",
                                           item.what, seen.record, item.tag));
      else if (count > 1)
        review_fail(item.number, $sformatf("%s: E_ORDER %016h is record %0d for tag %03h, one expected",
                                           item.what, seen.record, count, item.tag));
      else if (seen.cycle < item.after)
        review_fail(item.number, $sformatf("%s: E_ORDER %016h for tag %03h at cycle %0d, before cycle %0d",
                                           item.what, seen.record, item.tag, seen.cycle, item.after));
      else if (item.itag >= 0 && seen.record[58:54] != 5'(item.itag))
        review_fail(item.number, $sformatf("%s: E_ORDER %016h names ITag %0d, expected %0d",
                                           item.what, seen.record, seen.record[58:54], item.itag));
      else if (item.late >= 0 && seen.record[59] != item.late[0])
        review_fail(item.number, $sformatf("%s: E_ORDER %016h has late = %0d, expected %0d",
                                           item.what, seen.record, seen.record[59], item.late));
    end
  endfunction

  function automatic void review_check_orders();
    foreach (review_orders[i]) begin
      review_order_t  item;
      review_record_t found [$];
      item  = review_orders[i];
      found = review_records.find(seen) with (seen.record[36:27] == item.tag);
      if (item.wanted && found.size() == 0)
        review_fail(item.number, $sformatf("%s: no E_ORDER for tag %03h", item.what, item.tag));
    end
    for (int n = 1; n <= REVIEW_CASES; n++)
      if (review_misses[n] == 0)
        $display("review case %0d: %0d checks passed", n, review_checks[n]);
      else
        $display("review case %0d: %0d of %0d checks failed", n, review_misses[n], review_checks[n]);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  function automatic void map_source(logic [9:0] tag, logic [31:0] tpage, logic [35:0] upage,
                                     bit pasid_valid = 1'b0, logic [19:0] pasid = '0);
    put(0, hdr_trans_req(tag, upage, pasid_valid, pasid));
    next();
    wait_cycles(2);
    put(4, hdr_trans_cpl(tag, tpage));
    next();
    wait_cycles(FILL_SPACING + 1);
  endfunction

  function automatic verdict_mask_t allow(verdict_t first, verdict_t second = V_PASS);
    return only(first) | only(second);
  endfunction

  // ==========================================================================
  // Cases of the second reading
  // ==========================================================================
  function automatic void test_review();
    logic [31:0] early_page;
    logic [31:0] fresh_page;
    logic [31:0] cover_page [2];
    logic [31:0] shared_page;
    logic [31:0] crowd [4];
    logic [31:0] newcomer;
    logic [31:0] count_page [2];
    logic [31:0] asked_early;
    logic [31:0] asked_aside;
    logic [31:0] asked_marking;
    logic [31:0] asked_late;
    longint      start;
    longint      marked;
    longint      closed;

    // With the simulator's error limit raised, the run goes on past the
    // first failure and reports every check of every case. The sign-off run
    // stops at the first error, so the case still open in the RTL runs last.
    error_limit = 400;

    early_page    = test_page(100, 1);
    fresh_page    = test_page(110, 2);
    cover_page[0] = test_page(20, 3);
    cover_page[1] = test_page(30, 4);
    shared_page   = test_page(40, 5);
    newcomer      = test_page(60, 20);
    count_page[0] = test_page(70, 30);
    count_page[1] = test_page(75, 31);
    for (int i = 0; i < 4; i++)
      crowd[i] = test_page(60, 10 + i);
    asked_early   = test_page(80, 40);
    asked_aside   = test_page(82, 41);
    asked_marking = test_page(84, 42);
    asked_late    = test_page(86, 43);

    // Every translation is mirrored before the first invalidation. The set
    // of each page puts its index row where the case needs it (set 100 is
    // row 200, set 110 row 220) while the pass still stands at row 0.
    map_page(10'h101, early_page, 36'h0_5100_0000);
    map_page(10'h102, fresh_page, 36'h0_5200_0000);
    map_page(10'h103, cover_page[0], 36'h0_5300_0002);
    map_page(10'h104, cover_page[1], 36'h0_5300_0012);
    map_source(10'h105, shared_page, 36'h0_5400_0000, 1'b1, 20'h00001);
    map_source(10'h106, shared_page, 36'h0_5400_0100, 1'b1, 20'h00002);
    for (int i = 0; i < 4; i++)
      map_page(10'h110 + 10'(i), crowd[i], 36'h0_5500_0000 + 36'(i));
    map_page(10'h107, count_page[0], 36'h0_5600_0000);
    map_page(10'h10B, count_page[1], 36'h0_5600_0100);
    wait_cycles(FILL_SETTLE);

    // ------------------------------------------------------------------------
    // Cases 1 and 2: early completions, on rows far ahead of the pass
    // ------------------------------------------------------------------------
    expect_verdict(1, 0, read_of(10'h381, early_page), only(V_PASS), "read R before the invalidation");
    next();
    wait_cycles(10);
    put(4, hdr_inv_req(5'd5, 36'h0_5100_0000));
    put(5, hdr_inv_req(5'd2, 36'h0_5200_0000));
    next();
    start = plan_cycle;

    wait_until(start + 50);
    expect_verdict(2, 1, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of ITag 2 at pass row 25");
    next();
    wait_until(start + 60);
    expect_verdict(2, 0, hdr_trans_req(10'h10A, 36'h0_5200_0000), only(V_PASS), "page U asked again");
    next();
    wait_until(start + 100);
    expect_verdict(1, 2, hdr_inv_cpl(32'h0000_0020), only(V_PASS), "completion of ITag 5 at pass row 50");
    next();
    wait_until(start + 150);
    put(4, hdr_read_cpl(10'h381));
    next();
    expect_order(1, 10'h381, 1'b1, 5, 1, "read R completed before the pass reached row 200");

    wait_until(start + 300);
    expect_verdict(2, 4, hdr_trans_cpl(10'h10A, fresh_page), only(V_PASS), "fresh translation of U");
    next();
    wait_until(start + 320);
    expect_verdict(2, 0, read_of(10'h391, fresh_page), only(V_UNTRACKED),
                   "read of the fresh translation, fill dropped");
    expect_verdict(2, 1, write_of(fresh_page), only(V_UNTRACKED), "write of the fresh translation");
    next();
    wait_until(start + 480);
    expect_verdict(2, 0, read_of(10'h392, fresh_page), only(V_UNTRACKED),
                   "read of the fresh translation after the pass passed row 220");
    expect_verdict(2, 1, write_of(fresh_page), only(V_UNTRACKED),
                   "write of the fresh translation after the pass passed row 220");
    expect_verdict(1, 2, write_of(early_page), only(V_STALE), "write of R's page after the pass passed row 200");
    next();
    expect_order(2, 10'h391, 1'b0, -1, -1, "read of the dropped fill");
    expect_order(2, 10'h392, 1'b0, -1, -1, "read of the dropped fill");

    // once ITag 2 has retired, U is mirrored again
    wait_until(start + 2 * MARK_BOUND + 16);
    map_page(10'h10E, fresh_page, 36'h0_5200_0000);
    wait_cycles(FILL_SETTLE);
    expect_verdict(2, 0, write_of(fresh_page), only(V_PASS), "write after ITag 2 retired and U was filled again");
    next();
    wait_cycles(16);

    // ------------------------------------------------------------------------
    // Case 3: two invalidations cover one translation
    // ------------------------------------------------------------------------
    // Page 3a is covered by ITag 0 and by ITag 1 (0x0_5300_0000 to 7), and
    // ITag 0 completes first. Page 3b is covered by ITag 2 and by ITag 3
    // (0x0_5300_0010 to 17), and the wider ITag 3 completes first.
    put(4, hdr_inv_req(5'd0, 36'h0_5300_0002));
    put(5, hdr_inv_req(5'd2, 36'h0_5300_0012));
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    expect_verdict(3, 0, read_of(10'h3A1, cover_page[0]), only(V_PASS), "read R1 pending on ITag 0 alone");
    expect_verdict(3, 1, read_of(10'h3A2, cover_page[1]), only(V_PASS), "read R2 pending on ITag 2 alone");
    next();
    wait_cycles(4);
    put(4, hdr_inv_req(5'd1, 36'h0_5300_0003, 1'b1));
    put(5, hdr_inv_req(5'd3, 36'h0_5300_0013, 1'b1));
    next();
    marked = plan_cycle + MARK_BOUND;

    wait_until(marked);
    expect_verdict(3, 0, read_of(10'h3A3, cover_page[0]), only(V_UNRESOLVED), "read pending on two open ITags");
    expect_verdict(3, 1, read_of(10'h3A4, cover_page[1]), only(V_UNRESOLVED), "read pending on two open ITags");
    next();
    wait_cycles(4);
    expect_verdict(3, 0, hdr_inv_cpl(32'h0000_0001), only(V_PASS), "ITag 0 completes before ITag 1");
    expect_verdict(3, 1, read_of(10'h3A5, cover_page[0]), only(V_STALE), "read after ITag 0 completed");
    expect_verdict(3, 2, hdr_inv_cpl(32'h0000_0008), only(V_PASS), "ITag 3 completes before ITag 2");
    expect_verdict(3, 3, read_of(10'h3A6, cover_page[1]), allow(V_UNRESOLVED, V_STALE),
                   "read after the wider ITag 3 completed");
    next();
    expect_order(3, 10'h3A1, 1'b1, 0, 0, "read R1 outstanding at the completion of ITag 0");
    expect_order(3, 10'h3A2, 1'b1, 3, 0, "read R2 outstanding at the completion of ITag 3");
    expect_order(3, 10'h3A3, 1'b0, -1, -1, "unresolved read");
    expect_order(3, 10'h3A4, 1'b0, -1, -1, "unresolved read");
    expect_verdict(3, 0, write_of(cover_page[0]), only(V_STALE), "write after ITag 0 completed");
    expect_verdict(3, 1, write_of(cover_page[1]), allow(V_UNRESOLVED, V_STALE), "write after ITag 3 completed");
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3A1));
    put(5, hdr_read_cpl(10'h3A2));
    next();

    // the retiring pass of ITag 3 makes page 3b stale while ITag 2 is open
    wait_cycles(MARK_BOUND + 8);
    expect_verdict(3, 0, write_of(cover_page[1]), only(V_STALE), "write after ITag 3 retired, ITag 2 open");
    expect_verdict(3, 1, read_of(10'h3A7, cover_page[1]), only(V_STALE), "read after ITag 3 retired, ITag 2 open");
    next();
    wait_cycles(4);
    expect_verdict(3, 0, hdr_inv_cpl(32'h0000_0002), only(V_PASS), "ITag 1 completes");
    expect_verdict(3, 1, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "ITag 2 completes");
    next();
    expect_verdict(3, 0, write_of(cover_page[0]), only(V_STALE), "write after both ITags completed");
    expect_verdict(3, 1, write_of(cover_page[1]), only(V_STALE), "write after both ITags completed");
    next();
    wait_cycles(MARK_BOUND + 16);

    // ------------------------------------------------------------------------
    // Case 5: a fill into a set whose victim an outstanding read names
    // ------------------------------------------------------------------------
    // The four crowd pages hold ways 0 to 3 of set 60 and its round-robin
    // pointer is at way 0, the way of read R7.
    expect_verdict(5, 0, read_of(10'h3C1, crowd[0]), only(V_PASS), "read R7 of page P in way 0");
    next();
    wait_cycles(8);
    map_page(10'h150, newcomer, 36'h0_5500_0010);
    wait_cycles(FILL_SETTLE);
    expect_verdict(5, 0, write_of(crowd[0]), only(V_PASS), "write of P after page Q was filled into its set");
    expect_verdict(5, 1, write_of(newcomer), only(V_PASS), "write of Q");
    next();
    wait_cycles(2);
    put(4, hdr_inv_req(5'd8, 36'h0_5500_0010));
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(5, 0, hdr_inv_cpl(32'h0000_0100), only(V_PASS), "Q invalidated, R7 outstanding");
    next();
    expect_verdict(5, 0, write_of(newcomer), only(V_STALE), "write of Q after its invalidation");
    next();
    wait_cycles(MARK_BOUND + 8);
    put(4, hdr_inv_req(5'd9, 36'h0_5500_0000));
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(5, 0, hdr_inv_cpl(32'h0000_0200), only(V_PASS), "P invalidated, R7 outstanding");
    next();
    expect_order(5, 10'h3C1, 1'b1, 9, 0, "read R7 outstanding when P was invalidated, never tied to Q");
    expect_verdict(5, 0, write_of(crowd[0]), only(V_STALE), "write of P after its invalidation");
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3C1));
    next();
    wait_cycles(MARK_BOUND + 16);

    // ------------------------------------------------------------------------
    // Case 6: invalidations that need several completions
    // ------------------------------------------------------------------------
    // ITag 4 is answered with a Completion Count of 2 and ITag 6 with 0,
    // which stands for 8. The completions are spaced wider than the path of
    // an event record, so that a report made at the first one shows early.
    expect_verdict(6, 0, read_of(10'h3D1, count_page[0]), only(V_PASS), "read R8 before ITag 4");
    expect_verdict(6, 1, read_of(10'h3D5, count_page[1]), only(V_PASS), "read R9 before ITag 6");
    next();
    wait_cycles(2);
    put(4, hdr_inv_req(5'd4, 36'h0_5600_0000));
    put(5, hdr_inv_req(5'd6, 36'h0_5600_0100));
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(6, 0, hdr_inv_cpl(32'h0000_0010, 3'd2), only(V_PASS), "first of two completions of ITag 4");
    expect_verdict(6, 1, write_of(count_page[0]), only(V_PASS), "write after the first of two completions");
    expect_verdict(6, 2, read_of(10'h3D2, count_page[0]), only(V_PASS), "read R10 after the first of two completions");
    next();
    expect_verdict(6, 0, write_of(count_page[0]), only(V_PASS), "write in the next cycle, range still open");
    next();
    wait_cycles(40);
    expect_verdict(6, 2, hdr_inv_cpl(32'h0000_0010, 3'd2), only(V_PASS), "second of two completions of ITag 4");
    expect_verdict(6, 3, write_of(count_page[0]), only(V_STALE), "write after the second completion");
    next();
    expect_order(6, 10'h3D1, 1'b1, 4, 0, "read R8 outstanding at the second completion");
    expect_order(6, 10'h3D2, 1'b1, 4, 0, "read R10 outstanding at the second completion");
    expect_verdict(6, 0, write_of(count_page[0]), only(V_STALE), "write in the cycle after the second completion");
    next();
    wait_cycles(4);
    expect_verdict(6, 0, hdr_inv_cpl(32'h0000_0010, 3'd2), only(V_UNEXPECTED_INV), "third completion of ITag 4");
    next();
    wait_cycles(4);
    put(4, hdr_read_cpl(10'h3D1));
    put(5, hdr_read_cpl(10'h3D2));
    next();

    wait_cycles(8);
    for (int k = 0; k < 4; k++)
      expect_verdict(6, k, hdr_inv_cpl(32'h0000_0040, 3'd0), only(V_PASS),
                     $sformatf("completion %0d of 8 of ITag 6", k + 1));
    next();
    wait_cycles(40);
    for (int k = 0; k < 3; k++)
      expect_verdict(6, k, hdr_inv_cpl(32'h0000_0040, 3'd0), only(V_PASS),
                     $sformatf("completion %0d of 8 of ITag 6", k + 5));
    expect_verdict(6, 3, write_of(count_page[1]), only(V_PASS), "write after 7 of 8 completions");
    next();
    wait_cycles(40);
    expect_verdict(6, 0, hdr_inv_cpl(32'h0000_0040, 3'd0), only(V_PASS), "completion 8 of 8 of ITag 6");
    expect_verdict(6, 1, write_of(count_page[1]), only(V_STALE), "write after the eighth completion");
    next();
    expect_order(6, 10'h3D5, 1'b1, 6, 0, "read R9 outstanding at the eighth completion");
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3D5));
    next();

    // ------------------------------------------------------------------------
    // Case 7: fills after an invalidation number was freed
    // ------------------------------------------------------------------------
    // A fill is dropped when any number was freed after its translation
    // request. Pages E (0x0_5700_0000) and M (0x0_5700_0001) lie in the range
    // of ITag 12, page S (0x0_5700_0008) outside it. E and S are asked before
    // ITag 12 arrives, M while it is marking, and all three are filled once
    // its number is surely free. Page L (0x0_5700_0002) is asked after that,
    // and is the one that must be mirrored. The numbers of case 6 are freed
    // before the first request, so that only ITag 12 counts.
    wait_cycles(MARK_BOUND + 32);
    expect_verdict(7, 0, hdr_trans_req(10'h120, 36'h0_5700_0000), only(V_PASS), "request for page E");
    next();
    expect_verdict(7, 0, hdr_trans_req(10'h121, 36'h0_5700_0008), only(V_PASS), "request for page S");
    next();
    wait_cycles(4);
    expect_verdict(7, 4, hdr_inv_req(5'd12, 36'h0_5700_0003, 1'b1), only(V_PASS),
                   "ITag 12 over pages 0x0_5700_0000 to 7");
    next();
    start = plan_cycle;
    wait_until(start + 10);
    expect_verdict(7, 0, hdr_trans_req(10'h122, 36'h0_5700_0001), only(V_PASS),
                   "request for page M while ITag 12 is marking");
    next();
    wait_until(start + MARK_BOUND + 4);
    expect_verdict(7, 0, hdr_inv_cpl(32'h0000_1000), only(V_PASS), "completion of ITag 12");
    next();
    closed = plan_cycle;

    // the retiring pass frees the number within one more round
    wait_until(closed + MARK_BOUND + 16);
    expect_verdict(7, 0, hdr_trans_req(10'h123, 36'h0_5700_0002), only(V_PASS),
                   "request for page L after ITag 12's number was freed");
    next();
    wait_cycles(2);
    expect_verdict(7, 4, hdr_trans_cpl(10'h123, asked_late), only(V_PASS), "fill of page L");
    next();
    wait_cycles(FILL_SPACING + 1);
    expect_verdict(7, 4, hdr_trans_cpl(10'h120, asked_early), only(V_PASS), "fill of page E");
    next();
    wait_cycles(FILL_SPACING + 1);
    expect_verdict(7, 4, hdr_trans_cpl(10'h121, asked_aside), only(V_PASS), "fill of page S");
    next();
    wait_cycles(FILL_SPACING + 1);
    expect_verdict(7, 4, hdr_trans_cpl(10'h122, asked_marking), only(V_PASS), "fill of page M");
    next();
    wait_cycles(FILL_SETTLE);

    expect_verdict(7, 0, read_of(10'h3E1, asked_late), only(V_PASS),
                   "freed-number fill rule, request after the free: read of page L must be mirrored");
    expect_verdict(7, 1, write_of(asked_late), only(V_PASS),
                   "freed-number fill rule, request after the free: write of page L must be mirrored");
    next();
    expect_verdict(7, 0, read_of(10'h3E2, asked_early), only(V_UNTRACKED),
                   "freed-number fill rule, request before ITag 12 and its free: read of page E must not be mirrored");
    expect_verdict(7, 1, write_of(asked_early), only(V_UNTRACKED),
                   "freed-number fill rule, request before ITag 12 and its free: write of page E must not be mirrored");
    expect_verdict(7, 2, read_of(10'h3E3, asked_marking), only(V_UNTRACKED),
                   "freed-number fill rule, request while ITag 12 marked: read of page M must not be mirrored");
    expect_verdict(7, 3, read_of(10'h3E4, asked_aside), only(V_UNTRACKED),
                   "freed-number fill rule, any freed number counts: read of page S must not be mirrored");
    next();
    expect_verdict(7, 0, write_of(asked_marking), only(V_UNTRACKED),
                   "freed-number fill rule, request while ITag 12 marked: write of page M must not be mirrored");
    expect_verdict(7, 1, write_of(asked_aside), only(V_UNTRACKED),
                   "freed-number fill rule, any freed number counts: write of page S must not be mirrored");
    next();

    // Only the mirrored read is in the checker, so only it is reported
    // when ITag 13 invalidates all four pages.
    wait_cycles(2);
    expect_verdict(7, 4, hdr_inv_req(5'd13, 36'h0_5700_0007, 1'b1), only(V_PASS),
                   "ITag 13 over pages 0x0_5700_0000 to F");
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(7, 0, hdr_inv_cpl(32'h0000_2000), only(V_PASS), "completion of ITag 13");
    next();
    expect_order(7, 10'h3E1, 1'b1, 13, 0, "freed-number fill rule: read of the mirrored page L");
    expect_order(7, 10'h3E2, 1'b0, -1, -1, "freed-number fill rule: read of the dropped page E");
    expect_order(7, 10'h3E3, 1'b0, -1, -1, "freed-number fill rule: read of the dropped page M");
    expect_order(7, 10'h3E4, 1'b0, -1, -1, "freed-number fill rule: read of the dropped page S");
    expect_verdict(7, 0, write_of(asked_late), only(V_STALE), "write of page L after ITag 13");
    expect_verdict(7, 1, write_of(asked_early), only(V_UNTRACKED), "write of page E after ITag 13");
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3E1));
    put(5, hdr_read_cpl(10'h3E2));
    next();
    put(4, hdr_read_cpl(10'h3E3));
    put(5, hdr_read_cpl(10'h3E4));
    next();
    wait_cycles(16);

    // ------------------------------------------------------------------------
    // Case 4: two untranslated pages share one translated page
    // ------------------------------------------------------------------------
    // Page A (PASID 1) and page B (PASID 2) both translate to the shared page.
    // The case is still open in the RTL, so it runs last and the earlier
    // cases reach their checks before its first failure.
    expect_verdict(4, 0, read_of(10'h3B1, shared_page), only(V_PASS), "read R5 while A and B are valid");
    expect_verdict(4, 1, write_of(shared_page), only(V_PASS), "write while A and B are valid");
    next();
    wait_cycles(2);
    put(4, hdr_inv_req(5'd10, 36'h0_5400_0100, 1'b0, 1'b1, 20'h00002));
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(4, 0, hdr_inv_cpl(32'h0000_0400), only(V_PASS), "B invalidated, R5 outstanding");
    next();
    expect_order(4, 10'h3B1, 1'b0, -1, -1, "read R5 that A could serve");
    expect_verdict(4, 0, read_of(10'h3B2, shared_page), only(V_PASS), "read after B was invalidated, A valid");
    expect_verdict(4, 1, write_of(shared_page), only(V_PASS), "write after B was invalidated, A valid");
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3B1));
    put(5, hdr_read_cpl(10'h3B2));
    next();
    wait_cycles(MARK_BOUND + 8);
    expect_verdict(4, 0, read_of(10'h3B3, shared_page), only(V_PASS), "read R6 after B retired, A valid");
    next();
    wait_cycles(4);
    put(4, hdr_inv_req(5'd11, 36'h0_5400_0000, 1'b0, 1'b1, 20'h00001));
    next();
    wait_cycles(MARK_BOUND + 4);
    expect_verdict(4, 0, hdr_inv_cpl(32'h0000_0800), only(V_PASS), "A invalidated, R6 outstanding");
    next();
    expect_order(4, 10'h3B3, 1'b1, 11, 0, "read R6 outstanding when A was invalidated");
    expect_verdict(4, 0, write_of(shared_page), only(V_STALE), "write after A and B were invalidated");
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h3B3));
    next();
    wait_cycles(MARK_BOUND + 16);

    // late reports arrive within a pass, and every record drains by then
    wait_cycles(MARK_BOUND + 16);
    review_end = plan_cycle;
    wait_cycles(8);
  endfunction
