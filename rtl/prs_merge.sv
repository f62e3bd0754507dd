module prs_merge (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  logic                rank6_valid,
  input  logic                rank7_valid,
  input  logic                rank8_valid,
  input  logic                rank9_valid,
  input  logic                rank10_valid,

  input  logic [5:0][19:0]    layout_code,
  input  logic [5:0]          rank7_good,
  input  logic [31:0][15:0]   source,

  // held as the complement
  output logic [383:0]        key_data
);

  localparam int SLOTS = 24;

  logic                    rank7_clk;
  logic                    rank8_clk;
  logic                    rank9_clk;
  logic                    rank10_clk;
  logic                    rank11_clk;

  logic [5:0][19:0]        rank7_layout;
  logic [SLOTS-1:0][4:0]   code;
  logic [SLOTS-1:0][4:0]   rank8_code;
  logic [SLOTS-1:0][4:0]   rank9_code;
  logic [SLOTS-1:0][15:0]  rank10_lower;
  logic [SLOTS-1:0][15:0]  rank10_upper;
  logic [SLOTS-1:0]        rank10_take_upper;

  // clock gates
  prs_clock_gate u_rank7_gate (
    .clk         (clk),
    .enable      (rank6_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank7_clk)
  );

  prs_clock_gate u_rank8_gate (
    .clk         (clk),
    .enable      (rank7_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank8_clk)
  );

  prs_clock_gate u_rank9_gate (
    .clk         (clk),
    .enable      (rank8_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank9_clk)
  );

  prs_clock_gate u_rank10_gate (
    .clk         (clk),
    .enable      (rank9_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank10_clk)
  );

  prs_clock_gate u_rank11_gate (
    .clk         (clk),
    .enable      (rank10_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank11_clk)
  );

  always_ff @(posedge rank7_clk) begin
    rank7_layout <= layout_code;
  end

  // source codes, zero where the layout word fails parity
  for (genvar t = 0; t < 6; t++) begin : g_table
    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign code[4*t+j] = rank7_layout[t][5*j+4 -: 5] & {5{rank7_good[t]}};
    end
  end

  always_ff @(posedge rank8_clk) begin
    rank8_code <= code;
  end

  // rank 9 holds the complement
  always_ff @(posedge rank9_clk) begin
    rank9_code <= ~rank8_code;
  end

  // first level: one of 16 in each half of the codes
  always_ff @(posedge rank10_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      rank10_lower[s] <= source[{1'b0, ~rank9_code[s][3:0]}];
      rank10_upper[s] <= source[{1'b1, ~rank9_code[s][3:0]}];
      rank10_take_upper[s] <= ~rank9_code[s][4];
    end
  end

  // second level into the key registers
  always_ff @(posedge rank11_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      key_data[383-16*s -: 16] <= ~(rank10_take_upper[s] ? rank10_upper[s] : rank10_lower[s]);
    end
  end

endmodule
