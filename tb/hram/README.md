# HyperRAM unit testbench

The bench drives `aq_hram` alone. Six pre-roll streams, each on its own drifting PCLK, feed the unit as the capture unit would, and the HyperRAM device model sits on the pins. A host stand-in on clk_ctrl drives the freeze ports and reads pre-roll through the prefetch port. Short windows (64x32, or 640x8 for the queue case) keep each test under 20 s, except hram_reset_taps, which trains twice and takes about 25 s, and the drift tests of eye tracking, which run 7 to 14 ms of traffic and take about a minute.

Every byte that the controller writes into the device is checked at once against the frame that sent it, by address in the pre-roll map of the interface document. A write outside the map and the training area, beyond the window, of a byte never sent, or with the wrong value is an error. So is a write of a frame begun before a reset once that reset has ended, and a write to a stream after FROZEN has been seen. Held frames are read back through `preroll_*` and compared with what was sent, and every frame that ended more than 40 us ago must be written whole unless the test froze its stream.

## Device model

`tb/models/hyperram.sv` (`aq_hyperram_model`) is written from the HyperBus protocol. It takes the 48-bit command-address, reads and writes in linear and wrapped bursts (with the hybrid option), register writes to CR0 and CR1, and register reads of ID0, ID1, CR0 and CR1. Latency counts from the third CA clock, so beat 0 comes on clock 3 + L, or 3 + 2L when RWDS was high during CA. With CR0 bit 3 clear, refresh collisions are drawn at random (`+hram_refresh_percent`). Read data turn over in a window that ends tCKD after each CK edge, RWDS toggles with them, and a read can pause at a word boundary with RWDS held low (`+hram_pause_permille`).

Figures of a typical 1.8 V part, all assumed:

| Figure | Value | Check |
|---|---|---|
| tCKD | 4 ns (`+hram_tckd_ps`), 1 and 7 ns in the timing tests | read data placement |
| DQ invalid window | 1 ns | read data placement |
| tDSV | 12 ns | RWDS latency level late by this much |
| tIS, tIH | 1 ns | every sampled CA and write beat |
| tCSS | 3 ns | CS# to first CK |
| tCSHI | 10 ns | CS# high between transactions |
| tCSM | 4 us | CS# low, also while CK is stopped |
| tRP, tRH, tRPH | 200, 200, 400 ns | RESET# pulse, and RESET# to CS# |
| Latency for the CK period | 3 clocks to 85 MHz, 4 to 104 MHz, 5 to 133 MHz, 6 to 166 MHz | every access |

The model also fails a CK# that is not the complement of CK, CS# falling with CK high or rising with CK high, a command cut short, reserved CA or CR0 bits, an address beyond 64 Mbit, deep power-down, a write that ends inside a word, and a controller that drives DQ or RWDS during read data. Byte `2w + b` of its array is beat `b` of word `w`. CS#, CK and RESET# are taken once they have held a level for 1 ps, because the ODDRX1F simulation model shows the previous D0 for one delta at each rising edge. Power-up tVCS is not checked, because configuration covers it.

`sim/DELAYF.sv` is a bench-only ECP5 DELAYF (128 taps of 25 ps, assumed), searched after `rtl/sim`.

## Clocks

The HyperRAM clocks come from PLL B of `aq_clocks`, through the EHXPLLL model of `rtl/sim`, so the bench runs on the phases that the RTL sets. Its 25 MHz reference rises first at 10 ns, and clk_hram runs from about 95 ns, before the first reset release. The unit is connected by port name (`.*`), so a unit with the capture clocks clk_hram_180 and clk_hram_270 takes them from the same PLL. clk_ctrl is the bench's own 50 MHz clock.

The EHXPLLL model moves an output's falling edge by a duty error, and both of its edges by a phase error, when a plusarg names them. The name is the instance name without its `u_` prefix, the output and the kind, so PLL B takes:

| Plusarg | Moves |
|---|---|
| `+pll_b_clkop_duty_ps=<ps>` | the falling edge of clk_hram, later when positive |
| `+pll_b_clkos_duty_ps=<ps>` | the falling edge of clk_hram_90 |
| `+pll_b_clkos2_duty_ps=<ps>`, `+pll_b_clkos3_duty_ps=<ps>` | the falling edges of clk_hram_180 and clk_hram_270 |
| `+pll_b_<output>_phase_ps=<ps>` | both edges of that output, later when positive |

Without these plusargs the outputs match those of the model without them edge for edge, which we compared over 200 ns of PLL B in Verilator and in Icarus. A plusarg for an output that is not enabled, a duty error of half a period or more, and a phase error before the first edge stop the simulation. PLL A takes `+pll_a_...` in the same way.

The spread between one DELAYF and its four capture flip-flops is modelled as a phase error of the capture clocks of phases 1 and 3 against those of phases 0 and 2 (clk_hram_90, and clk_hram_270 when the unit has it). It applies to all pins alike, so the bench cannot give one pin a spread of its own.

## Read eye

`aq_hram_eye.sv` is the board between the model and the unit's pins. It is on when a test gives `+eye_board_ps`, and otherwise passes every pin straight through, as the earlier tests expect. The controller's drive reaches the device at once in both modes. With the eye on, the model turns DQ and RWDS over together tCKD after each CK edge (its own invalid window is set to 0), and the eye adds the following:

| Plusarg | Default | Meaning |
|---|---|---|
| `eye_board_ps` | off | delay from the device's change to the pins, the eye position |
| `eye_skew_ps` | 1600 | DQ to RWDS skew, tDSS plus tDSH (assumed) |
| `eye_setup_hold_ps` | 1000 | flip-flop setup plus hold (assumed), which the simulated flops lack |
| `eye_unknown_ps` | the skew | part of the skew that every DQ pin may take |
| `eye_seed` | 1 | draws each pin's own offset when it takes less than the whole skew |
| `eye_drive_ps` | 0 | delay of every controller output (CK, CK#, CS#, RESET#, DQ, RWDS) to the device |
| `eye_ck_ps` | `eye_drive_ps` | delay of CK and CK# alone |
| `eye_ck_high_ps` | 0 | added to the CK high time at the device, by delaying the falling edge of CK and the rising edge of CK# |

The last three are the controller side of the board, and the controller's outputs reach the device at once unless one of them is given. Each edge is delayed on its own. CK and CK# pass a level only once it has held for 1 ps, because their two edges take different delays and the ODDRX1F model shows the previous D0 for one delta. The duty sweep uses `eye_ck_ps` to take the routed part of a phase error of clk_hram_90 back out of CK, and `eye_ck_high_ps` to set the CK high time at the device whatever clk_hram_90 gives.

The board can also move DQ against RWDS, or both together, by 1 ps steps at a steady rate during traffic (task `drift`). The eye tracking test reads the total and the rate from `+eye_ramp_ps` (signed, 1000 by default) and `+eye_ramp_ps_per_ms` (76.29 by default, one 25 ps tap every 327.68 us), and moves RWDS with DQ when `+eye_ramp_common` is given.

Each DQ pin is unknown for `eye_unknown_ps + eye_setup_hold_ps` (2.6 ns by default) around every beat change, at its own offset from the RWDS edge, and shows one random level there. RWDS is unknown for the setup and hold around each of its toggles. A sample taken outside the eye therefore reads wrong data. The 2.6 ns DQ window leaves the passing region of 2.4 ns that the specification's Interface timing, HyperRAM, derives. The unknown part is scheduled from the device's own change, so the board delay must be at least half of it (1.3 ns by default) and the sweep starts at 2.0 ns. The eye position is tCKD plus the board delay, taken modulo the beat.

Because the nets are split, the model can no longer see a controller that drives DQ or RWDS during read data. The eye checks this instead, once a nanosecond while it drives, and only where its own output has been still for 10 ps.

Each DELAYF carries a bound probe (`aq_hram_tap_probe.sv`) that prints its tap count when the eye test asks, in instance order (DQ 0 to 7, then RWDS, in the present PHY). The probe relies on the `taps` variable of the DELAYF model and on nothing else inside the unit.

## Tests

`make -C tb/hram` builds and runs everything and ends with `N passed, N failed`. `make model`, `make unit`, `make selftest` and `make <test>` run parts of it. Builds go to `build/tbhram/`.

| Test | Case |
|---|---|
| hram_smoke | six streams, drift of -2 % to +2 %, random phases, host freeze of all, read-back, release, second freeze |
| hram_queue_high_water | six aligned 640-pixel lines at 27.54 MHz, host reading at 25 MB/s (design review R10) |
| hram_freeze_boundary | wake on frame n in the blanking before n+1, a second stream armed with it |
| hram_freeze_late | wake inside frame n+1, and a wake after n+1 has ended |
| hram_lost_armed | PCLK reset of an armed stream inside n+1, then release |
| hram_host_freeze | host freeze inside a frame and in blanking, release inside a frame |
| hram_release_and_freeze | release with freeze_now, release with a wake, wakes on armed and frozen streams |
| hram_reset_alone | clk_hram reset in mid traffic, freeze during it, freeze and read in the first cycles after it (R3) |
| hram_pclk_reset_alone | PCLK reset inside a frame, first pixel in the first cycle after the release (R3) |
| hram_device_tckd_1ns, _7ns | the smoke case with 2 % of read words paused and refresh collisions on |
| hram_drain_end_pointer | visits of queue 1 right after a visit of queue 0 whose end lies far ahead of queue 1's read pointer, with queue 1's end at, behind or just ahead of that pointer (below) |
| hram_prefetch_end_with_store | the prefetch buffer alone, with reads that end with or after their last word, in full or short (below) |
| hram_eye_tckd_*_board_* | eye test at eight points of the sweep (below) |
| hram_eye_pause_* | eye test with 3 % of read words paused for up to 12 CK, once a burst at most, and refresh collisions on, at three points |
| hram_eye_track_dq_up, _down | eye tracking test, DQ drifting against RWDS at one tap an interval (76.29 ps/ms) by +1.0 and -1.0 ns |
| hram_eye_track_common_up, _down | eye tracking test, DQ and RWDS drifting together at two taps an interval (152.59 ps/ms) by +1.0 and -1.0 ns |
| hram_eye_track_pause | device pauses that cut a probe read short, in three rounds in a row and then in four (below) |
| hram_eye_track_pause_apart | three dropped rounds, a round that moves DQ, and one more dropped round (below) |
| hram_reset_taps | clk_hram reset inside a probe read, with the delays, `hram_ready` and training after it, and a pre-roll start in the first cycle after it (below) |
| hram_eye_track_edge_low, _high | RWDS with its only 9-tap run at taps 0 to 8 or 119 to 127 (below) |

The eye test (`+test=eye`) releases the resets, and `hram_ready` must rise within 1.2 ms of the clk_hram reset release. One stream then writes five 64x16 frames, and the four that a host freeze holds are read back through the prefetch port. They are read back twice more with the eye moved by +-0.5 ns between transactions, the drift after training that the specification allows. The unit must not train again at any time after `hram_ready` rose, which would show as a fall of `hram_ready`, a new write of the training pattern or a RESET# pulse. The log gives the time to `hram_ready`, the number of training restarts (RESET# pulses) and the tap count of every DELAYF.

The CI points are, at each tCKD, the eye position in the middle of a capture-edge overlap, where the specification puts the narrowest window of the present capture ((tCKD + board) mod 2.5 ns = 2.2 ns, board 3.7, 3.2 and 2.7 ns), and the middle of the band where the earlier two-edge capture failed ((tCKD + board) mod 5 ns = 0.9 ns, board 4.9, 6.9 and 3.9 ns). The earliest data (tCKD 1 ns, board 2.0 ns) and the latest (tCKD 7 ns, board 7.0 ns) are added.

The R10 case gives a worst queue of 453 bytes (384 to 453 across the six), against about 655 derived in the specification and 2,048 in the queue. The unit's own `queue_high_water` agrees within 5 bytes, and the 25 MB/s reader never found the prefetch buffer empty.

Every test also checks that each fetch of the drain engine lies 1 to 1,024 words before the end of the visited queue, as the engine is given it in that cycle. In hram_drain_end_pointer, streams 0 and 1 run half a frame and 40 PCLK apart, so their read pointers lie about 500 words apart. Whenever the engine visits queue 0 while queue 0's end lies 128 to 896 words ahead of queue 1's read pointer, the test can force the level of queue 1 that the engine is given to 40 words, so that queue 1 is the next visit. It does so four times with queue 1 empty in a line gap, four times with its end also forced 3 words behind the read pointer, and four times with 1 to 3 words queued inside a line. A runt PCLK pulse can leave the level and the end at odds like this, but zero-delay simulation cannot make one. The forces end once the visit has begun. Visits at or behind their end must fetch and write nothing, and visits just ahead must fetch every word before the end. The test counts every visit of these three kinds that follows a far end, forced or not, and wants at least four of each. Both streams are then frozen and read back.

`tb_hram_prefetch.sv` drives `aq_hram_prefetch` alone. It answers each read at the port that the drain engine and the sequencer drive in the unit, with gaps between words, and ends the reads in turn in the cycle after the last word (as the sequencer does), in the cycle of the last word, short after some word, and short in the cycle of a fourth word of an entry. The last of its 24 reads ends in the cycle of its last word. The host side takes a unit every four clk_ctrl cycles at most and compares it with the device contents. No unit may be counted in `preroll_level` before its read has ended in full, and the host must get every unit of the full reads.

### Probe rounds, resets and the ends of the tap range

These tests log every read of the training pattern at the device with the tap count of each DELAYF while it runs. A read that starts while `hram_ready` is high is a probe read, and one whose taps all lie k = 4 above the settings seen between rounds is the upward probe that starts a round. To cut a probe read short, the test has the device pause for 80 clocks from word 10, past the sequencer's 48-cycle time-out, with RWDS low throughout.

hram_eye_track_pause (tCKD 4 ns, board 3.2 ns) cuts one probe read in each of the first three rounds of the first interval, upward, downward and upward. Each round must run again within 10 us at exactly the same taps on all nine lanes, a fourth round must pass and end the chain, the taps must then equal those before it, and the unit must not train again. In the next interval four rounds in a row are cut. The fourth must still start with `hram_ready` high and no pattern written, and `hram_ready` must fall within 2 us of the end of its last probe read, followed by a pattern write with no RESET# pulse and no CR0 write. Through both chains the host reads the held frames of stream 0 at one unit every four clk_ctrl cycles, stops while `hram_ready` is low, starts again at its next unit, and every byte it takes must match. Stream 1 writes across the first chain and is read back. Both streams are frozen before the second chain, because a queue that fills during a retraining writes the words it held after more than four later frames have been sent to its slots, and the write check knows only the last frame sent to each address.

hram_eye_track_pause_apart cuts a probe read in rounds 1 to 3 and 5 of one chain and moves DQ 900 ps earlier against RWDS for the probes of round 4 only. At this eye position the DQ runs lie at taps 54 to 127 of capture phase 2 and the DQ settings at 91, so the shift fails only the downward probe of every DQ pin, and round 4 moves them to 92. The test checks that move. Only three dropped rounds then lie in a row, so the chain must end without a retraining once round 6 passes. Rounds are told apart by the RWDS tap alone, since DQ has moved.

hram_reset_taps (tCKD 4 ns, board 3.2 ns, six streams) asserts the clk_hram reset for 800 ns from word 10 of a probe read, while every tap lies 4 from its setting and the host reads a frozen stream. Every 100 ps of the reset the nine DELAYFs must have LOADN low and tap 0, RESET# must be low, and `hram_ready` must be low from three clk_ctrl cycles on. In the first clk_ctrl cycle after the release the test gives `preroll_start`. Pre-roll units report IN_RESET until the unit has trained again (Interface, Resets), so the start is refused: `preroll_level` must read 0 until `hram_ready` rises and for 20 us after it, and no read of the pre-roll map may reach the device. Training must run from its start, with exactly one RESET# pulse ending at least 2.55 us after the release, one CR0 write, one 64-byte pattern write, the first pattern read at tap 0 on every lane, RWDS at taps 0 to 127 in the first 128 reads, and at least 1,153 pattern reads before `hram_ready` rises. No byte of a frame begun more than 1 us before `hram_ready` rose may be written after the reset, every stream is released by it, and the next two frames of every stream are written whole and read back.

hram_eye_track_edge_low and _high give RWDS a passing region of 220 ps (`+eye_rwds_valid_ps`, the rest of each beat unknown) and DQ the usual 2.4 ns. The board delay puts the RWDS region on taps 0 to 8 of capture phase 0 (tCKD 1 ns, board 3.649 ns) or on taps 119 to 127 (tCKD 4 ns, board 7.674 ns). Phase 1 (low) or phase 3 (high) would see the same region on the same 25 ps grid, which ties, so clk_hram_270 runs 30 ps early (`+pll_b_clkos3_phase_ps=-30`) and cuts those pairs to 8 taps. RWDS must train at tap 4 or 123, and a round must then pass with its probes at 8 and 0, or 127 and 119. The board then moves 25 ps inwards, which must move RWDS one tap inwards, and back, which must move it back to 4 or 123, both without a retraining. Last, with stream 0 frozen, the board moves 25 ps outwards. `hram_ready` must fall within 2 us of the second probe read of that round, the pattern must be written again without RESET# or CR0, and RWDS must train at the same tap once the board is back. Most RWDS scan reads fail and run to the clock limit, so training takes about 1.21 ms here, and these two tests allow 2 ms (`+ready_limit_us=2000`).

## Eye sweep

`make -C tb/hram sweep` runs the eye test at every board delay from 2.0 to 7.0 ns in 0.1 ns steps at tCKD of 1, 4 and 7 ns (153 points), two at a time, and fails when any point fails. `sweep.py` prints each failing point with its settings, training restarts, taps and first error, and writes `sweep.tsv` beside the logs in `build/tbhram/sweep/`. `SWEEP_ARGS` passes options and plusargs to every point, for example `SWEEP_ARGS="+hram_pause_permille=30 +hram_pause_clocks=12 +hram_pause_per_burst=1"`. `RTL=<folder>` builds the bench on another copy of the RTL (folders hram, shell and sim). A point takes 4 to 13 s, and the whole sweep about 11 minutes, so it runs outside CI.

## Duty sweep

`make -C tb/hram sweep-duty` runs the eye test (`+eye_drift_ps=0`) at the eye positions of the sweep above with every edge that launches or captures moved by the duty error of the specification, 0.5 ns, the spread at its budget limit, 0.9 ns (0.7 ns routed and 0.2 ns of clock phase error), and both signs of each. A point passes when training finishes within 1.2 ms, the four held frames read back without a wrong byte, every device write is right, the unit does not train again, and the device model sees no timing fault. `SWEEP_JOBS` (2 by default) sets the simulations at a time, and `RTL=<folder>` sweeps another copy of the RTL. The results go to `duty.tsv` in `build/tbhram/sweep_duty/`, with each point's eye position, signs and widest run by the model.

The terms follow the PLL B settings of the RTL's `aq_clocks`:

| Term | Plusargs of a point | Release 1.1 | Four rising-edge clocks |
|---|---|---|---|
| clk_hram falling | `+pll_b_clkop_duty_ps=+-500` | beat 1 launch, phase 2 | beat 1 launch |
| clk_hram_90 falling | `+pll_b_clkos_duty_ps=+-500` | phase 3 | CK enable only |
| clk_hram_180 falling, clk_hram_270 falling | `+pll_b_clkos2_duty_ps`, `+pll_b_clkos3_duty_ps` | absent | not used |
| CK high time at the device | `+eye_ck_high_ps`, the term less the clk_hram_90 duty | beat 0 length | beat 0 length |
| spread | `+pll_b_clkos_phase_ps=+-900` (and `clkos3`), `+eye_ck_ps=1300` or `2700` | phases 1 and 3, CK by 0.2 ns | phases 1 and 3, CK by 0.2 ns |

Every controller output reaches the device 2.0 ns late (`+eye_drive_ps=2000`), so that CK can take back the routed 0.7 ns of the spread and keep only the 0.2 ns of clock phase error, as the write budget does, and so that the board can cut the CK high time by up to 1.0 ns. The falling edge of CK at the device is therefore set by the CK term alone, and the clk_hram_90 term reaches the device only through the capture edge of phase 3 on release 1.1. The eye position of a point is the CK rising edge at the device, tCKD and the board delay after a rising edge of clk_hram, taken modulo 10 ns. With tCKD of 1, 4 and 7 ns and board delays of 2.0 to 7.0 ns it covers the whole cycle, so both beats, which differ in length under the CK term.

The points are:

- every sign combination (16 on release 1.1, 64 with four clocks) at board delays of 2.0 to 7.0 ns in 0.5 ns steps and tCKD of 1, 4 and 7 ns (33 positions, 528 or 2,112 points)
- at board delays of 2.0 to 7.0 ns in 0.1 ns steps and the same tCKD (153 positions), the two sign combinations of the read terms with the narrowest widest run by the model, the other terms taking their combinations in turn from point to point (306 points)

The read terms are the duty terms of the capture edges, the CK high time and the spread, so on release 1.1 every term, and on the four-clock capture only the CK high time and the spread. The model is `pair_runs` of `model.hram_eye`, given the point's own capture edges, eye position and CK high time, with 2.6 ns of invalid DQ around each change. Write timing does not depend on the eye position, so the coarse grid takes every sign of the write terms at every tCKD. `--dry-run` lists the points.

## Results

### Eye sweep

We swept the 153 points of `make -C tb/hram sweep` on two captures, the first with two DELAYF models. The two-edge capture is the RTL of commit d3c704c, built through `RTL=` from a saved copy. The four-phase capture is the RTL that replaced it, with the retraining after a short read, swept before it was committed.

| Capture | DELAYF model | Failing points | Time to `hram_ready` at passing points |
|---|---|---|---|
| two-edge | its own | 67 | 562 to 637 us |
| two-edge | the present one | 43 | 562 to 640 us |
| four-phase | the present one | 0 | 992 to 1,030 us |

On the two-edge capture with the present DELAYF model, training never finished at the 40 points where (tCKD + board) mod 5 ns lies between 0.3 and 1.5 ns, and restarted from RESET# once before the 1.2 ms limit. That is the band in which the middle of a 2.4 ns passing region falls too close to the 1.8 ns that the two clk_hram edges cannot reach. At the three points of 0.2 ns, training finished with DQ taps of 20 and the pattern read back, but every frame read wrong once the eye had moved by +0.5 ns. That run checked retraining by RESET# pulses only.

The DELAYF model of commit d3c704c loses an edge that arrives while an earlier one is still delayed, which happens in the eye whenever the delay exceeds the 2.4 ns between two changes of a pin. It made 24 more points fail, between 1.6 and 2.3 ns. The present model forks each edge, and the four-phase capture was swept with it only.

With the eye of the earlier specification (3.4 ns, `+eye_setup_hold_ps=0`) and the present DELAYF model, the two-edge capture failed 13 of 153 points. Training did not finish at (tCKD + board) mod 5 ns of 0.8 to 1.0 ns (10 points, which is 0.3 ns of the beat, or 6 %), and the +0.5 ns read-back failed at 0.7 ns (3 points). The specification of that capture derived 8 % (0.4 ns). The points at 1.1 ns sit 12 ps inside its 1.0 ns limit and had the 40 passing taps they needed.

Two more sweeps of the four-phase capture passed all 153 points:

| Sweep | Plusargs | Time to `hram_ready` |
|---|---|---|
| read pauses of up to 12 CK, once a burst, 828 to 894 pauses a point | `+hram_pause_permille=30 +hram_pause_clocks=12 +hram_pause_per_burst=1 +hram_refresh_percent=50` | 1,025 to 1,063 us |
| each DQ pin at its own offset within the skew (23, 323, 251, 525, 684, -436, 516 and 726 ps), unknown for 1.0 ns | `+eye_unknown_ps=0 +eye_seed=3` | 1,020 to 1,080 us |

The second of these ran on the capture before the retraining was added, with a check that counted RESET# pulses only.

### Duty sweep

We ran `make -C tb/hram sweep-duty` on the release 1.1 capture (both edges of clk_hram and clk_hram_90, the RTL of commit 837608c), built through `RTL=` from a copy, with `SWEEP_JOBS=5`. It took 21.4 minutes for the 834 points, 5.7 to 18.5 s a point, beside other simulations on the machine.

| Grid | Points | Failed | Eye positions with a failure |
|---|---|---|---|
| every sign, boards 2.0 to 7.0 ns in 0.5 ns steps | 528 | 57 | 18 of 33 |
| two worst read signs by the model, boards in 0.1 ns steps | 306 | 136 | 75 of 153 |

Every failure is the same. Training never finishes within 1.2 ms (`hram_ready not seen within 1200 us`), with one restart from RESET# at 191 of the 193 points, and the DQ taps are left at 127 (125 at one point). The model's widest run of the failing points is 15 to 40 taps and that of the passing points 43 taps or more, so the bench fails exactly where the run falls under the 41 taps that release 1.1 requires. The narrowest point is tCKD 4 ns and board 4.2 ns (eye position 2.9 ns), with clk_hram falling 0.5 ns early, clk_hram_90 falling 0.5 ns late, CK high 0.5 ns short and phases 1 and 3 late by 0.9 ns, where the model gives 15 taps. The failing eye positions lie in six bands of the cycle, at 0 to 0.1, 2.2 to 3.5, 3.8 to 4.6, 6.7 to 8.0, 8.3 to 9.1 and 9.3 to 9.9 ns. At the 33 positions of the coarse grid, a position failed in the coarse grid exactly when one of its two model picks failed in the fine grid. The passing points reached `hram_ready` after 960 to 1,043 us, and no point had a write error, because the simulated write keeps 0.3 ns more than the budget, which also carries clock skew and board skew.

On the four-clock capture (the RTL of commit 40ec7d8, FPHASE 3, clock phases 2.75, 5.0 and 7.75 ns) we ran a reduced sweep, `SWEEP_ARGS="--coarse-step 5000"`, so every sign combination only at board delays of 2.0 and 7.0 ns (6 positions, 384 points) and the fine grid as above (306 points). All 690 points passed in 18.4 minutes with 5 jobs, without a training restart, reaching `hram_ready` after 976 to 1,025 us. The narrowest point by the model has 30 taps (tCKD 1 ns, board 2.0 ns, eye position 7.95 ns, CK high 0.5 ns short, phases 1 and 3 late by 0.9 ns), against the 9 that training asks for, and the DQ settings ranged from tap 15 to tap 112. The full coarse grid of 2,112 points was not run on it.

### Eye tracking

The drift tests of tests.txt (tCKD 4 ns, board 3.2 ns) on the release 1.1 capture (commit 837608c), which has no tracking:

| Test | Result | Time |
|---|---|---|
| hram_eye_track_dq_up | pass, 41 rounds, 123 frames read back | 42 s |
| hram_eye_track_dq_down | fail, 1,015 to 1,020 bytes of every frame wrong from frame 160 on, no retraining | 51 s |
| hram_eye_track_common_up | pass | 48 s |
| hram_eye_track_common_down | fail, frames wrong from frame 83 on | 36 s |

At this eye position the DQ runs of release 1.1 end at tap 127 and its DQ setting is 96. A drift that moves the passing taps upwards leaves the setting behind after 32 taps (0.8 ns), and the other way the run goes on beyond tap 127, so the setting stays inside it for 1.0 ns. At board 4.5 ns, where the setting is 60 in a run of 95 taps, release 1.1 passed both DQ tests. In simulation its runs are 62 taps at the narrowest, because the bench has no duty error, so 1.0 ns of drift fails release 1.1 only where the tap range cuts the run.

On the four-clock capture with eye tracking (the RTL of commit 40ec7d8, built from a copy) all four pass without retraining, with 41 rounds (DQ) or 21 rounds (DQ with RWDS) of four frames read back, in 46 to 51 s and 28 to 29 s. Its DQ setting there is 91, and tracking had moved it to 98 by the end of hram_eye_track_dq_down, so the run around it was wide enough for most of the drift.

### Unit bench

With its clocks from the EHXPLLL model and the controller side of the board, the bench passes all 56 earlier tests of tests.txt on the release 1.1 RTL (commit 837608c, `make -C tb/hram RTL=<copy>`, 13 min 54 s), and fails only hram_eye_track_dq_down and hram_eye_track_common_down of the four drift tests, as above.

On the RTL with the four-phase capture and its retraining all 51 tests of tests.txt pass (`make -C tb/hram`). The eye tests at the CI points take 7 to 11 s each, and the CI points with read pauses reached `hram_ready` after 1,029 to 1,056 us.

On commit afea3fc, whose drain engine registers the end pointer of the visited queue, all 56 tests of tests.txt pass (`make -C tb/hram`), with hram_drain_end_pointer, the prefetch bench and their two planted copies. hram_drain_end_pointer reached 4 visits at the end, 4 behind it and 14 just ahead, each after a far end. The R10 case gave a worst queue of 458 bytes on that commit.

On the RTL of commit 67dfdd2 all 37 tests pass, run through `make -C tb ci`: the 11 unit tests, the 18 model tests (14 of them planted faults) and the 8 planted faults of the unit bench. The six unit tests that had failed on writes after FROZEN, and hram_pclk_reset_alone, which had lost a frame whose first pixel came in the first PCLK cycle after the release, pass on it.

The prefetch-index mutant had not applied. Its `sed` pattern no longer matched `aq_hram_prefetch.sv`, and the copy stayed behind unchanged because a failed rule did not delete its target, so self_mutant_prefetch_index ran the real unit and passed. The pattern now matches the line that selects the unit shown, and `.DELETE_ON_ERROR` removes a copy whose check fails.

### Probe rounds, resets and the ends of the tap range

On the RTL of commit 5f9aaa7 (`make -C tb/hram <test>` for each), with hram_eye_track_pause_apart also on the trainer fix that followed:

| Test | Result | Time |
|---|---|---|
| hram_eye_track_pause | pass: 4 rounds with 3 dropped and no retraining, then 4 dropped rounds and a retraining, `hram_ready` again 968 us after it fell, 41 frames read back | 13 s |
| hram_eye_track_pause_apart | fail on 5f9aaa7: the unit trains again after round 5; pass with the trainer fix | 12 s |
| hram_reset_taps | pass: taps 91 (DQ) and 75 (RWDS) before and after, `hram_ready` 1,012 us after the release | 25 s |
| hram_eye_track_edge_low | pass: RWDS at tap 4, then 5, 4, and a retraining from 4 with the probes at 8 and 0 | 16 s |
| hram_eye_track_edge_high | pass: RWDS at tap 123, then 122, 123, and a retraining from 123 with the probes at 127 and 119 | 17 s |

hram_eye_track_pause_apart failed on 5f9aaa7 because the trainer counted dropped rounds from the first round of a chain and cleared the count only when a chain started from the interval, so a moved round between them did not end the row. The specification (Interface timing, HyperRAM, Eye tracking) and the design note ask for k dropped rounds in a row. The trainer now clears the count on every round that is not dropped.

With these tests on 5f9aaa7, `make -C tb/hram unit` passed 40 of its 41 tests, all but hram_eye_track_pause_apart, in 11 min 7 s on a loaded machine, and `make -C tb/hram selftest` and `make -C tb/hram model` passed all 6 and 18 of theirs. With the count cleared on every round that is not dropped, `make -C tb/hram unit` passed all 41 tests (10 min 20 s, loaded machine). The trainer is shell logic, so the shell placement was frozen again with the change.

The controller keeps fixed 2x latency (CR0 = 0x8F1F), so refresh collisions never change an access. The variable-latency path of the model has run only in its own self-test.

## Self-test

Each check was seen to fail once. The model checks fail on a behavioural master with planted bus faults (`tb_hyperram_model.sv`). The unit checks fail on planted device faults (a corrupted read byte, a dropped write), on planted wrong inputs (a 300-byte queue, a stale window over live frames), and on copies of the unit in `build/tbhram/mutants/` with one line changed (wake target n+2, prefetch index ignored, wrong slot, incomplete stuck at 0).

Two more copies of the unit, in the same folder, fail the tests written for them. A drain engine whose end register takes the end of the queue visited before in the first cycle of a visit fails hram_drain_end_pointer, with a fetch at queue 1's end and a stale word written into its frame. A prefetch buffer whose shown pointer leaves out a fourth word stored in the cycle in which a read ends fails the prefetch bench, because the next read overwrites that unit.

The eye checks fail on a closed eye (`+eye_setup_hold_ps=3400`, training never finishes), on a drift of 1.5 ns after training (frames read wrong), and on a second driver planted on DQ in the first read after training (the controller-drive check). The sweep failed on the two-edge capture as above.

The drift tests failed on release 1.1, which has no tracking, as in Results. The EHXPLLL model stopped once on each of its checks (`+pll_b_clkos2_duty_ps` on release 1.1, whose CLKOS2 is off, a phase error of -6 ns and a duty error of 5 ns), and the board refused a CK delay of 100 ps with 500 ps off the high time. The duty sweep failed on release 1.1 as in Results.

Each of the tests for probe rounds, resets and the ends of the tap range failed on a copy of the RTL, outside the repository and built with `RTL=<copy>`, in which one line was changed:

| Test | Change | First error |
|---|---|---|
| hram_eye_track_pause | `aq_hram_train.sv` retrains after k - 1 dropped rounds | `three dropped rounds in a row retrained (hram_ready fell 1 times, 0 pattern bytes written, 0 RESET# pulses)` |
| hram_reset_taps | `aq_hram_train.sv` has no reset value for `delay_load_n` | `LOADN 111111111 (RWDS first) high 10 ps into the clk_hram reset` |
| hram_reset_taps | `aq_hram_prefetch.sv` takes a start while `ready_ctrl` is low | `preroll_level 128 after training with no start since the clk_hram reset`, then `5 pre-roll reads made for a start refused after the clk_hram reset` |
| hram_eye_track_edge_low, _high | `aq_hram_train.sv` treats a setting of k or 127 - k before the probes as a read error | `edge, at the end of the range: the unit trained again with RWDS probes at taps 8 0` (127 119 on _high) |

hram_eye_track_pause_apart failed on the RTL of 5f9aaa7 before the trainer fix, as in Results.

Not yet seen to fail: the checks that `hram_ready` is low in the first cycle after the clk_hram reset, that a freeze sent during the reset is dropped, the read-back of the first read after training, and the CS#-while-RESET#-low check. Of the tests for probe rounds, resets and the ends of the tap range, these checks have not failed either: the taps of each probe read and after the dropped rounds, the host's reads across the retraining, the RESET#, CR0 and scan checks of the training after the clk_hram reset, and the RWDS taps after the inward and back moves of the edge tests.
