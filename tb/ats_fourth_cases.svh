// ============================================================================
// ats_fourth_cases.svh : late records, slot order and the lap under load
// ============================================================================

  // ==========================================================================
  // Records of a round
  // ==========================================================================
  localparam int FOURTH_OPEN  = 0;
  localparam int FOURTH_CHECK = 1;
  localparam int FOURTH_START = 2;
  localparam int FOURTH_OWED  = 3;
  localparam int FOURTH_MOST  = 1600;

  // Every E_ORDER record of the device taken while a round is open must
  // match one expected record, whose late bit is left open when it is -1.
  // With all_due set every expected record must
  // arrive and E_LOST must count nothing, else each one missing must be
  // counted by E_LOST. A nonzero exact record must be taken exactly once.
  // With first_bound at 0 or more, the first record of every expected tag must
  // be taken within that many cycles of the header cycle marked by
  // FOURTH_START.
  typedef struct {
    string       name;
    int          count;
    logic [9:0]  tag [FOURTH_MOST];
    logic [4:0]  itag [FOURTH_MOST];
    int          late [FOURTH_MOST];
    bit          all_due;
    logic [63:0] exact;
    int          first_bound;
  } fourth_expect_t;

  typedef struct {
    longint      taken;
    logic [63:0] value;
  } fourth_record_t;

  typedef struct {
    logic [9:0]  tag;
    int          itag;
  } fourth_owed_t;

  fourth_expect_t fourth_checks [$];
  fourth_owed_t   fourth_owed [$];
  fourth_record_t fourth_records [$];
  bit             fourth_open  = 1'b0;
  longint         fourth_start = 0;

  always @(posedge clk_mem)
    if (fourth_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      fourth_record_t entry;
      entry.taken = cycle;
      entry.value = ev_data;
      fourth_records.push_back(entry);
    end

  function automatic fourth_expect_t fourth_expect(string name);
    fourth_expect_t item;
    item.name    = name;
    item.count   = 0;
    item.all_due = 1'b1;
    item.exact   = '0;
    item.first_bound  = -1;
    return item;
  endfunction

  function automatic void fourth_add(ref fourth_expect_t item, input logic [9:0] tag, input int itag,
                                     input int late);
    item.tag[item.count]  = tag;
    item.itag[item.count] = 5'(itag);
    item.late[item.count] = late;
    item.count++;
  endfunction

  function automatic void fourth_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  function automatic void fourth_check();
    fourth_expect_t item;
    bit             taken [FOURTH_MOST];
    longint         first [logic [9:0]];
    int             orders;
    int             lost;
    int             missing;
    int             exact_seen;
    longint         slowest;
    item       = fourth_checks.pop_front();
    orders     = 0;
    lost       = 0;
    missing    = 0;
    exact_seen = 0;
    slowest    = -1;
    foreach (taken[i]) taken[i] = 1'b0;

    foreach (fourth_records[r]) begin
      logic [63:0] record;
      int          found;
      record = fourth_records[r].value;
      if (record[63:60] == E_LOST) begin
        lost += int'(record[31:0]);
        continue;
      end
      if (record[63:60] != E_ORDER || record[52:37] != DEVICE_ID)
        continue;
      orders++;
      if (item.exact != '0 && record == item.exact)
        exact_seen++;
      if (!first.exists(record[36:27]))
        first[record[36:27]] = fourth_records[r].taken;
      found = -1;
      for (int i = 0; i < item.count; i++)
        if (!taken[i] && record[36:27] == item.tag[i] && record[58:54] == item.itag[i] &&
            (item.late[i] < 0 || record[59] == item.late[i][0])) begin
          found = i;
          break;
        end
      if (found < 0)
        fourth_fail(item.name, $sformatf("E_ORDER %016h (tag %03h, ITag %0d, late %0d) taken at cycle %0d not expected",
                                         record, record[36:27], record[58:54], record[59],
                                         fourth_records[r].taken));
      else
        taken[found] = 1'b1;
    end

    for (int i = 0; i < item.count; i++)
      if (!taken[i]) begin
        missing++;
        if (item.all_due)
          fourth_fail(item.name, $sformatf("no E_ORDER for tag %03h with ITag %0d%s", item.tag[i], item.itag[i],
                                           (item.late[i] < 0) ? "" : $sformatf(" and late = %0d", item.late[i])));
      end
    if (item.all_due && lost != 0)
      fourth_fail(item.name, $sformatf("E_LOST counted %0d records", lost));
    if (!item.all_due && missing != lost)
      fourth_fail(item.name, $sformatf("%0d expected E_ORDER records missing, E_LOST counted %0d",
                                       missing, lost));
    if (item.exact != '0 && exact_seen != 1)
      fourth_fail(item.name, $sformatf("E_ORDER %016h taken %0d times, once expected", item.exact, exact_seen));

    // first record of each read
    if (item.first_bound >= 0)
      for (int i = 0; i < item.count; i++) begin
        if (i > 0 && item.tag[i] == item.tag[i - 1])
          continue;
        if (!first.exists(item.tag[i])) begin
          fourth_fail(item.name, $sformatf("no E_ORDER taken for tag %03h", item.tag[i]));
          continue;
        end
        if (first[item.tag[i]] - fourth_start > slowest)
          slowest = first[item.tag[i]] - fourth_start;
        if (first[item.tag[i]] - fourth_start > item.first_bound)
          fourth_fail(item.name, $sformatf("first E_ORDER of tag %03h taken %0d cycles after the first request, bound %0d",
                                           item.tag[i], first[item.tag[i]] - fourth_start, item.first_bound));
      end
    $display("FOURTH %s: E_ORDER %0d of %0d expected, lost %0d%s", item.name, orders, item.count, lost,
             (item.first_bound >= 0) ? $sformatf(", slowest first record %0d cycles after the first request", slowest) : "");
    fourth_records.delete();
    fourth_open = 1'b0;
  endfunction

  task automatic fourth_action(int what);
    fourth_owed_t entry;
    logic [63:0]  value;
    logic [63:0]  care;
    case (what)
      FOURTH_OPEN: begin
        fourth_records.delete();
        fourth_open = 1'b1;
      end
      FOURTH_CHECK: fourth_check();
      FOURTH_START: fourth_start = cycle + 1;
      FOURTH_OWED: begin
        entry = fourth_owed.pop_front();
        value = {E_ORDER, 1'b0, 5'(entry.itag), 1'b0, DEVICE_ID, entry.tag, 27'd0};
        care  = '1;
        care[59]   = 1'b0;
        care[26:0] = '0;
        void'(model.expect_event(value, care, 1'b1, SOURCE_ORDER, cycle));
      end
      default:      fail($sformatf("unknown fourth case action %0d", what));
    endcase
  endtask

  function automatic void fourth_plan_check(fourth_expect_t item);
    fourth_checks.push_back(item);
    act(A_FOURTH, FOURTH_CHECK);
  endfunction

  // The reference model owes a read that one close leaves late for two
  // ITags only the record of the lower one. The round adds the other to the
  // model as an optional record, so that the model takes it, and the
  // round's own check demands it.
  function automatic void fourth_plan_owed(logic [9:0] tag, int itag);
    fourth_owed_t entry;
    entry.tag  = tag;
    entry.itag = itag;
    fourth_owed.push_back(entry);
    act(A_FOURTH, FOURTH_OWED);
  endfunction

  // Request in slot 0, completion in slot 4 of the next cycle
  function automatic void fourth_translate(string name, logic [9:0] tag, logic [35:0] upage, logic [31:0] tpage);
    demand(name, 0, hdr_trans_req(tag, upage), only(V_PASS), "translation request");
    next();
    demand(name, 4, hdr_trans_cpl(tag, tpage), only(V_PASS), "translation completion");
    next();
  endfunction

  // ==========================================================================
  // fix_late_two_itags_inflight: both late records of a read near one close
  // ==========================================================================
  // Cycles count from t after a core reset, so the pass starts at row 0 at
  // t. The translation of 0x930602 sits on 0x76061, set 60, way 0, row 120.
  // A (ITag 4) covers 0x930600 to 0x930607 and B (ITag 11) 0x930602, both
  // at t. Read R is looked up at t + read_at and one completion names both
  // ITags at t + close_at, long before the pass reaches row 120. In one
  // cycle R goes in slot 0 and the completion in slot 1, so R sees both
  // open. R is outstanding at the close and late for both ITags, so it gets
  // two records with late = 1. The pass reaches row 120 at about t + 245,
  // and the interface does not fix its pace, so for a completion after that
  // the late bit is left open. Each ITag still gets exactly one record.
  localparam logic [35:0] INFLIGHT_SOURCE = 36'h0_0093_0600;
  localparam logic [31:0] INFLIGHT_PAGE   = 32'h0007_6061;
  localparam logic [9:0]  INFLIGHT_READ   = 10'h206;
  localparam int          INFLIGHT_AHEAD  = 245;

  function automatic void inflight_round(string name, int read_at, int close_at);
    fourth_expect_t item;
    longint         t;
    repair_reset();
    t = plan_cycle + 1 + 26;
    header_at(t - 26);
    fourth_translate(name, 10'h100, INFLIGHT_SOURCE + 36'h2, INFLIGHT_PAGE);
    act(A_FOURTH, FOURTH_OPEN);

    header_at(t);
    demand(name, 4, hdr_inv_req(5'd4, INFLIGHT_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation A");
    demand(name, 5, hdr_inv_req(5'd11, INFLIGHT_SOURCE + 36'h2), only(V_PASS), "invalidation B");
    next();
    header_at(t + read_at);
    demand(name, 0, read_of(INFLIGHT_READ, INFLIGHT_PAGE), only(V_PASS), "read R");
    if (close_at > read_at)
      next();
    header_at(t + close_at);
    demand(name, 1, hdr_inv_cpl(32'h0000_0810), only(V_PASS), "completion of A and B");
    next();
    fourth_plan_owed(INFLIGHT_READ, 11);

    wait_cycles(1300);
    put(4, hdr_read_cpl(INFLIGHT_READ));
    next();
    wait_cycles(REPAIR_SETTLE);
    item = fourth_expect(name);
    fourth_add(item, INFLIGHT_READ, 4, (close_at <= INFLIGHT_AHEAD) ? 1 : -1);
    fourth_add(item, INFLIGHT_READ, 11, (close_at <= INFLIGHT_AHEAD) ? 1 : -1);
    fourth_plan_check(item);
  endfunction

  function automatic void test_fix_late_two_itags_inflight();
    inflight_round("R at t + 243, completion at t + 244", 243, 244);
    inflight_round("R at t + 243, completion at t + 245", 243, 245);
    for (int read_at = 238; read_at <= 242; read_at++)
      inflight_round($sformatf("R at t + %0d, completion at t + 244", read_at), read_at, 244);
    inflight_round("R in slot 0 and completion in slot 1 of t + 244", 244, 244);
    for (int read_at = 244; read_at <= 246; read_at++)
      for (int gap = 1; gap <= 2; gap++)
        inflight_round($sformatf("R at t + %0d, completion at t + %0d", read_at, read_at + gap),
                       read_at, read_at + gap);
  endfunction

  // ==========================================================================
  // fix_window_slot_order: a completion closes only for higher slots
  // ==========================================================================
  // Cycles count from t after a core reset. The translation of 0x940000
  // sits on 0x80044, set 100, way 0, row 200. ITag 5 arrives at t and its
  // completion at t + 11 in slot high, with a translated request to 0x80044
  // in slot low of the same cycle, which sees ITag 5 open. With covers
  // clear ITag 5 is of 0x950000, which covers nothing mirrored, and the
  // request is a write. A write in slot 0 of t + 12 sees ITag 5 complete
  // with the pass far ahead of row 200. With covers set ITag 5 is of
  // 0x940000 and the request is read R, which is outstanding at a close
  // that came before the pass reached its row. The pass reports it then
  // (late = 1), within 1,024 cycles of the request.
  localparam logic [35:0] SLOT_SOURCE = 36'h0_0094_0000;
  localparam logic [35:0] SLOT_ASIDE  = 36'h0_0095_0000;
  localparam logic [31:0] SLOT_PAGE   = 32'h0008_0044;
  localparam logic [9:0]  SLOT_TAG    = 10'h040;

  function automatic void slot_order_round(string name, int low, int high, bit covers);
    fourth_expect_t item;
    longint         t;
    repair_reset();
    t = plan_cycle + 1 + 26;
    header_at(t - 26);
    fourth_translate(name, 10'h100, SLOT_SOURCE, SLOT_PAGE);
    act(A_FOURTH, FOURTH_OPEN);

    header_at(t);
    act(A_FOURTH, FOURTH_START);
    demand(name, 4, hdr_inv_req(5'd5, covers ? SLOT_SOURCE : SLOT_ASIDE), only(V_PASS), "invalidation of ITag 5");
    next();
    header_at(t + 11);
    if (covers)
      demand(name, low, read_of(SLOT_TAG, SLOT_PAGE), only(V_PASS), "read below the completion");
    else
      demand(name, low, hdr_translated(1'b1, SLOT_TAG, {20'd0, SLOT_PAGE}), only(V_PASS),
             "write below the completion");
    demand(name, high, hdr_inv_cpl(32'h0000_0020), only(V_PASS), "completion of ITag 5");
    next();
    if (!covers) begin
      demand(name, 0, hdr_translated(1'b1, SLOT_TAG, {20'd0, SLOT_PAGE}), only(V_UNRESOLVED),
             "write in the next cycle");
      next();
    end

    header_at(t + 1300);
    if (covers) begin
      put(4, hdr_read_cpl(SLOT_TAG));
      next();
    end
    wait_cycles(REPAIR_SETTLE);
    item = fourth_expect(name);
    if (covers) begin
      fourth_add(item, SLOT_TAG, 5, 1);
      item.first_bound = 1024;
    end
    fourth_plan_check(item);
  endfunction

  function automatic void test_fix_window_slot_order();
    int pairs [4][2] = '{'{0, 1}, '{0, 3}, '{2, 3}, '{1, 2}};
    foreach (pairs[p]) begin
      slot_order_round($sformatf("write in slot %0d, completion in slot %0d", pairs[p][0], pairs[p][1]),
                       pairs[p][0], pairs[p][1], 1'b0);
      slot_order_round($sformatf("read in slot %0d, completion in slot %0d", pairs[p][0], pairs[p][1]),
                       pairs[p][0], pairs[p][1], 1'b1);
    end
  endfunction

  // ==========================================================================
  // fix_refused_fill_once: a refused fill on a late read's own way
  // ==========================================================================
  // Cycles count from t after a core reset. The translation of 0x920002
  // sits on 0x6007c, set 100, way 0, row 200, and read R is held on it from
  // t - 6. ITag 3 covers 0x920000 to 0x920007 from t and completes at t + 3,
  // before the pass reaches row 200, so R is owed one late record. The
  // device asks for the same translation at t + fill_at (slot 1), and its
  // completion in slot 5 of the next cycle is refused, because ITag 3 is
  // unretired. That makes R's way invalid but must not report R again.
  localparam logic [35:0] REFUSED_SOURCE = 36'h0_0092_0000;
  localparam logic [31:0] REFUSED_PAGE   = 32'h0006_007C;
  localparam logic [9:0]  REFUSED_READ   = 10'h3A0;

  function automatic void refused_once_round(string name, int fill_at);
    fourth_expect_t item;
    longint         t;
    repair_reset();
    t = plan_cycle + 1 + 32;
    header_at(t - 32);
    fourth_translate(name, 10'h100, REFUSED_SOURCE + 36'h2, REFUSED_PAGE);
    act(A_FOURTH, FOURTH_OPEN);
    header_at(t - 6);
    demand(name, 0, read_of(REFUSED_READ, REFUSED_PAGE), only(V_PASS), "read R");
    next();

    header_at(t);
    demand(name, 4, hdr_inv_req(5'd3, REFUSED_SOURCE | 36'h3, 1'b1), only(V_PASS), "invalidation of ITag 3");
    next();
    header_at(t + 3);
    demand(name, 0, hdr_inv_cpl(32'h0000_0008), only(V_PASS), "completion of ITag 3");
    next();
    header_at(t + fill_at);
    demand(name, 1, hdr_trans_req(10'h020, REFUSED_SOURCE + 36'h2), only(V_PASS), "translation request again");
    next();
    demand(name, 5, hdr_trans_cpl(10'h020, REFUSED_PAGE), only(V_PASS), "refused translation completion");
    next();

    header_at(t + 1300);
    put(4, hdr_read_cpl(REFUSED_READ));
    next();
    wait_cycles(REPAIR_SETTLE);
    item = fourth_expect(name);
    fourth_add(item, REFUSED_READ, 3, 1);
    item.exact = {E_ORDER, 1'b1, 5'd3, 1'b0, DEVICE_ID, REFUSED_READ, 7'd100, 2'd0, 18'd0};
    fourth_plan_check(item);
  endfunction

  function automatic void test_fix_refused_fill_once();
    int fill_at [8] = '{12, 5, 8, 10, 14, 20, 60, 200};
    foreach (fill_at[i])
      refused_once_round($sformatf("refused fill requested at t + %0d", fill_at[i]), fill_at[i]);
  endfunction

  // ==========================================================================
  // fix_lap_many_late_a and fix_lap_many_fills_b: the lap under late reads
  // ==========================================================================
  // Cycles count from t, the first invalidation request, after a core
  // reset. Translations of 0xd40000 on, one every 26 cycles, fill the four
  // ways of sets 121 to 126 (rows 242 to 253), or of sets 115 to 126 at a
  // CAM_DEPTH of 48, and 0xd50000 to 0xd50002 fill set 127 outside the
  // range. A read is held on each translation in sets 115 to 126, one a
  // cycle in slots 0 to 3 in turn, the last at t - 11. Invalidations of
  // 0xd40000 to 0xd4003f (32 ITags, or 16 at a CAM_DEPTH of 48) arrive two
  // a cycle from t in slots 4 and 5 and close together in the next cycle,
  // so every read is late for each of them. Each read's first late record
  // must be taken within 1,024 cycles of t, and from t + 1,060, after every
  // lap has ended, writes to set 127 every 20 cycles must get V_PASS.
  //
  // With fills, from t + 30 requester 0x0108 asks for the translation of
  // 0xe00000 + n every 30 cycles, into sets 8 to 23 in turn, completed 17
  // cycles later, and writes its page every cycle from then until the next
  // completion. None has a fill ahead within its bound, so from 19 cycles
  // after its completion a write must hit. V_UNTRACKED stays open from the
  // earliest retirement on, because a retirement between a fill's request
  // and its bound may drop the fill, and V_UNRESOLVED until the last lap
  // has surely ended. The writes before each bound make E_VIOLATION records
  // that share the event port with the late records, so with fills the
  // time at which those are taken is not judged.
  localparam logic [35:0] MANY_SOURCE  = 36'h0_00D4_0000;
  localparam logic [35:0] MANY_ASIDE   = 36'h0_00D5_0000;
  localparam logic [35:0] MANY_FILLS   = 36'h0_00E0_0000;
  localparam logic [9:0]  MANY_READ    = 10'h300;
  localparam int          MANY_WRITE   = 1060;
  localparam int          MANY_WRITES  = 12;
  localparam int          MANY_FILL_AT = 30;
  localparam int          MANY_FILL_GAP = 30;
  localparam int          MANY_FILL_CPL = 17;
  localparam int          MANY_FILLS_N = 40;

  function automatic logic [31:0] many_aside_page(int i);
    case (i)
      0:       return 32'h0009_005B;
      1:       return 32'h0009_00DA;
      default: return 32'h0009_0159;
    endcase
  endfunction

  function automatic void lap_many_round(string name, bit fills);
    fourth_expect_t item;
    longint         t;
    int             reads;
    int             itags;
    int             first_set;
    longint         last_request;
    longint         retire_first;
    reads     = (CAM_DEPTH >= 48) ? 48 : 24;
    itags     = (CAM_DEPTH >= 48) ? 16 : 32;
    first_set = 127 - reads / 4;
    repair_reset();
    t = plan_cycle + 1 + 26 * (reads + 3) + 20 + reads + 10;

    for (int i = 0; i < reads + 3; i++) begin
      header_at(t - 26 * (reads + 3) - 30 - reads + 26 * i);
      if (i < reads)
        fourth_translate(name, 10'h100 + 10'(i), MANY_SOURCE + 36'(i),
                         page_in_set(25'h0_1A00 + 25'(i), 7'(first_set + i / 4), '0));
      else
        fourth_translate(name, 10'h100 + 10'(i), MANY_ASIDE + 36'(i - reads), many_aside_page(i - reads));
    end

    act(A_FOURTH, FOURTH_OPEN);
    header_at(t - 10 - reads);
    for (int i = 0; i < reads; i++) begin
      demand(name, i % D2H_SLOTS, read_of(MANY_READ + 10'(i), page_in_set(25'h0_1A00 + 25'(i),
                                                                            7'(first_set + i / 4), '0)),
             only(V_PASS), "read held");
      next();
    end

    header_at(t);
    act(A_FOURTH, FOURTH_START);
    for (int c = 0; c < itags / 2; c++) begin
      demand(name, 4, hdr_inv_req(5'(2 * c), MANY_SOURCE | 36'h3F, 1'b1), only(V_PASS), "invalidation");
      demand(name, 5, hdr_inv_req(5'(2 * c + 1), MANY_SOURCE | 36'h3F, 1'b1), only(V_PASS), "invalidation");
      next();
    end
    demand(name, 0, hdr_inv_cpl((itags == 32) ? 32'hFFFF_FFFF : 32'h0000_FFFF), only(V_PASS),
           "completion of every ITag");
    next();
    last_request = t + itags / 2 - 1;
    retire_first = t + itags / 2 + 512;

    // fills, their writes and the writes to set 127, in cycle order
    for (longint c = t + MANY_FILL_AT; c < t + MANY_WRITE + 20 * MANY_WRITES; c++) begin
      int n;
      int w;
      n = int'((c - t - MANY_FILL_AT) / MANY_FILL_GAP);
      w = int'(c - t - MANY_WRITE);
      header_at(c);
      if (fills && n < MANY_FILLS_N) begin
        int          phase;
        logic [31:0] page;
        phase = int'((c - t - MANY_FILL_AT) % MANY_FILL_GAP);
        if (phase == 0)
          demand(name, 0, hdr_trans_req(10'h200 + 10'(n), MANY_FILLS + 36'(n), 1'b0, '0, 1'b0, LAP_FILLER),
                 only(V_PASS), "fill request");
        if (phase == MANY_FILL_CPL) begin
          page = page_in_set(25'h0_E28B + 25'(n), 7'(8 + n % 16), '0);
          demand(name, 4, hdr_trans_cpl(10'h200 + 10'(n), page, 1'b0, 1'b1, 1'b1, 3'd0, 12'd8, 10'd2, LAP_FILLER),
                 only(V_PASS), "fill completion");
        end

        // writes to the page of the last fill completed
        if (phase != MANY_FILL_CPL && (n > 0 || phase > MANY_FILL_CPL)) begin
          int            m;
          longint        done;
          verdict_mask_t allowed;
          m    = (phase > MANY_FILL_CPL) ? n : n - 1;
          done = t + MANY_FILL_AT + MANY_FILL_GAP * m + MANY_FILL_CPL;
          page = page_in_set(25'h0_E28B + 25'(m), 7'(8 + m % 16), '0);
          allowed = only(V_PASS);
          if (c < done + FILL_SETTLE)
            allowed |= only(V_NOT_TRANSLATED);
          if (done + FILL_SETTLE >= retire_first)
            allowed |= only(V_UNTRACKED);
          if (c <= last_request + 1024)
            allowed |= only(V_UNRESOLVED);
          demand(name, 1, hdr_translated(1'b1, 10'd0, {20'd0, page}, LAP_FILLER), allowed,
                 "write to the fill's page");
        end
      end
      if (w >= 0 && w % 20 == 0)
        demand(name, 2, write_of(many_aside_page((w / 20 + 2) % 3)), only(V_PASS), "write to set 127");
      next();
    end

    header_at(t + MANY_WRITE + 20 * MANY_WRITES + 100);
    for (int i = 0; i < reads; i += 2) begin
      put(4, hdr_read_cpl(MANY_READ + 10'(i)));
      put(5, hdr_read_cpl(MANY_READ + 10'(i + 1)));
      next();
    end
    wait_cycles(REPAIR_SETTLE);

    item = fourth_expect(name);
    for (int i = 0; i < reads; i++)
      for (int itag = 0; itag < itags; itag++)
        fourth_add(item, MANY_READ + 10'(i), itag, 1);
    item.all_due = 1'b0;
    if (!fills)
      item.first_bound = 1024;
    fourth_plan_check(item);
  endfunction

  function automatic void test_fix_lap_many_late_a();
    lap_many_round($sformatf("A: reads on every way of sets %0d to 126, each late for %0d ITags",
                             127 - ((CAM_DEPTH >= 48) ? 48 : 24) / 4, (CAM_DEPTH >= 48) ? 16 : 32), 1'b0);
  endfunction

  function automatic void test_fix_lap_many_fills_b();
    lap_many_round("B: case A with fills into sets 8 to 23 every 30 cycles", 1'b1);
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
      if (plan_name == "fix_late_two_itags_inflight") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_late_two_itags_inflight();
        plan_made = 1'b1;
      end
      if (plan_name == "fix_window_slot_order") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_window_slot_order();
        plan_made = 1'b1;
      end
      if (plan_name == "fix_refused_fill_once") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_refused_fill_once();
        plan_made = 1'b1;
      end
      if (plan_name == "fix_lap_many_late_a") begin
        error_limit = 10000;
        watchdog_ns = 1.0e6;
        test_fix_lap_many_late_a();
        plan_made = 1'b1;
      end
      if (plan_name == "fix_lap_many_fills_b") begin
        error_limit = 10000;
        watchdog_ns = 1.0e6;
        test_fix_lap_many_fills_b();
        plan_made = 1'b1;
      end
    end
  end
