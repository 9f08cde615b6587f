"""Frequency of every clock of the design in MHz, by the net that nextpnr names it after."""

CLOCKS = {
    "clk_core": 120.0,
    "clk_finger": 80.0,
    "base.clk_sys": 125.0,
    "base.clk_sdram": 100.0,
    "base.clk_sdram_pin": 100.0,
    "lvds0_clk_p$TRELLIS_IO_IN": 120.0,
    "lvds1_clk_p$TRELLIS_IO_IN": 120.0,
    "rgmii_rxc$TRELLIS_IO_IN": 125.0,
}


def goal(net):
    """Planned frequency of a clock net, with or without nextpnr's global prefix."""
    return CLOCKS.get(net.removeprefix("$glbnet$"))
