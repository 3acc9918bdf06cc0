// Connection admission core: one in-order pipeline that owns every table.
module core
  import cac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // descriptor FIFOs of the four directions
  output logic [3:0]      desc_read,
  input  descriptor_t     desc_data [4],
  input  logic [3:0]      desc_empty,

  // verdicts to the transmit side; space counts free FIFO entries
  output logic            verdict_valid,
  output verdict_t        verdict,
  input  logic [5:0]      verdict_space,

  // SDRAM controller, on the core clock side of its crossing
  output logic            sdram_request_valid,
  output sdram_request_t  sdram_request,
  input  logic [5:0]      sdram_request_space,
  input  logic            sdram_response_valid,
  input  sdram_response_t sdram_response,
  input  logic            sdram_ready,

  // host operations and results, on the core clock side of their crossing
  input  logic            host_valid,
  input  host_request_t   host_request,
  output logic            host_ready,
  output logic            host_result_valid,
  output host_result_t    host_result,

  // status for the control domain: live count as a Gray code, single bits synchronized there
  output logic [16:0]     live_entries_gray,
  output logic            ready,
  output logic            flush_running,

  // denial records to the log ring
  output logic            log_valid,
  output denial_record_t  log_record,
  input  logic [9:0]      log_space
);

endmodule
