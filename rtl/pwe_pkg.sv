// ===========================================================================
// pwe_pkg.sv : sizes, formats and configuration type
// ===========================================================================

package pwe_pkg;

  // sizing
  localparam int LANES      = 1;
  localparam int ANTENNAS   = 4;
  localparam int SYMBOLS    = 4;

  // ring and jobs
  localparam int RING_SLOTS = 4608;
  localparam int SLOT_W     = 13;
  localparam int JOB_LEN    = 1152;
  localparam int JOB_MARGIN = 64;

  // FFT and tones
  localparam int FFT_N      = 1024;
  localparam int TONES      = 612;
  localparam int Y_W        = 22;
  localparam int H_W        = 32;
  localparam int SUM_W      = 42;

  // frame tag carried through the FFT
  typedef struct packed {
    logic       real_frame;
    logic       pass2;
    logic [1:0] symbol;
    logic [1:0] antenna;
  } frame_tag_t;

  // configuration, live in the register block and shadowed in the core
  typedef struct packed {
    logic [9:0]       n_id;
    logic [31:0]      nco_inc;
    logic [2:0]       mu;
    logic [3:0]       prod_shift;
    logic [3:0]       ho_shift;
    logic [8:0]       guard;
    logic [3:0][12:0] win;
    logic [3:0][6:0]  refmap;
    logic [3:0][30:0] seed;
  } pwe_config_t;

endpackage
