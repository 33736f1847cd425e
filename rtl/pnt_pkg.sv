// Shared types and constants of the phase-noise tracker.
package pnt_pkg;

  // CONFIGURATION
  typedef struct packed {
    logic [1:0]             stream_en;
    logic [3:0]             loop_en;   // RX0, RX1, TX0, TX1
    logic                   lms_en;
    logic [1:0][2:0]        qam;       // 0..4 = 4 to 1024 points
    logic [3:0][3:0]        kp;
    logic [3:0][3:0]        ki;
    logic [4:0]             mu;
    logic [13:0]            lock_thr;
    logic [3:0][1:0][15:0]  map;       // [oscillator][stream]
    logic [1:0][1:0][15:0]  w_init_re; // [row][column]
    logic [1:0][1:0][15:0]  w_init_im;
  } pnt_config_t;

  localparam int CONFIG_BITS = $bits(pnt_config_t);

  // OSCILLATORS
  localparam int OSC_RX0 = 0;
  localparam int OSC_RX1 = 1;
  localparam int OSC_TX0 = 2;
  localparam int OSC_TX1 = 3;

  // WIDTHS
  localparam int SAMPLE_W = 10;
  localparam int SINCOS_W = 12;
  localparam int X_W      = 12;
  localparam int COEF_W   = 16;
  localparam int SOFT_W   = 14;
  localparam int PE_W     = 16;
  localparam int PHASE_W  = 24;

endpackage
