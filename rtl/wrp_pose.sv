// Pose and pupil extrapolator

module wrp_pose (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_at_fab_n,
  input  logic         scan_en,

  // Sample stream
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [127:0] pose_data,

  input  logic [15:0]  cfg_tick,

  // Extrapolation
  input  logic         ex_req,
  input  logic [19:0]  ex_dt,
  output logic         ex_valid,
  output logic [15:0]  ex_off_u,
  output logic [15:0]  ex_off_v,
  output logic [15:0]  ex_rot,
  output logic [7:0]   ex_pupil_x,
  output logic [7:0]   ex_pupil_y
);

  localparam logic [19:0] AGE_MAX = 20'hFFFFF;

  // Steps of one extrapolation
  localparam logic [4:0] STEP_IDLE = 5'd0;
  localparam logic [4:0] STEP_TICK_HIGH = 5'd1;
  localparam logic [4:0] STEP_AGE_LOW = 5'd4;
  localparam logic [4:0] STEP_AGE_HIGH = 5'd5;
  localparam logic [4:0] STEP_RATE_FIRST = 5'd6;
  localparam logic [4:0] STEP_SUM_FIRST = 5'd10;
  localparam logic [4:0] STEP_WRITE_FIRST = 5'd11;
  localparam logic [4:0] STEP_DONE = 5'd16;

  // Sample crossing
  logic         fab_live;
  logic         core_live;
  logic         fab_at_core;
  logic         core_at_fab;
  logic         fab_flush;
  logic         core_flush;
  logic         hold_load;
  logic         hold_clk;
  logic [127:0] hold;
  logic         send;
  logic         send_at_core;
  logic         taken;
  logic         taken_at_fab;

  // Held sample
  logic         sample_take;
  logic         sample_clk;
  logic [127:0] sample;
  logic [19:0]  since;

  // Step sequence
  logic         busy;
  logic [4:0]   step;

  // Multiplier
  logic signed [12:0] mul_a;
  logic [19:0]        mul_b;
  logic signed [17:0] partial [4];
  logic signed [22:0] pair_low;
  logic signed [22:0] pair_high;
  logic signed [32:0] product;
  logic [2:0]         rate_index;
  logic signed [12:0] rate;

  // Time to emission
  logic [10:0]        dt_low;
  logic [9:0]         dt_high;
  logic               dt_over;
  logic [19:0]        addend_a;
  logic [19:0]        addend_b;
  logic               carry_in;
  logic               add_over;
  logic [10:0]        low_next;
  logic [10:0]        high_next;
  logic [10:0]        fold;

  // Results
  logic [2:0]         sum_index;
  logic [2:0]         write_index;
  logic signed [15:0] field;
  logic signed [14:0] delta;
  logic signed [16:0] value_sum;
  logic [15:0]        value_sat;
  logic [7:0]         pupil_clamped;
  logic               write_on;
  logic [4:0]         field_clk;

  // Mark each side alive one cycle after its reset
  always_ff @(posedge fab_clk) begin
    fab_live <= fab_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_live <= core_rst_n;
  end

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_core_live_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_live),
    .q     (core_at_fab)
  );

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_fab_live_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_live),
    .q     (fab_at_core)
  );

  // Hold each side flushed while it does not see the other side alive
  assign fab_flush = !fab_rst_n || !core_at_fab;
  assign core_flush = !core_rst_n || !fab_at_core;

  // Accept one sample at a time into the held register. The send and taken toggles
  // take one stage more than the alive bits, so a reset is always seen first.
  // Gate pose_ready with the core reset's own fab_clk synchronizer as well, because
  // core_at_fab falls only some fab cycles after core_rst_n, and a sample accepted
  // in that time would be flushed with the core.
  assign pose_ready = fab_rst_n && core_rst_at_fab_n && fab_live && core_at_fab && send == taken_at_fab;
  assign hold_load = pose_valid && pose_ready;

  wrp_clock_gate u_hold_gate (
    .clk     (fab_clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= pose_data;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_flush) begin
      send <= 1'b0;
    end else if (hold_load) begin
      send <= !send;
    end
  end

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_send_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (send),
    .q     (send_at_core)
  );

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_taken_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (taken),
    .q     (taken_at_fab)
  );

  // Take the sample once its toggle has crossed, never while an extrapolation runs or
  // starts, so that one extrapolation reads every field from one sample
  assign sample_take = !core_flush && send_at_core != taken && !busy && !ex_req;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      taken <= 1'b0;
    end else if (sample_take) begin
      taken <= !taken;
    end
  end

  // Keep the newest sample and its age in core cycles
  wrp_clock_gate u_sample_gate (
    .clk     (core_clk),
    .en      (sample_take || !core_rst_n),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!core_rst_n) begin
      sample <= '0;
    end else begin
      sample <= hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || sample_take) begin
      since <= '0;
    end else if (since != AGE_MAX) begin
      since <= since + 20'd1;
    end
  end

  // Step sequence, restarted by every request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= STEP_IDLE;
    end else if (ex_req) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (step == STEP_DONE) begin
      busy <= 1'b0;
      step <= STEP_IDLE;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // Pick the multiplier operands: age times the low and the high byte of tick first,
  // then each rate times dt. Outside those steps mul_a loads a rate freely, as no
  // step reads its product.
  assign rate_index = 3'(step - STEP_RATE_FIRST);

  always_comb begin
    case (rate_index)
      3'd0: rate = 13'(signed'(sample[75:64]));
      3'd1: rate = 13'(signed'(sample[87:76]));
      3'd2: rate = 13'(signed'(sample[99:88]));
      3'd3: rate = 13'(signed'(sample[121:116]));
      default: rate = 13'(signed'(sample[127:122]));
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (ex_req) begin
      mul_a <= signed'({5'd0, cfg_tick[7:0]});
    end else if (step == STEP_TICK_HIGH) begin
      mul_a <= signed'({5'd0, cfg_tick[15:8]});
    end else begin
      mul_a <= rate;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ex_req) begin
      mul_b <= {4'd0, sample[15:0]};
    end else if (step == STEP_RATE_FIRST) begin
      mul_b <= (dt_over || fold[10]) ? AGE_MAX : {fold[9:0], dt_low[9:0]};
    end
  end

  // Multiply in three stages: partial products of b in four groups of five bits,
  // then their sums in pairs, then the sum of the pairs. Every product fits in 33 bits.
  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 4; group++) begin
      partial[group] <= mul_a * signed'({1'b0, mul_b[5*group +: 5]});
    end
  end

  always_ff @(posedge core_clk) begin
    pair_low <= 23'(partial[0]) + (23'(partial[1]) <<< 5);
    pair_high <= 23'(partial[2]) + (23'(partial[3]) <<< 5);
  end

  always_ff @(posedge core_clk) begin
    product <= 33'(pair_low) + (33'(pair_high) <<< 10);
  end

  // Build the time to emission: the age at the request plus the time ahead, then
  // the low-byte and the high-byte product, saturated at 2^20-1. The low half keeps
  // its carry for the next step, and the load of dt into the multiplier folds it in.
  always_comb begin
    addend_a = {dt_high, dt_low[9:0]};
    carry_in = dt_low[10];
    add_over = 1'b0;
    if (ex_req) begin
      addend_a = since;
      addend_b = ex_dt;
      carry_in = 1'b0;
    end else if (step == STEP_AGE_LOW) begin
      addend_b = product[19:0];
      add_over = product[23:20] != 4'd0;
    end else begin
      addend_b = {product[11:0], 8'd0};
      add_over = product[23:12] != 12'd0;
    end
  end

  assign low_next = {1'b0, addend_a[9:0]} + {1'b0, addend_b[9:0]};
  assign high_next = {1'b0, addend_a[19:10]} + {1'b0, addend_b[19:10]} + {10'd0, carry_in};
  assign fold = {1'b0, dt_high} + {10'd0, dt_low[10]};

  always_ff @(posedge core_clk) begin
    if (ex_req) begin
      dt_low <= low_next;
      dt_high <= high_next[9:0];
      dt_over <= high_next[10];
    end else if (step == STEP_AGE_LOW || step == STEP_AGE_HIGH) begin
      dt_low <= low_next;
      dt_high <= high_next[9:0];
      dt_over <= dt_over || high_next[10] || add_over;
    end
  end

  // Add each rate term to its value, one field a step
  assign sum_index = 3'(step - STEP_SUM_FIRST);
  assign delta = product[32:18];

  always_comb begin
    case (sum_index)
      3'd0: field = signed'(sample[31:16]);
      3'd1: field = signed'(sample[47:32]);
      3'd2: field = signed'(sample[63:48]);
      3'd3: field = signed'({8'd0, sample[107:100]});
      default: field = signed'({8'd0, sample[115:108]});
    endcase
  end

  always_ff @(posedge core_clk) begin
    value_sum <= 17'(field) + 17'(delta);
  end

  always_comb begin
    if (value_sum[16] != value_sum[15]) begin
      value_sat = value_sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      value_sat = value_sum[15:0];
    end
  end

  always_comb begin
    if (value_sum[16]) begin
      pupil_clamped = 8'd0;
    end else if (value_sum[15:8] != 8'd0) begin
      pupil_clamped = 8'd255;
    end else begin
      pupil_clamped = value_sum[7:0];
    end
  end

  // Write each result field on its own gated clock
  assign write_index = 3'(step - STEP_WRITE_FIRST);
  assign write_on = busy && step >= STEP_WRITE_FIRST && !ex_req;

  for (genvar index = 0; index < 5; index++) begin : g_field
    wrp_clock_gate u_field_gate (
      .clk     (core_clk),
      .en      ((write_on && write_index == 3'(index)) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (field_clk[index])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    ex_off_u <= core_rst_n ? value_sat : '0;
  end

  always_ff @(posedge field_clk[1]) begin
    ex_off_v <= core_rst_n ? value_sat : '0;
  end

  always_ff @(posedge field_clk[2]) begin
    ex_rot <= core_rst_n ? value_sat : '0;
  end

  always_ff @(posedge field_clk[3]) begin
    ex_pupil_x <= core_rst_n ? pupil_clamped : '0;
  end

  always_ff @(posedge field_clk[4]) begin
    ex_pupil_y <= core_rst_n ? pupil_clamped : '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= busy && step == STEP_DONE - 5'd1 && !ex_req;
    end
  end

endmodule
