// Tag table, tag compare and walker search port

module wrp_sched_tags
  import wrp_pkg::*;
#(
  parameter int TAG_ENTRIES = 64,
  parameter int SPAN_INDEX_W = 13
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                stop,

  // C4 compare, keys indexed [color][parity]
  input  logic                                compare_load,
  input  logic [2:0][1:0][TILE_W-1:0]         compare_tile_x,
  input  logic [2:0][1:0][TILE_W-1:0]         compare_tile_y,
  input  logic [2:0][1:0]                     compare_half,

  // C5 hit encode, ports indexed color*4 + py*2 + px
  output logic [11:0]                         port_hit,
  output logic [11:0][SLOT_W-1:0]             port_slot,

  // C5 miss check
  input  logic                                check_valid,
  input  logic [BAND_TAG_W-1:0]               check_band,
  input  logic [2:0][1:0][TILE_W-1:0]         check_tile_x,
  input  logic [2:0][1:0][TILE_W-1:0]         check_tile_y,
  input  logic [2:0][1:0]                     check_half,

  // walker search port
  input  logic                                lookup_valid,
  output logic                                lookup_ready,
  input  logic [TILE_W-1:0]                   lookup_tile_x,
  input  logic [TILE_W-1:0]                   lookup_tile_y,
  input  logic [5:0]                          lookup_need,
  input  logic [BAND_TAG_W-1:0]               lookup_band,
  input  logic [SPAN_INDEX_W-1:0]             lookup_span,
  input  logic                                lookup_span_last,
  input  logic                                lookup_band_last,
  input  logic                                walk_begin,
  input  logic [BAND_TAG_W-1:0]               walk_begin_band,

  // walker progress for the compare
  output logic [BAND_TAG_W-1:0]               cover_band,
  output logic [SPAN_INDEX_W-1:0]             cover_count,
  output logic [3:0]                          cover_complete,
  output logic                                first_ready,
  output logic [BAND_TAG_W-1:0]               first_band,

  // fetch requests
  input  logic                                request_room,
  output logic                                request_push,
  output logic [SLOT_W-1:0]                   request_slot,
  output logic [TILE_W-1:0]                   request_tile_x,
  output logic [TILE_W-1:0]                   request_tile_y,
  output logic [5:0]                          request_mask,
  output logic                                band_walked,
  output logic [BAND_TAG_W-1:0]               walked_band,

  // fills
  input  logic                                fill_valid,
  input  logic [SLOT_W-1:0]                   fill_slot,
  input  logic                                fill_half,
  input  logic [1:0]                          fill_color,
  input  logic                                fab_alive,

  // release
  input  logic                                back_en,
  input  logic                                c7_valid,
  input  pixel_meta_t                         c7_meta,
  input  logic                                abandon_valid,
  input  logic [BAND_TAG_W-1:0]               abandon_band,

  output logic                                any_requested
);

  localparam int GROUPS = (TAG_ENTRIES + 7) / 8;
  localparam int INDEX_W = $clog2(TAG_ENTRIES);
  localparam int READ_COUNT_W = $clog2(6 * TAG_ENTRIES + 1);

  // A walker lookup waiting for L2
  typedef struct packed {
    logic [TILE_W-1:0]       tile_x;
    logic [TILE_W-1:0]       tile_y;
    logic [5:0]              need;
    logic [BAND_TAG_W-1:0]   band;
    logic [SPAN_INDEX_W-1:0] span;
    logic                    span_last;
    logic                    band_last;
    logic                    repeat_tile;
  } search_t;

  // Entry state, free-running clock
  logic [TAG_ENTRIES-1:0]            used_q;
  logic [TAG_ENTRIES-1:0]            dead_q;
  logic [TAG_ENTRIES-1:0][5:0]       requested_q;
  logic [TAG_ENTRIES-1:0][5:0]       filled_q;

  // Entry data, one clock gate per entry
  logic [TAG_ENTRIES-1:0][TILE_W-1:0]       tile_x_q;
  logic [TAG_ENTRIES-1:0][TILE_W-1:0]       tile_y_q;
  logic [TAG_ENTRIES-1:0][BAND_TAG_W-1:0]   last_band_q;
  logic [TAG_ENTRIES-1:0][SPAN_INDEX_W-1:0] last_span_q;

  logic [11:0][TAG_ENTRIES-1:0] match_d;
  logic [11:0][TAG_ENTRIES-1:0] match_q;
  logic                         match_clk;

  logic                         fab_alive_q;
  logic                         fab_rise;
  logic                         fab_ok;

  search_t [1:0]                search_q;
  logic [1:0]                   search_valid_q;
  logic                         search_head_q;
  logic [1:0]                   search_count_q;
  logic                         search_push;
  logic                         search_pop;
  logic [TILE_W-1:0]            pushed_tile_x_q;
  logic [TILE_W-1:0]            pushed_tile_y_q;
  search_t                      search_head;
  logic                         l2_ready;

  logic                         l2_valid_q;
  logic [TILE_W-1:0]            l2_tile_x_q;
  logic [TILE_W-1:0]            l2_tile_y_q;
  logic [5:0]                   l2_need_q;
  logic [BAND_TAG_W-1:0]        l2_band_q;
  logic [SPAN_INDEX_W-1:0]      l2_span_q;
  logic                         l2_span_last_q;
  logic                         l2_band_last_q;
  logic [TAG_ENTRIES-1:0]       l2_match_q;
  logic                         l2_clk;
  logic                         l2_load;
  logic [TAG_ENTRIES-1:0]       l1_match;

  logic [TAG_ENTRIES-1:0]       l2_hit_vector;
  logic                         l2_hit;
  logic [TAG_ENTRIES-1:0]       free_vector;
  logic [TAG_ENTRIES-1:0]       free_others;
  logic                         any_free_q;
  logic [TAG_ENTRIES-1:0]       alloc_vector_q;
  logic                         alloc_taken;
  logic [TAG_ENTRIES-1:0]       l2_target;
  logic [5:0]                   l2_absent;
  logic [5:0]                   l2_request;
  logic                         l2_kill;
  logic                         l2_commit;
  logic                         l2_uses_entry;
  logic [TAG_ENTRIES-1:0]       l2_write;

  logic                         c7_loaded_q;
  logic                         c7_new;
  logic [SPAN_INDEX_W-1:0]      c7_count_q;
  logic [SPAN_INDEX_W-1:0]      c7_span;
  logic                         retire_valid_q;
  logic [BAND_TAG_W-1:0]        retire_band_q;
  logic [SPAN_INDEX_W-1:0]      retire_span_q;

  logic [TAG_ENTRIES-1:0]       release_mark;
  logic [TAG_ENTRIES-1:0]       free_now;
  logic [3:0]                   doomed_q;
  logic                         first_done_q;
  logic                         first_spans_end;
  logic [READ_COUNT_W-1:0]      reads_out_q;
  logic [READ_COUNT_W-1:0]      reads_out_next;
  logic [READ_COUNT_W-1:0]      first_wait_q;
  logic                         first_load_q;
  logic [READ_COUNT_W-1:0]      first_wait;
  logic [2:0]                   push_reads;
  logic [2:0]                   fill_unit;

  // Lowest set bit, by groups of eight to keep the priority chain short
  function automatic logic [TAG_ENTRIES-1:0] lowest_one(input logic [TAG_ENTRIES-1:0] vector);
    logic [GROUPS-1:0]      group_any;
    logic [GROUPS-1:0]      group_first;
    logic                   seen;
    logic [TAG_ENTRIES-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = 1'b0;
      for (int i = 8 * g; i < 8 * g + 8 && i < TAG_ENTRIES; i++) begin
        group_any[g] = group_any[g] | vector[i];
      end
    end
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~seen;
      seen = seen | group_any[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int i = 8 * g; i < 8 * g + 8 && i < TAG_ENTRIES; i++) begin
        result[i] = vector[i] & ~seen & group_first[g];
        seen = seen | vector[i];
      end
    end
    return result;
  endfunction

  // One-hot to slot number
  function automatic logic [SLOT_W-1:0] encode(input logic [TAG_ENTRIES-1:0] vector);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      slot = slot | ({SLOT_W{vector[e]}} & SLOT_W'(e));
    end
    return slot;
  endfunction

  // Fab side liveness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_alive_q <= 1'b0;
    end else begin
      fab_alive_q <= fab_alive;
    end
  end

  assign fab_rise = fab_alive & ~fab_alive_q;
  assign fab_ok = fab_alive & fab_alive_q;

  // Compare the twelve bank keys
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int py = 0; py < 2; py++) begin
        for (int px = 0; px < 2; px++) begin
          for (int e = 0; e < TAG_ENTRIES; e++) begin
            match_d[c * 4 + py * 2 + px][e] = used_q[e]
                                            & (tile_x_q[e] == compare_tile_x[c][px])
                                            & (tile_y_q[e] == compare_tile_y[c][py])
                                            & filled_q[e][3 * compare_half[c][py] + c];
          end
        end
      end
    end
  end

  wrp_clock_gate u_match_gate (
    .clk     (clk),
    .en      (compare_load),
    .test_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_q <= match_d;
  end

  // Encode hits at C5
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      port_hit[p] = |match_q[p];
      port_slot[p] = encode(match_q[p]);
    end
  end

  // Whether any entry of the tile waits on or holds this half and color
  function automatic logic on_request(input logic [TILE_W-1:0] tile_x,
                                      input logic [TILE_W-1:0] tile_y,
                                      input logic [2:0] unit);
    logic found;
    found = 1'b0;
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      if (used_q[e] && tile_x_q[e] == tile_x && tile_y_q[e] == tile_y && (requested_q[e][unit] || filled_q[e][unit])) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Judge the checks only after a reset has acted. The flags are two-state, so simulation starts them
  // at 0 from any start state, and they drive nothing but the checks. The match vectors have no
  // reset, so they are judged only once a compare after the reset has loaded them.
  bit reset_seen;
  bit match_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      match_loaded <= 1'b0;
    end else if (compare_load) begin
      match_loaded <= 1'b1;
    end
  end

  // Check at each edge that no key matches two entries and that every miss of a walked pixel waits on a requested half
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (match_loaded) begin
        for (int p = 0; p < 12; p++) begin
          assert ((match_q[p] & (match_q[p] - 1'b1)) == '0);
        end
      end
      if (check_valid && !doomed_q[check_band]) begin
        for (int c = 0; c < 3; c++) begin
          for (int py = 0; py < 2; py++) begin
            for (int px = 0; px < 2; px++) begin
              assert (port_hit[c * 4 + py * 2 + px] || on_request(check_tile_x[c][px], check_tile_y[c][py], 3'(3 * check_half[c][py] + c)));
            end
          end
        end
      end
    end
  end

  // Queue two lookups, so the walker sees a registered ready and not the L2 decision
  assign lookup_ready = search_count_q != 2'd2;
  assign search_push = lookup_valid & lookup_ready & ~stop;
  assign l2_ready = ~l2_valid_q | l2_commit;
  assign search_pop = (search_count_q != 2'd0) & l2_ready & ~stop;
  assign search_head = search_q[search_head_q];

  always_ff @(posedge clk) begin
    if (!rst_n || clear || stop) begin
      search_head_q <= 1'b0;
      search_count_q <= '0;
      search_valid_q <= '0;
    end else begin
      if (search_pop) begin
        search_head_q <= ~search_head_q;
      end
      search_count_q <= search_count_q + 2'(search_push) - 2'(search_pop);
      for (int i = 0; i < 2; i++) begin
        if (search_push && (search_head_q ^ search_count_q[0]) == i[0]) begin
          search_valid_q[i] <= ~(abandon_valid & (lookup_band == abandon_band));
        end else if (abandon_valid && search_q[i].band == abandon_band) begin
          search_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Keep the tile of the last lookup queued. A lookup leaves the queue only while L2 is empty or commits,
  // so when L2 commits it holds the lookup queued just before the head, and the repeat flag of the head
  // stands for the tile compare against L2.
  always_ff @(posedge clk) begin
    if (search_push) begin
      pushed_tile_x_q <= lookup_tile_x;
      pushed_tile_y_q <= lookup_tile_y;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_search
    logic    search_clk;
    search_t search;

    wrp_clock_gate u_search_gate (
      .clk     (clk),
      .en      (search_push & ((search_head_q ^ search_count_q[0]) == i[0])),
      .test_en (scan_en),
      .gclk    (search_clk)
    );

    always_ff @(posedge search_clk) begin
      search.tile_x <= lookup_tile_x;
      search.tile_y <= lookup_tile_y;
      search.need <= lookup_need;
      search.band <= lookup_band;
      search.span <= lookup_span;
      search.span_last <= lookup_span_last;
      search.band_last <= lookup_band_last;
      search.repeat_tile <= (lookup_tile_x == pushed_tile_x_q) & (lookup_tile_y == pushed_tile_y_q);
    end

    assign search_q[i] = search;
  end

  // Search the table for the tile at the queue head
  always_comb begin
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      l1_match[e] = used_q[e] & (tile_x_q[e] == search_head.tile_x) & (tile_y_q[e] == search_head.tile_y);
    end
  end

  // Decide hit or allocation at L2
  assign l2_hit_vector = l2_match_q & used_q;
  assign l2_hit = |l2_hit_vector;
  assign l2_target = l2_hit ? l2_hit_vector : alloc_vector_q;

  // Search for the next free entry a cycle ahead, because the priority search is too long to sit in front
  // of the allocation. When the candidate is taken, the next one is searched without it, so the late commit
  // only selects between two searches that start from registers. An entry becomes a candidate one cycle
  // after it shows free.
  assign alloc_taken = l2_commit & l2_uses_entry & ~l2_hit;
  assign free_vector = ~used_q;
  assign free_others = free_vector & ~alloc_vector_q;

  always_ff @(posedge clk) begin
    if (alloc_taken) begin
      alloc_vector_q <= lowest_one(free_others);
      any_free_q <= |free_others;
    end else begin
      alloc_vector_q <= lowest_one(free_vector);
      any_free_q <= |free_vector;
    end
  end

  always_comb begin
    l2_absent = '0;
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      l2_absent = l2_absent | ({6{l2_hit_vector[e]}} & ~(requested_q[e] | filled_q[e]));
    end
  end

  assign l2_request = l2_hit ? (l2_need_q & l2_absent) : l2_need_q;
  assign l2_kill = abandon_valid & (l2_band_q == abandon_band);
  assign l2_uses_entry = l2_need_q != 6'd0;

  // A lookup that uses an entry waits for request room even when it needs no read, to keep the decision short
  always_comb begin
    l2_commit = l2_valid_q & ~l2_kill & ~stop;
    if (l2_uses_entry) begin
      l2_commit = l2_commit & fab_ok & (l2_hit | any_free_q) & request_room;
    end
  end

  assign l2_write = {TAG_ENTRIES{l2_commit & l2_uses_entry}} & l2_target;
  assign l2_load = search_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      l2_valid_q <= 1'b0;
    end else if (stop) begin
      l2_valid_q <= 1'b0;
    end else if (l2_ready) begin
      l2_valid_q <= search_pop & search_valid_q[search_head_q] & ~(abandon_valid & (search_head.band == abandon_band));
    end else if (l2_kill) begin
      l2_valid_q <= 1'b0;
    end
  end

  wrp_clock_gate u_l2_gate (
    .clk     (clk),
    .en      (l2_load),
    .test_en (scan_en),
    .gclk    (l2_clk)
  );

  // Allocation at L2 in this cycle is not yet in the table, so a repeat of the same tile takes its slot here
  always_ff @(posedge l2_clk) begin
    l2_tile_x_q <= search_head.tile_x;
    l2_tile_y_q <= search_head.tile_y;
    l2_need_q <= search_head.need;
    l2_band_q <= search_head.band;
    l2_span_q <= search_head.span;
    l2_span_last_q <= search_head.span_last;
    l2_band_last_q <= search_head.band_last;
    if (l2_commit && l2_uses_entry && search_head.repeat_tile) begin
      l2_match_q <= l2_target;
    end else begin
      l2_match_q <= l1_match;
    end
  end

  // Fetch requests for absent halves
  assign request_push = l2_commit & (l2_request != 6'd0);
  assign request_slot = l2_hit ? encode(l2_hit_vector) : encode(alloc_vector_q);
  assign request_tile_x = l2_tile_x_q;
  assign request_tile_y = l2_tile_y_q;
  assign request_mask = l2_request;
  assign band_walked = l2_commit & l2_span_last_q & l2_band_last_q;
  assign walked_band = l2_band_q;

  // Count tile reads requested and not yet filled
  always_comb begin
    push_reads = '0;
    for (int u = 0; u < 6; u++) begin
      push_reads = push_reads + 3'(request_mask[u]);
    end
  end

  assign reads_out_next = reads_out_q + (request_push ? READ_COUNT_W'(push_reads) : '0) - READ_COUNT_W'(fill_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || clear || !fab_alive) begin
      reads_out_q <= '0;
    end else begin
      reads_out_q <= reads_out_next;
    end
  end

  // Hold the band's first coordinate until every read requested up to its second span has filled. Pixel 8, the
  // second span's first, reaches the compare in cycle 12 after the first coordinate, and a miss there would land
  // its stall on the first FIFO word's write in cycle 14. Fills return in request order, so counting them down is
  // exact, while a test of the entries' requested states would also wait for halves that later spans asked for.
  // The count is taken from reads_out_q in the cycle after the span's last lookup, which keeps the commit off the
  // count's carry chain. A band of one span waits for that span alone.
  assign first_spans_end = (l2_band_q == first_band) & l2_span_last_q
                         & ((l2_span_q == SPAN_INDEX_W'(1)) | ((l2_span_q == '0) & l2_band_last_q));
  assign first_wait = first_load_q ? reads_out_q : first_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_band <= '0;
      first_done_q <= 1'b0;
      first_load_q <= 1'b0;
      first_wait_q <= '0;
      first_ready <= 1'b0;
    end else begin
      first_ready <= first_done_q & (first_wait == '0) & ~walk_begin;
      first_load_q <= 1'b0;
      if (walk_begin) begin
        first_band <= walk_begin_band;
        first_done_q <= 1'b0;
        first_wait_q <= '0;
      end else if (l2_commit && first_spans_end) begin
        first_done_q <= 1'b1;
        first_load_q <= 1'b1;
      end else if (fill_valid && first_wait != '0) begin
        first_wait_q <= first_wait - 1'b1;
      end else begin
        first_wait_q <= first_wait;
      end
    end
  end

  // Walker progress
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cover_band <= '0;
      cover_count <= '0;
      cover_complete <= '0;
    end else begin
      if (walk_begin) begin
        cover_complete[walk_begin_band] <= 1'b0;
        if (cover_band == walk_begin_band) begin
          cover_count <= '0;
        end
      end
      if (l2_commit && l2_span_last_q) begin
        cover_band <= l2_band_q;
        cover_count <= l2_span_q + 1'b1;
        if (l2_band_last_q) begin
          cover_complete[l2_band_q] <= 1'b1;
        end
      end
    end
  end

  // Track the span passing C7; the C7 flops hold while back_en is 0, so a pixel is new only after an enabled cycle
  assign c7_span = c7_meta.first_in_band ? '0 : c7_count_q;
  assign c7_new = c7_valid & c7_loaded_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      c7_loaded_q <= 1'b0;
      c7_count_q <= '0;
      retire_valid_q <= 1'b0;
      retire_band_q <= '0;
      retire_span_q <= '0;
    end else begin
      c7_loaded_q <= back_en;
      retire_valid_q <= c7_new & c7_meta.last_in_span;
      if (c7_new) begin
        retire_band_q <= c7_meta.band;
        retire_span_q <= c7_span;
        if (c7_meta.last_in_span) begin
          c7_count_q <= c7_span + 1'b1;
        end else begin
          c7_count_q <= c7_span;
        end
      end
    end
  end

  // Mark entries whose last span retired or whose band was abandoned
  always_comb begin
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      release_mark[e] = used_q[e]
                      & ((retire_valid_q & (last_band_q[e] == retire_band_q) & (last_span_q[e] == retire_span_q))
                      | (abandon_valid & (last_band_q[e] == abandon_band)));
      free_now[e] = used_q[e] & dead_q[e] & ~(|requested_q[e]);
    end
  end

  // Update entry state
  assign fill_unit = fill_half ? 3'(fill_color) + 3'd3 : 3'(fill_color);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      used_q <= '0;
      dead_q <= '0;
      requested_q <= '0;
      filled_q <= '0;
    end else begin
      for (int e = 0; e < TAG_ENTRIES; e++) begin
        if (l2_write[e]) begin
          used_q[e] <= 1'b1;
          dead_q[e] <= 1'b0;
        end else if (free_now[e]) begin
          used_q[e] <= 1'b0;
          dead_q[e] <= 1'b0;
        end else if (release_mark[e]) begin
          dead_q[e] <= 1'b1;
        end
        for (int u = 0; u < 6; u++) begin
          if (l2_write[e] && !l2_hit) begin
            requested_q[e][u] <= l2_request[u];
            filled_q[e][u] <= 1'b0;
          end else if (l2_write[e]) begin
            requested_q[e][u] <= requested_q[e][u] | l2_request[u];
            if (fill_valid && fill_slot == SLOT_W'(e) && fill_unit == 3'(u) && requested_q[e][u]) begin
              requested_q[e][u] <= 1'b0;
              filled_q[e][u] <= 1'b1;
            end
          end else if (free_now[e]) begin
            requested_q[e][u] <= 1'b0;
            filled_q[e][u] <= 1'b0;
          end else if (fab_rise) begin
            requested_q[e][u] <= 1'b0;
          end else if (fill_valid && fill_slot == SLOT_W'(e) && fill_unit == 3'(u) && requested_q[e][u]) begin
            requested_q[e][u] <= 1'b0;
            filled_q[e][u] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry tile and last use, written only by the walker
  for (genvar e = 0; e < TAG_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    wrp_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (l2_write[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [TILE_W-1:0]       tile_x;
    logic [TILE_W-1:0]       tile_y;
    logic [BAND_TAG_W-1:0]   last_band;
    logic [SPAN_INDEX_W-1:0] last_span;

    always_ff @(posedge entry_clk) begin
      tile_x <= l2_tile_x_q;
      tile_y <= l2_tile_y_q;
      last_band <= l2_band_q;
      last_span <= l2_span_q;
    end

    assign tile_x_q[e] = tile_x;
    assign tile_y_q[e] = tile_y;
    assign last_band_q[e] = last_band;
    assign last_span_q[e] = last_span;
  end

  // Bands whose fills were lost in a fab reset
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      doomed_q <= '0;
    end else if (fab_rise && any_requested) begin
      doomed_q <= 4'b1111;
    end else if (walk_begin) begin
      doomed_q[walk_begin_band] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      any_requested <= 1'b0;
    end else begin
      any_requested <= |requested_q;
    end
  end

  // Check that every fill completion finds its entry waiting for it
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clear && fill_valid) begin
      assert (used_q[fill_slot[INDEX_W-1:0]] && requested_q[fill_slot[INDEX_W-1:0]][fill_unit]);
    end
  end

  // Check that a tile never has two entries
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && l2_valid_q) begin
      assert ((l2_hit_vector & (l2_hit_vector - 1'b1)) == '0);
    end
  end

  // Check that an allocation takes exactly one free entry
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && alloc_taken) begin
      assert (any_free_q && alloc_vector_q != '0 && (alloc_vector_q & (alloc_vector_q - 1'b1)) == '0 && (alloc_vector_q & used_q) == '0);
    end
  end

endmodule
