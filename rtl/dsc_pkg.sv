// Shared sizes, types and unit records of the encoder
package dsc_pkg;

  // Engine size
  localparam int SLICES = 2;
  localparam int SLICE_BITS = (SLICES > 1) ? $clog2(SLICES) : 1;
  localparam int SUBSTREAMS = 3;
  localparam int LANES = 4;

  // Components
  localparam int Y_BITS = 10;
  localparam int C_BITS = 11;
  localparam int QP_BITS = 5;
  localparam int QP_MAX = 19;
  // QPs that a group can lead to: P's nine pairs of fullness band and step, then MPP's and ICH's
  localparam int QP_CANDIDATES = 11;
  localparam int RESIDUAL_BITS = 12;
  localparam int MAX_SE = 32;
  localparam int MUX_WORD_BITS = 64;
  localparam int HISTORY_ENTRIES = 32;
  localparam int HISTORY_OFFERED_OLD = 26;

  // Rate control tables
  localparam int RC_THRESHOLDS = 14;
  localparam int RC_RANGES = 15;

  // Line store and rate buffer sizes
  localparam int MAX_SLICE_GROUPS = 640;
  localparam int MIN_SLICE_GROUPS = 16;
  localparam int RATE_BUFFER_WORDS = 256;
  localparam int RATE_BUFFER_HIGH = 192;
  localparam int BALANCE_FIFO_WORDS = 64;

  // Lane start code
  localparam logic [15:0] LANE_START_CODE = 16'hD5C3;

  typedef enum logic [1:0] {
    MODE_P   = 2'd0,
    MODE_MPP = 2'd1,
    MODE_ICH = 2'd2
  } mode_e;

  typedef struct packed {
    logic [C_BITS-1:0] cg;
    logic [C_BITS-1:0] co;
    logic [Y_BITS-1:0] y;
  } pixel_t;

  // Active parameter set, as committed over the ring
  typedef struct packed {
    logic [9:0] slice_groups;
    logic [11:0] slice_height;
    logic [9:0] bpp;
    logic [QP_BITS-1:0] initial_qp;
    logic [3:0] line_buf_depth;
    logic [13:0] rc_model_size;
    logic [7:0] rc_tgt_offset_hi;
    logic [7:0] rc_tgt_offset_lo;
    logic [RC_THRESHOLDS-1:0][7:0] rc_buf_thresh;
    logic [RC_RANGES-1:0][QP_BITS-1:0] rc_min_qp;
    logic [RC_RANGES-1:0][QP_BITS-1:0] rc_max_qp;
  } params_t;

  // Front end to loop core: one group, presented in its slice's slot
  typedef struct packed {
    logic [SLICE_BITS-1:0] slice;
    logic first;
    logic last;
    logic line0;
    logic col0;
    logic [2:0][$bits(pixel_t)-1:0] orig;
    logic [$bits(pixel_t)-1:0] above_b;
    logic [$bits(pixel_t)-1:0] above_c;
    logic [$bits(pixel_t)-1:0] above_d;
    logic [$bits(pixel_t)-1:0] above_e;
    logic use_bp;
    logic [3:0] bp_vector;
  } group_t;

  // Loop core back to the line store: a group's reconstruction
  typedef struct packed {
    logic [SLICE_BITS-1:0] slice;
    logic [2:0][$bits(pixel_t)-1:0] rec;
  } recon_t;

  // Loop core to entropy coder: a group's symbols
  typedef struct packed {
    logic [SLICE_BITS-1:0] slice;
    logic first;
    logic last;
    logic [1:0] mode;
    logic [2:0][3:0] coded_size;
    logic [2:0][3:0] prefix_zeros;
    logic [2:0][2:0][RESIDUAL_BITS-1:0] residual;
    logic [2:0][4:0] ich_index;
    logic [2:0][5:0] substream_bits;
  } symbols_t;

endpackage
