// Shared sizes, latencies and types of the chirp linearization and monitor block.
package clm_pkg;

  // FIT ORDER
  // The derivative tomato_clm_c3 is built with TOMATO_CLM_C3 defined.
`ifdef TOMATO_CLM_C3
  localparam int FIT_ORDER = 3;                                   // degree of the phase-error fit
`else
  localparam int FIT_ORDER = 2;
`endif
  localparam int NUM_SUMS = (FIT_ORDER + 1) * (FIT_ORDER + 2) / 2; // moment sums A(m, j), m + j <= FIT_ORDER
  localparam int NUM_COEFS = 4;                                   // stored per table entry
  localparam int NUM_LEARNED = FIT_ORDER;                         // coefficients the update engine writes
  localparam int NUM_WEIGHTS = (FIT_ORDER + 1) * (FIT_ORDER + 2) * (FIT_ORDER + 3) / 6; // nonzero W(n, q)
  localparam int NUM_PRODUCTS = NUM_WEIGHTS + NUM_LEARNED * (FIT_ORDER + 1);

  // WIDTHS
  localparam int LANES = 8;
  localparam int WORD_BITS = 28;
  localparam int PHASE_BITS = 24;
  localparam int STAMP_BITS = 24;
  localparam int ERROR_BITS = 16;
  localparam int SUM_BITS = 56;
  localparam int COEF_BITS = 24;
  localparam int SLOPE_BITS = 24;
  localparam int ITEM_BITS = 96;                                  // largest configuration item

  // TIMING AT THE PORTS
  localparam int START_LATENCY = 8;                               // start sampled to chirp cycle 0
  localparam int STAMP_LATENCY = 3;                               // chirp cycle to its timestamps
  localparam int SHADOW_OFFSET = 6;                               // last timestamps to shadow transfer
  localparam int WRITE_OFFSET = 50;                               // last timestamps to table write
  localparam int UPDATE_DEADLINE = 64;

  // SEGMENTS
  localparam int SHIFT_MIN = 6;
  localparam int SHIFT_MAX = 10;

  // CONFIGURATION TARGETS
  localparam logic [3:0] TARGET_REGISTERS = 4'd0;
  localparam logic [3:0] TARGET_PROFILES = 4'd1;
  localparam logic [3:0] TARGET_CORRECTION = 4'd2;
  localparam logic [3:0] TARGET_MOMENTS = 4'd3;
  localparam logic [3:0] TARGET_HISTORY = 4'd4;
  localparam logic [3:0] TARGET_CAPTURE0 = 4'd5;
  localparam logic [3:0] TARGET_CAPTURE1 = 4'd6;

  // Chirp-cycle information that travels with the samples of one cycle.
  typedef struct packed {
    logic valid;                     // cycle belongs to a chirp
    logic first;                     // first cycle of a segment
    logic last;                      // last cycle of a segment
    logic [13:0] count;              // chirp cycle c
    logic [3:0] segment;
    logic [3:0] profile;
    logic [3:0] shift;
    logic [3:0] step;
    logic slope_negative;
    logic slope_zero;
    logic [15:0] limit;
  } cycle_info_t;

  // Job that the shadow transfer hands to the update engine.
  typedef struct packed {
    logic [3:0] segment;
    logic [3:0] profile;
    logic [3:0] shift;
    logic [3:0] step;
    logic slope_negative;
    logic slope_zero;
  } update_job_t;

  // Item access from the configuration bridge to a ramp-side unit.
  typedef struct packed {
    logic write;
    logic [3:0] target;
    logic [7:0] address;
    logic [ITEM_BITS-1:0] data;
  } item_request_t;

endpackage
