# Row scheduler sweep

Two runs of 2026-12-21, from the repository root:

```
python3 model/schedule.py sweep --output build/schedule/sweep.json
python3 model/schedule.py --pick scan sweep --output build/schedule/sweep-scan.json
```

Each ran 14,400 simulations (two networks, 3,600 cases each, every case with and without a stream stop) on 4 processes, in 206 s and 283 s, and both ended with PASS. Every check held in both: no ring overflowed or deadlocked, every counted frame got its decision within 4 ms, and the partner of a stopped stream was never later than without the stop.

## Model

The model runs one engine and its two streams (L and R) at task level. Each sensor is timed by lines, a binned row completes at the end of every fourth active line, and the scheduler starts one task at a time with the row scheduler's priorities. Ring slot counts are those of the network tables in the specification (section Networks). A task is one output row, or an equal chunk of a row over 16,384 cycles, which only happens in locate layer 1 (two chunks of 11,624 cycles).

The first run picks the next task at the switch, from the state after the running task has ended. The second (`--pick scan`) picks it from the state just before the end, as the registered next-task slot does, so a task that the running one makes ready waits for one more task.

We swept 400 phases of R's frame start across one frame period and all nine pairs of -2 %, 0 and +2 % line-rate drift on L and R. Each case runs 7 frames. Frame 0 is warm-up and frame 6 only gives traffic after frame 5, so latencies come from frames 1 to 5 of both streams.

The cycle count of a task is pixels x ceil(Cout/32) x (k x k x Cin + 2) + 24. The 2 cycles per pass and 24 cycles per task are assumed until the RTL measures them, and every figure below depends on them. The pool, FC and result path are taken as 0.05 ms.

The analytic bound is (T_own + T_partner) / (0.9 x 2.88 GMAC/s), plus one chunk of 16,384 cycles, plus one binned row of work of both streams at the same rate, plus 0.05 ms. T is the tail work, the MACs that depend on the frame's last binned row, and the model computes it from the layer table.

## Results

Figures are from the first run unless the row names the second.

| Figure | Classify (30 fps) | Locate (15 fps) |
|---|---|---|
| MAC per frame | 32,793,600 | 67,200,000 |
| Tail work T | 1,610,240 MAC | 2,265,600 MAC |
| Analytic bound | 1.685 ms | 2.412 ms |
| Terms of the bound (tails, chunk, row, head) | 1.242, 0.182, 0.211, 0.050 ms | 1.748, 0.182, 0.432, 0.050 ms |
| Worst latency | 1.207 ms | 1.661 ms |
| Case of the worst latency | R, phase 0, equal drift | R, phase 0, equal drift |
| Mean latency over 36,000 frames | 0.677 ms | 0.901 ms |
| Worst latency, picked before the end | 1.207 ms | 1.661 ms |
| Mean latency, picked before the end | 0.844 ms | 1.219 ms |
| Lane efficiency (MAC over 32 x task cycles) | 96.6 % | 97.8 % |
| Engine load over the frame and over readout | 70.7 % and 77.3 % | 71.6 % and 78.3 % |
| Input ring peak | 3 of 4 rows | 3 of 4 rows |
| Output ring peaks, in layer order | 4/4, 3/3, 1/2, 1/2, 1/2, 3/4, 1/2 | 3/3, 1/1, 3/4, 3/4, 1/1 |
| Output ring peaks, picked before the end | 4/4, 3/3, 2/2, 2/2, 2/2, 3/4, 1/2 | 3/3, 1/1, 3/4, 3/4, 1/1 |

The worst case of both networks is the two streams ending a frame together. It equals the two tails run back to back, 2 x 52,048 cycles at 90 MHz plus 0.05 ms for classify and 2 x 72,480 cycles plus 0.05 ms for locate, in both runs. No earlier work was pending at that point, so the chunk and row terms of the bound never showed up, and the bound is 0.48 ms (classify) and 0.75 ms (locate) above the simulated worst case. The lane efficiency is above the 90 % that the budget assumes.

Picking before the end leaves the worst case alone, because it only reorders the two tails, but it raises the mean by 0.17 ms (classify) and 0.32 ms (locate). It also fills both slots of classify layers 2 to 4, which the first run never did.

Worst latency of the first run for each drift pair:

| Drift of L | Drift of R | Classify | Locate |
|---|---|---|---|
| -2 % | -2 % | 1.207 ms | 1.661 ms |
| -2 % | 0 | 1.203 ms | 1.653 ms |
| -2 % | +2 % | 1.179 ms | 1.605 ms |
| 0 | -2 % | 1.203 ms | 1.653 ms |
| 0 | 0 | 1.207 ms | 1.661 ms |
| 0 | +2 % | 1.205 ms | 1.658 ms |
| +2 % | -2 % | 1.166 ms | 1.580 ms |
| +2 % | 0 | 1.195 ms | 1.637 ms |
| +2 % | +2 % | 1.207 ms | 1.661 ms |

## Stream stop

In the second simulation of each case, R's sensor stops at line 240 of frame 1. R's state is cleared and its epoch advanced at that instant, a running R task finishes without writing back, and R rejoins at the start of frame 4. Frames 1 to 3 of R are dropped. Both runs gave the same latencies here.

| Figure | Classify | Locate |
|---|---|---|
| Worst latency of L without the stop | 1.205 ms | 1.658 ms |
| Worst latency of L with the stop | 1.197 ms | 1.641 ms |
| Largest rise of L's worst latency in one case | 0 | 0 |
| Worst latency of R after it rejoins (frames 4 and 5) | 1.207 ms | 1.661 ms |
| Cases with an R task discarded at the stop, first run | 648 | 719 |
| Cases with an R task discarded at the stop, second run | 648 | 591 |

## Run output

From the first run:

```
classify: 3600 cases
  worst latency 1.207 ms (stream R, frame 1, phase 0.0000, drift L -2% R -2%), mean 0.677 ms over 36000 frames
  overflows 0, deadlocks 0, misses 0, busiest case 0.721
    partner worst without stop 1.205 ms, with stop 1.197 ms, largest rise in one case 0.000 ms
locate: 3600 cases
  worst latency 1.661 ms (stream R, frame 1, phase 0.0000, drift L -2% R -2%), mean 0.901 ms over 36000 frames
  overflows 0, deadlocks 0, misses 0, busiest case 0.730
    partner worst without stop 1.658 ms, with stop 1.641 ms, largest rise in one case 0.000 ms
elapsed 206 s on 4 processes
PASS
```

## Measured overheads

The engine notes measure no cycle between passes, no cycle between tasks when the next one is prepared, 68 to 83 cycles when it waits for the task that ended, and a shortest pass of 16 cycles. The model now takes those figures, with 83 cycles before every task that was not prepared, and picks the next task before the end by default, as the next-task slot does. Two runs of commit 78d2ff4:

```
python3 model/schedule.py sweep --jobs 4 --output build/schedule/sweep-measured.json
python3 model/schedule.py --pick switch sweep --jobs 4 --output build/schedule/sweep-measured-switch.json
```

Both ended with PASS after 625 s and 499 s, with no overflow, deadlock or miss and no rise of the partner's latency after a stop.

| Figure | Assumed, picked at the switch | Measured, picked before the end | Measured, picked at the switch |
|---|---|---|---|
| Classify worst latency | 1.207 ms | 1.184 ms | 1.201 ms |
| Classify mean latency | 0.677 ms | 0.821 ms | 0.673 ms |
| Locate worst latency | 1.661 ms | 1.636 ms | 1.652 ms |
| Locate mean latency | 0.901 ms | 1.190 ms | 0.896 ms |
| Lane efficiency, classify and locate | 96.6 %, 97.8 % | 99.3 %, 99.7 % | 99.3 %, 99.7 % |
| Input ring peak | 3 of 4 | 3 of 4 | 3 of 4 |
| Classify output ring peaks | 4/4, 3/3, 1/2, 1/2, 1/2, 3/4, 1/2 | 3/4, 3/3, 2/2, 2/2, 2/2, 3/4, 1/2 | |
| Partner's worst, classify, without and with the stop | 1.205, 1.197 ms | 1.182, 1.174 ms | 1.200, 1.191 ms |
| Partner's worst, locate, without and with the stop | 1.658, 1.641 ms | 1.634, 1.617 ms | 1.650, 1.633 ms |

The worst cases fall by about 0.02 ms, because the lost cycles a pass are gone and only a task that waits pays its 83 cycles. The analytic bound (1.685 and 2.412 ms) does not change, since it rests on 90 % lane use and the measured losses of both tails fit inside it (specification, Bound). Picking at the switch makes every task wait and is the slower of the two measured runs.

`make full` on a clean clone of d659345 (release 2.2) ran the sweep of
commit 78d2ff4's model again (`make full-schedule`) and gave its figures
exactly: worst latency 1.184 ms (classify) and 1.636 ms (locate) over
3,600 cases each, no overflow, deadlock or miss, and the partner's worst
1.174 and 1.617 ms with the stop. The sweep has no skip patterns of the
motion gate.

## Not modelled

- Drift of clk_core, which is taken as exactly 90 MHz.
- HyperRAM traffic and anything that it could stall.
- The spread of the measured wait (68 to 83 cycles). Every unprepared task is given the longest.
- The progress of the readiness scan within a task. The two runs take the pick at the two ends of the running task.
- The clock monitor's detection delay. The stop is flagged at the instant the sensor stops, whereas the hardware flags it up to two frame times later, when only tasks whose rows have already arrived can run.
- Timing within a line, frame errors and clock-domain resets.
- Phases between the 400 grid points (83 us apart at 30 fps and 167 us at 15 fps) and drifts other than the three swept values.

The model's own checks are in tests/test_schedule.py. They include an overloaded engine that overflows the input ring and misses the deadline, a ring one slot short that deadlocks, and hand-computed latencies for both ways of picking.
