// SDR SDRAM controller for the key store, with its request and response crossings.
module sdram_ctrl
  import cac_pkg::*;
(
  // core side
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            request_valid,
  input  sdram_request_t  request,
  output logic [5:0]      request_space,
  output logic            response_valid,
  output sdram_response_t response,
  output logic            ready,

  // controller clock and its shifted copy for the SDRAM clock pin
  input  logic            clk,
  input  logic            clk_shifted,
  input  logic            rst,

  output logic            sdram_clk,
  output logic            sdram_cke,
  output logic            sdram_cs_n,
  output logic            sdram_ras_n,
  output logic            sdram_cas_n,
  output logic            sdram_we_n,
  output logic [1:0]      sdram_ba,
  output logic [12:0]     sdram_addr,
  output logic [3:0]      sdram_dqm,
  inout  wire  [31:0]     sdram_dq
);

endmodule
