// ============================================================================
// ats_seed_cases.svh : directed cases of reads across a HASH_SEED write
// ============================================================================

  // ==========================================================================
  // Expected records
  // ==========================================================================
  localparam int SEED_OPEN       = 0;
  localparam int SEED_CHECK      = 1;
  localparam int SEED_MARK_WRITE = 2;
  localparam int SEED_MARK_CLOSE = 3;
  localparam int SEED_MARK_EARLY = 4;
  // how many E_ORDER records a read may have
  localparam int SEED_NONE       = 0;
  localparam int SEED_ONE        = 1;
  localparam int SEED_AT_MOST    = 2;
  // Records of a write or a completion must leave within this many cycles.
  localparam int SEED_WINDOW     = 100;

  typedef struct {
    string       name;
    string       what;
    logic [9:0]  tag;
    int          wanted;
    logic [63:0] record;
    logic [63:0] care;
    int          mark;
    int          span;
    int          round;
  } seed_order_t;

  typedef struct {
    logic [63:0] record;
    longint      cycle;
  } seed_seen_t;

  seed_order_t seed_orders [$];
  seed_seen_t  seed_records [$];
  bit          seed_open = 1'b0;
  longint      seed_marks [5];
  int          seed_failures = 0;
  // expectations are planned ahead and checked round by round
  int          seed_rounds_planned = 0;
  int          seed_rounds_checked = 0;

  always @(posedge clk_mem)
    if (seed_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
        ev_data[63:60] == E_ORDER && ev_data[52:37] == DEVICE_ID)
      seed_records.push_back('{record: ev_data, cycle: cycle});

  function automatic logic [63:0] seed_record(bit late, int itag, bit seed, logic [9:0] tag,
                                             logic [8:0] entry);
    logic [63:0] record;
    record = '0;
    record[63:60] = E_ORDER;
    record[59]    = late;
    record[58:54] = 5'(itag);
    record[53]    = seed;
    record[52:37] = DEVICE_ID;
    record[36:27] = tag;
    record[26:18] = entry;
    return record;
  endfunction

  function automatic logic [8:0] small_entry(int set);
    return {7'(set), 2'd0};
  endfunction

  // seed: 0 or 1, or -1 where the rule leaves the bit open; itag -1 leaves the ITag open
  function automatic void seed_expect(string name, string what, logic [9:0] tag, int wanted,
                                      bit late = 1'b0, int itag = 0, logic [8:0] entry = '0,
                                      int mark = SEED_MARK_WRITE, int seed = 1,
                                      int span = SEED_WINDOW);
    seed_order_t item;
    item.name   = name;
    item.what   = what;
    item.tag    = tag;
    item.wanted = wanted;
    item.record = seed_record(late, (itag < 0) ? 0 : itag, seed == 1, tag, entry);
    item.care   = '1;
    if (itag < 0) item.care[58:54] = '0;
    if (seed < 0) item.care[53] = 1'b0;
    item.mark   = mark;
    item.span   = span;
    item.round  = seed_rounds_planned;
    seed_orders.push_back(item);
  endfunction

  function automatic void seed_round_check();
    act(A_SEED, SEED_CHECK);
    seed_rounds_planned++;
  endfunction

  function automatic void seed_fail(string name, string message);
    seed_failures++;
    fail($sformatf("case %s: %s", name, message));
  endfunction

  function automatic string seed_expected(seed_order_t item);
    if (item.wanted == SEED_NONE)
      return $sformatf("no E_ORDER for tag %03h", item.tag);
    return $sformatf("%sE_ORDER %016h care %016h (late %0d, ITag %s, seed %s, tag %03h) in cycles %0d to %0d",
                     (item.wanted == SEED_AT_MOST) ? "at most one " : "", item.record, item.care,
                     item.record[59], item.care[58] ? $sformatf("%0d", item.record[58:54]) : "any",
                     item.care[53] ? $sformatf("%0d", item.record[53]) : "any", item.tag,
                     seed_marks[item.mark], seed_marks[item.mark] + item.span);
  endfunction

  function automatic void seed_check();
    seed_order_t round [$];
    round = seed_orders.find(item) with (item.round == seed_rounds_checked);
    foreach (round[i]) begin
      seed_order_t item;
      seed_seen_t  found [$];
      string       seen;
      item  = round[i];
      found = seed_records.find(record) with (record.record[36:27] == item.tag);
      seen  = "";
      foreach (found[j])
        seen = {seen, $sformatf(" %016h (late %0d, ITag %0d, seed %0d) at cycle %0d", found[j].record,
                                found[j].record[59], found[j].record[58:54], found[j].record[53],
                                found[j].cycle)};
      if (found.size() == 0 && item.wanted == SEED_ONE)
        seed_fail(item.name, $sformatf("%s: expected %s, seen none", item.what, seed_expected(item)));
      else if (found.size() > 0 && (item.wanted == SEED_NONE || found.size() > 1 ||
               (found[0].record & item.care) != (item.record & item.care) ||
               found[0].cycle < seed_marks[item.mark] ||
               found[0].cycle > seed_marks[item.mark] + item.span))
        seed_fail(item.name, $sformatf("%s: expected %s, seen%s", item.what, seed_expected(item), seen));
    end
    foreach (seed_records[j]) begin
      seed_order_t named [$];
      named = round.find(item) with (item.tag == seed_records[j].record[36:27]);
      if (named.size() == 0)
        seed_fail("round", $sformatf("E_ORDER %016h at cycle %0d names no read of the round",
                                     seed_records[j].record, seed_records[j].cycle));
    end
    seed_records.delete();
    seed_open = 1'b0;
    seed_rounds_checked++;
  endfunction

  task automatic seed_action(int what);
    case (what)
      SEED_OPEN: begin
        seed_records.delete();
        seed_open = 1'b1;
      end
      SEED_CHECK:      seed_check();
      SEED_MARK_WRITE: seed_marks[SEED_MARK_WRITE] = cycle + 1;
      SEED_MARK_CLOSE: seed_marks[SEED_MARK_CLOSE] = cycle + 1;
      SEED_MARK_EARLY: seed_marks[SEED_MARK_EARLY] = cycle + 1;
      default:         fail($sformatf("unknown seed action %0d", what));
    endcase
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Each round starts from a core reset, so that the tables are empty, the
  // large table fills from entry 0 and the invalidation pass stands at row 0.
  // The 4 KiB pages sit in sets 100, 110 and 120 (index rows 200, 220 and
  // 240), which the pass cannot reach within 400 cycles of its start.
  localparam logic [35:0] SEED_LARGE_COVERED = 36'h0_7C80_0000;
  localparam logic [35:0] SEED_LARGE_ASIDE   = 36'h0_7CC0_0000;
  localparam logic [31:0] SEED_LARGE_BASE    = 32'h0009_8000;
  localparam logic [31:0] SEED_ASIDE_BASE    = 32'h000A_0000;
  localparam logic [35:0] SEED_COVERED       = 36'h0_7C80_0010;
  localparam logic [35:0] SEED_COVERED_DONE  = 36'h0_7C80_0011;
  localparam logic [35:0] SEED_UNCOVERED     = 36'h0_7CA0_0000;
  localparam logic [35:0] SEED_FRESH         = 36'h0_7CE0_0000;
  localparam int          SEED_SET_COVERED   = 100;
  localparam int          SEED_SET_UNCOVERED = 110;
  localparam int          SEED_SET_DONE      = 120;
  localparam int          SEED_SET_FRESH     = 90;

  // The loss count of a reset may be off by up to four, so that slack holds
  // only until the checkpoint after the clearing pass.
  function automatic void seed_reset();
    act(A_CHECKPOINT, 0);
    act(A_SLACK, 4);
    act(A_CORE_RESET, 0);
    wait_cycles(4);
    act(A_CORE_RESET, 1);
    wait_cycles(CLEAR_DONE + 16);
    act(A_CHECKPOINT, 0);
  endfunction

  function automatic void seed_large(string name, logic [9:0] tag, logic [35:0] ubase, logic [31:0] tbase);
    demand(name, 0, hdr_trans_req(tag, ubase + 36'h37), only(V_PASS), "large translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(tag, tbase | 32'h0000_00FF, 1'b1), only(V_PASS), "large translation completion");
    next();
    wait_cycles(FILL_APART);
  endfunction

  // Four reads held in the checker: a 4 KiB and a 2 MiB translation that the
  // invalidation covers, and one of each that it does not.
  function automatic void seed_reads(string name, int round, logic [9:0] base, bit done_read);
    seed_large(name, base + 10'h10, SEED_LARGE_COVERED, SEED_LARGE_BASE);
    seed_large(name, base + 10'h11, SEED_LARGE_ASIDE, SEED_ASIDE_BASE);
    map_apart(name, base + 10'h12, test_page(SEED_SET_COVERED, 40 + round), SEED_COVERED);
    map_apart(name, base + 10'h13, test_page(SEED_SET_UNCOVERED, 40 + round), SEED_UNCOVERED);
    if (done_read)
      map_apart(name, base + 10'h14, test_page(SEED_SET_DONE, 40 + round), SEED_COVERED_DONE);
    wait_cycles(FILL_SETTLE);

    act(A_SEED, SEED_OPEN);
    demand(name, 0, read_of(base, test_page(SEED_SET_COVERED, 40 + round)), only(V_PASS), "covered 4 KiB read");
    demand(name, 1, read_of(base + 10'd1, test_page(SEED_SET_UNCOVERED, 40 + round)), only(V_PASS),
           "uncovered 4 KiB read");
    demand(name, 2, read_of(base + 10'd2, SEED_LARGE_BASE + 32'h10), only(V_PASS), "covered 2 MiB read");
    demand(name, 3, read_of(base + 10'd3, SEED_ASIDE_BASE + 32'h10), only(V_PASS), "uncovered 2 MiB read");
    next();
    if (done_read) begin
      demand(name, 0, read_of(base + 10'd4, test_page(SEED_SET_DONE, 40 + round)), only(V_PASS),
             "covered 4 KiB read that completes before the write");
      next();
    end
    wait_cycles(8);
  endfunction

  function automatic void seed_completions(logic [9:0] base, int count);
    for (int i = 0; i < count; i += 2) begin
      put(4, hdr_read_cpl(base + 10'(i)));
      if (i + 1 < count) put(5, hdr_read_cpl(base + 10'(i + 1)));
      next();
    end
  endfunction

  // ==========================================================================
  // Case a: an early completion, then a seed write before the pass arrives
  // ==========================================================================
  // ITag X covers the 4 KiB page of set 100, one page of set 120 and a page
  // inside the covered 2 MiB translation. It completes 12 cycles after its
  // request, while the pass is near row 6, and the write follows after the
  // given number of cycles (0: in the completion's cycle, in a higher slot).
  // With replace set, the uncovered 4 KiB read is replaced by a new read of
  // its tag two cycles after the completion, on a page of set 0 (row 0) that
  // no ITag covers. The pass has passed row 0 by then, so the new read gets
  // V_PASS, where a hit ahead of the pass would get V_UNRESOLVED.
  function automatic void seed_early_round(string name, int round, int gap, bit replace = 1'b0);
    logic [9:0] base;
    int         itag;
    bit         done_read;
    longint     request;
    base      = 10'h300 + 10'(32 * round);
    itag      = 4 + round;
    done_read = (gap > 1);
    seed_reset();
    if (replace)
      map_apart(name, base + 10'h15, test_page(0, 40 + round), SEED_FRESH);
    seed_reads(name, round, base, done_read);

    demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS), "ITag X over the covered pages");
    next();
    request = plan_cycle;
    wait_until(request + 11);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "early completion of ITag X");
    if (gap == 0) begin
      act(A_SEED, SEED_MARK_WRITE);
      put(1, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    end
    next();
    if (done_read) begin
      put(4, hdr_read_cpl(base + 10'd4));
      next();
    end
    if (replace) begin
      demand(name, 1, read_of(base + 10'd1, test_page(0, 40 + round)), only(V_PASS),
             "new read replacing the uncovered 4 KiB read");
      next();
    end
    if (gap > 0) begin
      wait_until(request + 11 + gap);
      act(A_SEED, SEED_MARK_WRITE);
      put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
      next();
    end
    wait_cycles(CLEAR_DONE + 40);
    seed_completions(base, 4);

    if (gap == 0) begin
      // The completion of the write's own cycle counts as not complete, so every held 4 KiB read
      // takes ITag X at the write and is reported with late = 0 as X closes, covered or not.
      seed_expect(name, "covered 4 KiB read, completion in the write's cycle", base, 1'b1, 1'b0, itag,
                  small_entry(SEED_SET_COVERED));
      seed_expect(name, "uncovered 4 KiB read, completion in the write's cycle", base + 10'd1, 1'b1, 1'b0, itag,
                  small_entry(SEED_SET_UNCOVERED));
    end else begin
      // Rule A: the pass had not reached rows 200 and 220 at the early completion, so both held
      // 4 KiB reads are reported at the write with late = 1 and ITag X, covered or not.
      seed_expect(name, "covered 4 KiB read ahead of the pass", base, 1'b1, 1'b1, itag,
                  small_entry(SEED_SET_COVERED));
      // With replace, the replaced read is still reported (rule A), and the new read, entered after
      // the completion, takes no ITag at the write because X is complete, so the tag has one record.
      seed_expect(name, replace ? "uncovered 4 KiB read replaced before the write"
                                : "uncovered 4 KiB read ahead of the pass", base + 10'd1, 1'b1, 1'b1, itag,
                  small_entry(SEED_SET_UNCOVERED));
    end
    if (done_read)
      // Rule A holds for a read that completed after the early completion and before the write.
      seed_expect(name, "covered 4 KiB read completed before the write", base + 10'd4, 1'b1, 1'b1, itag,
                  small_entry(SEED_SET_DONE));
    // A large read is marked at the request, so it is reported with late = 0 at the completion. The
    // seed bit is set for a completion in the write's cycle, which counts as after the write, and
    // open for one in the two cycles before it.
    seed_expect(name, "covered 2 MiB read", base + 10'd2, 1'b1, 1'b0, itag, 9'd0, SEED_MARK_CLOSE,
                (gap == 0) ? 1 : (gap <= 2) ? -1 : 0);
    // X completes before the write, so rule B does not reach the uncovered large read. A completion
    // in a lower slot of the write's own cycle counts as not complete at the write, but the rule
    // does not say whether it is later than the write, so there the record is allowed, not owed.
    if (gap == 0)
      seed_expect(name, "uncovered 2 MiB read, completion in the write's cycle", base + 10'd3, SEED_AT_MOST,
                  1'b0, itag, 9'd1, SEED_MARK_CLOSE);
    else
      seed_expect(name, "uncovered 2 MiB read", base + 10'd3, SEED_NONE);
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // Case b: reads held across a seed write, then a new invalidation
  // ==========================================================================
  // The four reads and a fifth on the covered 4 KiB page, sent in the write's
  // own cycle, are held across the write. ITag Y, over the covered pages, is
  // requested the given number of cycles after the write and completes after
  // the given gap. A read entered after the write on a fresh translation
  // outside Y stays unreported.
  function automatic void seed_held_round(string name, int round, int delay, int gap);
    logic [9:0]  base;
    int          itag;
    longint      write;
    logic [31:0] fresh;
    base  = 10'h300 + 10'(32 * round);
    itag  = 4 + round;
    fresh = test_page(SEED_SET_FRESH, 40 + round);
    seed_reset();
    seed_reads(name, round, base, 1'b0);

    act(A_SEED, SEED_MARK_WRITE);
    demand(name, 0, read_of(base + 10'd5, test_page(SEED_SET_COVERED, 40 + round)), only(V_PASS),
           "covered 4 KiB read in the write's cycle");
    put(2, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    write = plan_cycle;

    if (delay == CLEAR_DONE) begin
      wait_until(write + delay - 1);
      demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS),
             "ITag Y in the first accepted cycle after the write");
      next();
    end
    wait_until(write + CLEAR_DONE + 1);
    demand(name, 0, hdr_trans_req(base + 10'h16, SEED_FRESH), only(V_PASS), "fresh translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(base + 10'h16, fresh), only(V_PASS), "fresh translation completion");
    next();
    wait_cycles(FILL_SETTLE + 2);
    demand(name, 0, read_of(base + 10'd6, fresh), only(V_PASS), "read entered after the write");
    next();

    if (delay != CLEAR_DONE) begin
      wait_until(write + delay - 1);
      demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS), "ITag Y after the write");
      next();
    end
    wait_cycles(gap - 1);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "completion of ITag Y");
    next();
    wait_cycles(40);
    seed_completions(base, 7);

    // Rule B: every read held at the write is reported once as Y closes, covered or not, on either
    // table, with late = 0, seed = 1 and ITag Y, however soon after its request Y completes.
    seed_expect(name, "covered 4 KiB read held across the write", base, SEED_ONE, 1'b0, itag,
                small_entry(SEED_SET_COVERED), SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 4 KiB read held across the write", base + 10'd1, SEED_ONE, 1'b0, itag,
                small_entry(SEED_SET_UNCOVERED), SEED_MARK_CLOSE);
    seed_expect(name, "covered 2 MiB read held across the write", base + 10'd2, SEED_ONE, 1'b0, itag,
                9'd0, SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 2 MiB read held across the write", base + 10'd3, SEED_ONE, 1'b0, itag,
                9'd1, SEED_MARK_CLOSE);
    seed_expect(name, "covered 4 KiB read of the write's cycle", base + 10'd5, SEED_ONE, 1'b0, itag,
                small_entry(SEED_SET_COVERED), SEED_MARK_CLOSE);
    // The read entered after the write is judged as any other, and Y does not cover it.
    seed_expect(name, "uncovered read entered after the write", base + 10'd6, 1'b0);
    wait_cycles(MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // Two early completions at one write
  // ==========================================================================
  // ITag X1 covers the pages of set 100, ITag X2 the page of set 110. Both
  // complete early, two cycles apart, and the write follows four cycles later.
  function automatic void seed_two_early_round(string name, int round);
    logic [9:0] base;
    int         first;
    int         second;
    longint     request;
    base   = 10'h300 + 10'(32 * round);
    first  = 4 + round;
    second = 20 + round;
    seed_reset();
    seed_reads(name, round, base, 1'b0);

    demand(name, 4, hdr_inv_req(5'(first), SEED_COVERED, 1'b1), only(V_PASS), "ITag X1 over set 100");
    next();
    request = plan_cycle;
    demand(name, 4, hdr_inv_req(5'(second), SEED_UNCOVERED, 1'b1), only(V_PASS), "ITag X2 over set 110");
    next();
    wait_until(request + 11);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << first), only(V_PASS), "early completion of ITag X1");
    next();
    wait_cycles(1);
    demand(name, 0, hdr_inv_cpl(32'h1 << second), only(V_PASS), "early completion of ITag X2");
    next();
    wait_cycles(3);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    wait_cycles(CLEAR_DONE + 40);
    seed_completions(base, 4);

    // Rule A: each 4 KiB read waits for the pass of both, so it gets one record at the write with
    // late = 1 and the ITag of X1 or X2 (order free), the second completion adding none.
    seed_expect(name, "4 KiB read covered by X1", base, SEED_ONE, 1'b1, -1, small_entry(SEED_SET_COVERED));
    seed_expect(name, "4 KiB read covered by X2", base + 10'd1, SEED_ONE, 1'b1, -1,
                small_entry(SEED_SET_UNCOVERED));
    // The large read is marked by X1 at the request and reported at X1's completion, before the write.
    seed_expect(name, "2 MiB read covered by X1", base + 10'd2, SEED_ONE, 1'b0, first, 9'd0,
                SEED_MARK_CLOSE, 0);
    // A large read that neither covers is not concerned by rule A.
    seed_expect(name, "2 MiB read covered by neither", base + 10'd3, SEED_NONE);
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // A second write while reads of the first are still held
  // ==========================================================================
  // Right after write 1 a read F is entered on a fresh translation that no
  // ITag covers. ITag Y is requested and completes, and once Y's lap is
  // surely over ITag Z is requested, write 2 follows while Z is marking, and
  // Z completes after write 2.
  function automatic void seed_second_write_round(string name, int round);
    logic [9:0]  base;
    int          first;
    int          second;
    longint      write;
    longint      request;
    logic [31:0] fresh;
    base   = 10'h300 + 10'(32 * round);
    first  = 4 + round;
    second = 20 + round;
    fresh  = test_page(SEED_SET_FRESH, 40 + round);
    seed_reset();
    seed_reads(name, round, base, 1'b0);

    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    write = plan_cycle;
    wait_until(write + CLEAR_DONE + 1);
    demand(name, 0, hdr_trans_req(base + 10'h16, SEED_FRESH), only(V_PASS), "fresh translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(base + 10'h16, fresh), only(V_PASS), "fresh translation completion");
    next();
    wait_cycles(FILL_SETTLE + 2);
    demand(name, 0, read_of(base + 10'd6, fresh), only(V_PASS), "read F entered after write 1");
    next();
    wait_until(write + 320);
    demand(name, 4, hdr_inv_req(5'(first), SEED_COVERED, 1'b1), only(V_PASS), "ITag Y after write 1");
    next();
    request = plan_cycle;
    wait_cycles(19);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << first), only(V_PASS), "completion of ITag Y");
    next();
    wait_cycles(SEED_WINDOW + 10);

    // Rule B for write 1: Y is the only closing completion, so every held read is reported once
    // with ITag Y.
    seed_expect(name, "covered 4 KiB read, ITag Y", base, SEED_ONE, 1'b0, first,
                small_entry(SEED_SET_COVERED), SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 4 KiB read, ITag Y", base + 10'd1, SEED_ONE, 1'b0, first,
                small_entry(SEED_SET_UNCOVERED), SEED_MARK_CLOSE);
    seed_expect(name, "covered 2 MiB read, ITag Y", base + 10'd2, SEED_ONE, 1'b0, first, 9'd0,
                SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 2 MiB read, ITag Y", base + 10'd3, SEED_ONE, 1'b0, first, 9'd1,
                SEED_MARK_CLOSE);
    // F was entered after write 1, so it is not held, and Y does not cover it.
    seed_expect(name, "read F, uncovered, entered after write 1", base + 10'd6, SEED_NONE);
    seed_round_check();

    // Y's lap is over before write 2, so the pass has visited F's row and rule A owes F nothing.
    act(A_SEED, SEED_OPEN);
    wait_until(request + MARK_BOUND + 8);
    demand(name, 4, hdr_inv_req(5'(second), SEED_COVERED, 1'b1), only(V_PASS), "ITag Z before write 2");
    next();
    wait_cycles(19);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h60 + 8'(round), 32'h0));
    next();
    write = plan_cycle;
    wait_until(write + 300);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << second), only(V_PASS), "completion of ITag Z after write 2");
    next();
    wait_cycles(40);
    seed_completions(base, 4);
    put(4, hdr_read_cpl(base + 10'd6));
    next();

    // Rule B: Z closes after write 2, so every read held since write 1 is reported once with ITag Z.
    seed_expect(name, "covered 4 KiB read, ITag Z", base, SEED_ONE, 1'b0, second,
                small_entry(SEED_SET_COVERED), SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 4 KiB read, ITag Z", base + 10'd1, SEED_ONE, 1'b0, second,
                small_entry(SEED_SET_UNCOVERED), SEED_MARK_CLOSE);
    seed_expect(name, "covered 2 MiB read, ITag Z", base + 10'd2, SEED_ONE, 1'b0, second, 9'd0,
                SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 2 MiB read, ITag Z", base + 10'd3, SEED_ONE, 1'b0, second, 9'd1,
                SEED_MARK_CLOSE);
    // F is held at write 2, so rule B reports it at Z's completion too, and it carries Z, which was
    // still marking at write 2.
    seed_expect(name, "read F, uncovered, held at write 2", base + 10'd6, SEED_ONE, 1'b0, second,
                small_entry(SEED_SET_FRESH), SEED_MARK_CLOSE);
    wait_cycles(MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // A read that carried the ITag at the early completion
  // ==========================================================================
  // The pass starts at row 0 after the reset, so it has marked the covered
  // page of set 0 (row 0) when ITag X completes 40 cycles after its request.
  // A translated write to that page right after the completion shows it:
  // V_STALE, not V_UNRESOLVED. The covered page of set 100 is still ahead.
  function automatic void seed_carried_round(string name, int round);
    logic [9:0]  base;
    int          itag;
    longint      request;
    logic [31:0] marked;
    logic [31:0] ahead;
    base   = 10'h300 + 10'(32 * round);
    itag   = 4 + round % 16;
    marked = test_page(0, 40 + round);
    ahead  = test_page(SEED_SET_COVERED, 40 + round);
    seed_reset();
    map_apart(name, base + 10'h10, marked, SEED_COVERED_DONE);
    map_apart(name, base + 10'h11, ahead, SEED_COVERED);
    wait_cycles(FILL_SETTLE);
    act(A_SEED, SEED_OPEN);
    demand(name, 0, read_of(base, marked), only(V_PASS), "covered read on row 0");
    demand(name, 1, read_of(base + 10'd1, ahead), only(V_PASS), "covered read on row 200");
    next();
    wait_cycles(8);

    demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS), "ITag X over both pages");
    next();
    request = plan_cycle;
    wait_until(request + 39);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "early completion of ITag X");
    next();
    demand(name, 0, write_of(marked), only(V_STALE), "write to the page of row 0, marked by the pass");
    next();
    wait_cycles(8);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    wait_cycles(CLEAR_DONE + 40);
    seed_completions(base, 2);

    // It carried the ITag at the completion, so it is reported then, with late = 0 and seed = 0,
    // and not again at the write.
    seed_expect(name, "read that carried ITag X", base, SEED_ONE, 1'b0, itag, small_entry(0), SEED_MARK_CLOSE, 0);
    // Rule A: still ahead of the pass at the write.
    seed_expect(name, "read ahead of the pass", base + 10'd1, SEED_ONE, 1'b1, itag,
                small_entry(SEED_SET_COVERED));
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // The write around the end of an early completion's lap
  // ==========================================================================
  // Ways 0, 1 and 2 of set 127 lie on rows 254, 254 and 255, the last rows
  // of the lap that starts at row 0 after the reset. ITag X covers ways 0 and
  // 2 and completes 20 cycles after its request. The write comes the given
  // number of cycles after the request. With no fills the pass takes one
  // two-cycle frame a row, so the lap ends some 512 cycles after the request,
  // and the sweep puts the write a few cycles before, at and after that end.
  localparam int SEED_SET_LAST = 127;
  localparam int LAP_FIRST     = 508;
  localparam int LAP_LAST      = 524;
  localparam int LAP_STEP      = 1;

  function automatic void seed_lap_round(string name, int round, int offset);
    logic [9:0]  base;
    int          itag;
    longint      request;
    logic [31:0] pages [3];
    base = 10'h300 + 10'(32 * round);
    itag = 4 + round % 16;
    foreach (pages[i]) pages[i] = test_page(SEED_SET_LAST, 40 + 3 * round + i);
    seed_reset();
    map_apart(name, base + 10'h10, pages[0], SEED_COVERED);
    map_apart(name, base + 10'h11, pages[1], SEED_UNCOVERED);
    map_apart(name, base + 10'h12, pages[2], SEED_COVERED_DONE);
    wait_cycles(FILL_SETTLE);
    act(A_SEED, SEED_OPEN);
    demand(name, 0, read_of(base, pages[0]), only(V_PASS), "covered read on row 254");
    demand(name, 1, read_of(base + 10'd1, pages[1]), only(V_PASS), "uncovered read on row 254");
    demand(name, 2, read_of(base + 10'd2, pages[2]), only(V_PASS), "covered read on row 255");
    next();
    wait_cycles(8);

    demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS), "ITag X over ways 0 and 2");
    next();
    request = plan_cycle;
    wait_until(request + 19);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "early completion of ITag X");
    next();
    wait_until(request + offset - 1);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    wait_cycles(CLEAR_DONE + 40);
    seed_completions(base, 3);

    // A covered read owes a late report after the early completion: the pass makes it if it
    // reaches the row before the write (seed = 0), rule A at the write otherwise (seed = 1).
    // Either way exactly one record with late = 1 and ITag X, never none.
    seed_expect(name, "covered read on row 254", base, SEED_ONE, 1'b1, itag, {7'(SEED_SET_LAST), 2'd0},
                SEED_MARK_CLOSE, -1, offset - 20 + SEED_WINDOW);
    seed_expect(name, "covered read on row 255", base + 10'd2, SEED_ONE, 1'b1, itag, {7'(SEED_SET_LAST), 2'd2},
                SEED_MARK_CLOSE, -1, offset - 20 + SEED_WINDOW);
    // Rule A reports the uncovered read only if the pass has not reached its row by the write.
    seed_expect(name, "uncovered read on row 254", base + 10'd1, SEED_AT_MOST, 1'b1, itag,
                {7'(SEED_SET_LAST), 2'd1}, SEED_MARK_WRITE, 1);
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  // ==========================================================================
  // An invalidation requested before the write that covers no held read
  // ==========================================================================
  // A 4 KiB read of set 110 and a read on the aside 2 MiB translation are
  // held at the write. ITag W, over a page that nothing maps, is requested
  // 50 cycles before the write and completes 300 cycles after it.
  function automatic void seed_before_round(string name, int round);
    logic [9:0]  base;
    int          itag;
    longint      request;
    longint      write;
    logic [31:0] page;
    base = 10'h300 + 10'(32 * round);
    itag = 4 + round % 16;
    page = test_page(SEED_SET_UNCOVERED, 40 + round);
    seed_reset();
    seed_large(name, base + 10'h11, SEED_LARGE_ASIDE, SEED_ASIDE_BASE);
    map_apart(name, base + 10'h13, page, SEED_UNCOVERED);
    wait_cycles(FILL_SETTLE);
    act(A_SEED, SEED_OPEN);
    demand(name, 0, read_of(base, page), only(V_PASS), "uncovered 4 KiB read");
    demand(name, 1, read_of(base + 10'd1, SEED_ASIDE_BASE + 32'h10), only(V_PASS), "uncovered 2 MiB read");
    next();
    wait_cycles(8);

    demand(name, 4, hdr_inv_req(5'(itag), SEED_FRESH, 1'b1), only(V_PASS), "ITag W over no translation");
    next();
    request = plan_cycle;
    wait_until(request + 49);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    write = plan_cycle;
    wait_until(write + 299);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "completion of ITag W after the write");
    next();
    wait_cycles(40);
    seed_completions(base, 2);

    // Rule B: both reads are held at the write and W's completion closes an ITag after it, so each
    // is reported once with late = 0, seed = 1 and ITag W, although W was requested before the
    // write and covers neither.
    seed_expect(name, "uncovered 4 KiB read", base, SEED_ONE, 1'b0, itag, small_entry(SEED_SET_UNCOVERED),
                SEED_MARK_CLOSE);
    seed_expect(name, "uncovered 2 MiB read", base + 10'd1, SEED_ONE, 1'b0, itag, 9'd0, SEED_MARK_CLOSE);
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  function automatic void test_seed_write();
    // every failing check is reported, not only the first twenty
    error_limit = 400;
    seed_early_round("a", 0, 4);
    seed_early_round("a, write in the completion's cycle", 1, 0);
    seed_early_round("a, write in the cycle after the completion", 2, 1);
    seed_held_round("b", 3, 300, 20);
    seed_held_round("b, request in the first accepted cycle", 4, CLEAR_DONE, 20);
    seed_two_early_round("a, two early completions", 5);
    seed_second_write_round("b, second write", 6);
    seed_early_round("a, read replaced before the write", 7, 4, 1'b1);
    seed_carried_round("a, read that carried the ITag", 8);
    seed_before_round("b, request 50 cycles before the write", 26);
    for (int offset = LAP_FIRST; offset <= LAP_LAST; offset += LAP_STEP)
      seed_lap_round($sformatf("a, write %0d cycles after the request", offset), 9 + (offset - LAP_FIRST) / LAP_STEP,
                     offset);
  endfunction

  function automatic void test_seed_lap();
    error_limit = 400;
    for (int offset = LAP_FIRST; offset <= LAP_LAST; offset += LAP_STEP)
      seed_lap_round($sformatf("a, write %0d cycles after the request", offset), 9 + (offset - LAP_FIRST) / LAP_STEP,
                     offset);
  endfunction

  // ==========================================================================
  // Reads that the pass has already passed at the early completion
  // ==========================================================================
  // ITag X completes 100 cycles after its request, when the pass is past
  // rows 10 and 12 (sets 5 and 6) and still short of row 240 (set 120).
  // The outcome of row 10 rests on the pass speed of the design (two to four
  // cycles a row), not on the interface, so the case is not in the bench list.
  function automatic void seed_behind_round(string name, int round);
    logic [9:0] base;
    int         itag;
    longint     request;
    base = 10'h300 + 10'(32 * round);
    itag = 4 + round % 16;
    seed_reset();
    map_apart(name, base + 10'h10, test_page(5, 40 + round), SEED_COVERED);
    map_apart(name, base + 10'h11, test_page(6, 40 + round), SEED_UNCOVERED);
    map_apart(name, base + 10'h12, test_page(SEED_SET_DONE, 40 + round), SEED_COVERED_DONE);
    wait_cycles(FILL_SETTLE);
    act(A_SEED, SEED_OPEN);
    demand(name, 0, read_of(base, test_page(5, 40 + round)), only(V_PASS), "covered read on row 10");
    demand(name, 1, read_of(base + 10'd1, test_page(6, 40 + round)), only(V_PASS), "uncovered read on row 12");
    demand(name, 2, read_of(base + 10'd2, test_page(SEED_SET_DONE, 40 + round)), only(V_PASS),
           "covered read on row 240");
    next();
    wait_cycles(8);
    demand(name, 4, hdr_inv_req(5'(itag), SEED_COVERED, 1'b1), only(V_PASS), "ITag X over the covered pages");
    next();
    request = plan_cycle;
    wait_until(request + 99);
    act(A_SEED, SEED_MARK_CLOSE);
    demand(name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "completion of ITag X after the pass passed row 12");
    next();
    wait_cycles(3);
    act(A_SEED, SEED_MARK_WRITE);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h50 + 8'(round), 32'h0));
    next();
    wait_cycles(CLEAR_DONE + 40);
    seed_completions(base, 3);

    // Marked before the completion, so reported then with late = 0 and seed = 0, and owed nothing
    // at the write.
    seed_expect(name, "covered read on row 10", base, 1'b1, 1'b0, itag, small_entry(5), SEED_MARK_CLOSE, 0);
    // Rule A: held at the early completion and its row not reached since, so reported at the
    // write with late = 1, although the pass had passed the row before the completion.
    seed_expect(name, "uncovered read on row 12", base + 10'd1, 1'b1, 1'b1, itag, small_entry(6));
    // Rule A: still ahead of the pass at the write.
    seed_expect(name, "covered read on row 240", base + 10'd2, 1'b1, 1'b1, itag, small_entry(SEED_SET_DONE));
    wait_until(request + MARK_BOUND + 64);
    seed_round_check();
  endfunction

  function automatic void test_seed_behind();
    error_limit = 400;
    seed_behind_round("a, rows behind the pass", 10);
  endfunction

  // Completions soon after their request report every held read too.
  function automatic void test_seed_limit();
    error_limit = 400;
    seed_held_round("b, completion 1 cycle after the request", 5, 300, 1);
    seed_held_round("b, completion 3 cycles after the request", 6, 300, 3);
    seed_held_round("b, completion 5 cycles after the request", 7, 300, 5);
    seed_held_round("b, completion 6 cycles after the request", 8, 300, 6);
    seed_held_round("b, completion 7 cycles after the request", 9, 300, 7);
  endfunction
