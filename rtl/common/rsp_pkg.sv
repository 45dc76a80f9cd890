// Shared sizes and stream formats of the receiver and signal processor
package rsp_pkg;

  // dwell and gate grid
  localparam int PULSES       = 128;
  localparam int GATES_MAX    = 1840;
  localparam int GRID_CYCLES  = 160;
  localparam int BURST_CYCLES = 8;
  localparam int BURST_MAX    = 32;
  localparam int RADIALS      = 360;

  // sample widths
  localparam int ADC_BITS = 14;
  localparam int IQ_BITS  = 18;

  typedef logic signed [ADC_BITS-1:0] adc_sample_t;

  typedef struct packed {
    logic signed [IQ_BITS-1:0] i;
    logic signed [IQ_BITS-1:0] q;
  } iq_t;

  // PRT ratio classes
  typedef enum logic [1:0] {
    RATIO_UNIFORM = 2'd0,
    RATIO_2_3     = 2'd1,
    RATIO_3_4     = 2'd2
  } ratio_t;

  // Issued by the pulse timer at the trigger, kept by every unit that needs
  // the pulse's context. Azimuth is binary angle, 65,536 counts per turn.
  // t1 and interval are in gate ticks.
  typedef struct packed {
    ratio_t      ratio;
    logic [15:0] t1;
    logic [15:0] interval;
    logic [15:0] pulse;
    logic [15:0] radial;
    logic [6:0]  index;
    logic [15:0] azimuth;
    logic        prt_sel;
    logic [10:0] gates;
  } pulse_info_t;

  // One entry per gate-grid tick. gate_en marks ticks that are gates of the
  // current pulse, first and last mark gate 0 and gate gates-1.
  typedef struct packed {
    logic        gate_en;
    logic        first;
    logic        last;
    logic [10:0] gate;
    logic [15:0] pulse;
  } tick_tag_t;

  // Burst fit result, one per pulse
  typedef struct packed {
    logic [15:0] pulse;
    logic [15:0] phase;
    logic [15:0] amplitude;
    logic        missing;
  } fit_t;

  // Derotated gate pair, H and V of the same gate, written as two SRAM words
  typedef struct packed {
    logic [6:0]  index;
    logic [10:0] gate;
    logic        first;
    logic        last;
  } gate_tag_t;

  // Per-radial context carried from the corner turn writer to the framer.
  // reason is the invalid-radial reason of a cut or dropped radial.
  typedef struct packed {
    ratio_t      ratio;
    logic [15:0] t1;
    logic [3:0]  reason;
    logic [15:0] radial;
    logic [15:0] azimuth_first;
    logic [15:0] azimuth_last;
    logic [10:0] gates;
    logic [7:0]  missing_fits;
    logic        invalid;
  } radial_info_t;

  // Moment codes of one gate
  typedef struct packed {
    logic [15:0] flags;
    logic [15:0] rhohv;
    logic [15:0] phidp;
    logic [15:0] zdr;
    logic [15:0] width;
    logic [15:0] velocity;
    logic [15:0] reflectivity;
  } moments_t;

  // invalid-radial reasons
  localparam logic [3:0] INVALID_OVERRUN  = 4'd2;
  localparam logic [3:0] INVALID_LOADING  = 4'd5;
  localparam logic [3:0] INVALID_MISMATCH = 4'd6;

  // register bus status
  typedef enum logic [1:0] {
    RB_OK          = 2'd0,
    RB_DOMAIN_DOWN = 2'd1,
    RB_NO_REGISTER = 2'd2,
    RB_REFUSED     = 2'd3
  } rb_status_t;

endpackage
