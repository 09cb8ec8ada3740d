// ============================================================================
// event_fmt.sv : event record merge, loss and untracked counts
// ============================================================================

module event_fmt
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mem_rst_n,
  input  logic                   both_rst_n,
  input  logic                   scan_mode,

  // violation records of the four lowest slots with one, in slot order
  input  logic [3:0]             violation_valid,
  input  logic [3:0][63:0]       violation_record,

  // checker and configuration sources
  input  logic [7:4]             src_valid,
  input  logic [7:4][63:0]       src_record,
  output logic [7:4]             slot_free,

  input  logic [4:0]             lost_inc,
  input  logic [3:0]             untracked_inc,
  input  logic [15:0]            untracked_time,
  input  logic                   untracked_restart,
  output logic                   busy,

  // FIFO write side
  output logic                   push,
  output logic [63:0]            push_record,
  input  logic [7:0]             fifo_level,
  input  logic                   fifo_ready,
  input  logic [8:0]             fifo_lost,
  input  logic                   lost_taken
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CONFIG_SLOT = 7;
  localparam int FIFO_DEPTH  = 128;
  localparam int RESERVED    = 4;     // entries kept for configuration answers
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_W     = 4;
  localparam int VIOLATIONS  = 4;
  localparam int BANKS       = 4;

  // round-robin turns
  localparam int TURNS          = 5;
  localparam int TURN_QUEUE     = 0;
  localparam int TURN_UNTRACKED = 4;  // turns 1 to 3 are sources 4 to 6

  // --------------------------------------------------------------------------
  // Local resets
  // --------------------------------------------------------------------------
  // The synchronized resets are registered here before they fan out, which
  // keeps the shared reset nets off the pick and count paths. The unit leaves
  // reset one cycle after the rest of the core domain.
  //
  // A reset of either domain clears the event FIFO, so it also clears the
  // records held here, and they are counted as lost. The untracked count
  // follows the core reset alone. The loss count survives a reset of either
  // domain alone, because the records lost to that reset are counted into
  // it, and only both resets at once clear it. That reset comes from the
  // two reset pins combined before one synchronizer.

  logic reset_n;
  logic clear_n;
  logic count_reset_n;

  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    clear_n       <= rst_n && mem_rst_n;
    count_reset_n <= both_rst_n;
  end

  // --------------------------------------------------------------------------
  // Space in the FIFO
  // --------------------------------------------------------------------------
  // The FIFO level is registered, so the two most recent pushes are added.
  // The sum is compared against three thresholds to keep it off the adder.
  // Nothing is picked from the cycle in which a reset arrives, so that a loss
  // count never leaves in a record that the reset then discards.

  logic       push_previous;
  logic [1:0] in_flight;
  logic       space_general;
  logic       space_config;
  logic       pick_enable;

  assign in_flight   = 2'(push) + 2'(push_previous);
  assign pick_enable = fifo_ready && rst_n && mem_rst_n && clear_n;

  always_comb begin
    case (in_flight)
      2'd0:    space_general = fifo_level < 8'(FIFO_DEPTH - RESERVED);
      2'd1:    space_general = fifo_level < 8'(FIFO_DEPTH - RESERVED - 1);
      default: space_general = fifo_level < 8'(FIFO_DEPTH - RESERVED - 2);
    endcase
    case (in_flight)
      2'd0:    space_config = fifo_level < 8'(FIFO_DEPTH);
      2'd1:    space_config = fifo_level < 8'(FIFO_DEPTH - 1);
      default: space_config = fifo_level < 8'(FIFO_DEPTH - 2);
    endcase
    space_general = space_general && pick_enable;
    space_config  = space_config && pick_enable;
  end

  // --------------------------------------------------------------------------
  // Violation queue
  // --------------------------------------------------------------------------
  // A cycle's records are written in slot order behind the tail. Each record
  // counts the records of lower slots on its own, so the slots are placed in
  // parallel. The room is taken from the registered count, so a record leaving
  // in the same cycle frees its entry for the next cycle only. Records made
  // while the FIFO is in reset or clearing are dropped.
  //
  // Entry e lies in bank e mod 4. A cycle's records go to consecutive
  // entries, so each bank takes at most one of them through its own select.
  // Every entry sits behind a leaf gate that opens when its bank writes it.

  logic [QUEUE_DEPTH-1:0][59:0] queue;
  logic [QUEUE_W-1:0]         queue_head;
  logic [QUEUE_W-1:0]         queue_tail;
  logic [QUEUE_W:0]           queue_count;
  logic [QUEUE_W:0]           queue_room;
  logic [VIOLATIONS-1:0][1:0] queue_ahead;
  logic [VIOLATIONS-1:0]      queue_accept;
  logic [2:0]                 queue_accepted;
  logic [2:0]                 queue_dropped;
  logic                       queue_drain;

  assign queue_room = (QUEUE_W + 1)'(QUEUE_DEPTH) - queue_count;

  always_comb begin
    queue_accepted = '0;
    queue_dropped  = '0;
    for (int slot = 0; slot < VIOLATIONS; slot++) begin
      queue_ahead[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        queue_ahead[slot] = queue_ahead[slot] + 2'(violation_valid[lower]);
      end
      queue_accept[slot] = violation_valid[slot] && clear_n && fifo_ready
                        && (QUEUE_W + 1)'(queue_ahead[slot]) < queue_room;
      queue_accepted     = queue_accepted + 3'(queue_accept[slot]);
      queue_dropped      = queue_dropped + 3'(violation_valid[slot] && !queue_accept[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + QUEUE_W'(queue_drain);
      queue_tail  <= queue_tail + QUEUE_W'(queue_accepted);
      queue_count <= queue_count + (QUEUE_W + 1)'(queue_accepted) - (QUEUE_W + 1)'(queue_drain);
    end
  end

  // Bank writes
  logic [BANKS-1:0][VIOLATIONS-1:0] bank_select;
  logic [BANKS-1:0][59:0]           bank_record;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][1:0]            bank_row;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_record[bank] = '0;
      for (int slot = 0; slot < VIOLATIONS; slot++) begin
        bank_select[bank][slot] = queue_accept[slot]
                               && 2'(queue_tail[1:0] + queue_ahead[slot]) == 2'(bank);
        if (bank_select[bank][slot]) begin
          bank_record[bank] = bank_record[bank] | violation_record[slot][59:0];
        end
      end
      bank_write[bank] = bank_select[bank] != '0;
      bank_row[bank]   = queue_tail[3:2] + 2'(2'(bank) < queue_tail[1:0]);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    localparam int BANK = entry % BANKS;
    localparam int ROW  = entry / BANKS;

    logic entry_clk;

    clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (bank_write[BANK] && bank_row[BANK] == 2'(ROW)),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= bank_record[BANK];
    end
  end

  // --------------------------------------------------------------------------
  // Checker slots
  // --------------------------------------------------------------------------
  // Sources 4 to 6 get two entries each. A record is taken exactly when the
  // source offers it while slot_free is high, and slot_free is a register, so
  // it is high while at least one entry was free at the start of the cycle.

  logic [7:4]       take;
  logic [7:4]       drain;
  logic [6:4]       head_valid;
  logic [6:4]       spare_valid;
  logic [6:4][63:0] head_record;
  logic [6:4][63:0] spare_record;
  logic [6:4]       head_next;
  logic [6:4]       spare_next;

  assign take = src_valid & slot_free;

  // Each source fills only the fields of its formats, and the checker's
  // codes (and the late bit of E_ORDER) are fixed, so only those fields are
  // read back from the entries and synthesis keeps no register for the
  // other bits. The configuration source also sends E_CLEARED.
  localparam logic [7:4][63:0] SOURCE_FIELDS = {
    {{20{1'b1}}, 12'd0, {32{1'b1}}},         // E_CONFIG_ANSWER, E_CLEARED
    {11'd0, {26{1'b1}}, 27'd0},              // E_CAM_REPLACED
    {5'd0, {41{1'b1}}, 18'd0},               // late E_ORDER
    {5'd0, {41{1'b1}}, 18'd0}                // E_ORDER
  };
  localparam logic [7:4][63:0] SOURCE_FIXED = {
    64'd0,
    {E_CAM_REPLACED, 60'd0},
    {E_ORDER, 1'b1, 59'd0},
    {E_ORDER, 60'd0}
  };

  always_comb begin
    for (int k = 4; k < CONFIG_SLOT; k++) begin
      if (drain[k]) begin
        head_next[k]  = spare_valid[k] || take[k];
        spare_next[k] = 1'b0;
      end else begin
        head_next[k]  = head_valid[k] || take[k];
        spare_next[k] = spare_valid[k] || (head_valid[k] && take[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      head_valid  <= '0;
      spare_valid <= '0;
    end else begin
      head_valid  <= head_next;
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 4; k < CONFIG_SLOT; k++) begin
      if (drain[k] && spare_valid[k]) begin
        head_record[k] <= spare_record[k];
      end else if (take[k] && (drain[k] || !head_valid[k])) begin
        head_record[k] <= src_record[k];
      end
      if (take[k] && head_valid[k] && !drain[k]) begin
        spare_record[k] <= src_record[k];
      end
    end
  end

  // The configuration source offers a record only while its slot is free,
  // and the slot takes one record, so answers move every two cycles
  logic        config_valid;
  logic [63:0] config_record;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= (config_valid && !drain[CONFIG_SLOT]) || take[CONFIG_SLOT];
    end
  end

  always_ff @(posedge clk) begin
    if (take[CONFIG_SLOT]) begin
      config_record <= src_record[CONFIG_SLOT];
    end
  end

  // Low through a reset of either domain, so that no source hands over a
  // record meanwhile
  always_ff @(posedge clk) begin
    for (int k = 4; k < CONFIG_SLOT; k++) begin
      slot_free[k] <= rst_n && mem_rst_n && !spare_next[k];
    end
    slot_free[CONFIG_SLOT] <= rst_n && mem_rst_n
                           && !((config_valid && !drain[CONFIG_SLOT]) || take[CONFIG_SLOT]);
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  // The period starts with the first untracked header after a report, and
  // again at every write of untracked_time. A time of 0 stops the reports
  // and discards the counts.

  logic [31:0] lost_count;
  logic [31:0] lost_sent;
  logic        lost_out;
  logic [31:0] untracked_count;
  logic        lost_waiting;
  logic        untracked_waiting;
  logic [15:0] untracked_timer;
  logic        push_untracked;
  logic        untracked_off;
  logic        untracked_due;

  assign untracked_off = untracked_time == 16'd0;

  // The timer start values come from the configuration register at the other
  // end of the block, so they are registered, and the restart with them
  logic [15:0] period_first;
  logic [15:0] period_next;
  logic        restart_q;

  always_ff @(posedge clk) begin
    period_first <= untracked_time - 16'd1;
    period_next  <= (untracked_time > 16'd1) ? untracked_time - 16'd2 : 16'd0;
    restart_q    <= untracked_restart;
  end
  assign untracked_due = !untracked_off && untracked_waiting && untracked_timer == 16'd0 && !push_untracked;

  // --------------------------------------------------------------------------
  // Pick one record a cycle
  // --------------------------------------------------------------------------
  // A configuration answer goes first, because it alone may use the reserved
  // entries, and a loss count next. The others take turns: requests above the
  // last one served win, then the lowest. A loss count waits while the last
  // E_LOST record is still in the FIFO, so the FIFO never holds two.

  logic [TURNS-1:0] turn_request;
  logic [TURNS-1:0] turn_above;
  logic [TURNS-1:0] turn_pick;
  logic [TURNS-1:0] above_mask;
  logic             pick_config;
  logic             pick_lost;
  logic             pick_any;

  always_comb begin
    turn_request[TURN_QUEUE]     = queue_count != '0;
    turn_request[3:1]            = head_valid;
    turn_request[TURN_UNTRACKED] = untracked_due;
    turn_request                 = turn_request & {TURNS{space_general}};
    turn_above                   = turn_request & above_mask;

    pick_config = config_valid && space_config;
    pick_lost   = !pick_config && lost_waiting && !lost_out && space_general;

    turn_pick = '0;
    if (!pick_config && !pick_lost) begin
      for (int i = TURNS - 1; i >= 0; i--) begin
        if (turn_above != '0 ? turn_above[i] : turn_request[i]) begin
          turn_pick    = '0;
          turn_pick[i] = 1'b1;
        end
      end
    end
    pick_any = pick_config || pick_lost || turn_pick != '0;
  end

  logic emit_untracked;

  assign queue_drain        = turn_pick[TURN_QUEUE];
  assign drain[6:4]         = turn_pick[3:1];
  assign drain[CONFIG_SLOT] = pick_config;
  assign emit_untracked     = turn_pick[TURN_UNTRACKED];

  logic [63:0] picked_record;

  // The picks are exclusive, so the record is an AND-OR of the candidates
  always_comb begin
    picked_record = ({64{pick_config}} & ((config_record & SOURCE_FIELDS[CONFIG_SLOT])
                                          | SOURCE_FIXED[CONFIG_SLOT]))
                  | ({64{pick_lost}} & {E_LOST, 28'd0, lost_count})
                  | ({64{queue_drain}} & {E_VIOLATION, queue[queue_head]})
                  | ({64{emit_untracked}} & {E_UNTRACKED, 28'd0, untracked_count});
    for (int k = 4; k < CONFIG_SLOT; k++) begin
      picked_record = picked_record
                    | ({64{drain[k]}} & ((head_record[k] & SOURCE_FIELDS[k]) | SOURCE_FIXED[k]));
    end
  end

  // --------------------------------------------------------------------------
  // Loss and untracked counters
  // --------------------------------------------------------------------------
  // A cycle's increments are registered first and reach the counters one
  // cycle later, so the wide adders stay off the pick logic. A record that
  // the FIFO refuses is held and offered again, so no count is given back.
  //
  // In the first cycle of a reset the records still held here are added,
  // because the reset then discards them. The state is cleared at the end of
  // that cycle, so the sum is zero for the rest of the reset.

  logic [2:0]  dropped_last;
  logic [5:0]  held;
  logic [5:0]  held_last;
  logic [9:0]  lost_add;
  logic [3:0]  untracked_add;
  logic [9:0]  lost_fresh;
  logic [3:0]  untracked_fresh;
  logic [31:0] lost_back;
  logic        lost_restore;
  logic [33:0] lost_kept;
  logic [32:0] untracked_kept;
  logic        lost_fresh_any;
  logic        untracked_fresh_any;

  always_comb begin
    held = 6'(queue_count) + 6'(config_valid) + 6'(push);
    for (int k = 4; k < CONFIG_SLOT; k++) begin
      held = held + 6'(head_valid[k]) + 6'(spare_valid[k]);
    end
    if (clear_n) begin
      held = '0;
    end
  end

  // The FIFO's loss count comes from the other end of the block and is
  // registered here first
  logic [8:0] fifo_lost_q;

  always_ff @(posedge clk) begin
    if (!count_reset_n) begin
      fifo_lost_q  <= '0;
      dropped_last <= '0;
      held_last    <= '0;
    end else begin
      fifo_lost_q  <= fifo_lost;
      dropped_last <= queue_dropped;
      held_last    <= held;
    end
  end

  assign lost_add      = 10'(dropped_last) + 10'(held_last) + 10'(lost_inc) + 10'(fifo_lost_q);
  assign untracked_add = untracked_off ? 4'd0 : untracked_inc;

  always_ff @(posedge clk) begin
    if (!count_reset_n) begin
      lost_fresh     <= '0;
      lost_fresh_any <= 1'b0;
    end else begin
      lost_fresh     <= lost_add;
      lost_fresh_any <= lost_add != 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untracked_fresh     <= '0;
      untracked_fresh_any <= 1'b0;
    end else begin
      untracked_fresh     <= untracked_add;
      untracked_fresh_any <= untracked_add != 4'd0;
    end
  end

  // E_LOST in the FIFO
  // The count of the last E_LOST record is kept until the port has taken the
  // record. A clear discards the record unless the port took it first, and
  // the report of a take just before the clear may still be crossing. The
  // read side confirms its clear two clk_mem edges or more after such a
  // take, so the count is added back in the second cycle in which the FIFO
  // is ready again, which allows for a report that resolves a cycle late.
  logic lost_cleared;
  logic ready_last;

  assign lost_restore = lost_out && lost_cleared && fifo_ready && ready_last && !lost_taken;
  assign lost_back    = {32{lost_restore}} & lost_sent;

  always_ff @(posedge clk) begin
    ready_last <= fifo_ready;
  end

  always_ff @(posedge clk) begin
    if (!count_reset_n) begin
      lost_out     <= 1'b0;
      lost_cleared <= 1'b0;
    end else if (pick_lost) begin
      lost_out     <= 1'b1;
    end else if (lost_taken || lost_restore) begin
      lost_out     <= 1'b0;
      lost_cleared <= 1'b0;
    end else if (!clear_n) begin
      lost_cleared <= lost_out;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_lost) begin
      lost_sent <= lost_count;
    end
  end

  assign lost_kept      = 34'(lost_fresh) + 34'(lost_count) + 34'(lost_back);
  assign untracked_kept = 33'(untracked_fresh) + 33'(untracked_count);

  always_ff @(posedge clk) begin
    if (!count_reset_n) begin
      lost_count   <= '0;
      lost_waiting <= 1'b0;
    end else if (pick_lost) begin
      lost_count   <= 32'(lost_fresh);
      lost_waiting <= lost_fresh_any;
    end else begin
      lost_count   <= (lost_kept[33:32] != 2'd0) ? 32'hFFFF_FFFF : lost_kept[31:0];
      lost_waiting <= lost_waiting || lost_fresh_any || lost_restore;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      untracked_count   <= '0;
      untracked_waiting <= 1'b0;
      untracked_timer   <= '0;
    end else begin
      if (untracked_off) begin
        untracked_count   <= '0;
        untracked_waiting <= 1'b0;
      end else if (emit_untracked) begin
        untracked_count   <= 32'(untracked_fresh);
        untracked_waiting <= untracked_fresh_any;
      end else begin
        untracked_count   <= untracked_kept[32] ? 32'hFFFF_FFFF : untracked_kept[31:0];
        untracked_waiting <= untracked_waiting || untracked_fresh_any;
      end

      // The timer counts down the period while a count is held. It restarts
      // from the registered report, a cycle late, so it starts a cycle lower.
      if (restart_q || !untracked_waiting) begin
        untracked_timer <= period_first;
      end else if (push_untracked) begin
        untracked_timer <= period_next;
      end else if (untracked_timer != 16'd0) begin
        untracked_timer <= untracked_timer - 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // A push that the FIFO refuses is held until the FIFO takes it. Only a reset
  // refuses, and nothing is picked meanwhile, because no space is seen.

  logic hold;

  assign hold = push && !fifo_ready;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      push           <= 1'b0;
      push_previous  <= 1'b0;
      push_untracked <= 1'b0;
      above_mask     <= '1;
    end else begin
      push           <= hold || pick_any;
      push_previous  <= push;
      push_untracked <= hold ? push_untracked : emit_untracked;
      if (turn_pick != '0) begin
        above_mask <= ~((turn_pick << 1) - TURNS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      push_record <= picked_record;
    end
  end

  // Inputs count too, so that a gated clock opens for them
  assign busy = !clear_n || !count_reset_n || queue_count != '0 || head_valid != '0
             || config_valid || dropped_last != '0 || held_last != '0
             || push || push_previous || lost_waiting || lost_out || untracked_waiting
             || lost_fresh_any || untracked_fresh_any
             || violation_valid != '0 || src_valid != '0
             || lost_inc != 5'd0 || untracked_inc != 4'd0 || fifo_lost != 9'd0
             || fifo_lost_q != 9'd0 || lost_taken;

endmodule
