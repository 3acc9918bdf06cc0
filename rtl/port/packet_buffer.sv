// Packet buffer of one direction, written on the receive clock and read on the transmit clock
module packet_buffer #(
  parameter int ADDRESS_BITS = 13,
  parameter int WIDTH = 9
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Stored as slices two bits wide, so each slice fills one 8K x 2 block RAM and the
  // read data needs no output multiplexer. The block RAM clock-to-output takes most of a
  // cycle at 167 MHz, and this costs one block more than 2K x 9 blocks would.
  localparam int SLICE_BITS = 2;
  localparam int SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [SLICES*SLICE_BITS-1:0] padded_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES*SLICE_BITS-1:0] padded_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign padded_write = (SLICES * SLICE_BITS)'(write_data);
  assign read_data    = padded_read[WIDTH-1:0];

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic [SLICE_BITS-1:0] storage [1 << ADDRESS_BITS];

    always_ff @(posedge write_clk) begin
      if (write_enable) storage[write_address] <= padded_write[i*SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) padded_read[i*SLICE_BITS +: SLICE_BITS] <= storage[read_address];
    end
  end

endmodule
