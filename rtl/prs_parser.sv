module prs_parser (
  input  logic          rank1_clk,
  input  logic          rank2_clk,
  input  logic          rank3_clk,
  input  logic          rank4_clk,

  input  logic [1023:0] rank0_window,
  input  logic [6:0]    rank0_length,
  input  logic [1023:0] rank2_window,
  input  logic [6:0]    rank2_length,

  output logic [7:0]    packet_type,
  output logic [3:0]    flags,
  output logic [55:0]   anchors
);

  localparam int L3_PLACES = 6;
  localparam int L4_PLACES = 16;

  function automatic logic [7:0] window_byte(input logic [1023:0] window, input int index);
    return window[1023 - 8 * index -: 8];
  endfunction

  function automatic logic [3:0] upper_nibble(input logic [1023:0] window, input int index);
    return window[1023 - 8 * index -: 4];
  endfunction

  function automatic logic lowest_bit(input logic [1023:0] window, input int index);
    return window[1016 - 8 * index];
  endfunction

  function automatic logic [15:0] window_field(input logic [1023:0] window, input int index);
    return window[1023 - 8 * index -: 16];
  endfunction

  function automatic logic [1:0] l4_code(input logic [7:0] protocol);
    if (protocol == 8'd6) begin
      return 2'd1;
    end
    if (protocol == 8'd17) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // rank 1: type fields at 12, 16 and 20, blocks at 14 + 4m (tags and labels)

  logic [1:0] is_tpid;
  logic [2:0] is_mpls;
  logic [2:0] is_ipv4;
  logic [2:0] is_ipv6;
  logic       ethernet;
  logic [4:0] block_fits;
  logic [4:0] block_bottom;

  for (genvar place = 0; place < 3; place++) begin : g_type
    logic [15:0] field;

    assign field = window_field(rank0_window, 12 + 4 * place);
    assign is_mpls[place] = field == 16'h8847 || field == 16'h8848;
    assign is_ipv4[place] = field == 16'h0800;
    assign is_ipv6[place] = field == 16'h86DD;

    if (place < 2) begin : g_tag
      assign is_tpid[place] = field == 16'h8100 || field == 16'h88A8;
    end
  end

  for (genvar block = 0; block < 5; block++) begin : g_block
    assign block_fits[block] = rank0_length >= 7'(17 + 4 * block);
    assign block_bottom[block] = lowest_bit(rank0_window, 16 + 4 * block);
  end

  assign ethernet = rank0_length >= 7'd13;

  // rank 1: tags and ethertype

  logic       outer_tag;
  logic       inner_tag;
  logic       one_tag;
  logic       two_tags;
  logic       tag_cut;
  logic       ethertype_found;
  logic [2:0] ethertype_place;
  logic [2:0] label_fits;
  logic [2:0] label_bottom;

  assign outer_tag = ethernet & is_tpid[0];
  assign one_tag = outer_tag & block_fits[0];
  assign inner_tag = one_tag & is_tpid[1];
  assign two_tags = inner_tag & block_fits[1];
  assign tag_cut = outer_tag & ~block_fits[0] | inner_tag & ~block_fits[1];
  assign ethertype_found = ethernet & ~tag_cut;
  assign ethertype_place[0] = ~outer_tag;
  assign ethertype_place[1] = one_tag & ~inner_tag;
  assign ethertype_place[2] = two_tags;

  // label blocks start at the ethertype's place
  always_comb begin
    label_fits = block_fits[2:0];
    label_bottom = block_bottom[2:0];
    if (ethertype_place[1]) begin
      label_fits = block_fits[3:1];
      label_bottom = block_bottom[3:1];
    end
    if (ethertype_place[2]) begin
      label_fits = block_fits[4:2];
      label_bottom = block_bottom[4:2];
    end
  end

  logic       truncated_1;
  logic [1:0] vlan_count_1;
  logic [2:0] ethertype_place_1;
  logic       ethertype_found_1;
  logic       type_mpls_1;
  logic       type_ipv4_1;
  logic       type_ipv6_1;
  logic [2:0] label_fits_1;
  logic [2:0] label_bottom_1;

  always_ff @(posedge rank1_clk) begin
    truncated_1 <= ~ethernet | tag_cut;
    vlan_count_1 <= {two_tags, one_tag & ~two_tags};
    ethertype_place_1 <= ethertype_place;
    ethertype_found_1 <= ethertype_found;
    type_mpls_1 <= ethertype_found & |(ethertype_place & is_mpls);
    type_ipv4_1 <= ethertype_found & |(ethertype_place & is_ipv4);
    type_ipv6_1 <= ethertype_found & |(ethertype_place & is_ipv6);
    label_fits_1 <= label_fits;
    label_bottom_1 <= label_bottom;
  end

  // rank 1: L3 candidates at 14 + 4j

  logic [L3_PLACES-1:0]      version4;
  logic [L3_PLACES-1:0]      version6;
  logic [L3_PLACES-1:0][3:0] ihl;
  logic [L3_PLACES-1:0]      ihl_ok;
  logic [L3_PLACES-1:0]      ipv4_fits;
  logic [L3_PLACES-1:0]      first_fits;
  logic [L3_PLACES-1:0]      ipv6_fits;
  logic [L3_PLACES-1:0][1:0] protocol;
  logic [L3_PLACES-1:0][1:0] next_header;
  logic [L3_PLACES-1:0]      fragment;
  logic [L3_PLACES-1:0]      later_fragment;

  // header ends are counted in four-byte words from byte 2, because every L3 and L4 offset
  // is 2 mod 4. a header ending at byte 4w + 1 fits when w <= (hdr_len - 1) / 4
  logic [4:0] last_word_0;

  assign last_word_0 = 5'((rank0_length - 7'd1) >> 2);

  for (genvar place = 0; place < L3_PLACES; place++) begin : g_l3
    localparam int START = 14 + 4 * place;

    logic [7:0] first;
    logic [7:0] flags_byte;
    logic [7:0] offset_byte;
    logic [4:0] header_end;
    logic       offset_nonzero;

    assign first = window_byte(rank0_window, START);
    assign flags_byte = window_byte(rank0_window, START + 6);
    assign offset_byte = window_byte(rank0_window, START + 7);
    assign header_end = 5'(3 + place) + {1'b0, first[3:0]};
    assign offset_nonzero = |flags_byte[4:0] || |offset_byte;

    always_ff @(posedge rank1_clk) begin
      version4[place] <= first[7:4] == 4'd4;
      version6[place] <= first[7:4] == 4'd6;
      ihl[place] <= first[3:0];
      ihl_ok[place] <= first[3:0] >= 4'd5;
      ipv4_fits[place] <= header_end <= last_word_0;
      first_fits[place] <= rank0_length >= 7'(START);
      ipv6_fits[place] <= rank0_length >= 7'(START + 39);
      protocol[place] <= l4_code(window_byte(rank0_window, START + 9));
      next_header[place] <= l4_code(flags_byte);
      fragment[place] <= flags_byte[5] || offset_nonzero;
      later_fragment[place] <= offset_nonzero;
    end
  end

  // rank 1: TCP data offsets at the L4 candidates

  logic [L4_PLACES-1:0] data_offset_ok;

  for (genvar place = 0; place < L4_PLACES; place++) begin : g_l4_compare
    always_ff @(posedge rank1_clk) begin
      data_offset_ok[place] <= upper_nibble(rank0_window, 46 + 4 * place) >= 4'd5;
    end
  end

  // rank 2: label stack

  logic [2:0] label_present;
  logic [2:0] stack_end;
  logic       stack_cut;
  logic       stack_error;
  logic [1:0] label_count;

  assign label_present[0] = type_mpls_1 & label_fits_1[0];
  assign label_present[1] = label_present[0] & ~label_bottom_1[0] & label_fits_1[1];
  assign label_present[2] = label_present[1] & ~label_bottom_1[1] & label_fits_1[2];
  assign stack_end = label_present & label_bottom_1;
  assign stack_cut = type_mpls_1 & ~label_fits_1[0] | label_present[0] & ~label_bottom_1[0] & ~label_fits_1[1] | label_present[1] & ~label_bottom_1[1] & ~label_fits_1[2];
  assign stack_error = label_present[2] & ~label_bottom_1[2];
  assign label_count = label_present[2] ? 2'd3 : {label_present[1], label_present[0] & ~label_present[1]};

  // rank 2: L3 candidate

  logic [L3_PLACES-1:0] l3_place;
  logic [2:0]           l3_index;
  logic                 l3_found;

  assign l3_found = ethertype_found_1 & (~type_mpls_1 | |stack_end);
  assign l3_index = {1'b0, vlan_count_1} + (type_mpls_1 ? {1'b0, label_count} : 3'd0);

  always_comb begin
    l3_place = '0;
    for (int tags = 0; tags < 3; tags++) begin
      if (ethertype_place_1[tags]) begin
        l3_place[tags] = ethertype_found_1 & ~type_mpls_1;
        for (int label = 0; label < 3; label++) begin
          l3_place[tags + label + 1] = stack_end[label];
        end
      end
    end
  end

  logic       selected_version4;
  logic       selected_version6;
  logic [3:0] selected_ihl;
  logic       selected_ihl_ok;
  logic       selected_ipv4_fits;
  logic       selected_first_fits;
  logic       selected_ipv6_fits;
  logic [1:0] selected_protocol;
  logic [1:0] selected_next_header;
  logic       selected_fragment;
  logic       selected_later_fragment;

  always_comb begin
    selected_version4 = 1'b0;
    selected_version6 = 1'b0;
    selected_ihl = '0;
    selected_ihl_ok = 1'b0;
    selected_ipv4_fits = 1'b0;
    selected_first_fits = 1'b0;
    selected_ipv6_fits = 1'b0;
    selected_protocol = '0;
    selected_next_header = '0;
    selected_fragment = 1'b0;
    selected_later_fragment = 1'b0;
    for (int place = 0; place < L3_PLACES; place++) begin
      selected_version4 |= l3_place[place] & version4[place];
      selected_version6 |= l3_place[place] & version6[place];
      selected_ihl |= {4{l3_place[place]}} & ihl[place];
      selected_ihl_ok |= l3_place[place] & ihl_ok[place];
      selected_ipv4_fits |= l3_place[place] & ipv4_fits[place];
      selected_first_fits |= l3_place[place] & first_fits[place];
      selected_ipv6_fits |= l3_place[place] & ipv6_fits[place];
      selected_protocol |= {2{l3_place[place]}} & protocol[place];
      selected_next_header |= {2{l3_place[place]}} & next_header[place];
      selected_fragment |= l3_place[place] & fragment[place];
      selected_later_fragment |= l3_place[place] & later_fragment[place];
    end
  end

  // rank 2 registers

  logic [1:0]           vlan_count_2;
  logic                 ethertype_found_2;
  logic [1:0]           label_count_2;
  logic                 truncated_2;
  logic                 error_2;
  logic                 l3_found_2;
  logic                 l3_by_version_2;
  logic                 l3_ipv4_2;
  logic                 l3_ipv6_2;
  logic [2:0]           l3_index_2;
  logic                 version4_2;
  logic                 version6_2;
  logic [3:0]           ihl_2;
  logic                 ihl_ok_2;
  logic                 ipv4_fits_2;
  logic                 first_fits_2;
  logic                 ipv6_fits_2;
  logic [1:0]           protocol_2;
  logic [1:0]           next_header_2;
  logic                 fragment_2;
  logic                 later_fragment_2;
  // held as the complement
  logic [L4_PLACES-1:0] data_offset_ok_2;

  always_ff @(posedge rank2_clk) begin
    vlan_count_2 <= vlan_count_1;
    ethertype_found_2 <= ethertype_found_1;
    label_count_2 <= label_count;
    truncated_2 <= truncated_1 | stack_cut;
    error_2 <= stack_error;
    l3_found_2 <= l3_found;
    l3_by_version_2 <= type_mpls_1;
    l3_ipv4_2 <= type_ipv4_1;
    l3_ipv6_2 <= type_ipv6_1;
    l3_index_2 <= l3_index;
    version4_2 <= selected_version4;
    version6_2 <= selected_version6;
    ihl_2 <= selected_ihl;
    ihl_ok_2 <= selected_ihl_ok;
    ipv4_fits_2 <= selected_ipv4_fits;
    first_fits_2 <= selected_first_fits;
    ipv6_fits_2 <= selected_ipv6_fits;
    protocol_2 <= selected_protocol;
    next_header_2 <= selected_next_header;
    fragment_2 <= selected_fragment;
    later_fragment_2 <= selected_later_fragment;
    data_offset_ok_2 <= ~data_offset_ok;
  end

  // rank 3: L3 outcome

  logic first_ok;
  logic wants_ipv4;
  logic wants_ipv6;
  logic version_error;
  logic ipv4_present;
  logic ipv6_present;
  logic other_present;
  logic l3_cut;
  logic l3_error;

  assign first_ok = l3_found_2 & first_fits_2;
  assign wants_ipv4 = l3_ipv4_2 | l3_by_version_2 & version4_2;
  assign wants_ipv6 = l3_ipv6_2 | l3_by_version_2 & version6_2;
  assign version_error = l3_ipv4_2 & ~version4_2 | l3_ipv6_2 & ~version6_2;
  assign ipv4_present = first_ok & wants_ipv4 & ~version_error & ihl_ok_2 & ipv4_fits_2;
  assign ipv6_present = first_ok & wants_ipv6 & ~version_error & ipv6_fits_2;
  assign other_present = first_ok & ~wants_ipv4 & ~wants_ipv6;
  assign l3_cut = l3_found_2 & ~first_fits_2 | first_ok & ~version_error & (wants_ipv4 & ihl_ok_2 & ~ipv4_fits_2 | wants_ipv6 & ~ipv6_fits_2);
  assign l3_error = first_ok & (version_error | wants_ipv4 & ~ihl_ok_2);

  // rank 3: L4 place

  logic                 l4_found;
  logic [3:0]           l4_index;
  logic [L4_PLACES-1:0] l4_place;

  assign l4_found = ipv4_present & ~later_fragment_2 | ipv6_present;
  assign l4_index = ipv4_present ? {1'b0, l3_index_2} + ihl_2 - 4'd5 : {1'b0, l3_index_2} + 4'd5;
  assign l4_place = l4_found ? L4_PLACES'(1) << l4_index : '0;

  // rank 3: every L4 candidate against the length

  logic [L4_PLACES-1:0]      l4_first_fits;
  logic [L4_PLACES-1:0]      l4_readable;
  logic [L4_PLACES-1:0]      udp_fits;
  logic [L4_PLACES-1:0]      udp_payload_fits;
  logic [L4_PLACES-1:0]      tcp_fits;
  logic [L4_PLACES-1:0]      tcp_payload_fits;
  logic [L4_PLACES-1:0][6:0] tcp_payload;

  logic [4:0] last_word_2;
  logic [4:0] last_start_2;

  assign last_word_2 = 5'((rank2_length - 7'd1) >> 2);
  assign last_start_2 = 5'((rank2_length - 7'd2) >> 2);

  for (genvar place = 0; place < L4_PLACES; place++) begin : g_l4_length
    localparam int START = 34 + 4 * place;

    logic [5:0] header_end;

    assign header_end = 6'(8 + place) + {2'b00, upper_nibble(rank2_window, START + 12)};

    always_ff @(posedge rank3_clk) begin
      l4_first_fits[place] <= rank2_length >= 7'(START);
      l4_readable[place] <= rank2_length >= 7'(START + 12);
      udp_fits[place] <= rank2_length >= 7'(START + 7);
      udp_payload_fits[place] <= rank2_length >= 7'(START + 8);
      tcp_fits[place] <= header_end <= {1'b0, last_word_2};
      tcp_payload_fits[place] <= header_end <= {1'b0, last_start_2};
      tcp_payload[place] <= {header_end[4:0], 2'b10};
    end
  end

  // rank 3 registers

  logic [1:0]           vlan_count_3;
  logic                 ethertype_found_3;
  logic [1:0]           label_count_3;
  logic [1:0]           l3_type_3;
  logic [2:0]           l3_index_3;
  logic                 truncated_3;
  logic                 error_3;
  logic                 options_3;
  logic                 fragment_3;
  logic [1:0]           l4_code_3;
  logic [3:0]           l4_index_3;
  logic [L4_PLACES-1:0] l4_place_3;
  logic [L4_PLACES-1:0] data_offset_ok_3;

  always_ff @(posedge rank3_clk) begin
    vlan_count_3 <= vlan_count_2;
    ethertype_found_3 <= ethertype_found_2;
    label_count_3 <= label_count_2;
    l3_type_3 <= {ipv6_present | other_present, ipv4_present | other_present};
    l3_index_3 <= l3_index_2;
    truncated_3 <= truncated_2 | l3_cut;
    error_3 <= error_2 | l3_error;
    options_3 <= ipv4_present & ihl_2 != 4'd5;
    fragment_3 <= ipv4_present & fragment_2;
    l4_code_3 <= ipv4_present ? protocol_2 : next_header_2;
    l4_index_3 <= l4_index;
    l4_place_3 <= l4_place;
    data_offset_ok_3 <= ~data_offset_ok_2;
  end

  // rank 4: L4 fields at the chosen place

  logic       chosen_first_fits;
  logic       chosen_readable;
  logic       chosen_udp_fits;
  logic       chosen_udp_payload_fits;
  logic       chosen_data_offset_ok;
  logic       chosen_tcp_fits;
  logic       chosen_payload_fits;
  logic [6:0] chosen_payload;

  always_comb begin
    chosen_first_fits = 1'b0;
    chosen_readable = 1'b0;
    chosen_udp_fits = 1'b0;
    chosen_udp_payload_fits = 1'b0;
    chosen_data_offset_ok = 1'b0;
    chosen_tcp_fits = 1'b0;
    chosen_payload_fits = 1'b0;
    chosen_payload = '0;
    for (int place = 0; place < L4_PLACES; place++) begin
      chosen_first_fits |= l4_place_3[place] & l4_first_fits[place];
      chosen_readable |= l4_place_3[place] & l4_readable[place];
      chosen_udp_fits |= l4_place_3[place] & udp_fits[place];
      chosen_udp_payload_fits |= l4_place_3[place] & udp_payload_fits[place];
      chosen_data_offset_ok |= l4_place_3[place] & data_offset_ok_3[place];
      chosen_tcp_fits |= l4_place_3[place] & tcp_fits[place];
      chosen_payload_fits |= l4_place_3[place] & tcp_payload_fits[place];
      chosen_payload |= {7{l4_place_3[place]}} & tcp_payload[place];
    end
  end

  // rank 4: L4 outcome

  logic       l4_any;
  logic       tcp;
  logic       udp;
  logic       l4_other;
  logic       tcp_present;
  logic       udp_present;
  logic       l4_other_present;
  logic       l4_cut;
  logic       l4_error;
  logic       payload_present;
  logic [1:0] l4_type;
  logic [6:0] l4_offset;
  logic [6:0] payload_offset;

  assign l4_any = |l4_place_3;
  assign tcp = l4_any & l4_code_3 == 2'd1;
  assign udp = l4_any & l4_code_3 == 2'd2;
  assign l4_other = l4_any & l4_code_3 == 2'd3;
  assign tcp_present = tcp & chosen_readable & chosen_data_offset_ok & chosen_tcp_fits;
  assign udp_present = udp & chosen_udp_fits;
  assign l4_other_present = l4_other & chosen_first_fits;
  assign l4_cut = tcp & (~chosen_readable | chosen_data_offset_ok & ~chosen_tcp_fits) | udp & ~chosen_udp_fits | l4_other & ~chosen_first_fits;
  assign l4_error = tcp & chosen_readable & ~chosen_data_offset_ok;
  assign payload_present = tcp_present & chosen_payload_fits | udp_present & chosen_udp_payload_fits;
  assign l4_type = {udp_present | l4_other_present, tcp_present | l4_other_present};
  assign l4_offset = {5'd8 + {1'b0, l4_index_3}, 2'b10};
  assign payload_offset = tcp ? chosen_payload : {5'd10 + {1'b0, l4_index_3}, 2'b10};

  // rank 4 registers

  always_ff @(posedge rank4_clk) begin
    packet_type <= {l4_type, l3_type_3, label_count_3, vlan_count_3};
    flags[0] <= truncated_3 | l4_cut;
    flags[1] <= options_3;
    flags[2] <= fragment_3;
    flags[3] <= error_3 | l4_error;
    anchors[7:0] <= vlan_count_3 != 2'd0 ? 8'h8C : 8'h00;
    anchors[15:8] <= vlan_count_3 == 2'd2 ? 8'h90 : 8'h00;
    anchors[23:16] <= ethertype_found_3 ? {1'b1, 5'd3 + {3'b000, vlan_count_3}, 2'b00} : 8'h00;
    anchors[31:24] <= label_count_3 != 2'd0 ? {1'b1, 5'd3 + {3'b000, vlan_count_3}, 2'b10} : 8'h00;
    anchors[39:32] <= l3_type_3 != 2'd0 ? {1'b1, 5'd3 + {2'b00, l3_index_3}, 2'b10} : 8'h00;
    anchors[47:40] <= l4_type != 2'd0 ? {1'b1, l4_offset} : 8'h00;
    anchors[55:48] <= payload_present ? {1'b1, payload_offset} : 8'h00;
  end

endmodule
