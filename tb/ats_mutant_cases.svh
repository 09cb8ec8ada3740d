// ============================================================================
// ats_mutant_cases.svh : FIFO reserve, shared ways and lap-end closes
// ============================================================================

  // ==========================================================================
  // Records of a case
  // ==========================================================================
  localparam int MUTANT_OPEN    = 0;
  localparam int MUTANT_RESERVE = 1;

  logic [63:0] mutant_records [$];
  bit          mutant_open = 1'b0;

  always @(posedge clk_mem)
    if (mutant_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1)
      mutant_records.push_back(ev_data);

  task automatic mutant_action(int what);
    case (what)
      MUTANT_OPEN: begin
        mutant_records.delete();
        mutant_open = 1'b1;
      end
      MUTANT_RESERVE: reserve_check();
      default:        fail($sformatf("unknown mutant case action %0d", what));
    endcase
  endtask

  // ==========================================================================
  // fifo_reserve: other records never take the last four entries
  // ==========================================================================
  // With ev_ready low, RESERVE_FLOOD violations one a cycle fill the FIFO to
  // 124 records and the queue in front of it to 16. The rest are counted.
  // Two bursts of twelve FILTER_ID reads then come 24 cycles apart. The
  // first four answers take the reserved entries, one waits in front of the
  // FIFO and 16 in the answer queue, so the last three of the second burst
  // are counted too.
  localparam int          RESERVE_FLOOD   = 200;
  localparam int          RESERVE_KEPT    = 124 + 16;
  localparam int          RESERVE_BURST   = 12;
  localparam int          RESERVE_ANSWERS = 21;
  localparam logic [31:0] RESERVE_PAGES   = 32'h0050_0000;

  function automatic void reserve_check();
    int          violations;
    int          answers;
    int          lost;
    int          others;
    logic [26:0] key;
    violations = 0;
    answers    = 0;
    lost       = 0;
    others     = 0;
    foreach (mutant_records[i]) begin
      logic [63:0] record;
      record = mutant_records[i];
      case (record[63:60])
        E_VIOLATION: begin
          key = 27'(RESERVE_PAGES + 32'(violations));
          if (record[26:0] != key)
            fail($sformatf("case fifo_reserve: E_VIOLATION %016h, expected address field %07h",
                           record, key));
          violations++;
        end
        E_CONFIG_ANSWER: begin
          if (record[59:52] != R_FILTER_ID || record[51:44] != 8'(answers))
            fail($sformatf("case fifo_reserve: E_CONFIG_ANSWER %016h, expected the answer of sequence %0d",
                           record, answers));
          answers++;
        end
        E_LOST:  lost += int'(record[31:0]);
        default: others++;
      endcase
    end
    $display("MUTANT fifo_reserve: violations %0d, answers %0d, lost %0d, others %0d",
             violations, answers, lost, others);
    if (violations != RESERVE_KEPT)
      fail($sformatf("case fifo_reserve: %0d E_VIOLATION records delivered, expected %0d",
                     violations, RESERVE_KEPT));
    if (answers != RESERVE_ANSWERS)
      fail($sformatf("case fifo_reserve: %0d E_CONFIG_ANSWER records delivered, expected %0d",
                     answers, RESERVE_ANSWERS));
    if (lost != RESERVE_FLOOD - RESERVE_KEPT + 2 * RESERVE_BURST - RESERVE_ANSWERS)
      fail($sformatf("case fifo_reserve: E_LOST counted %0d, expected %0d", lost,
                     RESERVE_FLOOD - RESERVE_KEPT + 2 * RESERVE_BURST - RESERVE_ANSWERS));
    if (others != 0)
      fail($sformatf("case fifo_reserve: %0d records of other codes", others));
    mutant_records.delete();
    mutant_open = 1'b0;
  endfunction

  function automatic void reserve_burst(int first);
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < SLOTS; k++)
        put(k, hdr_config(R_FILTER_ID, 1'b0, 8'(first + SLOTS * c + k)));
      next();
    end
  endfunction

  function automatic void test_fifo_reserve();
    string  name;
    longint burst;
    name = "fifo_reserve";
    seed_reset();
    act(A_STRICT, 0);
    act(A_READY, 2);
    act(A_MUTANT, MUTANT_OPEN);
    for (int i = 0; i < RESERVE_FLOOD; i++) begin
      demand(name, 0, write_of(RESERVE_PAGES + 32'(i)), only(V_NOT_TRANSLATED), "translated write, no translation");
      next();
    end
    wait_cycles(20);

    // answers into the reserved entries
    burst = plan_cycle;
    reserve_burst(0);
    wait_until(burst + 24);
    reserve_burst(RESERVE_BURST);
    wait_cycles(40);

    act(A_READY, 0);
    wait_cycles(400);
    act(A_MUTANT, MUTANT_RESERVE);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  // ==========================================================================
  // shared_ways: sharing is kept for each way of a set
  // ==========================================================================
  // The four ways of set 112 hold translations of U to U + 3. A covers all
  // four, and once it has marked them B covers U and C covers U + 2. Ways 0
  // and 2 are then shared and ways 1 and 3 pending on A alone.
  localparam int SHARED_SET = 112;

  function automatic void test_shared_ways();
    string       name;
    logic [35:0] source;
    logic [31:0] page [4];
    longint      start;
    name   = "shared_ways";
    source = 36'h0_8A00_0000;
    for (int w = 0; w < 4; w++)
      page[w] = test_page(SHARED_SET, 1 + w);
    tables_begin();
    for (int w = 0; w < tables_bound(4); w++)
      fill_page(name, 10'h0B0 + 10'(w), page[w], source + 36'(w));

    need(name, 4, inv_of(1, source | 36'h3F, 1'b1), only(V_PASS), "A over U to U + 127");
    next();
    start = plan_cycle;
    tables_at(start + MARK_BOUND);
    for (int w = 0; w < tables_bound(4); w++)
      need(name, w, write_of(page[w]), only(V_PASS), $sformatf("write to way %0d, pending on A", w));
    need(name, 4, inv_of(2, source), only(V_PASS), "B over U");
    need(name, 5, inv_of(3, source + 36'h2), only(V_PASS), "C over U + 2");
    next();
    start = plan_cycle;
    tables_at(start + MARK_BOUND);
    for (int w = 0; w < tables_bound(4); w++)
      need(name, w, write_of(page[w]), w[0] ? only(V_PASS) : only(V_UNRESOLVED),
           $sformatf("write to way %0d after the passes of B and C", w));
    next();
    wait_cycles(8);

    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "A completes");
    next();
    for (int w = 0; w < tables_bound(4); w++)
      need(name, w, write_of(page[w]), only(V_STALE), $sformatf("write to way %0d after A", w));
    next();
    wait_cycles(4);
    need(name, 1, hdr_inv_cpl(32'h0000_000C), only(V_PASS), "B and C complete");
    next();
    tables_end();
  endfunction

  // ==========================================================================
  // lap_end_close: a close as the pass ends the lap of a high number
  // ==========================================================================
  // Open invalidations in slot 5 hold numbers 60 down to 40, and a clearing
  // pass then sets the pass back to row 0 while they stay open. The covering
  // invalidation in slot 5 takes number 39, and its lap ends on way 3 of set
  // 127. Its completion sweeps across the cycle that compares that record,
  // as the probe rounds do for number 0.
  localparam int          LAP_HELD    = 21;
  localparam int          LAP_ITAG    = 10;
  localparam logic [35:0] LAP_COVERED = 36'h0_7D60_0000;
  localparam logic [35:0] LAP_ASIDE   = 36'h0_7DC0_0000;
  localparam logic [35:0] LAP_HOLD    = 36'h0_7DE0_0000;

  function automatic void lap_end_round(int round, int offset);
    probe_round_t item;
    logic [9:0]   tag;
    logic [31:0]  page;
    logic [35:0]  upage;
    logic [31:0]  held;
    int           itag;
    longint       request;
    longint       reuse;
    tag   = 10'h140 + 10'(round);
    itag  = 1 + round % 8;
    page  = test_page(127, 70 + round);
    upage = LAP_COVERED + 36'(round);
    held  = '0;
    item.name   = $sformatf("number 39 completed %0d cycles after the request", offset);
    item.offset = offset;
    item.tag    = tag;
    item.itag   = itag;
    item.entry  = {7'd127, 2'd3};
    probe_rounds.push_back(item);

    seed_reset();
    for (int i = 0; i < LAP_HELD; i++) begin
      demand(item.name, 5, hdr_inv_req(5'(LAP_ITAG + i), LAP_HOLD + 36'(16 * i)), only(V_PASS),
             "open invalidation that holds a number");
      held[LAP_ITAG + i] = 1'b1;
      next();
      next();
    end
    clear_tables();
    for (int below = 0; below < 3; below++)
      map_apart(item.name, 10'h2A0 + 10'(below), test_page(127, 40 + below), LAP_ASIDE + 36'(below));
    map_apart(item.name, 10'h210 + 10'(round), page, upage);
    wait_cycles(FILL_SETTLE);
    act(A_PROBE, PROBE_OPEN);
    demand(item.name, 0, read_of(tag, page), only(V_PASS), "covered read on the last record of the lap");
    next();
    wait_cycles(8);

    demand(item.name, 5, hdr_inv_req(5'(itag), upage), only(V_PASS), "covering invalidation, number 39");
    next();
    request = plan_cycle;
    wait_until(request + offset - 1);
    act(A_PROBE, PROBE_CLOSE);
    demand(item.name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "last completion of the covering ITag");
    next();
    act(A_PROBE, PROBE_WRITE);
    demand(item.name, 0, write_of(page), with_code(only(V_STALE), V_UNRESOLVED),
           "write to the covered page after the completion");
    next();
    wait_until(request + MARK_BOUND + 16);
    act(A_PROBE, PROBE_FIRST);

    demand(item.name, 5, hdr_inv_req(5'(itag), LAP_ASIDE + 36'h100), only(V_PASS), "reused ITag, not covering");
    next();
    reuse = plan_cycle;
    wait_until(reuse + PROBE_REUSE_GAP - 1);
    demand(item.name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "last completion of the reused ITag");
    next();
    wait_cycles(PROBE_WINDOW + 20);
    act(A_PROBE, PROBE_REUSE);
    put(4, hdr_read_cpl(tag));
    demand(item.name, 1, hdr_inv_cpl(held), only(V_PASS), "completion of the open invalidations");
    next();
    wait_cycles(16);
  endfunction

  function automatic void test_lap_end_close();
    error_limit = 400;
    watchdog_ns = 1.0e6;
    for (int offset = 512; offset <= 518; offset++)
      lap_end_round(offset - 512, offset);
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
      if (plan_name == "fifo_reserve") begin
        test_fifo_reserve();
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
      if (plan_name == "shared_ways") begin
        test_shared_ways();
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
      if (plan_name == "lap_end_close") begin
        test_lap_end_close();
        plan_made = 1'b1;
      end
    end
  end
