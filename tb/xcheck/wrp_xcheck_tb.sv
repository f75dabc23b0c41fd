// Four-state reset testbench

`timescale 1ps / 1ps

module wrp_xcheck_tb;

  localparam longint CORE_HALF = 421;
  localparam longint FAB_HALF = 625;
  localparam longint REG_HALF = 2500;
  localparam longint SCAN_HALF = 5000;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  wire  [15:0]  scan_out;
  wire          axi_arvalid;
  wire          axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_rready;
  wire          pose_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          lnk_clk0;
  wire          lnk_clk1;
  wire          lnk_clk2;
  wire  [5:0]   lnk_d0;
  wire  [5:0]   lnk_d1;
  wire  [5:0]   lnk_d2;

  longint       reset_ns;
  longint       cycles;
  longint       settle;
  longint       release_time;

  // Hold every input idle: no AXI handshake, no pose sample, no register request, functional mode
  wrp dut (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .fab_rst_n   (fab_rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rid     (1'b0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (128'd0),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_wr      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .lnk_clk0    (lnk_clk0),
    .lnk_clk1    (lnk_clk1),
    .lnk_clk2    (lnk_clk2),
    .lnk_d0      (lnk_d0),
    .lnk_d1      (lnk_d1),
    .lnk_d2      (lnk_d2)
  );

  // Control outputs
  wrp_xcheck_probe #(.NAME("axi_arvalid")) u_axi_arvalid (.value(axi_arvalid));
  wrp_xcheck_probe #(.NAME("axi_rready")) u_axi_rready (.value(axi_rready));
  wrp_xcheck_probe #(.NAME("pose_ready")) u_pose_ready (.value(pose_ready));
  wrp_xcheck_probe #(.NAME("reg_ack")) u_reg_ack (.value(reg_ack));
  wrp_xcheck_probe #(.NAME("lnk_clk0")) u_lnk_clk0 (.value(lnk_clk0));
  wrp_xcheck_probe #(.NAME("lnk_clk1")) u_lnk_clk1 (.value(lnk_clk1));
  wrp_xcheck_probe #(.NAME("lnk_clk2")) u_lnk_clk2 (.value(lnk_clk2));

  // Parity and sync wires of each lane; they carry color bits 5:4 while the lane clock is low
  wrp_xcheck_probe #(.NAME("lnk_d0[5:4]"), .WIDTH(2)) u_lnk_sync0 (.value(lnk_d0[5:4]));
  wrp_xcheck_probe #(.NAME("lnk_d1[5:4]"), .WIDTH(2)) u_lnk_sync1 (.value(lnk_d1[5:4]));
  wrp_xcheck_probe #(.NAME("lnk_d2[5:4]"), .WIDTH(2)) u_lnk_sync2 (.value(lnk_d2[5:4]));

  // Data outputs, qualified by a valid or by de
  wrp_xcheck_probe #(.NAME("axi_arid"), .KIND("data")) u_axi_arid (.value(axi_arid));
  wrp_xcheck_probe #(.NAME("axi_araddr"), .KIND("data"), .WIDTH(40)) u_axi_araddr (.value(axi_araddr));
  wrp_xcheck_probe #(.NAME("axi_arlen"), .KIND("data"), .WIDTH(8)) u_axi_arlen (.value(axi_arlen));
  wrp_xcheck_probe #(.NAME("reg_rdata"), .KIND("data"), .WIDTH(32)) u_reg_rdata (.value(reg_rdata));
  wrp_xcheck_probe #(.NAME("lnk_d0[3:0]"), .KIND("data"), .WIDTH(4)) u_lnk_color0 (.value(lnk_d0[3:0]));
  wrp_xcheck_probe #(.NAME("lnk_d1[3:0]"), .KIND("data"), .WIDTH(4)) u_lnk_color1 (.value(lnk_d1[3:0]));
  wrp_xcheck_probe #(.NAME("lnk_d2[3:0]"), .KIND("data"), .WIDTH(4)) u_lnk_color2 (.value(lnk_d2[3:0]));
  wrp_xcheck_probe #(.NAME("scan_out"), .KIND("data"), .WIDTH(16)) u_scan_out (.value(scan_out));

  // Clocks at their rates; scan_clk runs too and must stay deselected
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 100;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500;
    if (!$value$plusargs("settle=%d", settle)) settle = 0;

    // Assert the three resets together from time 0, or never for the bad run
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      $display("  resets never asserted");
    end
    release_time = reset_ns * 1000;
    #(release_time);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("RELEASE %0d", release_time);
    $display("CHECK_START %0d", release_time + settle * 2 * CORE_HALF);

    // Run with the inputs idle
    for (longint cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 0) begin
        $display("  %0d core cycles after reset", cycle);
        $fflush();
      end
    end
    #(CORE_HALF);
    $display("END %0d", $time);
    $finish;
  end

endmodule
