// ============================================================================
// verdict.sv : verdict merge, verdict port and violation records
// ============================================================================

module verdict
  import ats_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  slot_info_t [SLOTS-1:0]                r2_slot,
  input  logic                                  report_pass,

  input  logic [D2H_SLOTS-1:0]                  lk_valid,
  input  verdict_t [D2H_SLOTS-1:0]              lk_code,
  input  logic [D2H_SLOTS-1:0][ENTRY_W-1:0]     lk_entry,
  input  logic [D2H_SLOTS-1:0]                  lk_large,
  input  logic [D2H_SLOTS-1:0]                  lk_pending_open,
  input  logic [D2H_SLOTS-1:0]                  lk_multiple,
  input  verdict_t [D2H_SLOTS-1:0]              trk_code,
  input  verdict_t [H2D_SLOTS-1:0]              cpl_code,
  input  verdict_t [SLOTS-1:0]                  inv_code,

  output logic [D2H_SLOTS-1:0]                  ins_valid,
  output logic [D2H_SLOTS-1:0][REQ_ID_W-1:0]    ins_requester,
  output logic [D2H_SLOTS-1:0][TAG_W-1:0]       ins_tag,
  output logic [D2H_SLOTS-1:0][ENTRY_W-1:0]     ins_entry,
  output logic [D2H_SLOTS-1:0]                  ins_large,
  output logic [D2H_SLOTS-1:0]                  ins_pending_open,

  input  logic [1:0]                            fill_untracked,
  input  logic [H2D_SLOTS-1:0]                  tracker_dropped,
  input  logic [2:0]                            cam_untracked,
  input  logic [2:0]                            config_lost,
  input  logic [2:0]                            cam_lost,

  output logic [SLOTS-1:0]                      vd_valid,
  output logic [SLOTS*4-1:0]                    vd_code,

  output logic [3:0]                            event_valid,
  output logic [3:0][EVENT_W-1:0]               event_record,
  output logic [4:0]                            lost_inc,
  output logic [3:0]                            untracked_inc,

  output logic                                  busy
);

  localparam int SOURCES = 4;

  // header fields carried to the verdict
  typedef struct packed {
    kind_t                 kind;
    logic                  in_range;
    logic                  is_write;
    logic [REQ_ID_W-1:0]   requester;
    logic [TAG_W-1:0]      tag;
    logic [26:0]           page;
  } header_t;

  // ==========================================================================
  // R3 and R4 copies of the header
  // ==========================================================================
  logic [SLOTS-1:0]       r3_valid;
  logic [SLOTS-1:0]       r4_valid;
  header_t [SLOTS-1:0]    r3_header;
  header_t [SLOTS-1:0]    r4_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= '0;
      r4_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        r3_valid[slot] <= r2_slot[slot].valid;
      end
      r4_valid <= r3_valid;
    end
  end

  // A header reports PASS verdicts by the CONTROL value of its own R1 cycle,
  // because a configuration write lands at edge 2 and must reach later
  // headers only.
  logic r2_report;
  logic r3_report;
  logic r4_report;
  logic r5_report;

  always_ff @(posedge clk) begin
    r2_report <= report_pass;
    r3_report <= r2_report;
    r4_report <= r3_report;
    r5_report <= r4_report;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      r3_header[slot] <= '{kind:      r2_slot[slot].kind,
                           in_range:  r2_slot[slot].in_range,
                           is_write:  r2_slot[slot].is_write,
                           requester: r2_slot[slot].requester,
                           tag:       r2_slot[slot].tag,
                           page:      r2_slot[slot].page[26:0]};
    end
    r4_header <= r3_header;
  end

  // ==========================================================================
  // R4: merge by kind
  // ==========================================================================
  verdict_t [SLOTS-1:0]     code;
  logic [D2H_SLOTS-1:0]     passed_read;
  logic [D2H_SLOTS-1:0]     insert;
  logic [D2H_SLOTS-1:0]     unsure_read;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (r4_header[slot].kind)
        K_BAD:        code[slot] = V_BAD;
        K_CONFIG:     code[slot] = V_CONFIG;
        K_PAGE_REQ:   code[slot] = V_PASS;
        K_PRG_RESP:   code[slot] = V_PASS;
        K_INV_REQ:    code[slot] = inv_code[slot];
        K_INV_CPL:    code[slot] = inv_code[slot];
        default:      code[slot] = V_OTHER;
      endcase

      if (slot < D2H_SLOTS) begin
        if (r4_header[slot].kind == K_TRANS_REQ) begin
          code[slot] = trk_code[slot % D2H_SLOTS];
        end
        if (r4_header[slot].kind == K_TRANSLATED) begin
          if (r4_header[slot].in_range && lk_valid[slot % D2H_SLOTS]) begin
            code[slot] = lk_code[slot % D2H_SLOTS];
          end else begin
            code[slot] = V_UNTRACKED;
          end
        end
      end else if (r4_header[slot].kind == K_TRANS_CPL) begin
        code[slot] = cpl_code[slot % H2D_SLOTS];
      end
    end

    // A read that two live translations of its page could serve is left out
    // of the checker, because an invalidation of one of them does not tell
    // whether the read used it.
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      passed_read[slot] = r4_valid[slot] && r4_header[slot].kind == K_TRANSLATED
                       && !r4_header[slot].is_write && code[slot] == V_PASS;
      insert[slot]      = passed_read[slot] && !lk_multiple[slot];
      unsure_read[slot] = passed_read[slot] && lk_multiple[slot];
    end
  end

  // ==========================================================================
  // R5: code register and ordering checker insert
  // ==========================================================================
  logic [SLOTS-1:0]       r5_valid;
  verdict_t [SLOTS-1:0]   r5_code;
  header_t [SLOTS-1:0]    r5_header;
  logic [D2H_SLOTS-1:0]   r5_unsure;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid  <= '0;
      ins_valid <= '0;
      r5_unsure <= '0;
    end else begin
      r5_valid  <= r4_valid;
      ins_valid <= insert;
      r5_unsure <= unsure_read;
    end
  end

  always_ff @(posedge clk) begin
    r5_code   <= code;
    r5_header <= r4_header;
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      ins_requester[slot]    <= r4_header[slot].requester;
      ins_tag[slot]          <= r4_header[slot].tag;
      ins_entry[slot]        <= lk_entry[slot];
      ins_large[slot]        <= lk_large[slot];
      ins_pending_open[slot] <= lk_pending_open[slot];
    end
  end

  // ==========================================================================
  // R6: verdict port
  // ==========================================================================
  // vd_valid and vd_code are gated by the reset after their registers, so
  // that an asserted reset removes them at once.
  logic [SLOTS-1:0]       r6_valid;
  logic [SLOTS*4-1:0]     r6_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= '0;
      r6_code  <= '0;
    end else begin
      r6_valid <= r5_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        r6_code[slot*4 +: 4] <= r5_valid[slot] ? r5_code[slot] : 4'd0;
      end
    end
  end

  assign vd_valid = r6_valid & {SLOTS{rst_n}};
  assign vd_code  = r6_code & {(SLOTS*4){rst_n}};

  // ==========================================================================
  // Violation records
  // ==========================================================================
  // The four lowest slots with a record get the four sources, and the rest
  // are counted as lost.
  logic [SLOTS-1:0]                reported;
  logic [3:0]                      own_lost;
  logic [3:0]                      own_untracked;
  logic [SOURCES-1:0]              source_valid;
  logic [SOURCES-1:0][EVENT_W-1:0] source_record;

  always_comb begin
    logic [2:0] used;

    for (int slot = 0; slot < SLOTS; slot++) begin
      case (r5_code[slot])
        V_PASS:      reported[slot] = r5_report;
        V_OTHER:     reported[slot] = 1'b0;
        V_CONFIG:    reported[slot] = 1'b0;
        V_UNTRACKED: reported[slot] = 1'b0;
        default:     reported[slot] = 1'b1;
      endcase
      reported[slot] = reported[slot] && r5_valid[slot];
    end

    used          = '0;
    own_lost      = '0;
    own_untracked = '0;
    source_valid  = '0;
    source_record = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reported[slot]) begin
        if (used < 3'(SOURCES)) begin
          source_valid[used[1:0]]          = 1'b1;
          source_record[used[1:0]][63:60]  = E_VIOLATION;
          source_record[used[1:0]][59:57]  = 3'(slot);
          source_record[used[1:0]][56:53]  = r5_code[slot];
          source_record[used[1:0]][52:37]  = r5_header[slot].requester;
          source_record[used[1:0]][36:27]  = r5_header[slot].tag;
          source_record[used[1:0]][26:0]   = r5_header[slot].page;
          used                             = used + 3'd1;
        end else begin
          own_lost = own_lost + 4'd1;
        end
      end
      if (r5_valid[slot] && r5_code[slot] == V_UNTRACKED) begin
        own_untracked = own_untracked + 4'd1;
      end
    end
    for (int slot = 0; slot < D2H_SLOTS; slot++) begin
      own_untracked = own_untracked + {3'd0, r5_unsure[slot]};
    end
  end

  // A cycle loses at most 2 + 7 + 7 records, which the sum holds in full.
  // A cycle with more than 15 untracked counts saturates at 15.
  logic [4:0] lost_sum;
  logic [4:0] untracked_sum;

  assign lost_sum      = 5'(own_lost) + 5'(config_lost) + 5'(cam_lost);
  assign untracked_sum = 5'(own_untracked) + 5'(fill_untracked) + 5'(cam_untracked)
                       + 5'(tracker_dropped[0]) + 5'(tracker_dropped[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid   <= '0;
      lost_inc      <= '0;
      untracked_inc <= '0;
    end else begin
      event_valid   <= source_valid;
      lost_inc      <= lost_sum;
      untracked_inc <= untracked_sum[4] ? 4'hF : untracked_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    event_record <= source_record;
  end

  assign busy = (|r3_valid) || (|r4_valid) || (|r5_valid) || (|r6_valid) || (|ins_valid)
             || (|event_valid) || lost_inc != 5'd0 || untracked_inc != 4'd0;

endmodule
