// ============================================================================
// event_fifo.sv : event record FIFO from clk_core to clk_mem
// ============================================================================

module event_fifo
  import ats_pkg::*;
(
  // core side
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        push,
  input  logic [63:0] push_record,
  output logic        lost_taken,
  output logic [7:0]  level,
  output logic        ready,
  output logic [8:0]  lost,
  output logic        both_rst_n,
  output logic        busy,

  // memory side
  input  logic        rclk,
  input  logic        rrst_n,
  output logic        out_valid,
  output logic [63:0] out_record,
  input  logic        out_ready,
  input  logic        delivered,
  input  logic [3:0]  port_code,
  output logic        read_rst_n,
  output logic        mem_reset_n,

  // raw resets for the cross-domain synchronizers
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        scan_mode
);

  // Gray code
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A reset of either domain clears both sides. Each raw reset is
  // synchronized into the other domain here, beside the domain's own reset.
  //
  // The loss counts and the reports that carry them across survive a reset
  // of either domain alone. Only both reset pins low at once clear them,
  // through one combined reset synchronized into each domain, so that both
  // ends of every report are cleared together, and two resets that meet
  // only in their synchronizers clear nothing.

  logic mem_reset_in_core_n;
  logic core_reset_in_mem_n;
  logic both_reset_mem_n;
  logic write_rst_n;
  logic write_reset_n;
  logic read_reset_n;

  reset_sync u_mem_reset_in_core (
    .clk       (wclk),
    .arst_n    (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (mem_reset_in_core_n)
  );

  reset_sync u_core_reset_in_mem (
    .clk       (rclk),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_in_mem_n)
  );

  reset_sync u_both_reset_in_core (
    .clk       (wclk),
    .arst_n    (rst_core_n | rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (both_rst_n)
  );

  reset_sync u_both_reset_in_mem (
    .clk       (rclk),
    .arst_n    (rst_core_n | rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (both_reset_mem_n)
  );

  assign write_rst_n = wrst_n & mem_reset_in_core_n;
  assign mem_reset_n = mem_reset_in_core_n;
  assign read_rst_n  = rrst_n & core_reset_in_mem_n;

  // Both side resets are registered before they fan out, to keep the
  // synchronizer outputs off long paths. The write side still sees a reset
  // one cycle late, so ready is taken low directly from write_rst_n, and the
  // record written in that cycle is counted in the flush below.
  always_ff @(posedge wclk) begin
    write_reset_n <= write_rst_n;
  end

  always_ff @(posedge rclk) begin
    read_reset_n <= read_rst_n;
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [7:0] write_pointer;
  logic [7:0] fetch_pointer;
  logic       write_enable;
  logic       fetch;

  rf_2p_128x64 u_ram (
    .rclk  (rclk),
    .ren   (fetch),
    .raddr (fetch_pointer[6:0]),
    .rdata (out_record),
    .wclk  (wclk),
    .wen   (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (push_record),
    .wmask ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [7:0] write_gray;
  logic [7:0] delivered_gray;
  logic [7:0] delivered_gray_core;
  logic [7:0] delivered_core;
  logic       read_active;
  logic       read_active_core;
  logic       write_active;
  logic [7:0] flushed;

  sync_2ff #(.WIDTH(8)) u_delivered_sync (
    .clk   (wclk),
    .rst_n (write_reset_n),
    .d     (delivered_gray),
    .q     (delivered_gray_core)
  );

  sync_2ff u_clear_sync (
    .clk   (wclk),
    .rst_n (write_rst_n),
    .d     (read_active),
    .q     (read_active_core)
  );

  assign delivered_core = from_gray(delivered_gray_core);
  assign write_enable   = push & ready;

  logic wrote;

  // Writes wait until the read side has been seen out of its own reset
  always_ff @(posedge wclk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      level         <= '0;
      wrote         <= 1'b0;
      write_active  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(write_enable);
      write_gray    <= to_gray(write_pointer + 8'(write_enable));
      level         <= write_pointer - delivered_core;
      wrote         <= write_enable;
      write_active  <= 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    ready <= write_reset_n && write_rst_n && read_active_core;
  end

  // The records still held count as lost when a memory reset reaches this
  // side. The registered level misses only the last write. The count is
  // registered before it meets the loss count of a core reset.
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      flushed <= '0;
    end else begin
      flushed <= (write_active && !write_reset_n) ? level + 8'(wrote) : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Memory side
  // --------------------------------------------------------------------------

  logic [7:0] write_gray_mem;
  logic [7:0] write_mem;
  logic [7:0] delivered_pointer;
  logic       empty;

  sync_2ff #(.WIDTH(8)) u_write_sync (
    .clk   (rclk),
    .rst_n (read_reset_n),
    .d     (write_gray),
    .q     (write_gray_mem)
  );

  assign write_mem = from_gray(write_gray_mem);
  assign empty     = fetch_pointer == write_mem;
  assign fetch     = !empty && (!out_valid || out_ready);

  // The macro output register holds the record at the head
  always_ff @(posedge rclk) begin
    if (!read_reset_n) begin
      fetch_pointer     <= '0;
      delivered_pointer <= '0;
      delivered_gray    <= '0;
      out_valid         <= 1'b0;
    end else begin
      fetch_pointer     <= fetch_pointer + 8'(fetch);
      delivered_pointer <= delivered_pointer + 8'(delivered);
      delivered_gray    <= to_gray(delivered_pointer + 8'(delivered));
      out_valid         <= fetch || (out_valid && !out_ready);
    end
  end

  // The clear confirmation and the discard count follow the unregistered
  // reset, so that a core reset is counted exactly once
  always_ff @(posedge rclk) begin
    if (!read_rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Records lost to a core reset
  // --------------------------------------------------------------------------
  // The read side counts what a core reset discards and passes the count to
  // the core side by a request toggle. The count is held stable until the
  // core side has answered.

  logic [7:0] discarded;
  logic [7:0] lost_mem;
  logic [8:0] lost_sum;
  logic [7:0] lost_hold;
  logic       lost_request;
  logic       lost_answer_mem;
  logic       lost_pending;

  assign discarded    = (read_active && rrst_n && !core_reset_in_mem_n)
                      ? write_mem - delivered_pointer - 8'(delivered) : 8'd0;
  assign lost_pending = lost_request != lost_answer_mem;

  always_ff @(posedge rclk) begin
    if (!both_reset_mem_n) begin
      lost_mem     <= '0;
      lost_hold    <= '0;
      lost_request <= 1'b0;
    end else if (!lost_pending && lost_mem != 8'd0) begin
      lost_mem     <= discarded;
      lost_hold    <= lost_mem;
      lost_request <= ~lost_request;
    end else begin
      lost_mem     <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
    end
  end

  assign lost_sum = {1'b0, lost_mem} + {1'b0, discarded};

  logic lost_request_core;
  logic lost_answer;
  logic [7:0] taken;
  logic [8:0] lost_total;

  sync_2ff u_lost_request_sync (
    .clk   (wclk),
    .rst_n (both_rst_n),
    .d     (lost_request),
    .q     (lost_request_core)
  );

  sync_2ff u_lost_answer_sync (
    .clk   (rclk),
    .rst_n (both_reset_mem_n),
    .d     (lost_answer),
    .q     (lost_answer_mem)
  );

  always_ff @(posedge wclk) begin
    if (!both_rst_n) begin
      lost_answer <= 1'b0;
    end else begin
      lost_answer <= lost_request_core;
    end
  end

  assign taken      = (lost_request_core != lost_answer) ? lost_hold : 8'd0;
  assign lost_total = {1'b0, taken} + {1'b0, flushed};

  // The loss count is registered, and only both resets at once clear it,
  // because a reset of either domain alone produces it
  always_ff @(posedge wclk) begin
    if (!both_rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost_total;
    end
  end

  // --------------------------------------------------------------------------
  // E_LOST records taken at the port
  // --------------------------------------------------------------------------
  // The read side flips a toggle for every E_LOST record that the port
  // delivers, and the write side gives a pulse for every flip it sees. Both
  // ends stay out of a reset of either domain alone, so that the report of a
  // record taken just before that reset still arrives.

  logic port_lost;
  logic lost_toggle;
  logic lost_toggle_core;
  logic lost_toggle_seen;

  // delivered follows the transfer by one edge, and so does port_lost
  always_ff @(posedge rclk) begin
    port_lost <= port_code == E_LOST;
  end

  always_ff @(posedge rclk) begin
    if (!both_reset_mem_n) begin
      lost_toggle <= 1'b0;
    end else if (delivered && port_lost) begin
      lost_toggle <= !lost_toggle;
    end
  end

  sync_2ff u_lost_taken_sync (
    .clk   (wclk),
    .rst_n (both_rst_n),
    .d     (lost_toggle),
    .q     (lost_toggle_core)
  );

  always_ff @(posedge wclk) begin
    if (!both_rst_n) begin
      lost_toggle_seen <= 1'b0;
      lost_taken       <= 1'b0;
    end else begin
      lost_toggle_seen <= lost_toggle_core;
      lost_taken       <= lost_toggle_core != lost_toggle_seen;
    end
  end

  // The unregistered reset opens a gated write clock, so that a memory reset
  // that arrives while the clock is stopped still reaches this side. The
  // clock also runs while records are held, which keeps level current.
  assign busy = !write_rst_n || !ready || level != 8'd0 || (lost_request_core != lost_answer)
             || flushed != 8'd0 || lost != 9'd0 || lost_toggle_core != lost_toggle_seen
             || lost_taken;

endmodule
