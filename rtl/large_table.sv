// ============================================================================
// large_table.sv : translations larger than 4 KiB, in flops
// ============================================================================

module large_table
  import ats_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,

  // fill
  input  logic                                      fill_valid,
  input  logic [TPAGE_W-1:0]                        fill_tpage,
  input  logic [UPAGE_W-1:0]                        fill_upage,
  input  logic [5:0]                                fill_size,
  input  logic [PASID_W-1:0]                        fill_pasid,
  input  logic                                      fill_pasid_valid,
  input  logic                                      fill_write,
  input  logic                                      fill_dropped,
  output logic                                      fill_refused,
  output logic                                      lost,

  // entries that tracked reads name
  input  logic [LARGE_ENTRIES-1:0]                  held_named,
  input  logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]   lookup_named,
  output logic [LARGE_ENTRIES-1:0]                  recent_fill,

  // search by the four lookups at R2, results at R3
  input  logic [D2H_SLOTS-1:0][TPAGE_W-1:0]         search_page,
  output logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]   hit_live,
  output logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]   hit_stale,
  output logic [LARGE_ENTRIES-1:0][INV_NUMBER_W-1:0] entry_number,
  output logic [LARGE_ENTRIES-1:0]                  entry_pending,
  output logic [LARGE_ENTRIES-1:0]                  entry_closed,
  output logic [LARGE_ENTRIES-1:0]                  entry_shared,
  output logic [LARGE_ENTRIES-1:0]                  entry_write,

  // invalidations accepted at R2, slot 4 ahead of slot 5
  input  logic [H2D_SLOTS-1:0]                      inv_accept,
  input  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    inv_accept_number,
  input  slot_info_t [H2D_SLOTS-1:0]                inv_slot,

  // the same invalidations a cycle later, for the fill check
  input  logic [H2D_SLOTS-1:0]                      inv_new_valid,
  input  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    inv_new_number,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_base,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_mask,
  input  logic [H2D_SLOTS-1:0][PASID_W-1:0]         inv_new_pasid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_pasid_valid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_global,

  // numbers closed before this cycle and closing in it
  input  logic [INV_NUMBERS-1:0]                    closed_before,
  input  logic [INV_NUMBERS-1:0]                    closed_this,

  // entries covered by each new invalidation, to the checker
  output logic [H2D_SLOTS-1:0]                      mark_valid,
  output logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0]   mark_entries,
  output logic [H2D_SLOTS-1:0][ITAG_COUNT-1:0]      mark_set
);

  localparam int MARK_DELAY = 4;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The range is kept as its size, the count of free low page bits, and
  // widened to a mask where it is compared.
  logic [LARGE_ENTRIES-1:0][STATE_W-1:0]  state_q;
  logic [LARGE_ENTRIES-1:0][TPAGE_W-1:0]  tbase_q;
  logic [LARGE_ENTRIES-1:0][UPAGE_W-1:0]  ubase_q;
  logic [LARGE_ENTRIES-1:0][5:0]          size_q;
  logic [LARGE_ENTRIES-1:0][PASID_W-1:0]  pasid_q;
  logic [LARGE_ENTRIES-1:0]               pasid_valid_q;
  logic [LARGE_ENTRIES-1:0]               write_q;
  logic [LARGE_ENTRIES-1:0]               shared_q;
  logic [LARGE_ENTRIES-1:0]               ahead_q;
  logic [LARGE_ENTRIES-1:0][INV_NUMBERS-1:0] cover_q;
  logic                                   lost_q;

  logic [LARGE_ENTRIES-1:0]               is_valid;
  logic [LARGE_ENTRIES-1:0]               is_stale;
  logic [LARGE_ENTRIES-1:0]               is_live;
  logic [LARGE_ENTRIES-1:0]               is_pending;
  logic [LARGE_ENTRIES-1:0][UPAGE_W-1:0]  mask;

  // Mask bit b is set below the size. The size is split into eights, so the
  // compares are shared by every bit instead of one for each.
  function automatic logic [UPAGE_W-1:0] range_mask(input logic [5:0] size);
    logic [UPAGE_W-1:0] result;
    for (int b = 0; b < UPAGE_W; b++) begin
      result[b] = size[5:3] > 3'(b / 8) || (size[5:3] == 3'(b / 8) && size[2:0] > 3'(b % 8));
    end
    return result;
  endfunction

  function automatic logic pasids_match(input logic               inv_pasid_valid,
                                        input logic [PASID_W-1:0] inv_pasid,
                                        input logic               inv_global,
                                        input logic               own_pasid_valid,
                                        input logic [PASID_W-1:0] own_pasid);
    logic both;
    logic neither;
    both    = inv_pasid_valid && own_pasid_valid && inv_pasid == own_pasid;
    neither = !inv_pasid_valid && !own_pasid_valid;
    return inv_global || both || neither;
  endfunction

  always_comb begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      is_valid[e]   = state_q[e] == S_VALID;
      is_stale[e]   = state_q[e] == S_STALE;
      is_pending[e] = state_q[e] >= S_PENDING;
      is_live[e]    = is_valid[e] || is_pending[e];
      mask[e]       = range_mask(size_q[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  // Every entry of the page is reported, live and stale apart, and each
  // lookup judges them side by side. The entry fields are the same for all
  // four lookups, so they are registered once, a pending entry's number
  // among them.
  logic [2**STATE_W-1:0]    closed_by_state;
  logic [LARGE_ENTRIES-1:0] closed_soon;

  assign closed_by_state = {closed_before | closed_this, 3'b000};

  always_comb begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      closed_soon[e] = is_pending[e] && closed_by_state[state_q[e]];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        logic page_hit;
        page_hit        = ((search_page[k] ^ tbase_q[e]) & ~mask[e][TPAGE_W-1:0]) == '0;
        hit_live[k][e]  <= page_hit && is_live[e];
        hit_stale[k][e] <= page_hit && is_stale[e];
      end
    end
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      entry_number[e] <= INV_NUMBER_W'(state_q[e] - S_PENDING);
    end
    entry_pending <= is_pending;
    entry_closed  <= closed_soon;
    entry_shared  <= shared_q & is_pending;
    entry_write   <= write_q;
  end

  // --------------------------------------------------------------------------
  // Cover by new invalidations
  // --------------------------------------------------------------------------
  // Entries are covered in the cycle in which the engine accepts the
  // invalidation, so that a request of the next header cycle sees the cover.
  // A valid entry is written pending with the older of the new numbers. An
  // entry that also falls under another open invalidation is flagged shared,
  // because one state field names one number, and lookups report it
  // unresolved until that number closes. A stale entry keeps its state but
  // is still reported to the checker, whose reads on it are then outstanding
  // at the new close.
  logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0] covered;
  logic [LARGE_ENTRIES-1:0]                covered_any;
  logic [LARGE_ENTRIES-1:0]                becomes_shared;
  logic [STATE_W-1:0]                      pending_first;
  logic [STATE_W-1:0]                      pending_second;

  assign pending_first  = S_PENDING + inv_accept_number[0];
  assign pending_second = S_PENDING + inv_accept_number[1];

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        logic range_hit;
        logic pasid_hit;
        range_hit = ((inv_slot[i].page[UPAGE_W-1:0] ^ ubase_q[e]) & ~(inv_slot[i].range_mask | mask[e])) == '0;
        pasid_hit = pasids_match(inv_slot[i].pasid_valid, inv_slot[i].pasid, inv_slot[i].inv_global,
                                 pasid_valid_q[e], pasid_q[e]);
        covered[i][e] = inv_accept[i] && (is_live[e] || is_stale[e]) && range_hit && pasid_hit;
      end
    end
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      covered_any[e]    = covered[0][e] || covered[1][e];
      becomes_shared[e] = is_valid[e] ? covered[0][e] && covered[1][e] : is_pending[e] && covered_any[e];
    end
  end

  // --------------------------------------------------------------------------
  // Close
  // --------------------------------------------------------------------------
  // The close is registered and applied a cycle later, to keep the number
  // select off the state update. A pending entry changes only by a close or a
  // fill, so an entry still pending then and not written since still holds
  // the closed number.
  logic [LARGE_ENTRIES-1:0] filled_q;
  logic [LARGE_ENTRIES-1:0] filled_before_q;

  assign recent_fill = filled_q | filled_before_q;

  // Every number that covers an entry is kept with it, and a live entry
  // turns stale once any of them is closed, as a way does when a retiring
  // pass reaches it. An entry pending on one invalidation and shared with a
  // second that completes first is thereby stale before the second retires.
  // The compare is registered, so it is ignored for an entry filled since.
  logic [H2D_SLOTS-1:0][INV_NUMBERS-1:0]     accept_numbers;
  logic [H2D_SLOTS-1:0][INV_NUMBERS-1:0]     new_numbers;
  logic [INV_NUMBERS-1:0]                    fill_cover;
  logic [LARGE_ENTRIES-1:0][INV_NUMBERS-1:0] cover_added;
  logic [LARGE_ENTRIES-1:0]                  cover_closed_q;

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      accept_numbers[i] = INV_NUMBERS'(64'(1) << inv_accept_number[i]);
      new_numbers[i]    = INV_NUMBERS'(64'(1) << inv_new_number[i]);
    end
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      cover_added[e] = '0;
      for (int i = 0; i < H2D_SLOTS; i++) begin
        if (covered[i][e]) begin
          cover_added[e] = cover_added[e] | accept_numbers[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      cover_closed_q[e] <= (cover_q[e] & closed_before) != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // Entries are replaced in round-robin order, passing over entries that a
  // read names. Such a read is in the checker, waiting for its insert, or at
  // the lookup's last stage. A read judged in the fill's cycle or the one
  // before is not seen here, so the lookup counts it as untracked when its
  // entry was written in the two cycles after its search. Replacing a live
  // entry, refusing a fill or dropping one loses a translation that the
  // device may still use.
  logic [LARGE_ENTRIES-1:0] lookup_named_q;
  logic [LARGE_ENTRIES-1:0] lookup_named_any;
  logic [LARGE_ENTRIES-1:0] unnamed;
  logic [LARGE_ENTRIES-1:0] unnamed_ahead;
  logic [LARGE_ENTRIES-1:0] first_ahead;
  logic [LARGE_ENTRIES-1:0] first_any;
  logic [LARGE_ENTRIES-1:0] fill_select;
  logic [LARGE_ENTRIES-1:0] fill_take;
  logic [LARGE_ENTRIES-1:0] ahead_next;
  logic                     fill_found;
  logic                     fill_write_now;

  // The pointer is kept as the mask of entries at or after it, so the
  // choice is two lowest-bit picks and no adder.
  function automatic logic [LARGE_ENTRIES-1:0] above_any(input logic [LARGE_ENTRIES-1:0] vector);
    logic [LARGE_ENTRIES-1:0] above;
    above[0] = 1'b0;
    for (int e = 1; e < LARGE_ENTRIES; e++) begin
      above[e] = above[e-1] || vector[e-1];
    end
    return above;
  endfunction

  function automatic logic [LARGE_ENTRIES-1:0] lowest_bit(input logic [LARGE_ENTRIES-1:0] vector);
    return vector & ~above_any(vector);
  endfunction

  always_comb begin
    lookup_named_any = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      lookup_named_any = lookup_named_any | lookup_named[k];
    end
  end

  assign unnamed       = ~(held_named | lookup_named_any | lookup_named_q);
  assign unnamed_ahead = unnamed & ahead_q;
  assign first_ahead   = lowest_bit(unnamed_ahead);
  assign first_any     = lowest_bit(unnamed);
  assign fill_select   = (unnamed_ahead != '0) ? first_ahead : first_any;
  assign fill_found    = unnamed != '0;

  assign fill_write_now = fill_valid && fill_found;
  assign fill_take      = fill_valid ? fill_select : '0;
  assign fill_refused   = fill_valid && !fill_found;
  assign lost           = lost_q;

  // entries after the victim, or every entry when the victim is the last
  assign ahead_next = fill_select[LARGE_ENTRIES-1] ? '1 : above_any(fill_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_named_q  <= '0;
      filled_q        <= '0;
      filled_before_q <= '0;
    end else begin
      lookup_named_q  <= lookup_named_any;
      filled_q        <= fill_take;
      filled_before_q <= filled_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lost_q <= 1'b0;
    end else if (fill_refused || (fill_take & is_live) != '0 || fill_dropped) begin
      lost_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // New invalidations meeting the fill
  // --------------------------------------------------------------------------
  // The engine checked the fill against the ranges in use a cycle earlier.
  // Invalidations registered or accepted in the fill's own cycle find no
  // live entry to cover, so the fill is written pending on the first of them
  // that covers it instead, the registered ones being older.
  logic [UPAGE_W-1:0]   fill_mask;
  logic [H2D_SLOTS-1:0] fill_covered_new;
  logic [H2D_SLOTS-1:0] fill_covered_accept;
  logic [STATE_W-1:0]   fill_state;
  logic                 fill_shared;

  assign fill_mask = range_mask(fill_size);

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      logic new_range_hit;
      logic new_pasid_hit;
      logic accept_range_hit;
      logic accept_pasid_hit;
      new_range_hit    = ((inv_new_base[i] ^ fill_upage) & ~(inv_new_mask[i] | fill_mask)) == '0;
      new_pasid_hit    = pasids_match(inv_new_pasid_valid[i], inv_new_pasid[i], inv_new_global[i],
                                      fill_pasid_valid, fill_pasid);
      accept_range_hit = ((inv_slot[i].page[UPAGE_W-1:0] ^ fill_upage) &
                          ~(inv_slot[i].range_mask | fill_mask)) == '0;
      accept_pasid_hit = pasids_match(inv_slot[i].pasid_valid, inv_slot[i].pasid, inv_slot[i].inv_global,
                                      fill_pasid_valid, fill_pasid);
      fill_covered_new[i]    = inv_new_valid[i] && new_range_hit && new_pasid_hit;
      fill_covered_accept[i] = inv_accept[i] && accept_range_hit && accept_pasid_hit;
    end
    if (fill_covered_new[0]) begin
      fill_state = S_PENDING + inv_new_number[0];
    end else if (fill_covered_new[1]) begin
      fill_state = S_PENDING + inv_new_number[1];
    end else if (fill_covered_accept[0]) begin
      fill_state = pending_first;
    end else if (fill_covered_accept[1]) begin
      fill_state = pending_second;
    end else begin
      fill_state = S_VALID;
    end
    fill_shared = $countones({fill_covered_new, fill_covered_accept}) > 1;
    fill_cover  = '0;
    for (int i = 0; i < H2D_SLOTS; i++) begin
      if (fill_covered_new[i]) begin
        fill_cover = fill_cover | new_numbers[i];
      end
      if (fill_covered_accept[i]) begin
        fill_cover = fill_cover | accept_numbers[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= '0;
      ahead_q <= '1;
    end else begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        if (fill_take[e]) begin
          state_q[e] <= fill_state;
        end else if (entry_closed[e] && !filled_q[e] && is_pending[e]) begin
          state_q[e] <= S_STALE;
        end else if (cover_closed_q[e] && !filled_q[e] && is_live[e]) begin
          state_q[e] <= S_STALE;
        end else if (is_valid[e] && covered[0][e]) begin
          state_q[e] <= pending_first;
        end else if (is_valid[e] && covered[1][e]) begin
          state_q[e] <= pending_second;
        end
      end
      if (fill_write_now) begin
        ahead_q <= ahead_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shared_q <= '0;
    end else begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        if (fill_take[e]) begin
          shared_q[e] <= fill_shared;
        end else if (becomes_shared[e]) begin
          shared_q[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      if (fill_take[e]) begin
        cover_q[e] <= fill_cover;
      end else begin
        cover_q[e] <= cover_q[e] | cover_added[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      if (fill_take[e]) begin
        tbase_q[e]       <= fill_tpage & ~fill_mask[TPAGE_W-1:0];
        ubase_q[e]       <= fill_upage & ~fill_mask;
        size_q[e]        <= fill_size;
        pasid_q[e]       <= fill_pasid;
        pasid_valid_q[e] <= fill_pasid_valid;
        write_q[e]       <= fill_write;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mark report
  // --------------------------------------------------------------------------
  // The mark reaches the checker four cycles after the cover, together with
  // the reads of the invalidation's own header cycle, which looked up the
  // entry before the cover, and one cycle ahead of the earliest close of the
  // ITag. The ITag travels as its code and the report of the last cover
  // before a clear still goes out, because the checker keeps its reads
  // across a HASH_SEED write.
  logic [MARK_DELAY-1:0][H2D_SLOTS-1:0]                    mark_valid_q;
  logic [MARK_DELAY-1:0][H2D_SLOTS-1:0][LARGE_ENTRIES-1:0] mark_entries_q;
  logic [MARK_DELAY-1:0][H2D_SLOTS-1:0][ITAG_W-1:0]        mark_itag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid_q <= '0;
    end else begin
      mark_valid_q[0] <= {covered[1] != '0, covered[0] != '0};
      for (int d = 1; d < MARK_DELAY; d++) begin
        mark_valid_q[d] <= mark_valid_q[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_entries_q[0] <= covered;
    mark_itag_q[0]    <= {inv_slot[1].itag, inv_slot[0].itag};
    for (int d = 1; d < MARK_DELAY; d++) begin
      mark_entries_q[d] <= mark_entries_q[d-1];
      mark_itag_q[d]    <= mark_itag_q[d-1];
    end
  end

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      mark_valid[i]   = mark_valid_q[MARK_DELAY-1][i];
      mark_entries[i] = mark_entries_q[MARK_DELAY-1][i];
      mark_set[i]     = ITAG_COUNT'(1) << mark_itag_q[MARK_DELAY-1][i];
    end
  end

endmodule
