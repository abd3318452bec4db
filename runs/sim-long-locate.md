# Full-size and two-second runs of the locate image

The locate image has to give every frame's best box in agreement with the
model and within the 4 ms deadline, under the same conditions as the
classify image: six VGA sensors, drifting and lost sensor clocks, HyperRAM
stalls and host reads. Both runs use the locate network at 640x480 and
15 fps (66 M MAC a frame, grid 20x15) on the top-level bench built with
`HEAD_KIND=1`, and compare every layer row, binned row, record (box and
score included) and pre-roll write with the model.

## Full-size run

`make -C tb top-locate-full` sends three frames from each sensor, with the
bench's drifts of -1.7 to +1.6 % (seed 1). Run as part of `make full` on
commit 0184029:

```
test top_full, case locate, seed 1, simulated_ms 273.927
required_frames 18, rows_matched 4320, rows_differ 0, binned_rows_read 2160, binned_bytes_bad 0
records_read 18, records_matched 18, preroll_bytes_checked 4915200, preroll_bytes_bad 0
sensor 1 drift_ppm 11594 frames 3 worst_log_ms 1.3766 wake_frames 3 worst_wake_ms 1.3766
sensor 2 drift_ppm 15723 frames 3 worst_log_ms 1.4113 wake_frames 0
sensor 4 drift_ppm 7058 frames 3 worst_log_ms 0.7995 wake_frames 3 worst_wake_ms 0.7995
```

All 4,320 layer rows, 2,160 binned rows, 18 records and 4,915,200 pre-roll
bytes matched. The worst latency to the result log was 1.411 ms
(sensor 2, frame 2), and every waking record (sensors 1 and 4) dropped
WAKE_N within the same time. The run simulated 273.9 ms in 2,178 s.

On commit cf32b3d (release 2.1), in `make full` on a clean clone, the
same run passed in 1,687 s with all 4,320 layer rows, 2,160 binned rows,
18 records and 4,915,200 pre-roll bytes matching. The worst latency to the
result log was 1.443 ms (sensor 4, which also dropped WAKE_N within it),
against 1.411 ms on release 2.0's RTL; 259.7 ms were simulated.

On commit d659345 (release 2.2), in `make full` on a clean clone, the
same run passed in 1,511 s with all 4,320 layer rows, 2,160 binned rows,
18 records and 4,915,200 pre-roll bytes matching. The worst latency to the
result log was 1.443 ms (sensor 4, which also dropped WAKE_N within it);
260 ms were simulated.

On commit 29baa3b (the RTL of 545d635), in `make full-sim` on a clean
clone, the same run passed in 1,829 s with all 4,320 layer rows, 2,160
binned rows, 18 records and 4,915,200 pre-roll bytes matching and no
breach of the Gray check of `ring_free`. The worst latency to the result log was 1.443 ms (sensor 4,
which also dropped WAKE_N within it); 260 ms were simulated.

## Two-second run

`make -C tb top-locate-long` runs the two-second events of the classify
run (run record Two-second run of the classify image) on the locate case:
31 frames a sensor from six distinct frames, sensor drifts of +2.0, -2.0,
-1.0, +1.8, +0.5 and +1.2 %, sensor 2 stopped in frame 12 for four frame
times and restarted, HyperRAM read pauses of up to 12 CK once a burst and
refreshes, host reads of results and pre-roll at 20 MB/s, and a freeze of
every waking stream with its held frames read back and released. At 15 fps
two seconds are 30 frames, so the bench's full-length check asks for at
least 30 frames from every sensor and 2 s of traffic.

Run as part of `make full` on a clean clone of commit 0184029, one thread,
`-O2`, it passed in 11,827 s of wall time (206 us of simulated time a
second, beside the classify two-second run, ten place-and-route runs and
the sign-off checks). From its summary:

```
image_loaded_ms 10.350
traffic_ms 2416.771
sensor 0..5 drift_ppm 20000 -20000 -10000 18000 5000 12000, frames_sent 31 each
required_frames 186
rows_matched 44642
rows_differ 0
binned_rows_read 22324
binned_bytes_bad 0
records_read 186
records_matched 186
preroll_writes_checked 47934080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.5181 sensor 2 generation 0 frame 1
worst_wake_ms 1.4890 sensor 1 generation 0 frame 28
lane_use_percent 99.65
stop_sensor 2 stopped_ms 880.945 flagged_after_us 96.4 limit_us 133350.0 restarted_ms 1147.645 rejoined_ms 1149.126
partner 5 worst_log_ms before 1.3190 (12 frames) stopped 1.1046 (5) after 1.5174 (14)
freezes 30 releases 30 held_frames_compared 32 differ 0 held_bytes 9830400
hram reads 379095 writes 851735 refresh_hidden 307014 collisions 0 pauses 91469 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_served 48335712 served_mb_s 20.00 log_bytes 1607452 transactions 66438
```

Every layer row, binned row, record (box and score included) and
pre-roll write of the 186 required frames, 31 from each sensor over
2.42 s of traffic, matched the model, and no frame missed the 4 ms
deadline. The worst latency was 1.518 ms to the result log and 1.489 ms
to WAKE_N, against the scheduler model's worst case of 1.636 ms for the
locate network (run record Row scheduler sweep). Sensor 2 was flagged
lost 96 us after its clock stopped, against 133 ms for two frame times,
and rejoined at the first frame after its restart. Its partner, sensor 5,
had a worst latency of 1.105 ms while sensor 2 was stopped, against
1.319 ms before and 1.517 ms after, so the stop held it up by nothing.
Lane use by the specification's measure was 99.65 %. The HyperRAM model
paused reads 91,469 times for up to 12 CK, and the host read 48.3 MB of
pre-roll at 20.00 MB/s while 30 freezes and releases took place, with 32
held frames read back unchanged.

### Release 2.1

Run again as part of `make full` on a clean clone of commit cf32b3d (the
HyperRAM capture with eye tracking and the registered stream clear), the
same command passed in 11,762 s of wall time (205 us a second, beside the
classify two-second run, ten place-and-route runs and the sign-off):

```
required_frames 186
rows_matched 44642
rows_differ 0
records_read 186
records_matched 186
preroll_writes_checked 47934080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.5059 sensor 1 generation 0 frame 28
worst_wake_ms 1.5059 sensor 1 generation 0 frame 28
lane_use_percent 99.65
stop_sensor 2 stopped_ms 851.875 flagged_after_us 89.0 limit_us 133350.0 restarted_ms 1118.575 rejoined_ms 1120.055
partner 5 worst_log_ms before 1.3830 (12 frames) stopped 0.9499 (5) after 1.3901 (14)
freezes 30 releases 30 held_frames_compared 32 differ 0 held_bytes 9830400
hram reads 389068 writes 848707 refresh_hidden 308772 collisions 0 pauses 92188 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_clocked 50744320 preroll_bytes_served 47754512 served_mb_s 20.00 log_bytes 1588072 transactions 65584
```

Every row, record (boxes included) and pre-roll write of the 186 frames
matched, and no frame missed 4 ms: worst 1.506 ms to the result log and to
WAKE_N, against 1.636 ms from the scheduler model. The pre-roll check saw
the 64 bytes of the training pattern written once, so the unit did not
train again in 2.4 s of traffic, while tracking ran its probe rounds every
32,768 clk_hram cycles; this bench did not count those rounds (the count
was added to the summary after cf32b3d).

### Release 2.2

Run again as part of `make full` on a clean clone of commit d659345 (the
motion gate, off, the trainer fix, the result crossing's pick and send and
the registered end of scrub), the same command passed in 11,301 s of wall
time (212 us a second, beside the classify two-second run, ten
place-and-route runs and the sign-off):

```
traffic_ms 2387.711
required_frames 186
rows_matched 44642
rows_differ 0
records_read 186
records_matched 186
preroll_writes_checked 47934080
preroll_writes_bad 0
frames_over_deadline 0
worst_log_ms 1.5059 sensor 1 generation 0 frame 28
worst_wake_ms 1.5059 sensor 1 generation 0 frame 28
lane_use_percent 99.65
hram_tracking_chains 7247 trainer_ready_falls 0
stop_sensor 2 stopped_ms 851.875 flagged_after_us 88.3 limit_us 133350.0 restarted_ms 1118.575 rejoined_ms 1120.055
partner 5 worst_log_ms before 1.3832 (12 frames) stopped 0.9499 (5) after 1.3902 (14)
freezes 30 releases 30 held_frames_compared 32 differ 0 held_bytes 9830400
hram reads 389068 writes 848737 refresh_hidden 308775 collisions 0 pauses 92217 longest_pause_ck 12 longest_cs_low_ns 2890
host preroll_bytes_clocked 50744320 preroll_bytes_served 47754512 served_mb_s 20.00 log_bytes 1588072 transactions 65583
```

All 186 records (boxes included), 44,642 rows and every pre-roll write
matched, and no frame missed 4 ms: worst 1.506 ms to the result log and to
WAKE_N, against 1.636 ms from the scheduler model. Sensor 2 was flagged
88.3 us after its clock stopped and rejoined 1.48 ms after its restart,
and its partner's worst was 1.383 ms before the stop, 0.950 ms during it and
1.390 ms after. The trainer ran 7,247 chains of probe
rounds in 2.39 s of traffic with 92,217 read pauses, and its ready never
fell, so the unit did not train again.

### Log, ring and reset changes

Run as part of `make -k -j8 full-sim full-signoff` on a clean clone of
commit 29baa3b (the RTL of 545d635, with the engine monitor's Gray check
of `ring_free`), the same command passed in 15,408 s of wall time (163 us a
second, beside the classify two-second run, ten place-and-route runs, the
sign-off and two CI runs). Every figure of the summary equals that of
release 2.2: 186 records (boxes included), 44,642 rows and 47,934,080
pre-roll writes matching, no frame over 4 ms, worst 1.5059 ms to the
result log and to WAKE_N, lane use 99.65 %, sensor 2 flagged 88.3 us after
its clock stopped, 30 freezes with 32 held frames matching, host pre-roll
reads at 20.00 MB/s, 7,247 tracking chains and no fall of the trainer's
ready. The Gray check found no breach.

### QSPI input register

Run as part of `make -k -j6 full-sim` on a clean clone of commit d4f75a4,
the two-second run passed in 13,444 s of wall time (180 us a second). 186
records, 44,642 rows and 47,934,080 pre-roll writes matched, no frame went
over 4 ms, the worst latency was 1.506 ms to the result log and to WAKE_N
(sensor 1), the host saw
sensor 2 flagged 88.3 us after its clock stopped, and the
Gray check found no breach.

### Head and ring_free changes

Run as part of `make -k -j6 full-sim` on a clean clone of commit d6b068d,
the two-second run passed in 16,208 s of wall time (166 us a second).
Every figure of its summary equals that of d4f75a4: 186 records, 44,642
rows and 47,934,080 pre-roll writes matching, no frame over 4 ms, worst
1.5059 ms to the result log and to WAKE_N, lane use 99.65 %, sensor 2 seen
flagged 88.3 us after its clock stopped, 30 freezes with 32 held frames
matching, 7,248 tracking chains and no fall of the trainer's ready. The
Gray check found no breach. The full-size run of the same command passed
in 3,240 s with 18 records and 4,320 rows matching and a worst latency of
1.443 ms. Both ran with the engine monitor of d6b068d, before its
`ring_free` hold and capture-side Gray checks.

## Trial and short run

`make -C tb top-locate-long-trial` runs the same bench for four frames. On
commit 63f9359 it passed in 2,812 s: 23 required frames, 5,522 rows and 23
records matched, worst latency 1.481 ms to the log (sensor 2's first frame
after its restart) and 1.326 ms to WAKE_N, lane use 99.63 %.

`top_long_locate_short` runs the same events on the test network with the
locate head (24 frames a sensor) in CI, in about 160 to 340 s.

## Not covered

- The runs use the bench's drifts and one stop of one sensor. A stop of a
  sensor whose stream wakes, or of two sensors, is not run at full size.
- The two-second run was made once, on seed 1.
