package prs_level_pkg;

  // four extractors and ten srams
  localparam int N_EXT = 4;

  // 40 chains on clk_core and one on clk_reg
  localparam int SCAN_CHAINS = 41;

  // one pipeline gate above every rank gate
  localparam bit HELD_PIPE_GATE = 1'b0;

endpackage
