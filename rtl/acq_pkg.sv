package acq_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int TRACKS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_TRACKS = 4;
  localparam int HYPOTHESES = 32;
  localparam int PASSES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int LANE_INDEX_W = 3;

  // capture and replay
  localparam int SAMPLE_W = 8;
  localparam int SAMPLES = 1024;
  localparam int WORDS = 256;
  localparam int ADDR_W = 8;
  localparam int WORD_W = 32;

  // rate and interpolation
  localparam int RATE_FIELD_W = 15;
  localparam int RATE_FRAC_W = 16;
  localparam int MU_W = 8;
  localparam int OUTPUTS = 512;
  localparam int PATTERN_BITS = 512;
  localparam int PATTERN_BYTES = 64;
  localparam logic [PATTERN_BITS-1:0] DEFAULT_PATTERN = {PATTERN_BYTES{8'h33}};

  // results
  localparam int CORR_W = 20;
  localparam int SCORE_W = 45;
  localparam int TRK_RATE_W = 24;
  localparam int PHASE_W = 16;

  // scan
  localparam int GROUP_CHAINS = 6;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_PORTS = GROUPS * GROUP_CHAINS + TOP_CHAINS;

endpackage
