module prs_control #(
  parameter int N_EXT = 4
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_reset,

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

  // reset pins, each synchronized in its own domain

  logic core_run;
  logic reg_run;
  logic reg_reset;

  prs_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_run)
  );

  prs_sync u_reg_reset_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_run)
  );

  assign core_reset = ~core_run;
  assign reg_reset = ~reg_run;

  // clk_reg side

  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        done;
  logic [31:0] read_word;
  logic [31:0] reg_rdata_complement;

  prs_reg_port u_reg_port (
    .clk        (clk_reg),
    .reset      (reg_reset),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata_complement),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done       (done),
    .read_word  (read_word)
  );

  assign reg_rdata = ~reg_rdata_complement;

  // clk_core side

  prs_access #(
    .N_EXT (N_EXT)
  ) u_access (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .request       (request),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .done          (done),
    .read_word     (read_word),
    .rule_write    (rule_write),
    .rule_index    (rule_index),
    .rule_word     (rule_word),
    .rule_wdata    (rule_wdata),
    .rule_rdata    (rule_rdata),
    .sram_request  (sram_request),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .parity_inject (parity_inject),
    .sram_done     (sram_done),
    .sram_rdata    (sram_rdata),
    .parity_error  (parity_error)
  );

endmodule
