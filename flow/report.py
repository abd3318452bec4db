#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clocks import ClockNames, FlowError, display_name, load_json, parse_event, read_lpf  # noqa: E402

TOP = "aq_top"
PLAN = {"LUT": 48000, "EBR": 170, "MULT18": 114, "GLOBALS": 12}
GLOBAL_LIMIT = 16
TIMING_DB = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
PLL_ONLY_CLOCKS = {"clk_ref"}

# nextpnr 0.11.1 adds no clock network delay at launch or capture and routes the primary clock
# network with zero delay to every sink, so hold is judged against this skew instead.
CLOCK_SKEW = 0.30        # ns between any two sinks of one primary clock, assumed

# nextpnr cell type to the cell family of the Trellis timing database
HOLD_FAMILY = {"TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SDPRAME", "TRELLIS_RAMW": "SDPRAME",
               "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D", "IOLOGIC": "IOLOGIC",
               "SIOLOGIC": "IOLOGIC"}


def write(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = lambda cells: "  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                                   for i, (c, w) in enumerate(zip(cells, widths)))
    return [line(header), line(["-" * w for w in widths])] + [line(row) for row in rows]


def log_text(path):
    path = Path(path)
    if not path.is_file():
        raise FlowError(f"{path} is missing")
    return path.read_text(errors="replace")


def check_clock_log(log, lpf_clocks):
    """Every FREQUENCY of the LPF must have been applied by nextpnr."""
    problems = []
    for line in log.splitlines():
        if "ignoring clock constraint" in line or "ignoring unsupported LPF command" in line:
            problems.append(line.strip())
    applied = set(re.findall(r"constraining clock net '([^']+)'", log))
    for target, _ in lpf_clocks:
        if target not in applied:
            problems.append(f"FREQUENCY of {target} was not applied")
    return problems


def netlist_ports(module):
    names = []
    for name, port in module["ports"].items():
        width, offset = len(port["bits"]), port.get("offset", 0)
        names += [name] if width == 1 else [f"{name}[{offset + bit}]" for bit in range(width)]
    return names


# SYNTHESIS
def synth(directory, lpf):
    stat = load_json(directory / "stat.json")
    modules = stat.get("modules", {})
    module = modules.get(f"\\{TOP}") or modules.get(TOP)
    if module is None:
        raise FlowError(f"stat.json has no module {TOP}")
    cells = module.get("num_cells_by_type")
    if cells is None:
        raise FlowError("stat.json has no cell counts")

    netlist = load_json(directory / f"{TOP}.json")
    ports = set(netlist_ports(netlist["modules"][TOP]))
    located, _ = read_lpf(lpf)
    problems = [f"port {p} has no LOCATE in {lpf}" for p in sorted(ports - set(located))]
    problems += [f"LOCATE of {p} names no port" for p in sorted(set(located) - ports)]

    count = lambda kind: int(cells.get(kind, 0))
    luts = count("LUT4") + 2 * count("CCU2C")
    rows = [("LUT4", count("LUT4"), ""), ("CCU2C", count("CCU2C"), ""),
            ("LUT4 + 2 x CCU2C", luts, PLAN["LUT"]),
            ("TRELLIS_DPR16X4", count("TRELLIS_DPR16X4"), ""),
            ("TRELLIS_FF", count("TRELLIS_FF"), ""),
            ("DP16KD", count("DP16KD"), PLAN["EBR"]),
            ("MULT18X18D", count("MULT18X18D"), PLAN["MULT18"]),
            ("EHXPLLL", count("EHXPLLL"), 2)]
    lines = [f"Synthesis of {TOP}", ""] + table(("Cell", "Count", "Plan"), rows)
    lines += ["", f"{len(ports)} ports, each with a LOCATE in {lpf}." if not problems else ""]
    write(directory / "utilization.txt", lines)
    return problems


# PACKING
def pack(directory, lpf):
    log = log_text(directory / "nextpnr.log")
    located, lpf_clocks = read_lpf(lpf)
    problems = check_clock_log(log, lpf_clocks)

    # A port whose pad is an instantiated buffer is reported under that buffer's name.
    owner = {cell: port for port, cell in
             re.findall(r"(\S+) feeds TRELLIS_IO (\S+), removing \$nextpnr_iobuf", log)}
    placed = {}
    for cell, bel in re.findall(r"pin '([^']+)' constrained to Bel '([^']+)'", log):
        placed[owner.get(cell, re.sub(r"\$tr_io$", "", cell))] = bel
    balls = ball_sites()
    for port, ball in located.items():
        if port not in placed:
            problems.append(f"port {port} was not placed on a pin")
        elif placed[port] != balls.get(ball):
            problems.append(f"port {port} is on {placed[port]}, not on ball {ball}")
    lines = [f"Packing of {TOP}: {len(placed)} ports on the balls of the LPF, "
             f"{len(lpf_clocks)} clock constraints applied."]
    write(directory / "pack.txt", lines)
    return problems


def ball_sites():
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
    import pinplan
    return {ball: f"X{pin['col']}/Y{pin['row']}/PIO{pin['pio']}"
            for ball, pin in pinplan.load_pins().items()}


# PLACE AND ROUTE
def cell_location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def inside(region, kind, x, y):
    if kind == "slice":
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in region["slices"])
    if kind == "ebr":
        return any(y == row and x0 <= x <= x1 for row, x0, x1 in region.get("ebr", []))
    return y in region.get("dsp", [])


KIND = {"TRELLIS_COMB": "slice", "TRELLIS_FF": "slice", "TRELLIS_RAMW": "slice",
        "DP16KD": "ebr", "MULT18X18D": "dsp", "ALU54B": "dsp"}


def unit_region(units, name):
    for prefix, region in units:
        if name.startswith(prefix):
            return region
    return None


def cell_region(regions, name):
    """The region that regions.py gave a cell, with a LUT moved to its flip-flop's region first."""
    return (regions.get("moved", {}).get(name) or unit_region(regions["units"], name)
            or regions["inferred"].get(name))


def hold_times():
    """Largest hold time of each cell family, and of each pin of a family over its modes."""
    database = load_json(TIMING_DB)
    worst = collections.defaultdict(int)
    pins = collections.defaultdict(int)
    for key, entries in database.items():
        family = key.split(":")[0]
        for entry in entries:
            if entry.get("type") == "SetupHold":
                worst[family] = max(worst[family], max(entry["hold"]))
                names = entry["pin"] if isinstance(entry["pin"], list) else [entry["pin"]]
                for pin in names:
                    pins[family, pin] = max(pins[family, pin], max(entry["hold"]))
    if not worst:
        raise FlowError(f"{TIMING_DB} has no hold times")
    return ({family: ps / 1000.0 for family, ps in worst.items()},
            {key: ps / 1000.0 for key, ps in pins.items()})


def hold_margins(report, cells, names):
    """Least min arrival less the endpoint pin's hold time and the clock skew, per clock."""
    holds, pin_holds = hold_times()
    fallback = max(holds.values())
    margins = {}
    for net in report["detailed_net_timings"]:
        if net["event"] == "<async>":
            continue
        launch = names.resolve(net["event"].partition(" ")[2])
        if launch is None:
            raise FlowError(f"clock net of {net['event']} matches no FREQUENCY constraint")
        for endpoint in net["endpoints"]:
            # A path between the two edges of one clock is checked too, without the half
            # period that it gains for hold.
            if endpoint["event"].partition(" ")[2] != net["event"].partition(" ")[2]:
                continue
            kind = cells.get(endpoint["cell"], {}).get("type", "")
            family = HOLD_FAMILY.get(kind, "")
            hold = pin_holds.get((family, endpoint["port"]), holds.get(family, fallback))
            margin = endpoint["delay"][0] - hold - CLOCK_SKEW
            if launch not in margins or margin < margins[launch][0]:
                margins[launch] = (margin, endpoint["cell"], endpoint["port"])
    return margins


def pnr(directory, lpf, netlist_path, image, seed, other):
    report = load_json(directory / "report.json")
    for section in ("utilization", "fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise FlowError(f"report.json has no {section} section")
    log = log_text(directory / "nextpnr.log")
    routed = load_json(directory / "routed.json")
    cells = next(iter(routed["modules"].values()))["cells"]
    regions = load_json(directory / "regions.json")
    _, lpf_clocks = read_lpf(lpf)
    names = ClockNames(lpf_clocks, load_json(netlist_path))
    problems = check_clock_log(log, lpf_clocks)
    exit_code = log_text(directory / "nextpnr.rc").strip()
    if exit_code != "0":
        problems.append(f"nextpnr exited with {exit_code}")
    lines = [f"Place and route of {TOP}, {image} image, seed {seed}, nextpnr exit code {exit_code}", ""]

    # utilization
    used = lambda bel: report["utilization"].get(bel, {}).get("used", 0)
    available = lambda bel: report["utilization"].get(bel, {}).get("available", 0)
    rows = [("LUT (TRELLIS_COMB)", used("TRELLIS_COMB"), available("TRELLIS_COMB"), PLAN["LUT"]),
            ("FF (TRELLIS_FF)", used("TRELLIS_FF"), available("TRELLIS_FF"), ""),
            ("EBR (DP16KD)", used("DP16KD"), available("DP16KD"), PLAN["EBR"]),
            ("MULT18 (MULT18X18D)", used("MULT18X18D"), available("MULT18X18D"), PLAN["MULT18"]),
            ("PLL (EHXPLLL)", used("EHXPLLL"), available("EHXPLLL"), 2)]
    lines += ["UTILIZATION"] + table(("Resource", "Used", "Available", "Plan"), rows) + [""]

    # setup
    fmax = {}
    for raw, entry in report["fmax"].items():
        display = names.resolve(raw)
        if display is None:
            problems.append(f"clock {raw} of the report matches no FREQUENCY constraint")
            continue
        fmax[display] = entry
    # A clock that only captures from another one (clk_hram_90 takes the CK enable from
    # clk_hram) has no Fmax of its own, and check_cdc.py bounds its crossing.
    captured = {parse_event(entry["to"], names)[1] for entry in report["critical_paths"]}
    rows, crossing_only = [], []
    for target, mhz in lpf_clocks:
        display = display_name(target)
        if display not in fmax:
            if display in captured:
                crossing_only.append(display)
            elif display not in PLL_ONLY_CLOCKS:
                problems.append(f"clock {display} has no Fmax in the report")
            continue
        achieved = fmax[display]["achieved"]
        slack = 1000.0 / mhz - 1000.0 / achieved
        rows.append((display, f"{mhz:.2f}", f"{achieved:.2f}", f"{slack:.3f}",
                     "met" if slack >= 0 else "FAILED"))
        if slack < 0:
            problems.append(f"clock {display} misses its target, Fmax {achieved:.2f} MHz")
    lines += ["SETUP"] + table(("Clock", "Target MHz", "Fmax MHz", "Slack ns", "Result"), rows)
    lines += [f"{', '.join(sorted(PLL_ONLY_CLOCKS))} only feeds PLLs and has no register path."]
    lines += [f"{clock} has no path of its own, only the crossing into it." for clock in crossing_only]
    lines += [""]

    # hold
    margins = hold_margins(report, cells, names)
    rows = [(clock, f"{margin:.3f}", f"{cell}.{port}")
            for clock, (margin, cell, port) in sorted(margins.items())]
    for clock in fmax:
        if clock not in margins:
            problems.append(f"no hold figure for clock {clock}")
    problems += [f"hold margin of {clock} is negative" for clock, (m, _, _) in margins.items() if m < 0]
    lines += ["HOLD",
              "nextpnr prints no hold check, so hold is judged here on every endpoint of the "
              "detailed net timing report.",
              "Margin is the least min arrival less the hold time of the endpoint pin (speed 8, the "
              "largest over the pin's modes, or over its cell family where the database has no "
              f"entry for the pin) less {CLOCK_SKEW:.2f} ns of clock skew (assumed)."]
    lines += table(("Clock", "Margin ns", "Endpoint"), rows) + [""]

    # global clocks
    buffers = [cell for cell in cells.values() if cell["type"] == "DCCA"]
    inserted = [name for name, cell in cells.items()
                if cell["type"] == "DCCA" and name.startswith("$gbuf$")]
    module = next(iter(routed["modules"].values()))
    net_of_bit = {info["bits"][0]: name for name, info in module["netnames"].items() if info["bits"]}
    driven = []
    for cell in buffers:
        source = net_of_bit.get(cell["connections"]["CLKI"][0], "?")
        driven.append(names.resolve(source) or source)
    lines += ["GLOBAL CLOCKS",
              f"{len(buffers)} of {GLOBAL_LIMIT} primary clocks used (plan {PLAN['GLOBALS']}), "
              f"{len(inserted)} buffers inserted by nextpnr and "
              f"{len(buffers) - len(inserted)} instantiated in the RTL."]
    lines += ["  " + ", ".join(sorted(driven)), ""]
    if not buffers:
        problems.append("the routed netlist has no global buffer")
    if len(buffers) > GLOBAL_LIMIT:
        problems.append(f"{len(buffers)} global clocks exceed {GLOBAL_LIMIT}")

    # regions
    spec = regions["regions"]
    placed = collections.defaultdict(collections.Counter)
    outside = collections.Counter()
    loose = 0
    for name, cell in cells.items():
        kind = KIND.get(cell["type"])
        location = cell_location(cell)
        if kind is None or location is None:
            continue
        region = cell_region(regions, name)
        if region is None:
            loose += 1
            continue
        placed[region][cell["type"]] += 1
        if not inside(spec[region], kind, *location):
            outside[region] += 1
    rows = []
    for region in spec:
        bels = regions["bels"][region]
        lut_sites = bels.get("TRELLIS_COMB", 0)
        luts = placed[region]["TRELLIS_COMB"]
        rows.append((region, lut_sites, luts, f"{100.0 * luts / max(lut_sites, 1):.0f}%",
                     placed[region]["TRELLIS_FF"],
                     f"{placed[region]['DP16KD']}/{bels.get('DP16KD', 0)}",
                     f"{placed[region]['MULT18X18D']}/{bels.get('MULT18X18D', 0)}",
                     outside[region]))
    problems += [f"{n} cells of region {r} are placed outside it" for r, n in outside.items() if n]
    lines += ["REGIONS"] + table(("Region", "LUT sites", "LUTs", "Use", "FFs", "EBR", "MULT18",
                                  "Outside"), rows)
    lines += [f"{len(regions['inferred'])} cells renamed by the packer took their region from "
              f"their neighbours, {len(regions.get('moved', {}))} cells were placed away from their "
              f"unit's region by a rule of regions.py, and {loose} placeable cells belong to no region.",
              f"Region table against the other image: {compare_regions(directory, other)}", ""]

    bitstream = directory / f"{TOP}.bit"
    lines += ["BITSTREAM", f"{bitstream.name}, {bitstream.stat().st_size // 1024} KB, packed by ecppack."
              if bitstream.is_file() else "No bitstream was packed.", ""]

    # placement picture
    picture = directory / "placement.png"
    width, height = draw_placement(picture, cells, spec, regions)
    lines += ["PLACEMENT", f"{picture.name}, {width}x{height} pixels, "
              f"{picture.stat().st_size // 1024} KB, drawn from routed.json by flow/report.py."]
    if picture.stat().st_size > 200 * 1024:
        problems.append("placement.png exceeds 200 KB")

    write(directory / "summary.txt", lines)
    return problems


def compare_regions(directory, other):
    """The region table must not differ between the two images."""
    here = load_json(directory / "regions.json")
    if other is None or not (other / "regions.json").is_file():
        return "not checked, the other image has no run here"
    there = load_json(other / "regions.json")
    if (here["regions"], here["units"]) != (there["regions"], there["units"]):
        raise FlowError(f"region table differs from {other / 'regions.json'}")
    return f"identical to {other / 'regions.json'}"


# PLACEMENT PICTURE
SCALE = 5
COLOURS = {"engine0": (230, 85, 60), "engine1": (240, 150, 40), "engine2": (200, 60, 140),
           "side_l0": (60, 140, 230), "side_l1": (80, 170, 240), "side_l2": (100, 200, 250),
           "side_r0": (50, 170, 110), "side_r1": (80, 200, 130), "side_r2": (110, 225, 150),
           "top_left": (170, 120, 230), "top_right": (230, 210, 70), "bottom_left": (150, 150, 150),
           "hram_memory": (200, 160, 250), "host_memory": (250, 235, 140),
           None: (255, 255, 255)}


def region_colour(region):
    """Reserved blocks take their region's colour."""
    return COLOURS.get(region, COLOURS.get(str(region).removesuffix("_reserved"), COLOURS[None]))


def draw_placement(path, cells, spec, regions):
    columns, rows = 127, 96
    image = [[(24, 24, 28)] * (columns * SCALE) for _ in range(rows * SCALE)]

    def fill(x, y, colour, inset=0):
        for dy in range(inset, SCALE - inset):
            row = image[y * SCALE + dy]
            for dx in range(inset, SCALE - inset):
                row[x * SCALE + dx] = colour

    # region outlines as dim tiles
    for name, region in spec.items():
        dim = tuple(c // 4 for c in region_colour(name))
        for x0, y0, x1, y1 in region["slices"]:
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    fill(x, y, dim)
        for row, x0, x1 in region.get("ebr", []):
            for x in range(x0, x1 + 1):
                fill(x, row, dim)
        for row in region.get("dsp", []):
            for x in range(columns):
                fill(x, row, dim)

    # placed cells, one mark per used tile
    marks = {}
    for name, cell in cells.items():
        location = cell_location(cell)
        if location is None or cell["type"] not in KIND:
            continue
        region = cell_region(regions, name)
        marks[location] = region_colour(region)
    for (x, y), shade in marks.items():
        fill(x, y, shade, inset=1)

    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in image)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    width, height = columns * SCALE, rows * SCALE
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(png)
    return width, height


# OUT OF CONTEXT
def ooc(directory):
    report = load_json(directory / "report.json")
    if "fmax" not in report:
        raise FlowError("report.json has no fmax section")
    log = log_text(directory / "nextpnr.log")
    problems = [line.strip() for line in log.splitlines() if "ignoring clock constraint" in line]
    if "fmax" in report and not report["fmax"]:
        problems.append("the report has no clock")
    rows = []
    for clock, entry in sorted(report["fmax"].items()):
        met = entry["achieved"] >= entry["constraint"]
        rows.append((clock, f"{entry['constraint']:.2f}", f"{entry['achieved']:.2f}",
                     "met" if met else "below target"))
    lines = [f"Out-of-context timing of {directory.name}, nextpnr exit code "
             f"{log_text(directory / 'nextpnr.rc').strip()}", ""]
    lines += table(("Clock", "Target MHz", "Fmax MHz", "Result"), rows)
    write(directory / "fmax.txt", lines)
    return problems


# SEEDS
def seeds(directories):
    rows, passed = [], []
    for directory in directories:
        summary = directory / "summary.txt"
        if not summary.is_file():
            rows.append((directory.name, "no summary"))
            passed.append(False)
            continue
        cdc = directory / "cdc.txt"
        ok = "FAILED" not in summary.read_text() and cdc.is_file() and "FAILED" not in cdc.read_text()
        passed.append(ok)
        rows.append((directory.name, "met" if ok else "failed"))
    lines = ["Place and route over seeds", ""] + table(("Run", "Timing"), rows)
    committed, others = passed[0], passed[1:]
    lines += ["", f"Committed seed {'meets' if committed else 'misses'} timing, "
              f"{sum(others)} of {len(others)} other seeds meet it."]
    write(directories[0].parent / "summary.txt", lines)
    return [] if committed and any(others) else ["the seed rule is not met"]


# SLACK TABLE
def summary_section(text, title):
    """Rows of one table of a run summary, from its title to the first empty line."""
    lines = text.splitlines()
    if title not in lines:
        raise FlowError(f"summary has no {title} section")
    start = lines.index(title) + 1
    rows = []
    for line in lines[start:]:
        if not line.strip():
            break
        rows.append(line.split())
    if len(rows) < 3 or not set(rows[1][0]) <= {"-"}:
        raise FlowError(f"the {title} section of the summary is not a table")
    return rows[0], rows[2:]


def slack(directories, output):
    """Least setup slack and hold margin of every clock over the runs of both images."""
    runs, setup, hold, problems = [], {}, {}, []
    for directory in directories:
        summary = directory / "summary.txt"
        text = log_text(summary)
        header = text.splitlines()[0]
        found = re.search(r"(\w+) image, seed (\d+)", header)
        if not found:
            raise FlowError(f"{summary}: no image and seed in its first line")
        kind = "strict" if directory.name == "pnr" else "seeds"
        run = f"{found[1]} {found[2]} {kind}"
        runs.append(run)
        _, rows = summary_section(text, "SETUP")
        for row in rows:
            if len(row) != 5:
                raise FlowError(f"{summary}: unparsed SETUP row {' '.join(row)}")
            setup.setdefault(row[0], {})[run] = float(row[3])
        hold_lines = text.splitlines()
        start = hold_lines.index("HOLD") if "HOLD" in hold_lines else -1
        if start < 0:
            raise FlowError(f"{summary}: no HOLD section")
        table_start = next((i for i in range(start, len(hold_lines))
                            if hold_lines[i].startswith("Clock ")), None)
        if table_start is None:
            raise FlowError(f"{summary}: the HOLD section has no table")
        for line in hold_lines[table_start + 2:]:
            if not line.strip():
                break
            cells = line.split()
            if len(cells) != 3:
                raise FlowError(f"{summary}: unparsed HOLD row {line}")
            hold.setdefault(cells[0], {})[run] = float(cells[1])
        if "FAILED" in text:
            problems.append(f"{run} failed")
    lines = ["Least setup slack and hold margin, ns, per clock and run", ""]
    for title, figures in (("SETUP SLACK", setup), ("HOLD MARGIN", hold)):
        rows = [[clock] + [f"{figures[clock][run]:.3f}" if run in figures[clock] else "-" for run in runs]
                for clock in sorted(figures)]
        lines += [title] + table(["Clock"] + runs, rows) + [""]
        problems += [f"{clock} {run}: {value:.3f} ns" for clock in figures
                     for run, value in figures[clock].items() if value < 0]
    lines += ["RESULT", "met" if not problems else "FAILED"] + [f"  {p}" for p in problems]
    output.parent.mkdir(parents=True, exist_ok=True)
    write(output, lines)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Summarize a run of the flow.")
    parser.add_argument("stage", choices=("synth", "pack", "pnr", "ooc", "seeds", "slack"))
    parser.add_argument("directories", nargs="+", type=Path)
    parser.add_argument("--lpf", type=Path, default=Path("constraints/aq_top.lpf"))
    parser.add_argument("--netlist", type=Path, default=Path("build/synth/aq_top.json"))
    parser.add_argument("--image", default="classify")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--other", type=Path, help="the same run of the other image")
    parser.add_argument("--output", type=Path, default=Path("build/checks/slack.txt"))
    parser.add_argument("--record", action="store_true",
                        help="write a failed result into the summary instead of failing")
    args = parser.parse_args()

    directory = args.directories[0]
    try:
        if args.stage == "synth":
            problems = synth(directory, args.lpf)
        elif args.stage == "pack":
            problems = pack(directory, args.lpf)
        elif args.stage == "pnr":
            problems = pnr(directory, args.lpf, args.netlist, args.image, args.seed, args.other)
        elif args.stage == "ooc":
            problems = ooc(directory)
        elif args.stage == "slack":
            problems = slack(args.directories, args.output)
        else:
            problems = seeds(args.directories)
    except (FlowError, KeyError) as error:
        sys.exit(f"report: {args.stage} {directory}: {error}")
    if problems and args.record and args.stage == "pnr":
        with open(directory / "summary.txt", "a") as summary:
            summary.write("RESULT\nFAILED\n" + "".join(f"  {p}\n" for p in problems))
        print(f"report: {directory} failed, recorded in its summary")
    elif problems:
        sys.exit("report: " + "\nreport: ".join(problems))


if __name__ == "__main__":
    main()
