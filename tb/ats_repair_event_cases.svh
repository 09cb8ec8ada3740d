// ============================================================================
// ats_repair_event_cases.svh : event records, resets and checker entries
// ============================================================================

  // ==========================================================================
  // Records of a round
  // ==========================================================================
  localparam int REPAIR_OPEN  = 0;
  localparam int REPAIR_CHECK = 1;

  // A bound of -1 leaves that count unchecked. The tag checks cover the
  // E_ORDER records of tag_span tags from order_tag on.
  typedef struct {
    string       name;
    int          violations_low;
    int          violations_high;
    int          orders_low;
    int          orders_high;
    int          replaced_low;
    int          replaced_high;
    int          untracked_low;
    int          untracked_high;
    int          lost_low;
    int          lost_high;
    int          lost_records_low;
    int          lost_records_high;
    int          made_low;
    int          made_high;
    bit          in_order;
    logic [7:0]  status_sequence;
    int          status_low;
    int          status_high;
    logic [9:0]  order_tag;
    int          tag_span;
    int          tag_low;
    int          tag_high;
    int          tag_itag;
    int          tag_late;
    int          tag_seed;
    bit          lost_last;
  } repair_check_t;

  typedef struct {
    logic [63:0] record;
    longint      cycle;
  } repair_seen_t;

  repair_check_t repair_checks [$];
  repair_seen_t  repair_records [$];
  bit            repair_open     = 1'b0;
  int            repair_failures = 0;

  always @(posedge clk_mem)
    if (repair_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1)
      repair_records.push_back('{record: ev_data, cycle: cycle});

  function automatic repair_check_t repair_expect(string name);
    repair_check_t item;
    item.name            = name;
    item.violations_low  = -1;
    item.violations_high = -1;
    item.orders_low      = -1;
    item.orders_high     = -1;
    item.replaced_low    = -1;
    item.replaced_high   = -1;
    item.untracked_low   = -1;
    item.untracked_high  = -1;
    item.lost_low        = -1;
    item.lost_high       = -1;
    item.lost_records_low  = -1;
    item.lost_records_high = -1;
    item.made_low        = -1;
    item.made_high       = -1;
    item.in_order        = 1'b0;
    item.status_sequence = '0;
    item.status_low      = -1;
    item.status_high     = -1;
    item.order_tag       = '0;
    item.tag_span        = 1;
    item.tag_low         = -1;
    item.tag_high        = -1;
    item.tag_itag        = -1;
    item.tag_late        = -1;
    item.tag_seed        = -1;
    item.lost_last       = 1'b0;
    return item;
  endfunction

  function automatic void repair_fail(string name, string message);
    repair_failures++;
    fail($sformatf("case %s: %s", name, message));
  endfunction

  function automatic void repair_bound(string name, string what, int seen, int low, int high);
    if (high < 0)
      return;
    if (seen < low || seen > high)
      repair_fail(name, (low == high) ? $sformatf("%s %0d, expected %0d", what, seen, low)
                                      : $sformatf("%s %0d, expected %0d to %0d", what, seen, low, high));
  endfunction

  function automatic void repair_check();
    repair_check_t item;
    int          violations;
    int          orders;
    int          replaced;
    int          untracked;
    int          lost;
    int          lost_records;
    int          delivered;
    int          status;
    int          named;
    logic [26:0] last_key;
    bit          keyed;
    item       = repair_checks.pop_front();
    violations = 0;
    orders     = 0;
    replaced   = 0;
    untracked  = 0;
    lost       = 0;
    lost_records = 0;
    delivered  = 0;
    status     = -1;
    named     = 0;
    keyed      = 1'b0;
    last_key   = '0;
    foreach (repair_records[i]) begin
      logic [63:0] record;
      record = repair_records[i].record;
      if (record[63:60] == E_LOST) begin
        lost += int'(record[31:0]);
        lost_records++;
        continue;
      end
      delivered++;
      case (record[63:60])
        E_VIOLATION: begin
          violations++;
          if (item.in_order && keyed && record[26:0] <= last_key)
            repair_fail(item.name, $sformatf("E_VIOLATION %016h at cycle %0d after %07h, made later",
                                             record, repair_records[i].cycle, last_key));
          last_key = record[26:0];
          keyed    = 1'b1;
        end
        E_ORDER: begin
          orders++;
          if (record[36:27] - item.order_tag < 10'(item.tag_span) && record[52:37] == DEVICE_ID) begin
            named++;
            if (item.tag_itag >= 0 && record[58:54] != 5'(item.tag_itag))
              repair_fail(item.name, $sformatf("E_ORDER %016h names ITag %0d, expected %0d",
                                               record, record[58:54], item.tag_itag));
            if (item.tag_late >= 0 && record[59] != item.tag_late[0])
              repair_fail(item.name, $sformatf("E_ORDER %016h has late = %0d, expected %0d",
                                               record, record[59], item.tag_late));
            if (item.tag_seed >= 0 && record[53] != item.tag_seed[0])
              repair_fail(item.name, $sformatf("E_ORDER %016h has seed = %0d, expected %0d",
                                               record, record[53], item.tag_seed));
          end
        end
        E_CAM_REPLACED: replaced++;
        E_UNTRACKED:    untracked += int'(record[31:0]);
        E_CONFIG_ANSWER:
          if (record[59:52] == R_STATUS && record[51:44] == item.status_sequence)
            status = int'(record[15:8]);
        default: ;
      endcase
    end
    $display("REPAIR %s: violations %0d, orders %0d, replaced %0d, untracked %0d, lost %0d in %0d E_LOST, delivered %0d%s",
             item.name, violations, orders, replaced, untracked, lost, lost_records, delivered,
             (item.status_high >= 0) ? $sformatf(", STATUS[15:8] %0d", status) : "");
    repair_bound(item.name, "E_VIOLATION records", violations, item.violations_low, item.violations_high);
    repair_bound(item.name, "E_ORDER records", orders, item.orders_low, item.orders_high);
    repair_bound(item.name, "E_CAM_REPLACED records", replaced, item.replaced_low, item.replaced_high);
    repair_bound(item.name, "E_UNTRACKED total", untracked, item.untracked_low, item.untracked_high);
    repair_bound(item.name, "E_LOST total", lost, item.lost_low, item.lost_high);
    repair_bound(item.name, "E_LOST records", lost_records, item.lost_records_low, item.lost_records_high);
    repair_bound(item.name, "records delivered and counted lost", delivered + lost, item.made_low,
                 item.made_high);
    if (item.lost_last) begin
      int after;
      after = 0;
      for (int i = repair_records.size() - 1; i >= 0 && repair_records[i].record[63:60] != E_LOST; i--)
        after++;
      if (after != 0 || repair_records.size() == 0)
        repair_fail(item.name, $sformatf("%0d records delivered after the last E_LOST, expected 0", after));
    end
    if (item.status_high >= 0 && status < 0)
      repair_fail(item.name, $sformatf("no answer to the STATUS read %02h", item.status_sequence));
    else
      repair_bound(item.name, "STATUS[15:8]", status, item.status_low, item.status_high);
    repair_bound(item.name, (item.tag_span > 1) ?
                 $sformatf("E_ORDER records for tags %03h to %03h", item.order_tag,
                           item.order_tag + 10'(item.tag_span - 1)) :
                 $sformatf("E_ORDER records for tag %03h", item.order_tag),
                 named, item.tag_low, item.tag_high);
    repair_records.delete();
    repair_open = 1'b0;
  endfunction

  task automatic repair_action(int what);
    case (what)
      REPAIR_OPEN: begin
        repair_records.delete();
        repair_open = 1'b1;
      end
      REPAIR_CHECK: repair_check();
      default:      fail($sformatf("unknown repair action %0d", what));
    endcase
  endtask

  function automatic void repair_plan_check(repair_check_t item);
    repair_checks.push_back(item);
    act(A_REPAIR, REPAIR_CHECK);
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  // Violation n is a translated write to a page that no fill reaches, so its
  // record's address field rises with n. Numbers run on through the test, so
  // that every record is told apart.
  localparam logic [31:0] REPAIR_PAGES  = 32'h0040_0000;
  localparam logic [35:0] REPAIR_ASIDE  = 36'h0_7E80_0000;
  localparam logic [35:0] REPAIR_SOURCE = 36'h0_7EC0_0000;
  localparam int          REPAIR_SETTLE = 200;

  function automatic void repair_reset();
    seed_reset();
  endfunction

  int repair_number = 0;

  function automatic void violation(string name, int slot);
    demand(name, slot, write_of(REPAIR_PAGES + 32'(repair_number)), only(V_NOT_TRANSLATED),
           "translated write, no translation");
    repair_number++;
  endfunction

  // Sends one cycle for each mask, a violation in every slot whose bit is
  // set. Returns the number of violations.
  function automatic int violations(string name, logic [3:0] masks [$]);
    int count;
    count = 0;
    foreach (masks[c]) begin
      for (int k = 0; k < D2H_SLOTS; k++)
        if (masks[c][k]) begin
          violation(name, k);
          count++;
        end
      next();
    end
    return count;
  endfunction

  function automatic void reads_held(string name, logic [9:0] first, int count, logic [31:0] page);
    for (int i = 0; i < count; i++) begin
      demand(name, i % D2H_SLOTS, read_of(first + 10'(i), page), only(V_PASS), "read held");
      next();
    end
  endfunction

  function automatic void reads_done(logic [9:0] first, int count);
    for (int i = 0; i < count; i += 2) begin
      put(4, hdr_read_cpl(first + 10'(i)));
      if (i + 1 < count) put(5, hdr_read_cpl(first + 10'(i + 1)));
      next();
    end
  endfunction

  function automatic void status_read(logic [7:0] sequence_number);
    put(0, hdr_config(R_STATUS, 1'b0, sequence_number));
    next();
  endfunction

  // ==========================================================================
  // fix_event_burst: records wait in front of the FIFO while it has room
  // ==========================================================================
  function automatic void burst_round(string name, logic [3:0] masks [$]);
    repair_check_t item;
    int            made;
    act(A_REPAIR, REPAIR_OPEN);
    made = violations(name, masks);
    wait_cycles(REPAIR_SETTLE);
    item = repair_expect(name);
    item.violations_low  = made;
    item.violations_high = made;
    item.lost_low        = 0;
    item.lost_high       = 0;
    repair_plan_check(item);
  endfunction

  // Reads A and B held, then their keys come again around a read with a new key.
  function automatic void replace_round(string name, int slot_a, int slot_new, int slot_b, int gap,
                                        bit with_new);
    repair_check_t item;
    logic [31:0]   page;
    page = test_page(33, 50);
    repair_reset();
    map_apart(name, 10'h060, page, REPAIR_SOURCE);
    wait_cycles(FILL_SETTLE);
    demand(name, 0, read_of(10'h200, page), only(V_PASS), "read A");
    demand(name, 1, read_of(10'h201, page), only(V_PASS), "read B");
    next();
    wait_cycles(10);
    act(A_REPAIR, REPAIR_OPEN);
    demand(name, slot_a, read_of(10'h200, page), only(V_PASS), "read with A's key");
    if (gap == 0) begin
      demand(name, slot_b, read_of(10'h201, page), only(V_PASS), "read with B's key");
      next();
    end else begin
      next();
      if (with_new) begin
        demand(name, slot_new, read_of(10'h202, page), only(V_PASS), "read with a new key");
        next();
      end
      if (gap > 1 + with_new) wait_cycles(gap - 1 - with_new);
      demand(name, slot_b, read_of(10'h201, page), only(V_PASS), "read with B's key");
      next();
    end
    wait_cycles(REPAIR_SETTLE);
    item = repair_expect(name);
    item.replaced_low  = 2;
    item.replaced_high = 2;
    item.lost_low      = 0;
    item.lost_high     = 0;
    repair_plan_check(item);
    reads_done(10'h200, 3);
    wait_cycles(16);
  endfunction

  // Reads held at a HASH_SEED write are reported at every later close. The
  // invalidations cover nothing and close after their pass, one every
  // spacing cycles. More than four closes can make more record groups than
  // the checker holds, and the reference model keeps no groups, so such a
  // round checks only the count made.
  function automatic void seed_close_round(string name, int reads, int closes, int spacing,
                                           bit count_only, bit held_back);
    repair_check_t item;
    logic [31:0]   page [2];
    int            made;
    bit            loose;
    loose = held_back || closes > 4;
    page[0] = test_page(100, 51);
    page[1] = test_page(110, 52);
    repair_reset();
    map_apart(name, 10'h061, page[0], REPAIR_SOURCE + 36'h1);
    map_apart(name, 10'h062, page[1], REPAIR_SOURCE + 36'h2);
    wait_cycles(FILL_SETTLE);
    for (int i = 0; i < reads; i++) begin
      demand(name, i % D2H_SLOTS, read_of(10'h210 + 10'(i), page[i % 2]), only(V_PASS), "read held");
      next();
    end
    wait_cycles(10);
    set_register(R_HASH_SEED, 32'd0);
    wait_cycles(CLEAR_DONE + 8);
    for (int i = 0; i < closes; i++) begin
      demand(name, 4, hdr_inv_req(5'(10 + i), REPAIR_ASIDE + 36'(16 * i)), only(V_PASS), "invalidation");
      next();
    end
    wait_cycles(MARK_BOUND + 8);

    // the FIFO full of violations while the closes report
    made = 0;
    if (loose)
      act(A_STRICT, 0);
    if (held_back)
      act(A_READY, 2);
    act(A_REPAIR, REPAIR_OPEN);
    if (held_back) begin
      for (int i = 0; i < 200; i++) begin
        violation(name, 0);
        next();
      end
      made = 200;
    end
    for (int i = 0; i < closes; i++) begin
      demand(name, 1, hdr_inv_cpl(32'h1 << (10 + i)), only(V_PASS), "closing completion");
      next();
      if (spacing > 1) wait_cycles(spacing - 1);
    end
    if (held_back) begin
      wait_cycles(40);
      act(A_READY, 0);
      wait_cycles(2 * REPAIR_SETTLE);
    end else begin
      wait_cycles(REPAIR_SETTLE);
    end
    item = repair_expect(name);
    made += reads * closes;
    item.made_low  = made;
    item.made_high = made;
    if (!count_only) begin
      item.orders_low  = reads * closes;
      item.orders_high = reads * closes;
      item.lost_low    = 0;
      item.lost_high   = 0;
    end
    repair_plan_check(item);
    reads_done(10'h210, reads);
    wait_cycles(16);
    if (loose) begin
      act(A_CHECKPOINT, 0);
      act(A_STRICT, 1);
    end
  endfunction

  function automatic void test_event_burst();
    logic [3:0] masks [$];
    repair_reset();
    masks = '{4'b0011, 4'b0011};
    burst_round("event burst, slots 0 and 1 in two cycles", masks);
    masks = '{4'b1100, 4'b1100};
    burst_round("event burst, slots 2 and 3 in two cycles", masks);
    masks = '{4'b0011, 4'b1100};
    burst_round("event burst, slots 0 and 1, then 2 and 3", masks);
    masks = '{4'b0111, 4'b1000};
    burst_round("event burst, three then one", masks);
    masks = '{4'b1111, 4'b1111};
    burst_round("event burst, four a cycle for two cycles", masks);
    masks.delete();
    repeat (10) masks.push_back(4'b0011);
    burst_round("event burst, twenty at two a cycle", masks);
    masks.delete();
    repeat (10) masks.push_back(4'b1010);
    burst_round("event burst, twenty at two a cycle in slots 1 and 3", masks);

    replace_round("replacements, slots 1, 2 and 3", 1, 2, 3, 2, 1'b1);
    replace_round("replacements, slots 0, 1 and 2", 0, 1, 2, 2, 1'b1);
    replace_round("replacements, slots 3, 2 and 1", 3, 2, 1, 2, 1'b1);
    replace_round("replacements in consecutive cycles", 1, 0, 3, 1, 1'b0);
    replace_round("replacements two cycles apart", 2, 0, 0, 2, 1'b0);
    replace_round("replacements in one cycle", 0, 0, 1, 0, 1'b0);

    seed_close_round("eight held reads, four closes a cycle apart", 8, 4, 1, 1'b0, 1'b0);
    seed_close_round("eight held reads, two closes a cycle apart", 8, 2, 1, 1'b0, 1'b0);
    seed_close_round("eight held reads, four closes two cycles apart", 8, 4, 2, 1'b0, 1'b0);
    seed_close_round("full checker held, one close", CAM_DEPTH, 1, 1, 1'b0, 1'b0);
  endfunction

  // ==========================================================================
  // fix_order_lost_count: every dropped record is counted
  // ==========================================================================
  // Six violations a cycle: four are recorded, two counted lost.
  function automatic void crowd_round(string name, int cycles, int extra);
    repair_check_t item;
    act(A_REPAIR, REPAIR_OPEN);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < D2H_SLOTS; k++)
        violation(name, k);
      for (int k = 0; k < extra; k++)
        demand(name, 4 + k, hdr_inv_cpl(32'h1), only(V_BAD), "invalidation completion in a host slot");
      next();
    end
    wait_cycles(REPAIR_SETTLE);
    item = repair_expect(name);
    item.violations_low  = 4 * cycles;
    item.violations_high = 4 * cycles;
    item.lost_low        = extra * cycles;
    item.lost_high       = extra * cycles;
    repair_plan_check(item);
  endfunction

  function automatic void test_order_lost_count();
    seed_close_round("lost count, eight held reads, two closes", 8, 2, 1, 1'b1, 1'b0);
    seed_close_round("lost count, eight held reads, four closes", 8, 4, 1, 1'b1, 1'b0);
    seed_close_round("lost count, four closes into a full FIFO", 8, 4, 1, 1'b1, 1'b1);
    seed_close_round("lost count, full checker, four closes into a full FIFO", CAM_DEPTH, 4, 1, 1'b1, 1'b1);
    seed_close_round("lost count, six closes a cycle apart, open FIFO", 8, 6, 1, 1'b1, 1'b0);
    seed_close_round("lost count, eight closes two cycles apart, open FIFO", 8, 8, 2, 1'b1, 1'b0);
    repair_reset();
    crowd_round("lost count, six violations a cycle", 3, 2);
    crowd_round("lost count, five violations a cycle", 2, 1);
  endfunction

  // ==========================================================================
  // fix_reset_lost_count and fix_reset_handshake: counts across a reset
  // ==========================================================================
  // With ev_ready low, count violations are made one a cycle, and a reset of
  // one domain clears the FIFO. The count may differ by four (interface,
  // section 9).
  function automatic void reset_count_round(string name, int count, bit core);
    repair_check_t item;
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_READY, 2);
    act(A_REPAIR, REPAIR_OPEN);
    for (int i = 0; i < count; i++) begin
      violation(name, 0);
      next();
    end
    wait_cycles(20);
    if (core) begin
      act(A_CORE_RESET, 0);
      wait_cycles(4);
      act(A_CORE_RESET, 1);
      wait_cycles(CLEAR_DONE + 16);
    end else begin
      act(A_MEM_RESET, 0);
      wait_cycles(4);
      act(A_MEM_RESET, 1);
      wait_cycles(40);
    end
    act(A_READY, 0);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.lost_low  = (count > 4) ? count - 4 : 0;
    item.lost_high = count + 4;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_reset_lost_count();
    repair_reset();
    reset_count_round("core reset, 300 records made, 124 held", 300, 1'b1);
    reset_count_round("core reset, 130 records made", 130, 1'b1);
    reset_count_round("core reset, 200 records made", 200, 1'b1);
    reset_count_round("memory reset, 100 records held", 100, 1'b0);
  endfunction

  function automatic void test_reset_handshake();
    int core_held [7];
    int mixed_held [5];
    bit mixed_core [5];
    core_held  = '{40, 40, 0, 40, 0, 0, 40};
    mixed_held = '{40, 40, 0, 0, 40};
    mixed_core = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    repair_reset();
    foreach (core_held[i])
      reset_count_round($sformatf("core reset %0d of seven, %0d records held", i + 1, core_held[i]),
                        core_held[i], 1'b1);
    for (int i = 0; i < 3; i++)
      reset_count_round($sformatf("memory reset %0d of three, %0d records held", i + 1, 40 * (1 - i % 2)),
                        40 * (1 - i % 2), 1'b0);
    foreach (mixed_held[i])
      reset_count_round($sformatf("%s reset, %0d records held, after the other domain's",
                                  mixed_core[i] ? "core" : "memory", mixed_held[i]),
                        mixed_held[i], mixed_core[i]);
  endfunction

  // ==========================================================================
  // fix_violation_order: cycle order, and slot order within a cycle
  // ==========================================================================
  function automatic void order_round(string name, logic [3:0] masks [$]);
    repair_check_t item;
    int            made;
    act(A_REPAIR, REPAIR_OPEN);
    made = violations(name, masks);
    wait_cycles(REPAIR_SETTLE);
    item = repair_expect(name);
    item.in_order  = 1'b1;
    item.made_low  = made;
    item.made_high = made;
    repair_plan_check(item);
  endfunction

  function automatic void test_violation_order();
    logic [3:0]  masks [$];
    logic [15:0] shift;
    repair_reset();
    masks = '{4'b0011, 4'b0111, 4'b1000};
    order_round("order, slots 0 and 1, then 0 to 2, then 3", masks);
    masks = '{4'b1110, 4'b0001, 4'b1001};
    order_round("order, slots 1 to 3, then 0, then 0 and 3", masks);
    masks = '{4'b1111, 4'b1111, 4'b1111};
    order_round("order, four a cycle", masks);
    masks = '{4'b1000, 4'b0100, 4'b0010, 4'b0001};
    order_round("order, one a cycle from slot 3 down", masks);

    // longer traffic, about two a cycle
    masks.delete();
    shift = 16'hACE1;
    for (int c = 0; c < 48; c++) begin
      shift = {shift[14:0], shift[15] ^ shift[13] ^ shift[12] ^ shift[10]};
      masks.push_back(shift[3:0] & shift[7:4] | shift[11:8] & 4'b0101);
    end
    order_round("order, 48 cycles of mixed slots", masks);
  endfunction

  // ==========================================================================
  // fix_checker_room: entries in use, untracked counts and replacements
  // ==========================================================================
  // Each round starts from a core reset with UNTRACKED_TIME at 16 and holds
  // the given reads, one a cycle, on one page. Case reads then go in the
  // given slots in one cycle: a slot's key is a held read's when its bit in
  // replace is set, a new key otherwise. STATUS is read once every header of
  // the case counts.
  localparam logic [7:0] ROOM_STATUS = 8'hD5;

  function automatic void room_start(string name, int held, logic [31:0] page);
    repair_reset();
    set_register(R_UNTRACKED_TIME, 32'd16);
    act(A_STATUS_CLEAR, 0);
    read_register(R_STATUS);
    act(A_LEARN_DEPTH, 0);
    map_apart(name, 10'h063, page, REPAIR_SOURCE + 36'h3);
    wait_cycles(FILL_SETTLE);
    reads_held(name, 10'h220, held, page);
    wait_cycles(10);
  endfunction

  function automatic void room_finish(string name, int in_use_low, int in_use_high, int untracked,
                                      int replaced_low, int replaced_high);
    repair_check_t item;
    wait_cycles(10);
    status_read(ROOM_STATUS);
    wait_cycles(80);
    item = repair_expect(name);
    item.status_sequence = ROOM_STATUS;
    item.status_low      = in_use_low;
    item.status_high     = in_use_high;
    item.untracked_low   = untracked;
    item.untracked_high  = untracked;
    item.replaced_low    = replaced_low;
    item.replaced_high   = replaced_high;
    item.lost_low        = 0;
    item.lost_high       = 0;
    repair_plan_check(item);
  endfunction

  function automatic void room_round(string name, int held, logic [3:0] slots, logic [3:0] replace,
                                     int in_use, int untracked);
    logic [31:0] page;
    int          fresh;
    int          reused;
    page   = test_page(31, 53);
    fresh  = 0;
    reused = 0;
    room_start(name, held, page);
    act(A_REPAIR, REPAIR_OPEN);
    for (int k = 0; k < D2H_SLOTS; k++)
      if (slots[k]) begin
        if (replace[k]) begin
          demand(name, k, read_of(10'h220 + 10'(reused), page), only(V_PASS), "read with a held read's key");
          reused++;
        end else begin
          demand(name, k, read_of(10'h300 + 10'(fresh), page), only(V_PASS), "read with a new key");
          fresh++;
        end
      end
    next();
    room_finish(name, in_use, in_use, untracked, reused, reused);
  endfunction

  // A read completion of one held read in cycle t, and a read in t + gap
  // with that read's key (same_key) or a new one, in slot 0. A gap of 0
  // puts both in one cycle, the read in the lower slot.
  function automatic void room_free_round(string name, int held, int gap, bit same_key,
                                          int in_use_low, int in_use_high, int untracked,
                                          int replaced_low, int replaced_high);
    logic [31:0] page;
    logic [9:0]  tag;
    page = test_page(31, 54);
    tag  = same_key ? 10'h220 : 10'h300;
    room_start(name, held, page);
    act(A_REPAIR, REPAIR_OPEN);
    if (gap < 0) begin
      demand(name, 0, read_of(tag, page), only(V_PASS), "read");
      next();
      wait_cycles(-gap - 1);
    end
    put(4, hdr_read_cpl(10'h220));
    if (gap == 0)
      demand(name, 0, read_of(tag, page), only(V_PASS), "read");
    next();
    if (gap > 0) begin
      wait_cycles(gap - 1);
      demand(name, 0, read_of(tag, page), only(V_PASS), "read");
      next();
    end
    room_finish(name, in_use_low, in_use_high, untracked, replaced_low, replaced_high);
  endfunction

  function automatic void test_checker_room();
    int depth;
    depth = CAM_DEPTH;

    // replacements in a full or nearly full checker
    room_round($sformatf("%0d held, one replaced", depth), depth, 4'b0001, 4'b0001, depth, 0);
    room_round($sformatf("%0d held, one replaced in slot 3", depth), depth, 4'b1000, 4'b1000, depth, 0);
    room_round($sformatf("%0d held, two replaced", depth), depth, 4'b0011, 4'b0011, depth, 0);
    room_round($sformatf("%0d held, two replaced", depth - 1), depth - 1, 4'b1010, 4'b1010, depth - 1, 0);
    room_round($sformatf("%0d held, three replaced", depth), depth, 4'b0111, 4'b0111, depth, 0);
    room_round($sformatf("%0d held, three replaced", depth - 1), depth - 1, 4'b1110, 4'b1110, depth - 1, 0);
    room_round($sformatf("%0d held, three replaced", depth - 2), depth - 2, 4'b1101, 4'b1101, depth - 2, 0);
    room_round($sformatf("%0d held, four replaced", depth), depth, 4'b1111, 4'b1111, depth, 0);

    // a replacement and a new key in one cycle, every pair of slots
    for (int first = 0; first < D2H_SLOTS; first++)
      for (int second = 0; second < D2H_SLOTS; second++)
        if (first != second)
          room_round($sformatf("%0d held, replacement in slot %0d, new key in slot %0d", depth - 1, first,
                               second), depth - 1, 4'(1 << first) | 4'(1 << second), 4'(1 << first), depth, 0);

    // four new keys, and one more than there is room for
    room_round($sformatf("%0d held, four new keys", depth - 4), depth - 4, 4'b1111, 4'b0000, depth, 0);
    room_round($sformatf("%0d held, four new keys", depth - 3), depth - 3, 4'b1111, 4'b0000, depth, 1);
    room_round($sformatf("%0d held, one new key", depth), depth, 4'b0001, 4'b0000, depth, 1);

    // a key read again after its last completion
    room_free_round("key read again the cycle after its completion", 1, 1, 1'b1, 1, 1, 0, 0, 0);
    room_free_round("key read again two cycles after its completion", 1, 2, 1'b1, 1, 1, 0, 0, 0);
    room_free_round("key read again in its completion's cycle", 1, 0, 1'b1, 0, 1, 0, 0, 1);
    room_free_round("key read again the cycle before its completion", 1, -1, 1'b1, 0, 0, 0, 1, 1);

    // a new key after a completion in a full checker
    room_free_round($sformatf("%0d held, new key the cycle after a completion", depth), depth, 1, 1'b0,
                    depth, depth, 0, 0, 0);
    room_free_round($sformatf("%0d held, new key two cycles after a completion", depth), depth, 2, 1'b0,
                    depth, depth, 0, 0, 0);
    room_free_round($sformatf("%0d held, new key in a completion's cycle", depth), depth, 0, 1'b0,
                    depth - 1, depth - 1, 1, 0, 0);
  endfunction

  // ==========================================================================
  // fix_close_after_done: no report for a read that completed before the close
  // ==========================================================================
  // Page U (PASID 3) sits on set 120, index row 240, which the pass reaches
  // some 480 cycles after its start. ITag 1 covers another page and closes
  // early, ITag 2 covers U. R's last completion is in cycle t and ITag 2's
  // in t + gap, both long before the pass reaches row 240. With early
  // clear, ITag 1 is left out.
  function automatic void close_round(string name, int gap, bit early);
    repair_check_t item;
    logic [31:0]   page;
    logic [35:0]   upage;
    logic [9:0]    tag;
    longint        start;
    page  = test_page(120, 55);
    upage = REPAIR_SOURCE + 36'h40;
    tag   = 10'h240;
    repair_reset();
    demand(name, 0, hdr_trans_req(10'h064, upage, 1'b1, 20'h00003), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h064, page), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);

    act(A_REPAIR, REPAIR_OPEN);
    if (early)
      demand(name, 4, hdr_inv_req(5'd1, REPAIR_ASIDE), only(V_PASS), "invalidation A, another page");
    next();
    start = plan_cycle;
    wait_cycles(1);
    demand(name, 5, hdr_inv_req(5'd2, upage, 1'b0, 1'b1, 20'h00003), only(V_PASS), "invalidation B over U");
    next();
    wait_cycles(3);
    demand(name, 0, read_of(tag, page), only(V_PASS), "read R on U");
    next();
    wait_until(start + 20);
    if (early)
      demand(name, 1, hdr_inv_cpl(32'h0000_0002), only(V_PASS), "early completion of A");
    next();
    wait_until(start + 40 + ((gap < 0) ? gap : 0));
    if (gap < 0) begin
      demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
      next();
      wait_cycles(-gap - 1);
    end
    put(4, hdr_read_cpl(tag));
    if (gap == 0)
      demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
    next();
    if (gap > 0) begin
      wait_cycles(gap - 1);
      demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
      next();
    end
    wait_until(start + MARK_BOUND + 16);
    item = repair_expect(name);
    item.order_tag = tag;
    item.tag_itag  = 2;
    item.tag_late  = 1;
    item.tag_low   = (gap < 0) ? 1 : 0;
    item.tag_high  = (gap > 0) ? 0 : 1;
    item.orders_low  = item.tag_low;
    item.orders_high = item.tag_high;
    repair_plan_check(item);
  endfunction

  function automatic void test_close_after_done();
    for (int gap = 1; gap <= 20; gap++)
      close_round($sformatf("close %0d cycles after the read's completion", gap), gap, 1'b1);
    close_round("close in the read's completion cycle", 0, 1'b1);
    close_round("close the cycle before the read's completion", -1, 1'b1);
    close_round("close 1 cycle after the read's completion, no early close", 1, 1'b0);
    close_round("close 5 cycles after the read's completion, no early close", 5, 1'b0);
  endfunction

  // ==========================================================================
  // fix_itag_reuse_late: a reused ITag leaves the late reports of its last use
  // ==========================================================================
  // Read R on page U (set 120, index row 240) is held on B's translation. B
  // (ITag 2) closes early at +40, so R is owed one late E_ORDER with ITag 2
  // when B's pass reaches row 240, some 480 cycles on. R's completion comes
  // at done_at, and invalidation C, on another page with ITag reuse_itag, is
  // requested at reuse_at and closes at close_at. With with_a, A (ITag 1,
  // another page) closes with B in one completion. A reuse_at of 0 leaves C
  // out.
  function automatic void reuse_round(string name, int done_at, int reuse_at, int close_at,
                                      int reuse_itag, bit with_a);
    repair_check_t item;
    logic [31:0]   page;
    logic [35:0]   upage;
    logic [9:0]    tag;
    longint        start;
    int            last;
    page  = test_page(120, 55);
    upage = REPAIR_SOURCE + 36'h40;
    tag   = 10'h240;
    repair_reset();
    demand(name, 0, hdr_trans_req(10'h064, upage, 1'b1, 20'h00003), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h064, page), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);

    act(A_REPAIR, REPAIR_OPEN);
    if (with_a)
      demand(name, 4, hdr_inv_req(5'd1, REPAIR_ASIDE + 36'h100), only(V_PASS), "invalidation A, another page");
    next();
    start = plan_cycle;
    demand(name, 5, hdr_inv_req(5'd2, upage, 1'b0, 1'b1, 20'h00003), only(V_PASS), "invalidation B over U");
    next();
    wait_cycles(3);
    demand(name, 0, read_of(tag, page), only(V_PASS), "read R on U");
    next();
    wait_until(start + 40);
    demand(name, 2, hdr_inv_cpl(with_a ? 32'h0000_0006 : 32'h0000_0004), only(V_PASS), "early close of B");
    next();

    // R's completion and C, in cycle order
    last = (reuse_at > 0 && close_at > done_at) ? close_at : done_at;
    for (int c = 41; c <= last; c++) begin
      bit busy;
      busy = (c == done_at) || (reuse_at > 0 && (c == reuse_at || c == close_at));
      if (!busy)
        continue;
      wait_until(start + c);
      if (c == done_at)
        put(4, hdr_read_cpl(tag));
      if (reuse_at > 0 && c == reuse_at)
        demand(name, 5, hdr_inv_req(5'(reuse_itag), REPAIR_ASIDE), only(V_PASS), "invalidation C, ITag reused");
      if (reuse_at > 0 && c == close_at)
        demand(name, 1, hdr_inv_cpl(32'h1 << reuse_itag), only(V_PASS), "early close of C");
      next();
    end
    wait_until(start + MARK_BOUND + 16);
    item = repair_expect(name);
    item.order_tag   = tag;
    item.tag_itag    = 2;
    item.tag_late    = 1;
    item.tag_low     = 1;
    item.tag_high    = 1;
    item.orders_low  = 1;
    item.orders_high = 1;
    item.lost_low    = 0;
    item.lost_high   = 0;
    repair_plan_check(item);
  endfunction

  function automatic void test_fix_itag_reuse_late();
    reuse_round("no reuse, R completes at +50", 50, 0, 0, 2, 1'b0);
    reuse_round("ITag 2 reused at +60, closed at +70, R completes at +50", 50, 60, 70, 2, 1'b0);
    reuse_round("ITag 2 reused at +51, closed at +52, R completes at +50", 50, 51, 52, 2, 1'b0);
    reuse_round("ITag 2 reused at +41, closed at +60, R completes at +50", 50, 41, 60, 2, 1'b0);
    reuse_round("ITag 2 reused at +200, closed at +210, R completes at +50", 50, 200, 210, 2, 1'b0);
    reuse_round("ITag 2 reused at +60, closed at +70, R completes at +69", 69, 60, 70, 2, 1'b0);
    reuse_round("ITag 2 reused at +60, closed at +70, R completes at +70", 70, 60, 70, 2, 1'b0);
    reuse_round("ITag 2 reused at +60, closed at +70, R completes at +71", 71, 60, 70, 2, 1'b0);
    reuse_round("A and B close together, no reuse", 50, 0, 0, 2, 1'b1);
    reuse_round("A and B close together, ITag 2 reused at +60, closed at +70", 50, 60, 70, 2, 1'b1);
    reuse_round("A and B close together, ITag 1 reused at +60, closed at +70", 50, 60, 70, 1, 1'b1);
  endfunction

  // ==========================================================================
  // fix_reset_lost_records: E_LOST counts in the FIFO survive a reset
  // ==========================================================================
  // Four violations a cycle drop records and fill the FIFO with E_LOST
  // records. Every record made is delivered or counted, within four over the
  // reset (interface, section 9). With ev_ready high, rst_mem_n is low for
  // reset_len cycles from burst cycle reset_at.
  function automatic void stream_reset_round(string name, int cycles, int per_cycle, int reset_at,
                                             int reset_len);
    repair_check_t item;
    int            last;
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_REPAIR, REPAIR_OPEN);
    last = (reset_at + reset_len > cycles) ? reset_at + reset_len : cycles;
    for (int c = 0; c < last; c++) begin
      if (c == reset_at)
        act(A_MEM_RESET, 0);
      if (c == reset_at + reset_len)
        act(A_MEM_RESET, 1);
      if (c < cycles)
        for (int k = 0; k < per_cycle; k++)
          violation(name, k);
      next();
    end
    act(A_MEM_RESET, 1);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.made_low  = per_cycle * cycles - 4;
    item.made_high = per_cycle * cycles + 4;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  // With ev_ready low, the burst fills the FIFO, then one domain is reset.
  // Every record made is counted lost.
  function automatic void held_reset_round(string name, int cycles, int per_cycle, bit core);
    repair_check_t item;
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_READY, 2);
    act(A_REPAIR, REPAIR_OPEN);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < per_cycle; k++)
        violation(name, k);
      next();
    end
    wait_cycles(20);
    if (core) begin
      act(A_CORE_RESET, 0);
      wait_cycles(4);
      act(A_CORE_RESET, 1);
      wait_cycles(CLEAR_DONE + 16);
    end else begin
      act(A_MEM_RESET, 0);
      wait_cycles(4);
      act(A_MEM_RESET, 1);
      wait_cycles(40);
    end
    act(A_READY, 0);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.lost_low  = per_cycle * cycles - 4;
    item.lost_high = per_cycle * cycles + 4;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_fix_reset_lost_records();
    repair_reset();
    stream_reset_round("four a cycle for 60 cycles, memory reset at 30 for 4", 60, 4, 30, 4);
    stream_reset_round("four a cycle for 60 cycles, memory reset at 10 for 1", 60, 4, 10, 1);
    stream_reset_round("four a cycle for 80 cycles, memory reset at 40 for 10", 80, 4, 40, 10);
    stream_reset_round("four a cycle for 60 cycles, memory reset at 59 for 4", 60, 4, 59, 4);
    stream_reset_round("four a cycle for 60 cycles, memory reset at 62 for 4", 60, 4, 62, 4);
    stream_reset_round("two a cycle for 60 cycles, memory reset at 40 for 4", 60, 2, 40, 4);
    stream_reset_round("one a cycle for 60 cycles, memory reset at 20 for 3", 60, 1, 20, 3);
    held_reset_round("four a cycle for 40 cycles held, core reset", 40, 4, 1'b1);
    held_reset_round("two a cycle for 40 cycles held, core reset", 40, 2, 1'b1);
    held_reset_round("four a cycle for 40 cycles held, memory reset", 40, 4, 1'b0);
    held_reset_round("one a cycle for 40 cycles held, core reset", 40, 1, 1'b1);
  endfunction

  // ==========================================================================
  // fix_lost_starving: E_LOST leaves the queue its turns while the FIFO has room
  // ==========================================================================
  // The FIFO stays far from full, so drops come only from the queue of 16.
  // The queue must still pass records on in at least every other cycle of
  // the burst, so at most half the burst's pushes carry E_LOST records, and
  // the records delivered and counted lost are exactly those made.
  function automatic void starve_round(string name, int cycles, logic [3:0] mask);
    repair_check_t item;
    logic [3:0]    masks [$];
    int            made;
    repeat (cycles) masks.push_back(mask);
    act(A_REPAIR, REPAIR_OPEN);
    made = violations(name, masks);
    wait_cycles(REPAIR_SETTLE);
    item = repair_expect(name);
    item.made_low          = made;
    item.made_high         = made;
    item.violations_low    = cycles / 2 + 8;
    item.violations_high   = made;
    item.lost_records_low  = 0;
    item.lost_records_high = cycles / 2 + 2;
    repair_plan_check(item);
  endfunction

  function automatic void test_fix_lost_starving();
    repair_reset();
    starve_round("four a cycle for 60 cycles", 60, 4'b1111);
    starve_round("four a cycle for 20 cycles", 20, 4'b1111);
    starve_round("three a cycle for 60 cycles", 60, 4'b0111);
    starve_round("three a cycle for 60 cycles, slots 1 to 3", 60, 4'b1110);
    starve_round("two a cycle for 60 cycles", 60, 4'b0011);
    starve_round("two a cycle for 60 cycles, slots 1 and 3", 60, 4'b1010);
  endfunction

  // ==========================================================================
  // fix_lost_mark_far: an E_LOST record far behind the read pointer
  // ==========================================================================
  // With ev_ready low, one violation a cycle fills the FIFO and the queue
  // and drops the rest. Taking open_cycles of records lets the first E_LOST in at the tail,
  // some 110 entries behind the read pointer, and a second burst drops more.
  // Taking as many again must not let a second E_LOST in while the first is
  // still in the FIFO (interface, section 6), so the second one follows the
  // last E_VIOLATION record.
  function automatic void far_mark_round(string name, int first_cycles, int second_cycles,
                                         int open_cycles);
    repair_check_t item;
    int            made;
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_READY, 2);
    act(A_REPAIR, REPAIR_OPEN);
    made = 0;
    for (int c = 0; c < first_cycles; c++) begin
      violation(name, c % D2H_SLOTS);
      made++;
      next();
    end
    wait_cycles(20);
    act(A_READY, 0);
    wait_cycles(open_cycles);
    act(A_READY, 2);
    wait_cycles(20);
    for (int c = 0; c < second_cycles; c++) begin
      violation(name, c % D2H_SLOTS);
      made++;
      next();
    end
    wait_cycles(20);
    act(A_READY, 0);
    wait_cycles(open_cycles);
    act(A_READY, 2);
    wait_cycles(20);
    act(A_READY, 0);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.made_low          = made;
    item.made_high         = made;
    item.in_order          = 1'b1;
    item.lost_records_low  = 2;
    item.lost_records_high = 2;
    item.lost_last         = 1'b1;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_fix_lost_mark_far();
    repair_reset();
    far_mark_round("160 made held, 12 cycles taken, 30 more, 12 taken", 160, 30, 12);
    far_mark_round("160 made held, 24 cycles taken, 40 more, 24 taken", 160, 40, 24);
    far_mark_round("200 made held, 10 cycles taken, 20 more, 10 taken", 200, 20, 10);
  endfunction

  // ==========================================================================
  // held_replace: a replaced read whose entry waits for its late report
  // ==========================================================================
  // Read R on page U (set 120, index row 240) is entered before B's pass
  // marks U, and B closes early at +40, so R's entry waits for the pass some
  // 480 cycles on. Another page is filled after the close, and a read on it
  // with R's key at again_at replaces R and must take a free entry, so STATUS
  // counts both entries until R completes. With full, CAM_DEPTH - 2 reads
  // are held before R and one after it, so that R sits in the entry below
  // the last, and the new read finds no free entry and is counted untracked.
  // R's late report names ITag 2 either way.
  localparam logic [7:0] HELD_STATUS = 8'hD6;

  function automatic void held_replace_round(string name, int again_at, int slot, bit full);
    repair_check_t item;
    logic [31:0]   page;
    logic [31:0]   filler;
    logic [31:0]   other;
    logic [35:0]   upage;
    logic [9:0]    tag;
    longint        start;
    page   = test_page(120, 55);
    filler = test_page(31, 53);
    other  = test_page(31, 54);
    upage  = REPAIR_SOURCE + 36'h40;
    tag    = 10'h240;
    repair_reset();
    set_register(R_UNTRACKED_TIME, 32'd16);
    demand(name, 0, hdr_trans_req(10'h064, upage, 1'b1, 20'h00003), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h064, page), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);
    if (full) begin
      map_apart(name, 10'h063, filler, REPAIR_SOURCE + 36'h3);
      wait_cycles(FILL_SETTLE);
      reads_held(name, 10'h220, CAM_DEPTH - 2, filler);
      wait_cycles(10);
    end

    act(A_REPAIR, REPAIR_OPEN);
    next();
    start = plan_cycle;
    demand(name, 5, hdr_inv_req(5'd2, upage, 1'b0, 1'b1, 20'h00003), only(V_PASS), "invalidation B over U");
    next();
    wait_cycles(3);
    demand(name, 0, read_of(tag, page), only(V_PASS), "read R on U");
    next();
    if (full)
      reads_held(name, 10'h220 + 10'(CAM_DEPTH - 2), 1, filler);
    wait_until(start + 40);
    demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "early close of B");
    next();
    map_apart(name, 10'h065, other, REPAIR_SOURCE + 36'h5);
    wait_cycles(FILL_SETTLE);
    wait_until(start + again_at);
    demand(name, slot, read_of(tag, other), only(V_PASS), "read with R's key on another page");
    next();
    wait_cycles(10);
    status_read(HELD_STATUS);
    wait_cycles(40);
    put(4, hdr_read_cpl(tag));
    next();
    wait_until(start + MARK_BOUND + 16);
    item = repair_expect(name);
    item.status_sequence = HELD_STATUS;
    item.status_low      = full ? CAM_DEPTH : 2;
    item.status_high     = full ? CAM_DEPTH : 2;
    item.replaced_low    = 1;
    item.replaced_high   = 1;
    item.untracked_low   = full ? 1 : 0;
    item.untracked_high  = full ? 1 : 0;
    item.lost_low        = 0;
    item.lost_high       = 0;
    item.order_tag       = tag;
    item.tag_itag        = 2;
    item.tag_late        = 1;
    item.tag_low         = 1;
    item.tag_high        = 1;
    repair_plan_check(item);
    if (full) begin
      reads_done(10'h220, CAM_DEPTH - 1);
      wait_cycles(16);
    end
  endfunction

  function automatic void test_held_replace();
    held_replace_round("R's key read again at +200", 200, 0, 1'b0);
    held_replace_round("R's key read again at +300 in slot 3", 300, 3, 1'b0);
    held_replace_round("R's key read again at +300, checker full", 300, 1, 1'b1);
  endfunction

  // ==========================================================================
  // late_pair: two late groups of different ITags wait at once
  // ==========================================================================
  // B covers four pages from U on. Reads 240 to 248 (even tags) on U and
  // reads 230 to 232 on the other three are entered before B's pass marks
  // them, and B closes early at +40. The pass reports the three reads late
  // on rows 40, 60 and 80, each as a group of its own, and these leave at
  // once, so that the group of the reads on U (row 240) is the fourth since
  // the reset. Page V is filled after B's close, reads 250 and 251 on V are
  // entered before C over V marks them, and C closes early at +250. With
  // ev_ready low from +252 to +800 and the FIFO full of violations, U's
  // group fills the two places for late records in front of the FIFO and
  // still owes records when C's group is made. Every late record must name
  // its own ITag. A round checks the records of the reads on U or on V.
  function automatic void late_pair_round(string name, bit on_v);
    repair_check_t item;
    logic [31:0]   page;
    logic [31:0]   other;
    logic [31:0]   ahead [3];
    logic [35:0]   upage;
    logic [35:0]   vpage;
    longint        start;
    logic [3:0]    masks [$];
    int            made;
    page  = test_page(120, 55);
    other = test_page(31, 54);
    upage = REPAIR_SOURCE + 36'h40;
    vpage = REPAIR_SOURCE + 36'h5;
    for (int i = 0; i < 3; i++)
      ahead[i] = test_page(20 + 10 * i, 56 + i);
    repair_reset();
    for (int i = 0; i < 4; i++) begin
      demand(name, 0, hdr_trans_req(10'h064 + 10'(i), upage + 36'(i), 1'b1, 20'h00003), only(V_PASS),
             "translation request");
      next();
      wait_cycles(2);
      demand(name, 4, hdr_trans_cpl(10'h064 + 10'(i), (i == 0) ? page : ahead[i - 1]), only(V_PASS),
             "translation completion");
      next();
      wait_cycles(FILL_APART);
    end
    wait_cycles(FILL_SETTLE);

    act(A_REPAIR, REPAIR_OPEN);
    next();
    start = plan_cycle;
    demand(name, 5, hdr_inv_req(5'd2, upage | 36'h1, 1'b1, 1'b1, 20'h00003), only(V_PASS),
           "invalidation B over U and the three pages after it");
    next();
    wait_cycles(3);
    for (int i = 0; i < 5; i++) begin
      demand(name, i % 2, read_of(10'h240 + 10'(2 * i), page), only(V_PASS), "read on U");
      if (i % 2 == 1) next();
    end
    next();
    for (int i = 0; i < 3; i++)
      demand(name, i, read_of(10'h230 + 10'(i), ahead[i]), only(V_PASS), "read ahead of U");
    next();
    wait_until(start + 40);
    demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "early close of B");
    next();
    map_apart(name, 10'h065, other, vpage);
    wait_until(start + 200);
    demand(name, 1, read_of(10'h250, other), only(V_PASS), "read 250 on V");
    demand(name, 2, read_of(10'h251, other), only(V_PASS), "read 251 on V");
    next();
    wait_until(start + 210);
    demand(name, 5, hdr_inv_req(5'd3, vpage), only(V_PASS), "invalidation C over V");
    next();
    wait_until(start + 250);
    demand(name, 2, hdr_inv_cpl(32'h0000_0008), only(V_PASS), "early close of C");
    next();

    // FIFO full while both passes report
    act(A_STRICT, 0);
    act(A_READY, 2);
    for (int c = 0; c < 160; c++)
      masks.push_back(4'b0001);
    made = violations(name, masks);
    wait_until(start + 800);
    act(A_READY, 0);
    for (int i = 0; i < 7; i++) begin
      put(4, hdr_read_cpl((i < 5) ? 10'h240 + 10'(2 * i) : 10'h250 + 10'(i - 5)));
      next();
    end
    reads_done(10'h230, 3);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.order_tag   = on_v ? 10'h250 : 10'h240;
    item.tag_span    = on_v ? 2 : 9;
    item.tag_itag    = on_v ? 3 : 2;
    item.tag_late    = 1;
    item.tag_seed    = 0;
    item.tag_low     = on_v ? 2 : 5;
    item.tag_high    = on_v ? 2 : 5;
    item.orders_low  = 10;
    item.orders_high = 10;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_late_pair();
    late_pair_round("late groups of ITags 2 and 3 held, records of the reads on U", 1'b0);
    late_pair_round("late groups of ITags 2 and 3 held, records of the reads on V", 1'b1);
  endfunction

  // ==========================================================================
  // close_wait: a group of E_ORDER records waits behind a full event FIFO
  // ==========================================================================
  // Reads 250 to 258 (even tags) on page U carry ITag 2 of B, whose
  // completion comes at +620, after its pass, so that each read is reported
  // with late = 0 and ITag 2. Fifteen reads on another page are held first,
  // so the five reads on U sit in entries 15 to 19. With ev_ready low from
  // +450 to +800 and the FIFO full of violations, the group fills the two
  // places for E_ORDER records in front of the FIFO and the rest waits in
  // the checker.
  localparam int CLOSE_HELD_BELOW = 15;

  function automatic void close_wait_round(string name);
    repair_check_t item;
    logic [31:0]   page;
    logic [31:0]   filler;
    logic [35:0]   upage;
    longint        start;
    logic [3:0]    masks [$];
    int            made;
    page   = test_page(120, 55);
    filler = test_page(31, 53);
    upage  = REPAIR_SOURCE + 36'h40;
    repair_reset();
    demand(name, 0, hdr_trans_req(10'h064, upage, 1'b1, 20'h00003), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(10'h064, page), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_APART + FILL_SETTLE);
    map_apart(name, 10'h063, filler, REPAIR_SOURCE + 36'h3);
    wait_cycles(FILL_SETTLE);
    reads_held(name, 10'h220, CLOSE_HELD_BELOW, filler);
    wait_cycles(10);

    act(A_REPAIR, REPAIR_OPEN);
    next();
    start = plan_cycle;
    demand(name, 5, hdr_inv_req(5'd2, upage, 1'b0, 1'b1, 20'h00003), only(V_PASS), "invalidation B over U");
    next();
    wait_cycles(3);
    for (int i = 0; i < 5; i++) begin
      demand(name, i % 2, read_of(10'h250 + 10'(2 * i), page), only(V_PASS), "read on U");
      if (i % 2 == 1) next();
    end
    next();

    // FIFO full at B's completion
    wait_until(start + 450);
    act(A_STRICT, 0);
    act(A_READY, 2);
    for (int c = 0; c < 160; c++)
      masks.push_back(4'b0001);
    made = violations(name, masks);
    wait_until(start + 620);
    demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
    next();
    wait_until(start + 800);
    act(A_READY, 0);
    for (int i = 0; i < 5; i++) begin
      put(4, hdr_read_cpl(10'h250 + 10'(2 * i)));
      next();
    end
    reads_done(10'h220, CLOSE_HELD_BELOW);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.order_tag   = 10'h250;
    item.tag_span    = 9;
    item.tag_itag    = 2;
    item.tag_late    = 0;
    item.tag_seed    = 0;
    item.tag_low     = 5;
    item.tag_high    = 5;
    item.orders_low  = 5;
    item.orders_high = 5;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_close_wait();
    close_wait_round("E_ORDER group of ITag 2 held in entries 15 to 19");
  endfunction

  // ==========================================================================
  // close_seed: a waiting E_ORDER group across a HASH_SEED write
  // ==========================================================================
  // A covers four pages from W on and B covers U. Reads 230 to 232 on three
  // of A's pages and reads 250 to 256 on U are entered before the passes
  // mark them, and A closes early at +16, so the pass reports the reads on
  // A's pages late on rows 40, 60 and 80, each as a group of its own, and
  // these leave at once. B's pass marks the reads on U at row 240, and B
  // completes at +620, so their group is the checker's fourth since the
  // reset. With ev_ready low from +450 to +800 and the FIFO full of
  // violations, most of the group still waits at a HASH_SEED write at +640.
  // B completed before the write, so every record of the group must have
  // seed = 0 (interface, section 8) with ITag 2 and late = 0.
  function automatic void close_seed_round(string name);
    repair_check_t item;
    logic [31:0]   page;
    logic [31:0]   ahead [3];
    logic [35:0]   upage;
    logic [35:0]   wpage;
    longint        start;
    logic [3:0]    masks [$];
    int            made;
    page  = test_page(120, 55);
    upage = REPAIR_SOURCE + 36'h40;
    wpage = REPAIR_SOURCE + 36'h80;
    for (int i = 0; i < 3; i++)
      ahead[i] = test_page(20 + 10 * i, 56 + i);
    repair_reset();
    for (int i = 0; i < 4; i++) begin
      demand(name, 0, hdr_trans_req(10'h064 + 10'(i), (i == 0) ? upage : wpage + 36'(i), 1'b1, 20'h00003),
             only(V_PASS), "translation request");
      next();
      wait_cycles(2);
      demand(name, 4, hdr_trans_cpl(10'h064 + 10'(i), (i == 0) ? page : ahead[i - 1]), only(V_PASS),
             "translation completion");
      next();
      wait_cycles(FILL_APART);
    end
    wait_cycles(FILL_SETTLE);

    act(A_REPAIR, REPAIR_OPEN);
    next();
    start = plan_cycle;
    demand(name, 4, hdr_inv_req(5'd1, wpage | 36'h1, 1'b1, 1'b1, 20'h00003), only(V_PASS),
           "invalidation A over four pages from W");
    demand(name, 5, hdr_inv_req(5'd2, upage, 1'b0, 1'b1, 20'h00003), only(V_PASS), "invalidation B over U");
    next();
    wait_cycles(3);
    for (int i = 0; i < 3; i++)
      demand(name, i, read_of(10'h230 + 10'(i), ahead[i]), only(V_PASS), "read on A's pages");
    next();
    for (int i = 0; i < 7; i++) begin
      demand(name, i % 2, read_of(10'h250 + 10'(i), page), only(V_PASS), "read on U");
      if (i % 2 == 1) next();
    end
    next();
    wait_until(start + 16);
    demand(name, 2, hdr_inv_cpl(32'h0000_0002), only(V_PASS), "early close of A");
    next();

    // FIFO full at B's completion and at the write
    wait_until(start + 450);
    act(A_STRICT, 0);
    act(A_READY, 2);
    for (int c = 0; c < 160; c++)
      masks.push_back(4'b0001);
    made = violations(name, masks);
    wait_until(start + 620);
    demand(name, 2, hdr_inv_cpl(32'h0000_0004), only(V_PASS), "completion of B");
    next();
    wait_until(start + 640);
    put(0, hdr_config(R_HASH_SEED, 1'b1, 8'h5C, 32'h0));
    next();
    wait_until(start + 800);
    act(A_READY, 0);
    wait_until(start + 640 + CLEAR_DONE + 8);
    reads_done(10'h230, 3);
    reads_done(10'h250, 7);
    wait_cycles(2 * REPAIR_SETTLE);
    item = repair_expect(name);
    item.order_tag   = 10'h250;
    item.tag_span    = 7;
    item.tag_itag    = 2;
    item.tag_late    = 0;
    item.tag_seed    = 0;
    item.tag_low     = 7;
    item.tag_high    = 7;
    item.orders_low  = 10;
    item.orders_high = 10;
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_close_seed();
    close_seed_round("E_ORDER group of ITag 2 held across a HASH_SEED write");
  endfunction

  // ==========================================================================
  // Group
  // ==========================================================================
  // The probe sweeps run over the offsets around the cases of the design
  // review's finding 52 (24 and 25 on row 10, 514 and 515 on the last row),
  // to keep the run short. +test=probe_mark_close sweeps the full ranges.
  function automatic void test_repairs_events();
    error_limit = 1000;
    watchdog_ns = 1.0e6;
    test_event_burst();
    test_order_lost_count();
    test_reset_lost_count();
    test_reset_handshake();
    test_violation_order();
    test_checker_room();
    test_close_after_done();
    test_fix_itag_reuse_late();
    test_fix_lost_starving();
    test_fix_lost_mark_far();
    test_held_replace();
    test_late_pair();
    test_close_wait();
    test_close_seed();
    probe_sweep(1'b0, 20, 30);
    probe_sweep(1'b1, 510, 520);
  endfunction
