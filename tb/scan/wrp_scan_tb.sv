// Scan shift flush testbench

`timescale 1ns / 1ps

module wrp_scan_tb;

  localparam int MAX_CYCLES = 16384;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  logic [15:0]  pattern [MAX_CYCLES];
  int           cycles;
  int           trace;

  wrp dut (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .fab_rst_n   (fab_rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  // Keep the functional clocks running, so the root multiplexers must hold them off. They run at an
  // edge every few dozen shift cycles, because Icarus passes each of their edges on to every register
  // behind the multiplexer although its output does not move, and at full rate they took most of the run.
  always #163.1 core_clk = ~core_clk;
  always #179.3 fab_clk = ~fab_clk;
  always #197.7 reg_clk = ~reg_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "give +cycles=N, at most %0d", MAX_CYCLES);
    end
    $readmemb("pattern.mem", pattern, 0, cycles - 1);
    trace = $fopen("scan_out.trace", "w");

    // Enter scan mode while every reset is asserted, and release them after the minimum length.
    // In scan mode scan_clk clocks every domain, so it is the clock that runs through the reset.
    #1;
    scan_mode = 1'b1;
    #119;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;

    // Shift: sample the outputs, then drive the next inputs, at each falling scan_clk edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 256 == 0) begin
        $display("  shift cycle %0d of %0d at %0t", cycle, cycles, $time);
        $fflush();
      end
    end
    @(negedge scan_clk);
    $fwrite(trace, "%b\n", scan_out);
    $fclose(trace);
    $display("  shift done at %0t", $time);
    $finish;
  end

endmodule
