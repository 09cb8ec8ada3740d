// ============================================================================
// ats_probe_cases.svh : invalidation completion against the pass mark
// ============================================================================

  // ==========================================================================
  // Expected records
  // ==========================================================================
  localparam int PROBE_OPEN   = 0;
  localparam int PROBE_CLOSE  = 1;
  localparam int PROBE_WRITE  = 2;
  localparam int PROBE_FIRST  = 3;
  localparam int PROBE_REUSE  = 4;
  // Records of a completion or of the pass must leave within this many cycles.
  localparam int PROBE_WINDOW = 100;

  typedef struct {
    string       name;
    int          offset;
    logic [9:0]  tag;
    int          itag;
    logic [8:0]  entry;
  } probe_round_t;

  typedef struct {
    logic [63:0] record;
    longint      cycle;
  } probe_seen_t;

  probe_round_t probe_rounds [$];
  probe_seen_t  probe_records [$];
  bit           probe_open          = 1'b0;
  longint       probe_close_cycle   = -1;
  longint       probe_write_cycle   = -1;
  int           probe_write_code    = -1;
  int           probe_rounds_checked = 0;
  int           probe_failures      = 0;

  always @(posedge clk_mem)
    if (probe_open && rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
        ev_data[63:60] == E_ORDER && ev_data[52:37] == DEVICE_ID)
      probe_records.push_back('{record: ev_data, cycle: cycle});

  // The write's verdict is sampled as the directed cases sample theirs.
  always @(posedge bench_clk) begin
    #(bench_period / 4.0);
    if (probe_write_cycle >= 0 && probe_write_cycle + LATENCY == cycle + 1) begin
      probe_write_code  = (vd_valid[0] === 1'b1) ? int'(vd_code[3:0]) : -1;
      probe_write_cycle = -1;
    end
  end

  function automatic void probe_fail(probe_round_t item, string message);
    probe_failures++;
    fail($sformatf("probe offset %0d: %s", item.offset, message));
  endfunction

  function automatic string probe_list(probe_seen_t found [$]);
    string seen;
    seen = "";
    foreach (found[j])
      seen = {seen, $sformatf(" %016h (late %0d, ITag %0d, entry %03h) at cycle %0d", found[j].record,
                              found[j].record[59], found[j].record[58:54], found[j].record[26:18],
                              found[j].cycle)};
    return (seen == "") ? " none" : seen;
  endfunction

  // Every record of the round must name its read, and stray ones fail too.
  function automatic void probe_strays(probe_round_t item, string phase);
    foreach (probe_records[j])
      if (probe_records[j].record[36:27] != item.tag)
        probe_fail(item, $sformatf("%s: E_ORDER %016h at cycle %0d names no read of the round", phase,
                                   probe_records[j].record, probe_records[j].cycle));
  endfunction

  // Exactly one record for the covered read, late open, between the
  // completion and the end of the window.
  function automatic void probe_check_first();
    probe_round_t item;
    probe_seen_t  found [$];
    logic [63:0]  wanted;
    logic [63:0]  care;
    string        verdict;
    item   = probe_rounds[probe_rounds_checked];
    found  = probe_records.find(record) with (record.record[36:27] == item.tag);
    wanted = '0;
    wanted[63:60] = E_ORDER;
    wanted[58:54] = 5'(item.itag);
    wanted[52:37] = DEVICE_ID;
    wanted[36:27] = item.tag;
    wanted[26:18] = item.entry;
    care   = '1;
    care[59] = 1'b0;
    verdict = (probe_write_code < 0) ? "none" : verdict_name(probe_write_code);
    $display("PROBE offset %0d covering ITag %0d: write after the completion %s, E_ORDER%s",
             item.offset, item.itag, verdict, probe_list(found));
    if (found.size() != 1)
      probe_fail(item, $sformatf("covered read held at the last completion: %0d E_ORDER records, one expected:%s",
                                 found.size(), probe_list(found)));
    else if ((found[0].record & care) != (wanted & care))
      probe_fail(item, $sformatf("covered read: E_ORDER %016h, expected %016h with late 0 or 1",
                                 found[0].record, wanted));
    else if (found[0].cycle < probe_close_cycle || found[0].cycle > probe_close_cycle + PROBE_WINDOW)
      probe_fail(item, $sformatf("covered read: E_ORDER at cycle %0d, completion in cycle %0d",
                                 found[0].cycle, probe_close_cycle));
    probe_strays(item, "covering ITag");
    probe_records.delete();
  endfunction

  // The reused ITag covers nothing, so the read held across it gets no record.
  function automatic void probe_check_reuse();
    probe_round_t item;
    probe_seen_t  found [$];
    item  = probe_rounds[probe_rounds_checked];
    found = probe_records.find(record) with (record.record[36:27] == item.tag);
    $display("PROBE offset %0d reused ITag %0d, not covering: E_ORDER%s", item.offset, item.itag,
             probe_list(found));
    if (found.size() != 0)
      probe_fail(item, $sformatf("read not covered by the reused ITag: expected no E_ORDER, seen%s",
                                 probe_list(found)));
    probe_strays(item, "reused ITag");
    probe_records.delete();
    probe_open = 1'b0;
    probe_rounds_checked++;
  endfunction

  task automatic probe_action(int what);
    case (what)
      PROBE_OPEN: begin
        probe_records.delete();
        probe_open       = 1'b1;
        probe_write_code = -1;
      end
      PROBE_CLOSE: probe_close_cycle = cycle + 1;
      PROBE_WRITE: probe_write_cycle = cycle + 1;
      PROBE_FIRST: probe_check_first();
      PROBE_REUSE: probe_check_reuse();
      default:     fail($sformatf("unknown probe action %0d", what));
    endcase
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Each round starts from a core reset, so the pass stands at row 0 and
  // takes one two-cycle frame a row. The read sits on way 0 of set 5 (row
  // 10), or with +probe_last_row on way 3 of set 127, the last record of
  // the lap, and the completion sweeps across the cycle in which the pass
  // compares that record. Ways below the read's hold pages that no ITag
  // covers.
  localparam logic [35:0] PROBE_COVERED   = 36'h0_7D40_0000;
  localparam logic [35:0] PROBE_ASIDE     = 36'h0_7D80_0000;
  localparam int          PROBE_REUSE_GAP = 30;

  function automatic void probe_round(int round, int offset, int set, int way);
    probe_round_t item;
    logic [9:0]   tag;
    logic [31:0]  page;
    logic [35:0]  upage;
    int           itag;
    longint       request;
    longint       reuse;
    tag   = 10'h100 + 10'(round);
    itag  = 1 + round % 31;
    page  = test_page(set, 60 + round);
    upage = PROBE_COVERED + 36'(round);
    item.name   = $sformatf("completion %0d cycles after the request", offset);
    item.offset = offset;
    item.tag    = tag;
    item.itag   = itag;
    item.entry  = {7'(set), 2'(way)};
    probe_rounds.push_back(item);

    seed_reset();
    for (int below = 0; below < way; below++)
      map_apart(item.name, 10'h280 + 10'(below), test_page(set, 40 + below), PROBE_ASIDE + 36'h100 + 36'(below));
    map_apart(item.name, 10'h200 + 10'(round), page, upage);
    wait_cycles(FILL_SETTLE);
    act(A_PROBE, PROBE_OPEN);
    demand(item.name, 0, read_of(tag, page), only(V_PASS), $sformatf("covered read on row %0d", 2 * set + way / 2));
    next();
    wait_cycles(8);

    // covering invalidation, completed offset cycles after its request
    demand(item.name, 4, hdr_inv_req(5'(itag), upage), only(V_PASS), "covering invalidation");
    next();
    request = plan_cycle;
    wait_until(request + offset - 1);
    act(A_PROBE, PROBE_CLOSE);
    demand(item.name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "last completion of the covering ITag");
    next();
    act(A_PROBE, PROBE_WRITE);
    demand(item.name, 0, write_of(page), with_code(only(V_STALE), V_UNRESOLVED),
           "write to the covered page after the completion");
    next();
    wait_until(request + MARK_BOUND + 16);
    act(A_PROBE, PROBE_FIRST);

    // ITag reused on a range with no translation, the read still held
    demand(item.name, 4, hdr_inv_req(5'(itag), PROBE_ASIDE), only(V_PASS), "reused ITag, not covering");
    next();
    reuse = plan_cycle;
    wait_until(reuse + PROBE_REUSE_GAP - 1);
    demand(item.name, 0, hdr_inv_cpl(32'h1 << itag), only(V_PASS), "last completion of the reused ITag");
    next();
    wait_cycles(PROBE_WINDOW + 20);
    act(A_PROBE, PROBE_REUSE);
    put(4, hdr_read_cpl(tag));
    next();
    wait_cycles(16);
  endfunction

  function automatic void probe_sweep(bit last_row, int first, int last);
    int set;
    int way;
    set = last_row ? 127 : 5;
    way = last_row ? 3 : 0;
    for (int offset = first; offset <= last; offset++)
      probe_round(offset - first, offset, set, way);
  endfunction

  function automatic void test_probe_mark_close();
    error_limit = 400;
    if ($test$plusargs("probe_last_row"))
      probe_sweep(1'b1, 506, 524);
    else
      probe_sweep(1'b0, 4, 40);
  endfunction
