// ============================================================================
// ats_lap_cases.svh : late reports under fills and the pass lap bound
// ============================================================================

  // ==========================================================================
  // Records and STATUS answers of a round
  // ==========================================================================
  localparam int LAP_OPEN  = 0;
  localparam int LAP_CHECK = 1;
  localparam int LAP_START = 2;
  localparam int LAP_MOST  = 600;
  localparam int LAP_POLLS = 4;

  // Every E_ORDER record taken while a round is open must match one expected
  // record. With all_due set every expected record must arrive, else each
  // one missing must be counted by E_LOST. With lost_free set E_LOST is
  // left to the accounts of the whole run. The first record of the read
  // with the watch tag must be taken within watch_within cycles of the
  // header cycle marked by LAP_START, and a watch tag of -1 leaves that
  // unchecked. STATUS fields of -1 are left unchecked.
  typedef struct {
    string       name;
    int          count;
    logic [9:0]  tag [LAP_MOST];
    int          itag [LAP_MOST];
    int          late [LAP_MOST];
    bit          all_due;
    bit          lost_free;
    int          watch_tag;
    int          watch_within;
    int          polls;
    logic [7:0]  poll_sequence [LAP_POLLS];
    int          poll_entries [LAP_POLLS];
    int          poll_free [LAP_POLLS];
    int          poll_running [LAP_POLLS];
  } lap_expect_t;

  typedef struct {
    longint      taken;
    logic [63:0] value;
  } lap_record_t;

  lap_expect_t lap_checks [$];
  lap_record_t lap_records [$];
  bit          lap_open = 1'b0;
  longint      lap_start = 0;

  always @(posedge clk_mem)
    if (lap_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      lap_record_t entry;
      entry.taken = cycle;
      entry.value = ev_data;
      lap_records.push_back(entry);
    end

  function automatic lap_expect_t lap_expect(string name);
    lap_expect_t item;
    item.name         = name;
    item.count        = 0;
    item.all_due      = 1'b1;
    item.lost_free    = 1'b0;
    item.watch_tag    = -1;
    item.watch_within = 0;
    item.polls        = 0;
    return item;
  endfunction

  function automatic void lap_add(ref lap_expect_t item, input logic [9:0] tag, input int itag,
                                  input int late);
    item.tag[item.count]  = tag;
    item.itag[item.count] = itag;
    item.late[item.count] = late;
    item.count++;
  endfunction

  // A STATUS read in slot 2 of the next planned cycle
  function automatic void lap_poll(ref lap_expect_t item, input logic [7:0] sequence_number,
                                   input int entries, input int free, input int running);
    demand(item.name, 2, hdr_config(R_STATUS, 1'b0, sequence_number), only(V_CONFIG), "STATUS read");
    item.poll_sequence[item.polls] = sequence_number;
    item.poll_entries[item.polls]  = entries;
    item.poll_free[item.polls]     = free;
    item.poll_running[item.polls]  = running;
    item.polls++;
  endfunction

  function automatic void lap_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  function automatic void lap_check();
    lap_expect_t item;
    bit          taken [LAP_MOST];
    bit          answered [LAP_POLLS];
    int          orders;
    int          lost;
    int          missing;
    longint      first_watch;
    item        = lap_checks.pop_front();
    orders      = 0;
    lost        = 0;
    missing     = 0;
    first_watch = -1;
    foreach (taken[i]) taken[i] = 1'b0;
    foreach (answered[i]) answered[i] = 1'b0;

    foreach (lap_records[r]) begin
      logic [63:0] record;
      int          found;
      record = lap_records[r].value;
      if (record[63:60] == E_LOST) begin
        lost += int'(record[31:0]);
        continue;
      end

      // STATUS answers
      if (record[63:60] == E_CONFIG_ANSWER && record[59:52] == R_STATUS) begin
        for (int p = 0; p < item.polls; p++) begin
          if (record[51:44] != item.poll_sequence[p])
            continue;
          answered[p] = 1'b1;
          if (item.poll_entries[p] >= 0 && int'(record[15:8]) != item.poll_entries[p])
            lap_fail(item.name, $sformatf("STATUS %02h shows %0d checker entries in use, expected %0d",
                                          item.poll_sequence[p], record[15:8], item.poll_entries[p]));
          if (item.poll_free[p] >= 0 && int'(record[6:0]) != item.poll_free[p])
            lap_fail(item.name, $sformatf("STATUS %02h shows %0d free invalidation numbers, expected %0d",
                                          item.poll_sequence[p], record[6:0], item.poll_free[p]));
          if (item.poll_running[p] >= 0 && int'(record[16]) != item.poll_running[p])
            lap_fail(item.name, $sformatf("STATUS %02h shows the pass %0s", item.poll_sequence[p],
                                          record[16] ? "running" : "stopped"));
        end
        continue;
      end
      if (record[63:60] != E_ORDER)
        continue;

      // order records, each matched once
      orders++;
      if (item.watch_tag >= 0 && record[36:27] == 10'(item.watch_tag) && first_watch < 0)
        first_watch = lap_records[r].taken;
      found = -1;
      for (int i = 0; i < item.count; i++)
        if (!taken[i] && record[52:37] == DEVICE_ID && record[36:27] == item.tag[i] &&
            record[58:54] == 5'(item.itag[i]) && record[59] == item.late[i][0]) begin
          found = i;
          break;
        end
      if (found < 0)
        lap_fail(item.name, $sformatf("E_ORDER %016h (tag %03h, ITag %0d, late %0d) taken at cycle %0d not expected",
                                      record, record[36:27], record[58:54], record[59],
                                      lap_records[r].taken));
      else
        taken[found] = 1'b1;
    end

    for (int i = 0; i < item.count; i++)
      if (!taken[i]) begin
        missing++;
        if (item.all_due)
          lap_fail(item.name, $sformatf("no E_ORDER for tag %03h with ITag %0d and late = %0d",
                                        item.tag[i], item.itag[i], item.late[i]));
        else
          $display("LAP %s: no E_ORDER for tag %03h with ITag %0d", item.name, item.tag[i], item.itag[i]);
      end
    if (!item.lost_free && !item.all_due && missing != lost)
      lap_fail(item.name, $sformatf("%0d expected E_ORDER records missing, E_LOST counted %0d",
                                    missing, lost));
    if (!item.lost_free && item.all_due && lost != 0)
      lap_fail(item.name, $sformatf("E_LOST counted %0d records", lost));
    for (int p = 0; p < item.polls; p++)
      if (!answered[p])
        lap_fail(item.name, $sformatf("no answer to STATUS read %02h", item.poll_sequence[p]));

    // first record of the watched read
    if (item.watch_tag >= 0) begin
      if (first_watch < 0)
        lap_fail(item.name, $sformatf("no E_ORDER taken for tag %03h", item.watch_tag));
      else if (first_watch - lap_start > item.watch_within)
        lap_fail(item.name, $sformatf("first E_ORDER of tag %03h taken %0d cycles after the requests, bound %0d",
                                      item.watch_tag, first_watch - lap_start, item.watch_within));
    end
    $display("LAP %s: E_ORDER %0d of %0d expected, lost %0d%s", item.name, orders, item.count, lost,
             (item.watch_tag >= 0) ? $sformatf(", tag %03h first taken %0d cycles after the requests",
                                                 item.watch_tag, first_watch - lap_start) : "");
    lap_records.delete();
    lap_open = 1'b0;
  endfunction

  task automatic fix_lap_action(int what);
    case (what)
      LAP_OPEN: begin
        lap_records.delete();
        lap_open = 1'b1;
      end
      LAP_CHECK: lap_check();
      LAP_START: lap_start = cycle + 1;
      default:   fail($sformatf("unknown lap case action %0d", what));
    endcase
  endtask

  function automatic void lap_plan_check(lap_expect_t item);
    lap_checks.push_back(item);
    act(A_FIX_LAP, LAP_CHECK);
  endfunction

  localparam logic [15:0] LAP_FILLER = 16'h0108;

  function automatic void lap_translate(string name, logic [9:0] tag, logic [35:0] upage, logic [31:0] tpage);
    demand(name, 0, hdr_trans_req(tag, upage), only(V_PASS), "translation request");
    next();
    demand(name, 4, hdr_trans_cpl(tag, tpage), only(V_PASS), "translation completion");
    next();
  endfunction

  // ==========================================================================
  // fix_fill_late_once: one late report per read when fills touch its set
  // ==========================================================================
  // Cycles count from t, the invalidation request, after a core reset. Six
  // translations of U to U + 5 into sets 5, 22, 39, 56, 73 and 90 are filled
  // 24 cycles apart from t - 155, and reads on them are held from t - 11.
  // ITag 3 covers [U, U + 8) and completes at t + 3, before the pass reaches
  // any of the six rows. Fills of other pages by requester 0x0108 go into
  // the same sets 9 cycles apart, so that none is dropped at the mirror's
  // input. Each of the sets listed takes per_set of them, the first
  // requested at t + fill_at and completed in fill_slot. With rotate the
  // fills take the sets in turn, else each set takes its own in a row.
  localparam logic [35:0] ONCE_SOURCE = 36'h0_0090_0000;
  localparam logic [35:0] ONCE_OTHER  = 36'h0_00A0_0000;
  localparam logic [9:0]  ONCE_READ   = 10'h320;
  localparam int          ONCE_SETS   = 6;

  function automatic logic [31:0] once_page(int i);
    case (i)
      0:       return 32'h0002_000D;
      1:       return 32'h0002_103E;
      2:       return 32'h0002_206F;
      3:       return 32'h0002_3050;
      4:       return 32'h0002_4040;
      default: return 32'h0002_5073;
    endcase
  endfunction

  function automatic void late_once_round(string name, int fill_at, int fill_slot, int per_set,
                                          int first_set, int sets, bit rotate = 1'b0);
    lap_expect_t item;
    longint      t;
    longint      last;
    int          fills;
    repair_reset();
    t = plan_cycle + 1 + 160;
    for (int i = 0; i < ONCE_SETS; i++) begin
      header_at(t - 155 + 24 * i);
      lap_translate(name, 10'h0A0 + 10'(i), ONCE_SOURCE + 36'(i), once_page(i));
    end

    act(A_FIX_LAP, LAP_OPEN);
    header_at(t - 11);
    for (int i = 0; i < ONCE_SETS; i++) begin
      demand(name, 0, read_of(ONCE_READ + 10'(i), once_page(i)), only(V_PASS), "read held");
      next();
    end

    // the invalidation, its early completion and the fills, in cycle order
    fills = per_set * sets;
    last  = t + fill_at + 9 * (fills - 1) + 1;
    if (last < t + 3)
      last = t + 3;
    for (longint c = t; c <= last; c++) begin
      bit busy;
      busy = (c == t) || (c == t + 3);
      for (int n = 0; n < fills; n++)
        if (c == t + fill_at + 9 * n || c == t + fill_at + 9 * n + 1)
          busy = 1'b1;
      if (!busy)
        continue;
      header_at(c);
      if (c == t)
        demand(name, 4, hdr_inv_req(5'd3, ONCE_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation of ITag 3");
      if (c == t + 3)
        demand(name, 0, hdr_inv_cpl(32'h0000_0008), only(V_PASS), "completion of ITag 3");
      for (int n = 0; n < fills; n++) begin
        int set;
        set = 5 + 17 * (first_set + (rotate ? n % sets : n / per_set));
        if (c == t + fill_at + 9 * n)
          demand(name, 1, hdr_trans_req(10'h010 + 10'(n), ONCE_OTHER + 36'(n), 1'b0, '0, 1'b0, LAP_FILLER),
                 only(V_PASS), "fill request outside the range");
        if (c == t + fill_at + 9 * n + 1)
          demand(name, fill_slot, hdr_trans_cpl(10'h010 + 10'(n), page_in_set(25'h0_6000 + 25'(n), 7'(set), '0),
                                                1'b0, 1'b1, 1'b1, 3'd0, 12'd8, 10'd2, LAP_FILLER),
                 only(V_PASS), "fill completion outside the range");
      end
      next();
    end

    // reads held until the pass has surely gone round
    header_at(t + MARK_BOUND + 16);
    for (int i = 0; i < ONCE_SETS; i += 2) begin
      put(4, hdr_read_cpl(ONCE_READ + 10'(i)));
      put(5, hdr_read_cpl(ONCE_READ + 10'(i + 1)));
      next();
    end
    wait_cycles(REPAIR_SETTLE);
    item = lap_expect(name);
    for (int i = 0; i < ONCE_SETS; i++)
      lap_add(item, ONCE_READ + 10'(i), 3, 1);
    lap_plan_check(item);
  endfunction

  function automatic void test_fix_fill_late_once();
    late_once_round("fill into set 5 at +4 and +5", 4, 4, 1, 0, 1);
    late_once_round("fill into set 5 at +4, completion in slot 5", 4, 5, 1, 0, 1);
    late_once_round("fill into set 5 at +1, completion before the close", 1, 4, 1, 0, 1);
    late_once_round("fill into set 5 at +2, completion in the close cycle", 2, 4, 1, 0, 1);
    late_once_round("fill into set 5 at +3 and +4", 3, 4, 1, 0, 1);
    late_once_round("fill into set 5 at +5 and +6", 5, 4, 1, 0, 1);
    late_once_round("fill into set 22 at +4 and +5", 4, 4, 1, 1, 1);
    late_once_round("fill into set 90 at +4 and +5", 4, 4, 1, 5, 1);
    late_once_round("three fills into each of the six sets", 4, 4, 3, 0, 6);
    late_once_round("three fills into each of the six sets, sets in turn", 4, 4, 3, 0, 6, 1'b1);
  endfunction

  // ==========================================================================
  // fix_lap_bound: the pass goes round within 1,024 cycles
  // ==========================================================================
  // Case A. Translations of U to U + 109 go into sets 8 to 117, one a set,
  // and U + 110 into set 127, the last rows of the lap. Reads on every fifth
  // and on the one in set 127 are held. ITags 0 to 7, each covering
  // [U, U + 128), arrive two a cycle from t and complete together at t + 4,
  // so every translation is late for eight invalidations. Every read gets
  // eight late records, and the first of the read in set 127 must be taken
  // within 1,024 cycles of t. With reads_done the reads complete at t + 6,
  // and the entries that wait for the pass must be free once it has gone
  // round. Numbers are free and the pass stopped by the retirement bound.
  localparam logic [35:0] LAP_SOURCE = 36'h0_00B0_0000;
  localparam logic [35:0] LAP_OTHER  = 36'h0_00C0_0000;
  localparam logic [9:0]  LAP_READ   = 10'h340;
  localparam int          LAP_READS  = 23;
  localparam int          LAP_RETIRE = 2064;

  function automatic void lap_records_round(string name, bit reads_done, bit swap);
    lap_expect_t item;
    longint      t;
    repair_reset();
    for (int i = 0; i <= 110; i++) begin
      lap_translate(name, 10'h100 + 10'(i), LAP_SOURCE + 36'(i), test_page((i == 110) ? 127 : 8 + i, 0));
      wait_cycles(FILL_SPACING);
    end
    wait_cycles(FILL_SETTLE);

    act(A_FIX_LAP, LAP_OPEN);
    for (int k = 0; k < LAP_READS; k++) begin
      demand(name, k % D2H_SLOTS, read_of(LAP_READ + 10'(k), test_page((k == 22) ? 127 : 8 + 5 * k, 0)),
             only(V_PASS), "read held");
      next();
    end
    wait_cycles(4);

    t = plan_cycle + 1;
    act(A_FIX_LAP, LAP_START);
    for (int c = 0; c < 4; c++) begin
      demand(name, swap ? 5 : 4, hdr_inv_req(5'(2 * c), LAP_SOURCE | 36'h3F, 1'b1), only(V_PASS), "invalidation");
      demand(name, swap ? 4 : 5, hdr_inv_req(5'(2 * c + 1), LAP_SOURCE | 36'h3F, 1'b1), only(V_PASS), "invalidation");
      next();
    end
    demand(name, 0, hdr_inv_cpl(32'h0000_00FF), only(V_PASS), "completion of ITags 0 to 7");
    next();
    if (reads_done) begin
      header_at(t + 6);
      for (int k = 0; k < LAP_READS; k += 2) begin
        put(4, hdr_read_cpl(LAP_READ + 10'(k)));
        if (k + 1 < LAP_READS) put(5, hdr_read_cpl(LAP_READ + 10'(k + 1)));
        next();
      end
    end

    // The last records leave the checker a few cycles after the lap's last
    // row, so entries are counted 48 cycles after the bound.
    item = lap_expect(name);
    header_at(t + 1024 + 48);
    lap_poll(item, 8'hB1, reads_done ? 0 : LAP_READS, -1, -1);
    next();
    header_at(t + 4 + LAP_RETIRE + 8);
    lap_poll(item, 8'hB2, reads_done ? 0 : LAP_READS, INV_NUMBERS, 0);
    next();
    if (!reads_done) begin
      for (int k = 0; k < LAP_READS; k += 2) begin
        put(4, hdr_read_cpl(LAP_READ + 10'(k)));
        if (k + 1 < LAP_READS) put(5, hdr_read_cpl(LAP_READ + 10'(k + 1)));
        next();
      end
    end
    wait_cycles(REPAIR_SETTLE);

    for (int k = 0; k < LAP_READS; k++)
      for (int itag = 0; itag < 8; itag++)
        lap_add(item, LAP_READ + 10'(k), itag, 1);
    item.all_due      = 1'b0;
    item.watch_tag    = int'(LAP_READ) + 22;
    item.watch_within = 1024;
    lap_plan_check(item);
    act(A_CHECKPOINT, 0);
  endfunction

  // Case B. Two translations in each of sets 8 to 107 (U to U + 199) and 24
  // invalidations of [U, U + 256), two a cycle from t, completed together at
  // t + 12. From t + 13 on, requester 0x0108 fills another page every 30
  // cycles, into sets 112 to 127, and writes it in the 28 cycles after its
  // completion. No pass is unfinished from t + 1,024 + 12 on, so no write
  // outside every range may get V_UNRESOLVED from then. Each fill has none
  // ahead of it, so its bound is 19 cycles after its completion. Before the
  // bound a write may miss, and a fill near a retirement may be dropped,
  // which leaves V_UNTRACKED. With spacing above zero, reads are held on
  // every spacing-th translation, and each gets up to 24 late records.
  function automatic void lap_fills_round(string name, int fills, int spacing);
    lap_expect_t item;
    longint      t;
    bit          polled;
    int          reads;
    repair_reset();
    for (int i = 0; i < 200; i++) begin
      lap_translate(name, 10'h100 + 10'(i), LAP_SOURCE + 36'(i), test_page(8 + i / 2, i % 2));
      wait_cycles(FILL_SPACING);
    end
    wait_cycles(FILL_SETTLE);

    act(A_FIX_LAP, LAP_OPEN);
    item  = lap_expect(name);
    reads = 0;
    if (spacing > 0)
      for (int i = 0; i < 200; i += spacing) begin
        demand(name, reads % D2H_SLOTS, read_of(LAP_READ + 10'h20 + 10'(reads), test_page(8 + i / 2, i % 2)),
               only(V_PASS), "read held");
        next();
        for (int itag = 0; itag < 24; itag++)
          lap_add(item, LAP_READ + 10'h20 + 10'(reads), itag, 1);
        reads++;
      end
    t = plan_cycle + 1;
    for (int c = 0; c < 12; c++) begin
      demand(name, 4, hdr_inv_req(5'(2 * c), LAP_SOURCE | 36'h7F, 1'b1), only(V_PASS), "invalidation");
      demand(name, 5, hdr_inv_req(5'(2 * c + 1), LAP_SOURCE | 36'h7F, 1'b1), only(V_PASS), "invalidation");
      next();
    end
    demand(name, 0, hdr_inv_cpl(32'h00FF_FFFF), only(V_PASS), "completion of ITags 0 to 23");
    next();

    polled = 1'b0;
    for (int n = 0; n < fills; n++) begin
      logic [31:0] page;
      page = page_in_set(25'h0_E41E + 25'(n), 7'(112 + n % 16), '0);
      header_at(t + 13 + 30 * n);
      demand(name, 0, hdr_trans_req(10'h200 + 10'(n), LAP_OTHER + 36'(n), 1'b0, '0, 1'b0, LAP_FILLER),
             only(V_PASS), "fill request");
      next();
      demand(name, 4, hdr_trans_cpl(10'h200 + 10'(n), page, 1'b0, 1'b1, 1'b1, 3'd0, 12'd8, 10'd2, LAP_FILLER),
             only(V_PASS), "fill completion");
      next();
      for (int w = 0; w < 28; w++) begin
        verdict_mask_t allowed;
        allowed = only(V_PASS) | only(V_UNTRACKED);
        if (w + 1 < FILL_SETTLE)
          allowed |= only(V_NOT_TRANSLATED);
        if (plan_cycle + 1 < t + 1024 + 12)
          allowed |= only(V_UNRESOLVED);
        if (!polled && plan_cycle + 1 >= t + 12 + LAP_RETIRE + 8) begin
          lap_poll(item, 8'hB3, reads, INV_NUMBERS, 0);
          polled = 1'b1;
        end
        demand(name, 1, hdr_translated(1'b1, 10'd0, {20'd0, page}, LAP_FILLER), allowed,
               "write to the fill's page");
        next();
      end
    end
    for (int k = 0; k < reads; k += 2) begin
      put(4, hdr_read_cpl(LAP_READ + 10'h20 + 10'(k)));
      if (k + 1 < reads) put(5, hdr_read_cpl(LAP_READ + 10'h20 + 10'(k + 1)));
      next();
    end
    wait_cycles(REPAIR_SETTLE);
    item.all_due   = 1'b0;
    item.lost_free = 1'b1;
    lap_plan_check(item);
    act(A_CHECKPOINT, 0);
  endfunction

  function automatic void test_fix_lap_bound();
    lap_records_round("A: eight ITags late for every translation, reads held", 1'b0, 1'b0);
    lap_records_round("A: ITags swapped between slots 4 and 5", 1'b0, 1'b1);
    lap_records_round("A: reads completed after the close", 1'b1, 1'b0);
    lap_fills_round("B: 24 ITags late for 200 translations, fills into sets 112 to 127", 80, 0);
    lap_fills_round("B: reads held on every ninth translation", 80, 9);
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
      if (plan_name == "fix_fill_late_once") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_fill_late_once();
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
      if (plan_name == "fix_lap_bound") begin
        error_limit = 10000;
        watchdog_ns = 1.0e6;
        test_fix_lap_bound();
        plan_made = 1'b1;
      end
    end
  end
