// Coordinate interpolator

module wrp_coord
  import wrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  h_active,

  input  logic         bm_we,
  input  logic         bm_half,
  input  logic [5:0]   bm_addr,
  input  logic [255:0] bm_wdata,

  input  logic         walk_start,
  input  logic         walk_half,
  input  logic [1:0]   walk_band,
  input  logic         walk_abort,
  output logic         walk_valid,
  input  logic         walk_ready,
  output span_t        walk_span,

  input  logic         pix_start,
  input  logic         pix_half,
  input  logic [1:0]   pix_band,
  input  logic         pix_abort,
  input  logic         front_en,
  output logic         pix_busy,
  output logic         pix_issue,
  output logic         c3_valid,
  output pixel_key_t   c3_key,

  input  logic         abandon_valid,
  input  logic [1:0]   abandon_band
);

  localparam logic [9:0] CELL_RECIPROCAL = 10'd911;

  logic [21:0] cell_product;
  logic [5:0] cell_count;
  logic [5:0] last_cell;

  logic pix_req;
  logic pix_req_half;
  logic [3:0] pix_req_line;
  logic [5:0] pix_req_cell;
  logic pix_grant;

  logic walk_req;
  logic walk_req_half;
  logic [3:0] walk_req_line;
  logic [5:0] walk_req_cell;
  logic walk_grant;

  logic result_valid;
  logic result_walk;
  logic [2:0] result_channel;
  logic [20:0] result_base;
  logic [ACC_W-1:0] result_step;

  // Derive the cell count from the line width
  // Multiplying by 911/65536 divides exactly by 72 for every multiple of 72 up to 4032.
  assign cell_product = h_active * CELL_RECIPROCAL;

  always_ff @(posedge clk) begin
    cell_count <= 6'(cell_product >> 16);
    last_cell <= cell_count - 6'd1;
  end

  wrp_coord_setup u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bm_we          (bm_we),
    .bm_half        (bm_half),
    .bm_addr        (bm_addr),
    .bm_wdata       (bm_wdata),
    .pix_req        (pix_req),
    .pix_half       (pix_req_half),
    .pix_line       (pix_req_line),
    .pix_cell       (pix_req_cell),
    .pix_grant      (pix_grant),
    .walk_req       (walk_req),
    .walk_half      (walk_req_half),
    .walk_line      (walk_req_line),
    .walk_cell      (walk_req_cell),
    .walk_grant     (walk_grant),
    .result_valid   (result_valid),
    .result_walk    (result_walk),
    .result_channel (result_channel),
    .result_base    (result_base),
    .result_step    (result_step)
  );

  wrp_coord_walk u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .last_cell     (last_cell),
    .walk_start    (walk_start),
    .walk_half     (walk_half),
    .walk_band     (walk_band),
    .walk_abort    (walk_abort),
    .walk_valid    (walk_valid),
    .walk_ready    (walk_ready),
    .walk_span     (walk_span),
    .setup_req     (walk_req),
    .setup_half    (walk_req_half),
    .setup_line    (walk_req_line),
    .setup_cell    (walk_req_cell),
    .setup_grant   (walk_grant),
    .setup_valid   (result_valid && result_walk),
    .setup_channel (result_channel),
    .setup_base    (result_base),
    .setup_step    (result_step)
  );

  wrp_coord_pixel u_pixel (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .last_cell     (last_cell),
    .pix_start     (pix_start),
    .pix_half      (pix_half),
    .pix_band      (pix_band),
    .pix_abort     (pix_abort),
    .front_en      (front_en),
    .pix_busy      (pix_busy),
    .pix_issue     (pix_issue),
    .setup_req     (pix_req),
    .setup_half    (pix_req_half),
    .setup_line    (pix_req_line),
    .setup_cell    (pix_req_cell),
    .setup_grant   (pix_grant),
    .setup_valid   (result_valid && !result_walk),
    .setup_channel (result_channel),
    .setup_base    (result_base),
    .setup_step    (result_step),
    .abandon_valid (abandon_valid),
    .abandon_band  (abandon_band),
    .c3_valid      (c3_valid),
    .c3_key        (c3_key)
  );

endmodule
