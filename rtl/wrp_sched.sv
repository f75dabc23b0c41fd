// Band scheduler and fence

module wrp_sched
  import wrp_pkg::*;
#(
  parameter int TAG_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  cfg_t                  cfg,
  input  logic                  cfg_valid,

  // walker stream
  output logic                  walk_start,
  output logic                  walk_half,
  output logic [1:0]            walk_band,
  output logic                  walk_abort,
  input  logic                  walk_valid,
  output logic                  walk_ready,
  input  span_t                 walk_span,

  // pixel stream
  output logic                  pix_start,
  output logic                  pix_half,
  output logic [1:0]            pix_band,
  output logic                  pix_abort,
  output logic                  front_en,
  input  logic                  pix_busy,
  input  logic                  pix_issue,
  input  logic                  c3_valid,
  input  pixel_key_t            c3_key,

  // bank reads
  output logic                  c5_valid,
  output pixel_read_t           c5_read,
  output logic                  back_en,
  input  logic                  c7_valid,
  input  pixel_meta_t           c7_meta,

  // fills and fetch requests
  input  logic                  fill_valid,
  input  logic [5:0]            fill_slot,
  input  logic                  fill_half,
  input  logic [1:0]            fill_color,
  input  logic                  fab_alive,
  output logic                  treq_valid,
  input  logic                  treq_ready,
  output logic [39:0]           treq_addr,
  output logic [5:0]            treq_slot,
  output logic                  treq_half,
  output logic [1:0]            treq_color,

  // output FIFO
  input  logic                  almost_full,
  input  logic                  wrote_first,
  input  logic                  wrote_last,
  input  logic [1:0]            wrote_band,

  output logic                  abandon_valid,
  output logic [1:0]            abandon_band,

  // mesh blend
  output logic                  blend_start,
  output logic [7:0]            blend_row,
  output logic                  blend_half,
  output logic [19:0]           blend_dt,
  input  logic [1:0]            mesh_ready,
  output logic                  mesh_release,
  output logic                  mesh_release_half,

  // link timing
  output logic                  tm_tick,
  output logic                  tm_active,
  output logic                  tm_hsync,
  output logic                  tm_vsync,
  output logic                  tm_band_first,
  output logic [1:0]            tm_band,
  output logic                  tm_enable,
  input  logic                  late,
  input  logic [1:0]            late_band,

  // status
  output logic [15:0]           late_count,
  output logic [17:0]           band_cycles,
  output logic [7:0]            latency,
  output logic [23:0]           fetch_beats
);

  localparam int SPAN_INDEX_W = 13;

  logic                            run;
  logic                            stop;
  logic                            clear;
  logic                            config_open;
  logic                            drained;

  logic                            warp_start;
  logic                            warp_passed;
  logic [7:0]                      warp_row;
  logic                            warp_last;
  logic [19:0]                     warp_emit;
  logic [19:0]                     first_emit;

  logic                            walk_done;
  logic                            lookup_valid;
  logic                            lookup_ready;
  logic [TILE_W-1:0]               lookup_tile_x;
  logic [TILE_W-1:0]               lookup_tile_y;
  logic [5:0]                      lookup_need;
  logic [BAND_TAG_W-1:0]           lookup_band;
  logic [SPAN_INDEX_W-1:0]         lookup_span;
  logic                            lookup_span_last;
  logic                            lookup_band_last;

  logic [BAND_TAG_W-1:0]           cover_band;
  logic [SPAN_INDEX_W-1:0]         cover_count;
  logic [3:0]                      cover_complete;

  logic                            compare_load;
  logic [2:0][1:0][TILE_W-1:0]     compare_tile_x;
  logic [2:0][1:0][TILE_W-1:0]     compare_tile_y;
  logic [2:0][1:0]                 compare_half;
  logic [11:0]                     port_hit;
  logic [11:0][SLOT_W-1:0]         port_slot;
  logic                            check_valid;
  logic [BAND_TAG_W-1:0]           check_band;
  logic [2:0][1:0][TILE_W-1:0]     check_tile_x;
  logic [2:0][1:0][TILE_W-1:0]     check_tile_y;
  logic [2:0][1:0]                 check_half;

  logic                            request_room;
  logic                            request_push;
  logic [SLOT_W-1:0]               request_slot;
  logic [TILE_W-1:0]               request_tile_x;
  logic [TILE_W-1:0]               request_tile_y;
  logic [5:0]                      request_mask;
  logic                            request_idle;
  logic                            band_walked;
  logic [BAND_TAG_W-1:0]           walked_band;
  logic                            first_ready;
  logic [BAND_TAG_W-1:0]           first_band;
  logic                            lost_valid;
  logic [3:0]                      lost_bands;
  logic                            any_requested;

  // Nothing can land while the fab side is down
  assign drained = (request_idle & ~any_requested) | ~fab_alive;

  wrp_sched_band u_band (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (cfg_valid & cfg.enable),
    .bp_off            (cfg.bp_off),
    .run               (run),
    .stop              (stop),
    .clear             (clear),
    .config_open       (config_open),
    .drained           (drained),
    .warp_start        (warp_start),
    .warp_passed       (warp_passed),
    .warp_row          (warp_row),
    .warp_last         (warp_last),
    .warp_emit         (warp_emit),
    .first_emit        (first_emit),
    .walk_start        (walk_start),
    .walk_half         (walk_half),
    .walk_band         (walk_band),
    .walk_abort        (walk_abort),
    .walk_done         (walk_done),
    .pix_start         (pix_start),
    .pix_half          (pix_half),
    .pix_band          (pix_band),
    .pix_abort         (pix_abort),
    .pix_busy          (pix_busy),
    .first_ready       (first_ready),
    .first_band        (first_band),
    .almost_full       (almost_full),
    .wrote_last        (wrote_last),
    .wrote_band        (wrote_band),
    .lost_valid        (lost_valid),
    .lost_bands        (lost_bands),
    .late              (late),
    .late_band         (late_band),
    .abandon_valid     (abandon_valid),
    .abandon_band      (abandon_band),
    .blend_start       (blend_start),
    .blend_row         (blend_row),
    .blend_half        (blend_half),
    .blend_dt          (blend_dt),
    .mesh_ready        (mesh_ready),
    .mesh_release      (mesh_release),
    .mesh_release_half (mesh_release_half)
  );

  wrp_sched_timing u_timing (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .h_active      (cfg.h_active),
    .h_total       (cfg.h_total),
    .v_active      (cfg.v_active),
    .v_total       (cfg.v_total),
    .hs_start      (cfg.hs_start),
    .hs_end        (cfg.hs_end),
    .vs_start      (cfg.vs_start),
    .vs_end        (cfg.vs_end),
    .lead          (cfg.lead),
    .tm_tick       (tm_tick),
    .tm_active     (tm_active),
    .tm_hsync      (tm_hsync),
    .tm_vsync      (tm_vsync),
    .tm_band_first (tm_band_first),
    .tm_band       (tm_band),
    .tm_enable     (tm_enable),
    .warp_start    (warp_start),
    .warp_passed   (warp_passed),
    .warp_row      (warp_row),
    .warp_last     (warp_last),
    .warp_emit     (warp_emit),
    .first_emit    (first_emit)
  );

  wrp_sched_walker #(
    .TAG_ENTRIES  (TAG_ENTRIES),
    .SPAN_INDEX_W (SPAN_INDEX_W)
  ) u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .stop             (stop),
    .walk_begin       (walk_start),
    .walk_valid       (walk_valid),
    .walk_ready       (walk_ready),
    .walk_span        (walk_span),
    .walk_done        (walk_done),
    .abandon_valid    (abandon_valid),
    .abandon_band     (abandon_band),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_tile_x    (lookup_tile_x),
    .lookup_tile_y    (lookup_tile_y),
    .lookup_need      (lookup_need),
    .lookup_band      (lookup_band),
    .lookup_span      (lookup_span),
    .lookup_span_last (lookup_span_last),
    .lookup_band_last (lookup_band_last)
  );

  wrp_sched_tags #(
    .TAG_ENTRIES  (TAG_ENTRIES),
    .SPAN_INDEX_W (SPAN_INDEX_W)
  ) u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .stop             (stop),
    .compare_load     (compare_load),
    .compare_tile_x   (compare_tile_x),
    .compare_tile_y   (compare_tile_y),
    .compare_half     (compare_half),
    .port_hit         (port_hit),
    .port_slot        (port_slot),
    .check_valid      (check_valid),
    .check_band       (check_band),
    .check_tile_x     (check_tile_x),
    .check_tile_y     (check_tile_y),
    .check_half       (check_half),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_tile_x    (lookup_tile_x),
    .lookup_tile_y    (lookup_tile_y),
    .lookup_need      (lookup_need),
    .lookup_band      (lookup_band),
    .lookup_span      (lookup_span),
    .lookup_span_last (lookup_span_last),
    .lookup_band_last (lookup_band_last),
    .walk_begin       (walk_start),
    .walk_begin_band  (walk_band),
    .cover_band       (cover_band),
    .cover_count      (cover_count),
    .cover_complete   (cover_complete),
    .first_ready      (first_ready),
    .first_band       (first_band),
    .request_room     (request_room),
    .request_push     (request_push),
    .request_slot     (request_slot),
    .request_tile_x   (request_tile_x),
    .request_tile_y   (request_tile_y),
    .request_mask     (request_mask),
    .band_walked      (band_walked),
    .walked_band      (walked_band),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_half        (fill_half),
    .fill_color       (fill_color),
    .fab_alive        (fab_alive),
    .back_en          (back_en),
    .c7_valid         (c7_valid),
    .c7_meta          (c7_meta),
    .abandon_valid    (abandon_valid),
    .abandon_band     (abandon_band),
    .any_requested    (any_requested)
  );

  wrp_sched_request u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .fab_alive   (fab_alive),
    .config_open (config_open),
    .eye_base    (cfg.eye_base),
    .eye_pitch   (cfg.eye_pitch),
    .push        (request_push),
    .push_slot   (request_slot),
    .push_tile_x (request_tile_x),
    .push_tile_y (request_tile_y),
    .push_mask   (request_mask),
    .push_band   (walked_band),
    .room        (request_room),
    .idle        (request_idle),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_addr   (treq_addr),
    .treq_slot   (treq_slot),
    .treq_half   (treq_half),
    .treq_color  (treq_color),
    .fill_valid  (fill_valid),
    .lost_valid  (lost_valid),
    .lost_bands  (lost_bands)
  );

  wrp_sched_replay #(
    .SPAN_INDEX_W (SPAN_INDEX_W)
  ) u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .stop           (stop),
    .c3_valid       (c3_valid),
    .c3_key         (c3_key),
    .front_en       (front_en),
    .back_en        (back_en),
    .compare_load   (compare_load),
    .compare_tile_x (compare_tile_x),
    .compare_tile_y (compare_tile_y),
    .compare_half   (compare_half),
    .cover_band     (cover_band),
    .cover_count    (cover_count),
    .cover_complete (cover_complete),
    .port_hit       (port_hit),
    .port_slot      (port_slot),
    .c5_valid       (c5_valid),
    .c5_read        (c5_read),
    .check_valid    (check_valid),
    .check_band     (check_band),
    .check_tile_x   (check_tile_x),
    .check_tile_y   (check_tile_y),
    .check_half     (check_half),
    .almost_full    (almost_full),
    .bp_off         (cfg.bp_off),
    .abandon_valid  (abandon_valid),
    .abandon_band   (abandon_band)
  );

  wrp_sched_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .late          (late),
    .pix_start     (pix_start),
    .pix_band      (pix_band),
    .pix_issue     (pix_issue),
    .wrote_first   (wrote_first),
    .wrote_last    (wrote_last),
    .wrote_band    (wrote_band),
    .request_push  (request_push),
    .request_mask  (request_mask),
    .band_walked   (band_walked),
    .walked_band   (walked_band),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .late_count    (late_count),
    .band_cycles   (band_cycles),
    .latency       (latency),
    .fetch_beats   (fetch_beats)
  );

endmodule
