// ============================================================================
// ats_tracer.sv : ATS translation tracer, block top
// ============================================================================

module ats_tracer
  import ats_pkg::*;
#(
  parameter int CAM_DEPTH = 24
) (
  input  logic                        clk_link,
  input  logic                        clk_mem,
  input  logic                        scan_clk,
  input  logic                        rst_core_n,
  input  logic                        rst_mem_n,
  input  logic                        mode_replay,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,

  input  logic [SLOTS-1:0]            hdr_valid,
  input  logic [SLOTS*RECORD_W-1:0]   hdr_tlp,
  input  logic [SLOTS*META_W-1:0]     hdr_meta,

  output logic [SLOTS-1:0]            vd_valid,
  output logic [SLOTS*4-1:0]          vd_code,

  output logic                        ev_valid,
  input  logic                        ev_ready,
  output logic [EVENT_W-1:0]          ev_data
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic                                  clk_core;
  logic                                  clk_mem_root;
  logic                                  core_rst_n;
  logic                                  mem_rst_n;

  clk_mux u_clk_mux (
    .clk_link     (clk_link),
    .clk_mem      (clk_mem),
    .scan_clk     (scan_clk),
    .mode_replay  (mode_replay),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .clk_core     (clk_core),
    .clk_mem_root (clk_mem_root)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_mem_reset (
    .clk       (clk_mem_root),
    .arst_n    (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (mem_rst_n)
  );

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================
  // Every root gate stays open while the core is in reset, so that the
  // synchronous resets behind it take effect.
  logic                                  wake;
  logic                                  ingest_busy;
  logic                                  config_busy;
  logic                                  tracker_busy;
  logic                                  mirror_busy;
  logic                                  engine_busy;
  logic                                  cam_busy;
  logic                                  verdict_busy;
  logic                                  fmt_busy;
  logic                                  fifo_busy;
  logic                                  clear_active;
  logic                                  refill_valid;

  logic                                  ingest_enable;
  logic                                  config_enable;
  logic                                  tracker_enable;
  logic                                  mirror_enable;
  logic                                  engine_enable;
  logic                                  cam_enable;
  logic                                  verdict_enable;
  logic                                  event_enable;

  logic                                  clk_ingest;
  logic                                  clk_config;
  logic                                  clk_tracker;
  logic                                  clk_mirror;
  logic                                  clk_engine;
  logic                                  clk_cam;
  logic                                  clk_verdict;
  logic                                  clk_event;

  assign ingest_enable  = wake || !core_rst_n || ingest_busy;
  assign config_enable  = wake || !core_rst_n || config_busy;
  assign tracker_enable = wake || !core_rst_n || tracker_busy;
  assign mirror_enable  = wake || !core_rst_n || mirror_busy || engine_busy || tracker_busy
                       || clear_active;
  assign engine_enable  = wake || !core_rst_n || engine_busy || mirror_busy || clear_active;
  assign cam_enable     = wake || !core_rst_n || cam_busy || engine_busy || verdict_busy
                       || tracker_busy || refill_valid;
  assign verdict_enable = wake || !core_rst_n || verdict_busy || mirror_busy || cam_busy
                       || config_busy || tracker_busy;
  assign event_enable   = wake || !core_rst_n || fmt_busy || fifo_busy || verdict_busy
                       || cam_busy || config_busy;

  clk_gate u_gate_ingest (
    .clk       (clk_core),
    .enable    (ingest_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_ingest)
  );

  clk_gate u_gate_config (
    .clk       (clk_core),
    .enable    (config_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_config)
  );

  clk_gate u_gate_tracker (
    .clk       (clk_core),
    .enable    (tracker_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_tracker)
  );

  clk_gate u_gate_mirror (
    .clk       (clk_core),
    .enable    (mirror_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_mirror)
  );

  clk_gate u_gate_engine (
    .clk       (clk_core),
    .enable    (engine_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_engine)
  );

  clk_gate u_gate_cam (
    .clk       (clk_core),
    .enable    (cam_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_cam)
  );

  clk_gate u_gate_verdict (
    .clk       (clk_core),
    .enable    (verdict_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_verdict)
  );

  clk_gate u_gate_event (
    .clk       (clk_core),
    .enable    (event_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_event)
  );

  // ==========================================================================
  // Ingest and configuration
  // ==========================================================================
  slot_info_t [SLOTS-1:0]                d1_slot;
  slot_info_t [SLOTS-1:0]                r2_slot;
  logic [D2H_SLOTS-1:0]                  rd_en;
  logic [D2H_SLOTS-1:0][SET_W-1:0]       rd_set;
  logic [7:0]                            clear_row;
  logic                                  clear_done;
  logic                                  clear_cause;

  logic                                  tracing_on;
  logic                                  report_pass;
  logic [31:0]                           hash_seed;
  logic [REQ_ID_W-1:0]                   filter_id;
  logic [REQ_ID_W-1:0]                   filter_mask;
  logic [15:0]                           untracked_time;
  logic                                  untracked_restart;
  logic                                  config_event_valid;
  logic [EVENT_W-1:0]                    config_event_record;
  logic [2:0]                            config_lost;

  logic [7:4]                            slot_free;
  logic [6:0]                            free_numbers;
  logic                                  pass_running;
  logic [7:0]                            cam_used;

  ingest u_ingest (
    .clk          (clk_core),
    .clk_gated    (clk_ingest),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .hdr_valid    (hdr_valid),
    .hdr_tlp      (hdr_tlp),
    .hdr_meta     (hdr_meta),
    .tracing_on   (tracing_on),
    .filter_id    (filter_id),
    .filter_mask  (filter_mask),
    .hash_seed    (hash_seed),
    .d1_slot      (d1_slot),
    .r2_slot      (r2_slot),
    .rd_en        (rd_en),
    .rd_set       (rd_set),
    .wake         (wake),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .clear_done   (clear_done),
    .clear_cause  (clear_cause),
    .busy         (ingest_busy)
  );

  config_regs #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_config (
    .clk               (clk_config),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .d1_slot           (d1_slot),
    .clear_done        (clear_done),
    .clear_cause       (clear_cause),
    .free_numbers      (free_numbers),
    .cam_used          (cam_used),
    .pass_busy         (pass_running),
    .tracing_on        (tracing_on),
    .report_pass       (report_pass),
    .hash_seed         (hash_seed),
    .filter_id         (filter_id),
    .filter_mask       (filter_mask),
    .untracked_time    (untracked_time),
    .untracked_restart (untracked_restart),
    .event_free        (slot_free[7]),
    .event_valid       (config_event_valid),
    .event_record      (config_event_record),
    .event_lost        (config_lost),
    .busy              (config_busy)
  );

  // ==========================================================================
  // Request tracker
  // ==========================================================================
  verdict_t [D2H_SLOTS-1:0]              trk_code;
  verdict_t [H2D_SLOTS-1:0]              cpl_code;
  logic [H2D_SLOTS-1:0]                  rc_valid;
  logic [H2D_SLOTS-1:0][REQ_ID_W-1:0]    rc_requester;
  logic [H2D_SLOTS-1:0][TAG_W-1:0]       rc_tag;
  logic [H2D_SLOTS-1:0]                  rc_last;
  logic [H2D_SLOTS-1:0]                  fill_in_valid;
  logic [H2D_SLOTS-1:0][TPAGE_W-1:0]     fill_in_tpage;
  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]     fill_in_upage;
  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]     fill_in_mask;
  logic [H2D_SLOTS-1:0][PASID_W-1:0]     fill_in_pasid;
  logic [H2D_SLOTS-1:0]                  fill_in_pasid_valid;
  logic [H2D_SLOTS-1:0]                  fill_in_write;
  logic [H2D_SLOTS-1:0][11:0]            fill_in_freed;
  logic [H2D_SLOTS-1:0]                  fill_in_drop;
  logic [H2D_SLOTS-1:0]                  tracker_dropped;
  logic [11:0]                           freed_count;

  req_tracker u_tracker (
    .clk                 (clk_tracker),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .r2_slot             (r2_slot),
    .freed_count         (freed_count),
    .trk_code            (trk_code),
    .cpl_code            (cpl_code),
    .rc_valid            (rc_valid),
    .rc_requester        (rc_requester),
    .rc_tag              (rc_tag),
    .rc_last             (rc_last),
    .fill_in_valid       (fill_in_valid),
    .fill_in_tpage       (fill_in_tpage),
    .fill_in_upage       (fill_in_upage),
    .fill_in_mask        (fill_in_mask),
    .fill_in_pasid       (fill_in_pasid),
    .fill_in_pasid_valid (fill_in_pasid_valid),
    .fill_in_write       (fill_in_write),
    .fill_in_freed       (fill_in_freed),
    .fill_in_drop        (fill_in_drop),
    .dropped             (tracker_dropped),
    .busy                (tracker_busy)
  );

  // ==========================================================================
  // Mirror
  // ==========================================================================
  logic                                  fill_next_valid;
  logic [63:0]                           fill_next_record;
  logic [UPAGE_W-1:0]                    fill_next_mask;
  logic                                  fill_valid;
  logic [ENTRY_W-1:0]                    fill_entry;
  logic [63:0]                           fill_record;
  logic                                  fill_ready;
  logic                                  fill_refused;
  logic                                  fill_kill;
  logic [1:0]                            fill_dropped;
  logic                                  alias_ask;
  logic [7:0]                            alias_row;
  logic [56:0]                           alias_source;
  logic                                  alias_taken;
  logic                                  alias_valid;
  logic                                  alias_half;
  logic [1:0]                            alias_match;

  logic                                  upd_valid;
  logic [ENTRY_W-1:0]                    upd_entry;
  logic [STATE_W-1:0]                    upd_state;
  logic [INV_NUMBERS-1:0]                closed_before;
  logic [D2H_SLOTS-1:0][INV_NUMBERS-1:0] closed_by_slot;
  logic [2**SET_W-1:0][2**WAY_W-1:0]     shared_ways;
  logic [D2H_SLOTS-1:0]                  ahead_valid;
  logic [7:0]                            pass_row;
  logic [7:0]                            start_row;

  logic [H2D_SLOTS-1:0]                    inv_new_valid;
  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]  inv_new_number;
  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]       inv_new_base;
  logic [H2D_SLOTS-1:0][UPAGE_W-1:0]       inv_new_mask;
  logic [H2D_SLOTS-1:0][PASID_W-1:0]       inv_new_pasid;
  logic [H2D_SLOTS-1:0]                    inv_new_pasid_valid;
  logic [H2D_SLOTS-1:0]                    inv_new_global;
  logic [H2D_SLOTS-1:0]                    inv_accept;
  logic [H2D_SLOTS-1:0][INV_NUMBER_W-1:0]  inv_accept_number;
  logic [H2D_SLOTS-1:0]                    large_mark_valid;
  logic [H2D_SLOTS-1:0][LARGE_ENTRIES-1:0] large_mark_entries;
  logic [H2D_SLOTS-1:0][ITAG_COUNT-1:0]    large_mark_set;
  logic [LARGE_ENTRIES-1:0]                large_named;

  logic [D2H_SLOTS-1:0]                   look_valid;
  logic [D2H_SLOTS-1:0][SET_W-1:0]        look_set;
  logic [D2H_SLOTS-1:0]                   lk_valid;
  verdict_t [D2H_SLOTS-1:0]               lk_code;
  logic [D2H_SLOTS-1:0][ENTRY_W-1:0]      lk_entry;
  logic [D2H_SLOTS-1:0]                   lk_large;
  logic [D2H_SLOTS-1:0]                   lk_pending_open;
  logic [D2H_SLOTS-1:0]                   lk_multiple;
  logic [D2H_SLOTS-1:0][INV_NUMBER_W-1:0] lk_number;
  logic [SET_W-1:0]                       named_set;
  logic [2**WAY_W-1:0]                    cam_named;
  logic [ENTRY_W-1:0]                     refill_entry;

  mirror u_mirror (
    .clk                 (clk_mirror),
    .rst_n               (core_rst_n),
    .rd_en               (rd_en),
    .rd_set              (rd_set),
    .r2_slot             (r2_slot[D2H_SLOTS-1:0]),
    .hash_seed           (hash_seed),
    .clear_active        (clear_active),
    .clear_set           (clear_row[SET_W-1:0]),
    .fill_in_valid       (fill_in_valid),
    .fill_in_tpage       (fill_in_tpage),
    .fill_in_upage       (fill_in_upage),
    .fill_in_mask        (fill_in_mask),
    .fill_in_pasid       (fill_in_pasid),
    .fill_in_pasid_valid (fill_in_pasid_valid),
    .fill_in_write       (fill_in_write),
    .fill_in_freed       (fill_in_freed),
    .fill_in_drop        (fill_in_drop),
    .fill_next_valid     (fill_next_valid),
    .fill_next_record    (fill_next_record),
    .fill_next_mask      (fill_next_mask),
    .fill_valid          (fill_valid),
    .fill_entry          (fill_entry),
    .fill_record         (fill_record),
    .fill_kill           (fill_kill),
    .fill_ready          (fill_ready),
    .fill_refused        (fill_refused),
    .freed_count         (freed_count),
    .fill_dropped        (fill_dropped),
    .alias_ask           (alias_ask),
    .alias_row           (alias_row),
    .alias_source        (alias_source),
    .alias_taken         (alias_taken),
    .alias_valid         (alias_valid),
    .alias_half          (alias_half),
    .alias_match         (alias_match),
    .named_set           (named_set),
    .cam_named           (cam_named),
    .refill_valid        (refill_valid),
    .refill_entry        (refill_entry),
    .upd_valid           (upd_valid),
    .upd_entry           (upd_entry),
    .upd_state           (upd_state),
    .closed_before       (closed_before),
    .closed_by_slot      (closed_by_slot),
    .shared_ways         (shared_ways),
    .ahead_valid         (ahead_valid),
    .pass_row            (pass_row),
    .start_row           (start_row),
    .inv_new_valid       (inv_new_valid),
    .inv_new_number      (inv_new_number),
    .inv_new_base        (inv_new_base),
    .inv_new_mask        (inv_new_mask),
    .inv_new_pasid       (inv_new_pasid),
    .inv_new_pasid_valid (inv_new_pasid_valid),
    .inv_new_global      (inv_new_global),
    .inv_accept          (inv_accept),
    .inv_accept_number   (inv_accept_number),
    .inv_slot            (r2_slot[SLOTS-1:D2H_SLOTS]),
    .large_mark_valid    (large_mark_valid),
    .large_mark_entries  (large_mark_entries),
    .large_mark_set      (large_mark_set),
    .large_named         (large_named),
    .look_valid          (look_valid),
    .look_set            (look_set),
    .lk_valid            (lk_valid),
    .lk_code             (lk_code),
    .lk_entry            (lk_entry),
    .lk_large            (lk_large),
    .lk_pending_open     (lk_pending_open),
    .lk_multiple         (lk_multiple),
    .lk_number           (lk_number),
    .busy                (mirror_busy)
  );

  // ==========================================================================
  // Invalidation engine
  // ==========================================================================
  verdict_t [SLOTS-1:0]                    inv_code;
  logic [D2H_SLOTS-1:0][ITAG_COUNT-1:0]    ins_itag_mask;
  logic                                    cls_valid;
  logic [ITAG_COUNT-1:0]                   cls_itags;
  logic [INV_NUMBERS-1:0]                  cls_numbers;
  logic                                    cls_early;
  logic                                    mark_valid;
  logic [ENTRY_W-1:0]                      mark_entry;
  logic [ITAG_COUNT-1:0]                   mark_set;
  logic                                    mark_late;
  logic                                    mark_further;
  logic                                    mark_first_ahead;
  logic [ITAG_W-1:0]                       mark_late_itag;
  logic [INV_NUMBER_W-1:0]                 mark_late_number;
  logic                                    late_flush;
  logic                                    visit_valid;
  logic [7:0]                              visit_row;
  logic [ENTRY_W-1:0]                      held_entry;
  logic                                    held_found;
  logic                                    settle;
  logic                                    seed_mark;
  logic [ITAG_COUNT-1:0]                   seed_itags;

  inv_engine u_engine (
    .clk                 (clk_engine),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .r2_slot             (r2_slot),
    .inv_valid           (),
    .inv_code            (inv_code),
    .closed_before       (closed_before),
    .closed_by_slot      (closed_by_slot),
    .shared_ways         (shared_ways),
    .ahead_valid         (ahead_valid),
    .pass_row            (pass_row),
    .start_row           (start_row),
    .inv_new_valid       (inv_new_valid),
    .inv_new_number      (inv_new_number),
    .inv_new_base        (inv_new_base),
    .inv_new_mask        (inv_new_mask),
    .inv_new_pasid       (inv_new_pasid),
    .inv_new_pasid_valid (inv_new_pasid_valid),
    .inv_new_global      (inv_new_global),
    .inv_accept          (inv_accept),
    .inv_accept_number   (inv_accept_number),
    .fill_next_valid     (fill_next_valid),
    .fill_next_record    (fill_next_record),
    .fill_next_mask      (fill_next_mask),
    .fill_valid          (fill_valid),
    .fill_entry          (fill_entry),
    .fill_record         (fill_record),
    .fill_kill           (fill_kill),
    .fill_ready          (fill_ready),
    .fill_refused        (fill_refused),
    .alias_ask           (alias_ask),
    .alias_row           (alias_row),
    .alias_source        (alias_source),
    .alias_taken         (alias_taken),
    .alias_valid         (alias_valid),
    .alias_half          (alias_half),
    .alias_match         (alias_match),
    .upd_valid           (upd_valid),
    .upd_entry           (upd_entry),
    .upd_state           (upd_state),
    .lk_number           (lk_number),
    .ins_itag_mask       (ins_itag_mask),
    .cls_valid           (cls_valid),
    .cls_itags           (cls_itags),
    .cls_numbers         (cls_numbers),
    .cls_early           (cls_early),
    .mark_valid          (mark_valid),
    .mark_entry          (mark_entry),
    .mark_set            (mark_set),
    .mark_late           (mark_late),
    .mark_further        (mark_further),
    .mark_first_ahead    (mark_first_ahead),
    .mark_late_itag      (mark_late_itag),
    .mark_late_number    (mark_late_number),
    .late_flush          (late_flush),
    .visit_valid         (visit_valid),
    .visit_row           (visit_row),
    .held_entry          (held_entry),
    .held_found          (held_found),
    .seed_mark           (seed_mark),
    .seed_itags          (seed_itags),
    .settle              (settle),
    .free_numbers        (free_numbers),
    .freed_count         (freed_count),
    .pass_running        (pass_running),
    .clear_active        (clear_active),
    .clear_row           (clear_row),
    .busy                (engine_busy)
  );

  // ==========================================================================
  // Ordering checker
  // ==========================================================================
  logic [D2H_SLOTS-1:0]                  ins_valid;
  logic [D2H_SLOTS-1:0][REQ_ID_W-1:0]    ins_requester;
  logic [D2H_SLOTS-1:0][TAG_W-1:0]       ins_tag;
  logic [D2H_SLOTS-1:0][ENTRY_W-1:0]     ins_entry;
  logic [D2H_SLOTS-1:0]                  ins_large;
  logic [D2H_SLOTS-1:0]                  ins_pending_open;
  logic                                  order_valid;
  logic [EVENT_W-1:0]                    order_record;
  logic                                  late_valid;
  logic [EVENT_W-1:0]                    late_record;
  logic                                  replace_valid;
  logic [EVENT_W-1:0]                    replace_record;
  logic [2:0]                            cam_untracked;
  logic [2:0]                            cam_lost;

  order_cam #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_cam (
    .clk              (clk_cam),
    .rst_n            (core_rst_n),
    .ins_valid        (ins_valid),
    .ins_requester    (ins_requester),
    .ins_tag          (ins_tag),
    .ins_entry        (ins_entry),
    .ins_large        (ins_large),
    .ins_pending_open (ins_pending_open),
    .ins_itag_mask    (ins_itag_mask),
    .named_set        (named_set),
    .named_ways       (cam_named),
    .refill_valid     (refill_valid),
    .refill_entry     (refill_entry),
    .rdc_valid        (rc_valid),
    .rdc_requester    (rc_requester),
    .rdc_tag          (rc_tag),
    .rdc_last         (rc_last),
    .cls_valid        (cls_valid),
    .cls_itags        (cls_itags),
    .cls_numbers      (cls_numbers),
    .cls_early        (cls_early),
    .mark_valid       (mark_valid),
    .mark_entry       (mark_entry),
    .mark_set         (mark_set),
    .mark_late        (mark_late),
    .mark_further     (mark_further),
    .mark_first_ahead (mark_first_ahead),
    .mark_late_itag   (mark_late_itag),
    .mark_late_number (mark_late_number),
    .late_flush       (late_flush),
    .visit_valid      (visit_valid),
    .visit_row        (visit_row),
    .held_entry       (held_entry),
    .held_found       (held_found),
    .look_valid       (look_valid),
    .look_set         (look_set),
    .lk_valid         (lk_valid),
    .lk_entry         (lk_entry),
    .lmark_valid      (large_mark_valid),
    .lmark_entries    (large_mark_entries),
    .lmark_set        (large_mark_set),
    .seed_mark        (seed_mark),
    .seed_itags       (seed_itags),
    .settle           (settle),
    .order_free       (slot_free[4]),
    .late_free        (slot_free[5]),
    .replace_free     (slot_free[6]),
    .order_valid      (order_valid),
    .order_record     (order_record),
    .late_valid       (late_valid),
    .late_record      (late_record),
    .replace_valid    (replace_valid),
    .replace_record   (replace_record),
    .large_named      (large_named),
    .untracked_inc    (cam_untracked),
    .lost_inc         (cam_lost),
    .used_entries     (cam_used),
    .busy             (cam_busy)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  logic [3:0]                            violation_valid;
  logic [3:0][EVENT_W-1:0]               violation_record;
  logic [4:0]                            lost_inc;
  logic [3:0]                            untracked_inc;

  verdict u_verdict (
    .clk              (clk_verdict),
    .rst_n            (core_rst_n),
    .r2_slot          (r2_slot),
    .report_pass      (report_pass),
    .lk_valid         (lk_valid),
    .lk_code          (lk_code),
    .lk_entry         (lk_entry),
    .lk_large         (lk_large),
    .lk_pending_open  (lk_pending_open),
    .lk_multiple      (lk_multiple),
    .trk_code         (trk_code),
    .cpl_code         (cpl_code),
    .inv_code         (inv_code),
    .ins_valid        (ins_valid),
    .ins_requester    (ins_requester),
    .ins_tag          (ins_tag),
    .ins_entry        (ins_entry),
    .ins_large        (ins_large),
    .ins_pending_open (ins_pending_open),
    .fill_untracked   (fill_dropped),
    .tracker_dropped  (tracker_dropped),
    .cam_untracked    (cam_untracked),
    .config_lost      (config_lost),
    .cam_lost         (cam_lost),
    .vd_valid         (vd_valid),
    .vd_code          (vd_code),
    .event_valid      (violation_valid),
    .event_record     (violation_record),
    .lost_inc         (lost_inc),
    .untracked_inc    (untracked_inc),
    .busy             (verdict_busy)
  );

  // ==========================================================================
  // Event formatter, FIFO and port
  // ==========================================================================
  logic [7:4]                            source_valid;
  logic [7:4][EVENT_W-1:0]               source_record;
  logic                                  push;
  logic [EVENT_W-1:0]                    push_record;
  logic [7:0]                            fifo_level;
  logic                                  fifo_ready;
  logic [8:0]                            fifo_lost;
  logic                                  lost_taken;
  logic                                  both_reset_core_n;
  logic                                  fifo_out_valid;
  logic [EVENT_W-1:0]                    fifo_out_record;
  logic                                  fifo_out_ready;
  logic                                  delivered;
  logic                                  read_rst_n;
  logic                                  mem_reset_core_n;

  assign source_valid  = {config_event_valid, replace_valid, late_valid, order_valid};
  assign source_record = {config_event_record, replace_record, late_record, order_record};

  event_fmt u_event_fmt (
    .clk               (clk_event),
    .rst_n             (core_rst_n),
    .mem_rst_n         (mem_reset_core_n),
    .both_rst_n        (both_reset_core_n),
    .scan_mode         (scan_mode),
    .violation_valid   (violation_valid),
    .violation_record  (violation_record),
    .src_valid         (source_valid),
    .src_record        (source_record),
    .lost_inc          (lost_inc),
    .untracked_inc     (untracked_inc),
    .untracked_time    (untracked_time),
    .untracked_restart (untracked_restart),
    .slot_free         (slot_free),
    .busy              (fmt_busy),
    .push              (push),
    .push_record       (push_record),
    .fifo_level        (fifo_level),
    .fifo_ready        (fifo_ready),
    .fifo_lost         (fifo_lost),
    .lost_taken        (lost_taken)
  );

  event_fifo u_event_fifo (
    .wclk        (clk_event),
    .wrst_n      (core_rst_n),
    .push        (push),
    .push_record (push_record),
    .lost_taken  (lost_taken),
    .level       (fifo_level),
    .ready       (fifo_ready),
    .lost        (fifo_lost),
    .both_rst_n  (both_reset_core_n),
    .busy        (fifo_busy),
    .rclk        (clk_mem_root),
    .rrst_n      (mem_rst_n),
    .out_valid   (fifo_out_valid),
    .out_record  (fifo_out_record),
    .out_ready   (fifo_out_ready),
    .delivered   (delivered),
    .port_code   (ev_data[63:60]),
    .read_rst_n  (read_rst_n),
    .mem_reset_n (mem_reset_core_n),
    .rst_core_n  (rst_core_n),
    .rst_mem_n   (rst_mem_n),
    .scan_mode   (scan_mode)
  );

  event_port u_event_port (
    .clk       (clk_mem_root),
    .rst_n     (read_rst_n),
    .in_valid  (fifo_out_valid),
    .in_record (fifo_out_record),
    .in_ready  (fifo_out_ready),
    .delivered (delivered),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data)
  );

endmodule
