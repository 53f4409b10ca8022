package fpe_pkg;

  // Frame geometry
  localparam int BEATS_PER_LINE_MAX = 1920;
  localparam int FRAME_LINES_MAX = 3840;
  localparam int PACKED_LINE_PIXELS = 2048;
  localparam int PACKED_LINE_WORDS = 512;

  // Compressor
  localparam int CANDIDATES_MAX = 6;
  localparam int COARSEST_STEP = 9;
  localparam int BLOCK_BITS_MAX = 256;

  // Datapath settings, copied into a frame snapshot on each TUSER beat
  typedef struct packed {
    logic [11:0] frame_lines;
    logic [11:0] gaze_x;
    logic [11:0] gaze_y;
    logic [3:0] gaze_ring;
    logic [15:1] density;
    logic [5:0][11:0] row_coef_2;
    logic [5:0][11:0] row_coef_4;
    logic [3:0][11:0] col_coef_2;
    logic [3:0][11:0] col_coef_4;
    logic [10:0] budget;
    logic [4:0][3:0] steps;
  } settings_t;

endpackage
