# Shell paths of b10 and b11, mended and timed alone

Runs b10 and b11 ended five routed seeds in the shell: two on `clk_core` in
the alignment reader behind the receive buffer's block RAM, two on
`clk_core` from the snapshot's `words_left` into the capture FIFO, and on
`clk_sys` the dump and soft-symbol FIFOs' gray compare into their block RAM
enables, the `clk_sys` reset's single net to the Ethernet unit (9.44 ns on
b11 A seed 1) and the register bridge's answer hand-off into the reset pins
of its answer flops (8.11 ns on b10 B seed 1). Four commits mend them.

- 372a9a5 registers the empty flag of every FIFO read on `clk_sys`
  (`EMPTY_STAGE`), so the read enable sees flops and the transmitter's take.
- 9c011df gives the Ethernet unit three registered copies of `rst_sys` and
  the snapshot readout FIFO's read side a fourth, all a cycle behind
  `rst_sys`. The bridge holds its answer as it arrives and marks a status 2
  answer with a flag instead of resetting 67 flops. The alignment reader's
  two output reset copies, which synthesis had merged, are kept apart.
- c7e6f81 registers the receive buffer's read a second time, beside the
  block RAM, and the reader addresses each word a phase earlier, so that
  every word still arrives in its phase.
- 4606ea2 takes the capture FIFO's write enable from two registered flags.

Each unit was timed with

    make ooc UNIT=<module> VARIANT=A OOC_TARGET=<goal> JOBS=4

on seeds 1 to 4, before on 5f7f14a and after on the RTL of 4606ea2. No seed
printed a hold violation, and every seed of every run meets its goal.

| unit, clock (goal) | before, seeds 1 to 4 (MHz) | after (MHz) |
|---|---|---|
| `eth_unit`, `clk_sys` (167) | 190.22, 181.46, 168.69, 179.92 | 176.96, 183.39, 180.15, 189.07 |
| `eth_unit`, `clk_core` | 192.90, 198.97, 211.73, 188.71 | 199.52, 207.04, 196.39, 201.73 |
| `sdram_snapshot`, `clk_core` (133) | 181.85, 195.69, 181.39, 185.01 | 197.08, 189.47, 186.71, 186.12 |
| `sdram_snapshot`, `clk_sdram` | 149.41, 145.90, 140.92, 148.96 | 152.88, 139.55, 146.48, 142.57 |
| `sdram_snapshot`, `clk_sys` | 195.50, 194.93, 194.93, 195.69 | 193.54, 193.76, 197.12, 189.39 |
| `rx_align`, `clk_core` (160) | 177.68, 178.99, 175.19, 175.96 | 186.25, 186.78, 187.69, 186.71 |
| `rx_align`, `clk_rx[0]` | 182.48, 178.19, 173.16, 172.44 | 165.13, 176.99, 161.76, 160.54 |
| `rx_align`, `clk_rx[1]` | 169.09, 180.05, 171.53, 178.13 | 205.55, 200.04, 193.84, 197.47 |

| unit | nextpnr LUT / FF / EBR before | after |
|---|---|---|
| `eth_unit` | 2,834 / 2,863 / 7 | 2,711 / 2,961 / 7 |
| `sdram_snapshot` | 1,541 / 1,096 / 2 | 1,574 / 1,138 / 2 |
| `rx_align` | 2,078 / 1,975 / 2 | 2,104 / 2,041 / 2 |

Alone, each unit's worst path before was the one named above. In
`eth_unit` every seed ended in the bridge's answer flops (5.26 to 5.93 ns,
for example `core_bridge.sys_state` to `core_bridge.sys_rdata` LSR), in
`rx_align` every seed in the block RAM into `load_stamp` (5.59 to 5.71 ns,
4.10 of them clock-to-output) and in `sdram_snapshot` three seeds in
`words_left` or the state into the capture FIFO's full flag through the
write enable. After, none of them is left:

    eth_unit seed 1   5.65 ns  response_fifo.write_gray -> registers.sys_target
    eth_unit seed 4   5.29 ns  soft_fifo block RAM -> soft_fifo.rd_data
    rx_align seed 3   5.33 ns  group 1 block RAM -> receiver.read_data
    snapshot seed 4   5.37 ns  state -> has_words

The new worst `eth_unit` path, on three seeds, runs from the response FIFO's
write pointer through its combinational full flag into the system
registers. The response FIFO is written and read on `clk_sys` and does not
register its full flag. `clk_rx[0]` of `rx_align` is lower on every seed, on
the same scan path as before (`run_length` into the `best_length` enable),
which the RTL change does not touch, so we take it to move with the
placement of the receive logic around the new read registers.

At 4606ea2 `make lint` passes in A and B, `make unit-shell unit-eth
unit-sdram unit-reg_endpoint` pass, and all 51 top-level CI case runs pass
(`tb/top/run_all.sh`, four cases at a time). Each case checks every frame
against the model. `make four-state` passes in A and B (10,082 checks each,
no unknown pin or core strobe after reset). The parent 5f7f14a was not run again, so the numbers of
frames and reports that each case checked were not compared with it case by
case.

The fixes change the shell, so its netlist no longer binds to
`constraints/shell.place`, and none of them has been routed at full size.
A new shell placement and a `make full` of A and B are needed before the
routed figures of `clk_core` and `clk_sys` can be compared with b10 and b11.
