// Helsingor-WRP top-level testbench

`timescale 1ns/1ps

module wrp_tb;
  import wrp_tb_pkg::*;

  // Clocks, resets and scan
  logic core_clk = 0;
  logic fab_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;
  logic reg_rst_n = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Fabric port
  logic axi_arvalid;
  logic axi_arready;
  logic axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // Pose stream
  logic pose_valid;
  logic pose_ready;
  logic [127:0] pose_data;

  // Register port
  logic reg_req = 0;
  logic reg_ack;
  logic reg_wr = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // Link
  logic lnk_clk0;
  logic lnk_clk1;
  logic lnk_clk2;
  logic [5:0] lnk_d0;
  logic [5:0] lnk_d1;
  logic [5:0] lnk_d2;

  real core_period = 0.8417;
  real drive_delay = 0.1;
  real watchdog_us = 400.0;
  real under_ns = 412.0;
  real over_ns = 562.0;
  string test = "workload";
  string case_dir = "tests/cases/lens_mesh";
  int seed = 1;
  int trials = 7;
  int blank_cycles = 5400;
  int late_line = 150;

  wrp dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .lnk_clk0(lnk_clk0),
    .lnk_clk1(lnk_clk1),
    .lnk_clk2(lnk_clk2),
    .lnk_d0(lnk_d0),
    .lnk_d1(lnk_d1),
    .lnk_d2(lnk_d2)
  );

  wrp_tb_fabric fabric (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  wrp_tb_pose_source pose_source (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data)
  );

  wrp_tb_link_rx link_rx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk0(lnk_clk0),
    .lnk_clk1(lnk_clk1),
    .lnk_clk2(lnk_clk2),
    .lnk_d0(lnk_d0),
    .lnk_d1(lnk_d1),
    .lnk_d2(lnk_d2)
  );

  // Run options
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("under_ns=%f", under_ns));
    void'($value$plusargs("over_ns=%f", over_ns));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("tag_entries=%d", tag_entries));
    void'($value$plusargs("blank_cycles=%d", blank_cycles));
    void'($value$plusargs("late_line=%d", late_line));
    core_half_ns = core_period / 2.0;
    seed_random(seed);
  end

  // Default watchdog of each test, about half again its run on a passing block
  initial begin
    real limit;
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": limit = 160.0;
      "fabric_over": limit = 115.0;
      "stalls": limit = 250.0;
      "mesh": limit = 160.0;
      "late": limit = 320.0;
      "late_edge": limit = 95.0;
      "reset_core": limit = 140.0;
      "reset_fab": limit = 125.0;
      "reset_reg": limit = 95.0;
      "reset_sweep": limit = 140.0;
      "power_up": limit = 25.0;
      "pose": limit = 140.0;
      default: limit = 400.0;
    endcase
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = limit;
  end

  // Clock generators, started apart so that edges of different domains seldom meet
  initial begin
    #0.05;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #0.625 fab_clk = ~fab_clk;
  end

  initial begin
    #0.77;
    forever #2.5 reg_clk = ~reg_clk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  always @(posedge core_clk) cycle++;

  always @(negedge core_rst_n) core_resets++;

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  // Register port rules
  int reg_reset_edges = 0;
  int reg_alive_edges = 0;
  logic last_ack = 0;

  // In scan mode the chains shift through the port's output registers, so reg_ack carries scan data and
  // the rules wait until the port leaves scan mode under reset
  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    reg_alive_edges = reg_rst_n && !scan_mode ? reg_alive_edges + 1 : 0;
    if (reg_reset_edges > 2 && reg_ack) fail("reg_ack high while the register port is in reset");
    if (reg_alive_edges > 4) begin
      if (reg_ack && !last_ack && !reg_req) fail("reg_ack rose with no request");
      if (!reg_ack && last_ack && reg_req) fail("reg_ack fell while the request was still high");
    end
    last_ack = reg_ack;
  end

  // Outputs in scan mode, where every domain runs on scan_clk alone
  bit scan_watch = 0;
  realtime scan_rise = 0.0;
  int scan_moves = 0;

  always @(posedge scan_clk) scan_rise = $realtime;

  // Judge a change a picosecond later, so that the scan_clk edge of the same time step has been recorded
  always @(axi_arvalid or axi_arid or axi_araddr or axi_arlen or axi_rready or pose_ready or reg_ack or reg_rdata
           or lnk_clk0 or lnk_clk1 or lnk_clk2 or lnk_d0 or lnk_d1 or lnk_d2 or scan_out) begin
    realtime moved;
    if (scan_watch) begin
      moved = $realtime;
      #0.001;
      if (moved != scan_rise) fail($sformatf("output changed at %0.3f ns in scan mode, not on a scan_clk edge", moved));
      else scan_moves++;
    end
  end

  // Print the verdict and stop
  task automatic finish_run();
    $display("[%0t] %s: %0d link pixels, %0d bands, tile reads %0d, mesh bursts %0d, %0d tile beats between mesh beats",
             $realtime, test, rx_pixels, rx_band_seq, ar_count[0], burst_count, interleaved_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // Start a register access in the current reg_clk cycle; inputs change a little after the edge, as a
  // bench coroutine's assignments at the edge itself would reach the block's flops in that same edge
  task automatic reg_start(bit write, int address, int data);
    #(drive_delay);
    reg_wr = write;
    reg_addr = 16'(address);
    reg_wdata = data;
    reg_req = 1;
  endtask

  // Finish a four-phase access: wait for ack, take the data, drop the request, wait for ack to fall
  task automatic reg_finish(output int value, input bit quiet);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 800);
    if (!reg_ack && !quiet) fail($sformatf("register access to %h not acknowledged", reg_addr));
    else if (waited > 16 && !quiet) fail($sformatf("register access to %h acknowledged after %0d cycles", reg_addr, waited));
    value = reg_rdata;
    #(drive_delay);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 800);
    if (reg_ack && !quiet) fail($sformatf("register ack for %h did not fall", reg_addr));
  endtask

  // Register driver: one process runs every queued access, so that callers stay small
  bit queued_write [$];
  int queued_address [$];
  int queued_data [$];
  longint accesses_queued = 0;
  longint accesses_done = 0;
  int access_value = 0;

  initial begin
    int value;
    forever begin
      @(posedge reg_clk);
      if (queued_address.size() > 0) begin
        reg_start(queued_write[0], queued_address[0], queued_data[0]);
        reg_finish(value, 0);
        void'(queued_write.pop_front());
        void'(queued_address.pop_front());
        void'(queued_data.pop_front());
        access_value = value;
        accesses_done++;
      end
    end
  end

  task automatic reg_access(bit write, int address, int data, output int value);
    longint ticket;
    queued_write.push_back(write);
    queued_address.push_back(address);
    queued_data.push_back(data);
    ticket = ++accesses_queued;
    while (accesses_done < ticket) @(posedge reg_clk);
    value = access_value;
  endtask

  task automatic reg_write(int address, int data);
    int value;
    reg_access(1, address, data, value);
  endtask

  task automatic reg_read(int address, output int value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_expect(int address, int expected, int mask, string what);
    int value;
    reg_access(0, address, 0, value);
    if ((value & mask) != (expected & mask)) register_mismatch(what, address, value & mask, expected & mask);
  endtask

  function automatic void register_mismatch(string what, int address, int value, int expected);
    fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endfunction

  // Write a table of registers, then read each back
  int table_address [$];
  int table_value [$];
  int table_mask [$];

  task automatic write_table(bit readback = 1);
    int value;
    foreach (table_address[k]) reg_write(table_address[k], table_value[k]);
    if (!readback) return;
    foreach (table_address[k]) begin
      reg_read(table_address[k], value);
      if ((value & table_mask[k]) != (table_value[k] & table_mask[k]))
        register_mismatch("readback", table_address[k], value & table_mask[k], table_value[k] & table_mask[k]);
    end
  endtask

  // Read a table of registers against expected values
  task automatic expect_table(string what);
    int value;
    foreach (table_address[k]) begin
      reg_read(table_address[k], value);
      if ((value & table_mask[k]) != (table_value[k] & table_mask[k]))
        register_mismatch(what, table_address[k], value & table_mask[k], table_value[k] & table_mask[k]);
    end
  endtask

  function automatic void table_entry(int address, int value, int mask);
    table_address.push_back(address);
    table_value.push_back(value);
    table_mask.push_back(mask);
  endfunction

  // Wait until STATUS shows both the core and the fabric side alive
  task automatic wait_alive();
    int status;
    for (int k = 0; k < 100 + loop_slack; k++) begin
      reg_read(REG_STATUS, status);
      if ((status & 3) == 3) return;
      #50;
    end
    fail($sformatf("STATUS %h: core or fabric side not alive", status));
  endtask

  // Pulse resets together, asserted at once, released at reg_clk edges
  task automatic pulse_resets(bit core, bit fab, bit regs, real length_ns);
    if (core) core_rst_n = 0;
    if (fab) fab_rst_n = 0;
    if (regs) reg_rst_n = 0;
    #(length_ns);
    if (core) core_rst_n = 1;
    if (fab) fab_rst_n = 1;
    if (regs) reg_rst_n = 1;
  endtask

  // Panel geometry
  function automatic void small_panel(int band_count, int line_total);
    h_active = 144;
    h_total = line_total;
    hs_start = 146;
    hs_end = 148;
    v_active = 16 * band_count;
    v_total = v_active + (blank_cycles + 2 * line_total - 1) / (2 * line_total);
    vs_start = v_total - v_active > 3 ? v_active + 2 : v_active;
    vs_end = vs_start + 1;
    lead = 1200;
  endfunction

  function automatic void full_panel(int band_count);
    h_active = 2160;
    h_total = 2250;
    hs_start = 2168;
    hs_end = 2212;
    v_active = 16 * band_count;
    v_total = v_active + 2;
    vs_start = v_active;
    vs_end = v_active + 1;
    lead = 4000;
  endfunction

  // Write the configuration and read it back
  task automatic program_registers(bit readback = 1);
    table_address.delete();
    table_value.delete();
    table_mask.delete();
    table_entry(REG_H_TIMING, (h_total << 16) | h_active, 32'h0FFF_0FFF);
    table_entry(REG_V_TIMING, (v_total << 16) | v_active, 32'h0FFF_0FFF);
    table_entry(REG_H_SYNC, (hs_end << 16) | hs_start, 32'h0FFF_0FFF);
    table_entry(REG_V_SYNC, (vs_end << 16) | vs_start, 32'h0FFF_0FFF);
    table_entry(REG_LEAD, lead, 32'h000F_FFFF);
    table_entry(REG_EYE_BASE, int'(eye_addr >> 8), 32'hFFFF_FFFF);
    table_entry(REG_EYE_PITCH, eye_pitch, 32'h3FF);
    table_entry(REG_MESH_BASE, int'(mesh_addr >> 9), 32'h7FFF_FFFF);
    table_entry(REG_MESH_PITCH, mesh_pitch, 32'hFFFF);
    table_entry(REG_MESH_GRID, (grid_ny << 4) | grid_nx, 32'hFF);
    table_entry(REG_LENS_CENTER, (center_v << 16) | center_u, 32'hFFFF_FFFF);
    table_entry(REG_POSE_TICK, pose_tick, 32'hFFFF);
    write_table(readback);
  endtask

  // Write only what a mesh fetch reads, after a register reset
  task automatic program_mesh_registers();
    reg_write(REG_MESH_BASE, int'(mesh_addr >> 9));
    reg_write(REG_MESH_PITCH, mesh_pitch);
  endtask

  // Write CTRL; the link pixel cut by the change of mode is not judged
  task automatic set_ctrl(bit enable, bit no_backpressure);
    bp_off = no_backpressure;
    rx_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(REG_CTRL, (int'(no_backpressure) << 1) | int'(enable));
    rx_quiet_until = cycle + 40;
  endtask

  // Queue a pose sample with the pose that bands will use once it lands
  function automatic void queue_pose(logic [127:0] word, pose_t expected);
    pose_queue.push_back(word);
    pose_history.push_back(expected);
  endfunction

  task automatic send_pose(logic [127:0] word, pose_t expected);
    int accepted_before;
    accepted_before = pose_accepted;
    queue_pose(word, expected);
    for (int k = 0; k < 20000 && pose_accepted == accepted_before; k++) @(posedge fab_clk);
    if (pose_accepted == accepted_before) fail("pose sample not accepted");
  endtask

  // Send a pose with no rates and no age
  task automatic send_still_pose(int off_u, int off_v, int rot, int pupil_x, int pupil_y);
    logic [127:0] word;
    word = pose_word(0, off_u, off_v, rot, 0, 0, 0, pupil_x, pupil_y, 0, 0);
    send_pose(word, extrapolate(word, 0));
  endtask

  // Receiver control
  function automatic void rx_unlock();
    rx_locked = 0;
    rx_want_lock = 0;
  endfunction

  // Lock after an enable with a blank shorter than LEAD: the first band's warp start passed before
  // the enable, so it goes out black as a late band
  task automatic lock_short_blank();
    rx_late_allowed = 1;
    lock_link();
    wait_bands(1);
    rx_late_allowed = 0;
    if (rx_log_black[$] < 0) $display("[%0t] first band after enable on time", $realtime);
  endtask

  task automatic lock_after_enable();
    if (blank_cycles >= 5400) lock_link();
    else lock_short_blank();
  endtask

  task automatic lock_link();
    longint limit;
    rx_want_lock = 1;
    limit = cycle + 4 * longint'(h_total) * v_total + 20000;
    while (!rx_locked && cycle < limit) @(posedge core_clk);
    if (!rx_locked) fail("link never showed a frame start");
  endtask

  // Wait until count more bands have closed on the link
  task automatic wait_bands(int count);
    longint target;
    longint limit;
    target = rx_band_seq + count;
    limit = cycle + longint'(count + 2) * 2 * h_total * v_total;
    while (rx_band_seq < target && cycle < limit) @(posedge core_clk);
    if (rx_band_seq < target) fail($sformatf("link closed %0d of %0d bands", count - (target - rx_band_seq), count));
  endtask

  function automatic bit last_band_exact();
    if (rx_log_black.size() == 0) return 0;
    return rx_log_black[$] < 0 && rx_log_errors[$] == 0;
  endfunction

  // Next core cycle at which the link starts band index band, at least margin away
  function automatic longint link_start(int band, longint margin);
    longint frame;
    longint start;
    frame = 2 * longint'(h_total) * v_total;
    start = rx_frame_cycle + 32 * longint'(band) * h_total;
    while (start < cycle + margin) start += frame;
    return start;
  endfunction

  task automatic expect_late_count(int expected);
    int value;
    reg_read(REG_LATE_COUNT, value);
    if (value != expected) fail($sformatf("LATE_COUNT %0d, expected %0d", value, expected));
    else $display("[%0t] LATE_COUNT %0d as expected", $realtime, value);
  endtask

  // Print and check the per-band status registers
  task automatic band_status(string label);
    int beats;
    int cycles;
    int latency;
    reg_read(REG_FETCH_BEATS, beats);
    reg_read(REG_BAND_CYCLES, cycles);
    reg_read(REG_LATENCY, latency);
    $display("[%0t] %s: FETCH_BEATS %0d, BAND_CYCLES %0d, LATENCY %0d", $realtime, label, beats, cycles, latency);
    if (latency > 15 || latency == 0) fail($sformatf("LATENCY %0d outside 1 to 15 core cycles", latency));
  endtask

  // Standard small-panel mesh and pose
  task automatic small_setup(int band_count, int line_total);
    small_panel(band_count, line_total);
    grid_nx = 2;
    grid_ny = 2;
    mesh_affine(600.0, 300.0, 1.2, 1.1, 0.05, 0.1, 2.5, 1.5, 1.5);
    program_registers();
  endtask

  // Mesh whose bands share tile rows, so that a band reads tiles that the band before it held
  task automatic overlap_setup(int band_count, int line_total);
    small_panel(band_count, line_total);
    grid_nx = 2;
    grid_ny = 2;
    mesh_affine(600.0, 300.0, 1.2, 0.3, 0.05, 0.1, 2.5, 1.5, 1.5);
    program_registers();
  endtask

  // Count the tile reads of band 0 of the next frame, between the warp starts of bands 0 and 1
  longint band_read_list [$];

  task automatic count_band_reads(output int count);
    longint first;
    longint start;
    start = link_start(0, lead + 200) - lead - 50;
    wait_until(start);
    first = ar_count[0];
    read_log.delete();
    log_reads = 1;
    wait_until(start + 32 * longint'(h_total));
    log_reads = 0;
    band_read_list = read_log;
    count = int'(ar_count[0] - first);
    build_candidate(SPARE, 0, pose_history[$]);
    band_reads(SPARE);
    $display("[%0t] band 0 issued %0d tile reads; its pixels use %0d of them, in %0d tiles, against %0d entries",
             $realtime, count, needed_reads.size(), needed_tiles(), tag_entries);
  endtask

  // Index of a read of band 0 that the band's own pixels use, searching from index from
  function automatic int needed_read(int from, bit backward);
    int index;
    index = from;
    while (index >= 0 && index < band_read_list.size()) begin
      if (needed_reads.exists(band_read_list[index])) return index;
      index = backward ? index - 1 : index + 1;
    end
    fail($sformatf("no tile read of band 0 %s read %0d is used by the band's pixels", backward ? "up to" : "from", from));
    return -1;
  endfunction

  // Band index band closed on the link after its start at cycle start
  function automatic bit band_closed(int band, longint start);
    if (rx_log_band.size() == 0) return 0;
    return rx_log_band[$] == band && rx_log_cycle[$] >= start - 20;
  endfunction

  task automatic wait_band_closed(int band, longint start);
    longint limit;
    limit = start + 4 * longint'(h_total) * v_total;
    while (!band_closed(band, start) && cycle < limit) @(posedge core_clk);
    if (!band_closed(band, start)) fail($sformatf("band %0d never closed on the link", band));
  endtask

  // Hold a tile read of band 0 of the next frame until the link shows the band late
  task automatic late_trial(int index, string label, bit strict);
    longint start;
    int black;
    start = link_start(0, lead + 200);
    if (index < 0) return;
    $display("[%0t] late band, %s: holding tile read %0d of band 0 (address %h), which its pixels use", $realtime,
             label, index, band_read_list[index]);
    arm_hold_address(start - lead - 50, band_read_list[index]);
    wait_until(start - 5);
    rx_late_allowed = 1;
    black = rx_black_events;
    while (!band_closed(0, start) && rx_black_events == black && cycle < start + 40 * longint'(h_total))
      @(posedge core_clk);
    if (!hold_active) fail($sformatf("%s: held read never arrived", label));
    hold_release = 1;
    hold_armed = 0;
    wait_band_closed(0, start);
    rx_late_allowed = !strict;
    if (rx_log_black[$] < 0) fail($sformatf("%s: band 0 not late with a tile read held", label));
    wait_bands(1);
    $display("[%0t] %s: band 1 %s", $realtime, label,
             last_band_exact() ? "exact" : $sformatf("black from pixel %0d", rx_log_black[$]));
    if (strict && !last_band_exact()) fail($sformatf("%s: band after the late band not exact", label));
    if (!strict) begin
      rx_late_allowed = 0;
      wait_bands(1);
    end
  endtask

  // Lens case of the reference model: from its files where they exist, else from the same formula
  task automatic lens_setup(int band_count);
    logic [127:0] word;
    full_panel(band_count);
    grid_nx = 2;
    grid_ny = 2;
    eye_pitch = 288;
    mesh_pitch = 136;
    center_u = 1152 * 16;
    center_v = 1152 * 16;
    if (load_meshes({case_dir, "/mesh.hex"}, 4, 136)) begin
      $display("[%0t] lens meshes read from %s/mesh.hex", $realtime, case_dir);
    end else begin
      $display("[%0t] no %s/mesh.hex, lens meshes from the bench's formula", $realtime, case_dir);
      mesh_lens();
    end
    program_registers();
    word = pose_word(5, 52, -24, 66, 0, 0, 0, 13, 22, 0, 0);
    send_pose(word, extrapolate(word, 0));
  endtask

  // Compare the bench's band 0 reference with the reference model's pixels, where they exist
  task automatic check_model_pixels();
    int file;
    int status;
    int value;
    int wrong;
    file = $fopen({case_dir, "/band0_pixels.hex"}, "r");
    if (file == 0) begin
      $display("[%0t] no %s/band0_pixels.hex, bench reference not compared with the model", $realtime, case_dir);
      return;
    end
    build_candidate(0, 0, pose_history[$]);
    wrong = 0;
    for (int y = 0; y < 16 + loop_slack; y++) begin
      for (int x = 0; x < h_active; x++) begin
        status = $fscanf(file, "%h", value);
        if (status != 1 || value != expected_pixel(0, x, y)) wrong++;
      end
    end
    $fclose(file);
    if (wrong != 0) fail($sformatf("bench reference differs from the model's band 0 pixels in %0d places", wrong));
    else $display("[%0t] bench reference matches the model's band 0 pixels", $realtime);
  endtask

  // Throughput band and pixel check on a full-width band with a radial lens
  task automatic test_workload();
    int late_base;
    int band_cycles;
    int beats;
    int latency;
    int value;
    longint reads;
    lens_setup(1);

    latency_ns[0] = 125.0;
    latency_ns[1] = 125.0;
    $display("[%0t] workload: throughput band in bp_off mode, fabric latency %0.0f ns", $realtime, latency_ns[0]);
    rx_check_pixels = 0;
    rx_want_lock = 1;
    reads = ar_count[0];
    set_ctrl(1, 1);
    band_cycles = 0;
    for (int k = 0; k < 800 && band_cycles == 0; k++) begin
      #500;
      reg_read(REG_BAND_CYCLES, band_cycles);
    end
    reg_read(REG_FETCH_BEATS, beats);
    reg_read(REG_LATENCY, latency);
    reads = ar_count[0] - reads;
    $display("FIGURE band_cycles %0d", band_cycles);
    $display("[%0t] workload: FETCH_BEATS %0d (the model counts 19703 for the lens case), tile reads at the fabric %0d, LATENCY %0d",
             $realtime, beats, reads, latency);
    if (band_cycles < 16 * h_active) fail($sformatf("BAND_CYCLES %0d below one pixel a cycle", band_cycles));
    if (beats != reads) fail($sformatf("FETCH_BEATS %0d differs from the %0d tile reads seen", beats, reads));
    if (latency > 15 || latency == 0) fail($sformatf("LATENCY %0d outside 1 to 15 core cycles", latency));

    rx_unlock();
    set_ctrl(0, 0);
    #500;
    reg_read(REG_LATE_COUNT, late_base);
    latency_ns[0] = under_ns;
    latency_ns[1] = under_ns;
    $display("[%0t] workload: normal mode, fabric latency %0.0f ns", $realtime, under_ns);
    rx_check_pixels = 1;
    set_ctrl(1, 0);
    lock_link();
    wait_bands(1);
    if (!last_band_exact()) fail("workload band not exact in normal mode");
    check_model_pixels();
    band_status("workload normal mode");
    expect_late_count(late_base);
  endtask

  // Fabric latency over the tolerated round trip, then back to normal
  task automatic test_fabric_over();
    longint closed_before;
    lens_setup(2);
    latency_ns[0] = over_ns;
    $display("[%0t] fabric_over: tile latency %0.0f ns", $realtime, over_ns);
    rx_late_allowed = 1;
    set_ctrl(1, 0);
    lock_link();
    closed_before = rx_band_seq;
    while (rx_black_events == 0 && rx_band_seq == closed_before) @(posedge core_clk);
    latency_ns[0] = 125.0;
    $display("[%0t] fabric_over: tile latency back to 125 ns", $realtime);
    while (rx_band_seq == closed_before) @(posedge core_clk);
    rx_late_allowed = 0;
    if (rx_log_black[$] < 0) fail("no late band with the fabric latency over the limit");

    // Compare the first two lines of the next band, where pixels left from the late band would show
    while (rx_band_matched < 2 * h_active && cycle < rx_log_cycle[$] + 40 * longint'(h_total)) @(posedge core_clk);
    if (rx_band_matched < 2 * h_active) fail("next band's first two lines not exact");
    else $display("[%0t] fabric_over: first two lines of the next band exact", $realtime);
    expect_late_count(1);
  endtask

  // Background fabric pauses
  bit pauses_on = 0;

  initial begin
    wait (pauses_on);
    while (pauses_on) begin
      wait_cycles(random_range(4000, 8000));
      r_pause = 1;
      #(real'(random_range(50, 150)));
      r_pause = 0;
    end
  end

  // Fence stalls and back-pressure under a disturbed fabric
  task automatic test_stalls();
    int status;
    int latency;
    string why;
    small_panel(6, 150);
    lead = 1800;
    grid_nx = 2;
    grid_ny = 2;
    mesh_affine(600.0, 300.0, 1.0, 1.1, 0.1, 0.2, 2.0, 1.5, 1.0);
    program_registers();
    send_still_pose(24, -16, 100, 12, 25);
    jitter_ns = 20.0;
    ar_stall_permille = 100;
    r_gap_permille = 200;
    r_gap_max = 2;
    pauses_on = 1;
    set_ctrl(1, 0);
    lock_link();
    wait_bands(2);
    error_beats = 1;
    $display("[%0t] stalls: one tile beat with RRESP SLVERR", $realtime);
    wait_bands(4);
    pauses_on = 0;
    reg_read(REG_STATUS, status);
    if (status[2] != 1) fail("STATUS.axi_error not set after an error response");
    expect_late_count(0);

    // Bands of many more tiles than the table holds keep the walker close behind the pixels, and with a LEAD well
    // over the output FIFO's drain time each band is then accepted while the walker is still on the band before
    lead = 2200;
    $display("[%0t] stalls: steep mesh, LEAD %0d, undisturbed fabric, three bands", $realtime, lead);
    rx_unlock();
    set_ctrl(0, 0);
    jitter_ns = 0.0;
    ar_stall_permille = 0;
    r_gap_permille = 0;
    mesh_affine(600.0, 300.0, 1.24, 1.1, 0.24, 0.2, 5.0, 5.0, 1.0);
    for (int b = 0; b < 3 + loop_slack; b++) begin
      build_candidate(0, b, pose_history[$]);
      if (!within_limits(0, why)) fail($sformatf("steep mesh band %0d outside the mesh limits: %s", b, why));
    end
    reg_write(REG_LEAD, lead);
    set_ctrl(1, 0);
    lock_link();
    wait_bands(3);
    expect_late_count(0);

    // Alternate the next band's mesh beats with the first tile beats of each band. Pixel 8 of each band starts a
    // tile column that the first span does not touch, so its fills come after the first span's.
    $display("[%0t] stalls: 3 x 2 grid, mesh and tile beats alternating at each warp start, four bands", $realtime);
    rx_unlock();
    set_ctrl(0, 0);
    small_panel(2, 279);
    v_total = 44;
    lead = 1468;
    grid_nx = 3;
    grid_ny = 2;
    mesh_affine(599.5, 303.5, 1.0, 1.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    program_registers();
    send_still_pose(0, 0, 0, 16, 16);
    latency_ns[0] = 5.0;
    latency_ns[1] = 5.0;
    interleave_random = 0;
    set_ctrl(1, 0);
    lock_link();

    // Read LATENCY after each band, which started on time if it is exact
    for (int b = 0; b < 4 + loop_slack; b++) begin
      wait_bands(1);
      reg_read(REG_LATENCY, latency);
      $display("[%0t] stalls: LATENCY %0d after band %0d", $realtime, latency, b);
      if (last_band_exact() && latency != 15) fail($sformatf("LATENCY %0d after an exact band, expected 15", latency));
    end
    expect_late_count(0);

    // A band's blend starts at the warp start of the band before, even while the band two before still streams
    // from the same band mesh macro, so every band keeps its deadline up to the largest LEAD
    long_lead_frame(9027);
    long_lead_frame(32 * 297 - 1);
  endtask

  // Three bands of 297-cycle lines with a LEAD near one band's scan time, every band exact
  task automatic long_lead_frame(int lead_value);
    rx_unlock();
    set_ctrl(0, 0);
    h_active = 144;
    h_total = 297;
    hs_start = 146;
    hs_end = 148;
    v_active = 48;
    v_total = 71;
    vs_start = 50;
    vs_end = 51;
    lead = lead_value;
    latency_ns[0] = 5.0;
    latency_ns[1] = 5.0;
    mesh_affine(600.0, 300.0, 1.2, 1.1, 0.05, 0.1, 2.5, 1.5, 1.0);
    program_registers();
    $display("[%0t] stalls: H_TOTAL 297, LEAD %0d, three bands", $realtime, lead);
    set_ctrl(1, 0);
    lock_link();
    wait_bands(3);
    expect_late_count(0);
  endtask

  // Directed meshes, one vertex row a case, values in texels
  task automatic directed_meshes();
    real x;
    clear_meshes();
    for (int m = 0; m < 4 + loop_slack; m++) begin
      for (int i = 0; i < 3 + loop_slack; i++) begin
        x = 72.0 * i;
        for (int c = 0; c < 3 + loop_slack; c++) begin
          // Rows 0 and 1: v0 mod 8 = 7 in red on every line, green and blue 2 and 4 rows below
          set_vertex(m, 0, i, 2 * c, 400.0 + x + real'(c));
          set_vertex(m, 1, i, 2 * c, 400.0 + x + real'(c));
          set_vertex(m, 0, i, 2 * c + 1, 167.25 + 2.0 * c);
          set_vertex(m, 1, i, 2 * c + 1, 167.75 + 2.0 * c);

          // Rows 2 and 3: v falls below the half edge at row 180 by rounding alone
          set_vertex(m, 2, i, 2 * c, 400.0 + x + 2.0 * c);
          set_vertex(m, 3, i, 2 * c, 400.0 + x + 2.0 * c);
          set_vertex(m, 2, i, 2 * c + 1, 180.0);
          set_vertex(m, 3, i, 2 * c + 1, i == 1 ? 180.0 : 180.0625);

          // Rows 4 and 5: v falls below the tile edge at row 184, u below the tile edge at column 480
          set_vertex(m, 4, i, 2 * c, 480.0);
          set_vertex(m, 5, i, 2 * c, i == 1 ? 480.0 : 480.0625);
          set_vertex(m, 4, i, 2 * c + 1, 184.0);
          set_vertex(m, 5, i, 2 * c + 1, i == 1 ? 184.0 : 184.0625);

          // Row 6: slope 0.2 with a zigzag of 1.5 rows, so that spans cross the half edges both ways
          set_vertex(m, 6, i, 2 * c, 400.0 + x + 2.0 * c);
          set_vertex(m, 6, i, 2 * c + 1, 186.0 + 0.2 * x + (i % 2 == 1 ? 1.5 : 0.0) + real'(c));

          // Row 7: colors 0, 5 and 10 rows apart, red on v0 mod 8 = 7
          set_vertex(m, 7, i, 2 * c, 400.0 + x);
          set_vertex(m, 7, i, 2 * c + 1, 231.25 + 5.0 * c);
        end
      end
    end
  endtask

  task automatic test_mesh();
    bit kept [7];
    string why;
    string label [7] = '{"v0 mod 8 = 7", "rows 168 to 180", "rounding below a half edge",
                         "rows 180 to 184, scale 1 to 0", "rounding below tile edges in u and v",
                         "slope 0.2 with zigzag", "colors 0/5/10 rows apart"};
    small_panel(7, 150);
    grid_nx = 2;
    grid_ny = 2;
    directed_meshes();
    program_registers();
    send_still_pose(0, 0, 0, 16, 16);

    // Bands outside the mesh limits may go black at their deadline; the rest must be exact
    for (int b = 0; b < 7 + loop_slack; b++) begin
      build_candidate(0, b, pose_history[$]);
      kept[b] = within_limits(0, why);
      $display("[%0t] mesh band %0d (%s): %s, %s", $realtime, b, label[b], why,
               kept[b] ? "inside the limits" : "outside the limits, may go black");
    end

    set_ctrl(1, 0);
    lock_link();
    for (int k = 0; k < 7 + loop_slack; k++) begin
      rx_late_allowed = !kept[k];
      wait_bands(1);
      if (kept[k]) band_status($sformatf("mesh band %0d (%s)", k, label[k]));
      else print_fetch_beats($sformatf("mesh band %0d (%s)", k, label[k]));
    end
    widest_band();
  endtask

  // One band at the widest line, whose last cell uses vertex 31, checked pixel by pixel and read by read
  task automatic widest_band();
    int late_base;
    int beats;
    int unneeded;
    longint reads;
    rx_unlock();
    set_ctrl(0, 0);
    reg_read(REG_LATE_COUNT, late_base);
    h_active = 2232;
    h_total = 2300;
    hs_start = 2240;
    hs_end = 2284;
    v_active = 16;
    v_total = 18;
    vs_start = 16;
    vs_end = 17;
    lead = 4000;
    mesh_affine(600.0, 300.0, 1.0, 1.0, 0.0, 0.0, 2.0, 2.0, 0.0);
    program_registers();
    latency_ns[0] = 5.0;
    latency_ns[1] = 5.0;
    build_candidate(SPARE, 0, pose_history[$]);
    band_reads(SPARE);
    $display("[%0t] mesh: H_ACTIVE 2232, plain mesh, 4-cycle fabric; the band's pixels use %0d tile reads",
             $realtime, needed_reads.size());

    // Log every tile read from the enable to the band's end, when the next band's walker has not started
    reads = ar_count[0];
    read_log.delete();
    log_reads = 1;
    set_ctrl(1, 0);
    lock_link();
    wait_bands(1);
    log_reads = 0;
    reads = ar_count[0] - reads;
    unneeded = 0;
    foreach (read_log[k]) if (!needed_reads.exists(read_log[k])) unneeded++;
    reg_read(REG_FETCH_BEATS, beats);
    $display("[%0t] mesh: widest band %s, FETCH_BEATS %0d, tile reads %0d, %0d of them not needed", $realtime,
             last_band_exact() ? "exact" : "not exact", beats, reads, unneeded);
    if (!last_band_exact()) fail("band at H_ACTIVE 2232 not exact");
    if (unneeded != 0) fail($sformatf("%0d tile reads that no pixel of the band at H_ACTIVE 2232 needs", unneeded));
    if (beats != reads) fail($sformatf("FETCH_BEATS %0d differs from the %0d tile reads seen", beats, reads));
    expect_late_count(late_base);
  endtask

  task automatic print_fetch_beats(string label);
    int beats;
    reg_read(REG_FETCH_BEATS, beats);
    $display("[%0t] %s: FETCH_BEATS %0d", $realtime, label, beats);
  endtask

  // Count reg_clk edges for the stop sweep
  longint reg_edges = 0;
  int stop_distance = 0;
  int stop_base = 0;
  longint stop_reads = -1;

  always @(posedge reg_clk) reg_edges++;

  // Record the first and last link pixel with vsync set
  bit vsync_watch = 0;
  longint vsync_first = -1;
  longint vsync_last = -1;

  always @(posedge lnk_clk1) begin
    #(core_half_ns);
    if (vsync_watch && lnk_d1[4]) begin
      if (vsync_first < 0) vsync_first = cycle;
      vsync_last = cycle;
    end
  end

  // Check that no read was issued since the last stop
  task automatic expect_no_reads(string when);
    if (stop_reads >= 0 && ar_count[0] + ar_count[1] != stop_reads)
      fail($sformatf("%0d reads issued between a stop and %s", ar_count[0] + ar_count[1] - stop_reads, when));
    stop_reads = -1;
  endtask

  // After a disable, allow 16 reg_clk cycles for the core to apply it and 100 ns for reads already in the request
  // crossing. The link must then be idle with its lane clocks running, and no read may follow until the next enable.
  task automatic watch_stop();
    longint pixels;
    repeat (16) @(posedge reg_clk);
    #100;
    stop_reads = ar_count[0] + ar_count[1];
    pixels = rx_pixels;
    rx_expect_idle = 1;
    #300;
    rx_expect_idle = 0;
    if (rx_pixels - pixels < 100) fail("lane clocks not running after a stop");
  endtask

  // Enable with a LEAD that keeps the band exact, check the first lines of band 0, and stop
  task automatic stop_check(int lines);
    int late_base;
    longint seq;
    int black;
    reg_write(REG_LEAD, 700);
    repeat (16) @(posedge reg_clk);
    expect_no_reads("the next enable");
    reg_read(REG_LATE_COUNT, late_base);
    set_ctrl(1, 0);
    lock_link();
    seq = rx_band_seq;
    black = rx_black_events;
    while (rx_band_matched < lines * h_active && rx_band_seq == seq && rx_black_events == black) @(posedge core_clk);
    if (rx_band_matched < lines * h_active) fail("band after a stop not exact");
    else $display("[%0t] late: first %0d lines of the band after the stop exact", $realtime, lines);
    rx_unlock();
    set_ctrl(0, 0);
    watch_stop();
    expect_late_count(late_base);
  endtask

  // Enable, and disable a fixed number of reg_clk edges after the enable request. Vsync spans the whole vertical
  // blank, so the link shows how long after the start of the blank the block stopped.
  task automatic stop_trial(int lead_value, output int offset);
    int value;
    longint request;

    // Program LEAD and let its push land before the enable
    reg_write(REG_LEAD, lead_value);
    repeat (16) @(posedge reg_clk);
    expect_no_reads("the next enable");

    // Enable, then disable a fixed number of reg_clk edges later
    vsync_first = -1;
    vsync_last = -1;
    vsync_watch = 1;
    @(posedge reg_clk);
    request = reg_edges;
    reg_start(1, REG_CTRL, 1);
    reg_finish(value, 0);
    while (reg_edges < request + stop_distance) @(posedge reg_clk);
    reg_start(1, REG_CTRL, 0);
    reg_finish(value, 0);
    watch_stop();
    vsync_watch = 0;
    if (vsync_first < 0) fail("no vsync on the link after an enable");

    offset = int'(vsync_last + 2 - vsync_first) - 2 * h_total * (v_total - v_active) + lead_value;
    $display("[%0t] late: LEAD %0d, stop at %0d cycles from the warp start", $realtime, lead_value, offset);
  endtask

  // Clear LATENCY with a core reset, which also returns the pose to zero
  task automatic clear_latency();
    pulse_resets(1, 0, 0, 100.0);
    wait_alive();
    pose_history.push_back(still_pose(0, 0, 0, 0, 0));
  endtask

  // Stop once and read LATENCY, which is set only if band 0 wrote its first FIFO word before the stop
  task automatic latency_trial(int lead_value, output bit set);
    int offset;
    int latency;
    stop_trial(lead_value, offset);
    reg_read(REG_LATENCY, latency);
    $display("[%0t] late: LATENCY %0d", $realtime, latency);
    set = latency != 0;
    if (set) clear_latency();
  endtask

  // Stop once at every offset from last down to first, and after each stop check the next enable if asked. The
  // enable can reach the core up to two cycles earlier or later than in the trial before, so each stop corrects
  // the LEAD for the next, and an offset that a stop jumped over is tried again, up to three times.
  task automatic stop_window(int first, int last, bit check);
    bit seen [int];
    int offset;
    for (int target = last; target >= first; target--) begin
      for (int attempt = 0; attempt < 3 && !seen.exists(target); attempt++) begin
        if (check && seen.size() > 0) stop_check(2);
        stop_trial(stop_base + target, offset);
        seen[offset] = 1;
        stop_base = stop_base + target - offset;
      end
      if (!seen.exists(target)) fail($sformatf("no stop landed %0d cycles from the warp start", target));
    end
  endtask

  // Sweep stops over the cycles in which band 0's walker and pixel stream start. A stop in either cycle must still
  // stop everything: no read after it, an idle link, and an exact band after the next enable.
  task automatic stop_sweep();
    int offset;
    int guess;
    int direction;
    bit set;
    real best;
    real fraction;
    int lead_value;

    // Use one band, vsync over the whole blank and tile and mesh beats in a fixed order
    $display("[%0t] late: stops swept over the starts of the walker and the pixel stream", $realtime);
    rx_unlock();
    set_ctrl(0, 0);
    rx_quiet_until = 0;
    interleave_random = 0;
    blank_cycles = 3600;
    small_panel(1, 150);
    vs_start = v_active;
    vs_end = v_total;
    program_registers();
    clear_latency();

    // Disable about 300 cycles before the end of the blank, at the number of reg_clk cycles nearest to a whole
    // number of core cycles. The enable and the disable then reach the core at the same clock phase, and each
    // LEAD puts the stop on one core cycle of the band start.
    guess = int'((2.0 * h_total * (v_total - v_active) - 300.0) * core_period / 5.0);
    best = 1.0;
    for (int distance = guess - 8; distance <= guess + 8; distance++) begin
      fraction = distance * 5.0 / core_period - $floor(distance * 5.0 / core_period);
      if (fraction > 0.5) fraction = 1.0 - fraction;
      if (fraction < best) begin
        best = fraction;
        stop_distance = distance;
      end
    end

    // Find the LEAD that puts the stop on the warp start
    stop_trial(300, offset);
    stop_base = 300 - offset;

    // Stop around the walker's start, 4 or 5 cycles after the warp start in these offsets
    stop_window(3, 6, 0);

    // Find the earliest stop after which LATENCY is set, starting where it lay with this fabric when the run
    // was last measured (196 cycles after the warp start)
    lead_value = stop_base + 196;
    latency_trial(lead_value, set);
    direction = set ? -1 : 1;
    for (int k = 0; k < 40 && set == (direction < 0); k++) begin
      lead_value += direction;
      latency_trial(lead_value, set);
    end
    if (set == (direction < 0)) fail("LATENCY set by no stop within 40 cycles of the expected one");
    if (direction < 0) lead_value++;

    // The pixel stream starts 32 cycles before that stop. A stream left running shows only in the band of the
    // next enable, so each of these stops is followed by one, and the last by a whole band.
    stop_window(lead_value - stop_base - 34, lead_value - stop_base - 30, 1);
    stop_check(16);
  endtask

  // Stop at offset cycles before the end of band 1's scan, enable again and compare band 0's FETCH_BEATS with the
  // tile reads that the fabric saw up to band 1's warp start
  task automatic stop_near_end(int offset);
    longint reads;
    int beats;
    wait_until(link_start(1, longint'(offset) + 50 - 32 * longint'(h_total)) + 32 * longint'(h_total) - offset);
    rx_unlock();
    set_ctrl(0, 0);
    watch_stop();
    expect_no_reads("the next enable");
    reads = ar_count[0];
    set_ctrl(1, 0);
    lock_link();
    wait_until(link_start(1, 0) - lead);
    reads = ar_count[0] - reads;
    wait_bands(1);
    reg_read(REG_FETCH_BEATS, beats);
    $display("[%0t] late: stop %0d cycles before the end of band 1, then band 0 FETCH_BEATS %0d, tile reads %0d",
             $realtime, offset, beats, reads);
    if (!last_band_exact()) fail("band 0 after a stop near the end of band 1 not exact");
    if (beats != reads) fail($sformatf("FETCH_BEATS %0d after a stop differs from the %0d tile reads seen", beats, reads));
  endtask

  // Pause the fabric's R channel at offset cycles before the end of band 1's scan until the band has closed late,
  // and compare the next band's FETCH_BEATS with the tile reads that the fabric saw for it
  task automatic pause_near_end(int offset);
    longint start;
    longint reads;
    int beats;
    start = link_start(1, longint'(offset) + 50 - 32 * longint'(h_total));
    wait_until(start + 32 * longint'(h_total) - offset);
    rx_late_allowed = 1;
    r_pause = 1;
    wait_band_closed(1, start);
    r_pause = 0;
    rx_late_allowed = 0;
    wait_until(link_start(0, lead + 50) - lead);
    reads = ar_count[0];
    wait_until(link_start(1, 0) - lead);
    reads = ar_count[0] - reads;
    wait_bands(1);
    reg_read(REG_FETCH_BEATS, beats);
    $display("[%0t] late: R paused %0d cycles before the end of band 1 (%s), then band 0 FETCH_BEATS %0d, tile reads %0d",
             $realtime, offset, rx_log_black[$ - 1] >= 0 ? "late" : "on time", beats, reads);
    if (!last_band_exact()) fail("band 0 after a late band 1 not exact");
    if (beats != reads) fail($sformatf("FETCH_BEATS %0d after a late band differs from the %0d tile reads seen", beats, reads));
  endtask

  // Stops and a fabric pause near the end of a band whose walker waits for free entries up to its last lookups,
  // because every line reads its own tile rows. A stop from about 1,610 to 1,590 cycles before the end of band 1,
  // or a pause from about 2,080 to 2,040, finds the walker past the band's last span with lookups still waiting.
  task automatic stops_near_end();
    int stop_offsets [3] = '{1593, 1601, 1609};
    $display("[%0t] late: stops and a pause near the end of a band, lines 24 texel rows apart", $realtime);
    rx_unlock();
    set_ctrl(0, 0);
    watch_stop();
    blank_cycles = 5400;
    small_panel(2, late_line);
    mesh_affine(600.0, 300.0, 1.2, 24.0, 0.05, 0.1, 2.5, 1.5, 1.5);
    program_registers();
    expect_no_reads("the next enable");
    set_ctrl(1, 0);
    lock_link();
    foreach (stop_offsets[k]) stop_near_end(stop_offsets[k]);
    pause_near_end(2060);
  endtask

  // Late bands with 1, 20 and every entry pending, enable falling mid-band, stops swept over a band start, and
  // stops near a band's end
  task automatic test_late();
    int late_base;
    int late_now;
    int count;
    longint start;
    longint pixels;
    blank_cycles = 1800;
    small_setup(1, late_line);
    latency_ns[0] = 20.0;
    latency_ns[1] = 20.0;
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_short_blank();
    count_band_reads(count);
    reg_read(REG_LATE_COUNT, late_base);
    late_trial(needed_read(4, 0), "every entry pending", 1);
    late_trial(needed_read(count - 20 > 0 ? count - 20 : 1, 1), "20 entries pending", 0);
    late_trial(needed_read(count - 1, 1), "1 entry pending", 0);
    reg_read(REG_LATE_COUNT, late_now);
    if (late_now - late_base < 3 || late_now - late_base > 5)
      fail($sformatf("LATE_COUNT rose by %0d over three late bands", late_now - late_base));

    $display("[%0t] late: CTRL.enable falls with a tile read held, rises again while the block stops", $realtime);
    start = link_start(0, lead + 200);
    arm_hold(start - lead - 50, count / 2);
    while (!hold_active && cycle < start + 20000) @(posedge core_clk);
    wait_cycles(300);
    rx_unlock();
    set_ctrl(0, 0);
    #100;
    rx_expect_idle = 1;
    pixels = rx_pixels;
    #1500;
    rx_expect_idle = 0;
    if (rx_pixels - pixels < 500) fail("lane clocks not running while the block is disabled");
    set_ctrl(1, 0);
    #500;
    hold_release = 1;
    hold_armed = 0;
    lock_short_blank();
    wait_bands(1);
    if (!last_band_exact()) fail("band after the restart not exact");
    stop_sweep();
    stops_near_end();
  endtask

  // First word of a band written as the band is declared late: the first tile read of each band is
  // held and released at offsets from the band's link start, found by bisection; the next band's
  // read is held before the band before it closes, so that every frame carries a trial
  longint edge_start = 0;

  task automatic late_edge_trial(int offset, output bit late);
    longint start;
    start = edge_start;
    wait_until(start + offset);
    hold_release = 1;
    #10;
    edge_start = start + 2 * longint'(h_total) * v_total;
    arm_hold(edge_start - lead - 50, 0);
    wait_band_closed(0, start);
    late = rx_log_black[$] >= 0;
    $display("[%0t] late_edge: first read released %0d cycles from the link start: %s", $realtime, offset,
             late ? "late" : "on time");
  endtask

  task automatic test_late_edge();
    int low;
    int high;
    int middle;
    bit late;
    blank_cycles = 720;
    overlap_setup(1, 150);
    latency_ns[0] = 20.0;
    latency_ns[1] = 20.0;
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_short_blank();
    rx_late_allowed = 1;
    edge_start = link_start(0, lead + 200);
    arm_hold(edge_start - lead - 50, 0);
    low = -100;
    high = 28;
    late_edge_trial(low, late);
    if (late) fail("band late with its first read released well before the deadline");
    late_edge_trial(high, late);
    if (!late) fail("band on time with its first read released after the deadline");
    for (int k = 0; k < trials && high - low > 1; k++) begin
      middle = (low + high) / 2;
      late_edge_trial(middle, late);
      if (late) high = middle;
      else low = middle;
    end
    $display("[%0t] late_edge: on time at %0d, late at %0d", $realtime, low, high);
    hold_release = 1;
    hold_armed = 0;
    rx_late_allowed = 0;
    wait_bands(2);
    if (!last_band_exact()) fail("band after the trials not exact");
  endtask

  // Reset one domain in the middle of a band with a tile read held
  task automatic reset_trial(bit core, bit fab, int skip, string label, real length_ns, bit release_inside);
    longint start;
    int late_before;
    int late_after;
    int value;
    logic [127:0] word;
    start = link_start(0, lead + 200);
    $display("[%0t] %s: holding tile read %0d of band 0", $realtime, label, skip);
    arm_hold(start - lead - 50, skip);
    while (!hold_active && cycle < start + 20000) @(posedge core_clk);
    if (!hold_active) fail("held read never arrived");
    wait_cycles(250);
    reg_read(REG_LATE_COUNT, late_before);
    rx_late_allowed = 1;
    if (core) rx_unlock();
    $display("[%0t] %s: reset asserted for %0.0f ns", $realtime, label, length_ns);
    if (core) core_rst_n = 0;
    if (fab) fab_rst_n = 0;

    // Offer a pose sample while the reset is on; it must wait for the release
    #20;
    word = pose_word(0, 24, -16, 100, 0, 0, 0, 14, 21, 0, 0);
    if (core) pose_history.push_back(still_pose(0, 0, 0, 0, 0));
    queue_pose(word, extrapolate(word, 0));
    if (release_inside) begin
      #(length_ns / 2.0 - 20.0);
      $display("[%0t] %s: held read returns during the reset", $realtime, label);
      hold_release = 1;
      hold_armed = 0;
      #(length_ns / 2.0);
    end else begin
      #(length_ns - 20.0);
    end
    if (core && length_ns > 500.0) begin
      reg_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS during core reset");
      reg_expect(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT during core reset");
    end

    // Release at a clock edge and access the port in the first cycle after
    if (fab) begin
      @(posedge fab_clk);
      #(drive_delay);
      fab_rst_n = 1;
    end
    if (core) begin
      @(posedge reg_clk);
      fork
        begin
          #(drive_delay);
          core_rst_n = 1;
        end
        reg_start(0, REG_STATUS, 0);
      join
      reg_finish(value, 0);
      $display("[%0t] %s: STATUS %h in the first access after the reset", $realtime, label, value);
    end
    #300;
    hold_release = 1;
    hold_armed = 0;
    wait_alive();
    if (core) begin
      reg_expect(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT after core reset");
      reg_expect(REG_STATUS, 3, 32'h7, "STATUS after core reset");
      if (blank_cycles >= 5400) begin
        rx_late_allowed = 0;
        lock_link();
      end else begin
        lock_short_blank();
      end
      wait_bands(2);
    end else begin
      wait_band_closed(0, start);
      rx_late_allowed = 0;
      $display("[%0t] %s: band of the reset %s", $realtime, label, rx_log_black[$] >= 0 ? "late" : "on time");
      if (!core && needed_reads.exists(held_address) && rx_log_black[$] < 0)
        fail($sformatf("%s: band 0 on time though its pixels use the lost read %h", label, held_address));
      wait_bands(1);
      if (!last_band_exact()) fail($sformatf("%s: band after the reset not exact", label));
      reg_read(REG_LATE_COUNT, late_after);
      if (late_after - late_before > 2)
        fail($sformatf("%s: LATE_COUNT rose by %0d over two bands", label, late_after - late_before));
    end
  endtask

  // Core reset within one fab_clk period after pose_valid rises with a new sample, at several phases. No
  // handshake may complete once core_rst_n is low, or else the sample must be used after the release.
  task automatic pose_at_core_reset();
    real phases [4] = '{0.1, 0.4, 0.7, 1.0};
    logic [127:0] word;
    int accepted;
    int index;
    foreach (phases[k]) begin
      word = pose_word(0, 24, 4 * k, 100, 0, 0, 0, 14, 21, 0, 0);
      while (!pose_ready || pose_valid) @(posedge fab_clk);
      @(negedge fab_clk);
      pose_history.push_back(still_pose(0, 0, 0, 0, 0));
      queue_pose(word, extrapolate(word, 0));
      index = pose_history.size() - 1;
      accepted = pose_accepted;
      rx_unlock();
      rx_late_allowed = 1;
      @(posedge fab_clk);
      #(phases[k]);
      core_rst_n = 0;
      #100;
      core_rst_n = 1;
      if (pose_accepted != accepted) begin
        $display("[%0t] pose sample taken during a core reset %0.1f ns after pose_valid rose", $realtime, phases[k]);
        wait_alive();
        lock_link();
        wait_bands(2);
        if (rx_log_candidate[$] != index)
          fail($sformatf("pose sample taken during a core reset not used after it (band used pose %0d, not %0d)",
                         rx_log_candidate[$], index));
      end else begin
        for (int c = 0; c < 4000 && pose_accepted == accepted; c++) @(posedge fab_clk);
        if (pose_accepted == accepted) fail("pose sample offered during a core reset never taken");
        $display("[%0t] core reset %0.1f ns after pose_valid rose: sample taken after the release", $realtime,
                 phases[k]);
      end
    end
    wait_alive();
    rx_late_allowed = 0;
    lock_link();
    wait_bands(2);
    if (rx_log_candidate[$] != index || !last_band_exact())
      fail($sformatf("band after the pose trials used pose %0d, not %0d", rx_log_candidate[$], index));
  endtask

  task automatic test_reset_core();
    int count;
    int status;
    small_setup(2, 150);
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_after_enable();
    error_beats = 1;
    count_band_reads(count);
    wait_bands(2);
    reg_read(REG_STATUS, status);
    if (status[2] != 1) fail("STATUS.axi_error not set after an error response");
    reset_trial(1, 0, 4, "core reset, every entry pending", 100.0, 1);
    reset_trial(1, 0, count - 20 > 0 ? count - 20 : 1, "core reset, 20 entries pending", 100.0, 0);
    reset_trial(1, 0, count - 1 > 0 ? count - 1 : 0, "core reset, 1 entry pending", 1000.0, 0);
    expect_late_count(0);
    pose_at_core_reset();
  endtask

  // Fab reset with no read outstanding while band 0 is on the link: that band and the next stay exact
  task automatic idle_fab_reset();
    longint start;
    longint limit;
    int late_before;
    bit idle;
    start = link_start(0, lead + 200);
    reg_read(REG_LATE_COUNT, late_before);
    wait_until(start + 12 * longint'(h_total));
    limit = start + 18 * longint'(h_total);
    idle = 0;
    while (!idle && cycle < limit) begin
      @(posedge fab_clk);
      idle = fabric.address0.size() == 0 && fabric.address1.size() == 0 && !axi_arvalid
             && cycle - last_tile_ar_cycle > 200;
    end
    if (!idle) begin
      fail("fabric never idle in the middle of band 0");
      return;
    end
    $display("[%0t] fabric reset with no read outstanding, band 0 at link line %0d", $realtime,
             (cycle - start) / (2 * h_total));
    pulse_resets(0, 1, 0, 100.0);
    wait_band_closed(0, start);
    if (!last_band_exact()) fail("band on the link during a fabric reset with no read outstanding not exact");
    wait_bands(1);
    if (!last_band_exact()) fail("band after a fabric reset with no read outstanding not exact");
    expect_late_count(late_before);
  endtask

  task automatic test_reset_fab();
    int count;
    longint start;
    longint mesh_beats;
    blank_cycles = 1800;
    small_setup(2, 150);
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_after_enable();
    count_band_reads(count);
    wait_bands(2);
    reset_trial(0, 1, 4, "fabric reset, every entry pending", 100.0, 0);
    reset_trial(0, 1, count - 20 > 0 ? count - 20 : 1, "fabric reset, 20 entries pending", 100.0, 0);
    reset_trial(0, 1, count - 1 > 0 ? count - 1 : 0, "fabric reset, 1 entry pending", 100.0, 0);
    idle_fab_reset();

    // Fabric reset while the mesh of band 1 is being fetched
    for (int pass = 0; pass < 2 + loop_slack; pass++) begin
      start = link_start(0, lead + 200) - lead;
      wait_until(start - 20);
      mesh_beats = beat_count[1];
      while (beat_count[1] == mesh_beats && cycle < start + 5000) @(posedge fab_clk);
      repeat (3) @(posedge fab_clk);
      rx_late_allowed = 1;
      $display("[%0t] fabric reset of %s during the mesh fetch of band 1", $realtime, pass == 0 ? "100 ns" : "5.5 us");
      pulse_resets(0, 1, 0, pass == 0 ? 100.0 : 5500.0);
      wait_band_closed(1, start);
      $display("[%0t] band 1 after the fabric reset: %s", $realtime,
               rx_log_black[$] < 0 ? "on time" : $sformatf("black from pixel %0d", rx_log_black[$]));
      if (pass == 0 && rx_log_black[$] >= 0) fail("band whose warp start follows the fabric reset not exact");
      if (pass == 1 && rx_log_black[$] != 0) fail("band without a finished mesh not black from its first pixel");
      rx_late_allowed = 0;
      wait_bands(1);
      if (!last_band_exact()) fail("band after the fabric reset not exact");
    end
  endtask

  // Register map, reset values and the register reset alone
  task automatic check_register_map();
    table_address.delete();
    table_value.delete();
    table_mask.delete();
    table_entry(REG_ID, ID_VALUE, -1);
    table_entry(REG_CTRL, 0, -1);
    table_entry(REG_H_TIMING, (2250 << 16) | 2160, -1);
    table_entry(REG_V_TIMING, (2200 << 16) | 2160, -1);
    table_entry(REG_H_SYNC, (2212 << 16) | 2168, -1);
    table_entry(REG_V_SYNC, (2168 << 16) | 2164, -1);
    table_entry(REG_LEAD, 4000, -1);
    table_entry(REG_EYE_BASE, 0, -1);
    table_entry(REG_EYE_PITCH, 0, -1);
    table_entry(REG_MESH_BASE, 0, -1);
    table_entry(REG_MESH_PITCH, 0, -1);
    table_entry(REG_MESH_GRID, 8'h22, -1);
    table_entry(REG_LENS_CENTER, 0, -1);
    table_entry(REG_POSE_TICK, 1188, -1);
    expect_table("reset value");
  endtask

  // Field widths and unmapped addresses: write all ones, read the field back
  task automatic check_register_fields();
    table_address.delete();
    table_value.delete();
    table_mask.delete();
    table_entry(REG_H_TIMING, 32'h0FFF_0FFF, -1);
    table_entry(REG_V_TIMING, 32'h0FFF_0FFF, -1);
    table_entry(REG_H_SYNC, 32'h0FFF_0FFF, -1);
    table_entry(REG_V_SYNC, 32'h0FFF_0FFF, -1);
    table_entry(REG_LEAD, 32'h000F_FFFF, -1);
    table_entry(REG_EYE_BASE, -1, -1);
    table_entry(REG_EYE_PITCH, 32'h3FF, -1);
    table_entry(REG_MESH_BASE, 32'h7FFF_FFFF, -1);
    table_entry(REG_MESH_PITCH, 32'hFFFF, -1);
    table_entry(REG_MESH_GRID, 32'hFF, -1);
    table_entry(REG_LENS_CENTER, -1, -1);
    table_entry(REG_POSE_TICK, 32'hFFFF, -1);
    table_entry(32'h3C, 0, -1);
    table_entry(32'h50, 0, -1);
    table_entry(32'hFFFC, 0, -1);
    table_entry(REG_ID, ID_VALUE, -1);
    foreach (table_address[k]) reg_write(table_address[k], -1);
    expect_table("field after writing ones");
  endtask

  // Register resets with the core and fabric running and every status figure set, each followed by one
  // status read 0, 2 or 4 reg_clk cycles after the release, which must return the figures from before
  task automatic status_after_reg_reset();
    int address [4] = '{REG_STATUS, REG_LATE_COUNT, REG_BAND_CYCLES, REG_FETCH_BEATS};
    int expected [4];
    int delays [3] = '{0, 2, 4};
    int value;
    error_beats = 1;
    late_trial(needed_read(4, 0), "late band before the register resets", 0);
    foreach (address[k]) reg_read(address[k], expected[k]);
    $display("[%0t] before the register resets: STATUS %h, LATE_COUNT %0d, BAND_CYCLES %0d, FETCH_BEATS %0d",
             $realtime, expected[0], expected[1], expected[2], expected[3]);
    if (expected[0] != 7 || expected[1] == 0 || expected[2] == 0 || expected[3] == 0)
      fail("status figures not all set before the register resets");
    rx_unlock();
    rx_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (delays[d]) begin
      foreach (address[k]) begin
        reg_rst_n = 0;
        #100;
        @(posedge reg_clk);
        fork
          begin
            #(drive_delay);
            reg_rst_n = 1;
          end
          begin
            repeat (delays[d]) @(posedge reg_clk);
            reg_start(0, address[k], 0);
          end
        join
        reg_finish(value, 0);
        if (value != expected[k])
          fail($sformatf("register %h reads %h %0d reg_clk cycles after a register reset, expected %h",
                         address[k], value, delays[d], expected[k]));
        #50;
      end
      $display("[%0t] status read %0d reg_clk cycles after a register reset: done", $realtime, delays[d]);
    end
    rx_quiet_until = cycle + 200;
  endtask

  task automatic test_reset_reg();
    int late_base;
    bit first_late;
    int value;
    longint start;
    longint pixels;
    int count;
    check_register_map();
    reg_expect(REG_STATUS, 3, 32'hFFFF_FFFF, "STATUS after reset");
    reg_expect(REG_LATE_COUNT, 0, 32'hFFFF_FFFF, "LATE_COUNT reset value");
    check_register_fields();

    blank_cycles = 1800;
    small_setup(2, 150);
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_after_enable();
    reg_write(REG_LEAD, 3000);
    reg_expect(REG_LEAD, lead, 32'hFFFF_FFFF, "LEAD written while enabled");
    reg_write(REG_H_TIMING, 0);
    count_band_reads(count);
    wait_bands(2);

    // Register reset in the middle of a band
    start = link_start(0, lead + 200);
    arm_hold(start - lead - 50, count / 2);
    while (!hold_active && cycle < start + 20000) @(posedge core_clk);
    wait_cycles(200);
    rx_unlock();
    $display("[%0t] register reset asserted mid-band for 100 ns", $realtime);
    rx_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_rst_n = 0;
    #100;
    @(posedge reg_clk);
    fork
      begin
        #(drive_delay);
        reg_rst_n = 1;
      end
      reg_start(0, REG_ID, 0);
    join
    reg_finish(value, 0);
    if (value != ID_VALUE) fail($sformatf("ID %h in the first access after the register reset", value));
    rx_quiet_until = cycle + 200;
    check_register_map();
    #300;
    hold_release = 1;
    hold_armed = 0;
    #200;
    rx_expect_idle = 1;
    pixels = rx_pixels;
    #2000;
    rx_expect_idle = 0;
    if (rx_pixels - pixels < 500) fail("lane clocks not running after the register reset");
    program_registers();
    reg_read(REG_LATE_COUNT, late_base);
    set_ctrl(1, 0);
    lock_after_enable();
    first_late = blank_cycles < 5400 && rx_log_black[$] >= 0;
    wait_bands(2);

    // A short blank can leave the first band after the enable without its mesh, so late
    expect_late_count(late_base + int'(first_late));

    status_after_reg_reset();
  endtask

  // Minimum-length resets swept over a register handshake and a mesh burst
  task automatic sweep_reset(int combination, real length_ns);
    pulse_resets(combination == 0 || combination == 3, combination == 1 || combination == 3,
                 combination == 2 || combination == 3, length_ns);
  endtask

  task automatic after_sweep_reset(int combination, bit enabled);
    int value;
    wait_alive();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    if (enabled && combination < 2) begin
      reg_expect(REG_LEAD, lead, 32'hFFFF_FFFF, "LEAD after reset");
    end else begin
      value = random32();
      reg_write(REG_LENS_CENTER, value);
      reg_expect(REG_LENS_CENTER, value, 32'hFFFF_FFFF, "LENS_CENTER after reset");
    end
    if (combination >= 2) reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after register reset");
  endtask

  task automatic test_reset_sweep();
    string names [4] = '{"core", "fabric", "register", "all"};
    longint request_cycle;
    longint handshake;
    longint beats;
    int value;
    $display("[%0t] reset_sweep: resets held 100 ns", $realtime);

    // Length of one register write, from request to acknowledge
    @(posedge reg_clk);
    reg_start(1, REG_LENS_CENTER, 32'h1234_5678);
    request_cycle = cycle;
    reg_finish(value, 0);
    handshake = cycle - request_cycle + 2;
    if (handshake > 64) handshake = 64;
    $display("[%0t] reset_sweep: a register write takes %0d core cycles", $realtime, handshake - 2);

    for (int combination = 0; combination < 4 + loop_slack; combination++) begin
      $display("[%0t] reset_sweep: %s reset over a register write, %0d offsets", $realtime, names[combination],
               handshake);
      for (int offset = 0; offset < handshake; offset++) begin
        @(posedge reg_clk);
        fork
          begin
            reg_start(1, REG_EYE_PITCH, offset);
            reg_finish(value, 1);
          end
          begin
            wait_cycles(offset);
            sweep_reset(combination, 100.0);
          end
        join
        after_sweep_reset(combination, 0);
      end
    end

    small_setup(2, 150);
    latency_ns[0] = 20.0;
    latency_ns[1] = 20.0;
    for (int combination = 0; combination < 4 + loop_slack; combination++) begin
      $display("[%0t] reset_sweep: %s reset over a mesh burst, 12 offsets", $realtime, names[combination]);
      for (int offset = 0; offset < 12 + loop_slack; offset++) begin
        if (combination >= 2) program_mesh_registers();
        beats = beat_count[1];
        set_ctrl(1, 0);
        for (int k = 0; k < 4000 && beat_count[1] == beats; k++) @(posedge fab_clk);
        if (beat_count[1] == beats) fail("no mesh burst after enable");
        repeat (offset) @(posedge fab_clk);
        sweep_reset(combination, 100.0);
        after_sweep_reset(combination, 1);
        set_ctrl(0, 0);
        #200;
      end
    end

    // Core reset just after a tile beat, the fabric reset a few cycles behind it
    $display("[%0t] reset_sweep: core then fabric reset after a tile beat, 4 offsets", $realtime);
    small_setup(2, 150);
    for (int offset = 0; offset < 4 + loop_slack; offset++) begin
      send_still_pose(24, -16, 100, 14, 21);
      beats = beat_count[0];
      set_ctrl(1, 0);
      for (int k = 0; k < 8000 && beat_count[0] == beats; k++) @(posedge fab_clk);
      if (beat_count[0] == beats) fail("no tile beat after enable");
      repeat (offset % 2) @(posedge fab_clk);
      core_rst_n = 0;
      repeat (1 + 2 * (offset / 2)) @(posedge fab_clk);
      fab_rst_n = 0;
      #100;
      core_rst_n = 1;
      fab_rst_n = 1;
      after_sweep_reset(0, 1);
      set_ctrl(0, 0);
      #500;
    end

    $display("[%0t] reset_sweep: frame after the sweep", $realtime);
    pulse_resets(1, 1, 1, 100.0);
    wait_alive();
    program_registers();
    pose_history.push_back(still_pose(0, 0, 0, 0, 0));
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_link();
    wait_bands(2);
    expect_late_count(0);
  endtask

  // Three bands after a sample, the last of which must use it
  task automatic wait_pose_bands();
    wait_bands(3);
    if (rx_log_candidate[$] != pose_history.size() - 1)
      fail($sformatf("band used pose sample %0d, not the newest, %0d", rx_log_candidate[$], pose_history.size() - 1));
  endtask

  // Shift on scan_clk with the functional clocks running, entered and left with all three resets asserted
  task automatic scan_interval();
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    #100;

    // Switch the clock muxes while scan_clk is low, so that no domain sees an extra rising edge
    @(negedge scan_clk);
    #1;
    scan_mode = 1;
    scan_en = 1;
    #1;
    core_rst_n = 1;
    fab_rst_n = 1;
    reg_rst_n = 1;
    scan_moves = 0;
    scan_watch = 1;
    $display("[%0t] power_up: scan_mode 1, 40 scan_clk cycles of shift beside running functional clocks", $realtime);
    repeat (40) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_watch = 0;
    if (scan_moves == 0) fail("no output moved on scan_clk in scan mode");
    else $display("[%0t] power_up: %0d output changes in scan mode, each on a scan_clk edge", $realtime, scan_moves);

    // Leave scan mode under reset, then hold the resets for the minimum length
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    #1;
    scan_en = 0;
    scan_mode = 0;
    #100;
    core_rst_n = 1;
    fab_rst_n = 1;
    reg_rst_n = 1;
    wait_alive();
  endtask

  // First resets of the minimum length from whatever state the simulator starts in
  task automatic test_power_up();
    $display("[%0t] power_up: all three resets held 100 ns from the start state", $realtime);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-up");
    reg_expect(REG_STATUS, 3, 32'hFFFF_FFFF, "STATUS after power-up");
    scan_interval();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after scan mode");
    reg_expect(REG_STATUS, 3, 32'hFFFF_FFFF, "STATUS after scan mode");
    small_setup(2, 150);
    send_still_pose(24, -16, 100, 14, 21);
    set_ctrl(1, 0);
    lock_link();
    wait_bands(2);
    expect_late_count(0);
  endtask

  // Pose and pupil extrapolation, taken from each sample's own age
  task automatic test_pose();
    logic [127:0] word;
    int index;
    blank_cycles = 720;
    small_panel(2, 150);
    grid_nx = 3;
    grid_ny = 3;
    mesh_affine(600.0, 300.0, 1.2, 1.1, 0.05, 0.1, 2.5, 1.5, 3.0);
    program_registers();
    pose_history.push_back(still_pose(0, 0, 0, 0, 0));
    set_ctrl(1, 0);
    lock_short_blank();

    $display("[%0t] pose: still sample", $realtime);
    send_still_pose(40, -24, 300, 40, 72);
    wait_pose_bands();

    $display("[%0t] pose: sample aged past 2^20 cycles, rates of both signs, offset saturates, pupil clamps", $realtime);
    word = pose_word(900, 32000, 50, -200, 2047, -60, 50, 240, 10, 31, -32);
    send_pose(word, extrapolate(word, (1 << 20) - 1));
    wait_pose_bands();

    $display("[%0t] pose: POSE_TICK 1000, age 400 ticks, small rates", $realtime);
    rx_unlock();
    set_ctrl(0, 0);
    pose_tick = 1000;
    reg_write(REG_POSE_TICK, pose_tick);
    word = pose_word(400, 10, 20, 30, 2, -2, 2, 60, 90, 2, -2);
    send_pose(word, extrapolate(word, 400000));
    set_ctrl(1, 0);
    lock_short_blank();
    wait_pose_bands();

    $display("[%0t] pose: two samples back to back, the newer one stands", $realtime);
    word = pose_word(0, -300, 200, 900, 0, 0, 0, 200, 30, 0, 0);
    queue_pose(word, extrapolate(word, 0));
    word = pose_word(0, 70, -50, -150, 0, 0, 0, 33, 97, 0, 0);
    send_pose(word, extrapolate(word, 0));
    wait_pose_bands();

    // Rates of 1024 move the offsets by about 19 LSBs a band, so every band's dt is judged by its pixels
    $display("[%0t] pose: one sample with rates held over four bands, dt counted from its arrival", $realtime);
    rx_unlock();
    set_ctrl(0, 0);
    word = pose_word(20, 50, -40, 200, 1024, 1024, 1024, 60, 90, 0, 0);
    send_pose(word, extrapolate(word, 0));
    rx_timed_word = word;
    rx_timed_arrival = pose_accept_cycle + 10;
    rx_timed_pose = 1;
    set_ctrl(1, 0);
    lock_short_blank();
    wait_bands(4);
    for (int k = rx_log_black.size() - 4; k < rx_log_black.size(); k++)
      if (rx_log_black[k] >= 0 || rx_log_errors[k] != 0) fail("band extrapolated from the held sample not exact");
    rx_timed_pose = 0;
    blend_start_pose();
  endtask

  // A new sample 300 cycles after each warp start, while the band before still streams at LEAD 4000: each band
  // must use the newest sample from before its blend start, the warp start of the band before it
  task automatic blend_start_pose();
    int sent [$];
    int first;
    int index;
    int expected;
    longint start;
    rx_unlock();
    set_ctrl(0, 0);
    h_active = 72;
    h_total = 200;
    hs_start = 74;
    hs_end = 76;
    v_active = 32;
    v_total = 52;
    vs_start = 34;
    vs_end = 35;
    lead = 4000;
    mesh_affine(600.0, 300.0, 1.2, 1.1, 0.05, 0.1, 2.5, 1.5, 3.0);
    program_registers();
    $display("[%0t] pose: H_TOTAL 200, LEAD 4000, a new off_u 300 cycles after each warp start", $realtime);
    send_still_pose(0, 0, 0, 60, 90);
    sent.push_back(pose_history.size() - 1);
    set_ctrl(1, 0);
    lock_link();
    first = rx_log_candidate.size();

    // Send one sample after each of the warp starts of bands 1 to 3 of the run, as the link places them
    for (int b = 1; b <= 3 + loop_slack; b++) begin
      start = link_start(b % 2, lead - 300 + 20) - lead;
      wait_until(start + 300);
      queue_pose(pose_word(0, 48 * b, 0, 0, 0, 0, 0, 60, 90, 0, 0), still_pose(48 * b, 0, 0, 60, 90));
      sent.push_back(pose_history.size() - 1);
    end
    wait_bands(first + 4 - rx_log_candidate.size());

    // Band b blends at the warp start of band b - 1, so it uses the sample sent after band b - 2's warp start
    for (int b = 1; b <= 3 + loop_slack; b++) begin
      index = first + b;
      expected = sent[b < 2 ? 0 : b - 2];
      $display("[%0t] pose: band %0d of the run used pose sample %0d, expected %0d", $realtime, b,
               rx_log_candidate[index], expected);
      if (rx_log_candidate[index] != expected)
        fail($sformatf("band %0d of the run used pose sample %0d, not %0d, the newest before its blend start", b,
                       rx_log_candidate[index], expected));
    end
  endtask

  // Run the selected test
  initial begin
    #0.01;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    #0.19;
    $display("[%0t] test %s, seed %0d, core period %0.4f ns", $realtime, test, seed, core_period);
    if (test == "reset_sweep" || test == "power_up") pulse_resets(1, 1, 1, 99.8);
    else pulse_resets(1, 1, 1, 200.0);
    wait_alive();
    case (test)
      "workload": test_workload();
      "fabric_over": test_fabric_over();
      "stalls": test_stalls();
      "mesh": test_mesh();
      "late": test_late();
      "late_edge": test_late_edge();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_reg": test_reset_reg();
      "reset_sweep": test_reset_sweep();
      "pose": test_pose();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
