// Register port with configuration and status handshakes

module wrp_regs
  import wrp_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Four-phase register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Core side
  output cfg_t        cfg,
  output logic        cfg_valid,
  input  status_t     status
);

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_H_TIMING = 16'h000C;
  localparam logic [15:0] ADDR_V_TIMING = 16'h0010;
  localparam logic [15:0] ADDR_H_SYNC = 16'h0014;
  localparam logic [15:0] ADDR_V_SYNC = 16'h0018;
  localparam logic [15:0] ADDR_LEAD = 16'h001C;
  localparam logic [15:0] ADDR_EYE_BASE = 16'h0020;
  localparam logic [15:0] ADDR_EYE_PITCH = 16'h0024;
  localparam logic [15:0] ADDR_MESH_BASE = 16'h0028;
  localparam logic [15:0] ADDR_MESH_PITCH = 16'h002C;
  localparam logic [15:0] ADDR_MESH_GRID = 16'h0030;
  localparam logic [15:0] ADDR_LENS_CENTER = 16'h0034;
  localparam logic [15:0] ADDR_POSE_TICK = 16'h0038;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0040;
  localparam logic [15:0] ADDR_BAND_CYCLES = 16'h0044;
  localparam logic [15:0] ADDR_LATENCY = 16'h0048;
  localparam logic [15:0] ADDR_FETCH_BEATS = 16'h004C;

  localparam logic [31:0] ID_VALUE = 32'h5752_5001;

  // Register file, reg_clk domain
  cfg_t regs;

  // Register port
  logic        write_apply;
  logic        read_apply;
  logic        write_open;
  logic        status_address;
  logic [31:0] read_value;

  // Configuration push, reg side
  logic push_req;
  logic push_pending;
  logic push_ack_at_reg;
  logic push_idle;
  logic core_alive;
  logic core_alive_at_reg;

  // Configuration push, core side
  logic push_req_at_core;
  logic push_ack;

  // Status pull
  logic    status_req;
  logic    status_ack_at_reg;
  logic    status_req_at_core;
  logic    status_ack;
  status_t status_hold;
  status_t status_at_reg;
  logic [1:0] alive_settle;
  logic    status_fresh;

  // Accept a write only while no push is in flight, so the pushed words never change under the core
  assign push_idle = !push_req && !push_ack_at_reg;
  assign write_apply = reg_req && !reg_ack && reg_wr && push_idle;
  assign read_apply = reg_req && !reg_ack && !reg_wr && (status_fresh || !status_address);
  assign write_open = write_apply && (!regs.enable || reg_addr == ADDR_CTRL);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (write_apply || read_apply) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (read_apply) begin
      reg_rdata <= read_value;
    end
  end

  // Write the register file
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      regs <= '0;
      regs.h_active <= 12'd2160;
      regs.h_total <= 12'd2250;
      regs.v_active <= 12'd2160;
      regs.v_total <= 12'd2200;
      regs.hs_start <= 12'd2168;
      regs.hs_end <= 12'd2212;
      regs.vs_start <= 12'd2164;
      regs.vs_end <= 12'd2168;
      regs.lead <= 20'd4000;
      regs.grid_nx <= 4'd2;
      regs.grid_ny <= 4'd2;
      regs.tick <= 16'd1188;
    end else if (write_open) begin
      case (reg_addr)
        ADDR_CTRL: begin
          regs.enable <= reg_wdata[0];
          regs.bp_off <= reg_wdata[1];
        end
        ADDR_H_TIMING: begin
          regs.h_active <= reg_wdata[11:0];
          regs.h_total <= reg_wdata[27:16];
        end
        ADDR_V_TIMING: begin
          regs.v_active <= reg_wdata[11:0];
          regs.v_total <= reg_wdata[27:16];
        end
        ADDR_H_SYNC: begin
          regs.hs_start <= reg_wdata[11:0];
          regs.hs_end <= reg_wdata[27:16];
        end
        ADDR_V_SYNC: begin
          regs.vs_start <= reg_wdata[11:0];
          regs.vs_end <= reg_wdata[27:16];
        end
        ADDR_LEAD: regs.lead <= reg_wdata[19:0];
        ADDR_EYE_BASE: regs.eye_base <= reg_wdata;
        ADDR_EYE_PITCH: regs.eye_pitch <= reg_wdata[9:0];
        ADDR_MESH_BASE: regs.mesh_base <= reg_wdata[30:0];
        ADDR_MESH_PITCH: regs.mesh_pitch <= reg_wdata[15:0];
        ADDR_MESH_GRID: begin
          regs.grid_nx <= reg_wdata[3:0];
          regs.grid_ny <= reg_wdata[7:4];
        end
        ADDR_LENS_CENTER: begin
          regs.center_u <= reg_wdata[15:0];
          regs.center_v <= reg_wdata[31:16];
        end
        ADDR_POSE_TICK: regs.tick <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Decode the status registers
  assign status_address = reg_addr == ADDR_STATUS || reg_addr == ADDR_LATE_COUNT || reg_addr == ADDR_BAND_CYCLES ||
                          reg_addr == ADDR_LATENCY || reg_addr == ADDR_FETCH_BEATS;

  // Read the register file and the status snapshot
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, regs.bp_off, regs.enable};
      ADDR_STATUS: read_value = {29'd0, status_at_reg.axi_error, status_at_reg.fab_alive, status_at_reg.core_alive};
      ADDR_H_TIMING: read_value = {4'd0, regs.h_total, 4'd0, regs.h_active};
      ADDR_V_TIMING: read_value = {4'd0, regs.v_total, 4'd0, regs.v_active};
      ADDR_H_SYNC: read_value = {4'd0, regs.hs_end, 4'd0, regs.hs_start};
      ADDR_V_SYNC: read_value = {4'd0, regs.vs_end, 4'd0, regs.vs_start};
      ADDR_LEAD: read_value = {12'd0, regs.lead};
      ADDR_EYE_BASE: read_value = regs.eye_base;
      ADDR_EYE_PITCH: read_value = {22'd0, regs.eye_pitch};
      ADDR_MESH_BASE: read_value = {1'b0, regs.mesh_base};
      ADDR_MESH_PITCH: read_value = {16'd0, regs.mesh_pitch};
      ADDR_MESH_GRID: read_value = {24'd0, regs.grid_ny, regs.grid_nx};
      ADDR_LENS_CENTER: read_value = {regs.center_v, regs.center_u};
      ADDR_POSE_TICK: read_value = {16'd0, regs.tick};
      ADDR_LATE_COUNT: read_value = {16'd0, status_at_reg.late_count};
      ADDR_BAND_CYCLES: read_value = {14'd0, status_at_reg.band_cycles};
      ADDR_LATENCY: read_value = {24'd0, status_at_reg.latency};
      ADDR_FETCH_BEATS: read_value = {8'd0, status_at_reg.fetch_beats};
      default: read_value = '0;
    endcase
  end

  // Mark the core alive one cycle after its reset
  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n;
  end

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_core_alive_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_alive),
    .q     (core_alive_at_reg)
  );

  // Push after every write and whenever the core has been seen in reset. A push to a core
  // in reset is dropped and kept pending, so the port never waits on the core.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      push_req <= 1'b0;
      push_pending <= 1'b1;
    end else if (write_apply) begin
      push_pending <= 1'b1;
    end else if (!core_alive_at_reg) begin
      push_req <= 1'b0;
      push_pending <= 1'b1;
    end else if (push_req) begin
      if (push_ack_at_reg) begin
        push_req <= 1'b0;
      end
    end else if (push_pending && !push_ack_at_reg) begin
      push_req <= 1'b1;
      push_pending <= 1'b0;
    end
  end

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_push_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (push_req),
    .q     (push_req_at_core)
  );

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_push_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (push_ack),
    .q     (push_ack_at_reg)
  );

  // Take the whole configuration on one core edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_ack <= 1'b0;
      cfg <= '0;
      cfg_valid <= 1'b0;
    end else if (push_req_at_core && !push_ack) begin
      push_ack <= 1'b1;
      cfg <= regs;
      cfg_valid <= 1'b1;
    end else if (!push_req_at_core) begin
      push_ack <= 1'b0;
    end
  end

  // Pull status continuously while the core is alive
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_alive_at_reg) begin
      status_req <= 1'b0;
      status_at_reg <= '0;
    end else if (status_req && status_ack_at_reg) begin
      status_req <= 1'b0;
      status_at_reg <= status_hold;
    end else if (!status_req && !status_ack_at_reg) begin
      status_req <= 1'b1;
    end
  end

  // Hold status reads after a register reset until a snapshot pulled since has arrived, or until
  // the alive bit has passed its synchronizer and shows the core in reset. The core keeps its
  // figures through a register reset, while status_at_reg restarts from 0.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      alive_settle <= 2'b00;
      status_fresh <= 1'b0;
    end else begin
      alive_settle <= {alive_settle[0], 1'b1};
      if (status_req && status_ack_at_reg) begin
        status_fresh <= 1'b1;
      end else if (alive_settle[1] && !core_alive_at_reg) begin
        status_fresh <= 1'b1;
      end
    end
  end

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_status_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_req),
    .q     (status_req_at_core)
  );

  wrp_sync #(.STAGES(2), .WIDTH(1)) u_status_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (status_ack),
    .q     (status_ack_at_reg)
  );

  // Hold the snapshot from the request until the next one, while the reg side takes it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
      status_hold <= '0;
    end else if (status_req_at_core && !status_ack) begin
      status_ack <= 1'b1;
      status_hold <= status;
    end else if (!status_req_at_core) begin
      status_ack <= 1'b0;
    end
  end

endmodule
