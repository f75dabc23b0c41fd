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
  input  logic [1:0]        pix_part,
  input  logic [3:0]        pix_line,
  input  logic [5:0]        pix_cell,
  output logic              pix_grant,

  input  logic              walk_req,
  input  logic [1:0]        walk_part,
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
  localparam int SEVEN_W = 24;
  localparam int PRODUCT_W = 37;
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
  logic [5:0] grant_next;
  logic engine_half;
  logic [5:0] engine_addr;
  logic read_pending;
  logic pix_blocked;
  logic walk_blocked;
  logic pending_blocked;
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
  logic [VALUE_W-1:0] s0_bot_left;
  logic [VALUE_W-1:0] s0_top_right;
  logic [VALUE_W-1:0] s0_bot_right;

  logic s1_valid;
  logic s1_walk;
  logic [3:0] s1_line;
  logic [2:0] s1_channel;
  logic [VALUE_W-1:0] s1_top_left;
  logic [VALUE_W-1:0] s1_top_right;
  logic signed [VALUE_W:0] s1_diff_left;
  logic signed [VALUE_W:0] s1_diff_right;

  logic s2_valid;
  logic s2_walk;
  logic [2:0] s2_channel;
  logic [LINE_W-1:0] s2_left;
  logic [LINE_W-1:0] s2_right;

  logic s3_valid;
  logic s3_walk;
  logic [2:0] s3_channel;
  logic [SEVEN_W-1:0] s3_seven;
  logic [LINE_W-1:0] s3_base;

  logic s4_valid;
  logic s4_walk;
  logic [2:0] s4_channel;
  logic [ACC_W-1:0] s4_step;
  logic [LINE_W-1:0] s4_base;

  // Interpolate one vertex down to the line: top*16 + diff*line
  // The five terms are reduced in carry-save form and the final add is split at bit 11 with the upper
  // half computed for both carries, so no carry ripples over more than 11 bits.
  function automatic logic [LINE_W-1:0] interpolate(input logic [VALUE_W-1:0] top,
                                                   input logic signed [VALUE_W:0] diff,
                                                   input logic [3:0] line);
    logic [LINE_W-1:0] wide;
    logic [LINE_W-1:0] base;
    logic [LINE_W-1:0] term0;
    logic [LINE_W-1:0] term1;
    logic [LINE_W-1:0] term2;
    logic [LINE_W-1:0] term3;
    logic [LINE_W-1:0] sum1;
    logic [LINE_W-1:0] carry1;
    logic [LINE_W-1:0] sum2;
    logic [LINE_W-1:0] carry2;
    logic [LINE_W-1:0] sum3;
    logic [LINE_W-1:0] carry3;
    logic [11:0] low;
    logic [9:0] high0;
    logic [9:0] high1;

    wide = {{(LINE_W-VALUE_W-1){diff[VALUE_W]}}, diff};
    base = {1'b0, top, 4'b0000};
    term0 = line[0] ? wide : '0;
    term1 = line[1] ? (wide << 1) : '0;
    term2 = line[2] ? (wide << 2) : '0;
    term3 = line[3] ? (wide << 3) : '0;

    sum1 = base ^ term0 ^ term1;
    carry1 = ((base & term0) | (base & term1) | (term0 & term1)) << 1;
    sum2 = sum1 ^ carry1 ^ term2;
    carry2 = ((sum1 & carry1) | (sum1 & term2) | (carry1 & term2)) << 1;
    sum3 = sum2 ^ carry2 ^ term3;
    carry3 = ((sum2 & carry2) | (sum2 & term3) | (carry2 & term3)) << 1;

    low = {1'b0, sum3[10:0]} + {1'b0, carry3[10:0]};
    high0 = sum3[20:11] + carry3[20:11];
    high1 = sum3[20:11] + carry3[20:11] + 10'd1;
    return {low[11] ? high1 : high0, low[10:0]};
  endfunction

  // Take seven times the difference across the cell: 8R + L - 8L - R
  // Each negated term adds its one in the free low bit of a carry vector.
  function automatic logic [SEVEN_W-1:0] seven_delta(input logic [LINE_W-1:0] left,
                                                    input logic [LINE_W-1:0] right);
    logic [SEVEN_W-1:0] left_wide;
    logic [SEVEN_W-1:0] right_wide;
    logic [SEVEN_W-1:0] right_eight;
    logic [SEVEN_W-1:0] left_eight;
    logic [SEVEN_W-1:0] right_negated;
    logic [SEVEN_W-1:0] sum1;
    logic [SEVEN_W-1:0] majority1;
    logic [SEVEN_W-1:0] carry1;
    logic [SEVEN_W-1:0] sum2;
    logic [SEVEN_W-1:0] majority2;
    logic [SEVEN_W-1:0] carry2;
    logic [12:0] low;
    logic [11:0] high0;
    logic [11:0] high1;

    left_wide = {{(SEVEN_W-LINE_W){left[LINE_W-1]}}, left};
    right_wide = {{(SEVEN_W-LINE_W){right[LINE_W-1]}}, right};
    right_eight = right_wide << 3;
    left_eight = ~(left_wide << 3);
    right_negated = ~right_wide;

    sum1 = right_eight ^ left_wide ^ left_eight;
    majority1 = (right_eight & left_wide) | (right_eight & left_eight) | (left_wide & left_eight);
    carry1 = (majority1 << 1) | SEVEN_W'(1);
    sum2 = sum1 ^ carry1 ^ right_negated;
    majority2 = (sum1 & carry1) | (sum1 & right_negated) | (carry1 & right_negated);
    carry2 = (majority2 << 1) | SEVEN_W'(1);

    low = {1'b0, sum2[11:0]} + {1'b0, carry2[11:0]};
    high0 = sum2[23:12] + carry2[23:12];
    high1 = sum2[23:12] + carry2[23:12] + 12'd1;
    return {low[12] ? high1 : high0, low[11:0]};
  endfunction

  // Scale to the per-pixel step: (7D * 4161) >>> 18, which equals (D * 58254) >>> 19
  // The sum is split at bits 18 and 28 with each upper block computed for both carries.
  function automatic logic [ACC_W-1:0] scale_step(input logic [SEVEN_W-1:0] seven);
    logic [PRODUCT_W-1:0] wide;
    logic [PRODUCT_W-1:0] wide_64;
    logic [PRODUCT_W-1:0] wide_4096;
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    logic low_carry;
    logic [10:0] middle0;
    logic [10:0] middle1;
    logic [10:0] middle;
    logic [8:0] high0;
    logic [8:0] high1;
    logic [8:0] high;

    wide = {{(PRODUCT_W-SEVEN_W){seven[SEVEN_W-1]}}, seven};
    wide_64 = wide << 6;
    wide_4096 = wide << 12;
    sum = wide ^ wide_64 ^ wide_4096;
    carry = ((wide & wide_64) | (wide & wide_4096) | (wide_64 & wide_4096)) << 1;

    low_carry = 1'(({1'b0, sum[17:0]} + {1'b0, carry[17:0]}) >> 18);
    middle0 = {1'b0, sum[27:18]} + {1'b0, carry[27:18]};
    middle1 = {1'b0, sum[27:18]} + {1'b0, carry[27:18]} + 11'd1;
    middle = low_carry ? middle1 : middle0;
    high0 = sum[36:28] + carry[36:28];
    high1 = sum[36:28] + carry[36:28] + 9'd1;
    high = middle[10] ? high1 : high0;
    return {{(ACC_W-19){high[8]}}, high, middle[9:0]};
  endfunction

  // Grant the pixel stream first
  // A new setup may start in the last channel cycle of the one before, whose right vertex is then no longer needed.
  assign last_channel = (read_state == READ_CHANNELS) && (channel == LAST_CHANNEL);
  assign grant_open = (read_state == READ_IDLE) || last_channel;
  assign pix_grant = grant_open && pix_req;
  assign walk_grant = grant_open && walk_req && !pix_req;
  assign granting = pix_grant || walk_grant;
  assign grant_half = pix_grant ? pix_part[0] : walk_part[0];
  assign grant_cell = pix_grant ? {pix_part[1], pix_cell[4:0]} : {walk_part[1], walk_cell[4:0]};
  assign grant_next = pix_grant ? {pix_part[1], pix_cell[4:0] + 5'd1} : {walk_part[1], walk_cell[4:0] + 5'd1};

  // Read the left vertex in the grant cycle, then the right one
  // Band tag bit 0 selects the macro and bit 1 the upper or lower 32 words, so bands b and b+2 share a macro.
  // A blend write to the same macro wins and the engine read waits a cycle. The block is decoded for
  // each requester ahead of the grant, which arrives late.
  assign read_pending = (read_state == READ_LEFT) || (read_state == READ_RIGHT);
  assign engine_half = granting ? grant_half : read_half;
  assign engine_addr = granting ? grant_cell : read_addr;
  assign pix_blocked = bm_we && (bm_half == pix_part[0]);
  assign walk_blocked = bm_we && (bm_half == walk_part[0]);
  assign pending_blocked = bm_we && (bm_half == read_half);

  always_comb begin
    if (pix_grant) begin
      read_fire = !pix_blocked;
    end else if (walk_grant) begin
      read_fire = !walk_blocked;
    end else begin
      read_fire = read_pending && !pending_blocked;
    end
  end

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
      read_addr <= granting ? grant_next : (read_addr + 6'd1);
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

  // Advance the valid bits of the setup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= (read_state == READ_CHANNELS);
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // S0: select one channel of both vertices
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
    s0_bot_left <= bot_left;
    s0_top_right <= top_right;
    s0_bot_right <= bot_right;
  end

  // S1: take bottom minus top
  always_ff @(posedge clk) begin
    s1_walk <= s0_walk;
    s1_line <= s0_line;
    s1_channel <= s0_channel;
    s1_top_left <= s0_top_left;
    s1_top_right <= s0_top_right;
    s1_diff_left <= $signed({1'b0, s0_bot_left}) - $signed({1'b0, s0_top_left});
    s1_diff_right <= $signed({1'b0, s0_bot_right}) - $signed({1'b0, s0_top_right});
  end

  // S2: interpolate both vertices down to the line
  always_ff @(posedge clk) begin
    s2_walk <= s1_walk;
    s2_channel <= s1_channel;
    s2_left <= interpolate(s1_top_left, s1_diff_left, s1_line);
    s2_right <= interpolate(s1_top_right, s1_diff_right, s1_line);
  end

  // S3: take seven times the difference across the cell
  always_ff @(posedge clk) begin
    s3_walk <= s2_walk;
    s3_channel <= s2_channel;
    s3_seven <= seven_delta(s2_left, s2_right);
    s3_base <= s2_left;
  end

  // S4: scale the difference to a per-pixel step
  always_ff @(posedge clk) begin
    s4_walk <= s3_walk;
    s4_channel <= s3_channel;
    s4_step <= scale_step(s3_seven);
    s4_base <= s3_base;
  end

  assign result_valid = s4_valid;
  assign result_walk = s4_walk;
  assign result_channel = s4_channel;
  assign result_base = s4_base;
  assign result_step = s4_step;

endmodule
