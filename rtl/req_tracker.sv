// ============================================================================
// req_tracker.sv : outstanding translation requests by tag
// ============================================================================

module req_tracker
  import ats_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,

  input  slot_info_t [SLOTS-1:0]                 r2_slot,
  input  logic [11:0]                            freed_count,

  output verdict_t [D2H_SLOTS-1:0]               trk_code,
  output verdict_t [H2D_SLOTS-1:0]               cpl_code,

  output logic [H2D_SLOTS-1:0]                   rc_valid,
  output logic [H2D_SLOTS-1:0][REQ_ID_W-1:0]     rc_requester,
  output logic [H2D_SLOTS-1:0][TAG_W-1:0]        rc_tag,
  output logic [H2D_SLOTS-1:0]                   rc_last,

  output logic [H2D_SLOTS-1:0]                   fill_in_valid,
  output logic [H2D_SLOTS-1:0][TPAGE_W-1:0]      fill_in_tpage,
  output logic [H2D_SLOTS-1:0][UPAGE_W-1:0]      fill_in_upage,
  output logic [H2D_SLOTS-1:0][UPAGE_W-1:0]      fill_in_mask,
  output logic [H2D_SLOTS-1:0][PASID_W-1:0]      fill_in_pasid,
  output logic [H2D_SLOTS-1:0]                   fill_in_pasid_valid,
  output logic [H2D_SLOTS-1:0]                   fill_in_write,
  output logic [H2D_SLOTS-1:0][11:0]             fill_in_freed,
  output logic [H2D_SLOTS-1:0]                   fill_in_drop,
  output logic [H2D_SLOTS-1:0]                   dropped,

  output logic                                   busy
);

  localparam int BANKS        = 4;
  localparam int ROWS         = 256;
  localparam int BUFFER_DEPTH = 4;
  localparam int QUEUE_DEPTH  = 4;

  // tracker entry as stored in a bank row
  typedef struct packed {
    logic [11:0]          freed_count;
    logic                 pasid_valid;
    logic [PASID_W-1:0]   pasid;
    logic [UPAGE_W-1:0]   upage;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // completion fields kept from R2 to R4
  typedef struct packed {
    logic [TAG_W-1:0]     tag;
    logic [REQ_ID_W-1:0]  requester;
    logic                 last;
    logic                 error;
    logic                 no_translation;
    logic                 in_range;
    logic                 write;
    logic [TPAGE_W-1:0]   tpage;
    logic                 size;
  } completion_t;

  // buffered request write
  typedef struct packed {
    logic [7:0]  row;
    entry_t      entry;
  } buffered_t;

  // completion waiting for its bank read
  typedef struct packed {
    logic [1:0]           bank;
    logic [7:0]           row;
    logic                 waiting;
    logic [1:0]           index;
    logic [TPAGE_W-1:0]   tpage;
    logic                 size;
    logic                 write;
  } fill_t;

  // Free page bits of an S-coded translated page, as the decoder gives them.
  // Only the size bit is kept from R2 on, and the mask is formed again here.
  function automatic logic [UPAGE_W-1:0] range_mask(input logic               size,
                                                    input logic [TPAGE_W-1:0] tpage);
    logic [UPAGE_W-1:0] ones_below;
    ones_below = {{(UPAGE_W - TPAGE_W - 1){1'b0}}, tpage, 1'b1};
    for (int distance = 1; distance < UPAGE_W; distance = distance * 2) begin
      for (int bit_index = UPAGE_W - 1; bit_index >= distance; bit_index--) begin
        ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index - distance];
      end
    end
    return size ? ones_below : '0;
  endfunction

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // The synchronized reset is registered once more here because it fans out
  // to more than a thousand flops. Headers reach the tracker only after the
  // clearing pass, so the extra cycle is never seen.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ==========================================================================
  // R2: bank arbitration of translation requests
  // ==========================================================================
  logic [D2H_SLOTS-1:0]  request;
  logic [D2H_SLOTS-1:0]  takes_bank;
  logic [D2H_SLOTS-1:0]  winner;
  logic [H2D_SLOTS-1:0]  completion;
  logic [H2D_SLOTS-1:0]  request_match;
  logic                  after_last;

  always_comb begin
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      request[slot]    = r2_slot[slot].valid && r2_slot[slot].kind == K_TRANS_REQ;
      takes_bank[slot] = request[slot] && r2_slot[slot].in_range;
    end

    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      winner[slot] = takes_bank[slot];
      for (int lower = 0; lower < slot; lower++) begin
        if (takes_bank[lower] && r2_slot[lower].tag[1:0] == r2_slot[slot].tag[1:0]) begin
          winner[slot] = 1'b0;
        end
      end
    end

    // A completion sees a request of the same cycle to its tag
    for (int port = 0; port < H2D_SLOTS; port++) begin
      completion[port]    = r2_slot[D2H_SLOTS+port].valid
                         && r2_slot[D2H_SLOTS+port].kind == K_TRANS_CPL;
      request_match[port] = 1'b0;
      for (int slot = 0; slot < D2H_SLOTS; slot++) begin
        if (winner[slot] && r2_slot[slot].tag == r2_slot[D2H_SLOTS+port].tag) begin
          request_match[port] = 1'b1;
        end
      end
    end

    // Slot 5 after a last completion of its tag in slot 4
    after_last = completion[0] && r2_slot[D2H_SLOTS].last
              && r2_slot[D2H_SLOTS].tag == r2_slot[D2H_SLOTS+1].tag;
  end

  // ==========================================================================
  // R3 registers
  // ==========================================================================
  logic [D2H_SLOTS-1:0]                 s3_request;
  logic [D2H_SLOTS-1:0]                 s3_in_range;
  logic [D2H_SLOTS-1:0]                 s3_winner;
  logic [D2H_SLOTS-1:0][1:0]            s3_bank;
  logic [BANKS-1:0]                     b3_valid;
  logic [BANKS-1:0][7:0]                b3_row;
  entry_t [BANKS-1:0]                   b3_entry;
  logic [H2D_SLOTS-1:0]                 c3_valid;
  logic [H2D_SLOTS-1:0]                 c3_request_match;
  logic                                 c3_after_last;
  completion_t [H2D_SLOTS-1:0]          c3_slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s3_request <= '0;
      b3_valid   <= '0;
      c3_valid   <= '0;
    end else begin
      s3_request <= request;
      for (int bank = 0; bank < BANKS; bank++) begin
        b3_valid[bank] <= 1'b0;
        for (int slot = 0; slot < D2H_SLOTS; slot++) begin
          if (winner[slot] && r2_slot[slot].tag[1:0] == 2'(bank)) begin
            b3_valid[bank] <= 1'b1;
          end
        end
      end
      c3_valid <= completion;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      s3_in_range[slot] <= r2_slot[slot].in_range;
      s3_winner[slot]   <= winner[slot];
      s3_bank[slot]     <= r2_slot[slot].tag[1:0];
    end
    for (int slot = D2H_SLOTS - 1; slot >= 0; slot--) begin
      if (winner[slot]) begin
        b3_row[r2_slot[slot].tag[1:0]]                <= r2_slot[slot].tag[9:2];
        b3_entry[r2_slot[slot].tag[1:0]].freed_count  <= freed_count;
        b3_entry[r2_slot[slot].tag[1:0]].pasid_valid  <= r2_slot[slot].pasid_valid;
        b3_entry[r2_slot[slot].tag[1:0]].pasid        <= r2_slot[slot].pasid;
        b3_entry[r2_slot[slot].tag[1:0]].upage        <= r2_slot[slot].page[UPAGE_W-1:0];
      end
    end
    for (int port = 0; port < H2D_SLOTS; port++) begin
      c3_slot[port] <= '{tag:            r2_slot[D2H_SLOTS+port].tag,
                         requester:      r2_slot[D2H_SLOTS+port].requester,
                         last:           r2_slot[D2H_SLOTS+port].last,
                         error:          r2_slot[D2H_SLOTS+port].status != 3'b000,
                         no_translation: !r2_slot[D2H_SLOTS+port].entry_read
                                         && !r2_slot[D2H_SLOTS+port].entry_write,
                         in_range:       r2_slot[D2H_SLOTS+port].in_range,
                         write:          r2_slot[D2H_SLOTS+port].entry_write,
                         tpage:          r2_slot[D2H_SLOTS+port].page[TPAGE_W-1:0],
                         size:           r2_slot[D2H_SLOTS+port].entry_size};
    end
    c3_request_match <= request_match;
    c3_after_last    <= after_last;
  end

  // ==========================================================================
  // R3: tag-valid flops
  // ==========================================================================
  // Clears are applied one cycle after the read that decides them, so the
  // next cycle's reads take them from the pending registers below. A reused
  // tag is set again, which changes nothing, but its entry is not written.
  logic [BANKS-1:0][ROWS-1:0]           tag_valid;
  logic [H2D_SLOTS-1:0]                 pending_clear;
  logic [H2D_SLOTS-1:0][TAG_W-1:0]      pending_tag;
  logic [BANKS-1:0][2:0]                buffer_count;
  logic [BANKS-1:0]                     buffer_full;
  logic [BANKS-1:0]                     reuse;
  logic [BANKS-1:0]                     set_tag;
  logic [BANKS-1:0]                     write_entry;
  logic [H2D_SLOTS-1:0]                 outstanding;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      buffer_full[bank] = buffer_count[bank] == 3'(BUFFER_DEPTH);
      set_tag[bank]     = b3_valid[bank] && !buffer_full[bank];
      reuse[bank]       = tag_valid[bank][b3_row[bank]];
      for (int port = 0; port < H2D_SLOTS; port++) begin
        if (pending_clear[port] && pending_tag[port] == {b3_row[bank], 2'(bank)}) begin
          reuse[bank] = 1'b0;
        end
      end
      write_entry[bank] = set_tag[bank] && !reuse[bank];
    end

    for (int port = 0; port < H2D_SLOTS; port++) begin
      outstanding[port] = tag_valid[c3_slot[port].tag[1:0]][c3_slot[port].tag[9:2]];
      for (int other = 0; other < H2D_SLOTS; other++) begin
        if (pending_clear[other] && pending_tag[other] == c3_slot[port].tag) begin
          outstanding[port] = 1'b0;
        end
      end
      if (c3_request_match[port] && !buffer_full[c3_slot[port].tag[1:0]]) begin
        outstanding[port] = 1'b1;
      end
      outstanding[port] = outstanding[port] && c3_valid[port];
    end

    if (c3_after_last) begin
      outstanding[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tag_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          logic clear_row;
          clear_row = 1'b0;
          for (int port = 0; port < H2D_SLOTS; port++) begin
            if (pending_clear[port] && pending_tag[port] == {8'(row), 2'(bank)}) begin
              clear_row = 1'b1;
            end
          end
          tag_valid[bank][row] <= (tag_valid[bank][row] && !clear_row)
                               || (set_tag[bank] && b3_row[bank] == 8'(row));
        end
      end
    end
  end

  // ==========================================================================
  // R4 registers
  // ==========================================================================
  logic [D2H_SLOTS-1:0]                 s4_request;
  logic [D2H_SLOTS-1:0]                 s4_in_range;
  logic [D2H_SLOTS-1:0]                 s4_winner;
  logic [D2H_SLOTS-1:0][1:0]            s4_bank;
  logic [BANKS-1:0]                     b4_reuse;
  logic [BANKS-1:0]                     b4_full;
  logic [H2D_SLOTS-1:0]                 c4_valid;
  logic [H2D_SLOTS-1:0]                 c4_outstanding;
  completion_t [H2D_SLOTS-1:0]          c4_slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s4_request     <= '0;
      c4_valid       <= '0;
      c4_outstanding <= '0;
      pending_clear  <= '0;
    end else begin
      s4_request     <= s3_request;
      c4_valid       <= c3_valid;
      c4_outstanding <= outstanding;
      for (int port = 0; port < H2D_SLOTS; port++) begin
        pending_clear[port] <= outstanding[port] && c3_slot[port].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_in_range <= s3_in_range;
    s4_winner   <= s3_winner;
    s4_bank     <= s3_bank;
    b4_reuse    <= reuse;
    b4_full     <= buffer_full;
    c4_slot     <= c3_slot;
    for (int port = 0; port < H2D_SLOTS; port++) begin
      pending_tag[port] <= c3_slot[port].tag;
    end
  end

  // ==========================================================================
  // R4: codes and read completions
  // ==========================================================================
  logic [H2D_SLOTS-1:0] needs_fill;

  always_comb begin
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      if (!s4_request[slot]) begin
        trk_code[slot] = V_PASS;
      end else if (!s4_in_range[slot] || !s4_winner[slot]) begin
        trk_code[slot] = V_UNTRACKED;
      end else if (b4_reuse[s4_bank[slot]]) begin
        trk_code[slot] = V_TAG_REUSE;
      end else if (b4_full[s4_bank[slot]]) begin
        trk_code[slot] = V_UNTRACKED;
      end else begin
        trk_code[slot] = V_PASS;
      end
    end

    for (int port = 0; port < H2D_SLOTS; port++) begin
      if (!c4_outstanding[port]) begin
        cpl_code[port] = V_PASS;
      end else if (c4_slot[port].error) begin
        cpl_code[port] = V_CPL_ERROR;
      end else if (c4_slot[port].no_translation) begin
        cpl_code[port] = V_PASS;
      end else if (!c4_slot[port].in_range) begin
        cpl_code[port] = V_UNTRACKED;
      end else begin
        cpl_code[port] = V_PASS;
      end

      needs_fill[port]   = c4_outstanding[port] && !c4_slot[port].error
                        && !c4_slot[port].no_translation && c4_slot[port].in_range;
      rc_valid[port]     = c4_valid[port] && !c4_outstanding[port];
      rc_requester[port] = c4_slot[port].requester;
      rc_tag[port]       = c4_slot[port].tag;
      rc_last[port]      = c4_slot[port].last;
    end
  end

  // ==========================================================================
  // Request write buffers
  // ==========================================================================
  buffered_t [BANKS-1:0][BUFFER_DEPTH-1:0]  buffer;
  logic [BANKS-1:0][1:0]                    buffer_head;
  logic [BANKS-1:0]                         drain;

  // ==========================================================================
  // Completion search of the write buffers
  // ==========================================================================
  // The newest buffered write of the row wins. A completion that finds its
  // row buffered waits until that entry has drained, and then reads the bank.
  // The wait and the entry are kept apart from the arrival, because they
  // depend on this cycle's drain.
  logic [H2D_SLOTS-1:0]        buffered;
  logic [H2D_SLOTS-1:0]        search_hit;
  logic [H2D_SLOTS-1:0][1:0]   search_index;
  fill_t [H2D_SLOTS-1:0]       arriving;

  always_comb begin
    for (int port = 0; port < H2D_SLOTS; port++) begin
      logic [1:0] bank;
      bank           = c4_slot[port].tag[1:0];
      buffered[port] = 1'b0;
      for (int age = 0; age < BUFFER_DEPTH; age++) begin
        if (3'(age) < buffer_count[bank]
            && buffer[bank][2'(buffer_head[bank] + 2'(age))].row == c4_slot[port].tag[9:2]) begin
          buffered[port] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < H2D_SLOTS; port++) begin
      logic [1:0] bank;
      bank               = c4_slot[port].tag[1:0];
      search_hit[port]   = 1'b0;
      search_index[port] = '0;
      for (int age = 0; age < BUFFER_DEPTH; age++) begin
        logic [1:0] index;
        index = buffer_head[bank] + 2'(age);
        if (3'(age) < buffer_count[bank] && buffer[bank][index].row == c4_slot[port].tag[9:2]
            && !(drain[bank] && age == 0)) begin
          search_hit[port]   = 1'b1;
          search_index[port] = index;
        end
      end
      arriving[port] = '{bank:    c4_slot[port].tag[1:0],
                         row:     c4_slot[port].tag[9:2],
                         waiting: 1'b0,
                         index:   '0,
                         tpage:   c4_slot[port].tpage,
                         size:    c4_slot[port].size,
                         write:   c4_slot[port].write};
    end
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================
  // Fills leave in the order of their completions, slot 4 before slot 5, so
  // that the mirror takes them in that order. In each cycle the oldest
  // completion, queued or arriving, reads its bank, and the next one too
  // when its bank is another. A completion whose row is still buffered waits
  // until that write has drained, and the ones behind it wait too. An
  // arrival that finds the queue full is reported to the mirror, which marks
  // its set as lost.
  fill_t [QUEUE_DEPTH-1:0]     queue;
  logic [2:0]                  queue_count;
  fill_t [QUEUE_DEPTH+1:0]     line;
  logic [QUEUE_DEPTH+1:0]      line_valid;
  logic [QUEUE_DEPTH+1:0]      line_waiting;
  logic [H2D_SLOTS-1:0]        arrival_valid;
  fill_t [H2D_SLOTS-1:0]       arrival;
  logic [H2D_SLOTS-1:0]        arrival_buffered;
  logic [H2D_SLOTS-1:0]        arrival_port;
  fill_t [H2D_SLOTS-1:0]       head;
  logic [H2D_SLOTS-1:0]        head_valid;
  logic [H2D_SLOTS-1:0]        head_blocked;
  logic [H2D_SLOTS-1:0]        grant_valid;
  logic [1:0]                  issued;
  logic [BANKS-1:0]            bank_read;
  logic [H2D_SLOTS-1:0]        arrival_dropped;

  // arrivals in slot order
  always_comb begin
    arrival_valid[0]    = needs_fill[0] || needs_fill[1];
    arrival[0]          = needs_fill[0] ? arriving[0] : arriving[1];
    arrival_buffered[0] = needs_fill[0] ? buffered[0] : buffered[1];
    arrival_port[0]     = !needs_fill[0];
    arrival_valid[1]    = needs_fill[0] && needs_fill[1];
    arrival[1]          = arriving[1];
    arrival_buffered[1] = buffered[1];
    arrival_port[1]     = 1'b1;
  end

  // The two oldest completions, from the queue or arriving. An arrival is
  // held back by any buffered write of its row, which keeps the drain out of
  // the choice.
  always_comb begin
    for (int k = 0; k < H2D_SLOTS; k++) begin
      if (queue_count > 3'(k)) begin
        head[k]         = queue[k];
        head_valid[k]   = 1'b1;
        head_blocked[k] = queue[k].waiting;
      end else if (queue_count == 3'(k)) begin
        head[k]         = arrival[0];
        head_valid[k]   = arrival_valid[0];
        head_blocked[k] = arrival_buffered[0];
      end else begin
        head[k]         = arrival[1];
        head_valid[k]   = arrival_valid[1];
        head_blocked[k] = arrival_buffered[1];
      end
    end
    grant_valid[0] = head_valid[0] && !head_blocked[0];
    grant_valid[1] = grant_valid[0] && head_valid[1] && !head_blocked[1] && head[1].bank != head[0].bank;
    issued         = {1'b0, grant_valid[0]} + {1'b0, grant_valid[1]};

    bank_read = '0;
    for (int k = 0; k < H2D_SLOTS; k++) begin
      if (grant_valid[k]) begin
        bank_read[head[k].bank] = 1'b1;
      end
    end
  end

  // The queue and the arrivals in one line, oldest first, with the waits
  // that end at this cycle's drain. What is not read moves up the line, and
  // an arrival beyond the queue's depth is dropped.
  always_comb begin
    for (int pos = 0; pos < QUEUE_DEPTH + H2D_SLOTS; pos++) begin
      if (pos == 32'(queue_count)) begin
        line[pos]         = arrival[0];
        line[pos].index   = search_index[arrival_port[0]];
        line_valid[pos]   = arrival_valid[0];
        line_waiting[pos] = search_hit[arrival_port[0]];
      end else begin
        line[pos]         = arrival[1];
        line[pos].index   = search_index[1];
        line_valid[pos]   = arrival_valid[1] && pos == 32'(queue_count) + 1;
        line_waiting[pos] = search_hit[1];
      end
    end
    for (int pos = 0; pos < QUEUE_DEPTH; pos++) begin
      if (pos < 32'(queue_count)) begin
        line[pos]         = queue[pos];
        line_valid[pos]   = 1'b1;
        line_waiting[pos] = queue[pos].waiting
                         && !(drain[queue[pos].bank] && queue[pos].index == buffer_head[queue[pos].bank]);
      end
    end

    arrival_dropped = '0;
    for (int k = 0; k < H2D_SLOTS; k++) begin
      if (arrival_valid[k] && 32'(queue_count) + k >= QUEUE_DEPTH + 32'(issued)) begin
        arrival_dropped[arrival_port[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      queue_count <= '0;
    end else begin
      logic [2:0] count;
      count = '0;
      for (int pos = 0; pos < QUEUE_DEPTH + H2D_SLOTS; pos++) begin
        if (line_valid[pos] && pos >= 32'(issued) && count < 3'(QUEUE_DEPTH)) begin
          count = count + 3'd1;
        end
      end
      queue_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    for (int pos = 0; pos < QUEUE_DEPTH; pos++) begin
      queue[pos]         <= line[pos + 32'(issued)];
      queue[pos].waiting <= line_waiting[pos + 32'(issued)];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // A buffered write may not drain while a queued completion still has to
  // read the older contents of that row.
  logic [BANKS-1:0][127:0]  bank_rdata;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic blocked;
      blocked = 1'b0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (3'(entry) < queue_count && !queue[entry].waiting && queue[entry].bank == 2'(bank)
            && queue[entry].row == buffer[bank][buffer_head[bank]].row) begin
          blocked = 1'b1;
        end
      end
      drain[bank] = buffer_count[bank] != 3'd0 && !bank_read[bank] && !blocked;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [7:0]   row;
    logic [127:0] wdata;

    always_comb begin
      row = buffer[bank][buffer_head[bank]].row;
      for (int k = H2D_SLOTS - 1; k >= 0; k--) begin
        if (grant_valid[k] && head[k].bank == 2'(bank)) begin
          row = head[k].row;
        end
      end
    end

    assign wdata = {{(128 - ENTRY_BITS){1'b0}}, buffer[bank][buffer_head[bank]].entry};

    sram_sp_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_read[bank] || drain[bank]),
      .we    (drain[bank]),
      .addr  (row),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );

  end

  // Each buffer entry sits behind a leaf gate that opens when its bank
  // writes it, so the entries need no hold select.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_entry
      logic entry_clk;

      clk_gate u_entry_gate (
        .clk       (clk),
        .enable    (local_rst_n && write_entry[bank]
                    && 2'(buffer_head[bank] + buffer_count[bank][1:0]) == 2'(index)),
        .scan_mode (scan_mode),
        .gclk      (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        buffer[bank][index] <= '{row: b3_row[bank], entry: b3_entry[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      buffer_head  <= '0;
      buffer_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (drain[bank]) begin
          buffer_head[bank] <= buffer_head[bank] + 2'd1;
        end
        buffer_count[bank] <= buffer_count[bank] + 3'(write_entry[bank]) - 3'(drain[bank]);
      end
    end
  end

  // ==========================================================================
  // Fill output
  // ==========================================================================
  // The read data of a bank is used in the cycle after its grant, straight
  // from the macro, so that a fill reaches the mirror early enough. Port 0
  // carries the older fill of a cycle.
  logic [H2D_SLOTS-1:0]        read_valid;
  fill_t [H2D_SLOTS-1:0]       read_fill;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_valid <= '0;
      dropped    <= '0;
    end else begin
      read_valid <= grant_valid;
      dropped    <= arrival_dropped;
    end
  end

  always_ff @(posedge clk) begin
    read_fill <= head;
  end

  // A dropped fill is shown to the mirror on its port in a cycle without a
  // read. It waits in one register per port, and a second drop while the
  // first still waits is counted but not shown.
  logic [H2D_SLOTS-1:0]                 drop_waiting;
  logic [H2D_SLOTS-1:0][TPAGE_W-1:0]    drop_tpage;
  logic [H2D_SLOTS-1:0]                 drop_size;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drop_waiting <= '0;
    end else begin
      for (int port = 0; port < H2D_SLOTS; port++) begin
        if (arrival_dropped[port] && (!drop_waiting[port] || !read_valid[port])) begin
          drop_waiting[port] <= 1'b1;
        end else if (!read_valid[port]) begin
          drop_waiting[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < H2D_SLOTS; port++) begin
      if (arrival_dropped[port] && (!drop_waiting[port] || !read_valid[port])) begin
        drop_tpage[port] <= c4_slot[port].tpage;
        drop_size[port]  <= c4_slot[port].size;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < H2D_SLOTS; port++) begin
      entry_t entry;
      entry = entry_t'(bank_rdata[read_fill[port].bank][ENTRY_BITS-1:0]);
      fill_in_valid[port]       = read_valid[port];
      fill_in_drop[port]        = drop_waiting[port] && !read_valid[port];
      fill_in_tpage[port]       = read_valid[port] ? read_fill[port].tpage : drop_tpage[port];
      fill_in_mask[port]        = read_valid[port]
                                ? range_mask(read_fill[port].size, read_fill[port].tpage)
                                : range_mask(drop_size[port], drop_tpage[port]);
      fill_in_upage[port]       = entry.upage;
      fill_in_pasid[port]       = entry.pasid;
      fill_in_pasid_valid[port] = entry.pasid_valid;
      fill_in_write[port]       = read_fill[port].write;
      fill_in_freed[port]       = entry.freed_count;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================
  always_comb begin
    busy = !local_rst_n || (|s3_request) || (|b3_valid) || (|c3_valid) || (|s4_request)
        || (|c4_valid) || (|pending_clear) || (|read_valid) || (|dropped) || (|drop_waiting);
    busy = busy || queue_count != 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      busy = busy || buffer_count[bank] != 3'd0;
    end
  end

endmodule
