// AXI4 read master for tile and mesh fetches

module wrp_fetch (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Tile requests
  input  logic         treq_valid,
  output logic         treq_ready,
  input  logic [39:0]  treq_addr,
  input  logic [5:0]   treq_slot,
  input  logic         treq_half,
  input  logic [1:0]   treq_color,

  // Mesh requests
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [39:0]  mreq_addr,
  input  logic [1:0]   mreq_basis,
  input  logic         mreq_row,

  // Tile completions
  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic         fill_half,
  output logic [1:0]   fill_color,

  // Mesh beats
  output logic         mbeat_valid,
  input  logic         mbeat_ready,
  output logic [255:0] mbeat_data,
  output logic [1:0]   mbeat_basis,
  output logic         mbeat_row,
  output logic [3:0]   mbeat_index,

  output logic         fab_alive,
  output logic         axi_error,

  // AXI4 read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic         axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Tile cache write port
  output logic [2:0]   cache_we,
  output logic [6:0]   cache_waddr,
  output logic [255:0] cache_wdata
);

  localparam int TILE_RECORDS = 96;
  localparam int RECORD_PTR_W = $clog2(TILE_RECORDS);
  localparam int TILE_CNT_W = $clog2(6 * TILE_RECORDS + 1);
  localparam int MESH_TAGS = 8;
  localparam int TILE_REQ_W = 35 + 6 + 1 + 2;
  localparam int MESH_REQ_W = 35 + 2 + 1;
  localparam int FILL_W = 6 + 1 + 2;
  localparam int META_W = 2 + 1 + 4;

  // Peer views from every crossing
  logic treq_fab_view;
  logic treq_core_view;
  logic fill_fab_view;
  logic fill_core_view;

  // Core side
  logic fab_view;
  logic fab_seen;
  logic fab_seen_last;
  logic request_open;
  logic error_at_core;

  // Fab side request path
  logic                  core_seen;
  logic                  tile_req_valid;
  logic                  tile_req_ready;
  logic [TILE_REQ_W-1:0] tile_req;
  logic                  mesh_req_valid;
  logic                  mesh_req_ready;
  logic [MESH_REQ_W-1:0] mesh_req;
  logic                  mesh_accept;
  logic                  mesh_hold_clk;
  logic                  mesh_send;
  logic                  mesh_send_at_fab;
  logic                  mesh_taken;
  logic                  mesh_taken_at_core;
  logic                  tile_room;
  logic                  mesh_room;
  logic                  tile_wants;
  logic                  mesh_wants;
  logic                  grant_mesh;
  logic                  last_mesh;
  logic                  ar_free;
  logic                  ar_load;
  logic                  ar_clk;
  logic [34:0]           ar_addr;

  // Outstanding tile reads, one record a slot with a mask of its (half, color) units
  logic [TILE_RECORDS-1:0]  record_clk;
  logic [5:0]               record_slot [TILE_RECORDS];
  logic [5:0]               record_mask [TILE_RECORDS];
  logic [RECORD_PTR_W-1:0]  record_head;
  logic [RECORD_PTR_W-1:0]  record_tail;
  logic [RECORD_PTR_W-1:0]  record_last;
  logic [RECORD_PTR_W:0]    record_count;
  logic [5:0]               record_done;
  logic [5:0]               last_slot;
  logic [2:0]               last_unit;
  logic [2:0]               req_unit;
  logic [5:0]               req_bit;
  logic                     record_append;
  logic [RECORD_PTR_W-1:0]  record_target;
  logic                     record_new;
  logic [5:0]               head_left;
  logic [5:0]               head_bit;
  logic [2:0]               head_unit;
  logic                     head_record_end;
  logic [TILE_CNT_W-1:0] tile_outstanding;
  logic [TILE_CNT_W-1:0] tile_outstanding_next;
  logic [TILE_CNT_W-1:0] tile_stale;
  logic [2:0]           mesh_tag [MESH_TAGS];
  logic [2:0]           mesh_head;
  logic [2:0]           mesh_tail;
  logic [3:0]           mesh_outstanding;
  logic [3:0]           mesh_outstanding_next;
  logic [3:0]           mesh_stale;
  logic                 tile_push;
  logic                 tile_pop;
  logic                 mesh_push;
  logic                 mesh_pop;

  // Read beat register
  logic         rready;
  logic         r_accept;
  logic         main_clk;
  logic         main_valid;
  logic [255:0] main_data;
  logic         main_id;
  logic [1:0]   main_resp;
  logic         main_last;
  logic         main_valid_next;
  logic         main_id_next;

  // Beat dispatch
  logic [8:0] head_tile_tag;
  logic [2:0] head_mesh_tag;
  logic       head_tile_live;
  logic       head_mesh_live;
  logic       tile_write;
  logic       tile_take;
  logic       mesh_take;
  logic       head_take;
  logic [3:0] beat_count;
  logic       error_at_fab;

  // Completion path
  logic              fill_push_valid;
  logic              fill_push_ready;
  logic [FILL_W-1:0] fill_word;
  logic              spare_valid;
  logic              spare_valid_next;
  logic              spare_load;
  logic [FILL_W-1:0] spare_word;

  // Mesh beat crossing
  logic              slot_clk;
  logic [255:0]      slot_data;
  logic [META_W-1:0] slot_meta;
  logic              slot_free;
  logic              beat_load;
  logic              beat_send;
  logic              beat_send_at_core;
  logic              beat_taken;
  logic              beat_taken_at_fab;
  logic              beat_flush;
  logic              beat_capture;
  logic              beat_clk;

  // Open the core ports one cycle after the fab side is seen, so that no request lands in
  // the cycle in which the core frees its pending states
  assign fab_view = treq_core_view && fill_core_view;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fab_seen <= 1'b0;
      fab_seen_last <= 1'b0;
    end else begin
      fab_seen <= fab_view;
      fab_seen_last <= fab_seen;
    end
  end

  assign fab_alive = fab_seen;
  assign request_open = fab_seen && fab_seen_last;

  // Tile request crossing
  logic tile_in_ready;

  assign treq_ready = tile_in_ready && request_open;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] unused_offset;
  assign unused_offset = treq_addr[4:0] | mreq_addr[4:0];
  /* verilator lint_on UNUSEDSIGNAL */

  wrp_async_fifo #(.WIDTH(TILE_REQ_W), .DEPTH(8)) u_treq_fifo (
    .wr_clk        (core_clk),
    .wr_rst_n      (core_rst_n),
    .wr_valid      (treq_valid && request_open),
    .wr_ready      (tile_in_ready),
    .wr_data       ({treq_addr[39:5], treq_slot, treq_half, treq_color}),
    .wr_peer_alive (treq_core_view),
    .rd_clk        (fab_clk),
    .rd_rst_n      (fab_rst_n),
    .rd_valid      (tile_req_valid),
    .rd_ready      (tile_req_ready),
    .rd_data       (tile_req),
    .rd_peer_alive (treq_fab_view)
  );

  // Hold one mesh request in a core register and offer it by toggling mesh_send. The
  // address register takes it once the toggle has crossed, and mesh_taken frees it.
  assign mreq_ready = request_open && mesh_send == mesh_taken_at_core;
  assign mesh_accept = mreq_valid && mreq_ready;

  wrp_clock_gate u_mesh_hold_gate (
    .clk     (core_clk),
    .en      (mesh_accept),
    .test_en (scan_en),
    .gclk    (mesh_hold_clk)
  );

  always_ff @(posedge mesh_hold_clk) begin
    mesh_req <= {mreq_addr[39:5], mreq_basis, mreq_row};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fab_view) begin
      mesh_send <= 1'b0;
    end else if (mesh_accept) begin
      mesh_send <= !mesh_send;
    end
  end

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_mesh_send_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (mesh_send),
    .q     (mesh_send_at_fab)
  );

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_mesh_taken_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mesh_taken),
    .q     (mesh_taken_at_core)
  );

  assign mesh_req_valid = core_seen && mesh_send_at_fab != mesh_taken;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !core_seen) begin
      mesh_taken <= 1'b0;
    end else if (mesh_req_ready) begin
      mesh_taken <= !mesh_taken;
    end
  end

  // Take the core as alive only while every crossing sees it
  assign core_seen = treq_fab_view && fill_fab_view;

  // Arbitrate round robin between tile and mesh requests
  assign tile_room = record_count != (RECORD_PTR_W + 1)'(TILE_RECORDS);
  assign mesh_room = mesh_outstanding != 4'(MESH_TAGS);
  assign tile_wants = tile_req_valid && tile_room;
  assign mesh_wants = mesh_req_valid && mesh_room;
  assign grant_mesh = mesh_wants && (!tile_wants || !last_mesh);
  assign ar_free = !axi_arvalid || axi_arready;
  assign ar_load = ar_free && (tile_wants || mesh_wants);
  assign tile_req_ready = ar_load && !grant_mesh;
  assign mesh_req_ready = ar_load && grant_mesh;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      axi_arvalid <= 1'b0;
      last_mesh <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      last_mesh <= grant_mesh;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  wrp_clock_gate u_ar_gate (
    .clk     (fab_clk),
    .en      (ar_load),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_arid <= grant_mesh;
    ar_addr <= grant_mesh ? mesh_req[MESH_REQ_W-1 -: 35] : tile_req[TILE_REQ_W-1 -: 35];
  end

  assign axi_araddr = {ar_addr, 5'd0};
  assign axi_arlen = axi_arid ? 8'd11 : 8'd0;

  // Queue each read's tag at address load. Reads return in order per ID, so the reads
  // issued before the core was seen in reset always form the head of their queue, and
  // a count of them marks every one stale.
  assign tile_push = tile_req_ready;
  assign mesh_push = mesh_req_ready;
  assign tile_outstanding_next = tile_outstanding + TILE_CNT_W'(tile_push) - TILE_CNT_W'(tile_pop);
  assign mesh_outstanding_next = mesh_outstanding + 4'(mesh_push) - 4'(mesh_pop);

  // Add a read to the newest record when it is for the same slot and a later unit, as the
  // units of one tile record arrive in order. The head record is never extended, so its
  // mask holds still while its beats return.
  assign req_unit = tile_req[2] ? 3'(tile_req[1:0]) + 3'd3 : 3'(tile_req[1:0]);
  assign req_bit = 6'(1) << req_unit;
  assign record_last = record_tail == '0 ? RECORD_PTR_W'(TILE_RECORDS - 1) : record_tail - 1'b1;
  assign record_append = record_count > (RECORD_PTR_W + 1)'(1) && last_slot == tile_req[8:3] && req_unit > last_unit;
  assign record_target = record_append ? record_last : record_tail;
  assign record_new = tile_push && !record_append;

  always_ff @(posedge fab_clk) begin
    if (tile_push) begin
      last_slot <= tile_req[8:3];
      last_unit <= req_unit;
    end
  end

  for (genvar i = 0; i < TILE_RECORDS; i++) begin : g_record
    wrp_clock_gate u_record_gate (
      .clk     (fab_clk),
      .en      (tile_push && record_target == RECORD_PTR_W'(i)),
      .test_en (scan_en),
      .gclk    (record_clk[i])
    );

    logic [5:0] slot;
    logic [5:0] mask;

    always_ff @(posedge record_clk[i]) begin
      slot <= tile_req[8:3];
      mask <= req_bit | (mask & {6{record_append}});
    end

    assign record_slot[i] = slot;
    assign record_mask[i] = mask;
  end

  // Take the head record's units lowest first
  assign head_left = record_mask[record_head] & ~record_done;
  assign head_bit = head_left & ~(head_left - 1'b1);
  assign head_record_end = (head_left & ~head_bit) == 6'd0;

  always_comb begin
    head_unit = '0;
    for (int u = 0; u < 6; u++) begin
      if (head_bit[u]) begin
        head_unit = 3'(u);
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (mesh_push) begin
      mesh_tag[mesh_tail] <= mesh_req[2:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      record_done <= '0;
      tile_outstanding <= '0;
      tile_stale <= '0;
      mesh_head <= '0;
      mesh_tail <= '0;
      mesh_outstanding <= '0;
      mesh_stale <= '0;
    end else begin
      if (record_new) begin
        record_tail <= record_tail == RECORD_PTR_W'(TILE_RECORDS - 1) ? '0 : record_tail + 1'b1;
      end
      if (tile_pop && head_record_end) begin
        record_head <= record_head == RECORD_PTR_W'(TILE_RECORDS - 1) ? '0 : record_head + 1'b1;
        record_done <= '0;
      end else if (tile_pop) begin
        record_done <= record_done | head_bit;
      end
      record_count <= record_count + (RECORD_PTR_W + 1)'(record_new) - (RECORD_PTR_W + 1)'(tile_pop && head_record_end);
      tile_outstanding <= tile_outstanding_next;
      if (!core_seen) begin
        tile_stale <= tile_outstanding_next;
      end else if (tile_pop && tile_stale != '0) begin
        tile_stale <= tile_stale - 1'b1;
      end
      if (mesh_push) begin
        mesh_tail <= mesh_tail + 3'd1;
      end
      if (mesh_pop) begin
        mesh_head <= mesh_head + 3'd1;
      end
      mesh_outstanding <= mesh_outstanding_next;
      if (!core_seen) begin
        mesh_stale <= mesh_outstanding_next;
      end else if (mesh_pop && mesh_stale != 4'd0) begin
        mesh_stale <= mesh_stale - 4'd1;
      end
    end
  end

  // Hold one beat. rready comes from a register, so it rises only when the beat that may
  // arrive next is sure to move on in its first cycle: an empty register, a tile beat
  // while the completion spare is free, or a mesh beat while the crossing slot is free.
  assign r_accept = axi_rvalid && rready;
  assign main_valid_next = r_accept || (main_valid && !head_take);
  assign main_id_next = r_accept ? axi_rid : main_id;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      main_valid <= 1'b0;
      rready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      rready <= !main_valid_next || (main_id_next ? slot_free && !beat_load : !spare_valid_next);
    end
  end

  wrp_clock_gate u_main_gate (
    .clk     (fab_clk),
    .en      (r_accept),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= axi_rdata;
    main_id <= axi_rid;
    main_resp <= axi_rresp;
    main_last <= axi_rlast;
  end

  assign axi_rready = rready;

  // Dispatch the head beat by its read ID, and drop it once the core is seen in reset
  assign head_tile_tag = {record_slot[record_head], head_unit > 3'd2, head_unit > 3'd2 ? 2'(head_unit - 3'd3) : 2'(head_unit)};
  assign head_mesh_tag = mesh_tag[mesh_head];
  assign head_tile_live = core_seen && tile_outstanding != '0 && tile_stale == '0;
  assign head_mesh_live = core_seen && mesh_outstanding != 4'd0 && mesh_stale == 4'd0;

  assign tile_write = main_valid && !main_id && head_tile_live && (!spare_valid || fill_push_ready);
  assign tile_take = main_valid && !main_id && (!head_tile_live || tile_write);
  assign mesh_take = main_valid && main_id && (!head_mesh_live || beat_load);
  assign head_take = tile_take || mesh_take;
  assign tile_pop = tile_take && tile_outstanding != '0;
  assign mesh_pop = mesh_take && main_last && mesh_outstanding != 4'd0;

  // Write the cache in the cycle the completion enters its crossing, or the spare
  // when the crossing is full
  assign cache_we = tile_write ? 3'(1 << head_tile_tag[1:0]) : 3'd0;
  assign cache_waddr = head_tile_tag[8:2];
  assign cache_wdata = main_data;

  assign fill_push_valid = spare_valid || tile_write;
  assign fill_word = spare_valid ? spare_word : head_tile_tag;
  assign spare_load = tile_write && (spare_valid || !fill_push_ready);
  assign spare_valid_next = core_seen && (spare_load || (spare_valid && !fill_push_ready));

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (spare_load) begin
      spare_word <= head_tile_tag;
    end
  end

  // Number the beats of each mesh burst
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      beat_count <= '0;
    end else if (mesh_take) begin
      beat_count <= main_last ? 4'd0 : beat_count + 4'd1;
    end
  end

  // Hold a read error until the core is seen in reset
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      error_at_fab <= 1'b0;
    end else begin
      error_at_fab <= core_seen && (error_at_fab || (head_take && main_resp != 2'b00 &&
                      (main_id ? head_mesh_live : head_tile_live)));
    end
  end

  // Completion crossing
  wrp_async_fifo #(.WIDTH(FILL_W), .DEPTH(8)) u_fill_fifo (
    .wr_clk        (fab_clk),
    .wr_rst_n      (fab_rst_n),
    .wr_valid      (fill_push_valid),
    .wr_ready      (fill_push_ready),
    .wr_data       (fill_word),
    .wr_peer_alive (fill_fab_view),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_valid      (fill_valid),
    .rd_ready      (1'b1),
    .rd_data       ({fill_slot, fill_half, fill_color}),
    .rd_peer_alive (fill_core_view)
  );

  // Move a live mesh beat into the crossing slot and offer it to the core by toggling
  // beat_send. The slot is free again once beat_taken has come back. The toggles take one
  // stage more than the alive bits, so either side sees a reset of the other first.
  assign slot_free = beat_send == beat_taken_at_fab;
  assign beat_load = main_valid && main_id && head_mesh_live && slot_free;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !core_seen) begin
      beat_send <= 1'b0;
    end else if (beat_load) begin
      beat_send <= !beat_send;
    end
  end

  wrp_clock_gate u_slot_gate (
    .clk     (fab_clk),
    .en      (beat_load),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= main_data;
    slot_meta <= {head_mesh_tag, beat_count};
  end

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_send_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (beat_send),
    .q     (beat_send_at_core)
  );

  wrp_sync #(.STAGES(3), .WIDTH(1)) u_taken_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (beat_taken),
    .q     (beat_taken_at_fab)
  );

  // Capture the offered beat into the output register once its toggle has crossed
  assign beat_flush = !core_rst_n || !fab_view;
  assign beat_capture = !beat_flush && beat_send_at_core != beat_taken && (!mbeat_valid || mbeat_ready);

  always_ff @(posedge core_clk) begin
    if (beat_flush) begin
      beat_taken <= 1'b0;
      mbeat_valid <= 1'b0;
    end else if (beat_capture) begin
      beat_taken <= !beat_taken;
      mbeat_valid <= 1'b1;
    end else if (mbeat_ready) begin
      mbeat_valid <= 1'b0;
    end
  end

  wrp_clock_gate u_beat_gate (
    .clk     (core_clk),
    .en      (beat_capture),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    mbeat_data <= slot_data;
    {mbeat_basis, mbeat_row, mbeat_index} <= slot_meta;
  end

  // Error flag crossing
  wrp_sync #(.STAGES(2), .WIDTH(1)) u_error_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (error_at_fab),
    .q     (error_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_error <= 1'b0;
    end else if (error_at_core) begin
      axi_error <= 1'b1;
    end
  end

endmodule
