// ============================================================================
// ats_fix_event_cases.svh : resets after E_LOST and full checker keys
// ============================================================================

  localparam int FIX_EVENT_TAKEN = 0;

  // ==========================================================================
  // Reset around an E_LOST record at the port
  // ==========================================================================
  // TAKEN_AT_PORT asserts the reset at the first falling clk_core edge after
  // the E_LOST record is taken, or delay clk_core cycles after that edge.
  // TAKEN_HELD keeps ev_ready low while the E_LOST record is offered and
  // asserts the reset delay cycles after it was first offered, so the clear
  // discards it. TAKEN_INSIDE asserts the reset delay cycles after ev_ready
  // rises, while the E_LOST record still waits in the FIFO.
  localparam int TAKEN_AT_PORT      = 0;
  localparam int TAKEN_HELD         = 1;
  localparam int TAKEN_INSIDE       = 2;
  localparam int TAKEN_RECORDS      = 200;
  localparam int TAKEN_RESET_CYCLES = 10;
  localparam int TAKEN_BUDGET       = 400;

  typedef struct {
    int mode;
    int delay;
    bit core;
    int phase;
  } taken_round_t;

  taken_round_t taken_rounds [$];
  bit           taken_armed   = 1'b0;
  bit           taken_seen    = 1'b0;
  bit           taken_holding = 1'b0;
  bit           taken_at_once = 1'b0;
  bit           taken_core    = 1'b0;
  longint       taken_cycle   = 0;
  longint       taken_falls   = 0;

  always @(negedge clk_mem)
    taken_falls++;

  function automatic void taken_reset_assert(bit core);
    if (core) core_reset_drive = 1'b0;
    else mem_reset_drive = 1'b0;
  endfunction

  // The bench hands a record taken at the port to the model at the next
  // falling clk_mem edge, and the model drops every record not yet handed
  // over when a reset is asserted. The port is therefore held from the take,
  // or from two cycles before the reset, so that only the E_LOST record can
  // be in between. A delay of 0 must reach the reset drive before the next
  // bench edge.
  always @(posedge clk_mem)
    if (taken_armed && !taken_seen && rst_mem_n === 1'b1 && ev_valid === 1'b1 &&
        ev_ready === 1'b1 && ev_data[63:60] == E_LOST) begin
      taken_seen  = 1'b1;
      taken_cycle = cycle;
      ready_mode  = 2;
      if (taken_at_once)
        taken_reset_assert(taken_core);
    end

  // The ready value for the next edge is set at the falling edge, so holding
  // it from here keeps the offered E_LOST record from being taken.
  always @(ev_valid or ev_data)
    if (taken_holding && ev_valid === 1'b1 && ev_data[63:60] == E_LOST) begin
      ready_mode = 2;
      if (!taken_seen) begin
        taken_seen  = 1'b1;
        taken_cycle = cycle;
      end
    end

  // The bench skips the hand-over when rst_mem_n has fallen after the
  // transfer. A count record taken just before a memory reset needs no
  // match, so it is handed over here. A skipped violation record stays
  // among those that may be lost.
  bit          taken_moved  = 1'b0;
  logic [63:0] taken_record = '0;

  always @(posedge clk_mem) begin
    taken_moved  = rst_mem_n === 1'b1 && ev_valid === 1'b1 && ev_ready === 1'b1 &&
                   (ev_data[63:60] == E_LOST || ev_data[63:60] == E_UNTRACKED);
    taken_record = ev_data;
  end

  always @(negedge clk_mem)
    if (taken_moved && rst_mem_n !== 1'b1) begin
      taken_moved = 1'b0;
      take_record(taken_record);
    end

  // Steps exactly TAKEN_BUDGET cycles, so that the plan keeps its count.
  task automatic taken_lost_action();
    taken_round_t round;
    longint       low_at;
    int           steps;
    round  = taken_rounds.pop_front();
    low_at = -1;
    steps  = 0;

    // ev_ready rises at the next falling clk_mem edge, and the take follows
    // a fixed number of cycles later, so the four phases of that edge give
    // the four phases of the take against clk_core.
    while (round.phase >= 0 && steps < TAKEN_BUDGET && (taken_falls + 1) % 4 != round.phase) begin
      step();
      steps++;
    end

    taken_core    = round.core;
    taken_seen    = (round.mode == TAKEN_INSIDE);
    taken_cycle   = cycle;
    taken_at_once = (round.mode == TAKEN_AT_PORT && round.delay == 0);
    taken_holding = (round.mode == TAKEN_HELD);
    taken_armed   = (round.mode == TAKEN_AT_PORT);
    ready_mode    = 0;

    while (steps < TAKEN_BUDGET) begin
      if (taken_seen && low_at < 0 && cycle + 1 >= taken_cycle + round.delay)
        ready_mode = 2;
      if (taken_seen && low_at < 0 && !taken_at_once && cycle == taken_cycle + round.delay)
        taken_reset_assert(round.core);
      if (low_at >= 0 && cycle + 1 == low_at + TAKEN_RESET_CYCLES) begin
        core_reset_drive = 1'b1;
        mem_reset_drive  = 1'b1;
        taken_holding    = 1'b0;
        ready_mode       = 0;
      end
      step();
      steps++;
      if (low_at < 0 && (round.core ? rst_core_n : rst_mem_n) === 1'b0)
        low_at = cycle;
    end

    taken_armed   = 1'b0;
    taken_at_once = 1'b0;
    if (!taken_seen)
      fail($sformatf("no E_LOST record %s within %0d cycles",
                     (round.mode == TAKEN_HELD) ? "offered" : "taken", TAKEN_BUDGET));
    else if (low_at < 0)
      fail("the reset of a taken E_LOST round was never asserted");
    taken_holding    = 1'b0;
    core_reset_drive = 1'b1;
    mem_reset_drive  = 1'b1;
    ready_mode       = 0;
  endtask

  // With ev_ready low, TAKEN_RECORDS violations one a cycle fill the FIFO to
  // 124 records and the queue in front of it to 16, and 60 are counted. Every
  // record made is then delivered or counted once, within four (interface,
  // sections 6.3 and 9). A core reset adds its E_CLEARED record.
  function automatic void taken_round(string name, int mode, int delay, bit core, int phase = -1);
    repair_check_t item;
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 0);
    act(A_SLACK, 4);
    act(A_READY, 2);
    act(A_REPAIR, REPAIR_OPEN);
    for (int i = 0; i < TAKEN_RECORDS; i++) begin
      violation(name, 0);
      next();
    end
    wait_cycles(20);

    taken_rounds.push_back('{mode: mode, delay: delay, core: core, phase: phase});
    act(A_FIX_EVENT, FIX_EVENT_TAKEN);
    plan_cycle += TAKEN_BUDGET;
    wait_cycles(core ? CLEAR_DONE + REPAIR_SETTLE : REPAIR_SETTLE);

    item = repair_expect(name);
    item.made_low  = TAKEN_RECORDS + int'(core) - 4;
    item.made_high = TAKEN_RECORDS + int'(core) + 4;
    if (mode == TAKEN_AT_PORT) begin
      item.violations_low  = FIFO_OPEN;
      item.violations_high = FIFO_OPEN + FRONT_QUEUE;
    end
    repair_plan_check(item);
    act(A_CHECKPOINT, 0);
    act(A_STRICT, 1);
  endfunction

  function automatic void test_fix_reset_taken_lost();
    repair_reset();
    for (int domain = 0; domain < 2; domain++) begin
      string reset_name;
      reset_name = (domain == 0) ? "core" : "memory";
      for (int phase = 0; phase < 4; phase++)
        taken_round($sformatf("%s reset 0 cycles after E_LOST is taken, phase %0d", reset_name, phase),
                    TAKEN_AT_PORT, 0, domain == 0, phase);
      for (int delay = 1; delay <= 6; delay += (delay < 3) ? 1 : 3)
        taken_round($sformatf("%s reset %0d cycles after E_LOST is taken", reset_name, delay),
                    TAKEN_AT_PORT, delay, domain == 0);
      taken_round($sformatf("%s reset while E_LOST is offered and not taken", reset_name),
                  TAKEN_HELD, 3, domain == 0);
      taken_round($sformatf("%s reset while E_LOST waits in the FIFO", reset_name),
                  TAKEN_INSIDE, 60, domain == 0);
    end
  endfunction

  // ==========================================================================
  // One requester and tag more than once in a cycle
  // ==========================================================================
  // A round holds the given reads (tags from 10'h220) and then sends keys[],
  // four slots a cycle: KEY_NEW and KEY_OTHER are keys that no held read
  // has, KEY_HELD is the first held read's key. In link order a read that
  // finds the checker full is counted as untracked and not entered, and a
  // read whose key has an entry replaces it and gives E_CAM_REPLACED
  // (interface, sections 5.3 and 5.5).
  localparam int KEY_NONE  = 0;
  localparam int KEY_NEW   = 1;
  localparam int KEY_OTHER = 2;
  localparam int KEY_HELD  = 3;

  function automatic logic [9:0] key_tag(int key);
    case (key)
      KEY_NEW:   return 10'h300;
      KEY_OTHER: return 10'h301;
      default:   return 10'h220;
    endcase
  endfunction

  function automatic void key_round(string name, int held, int keys [$], int in_use, int untracked,
                                    int replaced);
    logic [31:0] page;
    page = test_page(31, 57);
    room_start(name, held, page);
    act(A_REPAIR, REPAIR_OPEN);
    for (int i = 0; i < keys.size(); i++) begin
      if (keys[i] != KEY_NONE)
        demand(name, i % D2H_SLOTS, read_of(key_tag(keys[i]), page), only(V_PASS), "read");
      if (i % D2H_SLOTS == D2H_SLOTS - 1)
        next();
    end
    room_finish(name, in_use, in_use, untracked, replaced, replaced);
  endfunction

  function automatic string slot_list(int keys [$]);
    string text;
    text = "";
    foreach (keys[i])
      if (keys[i] != KEY_NONE)
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", i)};
    return text;
  endfunction

  function automatic void test_fix_full_same_key();
    int depth;
    int keys [$];
    depth = CAM_DEPTH;

    // a new key twice in one cycle, every pair of slots
    for (int first = 0; first < D2H_SLOTS; first++)
      for (int second = first + 1; second < D2H_SLOTS; second++) begin
        keys = '{KEY_NONE, KEY_NONE, KEY_NONE, KEY_NONE};
        keys[first]  = KEY_NEW;
        keys[second] = KEY_NEW;
        key_round($sformatf("%0d held, one new key in slots %s", depth, slot_list(keys)), depth, keys,
                  depth, 2, 0);
      end

    // three and four reads of one new key in a full checker
    keys = '{KEY_NEW, KEY_NEW, KEY_NEW, KEY_NONE};
    key_round($sformatf("%0d held, one new key in slots 0,1,2", depth), depth, keys, depth, 3, 0);
    keys = '{KEY_NEW, KEY_NONE, KEY_NEW, KEY_NEW};
    key_round($sformatf("%0d held, one new key in slots 0,2,3", depth), depth, keys, depth, 3, 0);
    keys = '{KEY_NEW, KEY_NEW, KEY_NEW, KEY_NEW};
    key_round($sformatf("%0d held, one new key in all four slots", depth), depth, keys, depth, 4, 0);

    // a held key between two reads of a new key
    keys = '{KEY_NEW, KEY_HELD, KEY_NEW, KEY_NONE};
    key_round($sformatf("%0d held, new key in slots 0 and 2, held key in slot 1", depth), depth, keys,
              depth, 2, 1);

    // the same new key in the next cycle and two cycles on
    keys = '{KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE, KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE};
    key_round($sformatf("%0d held, one new key in slot 0 of two cycles", depth), depth, keys, depth, 2, 0);
    keys = '{KEY_NONE, KEY_NONE, KEY_NONE, KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE, KEY_NONE,
             KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE};
    key_round($sformatf("%0d held, one new key in slot 3, then slot 0 two cycles on", depth), depth, keys,
              depth, 2, 0);

    // room for one: the first read is entered and the second replaces it
    for (int first = 0; first < D2H_SLOTS; first++)
      for (int second = first + 1; second < D2H_SLOTS; second++) begin
        keys = '{KEY_NONE, KEY_NONE, KEY_NONE, KEY_NONE};
        keys[first]  = KEY_NEW;
        keys[second] = KEY_NEW;
        key_round($sformatf("%0d held, one new key in slots %s", depth - 1, slot_list(keys)), depth - 1,
                  keys, depth, 0, 1);
      end
    keys = '{KEY_NEW, KEY_NEW, KEY_NONE, KEY_NEW};
    key_round($sformatf("%0d held, one new key in slots 0,1,3", depth - 1), depth - 1, keys, depth, 0, 2);
    keys = '{KEY_NEW, KEY_OTHER, KEY_NEW, KEY_NONE};
    key_round($sformatf("%0d held, new key in slots 0 and 2, another in slot 1", depth - 1), depth - 1,
              keys, depth, 1, 1);
    keys = '{KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE, KEY_NEW, KEY_NONE, KEY_NONE, KEY_NONE};
    key_round($sformatf("%0d held, one new key in slot 0 of two cycles", depth - 1), depth - 1, keys,
              depth, 0, 1);

    // plenty of room, and a held key twice in a full checker
    keys = '{KEY_NONE, KEY_NEW, KEY_NONE, KEY_NEW};
    key_round("4 held, one new key in slots 1,3", 4, keys, 5, 0, 1);
    keys = '{KEY_HELD, KEY_NONE, KEY_NONE, KEY_HELD};
    key_round($sformatf("%0d held, a held key in slots 0,3", depth), depth, keys, depth, 0, 2);
  endfunction

  // ==========================================================================
  // Actions
  // ==========================================================================
  task automatic fix_event_action(int what);
    case (what)
      FIX_EVENT_TAKEN: taken_lost_action();
      default:         fail($sformatf("unknown event case action %0d", what));
    endcase
  endtask
