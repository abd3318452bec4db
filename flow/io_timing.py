#!/usr/bin/env python3
"""Routed I/O delays of the external interfaces, read from nextpnr's SDF of a routed design."""

import argparse
import json
import pathlib
import re
import statistics
import sys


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


# NETLIST
def read_pads(path):
    """Each top-level port with the cells and ports on its pad's O, I and T nets."""
    design = json.loads(pathlib.Path(path).read_text())
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise FlowError(f"{path}: expected one top module, found {len(tops)}")
    module = modules[tops[0]]
    port_of_bit = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    drivers = {}
    sinks = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(port) == "output":
                    drivers[bit] = (cell_name, port)
                else:
                    sinks.setdefault(bit, []).append((cell_name, port))
    pads = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad_bits = cell["connections"].get("B", [])
        if len(pad_bits) != 1 or pad_bits[0] not in port_of_bit:
            raise FlowError(f"pad cell {cell_name} has no top-level port")
        connections = cell["connections"]
        pads[port_of_bit[pad_bits[0]]] = {
            "cell": cell_name,
            "direction": cell["parameters"].get("DIR", "?"),
            "bel": cell.get("attributes", {}).get("NEXTPNR_BEL", "?"),
            "in_sinks": [s for bit in connections.get("O", []) for s in sinks.get(bit, [])
                         if s[0] != cell_name],
            "out_driver": next((drivers[bit] for bit in connections.get("IOLDO", []) + connections.get("I", [])
                                if bit in drivers), None),
            "enable_driver": next((drivers[bit] for bit in connections.get("T", []) if bit in drivers),
                                  None),
            "types": {name: module["cells"][name]["type"] for name in module["cells"]},
        }
    if not pads:
        raise FlowError(f"{path}: no TRELLIS_IO cells")
    return pads


# FIGURES
def wire(wires, source, sink):
    key = (source, sink)
    if key not in wires:
        raise FlowError(f"no SDF interconnect from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
    return wires[key]


def input_delays(port, pad, wires, paths):
    """Pad to each first sink: a global buffer (clock pins) or an I/O or fabric register."""
    rows = []
    for sink in pad["in_sinks"]:
        kind = pad["types"].get(sink[0], "?")
        delay = wire(wires, (pad["cell"], "O"), sink)
        if kind == "DCCA":
            buffer = paths.get((sink[0], "CLKI", "CLKO"), (0.0, 0.0))
            fanout = [value for (source, _), value in wires.items() if source == (sink[0], "CLKO")]
            if not fanout:
                raise FlowError(f"{port}: global buffer {sink[0]} drives nothing in the SDF")
            low = delay[0] + buffer[0] + min(value[0] for value in fanout)
            high = delay[1] + buffer[1] + max(value[1] for value in fanout)
            rows.append((port, "clock insertion", low, high, f"{len(fanout)} sinks"))
        else:
            rows.append((port, f"pad to {kind}.{sink[1]}", delay[0], delay[1], sink[0]))
    return rows


def output_delays(port, pad, wires, paths):
    driver = pad["out_driver"]
    if driver is None:
        return []
    kind = pad["types"].get(driver[0], "?")
    pad_port = "IOLDO" if driver[1] == "IOLDO" else "I"
    delay = wire(wires, driver, (pad["cell"], pad_port))
    clock_to_out = [value for (instance, _, out), value in paths.items()
                    if instance == driver[0] and out == driver[1]]
    low = delay[0] + (min(v[0] for v in clock_to_out) if clock_to_out else 0.0)
    high = delay[1] + (max(v[1] for v in clock_to_out) if clock_to_out else 0.0)
    rows = [(port, f"{kind}.{driver[1]} to pad", low, high, driver[0])]
    enable = pad["enable_driver"]
    if enable is not None and pad["types"].get(enable[0]) not in (None, "VCC", "GND"):
        delay = wire(wires, enable, (pad["cell"], "T"))
        rows.append((port, f"{pad['types'][enable[0]]}.{enable[1]} to enable", delay[0], delay[1],
                     enable[0]))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="routed.json of the same run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        wires, paths, _ = read_sdf(arguments.sdf)
        pads = read_pads(arguments.netlist)
        rows = []
        for port in sorted(pads):
            pad = pads[port]
            rows += input_delays(port, pad, wires, paths)
            rows += output_delays(port, pad, wires, paths)
    except (FlowError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL io_timing: {error}")
        return 1

    lines = ["Routed I/O delays in ns (nextpnr's delay model), min and max over the pins of a group.", ""]
    for name, pattern in INTERFACES:
        chosen = [row for row in rows if pattern.match(row[0])]
        if not chosen:
            print(f"FAIL io_timing: no pin of the {name} interface")
            return 1
        for kind in sorted({row[1] for row in chosen}):
            group = [row for row in chosen if row[1] == kind]
            low = min(row[2] for row in group)
            high = max(row[3] for row in group)
            lines.append(f"{name:16} {kind:32} {len(group):3} pins  {low:6.3f} to {high:6.3f}"
                         f"  skew {high - low:6.3f}")
    capture_lines, failed = check_capture(wires)
    lines += [""] + capture_lines + [""]
    lines += [f"{port:22} {kind:32} {low:6.3f} {high:6.3f}  {where}"
              for port, kind, low, high, where in rows]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if " pins " in line or line.startswith(("pin ", "HyperRAM capture"))))
    for problem in failed:
        print(f"FAIL io_timing: {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
