# nextpnr pre-route script: the clock constraints for a routing run that starts
# from a placed netlist. Packing derives the PLL outputs' constraints, and a run
# with --no-pack never does, so every clock is named here from the clock plan.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from clock_plan import CLOCKS  # noqa: E402

names = set()
for item in ctx.nets:
    names.add(str(item.first))

for base, mhz in CLOCKS.items():
    for name in (f"$glbnet${base}", base):
        if name in names:
            ctx.addClock(name, mhz)
            print(f"route clocks: {name} at {mhz} MHz")
            break
    else:
        if base != "base.clk_sdram_pin":
            raise SystemExit(f"route clocks: no net for {base}")
