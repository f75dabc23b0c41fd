// Pose and pupil stream source

`timescale 1ns/1ps

module wrp_tb_pose_source (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data
);
  import wrp_tb_pkg::*;

  int fab_reset_edges = 0;
  int core_reset_edges = 0;

  initial begin
    pose_valid = 0;
    pose_data = '0;
  end

  // Offer queued samples; valid and data hold until ready
  always @(posedge fab_clk) begin
    fab_reset_edges = fab_rst_n ? 0 : fab_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (pose_ready && (fab_reset_edges > 2 || core_reset_edges > 8))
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
