(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT rgmii_txd\[3\]\$tr_io\$IOL/IOLDO rgmii_txd\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[2\]\$tr_io\$IOL/IOLDO rgmii_txd\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[1\]\$tr_io\$IOL/IOLDO rgmii_txd\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[0\]\$tr_io\$IOL/IOLDO rgmii_txd\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txc\$tr_io\$IOL/IOLDO rgmii_txc\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_tx_ctl\$tr_io\$IOL/IOLDO rgmii_tx_ctl\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[3\]\$tr_io/O rgmii_rxd\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[2\]\$tr_io/O rgmii_rxd\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io/O rgmii_rxd\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io/O rgmii_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rx_ctl\$tr_io/O rgmii_rx_ctl\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT rgmii_rxc\$tr_io/O \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_tx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_txc\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_txd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_txd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$base.clk_sys/CLKO rgmii_txd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT base.clocks.pll_sys/CLKOP \$gbuf\$base.clk_sys/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT base.clocks.pll_sys/CLKOP base.clocks.pll_sys/CLKFB (586:641:696) (586:641:696))
      )
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txd\[3\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_txd\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txd\[2\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_txd\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txd\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_txd\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txd\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_txd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txc\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_txc\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_tx_ctl\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_tx_ctl\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[3\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[2\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxc\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rx_ctl\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rx_ctl\$tr_io)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE base.clocks.pll_sys)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$base.clk_sys)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
)
