#!/usr/bin/env python3
"""Routed I/O delays of the external interfaces, read from nextpnr's SDF of a routed design."""

import argparse
import json
import math
import pathlib
import re
import string
import sys
from typing import NamedTuple


class FlowError(Exception):
    pass


# SDF
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
CELL_TYPE = re.compile(r'^\s*\(CELLTYPE "(\w+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       r"\(([\d.]+):[\d.]+:([\d.]+)\) \(([\d.]+):[\d.]+:([\d.]+)\)")


def unescape(name):
    return name.replace("\\", "")


def read_sdf(path):
    wires = {}
    paths = {}
    checks = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            match = INTERCONNECT.match(line)
            if match:
                source = (unescape(match.group(1)), match.group(2))
                sink = (unescape(match.group(3)), match.group(4))
                wires[source, sink] = (float(match.group(5)) / 1000, float(match.group(7)) / 1000)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = IOPATH.match(line)
            if match and instance is not None:
                paths[instance, match.group(1), match.group(2)] = (float(match.group(3)) / 1000,
                                                                   float(match.group(5)) / 1000)
                continue
            match = SETUPHOLD.match(line)
            if match and instance is not None:
                checks[instance, match.group(1), match.group(3)] = (float(match.group(5)) / 1000,
                                                                    float(match.group(7)) / 1000)
    if not wires:
        raise FlowError(f"{path}: no INTERCONNECT entries")
    return wires, paths, checks


class Timing:
    """Routed wires and cell arcs of the SDF, indexed by pin."""

    def __init__(self, wires, paths):
        self.wires = wires
        self.arcs_from = {}
        self.arcs_to = {}
        for (instance, source, sink), delay in paths.items():
            self.arcs_from.setdefault((instance, source), []).append((sink, delay))
            self.arcs_to.setdefault((instance, sink), []).append((source, delay))
        self.fanout = {}
        for (source, sink), delay in wires.items():
            self.fanout.setdefault(source, []).append((sink, delay))

    def wire(self, source, sink):
        key = (source, sink)
        if key not in self.wires:
            raise FlowError(f"no SDF interconnect from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return self.wires[key]


# NETLIST
class Netlist:
    """Cells of the routed top module, with the driver and the sinks of every net bit."""

    def __init__(self, path):
        design = json.loads(pathlib.Path(path).read_text())
        modules = design["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise FlowError(f"{path}: expected one top module, found {len(tops)}")
        module = modules[tops[0]]
        self.cells = module["cells"]
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                self.port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"
        self.drivers = {}
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(port) == "output":
                        self.drivers[bit] = (cell_name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, port))

    def kind(self, cell):
        if cell not in self.cells:
            raise FlowError(f"SDF instance {cell} is not a cell of routed.json")
        return self.cells[cell]["type"]

    def bits(self, cell, port):
        return [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]

    def sinks_of(self, cell, port):
        return [sink for bit in self.bits(cell, port) for sink in self.sinks.get(bit, [])
                if sink != (cell, port)]

    def driver_of(self, cell, port):
        return next((self.drivers[bit] for bit in self.bits(cell, port) if bit in self.drivers), None)

    def pads(self):
        """The pad cell of every top-level port."""
        pads = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            pad_bits = cell["connections"].get("B", [])
            if len(pad_bits) != 1 or pad_bits[0] not in self.port_of_bit:
                raise FlowError(f"pad cell {cell_name} has no top-level port")
            pads[self.port_of_bit[pad_bits[0]]] = cell_name
        if not pads:
            raise FlowError("routed.json has no TRELLIS_IO cells")
        return pads


# PATHS
# A pad path runs through LUTs to the first cell of any other kind, which is taken as its
# register. A LUT without delay arcs has only constant inputs and launches nothing.
LOGIC = {"TRELLIS_COMB"}
DEPTH = 32


def merge(found, key, low, high):
    least, most = found.get(key, (low, high))
    found[key] = (min(least, low), max(most, high))


def registers_reached(netlist, timing, start):
    """Least and greatest delay from an output pin to each cell input that it reaches through logic."""
    reached = {}

    def visit(pin, low, high, depth):
        if depth > DEPTH:
            raise FlowError(f"logic after {start[0]}/{start[1]} is more than {DEPTH} cells deep")
        for sink in netlist.sinks_of(*pin):
            if depth == 0 and sink[0] == start[0]:
                continue
            delay = timing.wire(pin, sink)
            low_in, high_in = low + delay[0], high + delay[1]
            arcs = timing.arcs_from.get(sink, []) if netlist.kind(sink[0]) in LOGIC else []
            for output, arc in arcs:
                visit((sink[0], output), low_in + arc[0], high_in + arc[1], depth + 1)
            if not arcs:
                merge(reached, sink, low_in, high_in)

    visit(start, 0.0, 0.0, 0)
    return reached


def registers_driving(netlist, timing, end):
    """Least and greatest delay to an input pin from each cell output that drives it through logic,
    the cell's clock to out included."""
    found = {}

    def visit(pin, low, high, depth):
        if depth > DEPTH:
            raise FlowError(f"logic before {end[0]}/{end[1]} is more than {DEPTH} cells deep")
        driver = netlist.driver_of(*pin)
        if driver is None or netlist.kind(driver[0]) in ("VCC", "GND"):
            return
        arcs = timing.arcs_to.get(driver, [])
        logic = netlist.kind(driver[0]) in LOGIC
        if logic and not arcs:
            return
        delay = timing.wire(driver, pin)
        low, high = low + delay[0], high + delay[1]
        if logic:
            for source, arc in arcs:
                visit((driver[0], source), low + arc[0], high + arc[1], depth + 1)
            return
        clock_low = min((arc[0] for _, arc in arcs), default=0.0)
        clock_high = max((arc[1] for _, arc in arcs), default=0.0)
        merge(found, driver, low + clock_low, high + clock_high)

    visit(end, 0.0, 0.0, 0)
    return found


def pad_outputs(netlist, timing, pad, enable):
    """Registers that drive a pad's data (IOLDO, I) or its enable (IOLTO, T)."""
    found = {}
    for pin in ("IOLTO", "T") if enable else ("IOLDO", "I"):
        for register, (low, high) in registers_driving(netlist, timing, (pad, pin)).items():
            merge(found, register, low, high)
    return found


def clock_insertion(timing, pad, buffer):
    """Least and greatest delay from a clock pad through its global buffer, without the network."""
    delay = timing.wire((pad, "O"), (buffer, "CLKI"))
    arcs = timing.arcs_to.get((buffer, "CLKO"), [])
    return (delay[0] + min((arc[0] for _, arc in arcs), default=0.0),
            delay[1] + max((arc[1] for _, arc in arcs), default=0.0))


def global_buffer(netlist, pad):
    buffers = [cell for cell, port in netlist.sinks_of(pad, "O")
               if port == "CLKI" and netlist.kind(cell) == "DCCA"]
    if len(buffers) != 1:
        raise FlowError(f"pad {pad} drives {len(buffers)} global buffers, not one")
    return buffers[0]


# FIGURES
def input_delays(port, pad, netlist, timing):
    """Pad to each register: through a global buffer (clock pins) or through logic."""
    rows = []
    for sink, (low, high) in sorted(registers_reached(netlist, timing, (pad, "O")).items()):
        kind = netlist.kind(sink[0])
        if kind == "DCCA":
            low, high = clock_insertion(timing, pad, sink[0])
            fanout = [value for _, value in timing.fanout.get((sink[0], "CLKO"), [])]
            if not fanout:
                raise FlowError(f"{port}: global buffer {sink[0]} drives nothing in the SDF")
            rows.append((port, "clock insertion", low + min(value[0] for value in fanout),
                         high + max(value[1] for value in fanout), f"{len(fanout)} sinks"))
        else:
            rows.append((port, f"pad to {kind}.{sink[1]}", low, high, sink[0]))
    return rows


def output_delays(port, pad, netlist, timing):
    rows = []
    for enable, target in ((False, "pad"), (True, "enable")):
        for source, (low, high) in sorted(pad_outputs(netlist, timing, pad, enable).items()):
            kind = netlist.kind(source[0])
            rows.append((port, f"{kind}.{source[1]} to {target}", low, high, source[0]))
    return rows


INTERFACES = [
    ("sensor clocks", re.compile(r"sen\d_pclk$")),
    ("sensor inputs", re.compile(r"sen\d_(d\[\d\]|href|vsync)$")),
    ("HyperRAM", re.compile(r"hr_")),
    ("QSPI", re.compile(r"qspi_")),
    ("flash", re.compile(r"flash_")),
    ("reference clock", re.compile(r"clk_ref$")),
]


# The four capture flip-flops of a HyperRAM pin share one DELAYF, and the read budget allows
# their routed delays to differ by this much (specification, Interface timing, HyperRAM).
CAPTURE_SPREAD = 0.7     # ns
CAPTURE_PINS = 9
CAPTURE_SOURCE = re.compile(r"u_hram\.u_phy\.g_pin\[(\d+)\]\..*\$IOL$")


def capture_spread(wires):
    """Least and largest routed delay from each HyperRAM pin's DELAYF output to its flops."""
    delays = {}
    for (source, sink), (low, high) in wires.items():
        match = CAPTURE_SOURCE.match(source[0])
        if match and source[1] == "INDD" and sink[0] != source[0]:
            delays.setdefault(int(match.group(1)), []).append((low, high, sink[0]))
    return delays


def check_capture(wires):
    """Report lines and failures of the capture spread. A pin over the spread fails the run."""
    spread = capture_spread(wires)
    lines = [f"HyperRAM capture: routed delay from each pin's DELAYF to its capture flip-flops, "
             f"spread at most {CAPTURE_SPREAD:.1f} ns"]
    failed = []
    for pin in range(CAPTURE_PINS):
        paths = spread.get(pin, [])
        if len(paths) < 4:
            failed.append(f"pin {pin} has {len(paths)} routed capture paths, not 4")
            continue
        width = max(high for _, high, _ in paths) - min(low for low, _, _ in paths)
        lines.append(f"pin {pin}: {len(paths)} flip-flops, {min(low for low, _, _ in paths):.3f} to "
                     f"{max(high for _, high, _ in paths):.3f} ns, spread {width:.3f} ns")
        if width > CAPTURE_SPREAD:
            failed.append(f"pin {pin} spread {width:.3f} ns over {CAPTURE_SPREAD:.1f} ns")
    return lines, failed


# BUDGETS
class Budget(NamedTuple):
    name: str
    side: str
    pins: re.Pattern
    clock: str
    path: str
    edge: str
    registers: re.Pattern
    limit: float
    reason: str


FIGURES = {
    ("input", "setup"): "data greatest less clock least",
    ("input", "hold"): "clock greatest less data least",
    ("output", "setup"): "clock greatest plus data greatest",
    ("output", "hold"): "clock least plus data least",
    ("enable", "setup"): "clock greatest plus enable greatest",
    ("enable", "hold"): "clock least plus enable least",
}


def read_budgets(path):
    """Rows of the limit table. The limit is the sum of its terms, in ns."""
    budgets = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 8:
            raise FlowError(f"{where}: expected 8 tab-separated fields, found {len(fields)}")
        name, side, pins, clock, path_kind, registers, limit, reason = fields
        if (path_kind, side) not in FIGURES:
            raise FlowError(f"{where}: path {path_kind!r} and side {side!r} are not one of "
                            f"{', '.join(' '.join(key) for key in FIGURES)}")
        edge, _, register = registers.partition(" ")
        if edge not in ("posedge", "negedge") or not register:
            raise FlowError(f"{where}: registers {registers!r} are not an edge and a regex")
        try:
            pin_pattern, register_pattern = re.compile(pins), re.compile(register)
        except re.error as error:
            raise FlowError(f"{where}: {error}") from error
        groups = {field for _, field, _, _ in string.Formatter().parse(clock) if field is not None}
        if not groups <= set(pin_pattern.groupindex):
            raise FlowError(f"{where}: clock {clock!r} names a group that the pins {pins!r} do not have")
        try:
            terms = [float(term) for term in limit.split()]
        except ValueError as error:
            raise FlowError(f"{where}: limit {limit!r} is not a sum of numbers") from error
        if not terms or not all(math.isfinite(term) for term in terms):
            raise FlowError(f"{where}: limit {limit!r} is not a sum of numbers")
        if not reason:
            raise FlowError(f"{where}: no reason")
        budgets.append(Budget(name, side, pin_pattern, clock, path_kind, edge, register_pattern,
                              sum(terms), reason))
    if not budgets:
        raise FlowError(f"{path} lists no budget")
    return budgets


def register_problem(netlist, register, budget, clock_port, clock_bits):
    """Why a register met by a budgeted pin is outside its budget, or None."""
    cell, pin = register
    kind = netlist.kind(cell)
    if not budget.registers.fullmatch(f"{kind}.{pin}"):
        return f"meets {kind}.{pin} of {cell}, which the budget does not cover"
    if netlist.bits(cell, "CLK") != clock_bits:
        return f"meets {cell}, which is not clocked by {clock_port}"
    if kind == "TRELLIS_FF":
        mux = "CLKMUX"
    else:
        mux = "CLKIMUX" if budget.path == "input" else "CLKOMUX"
    inverted = netlist.cells[cell]["parameters"].get(mux, "").strip() == "INV"
    if ("negedge" if inverted else "posedge") != budget.edge:
        return f"meets {cell}, which is not clocked on the {budget.edge} of {clock_port}"
    return None


def budget_figure(budget, clock, data):
    if budget.path == "input":
        return data[1] - clock[0] if budget.side == "setup" else clock[1] - data[0]
    return clock[1] + data[1] if budget.side == "setup" else clock[0] + data[0]


def check_budget(budget, netlist, timing, pads):
    """Report lines and failures of one row of the limit table. Every pin that the row names must
    reach registers of the row's kind, clock and edge, and its figure must keep within the limit."""
    least_bound = budget.path != "input" and budget.side == "hold"
    title = f"{budget.name} {budget.path} {budget.side}"
    details, problems, margins = [], [], []
    ports = [(port, budget.pins.fullmatch(port)) for port in sorted(pads)]
    ports = [(port, match) for port, match in ports if match]
    if not ports:
        problems.append(f"{title}: no pin matches {budget.pins.pattern}")
    for port, match in ports:
        clock_port = budget.clock.format(**match.groupdict())
        if clock_port not in pads:
            problems.append(f"{title}: {port} has no clock pin {clock_port}")
            continue
        try:
            buffer = global_buffer(netlist, pads[clock_port])
            insertion = clock_insertion(timing, pads[clock_port], buffer)
            if budget.path == "input":
                registers = registers_reached(netlist, timing, (pads[port], "O"))
            else:
                registers = pad_outputs(netlist, timing, pads[port], budget.path == "enable")
            if not registers:
                raise FlowError("no routed path to a register")
            figures = []
            for register, data in sorted(registers.items()):
                problem = register_problem(netlist, register, budget, clock_port,
                                           netlist.bits(buffer, "CLKO"))
                if problem:
                    raise FlowError(problem)
                network = timing.wire((buffer, "CLKO"), (register[0], "CLK"))
                clock = (insertion[0] + network[0], insertion[1] + network[1])
                figures.append((budget_figure(budget, clock, data), clock, data))
        except FlowError as error:
            problems.append(f"{title}: {port}: {error}")
            continue
        figure = min(figures)[0] if least_bound else max(figures)[0]
        margin = figure - budget.limit if least_bound else budget.limit - figure
        margins.append((margin, port, figure))
        clock = (min(c[0] for _, c, _ in figures), max(c[1] for _, c, _ in figures))
        data = (min(d[0] for _, _, d in figures), max(d[1] for _, _, d in figures))
        details.append(f"  {port:14} clock {clock[0]:6.3f} to {clock[1]:6.3f}  data {data[0]:6.3f} to "
                       f"{data[1]:6.3f}  figure {figure:6.3f}  margin {margin:6.3f}  "
                       f"{len(figures)} registers")
        if margin < -1e-6:
            problems.append(f"{title}: {port} {figure:.3f} ns is {'under' if least_bound else 'over'} "
                            f"the limit of {budget.limit:.3f} ns by {-margin:.3f} ns")
    bound = "at least" if least_bound else "at most"
    if margins:
        margin, port, figure = min(margins)
        summary = (f"{title}: {FIGURES[budget.path, budget.side]} {figure:.3f} ns on {port}, "
                   f"{bound} {budget.limit:.3f} ns, margin {margin:.3f} ns")
    else:
        summary = f"{title}: no routed figure, {bound} {budget.limit:.3f} ns"
    return [f"{'FAIL' if problems else 'PASS'} {summary}"] + details, problems


def check_budgets(budgets, netlist, timing):
    pads = netlist.pads()
    lines = ["Interface budgets: each routed figure against the limit that its budget leaves it"]
    failed = []
    for budget in budgets:
        budget_lines, problems = check_budget(budget, netlist, timing, pads)
        lines += budget_lines
        failed += problems
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="routed.json of the same run")
    parser.add_argument("--budgets", default=str(pathlib.Path(__file__).with_name("io_budgets.tsv")),
                        help="limits of the routed figures of the interface budgets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        budgets = read_budgets(arguments.budgets)
        wires, paths, _ = read_sdf(arguments.sdf)
        timing = Timing(wires, paths)
        netlist = Netlist(arguments.netlist)
        pads = netlist.pads()
        rows = []
        for port in sorted(pads):
            rows += input_delays(port, pads[port], netlist, timing)
            rows += output_delays(port, pads[port], netlist, timing)
        budget_lines, budget_failed = check_budgets(budgets, netlist, timing)
    except (FlowError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL io_timing: {error}")
        return 1

    lines = ["Routed I/O delays in ns (nextpnr's delay model), min and max over the pins of a group.",
             "A pad's path runs through logic to its registers, clock to out included.", ""]
    failed = []
    for name, pattern in INTERFACES:
        chosen = [row for row in rows if pattern.match(row[0])]
        if not chosen:
            failed.append(f"no routed path of the {name} interface")
        for kind in sorted({row[1] for row in chosen}):
            group = [row for row in chosen if row[1] == kind]
            low = min(row[2] for row in group)
            high = max(row[3] for row in group)
            lines.append(f"{name:16} {kind:32} {len(group):3} pins  {low:6.3f} to {high:6.3f}"
                         f"  skew {high - low:6.3f}")
    capture_lines, capture_failed = check_capture(wires)
    failed += capture_failed + budget_failed
    lines += [""] + capture_lines + [""] + budget_lines + [""]
    lines += [f"{port:22} {kind:32} {low:6.3f} {high:6.3f}  {where}"
              for port, kind, low, high, where in rows]
    if failed:
        lines += ["", "FAILED"] + [f"  {problem}" for problem in failed]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    shown = ("pin ", "HyperRAM capture", "PASS ", "FAIL ")
    print("\n".join(line for line in lines if " pins " in line or line.startswith(shown)))
    for problem in failed:
        print(f"FAIL io_timing: {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
