// ============================================================================
// ats_repair_table_cases.svh : mirror, tracker and large-table cases
// ============================================================================

  // ==========================================================================
  // Expected outcomes
  // ==========================================================================
  // Each case states the verdicts and E_ORDER records that the interface
  // gives, and a failure names the case. A verdict is also compared with the
  // reference model's mask for the same header, so that a model that would
  // refuse an outcome of the interface shows as a failure of its own.
  localparam int TABLES_BIND  = 0;
  localparam int TABLES_OPEN  = 1;
  localparam int TABLES_CHECK = 2;

  // entry field of an expected E_ORDER record
  localparam int ENTRY_ANY   = -1;
  localparam int ENTRY_LARGE = -2;

  typedef struct {
    string         name;
    int            slot;
    verdict_mask_t allowed;
    longint        header_cycle;
    string         what;
  } tables_verdict_t;

  typedef struct {
    string         name;
    logic [9:0]    tag;
    int            count;
    int            itag;
    int            late;
    int            entry;
    int            window;
    string         what;
  } tables_order_t;

  tables_verdict_t tables_planned [$];
  tables_verdict_t tables_due [$];
  tables_order_t   tables_orders [$];
  logic [63:0]     tables_records [$];
  bit              tables_open = 1'b0;
  int              tables_windows_planned = 0;
  int              tables_windows_checked = 0;
  longint          tables_filled;

  function automatic void tables_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  // Puts a header into the plan with the verdicts that the case allows.
  function automatic void need(string name, int slot, header_t header, verdict_mask_t allowed,
                               string what);
    tables_verdict_t item;
    put(slot, header);
    item.name         = name;
    item.slot         = slot;
    item.allowed      = allowed;
    item.header_cycle = -1;
    item.what         = what;
    tables_planned.push_back(item);
    act(A_REPAIR_TABLES, TABLES_BIND);
  endfunction

  function automatic verdict_mask_t either(verdict_t first, verdict_t second);
    return only(first) | only(second);
  endfunction

  // E_ORDER records for one read between an open and a check of the plan
  function automatic void need_order(string name, logic [9:0] tag, int count, int itag, int late,
                                     int entry, string what);
    tables_order_t item;
    item.name   = name;
    item.tag    = tag;
    item.count  = count;
    item.itag   = itag;
    item.late   = late;
    item.entry  = entry;
    item.window = tables_windows_planned;
    item.what   = what;
    tables_orders.push_back(item);
  endfunction

  function automatic void open_orders();
    act(A_REPAIR_TABLES, TABLES_OPEN);
  endfunction

  function automatic void check_orders();
    act(A_REPAIR_TABLES, TABLES_CHECK);
    tables_windows_planned++;
  endfunction

  task automatic repair_table_action(int what);
    tables_verdict_t item;
    case (what)
      TABLES_BIND: begin
        item = tables_planned.pop_front();
        item.header_cycle = cycle + 1;
        tables_due.push_back(item);
      end
      TABLES_OPEN: begin
        tables_records.delete();
        tables_open = 1'b1;
      end
      TABLES_CHECK: tables_check_orders();
      default: fail($sformatf("unknown table case action %0d", what));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // Verdicts are judged a quarter period after the edge that drives them,
  // ahead of the bench's own check of the same verdict.
  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    while (tables_due.size() > 0 && tables_due[0].header_cycle + LATENCY <= cycle + 1) begin
      if (tables_due[0].header_cycle + LATENCY == cycle + 1)
        tables_check_verdict(tables_due[0]);
      void'(tables_due.pop_front());
    end
  end

  always @(posedge clk_mem)
    if (tables_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
        ev_data[63:60] == E_ORDER && ev_data[52:37] == DEVICE_ID)
      tables_records.push_back(ev_data);

  function automatic void tables_check_verdict(tables_verdict_t item);
    logic          valid;
    logic [3:0]    code;
    int            row;
    verdict_mask_t modelled;
    valid = vd_valid[item.slot];
    code  = vd_code[4*item.slot +: 4];
    if (valid !== 1'b1)
      tables_fail(item.name, $sformatf("%s: no verdict in slot %0d for the header of cycle %0d",
                                       item.what, item.slot, item.header_cycle));
    else if (!item.allowed[code])
      tables_fail(item.name, $sformatf("%s: %s in slot %0d for the header of cycle %0d, expected %s",
                                       item.what, verdict_name(code), item.slot, item.header_cycle,
                                       mask_names(item.allowed)));

    row = int'((item.header_cycle + LATENCY) % DUE_DEPTH);
    if (due[row][item.slot].valid && due[row][item.slot].header_cycle == item.header_cycle) begin
      modelled = due[row][item.slot].mask;
      if ((item.allowed & ~modelled) != '0)
        tables_fail(item.name, $sformatf("%s: the reference model allows %s, the interface gives %s",
                                         item.what, mask_names(modelled), mask_names(item.allowed)));
    end
  endfunction

  function automatic string order_fields(logic [63:0] record);
    return $sformatf("%016h (late %0d, ITag %0d, seed %0d, entry %03h)", record, record[59],
                     record[58:54], record[53], record[26:18]);
  endfunction

  // Every record of the window must be expected, and each read must have
  // the number of records and the fields that the case gives.
  function automatic void tables_check_orders();
    foreach (tables_orders[i]) begin
      tables_order_t item;
      logic [63:0]   found [$];
      item = tables_orders[i];
      if (item.window != tables_windows_checked)
        continue;
      found = tables_records.find(record) with (record[36:27] == item.tag);
      if (item.count >= 0 && found.size() != item.count) begin
        tables_fail(item.name, $sformatf("%s: %0d E_ORDER records for read %03h, %0d expected",
                                         item.what, found.size(), item.tag, item.count));
        foreach (found[j])
          $display("  seen %s", order_fields(found[j]));
        continue;
      end
      foreach (found[j]) begin
        if (item.itag >= 0 && found[j][58:54] != 5'(item.itag))
          tables_fail(item.name, $sformatf("%s: E_ORDER %s, ITag %0d expected", item.what,
                                           order_fields(found[j]), item.itag));
        if (item.late >= 0 && found[j][59] != item.late[0])
          tables_fail(item.name, $sformatf("%s: E_ORDER %s, late %0d expected", item.what,
                                           order_fields(found[j]), item.late));
        if (found[j][53] != 1'b0)
          tables_fail(item.name, $sformatf("%s: E_ORDER %s with the seed bit set", item.what,
                                           order_fields(found[j])));
        if (item.entry == ENTRY_LARGE && found[j][26:21] != 6'd0)
          tables_fail(item.name, $sformatf("%s: E_ORDER %s, a large-table entry expected", item.what,
                                           order_fields(found[j])));
        if (item.entry >= 0 && found[j][26:20] != 7'(item.entry))
          tables_fail(item.name, $sformatf("%s: E_ORDER %s, set %0d expected", item.what,
                                           order_fields(found[j]), item.entry));
      end
    end
    foreach (tables_records[j]) begin
      tables_order_t expected [$];
      expected = tables_orders.find(item) with (item.window == tables_windows_checked &&
                                                item.tag == tables_records[j][36:27]);
      if (expected.size() == 0)
        fail($sformatf("table cases: E_ORDER %s names no read of the window",
                       order_fields(tables_records[j])));
    end
    tables_open = 1'b0;
    tables_windows_checked++;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  // Translation tags stay below 10'h200 and read tags above, so that a read
  // completion is never taken for a translation completion.
  localparam int TABLES_APART = 28;

  // A translation whose request and completion must pass. The completion's
  // cycle is left in tables_filled.
  function automatic void fill_now(string name, logic [9:0] tag, logic [31:0] tpage, logic [35:0] upage,
                                   bit write = 1'b1, bit size = 1'b0, bit no_write = 1'b0,
                                   bit pasid_valid = 1'b0, logic [19:0] pasid = '0,
                                   int request_slot = 0, int completion_slot = 4);
    need(name, request_slot, hdr_trans_req(tag, upage, pasid_valid, pasid, no_write), only(V_PASS),
         "translation request");
    next();
    wait_cycles(2);
    need(name, completion_slot, hdr_trans_cpl(tag, tpage, size, 1'b1, write), only(V_PASS),
         "translation completion");
    next();
    tables_filled = plan_cycle;
  endfunction

  // The next fill comes far enough behind to have the bound of a fill with
  // none ahead.
  function automatic void fill_page(string name, logic [9:0] tag, logic [31:0] tpage, logic [35:0] upage,
                                    bit write = 1'b1, bit size = 1'b0, bit no_write = 1'b0,
                                    bit pasid_valid = 1'b0, logic [19:0] pasid = '0,
                                    int request_slot = 0, int completion_slot = 4);
    fill_now(name, tag, tpage, upage, write, size, no_write, pasid_valid, pasid, request_slot, completion_slot);
    wait_cycles(TABLES_APART - 3);
  endfunction

  // Loops of the plan compare against tables_bound(), which adds a variable
  // that stays zero, so that Verilator emits each loop once instead of
  // unrolling its rounds into the C++ of the plan.
  int tables_zero = 0;

  function automatic int tables_bound(int count);
    return count + tables_zero;
  endfunction

  // The next header goes out in the given cycle, which must lie ahead.
  function automatic void tables_at(longint target);
    if (plan_cycle >= target)
      fail($sformatf("table cases: the plan is at cycle %0d, past cycle %0d", plan_cycle, target));
    wait_until(target - 1);
  endfunction

  // 16 KiB translation of four pages from base, untranslated from source
  function automatic void fill_large(string name, logic [9:0] tag, logic [31:0] base, logic [35:0] source,
                                     bit write = 1'b1, bit pasid_valid = 1'b0, logic [19:0] pasid = '0);
    fill_page(name, tag, base | 32'h1, source + 36'h2, write, 1'b1, 1'b0, pasid_valid, pasid);
  endfunction

  function automatic header_t inv_of(int itag, logic [35:0] source, bit size = 1'b0,
                                     bit pasid_valid = 1'b0, logic [19:0] pasid = '0, bit all_pasids = 1'b0);
    return hdr_inv_req(5'(itag), source, size, pasid_valid, pasid, all_pasids);
  endfunction

  // 16 KiB invalidation range of the four pages from source
  function automatic header_t inv_large(int itag, logic [35:0] source, bit pasid_valid = 1'b0,
                                        logic [19:0] pasid = '0, bit all_pasids = 1'b0);
    return inv_of(itag, source | 36'h1, 1'b1, pasid_valid, pasid, all_pasids);
  endfunction

  function automatic void complete_reads(logic [9:0] tags [$]);
    for (int i = 0; i < tags.size(); i += 2) begin
      put(4, hdr_read_cpl(tags[i]));
      if (i + 1 < tags.size()) put(5, hdr_read_cpl(tags[i + 1]));
      next();
    end
  endfunction

  // A clearing pass empties the tables and retires every complete
  // invalidation, so that each case starts from empty sets.
  function automatic void tables_begin();
    error_limit = 400;
    clear_tables();
  endfunction

  // A short idle spell ends each case. The next case's clearing pass retires
  // the numbers that this one used.
  function automatic void tables_end();
    wait_cycles(64);
  endfunction

  // ==========================================================================
  // Write permission of a fill
  // ==========================================================================
  // The mirrored write permission is W alone, whatever the request's
  // no-write bit. Each round fills one translation, 4 KiB or 16 KiB, and
  // writes to it in the cycle before its bound, at the bound and later.
  function automatic void test_fix_write_permission();
    string         name;
    logic [31:0]   page;
    logic [35:0]   source;
    bit            no_write;
    bit            write;
    bit            size;
    verdict_mask_t wanted;
    name = "write_permission";
    tables_begin();
    for (int r = 0; r < tables_bound(8); r++) begin
      no_write = r[0];
      write    = !r[1];
      size     = r[2];
      source   = 36'h0_8100_0000 + 36'h10 * 36'(r);
      page     = size ? (32'h0010_0000 + 32'h10 * 32'(r)) : test_page(10 + 7 * r, 1);
      wanted   = write ? only(V_PASS) : only(V_NO_PERMISSION);
      fill_now(name, 10'h040 + 10'(r), size ? (page | 32'h1) : page, source, write, size, no_write,
                1'b0, '0, r % 4, 4 + (r[0] ^ r[2]));
      tables_at(tables_filled + FILL_SETTLE - 1);
      need(name, r % 4, write_of(page + (size ? 32'h3 : 32'h0)), with_code(wanted, V_NOT_TRANSLATED),
           $sformatf("write a cycle before the bound, no-write %0d, W %0d, %s", no_write, write,
                     size ? "16 KiB" : "4 KiB"));
      next();
      need(name, (r + 1) % 4, write_of(page + (size ? 32'h2 : 32'h0)), wanted,
           $sformatf("write at the bound, no-write %0d, W %0d, %s", no_write, write, size ? "16 KiB" : "4 KiB"));
      need(name, (r + 2) % 4, read_of(10'h240 + 10'(r), page + (size ? 32'h1 : 32'h0)), only(V_PASS),
           "read at the bound");
      next();
      wait_cycles(20);
      need(name, 3 - r % 4, write_of(page), wanted,
           $sformatf("write after the bound, no-write %0d, W %0d, %s", no_write, write, size ? "16 KiB" : "4 KiB"));
      next();
      put(4, hdr_read_cpl(10'h240 + 10'(r)));
      next();
    end
    tables_end();
  endfunction

  // ==========================================================================
  // Large-table marks at the invalidation request
  // ==========================================================================
  // A read on a large translation takes the ITag of a covering invalidation
  // at the request, so a completion one to six cycles later reports it, and
  // a request after the completion sees the translation stale. A second
  // covering invalidation makes the pending translation shared from the next
  // cycle on.
  function automatic void test_fix_large_mark();
    string       name;
    logic [31:0] base [7];
    logic [35:0] source [7];
    logic [9:0]  read_tags [$];
    longint      request;
    int          delay;
    name = "large_mark";
    tables_begin();
    for (int i = 0; i < tables_bound(7); i++) begin
      base[i]   = 32'h0020_0000 + 32'h10 * 32'(i);
      source[i] = 36'h0_8200_0000 + 36'h10 * 36'(i);
      fill_large(name, 10'h050 + 10'(i), base[i], source[i]);
    end
    wait_cycles(4);
    for (int i = 0; i < tables_bound(6); i++) begin
      need(name, i % 4, read_of(10'h250 + 10'(i), base[i] + 32'(i % 4)), only(V_PASS), "read held on the translation");
      read_tags.push_back(10'h250 + 10'(i));
      if (i % 4 == 3) next();
    end
    next();
    wait_cycles(8);

    open_orders();
    for (int i = 0; i < tables_bound(6); i++) begin
      delay = i + 1;
      need(name, 0, write_of(base[i] + 32'h1), only(V_PASS), "write in the cycle of the request");
      need(name, 4, inv_of(1 + i, source[i] + 36'h1), only(V_PASS), "covering invalidation of an inner page");
      next();
      request = plan_cycle;
      need_order(name, 10'h250 + 10'(i), 1, 1 + i, 0, ENTRY_LARGE,
                 $sformatf("read held before the request, completion %0d cycles after it", delay));
      if (delay >= 2) begin
        need(name, 0, read_of(10'h260 + 10'(i), base[i] + 32'h2), only(V_PASS), "read in the cycle after the request");
        need(name, 1, write_of(base[i] + 32'h2), only(V_PASS), "write in the cycle after the request");
        read_tags.push_back(10'h260 + 10'(i));
        need_order(name, 10'h260 + 10'(i), 1, 1 + i, 0, ENTRY_LARGE,
                   $sformatf("read in the cycle after the request, completion %0d cycles after it", delay));
        next();
      end
      tables_at(request + delay);
      need(name, 0, read_of(10'h270 + 10'(i), base[i] + 32'h3), only(V_PASS), "read below the completion");
      need(name, 1, hdr_inv_cpl(32'h1 << (1 + i)), only(V_PASS), $sformatf("completion %0d cycles after the request", delay));
      need(name, 2, write_of(base[i]), only(V_STALE), "write above the completion");
      need(name, 3, read_of(10'h278 + 10'(i), base[i] + 32'h1), only(V_STALE), "read above the completion");
      read_tags.push_back(10'h270 + 10'(i));
      read_tags.push_back(10'h278 + 10'(i));
      need_order(name, 10'h270 + 10'(i), 1, 1 + i, 0, ENTRY_LARGE, "read below the completion in its cycle");
      need_order(name, 10'h278 + 10'(i), 0, -1, -1, ENTRY_ANY, "read above the completion in its cycle");
      next();
      need(name, 0, write_of(base[i] + 32'h3), only(V_STALE), "write in the cycle after the completion");
      next();
      wait_cycles(8);
    end

    // sharing: invalidation 10 and then 11 cover the seventh translation
    need(name, 4, inv_of(10, source[6]), only(V_PASS), "first invalidation of the shared translation");
    next();
    wait_cycles(12);
    need(name, 0, write_of(base[6] + 32'h1), only(V_PASS), "write to a translation pending on one invalidation");
    next();
    wait_cycles(8);
    need(name, 0, write_of(base[6] + 32'h2), only(V_PASS), "write in the cycle of the second request");
    need(name, 5, inv_of(11, source[6] + 36'h3), only(V_PASS), "second covering invalidation");
    next();
    for (int i = 1; i <= tables_bound(3); i++) begin
      need(name, i, write_of(base[6] + 32'(i)), only(V_UNRESOLVED),
           $sformatf("write %0d cycles after the second request", i));
      next();
    end
    wait_cycles(8);
    need(name, 2, write_of(base[6]), only(V_UNRESOLVED), "write 12 cycles after the second request");
    next();
    wait_cycles(20);
    need(name, 0, hdr_inv_cpl(32'h1 << 10), only(V_PASS), "first invalidation completes");
    next();
    need(name, 3, write_of(base[6] + 32'h3), only(V_STALE), "write after the first completion");
    next();
    need(name, 1, hdr_inv_cpl(32'h1 << 11), only(V_PASS), "second invalidation completes");
    next();
    wait_cycles(100);
    check_orders();
    complete_reads(read_tags);
    wait_cycles(MARK_BOUND);
    tables_end();
  endfunction

  // ==========================================================================
  // A lookup against a fill that kills an alias
  // ==========================================================================
  // Pages 2, 3 and 5 of the set go to the ways that hold other pages. Each
  // is made where it is used, because Verilator keeps only the first element
  // when an assignment pattern of function calls fills an unpacked array.
  function automatic logic [31:0] fill_mix_other(int set, int index);
    return test_page(set, (index < 2) ? 2 + index : 5);
  endfunction

  // Way 0 holds page P from source A with W, the ways in the alias mask hold
  // P from other sources without it, and the other ways other pages. The
  // fifth fill replaces way 0 and kills the aliases. A write to P before the
  // fill's bound sees the set before the fill (V_PASS) or after it
  // (V_UNTRACKED), never an alias alone.
  function automatic void fill_mix_round(int round, logic [3:0] aliases, int delay);
    string       name;
    int          set;
    logic [31:0] page;
    logic [31:0] fifth;
    logic [35:0] source;
    logic [9:0]  tag;
    int          others;
    name   = "fill_mix";
    set    = 2 + 3 * round;
    page   = test_page(set, 1);
    fifth  = test_page(set, 4);
    source = 36'h0_8300_0000 + 36'h8 * 36'(round);
    tag    = 10'h080 + 10'(8 * round);
    others = 0;
    fill_page(name, tag, page, source);
    for (int way = 1; way < tables_bound(4); way++)
      if (aliases[way])
        fill_page(name, tag + 10'(way), page, source + 36'(way), 1'b0);
      else begin
        fill_page(name, tag + 10'(way), fill_mix_other(set, others), source + 36'(way));
        others++;
      end
    fill_now(name, tag + 10'd4, fifth, source + 36'h4);
    tables_at(tables_filled + delay);
    need(name, round % 4, write_of(page),
         (delay < FILL_SETTLE) ? either(V_PASS, V_UNTRACKED) : only(V_UNTRACKED),
         $sformatf("write %0d cycles after the fill that kills the ways %b", delay, aliases));
    next();
    tables_at(tables_filled + 26);
    need(name, 0, write_of(page), only(V_UNTRACKED), "write to the replaced page after the bound");
    need(name, 1, write_of(fifth), only(V_PASS), "write to the fifth page");
    for (int i = 0; i < others; i++)
      need(name, 2 + i, write_of(fill_mix_other(set, i)), only(V_PASS), "write to a page kept");
    next();
  endfunction

  function automatic void test_fix_fill_mix();
    logic [3:0] masks [5];
    int         round;
    masks = '{4'b1000, 4'b0010, 4'b0100, 4'b0110, 4'b1110};
    tables_begin();
    round = 0;
    for (int delay = 1; delay <= tables_bound(20); delay++) begin
      fill_mix_round(round, masks[0], delay);
      round++;
    end
    for (int mask = 1; mask < tables_bound(5); mask++)
      for (int delay = 3; delay <= tables_bound(19); delay += 4) begin
        fill_mix_round(round, masks[mask], delay);
        round++;
      end
    tables_end();
  endfunction

  // ==========================================================================
  // Global invalidations over large translations
  // ==========================================================================
  // A global invalidation covers a translation whatever the PASIDs, so a
  // large translation without a PASID is covered by one that carries PASID
  // 4, and one with PASID 7 by one that carries none. A large fill that
  // completes while such an invalidation marks is not mirrored. A 4 KiB
  // translation of each kind and an invalidation that is not global show
  // the rest of the rule.
  function automatic void test_fix_global_large();
    string       name;
    logic [35:0] base_source;
    logic [31:0] plain_large;
    logic [31:0] pasid_large;
    logic [31:0] other_large;
    logic [31:0] plain_small;
    logic [31:0] pasid_small;
    logic [31:0] marked_large;
    logic [31:0] beside_large;
    logic [9:0]  read_tags [$];
    longint      start;
    name = "global_large";
    base_source  = 36'h0_8400_0000;
    plain_large  = 32'h0030_0000;
    pasid_large  = 32'h0030_0010;
    other_large  = 32'h0030_0020;
    marked_large = 32'h0030_0040;
    beside_large = 32'h0030_0050;
    plain_small  = test_page(20, 5);
    pasid_small  = test_page(21, 5);
    tables_begin();

    fill_large(name, 10'h060, plain_large, base_source);
    fill_large(name, 10'h061, pasid_large, base_source + 36'h10, 1'b1, 1'b1, 20'h00007);
    fill_large(name, 10'h062, other_large, base_source + 36'h20);
    fill_page(name, 10'h063, plain_small, base_source + 36'h30);
    fill_page(name, 10'h064, pasid_small, base_source + 36'h31, 1'b1, 1'b0, 1'b0, 1'b1, 20'h00007);

    // two large requests whose completions meet a covering invalidation
    need(name, 0, hdr_trans_req(10'h065, base_source + 36'h42), only(V_PASS), "large request before the invalidation");
    need(name, 1, hdr_trans_req(10'h066, base_source + 36'h52), only(V_PASS), "large request before the invalidation");
    next();
    need(name, 0, read_of(10'h2A0, plain_large + 32'h1), only(V_PASS), "read on the large translation without PASID");
    need(name, 1, read_of(10'h2A1, pasid_large + 32'h2), only(V_PASS), "read on the large translation with PASID 7");
    need(name, 2, read_of(10'h2A2, other_large + 32'h3), only(V_PASS), "read on the large translation not covered");
    need(name, 3, read_of(10'h2A3, plain_small), only(V_PASS), "read on the 4 KiB translation without PASID");
    next();
    need(name, 0, read_of(10'h2A4, pasid_small), only(V_PASS), "read on the 4 KiB translation with PASID 7");
    next();
    read_tags = '{10'h2A0, 10'h2A1, 10'h2A2, 10'h2A3, 10'h2A4, 10'h2A9, 10'h2AA};

    open_orders();
    need(name, 4, inv_large(1, base_source, 1'b1, 20'h00004, 1'b1), only(V_PASS), "global invalidation with PASID 4");
    need(name, 5, inv_large(2, base_source + 36'h10, 1'b0, '0, 1'b1), only(V_PASS), "global invalidation without PASID");
    next();
    start = plan_cycle;
    need(name, 4, inv_large(3, base_source + 36'h20, 1'b1, 20'h00004), only(V_PASS), "invalidation of PASID 4 alone");
    need(name, 5, inv_of(4, base_source + 36'h30, 1'b0, 1'b1, 20'h00004, 1'b1), only(V_PASS),
         "global 4 KiB invalidation with PASID 4");
    next();
    need(name, 4, inv_of(5, base_source + 36'h31, 1'b0, 1'b0, '0, 1'b1), only(V_PASS),
         "global 4 KiB invalidation without PASID");
    need(name, 5, inv_large(6, base_source + 36'h40, 1'b1, 20'h00004, 1'b1), only(V_PASS),
         "global invalidation over the first waiting request");
    next();
    wait_cycles(1);
    need(name, 4, inv_large(7, base_source + 36'h50, 1'b1, 20'h00004, 1'b1), only(V_PASS),
         "global invalidation in the cycle of a completion");
    need(name, 5, hdr_trans_cpl(10'h066, beside_large | 32'h1, 1'b1), only(V_PASS), "large completion above it");
    next();
    need(name, 4, hdr_trans_cpl(10'h065, marked_large | 32'h1, 1'b1), only(V_PASS), "large completion while it marks");
    next();
    wait_cycles(FILL_SETTLE + 8);
    need(name, 0, write_of(marked_large + 32'h1), only(V_UNTRACKED), "write to the large fill that was not mirrored");
    need(name, 1, read_of(10'h2A8, marked_large + 32'h3), only(V_UNTRACKED), "read of the large fill that was not mirrored");
    need(name, 2, write_of(beside_large + 32'h2), only(V_UNTRACKED), "write to the large fill that was not mirrored");
    need(name, 3, write_of(plain_large), only(V_PASS), "write to a pending large translation");
    next();
    put(4, hdr_read_cpl(10'h2A8));
    next();

    need_order(name, 10'h2A0, 1, 1, 0, ENTRY_LARGE, "read on the large translation without PASID");
    need_order(name, 10'h2A1, 1, 2, 0, ENTRY_LARGE, "read on the large translation with PASID 7");
    need_order(name, 10'h2A2, 0, -1, -1, ENTRY_ANY, "read on the large translation of another PASID");
    need_order(name, 10'h2A3, 1, 4, 0, mirror_set(plain_small, model.seen_seed), "read on the 4 KiB translation without PASID");
    need_order(name, 10'h2A4, 1, 5, 0, mirror_set(pasid_small, model.seen_seed), "read on the 4 KiB translation with PASID 7");
    tables_at(start + MARK_BOUND + 4);
    need(name, 0, hdr_inv_cpl(32'h0000_00FE), only(V_PASS), "every invalidation completes");
    next();
    need(name, 0, write_of(plain_large + 32'h2), only(V_STALE), "write to the large translation without PASID");
    need(name, 1, write_of(pasid_large + 32'h3), only(V_STALE), "write to the large translation with PASID 7");
    need(name, 2, write_of(other_large + 32'h1), only(V_PASS), "write to the large translation of another PASID");
    need(name, 3, write_of(plain_small), only(V_STALE), "write to the 4 KiB translation without PASID");
    next();
    need(name, 0, write_of(pasid_small), only(V_STALE), "write to the 4 KiB translation with PASID 7");
    need(name, 1, read_of(10'h2A9, plain_large), only(V_STALE), "read of the large translation without PASID");
    need(name, 2, read_of(10'h2AA, pasid_large + 32'h1), only(V_STALE), "read of the large translation with PASID 7");
    next();
    wait_cycles(100);
    check_orders();
    complete_reads(read_tags);
    tables_end();
  endfunction

  // ==========================================================================
  // Translated writes name no way
  // ==========================================================================
  // Only a tracked read keeps a fill off its way. A write to way 0's page
  // around the fifth fill of a full set must leave way 0 the round-robin
  // victim. A write ahead of the fill's completion in link order sees the
  // set before the fill.
  function automatic void write_naming_round(int round, int delay);
    string       name;
    int          set;
    logic [31:0] page [5];
    logic [35:0] source;
    logic [9:0]  tag;
    name   = "write_naming";
    set    = 3 + 5 * round;
    source = 36'h0_8500_0000 + 36'h8 * 36'(round);
    tag    = 10'h100 + 10'(8 * round);
    for (int i = 0; i < tables_bound(5); i++)
      page[i] = test_page(set, 1 + i);
    for (int i = 0; i < tables_bound(4); i++)
      fill_page(name, tag + 10'(i), page[i], source + 36'(i));
    // the request goes three cycles ahead of the fifth fill's completion
    need(name, 0, hdr_trans_req(tag + 10'd4, source + 36'h4), only(V_PASS), "translation request");
    next();
    for (int step = 1; step <= tables_bound(3); step++) begin
      if (step - 3 == delay)
        need(name, 1 + round % 3, write_of(page[0]), only(V_PASS),
             (delay == 0) ? "write in the cycle of the fifth fill" : $sformatf("write %0d cycles before the fifth fill", -delay));
      if (step == 3)
        need(name, 4 + round % 2, hdr_trans_cpl(tag + 10'd4, page[4]), only(V_PASS), "fifth fill");
      next();
    end
    tables_filled = plan_cycle;
    if (delay > 0) begin
      tables_at(tables_filled + delay);
      need(name, round % 4, write_of(page[0]), either(V_PASS, V_UNTRACKED),
           $sformatf("write %0d cycles after the fifth fill", delay));
      next();
    end
    tables_at(tables_filled + 26);
    need(name, 0, write_of(page[0]), only(V_UNTRACKED), "write to way 0's page after the bound");
    need(name, 1, write_of(page[1]), only(V_PASS), "write to way 1's page after the bound");
    need(name, 2, write_of(page[2]), only(V_PASS), "write to way 2's page after the bound");
    need(name, 3, write_of(page[3]), only(V_PASS), "write to way 3's page after the bound");
    next();
    need(name, 0, write_of(page[4]), only(V_PASS), "write to the fifth page after the bound");
    next();
    wait_cycles(4);
  endfunction

  function automatic void test_fix_write_naming();
    int delays [9];
    delays = '{-2, 0, 1, 2, 3, 4, 6, 9, 14};
    tables_begin();
    for (int i = 0; i < tables_bound(9); i++)
      write_naming_round(i, delays[i]);
    tables_end();
  endfunction

  // ==========================================================================
  // Every hit judged alone
  // ==========================================================================
  // A request gets the first of V_PASS, V_UNRESOLVED, V_NO_PERMISSION and
  // V_STALE that any of its hits gives, mirror ways and large-table entries
  // alike. A read is entered on a hit that gives V_PASS.
  function automatic void test_fix_hit_rule();
    string       name;
    logic [35:0] source;
    logic [31:0] wide;
    logic [31:0] double_low;
    logic [31:0] double_high;
    logic [31:0] locked_small;
    logic [31:0] open_small;
    name   = "hit_rule";
    source = 36'h0_8600_0000;
    wide  = 32'h0040_0000;
    double_low  = 32'h0040_0010;
    double_high = 32'h0040_0020;
    tables_begin();

    // T + 1 from a large translation of U and a 4 KiB one of U + 4
    fill_large(name, 10'h070, wide, source);
    fill_page(name, 10'h071, wide + 32'h1, source + 36'h4);

    // one page in two large translations, the first read-only, then the second
    fill_large(name, 10'h072, double_low, source + 36'h10, 1'b0);
    fill_large(name, 10'h073, double_low, source + 36'h14);
    fill_large(name, 10'h074, double_high, source + 36'h18);
    fill_large(name, 10'h075, double_high, source + 36'h1C, 1'b0);

    // a 4 KiB translation and a large one of the same page, one of them read-only
    fill_large(name, 10'h076, 32'h0040_0030, source + 36'h20);
    fill_page(name, 10'h077, 32'h0040_0032, source + 36'h24, 1'b0);
    fill_large(name, 10'h078, 32'h0040_0040, source + 36'h28, 1'b0);
    fill_page(name, 10'h079, 32'h0040_0041, source + 36'h2C);
    wait_cycles(4);

    need(name, 0, write_of(double_low + 32'h2), only(V_PASS), "write to a page of two large translations, the first filled read-only");
    need(name, 1, write_of(double_high + 32'h1), only(V_PASS), "write to a page of two large translations, the second filled read-only");
    need(name, 2, write_of(32'h0040_0032), only(V_PASS), "write to a read-only 4 KiB page inside a large translation with W");
    need(name, 3, write_of(32'h0040_0041), only(V_PASS), "write to a 4 KiB page with W inside a read-only large translation");
    next();
    need(name, 0, write_of(32'h0040_0033), only(V_PASS), "write to the large translation beside the read-only 4 KiB page");
    need(name, 1, write_of(32'h0040_0043), only(V_NO_PERMISSION), "write to the read-only large translation");
    need(name, 2, write_of(wide + 32'h1), only(V_PASS), "write to T + 1 while both are live");
    next();
    wait_cycles(4);

    // the 4 KiB translation of U + 4 becomes pending on a complete invalidation
    need(name, 4, inv_of(1, source + 36'h4), only(V_PASS), "invalidation of U + 4");
    next();
    wait_cycles(MARK_BOUND);
    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "its completion after the pass");
    need(name, 1, write_of(wide + 32'h1), only(V_PASS), "write to T + 1 above the completion");
    next();
    need(name, 3, write_of(wide + 32'h1), only(V_PASS), "write to T + 1 in the cycle after the completion");
    next();
    need(name, 0, read_of(10'h2B0, wide + 32'h1), only(V_PASS), "read of T + 1, on the large translation");
    need(name, 2, write_of(wide + 32'h1), only(V_PASS), "write to T + 1 two cycles after the completion");
    next();
    wait_cycles(40);
    need(name, 1, write_of(wide + 32'h1), only(V_PASS), "write to T + 1 after the completion");
    next();

    // the read is tied to the large translation, which an invalidation of U covers
    open_orders();
    need_order(name, 10'h2B0, 1, 2, 0, ENTRY_LARGE, "read on T + 1 entered on the large translation");
    need(name, 5, inv_large(2, source), only(V_PASS), "invalidation of U to U + 3");
    next();
    wait_cycles(40);
    need(name, 0, hdr_inv_cpl(32'h1 << 2), only(V_PASS), "its completion");
    next();
    need(name, 0, write_of(wide + 32'h1), only(V_STALE), "write to T + 1 with both translations stale");
    need(name, 1, write_of(wide + 32'h3), only(V_STALE), "write to T + 3 with the large translation stale");
    next();
    wait_cycles(100);
    check_orders();
    put(4, hdr_read_cpl(10'h2B0));
    next();
    wait_cycles(MARK_BOUND);
    tables_end();
  endfunction

  // ==========================================================================
  // Fills of one cycle in slot order
  // ==========================================================================
  // Two translation completions of one set in one cycle take ways 0 and 1,
  // slot 4 first, whatever their banks. Two more fill ways 2 and 3, and the
  // fifth replaces way 0. In the last rounds a completion in the next cycle
  // follows two of one bank, and a sixth fill replaces way 1 too.
  function automatic void fill_order_round(int round, int first_bank, int second_bank);
    string       name;
    int          set;
    logic [31:0] page [5];
    logic [35:0] source;
    logic [9:0]  first_tag;
    logic [9:0]  second_tag;
    name       = "fill_order";
    set        = 3 + 6 * round;
    source     = 36'h0_8700_0000 + 36'h8 * 36'(round);
    first_tag  = {8'(8'h20 + 2 * round), 2'(first_bank)};
    second_tag = {8'(8'h21 + 2 * round), 2'(second_bank)};
    for (int i = 0; i < tables_bound(5); i++)
      page[i] = test_page(set, 1 + i);

    need(name, 0, hdr_trans_req(first_tag, source), only(V_PASS), "request of the slot 4 fill");
    if (first_bank != second_bank)
      need(name, 1, hdr_trans_req(second_tag, source + 36'h1), only(V_PASS), "request of the slot 5 fill");
    next();
    if (first_bank == second_bank) begin
      need(name, 1, hdr_trans_req(second_tag, source + 36'h1), only(V_PASS), "request of the slot 5 fill");
      next();
    end
    wait_cycles(3);
    need(name, 4, hdr_trans_cpl(first_tag, page[0]), only(V_PASS),
         $sformatf("slot 4 completion, bank %0d", first_bank));
    need(name, 5, hdr_trans_cpl(second_tag, page[1]), only(V_PASS),
         $sformatf("slot 5 completion, bank %0d", second_bank));
    next();
    wait_cycles(40);
    fill_page(name, {8'(8'h60 + 2 * round), 2'd0}, page[2], source + 36'h2);
    fill_page(name, {8'(8'h60 + 2 * round), 2'd1}, page[3], source + 36'h3);
    fill_page(name, {8'(8'h61 + 2 * round), 2'd2}, page[4], source + 36'h4);
    tables_at(tables_filled + 26);
    need(name, 0, write_of(page[0]), only(V_UNTRACKED),
         $sformatf("write to the slot 4 page (bank %0d) after the fifth fill", first_bank));
    need(name, 1, write_of(page[1]), only(V_PASS),
         $sformatf("write to the slot 5 page (bank %0d) after the fifth fill", second_bank));
    need(name, 2, write_of(page[2]), only(V_PASS), "write to way 2's page");
    need(name, 3, write_of(page[4]), only(V_PASS), "write to the fifth page");
    next();
  endfunction

  function automatic void fill_queue_round(int round, int first_bank, int later_bank);
    string       name;
    int          set;
    logic [31:0] page [6];
    logic [35:0] source;
    logic [9:0]  tag [6];
    name   = "fill_order";
    set    = 3 + 6 * round;
    source = 36'h0_8700_0000 + 36'h8 * 36'(round);
    for (int i = 0; i < tables_bound(6); i++) begin
      page[i] = test_page(set, 1 + i);
      tag[i]  = {8'(8'h40 + 8 * (round % 3) + i), 2'((i == 2) ? later_bank : (i < 2) ? first_bank : i - 3)};
    end

    need(name, 0, hdr_trans_req(tag[0], source), only(V_PASS), "first request of one bank");
    need(name, 1, hdr_trans_req(tag[2], source + 36'h2), only(V_PASS), "request of the other bank");
    next();
    need(name, 0, hdr_trans_req(tag[1], source + 36'h1), only(V_PASS), "second request of one bank");
    next();
    wait_cycles(3);
    need(name, 4, hdr_trans_cpl(tag[0], page[0]), only(V_PASS), $sformatf("slot 4 completion, bank %0d", first_bank));
    need(name, 5, hdr_trans_cpl(tag[1], page[1]), only(V_PASS), $sformatf("slot 5 completion, bank %0d", first_bank));
    next();
    need(name, 4, hdr_trans_cpl(tag[2], page[2]), only(V_PASS),
         $sformatf("completion of bank %0d in the next cycle", later_bank));
    next();
    wait_cycles(50);
    fill_page(name, tag[3], page[3], source + 36'h3);
    fill_page(name, tag[4], page[4], source + 36'h4);
    tables_at(tables_filled + 26);
    need(name, 0, write_of(page[0]), only(V_UNTRACKED), "write to the first page after the fifth fill");
    need(name, 1, write_of(page[1]), only(V_PASS), "write to the second page after the fifth fill");
    need(name, 2, write_of(page[2]), only(V_PASS), "write to the third page after the fifth fill");
    next();
    wait_cycles(2);
    fill_page(name, tag[5], page[5], source + 36'h5);
    tables_at(tables_filled + 26);
    need(name, 0, write_of(page[1]), only(V_UNTRACKED), "write to the second page after the sixth fill");
    need(name, 1, write_of(page[2]), only(V_PASS),
         $sformatf("write to the page of bank %0d after the sixth fill", later_bank));
    need(name, 2, write_of(page[3]), only(V_PASS), "write to the fourth page after the sixth fill");
    next();
  endfunction

  function automatic void test_fix_fill_order();
    int round;
    tables_begin();
    round = 0;
    for (int first_bank = 0; first_bank < tables_bound(4); first_bank++)
      for (int second_bank = 0; second_bank < tables_bound(4); second_bank++) begin
        fill_order_round(round, first_bank, second_bank);
        round++;
      end
    for (int pair = 0; pair < tables_bound(3); pair++)
      fill_queue_round(round + pair, (pair == 0) ? 3 : pair - 1, (pair == 0) ? 0 : 4 - pair);
    tables_end();
  endfunction

  // ==========================================================================
  // Sharing kept per translation
  // ==========================================================================
  // Invalidation A covers the translations of U, U + 5, U + 7 (read-only)
  // and U + 9. Once it has marked them, B covers U + 5 alone, C U + 9 alone
  // and D U + 7 alone. Only those three translations are shared, so a write
  // to U's translation passes, and a write to the read-only one is judged
  // by its permission first.
  function automatic void test_fix_shared_translation();
    string       name;
    logic [35:0] source;
    logic [31:0] page [4];
    longint      start;
    name   = "shared_translation";
    source = 36'h0_8800_0000;
    for (int i = 0; i < 4; i++)
      page[i] = test_page(30 + i, 1);
    tables_begin();
    fill_page(name, 10'h090, page[0], source);
    fill_page(name, 10'h091, page[1], source + 36'h5);
    fill_page(name, 10'h092, page[2], source + 36'h9);
    fill_page(name, 10'h093, page[3], source + 36'h7, 1'b0);

    need(name, 4, inv_of(1, source | 36'h3F, 1'b1), only(V_PASS), "A over U to U + 127");
    next();
    start = plan_cycle;
    tables_at(start + MARK_BOUND);
    need(name, 0, write_of(page[0]), only(V_PASS), "write to U's translation, pending on A");
    need(name, 1, write_of(page[1]), only(V_PASS), "write to U + 5's translation, pending on A");
    need(name, 4, inv_of(2, source + 36'h5), only(V_PASS), "B over U + 5");
    need(name, 5, inv_of(3, source + 36'h9), only(V_PASS), "C over U + 9");
    next();
    need(name, 4, inv_of(4, source + 36'h7), only(V_PASS), "D over U + 7");
    next();
    start = plan_cycle;
    tables_at(start + MARK_BOUND);
    need(name, 0, write_of(page[0]), only(V_PASS), "write to U's translation after B's pass");
    need(name, 1, write_of(page[1]), only(V_UNRESOLVED), "write to U + 5's translation after B's pass");
    need(name, 2, write_of(page[2]), only(V_UNRESOLVED), "write to U + 9's translation after C's pass");
    need(name, 3, read_of(10'h2C0, page[0]), only(V_PASS), "read of U's translation after B's pass");
    next();
    need(name, 2, write_of(page[0]), only(V_PASS), "write to U's translation a cycle later");
    need(name, 3, write_of(page[3]), only(V_NO_PERMISSION), "write to U + 7's read-only translation after D's pass");
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h2C0));
    next();
    wait_cycles(4);
    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "A completes");
    next();
    need(name, 0, write_of(page[0]), only(V_STALE), "write to U's translation after A");
    need(name, 1, write_of(page[1]), only(V_STALE), "write to U + 5's translation after A");
    need(name, 2, write_of(page[2]), only(V_STALE), "write to U + 9's translation after A");
    need(name, 3, write_of(page[3]), only(V_STALE), "write to U + 7's translation after A");
    next();
    wait_cycles(4);
    need(name, 1, hdr_inv_cpl(32'h0000_001C), only(V_PASS), "B, C and D complete");
    next();
    need(name, 3, write_of(page[1]), only(V_STALE), "write to U + 5's translation after B");
    next();
    tables_end();
  endfunction

  // ==========================================================================
  // A refused fill kills the ways of its tag
  // ==========================================================================
  // Every way of the set is named by a held read, and a translation of way
  // j's page from another source is refused. Every way with that page's tag
  // is then invalid, so the page misses on a set that has lost an entry.
  function automatic void refused_round(int round, int target, bit invalidate);
    string       name;
    int          set;
    logic [31:0] page [4];
    logic [35:0] source;
    logic [9:0]  tag;
    logic [9:0]  read_tags [$];
    longint      start;
    name   = "refused_fill";
    set    = 40 + 9 * round;
    source = 36'h0_8900_0000 + 36'h8 * 36'(round);
    tag    = 10'h0A0 + 10'(8 * round);
    for (int i = 0; i < tables_bound(4); i++) begin
      page[i] = test_page(set, 1 + i);
      fill_page(name, tag + 10'(i), page[i], source + 36'(i));
    end
    for (int i = 0; i < tables_bound(4); i++) begin
      need(name, i, read_of(10'h2D0 + 10'(4 * round + i), page[i]), only(V_PASS), "read that names its way");
      read_tags.push_back(10'h2D0 + 10'(4 * round + i));
    end
    next();
    wait_cycles(FILL_SETTLE + 4);
    fill_now(name, tag + 10'd4, page[target], source + 36'h5);
    tables_at(tables_filled + FILL_SETTLE);
    for (int i = 0; i < tables_bound(4); i++)
      need(name, i, write_of(page[i]), (i == target) ? only(V_UNTRACKED) : only(V_PASS),
           (i == target) ? $sformatf("write to way %0d's page at the refused fill's bound", target)
                         : "write to a named way's page");
    next();
    wait_cycles(20);
    need(name, 0, write_of(page[target]), only(V_UNTRACKED), "write to the refused page after the bound");
    need(name, 1, read_of(10'h2F0 + 10'(round), page[target]), only(V_UNTRACKED), "read of the refused page");
    next();
    complete_reads(read_tags);
    put(4, hdr_read_cpl(10'h2F0 + 10'(round)));
    next();
    if (invalidate) begin
      wait_cycles(8);
      need(name, 4, inv_of(1, source + 36'(target)), only(V_PASS), "invalidation of the killed way's source");
      next();
      start = plan_cycle;
      tables_at(start + MARK_BOUND);
      need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "its completion after the pass");
      next();
      need(name, 0, write_of(page[target]), only(V_UNTRACKED), "write to the refused page after the completion");
      next();
      wait_cycles(MARK_BOUND);
    end
    wait_cycles(8);
  endfunction

  function automatic void test_fix_refused_fill();
    tables_begin();
    for (int round = 0; round < tables_bound(4); round++)
      refused_round(round, round, round == 3);
    tables_end();
  endfunction

  // ==========================================================================
  // Stale large translations covered again
  // ==========================================================================
  // Reads held on three 16 KiB translations and one 4 KiB translation are
  // reported at I1's close. Each translation is then covered again, by an
  // invalidation requested after I1 completed or after it retired, closed
  // after its pass or 40 cycles after its request, and each read is
  // reported once more.
  function automatic void test_fix_stale_large_cover();
    string       name;
    logic [35:0] source;
    logic [31:0] wide [3];
    logic [31:0] lone;
    logic [9:0]  read_tags [$];
    longint      start;
    longint      closed;
    longint      again;
    name   = "stale_large";
    source = 36'h0_8A00_0000;
    wide  = '{32'h0050_0000, 32'h0050_0010, 32'h0050_0020};
    lone  = test_page(50, 1);
    tables_begin();
    for (int i = 0; i < tables_bound(3); i++)
      fill_large(name, 10'h0C0 + 10'(i), wide[i], source + 36'(4 * i));
    fill_page(name, 10'h0C3, lone, source + 36'hC);
    wait_cycles(4);
    for (int i = 0; i < tables_bound(3); i++)
      need(name, i, read_of(10'h300 + 10'(i), wide[i] + 32'(i)), only(V_PASS), "read held on a large translation");
    need(name, 3, read_of(10'h303, lone), only(V_PASS), "read held on the 4 KiB translation");
    next();
    read_tags = '{10'h300, 10'h301, 10'h302, 10'h303};
    wait_cycles(8);

    open_orders();
    need(name, 4, inv_of(1, source | 36'h7, 1'b1), only(V_PASS), "I1 over all four");
    next();
    start = plan_cycle;
    for (int i = 0; i < tables_bound(3); i++)
      need_order(name, 10'h300 + 10'(i), 1, 1, 0, ENTRY_LARGE, "read on a large translation at I1's close");
    need_order(name, 10'h303, 1, 1, 0, mirror_set(lone, model.seen_seed), "read on the 4 KiB translation at I1's close");
    tables_at(start + MARK_BOUND);
    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "I1 completes after its pass");
    next();
    closed = plan_cycle;
    need(name, 0, write_of(wide[0] + 32'h3), only(V_STALE), "write to a large translation after I1");
    need(name, 1, write_of(lone), only(V_STALE), "write to the 4 KiB translation after I1");
    next();
    wait_cycles(100);
    check_orders();

    // the second translation covered again before I1 retires
    open_orders();
    need(name, 4, inv_large(2, source + 36'h4), only(V_PASS), "I2 over the second, I1 not yet retired");
    next();
    again = plan_cycle;
    need_order(name, 10'h301, 1, 2, 0, ENTRY_LARGE, "read on the second translation at I2's close");
    tables_at(again + MARK_BOUND);
    need(name, 0, hdr_inv_cpl(32'h1 << 2), only(V_PASS), "I2 completes after its pass");
    next();

    // the others covered again after I1 has retired
    tables_at(closed + 2 * MARK_BOUND + 16);
    need(name, 4, inv_large(3, source), only(V_PASS), "I3 over the first, I1 retired");
    need(name, 5, inv_large(4, source + 36'h8), only(V_PASS), "I4 over the third, I1 retired");
    next();
    again = plan_cycle;
    need(name, 4, inv_of(5, source + 36'hC), only(V_PASS), "I5 over the 4 KiB translation, I1 retired");
    next();
    need_order(name, 10'h300, 1, 3, 0, ENTRY_LARGE, "read on the first translation at I3's close");
    need_order(name, 10'h302, 1, 4, 0, ENTRY_LARGE, "read on the third translation at I4's close, 40 cycles after its request");
    need_order(name, 10'h303, 1, 5, 0, mirror_set(lone, model.seen_seed), "read on the 4 KiB translation at I5's close");
    tables_at(again + 40);
    need(name, 0, hdr_inv_cpl(32'h1 << 4), only(V_PASS), "I4 completes 40 cycles after its request");
    next();
    tables_at(again + MARK_BOUND + 1);
    need(name, 0, hdr_inv_cpl(32'h0000_0028), only(V_PASS), "I3 and I5 complete after their pass");
    next();
    need(name, 0, write_of(wide[0]), only(V_STALE), "write to the first translation");
    need(name, 1, write_of(wide[2] + 32'h1), only(V_STALE), "write to the third translation");
    next();
    wait_cycles(100);
    check_orders();
    complete_reads(read_tags);
    wait_cycles(MARK_BOUND);
    tables_end();
  endfunction

  // ==========================================================================
  // A way pending on a complete invalidation is stale for the way choice
  // ==========================================================================
  // Five sets hold four live ways each. One invalidation covers the source
  // of way 1 in every set and completes after its pass. A fifth fill into
  // each set, 1 to 300 cycles later, must take way 1 and keep way 0.
  function automatic void test_fix_stale_way_choice();
    string       name;
    int          delays [5];
    int          set [5];
    logic [31:0] page [5][5];
    logic [35:0] stale_source;
    logic [35:0] live_source;
    longint      start;
    longint      closed;
    longint      filled [5];
    name         = "stale_way";
    delays       = '{1, 5, 20, 60, 300};
    stale_source = 36'h0_8C00_0000;
    live_source  = 36'h0_8C01_0000;
    tables_begin();
    for (int r = 0; r < tables_bound(5); r++) begin
      set[r] = 60 + 11 * r;
      for (int i = 0; i < tables_bound(5); i++)
        page[r][i] = test_page(set[r], 1 + i);
      for (int i = 0; i < tables_bound(4); i++)
        fill_page(name, 10'h0E0 + 10'(5 * r + i), page[r][i],
                  (i == 1) ? stale_source + 36'(r) : live_source + 36'(4 * r + i));
    end

    need(name, 4, inv_of(1, stale_source | 36'h3, 1'b1), only(V_PASS), "invalidation of every way 1 source");
    next();
    start = plan_cycle;

    // the fifth pages are requested before the completion, one bank a slot
    tables_at(start + MARK_BOUND - 4);
    for (int r = 0; r < tables_bound(5); r++) begin
      need(name, r % 4, hdr_trans_req(10'h0E0 + 10'(5 * r + 4), live_source + 36'h100 + 36'(r)), only(V_PASS),
           "request of the fifth page");
      if (r % 4 == 3) next();
    end
    next();
    tables_at(start + MARK_BOUND);
    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "its completion after the pass");
    next();
    closed = plan_cycle;
    for (int r = 0; r < tables_bound(5); r++) begin
      tables_at(closed + delays[r]);
      if (r == 0)
        need(name, 0, write_of(page[0][1]), only(V_STALE), "write to way 1's page after the completion");
      need(name, 4, hdr_trans_cpl(10'h0E0 + 10'(5 * r + 4), page[r][4]), only(V_PASS),
           $sformatf("fifth fill %0d cycles after the completion", delays[r]));
      next();
      filled[r] = plan_cycle;
    end
    for (int r = 0; r < tables_bound(5); r++) begin
      if (plan_cycle + 1 < filled[r] + 45) tables_at(filled[r] + 45);
      need(name, 0, write_of(page[r][0]), only(V_PASS),
           $sformatf("write to way 0's page, fill %0d cycles after the completion", delays[r]));
      need(name, 1, write_of(page[r][1]), only(V_NOT_TRANSLATED),
           $sformatf("write to the stale way's page, fill %0d cycles after the completion", delays[r]));
      need(name, 2, write_of(page[r][2]), only(V_PASS), "write to way 2's page");
      need(name, 3, write_of(page[r][3]), only(V_PASS), "write to way 3's page");
      next();
      need(name, 0, write_of(page[r][4]), only(V_PASS), "write to the fifth page");
      next();
    end
    wait_cycles(2 * MARK_BOUND);
    tables_end();
  endfunction

  // ==========================================================================
  // A large-table entry named by a held read is kept
  // ==========================================================================
  // A read held on a large translation (two reads on two in the second
  // round) keeps its entry through eight later large fills, so the eighth
  // takes the next entry that no read names. An invalidation of the eighth
  // fill's range does not report the read, and one of its own range does.
  function automatic void large_named_round(int round, int held);
    string       name;
    logic [31:0] base [9];
    logic [35:0] source [9];
    logic [9:0]  read_tags [$];
    logic [9:0]  tag;
    longint      start;
    name = "large_named";
    tag  = 10'h100 + 10'(16 * round);
    for (int i = 0; i < tables_bound(9); i++) begin
      base[i]   = 32'h0060_0000 + 32'h100 * 32'(round) + 32'h10 * 32'(i);
      source[i] = 36'h0_8D00_0000 + 36'h100 * 36'(round) + 36'h10 * 36'(i);
    end
    for (int i = 0; i < tables_bound(9); i++) begin
      if (i == 8)
        fill_now(name, tag + 10'(i), base[i] | 32'h1, source[i] + 36'h2, 1'b1, 1'b1);
      else
        fill_large(name, tag + 10'(i), base[i], source[i]);
      if (i < held) begin
        need(name, 0, read_of(10'h320 + 10'(4 * round + i), base[i] + 32'h1), only(V_PASS),
             "read held on a large translation");
        next();
        read_tags.push_back(10'h320 + 10'(4 * round + i));
      end
    end
    tables_at(tables_filled + FILL_SETTLE + 2);
    for (int i = 0; i < tables_bound(9); i++) begin
      need(name, i % 4, write_of(base[i] + 32'h2), (i == held) ? only(V_UNTRACKED) : only(V_PASS),
           (i < held) ? "write to a named large translation" :
           (i == held) ? "write to the translation the eighth later fill replaced" : "write to a later large translation");
      if (i % 4 == 3 || i == 8) next();
    end

    open_orders();
    need(name, 4, inv_large(1, source[8]), only(V_PASS), "invalidation of the eighth later fill's range");
    need(name, 5, inv_large(2, source[held - 1]), only(V_PASS), "invalidation of the last named translation's range");
    next();
    start = plan_cycle;
    for (int i = 0; i < tables_bound(held); i++)
      need_order(name, 10'h320 + 10'(4 * round + i), (i == held - 1) ? 1 : 0, 2, 0, ENTRY_LARGE,
                 (i == held - 1) ? "read on the invalidated named translation" : "read on another named translation");
    tables_at(start + MARK_BOUND);
    need(name, 0, hdr_inv_cpl(32'h1 << 1), only(V_PASS), "invalidation of the eighth fill's range completes");
    next();
    need(name, 1, hdr_inv_cpl(32'h1 << 2), only(V_PASS), "invalidation of the named range completes");
    next();
    need(name, 0, write_of(base[held - 1]), only(V_STALE), "write to the invalidated named translation");
    need(name, 1, write_of(base[8] + 32'h3), only(V_STALE), "write to the eighth later fill");
    if (held > 1)
      need(name, 2, write_of(base[0] + 32'h3), only(V_PASS), "write to the other named translation");
    next();
    wait_cycles(100);
    check_orders();
    complete_reads(read_tags);
    wait_cycles(8);
  endfunction

  function automatic void test_fix_large_named();
    tables_begin();
    for (int round = 0; round < tables_bound(2); round++) begin
      if (round > 0) clear_tables();
      large_named_round(round, 1 + round);
    end
    tables_end();
  endfunction

  // ==========================================================================
  // Large-table pick of the pending state
  // ==========================================================================
  // Reads in every slot hit only a large translation, A not pending and B
  // pending on invalidation 5. Invalidation 0 covers neither, so its
  // completion reports no read, and the completion of 5 reports each read
  // on B once (interface, section 5.5). With after set, the reads come
  // before invalidation 0 is requested.
  function automatic void large_pick_round(int round, bit after);
    string       name;
    logic [31:0] base [2];
    logic [35:0] source [2];
    logic [9:0]  read_tags [$];
    name      = $sformatf("large_pick, round %0d", round);
    base[0]   = 32'h0030_0000 + 32'h100 * 32'(round);
    base[1]   = base[0] + 32'h10;
    source[0] = 36'h0_8300_0000 + 36'h100 * 36'(round);
    source[1] = source[0] + 36'h10;
    fill_large(name, 10'h0A0 + 10'(2 * round), base[0], source[0]);
    fill_large(name, 10'h0A1 + 10'(2 * round), base[1], source[1]);
    wait_cycles(4);

    open_orders();
    need(name, 5, inv_of(5, source[1] + 36'h1), only(V_PASS), "invalidation 5 covering B");
    next();
    wait_cycles(8);
    if (!after) begin
      need(name, 4, inv_of(0, 36'h0_83F0_0000), only(V_PASS), "invalidation 0 on another page");
      next();
      wait_cycles(8);
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      need(name, k, read_of(10'h2A0 + 10'(k), base[0] + 32'(k)), only(V_PASS),
           $sformatf("read in slot %0d on A, not pending", k));
      need_order(name, 10'h2A0 + 10'(k), 0, -1, -1, ENTRY_ANY,
                 $sformatf("read in slot %0d on A, not pending", k));
      read_tags.push_back(10'h2A0 + 10'(k));
    end
    next();
    for (int k = 0; k < D2H_SLOTS; k++) begin
      need(name, k, read_of(10'h2B0 + 10'(k), base[1] + 32'(3 - k)), only(V_PASS),
           $sformatf("read in slot %0d on B, pending", k));
      need_order(name, 10'h2B0 + 10'(k), 1, 5, 0, ENTRY_LARGE,
                 $sformatf("read in slot %0d on B, pending", k));
      read_tags.push_back(10'h2B0 + 10'(k));
    end
    next();
    wait_cycles(8);
    if (after) begin
      need(name, 4, inv_of(0, 36'h0_83F0_0000), only(V_PASS), "invalidation 0 on another page");
      next();
      wait_cycles(8);
    end
    need(name, 0, hdr_inv_cpl(32'h1), only(V_PASS), "invalidation 0 completes");
    next();
    wait_cycles(8);
    need(name, 2, hdr_inv_cpl(32'h1 << 5), only(V_PASS), "invalidation 5 completes");
    next();
    wait_cycles(100);
    check_orders();
    complete_reads(read_tags);
    wait_cycles(MARK_BOUND);
  endfunction

  function automatic void test_fix_large_pick();
    tables_begin();
    for (int round = 0; round < tables_bound(2); round++) begin
      if (round > 0) clear_tables();
      large_pick_round(round, round[0]);
    end
    tables_end();
  endfunction
