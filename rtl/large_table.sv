// ============================================================================
// large_table.sv : translations larger than 4 KiB, in flops
// ============================================================================

module large_table
  import ats_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,

  // fill
  input  logic                                      fill_valid,
  input  logic [TPAGE_W-1:0]                        fill_tpage,
  input  logic [UPAGE_W-1:0]                        fill_upage,
  input  logic [5:0]                                fill_size,
  input  logic [PASID_W-1:0]                        fill_pasid,
  input  logic                                      fill_pasid_valid,
  input  logic                                      fill_write,
  input  logic                                      fill_dropped,
  output logic                                      lost,

  // search by the four lookups
  input  logic [D2H_SLOTS-1:0][TPAGE_W-1:0]         search_page,
  output logic [D2H_SLOTS-1:0]                      search_live,
  output logic [D2H_SLOTS-1:0]                      search_stale,
  output logic [D2H_SLOTS-1:0][2:0]                 search_index,
  output logic [D2H_SLOTS-1:0][STATE_W-1:0]         search_state,
  output logic [D2H_SLOTS-1:0]                      search_write,
  output logic [D2H_SLOTS-1:0]                      search_shared,

  // invalidations, slot 4 ahead of slot 5
  input  logic [H2D_SLOTS-1:0]                      inv_new_valid,
  input  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    inv_new_number,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_base,
  input  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]         inv_new_mask,
  input  logic [H2D_SLOTS-1:0][PASID_W-1:0]         inv_new_pasid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_pasid_valid,
  input  logic [H2D_SLOTS-1:0]                      inv_new_global,
  input  logic [INV_NUMBERS-1:0]                    closed_before,

  // entries covered by each new invalidation
  output logic [H2D_SLOTS-1:0]                      mark_valid,
  output logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0]   mark_entries,
  output logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]    mark_number
);

  localparam int INDEX_W = $clog2(LARGE_ENTRIES);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The range is kept as its size, the count of free low page bits, and
  // widened to a mask where it is compared.
  logic [LARGE_ENTRIES-1:0][STATE_W-1:0]  state_q;
  logic [LARGE_ENTRIES-1:0][TPAGE_W-1:0]  tbase_q;
  logic [LARGE_ENTRIES-1:0][UPAGE_W-1:0]  ubase_q;
  logic [LARGE_ENTRIES-1:0][5:0]          size_q;
  logic [LARGE_ENTRIES-1:0][PASID_W-1:0]  pasid_q;
  logic [LARGE_ENTRIES-1:0]               pasid_valid_q;
  logic [LARGE_ENTRIES-1:0]               write_q;
  logic [LARGE_ENTRIES-1:0]               shared_q;
  logic [INDEX_W-1:0]                     victim_q;
  logic                                   lost_q;

  logic [LARGE_ENTRIES-1:0]               is_valid;
  logic [LARGE_ENTRIES-1:0]               is_stale;
  logic [LARGE_ENTRIES-1:0]               is_live;
  logic [LARGE_ENTRIES-1:0][UPAGE_W-1:0]  mask;

  // Mask bit b is set below the size. The size is split into eights, so the
  // compares are shared by every bit instead of one for each.
  function automatic logic [UPAGE_W-1:0] range_mask(input logic [5:0] size);
    logic [UPAGE_W-1:0] result;
    for (int b = 0; b < UPAGE_W; b++) begin
      result[b] = size[5:3] > 3'(b / 8) || (size[5:3] == 3'(b / 8) && size[2:0] > 3'(b % 8));
    end
    return result;
  endfunction

  always_comb begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      is_valid[e] = state_q[e] == S_VALID;
      is_stale[e] = state_q[e] == S_STALE;
      is_live[e]  = state_q[e] != S_INVALID && !is_stale[e];
      mask[e]     = range_mask(size_q[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < D2H_SLOTS; k++) begin
      logic [LARGE_ENTRIES-1:0] page_hit;
      search_live[k]  = 1'b0;
      search_stale[k] = 1'b0;
      search_index[k] = '0;
      search_state[k] = S_INVALID;
      search_write[k] = 1'b0;
      search_shared[k] = 1'b0;

      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        page_hit[e] = ((search_page[k] ^ tbase_q[e]) & ~mask[e][TPAGE_W-1:0]) == '0;
      end

      // lowest live entry, else lowest stale entry
      for (int e = LARGE_ENTRIES - 1; e >= 0; e--) begin
        if (page_hit[e] && is_stale[e] && !search_live[k]) begin
          search_stale[k] = 1'b1;
          search_index[k] = INDEX_W'(e);
          search_state[k] = state_q[e];
          search_write[k] = write_q[e];
          search_shared[k] = shared_q[e];
        end
      end
      for (int e = LARGE_ENTRIES - 1; e >= 0; e--) begin
        if (page_hit[e] && is_live[e]) begin
          search_live[k]  = 1'b1;
          search_index[k] = INDEX_W'(e);
          search_state[k] = state_q[e];
          search_write[k] = write_q[e];
          search_shared[k] = shared_q[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cover by new invalidations
  // --------------------------------------------------------------------------
  // A valid entry is written pending with the older of the new numbers. An
  // entry that also falls under another open invalidation is flagged shared,
  // because one state field names one number, and lookups report it
  // unresolved until that number closes.
  logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0] covered;
  logic [LARGE_ENTRIES-1:0]                covered_any;
  logic [LARGE_ENTRIES-1:0]                becomes_shared;

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        logic range_hit;
        logic pasid_hit;
        range_hit = ((inv_new_base[i] ^ ubase_q[e]) & ~(inv_new_mask[i] | mask[e])) == '0;
        if (inv_new_pasid_valid[i]) begin
          pasid_hit = pasid_valid_q[e] && (inv_new_global[i] || pasid_q[e] == inv_new_pasid[i]);
        end else begin
          pasid_hit = !pasid_valid_q[e];
        end
        covered[i][e] = inv_new_valid[i] && is_live[e] && range_hit && pasid_hit;
      end
    end
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      covered_any[e]    = covered[0][e] || covered[1][e];
      becomes_shared[e] = is_valid[e] ? covered[0][e] && covered[1][e] : covered_any[e];
    end
  end

  // --------------------------------------------------------------------------
  // Close
  // --------------------------------------------------------------------------
  // The closed set is indexed by the state code, so pending n (code n + 3)
  // needs no subtraction.
  logic [2**STATE_W-1:0]   closed_by_state;
  logic [LARGE_ENTRIES-1:0] closing;

  assign closed_by_state = {closed_before, 3'b000};

  // The close is registered and applied a cycle later, to keep the number
  // select off the state update. A pending entry changes only by a close or a
  // fill, so an entry still pending then still holds the closed number, and a
  // lookup in between sees its number closed and reports it stale.
  always_ff @(posedge clk) begin
    for (int e = 0; e < LARGE_ENTRIES; e++) begin
      closing[e] <= state_q[e] >= S_PENDING && closed_by_state[state_q[e]];
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // Entries are replaced in plain round-robin order. Replacing a live entry,
  // or dropping a fill, loses a translation that the device may still use.
  logic [INDEX_W-1:0] fill_index;

  assign fill_index = victim_q;
  assign lost       = lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lost_q <= 1'b0;
    end else if ((fill_valid && is_live[fill_index]) || fill_dropped) begin
      lost_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // New invalidations meeting the fill
  // --------------------------------------------------------------------------
  // The engine checked the fill against the ranges in use a cycle earlier.
  // An invalidation that arrives in the fill's own cycle finds no live entry
  // to cover, so the fill is written pending on it here instead.
  logic [UPAGE_W-1:0]   fill_mask;
  logic [H2D_SLOTS-1:0] fill_covered;
  logic [STATE_W-1:0]   pending_first;
  logic [STATE_W-1:0]   pending_second;
  logic [STATE_W-1:0]   fill_state;

  assign fill_mask      = range_mask(fill_size);
  assign pending_first  = S_PENDING + inv_new_number[0];
  assign pending_second = S_PENDING + inv_new_number[1];

  always_comb begin
    for (int i = 0; i < H2D_SLOTS; i++) begin
      logic range_hit;
      logic pasid_hit;
      range_hit = ((inv_new_base[i] ^ fill_upage) & ~(inv_new_mask[i] | fill_mask)) == '0;
      if (inv_new_pasid_valid[i]) begin
        pasid_hit = fill_pasid_valid && (inv_new_global[i] || fill_pasid == inv_new_pasid[i]);
      end else begin
        pasid_hit = !fill_pasid_valid;
      end
      fill_covered[i] = inv_new_valid[i] && range_hit && pasid_hit;
    end
    if (fill_covered[0]) begin
      fill_state = pending_first;
    end else if (fill_covered[1]) begin
      fill_state = pending_second;
    end else begin
      fill_state = S_VALID;
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q  <= '0;
      victim_q <= '0;
    end else begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        if (closing[e] && state_q[e] >= S_PENDING) begin
          state_q[e] <= S_STALE;
        end else if (is_valid[e] && covered[0][e]) begin
          state_q[e] <= pending_first;
        end else if (is_valid[e] && covered[1][e]) begin
          state_q[e] <= pending_second;
        end
      end
      if (fill_valid) begin
        state_q[fill_index] <= fill_state;
        victim_q            <= victim_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shared_q <= '0;
    end else begin
      for (int e = 0; e < LARGE_ENTRIES; e++) begin
        if (fill_valid && fill_index == INDEX_W'(e)) begin
          shared_q[e] <= fill_covered[0] && fill_covered[1];
        end else if (becomes_shared[e]) begin
          shared_q[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      tbase_q[fill_index]       <= fill_tpage & ~fill_mask[TPAGE_W-1:0];
      ubase_q[fill_index]       <= fill_upage & ~fill_mask;
      size_q[fill_index]        <= fill_size;
      pasid_q[fill_index]       <= fill_pasid;
      pasid_valid_q[fill_index] <= fill_pasid_valid;
      write_q[fill_index]       <= fill_write;
    end
  end

  // --------------------------------------------------------------------------
  // Mark report
  // --------------------------------------------------------------------------
  // The report of the last cover before a clear still goes out, because the
  // checker keeps its reads across a HASH_SEED write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      for (int i = 0; i < H2D_SLOTS; i++) begin
        mark_valid[i] <= |covered[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_entries <= covered;
    mark_number  <= inv_new_number;
  end

endmodule
