#!/usr/bin/env python3
"""Run named testbench tests and print one closing line of counts."""
import argparse
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_ROOT = os.environ.get("AQ_BUILD", os.path.join(ROOT, "build"))
BUILD = os.path.join(BUILD_ROOT, "tb")
CASES = os.path.join(BUILD, "cases")
OBJ = os.path.join(BUILD, "obj")


def binary(name):
    return os.path.join(OBJ, name, "tb")


# Each test: binary, arguments, and for a self-test the error text it must produce.
ENGINE = binary("engine")
ENGINE_REF = binary("engine_ref")
MODEL = binary("engine_model")
MODEL_REF = binary("engine_model_ref")
TOP = binary("top")

TESTS = {
    # Engine alone
    "engine_layer_kinds": (ENGINE, ["+case=" + CASES + "/test", "+check_pass_rate"], None),
    "engine_saturation_limits": (ENGINE, ["+case=" + CASES + "/saturation"], None),
    "engine_rgb_pass_rate": (ENGINE, ["+case=" + CASES + "/rgb", "+check_pass_rate"], None),
    "engine_slot_drop": (ENGINE_REF, ["+case=" + CASES + "/test", "+drop", "+drop_frame=1",
                                      "+rejoin_frame=3"], None),
    "engine_full_classify": (ENGINE, ["+case=" + CASES + "/classify_engine", "+frames=2",
                                      "+check_pass_rate", "+max_latency=360000"], None),

    # One engine band: sensor models, capture units and the engine
    "band_engine0": (binary("band"), ["+case=" + CASES + "/test"], None),
    "self_band_flipped_binned": (binary("band"), ["+case=" + CASES + "/flipped_binned"],
                                 "binned row 5 of stream 3 frame 1 byte 10"),

    # Host unit alone, driven by the QSPI host model
    "host_qspi_unit": (binary("host"), [], None),
    "host_motion": (binary("host"), ["+test=host_motion"], None),
    "host_log_head_arrival": (binary("host"), ["+test=host_log_head_arrival"], None),
    "host_qspi_write_edges": (binary("host"), ["+test=host_qspi_write_edges"], None),
    "self_host_wake_bit_ignored": (binary("host_wake_bit_ignored"), ["+test=host_motion"],
                                   "expected 006d1802 and zero"),
    "self_host_score_rule_on_skips": (binary("host_score_rule_on_skips"), ["+test=host_motion"],
                                      "expected 006e0a02 and zero"),
    "self_host_write_rule_ignored": (binary("host_write_rule_ignored"), ["+test=host_motion"],
                                     "ENABLE 3F before: motion outputs"),
    "self_host_write_request_late": (binary("host_write_request_late"), ["+test=host_qspi_write_edges"],
                                     "write cut 5 ns after edge 22 not carried out"),

    # Registered multiplier alone, and its checks against a block model without the register
    # and against a product wanted a cycle early
    "mult_8x8": (binary("mult_8x8"), [], None),
    "mult_18x17": (binary("mult_18x17"), [], None),
    "mult_10x17": (binary("mult_10x17"), [], None),
    "mult_18x18": (binary("mult_18x18"), [], None),
    "self_mult_unregistered": (binary("mult_unregistered"), [], "before a clock edge"),
    "self_mult_early_check": (binary("mult_8x8"), ["+plant_early"], "in the cycle of its operands"),

    # Testbench self-test on the behavioural engine
    "self_engine_model": (MODEL, ["+case=" + CASES + "/test", "+check_pass_rate"], None),
    "self_engine_model_drop": (MODEL_REF, ["+case=" + CASES + "/test", "+drop"], None),
    "self_flipped_row": (MODEL, ["+case=" + CASES + "/flipped"], "differs in 1 of"),
    "self_bad_crc": (MODEL, ["+case=" + CASES + "/bad_crc"], "CRC"),
    "self_fault_flip": (MODEL, ["+case=" + CASES + "/test", "+model_fault=flip"], "differs in 1 of"),
    "self_fault_slow_pass": (MODEL, ["+case=" + CASES + "/test", "+check_pass_rate",
                                     "+model_fault=slow_pass"], "layer 0 passes take"),
    "self_fault_early_release": (MODEL, ["+case=" + CASES + "/test",
                                         "+model_fault=early_release"], "differs in"),
    "self_fault_no_done": (MODEL, ["+case=" + CASES + "/test", "+model_fault=no_done"],
                           "no frame_done for frame 1"),
    "self_fault_stale_write": (MODEL_REF, ["+case=" + CASES + "/test", "+drop",
                                           "+model_fault=stale_write"], "write for a cleared slot"),
}

# Top-level tests: case and extra arguments. A case of more frames is sent in part with +frames.
TOP_TESTS = {
    "top_smoke": ("test", []),
    "top_rgb_pass_rate": ("rgb_top", []),
    "top_qspi_first_after_reset": ("test", []),
    "top_qspi_back_to_back": ("test", []),
    "top_ctrl_reset_read_status": ("test", []),
    "top_ctrl_self_reset": ("long", ["+frames=26"]),
    "top_core_reset_during_record": ("long", ["+frames=30"]),
    "top_core_reset_alone": ("test", []),
    "top_pclk_reset_alone": ("long", ["+frames=12"]),
    "top_sensor_stop_restart": ("test", []),
    "top_frame_error": ("test", []),
    "top_wake_rule": ("long", ["+frames=28"]),
    "top_log_overflow": ("tiny", []),
    "top_loader_refuse": ("tiny", ["+frames=30"]),
    "top_head_saturation": ("head_saturation", []),
    "top_queue_high_water": ("rgb_top", ["+pclk_hz=27000000"]),
    "top_freeze_frames": ("long", ["+frames=12"]),
    "top_hram_reset_alone": ("tiny", ["+frames=14"]),
    "top_core_reset_during_load": ("tiny", ["+frames=16"]),
    "top_ctrl_reset_first_access": ("tiny", []),
    "top_ctrl_reset_wake": ("tiny", ["+frames=60"]),
    "top_ctrl_reset_line_end": ("tiny", ["+frames=50"]),
    "top_loader_refuse_bounds": ("tiny", ["+frames=12", "+refused=" + CASES + "/refused"]),
    "top_loader_refuse_range": ("tiny", ["+frames=20"]),
    "top_join_wrap_core_reset": ("tiny", ["+frames=30"]),
    "top_preroll_restart_during_fill": ("tiny", ["+frames=26"]),
    "top_freeze_held_count": ("tiny", ["+frames=24"]),
    "top_freeze_short_frame": ("tiny", ["+frames=14"]),
    "top_wake_release_adjacent": ("tiny", ["+frames=24"]),
    "top_late_before_lock": ("tiny", []),
    "top_reset_pulse_during_write": ("tiny", []),
    "top_pclk_low_limit": ("tiny", ["+frames=8", "+low_pclk_hz=5110000"]),
    "top_pointwise_stride2": ("pointwise", []),
    "top_partner_frame_end": ("narrow", []),
    "top_core_reset_row_start": ("narrow_s1", []),
    "top_motion_off": ("test", []),
    "top_motion_still": ("motion_still", []),
    "top_motion_onset": ("motion_onset", []),
    "top_motion_moving": ("motion_moving", []),
    "top_motion_disturb": ("motion_disturb", []),
    "top_motion_flicker": ("motion_flicker", []),
}
MOTION_TESTS = ["top_motion_off", "top_motion_still", "top_motion_onset", "top_motion_moving",
                "top_motion_disturb", "top_motion_flicker"]
for name, (case, extra) in TOP_TESTS.items():
    TESTS[name] = (TOP, ["+case=" + CASES + "/" + case, "+test=" + name] + extra, None)

# The locate image runs on a design built with HEAD_KIND=1, which alone checks the cell pitch.
TESTS["top_locate_smoke"] = (binary("top_locate"), [
    "+case=" + CASES + "/test_locate", "+test=top_smoke"], None)
TESTS["top_loader_refuse_pitch"] = (binary("top_locate"), [
    "+case=" + CASES + "/test_locate", "+test=top_loader_refuse_bounds", "+frames=22",
    "+refused=" + CASES + "/refused"], None)
TESTS["top_locate_empty_scene"] = (binary("top_locate"), [
    "+case=" + CASES + "/locate_empty", "+test=top_smoke"], None)
TESTS["top_pointwise_stride2_locate"] = (binary("top_locate"), [
    "+case=" + CASES + "/pointwise_locate", "+test=top_pointwise_stride2"], None)
TESTS["top_partner_frame_end_locate"] = (binary("top_locate"), [
    "+case=" + CASES + "/narrow_locate", "+test=top_partner_frame_end"], None)
TESTS["top_core_reset_row_start_locate"] = (binary("top_locate"), [
    "+case=" + CASES + "/narrow_s1_locate", "+test=top_core_reset_row_start"], None)
for name in MOTION_TESTS:
    case = "test_locate" if name == "top_motion_off" else TOP_TESTS[name][0] + "_locate"
    TESTS[name + "_locate"] = (binary("top_locate"), ["+case=" + CASES + "/" + case, "+test=" + name], None)


# The HyperRAM, I2C, loader, head and result crossing unit benches list their tests in tests.txt:
# name, binary, the text that a planted fault must give (or -), arguments. They are named here as
# hram/<name>, i2c/<name>, loader/<name>, head/<name>, xfer/<name> and motion/<name>. @IMAGES@ in
# the arguments names the loader bench's image folder, @VECTORS@ the head bench's vector folder and
# @CASES@ the motion bench's case folder.
def unit_suite(prefix, path, binaries):
    images = os.path.join(BUILD_ROOT, "tbloader", "images")
    vectors = os.path.join(BUILD_ROOT, "tbhead", "vectors")
    cases = os.path.join(BUILD_ROOT, "tbmotion", "cases")
    with open(path) as handle:
        for line in handle:
            fields = shlex.split(line.strip().replace("@IMAGES@", images).replace("@VECTORS@", vectors)
                            .replace("@CASES@", cases))
            if not fields or fields[0].startswith("#"):
                continue
            name, program, expect = fields[:3]
            TESTS[f"{prefix}/{name}"] = (os.path.join(binaries, program, "tb"), fields[3:],
                                         None if expect == "-" else expect)


unit_suite("hram", os.path.join(ROOT, "tb", "hram", "tests.txt"), os.path.join(BUILD_ROOT, "tbhram", "obj"))
unit_suite("i2c", os.path.join(ROOT, "tb", "i2c", "tests.txt"), os.path.join(BUILD_ROOT, "tbhram", "obj"))
unit_suite("loader", os.path.join(ROOT, "tb", "loader", "tests.txt"),
           os.path.join(BUILD_ROOT, "tbloader", "obj"))
unit_suite("head", os.path.join(ROOT, "tb", "head", "tests.txt"),
           os.path.join(BUILD_ROOT, "tbhead", "obj"))
unit_suite("xfer", os.path.join(ROOT, "tb", "xfer", "tests.txt"),
           os.path.join(BUILD_ROOT, "tbxfer", "obj"))
unit_suite("motion", os.path.join(ROOT, "tb", "motion", "tests.txt"),
           os.path.join(BUILD_ROOT, "tbmotion", "obj"))
SUITE_TESTS = sorted(name for name in TESTS
                     if name.startswith(("hram/", "i2c/", "loader/", "head/", "xfer/", "motion/")))

TESTS["top_full_classify"] = (binary("top_full"), ["+case=" + CASES + "/classify", "+test=top_full",
                                    "+summary=" + BUILD + "/full_summary.txt"], None)

# The classify image at full size with the motion gate on every stream, and a copy of its case
# in which the onset of stream 1 is judged still, which must fail.
TESTS["top_motion_full"] = (binary("top_motion_full"), ["+case=" + CASES + "/motion_full", "+test=top_full",
                                                        "+summary=" + BUILD + "/motion_full_summary.txt"], None)
TESTS["self_motion_full_still_onset"] = (binary("top_motion_full"), [
    "+case=" + CASES + "/motion_full_still_onset", "+test=top_full", "+frames=6"],
    "frame 1/0/4: MOTION 1, the model's verdict is 0")

# Two seconds of the classify image with a sensor stop, HyperRAM refreshes and read pauses of
# up to 12 CK, and the host reading pre-roll at its share. The trial sends four frames.
LONG = ["+case=" + CASES + "/classify_long", "+test=top_long", "+hram_pause_permille=4",
        "+hram_pause_clocks=12", "+hram_pause_per_burst=1"]
TESTS["top_long_classify"] = (binary("top_long"), LONG + ["+long_summary=" + BUILD + "/long_summary.txt"],
                              None)
TESTS["top_long_trial"] = (binary("top_long"), LONG + ["+frames=4", "+long_stop_at=1",
                                                       "+long_stop_frames=1.5", "+long_restart_frames=2",
                                                       "+long_summary=" + BUILD + "/long_trial_summary.txt"],
                           None)

# The locate image at full size, and its two seconds at 15 fps with the same events. The short
# run sends the test network's frames through the same events, for CI.
TESTS["top_full_locate"] = (binary("top_locate_full"), ["+case=" + CASES + "/locate", "+test=top_full",
                                                      "+summary=" + BUILD + "/full_locate_summary.txt"], None)
LONG_LOCATE = ["+case=" + CASES + "/locate_long"] + LONG[1:]
TESTS["top_long_locate"] = (binary("top_locate_long"),
                            LONG_LOCATE + ["+long_summary=" + BUILD + "/long_locate_summary.txt"], None)
TESTS["top_long_locate_trial"] = (binary("top_locate_long"), LONG_LOCATE + [
    "+frames=4", "+long_stop_at=1", "+long_stop_frames=1.5", "+long_restart_frames=2",
    "+long_summary=" + BUILD + "/long_locate_trial_summary.txt"], None)
TESTS["top_long_locate_short"] = (binary("top_locate"), ["+case=" + CASES + "/test_locate"] + LONG[1:] + [
    "+long_summary=" + BUILD + "/long_locate_short_summary.txt"], None)


def run(name, timeout, log_dir, seed):
    program, arguments, must_fail_with = TESTS[name]
    log_path = os.path.join(log_dir, name.replace("/", "_") + ".log")
    if seed is not None:
        arguments = arguments + [f"+seed={seed}"]
        log_path = os.path.join(log_dir, f"{name.replace('/', '_')}.seed{seed}.log")
    if not os.path.exists(program):
        return False, f"no binary {os.path.relpath(program, ROOT)}", log_path
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([program] + arguments, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return False, f"time-out after {timeout} s", log_path
    with open(log_path, errors="replace") as log:
        text = log.read()
    seconds = time.time() - start
    passed_line = "TEST PASSED" in text
    if must_fail_with is None:
        if code == 0 and passed_line and "ERROR" not in text:
            return True, f"{seconds:.1f} s", log_path
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        reason = errors[0] if errors else f"exit code {code}, no TEST PASSED line"
        return False, reason, log_path
    # The unit benches end a failed run with $finish, so for them the message alone decides.
    if (code != 0 or name in SUITE_TESTS) and not passed_line and must_fail_with in text:
        return True, f"failed as it must ({must_fail_with!r}), {seconds:.1f} s", log_path
    return False, f"exit code {code}: the planted fault was not caught", log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="+")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--seeds", default="", help="comma-separated seeds, each a run of every test")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--extra", action="append", default=[],
                        help="name=result of a step run before, counted in the totals")
    args = parser.parse_args()
    log_dir = os.path.join(BUILD, "logs")
    os.makedirs(log_dir, exist_ok=True)

    passed = failed = 0
    for item in args.extra:
        name, _, result = item.partition("=")
        ok = result == "pass"
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        passed += ok
        failed += not ok
    seeds = [int(seed) for seed in args.seeds.split(",") if seed] or [None]
    runs = []
    names = []
    for name in args.tests:
        names += SUITE_TESTS if name == "units-hram-i2c" else [name]
    for name in names:
        if name not in TESTS:
            print(f"FAIL {name}: no such test")
            failed += 1
            continue
        runs += [(name, seed) for seed in seeds]

    # Each run is its own process, so a few run side by side.
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(name, seed, pool.submit(run, name, args.timeout, log_dir, seed))
                   for name, seed in runs]
        for name, seed, future in futures:
            ok, note, log_path = future.result()
            label = name if seed is None else f"{name} seed {seed}"
            print(f"{'PASS' if ok else 'FAIL'} {label}: {note} ({os.path.relpath(log_path, ROOT)})",
                  flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
