#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
LPF = Path(__file__).resolve().parent.parent / "constraints" / "aq_top.lpf"

BANK_VCCIO = {0: 1.8, 1: 3.3, 2: 1.8, 3: 1.8, 6: 1.8, 7: 1.8, 8: 3.3}
IO_TYPE = {1.8: "LVCMOS18", 3.3: "LVCMOS33"}

# given out in this order, nearest the PCLK pin first
SENSOR_PORTS = ([f"d[{bit}]" for bit in range(8)]
                + ["href", "vsync", "scl", "sda", "reset_b", "pwdn"])

# SENSORS
# name, sensor index, bank, PCLKT function, rows that hold the other pins
SENSORS = [
    ("L0", 0, 7, "PCLKT7_1", (35, 38, 41, 44)),
    ("L1", 1, 6, "PCLKT6_1", (47, 50, 53, 56)),
    ("L2", 2, 6, "PCLKT6_0", (71, 74, 77, 80)),
    ("R0", 3, 2, "PCLKT2_1", (35, 38, 41, 44)),
    ("R1", 4, 3, "PCLKT3_1", (47, 50, 53, 56)),
    ("R2", 5, 3, "PCLKT3_0", (71, 74, 77, 80)),
]

# HYPERRAM, HOST LINK AND FLASH
# port, bank, (column, PIO) or required pin function
FIXED = [
    ("hr_dq[0]", 0, (9, "A")), ("hr_dq[1]", 0, (9, "B")),
    ("hr_dq[2]", 0, (11, "A")), ("hr_dq[3]", 0, (11, "B")),
    ("hr_ck", 0, (13, "A")), ("hr_ck_n", 0, (13, "B")),
    ("hr_dq[4]", 0, (15, "A")), ("hr_dq[5]", 0, (15, "B")),
    ("hr_dq[6]", 0, (18, "A")), ("hr_dq[7]", 0, (18, "B")),
    ("hr_rwds", 0, (6, "A")), ("hr_cs_n", 0, (6, "B")),
    ("hr_reset_n", 0, (20, "A")),
    ("qspi_cs_n", 1, (69, "A")),
    ("qspi_sclk", 1, "PCLKT1_0"),
    ("qspi_io[0]", 1, (74, "A")), ("qspi_io[1]", 1, (74, "B")),
    ("qspi_io[2]", 1, (76, "A")), ("qspi_io[3]", 1, (76, "B")),
    ("wake_n", 1, (78, "A")),
    ("reset_n", 1, (119, "A")),
    ("clk_ref", 1, "URC_GPLL1T_IN"),
    ("flash_cs_n", 8, "HOLDN/DI/BUSY/CSSPIN/CEN"),
    ("flash_mosi", 8, "D0/MOSI/IO0"),
    ("flash_miso", 8, "D1/MISO/IO1"),
    ("flash_wp_n", 8, "D2/IO2"),
    ("flash_hold_n", 8, "D3/IO3"),
]

# open-drain and idle-high lines are pulled up, lines that float low when idle are pulled down
PULL_UP = ("sen?_scl", "sen?_sda", "sen?_reset_b", "reset_n", "qspi_cs_n", "qspi_io[*]",
           "wake_n", "hr_cs_n", "hr_reset_n", "flash_*")
PULL_DOWN = ("sen?_d[*]", "sen?_pclk", "sen?_href", "sen?_vsync", "sen?_pwdn", "qspi_sclk",
             "hr_dq[*]", "hr_rwds")
FAST = ("hr_ck", "hr_ck_n", "hr_cs_n", "hr_dq[*]", "hr_rwds", "qspi_io[*]")

# CLOCK CONSTRAINTS
# net or port, MHz, kind
CLOCKS = [
    ("clk_ref", 25.0, "PORT"),
    ("u_clocks.clk_core", 90.0, "NET"),
    ("u_clocks.clk_ctrl", 50.0, "NET"),
    ("u_clocks.clk_hram", 100.0, "NET"),
    ("u_clocks.clk_hram_90", 100.0, "NET"),
    ("u_clocks.clk_hram_180", 100.0, "NET"),
    ("u_clocks.clk_hram_270", 100.0, "NET"),
] + [(f"sen{index}_pclk", 27.54, "PORT") for index in range(6)] + [
    ("qspi_sclk", 50.0, "PORT"),
]


class PlanError(Exception):
    pass


def load_pins():
    path = DATABASE / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise PlanError(f"{path} not found")
    iodb = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise PlanError(f"ball {ball} has no PIO metadata")
        pins[ball] = dict(ball=ball, row=site["row"], col=site["col"], pio=site["pio"],
                          bank=info["bank"], function=info.get("function", ""))
    return pins


def by_function(pins, bank, function):
    found = [p for p in pins.values() if p["bank"] == bank and p["function"] == function]
    if len(found) != 1:
        raise PlanError(f"bank {bank} has {len(found)} pins with function {function}")
    return found[0]


def by_site(pins, bank, col, pio, row=0):
    found = [p for p in pins.values()
             if p["bank"] == bank and p["col"] == col and p["pio"] == pio and p["row"] == row]
    if len(found) != 1:
        raise PlanError(f"bank {bank} has no bonded PIO at R{row}C{col}{pio}")
    return found[0]


def make_plan(pins):
    plan = {}

    # Sensors take their PCLK pin first, then the rest row by row with VREF pins last.
    for name, index, bank, pclk_function, rows in SENSORS:
        pclk = by_function(pins, bank, pclk_function)
        plan[f"sen{index}_pclk"] = pclk
        taken = {p["ball"] for p in plan.values()}
        reserved = {p["ball"] for _, _, b, f, _ in SENSORS if b == bank
                    for p in [by_function(pins, b, f)]}
        pool = [p for p in pins.values()
                if p["bank"] == bank and p["row"] in rows
                and p["ball"] not in taken and p["ball"] not in reserved]
        pool.sort(key=lambda p: (p["function"].startswith("VREF"), -p["row"] if bank in (7, 2)
                                 else p["row"], p["pio"]))
        if len(pool) < len(SENSOR_PORTS):
            raise PlanError(f"sensor {name}: bank {bank} rows {rows} hold {len(pool)} free pins, "
                            f"{len(SENSOR_PORTS)} needed")
        for port, pin in zip(SENSOR_PORTS, pool):
            plan[f"sen{index}_{port}"] = pin

    # fixed interfaces
    for port, bank, where in FIXED:
        if isinstance(where, str):
            plan[port] = by_function(pins, bank, where)
        else:
            plan[port] = by_site(pins, bank, *where)
    return plan


def check_plan(plan, pins):
    errors = []
    used = {}
    for port, pin in plan.items():
        if pin["ball"] in used:
            errors.append(f"{pin['ball']} used by {used[pin['ball']]} and {port}")
        used[pin["ball"]] = port
        if pin["bank"] not in BANK_VCCIO:
            errors.append(f"{port} on {pin['ball']} in bank {pin['bank']}, which has no VCCIO in the plan")

    # every sensor in one bank, PCLK on a PCLKT pin of that bank
    for name, index, bank, _, _ in SENSORS:
        group = {port: pin for port, pin in plan.items() if port.startswith(f"sen{index}_")}
        if len(group) != 15:
            errors.append(f"sensor {name} has {len(group)} pins, 15 expected")
        banks = {pin["bank"] for pin in group.values()}
        if banks != {bank}:
            errors.append(f"sensor {name} spans banks {sorted(banks)}")
        if not plan[f"sen{index}_pclk"]["function"].startswith(f"PCLKT{bank}_"):
            errors.append(f"sen{index}_pclk is not on a PCLKT pin of bank {bank}")

    expectations = [
        ("qspi_sclk", lambda p: p["function"].startswith("PCLKT1_")),
        ("clk_ref", lambda p: p["function"] == "URC_GPLL1T_IN" and p["bank"] == 1),
        ("reset_n", lambda p: p["bank"] == 1),
        ("flash_cs_n", lambda p: "CSSPIN" in p["function"].split("/")),
        ("flash_mosi", lambda p: "MOSI" in p["function"].split("/")),
        ("flash_miso", lambda p: "MISO" in p["function"].split("/")),
        ("flash_wp_n", lambda p: p["function"].split("/")[0] == "D2"),
        ("flash_hold_n", lambda p: p["function"].split("/")[0] == "D3"),
    ]
    for port, rule in expectations:
        if not rule(plan[port]):
            errors.append(f"{port} on {plan[port]['ball']} ({plan[port]['function']}) breaks its pin rule")
    for port, pin in plan.items():
        if port.startswith("hr_") and pin["bank"] != 0:
            errors.append(f"{port} is not in bank 0")
        if port.startswith(("qspi_", "wake_n")) and pin["bank"] != 1:
            errors.append(f"{port} is not in bank 1")
    if (plan["hr_ck"]["col"], plan["hr_ck"]["pio"]) != (plan["hr_ck_n"]["col"], "A") \
            or plan["hr_ck_n"]["pio"] != "B":
        errors.append("hr_ck and hr_ck_n are not the A and B pins of one PIO pair")

    return errors


def check_lpf(text, pins):
    """The written LPF must give every port one ball and one standard, one VCCIO per bank."""
    errors = []
    bank_of = {ball: pin["bank"] for ball, pin in pins.items()}
    balls, standards = {}, {}
    for statement in re.sub(r"#.*", "", text).split(";"):
        words = statement.split()
        if words[:2] == ["LOCATE", "COMP"]:
            port, ball = words[2].strip('"'), words[4].strip('"')
            if port in balls:
                errors.append(f"{port} is located twice")
            balls[port] = ball
        elif words[:2] == ["IOBUF", "PORT"]:
            attributes = dict(word.split("=") for word in words[3:])
            standards[words[2].strip('"')] = attributes.get("IO_TYPE")
    used = {}
    for port, ball in balls.items():
        if ball in used:
            errors.append(f"ball {ball} is used by {used[ball]} and {port}")
        used[ball] = port
    if set(balls) != set(standards):
        errors.append("the ports with a LOCATE differ from the ports with an IOBUF")
    by_bank = {}
    for port, ball in balls.items():
        by_bank.setdefault(bank_of.get(ball), set()).add(standards.get(port))
    for bank, types in by_bank.items():
        expected = IO_TYPE.get(BANK_VCCIO.get(bank))
        if types != {expected}:
            errors.append(f"bank {bank} has the standards {sorted(map(str, types))}, not {expected}")
    return errors


def io_type(pin):
    return IO_TYPE[BANK_VCCIO[pin["bank"]]]


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]"))
               for pattern in patterns)


def pull_mode(port):
    if matches(port, PULL_UP):
        return "UP"
    if matches(port, PULL_DOWN):
        return "DOWN"
    return "NONE"


def port_order(plan):
    def key(port):
        if port.startswith("sen"):
            return (1, int(port[3]), port)
        group = ("clk_ref", "reset_n", "hr_", "qspi_", "wake_n", "flash_")
        for rank, prefix in enumerate(group):
            if port.startswith(prefix):
                return (0 if rank < 2 else rank, 0, port)
        return (9, 0, port)
    return sorted(plan, key=key)


def render_lpf(plan):
    lines = [f"# Generated by tools/pinplan.py from the Trellis iodb.json of {DEVICE} {PACKAGE}. "
             "Do not edit.", ""]
    lines += ["# CONFIGURATION",
              "SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE "
              "SLAVE_PARALLEL_PORT=DISABLE;", ""]
    lines.append("# CLOCKS")
    for target, mhz, kind in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{target}" {mhz:.2f} MHz;')
    sections = [
        ("REFERENCE AND HOST RESET", lambda p: p in ("clk_ref", "reset_n")),
    ]
    for name, index, bank, _, _ in SENSORS:
        sections.append((f"SENSOR {name}, BANK {bank}",
                         lambda p, index=index: p.startswith(f"sen{index}_")))
    sections += [
        ("HYPERRAM, BANK 0", lambda p: p.startswith("hr_")),
        ("HOST LINK, BANK 1", lambda p: p.startswith("qspi_") or p == "wake_n"),
        ("CONFIGURATION FLASH, BANK 8", lambda p: p.startswith("flash_")),
    ]
    ordered = port_order(plan)
    for title, member in sections:
        lines += ["", f"# {title}"]
        for port in ordered:
            if not member(port):
                continue
            pin = plan[port]
            attributes = [f"IO_TYPE={io_type(pin)}", f"PULLMODE={pull_mode(port)}"]
            if matches(port, FAST):
                attributes.append("SLEWRATE=FAST")
            lines.append(f'LOCATE COMP "{port}" SITE "{pin["ball"]}";')
            lines.append(f'IOBUF PORT "{port}" {" ".join(attributes)};')
    return "\n".join(lines) + "\n"


def render_table(plan):
    rows = []
    for port in port_order(plan):
        pin = plan[port]
        rows.append(f"{port:16} {pin['ball']:5} {pin['bank']:2} R{pin['row']}C{pin['col']}{pin['pio']:3} "
                    f"{io_type(pin):9} {pull_mode(port):5} {pin['function']}")
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the LPF of aq_top.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed LPF instead of writing it")
    parser.add_argument("--table", action="store_true", help="print the pin table")
    parser.add_argument("--output", type=Path, default=LPF)
    args = parser.parse_args()

    try:
        pins = load_pins()
        plan = make_plan(pins)
    except PlanError as error:
        sys.exit(f"pinplan: {error}")
    errors = check_plan(plan, pins)
    if errors:
        sys.exit("pinplan: " + "\npinplan: ".join(errors))

    text = render_lpf(plan)
    errors = check_lpf(text, pins)
    if args.check and args.output.is_file():
        errors += check_lpf(args.output.read_text(), pins)
    if errors:
        sys.exit("pinplan: " + "\npinplan: ".join(errors))
    if args.table:
        sys.stdout.write(render_table(plan))
    elif args.check:
        if not args.output.is_file() or args.output.read_text() != text:
            sys.exit(f"pinplan: {args.output} is missing or differs from the plan; run tools/pinplan.py")
        print(f"pinplan: {len(plan)} ports, {args.output} matches the plan")
    else:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
        print(f"pinplan: {len(plan)} ports written to {args.output}")


if __name__ == "__main__":
    main()
