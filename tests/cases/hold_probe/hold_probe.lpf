# Hold probe pins, taken from the PHY 0 receive and transmit pins of the product's plan

# clocks
FREQUENCY PORT "phy0_rxc" 125 MHZ;
FREQUENCY NET "clk_launch" 125 MHZ;
FREQUENCY NET "clk_capture" 125 MHZ;

# PHY 0, bank 7
LOCATE COMP "phy0_rxc" SITE "N6";
IOBUF PORT "phy0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[0]" SITE "M6";
IOBUF PORT "phy0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_txd[0]" SITE "H6";
IOBUF PORT "phy0_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
