// Simulation model of the ECP5 ODDRX1F output register, from its documented behavior
module ODDRX1F (SCLK, RST, D0, D1, Q);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  input  SCLK;
  input  RST;
  input  D0;
  input  D1;
  output Q;

  reg first;
  reg second;

  // D0 drives the pin while SCLK is high, D1 while it is low, both taken at the rising edge
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
