// ============================================================================
// ats_burst_cases.svh : lap and fill bounds under bursts of late reads
// ============================================================================

  // ==========================================================================
  // probe_late_burst: held reads on N rows, each late for K invalidations
  // ==========================================================================
  // Cycles count from t, the first invalidation request, after a core reset,
  // so the lap runs from row 0 to row 255. Both ways of every row of the
  // burst carry a held read: the burst takes all four ways of sets 127 - N/2
  // to 126, which are rows 254 - N to 253. Set 127 holds three translations
  // outside the range on rows 254 and 255, the lap's last rows. K
  // invalidations of one range that covers the burst arrive two a cycle from
  // t and close together in one completion at t + K/2, long before the pass
  // reaches the burst, so each read is owed K late records.
  //
  // The lap is judged at the lookups: writes to the outside translations on
  // rows 254 and 255 may get V_UNRESOLVED only before the last request +
  // 1,025. The records of the burst's last row must be taken within 1,024
  // cycles of their requests plus BURST_CARRY, which covers the crossing to
  // the memory clock and the port's queue.
  //
  // Fills of other pages complete every BURST_FILL_GAP cycles into sets 8 to
  // 23, rows that the pass has left behind. None has a fill ahead within its
  // bound, so each bound is 19 cycles after its completion, and from then on
  // writes to the fill's page must get V_PASS. V_UNTRACKED stays open for a
  // fill dropped by a retirement between its request and completion.
  //
  // The reference model keeps no groups of owed records, so the bench's own
  // account of records is loosened for the round, and the round itself
  // checks that each missing record is counted by E_LOST.
  //
  // Probes are kept sparse because every V_UNRESOLVED and V_NOT_TRANSLATED
  // makes an E_VIOLATION record, and a full event FIFO would hold back the
  // very E_ORDER records that are being timed.
  localparam logic [35:0] BURST_SOURCE    = 36'h0_00D0_0000;
  localparam logic [35:0] BURST_ASIDE     = 36'h0_00D1_0000;
  localparam logic [35:0] BURST_FILLS     = 36'h0_00D2_0000;
  localparam logic [9:0]  BURST_READ      = 10'h380;
  localparam int          BURST_CARRY     = 32;
  localparam int          BURST_FILL_GAP  = 40;
  localparam int          BURST_FIRST     = 150;
  localparam int          BURST_PROBE     = 1150;
  localparam int          BURST_DONE      = 1200;
  localparam int          BURST_WAIT      = 400;
  localparam int          BURST_MOST      = 200;
  localparam int          BURST_FILL_MOST = 32;

  localparam int          BURST_OPEN      = 0;
  localparam int          BURST_CHECK     = 1;
  localparam int          BURST_START     = 2;

  typedef struct {
    string       name;
    int          rows;
    int          itags;
    longint      last_request;
    int          last_row;
    int          count;
    logic [9:0]  tag [BURST_MOST];
    int          itag [BURST_MOST];
    int          fills;
    longint      fill_done [BURST_FILL_MOST];
  } burst_round_t;

  typedef struct {
    longint      taken;
    logic [63:0] value;
  } burst_record_t;

  burst_round_t  burst_rounds [$];
  burst_record_t burst_records [$];
  bit            burst_open = 1'b0;
  longint        burst_start = 0;
  logic [3:0]    burst_fill_verdicts [longint];
  logic [3:0]    burst_lap_verdicts [longint];

  // records and probe verdicts of an open round
  always @(posedge clk_mem)
    if (burst_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      burst_record_t entry;
      entry.taken = cycle;
      entry.value = ev_data;
      burst_records.push_back(entry);
    end

  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    if (burst_open) begin
      if (vd_valid[1] === 1'b1)
        burst_fill_verdicts[cycle + 1 - LATENCY - burst_start] = vd_code[7:4];
      for (int k = 2; k <= 3; k++)
        if (vd_valid[k] === 1'b1)
          burst_lap_verdicts[cycle + 1 - LATENCY - burst_start] = vd_code[4*k +: 4];
    end
  end

  function automatic void burst_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  // ==========================================================================
  // Figures and verdict of a round
  // ==========================================================================
  function automatic void burst_check();
    burst_round_t item;
    bit           taken [BURST_MOST];
    int           orders;
    int           lost;
    int           missing;
    int           strays;
    longint       last_any;
    longint       last_row;
    int           row_itag;
    longint       unresolved_end [2];
    int           fill_late;
    int           fill_dropped;
    longint       fill_seen_most;
    item           = burst_rounds.pop_front();
    orders         = 0;
    lost           = 0;
    missing        = 0;
    strays         = 0;
    last_any       = -1;
    last_row       = -1;
    row_itag       = 0;
    foreach (taken[i]) taken[i] = 1'b0;

    // order records, each matched once
    foreach (burst_records[r]) begin
      logic [63:0] record;
      int          found;
      record = burst_records[r].value;
      if (record[63:60] == E_LOST) begin
        lost += int'(record[31:0]);
        continue;
      end
      if (record[63:60] != E_ORDER)
        continue;
      orders++;
      found = -1;
      for (int i = 0; i < item.count; i++)
        if (!taken[i] && record[52:37] == DEVICE_ID && record[36:27] == item.tag[i] &&
            record[58:54] == 5'(item.itag[i]) && record[59] == 1'b1 && record[53] == 1'b0) begin
          found = i;
          break;
        end
      if (found < 0) begin
        strays++;
        burst_fail(item.name, $sformatf("E_ORDER %016h (tag %03h, ITag %0d, late %0d) taken at t + %0d not expected",
                                        record, record[36:27], record[58:54], record[59],
                                        burst_records[r].taken - burst_start));
        continue;
      end
      taken[found] = 1'b1;
      last_any = burst_records[r].taken;
      if (int'(record[26:19]) == item.last_row) begin
        last_row = burst_records[r].taken;
        row_itag = int'(record[58:54]);
      end
    end
    for (int i = 0; i < item.count; i++)
      if (!taken[i]) begin
        if (missing < 8)
          $display("BURST %s: no E_ORDER for tag %03h with ITag %0d", item.name, item.tag[i], item.itag[i]);
        missing++;
      end
    if (missing != lost)
      burst_fail(item.name, $sformatf("%0d of %0d E_ORDER records missing, E_LOST counted %0d",
                                      missing, item.count, lost));

    // lap, by the records of the burst's last row
    if (last_row < 0)
      burst_fail(item.name, $sformatf("no E_ORDER taken for the reads on row %0d", item.last_row));
    else if (last_row > burst_start + row_itag / 2 + 1024 + BURST_CARRY)
      burst_fail(item.name, $sformatf("last E_ORDER of row %0d (ITag %0d) taken at t + %0d, bound t + %0d",
                                      item.last_row, row_itag, last_row - burst_start,
                                      row_itag / 2 + 1024 + BURST_CARRY));

    // lap, by the unresolved window of rows 254 and 255
    unresolved_end[0] = -1;
    unresolved_end[1] = -1;
    foreach (burst_lap_verdicts[c])
      if (burst_lap_verdicts[c] == V_UNRESOLVED)
        unresolved_end[(c % 8 == 0) ? 0 : 1] = c;
    for (int k = 0; k < 2; k++)
      if (unresolved_end[k] < 0)
        burst_fail(item.name, $sformatf("no V_UNRESOLVED on row %0d, so the lap was not seen", 254 + k));

    // fills seen by their bounds
    fill_late      = 0;
    fill_dropped   = 0;
    fill_seen_most = -1;
    for (int n = 0; n < item.fills; n++) begin
      longint first_pass;
      bit     dropped;
      first_pass = -1;
      dropped    = 1'b0;
      foreach (burst_fill_verdicts[c])
        if (c > item.fill_done[n] && c <= item.fill_done[n] + 28) begin
          if (burst_fill_verdicts[c] == V_UNTRACKED)
            dropped = 1'b1;
          if (burst_fill_verdicts[c] == V_PASS && first_pass < 0)
            first_pass = c;
        end
      if (first_pass < 0 || first_pass > item.fill_done[n] + FILL_SETTLE)
        $display("BURST %s: fill %0d completed at t + %0d, first V_PASS at t + %0d", item.name, n,
                 item.fill_done[n], first_pass);
      if (dropped)
        fill_dropped++;
      else if (first_pass < 0 || first_pass > item.fill_done[n] + FILL_SETTLE)
        fill_late++;
      if (first_pass >= 0 && first_pass - item.fill_done[n] > fill_seen_most)
        fill_seen_most = first_pass - item.fill_done[n];
    end

    if (fill_dropped == item.fills)
      burst_fail(item.name, "every fill was dropped, so no fill bound was seen");

    $display("BURST %s: N %0d K %0d, E_ORDER %0d of %0d, lost %0d, unexpected %0d, last record t + %0d, last of row %0d t + %0d, V_UNRESOLVED on row 254 until t + %0d and on row 255 until t + %0d, fills %0d, dropped %0d, seen late %0d, latest first V_PASS %0d cycles after completion",
             item.name, item.rows, item.itags, orders - strays, item.count, lost, strays,
             last_any - burst_start, item.last_row, last_row - burst_start,
             unresolved_end[0], unresolved_end[1],
             item.fills, fill_dropped, fill_late, fill_seen_most);
    burst_records.delete();
    burst_fill_verdicts.delete();
    burst_lap_verdicts.delete();
    burst_open = 1'b0;
  endfunction

  task automatic burst_action(int what);
    case (what)
      BURST_OPEN: begin
        burst_records.delete();
        burst_fill_verdicts.delete();
        burst_lap_verdicts.delete();
        burst_open = 1'b1;
      end
      BURST_CHECK: burst_check();
      BURST_START: burst_start = cycle + 1;
      default:     fail($sformatf("unknown burst case action %0d", what));
    endcase
  endtask

  // ==========================================================================
  // One round
  // ==========================================================================
  function automatic void late_burst_round(int rows, int itags);
    burst_round_t item;
    string        name;
    longint       t;
    int           first_set;
    int           reads;
    name      = $sformatf("%0d rows, %0d ITags", rows, itags);
    first_set = 127 - rows / 2;
    reads     = 2 * rows;
    repair_reset();
    act(A_SLACK, reads * itags);
    act(A_STRICT, 0);

    // burst translations, then the three outside ones in set 127
    for (int i = 0; i < reads; i++) begin
      lap_translate(name, 10'h100 + 10'(i), BURST_SOURCE + 36'(i), test_page(first_set + i / 4, i % 4));
      wait_cycles(FILL_SPACING);
    end
    for (int j = 0; j < 3; j++) begin
      lap_translate(name, 10'h140 + 10'(j), BURST_ASIDE + 36'(j), test_page(127, j));
      wait_cycles(FILL_SPACING);
    end
    wait_cycles(FILL_SETTLE);

    act(A_BURST, BURST_OPEN);
    for (int i = 0; i < reads; i++) begin
      demand(name, 0, read_of(BURST_READ + 10'(i), test_page(first_set + i / 4, i % 4)), only(V_PASS),
             "read held");
      next();
    end
    wait_cycles(4);

    // K invalidations of [U, U + 32), then one completion of them all
    t = plan_cycle + 1;
    item.name         = name;
    item.rows         = rows;
    item.itags        = itags;
    item.last_request = t + itags / 2 - 1;
    item.last_row     = 253;
    item.count        = 0;
    item.fills        = 0;
    act(A_BURST, BURST_START);
    for (int c = 0; c < itags / 2; c++) begin
      demand(name, 4, hdr_inv_req(5'(2 * c), BURST_SOURCE | 36'hF, 1'b1), only(V_PASS), "invalidation");
      demand(name, 5, hdr_inv_req(5'(2 * c + 1), BURST_SOURCE | 36'hF, 1'b1), only(V_PASS), "invalidation");
      next();
    end
    demand(name, 0, hdr_inv_cpl((32'h1 << itags) - 1), only(V_PASS), "completion of every ITag");
    next();

    // probes of the lap's last rows and fills behind the pass
    for (longint c = plan_cycle + 1; c <= t + BURST_PROBE; c++) begin
      longint since;
      header_at(c);
      if ((c - t) % 4 == 0) begin
        verdict_mask_t allowed;
        allowed = only(V_PASS);
        if (c < item.last_request + 1025)
          allowed |= only(V_UNRESOLVED);
        if ((c - t) % 8 == 0)
          demand(name, 2, hdr_translated(1'b1, 10'd0, {20'd0, test_page(127, 0)}), allowed,
                 "write on row 254, outside the range");
        else
          demand(name, 3, hdr_translated(1'b1, 10'd0, {20'd0, test_page(127, 2)}), allowed,
                 "write on row 255, outside the range");
      end
      since = c - t - BURST_FIRST;
      if (since >= 0 && since % BURST_FILL_GAP == 0 && item.fills < BURST_FILL_MOST &&
          c + 30 <= t + BURST_PROBE)
        demand(name, 0, hdr_trans_req(10'h200 + 10'(item.fills), BURST_FILLS + 36'(item.fills), 1'b0, '0,
                                      1'b0, LAP_FILLER),
               only(V_PASS), "fill request");
      if (since >= 1 && (since - 1) % BURST_FILL_GAP == 0 && item.fills < BURST_FILL_MOST &&
          c + 29 <= t + BURST_PROBE) begin
        demand(name, 4, hdr_trans_cpl(10'h200 + 10'(item.fills),
                                      test_page(8 + item.fills % 16, 8 + item.fills / 16),
                                      1'b0, 1'b1, 1'b1, 3'd0, 12'd8, 10'd2, LAP_FILLER),
               only(V_PASS), "fill completion");
        item.fill_done[item.fills] = c - t;
        item.fills++;
      end
      if (item.fills > 0) begin
        longint done;
        int     w;
        done = t + item.fill_done[item.fills - 1];
        w    = int'(c - done - 1);
        if (w >= 0 && w < 28 && (w % 4 == 0 || w >= 16)) begin
          verdict_mask_t allowed;
          allowed = only(V_PASS) | only(V_UNTRACKED);
          if (c < done + FILL_SETTLE)
            allowed |= only(V_NOT_TRANSLATED);
          demand(name, 1, hdr_translated(1'b1, 10'd0, {20'd0, test_page(8 + (item.fills - 1) % 16,
                                                                          8 + (item.fills - 1) / 16)},
                                         LAP_FILLER),
                 allowed, "write to the fill's page");
        end
      end
      next();
    end

    // reads completed once every lap is surely round
    header_at(t + BURST_DONE);
    for (int i = 0; i < reads; i += 2) begin
      put(4, hdr_read_cpl(BURST_READ + 10'(i)));
      put(5, hdr_read_cpl(BURST_READ + 10'(i + 1)));
      next();
    end
    wait_cycles(BURST_WAIT);

    for (int i = 0; i < reads; i++)
      for (int k = 0; k < itags; k++) begin
        item.tag[item.count]  = BURST_READ + 10'(i);
        item.itag[item.count] = k;
        item.count++;
      end
    burst_rounds.push_back(item);
    act(A_BURST, BURST_CHECK);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  // Rounds are chosen by +burst_rows and +burst_itags, each 0 for the whole sweep.
  function automatic void test_probe_late_burst();
    int rows_list [4]  = '{4, 6, 8, 12};
    int itags_list [3] = '{2, 4, 8};
    int rows_only;
    int itags_only;
    if (!$value$plusargs("burst_rows=%d", rows_only))
      rows_only = 0;
    if (!$value$plusargs("burst_itags=%d", itags_only))
      itags_only = 0;
    foreach (rows_list[r])
      foreach (itags_list[k])
        if ((rows_only == 0 || rows_only == rows_list[r]) && (itags_only == 0 || itags_only == itags_list[k]))
          late_burst_round(rows_list[r], itags_list[k]);
  endfunction

  // ==========================================================================
  // Plan
  // ==========================================================================
  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "probe_late_burst") begin
        error_limit = 10000;
        watchdog_ns = 1.0e6;
        test_probe_late_burst();
        plan_made = 1'b1;
      end
    end
  end
