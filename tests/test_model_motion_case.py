import re
import subprocess
import sys

import numpy as np
import pytest

from model.binning import bin_frame
from model.motion import run_list, tile_sums
from model.scene import KINDS, gate_scene
from test_model_case import write_case

WINDOW = (64, 32)
FRAME_BYTES = WINDOW[0] * WINDOW[1]
PHASE_DITHER = {(0, 0): 0, (0, 1): 16, (1, 0): 24, (1, 1): 8}

STILL = ["--network", "test", "--streams", "0-5", "--frames", "0-19", "--seed", "1"]
ONSET = ["--network", "test", "--streams", "0-5", "--frames", "0-17", "--seed", "1",
         "--scene", "onset:12", "--motion-enable", "0x3f", "--motion-wake", "0x38",
         "--wake-stream-mask", "0x1f"]


@pytest.fixture(scope="module")
def cases(reference, tmp_path_factory):
    root = tmp_path_factory.mktemp("gate")
    return dict(
        plain=write_case(reference, root / "plain", *STILL, "--scene", "still"),
        still=write_case(reference, root / "still", *STILL, "--scene", "still",
                         "--motion-enable", "0x3f"),
        off=write_case(reference, root / "off", *STILL, "--scene", "still", "--motion-enable", "0",
                       "--motion-shift", "3", "--motion-range", "0x3f", "--motion-wake", "0x3f"),
        mixed=write_case(reference, root / "mixed", *STILL, "--scene", "still",
                         "--stream-scene", "1=band:100,30,80", "--stream-scene", "2=edge:-40",
                         "--stream-scene", "4=appear:5", "--motion-enable", "0x37",
                         "--motion-range", "0x08"),
        onset=write_case(reference, root / "onset", *ONSET),
        onset_locate=write_case(reference, root / "onset_locate", *ONSET, "--head", "locate"),
    )


def settings(folder):
    return dict(line.split(" ", 1) for line in (folder / "case.txt").read_text().splitlines())


def records(folder):
    found = {}
    order = {}
    for line in (folder / "records.txt").read_text().splitlines():
        stream, frame, *words = line.split()
        key = (int(stream), int(frame))
        assert key not in found, line
        found[key] = [int(word, 16) for word in words]
        order.setdefault(int(stream), []).append(int(frame))
    return found, order


def motion_lines(folder):
    lines = {"F": {}, "V": {}, "N": {}, "W": {}}
    for line in (folder / "motion.txt").read_text().splitlines():
        kind, stream, frame, *rest = line.split()
        key = (int(stream), int(frame))
        if kind == "V":
            lines["V"].setdefault(key, {})[(int(rest[0]), int(rest[1]))] = int(rest[2])
        elif kind == "N":
            lines["N"][key] = [int(word, 16) for word in rest]
        else:
            lines[kind][key] = [int(value) for value in rest]
    return lines


def row_frames(path):
    frames = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        frames.setdefault((int(fields[1]), int(fields[2])), []).append(line)
    return frames


def sensor_frames(folder, stream):
    data = bytes(int(line, 16) for line in (folder / f"sensor{stream}.hex").read_text().split())
    return [np.frombuffer(data[i:i + FRAME_BYTES], np.uint8).reshape(WINDOW[1], WINDOW[0])
            for i in range(0, len(data), FRAME_BYTES)]


def tile_sum_by_pixel(reference, raw, range_bit):
    """S of the one tile of the test window, from the reference binning and the code formula."""
    binned = reference.bin_frame([list(row) for row in raw])
    total = 0
    for y, row in enumerate(binned):
        for x, pixel in enumerate(row):
            dither = PHASE_DITHER[(y & 1, x & 1)] >> (2 * range_bit)
            total += min((pixel[1] + dither) >> (5 - 2 * range_bit), 7)
    return total


# GATE OFF

def test_no_gate_option_writes_no_gate_files(cases, reference, tmp_path):
    names = sorted(path.name for path in cases["plain"].iterdir())
    assert "motion.txt" not in names and "skipped_rows.txt" not in names
    assert not any(key.startswith(("motion_", "wake_")) for key in settings(cases["plain"]))

    # The default scene named explicitly gives the same files, with its name added.
    default = write_case(reference, tmp_path / "default", *STILL)
    named = write_case(reference, tmp_path / "named", *STILL, "--scene", "scene")
    for path in default.iterdir():
        if path.name != "case.txt":
            assert path.read_bytes() == (named / path.name).read_bytes(), path.name
    extra = set(settings(named).items()) - set(settings(default).items())
    assert extra == {(f"scene{s}", KINDS[(1 + s) % 3]) for s in range(6)}


def test_enable_zero_runs_every_frame_as_without_gate(cases):
    plain, off = cases["plain"], cases["off"]
    for name in ("rows.txt", "records.txt"):
        assert (off / name).read_bytes() == (plain / name).read_bytes(), name
    assert (off / "skipped_rows.txt").read_text() == ""
    lines = motion_lines(off)
    assert all(run == 1 for _, run in lines["F"].values())
    assert not lines["N"] and not lines["W"]
    values = settings(off)
    assert (values["motion_enable"], values["motion_shift"], values["motion_range"],
            values["motion_wake"]) == ("0", "3", "63", "63")


# RECORDS, ROWS AND MOTION.TXT OF A GATE CASE

def test_still_case_runs_at_join_and_every_eighth_frame(cases):
    found, order = records(cases["still"])
    lines = motion_lines(cases["still"])
    for stream in range(6):
        assert order[stream] == list(range(20))
        runs = [frame for frame in range(20) if lines["F"][(stream, frame)][1]]
        assert runs == [0, 1, 8, 16]
        for frame in range(20):
            skipped = found[(stream, frame)][0] >> 11 & 1
            assert skipped == (frame not in runs)


def test_skip_record_fields(cases):
    for name in ("still", "mixed", "onset", "onset_locate"):
        found, _ = records(cases[name])
        lines = motion_lines(cases[name])
        head = 1 if settings(cases[name])["head"] == "locate" else 0
        skips = 0
        for (stream, frame), words in found.items():
            moving, run = lines["F"][(stream, frame)]
            if run:
                assert words[0] & 0x1800 == 0
                continue
            skips += 1
            assert words[0] & 0xF == stream and words[0] >> 16 == frame
            assert words[0] >> 4 & 0xF == 0 and words[0] >> 9 & 1 == head
            assert words[0] >> 11 & 1 == 1 and words[0] >> 12 & 1 == moving
            assert words[0] & 0xE400 == 0 and words[1:] == [0, 0, 0]
        assert skips > 0, name


def test_rows_only_for_run_frames(cases):
    plain_rows = row_frames(cases["plain"] / "rows.txt")
    plain_records, _ = records(cases["plain"])
    for name in ("still", "mixed"):
        folder = cases[name]
        rows = row_frames(folder / "rows.txt")
        skipped = row_frames(folder / "skipped_rows.txt")
        lines = motion_lines(folder)
        found, _ = records(folder)
        for key, (_, run) in lines["F"].items():
            if run:
                assert key in rows and key not in skipped and key not in lines["N"]
                if name == "still":
                    assert rows[key] == plain_rows[key]
                    assert found[key] == plain_records[key]
            else:
                assert key not in rows and key in skipped
                if name == "still":
                    assert skipped[key] == plain_rows[key]
                    assert lines["N"][key] == plain_records[key]


def test_verdict_and_run_from_v_lines(cases):
    for name in ("still", "mixed", "onset"):
        folder = cases[name]
        values = settings(folder)
        threshold = 1 << (4 + int(values["motion_shift"]))
        lines = motion_lines(folder)
        for stream in range(6):
            enabled = int(values["motion_enable"]) >> stream & 1
            previous_moving = True
            for frame in range(int(values["first_frame"]), int(values["last_frame"]) + 1):
                moving, run = lines["F"][(stream, frame)]
                tiles = lines["V"].get((stream, frame))
                assert (tiles is None) == (frame == 0)
                expected = tiles is None or any(v < -threshold or v >= threshold
                                                for v in tiles.values())
                assert moving == expected, (name, stream, frame)
                assert run == (frame == 0 or not enabled or previous_moving or frame % 8 == 0)
                previous_moving = moving


def test_v_against_sensor_files(cases, reference):
    folder = cases["mixed"]
    range_mask = int(settings(folder)["motion_range"])
    lines = motion_lines(folder)
    for stream in (0, 1, 2, 3):
        range_bit = range_mask >> stream & 1
        sums = [tile_sum_by_pixel(reference, raw, range_bit) for raw in sensor_frames(folder, stream)]
        for frame in range(1, len(sums)):
            sign = -1 if frame % 2 else 1
            expected = (sign * (sums[frame] - sums[frame - 1]) + 1024) % 2048 - 1024
            assert lines["V"][(stream, frame)] == {(0, 0): expected}, (stream, frame)


def test_mixed_case_moves(cases):
    lines = motion_lines(cases["mixed"])
    runs = {stream: [frame for frame in range(20) if lines["F"][(stream, frame)][1]]
            for stream in range(6)}
    assert runs[3] == list(range(20))            # ENABLE clear
    assert runs[0] == [0, 1, 8, 16]
    assert runs[1] == list(range(20))            # bands of 80 DN
    assert len(runs[2]) > 10
    assert 5 not in runs[4] and 6 in runs[4]     # onset skipped with MOTION, then run


# WAKE AND FREEZE OF SKIP RECORDS

@pytest.mark.parametrize("name", ["onset", "onset_locate"])
def test_onset_wakes_by_motion_or_network(cases, name):
    found, _ = records(cases[name])
    lines = motion_lines(cases[name])
    for stream in range(6):
        onset = found[(stream, 12)][0]
        assert onset >> 11 & 1 and onset >> 12 & 1
        assert onset >> 8 & 1 == (stream in (3, 4))
        assert found[(stream, 13)][0] >> 11 & 1 == 0
        assert found[(stream, 13)][0] >> 8 & 1 == (stream != 5)
        for frame in range(12):
            assert found[(stream, frame)][0] >> 8 & 1 == 0
    assert lines["W"] == {(0, 13): [11, 14], (1, 13): [11, 14], (2, 13): [11, 14],
                          (3, 12): [10, 13], (4, 12): [10, 13]}


# SCENES

def test_edge_scene_steps_one_tile_by_d():
    for difference in (31, 32, -32, -33, 100):
        scene = gate_scene(f"edge:{difference}", 0, 640, 32)
        sums = [tile_sums(bin_frame(scene.raw(frame)), 0) for frame in range(6)]
        for frame in range(1, 6):
            change = sums[frame] - sums[frame - 1]
            expected = {1: difference, 2: -difference, 0: 0}[frame % 3]
            assert change[0, 4] == expected and not change[0, :4].any()
        assert (scene.raw(3) == 100).all()


def test_band_scene_offsets_rows():
    still = gate_scene("still", 4, 64, 32)
    band = gate_scene("band:100,30,8", 4, 64, 32)
    difference = band.rgb(2)[:, 0, 0] - still.rgb(2)[:, 0, 0]
    rows = np.arange(32)
    expected = 8 * np.sin(2 * np.pi * 100 * (2 / 30 + rows / (525 * 30)))
    assert np.allclose(difference, expected)


def test_band_of_8_dn_moves_two_frames_in_three():
    # The 32 rows of the test window span 71 degrees of a 100 Hz band, and the
    # window means of frames 3k and 3k + 1 differ by little, so only the other
    # two steps move at 8 DN.
    for seed in (1, 4):
        scene = gate_scene("band:100,30,8", seed, 64, 32)
        gate = run_list([bin_frame(scene.raw(frame)) for frame in range(12)], enable=True)
        assert "".join("m" if item.moving else "." for item in gate) == "m.mm.mm.mm.m"


def test_object_scenes():
    onset = gate_scene("onset:6", 2, 64, 32)
    assert np.array_equal(onset.rgb(5), gate_scene("still", 2, 64, 32).rgb(5))
    assert not np.array_equal(onset.rgb(6), onset.rgb(5))
    assert np.array_equal(onset.rgb(6), onset.rgb(9))
    appear = gate_scene("appear:3", 2, 640, 32)
    assert np.array_equal(appear.rgb(2), appear.background)
    assert not np.array_equal(appear.rgb(4), appear.rgb(5))
    disappear = gate_scene("disappear:3", 2, 640, 32)
    assert not np.array_equal(disappear.rgb(2), disappear.background)
    assert np.array_equal(disappear.rgb(3), disappear.background)
    flat = gate_scene("flat:96", 2, 64, 32).raw(0)
    assert abs(flat.mean() - 96) < 0.5


@pytest.mark.parametrize("spec", ["rain", "flat", "edge:1,2", "band:100,30", "onset:x",
                                  "edge:200"])
def test_bad_scene_refused(spec):
    with pytest.raises(ValueError):
        gate_scene(spec, 1, 64, 32)


# COMMAND LINE

@pytest.mark.parametrize("arguments, message", [
    (["--send-frames", "40", "--motion-enable", "1"], "every frame"),
    (["--stream-scene", "7=still"], "does not name a stream"),
    (["--motion-enable", "0x40"], "6 bits"),
])
def test_case_options_refused(reference, tmp_path, arguments, message):
    result = reference.run_model("case", *STILL, *arguments, "--out", str(tmp_path / "case"))
    assert result.returncode != 0
    assert message in result.stderr


def test_make_case_rgb_locate_with_gate(reference, tmp_path):
    out = tmp_path / "moving"
    result = subprocess.run([sys.executable, str(reference.root / "tb" / "make_case.py"), "rgb",
                             "--head", "locate", "--streams", "0,3", "--frames", "12", "--seed", "3",
                             "--stream-scene", "0=appear:4", "--stream-scene", "3=edge:100",
                             "--motion-enable", "0x09", "--out", str(out)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"stream 0: run list rr[rs]*s", result.stdout)
    values = settings(out)
    assert values["head"] == "locate" and values["window_width"] == "640"
    assert values["scene0"] == "appear" and values["scene3"] == "edge"
    found, _ = records(out)
    assert all(words[0] >> 9 & 1 for words in found.values())
    assert any(words[0] >> 11 & 1 for words in found.values())

    refused = subprocess.run([sys.executable, str(reference.root / "tb" / "make_case.py"),
                              "saturation", "--motion-enable", "1", "--out", str(tmp_path / "sat")],
                             capture_output=True, text=True, timeout=60)
    assert refused.returncode != 0 and "rgb, tiny, pointwise and narrow cases only" in refused.stderr
