#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.path.insert(0, os.path.join(ROOT, "tb", "hram"))
import run as tb_run  # noqa: E402
import run_tests as unit_run  # noqa: E402


# TEST LIST

def top_tests(names, obj):
    tests = []
    default_obj = os.path.join(tb_run.OBJ, "")
    for name in names:
        if name not in tb_run.TESTS:
            sys.exit(f"tb/run.py has no test {name}")
        program, arguments, must_fail_with = tb_run.TESTS[name]
        if must_fail_with is not None:
            continue
        if not program.startswith(default_obj):
            sys.exit(f"{name}: binary {program} is not under {default_obj}")
        tests.append((name, os.path.join(obj, program[len(default_obj):]), arguments))
    return tests


def unit_tests(spec):
    path, obj, benches = spec.split(":")
    tests = []
    for name, (bench, must_fail_with, arguments) in unit_run.read_tests(path).items():
        if bench in benches.split(",") and must_fail_with is None:
            tests.append((name, os.path.join(obj, bench, "tb"), arguments))
    if not tests:
        sys.exit(f"{path}: no passing tests on {benches}")
    return tests


# RUNS

def run_one(test, out, timeout):
    name, program, arguments = test
    log_path = os.path.join(out, "logs", name + ".log")
    data_path = os.path.join(out, "data", name + ".dat")
    if os.path.exists(data_path):
        os.remove(data_path)
    if not os.path.exists(program):
        return name, False, f"no binary {os.path.relpath(program, ROOT)}"
    start = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run([program] + arguments + ["+verilator+coverage+file+" + data_path],
                                  cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, False, f"time-out after {timeout} s"
    with open(log_path, errors="replace") as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if code != 0 or "TEST PASSED" not in text or errors:
        return name, False, errors[0] if errors else f"exit code {code}, no TEST PASSED line"
    if not os.path.exists(data_path) or os.path.getsize(data_path) == 0:
        return name, False, "no coverage data written"
    return name, True, f"{time.time() - start:.1f} s"


# REPORT

def read_info(path):
    lines = {}
    source = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.relpath(os.path.realpath(line[3:]), ROOT)
                lines.setdefault(source, {})
            elif line.startswith("DA:") and source is not None:
                number, count = line[3:].split(",")[:2]
                number = int(number)
                lines[source][number] = max(lines[source].get(number, 0), int(count))
    return lines


def rtl_files():
    files = sorted(os.path.relpath(path, ROOT)
                   for path in glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"), recursive=True))
    return [path for path in files if not path.startswith("rtl/sim/")]


def report(info, target, out, notes):
    lines = read_info(info)
    rows = []
    failures = []
    for path in rtl_files():
        points = lines.get(path, {})
        with open(os.path.join(ROOT, path)) as handle:
            is_package = "\npackage " in "\n" + handle.read()
        if not points and not is_package:
            failures.append(f"{path} has no line coverage points, so no bench built it")
        covered = sum(1 for count in points.values() if count > 0)
        missed = sorted(number for number, count in points.items() if count == 0)
        rows.append((path, covered, len(points), missed))

    total = sum(row[2] for row in rows)
    covered = sum(row[1] for row in rows)
    percent = 100.0 * covered / total if total else 0.0
    text = [f"{'file':40} {'covered':>8} {'lines':>6} {'percent':>8}"]
    for path, hit, count, _ in rows:
        share = f"{100.0 * hit / count:.1f}" if count else "-"
        text.append(f"{path:40} {hit:8} {count:6} {share:>8}")
    text.append(f"{'total':40} {covered:8} {total:6} {percent:8.1f}")
    text.append(f"target {target:.0f} %: {'met' if percent >= target else 'missed'}")
    text.append("")
    text += notes
    text.append("")
    text.append("Least covered files, with their first missed lines:")
    ranked = sorted((row for row in rows if row[2]), key=lambda row: row[1] / row[2])
    for path, hit, count, missed in ranked[:8]:
        text.append(f"  {path} {100.0 * hit / count:.1f} %: {compress(missed)[:160]}")
    with open(os.path.join(out, "coverage.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if total == 0:
        failures.append("no line coverage points in the RTL")
    if percent < target:
        failures.append(f"line coverage {percent:.1f} % is under {target:.0f} %")
    return failures


def merge(paths, stem, out):
    merged = os.path.join(out, stem + ".dat")
    info = os.path.join(out, stem + ".info")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    if paths:
        subprocess.run(["verilator_coverage", "--write", merged] + paths, check=True,
                       stdout=subprocess.DEVNULL)
        subprocess.run(["verilator_coverage", "--write-info", info, merged], check=True,
                       stdout=subprocess.DEVNULL)
    return info if os.path.exists(info) else None


def locate_only(all_info, locate_info, other_info):
    every = read_info(all_info)
    locate = read_info(locate_info)
    other = read_info(other_info)
    rows = []
    for path in rtl_files():
        numbers = sorted(set(locate.get(path, {})) - set(other.get(path, {})))
        if numbers:
            hit = sum(1 for number in numbers if every.get(path, {}).get(number, 0) > 0)
            rows.append((path, hit, len(numbers)))
    return rows


def compress(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--obj", required=True, help="coverage builds of the tb benches")
    parser.add_argument("--tests", default="", help="tb/run.py test names")
    parser.add_argument("--locate-tests", default="",
                        help="tb/run.py test names that run on the bench built with HEAD_KIND=1")
    parser.add_argument("--unit", action="append", default=[],
                        help="test list:coverage build folder:bench,bench")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()

    locate_names = args.locate_tests.split()
    tests = top_tests(args.tests.split() + locate_names, args.obj)
    for spec in args.unit:
        tests += unit_tests(spec)
    if not tests:
        sys.exit("no tests to run")
    names = [test[0] for test in tests]
    if len(set(names)) != len(names):
        sys.exit("a test is listed twice")

    # Data left by an earlier run would be merged with this one's, so it is removed first.
    for folder in ("logs", "data"):
        path = os.path.join(args.out, folder)
        if folder == "data" and os.path.isdir(path):
            shutil.rmtree(path)
        os.makedirs(path, exist_ok=True)

    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, ok, note in pool.map(lambda test: run_one(test, args.out, args.timeout), tests):
            print(f"{'PASS' if ok else 'FAIL'} {name}: {note}", flush=True)
            if not ok:
                failures.append(f"test {name} failed")

    # Merge whatever was written, so a failing test still leaves a figure to look at.
    data = {name: os.path.join(args.out, "data", name + ".dat") for name in names}
    data = {name: path for name, path in data.items() if os.path.exists(path)}
    info = merge(sorted(data.values()), "merged", args.out)
    notes = ["Each RTL line is counted once over the lines that the coverage builds elaborate: every "
             "bench as CI builds it"
             + (", and the top-level bench with HEAD_KIND=1 as well" if locate_names else "")
             + ". A line is covered when a test on any build reaches it."]
    if locate_names:
        locate_info = merge(sorted(path for name, path in data.items() if name in locate_names),
                            "merged_locate", args.out)
        other_info = merge(sorted(path for name, path in data.items() if name not in locate_names),
                           "merged_classify", args.out)
        if info and locate_info and other_info:
            rows = locate_only(info, locate_info, other_info)
            hit = sum(row[1] for row in rows)
            count = sum(row[2] for row in rows)
            notes.append(f"{count} of these lines are elaborated only in the HEAD_KIND=1 build, "
                         f"{hit} of them covered:")
            notes += [f"  {path} {row_hit} of {row_count}" for path, row_hit, row_count in rows]
            if count == 0:
                failures.append("the HEAD_KIND=1 build adds no lines, so it did not elaborate "
                                "the locate head")
        else:
            failures.append("no coverage data from the locate tests or from the others")
    if info is None:
        failures.append("no merged coverage file")
    else:
        failures += report(info, args.target, args.out, notes)

    passed = len(tests) - sum(1 for failure in failures if failure.startswith("test "))
    print(f"{len(data)} coverage files from {len(tests)} tests, {passed} passed "
          f"({len(locate_names)} on the HEAD_KIND=1 build)")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
