module prs_l4_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import prs_model_pkg::*;

  localparam int LATENCY = 12;
  localparam int POWER_UP_CYCLES = 8;
  localparam int ACK_TIMEOUT = 100;
  localparam int SHOWN = 20;
  localparam int PROTOCOL_TCP = 6;
  localparam int PROTOCOL_UDP = 17;
  localparam bit [11:0] STATUS_ADDRESS = 12'h800;
  localparam bit [11:0] CONFIGURATION_ADDRESS = 12'h802;

  typedef struct {
    int tags;
    int labels;
    bit no_bottom;
    int l3;
    int version;
    int ihl;
    bit more_fragments;
    int fragment_offset;
    int protocol;
    int data_offset;
    int ether_type;
  } stack_t;

  typedef struct {
    bit [1023:0] window;
    bit [6:0] len;
    bit [7:0] port;
    string name;
  } header_t;

  typedef struct {
    int due;
    header_t header;
    prs_key_t key;
  } pending_t;

  // clocks
  // clk_reg starts off phase, so that its edges do not meet those of clk_core
  real period_ns;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // design
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [1023:0] hdr_data = '0;
  logic [7:0] hdr_port = '0;
  logic [6:0] hdr_len = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire key_valid;
  wire [383:0] key_data;
  wire [5:0] key_profile;
  wire [7:0] key_type;
  wire [15:0] key_status;
  wire [55:0] key_offsets;
  wire reg_ack;
  wire [31:0] reg_rdata;

  `PRS_TOP dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_port    (hdr_port),
    .hdr_len     (hdr_len),
    .key_valid   (key_valid),
    .key_data    (key_data),
    .key_profile (key_profile),
    .key_type    (key_type),
    .key_status  (key_status),
    .key_offsets (key_offsets),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  prs_model model;

  // reporting
  int errors = 0;
  int checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN) $display("%t: %s", $realtime, text);
  endfunction

  function automatic string differences(prs_key_t expected, prs_key_t got);
    string text = "";
    if (got.kind !== expected.kind)
      text = {text, $sformatf(" type %h, seen %h;", expected.kind, got.kind)};
    if (got.status !== expected.status)
      text = {text, $sformatf(" status %h, seen %h;", expected.status, got.status)};
    if (got.offsets !== expected.offsets)
      text = {text, $sformatf(" offsets %h, seen %h;", expected.offsets, got.offsets)};
    if (got.profile !== expected.profile)
      text = {text, $sformatf(" profile %0d, seen %0d;", expected.profile, got.profile)};
    for (int slot = 0; slot < 24; slot++)
      if (got.data[383 - 16 * slot -: 16] !== expected.data[383 - 16 * slot -: 16])
        text = {text, $sformatf(" slot %0d %h, seen %h;", slot, expected.data[383 - 16 * slot -: 16],
                                got.data[383 - 16 * slot -: 16])};
    return text;
  endfunction

  // header building

  function automatic void put_byte(ref bit [1023:0] window, input int index, input bit [7:0] value);
    if (index >= 0 && index < 128) window[1023 - 8 * index -: 8] = value;
  endfunction

  function automatic bit [7:0] get_byte(bit [1023:0] window, int index);
    return (index >= 0 && index < 128) ? window[1023 - 8 * index -: 8] : 8'h00;
  endfunction

  function automatic void put_field(ref bit [1023:0] window, input int index, input bit [15:0] value);
    put_byte(window, index, value[15:8]);
    put_byte(window, index + 1, value[7:0]);
  endfunction

  function automatic bit [1023:0] noise();
    bit [1023:0] window;
    for (int word = 0; word < 32; word++) window[32 * word +: 32] = $urandom;
    return window;
  endfunction

  // an EtherType that is no TPID, MPLS, IPv4 or IPv6 type. 0x9100 stays out
  // too, because the ECO level takes it as a TPID
  function automatic bit [15:0] plain_ether_type();
    bit [15:0] value;
    do value = 16'($urandom);
    while (value inside {16'h8100, 16'h88A8, 16'h9100, 16'h8847, 16'h8848, 16'h0800, 16'h86DD});
    return value;
  endfunction

  function automatic int other_protocol();
    int value;
    do value = $urandom_range(0, 255);
    while (value == PROTOCOL_TCP || value == PROTOCOL_UDP);
    return value;
  endfunction

  // edges collects the last byte of every header and rule field, where the
  // length is cut
  function automatic bit [1023:0] build(stack_t stack, ref int edges[$], ref int l4);
    bit [1023:0] window;
    bit [7:0] label_byte;
    bit [7:0] flags;
    int p;
    int q;

    window = noise();
    edges.delete();
    edges.push_back(13);

    // tags
    p = 12;
    for (int tag = 0; tag < stack.tags; tag++) begin
      put_field(window, p, $urandom_range(0, 1) ? 16'h8100 : 16'h88A8);
      edges.push_back(p + 5);
      p += 4;
    end

    // ethertype
    if (stack.ether_type >= 0)
      put_field(window, p, 16'(stack.ether_type));
    else if (stack.labels > 0)
      put_field(window, p, $urandom_range(0, 1) ? 16'h8847 : 16'h8848);
    else if (stack.l3 == TYPE_IPV4)
      put_field(window, p, 16'h0800);
    else if (stack.l3 == TYPE_IPV6)
      put_field(window, p, 16'h86DD);
    else
      put_field(window, p, plain_ether_type());
    q = p + 2;

    // labels
    for (int label = 0; label < stack.labels; label++) begin
      label_byte = get_byte(window, q + 2);
      label_byte[0] = label == stack.labels - 1 && !stack.no_bottom;
      put_byte(window, q + 2, label_byte);
      edges.push_back(q + 3);
      q += 4;
    end

    // l3
    edges.push_back(q);
    l4 = -1;
    if (stack.l3 == TYPE_IPV4) begin
      put_byte(window, q, {4'(stack.version), 4'(stack.ihl)});
      flags = get_byte(window, q + 6);
      flags[5:0] = {stack.more_fragments, 5'(stack.fragment_offset >> 8)};
      put_byte(window, q + 6, flags);
      put_byte(window, q + 7, 8'(stack.fragment_offset));
      put_byte(window, q + 9, 8'(stack.protocol));
      if (stack.ihl >= 5) edges.push_back(q + 4 * stack.ihl - 1);
      // L4 bytes stay clear of the base header even where IHL is too small
      l4 = q + 4 * (stack.ihl < 5 ? 5 : stack.ihl);
    end else if (stack.l3 == TYPE_IPV6) begin
      put_byte(window, q, {4'(stack.version), 4'($urandom)});
      put_byte(window, q + 6, 8'(stack.protocol));
      edges.push_back(q + 39);
      l4 = q + 40;
    end else if (stack.labels > 0) begin
      put_byte(window, q, {4'(stack.version), 4'($urandom)});
    end

    // l4
    if (l4 >= 0) begin
      edges.push_back(l4);
      if (stack.protocol == PROTOCOL_TCP) begin
        put_byte(window, l4 + 12, {4'(stack.data_offset), 4'($urandom)});
        edges.push_back(l4 + 12);
        if (stack.data_offset > 0) edges.push_back(l4 + 4 * stack.data_offset - 1);
        edges.push_back(l4 + 4 * stack.data_offset);
      end else if (stack.protocol == PROTOCOL_UDP) begin
        edges.push_back(l4 + 7);
        edges.push_back(l4 + 8);
      end
    end
    return window;
  endfunction

  function automatic stack_t plain_stack(int tags, int labels, int l3);
    stack_t stack;
    stack.tags = tags;
    stack.labels = labels;
    stack.no_bottom = 1'b0;
    stack.l3 = l3;
    stack.version = l3 == TYPE_IPV6 ? 6 : l3 == TYPE_IPV4 ? 4 : 5;
    stack.ihl = 5;
    stack.more_fragments = 1'b0;
    stack.fragment_offset = 0;
    stack.protocol = PROTOCOL_TCP;
    stack.data_offset = 5;
    stack.ether_type = -1;
    return stack;
  endfunction

  function automatic string describe(stack_t stack);
    return $sformatf("tags %0d labels %0d%s l3 %0d version %0d ihl %0d mf %0d offset %0d protocol %0d data offset %0d",
                     stack.tags, stack.labels, stack.no_bottom ? " without bottom" : "", stack.l3,
                     stack.version, stack.ihl, stack.more_fragments, stack.fragment_offset,
                     stack.protocol, stack.data_offset);
  endfunction

  header_t headers[$];

  // a header for each length that ends one byte before or at an edge at or
  // after from, and one of full length
  function automatic void add_cuts(stack_t stack, int from);
    bit [1023:0] window;
    int edges[$];
    int l4;
    bit taken [128];
    header_t header;

    window = build(stack, edges, l4);
    if (from < 0) from = l4;
    taken[127] = 1'b1;
    foreach (edges[i]) begin
      if (edges[i] < from) continue;
      for (int len = edges[i] - 1; len <= edges[i]; len++)
        if (len >= 0 && len < 128) taken[len] = 1'b1;
    end
    for (int len = 0; len < 128; len++) begin
      if (!taken[len]) continue;
      header.window = window;
      header.len = 7'(len);
      header.port = 8'($urandom);
      header.name = $sformatf("%s, hdr_len %0d", describe(stack), len);
      headers.push_back(header);
    end
  endfunction

  // walks

  function automatic void walk_ipv4_lengths();
    stack_t stack;
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 3; labels++)
        for (int ihl = 0; ihl < 16; ihl++)
          for (int kind = 0; kind < 3; kind++) begin
            stack = plain_stack(tags, labels, TYPE_IPV4);
            stack.ihl = ihl;
            stack.protocol = kind == 0 ? PROTOCOL_TCP : kind == 1 ? PROTOCOL_UDP : other_protocol();
            stack.data_offset = $urandom_range(5, 15);
            add_cuts(stack, 12 + 4 * (tags + labels));
          end
  endfunction

  // every L4 place is reached behind each stack, by IHL 5 to 15 and by IPv6,
  // which takes the loop's first pass
  function automatic void walk_tcp_offsets();
    stack_t stack;
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 3; labels++)
        for (int ihl = 4; ihl < 16; ihl++)
          for (int data_offset = 0; data_offset < 16; data_offset++) begin
            stack = plain_stack(tags, labels, ihl == 4 ? TYPE_IPV6 : TYPE_IPV4);
            stack.ihl = ihl == 4 ? 5 : ihl;
            stack.data_offset = data_offset;
            add_cuts(stack, -1);
          end
  endfunction

  // IPv6 again takes the first pass
  function automatic void walk_udp_and_other();
    stack_t stack;
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 3; labels++)
        for (int ihl = 4; ihl < 16; ihl++)
          for (int kind = 0; kind < 2; kind++) begin
            stack = plain_stack(tags, labels, ihl == 4 ? TYPE_IPV6 : TYPE_IPV4);
            stack.ihl = ihl == 4 ? 5 : ihl;
            stack.protocol = kind == 0 ? PROTOCOL_UDP : other_protocol();
            add_cuts(stack, -1);
          end
  endfunction

  // a fragment with a nonzero offset has no L4, so a bad data offset there is
  // no error
  function automatic void walk_fragments();
    stack_t stack;
    int offsets [4] = '{0, 1, 256, 8191};
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 3; labels++)
        for (int fragment = 0; fragment < 8; fragment++)
          for (int kind = 0; kind < 3; kind++) begin
            stack = plain_stack(tags, labels, TYPE_IPV4);
            stack.ihl = fragment[0] ? 7 : 5;
            stack.more_fragments = fragment[1];
            stack.fragment_offset = offsets[$urandom_range(0, 1) + 2 * fragment[2]];
            stack.protocol = kind == 2 ? PROTOCOL_UDP : PROTOCOL_TCP;
            stack.data_offset = kind == 0 ? 4 : 5;
            add_cuts(stack, 12 + 4 * (tags + labels));
          end
  endfunction

  function automatic void walk_l3_errors();
    stack_t stack;
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 3; labels++) begin
        for (int version = 0; version < 16; version++) begin
          stack = plain_stack(tags, labels, version == 6 ? TYPE_IPV6 : TYPE_IPV4);
          stack.version = version;
          if (labels > 0 && !(version inside {4, 6})) stack.l3 = TYPE_OTHER;
          add_cuts(stack, 12 + 4 * (tags + labels));
          if (labels == 0 && version inside {4, 6}) begin
            stack.l3 = version == 4 ? TYPE_IPV6 : TYPE_IPV4;
            add_cuts(stack, 12 + 4 * (tags + labels));
          end
        end
        stack = plain_stack(tags, labels, TYPE_OTHER);
        add_cuts(stack, 12);
        if (labels == 3) begin
          stack = plain_stack(tags, labels, TYPE_IPV4);
          stack.no_bottom = 1'b1;
          add_cuts(stack, 12);
        end
      end

    // a third TPID is the EtherType
    stack = plain_stack(2, 0, TYPE_OTHER);
    stack.ether_type = 16'h8100;
    add_cuts(stack, 12);
    stack.ether_type = 16'h88A8;
    add_cuts(stack, 12);
  endfunction

  function automatic void add_random(int count);
    stack_t stack;
    bit [1023:0] window;
    int edges[$];
    int l4;
    header_t header;
    int pick;
    int len;

    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 99);
      stack = plain_stack($urandom_range(0, 2), $urandom_range(0, 1) ? 0 : $urandom_range(1, 3),
                          pick < 55 ? TYPE_IPV4 : pick < 85 ? TYPE_IPV6 : TYPE_OTHER);
      stack.no_bottom = stack.labels == 3 && $urandom_range(0, 19) == 0;
      if ($urandom_range(0, 19) == 0) stack.version = $urandom_range(0, 15);
      if (stack.labels > 0 && !(stack.version inside {4, 6})) stack.l3 = TYPE_OTHER;
      if (stack.labels > 0 && stack.version == 4) stack.l3 = TYPE_IPV4;
      if (stack.labels > 0 && stack.version == 6) stack.l3 = TYPE_IPV6;
      stack.ihl = $urandom_range(0, 2) == 0 ? $urandom_range(0, 15) : 5;
      stack.more_fragments = $urandom_range(0, 9) == 0;
      stack.fragment_offset = $urandom_range(0, 9) == 0 ? $urandom_range(1, 8191) : 0;
      pick = $urandom_range(0, 99);
      stack.protocol = pick < 45 ? PROTOCOL_TCP : pick < 80 ? PROTOCOL_UDP : other_protocol();
      stack.data_offset = $urandom_range(0, 1) ? $urandom_range(0, 15) : 5;
      window = build(stack, edges, l4);
      if ($urandom_range(0, 1)) len = $urandom_range(0, 127);
      else len = edges[$urandom_range(0, edges.size() - 1)] - $urandom_range(0, 1);
      if (len < 0) len = 0;
      if (len > 127) len = 127;
      header.window = window;
      header.len = 7'(len);
      header.port = 8'($urandom);
      header.name = $sformatf("random, %s, hdr_len %0d", describe(stack), len);
      headers.push_back(header);
    end

    // windows of noise alone
    for (int n = 0; n < count / 10; n++) begin
      header.window = noise();
      header.len = 7'($urandom);
      header.port = 8'($urandom);
      header.name = $sformatf("noise, hdr_len %0d", header.len);
      headers.push_back(header);
    end
  endfunction

  // register port
  // every request waits for the acknowledge to rise and fall
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge of address %h stays high", address));
    if (write) model.write(address, data);
  endtask

  task automatic write_word(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_word(bit [11:0] address);
    bit [31:0] data;
    access(1'b0, address, 32'h0, data);
    if (data !== model.read(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, model.read(address)));
  endtask

  function automatic bit [31:0] template_word();
    int anchors [10] = '{6, 6, 7, 7, 5, 5, 3, 4, 1, 0};
    bit [15:0] mask;
    mask = $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'hFFFF;
    return {5'b0, $urandom_range(0, 9) != 0, 3'(anchors[$urandom_range(0, 9)]),
            7'($urandom_range(0, 3) == 0 ? $urandom_range(0, 127) : $urandom_range(0, 40)), mask};
  endfunction

  // every profile reads the packet type, the EtherType and both L4 ports in
  // slots 0 to 3, and random sources elsewhere
  task automatic program_tables();
    bit [19:0] codes;
    for (int profile = 0; profile < 64; profile++) begin
      for (int unit = 0; unit < N_EXT; unit++)
        write_word(12'(64 * unit + profile), template_word());
      for (int table_index = 0; table_index < 6; table_index++) begin
        codes = table_index == 0 ? {5'd10, 5'd15, 5'd14, 5'd9} : 20'($urandom);
        write_word(12'(12'h200 + 64 * table_index + profile), {12'b0, codes});
      end
    end
  endtask

  // rules: a disabled catch-all ahead of the rest, then profiles by parse
  // error, truncation, fragment and TCP with IPv4 options, and a catch-all that
  // spreads the rest over the type digest
  task automatic program_rules();
    write_word(12'h400, {6'h00, 6'd63, 20'h00000});
    write_word(12'h401, {1'b0, 11'b0, 20'h00000});
    write_word(12'h402, {6'h00, 6'd1, 20'h00001});
    write_word(12'h403, {1'b1, 11'b0, 20'h00001});
    write_word(12'h404, {6'h30, 6'd2, 20'h00008});
    write_word(12'h405, {1'b1, 11'b0, 20'h00008});
    write_word(12'h406, {6'h00, 6'd3, 20'h00002});
    write_word(12'h407, {1'b1, 11'b0, 20'h00002});
    write_word(12'h408, {6'h0C, 6'd4, 20'h40004});
    write_word(12'h409, {1'b1, 11'b0, 20'hC0004});
    write_word(12'h40A, {6'h3F, 6'd0, 20'h00000});
    write_word(12'h40B, {1'b1, 11'b0, 20'h00000});
  endtask

  // key monitor
  // headers are driven and keys sampled at the falling edge
  pending_t pending[$];
  int core_cycle = 0;
  bit have_last = 1'b0;
  prs_key_t last_key;

  function automatic prs_key_t sample_key();
    prs_key_t key;
    key.data = key_data;
    key.profile = key_profile;
    key.kind = key_type;
    key.status = key_status;
    key.offsets = key_offsets;
    return key;
  endfunction

  function automatic void check_keys();
    pending_t entry;
    prs_key_t got;
    string text;
    got = sample_key();
    if (pending.size() > 0 && pending[0].due < core_cycle) begin
      entry = pending.pop_front();
      fail($sformatf("no key for %s", entry.header.name));
    end
    if (key_valid === 1'b1) begin
      if (pending.size() == 0 || pending[0].due != core_cycle) begin
        fail("key_valid is high with no key due");
      end else begin
        entry = pending.pop_front();
        checked++;
        text = differences(entry.key, got);
        if (text != "") fail($sformatf("%s:%s", entry.header.name, text));
      end
      have_last = 1'b1;
      last_key = got;
    end else if (key_valid !== 1'b0) begin
      fail($sformatf("key_valid is %b", key_valid));
    end else if (have_last && got !== last_key) begin
      fail($sformatf("key outputs changed while key_valid was low:%s", differences(last_key, got)));
      last_key = got;
    end
  endfunction

  bit monitor_on = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    if (monitor_on) check_keys();
  end

  task automatic present(header_t header);
    pending_t entry;
    @(negedge clk_core);
    hdr_valid = 1'b1;
    hdr_data = header.window;
    hdr_len = header.len;
    hdr_port = header.port;
    entry.due = core_cycle + LATENCY;
    entry.header = header;
    entry.key = model.expect_key(header.window, header.len, header.port);
    pending.push_back(entry);
  endtask

  task automatic rest();
    @(negedge clk_core);
    hdr_valid = 1'b0;
    hdr_data = noise();
    hdr_len = 7'($urandom);
    hdr_port = 8'($urandom);
  endtask

  initial begin
    int seed;
    int random_count;
    int sent;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", random_count)) random_count = 400;
    void'($urandom(seed));
    model = new();

    // both resets together, then idle cycles past the synchronizers
    hdr_data = noise();
    repeat (POWER_UP_CYCLES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    monitor_on = 1'b1;

    // configuration, with a few words read back
    program_tables();
    program_rules();
    read_word(CONFIGURATION_ADDRESS);
    read_word(12'h005);
    read_word(12'h200 + 12'(64 * 5 + 63));
    read_word(12'h40A);

    walk_ipv4_lengths();
    walk_tcp_offsets();
    walk_udp_and_other();
    walk_fragments();
    walk_l3_errors();
    add_random(random_count);
    headers.shuffle();

    // back to back, with an idle cycle now and then
    sent = 0;
    foreach (headers[i]) begin
      if ($urandom_range(0, 15) == 0) rest();
      present(headers[i]);
      sent++;
    end
    rest();
    repeat (LATENCY + 4) @(negedge clk_core);
    if (pending.size() > 0) fail($sformatf("%0d keys never left", pending.size()));
    read_word(STATUS_ADDRESS);

    $display("l4 check: %0d headers, %0d errors", checked, errors);
    if (errors > 0 || checked == 0 || checked != sent)
      $fatal(1, "l4 check failed: %0d of %0d headers checked", checked, sent);
    $finish;
  end

endmodule
