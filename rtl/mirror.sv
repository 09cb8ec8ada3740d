// ============================================================================
// mirror.sv : device TLB mirror with four replicas
// ============================================================================

module mirror
  import ats_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // lookups
  input  logic [D2H_SLOTS-1:0]                      rd_en,
  input  logic [D2H_SLOTS-1:0][SET_W-1:0]           rd_set,
  input  slot_info_t [D2H_SLOTS-1:0]                r2_slot,

  // configuration and clearing pass
  input  logic [31:0]                               hash_seed,
  input  logic                                      clear_active,
  input  logic [SET_W-1:0]                          clear_set,

  // fill requests
  input  logic [H2D_SLOTS-1:0]                      fill_in_valid,
  input  logic [H2D_SLOTS-1:0][TPAGE_W-1:0]         fill_in_tpage,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         fill_in_upage,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         fill_in_mask,
  input  logic [H2D_SLOTS-1:0][PASID_W-1:0]         fill_in_pasid,
  input  logic [H2D_SLOTS-1:0]                      fill_in_pasid_valid,
  input  logic [H2D_SLOTS-1:0]                      fill_in_write,
  input  logic [H2D_SLOTS-1:0][11:0]                fill_in_freed,
  input  logic [H2D_SLOTS-1:0]                      fill_in_drop,

  // fill records for the untranslated index
  output logic                                      fill_next_valid,
  output logic [63:0]                               fill_next_record,
  output logic [UPAGE_W-1:0]                        fill_next_mask,
  output logic                                      fill_valid,
  output logic [ENTRY_W-1:0]                        fill_entry,
  output logic [63:0]                               fill_record,
  output logic                                      fill_kill,
  input  logic                                      fill_ready,
  input  logic                                      fill_refused,
  input  logic [11:0]                               freed_count,
  output logic [1:0]                                fill_dropped,

  // index rows of ways that hold the fill's page, read for their sources
  output logic                                      alias_ask,
  output logic [7:0]                                alias_row,
  output logic [56:0]                               alias_source,
  input  logic                                      alias_taken,
  input  logic                                      alias_valid,
  input  logic                                      alias_half,
  input  logic [1:0]                                alias_match,

  // ways that tracked reads name, and ways that fills took over
  output logic [SET_W-1:0]                          named_set,
  input  logic [2**WAY_W-1:0]                       cam_named,
  output logic                                      refill_valid,
  output logic [ENTRY_W-1:0]                        refill_entry,

  // state updates and closed numbers
  input  logic                                      upd_valid,
  input  logic [ENTRY_W-1:0]                        upd_entry,
  input  logic [STATE_W-1:0]                        upd_state,
  input  logic [INV_NUMBERS-1:0]                    closed_before,
  input  logic [D2H_SLOTS-1:0][INV_NUMBERS-1:0]     closed_by_slot,
  input  logic [2**SET_W-1:0][2**WAY_W-1:0]         shared_ways,
  input  logic [D2H_SLOTS-1:0]                      ahead_valid,
  input  logic [7:0]                                pass_row,
  input  logic [7:0]                                start_row,

  // new invalidations, for the large table
  input  logic [H2D_SLOTS-1:0]                      inv_accept,
  input  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    inv_accept_number,
  input  slot_info_t [H2D_SLOTS-1:0]                inv_slot,
  input  logic [H2D_SLOTS-1:0]                      inv_new_valid,
  input  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    inv_new_number,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_base,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_mask,
  input  logic [H2D_SLOTS-1:0][PASID_W-1:0]         inv_new_pasid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_pasid_valid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_global,
  output logic [H2D_SLOTS-1:0]                      large_mark_valid,
  output logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0]   large_mark_entries,
  output logic [H2D_SLOTS-1:0][ITAG_COUNT-1:0]      large_mark_set,
  input  logic [LARGE_ENTRIES-1:0]                  large_named,

  // lookups at R3, for the engine's queue of late numbers
  output logic [D2H_SLOTS-1:0]                      look_valid,
  output logic [D2H_SLOTS-1:0][SET_W-1:0]           look_set,

  // lookup results at R4
  output logic [D2H_SLOTS-1:0]                      lk_valid,
  output verdict_t [D2H_SLOTS-1:0]                  lk_code,
  output logic [D2H_SLOTS-1:0][ENTRY_W-1:0]         lk_entry,
  output logic [D2H_SLOTS-1:0]                      lk_large,
  output logic [D2H_SLOTS-1:0]                      lk_pending_open,
  output logic [D2H_SLOTS-1:0]                      lk_multiple,
  output logic [D2H_SLOTS-1:0][INV_NUMBER_W-1:0]    lk_number,

  output logic                                      busy
);

  localparam int SETS         = 2**SET_W;
  localparam int WAYS         = 2**WAY_W;
  localparam int QUEUE_DEPTH  = 4;
  localparam int CANDIDATES   = QUEUE_DEPTH + 1;
  localparam int BUFFER_DEPTH = 2;
  localparam int SIZE_W       = 6;

  // A large translation's range is carried as its size, the count of free
  // low page bits, and is 0 for a 4 KiB page.
  typedef struct packed {
    logic [TPAGE_W-1:0]  tpage;
    logic [UPAGE_W-1:0]  upage;
    logic [SIZE_W-1:0]   size;
    logic [PASID_W-1:0]  pasid;
    logic                pasid_valid;
    logic                write;
    logic [11:0]         freed_count;
    logic [SET_W-1:0]    set;
  } fill_t;

  // The buffer keeps the range mask as it arrives. Its size is found on the
  // way out, because the mask comes late from the tracker's macro.
  typedef struct packed {
    logic [TPAGE_W-1:0]  tpage;
    logic [UPAGE_W-1:0]  upage;
    logic [UPAGE_W-1:0]  mask;
    logic [PASID_W-1:0]  pasid;
    logic                pasid_valid;
    logic                write;
    logic [11:0]         freed_count;
    logic [SET_W-1:0]    set;
  } arrival_t;

  // A queued fill holds {tag, write} and a state write the state, which keeps
  // the six state bits of a fill, always valid, out of the queue.
  typedef struct packed {
    logic                full;
    logic                lane;
    logic [SET_W-1:0]    set;
    logic [MTAG_W:0]     data;
  } write_t;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The synchronized core reset is registered before it fans out. The unit
  // leaves reset a cycle after the core, which the clearing pass covers.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Set hash and range size
  // --------------------------------------------------------------------------
  function automatic logic [SET_W-1:0] fold7(input logic [31:0] value);
    return value[6:0] ^ value[13:7] ^ value[20:14] ^ value[27:21] ^ {3'b000, value[31:28]};
  endfunction

  function automatic logic [SET_W-1:0] set_hash(input logic [TPAGE_W-1:0] page,
                                                input logic [SET_W-1:0]   seed_fold);
    return fold7(page) ^ seed_fold;
  endfunction

  // A range mask holds ones from bit 0 up to the size. The size is read off
  // the single step from one to zero, which is shallower than a priority
  // encoder.
  function automatic logic [SIZE_W-1:0] range_size(input logic [UPAGE_W-1:0] mask);
    logic [SIZE_W-1:0] size;
    logic              step;
    size = '0;
    for (int b = 0; b < UPAGE_W; b++) begin
      step = mask[b] && (b == UPAGE_W - 1 || !mask[(b + 1) % UPAGE_W]);
      size = size | (step ? SIZE_W'(b + 1) : '0);
    end
    return size;
  endfunction

  // The seed changes only together with a clearing pass, so its fold is
  // registered.
  logic [SET_W-1:0] seed_fold;

  always_ff @(posedge clk) begin
    seed_fold <= fold7(hash_seed);
  end

  // --------------------------------------------------------------------------
  // Fill input buffer
  // --------------------------------------------------------------------------
  // Both host-to-device slots can deliver a fill in one cycle, and one fill
  // a cycle moves on. Arrivals that find the buffer full are lost, newest
  // first. Fills that arrive during the clearing pass are dropped and
  // counted.
  arrival_t [H2D_SLOTS-1:0]     arriving;
  arrival_t [BUFFER_DEPTH-1:0]  buffer_q;
  arrival_t [BUFFER_DEPTH-1:0]  buffer_d;
  logic [1:0]                   buffer_count_q;
  logic [1:0]                   buffer_count_d;
  logic                         buffer_pop;
  logic [1:0]                   buffer_base;
  logic [H2D_SLOTS-1:0]         push_valid;
  logic [1:0]                   buffer_room;
  logic [H2D_SLOTS-1:0]         push_taken;
  arrival_t [1:0]               push_data;
  logic [H2D_SLOTS-1:0]         input_lost;
  logic [1:0]                   clear_lost;

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      arriving[i].tpage       = fill_in_tpage[i];
      arriving[i].upage       = fill_in_upage[i];
      arriving[i].mask        = fill_in_mask[i];
      arriving[i].pasid       = fill_in_pasid[i];
      arriving[i].pasid_valid = fill_in_pasid_valid[i];
      arriving[i].write       = fill_in_write[i];
      arriving[i].freed_count = fill_in_freed[i];
      arriving[i].set         = set_hash(fill_in_tpage[i], seed_fold);
    end
  end

  assign push_valid    = clear_active ? '0 : fill_in_valid;
  assign clear_lost    = clear_active ? {1'b0, fill_in_valid[0]} + {1'b0, fill_in_valid[1]} : 2'd0;
  assign buffer_base   = buffer_count_q - {1'b0, buffer_pop};
  assign buffer_room   = 2'(BUFFER_DEPTH) - buffer_base;
  assign push_taken[0] = push_valid[0] && buffer_room != 2'd0;
  assign push_taken[1] = push_valid[1] && buffer_room > {1'b0, push_taken[0]};
  assign input_lost    = push_valid & ~push_taken;
  assign push_data[0]  = push_taken[0] ? arriving[0] : arriving[1];
  assign push_data[1]  = arriving[1];

  always_comb begin
    for (int pos = 0; pos < BUFFER_DEPTH; pos++) begin
      arrival_t shifted;
      if (buffer_pop && pos + 1 < BUFFER_DEPTH) begin
        shifted = buffer_q[pos + 1];
      end else begin
        shifted = buffer_q[pos];
      end
      if (pos < 32'(buffer_base)) begin
        buffer_d[pos] = shifted;
      end else if (pos == 32'(buffer_base)) begin
        buffer_d[pos] = push_data[0];
      end else begin
        buffer_d[pos] = push_data[1];
      end
    end
    buffer_count_d = buffer_base + {1'b0, push_taken[0]} + {1'b0, push_taken[1]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_count_d;
    end
  end

  always_ff @(posedge clk) begin
    buffer_q <= buffer_d;
  end

  // --------------------------------------------------------------------------
  // Probe stage
  // --------------------------------------------------------------------------
  // A fill reads its set through every replica that no lookup uses in that
  // cycle, and the first such lookup compares the fill's tag in the next
  // cycle. A fill that found every replica busy reads again. The clearing
  // pass lets fills through unread, because they are dropped. The retry is
  // registered from rd_en, because the buffer and the read address fan out
  // from it.
  //
  // A new fill is presented only once the probe and allocation stages are
  // empty. The allocation stage may then hold its fill for the index rows
  // without a second fill behind it, and the set never changes between a
  // fill's probe and its choice of way.
  logic                                        probe_valid;
  logic                                        retry_q;
  fill_t                                       probe_fill;
  logic                                        probe_large;
  logic                                        probe_done;
  logic                                        retry;
  logic                                        stages_empty;
  logic                                        present_valid;
  fill_t                                       present_fill;
  logic                                        present_read;
  logic [D2H_SLOTS-1:0]                        lookup_active;
  logic [D2H_SLOTS-1:0][WAYS-1:0]              lookup_equal;
  logic [D2H_SLOTS-1:0][WAYS-1:0][STATE_W-1:0] lookup_state;
  logic [D2H_SLOTS-1:0][WAYS-1:0][MTAG_W-1:0]  lookup_tags;
  logic [WAYS-1:0]                             probe_equal;
  logic [WAYS-1:0][STATE_W-1:0]                probe_state;
  logic [WAYS-1:0][MTAG_W-1:0]                 probe_tags;
  logic [D2H_SLOTS-1:0]                        read_enable;
  logic [D2H_SLOTS-1:0][SET_W-1:0]             read_set;
  logic                                        alloc_valid;

  assign probe_large   = probe_fill.size != '0;
  assign retry         = retry_q && !clear_active;
  assign probe_done    = probe_valid && !retry;
  assign stages_empty  = !probe_valid && !alloc_valid;
  assign buffer_pop    = !retry && buffer_count_q != '0 && stages_empty;
  assign present_valid = retry || buffer_pop;
  assign present_read  = present_valid && (retry ? !probe_large : buffer_q[0].mask == '0);

  always_comb begin
    if (retry) begin
      present_fill = probe_fill;
    end else begin
      present_fill.tpage       = buffer_q[0].tpage;
      present_fill.upage       = buffer_q[0].upage;
      present_fill.size        = range_size(buffer_q[0].mask);
      present_fill.pasid       = buffer_q[0].pasid;
      present_fill.pasid_valid = buffer_q[0].pasid_valid;
      present_fill.write       = buffer_q[0].write;
      present_fill.freed_count = buffer_q[0].freed_count;
      present_fill.set         = buffer_q[0].set;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_valid <= 1'b0;
      retry_q     <= 1'b0;
    end else begin
      probe_valid <= present_valid;
      retry_q     <= present_read && rd_en == '1;
    end
  end

  // The probe copy stays until the next fill is presented, because the
  // checker reports the named ways of its set while the fill is held. The
  // range mask is kept beside it for the engine's fill check, which then
  // needs no decode of the size. A retry is always of a small fill.
  logic [UPAGE_W-1:0] probe_mask;

  always_ff @(posedge clk) begin
    if (present_valid) begin
      probe_fill <= present_fill;
    end
    if (buffer_pop) begin
      probe_mask <= buffer_q[0].mask;
    end
  end

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      read_enable[k] = rd_en[k] || present_read;
      read_set[k]    = rd_en[k] ? rd_set[k] : present_fill.set;
    end
  end

  always_comb begin
    probe_equal = lookup_equal[0];
    probe_state = lookup_state[0];
    probe_tags  = lookup_tags[0];
    for (int k = D2H_SLOTS - 1; k >= 0; k--) begin
      if (!lookup_active[k]) begin
        probe_equal = lookup_equal[k];
        probe_state = lookup_state[k];
        probe_tags  = lookup_tags[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation stage
  // --------------------------------------------------------------------------
  // The probe saw the set as written up to its read edge. A state update of
  // a later cycle is registered and applied here, the update first as in the
  // write queue, and the merged state is kept while the fill is held.
  fill_t                          alloc_fill;
  logic                           alloc_first;
  logic [WAYS-1:0]                alloc_named;
  logic [WAYS-1:0]                alloc_equal;
  logic [WAYS-1:0][STATE_W-1:0]   alloc_state;
  logic [WAYS-1:0][MTAG_W-1:0]    alloc_tags;
  logic [WAY_W-1:0]               alloc_victim;
  logic                           alloc_aged;
  logic                           late_update;
  logic [WAY_W-1:0]               late_update_way;
  logic [STATE_W-1:0]             late_update_state;

  logic                           alloc_large;
  logic [WAYS-1:0][STATE_W-1:0]   alloc_merged;
  logic [WAYS-1:0]                alloc_cand;
  logic [WAYS-1:0]                alloc_holds;
  logic [WAY_W-1:0]               alloc_way;
  logic                           alloc_uses_victim;
  logic                           alloc_found;
  logic [WAYS-1:0]                alloc_aliases;
  logic                           alloc_lost;
  logic                           large_refused;
  logic                           alloc_done;
  logic                           refused;
  logic                           refused_q;
  logic                           need_source;
  logic                           deciding;
  logic                           fill_issue;
  logic                           fill_commit;
  logic                           fill_wait;

  // held fill: halves still to ask and to answer, answers, ways left to kill
  logic [1:0]                     ask_q;
  logic [1:0]                     wait_q;
  logic                           known_q;
  logic [WAYS-1:0]                match_q;
  logic                           decided_q;
  logic [WAYS-1:0]                kill_left_q;
  logic                           kill_decide;
  logic [WAY_W-1:0]               kill_way;
  logic                           kill_issue;
  logic                           kill_commit;
  logic [WAYS-1:0]                kill_next;

  logic [SETS-1:0][WAY_W-1:0]     victim_q;
  logic [SETS-1:0]                evicted_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      alloc_first <= 1'b0;
    end else begin
      alloc_valid <= probe_done || (alloc_valid && !alloc_done);
      alloc_first <= probe_done;
    end
  end

  // Ways of the probe's set that a read names, in the CAM or on its way
  // there. Lookups that read the replicas from the cycle before the probe up
  // to the allocation reach the CAM only after the fill has chosen, so the
  // CAM refuses them instead. A read that two live ways could serve is not
  // entered and names no way.
  logic [WAYS-1:0]      lookup_named;
  logic [D2H_SLOTS-1:0] r3_write;
  logic [D2H_SLOTS-1:0] r4_write;

  assign named_set = probe_fill.set;

  // A translated write never enters the checker, so it names no way
  always_ff @(posedge clk) begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      r3_write[k] <= r2_slot[k].is_write;
    end
    r4_write <= r3_write;
  end

  always_comb begin
    lookup_named = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      if (lk_valid[k] && !r4_write[k] && lk_code[k] == V_PASS && !lk_large[k] && !lk_multiple[k] &&
          lk_entry[k][ENTRY_W-1:WAY_W] == probe_fill.set) begin
        lookup_named[lk_entry[k][WAY_W-1:0]] = 1'b1;
      end
    end
  end

  // The set of a held fill is the probe copy's, so the named ways and the
  // updates are taken afresh in every cycle.
  always_ff @(posedge clk) begin
    alloc_named       <= cam_named | lookup_named;
    late_update       <= upd_valid && upd_entry[ENTRY_W-1:WAY_W] == probe_fill.set;
    late_update_way   <= upd_entry[WAY_W-1:0];
    late_update_state <= upd_state;
    if (probe_done) begin
      alloc_fill   <= probe_fill;
      alloc_equal  <= probe_equal;
      alloc_state  <= probe_state;
      alloc_tags   <= probe_tags;
      alloc_victim <= victim_q[probe_fill.set];
    end else begin
      alloc_state  <= alloc_merged;
    end
  end

  // A number freed since the request may belong to an invalidation that came
  // after it and was never applied to this translation, so such a fill is
  // dropped like a covered one. The count is compared in the cycle in which
  // the engine compares the ranges still in use.
  always_ff @(posedge clk) begin
    if (probe_done) begin
      alloc_aged <= probe_fill.freed_count != freed_count;
    end
  end

  // Closed numbers and equal tags of the held set
  // A way pending on a closed number counts as stale. Its closed bit and the
  // tag compares of the set are registered a cycle ahead of the choice, which
  // keeps the number select and the tag compare off the way choice. A small
  // fill therefore never chooses in its first cycle here, and a number closed
  // in the cycle before the choice is seen a cycle later.
  logic [2**STATE_W-1:0]          closed_by_state;
  logic [WAYS-1:0]                state_closed_q;
  logic                           update_closed_q;
  logic [WAYS-1:0]                way_closed;
  logic [WAYS-1:0][WAYS-1:0]      same_tag_q;

  assign closed_by_state = {closed_before, 3'b000};

  always_ff @(posedge clk) begin
    update_closed_q <= closed_by_state[upd_state];
    for (int w = 0; w < WAYS; w++) begin
      state_closed_q[w] <= closed_by_state[alloc_merged[w]];
      for (int v = 0; v < WAYS; v++) begin
        same_tag_q[w][v] <= alloc_tags[w] == alloc_tags[v];
      end
    end
  end

  // A fill rewrites the way that holds its page for its own untranslated
  // page and PASID, else takes the lowest invalid or stale way, else the
  // first way from the set's round-robin pointer on. Apart from its own
  // translation's way, it passes over every way that a tracked read names,
  // and finds no way when all are. The sources of the ways that hold the
  // page are read from the index while the fill is held.
  always_comb begin
    logic [WAYS-1:0]              free;
    logic [WAY_W-1:0]             victim;
    logic                         victim_found;

    alloc_merged = alloc_state;
    way_closed   = state_closed_q;
    if (late_update) begin
      alloc_merged[late_update_way] = late_update_state;
      way_closed[late_update_way]   = update_closed_q;
    end

    for (int w = 0; w < WAYS; w++) begin
      alloc_cand[w]  = alloc_equal[w] && alloc_merged[w] != S_INVALID;
      alloc_holds[w] = alloc_cand[w] && match_q[w];
      free[w]        = (alloc_merged[w] == S_INVALID || alloc_merged[w] == S_STALE || way_closed[w])
                    && !alloc_named[w];
    end

    victim       = alloc_victim;
    victim_found = 1'b0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (!alloc_named[alloc_victim + WAY_W'(step)]) begin
        victim       = alloc_victim + WAY_W'(step);
        victim_found = 1'b1;
      end
    end

    alloc_way         = victim;
    alloc_uses_victim = alloc_holds == '0 && free == '0;
    alloc_found       = alloc_holds != '0 || free != '0 || victim_found;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w] && alloc_holds == '0) begin
        alloc_way = WAY_W'(w);
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (alloc_holds[w]) begin
        alloc_way = WAY_W'(w);
      end
    end

    // The round-robin victim is never free, so it is live and may be in use
    // by the device, and every other way with its tag goes too.
    for (int w = 0; w < WAYS; w++) begin
      alloc_aliases[w] = alloc_uses_victim && WAY_W'(w) != victim
                      && alloc_merged[w] != S_INVALID && same_tag_q[w][victim];
    end
  end

  assign alloc_large = alloc_fill.size != '0;

  // --------------------------------------------------------------------------
  // Source check of the held fill
  // --------------------------------------------------------------------------
  // Ways 0 and 1 of a set share index row 2 * set, ways 2 and 3 the next
  // row. Only fills write the source fields of a record, and fills wait
  // here, so an answer stays good until the fill chooses.
  logic [1:0] cand_halves;

  assign cand_halves   = {alloc_cand[3] || alloc_cand[2], alloc_cand[1] || alloc_cand[0]};
  assign alias_ask    = ask_q != '0;
  assign alias_row    = {alloc_fill.set, !ask_q[0]};
  assign alias_source = {alloc_fill.pasid_valid, alloc_fill.pasid, alloc_fill.upage};

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active || alloc_done) begin
      ask_q     <= '0;
      wait_q    <= '0;
      known_q   <= 1'b0;
      match_q   <= '0;
    end else begin
      if (need_source && ask_q == '0 && wait_q == '0) begin
        ask_q  <= cand_halves;
        wait_q <= cand_halves;
      end
      if (alias_taken) begin
        ask_q[!ask_q[0]] <= 1'b0;
      end
      if (alias_valid) begin
        wait_q[alias_half]         <= 1'b0;
        match_q[2*alias_half +: 2] <= alias_match;
        known_q                    <= wait_q == (2'b01 << alias_half);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill and kills
  // --------------------------------------------------------------------------
  // A fill that the engine refused, that aged, or that finds every way named
  // is not mirrored, and every way that holds its page is made invalid. The
  // engine's check comes once, in the first cycle here, which is also the
  // only cycle of a large fill.
  //
  // The replicas take a fill's way and all of its kills through the write
  // queues in one cycle, so that no lookup sees the set half written. The
  // engine then takes the fill and the kills one a cycle, and a state update
  // of a killed way that the engine has not yet taken is kept out of the
  // queues, because the pass may still find that record live. A kill waits
  // for the engine rather than being lost, because the pass could otherwise
  // mark the way again.
  //
  // A chosen fill waits for room in both queues and in the engine, which the
  // kills of the previous fill may still fill. The named ways and the state
  // are taken afresh in every cycle of the wait, as in the hold.
  logic group_room;

  assign refused     = (alloc_first && (fill_refused || alloc_aged)) || refused_q;
  assign need_source = alloc_valid && !alloc_large && !refused && alloc_cand != '0 && !known_q;
  assign deciding    = alloc_valid && !decided_q && (!need_source || clear_active)
                    && (alloc_large || !alloc_first);
  assign group_room  = queue_count_q[0] <= 3'(QUEUE_DEPTH - 2) && queue_count_q[1] <= 3'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active || alloc_done) begin
      refused_q <= 1'b0;
    end else if (alloc_first && (fill_refused || alloc_aged)) begin
      refused_q <= 1'b1;
    end
  end

  always_comb begin
    kill_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (kill_left_q[w]) begin
        kill_way = WAY_W'(w);
      end
    end
  end

  assign kill_issue  = decided_q && kill_left_q != '0 && !clear_active;
  assign kill_commit = kill_issue && fill_ready;
  assign fill_issue  = deciding && !alloc_large && !refused && alloc_found && group_room && !clear_active;
  assign fill_commit = fill_issue && fill_ready;
  assign kill_decide = deciding && !alloc_large && (refused || !alloc_found) && group_room && !clear_active;
  assign fill_wait   = deciding && !alloc_large && !clear_active && !fill_commit && !kill_decide;

  always_comb begin
    if (decided_q) begin
      kill_next = kill_left_q;
      if (kill_commit) begin
        kill_next[kill_way] = 1'b0;
      end
    end else if (fill_commit) begin
      kill_next = alloc_aliases;
    end else if (kill_decide) begin
      kill_next = alloc_cand;
    end else begin
      kill_next = '0;
    end
  end

  assign alloc_done  = clear_active || (alloc_valid && (deciding || decided_q) && !fill_wait && kill_next == '0);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active || alloc_done) begin
      decided_q   <= 1'b0;
      kill_left_q <= '0;
    end else if ((deciding && !fill_wait) || decided_q) begin
      decided_q   <= 1'b1;
      kill_left_q <= kill_next;
    end
  end

  // --------------------------------------------------------------------------
  // Fill record to the index
  // --------------------------------------------------------------------------
  // A large fill is announced too, with its range mask, so that the engine
  // checks its whole range against the ranges in use. Only small fills reach
  // the index.
  assign fill_next_valid  = probe_done && !clear_active;
  assign fill_next_record = {NO_NUMBER, 1'b1, probe_fill.pasid_valid, probe_fill.pasid, probe_fill.upage};
  assign fill_next_mask   = probe_mask;

  // A killed way keeps the source of its record and only loses its live
  // bit, so that the pass still finds the reads that name it.
  assign fill_valid   = kill_issue || fill_issue;
  assign fill_kill    = decided_q;
  assign fill_entry   = {alloc_fill.set, decided_q ? kill_way : alloc_way};
  assign fill_record  = {NO_NUMBER, !decided_q, alloc_fill.pasid_valid, alloc_fill.pasid, alloc_fill.upage};
  assign alloc_lost   = (deciding && (clear_active || (alloc_large && (refused || large_refused)))) ||
                        kill_decide;

  // way taken from another page, for the CAM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= fill_commit && alloc_holds == '0;
    end
    refill_entry <= {alloc_fill.set, alloc_way};
  end

  // The count of lost fills is registered, to keep the fill logic off the
  // untracked adder in the verdict unit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_dropped <= '0;
    end else begin
      fill_dropped <= {1'b0, input_lost[0]} + {1'b0, input_lost[1]} + {1'b0, alloc_lost} + clear_lost;
    end
  end

  // --------------------------------------------------------------------------
  // Lost fills and evicted sets
  // --------------------------------------------------------------------------
  // A set is marked evicted when a fill replaces a live way, and also when a
  // fill meant for it is lost, because the device then holds a translation
  // that the mirror lacks. Fills lost before the buffer (in the request
  // tracker, or by a full buffer) are registered first and marked a cycle
  // later. A lost large fill marks the large table instead.
  logic [H2D_SLOTS-1:0]             drop_valid;
  logic [H2D_SLOTS-1:0][SET_W-1:0]  drop_set;
  logic [H2D_SLOTS-1:0]             drop_large;
  logic                             large_dropped;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active) begin
      drop_valid <= '0;
    end else begin
      drop_valid <= fill_in_drop | input_lost;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      drop_set[i]   <= arriving[i].set;
      drop_large[i] <= arriving[i].mask != '0;
    end
  end

  assign large_dropped = (drop_valid[0] && drop_large[0]) || (drop_valid[1] && drop_large[1])
                      || (deciding && alloc_large && refused);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active) begin
      victim_q  <= '0;
      evicted_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (fill_commit && alloc_uses_victim && alloc_fill.set == SET_W'(s)) begin
          victim_q[s] <= alloc_way + 1'b1;
        end
        if ((fill_commit && alloc_uses_victim && alloc_fill.set == SET_W'(s))
            || (alloc_lost && !alloc_large && alloc_fill.set == SET_W'(s))
            || (drop_valid[0] && !drop_large[0] && drop_set[0] == SET_W'(s))
            || (drop_valid[1] && !drop_large[1] && drop_set[1] == SET_W'(s))) begin
          evicted_q[s] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write queues, one per half
  // --------------------------------------------------------------------------
  // Half a holds ways 0 and 1, half b ways 2 and 3. The four replicas of a
  // half always take the same writes, so one queue drives all four. A state
  // update is queued ahead of the fill and kills of the same cycle, one item
  // for each way written, and always finds room because a fill or kill waits
  // until both queues have room for two.
  write_t [1:0][QUEUE_DEPTH-1:0]  queue_q;
  write_t [1:0][QUEUE_DEPTH-1:0]  queue_d;
  logic   [1:0][2:0]              queue_count_q;
  logic   [1:0][2:0]              queue_count_d;
  write_t [1:0]                   history_q;
  logic   [1:0]                   history_valid_q;
  logic   [1:0][QUEUE_DEPTH-1:0]  queue_valid_q;
  logic   [1:0]                   queue_pop;

  write_t                         update_item;
  logic                           update_hidden;
  write_t [1:0][1:0]              group_item;
  logic   [1:0][1:0]              group_push;

  assign update_item   = '{full: 1'b0,
                            lane: upd_entry[0],
                            set:  upd_entry[ENTRY_W-1:WAY_W],
                            data: (MTAG_W + 1)'(upd_state)};
  assign update_hidden = decided_q && kill_left_q[upd_entry[WAY_W-1:0]]
                      && upd_entry[ENTRY_W-1:WAY_W] == alloc_fill.set;

  // fill and kills of one choice, by way
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic written;
        logic killed;
        written = fill_commit && alloc_way == WAY_W'(2 * h + lane);
        killed  = (fill_commit && alloc_aliases[2 * h + lane]) || (kill_decide && alloc_cand[2 * h + lane]);
        group_push[h][lane] = written || killed;
        group_item[h][lane] = '{full: written,
                                lane: lane[0],
                                set:  alloc_fill.set,
                                data: written ? {alloc_fill.tpage[TPAGE_W-1:SET_W], alloc_fill.write}
                                              : (MTAG_W + 1)'(S_INVALID)};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] base;
      logic       update_push;
      write_t     first;
      write_t     second;
      write_t     third;

      queue_pop[h] = queue_count_q[h] != '0;
      base         = queue_count_q[h] - {2'b00, queue_pop[h]};
      update_push  = upd_valid && !update_hidden && upd_entry[1] == h[0];
      third        = group_item[h][1];
      second       = group_push[h][0] ? group_item[h][0] : group_item[h][1];
      first        = update_push ? update_item : second;
      if (!update_push) begin
        second = third;
      end

      for (int pos = 0; pos < QUEUE_DEPTH; pos++) begin
        write_t shifted;
        if (queue_pop[h] && pos + 1 < QUEUE_DEPTH) begin
          shifted = queue_q[h][pos + 1];
        end else begin
          shifted = queue_q[h][pos];
        end
        if (pos < 32'(base)) begin
          queue_d[h][pos] = shifted;
        end else if (pos == 32'(base)) begin
          queue_d[h][pos] = first;
        end else if (pos == 32'(base) + 1) begin
          queue_d[h][pos] = second;
        end else begin
          queue_d[h][pos] = third;
        end
      end
      queue_count_d[h] = base + {2'b00, update_push} + {2'b00, group_push[h][0]} + {2'b00, group_push[h][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_active) begin
      queue_count_q   <= '0;
      queue_valid_q   <= '0;
      history_valid_q <= '0;
    end else begin
      queue_count_q   <= queue_count_d;
      history_valid_q <= queue_pop;
      for (int h = 0; h < 2; h++) begin
        for (int pos = 0; pos < QUEUE_DEPTH; pos++) begin
          queue_valid_q[h][pos] <= 32'(queue_count_d[h]) > pos;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_q <= queue_d;
    for (int h = 0; h < 2; h++) begin
      history_q[h] <= queue_q[h][0];
    end
  end

  // --------------------------------------------------------------------------
  // Replica write port
  // --------------------------------------------------------------------------
  // The clearing pass writes invalid ways straight to the replicas and
  // empties the queues at the same time.
  logic [1:0]            write_enable;
  logic [1:0][SET_W-1:0] write_addr;
  logic [1:0][63:0]      write_data;
  logic [1:0][63:0]      write_mask;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_t      head;
      logic [31:0] lane_mask;
      logic [31:0] word;
      head      = queue_q[h][0];
      lane_mask = head.full ? 32'hFFFF_FFFF : 32'(2**STATE_W - 1);
      word      = head.full ? {head.data, S_VALID} : 32'(head.data[STATE_W-1:0]);
      if (clear_active) begin
        write_enable[h] = 1'b1;
        write_addr[h]   = clear_set;
        write_data[h]   = '0;
        write_mask[h]   = '1;
      end else begin
        write_enable[h] = queue_pop[h];
        write_addr[h]   = head.set;
        write_data[h]   = {word, word};
        write_mask[h]   = head.lane ? {lane_mask, 32'd0} : {32'd0, lane_mask};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding candidates
  // --------------------------------------------------------------------------
  // Candidate 0 is the write that reached the replicas at the last edge, which
  // a read on that edge does not return. Candidates 1 to 4 are the queue.
  logic [1:0][CANDIDATES-1:0]             candidate_valid;
  logic [1:0][CANDIDATES-1:0][SET_W-1:0]  candidate_set;
  logic [1:0][CANDIDATES-1:0]             candidate_lane;
  logic [1:0][CANDIDATES-1:0]             candidate_full;
  logic [1:0][CANDIDATES-1:0][MTAG_W:0]   candidate_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        write_t item;
        if (j == 0) begin
          item                  = history_q[h];
          candidate_valid[h][j] = history_valid_q[h];
        end else begin
          item                  = queue_q[h][j - 1];
          candidate_valid[h][j] = queue_valid_q[h][j - 1];
        end
        candidate_set[h][j]  = item.set;
        candidate_lane[h][j] = item.lane;
        candidate_full[h][j] = item.full;
        candidate_data[h][j] = item.data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replicas
  // --------------------------------------------------------------------------
  logic [D2H_SLOTS-1:0][63:0] rdata_a;
  logic [D2H_SLOTS-1:0][63:0] rdata_b;

  rf_2p_128x64 u_replica_a0 (
    .rclk  (clk),
    .ren   (read_enable[0]),
    .raddr (read_set[0]),
    .rdata (rdata_a[0]),
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  rf_2p_128x64 u_replica_b0 (
    .rclk  (clk),
    .ren   (read_enable[0]),
    .raddr (read_set[0]),
    .rdata (rdata_b[0]),
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  rf_2p_128x64 u_replica_a1 (
    .rclk  (clk),
    .ren   (read_enable[1]),
    .raddr (read_set[1]),
    .rdata (rdata_a[1]),
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  rf_2p_128x64 u_replica_b1 (
    .rclk  (clk),
    .ren   (read_enable[1]),
    .raddr (read_set[1]),
    .rdata (rdata_b[1]),
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  rf_2p_128x64 u_replica_a2 (
    .rclk  (clk),
    .ren   (read_enable[2]),
    .raddr (read_set[2]),
    .rdata (rdata_a[2]),
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  rf_2p_128x64 u_replica_b2 (
    .rclk  (clk),
    .ren   (read_enable[2]),
    .raddr (read_set[2]),
    .rdata (rdata_b[2]),
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  rf_2p_128x64 u_replica_a3 (
    .rclk  (clk),
    .ren   (read_enable[3]),
    .raddr (read_set[3]),
    .rdata (rdata_a[3]),
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  rf_2p_128x64 u_replica_b3 (
    .rclk  (clk),
    .ren   (read_enable[3]),
    .raddr (read_set[3]),
    .rdata (rdata_b[3]),
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  // --------------------------------------------------------------------------
  // Large table
  // --------------------------------------------------------------------------
  logic [D2H_SLOTS-1:0][TPAGE_W-1:0]                    search_page;
  logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]              large_live;
  logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]              large_stale;
  logic [LARGE_ENTRIES-1:0][INV_NUMBER_W-1:0]           large_number;
  logic [LARGE_ENTRIES-1:0]                             large_pending;
  logic [LARGE_ENTRIES-1:0]                             large_closed;
  logic [LARGE_ENTRIES-1:0]                             large_shared;
  logic [LARGE_ENTRIES-1:0]                             large_write;
  logic [LARGE_ENTRIES-1:0]                             large_recent;
  logic [D2H_SLOTS-1:0][LARGE_ENTRIES-1:0]              large_lookup_named;
  logic [INV_NUMBERS-1:0]                               closed_this;
  logic                                                 large_lost;

  always_comb begin
    closed_this = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      search_page[k] = r2_slot[k].page[TPAGE_W-1:0];
      closed_this    = closed_this | closed_by_slot[k];
    end
  end

  large_table u_large (
    .clk                 (clk),
    .rst_n               (reset_n),
    .clear               (clear_active),
    .fill_valid          (deciding && alloc_large && !refused && !clear_active),
    .fill_tpage          (alloc_fill.tpage),
    .fill_upage          (alloc_fill.upage),
    .fill_size           (alloc_fill.size),
    .fill_pasid          (alloc_fill.pasid),
    .fill_pasid_valid    (alloc_fill.pasid_valid),
    .fill_write          (alloc_fill.write),
    .fill_dropped        (large_dropped),
    .fill_refused        (large_refused),
    .lost                (large_lost),
    .held_named          (large_named),
    .lookup_named        (large_lookup_named),
    .recent_fill         (large_recent),
    .search_page         (search_page),
    .hit_live            (large_live),
    .hit_stale           (large_stale),
    .entry_number        (large_number),
    .entry_pending       (large_pending),
    .entry_closed        (large_closed),
    .entry_shared        (large_shared),
    .entry_write         (large_write),
    .inv_accept          (inv_accept),
    .inv_accept_number   (inv_accept_number),
    .inv_slot            (inv_slot),
    .inv_new_valid       (inv_new_valid),
    .inv_new_number      (inv_new_number),
    .inv_new_base        (inv_new_base),
    .inv_new_mask        (inv_new_mask),
    .inv_new_pasid       (inv_new_pasid),
    .inv_new_pasid_valid (inv_new_pasid_valid),
    .inv_new_global      (inv_new_global),
    .closed_before       (closed_before),
    .closed_this         (closed_this),
    .mark_valid          (large_mark_valid),
    .mark_entries        (large_mark_entries),
    .mark_set            (large_mark_set)
  );

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  // Slot k sees the numbers closed by completions in lower slots of its own
  // cycle, because those come first in link order. A miss counts as lost
  // when its set or the large table has lost a translation.
  logic [D2H_SLOTS-1:0][INV_NUMBERS-1:0] closed_for_slot;
  logic [D2H_SLOTS-1:0][INV_NUMBERS-1:0] closed_lower;
  logic [D2H_SLOTS-1:0][SET_W-1:0]       lookup_set;
  logic [D2H_SLOTS-1:0]                  lookup_evicted;
  logic [D2H_SLOTS-1:0][WAYS-1:0]        lookup_shared;

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      closed_lower[k] = '0;
      for (int j = 0; j < k; j++) begin
        closed_lower[k] = closed_lower[k] | closed_by_slot[j];
      end
      closed_for_slot[k] = closed_before | closed_lower[k];
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      lookup_evicted[k] = evicted_q[lookup_set[k]] || large_lost;
      lookup_shared[k]  = shared_ways[lookup_set[k]];
    end
  end

  for (genvar k = 0; k < D2H_SLOTS; k++) begin : g_slot
    mirror_lookup #(
      .CANDIDATES (CANDIDATES)
    ) u_lookup (
      .clk             (clk),
      .rst_n           (reset_n),
      .rd_en           (rd_en[k]),
      .rd_set          (read_set[k]),
      .active          (lookup_active[k]),
      .rdata_a         (rdata_a[k]),
      .rdata_b         (rdata_b[k]),
      .r2_mtag         (r2_slot[k].mtag),
      .r2_is_write     (r2_slot[k].is_write),
      .lookup_set      (lookup_set[k]),
      .look_valid      (look_valid[k]),
      .look_set        (look_set[k]),
      .evicted         (lookup_evicted[k]),
      .shared_ways     (lookup_shared[k]),
      .probe_tag       (probe_fill.tpage[TPAGE_W-1:SET_W]),
      .probe_equal     (lookup_equal[k]),
      .probe_state     (lookup_state[k]),
      .probe_tags      (lookup_tags[k]),
      .queue_valid     (candidate_valid),
      .queue_set       (candidate_set),
      .queue_lane      (candidate_lane),
      .queue_full      (candidate_full),
      .queue_data      (candidate_data),
      .large_live      (large_live[k]),
      .large_stale     (large_stale[k]),
      .large_number    (large_number),
      .large_pending   (large_pending),
      .large_closed    (large_closed),
      .large_shared    (large_shared),
      .large_write     (large_write),
      .large_recent    (large_recent),
      .closed          (closed_for_slot[k]),
      .closed_lower    (closed_lower[k]),
      .ahead_valid     (ahead_valid[k]),
      .pass_row        (pass_row),
      .start_row       (start_row),
      .lk_valid        (lk_valid[k]),
      .lk_code         (lk_code[k]),
      .lk_entry        (lk_entry[k]),
      .lk_large        (lk_large[k]),
      .lk_pending_open (lk_pending_open[k]),
      .lk_multiple     (lk_multiple[k]),
      .lk_number       (lk_number[k]),
      .lk_large_named  (large_lookup_named[k])
    );
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign busy = !reset_n || buffer_count_q != '0 || probe_valid || alloc_valid || drop_valid != '0
             || fill_dropped != '0 || queue_count_q[0] != '0 || queue_count_q[1] != '0 || refill_valid;

endmodule
