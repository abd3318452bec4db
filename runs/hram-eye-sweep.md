# HyperRAM eye sweep

The HyperRAM unit bench puts a board model between the device model and the
unit's pins. Each DQ pin is random for 2.6 ns around every change of its
beat (1.6 ns of DQ-to-RWDS skew plus 1.0 ns of setup and hold), and RWDS for
1.0 ns around each edge, as the specification's read budget assumes. The eye
position is tCKD plus a board delay. At each point, training must finish
within 1.2 ms, four frozen frames must read back, and they must read back
again with the eye moved by 0.5 ns either way without a new training.

## Runs

The sweep takes the board delay from 2.0 to 7.0 ns in steps of 0.1 ns at
tCKD of 1, 4 and 7 ns, 153 points, one full beat and more at each tCKD.

```
make -C tb/hram sweep          # from a checkout, results in build/tbhram/sweep/sweep.tsv
```

| Run | Capture | Failing points | Training time |
|---|---|---|---|
| commit d3c704c, its own DELAYF model | IDDRX1F on both clk_hram edges | 67 of 153 | 562 to 637 us |
| commit d3c704c, DELAYF model of commit 5208589 | IDDRX1F on both clk_hram edges | 43 of 153 | 562 to 640 us |
| commit 7a27046 | fabric flip-flops on both edges of clk_hram and clk_hram_90 | 0 of 153 | 992 to 1,030 us |
| commit c95036e (RTL of release 1.0, prefetch showing only whole reads) | the same | 0 of 153 | 992 to 1,030 us |
| commit afea3fc (registered drain end pointer, prefetch entry step) | the same | 0 of 153 | 992 to 1,030 us |
| commit cf32b3d (release 2.1), in `make full` | rising edges of four PLL B clocks, 9 taps needed, tracking | 0 of 153 | 992 to 1,033 us |
| commit d659345 (release 2.2, trainer fix), in `make full` | the same | 0 of 153, no restart | 992 to 1,033 us |
| commit 545d635 (log, ring and reset changes), in `make full-sweep` | the same | 0 of 153, no restart | 992 to 1,033 us |

The old capture was run from a saved copy of its RTL with the bench of the
new one (`make -C tb/hram RTL=<folder>`). Of its 67 failures, 24 came from
the old behavioural DELAYF, which dropped an edge that arrived while an
earlier one was still delayed; with the corrected model 43 remain. There,
training never finishes where (tCKD + board delay) mod 5 ns lies between 0.3
and 1.5 ns (40 points, 13 or 14 at each tCKD), and at 0.2 ns it finishes
but the read-back fails after the 0.5 ns drift (3 points). That is the
1.8 ns of each beat that two clk_hram edges and 3.2 ns of delay cannot
reach.

On the new capture every point trains without a restart and reads back
after both drifts, on commit 7a27046, on c95036e (7 min 11 s for the 153
points beside a CI run) and on afea3fc, whose drain and prefetch changes
are the last to the unit (beside place-and-route runs and the sign-off
checks). The slowest point took 23.8 s of wall time. CI runs 11
of the points (the worst overlap of the new capture, the centre of the old
failing band and the earliest and latest data, three of them again with
read pauses of 12 CK and refresh on) and three self-tests that must fail: a
closed eye, a drift of 1.5 ns, and a second driver on DQ.

## Not covered by the 153-point sweep

- The bench clocks are exact. The duty-cycle error of clk_hram, clk_hram_90
  and the forwarded CK, which the specification's budget now carries and
  which makes its margins negative at an assumed 45 to 55 % duty, is not
  modelled (review row H2).
- The routed spread of a pin's four capture paths is zero here. The routed
  run checks it against 0.7 ns instead.
- The bench sees the unit only at its pins, so it cannot check the taps
  that training chose against the specification's minimum run of 41 taps
  except through the 0.5 ns drift read-back.

## Duty sweep of the rising-edge capture

`make -C tb/hram sweep-duty` runs the eye test with every edge that launches
or captures moved by the duty error of the specification's budget (0.5 ns
on the falling edges of clk_hram, clk_hram_90, clk_hram_180 and
clk_hram_270 and on the CK high time at the device) and the spread at its
limit (0.9 ns on the clocks of capture phases 1 and 3, which stands for
0.7 ns of routed spread and 0.2 ns of phase error, on every pin alike). It
runs every sign of those errors at board delays of 2.0 to 7.0 ns in 0.5 ns
steps (the coarse grid), and the two sign sets with the narrowest run by
the tap model at 2.0 to 7.0 ns in 0.1 ns steps (the fine grid), each at
tCKD 1, 4 and 7 ns. A point passes when training finishes within 1.2 ms,
four held frames read back without a wrong byte, every device write is
right and the unit does not train again.

| Run | Capture | Points | Failed | Time |
|---|---|---|---|---|
| RTL of 837608c (release 1.1 and 2.0) | both edges of clk_hram and clk_hram_90, 41 taps needed | 834 (528 coarse, 306 fine) | 193 | 21.4 min, 5 jobs |
| commit 79ae3ca | rising edges of four PLL B clocks, 9 taps needed, tracking | 2,418 (2,112 coarse, 306 fine) | 0 | 95.3 min, 6 jobs at low priority beside the release runs |

On the release 1.1 capture every failing point is one where training
never finds a run of 41 taps (191 of the 193 with one RESET# restart, DQ
taps stuck at 127), and the tap model gives 15 to 40 taps at every failing
point and 43 or more at every passing one. The worst point is tCKD 4 ns
with a 4.2 ns board (15 taps). On the new capture every point trained in
964 to 1,028 us without a restart; the narrowest point has 30 taps by the
model against the 9 that training needs.

The four drift tests (`hram_eye_track_dq_up`, `_dq_down`, `_common_up`,
`_common_down`) move DQ by 1.0 ns against RWDS at one tap an interval, or
DQ and RWDS together at two taps an interval, during traffic. The release
capture fails `_dq_down` (about 1,015 of 1,024 bytes wrong a frame, no
retraining) and `_common_down`; the new capture passes all four without
retraining. At the position these tests use, tracking moved the DQ taps
only from 91 to 98, so they exercise it lightly.

Not run: the duty sweep with unequal spread between pins, drift faster
than the tracking claims to follow, and a lane moved by more than its run
between two probe rounds.
