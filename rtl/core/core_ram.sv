// Simple dual-port RAM with a registered read, inferred as block RAM
module core_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    write_en,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge clk) begin
    if (write_en) storage[write_address] <= write_data;
    read_data <= storage[read_address];
  end

endmodule
