#!/usr/bin/env python3
"""Run the CI stages, compare their results with the known misses, and print one closing line."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "ci")
KNOWN = os.path.join(ROOT, "tests", "known_misses.tsv")

# STAGES
# Each stage is (name, command, kind). A "make" stage is one test; a "tb" stage
# reports PASS and FAIL lines; a "pytest" stage reports through its JUnit file.
# The simulation lane and the flow lane run side by side, each stage after stage.
SIMULATION = [
    ("tb", "make -C tb ci", "tb"),
]
FLOW = [
    ("pytest", "python3 -m pytest -q -p no:cacheprovider --junitxml={build}/pytest.xml "
               "tests flow", "pytest"),
    ("lint", "make lint", "make"),
    ("pins_check", "make pins-check", "make"),
    ("synth_pack", "make pack-check", "make"),
    ("boundary", "make boundary-check", "make"),
    ("sync", "make sync-check", "make"),
    ("shell_netlist", "make shell-netlist", "make"),
    ("formal", "make formal", "make"),
    ("icarus_build", "make -C signoff four-state-build", "make"),
    ("planted", "python3 tools/plant_bugs.py run --workdir {build}", "tb"),
]
STAGES = SIMULATION + FLOW


def read_known():
    with open(KNOWN, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")]
    for row in rows:
        if not row.get("test") or not row.get("reason"):
            sys.exit(f"{KNOWN}: a row needs a test and a reason")
    return {row["test"]: row["reason"] for row in rows}


def parse_tb(stage, text):
    results = {}
    for line in text.splitlines():
        match = re.match(r"^(PASS|FAIL) ([\w./-]+)", line)
        if match:
            results[f"{stage}/{match.group(2)}"] = match.group(1) == "PASS"
        match = re.match(r"^row (\d+): ", line)
        if match and stage == "planted":
            results[f"{stage}/row{match.group(1)}"] = ": caught (" in line
    return results


def parse_pytest(stage, path):
    results = {}
    tree = ElementTree.parse(path)
    for case in tree.iter("testcase"):
        name = f"{stage}/{case.get('classname')}.{case.get('name')}"
        bad = any(child.tag in ("failure", "error") for child in case)
        skipped = any(child.tag == "skipped" for child in case)
        results[name] = not bad and not skipped
    return results


def run_stage(name, command, kind):
    start = time.time()
    log_path = os.path.join(BUILD, name + ".log")
    command = command.format(build=BUILD)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(log_path, errors="replace") as log:
        text = log.read()
    if kind == "make":
        found = {name: status == 0}
    elif kind == "pytest":
        xml = os.path.join(BUILD, "pytest.xml")
        found = parse_pytest(name, xml) if os.path.exists(xml) else {}
    else:
        found = parse_tb(name, text)
    # A stage that failed without naming a failed test fails as a whole.
    if not found or (status != 0 and all(found.values())):
        found[f"{name}/stage"] = False
    passed = sum(found.values())
    print(f"stage {name}: {passed} passed, {len(found) - passed} failed, exit {status}, "
          f"{time.time() - start:.0f} s, log {os.path.relpath(log_path, ROOT)}", flush=True)
    return found


def run_lane(lane):
    found = {}
    for stage in lane:
        found.update(run_stage(*stage))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated stage names")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    known = read_known()
    stages = STAGES
    if args.only:
        stages = [stage for stage in STAGES if stage[0] in args.only.split(",")]

    results = {}
    lanes = [[stage for stage in lane if stage in stages] for lane in (SIMULATION, FLOW)]
    with ThreadPoolExecutor(max_workers=2) as pool:
        for found in pool.map(run_lane, lanes):
            results.update(found)

    # KNOWN MISSES
    unexpected = []
    for test, ok in sorted(results.items()):
        if not ok and test in known:
            print(f"known miss {test}: {known[test]}")
        elif not ok:
            print(f"FAIL {test}")
            unexpected.append(test)
    for test in sorted(known):
        stage = test.split("/")[0]
        if any(stage == s[0] for s in stages) and results.get(test) is True:
            print(f"FAIL {test}: listed as a known miss but passed, so the list is stale")
            unexpected.append(test)
        elif any(stage == s[0] for s in stages) and test not in results:
            print(f"FAIL {test}: listed as a known miss but did not run")
            unexpected.append(test)

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"known misses: {sum(1 for t, ok in results.items() if not ok and t in known)}, "
          f"unexpected failures: {len(unexpected)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
