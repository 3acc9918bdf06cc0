// Yosys's own tristate buffer cell, which the netlist keeps at the MDIO and SDRAM data pins
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
