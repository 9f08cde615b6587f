# nextpnr pre-place script: bind every shell cell to its site in the
# placement file named by SHELL_PLACEMENT
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from shell_cells import feed_key, kind  # noqa: E402

# the placement and the sites of cells added by an ECO
paths = os.environ["SHELL_PLACEMENT"].split()
path = " and ".join(paths)
sites = {}
for name in paths:
    with open(name) as placement:
        for number, line in enumerate(placement, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] in sites:
                raise SystemExit(f"{name}:{number}: expected a cell and a site, once")
            sites[fields[0]] = fields[1]

cells = {}
for item in ctx.cells:
    cells[item.first] = item.second


def step_forward(name):
    for port in cells[name].ports:
        if port.first == "FCO" and port.second.net is not None:
            for user in port.second.net.users:
                if str(user.port) == "FCI":
                    return user.cell.name
    return None


def step_back(name):
    for port in cells[name].ports:
        if port.first == "FCI" and port.second.net is not None:
            driver = port.second.net.driver
            if driver.cell is not None and str(driver.port) == "FCO":
                return driver.cell.name
    return None


shell = {}
for name, cell in cells.items():
    cell_kind = kind(name, str(cell.type))
    key = name
    if cell_kind == "feed":
        key, joined = feed_key(name, step_forward, step_back)
        cell_kind = kind(joined, str(cells[joined].type))
    if cell_kind == "shell":
        shell[key] = (name, cell_kind)

missing = sorted(set(sites) - set(shell))
extra = sorted(set(shell) - set(sites))
if missing or extra:
    for key in missing[:10]:
        print(f"shell bind: {key} is in {path} but not in the design")
    for key in extra[:10]:
        print(f"shell bind: {key} has no site in {path}")
    raise SystemExit(f"shell bind: {len(missing)} cells missing, {len(extra)} without a site")

conflicts = []
bound = 0
for key, (name, cell_kind) in sorted(shell.items()):
    cell, site = cells[name], sites[key]
    held = str(cell.bel) if str(cell.bel) != "None" else None
    if held is None and "BEL" in cell.attrs:
        held = str(cell.attrs["BEL"])
    if held is not None:
        if held != site:
            conflicts.append(f"{key} is held at {held}, the placement has {site}")
        continue
    cell.setAttr("BEL", site)
    bound += 1

if conflicts:
    for line in conflicts[:10]:
        print(f"shell bind: {line}")
    raise SystemExit(f"shell bind: {len(conflicts)} cells held at other sites")


# The packer pairs a flip-flop with the LUT that drives it, and a paired
# flip-flop takes its data on DI, which only a LUT of its own slice can drive.
# Which of a LUT's flip-flops is paired can differ from the run that made the
# placement, so a bound flip-flop whose driving LUT is bound to another slice
# takes its data on M from general routing instead.
def held_site(cell):
    if str(cell.bel) != "None":
        return str(cell.bel)
    if "BEL" in cell.attrs:
        return str(cell.attrs["BEL"])
    return None


def slice_of(site):
    return site.rsplit(".", 1)[0]


moved = []
for name, cell in cells.items():
    if str(cell.type) != "TRELLIS_FF":
        continue
    data = None
    for port in cell.ports:
        if port.first == "DI" and port.second.net is not None:
            data = port.second.net
    if data is None or data.driver.cell is None:
        continue
    driver = data.driver.cell
    if str(driver.type) != "TRELLIS_COMB":
        continue
    ff_site, lut_site = held_site(cell), held_site(driver)
    if ff_site is None or lut_site is None or slice_of(ff_site) == slice_of(lut_site):
        continue
    net_name = str(data.name)
    ctx.disconnectPort(name, "DI")
    has_m = False
    for port in cell.ports:
        has_m = has_m or port.first == "M"
    if not has_m:
        cell.addInput("M")
    ctx.connectPort(net_name, name, "M")
    moved.append(name)

for name in moved[:10]:
    print(f"shell bind: {name} takes its data on M")
print(f"shell bind: {len(moved)} flip-flops moved from DI to M")
print(f"shell bind: {bound} cells bound, {len(shell) - bound} already at their sites, from {path}")
