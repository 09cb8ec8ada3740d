// ============================================================================
// ingest.sv : header port registers, decode and clearing pass
// ============================================================================

module ingest
  import ats_pkg::*;
(
  input  logic                                clk,
  input  logic                                clk_gated,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  input  logic [SLOTS-1:0]                    hdr_valid,
  input  logic [SLOTS*RECORD_W-1:0]           hdr_tlp,
  input  logic [SLOTS*META_W-1:0]             hdr_meta,

  input  logic                                tracing_on,
  input  logic [REQ_ID_W-1:0]                 filter_id,
  input  logic [REQ_ID_W-1:0]                 filter_mask,
  input  logic [31:0]                         hash_seed,

  output slot_info_t [SLOTS-1:0]              d1_slot,
  output slot_info_t [SLOTS-1:0]              r2_slot,
  output logic [D2H_SLOTS-1:0]                rd_en,
  output logic [D2H_SLOTS-1:0][SET_W-1:0]     rd_set,

  output logic                                wake,
  output logic                                clear_active,
  output logic [7:0]                          clear_row,
  output logic                                clear_done,
  output logic                                clear_cause,
  output logic                                busy
);

  // ==========================================================================
  // Port registers on the ungated trunk
  // ==========================================================================
  logic                                 seed_write;
  logic                                 accept;
  logic [SLOTS-1:0]                     r1_valid;
  logic [SLOTS-1:0][RECORD_W-1:0]       r1_record;
  logic [SLOTS-1:0][META_W-1:0]         r1_meta;
  logic [SLOTS-1:0]                     slot_clk;

  // A seed write in R1 starts the clearing pass at the next edge, so the
  // headers behind it are refused here already.
  assign accept = !clear_active && !seed_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= '0;
    end else begin
      r1_valid <= hdr_valid & {SLOTS{accept}};
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_port

    clk_gate u_leaf_gate (
      .clk       (clk),
      .enable    (hdr_valid[slot]),
      .scan_mode (scan_mode),
      .gclk      (slot_clk[slot])
    );

    logic [RECORD_W-1:0] record_q;
    logic [META_W-1:0]   meta_q;

    always_ff @(posedge slot_clk[slot]) begin
      record_q <= hdr_tlp[slot*RECORD_W +: RECORD_W];
      meta_q   <= hdr_meta[slot*META_W +: META_W];
    end

    assign r1_record[slot] = record_q;
    assign r1_meta[slot]   = meta_q;

  end

  // ==========================================================================
  // Wake register and idle counter
  // ==========================================================================
  logic [6:0] idle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 7'(IDLE_CYCLES);
      wake       <= 1'b0;
    end else if (|hdr_valid) begin
      idle_count <= '0;
      wake       <= 1'b1;
    end else begin
      if (idle_count != 7'(IDLE_CYCLES)) begin
        idle_count <= idle_count + 7'd1;
      end
      wake <= (idle_count < 7'(IDLE_CYCLES - 1));
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [SET_W-1:0] seed_fold;

  assign seed_fold = hash_seed[6:0] ^ hash_seed[13:7] ^ hash_seed[20:14]
                   ^ hash_seed[27:21] ^ {3'b000, hash_seed[31:28]};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_decode
    slot_decoder #(
      .DEVICE_TO_HOST (slot < D2H_SLOTS)
    ) u_decoder (
      .valid       (r1_valid[slot]),
      .record      (r1_record[slot]),
      .meta        (r1_meta[slot]),
      .tracing_on  (tracing_on),
      .filter_id   (filter_id),
      .filter_mask (filter_mask),
      .seed_fold   (seed_fold),
      .info        (d1_slot[slot])
    );
  end

  always_comb begin
    seed_write = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (d1_slot[slot].valid && d1_slot[slot].kind == K_CONFIG
          && d1_slot[slot].cfg_write && d1_slot[slot].cfg_addr == R_HASH_SEED) begin
        seed_write = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Replica read address
  // ==========================================================================
  for (genvar slot = 0; slot < D2H_SLOTS; slot++) begin : g_read
    assign rd_en[slot]  = d1_slot[slot].valid && d1_slot[slot].kind == K_TRANSLATED
                       && d1_slot[slot].in_range;
    assign rd_set[slot] = d1_slot[slot].set;
  end

  // ==========================================================================
  // R2 registers
  // ==========================================================================
  // The raw record is kept and the plain fields are taken from it again
  // after the register, which saves about a third of the R2 flops.
  logic [SLOTS-1:0]                        r2_valid;
  kind_t [SLOTS-1:0]                       r2_kind;
  logic [SLOTS-1:0]                        r2_in_range;
  logic [SLOTS-1:0][SET_W-1:0]             r2_set;
  logic [SLOTS-1:0]                        r2_last;
  logic [SLOTS-1:0][UPAGE_W-1:0]           r2_range_mask;
  logic [SLOTS-1:0][RECORD_W-1:0]          r2_record;
  logic [SLOTS-1:0][META_W-1:M_CPL_DWORDS] r2_meta;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      r2_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        r2_valid[slot] <= d1_slot[slot].valid;
      end
    end
  end

  // No load enable is needed, because R1 holds its record between headers
  // and the copy does not toggle.
  always_ff @(posedge clk_gated) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      r2_kind[slot]       <= d1_slot[slot].kind;
      r2_in_range[slot]   <= d1_slot[slot].in_range;
      r2_set[slot]        <= d1_slot[slot].set;
      r2_last[slot]       <= d1_slot[slot].last;
      r2_range_mask[slot] <= d1_slot[slot].range_mask;
      r2_record[slot]     <= r1_record[slot];
      r2_meta[slot]       <= r1_meta[slot][META_W-1:M_CPL_DWORDS];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      r2_slot[slot]            = record_fields(r2_record[slot], r2_meta[slot]);
      r2_slot[slot].valid      = r2_valid[slot];
      r2_slot[slot].kind       = r2_kind[slot];
      r2_slot[slot].in_range   = r2_in_range[slot];
      r2_slot[slot].set        = r2_set[slot];
      r2_slot[slot].last       = r2_last[slot];
      r2_slot[slot].range_mask = r2_range_mask[slot];
    end
  end

  // ==========================================================================
  // Clearing pass
  // ==========================================================================
  // The pass starts active out of reset, so rows 0 to 255 are written at the
  // first 256 edges after release.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
      clear_cause  <= 1'b0;
      clear_done   <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_active) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'(CLEAR_CYCLES - 1)) begin
          clear_active <= 1'b0;
          clear_done   <= 1'b1;
        end
      end else if (seed_write) begin
        clear_active <= 1'b1;
        clear_row    <= '0;
        clear_cause  <= 1'b1;
      end
    end
  end

  assign busy = (|r1_valid) || (|r2_valid) || clear_active || clear_done;

endmodule
