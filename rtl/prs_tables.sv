module prs_tables #(
  parameter int N_EXT = 4,
  parameter int PROFILE_COPIES = 4
) (
  input  logic                           clk,

  input  logic                           rank5_valid,
  input  logic [PROFILE_COPIES-1:0][5:0] rank5_profile,

  input  logic                           sram_request,
  input  logic                           sram_write,
  input  logic [11:0]                    sram_addr,
  // bits above the widest word are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    sram_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           parity_inject,
  output logic                           sram_done,
  output logic [31:0]                    sram_rdata,

  output logic [N_EXT-1:0][27:0]         template_word,
  output logic [N_EXT-1:0]               template_good,
  output logic [5:0][20:0]               layout_word,
  output logic [5:0]                     layout_good
);

  localparam int LAYOUT_TABLES = 6;
  localparam int TEMPLATE_COPIES = PROFILE_COPIES / 2;
  localparam int LAYOUT_COPIES = PROFILE_COPIES - TEMPLATE_COPIES;

  logic                      access_now;
  logic                      access_held;
  logic                      access_read;
  logic [N_EXT-1:0]          template_target;
  logic [LAYOUT_TABLES-1:0]  layout_target;
  logic [N_EXT-1:0]          template_read;
  logic [LAYOUT_TABLES-1:0]  layout_read;
  logic [PROFILE_COPIES-1:0][5:0] cluster_address;
  logic [27:0]               template_write_data;
  logic [20:0]               layout_write_data;

  // access decode
  for (genvar e = 0; e < N_EXT; e++) begin : g_template_target
    assign template_target[e] = (sram_addr[11:9] == 3'd0) && (sram_addr[8:6] == 3'(e));
  end

  for (genvar t = 0; t < LAYOUT_TABLES; t++) begin : g_layout_target
    assign layout_target[t] = (sram_addr[11:9] == 3'd1) && (sram_addr[8:6] == 3'(t));
  end

  // an access takes the first cycle in which no header drives the address pins
  assign access_now = sram_request && !rank5_valid && !access_held;

  // the request stays high until done is set in the cycle after the access, so access_held
  // blocks a second performance until the request has been seen low
  always_ff @(posedge clk) begin
    access_read <= access_now;
    access_held <= access_now || (access_held && sram_request);
    template_read <= template_target & {N_EXT{access_now}};
    layout_read <= layout_target & {LAYOUT_TABLES{access_now}};
  end

  // address per cluster
  for (genvar c = 0; c < PROFILE_COPIES; c++) begin : g_cluster
    assign cluster_address[c] = rank5_valid ? rank5_profile[c] : sram_addr[5:0];
  end

  // parity generation
  assign template_write_data = {(^sram_wdata[26:0]) ^ parity_inject, sram_wdata[26:0]};
  assign layout_write_data = {(^sram_wdata[19:0]) ^ parity_inject, sram_wdata[19:0]};

  // extractor templates
  for (genvar e = 0; e < N_EXT; e++) begin : g_template
    logic enable;
    logic write;

    assign enable = rank5_valid || (access_now && template_target[e]);
    assign write = access_now && sram_write && template_target[e];

    prs_sram_64x28 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (cluster_address[e % TEMPLATE_COPIES]),
      .write_data (template_write_data),
      .read_data  (template_word[e])
    );

    assign template_good[e] = !(^template_word[e]);
  end

  // key layout
  for (genvar t = 0; t < LAYOUT_TABLES; t++) begin : g_layout
    logic enable;
    logic write;

    assign enable = rank5_valid || (access_now && layout_target[t]);
    assign write = access_now && sram_write && layout_target[t];

    prs_sram_64x21 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (cluster_address[TEMPLATE_COPIES + t % LAYOUT_COPIES]),
      .write_data (layout_write_data),
      .read_data  (layout_word[t])
    );

    assign layout_good[t] = !(^layout_word[t]);
  end

  // read word of the access
  always_comb begin
    sram_rdata = '0;
    for (int e = 0; e < N_EXT; e++) begin
      sram_rdata[27:0] = sram_rdata[27:0] | (template_word[e] & {28{template_read[e]}});
    end
    for (int t = 0; t < LAYOUT_TABLES; t++) begin
      sram_rdata[20:0] = sram_rdata[20:0] | (layout_word[t] & {21{layout_read[t]}});
    end
  end

  assign sram_done = access_read;

endmodule
