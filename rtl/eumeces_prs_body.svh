  localparam int PROFILE_COPIES = 4;

  logic                           core_reset;

  logic [5:0]                     front_valid;
  logic [10:6]                    back_valid;
  logic                           pipe_enable;
  logic                           pipe_clk;
  logic                           pipe_held_clk;

  logic                           rule_write;
  logic [3:0]                     rule_index;
  logic                           rule_word;
  logic [31:0]                    rule_wdata;
  logic [31:0]                    rule_rdata;

  logic                           sram_request;
  logic                           sram_write;
  logic [11:0]                    sram_addr;
  logic [31:0]                    sram_wdata;
  logic                           parity_inject;
  logic                           sram_done;
  logic [31:0]                    sram_rdata;
  logic                           parity_error;

  logic                           rank5_valid;
  logic [1023:0]                  rank5_window;
  logic [6:0]                     rank5_len;
  logic [7:0]                     rank5_port;
  logic [7:0]                     rank5_type;
  logic [3:0]                     rank5_flags;
  logic [55:0]                    rank5_anchors;
  logic [PROFILE_COPIES-1:0][5:0] rank5_profile;
  logic [383:0]                   key_data_complement;
  logic [5:0]                     key_profile_complement;
  logic [7:0]                     key_type_complement;
  logic [55:0]                    key_offsets_complement;

  // resets and register port
  prs_control #(
    .N_EXT (N_EXT)
  ) u_control (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_reset    (core_reset),
    .rule_write    (rule_write),
    .rule_index    (rule_index),
    .rule_word     (rule_word),
    .rule_wdata    (rule_wdata),
    .rule_rdata    (rule_rdata),
    .sram_request  (sram_request),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .parity_inject (parity_inject),
    .sram_done     (sram_done),
    .sram_rdata    (sram_rdata),
    .parity_error  (parity_error)
  );

  // the rank gates hang below this gate, so the pipeline's clock tree stops in
  // every cycle with no header in any rank
  assign pipe_enable = hdr_valid || |front_valid || |back_valid || core_reset;

  prs_clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // a level may hang the rank gates after rank 0 on a gate of their own,
  // whose enable starts at flops alone. a header entering an empty pipe then
  // clocks only rank 0, and the layout's copies of this gate away from the
  // header inputs take no input port's path
  if (HELD_PIPE_GATE) begin : g_held_gate
    prs_clock_gate u_pipe_held_gate (
      .clk         (clk_core),
      .enable      (|front_valid || |back_valid || core_reset),
      .test_enable (scan_en),
      .gated_clk   (pipe_held_clk)
    );
  end else begin : g_one_gate
    assign pipe_held_clk = pipe_clk;
  end

  // ranks 0 to 5
  prs_front #(
    .PROFILE_COPIES (PROFILE_COPIES)
  ) u_front (
    .clk           (clk_core),
    .pipe_clk      (pipe_clk),
    .pipe_held_clk (pipe_held_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_port      (hdr_port),
    .hdr_len       (hdr_len),
    .rule_write    (rule_write),
    .rule_index    (rule_index),
    .rule_word     (rule_word),
    .rule_wdata    (rule_wdata),
    .rule_rdata    (rule_rdata),
    .rank_valid    (front_valid),
    .rank5_valid   (rank5_valid),
    .rank5_window  (rank5_window),
    .rank5_len     (rank5_len),
    .rank5_port    (rank5_port),
    .rank5_type    (rank5_type),
    .rank5_flags   (rank5_flags),
    .rank5_anchors (rank5_anchors),
    .rank5_profile (rank5_profile)
  );

  // ranks 6 to 11
  prs_back #(
    .N_EXT          (N_EXT),
    .PROFILE_COPIES (PROFILE_COPIES)
  ) u_back (
    .clk           (clk_core),
    .pipe_clk      (pipe_held_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .rank5_valid   (rank5_valid),
    .rank5_window  (rank5_window),
    .rank5_len     (rank5_len),
    .rank5_port    (rank5_port),
    .rank5_type    (rank5_type),
    .rank5_flags   (rank5_flags),
    .rank5_anchors (rank5_anchors),
    .rank5_profile (rank5_profile),
    .sram_request  (sram_request),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .parity_inject (parity_inject),
    .sram_done     (sram_done),
    .sram_rdata    (sram_rdata),
    .parity_error  (parity_error),
    .rank_valid    (back_valid),
    .key_valid     (key_valid),
    .key_data      (key_data_complement),
    .key_profile   (key_profile_complement),
    .key_type      (key_type_complement),
    .key_status    (key_status),
    .key_offsets   (key_offsets_complement)
  );

  // the key registers hold the complement
  assign key_data = ~key_data_complement;
  assign key_profile = ~key_profile_complement;
  assign key_type = ~key_type_complement;
  assign key_offsets = ~key_offsets_complement;

  // chains are stitched after placement
  assign scan_out = '0;

