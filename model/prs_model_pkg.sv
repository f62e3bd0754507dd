package prs_model_pkg;

  parameter int N_EXT = prs_level_pkg::N_EXT;

  typedef struct packed {
    logic [383:0] data;
    logic [5:0]   profile;
    logic [7:0]   kind;
    logic [15:0]  status;
    logic [55:0]  offsets;
  } prs_key_t;

  // layer type codes
  localparam int TYPE_NONE  = 0;
  localparam int TYPE_IPV4  = 1;
  localparam int TYPE_IPV6  = 2;
  localparam int TYPE_TCP   = 1;
  localparam int TYPE_UDP   = 2;
  localparam int TYPE_OTHER = 3;

  class prs_model;

    // configuration
    bit [27:0] template_word [N_EXT][64];
    bit [20:0] layout_word [6][64];
    bit [31:0] rule_first [16];
    bit [19:0] rule_care [16];
    bit        rule_enable [16];
    bit [31:0] staged_word;
    bit [3:0]  staged_rule;
    bit        staged_valid;
    bit        parity_error;
    bit        parity_inject;

    // result of the last parse
    bit [1023:0] parsed_window;
    int          length;
    int          vlan_count;
    int          mpls_count;
    int          l3_type;
    int          l4_type;
    int          l3_offset;
    int          l4_offset;
    bit [7:0]    protocol;
    bit          anchor_present [8];
    int          anchor_offset [8];
    bit          truncated;
    bit          options;
    bit          fragment;
    bit          parse_error;

    function new();
      for (int e = 0; e < N_EXT; e++)
        for (int p = 0; p < 64; p++)
          template_word[e][p] = '0;
      for (int t = 0; t < 6; t++)
        for (int p = 0; p < 64; p++)
          layout_word[t][p] = '0;
      reset_core();
    endfunction

    function void reset_core();
      for (int r = 0; r < 16; r++) begin
        rule_first[r] = '0;
        rule_care[r] = '0;
        rule_enable[r] = 1'b0;
      end
      staged_word = '0;
      staged_rule = '0;
      staged_valid = 1'b0;
      parity_error = 1'b0;
      parity_inject = 1'b0;
    endfunction

    // register port

    function void write(bit [11:0] addr, bit [31:0] data);
      int unit;
      int profile;
      int rule;

      unit = int'(addr[8:6]);
      profile = int'(addr[5:0]);
      rule = int'(addr[4:1]);

      if (addr < 12'h200) begin
        if (unit < N_EXT)
          template_word[unit][profile] = {(^data[26:0]) ^ parity_inject, data[26:0]};
      end else if (addr < 12'h400) begin
        if (unit < 6)
          layout_word[unit][profile] = {(^data[19:0]) ^ parity_inject, data[19:0]};
      end else if (addr < 12'h420) begin
        if (!addr[0]) begin
          staged_word = data;
          staged_rule = rule[3:0];
          staged_valid = 1'b1;
        end else begin
          if (staged_valid && staged_rule == rule[3:0])
            rule_first[rule] = staged_word;
          rule_care[rule] = data[19:0];
          rule_enable[rule] = data[31];
          // every second word ends the staging, whether or not its rule matched the tag
          staged_valid = 1'b0;
        end
      end else if (addr == 12'h800) begin
        if (data[0])
          parity_error = 1'b0;
      end else if (addr == 12'h801) begin
        parity_inject = data[0];
      end
    endfunction

    function bit [31:0] read(bit [11:0] addr);
      int unit;
      int profile;
      int rule;

      unit = int'(addr[8:6]);
      profile = int'(addr[5:0]);
      rule = int'(addr[4:1]);

      if (addr < 12'h200)
        return (unit < N_EXT) ? {4'b0, template_word[unit][profile]} : 32'b0;
      if (addr < 12'h400)
        return (unit < 6) ? {11'b0, layout_word[unit][profile]} : 32'b0;
      if (addr < 12'h420)
        return addr[0] ? {rule_enable[rule], 11'b0, rule_care[rule]} : rule_first[rule];
      if (addr == 12'h800)
        return {31'b0, parity_error};
      if (addr == 12'h801)
        return {31'b0, parity_inject};
      if (addr == 12'h802)
        return N_EXT;
      return 32'b0;
    endfunction

    // window access

    function bit [7:0] byte_at(int index);
      return parsed_window[1023 - 8 * index -: 8];
    endfunction

    function bit [15:0] field_at(int index);
      return {byte_at(index), byte_at(index + 1)};
    endfunction

    function bit fits(int offset, int size);
      return offset + size - 1 <= length;
    endfunction

    function void set_anchor(int anchor, int offset);
      anchor_present[anchor] = 1'b1;
      anchor_offset[anchor] = offset;
    endfunction

    // parse walk

    function void parse(bit [1023:0] header, bit [6:0] len);
      int p;
      int q;
      int candidate;
      int ihl;
      int data_offset;
      int payload;
      bit bottom;
      bit [15:0] ether_type;
      bit [7:0] first;
      bit [7:0] flags;
      bit [12:0] fragment_offset;

      parsed_window = header;
      length = int'(len);
      vlan_count = 0;
      mpls_count = 0;
      l3_type = TYPE_NONE;
      l4_type = TYPE_NONE;
      l3_offset = 0;
      l4_offset = 0;
      protocol = '0;
      truncated = 1'b0;
      options = 1'b0;
      fragment = 1'b0;
      parse_error = 1'b0;
      for (int a = 0; a < 8; a++) begin
        anchor_present[a] = 1'b0;
        anchor_offset[a] = 0;
      end

      // clear the bytes past the length first, so that no later step can depend on them
      for (int k = length + 1; k < 128; k++)
        parsed_window[1023 - 8 * k -: 8] = 8'h00;

      set_anchor(0, 0);

      // ethernet
      if (!fits(0, 14)) begin
        truncated = 1'b1;
        return;
      end

      // vlan tags
      p = 12;
      while (vlan_count < 2 && (field_at(p) == 16'h8100 || field_at(p) == 16'h88A8)) begin
        if (!fits(p, 6)) begin
          truncated = 1'b1;
          return;
        end
        vlan_count++;
        set_anchor(vlan_count, p);
        p += 4;
      end

      // ethertype
      ether_type = field_at(p);
      set_anchor(3, p);
      q = p + 2;

      // mpls labels
      if (ether_type == 16'h8847 || ether_type == 16'h8848) begin
        bottom = 1'b0;
        while (mpls_count < 3 && !bottom) begin
          if (!fits(q, 4)) begin
            truncated = 1'b1;
            return;
          end
          if (mpls_count == 0)
            set_anchor(4, q);
          first = byte_at(q + 2);
          bottom = first[0];
          mpls_count++;
          q += 4;
        end
        if (!bottom) begin
          parse_error = 1'b1;
          return;
        end
      end

      // l3 type
      if (!fits(q, 1)) begin
        truncated = 1'b1;
        return;
      end
      first = byte_at(q);
      if (mpls_count > 0) begin
        case (first[7:4])
          4'd4:    candidate = TYPE_IPV4;
          4'd6:    candidate = TYPE_IPV6;
          default: candidate = TYPE_OTHER;
        endcase
      end else begin
        case (ether_type)
          16'h0800: candidate = TYPE_IPV4;
          16'h86DD: candidate = TYPE_IPV6;
          default:  candidate = TYPE_OTHER;
        endcase
        if ((candidate == TYPE_IPV4 && first[7:4] != 4'd4) || (candidate == TYPE_IPV6 && first[7:4] != 4'd6)) begin
          parse_error = 1'b1;
          return;
        end
      end

      // l3 header
      if (candidate == TYPE_OTHER) begin
        l3_type = TYPE_OTHER;
        l3_offset = q;
        set_anchor(5, q);
        return;
      end

      if (candidate == TYPE_IPV4) begin
        ihl = int'(first[3:0]);
        if (ihl < 5) begin
          parse_error = 1'b1;
          return;
        end
        if (!fits(q, 4 * ihl)) begin
          truncated = 1'b1;
          return;
        end
        l3_type = TYPE_IPV4;
        l3_offset = q;
        set_anchor(5, q);
        options = ihl > 5;
        flags = byte_at(q + 6);
        fragment_offset = {flags[4:0], byte_at(q + 7)};
        fragment = flags[5] || fragment_offset != 0;
        protocol = byte_at(q + 9);
        if (fragment_offset != 0)
          return;
        l4_offset = q + 4 * ihl;
      end else begin
        if (!fits(q, 40)) begin
          truncated = 1'b1;
          return;
        end
        l3_type = TYPE_IPV6;
        l3_offset = q;
        set_anchor(5, q);
        protocol = byte_at(q + 6);
        l4_offset = q + 40;
      end

      // l4
      case (protocol)
        8'd6: begin
          // the data offset is judged as soon as its byte (L4 + 12) is within length
          if (!fits(l4_offset, 13)) begin
            truncated = 1'b1;
            return;
          end
          first = byte_at(l4_offset + 12);
          data_offset = int'(first[7:4]);
          if (data_offset < 5) begin
            parse_error = 1'b1;
            return;
          end
          if (!fits(l4_offset, 4 * data_offset)) begin
            truncated = 1'b1;
            return;
          end
          l4_type = TYPE_TCP;
          payload = l4_offset + 4 * data_offset;
        end
        8'd17: begin
          if (!fits(l4_offset, 8)) begin
            truncated = 1'b1;
            return;
          end
          l4_type = TYPE_UDP;
          payload = l4_offset + 8;
        end
        default: begin
          if (!fits(l4_offset, 1)) begin
            truncated = 1'b1;
            return;
          end
          l4_type = TYPE_OTHER;
          set_anchor(6, l4_offset);
          return;
        end
      endcase
      set_anchor(6, l4_offset);

      // payload
      if (fits(payload, 1))
        set_anchor(7, payload);
    endfunction

    function bit [7:0] packet_type();
      return {2'(l4_type), 2'(l3_type), 2'(mpls_count), 2'(vlan_count)};
    endfunction

    function bit [5:0] type_digest();
      return {2'(l4_type), 2'(l3_type), vlan_count > 0, mpls_count > 0};
    endfunction

    // fixed fields

    function bit [15:0] fixed_field(int code, bit [7:0] port);
      int word;
      bit [7:0] first;
      bit [7:0] second;

      case (code)
        9:  return {port, packet_type()};
        10: return anchor_present[3] ? field_at(anchor_offset[3]) : 16'h0;
        11: return vlan_count >= 1 ? field_at(anchor_offset[1] + 2) : 16'h0;
        12: return vlan_count == 2 ? field_at(anchor_offset[2] + 2) : 16'h0;
        13: begin
          if (l3_type == TYPE_IPV4)
            return {byte_at(l3_offset + 9), byte_at(l3_offset + 1)};
          if (l3_type == TYPE_IPV6) begin
            first = byte_at(l3_offset);
            second = byte_at(l3_offset + 1);
            return {protocol, first[3:0], second[7:4]};
          end
          return 16'h0;
        end
        14: return (l4_type == TYPE_TCP || l4_type == TYPE_UDP) ? field_at(l4_offset) : 16'h0;
        15: return (l4_type == TYPE_TCP || l4_type == TYPE_UDP) ? field_at(l4_offset + 2) : 16'h0;
        default: begin
          if (code < 16)
            return 16'h0;
          word = code % 8;
          if (l3_type == TYPE_IPV6)
            return field_at(l3_offset + (code < 24 ? 8 : 24) + 2 * word);
          if (l3_type == TYPE_IPV4 && word >= 6)
            return field_at(l3_offset + (code < 24 ? 12 : 16) + 2 * (word - 6));
          return 16'h0;
        end
      endcase
    endfunction

    // one header

    function prs_key_t expect_key(bit [1023:0] window, bit [6:0] len, bit [7:0] port);
      prs_key_t key;
      bit [19:0] match;
      bit [5:0] base;
      bit [5:0] insert;
      bit [5:0] profile;
      bit [27:0] template_entry;
      bit [20:0] layout_entry;
      bit [2:0] anchor;
      bit [15:0] extracted [8];
      bit [7:0] taken;
      bit failed;
      int index;
      int code;
      int slot;

      parse(window, len);
      key = '0;
      key.kind = packet_type();

      // profile rules
      match = {packet_type(), port, truncated, options, fragment, parse_error};
      profile = '0;
      for (int r = 0; r < 16; r++) begin
        if (rule_enable[r] && ((match ^ rule_first[r][19:0]) & rule_care[r]) == 20'h0) begin
          base = rule_first[r][25:20];
          insert = rule_first[r][31:26];
          profile = (base & ~insert) | (type_digest() & insert);
          break;
        end
      end
      key.profile = profile;

      // extractors
      failed = 1'b0;
      taken = '0;
      for (int e = 0; e < 8; e++)
        extracted[e] = '0;
      for (int e = 0; e < N_EXT; e++) begin
        template_entry = template_word[e][profile];
        if (^template_entry) begin
          failed = 1'b1;
          continue;
        end
        anchor = template_entry[25:23];
        if (!template_entry[26] || !anchor_present[anchor])
          continue;
        index = anchor_offset[anchor] + int'(template_entry[22:16]);
        if (index + 1 > length)
          continue;
        extracted[e] = field_at(index) & template_entry[15:0];
        taken[e] = 1'b1;
      end

      // key layout
      for (int t = 0; t < 6; t++) begin
        layout_entry = layout_word[t][profile];
        if (^layout_entry) begin
          failed = 1'b1;
          continue;
        end
        for (int j = 0; j < 4; j++) begin
          code = int'(layout_entry[5 * j +: 5]);
          slot = 4 * t + j;
          if (code >= 1 && code <= 8)
            key.data[383 - 16 * slot -: 16] = extracted[code - 1];
          else
            key.data[383 - 16 * slot -: 16] = fixed_field(code, port);
        end
      end

      if (failed)
        parity_error = 1'b1;
      key.status = {3'b0, parse_error, fragment, options, failed, truncated, taken};

      for (int a = 1; a < 8; a++)
        if (anchor_present[a])
          key.offsets[8 * a - 1 -: 8] = {1'b1, 7'(anchor_offset[a])};

      return key;
    endfunction

  endclass

endpackage
