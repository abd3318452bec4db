# Motion gate testbench

The bench drives one `aq_capture` with a sensor stream on its PCLK and answers it on clk_core with an engine stub. ENABLE, SHIFT and RANGE are driven as clk_ctrl levels would be, at any moment against PCLK. Every check is made at the unit's ports. The unit has no probe for the tile words, so `V` is never read directly. It is judged through the verdict, which the cases make sensitive to single counts of `V` by changing one tile at a time by exactly the threshold or one count either side of it.

PCLK runs near 24 MHz at a period drawn for each seed (+/- 400 ps), and clk_core at 90 MHz from a random phase, so the two slide against each other. A line is `max(400, 200 + 4 * W_in)` PCLK with HREF from PCLK 100, as in the model's short frames. Each frame slot holds 3 lines of VSYNC, 3 blank lines, the `4 * H_in` active lines and 2 blank lines, and the frame starts at the VSYNC fall. Outputs to the unit change on the falling edge of PCLK.

## Cases

`make_cases.py` writes one folder per test under `build/tbmotion/cases/`, or under `AQ_BUILD`, at build time, so nothing expected is committed:

| File | Contents |
|---|---|
| `stimulus.txt` | segments (window, RANGE, SHIFT, frames of VSYNC alone before the join, ENABLE), then one line a frame with its picture, the ENABLE value seen at its VSYNC fall (0, 1, or 2 for either) and its timed actions |
| `pictures.hex` | raw RGGB pictures, one line a sensor line |
| `binned.hex` | each picture binned by `model.binning.bin_frame`, one line a ring row |
| `motion.txt` | per frame, from `model.motion.run_list` with ENABLE set and with it clear: whole, join, run, verdict and every `V` |
| `notes.txt` | what the case reached, also printed by the generator |

A segment is one generation of the unit, numbered from the first VSYNC fall after a PCLK reset. Between segments the bench clears ENABLE, sets SHIFT and RANGE, resets the PCLK domain for 6 PCLK in the blanking, loads the window and sets ENABLE again. Where a segment says so, SHIFT and RANGE are then moved to other values while ENABLE stays set, which the unit must ignore.

A picture change sets all eight green bytes of a 4x4 block to one value, so the binned green byte is exact and red and blue keep their random bytes. The generator builds each change of a tile sum to an exact `D` with the model's code table and checks it with `model.motion.tile_sums` before it writes the case. Each change is placed on a frame that the model skips, so its verdict comes out as a skip record. The generator fails when a case does not reach what its test needs (every threshold case, the skip toggle high at a PCLK reset, a visible verdict for every event).

## Engine stub

The stub joins and clears as the engine's scheduler does. It takes `stream_up`, `stream_epoch` and `ring_rows` through two flops, clears when `stream_up` falls or when a new epoch is seen while the stream is down, and acknowledges the epoch after a scrub of 20 to 60 cycles, taking `join_frame` then. `ring_free` is cleared at a clear and keeps its value through a clk_core reset. Each new row is read back through `ring_addr` and `ring_data` and released at once, except the last four rows of a frame that the case marks to hold. Those stay written until the case releases them or the rejoin clears the slot, and their slots are read again and again while held.

## Checks

- Every whole frame writes all its ring rows or gives one skip toggle, never both, as the model's run list says for the ENABLE value seen at its VSYNC fall. Where ENABLE changed within 3 PCLK of the VSYNC fall at the unit's port, either value is accepted. At 6 PCLK or more the order is fixed.
- `skip_motion` equals the model's verdict. The verdict of a run frame is seen through the run of the frame after it.
- `skip_frame` is the number of the frame whose last pixel came last, and the toggle comes exactly 6 PCLK after the PCLK edge that takes that pixel at the unit's port. A frame that is not whole gives no toggle.
- A join and a run after a skip each step the epoch once, acknowledged by the stub with `join_frame` equal to that frame. No other frame steps it.
- Every ring row read back equals the model's binned row of the frame and row that `join_frame` and the rows since the acknowledge give, so the rows must restart at 0 at each rejoin and no skipped frame may add a row. A slot that holds a held row must not change.
- `frame_count` is one above the frame number after every VSYNC fall.
- `error_sticky` stays zero, apart from frame size after a short line and ack loss after a clk_core reset while the stream is up. It is checked whenever it changes and at the end of each generation.
- No skip toggle comes during a PCLK reset or in the 8 PCLK after it. `skip_frame` and `skip_motion` change only with a toggle or at most 8 PCLK before one.
- A head model on clk_core takes the toggle through two flops and the frame and verdict on a seen toggle. What it takes must equal what the toggle gave on PCLK, and only a toggle within 4 clk_core cycles of a clk_core reset may be lost.
- The pre-roll passes every pixel of every whole frame, run or skipped, with the byte count and sum the sensor sent and `pre_frame` equal to the frame number.
- A case in which no frame ran, or none was skipped, fails.

The bench counts toggles whose frame and verdict change on the same edge as the toggle, and prints the count without failing. The port table's wording ("held") allows it, and the head model above checks that the data stands when the head takes it.

## Tests

`make -C tb/motion` writes the cases, builds the bench and its planted copies and runs every test in `tests.txt`, ending with `N passed, N failed`. `make -C tb/motion <test>` runs one, and `+seed=N` draws another PCLK period and clk_core phase. Builds go to `build/tbmotion/`, or under `AQ_BUILD`.

| Test | Stimulus | Reached and checked |
|---|---|---|
| motion_tiles | seven segments: 160x16, 150x16 and 16x8 at RANGE 0 and 1, and 16x120. On a random scene (kept dark with RANGE 1) one tile at a time changes by T - 1, T, -T, -T - 1, 3T, -200, 1 and three random values. On a flat scene tiles go to 0, 255, 56, 55, 255 and 0. One dither phase of a tile crosses its code edge while the other three stay below theirs, for each phase. The last window column alone (x = W_in - 1) changes by T + 8 and -T - 8. The 16x120 window changes one tile in rows 1, 2, 4, 8, 14, 7, 0, 11 and 13 | every verdict in both parities, the narrow last tile, the 16x8 window as one tile, every bit of tile row and column, SHIFT and RANGE ignored while ENABLE is set |
| motion_threshold | 160x8 at SHIFT 0 to 3, D of T - 1, T, -T and -T - 1 each in an even and an odd frame, on random tiles | +T changes in even frames only and -T in odd ones, T - 1 never, -T - 1 always |
| motion_period | 65,528 frames of VSYNC alone before the window is loaded, then a still scene of the model at 16x8. Around the wrap one picture is repeated, with a tile changed by T in 65,531, 65,535 and 2 and by -T in 65,533 and 0, so that 65,535 and 0 are judged static and 0 runs for its number alone. ENABLE cleared in the middle of frame 12 and set in the middle of frame 16, then changed both ways 6, 3 and 1 PCLK before the VSYNC fall, on it, and 1, 3 and 6 PCLK after | runs at the join (65,528), the next frame, 0 after 65,535 and each multiple of 8, the threshold's parity on both sides of the wrap, ENABLE's effect from the next VSYNC fall |
| motion_rejoin | 160x16 still scene of the model with a bright block that appears in frame 5, moves in 11 and leaves in 18. The stub holds the last four rows of every run frame that a skip follows, and lets them go in the middle of the skipped frame after every other one | epoch and `join_frame` at each run after a skip, rows from 0, no ring write and no overflow in skipped frames, skip records with MOTION |
| motion_resets | 16x8 still scene. Eight PCLK resets and eight clk_core resets, in line 4r + 3 of a skipped frame, in each frame parity and each PCLK of the pixel group, and two short lines (a drop), one in each parity. The skip toggle stands high at four of the PCLK resets | one skip toggle per skipped whole frame, none from a reset or a drop, the join and the next frame run after each, frame numbers from 0 after a PCLK reset, error bits as above |

## Planted faults

Each self test runs a test on a copy of `aq_capture` with one change, made by the Makefile with sed under the build folder, and must fail with its message. A copy whose change does not apply fails to build.

| Self test | Copy | Test | Message |
|---|---|---|---|
| self_motion_parity_sign | tile words added in odd frames and subtracted in even ones | motion_threshold | has MOTION 0, the model gives 1 |
| self_motion_own_word | the own word not zeroed at the tile's first pixel | motion_tiles | has MOTION 1, the model gives 0 |
| self_motion_last_column_late | the last-column flag taken from the fall of HREF a PCLK late | motion_tiles | wrote no ring row and gave no skip record |
| self_motion_forced_late | the forced run on frame numbers one below the new frame's | motion_period | was skipped, the model runs it |
| self_motion_overflow_in_skip | the overflow check left on in skipped frames | motion_rejoin | error flags 0010 |
| self_motion_dither_swap | the dither of (even, odd) and (odd, even) pixels swapped | motion_tiles | has MOTION 0, the model gives 1 |
| self_motion_toggle_reset | the skip toggle cleared by the PCLK reset | motion_resets | skip toggle changed at a PCLK reset |

In the unit the last-column flag also marks the frame's last pixel, so the late flag loses every skip record and not only the verdict of the narrow last tile.

## Results

We ran `AQ_BUILD=<folder> make -C tb/motion` on the capture unit of this source tree, with the gate built on `no_rw_check`. It ended with `12 passed, 0 failed`: the five tests passed and each planted copy failed with its message. Each of the seven self tests, run against the unmodified unit, failed with "the planted fault was not caught". The four short tests also passed with `+seed=2` and `+seed=3`, and motion_tiles with `+seed=2`.

| Test | Frames | Ran | Skipped | Skip records with MOTION | Runs after a skip | Ring rows read |
|---|---|---|---|---|---|---|
| motion_tiles | 560 | 204 | 356 | 132 | 185 | 3,712 |
| motion_threshold | 79 | 29 | 50 | 16 | 17 | 232 |
| motion_period | 64, after 65,528 of VSYNC alone | 26 | 38 | 3 | 13 | 208 |
| motion_rejoin | 30 | 8 | 22 | 3 | 6 | 128 |
| motion_resets | 130 in 9 generations | 51 | 61 | 0 | 13 | 408 |

- Every skip toggle came 6 PCLK after the edge that took the frame's last pixel, and every one changed `skip_frame` and `skip_motion` on the same edge. The head model took every record as the toggle gave it.
- `stream_up` was low for at most 1.54 us at a run after a skip, with the stub's two scrubs of 20 to 60 cycles in it.
- Of the ten ENABLE changes within 3 PCLK of a VSYNC fall, five frames saw the new value and five the old.
- A copy of the unit that takes SHIFT and RANGE whatever ENABLE is failed motion_threshold with "has MOTION 0, the model gives 1". It was run once and is not in `tests.txt`.
- The held slots of motion_rejoin were read back 3.86 million times without a change.
- motion_tiles takes about 80 s and each of the others under 10 s. The whole run takes about 7 minutes on one core after the eight builds.

Not covered here:

- `V` is judged only as a verdict, so a wrong `V` that stays on the same side of the threshold in every event is missed. The events change one tile by the threshold or one count from it to narrow that.
- The full 160x120 window (75 tiles, the highest tile word at 414) is not run. Its columns and rows are covered by the 160-wide and the 16x120 windows apart.
- A ring write in a skipped frame is seen only while the stub holds every slot, which motion_rejoin alone does.
- The bench runs one PCLK near 24 MHz. Sensor stops, clk_ctrl and clk_hram resets and the real head are not driven here. The design note gives them to the top-level and head tests.
