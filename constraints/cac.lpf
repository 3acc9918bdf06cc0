# Pin and bank plan of the LFE5U-85F in CABGA554, checked by scripts/pinplan.py

# clocks; nextpnr derives the PLL output constraints from the reference
FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY PORT "phy0_rxc" 125 MHZ;
FREQUENCY PORT "phy1_rxc" 125 MHZ;
FREQUENCY PORT "phy2_rxc" 125 MHZ;
FREQUENCY PORT "phy3_rxc" 125 MHZ;

# reference clock and card control, bank 0
LOCATE COMP "clk_ref" SITE "A12";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
LOCATE COMP "card_reset_n" SITE "A10";
IOBUF PORT "card_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "program_n" SITE "A11";
IOBUF PORT "program_n" IO_TYPE=LVCMOS33;

# link A: PHY 0 and PHY 1, bank 7
LOCATE COMP "phy0_rxc" SITE "N6";
IOBUF PORT "phy0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rx_ctl" SITE "N5";
IOBUF PORT "phy0_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[0]" SITE "M6";
IOBUF PORT "phy0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[1]" SITE "M4";
IOBUF PORT "phy0_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[2]" SITE "K5";
IOBUF PORT "phy0_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[3]" SITE "J4";
IOBUF PORT "phy0_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxc" SITE "K4";
IOBUF PORT "phy1_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rx_ctl" SITE "L4";
IOBUF PORT "phy1_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[0]" SITE "J6";
IOBUF PORT "phy1_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[1]" SITE "K6";
IOBUF PORT "phy1_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[2]" SITE "H4";
IOBUF PORT "phy1_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[3]" SITE "L5";
IOBUF PORT "phy1_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_txc" SITE "F5";
IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy0_tx_ctl" SITE "F4";
IOBUF PORT "phy0_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[0]" SITE "H6";
IOBUF PORT "phy0_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[1]" SITE "F2";
IOBUF PORT "phy0_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[2]" SITE "F1";
IOBUF PORT "phy0_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[3]" SITE "E4";
IOBUF PORT "phy0_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_txc" SITE "F3";
IOBUF PORT "phy1_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_tx_ctl" SITE "D2";
IOBUF PORT "phy1_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[0]" SITE "E1";
IOBUF PORT "phy1_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[1]" SITE "E3";
IOBUF PORT "phy1_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[2]" SITE "D1";
IOBUF PORT "phy1_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[3]" SITE "D4";
IOBUF PORT "phy1_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy_a_mdc" SITE "D3";
IOBUF PORT "phy_a_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_a_mdio" SITE "B1";
IOBUF PORT "phy_a_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_reset_n" SITE "B3";
IOBUF PORT "phy0_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_reset_n" SITE "C4";
IOBUF PORT "phy1_reset_n" IO_TYPE=LVCMOS25;

# link B: PHY 2 and PHY 3, bank 2
LOCATE COMP "phy2_rxc" SITE "N21";
IOBUF PORT "phy2_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rx_ctl" SITE "N22";
IOBUF PORT "phy2_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[0]" SITE "M21";
IOBUF PORT "phy2_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[1]" SITE "M23";
IOBUF PORT "phy2_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[2]" SITE "K22";
IOBUF PORT "phy2_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[3]" SITE "J23";
IOBUF PORT "phy2_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxc" SITE "K23";
IOBUF PORT "phy3_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rx_ctl" SITE "L23";
IOBUF PORT "phy3_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[0]" SITE "J21";
IOBUF PORT "phy3_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[1]" SITE "K21";
IOBUF PORT "phy3_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[2]" SITE "H23";
IOBUF PORT "phy3_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[3]" SITE "L22";
IOBUF PORT "phy3_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_txc" SITE "F22";
IOBUF PORT "phy2_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy2_tx_ctl" SITE "F23";
IOBUF PORT "phy2_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[0]" SITE "H21";
IOBUF PORT "phy2_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[1]" SITE "F25";
IOBUF PORT "phy2_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[2]" SITE "F26";
IOBUF PORT "phy2_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[3]" SITE "E23";
IOBUF PORT "phy2_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_txc" SITE "F24";
IOBUF PORT "phy3_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_tx_ctl" SITE "D25";
IOBUF PORT "phy3_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[0]" SITE "E26";
IOBUF PORT "phy3_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[1]" SITE "E24";
IOBUF PORT "phy3_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[2]" SITE "D26";
IOBUF PORT "phy3_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[3]" SITE "D23";
IOBUF PORT "phy3_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy_b_mdc" SITE "D24";
IOBUF PORT "phy_b_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_b_mdio" SITE "B26";
IOBUF PORT "phy_b_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_reset_n" SITE "B24";
IOBUF PORT "phy2_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_reset_n" SITE "C23";
IOBUF PORT "phy3_reset_n" IO_TYPE=LVCMOS25;

# SDRAM: bank 4 and bank 3
LOCATE COMP "sdram_addr[0]" SITE "AA22";
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[1]" SITE "AA23";
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[2]" SITE "AB24";
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[3]" SITE "AA24";
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[4]" SITE "AB25";
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[5]" SITE "AA25";
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "AE25";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "AD25";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "AF25";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "AE26";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "AD26";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "AC26";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "AB26";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "AA26";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[6]" SITE "V24";
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[7]" SITE "W26";
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[8]" SITE "W25";
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[9]" SITE "W24";
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[10]" SITE "V26";
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[11]" SITE "U25";
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[12]" SITE "U26";
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "T26";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "P25";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "P26";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "T25";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "R26";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "T24";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "U24";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "R24";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "P24";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "W23";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "V21";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "W22";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "W21";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "V23";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "U22";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "U21";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "U23";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "R23";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "T22";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "R21";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "T23";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "P23";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "P22";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "P21";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "N23";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "N26";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "N24";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "M24";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "L25";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "M26";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "K26";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "L26";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "K25";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "J26";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "K24";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "L24";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# host register bus, bank 0
LOCATE COMP "spi_sck" SITE "C10";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "B10";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "E10";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "D10";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "host_irq" SITE "D9";
IOBUF PORT "host_irq" IO_TYPE=LVCMOS33;

# configuration flash, bank 8; CCLK is a dedicated pin driven through USRMCLK
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
