// Simulation model of the ECP5 IDDRX1F input register, from its documented behavior
module IDDRX1F (D, SCLK, RST, Q0, Q1);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  input  D;
  input  SCLK;
  input  RST;
  output Q0;
  output Q1;

  reg rise_sample;
  reg fall_sample;
  reg rise_out;
  reg fall_out;

  // Both samples of one clock period leave together on the next rising edge, so Q0 holds
  // the bit taken at the rising edge and Q1 the bit taken at the falling edge after it.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      rise_out    <= 1'b0;
      fall_out    <= 1'b0;
    end else begin
      rise_sample <= D;
      rise_out    <= rise_sample;
      fall_out    <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  assign Q0 = rise_out;
  assign Q1 = fall_out;

endmodule
