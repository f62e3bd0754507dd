`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int LIMIT = 400;
  localparam int SHIFTS = LIMIT + 100;
  localparam int HELD = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // both clocks share one 10 ns waveform in shift mode
  always #(PERIOD_NS / 2) clk = ~clk;

  `PRS_TOP dut (
    .clk_core    (clk),
    .clk_reg     (clk),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .hdr_valid   (1'b0),
    .hdr_data    ('0),
    .hdr_port    ('0),
    .hdr_len     ('0),
    .key_valid   (),
    .key_data    (),
    .key_profile (),
    .key_type    (),
    .key_status  (),
    .key_offsets (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // patterns
  // one maximal-length 16-bit sequence, each chain starting 1,021 bits
  // further on, so that any 16 bits pin both the chain and the shift count
  bit pattern [CHAINS][SHIFTS];

  initial begin
    bit [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1;
      for (int step = 0; step < chain * 1021; step++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = state[15];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
  end

  // stored values
  wire [FLOPS-1:0] stored;

  scan_flop_probe probe (
    .stored (stored)
  );

  // shift
  // scan_in changes and scan_out is sampled at the falling edge, so bit k
  // enters at rising edge k and leaves a chain of n flops after rising edge
  // k + n - 1. at the falling edge of cycle c the flop at position p (1 at
  // scan_in) holds bit c - p. every flop is read in the HELD cycles after
  // the longest chain is full, since 16 bits of the pattern pin its place
  int errors [CHAINS];
  int first_error [CHAINS];
  int flop_errors [CHAINS];
  int first_flop_error [CHAINS];
  int checked = 0;
  int flops_checked = 0;
  int full_cycle = 0;
  bit flop_wrong [FLOPS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      flop_errors[chain] = 0;
      first_flop_error[chain] = -1;
      full_cycle = LENGTH[chain] > full_cycle ? LENGTH[chain] : full_cycle;
    end
    full_cycle = full_cycle <= SHIFTS - HELD ? full_cycle : SHIFTS - HELD;

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);

      // each flop holds the bit that entered at scan_in, or its complement
      // where its inversion is 1
      if (cycle >= full_cycle && cycle < full_cycle + HELD) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          int chain;
          int position;
          logic expected;
          chain = FLOP_CHAIN[flop];
          position = FLOP_POSITION[flop];
          flops_checked += cycle == full_cycle;
          expected = 1'b0;
          if (position >= 1 && position <= cycle) begin
            expected = pattern[chain][cycle - position] ^ FLOP_INVERTED[flop];
          end
          if ((position < 1 || position > cycle || stored[flop] !== expected) && !flop_wrong[flop]) begin
            if (flop_errors[chain] == 0) begin
              first_flop_error[chain] = position;
              $display("chain %0d: flop %0d holds %b at cycle %0d, expected %b", chain, position,
                       stored[flop], cycle, expected);
            end
            flop_wrong[flop] = 1'b1;
            flop_errors[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || LENGTH[chain] > LIMIT) begin
        failed++;
        $display("chain %0d: %0d flops, outside 1 to %0d", chain, LENGTH[chain], LIMIT);
      end else if (errors[chain] > 0 || flop_errors[chain] > 0) begin
        failed++;
        if (errors[chain] > 0) begin
          $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d", chain, errors[chain],
                   SHIFTS - LENGTH[chain], first_error[chain]);
        end
        if (flop_errors[chain] > 0) begin
          $display("chain %0d: %0d flops hold a wrong value, first at position %0d", chain,
                   flop_errors[chain], first_flop_error[chain]);
        end
      end
    end
    if (flops_checked != FLOPS) begin
      failed++;
      $display("%0d of %0d flops checked", flops_checked, FLOPS);
    end
    $display("scan shift: %0d chains failed of %0d, %0d bits checked, %0d flops checked", failed,
             CHAINS, checked, flops_checked);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
