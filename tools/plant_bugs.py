#!/usr/bin/env python3
"""Draw planted faults into a committed table, and check that CI catches each."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

TABLE = "tests/planted_bugs.tsv"
FIELDS = ["id", "file", "occurrence", "operator", "original", "mutated", "check"]

# FAULT OPERATORS
SWAPS = {
    "relational": [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), ("<", "<="), (">", ">=")],
    "arithmetic": [("+", "-"), ("-", "+")],
    "logical": [("&&", "||"), ("||", "&&")],
    "shift": [(">>>", ">>"), (">>", "<<"), ("<<", ">>")],
    "io_type": [("LVCMOS18", "LVCMOS33"), ("LVCMOS33", "LVCMOS18")],
}
OPERATORS = ["relational", "arithmetic", "logical", "shift", "constant", "condition", "io_type", "frequency"]

SKIP = re.compile(r"^\s*(//|#|$|module\b|endmodule|import\b|localparam\b|parameter\b|input\b|output\b|inout\b|logic\b|wire\b|typedef\b)")


def strip_comment(line):
    return re.split(r"//|#", line, maxsplit=1)[0]


def mutate(line, operator, rng):
    """Return the faulty line, or None where the operator does not apply."""
    code = strip_comment(line)
    tail = line[len(code):]
    if operator in SWAPS:
        options = []
        for old, new in SWAPS[operator]:
            for match in re.finditer(re.escape(old), code):
                start, end = match.span()
                before = code[start - 1] if start else " "
                after = code[end] if end < len(code) else " "
                # whole operators only, not part of <=, ->, <<, >>> and so on
                if operator != "io_type" and (before in "<>=!&|+-" or after in "<>=&|+-"):
                    continue
                # a non-blocking assignment is not a comparison
                if old in ("<=", "<") and code[start:start + 2] == "<=" and \
                        re.match(r"^\s*(else\s+)?(if\s*\(.*\)\s*)?[\w.\[\]:+ -]+$", code[:start]):
                    continue
                options.append((start, end, new))
        if not options:
            return None
        start, end, new = rng.choice(options)
        return code[:start] + new + code[end:] + tail
    if operator == "constant":
        options = [m for m in re.finditer(r"(?<![\w'.])(\d+)(?![\w.'])", code)]
        if not options:
            return None
        match = rng.choice(options)
        value = int(match.group(1)) + 1
        return code[:match.start()] + str(value) + code[match.end():] + tail
    if operator == "condition":
        match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", code)
        if not match:
            return None
        return code[:match.start(1)] + "!(" + match.group(1) + ")" + code[match.end(1):] + tail
    if operator == "frequency":
        match = re.search(r"FREQUENCY\s+(NET|PORT)\s+\S+\s+([\d.]+)\s*MHZ", code, re.IGNORECASE)
        if not match:
            return None
        value = float(match.group(2)) / 2
        return code[:match.start(2)] + f"{value:g}" + code[match.end(2):] + tail
    raise ValueError(f"unknown operator {operator}")


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def find_line(lines, original, occurrence):
    hits = [index for index, line in enumerate(lines) if line.strip() == original]
    if len(hits) < occurrence:
        return None
    return hits[occurrence - 1]


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    with open(args.file) as handle:
        lines = handle.read().split("\n")
    operators = args.operators.split(",") if args.operators else OPERATORS
    for operator in operators:
        if operator not in OPERATORS:
            sys.exit(f"unknown operator {operator}")
    first, last = 1, len(lines)
    if args.lines:
        first, last = (int(part) for part in args.lines.split("-"))
    candidates = []
    for index, line in enumerate(lines):
        if not first <= index + 1 <= last:
            continue
        if SKIP.match(line) and "FREQUENCY" not in line and "IO_TYPE" not in line:
            continue
        for operator in operators:
            if mutate(line, operator, random.Random(0)) is not None:
                candidates.append(index)
                break
    if len(candidates) < args.count:
        sys.exit(f"{args.file}: only {len(candidates)} lines can take a fault")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    # A fault that the table already holds is passed over, and the next line taken.
    seen = {(row["file"], row["original"], row["mutated"]) for row in rows}
    drawn = 0
    for index in rng.sample(candidates, len(candidates)):
        if drawn == args.count:
            break
        line = lines[index]
        applicable = [op for op in operators if mutate(line, op, random.Random(0)) is not None]
        operator = rng.choice(applicable)
        faulty = mutate(line, operator, rng)
        original = line.strip()
        if (args.file, original, faulty.strip()) in seen:
            continue
        seen.add((args.file, original, faulty.strip()))
        occurrence = [l.strip() for l in lines[:index + 1]].count(original)
        rows.append({"id": str(next_id), "file": args.file, "occurrence": str(occurrence),
                     "operator": operator, "original": original, "mutated": faulty.strip(),
                     "check": args.check})
        print(f"row {next_id}: {args.file}:{index + 1} {operator}: {faulty.strip()}")
        next_id += 1
        drawn += 1
    if drawn < args.count:
        sys.exit(f"{args.file}: only {drawn} new faults could be drawn")
    write_table(args.table, rows)


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                           check=True, capture_output=True).stdout.decode().split("\0")
    for name in filter(None, files):
        if not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit(f"{args.table}: no rows")
    if args.id:
        rows = [row for row in rows if row["id"] in args.id.split(",")]
    missed = 0
    baseline = {}
    for row in rows:
        # The check must pass on the unchanged tree, or a failure would prove nothing.
        if row["check"] not in baseline:
            work = tempfile.mkdtemp(prefix="baseline_", dir=args.workdir)
            copy_tree(work)
            try:
                status = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
            baseline[row["check"]] = status == 0
            print(f"baseline {row['check']}: {'passes' if status == 0 else f'fails (exit {status})'}"
                  f" on the unchanged tree", flush=True)
            if status == 0 or not args.keep:
                shutil.rmtree(work, ignore_errors=True)
        if not baseline[row["check"]]:
            print(f"row {row['id']}: {row['file']} {row['operator']}: not judged, its check "
                  f"fails without the fault")
            missed += 1
            continue
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        index = find_line(lines, row["original"], int(row["occurrence"]))
        if index is None:
            print(f"row {row['id']}: line not found in {row['file']}: {row['original']}")
            missed += 1
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        work = tempfile.mkdtemp(prefix=f"planted{row['id']}_", dir=args.workdir)
        copy_tree(work)
        lines[index] = indent + row["mutated"]
        with open(os.path.join(work, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        start = time.time()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True,
                                    timeout=args.timeout)
            status = result.returncode
            output = (result.stdout + result.stderr).decode(errors="replace")
        except subprocess.TimeoutExpired:
            status, output = None, "time-out"
        seconds = time.time() - start
        with open(os.path.join(work, "planted.log"), "w") as handle:
            handle.write(output)
        if status is None:
            verdict = "time-out, counted as missed"
            missed += 1
        elif status == 0:
            verdict = "MISSED"
            missed += 1
        else:
            verdict = "caught"
        print(f"row {row['id']}: {row['file']} {row['operator']}: {verdict} "
              f"({row['check']}, exit {status}, {seconds:.0f} s, log {work}/planted.log)")
        if status != 0 and status is not None and not args.keep:
            shutil.rmtree(work, ignore_errors=True)
    caught = len(rows) - missed
    print(f"planted faults: {caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--file", required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--operators")
    d.add_argument("--check", required=True)
    d.add_argument("--lines", help="draw only from lines FIRST-LAST of the file (1-based)")
    r = sub.add_parser("run")
    r.add_argument("--id")
    r.add_argument("--timeout", type=int, default=1800)
    r.add_argument("--workdir", default=None)
    r.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
