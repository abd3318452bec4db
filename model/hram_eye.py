import argparse
import itertools
import sys
from dataclasses import dataclass, field, replace
from functools import lru_cache

import numpy as np

# Times are held in quarter picoseconds, so that the fine phase steps of 156.25 ps (VCO 800 MHz)
# and 250 ps (VCO 500 MHz) are exact.
UNIT = 4


def quarter(ps):
    return int(round(ps * UNIT))


def ns(value):
    return value / (1000 * UNIT)


@dataclass(frozen=True)
class Figures:
    period: float = 10000.0           # ps
    tap: float = 25.0                 # DELAYF step, assumed
    taps: int = 128
    eye_step: float = 10.0
    invalid: float = 2600.0           # DQ to RWDS skew 1600 and flip-flop setup and hold 1000, assumed
    spread: float = 700.0             # routed, one DELAYF to its four flip-flops, assumed
    phase: float = 200.0              # between any two PLL B outputs, assumed
    duty: float = 500.0               # each duty-dependent edge, assumed
    device_setup_hold: float = 1000.0
    output_skew: float = 4.0
    clock_skew: float = 300.0
    board_skew: float = 200.0


@dataclass(frozen=True)
class Edge:
    at: float                         # ps after the rising edge of clk_hram
    duty: str = ""                    # duty term that moves the edge
    clock: str = "clk_hram"           # PLL output whose phase error moves the edge


@dataclass(frozen=True)
class Design:
    name: str
    capture: tuple                    # four Edges, phases 0 to 3
    beats: tuple                      # write beat 0 and beat 1 launch Edges
    ck: tuple                         # CK rising and falling Edges at the ball
    pairs: tuple = ((0, 2, 0), (1, 3, 0), (2, 0, 1), (3, 1, 1))   # first beat, second beat, cycles later
    note: str = ""


CK_HIGH = "CK high time at the device"
VCO_PERIOD = 2000.0                   # PLL B at 500 MHz
CPHASE_STEP = VCO_PERIOD
FPHASE_STEP = VCO_PERIOD / 8
CK_CPHASE = 1                         # clk_hram_90 after clk_hram, in VCO periods


def release_design():
    return Design(
        name="release 1.1",
        capture=(Edge(0.0), Edge(2500.0, clock="clk_hram_90"),
                 Edge(5000.0, "clk_hram falling"),
                 Edge(7500.0, "clk_hram_90 falling", "clk_hram_90")),
        beats=(Edge(0.0), Edge(5000.0, "clk_hram falling")),
        ck=(Edge(2500.0, clock="clk_hram_90"),
            Edge(7500.0, "CK falling at the ball", "clk_hram_90")),
        note="both edges of clk_hram and clk_hram_90 (VCO 800 MHz), CK on clk_hram_90 at 2.5 ns")


def rising_design(fphase=3):
    phase = CK_CPHASE * CPHASE_STEP + fphase * FPHASE_STEP
    return Design(
        name=f"rising edges, FPHASE {fphase}",
        capture=(Edge(0.0), Edge(phase, clock="clk_hram_90"), Edge(5000.0, clock="clk_hram_180"),
                 Edge(phase + 5000.0, clock="clk_hram_270")),
        beats=(Edge(0.0), Edge(5000.0, "clk_hram falling")),
        ck=(Edge(phase, clock="clk_hram_90"),
            Edge(phase + 5000.0, "CK falling at the ball", "clk_hram_90")),
        note=f"rising edges of clk_hram, clk_hram_90, clk_hram_180 and clk_hram_270 "
             f"(VCO 500 MHz), CK on clk_hram_90 at {phase / 1000:.4f} ns")


def single_rate_design():
    """Write launch only: DQ and CK from single-rate output registers on two 200 MHz PLL outputs,
    CK 2.5 ns after DQ. Not built."""
    return Design(
        name="200 MHz single rate",
        capture=(),
        beats=(Edge(0.0), Edge(5000.0)),
        ck=(Edge(2500.0, clock="clk_200_ck"), Edge(7500.0, "CK falling at the ball", "clk_200_ck")),
        note="DQ and CK toggled by registers on the rising edges of a 200 MHz pair, not built")


# READ CAPTURE

def capture_terms(design):
    terms = sorted({edge.duty for edge in design.capture if edge.duty})
    return terms + [CK_HIGH]


@lru_cache(maxsize=None)
def pair_runs(period, tap, taps, eye_step, invalid, high, first, second):
    """Widest run of passing taps of one capture pair at every eye position, with its start tap.

    The pin changes to beat 0 at the eye position and to beat 1 a CK high time later. A tap
    passes when the first edge samples beat 0 and the second edge beat 1 of the same word,
    both outside the invalid window around each change."""
    eye = np.arange(0, period, eye_step, dtype=np.int64)[:, None]
    delay = (np.arange(taps, dtype=np.int64) * tap)[None, :]
    first_time = first - delay - eye
    word = np.floor_divide(first_time, period)
    in_first = first_time - word * period
    in_second = second - delay - eye - word * period
    half = invalid // 2
    passing = ((in_first > half) & (in_first < high - half)
               & (in_second > high + half) & (in_second < period - half))
    length = np.zeros(len(eye), dtype=np.int64)
    best = np.zeros(len(eye), dtype=np.int64)
    start = np.zeros(len(eye), dtype=np.int64)
    for index in range(taps):
        length = (length + 1) * passing[:, index]
        longer = length > best
        best = np.where(longer, length, best)
        start = np.where(longer, index - length + 1, start)
    return best, start


@dataclass
class ReadResult:
    design: str
    duty: float
    run: int
    eye: float = 0.0
    signs: dict = field(default_factory=dict)
    placement: tuple = ()
    late_clocks: tuple = ()
    phase: int = 0
    start: int = 0


def subsets(items):
    return [combo for size in range(len(items) + 1) for combo in itertools.combinations(items, size)]


def placements():
    return subsets(range(4))


def worst_read(design, figures, duty=None, sign_values=(-1, 0, 1)):
    """Worst widest run over every eye position, every sign of each duty term, every set of
    clocks running late by the phase error and every set of phases late by the routed spread."""
    duty = figures.duty if duty is None else duty
    terms = capture_terms(design)
    clocks = sorted({edge.clock for edge in design.capture})
    period, tap = quarter(figures.period), quarter(figures.tap)
    step, invalid = quarter(figures.eye_step), quarter(figures.invalid)
    worst = None
    for signs, late_clocks, placement in itertools.product(
            itertools.product(sign_values, repeat=len(terms)), subsets(clocks), placements()):
        error = {term: sign * quarter(duty) for term, sign in zip(terms, signs)}
        high = quarter(figures.period / 2) + error[CK_HIGH]
        times = [quarter(edge.at) + error.get(edge.duty, 0)
                 + (quarter(figures.phase) if edge.clock in late_clocks else 0)
                 for edge in design.capture]
        later = [quarter(figures.spread) if phase in placement else 0 for phase in range(4)]
        runs = []
        for first, second, cycles in design.pairs:
            runs.append(pair_runs(period, tap, figures.taps, step, invalid, high,
                                  times[first] - later[first],
                                  times[second] + cycles * period - later[second]))
        lengths = np.stack([best for best, _ in runs])
        widest = lengths.max(axis=0)
        position = int(widest.argmin())
        if worst is None or widest[position] < worst.run:
            phase = int(lengths[:, position].argmax())
            worst = ReadResult(design.name, duty, int(widest[position]),
                               eye=position * figures.eye_step,
                               signs=dict(zip(terms, signs)), placement=placement,
                               late_clocks=late_clocks,
                               phase=phase, start=int(runs[phase][1][position]))
    return worst


# WRITE LAUNCH

def write_margins(design, figures, duty=None, phase=None):
    """Setup and hold of each CK edge at the device, worst over the signs of every duty term and
    of the phase error of each clock against the clock of the beats."""
    duty = figures.duty if duty is None else duty
    phase = figures.phase if phase is None else phase
    loss = figures.device_setup_hold + figures.output_skew + figures.clock_skew + figures.board_skew
    edges = design.beats + design.ck
    terms = sorted({edge.duty for edge in edges if edge.duty})
    clocks = sorted({edge.clock for edge in edges} - {design.beats[0].clock})
    margins = {}
    for signs in itertools.product((-1, 1), repeat=len(terms) + len(clocks)):
        error = {term: sign * duty for term, sign in zip(terms, signs)}
        error.update({clock: sign * phase for clock, sign in zip(clocks, signs[len(terms):])})

        def at(edge):
            return edge.at + error.get(edge.duty, 0.0) + error.get(edge.clock, 0.0)

        starts = [at(beat) for beat in design.beats] + [at(design.beats[0]) + figures.period]
        for index, (name, ck) in enumerate(zip(("rising", "falling"), design.ck)):
            setup = at(ck) - starts[index] - loss
            hold = starts[index + 1] - at(ck) - loss
            for side, value in (("setup", setup), ("hold", hold)):
                key = (name, side)
                margins[key] = min(margins.get(key, value), value)
    return {key: value / 1000 for key, value in margins.items()}


# EYE TRACKING

@dataclass(frozen=True)
class Tracking:
    probe: int = 4                    # k, taps either side of the setting
    interval: int = 32768             # clk_hram cycles between rounds
    words: int = 32                   # probe read length
    read: int = 55                    # cycles from a probe request to done, 32 words, from the RTL
    quiet: int = 4                    # cycles with the drain engine and the sequencer idle
    settle: int = 8                   # cycles after the taps of a shift have moved
    move: int = 2                     # cycles per tap moved
    decide: int = 2                   # judgement and decision
    usable: float = 140.0             # MB/s
    traffic: float = 75.0             # MB/s, writes and host reads
    clock: float = 100.0              # MHz


def round_cycles(tracking, first=True):
    """Cycles of a round without device pauses, in which one lane moves up a tap on restoring."""
    k = tracking.probe
    shifts = sum(tracking.move * moves + 1 for moves in (k, 2 * k, k + 1))
    return ((tracking.quiet if first else 0) + shifts + 3 * tracking.settle + 2 * tracking.read
            + tracking.decide)


def rounds_cycles(tracking, rounds):
    return round_cycles(tracking) + (rounds - 1) * round_cycles(tracking, first=False)


def tracking_figures(tracking, figures):
    interval_us = tracking.interval / tracking.clock
    values = {"interval_us": interval_us, "spare": tracking.usable - tracking.traffic,
              "required": 2 * tracking.probe + 1}
    for rounds in (1, 2, tracking.probe):
        cycles = rounds_cycles(tracking, rounds)
        values[rounds] = {"cycles": cycles, "us": cycles / tracking.clock,
                          "share": cycles / tracking.interval,
                          "cost": cycles / tracking.interval * tracking.usable}
    return values


def track_lanes(run, drift, intervals, probe, common=True, taps=128):
    """RWDS (lane 0) and one DQ pin (lane 1), each with a run of passing taps centred at training.
    DQ drifts up by a steady number of taps an interval, and RWDS with it when common. A probe
    that fails RWDS judges no DQ pin on that side. Returns the least margin of either setting,
    the rounds run, and the interval and cause of the end."""
    low = [float((taps - run) // 2)] * 2
    setting = [int(low[0]) + run // 2] * 2
    least = float(run)
    rounds = 0

    def inside(lane, tap):
        return low[lane] <= tap <= low[lane] + run - 1

    for interval in range(intervals):
        low[1] += drift
        if common:
            low[0] += drift
        for lane in (0, 1):
            least = min(least, setting[lane] - low[lane], low[lane] + run - 1 - setting[lane])
        if not inside(0, setting[0]):
            return least, rounds, (interval, "RWDS outside its run, read error")
        if not inside(1, setting[1]):
            return least, rounds, (interval, "DQ outside its run, not detected")
        for _ in range(probe):
            rounds += 1
            rwds_up, rwds_down = inside(0, setting[0] + probe), inside(0, setting[0] - probe)
            fail_up = [not rwds_up, rwds_up and not inside(1, setting[1] + probe)]
            fail_down = [not rwds_down, rwds_down and not inside(1, setting[1] - probe)]
            if any(up and down for up, down in zip(fail_up, fail_down)):
                return least, rounds, (interval, "both probes")
            moves = [int(down and not up) - int(up and not down)
                     for up, down in zip(fail_up, fail_down)]
            setting = [tap + move for tap, move in zip(setting, moves)]
            if any(tap < probe or tap > taps - 1 - probe for tap in setting):
                return least, rounds, (interval, "tap range")
            if not any(moves):
                break
    return least, rounds, None


# TABLES

def read_table(figures, designs, duties):
    lines = ["Duty error   " + "".join(f"{design.name:>26}" for design in designs)]
    for duty in duties:
        cells = []
        for design in designs:
            result = worst_read(design, figures, duty)
            cells.append(f"{result.run:>4} taps {result.run * figures.tap / 1000:5.3f} ns")
        lines.append(f"{duty / 1000:5.2f} ns     " + "".join(f"{cell:>26}" for cell in cells))
    return lines


def worst_case_lines(result, figures):
    signs = ", ".join(f"{term} {sign * result.duty / 1000:+.2f}" for term, sign in result.signs.items())
    later = ", ".join(str(phase) for phase in result.placement) or "none"
    late = ", ".join(result.late_clocks) or "none"
    return [f"  {result.design}: {result.run} taps at eye position {result.eye / 1000:.2f} ns, "
            f"phase {result.phase} taps {result.start} to {result.start + result.run - 1}",
            f"    errors: {signs}; clocks late by the phase error: {late}; "
            f"spread on phases: {later}"]


def write_table(figures, designs):
    lines = ["CK edge   side   " + "".join(f"{design.name:>24}" for design in designs)]
    margins = [write_margins(design, figures) for design in designs]
    for key in (("rising", "setup"), ("rising", "hold"), ("falling", "setup"), ("falling", "hold")):
        lines.append(f"{key[0]:<9} {key[1]:<6} "
                     + "".join(f"{margin[key]:>20.4f} ns" for margin in margins))
    lines.append("least            " + "".join(f"{min(margin.values()):>20.4f} ns" for margin in margins))
    return lines


def phase_table(figures):
    lines = ["FPHASE  CK at      write least   read run at duty   read margin over 2k+1"]
    required = 2 * Tracking().probe + 1
    for fphase in range(8):
        design = rising_design(fphase)
        write = min(write_margins(design, figures).values())
        run = worst_read(design, figures).run
        lines.append(f"{fphase:>6}  {design.ck[0].at / 1000:.4f} ns {write:>9.4f} ns {run:>10} taps"
                     f" {(run - required) * figures.tap / 1000:>17.3f} ns")
    return lines


def tracking_table(tracking, figures, run):
    values = tracking_figures(tracking, figures)
    k = tracking.probe
    lines = [f"k {k} taps, training requires {values['required']} taps, "
             f"interval {tracking.interval} cycles ({values['interval_us']:.2f} us)",
             "rounds in a row   cycles      us   link   MB/s of "
             f"{tracking.usable:.0f} ({values['spare']:.0f} spare)"]
    for rounds in (1, 2, k):
        entry = values[rounds]
        lines.append(f"{rounds:>15}   {entry['cycles']:>6} {entry['us']:>7.2f} {100 * entry['share']:>5.2f} %"
                     f" {entry['cost']:>7.2f}")
    for common, title in ((False, "DQ drifting against RWDS"), (True, "DQ and RWDS drifting together")):
        lines += [f"{title}, runs of {run} taps, {k} rounds at most an interval:",
                  "  taps/interval   ns/ms  least margin  rounds  end"]
        for drift in (0.25, 1.0, 2.0, 3.0, float(k), k + 1.0):
            least, rounds, end = track_lanes(run, drift, 200, k, common)
            ended = f"interval {end[0]}, {end[1]}" if end else "none in 200 intervals"
            lines.append(f"  {drift:>13.2f} {drift * figures.tap / values['interval_us']:>7.4f}"
                         f"  {least:>12.2f}  {rounds:>6}  {ended}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.hram_eye")
    parser.add_argument("command", nargs="?", default="all",
                        choices=("all", "read", "write", "phases", "track"))
    parser.add_argument("--duty", type=float, default=500.0, help="ps, each duty-dependent edge")
    parser.add_argument("--spread", type=float, default=700.0, help="ps, routed")
    parser.add_argument("--phase", type=float, default=200.0, help="ps, between two PLL outputs")
    parser.add_argument("--fphase", type=int, default=3, help="fine phase of clk_hram_90 and clk_hram_270")
    parser.add_argument("--probe", type=int, default=4, help="k, taps")
    parser.add_argument("--interval", type=int, default=32768, help="clk_hram cycles")
    args = parser.parse_args(argv)
    if not 0 <= args.duty < 2500:
        parser.error("--duty must be at least 0 and under 2500 ps")
    for name in ("spread", "phase"):
        if getattr(args, name) < 0:
            parser.error(f"--{name} must not be negative")
    if not 0 <= args.fphase <= 7:
        parser.error("--fphase must be 0 to 7")
    if args.probe < 1 or args.interval < 1:
        parser.error("--probe and --interval must be at least 1")

    figures = Figures(duty=args.duty, spread=args.spread, phase=args.phase)
    designs = (release_design(), rising_design(args.fphase))
    tracking = Tracking(probe=args.probe, interval=args.interval)
    lines = []

    if args.command in ("all", "read"):
        lines += ["READ, worst widest run"] + read_table(figures, designs, (0.0, 50.0, 100.0, 200.0, 500.0))
        lines += ["worst case at the given duty error:"]
        for design in designs:
            lines += worst_case_lines(worst_read(design, figures), figures)
        lines.append("")
    if args.command in ("all", "write"):
        lines += (["WRITE, margins at the device"]
                  + write_table(figures, designs + (single_rate_design(),)) + [""])
    if args.command in ("all", "phases"):
        lines += ["PHASE OF CLK_HRAM_90 AND CLK_HRAM_270"] + phase_table(figures) + [""]
    if args.command in ("all", "track"):
        run = worst_read(designs[1], figures).run
        lines += ["TRACKING"] + tracking_table(tracking, figures, run) + [""]

    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
