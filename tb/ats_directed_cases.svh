// ============================================================================
// ats_directed_cases.svh : directed cases for tables, queues and ports
// ============================================================================

  // ==========================================================================
  // Untranslated pages above 44 bits, PASIDs in every tracker bank, one set
  // replaced in turn, and all eight large entries
  // ==========================================================================
  localparam logic [19:0] LARGE_PASID = 20'h0ABCD;

  // Entry e spans 2**(9 + e) pages, so every compare of the range is used
  function automatic logic [31:0] large_base(int entry);
    return 32'h0100_0000 + 32'(entry) * 32'h2_0000;
  endfunction

  function automatic logic [31:0] large_span(int entry);
    return (32'h1 << (9 + entry)) - 32'h1;
  endfunction

  function automatic void test_tables();
    logic [31:0] wide [4];
    logic [31:0] owned [4];
    logic [31:0] crowd [6];

    // translations of untranslated pages that need all 48 bits, one per slot
    for (int k = 0; k < 4; k++) begin
      wide[k] = test_page(20 + 5 * k, 70 + k);
      put(k, hdr_trans_req(10'h2A0 + 10'(k), 36'hA_4000_0000 + 36'(k)));
    end
    next();
    wait_cycles(3);
    for (int k = 0; k < 4; k++) begin
      put(4 + k % 2, hdr_trans_cpl(10'h2A0 + 10'(k), wide[k]));
      next();
      wait_cycles(FILL_SPACING + 1);
    end

    // one PASID translation in each tracker bank
    for (int k = 0; k < 4; k++) begin
      owned[k] = test_page(40 + 5 * k, 74 + k);
      put(k, hdr_trans_req(10'h2B0 + 10'(k), 36'h0_7C00_0000 + 36'(k), 1'b1, 20'hAAAAA ^ 20'(k)));
    end
    next();
    wait_cycles(3);
    for (int k = 0; k < 4; k++) begin
      put(5 - k % 2, hdr_trans_cpl(10'h2B0 + 10'(k), owned[k]));
      next();
      wait_cycles(FILL_SPACING + 1);
    end

    // eight translations of 2 MiB to 256 MiB with a PASID fill the large table
    for (int e = 0; e < 8; e++) begin
      put(e % 4, hdr_trans_req(10'h280 + 10'(e), 36'h0_7B00_0000 + 36'(e) * 36'h2_0000 + 36'(e),
                               1'b1, LARGE_PASID));
      if (e % 4 == 3) next();
    end
    wait_cycles(3);
    for (int e = 0; e < 8; e++) begin
      put(4 + e % 2, hdr_trans_cpl(10'h280 + 10'(e), large_base(e) | (large_span(e) >> 1), 1'b1));
      next();
      wait_cycles(FILL_SPACING + 1);
    end

    // six fills into set 117: the fifth and sixth replace the first two ways
    for (int i = 0; i < 6; i++) begin
      crowd[i] = test_page(117, 80 + i);
      map_page(10'h290 + 10'(i), crowd[i], 36'h0_7D00_0000 + 36'(i));
    end
    wait_cycles(FILL_SETTLE);

    // every translation is live
    for (int k = 0; k < 4; k++)
      put(k, read_of(10'h3A0 + 10'(k), wide[k]));
    next();
    for (int k = 0; k < 4; k++)
      put(k, read_of(10'h3A4 + 10'(k), owned[k]));
    next();
    for (int e = 0; e < 8; e += 2) begin
      put(0, read_of(10'h3A8 + 10'(e), large_base(e) + large_span(e)));
      put(1, read_of(10'h3A9 + 10'(e), large_base(e + 1) + large_span(e + 1)));
      put(2, write_of(large_base(e) + (large_span(e) >> 1) + 32'h1));
      put(3, write_of(large_base(e + 1) + 32'h101));
      next();
    end
    for (int i = 0; i < 6; i += 3) begin
      for (int j = 0; j < 3; j++)
        put(j, read_of(10'h3B0 + 10'(i + j), crowd[i + j]));
      next();
    end
    wait_cycles(8);
    for (int i = 0; i < 8; i += 2) begin
      put(4, hdr_read_cpl(10'h3A0 + 10'(i)));
      put(5, hdr_read_cpl(10'h3A1 + 10'(i)));
      next();
    end
    for (int e = 0; e < 8; e += 2) begin
      put(4, hdr_read_cpl(10'h3A8 + 10'(e)));
      put(5, hdr_read_cpl(10'h3A9 + 10'(e)));
      next();
    end
    for (int i = 0; i < 6; i += 2) begin
      put(4, hdr_read_cpl(10'h3B0 + 10'(i)));
      put(5, hdr_read_cpl(10'h3B1 + 10'(i)));
      next();
    end
    wait_cycles(8);

    // invalidations by PASID, one above 44 bits, and two whose PASID
    // differs from that of the large entries they span
    put(4, hdr_inv_req(5'd16, 36'h0_7C00_0000, 1'b0, 1'b1, 20'hAAAAA));
    put(5, hdr_inv_req(5'd17, 36'h0_7C00_0001, 1'b0, 1'b1, 20'hAAAAB));
    next();
    put(4, hdr_inv_req(5'd18, 36'h0_7C00_0002, 1'b0, 1'b1, 20'hAAAA8));
    put(5, hdr_inv_req(5'd19, 36'h0_7C00_0003, 1'b0, 1'b1, 20'hAAAA9));
    next();
    put(4, hdr_inv_req(5'd20, 36'hA_4000_0002));
    next();
    put(4, hdr_inv_req(5'd24, 36'h0_7B07_FFFF, 1'b1, 1'b1, LARGE_PASID ^ 20'h00001));
    put(5, hdr_inv_req(5'd25, 36'h0_7B07_FFFF, 1'b1, 1'b1, LARGE_PASID ^ 20'h10000));
    next();
    wait_cycles(MARK_BOUND);
    put(0, hdr_inv_cpl(32'h031F_0000));
    next();
    wait_cycles(4);
    for (int k = 0; k < 4; k++)
      put(k, read_of(10'h3C0 + 10'(k), owned[k]));
    next();
    for (int k = 0; k < 4; k++)
      put(k, (k == 2) ? write_of(wide[k]) : read_of(10'h3C4 + 10'(k), wide[k]));
    next();
    for (int e = 0; e < 8; e += 4) begin
      for (int k = 0; k < 4; k++)
        put(k, read_of(10'h3C8 + 10'(e + k), large_base(e + k) + 32'h1C0));
      next();
    end
    wait_cycles(8);
    for (int i = 0; i < 16; i += 2) begin
      put(4, hdr_read_cpl(10'h3C0 + 10'(i)));
      put(5, hdr_read_cpl(10'h3C1 + 10'(i)));
      next();
    end
    wait_cycles(8);

    // a slot 5 invalidation with their PASID makes every large entry stale
    put(5, hdr_inv_req(5'd26, 36'h0_7B07_FFFF, 1'b1, 1'b1, LARGE_PASID));
    next();
    wait_cycles(MARK_BOUND);
    put(1, hdr_inv_cpl(32'h0400_0000));
    next();
    wait_cycles(4);
    for (int e = 0; e < 8; e += 4) begin
      for (int k = 0; k < 4; k++)
        put(k, (k % 2) ? write_of(large_base(e + k) + 32'h3) : read_of(10'h3D0 + 10'(e + k), large_base(e + k) + 32'h180));
      next();
    end
    wait_cycles(16);
  endfunction

  // ==========================================================================
  // Request write buffer and completion queues of the tracker
  // ==========================================================================
  // A completion whose request is still the third buffered write of its bank
  // must wait for the write. Its request asks for no write, so a read of the
  // older row would show as a write permission.
  //
  // With lead set, a fill on port 1 in the cycle before keeps the mirror's
  // fill buffer moving, so that a read of the row taken too early would
  // still be mirrored and seen.
  function automatic void buffered_completion(logic [9:0] first, int slot, int set, bit lead = 1'b0);
    logic [9:0]  busy_tag [3];
    logic [9:0]  request_tag [3];
    logic [31:0] page;
    for (int i = 0; i < 3; i++) begin
      busy_tag[i]    = first + 10'(4 * i);
      request_tag[i] = first + 10'(4 * i + 12);
    end
    page = test_page(set, 90);

    // the row first holds a translation that allows writes
    map_page(request_tag[2], test_page(set, 91), 36'h0_7E00_0000 + 36'(set));
    for (int i = 0; i < 3; i++) begin
      put(0, hdr_trans_req(busy_tag[i], 36'h0_7E00_0100 + 36'(4 * set + i)));
      if (lead && i == 0) put(1, hdr_trans_req(first + 10'd2, 36'h0_7E00_0180 + 36'(set)));
      next();
    end
    wait_cycles(4);
    if (lead) begin
      put(5, hdr_trans_cpl(first + 10'd2, large_page(set + 4, 92), 1'b1));
      next();
    end

    // three bank reads in a row keep the three requests buffered, and their
    // fills go to the large table, so that the mirror takes the last one
    for (int i = 0; i < 3; i++) begin
      put(0, hdr_trans_req(request_tag[i], 36'h0_7E00_0200 + 36'(4 * set + i), 1'b0, '0, i == 2));
      put(4, hdr_trans_cpl(busy_tag[i], test_page(set + 1 + i, 92) & ~32'h1, 1'b1));
      next();
    end
    put(slot, hdr_trans_cpl(request_tag[2], page));
    next();
    wait_cycles(FILL_SETTLE + 2);
    put(0, write_of(page));
    put(1, read_of(10'h3E0, page));
    next();
    wait_cycles(FILL_SPACING);
    for (int i = 0; i < 2; i++) begin
      put(4 + i, hdr_trans_cpl(request_tag[i], page, 1'b0, 1'b0, 1'b0));
      next();
    end
    put(4, hdr_read_cpl(10'h3E0));
    next();
    wait_cycles(FILL_SPACING + 1);
  endfunction

  function automatic void test_tracker_queues();
    logic [9:0]  tag [7];
    logic [31:0] page [8];

    buffered_completion(10'h240, 4, 30);
    buffered_completion(10'h260, 5, 34);

    // both fill ports read their queues in one cycle, bank 0 on port 0
    tag = '{10'h2D1, 10'h2D5, 10'h2D0, 10'h2D4, 10'h2D2, 10'h2D6, 10'h2D8};
    for (int i = 0; i < 7; i++)
      page[i] = test_page(60 + 3 * i, 93);
    put(0, hdr_trans_req(tag[0], 36'h0_7E00_1000));
    put(1, hdr_trans_req(tag[2], 36'h0_7E00_1002));
    put(2, hdr_trans_req(tag[4], 36'h0_7E00_1004));
    next();
    put(0, hdr_trans_req(tag[1], 36'h0_7E00_1001));
    put(1, hdr_trans_req(tag[3], 36'h0_7E00_1003));
    put(2, hdr_trans_req(tag[5], 36'h0_7E00_1005));
    next();
    put(0, hdr_trans_req(tag[6], 36'h0_7E00_1006));
    next();
    wait_cycles(4);
    for (int i = 0; i < 6; i += 2) begin
      put(4, hdr_trans_cpl(tag[i], page[i]));
      put(5, hdr_trans_cpl(tag[i + 1], page[i + 1]));
      next();
    end
    wait_cycles(FILL_SPACING + 4);
    put(4, hdr_trans_cpl(tag[6], page[6]));
    next();
    wait_cycles(FILL_SETTLE + 2);
    put(2, read_of(10'h3E1, page[6]));
    next();
    wait_cycles(8);
    put(5, hdr_read_cpl(10'h3E1));
    next();
    wait_cycles(FILL_SPACING + 1);

    // request and completion of one tag in one cycle, every bank and slot
    for (int i = 0; i < 8; i++) begin
      page[i] = test_page(80 + 3 * i, 94);
      put(0, hdr_trans_req(10'h2E0 + 10'(i), 36'h0_7E00_2000 + 36'(i)));
      put(4 + i / 4, hdr_trans_cpl(10'h2E0 + 10'(i), page[i]));
      next();
      wait_cycles(FILL_SPACING + 1);
    end
    wait_cycles(FILL_SETTLE);
    for (int i = 0; i < 8; i += 4) begin
      for (int k = 0; k < 4; k++)
        put(k, read_of(10'h3E8 + 10'(i + k), page[i + k]));
      next();
    end
    wait_cycles(8);
    for (int i = 0; i < 8; i += 2) begin
      put(4, hdr_read_cpl(10'h3E8 + 10'(i)));
      put(5, hdr_read_cpl(10'h3E9 + 10'(i)));
      next();
    end
    wait_cycles(8);
  endfunction

  // Completions two a cycle, to the banks listed in slot order. The tags
  // are requested first, one a cycle.
  function automatic void completion_pairs(logic [9:0] first, int banks [], int set);
    for (int i = 0; i < banks.size(); i++) begin
      put(0, hdr_trans_req(first + 10'(4 * i + banks[i]), 36'h0_7F50_0000 + 36'(first) + 36'(i)));
      next();
    end
    wait_cycles(4);
    for (int i = 0; i < banks.size(); i += 2) begin
      put(4, hdr_trans_cpl(first + 10'(4 * i + banks[i]), test_page(set + i, 96)));
      put(5, hdr_trans_cpl(first + 10'(4 * i + 4 + banks[i + 1]), test_page(set + i + 1, 96)));
      next();
    end
    for (int i = 0; i < 3; i++) begin
      put(4, hdr_read_cpl(10'h3FE));
      put(5, hdr_read_cpl(10'h3FF));
      next();
    end
    wait_cycles(FILL_SPACING + 4);
  endfunction

  // Bank 1 holds two completions while port 0 serves bank 0. The host slots
  // then carry read completions, whose page lies in set 0, so a drop taken
  // for them would mark set 0 lost, and a read of set 0 must still miss as
  // not translated. The sequence runs twice, with one turn of the port in
  // between, so that bank 0 is served first once whatever turn the port
  // starts with.
  function automatic void test_queue_full();
    completion_pairs(10'h200, '{0, 0, 0, 0, 1, 1}, 40);
    completion_pairs(10'h218, '{0, 0, 1, 0}, 46);
    completion_pairs(10'h228, '{0, 0, 0, 0, 1, 1}, 50);
    wait_cycles(FILL_SETTLE);
    put(2, read_of(10'h3E0, page_in_set(25'h0A5_C123, 7'd0, 32'd0)));
    next();
    wait_cycles(FILL_SPACING);
  endfunction

  // ==========================================================================
  // Answers while the FIFO is full
  // ==========================================================================
  // Nine answers wait behind a full FIFO with the port held: four in the
  // reserved entries, the others in the answer queue. None may be lost.
  function automatic void test_answers_full();
    logic [31:0] other;
    other = test_page(23, 9);
    act(A_STRICT, 0);
    act(A_READY, 2);
    act(A_ANSWERS, 0);
    for (int i = 0; i < 300; i++) begin
      put(i % 4, read_of(10'h321, other));
      if (i >= 150 && i < 240 && i % 10 == 0) put(5, hdr_config(R_FILTER_ID, 1'b0, 8'(i)));
      next();
    end
    wait_cycles(20);
    act(A_READY, 0);
    wait_cycles(300);
    act(A_CHECK_ANSWERS, 9);
  endfunction

  // Four packets in one cycle and then one a cycle, with the port always
  // ready: every packet is answered.
  function automatic void test_answer_burst();
    act(A_STRICT, 1);
    act(A_READY, 0);
    wait_cycles(16);
    for (int k = 0; k < 4; k++)
      put(k, hdr_config(R_FILTER_MASK, 1'b0, 8'h60 + 8'(k)));
    next();
    for (int i = 0; i < 4; i++) begin
      put(5, hdr_config(R_FILTER_MASK, 1'b0, 8'h64 + 8'(i)));
      next();
    end
    wait_cycles(64);

    // a configuration packet in every slot of one cycle
    for (int k = 0; k < SLOTS; k++)
      put(k, hdr_config(R_FILTER_MASK, 1'b0, 8'h70 + 8'(k)));
    next();
    wait_cycles(64);
  endfunction

  // ==========================================================================
  // A new untracked period at a write of UNTRACKED_TIME
  // ==========================================================================
  // A count held at the write leaves within the new period, long before the
  // old one would have ended.
  localparam int UNTRACKED_MARK  = 0;
  localparam int UNTRACKED_CHECK = 1;

  real untracked_window_start;
  real untracked_window_end;
  bit  untracked_window_met;

  initial untracked_window_start = -1.0;

  always @(posedge clk_mem)
    if (untracked_window_start >= 0.0 && rst_mem_n === 1'b1 && ev_valid === 1'b1 &&
        ev_ready === 1'b1 && ev_data[63:60] == E_UNTRACKED &&
        $realtime >= untracked_window_start && $realtime <= untracked_window_end)
      untracked_window_met = 1'b1;

  task automatic directed_action(int what);
    case (what)
      UNTRACKED_MARK: begin
        untracked_window_start = $realtime;
        untracked_window_end   = $realtime + real'(int'(model.untracked_time) + 48) * bench_period;
        untracked_window_met   = 1'b0;
      end
      UNTRACKED_CHECK: begin
        if (!untracked_window_met)
          fail($sformatf("no E_UNTRACKED within %0d cycles of the write of UNTRACKED_TIME",
                         model.untracked_time + 48));
        untracked_window_start = -1.0;
      end
      default: weakness_action(what);
    endcase
  endtask

  function automatic void test_untracked_restart();
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_register(R_UNTRACKED_TIME, 32'd4000);
      wait_cycles(20);
      put(0, hdr_translated(1'b0, 10'h3FF, 52'h1_0000_0000));
      next();
      wait_cycles(100);
      put(slot, hdr_config(R_UNTRACKED_TIME, 1'b1, 8'h90 + 8'(slot), 32'd200));
      next();
      act(A_DIRECTED, UNTRACKED_MARK);
      wait_cycles(300);
      act(A_DIRECTED, UNTRACKED_CHECK);
    end
    set_register(R_UNTRACKED_TIME, 32'd64);
    wait_cycles(16);
  endfunction

  // ==========================================================================
  // Invalidation numbers far from both ends of the free list
  // ==========================================================================
  // Slot 4 takes the lowest free number and slot 5 the highest. Thirty-two
  // requests, completed at once, hold numbers 0 to 15 and 45 to 60 while
  // they retire, and the next requests take numbers 16 to 28 and 44 down, so
  // that chosen ITags land on numbers 27, 28 and 43. Reads on translations
  // pending on numbers 27 and 43 must carry exactly their ITags, and an early
  // completion of number 28 must make its translation stale when the pass
  // gets there.
  function automatic void number_round(logic [4:0] itag_27, logic [4:0] itag_43, int round);
    logic [31:0] page [3];
    logic [35:0] upage [3];
    logic [4:0]  low [13];
    logic [4:0]  high [13];
    logic [9:0]  read_tag;
    longint      start;

    // every number free and the checker empty
    act(A_STATUS_CLEAR, 0);
    read_register(R_STATUS);
    act(A_CHECK_CAM_EMPTY, 0);

    for (int i = 0; i < 3; i++) begin
      page[i]  = test_page(100 + 7 * i, 95 + round);
      upage[i] = 36'h0_7F10_0000 + 36'(4 * round + i);
      map_page(10'h2F0 + 10'(4 * round + i), page[i], upage[i]);
    end
    wait_cycles(FILL_SETTLE);

    for (int j = 0; j < 16; j++) begin
      put(4, hdr_inv_req(5'(2 * j), 36'h0_7F00_0000 + 36'(2 * j)));
      put(5, hdr_inv_req(5'(2 * j + 1), 36'h0_7F00_0000 + 36'(2 * j + 1)));
      next();
    end
    wait_cycles(8);
    put(0, hdr_inv_cpl(32'hFFFF_FFFF));
    next();
    wait_cycles(4);

    // ITags 0 to 25, with the chosen ones moved to their places
    for (int j = 0; j < 13; j++) begin
      low[j]  = 5'(2 * j);
      high[j] = 5'(2 * j + 1);
    end
    for (int j = 0; j < 13; j++) begin
      if (low[j] == itag_27)  begin low[j] = low[11];   low[11] = itag_27; end
      if (high[j] == itag_27) begin high[j] = low[11];  low[11] = itag_27; end
    end
    for (int j = 0; j < 13; j++) begin
      if (low[j] == 5'd24)    begin low[j] = low[12];   low[12] = 5'd24; end
      if (high[j] == 5'd24)   begin high[j] = low[12];  low[12] = 5'd24; end
    end
    for (int j = 0; j < 13; j++) begin
      if (low[j] == itag_43 && j < 11)  begin low[j] = high[1];  high[1] = itag_43; end
      if (high[j] == itag_43) begin high[j] = high[1]; high[1] = itag_43; end
    end
    for (int j = 0; j < 13; j++) begin
      put(4, hdr_inv_req(low[j], (j == 11) ? upage[0] : (j == 12) ? upage[1] :
                                 36'h0_7F00_0100 + 36'(low[j])));
      put(5, hdr_inv_req(high[j], (j == 1) ? upage[2] : 36'h0_7F00_0100 + 36'(high[j])));
      next();
    end
    start = plan_cycle;
    put(4, hdr_inv_req(5'd28, 36'h0_7F00_0200));
    next();
    wait_cycles(10);
    put(1, hdr_inv_cpl(32'h0100_0000));
    next();
    wait_until(start + MARK_BOUND);

    read_tag = 10'h3F0 + 10'(8 * round);
    for (int k = 0; k < 4; k++)
      put(k, read_of(read_tag + 10'(k), page[0]));
    next();
    put(2, read_of(read_tag + 10'd4, page[2]));
    put(3, read_of(read_tag + 10'd5, page[1]));
    next();
    wait_cycles(8);
    put(0, hdr_inv_cpl(32'h1000_0000));
    next();
    wait_cycles(12);
    put(0, hdr_inv_cpl((32'h1 << itag_27) | (32'h1 << itag_43)));
    next();
    wait_cycles(8);
    for (int k = 0; k < 6; k += 2) begin
      put(4, hdr_read_cpl(read_tag + 10'(k)));
      put(5, hdr_read_cpl(read_tag + 10'(k + 1)));
      next();
    end
    put(2, hdr_inv_cpl(32'h03FF_FFFF & ~((32'h1 << itag_27) | (32'h1 << itag_43) | 32'h0100_0000)));
    next();
    wait_cycles(16);
  endfunction

  function automatic void test_numbers();
    wait_cycles(2 * MARK_BOUND);
    number_round(5'd22, 5'd12, 0);
    wait_cycles(2 * MARK_BOUND + 64);
    number_round(5'd12, 5'd3, 1);
  endfunction

  // ==========================================================================
  // Every checker entry marked by the pass, on time and late
  // ==========================================================================
  // Twenty-four reads on four translations fill the checker. One
  // invalidation covering all four then reaches every entry: through the pass
  // before its completion in the first round, and after an early completion
  // in the second.
  // The pages take way 0 of sets that hold nothing else.
  function automatic void checker_round(int round, bit early, int first_set, int set_step);
    logic [31:0] page [4];
    logic [9:0]  read_tag;
    longint      start;
    read_tag = 10'h240 + 10'(32 * round);
    for (int i = 0; i < 4; i++) begin
      page[i] = test_page(first_set + set_step * i, 100 + round);
      map_page(10'h2C0 + 10'(4 * round + i), page[i], 36'h0_7F20_0000 + 36'(16 * round + i));
    end
    wait_cycles(FILL_SETTLE);
    for (int c = 0; c < 6; c++) begin
      for (int k = 0; k < 4; k++)
        put(k, read_of(read_tag + 10'(4 * c + k), page[(c + k) % 4]));
      next();
    end
    wait_cycles(8);
    put(4, hdr_inv_req(5'(8 + round), 36'h0_7F20_0003 + 36'(16 * round), 1'b1));
    next();
    start = plan_cycle;
    if (early)
      wait_cycles(10);
    else
      wait_until(start + MARK_BOUND);
    put(0, hdr_inv_cpl(32'h1 << (8 + round)));
    next();
    wait_until(start + MARK_BOUND + 16);
    for (int i = 0; i < 24; i += 2) begin
      put(4, hdr_read_cpl(read_tag + 10'(i)));
      put(5, hdr_read_cpl(read_tag + 10'(i + 1)));
      next();
    end
    wait_cycles(16);
  endfunction

  function automatic void test_checker_entries();
    checker_round(0, 1'b0, 10, 29);
    checker_round(1, 1'b1, 3, 5);
  endfunction

  // ==========================================================================
  // Late report of a read on the second record of an index row
  // ==========================================================================
  // Way 1 of set 9 is the second record of its index row. The completion
  // comes before the pass reaches the row, so the pass must report the read
  // late when it gets there.
  function automatic void test_late_second_record();
    logic [31:0] page [2];
    longint      start;
    for (int i = 0; i < 2; i++) begin
      page[i] = test_page(9, 120 + i);
      map_page(10'h2FC + 10'(i), page[i], 36'h0_7F40_0000 + 36'(i));
    end
    wait_cycles(FILL_SETTLE);
    put(0, read_of(10'h2F0, page[1]));
    next();
    wait_cycles(8);
    put(4, hdr_inv_req(5'd30, 36'h0_7F40_0001));
    next();
    start = plan_cycle;
    wait_cycles(10);
    put(0, hdr_inv_cpl(32'h4000_0000));
    next();
    wait_until(start + MARK_BOUND + 16);
    put(4, hdr_read_cpl(10'h2F0));
    next();
    wait_cycles(16);
  endfunction

  // ==========================================================================
  // Lookups of a set while its fills still wait to be written
  // ==========================================================================
  // A read of another page in the set, in every cycle around each fill,
  // must miss whatever the write queue holds.
  function automatic void test_fill_forwarding();
    logic [31:0] page [5];
    for (int i = 0; i < 5; i++)
      page[i] = test_page(50, 110 + i);
    for (int i = 0; i < 4; i++) begin
      put(0, hdr_trans_req(10'h2E8 + 10'(i), 36'h0_7F30_0000 + 36'(i)));
      next();
      wait_cycles(FILL_SPACING);
      put(4 + i % 2, hdr_trans_cpl(10'h2E8 + 10'(i), page[i]));
      next();
      for (int d = 0; d < 12; d++) begin
        put(3, read_of(10'h3C0 + 10'(d), page[4]));
        if (d % 3 == 0) put(1, read_of(10'h3D0 + 10'(d), page[4]));
        
        next();
      end
      wait_cycles(8);
    end
  endfunction

  // ==========================================================================
  // Translated pages shared by several untranslated pages
  // ==========================================================================
  // Set 13 takes three sources of page T and one other page. The third
  // source finds T in both index rows of the set, and a fill of the first
  // source again must rewrite its own way, all while a pass runs. In set 17
  // a new page replaces a live way of page U and takes U's other way with
  // it, and the next replacement takes the way after it. In set 15 a fill
  // that an open invalidation refuses kills both ways of its page. In set 19
  // the second source of page V is filled again in way 1 after another
  // fill has left the engine. Once the first two sources of T and the first
  // of V are invalidated, the third source of T serves T, and a read through
  // V's second source is tracked and reported when that source goes too.
  // Every fill comes before the first number of the case is freed, so the
  // model takes each fill as certain.
  function automatic void test_aliases();
    logic [31:0] shared;
    logic [31:0] other;
    logic [31:0] second;
    logic [31:0] crowd [5];
    logic [31:0] refused_page;
    logic [31:0] aside;
    logic [31:0] third;
    logic [31:0] filler;
    int          order_set [12];
    int          order_page [12];
    longint      start;
    shared       = test_page(13, 124);
    other        = test_page(13, 125);
    second       = test_page(17, 124);
    refused_page = test_page(15, 124);
    aside        = test_page(15, 125);
    third        = test_page(19, 124);
    filler       = test_page(19, 125);
    order_set    = '{0, 0, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1};
    order_page   = '{0, 1, 2, 3, 0, 1, 2, 4, 3, 5, 4, 5};
    for (int i = 0; i < 5; i++)
      crowd[i] = test_page(17, 125 + i);

    // numbers of the cases before are all freed
    wait_cycles(3 * MARK_BOUND);
    map_source(10'h0E0, shared, 36'h0_7E00_0000, 1'b1, 20'h00011);
    map_source(10'h0E1, other, 36'h0_7E00_0001);
    map_source(10'h0E2, shared, 36'h0_7E00_0002, 1'b1, 20'h00012);
    put(4, hdr_inv_req(5'd29, 36'h0_7E10_0000));
    next();
    map_source(10'h0E3, shared, 36'h0_7E00_0003);
    map_source(10'h0E4, shared, 36'h0_7E00_0000, 1'b1, 20'h00011);
    wait_cycles(FILL_SETTLE);

    // four live ways of T: reads pass but are not tracked
    put(0, read_of(10'h0D0, shared));
    put(1, read_of(10'h0D1, other));
    put(2, write_of(shared));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h0D0));
    put(5, hdr_read_cpl(10'h0D1));
    next();

    // two ways of U, then a new page replaces the first
    map_source(10'h0E5, second, 36'h0_7E30_0000);
    map_source(10'h0E6, second, 36'h0_7E30_0001);
    for (int i = 0; i < 3; i++)
      map_source(10'h0E7 + 10'(i), crowd[i], 36'h0_7E30_0002 + 36'(i));
    wait_cycles(FILL_SETTLE);
    put(0, read_of(10'h0D3, second));
    put(1, read_of(10'h0D4, crowd[2]));
    put(2, write_of(second));
    put(3, write_of(crowd[0]));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h0D3));
    put(5, hdr_read_cpl(10'h0D4));
    next();

    // the round-robin pointer has moved past the replaced way: the fourth
    // new page takes the freed way 1 and the fifth replaces it
    wait_cycles(2 * FILL_SETTLE + 2);
    for (int i = 3; i < 5; i++)
      map_source(10'h0E7 + 10'(i), crowd[i], 36'h0_7E30_0002 + 36'(i));
    wait_cycles(FILL_SETTLE);
    put(0, write_of(crowd[2]));
    put(1, write_of(crowd[3]));
    put(2, write_of(crowd[4]));
    next();

    // two replacements in turn in sets 11 and 27, with a fill of the other
    // set into another way between those of set 11
    for (int n = 0; n < 12; n++) begin
      int k;
      int i;
      k = order_set[n];
      i = order_page[n];
      map_source(10'h0C0 + 10'(8 * k + i), test_page(11 + 16 * k, 130 + i),
                 36'h0_7E50_0000 + 36'(8 * k + i));
    end
    wait_cycles(FILL_SETTLE);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 6; i += 3) begin
        for (int j = 0; j < 3; j++)
          put(j, write_of(test_page(11 + 16 * k, 130 + i + j)));
        next();
      end

    // a refill of the source in way 1 of set 19, after another fill
    map_source(10'h0EE, third, 36'h0_7E40_0000);
    map_source(10'h0EF, third, 36'h0_7E40_0001);
    map_source(10'h0F1, filler, 36'h0_7E40_0002);
    map_source(10'h0F2, third, 36'h0_7E40_0001);

    // refused fill with two ways of its page in the set
    map_source(10'h0EA, refused_page, 36'h0_7E20_0000);
    map_source(10'h0EB, aside, 36'h0_7E20_0001);
    map_source(10'h0EC, refused_page, 36'h0_7E20_0002, 1'b1, 20'h00013);
    put(0, hdr_trans_req(10'h0ED, 36'h0_7E20_0003));
    next();
    wait_cycles(2);
    put(4, hdr_inv_req(5'd31, 36'h0_7E20_0003));
    next();
    wait_cycles(FILL_SPACING + 1);
    put(4, hdr_trans_cpl(10'h0ED, refused_page));
    next();
    wait_cycles(FILL_SETTLE);
    put(0, read_of(10'h0D5, refused_page));
    put(1, read_of(10'h0D6, aside));
    put(2, write_of(refused_page));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h0D5));
    put(5, hdr_read_cpl(10'h0D6));
    next();

    // the first two sources of T go stale, the third still serves T
    put(4, hdr_inv_req(5'd21, 36'h0_7E00_0000, 1'b0, 1'b1, 20'h00011));
    put(5, hdr_inv_req(5'd22, 36'h0_7E00_0002, 1'b0, 1'b1, 20'h00012));
    next();
    put(4, hdr_inv_req(5'd23, 36'h0_7E40_0000));
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    put(0, hdr_inv_cpl(32'hA0E0_0000));
    next();
    wait_until(start + 2 * MARK_BOUND + 16);
    put(0, read_of(10'h0D2, shared));
    put(1, write_of(shared));
    put(2, read_of(10'h0D7, third));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h0D2));
    put(5, hdr_inv_req(5'd24, 36'h0_7E40_0001));
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    put(0, hdr_inv_cpl(32'h0100_0000));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h0D7));
    next();
    wait_until(start + 2 * MARK_BOUND + 16);
  endfunction

  // ==========================================================================
  // Completions that wait in a tracker bank, judged by what they fill
  // ==========================================================================
  // Fills a cycle apart may be refused by the mirror, so these cases judge a
  // fill by the write permission that it leaves. A completion that reads the
  // wrong row of its bank, or is lost in its queue, leaves a way that a write
  // passes. The fills that only keep a port busy go to the large table, so
  // that no replica way depends on them.
  function automatic header_t read_cpl_at(logic [9:0] tag, logic [31:0] tpage);
    header_t header;
    header = hdr_read_cpl(tag);
    header.tlp[127:76] = {20'd0, tpage};
    return header;
  endfunction

  function automatic logic [31:0] large_page(int set, int n);
    return test_page(set, n) & ~32'h1;
  endfunction

  // A second request for the same untranslated page, completed read-only in
  // slot 5 behind a fill of the same bank in slot 4, must rewrite the way.
  function automatic void queued_rewrite(int bank);
    logic [9:0]  first_tag;
    logic [9:0]  again_tag;
    logic [9:0]  helper_tag;
    logic [31:0] page;
    logic [35:0] upage;
    first_tag  = 10'h140 + 10'(bank);
    again_tag  = 10'h144 + 10'(bank);
    helper_tag = 10'h148 + 10'(bank);
    page       = test_page(20 + 2 * bank, 50);
    upage      = 36'h0_7A00_0000 + 36'(bank);
    map_page(first_tag, page, upage);
    put(0, hdr_trans_req(again_tag, upage));
    next();
    put(0, hdr_trans_req(helper_tag, upage + 36'h100));
    next();
    wait_cycles(4);
    put(4, hdr_trans_cpl(helper_tag, large_page(21 + 2 * bank, 51), 1'b1));
    put(5, hdr_trans_cpl(again_tag, page, 1'b0, 1'b1, 1'b0));
    next();
    wait_cycles(2 * FILL_SETTLE + 8);
    put(1, write_of(page));
    next();
    wait_cycles(8);
  endfunction

  // Port 1 serves bank 2 while a completion of bank 3 waits, and the tag
  // is requested again in the next cycle. The new request must stay in the
  // write buffer until the waiting completion has read the old row, whose
  // request asked for no write. With behind set, another completion of
  // bank 3 waits ahead of it. Port 1 serves the two banks in turn, so the
  // rounds run in an order that meets either start of that turn.
  function automatic void drain_race(int round, bit behind);
    logic [9:0]  base;
    logic [9:0]  held;
    logic [9:0]  ahead;
    logic [9:0]  lead;
    logic [9:0]  even [4];
    logic [31:0] page;
    base  = 10'h180 + 10'(24 * round);
    held  = base + 10'd19;
    ahead = base + 10'd23;
    lead  = base + 10'd8;
    for (int i = 0; i < 4; i++)
      even[i] = base + 10'(4 * i + 2);
    page = test_page(40 + 4 * round, 52);

    put(0, hdr_trans_req(held, 36'h0_7A10_0000 + 36'(round), 1'b0, '0, 1'b1));
    next();
    put(0, hdr_trans_req(ahead, 36'h0_7A10_0100 + 36'(round)));
    next();
    for (int i = 0; i < 4; i++) begin
      put(0, hdr_trans_req(even[i], 36'h0_7A20_0000 + 36'(4 * round + i)));
      if (i == 0) put(1, hdr_trans_req(lead, 36'h0_7A20_0100 + 36'(round)));
      next();
    end
    wait_cycles(4);

    // a fill on port 0 paces the mirror so that the fill under test finds
    // room in its buffer
    put(4, hdr_trans_cpl(lead, large_page(65 + 6 * round, 53), 1'b1));
    next();
    if (behind) wait_cycles(1);

    put(4, hdr_trans_cpl(even[0], large_page(60 + 6 * round, 53), 1'b1));
    put(5, hdr_trans_cpl(even[1], large_page(61 + 6 * round, 53), 1'b1));
    next();
    if (behind) begin
      put(4, hdr_trans_cpl(even[2], large_page(62 + 6 * round, 53), 1'b1));
      put(5, hdr_trans_cpl(even[3], large_page(63 + 6 * round, 53), 1'b1));
      next();
      put(4, hdr_trans_cpl(ahead, large_page(64 + 6 * round, 53), 1'b1));
    end else begin
      put(4, hdr_trans_cpl(even[2], large_page(62 + 6 * round, 53), 1'b1));
    end
    put(5, hdr_trans_cpl(held, page));
    next();
    put(0, hdr_trans_req(held, 36'h0_7A10_0200 + 36'(round)));
    next();
    wait_cycles(2 * FILL_SETTLE + 8);
    put(2, write_of(page));
    next();
    wait_cycles(4);

    // the tags still open are closed without a fill
    put(4, hdr_trans_cpl(held, page, 1'b0, 1'b0, 1'b0));
    if (!behind)
      put(5, hdr_trans_cpl(ahead, page, 1'b0, 1'b0, 1'b0));
    next();
    if (!behind) begin
      put(4, hdr_trans_cpl(even[3], page, 1'b0, 1'b0, 1'b0));
      next();
    end
    wait_cycles(FILL_SPACING + 1);
  endfunction

  // Bank 1 holds two completions in a cycle in which port 0 serves bank 0,
  // while slot 5 carries read completions whose page lies in set 90. Only a
  // fill meant for bank 1 may be dropped there, so set 90 must not be
  // marked lost. The turn of port 0 moves once between the two rounds.
  localparam int DROP_SET = 90;

  function automatic void queue_drop_round(int round);
    logic [9:0] base;
    logic [9:0] low [4];
    logic [9:0] high [2];
    base = 10'h150 + 10'(16 * round);
    for (int i = 0; i < 4; i++)
      low[i] = base + 10'(4 * i);
    for (int i = 0; i < 2; i++)
      high[i] = base + 10'(4 * i + 1);
    for (int i = 0; i < 4; i++) begin
      put(0, hdr_trans_req(low[i], 36'h0_7A40_0000 + 36'(8 * round + i)));
      if (i < 2) put(1, hdr_trans_req(high[i], 36'h0_7A40_0004 + 36'(8 * round + i)));
      next();
    end
    wait_cycles(4);
    put(4, hdr_trans_cpl(low[0], test_page(100 + 6 * round, 54)));
    put(5, hdr_trans_cpl(low[1], test_page(101 + 6 * round, 54)));
    next();
    put(4, hdr_trans_cpl(low[2], test_page(102 + 6 * round, 54)));
    put(5, hdr_trans_cpl(low[3], test_page(103 + 6 * round, 54)));
    next();
    put(4, hdr_trans_cpl(high[0], test_page(104 + 6 * round, 54)));
    put(5, hdr_trans_cpl(high[1], test_page(105 + 6 * round, 54)));
    next();
    for (int i = 0; i < 3; i++) begin
      put(5, read_cpl_at(10'h1FF, test_page(DROP_SET, 56 + i)));
      next();
    end
    wait_cycles(FILL_SETTLE);
  endfunction

  // One cycle in which port 0 has both banks ready
  function automatic void turn_once();
    put(0, hdr_trans_req(10'h130, 36'h0_7A50_0000));
    put(1, hdr_trans_req(10'h131, 36'h0_7A50_0001));
    next();
    put(0, hdr_trans_req(10'h134, 36'h0_7A50_0002));
    next();
    put(0, hdr_trans_req(10'h138, 36'h0_7A50_0003));
    next();
    wait_cycles(4);
    put(4, hdr_trans_cpl(10'h130, test_page(112, 54)));
    put(5, hdr_trans_cpl(10'h134, test_page(113, 54)));
    next();
    put(4, hdr_trans_cpl(10'h138, test_page(114, 54)));
    put(5, hdr_trans_cpl(10'h131, test_page(115, 54)));
    next();
    wait_cycles(FILL_SETTLE);
  endfunction

  function automatic void test_queue_races();
    // every number of the cases before is freed, and a clearing pass with
    // the same seed leaves no set or large entry marked lost
    wait_cycles(3 * MARK_BOUND);
    set_register(R_HASH_SEED, 32'd0);
    wait_cycles(CLEAR_DONE + 8);

    queue_drop_round(0);
    turn_once();
    queue_drop_round(1);
    put(3, read_of(10'h3E2, test_page(DROP_SET, 60)));
    next();
    wait_cycles(FILL_SPACING + 1);

    for (int bank = 0; bank < 4; bank++)
      queued_rewrite(bank);

    // no number is freed from here on, so a stale row of bank 0 carries the
    // current freed count and is mirrored rather than refused
    buffered_completion(10'h1C0, 4, 84, 1'b1);

    drain_race(0, 1'b0);
    drain_race(1, 1'b1);
    drain_race(2, 1'b0);
    drain_race(3, 1'b1);
    drain_race(4, 1'b1);

    // a fill alone in each bank, after the queues above have emptied
    for (int bank = 0; bank < 4; bank++)
      map_page(10'h170 + 10'(bank), test_page(30 + bank, 57), 36'h0_7A60_0000 + 36'(bank));
    wait_cycles(FILL_SETTLE);
    for (int bank = 0; bank < 4; bank++)
      put(bank, write_of(test_page(30 + bank, 57)));
    next();
    wait_cycles(8);
  endfunction

  // ==========================================================================
  // Late reports from every checker entry
  // ==========================================================================
  // Every checker entry holds a read of one page, and the invalidation of
  // the page completes in the cycle after its request, before the pass can
  // have reached the page's row. Each read must be reported when the pass
  // gets there. The second round puts the page 64 sets away, in case the
  // pass starts at the first one's row.
  function automatic void late_round(int round);
    logic [31:0] page;
    logic [9:0]  read_tag;
    longint      start;
    act(A_STATUS_CLEAR, 0);
    read_register(R_STATUS);
    act(A_CHECK_CAM_EMPTY, 0);
    page     = test_page(70 - 64 * round, 58);
    read_tag = 10'h340 + 10'(32 * round);
    map_page(10'h178 + 10'(round), page, 36'h0_7A70_0000 + 36'(round));
    wait_cycles(FILL_SETTLE);
    for (int c = 0; c < 6; c++) begin
      for (int k = 0; k < 4; k++)
        put(k, read_of(read_tag + 10'(4 * c + k), page));
      next();
    end
    wait_cycles(8);
    put(4, hdr_inv_req(5'(6 + round), 36'h0_7A70_0000 + 36'(round)));
    next();
    start = plan_cycle;
    put(0, hdr_inv_cpl(32'h1 << (6 + round)));
    next();
    wait_until(start + MARK_BOUND + 16);
    for (int i = 0; i < 24; i += 2) begin
      put(4, hdr_read_cpl(read_tag + 10'(i)));
      put(5, hdr_read_cpl(read_tag + 10'(i + 1)));
      next();
    end
    wait_cycles(2 * MARK_BOUND);
  endfunction

  function automatic void test_late_entries();
    late_round(0);
    late_round(1);
  endfunction


  // ==========================================================================
  // Outcomes that the weakness cases demand
  // ==========================================================================
  // The reference model takes either outcome in some of the windows below,
  // so each case states the outcome that the interface gives, and a failure
  // names the case. A demand is bound to its cycle when the plan reaches it,
  // because checkpoints and register waits move the plan against the bench.
  localparam int DEMAND_BIND   = 2;
  localparam int ORDERS_MARK   = 3;
  localparam int ORDERS_CHECK  = 4;
  localparam int ANSWERS_MARK  = 5;
  localparam int OUTCOMES_CHECK = 6;
  localparam int ORDERS_OUTCOMES = 7;
  localparam int ANSWERS_CHECK = 64;
  localparam logic [7:0] ANSWER_FIRST = 8'hB0;
  localparam logic [7:0] ANSWER_LAST  = 8'hCF;

  typedef struct {
    string         name;
    int            slot;
    verdict_mask_t allowed;
    longint        header_cycle;
    string         what;
    bit            tallied;
  } demand_t;

  typedef struct {
    string         name;
    logic [9:0]    tag;
    bit            wanted;
    int            itag;
    int            late;
    string         what;
    bit            free;
  } order_demand_t;

  demand_t       demands_planned [$];
  demand_t       demands_due [$];
  order_demand_t order_demands [$];
  logic [63:0]   order_records [$];
  bit            orders_open = 1'b0;
  int            answers_counted = 0;
  verdict_mask_t outcomes_seen = '0;
  verdict_mask_t outcomes_due  = '0;

  function automatic void demand(string name, int slot, header_t header, verdict_mask_t allowed,
                                 string what);
    demand_t item;
    put(slot, header);
    item.name         = name;
    item.slot         = slot;
    item.allowed      = allowed;
    item.header_cycle = -1;
    item.what         = what;
    item.tallied      = 1'b0;
    demands_planned.push_back(item);
    act(A_DIRECTED, DEMAND_BIND);
  endfunction

  // A header in a window that the interface leaves free, whose verdict is
  // counted, so that a case can show that it reached every outcome.
  function automatic void demand_outcome(string name, int slot, header_t header, verdict_mask_t allowed,
                                         string what);
    demand(name, slot, header, allowed, what);
    demands_planned[demands_planned.size() - 1].tallied = 1'b1;
    outcomes_due |= allowed;
  endfunction

  function automatic void demand_order(string name, logic [9:0] tag, bit wanted, int itag, int late,
                                       string what);
    order_demand_t item;
    item.name   = name;
    item.tag    = tag;
    item.wanted = wanted;
    item.itag   = itag;
    item.late   = late;
    item.what   = what;
    item.free   = 1'b0;
    order_demands.push_back(item);
  endfunction

  // A read in a window where the interface lets it be tracked or not
  function automatic void free_order(string name, logic [9:0] tag, int itag, string what);
    demand_order(name, tag, 1'b1, itag, 0, what);
    order_demands[order_demands.size() - 1].free = 1'b1;
  endfunction

  function automatic void weakness_fail(string name, string message);
    fail($sformatf("case %s: %s", name, message));
  endfunction

  task automatic weakness_action(int what);
    demand_t item;
    case (what)
      DEMAND_BIND: begin
        item = demands_planned.pop_front();
        item.header_cycle = cycle + 1;
        demands_due.push_back(item);
      end
      ORDERS_MARK: begin
        order_records.delete();
        orders_open = 1'b1;
      end
      ORDERS_CHECK: check_order_demands();
      ORDERS_OUTCOMES: check_order_outcomes();
      ANSWERS_MARK: answers_counted = 0;
      OUTCOMES_CHECK:
        if (outcomes_seen != outcomes_due)
          weakness_fail("f", $sformatf("outcomes %s reached, %s due", mask_names(outcomes_seen),
                                       mask_names(outcomes_due)));
      default:
        if (what > ANSWERS_CHECK) begin
          if (answers_counted != what - ANSWERS_CHECK)
            weakness_fail("d", $sformatf("%0d of %0d configuration packets answered",
                                         answers_counted, what - ANSWERS_CHECK));
        end else
          fail($sformatf("unknown directed action %0d", what));
    endcase
  endtask

  // Verdicts are judged a quarter period after the edge that drives them,
  // ahead of the bench's own check of the same verdict.
  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    while (demands_due.size() > 0 && demands_due[0].header_cycle + LATENCY <= cycle + 1) begin
      if (demands_due[0].header_cycle + LATENCY == cycle + 1)
        check_demand(demands_due[0]);
      void'(demands_due.pop_front());
    end
  end

  always @(posedge clk_mem)
    if (rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      if (orders_open && ev_data[63:60] == E_ORDER && ev_data[52:37] == DEVICE_ID)
        order_records.push_back(ev_data);
      if (ev_data[63:60] == E_CONFIG_ANSWER && ev_data[51:44] >= ANSWER_FIRST &&
          ev_data[51:44] <= ANSWER_LAST)
        answers_counted++;
    end

  function automatic void check_demand(demand_t item);
    logic       valid;
    logic [3:0] code;
    valid = vd_valid[item.slot];
    code  = vd_code[4*item.slot +: 4];
    if (valid !== 1'b1)
      weakness_fail(item.name, $sformatf("%s: no verdict in slot %0d for the header of cycle %0d",
                                         item.what, item.slot, item.header_cycle));
    else if (!item.allowed[code])
      weakness_fail(item.name, $sformatf("%s: %s in slot %0d for the header of cycle %0d, expected %s",
                                         item.what, verdict_name(code), item.slot, item.header_cycle,
                                         mask_names(item.allowed)));
    else if (item.tallied)
      outcomes_seen[code] = 1'b1;
  endfunction

  // Every read of the cases has its own tag, so records are matched by tag.
  function automatic void check_order_demands();
    foreach (order_demands[i]) begin
      order_demand_t item;
      logic [63:0]   found [$];
      item  = order_demands[i];
      found = order_records.find(record) with (record[36:27] == item.tag);
      if (item.free && found.size() == 0)
        continue;
      if (!item.wanted && found.size() > 0)
        weakness_fail(item.name, $sformatf("%s: E_ORDER %016h for tag %03h, none expected",
                                           item.what, found[0], item.tag));
      else if (item.wanted && found.size() != 1)
        weakness_fail(item.name, $sformatf("%s: %0d E_ORDER records for tag %03h, one expected",
                                           item.what, found.size(), item.tag));
      else if (item.wanted && item.itag >= 0 && found[0][58:54] != 5'(item.itag))
        weakness_fail(item.name, $sformatf("%s: E_ORDER %016h names ITag %0d, expected %0d",
                                           item.what, found[0], found[0][58:54], item.itag));
      else if (item.wanted && item.late >= 0 && found[0][59] != item.late[0])
        weakness_fail(item.name, $sformatf("%s: E_ORDER %016h has late = %0d, expected %0d",
                                           item.what, found[0], found[0][59], item.late));
    end
    orders_open = 1'b0;
  endfunction

  // Free reads must have reached both outcomes, tracked and untracked.
  function automatic void check_order_outcomes();
    int tracked;
    int untracked;
    tracked   = 0;
    untracked = 0;
    foreach (order_demands[i])
      if (order_demands[i].free) begin
        logic [63:0] found [$];
        found = order_records.find(record) with (record[36:27] == order_demands[i].tag);
        if (found.size() > 0) tracked++;
        else untracked++;
      end
    if (tracked == 0 || untracked == 0)
      weakness_fail(order_demands[0].name, $sformatf("%0d reads tracked and %0d untracked in the live window",
                                                     tracked, untracked));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  // A translation whose request and fill are both demanded to pass, so that
  // a tag or ITag left open by an earlier case shows at once.
  function automatic void map_checked(string name, logic [9:0] tag, logic [31:0] tpage,
                                      logic [35:0] upage, bit write = 1'b1);
    demand(name, 0, hdr_trans_req(tag, upage), only(V_PASS), "translation request");
    next();
    wait_cycles(2);
    demand(name, 4, hdr_trans_cpl(tag, tpage, 1'b0, 1'b1, write), only(V_PASS), "translation completion");
    next();
    wait_cycles(FILL_SPACING + 1);
  endfunction

  // Fills this far apart each have the bound of a fill with none ahead, so
  // that a case's bounds do not depend on the fills before it.
  localparam int FILL_APART = 28;

  function automatic void map_apart(string name, logic [9:0] tag, logic [31:0] tpage,
                                    logic [35:0] upage, bit write = 1'b1);
    map_checked(name, tag, tpage, upage, write);
    wait_cycles(FILL_APART - FILL_SPACING - 4);
  endfunction

  // A clearing pass with the same seed empties the mirror and the large
  // table and drops their lost marks. Requests wait until every number that
  // the pass freed lies a fill bound behind them.
  function automatic void clear_tables();
    set_register(R_HASH_SEED, 32'd0);
    wait_cycles(CLEAR_DONE + FILL_SETTLE + 8);
  endfunction

  // The next header goes out in the given cycle of the plan.
  function automatic void header_at(longint header_cycle);
    wait_until(header_cycle - 1);
  endfunction

  // ==========================================================================
  // Case a: a fill behind the kills of a refused fill
  // ==========================================================================
  // A refused fill makes invalid the four ways of its page one at a time,
  // and with the pass running each kill waits for a frame in the engine. A
  // fill 8 to 11 cycles later in another set must still be mirrored. ITag 27
  // stays open over the refused sources throughout, so the pass runs. The
  // other fills are far apart, so that no fill ahead of the refused one is
  // still draining and the later fill cannot fall into the window in which
  // the interface lets an input fill be dropped.
  localparam int BACKLOG_ROUNDS = 4;

  function automatic void test_kill_backlog();
    logic [31:0] shared;
    logic [31:0] later;
    logic [9:0]  base;
    logic [9:0]  read_tag;

    wait_cycles(3 * MARK_BOUND);
    clear_tables();
    demand("a", 4, hdr_inv_req(5'd27, 36'h0_7B50_0003, 1'b1), only(V_PASS), "ITag 27 over the refused sources");
    next();
    wait_cycles(8);

    for (int r = 0; r < BACKLOG_ROUNDS; r++) begin
      shared   = test_page(33 + 16 * r, 10);
      later    = test_page(41 + 16 * r, 11);
      base     = 10'h300 + 10'(16 * r);
      read_tag = 10'h380 + 10'(r);
      for (int i = 0; i < 4; i++)
        map_apart("a", base + 10'(i), shared, 36'h0_7B60_0000 + 36'(4 * r + i));

      demand("a", 0, hdr_trans_req(base + 10'd4, 36'h0_7B50_0000 + 36'(r)), only(V_PASS),
             "request inside ITag 27");
      demand("a", 1, hdr_trans_req(base + 10'd5, 36'h0_7B70_0000 + 36'(r)), only(V_PASS),
             "request of the later page");
      next();
      wait_cycles(4);
      demand("a", 4, hdr_trans_cpl(base + 10'd4, shared), only(V_PASS), "refused fill");
      next();
      wait_cycles(8 + r - 1);
      demand("a", 5, hdr_trans_cpl(base + 10'd5, later), only(V_PASS),
             $sformatf("fill %0d cycles after the refused one", 8 + r));
      next();
      wait_cycles(3 * FILL_SETTLE);
      demand("a", 0, read_of(read_tag, later), only(V_PASS),
             $sformatf("read of the page filled %0d cycles after the refused fill", 8 + r));
      demand("a", 1, write_of(shared), only(V_UNTRACKED), "write to the refused page");
      next();
      wait_cycles(8);
      put(4, hdr_read_cpl(read_tag));
      next();
      wait_cycles(16);
    end

    demand("a", 0, hdr_inv_cpl(32'h0800_0000), only(V_PASS), "ITag 27 completes");
    next();
    wait_cycles(2 * MARK_BOUND + 16);
  endfunction

  // ==========================================================================
  // Case b: a fill queued behind a held one
  // ==========================================================================
  // Page T holds ways 0 and 2 of its set (one in each half) from sources A
  // and C, C read-only. The held fill rewrites A's way read-only, so a write
  // to T shows when it has landed. The fill behind it is of page Q, in a set
  // that is empty or that holds two read-only sources of Q in both halves,
  // so that it is held as well. The queued fill asks for write permission,
  // and a write to Q passes only once it has landed. Both writes go out in
  // the cycle of their fill's bound, in which the held fill has none ahead
  // and the queued one has the held fill ahead, with no kills. ITag 26 keeps
  // the pass running.
  localparam int BOUND_BEHIND      = 9;
  localparam int BOUND_BEHIND_HELD = 21;
  localparam int QUEUE_ROUNDS      = 4;

  function automatic void test_queued_fill();
    logic [31:0] page;
    logic [31:0] other;
    logic [31:0] queued;
    logic [31:0] beside;
    logic [35:0] source;
    logic [9:0]  base;
    bit          held;
    int          gap;
    longint      held_bound;
    longint      queued_bound;

    clear_tables();
    demand("b", 4, hdr_inv_req(5'd26, 36'h0_7C50_0000), only(V_PASS), "ITag 26 on an empty range");
    next();
    wait_cycles(8);

    for (int r = 0; r < QUEUE_ROUNDS; r++) begin
      held   = r % 2;
      gap    = 1 + 2 * (r / 2);
      page   = test_page(20 + 24 * r, 12);
      other  = test_page(20 + 24 * r, 13);
      queued = test_page(30 + 24 * r, 14);
      beside = test_page(30 + 24 * r, 15);
      source = 36'h0_7C60_0000 + 36'(16 * r);
      base   = 10'h300 + 10'(16 * r);

      map_apart("b", base, page, source);
      map_apart("b", base + 10'd1, other, source + 36'd2);
      map_apart("b", base + 10'd2, page, source + 36'd1, 1'b0);
      if (held) begin
        map_apart("b", base + 10'd8, queued, source + 36'd3, 1'b0);
        map_apart("b", base + 10'd9, beside, source + 36'd5);
        map_apart("b", base + 10'd10, queued, source + 36'd4, 1'b0);
      end

      demand("b", 0, hdr_trans_req(base + 10'd5, source), only(V_PASS), "second request of source A");
      demand("b", 1, hdr_trans_req(base + 10'd6, source + 36'd6), only(V_PASS), "request of the queued fill");
      next();
      wait_cycles(4);
      held_bound = plan_cycle + 1 + FILL_SETTLE;
      demand("b", 4, hdr_trans_cpl(base + 10'd5, page, 1'b0, 1'b1, 1'b0), only(V_PASS),
             "held fill, read-only");
      next();
      wait_cycles(gap - 1);
      queued_bound = held_bound + (held ? BOUND_BEHIND_HELD : BOUND_BEHIND);
      if (queued_bound < plan_cycle + 1 + FILL_SETTLE)
        queued_bound = plan_cycle + 1 + FILL_SETTLE;
      demand("b", 5, hdr_trans_cpl(base + 10'd6, queued), only(V_PASS),
             $sformatf("fill %0d cycles behind the held one", gap));
      next();

      header_at(held_bound);
      demand("b", 0, write_of(page), only(V_NO_PERMISSION), "write at the held fill's bound");
      next();
      header_at(queued_bound);
      demand("b", 1, write_of(queued), only(V_PASS),
             $sformatf("write at the bound of a fill %0d cycles behind a held one%s", gap,
                       held ? ", itself held" : ""));
      next();
      wait_cycles(FILL_APART);
    end

    demand("b", 0, hdr_inv_cpl(32'h0400_0000), only(V_PASS), "ITag 26 completes");
    next();
    wait_cycles(2 * MARK_BOUND + 16);
  endfunction

  // ==========================================================================
  // Case c: large translations filled while a covering number is in use
  // ==========================================================================
  // A 2 MiB translation is filled while an invalidation of one of its inner
  // pages is marking, then while one is retiring, and last after a number was
  // freed since its request. Each fill must be refused as a small one is, so
  // that the large table has lost an entry and reads inside the range get
  // V_UNTRACKED. A clearing pass before each round drops the lost mark.
  function automatic void large_round(int round);
    logic [35:0] ubase;
    logic [31:0] tbase;
    logic [9:0]  tag;
    logic [4:0]  itag;
    string       when;
    ubase = 36'h0_7E80_0000 + 36'h200 * 36'(round);
    tbase = 32'h000B_0000 + 32'h200 * 32'(round);
    tag   = 10'h340 + 10'(round);
    itag  = 5'(20 + round);
    when  = (round == 0) ? "marking" : (round == 1) ? "retiring" : "freed since the request";

    clear_tables();
    case (round)
      0: begin
        demand("c", 4, hdr_inv_req(itag, ubase + 36'h5), only(V_PASS), "invalidation of an inner page");
        next();
        wait_cycles(8);
        demand("c", 0, hdr_trans_req(tag, ubase + 36'h37), only(V_PASS), "large request");
        next();
        wait_cycles(4);
      end
      1: begin
        demand("c", 4, hdr_inv_req(itag, ubase + 36'h5), only(V_PASS), "invalidation of an inner page");
        next();
        wait_cycles(8);
        demand("c", 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "early completion");
        next();
        wait_cycles(16);
        demand("c", 0, hdr_trans_req(tag, ubase + 36'h37), only(V_PASS), "large request");
        next();
        wait_cycles(4);
      end
      default: begin
        demand("c", 0, hdr_trans_req(tag, ubase + 36'h37), only(V_PASS), "large request");
        next();
        wait_cycles(4);
        demand("c", 4, hdr_inv_req(itag, 36'h0_7E00_0000), only(V_PASS), "invalidation of another page");
        next();
        wait_cycles(8);
        demand("c", 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "its completion");
        next();
        wait_cycles(2 * MARK_BOUND + 16);
      end
    endcase

    demand("c", 4, hdr_trans_cpl(tag, tbase | 32'h0000_00FF, 1'b1), only(V_PASS),
           $sformatf("2 MiB fill, a covering number %s", when));
    next();
    wait_cycles(FILL_SETTLE + 8);
    demand("c", 0, read_of(10'h390 + 10'(round), tbase), only(V_UNTRACKED),
           $sformatf("read of the first page, number %s", when));
    demand("c", 1, write_of(tbase + 32'h37), only(V_UNTRACKED),
           $sformatf("write to the requested page, number %s", when));
    demand("c", 2, read_of(10'h398 + 10'(round), tbase + 32'h1FF), only(V_UNTRACKED),
           $sformatf("read of the last page, number %s", when));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h390 + 10'(round)));
    put(5, hdr_read_cpl(10'h398 + 10'(round)));
    next();
    if (round == 0) begin
      demand("c", 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "completion");
      next();
    end
    wait_cycles(2 * MARK_BOUND + 16);
  endfunction

  function automatic void test_large_in_use();
    for (int round = 0; round < 3; round++)
      large_round(round);
  endfunction

  // ==========================================================================
  // Case d: five and six configuration packets in one cycle
  // ==========================================================================
  // The port is always ready and nothing else is reported, so every packet
  // must be answered, also two cycles of six in a row.
  function automatic void test_answer_crowd();
    logic [7:0] sequence_number;
    act(A_STRICT, 1);
    act(A_READY, 0);
    wait_cycles(16);
    sequence_number = ANSWER_FIRST;

    act(A_DIRECTED, ANSWERS_MARK);
    for (int k = 0; k < 5; k++) begin
      demand("d", k, hdr_config((k % 2) ? R_FILTER_ID : R_FILTER_MASK, 1'b0, sequence_number),
             only(V_CONFIG), "one of five packets");
      sequence_number++;
    end
    next();
    wait_cycles(64);
    act(A_DIRECTED, ANSWERS_CHECK + 5);

    act(A_DIRECTED, ANSWERS_MARK);
    demand("d", 0, hdr_config(R_FILTER_ID, 1'b1, sequence_number, 32'h0000_0001), only(V_CONFIG),
           "write of six");
    demand("d", 1, hdr_config(R_FILTER_ID, 1'b0, sequence_number + 8'd1), only(V_CONFIG), "read of six");
    demand("d", 2, hdr_config(R_FILTER_ID, 1'b1, sequence_number + 8'd2, 32'h0000_0100), only(V_CONFIG),
           "write of six");
    demand("d", 3, hdr_config(R_FILTER_ID, 1'b0, sequence_number + 8'd3), only(V_CONFIG), "read of six");
    demand("d", 4, hdr_config(R_CONTROL, 1'b0, sequence_number + 8'd4), only(V_CONFIG), "read of six");
    demand("d", 5, hdr_config(R_UNTRACKED_TIME, 1'b0, sequence_number + 8'd5), only(V_CONFIG),
           "read of six");
    sequence_number += 8'd6;
    next();
    wait_cycles(64);
    act(A_DIRECTED, ANSWERS_CHECK + 6);

    act(A_DIRECTED, ANSWERS_MARK);
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        demand("d", k, hdr_config(R_FILTER_MASK, 1'b0, sequence_number), only(V_CONFIG),
               $sformatf("packet of two cycles of six, cycle %0d", c));
        sequence_number++;
      end
      next();
    end
    wait_cycles(96);
    act(A_DIRECTED, ANSWERS_CHECK + 12);
  endfunction

  // ==========================================================================
  // Case e: a second covering invalidation closes before the first
  // ==========================================================================
  // Page T has ways from sources A, B and C (0x0_7D50_0000, 2 and 0x10),
  // page V ways from A' and B' (0x0_7D50_0001 and 3). ITag 16 covers A and
  // A', ITag 17 all four, so the ways of A and A' stay pending on ITag 16
  // and are marked shared. ITag 17 completes first. Up to its completion
  // A's way is live, so a read of T is not tracked. Between its completion
  // and its retirement the way may count as live or not, and a read then
  // may be tracked or not. Once ITag 17 has retired, only C's way is live,
  // and a read of T is tracked and reported when ITag 18 invalidates C.
  // Reads 100, 600 and 1,100 cycles after that completion must reach both
  // outcomes between them.
  localparam int WINDOW_READS = 3;

  function automatic void test_second_close();
    logic [31:0] page;
    logic [31:0] alone;
    logic [35:0] first;
    logic [9:0]  read_tag;
    longint      start;
    longint      closed;

    page     = test_page(50, 16);
    alone    = test_page(60, 17);
    first    = 36'h0_7D50_0000;
    read_tag = 10'h3A0;

    wait_cycles(3 * MARK_BOUND);
    clear_tables();
    act(A_DIRECTED, ORDERS_MARK);
    map_apart("e", 10'h300, page, first);
    map_apart("e", 10'h301, alone, first + 36'd1);
    map_apart("e", 10'h302, page, first + 36'd2);
    map_apart("e", 10'h303, alone, first + 36'd3);
    map_apart("e", 10'h304, page, first + 36'h10);
    wait_cycles(FILL_SETTLE);

    demand("e", 4, hdr_inv_req(5'd16, first, 1'b1), only(V_PASS), "ITag 16 over A and A'");
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    demand("e", 0, read_of(read_tag, page), only(V_PASS), "read of T, ITag 16 open");
    next();
    wait_cycles(4);
    demand("e", 4, hdr_inv_req(5'd17, first + 36'd1, 1'b1), only(V_PASS), "ITag 17 over A to B'");
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    demand("e", 0, read_of(read_tag + 10'd1, page), only(V_PASS), "read of T, both open");
    demand("e", 1, write_of(alone), only(V_PASS), "write to V, both open");
    next();
    wait_cycles(4);

    closed = plan_cycle + 1;
    demand("e", 0, hdr_inv_cpl(32'h0002_0000), only(V_PASS), "ITag 17 completes first");
    next();
    demand("e", 0, read_of(read_tag + 10'd2, page), only(V_PASS), "read of T after ITag 17 completed");
    demand("e", 1, write_of(alone), allow(V_UNRESOLVED, V_STALE), "write to V after ITag 17 completed");
    demand("e", 2, write_of(page), only(V_PASS), "write to T after ITag 17 completed");
    next();
    for (int i = 0; i < WINDOW_READS; i++) begin
      header_at(closed + 100 + 500 * i);
      demand("e", 0, read_of(read_tag + 10'd8 + 10'(i), page), only(V_PASS),
             $sformatf("read of T %0d cycles after ITag 17 completed", 100 + 500 * i));
      next();
      free_order("e", read_tag + 10'd8 + 10'(i), 18,
                 $sformatf("read %0d cycles after ITag 17 completed", 100 + 500 * i));
    end
    header_at(closed + 2 * MARK_BOUND + 16);
    demand("e", 0, read_of(read_tag + 10'd3, page), only(V_PASS), "read of T after ITag 17 retired");
    demand("e", 1, write_of(alone), only(V_STALE), "write to V after ITag 17 retired");
    next();
    wait_cycles(4);

    demand("e", 4, hdr_inv_req(5'd18, first + 36'h10), only(V_PASS), "ITag 18 over C");
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    demand("e", 0, hdr_inv_cpl(32'h0004_0000), only(V_PASS), "ITag 18 completes");
    next();
    demand("e", 0, read_of(read_tag + 10'd4, page), only(V_STALE), "read of T after ITag 18 completed");
    next();
    wait_cycles(16);
    for (int i = 0; i < 5; i += 2) begin
      put(4, hdr_read_cpl(read_tag + 10'(i)));
      if (i < 4) put(5, hdr_read_cpl(read_tag + 10'(i + 1)));
      next();
    end
    for (int i = 0; i < WINDOW_READS; i++) begin
      put(4, hdr_read_cpl(read_tag + 10'd8 + 10'(i)));
      next();
    end
    wait_cycles(200);
    demand_order("e", read_tag, 1'b0, -1, -1, "read served by three live ways");
    demand_order("e", read_tag + 10'd1, 1'b0, -1, -1, "read served by three live ways");
    demand_order("e", read_tag + 10'd3, 1'b1, 18, 0, "read after ITag 17 retired");
    act(A_DIRECTED, ORDERS_OUTCOMES);
    act(A_DIRECTED, ORDERS_CHECK);

    demand("e", 0, hdr_inv_cpl(32'h0001_0000), only(V_PASS), "ITag 16 completes");
    next();
    wait_cycles(2 * MARK_BOUND + 16);
  endfunction

  // ==========================================================================
  // Case f: fills around the free of a number
  // ==========================================================================
  // Eighteen translations are asked, and then ITag 25 on another range is
  // requested and completed. Its number is freed 512 to 2,064 cycles after
  // the completion, and a fill whose request is older than the free is
  // dropped. The fills complete 100 cycles apart from 400 to 2,100 cycles
  // after the completion, so the first two are surely mirrored, the last
  // surely dropped, and those between may go either way. Both outcomes
  // must be reached.
  localparam int FREE_FILLS = 18;

  function automatic void test_free_window();
    logic [31:0] page [FREE_FILLS];
    longint      closed;
    verdict_mask_t allowed;

    wait_cycles(3 * MARK_BOUND);
    clear_tables();
    for (int j = 0; j < FREE_FILLS; j++) begin
      page[j] = test_page(4 + 7 * j, 20);
      demand("f", 0, hdr_trans_req(10'h300 + 10'(j), 36'h0_7F60_0000 + 36'(j)), only(V_PASS),
             "translation request");
      next();
    end
    wait_cycles(4);
    demand("f", 4, hdr_inv_req(5'd25, 36'h0_7F70_0000), only(V_PASS), "ITag 25 on another range");
    next();
    wait_cycles(8);
    closed = plan_cycle + 1;
    demand("f", 0, hdr_inv_cpl(32'h0200_0000), only(V_PASS), "ITag 25 completes");
    next();

    for (int j = 0; j < FREE_FILLS; j++) begin
      header_at(closed + 400 + 100 * j);
      demand("f", 4, hdr_trans_cpl(10'h300 + 10'(j), page[j]), only(V_PASS),
             $sformatf("fill %0d cycles after the completion", 400 + 100 * j));
      next();
      header_at(closed + 400 + 100 * j + 2 * FILL_SETTLE);
      if (j < 2)
        allowed = only(V_PASS);
      else if (j == FREE_FILLS - 1)
        allowed = only(V_UNTRACKED);
      else
        allowed = allow(V_UNTRACKED);
      if (j == 0 || j == FREE_FILLS - 1)
        demand("f", 0, read_of(10'h3B0 + 10'(j), page[j]), allowed,
               $sformatf("read of the page filled %0d cycles after the completion", 400 + 100 * j));
      else
        demand_outcome("f", 0, read_of(10'h3B0 + 10'(j), page[j]), allowed,
                       $sformatf("read of the page filled %0d cycles after the completion", 400 + 100 * j));
      next();
      wait_cycles(8);
      put(4, hdr_read_cpl(10'h3B0 + 10'(j)));
      next();
    end
    wait_cycles(16);
    act(A_DIRECTED, OUTCOMES_CHECK);
  endfunction
