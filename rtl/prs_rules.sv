module prs_rules #(
  parameter int PROFILE_COPIES = 4
) (
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_en,
  input  logic                           rank5_clk,

  input  logic                           rule_write,
  input  logic [3:0]                     rule_index,
  input  logic                           rule_word,
  input  logic [31:0]                    rule_wdata,
  output logic [31:0]                    rule_rdata,

  input  logic [7:0]                     packet_type,
  input  logic [7:0]                     port,
  input  logic [3:0]                     flags,
  // held as the complement
  output logic [PROFILE_COPIES-1:0][5:0] profile
);

  localparam int RULES = 16;

  // staged first word

  logic        stage_write;
  logic        commit;
  logic        stage_clk;
  logic [31:0] staged_word;
  logic [3:0]  staged_rule;
  logic        staged_valid;

  assign stage_write = rule_write & ~rule_word;
  assign commit = rule_write & rule_word;

  prs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_word <= rule_wdata;
    staged_rule <= rule_index;
  end

  // every second word clears the stage, whichever rule it commits
  always_ff @(posedge clk) begin
    staged_valid <= ~core_reset & (stage_write | staged_valid & ~commit);
  end

  // committed rules

  logic [RULES-1:0][19:0] match_value;
  logic [RULES-1:0][5:0]  base;
  logic [RULES-1:0][5:0]  insert;
  logic [RULES-1:0][19:0] care;
  logic [RULES-1:0]       enable;

  for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
    logic        rule_clk;
    logic        take_staged;
    logic [31:0] first_word;
    logic [19:0] rule_care;
    logic        rule_enable;

    // compare the stage with this rule's own number rather than the late rule_index. the
    // gate opens only for this rule's commit, where the two agree
    assign take_staged = staged_valid & staged_rule == 4'(rule);

    prs_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit & rule_index == 4'(rule) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (rule_clk)
    );

    always_ff @(posedge rule_clk) begin
      if (core_reset) begin
        first_word <= '0;
        rule_care <= '0;
        rule_enable <= 1'b0;
      end else begin
        if (take_staged) begin
          first_word <= staged_word;
        end
        rule_care <= rule_wdata[19:0];
        rule_enable <= rule_wdata[31];
      end
    end

    assign match_value[rule] = first_word[19:0];
    assign base[rule] = first_word[25:20];
    assign insert[rule] = first_word[31:26];
    assign care[rule] = rule_care;
    assign enable[rule] = rule_enable;
  end

  // register read of the committed words

  always_comb begin
    if (rule_word) begin
      rule_rdata = {enable[rule_index], 11'd0, care[rule_index]};
    end else begin
      rule_rdata = {insert[rule_index], base[rule_index], match_value[rule_index]};
    end
  end

  // rank 5: match, lowest index wins

  logic [19:0] key;
  logic [5:0]  digest;
  logic [5:0]  chosen;

  assign key = {packet_type, port, flags[0], flags[1], flags[2], flags[3]};
  assign digest = {packet_type[7:4], |packet_type[1:0], |packet_type[3:2]};

  logic [RULES-1:0]      hit;
  logic [RULES-1:0]      winner;
  logic [RULES-1:0][5:0] outcome;

  for (genvar rule = 0; rule < RULES; rule++) begin : g_match
    assign hit[rule] = enable[rule] & ~|((key ^ match_value[rule]) & care[rule]);
    assign outcome[rule] = base[rule] & ~insert[rule] | digest & insert[rule];
    if (rule == 0) begin : g_first
      assign winner[rule] = hit[rule];
    end else begin : g_later
      assign winner[rule] = hit[rule] & ~|hit[rule-1:0];
    end
  end

  always_comb begin
    chosen = '0;
    for (int rule = 0; rule < RULES; rule++) begin
      chosen |= {6{winner[rule]}} & outcome[rule];
    end
  end

  // one profile register per SRAM cluster

  for (genvar copy = 0; copy < PROFILE_COPIES; copy++) begin : g_copy
    always_ff @(posedge rank5_clk) begin
      profile[copy] <= ~chosen;
    end
  end

endmodule
