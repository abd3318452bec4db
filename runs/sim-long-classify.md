# Two-second run of the classify image

The requirement is two seconds of six-stream traffic at full size with every
frame within the deadline, rows that agree with the model under drifting
and lost sensor clocks and HyperRAM stalls, and host reads throughout.
`make -C tb top-long` runs the top-level bench on the classify network at
640x480 and 30 fps on all six sensors for 62 frames each, about 2.28 s of
simulated time after the image loads at 11.2 ms:

- the sensors drift by +2.0, -2.0, -1.0, +1.8, +0.5 and +1.2 % (sensors 0
  to 5);
- sensor 2 stops in frame 24 for four frame times and restarts, and must be
  flagged within two frame times and rejoin at its next full frame while
  its partner (sensor 5, engine 2) keeps its latency;
- the HyperRAM model pauses reads for up to 12 CK once a burst, the longest
  the device allows (*assumed*), and refreshes; with the fixed 2x latency
  that the unit configures, a refresh never lengthens an access;
- the host model reads results and pre-roll over QSPI at its 20 MB/s share
  throughout, and streams freeze on a wake and are released;
- every layer row, binned row, record and pre-roll write is compared with
  the model, and each frame's latency to the result log and to WAKE_N is
  checked against 4 ms.

The case holds six distinct frames per sensor, and frame n shows the scene
of frame n mod 6, because every classify frame is computed independently of
the others. The bench copies the expected rows and records of frames 6 to
61 from those of the six.

## Run

Commit 074acaf, whose RTL and long-run bench are those of the release, one
thread, `-O2`:

```
AQ_BUILD=<folder> make -C tb top-long
```

The run passed. It simulated 2,238 ms, of which 2,227 ms after the image
loaded, in 10,276 s of wall time (218 us a second, beside place-and-route
runs). From its summary:

```
simulated_ms 2238.259
required_frames 372
rows_matched 89282
rows_differ 0
binned_rows_read 44644
binned_bytes_bad 0
records_read 372
records_matched 372
preroll_writes_checked 95550080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.1075 sensor 3 generation 0 frame 1
worst_wake_ms 0.9514 sensor 4 generation 0 frame 54
engine 0 frames_done 124 task_cycles 127968000 mac_cycles 127968000 lane_use_percent 99.30 lanes_busy_percent 100.00
engine 1 frames_done 124 task_cycles 127968000 mac_cycles 127968000 lane_use_percent 99.30 lanes_busy_percent 100.00
engine 2 frames_done 124 task_cycles 127981824 mac_cycles 127981824 lane_use_percent 99.29 lanes_busy_percent 100.00
lane_use_percent 99.30
stop_sensor 2 stopped_ms 824.748 flagged_after_us 119.1 limit_us 66675.0 restarted_ms 958.098 rejoined_ms 958.808
partner 5 worst_log_ms before 0.8866 (24 frames) stopped 0.7203 (5) after 0.9192 (33)
freezes 61 releases 61 held_frames_compared 63 differ 0 held_bytes 19353600
hram reads 349441 writes 1588740 refresh_hidden 483437 collisions 0 pauses 85141 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_clocked 47323648 preroll_bytes_served 44530688 served_mb_s 20.00 log_bytes 1480496 transactions 56412
```

Every layer row, binned row, record and pre-roll write of the 372
required frames (62 of each sensor) matched the model, and no frame missed
the 4 ms deadline. The worst latency to the result log was 1.108 ms and
to WAKE_N 0.951 ms, against the scheduler model's worst case of 1.184 ms.
Sensor 2 was flagged lost 119 us after its clock stopped at 824.7 ms,
against 66.7 ms for two frame times, and rejoined at 958.8 ms at the first
frame after its restart. Its partner, sensor 5, had a worst latency of
0.720 ms while sensor 2 was stopped, against 0.887 ms before and 0.919 ms
after. Lane use by the specification's measure was 99.30 %. The HyperRAM
model paused reads 85,141 times, for up to 12 CK, and the host read 44.5 MB
of pre-roll at 20.00 MB/s while 61 freezes and releases took place, with
63 held frames read back unchanged.

On commit afea3fc, which holds the engine's products in the MULT18X18D
output registers and registers the drain engine's end pointer, the same
command passed in 12,620 s of wall time (178 us a second, beside
place-and-route runs and the sign-off checks) with the same rows, records,
latencies and lane use: 372 frames, 89,282 rows and 372 records matched,
no frame over 4 ms, worst 1.108 ms to the log and 0.951 ms to WAKE_N, lane
use 99.30 %. Sensor 2 was flagged after 117.5 us. The partner's latencies and the 61 freezes
with 63 held frames read back are as before. The HyperRAM counts differ
slightly (1,589,502 writes against 1,588,740, 84,458 read pauses against
85,141), because the drain engine now sees a visited queue's end a cycle
later in a visit's first cycle:

```
hram reads 349439 writes 1589502 refresh_hidden 483633 collisions 0 pauses 84458 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_clocked 47323648 preroll_bytes_served 44530656 served_mb_s 20.00 log_bytes 1480496 transactions 56412
```

The same bench passed on the RTL of 7a27046 (14,655 s) and of 5edddc8
(11,039 s, before the prefetch and loader changes), with the same rows,
records, latencies and lane use. On 5edddc8 the stopped sensor was
flagged after 107.1 us, and the HyperRAM and host counts differ slightly,
because the prefetch now shows a read's units only when the read ends.

## Release 2.0

Run as part of `make full` on a clean clone of commit 0184029 (the RTL of
afea3fc, and a bench whose full-length check now takes its frame count
from the case's frame rate), the same command passed in 11,857 s of wall
time (190 us a second, beside the locate two-second run and ten
place-and-route runs) with exactly the figures of the afea3fc run above:
372 frames, 89,282 rows and 372 records matched, no frame over 4 ms, worst
1.108 ms to the log and 0.951 ms to WAKE_N, lane use 99.30 %, sensor 2
flagged after 117.5 us, 61 freezes with 63 held frames read back.

## Release 2.1

Run as part of `make full` on a clean clone of commit cf32b3d (the
HyperRAM capture with eye tracking and the registered stream clear), the
same command passed in 12,514 s of wall time (182 us a second, beside the
locate two-second run, ten place-and-route runs and the sign-off):

```
traffic_ms 2256.018
required_frames 372
rows_matched 89282
rows_differ 0
records_read 372
records_matched 372
preroll_writes_checked 95550080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.1050 sensor 5 generation 0 frame 22
worst_wake_ms 1.0906 sensor 1 generation 0 frame 1
lane_use_percent 99.30
stop_sensor 2 stopped_ms 854.193 flagged_after_us 33.6 limit_us 66675.0 restarted_ms 987.543 rejoined_ms 988.310
partner 5 worst_log_ms before 1.1050 (25 frames) stopped 0.7204 (5) after 0.8866 (32)
freezes 61 releases 61 held_frames_compared 63 differ 0 held_bytes 19353600
hram reads 367782 writes 1582236 refresh_hidden 486383 collisions 0 pauses 88063 longest_pause_ck 12 longest_cs_low_ns 2890
```

All 372 frames, 89,282 rows and 372 records matched and no frame missed
4 ms (worst 1.105 ms to the log and 1.091 ms to WAKE_N, against 1.184 ms
from the scheduler model). The training pattern (64 bytes) was written
once, so the unit did not train again in 2.26 s of traffic with 88,063
read pauses, while tracking ran its probe rounds every 32,768 clk_hram
cycles; this bench did not count the rounds (the count was added to the
summary after cf32b3d).

## Release 2.2

Run as part of `make full` on a clean clone of commit d659345 (the motion
gate, off, the trainer fix, the result crossing's pick and send and the
registered end of scrub), the same command passed in 11,821 s of wall time
(192 us a second, beside the locate two-second run, ten place-and-route
runs and the sign-off). `make full` as a whole took 3 h 27 min and exited
with success.

```
traffic_ms 2256.020
required_frames 372
rows_matched 89282
rows_differ 0
records_read 372
records_matched 372
preroll_writes_checked 95550080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.1051 sensor 5 generation 0 frame 22
worst_wake_ms 1.0907 sensor 1 generation 0 frame 1
lane_use_percent 99.30
hram_tracking_chains 6846 trainer_ready_falls 0
stop_sensor 2 stopped_ms 854.193 flagged_after_us 33.6 limit_us 66675.0 restarted_ms 987.543 rejoined_ms 988.309
partner 5 worst_log_ms before 1.1051 (25 frames) stopped 0.7204 (5) after 0.8867 (32)
freezes 61 releases 61 held_frames_compared 63 differ 0 held_bytes 19353600
hram reads 367778 writes 1582194 refresh_hidden 486371 collisions 0 pauses 87777 longest_pause_ck 12 longest_cs_low_ns 2890
```

All 372 frames, 89,282 rows and 372 records matched and no frame missed
4 ms (worst 1.105 ms to the log and 1.091 ms to WAKE_N, against 1.184 ms
from the scheduler model). The trainer ran 6,846 chains of probe rounds in
2.26 s of traffic with 87,777 read pauses, and its ready never fell, so the
unit did not train again.

## Log, ring and reset changes

Run as part of `make -k -j8 full-sim full-signoff` on a clean clone of
commit 29baa3b (the RTL of 545d635, whose `ring_free` steps one count a
cycle, with the engine monitor's Gray check of `ring_free`), the same
command passed in 15,813 s of wall time (150 us a second, beside the
locate two-second run, ten place-and-route runs, the sign-off and two CI
runs). The part took 16,498 s and exited with success. Every figure of the
summary equals that of release 2.2: 372 frames, 89,282 rows, 372 records
and 95,550,080 pre-roll writes matching, no frame over 4 ms, worst
1.1051 ms to the log and 1.0907 ms to WAKE_N, lane use 99.30 %, sensor 2
flagged 33.6 us after its clock stopped, 61 freezes with 63 held frames
matching, 87,777 HyperRAM read pauses, 6,846 tracking chains and no fall of
the trainer's ready. The Gray check found no breach.

## QSPI input register

Run as part of `make -k -j6 full-sim` on a clean clone of commit d4f75a4
(QSPI input register, capture unit's copy of `ring_free` out of the core
reset), the two-second run passed in 13,327 s of wall time (172 us a second,
beside the free-shell place-and-route runs and the release layout of
31b2729). 372 frames, 89,282 rows, 372 records and 95,550,080 pre-roll
writes matched, no frame went over 4 ms, the worst latency was 1.105 ms to
the log and 1.091 ms to WAKE_N (sensor 5 and sensor 1), the host's
CLOCK_STATUS read saw sensor 2 flagged 115.6 us after its clock stopped
(the bench reads every 5 us plus the read's wait for the link, so this
is the time of the read, not of the flag), and the HyperRAM paused reads
87,554 times. The Gray check found no breach.

## Head and ring_free changes

Run as part of `make -k -j6 full-sim` on a clean clone of commit d6b068d,
which exited with success in 18,212 s, the two-second run passed in
16,550 s of wall time (153 us a second, beside the layout of the same
commit, the sign-off of 0b538fe and two CI runs). Every figure of its
summary equals that of d4f75a4: 372 frames, 89,282 rows, 372 records and
95,550,080 pre-roll writes matching, no frame over 4 ms, worst 1.1051 ms
to the log and 1.0907 ms to WAKE_N, lane use 99.30 %, sensor 2 seen
flagged 115.6 us after its clock stopped, 61 freezes with 63 held frames
matching, 87,554 HyperRAM read pauses, 6,846 tracking chains and no fall
of the trainer's ready. The Gray check found no breach. It ran with the
engine monitor of d6b068d, before its `ring_free` hold and capture-side
Gray checks.

## Trial at reduced length

`make -C tb top-long-trial` runs the same bench for four frames with the
stop 1.5 frame times long. On commit a45664a:

```
simulated_ms 180.690, required_frames 23
rows_matched 5522, rows_differ 0, binned_rows_read 2764, binned_bytes_bad 0
records_read 23, records_matched 23, preroll_writes_checked 6154880, preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.1075 sensor 3 generation 0 frame 1
worst_wake_ms 0.8715 sensor 1 generation 0 frame 2
lane_use_percent 99.26 (engines 99.30, 99.30, 99.18)
stop_sensor 2 stopped_ms 50.232 flagged_after_us 33.8 limit_us 66675.0 restarted_ms 100.238 rejoined_ms 100.949
partner 5 worst_log_ms stopped 0.7434 (3 frames) after 0.7605 (1)
freezes 3 releases 3 held_frames_compared 5 differ 0 held_bytes 1536000
hram reads 27563 writes 105779 refresh_hidden 33272 collisions 0 pauses 6473 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_served 3376880 served_mb_s 20.00 log_bytes 114104 transactions 4469
```

It took 1,061 s of wall time at 170 us of simulated time a second, with
place-and-route runs beside it. The trial has no partner frame before the
stop, so the partner check compares the outage with the frame after it.
In a trial of the tree before commit 5208589 the bench was seen to fail on
a planted fault of the HyperRAM model (reads with a bit flipped: five held
frames differ) and with a lane-use limit of 99.9 %, which 99.26 % misses.

## Not covered

- The run cannot resume from a checkpoint: Verilator 5.046 refuses
  `--savable` together with `--timing`. Four threads ran slower than one.
- Lane use is counted, as the specification measures it, over the cycles
  in which the issuer runs a task, so gaps between tasks do not lower it.
- The scheduler model's worst case (1.184 ms) comes from the two streams of
  one engine ending a frame together, which this run reaches only by drift.
