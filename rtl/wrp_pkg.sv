// Helsingor-WRP shared types

package wrp_pkg;

  // Panel and mesh geometry
  localparam int CELL_W = 72;
  localparam int SPAN_W = 8;
  localparam int BAND_LINES = 16;
  localparam int MAX_VERTICES = 64;

  // Source coordinates
  localparam int COORD_W = 12;
  localparam int FRAC_W = 6;
  localparam int TILE_W = 9;
  localparam int ACC_W = 24;

  // Vertex values are unsigned Q12.4 texels
  localparam int VALUE_W = 16;

  // Tile cache
  localparam int SLOT_W = 6;
  localparam int BANK_ADDR_W = 7;
  localparam int LANE_W = 3;
  localparam int TEXEL_W = 8;
  localparam int OUT_W = 10;

  localparam int BAND_TAG_W = 2;

  // Half-tile fill states
  typedef enum logic [1:0] {
    HALF_ABSENT = 2'd0,
    HALF_REQUESTED = 2'd1,
    HALF_VALID = 2'd2
  } half_state_t;

  // Pixel bookkeeping carried down the pipeline
  typedef struct packed {
    logic [BAND_TAG_W-1:0] band;
    logic first_in_band;
    logic last_in_band;
    logic last_in_span;
  } pixel_meta_t;

  // One bank read of the 2x2 footprint
  typedef struct packed {
    logic [TILE_W-1:0] tile_x;
    logic [TILE_W-1:0] tile_y;
    logic half;
    logic [LANE_W-1:0] lane;
  } bank_key_t;

  // One color at C3 and in the replay queue
  typedef struct packed {
    bank_key_t [3:0] bank;
    logic [FRAC_W-1:0] frac_u;
    logic [FRAC_W-1:0] frac_v;
    logic odd_u;
    logic odd_v;
  } color_key_t;

  typedef struct packed {
    pixel_meta_t meta;
    color_key_t [2:0] color;
  } pixel_key_t;

  // One bank read after the tag compare
  typedef struct packed {
    logic [BANK_ADDR_W-1:0] addr;
    logic [LANE_W-1:0] lane;
  } bank_read_t;

  typedef struct packed {
    bank_read_t [3:0] bank;
    logic [FRAC_W-1:0] frac_u;
    logic [FRAC_W-1:0] frac_v;
    logic odd_u;
    logic odd_v;
  } color_read_t;

  typedef struct packed {
    pixel_meta_t meta;
    color_read_t [2:0] color;
  } pixel_read_t;

  // Footprint texels, ordered t00, t10, t01, t11
  typedef struct packed {
    logic [3:0][TEXEL_W-1:0] texel;
    logic [FRAC_W-1:0] frac_u;
    logic [FRAC_W-1:0] frac_v;
  } color_texels_t;

  typedef struct packed {
    pixel_meta_t meta;
    color_texels_t [2:0] color;
  } pixel_texels_t;

  // Span footprint from the walker's interpolator
  typedef struct packed {
    logic [COORD_W-1:0] u_min;
    logic [COORD_W-1:0] u_max;
    logic [COORD_W-1:0] v_min;
    logic [COORD_W-1:0] v_max;
  } color_span_t;

  typedef struct packed {
    logic [BAND_TAG_W-1:0] band;
    logic last_in_band;
    color_span_t [2:0] color;
  } span_t;

  // Configuration, as the core sees it
  typedef struct packed {
    logic enable;
    logic bp_off;
    logic [11:0] h_active;
    logic [11:0] h_total;
    logic [11:0] v_active;
    logic [11:0] v_total;
    logic [11:0] hs_start;
    logic [11:0] hs_end;
    logic [11:0] vs_start;
    logic [11:0] vs_end;
    logic [19:0] lead;
    logic [31:0] eye_base;
    logic [9:0] eye_pitch;
    logic [30:0] mesh_base;
    logic [15:0] mesh_pitch;
    logic [3:0] grid_nx;
    logic [3:0] grid_ny;
    logic [15:0] center_u;
    logic [15:0] center_v;
    logic [15:0] tick;
  } cfg_t;

  // Status, from the core
  typedef struct packed {
    logic core_alive;
    logic fab_alive;
    logic [15:0] late_count;
    logic [17:0] band_cycles;
    logic [7:0] latency;
    logic [23:0] fetch_beats;
    logic axi_error;
  } status_t;

endpackage
