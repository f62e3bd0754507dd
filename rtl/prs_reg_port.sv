module prs_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  // held as the complement
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        done,
  input  logic [31:0] read_word
);

  // completion from clk_core through a two-flop synchronizer

  logic done_sync;

  prs_sync u_done_sync (
    .clk (clk),
    .d   (done),
    .q   (done_sync)
  );

  // a new request waits until done has been seen low, because done's synchronizer has no
  // reset and may still hold a completion from before a register reset
  always_ff @(posedge clk) begin
    request <= reg_req & ~reset & (request | ~done_sync);
  end

  // access held while the request is high

  logic held_clk;

  prs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (~request | reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // acknowledge

  logic acknowledge;

  assign acknowledge = done_sync & request & ~reset;

  always_ff @(posedge clk) begin
    reg_ack <= acknowledge;
  end

  // read word from clk_core, held there while done is high and taken as the acknowledge rises

  logic read_clk;

  prs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (acknowledge ^ reg_ack | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= ~(acknowledge ? read_word : '0);
  end

endmodule
