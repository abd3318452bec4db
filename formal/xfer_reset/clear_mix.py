#!/usr/bin/env python3
"""Give the reset-free flip-flops of a unit mixed views of an asynchronous clear, and skew its release."""
import argparse
import json
import sys

GATES_WITH_RESET = {"$_DFF_PN0_": "0", "$_DFF_PN1_": "1"}
PLAIN_FF = "$_DFF_P_"


def fail(message):
    sys.exit(f"clear_mix: {message}")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
            + [b for cell in self.cells.values() for bits in cell["connections"].values()
               for b in bits if isinstance(b, int)])
        self.serial = 0
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for b in cell["connections"][port]:
                        if isinstance(b, int):
                            self.driver[b] = name

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def cell(self, kind, connections, directions, parameters=None, hint="cell"):
        self.serial += 1
        name = f"$clear_mix${hint}${self.serial}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters or {},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        for port, direction in directions.items():
            if direction == "output":
                for b in connections[port]:
                    self.driver[b] = name

    def gate(self, kind, **inputs):
        y = self.bit()
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        connections = {port: [b] for port, b in inputs.items()}
        connections["Y"] = [y]
        self.cell(kind, connections, directions, hint=kind.strip("$_"))
        return y

    def flop(self, clock, data, reset=None, value="0"):
        q = self.bit()
        self.module["netnames"][f"$clear_mix$q${q}"] = {
            "hide_name": 1, "bits": [q], "attributes": {"init": value}}
        if reset is None:
            self.cell(PLAIN_FF, {"C": [clock], "D": [data], "Q": [q]},
                      {"C": "input", "D": "input", "Q": "output"}, hint="ff")
        else:
            self.cell("$_DFF_PN0_", {"C": [clock], "R": [reset], "D": [data], "Q": [q]},
                      {"C": "input", "R": "input", "D": "input", "Q": "output"}, hint="ff")
        return q

    def free(self, kind, width):
        bits = [self.bit() for _ in range(width)]
        self.cell(kind, {"Y": bits}, {"Y": "output"}, {"WIDTH": format(width, "032b")},
                  hint=kind.strip("$"))
        return bits

    def net_bit(self, name):
        if name not in self.module["netnames"]:
            fail(f"no net {name}")
        bits = self.module["netnames"][name]["bits"]
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"net {name} is not a single driven bit")
        return bits[0]

    def is_flop(self, cell):
        return "DFF" in cell["type"] or "LATCH" in cell["type"] or cell["type"].startswith("$_SR")


def add_domain(netlist, clock_name, reset_name, unit, skew):
    cells = netlist.cells
    clock = netlist.net_bit(clock_name)
    reset = netlist.net_bit(reset_name)

    def in_unit(cell):
        return cell["attributes"].get("src", "").split(":")[0].split("/")[-1] == unit

    # Flip-flops of this clock
    cleared, readers = {}, []
    for name, cell in list(cells.items()):
        if not netlist.is_flop(cell) or cell["connections"].get("C") != [clock]:
            continue
        kind = cell["type"]
        if kind in GATES_WITH_RESET and cell["connections"]["R"] == [reset]:
            cleared[cell["connections"]["Q"][0]] = name
        elif kind == PLAIN_FF:
            if in_unit(cell):
                readers.append(name)
        elif kind not in GATES_WITH_RESET:
            fail(f"flip-flop {name} of {clock_name} has type {kind}, which this script does not model")
    unit_cleared = [name for name in cleared.values() if in_unit(cells[name])]
    if not unit_cleared or not readers:
        fail(f"{unit} has {len(unit_cleared)} cleared and {len(readers)} reset-free flip-flops on {clock_name}")

    # SKEW
    # Each cleared flip-flop of the unit takes the domain reset or a copy released one edge
    # later, chosen once for the run.
    own_reset = {name: reset for name in cleared.values()}
    if skew:
        late = netlist.flop(clock, data=reset, reset=reset)
        choice = netlist.free("$anyconst", len(unit_cleared))
        for name, pick in zip(unit_cleared, choice):
            own_reset[name] = netlist.gate("$_MUX_", A=reset, B=late, S=pick)
            cells[name]["connections"]["R"] = [own_reset[name]]

    # Value of a cleared flip-flop as if the clear had not come
    old_values = {}

    def old_value(bit):
        if bit not in old_values:
            cell = cells[cleared[bit]]
            value = GATES_WITH_RESET[cell["type"]]
            data = cell["connections"]["D"][0]
            old_values[bit] = netlist.flop(
                clock, netlist.gate("$_MUX_", A=value, B=data, S=own_reset[cleared[bit]]), value=value)
        return old_values[bit]

    # First edge after the clear. Both domains start in reset, so the first edge is not one.
    reset_at_edge = netlist.flop(clock, reset)
    first_edge = netlist.gate("$_ANDNOT_", A=reset_at_edge, B=reset)

    def is_source(bit):
        return bit in netlist.driver and not netlist.is_flop(cells[netlist.driver[bit]])

    def reaches(bit, seen):
        if not isinstance(bit, int) or bit in seen:
            return False
        seen.add(bit)
        if bit in cleared:
            return True
        if not is_source(bit):
            return False
        cell = cells[netlist.driver[bit]]
        return any(reaches(b, seen) for port, d in cell["port_directions"].items()
                   if d == "input" for b in cell["connections"][port])

    # MIX
    # At the first edge after the clear, every reset-free flip-flop of the unit whose input cone
    # holds a cleared flip-flop reads a copy of that cone of its own, in which each cleared
    # flip-flop is either cleared or at its old value, chosen freely for each of them.
    mixed_readers, mixed_sources = 0, 0
    for name in readers:
        data = cells[name]["connections"]["D"][0]
        if not reaches(data, set()):
            continue
        copies = {}

        def copy(bit):
            nonlocal mixed_sources
            if not isinstance(bit, int):
                return bit
            if bit in copies:
                return copies[bit]
            if bit in cleared:
                choice = netlist.free("$anyseq", 1)[0]
                keep_old = netlist.gate("$_AND_", A=first_edge, B=choice)
                copies[bit] = netlist.gate("$_MUX_", A=bit, B=old_value(bit), S=keep_old)
                mixed_sources += 1
                return copies[bit]
            if not is_source(bit):
                copies[bit] = bit
                return bit
            cell = cells[netlist.driver[bit]]
            connections = {}
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    connections[port] = [copy(b) for b in cell["connections"][port]]
                else:
                    connections[port] = [netlist.bit() for _ in cell["connections"][port]]
            netlist.cell(cell["type"], connections, dict(cell["port_directions"]),
                         dict(cell["parameters"]), hint="cone")
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for old, new in zip(cell["connections"][port], connections[port]):
                        if isinstance(old, int):
                            copies[old] = new
            return copies[bit]

        cells[name]["connections"]["D"] = [copy(data)]
        mixed_readers += 1

    print(f"clear_mix: {clock_name}: {len(cleared)} cleared flip-flops, {len(unit_cleared)} of them in "
          f"{unit}{' and released late or not' if skew else ''}; {mixed_readers} of its "
          f"{len(readers)} reset-free flip-flops read {mixed_sources} mixed sources")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", nargs=3, action="append", required=True,
                        metavar=("CLOCK", "RESET", "SOURCE"),
                        help="clock net, its reset net and the source file of the unit")
    parser.add_argument("--skew", action="store_true")
    args = parser.parse_args()

    with open(args.netlist_in) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top}")
    others = [m for m in design["modules"] if m != args.top and
              not design["modules"][m].get("attributes", {}).get("blackbox")]
    if others:
        fail(f"the netlist is not flat: {', '.join(others)}")
    netlist = Netlist(design["modules"][args.top])
    for clock, reset, unit in args.domain:
        add_domain(netlist, clock, reset, unit, args.skew)
    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
