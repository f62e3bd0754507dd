package prs_probe_pkg;

  localparam int MAX_GATES = 2048;
  localparam int MAX_SRAMS = 16;

  // written by the probes at their clock pin's rising edge
  int gate_count = 0;
  string gate_path [MAX_GATES];
  logic gate_enable [MAX_GATES];
  int gate_edges [MAX_GATES];

  int sram_count = 0;
  string sram_path [MAX_SRAMS];
  logic sram_enable [MAX_SRAMS];
  logic sram_write [MAX_SRAMS];
  int sram_edges [MAX_SRAMS];

  int lost_probes = 0;

  function automatic int add_gate(string path);
    if (gate_count == MAX_GATES) begin
      lost_probes++;
      return -1;
    end
    gate_path[gate_count] = path;
    gate_enable[gate_count] = 1'b0;
    gate_edges[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int add_sram(string path);
    if (sram_count == MAX_SRAMS) begin
      lost_probes++;
      return -1;
    end
    sram_path[sram_count] = path;
    sram_enable[sram_count] = 1'b0;
    sram_write[sram_count] = 1'b0;
    sram_edges[sram_count] = 0;
    sram_count++;
    return sram_count - 1;
  endfunction

endpackage

module prs_gate_probe (
  input logic CLK,
  input logic ENA
);

  int index = -1;

  initial index = prs_probe_pkg::add_gate($sformatf("%m"));

  always @(posedge CLK) begin
    if (index >= 0) begin
      prs_probe_pkg::gate_enable[index] = ENA;
      prs_probe_pkg::gate_edges[index]++;
    end
  end

endmodule

module prs_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index = -1;

  initial index = prs_probe_pkg::add_sram($sformatf("%m"));

  always @(posedge clk) begin
    if (index >= 0) begin
      prs_probe_pkg::sram_enable[index] = ce_in;
      prs_probe_pkg::sram_write[index] = we_in;
      prs_probe_pkg::sram_edges[index]++;
    end
  end

endmodule

// the leaf cells keep their pins in the RTL and in the flow's netlists, which flatten the hierarchy above them;
// the layout clones the gates by region, and a clock trunk sizes them, as other cells of the family
bind ICGx1_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx2_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx3_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx4_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx5_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx6p67DC_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind ICGx8DC_ASAP7_75t_L prs_gate_probe u_enable_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind fakeram7_64x28 prs_sram_probe u_enable_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_64x21 prs_sram_probe u_enable_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

module prs_enable_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import prs_model_pkg::N_EXT;

  typedef enum {GATE_RANK, GATE_RULE, GATE_STAGE, GATE_ACCESS, GATE_HELD, GATE_PIPE, GATE_PIPE_HELD, GATE_FREE,
                GATE_UNSTATED} gate_kind_t;
  typedef enum {FOLLOWS_UNSHOWN, FOLLOWS_FULL, FOLLOWS_HELD} follows_t;
  typedef enum {OPENS_SRAM, OPENS_STAGE, OPENS_RULE, OPENS_ACCESS} opening_t;

  localparam int RANKS = 12;
  localparam int SRAM_READ_RANK = 5;
  localparam int KEY_AFTER_READ = 6;
  localparam int LAYOUT_TABLES = 6;

  eumeces_prs_tb bench ();

  gate_kind_t gate_kind [prs_probe_pkg::MAX_GATES];
  int gate_number [prs_probe_pkg::MAX_GATES];
  follows_t rank_follows [prs_probe_pkg::MAX_GATES];
  int follows_from [prs_probe_pkg::MAX_GATES];
  int sram_number [prs_probe_pkg::MAX_SRAMS];
  int gate_order [$];
  bit probes_ready = 1'b0;
  bit gates_present = 1'b0;
  int gates_checked = 0;

  function automatic int find(string text, string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part) return at;
    return -1;
  endfunction

  // the number that follows part in text
  function automatic int number_after(string text, string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0) return -1;
    at += part.len();
    if (at >= text.len() || text[at] < "0" || text[at] > "9") return -1;
    value = 0;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = 10 * value + (text[at] - "0");
      at++;
    end
    return value;
  endfunction

  // templates 0 to 7, layout tables 8 to 13
  function automatic int sram_of_address(bit [11:0] address);
    if (address[11:9] == 3'd0 && address[8:6] < N_EXT) return address[8:6];
    if (address[11:9] == 3'd1 && address[8:6] < LAYOUT_TABLES) return 8 + address[8:6];
    return -1;
  endfunction

  function automatic bit sram_exists(int number);
    return number < 8 ? number < N_EXT : number - 8 < LAYOUT_TABLES;
  endfunction

  // names are found inside the path, so the escaped names of a flattened netlist match as well
  function automatic void classify_probes();
    int ranks_seen [RANKS];
    int rules_seen [16];
    int srams_seen [16];
    int others_seen [9];
    string kind_names [9] = '{"rank", "rule", "staged rule", "access", "held access", "pipeline", "held pipeline",
                              "free", "read word"};
    string path;
    foreach (ranks_seen[rank]) ranks_seen[rank] = 0;
    foreach (rules_seen[rule]) rules_seen[rule] = 0;
    foreach (srams_seen[number]) srams_seen[number] = 0;
    foreach (others_seen[kind]) others_seen[kind] = 0;
    if (prs_probe_pkg::lost_probes != 0) bench.fail($sformatf("%0d probes found no room", prs_probe_pkg::lost_probes));

    for (int index = 0; index < prs_probe_pkg::sram_count; index++) begin
      path = prs_probe_pkg::sram_path[index];
      sram_number[index] = -1;
      if (find(path, "g_template[") >= 0) sram_number[index] = number_after(path, "g_template[");
      else if (find(path, "g_layout[") >= 0) sram_number[index] = 8 + number_after(path, "g_layout[");
      if (sram_number[index] < 0 || sram_number[index] >= 16 || !sram_exists(sram_number[index])) begin
        bench.fail($sformatf("SRAM %s is not a template or layout table", path));
        sram_number[index] = -1;
      end else begin
        srams_seen[sram_number[index]]++;
      end
    end
    foreach (srams_seen[number])
      if (srams_seen[number] != int'(sram_exists(number)))
        bench.fail($sformatf("%0d probes on %s SRAM %0d", srams_seen[number], number < 8 ? "template" : "layout",
                             number % 8));

    for (int index = 0; index < prs_probe_pkg::gate_count; index++) begin
      path = prs_probe_pkg::gate_path[index];
      gate_number[index] = -1;
      rank_follows[index] = FOLLOWS_UNSHOWN;
      if (find(path, "u_reg_port.u_held_gate") >= 0) begin
        gate_kind[index] = GATE_HELD;
      end else if (find(path, "u_pipe_held_gate") >= 0) begin
        gate_kind[index] = GATE_PIPE_HELD;
      end else if (find(path, "u_pipe_gate") >= 0) begin
        gate_kind[index] = GATE_PIPE;
      end else if (find(path, "clock_free_") >= 0) begin
        gate_kind[index] = GATE_FREE;
      end else if (find(path, "u_reg_port.u_read_gate") >= 0 || find(path, "u_access.u_read_gate") >= 0) begin
        gate_kind[index] = GATE_UNSTATED;
      end else if (find(path, "u_access.u_access_gate") >= 0) begin
        gate_kind[index] = GATE_ACCESS;
      end else if (find(path, "u_rules.u_stage_gate") >= 0) begin
        gate_kind[index] = GATE_STAGE;
      end else if (find(path, "u_rules.g_rule[") >= 0) begin
        gate_kind[index] = GATE_RULE;
        gate_number[index] = number_after(path, "u_rules.g_rule[");
      end else begin
        gate_kind[index] = GATE_RANK;
        if (find(path, "u_front.g_gate[") >= 0) gate_number[index] = number_after(path, "u_front.g_gate[");
        else gate_number[index] = number_after(path, "u_rank");
      end
      if (gate_kind[index] == GATE_RANK && (gate_number[index] < 0 || gate_number[index] >= RANKS) ||
          gate_kind[index] == GATE_RULE && (gate_number[index] < 0 || gate_number[index] >= 16)) begin
        bench.fail($sformatf("clock gate %s has no stated enable", path));
        gate_kind[index] = GATE_UNSTATED;
        continue;
      end
      case (gate_kind[index])
        GATE_RANK: ranks_seen[gate_number[index]]++;
        GATE_RULE: rules_seen[gate_number[index]]++;
        default: others_seen[gate_kind[index]]++;
      endcase
      if (gate_kind[index] != GATE_UNSTATED) gates_checked++;
    end

    // a netlist whose cells were flattened into logic has no gate cell to probe, and must say so
    gates_present = prs_probe_pkg::gate_count > 0;
    if (!gates_present && !$test$plusargs("without_gate_cells"))
      bench.fail("no clock gate cell found; +without_gate_cells runs the SRAM checks alone");
    if (gates_present) begin
      foreach (ranks_seen[rank])
        if (ranks_seen[rank] == 0) bench.fail($sformatf("no clock gate found for rank %0d", rank));
      foreach (rules_seen[rule])
        if (rules_seen[rule] == 0) bench.fail($sformatf("no clock gate found for rule %0d", rule));
      for (int kind = GATE_STAGE; kind < GATE_PIPE; kind++)
        if (others_seen[kind] == 0) bench.fail($sformatf("no %s clock gate found", kind_names[kind]));
      if (others_seen[GATE_PIPE] == 0) bench.fail("no pipeline clock gate found");
      if (prs_level_pkg::HELD_PIPE_GATE && others_seen[GATE_PIPE_HELD] == 0)
        bench.fail("no held pipeline clock gate found");
      if (!prs_level_pkg::HELD_PIPE_GATE && others_seen[GATE_PIPE_HELD] != 0)
        bench.fail($sformatf("%0d held pipeline clock gates found in a level without one",
                             others_seen[GATE_PIPE_HELD]));
    end

    // rank gates last, so that a faulty pipeline gate is named before the rank gates it leaves without edges
    for (int index = 0; index < prs_probe_pkg::gate_count; index++)
      if (gate_kind[index] != GATE_RANK) gate_order.push_back(index);
    for (int index = 0; index < prs_probe_pkg::gate_count; index++)
      if (gate_kind[index] == GATE_RANK) gate_order.push_back(index);
    probes_ready = 1'b1;
  endfunction

  // the register access in flight, taken from the port: what it may open, and how often it did
  bit access_open = 1'b0;
  bit access_aborted = 1'b0;
  bit access_write = 1'b0;
  bit [11:0] access_address = '0;
  int access_sram = -1;
  bit access_stage = 1'b0;
  int access_rule = -1;
  int access_openings [4] = '{0, 0, 0, 0};

  function automatic void open_access(bit write, bit [11:0] address);
    if (access_open && !access_aborted) bench.fail($sformatf("access to %h began while %h was in flight", address,
                                                             access_address));
    access_open = 1'b1;
    access_aborted = 1'b0;
    access_write = write;
    access_address = address;
    access_sram = sram_of_address(address);
    access_stage = write && address[11:5] == 7'h20 && !address[0];
    access_rule = write && address[11:5] == 7'h20 && address[0] ? int'(address[4:1]) : -1;
    foreach (access_openings[kind]) access_openings[kind] = 0;
  endfunction

  function automatic void close_access();
    if (access_sram >= 0 && access_openings[OPENS_SRAM] != 1)
      bench.fail($sformatf("access to %h enabled its SRAM in %0d cycles", access_address, access_openings[OPENS_SRAM]));
    if (gates_present && access_stage && access_openings[OPENS_STAGE] != 1)
      bench.fail($sformatf("write of %h opened the staged rule gate in %0d cycles", access_address,
                           access_openings[OPENS_STAGE]));
    if (gates_present && access_rule >= 0 && access_openings[OPENS_RULE] != 1)
      bench.fail($sformatf("write of %h opened its rule gate in %0d cycles", access_address,
                           access_openings[OPENS_RULE]));
    if (gates_present && access_openings[OPENS_ACCESS] != 1)
      bench.fail($sformatf("access to %h opened the core's access gate in %0d cycles", access_address,
                           access_openings[OPENS_ACCESS]));
    access_open = 1'b0;
  endfunction

  function automatic bit take_opening(opening_t kind, bit allowed);
    if (!allowed || !access_open || access_openings[kind] != 0) return 1'b0;
    access_openings[kind]++;
    return 1'b1;
  endfunction

  // an access opens when reg_req rises, or when a register reset ends under a high reg_req, and closes when
  // reg_ack rises; a register reset before the acknowledge leaves it performed once or not at all
  bit request_seen = 1'b0;
  bit ack_seen = 1'b0;
  bit reset_pin_seen = 1'b0;

  always @(posedge bench.clk_reg) begin
    if (bench.reg_ack === 1'b1 && !ack_seen && access_open && !access_aborted) close_access();
    if (bench.rst_reg_n !== 1'b1 && reset_pin_seen && access_open) access_aborted = 1'b1;
    if (bench.reg_req === 1'b1 && bench.rst_reg_n === 1'b1 && (!request_seen || !reset_pin_seen))
      open_access(bench.reg_write === 1'b1, bench.reg_addr);
    request_seen = bench.reg_req === 1'b1;
    ack_seen = bench.reg_ack === 1'b1;
    reset_pin_seen = bench.rst_reg_n === 1'b1;
  end

  // clk_core side: valid bits and the reset synchronizer, timed as the specification states
  bit [1:0] core_sync = 2'b11;
  bit [RANKS-1:0] rank_valid = '0;
  bit core_armed = 1'b0;
  bit core_judge = 1'b0;
  bit core_reset_seen = 1'b0;
  bit [RANKS-1:0] rank_gate_expected = '0;
  bit pipe_gate_expected = 1'b0;
  bit held_gate_expected = 1'b0;
  bit sram_read_expected = 1'b0;
  int core_edges = 0;
  int core_cycle = 0;
  int request_crossed = 0;
  bit reg_armed = 1'b0;
  int sram_reads_at [int];
  real edge_ns_at [int];
  bit valid_at [int];

  always @(posedge bench.clk_core) begin
    core_reset_seen = !core_sync[1];
    rank_gate_expected = {rank_valid[RANKS-2:0], bench.hdr_valid === 1'b1} | {RANKS{core_reset_seen}};
    pipe_gate_expected = |rank_gate_expected;
    held_gate_expected = |rank_gate_expected[RANKS-1:1];
    sram_read_expected = rank_valid[SRAM_READ_RANK];
    rank_valid = {rank_valid[RANKS-2:0], bench.hdr_valid === 1'b1} & ~{RANKS{core_reset_seen}};
    core_sync = {core_sync[0], bench.rst_core_n === 1'b1};
    core_judge = core_armed;
    if (core_reset_seen) core_armed = 1'b1;
    if (reg_armed && request_crossed < 3) request_crossed++;
    core_cycle = bench.cycle;
    edge_ns_at[core_cycle] = $realtime;
    valid_at[core_cycle] = bench.hdr_valid === 1'b1;
    core_edges++;
  end

  // the rank gates take their clock from a copy of the full or the held pipeline gate, so each one's edges are
  // counted cycle by cycle. the two differ only when a header enters an empty pipe, and there a rank gate shows
  // which kind of copy it hangs below, and must keep to that kind for the rest of the run
  int rank_edges_before [prs_probe_pkg::MAX_GATES];

  // the layout clones a gate by region; the clones of one gate, and the gates of one kind and rank, must
  // agree in every cycle, and the first one seen stands for them all
  always @(negedge bench.clk_core) begin
    int index;
    int reads;
    int rank_edges;
    follows_t follows;
    logic enable;
    logic write;
    string path;
    string group;
    logic group_enable [string];
    group_enable.delete();
    if (core_judge) begin
      if (!probes_ready) classify_probes();

      reads = 0;
      for (int index = 0; index < prs_probe_pkg::sram_count; index++) begin
        enable = prs_probe_pkg::sram_enable[index];
        write = prs_probe_pkg::sram_write[index];
        path = prs_probe_pkg::sram_path[index];
        if (prs_probe_pkg::sram_edges[index] != core_edges)
          bench.fail($sformatf("%s saw %0d clock edges in %0d", path, prs_probe_pkg::sram_edges[index], core_edges));
        if (enable === 1'b1 && write === 1'b0) reads++;
        if (sram_read_expected) begin
          if (enable !== 1'b1)
            bench.fail($sformatf("ce_in of %s is %b with a header in rank %0d", path, enable, SRAM_READ_RANK));
          if (write !== 1'b0)
            bench.fail($sformatf("we_in of %s is %b with a header in rank %0d", path, write, SRAM_READ_RANK));
        end else if (enable === 1'b1) begin
          if (!take_opening(OPENS_SRAM, sram_number[index] >= 0 && access_sram == sram_number[index]))
            bench.fail($sformatf("ce_in of %s is high with no header in rank %0d and no access to it", path,
                                 SRAM_READ_RANK));
          else if (write !== access_write)
            bench.fail($sformatf("we_in of %s is %b in the cycle of a %s", path, write, access_write ? "write" : "read"));
        end else if (enable !== 1'b0) begin
          bench.fail($sformatf("ce_in of %s is %b", path, enable));
        end
      end
      sram_reads_at[core_cycle] = reads;

      foreach (gate_order[position]) begin
        index = gate_order[position];
        if (gate_kind[index] == GATE_HELD || gate_kind[index] == GATE_UNSTATED) continue;

        // the synchronized request is known only once the register reset has crossed into clk_core
        if (gate_kind[index] == GATE_ACCESS && request_crossed < 3) continue;
        enable = prs_probe_pkg::gate_enable[index];
        path = prs_probe_pkg::gate_path[index];
        if (gate_kind[index] == GATE_RANK) begin
          rank_edges = prs_probe_pkg::gate_edges[index] - rank_edges_before[index];
          if (pipe_gate_expected == held_gate_expected) begin
            if (rank_edges != int'(pipe_gate_expected))
              bench.fail($sformatf("%s saw %0d clock edges in a cycle with the pipeline gate %s", path, rank_edges,
                                   pipe_gate_expected ? "on" : "off"));
          end else begin
            follows = rank_edges == 1 ? FOLLOWS_FULL : FOLLOWS_HELD;
            if (follows == FOLLOWS_HELD && !prs_level_pkg::HELD_PIPE_GATE)
              bench.fail($sformatf("%s saw %0d clock edges in a cycle with the pipeline gate on", path, rank_edges));
            else if (rank_edges > 1)
              bench.fail($sformatf("%s saw %0d clock edges in a cycle with only the full pipeline gate on", path,
                                   rank_edges));
            else if (follows == FOLLOWS_HELD && gate_number[index] == 0)
              bench.fail($sformatf("%s saw no clock edge with only the full pipeline gate on, and rank 0 needs it",
                                   path));
            else if (rank_follows[index] == FOLLOWS_UNSHOWN) begin
              rank_follows[index] = follows;
              follows_from[index] = core_cycle;
            end else if (rank_follows[index] != follows)
              bench.fail($sformatf("%s saw %0d clock edges with only the full pipeline gate on, and %0d in cycle %0d",
                                   path, rank_edges, int'(rank_follows[index] == FOLLOWS_FULL), follows_from[index]));
          end
          if (rank_edges == 0) continue;
        end else if (prs_probe_pkg::gate_edges[index] != core_edges) begin
          bench.fail($sformatf("%s saw %0d clock edges in %0d", path, prs_probe_pkg::gate_edges[index], core_edges));
        end
        if (enable !== 1'b0 && enable !== 1'b1) begin
          bench.fail($sformatf("enable of %s is %b", path, enable));
          continue;
        end
        group = $sformatf("%0d/%0d", gate_kind[index], gate_number[index]);
        if (group_enable.exists(group)) begin
          if (enable !== group_enable[group])
            bench.fail($sformatf("enable of %s is %b, and %b at another gate of the same kind and rank", path,
                                 enable, group_enable[group]));
          continue;
        end
        group_enable[group] = enable;
        case (gate_kind[index])
          GATE_RANK:
            if (enable !== rank_gate_expected[gate_number[index]])
              bench.fail($sformatf("enable of %s is %b, expected %b for rank %0d", path, enable,
                                   rank_gate_expected[gate_number[index]], gate_number[index]));
          GATE_RULE:
            if (core_reset_seen) begin
              if (!enable) bench.fail($sformatf("enable of %s is low during a core reset", path));
            end else if (enable && !take_opening(OPENS_RULE, access_rule == gate_number[index])) begin
              bench.fail($sformatf("enable of %s is high with no write of its second word", path));
            end
          GATE_STAGE:
            if (enable && (core_reset_seen || !take_opening(OPENS_STAGE, access_stage)))
              bench.fail($sformatf("enable of %s is high with no write of a first rule word", path));
          GATE_ACCESS:
            if (enable && !take_opening(OPENS_ACCESS, 1'b1))
              bench.fail($sformatf("enable of %s is high with no new request", path));
          GATE_PIPE:
            if (enable !== pipe_gate_expected)
              bench.fail($sformatf("enable of %s is %b, expected %b with rank gates enabled %b", path, enable,
                                   pipe_gate_expected, rank_gate_expected));
          GATE_PIPE_HELD:
            if (enable !== held_gate_expected)
              bench.fail($sformatf("enable of %s is %b, expected %b with rank gates enabled %b", path, enable,
                                   held_gate_expected, rank_gate_expected));
          GATE_FREE:
            if (enable !== 1'b1)
              bench.fail($sformatf("enable of %s is %b, and a gate of the free clock is always on", path, enable));
          default: ;
        endcase
      end
    end

    for (int index = 0; index < prs_probe_pkg::gate_count; index++)
      rank_edges_before[index] = prs_probe_pkg::gate_edges[index];
  end

  // clk_reg side: the held access registers take the clock while the port has no request taken, and in a reset
  bit [1:0] reg_sync = 2'b11;
  bit reg_judge = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit request_before = 1'b0;
  bit reset_before = 1'b0;
  bit held_known = 1'b0;
  bit held_expected = 1'b0;
  int reg_edges = 0;

  // an acknowledge shows that a request was taken at the edge before, so with reg_req still high it is taken now
  always @(posedge bench.clk_reg) begin
    reg_reset_seen = !reg_sync[1];
    held_known = 1'b1;
    if (reg_reset_seen || reset_before || !request_before) held_expected = 1'b1;
    else if (bench.reg_ack === 1'b1) held_expected = 1'b0;
    else held_known = 1'b0;
    request_before = bench.reg_req === 1'b1;
    reset_before = reg_reset_seen;
    reg_sync = {reg_sync[0], bench.rst_reg_n === 1'b1};
    reg_judge = reg_armed;
    if (reg_reset_seen) reg_armed = 1'b1;
    reg_edges++;
  end

  always @(negedge bench.clk_reg) begin
    if (reg_judge && probes_ready) begin
      for (int index = 0; index < prs_probe_pkg::gate_count; index++) begin
        if (gate_kind[index] != GATE_HELD) continue;
        if (prs_probe_pkg::gate_edges[index] != reg_edges)
          bench.fail($sformatf("%s saw %0d clock edges in %0d", prs_probe_pkg::gate_path[index],
                               prs_probe_pkg::gate_edges[index], reg_edges));
        if (prs_probe_pkg::gate_enable[index] !== 1'b0 && prs_probe_pkg::gate_enable[index] !== 1'b1 ||
            held_known && prs_probe_pkg::gate_enable[index] !== held_expected)
          bench.fail($sformatf("enable of %s is %b, expected %b", prs_probe_pkg::gate_path[index],
                               prs_probe_pkg::gate_enable[index], held_expected));
      end
    end
  end

  // summary before the verdict
  initial begin
    int cycles;
    int valid_cycles;
    int reads;
    int followers [3];
    real duty;
    real reads_per_sram;
    @(bench.checks_due);
    foreach (followers[follows]) followers[follows] = 0;
    if (!probes_ready) begin
      bench.fail("the enables were never checked");
    end else if (gates_present) begin
      for (int index = 0; index < prs_probe_pkg::gate_count; index++)
        if (gate_kind[index] == GATE_RANK) followers[rank_follows[index]]++;
      $display("%s: enables of %0d SRAMs and %0d of %0d clock gates checked in every cycle, %0d rank gates below %s",
               bench.test_name, prs_probe_pkg::sram_count, gates_checked, prs_probe_pkg::gate_count,
               followers[FOLLOWS_FULL] + followers[FOLLOWS_HELD] + followers[FOLLOWS_UNSHOWN],
               $sformatf("the full pipeline gate %0d, the held one %0d, not shown %0d", followers[FOLLOWS_FULL],
                         followers[FOLLOWS_HELD], followers[FOLLOWS_UNSHOWN]));
    end else begin
      $display("%s: enables of %0d SRAMs checked in every cycle; no clock gate cell found, so no gate enable checked",
               bench.test_name, prs_probe_pkg::sram_count);
    end

    // every edge of the peak window must take a header and read every SRAM
    if (bench.test_name == "workload") begin
      cycles = 0;
      valid_cycles = 0;
      reads = 0;
      foreach (edge_ns_at[edge_cycle]) begin
        if (edge_ns_at[edge_cycle] < bench.peak_start_ns || edge_ns_at[edge_cycle] >= bench.peak_end_ns) continue;
        cycles++;
        valid_cycles += valid_at[edge_cycle];
        if (!sram_reads_at.exists(edge_cycle)) bench.fail($sformatf("SRAM enables not seen in cycle %0d", edge_cycle));
        else reads += sram_reads_at[edge_cycle];
      end
      if (cycles == 0 || prs_probe_pkg::sram_count == 0) begin
        bench.fail("no peak window measured");
      end else begin
        duty = real'(valid_cycles) / real'(cycles);
        reads_per_sram = real'(reads) / real'(cycles * prs_probe_pkg::sram_count);
        $display("workload: peak window %0.3f to %0.3f ns, %0d cycles, valid duty %0.4f, %0.4f reads per cycle of each of %0d SRAMs",
                 bench.peak_start_ns, bench.peak_end_ns, cycles, duty, reads_per_sram, prs_probe_pkg::sram_count);
        if (duty < 1.0) bench.fail($sformatf("hdr_valid high in %0d of %0d peak cycles", valid_cycles, cycles));
        if (reads_per_sram < 1.0) bench.fail($sformatf("%0d SRAM reads in %0d peak cycles of %0d SRAMs", reads, cycles,
                                                       prs_probe_pkg::sram_count));
      end
    end
  end

endmodule
