package prs_level_pkg;

  // six extractors and twelve srams
  localparam int N_EXT = 6;

  // 40 chains on clk_core and one on clk_reg: 14,271 core flops at trial
  // synthesis give at most 357 a chain
  localparam int SCAN_CHAINS = 41;

  // one pipeline gate above every rank gate
  localparam bit HELD_PIPE_GATE = 1'b0;

endpackage
