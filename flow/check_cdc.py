#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import io_timing  # noqa: E402
from clocks import ClockNames, FlowError, load_json, parse_event, read_lpf, top_module  # noqa: E402

SENSORS = range(6)
HOLD_TIME = 0.323  # largest register hold time of the speed 8 timing database, ns
AGREEMENT = 0.05   # largest difference from nextpnr's worst path of a pair, ns
RESTRICTIONS = ("net", "cell", "pin")
BOUND_TERMS = ("available", "phase", "duty", "setup")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3"}
PADS = (None, "pads")


# CROSSING TABLE
def read_restriction(text, where):
    """Terms key=regex of the fifth column, each matched in full."""
    terms = {}
    for term in text.split():
        key, equals, pattern = term.partition("=")
        if not equals or key not in RESTRICTIONS or key in terms:
            raise FlowError(f"{where}: restriction {term!r} is not one of "
                            f"{', '.join(key + '=regex' for key in RESTRICTIONS)}")
        try:
            terms[key] = re.compile(pattern)
        except re.error as error:
            raise FlowError(f"{where}: restriction {term!r}: {error}") from error
    if not terms:
        raise FlowError(f"{where}: empty restriction")
    return terms


def read_bound(text, where):
    """A bound in ns, or n/a, or the terms available=, phase=, duty= and setup= of a crossing
    between two outputs of one PLL. The terms give the bound (the time from the launch edge to
    the capture edge less the errors and the setup) and the edge timing of the hold check."""
    if text == "n/a":
        return None, None
    if "=" not in text:
        try:
            return float(text), None
        except ValueError as error:
            raise FlowError(f"{where}: bound {text!r} is neither a number, n/a nor terms") from error
    terms = {}
    for term in text.split():
        key, _, value = term.partition("=")
        if key not in BOUND_TERMS or key in terms:
            raise FlowError(f"{where}: bound term {term!r} is not one of "
                            f"{', '.join(key + '=ns' for key in BOUND_TERMS)}")
        try:
            terms[key] = float(value)
        except ValueError as error:
            raise FlowError(f"{where}: bound term {term!r} has no number") from error
    if set(terms) != set(BOUND_TERMS):
        raise FlowError(f"{where}: bound needs all of {', '.join(BOUND_TERMS)}")
    errors = terms["phase"] + terms["duty"]
    return terms["available"] - errors - terms["setup"], {"available": terms["available"],
                                                           "errors": errors}


def read_crossings(path):
    """Rows of (line, from, to, scheme, bound, restriction, timing); {i} stands for each sensor.

    A bound of None lists a crossing whose delay is reported but not bounded. Timing holds the
    time available and the errors of a bound given by its terms, and is None otherwise."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (4, 5):
            raise FlowError(f"{path}:{number}: expected 4 tab-separated fields and an optional fifth")
        source, target, scheme = fields[:3]
        bound, timing = read_bound(fields[3], f"{path}:{number}")
        indices = SENSORS if "{i}" in source + target else [None]
        for index in indices:
            expand = (lambda name: name.replace("{i}", str(index))) if index is not None else str
            restriction = read_restriction(expand(fields[4]), f"{path}:{number}") if len(fields) == 5 else {}
            rows.append((number, expand(source), expand(target), scheme, bound, restriction, timing))
    if not rows:
        raise FlowError(f"{path} lists no crossing")
    return rows


def split_edge(name):
    edge, _, clock = name.rpartition(" ")
    return (edge or None), clock


def event_name(event):
    return " ".join(part for part in event if part)


# ROUTED DESIGN
class Routed:
    """Cells, net names and clock events of routed.json."""

    def __init__(self, path, names):
        module = top_module(load_json(path))
        self.cells = module["cells"]
        self.names = {}
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                self.names.setdefault(bit, []).append(name)
        self.clock_names = names
        self.clocks = {}

    def net_names(self, instance, pin):
        bits = self.cells[instance]["connections"].get(pin, [])
        return self.names.get(bits[0], []) if bits else []

    def event(self, instance, pin, output=None):
        """Clock event of a register pin: the clock net of its cell and the edge of its clock mux."""
        cell = self.cells.get(instance)
        if cell is None:
            raise FlowError(f"SDF instance {instance} is not a cell of routed.json")
        bits = cell["connections"].get(pin, [])
        if not bits:
            raise FlowError(f"clock pin {instance}/{pin} is not connected in routed.json")
        if bits[0] not in self.clocks:
            display = None
            for name in self.names.get(bits[0], []):
                display = self.clock_names.resolve(name)
                if display:
                    break
            if display is None:
                raise FlowError(f"clock net of {instance}/{pin} matches no FREQUENCY constraint "
                                "of the LPF")
            self.clocks[bits[0]] = display
        mux = pin + "MUX"
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            mux = "CLKIMUX" if output and output.startswith(("INFF", "INDD", "RXDATA")) else "CLKOMUX"
        edge = "negedge" if cell["parameters"].get(mux, "").strip() == "INV" else "posedge"
        return edge, self.clocks[bits[0]]


# SDF WALK
def unread_line(path):
    """The first delay or timing check line of the SDF that the I/O timing parser skips."""
    kinds = (("(INTERCONNECT ", io_timing.INTERCONNECT), ("(IOPATH ", io_timing.IOPATH),
             ("(SETUPHOLD ", io_timing.SETUPHOLD))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word, pattern in kinds:
                if word in line and not pattern.match(line):
                    return number, line.strip()
    return None


def launch_class(restricted, names):
    """Lines of the table whose net restriction matches a net driven by a launch pin."""
    return tuple(sorted({number for number, pattern in restricted
                         if any(pattern.fullmatch(name) for name in names)}))


def crossing_paths(wires, paths, checks, routed, restricted):
    """Worst and least arrival at every register input from every clock event of another clock.

    Clock pins start no data arc, so global clock nets add no delay, as in nextpnr."""
    fanout = {}
    indegree = {}
    seeds = {}

    def arc(source, sink, delay):
        fanout.setdefault(source, []).append((sink, delay[0], delay[1]))
        indegree[sink] = indegree.get(sink, 0) + 1
        indegree.setdefault(source, 0)

    for (source, sink), delay in wires.items():
        arc(source, sink, delay)
    for (instance, inp, out), delay in paths.items():
        kind = routed.cells.get(instance, {}).get("type")
        if kind is None:
            raise FlowError(f"SDF instance {instance} is not a cell of routed.json")
        if kind == "DCCA":
            continue
        if inp in CLOCK_PINS:
            event = routed.event(instance, inp, out)
            key = (event, launch_class(restricted, routed.net_names(instance, out)))
            seeds.setdefault((instance, out), []).append((key, delay[1], delay[0], instance))
        else:
            arc((instance, inp), (instance, out), delay)
    for instance, cell in routed.cells.items():
        if cell["type"] == "TRELLIS_IO" and "O" in cell["connections"]:
            key = (PADS, launch_class(restricted, routed.net_names(instance, "O")))
            seeds.setdefault((instance, "O"), []).append((key, 0.0, 0.0, instance))

    # topological walk
    state = {}
    for node, entries in seeds.items():
        here = state.setdefault(node, {})
        for key, worst, least, launch in entries:
            merge(here, key, worst, least, launch)
    queue = deque(node for node, count in indegree.items() if count == 0)
    done = 0
    while queue:
        node = queue.popleft()
        done += 1
        here = state.get(node)
        for sink, low, high, in fanout.get(node, ()):
            if here:
                there = state.setdefault(sink, {})
                for key, (worst, least, launch) in here.items():
                    merge(there, key, worst + high, least + low, launch)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                queue.append(sink)
    if done != len(indegree):
        stuck = sorted(node for node, count in indegree.items() if count > 0)[:3]
        raise FlowError(f"combinational loop in the SDF through {stuck}")

    # register inputs
    endpoints = {}
    for instance, pin, clock_pin in checks:
        endpoints[instance, pin] = routed.event(instance, clock_pin)
    for instance, cell in routed.cells.items():
        if cell["type"] == "TRELLIS_IO":
            for pin in ("I", "T"):
                if (instance, pin) in state:
                    endpoints[instance, pin] = PADS

    found = []
    for (instance, pin), capture in endpoints.items():
        for (launch, klass), (worst, least, source) in state.get((instance, pin), {}).items():
            if launch[1] != capture[1]:
                found.append({"launch": launch, "capture": capture, "class": klass,
                              "cell": instance, "pin": pin, "worst": worst, "least": least,
                              "source": source})
    return found


def merge(table, key, worst, least, launch):
    entry = table.get(key)
    if entry is None:
        table[key] = (worst, least, launch)
    elif worst > entry[0]:
        table[key] = (worst, min(least, entry[1]), launch)
    elif least < entry[1]:
        table[key] = (entry[0], least, entry[2])


# MATCHING
def row_matches(row, path):
    number, source, target, _, _, restriction, _ = row
    source_edge, source_clock = split_edge(source)
    target_edge, target_clock = split_edge(target)
    launch, capture = path["launch"], path["capture"]
    if (source_clock, target_clock) != (launch[1], capture[1]):
        return False
    if source_edge not in (None, launch[0]) or target_edge not in (None, capture[0]):
        return False
    if "net" in restriction and number not in path["class"]:
        return False
    if "cell" in restriction and not restriction["cell"].fullmatch(path["cell"]):
        return False
    return "pin" not in restriction or bool(restriction["pin"].fullmatch(path["pin"]))


def covering_row(rows, path):
    """The one row of a path: a restricted row before an unrestricted one."""
    matches = [row for row in rows if row_matches(row, path)]
    restricted = [row for row in matches if row[5]]
    chosen = restricted or matches
    if len(chosen) > 1:
        lines = " and ".join(str(row[0]) for row in chosen)
        raise FlowError(f"{path['cell']}/{path['pin']} from {event_name(path['launch'])} "
                        f"is matched by lines {lines} alike")
    return chosen[0] if chosen else None


def cross_check(report, names, found):
    """nextpnr's critical path of each pair of clock events against the SDF walk's worst arrival
    at the same endpoint. nextpnr ranks the endpoints of a pair by arrival plus setup, so its
    endpoint need not be the one with the worst arrival."""
    ours, at = {}, {}
    for path in found:
        key = (path["launch"], path["capture"])
        ours[key] = max(ours.get(key, 0.0), path["worst"])
        endpoint = key + (path["cell"], path["pin"])
        at[endpoint] = max(at.get(endpoint, 0.0), path["worst"])
    theirs = {}
    for entry in report["critical_paths"]:
        launch = parse_event(entry["from"], names)
        capture = parse_event(entry["to"], names)
        if launch[1] != capture[1]:
            arcs = [segment for segment in entry["path"] if segment["type"] != "setup"]
            sink = arcs[-1].get("to", {}) if arcs else {}
            theirs[launch, capture] = (sum(segment["delay"] for segment in arcs),
                                       sink.get("cell"), sink.get("port"))
    lines, problems = [], []
    for key in sorted(set(ours) | set(theirs), key=lambda item: (item[0][1], item[1][1], str(item))):
        pair = f"{event_name(key[0])} to {event_name(key[1])}"
        if key not in theirs:
            problems.append(f"{pair}: the SDF has a path that nextpnr does not report")
            lines.append(f"{event_name(key[0]):24} {event_name(key[1]):24} {ours[key]:7.3f} {'none':>7}")
            continue
        arrival, cell, port = theirs[key]
        if key + (cell, port) not in at:
            problems.append(f"{pair}: the SDF walk finds no path to nextpnr's endpoint {cell}/{port}")
            lines.append(f"{event_name(key[0]):24} {event_name(key[1]):24} {'none':>7} {arrival:7.3f}")
            continue
        here = at[key + (cell, port)]
        difference = here - arrival
        verdict = "ok" if abs(difference) <= AGREEMENT else "DIFFERS"
        lines.append(f"{event_name(key[0]):24} {event_name(key[1]):24} {here:7.3f} "
                     f"{arrival:7.3f} {difference:+7.3f}  {verdict}  (pair worst {ours[key]:.3f})")
        if verdict != "ok":
            problems.append(f"{pair}: SDF walk {here:.3f} ns, nextpnr {arrival:.3f} ns at {cell}/{port}")
    return lines, problems


# CHECK
def check(args):
    report = load_json(args.directory / "report.json")
    if "critical_paths" not in report:
        raise FlowError("report.json has no critical_paths section")
    _, lpf_clocks = read_lpf(args.lpf)
    names = ClockNames(lpf_clocks, load_json(args.netlist))
    rows = read_crossings(args.crossings)

    sdf = args.directory / "routed.sdf"
    if not sdf.is_file():
        raise FlowError(f"{sdf} is missing")
    try:
        wires, paths, checks = io_timing.read_sdf(sdf)
    except io_timing.FlowError as error:
        raise FlowError(str(error)) from error
    if not checks:
        raise FlowError(f"{sdf}: no SETUPHOLD checks")
    unread = unread_line(sdf)
    if unread:
        raise FlowError(f"{sdf}:{unread[0]}: line not read: {unread[1]}")
    routed = Routed(args.directory / "routed.json", names)
    restricted = [(row[0], row[5]["net"]) for row in rows if "net" in row[5]]
    found = crossing_paths(wires, paths, checks, routed, restricted)

    # paths by row
    by_row = {id(row): [] for row in rows}
    problems = []
    uncovered = {}
    for path in found:
        row = covering_row(rows, path)
        if row is None and PADS not in (path["launch"], path["capture"]):
            uncovered.setdefault((path["launch"], path["capture"]), []).append(path)
        elif row is not None:
            by_row[id(row)].append(path)
    for (launch, capture), group in sorted(uncovered.items(), key=lambda item: str(item[0])):
        worst = max(group, key=lambda path: path["worst"])
        problems.append(f"crossing {event_name(launch)} to {event_name(capture)} is not in "
                        f"{args.crossings.name}: {len(group)} endpoints, worst {worst['worst']:.3f} ns "
                        f"from {worst['source']} to {worst['cell']}/{worst['pin']}")

    lines = []
    for row in rows:
        number, source, target, scheme, bound, restriction, timing = row
        group = by_row[id(row)]
        if not group:
            problems.append(f"line {number}: no routed path from {source} to {target}"
                            + (" within its restriction" if restriction else ""))
            lines.append(f"{number:4} {source:18} {target:18} {0:5} {'':>7} {'':>7}  NONE  {scheme}")
            continue
        worst = max(group, key=lambda path: path["worst"])
        count = len({(path["cell"], path["pin"]) for path in group})
        where = f"{'':4} {worst['source']} to {worst['cell']}/{worst['pin']}"
        if bound is None:
            lines += [f"{number:4} {source:18} {target:18} {count:5} {worst['worst']:7.3f} {'n/a':>7}"
                      f"  --    {scheme}", where]
            continue
        over = [path for path in group if path["worst"] > bound]
        verdict = "OVER" if over else "ok"
        lines += [f"{number:4} {source:18} {target:18} {count:5} {worst['worst']:7.3f} {bound:7.3f}"
                  f"  {verdict:4}  {scheme}", where]
        if over:
            problems.append(f"line {number}: {len(over)} endpoints from {source} to {target} over "
                            f"{bound:.3f} ns, worst {worst['worst']:.3f} ns from {worst['source']} "
                            f"to {worst['cell']}/{worst['pin']}")
        if "(synchronous)" in scheme:
            problems += check_hold(names, group, bound, timing, lines, number)

    cross_lines, cross_problems = cross_check(report, names, found)
    lines += ["", f"Arrival at the endpoint of nextpnr's critical path of each pair, SDF walk against "
                  f"nextpnr (within {AGREEMENT} ns)",
              f"{'Launch':24} {'Capture':24} {'SDF':>7} {'nextpnr':>7} {'diff':>7}", "-" * 78]
    return lines + cross_lines, problems + cross_problems


def check_hold(names, group, bound, timing, lines, number):
    """A synchronous pair must also hold: the previous capture edge comes one period before the
    capture edge, so the least arrival plus the gap between it and the launch must cover the
    hold time. With timing terms the gap is taken from the time available, less the errors that
    can move the two edges closer. Without them the bound stands for the time available."""
    least = min(group, key=lambda path: path["least"])
    period = names.period(least["capture"][1])
    if timing is None:
        gap = period - bound
    else:
        gap = period - timing["available"] - timing["errors"]
    short = [path for path in group if path["least"] + gap < HOLD_TIME]
    lines.append(f"{'':4} {'':18} {'hold':18} {'':5} {least['least']:7.3f} {HOLD_TIME - gap:7.3f}"
                 f"  {'SHORT' if short else 'ok':4}  least arrival against hold")
    if not short:
        return []
    return [f"line {number}: hold of {len(short)} endpoints is short by "
            f"{HOLD_TIME - gap - least['least']:.3f} ns at {least['cell']}/{least['pin']}"]


def main():
    parser = argparse.ArgumentParser(
        description="Check the routed delay of every clock crossing against its bound.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--crossings", type=Path, required=True)
    parser.add_argument("--lpf", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--record", action="store_true",
                        help="write failures into cdc.txt instead of failing")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        lines, problems = check(args)
    except FlowError as error:
        sys.exit(f"check_cdc: {error}")

    header = [f"Routed arrival at each register input from another clock, worst per line of "
              f"{args.crossings.name}, in ns", "",
              f"{'Line':4} {'Launch':18} {'Capture':18} {'Ends':>5} {'Worst':>7} {'Bound':>7}  Result",
              "-" * 78]
    text = "\n".join(header + lines) + "\n"
    text += f"\nchecked in {time.monotonic() - start:.0f} s\n"
    if problems and args.record:
        text += "FAILED\n" + "".join(f"  {problem}\n" for problem in problems)
    (args.directory / "cdc.txt").write_text(text)
    print(text, end="")
    if problems and not args.record:
        sys.exit("check_cdc: " + "\ncheck_cdc: ".join(problems))


if __name__ == "__main__":
    main()
