// Shared sizes, field layouts and encodings
package pcf_pkg;

  // Pixel lanes per partition (2 to 4)
  localparam int LANES = 4;

  // Level sizes
  localparam int PARTS = 4;
  localparam int BANKS = 16;
  localparam int ROB_SLOTS = 64;
  localparam int L2_IDS = 16;

  // Scan chains: each partition owns PART_CHAINS, extended at the top; the top adds TOP_CHAINS of its own
  localparam int PART_CHAINS = 13;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CHAINS;

  // L2 interface assumption and the reset drain that follows from it
  localparam int L2_MAX_LATENCY = 512;
  localparam int L2_DRAIN_CYCLES = L2_MAX_LATENCY + 64;

  // Widths
  localparam int REQ_W = 590;
  localparam int RES_W = 75;
  localparam int FILL_W = 256;
  localparam int LINE_ADDR_W = 33;

  // Compare functions, tested as reference OP texel
  typedef enum logic [2:0] {
    CMP_NEVER    = 3'd0,
    CMP_LESS     = 3'd1,
    CMP_EQUAL    = 3'd2,
    CMP_LEQUAL   = 3'd3,
    CMP_GREATER  = 3'd4,
    CMP_NOTEQUAL = 3'd5,
    CMP_GEQUAL   = 3'd6,
    CMP_ALWAYS   = 3'd7
  } cmp_func_e;

  // Pixel: texel coordinates U12.12, receiver depth D32F
  typedef struct packed {
    logic [31:0] z;
    logic [23:0] v;
    logic [23:0] u;
  } pixel_t;

  // Request word, req_quad[589:0]; tag in the low bits
  typedef struct packed {
    logic [4:0]         limit;
    logic [2:0]         func;
    logic signed [31:0] bias;
    logic [11:0]        height_m1;
    logic [11:0]        width_m1;
    logic [27:0]        base;
    logic signed [32:0] dzdy;
    logic signed [32:0] dzdx;
    logic signed [24:0] dvdy;
    logic signed [24:0] dudy;
    logic signed [24:0] dvdx;
    logic signed [24:0] dudx;
    pixel_t [3:0]       pix;
    logic [3:0]         mask;
    logic [7:0]         tag;
  } quad_t;

  // Result status bits
  localparam int ST_CLIP = 0;
  localparam int ST_FILL_ERROR = 1;
  localparam int ST_DEGENERATE = 2;

  // Result word, res_data[74:0]
  typedef struct packed {
    logic [2:0]       status;
    logic [7:0]       tag;
    logic [3:0][15:0] cov;
  } result_t;

  // Tile descriptor: map base (4 KB units), map size, origin x/8 and y/4
  typedef struct packed {
    logic [27:0] base;
    logic [11:0] height_m1;
    logic [11:0] width_m1;
    logic [9:0]  oy4;
    logic [8:0]  ox8;
  } tile_t;

  // Partition command: a quad (load = 0) or a tile load (load = 1)
  typedef struct packed {
    tile_t              tile;
    logic [4:0]         limit;
    logic [2:0]         func;
    logic signed [31:0] bias;
    logic signed [32:0] dzdy;
    logic signed [32:0] dzdx;
    logic signed [24:0] dvdy;
    logic signed [24:0] dudy;
    logic signed [24:0] dvdx;
    logic signed [24:0] dudx;
    pixel_t [3:0]       pix;
    logic [3:0]         mask;
    logic [5:0]         slot;
    logic               load;
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);
  localparam int TILE_W = $bits(tile_t);

  // Fill sector position inside the 64x64 window: x/4 and y/2, modulo 64
  typedef struct packed {
    logic [4:0] row;
    logic [3:0] col;
  } sector_t;

  // MBIST broadcast command to every collar
  typedef struct packed {
    logic       mode;
    logic       valid;
    logic       write;
    logic       compare;
    logic       background;
    logic [7:0] addr;
  } mbist_cmd_t;

  localparam int MBIST_CMD_W = $bits(mbist_cmd_t);
  localparam int MBIST_MACROS = PARTS * BANKS + 13;

endpackage
