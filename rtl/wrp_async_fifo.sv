// Dual-clock FIFO with Gray pointers

module wrp_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_peer_alive,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_peer_alive
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  // Pointers take one stage more than the alive bits. A reset of one side moves its
  // pointer and drops its alive bit on the same edge, so the other side always sees
  // the alive bit fall no later than the pointer jump and never reads a stale word.
  localparam int PTR_STAGES = 3;
  localparam int ALIVE_STAGES = 2;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // Write side
  logic             wr_alive;
  logic             wr_flush;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic             wr_full;
  logic             wr_push;

  // Read side
  logic             rd_alive;
  logic             rd_flush;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic             rd_empty;
  logic             rd_load;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  // Mark each side alive one cycle after its reset
  always_ff @(posedge wr_clk) begin
    wr_alive <= wr_rst_n;
  end

  always_ff @(posedge rd_clk) begin
    rd_alive <= rd_rst_n;
  end

  // Cross the alive bits
  wrp_sync #(.STAGES(ALIVE_STAGES), .WIDTH(1)) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (wr_peer_alive)
  );

  wrp_sync #(.STAGES(ALIVE_STAGES), .WIDTH(1)) u_wr_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive),
    .q     (rd_peer_alive)
  );

  // Cross the Gray pointers
  wrp_sync #(.STAGES(PTR_STAGES), .WIDTH(PTR_W)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  wrp_sync #(.STAGES(PTR_STAGES), .WIDTH(PTR_W)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // Hold each side flushed while it does not see the other side alive
  assign wr_flush = !wr_rst_n || !wr_peer_alive;
  assign rd_flush = !rd_rst_n || !rd_peer_alive;

  // Write pointer and storage
  assign wr_full = wr_gray == {~rd_gray_at_wr[PTR_W-1:PTR_W-2], rd_gray_at_wr[PTR_W-3:0]};
  assign wr_ready = wr_rst_n && wr_alive && wr_peer_alive && !wr_full;
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // Read pointer and output register
  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_load = !rd_flush && !rd_empty && (!out_valid || rd_ready);
  assign rd_bin_next = rd_bin + PTR_W'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      out_valid <= 1'b0;
    end else if (rd_load) begin
      out_valid <= 1'b1;
    end else if (rd_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Take the word only once its pointer has crossed, so it has been stable for at least two cycles
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      out_data <= memory[rd_bin[ADDR_W-1:0]];
    end
  end

  assign rd_valid = out_valid;
  assign rd_data = out_data;

endmodule
