// Shared sizes of the sample aligner.
package dla_pkg;

  // FILTER
  localparam int TAPS = 8;               // taps in use, 4 to 8
  localparam int BANK_TAPS = 8;          // taps stored per phase in the coefficient bank
  localparam int LINE_LENGTH = TAPS + 7; // delay line: window of TAPS at offsets 0 to 7
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 12;
  localparam int COEF_FRACTION = 10;     // coefficients are Q2.10
  localparam int OFFSET_BITS = 3;
  localparam int PHASE_BITS = 8;

  // CHANNELS
  localparam int CHANNELS = 8;
  localparam int PAIRS = 4;

  // LANE BUFFER
  localparam int LANE_DEPTH = 256;
  localparam int IDLE_TIMEOUT = 256 + TAPS + 7; // cycles without a valid sample before re-arming

  // CONFIGURATION WIDTHS
  localparam int FRAME_BITS = 12;
  localparam int WINDOW_START_BITS = 12;
  localparam int WINDOW_LENGTH_BITS = 8;
  localparam int RELEASE_BITS = 12;

  // PARTITION
  localparam int POINTER_BITS = 8;
  localparam int LANE_WORD_BITS = 16;                // {3'b000, valid, sample}
  localparam int IDLE_BITS = 9;                      // counts to IDLE_TIMEOUT - 1
  localparam int ARMING_BITS = 13;                   // window end reaches 4095 + 255
  localparam int TAP_BUS_BITS = BANK_TAPS * COEF_BITS;
  localparam int SET_BITS = TAPS * COEF_BITS;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + ((TAPS > 4) ? 3 : 2); // TAPS full-scale products

endpackage
