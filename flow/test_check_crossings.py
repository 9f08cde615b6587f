#!/usr/bin/env python3
"""Fixtures for check_crossings.py: the routed excerpt passes, each broken bound, missing part or unlisted crossing fails."""
import pathlib
import re
import subprocess
import sys

CASES = pathlib.Path("tests/cases/crossings")
SCRIPT = pathlib.Path(__file__).resolve().parent / "check_crossings.py"


def slow_wire(text, sink, picoseconds):
    """Give the first wire into a sink pin a new delay."""
    pattern = re.compile(r"(\(INTERCONNECT \S+ " + re.escape(sink) + r" )\([^)]*\) \([^)]*\)\)")
    new, count = pattern.subn(rf"\g<1>({picoseconds}:{picoseconds}:{picoseconds}) "
                              rf"({picoseconds}:{picoseconds}:{picoseconds}))", text, count=1)
    if count != 1:
        sys.exit(f"fixture has no wire into {sink}")
    return new


def held_sink(text, channel):
    """A pin that one bit of a handshake's held word drives."""
    match = re.search(r"\(INTERCONNECT " + re.escape(channel) + r"\.held_TRELLIS_FF_Q\S*/Q (\S+) ", text)
    if not match:
        sys.exit(f"fixture has no held word of {channel}")
    return match[1]


def without_pause(text):
    return "\n".join(line for line in text.splitlines() if "PAUSE" not in line) + "\n"


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    sdf = (CASES / "routed.sdf").read_text()
    table = (CASES / "crossings.tsv").read_text()
    doc = (CASES / "clocks.rst").read_text()

    variants = {
        "good": (sdf, table, doc),
        "gray_skew": (slow_wire(sdf, "base.ethernet.request_fifo.write_gray_meta_TRELLIS_FF_Q_3/M", 8500), table, doc),
        "word_late": (slow_wire(sdf, held_sink(sdf, "base.ethernet.pause_channel"), 9200), table, doc),
        "bit_late": (slow_wire(sdf, "base.ethernet.sync_soft_enable.meta_TRELLIS_FF_Q/M", 12600), table, doc),
        "unmatched": (sdf, table.replace("\tbase.ethernet.pause_channel\t", "\tbase.ethernet.pause_link\t"), doc),
        "row_without_cells": (sdf, without_pause(table), doc),
        "unlisted": (sdf, without_pause(table), without_pause(doc)),
        "missing": (None, table, doc),
    }
    expected = {
        "good": (0, "0 faults"),
        "gray_skew": (1, "BROKEN     base.ethernet.request_fifo (clk_eth_rx to clk_sys): gray commit_gray > write_gray_meta"),
        "word_late": (1, "BROKEN     base.ethernet.pause_channel (clk_eth_rx to clk_sys): word of 16 bits"),
        "bit_late": (1, "BROKEN     base.ethernet (clk_sys to clk_finger): bits sync_soft_enable.meta"),
        "unmatched": (1, "no flop base.ethernet.pause_link.held"),
        "row_without_cells": (1, "crossing 'PAUSE quanta' has no line"),
        "unlisted": (1, "unlisted crossing into base.ethernet.pause_channel.sync_toggle.meta"),
        "missing": (1, "no such file"),
    }

    failures = 0
    for name, (sdf_text, table_text, doc_text) in variants.items():
        sdf_path = folder / f"{name}.sdf"
        sdf_path.unlink(missing_ok=True)
        if sdf_text is not None:
            sdf_path.write_text(sdf_text)
        (folder / f"{name}.tsv").write_text(table_text)
        (folder / f"{name}.rst").write_text(doc_text)
        result = subprocess.run([sys.executable, SCRIPT, sdf_path, "--table", folder / f"{name}.tsv",
                                 "--doc", folder / f"{name}.rst"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        code, text = expected[name]
        ok = result.returncode == code and text in output
        print(f"{name}: exit {result.returncode}, {'as expected' if ok else 'WRONG'}")
        if not ok:
            print(output)
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
