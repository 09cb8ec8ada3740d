// ============================================================================
// ats_tracer_tb.sv : self-checking testbench of ats_tracer
// ============================================================================

`timescale 1ns/1ps

module ats_tracer_tb;
  import ats_pkg::*;
  import ats_ref_pkg::*;
  import ats_traffic_pkg::*;

  // The design's CAM_DEPTH. A netlist has no parameters, so another depth is
  // given only by a define (+define+BENCH_CAM_DEPTH=48) when the RTL runs.
`ifdef BENCH_CAM_DEPTH
  localparam int CAM_DEPTH = `BENCH_CAM_DEPTH;
`else
  localparam int CAM_DEPTH = 24;
`endif

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string  test_name;
  int     seed;
  real    link_period;
  real    mem_period;
  real    scan_period;
  bit     replay;
  int     error_count;
  int     error_limit;
  bit     trace_records;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", link_period)) link_period = 1.0;
    mem_period  = 1.25;
    scan_period = 5.0;
    replay      = (test_name == "replay");
    mode_replay = replay;
    error_count = 0;
    error_limit = 20;
    trace_records = $test$plusargs("trace_records");
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_link = 1'b0;
  logic clk_mem  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.1;
    forever #(link_period / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #0.3;
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #0.7;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Headers are driven and verdicts sampled on the clock that clk_core carries.
  wire  bench_clk = replay ? clk_mem : clk_link;
  real  bench_period;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         rst_core_n  = 1'b1;
  logic         rst_mem_n   = 1'b1;
  logic         mode_replay = 1'b0;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic [5:0]   hdr_valid   = '0;
  logic [767:0] hdr_tlp     = '0;
  logic [95:0]  hdr_meta    = '0;
  logic [5:0]   vd_valid;
  logic [23:0]  vd_code;
  logic         ev_valid;
  logic         ev_ready    = 1'b0;
  logic [63:0]  ev_data;

`ifdef BENCH_CAM_DEPTH
  ats_tracer #(
    .CAM_DEPTH   (CAM_DEPTH)
  ) dut (
`else
  ats_tracer dut (
`endif
    .clk_link    (clk_link),
    .clk_mem     (clk_mem),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_mem_n   (rst_mem_n),
    .mode_replay (mode_replay),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hdr_valid   (hdr_valid),
    .hdr_tlp     (hdr_tlp),
    .hdr_meta    (hdr_meta),
    .vd_valid    (vd_valid),
    .vd_code     (vd_code),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data)
  );

  // --------------------------------------------------------------------------
  // Model and traffic
  // --------------------------------------------------------------------------
  ats_ref_model model;
  ats_traffic   traffic;

  // --------------------------------------------------------------------------
  // Verdict expectations, kept by the cycle in which they are due
  // --------------------------------------------------------------------------
  typedef struct {
    bit            valid;
    verdict_mask_t mask;
    int            record;
    learn_t        learn;
    logic [127:0]  tlp;
    longint        header_cycle;
  } due_t;

  localparam int DUE_DEPTH = 16;

  longint  cycle;
  due_t    due [DUE_DEPTH][SLOTS];
  header_t slot_header [SLOTS];
  logic [5:0] slot_used;
  logic    core_reset_drive;
  logic    mem_reset_drive;

  longint  verdicts_seen;
  longint  code_count [16];
  longint  window_verdicts;
  longint  checked_verdicts;
  longint  loose_verdicts;
  bit      window_open;
  int      latency_max;
  longint  untracked_seen;
  longint  untracked_seen_at_reset;
  longint  untracked_reported_at_reset;
  longint  untracked_sure_at_reset;

  // event port state
  int          ready_mode;       // 0 always ready, 1 random, 2 held low
  int          ready_percent;
  bench_random ready_random;
  logic        seen_valid;
  logic        seen_ready;
  logic [63:0] seen_data;
  logic [63:0] last_offered;
  longint      records_seen;
  longint      lost_reported;
  longint      untracked_reported;
  bit          events_strict;
  int          lost_slack;
  logic [31:0] status_seen;
  int          answers_seen;

  // accepted headers of each slot, oldest first, for the latency figure
  longint  header_ring [SLOTS][16];
  int      ring_head [SLOTS];
  int      ring_tail [SLOTS];

  // The simulator may stop at the first $error, so the verdict line goes first.
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_verdicts();
    int         row;
    logic       valid;
    logic [3:0] code;
    row = int'(cycle % DUE_DEPTH);
    if (scan_out !== '0)
      fail($sformatf("scan_out %h while scan_mode is low", scan_out));
    for (int k = 0; k < SLOTS; k++) begin
      valid = vd_valid[k];
      code  = vd_code[4*k +: 4];
      if ($isunknown(valid) || $isunknown(code)) begin
        fail($sformatf("slot %0d verdict port unknown (%b %h)", k, valid, code));
        continue;
      end

      if (valid) begin
        verdicts_seen++;
        code_count[code]++;
        if (verdict_t'(code) == V_UNTRACKED) untracked_seen++;
        if (trace_records)
          $display("verdict slot %0d code %0d at cycle %0d", k, code, cycle);
        if (window_open) window_verdicts++;
        if (ring_head[k] != ring_tail[k]) begin
          longint latency;
          latency = cycle - header_ring[k][ring_tail[k]];
          ring_tail[k] = (ring_tail[k] + 1) % 16;
          if (latency > longint'(latency_max)) latency_max = int'(latency);
        end
      end else if (code != 4'h0) begin
        fail($sformatf("slot %0d vd_code %0h while vd_valid is low", k, code));
      end

      if (!due[row][k].valid) begin
        if (valid)
          fail($sformatf("slot %0d verdict %0h with no header due", k, code));
        continue;
      end
      due[row][k].valid = 1'b0;

      if (!valid) begin
        if (!due[row][k].mask[ABSENT])
          fail($sformatf("slot %0d no verdict for the header of cycle %0d: %032h",
                         k, due[row][k].header_cycle, due[row][k].tlp));
      end else if (!due[row][k].mask[code]) begin
        fail($sformatf("slot %0d verdict %0h, allowed %05h, header of cycle %0d: %032h",
                       k, code, due[row][k].mask, due[row][k].header_cycle, due[row][k].tlp));
      end else begin
        model.settle_record(due[row][k].record, verdict_t'(code));
        model.learn_verdict(due[row][k].learn, verdict_t'(code));
      end
    end
    model.rank_records(cycle - LATENCY);
  endfunction

  // --------------------------------------------------------------------------
  // One bench cycle
  // --------------------------------------------------------------------------
  task automatic step();
    int row;
    @(negedge bench_clk);
    cycle++;
    check_verdicts();

    // resets change between edges, as the model sees them
    if (rst_mem_n !== mem_reset_drive) begin
      rst_mem_n = mem_reset_drive;
      if (!mem_reset_drive) model.assert_mem_reset(cycle);
      else model.release_mem_reset(cycle);
    end
    if (rst_core_n !== core_reset_drive) begin
      rst_core_n = core_reset_drive;
      if (!core_reset_drive) begin
        model.assert_core_reset(cycle);
        untracked_seen_at_reset     = untracked_seen;
        untracked_sure_at_reset     = model.untracked_sure;
        model.period_restarted      = 1'b1;
        untracked_reported_at_reset = untracked_reported;
        foreach (due[i, k]) due[i][k].valid = 1'b0;
        foreach (ring_tail[k]) ring_tail[k] = ring_head[k];
      end else begin
        model.release_core_reset(cycle);
      end
    end

    model.begin_cycle(cycle);
    row = int'((cycle + LATENCY) % DUE_DEPTH);
    for (int k = 0; k < SLOTS; k++) begin
      hdr_valid[k]          = slot_used[k];
      hdr_tlp[128*k +: 128] = slot_used[k] ? slot_header[k].tlp  : '0;
      hdr_meta[16*k +: 16]  = slot_used[k] ? slot_header[k].meta : '0;
      due[row][k].valid     = 1'b0;
      if (slot_used[k]) begin
        int record;
        due[row][k].valid        = 1'b1;
        due[row][k].mask         = model.header(k, slot_header[k].tlp, slot_header[k].meta, record);
        due[row][k].record       = record;
        due[row][k].learn        = model.last_learn;
        due[row][k].tlp          = slot_header[k].tlp;
        due[row][k].header_cycle = cycle;
        checked_verdicts++;
        if ($countones(due[row][k].mask) > 1) loose_verdicts++;
        if (trace_records)
          $display("header cycle %0d slot %0d: %032h %04h allowed %05h", cycle, k,
                   slot_header[k].tlp, slot_header[k].meta, due[row][k].mask);
        if (!due[row][k].mask[ABSENT]) begin
          header_ring[k][ring_head[k]] = cycle;
          ring_head[k] = (ring_head[k] + 1) % 16;
        end
      end
    end
    model.end_cycle();
    for (int k = 0; k < SLOTS; k++)
      if (slot_used[k])
        add_to_checksum(k, slot_header[k]);
    slot_used = '0;
    if (error_count >= error_limit)
      finish_run();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // --------------------------------------------------------------------------
  // Event port
  // --------------------------------------------------------------------------
  int core_reset_edges;
  int quiet_edges;

  always @(negedge clk_mem) begin
    if (seen_valid === 1'b1 && seen_ready === 1'b1 && rst_mem_n === 1'b1)
      take_record(seen_data);

    // An empty port with nothing made for a while shows an empty front and
    // FIFO, so the model's bounds of both start afresh.
    quiet_edges = (ev_valid === 1'b0 && rst_mem_n === 1'b1 && rst_core_n === 1'b1) ? quiet_edges + 1 : 0;
    if (quiet_edges >= 32 && model.cycle - model.front_last_made >= 32)
      model.settle_front(first_open);

    core_reset_edges = (rst_core_n === 1'b0) ? core_reset_edges + 1 : 0;
    if (core_reset_edges > 0 && ev_valid !== 1'b0)
      fail("ev_valid high during the core reset");

    if (rst_mem_n !== 1'b1) begin
      if (ev_valid !== 1'b0)
        fail("ev_valid high during the memory reset");
      last_offered = '0;
    end else if ($isunknown(ev_valid)) begin
      fail("ev_valid unknown");
    end else if (seen_valid === 1'b1 && seen_ready !== 1'b1 && rst_core_n === 1'b1) begin
      if (ev_valid !== 1'b1 || ev_data !== seen_data)
        fail($sformatf("event record changed while stalled: %016h to %016h", seen_data, ev_data));
    end else if (ev_valid === 1'b0 && rst_core_n === 1'b1 && ev_data !== last_offered && ev_data !== '0) begin
      fail($sformatf("ev_data %016h moved while ev_valid is low", ev_data));
    end

    seen_valid = (rst_mem_n === 1'b1) ? ev_valid : 1'b0;
    seen_data  = ev_data;
    if (ev_valid === 1'b1) last_offered = ev_data;
    case (ready_mode)
      0:       ev_ready = 1'b1;
      1:       ev_ready = (ready_random.range(99) < ready_percent);
      default: ev_ready = 1'b0;
    endcase
    seen_ready = ev_ready;
  end

  real untracked_at;

  function automatic void take_record(logic [63:0] record);
    records_seen++;
    model.note_taken(record);
    if (trace_records)
      $display("record %016h at cycle %0d", record, cycle);
    case (record[63:60])
      E_LOST: begin
        lost_reported += record[31:0];
        if (record[59:32] != 0)
          fail($sformatf("E_LOST with stray bits: %016h", record));
      end
      E_UNTRACKED: begin
        untracked_reported += record[31:0];
        if (record[59:32] != 0 || record[31:0] == 0)
          fail($sformatf("malformed E_UNTRACKED: %016h", record));
        // with the port always ready, counts leave at least a period apart
        if (model.period_restarted)
          untracked_at = -1.0;
        model.period_restarted = 1'b0;
        if (ready_mode == 0 && events_strict && untracked_at > 0.0 && model.untracked_time != 0)
          check_period(($realtime - untracked_at) / bench_period, real'(model.untracked_time));
        untracked_at = $realtime;
      end
      default: match_record(record);
    endcase
  endfunction

  // The interface leaves the phase of the period open, so only the spacing is judged.
  function automatic void check_period(real cycles, real period);
    if (cycles < period - 4.0)
      fail($sformatf("E_UNTRACKED %0.1f cycles after the previous one, period %0.0f", cycles, period));
  endfunction

  // Records of one source keep their order, and sources may interleave.
  // Records before this index are all matched or dropped.
  int first_open;
  int violation_last;
  int first_unclosed;

  function automatic bit takes_record(logic [63:0] record, int i);
    return !model.events[i].matched && !model.events[i].dropped &&
           (record & model.events[i].care) == (model.events[i].value & model.events[i].care);
  endfunction

  function automatic bit same_record(int a, int b);
    return model.events[a].value == model.events[b].value && model.events[a].care == model.events[b].care;
  endfunction

  // Equal violation records cannot be told apart, so a sure event left
  // unmatched takes the match of an equal at-risk one before it when only
  // equal records were matched in between. The records matched keep their
  // order, and the at-risk one is then counted as lost.
  function automatic bit shift_equal(int sure);
    for (int i = sure - 1; i >= first_unclosed; i--) begin
      if (model.events[i].value[63:60] != E_VIOLATION || !model.events[i].matched)
        continue;
      if (!same_record(i, sure))
        return 1'b0;
      if (model.events[i].at_risk) begin
        model.events[i].matched    = 1'b0;
        model.events[sure].matched = 1'b1;
        if (i < first_open) first_open = i;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit sure_violation(int i);
    return model.events[i].value[63:60] == E_VIOLATION && !model.events[i].matched &&
           !model.events[i].dropped && !model.events[i].optional && !model.events[i].at_risk;
  endfunction

  function automatic void match_record(logic [63:0] record);
    int found;
    found = -1;
    while (first_open < model.events.size() &&
           (model.events[first_open].matched || model.events[first_open].dropped))
      first_open++;
    // Violation records keep their order, so among equal ones a record
    // takes the first after the last violation matched. An equal one left
    // behind was dropped, which the accounts judge.
    if (record[63:60] == E_VIOLATION)
      for (int i = (violation_last > first_open) ? violation_last + 1 : first_open;
           i < model.events.size(); i++)
        if (takes_record(record, i)) begin
          found = i;
          break;
        end
    if (found < 0)
      for (int i = first_open; i < model.events.size(); i++)
        if (takes_record(record, i)) begin
          found = i;
          break;
        end
    if (found < 0) begin
      fail($sformatf("unexpected event record %016h", record));
      return;
    end
    model.events[found].matched = 1'b1;
    if (record[63:60] == E_CONFIG_ANSWER && record[59:52] == R_STATUS)
      status_seen = record[31:0];
    if (record[63:60] == E_CONFIG_ANSWER && record[59:52] == R_FILTER_ID)
      answers_seen++;
    // A missing record is judged by the accounts, so only the records that
    // arrive are held to their order.
    if (record[63:60] == E_VIOLATION) begin
      if (found < violation_last) begin
        fail($sformatf("record %016h left after %016h, which was made later", record,
                       model.events[violation_last].value));
      end else begin
        for (int i = (violation_last > first_unclosed) ? violation_last + 1 : first_unclosed; i < found; i++)
          if (sure_violation(i))
            void'(shift_equal(i));
        violation_last = found;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Record accounting
  // --------------------------------------------------------------------------
  // Records that never arrived must have been counted by E_LOST, and only
  // those that may be lost can be missing.
  function automatic void check_records();
    longint must;
    longint may;
    must = 0;
    may  = 0;
    for (int i = first_unclosed; i < model.events.size(); i++)
      if (sure_violation(i))
        void'(shift_equal(i));
    foreach (model.events[i]) begin
      if (model.events[i].matched)
        continue;
      if (model.events[i].dropped || model.events[i].at_risk || !events_strict) begin
        may++;
        if (!model.events[i].optional) must++;
      end else if (!model.events[i].optional) begin
        fail($sformatf("event record %016h (care %016h) of cycle %0d never arrived",
                       model.events[i].value, model.events[i].care, model.events[i].cycle));
      end
    end
    if (lost_reported + lost_slack < must || lost_reported > may + lost_slack) begin
      fail($sformatf("E_LOST counted %0d records, expected %0d to %0d", lost_reported, must, may));
      foreach (model.events[i])
        if (!model.events[i].matched && (model.events[i].dropped || model.events[i].at_risk || !events_strict))
          $display("  not delivered: %016h care %016h cycle %0d%s%s%s", model.events[i].value,
                   model.events[i].care, model.events[i].cycle,
                   model.events[i].optional ? " optional" : "", model.events[i].dropped ? " dropped" : "",
                   model.events[i].at_risk ? " at risk" : "");
    end
  endfunction

  // Counts not yet reported at a core reset are lost with it. Reads that the
  // model counts without a V_UNTRACKED verdict still count after the reset.
  function automatic void check_untracked();
    longint low;
    longint high;
    low  = untracked_seen + model.untracked_sure;
    high = low + model.untracked_maybe;
    if (untracked_seen_at_reset >= 0)
      low = untracked_reported_at_reset + untracked_seen - untracked_seen_at_reset +
            model.untracked_sure - untracked_sure_at_reset;
    if (untracked_reported < low || untracked_reported > high)
      fail($sformatf("E_UNTRACKED counted %0d, expected %0d to %0d", untracked_reported, low, high));
  endfunction

  task automatic drain(int limit);
    int waited;
    ready_mode = 0;
    waited = 0;
    idle(32);
    while (waited < limit && outstanding_records() > 0) begin
      step();
      waited++;
    end
    idle(32);
  endtask

  function automatic int outstanding_records();
    int count;
    count = 0;
    foreach (model.events[i])
      if (!model.events[i].matched && !model.events[i].optional &&
          !model.events[i].dropped && !model.events[i].at_risk)
        count++;
    return count;
  endfunction

  // Closes the accounts so far, so that a later phase starts clean.
  task automatic checkpoint();
    drain(2000);
    check_records();
    foreach (model.events[i]) model.events[i].matched = 1'b1;
    first_unclosed = model.events.size();
    lost_reported = 0;
    lost_slack = 0;
  endtask

  function automatic string verdict_name(int code);
    verdict_t value;
    value = verdict_t'(code);
    return value.name();
  endfunction

  // STATUS at the end of a run: checker entries still held and free numbers
  // must agree with what the model knows of them.
  task automatic check_status();
    int entries_min;
    int entries_max;
    int free_min;
    int free_max;
    status_seen = '0;
    slot_header[0] = hdr_config(R_STATUS, 1'b0, 8'hEE);
    slot_used[0]   = 1'b1;
    step();
    entries_min = model.cam_sure();
    entries_max = model.cam.size() + model.cam_lingering();
    free_min    = INV_NUMBERS - model.numbers_in_use(1'b1);
    free_max    = INV_NUMBERS - model.numbers_in_use(1'b0);
    wait_for_status();
    if (status_seen[31:24] < CAM_MIN || status_seen[31:24] > CAM_MAX)
      fail($sformatf("STATUS gives CAM_DEPTH %0d", status_seen[31:24]));
    if (int'(status_seen[15:8]) < entries_min || int'(status_seen[15:8]) > entries_max)
      fail($sformatf("STATUS shows %0d checker entries, expected %0d to %0d",
                     status_seen[15:8], entries_min, entries_max));
    if (int'(status_seen[6:0]) < free_min || int'(status_seen[6:0]) > free_max)
      fail($sformatf("STATUS shows %0d free invalidation numbers, expected %0d to %0d",
                     status_seen[6:0], free_min, free_max));
  endtask

  // --------------------------------------------------------------------------
  // Traffic checksums
  // --------------------------------------------------------------------------
  // Both simulators must drive the same headers for a seed. The run prints a
  // checksum of the generator's first draws and one of every header driven,
  // which two logs can be compared by.
  localparam int CHECK_DRAWS = 1000;

  logic [63:0] traffic_checksum = '0;
  longint      traffic_headers  = 0;

  function automatic logic [63:0] scramble(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    return value;
  endfunction

  function automatic void add_to_checksum(int slot, header_t header);
    traffic_checksum = scramble(traffic_checksum ^ {cycle[55:0], 8'(slot)});
    traffic_checksum = scramble(traffic_checksum ^ header.tlp[63:0]);
    traffic_checksum = scramble(traffic_checksum ^ header.tlp[127:64]);
    traffic_checksum = scramble(traffic_checksum ^ {48'd0, header.meta});
    traffic_headers++;
  endfunction

  function automatic void print_generator_check();
    bench_random draws;
    logic [63:0] sum;
    draws = new(seed, TRAFFIC_STREAM);
    sum   = '0;
    for (int i = 0; i < CHECK_DRAWS; i++)
      sum = scramble(sum ^ draws.next64());
    $display("generator checksum %016h over the first %0d draws of seed %0d", sum, CHECK_DRAWS, seed);
  endfunction

  // E_ORDER records that the model expects only loosely: optional, or with
  // the late bit or the ITag left open
  function automatic void print_order_looseness();
    int total;
    int loose;
    total = 0;
    loose = 0;
    foreach (model.events[i])
      if (model.events[i].value[63:60] == E_ORDER) begin
        total++;
        if (model.events[i].optional || model.events[i].care[59:54] != 6'h3F) loose++;
      end
    $display("order records expected %0d, loosely %0d, of them at seed writes %0d",
             total, loose, model.loose_orders);
  endfunction

  task automatic finish_run();
    string counts;
    counts = "";
    foreach (code_count[i])
      if (code_count[i] > 0)
        counts = {counts, $sformatf(" %0s %0d", verdict_name(i), code_count[i])};
    $display("verdicts:%s", counts);
    $display("cycles %0d, verdicts %0d, records %0d, lost %0d, untracked %0d",
             cycle, verdicts_seen, records_seen, lost_reported, untracked_reported);
    $display("traffic checksum %016h over %0d headers", traffic_checksum, traffic_headers);
    print_order_looseness();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  // A long test raises the limit while its plan is made.
  real watchdog_ns = 100000.0;

  initial begin
    #1000;
    while ($realtime < watchdog_ns) #1000;
    fail("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Plan of a run
  // --------------------------------------------------------------------------
  // Tests are written as plain functions that append cycles and actions to a
  // plan, which one small task then executes. Keeping the delays out of the
  // tests keeps the C++ that Verilator emits for them small.
  typedef enum int {
    A_CYCLE, A_TRAFFIC, A_READY, A_READY_PERCENT, A_STRICT, A_SLACK, A_CORE_RESET,
    A_FIX_EVENT,
    A_MEM_RESET, A_CHECKPOINT, A_RESTART, A_ANSWERS, A_CHECK_ANSWERS, A_LEARN_DEPTH,
    A_STATUS_CLEAR, A_CHECK_CAM_EMPTY, A_WINDOW, A_IDLE_WINDOW, A_FIGURES, A_DIRECTED,
    A_COVERAGE, A_SEED, A_PROBE, A_REPAIR,
    A_REPAIR_TABLES, A_MUTANT,
    A_FIX_ORDER,
    A_FIX_LAP,
    A_BURST,
    A_FOURTH
  } action_t;

  typedef struct {
    action_t                  action;
    int                       argument;
    logic [5:0]               used;
    logic [SLOTS-1:0][143:0]  headers;
  } plan_t;

  plan_t      plan [$];
  plan_t      pending;
  longint     plan_cycle;

  function automatic void put(int slot, header_t header);
    pending.headers[slot] = header;
    pending.used[slot]    = 1'b1;
  endfunction

  function automatic void next();
    pending.action   = A_CYCLE;
    pending.argument = 0;
    plan.push_back(pending);
    pending.used     = '0;
    plan_cycle++;
  endfunction

  function automatic void wait_cycles(int cycles);
    repeat (cycles) next();
  endfunction

  function automatic void wait_until(longint target);
    while (plan_cycle < target) next();
  endfunction

  function automatic void traffic_cycles(int cycles);
    plan_t entry;
    entry.action   = A_TRAFFIC;
    entry.argument = 0;
    entry.used     = '0;
    entry.headers  = '0;
    repeat (cycles) plan.push_back(entry);
    plan_cycle += cycles;
  endfunction

  function automatic void act(action_t action, int argument);
    plan_t entry;
    entry.action   = action;
    entry.argument = argument;
    entry.used     = '0;
    entry.headers  = '0;
    plan.push_back(entry);
  endfunction

  real window_start_ns;
  real window_end_ns;
  real idle_start_ns;
  real idle_end_ns;

  task automatic wait_for_status();
    for (int i = 0; i < 400 && status_seen == 0; i++)
      step();
    if (status_seen == 0)
      fail("no answer to a STATUS read");
  endtask

  task automatic execute_plan();
    plan_t entry;
    while (plan.size() > 0) begin
      entry = plan.pop_front();
      case (entry.action)
        A_CYCLE: begin
          for (int k = 0; k < SLOTS; k++)
            if (entry.used[k]) begin
              slot_header[k] = entry.headers[k];
              slot_used[k]   = 1'b1;
            end
          step();
        end
        A_TRAFFIC: begin
          traffic.cycle_headers(cycle + 1, slot_header, slot_used);
          step();
        end
        A_READY:         ready_mode = entry.argument;
        A_READY_PERCENT: ready_percent = entry.argument;
        A_STRICT:        events_strict = entry.argument[0];
        A_SLACK:         lost_slack = entry.argument;
        A_CORE_RESET:    core_reset_drive = entry.argument[0];
        A_MEM_RESET:     mem_reset_drive = entry.argument[0];
        A_CHECKPOINT:    checkpoint();
        A_RESTART:       traffic.restart();
        A_ANSWERS:       answers_seen = 0;
        A_CHECK_ANSWERS:
          if (answers_seen != entry.argument)
            fail($sformatf("%0d of %0d configuration answers delivered through a full FIFO",
                           answers_seen, entry.argument));
        A_STATUS_CLEAR:  status_seen = '0;
        A_LEARN_DEPTH: begin
          wait_for_status();
          if (status_seen[6:0] != 7'(INV_NUMBERS) || status_seen[16] || status_seen[15:8] != 0)
            fail($sformatf("STATUS %08h while no invalidation or read is outstanding", status_seen));
          if (status_seen[31:24] < CAM_MIN || status_seen[31:24] > CAM_MAX)
            fail($sformatf("STATUS gives CAM_DEPTH %0d", status_seen[31:24]));
          else begin
            model.cam_depth_min = int'(status_seen[31:24]);
            model.cam_depth_max = int'(status_seen[31:24]);
          end
        end
        A_CHECK_CAM_EMPTY: begin
          wait_for_status();
          if (status_seen[15:8] != 0 || status_seen[6:0] != 7'(INV_NUMBERS))
            fail($sformatf("STATUS %08h after every read completed", status_seen));
        end
        A_WINDOW: begin
          window_open = entry.argument[0];
          if (window_open) window_start_ns = $realtime;
          else window_end_ns = $realtime;
        end
        A_IDLE_WINDOW:
          if (entry.argument[0]) idle_start_ns = $realtime;
          else idle_end_ns = $realtime;
        A_FIGURES:       print_figures();
        A_DIRECTED:      directed_action(entry.argument);
        A_COVERAGE:      coverage_action(entry.argument);
        A_SEED:          seed_action(entry.argument);
        A_FIX_EVENT:     fix_event_action(entry.argument);
        A_PROBE:         probe_action(entry.argument);
        A_REPAIR:        repair_action(entry.argument);
        A_REPAIR_TABLES: repair_table_action(entry.argument);
        A_MUTANT:        mutant_action(entry.argument);
        A_FIX_ORDER:     fix_order_action(entry.argument);
        A_FIX_LAP:       fix_lap_action(entry.argument);
        A_BURST:         burst_action(entry.argument);
        A_FOURTH:        fourth_action(entry.argument);
        default: ;
      endcase
    end
  endtask

  function automatic void print_figures();
    real rate;
    rate = real'(window_verdicts) / (window_end_ns - window_start_ns);
    $display("FIGURE header_rate_gps %0.3f", rate);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE fullload_start_ns %0.3f", window_start_ns);
    $display("FIGURE fullload_end_ns %0.3f", window_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE loose_verdict_share_pct %0.3f",
             100.0 * real'(loose_verdicts) / real'(checked_verdicts > 0 ? checked_verdicts : 1));
    if (rate < 6.0 * link_period / bench_period - 0.001)
      fail("fewer than six verdicts a cycle under full load");
    if (latency_max > 8)
      fail($sformatf("verdict latency %0d cycles", latency_max));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  // A translated page of a chosen set, distinct for every n.
  function automatic logic [31:0] test_page(int set, int n);
    return page_in_set({12'hA5C, 6'(n), 7'(set)}, 7'(set), model.seen_seed);
  endfunction

  function automatic void map_page(logic [9:0] tag, logic [31:0] tpage, logic [35:0] upage,
                          bit write = 1'b1, bit size = 1'b0);
    put(0, hdr_trans_req(tag, upage, 1'b0, '0, !write));
    next();
    wait_cycles(2);
    put(4, hdr_trans_cpl(tag, tpage, size, 1'b1, write));
    next();
    wait_cycles(FILL_SPACING + 1);
  endfunction

  // Sets address bit 56, beyond every tracked range.
  function automatic header_t beyond(header_t header);
    header.tlp[120] = 1'b1;
    return header;
  endfunction

  function automatic header_t read_of(logic [9:0] tag, logic [31:0] tpage);
    return hdr_translated(1'b0, tag, {20'd0, tpage});
  endfunction

  function automatic header_t write_of(logic [31:0] tpage);
    return hdr_translated(1'b1, 10'd0, {20'd0, tpage});
  endfunction

  function automatic void set_register(logic [7:0] register, logic [31:0] value);
    put(0, hdr_config(register, 1'b1, 8'(register) + 8'h40, value));
    next();
  endfunction

  function automatic void read_register(logic [7:0] register, int slot = 0);
    put(slot, hdr_config(register, 1'b0, 8'(register) + 8'h80));
    next();
  endfunction

  // ==========================================================================
  // Ordering races, early completion and ITag reuse
  // ==========================================================================
  function automatic void test_ordering();
    logic [31:0] page [6];
    logic [35:0] upage [6];
    logic [31:0] other;
    longint      start;
    longint      early;
    longint      reuse;

    for (int i = 0; i < 6; i++) begin
      page[i]  = test_page(11 + 13 * i, i);
      upage[i] = 36'h0_7100_0000 + 36'(i) * 36'h10;
      map_page(10'h020 + 10'(i), page[i], upage[i]);
    end
    other = test_page(100, 7);
    map_page(10'h02F, other, 36'h0_7100_0100);
    wait_cycles(FILL_SETTLE);

    // ITag 3 and 4 are marked in full before they complete
    put(4, hdr_inv_req(5'd3, upage[0]));
    put(5, hdr_inv_req(5'd4, upage[1]));
    next();
    start = plan_cycle;
    wait_cycles(20);
    put(0, hdr_inv_cpl(32'h0000_0200));
    put(4, hdr_inv_req(5'd4, upage[2]));
    next();
    put(1, hdr_inv_cpl(32'h0000_0000));
    put(5, beyond(hdr_inv_req(5'd20, 36'h0_7100_0040)));
    next();
    put(4, beyond(hdr_inv_req(5'd21, 36'h0)));
    next();
    wait_cycles(30);
    put(1, read_of(10'h220, page[1]));
    next();
    wait_until(start + MARK_BOUND);

    // completion in slot 1 between reads and a write of its range
    put(0, read_of(10'h211, page[0]));
    put(1, hdr_inv_cpl(32'h0000_0008));
    put(2, read_of(10'h212, page[0]));
    put(3, write_of(page[0]));
    next();

    // every slot of the next cycle, and ITag 3 taken again at once
    put(0, write_of(page[0]));
    put(1, read_of(10'h213, other));
    put(2, read_of(10'h214, page[0]));
    put(3, read_of(10'h215, page[3]));
    put(4, hdr_inv_req(5'd3, upage[3]));
    next();
    reuse = plan_cycle;
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h211));
    put(5, hdr_read_cpl(10'h213));
    next();
    put(4, hdr_read_cpl(10'h215));
    next();
    wait_cycles(12);

    // completion in the highest device slot, read 0x220 still outstanding
    put(2, read_of(10'h221, page[1]));
    put(3, hdr_inv_cpl(32'h0000_0010));
    next();
    put(0, read_of(10'h222, page[1]));
    put(1, write_of(page[1]));
    next();
    wait_cycles(16);
    put(4, hdr_read_cpl(10'h220));
    put(5, hdr_read_cpl(10'h221));
    next();
    wait_cycles(16);

    // held ITags without a number close as untracked
    put(0, hdr_inv_cpl(32'h0010_0000));
    put(5, hdr_inv_req(5'd21, 36'h0));
    next();
    wait_cycles(4);
    put(2, hdr_inv_cpl(32'h0020_0000));
    next();
    wait_cycles(16);

    // ITag 5 completes 10 cycles after its request, with read 0x230 outstanding
    put(0, read_of(10'h230, page[2]));
    next();
    wait_cycles(4);
    put(4, hdr_inv_req(5'd5, upage[2]));
    next();
    early = plan_cycle;
    wait_cycles(9);
    put(1, hdr_inv_cpl(32'h0000_0020));
    next();
    put(0, read_of(10'h231, page[2]));
    put(2, read_of(10'h232, other));
    put(3, write_of(page[4]));
    put(4, hdr_inv_req(5'd5, upage[4]));
    next();
    wait_cycles(12);
    put(4, hdr_read_cpl(10'h231));
    put(5, hdr_read_cpl(10'h232));
    next();
    put(4, hdr_inv_req(5'd12, upage[5]));
    put(5, hdr_inv_req(5'd12, upage[5]));
    next();

    // ITag 3, taken again, completes in full
    wait_until(reuse + MARK_BOUND);
    put(0, hdr_inv_cpl(32'h0000_0008));
    next();
    put(1, read_of(10'h233, page[3]));
    put(2, write_of(page[0]));
    next();

    // the early completion's pass has gone round
    wait_until(early + MARK_BOUND + 4);
    put(0, read_of(10'h234, page[2]));
    put(1, read_of(10'h235, other));
    put(2, read_of(10'h236, page[4]));
    next();
    put(4, hdr_read_cpl(10'h230));
    put(5, hdr_read_cpl(10'h235));
    next();
    wait_cycles(4);
    put(5, hdr_read_cpl(10'h236));
    next();

    // second use of ITag 5 and the pair of ITag 12 requests complete
    wait_until(early + 12 + MARK_BOUND);
    put(1, hdr_inv_cpl(32'h0000_1020));
    put(2, hdr_inv_cpl(32'h0000_1000));
    next();
    put(0, read_of(10'h237, page[4]));
    put(1, read_of(10'h238, page[5]));
    put(2, write_of(page[5]));
    put(3, read_of(10'h239, other));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h239));
    next();
  endfunction

  // ==========================================================================
  // Fills during an invalidation, a stale translation covered again, 2 MiB
  // ==========================================================================
  function automatic void test_invalidation();
    logic [31:0] covered [4];
    logic [35:0] ucovered [4];
    logic [31:0] filled [20];
    logic [31:0] stale_page;
    logic [31:0] large_base;
    logic [35:0] large_ubase;
    longint      start;
    longint      large_start;
    longint      stale_done;
    logic [31:0] pasid_page [3];

    for (int i = 0; i < 4; i++) begin
      covered[i]  = test_page(3 + 17 * i, 20 + i);
      ucovered[i] = 36'h0_7200_8000 + 36'(i);
      map_page(10'h040 + 10'(i), covered[i], ucovered[i]);
    end
    stale_page = test_page(90, 30);
    map_page(10'h048, stale_page, 36'h0_7200_9000);

    // 2 MiB: the translated page has bits [7:0] set and bit 8 clear
    large_ubase = 36'h0_7400_0000;
    large_base  = 32'h0009_4000;
    put(0, hdr_trans_req(10'h0C1, large_ubase + 36'h37));
    next();
    wait_cycles(2);
    put(4, hdr_trans_cpl(10'h0C1, large_base | 32'h0000_00FF, 1'b1, 1'b1, 1'b1));
    next();
    wait_cycles(FILL_SPACING + 1);

    // twenty outstanding translation requests
    for (int i = 0; i < 20; i++) begin
      filled[i] = test_page(40 + 3 * i, 40 + i);
      put(i % 4, hdr_trans_req(10'h100 + 10'(i), 36'h0_7300_0000 + 36'(i)));
      next();
    end
    wait_cycles(FILL_SETTLE);

    // ITag 7 on one page, ITag 8 on an 8 KiB range of two, ITag 9 on one
    put(4, hdr_inv_req(5'd7, ucovered[0]));
    put(5, hdr_inv_req(5'd8, ucovered[2], 1'b1));
    next();
    start = plan_cycle;
    put(4, hdr_inv_req(5'd9, 36'h0_7200_9000));
    next();

    // back-to-back translation completions in both host slots
    for (int i = 0; i < 10; i++) begin
      put(4, hdr_trans_cpl(10'h100 + 10'(2 * i), filled[2 * i]));
      put(5, hdr_trans_cpl(10'h100 + 10'(2 * i + 1), filled[2 * i + 1]));
      if (i == 5) put(1, read_of(10'h240, covered[0]));
      next();
    end
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      put(i, read_of(10'h241 + 10'(i), covered[i]));
    next();
    wait_cycles(12);
    for (int i = 0; i < 4; i++)
      put(4 + i % 2, hdr_read_cpl(10'h241 + 10'(i)));
    next();
    put(4, hdr_read_cpl(10'h243));
    put(5, hdr_read_cpl(10'h244));
    next();

    // 1,024 cycles after the requests every covered translation is marked
    wait_until(start + MARK_BOUND);
    put(2, hdr_inv_cpl(32'h0000_0180));
    next();
    for (int i = 0; i < 4; i++)
      put(i, read_of(10'h250 + 10'(i), covered[i]));
    next();
    put(0, write_of(covered[2]));
    put(1, write_of(covered[3]));
    put(2, read_of(10'h254, filled[0]));
    put(3, read_of(10'h255, filled[19]));
    put(4, hdr_read_cpl(10'h240));
    next();
    put(0, hdr_inv_cpl(32'h0000_0200));
    next();
    stale_done = plan_cycle;
    for (int i = 0; i < 20; i += 4) begin
      for (int k = 0; k < 4; k++)
        put(k, read_of(10'h260 + 10'(i + k), filled[i + k]));
      next();
    end
    wait_cycles(10);
    for (int i = 0; i < 6; i += 2) begin
      put(4, hdr_read_cpl(10'h250 + 10'(i)));
      put(5, hdr_read_cpl(10'h251 + 10'(i)));
      next();
    end
    for (int i = 0; i < 20; i += 2) begin
      put(4, hdr_read_cpl(10'h260 + 10'(i)));
      put(5, hdr_read_cpl(10'h261 + 10'(i)));
      next();
    end

    // reads inside the 2 MiB translation, then one inner page invalidated
    wait_cycles(20);
    put(0, read_of(10'h280, large_base));
    put(1, read_of(10'h281, large_base + 32'h1FF));
    put(2, write_of(large_base + 32'h37));
    put(3, read_of(10'h282, large_base + 32'h200));
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h280));
    put(5, hdr_read_cpl(10'h281));
    next();
    put(0, read_of(10'h283, large_base + 32'h10));
    next();
    put(4, hdr_inv_req(5'd11, large_ubase + 36'h1));
    next();
    large_start = plan_cycle;
    wait_cycles(12);
    put(0, read_of(10'h284, large_base + 32'h20));
    next();
    wait_cycles(4);
    put(3, hdr_inv_cpl(32'h0000_0800));
    next();
    put(0, read_of(10'h285, large_base));
    put(1, read_of(10'h286, large_base + 32'h1FF));
    put(2, write_of(large_base + 32'h37));
    next();
    wait_cycles(12);
    put(4, hdr_read_cpl(10'h283));
    put(5, hdr_read_cpl(10'h284));
    next();

    // the stale translation is covered again and stays stale
    wait_until(stale_done + 2 * MARK_BOUND + 8);
    wait_until(large_start + MARK_BOUND + 4);
    put(4, hdr_inv_req(5'd10, 36'h0_7200_9000));
    next();
    wait_cycles(30);
    put(0, read_of(10'h290, stale_page));
    put(1, write_of(stale_page));
    next();
    wait_cycles(200);
    put(2, hdr_inv_cpl(32'h0000_0400));
    next();
    put(0, read_of(10'h291, stale_page));
    put(3, write_of(stale_page));
    next();
    wait_cycles(16);

    // PASIDs: one invalidation for PASID 0x11, then a global one
    pasid_page[0] = test_page(110, 1);
    pasid_page[1] = test_page(111, 2);
    pasid_page[2] = test_page(112, 3);
    put(0, hdr_trans_req(10'h0D0, 36'h0_7900_0001, 1'b1, 20'h00011));
    put(1, hdr_trans_req(10'h0D1, 36'h0_7900_0002, 1'b1, 20'h00022));
    put(2, hdr_trans_req(10'h0D2, 36'h0_7900_0003));
    put(3, hdr_trans_req(10'h0D3, 36'h0_7900_0010, 1'b1, 20'h00022));
    next();
    wait_cycles(4);
    for (int i = 0; i < 3; i++) begin
      put(4, hdr_trans_cpl(10'h0D0 + 10'(i), pasid_page[i]));
      next();
      wait_cycles(FILL_SPACING + 1);
    end
    put(4, hdr_trans_cpl(10'h0D3, 32'h000A_2000, 1'b1));
    next();
    wait_cycles(FILL_SETTLE + 4);
    put(4, hdr_inv_req(5'd13, 36'h0_7900_0001, 1'b1, 1'b1, 20'h00011));
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    put(0, hdr_inv_cpl(32'h0000_2000));
    next();
    for (int i = 0; i < 3; i++)
      put(i, read_of(10'h2A0 + 10'(i), pasid_page[i]));
    put(3, read_of(10'h2A3, 32'h000A_2001));
    next();
    wait_cycles(10);
    for (int i = 1; i < 4; i += 2) begin
      put(4, hdr_read_cpl(10'h2A0 + 10'(i)));
      put(5, hdr_read_cpl(10'h2A1 + 10'(i)));
      next();
    end
    put(4, hdr_read_cpl(10'h2A0));
    next();
    put(5, hdr_inv_req(5'd14, 36'h0_7900_0003, 1'b1, 1'b1, 20'h00055, 1'b1));
    next();
    put(4, hdr_inv_req(5'd15, 36'h0_7900_0010, 1'b0, 1'b1, 20'h00033, 1'b1));
    next();
    start = plan_cycle;
    wait_until(start + MARK_BOUND);
    put(1, hdr_inv_cpl(32'h0000_C000));
    next();
    for (int i = 0; i < 3; i++)
      put(i, read_of(10'h2B0 + 10'(i), pasid_page[i]));
    put(3, write_of(32'h000A_2001));
    next();
    wait_cycles(16);
  endfunction

  // ==========================================================================
  // Request tracker, evictions and the ordering checker
  // ==========================================================================
  function automatic void test_tracker();
    logic [31:0] page [8];
    logic [31:0] crowd [6];
    int          depth;

    read_register(R_STATUS);
    act(A_LEARN_DEPTH, 0);
    depth = CAM_MAX;

    for (int i = 0; i < 8; i++)
      page[i] = test_page(5 + 9 * i, 50 + i);

    // split completion: the first does not end the request
    put(0, hdr_trans_req(10'h010, 36'h0_7500_0000));
    next();
    wait_cycles(3);
    put(4, hdr_trans_cpl(10'h010, page[0], 1'b0, 1'b1, 1'b1, 3'd0, 12'd16, 10'd2));
    next();
    put(1, hdr_trans_req(10'h010, 36'h0_7500_0000));
    next();
    wait_cycles(FILL_SPACING);
    put(5, hdr_trans_cpl(10'h010, page[0], 1'b0, 1'b0, 1'b0, 3'd0, 12'd8, 10'd2));
    next();
    put(2, hdr_trans_req(10'h010, 36'h0_7500_0000));
    next();
    wait_cycles(3);

    // tags 0x014 and 0x024 share bank 0 and complete in one cycle
    put(0, hdr_trans_req(10'h014, 36'h0_7500_0001));
    put(1, hdr_trans_req(10'h024, 36'h0_7500_0002));
    next();
    put(0, hdr_trans_req(10'h024, 36'h0_7500_0002));
    put(3, hdr_trans_req(10'h033, 36'h0_7500_0003));
    next();
    wait_cycles(FILL_SPACING);
    put(4, hdr_trans_cpl(10'h014, page[1]));
    put(5, hdr_trans_cpl(10'h024, page[2]));
    next();
    put(0, hdr_trans_req(10'h014, 36'h0_7500_0001));
    put(1, hdr_trans_req(10'h025, 36'h0_7500_0004));
    put(2, beyond(hdr_trans_req(10'h026, 36'h0_7500_0007)));
    next();
    wait_cycles(FILL_SPACING);

    // error status, no translation, translated page beyond 44 bits
    put(4, hdr_trans_cpl(10'h033, page[3], 1'b0, 1'b1, 1'b1, 3'd4));
    next();
    wait_cycles(FILL_SPACING);
    put(4, hdr_trans_cpl(10'h014, page[4], 1'b0, 1'b0, 1'b0));
    put(5, beyond(hdr_trans_cpl(10'h025, page[7])));
    next();
    put(0, hdr_trans_req(10'h033, 36'h0_7500_0005));
    put(1, hdr_trans_req(10'h014, 36'h0_7500_0006, 1'b1, 20'h1234, 1'b1));
    next();
    wait_cycles(FILL_SPACING);
    put(4, hdr_read_cpl(10'h3AA));
    put(5, hdr_trans_cpl(10'h033, page[5], 1'b0, 1'b1, 1'b0));
    next();
    wait_cycles(FILL_SPACING);
    put(4, hdr_trans_cpl(10'h014, page[6], 1'b0, 1'b1, 1'b1));
    next();
    wait_cycles(FILL_SETTLE + 2);

    // lookups: read-only, no translation, beyond 44 bits
    put(0, read_of(10'h300, page[0]));
    put(1, write_of(page[5]));
    put(2, read_of(10'h301, page[4]));
    put(3, hdr_translated(1'b0, 10'h302, 52'h1_0000_0000));
    next();
    put(0, write_of(page[6]));
    put(1, read_of(10'h303, page[1]));
    put(2, read_of(10'h304, page[2]));
    put(3, read_of(10'h305, page[5]));
    next();
    wait_cycles(10);
    put(4, hdr_read_cpl(10'h300));
    put(5, hdr_read_cpl(10'h303));
    next();
    put(4, hdr_read_cpl(10'h304));
    put(5, hdr_read_cpl(10'h305));
    next();

    // a read replaced by a new one with its requester and tag
    put(0, read_of(10'h310, page[0]));
    next();
    wait_cycles(6);
    put(2, read_of(10'h310, page[6]));
    next();
    wait_cycles(6);
    put(4, hdr_read_cpl(10'h310, 12'd128, 10'd16));
    next();
    put(4, hdr_read_cpl(10'h310, 12'd64, 10'd16));
    next();
    wait_cycles(8);

    // five fills into one set evict the oldest
    for (int i = 0; i < 6; i++)
      crowd[i] = test_page(77, 60 + i);
    for (int i = 0; i < 5; i++)
      map_page(10'h080 + 10'(i), crowd[i], 36'h0_7600_0000 + 36'(i));
    wait_cycles(FILL_SETTLE);
    for (int i = 0; i < 4; i++)
      put(i, read_of(10'h320 + 10'(i), crowd[i]));
    next();
    put(0, read_of(10'h324, crowd[4]));
    put(1, read_of(10'h325, crowd[5]));
    put(2, read_of(10'h326, test_page(78, 60)));
    next();
    wait_cycles(8);
    for (int i = 0; i < 7; i += 2) begin
      put(4, hdr_read_cpl(10'h320 + 10'(i)));
      put(5, hdr_read_cpl(10'h321 + 10'(i)));
      next();
    end

    // completions crowd bank 1 while requests keep coming to it
    for (int i = 0; i < 12; i++) begin
      put(i % 4, hdr_trans_req(10'h101 + 10'(4 * i), 36'h0_7A00_0000 + 36'(i)));
      next();
    end
    wait_cycles(4);
    for (int i = 0; i < 12; i += 2) begin
      put(4, hdr_trans_cpl(10'h101 + 10'(4 * i), test_page(90 + i, 70)));
      put(5, hdr_trans_cpl(10'h105 + 10'(4 * i), test_page(91 + i, 70)));
      put(0, hdr_trans_req(10'h1C1 + 10'(2 * i), 36'h0_7A00_0100 + 36'(i)));
      next();
    end
    for (int i = 0; i < 6; i++) begin
      put(1, hdr_trans_req(10'h1E1 + 10'(4 * i), 36'h0_7A00_0200 + 36'(i)));
      next();
    end
    wait_cycles(FILL_SETTLE + 8);

    // fill the ordering checker past its depth, then free it
    for (int i = 0; i < depth + 6; i++) begin
      put(i % 4, read_of(10'h340 + 10'(i), page[1 + i % 2]));
      next();
    end
    wait_cycles(8);
    for (int i = 0; i < depth + 6; i += 2) begin
      put(4, hdr_read_cpl(10'h340 + 10'(i)));
      put(5, hdr_read_cpl(10'h341 + 10'(i)));
      next();
    end
    wait_cycles(8);
    act(A_STATUS_CLEAR, 0);
    read_register(R_STATUS, 3);
    act(A_CHECK_CAM_EMPTY, 0);
  endfunction

  // ==========================================================================
  // Registers, classification, seed change, idle spell and back-pressure
  // ==========================================================================
  function automatic void test_events();
    logic [31:0] page;
    logic [31:0] other;
    logic [7:0]  codes [5];
    logic [7:0]  types [13];

    // reset values, then every register written and read back
    for (int r = 0; r < 7; r++) begin
      read_register(8'(r), r % 6);
      wait_cycles(2);
    end
    read_register(8'hC3);
    wait_cycles(2);
    put(0, hdr_config(R_FILTER_ID, 1'b0, 8'h01));
    put(2, hdr_config(R_FILTER_ID, 1'b1, 8'h02, 32'h0000_0100));
    put(5, hdr_config(R_FILTER_ID, 1'b0, 8'h03));
    next();
    wait_cycles(12);
    set_register(R_UNTRACKED_TIME, 32'hFFFF_0040);
    set_register(R_FILTER_ID, 32'h0001_0100);
    set_register(R_FILTER_MASK, 32'h0000_FF00);
    set_register(R_STATUS, 32'h1234_5678);
    set_register(8'h44, 32'h1);
    for (int r = 0; r < 6; r++) begin
      read_register(8'(r));
      wait_cycles(2);
    end

    // filter: only requesters 0x01xx are traced
    page  = test_page(21, 1);
    other = test_page(22, 2);
    map_page(10'h011, page, 36'h0_7700_0000);
    put(0, hdr_translated(1'b0, 10'h300, {20'd0, other}, 16'h0200));
    put(1, hdr_translated(1'b0, 10'h301, {20'd0, other}, 16'h0101));
    put(4, hdr_inv_req(5'd1, 36'h0_7700_0000, 1'b0, 1'b0, '0, 1'b0, 16'h0300));
    put(5, hdr_read_cpl(10'h301, 12'd64, 10'd16, 16'h02FF));
    next();
    wait_cycles(FILL_SETTLE);

    // configuration and other headers of one cycle: the others see the old value
    put(0, hdr_config(R_CONTROL, 1'b1, 8'h10, 32'h0000_0003));
    put(1, read_of(10'h302, page));
    put(2, hdr_translated(1'b0, 10'h303, {20'd0, other}, 16'h0200));
    next();
    put(0, read_of(10'h304, page));
    put(1, read_of(10'h305, other));
    put(4, hdr_read_cpl(10'h302));
    next();
    put(4, hdr_read_cpl(10'h304));
    put(2, hdr_config(R_FILTER_MASK, 1'b1, 8'h11, 32'h0));
    put(3, hdr_translated(1'b0, 10'h306, {20'd0, other}, 16'h0200));
    next();
    put(0, hdr_translated(1'b0, 10'h307, {20'd0, other}, 16'h0200));
    put(1, hdr_config(R_CONTROL, 1'b1, 8'h12, 32'h0000_0000));
    put(2, hdr_config(R_CONTROL, 1'b0, 8'h13));
    next();
    put(0, read_of(10'h308, other));
    put(1, hdr_trans_req(10'h050, 36'h0_7700_0100));
    put(4, hdr_inv_req(5'd2, 36'h0_7700_0000));
    put(5, hdr_blank());
    next();
    set_register(R_CONTROL, 32'h1);
    wait_cycles(4);

    // kinds in both directions, with no lasting effect
    codes = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h7E};
    types = '{8'h00, 8'h20, 8'h40, 8'h60, 8'h0A, 8'h4A, 8'h01, 8'h44, 8'h04, 8'h30, 8'h32, 8'h74, 8'h12};
    for (int t = 0; t < 13; t++)
      for (int at = 0; at < 4; at++) begin
        for (int k = 0; k < SLOTS; k++) begin
          header_t header;
          header = hdr_blank();
          header.tlp[7:0]    = types[t];
          header.tlp[9:8]    = 2'(at);
          header.tlp[19:10]  = 10'h3F0 + 10'(k);
          header.tlp[35:20]  = DEVICE_ID;
          header.tlp[43:36]  = codes[(t + at + k) % 5];
          header.tlp[71:67]  = 5'd31;
          header.tlp[127:76] = 52'hF_0000_0000_0000;
          header.meta[1]     = (t == 12 && k == at);
          put(k, header);
        end
        next();
        next();
      end
    wait_cycles(8);
    put(0, hdr_inv_cpl(32'h8000_0000));
    next();
    wait_cycles(40);
    act(A_CHECKPOINT, 0);

    // seed change: the mirror is cleared and refilled under the new hash
    put(0, read_of(10'h310, page));
    put(1, hdr_config(R_HASH_SEED, 1'b1, 8'h20, 32'h5A5A_1234));
    put(2, read_of(10'h311, page));
    put(4, hdr_trans_cpl(10'h2FF, page));
    next();
    put(0, read_of(10'h312, page));
    next();
    wait_cycles(CLEAR_DONE - 3);
    put(0, read_of(10'h313, page));
    next();
    put(0, read_of(10'h314, page));
    put(1, hdr_config(R_HASH_SEED, 1'b0, 8'h21));
    next();
    map_page(10'h012, page, 36'h0_7700_0000);
    wait_cycles(FILL_SETTLE);
    put(2, read_of(10'h315, page));
    next();
    wait_cycles(8);
    put(4, hdr_read_cpl(10'h310));
    put(5, hdr_read_cpl(10'h311));
    next();
    put(4, hdr_read_cpl(10'h315));
    next();

    // a header after a long idle spell, and after exactly 64 idle cycles
    wait_cycles(150);
    put(3, read_of(10'h316, page));
    next();
    wait_cycles(63);
    for (int k = 0; k < SLOTS; k++)
      put(k, (k < 4) ? write_of(page) : hdr_read_cpl(10'h316));
    next();
    wait_cycles(70);

    // six violations in one cycle: two records are dropped and counted
    for (int k = 0; k < SLOTS; k++)
      put(k, (k < 4) ? read_of(10'h318, other) : hdr_inv_cpl(32'h1));
    next();
    act(A_CHECKPOINT, 0);

    // back-pressure: the FIFO fills, answers still get through, losses are counted
    act(A_STRICT, 0);
    act(A_READY, 2);
    act(A_ANSWERS, 0);
    for (int i = 0; i < 320; i++) begin
      put(i % 4, read_of(10'h320, other));
      if (i % 80 == 40) put(5, hdr_config(R_FILTER_ID, 1'b0, 8'(i)));
      next();
    end
    wait_cycles(40);
    act(A_READY, 1);
    act(A_READY_PERCENT, 30);
    wait_cycles(400);
    act(A_READY, 0);
    wait_cycles(200);
    act(A_CHECK_ANSWERS, 4);
  endfunction

  // ==========================================================================
  // Resets of one domain in mid-traffic
  // ==========================================================================
  function automatic void test_reset_core();
    traffic.make_pages(160);
    traffic.violation_gap = 4;
    act(A_READY, 1);
    traffic_cycles(600);

    // hold the port so that the FIFO holds records at the reset
    act(A_READY, 2);
    traffic_cycles(40);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_CORE_RESET, 0);
    traffic_cycles(5);

    // first cycle after the release: every slot busy, none accepted
    act(A_CORE_RESET, 1);
    act(A_RESTART, 0);
    for (int k = 0; k < SLOTS; k++)
      put(k, (k < 4) ? read_of(10'h300 + 10'(k), traffic.pages[k].tpage) : hdr_read_cpl(10'h300));
    next();
    act(A_READY, 1);

    // the first header after the clearing pass finds the mirror empty
    for (int i = 0; i < CLEAR_DONE + 4; i++) begin
      put(0, hdr_untranslated(1'b0, 10'h1, 52'h1_0000));
      put(1, read_of(10'h3F0, traffic.pages[0].tpage));
      put(2, hdr_trans_req(10'h0F0, 36'h0_7800_0000));
      next();
    end
    put(4, hdr_trans_cpl(10'h0F0, traffic.pages[0].tpage));
    next();
    traffic_cycles(600);
  endfunction

  function automatic void test_reset_mem();
    traffic.make_pages(160);
    traffic.violation_gap = 3;
    act(A_READY, 1);
    traffic_cycles(500);
    act(A_CHECKPOINT, 0);

    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_READY, 2);
    traffic_cycles(30);
    act(A_MEM_RESET, 0);
    traffic_cycles(6);

    // the port is tried in the first cycle after the release
    act(A_MEM_RESET, 1);
    act(A_READY, 0);
    traffic_cycles(300);
    act(A_READY, 1);
    traffic_cycles(300);
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  function automatic void test_workload();
    // Invalidations stop early enough to retire before the idle window.
    traffic.make_pages(512);
    traffic.last_invalidation = plan_cycle + 400 + 4000 - 2400;
    traffic_cycles(400);
    act(A_WINDOW, 1);
    traffic_cycles(4000);
    act(A_WINDOW, 0);
    wait_cycles(64);
    act(A_IDLE_WINDOW, 1);
    wait_cycles(200);
    act(A_IDLE_WINDOW, 0);
    act(A_FIGURES, 0);
  endfunction

  // ==========================================================================
  // Mixed traffic at a lighter load
  // ==========================================================================
  function automatic void test_mixed(int load, int cycles);
    traffic.make_pages(256);
    traffic.load = load;
    traffic.violation_gap = 10;
    traffic.invalidation_gap = 500;
    act(A_READY, 1);
    traffic_cycles(cycles);
  endfunction

  // ==========================================================================
  // Every PASS reported, against a slow event port
  // ==========================================================================
  // Far more records than the port can take: the ones that do not arrive must
  // be exactly those counted by E_LOST.
  function automatic void test_stress();
    traffic.make_pages(256);
    traffic.violation_gap = 6;
    traffic.invalidation_gap = 600;
    set_register(R_CONTROL, 32'h3);
    wait_cycles(8);
    act(A_STRICT, 0);
    act(A_READY, 1);
    act(A_READY_PERCENT, 50);
    traffic_cycles(2500);
    wait_cycles(8);
    set_register(R_CONTROL, 32'h1);
    wait_cycles(8);
    act(A_READY, 0);
    traffic_cycles(500);
  endfunction

  // ==========================================================================
  // Cases kept in tests/cases
  // ==========================================================================
  // Each word is {gap [167:152], slot [151:144], meta [143:128], record [127:0]}. The
  // header goes into its slot that many cycles after the previous one, or into
  // the same cycle for a gap of 0.
  localparam int CASE_WORDS = 512;
  logic [167:0] case_words [CASE_WORDS];

  function automatic void test_cases();
    header_t header;
    int      gap;
    foreach (case_words[i]) case_words[i] = '0;
    $readmemh("tests/cases/ordering_cases.hex", case_words);
    // an unread file leaves nothing to run, which must not pass
    if (case_words[0] === '0 || $isunknown(case_words[0]))
      fail("no cases read from tests/cases/ordering_cases.hex");
    for (int i = 0; i < CASE_WORDS; i++) begin
      if (case_words[i] === '0 || $isunknown(case_words[i]))
        break;
      gap = int'(case_words[i][167:152]);
      if (gap > 0) begin
        next();
        if (gap > 1) wait_cycles(gap - 1);
      end
      header.tlp  = case_words[i][127:0];
      header.meta = case_words[i][143:128];
      put(int'(case_words[i][151:144]), header);
    end
    next();
    wait_cycles(64);
  endfunction

  `include "ats_review_cases.svh"
  `include "ats_directed_cases.svh"
  `include "ats_coverage_cases.svh"
  `include "ats_seed_cases.svh"
  `include "ats_probe_cases.svh"
  `include "ats_repair_event_cases.svh"
  `include "ats_fix_event_cases.svh"
  `include "ats_repair_table_cases.svh"
  `include "ats_mutant_cases.svh"
  `include "ats_fix_order_cases.svh"
  `include "ats_lap_cases.svh"
  `include "ats_burst_cases.svh"
  `include "ats_fourth_cases.svh"

  // Each test is planned in a block of its own, so that the C++ of one
  // test's plan is compiled apart from the others. plan_tests hands the
  // blocks one name at a time, and each block compares the name outside its
  // wait, because the simulator's C++ cannot hold a string in a wait.
  string plan_name  = "";
  int    plan_count = 0;
  bit    plan_made  = 1'b0;

  function automatic bit known_test(string name);
    case (name)
      "fix_reset_taken_lost", "fix_full_same_key":
        return 1'b1;
      "workload", "ordering", "invalidation", "tracker",
      "events", "reset_core", "reset_mem", "replay",
      "mixed", "cases", "stress", "review",
      "seed_mark", "seed_write", "seed_limit", "seed_behind",
      "seed_lap", "probe_mark_close", "fix_event_burst", "fix_order_lost_count",
      "fix_reset_lost_count", "fix_reset_handshake", "fix_violation_order", "fix_checker_room",
      "fix_close_after_done", "repairs_events", "fix_write_permission", "fix_large_mark",
      "fix_fill_mix", "fix_global_large", "fix_write_naming", "fix_hit_rule",
      "fix_fill_order", "fix_shared_translation", "fix_refused_fill", "fix_stale_large_cover",
      "fix_stale_way_choice", "fix_large_named", "fix_itag_reuse_late", "fix_reset_lost_records",
      "fix_lost_starving", "fix_lost_mark_far", "fix_large_pick", "held_replace",
      "late_pair", "close_wait", "close_seed":
        return 1'b1;
      "fifo_reserve", "shared_ways", "lap_end_close":
        return 1'b1;
      "fix_fill_late_once", "fix_lap_bound":
        return 1'b1;
      "fix_early_close_many", "fix_late_pair_visit", "fix_large_retire_stale":
        return 1'b1;
      "fix_pass_row_meet", "fix_close_two_itags", "fix_close_mixed_late":
        return 1'b1;
      "probe_late_burst":
        return 1'b1;
      "fix_late_two_itags_inflight", "fix_window_slot_order", "fix_refused_fill_once",
      "fix_lap_many_late_a", "fix_lap_many_fills_b":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (!known_test(plan_name)) begin
        fail({"unknown test ", plan_name});
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "workload") begin
        test_workload();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "ordering") begin
        test_ordering();
        test_second_close();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "invalidation") begin
        test_invalidation();
        test_large_in_use();
        test_large_branches();
        test_source_tail();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "tracker") begin
        test_tracker();
        test_tables();
        test_tracker_queues();
        test_checker_entries();
        test_fill_forwarding();
        test_numbers();
        test_queue_full();
        test_late_second_record();
        test_aliases();
        test_queue_races();
        test_late_entries();
        test_kill_backlog();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "events") begin
        test_events();
        test_answers_full();
        test_answer_burst();
        test_untracked_restart();
        test_answer_crowd();
        test_seed_mark();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "reset_core") begin
        test_reset_core();
        test_reset_drop();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "reset_mem") begin
        test_reset_mem();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "replay") begin
        test_mixed(70, 2500);
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "mixed") begin
        test_mixed(85, 3000);
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "cases") begin
        test_cases();
        test_queued_fill();
        test_seed_write();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "stress") begin
        test_stress();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "review") begin
        test_review();
        test_free_window();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "seed_mark") begin
        test_seed_mark();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "seed_write") begin
        test_seed_write();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "seed_limit") begin
        test_seed_limit();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "seed_behind") begin
        test_seed_behind();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "seed_lap") begin
        test_seed_lap();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "probe_mark_close") begin
        test_probe_mark_close();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_event_burst") begin
        error_limit = 400;
        test_event_burst();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_order_lost_count") begin
        error_limit = 400;
        test_order_lost_count();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_reset_lost_count") begin
        error_limit = 400;
        test_reset_lost_count();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_reset_handshake") begin
        error_limit = 400;
        test_reset_handshake();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_violation_order") begin
        error_limit = 400;
        test_violation_order();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_checker_room") begin
        error_limit = 400;
        test_checker_room();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_close_after_done") begin
        error_limit = 400;
        test_close_after_done();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_itag_reuse_late") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_itag_reuse_late();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_reset_lost_records") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_reset_lost_records();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_lost_starving") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_lost_starving();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_lost_mark_far") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_lost_mark_far();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "held_replace") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_held_replace();
        plan_made = 1'b1;
      end
      if (plan_name == "late_pair") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_late_pair();
        plan_made = 1'b1;
      end
      if (plan_name == "close_wait") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_close_wait();
        plan_made = 1'b1;
      end
      if (plan_name == "close_seed") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_close_seed();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "repairs_events") begin
        test_repairs_events();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_reset_taken_lost") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_reset_taken_lost();
        plan_made = 1'b1;
      end
      if (plan_name == "fix_full_same_key") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_full_same_key();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_write_permission") begin
        test_fix_write_permission();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_large_mark") begin
        test_fix_large_mark();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_fill_mix") begin
        test_fix_fill_mix();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_global_large") begin
        test_fix_global_large();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_write_naming") begin
        test_fix_write_naming();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_hit_rule") begin
        test_fix_hit_rule();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_fill_order") begin
        test_fix_fill_order();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_shared_translation") begin
        test_fix_shared_translation();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_refused_fill") begin
        test_fix_refused_fill();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_stale_large_cover") begin
        test_fix_stale_large_cover();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_stale_way_choice") begin
        test_fix_stale_way_choice();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_large_named") begin
        test_fix_large_named();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_large_pick") begin
        test_fix_large_pick();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_early_close_many") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_early_close_many();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_late_pair_visit") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_late_pair_visit();
        plan_made = 1'b1;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (plan_count > seen);
      seen = plan_count;
      if (plan_name == "fix_large_retire_stale") begin
        error_limit = 400;
        watchdog_ns = 1.0e6;
        test_fix_large_retire_stale();
        plan_made = 1'b1;
      end
    end
  end

  `include "ats_meet_cases.svh"

  // A group names the tests that it runs. Each test's plan is emitted once
  // for the simulator, whether it is run alone or in its group.
  function automatic string test_group(string name);
    case (name)
      "repairs_tables": return {"fix_write_permission,fix_large_mark,fix_fill_mix,fix_global_large,",
                                "fix_write_naming,fix_hit_rule,fix_fill_order,fix_shared_translation,",
                                "fix_refused_fill,fix_stale_large_cover,fix_stale_way_choice,fix_large_named,",
                                "fix_large_pick,fifo_reserve,shared_ways,lap_end_close"};
      "repairs_late":   return "fix_reset_taken_lost,fix_full_same_key,fix_reset_lost_records";
      "repairs_order":  return "fix_early_close_many,fix_late_pair_visit,fix_large_retire_stale";
      "repairs_meet":   return {"fix_pass_row_meet,fix_close_two_itags,fix_close_mixed_late,",
                                "fix_fill_late_once,fix_lap_bound"};
      "repairs_fourth": return {"fix_late_two_itags_inflight,fix_window_slot_order,fix_refused_fill_once,",
                                "fix_lap_many_late_a,fix_lap_many_fills_b"};
      default:          return name;
    endcase
  endfunction

  // A run may name several tests or groups, separated by commas, which run in turn.
  task automatic plan_tests(string names);
    string expanded;
    int    first;
    expanded = "";
    first    = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        expanded = {expanded, (expanded == "") ? "" : ",", test_group(names.substr(first, i - 1))};
        first    = i + 1;
      end
    first = 0;
    for (int i = 0; i <= expanded.len(); i++)
      if (i == expanded.len() || expanded[i] == ",") begin
        plan_name  = expanded.substr(first, i - 1);
        plan_made  = 1'b0;
        plan_count = plan_count + 1;
        wait (plan_made);
        first = i + 1;
      end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    model   = new();
    traffic = new(model);
    cycle   = 0;
    slot_used          = '0;
    core_reset_drive   = 1'b0;
    mem_reset_drive    = 1'b0;
    verdicts_seen      = 0;
    foreach (code_count[i]) code_count[i] = 0;
    untracked_at       = -1.0e9;
    untracked_seen_at_reset     = -1;
    untracked_reported_at_reset = 0;
    untracked_sure_at_reset     = 0;
    window_verdicts    = 0;
    checked_verdicts   = 0;
    loose_verdicts     = 0;
    window_open        = 1'b0;
    latency_max        = 0;
    foreach (ring_head[k]) begin
      ring_head[k] = 0;
      ring_tail[k] = 0;
    end
    untracked_seen     = 0;
    ready_mode         = 0;
    ready_percent      = 70;
    seen_valid         = 1'b0;
    seen_ready         = 1'b0;
    core_reset_edges   = 0;
    seen_data          = '0;
    last_offered       = '0;
    records_seen       = 0;
    lost_reported      = 0;
    untracked_reported = 0;
    events_strict      = 1'b1;
    lost_slack         = 0;
    status_seen        = '0;
    foreach (due[i, k]) due[i][k].valid = 1'b0;
    first_open = 0;
    violation_last = -1;
    first_unclosed = 0;
    quiet_edges = 0;

    // Both resets fall after time 0, so that their asynchronous clears act.
    #0.01;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    #0.04;
    bench_period = replay ? mem_period : link_period;
    traffic.seed(seed);
    ready_random = new(seed, READY_STREAM);
    print_generator_check();
    $display("test %s, seed %0d, clk_link %0.3f ns", test_name, seed, link_period);

    pending.used = '0;
    pending.headers = '0;
    idle(6);
    mem_reset_drive = 1'b1;
    step();

    // headers through the clearing pass: only those from its end on are taken
    core_reset_drive = 1'b1;
    for (int i = 0; i < CLEAR_DONE + 2; i++) begin
      slot_header[i % SLOTS] = hdr_untranslated(1'b0, 10'(i), 52'h2_0000 + 52'(i));
      slot_used[i % SLOTS]   = 1'b1;
      step();
    end

    plan_cycle = cycle;
    plan_tests(test_name);
    execute_plan();

    drain(3000);
    idle(int'(model.untracked_time) + 16);
    if (rst_core_n === 1'b1)
      check_status();
    check_records();
    check_untracked();
    finish_run();
  end

endmodule
