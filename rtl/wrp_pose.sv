// Pose and pupil extrapolator

module wrp_pose (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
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
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_AGE = 4'd2;
  localparam logic [3:0] STEP_RATE_FIRST = 4'd4;
  localparam logic [3:0] STEP_APPLY_FIRST = 4'd6;
  localparam logic [3:0] STEP_DONE = 4'd11;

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
  logic [3:0]   step;
  logic [19:0]  dt;
  logic         dt_over;

  logic signed [12:0] mul_a;
  logic [19:0]        mul_b;
  logic signed [32:0] product;
  logic signed [14:0] delta;
  logic [2:0]         rate_index;
  logic [2:0]         apply_index;
  logic signed [12:0] rate;

  logic [20:0]        wait_sum;
  logic [24:0]        low_sum;
  logic [20:0]        high_sum;
  logic signed [16:0] value_sum;
  logic signed [15:0] pupil_sum;
  logic [15:0]        value_sat;
  logic [7:0]         pupil_clamped;
  logic               apply_on;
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
  assign pose_ready = fab_rst_n && fab_live && core_at_fab && send == taken_at_fab;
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
      step <= 4'd1;
    end else if (step == STEP_DONE) begin
      busy <= 1'b0;
      step <= STEP_IDLE;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  // Pick the multiplier operands: age times the low and the high byte of tick first,
  // then each rate times dt. Outside those steps the operands load freely, as no
  // step reads their product.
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
      mul_b <= {4'd0, sample[15:0]};
    end else if (step == 4'd1) begin
      mul_a <= signed'({5'd0, cfg_tick[15:8]});
    end else begin
      mul_a <= rate;
      mul_b <= dt;
    end
  end

  // Shared multiplier, one stage; every product fits in 33 bits
  always_ff @(posedge core_clk) begin
    product <= 33'(mul_a * signed'({1'b0, mul_b}));
  end

  // Build the time to emission in dt: the age in core cycles plus ex_dt at the
  // request, then the low-byte and the high-byte product, saturated at 2^20-1
  assign wait_sum = {1'b0, since} + {1'b0, ex_dt};
  assign low_sum = product[24:0] + 25'(dt);
  assign high_sum = {1'b0, dt} + {1'b0, product[11:0], 8'd0};

  always_ff @(posedge core_clk) begin
    if (ex_req) begin
      dt <= wait_sum[19:0];
      dt_over <= wait_sum[20];
    end else if (step == STEP_AGE) begin
      dt <= low_sum[19:0];
      dt_over <= dt_over || low_sum[24:20] != 5'd0;
    end else if (step == STEP_AGE + 4'd1) begin
      dt <= (dt_over || product[32:12] != '0 || high_sum[20]) ? AGE_MAX : high_sum[19:0];
    end
  end

  // Add each rate term to its value
  assign delta = product[32:18];
  assign apply_index = 3'(step - STEP_APPLY_FIRST);

  always_comb begin
    case (apply_index)
      3'd0: value_sum = 17'(signed'(sample[31:16])) + 17'(delta);
      3'd1: value_sum = 17'(signed'(sample[47:32])) + 17'(delta);
      default: value_sum = 17'(signed'(sample[63:48])) + 17'(delta);
    endcase
  end

  always_comb begin
    if (apply_index == 3'd3) begin
      pupil_sum = signed'({8'd0, sample[107:100]}) + 16'(delta);
    end else begin
      pupil_sum = signed'({8'd0, sample[115:108]}) + 16'(delta);
    end
  end

  always_comb begin
    if (value_sum > 17'sd32767) begin
      value_sat = 16'h7FFF;
    end else if (value_sum < -17'sd32768) begin
      value_sat = 16'h8000;
    end else begin
      value_sat = value_sum[15:0];
    end
  end

  always_comb begin
    if (pupil_sum < 16'sd0) begin
      pupil_clamped = 8'd0;
    end else if (pupil_sum > 16'sd255) begin
      pupil_clamped = 8'd255;
    end else begin
      pupil_clamped = pupil_sum[7:0];
    end
  end

  // Write each result field on its own gated clock
  assign apply_on = busy && step >= STEP_APPLY_FIRST && !ex_req;

  for (genvar field = 0; field < 5; field++) begin : g_field
    wrp_clock_gate u_field_gate (
      .clk     (core_clk),
      .en      ((apply_on && apply_index == 3'(field)) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (field_clk[field])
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
      ex_valid <= busy && step == STEP_DONE - 4'd1 && !ex_req;
    end
  end

endmodule
