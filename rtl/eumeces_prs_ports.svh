  input  logic                   clk_core,
  input  logic                   clk_reg,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,

  input  logic                   hdr_valid,
  input  logic [1023:0]          hdr_data,
  input  logic [7:0]             hdr_port,
  input  logic [6:0]             hdr_len,

  output logic                   key_valid,
  output logic [383:0]           key_data,
  output logic [5:0]             key_profile,
  output logic [7:0]             key_type,
  output logic [15:0]            key_status,
  output logic [55:0]            key_offsets,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  // read only by the chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
