// ============================================================================
// slot_decoder.sv : header classification and field extraction
// ============================================================================

module slot_decoder
  import ats_pkg::*;
#(
  parameter bit DEVICE_TO_HOST = 1'b1
) (
  input  logic                 valid,
  input  logic [RECORD_W-1:0]  record,
  input  logic [META_W-1:0]    meta,

  input  logic                 tracing_on,
  input  logic [REQ_ID_W-1:0]  filter_id,
  input  logic [REQ_ID_W-1:0]  filter_mask,
  input  logic [SET_W-1:0]     seed_fold,

  output slot_info_t           info
);

  // --------------------------------------------------------------------------
  // Header type
  // --------------------------------------------------------------------------
  logic [7:0] fmt_type;
  logic [1:0] address_type;
  logic [7:0] message_code;
  logic       is_read;
  logic       is_write;
  logic       is_completion;
  logic       is_message;

  assign fmt_type     = record[F_FMT_TYPE +: 8];
  assign address_type = record[F_AT +: 2];
  assign message_code = record[F_MSG_CODE +: 8];

  assign is_read       = (fmt_type == FT_MRD32) || (fmt_type == FT_MRD64);
  assign is_write      = (fmt_type == FT_MWR32) || (fmt_type == FT_MWR64);
  assign is_completion = (fmt_type == FT_CPL) || (fmt_type == FT_CPLD);
  assign is_message    = (fmt_type[7:5] == 3'b001 || fmt_type[7:5] == 3'b011)
                      && (fmt_type[4:3] == 2'b10);

  // --------------------------------------------------------------------------
  // Kind by direction
  // --------------------------------------------------------------------------
  kind_t header_kind;

  always_comb begin
    header_kind = K_OTHER;
    if (DEVICE_TO_HOST) begin
      if (is_read && address_type == AT_TRANSLATION) begin
        header_kind = K_TRANS_REQ;
      end else if (is_write && address_type == AT_TRANSLATION) begin
        header_kind = K_BAD;
      end else if ((is_read || is_write) && address_type == AT_TRANSLATED) begin
        header_kind = K_TRANSLATED;
      end else if (is_message) begin
        case (message_code)
          MC_INV_REQUEST:  header_kind = K_BAD;
          MC_INV_COMPLETE: header_kind = K_INV_CPL;
          MC_PAGE_REQUEST: header_kind = K_PAGE_REQ;
          MC_PRG_RESPONSE: header_kind = K_BAD;
          default:         header_kind = K_OTHER;
        endcase
      end
    end else begin
      if ((is_read || is_write)
          && (address_type == AT_TRANSLATION || address_type == AT_TRANSLATED)) begin
        header_kind = K_BAD;
      end else if (is_completion) begin
        // The tracker tells translation completions from read completions
        header_kind = K_TRANS_CPL;
      end else if (is_message) begin
        case (message_code)
          MC_INV_REQUEST:  header_kind = K_INV_REQ;
          MC_INV_COMPLETE: header_kind = K_BAD;
          MC_PAGE_REQUEST: header_kind = K_BAD;
          MC_PRG_RESPONSE: header_kind = K_PRG_RESP;
          default:         header_kind = K_OTHER;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Classification order
  // --------------------------------------------------------------------------
  logic [REQ_ID_W-1:0] requester;
  logic                traced;
  kind_t               kind;

  assign requester = record[F_REQ_ID +: REQ_ID_W];
  assign traced    = tracing_on && ((requester & filter_mask) == (filter_id & filter_mask));

  always_comb begin
    if (meta[M_BAD]) begin
      kind = K_BAD;
    end else if (meta[M_CONFIG]) begin
      kind = K_CONFIG;
    end else if (!traced) begin
      kind = K_OTHER;
    end else begin
      kind = header_kind;
    end
  end

  // --------------------------------------------------------------------------
  // Address range
  // --------------------------------------------------------------------------
  logic [51:0] page;
  logic        translated_fits;
  logic        untranslated_fits;
  logic        translated_address;

  assign page               = record[F_ADDR +: 52];
  assign translated_fits    = (page[51:TPAGE_W] == '0);
  assign untranslated_fits  = (page[51:UPAGE_W] == '0);
  assign translated_address = (kind == K_TRANSLATED) || (kind == K_TRANS_CPL);

  // --------------------------------------------------------------------------
  // Set hash of the translated page
  // --------------------------------------------------------------------------
  logic [SET_W-1:0] set;

  always_comb begin
    set = page[SET_W-1:0] ^ seed_fold;
    for (int chunk = 0; chunk < 4; chunk++) begin
      for (int bit_index = 0; bit_index < SET_W; bit_index++) begin
        if (SET_W + chunk * SET_W + bit_index < TPAGE_W) begin
          set[bit_index] = set[bit_index] ^ page[SET_W + chunk * SET_W + bit_index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Range mask of an S-coded address
  // --------------------------------------------------------------------------
  // Bit i is free when every page bit below it is one, so the free bits run
  // up to and including the lowest zero bit. The prefix AND is built in log
  // steps to keep it within a few gate levels.
  logic                 size_bit;
  logic [UPAGE_W-1:0]   ones_below;
  logic [UPAGE_W-1:0]   range_mask;

  assign size_bit = (kind == K_INV_REQ) ? record[F_INV_SIZE] : record[F_CPL_SIZE];

  always_comb begin
    ones_below = {page[UPAGE_W-2:0], 1'b1};
    for (int distance = 1; distance < UPAGE_W; distance = distance * 2) begin
      for (int bit_index = UPAGE_W - 1; bit_index >= distance; bit_index--) begin
        ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index - distance];
      end
    end
  end

  assign range_mask = size_bit ? ones_below : '0;

  // --------------------------------------------------------------------------
  // Last completion of a request
  // --------------------------------------------------------------------------
  logic [11:0] byte_count;
  logic [2:0]  status;
  logic [11:0] payload_bytes;
  logic        last;

  assign byte_count    = record[F_BYTE_COUNT +: 12];
  assign status        = record[F_STATUS +: 3];
  assign payload_bytes = {meta[M_CPL_DWORDS +: 10], 2'b00};
  assign last          = (status != 3'b000)
                      || (byte_count != 12'd0 && byte_count <= payload_bytes);

  // --------------------------------------------------------------------------
  // Slot record
  // --------------------------------------------------------------------------
  always_comb begin
    info            = record_fields(record, meta[META_W-1:M_CPL_DWORDS]);
    info.valid      = valid;
    info.kind       = kind;
    info.in_range   = translated_address ? translated_fits : untranslated_fits;
    info.set        = set;
    info.last       = last;
    info.range_mask = range_mask;
  end

endmodule
