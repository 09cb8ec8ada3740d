// ============================================================================
// mirror_lookup.sv : one slot's replica lookup and state resolve
// ============================================================================

module mirror_lookup
  import ats_pkg::*;
#(
  parameter int CANDIDATES = 5
)(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // R1 read request, also taken by the replica
  input  logic                                      rd_en,
  input  logic [SET_W-1:0]                          rd_set,
  output logic                                      active,

  // R2 replica data and header fields
  input  logic [63:0]                               rdata_a,
  input  logic [63:0]                               rdata_b,
  input  logic [MTAG_W-1:0]                         r2_mtag,
  input  logic                                      r2_is_write,
  output logic [SET_W-1:0]                          lookup_set,
  output logic                                      look_valid,
  output logic [SET_W-1:0]                          look_set,
  input  logic                                      evicted,
  input  logic [2**WAY_W-1:0]                       shared_ways,

  // R2 fill probe, on a cycle without a lookup
  input  logic [MTAG_W-1:0]                         probe_tag,
  output logic [2**WAY_W-1:0]                       probe_equal,
  output logic [2**WAY_W-1:0][STATE_W-1:0]          probe_state,
  output logic [2**WAY_W-1:0][MTAG_W-1:0]           probe_tags,

  // R2 writes not yet in the replica, oldest first
  input  logic [1:0][CANDIDATES-1:0]                queue_valid,
  input  logic [1:0][CANDIDATES-1:0][SET_W-1:0]     queue_set,
  input  logic [1:0][CANDIDATES-1:0]                queue_lane,
  input  logic [1:0][CANDIDATES-1:0]                queue_full,
  input  logic [1:0][CANDIDATES-1:0][MTAG_W:0]      queue_data,

  // R3 large table entries of the page, and R4 entries written lately
  input  logic [LARGE_ENTRIES-1:0]                  large_live,
  input  logic [LARGE_ENTRIES-1:0]                  large_stale,
  input  logic [LARGE_ENTRIES-1:0][INV_NUMBER_W-1:0] large_number,
  input  logic [LARGE_ENTRIES-1:0]                  large_pending,
  input  logic [LARGE_ENTRIES-1:0]                  large_closed,
  input  logic [LARGE_ENTRIES-1:0]                  large_shared,
  input  logic [LARGE_ENTRIES-1:0]                  large_write,
  input  logic [LARGE_ENTRIES-1:0]                  large_recent,

  // R3 closed numbers and pass window
  input  logic [INV_NUMBERS-1:0]                    closed,
  input  logic [INV_NUMBERS-1:0]                    closed_lower,
  input  logic                                      ahead_valid,
  input  logic [7:0]                                pass_row,
  input  logic [7:0]                                start_row,

  // R4 result
  output logic                                      lk_valid,
  output verdict_t                                  lk_code,
  output logic [ENTRY_W-1:0]                        lk_entry,
  output logic                                      lk_large,
  output logic                                      lk_pending_open,
  output logic                                      lk_multiple,
  output logic [INV_NUMBER_W-1:0]                   lk_number,
  output logic [LARGE_ENTRIES-1:0]                  lk_large_named
);

  localparam int WAYS = 2**WAY_W;

  // --------------------------------------------------------------------------
  // R2 read address copy
  // --------------------------------------------------------------------------
  logic               r2_active;
  logic [SET_W-1:0]   r2_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_active <= 1'b0;
    end else begin
      r2_active <= rd_en;
    end
  end

  // A second copy of the set addresses the evicted and shared flags, to keep
  // their 128-way selects off the forwarding compare
  logic [SET_W-1:0] r2_evicted_set;

  always_ff @(posedge clk) begin
    r2_set         <= rd_set;
    r2_evicted_set <= rd_set;
  end

  assign lookup_set = r2_evicted_set;
  assign active     = r2_active;

  // A replica that no lookup reads in a cycle reads the set of a fill, and
  // its tags are compared with the fill's tag instead
  logic [MTAG_W-1:0] compare_tag;

  assign compare_tag = r2_active ? r2_mtag : probe_tag;

  // --------------------------------------------------------------------------
  // Write forwarding and tag compare
  // --------------------------------------------------------------------------
  // A queued fill replaces tag, permission and state of its way and makes it
  // valid, a queued state write changes only the state. The newest matching
  // candidate wins. A fill holds {tag, write} and a state write the state.
  logic [1:0][CANDIDATES-1:0]         candidate_equal;
  logic [WAYS-1:0]                    way_live;
  logic [WAYS-1:0]                    way_stale;
  logic [WAYS-1:0][STATE_W-1:0]       way_state;
  logic [WAYS-1:0]                    way_write;

  // Each queued tag is compared beside the set match rather than after the
  // candidate select, which keeps the select off the compare
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        candidate_equal[h][j] = queue_data[h][j][MTAG_W:1] == compare_tag;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [31:0]        stored;
        logic               any_hit;
        logic               full_hit;
        logic [STATE_W-1:0] forward_state;
        logic               forward_equal;
        logic               forward_write;
        logic [MTAG_W-1:0]  forward_tag;
        logic [STATE_W-1:0] state;
        logic               tag_equal;
        logic               write;
        int                 way;

        way    = 2 * h + lane;
        stored = (h == 0) ? rdata_a[32*lane +: 32] : rdata_b[32*lane +: 32];

        any_hit       = 1'b0;
        full_hit      = 1'b0;
        forward_state = '0;
        forward_equal = 1'b0;
        forward_write = 1'b0;
        forward_tag   = '0;
        for (int j = 0; j < CANDIDATES; j++) begin
          if (queue_valid[h][j] && queue_set[h][j] == r2_set && queue_lane[h][j] == lane[0]) begin
            any_hit = 1'b1;
            if (queue_full[h][j]) begin
              full_hit      = 1'b1;
              forward_state = S_VALID;
              forward_equal = candidate_equal[h][j];
              forward_write = queue_data[h][j][0];
              forward_tag   = queue_data[h][j][MTAG_W:1];
            end else begin
              forward_state = queue_data[h][j][STATE_W-1:0];
            end
          end
        end

        state     = any_hit ? forward_state : stored[STATE_W-1:0];
        tag_equal = full_hit ? forward_equal : stored[31:7] == compare_tag;
        write     = full_hit ? forward_write : stored[6];

        way_state[way]   = state;
        way_write[way]   = write;
        way_stale[way]   = tag_equal && state == S_STALE;
        way_live[way]    = tag_equal && state != S_STALE && state != S_INVALID;
        probe_equal[way] = tag_equal;
        probe_tags[way]  = full_hit ? forward_tag : stored[31:7];
      end
    end
  end

  assign probe_state = way_state;

  // --------------------------------------------------------------------------
  // R3 registers
  // --------------------------------------------------------------------------
  logic                               r3_active;
  logic [SET_W-1:0]                   r3_set;
  logic                               r3_is_write;
  logic                               r3_evicted;
  logic [WAYS-1:0]                    r3_shared;
  logic [WAYS-1:0]                    r3_live;
  logic [WAYS-1:0]                    r3_stale;
  logic [WAYS-1:0][STATE_W-1:0]       r3_state;
  logic [WAYS-1:0]                    r3_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_active <= 1'b0;
    end else begin
      r3_active <= r2_active;
    end
  end

  always_ff @(posedge clk) begin
    r3_set          <= r2_set;
    r3_is_write     <= r2_is_write;
    r3_evicted      <= evicted;
    r3_shared       <= shared_ways;
    r3_live         <= way_live;
    r3_stale        <= way_stale;
    r3_state        <= way_state;
    r3_write        <= way_write;
  end

  assign look_valid = r3_active;
  assign look_set   = r3_set;

  // --------------------------------------------------------------------------
  // Closed numbers
  // --------------------------------------------------------------------------
  // The set is indexed by the state code, so pending n (code n + 3) needs no
  // subtraction.
  logic [2**STATE_W-1:0] closed_by_state;

  assign closed_by_state = {closed, 3'b000};

  // --------------------------------------------------------------------------
  // Pass window
  // --------------------------------------------------------------------------
  // A row is ahead when it lies from pass_row up to but excluding start_row,
  // going round, and every row is ahead when the two are equal. Both rows of
  // the set are checked before the hit way is known, and with compares only,
  // to keep the engine's row registers off a subtractor.
  logic       window_wraps;
  logic       window_full;
  logic [1:0] row_ahead;

  assign window_wraps = start_row < pass_row;
  assign window_full  = start_row == pass_row;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0] row;
      logic       after_pass;
      logic       before_start;
      row             = {r3_set, half[0]};
      after_pass      = row >= pass_row;
      before_start    = row < start_row;
      row_ahead[half] = ahead_valid && (window_full
                                        || (window_wraps ? after_pass || before_start
                                                         : after_pass && before_start));
    end
  end

  // --------------------------------------------------------------------------
  // Verdict of each live way
  // --------------------------------------------------------------------------
  // Each live way of the page is judged alone, and the lookup takes the best
  // verdict. The classes are one-hot per way, so the best of four is a few
  // ORs instead of a compare of codes.
  logic [WAYS-1:0] way_pending;
  logic [WAYS-1:0] way_open;
  logic [WAYS-1:0] way_pass;
  logic [WAYS-1:0] way_unresolved;
  logic [WAYS-1:0] way_denied;
  logic [WAYS-1:0] way_closed;
  logic            multiple;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic shared_pending;
      logic ahead;
      way_pending[w]    = r3_state[w] >= S_PENDING;
      way_closed[w]     = r3_live[w] && way_pending[w] && closed_by_state[r3_state[w]];
      way_open[w]       = r3_live[w] && !way_closed[w];
      shared_pending    = way_pending[w] && r3_shared[w];
      ahead             = row_ahead[w / 2];
      way_denied[w]     = way_open[w] && r3_is_write && !r3_write[w];
      way_unresolved[w] = way_open[w] && !way_denied[w] && (shared_pending || ahead);
      way_pass[w]       = way_open[w] && !way_denied[w] && !shared_pending && !ahead;
    end
    multiple = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      for (int v = w + 1; v < WAYS; v++) begin
        multiple = multiple || (way_open[w] && way_open[v]);
      end
    end
  end

  // best class, then its lowest way
  logic               main_live;
  logic               main_stale;
  logic [WAYS-1:0]    best_ways;
  logic [WAY_W-1:0]   live_way;

  always_comb begin
    main_live  = |r3_live;
    main_stale = |r3_stale;
    if (way_pass != '0) begin
      best_ways = way_pass;
    end else if (way_unresolved != '0) begin
      best_ways = way_unresolved;
    end else if (way_denied != '0) begin
      best_ways = way_denied;
    end else begin
      best_ways = way_closed;
    end
    live_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (best_ways[w]) begin
        live_way = WAY_W'(w);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict of each large-table entry
  // --------------------------------------------------------------------------
  // Every entry that holds the page is judged alone, in parallel, as a way
  // is. The table registers whether an entry's number is closed by this
  // cycle, so only the closes of lower slots in this cycle are looked up here.
  // The number of the entered entry is taken by a one-hot select, to keep an
  // encoder and a subtractor off the path from those closes.
  localparam int LARGE_W = $clog2(LARGE_ENTRIES);

  logic [2**INV_NUMBER_W-1:0]  lower_by_number;
  logic [LARGE_ENTRIES-1:0]    large_open;
  logic [LARGE_ENTRIES-1:0]    large_pass;
  logic [LARGE_ENTRIES-1:0]    large_unresolved;
  logic [LARGE_ENTRIES-1:0]    large_denied;
  logic [LARGE_ENTRIES-1:0]    large_dead;
  logic [LARGE_ENTRIES-1:0]    large_first;
  logic [LARGE_W-1:0]          large_index;
  logic [INV_NUMBER_W-1:0]     large_pick;
  logic                        large_pick_pending;

  assign lower_by_number = (2**INV_NUMBER_W)'(closed_lower);

  always_comb begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      logic closed_now;
      closed_now          = large_pending[e] && (large_closed[e] || lower_by_number[large_number[e]]);
      large_open[e]       = large_live[e] && !closed_now;
      large_dead[e]       = large_stale[e] || (large_live[e] && closed_now);
      large_denied[e]     = large_open[e] && r3_is_write && !large_write[e];
      large_unresolved[e] = large_open[e] && !large_denied[e] && large_shared[e];
      large_pass[e]       = large_open[e] && !large_denied[e] && !large_shared[e];
    end
    large_index = '0;
    for (int e = LARGE_ENTRIES - 1; e >= 0; e--) begin
      if (large_pass[e]) begin
        large_index = LARGE_W'(e);
      end
    end
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      logic lower_pass;
      lower_pass = 1'b0;
      for (int f = 0; f < e; f++) begin
        lower_pass = lower_pass || large_pass[f];
      end
      large_first[e] = large_pass[e] && !lower_pass;
    end
    large_pick         = '0;
    large_pick_pending = 1'b0;
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      large_pick         = large_pick | (large_first[e] ? large_number[e] : '0);
      large_pick_pending = large_pick_pending || (large_first[e] && large_pending[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict of the lookup
  // --------------------------------------------------------------------------
  // The best class over all hits gives the code. A read that passes is
  // entered on its lowest passing way, else on its lowest passing entry.
  logic                 any_pass;
  logic                 any_unresolved;
  logic                 any_denied;
  logic                 any_stale;
  verdict_t             code;
  logic [ENTRY_W-1:0]   entry;
  logic                 hit_large;
  logic                 pending_open;
  logic [STATE_W-1:0]   live_state;

  assign any_pass       = way_pass != '0 || large_pass != '0;
  assign any_unresolved = way_unresolved != '0 || large_unresolved != '0;
  assign any_denied     = way_denied != '0 || large_denied != '0;
  assign any_stale      = way_closed != '0 || main_stale || large_dead != '0;

  always_comb begin
    if (!r3_active || any_pass) begin
      code = V_PASS;
    end else if (any_unresolved) begin
      code = V_UNRESOLVED;
    end else if (any_denied) begin
      code = V_NO_PERMISSION;
    end else if (any_stale) begin
      code = V_STALE;
    end else if (r3_evicted) begin
      code = V_UNTRACKED;
    end else begin
      code = V_NOT_TRANSLATED;
    end
  end

  always_comb begin
    hit_large = r3_active && way_pass == '0 && large_pass != '0;
    live_state = r3_state[live_way];
    if (hit_large) begin
      entry        = ENTRY_W'(large_index);
      pending_open = large_pick_pending;
    end else begin
      entry        = {r3_set, live_way};
      pending_open = r3_active && way_pass != '0 && way_pending[live_way];
    end
  end

  // --------------------------------------------------------------------------
  // R4 registers
  // --------------------------------------------------------------------------
  logic                     multiple_q;
  logic [LARGE_ENTRIES-1:0] large_named_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid        <= 1'b0;
      lk_code         <= V_PASS;
      lk_pending_open <= 1'b0;
      lk_large        <= 1'b0;
      multiple_q      <= 1'b0;
      large_named_q   <= '0;
    end else begin
      lk_valid        <= r3_active;
      lk_code         <= code;
      lk_pending_open <= pending_open;
      lk_large        <= hit_large;
      multiple_q      <= r3_active && main_live && multiple;
      large_named_q   <= (hit_large && !r3_is_write && !(main_live && multiple))
                         ? LARGE_ENTRIES'(1) << large_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    lk_entry  <= entry;
    lk_number <= hit_large ? large_pick : INV_NUMBER_W'(live_state - S_PENDING);
  end

  // A read whose large entry was rewritten in its search cycle or the next
  // one would name another translation, so it is counted as untracked
  // instead of entered.
  logic refilled;

  assign refilled       = (large_named_q & large_recent) != '0;
  assign lk_multiple    = multiple_q || refilled;
  assign lk_large_named = large_named_q & ~large_recent;

endmodule
