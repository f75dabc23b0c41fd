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
  input  logic [1:0]   walk_band,
  input  logic         walk_abort,
  output logic         walk_valid,
  input  logic         walk_ready,
  output span_t        walk_span,

  input  logic         pix_start,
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

  logic [14:0] width_7;
  logic [15:0] width_15;
  logic [22:0] cell_product;
  logic [5:0] cell_count;
  logic [5:0] last_cell;

  logic pix_req;
  logic [1:0] pix_req_part;
  logic [3:0] pix_req_line;
  logic [5:0] pix_req_cell;
  logic pix_grant;

  logic walk_req;
  logic [1:0] walk_req_part;
  logic [3:0] walk_req_line;
  logic [5:0] walk_req_cell;
  logic walk_grant;

  logic result_valid;
  logic result_walk;
  logic [2:0] result_channel;
  logic [20:0] result_base;
  logic [ACC_W-1:0] result_step;

  // Derive the cell count from the line width
  // Multiplying by 911/65536 divides exactly by 72 for every multiple of 72 up to 4032. The product is
  // formed as 7w*128 + 15w with a register between the adds, which costs nothing because the line width
  // is static while the block runs.
  assign cell_product = {width_7, 7'b0000000} + 23'(width_15);

  always_ff @(posedge clk) begin
    width_7 <= 15'({h_active, 3'b000} - 15'(h_active));
    width_15 <= {h_active, 4'b0000} - 16'(h_active);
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
    .pix_part       (pix_req_part),
    .pix_line       (pix_req_line),
    .pix_cell       (pix_req_cell),
    .pix_grant      (pix_grant),
    .walk_req       (walk_req),
    .walk_part      (walk_req_part),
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
    .walk_band     (walk_band),
    .walk_abort    (walk_abort),
    .walk_valid    (walk_valid),
    .walk_ready    (walk_ready),
    .walk_span     (walk_span),
    .setup_req     (walk_req),
    .setup_part    (walk_req_part),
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
    .pix_band      (pix_band),
    .pix_abort     (pix_abort),
    .front_en      (front_en),
    .pix_busy      (pix_busy),
    .pix_issue     (pix_issue),
    .setup_req     (pix_req),
    .setup_part    (pix_req_part),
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
