module eumeces_prs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import prs_model_pkg::*;

  localparam int LATENCY = 12;
  localparam int MINIMUM_FRAME = 64;
  localparam int PEAK_CYCLES = 2000;
  localparam int ABSENT = -1;
  localparam int L3_NONE = 0;
  localparam int L3_IPV4 = 1;
  localparam int L3_IPV6 = 2;
  localparam int L3_OTHER = 3;
  localparam int PROTOCOL_TCP = 6;
  localparam int PROTOCOL_UDP = 17;
  localparam int PROTOCOL_ICMP = 1;
  localparam bit [11:0] STATUS_ADDRESS = 12'h800;
  localparam bit [11:0] CONTROL_ADDRESS = 12'h801;
  localparam bit [11:0] CONFIGURATION_ADDRESS = 12'h802;
  localparam int NEVER = 32'h7fff_ffff;
  localparam bit [19:0] PORT_CARE = 20'h00FF0;

  typedef enum {ITEM_HEADER, ITEM_GAP, ITEM_RESET_ON, ITEM_RESET_OFF} item_kind_t;
  typedef enum {FROM_AUTO, FROM_MODEL, FROM_PREVIOUS} source_t;
  typedef int anchors_t [1:7];

  typedef struct {
    item_kind_t kind;
    bit [1023:0] window;
    bit [6:0] len;
    bit [7:0] port;
    source_t source;
    bit marker;
    prs_key_t spec_value;
    prs_key_t spec_mask;
  } item_t;

  typedef struct {
    int due;
    int sent;
    int epoch;
    bit [1023:0] window;
    bit [6:0] len;
    bit [7:0] port;
    prs_key_t key;
    prs_key_t old_key;
    int episode;
    bit optional;
    prs_key_t spec_value;
    prs_key_t spec_mask;
  } pending_t;

  typedef struct {
    int tags;
    int labels;
    bit no_bottom;
    int l3;
    int version;
    int ihl;
    int protocol;
    int data_offset;
    bit more_fragments;
    int fragment_offset;
    int other_length;
  } stack_t;

  // clocks
  real period_ns;
  real core_high_ns;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - core_high_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // clk_reg starts off phase so that its edges seldom meet those of clk_core
  initial begin
    #0.31;
    forever begin
      #2.5 clk_reg = 1'b1;
      #2.5 clk_reg = 1'b0;
    end
  end

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_core) core_edge_ns = $realtime;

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

  // values the tests ask for on the register port and resets
  logic next_req = 1'b0;
  logic next_write = 1'b0;
  logic [11:0] next_addr = '0;
  logic [31:0] next_wdata = '0;
  logic next_core_reset_n = 1'b0;
  logic next_reg_reset_n = 1'b0;
  event pins_changed;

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
  prs_model previous;

  // reporting
  string test_name = "";
  int errors = 0;
  event checks_due;

  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL %s, core cycle %0d: %s", test_name, cycle, message);
    if (errors == 60) finish_bench();
  endfunction

  // key monitor
  pending_t pending[$];
  bit monitor_on = 1'b0;
  bit have_last = 1'b0;
  prs_key_t last_key;
  int reset_epoch = 0;
  int keys_seen = 0;
  int first_key_cycle = -1;
  int last_key_cycle = -1;
  real core_edge_ns = 0.0;
  real first_key_ns = -1.0;
  real last_header_ns = -1.0;
  real peak_start_ns = -1.0;
  real peak_end_ns = -1.0;
  int first_valid_cycle = -1;
  int profile_hits [64];
  bit seen_new [int];

  function automatic prs_key_t sample_key();
    prs_key_t key;
    key.data = key_data;
    key.profile = key_profile;
    key.kind = key_type;
    key.status = key_status;
    key.offsets = key_offsets;
    return key;
  endfunction

  function automatic string differences(prs_key_t expected, prs_key_t got);
    string text = "";
    if (got.profile !== expected.profile)
      text = {text, $sformatf(" profile %0d, seen %0d;", expected.profile, got.profile)};
    if (got.kind !== expected.kind)
      text = {text, $sformatf(" type %h, seen %h;", expected.kind, got.kind)};
    if (got.status !== expected.status)
      text = {text, $sformatf(" status %h, seen %h;", expected.status, got.status)};
    if (got.offsets !== expected.offsets)
      text = {text, $sformatf(" offsets %h, seen %h;", expected.offsets, got.offsets)};
    for (int slot = 0; slot < 24; slot++)
      if (got.data[383 - 16*slot -: 16] !== expected.data[383 - 16*slot -: 16])
        text = {text, $sformatf(" slot %0d %h, seen %h;", slot, expected.data[383 - 16*slot -: 16],
                                got.data[383 - 16*slot -: 16])};
    return text;
  endfunction

  function automatic void judge(pending_t entry, prs_key_t got);
    bit new_match;
    bit old_match;
    new_match = got === entry.key;
    old_match = entry.episode != 0 && got === entry.old_key;
    if (!new_match && !old_match) begin
      fail($sformatf("key of the header of cycle %0d (port %0d, hdr_len %0d):%s", entry.sent, entry.port,
                     entry.len, differences(entry.key, got)));
      if (entry.episode != 0) $display("  against the configuration before the update:%s",
                                       differences(entry.old_key, got));
    end else if (entry.episode != 0) begin
      if (new_match && !old_match) seen_new[entry.episode] = 1'b1;
      else if (old_match && !new_match && seen_new.exists(entry.episode))
        fail($sformatf("header of cycle %0d used the old configuration after an earlier header used the new one",
                       entry.sent));
    end
    if (((got ^ entry.spec_value) & entry.spec_mask) !== '0)
      fail($sformatf("key of the header of cycle %0d breaks the specification:%s", entry.sent,
                     differences(entry.spec_value & entry.spec_mask, got & entry.spec_mask)));
  endfunction

  function automatic void check_keys();
    prs_key_t got;
    pending_t entry;
    got = sample_key();
    if (key_valid === 1'b1 && first_valid_cycle < 0) first_valid_cycle = cycle;
    while (pending.size() > 0 && pending[0].due < cycle) begin
      entry = pending.pop_front();
      fail($sformatf("header of cycle %0d was never checked", entry.sent));
    end
    if (pending.size() > 0 && pending[0].due == cycle) begin
      entry = pending.pop_front();
      if (key_valid === 1'b1) begin
        judge(entry, got);
        keys_seen++;
        if (first_key_cycle < 0) begin
          first_key_cycle = cycle;
          first_key_ns = core_edge_ns;
        end
        last_key_cycle = cycle;
        profile_hits[got.profile]++;
        have_last = entry.epoch == reset_epoch;
        last_key = got;
      end else if (!entry.optional) begin
        fail($sformatf("no key for the header of cycle %0d", entry.sent));
      end
    end else if (key_valid !== 1'b0) begin
      fail($sformatf("key_valid is %b with no header due", key_valid));
      have_last = 1'b0;
    end else if (have_last && got !== last_key) begin
      fail($sformatf("key outputs changed while key_valid was low:%s", differences(last_key, got)));
      last_key = got;
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_on) check_keys();
  end

  // header driver
  item_t stream[$];
  int accept_from = NEVER;
  int open_episode = 0;
  int episode_count = 0;
  int marker_cycle = -1;
  int headers_taken = 0;

  function automatic prs_key_t key_for(prs_model which, pending_t entry);
    return which.expect_key(entry.window, entry.len, entry.port);
  endfunction

  function automatic void random_window();
    for (int word = 0; word < 32; word++) hdr_data[32*word +: 32] = $urandom;
    hdr_len = 7'($urandom);
    hdr_port = 8'($urandom);
  endfunction

  function automatic void present(item_t item);
    pending_t entry;
    hdr_valid = 1'b1;
    hdr_data = item.window;
    hdr_len = item.len;
    hdr_port = item.port;
    last_header_ns = $realtime;
    if (cycle < accept_from) return;
    headers_taken++;
    entry.due = cycle + LATENCY;
    entry.sent = cycle;
    entry.epoch = reset_epoch;
    entry.window = item.window;
    entry.len = item.len;
    entry.port = item.port;
    entry.episode = 0;
    entry.optional = 1'b0;
    entry.spec_value = item.spec_value;
    entry.spec_mask = item.spec_mask;
    if (item.source == FROM_PREVIOUS) begin
      entry.key = key_for(previous, entry);
    end else begin
      entry.key = key_for(model, entry);
      if (item.source == FROM_AUTO && open_episode != 0) begin
        entry.old_key = key_for(previous, entry);
        entry.episode = open_episode;
      end
    end
    entry.old_key = entry.episode != 0 ? entry.old_key : entry.key;
    pending.push_back(entry);
  endfunction

  function automatic void rest();
    hdr_valid = 1'b0;
    random_window();
  endfunction

  // the internal reset starts two edges after the pin falls and acts at the third, so the key due in
  // the second cycle may still leave and none after it
  function automatic void begin_core_reset();
    pending_t kept[$];
    rst_core_n = 1'b0;
    next_core_reset_n = 1'b0;
    accept_from = NEVER;
    reset_epoch++;
    have_last = 1'b0;
    foreach (pending[i]) begin
      if (pending[i].due == cycle + 2) pending[i].optional = 1'b1;
      if (pending[i].due <= cycle + 2) kept.push_back(pending[i]);
    end
    pending = kept;
    model.reset_core();
    previous.reset_core();
  endfunction

  function automatic void end_core_reset();
    rst_core_n = 1'b1;
    next_core_reset_n = 1'b1;
    accept_from = cycle + 2;
  endfunction

  always @(negedge clk_core) begin
    item_t item;
    if (stream.size() > 0) begin
      item = stream.pop_front();
      if (item.marker) marker_cycle = cycle;
      case (item.kind)
        ITEM_HEADER: present(item);
        ITEM_GAP: rest();
        ITEM_RESET_ON: begin
          rest();
          begin_core_reset();
        end
        ITEM_RESET_OFF: begin
          rest();
          end_core_reset();
        end
      endcase
    end else begin
      rest();
    end
  end

  // register port requester
  bit master_idle = 1'b1;
  int abort_count = 0;
  bit port_check_on = 1'b0;
  int ack_cycle = -1;
  int reg_accesses = 0;
  int reg_cycle = 0;
  int port_quiet_until = 0;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  always @(negedge clk_reg) begin
    if (port_check_on && reg_cycle >= port_quiet_until && master_idle && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b with no request outstanding", reg_ack));
    if (port_check_on && reg_ack === 1'b0 && reg_rdata !== '0)
      fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
  end

  // the tests drive the register port and the resets through a process of the module,
  // because the simulator does not pass a pin written inside a class method on to the
  // logic that reads it

  always @(pins_changed) begin
    reg_write = next_write;
    reg_addr = next_addr;
    reg_wdata = next_wdata;
    reg_req = next_req;
    rst_core_n = next_core_reset_n;
    rst_reg_n = next_reg_reset_n;
  end

  task automatic drive_register_port(input logic request, input logic write, input logic [11:0] address,
                                     input logic [31:0] data);
    next_write = write;
    next_addr = address;
    next_wdata = data;
    next_req = request;
    -> pins_changed;
  endtask

  task automatic drive_request(input logic request);
    next_req = request;
    -> pins_changed;
  endtask

  task automatic drive_core_reset(input logic level);
    next_core_reset_n = level;
    -> pins_changed;
  endtask

  task automatic drive_reg_reset(input logic level);
    next_reg_reset_n = level;
    -> pins_changed;
  endtask

  class tests;
    // a header, a register write or a rule commit may land in the DUT on either side of these headers
    function void open_update(bit [11:0] address, bit [31:0] data);
      episode_count++;
      model.write(address, data);
      open_episode = episode_count;
      foreach (pending[i]) begin
        if (pending[i].episode == 0) begin
          pending[i].old_key = pending[i].key;
          pending[i].key = key_for(model, pending[i]);
          pending[i].episode = episode_count;
        end
      end
    endfunction

    function void close_update(bit [11:0] address, bit [31:0] data);
      previous.write(address, data);
      open_episode = 0;
    endfunction

    task reg_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] rdata,
                    output bit acked, input int limit = 60, input int hold = -1);
      int waited;
      int aborts;
      string kind;
      kind = write ? "write" : "read";
      aborts = abort_count;
      acked = 1'b0;
      rdata = '0;
      @(negedge clk_reg);
      if (abort_count != aborts) return;
      master_idle = 1'b0;
      drive_register_port(1'b1, write, address, data);
      reg_accesses++;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (abort_count != aborts) begin
          master_idle = 1'b1;
          return;
        end
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > limit) begin
          fail($sformatf("no acknowledge within %0d clk_reg cycles for the %s of %h", limit, kind, address));
          drive_request(1'b0);
          master_idle = 1'b1;
          return;
        end
      end
      acked = 1'b1;
      ack_cycle = cycle;
      rdata = reg_rdata;
      if (write && rdata !== '0) fail($sformatf("reg_rdata is %h during the acknowledge of a write", rdata));

      // the request may stay high for a while after the acknowledge
      if (hold < 0) hold = $urandom_range(3);
      repeat (hold) begin
        @(negedge clk_reg);
        if (abort_count != aborts) begin
          master_idle = 1'b1;
          return;
        end
        if (reg_ack !== 1'b1) fail($sformatf("reg_ack is %b while the request is still high", reg_ack));
        if (reg_rdata !== rdata) fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata,
                                                reg_rdata));
      end

      drive_register_port(1'b0, 1'($urandom), 12'($urandom), $urandom);
      @(negedge clk_reg);
      if (abort_count != aborts) begin
        master_idle = 1'b1;
        return;
      end
      // the acknowledge holds through the first edge and falls at the second
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack is %b one clk_reg edge after the request fell", reg_ack));
      @(negedge clk_reg);
      if (abort_count != aborts) begin
        master_idle = 1'b1;
        return;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b two clk_reg edges after the request fell", reg_ack));
      master_idle = 1'b1;
    endtask

    task write_reg(bit [11:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit acked;
      reg_access(1'b1, address, data, rdata, acked);
      model.write(address, data);
      previous.write(address, data);
    endtask

    task read_reg(bit [11:0] address, output bit [31:0] rdata, input int limit = 60);
      bit acked;
      reg_access(1'b0, address, 32'($urandom), rdata, acked, limit);
    endtask

    task check_reg(bit [11:0] address, input int limit = 60);
      bit [31:0] rdata;
      bit [31:0] expected;
      bit acked;
      expected = model.read(address);
      reg_access(1'b0, address, 32'($urandom), rdata, acked, limit);
      if (acked && rdata !== expected) fail($sformatf("read of %h returned %h, expected %h", address, rdata, expected));
    endtask

    // stimulus
    bit [1023:0] frame;
    int built_l3;
    int built_l4;

    function void put8(int at, bit [7:0] value);
      if (at >= 0 && at < 128) frame[1023 - 8*at -: 8] = value;
    endfunction

    function void put16(int at, bit [15:0] value);
      put8(at, value[15:8]);
      put8(at + 1, value[7:0]);
    endfunction

    function bit [7:0] get8(int at);
      return at >= 0 && at < 128 ? frame[1023 - 8*at -: 8] : 8'h00;
    endfunction

    function bit [15:0] get16(int at);
      return {get8(at), get8(at + 1)};
    endfunction

    function bit [15:0] other_ethertype();
      bit [15:0] value;
      case ($urandom_range(3))
        0: value = 16'h0806;
        1: value = 16'h88CC;
        default: begin
          value = 16'($urandom);
          while (value == 16'h8100 || value == 16'h88A8 || value == 16'h8847 || value == 16'h8848 ||
                 value == 16'h0800 || value == 16'h86DD)
            value = 16'($urandom);
        end
      endcase
      return value;
    endfunction

    function int other_nibble();
      int value;
      value = $urandom_range(15);
      while (value == 4 || value == 6) value = $urandom_range(15);
      return value;
    endfunction

    function stack_t plain_stack(int tags, int labels, int l3, int protocol);
      stack_t stack;
      stack.tags = tags;
      stack.labels = labels;
      stack.no_bottom = 1'b0;
      stack.l3 = l3;
      stack.version = l3 == L3_IPV4 ? 4 : l3 == L3_IPV6 ? 6 : other_nibble();
      stack.ihl = 5;
      stack.protocol = protocol;
      stack.data_offset = 5;
      stack.more_fragments = 1'b0;
      stack.fragment_offset = 0;
      stack.other_length = 8;
      return stack;
    endfunction

    function stack_t random_stack();
      stack_t stack;
      int pick;
      pick = $urandom_range(99);
      stack = plain_stack(pick < 45 ? 0 : pick < 70 ? 1 : pick < 93 ? 2 : 3, 0,
                          $urandom_range(99) < 55 ? L3_IPV4 : $urandom_range(99) < 70 ? L3_IPV6 : L3_OTHER,
                          PROTOCOL_TCP);
      pick = $urandom_range(99);
      if (stack.tags < 3) stack.labels = pick < 72 ? 0 : pick < 81 ? 1 : pick < 90 ? 2 : 3;
      stack.no_bottom = stack.labels == 3 && $urandom_range(99) < 20;
      if ($urandom_range(99) < 3) stack.version = $urandom_range(15);
      pick = $urandom_range(99);
      stack.ihl = pick < 60 ? 5 : pick < 96 ? $urandom_range(15, 6) : $urandom_range(4);
      pick = $urandom_range(99);
      if (pick < 45) stack.protocol = PROTOCOL_TCP;
      else if (pick < 85) stack.protocol = PROTOCOL_UDP;
      else if (pick < 90) stack.protocol = PROTOCOL_ICMP;
      else stack.protocol = $urandom_range(255);
      pick = $urandom_range(99);
      stack.data_offset = pick < 50 ? 5 : pick < 96 ? $urandom_range(15, 6) : $urandom_range(4);
      stack.more_fragments = $urandom_range(99) < 8;
      pick = $urandom_range(99);
      if (pick < 3) stack.fragment_offset = $urandom_range(255, 1);
      else if (pick < 6) stack.fragment_offset = $urandom_range(31, 1) << 8;
      else if (pick < 9) stack.fragment_offset = $urandom_range(8191, 1);
      else stack.fragment_offset = 0;
      stack.other_length = $urandom_range(40, 1);
      return stack;
    endfunction

    // fills frame and returns the index of the first byte after the last header
    function int build(stack_t stack);
      int at;
      int l4;
      int finish;
      bit ipv4;
      bit ipv6;
      for (int word = 0; word < 32; word++) frame[32*word +: 32] = $urandom;
      built_l3 = ABSENT;
      built_l4 = ABSENT;
      at = 12;
      for (int tag = 0; tag < stack.tags; tag++) begin
        put16(at, $urandom_range(1) ? 16'h8100 : 16'h88A8);
        at += 4;
      end
      if (stack.tags >= 3) return 22 + stack.other_length;
      if (stack.labels > 0) put16(at, $urandom_range(1) ? 16'h8847 : 16'h8848);
      else if (stack.l3 == L3_IPV4) put16(at, 16'h0800);
      else if (stack.l3 == L3_IPV6) put16(at, 16'h86DD);
      else put16(at, other_ethertype());
      at += 2;
      for (int label = 0; label < stack.labels; label++) begin
        put8(at + 2, {get8(at + 2)[7:1], label == stack.labels - 1 && !stack.no_bottom});
        at += 4;
      end
      if (stack.labels > 0 && stack.no_bottom) return at + 20;
      built_l3 = at;
      ipv4 = stack.labels > 0 ? stack.version == 4 : stack.l3 == L3_IPV4;
      ipv6 = stack.labels > 0 ? stack.version == 6 : stack.l3 == L3_IPV6;
      if (stack.l3 == L3_OTHER && stack.labels > 0) put8(at, {4'(stack.version), get8(at)[3:0]});
      if (!ipv4 && !ipv6) return at + stack.other_length;
      if (ipv4) begin
        put8(at, {4'(stack.version), 4'(stack.ihl)});
        put8(at + 6, {get8(at + 6)[7:6], stack.more_fragments, 5'(stack.fragment_offset >> 8)});
        put8(at + 7, 8'(stack.fragment_offset));
        put8(at + 9, 8'(stack.protocol));
        if (stack.ihl < 5) return at + 20;
        l4 = at + 4 * stack.ihl;
      end else begin
        put8(at, {4'(stack.version), get8(at)[3:0]});
        put8(at + 6, 8'(stack.protocol));
        l4 = at + 40;
      end
      built_l4 = l4;
      if (stack.protocol == PROTOCOL_TCP) begin
        put8(l4 + 12, {4'(stack.data_offset), get8(l4 + 12)[3:0]});
        finish = l4 + 4 * (stack.data_offset < 5 ? 5 : stack.data_offset);
      end else if (stack.protocol == PROTOCOL_UDP) begin
        finish = l4 + 8;
      end else begin
        finish = l4 + stack.other_length;
      end
      return finish;
    endfunction

    function bit [6:0] pick_length(int finish);
      int pick;
      int len;
      pick = $urandom_range(99);
      if (pick < 50) len = finish - 1 + $urandom_range(40);
      else if (pick < 65) len = $urandom_range(127);
      else if (pick < 75) len = finish - 4 + $urandom_range(6);
      else if (pick < 85 && built_l4 != ABSENT) len = built_l4 + $urandom_range(14) - 2;
      else if (built_l3 != ABSENT) len = built_l3 + $urandom_range(22) - 2;
      else len = finish - 4 + $urandom_range(6);
      if (len < 0) len = 0;
      if (len > 127) len = 127;
      return 7'(len);
    endfunction

    function item_t blank_item(item_kind_t kind);
      item_t item;
      item.kind = kind;
      item.window = '0;
      item.len = '0;
      item.port = '0;
      item.source = FROM_AUTO;
      item.marker = 1'b0;
      item.spec_value = '0;
      item.spec_mask = '0;
      return item;
    endfunction

    function item_t header_item(bit [6:0] len, bit [7:0] port);
      item_t item;
      item = blank_item(ITEM_HEADER);
      item.window = frame;
      item.len = len;
      item.port = port;
      return item;
    endfunction

    function item_t random_header(bit [7:0] port);
      int finish;
      finish = build(random_stack());
      return header_item(pick_length(finish), port);
    endfunction

    function item_t expect_parse(item_t item, int l4, int l3, int labels, int tags, bit truncated, bit options,
                                 bit fragment, bit parse_error, anchors_t anchors);
      item.spec_value.kind = {2'(l4), 2'(l3), 2'(labels), 2'(tags)};
      item.spec_mask.kind = 8'hFF;
      item.spec_value.status[15:8] = {3'b000, parse_error, fragment, options, item.spec_value.status[9], truncated};
      item.spec_mask.status[15:8] = item.spec_mask.status[15:8] | 8'b1111_1101;
      for (int anchor = 1; anchor <= 7; anchor++)
        item.spec_value.offsets[8*anchor - 1 -: 8] = anchors[anchor] == ABSENT ? 8'h00 : {1'b1, 7'(anchors[anchor])};
      item.spec_mask.offsets = '1;
      return item;
    endfunction

    function item_t expect_slot(item_t item, int slot, bit [15:0] value);
      item.spec_value.data[383 - 16*slot -: 16] = value;
      item.spec_mask.data[383 - 16*slot -: 16] = 16'hFFFF;
      return item;
    endfunction

    function item_t expect_status_bit(item_t item, int position, bit value);
      item.spec_value.status[position] = value;
      item.spec_mask.status[position] = 1'b1;
      return item;
    endfunction

    function item_t expect_profile(item_t item, bit [5:0] profile);
      item.spec_value.profile = profile;
      item.spec_mask.profile = 6'h3F;
      return item;
    endfunction

    // traffic
    bit feeding = 1'b0;
    int feed_gap_percent = 0;
    bit [7:0] feed_ports[$];
    source_t feed_source = FROM_AUTO;
    bit feed_paused = 1'b0;

    function item_t next_feed_item();
      item_t item;
      if ($urandom_range(99) < feed_gap_percent) return blank_item(ITEM_GAP);
      item = random_header(feed_ports[$urandom_range(feed_ports.size() - 1)]);
      item.source = feed_source;
      return item;
    endfunction

    task feed();
      while (feeding) begin
        if (!feed_paused) while (stream.size() < 6) stream.push_back(next_feed_item());
        @(posedge clk_core);
      end
    endtask

    task start_feed(int gap_percent);
      feed_gap_percent = gap_percent;
      feed_source = FROM_AUTO;
      feed_paused = 1'b0;
      feeding = 1'b1;
      fork
        feed();
      join_none
      repeat (LATENCY + 8) @(posedge clk_core);
    endtask

    task drain();
      while (stream.size() > 0 || pending.size() > 0) @(posedge clk_core);
      repeat (3) @(posedge clk_core);
    endtask

    task stop_feed();
      feeding = 1'b0;
      @(posedge clk_core);
      drain();
    endtask

    task send(item_t item);
      stream.push_back(item);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    function bit [11:0] template_address(int extractor, int profile);
      return 12'(64 * extractor + profile);
    endfunction

    function bit [11:0] layout_address(int table_index, int profile);
      return 12'(12'h200 + 64 * table_index + profile);
    endfunction

    function bit [31:0] template_word(bit enable, int anchor, int offset, bit [15:0] mask);
      bit [31:0] word;
      word = $urandom;
      word[26] = enable;
      word[25:23] = 3'(anchor);
      word[22:16] = 7'(offset);
      word[15:0] = mask;
      return word;
    endfunction

    function bit [31:0] random_template(int enable_percent);
      int pick;
      pick = $urandom_range(99);
      return template_word($urandom_range(99) < enable_percent, $urandom_range(7),
                           pick < 70 ? $urandom_range(40) : pick < 90 ? $urandom_range(100) : $urandom_range(127),
                           $urandom_range(1) ? 16'hFFFF : 16'($urandom));
    endfunction

    function bit [31:0] layout_word(int code0, int code1, int code2, int code3);
      bit [31:0] word;
      word = $urandom;
      word[19:0] = {5'(code3), 5'(code2), 5'(code1), 5'(code0)};
      return word;
    endfunction

    // half of the slots take an extractor, so that most fields reach the key
    function int random_code();
      return $urandom_range(1) ? $urandom_range(N_EXT, 1) : $urandom_range(31);
    endfunction

    function bit [31:0] random_layout();
      return layout_word(random_code(), random_code(), random_code(), random_code());
    endfunction

    task load_tables(int enable_percent);
      for (int extractor = 0; extractor < N_EXT; extractor++)
        for (int profile = 0; profile < 64; profile++)
          write_reg(template_address(extractor, profile), random_template(enable_percent));
      for (int table_index = 0; table_index < 6; table_index++)
        for (int profile = 0; profile < 64; profile++)
          write_reg(layout_address(table_index, profile), random_layout());
    endtask

    function bit [31:0] rule_first(bit [19:0] value, bit [5:0] base, bit [5:0] insert);
      return {insert, base, value};
    endfunction

    function bit [31:0] rule_second(bit enable, bit [19:0] care);
      return {enable, 11'($urandom), care};
    endfunction

    function bit [19:0] port_value(bit [7:0] port);
      return {8'h00, port, 4'h0};
    endfunction

    task write_rule(int rule, bit [31:0] first, bit [31:0] second);
      write_reg(12'(12'h400 + 2 * rule), first);
      write_reg(12'(12'h401 + 2 * rule), second);
    endtask

    function bit [19:0] match_key_of(prs_key_t key, bit [7:0] port);
      return {key.kind, port, key.status[8], key.status[10], key.status[11], key.status[12]};
    endfunction

    // rules drawn from real headers, so that most of them match some of the traffic
    task random_rules(int count, bit [7:0] ports[$]);
      item_t item;
      prs_key_t key;
      bit [19:0] care;
      for (int rule = 0; rule < count; rule++) begin
        item = random_header(ports[$urandom_range(ports.size() - 1)]);
        key = model.expect_key(item.window, item.len, item.port);
        care = 20'($urandom) & 20'($urandom);
        write_rule(rule, rule_first(match_key_of(key, item.port), 6'($urandom), $urandom_range(2) == 0 ? 6'h00 :
                                    6'($urandom)), rule_second($urandom_range(9) != 0, care));
      end
    endtask

    // power-up: both resets held together for six clk_reg cycles
    task power_up();
      drive_core_reset(1'b0);
      drive_reg_reset(1'b0);
      repeat (6) @(negedge clk_reg);
      drive_reg_reset(1'b1);
      @(negedge clk_core);
      drive_core_reset(1'b1);
      accept_from = cycle + 2;
      monitor_on = 1'b1;
      repeat (3) @(negedge clk_reg);
      port_check_on = 1'b1;
    endtask

    task check_configuration();
      bit [31:0] rdata;
      read_reg(CONFIGURATION_ADDRESS, rdata);
      $display("FIGURE extractors %0d", rdata);
      if (rdata !== 32'(N_EXT)) fail($sformatf("configuration word reads %h, N_EXT is %0d", rdata, N_EXT));
    endtask

    // workload
    function item_t minimum_frame(bit [7:0] port);
      void'(build(random_stack()));
      return header_item(7'(MINIMUM_FRAME - 1), port);
    endfunction

    task run_workload();
      bit [7:0] ports[$];
      item_t item;
      int count;
      int window_cycles;
      int latency;
      real rate;
      for (int port = 0; port < 32; port++) ports.push_back(8'(port));
      load_tables(100);
      random_rules(16, ports);

      // one header into the empty pipe measures the latency
      item = random_header(8'd3);
      item.marker = 1'b1;
      first_valid_cycle = -1;
      send(item);
      drain();
      latency = first_valid_cycle - marker_cycle;
      if (latency != LATENCY) fail($sformatf("first key after %0d cycles, expected %0d", latency, LATENCY));

      // peak load: back-to-back minimum frames with every extractor enabled
      count = 4000;
      keys_seen = 0;
      first_key_cycle = -1;
      for (int index = 0; index < count; index++) begin
        send(minimum_frame(ports[$urandom_range(ports.size() - 1)]));
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();
      window_cycles = last_key_cycle - first_key_cycle + 1;
      if (keys_seen != count) fail($sformatf("%0d keys for %0d headers", keys_seen, count));
      rate = real'(keys_seen) / real'(window_cycles);
      $display("FIGURE headers_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", latency);
      if (rate < 1.0) fail($sformatf("%0d keys in %0d cycles", keys_seen, window_cycles));

      // the power window opens at the edge that loads the first key, when every rank holds a header, and
      // closes when the last header is put on the pins, before rank 0 empties
      peak_start_ns = first_key_ns;
      peak_end_ns = last_header_ns;
      $display("FIGURE peak_start_ns %0.3f", peak_start_ns);
      $display("FIGURE peak_end_ns %0.3f", peak_end_ns);
      if (peak_end_ns - peak_start_ns < PEAK_CYCLES * period_ns)
        fail($sformatf("peak window of %0.1f ns is shorter than %0d cycles", peak_end_ns - peak_start_ns,
                       PEAK_CYCLES));
    endtask

    // directed stacks
    task send_stack(stack_t stack, int len, bit [7:0] port, int l4, int l3, int labels, int tags,
                              bit truncated, bit options, bit fragment, bit parse_error, anchors_t anchors);
      void'(build(stack));
      send(expect_parse(header_item(7'(len), port), l4, l3, labels, tags, truncated, options, fragment,
                        parse_error, anchors));
    endtask

    task sweep_lengths(stack_t stack, int thresholds[$], bit [7:0] kinds[$], int truncated_below,
                                 int payload_from);
      item_t item;
      int step;
      void'(build(stack));
      for (int len = 0; len < 128; len++) begin
        item = header_item(7'(len), 8'($urandom));
        step = 0;
        while (step + 1 < thresholds.size() && len >= thresholds[step + 1]) step++;
        item.spec_value.kind = kinds[step];
        item.spec_mask.kind = 8'hFF;
        item = expect_status_bit(item, 8, len < truncated_below);
        item.spec_value.offsets[55] = len >= payload_from;
        item.spec_mask.offsets[55] = 1'b1;
        send(item);
      end
    endtask

    task run_stacks();
      stack_t stack;
      bit [7:0] ports[$];
      ports = '{8'd0, 8'd1, 8'd2, 8'd3};
      load_tables(80);
      random_rules(6, ports);

      // recognized stacks
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP), 127, 0, 1, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, 54});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_UDP), 127, 1, 2, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, 42});
      send_stack(plain_stack(0, 0, L3_IPV6, PROTOCOL_TCP), 127, 2, 1, 2, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 54, 74});
      send_stack(plain_stack(0, 0, L3_IPV6, PROTOCOL_UDP), 127, 3, 2, 2, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 54, 62});
      send_stack(plain_stack(1, 0, L3_IPV4, PROTOCOL_UDP), 127, 0, 2, 1, 0, 1, 0, 0, 0, 0,
                 '{12, ABSENT, 16, ABSENT, 18, 38, 46});
      stack = plain_stack(2, 0, L3_IPV6, PROTOCOL_TCP);
      stack.data_offset = 8;
      send_stack(stack, 127, 1, 1, 2, 0, 2, 0, 0, 0, 0, '{12, 16, 20, ABSENT, 22, 62, 94});
      send_stack(plain_stack(3, 0, L3_IPV4, PROTOCOL_TCP), 127, 2, 0, 3, 0, 2, 0, 0, 0, 0,
                 '{12, 16, 20, ABSENT, 22, ABSENT, ABSENT});
      send_stack(plain_stack(0, 1, L3_IPV4, PROTOCOL_TCP), 127, 3, 1, 1, 1, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, 14, 18, 38, 58});
      send_stack(plain_stack(0, 2, L3_IPV6, PROTOCOL_UDP), 127, 0, 2, 2, 2, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, 14, 22, 62, 70});
      send_stack(plain_stack(0, 3, L3_IPV4, PROTOCOL_UDP), 127, 1, 2, 1, 3, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, 14, 26, 46, 54});
      send_stack(plain_stack(0, 2, L3_OTHER, PROTOCOL_TCP), 127, 2, 0, 3, 2, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, 14, 22, ABSENT, ABSENT});
      send_stack(plain_stack(0, 0, L3_OTHER, PROTOCOL_TCP), 127, 3, 0, 3, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, ABSENT, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_ICMP), 127, 0, 3, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV6, 0), 127, 1, 3, 2, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 54, ABSENT});
      stack = plain_stack(0, 0, L3_IPV4, PROTOCOL_UDP);
      stack.ihl = 6;
      send_stack(stack, 127, 2, 2, 1, 0, 0, 0, 1, 0, 0, '{ABSENT, ABSENT, 12, ABSENT, 14, 38, 46});

      // the deepest stack: two tags, three labels, IHL 15
      stack = plain_stack(2, 3, L3_IPV4, PROTOCOL_TCP);
      stack.ihl = 15;
      stack.data_offset = 15;
      send_stack(stack, 127, 3, 0, 1, 3, 2, 1, 1, 0, 0, '{12, 16, 20, 22, 34, ABSENT, ABSENT});
      stack.data_offset = 5;
      send_stack(stack, 127, 0, 1, 1, 3, 2, 0, 1, 0, 0, '{12, 16, 20, 22, 34, 94, 114});
      stack.protocol = PROTOCOL_UDP;
      send_stack(stack, 127, 1, 2, 1, 3, 2, 0, 1, 0, 0, '{12, 16, 20, 22, 34, 94, 102});
      stack = plain_stack(1, 3, L3_IPV6, PROTOCOL_UDP);
      send_stack(stack, 127, 2, 2, 2, 3, 1, 0, 0, 0, 0, '{12, ABSENT, 16, 18, 30, 70, 78});

      // fragments
      stack = plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP);
      stack.more_fragments = 1'b1;
      send_stack(stack, 127, 3, 1, 1, 0, 0, 0, 0, 1, 0, '{ABSENT, ABSENT, 12, ABSENT, 14, 34, 54});
      stack.more_fragments = 1'b0;
      stack.fragment_offset = 185;
      send_stack(stack, 127, 0, 0, 1, 0, 0, 0, 0, 1, 0, '{ABSENT, ABSENT, 12, ABSENT, 14, ABSENT, ABSENT});

      // malformed stacks
      stack = plain_stack(2, 3, L3_IPV4, PROTOCOL_TCP);
      stack.no_bottom = 1'b1;
      send_stack(stack, 127, 1, 0, 0, 3, 2, 0, 0, 0, 1, '{12, 16, 20, 22, ABSENT, ABSENT, ABSENT});
      stack.tags = 0;
      send_stack(stack, 127, 2, 0, 0, 3, 0, 0, 0, 0, 1, '{ABSENT, ABSENT, 12, 14, ABSENT, ABSENT, ABSENT});
      for (int ihl = 0; ihl < 5; ihl++) begin
        stack = plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP);
        stack.ihl = ihl;
        send_stack(stack, 127, 3, 0, 0, 0, 0, 0, 0, 0, 1, '{ABSENT, ABSENT, 12, ABSENT, ABSENT, ABSENT, ABSENT});
      end
      stack = plain_stack(0, 1, L3_IPV4, PROTOCOL_TCP);
      stack.ihl = 4;
      send_stack(stack, 127, 0, 0, 0, 1, 0, 0, 0, 0, 1, '{ABSENT, ABSENT, 12, 14, ABSENT, ABSENT, ABSENT});
      stack = plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP);
      stack.version = 5;
      send_stack(stack, 127, 1, 0, 0, 0, 0, 0, 0, 0, 1, '{ABSENT, ABSENT, 12, ABSENT, ABSENT, ABSENT, ABSENT});
      stack = plain_stack(1, 0, L3_IPV6, PROTOCOL_TCP);
      stack.version = 4;
      send_stack(stack, 127, 2, 0, 0, 0, 1, 0, 0, 0, 1, '{12, ABSENT, 16, ABSENT, ABSENT, ABSENT, ABSENT});
      for (int data_offset = 0; data_offset < 5; data_offset++) begin
        stack = plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP);
        stack.data_offset = data_offset;
        send_stack(stack, 127, 3, 0, 1, 0, 0, 0, 0, 0, 1, '{ABSENT, ABSENT, 12, ABSENT, 14, ABSENT, ABSENT});
      end

      // truncation at the layer boundaries
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP), 53, 0, 1, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP), 52, 1, 0, 1, 0, 0, 1, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, ABSENT, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_UDP), 41, 2, 2, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_ICMP), 34, 3, 3, 1, 0, 0, 0, 0, 0, 0,
                 '{ABSENT, ABSENT, 12, ABSENT, 14, 34, ABSENT});
      send_stack(plain_stack(1, 0, L3_IPV4, PROTOCOL_TCP), 16, 0, 0, 0, 0, 0, 1, 0, 0, 0,
                 '{ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP), 12, 1, 0, 0, 0, 0, 1, 0, 0, 0,
                 '{ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT});
      send_stack(plain_stack(0, 0, L3_IPV4, PROTOCOL_TCP), 0, 2, 0, 0, 0, 0, 1, 0, 0, 0,
                 '{ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT});
      drain();

      // every truncation point of three stacks
      stack = plain_stack(2, 3, L3_IPV4, PROTOCOL_TCP);
      stack.ihl = 15;
      sweep_lengths(stack, '{0, 17, 21, 25, 29, 33, 93, 113}, '{8'h00, 8'h01, 8'h02, 8'h06, 8'h0A, 8'h0E, 8'h1E, 8'h5E},
                    113, 114);
      sweep_lengths(plain_stack(0, 0, L3_IPV6, PROTOCOL_UDP), '{0, 53, 61}, '{8'h00, 8'h20, 8'hA0}, 61, 62);
      sweep_lengths(plain_stack(1, 1, L3_IPV4, PROTOCOL_TCP), '{0, 17, 21, 41, 61}, '{8'h00, 8'h01, 8'h05, 8'h15, 8'h55},
                    61, 62);
      drain();

      // every L4 position, with lengths around its first byte and its data offset byte
      for (int place = 0; place < 16; place++) begin
        int l4;
        int lowest;
        int highest;
        int depth;
        l4 = 34 + 4 * place;
        lowest = place > 10 ? place - 10 : 0;
        highest = place < 5 ? place : 5;
        depth = lowest + place % (highest - lowest + 1);
        for (int kind = 0; kind < 3; kind++) begin
          stack = plain_stack(depth > 2 ? 2 : depth, depth > 2 ? depth - 2 : 0, L3_IPV4,
                              kind == 0 ? PROTOCOL_ICMP : PROTOCOL_TCP);
          stack.ihl = (l4 - 14 - 4 * depth) / 4;
          stack.data_offset = kind == 1 ? 3 : 5;
          void'(build(stack));
          for (int len = l4 - 2; len <= l4 + 21 && len < 128; len++) begin
            item_t item;
            bit fits;
            item = header_item(7'(len), 8'($urandom_range(3)));
            case (kind)
              0: fits = len >= l4;
              1: fits = len >= l4 + 12;
              default: fits = len >= l4 + 19;
            endcase
            item.spec_value.kind[7:6] = kind == 0 && fits ? 2'd3 : kind == 2 && fits ? 2'd1 : 2'd0;
            item.spec_mask.kind[7:6] = 2'b11;
            item = expect_status_bit(item, 8, !fits);
            item = expect_status_bit(item, 12, kind == 1 && fits);
            send(item);
          end
        end
      end
      drain();

      // fragment offsets at every L3 position
      for (int depth = 0; depth < 6; depth++) begin
        for (int variant = 0; variant < 3; variant++) begin
          stack = plain_stack(depth > 2 ? 2 : depth, depth > 2 ? depth - 2 : 0, L3_IPV4, PROTOCOL_UDP);
          stack.more_fragments = variant == 2;
          stack.fragment_offset = variant == 0 ? 32'h100 << $urandom_range(4) : variant == 1 ? $urandom_range(255, 1) : 0;
          void'(build(stack));
          begin
            item_t item;
            item = header_item(7'd127, 8'($urandom_range(3)));
            item = expect_status_bit(item, 11, 1'b1);
            item.spec_value.kind[7:6] = variant == 2 ? 2'd2 : 2'd0;
            item.spec_mask.kind[7:6] = 2'b11;
            send(item);
          end
        end
      end
      drain();

      // random stacks back to back
      for (int index = 0; index < 600; index++) begin
        send(random_header(ports[$urandom_range(3)]));
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();
    endtask

    // profiles: rules 12 to 15 spread ports 0 to 3 over all 64 profiles, rules 0 to 11 serve ports 128 and up
    function item_t profile_header(bit [7:0] port);
      stack_t stack;
      int l3;
      bit with_tags;
      bit with_labels;
      int len;
      l3 = $urandom_range(3);
      with_tags = $urandom_range(1);
      with_labels = $urandom_range(1);
      stack = random_stack();
      stack.tags = with_tags ? $urandom_range(2, 1) : 0;
      stack.labels = with_labels ? $urandom_range(3, 1) : 0;
      stack.no_bottom = 1'b0;
      stack.l3 = l3 == L3_NONE ? L3_IPV4 : l3;
      stack.version = stack.l3 == L3_IPV4 ? 4 : stack.l3 == L3_IPV6 ? 6 : other_nibble();
      stack.ihl = 5 + $urandom_range(3);
      void'(build(stack));
      len = 127;
      if (l3 == L3_NONE) begin
        if (with_labels && $urandom_range(1)) begin
          stack.labels = 3;
          stack.no_bottom = 1'b1;
          void'(build(stack));
        end else begin
          len = built_l3 + $urandom_range(18);
        end
      end
      return header_item(7'(len), port);
    endfunction

    task run_profiles();
      bit [5:0] bases [16];
      bit [5:0] inserts [16];
      bit [7:0] high_ports[$];
      item_t item;
      prs_key_t key;
      bit [19:0] care;
      load_tables(70);
      for (int port = 128; port < 256; port += 9) high_ports.push_back(8'(port));
      for (int rule = 0; rule < 12; rule++) begin
        item = random_header(high_ports[$urandom_range(high_ports.size() - 1)]);
        key = model.expect_key(item.window, item.len, item.port);
        care = (20'($urandom) & 20'($urandom)) | 20'h00800;
        write_rule(rule, rule_first(match_key_of(key, item.port), 6'($urandom), 6'($urandom)),
                   rule_second(1'b1, care));
      end
      for (int rule = 12; rule < 16; rule++)
        write_rule(rule, rule_first(port_value(8'(rule - 12)), 6'((rule - 12) << 4), 6'h0F),
                   rule_second(1'b1, PORT_CARE));
      foreach (profile_hits[profile]) profile_hits[profile] = 0;

      for (int index = 0; index < 3000; index++) begin
        if ($urandom_range(99) < 10) send(blank_item(ITEM_GAP));
        if ($urandom_range(1)) send(profile_header(8'($urandom_range(3))));
        else send(random_header(high_ports[$urandom_range(high_ports.size() - 1)]));
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();
      foreach (profile_hits[profile])
        if (profile_hits[profile] == 0) fail($sformatf("profile %0d was never selected", profile));

      // every rule wins for its own port, and every bit meets each pair of base and insert values
      for (int rule = 0; rule < 16; rule++) begin
        bases[rule] = 6'($urandom);
        inserts[rule] = 6'($urandom);
      end
      for (int round = 0; round < 4; round++) begin
        for (int rule = 0; rule < 16; rule++)
          write_rule(rule, rule_first(port_value(8'(100 + rule)), round[0] ? ~bases[rule] : bases[rule],
                                      round[1] ? ~inserts[rule] : inserts[rule]), rule_second(1'b1, PORT_CARE));
        for (int index = 0; index < 400; index++) begin
          send(profile_header(8'(100 + index % 17)));
          if (stream.size() > 16) @(posedge clk_core);
        end
        drain();
      end
    endtask

    // register access
    task run_registers();
      bit [11:0] unmapped[$];
      bit [31:0] rdata;
      bit [31:0] data;
      check_configuration();
      write_reg(CONFIGURATION_ADDRESS, 32'h0000_000F);
      check_configuration();

      // every SRAM word, written in full before any is read back
      load_tables(50);
      for (int extractor = 0; extractor < N_EXT; extractor++)
        for (int profile = 0; profile < 64; profile++) begin
          read_reg(template_address(extractor, profile), rdata);
          if (rdata !== model.read(template_address(extractor, profile)) || rdata[31:28] !== 4'h0 || ^rdata[27:0] !== 1'b0)
            fail($sformatf("template %0d of extractor %0d reads %h, expected %h", profile, extractor, rdata,
                           model.read(template_address(extractor, profile))));
        end
      for (int table_index = 0; table_index < 6; table_index++)
        for (int profile = 0; profile < 64; profile++) begin
          read_reg(layout_address(table_index, profile), rdata);
          if (rdata !== model.read(layout_address(table_index, profile)) || rdata[31:21] !== '0 || ^rdata[20:0] !== 1'b0)
            fail($sformatf("layout %0d of table %0d reads %h, expected %h", profile, table_index, rdata,
                           model.read(layout_address(table_index, profile))));
        end

      // rule words: the staged first word never reads back
      for (int rule = 0; rule < 16; rule++) begin
        data = $urandom;
        write_reg(12'(12'h400 + 2 * rule), data);
        read_reg(12'(12'h400 + 2 * rule), rdata);
        if (rdata !== 32'h0) fail($sformatf("staged first word of rule %0d reads %h", rule, rdata));
        check_reg(12'(12'h401 + 2 * rule));
        write_reg(12'(12'h401 + 2 * rule), $urandom);
        read_reg(12'(12'h400 + 2 * rule), rdata);
        if (rdata !== data) fail($sformatf("first word of rule %0d reads %h after its commit, expected %h", rule,
                                           rdata, data));
        check_reg(12'(12'h401 + 2 * rule));
      end

      // unmapped words read zero and take no write
      for (int extractor = N_EXT; extractor < 8; extractor++) begin
        unmapped.push_back(template_address(extractor, 0));
        unmapped.push_back(template_address(extractor, 63));
        unmapped.push_back(template_address(extractor, $urandom_range(62, 1)));
      end
      unmapped.push_back(12'h380);
      unmapped.push_back(12'h3FF);
      unmapped.push_back(12'h420);
      unmapped.push_back(12'h421);
      unmapped.push_back(12'h7FF);
      unmapped.push_back(12'h803);
      unmapped.push_back(12'h840);
      unmapped.push_back(12'hC00);
      unmapped.push_back(12'hFFF);
      for (int index = 0; index < 8; index++) begin
        unmapped.push_back(12'($urandom_range(12'h3FF, 12'h380)));
        unmapped.push_back(12'($urandom_range(12'h7FF, 12'h420)));
        unmapped.push_back(12'($urandom_range(12'hFFF, 12'h803)));
      end
      foreach (unmapped[index]) write_reg(unmapped[index], $urandom);
      foreach (unmapped[index]) begin
        read_reg(unmapped[index], rdata);
        if (rdata !== 32'h0) fail($sformatf("unmapped word %h reads %h", unmapped[index], rdata));
      end
      for (int extractor = 0; extractor < N_EXT; extractor++)
        for (int profile = 0; profile < 64; profile++) check_reg(template_address(extractor, profile));
      for (int table_index = 0; table_index < 6; table_index++)
        for (int profile = 0; profile < 64; profile++) check_reg(layout_address(table_index, profile));
      for (int word = 0; word < 32; word++) check_reg(12'(12'h400 + word));

      // control and status
      write_reg(CONTROL_ADDRESS, 32'hFFFF_FFFF);
      read_reg(CONTROL_ADDRESS, rdata);
      if (rdata !== 32'h1) fail($sformatf("control reads %h after writing all ones", rdata));
      write_reg(template_address(0, 0), template_word(1'b1, 0, 0, 16'hFFFF));
      write_reg(CONTROL_ADDRESS, 32'h0);
      check_reg(CONTROL_ADDRESS);
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h0) fail($sformatf("status reads %h before any parity error", rdata));
      for (int rule = 0; rule < 16; rule++) write_rule(rule, '0, '0);
      send(random_header(8'd77));
      drain();
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h1) fail($sformatf("status reads %h after a parity error", rdata));
      write_reg(STATUS_ADDRESS, 32'hFFFF_FFFE);
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h1) fail($sformatf("status reads %h after writing 0 to bit 0", rdata));
      write_reg(STATUS_ADDRESS, 32'h1);
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h0) fail($sformatf("status reads %h after writing 1 to clear", rdata));
    endtask

    // contention between the register port and traffic
    task sram_update_under_traffic(bit [11:0] address, bit [31:0] data, int limit);
      bit [31:0] rdata;
      bit acked;
      open_update(address, data);
      reg_access(1'b1, address, data, rdata, acked, limit);
      close_update(address, data);
      wait_cycles(LATENCY + 2);
    endtask

    // a staged first word changes no header
    task stage_rule(bit [11:0] address, bit [31:0] first);
      bit [31:0] rdata;
      bit acked;
      model.write(address, first);
      previous.write(address, first);
      reg_access(1'b1, address, first, rdata, acked, 20);
    endtask

    task commit_rule(bit [11:0] address, bit [31:0] second);
      bit [31:0] rdata;
      bit acked;
      open_update(address, second);
      reg_access(1'b1, address, second, rdata, acked, 20);
      close_update(address, second);
      wait_cycles(LATENCY + 2);
    endtask

    task run_contention();
      bit [31:0] rdata;
      bit acked;
      bit [11:0] address;
      bit [31:0] data;
      int gap_cycle;
      load_tables(90);
      for (int port = 0; port < 4; port++)
        write_rule(port, rule_first(port_value(8'(port)), 6'(10 + port), 6'h00), rule_second(1'b1, PORT_CARE));
      feed_ports = '{8'd0, 8'd1, 8'd2, 8'd3};

      // SRAM writes and reads under traffic with idle gaps
      start_feed(12);
      for (int index = 0; index < 24; index++) begin
        if ($urandom_range(1)) address = template_address($urandom_range(N_EXT - 1), 10 + $urandom_range(3));
        else address = layout_address($urandom_range(5), 10 + $urandom_range(3));
        sram_update_under_traffic(address, address >= 12'h200 ? $urandom : random_template(90), 400);
        check_reg(address, 400);
        check_reg(template_address($urandom_range(N_EXT - 1), $urandom_range(63)), 400);
      end
      stop_feed();

      // an SRAM access waits through unbroken traffic and is performed in the first idle rank-6 cycle
      start_feed(0);
      for (int round = 0; round < 4; round++) begin
        bit is_write;
        item_t gap;
        is_write = round != 3;
        address = round[0] ? layout_address(round, 11) : template_address(round, 12);
        data = address >= 12'h200 ? $urandom : random_template(100);
        feed_paused = 1'b1;
        foreach (stream[index]) if (stream[index].source == FROM_AUTO) stream[index].source = FROM_PREVIOUS;
        feed_source = FROM_PREVIOUS;
        if (is_write) model.write(address, data);
        feed_paused = 1'b0;
        ack_cycle = -1;
        fork
          reg_access(is_write, address, data, rdata, acked, 400);
        join_none
        wait_cycles(300);
        if (ack_cycle >= 0) fail($sformatf("SRAM access acknowledged in cycle %0d with no idle cycle", ack_cycle));
        feed_paused = 1'b1;
        gap = blank_item(ITEM_GAP);
        gap.marker = 1'b1;
        marker_cycle = -1;
        stream.push_back(gap);
        feed_source = FROM_MODEL;
        feed_paused = 1'b0;
        while (marker_cycle < 0 || master_idle == 1'b0) @(posedge clk_core);
        gap_cycle = marker_cycle;
        if (ack_cycle < gap_cycle + 7)
          fail($sformatf("SRAM access acknowledged in cycle %0d, before the idle cycle %0d reached rank 6", ack_cycle,
                         gap_cycle));
        if (!is_write && rdata !== model.read(address))
          fail($sformatf("read of %h under traffic returned %h, expected %h", address, rdata, model.read(address)));
        if (is_write) previous.write(address, data);
        feed_source = FROM_AUTO;
        wait_cycles(LATENCY + 2);
      end

      // rule, status and control accesses complete under unbroken traffic
      for (int rule = 0; rule < 4; rule++) check_reg(12'(12'h400 + 2 * rule), 20);
      check_reg(STATUS_ADDRESS, 20);
      check_reg(CONTROL_ADDRESS, 20);
      check_reg(CONFIGURATION_ADDRESS, 20);
      check_reg(12'h900, 20);

      // rule rewrites under full traffic; a half old, half new rule would give a third profile
      feed_ports = '{8'd5, 8'd9, 8'd1, 8'd2};
      for (int round = 0; round < 8; round++) begin
        if (round[0]) begin
          stage_rule(12'h408, rule_first({8'h51, 8'd9, 4'h0}, 6'd40, 6'h30));
          commit_rule(12'h409, rule_second(1'b1, {8'hFF, 8'hFF, 4'h0}));
        end else begin
          stage_rule(12'h408, rule_first(port_value(8'd5), 6'(20 + round), 6'h00));
          commit_rule(12'h409, rule_second(1'b1, PORT_CARE));
        end
      end

      // a second word alone keeps the rule's first word
      for (int round = 0; round < 3; round++)
        commit_rule(12'h409, rule_second(1'b1, round == 1 ? {8'hC0, 8'hFF, 4'h0} : PORT_CARE));

      // a word staged for another rule is not committed by this rule's second word, and its tag is cleared
      stage_rule(12'h40C, rule_first(port_value(8'd2), 6'd50, 6'h00));
      commit_rule(12'h409, rule_second(1'b1, PORT_CARE));
      check_reg(12'h408, 20);
      commit_rule(12'h40D, rule_second(1'b1, PORT_CARE));
      check_reg(12'h40C, 20);

      // the later of two staged first words is the one committed
      stage_rule(12'h40C, rule_first(port_value(8'd1), 6'd51, 6'h00));
      stage_rule(12'h40C, rule_first(port_value(8'd2), 6'd52, 6'h00));
      commit_rule(12'h40D, rule_second(1'b1, PORT_CARE));
      check_reg(12'h40C, 20);
      stop_feed();
    endtask

    // extractor enable alternating back to back
    task run_enable();
      stack_t stack;
      item_t item;
      int finish;
      load_tables(80);
      write_reg(template_address(2, 5), template_word(1'b1, 6, 0, 16'hFFFF));
      write_reg(template_address(2, 6), template_word(1'b0, 6, 0, 16'hFFFF));
      write_reg(template_address(0, 7), template_word(1'b1, 7, 0, 16'hFFFF));
      write_reg(template_address(1, 7), template_word(1'b1, 0, 0, 16'hFFFF));
      write_reg(template_address(1, 8), template_word(1'b0, 0, 0, 16'hFFFF));
      write_reg(template_address(0, 8), template_word(1'b1, 7, 0, 16'hFFFF));
      for (int profile = 5; profile <= 8; profile++)
        write_reg(layout_address(0, profile), layout_word(3, 14, 1, 2));
      for (int port = 1; port <= 4; port++)
        write_rule(port, rule_first(port_value(8'(port)), 6'(port + 4), 6'h00), rule_second(1'b1, PORT_CARE));

      for (int index = 0; index < 1200; index++) begin
        stack = random_stack();
        stack.tags = $urandom_range(2);
        stack.labels = 0;
        stack.l3 = $urandom_range(1) ? L3_IPV4 : L3_IPV6;
        stack.version = stack.l3 == L3_IPV4 ? 4 : 6;
        stack.ihl = 5 + $urandom_range(4);
        stack.protocol = $urandom_range(1) ? PROTOCOL_TCP : PROTOCOL_UDP;
        stack.data_offset = 5 + $urandom_range(4);
        stack.more_fragments = 1'b0;
        stack.fragment_offset = 0;
        finish = build(stack);
        if (index[1] == 1'b0) begin
          item = header_item(7'd127, 8'(index[0] ? 2 : 1));
          if (index[0]) begin
            item = expect_slot(item, 0, 16'h0000);
            item = expect_status_bit(item, 2, 1'b0);
          end else begin
            item = expect_slot(item, 0, get16(built_l4));
            item = expect_status_bit(item, 2, 1'b1);
          end
        end else begin
          item = header_item(7'(index[0] ? 127 : finish - 1), 8'(index[0] ? 4 : 3));
          item = expect_slot(item, 3, index[0] ? 16'h0000 : get16(0));
          item = expect_status_bit(item, 1, !index[0]);
          if (!index[0]) begin
            item = expect_slot(item, 2, 16'h0000);
            item = expect_status_bit(item, 0, 1'b0);
          end
        end
        send(item);
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();

      // every extractor at every byte index: profile p puts extractor e at offset 2p + e + shift
      for (int profile = 0; profile < 64; profile++)
        for (int table_index = 0; table_index < 6; table_index++)
          write_reg(layout_address(table_index, profile), layout_word(1 + (4 * table_index) % N_EXT,
                    1 + (4 * table_index + 1) % N_EXT, 1 + (4 * table_index + 2) % N_EXT,
                    1 + (4 * table_index + 3) % N_EXT));
      for (int shift = 0; shift < 2; shift++) begin
        for (int extractor = 0; extractor < N_EXT; extractor++)
          for (int profile = 0; profile < 64; profile++)
            write_reg(template_address(extractor, profile),
                      template_word(1'b1, 0, (2 * profile + extractor + shift) % 128, 16'hFFFF));
        for (int group = 0; group < 4; group++) begin
          for (int port = 0; port < 16; port++)
            write_rule(port, rule_first(port_value(8'(port)), 6'(16 * group + port), 6'h00),
                       rule_second(1'b1, PORT_CARE));
          for (int index = 0; index < 128; index++) begin
            void'(build(random_stack()));
            send(header_item(7'd127, 8'(index % 16)));
            if (stream.size() > 16) @(posedge clk_core);
          end
          drain();
        end
      end
    endtask

    // core reset in mid-traffic
    task pulse_core_reset(int length);
      feed_paused = 1'b1;
      stream.push_back(blank_item(ITEM_RESET_ON));
      for (int index = 0; index < length - 1; index++) stream.push_back(next_feed_item());
      stream.push_back(blank_item(ITEM_RESET_OFF));
      feed_paused = 1'b0;
    endtask

    task restore_rules();
      for (int port = 1; port < 8; port++)
        write_rule(port, rule_first(port_value(8'(port)), 6'(port), 6'h00), rule_second(1'b1, PORT_CARE));
    endtask

    task run_core_reset();
      bit [31:0] rdata;
      bit [31:0] data;
      bit acked;
      bit [11:0] address;
      int delays[$];
      int lengths[$];
      int release_cycle;
      delays = '{2, 5, 8, 11, 14, 18, 24, 32};
      lengths = '{1, 3, 6, 9, 14, 20, 30, 45};
      load_tables(80);
      restore_rules();
      feed_ports = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7};

      // an access in flight while the core is reset
      for (int round = 0; round < 8; round++) begin
        case (round % 5)
          0: address = template_address(round % N_EXT, 63);
          1: address = layout_address(round % 6, 63);
          2: address = 12'h41F;
          3: address = STATUS_ADDRESS;
          default: address = template_address(0, 62);
        endcase
        data = address == 12'h41F ? rule_second(1'b1, PORT_CARE) : $urandom;
        write_reg(CONTROL_ADDRESS, 32'(round % 5 >= 2 && round[0]));
        start_feed(round < 4 ? 0 : 10);
        fork
          begin
            wait_cycles(delays[round]);
            pulse_core_reset(lengths[round]);
          end
        join_none
        reg_access(round % 5 < 3, address, data, rdata, acked, 200);
        wait_cycles(60);
        stop_feed();
        if (!acked) fail($sformatf("access to %h across a core reset was never acknowledged", address));
        case (round % 5)
          0, 1: begin
            model.write(address, data);
            previous.write(address, data);
            check_reg(address);
          end
          2: begin
            read_reg(address, rdata);
            if (rdata !== 32'h0 && rdata !== (data & 32'h800F_FFFF))
              fail($sformatf("second word of rule 15 reads %h after a core reset, expected 0 or %h", rdata,
                             data & 32'h800F_FFFF));
            if (rdata !== 32'h0) begin
              model.write(address, data);
              previous.write(address, data);
            end
          end
          3: if (rdata[31:1] !== '0) fail($sformatf("status read across a core reset returned %h", rdata));
          default: if (rdata !== model.read(address))
            fail($sformatf("read of %h across a core reset returned %h, expected %h", address, rdata,
                           model.read(address)));
        endcase
        check_reg(CONTROL_ADDRESS);
        check_reg(12'h403);
        restore_rules();
      end

      // every header after a core reset gets profile 0
      write_reg(CONTROL_ADDRESS, 32'h1);
      write_reg(template_address(1, 2), random_template(100));
      write_reg(CONTROL_ADDRESS, 32'h0);
      send(random_header(8'd2));
      drain();
      check_reg(STATUS_ADDRESS);
      write_reg(CONTROL_ADDRESS, 32'h1);
      write_reg(12'h41A, rule_first(port_value(8'd6), 6'd33, 6'h00));
      start_feed(0);
      pulse_core_reset(12);
      wait_cycles(40);
      begin
        for (int index = 0; index < 200; index++) begin
          item_t item;
          item = random_header(feed_ports[$urandom_range(feed_ports.size() - 1)]);
          send(expect_profile(item, 6'd0));
          @(posedge clk_core);
        end
      end
      stop_feed();
      check_reg(STATUS_ADDRESS);
      check_reg(CONTROL_ADDRESS);
      write_reg(12'h41B, rule_second(1'b1, PORT_CARE));
      check_reg(12'h41A);
      for (int index = 0; index < 24; index++) begin
        address = $urandom_range(1) ? template_address($urandom_range(N_EXT - 1), $urandom_range(63))
                                    : layout_address($urandom_range(5), $urandom_range(63));
        check_reg(address);
      end

      // an access raised during a core reset waits for its release, and a rule written then is kept
      start_feed(0);
      feed_paused = 1'b1;
      stream.push_back(blank_item(ITEM_RESET_ON));
      for (int index = 0; index < 80; index++) stream.push_back(next_feed_item());
      stream.push_back(blank_item(ITEM_RESET_OFF));
      feed_paused = 1'b0;
      wait_cycles(10);
      ack_cycle = -1;
      data = rule_first(port_value(8'd6), 6'd44, 6'h00);
      reg_access(1'b1, 12'h40C, data, rdata, acked, 200);
      release_cycle = accept_from - 2;
      if (ack_cycle < release_cycle + 2)
        fail($sformatf("access acknowledged in cycle %0d, during the core reset that ended in cycle %0d", ack_cycle,
                       release_cycle));
      model.write(12'h40C, data);
      previous.write(12'h40C, data);
      commit_rule(12'h40D, rule_second(1'b1, PORT_CARE));
      stop_feed();
      check_reg(12'h40C);
      check_reg(12'h40D);
      for (int index = 0; index < 20; index++) send(expect_profile(random_header(8'd6), 6'd44));
      drain();

      // an access and a header in the first cycle after the reset ends; SRAM reads get idle cycles
      for (int round = 0; round < 4; round++) begin
        start_feed(round < 2 ? 0 : 10);
        pulse_core_reset(5 + round);
        while (rst_core_n === 1'b1) @(posedge clk_core);
        @(posedge rst_core_n);
        case (round)
          0: check_reg(12'h40C);
          1: check_reg(CONTROL_ADDRESS);
          default: check_reg(template_address(round, round), 200);
        endcase
        stop_feed();
      end
    endtask

    // register reset in mid-traffic
    task run_reg_reset();
      bit [31:0] rdata;
      bit [31:0] data;
      bit [31:0] old_data;
      bit acked;
      bit [11:0] address;
      bit [11:0] probe;
      int lengths[$];
      lengths = '{1, 2, 4, 3, 1, 4, 2, 5};
      load_tables(80);
      restore_rules();
      feed_ports = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7};
      start_feed(0);
      for (int round = 0; round < 16; round++) begin
        case (round % 4)
          0: address = template_address(round % N_EXT, 63);
          1: address = 12'h41F;
          2: address = layout_address(round % 6, 63);
          default: address = STATUS_ADDRESS;
        endcase
        old_data = model.read(address);
        data = address == 12'h41F ? rule_second(round[2], PORT_CARE) : $urandom;
        feed_gap_percent = round < 8 ? 0 : 3;
        // a long hold lets the reset meet a high reg_ack
        fork
          reg_access(round % 4 < 2, address, data, rdata, acked, 400, 12);
        join_none
        repeat (1 + round % 6 + 2 * round[3]) @(negedge clk_reg);
        // the requester is reset with the port, and the internal reset acts at the third edge
        drive_reg_reset(1'b0);
        drive_request(1'b0);
        abort_count++;
        master_idle = 1'b1;
        port_quiet_until = reg_cycle + 3;
        for (int count = 1; count <= lengths[round % 8]; count++) begin
          @(negedge clk_reg);
          if (count >= 3 && reg_ack !== 1'b0) fail("reg_ack is high during a register reset");
        end
        drive_reg_reset(1'b1);

        probe = round[0] ? template_address(0, round) : layout_address(1, round);
        feed_gap_percent = 3;
        check_reg(probe, 400);
        if (round % 4 < 2) begin
          bit [31:0] new_data;
          read_reg(address, rdata, 400);
          model.write(address, data);
          new_data = model.read(address);
          if (rdata === new_data) begin
            previous.write(address, data);
          end else if (rdata === old_data) begin
            model.write(address, old_data);
          end else begin
            fail($sformatf("%h reads %h after a register reset during its write, expected %h or %h", address, rdata,
                           old_data, new_data));
            model.write(address, old_data);
          end
        end
      end

      // a requester that breaks the rule and keeps reg_req high through a register reset:
      // reg_ack falls while the reset acts, and the request is taken as a new access after it
      for (int round = 0; round < 4; round++) begin
        int waited;
        @(negedge clk_reg);
        master_idle = 1'b0;
        drive_register_port(1'b1, 1'b0, CONFIGURATION_ADDRESS, '0);
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 60) begin
          @(negedge clk_reg);
          waited++;
        end
        if (reg_ack !== 1'b1) fail("no acknowledge before the register reset");
        drive_reg_reset(1'b0);
        for (int count = 1; count <= 3 + round; count++) begin
          @(negedge clk_reg);
          if (count >= 3 && reg_ack !== 1'b0) fail("reg_ack is high during a register reset with reg_req high");
        end
        drive_reg_reset(1'b1);
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 60) begin
          @(negedge clk_reg);
          waited++;
        end
        if (reg_ack !== 1'b1) fail("a request held through a register reset was not taken again");
        else if (reg_rdata !== 32'(N_EXT)) fail($sformatf("the repeated read returned %h", reg_rdata));
        drive_request(1'b0);
        repeat (2) @(negedge clk_reg);
        if (reg_ack !== 1'b0) fail("reg_ack is high two edges after the repeated request fell");
        master_idle = 1'b1;
      end
      stop_feed();
    endtask

    // length and truncation limits
    task run_length();
      item_t item;
      int finish;
      stack_t stack;
      load_tables(90);
      write_reg(template_address(0, 0), template_word(1'b1, 0, 126, 16'hFFFF));
      write_reg(template_address(1, 0), template_word(1'b1, 0, 0, 16'hFFFF));
      write_reg(template_address(2, 0), template_word(1'b1, 0, 127, 16'hFFFF));
      write_reg(template_address(3, 0), template_word(1'b1, 7, 127, 16'hFFFF));
      for (int extractor = 4; extractor < N_EXT; extractor++)
        write_reg(template_address(extractor, 0), template_word(1'b1, extractor == 4 ? 3 : 6, 127 - extractor, 16'hFFFF));
      write_reg(layout_address(0, 0), layout_word(1, 2, 3, 4));
      for (int port = 1; port < 8; port++)
        write_rule(port, rule_first(port_value(8'(port)), 6'(port * 7), 6'h00), rule_second(1'b1, PORT_CARE));

      for (int len = 0; len < 128; len++) begin
        for (int copy = 0; copy < 5; copy++) begin
          finish = build(random_stack());
          item = header_item(7'(len), 8'(copy == 0 ? 0 : $urandom_range(7)));
          if (copy == 0) begin
            item = expect_status_bit(item, 0, len >= 127);
            item = expect_status_bit(item, 1, len >= 1);
            item = expect_status_bit(item, 2, 1'b0);
            item = expect_status_bit(item, 3, 1'b0);
            item = expect_slot(item, 0, len >= 127 ? get16(126) : 16'h0000);
            item = expect_slot(item, 1, len >= 1 ? get16(0) : 16'h0000);
            item = expect_slot(item, 2, 16'h0000);
            item = expect_slot(item, 3, 16'h0000);
          end
          send(item);
        end
        if (stream.size() > 16) wait_cycles(4);
      end
      drain();

      // fields whose last byte is the last valid byte, and one byte further
      for (int index = 0; index < 400; index++) begin
        stack = random_stack();
        finish = build(stack);
        send(header_item(7'(finish > 127 ? 127 : finish - 1 + $urandom_range(2)), 8'($urandom_range(7))));
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();
    endtask

    // parity injection
    task run_parity();
      bit [31:0] rdata;
      item_t item;
      load_tables(90);
      write_rule(0, rule_first(port_value(8'd9), 6'd9, 6'h00), rule_second(1'b1, PORT_CARE));
      for (int extractor = 0; extractor < N_EXT; extractor++)
        write_rule(1 + extractor, rule_first(port_value(8'(16 + extractor)), 6'(16 + extractor), 6'h00),
                   rule_second(1'b1, PORT_CARE));
      for (int table_index = 0; table_index < 6; table_index++)
        write_rule(1 + N_EXT + table_index, rule_first(port_value(8'(32 + table_index)), 6'(32 + table_index), 6'h00),
                   rule_second(1'b1, PORT_CARE));
      for (int extractor = 0; extractor < N_EXT; extractor++)
        write_reg(layout_address(extractor / 4, 16 + extractor), layout_word(1 + extractor, 9, 1 + extractor, 10));

      write_reg(CONTROL_ADDRESS, 32'h1);
      check_reg(CONTROL_ADDRESS);
      for (int extractor = 0; extractor < N_EXT; extractor++)
        write_reg(template_address(extractor, 16 + extractor), template_word(1'b1, 0, 2 * extractor, 16'hFFFF));
      for (int table_index = 0; table_index < 6; table_index++)
        write_reg(layout_address(table_index, 32 + table_index), $urandom);
      write_reg(CONTROL_ADDRESS, 32'h0);
      for (int extractor = 0; extractor < N_EXT; extractor++) begin
        read_reg(template_address(extractor, 16 + extractor), rdata);
        if (^rdata[27:0] !== 1'b1 || rdata !== model.read(template_address(extractor, 16 + extractor)))
          fail($sformatf("template written with parity inject reads %h", rdata));
      end
      for (int table_index = 0; table_index < 6; table_index++) begin
        read_reg(layout_address(table_index, 32 + table_index), rdata);
        if (^rdata[20:0] !== 1'b1 || rdata !== model.read(layout_address(table_index, 32 + table_index)))
          fail($sformatf("layout written with parity inject reads %h", rdata));
      end

      // clean traffic leaves the sticky bit clear
      for (int index = 0; index < 100; index++) send(expect_status_bit(random_header(8'($urandom_range(9))), 9, 1'b0));
      drain();
      check_reg(STATUS_ADDRESS);
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h0) fail($sformatf("status reads %h after clean traffic", rdata));

      // each failing word gives zero fields or slots
      for (int index = 0; index < 600; index++) begin
        int choice;
        choice = $urandom_range(N_EXT + 6);
        if (choice < N_EXT) begin
          void'(build(random_stack()));
          item = header_item(7'd127, 8'(16 + choice));
          item = expect_status_bit(item, 9, 1'b1);
          item = expect_status_bit(item, choice, 1'b0);
          item = expect_slot(item, 4 * (choice / 4), 16'h0000);
          item = expect_slot(item, 4 * (choice / 4) + 2, 16'h0000);
        end else if (choice < N_EXT + 6) begin
          item = random_header(8'(32 + choice - N_EXT));
          item = expect_status_bit(item, 9, 1'b1);
          for (int slot = 0; slot < 4; slot++) item = expect_slot(item, 4 * (choice - N_EXT) + slot, 16'h0000);
        end else begin
          item = expect_status_bit(random_header(8'd9), 9, 1'b0);
        end
        send(item);
        if (stream.size() > 16) @(posedge clk_core);
      end
      drain();
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h1) fail($sformatf("status reads %h after parity errors", rdata));
      write_reg(STATUS_ADDRESS, 32'h0);
      check_reg(STATUS_ADDRESS);
      write_reg(STATUS_ADDRESS, 32'h1);
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h0) fail($sformatf("status reads %h after writing 1 to clear", rdata));

      // a clear that meets a new error keeps the bit set
      feed_ports = '{8'd16, 8'd32, 8'd33};
      start_feed(0);
      write_reg(STATUS_ADDRESS, 32'h1);
      wait_cycles(40);
      stop_feed();
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h1) fail($sformatf("status reads %h after a clear under failing traffic", rdata));
      check_reg(STATUS_ADDRESS);

      // rewritten words pass again
      for (int extractor = 0; extractor < N_EXT; extractor++)
        write_reg(template_address(extractor, 16 + extractor), template_word(1'b1, 0, 2 * extractor, 16'hFFFF));
      for (int table_index = 0; table_index < 6; table_index++)
        write_reg(layout_address(table_index, 32 + table_index), $urandom);
      write_reg(STATUS_ADDRESS, 32'h1);
      for (int index = 0; index < 200; index++)
        send(expect_status_bit(random_header(8'($urandom_range(40, 9))), 9, 1'b0));
      drain();
      read_reg(STATUS_ADDRESS, rdata);
      if (rdata !== 32'h0) fail($sformatf("status reads %h after the words were rewritten", rdata));
    endtask
  endclass

  initial begin
    int seed;
    int watchdog_us;
    tests bench;
    model = new();
    previous = new();
    bench = new();
    foreach (profile_hits[profile]) profile_hits[profile] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    for (int index = 0; index < test_name.len(); index++) seed = seed * 31 + test_name[index];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 600;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    bench.power_up();
    bench.check_configuration();
    case (test_name)
      "workload": bench.run_workload();
      "stacks": bench.run_stacks();
      "profiles": bench.run_profiles();
      "registers": bench.run_registers();
      "contention": bench.run_contention();
      "enable": bench.run_enable();
      "core_reset": bench.run_core_reset();
      "reg_reset": bench.run_reg_reset();
      "length": bench.run_length();
      "parity": bench.run_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.drain();
    if (headers_taken == 0 && test_name != "registers") fail("no header was sent");
    $display("%s: %0d headers, %0d keys checked, %0d register accesses, %0d cycles", test_name, headers_taken,
             keys_seen, reg_accesses, cycle);

    // a bench that instantiates this one reports its own checks here, before the verdict
    -> checks_due;
    @(negedge clk_core);
    finish_bench();
  end

endmodule
