// ============================================================================
// config_regs.sv : in-band configuration registers and their answers
// ============================================================================

module config_regs
  import ats_pkg::*;
#(
  parameter int CAM_DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  input  slot_info_t [SLOTS-1:0]   d1_slot,
  input  logic                     clear_done,
  input  logic                     clear_cause,

  input  logic [6:0]               free_numbers,
  input  logic [7:0]               cam_used,
  input  logic                     pass_busy,

  output logic                     tracing_on,
  output logic                     report_pass,
  output logic [31:0]              hash_seed,
  output logic [REQ_ID_W-1:0]      filter_id,
  output logic [REQ_ID_W-1:0]      filter_mask,
  output logic [15:0]              untracked_time,
  output logic                     untracked_restart,

  input  logic                     event_free,
  output logic                     event_valid,
  output logic [EVENT_W-1:0]       event_record,
  output logic [2:0]               event_lost,

  output logic                     busy
);

  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic        cleared;
    logic [7:0]  address;
    logic [7:0]  seq_number;
    logic [31:0] data;
  } answer_t;

  // ==========================================================================
  // Registers, applied in slot order
  // ==========================================================================
  logic [1:0]             control;
  logic [31:0]            status;
  logic [1:0]             control_next;
  logic [31:0]            seed_next;
  logic [REQ_ID_W-1:0]    filter_id_next;
  logic [REQ_ID_W-1:0]    filter_mask_next;
  logic [15:0]            time_next;
  logic                   time_written;
  logic [SLOTS-1:0]       answer_valid;
  answer_t [SLOTS-1:0]    answer;

  assign status = {8'(CAM_DEPTH), 7'd0, pass_busy, cam_used, 1'b0, free_numbers};

  always_comb begin
    control_next     = control;
    seed_next        = hash_seed;
    filter_id_next   = filter_id;
    filter_mask_next = filter_mask;
    time_next        = untracked_time;
    time_written     = 1'b0;
    answer_valid     = '0;
    answer           = '0;

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (d1_slot[slot].valid && d1_slot[slot].kind == K_CONFIG) begin
        answer_valid[slot]      = 1'b1;
        answer[slot].address    = d1_slot[slot].cfg_addr;
        answer[slot].seq_number = d1_slot[slot].cfg_seq;

        if (d1_slot[slot].cfg_write) begin
          case (d1_slot[slot].cfg_addr)
            R_CONTROL:        control_next     = d1_slot[slot].cfg_data[1:0];
            R_HASH_SEED:      seed_next        = d1_slot[slot].cfg_data;
            R_FILTER_ID:      filter_id_next   = d1_slot[slot].cfg_data[15:0];
            R_FILTER_MASK:    filter_mask_next = d1_slot[slot].cfg_data[15:0];
            R_UNTRACKED_TIME: begin
              time_next    = d1_slot[slot].cfg_data[15:0];
              time_written = 1'b1;
            end
            default: ;
          endcase
        end

        case (d1_slot[slot].cfg_addr)
          R_CONTROL:        answer[slot].data = {30'd0, control_next};
          R_HASH_SEED:      answer[slot].data = seed_next;
          R_FILTER_ID:      answer[slot].data = {16'd0, filter_id_next};
          R_FILTER_MASK:    answer[slot].data = {16'd0, filter_mask_next};
          R_UNTRACKED_TIME: answer[slot].data = {16'd0, time_next};
          R_STATUS:         answer[slot].data = status;
          default:          answer[slot].data = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control           <= 2'b01;
      hash_seed         <= '0;
      filter_id         <= '0;
      filter_mask       <= '0;
      untracked_time    <= 16'd1024;
      untracked_restart <= 1'b0;
    end else begin
      control           <= control_next;
      hash_seed         <= seed_next;
      filter_id         <= filter_id_next;
      filter_mask       <= filter_mask_next;
      untracked_time    <= time_next;
      untracked_restart <= time_written;
    end
  end

  assign tracing_on  = control[0];
  assign report_pass = control[1];

  // ==========================================================================
  // Answer queue
  // ==========================================================================
  // Up to six answers a cycle are packed behind the tail in slot order. The
  // queue takes two full cycles of packets, which with one answer leaving
  // every two cycles covers the bound that the interface gives, and four
  // more. An answer beyond that is counted as lost. The depth is a power of
  // two, so that every value of a pointer names an entry, and the banks
  // below take the entry from the pointer's bits.
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [INDEX_W-1:0] wrap(input logic [INDEX_W:0] position);
    return (position >= (INDEX_W + 1)'(QUEUE_DEPTH)) ? INDEX_W'(position - (INDEX_W + 1)'(QUEUE_DEPTH))
                                                      : INDEX_W'(position);
  endfunction

  answer_t [QUEUE_DEPTH-1:0]     queue;
  logic [INDEX_W-1:0]            head;
  logic [INDEX_W-1:0]            tail;
  logic [COUNT_W-1:0]            count;
  logic                          take;
  logic                          full;
  logic                          cleared_in;
  logic [COUNT_W-1:0]            room;
  logic [SLOTS-1:0][2:0]         ahead;
  logic [SLOTS-1:0]              accept;
  logic [2:0]                    accepted;
  logic [2:0]                    dropped;
  answer_t                       cleared_answer;

  assign take       = event_free && count != '0;
  assign full       = count == COUNT_W'(QUEUE_DEPTH);
  assign cleared_in = clear_done && !full;
  assign room       = COUNT_W'(QUEUE_DEPTH) - count;

  assign cleared_answer = '{cleared: 1'b1, address: 8'd0, seq_number: 8'd0,
                            data: {31'd0, clear_cause}};

  // Each answer counts the answers of lower slots on its own, so that the
  // slots are placed in parallel rather than one after another.
  always_comb begin
    accepted = '0;
    dropped  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      ahead[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        ahead[slot] = ahead[slot] + 3'(answer_valid[lower]);
      end
      accept[slot] = answer_valid[slot] && COUNT_W'(ahead[slot]) < room;
      accepted     = accepted + 3'(accept[slot]);
      dropped      = dropped + 3'(answer_valid[slot] && !accept[slot]);
    end
  end

  // Entry e lies in bank e mod 8. A cycle's answers take consecutive
  // entries, so each bank takes at most one of them through its own select.
  // Every entry sits behind a leaf gate that opens when its bank writes it.
  // The cleared record goes to the tail and never meets an answer, because
  // headers are refused for the whole pass.
  localparam int BANKS  = 8;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROWS   = QUEUE_DEPTH / BANKS;
  localparam int ROW_W  = $clog2(ROWS);

  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0][ROW_W-1:0]  bank_row;
  answer_t [BANKS-1:0]          bank_answer;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_answer[bank] = '0;
      bank_write[bank]  = 1'b0;
      if (cleared_in && tail[BANK_W-1:0] == BANK_W'(bank)) begin
        bank_answer[bank] = cleared_answer;
        bank_write[bank]  = 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept[slot] && BANK_W'(tail[BANK_W-1:0] + BANK_W'(ahead[slot])) == BANK_W'(bank)) begin
          bank_answer[bank] = bank_answer[bank] | answer[slot];
          bank_write[bank]  = 1'b1;
        end
      end
      bank_row[bank] = tail[INDEX_W-1:BANK_W] + ROW_W'(BANK_W'(bank) < tail[BANK_W-1:0]);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    localparam int BANK = entry % BANKS;
    localparam int ROW  = entry / BANKS;

    logic entry_clk;

    clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (bank_write[BANK] && bank_row[BANK] == ROW_W'(ROW)),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= bank_answer[BANK];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (take) begin
        head <= wrap((INDEX_W + 1)'(head) + 1'b1);
      end
      tail  <= wrap((INDEX_W + 1)'(tail) + (INDEX_W + 1)'(accepted) + (INDEX_W + 1)'(cleared_in));
      count <= count + COUNT_W'(accepted) + COUNT_W'(cleared_in) - COUNT_W'(take);
    end
  end

  // ==========================================================================
  // Event source 7
  // ==========================================================================
  answer_t first;

  assign first       = queue[head];
  assign event_valid = take;
  assign event_lost  = dropped + 3'(clear_done && full);

  always_comb begin
    event_record = '0;
    if (first.cleared) begin
      event_record[63:60] = E_CLEARED;
      event_record[59]    = first.data[0];
    end else begin
      event_record[63:60] = E_CONFIG_ANSWER;
      event_record[59:52] = first.address;
      event_record[51:44] = first.seq_number;
      event_record[31:0]  = first.data;
    end
  end

  assign busy = count != '0 || clear_done;

endmodule
