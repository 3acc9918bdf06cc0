// Event counter published as a Gray code for another clock domain
module gray_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic             counted;

  // no reset: the count runs from configuration and survives a reset of its clock domain
  initial begin
    count   = '0;
    gray    = '0;
    counted = 1'b0;
  end

  assign count_next = count + 1'b1;

  // the event is registered first, so the increment is off the path that raised it
  always_ff @(posedge clk) begin
    counted <= increment;
    if (counted) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
