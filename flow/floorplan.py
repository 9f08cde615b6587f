# nextpnr pre-place script shared by both variants: one region per unit.
# Each group's receiver sits at its own side, the sample buffers in the middle
# and one engine with its grid pages on each side of the middle. The regions
# overlap so that the placer keeps room to spread.

REGIONS = {
    # name: (x0, y0, x1, y1) in tiles of the 126 x 95 grid
    "left": (1, 1, 72, 94),
    "right": (54, 1, 125, 94),
    "middle": (36, 1, 90, 94),
    "rx_left": (1, 1, 40, 94),
    "rx_right": (86, 1, 125, 94),
}

UNITS = [
    # cell-name prefix, region
    ("core.search[0].", "left"),
    ("core.search[1].", "right"),
    ("core.antenna[", "middle"),
    ("core.detector.", "middle"),
    ("receive.g_group[0].", "rx_left"),
    ("receive.g_group[1].", "rx_right"),
]

# IO-cell logic and the global clock network must stay free
SKIP_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "EHXPLLL", "DCCA", "DCSC"}

for name, box in REGIONS.items():
    ctx.createRectangularRegion(name, *box)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type in SKIP_TYPES:
        continue
    for prefix, region in UNITS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

print("floorplan: " + ", ".join(f"{r} {n}" for r, n in counts.items()))
