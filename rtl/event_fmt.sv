// ============================================================================
// event_fmt.sv : event record merge, loss and untracked counts
// ============================================================================

module event_fmt
  import ats_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // sources
  input  logic [7:0]       src_valid,
  input  logic [7:0][63:0] src_record,
  input  logic [3:0]       lost_inc,
  input  logic [3:0]       untracked_inc,
  input  logic [15:0]      untracked_time,
  input  logic             untracked_restart,
  output logic [7:0]       slot_free,
  output logic             busy,

  // FIFO write side
  output logic             push,
  output logic [63:0]      push_record,
  input  logic [7:0]       fifo_level,
  input  logic             fifo_ready,
  input  logic [7:0]       fifo_lost
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SOURCES       = 8;
  localparam int CONFIG_SLOT   = 7;
  localparam int REQUESTERS    = 9;     // slots 0 to 6, lost, untracked
  localparam int LOST_REQ      = 7;
  localparam int UNTRACKED_REQ = 8;
  localparam int FIFO_DEPTH    = 128;
  localparam int RESERVED      = 4;     // entries kept for configuration answers

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The synchronized core reset is registered here before it fans out, which
  // keeps the shared reset net off the pick and count paths. The unit leaves
  // reset one cycle after the rest of the core domain, so records and counts
  // offered in that cycle are taken with rst_n to avoid losing them.

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Space in the FIFO
  // --------------------------------------------------------------------------
  // The FIFO level is registered, so the two most recent pushes are added.
  // The sum is compared against three thresholds to keep it off the adder.

  logic       push_previous;
  logic [1:0] in_flight;
  logic       space_general;
  logic       space_config;

  assign in_flight = 2'(push) + 2'(push_previous);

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
    space_general = space_general && fifo_ready;
    space_config  = space_config && fifo_ready;
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  // The period starts with the first untracked header after a report, and
  // again at every write of untracked_time. A time of 0 stops the reports
  // and discards the counts.

  logic [31:0] lost_count;
  logic [31:0] untracked_count;
  logic        lost_waiting;
  logic        untracked_waiting;
  logic [15:0] untracked_timer;
  logic        push_lost;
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
  // last one served win, then the lowest.
  //
  // The ordering checker's three sources offer from registers and see their
  // slot free a cycle late, so they can offer a second record into a full
  // slot. Such a slot is served right after a configuration answer, which
  // makes room for the record instead of dropping it. It delays a loss count
  // by a cycle at most, because the source then waits for a free slot.

  localparam logic [SOURCES-1:0] CHECKER_SOURCES = 8'b0111_0000;

  logic [SOURCES-1:0]    slot_valid;
  logic [63:0]           slot_record [SOURCES];
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] request_above;
  logic [SOURCES-1:0]    request_again;
  logic [REQUESTERS-1:0] above_mask;
  logic                  pick_config;
  logic                  pick_any;
  logic [3:0]            pick;

  always_comb begin
    for (int i = 0; i < CONFIG_SLOT; i++) begin
      request[i] = slot_valid[i] && space_general;
    end
    request[LOST_REQ]       = lost_waiting && space_general;
    request[UNTRACKED_REQ]  = untracked_due && space_general;
    request_above           = request & above_mask;
    request_above[LOST_REQ] = 1'b0;
    request_again           = src_valid & slot_valid & CHECKER_SOURCES & {SOURCES{space_general}};
  end

  always_comb begin
    pick_config = slot_valid[CONFIG_SLOT] && space_config;
    pick_any    = pick_config || request != '0;
    pick        = 4'(CONFIG_SLOT);
    if (!pick_config && request_again != '0) begin
      for (int i = CONFIG_SLOT - 1; i >= 0; i--) begin
        if (request_again[i]) begin
          pick = 4'(i);
        end
      end
    end else if (!pick_config && request[LOST_REQ]) begin
      pick = 4'(LOST_REQ);
    end else if (!pick_config) begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (request_above != '0 ? request_above[i] : request[i]) begin
          pick = 4'(i);
        end
      end
    end
  end

  logic [SOURCES-1:0] drain;
  logic               emit_lost;
  logic               emit_untracked;

  always_comb begin
    drain = '0;
    if (pick_config) begin
      drain[CONFIG_SLOT] = 1'b1;
    end else if (pick_any && pick < 4'(CONFIG_SLOT)) begin
      drain[pick[2:0]] = 1'b1;
    end
  end

  assign emit_lost      = !pick_config && pick_any && pick == 4'(LOST_REQ);
  assign emit_untracked = !pick_config && pick_any && pick == 4'(UNTRACKED_REQ);

  logic [63:0] picked_record;

  always_comb begin
    if (emit_lost) begin
      picked_record = {E_LOST, 28'd0, lost_count};
    end else if (emit_untracked) begin
      picked_record = {E_UNTRACKED, 28'd0, untracked_count};
    end else begin
      picked_record = slot_record[pick[2:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Holding slots
  // --------------------------------------------------------------------------
  // A record that finds its source's slot still full is dropped and counted.

  logic [SOURCES-1:0] load;
  logic [SOURCES-1:0] dropped;
  logic [SOURCES-1:0] dropped_last;
  logic [3:0]         dropped_count;

  assign load    = src_valid & (~slot_valid | drain);
  assign dropped = src_valid & slot_valid & ~drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid   <= load & {SOURCES{rst_n}};
      dropped_last <= '0;
    end else begin
      slot_valid   <= (slot_valid & ~drain) | load;
      dropped_last <= dropped;
    end
  end

  // Drops are counted a cycle late, off the pick logic
  always_comb begin
    dropped_count = '0;
    for (int k = 0; k < SOURCES; k++) begin
      dropped_count = dropped_count + 4'(dropped_last[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      if (load[k]) begin
        slot_record[k] <= src_record[k];
      end
    end
  end

  assign slot_free = ~slot_valid;

  // --------------------------------------------------------------------------
  // Loss and untracked counters
  // --------------------------------------------------------------------------
  // A cycle's increments are registered first and reach the counters one
  // cycle later, so the wide adders stay off the pick logic. A record that
  // the FIFO refuses is held and offered again, so no count is given back.

  logic [8:0]  lost_add;
  logic [3:0]  untracked_add;
  logic [8:0]  lost_fresh;
  logic [3:0]  untracked_fresh;
  logic [32:0] lost_kept;
  logic [32:0] untracked_kept;
  logic        lost_fresh_any;
  logic        untracked_fresh_any;

  // The FIFO's loss count comes from the other end of the block and is
  // registered here first
  logic [7:0] fifo_lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_lost_q <= '0;
    end else begin
      fifo_lost_q <= fifo_lost;
    end
  end

  assign lost_add      = 9'(dropped_count) + 9'(lost_inc) + 9'(fifo_lost_q);
  assign untracked_add = untracked_off ? 4'd0 : untracked_inc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_fresh          <= '0;
      lost_fresh_any      <= 1'b0;
      untracked_fresh     <= '0;
      untracked_fresh_any <= 1'b0;
    end else begin
      lost_fresh          <= lost_add;
      lost_fresh_any      <= lost_add != 9'd0;
      untracked_fresh     <= untracked_add;
      untracked_fresh_any <= untracked_add != 4'd0;
    end
  end

  assign lost_kept      = 33'(lost_fresh) + 33'(lost_count);
  assign untracked_kept = 33'(untracked_fresh) + 33'(untracked_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost_count        <= '0;
      untracked_count   <= '0;
      lost_waiting      <= 1'b0;
      untracked_waiting <= 1'b0;
      untracked_timer   <= '0;
    end else begin
      if (emit_lost) begin
        lost_count   <= 32'(lost_fresh);
        lost_waiting <= lost_fresh_any;
      end else begin
        lost_count   <= lost_kept[32] ? 32'hFFFF_FFFF : lost_kept[31:0];
        lost_waiting <= lost_waiting || lost_fresh_any;
      end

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
    if (!reset_n) begin
      push           <= 1'b0;
      push_previous  <= 1'b0;
      push_lost      <= 1'b0;
      push_untracked <= 1'b0;
      above_mask     <= '1;
    end else begin
      push           <= hold || pick_any;
      push_previous  <= push;
      push_lost      <= hold ? push_lost : emit_lost;
      push_untracked <= hold ? push_untracked : emit_untracked;
      if (pick_any && !pick_config && !emit_lost) begin
        above_mask <= ~((REQUESTERS'(2) << pick) - REQUESTERS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      push_record <= picked_record;
    end
  end

  // Inputs count too, so that a gated clock opens for them
  assign busy = !reset_n || |slot_valid || |dropped_last || push || push_previous
             || lost_waiting || untracked_waiting
             || lost_fresh_any || untracked_fresh_any
             || |src_valid || lost_inc != 4'd0 || untracked_inc != 4'd0 || fifo_lost != 8'd0
             || fifo_lost_q != 8'd0;

endmodule
