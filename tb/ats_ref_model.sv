// ============================================================================
// ats_ref_model.sv : reference model of verdicts and event records
// ============================================================================

package ats_ref_pkg;
  import ats_pkg::*;

  // --------------------------------------------------------------------------
  // Outcome masks and settling times
  // --------------------------------------------------------------------------
  // Bit k of a verdict mask allows verdict code k, bit ABSENT allows no verdict.
  localparam int ABSENT = 16;
  typedef logic [16:0] verdict_mask_t;

  // A translated request this many cycles after its translation completion sees the fill,
  // when the mirror holds no earlier fill.
  localparam int FILL_SETTLE    = 19;
  // A fill queued behind another is seen this long after the one ahead of
  // it, longer by FILL_PER_KILL for every other way that one makes invalid,
  // and by FILL_HOLD when its own tag is already in its set.
  localparam int FILL_QUEUED    = 9;
  localparam int FILL_PER_KILL  = 6;
  localparam int FILL_HOLD      = 12;
  // The traffic spaces its fills this far apart.
  localparam int FILL_SPACING   = 8;
  // Every covered translation is marked within 1,024 cycles of the request.
  localparam int MARK_BOUND     = 1024 + 8;
  // The first header accepted after a core reset or a seed write.
  localparam int CLEAR_DONE     = CLEAR_CYCLES + 2;
  localparam int CAM_MIN        = 24;
  localparam int CAM_MAX        = 48;
  // A pass takes at least two cycles a row, so a range is surely still
  // marking this long after its request.
  localparam int MARK_MIN       = 512;
  // E_VIOLATION records wait in a queue of 16 in front of the event FIFO,
  // which passes one on a cycle while the FIFO has more than four entries
  // free, that is while it holds fewer than 124.
  localparam int FRONT_QUEUE    = 16;
  localparam int FIFO_OPEN      = 124;
  // The write side sees a record taken at the port up to TAKEN_LAG cycles
  // late. A header's records reach the queue after its verdict, by when up
  // to TAKEN_AHEAD more records may have been taken, which the model counts
  // as slack while the FIFO may be full.
  localparam int TAKEN_LAG      = 8;
  localparam int TAKEN_AHEAD    = 3;
  // E_LOST and E_UNTRACKED records are known only when they arrive, so the
  // FIFO is taken to hold this many of them besides.
  localparam int COUNT_HELD     = 2;
  // The E_LOST record of a drop takes the FIFO's turn in one of the next
  // two cycles, so the fullest queue gives up both.
  localparam int LOST_LAG       = 2;
  // A freed checker entry stays in use until its E_ORDER records have left,
  // which the model follows for at most this many cycles.
  localparam int ORDER_LINGER   = 1024;
  // Every configuration packet is answered while the sender keeps to these
  // bounds: packets in any window of cycles, and answers not yet delivered.
  localparam int ANSWER_WINDOW  = 24;
  localparam int ANSWER_BURST   = 12;
  localparam int ANSWERS_HELD   = 21;
  // The count of freed numbers that a tracker entry keeps is 12 bits wide.
  localparam int FREED_SPAN     = 4096;

  function automatic verdict_mask_t only(verdict_t code);
    verdict_mask_t mask = '0;
    mask[code] = 1'b1;
    return mask;
  endfunction

  function automatic verdict_mask_t with_code(verdict_mask_t mask, verdict_t code);
    mask[code] = 1'b1;
    return mask;
  endfunction

  function automatic bit makes_record(verdict_t code, bit report_pass);
    case (code)
      V_PASS:                          return report_pass;
      V_OTHER, V_CONFIG, V_UNTRACKED:  return 1'b0;
      default:                         return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Mirror hash
  // --------------------------------------------------------------------------
  function automatic logic [6:0] fold7(logic [34:0] value);
    logic [6:0] folded = '0;
    for (int i = 0; i < 5; i++)
      folded ^= value[7*i +: 7];
    return folded;
  endfunction

  function automatic logic [6:0] mirror_set(logic [31:0] page, logic [31:0] seed);
    return page[6:0] ^ fold7({10'd0, page[31:7]}) ^ fold7({3'd0, seed});
  endfunction

  // Page with the given tag whose hashed set is the one asked for.
  function automatic logic [31:0] page_in_set(logic [24:0] tag, logic [6:0] set, logic [31:0] seed);
    logic [6:0] low;
    low = set ^ fold7({10'd0, tag}) ^ fold7({3'd0, seed});
    return {tag, low};
  endfunction

  // Pages left free by an S range, PCIe encoding (lowest zero bit above bit 12).
  function automatic logic [35:0] size_mask(logic [35:0] page, bit size);
    logic [35:0] mask = '0;
    if (!size)
      return '0;
    for (int i = 0; i < 36; i++) begin
      mask[i] = 1'b1;
      if (!page[i])
        return mask;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Header builders
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] tlp;
    logic [15:0]  meta;
  } header_t;

  localparam logic [15:0] DEVICE_ID = 16'h0100;

  function automatic header_t hdr_blank();
    header_t h = '0;
    return h;
  endfunction

  function automatic header_t hdr_trans_req(logic [9:0] tag, logic [35:0] upage,
                                            bit pasid_valid = 0, logic [19:0] pasid = '0,
                                            bit no_write = 0, logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = FT_MRD64;
    h.tlp[9:8]    = AT_TRANSLATION;
    h.tlp[19:10]  = tag;
    h.tlp[35:20]  = requester;
    h.tlp[45:36]  = 10'd2;
    h.tlp[46]     = pasid_valid;
    h.tlp[66:47]  = pasid;
    h.tlp[67]     = no_write;
    h.tlp[127:76] = {16'd0, upage};
    return h;
  endfunction

  function automatic header_t hdr_trans_cpl(logic [9:0] tag, logic [31:0] tpage,
                                            bit size = 0, bit read = 1, bit write = 1,
                                            logic [2:0] status = 3'd0, logic [11:0] byte_count = 12'd8,
                                            logic [9:0] dwords = 10'd2,
                                            logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = (status == 0) ? FT_CPLD : FT_CPL;
    h.tlp[19:10]  = tag;
    h.tlp[35:20]  = requester;
    h.tlp[58:47]  = byte_count;
    h.tlp[61:59]  = status;
    h.tlp[62]     = size;
    h.tlp[63]     = read;
    h.tlp[64]     = write;
    h.tlp[127:76] = {20'd0, tpage};
    h.meta[11:2]  = (status == 0) ? dwords : 10'd0;
    return h;
  endfunction

  function automatic header_t hdr_translated(bit is_write, logic [9:0] tag, logic [51:0] tpage,
                                             logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = is_write ? FT_MWR64 : FT_MRD64;
    h.tlp[9:8]    = AT_TRANSLATED;
    h.tlp[19:10]  = tag;
    h.tlp[35:20]  = requester;
    h.tlp[45:36]  = 10'd16;
    h.tlp[127:76] = tpage;
    return h;
  endfunction

  function automatic header_t hdr_read_cpl(logic [9:0] tag, logic [11:0] byte_count = 12'd64,
                                           logic [9:0] dwords = 10'd16,
                                           logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = FT_CPLD;
    h.tlp[19:10]  = tag;
    h.tlp[35:20]  = requester;
    h.tlp[58:47]  = byte_count;
    h.meta[11:2]  = dwords;
    return h;
  endfunction

  function automatic header_t hdr_inv_req(logic [4:0] itag, logic [35:0] upage, bit size = 0,
                                          bit pasid_valid = 0, logic [19:0] pasid = '0,
                                          bit all_pasids = 0, logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = FT_MSGD_ID;
    h.tlp[35:20]  = requester;
    h.tlp[43:36]  = MC_INV_REQUEST;
    h.tlp[46]     = pasid_valid;
    h.tlp[66:47]  = pasid;
    h.tlp[71:67]  = itag;
    h.tlp[72]     = size;
    h.tlp[73]     = all_pasids;
    h.tlp[127:76] = {16'd0, upage};
    return h;
  endfunction

  function automatic header_t hdr_inv_cpl(logic [31:0] itags, logic [2:0] count = 3'd1,
                                          logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]     = FT_MSG_ID;
    h.tlp[35:20]   = requester;
    h.tlp[43:36]   = MC_INV_COMPLETE;
    h.tlp[107:76]  = itags;
    h.tlp[110:108] = count;
    return h;
  endfunction

  function automatic header_t hdr_page_req(logic [8:0] index, logic [35:0] upage, bit last = 1,
                                           logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = FT_MSG_RC;
    h.tlp[18:10]  = index;
    h.tlp[35:20]  = requester;
    h.tlp[43:36]  = MC_PAGE_REQUEST;
    h.tlp[67]     = last;
    h.tlp[68]     = 1'b1;
    h.tlp[127:76] = {16'd0, upage};
    return h;
  endfunction

  function automatic header_t hdr_prg_resp(logic [8:0] index, logic [3:0] response = 4'd0,
                                           logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = FT_MSG_ID;
    h.tlp[18:10]  = index;
    h.tlp[35:20]  = requester;
    h.tlp[43:36]  = MC_PRG_RESPONSE;
    h.tlp[70:67]  = response;
    return h;
  endfunction

  function automatic header_t hdr_untranslated(bit is_write, logic [9:0] tag, logic [51:0] page,
                                               logic [15:0] requester = DEVICE_ID);
    header_t h = '0;
    h.tlp[7:0]    = is_write ? FT_MWR64 : FT_MRD64;
    h.tlp[9:8]    = AT_UNTRANSLATED;
    h.tlp[19:10]  = tag;
    h.tlp[35:20]  = requester;
    h.tlp[45:36]  = 10'd16;
    h.tlp[127:76] = page;
    return h;
  endfunction

  function automatic header_t hdr_config(logic [7:0] register, bit write, logic [7:0] sequence_number,
                                         logic [31:0] data = '0);
    header_t h = '0;
    h.tlp[7:0]   = register;
    h.tlp[8]     = write;
    h.tlp[23:16] = sequence_number;
    h.tlp[63:32] = data;
    h.meta[M_CONFIG] = 1'b1;
    return h;
  endfunction
  // --------------------------------------------------------------------------
  // Expected event records
  // --------------------------------------------------------------------------
  typedef struct {
    logic [63:0] value;
    logic [63:0] care;
    bit          optional;      // may never be made
    bit          matched;
    bit          dropped;       // never delivered, counted as lost
    bit          at_risk;       // delivered, or counted as lost
    bit          pass_reports;  // made for a PASS verdict too
    int          source;
    longint      cycle;
  } expected_event_t;

  localparam int SOURCE_ORDER    = 4;
  localparam int SOURCE_REPLACED = 6;
  localparam int SOURCE_CONFIG   = 7;

  function automatic logic [63:0] violation_record(int slot, verdict_t code, logic [127:0] tlp);
    logic [63:0] record = '0;
    record[63:60] = E_VIOLATION;
    record[59:57] = slot[2:0];
    record[56:53] = code;
    record[52:37] = tlp[35:20];
    record[36:27] = tlp[19:10];
    record[26:0]  = tlp[102:76];
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // Model state records
  // --------------------------------------------------------------------------
  typedef struct {
    bit          used;
    bit          uncertain;      // the fill may have been refused
    bit          disputed;       // judged two ways by the rules, so any outcome is taken
    bit          maybe_gone;     // stale, and perhaps already replaced by a fill
    bit          learnable;      // the verdict of a read tells whether the fill was taken
    logic [24:0] mtag;
    logic [31:0] tpage;
    bit          write;
    logic [35:0] upage;
    logic [19:0] pasid;
    bit          pasid_valid;
    longint      fill_cycle;
    int          inv;            // first covering invalidation, -1 none
    int          shared_inv;     // a second open invalidation that covers it, -1 none
  } way_t;

  typedef struct {
    bit          used;
    bit          uncertain;      // the fill may have been dropped
    bit          disputed;
    logic [31:0] tbase;
    logic [35:0] mask;
    logic [35:0] ubase;
    logic [19:0] pasid;
    bit          pasid_valid;
    bit          write;
    longint      fill_cycle;
    int          inv;
    int          shared_inv;     // a second open invalidation that covers it, -1 none
  } large_t;

  typedef struct {
    logic [4:0]  itag;
    bit          numbered;       // holds an invalidation number
    bit          number_unsure;  // may have found none free
    logic [35:0] ubase;
    logic [35:0] mask;
    logic [19:0] pasid;
    bit          pasid_valid;
    bit          all_pasids;
    longint      arrival;
    bit          closed;
    longint      close_cycle;
    longint      cleared_at;     // HASH_SEED write that freed the number, -1 none
    int          completions;    // invalidation completions seen for the ITag
    int          completions_due;
  } inv_t;

  typedef struct {
    logic [15:0] requester;
    logic [9:0]  tag;
    logic [8:0]  entry;
    bit          entry_known;
    int          set;            // replica hit, -1 for a large hit
    int          way;
    int          large_index;
    bit          uncertain;      // the read may not be in the checker
    logic [31:0] itags;
    logic [31:0] seed_itags;     // taken at a seed write, covering or not
    logic [31:0] seed_sure;      // of those, ranges surely still marking at the write
    longint      held_since;     // first seed write the read was held across, -1 none
    logic [31:0] early_loose;    // early completions it was held at, not covering
    logic [35:0] upage;
    logic [35:0] umask;
    logic [19:0] pasid;
    bit          pasid_valid;
    int          inv;            // covering invalidation, -1 none
    int          order_event;    // E_ORDER made for this read, -1 none
    longint      order_cycle;
    longint      insert_cycle;
  } cam_t;

  // A freed checker entry whose E_ORDER record has not yet left
  typedef struct {
    int          order_event;
    longint      expires;
  } lingering_t;

  // A read whose verdict tells whether an uncertain fill was taken
  typedef struct {
    bit          valid;
    int          set;
    int          way;
    logic [24:0] mtag;
    longint      fill_cycle;
  } learn_t;

  // A fill in the mirror's buffer or stages, until it surely has left them
  typedef struct {
    longint      seen;
    longint      done;
  } queued_fill_t;

  // A checker entry that has just been freed may still name its way.
  typedef struct {
    int          set;
    int          way;
    longint      expires;
  } freed_way_t;

  typedef struct {
    bit          valid;
    logic [35:0] upage;
    logic [19:0] pasid;
    bit          pasid_valid;
    longint      cycle;
  } request_t;

  // ==========================================================================
  // Model
  // ==========================================================================
  class ats_ref_model;

    // ------------------------------------------------------------------------
    // Registers, as answered and as seen by other headers of the cycle
    // ------------------------------------------------------------------------
    logic [31:0] control;
    logic [31:0] hash_seed;
    logic [15:0] filter_id;
    logic [15:0] filter_mask;
    logic [15:0] untracked_time;
    logic [31:0] seen_control;
    logic [31:0] seen_seed;
    logic [15:0] seen_filter_id;
    logic [15:0] seen_filter_mask;
    bit          seed_written;
    longint      seed_cycle;

    // ------------------------------------------------------------------------
    // Tracked state
    // ------------------------------------------------------------------------
    request_t    tracker [1024];
    way_t        mirror [128][4];
    bit          evicted [128];
    // ways that a fill which the mirror may have dropped replaced
    way_t        ghosts [128][$];
    bit          evicted_maybe [128];
    longint      lost_cycle [128];
    bit          set_unsure [128];
    int          round_robin [128];
    // a set as it was before its latest fill, seen by lookups before the bound
    way_t        prior [128][4];
    longint      prior_until [128];
    bit          looking_back;
    bit          prior_doubt;
    large_t      large_entries [8];
    int          large_next;
    bit          large_lost;
    bit          large_lost_maybe;
    inv_t        invs [$];
    int          itag_inv [32];
    logic [31:0] itag_closed_now;
    cam_t        cam [$];
    lingering_t  lingering [$];
    cam_t        early_gone [$];
    int          loose_orders;
    freed_way_t  freed_ways [$];
    int          cam_depth_min;
    int          cam_depth_max;
    queued_fill_t fill_queue [$];
    bit          insert_doubt;
    learn_t      last_learn;
    int          replica_reads;
    longint      fill_ready_at;
    longint      fill_at;
    longint      probe_late;
    longint      bank_fills [$];
    longint      config_cycles [$];

    // ------------------------------------------------------------------------
    // Acceptance, sources and counts
    // ------------------------------------------------------------------------
    longint      cycle;
    bit          core_in_reset;
    longint      block_from;
    longint      block_until;
    bit          bank_taken [4];
    longint      mem_risk_until;
    int          untracked_sure;
    int          untracked_maybe;
    bit          period_restarted;

    // Violation queue and FIFO level
    int          queue_held;
    int          queue_slack;
    longint      violations_made;
    longint      queue_drops;
    longint      others_low;
    longint      others_high;
    longint      port_taken;
    longint      port_violations;
    longint      taken_ring [TAKEN_LAG + 1];
    longint      front_last_made;
    int          writes_owed;
    int          lost_wait;

    expected_event_t events [$];

    function new();
      core_in_reset  = 1'b1;
      cycle          = 0;
      mem_risk_until = -1;
      cam_depth_min  = CAM_MIN;
      cam_depth_max  = CAM_MAX;
      untracked_sure = 0;
      untracked_maybe = 0;
      loose_orders   = 0;
      period_restarted = 1'b0;
      violations_made = 0;
      port_taken      = 0;
      port_violations = 0;
      others_low      = 0;
      foreach (taken_ring[i]) taken_ring[i] = 0;
      settle_front();
      reset_state();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void reset_state();
      control        = 32'd1;
      hash_seed      = '0;
      filter_id      = '0;
      filter_mask    = '0;
      untracked_time = 16'd1024;
      seen_control     = control;
      seen_seed        = hash_seed;
      seen_filter_id   = filter_id;
      seen_filter_mask = filter_mask;
      seed_written     = 1'b0;
      seed_cycle       = -1;
      foreach (tracker[i]) tracker[i] = '{default: '0};
      clear_mirror();
      invs.delete();
      foreach (itag_inv[i]) itag_inv[i] = -1;
      itag_closed_now = '0;
      cam.delete();
      lingering.delete();
      early_gone.delete();
      freed_ways.delete();
      fill_queue.delete();
      fill_ready_at = -100;
      bank_fills.delete();
      config_cycles.delete();
    endfunction

    function void clear_mirror();
      way_t   empty_way;
      large_t empty_large;
      empty_way       = '{default: '0};
      empty_way.inv   = -1;
      empty_way.shared_inv = -1;
      empty_large     = '{default: '0};
      empty_large.inv = -1;
      empty_large.shared_inv = -1;
      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 4; w++)
          mirror[s][w] = empty_way;
        evicted[s]       = 1'b0;
        evicted_maybe[s] = 1'b0;
        lost_cycle[s]    = -100;
        set_unsure[s]    = 1'b0;
        round_robin[s]   = 0;
        prior_until[s]   = -100;
        ghosts[s].delete();
      end
      foreach (large_entries[i]) large_entries[i] = empty_large;
      large_next = 0;
      large_lost = 1'b0;
      large_lost_maybe = 1'b0;
    endfunction

    // Verdicts in flight are lost at once. Records not yet delivered are
    // counted as lost, and those of headers in flight may never be made.
    function void assert_core_reset(longint now);
      core_in_reset = 1'b1;
      reset_state();
      foreach (events[i])
        if (!events[i].matched) begin
          events[i].dropped = 1'b1;
          if (events[i].cycle >= now - 12)
            events[i].optional = 1'b1;
        end
      settle_front();
      lost_wait = LOST_LAG;
    endfunction

    function void release_core_reset(longint now);
      core_in_reset = 1'b0;
      block_from    = now;
      block_until   = now + CLEAR_DONE;
      void'(expect_event(cleared_record(1'b0), '1, 1'b0, SOURCE_CONFIG, now + CLEAR_DONE));
    endfunction

    // Records held at a memory reset are lost. Newer ones, and those made
    // until the FIFO is open again, may be.
    function void assert_mem_reset(longint now);
      foreach (events[i])
        if (!events[i].matched) begin
          if (events[i].cycle < now - 16)
            events[i].dropped = 1'b1;
          else
            events[i].at_risk = 1'b1;
        end
      mem_risk_until = 64'h7FFF_FFFF_FFFF_FFFF;
      settle_front();
      lost_wait = LOST_LAG;
    endfunction

    function void release_mem_reset(longint now);
      mem_risk_until = now + 48;
      settle_front();
      lost_wait = LOST_LAG;
    endfunction

    function logic [63:0] cleared_record(bit cause);
      logic [63:0] record = '0;
      record[63:60] = E_CLEARED;
      record[59]    = cause;
      return record;
    endfunction

    function int expect_event(logic [63:0] value, logic [63:0] care, bit optional, int source, longint when);
      expected_event_t item;
      item          = '{default: '0};
      item.value    = value;
      item.care     = care;
      item.optional = optional;
      item.matched  = 1'b0;
      item.dropped  = 1'b0;
      // The answer path holds every answer within the interface's bounds, and
      // the checker's records wait in the checker. Violation records are
      // judged by the queue in rank_records.
      item.at_risk  = (cycle <= mem_risk_until);
      if (source != 0) begin
        others_high++;
        writes_owed++;
        front_last_made = cycle;
      end
      item.pass_reports = 1'b0;
      item.source   = source;
      item.cycle    = when;
      events.push_back(item);
      return events.size() - 1;
    endfunction

    // A translation that one close leaves late for several invalidations
    // makes one group a step when the pass reaches it, and the checker holds
    // four groups. The records of a read that may get more than four late
    // records from one close may therefore be dropped and counted.
    localparam int LATE_GROUPS = 4;

    function void risk_late_groups(int first);
      for (int i = first; i < events.size(); i++) begin
        int count;
        if (events[i].source != SOURCE_ORDER || (events[i].care[59] && !events[i].value[59]))
          continue;
        count = 0;
        for (int j = first; j < events.size(); j++)
          if (events[j].source == SOURCE_ORDER && events[j].value[52:27] == events[i].value[52:27] &&
              !(events[j].care[59] && !events[j].value[59]))
            count++;
        if (count > LATE_GROUPS)
          events[i].at_risk = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle bookkeeping
    // ------------------------------------------------------------------------
    function void begin_cycle(longint now);
      cycle = now;
      taken_ring[now % (TAKEN_LAG + 1)] = port_taken;
      // at most one E_UNTRACKED record a period
      if (untracked_time != 0 && now % untracked_time == 0 && writes_owed == 0)
        writes_owed = 1;
      replica_reads = 0;
      foreach (bank_taken[i]) bank_taken[i] = 1'b0;
      itag_closed_now = '0;
    endfunction

    function void end_cycle();
      if (replica_reads >= 4)
        delay_fills();
      seen_control     = control;
      seen_filter_id   = filter_id;
      seen_filter_mask = filter_mask;
      if (seed_written) begin
        seen_seed    = hash_seed;
        seed_written = 1'b0;
        clear_mirror();
      end
    endfunction

    function bit accepted();
      if (core_in_reset)
        return 1'b0;
      return !(cycle >= block_from && cycle < block_until);
    endfunction

    // Called by the bench once it has seen every verdict of a cycle: at most
    // four violation records a cycle, lowest slots first. They are one
    // source, so they leave in cycle order and in slot order within a cycle.
    function void rank_records(longint header_cycle);
      int rank;
      int first;
      rank  = 0;
      first = events.size();
      queue_slack = front_slack();
      while (first > 0 && events[first - 1].cycle >= header_cycle - 16)
        first--;
      for (int i = first; i < events.size(); i++)
        if (events[i].cycle == header_cycle && events[i].value[63:60] == E_VIOLATION &&
            !events[i].optional) begin
          if (rank >= 4)
            events[i].dropped = 1'b1;
          else
            queue_record(i, rank);
          rank++;
        end
      pass_queue(rank < 4 ? rank : 4, rank > 4);
    endfunction

    // ------------------------------------------------------------------------
    // Violation queue in front of the FIFO
    // ------------------------------------------------------------------------
    // The model follows the fullest queue that the allowed timings give: it
    // sees the port's reads TAKEN_LAG cycles late, takes every record of
    // another source as written at once, and gives the FIFO's turn to each
    // of them and to the E_LOST record of a drop while it holds records. A
    // record is sure when that queue keeps it, counting the records of lower
    // slots in its cycle. While the FIFO may be full, a read seen earlier
    // lets the queue keep a record that the fullest one drops and drop a
    // later one that it keeps, so the reads within the lag count as slack.
    function void queue_record(int index, int rank);
      if (queue_held + rank >= FRONT_QUEUE - queue_slack)
        events[index].at_risk = 1'b1;
    endfunction

    function void pass_queue(int count, bit dropped);
      longint level;
      int     waiting;
      waiting = queue_held;
      level   = violations_made - queue_drops - queue_held + others_high + COUNT_HELD - taken_late();
      if (count > 0)
        front_last_made = cycle;
      violations_made += count;
      if (queue_held + count > FRONT_QUEUE) begin
        queue_drops += queue_held + count - FRONT_QUEUE;
        dropped      = 1'b1;
      end
      queue_held = (queue_held + count > FRONT_QUEUE) ? FRONT_QUEUE : queue_held + count;

      // A record passes on only in a later cycle than the one it arrived in,
      // because the path into the queue may take a cycle more than the verdict.
      if (level < FIFO_OPEN && queue_held > 0 && lost_wait > 0)
        lost_wait--;
      else if (level < FIFO_OPEN && queue_held > 0 && writes_owed > 0)
        writes_owed--;
      else if (level < FIFO_OPEN && waiting > 0)
        queue_held--;
      if (dropped)
        lost_wait = LOST_LAG;
    endfunction

    function longint taken_late();
      return taken_ring[(cycle + 1) % (TAKEN_LAG + 1)];
    endfunction

    function int front_slack();
      longint backlog;
      backlog = violations_made - queue_drops + others_high + COUNT_HELD - taken_late();
      if (backlog + FRONT_QUEUE < FIFO_OPEN)
        return 0;
      return int'(port_taken - taken_late()) + TAKEN_AHEAD;
    endfunction

    // Every record at the port, in the order taken
    function void note_taken(logic [63:0] record);
      port_taken++;
      if (record[63:60] == E_VIOLATION)
        port_violations++;
      else
        others_low++;
      if (record[63:60] == E_LOST || record[63:60] == E_UNTRACKED)
        others_high++;
    endfunction

    // The queue and the FIFO are empty: at a reset, or once the port has
    // been idle with nothing made for a while. Records of other sources
    // that have not arrived may still be made.
    function void settle_front(int from = 0);
      queue_held  = 0;
      queue_drops = violations_made - port_violations;
      others_high = others_low;
      writes_owed = 0;
      lost_wait   = 0;
      for (int i = from; i < events.size(); i++)
        if (events[i].source != 0 && !events[i].matched && !events[i].dropped) begin
          others_high++;
          writes_owed++;
        end
      front_last_made = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------
    function kind_t classify(int slot, logic [127:0] tlp);
      logic [7:0] fmt_type;
      logic [1:0] at;
      logic [7:0] code;
      bit         is_msg;
      bit         is_read;
      bit         is_write;
      bit         is_cpl;
      fmt_type = tlp[7:0];
      at       = tlp[9:8];
      code     = tlp[43:36];
      is_msg   = (fmt_type[4:3] == 2'b10) && (fmt_type[7:5] == 3'b001 || fmt_type[7:5] == 3'b011);
      is_read  = (fmt_type == FT_MRD32 || fmt_type == FT_MRD64);
      is_write = (fmt_type == FT_MWR32 || fmt_type == FT_MWR64);
      is_cpl   = (fmt_type == FT_CPL || fmt_type == FT_CPLD);

      if (slot < D2H_SLOTS) begin
        if (is_read && at == AT_TRANSLATION)                 return K_TRANS_REQ;
        if (is_write && at == AT_TRANSLATION)                return K_BAD;
        if ((is_read || is_write) && at == AT_TRANSLATED)    return K_TRANSLATED;
        if (is_msg && code == MC_INV_COMPLETE)               return K_INV_CPL;
        if (is_msg && code == MC_PAGE_REQUEST)               return K_PAGE_REQ;
        if (is_msg && (code == MC_INV_REQUEST || code == MC_PRG_RESPONSE))
          return K_BAD;
        return K_OTHER;
      end

      if ((is_read || is_write) && (at == AT_TRANSLATION || at == AT_TRANSLATED))
        return K_BAD;
      if (is_cpl)                                            return K_READ_CPL;
      if (is_msg && code == MC_INV_REQUEST)                  return K_INV_REQ;
      if (is_msg && code == MC_PRG_RESPONSE)                 return K_PRG_RESP;
      if (is_msg && (code == MC_INV_COMPLETE || code == MC_PAGE_REQUEST))
        return K_BAD;
      return K_OTHER;
    endfunction

    // ------------------------------------------------------------------------
    // One header, in slot order within the cycle
    // ------------------------------------------------------------------------
    // Returns the allowed verdicts and the index of the violation record that
    // the verdict decides (-1 none), which the bench settles.
    function verdict_mask_t header(int slot, logic [127:0] tlp, logic [15:0] meta,
                                   output int record_index);
      verdict_mask_t mask;
      logic [15:0]   requester;

      record_index = -1;
      last_learn   = '{default: '0};
      if (!accepted())
        return verdict_mask_t'(1) << ABSENT;

      requester = tlp[35:20];
      if (meta[M_BAD])
        mask = only(V_BAD);
      else if (meta[M_CONFIG]) begin
        do_config(tlp);
        return only(V_CONFIG);
      end else if (!seen_control[0])
        return only(V_OTHER);
      else if ((requester & seen_filter_mask) != (seen_filter_id & seen_filter_mask))
        return only(V_OTHER);
      else begin
        case (classify(slot, tlp))
          K_BAD:        mask = only(V_BAD);
          K_TRANS_REQ:  mask = do_trans_req(tlp);
          K_READ_CPL:   mask = do_completion(tlp, meta);
          K_TRANSLATED: mask = lookup(tlp, 1'b1);
          K_INV_REQ:    mask = do_inv_req(tlp);
          K_INV_CPL: begin
            int first;
            first = events.size();
            mask  = do_inv_cpl(tlp);
            risk_late_groups(first);
          end
          K_PAGE_REQ:   mask = only(V_PASS);
          K_PRG_RESP:   mask = only(V_PASS);
          default:      mask = only(V_OTHER);
        endcase
      end

      record_index = violation_expectation(slot, tlp, mask);
      return mask;
    endfunction

    // A record is expected wherever the verdict may make one. Its code field
    // is left open until the bench has seen the verdict.
    function int violation_expectation(int slot, logic [127:0] tlp, verdict_mask_t mask);
      bit          any_record;
      bit          every_record;
      int          count;
      verdict_t    code;
      logic [63:0] care;
      int          index;
      any_record   = 1'b0;
      every_record = 1'b1;
      count        = 0;
      code         = V_PASS;
      for (int k = 15; k >= 0; k--)
        if (mask[k]) begin
          count++;
          code = verdict_t'(k);
          if (makes_record(verdict_t'(k), seen_control[1])) any_record = 1'b1;
          else every_record = 1'b0;
        end
      if (!any_record)
        return -1;
      care = '1;
      if (count > 1)
        care[56:53] = 4'b0000;
      index = expect_event(violation_record(slot, code, tlp), care, !every_record, 0, cycle);
      events[index].pass_reports = seen_control[1];
      return index;
    endfunction

    function void settle_record(int index, verdict_t seen);
      if (index < 0)
        return;
      if (makes_record(seen, events[index].pass_reports)) begin
        events[index].value[56:53] = seen;
        events[index].care[56:53]  = 4'hF;
        events[index].optional     = 1'b0;
      end else begin
        events[index].optional     = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------
    function void do_config(logic [127:0] tlp);
      logic [7:0]  register;
      logic [31:0] data;
      logic [31:0] value;
      logic [63:0] record;
      logic [63:0] care;
      int          index;
      register = tlp[7:0];
      data     = tlp[63:32];
      care     = '1;

      if (tlp[8])
        case (register)
          R_CONTROL:        control        = {30'd0, data[1:0]};
          R_HASH_SEED:      begin hash_seed = data; start_seed_clear(); end
          R_FILTER_ID:      filter_id      = data[15:0];
          R_FILTER_MASK:    filter_mask    = data[15:0];
          R_UNTRACKED_TIME: begin
            untracked_time   = data[15:0];
            period_restarted = 1'b1;
          end
          default: ;
        endcase

      case (register)
        R_CONTROL:        value = control;
        R_HASH_SEED:      value = hash_seed;
        R_FILTER_ID:      value = {16'd0, filter_id};
        R_FILTER_MASK:    value = {16'd0, filter_mask};
        R_UNTRACKED_TIME: value = {16'd0, untracked_time};
        R_STATUS: begin
          value = '0;
          care[31:0] = '0;
        end
        default:          value = '0;
      endcase

      record = '0;
      record[63:60] = E_CONFIG_ANSWER;
      record[59:52] = register;
      record[51:44] = tlp[23:16];
      record[31:0]  = value;
      index = expect_event(record, care, 1'b0, SOURCE_CONFIG, cycle);
      config_cycles.push_back(cycle);
      if (!answers_bounded())
        events[index].at_risk = 1'b1;
    endfunction

    // Beyond either bound an answer may be lost, and is then counted.
    function bit answers_bounded();
      int waiting;
      int recent;
      waiting = 0;
      recent  = 0;
      while (config_cycles.size() > 0 && config_cycles[0] <= cycle - ANSWER_WINDOW)
        void'(config_cycles.pop_front());
      recent = config_cycles.size();
      foreach (events[i])
        if (events[i].source == SOURCE_CONFIG && !events[i].matched && !events[i].dropped)
          waiting++;
      return waiting <= ANSWERS_HELD && recent <= ANSWER_BURST;
    endfunction

    // Reads held on a 4 KiB translation take the ITag of every range that
    // may still be marking, whether it covers them or not. A completion in
    // the write's own cycle counts as not complete, and one that came in a
    // lower slot has closed its ITag already, so it is reported here. Reads
    // on large translations, and 4 KiB reads on a range whose lap may have
    // ended, may or may not be reported for it, because the rule does not
    // say whether such a completion comes later than the write.
    function void take_seed_itags(int c);
      logic [31:0] closed_now;
      int          first;
      logic [63:0] care;
      bit          sure;
      if (cam[c].held_since < 0)
        cam[c].held_since = cycle;
      // a record made in the write's own cycle is one of a held read
      if (cam[c].order_cycle == cycle && cam[c].order_event >= 0)
        events[cam[c].order_event].value[53] = 1'b1;
      closed_now = '0;
      sure       = (cam[c].set >= 0);
      foreach (invs[i])
        if (cam[c].set >= 0 && invs[i].numbered && !invs[i].closed && itag_inv[invs[i].itag] == i &&
            cycle < invs[i].arrival + MARK_BOUND && !cam[c].itags[invs[i].itag]) begin
          cam[c].seed_itags[invs[i].itag] = 1'b1;
          if (cycle < invs[i].arrival + MARK_MIN)
            cam[c].seed_sure[invs[i].itag] = 1'b1;
        end else if (invs[i].numbered && invs[i].closed && invs[i].close_cycle == cycle) begin
          closed_now[invs[i].itag] = 1'b1;
          if (cycle >= invs[i].arrival + MARK_MIN || invs[i].number_unsure) sure = 1'b0;
        end
      if (closed_now == 0 || cam[c].order_cycle == cycle)
        return;
      first = 0;
      while (!closed_now[first]) first++;
      care = '1;
      if (!cam[c].entry_known) care[26:18] = '0;
      if (!sure && $countones(closed_now) > 1) care[58:54] = '0;
      cam[c].order_event = expect_event(order_record(1'b0, first[4:0], cam[c]), care,
                                        cam[c].uncertain || !sure, SOURCE_ORDER, cycle);
      cam[c].order_cycle = cycle;
      if (!sure) loose_orders++;
    endfunction

    // An early completion's pass can no longer reach the reads on rows ahead
    // of it, so they are reported at the write with late = 1. The model does
    // not know the pass's row, so a read that the range does not cover may
    // or may not be reported. A covered one already has its record.
    function void report_early_reads();
      logic [31:0] waiting;
      int          count;
      int          first;
      waiting = '0;
      count   = 0;
      foreach (invs[i])
        if (invs[i].numbered && invs[i].closed && invs[i].close_cycle < cycle &&
            cycle < invs[i].arrival + MARK_BOUND) begin
          waiting[invs[i].itag] = 1'b1;
          count++;
        end
      if (count == 0) begin
        early_gone.delete();
        return;
      end
      first = 0;
      while (!waiting[first]) first++;
      // A late report still owed leaves now with seed = 1 and the ITag of any
      // early completion, or came from the pass before the write with seed = 0.
      foreach (events[i])
        if (!events[i].matched && events[i].value[63:60] == E_ORDER && events[i].care[59] == 1'b0) begin
          events[i].care[53] = 1'b0;
          if (count > 1) events[i].care[58:54] = '0;
        end
      // a read waiting for an ended lap is reported if another is still marking
      foreach (cam[c])
        if (cam[c].set >= 0 && cam[c].early_loose != 0) begin
          expect_early_record(cam[c], first, count == 1);
          cam[c].early_loose = '0;
        end
      foreach (early_gone[g])
        if (early_gone[g].early_loose != 0)
          expect_early_record(early_gone[g], first, count == 1);
      early_gone.delete();
    endfunction

    function void expect_early_record(cam_t entry, int itag, bit itag_known);
      logic [63:0] record;
      logic [63:0] care;
      if (entry.order_cycle == cycle)
        return;
      care = '1;
      if (!entry.entry_known) care[26:18] = '0;
      if (!itag_known) care[58:54] = '0;
      record = order_record(1'b1, itag[4:0], entry);
      record[53] = 1'b1;
      void'(expect_event(record, care, 1'b1, SOURCE_ORDER, cycle));
      loose_orders++;
    endfunction

    // A read that leaves the checker while an early completion's pass still
    // owes it a report is kept here until the next seed write or the pass's end.
    function void note_gone(cam_t entry);
      if (entry.early_loose == 0)
        return;
      early_gone = early_gone.find(item) with (item.insert_cycle + MARK_BOUND > cycle);
      entry.insert_cycle = cycle;
      early_gone.push_back(entry);
    endfunction

    // The clearing pass frees every closed number at once.
    function void start_seed_clear();
      foreach (invs[i])
        if (invs[i].numbered && invs[i].closed && invs[i].cleared_at < 0 && cycle < free_sure(i))
          invs[i].cleared_at = cycle;
      report_early_reads();
      // The rule sets the seed bit from the write on. Records of the two
      // cycles before it may be made after the write too, so either is taken.
      foreach (events[i])
        if (events[i].value[63:60] == E_ORDER && events[i].cycle >= cycle - 2 && events[i].cycle < cycle)
          events[i].care[53] = 1'b0;
      foreach (cam[c])
        take_seed_itags(c);
      seed_cycle   = cycle;
      seed_written = 1'b1;
      block_from   = cycle + 1;
      block_until  = cycle + CLEAR_DONE;
      void'(expect_event(cleared_record(1'b1), '1, 1'b0, SOURCE_CONFIG, cycle + CLEAR_DONE));
    endfunction

    // ------------------------------------------------------------------------
    // Request tracker
    // ------------------------------------------------------------------------
    function verdict_mask_t do_trans_req(logic [127:0] tlp);
      logic [9:0]  tag;
      logic [51:0] page;
      int          bank;
      tag  = tlp[19:10];
      page = tlp[127:76];
      bank = tag[1:0];

      if (page[51:36] != 0)
        return only(V_UNTRACKED);
      if (bank_taken[bank])
        return only(V_UNTRACKED);
      bank_taken[bank] = 1'b1;
      if (tracker[tag].valid)
        return only(V_TAG_REUSE);

      // Completions keep a busy bank's port, so its request write buffer can
      // fill and refuse the request. Such a tag is not used again.
      if (bank_busy(bank)) begin
        tracker[tag].valid = 1'b1;
        tracker[tag].cycle = cycle;
        return only(V_PASS) | only(V_UNTRACKED);
      end

      tracker[tag].valid       = 1'b1;
      tracker[tag].upage       = page[35:0];
      tracker[tag].pasid       = tlp[66:47];
      tracker[tag].pasid_valid = tlp[46];
      tracker[tag].cycle       = cycle;
      return only(V_PASS);
    endfunction

    function bit bank_busy(int bank);
      int count;
      count = 0;
      while (bank_fills.size() > 0 && bank_fills[0] / 4 < cycle - 8)
        void'(bank_fills.pop_front());
      foreach (bank_fills[i])
        if (bank_fills[i] % 4 == bank) count++;
      return count >= 3;
    endfunction

    function verdict_mask_t do_completion(logic [127:0] tlp, logic [15:0] meta);
      logic [9:0]  tag;
      logic [11:0] byte_count;
      logic [9:0]  dwords;
      logic [51:0] tpage;
      bit          last;
      verdict_mask_t mask;
      tag        = tlp[19:10];
      byte_count = tlp[58:47];
      dwords     = meta[11:2];
      tpage      = tlp[127:76];
      last       = (tlp[61:59] != 3'd0) ||
                   (byte_count != 0 && {2'b00, byte_count} <= {dwords, 2'b00});

      if (!tracker[tag].valid) begin
        read_completion(tlp[35:20], tag, last);
        return only(V_PASS);
      end

      if (tlp[61:59] != 3'd0)
        mask = only(V_CPL_ERROR);
      else if (!tlp[63] && !tlp[64])
        mask = only(V_PASS);
      else if (tpage[51:32] != 0)
        mask = only(V_UNTRACKED);
      else begin
        fill(tag, tlp);
        bank_fills.push_back(cycle * 4 + tag[1:0]);
        mask = only(V_PASS);
      end
      if (last)
        tracker[tag].valid = 1'b0;
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Mirror fills
    // ------------------------------------------------------------------------
    // Fills are taken one at a time. A fill is seen FILL_SETTLE cycles after
    // its completion, or a queue gap after the fill ahead of it, whichever is
    // later. It may be lost when three earlier fills can still be in the
    // buffer and stages as it arrives there.
    function bit queue_fill(int kills, bit hold);
      longint arrival;
      longint seen;
      int     ahead;
      arrival = cycle + 3;
      ahead   = 0;
      fill_queue = fill_queue.find(item) with (item.done >= cycle);
      foreach (fill_queue[i])
        if (fill_queue[i].done >= arrival) ahead++;
      seen = cycle + FILL_SETTLE;
      if (fill_ready_at + (hold ? FILL_HOLD : 0) > seen)
        seen = fill_ready_at + (hold ? FILL_HOLD : 0);
      fill_at       = seen - FILL_SETTLE;
      probe_late    = (fill_at == cycle) ? cycle : seen - 2;
      fill_ready_at = seen + FILL_QUEUED + FILL_PER_KILL * kills;
      fill_queue.push_back('{seen: seen, done: seen + FILL_PER_KILL * kills + 3});
      return ahead <= 2;
    endfunction

    // A cycle in which every replica serves a lookup moves every fill not yet
    // seen one cycle later, because the fill ahead reads its set again.
    function void delay_fills();
      if (fill_ready_at > cycle)
        fill_ready_at++;
      foreach (fill_queue[i])
        if (fill_queue[i].seen > cycle) begin
          fill_queue[i].seen++;
          fill_queue[i].done++;
        end
      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 4; w++)
          if (mirror[s][w].used && mirror[s][w].fill_cycle + FILL_SETTLE > cycle)
            mirror[s][w].fill_cycle++;
        if (lost_cycle[s] + FILL_SETTLE > cycle)
          lost_cycle[s]++;
        if (prior_until[s] > cycle)
          prior_until[s]++;
      end
      foreach (large_entries[i])
        if (large_entries[i].used && large_entries[i].fill_cycle + FILL_SETTLE > cycle)
          large_entries[i].fill_cycle++;
    endfunction

    // The fill reads the sources of the ways that hold its tag.
    function bit set_holds(logic [31:0] tpage, bit size);
      int set;
      if (size)
        return 1'b0;
      set = mirror_set(tpage, seen_seed);
      if (set_unsure[set])
        return 1'b1;
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == tpage[31:7]) return 1'b1;
      foreach (ghosts[set][i])
        if (ghosts[set][i].mtag == tpage[31:7]) return 1'b1;
      return 1'b0;
    endfunction

    // The most ways that one tag holds in the set, and so the most index
    // writes that a fill into it can make
    function int set_kills(logic [31:0] tpage, bit size);
      int set;
      int most;
      int count;
      if (size)
        return 0;
      set  = mirror_set(tpage, seen_seed);
      most = 1;
      for (int w = 0; w < 4; w++) begin
        count = 0;
        for (int v = 0; v < 4; v++)
          if (mirror[set][v].used && mirror[set][v].mtag == mirror[set][w].mtag) count++;
        foreach (ghosts[set][i])
          if (ghosts[set][i].mtag == mirror[set][w].mtag) count++;
        if (mirror[set][w].used && count > most) most = count;
      end
      count = 0;
      for (int v = 0; v < 4; v++)
        if (mirror[set][v].used && mirror[set][v].mtag == tpage[31:7]) count++;
      if (count > most) most = count;
      return (most > 4 ? 4 : most) - 1;
    endfunction

    function void fill(logic [9:0] tag, logic [127:0] tlp);
      logic [31:0] tpage;
      logic [35:0] mask;
      bit          sure;
      bit          write;
      int          in_range;
      int          overtaken;
      tpage = tlp[107:76];
      write = tlp[64];
      sure  = queue_fill(set_kills(tpage, tlp[62]), set_holds(tpage, tlp[62]));
      if (!sure)
        untracked_maybe++;

      mask = size_mask({4'd0, tpage}, tlp[62]);
      in_range = fill_drop(tag, tracker[tag].upage & ~mask, mask);
      overtaken = freed_since_request(tag);
      if (in_range == 1 || overtaken == 1) begin
        drop_fill(tpage, tlp[62]);
        untracked_sure++;
        return;
      end
      if (in_range == 2) begin
        untracked_maybe++;
        if (tlp[62]) fill_large(tag, tpage, mask, write, sure);
        else fill_small(tag, tpage, write, sure);
        dispute(tpage, tlp[62]);
        return;
      end

      // Mirrored or dropped, and a mirrored fill is judged as any other.
      if (overtaken == 2) begin
        untracked_maybe++;
        if (tlp[62]) begin
          fill_large(tag, tpage, mask, write, sure);
          dispute(tpage, 1'b1);
        end else begin
          maybe_drop_fill(tpage);
          keep_ghosts(tpage);
          fill_small(tag, tpage, write, 1'b0);
        end
        return;
      end
      if (tlp[62])
        fill_large(tag, tpage, mask, write, sure);
      else
        fill_small(tag, tpage, write, sure);
    endfunction

    // The page's way is made invalid and its set has lost an entry. A large
    // fill is not written and the large table has lost an entry.
    function void drop_fill(logic [31:0] tpage, bit size);
      int set;
      if (size) begin
        large_lost = 1'b1;
        return;
      end
      set = mirror_set(tpage, seen_seed);
      keep_prior(set);
      kill_tag(set, tpage[31:7]);
      evicted[set] = 1'b1;
      lost_cycle[set] = fill_at;
    endfunction

    function void kill_tag(int set, logic [24:0] mtag);
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == mtag) begin
          mirror[set][w] = '{default: '0};
          mirror[set][w].inv = -1;
          mirror[set][w].shared_inv = -1;
        end
    endfunction

    // The set before the fill stays visible until the fill's bound. Of two
    // fills that close together the older state is kept.
    function void keep_prior(int set);
      if (cycle >= prior_until[set])
        prior[set] = mirror[set];
      if (fill_at + FILL_SETTLE > prior_until[set])
        prior_until[set] = fill_at + FILL_SETTLE;
    endfunction

    // If the fill was dropped, every way of its set is still there.
    function void keep_ghosts(logic [31:0] tpage);
      int set;
      set = mirror_set(tpage, seen_seed);
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag != tpage[31:7])
          ghosts[set].push_back(mirror[set][w]);
    endfunction

    function void maybe_drop_fill(logic [31:0] tpage);
      int set;
      set = mirror_set(tpage, seen_seed);
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == tpage[31:7])
          mirror[set][w].maybe_gone = 1'b1;
      evicted_maybe[set] = 1'b1;
      set_unsure[set]    = 1'b1;
    endfunction

    function void dispute(logic [31:0] tpage, bit size);
      int set;
      if (size) begin
        foreach (large_entries[i])
          if (large_entries[i].used && (tpage & ~large_entries[i].mask[31:0]) == large_entries[i].tbase)
            large_entries[i].disputed = 1'b1;
        large_lost_maybe = 1'b1;
        return;
      end
      set = mirror_set(tpage, seen_seed);
      evicted_maybe[set] = 1'b1;
      set_unsure[set] = 1'b1;
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == tpage[31:7])
          mirror[set][w].disputed = 1'b1;
    endfunction

    // 2: an outstanding read surely names the large entry, 1: it may, 0: none does
    function int large_named(int index);
      int named;
      named = 0;
      foreach (cam[i])
        if (cam[i].set < 0 && cam[i].large_index == index) begin
          if (!cam[i].uncertain && cycle >= cam[i].insert_cycle + FILL_SETTLE)
            return 2;
          named = 1;
        end
      return named;
    endfunction

    // Entries are replaced in round-robin order, passing over those that a
    // held read names, and a fill that finds every entry named is refused.
    function void fill_large(logic [9:0] tag, logic [31:0] tpage, logic [35:0] mask, bit write, bit sure);
      large_t entry;
      int     index;
      int     named;
      bit     doubt;
      entry = '{default: '0};
      if (!sure)
        large_lost_maybe = 1'b1;
      index = -1;
      doubt = 1'b0;
      for (int i = 0; i < LARGE_ENTRIES && index < 0; i++) begin
        named = large_named((large_next + i) % LARGE_ENTRIES);
        if (named == 1) begin
          doubt = 1'b1;
          large_entries[(large_next + i) % LARGE_ENTRIES].disputed = 1'b1;
        end
        if (named == 0)
          index = (large_next + i) % LARGE_ENTRIES;
      end
      if (index < 0) begin
        if (doubt) begin
          untracked_maybe++;
          large_lost_maybe = 1'b1;
        end else begin
          untracked_sure++;
          large_lost = 1'b1;
        end
        return;
      end

      // Replacing a stale entry loses nothing, and one that has just closed
      // may not be stale yet.
      if (large_entries[index].used) begin
        if (large_entries[index].disputed || (large_entries[index].inv >= 0 &&
            invs[large_entries[index].inv].closed &&
            cycle < invs[large_entries[index].inv].close_cycle + FILL_SETTLE))
          large_lost_maybe = 1'b1;
        else if (large_entries[index].inv < 0 || !invs[large_entries[index].inv].closed)
          large_lost = 1'b1;
      end
      if (doubt)
        large_lost_maybe = 1'b1;
      entry.used        = 1'b1;
      entry.tbase       = tpage & ~mask[31:0];
      entry.mask        = mask;
      entry.ubase       = tracker[tag].upage & ~mask;
      entry.pasid       = tracker[tag].pasid;
      entry.pasid_valid = tracker[tag].pasid_valid;
      entry.write       = write;
      entry.fill_cycle  = fill_at;
      entry.inv         = -1;
      entry.shared_inv  = -1;
      entry.disputed    = 1'b0;
      entry.uncertain   = !sure || doubt;
      large_entries[index] = entry;
      large_next = (index + 1) % LARGE_ENTRIES;
    endfunction

    function bit way_stale_sure(int set, int way);
      int inv;
      int shared_inv;
      inv        = mirror[set][way].inv;
      shared_inv = mirror[set][way].shared_inv;
      if (shared_inv >= 0 && invs[shared_inv].closed && cycle >= stale_sure(shared_inv))
        return 1'b1;
      return inv >= 0 && invs[inv].closed && cycle >= stale_sure(inv);
    endfunction

    function bit way_stale_maybe(int set, int way);
      int inv;
      int shared_inv;
      inv        = mirror[set][way].inv;
      shared_inv = mirror[set][way].shared_inv;
      if (shared_inv >= 0 && invs[shared_inv].closed)
        return 1'b1;
      return inv >= 0 && invs[inv].closed;
    endfunction

    // A way pending on an invalidation that completed after its pass is
    // stale for the way choice of a fill in a later cycle.
    function bit way_closed_sure(int set, int way);
      int inv;
      inv = mirror[set][way].inv;
      if (inv < 0 || mirror[set][way].disputed || mirror[set][way].uncertain || mirror[set][way].maybe_gone)
        return 1'b0;
      return invs[inv].closed && cycle > invs[inv].close_cycle &&
             invs[inv].close_cycle >= invs[inv].arrival + MARK_BOUND;
    endfunction

    function longint stale_sure(int inv);
      longint marked;
      marked = invs[inv].arrival + MARK_BOUND;
      if (invs[inv].close_cycle > marked)
        marked = invs[inv].close_cycle;
      return marked + MARK_BOUND;
    endfunction

    function longint retire_sure(int inv);
      if (!invs[inv].closed)
        return 64'h7FFF_FFFF_FFFF_FFFF;
      return stale_sure(inv);
    endfunction

    // The number is freed at the second wrap of the pass after its closing,
    // and a round takes up to MARK_BOUND cycles.
    function longint free_sure(int inv);
      if (!invs[inv].closed)
        return 64'h7FFF_FFFF_FFFF_FFFF;
      return invs[inv].close_cycle + 2 * MARK_BOUND;
    endfunction

    // One whole round of the pass, at two cycles a row, after the later event.
    function longint retire_min(int inv);
      if (!invs[inv].closed)
        return 64'h7FFF_FFFF_FFFF_FFFF;
      return (invs[inv].close_cycle > invs[inv].arrival ? invs[inv].close_cycle : invs[inv].arrival) + 512;
    endfunction

    // The first and last cycles at which a closed number can be freed.
    function longint free_min(int inv);
      if (invs[inv].cleared_at >= 0 && invs[inv].cleared_at < retire_min(inv))
        return invs[inv].cleared_at;
      return retire_min(inv);
    endfunction

    function longint free_max(int inv);
      if (invs[inv].cleared_at >= 0 && invs[inv].cleared_at + CLEAR_DONE < free_sure(inv))
        return invs[inv].cleared_at + CLEAR_DONE;
      return free_sure(inv);
    endfunction

    // A fill is dropped when any number was freed after its request, whatever
    // the number's range and whenever its invalidation arrived. Frees within
    // FILL_SETTLE cycles of the request may count either way. 0: no number
    // freed, 1: one surely freed, 2: perhaps.
    function int freed_since_request(logic [9:0] tag);
      longint asked;
      int     sure;
      int     possible;
      asked    = tracker[tag].cycle;
      sure     = 0;
      possible = 0;
      foreach (invs[i]) begin
        if (!invs[i].numbered || !invs[i].closed)
          continue;
        if (free_max(i) + FILL_SETTLE < asked || free_min(i) > probe_late)
          continue;
        possible++;
        if (!invs[i].number_unsure && free_min(i) > asked + FILL_SETTLE && free_max(i) <= cycle)
          sure++;
      end
      // the kept count wraps, so a long wait may show no change
      if (possible >= FREED_SPAN)
        return 2;
      if (sure > 0)
        return 1;
      return (possible > 0) ? 2 : 0;
    endfunction

    // Fills into the range of a number in use. 0: mirrored, 1: dropped, 2: either
    function int fill_drop(logic [9:0] tag, logic [35:0] upage, logic [35:0] umask);
      int verdict;
      verdict = 0;
      foreach (invs[i]) begin
        if (!invs[i].numbered)
          continue;
        if (covers(i, upage, umask, tracker[tag].pasid_valid, tracker[tag].pasid) &&
            invs[i].arrival <= cycle && cycle < free_sure(i)) begin
          if (invs[i].arrival == cycle || probe_late >= retire_min(i) || probe_late >= free_sure(i))
            verdict = 2;
          else return 1;
        end
      end
      return verdict;
    endfunction

    function void fill_small(logic [9:0] tag, logic [31:0] tpage, bit write, bit sure);
      int   set;
      int   way;
      int   named;
      bit   doubt;
      way_t entry;
      entry = '{default: '0};
      set = mirror_set(tpage, seen_seed);

      entry.used        = 1'b1;
      entry.uncertain   = !sure;
      entry.mtag        = tpage[31:7];
      entry.tpage       = tpage;
      entry.write       = write;
      entry.upage       = tracker[tag].upage;
      entry.pasid       = tracker[tag].pasid;
      entry.pasid_valid = tracker[tag].pasid_valid;
      entry.fill_cycle  = fill_at;
      entry.inv         = -1;
      entry.shared_inv  = -1;
      entry.disputed    = 1'b0;

      if (!sure) begin
        evicted_maybe[set] = 1'b1;
        set_unsure[set]    = 1'b1;
      end
      keep_prior(set);

      // the way of the same untranslated page and PASID is rewritten
      way   = -1;
      doubt = 1'b0;
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == entry.mtag && same_source(mirror[set][w], entry))
          way = w;
      entry.learnable = !sure && way < 0;

      // else the lowest invalid or stale way that no read names
      if (way < 0)
        for (int w = 0; w < 4; w++) begin
          named = way_named(set, w);
          if ((!mirror[set][w].used || way_stale_sure(set, w) || way_closed_sure(set, w)) && named == 0) begin
            way = w;
            break;
          end
          // a surely live way is never free, whether a read names it or not
          if (mirror[set][w].used && !way_stale_maybe(set, w) && !mirror[set][w].uncertain &&
              !mirror[set][w].maybe_gone && !mirror[set][w].disputed)
            continue;
          if (named == 1 || way_stale_maybe(set, w) || mirror[set][w].uncertain) begin
            set_unsure[set] = 1'b1;
            mirror[set][w].maybe_gone = 1'b1;
          end
          if (named == 1)
            doubt = 1'b1;
        end

      // else the round-robin victim, passing over named ways
      if (way < 0) begin
        for (int i = 0; i < 4 && way < 0; i++) begin
          named = way_named(set, (round_robin[set] + i) % 4);
          if (named == 1) doubt = 1'b1;
          if (named == 0) way = (round_robin[set] + i) % 4;
        end
        if (way < 0) begin
          if (doubt) untracked_maybe++;
          else untracked_sure++;
          evicted[set]    = 1'b1;
          lost_cycle[set] = fill_at;
          set_unsure[set] = set_unsure[set] || doubt;
          // the refused fill makes invalid every way with its own tag
          for (int w = 0; w < 4; w++)
            if (mirror[set][w].used && mirror[set][w].mtag == entry.mtag) begin
              if (doubt) mirror[set][w].maybe_gone = 1'b1;
              else kill_tag(set, entry.mtag);
            end
          return;
        end
        round_robin[set] = (way + 1) % 4;
        if (way_stale_maybe(set, way)) evicted_maybe[set] = 1'b1;
        else begin
          evicted[set] = 1'b1;
          lost_cycle[set] = fill_at;
          drop_aliases(set, way);
        end
      end

      // a way that a read may still name leaves the choice open
      if (doubt) begin
        entry.learnable    = 1'b0;
        entry.uncertain    = 1'b1;
        evicted_maybe[set] = 1'b1;
        set_unsure[set]    = 1'b1;
        for (int w = 0; w < 4; w++)
          if (mirror[set][w].used) mirror[set][w].maybe_gone = 1'b1;
      end
      mirror[set][way] = entry;
    endfunction

    function bit same_source(way_t held, way_t fresh);
      if (held.upage != fresh.upage || held.pasid_valid != fresh.pasid_valid)
        return 1'b0;
      return !held.pasid_valid || held.pasid == fresh.pasid;
    endfunction

    // Other ways of a replaced live translation go with it, because the
    // device may hold the lost one.
    function void drop_aliases(int set, int way);
      for (int w = 0; w < 4; w++)
        if (w != way && mirror[set][w].used && mirror[set][w].mtag == mirror[set][way].mtag) begin
          mirror[set][w] = '{default: '0};
          mirror[set][w].inv = -1;
          mirror[set][w].shared_inv = -1;
        end
    endfunction

    // 2: an outstanding read surely names the way, 1: it may, 0: none does
    function int way_named(int set, int way);
      int named;
      named = 0;
      foreach (cam[i])
        if (cam[i].set == set && cam[i].way == way) begin
          if (!cam[i].uncertain && cycle >= cam[i].insert_cycle + FILL_SETTLE)
            return 2;
          named = 1;
        end
      foreach (freed_ways[i])
        if (freed_ways[i].set == set && freed_ways[i].way == way && cycle < freed_ways[i].expires)
          named = 1;
      return named;
    endfunction

    // A freed entry is held on in the checker while an early completion's
    // pass may still have to report it.
    function void note_freed(cam_t entry);
      freed_way_t freed;
      if (entry.set < 0)
        return;
      freed.set   = entry.set;
      freed.way   = entry.way;
      freed.expires = cycle + 2 * FILL_SETTLE;
      foreach (invs[i])
        if (invs[i].numbered && invs[i].closed && cycle < invs[i].arrival + MARK_BOUND &&
            invs[i].arrival + MARK_BOUND > freed.expires)
          freed.expires = invs[i].arrival + MARK_BOUND;
      if (freed_ways.size() > 32)
        freed_ways = freed_ways.find(item) with (item.expires > cycle);
      freed_ways.push_back(freed);
    endfunction

    // ------------------------------------------------------------------------
    // Translated requests
    // ------------------------------------------------------------------------
    // Closed invalidations whose pass has not gone round since their arrival
    // may make any live mirror hit unresolved.
    function bit unresolved_window();
      foreach (invs[i])
        if (invs[i].numbered && invs[i].closed && cycle < invs[i].arrival + MARK_BOUND)
          return 1'b1;
      return 1'b0;
    endfunction

    function verdict_mask_t hit_mask(bit is_write, bit write_allowed, int inv, bit large_entry);
      verdict_t      good;
      verdict_mask_t mask;
      good = (is_write && !write_allowed) ? V_NO_PERMISSION : V_PASS;
      if (inv < 0 || !invs[inv].closed) begin
        mask = only(good);
        if (good == V_PASS && !large_entry && unresolved_window())
          mask = with_code(mask, V_UNRESOLVED);
        return mask;
      end
      if (large_entry || invs[inv].close_cycle >= invs[inv].arrival + MARK_BOUND ||
          cycle >= invs[inv].arrival + MARK_BOUND)
        return only(V_STALE);
      // closed before its pass marked the translation
      mask = only(V_STALE) | only(good);
      if (good == V_PASS)
        mask = with_code(mask, V_UNRESOLVED);
      mask[V_PASS] = 1'b0;
      return mask;
    endfunction

    // Pending on an open invalidation and covered by a second one: unresolved
    // once the second has surely marked it, until the first completes. When
    // the second completes first, its retiring pass writes the way stale.
    function verdict_mask_t shared_mask(verdict_mask_t mask, int inv, int shared_inv);
      if (shared_inv < 0 || invs[inv].closed)
        return mask;
      if (invs[shared_inv].closed && cycle >= retire_sure(shared_inv))
        return only(V_STALE);
      // a write that the way does not permit is judged before sharing
      if (mask == only(V_NO_PERMISSION))
        return invs[shared_inv].closed ? (mask | only(V_STALE)) : mask;
      if (cycle >= invs[shared_inv].arrival + MARK_BOUND && cycle >= invs[inv].arrival + MARK_BOUND)
        mask = only(V_UNRESOLVED);
      else
        mask |= only(V_UNRESOLVED);
      if (invs[shared_inv].closed)
        mask |= only(V_STALE);
      return mask;
    endfunction

    function verdict_mask_t way_mask(int set, int way, bit is_write, verdict_mask_t miss);
      verdict_mask_t mask;
      mask = hit_mask(is_write, mirror[set][way].write, mirror[set][way].inv, 1'b0);
      mask = shared_mask(mask, mirror[set][way].inv, mirror[set][way].shared_inv);
      if (mirror[set][way].disputed)
        mask = wide_mask();
      if (mirror[set][way].uncertain || mirror[set][way].maybe_gone ||
          cycle < mirror[set][way].fill_cycle + FILL_SETTLE)
        mask |= miss;
      return mask;
    endfunction

    // A way is live until its first invalidation completes after marking it,
    // or until a retiring pass writes it stale. 2: surely live, 1: perhaps, 0: not.
    function int way_live(int set, int way);
      int inv;
      int shared_inv;
      int live;
      inv        = mirror[set][way].inv;
      shared_inv = mirror[set][way].shared_inv;
      live       = mirror[set][way].disputed ? 1 : 2;
      if (inv >= 0 && invs[inv].closed) begin
        if (invs[inv].close_cycle >= invs[inv].arrival + MARK_BOUND || cycle >= stale_sure(inv))
          return 0;
        live = 1;
      end
      if (shared_inv >= 0 && invs[shared_inv].closed) begin
        if (cycle >= stale_sure(shared_inv))
          return 0;
        live = 1;
      end
      return live;
    endfunction

    function int verdict_rank(int code);
      case (verdict_t'(code))
        V_PASS:           return 0;
        V_UNRESOLVED:     return 1;
        V_NO_PERMISSION:  return 2;
        V_STALE:          return 3;
        V_UNTRACKED:      return 4;
        V_NOT_TRANSLATED: return 5;
        default:          return 6;
      endcase
    endfunction

    // Every pairing of the two ways' possible verdicts, each giving the better one.
    function verdict_mask_t best_of(verdict_mask_t first, verdict_mask_t second);
      verdict_mask_t result;
      int            pick;
      result = '0;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++)
          if (first[i] && second[j]) begin
            pick = (verdict_rank(i) <= verdict_rank(j)) ? i : j;
            result[pick] = 1'b1;
          end
      return result;
    endfunction

    function verdict_mask_t wide_mask();
      return only(V_PASS) | only(V_NO_PERMISSION) | only(V_STALE) | only(V_UNRESOLVED) |
             only(V_UNTRACKED) | only(V_NOT_TRANSLATED);
    endfunction

    // A large entry is marked at the invalidation request, so a second
    // covering invalidation makes a pending entry shared from the next cycle
    // on. A write that the entry does not permit stays V_NO_PERMISSION.
    function verdict_mask_t large_shared_mask(verdict_mask_t mask, int inv, int shared_inv);
      if (shared_inv < 0 || invs[inv].closed)
        return mask;
      if (invs[shared_inv].closed && cycle >= retire_sure(shared_inv))
        return only(V_STALE);
      if (mask == only(V_PASS))
        mask = only(V_UNRESOLVED);
      if (invs[shared_inv].closed)
        mask |= only(V_STALE);
      return mask;
    endfunction

    function verdict_mask_t large_mask(int index, bit is_write, verdict_mask_t miss);
      verdict_mask_t mask;
      mask = hit_mask(is_write, large_entries[index].write, large_entries[index].inv, 1'b1);
      mask = large_shared_mask(mask, large_entries[index].inv, large_entries[index].shared_inv);
      if (large_entries[index].disputed)
        mask = wide_mask();
      if (large_entries[index].uncertain || cycle < large_entries[index].fill_cycle + FILL_SETTLE)
        mask |= miss;
      return mask;
    endfunction

    function void large_insert(logic [127:0] tlp, int index, verdict_mask_t mask);
      void'(cam_insert(tlp, mask, 9'(index), mask == only(V_PASS), -1, -1, index, large_entries[index].inv,
                       large_entries[index].ubase, large_entries[index].mask,
                       large_entries[index].pasid_valid, large_entries[index].pasid));
    endfunction

    function verdict_mask_t lookup(logic [127:0] tlp, bit insert);
      logic [51:0]   page;
      bit            is_write;
      int            set;
      int            way;
      int            live_way;
      int            sure_way;
      int            matching;
      int            live;
      int            live_sure;
      int            liveness;
      int            index;
      verdict_mask_t mask;
      verdict_mask_t way_verdicts;
      verdict_mask_t miss;
      verdict_mask_t mirror_verdicts;
      verdict_mask_t large_verdicts;
      verdict_mask_t entry_verdicts;
      int            large_hits;
      page     = tlp[127:76];
      is_write = tlp[6];

      if (page[51:32] != 0)
        return only(V_UNTRACKED);

      set  = mirror_set(page[31:0], seen_seed);
      if (!looking_back) begin
        replica_reads++;
        if (cycle < prior_until[set])
          return look_back(tlp, insert, set);
      end
      miss = (evicted[set] || large_lost) ? only(V_UNTRACKED) : only(V_NOT_TRANSLATED);
      if (evicted_maybe[set] || large_lost_maybe)
        miss |= only(V_UNTRACKED);
      if (cycle < lost_cycle[set] + FILL_SETTLE)
        miss |= only(V_NOT_TRANSLATED);

      // every way of the page counts, the best verdict wins
      way       = -1;
      matching  = 0;
      live      = 0;
      live_sure = 0;
      mask      = '0;
      for (int w = 0; w < 4; w++)
        if (mirror[set][w].used && mirror[set][w].mtag == page[31:7]) begin
          way_verdicts = way_mask(set, w, is_write, miss);
          mask = (matching == 0) ? way_verdicts : best_of(mask, way_verdicts);
          matching++;
          liveness = way_live(set, w);
          if (liveness > 0) begin
            live++;
            live_way = w;
          end
          if (liveness == 2) begin
            live_sure++;
            sure_way = w;
          end
          way = w;
        end
      if (live == 1)
        way = live_way;
      else if (live_sure == 1)
        way = sure_way;
      // every large-table entry that holds the page is a hit of its own, and
      // a read takes the lowest one that lets it pass
      index      = -1;
      large_hits = 0;
      large_verdicts = '0;
      foreach (large_entries[i])
        if (large_entries[i].used && ((page[31:0] & ~large_entries[i].mask[31:0]) == large_entries[i].tbase)) begin
          entry_verdicts = large_mask(i, is_write, miss);
          large_verdicts = (large_hits == 0) ? entry_verdicts : best_of(large_verdicts, entry_verdicts);
          large_hits++;
          if (index < 0 && entry_verdicts[V_PASS])
            index = i;
        end

      // the verdict of a lone uncertain way tells whether its fill was taken
      if (!looking_back && matching == 1 && large_hits == 0 && mirror[set][way].learnable && mirror[set][way].uncertain &&
          !mirror[set][way].maybe_gone && !mirror[set][way].disputed && !ghost_of(set, page[31:7]) &&
          cycle >= mirror[set][way].fill_cycle + FILL_SETTLE)
        last_learn = '{valid: 1'b1, set: set, way: way, mtag: mirror[set][way].mtag,
                       fill_cycle: mirror[set][way].fill_cycle};

      // Each hit is judged alone and the best verdict wins. A read that more
      // than one live way could serve is counted, not tracked, and a way that
      // may or may not be live leaves either. A mirror way takes the read
      // before a large-table entry.
      if (way >= 0) begin
        mirror_verdicts = mask;
        if (large_hits > 0)
          mask = best_of(mask, large_verdicts);
        if (insert && !is_write && mirror_verdicts[V_PASS] && live_sure > 1) begin
          if (mirror_verdicts == only(V_PASS)) untracked_sure++;
          else untracked_maybe++;
        end else if (insert && !is_write && mirror_verdicts[V_PASS]) begin
          insert_doubt = live > 1;
          if (insert_doubt) untracked_maybe++;
          void'(cam_insert(tlp, mirror_verdicts, {set[6:0], way[1:0]}, !set_unsure[set] && (live <= 1 || live_sure == 1),
                           set, way, -1, mirror[set][way].inv, mirror[set][way].upage, '0,
                           mirror[set][way].pasid_valid, mirror[set][way].pasid));
          insert_doubt = 1'b0;
        end else if (insert && !is_write && index >= 0)
          large_insert(tlp, index, large_mask(index, is_write, miss));
        return mask;
      end

      if (large_hits > 0) begin
        if (insert && !is_write && index >= 0)
          large_insert(tlp, index, large_mask(index, is_write, miss));
        return large_verdicts;
      end
      foreach (ghosts[set][i])
        if (ghosts[set][i].mtag == page[31:7])
          return miss | wide_mask();
      return miss;
    endfunction

    // Before a fill's bound a lookup may see its set before or after the
    // fill. A read is entered once, on the state that lets it pass, and as
    // one that may not be in the checker when the two states differ.
    function verdict_mask_t look_back(logic [127:0] tlp, bit insert, int set);
      way_t          now [4];
      verdict_mask_t later;
      verdict_mask_t earlier;
      now          = mirror[set];
      looking_back = 1'b1;
      mirror[set]  = prior[set];
      earlier       = lookup(tlp, 1'b0);
      mirror[set]  = now;
      later        = lookup(tlp, 1'b0);
      if (insert) begin
        prior_doubt = (earlier != later);
        if (!later[V_PASS] && earlier[V_PASS])
          mirror[set] = prior[set];
        void'(lookup(tlp, 1'b1));
        mirror[set] = now;
        prior_doubt = 1'b0;
      end
      looking_back = 1'b0;
      return later | earlier;
    endfunction

    // ------------------------------------------------------------------------
    // Ordering checker
    // ------------------------------------------------------------------------
    function int cam_sure();
      int count;
      count = 0;
      foreach (cam[i])
        if (!cam[i].uncertain) count++;
      return count;
    endfunction

    // Freed entries whose last E_ORDER record has not been seen at the port
    // may still be in use.
    function int cam_lingering();
      lingering_t kept [$];
      foreach (lingering[i])
        if (cycle < lingering[i].expires && !events[lingering[i].order_event].matched &&
            !events[lingering[i].order_event].dropped)
          kept.push_back(lingering[i]);
      lingering = kept;
      return lingering.size();
    endfunction

    function void note_lingering(cam_t entry);
      if (entry.order_event < 0 || events[entry.order_event].matched || events[entry.order_event].dropped)
        return;
      lingering.push_back('{order_event: entry.order_event, expires: cycle + ORDER_LINGER});
    endfunction

    function verdict_mask_t cam_insert(logic [127:0] tlp, verdict_mask_t mask, logic [8:0] entry_number,
                                       bit entry_known, int set, int way, int large_index, int inv,
                                       logic [35:0] upage, logic [35:0] umask,
                                       bit pasid_valid, logic [19:0] pasid);
      cam_t entry;
      bit   uncertain;
      if (!mask[V_PASS])
        return mask;
      uncertain = (mask != only(V_PASS)) || insert_doubt || prior_doubt;
      entry = '{default: '0};

      entry.requester   = tlp[35:20];
      entry.tag         = tlp[19:10];
      entry.entry       = entry_number;
      entry.entry_known = entry_known;
      entry.set         = set;
      entry.way         = way;
      entry.large_index = large_index;
      entry.itags       = '0;
      entry.seed_itags  = '0;
      entry.seed_sure   = '0;
      entry.held_since  = -1;
      entry.early_loose = '0;
      entry.upage       = upage;
      entry.umask       = umask;
      entry.pasid       = pasid;
      entry.pasid_valid = pasid_valid;
      entry.inv         = -1;
      entry.order_event = -1;
      entry.order_cycle = -1;
      entry.insert_cycle = cycle;
      if (inv >= 0 && !invs[inv].closed) begin
        entry.itags[invs[inv].itag] = 1'b1;
        entry.inv = inv;
      end

      // same requester and tag: the old read is replaced
      foreach (cam[i])
        if (cam[i].requester == entry.requester && cam[i].tag == entry.tag) begin
          logic [63:0] record;
          record = '0;
          record[63:60] = E_CAM_REPLACED;
          record[52:37] = entry.requester;
          record[36:27] = entry.tag;
          void'(expect_event(record, '1, uncertain || cam[i].uncertain, SOURCE_REPLACED, cycle));
          if (cam[i].order_event >= 0 && events[cam[i].order_event].care[59] == 1'b0)
            events[cam[i].order_event].optional = 1'b1;
          note_freed(cam[i]);
          note_gone(cam[i]);
          note_lingering(cam[i]);
          cam.delete(i);
          break;
        end

      // a full checker leaves the verdict PASS and counts the read
      if (cam_sure() >= cam_depth_max) begin
        if (!uncertain) untracked_sure++;
        else untracked_maybe++;
        return mask;
      end
      if (cam.size() + cam_lingering() >= cam_depth_min) begin
        uncertain = 1'b1;
        untracked_maybe++;
      end
      entry.uncertain = uncertain;
      // a 4 KiB read above an early completion of its own cycle may be owed a report too
      if (set >= 0 && itag_closed_now != 0)
        foreach (invs[i])
          if (invs[i].numbered && invs[i].closed && invs[i].close_cycle == cycle &&
              itag_closed_now[invs[i].itag] && cycle < invs[i].arrival + MARK_BOUND)
            entry.early_loose[invs[i].itag] = 1'b1;
      cam.push_back(entry);
      if (cycle == seed_cycle)
        take_seed_itags(cam.size() - 1);
      return mask;
    endfunction

    function bit ghost_of(int set, logic [24:0] mtag);
      foreach (ghosts[set][i])
        if (ghosts[set][i].mtag == mtag) return 1'b1;
      return 1'b0;
    endfunction

    // A hit shows that the fill was taken, a miss that it was dropped and its
    // set has lost an entry, so later reads of the page are judged exactly.
    function void learn_verdict(learn_t learn, verdict_t code);
      if (!learn.valid || !mirror[learn.set][learn.way].used ||
          mirror[learn.set][learn.way].mtag != learn.mtag ||
          mirror[learn.set][learn.way].fill_cycle != learn.fill_cycle ||
          !mirror[learn.set][learn.way].learnable)
        return;
      mirror[learn.set][learn.way].learnable = 1'b0;
      case (code)
        V_PASS, V_NO_PERMISSION, V_STALE, V_UNRESOLVED:
          mirror[learn.set][learn.way].uncertain = 1'b0;
        V_UNTRACKED, V_NOT_TRANSLATED: begin
          mirror[learn.set][learn.way] = '{default: '0};
          mirror[learn.set][learn.way].inv = -1;
          mirror[learn.set][learn.way].shared_inv = -1;
          if (code == V_UNTRACKED) evicted[learn.set] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function void read_completion(logic [15:0] requester, logic [9:0] tag, bit last);
      if (!last)
        return;
      foreach (cam[i])
        if (cam[i].requester == requester && cam[i].tag == tag) begin
          if (cam[i].order_event >= 0 && cam[i].order_cycle == cycle)
            events[cam[i].order_event].optional = 1'b1;
          note_freed(cam[i]);
          note_gone(cam[i]);
          note_lingering(cam[i]);
          cam.delete(i);
          return;
        end
    endfunction

    function logic [63:0] order_record(bit late, logic [4:0] itag, cam_t entry);
      logic [63:0] record;
      record = '0;
      record[63:60] = E_ORDER;
      record[59]    = late;
      record[58:54] = itag;
      record[52:37] = entry.requester;
      record[53]    = (entry.held_since >= 0);
      record[36:27] = entry.tag;
      record[26:18] = entry.entry;
      return record;
    endfunction

    // ------------------------------------------------------------------------
    // Invalidations
    // ------------------------------------------------------------------------
    function bit covers(int inv, logic [35:0] upage, logic [35:0] umask,
                        bit pasid_valid, logic [19:0] pasid);
      logic [35:0] free_bits;
      free_bits = invs[inv].mask | umask;
      if ((upage & ~free_bits) != (invs[inv].ubase & ~free_bits))
        return 1'b0;
      if (invs[inv].all_pasids)
        return 1'b1;
      if (invs[inv].pasid_valid != pasid_valid)
        return 1'b0;
      return !pasid_valid || invs[inv].pasid == pasid;
    endfunction

    // A closed number is freed one whole pass after its closing at the
    // earliest, which takes at least 512 cycles, and surely by free_sure.
    function int numbers_in_use(bit at_most);
      int count;
      count = 0;
      foreach (invs[i])
        if (invs[i].numbered && (at_most || !invs[i].number_unsure) &&
            (!invs[i].closed || cycle < (at_most ? free_sure(i) : invs[i].close_cycle + 256)))
          count++;
      return count;
    endfunction

    function verdict_mask_t do_inv_req(logic [127:0] tlp);
      inv_t          inv;
      logic [4:0]    itag;
      logic [51:0]   page;
      int            index;
      verdict_mask_t mask;
      itag = tlp[71:67];
      page = tlp[127:76];
      inv  = '{default: '0};

      mask = '0;
      if (itag_closed_now[itag])
        mask = only(V_ITAG_REUSE);
      else if (itag_inv[itag] >= 0)
        return only(V_ITAG_REUSE);

      inv.itag        = itag;
      inv.mask        = size_mask(page[35:0], tlp[72]);
      inv.ubase       = page[35:0] & ~inv.mask;
      inv.pasid       = tlp[66:47];
      inv.pasid_valid = tlp[46];
      inv.all_pasids  = tlp[73];
      inv.arrival     = cycle;
      inv.closed      = 1'b0;
      inv.close_cycle = 0;
      inv.cleared_at  = -1;
      inv.numbered    = (page[51:36] == 0);
      inv.number_unsure = 1'b0;
      if (inv.numbered && numbers_in_use(1'b0) >= INV_NUMBERS)
        inv.numbered = 1'b0;
      else if (inv.numbered && numbers_in_use(1'b1) >= INV_NUMBERS)
        inv.number_unsure = 1'b1;
      invs.push_back(inv);
      index = invs.size() - 1;
      itag_inv[itag] = index;
      if (!inv.numbered)
        return mask | only(V_UNTRACKED);
      if (inv.number_unsure)
        mask |= only(V_UNTRACKED);

      // covered live translations, and reads on them
      for (int s = 0; s < 128; s++)
        for (int w = 0; w < 4; w++)
          if (mirror[s][w].used && covers(index, mirror[s][w].upage, '0,
                                          mirror[s][w].pasid_valid, mirror[s][w].pasid)) begin
            if (inv.number_unsure || cycle < mirror[s][w].fill_cycle + FILL_SETTLE)
              mirror[s][w].disputed = 1'b1;
            else if (mirror[s][w].inv < 0)
              mirror[s][w].inv = index;
            else if (!invs[mirror[s][w].inv].closed && mirror[s][w].shared_inv < 0)
              mirror[s][w].shared_inv = index;
          end
      foreach (large_entries[i])
        if (large_entries[i].used && covers(index, large_entries[i].ubase, large_entries[i].mask,
                                    large_entries[i].pasid_valid, large_entries[i].pasid)) begin
          // The fill may still be refused against the new range, and the
          // large table then loses an entry.
          if (inv.number_unsure || cycle < large_entries[i].fill_cycle + FILL_SETTLE) begin
            large_entries[i].disputed = 1'b1;
            large_lost_maybe = 1'b1;
          end else if (large_entries[i].inv < 0)
            large_entries[i].inv = index;
          else if (!invs[large_entries[i].inv].closed) begin
            // either may be kept as the first when both arrive in one cycle
            if (large_entries[i].shared_inv >= 0 || invs[large_entries[i].inv].arrival == cycle)
              large_entries[i].disputed = 1'b1;
            else
              large_entries[i].shared_inv = index;
          end
        end
      foreach (cam[i])
        if (covers(index, cam[i].upage, cam[i].umask, cam[i].pasid_valid, cam[i].pasid)) begin
          cam[i].itags[itag] = 1'b1;
          if (cam[i].inv < 0) cam[i].inv = index;
        end
      return mask | only(V_PASS);
    endfunction

    // A read held across a seed write has lost its translation to the clear,
    // so it is reported at every closing completion, covered or not, with
    // late = 0. It names the lowest closing ITag that it carries, else any
    // closing one. Whether it carries an ITag is certain only for a mark
    // made before the write: a covering range requested before t - 1 (t for
    // a 4 KiB read, which takes every still marking ITag at the write) or a
    // seed ITag of a range surely still marking. A later range may reach the
    // read through a mirror or large entry refilled since.
    function void expect_held_record(int c, logic [31:0] closing, logic [31:0] hit,
                                     logic [31:0] seed_hit);
      logic [31:0] counted;
      logic [31:0] certain;
      logic [31:0] carried;
      logic [31:0] maybe;
      logic [63:0] care;
      int          first;
      counted = '0;
      certain = '0;
      carried = '0;
      maybe   = '0;
      for (int t = 0; t < 32; t++)
        if (closing[t] && invs[itag_inv[t]].numbered) begin
          int inv;
          inv = itag_inv[t];
          counted[t] = 1'b1;
          if (!invs[inv].number_unsure) certain[t] = 1'b1;
          if (seed_hit[t] && cam[c].seed_sure[t])
            carried[t] = 1'b1;
          else if (hit[t] && invs[inv].arrival < cam[c].held_since - ((cam[c].set >= 0) ? 0 : 1))
            carried[t] = 1'b1;
          else if (hit[t] || seed_hit[t] || invs[inv].arrival >= cam[c].held_since - 1)
            maybe[t] = 1'b1;
        end
      if (counted == 0)
        return;
      care = '1;
      if (!cam[c].entry_known) care[26:18] = '0;
      first = 0;
      if (carried != 0) begin
        while (!carried[first]) first++;
        // a lower ITag that the read may carry could be named instead
        for (int t = 0; t < first; t++)
          if (maybe[t]) care[58:54] = '0;
      end else begin
        while (!counted[first]) first++;
        if ($countones(counted) > 1) care[58:54] = '0;
      end
      cam[c].order_event = expect_event(order_record(1'b0, first[4:0], cam[c]), care,
                                        cam[c].uncertain || certain == 0, SOURCE_ORDER, cycle);
      cam[c].order_cycle = cycle;
    endfunction

    function verdict_mask_t do_inv_cpl(logic [127:0] tlp);
      logic [31:0] vector;
      logic [31:0] closing;
      bit          unexpected;
      bit          numberless;
      bit          unsure;
      int          count;
      int          closing_inv;
      vector     = tlp[107:76];
      count      = (tlp[110:108] == 3'd0) ? 8 : int'(tlp[110:108]);
      unsure     = 1'b0;
      closing    = '0;
      unexpected = (vector == 0);
      numberless = 1'b0;

      for (int t = 0; t < 32; t++)
        if (vector[t]) begin
          if (itag_inv[t] < 0)
            unexpected = 1'b1;
          else begin
            // the first completion sets how many close the ITag
            closing_inv = itag_inv[t];
            if (invs[closing_inv].completions == 0)
              invs[closing_inv].completions_due = count;
            invs[closing_inv].completions++;
            if (!invs[closing_inv].numbered) numberless = 1'b1;
            if (invs[closing_inv].number_unsure) unsure = 1'b1;
            if (invs[closing_inv].completions >= invs[closing_inv].completions_due) begin
              closing[t]                     = 1'b1;
              invs[closing_inv].closed       = 1'b1;
              invs[closing_inv].close_cycle  = cycle;
            end
          end
        end

      // reads still outstanding on a closed range
      foreach (cam[i]) begin
        logic [31:0] hit;
        logic [63:0] care;
        int          first;
        int          inv;
        bit          early;
        logic [31:0] seed_hit;
        logic [31:0] either;
        logic [31:0] sure;
        hit      = cam[i].itags & closing;
        seed_hit = cam[i].seed_itags & closing;
        either   = hit | seed_hit;
        sure     = hit | (seed_hit & cam[i].seed_sure);

        // an early completion may owe an uncovered 4 KiB read a report at a later seed write
        if (cam[i].set >= 0)
          for (int t = 0; t < 32; t++)
            if (closing[t] && !sure[t] && invs[itag_inv[t]].numbered &&
                cycle < invs[itag_inv[t]].arrival + MARK_BOUND)
              cam[i].early_loose[t] = 1'b1;

        cam[i].seed_itags &= ~closing;
        cam[i].seed_sure  &= ~closing;
        cam[i].itags      &= ~closing;
        if (cam[i].held_since >= 0) begin
          expect_held_record(i, closing, hit, seed_hit);
          continue;
        end
        if (either == 0)
          continue;
        first = 0;
        while (!either[first]) first++;
        inv   = itag_inv[first];
        early = cycle < invs[inv].arrival + MARK_BOUND;
        care  = '1;
        if (!cam[i].entry_known) care[26:18] = '0;
        // reported now if already marked, else late when the pass gets there
        if (early)
          care[59] = 1'b0;
        // with several ITags, one that the read may not hold leaves the choice open
        if ((either & ~sure) != 0 && $countones(either) > 1)
          care[58:54] = '0;
        cam[i].order_event = expect_event(order_record(1'b0, first[4:0], cam[i]), care,
                                          cam[i].uncertain || sure == 0, SOURCE_ORDER, cycle);
        cam[i].order_cycle = cycle;

        // Every further closing ITag gives a record of its own. One whose
        // pass has surely gone round was carried, so its record is due with
        // late = 0, unless the first record may take its ITag. Whether a pass
        // still running got there first is not followed, so its record is
        // optional and may have either late value.
        for (int t = first + 1; t < 32; t++)
          if (either[t]) begin
            logic [63:0] also_care;
            bit          also_early;
            also_early       = cycle < invs[itag_inv[t]].arrival + MARK_BOUND;
            also_care        = care;
            also_care[58:54] = '1;
            also_care[59]    = !also_early;
            void'(expect_event(order_record(also_early, t[4:0], cam[i]), also_care,
                               also_early || care[58:54] != '1 || cam[i].uncertain || !sure[t],
                               SOURCE_ORDER, cycle));
          end
      end

      for (int t = 0; t < 32; t++)
        if (closing[t]) begin
          itag_inv[t] = -1;
          itag_closed_now[t] = 1'b1;
        end
      if (unexpected)
        return only(V_UNEXPECTED_INV);
      if (numberless)
        return only(V_UNTRACKED);
      if (unsure)
        return only(V_PASS) | only(V_UNTRACKED);
      return only(V_PASS);
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the stimulus
    // ------------------------------------------------------------------------
    function bit tag_outstanding(logic [9:0] tag);
      return tracker[tag].valid;
    endfunction

    function bit itag_outstanding(logic [4:0] itag);
      return itag_inv[itag] >= 0;
    endfunction

  endclass

endpackage
