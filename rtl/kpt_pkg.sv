package kpt_pkg;

  // lane count per partition, set from the cell count of the first synthesis
  localparam int LANES = 2;

  // record fields
  localparam int CHANNEL_MSB = 63;
  localparam int CHANNEL_LSB = 58;
  localparam int PILEUP_BIT = 57;
  localparam int OVERFLOW_BIT = 56;
  localparam int ENERGY_MSB = 55;
  localparam int ENERGY_LSB = 40;
  localparam int PERIOD_MSB = 39;
  localparam int FRACTION_MSB = 3;

  // lane record fields, the partition adds the period and the lane's channel base
  localparam int LANE_RECORD_MSB = 23;
  localparam int LANE_CHANNEL_MSB = 23;
  localparam int LANE_CHANNEL_LSB = 22;
  localparam int LANE_PILEUP_BIT = 21;
  localparam int LANE_OVERFLOW_BIT = 20;
  localparam int LANE_ENERGY_MSB = 19;
  localparam int LANE_ENERGY_LSB = 4;

endpackage
