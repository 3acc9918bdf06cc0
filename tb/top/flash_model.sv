// SPI NOR flash of the top-level testbench, with busy times short enough for simulation
`timescale 1ns / 1ps

module flash_model #(
  parameter real ERASE_NS = 200000.0,
  parameter real PROGRAM_NS = 20000.0
) (
  input  wire cclk,
  input  wire cs_n,
  input  wire mosi,
  output logic miso
);

  import "DPI-C" function void tb_flash_event(input int command, input int address,
                                              input int busy);

  logic [7:0] memory [int];
  logic [7:0] shift_in, command, status_byte;
  logic [23:0] address;
  int          bits, bytes;
  logic        write_enabled = 1'b0;
  logic        busy = 1'b0;
  logic [7:0]  page [256];
  int          page_count;
  real         busy_end;

  initial miso = 1'b0;

  initial forever begin
    #1000;
    if (busy && $realtime >= busy_end) busy = 1'b0;
  end

  function automatic logic [7:0] read_byte(int at);
    return memory.exists(at) ? memory[at] : 8'hFF;
  endfunction

  always @(negedge cs_n) begin
    bits = 0;
    bytes = 0;
    page_count = 0;
  end

  // command end
  always @(posedge cs_n) begin
    if (bytes >= 1) begin
      tb_flash_event(int'(command), int'(address), int'(busy));
      if (!busy) begin
        case (command)
          8'h06: write_enabled = 1'b1;
          8'h02: if (write_enabled && bytes >= 4) begin
            busy = 1'b1;
            write_enabled = 1'b0;
            for (int i = 0; i < page_count; i++)
              memory[{address[23:8], 8'(address[7:0] + i)}] = read_byte({address[23:8], 8'(address[7:0] + i)}) & page[i];
            busy_end = $realtime + PROGRAM_NS;
          end
          8'hD8: if (write_enabled && bytes >= 4) begin
            busy = 1'b1;
            write_enabled = 1'b0;
            for (int i = 0; i < 65536; i++)
              if (memory.exists({address[23:16], 16'(i)})) memory.delete({address[23:16], 16'(i)});
            busy_end = $realtime + ERASE_NS;
          end
          default: ;
        endcase
      end
    end
  end

  always @(posedge cclk) begin
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bits = bits + 1;
      if (bits % 8 == 0) begin
        if (bytes == 0) command = shift_in;
        else if (bytes <= 3) address = {address[15:0], shift_in};
        else if (command == 8'h02 && page_count < 256) begin
          page[page_count] = shift_in;
          page_count = page_count + 1;
        end
        bytes = bytes + 1;
      end
    end
  end

  // output on the falling edge, most significant bit first
  always @(negedge cclk) begin
    if (!cs_n && bits >= 8) begin
      if (command == 8'h05) begin
        status_byte = {6'b0, write_enabled, busy};
        miso = status_byte[7 - (bits % 8)];
      end else if (command == 8'h03 && bytes >= 4) begin
        miso = read_byte(int'(address) + (bytes - 4))[7 - (bits % 8)];
      end
    end
  end

endmodule
