#!/usr/bin/env python3
"""Fixtures for check_rgmii.py: the routed RGMII cells pass, a late data bit or clock fails."""
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from test_check_crossings import slow_wire  # noqa: E402

SCRIPT = pathlib.Path(__file__).resolve().parent / "check_rgmii.py"


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    sdf = pathlib.Path("tests/cases/rgmii/routed.sdf").read_text()

    # name, SDF text, further arguments, exit code, text in the output
    cases = [
        ("good", sdf, [], 0, "receive setup margin"),
        ("slow_data", slow_wire(sdf, "rgmii_rxd\\[2\\]\\$tr_io\\$IOL/PADDI", 1500), [], 1,
         "receive margin negative"),
        ("late_clock", slow_wire(sdf, "rgmii_txd\\[1\\]\\$tr_io\\$IOL/CLK", 600), [], 1,
         "transmit margin negative"),
        ("fabric", sdf.replace('(CELLTYPE "IOLOGIC")\n    (INSTANCE rgmii_rxd\\[0\\]',
                               '(CELLTYPE "TRELLIS_FF")\n    (INSTANCE rgmii_rxd\\[0\\]'), [], 1,
         "no IOLOGIC cell rgmii_rxd[0]$tr_io$IOL"),
        ("missing", None, [], 1, "no such file"),
        ("no_database", sdf, ["--trellis", str(folder / "absent.json")], 1, "no such file"),
    ]

    failures = 0
    for name, text, extra, code, expected in cases:
        path = folder / f"{name}.sdf"
        path.unlink(missing_ok=True)
        if text is not None:
            path.write_text(text)
        result = subprocess.run([sys.executable, SCRIPT, path] + extra, capture_output=True, text=True)
        output = result.stdout + result.stderr
        ok = result.returncode == code and expected in output
        print(f"{name}: exit {result.returncode}, {'as expected' if ok else 'WRONG'}")
        if not ok:
            print(output)
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
