module prs_fixed_fields (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  rank5_valid,
  input  logic                  rank6_valid,
  input  logic                  rank7_valid,
  input  logic                  rank8_valid,

  input  logic [1:0]            rank5_vlan_tags,
  input  logic [1:0]            rank5_l3_type,
  input  logic [1:0]            rank5_l4_type,
  input  logic [7:0]            rank5_ethertype_anchor,
  input  logic [6:0]            rank5_l3_offset,
  input  logic [6:0]            rank5_l4_offset,
  input  logic [1023:0]         rank6_window,
  input  logic [7:0]            rank6_port,
  input  logic [7:0]            rank6_type,

  // held as the complement
  output logic [31:9][15:0]     fixed_field
);

  localparam int L3_POSITIONS = 6;
  localparam int L4_POSITIONS = 16;
  localparam int L3_BYTES = 40;
  localparam int L4_BYTES = 4;

  logic                     rank6_clk;
  logic                     rank7_clk;
  logic                     rank8_clk;
  logic                     rank9_clk;

  logic                     l4_ports;
  logic [2:0]               ethertype_at;
  logic [L3_POSITIONS-1:0]  l3_at;
  logic [L4_POSITIONS-1:0]  l4_at;

  logic                     rank6_outer_tag;
  logic                     rank6_inner_tag;
  logic                     rank6_ipv4;
  logic                     rank6_ipv6;
  logic [2:0]               rank6_ethertype_at;
  logic [L3_POSITIONS-1:0]  rank6_l3_at;
  logic [L4_POSITIONS-1:0]  rank6_l4_at;

  logic [7:0]               window_byte [128];
  logic [7:0]               l3_byte [L3_BYTES];
  logic [7:0]               l4_byte [L4_BYTES];
  logic [15:0]              ethertype;
  logic [15:0]              protocol_class;
  logic [7:0]               traffic_class;
  logic [7:0]               source_word [8][2];
  logic [7:0]               destination_word [8][2];
  logic [31:9][15:0]        field;

  logic [31:9][15:0]        rank7_field;
  logic [31:9][15:0]        rank8_field;

  // clock gates
  prs_clock_gate u_rank6_gate (
    .clk         (clk),
    .enable      (rank5_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rank6_clk)
  );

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

  // candidate positions, decoded a rank early to keep the select trees off the rank-7 path
  assign l4_ports = (rank5_l4_type == 2'd1) || (rank5_l4_type == 2'd2);

  for (genvar p = 0; p < 3; p++) begin : g_ethertype_at
    assign ethertype_at[p] = rank5_ethertype_anchor == {1'b1, 7'(12 + 4*p)};
  end

  for (genvar i = 0; i < L3_POSITIONS; i++) begin : g_l3_at
    assign l3_at[i] = rank5_l3_offset == 7'(14 + 4*i);
  end

  for (genvar j = 0; j < L4_POSITIONS; j++) begin : g_l4_at
    assign l4_at[j] = l4_ports && (rank5_l4_offset == 7'(34 + 4*j));
  end

  always_ff @(posedge rank6_clk) begin
    rank6_outer_tag <= rank5_vlan_tags != 2'd0;
    rank6_inner_tag <= rank5_vlan_tags == 2'd2;
    rank6_ipv4 <= rank5_l3_type == 2'd1;
    rank6_ipv6 <= rank5_l3_type == 2'd2;
    rank6_ethertype_at <= ethertype_at;
    rank6_l3_at <= l3_at;
    rank6_l4_at <= l4_at;
  end

  for (genvar k = 0; k < 128; k++) begin : g_byte
    assign window_byte[k] = rank6_window[1023-8*k -: 8];
  end

  always_comb begin
    for (int d = 0; d < L3_BYTES; d++) begin
      l3_byte[d] = '0;
      for (int i = 0; i < L3_POSITIONS; i++) begin
        l3_byte[d] = l3_byte[d] | (window_byte[14+4*i+d] & {8{rank6_l3_at[i]}});
      end
    end
  end

  always_comb begin
    for (int d = 0; d < L4_BYTES; d++) begin
      l4_byte[d] = '0;
      for (int j = 0; j < L4_POSITIONS; j++) begin
        l4_byte[d] = l4_byte[d] | (window_byte[34+4*j+d] & {8{rank6_l4_at[j]}});
      end
    end
  end

  // ethertype at 12, 16 or 20
  always_comb begin
    ethertype = '0;
    for (int p = 0; p < 3; p++) begin
      ethertype = ethertype | ({window_byte[12+4*p], window_byte[13+4*p]} & {16{rank6_ethertype_at[p]}});
    end
  end

  // ipv6 traffic class straddles the first two bytes
  assign traffic_class = {l3_byte[0][3:0], l3_byte[1][7:4]};

  always_comb begin
    protocol_class = '0;
    if (rank6_ipv4) begin
      protocol_class = {l3_byte[9], l3_byte[1]};
    end
    if (rank6_ipv6) begin
      protocol_class = {l3_byte[6], traffic_class};
    end
  end

  // l3 address words
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      source_word[w][0] = '0;
      source_word[w][1] = '0;
      destination_word[w][0] = '0;
      destination_word[w][1] = '0;
      if (rank6_ipv6) begin
        source_word[w][0] = l3_byte[8+2*w];
        source_word[w][1] = l3_byte[9+2*w];
        destination_word[w][0] = l3_byte[24+2*w];
        destination_word[w][1] = l3_byte[25+2*w];
      end
      if (rank6_ipv4 && w >= 6) begin
        source_word[w][0] = l3_byte[2*w];
        source_word[w][1] = l3_byte[1+2*w];
        destination_word[w][0] = l3_byte[4+2*w];
        destination_word[w][1] = l3_byte[5+2*w];
      end
    end
  end

  // fields by source code
  always_comb begin
    field[9] = {rank6_port, rank6_type};
    field[10] = ethertype;
    field[11] = rank6_outer_tag ? {window_byte[14], window_byte[15]} : 16'h0000;
    field[12] = rank6_inner_tag ? {window_byte[18], window_byte[19]} : 16'h0000;
    field[13] = protocol_class;
    field[14] = {l4_byte[0], l4_byte[1]};
    field[15] = {l4_byte[2], l4_byte[3]};
    for (int w = 0; w < 8; w++) begin
      field[16+w] = {source_word[w][0], source_word[w][1]};
      field[24+w] = {destination_word[w][0], destination_word[w][1]};
    end
  end

  // held to the merge, with ranks 7 and 9 holding the complement
  always_ff @(posedge rank7_clk) begin
    rank7_field <= ~field;
  end

  always_ff @(posedge rank8_clk) begin
    rank8_field <= ~rank7_field;
  end

  always_ff @(posedge rank9_clk) begin
    fixed_field <= ~rank8_field;
  end

endmodule
