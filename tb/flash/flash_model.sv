// SPI NOR flash model (128 Mbit, mode 0) for the flash controller testbench.
// It answers read (0x03), write enable (0x06), page program (0x02), 64 KB block erase
// (0xD8) and read status (0x05), with erase and program times scaled down. Anything the
// controller must never do is counted in errors and printed: a status-register write
// or any other opcode, a program or erase outside the update region or without write
// enable, a command other than read status while busy, and SPI timing violations.
`timescale 1ns / 1ps

module flash_model #(
  parameter real ERASE_NS = 400000.0,
  parameter real PROGRAM_NS = 30000.0,
  parameter int  UPDATE_FIRST = 32'h400000,
  parameter int  UPDATE_LAST = 32'h7FFFFF,
  parameter real CLOCK_PERIOD_MIN_NS = 30.0,
  parameter real DESELECT_MIN_NS = 50.0,
  parameter real OUTPUT_DELAY_NS = 7.0
) (
  input  wire  cclk,
  input  wire  cs_n,
  input  wire  mosi,
  output logic miso
);

  localparam int SIZE = 1 << 24;

  logic [7:0] memory [SIZE];

  // counters the testbench reads
  int errors = 0;
  int commands = 0;
  int programs = 0;
  int erases = 0;
  int reads = 0;
  int status_reads = 0;
  int busy_reads = 0;
  bit stuck_busy = 1'b0;
  real busy_until = 0.0;

  // transfer state
  logic [7:0]  opcode, shift;
  logic [23:0] address;
  int          bits;
  logic        write_enable = 1'b0;
  logic        wel_clears = 1'b0;
  logic [7:0]  page_data [256];
  int          page_bytes;
  real         last_rise = -1.0;
  real         deselected_at = -1000.0;
  logic [7:0]  out_byte;

  initial begin
    for (int i = 0; i < SIZE; i++) memory[i] = 8'hFF;
    miso = 1'b1;
  end

  function automatic bit busy_now();
    if (stuck_busy) return 1'b1;
    return $realtime < busy_until;
  endfunction

  function automatic logic [7:0] status_now();
    if (wel_clears && !busy_now()) begin
      write_enable = 1'b0;
      wel_clears   = 1'b0;
    end
    return {6'b0, write_enable, busy_now()};
  endfunction

  function automatic void error(string message);
    errors = errors + 1;
    $display("ERROR flash at %0t: %s", $realtime, message);
  endfunction

  function automatic bit in_update_region(logic [23:0] at);
    return int'(at) >= UPDATE_FIRST && int'(at) <= UPDATE_LAST;
  endfunction

  // select
  always @(negedge cs_n) begin
    if ($realtime - deselected_at < DESELECT_MIN_NS)
      error($sformatf("chip select high for only %0.1f ns", $realtime - deselected_at));
    if (cclk) error("chip select fell with the clock high, not mode 0");
    bits       = 0;
    page_bytes = 0;
    opcode     = 8'h00;
    address    = '0;
  end

  // A command takes effect when the select rises on a byte boundary, as on real parts.
  always @(posedge cs_n) begin
    deselected_at = $realtime;
    miso <= 1'b1;
    if (bits >= 8) begin
      commands = commands + 1;
      if (busy_now() && opcode != 8'h05) begin
        busy_reads = busy_reads + 1;
        error($sformatf("opcode %02x while busy", opcode));
      end else begin
        case (opcode)
          8'h03: reads = reads + 1;
          8'h05: status_reads = status_reads + 1;
          8'h06: if (bits == 8) write_enable = 1'b1;
          8'h02: program_end();
          8'hD8: erase_end();
          8'h01: error("status register write");
          default: error($sformatf("opcode %02x outside the command list", opcode));
        endcase
      end
    end
  end

  task automatic program_end();
    if (bits % 8 != 0 || bits < 40) return;
    if (!in_update_region(address)) error($sformatf("program at %06x outside the update region", address));
    if (!write_enable) begin
      error($sformatf("program at %06x without write enable", address));
      return;
    end
    if (address[7:0] != 0 || page_bytes != 256)
      error($sformatf("program of %0d bytes at %06x is not one whole page", page_bytes, address));
    // bytes past 256 wrap within the page and only clear bits
    for (int i = 0; i < page_bytes && i < 256; i++) begin
      logic [23:0] at = {address[23:8], 8'(address[7:0] + i)};
      memory[at] = memory[at] & page_data[i];
    end
    programs   = programs + 1;
    wel_clears = 1'b1;
    busy_until = $realtime + PROGRAM_NS;
  endtask

  task automatic erase_end();
    if (bits != 32) begin
      if (bits > 32) error("erase with more than three address bytes");
      return;
    end
    if (!in_update_region(address)) error($sformatf("erase at %06x outside the update region", address));
    if (!write_enable) begin
      error($sformatf("erase at %06x without write enable", address));
      return;
    end
    for (int i = 0; i < 65536; i++) memory[{address[23:16], 16'(i)}] = 8'hFF;
    erases     = erases + 1;
    wel_clears = 1'b1;
    busy_until = $realtime + ERASE_NS;
  endtask

  // input on the rising edge
  always @(posedge cclk) begin
    if (!cs_n) begin
      if (last_rise >= 0.0 && $realtime - last_rise < CLOCK_PERIOD_MIN_NS)
        error($sformatf("clock period %0.1f ns", $realtime - last_rise));
      shift = {shift[6:0], mosi};
      bits  = bits + 1;
      if (bits % 8 == 0) begin
        if (bits == 8) opcode = shift;
        else if (bits <= 32) address = {address[15:0], shift};
        else if (opcode == 8'h02) begin
          page_data[page_bytes % 256] = shift;
          page_bytes = page_bytes + 1;
        end
      end
    end
    last_rise = $realtime;
  end

  // output after the falling edge, most significant bit first
  always @(negedge cclk) begin
    if (!cs_n && bits >= 8) begin
      if (opcode == 8'h05) begin
        out_byte = status_now();
        miso <= #(OUTPUT_DELAY_NS) out_byte[7 - bits % 8];
      end else if (opcode == 8'h03 && bits >= 32) begin
        out_byte = memory[24'(int'(address) + (bits - 32) / 8)];
        miso <= #(OUTPUT_DELAY_NS) out_byte[7 - bits % 8];
      end
    end
  end

endmodule
