// Testbench reference and shared state

`timescale 1ns/1ps

package wrp_tb_pkg;

  // Table sizes
  localparam int MAX_MESHES = 9;
  localparam int MAX_ROWS = 140;
  localparam int MAX_VERTS = 32;
  localparam int CANDIDATES = 3;

  // Zero, kept a variable so that loop bounds are not constants and loops compile as loops, not unrolled
  int loop_slack = 0;

  // Register map
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h04;
  localparam int REG_STATUS = 'h08;
  localparam int REG_H_TIMING = 'h0C;
  localparam int REG_V_TIMING = 'h10;
  localparam int REG_H_SYNC = 'h14;
  localparam int REG_V_SYNC = 'h18;
  localparam int REG_LEAD = 'h1C;
  localparam int REG_EYE_BASE = 'h20;
  localparam int REG_EYE_PITCH = 'h24;
  localparam int REG_MESH_BASE = 'h28;
  localparam int REG_MESH_PITCH = 'h2C;
  localparam int REG_MESH_GRID = 'h30;
  localparam int REG_LENS_CENTER = 'h34;
  localparam int REG_POSE_TICK = 'h38;
  localparam int REG_LATE_COUNT = 'h40;
  localparam int REG_BAND_CYCLES = 'h44;
  localparam int REG_LATENCY = 'h48;
  localparam int REG_FETCH_BEATS = 'h4C;
  localparam int ID_VALUE = 32'h5752_5001;

  // Panel and buffer configuration as programmed
  int h_active = 144;
  int h_total = 180;
  int v_active = 32;
  int v_total = 38;
  int hs_start = 148;
  int hs_end = 156;
  int vs_start = 33;
  int vs_end = 34;
  int lead = 1200;
  longint eye_addr = 64'h10_0000_0000;
  int eye_pitch = 520;
  longint mesh_addr = 64'h20_0000_0000;
  int mesh_pitch = 141;
  int grid_nx = 2;
  int grid_ny = 2;
  int center_u = 2048 * 16;
  int center_v = 2048 * 16;
  int pose_tick = 1188;
  int tag_entries = 64;
  int core_resets = 0;
  bit bp_off = 0;
  real core_half_ns = 0.42085;

  // Calibrated meshes, values u_R v_R u_G v_G u_B v_B in Q12.4
  int mesh_value [MAX_MESHES][MAX_ROWS][MAX_VERTS][6];

  // Extrapolated pose and pupil that a band may use
  typedef struct {
    int off_u;
    int off_v;
    int rot;
    int pupil_x;
    int pupil_y;
  } pose_t;

  pose_t pose_history [$];
  int pose_floor = 0;

  // Band meshes of the receiver's candidates and one spare, [candidate][top or bottom][vertex][value]
  localparam int SPARE = CANDIDATES;
  int candidate_mesh [CANDIDATES + 1][2][MAX_VERTS][6];

  // Core cycle count, kept by the top
  longint cycle = 0;

  // Error count of the whole run
  int errors = 0;
  int reports = 0;

  // Fabric model knobs
  real latency_ns [2] = '{125.0, 125.0};
  real jitter_ns = 0.0;
  int ar_stall_permille = 0;
  int r_gap_permille = 0;
  int r_gap_max = 0;
  int r_gap_fixed = 0;
  bit r_pause = 0;
  int interleave_random = 1;
  int error_beats = 0;
  bit hold_armed = 0;
  longint hold_after = 0;
  int hold_skip = 0;
  int hold_seen = 0;
  bit hold_active = 0;
  bit hold_release = 0;
  longint hold_cycle = 0;
  longint hold_address = -1;
  longint held_address = -1;
  bit drop_check = 1;

  // Hold the tile read numbered skip (from 0) among those accepted from core cycle after on
  function automatic void arm_hold(longint after, int skip);
    hold_after = after;
    hold_skip = skip;
    hold_address = -1;
    held_address = -1;
    hold_seen = 0;
    hold_active = 0;
    hold_release = 0;
    hold_armed = 1;
  endfunction

  // Hold the first tile read of one address accepted from core cycle after on
  function automatic void arm_hold_address(longint after, longint address);
    arm_hold(after, 0);
    hold_address = address;
  endfunction

  // Fabric model counts
  longint ar_count [2] = '{0, 0};
  longint beat_count [2] = '{0, 0};
  longint burst_count = 0;
  longint interleaved_beats = 0;
  longint first_mesh_beat_cycle = -1;
  longint last_tile_ar_cycle = 0;
  bit log_reads = 0;
  longint read_log [$];

  // Pose source queue and counts
  logic [127:0] pose_queue [$];
  int pose_accepted = 0;
  longint pose_accept_cycle = 0;

  // Link receiver state and band log
  bit rx_locked = 0;
  bit rx_want_lock = 0;
  bit rx_check_pixels = 1;
  bit rx_late_allowed = 0;
  bit rx_expect_idle = 0;
  int rx_h = 0;
  int rx_v = 0;
  longint rx_frame_cycle = 0;
  longint rx_pixels = 0;
  longint rx_frames = 0;
  int rx_band_index = -1;
  longint rx_band_seq = 0;
  int rx_log_band [$];
  int rx_log_black [$];
  int rx_log_candidate [$];
  int rx_log_errors [$];
  longint rx_log_cycle [$];
  int rx_black_bands = 0;
  int rx_black_events = 0;
  int rx_band_matched = 0;
  longint rx_quiet_until = 0;

  // Sample that the receiver extrapolates itself, from its arrival in the core to each band's line 8
  bit rx_timed_pose = 0;
  logic [127:0] rx_timed_word = '0;
  longint rx_timed_arrival = 0;
  longint rx_timed_window = 96;

  // Pseudo-random numbers, own generator so that a simulator reseed moves nothing
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Report a failed check
  function automatic void fail(string text);
    errors++;
    if (reports < 40) $display("[%0t] BENCH FAIL %s", $realtime, text);
    reports++;
  endfunction

  function automatic int bands();
    return v_active / 16;
  endfunction

  function automatic int vertices();
    return h_active / 72 + 1;
  endfunction

  // Eye buffer texel, the reference model's pattern: (7x + 13y + 83c + (x >> 3)(y >> 3)) mod 256
  function automatic int texel(int color, int x, int y);
    return (7 * x + 13 * y + 83 * color + (x >> 3) * (y >> 3)) & 255;
  endfunction

  // Beat of the eye buffer at a byte address, or 0 with ok cleared
  function automatic logic [255:0] eye_beat(longint address, output bit ok);
    logic [255:0] beat;
    longint offset;
    longint record;
    int byte_offset;
    int half;
    int color;
    int tile_x;
    int tile_y;
    beat = '0;
    ok = 0;
    offset = address - eye_addr;
    if (offset < 0) return beat;
    record = offset >> 8;
    byte_offset = int'(offset & 255);
    if (byte_offset >= 192 || (byte_offset & 31) != 0) return beat;
    tile_x = int'(record % longint'(eye_pitch));
    tile_y = int'(record / longint'(eye_pitch));
    if (tile_x > 511 || tile_y > 511) return beat;
    half = byte_offset / 96;
    color = (byte_offset % 96) / 32;
    for (int r = 0; r < 4 + loop_slack; r++) begin
      for (int x = 0; x < 8 + loop_slack; x++) begin
        beat[8 * (8 * r + x) +: 8] = 8'(texel(color, tile_x * 8 + x, tile_y * 8 + half * 4 + r));
      end
    end
    ok = 1;
    return beat;
  endfunction

  // Byte n of mesh record (mesh, row); bytes past the vertices are filler
  function automatic int mesh_byte(int mesh, int row, int n);
    int vertex;
    int value;
    if (n >= 12 * vertices()) return 8'hA5 ^ (n & 8'hFF);
    vertex = n / 12;
    value = mesh_value[mesh][row][vertex][(n % 12) / 2];
    return (n & 1) ? (value >> 8) & 255 : value & 255;
  endfunction

  // Beat of a mesh record at a byte address
  function automatic logic [255:0] mesh_beat(longint address, output bit ok);
    logic [255:0] beat;
    longint offset;
    longint record;
    int mesh;
    int row;
    int index;
    beat = '0;
    ok = 0;
    offset = address - mesh_addr;
    if (offset < 0) return beat;
    record = offset >> 9;
    index = int'((offset & 511) >> 5);
    if ((offset & 31) != 0 || index > 11) return beat;
    mesh = int'(record / longint'(mesh_pitch));
    row = int'(record % longint'(mesh_pitch));
    if (mesh >= grid_nx * grid_ny || mesh >= MAX_MESHES || row > bands() || row >= MAX_ROWS) return beat;
    for (int n = 0; n < 32 + loop_slack; n++) beat[8 * n +: 8] = 8'(mesh_byte(mesh, row, 32 * index + n));
    ok = 1;
    return beat;
  endfunction

  function automatic bit in_eye_buffer(longint address);
    return address >= eye_addr && address < eye_addr + (longint'(511) * eye_pitch + 512) * 256;
  endfunction

  function automatic bit in_meshes(longint address);
    return address >= mesh_addr && address < mesh_addr + longint'(grid_nx * grid_ny) * mesh_pitch * 512;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_extend(int value, int width);
    int m;
    m = 1 << (width - 1);
    value = value & ((1 << width) - 1);
    return (value ^ m) - m;
  endfunction

  // Pose and pupil sample word
  function automatic logic [127:0] pose_word(int age, int off_u, int off_v, int rot, int off_u_rate,
                                             int off_v_rate, int rot_rate, int pupil_x, int pupil_y,
                                             int pupil_x_rate, int pupil_y_rate);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'(age);
    word[31:16] = 16'(off_u);
    word[47:32] = 16'(off_v);
    word[63:48] = 16'(rot);
    word[75:64] = 12'(off_u_rate);
    word[87:76] = 12'(off_v_rate);
    word[99:88] = 12'(rot_rate);
    word[107:100] = 8'(pupil_x);
    word[115:108] = 8'(pupil_y);
    word[121:116] = 6'(pupil_x_rate);
    word[127:122] = 6'(pupil_y_rate);
    return word;
  endfunction

  // Linear extrapolation of a sample over dt core cycles
  function automatic pose_t extrapolate(logic [127:0] word, longint dt);
    pose_t pose;
    longint rate;
    rate = longint'(sign_extend(int'(word[75:64]), 12));
    pose.off_u = clamp(sign_extend(int'(word[31:16]), 16) + int'((rate * dt) >>> 18), -32768, 32767);
    rate = longint'(sign_extend(int'(word[87:76]), 12));
    pose.off_v = clamp(sign_extend(int'(word[47:32]), 16) + int'((rate * dt) >>> 18), -32768, 32767);
    rate = longint'(sign_extend(int'(word[99:88]), 12));
    pose.rot = clamp(sign_extend(int'(word[63:48]), 16) + int'((rate * dt) >>> 18), -32768, 32767);
    rate = longint'(sign_extend(int'(word[121:116]), 6));
    pose.pupil_x = clamp(int'(word[107:100]) + int'((rate * dt) >>> 18), 0, 255);
    rate = longint'(sign_extend(int'(word[127:122]), 6));
    pose.pupil_y = clamp(int'(word[115:108]) + int'((rate * dt) >>> 18), 0, 255);
    return pose;
  endfunction

  // Blended and pose-corrected vertex row of one band into a candidate slot
  function automatic void build_candidate(int slot, int band, pose_t pose);
    int ix;
    int iy;
    int fx;
    int fy;
    int weight [4];
    int mesh [4];
    int blended [6];
    int row;
    longint sum;
    longint product;
    ix = pose.pupil_x >> 5;
    fx = pose.pupil_x & 31;
    if (ix > grid_nx - 2) begin
      ix = grid_nx - 2;
      fx = 31;
    end
    iy = pose.pupil_y >> 5;
    fy = pose.pupil_y & 31;
    if (iy > grid_ny - 2) begin
      iy = grid_ny - 2;
      fy = 31;
    end
    mesh[0] = iy * grid_nx + ix;
    mesh[1] = mesh[0] + 1;
    mesh[2] = mesh[0] + grid_nx;
    mesh[3] = mesh[0] + grid_nx + 1;
    weight[0] = (32 - fx) * (32 - fy);
    weight[1] = fx * (32 - fy);
    weight[2] = (32 - fx) * fy;
    weight[3] = fx * fy;
    for (int half = 0; half < 2 + loop_slack; half++) begin
      row = band + half;
      for (int i = 0; i < MAX_VERTS + loop_slack; i++) begin
        for (int j = 0; j < 6 + loop_slack; j++) begin
          sum = 512;
          for (int k = 0; k < 4 + loop_slack; k++) sum += longint'(weight[k]) * mesh_value[mesh[k]][row][i][j];
          blended[j] = int'(sum >> 10);
        end
        for (int c = 0; c < 3 + loop_slack; c++) begin
          product = longint'(pose.rot) * longint'(blended[2 * c + 1] - center_v);
          candidate_mesh[slot][half][i][2 * c] = clamp(blended[2 * c] + pose.off_u - int'(product >>> 15), 0, 65535);
          product = longint'(pose.rot) * longint'(blended[2 * c] - center_u);
          candidate_mesh[slot][half][i][2 * c + 1] = clamp(blended[2 * c + 1] + pose.off_v + int'(product >>> 15), 0, 65535);
        end
      end
    end
  endfunction

  // Integer and fraction of one coordinate of pixel (x, y) of a band
  function automatic void coordinate(int slot, int value, int x, int y, output int whole, output int fraction);
    int cell_index;
    int index;
    longint left;
    longint right;
    longint step;
    longint accumulator;
    cell_index = x / 72;
    index = x % 72;
    left = longint'(candidate_mesh[slot][0][cell_index][value]) * 16
           + longint'(candidate_mesh[slot][1][cell_index][value] - candidate_mesh[slot][0][cell_index][value]) * y;
    right = longint'(candidate_mesh[slot][0][cell_index + 1][value]) * 16
            + longint'(candidate_mesh[slot][1][cell_index + 1][value] - candidate_mesh[slot][0][cell_index + 1][value]) * y;
    step = ((right - left) * 58254) >>> 19;
    accumulator = (left << 3) + longint'(index) * step;
    accumulator = longint'(sign_extend(int'(accumulator & 64'hFF_FFFF), 24));
    if (accumulator < 0) begin
      whole = 0;
      fraction = 0;
    end else if ((accumulator >> 11) >= 4095) begin
      whole = 4094;
      fraction = 63;
    end else begin
      whole = int'(accumulator >> 11);
      fraction = int'((accumulator >> 5) & 63);
    end
  endfunction

  // Reference pixel {B, G, R} of a candidate band mesh
  function automatic int expected_pixel(int slot, int x, int y);
    int u0;
    int v0;
    int fu;
    int fv;
    int a;
    int b;
    int c;
    int pixel;
    pixel = 0;
    for (int color = 0; color < 3 + loop_slack; color++) begin
      coordinate(slot, 2 * color, x, y, u0, fu);
      coordinate(slot, 2 * color + 1, x, y, v0, fv);
      a = texel(color, u0, v0) * (64 - fu) + texel(color, u0 + 1, v0) * fu;
      b = texel(color, u0, v0 + 1) * (64 - fu) + texel(color, u0 + 1, v0 + 1) * fu;
      c = a * (64 - fv) + b * fv;
      pixel |= ((c + 512) >> 10) << (10 * color);
    end
    return pixel;
  endfunction

  // Whether a candidate band mesh keeps the specification's mesh limits: scale, slope and color spread
  function automatic bit within_limits(int slot, output string why);
    int u0 [3];
    int v0 [3];
    int fu [3];
    int fv [3];
    int u1;
    int v1;
    int f1;
    int g1;
    real du;
    real dv;
    real scale;
    real slope;
    int spread_u;
    int spread_v;
    int low;
    int high;
    scale = 0.0;
    slope = 0.0;
    spread_u = 0;
    spread_v = 0;
    for (int y = 0; y < 16 + loop_slack; y++) begin
      for (int x = 0; x < h_active; x++) begin
        for (int c = 0; c < 3 + loop_slack; c++) begin
          coordinate(slot, 2 * c, x, y, u0[c], fu[c]);
          coordinate(slot, 2 * c + 1, x, y, v0[c], fv[c]);
          if (x % 72 == 0) begin
            coordinate(slot, 2 * c, x + 71, y, u1, f1);
            coordinate(slot, 2 * c + 1, x + 71, y, v1, g1);
            du = (real'(u1) + real'(f1) / 64.0 - real'(u0[c]) - real'(fu[c]) / 64.0) / 71.0;
            dv = (real'(v1) + real'(g1) / 64.0 - real'(v0[c]) - real'(fv[c]) / 64.0) / 71.0;
            if (du < 0.0) du = -du;
            if (dv < 0.0) dv = -dv;
            if (du > scale) scale = du;
            if (dv > slope) slope = dv;
          end
        end
        low = u0[0];
        high = u0[0];
        for (int c = 1; c < 3 + loop_slack; c++) begin
          if (u0[c] < low) low = u0[c];
          if (u0[c] > high) high = u0[c];
        end
        if (high - low > spread_u) spread_u = high - low;
        low = v0[0];
        high = v0[0];
        for (int c = 1; c < 3 + loop_slack; c++) begin
          if (v0[c] < low) low = v0[c];
          if (v0[c] > high) high = v0[c];
        end
        if (high - low > spread_v) spread_v = high - low;
      end
    end
    why = $sformatf("scale %0.3f, slope %0.3f, color spread %0d in u and %0d in v", scale, slope, spread_u, spread_v);
    return scale <= 1.25 && slope <= 0.25 && spread_u <= 12 && spread_v <= (tag_entries >= 48 ? 12 : 4);
  endfunction

  // Byte address of the tile read that holds texel (x, y) of one color
  function automatic longint texel_read(int color, int x, int y);
    return eye_addr + (longint'(y >> 3) * eye_pitch + longint'(x >> 3)) * 256 + ((y >> 2) & 1) * 96 + color * 32;
  endfunction

  // Tile reads that the footprints of a candidate band's pixels use
  bit needed_reads [longint];

  function automatic void band_reads(int slot);
    int u0;
    int v0;
    int fu;
    int fv;
    needed_reads.delete();
    for (int y = 0; y < 16 + loop_slack; y++) begin
      for (int x = 0; x < h_active; x++) begin
        for (int color = 0; color < 3 + loop_slack; color++) begin
          coordinate(slot, 2 * color, x, y, u0, fu);
          coordinate(slot, 2 * color + 1, x, y, v0, fv);
          for (int k = 0; k < 4 + loop_slack; k++) needed_reads[texel_read(color, u0 + (k & 1), v0 + (k >> 1))] = 1;
        end
      end
    end
  endfunction

  // Distinct tiles among the needed reads
  function automatic int needed_tiles();
    bit tiles [longint];
    foreach (needed_reads[address]) tiles[(address - eye_addr) >> 8] = 1;
    return tiles.size();
  endfunction

  // Distinct tiles that the 8 pixels of a span touch, all colors
  function automatic int span_tiles(int slot, int x, int y);
    int tiles [$];
    int u0;
    int v0;
    int fu;
    int fv;
    int key;
    bit found;
    for (int p = x; p < x + 8; p++) begin
      for (int color = 0; color < 3 + loop_slack; color++) begin
        coordinate(slot, 2 * color, p, y, u0, fu);
        coordinate(slot, 2 * color + 1, p, y, v0, fv);
        for (int k = 0; k < 4 + loop_slack; k++) begin
          key = (((u0 + (k & 1)) >> 3) << 9) | ((v0 + (k >> 1)) >> 3);
          found = 0;
          foreach (tiles[t]) if (tiles[t] == key) found = 1;
          if (!found) tiles.push_back(key);
        end
      end
    end
    return tiles.size();
  endfunction

  // Store one vertex value, rounded and held to 16 bits
  function automatic void set_vertex(int mesh, int row, int vertex, int value, real texels);
    mesh_value[mesh][row][vertex][value] = clamp(int'(texels * 16.0), 0, 65535);
  endfunction

  // Clear every calibrated mesh to a filler pattern
  function automatic void clear_meshes();
    for (int m = 0; m < MAX_MESHES + loop_slack; m++)
      for (int r = 0; r < MAX_ROWS + loop_slack; r++)
        for (int i = 0; i < MAX_VERTS + loop_slack; i++)
          for (int j = 0; j < 6 + loop_slack; j++)
            mesh_value[m][r][i][j] = 16 * (1000 + 37 * m + 3 * i + j);
  endfunction

  // Radial pre-warp of the 2160 x 2160 panel onto a 2304 x 2304 eye buffer, as the reference model's lens
  // case: scale 0.76, k1 0.12 changed 3% a mesh step, color scales 0.9975, 1, 1.0025, pupil swim 8 texels
  function automatic void mesh_lens();
    real px;
    real py;
    real radial;
    real k1;
    real chroma [3] = '{0.9975, 1.0, 1.0025};
    int mesh_x;
    int mesh_y;
    clear_meshes();
    for (int m = 0; m < 4 + loop_slack; m++) begin
      mesh_x = m % 2;
      mesh_y = m / 2;
      k1 = 0.12 * (1.0 + 0.03 * real'(mesh_x + mesh_y - 1));
      for (int r = 0; r <= bands(); r++) begin
        for (int i = 0; i < 31 + loop_slack; i++) begin
          px = (real'(72 * i) - 1080.0) / 1080.0;
          py = (real'(16 * r) - 1080.0) / 1080.0;
          for (int c = 0; c < 3 + loop_slack; c++) begin
            radial = 0.76 * (1.0 + k1 * (px * px + py * py)) * chroma[c];
            set_vertex(m, r, i, 2 * c, 1152.0 + 8.0 * (real'(mesh_x) - 0.5) + 1080.0 * px * radial);
            set_vertex(m, r, i, 2 * c + 1, 1152.0 + 8.0 * (real'(mesh_y) - 0.5) + 1080.0 * py * radial);
          end
        end
      end
    end
  endfunction

  // Calibrated meshes from a file of 16 beats a record, records in mesh_pitch order, as the model writes them
  function automatic bit load_meshes(string path, int meshes, int rows);
    int file;
    logic [255:0] beat;
    int beat_index;
    int n;
    int status;
    file = $fopen(path, "r");
    if (file == 0) return 0;
    clear_meshes();
    for (int m = 0; m < meshes; m++) begin
      for (int r = 0; r < rows; r++) begin
        for (beat_index = 0; beat_index < 16 + loop_slack; beat_index++) begin
          status = $fscanf(file, "%h", beat);
          if (status != 1) begin
            $fclose(file);
            return 0;
          end
          if (r < MAX_ROWS) begin
            for (n = 0; n < 32 + loop_slack; n++) begin
              if (32 * beat_index + n < 372) begin
                if ((n & 1) == 0)
                  mesh_value[m][r][(32 * beat_index + n) / 12][((32 * beat_index + n) % 12) / 2] = int'(beat[8 * n +: 8]);
                else
                  mesh_value[m][r][(32 * beat_index + n) / 12][((32 * beat_index + n) % 12) / 2] |=
                    int'(beat[8 * n +: 8]) << 8;
              end
            end
          end
        end
      end
    end
    $fclose(file);
    return 1;
  endfunction

  // Affine mesh of a small panel: u = u0 + du x + dv_u y, v = v0 + dv y + slope x, texels,
  // color c displaced by (c * color_u, c * color_v), mesh m by (m * swim, -m * swim / 2)
  function automatic void mesh_affine(real u0, real v0, real du, real dv, real slope, real shear,
                                      real color_u, real color_v, real swim);
    real x;
    real y;
    clear_meshes();
    for (int m = 0; m < grid_nx * grid_ny; m++) begin
      for (int r = 0; r <= bands(); r++) begin
        for (int i = 0; i < MAX_VERTS + loop_slack; i++) begin
          x = real'(72 * i);
          y = real'(16 * r);
          for (int c = 0; c < 3 + loop_slack; c++) begin
            set_vertex(m, r, i, 2 * c, u0 + du * x + shear * y + real'(c) * color_u + real'(m) * swim);
            set_vertex(m, r, i, 2 * c + 1, v0 + dv * y + slope * x + real'(c) * color_v - real'(m) * swim / 2.0);
          end
        end
      end
    end
  endfunction

  // Pose with no rates, as the band uses it
  function automatic pose_t still_pose(int off_u, int off_v, int rot, int pupil_x, int pupil_y);
    pose_t pose;
    pose.off_u = off_u;
    pose.off_v = off_v;
    pose.rot = rot;
    pose.pupil_x = pupil_x;
    pose.pupil_y = pupil_y;
    return pose;
  endfunction

endpackage
