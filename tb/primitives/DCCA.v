// Simulation model of the ECP5 DCCA primary clock buffer with its clock enable
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
