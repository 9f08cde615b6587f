# Crossing delays and RGMII budget on routed A and B

No script had read a routed delay of a clock crossing, and RGMII had no
timing budget. `flow/pnr.sh` now writes an SDF file beside each routed seed
(`--sdf`, written by nextpnr after routing), `flow/check_crossings.py` checks
every crossing of `doc/clocks.rst` through the cells named in
`flow/crossings.tsv`, and `flow/check_rgmii.py` works out the RGMII margins
of `doc/budgets.rst` from the routed I/O paths. Both were first developed
on the Ethernet unit alone (`make ooc UNIT=eth_unit SEEDS=1`) and then run
on one full-size seed of A and of B, on the RTL of b31:

    make synth VARIANT=A
    SHELL_PLACEMENT=constraints/shell.place flow/pnr.sh build/synth/A/stps.json build/full/A/seed1 1 constraints/stps.lpf
    python3 flow/check_crossings.py build/full/A/seed1.sdf --finger-bank 0
    python3 flow/check_rgmii.py build/full/A/seed1.sdf

The seed met every clock with no hold violation (`clk_core` 125.38 MHz,
`clk_sys` 133.71, `clk_sdram` 119.77, `clk_finger` 164.80, LVDS 131.61 and
159.34, `rgmii_rxc` 151.54), and the shell check passed on 13,094 cells.
These are not b31's figures for seed 1 (125.64 and 140.02 MHz), though the
RTL and placement binding are the same. The SDF is written after the route
ends, so it cannot be the cause, but the difference was not traced.

B seed 1 was then built the same way (`make synth VARIANT=B`, one seed of
`flow/pnr.sh`). It met every clock with no hold violation (`clk_core` 122.58
MHz, `clk_sys` 132.96, `clk_sdram` 115.77, `clk_finger` 168.66, LVDS 155.98
and 169.78, `rgmii_rxc` 164.66), and the shell of A and B routed sat on the
same sites (13,102 cells).

## Crossings

All 71 checks of the 22 timed rows of the table were met. The finger bank's
four rows were reported as not built.

    met  base.snapshot.capture_fifo (clk_core to clk_sdram): gray commit_gray > write_gray_meta, 10 bits, skew 1.92 ns, bound 8.33 ns (clk_core)
    met  base.snapshot.request_channel (clk_core to clk_sdram): word of 55 bits settles in 7.46 ns at base.snapshot.engine.more_rows_TRELLIS_FF_Q/M, flag at 0.94 ns, bound 10.94 ns (clk_sdram)
    met  base (- to clk_sys): bits sync_leds.meta, 4 flops, latest 5.44 ns, bound 8.00 ns (clk_sys)
    71 crossing checks, 0 faults

| kind | checks | worst in A | worst in B | bound |
|---|---|---|---|---|
| gray pointer skew | 14 | 1.92 ns (snapshot capture FIFO, write side) | 1.38 ns (soft-symbol FIFO, write side, bound 12.5 ns) | 8.0 to 12.5 ns |
| word settled after its toggle | 8 | 7.46 ns, toggle at 0.94 ns (snapshot request) | 7.12 ns, toggle at 0.78 ns (snapshot request) | toggle + 10 ns |
| two-flop bit | 49 | 5.44 ns (status LEDs) | 5.09 ns (PLL A lock) | 8.0 to 12.5 ns |

B passed the same 71 checks, with no register reached across clocks outside
a listed crossing.

The check also traces every register input back to its launching
registers. In A seed 1 no register is reached across clocks except through
a listed crossing (257 first synchronizer flops and 247 handshake word
flops). Given the table as it was before this change, without the `DEV_MAC`
and PAUSE rows, it reports 81 unlisted inputs, all of them those two
crossings: their synchronizer and reset-handshake flops, the 48 flops of
`dev_mac_rx` and the 17 of the transmitter's pause counter.

Before the run, a look at the placed netlist found no `commit_gray` flops
in the snapshot capture FIFO. It has no packets, so its committed pointer
equals the write pointer and Yosys keeps only `write_gray`. The check now takes
either register as the source of the write-side pointer (a9d1081).

## RGMII

    receive setup margin 0.945 ns, hold margin 0.653 ns
    transmit clock-to-data skew 0.034 ns at the pins, margin 0.366 ns

B gives the same figures, because every routed RGMII path is a dedicated
one with a fixed delay in nextpnr's model.

nextpnr gives the primary clock network from a DCC to the I/O cells no
delay, and the Trellis database has no figure for it, so the receive hold
margin of 0.653 ns is the most that network may take. That is not checked.

## Not run

Seeds 2 to 4 of A and B and `make full` as a whole target were not run, and
neither was `make ci` in full. The two fixture tests
(`make crossing-check-test rgmii-check-test`) and `make docs` pass. The
fixtures are excerpts of the SDF of A seed 1.
