#!/usr/bin/env python3
"""Check the pin constraints against the ECP5 device database and the top level."""
import argparse
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DATABASE = pathlib.Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
IODB = DATABASE / "ECP5" / "LFE5U-85F" / "iodb.json"
PACKAGE = "CABGA381"

VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# allowed banks per port, first match wins
BANKS = [
    (r"lvds0_", {7}),
    (r"lvds1_", {2}),
    (r"rgmii_|mdc$|mdio$|phy_reset_n$", {6}),
    (r"sdram_|ref_clk_10m$", {0, 1}),
    (r"board_reset_n$|status_led", {3}),
]
PHY = r"rgmii_|mdc$|mdio$|phy_reset_n$"
SDRAM = r"sdram_"

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+?)*)\s*;')
FREQUENCY = re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", re.MULTILINE)


def load_pins():
    data = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]), {})
        pins[name] = dict(loc, bank=m.get("bank"), function=m.get("function", ""))
    return pins


def top_ports(path):
    header = path.read_text().split(");", 1)[0]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(header):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def parse_lpf(text):
    text = re.sub(r"#.*", "", text)
    locate = {}
    iobuf = {}
    frequency = {}
    faults = []
    for name, site in LOCATE.findall(text):
        if name in locate:
            faults.append(f"{name}: located twice")
        locate[name] = site
    for name, attributes in IOBUF.findall(text):
        iobuf[name] = dict(a.split("=", 1) for a in attributes.split())
    for name, mhz in FREQUENCY.findall(text):
        frequency[name] = float(mhz)
    return locate, iobuf, frequency, faults


def check(lpf_path, top_path):
    pins = load_pins()
    ports = top_ports(top_path)
    if not ports:
        return [f"no ports found in {top_path}"]
    locate, iobuf, frequency, faults = parse_lpf(lpf_path.read_text())
    site_owner = {}
    bank_vccio = {}
    by_position = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}

    for name in sorted(set(ports) - set(locate)):
        faults.append(f"{name}: no LOCATE")
    for name in sorted(set(ports) - set(iobuf)):
        faults.append(f"{name}: no IOBUF")
    for name in sorted((set(locate) | set(iobuf) | set(frequency)) - set(ports)):
        faults.append(f"{name}: constrained but not a port of the top level")

    for name, site in sorted(locate.items()):
        pin = pins.get(site)
        if pin is None:
            faults.append(f"{name}: pin {site} not in {PACKAGE}")
            continue
        io_type = iobuf.get(name, {}).get("IO_TYPE")
        used = [site]

        # differential pairs on the true side of an A/B pair
        if io_type == "LVDS":
            complement = by_position.get((pin["row"], pin["col"], "B"))
            if pin["pio"] != "A" or complement is None:
                faults.append(f"{name}: {site} is not the true pin of an A/B pair")
            else:
                used.append(complement)
            if iobuf[name].get("DIFFRESISTOR") != "100":
                faults.append(f"{name}: LVDS input without DIFFRESISTOR=100")

        for s in used:
            if s in site_owner:
                faults.append(f"{name}: pin {s} already used by {site_owner[s]}")
            site_owner[s] = name

        for pattern, banks in BANKS:
            if re.match(pattern, name):
                if pin["bank"] not in banks:
                    faults.append(f"{name}: {site} in bank {pin['bank']}, expected {sorted(banks)}")
                break
        else:
            faults.append(f"{name}: no bank rule")

        if io_type not in VCCIO:
            faults.append(f"{name}: unknown IO_TYPE {io_type}")
        else:
            bank_vccio.setdefault(pin["bank"], {}).setdefault(VCCIO[io_type], []).append(name)

        if name in frequency:
            function = pin["function"]
            if not (re.match(r"PCLKT\d", function) or re.search(r"GPLL\dT_IN", function)):
                faults.append(f"{name}: clock input on {site} ({function or 'plain I/O'}), not a PCLK or PLL input")

    # every clock input port has a frequency
    for name in ("ref_clk_10m", "lvds0_clk_p", "lvds1_clk_p", "rgmii_rxc"):
        if name in ports and name not in frequency:
            faults.append(f"{name}: no FREQUENCY")

    for bank, voltages in sorted(bank_vccio.items()):
        if len(voltages) > 1:
            detail = ", ".join(f"{v} V ({voltages[v][0]})" for v in sorted(voltages))
            faults.append(f"bank {bank}: more than one VCCIO: {detail}")

    phy_banks = {pins[s]["bank"] for n, s in locate.items() if re.match(PHY, n) and s in pins}
    sdram_banks = {pins[s]["bank"] for n, s in locate.items() if re.match(SDRAM, n) and s in pins}
    if phy_banks & sdram_banks:
        faults.append(f"PHY and SDRAM share bank {sorted(phy_banks & sdram_banks)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", type=pathlib.Path)
    parser.add_argument("--top", type=pathlib.Path, default=ROOT / "rtl" / "shell" / "stps_top.sv")
    args = parser.parse_args()
    for path in (IODB, args.lpf, args.top):
        if not path.is_file():
            print(f"check_pins: cannot read {path}")
            return 2
    faults = check(args.lpf, args.top)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"check_pins: {len(faults)} faults in {args.lpf}")
        return 1
    print(f"check_pins: {args.lpf} is consistent with {PACKAGE} and the top level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
