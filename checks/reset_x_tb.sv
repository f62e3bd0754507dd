`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam int POWER_UP_CYCLES = 4;
  // registers clear at the third edge after the pin falls, behind the two
  // synchronizer stages
  localparam int ACTED_EDGES = 3;
  localparam int IDLE_CYCLES = 8;
  localparam int ACK_TIMEOUT = 64;
  localparam bit [11:0] STATUS_ADDRESS = 12'h800;
  localparam int SHOWN = 10;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [1023:0] hdr_data;
  logic [7:0] hdr_port;
  logic [6:0] hdr_len;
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
  wire [prs_level_pkg::SCAN_CHAINS-1:0] scan_out;

  // clocks
  // clk_reg starts off phase, so that its edges do not meet those of clk_core
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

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
    .scan_out    (scan_out)
  );

  // idle header inputs carry known noise
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int word = 0; word < 32; word++) begin
      hdr_data[32 * word +: 32] = $urandom;
    end
    hdr_port = $urandom;
    hdr_len = $urandom;
  end

  // monitors
  // each output is sampled at the falling edge of its own clock once its
  // reset has acted
  int errors = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int acks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("%t: %s", $realtime, text);
    end
  endfunction

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= ACTED_EDGES) begin
      core_samples++;
      if ($isunknown(key_valid)) begin
        fail($sformatf("key_valid is %b after core reset", key_valid));
      end else if (key_valid) begin
        fail("key_valid is high, but no header was sent");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= ACTED_EDGES) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack is %b after register reset", reg_ack));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  // power-up, idle cycles and one read of the status word
  initial begin
    int hold_cycles;
    int waited;
    logic [31:0] status;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = POWER_UP_CYCLES;
    wait (core_edges >= hold_cycles && reg_edges >= hold_cycles);
    #(REG_PERIOD_NS / 5);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("%t: resets released after %0d clk_core and %0d clk_reg edges", $realtime,
             core_edges, reg_edges);

    repeat (IDLE_CYCLES) @(negedge clk_reg);
    reg_addr = STATUS_ADDRESS;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge %0d clk_reg cycles after the request", waited));
    end else begin
      acks++;
      status = reg_rdata;
      $display("%t: status read as %h after %0d clk_reg cycles", $realtime, status, waited);
      if (status !== 32'h0) begin
        fail($sformatf("status is %h after reset, not 0", status));
      end
    end

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d clk_reg cycles after the request fell", waited));
    end
    repeat (IDLE_CYCLES) @(negedge clk_reg);

    $display("reset check: %0d errors in %0d clk_core and %0d clk_reg samples, %0d read acknowledged",
             errors, core_samples, reg_samples, acks);
    if (errors > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

endmodule
