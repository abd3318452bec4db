# Testbenches

The testbenches compare the RTL with the bit-exact model byte for byte. Every case is generated from the model at build time into `build/tb/cases/`, so nothing expected is committed. All benches run under Verilator 5 with `--binary --timing` and report `TEST PASSED` or stop with a non-zero exit code. `run.py` runs named tests, checks both, and closes with a line `N passed, N failed`.

## Layout

| Path | Contents |
|---|---|
| `common/aq_tb_pkg.sv` | case readers (`image.hex`, `rows.txt`, `records.txt`, `case.txt`), weight image parser with its CRC check, row scoreboard, binned-row checker |
| `engine/tb_engine.sv` | `aq_engine` alone, with two input ring models and an optional reference engine |
| `engine/aq_engine_model.sv` | behavioural engine, used only to show that the engine bench catches planted faults |
| `mult/tb_mult.sv` | `aq_mult` on the MULT18X18D model at one operand width set by parameters |
| `band/tb_band.sv` | one engine band: two sensor models, their `aq_capture` units and `aq_engine`, checked by the top-level engine monitor |
| `host/tb_host.sv` | `aq_host` alone, driven by the QSPI host model |
| `models/` | sensor, SPI flash, QSPI host, HyperRAM and I2C target models |
| `top/tb_top.sv`, `top/aq_engine_monitor.sv` | `aq_top` with six sensors, the flash, the HyperRAM, the QSPI host and a monitor on each engine |
| `hram/`, `i2c/`, `loader/` | the HyperRAM, I2C and loader unit benches, each with its own Makefile and test list; `hram/` also holds the eye model and its sweep |
| `motion/` | the motion gate bench: one `aq_capture` with an engine stub and a head model, its case generator, Makefile and test list |
| `top/tests_reset.svh`, `top/tests_review.svh`, `top/tests_motion.svh`, `top/long_run.svh` | the reset, loader, review-row and motion gate tests and the two-second run, included by `tb_top.sv` |
| `make_case.py` | cases that the model's own `case` command does not write (saturation, 160x8 RGB rate, a two-layer network for many short frames, saturating head, corrupted copies) |
| `run.py`, `Makefile` | test table and targets; `run.py` also runs the tests listed in `hram/tests.txt`, `i2c/tests.txt`, `loader/tests.txt`, `head/tests.txt`, `xfer/tests.txt` and `motion/tests.txt` |

## Engine bench

The bench loads the weight image over the load bus in image order (table, weights, parameters, head), with random gaps between writes, and then raises `image_valid`. Each stream slot has a capture-side model that joins at a VSYNC, waits for the acknowledge, and writes binned rows into four 512-byte slots at the sensor's row times, taken from `case.txt` with the slot's PCLK drift. Counters cross in both directions with a three-cycle delay.

The ring model checks that the engine never releases a row it has not received, never holds more than four, and acknowledges only a new epoch with `ring_free` at zero. A slot that the engine releases is filled with random bytes at once, so a read after the release shows up as a wrong row. Because the ring port has no read strobe, an address in a released slot is only counted.

Every byte on `wr_*` goes into a row buffer at `x * Cout + channel`. A byte written twice, a row outside the layer table, and a full row that differs from the model are errors. `frame_done` must come once per frame and only after every row of every layer of that frame. Writes for a slot after its `stream_clear`, or for a frame before its join frame, are errors.

Timing figures per layer are taken from the first write of each pass: cycles per pass (min, mean, max) and lane use within the row task. With `+check_pass_rate` every layer 0 pass must take exactly 27 cycles and every layer 0 write must carry two bytes.

The drop test builds the bench with a second engine (`-GWITH_REFERENCE=1`) that gets the same rows without the drop. Slot 1 of the first engine is dropped when it writes the second half of a row of its longest layer in frame 1, and rejoins at frame 3. The partner's `frame_done` may not come later than in the reference by more than one task (the longest row task, at most 16,384 cycles), and the rejoined frames must match the model.

## Band and host benches

The band bench runs sensors 0 and 3 at +1.5 % and -2 % drift into their capture units and engine 0, with the image written on the load bus as in the engine bench. It uses the same monitor as the top-level bench, so the sensor model, the binned-row check and the monitor run against real capture RTL before `aq_top` exists. Every frame both sensors send is required. The capture units' motion gates are tied off (ENABLE 0, SHIFT 1, RANGE 0), so every frame runs.

The host bench drives `aq_host` through the QSPI host model with its other inputs tied off. It covers the first read after reset, back-to-back register traffic at the minimum CS# high time, two records through the log with their wake bits, WAKE_STATUS and WAKE_LAST, and a read that meets the clk_ctrl reset asked for by the write before it. The bench stretches `soft_reset_ctrl` to 18 clk_ctrl cycles as the clock unit would.

`host_motion` checks MOTION_CONTROL's reset value, its write rule (SHIFT and RANGE taken only while ENABLE was zero before the write) and its outputs to the capture units, then offers skip records of every stream and verdict under each pair of WAKE and WAKE_STREAM_MASK bits, beside a locate network record of score 0, and checks the log, WAKE_N, WAKE_STATUS, WAKE_LAST, WAKE_COUNT and the wakes passed to the freeze logic. A clk_ctrl reset must return the register and its outputs to their reset values. Three copies of `aq_host_regs` with one line changed must fail it: WAKE left out of a skip record's wake, the score and class rules applied to skip records as well, and SHIFT and RANGE written while ENABLE is set.

`host_log_head_arrival` first passes 512 records through the result log, so that every block RAM slot holds old data, and then offers a record while a register read of LOG_HEAD0 to LOG_HEAD3 or a one-unit result-log burst is taken, at offsets of -4 to +9 clk_ctrl cycles from the record's append, with the log empty or holding one to three records. With records held, every read must return the oldest record's word and every first unit 0xA9 with the oldest record. Into an empty log, the new record must be seen from the fourth cycle on. Each trial ends by draining the log in order.

`host_qspi_write_edges` cuts SCRATCH writes short. CS# rises 5 ns after the edge that samples the last nibble, with SCLK still high and no dummy cycle clocked, and the write must take effect with every bit. Each nibble differs from the value before, and over three rounds the last nibble takes all 16 values. A write cut 5 ns after the edge that samples the second-last nibble, or at SCLK's fall after it, must leave SCRATCH as it was. These writes run back to back at the minimum CS# high time, with a read of SCRATCH between them, and again with SCLK at 45 % and 55 % duty at 50 MHz beside whole writes and reads. The bench watches `req_toggle` of the host unit. While the request channel is free, a read's request must leave on edge 15 and a write's on edge 22, and a write cut before its last nibble must send none. The test then stops clk_ctrl, as before PLL lock, so that a write answered LATE leaves the request channel busy on the next write's edge 22. That first write must be carried out once clk_ctrl runs, and the second, whole or cut, never. Last, clk_ctrl starts again 0 to 800 ns into the second write, in 10 ns steps. A second write answered SERVED, or whose request left before CS# rose, must be carried out, and one whose request never left must not. Both a write served from a request sent after edge 22 and one never sent are required. A copy of `aq_host_qspi` whose write request leaves on edge 23, one edge after its last nibble as a read's does, must fail the test (`self_host_write_request_late`).

## Top-level bench

The sensors run their PCLK from power-on with a drift drawn between -2 % and +2 %, and start their frames at random phases once the loader reports the image valid. Timing (line length, HREF start and width, VSYNC lines) comes from `case.txt`, and `+pclk_hz` replaces the nominal PCLK. A stopped PCLK ends with a 2 ns runt pulse. After a restart or a PCLK-domain reset the sensor numbers its frames from 0 again, as the capture unit does, and starts a new generation at that VSYNC. A sensor can also plant one window fault in a chosen frame: a line 4 pixels short, a frame one line long, or an HREF in the blanking after the frame.

The flash model serves commands 0x0B and 0x03 from the image at 0x400000 (classify) or 0x440000 (locate) and returns 0xFF elsewhere. Its clock is taken from `u_loader.flash_clk`, because the flash clock leaves through USRMCLK. The HyperRAM device model of `models/hyperram.sv` sits on the HyperRAM pins with its own bus checks. The I2C lines are only pulled up.

The QSPI host keeps to the limits of the interface document by default: SCLK at 50 MHz, CS# high for 20 ns, 10 ns from CS# falling to the first edge, and sampling 3 ns before each rising edge. Every status byte is checked. A register write can be held before its last host edge and let go at a chosen moment, which the directed tests use to place a reset or a register write to within a few clk_ctrl cycles. The SCLK high time can be set apart from the period, and CS# can rise at a set time after the last rising edge while SCLK is still high.

Each engine monitor takes the rows from `u_engineN.wr_*`. It also checks every byte the engine reads from an input ring while the addressed slot holds a row, against the model's binned row, so binning and the ring are covered without looking inside the capture unit. It also counts the rows that the scheduler releases in `ring_free` against those that arrive, and checks that the Gray code of `ring_free` changes in at most one bit per clk_core cycle in both slots, from power-up on. The same check runs on each capture unit's `free_gray_core`, the register that its PCLK synchronizer samples, except on the netlist, which keeps no register inside a unit. `ring_free` must be 0 in a slot when its `stream_up` rises, and it must keep the value it had when the engine reset asserted until 256 clk_core cycles after the release, so that the capture unit has dropped the stream before the count moves. That check reads only engine ports, so it also runs on the netlist (not yet tried there). A monitor takes the generation of a stream from its sensor when the stream joins, and a record takes the generation whose frame ended last before it arrived.

Records are timed when the host's register file receives them in clk_ctrl and compared with `records.txt` when the host reads them over QSPI. The wake bit is judged with the wake registers as they stand in the arrival cycle, and lost-before is expected after a record of the same stream was dropped by the crossing or refused by a full log. A record read twice, one not in the model, or one that the crossing took and never delivered is an error. WAKE_N must fall within 2 clk_ctrl cycles of a waking record, never without one, and rise within 2 cycles of the write that clears the last WAKE_STATUS bit.

Every byte written into the HyperRAM is checked against the latest byte that its sensor sent for that address in the pre-roll map, and a write to a stream after FROZEN has risen is an error. Slots of frames with a planted window fault are not checked.

A frame is required when its sensor sent it whole, without a planted fault, and it does not overlap a disturbance of the test. For every required frame we check its rows, its binned rows, its `frame_done` (which may come before a row that no later layer reads, so the monitor requires only the last layer's rows by then), its record, and that the record reaches the log and WAKE_N falls within 4 ms of the last pixel. At the end, STREAM_ERROR must be zero for every sensor that the test did not disturb. Every wait has a time-out, and the whole run stops with the step it was in after `+timeout_ms` of simulated time (by default 80 ms plus three times the frames sent).

`+trace_streams` prints each join and drop with the capture unit's epoch and errors, and `+trace_rows=<sensor>` prints that sensor's rows as they are written.

The synthesized netlist keeps the unit ports and the nets between units only. With `+define+AQ_NETLIST` the bench takes the wake registers at their reset values and every arriving record as logged, and the five tests that time their stimulus on signals inside the units refuse to run.

## Directed top-level tests

| Test | Case | Stimulus and checks |
|---|---|---|
| top_smoke | test | six sensors, five frames each, drift and random phases |
| top_pointwise_stride2, top_pointwise_stride2_locate | pointwise, pointwise_locate | six sensors, eight frames each, layer 0 1x1 with stride 2 on a 64x32 window: no STREAM_ERROR bit and a record for every frame |
| top_partner_frame_end, top_partner_frame_end_locate | narrow, narrow_locate | the partners of each engine with the same PCLK and line timing, ten frames each, two 1x1 stride-2 layers on a 16x32 window, so that the head gets the two frame ends about 33 cycles apart: a record for every frame, each with its own stream's data, and two frame ends of engine 1 within 40 cycles |
| top_core_reset_row_start, top_core_reset_row_start_locate | narrow_s1, narrow_s1_locate | sensors at 5.4 MHz with 32-PCLK lines, layer 0 1x1 with stride 1 on a 16x32 window: a clk_core reset asserted in the PCLK cycle before the first HREF sample of line 7 of sensor 1 and in each of the four cycles either side, and likewise at line 11, STREAM_ERROR of sensor 1 exactly 4 each time, cleared by its PCLK reset, and records after the last reset |
| top_rgb_pass_rate | rgb_top | layer 0 passes of exactly 27 cycles |
| top_qspi_first_after_reset | none | a register read 500 ns after RESET_N rises is served, one 100 ns after a second RESET_N pulse gets IN_RESET, and one 1 us after a clk_ctrl reset is served |
| top_qspi_back_to_back | none | 60 reads and writes at the minimum CS# high time |
| top_ctrl_reset_read_status | none | a read that meets the clk_ctrl reset gets IN_RESET and zero data |
| top_ctrl_self_reset | long, 26 frames | RESET_CONTROL.CTRL let go so that a record reaches the crossing during the reset: one reset, registers at reset values, LOG_DROPPED, image loaded again, every stream back |
| top_core_reset_during_record | long, 30 frames | twelve clk_core resets swept from before the grant to after the acknowledge: a granted record arrives once, a record not granted never arrives, both middle cases reached |
| top_core_reset_alone | test | clk_core reset with every input ring holding rows, released two clk_core cycles before a VSYNC |
| top_pclk_reset_alone | long, 12 frames | sensor 1 reset while engine 1 runs a task of one of its two longest layers and holds a task of sensor 4 next, released inside a line |
| top_sensor_stop_restart | test | sensor 4 stopped in the second half of a longest-layer row, flagged in CLOCK_STATUS within two frame times, restarted two frames later |
| top_frame_error | test | short line (sensor 0), long frame (sensor 2), HREF in the blanking (sensor 5): the stream drops with the frame-size bit alone and rejoins |
| top_wake_rule | long, 28 frames | nine settings of class mask, threshold and stream mask, then WAKE_STREAM_MASK written in the cycle of a record's arrival, with WAKE_STATUS, WAKE_LAST and WAKE_COUNT read back |
| top_log_overflow | tiny | the host stops reading until 18 records are refused: LOG_COUNT, LOG_OVERFLOW, WAKE_COUNT and lost-before |
| top_loader_refuse | tiny, 30 frames | images with a wrong magic, version, head kind, length, CRC and ring bound, each refused with its cause and no task run, then the right image |
| top_head_saturation | head_saturation | head biases at 2^30 so that most scores saturate at 2^31 - 1, threshold 0x7FFFFFFF |
| top_queue_high_water | rgb_top, PCLK 27.54 MHz | six aligned sensors, the host reading pre-roll: QUEUE high-water marks and no frame cut short |
| top_freeze_frames | long, 12 frames | frame n of stream 4 wakes, stream 0 is frozen with it and stream 2 is reset while armed: FREEZE_STATUS, FREEZE_FRAME with HELD, and the held frames read over QSPI against the raw frames |
| top_hram_reset_alone | tiny, 14 frames | clk_hram reset in mid-traffic, a pre-roll read in the first cycle after training, the frames written after it read back |
| top_core_reset_during_load | tiny, 16 frames | a clk_core reset in the answer window of a load-bus write: the write is dropped and the image read again |
| top_ctrl_reset_first_access | tiny | a register access in the first clk_ctrl cycle after its reset |
| top_ctrl_reset_wake | tiny, 60 frames | WAKE_N and the wake registers across a clk_ctrl reset |
| top_ctrl_reset_line_end | tiny, 50 frames | a clk_ctrl reset whose configuration drop meets a line end, then a VSYNC: no frame-size, overflow or runt bit |
| top_loader_refuse_bounds | tiny, 12 frames | images with overlapping rings and tail work over the bound, refused with causes 8 and 9 |
| top_loader_refuse_range | tiny, 20 frames | an image with a weight byte of -128 in mid-traffic, refused with cause 11, then the right image |
| top_join_wrap_core_reset | tiny, 30 frames | a stream's sixteenth join with a clk_core reset in the blanking (review row D1) |
| top_preroll_restart_during_fill | tiny, 26 frames | pre-roll restarts while a read of the old stream fills the buffer, after a clk_ctrl reset, and a burst whose first request meets a clk_ctrl reset (D2) |
| top_freeze_held_count | tiny, 24 frames | the count of frames written since writing started, in FREEZE_STATUS (D3) |
| top_freeze_short_frame | tiny, 14 frames | an armed stream whose next frame ends early freezes at the next marker (D4) |
| top_wake_release_adjacent | tiny, 24 frames | a wake and a release that cross in adjacent cycles (D5) |
| top_late_before_lock | tiny | LATE accesses before the PLLs lock (D6) |
| top_reset_pulse_during_write | tiny | a 10 ns RESET_N pulse during a register write (D7) |
| top_pclk_low_limit | tiny, 8 frames | a sensor at 5.11 MHz, 2 % slow, never flagged, then stopped and rejoined (D8) |
| top_locate_smoke | test_locate | the locate image, built with HEAD_KIND=1: rows and best boxes against the model |
| top_loader_refuse_pitch | test_locate | the locate image with a wrong cell pitch, refused with cause 10, then the right image |
| top_motion_off | test | MOTION_CONTROL written with every field but ENABLE away from its reset value: records, rows and latency as top_smoke |
| top_motion_still | motion_still, 40 frames | still scenes with the gate on: runs at frames 0, 1 and each multiple of 8, a skip record for every other frame |
| top_motion_onset | motion_onset, 18 frames | bright objects from frame 12: skip records with MOTION, wakes by the network record and by the skip record under WAKE, freezes |
| top_motion_moving | motion_moving, 18 frames | the 640x32 `rgb` window with appear, disappear and edge scenes: records and rows as the model's run list |
| top_motion_disturb | motion_disturb, 80 frames | a sensor stop, then clk_core, PCLK, clk_hram and clk_ctrl resets in skipped frames, on the `tiny` network |
| top_motion_flicker | motion_flicker, 24 frames | 100 Hz bands of 8 DN (streams 0 to 2) and 80 DN (3 to 5): run list as the model |

The cases are made at build time: `test` (five frames), `long` (the same scenes for 30 frames), `tiny` (a two-layer 16x8 network with 6.7 us lines, 100 frames), `head_saturation`, `rgb_top`, `narrow` and `narrow_s1` from `make_case.py`. The motion cases are made with the gate enabled for all six sensors: `motion_still`, `motion_onset` and `motion_flicker` on the test network by the model, `motion_moving` on the `rgb` network and `motion_disturb` on the `tiny` one by `make_case.py`. Each motion test also runs in the locate image as `<test>_locate`, on the same case made with the locate head, and the test plan (Motion gate) gives what each checks.

## Targets

| Target | Runs |
|---|---|
| `make -C tb engine` | engine lint, `engine_layer_kinds`, `engine_saturation_limits`, `engine_rgb_pass_rate`, `engine_slot_drop` |
| `make -C tb engine-full` | classify network at full size on one engine, two frames, 4 ms latency limit |
| `make -C tb units` | `band_engine0`, its flipped-binned-byte self-test, `host_qspi_unit`, `host_log_head_arrival`, `host_qspi_write_edges` and its planted copy of the QSPI target, `host_motion` and its three planted copies of the host registers |
| `make -C tb/motion` | the motion gate bench: five tests and seven planted copies of `aq_capture`, built in `build/tbmotion/` or under `AQ_BUILD` |
| `make -C tb mult` | `aq_mult` at 8 x 8, 18 x 17, 10 x 17 and 18 x 18, and on a model copy without its output register, which must fail |
| `make -C tb selftest` | the engine bench on the behavioural engine, on corrupted cases and with planted faults |
| `make -C tb top-short` | top-level lint and `top_smoke` |
| `make -C tb <test>` | one directed top-level test, named as in the test plan, on seeds 1 to 3 in parallel with `SEEDS=1,2,3` |
| `make -C tb top-full` | classify network, six streams, three full-size frames, with a binary of its own, summary with each frame's latency in `build/tb/full_summary.txt` |
| `make -C tb top-long` | the two-second run: classify network, six streams at full size for 62 frames each, drift, a stopped and rejoined sensor, HyperRAM pauses, host reads and freezes, summary in `build/tb/long_summary.txt`; `top-long-trial` runs 4 frames |
| `make -C tb top-locate` | the locate image's bench and its tests, the six `<test>_locate` motion tests among them |
| `make -C tb top-motion` | the six top-level motion tests in both images and `top_ctrl_reset_first_access` |
| `make -C tb ci` | lint, self-tests, engine, band, multiplier and host units, every short top-level test, the locate tests, the motion tests in both images, and the HyperRAM, I2C, loader, head, result crossing and motion unit benches; benches built four at a time, tests run `CI_JOBS` (5) at a time |

Lint uses `-Wall` on the RTL and the benches. `lint.vlt` waives only style rules in testbench files. Builds use at most three jobs and `-O1`.

## Self-test

Each check is seen to fail on a bad input. `selftest` runs the bench on a case with one flipped byte in an expected row, on an image with a wrong CRC, and on the behavioural engine with these faults: a flipped output byte, a layer 0 pass of 28 cycles, a row read again after its release, a missing `frame_done`, and writes continued after a drop. Each must fail with its own message.

## Not covered yet

- D5's test reaches only the order in which the wake and the release cross to clk_hram in separate transfers, D7's needs a routing delay that zero-delay simulation lacks, and D2's also passes on the RTL before its fix (Test plan).
- The partner's latency is checked against the deadline, not against a run without the disturbance as the engine bench does.
- The clock monitors' restart after a clk_ctrl reset, and a load-bus write in the first clk_core cycle after a clk_core reset.
