module prs_back #(
  parameter int N_EXT = 4,
  parameter int PROFILE_COPIES = 4
) (
  input  logic                           clk,
  input  logic                           pipe_clk,
  input  logic                           core_reset,
  input  logic                           scan_en,

  input  logic                           rank5_valid,
  input  logic [1023:0]                  rank5_window,
  input  logic [6:0]                     rank5_len,
  input  logic [7:0]                     rank5_port,

  // held as the complement
  input  logic [7:0]                     rank5_type,
  input  logic [3:0]                     rank5_flags,
  input  logic [55:0]                    rank5_anchors,
  input  logic [PROFILE_COPIES-1:0][5:0] rank5_profile,

  input  logic                           sram_request,
  input  logic                           sram_write,
  input  logic [11:0]                    sram_addr,
  input  logic [31:0]                    sram_wdata,
  input  logic                           parity_inject,
  output logic                           sram_done,
  output logic [31:0]                    sram_rdata,
  output logic                           parity_error,

  output logic [10:6]                    rank_valid,
  output logic                           key_valid,

  // key_data, key_profile, key_type and key_offsets leave as the complement
  output logic [383:0]                   key_data,
  output logic [5:0]                     key_profile,
  output logic [7:0]                     key_type,
  output logic [15:0]                    key_status,
  output logic [55:0]                    key_offsets
);

  if (N_EXT < 4 || N_EXT > 8) begin : g_check
    $error("N_EXT must be 4 to 8");
  end

  logic                   rank6_clk;
  logic                   rank7_clk;
  logic                   rank8_clk;
  logic                   rank9_clk;
  logic                   rank10_clk;
  logic                   rank11_clk;

  logic                   rank6_valid;
  logic                   rank7_valid;
  logic                   rank8_valid;
  logic                   rank9_valid;
  logic                   rank10_valid;

  logic [1023:0]          rank6_window;
  logic [6:0]             rank6_len;
  logic [7:0]             rank6_port;
  logic [7:0]             rank6_type;
  logic [3:0]             rank6_flags;
  logic [55:0]            rank6_anchors;
  logic [5:0]             rank6_profile;

  logic [1023:0]          rank7_window;
  logic [6:0]             rank7_len;
  logic [7:0]             rank7_type;
  logic [3:0]             rank7_flags;
  logic [55:0]            rank7_anchors;
  logic [5:0]             rank7_profile;
  logic [N_EXT-1:0]       rank7_template_good;
  logic [5:0]             rank7_layout_good;

  logic [7:0]             rank8_type;
  logic [3:0]             rank8_flags;
  logic [55:0]            rank8_anchors;
  logic [5:0]             rank8_profile;
  logic                   rank8_parity;

  logic [7:0]             rank9_type;
  logic [3:0]             rank9_flags;
  logic [55:0]            rank9_anchors;
  logic [5:0]             rank9_profile;
  logic                   rank9_parity;

  logic [7:0]             rank10_type;
  logic [3:0]             rank10_flags;
  logic [55:0]            rank10_anchors;
  logic [5:0]             rank10_profile;
  logic                   rank10_parity;
  logic [N_EXT-1:0]       rank10_taken;
  logic [N_EXT-1:0]       key_taken;
  logic [4:0]             key_flags;

  logic [N_EXT-1:0][27:0] template_word;
  logic [N_EXT-1:0]       template_good;
  logic [5:0][20:0]       layout_word;
  logic [5:0][19:0]       layout_code;
  logic [5:0]             layout_good;

  logic [7:0][15:0]       extracted;
  logic [N_EXT-1:0]       taken;
  logic [31:9][15:0]      fixed_field;
  logic [31:0][15:0]      source;

  // valid chain
  always_ff @(posedge clk) begin
    rank6_valid <= rank5_valid && !core_reset;
    rank7_valid <= rank6_valid && !core_reset;
    rank8_valid <= rank7_valid && !core_reset;
    rank9_valid <= rank8_valid && !core_reset;
    rank10_valid <= rank9_valid && !core_reset;
    key_valid <= rank10_valid && !core_reset;
  end

  assign rank_valid = {rank10_valid, rank9_valid, rank8_valid, rank7_valid, rank6_valid};

  // clock gates
  prs_clock_gate u_rank6_gate (
    .clk         (pipe_clk),
    .enable      (rank5_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank6_clk)
  );

  prs_clock_gate u_rank7_gate (
    .clk         (pipe_clk),
    .enable      (rank6_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank7_clk)
  );

  prs_clock_gate u_rank8_gate (
    .clk         (pipe_clk),
    .enable      (rank7_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank8_clk)
  );

  prs_clock_gate u_rank9_gate (
    .clk         (pipe_clk),
    .enable      (rank8_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank9_clk)
  );

  prs_clock_gate u_rank10_gate (
    .clk         (pipe_clk),
    .enable      (rank9_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank10_clk)
  );

  prs_clock_gate u_rank11_gate (
    .clk         (pipe_clk),
    .enable      (rank10_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank11_clk)
  );

  // rank 6
  always_ff @(posedge rank6_clk) begin
    rank6_window <= rank5_window;
    rank6_len <= rank5_len;
    rank6_port <= rank5_port;
    rank6_type <= ~rank5_type;
    rank6_flags <= ~rank5_flags;
    rank6_anchors <= ~rank5_anchors;
    rank6_profile <= ~rank5_profile[0];
  end

  // tables
  prs_tables #(
    .N_EXT          (N_EXT),
    .PROFILE_COPIES (PROFILE_COPIES)
  ) u_tables (
    .clk           (clk),
    .rank5_valid   (rank5_valid),
    .rank5_profile (~rank5_profile),
    .sram_request  (sram_request),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .parity_inject (parity_inject),
    .sram_done     (sram_done),
    .sram_rdata    (sram_rdata),
    .template_word (template_word),
    .template_good (template_good),
    .layout_word   (layout_word),
    .layout_good   (layout_good)
  );

  // rank 7 holds the complement, as every odd rank does up to the key registers
  always_ff @(posedge rank7_clk) begin
    rank7_window <= ~rank6_window;
    rank7_len <= ~rank6_len;
    rank7_type <= ~rank6_type;
    rank7_flags <= ~rank6_flags;
    rank7_anchors <= ~rank6_anchors;
    rank7_profile <= ~rank6_profile;
    rank7_template_good <= template_good;
    rank7_layout_good <= layout_good;
  end

  // extractors
  for (genvar e = 0; e < 8; e++) begin : g_extractor
    if (e < N_EXT) begin : g_present
      prs_extractor u_extractor (
        .clk           (pipe_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .rank6_valid   (rank6_valid),
        .rank7_valid   (rank7_valid),
        .rank8_valid   (rank8_valid),
        .template_word (template_word[e][26:0]),
        .rank7_good    (rank7_template_good[e]),
        .rank6_anchors (rank6_anchors),
        .rank7_len     (~rank7_len),
        .rank7_window  (~rank7_window),
        .field         (extracted[e]),
        .taken         (taken[e])
      );
    end else begin : g_absent
      // complement of zero
      assign extracted[e] = '1;
    end
  end

  // fixed fields
  prs_fixed_fields u_fixed_fields (
    .clk                    (pipe_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .rank5_valid            (rank5_valid),
    .rank6_valid            (rank6_valid),
    .rank7_valid            (rank7_valid),
    .rank8_valid            (rank8_valid),
    .rank5_vlan_tags        (~rank5_type[1:0]),
    .rank5_l3_type          (~rank5_type[5:4]),
    .rank5_l4_type          (~rank5_type[7:6]),
    .rank5_ethertype_anchor (~rank5_anchors[23:16]),
    .rank5_l3_offset        (~rank5_anchors[38:32]),
    .rank5_l4_offset        (~rank5_anchors[46:40]),
    .rank6_window           (rank6_window),
    .rank6_port             (rank6_port),
    .rank6_type             (rank6_type),
    .fixed_field            (fixed_field)
  );

  // merge
  assign source[0] = '0;
  assign source[8:1] = ~extracted;
  assign source[31:9] = ~fixed_field;

  for (genvar t = 0; t < 6; t++) begin : g_layout_code
    assign layout_code[t] = layout_word[t][19:0];
  end

  prs_merge u_merge (
    .clk          (pipe_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .rank6_valid  (rank6_valid),
    .rank7_valid  (rank7_valid),
    .rank8_valid  (rank8_valid),
    .rank9_valid  (rank9_valid),
    .rank10_valid (rank10_valid),
    .layout_code  (layout_code),
    .rank7_good   (rank7_layout_good),
    .source       (source),
    .key_data     (key_data)
  );

  // carried to the key
  always_ff @(posedge rank8_clk) begin
    rank8_type <= ~rank7_type;
    rank8_flags <= ~rank7_flags;
    rank8_anchors <= ~rank7_anchors;
    rank8_profile <= ~rank7_profile;
    rank8_parity <= !(&rank7_template_good) || !(&rank7_layout_good);
  end

  assign parity_error = rank8_valid && rank8_parity;

  always_ff @(posedge rank9_clk) begin
    rank9_type <= ~rank8_type;
    rank9_flags <= ~rank8_flags;
    rank9_anchors <= ~rank8_anchors;
    rank9_profile <= ~rank8_profile;
    rank9_parity <= ~rank8_parity;
  end

  always_ff @(posedge rank10_clk) begin
    rank10_type <= ~rank9_type;
    rank10_flags <= ~rank9_flags;
    rank10_anchors <= ~rank9_anchors;
    rank10_profile <= ~rank9_profile;
    rank10_parity <= ~rank9_parity;
    rank10_taken <= ~taken;
  end

  // key output registers
  always_ff @(posedge rank11_clk) begin
    key_profile <= ~rank10_profile;
    key_type <= ~rank10_type;
    key_offsets <= ~rank10_anchors;
    key_taken <= ~rank10_taken;
    key_flags <= ~{rank10_flags[3], rank10_flags[2], rank10_flags[1], rank10_parity, rank10_flags[0]};
  end

  always_comb begin
    key_status = '0;
    key_status[N_EXT-1:0] = ~key_taken;
    key_status[12:8] = ~key_flags;
  end

endmodule
