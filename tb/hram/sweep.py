#!/usr/bin/env python3
"""Run the read-eye test of the HyperRAM unit bench over eye positions and tCKD values."""
import argparse
import itertools
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import hram_eye  # noqa: E402


def run_point(binary, logs, tckd, board, extra, timeout, name=None):
    name = name or f"eye_tckd{tckd}_board{board}"
    log_path = os.path.join(logs, name + ".log")
    command = [binary, "+test=eye", f"+hram_tckd_ps={tckd}", f"+eye_board_ps={board}"] + extra
    start = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.time() - start
    with open(log_path, errors="replace") as log:
        text = log.read()

    ready = re.search(r"ready (after (\d+) us|never), training restarted (\d+) times", text)
    taps = [int(value) for value in re.findall(r"NOTE: taps (\d+) at ", text)]
    errors = [line[len("ERROR: "):] for line in text.splitlines() if line.startswith("ERROR: ")]
    passed = code == 0 and "TEST PASSED" in text and not errors and ready is not None
    if code is None:
        errors.insert(0, f"time-out after {timeout} s")
    elif ready is None:
        errors.insert(0, "no training line in the log")
    return {
        "tckd": tckd, "board": board, "passed": passed, "seconds": seconds,
        "ready_us": ready.group(2) if ready and ready.group(2) else "-",
        "restarts": ready.group(3) if ready else "-",
        "taps": ",".join(str(value) for value in taps) or "-",
        "error": errors[0] if errors else ("" if passed else f"exit code {code}"),
        "log": os.path.relpath(log_path, ROOT),
    }


# DUTY SWEEP

DUTY_PS = 500                          # every duty term, the specification's bound
SPREAD_PS = 900                        # routed 700 and clock phase error 200
ROUTED_PS = 700
DRIVE_PS = 2000                        # every controller output to the device
COARSE_STEP_PS = 500


def pll_b(rtl):
    """Phase settings of PLL B in the clock unit of the RTL, in ps after CLKOP, and the outputs
    that it enables."""
    path = os.path.join(rtl, "shell", "aq_clocks.sv")
    with open(path) as handle:
        text = handle.read()
    start = text.find("u_pll_b")
    block = text[text.rfind("EHXPLLL", 0, start):start]
    if start < 0 or not block:
        sys.exit(f"FAIL: no EHXPLLL u_pll_b in {path}")

    def setting(name, default=None):
        match = re.search(rf"\.{name}\s*\(\s*\"?(\w+)\"?\s*\)", block)
        if not match:
            if default is None:
                sys.exit(f"FAIL: {name} of u_pll_b not found in {path}")
            return default
        return match.group(1)

    divider = int(setting("CLKOP_DIV"))
    vco = 10000 / divider
    outputs = {}
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        enabled = setting(f"{output}_ENABLE", "ENABLED" if output == "CLKOP" else "DISABLED")
        if enabled != "ENABLED":
            continue
        if int(setting(f"{output}_DIV")) != divider:
            sys.exit(f"FAIL: {output} of u_pll_b does not run at the clk_hram rate")
        outputs[output] = (int(setting(f"{output}_CPHASE")) + int(setting(f"{output}_FPHASE")) / 8) * vco
    base = outputs["CLKOP"]
    return {output: at - base for output, at in outputs.items()}


def capture_design(phases):
    """Capture clocks and duty terms of the RTL's PHY. Each term is (name, plusarg or None),
    and a capture edge is (output, edge, duty term or None, carries the phase error)."""
    if "CLKOS2" in phases and "CLKOS3" in phases:
        name = "rising edges of four clocks"
        capture = [("CLKOP", "rise", None, False), ("CLKOS", "rise", None, True),
                   ("CLKOS2", "rise", None, False), ("CLKOS3", "rise", None, True)]
        terms = [("clk_hram falling", "+pll_b_clkop_duty_ps"),
                 ("clk_hram_90 falling", "+pll_b_clkos_duty_ps"),
                 ("clk_hram_180 falling", "+pll_b_clkos2_duty_ps"),
                 ("clk_hram_270 falling", "+pll_b_clkos3_duty_ps"),
                 ("CK high time at the device", None), ("spread", None)]
        phase_outputs = ("CLKOS", "CLKOS3")
    elif "CLKOS" in phases:
        name = "both edges of clk_hram and clk_hram_90"
        capture = [("CLKOP", "rise", None, False), ("CLKOS", "rise", None, True),
                   ("CLKOP", "fall", "clk_hram falling", False),
                   ("CLKOS", "fall", "clk_hram_90 falling", True)]
        terms = [("clk_hram falling", "+pll_b_clkop_duty_ps"),
                 ("clk_hram_90 falling", "+pll_b_clkos_duty_ps"),
                 ("CK high time at the device", None), ("spread", None)]
        phase_outputs = ("CLKOS",)
    else:
        sys.exit("FAIL: PLL B of the RTL gives no clk_hram_90")
    read_terms = {term for _, _, term, _ in capture if term} | {"CK high time at the device", "spread"}
    return {"name": name, "capture": capture, "terms": terms, "read_terms": read_terms,
            "phase_outputs": phase_outputs}


def point_settings(design, phases, tckd, board, signs):
    """Plusargs of one point, its eye position and the widest run that the model gives for it."""
    value = dict(zip([term for term, _ in design["terms"]], signs))
    spread = value["spread"] * SPREAD_PS
    ck_high = value["CK high time at the device"] * DUTY_PS
    duty_90 = value["clk_hram_90 falling"] * DUTY_PS

    # The capture clocks of phases 1 and 3 move by the whole spread. CK leaves on clk_hram_90,
    # so the board takes the routed part back and CK keeps the clock phase error alone. The
    # board also sets the CK high time at the device to the term, whatever clk_hram_90 gives.
    plusargs = ["+eye_drift_ps=0", f"+eye_drive_ps={DRIVE_PS}",
                f"+eye_ck_ps={DRIVE_PS - value['spread'] * ROUTED_PS}",
                f"+eye_ck_high_ps={ck_high - duty_90}"]
    for term, plusarg in design["terms"]:
        if plusarg:
            plusargs.append(f"{plusarg}={value[term] * DUTY_PS}")
    for output in design["phase_outputs"]:
        plusargs.append(f"+pll_b_{output.lower()}_phase_ps={spread}")

    ck_rise = phases["CLKOS"] + DRIVE_PS + value["spread"] * (SPREAD_PS - ROUTED_PS)
    eye = (ck_rise + tckd + board) % 10000
    times = []
    for output, edge, term, moved in design["capture"]:
        at = phases[output] + (5000 + value[term] * DUTY_PS if edge == "fall" else 0)
        times.append(at + (spread if moved else 0))
    run = model_run(tuple(times), eye, 5000 + ck_high)
    return plusargs, eye, run


def model_run(times, eye, high):
    """Widest run of the model's capture pairs at one eye position, without the model's own
    spread and duty terms, since the point's clocks already carry them."""
    quarter = hram_eye.quarter
    figures = hram_eye.Figures()
    period, step = quarter(figures.period), quarter(50)
    index = quarter(eye) // step
    if quarter(eye) % step:
        sys.exit(f"FAIL: eye position {eye} ps is off the 50 ps grid")
    widest = 0
    for first, second, cycles in hram_eye.Design("", (), (), ()).pairs:
        best, _ = hram_eye.pair_runs(period, quarter(figures.tap), figures.taps, step,
                                     quarter(figures.invalid), quarter(high),
                                     quarter(times[first]),
                                     quarter(times[second]) + cycles * period)
        widest = max(widest, int(best[index]))
    return widest


def duty_points(design, phases, tckds, fine, coarse, worst):
    """Every sign combination at the coarse board delays, and at each fine board delay the
    worst combinations of the read terms by the model, with the other terms taken in turn."""
    names = [term for term, _ in design["terms"]]
    combos = list(itertools.product((-1, 1), repeat=len(names)))
    read = [index for index, name in enumerate(names) if name in design["read_terms"]]
    other = [index for index, name in enumerate(names) if name not in design["read_terms"]]
    points = []
    for tckd in tckds:
        for board in coarse:
            for signs in combos:
                points.append(("coarse", tckd, board, signs))
    turn = 0
    for tckd in tckds:
        for board in fine:
            ranked = {}
            for signs in combos:
                key = tuple(signs[index] for index in read)
                if key not in ranked:
                    ranked[key] = point_settings(design, phases, tckd, board, signs)[2]
            chosen = sorted(ranked, key=lambda key: (ranked[key], key))[:worst]
            others = list(itertools.product((-1, 1), repeat=len(other)))
            for key in chosen:
                signs = [0] * len(names)
                for index, sign in zip(read, key):
                    signs[index] = sign
                for index, sign in zip(other, others[turn % len(others)]):
                    signs[index] = sign
                turn += 1
                points.append(("worst", tckd, board, tuple(signs)))
    return points


def duty_main(args):
    phases = pll_b(args.rtl)
    design = capture_design(phases)
    names = [term for term, _ in design["terms"]]
    tckds = [int(value) for value in args.tckd.split(",")]
    first, last, step = (int(value) for value in args.board.split(":"))
    fine = list(range(first, last + 1, step))
    coarse = list(range(first, last + 1, args.coarse_step))
    points = duty_points(design, phases, tckds, fine, coarse, args.worst)
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)

    print(f"capture: {design['name']}, clocks after clk_hram: "
          + ", ".join(f"{output} {at:.1f} ps" for output, at in phases.items()))
    print(f"terms: {', '.join(names)}; duty {DUTY_PS} ps, spread {SPREAD_PS} ps on phases 1 and 3")
    print(f"{len(points)} points: every sign at boards {coarse[0]}:{coarse[-1]}:{args.coarse_step} ps, "
          f"the {args.worst} worst read signs at boards {first}:{last}:{step} ps, tCKD {args.tckd} ps")
    if args.dry_run:
        for grid, tckd, board, signs in points:
            print(grid, tckd, board, " ".join(f"{sign:+d}" for sign in signs))
        return 0

    def run(point):
        grid, tckd, board, signs = point
        plusargs, eye, run_taps = point_settings(design, phases, tckd, board, signs)
        label = "".join("p" if sign > 0 else "m" for sign in signs)
        result = run_point(args.binary, logs, tckd, board, plusargs + args.extra, args.timeout,
                           name=f"duty_{grid}_tckd{tckd}_board{board}_{label}")
        result.update(grid=grid, signs=signs, eye=eye, model=run_taps)
        return result

    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, points))
    elapsed = time.time() - start

    table = os.path.join(args.out, "duty.tsv")
    with open(table, "w") as handle:
        handle.write("grid\ttckd_ps\tboard_ps\teye_ps\t" + "\t".join(name.replace(" ", "_") for name in names)
                     + "\tmodel_taps\tresult\tready_us\trestarts\ttaps\tseconds\terror\n")
        for item in results:
            handle.write(f"{item['grid']}\t{item['tckd']}\t{item['board']}\t{item['eye']:.0f}\t"
                         + "\t".join(f"{sign:+d}" for sign in item["signs"])
                         + f"\t{item['model']}\t{'pass' if item['passed'] else 'FAIL'}"
                         f"\t{item['ready_us']}\t{item['restarts']}\t{item['taps']}"
                         f"\t{item['seconds']:.1f}\t{item['error']}\n")

    failed = [item for item in results if not item["passed"]]
    for item in failed:
        print(f"FAIL {item['grid']} tCKD {item['tckd']} ps, board {item['board']} ps, eye "
              f"{item['eye']:.0f} ps, signs {' '.join(f'{sign:+d}' for sign in item['signs'])}, "
              f"model {item['model']} taps: {item['error']} ({item['log']})")
    for grid in ("coarse", "worst"):
        part = [item for item in results if item["grid"] == grid]
        print(f"{grid}: {len(part) - sum(not item['passed'] for item in part)} passed, "
              f"{sum(not item['passed'] for item in part)} failed")
    print(f"extra plusargs: {' '.join(args.extra) or 'none'}")
    print(f"table: {os.path.relpath(table, ROOT)}, {elapsed / 60:.1f} min with {args.jobs} jobs")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="tb_hram binary")
    parser.add_argument("--out", required=True, help="folder for the logs and the result table")
    parser.add_argument("--tckd", default="1000,4000,7000", help="tCKD values in ps")
    parser.add_argument("--board", default="2000:7000:100",
                        help="board delays in ps, first:last:step or a list")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--duty", action="store_true",
                        help="sweep the duty, spread and CK errors as well")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder whose clock unit sets the clock phases (with --duty)")
    parser.add_argument("--coarse-step", type=int, default=COARSE_STEP_PS,
                        help="board step in ps of the grid that takes every sign (with --duty)")
    parser.add_argument("--worst", type=int, default=2,
                        help="worst read sign combinations a fine point takes (with --duty)")
    parser.add_argument("--dry-run", action="store_true", help="list the points only (with --duty)")
    parser.add_argument("extra", nargs="*", help="plusargs given to every point")
    args = parser.parse_args()

    if args.dry_run and not args.duty:
        sys.exit("FAIL: --dry-run lists the points of --duty only")
    if not os.path.exists(args.binary) and not args.dry_run:
        sys.exit(f"FAIL: no binary {args.binary}")
    if args.duty:
        return duty_main(args)
    if ":" in args.board:
        first, last, step = (int(value) for value in args.board.split(":"))
        boards = list(range(first, last + 1, step))
    else:
        boards = [int(value) for value in args.board.split(",")]
    tckds = [int(value) for value in args.tckd.split(",")]
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)

    points = [(tckd, board) for tckd in tckds for board in boards]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda point: run_point(args.binary, logs, point[0], point[1],
                                                        args.extra, args.timeout), points))

    # Taps are listed in instance order (DQ 0 to 7, then RWDS in the present PHY).
    table = os.path.join(args.out, "sweep.tsv")
    with open(table, "w") as handle:
        handle.write("tckd_ps\tboard_ps\tresult\tready_us\trestarts\ttaps\tseconds\terror\n")
        for item in results:
            handle.write(f"{item['tckd']}\t{item['board']}\t{'pass' if item['passed'] else 'FAIL'}"
                         f"\t{item['ready_us']}\t{item['restarts']}\t{item['taps']}"
                         f"\t{item['seconds']:.1f}\t{item['error']}\n")

    failed = [item for item in results if not item["passed"]]
    for item in failed:
        print(f"FAIL tCKD {item['tckd']} ps, board {item['board']} ps: {item['error']} "
              f"(ready {item['ready_us']} us, {item['restarts']} restarts, taps {item['taps']}, "
              f"{item['log']})")
    slowest = max(item["seconds"] for item in results)
    print(f"extra plusargs: {' '.join(args.extra) or 'none'}")
    print(f"table: {os.path.relpath(table, ROOT)}, slowest point {slowest:.1f} s")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
