# Units timed alone

Each unit was synthesized with `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8`, out of context where its
cells allow, on up to four seeds side by side. The goal is about a third over
the unit's clock: 160 MHz for `clk_core` units and 167 MHz for `clk_sys` and
`clk_eth_rx`. The figures below were made during development by the script
named in each row, at the unit's state of that time. The rows marked
"re-run" were made again by `make ooc` after the last change to the unit; the
others were not re-run after later changes to the unit, which are listed.

| unit | variant | script | Fmax by seed, MHz | goal | LUT | FF | EBR | mult |
|---|---|---|---|---|---|---|---|---|
| LVDS receivers and alignment (in context on the real pins, since DELAYF needs a pin) | A | `make -C tb/unit/shell timing` | `clk_core` 174, 172, 176; `clk_rx0` 184, 197, 199; `clk_rx1` 178, 184, 191 | 160 | 1,598 | 1,972 | 2 | 0 |
| correlator (re-run at 949a5d9) | A | `make ooc UNIT=correlator VARIANT=A` | 163.85, 167.56, 170.82, **156.76** | 160 | 17,333 (nextpnr cells, carry counted twice) | 12,557 | 0 | 0 |
| crossbar with steering | A | `tb/unit/engine_back/ooc_timing.sh A` | 174.5, 178.1, 177.9, **155.2** | 160 | 4,036 | 8,626 | 10 | 36 |
| crossbar with steering | B | `tb/unit/engine_back/ooc_timing.sh B` | 189.8, 190.5, 186.5, 186.6 | 160 | 2,741 | 4,183 | 10 | 18 |
| power and grid | both | `tb/unit/engine_back/ooc_timing.sh` | 182.1, 180.0, 180.0, 183.2 | 160 | 2,112 | 1,693 | 32 | 4 |
| path detector and allocator | A | ad hoc yosys and nextpnr commands, seed 1 only | 171.3 | 160 | 6,303 | 2,778 | 0 | 0 |
| path detector and allocator | B | same | 163.9 | 160 | 6,604 | 2,869 | 0 | 0 |
| Ethernet unit with endpoint | A | `tb/unit/eth/time_ooc.sh` | `clk_sys` 171.4, 167.6, **155.8**, **161.4**; `clk_eth_rx` 176.2, 196.0, 194.2, 206.0 | 167 | 2,499 | 2,542 | 3 | 0 |
| chip filter, one antenna | A | ad hoc, seed 1 | 170.9 | 160 | 847 | 419 | 0 | 2 |
| sample buffer, one antenna | A | ad hoc, seed 1 | 198.5 | 160 | 16 | 51 | 2 | 0 |
| engine sequencer | A / B | ad hoc, seed 1 | 198.4 / 177.4 | 160 | 1,571 / 2,169 | 1,431 / 2,122 | 0 | 0 |

Changes after these runs, not re-timed: the detector ignores an engine in the
cycle of its release (one gate on its queue), the sequencer raises
`page_wanted` and clears its page flags on reset, and the alignment reader
blanks both groups after a change of L. The correlator was changed after its
first run (15,166 LUTs, 15,629 FFs, 177.1 and 181.5 MHz on seeds 1 and 2):
two lanes now share a copy register, which saved 3,072 flip-flops per engine
and cost a LUT level in front of the copy, and its re-run is the first row.

Misses: the correlator on seed 4 (the added LUT level in front of the shared
copy register), the crossbar in A on seed 4 (the despread store's EBR read into the
fabric; the EBR output registers are not yet instantiated), and `clk_sys` on
two seeds of four (the response FIFO's full flag through the endpoint's
checks; a registered full flag is the next step).

## Re-runs after the timing changes of the evening

The correlator, crossbar and grid stage were timed again after the changes
that the full-size placement estimate asked for (EBR output registers,
registered crossbar operands and per-antenna load enables, correlator slots a
cycle behind their pass counter). Sources as of 48e2bb8, two seeds each.

| unit | variant | command | Fmax by seed, MHz | before |
|---|---|---|---|---|
| correlator | A | `make ooc UNIT=correlator VARIANT=A SEEDS="1 2"` | 199.08, 207.38 | 163.85, 167.56 (same seeds) |
| crossbar with steering | A | `tb/unit/engine_back/ooc_timing.sh A "1 2"` | 197.78, 193.91 | 174.5, 178.1 |
| power and grid | both | the same script | 190.69, 192.90 | 182.1, 180.0 |

The correlator now takes 17,199 nextpnr LUT cells and 12,994 flip-flops. Not
re-run: seeds 3 and 4, the crossbar of B, and the other units.
