// Output FIFO

module wrp_ofifo
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        back_en,
  input  logic        in_valid,
  input  pixel_meta_t in_meta,
  input  logic [29:0] in_pixel,
  input  logic        abandon_valid,
  input  logic [1:0]  abandon_band,
  input  logic        bp_off,
  output logic        almost_full,

  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,

  output logic        wrote_first,
  output logic        wrote_last,
  output logic [1:0]  wrote_band
);

  localparam int WORDS = 256;

  // Leave room for 16 words (32 pixels): the whole pipeline from C0 to C13, the replay queue and the two cycles
  // of the registered stall.
  localparam int THRESHOLD = WORDS - 16;

  logic stage_clk;

  wrp_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (back_en),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // C12: pair pixels
  logic pack_valid;
  logic [29:0] pack_pixel;
  logic [1:0] pack_band;
  logic pack_first;
  logic kill_in;
  logic kill_pack;
  logic take;
  logic pair;
  logic single;
  logic hold_first;

  assign kill_in = abandon_valid && in_meta.band == abandon_band;
  assign kill_pack = abandon_valid && pack_band == abandon_band;
  assign take = back_en && in_valid && !kill_in;
  assign pair = take && pack_valid && !kill_pack && !in_meta.first_in_band && pack_band == in_meta.band;
  assign single = take && !pair && in_meta.last_in_band;
  assign hold_first = take && !pair && !in_meta.last_in_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (take) begin
      pack_valid <= hold_first;
    end else begin
      pack_valid <= pack_valid && !kill_pack;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (hold_first) begin
      pack_pixel <= in_pixel;
      pack_band <= in_meta.band;
      pack_first <= in_meta.first_in_band;
    end
  end

  // C13: write flops
  logic word_valid;
  logic [63:0] word_data;
  logic word_last;
  logic [1:0] word_band;
  logic kill_word;
  logic word_first;

  assign kill_word = abandon_valid && word_band == abandon_band;
  assign word_first = word_data[60];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (back_en) begin
      word_valid <= pair || single;
    end else begin
      word_valid <= word_valid && !kill_word;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (pair) begin
      word_data <= {1'b0, pack_band, pack_first, in_pixel, pack_pixel};
    end else begin
      word_data <= {1'b0, in_meta.band, in_meta.first_in_band, 30'd0, in_pixel};
    end
    word_last <= in_meta.last_in_band;
    word_band <= in_meta.band;
  end

  // Occupancy
  logic write;
  logic write_mem;
  logic fetch;
  logic pop;
  logic stored_any;
  logic [8:0] used;
  logic [8:0] used_up;
  logic [8:0] used_down;
  logic full_after_write;
  logic full_after_hold;
  logic full_after_pop;
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic head_bank;

  assign write = word_valid && back_en && !kill_word;
  assign write_mem = write && used != 9'(WORDS);
  assign pop = rd_valid && rd_pop;

  // Find the words left in the macros, which are the occupancy less the head word while it is shown
  assign stored_any = used != {8'd0, rd_valid};
  assign fetch = stored_any && (!rd_valid || rd_pop);

  // Prepare every next count and flag from registered state, because the pop arrives late from the link
  assign used_up = used + 9'd1;
  assign used_down = used - 9'd1;
  assign full_after_write = used >= 9'(THRESHOLD - 1);
  assign full_after_hold = used >= 9'(THRESHOLD);
  assign full_after_pop = used >= 9'(THRESHOLD + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      rd_valid <= 1'b0;
      head_bank <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      if (write_mem && !pop) begin
        used <= used_up;
      end else if (pop && !write_mem) begin
        used <= used_down;
      end
      if (pop) begin
        almost_full <= !bp_off && (write_mem ? full_after_hold : full_after_pop);
      end else begin
        almost_full <= !bp_off && (write_mem ? full_after_write : full_after_hold);
      end
      if (write_mem) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 8'd1;
        head_bank <= read_ptr[0];
        rd_valid <= 1'b1;
      end else if (pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // Band progress
  assign wrote_first = write && word_first;
  assign wrote_last = write && word_last;
  assign wrote_band = word_band;

  // FIFO macros, word address bit 0 selects the bank
  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    wrp_sram_1r1w u_bank (
      .wclk      (clk),
      .wen_in    (write_mem && write_ptr[0] == 1'(b)),
      .waddr_in  (write_ptr[7:1]),
      .wdata_in  (word_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (fetch && read_ptr[0] == 1'(b)),
      .raddr_in  (read_ptr[7:1]),
      .rdata_out (bank_data[b])
    );
  end

  assign rd_data = bank_data[head_bank];

endmodule
