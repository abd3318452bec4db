import subprocess
import sys
from functools import lru_cache

import pytest

from model import hram_eye
from model.hram_eye import CK_HIGH, Figures, Tracking

FIGURES = Figures()
DUTIES = (0.0, 50.0, 100.0, 200.0, 500.0)
TAP_NS = FIGURES.tap / 1000


@lru_cache(maxsize=None)
def worst(design, figures=FIGURES, duty=None):
    return hram_eye.worst_read(design, figures, duty)


# READ TABLE

@pytest.mark.parametrize("duty, taps", list(zip(DUTIES, (44, 41, 38, 32, 14))))
def test_release_worst_run(duty, taps):
    assert worst(hram_eye.release_design(), FIGURES, duty).run == taps


@pytest.mark.parametrize("duty, taps", list(zip(DUTIES, (39, 38, 37, 35, 29))))
def test_rising_worst_run(duty, taps):
    assert worst(hram_eye.rising_design(), FIGURES, duty).run == taps


def test_release_worst_case():
    result = worst(hram_eye.release_design())
    assert result.eye == 2150.0
    assert result.signs == {"clk_hram falling": -1, "clk_hram_90 falling": 1, CK_HIGH: -1}
    assert result.late_clocks == ("clk_hram_90",)
    assert result.placement == (2,)
    assert (result.phase, result.start, result.run) == (2, 0, 14)


def test_rising_worst_case():
    result = worst(hram_eye.rising_design())
    assert result.eye == 2280.0
    assert result.signs == {CK_HIGH: -1}
    assert result.late_clocks == ("clk_hram_270",)
    assert result.placement == (2,)
    assert (result.phase, result.start, result.run) == (2, 0, 29)


# The throwaway model put the whole 0.9 ns on phases 1 and 3 or on phases 0 and 2.
def test_release_column_with_two_placements(monkeypatch):
    monkeypatch.setattr(hram_eye, "placements", lambda: [(1, 3), (0, 2)])
    figures = Figures(spread=900.0, phase=0.0)
    runs = [hram_eye.worst_read(hram_eye.release_design(), figures, duty).run
            for duty in DUTIES]
    assert runs == [44, 41, 38, 32, 14]


def test_read_budget():
    passing = 5.0 - 1.6 - 1.0 - 0.5
    overlap = 3.175 - hram_eye.rising_design().capture[1].at / 1000
    spread = (FIGURES.spread + FIGURES.phase) / 1000
    assert passing == pytest.approx(1.9)
    assert overlap == pytest.approx(0.425)
    assert (passing + overlap - spread) / 2 == pytest.approx(0.7125)

    run = worst(hram_eye.rising_design()).run
    assert run * TAP_NS == pytest.approx(0.725)
    assert run * TAP_NS >= (passing + overlap - spread) / 2
    assert run - (2 * Tracking().probe + 1) == 20


# Simulated clocks are exact and the simulated spread is zero.
def test_simulation_minimum_run():
    exact = Figures(spread=0.0, phase=0.0, duty=0.0)
    assert hram_eye.worst_read(hram_eye.rising_design(), exact).run >= 54
    assert hram_eye.worst_read(hram_eye.release_design(), exact).run >= 59


# DUTY ERROR

@pytest.mark.parametrize("design", [hram_eye.release_design, hram_eye.rising_design])
def test_run_never_grows_with_duty_error(design):
    runs = [worst(design(), FIGURES, float(duty)).run for duty in range(0, 501, 100)]
    assert all(later <= earlier for earlier, later in zip(runs, runs[1:])), runs
    assert runs[-1] < runs[0]


def test_rising_capture_loses_less_than_release():
    for duty in DUTIES[1:]:
        rising = worst(hram_eye.rising_design(), FIGURES, duty).run
        release = worst(hram_eye.release_design(), FIGURES, duty).run
        rising_loss = worst(hram_eye.rising_design(), FIGURES, 0.0).run - rising
        release_loss = worst(hram_eye.release_design(), FIGURES, 0.0).run - release
        assert rising_loss < release_loss


# WRITE MARGINS

def test_rising_write_margins():
    margins = hram_eye.write_margins(hram_eye.rising_design(), FIGURES)
    assert margins[("rising", "setup")] == pytest.approx(1.046)
    for key in (("rising", "hold"), ("falling", "setup"), ("falling", "hold")):
        assert margins[key] == pytest.approx(0.046)


def test_release_write_fault():
    assert hram_eye.write_margins(hram_eye.release_design(), FIGURES, phase=0.0)[
        ("falling", "setup")] == pytest.approx(-0.004)
    assert hram_eye.write_margins(hram_eye.release_design(), FIGURES)[
        ("falling", "setup")] == pytest.approx(-0.204)


def test_single_rate_write_margin():
    assert min(hram_eye.write_margins(hram_eye.single_rate_design(), FIGURES).values()) == \
        pytest.approx(0.296)


@pytest.mark.parametrize("fphase, ck, write, run", [
    (0, 2.0, -0.704, 24), (1, 2.25, -0.454, 29), (2, 2.5, -0.204, 34),
    (3, 2.75, 0.046, 29), (4, 3.0, -0.204, 24), (5, 3.25, -0.454, 19)])
def test_phase_table(fphase, ck, write, run):
    design = hram_eye.rising_design(fphase)
    assert design.ck[0].at / 1000 == pytest.approx(ck)
    assert min(hram_eye.write_margins(design, FIGURES).values()) == pytest.approx(write)
    assert worst(design).run == run


# The three sides that lose a duty term are met only while CK lies within 92 ps of 2.75 ns.
def test_ck_window():
    def least(at):
        design = hram_eye.rising_design()
        shift = at - design.ck[0].at
        ck = tuple(hram_eye.Edge(edge.at + shift, edge.duty, edge.clock) for edge in design.ck)
        return min(hram_eye.write_margins(hram_eye.Design(design.name, design.capture,
                                                          design.beats, ck), FIGURES).values())

    assert least(2704.0) == pytest.approx(0.0, abs=1e-9)
    assert least(2796.0) == pytest.approx(0.0, abs=1e-9)
    assert least(2700.0) < 0 and least(2800.0) < 0


# TRACKING

def test_tracking_cost():
    values = hram_eye.tracking_figures(Tracking(), FIGURES)
    assert values["required"] == 9
    assert values[1]["cycles"] == 177
    assert hram_eye.round_cycles(Tracking(), first=False) == 173
    assert 100 * values[1]["share"] == pytest.approx(0.54, abs=0.005)
    assert values[1]["cost"] == pytest.approx(0.76, abs=0.005)
    assert values[2]["cost"] == pytest.approx(1.50, abs=0.005)
    assert values[4]["cost"] == pytest.approx(2.97, abs=0.005)
    assert values["spare"] == 65.0


def test_drift_against_rwds():
    run = worst(hram_eye.rising_design()).run
    least, _, end = hram_eye.track_lanes(run, 1.0, 200, 4, common=False)
    assert least >= 3
    assert end is None or end[1] == "tap range"
    least, _, end = hram_eye.track_lanes(run, 4.0, 200, 4, common=False)
    assert least >= 0
    assert end is None or end[1] == "tap range"


def test_common_drift():
    run = worst(hram_eye.rising_design()).run
    least, _, end = hram_eye.track_lanes(run, 2.0, 200, 4, common=True)
    assert least >= 2
    assert end is None or end[1] == "tap range"
    least, _, end = hram_eye.track_lanes(run, 3.0, 200, 4, common=True)
    assert least < 0
    assert end[0] <= 5 and end[1] == "DQ outside its run, not detected"


def test_drift_before_retraining():
    run = worst(hram_eye.rising_design()).run
    assert run - 2 * Tracking().probe == 21
    assert (run - 2 * Tracking().probe) * TAP_NS == pytest.approx(0.525)


# BAD INPUT

def run_model(*arguments):
    return subprocess.run([sys.executable, "-m", "model.hram_eye", *arguments],
                          cwd=hram_eye.__file__.rsplit("/model/", 1)[0], capture_output=True,
                          text=True, timeout=300)


@pytest.mark.parametrize("option, value", [
    ("--duty", "-100"), ("--duty", "5000"), ("--spread", "-5"), ("--phase", "-1"), ("--fphase", "8"),
    ("--probe", "0"), ("--interval", "0")])
def test_rejects_bad_input(option, value):
    result = run_model("read", option, value)
    assert result.returncode != 0
    assert "Traceback" not in result.stderr
    assert option in result.stderr
