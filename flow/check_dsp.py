#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clocks import FlowError, load_json, top_module  # noqa: E402

DEVICE = "LFE5U-85F"
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
REGISTERS = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")
CONTROLS = ("CLK", "CE", "RST")
CONSTANTS = {"$PACKER_VCC_NET": "1", "$PACKER_GND_NET": "0"}

# Defaults of the MULT18X18D primitive, which nextpnr also takes for a parameter it is not given
DEFAULTS = {f"REG_{register}_{control}": {"CLK": "NONE", "CE": "CE0", "RST": "RST0"}[control]
            for register in REGISTERS for control in CONTROLS}
DEFAULTS.update({f"CLK{i}_DIV": "ENABLED" for i in range(4)})
DEFAULTS.update({"HIGHSPEED_CLK": "NONE", "GSR": "ENABLED", "CAS_MATCH_REG": "FALSE",
                 "SOURCEB_MODE": "B_SHIFT", "MULT_BYPASS": "DISABLED", "RESETMODE": "SYNC"})
PIN_MUXES = [f"{control}{i}MUX" for control in CONTROLS for i in range(4)]

# Tile group of each slot as nextpnr writes it: first column offset and first DSP tile index
SLOTS = {0: (0, 0), 1: (-1, 0), 4: (0, 4), 5: (-1, 4)}
DSP8_TYPES = ("MIB_DSP8", "DSP_SPINE_UL0", "DSP_SPINE_UR0", "DSP_SPINE_UR1")
BEL = re.compile(r"X(\d+)/Y(\d+)/MULT18_(\d)")
LINE = re.compile(r"(enum|word|arc|unknown): (\S+)(?: (\S+))?")
GROUP_ENUM = re.compile(r"enum: (?:MULT18_(\d)|DSP_(?:LEFT|RIGHT))\.(\w+) (\S+)")


def written(slot):
    """Parameters that nextpnr 0.11 writes into the tile group of a block in this slot."""
    names = [f"REG_{register}_{control}" for register in ("INPUTA", "INPUTB", "PIPELINE")
             for control in CONTROLS]
    names += ["REG_INPUTC_CLK", "REG_OUTPUT_CLK"]
    if slot in (0, 4):
        names.append("REG_OUTPUT_RST")
    return names + [f"CLK{i}_DIV" for i in range(4)] + ["GSR", "SOURCEB_MODE", "RESETMODE"]


# TRELLIS DATABASE
class Database:
    def __init__(self, root, device):
        grid_path = root / "ECP5" / device / "tilegrid.json"
        grid = load_json(grid_path)
        self.root = root / "ECP5" / "tiledata"
        self.at = {}
        self.sites = {}
        for name, tile in grid.items():
            match = re.search(r"R(\d+)C(\d+)$", name.split(":")[0])
            if not match:
                raise FlowError(f"{grid_path}: cannot read the row and column of tile {name}")
            self.at[int(match[1]), int(match[2]), tile["type"]] = name
            self.sites[name] = {site["name"]: int(site["pos_col"]) for site in tile["sites"]}
        self.enums = {}

    def tile(self, row, column, kinds):
        for kind in kinds:
            if (row, column, kind) in self.at:
                return self.at[row, column, kind]
        return None

    def settings(self, tile):
        """The enums of a tile's type: name -> (default, {option: bits})."""
        kind = tile.split(":")[1]
        if kind not in self.enums:
            path = self.root / kind / "bits.db"
            if not path.is_file():
                raise FlowError(f"{path} is missing")
            enums = {}
            records = re.split(r"\n\s*\n", path.read_text())
            for record in records:
                lines = [line for line in record.splitlines() if line and not line.startswith("#")]
                if not lines or not lines[0].startswith(".config_enum "):
                    continue
                head = lines[0].split()
                options = {}
                for line in lines[1:]:
                    option, *bits = line.split()
                    options[option] = frozenset(bit for bit in bits if bit != "-")
                enums[head[1]] = (head[2] if len(head) > 2 else None, options)
            self.enums[kind] = enums
        return self.enums[kind]


def read_back(enum, bits):
    """What ecpunpack prints for an enum whose tile holds these bits: the option with the most
    bits among those whose bits are all set, the later one on a tie, and nothing when that
    option's bits are the default's."""
    default, options = enum
    best = None
    for option in sorted(options):
        if options[option] <= bits and (best is None or len(options[option]) >= len(options[best])):
            best = option
    if best is None:
        return "_NONE_" if default else None
    if default is not None and options.get(default) == options[best]:
        return None
    return best


def decode(database, tiles, name, printed):
    """Options of an enum that agree with what every tile of a group shows, printed mapping a
    tile to its lines as ecpunpack prints them. A tile holds only part of an enum's bits, and
    some tiles give several options the same bits (MIB2_DSP4 has one pattern for every clock of
    the output register), so the options are intersected over the group."""
    found = None
    for tile in tiles:
        enum = database.settings(tile).get(name)
        if enum is None:
            continue
        shown = printed.get(tile, {}).get(name, (None, None))[1]
        agree = {option for option, bits in enum[1].items() if read_back(enum, bits) == shown}
        found = agree if found is None else found & agree
    return found


# CONFIGURATION
class Config:
    """The DSP tiles and tile groups of a Trellis text configuration, with line numbers."""

    def __init__(self, path):
        if not path.is_file():
            raise FlowError(f"{path} is missing")
        self.path = path
        self.device = None
        self.tiles = {}
        self.groups = []
        block = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line.strip():
                    block = None
                elif line.startswith(".device "):
                    self.device = line.split()[1]
                    block = None
                elif line.startswith(".tile_group "):
                    tiles = line.split()[1:]
                    block = [] if any("DSP" in tile.split(":")[-1] for tile in tiles) else None
                    if block is not None:
                        self.groups.append((number, tiles, block))
                elif line.startswith(".tile "):
                    name = line.split()[1]
                    block = self.tiles.setdefault(name, []) if "DSP" in name.split(":")[-1] else None
                elif line.startswith("."):
                    block = None
                elif block is not None:
                    block.append((number, line))
        if self.device is None:
            raise FlowError(f"{path} has no .device line")
        if self.device != DEVICE:
            raise FlowError(f"{path} is for {self.device}, not the {DEVICE}")

    def printed(self, tiles):
        """Enums and words of the given DSP tiles, and the problems of their other lines that
        are not arcs."""
        enums = {}
        problems = []
        for tile in sorted(tiles & set(self.tiles)):
            for number, line in self.tiles[tile]:
                match = LINE.fullmatch(line)
                if not match:
                    problems.append(f"{self.path}:{number}: cannot read {line!r}")
                elif match[1] == "unknown":
                    problems.append(f"{self.path}:{number}: bit {match[2]} of {tile} has no name "
                                    f"in the Trellis database")
                elif match[1] != "arc":
                    enums.setdefault(tile, {})[match[2]] = (number, match[3])
        return enums, problems


def unpack(bitstream, database_root, work):
    if not bitstream.is_file():
        raise FlowError(f"{bitstream} is missing")
    if shutil.which("ecpunpack") is None:
        raise FlowError("ecpunpack is not on the PATH")
    output = Path(work) / "unpacked.config"
    command = ["ecpunpack", "--db", str(database_root), str(bitstream), str(output)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        raise FlowError(f"{' '.join(command)} failed: {result.stderr.strip()[-400:]}")
    return output


# NETLIST
def value(parameter):
    # nextpnr marks a string that looks like a bit string with a trailing space
    return parameter.rstrip(" ") if isinstance(parameter, str) else parameter


def multipliers(path):
    module = top_module(load_json(path))
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] == "MULT18X18D"}
    nets = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            internal = bit in nets and nets[bit].startswith("$") and not name.startswith("$")
            if isinstance(bit, int) and (bit not in nets or internal):
                nets[bit] = name
    return cells, nets


def pin(cell, nets, port):
    bits = cell["connections"].get(port) or []
    if not bits:
        return None
    if isinstance(bits[0], str):
        return bits[0]
    name = nets.get(bits[0], f"bit {bits[0]}")
    return CONSTANTS.get(name, name)


def asked(cell):
    settings = dict(DEFAULTS)
    for name, parameter in cell.get("parameters", {}).items():
        if name in DEFAULTS or name in PIN_MUXES:
            settings[name] = value(parameter)
    return settings


def expected_enums(settings, slot):
    prefix = f"MULT18_{slot}."
    enums = {prefix + name: settings[name] for name in written(slot)}
    enums[prefix + "MODE"] = "MULT18X18D"
    if settings["REG_OUTPUT_CLK"] == "NONE":
        enums[prefix + "CIBOUT_BYP"] = "ON"
    enums["DSP_LEFT.CIBOUT" if slot < 4 else "DSP_RIGHT.CIBOUT"] = "ON"
    for mux in PIN_MUXES:
        enums[prefix + mux] = mux[:-3]
    return enums


def register_settings(settings, slot):
    """The settings of the block's registers that the bits must carry. The two multipliers of a
    half block share their GSR bit, so GSR and RESETMODE count only where a register is used."""
    prefix = f"MULT18_{slot}."
    wanted = {prefix + f"REG_{register}_CLK": settings[f"REG_{register}_CLK"] for register in REGISTERS}
    used = [register for register in REGISTERS if settings[f"REG_{register}_CLK"] != "NONE"]
    for register in used:
        for control in CONTROLS:
            selected = settings[f"REG_{register}_{control}"]
            if f"REG_{register}_{control}" in written(slot):
                wanted[prefix + f"REG_{register}_{control}"] = selected
            wanted[prefix + f"{selected}MUX"] = selected
    if used:
        wanted[prefix + "GSR"] = settings["GSR"]
        wanted[prefix + "RESETMODE"] = settings["RESETMODE"]
    wanted[prefix + "MODE"] = "MULT18X18D"
    wanted[prefix + "CIBOUT_BYP"] = "ON" if settings["REG_OUTPUT_CLK"] == "NONE" else "OFF"
    return wanted


# PLACEMENT
def group_tiles(database, bel):
    match = BEL.fullmatch(bel or "")
    if not match or int(match[3]) not in SLOTS:
        raise FlowError(f"BEL {bel!r} is not a MULT18 site")
    column, row, slot = int(match[1]), int(match[2]), int(match[3])
    offset, first = SLOTS[slot]
    tiles = []
    for step in range(5):
        index = first + step
        for kinds in ((DSP8_TYPES if index == 8 else (f"MIB_DSP{index}",)), (f"MIB2_DSP{index}",)):
            tile = database.tile(row, column + offset + step, kinds)
            if tile is None:
                raise FlowError(f"BEL {bel}: the Trellis grid has no {'/'.join(kinds)} tile at "
                                f"row {row}, column {column + offset + step}")
            if database.sites[tile].get(f"MULT18_{slot}") != column:
                raise FlowError(f"BEL {bel}: tile {tile} does not hold MULT18_{slot} of column {column}")
            tiles.append(tile)
    return slot, tiles


# CHECK
def cell_text(settings, found, register):
    clock = found.get(f"REG_{register}_CLK", settings[f"REG_{register}_CLK"])
    if clock == "NONE":
        return "NONE"
    parts = [clock]
    for control in ("CE", "RST"):
        name = f"REG_{register}_{control}"
        parts.append(found[name] if name in found else settings[name] + "*")
    return " ".join(parts)


def check(args):
    problems = []
    config_path = args.directory / f"{args.top}.config"
    routed, nets = multipliers(args.directory / "routed.json")
    synthesized, synthesized_nets = multipliers(args.netlist)
    config = Config(config_path)
    database = Database(args.database, config.device)

    if not routed:
        problems.append(f"{args.directory / 'routed.json'} has no MULT18X18D cell")
    if not synthesized:
        problems.append(f"{args.netlist} has no MULT18X18D cell")
    for name in sorted(set(synthesized) - set(routed)):
        problems.append(f"{name}: in {args.netlist} but not in routed.json")
    for name in sorted(set(routed) - set(synthesized)):
        problems.append(f"{name}: in routed.json but not in {args.netlist}")

    # Tile groups of the configuration
    groups = {}
    for number, tiles, lines in config.groups:
        enums = {}
        slots = set()
        for line_number, line in lines:
            match = GROUP_ENUM.fullmatch(line)
            if not match:
                problems.append(f"{config_path}:{line_number}: cannot read {line!r} in a DSP tile group")
                continue
            name = line.split()[1]
            if name in enums:
                problems.append(f"{config_path}:{line_number}: {name} is set twice")
            enums[name] = match[3]
            if match[1] is not None:
                slots.add(int(match[1]))
        if len(slots) != 1:
            problems.append(f"{config_path}:{number}: DSP tile group sets "
                            f"{'no MULT18' if not slots else 'MULT18 slots ' + str(sorted(slots))}")
            continue
        key = (slots.pop(), tuple(tiles))
        if key in groups:
            problems.append(f"{config_path}:{number}: a second tile group of MULT18_{key[0]} on {tiles[0]}")
        groups[key] = (number, enums)

    # Placement
    placed = {}
    for name in sorted(set(routed) & set(synthesized)):
        bel = routed[name].get("attributes", {}).get("NEXTPNR_BEL")
        try:
            placed[name] = (bel,) + group_tiles(database, bel)
        except FlowError as error:
            problems.append(f"{name}: {error}")
    used_tiles = {tile for _, _, tiles in placed.values() for tile in tiles}

    # Settings outside the tile groups, and the bitstream read back
    outside, unreadable = config.printed(used_tiles)
    problems += unreadable
    for tile, enums in outside.items():
        for setting, (number, option) in enums.items():
            problems.append(f"{config_path}:{number}: {tile} sets {setting} {option} outside a tile group")
    printed = {}
    if args.bitstream or args.unpacked:
        with tempfile.TemporaryDirectory() as work:
            unpacked = Config(args.unpacked or unpack(args.bitstream, args.database, work))
            printed, unreadable = unpacked.printed(used_tiles)
        problems += unreadable

    rows = []
    read = 0
    used_groups = set()
    for name, (bel, slot, tiles) in placed.items():
        cell = routed[name]
        settings = asked(synthesized[name])
        for parameter, option in sorted(asked(cell).items()):
            wanted = settings.get(parameter, parameter[:-3])
            if option != wanted:
                problems.append(f"{name}: {parameter} is {wanted} in the netlist and {option} in routed.json")
        for parameter in sorted(set(DEFAULTS) - set(written(slot))):
            if settings[parameter] != DEFAULTS[parameter]:
                problems.append(f"{name}: {parameter} {settings[parameter]} has no setting in the "
                                f"configuration of slot MULT18_{slot}")
        for mux in PIN_MUXES:
            if settings.get(mux, mux[:-3]) != mux[:-3]:
                problems.append(f"{name}: {mux} {settings[mux]} is not written by nextpnr")

        # Settings in the tile group
        key = (slot, tuple(tiles))
        if key not in groups:
            near = [(number, other) for (other_slot, other), (number, _) in groups.items()
                    if other_slot == slot and other and other[0] == tiles[0]]
            where = "".join(f"; the group at line {number} lacks "
                            f"{' '.join(sorted(set(tiles) - set(other))) or 'none'} and adds "
                            f"{' '.join(sorted(set(other) - set(tiles))) or 'none'}" for number, other in near)
            problems.append(f"{name}: {config_path.name} has no tile group of MULT18_{slot} on "
                            f"{' '.join(tiles)} (BEL {bel}){where}")
            continue
        used_groups.add(key)
        number, enums = groups[key]
        expected = expected_enums(settings, slot)
        for setting in sorted(set(expected) | set(enums)):
            if setting not in enums:
                problems.append(f"{name}: {config_path.name}:{number} lacks {setting} {expected[setting]}")
            elif setting not in expected:
                problems.append(f"{name}: {config_path.name}:{number} sets {setting} {enums[setting]}, "
                                f"which the netlist does not ask for")
            elif enums[setting] != expected[setting]:
                problems.append(f"{name}: {config_path.name}:{number} sets {setting} {enums[setting]}, "
                                f"the netlist asks for {expected[setting]}")

        # Bits that carry the register settings
        for setting, wanted in register_settings(settings, slot).items():
            options = None
            for tile in tiles:
                enum = database.settings(tile).get(setting)
                if enum is None:
                    continue
                if wanted not in enum[1]:
                    problems.append(f"{name}: {setting} has no option {wanted} in tile {tile}")
                    options = set()
                    break
                same = {option for option, bits in enum[1].items() if bits == enum[1][wanted]}
                options = same if options is None else options & same
            if options is None:
                problems.append(f"{name}: no tile of its group has {setting} in the Trellis database")
            elif options and options != {wanted}:
                problems.append(f"{name}: the Trellis database gives {setting} "
                                f"{' and '.join(sorted(options))} the same bits in the group")
            if args.bitstream or args.unpacked:
                shown = decode(database, tiles, setting, printed)
                read += 1
                if shown != {wanted}:
                    shown = "/".join(sorted(shown or [])) or "no option"
                    problems.append(f"{name}: the bitstream gives {setting} {shown}, the netlist asks for {wanted}")

        # Nets on the selected clock, enable and reset pins
        clocks = set()
        for register in REGISTERS:
            if settings[f"REG_{register}_CLK"] == "NONE":
                continue
            for control in CONTROLS:
                port = settings[f"REG_{register}_{control}"]
                net = pin(cell, nets, port)
                wanted = pin(synthesized[name], synthesized_nets, port)
                if control == "CLK":
                    clocks.add(net)
                    if net not in (args.clock, f"$glbnet${args.clock}"):
                        problems.append(f"{name}: REG_{register}_CLK selects {port}, which is on "
                                        f"{net or 'no net'}, not {args.clock}")
                elif net is None or ({net, wanted} & {"0", "1"} and net != wanted):
                    problems.append(f"{name}: {port} is {net or 'open'} in routed.json and "
                                    f"{wanted or 'open'} in the netlist")

        found = {setting.split(".", 1)[1]: option for setting, option in enums.items()}
        rows.append({
            "name": name, "bel": bel, "tile": tiles[0], "slot": slot, "line": number,
            "registers": tuple(cell_text(settings, found, register) for register in REGISTERS),
            "gsr": found.get("GSR", "-"), "resetmode": found.get("RESETMODE", "-"),
            "clock": ", ".join(sorted(clock.replace("$glbnet$", "") for clock in clocks if clock)) or "-",
            "registered": found.get("REG_OUTPUT_CLK", "NONE") != "NONE"})

    for key in sorted(set(groups) - used_groups, key=lambda key: groups[key][0]):
        problems.append(f"{config_path}:{groups[key][0]}: tile group of MULT18_{key[0]} on {key[1][0]} "
                        f"is the placement of no MULT18X18D of the netlist")
    return config_path, rows, read, problems


def report(args, config_path, rows, read, problems):
    registered = sum(row["registered"] for row in rows)
    bits = args.bitstream or args.unpacked
    source = f" and {read} register settings read back from {bits}" if bits else ""
    summary = (f"check_dsp: {len(rows)} MULT18X18D blocks checked in {config_path}{source}: "
               f"{registered} with the output register, {len(rows) - registered} without, "
               f"{len(problems)} problem{'' if len(problems) == 1 else 's'}")

    columns = ("Blocks", "Slots") + REGISTERS + ("GSR", "RESETMODE", "Clock")
    groups = Counter((row["registers"], row["gsr"], row["resetmode"], row["clock"]) for row in rows)
    slots = {}
    for row in rows:
        key = (row["registers"], row["gsr"], row["resetmode"], row["clock"])
        slots.setdefault(key, set()).add(row["slot"])
    table = [(str(count), ",".join(map(str, sorted(slots[key])))) + key[0] + key[1:]
             for key, count in groups.most_common()]
    widths = [max(len(line[i]) for line in [columns] + table) for i in range(len(columns))]
    lines = [summary, "", "Register settings found (clock, enable and reset select of each register)"]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
              for line in [columns, tuple("-" * width for width in widths)] + table]
    if any("*" in text for row in table for text in row):
        lines += ["* no setting in the configuration (the Trellis database has no bits for it), "
                  "the netlist's value is shown"]

    blocks = ["", "Blocks", f"{'BEL':20} {'First tile of the group':24} {'Line':>9}  {'Output':16} Cell"]
    blocks += [f"{row['bel']:20} {row['tile']:24} {row['line']:9}  {row['registers'][-1]:16} {row['name']}"
               for row in rows]
    failures = ["", "FAILED"] + [f"  {problem}" for problem in problems] if problems else []
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines + failures + blocks) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Compare the MULT18X18D settings of a routed design's configuration with its netlist.")
    parser.add_argument("directory", type=Path, help="place-and-route folder of routed.json and TOP.config")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--clock", required=True, help="clock net of every registered multiplier")
    parser.add_argument("--top", default="aq_top")
    bits = parser.add_mutually_exclusive_group()
    bits.add_argument("--bitstream", type=Path, help="bitstream to read back with ecpunpack")
    bits.add_argument("--unpacked", type=Path, help="text configuration already read back by ecpunpack")
    parser.add_argument("--database", type=Path, default=DATABASE)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    try:
        config_path, rows, read, problems = check(args)
    except FlowError as error:
        sys.exit(f"check_dsp: {error}")
    if not rows:
        problems.append("no MULT18X18D block was checked")
    report(args, config_path, rows, read, problems)
    if problems:
        sys.exit("check_dsp: FAILED\n" + "\n".join(f"check_dsp: {problem}" for problem in problems))


if __name__ == "__main__":
    main()
