"""Timing graph of a routed design from the SDF file that nextpnr writes."""
import os
import re
import sys

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)')
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    return cell, pin


class Timing:
    """Cells, pin-to-pin arcs and checks, all delays in ns as (min, max)."""

    def __init__(self, path):
        self.types = {}
        self.wires = {}       # driver pin -> [(sink pin, min, max)]
        self.drivers = {}     # sink pin -> [(driver pin, min, max)]
        self.arcs = {}        # (cell, input) -> [(output, min, max)]
        self.arcs_to = {}     # (cell, output) -> [(input, min, max)]
        self.checks = {}      # (cell, input) -> (clock pin, setup max, hold max)
        self.clock_pins = set()
        cell = None
        if not os.path.isfile(path):
            sys.exit(f"{path}: no such file")
        with open(path) as sdf:
            for line in sdf:
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    m = INTERCONNECT.match(line)
                    if not m:
                        sys.exit(f"{path}: cannot read {line}")
                    source, sink = split_pin(m[1]), split_pin(m[2])
                    low, high = min(float(m[3]), float(m[5])) / 1000, max(float(m[4]), float(m[6])) / 1000
                    self.wires.setdefault(source, []).append((sink, low, high))
                    self.drivers.setdefault(sink, []).append((source, low, high))
                elif line.startswith("(IOPATH"):
                    m = IOPATH.match(line)
                    if not m:
                        sys.exit(f"{path}: cannot read {line}")
                    low, high = min(float(m[3]), float(m[5])) / 1000, max(float(m[4]), float(m[6])) / 1000
                    self.arcs.setdefault((cell, m[1]), []).append((m[2], low, high))
                    self.arcs_to.setdefault((cell, m[2]), []).append((m[1], low, high))
                elif line.startswith("(SETUPHOLD"):
                    m = SETUPHOLD.match(line)
                    if not m:
                        sys.exit(f"{path}: cannot read {line}")
                    self.checks[(cell, m[1])] = (m[2], float(m[4]) / 1000, float(m[6]) / 1000)
                    self.clock_pins.add((cell, m[2]))
                elif line.startswith("(CELLTYPE"):
                    celltype = CELLTYPE.match(line)[1]
                elif line.startswith("(INSTANCE"):
                    cell = unescape(INSTANCE.match(line)[1].strip())
                    self.types[cell] = celltype
        if not self.types:
            sys.exit(f"{path}: no cells, not an SDF file of a routed design")
        sys.setrecursionlimit(1000000)
        self._arrivals = {}
        self._onward = {}
        # a clock-to-output arc is one whose input is the clock of a check,
        # or a clock pin by name where the cell has no check on record
        for cell, pin in self.arcs:
            if pin in ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"):
                self.clock_pins.add((cell, pin))

    def cells(self, pattern):
        rx = re.compile(pattern)
        return sorted(c for c in self.types if rx.fullmatch(c))

    def is_launch(self, cell, pin):
        return (cell, pin) in self.clock_pins

    def arrival(self, pin, late=True, source=""):
        """Latest (or earliest) arrival at a pin after the launching clock edge,
        as (time, launching cell), or None where nothing drives the pin. With a
        source (a prefix or a tuple of prefixes), only paths launched by cells
        whose names begin with it count."""
        memo = self._arrivals.setdefault((late, source), {})
        if pin in memo:
            return memo[pin]
        memo[pin] = None  # a combinational loop ends here
        pick = max if late else min
        options = []
        if pin in self.arcs_to:
            cell = pin[0]
            for input_pin, low, high in self.arcs_to[pin]:
                delay = high if late else low
                if self.is_launch(cell, input_pin):
                    if cell.startswith(source):
                        options.append((delay, cell))
                else:
                    upstream = self.arrival((cell, input_pin), late, source)
                    if upstream:
                        options.append((upstream[0] + delay, upstream[1]))
        elif pin in self.drivers:
            for driver, low, high in self.drivers[pin]:
                upstream = self.arrival(driver, late, source)
                if upstream:
                    options.append((upstream[0] + (high if late else low), upstream[1]))
        elif pin in self.wires:
            # an output with no arc into it: an I/O pad, a PLL or a constant
            if pin[0].startswith(source):
                options.append((0.0, pin[0]))
        memo[pin] = pick(options) if options else None
        return memo[pin]

    def onward(self, pin):
        """Longest delay from a pin to the input of any register or memory
        that it reaches, that input's setup time included, with that input."""
        memo = self._onward
        if pin in memo:
            return memo[pin]
        memo[pin] = (0.0, pin)
        options = []
        if pin in self.wires:
            for sink, low, high in self.wires[pin]:
                later, end = self.onward(sink)
                options.append((high + later, end))
        else:
            cell, port = pin
            through = [] if self.is_launch(cell, port) else self.arcs.get(pin, [])
            for output, low, high in through:
                later, end = self.onward((cell, output))
                options.append((high + later, end))
            if not through:
                options.append((self.checks.get(pin, (None, 0.0, 0.0))[1], pin))
        memo[pin] = max(options)
        return memo[pin]

    def data_pins(self, cell):
        """Register data inputs of a cell: every checked input but clock enable and reset."""
        return sorted(pin for (c, pin) in self.checks if c == cell and pin not in ("CE", "LSR"))

    def clock_to_out(self, cell, pin):
        return [(lo, hi) for p, lo, hi in self.arcs_to.get((cell, pin), []) if self.is_launch(cell, p)]
