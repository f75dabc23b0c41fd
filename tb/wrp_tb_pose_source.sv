// Pose and pupil stream source

`timescale 1ns/1ps

module wrp_tb_pose_source (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data
);
  import wrp_tb_pkg::*;

  // Time of the fall of each reset while it is low; a reset that falls at a clock edge may be seen at that
  // edge before its fall is recorded, so a released reset keeps a time past any edge
  realtime fab_fall = 1.0e15;
  realtime core_fall = 1.0e15;

  always @(negedge fab_rst_n) fab_fall = $realtime;
  always @(posedge fab_rst_n) fab_fall = 1.0e15;
  always @(negedge core_rst_n) core_fall = $realtime;
  always @(posedge core_rst_n) core_fall = 1.0e15;

  initial begin
    pose_valid = 0;
    pose_data = '0;
  end

  // Offer queued samples; valid and data hold until ready. Outside scan mode, pose_ready must be low from
  // the first edge after either reset falls.
  always @(posedge fab_clk) begin
    if (pose_ready && !scan_mode && ($realtime > fab_fall || $realtime > core_fall))
      fail("pose_ready high while the logic behind it is in reset");

    if (pose_valid && pose_ready) begin
      pose_accepted++;
      pose_accept_cycle = cycle;
      void'(pose_queue.pop_front());
    end
    if (pose_queue.size() > 0) begin
      pose_valid <= 1;
      pose_data <= pose_queue[0];
    end else begin
      pose_valid <= 0;
    end
  end

endmodule
