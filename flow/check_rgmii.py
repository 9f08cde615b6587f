#!/usr/bin/env python3
"""RGMII timing budget (doc/budgets.rst) on the routed delays of one seed."""
import argparse
import json
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from sdf import Timing  # noqa: E402

# RGMII v2.0, timing specifics, PHY with internal delay
SETUP_AT_PHY = 1.2
HOLD_AT_PHY = 1.2
SKEW_AT_MAC = 0.5

# board assumption: each clock trace matched to its data traces
BOARD_SKEW = 0.1

RECEIVE = ["rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]", "rgmii_rx_ctl"]
TRANSMIT = ["rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]", "rgmii_tx_ctl"]


def trellis_figures(path):
    """I/O buffer and I/O register figures of speed grade 8 from the Project Trellis timing database."""
    if path is None:
        ecppack = shutil.which("ecppack")
        if not ecppack:
            sys.exit("no ecppack on PATH, so no Trellis timing database")
        path = pathlib.Path(ecppack).resolve().parent.parent / "share/trellis/database/ECP5/timing/speed_8/cells.json"
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"{path}: no such file")
    cells = json.loads(path.read_text())

    def entry(cell, kind, **match):
        for item in cells[cell]:
            if item["type"] == kind and all(item.get(k) == v for k, v in match.items()):
                return item
        sys.exit(f"{path}: no {kind} {match} in {cell}")

    def span(values):
        return min(values) / 1000, max(values) / 1000

    pio = "PIO:IOTYPE=LVCMOS25"
    iddr = entry("IOLOGIC:MODE=IDDRX1F", "SetupHold", pin="DI")
    oddr = entry("IOLOGIC:MODE=ODDRX1F", "IOPath", from_pin="CLK", to_pin="IOLDO")
    pad_in = entry(pio, "IOPath", from_pin="PAD", to_pin="PADDI")
    pad_out = entry(pio, "IOPath", from_pin="PADDO", to_pin="PAD")
    return dict(
        input_buffer=span(pad_in["rising"] + pad_in["falling"]),
        output_buffer=span(pad_out["rising"] + pad_out["falling"]),
        iddr_setup=max(iddr["setup"]) / 1000,
        iddr_hold=max(iddr["hold"]) / 1000,
        oddr_clock_to_out=span(oddr["rising"] + oddr["falling"]),
    )


def io_logic(timing, port, faults):
    cell = f"{port}$tr_io$IOL"
    if timing.types.get(cell) != "IOLOGIC":
        faults.append(f"{port}: no IOLOGIC cell {cell}, so its DDR register is not in the I/O cell")
        return None
    return cell


def routed(timing, pin, source, faults, what):
    early, late = timing.arrival(pin, False, source), timing.arrival(pin, True, source)
    if late is None:
        faults.append(f"{pin[0]}/{pin[1]}: {what} does not come from {source}")
        return None
    return early[0], late[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF of the routed design (nextpnr --sdf)")
    parser.add_argument("--trellis", help="cells.json of the Trellis timing database, speed grade 8")
    args = parser.parse_args()

    figures = trellis_figures(args.trellis)
    timing = Timing(args.sdf)
    faults = []
    buffer_early, buffer_late = figures["input_buffer"]

    # receive: both edges captured in the IDDRX1F of each pin
    setup_margin = hold_margin = None
    for port in RECEIVE:
        cell = io_logic(timing, port, faults)
        if not cell:
            continue
        clock = routed(timing, (cell, "CLK"), "rgmii_rxc$tr_io", faults, "the receive clock")
        data = routed(timing, (cell, "PADDI"), f"{port}$tr_io", faults, "the data")
        if not clock or not data:
            continue
        clock = (clock[0] + buffer_early, clock[1] + buffer_late)
        data = (data[0] + buffer_early, data[1] + buffer_late)
        setup = SETUP_AT_PHY - BOARD_SKEW + clock[0] - data[1] - figures["iddr_setup"]
        hold = HOLD_AT_PHY - BOARD_SKEW - (clock[1] - data[0]) - figures["iddr_hold"]
        print(f"{port:14} clock {clock[0]:.3f} to {clock[1]:.3f} ns, data {data[0]:.3f} to {data[1]:.3f} ns, "
              f"setup margin {setup:.3f} ns, hold margin {hold:.3f} ns")
        setup_margin = setup if setup_margin is None else min(setup_margin, setup)
        hold_margin = hold if hold_margin is None else min(hold_margin, hold)

    # transmit: TXC leaves an ODDRX1F beside the data, and the PHY adds the delay
    arrivals = {}
    for port in ["rgmii_txc"] + TRANSMIT:
        cell = io_logic(timing, port, faults)
        if not cell:
            continue
        clock = routed(timing, (cell, "CLK"), "", faults, "clk_sys")
        wire = [(low, high) for sink, low, high in timing.wires.get((cell, "IOLDO"), []) if sink[0] == f"{port}$tr_io"]
        if not clock:
            continue
        if not wire:
            faults.append(f"{cell}: IOLDO does not drive the pad of {port}")
            continue
        low = clock[0] + figures["oddr_clock_to_out"][0] + wire[0][0] + figures["output_buffer"][0]
        high = clock[1] + figures["oddr_clock_to_out"][1] + wire[0][1] + figures["output_buffer"][1]
        arrivals[port] = (low, high)
        print(f"{port:14} at its pin {low:.3f} to {high:.3f} ns after clk_sys leaves the PLL")
    skew = None
    if "rgmii_txc" in arrivals:
        clock = arrivals["rgmii_txc"]
        for port in TRANSMIT:
            if port in arrivals:
                data = arrivals[port]
                worst = max(data[1] - clock[0], clock[1] - data[0])
                skew = worst if skew is None else max(skew, worst)

    if setup_margin is not None:
        print(f"receive setup margin {setup_margin:.3f} ns, hold margin {hold_margin:.3f} ns")
        if setup_margin < 0 or hold_margin < 0:
            faults.append(f"receive margin negative (setup {setup_margin:.3f} ns, hold {hold_margin:.3f} ns)")
    if skew is not None:
        margin = SKEW_AT_MAC - BOARD_SKEW - skew
        print(f"transmit clock-to-data skew {skew:.3f} ns at the pins, margin {margin:.3f} ns")
        if margin < 0:
            faults.append(f"transmit margin negative ({margin:.3f} ns)")
    if setup_margin is None or skew is None:
        faults.append("no complete receive or transmit path to budget")

    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
