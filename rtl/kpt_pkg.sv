package kpt_pkg;

  localparam int PERIOD_CYCLES = 64;
  localparam int LANE_CHANNELS = 4;
  localparam int PART_CHANNELS = 12;
  localparam int COUNT_WIDTH = 36;
  localparam int SAMPLE_WIDTH = 14;

  // record fields
  localparam int RECORD_WIDTH = 64;
  localparam int CHANNEL_MSB = 63;
  localparam int CHANNEL_LSB = 58;
  localparam int PILEUP_BIT = 57;
  localparam int OVERFLOW_BIT = 56;
  localparam int ENERGY_MSB = 55;
  localparam int ENERGY_LSB = 40;
  localparam int FRACTION_MSB = 3;

endpackage
