# Full-size run of the motion gate

We ran the full-size gate case from the repository root on the tree of commit ceb28d6, whose RTL and model are those of d659345:

```
nice -n 5 make -C tb top-motion-full
```

The target makes the case `motion_full` and a planted copy of it, builds `obj/top_motion_full/tb` and runs `run.py top_motion_full self_motion_full_still_onset` side by side. The first test is the top-level bench with `+case=motion_full +test=top_full`, so it keeps every check of the full-size run and adds the gate's checks of the Motion gate design note. The case is the classify network at 640x480, six streams, frames 0 to 11 and seed 1, with MOTION_CONTROL at 0x2200013F (ENABLE for every stream, SHIFT 1, WAKE for streams 1 and 5) and WAKE_STREAM_MASK at 0x3F. The bench seed is 1, which draws the same PCLK drifts as the full-size classify run (-17,198, +11,594, +15,723, -13,878, +7,058 and +12,178 ppm for sensors 0 to 5). Both tests passed.

```
PASS top_motion_full: 2190.7 s (../final/tb/logs/top_motion_full.log)
PASS self_motion_full_still_onset: failed as it must ("frame 1/0/4: MOTION 1, the model's verdict is 0"), 1174.0 s (../final/tb/logs/self_motion_full_still_onset.log)
2 passed, 0 failed
```

The summary lines of the full run:

```
72 required frames, 9360 layer rows match, 0 differ, 4680 binned rows read (105031077 bytes, 0 bad)
72 records read, 72 match, 72 reached clk_ctrl, 0 dropped there, 72 granted by the crossing, 0 refused by the log, 16 WAKE_N falls
pre-roll: 15052800 bytes written and checked, 0 not checked (planted faults), 64 training, 0 bad
NOTE: 6 joins after a disturbance or at a start, 0 frames not judged, 33 skip records arrived, the latest 0.0005 ms after its last pixel
NOTE: 3 forced runs after a still frame, WAKE_N fell for 2 skip records (0 more while already low)
NOTE: lane use 99.30 % of 32793600 MACs a frame
0 errors
- Verilator: $finish at 440ms; walltime 2190.554 s; speed 200.725 us/s
```

## Scenes and run list

Each stream shows a different scene. The run list below is the model's, in frame order (r run, s skipped, M skipped with MOTION), and the design gave the same record kind for every frame.

| Stream | Scene | Run list, frames 0 to 11 | Run | Skipped | With MOTION | Model |
|---|---|---|---|---|---|---|
| 0 | still | `rrssssssrsss` | 3 | 9 | 0 | 3, 9, 0 |
| 1 | onset:4, WAKE set | `rrssMrssrsss` | 4 | 8 | 1 | 4, 8, 1 |
| 2 | appear:5 | `rrsssMrrrrrr` | 8 | 4 | 1 | 8, 4, 1 |
| 3 | disappear:6 | `rrrrrrrrrsss` | 9 | 3 | 0 | 9, 3, 0 |
| 4 | edge:100 | `rrrrMrrMrrMr` | 9 | 3 | 3 | 9, 3, 3 |
| 5 | edge:-32, WAKE set | `rrrrsssMrrss` | 6 | 6 | 1 | 6, 6, 1 |

Every stream joins at frame 0 and runs frame 1. Frame 8 runs only because it is a multiple of 8 in streams 0, 1 and 3, whose frame 7 was still. The onset of stream 1 is skipped and its skip record carries MOTION, and frame 5 then runs. Stream 5 steps a tile by exactly T, so its changes are seen in frames 1, 2, 7 and 8 and missed in frames 4, 5, 10 and 11 by the parity rule of the design note (Rule and run decision). Engines 0, 1 and 2 finished 12, 13 and 14 frames, which are the run frames of their stream pairs.

## Latency and wake

Latency runs from the sensor's last pixel to the record's arrival in clk_ctrl and to the fall of WAKE_N. Figures against the 4 ms deadline:

| Sensor | Log worst | Log mean | Waking records | WAKE_N worst | WAKE_N mean |
|---|---|---|---|---|---|
| 0 | 0.815 ms | 0.170 ms | 0 | no wake | no wake |
| 1 | 0.887 ms | 0.288 ms | 3 | 0.872 ms | 0.565 ms |
| 2 | 0.863 ms | 0.416 ms | 6 | 0.863 ms | 0.627 ms |
| 3 | 0.871 ms | 0.472 ms | 6 | 0.871 ms | 0.620 ms |
| 4 | 0.595 ms | 0.430 ms | 0 | no wake | no wake |
| 5 | 0.887 ms | 0.388 ms | 1 | 0.0005 ms | 0.0005 ms |

Run frames took 0.570 to 0.887 ms, as in the full-size run without the gate (0.893 ms worst). Skip records took 0.0004 to 0.0005 ms. The skip records of stream 1 frame 4 and stream 5 frame 7 woke, and WAKE_N fell 0.0005 ms after their last pixels, from high in both cases. The skip records with MOTION of streams 2 and 4 did not wake, because their WAKE bits are clear. The bench prints the kind, the model's decision and both latencies of every frame to the log, and `motion_full_summary.txt` holds the same per-frame figures.

Four streams froze their pre-roll on their first wake (stream 1 after frame 5, stream 2 after 7, stream 3 after 1 and stream 5 after 8), so 23 frames were not written. The 15,052,800 bytes checked are the other 49 frames.

## Planted fault

`self_motion_full_still_onset` runs the same binary on a copy of the case in which frame 4 of stream 1, the onset, is judged still in `motion.txt`. It sends six frames a sensor and must fail with the first line below, and it did:

```
ERROR: frame 1/0/4: MOTION 1, the model's verdict is 0
ERROR: frame 1/0/5: network record, the run list skips the frame
ERROR: stream 1: 3 run, 3 skipped and 1 with MOTION, the model's run list has 3, 3 and 0
```

## Earlier run

The same target ran first on the RTL of dbc8ac6, before the head change that loads skip records as whole words (29dd24a), with this bench apart from the wording of its per-frame lines. Both runs passed with every figure above equal, per frame included.

| Figure | RTL of dbc8ac6 | RTL of d659345 |
|---|---|---|
| Layer rows, records, pre-roll bytes | 9,360, 72, 15,052,800 | 9,360, 72, 15,052,800 |
| Worst latency to the log, to WAKE_N | 0.887, 0.872 ms | 0.887, 0.872 ms |
| Lane use | 99.30 % | 99.30 % |
| Wall time of the full test (of `make`) | 1,947 s (2,130 s) | 2,191 s (2,391 s) |

Both ran beside other simulations and place and route jobs.

## Failed or unchecked

Nothing failed. These were not checked:

- Twelve frames a sensor (0.44 s) ran, not the two seconds of traffic with the gate that the Motion gate design note lists as not built. Frame 16 and the frame counter wrap were not reached.
- No sensor stopped, no domain was reset and ENABLE did not change during the run. The HyperRAM model ran with its fixed latency, so no refresh collision or read pause occurred. The host read no pre-roll back, so the held frames were compared only as they were written.
- The planted fault is in the case, not in the RTL. It shows that the full-size bench compares MOTION and the run list with the model, and the RTL copies of the short motion tests remain the evidence that a design fault is caught.
- The edge scenes are flat and noiseless, and no RANGE 1 scene or flicker scene ran at full size.
- The locate image was not run with the gate at full size.
