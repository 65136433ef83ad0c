# holt-seg pins and clocks, LFE5U-85F-8 in CABGA756

# Reference clock and board reset
LOCATE COMP "ref_clk_25" SITE "AD32";
IOBUF PORT "ref_clk_25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk_25" 25 MHZ;
LOCATE COMP "rst_n" SITE "C4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Derived clocks
FREQUENCY NET "core_clk" 90 MHZ;
FREQUENCY NET "host_clk" 50 MHZ;
FREQUENCY NET "tx_clk" 150 MHZ;

# RGMII port 0, bank 0
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rxc[0]" SITE "C17";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "D16";
LOCATE COMP "rgmii_rxd[0]" SITE "C16";
LOCATE COMP "rgmii_rxd[1]" SITE "F16";
LOCATE COMP "rgmii_rxd[2]" SITE "E16";
LOCATE COMP "rgmii_rxd[3]" SITE "C15";

# RGMII port 1, bank 0
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
LOCATE COMP "rgmii_rxc[1]" SITE "A17";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "B16";
LOCATE COMP "rgmii_rxd[4]" SITE "A16";
LOCATE COMP "rgmii_rxd[5]" SITE "A15";
LOCATE COMP "rgmii_rxd[6]" SITE "F15";
LOCATE COMP "rgmii_rxd[7]" SITE "D15";

# RGMII port 2, bank 1
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
LOCATE COMP "rgmii_rxc[2]" SITE "A18";
LOCATE COMP "rgmii_rx_ctl[2]" SITE "D18";
LOCATE COMP "rgmii_rxd[8]" SITE "F18";
LOCATE COMP "rgmii_rxd[9]" SITE "A19";
LOCATE COMP "rgmii_rxd[10]" SITE "B19";
LOCATE COMP "rgmii_rxd[11]" SITE "C19";

# RGMII port 3, bank 1
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
LOCATE COMP "rgmii_rxc[3]" SITE "E17";
LOCATE COMP "rgmii_rx_ctl[3]" SITE "D19";
LOCATE COMP "rgmii_rxd[12]" SITE "E19";
LOCATE COMP "rgmii_rxd[13]" SITE "F19";
LOCATE COMP "rgmii_rxd[14]" SITE "A20";
LOCATE COMP "rgmii_rxd[15]" SITE "C20";

# RGMII port 4, bank 4
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
LOCATE COMP "rgmii_rxc[4]" SITE "AM28";
LOCATE COMP "rgmii_rx_ctl[4]" SITE "AM29";
LOCATE COMP "rgmii_rxd[16]" SITE "AL28";
LOCATE COMP "rgmii_rxd[17]" SITE "AK28";
LOCATE COMP "rgmii_rxd[18]" SITE "AK32";
LOCATE COMP "rgmii_rxd[19]" SITE "AJ32";

# RGMII port 5, bank 4
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
LOCATE COMP "rgmii_rxc[5]" SITE "AM30";
LOCATE COMP "rgmii_rx_ctl[5]" SITE "AL30";
LOCATE COMP "rgmii_rxd[20]" SITE "AK31";
LOCATE COMP "rgmii_rxd[21]" SITE "AJ31";
LOCATE COMP "rgmii_rxd[22]" SITE "AM31";
LOCATE COMP "rgmii_rxd[23]" SITE "AL32";

# RGMII port 6, bank 4
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
LOCATE COMP "rgmii_rxc[6]" SITE "AG28";
LOCATE COMP "rgmii_rx_ctl[6]" SITE "AG29";
LOCATE COMP "rgmii_rxd[24]" SITE "AJ28";
LOCATE COMP "rgmii_rxd[25]" SITE "AH28";
LOCATE COMP "rgmii_rxd[26]" SITE "AH30";
LOCATE COMP "rgmii_rxd[27]" SITE "AG30";

# RGMII port 7, bank 4
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;
LOCATE COMP "rgmii_rxc[7]" SITE "AK29";
LOCATE COMP "rgmii_rx_ctl[7]" SITE "AK30";
LOCATE COMP "rgmii_rxd[28]" SITE "AH32";
LOCATE COMP "rgmii_rxd[29]" SITE "AG32";
LOCATE COMP "rgmii_rxd[30]" SITE "AJ29";
LOCATE COMP "rgmii_rxd[31]" SITE "AJ30";

IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;

# Fabric transmit link: lanes 0 to 7 in bank 2, the rest in bank 3, true LVDS
# outputs on the A pin of A/B pairs
LOCATE COMP "fab_tx_d[0]" SITE "F31";
LOCATE COMP "fab_tx_d[1]" SITE "H31";
LOCATE COMP "fab_tx_d[2]" SITE "K31";
LOCATE COMP "fab_tx_d[3]" SITE "L31";
LOCATE COMP "fab_tx_d[4]" SITE "H27";
LOCATE COMP "fab_tx_d[5]" SITE "K27";
LOCATE COMP "fab_tx_d[6]" SITE "N30";
LOCATE COMP "fab_tx_d[7]" SITE "N27";
LOCATE COMP "fab_tx_frame" SITE "P28";
LOCATE COMP "fab_tx_clk" SITE "R27";
LOCATE COMP "fab_tx_d[8]" SITE "R29";
LOCATE COMP "fab_tx_d[9]" SITE "U29";
LOCATE COMP "fab_tx_d[10]" SITE "P31";
LOCATE COMP "fab_tx_d[11]" SITE "N32";
LOCATE COMP "fab_tx_d[12]" SITE "R32";
LOCATE COMP "fab_tx_d[13]" SITE "T32";
LOCATE COMP "fab_tx_d[14]" SITE "Y26";
LOCATE COMP "fab_tx_d[15]" SITE "Y29";
IOBUF PORT "fab_tx_frame" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[0]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[1]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[2]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[3]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[4]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[5]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[6]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[7]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[8]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[9]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[10]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[11]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[12]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[13]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[14]" IO_TYPE=LVDS;
IOBUF PORT "fab_tx_d[15]" IO_TYPE=LVDS;

# Flow-control receive link, bank 2, clock on PCLKT2_0
FREQUENCY PORT "fc_rx_clk" 150 MHZ;
LOCATE COMP "fc_rx_clk" SITE "P27";
LOCATE COMP "fc_rx_d[0]" SITE "L26";
LOCATE COMP "fc_rx_d[1]" SITE "K28";
IOBUF PORT "fc_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fc_rx_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fc_rx_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Host port, bank 7
LOCATE COMP "qspi_sck" SITE "D4";
LOCATE COMP "qspi_cs_n" SITE "E4";
LOCATE COMP "qspi_io[0]" SITE "F4";
LOCATE COMP "qspi_io[1]" SITE "F5";
LOCATE COMP "qspi_io[2]" SITE "F3";
LOCATE COMP "qspi_io[3]" SITE "E3";
LOCATE COMP "host_irq_n" SITE "C3";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
