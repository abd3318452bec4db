# Full-size run of the motion gate

`make -C tb top-motion-full` runs the classify image at full size, six
sensors binned to 160x120 and the classify network, with MOTION_CONTROL
ENABLE set for every stream (0x3f) and WAKE for streams 1 and 5. The case
(`python3 -m model case --network classify --frames 0-11`) gives each
stream twelve frames of its own scene: stream 0 still, stream 1 an onset at
frame 4, stream 2 an object that appears at frame 5, stream 3 one that
disappears at frame 6, and streams 4 and 5 an edge that moves by 100 and
-32 columns a frame. The bench compares every layer row of the frames that
run, every record, network and skip alike, with the gate's verdict, and
every pre-roll write with the model, and checks each stream's counts of
run, skipped and moving-skipped frames against the model's run list.

## Run

The run was made on the RTL and model of d659345 with the bench of the
commit that adds this target, beside the release run of d659345. It passed
in 2,191 s of wall time for 440 ms simulated:

```
NOTE: MOTION_CONTROL 2200013f, WAKE_STREAM_MASK 3f, 72 verdicts, 4950 tile values, 33 skipped frames
72 required frames, 9360 layer rows match, 0 differ, 4680 binned rows read (105031077 bytes, 0 bad)
72 records read, 72 match, 72 reached clk_ctrl, 0 dropped there, 72 granted by the crossing, 0 refused by the log, 16 WAKE_N falls
pre-roll: 15052800 bytes written and checked, 0 not checked (planted faults), 64 training, 0 bad
NOTE: 3 forced runs after a still frame, WAKE_N fell for 2 skip records (0 more while already low)
NOTE: lane use 99.30 % of 32793600 MACs a frame
0 errors
TEST PASSED
```

| Stream | Scene | Run | Skipped | Skipped with MOTION | Model | Worst to the log | Worst to WAKE_N |
|---|---|---|---|---|---|---|---|
| 0 | still | 3 | 9 | 0 | 3, 9, 0 | 0.815 ms | no wake |
| 1 | onset at frame 4 | 4 | 8 | 1 | 4, 8, 1 | 0.887 ms | 0.872 ms |
| 2 | appears at frame 5 | 8 | 4 | 1 | 8, 4, 1 | 0.863 ms | 0.863 ms |
| 3 | disappears at frame 6 | 9 | 3 | 0 | 9, 3, 0 | 0.871 ms | 0.871 ms |
| 4 | edge, +100 columns a frame | 9 | 3 | 3 | 9, 3, 3 | 0.595 ms | no wake |
| 5 | edge, -32 columns a frame | 6 | 6 | 1 | 6, 6, 1 | 0.887 ms | 0.0005 ms (a skip record) |

Every stream ran its two join frames and frame 8, the forced eighth frame
(three of them after a still frame). A skip record reaches the log 0.5 us
after the frame's last pixel, and a network record at most 0.887 ms after
it, against the 4 ms deadline. WAKE_N fell for the skip records of the
onset in stream 1 and of the moving edge in stream 5, whose WAKE bits are
set. Lane use over the frames that ran was 99.30 % in each engine.

`self_motion_full_still_onset` runs six frames a sensor from a copy of the
case in which the model judges stream 1's onset frame still. It failed as
it must, with `frame 1/0/4: MOTION 1, the model's verdict is 0`, in
1,174 s.

## Not run

The locate image with the gate at full size, a sensor stop or a reset
during the gated run, drift beyond the case's fixed per-sensor drift, and
any run longer than twelve frames a sensor. The two-second runs keep the
gate off.
