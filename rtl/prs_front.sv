module prs_front #(
  parameter int PROFILE_COPIES = 4
) (
  input  logic                           clk,
  input  logic                           pipe_clk,
  input  logic                           pipe_held_clk,
  input  logic                           core_reset,
  input  logic                           scan_en,

  input  logic                           hdr_valid,
  input  logic [1023:0]                  hdr_data,
  input  logic [7:0]                     hdr_port,
  input  logic [6:0]                     hdr_len,

  input  logic                           rule_write,
  input  logic [3:0]                     rule_index,
  input  logic                           rule_word,
  input  logic [31:0]                    rule_wdata,
  output logic [31:0]                    rule_rdata,

  output logic [5:0]                     rank_valid,
  output logic                           rank5_valid,
  output logic [1023:0]                  rank5_window,
  output logic [6:0]                     rank5_len,
  output logic [7:0]                     rank5_port,

  // held as the complement
  output logic [7:0]                     rank5_type,
  output logic [3:0]                     rank5_flags,
  output logic [55:0]                    rank5_anchors,
  output logic [PROFILE_COPIES-1:0][5:0] rank5_profile
);

  localparam int RANKS = 6;

  // valid chain on the free clock

  logic [RANKS-1:0] valid;

  always_ff @(posedge clk) begin
    valid <= {valid[RANKS-2:0], hdr_valid} & ~{RANKS{core_reset}};
  end

  assign rank_valid = valid;
  assign rank5_valid = valid[RANKS-1];

  // one clock gate per rank

  logic [RANKS-1:0] rank_enable;
  logic [RANKS-1:0] rank_clk;

  assign rank_enable = {valid[RANKS-2:0], hdr_valid} | {RANKS{core_reset}};

  for (genvar rank = 0; rank < RANKS; rank++) begin : g_gate
    prs_clock_gate u_gate (
      .clk         (rank == 0 ? pipe_clk : pipe_held_clk),
      .enable      (rank_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[rank])
    );
  end

  // window, length and port, ranks 0 to 5

  logic [RANKS-1:0][1023:0] window;
  logic [RANKS-1:0][6:0]    length;
  logic [RANKS-1:0][7:0]    port;

  always_ff @(posedge rank_clk[0]) begin
    window[0] <= hdr_data;
    length[0] <= hdr_len;
    port[0] <= hdr_port;
  end

  // the kit's scan flop has only an inverted output, so odd ranks hold the complement and no
  // inverter is needed between ranks
  for (genvar rank = 1; rank < RANKS; rank++) begin : g_window
    always_ff @(posedge rank_clk[rank]) begin
      window[rank] <= ~window[rank-1];
      length[rank] <= ~length[rank-1];
      port[rank] <= ~port[rank-1];
    end
  end

  assign rank5_window = ~window[RANKS-1];
  assign rank5_len = ~length[RANKS-1];
  assign rank5_port = ~port[RANKS-1];

  // ranks 1 to 4

  logic [7:0]  parsed_type;
  logic [3:0]  parsed_flags;
  logic [55:0] parsed_anchors;

  prs_parser u_parser (
    .rank1_clk     (rank_clk[1]),
    .rank2_clk     (rank_clk[2]),
    .rank3_clk     (rank_clk[3]),
    .rank4_clk     (rank_clk[4]),
    .rank0_window  (window[0]),
    .rank0_length  (length[0]),
    .rank2_window  (window[2]),
    .rank2_length  (length[2]),
    .packet_type   (parsed_type),
    .flags         (parsed_flags),
    .anchors       (parsed_anchors)
  );

  // rank 5, held as the complement

  always_ff @(posedge rank_clk[5]) begin
    rank5_type <= ~parsed_type;
    rank5_flags <= ~parsed_flags;
    rank5_anchors <= ~parsed_anchors;
  end

  prs_rules #(
    .PROFILE_COPIES (PROFILE_COPIES)
  ) u_rules (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .rank5_clk   (rank_clk[5]),
    .rule_write  (rule_write),
    .rule_index  (rule_index),
    .rule_word   (rule_word),
    .rule_wdata  (rule_wdata),
    .rule_rdata  (rule_rdata),
    .packet_type (parsed_type),
    .port        (port[4]),
    .flags       (parsed_flags),
    .profile     (rank5_profile)
  );

endmodule
