// Mesh blender

module wrp_blend
  import wrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  cfg_t         cfg,

  input  logic         blend_start,
  input  logic [7:0]   blend_row,
  input  logic [1:0]   blend_part,
  input  logic [19:0]  blend_dt,
  output logic [3:0]   mesh_ready,
  input  logic [3:0]   mesh_free,
  input  logic         mesh_release,
  input  logic [1:0]   mesh_release_part,

  input  logic         fab_alive,
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [39:0]  mreq_addr,
  output logic [1:0]   mreq_basis,
  output logic         mreq_row,
  input  logic         mbeat_valid,
  output logic         mbeat_ready,
  input  logic [255:0] mbeat_data,
  input  logic [1:0]   mbeat_basis,
  input  logic         mbeat_row,
  input  logic [3:0]   mbeat_index,

  output logic         ex_req,
  output logic [19:0]  ex_dt,
  input  logic         ex_valid,
  input  logic [15:0]  ex_off_u,
  input  logic [15:0]  ex_off_v,
  input  logic [15:0]  ex_rot,
  input  logic [7:0]   ex_pupil_x,
  input  logic [7:0]   ex_pupil_y,

  output logic         bm_we,
  output logic         bm_half,
  output logic [5:0]   bm_addr,
  output logic [255:0] bm_wdata
);

  localparam int VERTICES = 32;
  localparam int BEATS = 96;

  typedef enum logic [3:0] {
    S_IDLE,
    S_POSE,
    S_SELECT,
    S_INDEX,
    S_BASE,
    S_WEIGHT,
    S_FETCH,
    S_FETCH_WAIT,
    S_BLEND,
    S_CORRECT,
    S_DRAIN,
    S_DONE
  } state_t;

  typedef enum logic [1:0] {
    OP_WEIGHT,
    OP_ADDR,
    OP_BLEND,
    OP_CORRECT
  } op_t;

  typedef struct packed {
    op_t op;
    logic [1:0] basis;
    logic row;
    logic [2:0] value;
    logic [1:0] lane;
  } tag_t;

  state_t state;
  logic engine_clk;

  // Start, abandon and enable
  logic start;
  logic abort;

  assign start = blend_start & cfg.enable;
  assign abort = (start | ~cfg.enable) & (state != S_IDLE);

  assign ex_req = start;
  assign ex_dt = blend_dt;

  // Band parameters
  logic [7:0] row_q;
  logic [1:0] part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      part_q <= '0;
    end else if (start) begin
      row_q <= blend_row;
      part_q <= blend_part;
    end
  end

  // Mesh ready flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_ready <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!cfg.enable) begin
          mesh_ready[p] <= 1'b0;
        end else if (start && blend_part == 2'(p)) begin
          mesh_ready[p] <= 1'b0;
        end else if (mesh_release && mesh_release_part == 2'(p)) begin
          mesh_ready[p] <= 1'b0;
        end else if (state == S_DONE && part_q == 2'(p)) begin
          mesh_ready[p] <= 1'b1;
        end
      end
    end
  end

  // Operation issue counters
  logic [1:0] issue_basis;
  logic issue_row;
  logic [2:0] issue_value;
  logic [4:0] vertex;
  logic [7:0] vertex_base;
  logic [3:0] read_count;
  logic addr_inflight;
  logic pipe_busy;

  logic issue_valid;
  tag_t issue_tag;
  logic [6:0] issue_addr;
  logic [7:0] issue_q;
  logic issue_last_basis;
  logic issue_last_value;
  logic fetch_issue;

  assign issue_last_basis = issue_basis == 2'd3;
  assign issue_last_value = issue_value == 3'd5;
  assign fetch_issue = (state == S_FETCH) && fab_alive && !addr_inflight && !mreq_valid && read_count != 4'd8;

  always_comb begin
    issue_valid = 1'b0;
    issue_tag = '{op: OP_WEIGHT, basis: issue_basis, row: issue_row, value: issue_value, lane: 2'd0};
    issue_q = vertex_base + {5'd0, issue_value};
    issue_addr = {1'b0, issue_q[7:2]} + (issue_row ? 7'd48 : 7'd0);
    case (state)
      S_WEIGHT: begin
        issue_valid = 1'b1;
      end
      S_FETCH: begin
        issue_valid = fetch_issue;
        issue_tag.op = OP_ADDR;
        issue_tag.basis = read_count[1:0];
        issue_tag.row = read_count[2];
      end
      S_BLEND: begin
        issue_valid = 1'b1;
        issue_tag.op = OP_BLEND;
        issue_tag.lane = issue_q[1:0];
      end
      S_CORRECT: begin
        issue_valid = 1'b1;
        issue_tag.op = OP_CORRECT;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // Step the issue counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_basis <= '0;
      issue_row <= 1'b0;
      issue_value <= '0;
    end else if (abort || !(state == S_WEIGHT || state == S_BLEND || state == S_CORRECT)) begin
      issue_basis <= '0;
      issue_row <= 1'b0;
      issue_value <= '0;
    end else if (state == S_WEIGHT || (state == S_BLEND && !issue_last_basis)) begin
      issue_basis <= issue_basis + 2'd1;
    end else if (!issue_last_value) begin
      issue_basis <= '0;
      issue_value <= issue_value + 3'd1;
    end else begin
      issue_basis <= '0;
      issue_value <= '0;
      issue_row <= ~issue_row;
    end
  end

  // Sequencer
  // The corrections of a vertex issue straight after its blends, and the next vertex's blends straight after
  // them, with no drain between. This is safe because a value's last blend writes it 7 cycles after issue, at
  // least 5 cycles before a correction reads it, and the band mesh word is written 3 cycles before the next
  // vertex's first blended value lands.
  logic [6:0] beat_count;
  logic weight_done;
  logic blend_done;
  logic correct_done;

  assign weight_done = issue_basis == 2'd3;
  assign blend_done = issue_row && issue_last_value && issue_last_basis;
  assign correct_done = issue_row && issue_last_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      vertex <= '0;
      vertex_base <= '0;
    end else if (start) begin
      state <= S_POSE;
    end else if (abort) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_POSE: begin
          if (ex_valid) begin
            state <= S_SELECT;
          end
        end
        S_SELECT: begin
          state <= S_INDEX;
        end
        S_INDEX: begin
          state <= S_BASE;
        end
        S_BASE: begin
          state <= S_WEIGHT;
        end
        S_WEIGHT: begin
          if (weight_done) begin
            state <= S_FETCH;
          end
        end
        // Wait for every beat, and for the band's part of the band mesh to be free, because only the writes wait
        // for the readers of the band four before
        S_FETCH: begin
          vertex <= '0;
          vertex_base <= '0;
          if (!fab_alive) begin
            state <= S_FETCH_WAIT;
          end else if (beat_count == 7'(BEATS) && mesh_free[part_q]) begin
            state <= S_BLEND;
          end
        end
        S_FETCH_WAIT: begin
          if (fab_alive && !pipe_busy) begin
            state <= S_FETCH;
          end
        end
        S_BLEND: begin
          if (blend_done) begin
            state <= S_CORRECT;
          end
        end
        S_CORRECT: begin
          if (correct_done) begin
            vertex <= vertex + 5'd1;
            vertex_base <= vertex_base + 8'd6;
            if (vertex == 5'(VERTICES - 1)) begin
              state <= S_DRAIN;
            end else begin
              state <= S_BLEND;
            end
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= S_DONE;
          end
        end
        S_DONE: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Gate the engine datapath
  logic engine_en;

  assign engine_en = issue_valid || pipe_busy || state == S_POSE || state == S_SELECT || state == S_INDEX || state == S_BASE;

  wrp_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_en),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  // Capture the extrapolated pose
  logic [15:0] off_u;
  logic [15:0] off_v;
  logic [15:0] rot;
  logic [7:0] pupil_x;
  logic [7:0] pupil_y;

  always_ff @(posedge engine_clk) begin
    if (state == S_POSE && ex_valid) begin
      off_u <= ex_off_u;
      off_v <= ex_off_v;
      rot <= ex_rot;
      pupil_x <= ex_pupil_x;
      pupil_y <= ex_pupil_y;
    end
  end

  // Select the four meshes and their weights
  logic [3:0] limit_x;
  logic [3:0] limit_y;
  logic clamp_x;
  logic clamp_y;
  logic [3:0] mesh_x;
  logic [3:0] mesh_y;
  logic [5:0] weight_x [2];
  logic [5:0] weight_y [2];
  logic [7:0] index_product;
  logic [8:0] mesh_base_index;
  logic [8:0] mesh_next_index;

  assign limit_x = (cfg.grid_nx >= 4'd2) ? cfg.grid_nx - 4'd2 : 4'd0;
  assign limit_y = (cfg.grid_ny >= 4'd2) ? cfg.grid_ny - 4'd2 : 4'd0;
  assign clamp_x = {1'b0, pupil_x[7:5]} > limit_x;
  assign clamp_y = {1'b0, pupil_y[7:5]} > limit_y;

  always_ff @(posedge engine_clk) begin
    if (state == S_SELECT) begin
      mesh_x <= clamp_x ? limit_x : {1'b0, pupil_x[7:5]};
      mesh_y <= clamp_y ? limit_y : {1'b0, pupil_y[7:5]};
      weight_x[1] <= clamp_x ? 6'd31 : {1'b0, pupil_x[4:0]};
      weight_y[1] <= clamp_y ? 6'd31 : {1'b0, pupil_y[4:0]};
      weight_x[0] <= clamp_x ? 6'd1 : 6'd32 - {1'b0, pupil_x[4:0]};
      weight_y[0] <= clamp_y ? 6'd1 : 6'd32 - {1'b0, pupil_y[4:0]};
    end
    if (state == S_INDEX) begin
      index_product <= mesh_y * cfg.grid_nx;
    end
    if (state == S_BASE) begin
      mesh_base_index <= {1'b0, index_product} + {5'd0, mesh_x};
    end
    if (state == S_WEIGHT) begin
      mesh_next_index <= mesh_base_index + {5'd0, cfg.grid_nx};
    end
  end

  // Form the row address base of the band
  logic [16:0] row_base_low;
  logic [14:0] row_base_high;

  always_ff @(posedge engine_clk) begin
    if (state == S_SELECT) begin
      row_base_low <= {1'b0, cfg.mesh_base[15:0]} + {9'd0, row_q};
    end
    if (state == S_INDEX) begin
      row_base_high <= cfg.mesh_base[30:16] + {14'd0, row_base_low[16]};
    end
  end

  // Engine pipeline valid bits
  logic a_valid;
  logic r_valid;
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic c_valid;
  logic f_valid;

  assign pipe_busy = a_valid | r_valid | m1_valid | m2_valid | m3_valid | c_valid | f_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      c_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
      r_valid <= a_valid;
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      c_valid <= m3_valid;
      f_valid <= c_valid;
    end
  end

  // Stage A: basis memory address
  tag_t a_tag;
  logic [6:0] a_addr;

  always_ff @(posedge engine_clk) begin
    a_tag <= issue_tag;
    a_addr <= issue_addr;
  end

  // Basis memories
  logic beat_write;
  logic [1:0] beat_word;
  logic [6:0] beat_addr;
  logic basis_read;
  logic [63:0] basis_data [4];
  logic [63:0] beat_slice;

  assign basis_read = a_valid && a_tag.op == OP_BLEND && a_tag.basis == 2'd0;
  assign beat_addr = {1'b0, mbeat_index, beat_word} + (mbeat_row ? 7'd48 : 7'd0);
  assign beat_slice = mbeat_data[64*beat_word +: 64];

  for (genvar k = 0; k < 4; k++) begin : g_basis
    logic write;

    assign write = beat_write && mbeat_basis == 2'(k);

    wrp_sram_basis u_basis (
      .clk     (clk),
      .ce_in   (write | basis_read),
      .we_in   (write),
      .addr_in ({1'b0, write ? beat_addr : a_addr}),
      .wd_in   (beat_slice),
      .rd_out  (basis_data[k])
    );
  end

  // Stage R: operands
  tag_t r_tag;
  tag_t m1_tag;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [10:0] weight [4];
  logic [15:0] blended [2][6];
  logic [63:0] r_word;
  logic [15:0] r_value;
  logic [15:0] r_partner;
  logic [15:0] r_center;
  logic [8:0] r_mesh;

  assign r_word = basis_data[r_tag.basis];
  assign r_value = r_word[16*r_tag.lane +: 16];
  assign r_partner = blended[r_tag.row][r_tag.value ^ 3'd1];
  assign r_center = r_tag.value[0] ? cfg.center_u : cfg.center_v;
  assign r_mesh = (r_tag.basis[1] ? mesh_next_index : mesh_base_index) + {8'd0, r_tag.basis[0]};

  always_ff @(posedge engine_clk) begin
    r_tag <= a_tag;
    m1_tag <= r_tag;
  end

  always_ff @(posedge engine_clk) begin
    case (r_tag.op)
      OP_WEIGHT: begin
        operand_a <= {11'd0, weight_x[r_tag.basis[0]]};
        operand_b <= {11'd0, weight_y[r_tag.basis[1]]};
      end
      OP_ADDR: begin
        operand_a <= {8'd0, r_mesh};
        operand_b <= {1'b0, cfg.mesh_pitch};
      end
      OP_BLEND: begin
        operand_a <= {1'b0, r_value};
        operand_b <= {6'd0, weight[r_tag.basis]};
      end
      default: begin
        operand_a <= $signed({1'b0, r_partner}) - $signed({1'b0, r_center});
        operand_b <= {rot[15], rot};
      end
    endcase
  end

  // Stage M1: partial products of operand b in groups of five, four, four and four bits
  tag_t m2_tag;
  logic signed [21:0] partial [4];

  always_ff @(posedge engine_clk) begin
    m2_tag <= m1_tag;
    partial[0] <= operand_a * $signed({1'b0, operand_b[4:0]});
    partial[1] <= 22'(operand_a * $signed({1'b0, operand_b[8:5]}));
    partial[2] <= 22'(operand_a * $signed({1'b0, operand_b[12:9]}));
    partial[3] <= 22'(operand_a * $signed(operand_b[16:13]));
  end

  // Stage M2: add the partial products in pairs
  tag_t m3_tag;
  logic signed [25:0] pair_low;
  logic signed [24:0] pair_high;

  always_ff @(posedge engine_clk) begin
    m3_tag <= m2_tag;
    pair_low <= 26'(partial[0]) + (26'(partial[1]) <<< 5);
    pair_high <= 25'(partial[2]) + (25'(partial[3]) <<< 4);
  end

  // Stage M3: add the pairs, and offset the value that a correction updates
  tag_t c_tag;
  logic signed [32:0] product;
  logic signed [17:0] c_base;
  logic [15:0] m3_offset;

  assign m3_offset = m3_tag.value[0] ? off_v : off_u;

  always_ff @(posedge engine_clk) begin
    c_tag <= m3_tag;
    product <= 33'(pair_low) + (33'(pair_high) <<< 9);
    c_base <= $signed({2'd0, blended[m3_tag.row][m3_tag.value]}) + 18'($signed(m3_offset));
  end

  // Stage C: accumulate, correct or form the address
  // The accumulator keeps the carry out of its low part for the next cycle, so no carry chain runs its full width.
  tag_t f_tag;
  logic [28:0] c_result;
  logic first;
  logic [13:0] acc_low;
  logic [14:0] acc_high;
  logic negate;
  logic signed [18:0] rotation;
  logic signed [18:0] correct_sum;
  logic [16:0] address_low;

  assign first = c_tag.basis == 2'd0;
  assign acc_low = (first ? 14'd512 : {1'b0, c_result[12:0]}) + {1'b0, product[12:0]};
  assign acc_high = (first ? 15'd0 : c_result[28:14]) + product[27:13] + {14'd0, !first && c_result[13]};
  assign negate = !c_tag.value[0];
  assign rotation = 19'($signed(product[32:15])) ^ {19{negate}};
  assign correct_sum = 19'(c_base) + rotation + {18'd0, negate};
  assign address_low = {1'b0, row_base_low[15:0]} + {1'b0, product[15:0]} + {16'd0, c_tag.row};

  always_ff @(posedge engine_clk) begin
    f_tag <= c_tag;
    case (c_tag.op)
      OP_WEIGHT: begin
        c_result <= {18'd0, product[10:0]};
      end
      OP_ADDR: begin
        c_result <= {3'd0, product[24:16], address_low};
      end
      OP_BLEND: begin
        c_result <= {acc_high, acc_low};
      end
      default: begin
        c_result <= {10'd0, correct_sum};
      end
    endcase
  end

  // Stage F: write the results
  // Corrected values overwrite the blended ones in place. This is safe because the correction of a value and of its
  // partner issue in consecutive cycles, so both read their operands in R and M3 before either writes in F.
  logic [12:0] fold_high;
  logic [14:0] address_high;

  assign fold_high = c_result[26:14] + {12'd0, c_result[13]};
  assign address_high = row_base_high + {6'd0, c_result[25:17]} + {14'd0, c_result[16]};

  always_ff @(posedge engine_clk) begin
    if (f_valid) begin
      case (f_tag.op)
        OP_WEIGHT: begin
          weight[f_tag.basis] <= c_result[10:0];
        end
        OP_ADDR: begin
          mreq_addr <= {address_high, c_result[15:0], 9'd0};
          mreq_basis <= f_tag.basis;
          mreq_row <= f_tag.row;
        end
        OP_BLEND: begin
          if (f_tag.basis == 2'd3) begin
            blended[f_tag.row][f_tag.value] <= {fold_high, c_result[12:10]};
          end
        end
        default: begin
          if (c_result[18]) begin
            blended[f_tag.row][f_tag.value] <= 16'd0;
          end else if (c_result[17:16] != 2'd0) begin
            blended[f_tag.row][f_tag.value] <= 16'hffff;
          end else begin
            blended[f_tag.row][f_tag.value] <= c_result[15:0];
          end
        end
      endcase
    end
  end

  // Mesh read requests
  logic read_accept;
  logic beat_accept;
  logic beat_last;
  logic beat_discard;
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic [3:0] stale;

  assign read_accept = mreq_valid & mreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      addr_inflight <= 1'b0;
      read_count <= '0;
    end else if (abort || start) begin
      mreq_valid <= 1'b0;
      addr_inflight <= 1'b0;
      read_count <= '0;
    end else if (state == S_FETCH_WAIT || !fab_alive) begin
      mreq_valid <= 1'b0;
      read_count <= '0;
      if (f_valid && f_tag.op == OP_ADDR) begin
        addr_inflight <= 1'b0;
      end
    end else begin
      if (fetch_issue) begin
        addr_inflight <= 1'b1;
      end else if (f_valid && f_tag.op == OP_ADDR) begin
        addr_inflight <= 1'b0;
        mreq_valid <= state == S_FETCH;
      end else if (read_accept) begin
        mreq_valid <= 1'b0;
        read_count <= read_count + 4'd1;
      end
    end
  end

  // Count reads in flight, and those whose beats are stale
  assign beat_accept = mbeat_valid & mbeat_ready;
  assign beat_last = beat_accept && mbeat_index == 4'd11 && outstanding != 4'd0;
  assign outstanding_next = outstanding + {3'd0, read_accept} - {3'd0, beat_last};

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_alive) begin
      outstanding <= '0;
      stale <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (abort || start) begin
        stale <= outstanding_next;
      end else if (beat_last && stale != 4'd0) begin
        stale <= stale - 4'd1;
      end
    end
  end

  // Write a beat straight from the fetch output, one word a cycle, and take it with the last word
  assign beat_discard = !fab_alive || stale != 4'd0 || state != S_FETCH;
  assign beat_write = mbeat_valid && !beat_discard;
  assign mbeat_ready = beat_discard || beat_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_word <= '0;
      beat_count <= '0;
    end else if (!fab_alive || start || abort) begin
      beat_word <= '0;
      beat_count <= '0;
    end else if (beat_write) begin
      beat_word <= beat_word + 2'd1;
      if (beat_word == 2'd3) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // Band mesh write, the cycle after a vertex's last correction
  // Tag bit 0 of the band selects the macro and bit 1 the upper or lower 32 words.
  logic vertex_written;

  assign vertex_written = f_valid && f_tag.op == OP_CORRECT && f_tag.row && f_tag.value == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_we <= 1'b0;
      bm_addr <= '0;
      bm_half <= 1'b0;
    end else begin
      bm_we <= vertex_written && !abort;
      bm_half <= part_q[0];
      if (start) begin
        bm_addr <= {blend_part[1], 5'd0};
      end else if (bm_we) begin
        bm_addr <= bm_addr + 6'd1;
      end
    end
  end

  always_comb begin
    bm_wdata = '0;
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 6; j++) begin
        bm_wdata[16*(6*t+j) +: 16] = blended[t][j];
      end
    end
  end

endmodule
