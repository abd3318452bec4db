#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clocks import FlowError, load_json  # noqa: E402

TOP = "aq_top"

# Units by the instance name in aq_top, with the number of instances each must have. A cell of
# aq_top itself is glue. A cell below any other instance is unassigned.
UNITS = [("capture", "Sensor capture and binning", r"g_sensor\[\d+\]\.u_capture", 6),
         ("clkmon", "Clock monitor", r"g_sensor\[\d+\]\.u_clkmon", 6),
         ("engine", "Inference engine with its weights", r"u_engine\d+", 3),
         ("head", "Result head", r"u_head\d+", 3),
         ("xfer", "Result crossing", r"u_xfer", 1),
         ("i2c", "Sensor I2C master", r"g_sensor\[\d+\]\.u_i2c", 6),
         ("hram", "HyperRAM controller, pre-roll queues", r"u_hram", 1),
         ("host", "Host QSPI target, registers, wake line", r"u_host", 1),
         ("loader", "Flash weight loader", r"u_loader", 1),
         ("clocks", "Clocks and resets", r"u_clocks", 1)]
GLUE = ("glue", "Glue in aq_top")

# The requirements' estimate of the locate image: row, count, LUTs, RAMs and multipliers each,
# and the units that the row covers. The result crossing and the glue have no row.
ESTIMATE = [("Sensor capture, binning, clock monitor", 6, 1100, 2, 0, ("capture", "clkmon")),
            ("Inference engine with its weights", 3, 9000, 40, 34, ("engine",)),
            ("Result head", 3, 1200, 2, 2, ("head",)),
            ("Sensor I2C master", 6, 350, 0, 0, ("i2c",)),
            ("HyperRAM controller, pre-roll queues", 1, 3600, 8, 0, ("hram",)),
            ("Host QSPI target, registers, wake line", 1, 2400, 4, 0, ("host",)),
            ("Flash weight loader, boot", 1, 1800, 2, 0, ("loader",)),
            ("Clocks, resets, counters", 1, 900, 0, 0, ("clocks",))]

# Rows of the utilization report that the unit sums must equal
REPORT_ROWS = ("LUT4", "CCU2C", "LUT4 + 2 x CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD",
               "MULT18X18D", "EHXPLLL")
MAIN_TYPES = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def lut_equivalents(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)


def is_blackbox(module):
    flag = module.get("attributes", {}).get("blackbox", 0)
    return bool(int(flag, 2) if isinstance(flag, str) else flag)


def top_cells(netlist, part):
    modules = netlist.get("modules", {})
    if TOP not in modules:
        raise FlowError(f"the {part} netlist has no module {TOP}")
    return modules, modules[TOP]["cells"]


def leaf_cells(modules, module_name, path):
    """Yield (instance path, cell type) for every primitive below a module."""
    for name, cell in modules[module_name]["cells"].items():
        child = modules.get(cell["type"])
        if child is not None and not is_blackbox(child):
            yield from leaf_cells(modules, cell["type"], path + (name,))
        else:
            yield path + (name,), cell["type"]


# HIERARCHY
def hierarchy(shell, core):
    """Instance path and type of every cell of the two parts, as the join puts them together.

    The join keeps the shell netlist and puts the core netlist's module in place of each core
    instance, which the shell netlist holds as a black box."""
    shell_modules, shell_top = top_cells(shell, "shell")
    core_modules, core_top = top_cells(core, "core")
    cells = []
    joined = []
    for name, cell in shell_top.items():
        child = shell_modules.get(cell["type"])
        if child is not None and not is_blackbox(child):
            cells += leaf_cells(shell_modules, cell["type"], (name,))
            continue
        core_cell = core_top.get(name, {})
        core_module = core_modules.get(core_cell.get("type"))
        if core_module is not None and not is_blackbox(core_module):
            joined.append(name)
            cells += leaf_cells(core_modules, core_cell["type"], (name,))
        else:
            cells.append(((name,), cell["type"]))
    return {".".join(path): (path, kind) for path, kind in cells}, joined


def unit_of(instance, patterns):
    return next((key for key, pattern in patterns if pattern.fullmatch(instance)), None)


def assign(netlist, parts):
    """Cell counts of the joined netlist by unit, by instance and by sub-block.

    Flattening names a cell by its instance path, which is looked up in the parts. A cell of the
    parts that the join left out (its output unused once the units are joined) is counted apart."""
    module = netlist.get("modules", {}).get(TOP)
    if module is None:
        raise FlowError(f"the joined netlist has no module {TOP}")
    patterns = [(key, re.compile(pattern)) for key, _, pattern, _ in UNITS]
    counter = lambda: collections.defaultdict(collections.Counter)
    found = dict(units=counter(), instances=counter(), blocks=counter(), removed=counter(), owner={},
                 unassigned=collections.Counter(), strays=[])

    # joined cells
    for name, cell in module["cells"].items():
        path, kind = parts.get(name, (None, None))
        if kind != cell["type"]:
            found["strays"].append(name)
            continue
        if len(path) == 1:
            found["units"][GLUE[0]][kind] += 1
            continue
        key = unit_of(path[0], patterns)
        if key is None:
            found["unassigned"][path[0]] += 1
            continue
        found["owner"][path[0]] = key
        found["units"][key][kind] += 1
        found["instances"][path[0]][kind] += 1
        block = re.sub(r"\[\d+\]", "[i]", path[1]) if len(path) > 2 else "(own cells)"
        found["blocks"][key, block][kind] += 1

    # cells that the join removed
    for name in parts.keys() - module["cells"].keys():
        path, kind = parts[name]
        key = unit_of(path[0], patterns) if len(path) > 1 else GLUE[0]
        if key is None:
            found["unassigned"][path[0]] += 1
        else:
            found["removed"][key][kind] += 1
    return found


# CHECKS
def read_report(path):
    if not path.is_file():
        raise FlowError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(\S.*?)\s{2,}(\d+)(\s|$)", line)
        if match and match.group(1) in REPORT_ROWS:
            figures[match.group(1)] = int(match.group(2))
    missing = [row for row in REPORT_ROWS if row not in figures]
    if missing:
        raise FlowError(f"{path} has no row {', '.join(missing)}")
    return figures


def read_stat(path):
    modules = load_json(path).get("modules", {})
    module = modules.get(f"\\{TOP}") or modules.get(TOP)
    if module is None or "num_cells_by_type" not in module:
        raise FlowError(f"{path} has no cell counts of {TOP}")
    return {kind: int(count) for kind, count in module["num_cells_by_type"].items()}


def check(found, joined, stat, report):
    problems = []
    if found["strays"]:
        examples = ", ".join(sorted(found["strays"])[:3])
        problems.append(f"{len(found['strays'])} cells of the joined netlist are not in the shell or core "
                        f"part under their name and type, {examples} among them")
    problems += [f"{count} cells below instance {name} belong to no unit"
                 for name, count in sorted(found["unassigned"].items())]
    if not joined:
        problems.append("the shell part has no core instance that the core part fills")
    for key, label, _, count in UNITS:
        instances = [name for name, unit in found["owner"].items() if unit == key]
        if len(instances) != count:
            problems.append(f"{label}: {len(instances)} instances with cells, expected {count}")

    total = sum(found["units"].values(), collections.Counter())
    for kind in sorted(set(total) | set(stat)):
        if total[kind] != stat.get(kind, 0):
            problems.append(f"{kind}: the units sum to {total[kind]}, stat.json of the joined "
                            f"netlist has {stat.get(kind, 0)}")
    for row, figure in report.items():
        summed = lut_equivalents(total) if row == "LUT4 + 2 x CCU2C" else total[row]
        if summed != figure:
            problems.append(f"{row}: the units sum to {summed}, the utilization report has {figure}")
    return problems, total


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = lambda cells: "  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                                   for i, (c, w) in enumerate(zip(cells, widths))).rstrip()
    return [line(header), line(["-" * w for w in widths])] + [line(row) for row in rows]


def others(cells):
    return ", ".join(f"{count} {kind}" for kind, count in sorted(cells.items())
                     if kind not in MAIN_TYPES and count)


def figures(cells):
    return (cells["LUT4"], cells["CCU2C"], lut_equivalents(cells), cells["TRELLIS_FF"],
            cells["TRELLIS_DPR16X4"], cells["DP16KD"], cells["MULT18X18D"], others(cells))


def estimate_rows(units):
    rows = []
    for label, count, luts, rams, multipliers, keys in ESTIMATE:
        cells = sum((units[key] for key in keys), collections.Counter())
        rows.append(dict(row=label, count=count, units=list(keys),
                         luts=lut_equivalents(cells), luts_estimate=count * luts,
                         ebr=cells["DP16KD"], ebr_estimate=count * rams,
                         mult18=cells["MULT18X18D"], mult18_estimate=count * multipliers))
    covered = {key for *_, keys in ESTIMATE for key in keys}
    for key in [key for key, *_ in UNITS if key not in covered] + [GLUE[0]]:
        cells = units[key]
        rows.append(dict(row=None, count=None, units=[key], luts=lut_equivalents(cells), luts_estimate=0,
                         ebr=cells["DP16KD"], ebr_estimate=0, mult18=cells["MULT18X18D"], mult18_estimate=0))
    return rows


def write_outputs(output, image, synth, found, total, report):
    units, owner = found["units"], found["owner"]
    labels = {key: label for key, label, _, _ in UNITS}
    labels[GLUE[0]] = GLUE[1]
    counts = collections.Counter(owner.values())
    header = ("LUT4", "CCU2C", "LUT4 eq", "FF", "DPR16X4", "EBR", "MULT18", "Other cells")

    lines = [f"Unit resources of {TOP}, {image} image, joined netlist of {synth}",
             "LUT4 eq is LUT4 plus two per CCU2C. DPR16X4 is LUT RAM, outside LUT4 eq.", "", "UNITS"]
    rows = [(labels[key], counts.get(key, "")) + figures(units[key]) for key in labels]
    rows.append(("Total", "") + figures(total))
    reported = ("LUT4", "CCU2C", "LUT4 + 2 x CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")
    rows.append(("Utilization report", "") + tuple(report[row] for row in reported) + ("",))
    lines += table(("Unit", "Count") + header, rows)

    estimates = estimate_rows(units)
    lines += ["", "AGAINST THE ESTIMATE OF THE LOCATE IMAGE"]
    rows = []
    for entry in estimates:
        label = entry["row"] or f"{labels[entry['units'][0]]} (no row)"
        rows.append((label, entry["count"] or "", " + ".join(entry["units"]),
                     entry["luts"], entry["luts_estimate"], entry["luts"] - entry["luts_estimate"],
                     entry["ebr"], entry["ebr_estimate"], entry["mult18"], entry["mult18_estimate"]))
    sums = [sum(entry[field] for entry in estimates) for field in
            ("luts", "luts_estimate", "ebr", "ebr_estimate", "mult18", "mult18_estimate")]
    rows.append(("Total", "", "", sums[0], sums[1], sums[0] - sums[1], *sums[2:]))
    lines += table(("Estimate row", "Count", "Units", "LUT4 eq", "Estimate", "Difference", "EBR",
                    "Estimate", "MULT18", "Estimate"), rows)

    lines += ["", "REMOVED IN THE JOIN",
              "Cells of the shell and core parts whose outputs the joined design leaves unused."]
    lines += table(("Unit",) + header, [(labels[key],) + figures(found["removed"][key])
                                         for key in labels if found["removed"][key]])

    lines += ["", "INSTANCES"]
    lines += table(("Instance", "Unit") + header, [(name, owner[name]) + figures(found["instances"][name])
                                                   for name in sorted(found["instances"])])
    lines += ["", "SUB-BLOCKS, SUMMED OVER THE INSTANCES OF A UNIT"]
    lines += table(("Unit", "Sub-block") + header, [(key, block) + figures(found["blocks"][key, block])
                                                    for key, block in sorted(found["blocks"])])

    output.mkdir(parents=True, exist_ok=True)
    (output / "units.txt").write_text("\n".join(lines) + "\n")
    cells = lambda counter: {kind: count for kind, count in sorted(counter.items()) if count}
    summary = dict(image=image, synthesis=str(synth), lut4_equivalent="LUT4 + 2 x CCU2C",
                   units={key: dict(label=labels[key],
                                    instances=sorted(name for name, unit in owner.items() if unit == key),
                                    cells=cells(units[key]), lut4_equivalent=lut_equivalents(units[key]),
                                    removed_in_join=cells(found["removed"][key]))
                          for key in labels},
                   instances={name: dict(unit=owner[name], cells=cells(found["instances"][name]))
                              for name in sorted(found["instances"])},
                   blocks=[dict(unit=key, block=block, cells=cells(found["blocks"][key, block]))
                           for key, block in sorted(found["blocks"])],
                   estimate=estimates, total=dict(cells=cells(total), lut4_equivalent=lut_equivalents(total)),
                   utilization_report=report)
    (output / "units.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines[:lines.index("INSTANCES") - 1]))


def main():
    parser = argparse.ArgumentParser(
        description="Per-unit cell counts of the joined netlist, checked against the utilization report.")
    parser.add_argument("synth", type=Path, help="synthesis folder: shell.json, core.json, the joined "
                                                 f"{TOP}.json, stat.json and utilization.txt")
    parser.add_argument("--image", choices=("classify", "locate"), required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    for name in ("units.txt", "units.json"):
        (args.output / name).unlink(missing_ok=True)
    try:
        parts, joined = hierarchy(load_json(args.synth / "shell.json"), load_json(args.synth / "core.json"))
        found = assign(load_json(args.synth / f"{TOP}.json"), parts)
        report = read_report(args.synth / "utilization.txt")
        problems, total = check(found, joined, read_stat(args.synth / "stat.json"), report)
    except (FlowError, KeyError) as error:
        sys.exit(f"unit_table: {args.synth}: {error}")
    if problems:
        sys.exit("unit_table: " + "\nunit_table: ".join(problems))
    write_outputs(args.output, args.image, args.synth, found, total, report)


if __name__ == "__main__":
    main()
