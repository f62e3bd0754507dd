module prs_extractor (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          rank6_valid,
  input  logic          rank7_valid,
  input  logic          rank8_valid,

  input  logic [26:0]   template_word,
  input  logic          rank7_good,
  input  logic [55:0]   rank6_anchors,
  input  logic [6:0]    rank7_len,
  input  logic [1023:0] rank7_window,

  // held as the complement
  output logic [15:0]   field,
  output logic          taken
);

  logic        rank7_clk;
  logic        rank8_clk;
  logic        rank9_clk;

  logic        enable;
  logic [2:0]  anchor;
  logic [6:0]  offset;
  logic [15:0] mask;
  logic [7:0]  anchor_byte;
  logic [7:0]  index;
  logic        usable;
  logic [15:0] lane_select;

  logic [15:0] rank7_lane_select;
  logic [7:0]  rank7_index;
  logic [15:0] rank7_mask;
  logic        rank7_usable;
  logic        in_length;
  logic        taken_now;

  logic [15:0] window_pair [128];
  logic [15:0] candidate [8];

  logic [15:0] rank8_candidate [8];
  logic [2:0]  rank8_group;
  logic [15:0] rank8_mask;
  logic        rank8_taken;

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

  // template fields
  assign enable = template_word[26];
  assign anchor = template_word[25:23];
  assign offset = template_word[22:16];
  assign mask = template_word[15:0];

  // byte index
  always_comb begin
    anchor_byte = 8'h80;
    for (int a = 1; a < 8; a++) begin
      if (anchor == 3'(a)) begin
        anchor_byte = rank6_anchors[8*a-1 -: 8];
      end
    end
  end

  assign index = {1'b0, anchor_byte[6:0]} + {1'b0, offset};
  assign usable = enable && anchor_byte[7];

  // the low index bits are registered one-hot, so rank 8 starts from a decoded select
  assign lane_select = 16'd1 << index[3:0];

  always_ff @(posedge rank7_clk) begin
    rank7_lane_select <= lane_select;
    rank7_index <= index;
    rank7_mask <= mask;
    rank7_usable <= usable;
  end

  // parity and length are checked in rank 8, to keep them off the path from the sram
  assign in_length = rank7_index < {1'b0, rank7_len};
  assign taken_now = rank7_usable && rank7_good && in_length;

  // byte select, first level
  for (genvar b = 0; b < 127; b++) begin : g_pair
    assign window_pair[b] = rank7_window[1023-8*b -: 16];
  end

  // byte 127 pairs with nothing, and is never taken as a field start
  assign window_pair[127] = {rank7_window[7:0], 8'h00};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      candidate[g] = '0;
      for (int l = 0; l < 16; l++) begin
        candidate[g] = candidate[g] | (window_pair[16*g+l] & {16{rank7_lane_select[l]}});
      end
    end
  end

  // the group is held as the complement
  always_ff @(posedge rank8_clk) begin
    rank8_candidate <= candidate;
    rank8_group <= ~rank7_index[6:4];
    rank8_mask <= rank7_mask & {16{taken_now}};
    rank8_taken <= taken_now;
  end

  // byte select, second level, and mask
  always_ff @(posedge rank9_clk) begin
    field <= ~(rank8_candidate[~rank8_group] & rank8_mask);
    taken <= ~rank8_taken;
  end

endmodule
