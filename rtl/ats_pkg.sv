// ============================================================================
// ats_pkg.sv : record layouts, codes and sizes of the tracer
// ============================================================================

package ats_pkg;

  // --------------------------------------------------------------------------
  // Slots and sizes
  // --------------------------------------------------------------------------
  localparam int SLOTS          = 6;
  localparam int D2H_SLOTS      = 4;
  localparam int H2D_SLOTS      = 2;
  localparam int RECORD_W       = 128;
  localparam int META_W         = 16;
  localparam int LATENCY        = 6;

  localparam int TAG_W          = 10;
  localparam int REQ_ID_W       = 16;
  localparam int PASID_W        = 20;
  localparam int UPAGE_W        = 36;      // untranslated page, address bits [47:12]
  localparam int TPAGE_W        = 32;      // translated page, address bits [43:12]
  localparam int SET_W          = 7;
  localparam int WAY_W          = 2;
  localparam int ENTRY_W        = 9;       // {set, way}
  localparam int MTAG_W         = 25;      // translated page bits [31:7]
  localparam int STATE_W        = 6;
  localparam int ITAG_COUNT     = 32;
  localparam int ITAG_W         = 5;
  localparam int INV_NUMBERS    = 61;
  localparam int INV_NUMBER_W   = 6;
  localparam int LARGE_ENTRIES  = 8;
  localparam int CLEAR_CYCLES   = 256;
  localparam int IDLE_CYCLES    = 64;
  localparam int EVENT_W        = 64;

  // --------------------------------------------------------------------------
  // Header record fields, bit positions in hdr_tlp of one slot
  // --------------------------------------------------------------------------
  // common to every kind
  localparam int F_FMT_TYPE     = 0;       // [7:0]   PCIe Fmt[2:0], Type[4:0]
  localparam int F_AT           = 8;       // [9:8]   address type
  localparam int F_TAG          = 10;      // [19:10] tag, PRG index in [18:10]
  localparam int F_REQ_ID       = 20;      // [35:20] requester ID
  localparam int F_LENGTH       = 36;      // [45:36] length in DW (requests)
  localparam int F_MSG_CODE     = 36;      // [43:36] message code (messages)
  localparam int F_PASID_VALID  = 46;      // [46]
  localparam int F_PASID        = 47;      // [66:47]
  localparam int F_ADDR         = 76;      // [127:76] address bits [63:12]

  // memory requests
  localparam int F_NO_WRITE     = 67;      // [67]    translation request: no write asked

  // completions, which carry no PASID
  localparam int F_BYTE_COUNT   = 47;      // [58:47] byte count remaining
  localparam int F_STATUS       = 59;      // [61:59] completion status
  localparam int F_CPL_SIZE     = 62;      // [62]    translation entry S
  localparam int F_CPL_READ     = 63;      // [63]    translation entry R
  localparam int F_CPL_WRITE    = 64;      // [64]    translation entry W

  // invalidation request
  localparam int F_ITAG         = 67;      // [71:67]
  localparam int F_INV_SIZE     = 72;      // [72]    S of the untranslated range
  localparam int F_INV_GLOBAL   = 73;      // [73]    every PASID

  // invalidation completion
  localparam int F_ITAG_VECTOR  = 76;      // [107:76]
  localparam int F_COMPL_COUNT  = 108;     // [110:108]

  // page request and PRG response
  localparam int F_PRG_LAST     = 67;      // [67]
  localparam int F_PRG_READ     = 68;      // [68]
  localparam int F_PRG_WRITE    = 69;      // [69]
  localparam int F_PRG_RESPONSE = 67;      // [70:67] response code

  // in-band configuration packet (hdr_meta[M_CONFIG] set)
  localparam int F_CFG_ADDR     = 0;       // [7:0]   register
  localparam int F_CFG_WRITE    = 8;       // [8]
  localparam int F_CFG_SEQ      = 16;      // [23:16] sequence number, returned in the answer
  localparam int F_CFG_DATA     = 32;      // [63:32]

  // --------------------------------------------------------------------------
  // Metadata fields, bit positions in hdr_meta of one slot
  // --------------------------------------------------------------------------
  localparam int M_CONFIG       = 0;       // record is an in-band configuration packet
  localparam int M_BAD          = 1;       // front end saw a bad LCRC or framing error
  localparam int M_CPL_DWORDS   = 2;       // [11:2]  completion payload length in DW
  localparam int M_STAMP        = 12;      // [15:12] low bits of the front end's timestamp

  // --------------------------------------------------------------------------
  // Fmt/Type values and message codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] FT_MRD32   = 8'h00;
  localparam logic [7:0] FT_MRD64   = 8'h20;
  localparam logic [7:0] FT_MWR32   = 8'h40;
  localparam logic [7:0] FT_MWR64   = 8'h60;
  localparam logic [7:0] FT_CPL     = 8'h0A;
  localparam logic [7:0] FT_CPLD    = 8'h4A;
  localparam logic [7:0] FT_MSG_ID  = 8'h32;   // Msg, routed by ID
  localparam logic [7:0] FT_MSGD_ID = 8'h72;   // MsgD, routed by ID
  localparam logic [7:0] FT_MSG_RC  = 8'h30;   // Msg, routed to the root complex

  localparam logic [1:0] AT_UNTRANSLATED = 2'b00;
  localparam logic [1:0] AT_TRANSLATION  = 2'b01;
  localparam logic [1:0] AT_TRANSLATED   = 2'b10;

  localparam logic [7:0] MC_INV_REQUEST  = 8'h01;
  localparam logic [7:0] MC_INV_COMPLETE = 8'h02;
  localparam logic [7:0] MC_PAGE_REQUEST = 8'h04;
  localparam logic [7:0] MC_PRG_RESPONSE = 8'h05;

  // --------------------------------------------------------------------------
  // Header kinds after classification
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    K_OTHER          = 4'd0,
    K_TRANS_REQ      = 4'd1,    // translation request, slots 0 to 3
    K_TRANS_CPL      = 4'd2,    // completion to a translation request, slots 4 and 5
    K_TRANSLATED     = 4'd3,    // translated read or write, slots 0 to 3
    K_READ_CPL       = 4'd4,    // other completion, slots 4 and 5
    K_INV_REQ        = 4'd5,    // invalidation request, slots 4 and 5
    K_INV_CPL        = 4'd6,    // invalidation completion, slots 0 to 3
    K_PAGE_REQ       = 4'd7,    // page request, slots 0 to 3
    K_PRG_RESP       = 4'd8,    // PRG response, slots 4 and 5
    K_CONFIG         = 4'd9,    // in-band configuration packet, any slot
    K_BAD            = 4'd10    // marked bad by the front end, or a kind in the wrong direction
  } kind_t;

  // --------------------------------------------------------------------------
  // Verdict codes on vd_code
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    V_PASS           = 4'h0,    // checked, no fault
    V_OTHER          = 4'h1,    // not ATS traffic, passed unchecked
    V_UNTRACKED      = 4'h2,    // beyond a table, queue or address range
    V_UNRESOLVED     = 4'h3,    // row ahead of the pass of a closed invalidation
    V_TAG_REUSE      = 4'h4,    // translation request on an outstanding tag
    V_NOT_TRANSLATED = 4'h5,    // translated request, no mirrored translation
    V_STALE          = 4'h6,    // translated request on a closed invalidation
    V_NO_PERMISSION  = 4'h7,    // translated write without write permission
    V_ITAG_REUSE     = 4'h8,    // invalidation request on an outstanding ITag
    V_UNEXPECTED_INV = 4'h9,    // invalidation completion for no outstanding ITag
    V_CPL_ERROR      = 4'hA,    // translation completion with a status other than success
    V_CONFIG         = 4'hB,    // configuration packet taken
    V_BAD            = 4'hC     // marked bad, or in the wrong direction
  } verdict_t;

  // --------------------------------------------------------------------------
  // Mirror way entry and state field
  // --------------------------------------------------------------------------
  // way entry [31:0] = {tag[24:0], write, state[5:0]}
  localparam logic [5:0] S_INVALID = 6'd0;
  localparam logic [5:0] S_VALID   = 6'd1;
  localparam logic [5:0] S_STALE   = 6'd2;
  localparam logic [5:0] S_PENDING = 6'd3;   // 3 + invalidation number, up to 63

  // untranslated record [63:0]
  //   [35:0] page, [55:36] PASID, [56] PASID valid, [57] live, [63:58] number (63 when none)
  localparam logic [5:0] NO_NUMBER = 6'd63;

  // --------------------------------------------------------------------------
  // Event records on ev_data, code in [63:60]
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    E_VIOLATION      = 4'h1,    // a verdict other than pass, other, config and untracked
    E_ORDER          = 4'h2,    // read outstanding at an invalidation completion
    E_LOST           = 4'h3,    // records dropped since the last such event
    E_UNTRACKED      = 4'h4,    // periodic count of untracked headers
    E_CONFIG_ANSWER  = 4'h5,
    E_CAM_REPLACED   = 4'h6,    // outstanding read replaced by one with its requester and tag
    E_CLEARED        = 4'h7     // clearing pass finished
  } event_t;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  localparam logic [7:0] R_CONTROL        = 8'h00;   // [0] tracing on, [1] report pass verdicts as events
  localparam logic [7:0] R_HASH_SEED      = 8'h01;   // [31:0], a write starts the clearing pass
  localparam logic [7:0] R_FILTER_ID      = 8'h02;   // [15:0] requester ID to trace
  localparam logic [7:0] R_FILTER_MASK    = 8'h03;   // [15:0] ID bits compared, 0 traces every requester
  localparam logic [7:0] R_UNTRACKED_TIME = 8'h04;   // [15:0] cycles between untracked counts
  localparam logic [7:0] R_STATUS         = 8'h05;   // read only

  // --------------------------------------------------------------------------
  // Decoded slot, as registered at R2
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                      valid;
    kind_t                     kind;
    logic [REQ_ID_W-1:0]       requester;
    logic [TAG_W-1:0]          tag;
    logic                      pasid_valid;
    logic [PASID_W-1:0]        pasid;
    logic [51:0]               page;          // address bits [63:12]
    logic                      in_range;      // translated: 44 bits, untranslated: 48 bits
    logic                      is_write;      // memory write
    logic                      no_write;      // translation request without write
    logic [SET_W-1:0]          set;           // hashed set of a translated page
    logic [MTAG_W-1:0]         mtag;          // page[31:7]
    logic [11:0]               byte_count;
    logic [9:0]                payload_dw;
    logic                      last;          // byte count within this completion's payload
    logic [2:0]                status;
    logic                      entry_size;    // translation entry S
    logic                      entry_read;
    logic                      entry_write;
    logic [UPAGE_W-1:0]        range_mask;    // page bits that an S range leaves free
    logic [ITAG_W-1:0]         itag;
    logic                      inv_global;
    logic [ITAG_COUNT-1:0]     itag_vector;
    logic [2:0]                compl_count;   // completions that close the ITags, 0 for 8
    logic [7:0]                cfg_addr;
    logic                      cfg_write;
    logic [7:0]                cfg_seq;
    logic [31:0]               cfg_data;
    logic [3:0]                stamp;
  } slot_info_t;

  // --------------------------------------------------------------------------
  // Plain record fields of one slot
  // --------------------------------------------------------------------------
  // Fills every field that is a straight copy of record or metadata bits.
  // valid, kind, in_range, set, last and range_mask are left zero.
  function automatic slot_info_t record_fields(input logic [RECORD_W-1:0] record,
                                               input logic [META_W-1:M_CPL_DWORDS] meta);
    slot_info_t info;
    info             = '0;
    info.requester   = record[F_REQ_ID +: REQ_ID_W];
    info.tag         = record[F_TAG +: TAG_W];
    info.pasid_valid = record[F_PASID_VALID];
    info.pasid       = record[F_PASID +: PASID_W];
    info.page        = record[F_ADDR +: 52];
    info.is_write    = record[F_FMT_TYPE + 6];
    info.no_write    = record[F_NO_WRITE];
    info.mtag        = record[F_ADDR + SET_W +: MTAG_W];
    info.byte_count  = record[F_BYTE_COUNT +: 12];
    info.payload_dw  = meta[M_CPL_DWORDS +: 10];
    info.status      = record[F_STATUS +: 3];
    info.entry_size  = record[F_CPL_SIZE];
    info.entry_read  = record[F_CPL_READ];
    info.entry_write = record[F_CPL_WRITE];
    info.itag        = record[F_ITAG +: ITAG_W];
    info.inv_global  = record[F_INV_GLOBAL];
    info.itag_vector = record[F_ITAG_VECTOR +: ITAG_COUNT];
    info.compl_count = record[F_COMPL_COUNT +: 3];
    info.cfg_addr    = record[F_CFG_ADDR +: 8];
    info.cfg_write   = record[F_CFG_WRITE];
    info.cfg_seq     = record[F_CFG_SEQ +: 8];
    info.cfg_data    = record[F_CFG_DATA +: 32];
    info.stamp       = meta[M_STAMP +: 4];
    return info;
  endfunction

endpackage
