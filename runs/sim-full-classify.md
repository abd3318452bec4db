# Full-size classify simulation

We ran the full-size case twice from the repository root:

```
make -C tb top-full
```

The target builds `build/tb/obj/top_full/tb` and runs it as `run.py top_full_classify` with `+case=build/tb/cases/classify +test=top_full`. The case is the classify network at 640x480, six streams and frames 0 to 2 of the model's scenes (seed 1). The bench seed is 1, which draws these PCLK drifts: -17,198, +11,594, +15,723, -13,878, +7,058 and +12,178 ppm for sensors 0 to 5. Both runs passed with 0 errors.

The first run used the testbench before its later fixes and an uncommitted state of the RTL that preceded commit 67dfdd2. The second run used the final testbench and the RTL of commit 67dfdd2. It shared the machine with three short simulations, which explains its lower speed.

| Figure | First run | Second run |
|---|---|---|
| Simulated time | 140.2 ms | 123.0 ms |
| Wall time of the simulation (of `make`) | 684 s (724 s) | 853 s (853 s) |
| Simulation speed | 205 us/s | 144 us/s |
| Image loaded at | 11.16 ms | 11.16 ms |
| Required frames | 18 | 18 |
| Layer rows compared, differing | 4,320, 0 | 4,320, 0 |
| Binned rows read from the input rings (bytes checked) | 2,160 (48,589,432) | 2,160 (48,610,593) |
| Records read over QSPI and matched | 18 of 18 | 18 of 18 |
| Pre-roll bytes written and checked, bad | 4,915,200, 0 | 4,915,200, 0 |
| Worst latency to the result log | 0.887 ms | 0.893 ms |

The summary lines of the second run:

```
18 required frames, 4320 layer rows match, 0 differ, 2160 binned rows read (48610593 bytes, 0 bad)
18 records read, 18 match, 18 reached clk_ctrl, 0 dropped there, 18 granted by the crossing, 0 refused by the log, 6 WAKE_N falls
pre-roll: 4915200 bytes written and checked, 0 not checked (planted faults), 64 training, 0 bad
- Verilator: $finish at 123ms; walltime 852.522 s; speed 144.428 us/s
```

## Release 2.1

Run as part of `make full` on a clean clone of commit cf32b3d (the
HyperRAM capture change and the registered stream clear), `make -C tb
top-full` passed in 1,027 s beside the release's other runs. All 4,320
layer rows, 2,160 binned rows, 18 records and 4,915,200 pre-roll bytes
matched, with 64 bytes of training pattern, and the worst latency to the
result log was 0.903 ms (sensor 5). The image loaded earlier than before,
so 134.3 ms were simulated.

## Release 2.2

Run as part of `make full` on a clean clone of commit d659345 (the motion
gate, off at reset, and the result crossing's pick and send), `make -C tb
top-full` passed in 765 s beside the release's other runs. All 4,320
layer rows, 2,160 binned rows, 18 records and 4,915,200 pre-roll bytes
matched, with 64 bytes of training pattern, and the worst latency to the
result log was 0.903 ms (sensor 5). 134 ms were simulated.

## Log, ring and reset changes

Run as part of `make full-sim` on a clean clone of commit 29baa3b (the
RTL of 545d635 with the tests of the result-log head and the stride-2
ring, and the engine monitor's one-bit-a-cycle check of `ring_free`'s Gray
code), `make -C tb top-full` passed in 1,053 s beside the layout and the
sign-off. All 4,320 layer rows, 2,160 binned rows, 18 records and
4,915,200 pre-roll bytes matched, with 64 bytes of training pattern, the
Gray check found no breach, and the worst latency to the result log was
0.903 ms (sensor 5). 134 ms were simulated.

## QSPI input register

In `make -k -j6 full-sim` on a clean clone of commit d4f75a4, `make -C tb
top-full` passed in 794 s: all 4,320 layer rows, 2,160 binned rows, 18
records and 4,915,200 pre-roll bytes matched, the Gray check found no
breach, and the worst latency to the result log was 0.903 ms (sensor 5).
The locate full-size run passed in 1,461 s with 18 records and 4,320 rows
matching and a worst latency of 1.443 ms.

## Head and ring_free changes

In `make -k -j6 full-sim` on a clean clone of commit d6b068d, `make -C tb
top-full` passed in 1,744 s beside the layout of the same commit: all
4,320 layer rows, 2,160 binned rows, 18 records and 4,915,200 pre-roll
bytes matched, the Gray check found no breach, and the worst latency to
the result log was 0.903 ms (sensor 5), as on d4f75a4. The locate
full-size run passed in 3,240 s with 18 records and 4,320 rows matching
and a worst latency of 1.443 ms. Both ran with the engine monitor of
d6b068d, before its `ring_free` hold and capture-side Gray checks.

## Latency

Latency runs from the sensor's last pixel to the record's arrival in clk_ctrl, which is where the result log and the wake rule take it, and to the fall of WAKE_N. Only streams 1 and 4 have waking records in this case, because the scenes of the others give class 0. WAKE_N fell for each of their six records, none while WAKE_N was already low. Figures of the second run, against the 4 ms deadline:

| Sensor | Drift | Frames | Log worst | Log mean | WAKE_N worst | WAKE_N mean |
|---|---|---|---|---|---|---|
| 0 | -1.72 % | 3 | 0.763 ms | 0.678 ms | no wake | no wake |
| 1 | +1.16 % | 3 | 0.893 ms | 0.737 ms | 0.893 ms | 0.738 ms |
| 2 | +1.57 % | 3 | 0.635 ms | 0.607 ms | no wake | no wake |
| 3 | -1.39 % | 3 | 0.887 ms | 0.776 ms | no wake | no wake |
| 4 | +0.71 % | 3 | 0.885 ms | 0.804 ms | 0.885 ms | 0.804 ms |
| 5 | +1.22 % | 3 | 0.887 ms | 0.877 ms | no wake | no wake |

Each frame of the second run, in ms to the log (and to WAKE_N where it woke):

| Sensor | Frame 0 | Frame 1 | Frame 2 |
|---|---|---|---|
| 0 | 0.763 | 0.655 | 0.616 |
| 1 | 0.749 (0.749) | 0.893 (0.893) | 0.570 (0.570) |
| 2 | 0.616 | 0.635 | 0.570 |
| 3 | 0.871 | 0.887 | 0.570 |
| 4 | 0.885 (0.885) | 0.832 (0.832) | 0.694 (0.694) |
| 5 | 0.872 | 0.887 | 0.871 |

WAKE_N fell within 2 clk_ctrl cycles of each waking record's arrival, which the bench checks. The worst frame is 3.1 ms inside the deadline and below the 1.21 ms worst case of the scheduler model (run record Row scheduler sweep).

## Failed or unchecked

Nothing failed. These were not checked by either run:

- Three frames of each sensor ran, not the 2 s of six-stream traffic that a release needs. At the second run's speed, 2 s would take about 4 hours.
- No sensor stopped or restarted, and the HyperRAM model ran with its fixed latency, so no refresh collision or read pause occurred.
- Lane use by the specification's measure (the frame's MACs over 32 times the cycles in which a task runs) was not computed. The bench's per-layer figure compares passes with the time between a row's first and last pass, and reads 100 % for every layer.
- Streams 1 and 4 froze their pre-roll after the wake of their frame 0, as FREEZE_ON_WAKE asks at reset, so their frames 2 were not written. The 4,915,200 bytes checked are the other 16 frames.
- The I2C lines had no target, so the start-up table was not exercised.
