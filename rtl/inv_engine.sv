// ============================================================================
// inv_engine.sv : invalidation engine and untranslated index
// ============================================================================

module inv_engine
  import ats_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,

  // headers at R2
  input  slot_info_t [SLOTS-1:0]                 r2_slot,

  // verdict contributions at R4
  output logic [SLOTS-1:0]                       inv_valid,
  output verdict_t [SLOTS-1:0]                   inv_code,

  // closed numbers and unresolved window, to the lookups
  output logic [INV_NUMBERS-1:0]                 closed_before,
  output logic [D2H_SLOTS-1:0][INV_NUMBERS-1:0]  closed_by_slot,
  output logic [2**SET_W-1:0][2**WAY_W-1:0]     shared_ways,
  output logic [D2H_SLOTS-1:0]                   ahead_valid,
  output logic [7:0]                             pass_row,
  output logic [7:0]                             start_row,

  // new invalidations, to the large table
  output logic [H2D_SLOTS-1:0]                   inv_new_valid,
  output logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0] inv_new_number,
  output logic [H2D_SLOTS-1:0][UPAGE_W-1:0]      inv_new_base,
  output logic [H2D_SLOTS-1:0][UPAGE_W-1:0]      inv_new_mask,
  output logic [H2D_SLOTS-1:0][PASID_W-1:0]      inv_new_pasid,
  output logic [H2D_SLOTS-1:0]                   inv_new_pasid_valid,
  output logic [H2D_SLOTS-1:0]                   inv_new_global,

  // invalidations accepted at R2, before their register, to the large table
  output logic [H2D_SLOTS-1:0]                   inv_accept,
  output logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0] inv_accept_number,

  // fills from the mirror
  input  logic                                   fill_next_valid,
  input  logic [63:0]                            fill_next_record,
  input  logic [UPAGE_W-1:0]                     fill_next_mask,
  input  logic                                   fill_valid,
  input  logic [ENTRY_W-1:0]                     fill_entry,
  input  logic [63:0]                            fill_record,
  input  logic                                   fill_kill,
  output logic                                   fill_ready,
  output logic                                   fill_refused,

  // index row reads for the source check of a held fill
  input  logic                                   alias_ask,
  input  logic [7:0]                             alias_row,
  input  logic [56:0]                            alias_source,
  output logic                                   alias_taken,
  output logic                                   alias_valid,
  output logic                                   alias_half,
  output logic [1:0]                             alias_match,

  // state writes into the replicas
  output logic                                   upd_valid,
  output logic [ENTRY_W-1:0]                     upd_entry,
  output logic [STATE_W-1:0]                     upd_state,

  // ITag masks for CAM inserts
  input  logic [D2H_SLOTS-1:0][INV_NUMBER_W-1:0] lk_number,
  output logic [D2H_SLOTS-1:0][ITAG_COUNT-1:0]   ins_itag_mask,

  // to the ordering CAM
  output logic                                   cls_valid,
  output logic [ITAG_COUNT-1:0]                  cls_itags,
  output logic [INV_NUMBERS-1:0]                 cls_numbers,
  output logic                                   cls_early,
  output logic                                   mark_valid,
  output logic [ENTRY_W-1:0]                     mark_entry,
  output logic [ITAG_COUNT-1:0]                  mark_set,
  output logic                                   mark_late,
  output logic                                   mark_further,
  output logic                                   mark_first_ahead,
  output logic [ITAG_W-1:0]                      mark_late_itag,
  output logic [INV_NUMBER_W-1:0]                mark_late_number,
  output logic                                   late_flush,
  output logic                                   visit_valid,
  output logic [7:0]                             visit_row,
  output logic [ENTRY_W-1:0]                     held_entry,
  input  logic                                   held_found,
  output logic                                   settle,
  output logic                                   seed_mark,
  output logic [ITAG_COUNT-1:0]                  seed_itags,

  // clearing pass
  input  logic                                   clear_active,
  input  logic [7:0]                             clear_row,

  // status register fields
  output logic [6:0]                             free_numbers,
  output logic                                   pass_running,

  // edges at which numbers were freed, for the fill check of the mirror
  output logic [11:0]                            freed_count,

  output logic                                   busy
);

  localparam int ROW_W      = 8;
  localparam int SIZE_W     = 6;
  localparam int MARK_DELAY = 4;
  localparam int ROW_DELAY  = 3;
  localparam int FREE_DELAY = 4;

  // record fields
  localparam int REC_LIVE   = 57;
  localparam int REC_NUMBER = 58;

  // A range is kept as its base and the count of free low page bits, which
  // is all that the contiguous mask of an S-coded range carries.
  typedef struct packed {
    logic [UPAGE_W-1:0]  base;
    logic [SIZE_W-1:0]   size;
    logic [PASID_W-1:0]  pasid;
    logic                pasid_valid;
    logic                global_scope;
  } range_t;

  typedef struct packed {
    logic                    valid;
    logic                    pass;
    logic                    probe;
    logic                    merge;
    logic [ROW_W-1:0]        row;
    logic [1:0]              superseded;
    logic [1:0]              renewed;
    logic [INV_NUMBERS-1:0]  ranges;
  } frame_t;

  typedef struct packed {
    logic                    valid;
    logic                    pass;
    logic                    own;
    logic                    superseded;
    logic                    renewed;
    logic [ENTRY_W-1:0]      entry;
    logic [63:0]             record;
    logic [INV_NUMBERS-1:0]  covered;
    logic [INV_NUMBERS-1:0]  marking;
  } compared_t;

  typedef struct packed {
    logic                    valid;
    logic                    pass;
    logic                    upd;
    logic [STATE_W-1:0]      state;
    logic                    mark;
    logic                    late;
    logic [INV_NUMBER_W-1:0] late_number;
    logic [INV_NUMBERS-1:0]  late_rest;
    logic                    late_many;
    logic [ITAG_COUNT-1:0]   set;
    logic [INV_NUMBERS-1:0]  open;
    logic                    share;
    logic                    shared;
    logic [ENTRY_W-1:0]      entry;
    logic [63:0]             record;
  } decided_t;

  typedef struct packed {
    logic                    mark;
    logic [ENTRY_W-1:0]      entry;
    logic [ITAG_COUNT-1:0]   set;
    logic                    late;
    logic [INV_NUMBER_W-1:0] late_number;
    logic                    visit;
    logic [ROW_W-1:0]        row;
    logic                    residue;
  } cam_note_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [UPAGE_W-1:0] free_bits(input logic [SIZE_W-1:0] size);
    logic [UPAGE_W-1:0] mask;
    for (int b = 0; b < UPAGE_W; b++) begin
      mask[b] = SIZE_W'(b) < size;
    end
    return mask;
  endfunction

  function automatic logic [SIZE_W-1:0] size_of(input logic [UPAGE_W-1:0] mask);
    logic [SIZE_W-1:0] size;
    size = '0;
    for (int b = 0; b < UPAGE_W; b++) begin
      if (mask[b]) begin
        size = SIZE_W'(b + 1);
      end
    end
    return size;
  endfunction

  function automatic logic covers(input range_t range, input logic [UPAGE_W-1:0] free,
                                  input logic [63:0] record);
    logic page_match;
    logic pasid_match;
    page_match  = ((record[UPAGE_W-1:0] ^ range.base) & ~free) == '0;
    if (range.global_scope) begin
      pasid_match = 1'b1;
    end else if (range.pasid_valid) begin
      pasid_match = record[56] && record[55:36] == range.pasid;
    end else begin
      pasid_match = !record[56];
    end
    return page_match && pasid_match;
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] vector);
    logic [2:0] index;
    index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (vector[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  // Lowest set number, found in groups of eight and then among the groups,
  // which keeps the decide stage to a few levels instead of a ripple of 61.
  function automatic logic [INV_NUMBER_W-1:0] lowest_number(input logic [INV_NUMBERS-1:0] vector);
    logic [63:0]     wide;
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    wide = 64'(vector);
    for (int g = 0; g < 8; g++) begin
      group_any[g] = wide[8*g +: 8] != '0;
      group_low[g] = lowest_of_eight(wide[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_low[group]};
  endfunction

  function automatic logic [INV_NUMBER_W-1:0] highest_number(input logic [INV_NUMBERS-1:0] vector);
    logic [INV_NUMBER_W-1:0] index;
    index = '0;
    for (int n = 0; n < INV_NUMBERS; n++) begin
      if (vector[n]) begin
        index = INV_NUMBER_W'(n);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The synchronized reset is registered once more before it fans out, so the
  // long net from the synchronizer ends at one flop.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // ITags
  // --------------------------------------------------------------------------
  logic [ITAG_COUNT-1:0]                     outstanding_q;
  logic [ITAG_COUNT-1:0]                     untracked_q;
  logic [ITAG_COUNT-1:0][INV_NUMBER_W-1:0]   number_q;

  // --------------------------------------------------------------------------
  // Invalidation numbers, one range each
  // --------------------------------------------------------------------------
  // The range belongs to the number, not to the ITag, because a number keeps
  // marking and retiring after its ITag has been completed and reused.
  logic [INV_NUMBERS-1:0]                    allocated_q;
  logic [INV_NUMBERS-1:0]                    open_q;
  logic [INV_NUMBERS-1:0]                    marking_q;
  logic [INV_NUMBERS-1:0]                    closed_q;
  logic [INV_NUMBERS-1:0]                    young_q;
  logic [INV_NUMBERS-1:0]                    retire_q;
  logic [2:0]                                retire_count_q;
  logic [INV_NUMBERS-1:0][ITAG_W-1:0]        itag_of_q;
  logic [INV_NUMBERS-1:0][ROW_W-1:0]         start_q;
  range_t [INV_NUMBERS-1:0]                  range_q;
  logic [INV_NUMBERS-1:0][UPAGE_W-1:0]       range_free;

  always_comb begin
    for (int n = 0; n < INV_NUMBERS; n++) begin
      range_free[n] = free_bits(range_q[n].size);
    end
  end

  // ITag of a number, and whether it is still open, for numbers that come
  // from outside and may hold codes above the last number
  function automatic logic [ITAG_W:0] open_itag(input logic [INV_NUMBER_W-1:0] number);
    logic [ITAG_W:0] result;
    result = '0;
    for (int n = 0; n < INV_NUMBERS; n++) begin
      if (number == INV_NUMBER_W'(n)) begin
        result = {open_q[n], itag_of_q[n]};
      end
    end
    return result;
  endfunction

  logic [ROW_W-1:0]                          pass_ptr_q;
  logic [ROW_W-1:0]                          pass_ptr_next;
  logic [ROW_W-1:0]                          finished_q;
  logic [ROW_W-1:0]                          last_start_q;
  logic [INV_NUMBER_W-1:0]                   newest_q;
  logic                                      fresh_q;

  // --------------------------------------------------------------------------
  // Completions and requests in slot order
  // --------------------------------------------------------------------------
  logic [ITAG_COUNT-1:0]                     open_left;
  logic [ITAG_COUNT-1:0]                     untracked_left;
  logic [INV_NUMBER_W-1:0]                   lowest_free;
  logic [INV_NUMBER_W-1:0]                   highest_free;
  logic                                      any_free;
  logic                                      two_free;
  logic [D2H_SLOTS-1:0][ITAG_COUNT-1:0]      slot_close;
  logic [ITAG_COUNT-1:0]                     close_all;
  logic [ITAG_COUNT-1:0]                     untracked_close;
  logic [SLOTS-1:0]                          slot_judged;
  verdict_t [SLOTS-1:0]                      slot_code;
  logic [H2D_SLOTS-1:0]                      accept;
  logic [H2D_SLOTS-1:0]                      to_untracked;
  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    accept_number;
  range_t [H2D_SLOTS-1:0]                    accept_range;

  // The first completion that names an ITag sets how many it needs, where a
  // Completion Count of 0 stands for 8, and the one that brings the count up
  // to it closes the ITag. The register holds the completions still due less
  // one, so that a slot closes the ITag when the lower slots of its cycle
  // that name it are exactly that many, an equality without a sum. Lower
  // slots are counted from their ITag vectors alone, since an ITag that one
  // of them closed is no longer held.
  logic [ITAG_COUNT-1:0]                     started_q;
  logic [ITAG_COUNT-1:0]                     started_next;
  logic [ITAG_COUNT-1:0][2:0]                left_q;
  logic [ITAG_COUNT-1:0][2:0]                left_next;
  logic [D2H_SLOTS-1:0][ITAG_COUNT-1:0]      slot_last;

  always_comb begin
    logic [ITAG_COUNT-1:0]      held;
    logic [ITAG_COUNT-1:0]      closed_lower;
    logic [ITAG_COUNT-1:0][2:0] seen;
    logic [ITAG_COUNT-1:0][2:0] left;
    held         = outstanding_q | untracked_q;
    closed_lower = '0;
    seen         = '0;
    started_next = started_q;
    left         = left_q;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      logic       completes;
      logic [2:0] target;
      completes = r2_slot[k].valid && r2_slot[k].kind == K_INV_CPL;
      target    = r2_slot[k].compl_count - 3'd1;
      for (int i = 0; i < ITAG_COUNT; i++) begin
        logic named;
        named = completes && r2_slot[k].itag_vector[i];
        if (named && !started_next[i]) begin
          left[i] = target;
        end
        slot_last[k][i] = named && held[i] && !closed_lower[i] && seen[i] == left[i];
        closed_lower[i] = closed_lower[i] || slot_last[k][i];
        started_next[i] = started_next[i] || named;
        seen[i]         = seen[i] + {2'b00, named};
      end
    end
    for (int i = 0; i < ITAG_COUNT; i++) begin
      left_next[i] = left[i] - seen[i];
      if (closed_lower[i] || !held[i]) begin
        started_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      started_q <= '0;
    end else begin
      started_q <= started_next;
    end
  end

  always_ff @(posedge clk) begin
    left_q <= left_next;
  end

  always_comb begin
    open_left       = outstanding_q;
    untracked_left  = untracked_q;
    slot_close      = '0;
    untracked_close = '0;
    slot_judged     = '0;
    slot_code       = {SLOTS{V_PASS}};
    accept          = '0;
    to_untracked    = '0;
    accept_number   = '0;
    accept_range    = '0;

    // completions, slots 0 to 3
    for (int k = 0; k < D2H_SLOTS; k++) begin
      logic [ITAG_COUNT-1:0] named;
      named = r2_slot[k].itag_vector;
      if (r2_slot[k].valid && r2_slot[k].kind == K_INV_CPL) begin
        slot_judged[k]  = 1'b1;
        slot_close[k]   = slot_last[k] & open_left;
        untracked_close = untracked_close | (slot_last[k] & untracked_left);
        if (named == '0 || (named & ~open_left & ~untracked_left) != '0) begin
          slot_code[k] = V_UNEXPECTED_INV;
        end else if ((named & untracked_left) != '0) begin
          slot_code[k] = V_UNTRACKED;
        end
        open_left      = open_left & ~slot_last[k];
        untracked_left = untracked_left & ~slot_last[k];
      end
    end

    // requests, slots 4 and 5
    // Slot 4 takes the lowest free number and slot 5 the highest, both
    // chosen from registers, so slot 5 needs a second free number only when
    // slot 4 took one.
    accept_number[0] = lowest_free;
    accept_number[1] = highest_free;
    for (int j = 0; j < H2D_SLOTS; j++) begin
      slot_info_t slot;
      logic       number_free;
      slot        = r2_slot[D2H_SLOTS + j];
      number_free = (j == 0) ? any_free : (accept[0] ? two_free : any_free);
      accept_range[j] = '{base:         slot.page[UPAGE_W-1:0] & ~slot.range_mask,
                          size:         size_of(slot.range_mask),
                          pasid:        slot.pasid,
                          pasid_valid:  slot.pasid_valid,
                          global_scope: slot.inv_global};
      if (slot.valid && slot.kind == K_INV_REQ) begin
        slot_judged[D2H_SLOTS + j] = 1'b1;
        if (open_left[slot.itag] || untracked_left[slot.itag]) begin
          slot_code[D2H_SLOTS + j] = V_ITAG_REUSE;
        end else if (slot.page[51:UPAGE_W] != '0 || !number_free) begin
          slot_code[D2H_SLOTS + j] = V_UNTRACKED;
          to_untracked[j]          = 1'b1;
          untracked_left[slot.itag] = 1'b1;
        end else begin
          accept[j]            = 1'b1;
          open_left[slot.itag] = 1'b1;
        end
      end
    end

    close_all = slot_close[0] | slot_close[1] | slot_close[2] | slot_close[3];
  end

  assign inv_accept        = accept;
  assign inv_accept_number = accept_number;

  // --------------------------------------------------------------------------
  // Closed numbers of each slot, R3
  // --------------------------------------------------------------------------
  // Each ITag is closed by one slot at most, so a number needs only a closed
  // bit and the slot that closed it.
  logic [ITAG_COUNT-1:0][1:0]             closing_slot;
  logic [INV_NUMBERS-1:0]                 numbers_closing;
  logic [INV_NUMBERS-1:0][1:0]            numbers_closer;
  logic [INV_NUMBERS-1:0]                 closed_this_q;
  logic [INV_NUMBERS-1:0][1:0]            closer_slot_q;

  always_comb begin
    closing_slot = '0;
    for (int k = 1; k < D2H_SLOTS; k++) begin
      for (int i = 0; i < ITAG_COUNT; i++) begin
        if (slot_close[k][i]) begin
          closing_slot[i] = 2'(k);
        end
      end
    end
    numbers_closing = '0;
    numbers_closer  = '0;
    for (int i = 0; i < ITAG_COUNT; i++) begin
      for (int n = 0; n < INV_NUMBERS; n++) begin
        if (close_all[i] && number_q[i] == INV_NUMBER_W'(n)) begin
          numbers_closing[n] = 1'b1;
          numbers_closer[n]  = numbers_closer[n] | closing_slot[i];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int n = 0; n < INV_NUMBERS; n++) begin
        closed_by_slot[k][n] = closed_this_q[n] && closer_slot_q[n] == 2'(k);
      end
    end
  end

  logic [SLOTS-1:0]                     r3_judged_q;
  verdict_t [SLOTS-1:0]                 r3_code_q;
  logic [H2D_SLOTS-1:0][SIZE_W-1:0]     inv_new_size;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      closed_this_q  <= '0;
      r3_judged_q    <= '0;
      inv_valid      <= '0;
      inv_new_valid  <= '0;
    end else begin
      closed_this_q  <= numbers_closing;
      r3_judged_q    <= slot_judged;
      inv_valid      <= r3_judged_q;
      inv_new_valid  <= accept;
    end
  end

  always_ff @(posedge clk) begin
    closer_slot_q <= numbers_closer;
    r3_code_q <= slot_code;
    inv_code  <= r3_code_q;
    for (int j = 0; j < H2D_SLOTS; j++) begin
      inv_new_number[j]      <= accept_number[j];
      inv_new_base[j]        <= accept_range[j].base;
      inv_new_size[j]        <= accept_range[j].size;
      inv_new_pasid[j]       <= accept_range[j].pasid;
      inv_new_pasid_valid[j] <= accept_range[j].pasid_valid;
      inv_new_global[j]      <= accept_range[j].global_scope;
    end
  end

  always_comb begin
    for (int j = 0; j < H2D_SLOTS; j++) begin
      inv_new_mask[j] = free_bits(inv_new_size[j]);
    end
  end

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  logic                      phase_q;
  logic                      yielded_q;
  logic                      fill_held_q;
  logic                      fill_taken_q;
  logic [ENTRY_W-1:0]        fill_entry_q;
  logic [63:0]               fill_record_q;
  logic                      fill_kill_q;
  logic                      tail_valid_q;
  logic [ENTRY_W-1:0]        tail_entry_q;
  logic [63:0]               tail_record_q;
  logic                      tail_kill_q;
  logic                      fill_covered_q;
  logic                      fill_take;
  logic                      head_take;
  logic                      head_leaves;
  logic [1:0]                history_valid_q;
  logic [1:0][ROW_W-1:0]     history_row_q;

  logic                      pass_needed;
  logic                      pass_wait;
  logic                      pass_hold;
  logic [ROW_W-1:0]          fill_row;
  logic                      fill_conflict;
  logic                      start_pass;
  logic                      start_fill;
  logic                      start_probe;
  logic                      probe_turn;
  frame_t                    frame_new;
  frame_t                    frame_read_q;
  frame_t                    frame_row_q;
  logic [127:0]              row_q;
  logic [127:0]              index_rdata;

  assign pass_needed   = (marking_q != '0) || (closed_q != '0);
  assign fill_row      = fill_entry_q[ENTRY_W-1:1];
  assign fill_conflict = (history_valid_q[0] && history_row_q[0] == fill_row) ||
                         (history_valid_q[1] && history_row_q[1] == fill_row);

  // A source read of the mirror goes ahead of a fill frame, because the
  // mirror holds its fills until it has the answer. It counts as a yielded
  // frame, which keeps the pass within its bound.
  assign probe_turn = alias_ask && (!pass_needed || !yielded_q);

  always_comb begin
    start_pass  = 1'b0;
    start_fill  = 1'b0;
    start_probe = 1'b0;
    if (!clear_active && !phase_q) begin
      if (probe_turn) begin
        start_probe = 1'b1;
      end else if (pass_needed && !pass_hold &&
                   (yielded_q || (!pass_wait && (!fill_held_q || fill_taken_q || fill_conflict ||
                                                 fill_row == pass_ptr_q)))) begin
        start_pass = 1'b1;
      end else if (fill_held_q && !fill_taken_q && !fill_conflict) begin
        start_fill = 1'b1;
      end
    end
  end

  always_comb begin
    frame_new            = '0;
    frame_new.valid      = start_pass || start_fill || start_probe;
    frame_new.pass       = start_pass;
    frame_new.probe      = start_probe;
    frame_new.row        = start_probe ? alias_row : start_pass ? pass_ptr_q : fill_row;
    frame_new.merge      = start_fill || (start_pass && fill_held_q && !fill_taken_q &&
                                          fill_row == pass_ptr_q);
    // Closed numbers go round once more until they are freed, so that every
    // live record in their range turns stale, also one pending on another.
    frame_new.ranges     = marking_q | closed_q;
    frame_new.superseded = '0;
    frame_new.renewed    = '0;
    if (fill_take && fill_entry[ENTRY_W-1:1] == frame_new.row) begin
      frame_new.superseded[fill_entry[0]] = 1'b1;
      frame_new.renewed[fill_entry[0]]    = fill_record[REC_LIVE];
    end
    if (tail_valid_q && tail_entry_q[ENTRY_W-1:1] == frame_new.row) begin
      frame_new.superseded[tail_entry_q[0]] = 1'b1;
      frame_new.renewed[tail_entry_q[0]]    = tail_record_q[REC_LIVE];
    end
  end

  assign pass_ptr_next = start_pass ? pass_ptr_q + 1'b1 : pass_ptr_q;
  assign alias_taken  = start_probe;

  // fill buffer, a head and a tail
  // The replicas take a fill at once, so a fill waiting in the tail must keep
  // every frame that starts on its row from writing its entry's state.
  assign fill_ready  = !tail_valid_q && !clear_active;
  assign fill_refused = fill_covered_q;
  assign fill_take   = fill_valid && fill_ready;
  assign head_leaves = frame_read_q.valid && frame_read_q.merge && phase_q;
  assign head_take   = fill_take && (!fill_held_q || head_leaves);

  // Every allocated range is checked against the record that the mirror
  // announces a cycle ahead. A covered fill could be older or newer than the
  // invalidation, and the index cannot tell, so it is refused. The mirror
  // then makes the way of its page invalid and sends a dead record for it.
  //
  // A number taken in the last cycle has its range written only in the next
  // one, so for that cycle the fill is checked against the new range as it
  // leaves the accept register, and not against the number's old range.
  //
  // A large fill covers a range of its own, which meets a range in use when
  // the two agree above the wider of their sizes.
  logic [INV_NUMBERS-1:0] fill_cover;
  logic [INV_NUMBERS-1:0] range_writing;
  logic [H2D_SLOTS-1:0]   fill_cover_new;
  range_t                 new_range [H2D_SLOTS];

  always_comb begin
    range_writing = '0;
    for (int j = 0; j < H2D_SLOTS; j++) begin
      new_range[j] = '{base:         inv_new_base[j],
                       size:         inv_new_size[j],
                       pasid:        inv_new_pasid[j],
                       pasid_valid:  inv_new_pasid_valid[j],
                       global_scope: inv_new_global[j]};
      fill_cover_new[j] = inv_new_valid[j] &&
                          covers(new_range[j], free_bits(inv_new_size[j]) | fill_next_mask, fill_next_record);
      for (int n = 0; n < INV_NUMBERS; n++) begin
        if (inv_new_valid[j] && inv_new_number[j] == INV_NUMBER_W'(n)) begin
          range_writing[n] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < INV_NUMBERS; n++) begin
      fill_cover[n] = allocated_q[n] && !range_writing[n] &&
                      covers(range_q[n], range_free[n] | fill_next_mask, fill_next_record);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      fill_covered_q <= 1'b0;
    end else begin
      fill_covered_q <= fill_next_valid && (fill_cover != '0 || fill_cover_new != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      fill_held_q  <= 1'b0;
      fill_taken_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      if (head_take) begin
        fill_held_q  <= 1'b1;
        fill_taken_q <= 1'b0;
      end else if (head_leaves) begin
        fill_held_q  <= tail_valid_q;
        fill_taken_q <= 1'b0;
        tail_valid_q <= 1'b0;
      end else if (frame_new.valid && frame_new.merge) begin
        fill_taken_q <= 1'b1;
      end
      if (fill_take && !head_take) begin
        tail_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      fill_entry_q  <= fill_entry;
      fill_record_q <= fill_record;
      fill_kill_q   <= fill_kill;
    end else if (head_leaves) begin
      fill_entry_q  <= tail_entry_q;
      fill_record_q <= tail_record_q;
      fill_kill_q   <= tail_kill_q;
    end
    if (fill_take && !head_take) begin
      tail_entry_q  <= fill_entry;
      tail_record_q <= fill_record;
      tail_kill_q   <= fill_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      phase_q         <= 1'b0;
      yielded_q       <= 1'b0;
      history_valid_q <= '0;
      pass_ptr_q      <= '0;
    end else begin
      phase_q    <= !phase_q;
      pass_ptr_q <= pass_ptr_next;
      if (!phase_q) begin
        history_valid_q <= {history_valid_q[0], frame_new.valid && !frame_new.probe};
        history_row_q   <= {history_row_q[0], frame_new.row};
        if (start_pass) begin
          yielded_q <= 1'b0;
        end else if (start_fill || start_probe || (pass_needed && pass_wait)) begin
          yielded_q <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame pipeline: read, row, compare, decide, write
  // --------------------------------------------------------------------------
  logic fill_hits_read;
  logic fill_hits_row;

  assign fill_hits_read = fill_take && fill_entry[ENTRY_W-1:1] == frame_read_q.row;
  assign fill_hits_row  = fill_take && fill_entry[ENTRY_W-1:1] == frame_row_q.row;

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      frame_read_q.valid <= 1'b0;
      frame_row_q.valid  <= 1'b0;
    end else begin
      if (!phase_q) begin
        frame_read_q <= frame_new;
      end else if (fill_hits_read) begin
        frame_read_q.superseded[fill_entry[0]] <= 1'b1;
        frame_read_q.renewed[fill_entry[0]]    <= fill_record[REC_LIVE];
      end
      if (phase_q) begin
        frame_row_q <= frame_read_q;
        if (fill_hits_read) begin
          frame_row_q.superseded[fill_entry[0]] <= 1'b1;
          frame_row_q.renewed[fill_entry[0]]    <= fill_record[REC_LIVE];
        end
      end else if (fill_hits_row) begin
        frame_row_q.superseded[fill_entry[0]] <= 1'b1;
        frame_row_q.renewed[fill_entry[0]]    <= fill_record[REC_LIVE];
      end
    end
  end

  // A pass frame can read a row two frames after a fill frame on it, one
  // cycle before that frame writes the row back, so the write is forwarded.
  logic row_forward;

  assign row_forward = write_back && index_addr == frame_read_q.row;

  // A kill clears the live bit and the number of its record and keeps the
  // source, which only the fill that took the way wrote.
  logic [127:0] row_read;
  logic [63:0]  merged_record;
  logic         merged_half_q;

  assign row_read      = row_forward ? index_wdata : index_rdata;
  assign merged_record = fill_kill_q ? {fill_record_q[63:57], row_read[64*fill_entry_q[0] +: 57]}
                                     : fill_record_q;

  always_ff @(posedge clk) begin
    if (phase_q && frame_read_q.valid) begin
      row_q         <= row_read;
      merged_half_q <= fill_entry_q[0];
      if (frame_read_q.merge) begin
        if (fill_entry_q[0]) begin
          row_q[127:64] <= merged_record;
        end else begin
          row_q[63:0]   <= merged_record;
        end
      end
    end
  end

  // compare: record 0 in phase 0, record 1 in phase 1
  logic [63:0]             compare_record;
  logic                    compare_half;
  logic [INV_NUMBERS-1:0]  compare_cover;
  compared_t               compared_q;
  logic                    row_done;
  logic [INV_NUMBERS-1:0]  marking_done;
  logic [ROW_W-1:0]        row_following;

  assign compare_half   = phase_q;
  assign compare_record = compare_half ? row_q[127:64] : row_q[63:0];
  assign row_following  = frame_row_q.row + 1'b1;

  // Dead records are compared too, because reads may still name the way of a
  // refused fill. Only live records have their state written.
  always_comb begin
    for (int n = 0; n < INV_NUMBERS; n++) begin
      compare_cover[n] = frame_row_q.ranges[n] && covers(range_q[n], range_free[n], compare_record);
    end
  end

  // A pass frame that finishes row r ends the marking of every range it
  // carried whose lap began at row r + 1.
  assign row_done = frame_row_q.valid && frame_row_q.pass && compare_half;

  always_comb begin
    for (int n = 0; n < INV_NUMBERS; n++) begin
      marking_done[n] = row_done && frame_row_q.ranges[n] && start_q[n] == row_following;
    end
  end

  logic fill_hits_compare;

  assign fill_hits_compare = fill_take && fill_entry == {frame_row_q.row, compare_half};

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      compared_q.valid <= 1'b0;
    end else begin
      compared_q.valid <= frame_row_q.valid && !frame_row_q.probe;
    end
  end

  // --------------------------------------------------------------------------
  // Source reads for the mirror
  // --------------------------------------------------------------------------
  // A source read is a frame without compare or write-back. Its row already
  // holds every write-back up to the frame before it. The fill that left
  // with that frame, and fills still in the head and tail, are laid over the
  // row, newest last. Killed records keep their source, so they are skipped.
  logic                     departed_valid_q;
  logic [ENTRY_W-1:0]       departed_entry_q;
  logic [56:0]              departed_source_q;
  logic [1:0][56:0]         probe_sources;
  logic [1:0]               probe_match;

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      departed_valid_q <= 1'b0;
    end else if (head_leaves && !fill_kill_q) begin
      departed_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_leaves && !fill_kill_q) begin
      departed_entry_q  <= fill_entry_q;
      departed_source_q <= fill_record_q[56:0];
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [ENTRY_W-1:0] entry;
      entry               = {frame_row_q.row, half[0]};
      probe_sources[half] = row_q[64*half +: 57];
      if (departed_valid_q && departed_entry_q == entry) begin
        probe_sources[half] = departed_source_q;
      end
      if (fill_held_q && !fill_kill_q && fill_entry_q == entry) begin
        probe_sources[half] = fill_record_q[56:0];
      end
      if (tail_valid_q && !tail_kill_q && tail_entry_q == entry) begin
        probe_sources[half] = tail_record_q[56:0];
      end
      probe_match[half] = probe_sources[half][56] == alias_source[56]
                       && probe_sources[half][35:0] == alias_source[35:0]
                       && (!alias_source[56] || probe_sources[half][55:36] == alias_source[55:36]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      alias_valid <= 1'b0;
    end else begin
      alias_valid <= frame_row_q.valid && frame_row_q.probe && !compare_half;
    end
  end

  always_ff @(posedge clk) begin
    alias_half  <= frame_row_q.row[0];
    alias_match <= probe_match;
  end

  always_ff @(posedge clk) begin
    compared_q.pass        <= frame_row_q.pass;
    compared_q.own         <= frame_row_q.merge && merged_half_q == compare_half;
    compared_q.superseded  <= frame_row_q.superseded[compare_half] || fill_hits_compare;
    compared_q.renewed     <= frame_row_q.renewed[compare_half] || (fill_hits_compare && fill_record[REC_LIVE]);
    compared_q.entry       <= {frame_row_q.row, compare_half};
    compared_q.record      <= compare_record;
    compared_q.covered     <= compare_cover;
    compared_q.marking     <= marking_q;
  end

  // decide
  logic [INV_NUMBERS-1:0]  decide_open;
  logic [INV_NUMBERS-1:0]  decide_closed;
  logic [INV_NUMBERS-1:0]  decide_late;
  logic [INV_NUMBERS-1:0]  decide_others;
  logic [ITAG_COUNT-1:0]   decide_itags;
  logic [INV_NUMBER_W-1:0] decide_number;
  logic                    decide_live;
  logic                    decide_number_closed;
  logic [2**INV_NUMBER_W-1:0] closed_wide;
  logic                    decide_stale;
  logic                    decide_pending;
  logic                    decide_shared;
  decided_t                decided;
  decided_t                decided_q;
  logic [63:0]             held_record_q;
  logic                    fill_hits_decide;
  logic                    decide_active;
  logic                    decide_reports;

  assign decide_number        = compared_q.record[REC_NUMBER +: INV_NUMBER_W];
  assign decide_live          = compared_q.record[REC_LIVE];
  assign decide_open          = compared_q.covered & open_q;
  assign decide_closed        = compared_q.covered & ~open_q;
  assign decide_late          = decide_closed & compared_q.marking;
  assign decide_others        = decide_open & ~INV_NUMBERS'(64'(1) << decide_number);
  assign closed_wide          = (2**INV_NUMBER_W)'(closed_q);
  assign decide_number_closed = closed_wide[decide_number];
  assign decide_stale         = decide_live && (decide_number_closed || decide_closed != '0);
  assign decide_pending       = decide_live && !decide_stale && decide_open != '0 &&
                                decide_number == NO_NUMBER;
  assign decide_shared        = decide_live && !decide_stale &&
                                ((decide_number != NO_NUMBER && decide_others != '0) ||
                                 (decide_pending && (decide_open & (decide_open - 1'b1)) != '0));
  assign fill_hits_decide     = fill_take && fill_entry == compared_q.entry;

  // A fill frame decides only the record that it merges, and makes no late
  // report. The pass decides the other record of the row when it gets there,
  // or has already done so in this lap, and its visit is what lets the
  // waiting reads go, so a late report from the fill frame would come twice.
  assign decide_active        = compared_q.valid && (compared_q.pass || compared_q.own);
  assign decide_reports       = compared_q.valid && compared_q.pass;

  // Number vectors padded to the full code space, so that NO_NUMBER and the
  // two codes above the last number read as zero instead of past the end
  localparam int NUMBER_CODES = 2 ** INV_NUMBER_W;

  logic [NUMBER_CODES-1:0]             decide_open_codes;
  logic [NUMBER_CODES-1:0][ITAG_W-1:0] itag_of_codes;
  logic [NUMBER_CODES-1:0]             frame_ranges_codes;

  assign decide_open_codes  = NUMBER_CODES'(decide_open);
  assign itag_of_codes      = {{((NUMBER_CODES - INV_NUMBERS) * ITAG_W){1'b0}}, itag_of_q};
  assign frame_ranges_codes = NUMBER_CODES'(frame_row_q.ranges);

  // ITags of the open numbers that cover the record
  always_comb begin
    for (int i = 0; i < ITAG_COUNT; i++) begin
      decide_itags[i] = outstanding_q[i] && decide_open_codes[number_q[i]];
    end
  end

  always_comb begin
    logic [INV_NUMBER_W-1:0] pending_number;
    pending_number      = lowest_number(decide_open);
    decided             = '0;
    decided.valid       = compared_q.valid;
    decided.pass        = decide_reports;
    decided.entry       = compared_q.entry;
    decided.record      = compared_q.record;
    decided.mark        = decide_active && (decide_open != '0 || decide_closed != '0);
    decided.set         = decide_itags;
    decided.open        = decide_open;
    decided.late        = decide_reports && decide_late != '0;
    decided.late_number = lowest_number(decide_late);
    decided.late_rest   = decide_reports ? decide_late & (decide_late - 1'b1) : '0;
    decided.late_many   = decided.late_rest != '0;
    decided.share       = decide_active && (decide_pending || decide_shared);
    decided.shared      = decide_shared;
    if (!decide_active) begin
      decided.upd = 1'b0;
    end else if (decide_stale) begin
      decided.record[REC_LIVE]                     = 1'b0;
      decided.record[REC_NUMBER +: INV_NUMBER_W]   = NO_NUMBER;
      decided.state                                = S_STALE;
      decided.upd                                  = 1'b1;
    end else if (decide_pending) begin
      decided.record[REC_NUMBER +: INV_NUMBER_W]   = pending_number;
      decided.state                                = S_PENDING + STATE_W'(pending_number);
      decided.upd                                  = 1'b1;
    end
    // A fill that writes a live record may be of another page, whose reads
    // must not take the ITags of the old record. A refused fill writes a dead
    // record, and the reads of the old one still take them.
    if (!compared_q.valid || compared_q.superseded || fill_hits_decide) begin
      decided.upd   = 1'b0;
      decided.share = 1'b0;
    end
    if (compared_q.renewed || (fill_hits_decide && fill_record[REC_LIVE])) begin
      decided.set  = '0;
      decided.open = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      decided_q.valid <= 1'b0;
      decided_q.pass  <= 1'b0;
      decided_q.upd   <= 1'b0;
      decided_q.share <= 1'b0;
      decided_q.mark  <= 1'b0;
      decided_q.late_rest <= '0;
      decided_q.late_many <= 1'b0;
    end else begin
      decided_q <= decided;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_q) begin
      held_record_q <= decided_q.record;
    end
  end

  assign upd_valid = decided_q.upd;
  assign upd_entry = decided_q.entry;
  assign upd_state = decided_q.state;

  // --------------------------------------------------------------------------
  // Shared ways
  // --------------------------------------------------------------------------
  // Sharing belongs to the translation, so it is kept per way beside the
  // replicas and written at the edge that queues the way's state. A record
  // that turns pending writes its bit afresh and a later visit can only set
  // it, because the second range may have left the pass by then. The bit is
  // read only while the way is pending, and every way becomes pending through
  // a state write here, so a bit left over from an older translation is
  // never seen.
  logic [2**SET_W-1:0][2**WAY_W-1:0] shared_ways_q;

  always_ff @(posedge clk) begin
    if (decided_q.share) begin
      shared_ways_q[decided_q.entry[ENTRY_W-1:WAY_W]][decided_q.entry[WAY_W-1:0]] <= decided_q.shared;
    end
  end

  assign shared_ways = shared_ways_q;

  // --------------------------------------------------------------------------
  // Untranslated index
  // --------------------------------------------------------------------------
  logic          index_ce;
  logic          index_we;
  logic [7:0]    index_addr;
  logic [127:0]  index_wdata;
  logic          write_back;

  assign write_back = phase_q && decided_q.valid && decided_q.entry[0];

  always_comb begin
    index_ce    = 1'b0;
    index_we    = 1'b0;
    index_addr  = frame_new.row;
    index_wdata = {decided_q.record, held_record_q};
    if (clear_active) begin
      index_ce    = 1'b1;
      index_we    = 1'b1;
      index_addr  = clear_row;
      index_wdata = '0;
    end else if (write_back) begin
      index_ce    = 1'b1;
      index_we    = 1'b1;
      index_addr  = decided_q.entry[ENTRY_W-1:1];
    end else if (frame_new.valid) begin
      index_ce    = 1'b1;
    end
  end

  sram_sp_256x128 u_uindex (
    .clk   (clk),
    .ce    (index_ce),
    .we    (index_we),
    .addr  (index_addr),
    .wdata (index_wdata),
    .rdata (index_rdata)
  );

  // --------------------------------------------------------------------------
  // Table and number state
  // --------------------------------------------------------------------------
  logic [INV_NUMBERS-1:0] closing_numbers;
  logic [INV_NUMBERS-1:0] numbers_taken;
  logic                   numbers_freed;
  logic [INV_NUMBERS-1:0] retire_free;
  logic                   wrap;

  assign numbers_freed = clear_active ? (closed_q | closing_numbers) != '0 :
                                        (retire_count_q == 3'd1 && retire_free != '0);

  // free numbers, chosen from the register alone
  always_comb begin
    lowest_free  = lowest_number(~allocated_q);
    highest_free = highest_number(~allocated_q);
    any_free     = allocated_q != '1;
    two_free     = any_free && lowest_free != highest_free;
    numbers_taken = '0;
    for (int j = 0; j < H2D_SLOTS; j++) begin
      if (accept[j]) begin
        numbers_taken[accept_number[j]] = 1'b1;
      end
    end
  end

  assign closing_numbers = closed_this_q;
  assign wrap            = row_done && frame_row_q.row == 8'hFF;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      outstanding_q <= '0;
      untracked_q   <= '0;
    end else begin
      outstanding_q <= outstanding_q & ~close_all;
      untracked_q   <= untracked_q & ~untracked_close;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (accept[j]) begin
          outstanding_q[r2_slot[D2H_SLOTS + j].itag] <= 1'b1;
        end
        if (to_untracked[j]) begin
          untracked_q[r2_slot[D2H_SLOTS + j].itag] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < H2D_SLOTS; j++) begin
      if (accept[j]) begin
        number_q[r2_slot[D2H_SLOTS + j].itag] <= accept_number[j];
      end
    end
  end

  // open and marking numbers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      open_q    <= '0;
      marking_q <= '0;
    end else begin
      open_q    <= (open_q & ~numbers_closing) | numbers_taken;
      marking_q <= clear_active ? numbers_taken : (marking_q & ~marking_done) | numbers_taken;
    end
  end

  // A new number's range, ITag and start row are written a cycle after the
  // request, from the registered copy, because the accept decision comes too
  // late to enable 4,000 flops. Nothing reads them for a number that young:
  // its first frame compares two cycles later, and a fill checks the ranges
  // three cycles after its completion at the earliest.
  logic [H2D_SLOTS-1:0][ITAG_W-1:0]  accept_itag_q;
  logic [ROW_W-1:0]                  accept_start_q;

  always_ff @(posedge clk) begin
    accept_start_q <= pass_ptr_next;
    for (int j = 0; j < H2D_SLOTS; j++) begin
      accept_itag_q[j] <= r2_slot[D2H_SLOTS + j].itag;
    end
  end

  //
  // Each number's registers sit behind a leaf gate that opens only in the
  // cycle that writes them, so they need no hold select. The enable comes
  // from registers through one compare.
  localparam int NEW_SLOT_W = (H2D_SLOTS > 1) ? $clog2(H2D_SLOTS) : 1;

  for (genvar n = 0; n < INV_NUMBERS; n++) begin : g_number
    logic [H2D_SLOTS-1:0]  number_write;
    logic [NEW_SLOT_W-1:0] number_slot;
    logic                  number_clk;

    always_comb begin
      number_slot = '0;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        number_write[j] = inv_new_valid[j] && inv_new_number[j] == INV_NUMBER_W'(n);
        if (number_write[j]) begin
          number_slot = NEW_SLOT_W'(j);
        end
      end
    end

    clk_gate u_number_gate (
      .clk       (clk),
      .enable    (number_write != '0),
      .scan_mode (scan_mode),
      .gclk      (number_clk)
    );

    always_ff @(posedge number_clk) begin
      itag_of_q[n] <= accept_itag_q[number_slot];
      start_q[n]   <= accept_start_q;
      range_q[n]   <= '{base:         inv_new_base[number_slot],
                        size:         inv_new_size[number_slot],
                        pasid:        inv_new_pasid[number_slot],
                        pasid_valid:  inv_new_pasid_valid[number_slot],
                        global_scope: inv_new_global[number_slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      allocated_q    <= '0;
      closed_q       <= '0;
      young_q        <= '0;
      retire_q       <= '0;
      retire_count_q <= '0;
    end else if (clear_active) begin
      // The index is being emptied, so no record holds a closed number. A
      // request or a completion of the cycle before the clear still counts.
      allocated_q    <= (allocated_q & ~closed_q & ~closing_numbers) | numbers_taken;
      closed_q       <= '0;
      young_q        <= '0;
      retire_q       <= '0;
      retire_count_q <= '0;
    end else begin
      logic [INV_NUMBERS-1:0] freed;
      freed = (retire_count_q == 3'd1) ? retire_free : '0;
      allocated_q <= (allocated_q & ~freed) | numbers_taken;
      closed_q <= (closed_q | closing_numbers) & ~freed;
      if (wrap) begin
        retire_q       <= closed_q & ~young_q;
        retire_count_q <= 3'(FREE_DELAY);
        young_q        <= closing_numbers;
      end else begin
        young_q <= young_q | closing_numbers;
        if (retire_count_q != '0) begin
          retire_count_q <= retire_count_q - 1'b1;
        end
        if (retire_count_q == 3'd1) begin
          retire_q <= '0;
        end
      end
    end
  end

  // pass position and unresolved window
  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      finished_q   <= '0;
      last_start_q <= '0;
      newest_q     <= '0;
      fresh_q      <= 1'b0;
    end else begin
      if (row_done) begin
        finished_q <= row_following;
        if (frame_ranges_codes[newest_q]) begin
          fresh_q <= 1'b0;
        end
      end
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (accept[j]) begin
          last_start_q <= pass_ptr_next;
          newest_q     <= accept_number[j];
          fresh_q      <= 1'b1;
        end
      end
    end
  end

  logic                              ahead_next;
  logic                              ahead_kept;
  logic [INV_NUMBERS-1:0]            ahead_closing;
  logic [D2H_SLOTS-1:0]              ahead_lower;
  logic                              tail_done;
  logic                              tail_after;
  logic [ROW_DELAY-1:0]              ahead_delay_q;
  logic [ROW_DELAY-1:0][ROW_W-1:0]   row_delay_q;
  logic                              ahead_now_q;
  logic                              ahead_kept_q;
  logic [D2H_SLOTS-1:0]              ahead_lower_q;
  logic                              ahead_any;
  logic [INV_NUMBERS-1:0]            marking_before_q;

  always_ff @(posedge clk) begin
    marking_before_q <= marking_q;
  end

  // Closed and unfinished after this edge, so that the lookups of the
  // completion's own header cycle see it.
  //
  // A completion in the cycle that compares the last record of a lap, or in
  // the cycle after, finds the marking over while the updates of the last
  // rows are not yet seen by the lookups. Its window joins the delay line
  // part way, so that it closes in the same cycle as one opened just before.
  always_comb begin
    ahead_next = (marking_q & ~marking_done & (numbers_closing | ~open_q)) != '0;
    tail_done  = (numbers_closing & marking_done) != '0;
    tail_after = (numbers_closing & marking_before_q & ~marking_q) != '0;
    if (clear_active) begin
      ahead_next = 1'b0;
      tail_done  = 1'b0;
      tail_after = 1'b0;
    end
  end

  // In the completion's own header cycle the window holds only for the
  // lookups of slots above the slot that closed the number, because the
  // lower slots come first in link order. Windows of earlier cycles hold
  // for every slot.
  always_comb begin
    ahead_kept    = (marking_q & ~marking_done & ~open_q) != '0 ||
                    {ahead_delay_q[ROW_DELAY-2:0], ahead_now_q} != '0;
    ahead_closing = numbers_closing & (marking_q | marking_before_q);
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ahead_lower[k] = 1'b0;
      for (int n = 0; n < INV_NUMBERS; n++) begin
        if (ahead_closing[n] && numbers_closer[n] < 2'(k)) begin
          ahead_lower[k] = 1'b1;
        end
      end
    end
    if (clear_active) begin
      ahead_kept  = 1'b0;
      ahead_lower = '0;
    end
  end

  // The window closes three cycles late and the pass position lags by three
  // rows' worth of cycles, because the lookups see an update only two cycles
  // after it is presented.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ahead_now_q   <= 1'b0;
      ahead_kept_q  <= 1'b0;
      ahead_lower_q <= '0;
      ahead_delay_q <= '0;
      row_delay_q   <= '0;
    end else begin
      ahead_now_q   <= ahead_next;
      ahead_kept_q  <= ahead_kept;
      ahead_lower_q <= ahead_lower;
      ahead_delay_q <= {ahead_delay_q[ROW_DELAY-2:0], ahead_now_q} | ROW_DELAY'({tail_after, tail_done});
      row_delay_q   <= {row_delay_q[ROW_DELAY-2:0], fresh_q ? last_start_q : finished_q};
    end
  end

  assign ahead_any = ahead_now_q || (ahead_delay_q != '0);

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ahead_valid[k] = ahead_kept_q || ahead_lower_q[k];
    end
  end
  // A new invalidation has marked nothing yet, so its window covers every row
  // at once and needs no delay.
  assign pass_row       = fresh_q ? last_start_q : row_delay_q[ROW_DELAY-1];
  assign start_row      = last_start_q;
  assign closed_before  = closed_q;

  // --------------------------------------------------------------------------
  // CAM inserts, ITag of each looked-up number, R5
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int i = 0; i < ITAG_COUNT; i++) begin
        ins_itag_mask[k][i] <= open_itag(lk_number[k])[ITAG_W-1:0] == ITAG_W'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Closes to the CAM, R6
  // --------------------------------------------------------------------------
  // The CAM takes the closes at R6, after the reads of the same header cycle
  // have been written at edge 6, so that a read in a lower slot is found.
  //
  // A record decided in the cycle of a completion, with the number still
  // open, would be marked a cycle after the close reaches the CAM, and a
  // record compared in that cycle is decided late for it. The close then
  // counts as early, a cycle after it was taken, so that the CAM holds its
  // reads for the late marks of those records.
  logic [3:0]                  close_valid_q;
  logic [3:0]                  close_early_q;
  logic [3:0][ITAG_COUNT-1:0]  close_itags_q;
  logic [2:0][INV_NUMBERS-1:0] close_numbers_q;
  logic [INV_NUMBERS-1:0]      flight_numbers;
  logic                        flight_any;
  logic                        flight_late;
  logic                        late_for_closed;

  assign flight_numbers  = (decided_q.mark && decided_q.pass) ? decided_q.open & closed_this_q : '0;
  assign flight_any      = decided_q.mark && (decided_q.open & closed_this_q) != '0;
  assign flight_late     = flight_numbers != '0;
  assign late_for_closed = decide_active && (decide_late & closed_this_q) != '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      close_valid_q <= '0;
      close_early_q <= '0;
    end else begin
      close_valid_q <= {close_valid_q[2:0], close_all != '0};
      close_early_q <= {close_early_q[2:1],
                        close_early_q[0] || flight_any || late_for_closed,
                        (numbers_closing & marking_q & ~marking_done) != '0};
    end
  end

  always_ff @(posedge clk) begin
    close_itags_q   <= {close_itags_q[2:0], close_all};
    close_numbers_q <= {close_numbers_q[1:0], closed_this_q};
  end

  assign cls_valid   = close_valid_q[3];
  assign cls_early   = close_early_q[3];
  assign cls_itags   = close_itags_q[3];
  assign cls_numbers = close_numbers_q[2];

  // --------------------------------------------------------------------------
  // Marks to the CAM, four cycles after the update
  // --------------------------------------------------------------------------
  cam_note_t                   note_new;
  cam_note_t [MARK_DELAY-1:0]  note_q;

  // Visits follow the last record of a pass frame, after its write-back.
  // The second record's mark is decided a cycle after row_done, so the
  // visit waits one more cycle. Otherwise it would release a held read on
  // that record before the late mark could report it.
  //
  // A number taken after the frame started is not in its ranges, and its
  // close can reach the CAM before the visit when it was taken up to a cycle
  // after row_done. The visit is then left out, so that the reads on the row
  // keep that number until its own pass gets there. They keep the others
  // until the next visit of the row or settle.
  logic             visit_pending_q;
  logic             visit_after_q;
  logic [ROW_W-1:0] visit_row_q;
  logic [ROW_W-1:0] visit_after_row_q;
  logic             visit_younger_q;
  logic             visit_after_younger_q;
  logic             visit_ok;

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      visit_pending_q <= 1'b0;
      visit_after_q   <= 1'b0;
    end else begin
      visit_pending_q <= row_done;
      visit_after_q   <= visit_pending_q;
    end
    visit_row_q           <= frame_row_q.row;
    visit_after_row_q     <= visit_row_q;
    visit_younger_q       <= ((marking_q | closed_q) & ~frame_row_q.ranges) != '0 || accept != '0;
    visit_after_younger_q <= visit_younger_q || accept != '0;
  end

  assign visit_ok = visit_after_q && !visit_after_younger_q;

  // An invalidation that completed before a HASH_SEED write, while its pass
  // was still marking, owes late reports that the pass can no longer make,
  // because the clear empties the index. At the first cycle of the clear
  // the checker is told to report every read still waiting for the pass.
  // The clear also drops the decisions of the last two compared rows, so a
  // number that finished its lap in the cycle before still counts.
  logic [INV_NUMBERS-1:0] unfinished_closed;
  logic                   flush_now;

  assign unfinished_closed = (closed_q | closing_numbers) & (marking_q | marking_before_q);
  assign flush_now         = clear_active && clear_row == '0 && unfinished_closed != '0;

  // Other late numbers of a record
  // The checker takes one late number a mark, so a record with more than one
  // sends the lowest with its own mark and queues the rest, but only when the
  // checker holds a read on its translation. The queue sends one number a
  // cycle in notes that carry no mark. Records queued one after another with
  // the same numbers, as a burst of invalidations over one range gives, share
  // one copy of them, so the queue holds 24 records but only six sets of
  // numbers. The head record's numbers still to send are kept apart. While
  // the first late number of another mark is on its way, the checker keeps
  // two of its groups of records for it, so a burst of further numbers drops
  // and counts their own records rather than those of a later row.
  //
  // While anything waits, and for eight cycles after the queue last moved,
  // the pass gives up every frame that it may yield, which keeps its lap
  // within 1,024 cycles. Pass frames stop only while 20 records or two sets
  // wait, so that the frames already started fit. Fill frames queue nothing
  // and never stop for it. A visit while records wait is left out, since it
  // would let go of the reads that the queued numbers report.
  localparam int RESIDUES = 24;
  localparam int RUNS     = 6;
  localparam int COUNT_W  = $clog2(RESIDUES + 1);
  localparam int RUN_W    = $clog2(RUNS + 1);

  logic [RESIDUES-1:0][ENTRY_W-1:0]     residue_entry_q;
  logic [RESIDUES-1:0]                  residue_first_q;
  logic [COUNT_W-1:0]                   residue_count_q;
  logic [RUNS-1:0][INV_NUMBERS-1:0]     run_numbers_q;
  logic [RUN_W-1:0]                     run_count_q;
  logic [INV_NUMBERS-1:0]               newest_numbers_q;
  logic [INV_NUMBERS-1:0]               head_left_q;
  logic                                 head_started_q;
  logic [2:0]                           residue_recent_q;
  logic [INV_NUMBERS-1:0]               residue_new;
  logic                                 residue_push;
  logic                                 residue_joins;
  logic                                 residue_send;
  logic [INV_NUMBERS-1:0]               residue_head;
  logic [INV_NUMBERS-1:0]               residue_left;
  logic                                 residue_pop;
  logic                                 run_pop;
  logic                                 residue_head_any;
  logic                                 residue_active;

  assign pass_wait      = residue_count_q != '0 || residue_recent_q != '0;
  assign pass_hold      = residue_count_q > COUNT_W'(RESIDUES - 5) || run_count_q > RUN_W'(RUNS - 5);
  assign residue_active = residue_count_q != '0;

  always_comb begin
    residue_new = '0;
    if (decided_q.mark && decided_q.late) begin
      residue_new = decided_q.late_rest | flight_numbers;
    end else if (flight_late) begin
      residue_new = flight_numbers & (flight_numbers - 1'b1);
    end
  end

  // A record that closed in flight is queued whether or not it has a second
  // number, because counting them would put a carry chain on the queue's
  // write enable. A record queued without numbers leaves without a mark.
  assign held_entry       = decided_q.entry;
  assign residue_push     = decided_q.mark && (decided_q.late_many || flight_late) && held_found &&
                            !clear_active;
  assign residue_joins    = run_count_q != '0 && residue_new == newest_numbers_q;
  assign residue_send     = residue_count_q != '0 && !decided_q.mark && !clear_active;
  assign residue_head     = head_started_q ? head_left_q : run_numbers_q[0];
  assign residue_left     = residue_head & (residue_head - 1'b1);
  assign residue_head_any = residue_head != '0;
  assign residue_pop      = residue_send && residue_left == '0;
  assign run_pop          = residue_pop && (residue_count_q == COUNT_W'(1) || residue_first_q[1]);

  always_ff @(posedge clk) begin
    if (reset_q || clear_active) begin
      residue_count_q  <= '0;
      run_count_q      <= '0;
      head_started_q   <= 1'b0;
      residue_recent_q <= '0;
    end else begin
      if (residue_push || residue_send) begin
        residue_recent_q <= '1;
      end else if (residue_recent_q != '0) begin
        residue_recent_q <= residue_recent_q - 1'b1;
      end
      if (residue_push) begin
        residue_count_q <= residue_count_q + 1'b1;
        if (!residue_joins) begin
          run_count_q <= run_count_q + 1'b1;
        end
      end else if (residue_pop) begin
        residue_count_q <= residue_count_q - 1'b1;
        if (run_pop) begin
          run_count_q <= run_count_q - 1'b1;
        end
      end
      if (residue_send) begin
        head_started_q <= !residue_pop;
      end
    end
  end

  // No number is freed while records wait or their notes are on the way,
  // since those name numbers. Numbers not freed stay closed until the next
  // lap ends.
  assign retire_free = (residue_active || residue_recent_q != '0) ? '0 : retire_q;

  // Pushes and sends never meet, because a send needs a cycle without a mark.
  always_ff @(posedge clk) begin
    if (residue_push) begin
      residue_entry_q[residue_count_q] <= decided_q.entry;
      residue_first_q[residue_count_q] <= !residue_joins;
      if (!residue_joins) begin
        run_numbers_q[run_count_q] <= residue_new;
        newest_numbers_q           <= residue_new;
      end
    end else if (residue_send) begin
      head_left_q <= residue_left;
      if (residue_pop) begin
        for (int r = 0; r < RESIDUES - 1; r++) begin
          residue_entry_q[r] <= residue_entry_q[r + 1];
          residue_first_q[r] <= residue_first_q[r + 1];
        end
      end
      if (run_pop) begin
        for (int r = 0; r < RUNS - 1; r++) begin
          run_numbers_q[r] <= run_numbers_q[r + 1];
        end
      end
    end
  end

  // A mark decided while its number closed would reach the CAM after the
  // close, so its closing ITags are taken off and it goes as a late mark.
  always_comb begin
    note_new               = '0;
    note_new.mark          = decided_q.mark;
    note_new.entry         = decided_q.entry;
    note_new.set           = decided_q.set & ~(close_valid_q[0] ? close_itags_q[0] : '0);
    note_new.late          = decided_q.late || flight_late || flush_now;
    note_new.late_number   = decided_q.late ? decided_q.late_number :
                             flight_late    ? lowest_number(flight_numbers) :
                                              lowest_number(unfinished_closed);
    if (residue_send && residue_head_any) begin
      note_new.mark        = 1'b1;
      note_new.entry       = residue_entry_q[0];
      note_new.late        = 1'b1;
      note_new.late_number = lowest_number(residue_head);
      note_new.residue     = 1'b1;
    end
    note_new.visit         = visit_ok && !residue_active && !residue_push;
    note_new.row           = visit_after_row_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      note_q <= '0;
    end else begin
      note_q <= {note_q[MARK_DELAY-2:0], note_new};
    end
  end

  // The flush travels beside the notes, whose late bit it sets.
  logic [MARK_DELAY-1:0] flush_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flush_q <= '0;
    end else begin
      flush_q <= {flush_q[MARK_DELAY-2:0], flush_now};
    end
  end

  assign mark_valid     = note_q[MARK_DELAY-1].mark;
  assign mark_entry     = note_q[MARK_DELAY-1].entry;
  assign mark_set       = note_q[MARK_DELAY-1].set;
  assign mark_late      = note_q[MARK_DELAY-1].late;
  assign mark_further   = note_q[MARK_DELAY-1].residue;

  // first late marks on their way to the checker
  always_comb begin
    mark_first_ahead = 1'b0;
    for (int d = 0; d < MARK_DELAY - 1; d++) begin
      mark_first_ahead = mark_first_ahead || (note_q[d].mark && note_q[d].late && !note_q[d].residue);
    end
  end
  assign late_flush     = flush_q[MARK_DELAY-1];
  // A number that closed early is not freed before its late marks are out,
  // so its ITag is looked up on the way out, off the decide path.
  assign mark_late_itag   = itag_of_codes[note_q[MARK_DELAY-1].late_number];
  assign mark_late_number = note_q[MARK_DELAY-1].late_number;
  assign visit_valid    = note_q[MARK_DELAY-1].visit;
  assign visit_row      = note_q[MARK_DELAY-1].row;

  // The CAM lets its held reads go once the window has been shut for longer
  // than the mark delay, so the last late mark always arrives first.
  logic [2*MARK_DELAY-1:0] window_history_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_history_q <= '0;
    end else begin
      window_history_q <= {window_history_q[2*MARK_DELAY-2:0], ahead_any || residue_active};
    end
  end

  assign settle = !ahead_any && !residue_active && window_history_q == '0;

  // The clearing pass empties the index before the pass has marked every
  // read of a range still marking, so at its first cycle the checker is
  // given the ITags of those ranges for every read that it holds.
  logic [NUMBER_CODES-1:0] marking_codes;
  logic [ITAG_COUNT-1:0]   marking_itags;

  assign marking_codes = NUMBER_CODES'(marking_q & open_q);

  always_comb begin
    for (int i = 0; i < ITAG_COUNT; i++) begin
      marking_itags[i] = outstanding_q[i] && marking_codes[number_q[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      seed_mark <= 1'b0;
    end else begin
      seed_mark <= clear_active && clear_row == '0;
    end
    if (clear_active && clear_row == '0) begin
      seed_itags <= marking_itags;
    end
  end

  // --------------------------------------------------------------------------
  // Activity for the root gate
  // --------------------------------------------------------------------------
  logic pipes_active;

  always_comb begin
    pipes_active = frame_read_q.valid || frame_row_q.valid || compared_q.valid ||
                   decided_q.valid || fill_held_q || retire_count_q != '0 ||
                   close_valid_q != '0 || r3_judged_q != '0 || ahead_any || residue_active;
    for (int d = 0; d < MARK_DELAY; d++) begin
      pipes_active = pipes_active || note_q[d].mark || note_q[d].visit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy <= 1'b0;
    end else begin
      busy <= pass_needed || pipes_active || clear_active;
    end
  end

  // --------------------------------------------------------------------------
  // Status fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      free_numbers <= 7'(INV_NUMBERS);
      pass_running <= 1'b0;
    end else begin
      free_numbers <= 7'(INV_NUMBERS) - 7'($countones(allocated_q));
      pass_running <= pass_needed;
    end
  end

  // A translation requested before a number was freed may predate that
  // invalidation, so the count moves once at every edge that frees numbers.
  // The tracker keeps its value at the request, and the mirror compares it
  // at the fill.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      freed_count <= '0;
    end else if (numbers_freed) begin
      freed_count <= freed_count + 1'b1;
    end
  end

endmodule
