# Searcher pins and clocks on the LFE5U-85F-8BG381. Checked by constraints/check_pins.py.

# station reference, bank 0 PLL input
LOCATE COMP "ref_clk_10m" SITE "A6";
IOBUF PORT "ref_clk_10m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk_10m" 10 MHz;

# group 0, bank 7 (left), true pairs, complement pins implied
LOCATE COMP "lvds0_clk_p" SITE "G3";
IOBUF PORT "lvds0_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds0_frame_p" SITE "H4";
IOBUF PORT "lvds0_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds0_data_p[0]" SITE "C1";
IOBUF PORT "lvds0_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds0_data_p[1]" SITE "A2";
IOBUF PORT "lvds0_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds0_data_p[2]" SITE "F4";
IOBUF PORT "lvds0_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds0_data_p[3]" SITE "E4";
IOBUF PORT "lvds0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "lvds0_clk_p" 120 MHz;

# group 1, bank 2 (right)
LOCATE COMP "lvds1_clk_p" SITE "J19";
IOBUF PORT "lvds1_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds1_frame_p" SITE "G19";
IOBUF PORT "lvds1_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds1_data_p[0]" SITE "E20";
IOBUF PORT "lvds1_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds1_data_p[1]" SITE "C20";
IOBUF PORT "lvds1_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds1_data_p[2]" SITE "K16";
IOBUF PORT "lvds1_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds1_data_p[3]" SITE "H18";
IOBUF PORT "lvds1_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "lvds1_clk_p" 120 MHz;

# RGMII, MDIO and PHY reset, bank 6 (left) at 2.5 V
LOCATE COMP "rgmii_rxc" SITE "G2";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "H2";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "G1";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "J4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "J5";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "J3";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_txc" SITE "K3";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl" SITE "K2";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[0]" SITE "J1";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[1]" SITE "H1";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[2]" SITE "K1";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[3]" SITE "K4";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdc" SITE "L4";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "L5";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n" SITE "M4";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# SDRAM, banks 0 and 1 (top) at 3.3 V
LOCATE COMP "sdram_dq[0]" SITE "E6";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "D6";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "E7";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "D7";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "C6";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "C7";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "E8";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "D8";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "C8";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "B8";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "A7";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "A8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "D9";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "E9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "C9";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "D10";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "E10";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "B9";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "C10";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "A9";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "B10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "A10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "A11";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "B11";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "C11";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "D11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "E11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "B12";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "C12";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "D12";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "E12";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "A12";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[0]" SITE "A13";
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[1]" SITE "B13";
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[2]" SITE "C13";
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[3]" SITE "D13";
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[4]" SITE "E13";
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[5]" SITE "A14";
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[6]" SITE "C14";
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[7]" SITE "D14";
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[8]" SITE "E14";
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[9]" SITE "A15";
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[10]" SITE "B15";
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[11]" SITE "C15";
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_addr[12]" SITE "D15";
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "E15";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "A16";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "B16";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "C16";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "D16";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "B17";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_clk" SITE "C17";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "A17";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "B18";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "A18";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "B19";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "A19";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;

# board reset and status LEDs, bank 3 (right) at 2.5 V
LOCATE COMP "board_reset_n" SITE "N18";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[0]" SITE "P17";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[1]" SITE "N17";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[2]" SITE "R16";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "status_led[3]" SITE "R17";
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS25;
