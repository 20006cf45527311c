// Shared sizes, schedule offsets and constants of the equalizer slice.
package fde_pkg;

  // SIZES
  localparam int ICI_TAPS    = 1;       // deconvolution taps, 1 to 3
  localparam int PORT_W      = 12;      // I and Q at the ports
  localparam int FFT_W       = 14;      // I and Q inside both transforms
  localparam int COEF_W      = 12;      // twiddles, weights, taps, Wiener coefficients
  localparam int ANGLE_W     = 16;      // phase in units of 2*pi/65536
  localparam int CORR_W      = 24;      // segment and unique-word correlation sums

  // BLOCK FORMAT
  localparam int BLOCK_BEATS = 288;
  localparam int UW_LEN      = 32;
  localparam int DATA_LEN    = 224;
  localparam int FFT_LEN     = 256;

  // CONFIGURATION PACKET
  localparam int PKT_BEATS       = 209;
  localparam int PKT_WEIGHT_WORDS = 192;
  localparam int PKT_WIENER_WORDS = 15;
  localparam logic [7:0] PKT_TAG = 8'hA5;
`ifdef FDE_WGT_PARITY
  localparam logic [7:0] PKT_TAG_FLIP_LOW  = 8'hA6;   // test packet, one word stored with bit 32 inverted
  localparam logic [7:0] PKT_TAG_FLIP_HIGH = 8'hA7;   // test packet, one word stored with bit 33 inverted
`endif

  // WEIGHT WORD
`ifdef FDE_WGT_PARITY
  localparam int WGT_WORD_W = 34;       // packed word, then even parity of bits 15:0 and of 31:16
`else
  localparam int WGT_WORD_W = 32;
`endif

  // PIPELINE
  localparam int FFT_LATENCY = 270;     // transform, first input to first output

  // SCHEDULE, in cycles from the edge that samples a block's first beat
  localparam int SLOT_CYCLES  = 512;
  localparam int PASS1_START  = 576;
  localparam int PASS2_START  = 1344;
  localparam int OUT_START    = 1936;   // first output beat
  localparam int HOLD_END     = 1935;   // last cycle a block holds its configuration set
  localparam int IN_FLIGHT_END = OUT_START + DATA_LEN - 1;
  localparam int STATUS_DELAY = 6;      // deciding beat to status pulse
  localparam int RESET_DELAY  = 3;      // rst_n sample to reset of every unit

  // UNIQUE WORD, bit t set means -1 for symbol t
  localparam logic [31:0] UW_I = 32'h52E6_B438;
  localparam logic [31:0] UW_Q = 32'hF2A7_4DE4;

  // W16 CONSTANTS, scale 2048
  localparam int W16_C1 = 1892;         // cos(pi/8)
  localparam int W16_S1 = 784;          // sin(pi/8)
  localparam int W16_C2 = 1448;         // cos(pi/4)

  // CORDIC
  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_GAIN_START = 4972;   // rotation start value, scale 8192 after the gain

endpackage
