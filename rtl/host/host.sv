// Host unit: SPI slave, register file, host operation crossing, log ring read side.
module host
  import cac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            host_irq,

  // core side of the host operation and log crossings
  input  logic            core_clk,
  input  logic            core_rst,
  output logic            core_host_valid,
  output host_request_t   core_host_request,
  input  logic            core_host_ready,
  input  logic            core_result_valid,
  input  host_result_t    core_result,
  input  logic            core_log_valid,
  input  denial_record_t  core_log_record,
  output logic [9:0]      core_log_space,

  // status from other domains, synchronized here
  input  logic            core_ready,
  input  logic            sdram_ready,
  input  logic [3:0]      rx_clock_present,
  input  logic            flush_running,
  input  logic [16:0]     live_entries_gray,
  input  logic [31:0]     port_stats_gray [4][12],

  // port configuration, changed by the host only while the port is disabled
  output logic [3:0]      port_enable,
  output logic [15:0]     vxlan_port
);

endmodule
