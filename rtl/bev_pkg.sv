// ============================================================================
// bev_pkg.sv: shared sizes and bus types of bev_gather
// ============================================================================

package bev_pkg;

  // Sizes
  localparam int CAMERAS      = 6;
  localparam int SLOTS        = 16;
  localparam int BANKS        = 4;
  localparam int BANK_SLOTS   = 4;
  localparam int CONTEXTS     = 8;
  localparam int CHANNELS     = 16;
  localparam int POINTS       = 8;
  localparam int PARK_DEPTH   = 32;
  localparam int MULTS        = 11;
  localparam int BANK_CHAINS  = 4;
  localparam int TOP_CHAINS   = 16;
  localparam int SCAN_CHAINS  = BANKS * BANK_CHAINS + TOP_CHAINS;
  localparam int RING_NODE    = 1;

  // Bank port widths
  localparam int TAG_W        = 5;
  localparam int PIXEL_W      = 128;
  localparam int BEAT_W       = 256;
  localparam int RETURN_W     = 256;

  // Active configuration, core domain
  typedef struct packed {
    logic [CAMERAS-1:0][11:0][15:0] matrix;
    logic [CAMERAS-1:0][3:0]        bank_mask;
    logic [15:0]                    origin_x;
    logic [15:0]                    origin_y;
    logic [3:0]                     grid_shift;
    logic [15:0]                    pillar_step;
    logic [10:0]                    image_width;
    logic [10:0]                    image_height;
    logic [15:0]                    depth_min;
    logic [15:0]                    depth_max;
    logic [6:0]                     self_test;
  } config_t;

  // World point, cell_front to proj_lane
  typedef struct packed {
    logic [2:0]  camera;
    logic [2:0]  cell_context;
    logic        frame;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
  } point_t;

  // Projected point, proj_lane to tile_dir
  typedef struct packed {
    logic [2:0]  camera;
    logic [2:0]  cell_context;
    logic        frame;
    logic        visible;
    logic [7:0]  tile_x;
    logic [7:0]  tile_y;
    logic [3:0]  pixel_x;
    logic [3:0]  pixel_y;
    logic [5:0]  frac_x;
    logic [5:0]  frac_y;
  } sample_t;

  // Bank request, lane request register and park entry
  typedef struct packed {
    logic [1:0]  bank;
    logic [1:0]  slot;
    logic [3:0]  pixel_x;
    logic [3:0]  pixel_y;
    logic [5:0]  frac_x;
    logic [5:0]  frac_y;
    logic [2:0]  cell_context;
  } request_t;

endpackage
