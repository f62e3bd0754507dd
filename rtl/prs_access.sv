module prs_access #(
  parameter int N_EXT = 4
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        done,
  output logic [31:0] read_word,

  output logic        rule_write,
  output logic [3:0]  rule_index,
  output logic        rule_word,
  output logic [31:0] rule_wdata,
  input  logic [31:0] rule_rdata,

  output logic        sram_request,
  output logic        sram_write,
  output logic [11:0] sram_addr,
  output logic [31:0] sram_wdata,
  output logic        parity_inject,
  input  logic        sram_done,
  input  logic [31:0] sram_rdata,
  input  logic        parity_error
);

  localparam logic [11:0] STATUS_ADDR = 12'h800;
  localparam logic [11:0] CONTROL_ADDR = 12'h801;
  localparam logic [11:0] CONFIG_ADDR = 12'h802;

  // request from clk_reg through a two-flop synchronizer, kept through a core reset

  logic request_sync;
  logic request_seen;

  prs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // held clk_reg access, taken once the synchronized request has risen

  logic        access_clk;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  prs_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_sync & ~request_seen),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // held as the complement
  always_ff @(posedge access_clk) begin
    access_write <= ~held_write;
    access_addr <= ~held_addr;
    access_wdata <= ~held_wdata;
  end

  // address decode

  logic extractor_hit;
  logic layout_hit;
  logic sram_hit;
  logic rule_hit;
  logic status_hit;
  logic control_hit;
  logic config_hit;

  assign extractor_hit = ~access_addr[11:9] == 3'd0 && {1'b0, ~access_addr[8:6]} < 4'(N_EXT);
  assign layout_hit = ~access_addr[11:9] == 3'd1 && ~access_addr[8:6] < 3'd6;
  assign sram_hit = extractor_hit | layout_hit;
  assign rule_hit = ~access_addr[11:5] == 7'h20;
  assign status_hit = ~access_addr == STATUS_ADDR;
  assign control_hit = ~access_addr == CONTROL_ADDR;
  assign config_hit = ~access_addr == CONFIG_ADDR;

  // serving

  logic pending;
  logic serve_here;
  logic complete;

  assign pending = request_sync & request_seen & ~done;
  assign serve_here = pending & ~sram_hit & ~core_reset;
  assign complete = serve_here | sram_done & request_seen & sram_hit;

  // sram_done comes one cycle after its access, which lets an access performed just before
  // a core reset complete during the reset instead of being asked for again
  assign sram_request = pending & sram_hit & ~core_reset;
  assign sram_write = ~access_write;
  assign sram_addr = ~access_addr;
  assign sram_wdata = ~access_wdata;

  // done is not cleared by a core reset, and falls only with the synchronized request
  always_ff @(posedge clk) begin
    done <= request_sync & (done | complete);
  end

  // rules

  assign rule_write = serve_here & ~access_write & rule_hit;
  assign rule_index = ~access_addr[4:1];
  assign rule_word = ~access_addr[0];
  assign rule_wdata = ~access_wdata;

  // status and control

  logic parity_sticky;
  logic status_clear;

  assign status_clear = serve_here & ~access_write & status_hit & ~access_wdata[0];

  always_ff @(posedge clk) begin
    parity_sticky <= ~core_reset & (parity_error | parity_sticky & ~status_clear);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parity_inject <= 1'b0;
    end else if (serve_here && ~access_write && control_hit) begin
      parity_inject <= ~access_wdata[0];
    end
  end

  // read word, zero for writes and unmapped addresses

  logic [31:0] local_word;

  always_comb begin
    local_word = '0;
    if (rule_hit) begin
      local_word = rule_rdata;
    end
    if (status_hit) begin
      local_word = {31'd0, parity_sticky};
    end
    if (control_hit) begin
      local_word = {31'd0, parity_inject};
    end
    if (config_hit) begin
      local_word = 32'(N_EXT);
    end
  end

  logic read_clk;

  prs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ~access_write ? '0 : sram_hit ? sram_rdata : local_word;
  end

endmodule
