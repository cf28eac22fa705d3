// Shared sizes and register map of markhor-idm
package idm_pkg;

  // lags per code in each channel (8 to 24)
  localparam int LAGS = 8;

  // windows per sweep, ceil(512 / LAGS)
  localparam int WINDOWS = (512 + LAGS - 1) / LAGS;

  localparam int LAG_BITS = $clog2(LAGS);
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  // data widths
  localparam int SAMPLE_BITS = 10;
  localparam int ACC_BITS = 20;
  localparam int MAG_BITS = 19;
  localparam int SUM_BITS = 21;
  localparam int SEED_BITS = 9;

  // channels and scan chains
  localparam int CHANNELS = 4;
  localparam int CHANNEL_CHAINS = 4;
  localparam int CHAINS = 19;

  // register-ring node
  localparam logic [6:0] NODE_ID = 7'h4D;

  // register word addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_SEED_A = 7'h02;
  localparam logic [6:0] REG_SEED_B = 7'h03;
  localparam logic [6:0] REG_FLOOR_CFG = 7'h04;
  localparam logic [6:0] REG_THRESHOLD = 7'h05;
  localparam logic [6:0] REG_SCHED_CFG = 7'h06;
  localparam logic [6:0] REG_SCHED_MARGIN = 7'h07;
  localparam logic [6:0] REG_STATUS = 7'h08;
  localparam logic [6:0] REG_IRQ_MASK = 7'h09;
  localparam logic [6:0] REG_CUR_SLOT = 7'h0A;
  localparam logic [6:0] REG_HOP_COUNT = 7'h0B;
  localparam logic [6:0] REG_FORCED_COUNT = 7'h0C;
  localparam logic [6:0] REG_ERASED_COUNT = 7'h0D;
  localparam logic [6:0] REG_PERIOD_COUNT = 7'h0E;
  localparam logic [6:0] REG_ERASE_LATENCY = 7'h0F;
  localparam logic [6:0] REG_RP_ERRORS0 = 7'h10;
  localparam logic [6:0] REG_FLOOR_MEAN_A = 7'h14;
  localparam logic [6:0] REG_FLOOR_MEAN_B = 7'h15;
  localparam logic [6:0] REG_PEAK_A = 7'h16;
  localparam logic [6:0] REG_PEAK_B = 7'h17;
  localparam logic [6:0] REG_SLOT_ADDR = 7'h20;
  localparam logic [6:0] REG_SLOT_DATA = 7'h21;

endpackage
