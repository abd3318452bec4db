#!/usr/bin/env python3
import argparse
import contextlib
import fnmatch
import importlib.util
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clocks import FlowError, load_json  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "constraints" / "regions.py"

# EXCEPTIONS
# Nets that may cross a region boundary without a register on both sides, each with the
# loads it may reach there and its reason. A pattern is matched against every name of the
# net, with and without its bit index, and against the name of the cell that drives it. A
# net of "reset" loads may only reach set/reset pins, directly or through LUTs that drive
# nothing else. Clock nets need no entry, because PLLs, clock pins and clock buffers belong
# to no region.
QUASI_STATIC = ("held while cfg_valid is high (specification, Clock crossings), so it changes "
                "only while a load has cleared cfg_valid")
EXCEPTIONS = [
    ("u_clocks.u_*_reset.rst_n*", "reset",
     "domain reset from its own two-flop synchronizer in u_clocks, used only to set and "
     "reset flip-flops"),
    ("u_clocks.soft_reset_hram*", "reset",
     "the host's clk_hram reset gated with the base reset, asserted asynchronously into the "
     "clk_hram reset synchronizer, which sits with the HyperRAM unit and releases it on clk_hram"),
    ("pclk_reset*", "any",
     "PCLK reset, asserted asynchronously and released through the two PCLK flops of the "
     "capture unit and of the pre-roll queue"),
    ("*u_clkmon*.pclk_reset*", "any",
     "the clock monitor's part of pclk_reset, which the capture unit and the pre-roll queue "
     "release through their own synchronizers"),
    ("host_reset", "any",
     "the host's reset of each sensor, which reaches the captures only through pclk_reset"),
    ("u_host.u_qspi.pad_q*", "any",
     "QSPI input register in its block beside the pads, read by the host unit's SCLK logic, "
     "which has a whole SCLK period"),
    ("u_host.u_qspi.held_tail*", "any",
     "a write's last nibble, held in the QSPI pad block behind the request toggle and read "
     "on clk_ctrl like the rest of the held request"),
    ("u_host.u_qspi.tail_take*", "any",
     "enable of the held last nibble, from the host unit's SCLK logic with a whole SCLK period"),
    ("u_loader.cfg_width*", "any", QUASI_STATIC),
    ("u_loader.cfg_height*", "any", QUASI_STATIC),
    ("u_loader.head_kind*", "any", QUASI_STATIC),
    ("$PACKER_GND_NET", "any", "constant, driven by one cell that nextpnr places in one region"),
    ("$PACKER_VCC_NET", "any", "constant, driven by one cell that nextpnr places in one region"),
]

# PORT ROLES
# "register" is an input sampled on a clock edge, or an output that leaves a register.
# "logic" is a combinational pin, "async" an asynchronous set or reset, "clock" a clock pin.
NO_REGION = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "IDDRX1F", "ODDRX1F", "DELAYF", "DCCA",
             "EHXPLLL", "USRMCLK"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLKI", "CLK0", "CLK1", "CLK2", "CLK3"}


def param(cell, key, default=""):
    return str(cell.get("parameters", {}).get(key, default)).strip()


def dsp_register(cell, group):
    return param(cell, f"REG_{group}_CLK", "NONE") != "NONE"


def ff_role(cell, port):
    if port == "CLK":
        return "clock"
    if port == "LSR":
        return "async" if param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC" else "register"
    if port in ("DI", "M", "CE", "Q"):
        return "register"
    return None


def ebr_role(cell, port):
    # Address, data, write enable, chip select and clock enable are sampled on the port clock
    # in every mode. The read data also leave on that clock edge with no fabric logic between,
    # so DO starts a registered path even without the output register. OCE matters only with
    # the output register, and RST is sampled only in the synchronous reset mode.
    if port in ("CLKA", "CLKB"):
        return "clock"
    if re.fullmatch(r"(AD|DI|DO|CS)[AB]\d+|(CE|WE)[AB]", port):
        return "register"
    if port in ("OCEA", "OCEB"):
        return "register" if param(cell, f"REGMODE_{port[-1]}", "NOREG") == "OUTREG" else "logic"
    if port in ("RSTA", "RSTB"):
        return "async" if param(cell, "RESETMODE", "SYNC") == "ASYNC" else "register"
    return None


def dsp_role(cell, port):
    # A multiplier pin is registered only where the register behind it is configured. The
    # SIGNED and SOURCE selects travel with their operand.
    if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
        return "clock"
    for pattern, group in ((r"A\d+|SIGNEDA|SOURCEA|SRIA\d+|ROA\d+|SROA\d+", "INPUTA"),
                           (r"B\d+|SIGNEDB|SOURCEB|SRIB\d+|ROB\d+|SROB\d+", "INPUTB"),
                           (r"C\d+|ROC\d+", "INPUTC")):
        if re.fullmatch(pattern, port):
            return "register" if dsp_register(cell, group) else "logic"
    if re.fullmatch(r"P\d+|SIGNEDP", port):
        registered = dsp_register(cell, "OUTPUT") or dsp_register(cell, "PIPELINE")
        return "register" if registered else "logic"
    if re.fullmatch(r"(CE|RST)[0-3]", port):
        used = any(dsp_register(cell, group)
                   for group in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT"))
        if not used:
            return "logic"
        if port.startswith("RST") and param(cell, "RESETMODE", "SYNC") == "ASYNC":
            return "async"
        return "register"
    return None


def lutram_role(cell, port):
    # Writes are synchronous, reads are not.
    if port == "WCK":
        return "clock"
    if re.fullmatch(r"DI\d*|WAD\d*|WRE", port):
        return "register"
    if re.fullmatch(r"RAD\d*|DO\d*", port):
        return "logic"
    return None


def comb_role(cell, port):
    # A packed LUT in DPRAM mode carries the write port of its LUT RAM.
    if param(cell, "MODE") == "DPRAM" and re.fullmatch(r"WCK", port):
        return "clock"
    if param(cell, "MODE") == "DPRAM" and re.fullmatch(r"WRE|WAD\d|WD\d?", port):
        return "register"
    return "logic"


ROLES = {
    "TRELLIS_FF": ff_role,
    "DP16KD": ebr_role,
    "MULT18X18D": dsp_role,
    "TRELLIS_DPR16X4": lutram_role,
    "TRELLIS_RAMW": lambda cell, port: "register",
    "LUT4": lambda cell, port: "logic",
    "CCU2C": lambda cell, port: "logic",
    "TRELLIS_COMB": comb_role,
}


def port_role(cell, port):
    kind = cell["type"]
    if kind in NO_REGION:
        return "clock" if port in CLOCK_PORTS else "logic"
    if kind not in ROLES:
        raise FlowError(f"cell {cell['name']} has type {kind}, which the check does not know")
    role = ROLES[kind](cell, port)
    if role is None:
        raise FlowError(f"port {port} of {kind} cell {cell['name']} has no known role")
    return role


# NETLIST
class Netlist:
    """Drivers and loads of every bit of a flattened yosys or nextpnr JSON netlist."""

    def __init__(self, data):
        modules = data.get("modules")
        if not modules:
            raise FlowError("the netlist has no modules")
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
        if len(tops) != 1:
            raise FlowError("cannot tell the top module of the netlist")
        module = modules[tops[0]]
        self.cells = {}
        self.driver, self.loads = {}, {}
        for cell_name, cell in module.get("cells", {}).items():
            if "port_directions" not in cell:
                raise FlowError(f"cell {cell_name} has no port directions")
            cell = dict(cell, name=cell_name)
            self.cells[cell_name] = cell
            for port, bits in cell.get("connections", {}).items():
                direction = cell["port_directions"].get(port)
                if direction is None:
                    raise FlowError(f"port {port} of cell {cell_name} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    # A pad pin of an I/O buffer is a load here, and the port drives it.
                    if direction == "output":
                        if bit in self.driver:
                            raise FlowError(f"net {bit} has two drivers")
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, port))
        for port, info in module.get("ports", {}).items():
            for bit in info.get("bits", []):
                if isinstance(bit, int) and info.get("direction") in ("input", "inout"):
                    self.driver.setdefault(bit, (None, port))
        self.names = self.bit_names(module.get("netnames", {}))

    def bit_names(self, netnames):
        """The most readable name of each bit, as (name, index or None)."""
        candidates = {}
        for name, info in netnames.items():
            bits = info.get("bits", [])
            offset = info.get("offset", 0)
            # A routed netlist names each bit on its own, as in "level[3]".
            single = re.fullmatch(r"(.+)\[(\d+)\]", name) if len(bits) == 1 else None
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if single:
                    candidates.setdefault(bit, []).append((single.group(1), int(single.group(2))))
                else:
                    index = offset + position if len(bits) > 1 else None
                    candidates.setdefault(bit, []).append((name, index))
        self.candidates = candidates
        names = {}
        for bit, options in candidates.items():
            driver = (self.driver.get(bit) or (None, None))[0] or ""
            names[bit] = min(options, key=lambda option: name_rank(option[0], driver))
        return names

    def name(self, bit):
        name, index = self.names.get(bit, (f"$bit{bit}", None))
        return name if index is None else f"{name}[{index}]"

    def base_name(self, bit):
        return self.names.get(bit, (f"$bit{bit}", None))[0]


def name_rank(name, driver):
    common = 0
    for a, b in zip(name, driver):
        if a != b:
            break
        common += 1
    return (name.startswith("$"), name.count("$"), -common, name.count("."), len(name), name)


# FLOORPLAN
def load_floorplan(path=FLOORPLAN):
    """The tables and functions of the floorplan script, which runs its nextpnr part only as
    a script."""
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
    except FileNotFoundError as error:
        raise FlowError(f"{path} is missing") from error
    except NameError as error:
        raise FlowError(f"{path} cannot be imported outside nextpnr: {error}") from error
    for name in ("REGIONS", "UNITS", "CORE_SIDE", "MEMORY_ONLY", "unit_region", "region_of",
                 "net_members", "assign_cells"):
        if not hasattr(module, name):
            raise FlowError(f"{path} no longer defines {name}")
    return module


class _Driver:
    def __init__(self, cell):
        self.cell = cell


class _Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = _Driver(driver)


class _Port:
    def __init__(self, net):
        self.net = net


class _Ports(dict):
    def __iter__(self):
        return iter(list(self.items()))


class _Cell:
    def __init__(self, name, kind, params):
        self.name, self.type, self.params = name, kind, params
        self.ports = _Ports()


class NetlistContext:
    """Enough of the nextpnr Python context for the floorplan script to assign regions to the
    cells of a synthesized netlist, with each LUT, carry cell and LUT RAM standing for the
    packed cells that nextpnr makes of it."""

    TYPES = {"LUT4": "TRELLIS_COMB", "CCU2C": "TRELLIS_COMB", "TRELLIS_DPR16X4": "TRELLIS_RAMW"}
    RENAME = {"CIN": "FCI", "COUT": "FCO"}

    def __init__(self, netlist):
        proxies = {name: _Cell(name, self.TYPES.get(cell["type"], cell["type"]),
                               cell.get("parameters", {}))
                   for name, cell in netlist.cells.items()}
        nets = {}
        for bit, (driver, _) in netlist.driver.items():
            nets[bit] = _Net(self.net_name(netlist, bit), proxies.get(driver))
        for name, cell in netlist.cells.items():
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        net = None
                    elif bit not in nets:
                        net = nets[bit] = _Net(self.net_name(netlist, bit), None)
                    else:
                        net = nets[bit]
                    key = self.RENAME.get(port, port) if cell["type"] == "CCU2C" else port
                    key = key if len(bits) == 1 else f"{key}[{index}]"
                    proxies[name].ports[key] = _Port(net)
        self.cells = list(proxies.items())

    @staticmethod
    def net_name(netlist, bit):
        """The name that nextpnr keeps for a net, the shortest of the top level."""
        options = netlist.candidates.get(bit, [(f"$bit{bit}", None)])
        name, index = min(options, key=lambda option: (option[0].startswith("$"),
                                                       option[0].count("."), len(option[0]),
                                                       option[0]))
        return name if index is None else f"{name}[{index}]"

    def constrainCellToRegion(self, cell, region):  # noqa: N802
        pass


def synthesized_regions(netlist, floorplan):
    """Region of every cell by the floorplan script's own assignment."""
    floorplan.ctx = NetlistContext(netlist)
    floorplan.NET_MEMBERS = floorplan.net_members()
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            placement, inferred, moved, loose = floorplan.assign_cells()
    except RuntimeError as error:
        raise FlowError(f"the floorplan script failed on the netlist: {error}") from error
    notes = [line for line in output.getvalue().splitlines() if line.strip()]
    notes.append(f"region none: {len(inferred)} cells placed by their neighbours, "
                 f"{loose} left free")

    # A cell that the script leaves free can be placed anywhere, so it counts as a region of
    # its own.
    regions = {name: "free" for name, cell in netlist.cells.items() if cell["type"] not in NO_REGION}
    regions.update({name: fold(region) for name, region in placement.items()})
    return regions, notes


def fold(region):
    return region[: -len("_reserved")] if region.endswith("_reserved") else region


BEL = re.compile(r"X(\d+)/Y(\d+)/")
BEL_KIND = {"TRELLIS_COMB": "slice", "TRELLIS_FF": "slice", "TRELLIS_RAMW": "slice",
            "DP16KD": "ebr", "MULT18X18D": "dsp"}


def placed_regions(netlist, dump, floorplan):
    """Region of every placed cell by the bel it was placed on, against the run's own table."""
    tables = dump.get("regions")
    if not tables:
        raise FlowError("the region dump has no regions table")
    regions, outside = {}, []
    for name, cell in netlist.cells.items():
        if cell["type"] in NO_REGION:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if match is None or cell["type"] not in BEL_KIND:
            raise FlowError(f"cell {name} ({cell['type']}) has no placement")
        x, y = int(match.group(1)), int(match.group(2))
        found = [region for region, spec in tables.items()
                 if floorplan.region_of(x, y, BEL_KIND[cell["type"]], spec)]
        if len(found) > 1:
            raise FlowError(f"cell {name} at {bel} lies in regions {', '.join(found)}")
        if found:
            regions[name] = fold(found[0])
        else:
            regions[name] = "outside"
            outside.append(name)
    notes = [f"{len(outside)} placed cells lie outside every region"]
    return regions, notes


# CHECK
def unit_of(name, floorplan):
    for prefix, _ in floorplan.UNITS:
        if name.startswith(prefix):
            return prefix.rstrip(".[")
    return name.split(".")[0] if "." in name else "(top level)"


def exception_for(netlist, names, load, port, gated):
    """The pattern that excuses a load, if any. A reset may also reach it through the gates
    in front of the crossing, whose input names are in gated."""
    for pattern, loads, _ in EXCEPTIONS:
        if loads == "any" and any(fnmatch.fnmatchcase(name, pattern) for name in names):
            return pattern
        if (loads == "reset" and any(fnmatch.fnmatchcase(name, pattern) for name in names | gated)
                and resets_only(netlist, load, port)):
            return pattern
    return None


def gate_inputs(netlist, driver, depth=4):
    """Names of the nets and cells behind a LUT, through further LUTs."""
    cell = netlist.cells[driver]
    if cell["type"] not in ("LUT4", "TRELLIS_COMB") or depth == 0:
        return set()
    found = set()
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] != "input":
            continue
        for bit in bits:
            if not isinstance(bit, int):
                continue
            source, _ = netlist.driver.get(bit, (None, None))
            found |= {name for option in netlist.candidates.get(bit, []) for name in
                      (option[0], f"{option[0]}[{option[1]}]")}
            if source:
                found |= {source} | gate_inputs(netlist, source, depth - 1)
    return found


def resets_only(netlist, load, port, depth=4):
    """Whether a pin leads only to set/reset pins, through LUTs that drive nothing else."""
    cell = netlist.cells[load]
    if cell["type"] in ("TRELLIS_FF", "DP16KD"):
        return port in ("LSR", "RSTA", "RSTB")
    if cell["type"] not in ("LUT4", "TRELLIS_COMB") or depth == 0:
        return False
    outputs = [bit for pin, bits in cell["connections"].items()
               if cell["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)]
    return bool(outputs) and all(
        netlist.loads.get(bit) and all(resets_only(netlist, other, pin, depth - 1)
                                       for other, pin in netlist.loads[bit])
        for bit in outputs)


def group_name(netlist, bit, driver):
    """The name under which the bits of one bus, or the read port of one memory, are counted."""
    cell = netlist.cells[driver]
    if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
        return re.sub(r"(\.\d+)+$", "", driver) + " read data"
    return netlist.base_name(bit)


def check(netlist, regions, floorplan):
    """Findings grouped by driving unit, net, the two regions and the fault."""
    findings, excused = {}, {}
    for bit, (driver, driver_port) in netlist.driver.items():
        source = regions.get(driver) if driver else None
        if source is None:
            continue
        loads = [(cell, port) for cell, port in netlist.loads.get(bit, [])
                 if regions.get(cell) not in (None, source)]
        if not loads:
            continue
        driver_cell = netlist.cells[driver]
        leaves = port_role(driver_cell, driver_port)
        names = {driver} | {name for option in netlist.candidates.get(bit, [])
                            for name in (option[0], f"{option[0]}[{option[1]}]")}
        gated = gate_inputs(netlist, driver) if leaves != "register" else set()
        for cell, port in loads:
            enters = port_role(netlist.cells[cell], port)
            if leaves == "register" and enters == "register":
                continue
            pattern = exception_for(netlist, names, cell, port, gated)
            if pattern is not None:
                excused[pattern] = excused.get(pattern, 0) + 1
                continue
            fault = [f"leaves {driver_cell['type']}"] if leaves != "register" else []
            fault += [{"logic": "enters logic", "async": "enters an asynchronous reset",
                       "clock": "enters a clock pin"}[enters]] if enters != "register" else []
            key = (unit_of(driver, floorplan), group_name(netlist, bit, driver), source,
                   regions[cell], " and ".join(fault))
            entry = findings.setdefault(key, dict(bits=set(), loads=set(), example=None))
            entry["bits"].add(netlist.name(bit))
            entry["loads"].add(cell)
            entry["example"] = entry["example"] or f"{cell}.{port}"
    return findings, excused


def finding_lines(findings):
    lines = []
    for (unit, net, source, target, fault), entry in sorted(findings.items()):
        bits = len(entry["bits"])
        lines.append(f"{unit}: {net}{f' ({bits} bits)' if bits > 1 else ''} {source} -> {target}: "
                     f"{fault}, {len(entry['loads'])} loads, e.g. {entry['example']}")
    return lines


def run(args):
    floorplan = load_floorplan(args.floorplan)
    if args.routed:
        netlist = Netlist(load_json(args.routed))
        regions, notes = placed_regions(netlist, load_json(args.regions), floorplan)
    else:
        netlist = Netlist(load_json(args.netlist))
        regions, notes = synthesized_regions(netlist, floorplan)
    findings, excused = check(netlist, regions, floorplan)
    return finding_lines(findings), notes, excused


def main():
    parser = argparse.ArgumentParser(
        description="Check that every net crossing a floorplan region boundary is registered "
                    "on both sides.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="synthesized yosys JSON netlist")
    source.add_argument("--routed", type=Path, help="routed nextpnr JSON netlist")
    parser.add_argument("--regions", type=Path, help="region dump of the routed run")
    parser.add_argument("--floorplan", type=Path, default=FLOORPLAN)
    parser.add_argument("--output", type=Path, help="also write the report here")
    args = parser.parse_args()
    if args.routed and not args.regions:
        parser.error("--routed needs --regions")

    try:
        lines, notes, excused = run(args)
    except FlowError as error:
        sys.exit(f"check_boundary: {error}")

    text = [f"note: {note}" for note in notes]
    reasons = {pattern: reason for pattern, _, reason in EXCEPTIONS}
    text += [f"note: exception {pattern} covers {count} crossing loads: {reasons[pattern]}"
             for pattern, count in sorted(excused.items())]
    text += lines + [f"{len(lines)} unregistered boundary crossings"]
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if lines else 0)


if __name__ == "__main__":
    main()
