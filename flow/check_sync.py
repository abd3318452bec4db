#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_boundary import Netlist  # noqa: E402
from check_cdc import read_crossings, split_edge  # noqa: E402
from clocks import ClockNames, FlowError, load_json, read_lpf  # noqa: E402

# Sources that belong to no clock. Input pins are "pads", as in the routed crossing check,
# and the PLL lock output is asynchronous.
PADS = "pads"

# Input pins whose data are launched from a clock of the design
PIN_CLOCKS = {"flash_miso": "clk_ctrl"}   # the flash shifts on MCLK, a clk_ctrl register
COMBINATIONAL = {"LUT4": None, "CCU2C": None, "DELAYF": ("A",), "TRELLIS_IO": ("B",)}
ENABLE_DEPTH = 2         # flip-flops allowed between a synchronizer and an enable


def param(cell, key, default=""):
    return str(cell.get("parameters", {}).get(key, default)).strip()


def ebr_clock(cell, port):
    """Clock pin of the EBR port that a pin belongs to. In the 36-bit mode port A writes
    through DIA and DIB and port B reads through DOA and DOB."""
    match = re.fullmatch(r"(AD|DI|DO|CS)([AB])\d+|(CE|WE|OCE|RST)([AB])", port)
    if match is None:
        raise FlowError(f"pin {port} of EBR {cell['name']} has no port")
    side = match.group(2) or match.group(4)
    if match.group(1) == "DI" and width(cell, "A") == 36:
        side = "A"
    if match.group(1) == "DO" and width(cell, "B") == 36:
        side = "B"
    return f"CLK{side}"


def width(cell, side):
    value = param(cell, f"DATA_WIDTH_{side}", "18")
    return int(value, 2) if len(value) == 32 else int(value)


class Domains:
    """Clock domain of every register pin, and the source domains behind every net."""

    def __init__(self, netlist, names):
        self.netlist = netlist
        self.names = names
        self.roots = {}
        self.cones = {}
        self.starts = {}
        self.main = None

    # CLOCKS
    def clock(self, bit):
        """The LPF name of the clock on a net, traced back through buffers to a PLL or a pin."""
        if bit in self.roots:
            return self.roots[bit]
        start = bit
        for _ in range(16):
            driver, port = self.netlist.driver.get(bit, (None, None))
            if driver is None:
                name = self.names.resolve(port) if port else None
                break
            cell = self.netlist.cells[driver]
            if cell["type"] == "DCCA":
                bit = cell["connections"]["CLKI"][0]
                continue
            if cell["type"] == "TRELLIS_IO":
                bit = cell["connections"]["B"][0]
                continue
            if cell["type"] == "EHXPLLL" and port.startswith("CLKO"):
                name = self.resolve_bit(bit)
                break
            raise FlowError(f"clock net {self.netlist.name(start)} is driven by {cell['type']} "
                            f"{driver}, not by a PLL, a pin or a clock buffer")
        else:
            raise FlowError(f"clock net {self.netlist.name(start)} does not reach its source")
        if name is None:
            raise FlowError(f"clock net {self.netlist.name(start)} matches no FREQUENCY "
                            f"constraint of the LPF")
        self.roots[start] = name
        return name

    def resolve_bit(self, bit):
        for name, _ in self.netlist.candidates.get(bit, []):
            display = self.names.resolve(name)
            if display is not None:
                return display
        return None

    def pin_clock(self, cell, port):
        bits = cell["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise FlowError(f"{cell['name']} has no clock on {port}")
        return self.clock(bits[0])

    def register_domain(self, name):
        """(edge, clock) of a flip-flop, or None for a cell that is not one."""
        cell = self.netlist.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return None
        edge = "negedge" if param(cell, "CLKMUX", "CLK") == "INV" else "posedge"
        return edge, self.pin_clock(cell, "CLK")

    # ASYNCHRONOUS CLEARS
    def clear_origins(self, name, visiting=None):
        """Where the asynchronous clear of a flip-flop is asserted from, as a set of
        ((edge, clock), cell or pin). The trace passes logic and the reset synchronizer stages
        of the flip-flop's own clock, and stops at any other register or at a pin."""
        cell = self.netlist.cells[name]
        if param(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            return frozenset()
        clock = self.register_domain(name)[1]
        found = set()
        for bit in cell["connections"].get("LSR", []):
            if isinstance(bit, int):
                found |= self.origins(bit, clock, set() if visiting is None else visiting)
        return frozenset(found)

    def origins(self, bit, clock, visiting):
        key = (bit, clock)
        if key in self.starts:
            return self.starts[key]
        if key in visiting:
            raise FlowError(f"reset loop through {self.netlist.name(bit)}")
        visiting.add(key)
        driver, port = self.netlist.driver.get(bit, (None, None))
        kind = self.netlist.cells[driver]["type"] if driver else None
        if driver is None:
            found = {((None, PADS), port)}
        elif kind == "EHXPLLL" and port == "LOCK":
            found = {((None, PADS), driver)}
        elif kind == "TRELLIS_FF":
            domain = self.register_domain(driver)
            cell = self.netlist.cells[driver]
            if (domain[1] == clock and param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
                    and reset_stage(self.netlist, cell)):
                found = self.clear_origins(driver, visiting)
            else:
                found = {(domain, driver)}
        elif kind in COMBINATIONAL:
            cell, ports = self.netlist.cells[driver], COMBINATIONAL[kind]
            found = set()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] not in ("input", "inout"):
                    continue
                if ports is None or pin in ports:
                    for b in bits:
                        if isinstance(b, int):
                            found |= self.origins(b, clock, visiting)
        else:
            raise FlowError(f"cell {driver} of type {kind} drives the reset "
                            f"{self.netlist.name(bit)} and the check does not know it")
        self.starts[key] = frozenset(found)
        return self.starts[key]

    def foreign_clear(self, name):
        """Origins of a flip-flop's clear that lie outside its own clock."""
        clock = self.register_domain(name)[1]
        return frozenset(origin for origin in self.clear_origins(name) if origin[0][1] != clock)

    def receiver_clear(self, name, clock):
        """Clear origins of a receiving cell. A cell with no asynchronous clear takes those of
        the clear that most flip-flops of its clock share, because it restarts with them."""
        cell = self.netlist.cells[name]
        if cell["type"] == "TRELLIS_FF" and self.clear_origins(name):
            return self.clear_origins(name)
        if self.main is None:
            counts = {}
            for other, each in self.netlist.cells.items():
                if each["type"] == "TRELLIS_FF" and self.clear_origins(other):
                    key = (self.register_domain(other)[1], self.clear_origins(other))
                    counts[key] = counts.get(key, 0) + 1
            self.main = {}
            for (owner, origins), _ in sorted(counts.items(),
                                              key=lambda item: (-item[1], str(item[0]))):
                self.main.setdefault(owner, origins)
        return self.main.get(clock, frozenset())

    def uncleared(self, clears, name, clock):
        """Domains whose reset can clear a source of the same clock while it leaves the
        receiving cell running. clears holds (clock, origins) of the sources."""
        domains = set()
        for owner, origins in clears:
            if owner == clock:
                domains |= {origin[0] for origin in origins - self.receiver_clear(name, clock)}
        return domains

    def cleared_sources(self, bit, name, clock, domain):
        """Names of the registers behind a net that a reset of another domain clears while it
        leaves the receiving cell running."""
        missing = self.receiver_clear(name, clock)
        found, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            driver, _ = self.netlist.driver.get(current, (None, None))
            if driver is not None and self.netlist.cells[driver]["type"] == "TRELLIS_FF":
                if self.register_domain(driver)[1] == clock and any(
                        origin[0] == domain and origin not in missing
                        for origin in self.foreign_clear(driver)):
                    found.add(self.netlist.base_name(current))
                continue
            stack += self.drivers(current)[0]
        return sorted(found)

    # SOURCES
    def sources(self, bit):
        """Source domains of a net as a set of (edge, clock), pads included, whether some path
        to it passes through logic, and the foreign clears of its source registers as a set of
        (clock, origins)."""
        if not isinstance(bit, int):
            return frozenset(), False, frozenset()
        if bit in self.cones:
            return self.cones[bit]
        visiting = {bit}
        stack = [(bit, *self.fanin(bit))]
        while stack:
            current, inputs, fixed, cleared = stack[-1]
            waiting = next((b for b in inputs if isinstance(b, int) and b not in self.cones), None)
            if waiting is not None:
                if waiting in visiting:
                    raise FlowError(f"combinational loop through {self.netlist.name(waiting)}")
                visiting.add(waiting)
                stack.append((waiting, *self.fanin(waiting)))
                continue
            domains, logic, clears = set(fixed), bool(inputs), set(cleared)
            for b in inputs:
                if isinstance(b, int):
                    domains |= self.cones[b][0]
                    logic = logic or self.cones[b][1]
                    clears |= self.cones[b][2]
            self.cones[current] = (frozenset(domains), logic, frozenset(clears))
            visiting.discard(current)
            stack.pop()
        return self.cones[bit]

    def fanin(self, bit):
        """Input bits of the combinational driver of a net, the domains that it starts and
        the foreign clear of a register that drives it."""
        inputs, domains = self.drivers(bit)
        driver, _ = self.netlist.driver.get(bit, (None, None))
        if driver is None or self.netlist.cells[driver]["type"] != "TRELLIS_FF":
            return inputs, domains, set()
        foreign = self.foreign_clear(driver)
        return inputs, domains, {(self.register_domain(driver)[1], foreign)} if foreign else set()

    def drivers(self, bit):
        """Input bits of the combinational driver of a net, and the domains that it starts."""
        driver, port = self.netlist.driver.get(bit, (None, None))
        if driver is None and port in PIN_CLOCKS:
            return [], {("posedge", PIN_CLOCKS[port])}
        if driver is None:
            return [], {(None, PADS)}
        cell = self.netlist.cells[driver]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind == "TRELLIS_FF":
            return [], {self.register_domain(driver)}
        if kind == "DP16KD":
            return [], {("posedge", self.pin_clock(cell, ebr_clock(cell, port)))}
        if kind == "IDDRX1F":
            return [], {("posedge", self.pin_clock(cell, "SCLK"))}
        if kind == "EHXPLLL":
            if port == "LOCK":
                return [], {(None, PADS)}
            raise FlowError(f"PLL output {port} of {driver} is used as data")
        if kind == "TRELLIS_DPR16X4":
            # Read data come from the contents, written on WCK, through the read address.
            return list(connections["RAD"]), {("posedge", self.pin_clock(cell, "WCK"))}
        if kind == "MULT18X18D":
            if output_registered(cell, driver):
                return [], {("posedge", self.pin_clock(cell, "CLK0"))}
            return [b for p, bits in connections.items() if directions[p] == "input"
                    for b in bits if not p.startswith("CLK")], set()
        if kind in COMBINATIONAL:
            ports = COMBINATIONAL[kind]
            return [b for p, bits in connections.items()
                    if directions[p] in ("input", "inout") and (ports is None or p in ports)
                    for b in bits], set()
        raise FlowError(f"cell {driver} of type {kind} drives {self.netlist.name(bit)} and "
                        f"the check does not know it")


def output_registered(cell, name):
    """Whether a multiplier holds its product in the output register on CLK0, the one
    registered mode that the check knows. Any other register of the block fails."""
    if any(param(cell, f"REG_{group}_CLK", "NONE") != "NONE"
           for group in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE")):
        raise FlowError(f"registered multiplier {name} is not handled")
    clock = param(cell, "REG_OUTPUT_CLK", "NONE")
    if clock not in ("NONE", "CLK0"):
        raise FlowError(f"registered multiplier {name} is not handled")
    return clock == "CLK0"


def reset_stage(netlist, cell):
    """A reset synchronizer stage: its data input is a constant or the previous stage."""
    bits = cell["connections"].get("DI", [])
    if cell["type"] != "TRELLIS_FF" or len(bits) != 1:
        return False
    if not isinstance(bits[0], int):
        return True
    driver, _ = netlist.driver.get(bits[0], (None, None))
    return (driver is not None and netlist.cells[driver]["type"] == "TRELLIS_FF"
            and netlist.cells[driver]["connections"].get("LSR") == cell["connections"]["LSR"])


# RECEIVERS
def receivers(netlist, domains):
    """Every register input pin as (cell, port, (edge, clock), kind), kind being data,
    enable, reset or memory."""
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            domain = domains.register_domain(name)
            asynchronous = param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
            for port, role in (("DI", "data"), ("CE", "enable"),
                               ("LSR", "reset" if asynchronous else "data")):
                if port in cell["connections"]:
                    yield name, port, domain, role
        elif kind == "DP16KD":
            for port, bits in cell["connections"].items():
                live = any(isinstance(bit, int) for bit in bits)
                if cell["port_directions"][port] != "input" or port.startswith("CLK") or not live:
                    continue
                role = "reset" if port.startswith("RST") else "memory"
                yield name, port, ("posedge", domains.pin_clock(cell, ebr_clock(cell, port))), role
        elif kind == "TRELLIS_DPR16X4":
            for port in ("WAD", "DI", "WRE"):
                yield name, port, ("posedge", domains.pin_clock(cell, "WCK")), "memory"
        elif kind == "ODDRX1F":
            for port in ("D0", "D1"):
                yield name, port, ("posedge", domains.pin_clock(cell, "SCLK")), "data"
        elif kind == "MULT18X18D" and output_registered(cell, name):
            for port, bits in cell["connections"].items():
                live = any(isinstance(bit, int) for bit in bits)
                if cell["port_directions"][port] == "input" and not port.startswith(("CLK", "CE", "RST")) \
                        and live:
                    yield name, port, ("posedge", domains.pin_clock(cell, "CLK0")), "data"


# SYNCHRONIZERS
class Synchronizers:
    """First and later stages of the two-flop synchronizers, and the nets that they qualify."""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.first, self.exposed, self.cleared = {}, {}, set()
        for name, cell in netlist.cells.items():
            domain = domains.register_domain(name)
            if domain is None or self.enabled(cell):
                continue
            source = self.crossing(name, domain)
            if source is None:
                continue
            if self.feeds_only_stages(name, domain):
                self.first[name] = source
            else:
                self.exposed[name] = source
        # A clear is not a qualifier, so only clock crossings qualify what follows them.
        self.later = set()
        for name in set(self.first) - self.cleared:
            for load, port in self.q_loads(name):
                self.later.add(load)
        self.qualified = self.forward(self.later)

    @staticmethod
    def enabled(cell):
        bits = cell["connections"].get("CE", [])
        return param(cell, "CEMUX", "CE") in ("CE", "INV") and any(isinstance(b, int) for b in bits)

    def crossing(self, name, domain):
        """The other domain of a register or pin that drives the data input of a flip-flop with
        no logic between, or None. A register of the same clock counts when a reset of another
        domain can clear it and leave the flip-flop running."""
        bits = self.netlist.cells[name]["connections"].get("DI", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        driver, port = self.netlist.driver.get(bits[0], (None, None))
        kind = self.netlist.cells[driver]["type"] if driver else None
        if driver is None or kind == "TRELLIS_IO" or (kind == "EHXPLLL" and port == "LOCK"):
            return None, PADS
        if kind != "TRELLIS_FF":
            return None
        source = self.domains.register_domain(driver)
        if source[1] != domain[1]:
            return source
        clears = {(source[1], self.domains.foreign_clear(driver))}
        others = self.domains.uncleared(clears, name, domain[1])
        if not others:
            return None
        self.cleared.add(name)
        return min(others, key=str)

    def q_loads(self, name):
        bit = self.netlist.cells[name]["connections"]["Q"][0]
        return self.netlist.loads.get(bit, [])

    def feeds_only_stages(self, name, domain):
        """A first stage feeds only the data pin of one flip-flop of its own clock."""
        loads = self.q_loads(name)
        return len(loads) == 1 and loads[0][1] == "DI" and \
            self.domains.register_domain(loads[0][0]) == domain

    def other_loads(self, name, domain):
        """What a first stage feeds besides the second: the registers and memories reached
        through logic, and the other pins that it drives."""
        found, stack, seen, second = set(), [], set(), None
        for load, port in sorted(self.q_loads(name)):
            if second is None and port == "DI" and self.domains.register_domain(load) == domain:
                second = load
                continue
            stack.append((load, port))
        while stack:
            load, port = stack.pop()
            if (load, port) in seen:
                continue
            seen.add((load, port))
            cell = self.netlist.cells[load]
            if cell["type"] in ("LUT4", "CCU2C"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for bit in bits:
                            stack += self.netlist.loads.get(bit, [])
            elif cell["type"] == "TRELLIS_FF":
                found.add(self.netlist.base_name(cell["connections"]["Q"][0]))
            else:
                found.add(memory_unit(load) + port)
        return sorted(found)

    def forward(self, starts):
        """Nets reached from the later stages through logic and at most ENABLE_DEPTH further
        flip-flops of the same clock, as a set of clocks per net. Each level is finished
        before the next, so every flip-flop is reached at its least depth."""
        qualified = {}
        by_clock = {}
        for name in starts:
            by_clock.setdefault(self.domains.register_domain(name)[1], []).append(name)
        for clock, names in sorted(by_clock.items()):
            level, seen, reached = sorted(names), set(names), set()
            for _ in range(ENABLE_DEPTH + 1):
                following = []
                for name in level:
                    stack = [self.netlist.cells[name]["connections"]["Q"][0]]
                    while stack:
                        bit = stack.pop()
                        if bit in reached:
                            continue
                        reached.add(bit)
                        for load, _ in self.netlist.loads.get(bit, []):
                            cell = self.netlist.cells[load]
                            if cell["type"] in ("LUT4", "CCU2C"):
                                stack += [b for p, bits in cell["connections"].items()
                                          if cell["port_directions"][p] == "output" for b in bits]
                            elif (cell["type"] == "TRELLIS_FF" and load not in seen
                                  and self.domains.register_domain(load)[1] == clock):
                                seen.add(load)
                                following.append(load)
                level = sorted(following)
            for bit in reached:
                qualified.setdefault(bit, set()).add(clock)
        return qualified

    def qualifies(self, bits, clock):
        return any(clock in self.qualified.get(bit, ()) for bit in bits)


# CHECK
def memory_unit(name):
    """Instance path of the module that holds an inferred memory."""
    parts = name.split(".")
    while parts and parts[-1].isdigit():
        parts.pop()
    return ".".join(parts[:-1]) + "."


def listed(rows, source, target):
    """Rows of the crossing table that match a pair of (edge, clock)."""
    found = []
    for row in rows:
        source_edge, source_clock = split_edge(row[1])
        target_edge, target_clock = split_edge(row[2])
        if (source_clock == source[1] and target_clock == target[1]
                and source_edge in (None, source[0]) and target_edge in (None, target[0])):
            found.append(row)
    return found


def check(netlist, domains, rows):
    synchronizers = Synchronizers(netlist, domains)
    findings, seen_pairs = {}, set()

    def report(kind, source, target, where, bit, item=None):
        key = (kind, source[1], target[1], where, "endpoints" if item else "bits")
        item = item or (netlist.name(bit) if bit is not None else where)
        findings.setdefault(key, set()).add(item)

    def fault(cell, port, domain, role, bit, cleared):
        if role == "reset":
            if reset_stage(netlist, cell):
                return None
            return "asynchronous reset released without a synchronizer"
        if cell["name"] in synchronizers.first and port == "DI":
            return None
        # A clear lands at any time, so an enable or a qualifier cannot hold it off.
        if not cleared and synchronizers.qualifies({bit} | enables(cell, port), domain[1]):
            return None
        stage = port == "DI" and synchronizers.feeds_only_stages(cell["name"], domain)
        if stage and domains.sources(bit)[1]:
            return "logic in front of a synchronizer"
        if cell["name"] in synchronizers.exposed and port == "DI":
            loads = synchronizers.other_loads(cell["name"], domain)
            return "first flop of a synchronizer feeds " + (", ".join(loads) or "no second flop")
        return "unsynchronized"

    def enables(cell, port):
        """The clock enable of a pin, and a synchronous set or reset, which also gates it."""
        if cell["type"] == "DP16KD":
            pins = ["CE" + ebr_clock(cell, port)[-1]]
        elif cell["type"] == "TRELLIS_DPR16X4":
            pins = ["WRE"]
        elif param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
            pins = ["CE"]
        else:
            pins = ["CE", "LSR"]
        return {bit for pin in pins for bit in cell["connections"].get(pin, [])
                if isinstance(bit, int)}

    for name, port, domain, role in receivers(netlist, domains):
        cell = netlist.cells[name]
        for bit in cell["connections"].get(port, []):
            sources, _, clears = domains.sources(bit)
            foreign = {(source, False) for source in sources if source[1] != domain[1]}
            if role != "reset":
                foreign |= {(source, True) for source in domains.uncleared(clears, name, domain[1])}
            for source, cleared in foreign:
                matches = listed(rows, source, domain)
                if source[1] == PADS and not matches:
                    continue
                seen_pairs.update(row[0] for row in matches)
                label = (source[0], source[1] + " reset") if cleared else source
                if not matches:
                    report("crossing not in the list", label, domain, netlist.base_name(bit), bit)
                    continue
                if all("(synchronous)" in row[3] for row in matches):
                    continue
                problem = fault(cell, port, domain, role, bit, cleared)
                if not problem:
                    continue
                target = netlist.base_name(cell["connections"]["Q"][0]) \
                    if cell["type"] == "TRELLIS_FF" else memory_unit(name) + port
                if cleared and name not in synchronizers.exposed:
                    # Name the cleared registers, which is where a mend goes, and count the
                    # registers that read them.
                    where = ", ".join(domains.cleared_sources(bit, name, domain[1], source))
                    report(problem, label, domain, where or target, bit, target)
                else:
                    report(problem, label, domain, target, bit)

    # Dual-clock memories
    for name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            for write, read in memory_crossings(netlist, domains, cell):
                unit = memory_unit(name)
                matches = listed(rows, write, read)
                seen_pairs.update(row[0] for row in matches)
                if not matches:
                    report("dual-clock memory not in the list", write, read, unit, None)
                for source, target in ((write, read), (read, write)):
                    buses = pointer_buses(netlist, synchronizers, unit, source, target)
                    if not any("gray" in bus.lower() for bus in buses):
                        report("no Gray-coded pointer synchronized for the dual-clock memory",
                               source, target, unit.rstrip("."), None)

    unused = [row for row in rows if row[0] not in seen_pairs and PADS not in row[1:3]]
    return findings, unused


def memory_crossings(netlist, domains, cell):
    """Pairs of (write clock, read clock) of an EBR whose ports run on different clocks."""
    writes, reads = set(), set()
    for port, bits in cell["connections"].items():
        if port in ("WEA", "WEB") and bits and bits[0] != "0":
            writes.add("CLK" + port[-1])
        if port.startswith("DO") and any(netlist.loads.get(bit) for bit in bits):
            reads.add(ebr_clock(cell, port))
    pairs = set()
    for write in writes:
        for read in reads:
            source = ("posedge", domains.pin_clock(cell, write))
            target = ("posedge", domains.pin_clock(cell, read))
            if source[1] != target[1]:
                pairs.add((source, target))
    return sorted(pairs)


def pointer_buses(netlist, synchronizers, unit, source, target):
    """Names of the multi-bit buses that a unit synchronizes from one clock into another."""
    buses = {}
    for name, domain in synchronizers.first.items():
        if not name.startswith(unit) or domain[1] != source[1] or name in synchronizers.cleared:
            continue
        if synchronizers.domains.register_domain(name)[1] != target[1]:
            continue
        bit = netlist.cells[name]["connections"]["DI"][0]
        buses.setdefault(netlist.base_name(bit), set()).add(bit)
    return {bus for bus, bits in buses.items() if len(bits) > 1}


def finding_lines(findings):
    lines = []
    for (kind, source, target, where, noun), bits in sorted(findings.items()):
        count = f" ({len(bits)} {noun})" if len(bits) > 1 else ""
        if noun == "endpoints" and len(bits) == 1:
            count = f" into {next(iter(bits))}"
        lines.append(f"{source} -> {target}: {kind}: {where}{count}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Check that every clock crossing of the synthesized netlist is listed and "
                    "ends in a synchronizer or a register enabled from one.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--crossings", type=Path, required=True)
    parser.add_argument("--lpf", type=Path, required=True)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    try:
        data = load_json(args.netlist)
        _, lpf_clocks = read_lpf(args.lpf)
        netlist = Netlist(data)
        domains = Domains(netlist, ClockNames(lpf_clocks, data))
        findings, unused = check(netlist, domains, read_crossings(args.crossings))
    except FlowError as error:
        sys.exit(f"check_sync: {error}")

    # A row can be seen only in the routed timing, such as a path from an I/O cell clock.
    lines = [f"note: line {row[0]} ({row[1]} to {row[2]}) matches no crossing of the netlist"
             for row in unused]
    lines += finding_lines(findings) + [f"{len(findings)} clock crossing findings"]
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
