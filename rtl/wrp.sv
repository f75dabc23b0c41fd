// Helsingor-WRP warp engine

module wrp
  import wrp_pkg::*;
#(
  parameter int TAG_ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,

  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         reg_rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic         axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [127:0] pose_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic         lnk_clk0,
  output logic         lnk_clk1,
  output logic         lnk_clk2,
  output logic [5:0]   lnk_d0,
  output logic [5:0]   lnk_d1,
  output logic [5:0]   lnk_d2
);

  // Core reset copies, one per unit
  localparam int CORE_REGS = 0;
  localparam int CORE_SCHED = 1;
  localparam int CORE_POSE = 2;
  localparam int CORE_BLEND = 3;
  localparam int CORE_COORD = 4;
  localparam int CORE_XBAR = 5;
  localparam int CORE_FILTER_R = 6;
  localparam int CORE_FILTER_G = 7;
  localparam int CORE_FILTER_B = 8;
  localparam int CORE_OFIFO = 9;
  localparam int CORE_LINK = 10;
  localparam int CORE_FETCH = 11;
  localparam int CORE_STATUS = 12;
  localparam int CORE_COPIES = 13;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Clock roots
  logic core_clock;
  logic fab_clock;
  logic reg_clock;

  wrp_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clock)
  );

  wrp_clock_mux u_fab_mux (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (fab_clock)
  );

  wrp_clock_mux u_reg_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (reg_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic fab_reset_n;
  logic reg_reset_n;
  logic core_reset_at_fab_n;
  logic [CORE_COPIES-1:0] core_rst;

  wrp_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  wrp_reset_sync u_fab_reset (
    .clk       (fab_clock),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_reset_n)
  );

  wrp_reset_sync u_reg_reset (
    .clk       (reg_clock),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // The pose port takes the core reset on fab_clk as well, so that pose_ready falls with core_rst_n
  wrp_reset_sync u_core_reset_fab (
    .clk       (fab_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_at_fab_n)
  );

  wrp_reset_fanout #(
    .COPIES (CORE_COPIES)
  ) u_core_fanout (
    .clk       (core_clock),
    .rst_in_n  (core_reset_n),
    .rst_out_n (core_rst)
  );

  // Configuration and status
  cfg_t cfg;
  logic cfg_valid;
  status_t status;
  logic fab_alive;
  logic axi_error;
  logic [15:0] late_count;
  logic [17:0] band_cycles;
  logic [7:0] latency;
  logic [23:0] fetch_beats;

  assign status = '{
    core_alive: core_rst[CORE_STATUS],
    fab_alive: fab_alive,
    late_count: late_count,
    band_cycles: band_cycles,
    latency: latency,
    fetch_beats: fetch_beats,
    axi_error: axi_error
  };

  wrp_regs u_regs (
    .reg_clk    (reg_clock),
    .reg_rst_n  (reg_reset_n),
    .core_clk   (core_clock),
    .core_rst_n (core_rst[CORE_REGS]),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .cfg        (cfg),
    .cfg_valid  (cfg_valid),
    .status     (status)
  );

  // Scheduler
  logic walk_start;
  logic [1:0] walk_band;
  logic walk_abort;
  logic walk_valid;
  logic walk_ready;
  span_t walk_span;
  logic pix_start;
  logic [1:0] pix_band;
  logic pix_abort;
  logic front_en;
  logic pix_busy;
  logic pix_issue;
  logic c3_valid;
  pixel_key_t c3_key;
  logic c5_valid;
  pixel_read_t c5_read;
  logic back_en;
  logic c7_valid;
  pixel_meta_t c7_meta;
  logic fill_valid;
  logic [5:0] fill_slot;
  logic fill_half;
  logic [1:0] fill_color;
  logic treq_valid;
  logic treq_ready;
  logic [39:0] treq_addr;
  logic [5:0] treq_slot;
  logic treq_half;
  logic [1:0] treq_color;
  logic almost_full;
  logic wrote_first;
  logic wrote_last;
  logic [1:0] wrote_band;
  logic abandon_valid;
  logic [1:0] abandon_band;
  logic blend_start;
  logic [7:0] blend_row;
  logic [1:0] blend_part;
  logic [19:0] blend_dt;
  logic [3:0] mesh_ready;
  logic [3:0] mesh_free;
  logic mesh_release;
  logic [1:0] mesh_release_part;
  logic tm_tick;
  logic tm_active;
  logic tm_hsync;
  logic tm_vsync;
  logic tm_band_first;
  logic [1:0] tm_band;
  logic tm_enable;
  logic late;
  logic [1:0] late_band;

  wrp_sched #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_sched (
    .clk               (core_clock),
    .rst_n             (core_rst[CORE_SCHED]),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .cfg_valid         (cfg_valid),
    .walk_start        (walk_start),
    .walk_band         (walk_band),
    .walk_abort        (walk_abort),
    .walk_valid        (walk_valid),
    .walk_ready        (walk_ready),
    .walk_span         (walk_span),
    .pix_start         (pix_start),
    .pix_band          (pix_band),
    .pix_abort         (pix_abort),
    .front_en          (front_en),
    .pix_busy          (pix_busy),
    .pix_issue         (pix_issue),
    .c3_valid          (c3_valid),
    .c3_key            (c3_key),
    .c5_valid          (c5_valid),
    .c5_read           (c5_read),
    .back_en           (back_en),
    .c7_valid          (c7_valid),
    .c7_meta           (c7_meta),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_half         (fill_half),
    .fill_color        (fill_color),
    .fab_alive         (fab_alive),
    .treq_valid        (treq_valid),
    .treq_ready        (treq_ready),
    .treq_addr         (treq_addr),
    .treq_slot         (treq_slot),
    .treq_half         (treq_half),
    .treq_color        (treq_color),
    .almost_full       (almost_full),
    .wrote_first       (wrote_first),
    .wrote_last        (wrote_last),
    .wrote_band        (wrote_band),
    .abandon_valid     (abandon_valid),
    .abandon_band      (abandon_band),
    .blend_start       (blend_start),
    .blend_row         (blend_row),
    .blend_part        (blend_part),
    .blend_dt          (blend_dt),
    .mesh_ready        (mesh_ready),
    .mesh_free         (mesh_free),
    .mesh_release      (mesh_release),
    .mesh_release_part (mesh_release_part),
    .tm_tick           (tm_tick),
    .tm_active         (tm_active),
    .tm_hsync          (tm_hsync),
    .tm_vsync          (tm_vsync),
    .tm_band_first     (tm_band_first),
    .tm_band           (tm_band),
    .tm_enable         (tm_enable),
    .late              (late),
    .late_band         (late_band),
    .late_count        (late_count),
    .band_cycles       (band_cycles),
    .latency           (latency),
    .fetch_beats       (fetch_beats)
  );

  // Pose and pupil extrapolator
  logic ex_req;
  logic [19:0] ex_dt;
  logic ex_valid;
  logic [15:0] ex_off_u;
  logic [15:0] ex_off_v;
  logic [15:0] ex_rot;
  logic [7:0] ex_pupil_x;
  logic [7:0] ex_pupil_y;

  wrp_pose u_pose (
    .scan_en           (scan_en),
    .fab_clk           (fab_clock),
    .fab_rst_n         (fab_reset_n),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst[CORE_POSE]),
    .core_rst_at_fab_n (core_reset_at_fab_n),
    .pose_valid        (pose_valid),
    .pose_ready        (pose_ready),
    .pose_data         (pose_data),
    .cfg_tick          (cfg.tick),
    .ex_req            (ex_req),
    .ex_dt             (ex_dt),
    .ex_valid          (ex_valid),
    .ex_off_u          (ex_off_u),
    .ex_off_v          (ex_off_v),
    .ex_rot            (ex_rot),
    .ex_pupil_x        (ex_pupil_x),
    .ex_pupil_y        (ex_pupil_y)
  );

  // Mesh blender
  logic mreq_valid;
  logic mreq_ready;
  logic [39:0] mreq_addr;
  logic [1:0] mreq_basis;
  logic mreq_row;
  logic mbeat_valid;
  logic mbeat_ready;
  logic [255:0] mbeat_data;
  logic [1:0] mbeat_basis;
  logic mbeat_row;
  logic [3:0] mbeat_index;
  logic bm_we;
  logic bm_half;
  logic [5:0] bm_addr;
  logic [255:0] bm_wdata;

  wrp_blend u_blend (
    .clk               (core_clock),
    .rst_n             (core_rst[CORE_BLEND]),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .blend_start       (blend_start),
    .blend_row         (blend_row),
    .blend_part        (blend_part),
    .blend_dt          (blend_dt),
    .mesh_ready        (mesh_ready),
    .mesh_free         (mesh_free),
    .mesh_release      (mesh_release),
    .mesh_release_part (mesh_release_part),
    .fab_alive         (fab_alive),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (mreq_ready),
    .mreq_addr         (mreq_addr),
    .mreq_basis        (mreq_basis),
    .mreq_row          (mreq_row),
    .mbeat_valid       (mbeat_valid),
    .mbeat_ready       (mbeat_ready),
    .mbeat_data        (mbeat_data),
    .mbeat_basis       (mbeat_basis),
    .mbeat_row         (mbeat_row),
    .mbeat_index       (mbeat_index),
    .ex_req            (ex_req),
    .ex_dt             (ex_dt),
    .ex_valid          (ex_valid),
    .ex_off_u          (ex_off_u),
    .ex_off_v          (ex_off_v),
    .ex_rot            (ex_rot),
    .ex_pupil_x        (ex_pupil_x),
    .ex_pupil_y        (ex_pupil_y),
    .bm_we             (bm_we),
    .bm_half           (bm_half),
    .bm_addr           (bm_addr),
    .bm_wdata          (bm_wdata)
  );

  // Coordinate interpolator
  wrp_coord u_coord (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_COORD]),
    .scan_en       (scan_en),
    .h_active      (cfg.h_active),
    .bm_we         (bm_we),
    .bm_half       (bm_half),
    .bm_addr       (bm_addr),
    .bm_wdata      (bm_wdata),
    .walk_start    (walk_start),
    .walk_band     (walk_band),
    .walk_abort    (walk_abort),
    .walk_valid    (walk_valid),
    .walk_ready    (walk_ready),
    .walk_span     (walk_span),
    .pix_start     (pix_start),
    .pix_band      (pix_band),
    .pix_abort     (pix_abort),
    .front_en      (front_en),
    .pix_busy      (pix_busy),
    .pix_issue     (pix_issue),
    .c3_valid      (c3_valid),
    .c3_key        (c3_key),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band)
  );

  // Tile cache and crossbar
  logic [2:0] cache_we;
  logic [6:0] cache_waddr;
  logic [255:0] cache_wdata;
  logic c8_valid;
  pixel_texels_t c8_texels;

  wrp_xbar u_xbar (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_XBAR]),
    .scan_en       (scan_en),
    .fab_clk       (fab_clock),
    .cache_we      (cache_we),
    .cache_waddr   (cache_waddr),
    .cache_wdata   (cache_wdata),
    .back_en       (back_en),
    .c5_valid      (c5_valid),
    .c5_read       (c5_read),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .c7_valid      (c7_valid),
    .c7_meta       (c7_meta),
    .c8_valid      (c8_valid),
    .c8_texels     (c8_texels)
  );

  // Bilinear filters, one per color
  logic [2:0] filter_valid;
  pixel_meta_t filter_meta [3];
  logic [9:0] filter_value [3];

  wrp_filter u_filter_r (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_FILTER_R]),
    .scan_en       (scan_en),
    .back_en       (back_en),
    .in_valid      (c8_valid),
    .in_meta       (c8_texels.meta),
    .in_texels     (c8_texels.color[0]),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .out_valid     (filter_valid[0]),
    .out_meta      (filter_meta[0]),
    .out_value     (filter_value[0])
  );

  wrp_filter u_filter_g (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_FILTER_G]),
    .scan_en       (scan_en),
    .back_en       (back_en),
    .in_valid      (c8_valid),
    .in_meta       (c8_texels.meta),
    .in_texels     (c8_texels.color[1]),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .out_valid     (filter_valid[1]),
    .out_meta      (filter_meta[1]),
    .out_value     (filter_value[1])
  );

  wrp_filter u_filter_b (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_FILTER_B]),
    .scan_en       (scan_en),
    .back_en       (back_en),
    .in_valid      (c8_valid),
    .in_meta       (c8_texels.meta),
    .in_texels     (c8_texels.color[2]),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .out_valid     (filter_valid[2]),
    .out_meta      (filter_meta[2]),
    .out_value     (filter_value[2])
  );

  // Output FIFO
  logic rd_valid;
  logic [63:0] rd_data;
  logic rd_pop;

  // The three filters carry the same valid bit and meta, so red's stand for the pixel.
  wrp_ofifo u_ofifo (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_OFIFO]),
    .scan_en       (scan_en),
    .back_en       (back_en),
    .in_valid      (filter_valid[0]),
    .in_meta       (filter_meta[0]),
    .in_pixel      ({filter_value[2], filter_value[1], filter_value[0]}),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .bp_off        (cfg.bp_off),
    .almost_full   (almost_full),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_pop        (rd_pop),
    .wrote_first   (wrote_first),
    .wrote_last    (wrote_last),
    .wrote_band    (wrote_band)
  );

  // Link transmitter
  wrp_link u_link (
    .clk           (core_clock),
    .rst_n         (core_rst[CORE_LINK]),
    .tm_tick       (tm_tick),
    .tm_active     (tm_active),
    .tm_hsync      (tm_hsync),
    .tm_vsync      (tm_vsync),
    .tm_band_first (tm_band_first),
    .tm_band       (tm_band),
    .tm_enable     (tm_enable),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_pop        (rd_pop),
    .late          (late),
    .late_band     (late_band),
    .lnk_clk0      (lnk_clk0),
    .lnk_clk1      (lnk_clk1),
    .lnk_clk2      (lnk_clk2),
    .lnk_d0        (lnk_d0),
    .lnk_d1        (lnk_d1),
    .lnk_d2        (lnk_d2)
  );

  // Fabric read master
  wrp_fetch u_fetch (
    .scan_en     (scan_en),
    .fab_clk     (fab_clock),
    .fab_rst_n   (fab_reset_n),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst[CORE_FETCH]),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_addr   (treq_addr),
    .treq_slot   (treq_slot),
    .treq_half   (treq_half),
    .treq_color  (treq_color),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_addr   (mreq_addr),
    .mreq_basis  (mreq_basis),
    .mreq_row    (mreq_row),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_half   (fill_half),
    .fill_color  (fill_color),
    .mbeat_valid (mbeat_valid),
    .mbeat_ready (mbeat_ready),
    .mbeat_data  (mbeat_data),
    .mbeat_basis (mbeat_basis),
    .mbeat_row   (mbeat_row),
    .mbeat_index (mbeat_index),
    .fab_alive   (fab_alive),
    .axi_error   (axi_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cache_we    (cache_we),
    .cache_waddr (cache_waddr),
    .cache_wdata (cache_wdata)
  );

endmodule
