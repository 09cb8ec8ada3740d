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
  input  logic                                  cls_early,
  input  logic                                  mark_valid,
  input  logic [ENTRY_W-1:0]                    mark_entry,
  input  logic [ITAG_COUNT-1:0]                 mark_set,
  input  logic                                  mark_late,
  input  logic [ITAG_W-1:0]                     mark_late_itag,
  input  logic                                  late_flush,
  input  logic                                  visit_valid,
  input  logic [7:0]                            visit_row,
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

  localparam int LOWER     = CAM_DEPTH / 2;
  localparam int INDEX_W   = $clog2(CAM_DEPTH);
  localparam int KEY_W     = REQ_ID_W + TAG_W;
  localparam int CANDIDATES = 4;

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
  content_t [CAM_DEPTH-1:0]             content_q;
  logic [CAM_DEPTH-1:0]                 valid_q;
  logic [CAM_DEPTH-1:0]                 suspect_q;
  logic [CAM_DEPTH-1:0]                 done_q;
  logic [CAM_DEPTH-1:0]                 report_q;
  logic [CAM_DEPTH-1:0]                 late_q;
  logic [CAM_DEPTH-1:0][ITAG_W-1:0]     report_itag_q;
  logic [CAM_DEPTH-1:0]                 unmapped_q;

  logic [CAM_DEPTH-1:0]                 occupied;

  assign occupied = valid_q | done_q | report_q;

  function automatic logic [ITAG_W-1:0] lowest_itag(input logic [ITAG_COUNT-1:0] vector);
    logic [ITAG_W-1:0] index;
    index = '0;
    for (int i = ITAG_COUNT - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = ITAG_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Read completions, aligned with the closes at R6
  // --------------------------------------------------------------------------
  logic [1:0][H2D_SLOTS-1:0]              rdc_valid_q;
  logic [1:0][H2D_SLOTS-1:0][KEY_W-1:0]   rdc_key_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rdc_valid_q <= '0;
    end else begin
      rdc_valid_q <= {rdc_valid_q[0], rdc_valid & rdc_last};
    end
  end

  always_ff @(posedge clk) begin
    rdc_key_q[1] <= rdc_key_q[0];
    for (int j = 0; j < H2D_SLOTS; j++) begin
      rdc_key_q[0][j] <= {rdc_requester[j], rdc_tag[j]};
    end
  end

  // --------------------------------------------------------------------------
  // Ways named by tracked reads
  // --------------------------------------------------------------------------
  // A fill must not take a way that a tracked read names, or the pass would
  // mark that read for the new page. Held entries still wait for a late
  // report on their way, so they count too.
  always_comb begin
    named_ways = '0;
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if ((valid_q[e] || done_q[e]) && !content_q[e].in_large &&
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

  // Large-table entries named by entries in use and by this cycle's inserts
  always_ff @(posedge clk) begin
    if (reset_q) begin
      large_named <= '0;
    end else begin
      large_named <= '0;
      for (int e = 0; e < CAM_DEPTH; e++) begin
        if (occupied[e] && content_q[e].in_large) begin
          large_named[content_q[e].entry[2:0]] <= 1'b1;
        end
      end
      for (int k = 0; k < D2H_SLOTS; k++) begin
        if (ins_valid[k] && ins_large[k]) begin
          large_named[ins_entry[k][2:0]] <= 1'b1;
        end
      end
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
  // Inserts: replacement and free entries
  // --------------------------------------------------------------------------
  logic [D2H_SLOTS-1:0][KEY_W-1:0]        ins_key;
  logic [D2H_SLOTS-1:0]                   ins_live;
  logic [D2H_SLOTS-1:0]                   ins_dropped;
  logic [D2H_SLOTS-1:0]                   ins_write;
  logic [D2H_SLOTS-1:0][CAM_DEPTH-1:0]    replace_hit;
  logic [CAM_DEPTH-1:0]                   replaced;
  logic [D2H_SLOTS-1:0]                   replace_event;
  content_t [D2H_SLOTS-1:0]               ins_content;

  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ins_key[k]           = {ins_requester[k], ins_tag[k]};
      ins_content[k].key   = ins_key[k];
      ins_content[k].in_large = ins_large[k];
      ins_content[k].entry = ins_entry[k];
      ins_content[k].mask  = (ins_pending_open[k] ? ins_itag_mask[k] : '0) |
                             (ins_large[k] ? '0 : seed_add);
    end
    // A read with the key of a later read in the same cycle is replaced at once.
    for (int k = 0; k < D2H_SLOTS; k++) begin
      ins_dropped[k] = 1'b0;
      for (int j = k + 1; j < D2H_SLOTS; j++) begin
        if (ins_valid[k] && ins_valid[j] && ins_key[k] == ins_key[j]) begin
          ins_dropped[k] = 1'b1;
        end
      end
      ins_live[k]  = ins_valid[k] && !ins_dropped[k];
      ins_write[k] = ins_live[k] && !ins_released[k];
    end
    replaced = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        replace_hit[k][e] = ins_live[k] && valid_q[e] && content_q[e].key == ins_key[k];
      end
      replaced         = replaced | replace_hit[k];
      replace_event[k] = ins_dropped[k] || replace_hit[k] != '0;
    end
  end

  // Four candidates: the lowest and highest free entry of each half. The
  // n-th inserting slot takes the n-th distinct candidate, taking the halves
  // in turn and starting with the one that had more free entries in the last
  // cycle. A half that fills up alone would leave only two places a cycle.
  logic                                  lower_first_q;
  logic [CANDIDATES-1:0][CAM_DEPTH-1:0]  candidate;
  logic [CANDIDATES-1:0]                 candidate_valid;
  logic [CANDIDATES-1:0][1:0]            candidate_rank;
  logic [D2H_SLOTS-1:0][1:0]             ins_rank;
  logic [D2H_SLOTS-1:0][CANDIDATES-1:0]  pick;
  logic [D2H_SLOTS-1:0]                  ins_placed;
  content_t [CANDIDATES-1:0]             candidate_content;
  logic [CANDIDATES-1:0]                 candidate_used;

  function automatic int candidate_order(input int c, input logic lower_first);
    case (c)
      0:       return lower_first ? 0 : 1;
      1:       return lower_first ? 2 : 3;
      2:       return lower_first ? 1 : 0;
      default: return lower_first ? 3 : 2;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    lower_first_q <= $countones(~occupied[LOWER-1:0]) >= $countones(~occupied[CAM_DEPTH-1:LOWER]);
  end

  always_comb begin
    candidate = '0;
    for (int e = LOWER - 1; e >= 0; e--) begin
      if (!occupied[e]) begin
        candidate[0] = '0;
        candidate[0][e] = 1'b1;
      end
    end
    for (int e = 0; e < LOWER; e++) begin
      if (!occupied[e]) begin
        candidate[1] = '0;
        candidate[1][e] = 1'b1;
      end
    end
    for (int e = CAM_DEPTH - 1; e >= LOWER; e--) begin
      if (!occupied[e]) begin
        candidate[2] = '0;
        candidate[2][e] = 1'b1;
      end
    end
    for (int e = LOWER; e < CAM_DEPTH; e++) begin
      if (!occupied[e]) begin
        candidate[3] = '0;
        candidate[3][e] = 1'b1;
      end
    end
    candidate_valid[0] = candidate[0] != '0;
    candidate_valid[1] = candidate[1] != '0 && candidate[1] != candidate[0];
    candidate_valid[2] = candidate[2] != '0;
    candidate_valid[3] = candidate[3] != '0 && candidate[3] != candidate[2];

    for (int c = 0; c < CANDIDATES; c++) begin
      logic [1:0] count;
      count = '0;
      for (int b = 0; b < CANDIDATES; b++) begin
        if (candidate_order(b, lower_first_q) < candidate_order(c, lower_first_q)) begin
          count = count + {1'b0, candidate_valid[b]};
        end
      end
      candidate_rank[c] = count;
    end
    for (int k = 0; k < D2H_SLOTS; k++) begin
      logic [1:0] count;
      count = '0;
      for (int b = 0; b < k; b++) begin
        count = count + {1'b0, ins_write[b]};
      end
      ins_rank[k] = count;
    end

    pick = '0;
    for (int k = 0; k < D2H_SLOTS; k++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        pick[k][c] = ins_write[k] && candidate_valid[c] && candidate_rank[c] == ins_rank[k];
      end
      ins_placed[k] = pick[k] != '0;
    end

    candidate_content = '0;
    candidate_used    = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int k = 0; k < D2H_SLOTS; k++) begin
        if (pick[k][c]) begin
          candidate_content[c] = ins_content[k];
          candidate_used[c]    = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frees, closes, marks and visits
  // --------------------------------------------------------------------------
  logic [CAM_DEPTH-1:0]                 freed;
  logic [CAM_DEPTH-1:0]                 released;
  logic [CAM_DEPTH-1:0]                 order_hit;
  logic [CAM_DEPTH-1:0]                 seed_hit;
  logic [CAM_DEPTH-1:0][ITAG_W-1:0]     order_itag;
  logic [CAM_DEPTH-1:0]                 late_hit;
  logic [CAM_DEPTH-1:0]                 mark_hit;
  logic [CAM_DEPTH-1:0][ITAG_COUNT-1:0] large_set;
  logic [CAM_DEPTH-1:0][ITAG_COUNT-1:0] seed_set;
  logic [CAM_DEPTH-1:0]                 visit_hit;
  logic [CAM_DEPTH-1:0]                 report_lost;

  logic [ITAG_W-1:0] closing_first;

  assign closing_first = lowest_itag(cls_itags);

  always_comb begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      logic [ITAG_COUNT-1:0] meet;
      freed[e] = 1'b0;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (rdc_valid_q[1][j] && valid_q[e] && content_q[e].key == rdc_key_q[1][j]) begin
          freed[e] = 1'b1;
        end
      end
      released[e]   = freed[e] || replaced[e];
      meet          = content_q[e].mask & cls_itags;
      order_hit[e]  = cls_valid && valid_q[e] && !freed[e] && meet != '0;
      order_itag[e] = lowest_itag(meet);
      seed_hit[e]   = cls_valid && valid_q[e] && !freed[e] && meet == '0 && unmapped_q[e];
      mark_hit[e]   = mark_valid && valid_q[e] && !content_q[e].in_large &&
                      content_q[e].entry == mark_entry;
      late_hit[e]   = mark_late && (suspect_q[e] || done_q[e]) && !content_q[e].in_large &&
                      (late_flush ? !(report_q[e] && late_q[e]) :
                                    mark_valid && content_q[e].entry == mark_entry);
      large_set[e]  = '0;
      for (int j = 0; j < H2D_SLOTS; j++) begin
        if (lmark_valid[j] && valid_q[e] && content_q[e].in_large &&
            lmark_entries[j][content_q[e].entry[2:0]]) begin
          large_set[e] = large_set[e] | lmark_set[j];
        end
      end
      seed_set[e]   = (valid_q[e] && !content_q[e].in_large) ? seed_add : '0;
      visit_hit[e]  = visit_valid && !content_q[e].in_large &&
                      content_q[e].entry[ENTRY_W-1:1] == visit_row;
      report_lost[e] = report_q[e] && (order_hit[e] || seed_hit[e] || late_hit[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Report drain, one record a cycle
  // --------------------------------------------------------------------------
  // Both sources share one entry select and one record register. An order
  // record goes first, and a late one takes the cycles that it leaves.
  logic [CAM_DEPTH-1:0]  order_ready;
  logic [CAM_DEPTH-1:0]  late_ready;
  logic [CAM_DEPTH-1:0]  drain_ready;
  logic [INDEX_W-1:0]    drain_index;
  logic                  order_send;
  logic                  late_send;
  logic [EVENT_W-1:0]    drain_record_q;

  assign order_ready = report_q & ~late_q;
  assign late_ready  = report_q & late_q;
  assign order_send  = order_free && order_ready != '0;
  assign late_send   = !order_send && late_free && late_ready != '0;
  assign drain_ready = order_send ? order_ready : late_ready;

  always_comb begin
    drain_index = '0;
    for (int e = CAM_DEPTH - 1; e >= 0; e--) begin
      if (drain_ready[e]) begin
        drain_index = INDEX_W'(e);
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (reset_q) begin
      order_valid <= 1'b0;
      late_valid  <= 1'b0;
    end else begin
      order_valid <= order_send;
      late_valid  <= late_send;
    end
  end

  always_ff @(posedge clk) begin
    drain_record_q <= order_event(late_send, unmapped_q[drain_index],
                                  report_itag_q[drain_index],
                                  content_q[drain_index].key, content_q[drain_index].entry);
  end

  assign order_record = drain_record_q;
  assign late_record  = drain_record_q;

  // replaced reads, lowest slot first
  logic [REQ_ID_W-1:0]     replace_requester;
  logic [TAG_W-1:0]        replace_tag;
  logic                    replace_any;

  always_comb begin
    replace_any       = replace_event != '0;
    replace_requester = '0;
    replace_tag       = '0;
    for (int k = D2H_SLOTS - 1; k >= 0; k--) begin
      if (replace_event[k]) begin
        replace_requester = ins_requester[k];
        replace_tag       = ins_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      replace_valid <= 1'b0;
    end else begin
      replace_valid <= replace_any && replace_free;
    end
  end

  always_ff @(posedge clk) begin
    replace_record        <= '0;
    replace_record[63:60] <= E_CAM_REPLACED;
    replace_record[52:37] <= replace_requester;
    replace_record[36:27] <= replace_tag;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [CAM_DEPTH-1:0] order_taken;
  logic [CAM_DEPTH-1:0] late_taken;

  always_comb begin
    order_taken = '0;
    late_taken  = '0;
    if (order_send) begin
      order_taken[drain_index] = 1'b1;
    end
    if (late_send) begin
      late_taken[drain_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_q   <= '0;
      suspect_q <= '0;
      done_q    <= '0;
      report_q  <= '0;
    end else begin
      for (int e = 0; e < CAM_DEPTH; e++) begin
        logic written;
        written = 1'b0;
        for (int c = 0; c < CANDIDATES; c++) begin
          if (candidate_used[c] && candidate[c][e]) begin
            written = 1'b1;
          end
        end

        // A suspect read that completes stays as done until the pass has
        // looked at its row, so that a late violation can still be reported.
        if (released[e]) begin
          valid_q[e] <= 1'b0;
          if (suspect_q[e]) begin
            done_q[e] <= 1'b1;
          end
        end
        // Once no closed invalidation is left unfinished, no late report can
        // follow, so every held read is let go.
        if (visit_hit[e] || settle) begin
          suspect_q[e] <= 1'b0;
          done_q[e]    <= 1'b0;
        end
        // A read that carried a closing ITag has had its report.
        if (cls_valid && cls_early && valid_q[e] && !freed[e] && !content_q[e].in_large &&
            !order_hit[e] && !seed_hit[e]) begin
          suspect_q[e] <= 1'b1;
        end
        if (order_taken[e] || late_taken[e]) begin
          report_q[e] <= 1'b0;
        end
        if ((order_hit[e] || seed_hit[e] || late_hit[e]) && !report_q[e]) begin
          report_q[e] <= 1'b1;
        end
        if (written) begin
          valid_q[e]   <= 1'b1;
          suspect_q[e] <= 1'b0;
          done_q[e]    <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (candidate_used[0] && candidate[0][e] || candidate_used[1] && candidate[1][e] ||
          candidate_used[2] && candidate[2][e] || candidate_used[3] && candidate[3][e]) begin
        unmapped_q[e] <= 1'b0;
      end else if (seed_arm_q && occupied[e]) begin
        unmapped_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM_DEPTH; e++) begin
      if (!report_q[e]) begin
        if (order_hit[e]) begin
          late_q[e]        <= 1'b0;
          report_itag_q[e] <= order_itag[e];
        end else if (seed_hit[e]) begin
          late_q[e]        <= 1'b0;
          report_itag_q[e] <= closing_first;
        end else if (late_hit[e]) begin
          late_q[e]        <= 1'b1;
          report_itag_q[e] <= mark_late_itag;
        end
      end

      if (e < LOWER) begin
        if (candidate_used[0] && candidate[0][e]) begin
          content_q[e] <= candidate_content[0];
        end else if (candidate_used[1] && candidate[1][e]) begin
          content_q[e] <= candidate_content[1];
        end else begin
          content_q[e].mask <= (content_q[e].mask & ~(cls_valid ? cls_itags : '0)) |
                               (mark_hit[e] ? mark_set : '0) | large_set[e] | seed_set[e];
        end
      end else begin
        if (candidate_used[2] && candidate[2][e]) begin
          content_q[e] <= candidate_content[2];
        end else if (candidate_used[3] && candidate[3][e]) begin
          content_q[e] <= candidate_content[3];
        end else begin
          content_q[e].mask <= (content_q[e].mask & ~(cls_valid ? cls_itags : '0)) |
                               (mark_hit[e] ? mark_set : '0) | large_set[e] | seed_set[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts and activity
  // --------------------------------------------------------------------------
  logic [D2H_SLOTS-1:0] ins_unplaced;
  logic [INDEX_W:0]     report_lost_count;
  logic [INDEX_W+1:0]   lost_total;
  logic [CAM_DEPTH-1:0] report_lost_q;
  logic [D2H_SLOTS-1:0] replace_event_q;
  logic                 replace_sent_q;
  logic [2:0]           replace_lost;

  assign ins_unplaced = (ins_write & ~ins_placed) | ins_released;

  // The losses are counted a cycle late to keep the sum off the compare path.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      report_lost_q   <= '0;
      replace_event_q <= '0;
      replace_sent_q  <= 1'b0;
    end else begin
      report_lost_q   <= report_lost;
      replace_event_q <= replace_event;
      replace_sent_q  <= replace_any && replace_free;
    end
  end

  always_comb begin
    report_lost_count = '0;
    for (int e = 0; e < CAM_DEPTH; e++) begin
      report_lost_count = report_lost_count + {{INDEX_W{1'b0}}, report_lost_q[e]};
    end
    replace_lost = 3'($countones(replace_event_q)) - {2'b00, replace_sent_q};
    lost_total   = {1'b0, report_lost_count} + (INDEX_W + 2)'(replace_lost);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      untracked_inc <= '0;
      lost_inc      <= '0;
      used_entries  <= '0;
      busy          <= 1'b0;
    end else begin
      untracked_inc <= 3'({1'b0, ins_unplaced[0]} + {1'b0, ins_unplaced[1]} +
                          {1'b0, ins_unplaced[2]} + {1'b0, ins_unplaced[3]});
      lost_inc      <= (lost_total > 7) ? 3'd7 : 3'(lost_total);
      used_entries  <= 8'($countones(occupied));
      busy          <= report_q != '0 || rdc_valid_q != '0 || ins_valid != '0 ||
                       order_valid || late_valid || replace_valid ||
                       refill_valid || refill_valid_q != '0;
    end
  end

endmodule
