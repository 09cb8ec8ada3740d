// ============================================================================
// order_cam.sv : outstanding translated reads for ordering checks
// ============================================================================

module order_cam
  import ats_pkg::*;
#(
  parameter int CAM_DEPTH = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // inserts at R5
  input  logic [D2H_SLOTS-1:0]                  ins_valid,
  input  logic [D2H_SLOTS-1:0][REQ_ID_W-1:0]    ins_requester,
  input  logic [D2H_SLOTS-1:0][TAG_W-1:0]       ins_tag,
  input  logic [D2H_SLOTS-1:0][ENTRY_W-1:0]     ins_entry,
  input  logic [D2H_SLOTS-1:0]                  ins_large,
  input  logic [D2H_SLOTS-1:0]                  ins_pending_open,
  input  logic [D2H_SLOTS-1:0][ITAG_COUNT-1:0]  ins_itag_mask,

  // ways of one set that tracked reads name, for the mirror's fills
  input  logic [SET_W-1:0]                      named_set,
  output logic [2**WAY_W-1:0]                   named_ways,
  input  logic                                  refill_valid,
  input  logic [ENTRY_W-1:0]                    refill_entry,

  // read completions at R4
  input  logic [H2D_SLOTS-1:0]                  rdc_valid,
  input  logic [H2D_SLOTS-1:0][REQ_ID_W-1:0]    rdc_requester,
  input  logic [H2D_SLOTS-1:0][TAG_W-1:0]       rdc_tag,
  input  logic [H2D_SLOTS-1:0]                  rdc_last,

  // from the invalidation engine
  input  logic                                  cls_valid,
  input  logic [ITAG_COUNT-1:0]                 cls_itags,
  input  logic [INV_NUMBERS-1:0]                cls_numbers,
  input  logic                                  cls_early,
  input  logic                                  mark_valid,
  input  logic [ENTRY_W-1:0]                    mark_entry,
  input  logic [ITAG_COUNT-1:0]                 mark_set,
  input  logic                                  mark_late,
  input  logic                                  mark_further,
  input  logic                                  mark_first_ahead,
  input  logic [ITAG_W-1:0]                     mark_late_itag,
  input  logic [INV_NUMBER_W-1:0]               mark_late_number,
  input  logic                                  late_flush,
  input  logic                                  visit_valid,
  input  logic [7:0]                            visit_row,
  input  logic [ENTRY_W-1:0]                    held_entry,
  output logic                                  held_found,
  input  logic [D2H_SLOTS-1:0]                  look_valid,
  input  logic [D2H_SLOTS-1:0][SET_W-1:0]       look_set,
  input  logic [D2H_SLOTS-1:0]                  lk_valid,
  input  logic [D2H_SLOTS-1:0][ENTRY_W-1:0]     lk_entry,
  input  logic                                  settle,
  input  logic [H2D_SLOTS-1:0]                  lmark_valid,
  input  logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0] lmark_entries,
  input  logic [H2D_SLOTS-1:0][ITAG_COUNT-1:0]  lmark_set,
  input  logic                                  seed_mark,
  input  logic [ITAG_COUNT-1:0]                 seed_itags,

  // event sources
  input  logic                                  order_free,
  input  logic                                  late_free,
  input  logic                                  replace_free,
  output logic                                  order_valid,
  output logic [EVENT_W-1:0]                    order_record,
  output logic                                  late_valid,
  output logic [EVENT_W-1:0]                    late_record,
  output logic                                  replace_valid,
  output logic [EVENT_W-1:0]                    replace_record,

  // large-table entries that checker entries in use are tied to
  output logic [LARGE_ENTRIES-1:0]              large_named,

  output logic [2:0]                            untracked_inc,
  output logic [2:0]                            lost_inc,
  output logic [7:0]                            used_entries,
  output logic                                  busy
);

  localparam int INDEX_W  = $clog2(CAM_DEPTH);
  localparam int LEVELS   = $clog2(CAM_DEPTH);
  localparam int KEY_W    = REQ_ID_W + TAG_W;
  localparam int BATCHES  = 4;
  localparam int BATCH_W  = $clog2(BATCHES);
  localparam int REPLACES = 4;
  localparam int LOST_W   = 16;

  typedef struct packed {
    logic [KEY_W-1:0]       key;
    logic                   in_large;
    logic [ENTRY_W-1:0]     entry;
    logic [ITAG_COUNT-1:0]  mask;
  } content_t;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  content_t [CAM_DEPTH-1:0]                  content_q;
  logic [CAM_DEPTH-1:0]                      valid_q;
  logic [CAM_DEPTH-1:0]                      unmapped_q;

  // numbers of the early closes at which each read was held, until the pass
  logic [CAM_DEPTH-1:0][INV_NUMBERS-1:0]     early_numbers_q;
  logic [CAM_DEPTH-1:0]                      kept_q;

  // reads that still carry closing ITags for a later record, and those ITags
  logic [CAM_DEPTH-1:0]                      closing_left_q;
  logic [ITAG_COUNT-1:0]                     closing_rest_q;

  // owed reports, one batch for each close or late mark
  logic [BATCHES-1:0]                        batch_late_q;
  logic [BATCHES-1:0][CAM_DEPTH-1:0]         batch_members_q;
  logic [BATCHES-1:0][CAM_DEPTH-1:0]         batch_seed_q;
  logic [BATCHES-1:0][CAM_DEPTH-1:0][ITAG_W-1:0] batch_itag_q;
  logic [BATCHES-1:0][ITAG_W-1:0]            batch_late_itag_q;
  logic [BATCH_W-1:0]                        batch_head_q;
  logic [BATCH_W:0]                          batch_count_q;

  logic [CAM_DEPTH-1:0]                      referenced;
  logic [CAM_DEPTH-1:0]                      referenced_late;
  logic [CAM_DEPTH-1:0]                      in_use;
  logic [CAM_DEPTH-1:0]                      free;

  // An entry is in use while it holds a read, waits for a late report or
  // owes a record.
  always_comb begin
    referenced      = '0;
    referenced_late = '0;
    for (int b = 0; b < BATCHES; b++) begin
      referenced = referenced | batch_members_q[b];
      if (batch_late_q[b]) begin
        referenced_late = referenced_late | batch_members_q[b];
      end
    end
    in_use = valid_q | kept_q | referenced | closing_left_q;
    free   = ~in_use;
  end

  // Lowest set bit, isolated by the two's complement and then encoded, which
  // keeps the encoder a few gates deep instead of a chain of selects
  function automatic logic [ITAG_W-1:0] lowest_itag(input logic [ITAG_COUNT-1:0] vector);
    logic [ITAG_COUNT-1:0] lowest;
    logic [ITAG_W-1:0]     index;
    lowest = vector & (~vector + 1'b1);
    index  = '0;
    for (int i = 0; i < ITAG_COUNT; i++) begin
      if (lowest[i]) begin
        index = index | ITAG_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [INDEX_W-1:0] lowest_entry(input logic [CAM_DEPTH-1:0] vector);
    logic [CAM_DEPTH-1:0] lowest;
    logic [INDEX_W-1:0]   index;
    lowest = vector & (~vector + 1'b1);
    index  = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (lowest[i]) begin
        index = index | INDEX_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Read completions, aligned with the inserts at R5
  // --------------------------------------------------------------------------
  logic [H2D_SLOTS-1:0]              rdc_valid_q;
  logic [H2D_SLOTS-1:0][KEY_W-1:0]   rdc_key_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rdc_valid_q <= '0;
    end else begin
      rdc_valid_q <= rdc_valid & rdc_last;
    end
    for (int j = 0; j < H2D_SLOTS; j++) begin
      rdc_key_q[j] <= {rdc_requester[j], rdc_tag[j]};
    end
  end

  // --------------------------------------------------------------------------
  // Ways and large entries named by entries in use
  // --------------------------------------------------------------------------
  // reads on one translation, for the engine's queue of late numbers
  // A read looked up before the record was decided may still be on its way
  // in, so lookups at R3 on the record's set, and at R4 and R5 on its way,
  // count as held too.
  always_comb begin
    held_found = 1'b0;
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if ((valid_q[e] || kept_q[e]) && !content_q[e].in_large && content_q[e].entry == held_entry) begin
        held_found = 1'b1;
      end
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      if ((look_valid[k] && look_set[k] == held_entry[ENTRY_W-1:WAY_W]) ||
          (lk_valid[k] && lk_entry[k] == held_entry) ||
          (ins_valid[k] && !ins_large[k] && ins_entry[k] == held_entry)) begin
        held_found = 1'b1;
      end
    end
  end

  // A fill must not take a way that a tracked read names, or the pass would
  // mark that read for the new page.
  always_comb begin
    named_ways = '0;
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (in_use[e] && !content_q[e].in_large &&
          content_q[e].entry[ENTRY_W-1:WAY_W] == named_set) begin
        named_ways[content_q[e].entry[WAY_W-1:0]] = 1'b1;
      end
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      if (ins_valid[k] && !ins_large[k] && ins_entry[k][ENTRY_W-1:WAY_W] == named_set) begin
        named_ways[ins_entry[k][WAY_W-1:0]] = 1'b1;
      end
    end
  end

  logic [LARGE_ENTRIES-1:0] large_named_next;

  always_comb begin
    large_named_next = '0;
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (in_use[e] && content_q[e].in_large) begin
        large_named_next[content_q[e].entry[2:0]] = 1'b1;
      end
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      if (ins_valid[k] && ins_large[k]) begin
        large_named_next[ins_entry[k][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      large_named <= '0;
    end else begin
      large_named <= large_named_next;
    end
  end

  // Reads that read the replicas in the three cycles up to a fill's choice
  // of way reach the CAM after it. One on the way that the fill took from
  // another page is not entered and counts as untracked.
  logic [1:0]                  refill_valid_q;
  logic [1:0][ENTRY_W-1:0]     refill_entry_q;
  logic [2:0]                  refill_now;
  logic [2:0][ENTRY_W-1:0]     refill_at;
  logic [D2H_SLOTS-1:0]        ins_released;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      refill_valid_q <= '0;
    end else begin
      refill_valid_q <= {refill_valid_q[0], refill_valid};
    end
    refill_entry_q <= {refill_entry_q[0], refill_entry};
  end

  assign refill_now = {refill_valid_q, refill_valid};
  assign refill_at  = {refill_entry_q, refill_entry};

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ins_released[k] = 1'b0;
      for (int d = 0; d < 3; d++) begin
        if (ins_valid[k] && !ins_large[k] && refill_now[d] && ins_entry[k] == refill_at[d]) begin
          ins_released[k] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // ITags still marking at a seed write
  // --------------------------------------------------------------------------
  // Every held read on a 4 KiB translation takes them, and so do the reads
  // of the write's own header cycle and the two before it, which are
  // inserted up to two cycles after the mark. An ITag that closes meanwhile
  // is not set again.
  logic [1:0]             seed_left_q;
  logic [ITAG_COUNT-1:0]  seed_set_q;
  logic [ITAG_COUNT-1:0]  seed_add;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      seed_left_q <= '0;
    end else if (seed_mark) begin
      seed_left_q <= 2'd2;
    end else if (seed_left_q != '0) begin
      seed_left_q <= seed_left_q - 1'b1;
    end
    if (seed_mark) begin
      seed_set_q <= seed_itags;
    end
  end

  // Reads held at the write have lost their translations to the clear, so
  // no pass can find them. Each is marked a cycle after the last insert of
  // the window, and from then on is reported at every invalidation
  // completion while it stays held. Its records carry the mark.
  logic seed_arm_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      seed_arm_q <= 1'b0;
    end else begin
      seed_arm_q <= seed_left_q == 2'd1;
    end
  end

  always_comb begin
    seed_add = '0;
    if (seed_mark) begin
      seed_add = seed_itags;
    end else if (seed_left_q != '0) begin
      seed_add = seed_set_q;
    end
    if (cls_valid) begin
      seed_add = seed_add & ~cls_itags;
    end
  end

  // --------------------------------------------------------------------------
  // Frees, closes, marks and visits
  // --------------------------------------------------------------------------
  // Completions are taken with the inserts of their header cycle and the
  // closes a cycle later, so a close sees every read held in its own header
  // cycle, even one that completes in the next.
  logic [CAM_DEPTH-1:0]                 freed;
  logic [CAM_DEPTH-1:0]                 order_hit;
  logic [CAM_DEPTH-1:0]                 seed_hit;
  logic [CAM_DEPTH-1:0][ITAG_W-1:0]     order_itag;
  logic [CAM_DEPTH-1:0]                 late_hit;
  logic [CAM_DEPTH-1:0]                 mark_hit;
  logic [CAM_DEPTH-1:0][ITAG_COUNT-1:0] large_set;
  logic [CAM_DEPTH-1:0][ITAG_COUNT-1:0] seed_set;
  logic [CAM_DEPTH-1:0]                 visit_hit;
  logic [CAM_DEPTH-1:0]                 suspect_now;
  logic [CAM_DEPTH-1:0]                 close_touch;
  logic [CAM_DEPTH-1:0][ITAG_COUNT-1:0] close_clear;
  logic [CAM_DEPTH-1:0]                 closing_left_next;
  logic [INV_NUMBERS-1:0]               late_number_bit;
  logic [ITAG_W-1:0]                    closing_first;
  logic [ITAG_COUNT-1:0]                closing_now;
  logic                                 seed_window;

  assign closing_first = lowest_itag(cls_itags);
  assign closing_now   = cls_valid ? cls_itags : '0;
  assign seed_window   = seed_mark || seed_left_q != '0 || seed_arm_q;

  always_comb begin
    for (int n = 0; n < INV_NUMBERS; n++) begin
      late_number_bit[n] = mark_late_number == INV_NUMBER_W'(n);
    end
  end

  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      logic [ITAG_COUNT-1:0] carried;
      logic [ITAG_COUNT-1:0] meet;
      logic [ITAG_COUNT-1:0] meet_first;
      logic [ITAG_COUNT-1:0] first_bit;
      logic                  one_record;
      logic                  waiting;
      freed[e] = 1'b0;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (rdc_valid_q[j] && valid_q[e] && content_q[e].key == rdc_key_q[j]) begin
          freed[e] = 1'b1;
        end
      end
      mark_hit[e]    = mark_valid && valid_q[e] && !content_q[e].in_large &&
                       content_q[e].entry == mark_entry;
      // A mark that arrives with the close was decided before it. A read gets
      // a record for each closing ITag that it carries, the lowest at the
      // close and one more in each following cycle, and keeps the others in
      // its mask until then. A read held at a seed write gets one.
      carried        = content_q[e].mask | (mark_hit[e] ? mark_set : '0);
      meet           = carried & cls_itags;
      meet_first     = carried & (closing_now | (closing_left_q[e] ? closing_rest_q : '0));
      one_record     = (unmapped_q[e] || seed_window) && !closing_left_q[e];
      order_hit[e]   = meet_first != '0 && ((cls_valid && valid_q[e]) || closing_left_q[e]);
      order_itag[e]  = lowest_itag(meet_first);
      first_bit      = meet_first & (~meet_first + 1'b1);
      close_clear[e] = (order_hit[e] && !one_record) ? first_bit :
                                                      closing_now | (one_record ? meet_first : '0);
      closing_left_next[e] = order_hit[e] && !one_record && (meet_first & ~first_bit) != '0;
      seed_hit[e]    = cls_valid && valid_q[e] && meet == '0 && unmapped_q[e];
      // held at an early close with an ITag that it did not carry: waits for
      // the pass, which cannot report it late for the ITags that it carried
      suspect_now[e] = cls_valid && cls_early && valid_q[e] && !content_q[e].in_large &&
                       meet != cls_itags && !unmapped_q[e];
      close_touch[e] = order_hit[e] || seed_hit[e] || suspect_now[e];
      // held at the close of the late mark's invalidation
      waiting        = (early_numbers_q[e] & late_number_bit) != '0;
      late_hit[e]    = mark_late && !content_q[e].in_large &&
                       (late_flush ? kept_q[e] && !referenced_late[e] :
                                     mark_valid && content_q[e].entry == mark_entry && waiting);
      large_set[e]   = '0;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (lmark_valid[j] && valid_q[e] && content_q[e].in_large &&
            lmark_entries[j][content_q[e].entry[2:0]]) begin
          large_set[e] = large_set[e] | lmark_set[j];
        end
      end
      seed_set[e]    = (valid_q[e] && !content_q[e].in_large) ? seed_add : '0;
      visit_hit[e]   = visit_valid && !content_q[e].in_large &&
                       content_q[e].entry[ENTRY_W-1:1] == visit_row;
    end
  end

  // --------------------------------------------------------------------------
  // Inserts
  // --------------------------------------------------------------------------
  // A replacement keeps the replaced read's entry unless that entry must stay
  // for a record or a late report. Other reads take the lowest free entries
  // in slot order, found from a saturating count of the free entries below
  // each one.
  logic [D2H_SLOTS-1:0][KEY_W-1:0]        ins_key;
  logic [D2H_SLOTS-1:0]                   ins_live;
  logic [D2H_SLOTS-1:0]                   ins_dropped;
  logic [D2H_SLOTS-1:0]                   ins_prior;
  logic [D2H_SLOTS-1:0][1:0]              ins_prev;
  logic [D2H_SLOTS-1:0]                   ins_chained;
  logic [D2H_SLOTS-1:0][CAM_DEPTH-1:0]    replace_hit;
  logic [CAM_DEPTH-1:0]                   replaced;
  logic [D2H_SLOTS-1:0]                   replace_event;
  logic [D2H_SLOTS-1:0]                   ins_reuse;
  logic [D2H_SLOTS-1:0]                   ins_new;
  logic [D2H_SLOTS-1:0]                   ins_placed;
  content_t [D2H_SLOTS-1:0]               ins_content;
  logic [CAM_DEPTH-1:0]                   reusable;

  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      reusable[e] = !kept_q[e] && !referenced[e] && !closing_left_q[e] && !close_touch[e] &&
                    !late_hit[e];
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ins_key[k]              = {ins_requester[k], ins_tag[k]};
      ins_content[k].key      = ins_key[k];
      ins_content[k].in_large = ins_large[k];
      ins_content[k].entry    = ins_entry[k];
      ins_content[k].mask     = (ins_pending_open[k] ? ins_itag_mask[k] : '0) |
                                (ins_large[k] ? '0 : seed_add);
    end
    // Reads of one key in one cycle follow each other in slot order. Each
    // replaces the one before it when that one was placed, and only the last
    // is written. A read that follows a released one needs an entry of its
    // own.
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ins_dropped[k] = 1'b0;
      ins_prior[k]   = 1'b0;
      ins_prev[k]    = '0;
      for (int j = 0; j < D2H_SLOTS; j++) begin
        if (j != k && ins_valid[k] && ins_valid[j] && ins_key[k] == ins_key[j]) begin
          if (j > k) begin
            ins_dropped[k] = 1'b1;
          end else begin
            ins_prior[k] = 1'b1;
            ins_prev[k]  = 2'(j);
          end
        end
      end
      ins_live[k]    = ins_valid[k] && !ins_dropped[k];
      ins_chained[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (ins_prior[k] && ins_prev[k] == 2'(j) && !ins_released[j]) begin
          ins_chained[k] = 1'b1;
        end
      end
    end
    replaced = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        replace_hit[k][e] = ins_valid[k] && valid_q[e] && content_q[e].key == ins_key[k];
      end
      replaced     = replaced | replace_hit[k];
      ins_reuse[k] = !ins_prior[k] && (replace_hit[k] & reusable) != '0;
      ins_new[k]   = ins_valid[k] && !ins_released[k] && !ins_chained[k] && !ins_reuse[k];
    end
  end

  // Count of free entries below each entry, saturating at four
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  logic [LEVELS:0][CAM_DEPTH-1:0][3:0]    free_prefix;
  logic [CAM_DEPTH-1:0][3:0]              free_below;
  logic [3:0]                             free_total;
  logic [D2H_SLOTS-1:0][CAM_DEPTH-1:0]    rank_entry;

  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      free_prefix[0][e] = {3'b000, free[e]};
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        if (((e >> l) & 1) == 1) begin
          free_prefix[l + 1][e] = count_add(free_prefix[l][e], free_prefix[l][((e >> l) << l) - 1]);
        end else begin
          free_prefix[l + 1][e] = free_prefix[l][e];
        end
      end
    end
    for (int e = 0; e < CAM_DEPTH; e++) begin
      free_below[e] = (e == 0) ? 4'b0000 : free_prefix[LEVELS][(e == 0) ? 0 : e - 1];
    end
    free_total = free_prefix[LEVELS][CAM_DEPTH - 1];
    for (int e = 0; e < CAM_DEPTH; e++) begin
      rank_entry[0][e] = free[e] && !free_below[e][0];
      rank_entry[1][e] = free[e] && free_below[e][0] && !free_below[e][1];
      rank_entry[2][e] = free[e] && free_below[e][1] && !free_below[e][2];
      rank_entry[3][e] = free[e] && free_below[e][2] && !free_below[e][3];
    end
  end

  // The n-th new read of the cycle takes the entry of rank n, and a read
  // that follows a placed one of its key takes that one's entry. A read is
  // replaced, and reported, only when it was placed.
  logic [D2H_SLOTS-1:0]                  ins_keeps_old;
  logic [D2H_SLOTS-1:0][1:0]             ins_target;
  logic [D2H_SLOTS-1:0]                  ins_room;
  logic [CAM_DEPTH-1:0][D2H_SLOTS-1:0]   written_by;
  logic [CAM_DEPTH-1:0]                  written;
  content_t [CAM_DEPTH-1:0]              written_content;

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      logic [1:0] count;
      count = '0;
      for (int b = 0; b < k; b++) begin
        count = count + {1'b0, ins_new[b]};
      end
      ins_keeps_old[k] = ins_reuse[k];
      ins_target[k]    = count;
      for (int j = 0; j < k; j++) begin
        if (ins_chained[k] && ins_prev[k] == 2'(j)) begin
          ins_keeps_old[k] = ins_keeps_old[j];
          ins_target[k]    = ins_target[j];
        end
      end
      ins_room[k]      = ins_keeps_old[k] || free_total[ins_target[k]];
      ins_placed[k]    = ins_valid[k] && !ins_released[k] && ins_room[k];
      replace_event[k] = ins_prior[k] ? ins_chained[k] && ins_room[k] : replace_hit[k] != '0;
    end
    for (int e = 0; e < CAM_DEPTH; e++) begin
      written_content[e] = '0;
      for (int k = 0; k < D2H_SLOTS; k++) begin
        written_by[e][k] = ins_live[k] && !ins_released[k] &&
                           (ins_keeps_old[k] ? replace_hit[k][e] : rank_entry[ins_target[k]][e]);
        if (written_by[e][k]) begin
          written_content[e] = written_content[e] | ins_content[k];
        end
      end
      written[e] = written_by[e] != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Owed reports
  // --------------------------------------------------------------------------
  // Every close and every late mark that hits an entry becomes a batch, and
  // batches leave in the order they were made. Each member keeps its seed
  // bit, a close's member its ITag too, and its entry stays in use until the
  // record is out. When every batch is taken a new one joins the last if it
  // is of the same kind, late ones of the same ITag, and no read is in both.
  // Otherwise it is dropped and counted.
  logic [CAM_DEPTH-1:0]                 normal_members;
  logic [CAM_DEPTH-1:0]                 late_members;
  logic [CAM_DEPTH-1:0][ITAG_W-1:0]     normal_itag;
  logic [CAM_DEPTH-1:0]                 member_seed;

  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      normal_members[e] = order_hit[e] || seed_hit[e];
      late_members[e]   = late_hit[e];
      normal_itag[e]    = order_hit[e] ? order_itag[e] : closing_first;
      member_seed[e]    = unmapped_q[e] || seed_arm_q || late_flush;
    end
  end

  logic                  drain_load;
  logic [CAM_DEPTH-1:0]  head_members;
  logic                  batch_pop;
  logic [CAM_DEPTH-1:0]  drain_pick;
  logic [INDEX_W-1:0]    drain_index;
  logic                  drain_take;

  // The lowest member of every batch is found before the head is chosen, to
  // keep the head select off the priority encoder.
  logic [BATCHES-1:0][INDEX_W-1:0] lowest_member;

  assign head_members = batch_members_q[batch_head_q];
  assign batch_pop    = batch_count_q != '0 && head_members == '0;
  assign drain_take   = drain_load && head_members != '0;

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      lowest_member[b] = lowest_entry(batch_members_q[b]);
    end
    drain_index = lowest_member[batch_head_q];
    drain_pick  = '0;
    if (drain_take) begin
      drain_pick[drain_index] = 1'b1;
    end
  end

  logic [BATCH_W:0]      count_left;
  logic [BATCH_W:0]      count_normal;
  logic [BATCH_W-1:0]    tail_index;
  logic                  normal_push;
  logic                  normal_fresh;
  logic                  normal_join;
  logic [BATCH_W-1:0]    normal_index;
  logic                  late_push;
  logic                  late_fresh;
  logic                  late_join;
  logic [BATCH_W-1:0]    late_index;
  logic [CAM_DEPTH-1:0]  batch_dropped;

  always_comb begin
    count_left   = batch_count_q - (BATCH_W + 1)'(batch_pop);
    tail_index   = batch_head_q - 1'b1;

    normal_push  = normal_members != '0;
    normal_fresh = normal_push && count_left < BATCHES;
    normal_join  = normal_push && !normal_fresh && !batch_late_q[tail_index] &&
                   (batch_members_q[tail_index] & normal_members) == '0;
    normal_index = normal_fresh ? batch_head_q + BATCH_W'(batch_count_q) : tail_index;
    count_normal = count_left + (BATCH_W + 1)'(normal_fresh);

    late_push    = late_members != '0;
    late_fresh   = late_push && count_normal < ((mark_further && mark_first_ahead) ? BATCHES / 2 : BATCHES);
    late_join    = late_push && !late_fresh && !normal_fresh && !normal_join &&
                   batch_late_q[tail_index] && batch_late_itag_q[tail_index] == mark_late_itag &&
                   (batch_members_q[tail_index] & late_members) == '0;
    late_index   = late_fresh ? batch_head_q + BATCH_W'(batch_count_q) + BATCH_W'(normal_fresh) :
                                tail_index;

    batch_dropped = '0;
    if (normal_push && !normal_fresh && !normal_join) begin
      batch_dropped = batch_dropped | normal_members;
    end
    if (late_push && !late_fresh && !late_join) begin
      batch_dropped = batch_dropped | late_members;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      batch_head_q    <= '0;
      batch_count_q   <= '0;
      batch_members_q <= '0;
      batch_late_q    <= '0;
    end else begin
      batch_head_q  <= batch_head_q + BATCH_W'(batch_pop);
      batch_count_q <= count_normal + (BATCH_W + 1)'(late_fresh);
      for (int b = 0; b < BATCHES; b++) begin
        logic [CAM_DEPTH-1:0] members;
        members = batch_members_q[b];
        if (batch_head_q == BATCH_W'(b)) begin
          members = members & ~drain_pick;
        end
        if ((normal_fresh || normal_join) && normal_index == BATCH_W'(b)) begin
          members         = members | normal_members;
          batch_late_q[b] <= 1'b0;
        end
        if ((late_fresh || late_join) && late_index == BATCH_W'(b)) begin
          members         = members | late_members;
          batch_late_q[b] <= 1'b1;
        end
        batch_members_q[b] <= members;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BATCHES; b++) begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        if ((normal_fresh || normal_join) && normal_index == BATCH_W'(b) && normal_members[e]) begin
          batch_itag_q[b][e] <= normal_itag[e];
          batch_seed_q[b][e] <= member_seed[e];
        end
        if ((late_fresh || late_join) && late_index == BATCH_W'(b) && late_members[e]) begin
          batch_seed_q[b][e] <= member_seed[e];
        end
      end
      if (late_fresh && late_index == BATCH_W'(b)) begin
        batch_late_itag_q[b] <= mark_late_itag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order records
  // --------------------------------------------------------------------------
  // Both sources share one record register, so that reports leave in the
  // order of their batches. The register is offered only while the
  // formatter's holding slot for its kind is free, and it is taken then.
  function automatic logic [EVENT_W-1:0] order_event(input logic               late,
                                                      input logic               unmapped,
                                                      input logic [ITAG_W-1:0]  itag,
                                                      input logic [KEY_W-1:0]   key,
                                                      input logic [ENTRY_W-1:0] entry);
    logic [EVENT_W-1:0] record;
    record        = '0;
    record[63:60] = E_ORDER;
    record[59]    = late;
    record[58:54] = itag;
    record[53]    = unmapped;
    record[52:37] = key[KEY_W-1:TAG_W];
    record[36:27] = key[TAG_W-1:0];
    record[26:18] = entry;
    return record;
  endfunction

  logic                drain_valid_q;
  logic                drain_late_q;
  logic [EVENT_W-1:0]  drain_record_q;

  assign order_valid  = drain_valid_q && !drain_late_q && order_free;
  assign late_valid   = drain_valid_q && drain_late_q && late_free;
  assign order_record = drain_record_q;
  assign late_record  = drain_record_q;
  assign drain_load   = !drain_valid_q || order_valid || late_valid;

  logic               head_late;
  logic [ITAG_W-1:0]  head_itag;

  assign head_late = batch_late_q[batch_head_q];
  assign head_itag = head_late ? batch_late_itag_q[batch_head_q] :
                                 batch_itag_q[batch_head_q][drain_index];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_valid_q <= 1'b0;
      drain_late_q  <= 1'b0;
    end else if (drain_load) begin
      drain_valid_q <= drain_take;
      drain_late_q  <= head_late;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_record_q <= order_event(head_late, batch_seed_q[batch_head_q][drain_index], head_itag,
                                    content_q[drain_index].key, content_q[drain_index].entry);
    end
  end

  // --------------------------------------------------------------------------
  // Replacement records
  // --------------------------------------------------------------------------
  // The replaced keys of a cycle are queued in slot order a cycle later.
  // The head of the queue is the record offered, and taken.
  logic [D2H_SLOTS-1:0]                 replace_event_q;
  logic [D2H_SLOTS-1:0][KEY_W-1:0]      replace_key_q;
  logic [REPLACES-1:0][KEY_W-1:0]       replace_queue_q;
  logic [$clog2(REPLACES+1)-1:0]        replace_count_q;
  logic [2:0]                           replace_lost;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      replace_event_q <= '0;
    end else begin
      replace_event_q <= replace_event;
    end
    replace_key_q <= ins_key;
  end

  assign replace_valid = replace_count_q != '0 && replace_free;

  always_comb begin
    replace_record        = '0;
    replace_record[63:60] = E_CAM_REPLACED;
    replace_record[52:37] = replace_queue_q[0][KEY_W-1:TAG_W];
    replace_record[36:27] = replace_queue_q[0][TAG_W-1:0];
  end

  logic [REPLACES-1:0][KEY_W-1:0]  replace_queue_next;
  logic [$clog2(REPLACES+1)-1:0]   replace_count_next;

  always_comb begin
    logic [$clog2(REPLACES+1)-1:0] position;
    for (int r = 0; r < REPLACES; r++) begin
      if (replace_valid) begin
        replace_queue_next[r] = replace_queue_q[(r + 1 < REPLACES) ? r + 1 : r];
      end else begin
        replace_queue_next[r] = replace_queue_q[r];
      end
    end
    position     = replace_count_q - {{($clog2(REPLACES+1)-1){1'b0}}, replace_valid};
    replace_lost = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      if (replace_event_q[k]) begin
        if (position < REPLACES) begin
          for (int r = 0; r < REPLACES; r++) begin
            if (position == r) begin
              replace_queue_next[r] = replace_key_q[k];
            end
          end
          position = position + 1'b1;
        end else begin
          replace_lost = replace_lost + 3'd1;
        end
      end
    end
    replace_count_next = position;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      replace_count_q <= '0;
    end else begin
      replace_count_q <= replace_count_next;
    end
    replace_queue_q <= replace_queue_next;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_q <= '0;
    end else begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        if (written[e]) begin
          valid_q[e] <= 1'b1;
        end else if (freed[e] || replaced[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // Each read keeps the numbers of the early closes at which it was held
  // without their ITags. Numbers and not ITags are kept, because the host
  // may reuse an ITag as soon as it completes, while the number stays taken
  // until its pass has finished marking. A close restates its numbers, so a
  // read drops any that it kept from their earlier use. A read lets all go
  // at a visit of its row, at settle or at a flush, and its entry stays in
  // use until then, even when a restated close has taken all its numbers.
  logic [CAM_DEPTH-1:0][INV_NUMBERS-1:0] early_numbers_next;
  logic [CAM_DEPTH-1:0]                  kept_next;
  logic [INV_NUMBERS-1:0]                closing_numbers;

  assign closing_numbers = cls_valid ? cls_numbers : '0;

  // The reset is folded into the per-entry terms, to keep one gate a bit.
  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      logic keep;
      logic take;
      keep = !(reset_q || visit_hit[e] || settle || late_flush);
      take = !reset_q && suspect_now[e];
      for (int n = 0; n < INV_NUMBERS; n++) begin
        early_numbers_next[e][n] = (early_numbers_q[e][n] && keep && !closing_numbers[n]) ||
                                   (take && cls_numbers[n]);
      end
      kept_next[e] = (kept_q[e] && keep) || take;
    end
  end

  always_ff @(posedge clk) begin
    early_numbers_q <= early_numbers_next;
    kept_q          <= kept_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      closing_left_q <= '0;
      closing_rest_q <= '0;
    end else begin
      closing_left_q <= closing_left_next;
      closing_rest_q <= (closing_left_next != '0) ? closing_rest_q | closing_now : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (written[e]) begin
        unmapped_q[e] <= 1'b0;
      end else if (seed_arm_q && in_use[e]) begin
        unmapped_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (written[e]) begin
        content_q[e] <= written_content[e];
      end else begin
        content_q[e].mask <= ((content_q[e].mask | (mark_hit[e] ? mark_set : '0)) &
                              ~close_clear[e]) | large_set[e] | seed_set[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts and activity
  // --------------------------------------------------------------------------
  logic [D2H_SLOTS-1:0] ins_unplaced;
  logic [CAM_DEPTH-1:0] batch_dropped_q;
  logic [INDEX_W:0]     dropped_count_q;
  logic [CAM_DEPTH-1:0] freed_q;
  logic [2:0]           replace_lost_q;
  logic [LOST_W-1:0]    lost_waiting_q;
  logic [LOST_W-1:0]    lost_sum;
  logic [2:0]           lost_out;

  assign ins_unplaced = ins_valid & ~ins_placed;

  // Drops are counted two cycles late to keep the sums off the compare
  // path. The count leaves at most six a cycle, which the verdict unit's sum of
  // the cycle's losses always holds, and saturates far beyond any burst.
  logic [LOST_W:0] lost_fresh;

  always_comb begin
    lost_fresh = (LOST_W + 1)'(lost_waiting_q) + (LOST_W + 1)'(replace_lost_q) +
                 (LOST_W + 1)'(dropped_count_q);
    lost_sum   = lost_fresh[LOST_W] ? '1 : lost_fresh[LOST_W-1:0];
    lost_out   = (lost_sum > LOST_W'(6)) ? 3'd6 : 3'(lost_sum);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      batch_dropped_q <= '0;
      dropped_count_q <= '0;
      replace_lost_q  <= '0;
      lost_waiting_q  <= '0;
      freed_q         <= '0;
    end else begin
      batch_dropped_q <= batch_dropped;
      dropped_count_q <= (INDEX_W + 1)'($countones(batch_dropped_q));
      replace_lost_q  <= replace_lost;
      lost_waiting_q  <= lost_sum - LOST_W'(lost_out);
      freed_q         <= freed & ~written;
    end
  end

  // A completion frees its entry for the inserts of the next header cycle,
  // while STATUS counts it a cycle later.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      untracked_inc <= '0;
      lost_inc      <= '0;
      used_entries  <= '0;
      busy          <= 1'b0;
    end else begin
      untracked_inc <= 3'({1'b0, ins_unplaced[0]} + {1'b0, ins_unplaced[1]} +
                          {1'b0, ins_unplaced[2]} + {1'b0, ins_unplaced[3]});
      lost_inc      <= lost_out;
      used_entries  <= 8'($countones(in_use | freed_q));
      busy          <= batch_count_q != '0 || drain_valid_q || replace_count_q != '0 ||
                       replace_event_q != '0 || lost_sum != '0 || batch_dropped_q != '0 ||
                       dropped_count_q != '0 || closing_left_q != '0 ||
                       rdc_valid_q != '0 || ins_valid != '0 ||
                       refill_valid || refill_valid_q != '0;
    end
  end

endmodule
