import json
import os
import re

# DEVICE ROWS
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
MEMORY_ROW = EBR_ROWS[3]

# STRIPS
LEFT = (2, 13)           # slice columns of the left side strip
RIGHT = (113, 124)       # slice columns of the right side strip
CENTRE = (14, 112)       # core columns outside the band rows
TOP = (2, 9)             # rows of the top strip, above the first DSP row
BOTTOM = (83, 93)        # rows below the shell memory row
TOP_SPLIT = 72           # last column of the HyperRAM part of the top strip
LOADER_END = 44          # last column of the loader block below the memory row
SIDE_BLOCK_END = 26      # last row of the top strips' blocks in the side strips

# Capture EBRs sit at the ends of each engine's EBR row.
LEFT_END_SITES = (4, 6)
RIGHT_END_SITES = (118, 120)
BAND_SITES = (8, 116)

# REGIONS
# Logic rectangles are (x0, y0, x1, y1), EBR sites (row, x0, x1), DSP rows by number.
# The heap placer clamps a cell to the bounding box of its region's bels, so every region
# must be one compact block. The memories of the HyperRAM and host units therefore get
# their own blocks beside EBR row 82 instead of sharing a region with the top strip.
BAND_ROWS = ((TOP[1] + 1, 33), (35, 57), (59, 81))
SIDE_ROWS = ((TOP[1] + 1, 41), (42, 66), (67, 93))

REGIONS = {}
for band, (y0, y1) in enumerate(BAND_ROWS):
    REGIONS[f"engine{band}"] = dict(slices=[(CENTRE[0], y0, CENTRE[1], y1)],
                                    ebr=[(EBR_ROWS[band], *BAND_SITES)], dsp=[DSP_ROWS[band]])
for band, (y0, y1) in enumerate(SIDE_ROWS):
    REGIONS[f"side_l{band}"] = dict(slices=[(LEFT[0], y0, LEFT[1], y1)],
                                    ebr=[(EBR_ROWS[band], *LEFT_END_SITES)])
for band, (y0, y1) in enumerate(SIDE_ROWS):
    REGIONS[f"side_r{band}"] = dict(slices=[(RIGHT[0], y0, RIGHT[1], y1)],
                                    ebr=[(EBR_ROWS[band], *RIGHT_END_SITES)])
REGIONS["top_left"] = dict(slices=[(LEFT[0], TOP[0], TOP_SPLIT, TOP[1])])
REGIONS["top_right"] = dict(slices=[(TOP_SPLIT + 1, TOP[0], RIGHT[1], TOP[1])])
REGIONS["bottom_left"] = dict(slices=[(CENTRE[0], BOTTOM[0], LOADER_END, BOTTOM[1])],
                              ebr=[(MEMORY_ROW, 13, LOADER_END)])
REGIONS["hram_memory"] = dict(slices=[(LOADER_END + 1, BOTTOM[0], CENTRE[1], BOTTOM[1])],
                              ebr=[(MEMORY_ROW, LOADER_END + 1, 80)])
REGIONS["host_memory"] = dict(slices=[], ebr=[(MEMORY_ROW, 82, 111)])

# RESERVED TILES
# nextpnr requires all eight flip-flops of a tile to share clock and set/reset. The heap
# placer legalises the flip-flops that no LUT feeds last, and by then every tile of a shell
# region holds a flip-flop of the region's main sets, so a reset synchronizer or a
# second-clock register finds no tile. Each shell region therefore sets aside a block for
# its minor control sets (see reserve_sets), at its centre. The blocks of the top strips also
# take one large set each, the clk_ctrl logic of the HyperRAM unit and the register file of
# the host, so they are taken from the top of the side strips, where they add the tiles that
# the top strip lacks. The boundary check counts a reserved block as part of its region.
RESERVE = (8, 2)         # columns and rows of a centre block
OUTER_BLOCKS = {"top_left": ("side_l0", (LEFT[0], TOP[1] + 1, LEFT[1], SIDE_BLOCK_END)),
                "top_right": ("side_r0", (RIGHT[0], TOP[1] + 1, RIGHT[1], SIDE_BLOCK_END))}
SMALL_SET = 8            # flip-flops in one tile
OUTER_SETS = {"top_left": "clk_ctrl", "top_right": "u_host.u_regs.rst_n"}   # clock or set/reset net


def split(rectangle, block):
    x0, y0, x1, y1 = rectangle
    bx0, by0, bx1, by1 = block
    parts = [(x0, y0, x1, by0 - 1), (x0, by1 + 1, x1, y1), (x0, by0, bx0 - 1, by1), (bx1 + 1, by0, x1, by1)]
    return [(a, b, c, d) for a, b, c, d in parts if a <= c and b <= d]


def carve(name, block):
    rectangles = REGIONS[name]["slices"]
    inside = [rectangle for rectangle in rectangles if rectangle[0] <= block[0] and rectangle[1] <= block[1]
              and block[2] <= rectangle[2] and block[3] <= rectangle[3]]
    if len(inside) != 1:
        raise RuntimeError(f"block {block} does not lie in one rectangle of region {name}")
    REGIONS[name]["slices"] = [rectangle for rectangle in rectangles if rectangle != inside[0]]
    REGIONS[name]["slices"] += split(inside[0], block)


SHELL_REGIONS = [name for name in REGIONS if not name.startswith("engine") and REGIONS[name]["slices"]]
for name, (side, block) in OUTER_BLOCKS.items():
    carve(side, block)
    REGIONS[f"{name}_reserved"] = dict(slices=[block])
for name in SHELL_REGIONS:
    if name in OUTER_BLOCKS:
        continue
    x0, y0, x1, y1 = REGIONS[name]["slices"][0]
    left, top = (x0 + x1 + 1 - RESERVE[0]) // 2, (y0 + y1 + 1 - RESERVE[1]) // 2
    while any(row in DSP_ROWS + EBR_ROWS for row in range(top, top + RESERVE[1])):
        top -= 1
    block = (left, top, left + RESERVE[0] - 1, top + RESERVE[1] - 1)
    carve(name, block)
    REGIONS[f"{name}_reserved"] = dict(slices=[block])

# HYPERRAM CAPTURE
# The four capture flip-flops of a DQ or RWDS pin are fed by one DELAYF and must see routed
# delays within the read budget of each other, so each pin gets a block of 2 by 2 tiles at
# its pad in row 0, one tile for each of its four clocks. Pins A and B of one pad column are
# stacked. The LUT that inverts the CK enable for hr_ck_n sits with the enable.
PIN_BLOCKS = {"rwds": 6, "dq0": 9, "dq1": 9, "dq2": 11, "dq3": 11, "dq4": 15, "dq5": 15, "dq6": 18,
              "dq7": 18}             # first column, the column of the pad
CK_COLUMN = 13
CAPTURE_STAGES = ("capture_0", "capture_90", "capture_180", "capture_270", "held_270")
CAPTURE = []
for pin, column in PIN_BLOCKS.items():
    top = TOP[0] + 2 if pin in ("dq1", "dq3", "dq5", "dq7") else TOP[0]
    block = (column, top, column + 1, top + 1)
    index = 8 if pin == "rwds" else int(pin[2:])
    carve("top_left", block)
    REGIONS[f"hram_{pin}"] = dict(slices=[block])
    CAPTURE += [(f"u_hram.u_phy.g_pin[{index}].{stage}_", f"hram_{pin}") for stage in CAPTURE_STAGES]
carve("top_left", (CK_COLUMN, TOP[0], CK_COLUMN, TOP[0]))
REGIONS["hram_ck"] = dict(slices=[(CK_COLUMN, TOP[0], CK_COLUMN, TOP[0])])
CAPTURE += [("u_hram.u_phy.ck_enable_fall_", "hram_ck"), ("u_hram.u_phy.u_ck_n_", "hram_ck")]

# QSPI INPUT REGISTERS
# IO[3:0] of the host link are taken into flip-flops beside their pads (X74 and X76 of row 0)
# before any logic, with the register that holds a write's last nibble, so that the pad to
# flip-flop route is short and the same on every layout.
QSPI_BLOCK = (74, TOP[0], 75, TOP[0] + 1)
carve("top_right", QSPI_BLOCK)
REGIONS["qspi_pads"] = dict(slices=[QSPI_BLOCK])
CAPTURE += [("u_host.u_qspi.pad_q_", "qspi_pads"), ("u_host.u_qspi.held_tail_", "qspi_pads")]

# UNITS BY INSTANCE PREFIX
# The first matching prefix wins, so sub-instances come before their unit. The clk_hram reset
# synchronizer sits with the HyperRAM unit, because its release reaches the falling-edge CK
# enable in half a clk_hram period.
UNITS = [("u_hram.g_stream[", "hram_memory"),
         ("u_engine0.", "engine0"), ("u_head0.", "engine0"),
         ("u_engine1.", "engine1"), ("u_head1.", "engine1"),
         ("u_engine2.", "engine2"), ("u_head2.", "engine2"),
         ("u_xfer.", "engine1"), ("band_load_", "engine1"),
         ("u_host.g_busy[0].gray", "engine0"), ("u_host.g_busy[1].gray", "engine1"),
         ("u_host.g_busy[2].gray", "engine2"),
         ("u_clocks.u_hram_reset.", "top_left"),
         ("u_hram.", "top_left"), ("u_host.", "top_right"), ("u_clocks.", "top_right"),
         ("u_loader.", "bottom_left")]
for index, side in enumerate(("l0", "l1", "l2", "r0", "r1", "r2")):
    for unit in ("u_capture", "u_i2c", "u_clkmon"):
        UNITS.append((f"{unit}{index}.", f"side_{side}"))
    UNITS.append((f"g_sensor[{index}].", f"side_{side}"))
UNITS = CAPTURE + UNITS

# The loader's clk_core registers drive all three engines without a register on the engine
# side, so they sit in the middle band. A LUT of the unit goes with them when every flip-flop
# that it reaches backward and forward through LUTs alone is clocked by clk_core, because the
# logic between those registers would otherwise cross the boundary twice.
CORE_SIDE = [("u_loader.", "engine1")]
CORE_CLOCK = "clk_core"
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")

# The prefetch buffer is written from registers and read on clk_ctrl, and the result log is
# read on clk_ctrl, so both reach row 82 from the top strip and only their EBRs leave it.
MEMORY_ONLY = [("u_hram.u_prefetch.", "hram_memory"), ("u_host.", "host_memory")]

WIDE_NET = 64
LUT_RAM = re.compile(r"(.*)\$(DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$")
INFER_PASSES = 8

SLICE_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
EBR_TYPES = {"DP16KD"}
DSP_TYPES = {"MULT18X18D", "ALU54B"}


def region_of(x, y, kind, spec):
    if kind == "slice":
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in spec["slices"])
    if kind == "ebr":
        return any(y == row and x0 <= x <= x1 for row, x0, x1 in spec.get("ebr", []))
    return y in spec.get("dsp", [])


def build_regions():
    members = {name: [] for name in REGIONS}
    kinds = {name: {} for name in REGIONS}
    for bel in ctx.getBels():
        bel_type = str(ctx.getBelType(bel))
        if bel_type in SLICE_TYPES:
            kind = "slice"
        elif bel_type in EBR_TYPES:
            kind = "ebr"
        elif bel_type in DSP_TYPES:
            kind = "dsp"
        else:
            continue
        loc = ctx.getBelLocation(bel)
        for name, spec in REGIONS.items():
            if region_of(loc.x, loc.y, kind, spec):
                members[name].append(bel)
                kinds[name][bel_type] = kinds[name].get(bel_type, 0) + 1
    for name, bels in members.items():
        if not bels:
            raise RuntimeError(f"region {name} holds no bel")
        # An empty rectangle, so the region holds exactly the bels added below.
        ctx.createRectangularRegion(name, 0, 0, -1, -1)
        for bel in bels:
            ctx.addBelToRegion(name, bel)
    return members, kinds


def unit_region(cell_name):
    for prefix, region in UNITS:
        if cell_name.startswith(prefix):
            return region
    return None


def net_members():
    # The bindings' user list can neither be iterated nor indexed past a removed user, so
    # the cells on each net are collected from the cell side instead.
    members = {}
    for _, cell in ctx.cells:
        for _, port in cell.ports:
            if port.net is not None:
                members.setdefault(str(port.net.name), []).append(cell)
    return members


def neighbour_cells(cell):
    """Cells on the same nets, leaving out clock, reset and other wide nets."""
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        members = NET_MEMBERS.get(str(net.name), [])
        if len(members) > WIDE_NET + 1:
            continue
        yield from members


def carry_groups(cells):
    """Split cells into carry chains, joined through their FCI and FCO nets. The LUTs of one
    LUT RAM form a group as well."""
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        for port_name, port in cell.ports:
            if str(port_name) not in ("FCI", "FCO") or port.net is None:
                continue
            for other in NET_MEMBERS.get(str(port.net.name), []):
                if str(other.name) in parent:
                    parent[root(str(other.name))] = root(name)
    memories = {}
    for name in cells:
        match = LUT_RAM.match(name)
        if match:
            parent[root(name)] = root(memories.setdefault(match.group(1), name))
    groups = {}
    for name in cells:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


def assign_cells():
    placeable = SLICE_TYPES | EBR_TYPES | DSP_TYPES
    assigned, loose, overridden = {}, {}, set()
    for name, cell in ctx.cells:
        if str(cell.type) not in placeable:
            continue
        region = unit_region(str(name))
        if str(cell.type) == "TRELLIS_FF" and CORE_CLOCK in net_name(cell, "CLK"):
            region = next((side for prefix, side in CORE_SIDE if str(name).startswith(prefix)), region)
        core_side = next((side for prefix, side in CORE_SIDE if str(name).startswith(prefix)), None)
        if core_side and str(cell.type) == "TRELLIS_COMB" and core_clocked(cell):
            region = core_side
        if str(cell.type) in EBR_TYPES:
            region = next((side for prefix, side in MEMORY_ONLY if str(name).startswith(prefix)), region)
        if region is not None and region != unit_region(str(name)):
            overridden.add(str(name))
        if region is None:
            loose[str(name)] = cell
        else:
            assigned[str(name)] = region

    # No LUT feeds the output registers of an EBR, so the heap placer legalises them after the
    # logic of their unit has taken every tile. They sit beside their EBR instead, where its
    # region has logic tiles, and need no reserved tiles there.
    beside_memory = set()
    for name, cell in ctx.cells:
        if str(cell.type) != "TRELLIS_FF" or driver_type(cell, "M") not in EBR_TYPES:
            continue
        region = assigned.get(str(cell.ports["M"].net.driver.cell.name))
        if region is not None and REGIONS[region]["slices"] and assigned.get(str(name)) != region:
            loose.pop(str(name), None)
            assigned[str(name)] = region
            overridden.add(str(name))
            beside_memory.add(str(name))

    # The packer renames the cells it splits (carry chains among them), so those take the
    # region that most of their neighbours have, a whole carry chain at a time.
    inferred = {}
    groups = carry_groups(loose)
    for _ in range(INFER_PASSES):
        waiting = []
        for group in groups:
            votes = {}
            for name in group:
                for other in neighbour_cells(loose[name]):
                    region = assigned.get(str(other.name)) or inferred.get(str(other.name))
                    if region is not None:
                        votes[region] = votes.get(region, 0) + 1
            if votes:
                region = max(sorted(votes), key=votes.get)
                inferred.update({name: region for name in group})
            else:
                waiting.append(group)
        if len(waiting) == len(groups):
            break
        groups = waiting

    placement = dict(assigned, **inferred)
    moved = reserve_sets(placement, beside_memory)
    moved.update(follow_registers(placement))
    moved.update(follow_loads(placement))
    moved = {name: placement[name] for name in overridden | set(moved)}
    return placement, inferred, moved, len(loose) - len(inferred)


def core_clocked(lut):
    """Whether every flip-flop that a LUT reaches through LUTs alone, backward and forward, is
    clocked by CORE_CLOCK. A carry cell stays with its chain."""
    if net_name(lut, "FCI") or net_name(lut, "FCO"):
        return False
    stack, seen, found = [(lut, True), (lut, False)], set(), False
    while stack:
        cell, backward = stack.pop()
        for _, port in cell.ports:
            net = port.net
            if net is None or str(net.name) in CONSTANT_NETS:
                continue
            driver = net.driver.cell
            if (driver is not None and str(driver.name) == str(cell.name)) == backward:
                continue
            for other in [driver] if backward else NET_MEMBERS.get(str(net.name), []):
                if other is None:
                    return False
                if str(other.type) == "TRELLIS_FF":
                    if CORE_CLOCK not in net_name(other, "CLK"):
                        return False
                    found = True
                elif str(other.type) != "TRELLIS_COMB":
                    return False
                elif str(other.name) != str(cell.name) and (str(other.name), backward) not in seen:
                    seen.add((str(other.name), backward))
                    stack.append((other, backward))
    return found


def reserve_sets(placement, beside_memory):
    """Move the minor control sets of each region into its reserved block: the sets in which
    no flip-flop is fed by a LUT and, in the top strips, the set named in OUTER_SETS.

    A top strip keeps its larger unfed sets, such as the retiming registers of the HyperRAM
    unit, because its block lies in the side strip, where they would stretch clk_hram paths.
    """
    sets = {}
    for name, cell in ctx.cells:
        region = placement.get(str(name))
        if str(cell.type) != "TRELLIS_FF" or f"{region}_reserved" not in REGIONS or str(name) in beside_memory:
            continue
        entry = sets.setdefault((region,) + tile_key(cell), dict(cells=[], fed=False))
        entry["cells"].append(str(name))
        entry["fed"] |= driver_type(cell, "DI") == "TRELLIS_COMB"
    moved = {}
    for key, entry in sets.items():
        outer = key[0] in OUTER_SETS
        small = len(entry["cells"]) < SMALL_SET
        large = outer and any(OUTER_SETS[key[0]] in net for net in key[1:3])
        if large or (not entry["fed"] and (small or not outer)):
            moved.update({name: f"{key[0]}_reserved" for name in entry["cells"]})

    # The packer pairs a LUT with a flip-flop that it feeds, so a flip-flop stays where it is
    # when its LUT, or the carry chain of that LUT, also feeds a flip-flop that stays.
    combs, cells = {}, {}
    for name, cell in ctx.cells:
        cells[str(name)] = cell
        if str(cell.type) == "TRELLIS_COMB":
            combs[str(name)] = cell
    chains = {name: group[0] for group in carry_groups(combs) for name in group}
    loads = {}
    for name, cell in cells.items():
        if str(cell.type) == "TRELLIS_FF" and name in placement and driver_type(cell, "DI") == "TRELLIS_COMB":
            loads.setdefault(chains[str(cell.ports["DI"].net.driver.cell.name)], []).append(name)
    for group in loads.values():
        if len({moved.get(name, placement[name]) for name in group}) > 1:
            for name in group:
                moved.pop(name, None)

    need = {}
    for name, region in moved.items():
        slices = need.setdefault(region, {}).setdefault(tile_key(cells[name]), {})
        slices[slice_key(cells[name])] = slices.get(slice_key(cells[name]), 0) + 1
    tiles = {region: sum(-(-sum((n + 1) // 2 for n in slices.values()) // 4) for slices in sets.values())
             for region, sets in need.items()}
    full = [region for region, count in tiles.items()
            if count > sum((x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in REGIONS[region]["slices"])]
    if full:
        raise RuntimeError(f"reserved blocks too small: {', '.join(full)}")
    placement.update(moved)
    print(f"region reserve: {len(moved)} flip-flops in {sum(tiles.values())} reserved tiles")
    return moved


def follow_loads(placement):
    """Move a LUT, or its whole carry chain, into an outer reserved block when all its loads
    lie there, so that the logic of the moved sets leaves the top strip with them."""
    combs = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "TRELLIS_COMB" and placement.get(str(name)) in OUTER_BLOCKS:
            combs[str(name)] = cell
    groups = carry_groups(combs)
    moved = {}
    for _ in range(INFER_PASSES):
        found = 0
        for group in groups:
            region = f"{placement[group[0]]}_reserved"
            if group[0] in moved or any(placement[name] + "_reserved" != region for name in group):
                continue
            loads = set()
            for name in group:
                for _, port in combs[name].ports:
                    net = port.net
                    if net is None or net.driver.cell is None or str(net.driver.cell.name) != name:
                        continue
                    loads.update(str(other.name) for other in NET_MEMBERS.get(str(net.name), [])
                                 if str(other.name) not in group)
            if loads and all(moved.get(load, placement.get(load)) == region for load in loads):
                moved.update({name: region for name in group})
                found += 1
        if not found:
            break
    placement.update(moved)

    # The write port of a LUT RAM sits in the tile of its LUTs.
    for name, cell in ctx.cells:
        match = LUT_RAM.match(str(name))
        region = placement.get(f"{match.group(1)}$DPRAM_COMB0") if match else None
        if str(cell.type) == "TRELLIS_RAMW" and region is not None and placement.get(str(name)) != region:
            placement[str(name)] = moved[str(name)] = region
    print(f"region loads: {len(moved)} LUTs moved to the outer block that holds all their loads")
    return moved


def follow_registers(placement):
    """Move a LUT, or its whole carry chain, into the region of the flip-flops it feeds.

    The packer puts a LUT into the slice of a flip-flop whose data input it drives, so the two
    must share a region or the pair cannot be legalised. This catches unregistered unit outputs
    and the constant drivers, which have no instance prefix."""
    loads = {}
    for name, cell in ctx.cells:
        if str(cell.type) != "TRELLIS_FF" or str(name) not in placement:
            continue
        try:
            net = cell.ports["DI"].net
        except KeyError:
            continue
        if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
            continue
        loads.setdefault(str(net.driver.cell.name), set()).add(placement[str(name)])
    combs = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "TRELLIS_COMB":
            combs[str(name)] = cell
    moved, split = {}, []
    for group in carry_groups(combs):
        targets = set().union(*(loads.get(name, set()) for name in group))
        if len(targets) > 1:
            split.append(group[0])
            continue
        region = targets.pop() if targets else None
        if region is not None and any(placement.get(name) != region for name in group):
            moved.update({name: region for name in group})
    placement.update(moved)
    print(f"region pairs: {len(moved)} LUTs moved to the region of the flip-flops they feed")
    if split:
        raise RuntimeError(f"LUTs feed flip-flops in several regions: {', '.join(split[:8])}")
    return moved


def param(cell, key):
    try:
        return str(cell.params[key])
    except (KeyError, IndexError, RuntimeError):
        return ""


def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except (KeyError, IndexError, RuntimeError):
        return ""
    return str(net.name) if net is not None else ""


def tile_key(cell):
    return (net_name(cell, "CLK"), net_name(cell, "LSR"), param(cell, "CLKMUX"), param(cell, "LSRMUX"),
            param(cell, "SRMODE"))


def slice_key(cell):
    return (net_name(cell, "CE"), param(cell, "CEMUX"), param(cell, "GSR"))


def driver_type(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return ""
    return str(net.driver.cell.type) if net is not None and net.driver.cell is not None else ""


def demand(placement):
    """Slice sites that each region's cells need under the ECP5 packing rules."""
    need = {name: dict(luts=0, ram_tiles=0, ebr=0, dsp=0, sets={}) for name in REGIONS}
    for name, cell in ctx.cells:
        region = placement.get(str(name))
        if region is None:
            continue
        entry, kind = need[region], str(cell.type)
        if kind == "TRELLIS_COMB":
            entry["luts"] += 1
        elif kind == "TRELLIS_RAMW":
            entry["ram_tiles"] += 1
        elif kind in EBR_TYPES:
            entry["ebr"] += 1
        elif kind in DSP_TYPES:
            entry["dsp"] += 1
        elif kind == "TRELLIS_FF":
            # All eight flip-flops of a tile share clock and set/reset, the two of a slice also
            # share clock enable.
            slices = entry["sets"].setdefault(tile_key(cell), {})
            slices[slice_key(cell)] = slices.get(slice_key(cell), 0) + 1
    return need


def check_capacity(placement, kinds):
    problems = []
    for name, entry in demand(placement).items():
        tiles = kinds[name].get("TRELLIS_RAMW", 0)
        # LUT RAM takes slices A and B, and slice C holds its write port.
        luts = entry["luts"] + 2 * entry["ram_tiles"]
        ff_tiles = sum(-(-sum((n + 1) // 2 for n in slices.values()) // 4)
                       for slices in entry["sets"].values())
        ebr, dsp = kinds[name].get("DP16KD", 0), kinds[name].get("MULT18X18D", 0)
        print(f"region {name}: LUT {luts} of {8 * tiles} ({100 * luts // max(8 * tiles, 1)}%), "
              f"FF tiles {ff_tiles} of {tiles} in {len(entry['sets'])} control sets, "
              f"EBR {entry['ebr']} of {ebr}, MULT18 {entry['dsp']} of {dsp}")
        if luts > 8 * tiles or ff_tiles > tiles or entry["ebr"] > ebr or entry["dsp"] > dsp:
            problems.append(name)
    if problems:
        raise RuntimeError(f"regions {', '.join(problems)} cannot hold their cells")


# FROZEN SHELL
# The packer names the carry cells that it adds from one counter over the whole design, so a
# core change would rename them in the shell. They are named after the nearest carry cell of
# the netlist instead, with the number of steps along the chain.
ADDED_CARRY = "$nextpnr_CCU2C_"
FROZEN_COLUMNS = ["cell", "type", "bel"]


def stable_names(links):
    names = {}
    for name in links:
        if not name.startswith(ADDED_CARRY):
            continue
        for direction, mark in ((1, "<"), (0, ">")):
            steps, other = 0, name
            while other is not None and other.startswith(ADDED_CARRY):
                other = links.get(other, (None, None))[direction]
                steps += 1
            if other is not None:
                names[name] = f"{other}{mark}{steps}"
                break
        else:
            raise RuntimeError(f"carry cell {name} has no neighbour from the netlist")
    return names


def carry_links():
    links = {}
    for name, cell in ctx.cells:
        try:
            net = cell.ports["FCI"].net
        except (KeyError, IndexError, RuntimeError):
            continue
        if net is None or net.driver.cell is None:
            continue
        previous = str(net.driver.cell.name)
        links.setdefault(str(name), [None, None])[0] = previous
        links.setdefault(previous, [None, None])[1] = str(name)
    return links


def read_frozen(path):
    frozen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields == FROZEN_COLUMNS or not line.strip():
                continue
            if len(fields) != 3:
                raise RuntimeError(f"{path}:{number}: expected cell, type and BEL")
            frozen[fields[0]] = (fields[1], fields[2])
    if not frozen:
        raise RuntimeError(f"{path} holds no cell")
    return frozen


# The shell is chosen by name alone, so that both images freeze the same cells whatever the
# region rules do with them. The packer's own cells are left out, because it pairs the constant
# drivers with a shell flip-flop in one image and with a core flip-flop in the other.
def shell_cell(name, kind):
    """Whether a placed cell, by its stable name, is frozen with the shell."""
    if kind not in SLICE_TYPES | EBR_TYPES | DSP_TYPES or name.startswith("$"):
        return False
    region = unit_region(name)
    return region is None or not region.startswith("engine")


def partner_bel(bel):
    """The flip-flop BEL beside a LUT BEL of one slice, or the LUT BEL beside a flip-flop."""
    if ".K" in bel:
        return bel.replace(".K", ".FF")
    return bel.replace(".FF", ".K")


def free_pair(near, taken):
    """The free LUT BEL nearest to a BEL whose flip-flop BEL beside it is free as well."""
    x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", near).groups())
    best = None
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != "TRELLIS_COMB" or bel in taken or partner_bel(bel) in taken:
            continue
        loc = ctx.getBelLocation(bel)
        distance = abs(loc.x - x) + abs(loc.y - y)
        if best is None or distance < best[0]:
            best = (distance, bel)
    if best is None:
        raise RuntimeError(f"no free slice for a LUT near {near}")
    return best[1]


def unpair(cell):
    """Feed a flip-flop through M instead of DI, which takes it out of its LUT's slice."""
    net = str(cell.ports["DI"].net.name)
    ctx.disconnectPort(str(cell.name), "DI")
    try:
        cell.ports["M"]
    except (KeyError, IndexError, RuntimeError):
        cell.addInput("M")
    ctx.connectPort(net, str(cell.name), "M")

    # The packer records the data input in SD, and the bitstream takes it from there. The
    # trailing space makes the value a string, as the packer writes it.
    cell.setParam("SD", "0 ")


def freeze_shell(path):
    """Bind every shell cell to its frozen BEL, which the placer then leaves alone, and return
    the BEL of every cell that is bound."""
    names = stable_names(carry_links())
    cells, shell = {}, set()
    for name, cell in ctx.cells:
        stable = names.get(str(name), str(name))
        cells[stable] = cell
        if shell_cell(stable, str(cell.type)):
            shell.add(stable)
    frozen = read_frozen(path)
    problems = [f"{name} is frozen but not in the design" for name in sorted(set(frozen) - set(cells))]
    problems += [f"{name} is frozen but not a shell cell"
                 for name in sorted(set(frozen) & (set(cells) - shell))]
    problems += [f"{name} is a shell cell but not frozen" for name in sorted(shell - set(frozen))]
    problems += [f"{name} is {cells[name].type}, frozen as {kind}" for name, (kind, _) in sorted(frozen.items())
                 if name in cells and str(cells[name].type) != kind]
    if problems:
        raise RuntimeError(f"the netlist does not match the shell placement of {path}, "
                           f"{len(problems)} differences: {'; '.join(problems[:8])}")

    # PACKED PAIRS
    # The heap placer places a LUT and the flip-flop that the packer paired with it (on DI) as
    # one cluster, and stops when only one of the two is bound. The packer pairs the constant
    # drivers, and a carry cell with one of two flip-flops, differently in each image, so each
    # pair is made to agree with the frozen BELs here. A frozen flip-flop away from its LUT is fed
    # through M, and a free partner of a frozen cell is bound beside it.
    bels = {name: bel for name, (_, bel) in frozen.items()}
    taken = set(bels.values())
    stable_of = {str(cell.name): stable for stable, cell in cells.items()}
    chained = {name for name, link in carry_links().items() if any(link)}
    added, unpaired = {}, []
    for name, cell in sorted(cells.items()):
        if str(cell.type) != "TRELLIS_FF" or driver_type(cell, "DI") != "TRELLIS_COMB":
            continue
        lut = stable_of[str(cell.ports["DI"].net.driver.cell.name)]
        if name in bels and lut in bels:
            if partner_bel(bels[lut]) != bels[name]:
                unpair(cell)
                unpaired.append(name)
        elif name in bels:
            if str(cells[lut].name) in chained:
                raise RuntimeError(f"flip-flop {name} is frozen but its carry cell {lut} is not")
            if partner_bel(bels[name]) in taken:
                unpair(cell)
                unpaired.append(name)
                added[lut] = free_pair(bels[name], taken)
            else:
                added[lut] = partner_bel(bels[name])
            taken.update((added[lut], partner_bel(added[lut])))
        elif lut in bels:
            if partner_bel(bels[lut]) in taken:
                raise RuntimeError(f"flip-flop {name} is paired with frozen LUT {lut}, whose slice is full")
            added[name] = partner_bel(bels[lut])
            taken.add(added[name])

    bound = {}
    for name, bel in list(bels.items()) + list(added.items()):
        cells[name].setAttr("BEL", bel)
        bound[str(cells[name].name)] = bel
    print(f"shell freeze: {len(bels)} cells bound to their BELs from {path}, {len(added)} free partners "
          f"bound beside them ({', '.join(sorted(added)[:4])}), {len(unpaired)} flip-flops fed through M "
          f"({', '.join(unpaired[:4])})")
    return bound


# The flow scripts import the tables above, and nextpnr runs the rest.
if __name__ == "__main__":
    NET_MEMBERS = net_members()
    members, kinds = build_regions()
    placement, inferred, moved, loose = assign_cells()
    for name in REGIONS:
        print(f"region {name}: {len(members[name])} bels, "
              f"{sum(1 for region in placement.values() if region == name)} cells constrained")
    print(f"region none: {len(inferred)} cells placed by their neighbours, {loose} left free")
    check_capacity(placement, kinds)

    # A bound cell takes the region that holds its BEL. The rules above count the cells of a region,
    # and the constant drivers and some engine cells join shell regions, so they can give a frozen
    # cell another region in the locate image than in the run that fixed it.
    frozen_shell = os.environ.get("AQ_SHELL_PLACEMENT")
    if frozen_shell:
        holder = {bel: name for name, bels in members.items() for bel in bels}
        for name, bel in freeze_shell(frozen_shell).items():
            region = holder.get(bel)
            if region is None or region == unit_region(name):
                moved.pop(name, None)
            else:
                moved[name] = region
            if region is None:
                placement.pop(name, None)
            else:
                placement[name] = region
    for name, region in placement.items():
        ctx.constrainCellToRegion(name, region)

    dump = os.environ.get("AQ_REGION_DUMP")
    if dump:
        counts = {name: sum(1 for region in placement.values() if region == name) for name in REGIONS}
        with open(dump, "w") as handle:
            json.dump(dict(regions=REGIONS, units=UNITS, bels=kinds, cells=counts, inferred=inferred,
                           moved=moved, loose=loose),
                      handle, indent=1, sort_keys=True)
