package tex_pkg;

  localparam int TAGS       = 32;
  localparam int TILE_W     = 35;
  localparam int COORD_W    = 13;
  localparam int TEXELS     = 16;
  localparam int CANDIDATES = 5;
  localparam int ENTRY_W    = 3;

  typedef enum logic [1:0] {
    FILTER_POINT     = 2'd0,
    FILTER_BILINEAR  = 2'd1,
    FILTER_TRILINEAR = 2'd2,
    FILTER_RESERVED  = 2'd3
  } filter_t;

  // texel coordinate in unsigned 12.8
  typedef struct packed {
    logic [19:0] v;
    logic [19:0] u;
  } coord_t;

  // shader request, 192 bits
  typedef struct packed {
    logic [6:0]   reserved;
    logic [7:0]   tag;
    logic [1:0]   filter;
    logic [7:0]   lod_frac;
    logic [3:0]   level;
    logic [2:0]   slot;
    coord_t [3:0] pixel;
  } request_t;

  // shader result, 136 bits
  typedef struct packed {
    logic [7:0]       tag;
    logic [3:0][31:0] color;
  } result_t;

  // texture descriptor as stored
  typedef struct packed {
    logic [3:0]  height_log2;
    logic [3:0]  width_log2;
    logic        clamp_v;
    logic        clamp_u;
    logic [34:0] base;
  } descriptor_t;

  // geometry of the level that a pass samples
  typedef struct packed {
    logic [3:0]  width_log2;
    logic [3:0]  height_log2;
    logic [3:0]  row_tiles_log2;
    logic        clamp_u;
    logic        clamp_v;
    logic [34:0] base;
  } level_t;

  // one pass of a quad, from address generation to the merge stage
  typedef struct packed {
    logic                       replay;
    logic [ENTRY_W-1:0]         entry;
    logic                       second;
    logic                       trilinear;
    logic                       point;
    logic [7:0]                 tag;
    logic [7:0]                 lod_frac;
    level_t                     level;
    logic [3:0][COORD_W-1:0]    x0;
    logic [3:0][COORD_W-1:0]    y0;
    logic [3:0][7:0]            fx;
    logic [3:0][7:0]            fy;
    logic [15:0]                needed;
    logic                       fits_one;
    logic [4:0][COORD_W-1:0]    window_x;
    logic [4:0][COORD_W-1:0]    window_y;
    logic [4:0][15:0]           in_window;
    logic [4:0][15:0][3:0]      position;
    request_t                   request;
    descriptor_t                descriptor;
  } pass_t;

  // one window or fill bubble, from the merge stage to the tag stage
  typedef struct packed {
    logic                       lookup;
    logic                       fill;
    logic [ENTRY_W-1:0]         entry;
    logic                       round_end;
    level_t                     level;
    logic [COORD_W-1:0]         x;
    logic [COORD_W-1:0]         y;
    logic [15:0]                texels;
    logic [15:0][3:0]           position;
  } window_t;

  // tag stage outcome for the entry control
  typedef struct packed {
    logic                       valid;
    logic [ENTRY_W-1:0]         entry;
    logic [15:0]                served;
    logic [TAGS-1:0]            hold;
    logic                       no_victim;
    logic                       round_end;
  } lookup_t;

  // crossbar control, aligned with the capture registers
  typedef struct packed {
    logic                       valid;
    logic [ENTRY_W-1:0]         entry;
    logic [15:0]                write;
    logic [15:0][3:0]           position;
    logic [8:0][3:0]            source;
  } crossbar_t;

  typedef enum logic [1:0] {
    LANE_SINGLE     = 2'd0,
    LANE_FIRST      = 2'd1,
    LANE_SECOND     = 2'd2,
    LANE_LOAD_FIRST = 2'd3
  } lane_kind_t;

  // one cycle of work for both filter lanes
  typedef struct packed {
    logic                       valid;
    lane_kind_t                 kind;
    logic [ENTRY_W-1:0]         entry;
    logic                       half;
    logic                       stored_first;
    logic [ENTRY_W-1:0]         result_entry;
    logic                       result_generation;
    logic [1:0][7:0]            fx;
    logic [1:0][7:0]            fy;
    logic [7:0]                 lod_frac;
    logic [7:0]                 tag;
  } lane_cmd_t;

  // a pass-one result written back by the lanes
  typedef struct packed {
    logic                       valid;
    logic [ENTRY_W-1:0]         entry;
    logic                       generation;
    logic                       half;
  } lane_write_t;

endpackage
