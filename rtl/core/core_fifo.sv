// Small first-in first-out queue with a show-ahead head, for core-internal queues
module core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0] storage [1 << DEPTH_BITS];
  logic [DEPTH_BITS:0] write_pointer, read_pointer;

  always_ff @(posedge clk) begin
    if (push) storage[write_pointer[DEPTH_BITS-1:0]] <= push_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop && !empty) read_pointer <= read_pointer + 1'b1;
    end
  end

  assign empty = write_pointer == read_pointer;
  assign head  = storage[read_pointer[DEPTH_BITS-1:0]];

endmodule
