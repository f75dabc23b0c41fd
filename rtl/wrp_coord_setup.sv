// Shared cell-setup engine

module wrp_coord_setup
  import wrp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              bm_we,
  input  logic              bm_half,
  input  logic [5:0]        bm_addr,
  input  logic [255:0]      bm_wdata,

  input  logic              pix_req,
  input  logic              pix_half,
  input  logic [3:0]        pix_line,
  input  logic [5:0]        pix_cell,
  output logic              pix_grant,

  input  logic              walk_req,
  input  logic              walk_half,
  input  logic [3:0]        walk_line,
  input  logic [5:0]        walk_cell,
  output logic              walk_grant,

  output logic              result_valid,
  output logic              result_walk,
  output logic [2:0]        result_channel,
  output logic [20:0]       result_base,
  output logic [ACC_W-1:0]  result_step
);

  localparam int CHANNELS = 6;
  localparam int LINE_W = 21;
  localparam int PRODUCT_W = 38;
  localparam int PAIR_W = 2 * CHANNELS * VALUE_W;
  localparam logic [2:0] LAST_CHANNEL = 3'(CHANNELS - 1);

  typedef enum logic [1:0] {
    READ_IDLE = 2'd0,
    READ_LEFT = 2'd1,
    READ_RIGHT = 2'd2,
    READ_CHANNELS = 2'd3
  } read_state_t;

  read_state_t read_state;
  logic [2:0] channel;
  logic read_walk;
  logic read_half;
  logic [3:0] read_line;
  logic [5:0] read_addr;

  logic grant_open;
  logic granting;
  logic grant_half;
  logic [5:0] grant_cell;
  logic engine_half;
  logic [5:0] engine_addr;
  logic read_pending;
  logic read_blocked;
  logic read_fire;
  logic fire_left;
  logic fire_right;
  logic last_channel;

  logic [1:0][255:0] band_data;
  logic [255:0] mesh_word;

  logic data_left;
  logic left_clk;
  logic [PAIR_W-1:0] left_word;

  logic s0_valid;
  logic s0_walk;
  logic [3:0] s0_line;
  logic [2:0] s0_channel;
  logic [VALUE_W-1:0] s0_top_left;
  logic [VALUE_W-1:0] s0_top_right;
  logic signed [VALUE_W:0] s0_diff_left;
  logic signed [VALUE_W:0] s0_diff_right;

  logic s1_valid;
  logic s1_walk;
  logic [2:0] s1_channel;
  logic signed [LINE_W-1:0] s1_left;
  logic signed [LINE_W-1:0] s1_right;

  logic s2_valid;
  logic s2_walk;
  logic [2:0] s2_channel;
  logic signed [LINE_W-1:0] s2_delta;
  logic signed [LINE_W-1:0] s2_base;

  logic signed [PRODUCT_W-1:0] delta_wide;
  logic signed [PRODUCT_W-1:0] delta_65;
  logic signed [PRODUCT_W-1:0] delta_4161;
  logic signed [PRODUCT_W-1:0] product;

  // Grant the pixel stream first
  // A new setup may start in the last channel cycle of the one before, whose right vertex is then no longer needed.
  assign last_channel = (read_state == READ_CHANNELS) && (channel == LAST_CHANNEL);
  assign grant_open = (read_state == READ_IDLE) || last_channel;
  assign pix_grant = grant_open && pix_req;
  assign walk_grant = grant_open && walk_req && !pix_req;
  assign granting = pix_grant || walk_grant;
  assign grant_half = pix_grant ? pix_half : walk_half;
  assign grant_cell = pix_grant ? pix_cell : walk_cell;

  // Read the left vertex in the grant cycle, then the right one
  // A blend write to the same half wins and the engine read waits a cycle.
  assign read_pending = (read_state == READ_LEFT) || (read_state == READ_RIGHT);
  assign engine_half = granting ? grant_half : read_half;
  assign engine_addr = granting ? grant_cell : read_addr;
  assign read_blocked = bm_we && (bm_half == engine_half);
  assign read_fire = (granting || read_pending) && !read_blocked;
  assign fire_right = read_fire && (read_state == READ_RIGHT);
  assign fire_left = read_fire && !fire_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      channel <= 3'd0;
    end else begin
      case (read_state)
        READ_LEFT: begin
          if (read_fire) begin
            read_state <= READ_RIGHT;
          end
        end
        READ_RIGHT: begin
          if (read_fire) begin
            read_state <= READ_CHANNELS;
            channel <= 3'd0;
          end
        end
        default: begin
          if (granting) begin
            read_state <= read_fire ? READ_RIGHT : READ_LEFT;
          end else if (last_channel) begin
            read_state <= READ_IDLE;
          end
          if (read_state == READ_CHANNELS) begin
            channel <= channel + 3'd1;
          end
        end
      endcase
    end
  end

  // Latch the granted request
  always_ff @(posedge clk) begin
    if (granting) begin
      read_walk <= walk_grant;
      read_half <= grant_half;
      read_line <= pix_grant ? pix_line : walk_line;
    end
    if (read_fire) begin
      read_addr <= engine_addr + 6'd1;
    end else if (granting) begin
      read_addr <= grant_cell;
    end
  end

  // Band mesh halves
  for (genvar h = 0; h < 2; h++) begin : g_band
    logic write_here;
    logic read_here;

    assign write_here = bm_we && (bm_half == 1'(h));
    assign read_here = read_fire && (engine_half == 1'(h));

    wrp_sram_band u_band (
      .clk     (clk),
      .ce_in   (write_here || read_here),
      .we_in   (write_here),
      .addr_in (write_here ? bm_addr : engine_addr),
      .wd_in   (bm_wdata),
      .rd_out  (band_data[h])
    );
  end

  // Keep the left vertex while the right one stays on the macro outputs
  // The macro holds its read data until the next read, and a write leaves it unchanged.
  assign mesh_word = band_data[read_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left <= 1'b0;
    end else begin
      data_left <= fire_left;
    end
  end

  wrp_clock_gate u_left_gate (
    .clk     (clk),
    .en      (data_left),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= mesh_word[PAIR_W-1:0];
  end

  // S0: select one channel and take bottom minus top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= (read_state == READ_CHANNELS);
    end
  end

  always_ff @(posedge clk) begin
    logic [VALUE_W-1:0] top_left;
    logic [VALUE_W-1:0] bot_left;
    logic [VALUE_W-1:0] top_right;
    logic [VALUE_W-1:0] bot_right;

    // Select the channel with one compare each, because an indexed part-select maps to a barrel shifter
    top_left = '0;
    bot_left = '0;
    top_right = '0;
    bot_right = '0;
    for (int j = 0; j < CHANNELS; j++) begin
      if (channel == 3'(j)) begin
        top_left = left_word[VALUE_W*j +: VALUE_W];
        bot_left = left_word[VALUE_W*(j+CHANNELS) +: VALUE_W];
        top_right = mesh_word[VALUE_W*j +: VALUE_W];
        bot_right = mesh_word[VALUE_W*(j+CHANNELS) +: VALUE_W];
      end
    end
    s0_walk <= read_walk;
    s0_line <= read_line;
    s0_channel <= channel;
    s0_top_left <= top_left;
    s0_top_right <= top_right;
    s0_diff_left <= $signed({1'b0, bot_left}) - $signed({1'b0, top_left});
    s0_diff_right <= $signed({1'b0, bot_right}) - $signed({1'b0, top_right});
  end

  // S1: interpolate both vertices down to the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_walk <= s0_walk;
    s1_channel <= s0_channel;
    s1_left <= $signed({1'b0, s0_top_left, 4'b0000}) + s0_diff_left * $signed({1'b0, s0_line});
    s1_right <= $signed({1'b0, s0_top_right, 4'b0000}) + s0_diff_right * $signed({1'b0, s0_line});
  end

  // S2: take the difference across the cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_walk <= s1_walk;
    s2_channel <= s1_channel;
    s2_delta <= s1_right - s1_left;
    s2_base <= s1_left;
  end

  // S3: scale the difference to a per-pixel step, registered by the stream that takes it
  // Multiply by 58254 as 14 * 4161, with 4161 = 65 * 64 + 1
  assign delta_wide = PRODUCT_W'(s2_delta);
  assign delta_65 = (delta_wide <<< 6) + delta_wide;
  assign delta_4161 = (delta_65 <<< 6) + delta_wide;
  assign product = (delta_4161 <<< 4) - (delta_4161 <<< 1);

  assign result_valid = s2_valid;
  assign result_walk = s2_walk;
  assign result_channel = s2_channel;
  assign result_base = s2_base;
  assign result_step = ACC_W'(product >>> 19);

endmodule
