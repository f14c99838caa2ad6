package anticosti_pkg;

  // taps per channel, a multiple of 4 from 20 to 28
  localparam int TAPS = 20;

  localparam int CHANNELS_PER_LANE = 6;
  localparam int LANES = 4;
  localparam int CHANNELS = CHANNELS_PER_LANE * LANES;

  // host packet types
  localparam logic [7:0] PKT_CHAN_CTRL  = 8'h01;
  localparam logic [7:0] PKT_CARR_RATE  = 8'h02;
  localparam logic [7:0] PKT_CODE_RATE  = 8'h03;
  localparam logic [7:0] PKT_CODE_SEL   = 8'h04;
  localparam logic [7:0] PKT_CARR_PHASE = 8'h05;
  localparam logic [7:0] PKT_CODE_PHASE = 8'h06;
  localparam logic [7:0] PKT_EPOCH_CFG  = 8'h10;
  localparam logic [7:0] PKT_REF_WRITE  = 8'h11;
  localparam logic [7:0] PKT_STATUS_REQ = 8'h12;
  localparam logic [7:0] PKT_HIST_READ  = 8'h13;

  localparam logic [7:0] PKT_PROMPT     = 8'h81;
  localparam logic [7:0] PKT_FIT        = 8'h82;
  localparam logic [7:0] PKT_TIME_MARK  = 8'h83;
  localparam logic [7:0] PKT_STATUS     = 8'h84;
  localparam logic [7:0] PKT_HIST_DATA  = 8'h85;

endpackage
