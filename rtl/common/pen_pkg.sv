// Shared sizes of the pen processor

`ifndef PEN_NUM_TONES
`define PEN_NUM_TONES 4
`endif

package pen_pkg;

  localparam int NUM_TONES = `PEN_NUM_TONES;
  localparam int NUM_PAIRS = (NUM_TONES + 1) / 2;
  localparam int NUM_GROUPS = 4;
  localparam int GROUP_CHANNELS = 32;

  // Cycles between samples of one group at full rate
  localparam int SAMPLE_CYCLES = (NUM_PAIRS < 2) ? 2 : NUM_PAIRS;

endpackage
