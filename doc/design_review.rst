=============
Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below is a concrete case that breaks the plan, worked step by
step, with the fix that the plan and the specification now carry. Rows R1
to R11 are the findings on the plan. Rows C1 to C3 came from working the
reset, clock and freeze rules through while the specification was
completed. Rows H1 to H6 came from a review of the HyperRAM read capture on
four clock edges, which replaced the capture on clk_hram alone, made from
the requirements and that scheme. Rows T1 to T10 came from a review of the
rising-edge capture, the CK placement and the eye tracking (HyperRAM design
note, Capture, launch and tracking), made from the requirements and that
note. Rows T11 to T15 came from a review of the phase hand-over design
(HyperRAM design note, Phase hand-over), made from the requirements and
that design note before any of its RTL was written. Rows M1 to M12 came
from a review of the motion gate design (Motion gate), made from the
requirements and that note before any of the gate was built. The gate has
been built since, and its tests are listed in that note. The last column names the test
or run of the test plan that covers each row, and a test marked planned is
not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 3x3x32 sum reaches 24 bits and the bias is int32, so each product
       with M takes two MULT18X18D. Two multipliers then give one output a
       cycle, and with an int32 M the RGB and 1x1 passes take 64 cycles,
       which puts the readout load at 109 %.
     - high
     - M is 16 bits and ``acc + bias`` saturates to 27 bits. Four
       multipliers give two outputs a cycle, 36 per engine.
     - top_rgb_pass_rate, engine_saturation_limits
   * - R2
     - SCLK has no edges while CS# is high, so a two-flop reset release
       eats the first two edges of the first transaction. A 20 ns CS# high
       is not seen by a 50 MHz synchronizer.
     - high
     - CS# high resets the SCLK logic asynchronously and CS# falling
       releases it. The minimum CS# high and RESET_N to CS# times are
       specified.
     - top_qspi_first_after_reset, top_qspi_back_to_back
   * - R3
     - Sensor L2 stops with its queue at write = read = 1,000. Its reset
       sets write to 0 while read stays at 1,000, so the reader sees 3,096
       entries and puts about 2,300 stale bytes into pre-roll. clk_hram and
       clk_core resets do the same from the read side.
     - high
     - The side leaving reset copies the other side's synchronized pointer
       before it is enabled, and frame markers carry a per-stream epoch.
     - top_pclk_reset_alone, top_core_reset_alone, top_hram_reset_alone
   * - R4
     - A host write to the clk_ctrl reset leaves the QSPI request toggle
       at 1, so after release clk_ctrl repeats the write and resets itself
       again. A clk_core reset makes clk_ctrl log a phantom result.
     - high
     - Toggles and their held data are kept out of single-domain resets
       (corrected by C1). A dropped transfer is counted.
     - top_ctrl_self_reset, top_core_reset_during_record
   * - R5
     - L1 is flagged lost 10,000 cycles into a 16,384-cycle chunk. The
       scheduler clears L1, the chunk then marks its row produced, and after
       the rejoin layer 3 reads stale rows. The next-task slot can also
       hold an L1 task chosen before the clear.
     - high
     - A per-stream epoch tags the state, the running task and the slot.
       Stale completions write nothing.
     - top_sensor_stop_restart, model_scheduler_sweep
   * - R6
     - An engine and head need 48 of the 52 EBR sites of a band row,
       spanning columns 8 to 117. Centre-column cores leave 6-column strips
       (3,648 LUTs) for 4,350 LUTs of capture and I2C, and no shell EBR
       site in the band rows.
     - high
     - The core is drawn row by row, full width only in its EBR and DSP
       rows, with 12-column shell strips elsewhere, capture EBRs at the
       band-row ends and other shell memories in row 82.
     - flow_first_placement
   * - R7
     - Frame n ends at 0 ms and WAKE_N falls by 4 ms. Frame n+1 overwrites
       n-3 from 2.9 ms and n itself at 103 ms, so a host that freezes at
       150 ms keeps n+2 to n+5.
     - high
     - A wake freezes that stream's pre-roll in hardware, holding n-2 to
       n+1 until the host releases it (exact point in C3).
     - top_freeze_frames, hram/hram_freeze_boundary
   * - R8
     - A register read during a clk_ctrl reset gets no acknowledge within
       the dummy cycles, and the shift register sends the previous read's
       data as new.
     - medium
     - The data phase starts with a status byte (served, in reset, late).
     - top_ctrl_reset_read_status
   * - R9
     - A narrow layer still takes whole 32-lane words. Classify fills
       1,019 of 1,024 words with 31.1 KB, and a 32,704-byte network within a
       32 KB bound needs 1,046 words.
     - medium
     - The bound is 1,024 words, summing ``ceil(Cout/32) * k * k * Cin``.
     - model_image_bound_1046
   * - R10
     - The queue figure drained at the full 140 MB/s, but the host's
       25 MB/s share leaves 115 MB/s for writes.
     - medium
     - The figure was redone. 195 bytes remain per queue after six aligned
       lines, and six bursts of waiting add about 460 bytes, within 2 KB.
     - top_queue_high_water
   * - R11
     - clk_ref on URC_GPLL1T_IN feeds only the upper-right PLL, so PLL B
       needs it on a primary clock. The count is 12 global nets, not 11.
     - medium
     - Counted in the plan. 12 of 16 remain within the device.
     - flow_global_clocks
   * - C1
     - Under the rule that a side in reset copies the other's synchronized
       toggle, a clk_core reset between a logged record and its acknowledge
       makes the two sides chase each other's stale toggles. Every round
       trip logs a false record, and a zeroed locate record meets the reset
       threshold and asserts WAKE_N.
     - high
     - Toggles and held data stay out of single-domain resets, and a
       receiver in reset answers with a dropped flag. The transfer gives
       one record or none.
     - top_core_reset_during_record, xfer_reset_sweep
   * - C2
     - The clk_hram to clk_hram_90 path has 2.5 ns, but nextpnr checks each
       clock net against its own frequency and the routed check allowed
       10 ns. A 3.5 ns route passes, and in a slow device CK starts one
       cycle late.
     - high
     - The CK enable is launched on the falling edge of clk_hram (7.5 ns).
       Both directions are listed as synchronous crossings, with routed
       setup and hold checked against the phase.
     - cdc_hram_phase_check
   * - C3
     - The decision on frame n may come before frame n+1 starts (blanking
       2.86 ms at 30 fps, 5.7 ms at 15 fps). Freezing at the next start
       marker then holds n-3 to n.
     - high
     - The stream freezes after the last pixel of frame n+1 is written, or
       at once if it is lost first, with the incomplete frame marked.
     - top_freeze_frames, hram/hram_freeze_late, hram/hram_lost_armed

Later changes
=============

The changes made to the architecture after that review were reviewed in the
same way. They are the pre-roll read path through clk_ctrl, the join
protocol, the saturated classify score, the handshakes kept out of
single-domain resets, the freeze point, the clock monitor figures and the pin
plan. Each row below is a case that breaks the specification as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Stream 0 is up in epoch 0 after its sixteenth join, and the
       acknowledge resets to 0. A clk_core reset in the blanking after
       frame f leaves the acknowledge unchanged, so ``stream_up`` stays
       high. The engine neither acknowledges nor runs the slot, the ring is
       full by row 4 of frame f+1 and the overflow drops the stream until
       frame f+2. Frame f+1 is lost and a false overflow error stays set.
     - medium
     - The capture unit drops the stream while it sees the core reset
       through its own synchronizer, and a new epoch never equals the
       acknowledge it sees. The Join protocol states both.
     - top_join_wrap_core_reset
   * - D2
     - A pre-roll stream is open at X and a 512-byte read for X + 4096 is
       filling the buffer when a burst asks for Y. clk_ctrl flushes the
       buffer and sends the start by handshake, but the one or two units
       written before clk_hram sees it belong to X. They go out with VALID
       as the first units of Y. After a clk_ctrl reset, clk_hram likewise
       refills the emptied buffer from the old stream.
     - medium
     - clk_hram answers a start only after the running read, with the
       pointer that read reached, and clk_ctrl shows no unit until it has
       moved its read pointer there. The first HyperRAM RTL already did
       this, so the restart never had the race. Each prefetched unit also
       carries a 4-bit stream tag, which clk_ctrl advances on every
       ``preroll_start`` and when its reset ends. clk_ctrl drops a unit of
       an older tag without a pop and counts none in the level. A clk_ctrl
       reset also stops clk_hram filling until the next start. A burst
       whose first request was not served, or during which clk_ctrl was
       reset, pops nothing and shows no VALID unit. The HyperRAM design
       note (Stream tag) and the interface (Pre-roll) state the rule.
     - top_preroll_restart_during_fill (both cases, see Test plan)
   * - D3
     - Stream 2 is frozen with frames 96 to 99. The host releases it during
       frame 140, so writing resumes with 141. Frame 141 wakes and the
       stream freezes after 142. Slots 3 and 0 still hold 99 and 96, which
       the host reads as frames 139 and 140 with no flag. A clk_hram reset,
       or a PCLK reset that restarts the frame numbers, fewer than three
       frames before a wake does the same.
     - high
     - The HyperRAM unit counts the complete frames each stream has written
       in a row since writing last started (0 to 4), and FREEZE_STATUS
       reports the count. The host reads only that many frames up to
       FREEZE_FRAME.
     - top_freeze_held_count
   * - D4
     - Frame n wakes and frame n+1 ends at line 300 with an early VSYNC. It
       is a frame-size error but is still written to pre-roll. The last
       pixel of n+1 never arrives, so the armed stream has no freeze point,
       and if it waits for one, frames n+2 onward overwrite n-2 to n+1.
     - medium
     - An armed stream also freezes at the marker of any later frame,
       before that frame's first pixel is written, with n+1 marked
       incomplete.
     - top_freeze_short_frame
   * - D5
     - Stream 4 is frozen. A wake for it enters clk_ctrl in cycle k and the
       host's release in cycle k+1. If both reach clk_hram in one transfer,
       the release goes first and the stream ends armed. If they cross one
       at a time, the wake meets a frozen stream and is dropped. The
       interface gives only the same-cycle outcome.
     - low
     - Freeze, release and wake requests cross to clk_hram through one
       channel in clk_ctrl order, and the interface gives the outcome of a
       wake that reaches a frozen stream just before its release.
     - top_wake_release_adjacent (one request a transfer only, see Test
       plan)
   * - D6
     - Before the PLLs lock the host writes SCRATCH twice and gets LATE both
       times. The second request cannot leave while the first is
       unanswered, and CS# rising discards it. The first reaches clk_ctrl
       as its clock starts, inside the reset that follows lock, and can be
       dropped. The interface says a LATE write still takes place.
     - low
     - The interface says that a LATE access may or may not be carried
       out, and the host repeats it after reading back.
     - top_late_before_lock
   * - D7
     - RESET_N is low for 10 ns just after edge 22 of a register write.
       ``rst_ctrl_n`` is released about two clk_ctrl cycles later, before
       the request toggle has passed the synchronizer (3T plus routing). The
       write is served after the reset and returns 0xA9, where the
       interface says that a transaction during RESET_N ends IN_RESET.
     - low
     - The interface gives a minimum RESET_N low time, and the clock unit
       stretches the pin reset to at least 18 clk_ctrl cycles like the soft
       reset, so a request in flight always meets the reset.
     - top_reset_pulse_during_write (rule only, see Test plan)
   * - D8
     - A sensor whose PCLK is 6 MHz, within the requirement of clocks up to
       27 MHz, gives 120 edges a window. It is never flagged lost while it
       runs, but after one stop it stays in reset for good, because release
       needs 400 edges (20 MHz). The specification gives no lower PCLK
       limit.
     - low
     - The clock monitor marks a clock lost below 50 edges a window and
       releases it after two windows of 100 edges or more. Every clock
       of 5.11 to 27 MHz nominal with 2 % drift is then released after a
       stop and never marked lost while it runs. The
       specification gives the range and its arithmetic (Sensor loss), so
       the start-up table needs no check.
     - top_pclk_low_limit
   * - H1
     - The reserved-block rule of the floorplan moves three of each pin's
       four capture flip-flops (those on the clk_hram_90 edges and the
       falling clk_hram edge) into the top strip's block, 17 to 36 columns
       from the pads, while the rising-edge flop stays near its pad. A
       probe routed with nextpnr gives 1.0 to 1.5 ns between one pin's four
       paths against the 0.6 ns of the read budget, and with those delays
       10 of 153 eye positions fail.
     - high
     - Each pin has a block of 2 by 2 tiles at its pad for its capture
       flip-flops, left out of the reserved-block rule, and every routed
       run fails when a pin's four delays differ by more than 0.7 ns.
     - ``io.txt`` of ``make pnr`` (0.181 to 0.484 ns on the release run
       of commit c95db9e)
   * - H2
     - The read and write budgets have no term for the duty cycle of the
       forwarded CK or of clk_hram and clk_hram_90. At an assumed 45 to
       55 % duty both margins become negative.
     - medium
     - The budgets carry the duty-cycle rows, marked assumed. The capture
       on rising edges of four PLL B clocks, CK at 2.75 ns and the eye
       tracking (HyperRAM design note, Capture, launch and tracking) leave
       0.046 ns on writes and 20 taps over the 9 that training needs on
       reads, with the duty rows and the phase error in (rows T1 to T10).
     - ``make -C tb/hram sweep-duty`` and the drift tests
       hram_eye_track_dq_up, _dq_down, _common_up and _common_down pass
       on that RTL and fail on release 1.1 (run record HyperRAM eye
       sweep), and the two-second runs of both images pass with tracking
       active and no retraining (release 2.1)
   * - H3
     - A read has no limit on its length. When RWDS framing drops words
       after drift, CS# stays low up to 5.9 us against tCSM of 4 us, and
       the bad data raise no error.
     - medium
     - A read of N words ends after N + 79 clocks with an error, and any
       read that ends early retrains the capture without a RESET# pulse.
     - self_eye_drift
   * - H4
     - The crossing rows of the clk_hram pair give no launch edge for
       clk_hram_90 to clk_hram and no bound for rising clk_hram into
       clk_hram_90, so a 3.0 ns route on a 2.5 ns path passes the routed
       check.
     - medium
     - Every clk_hram row names both edges. The two unbounded rows from
       rising clk_hram take only the DELAYF output nets (``pin_delayed``),
       and the routed check bounds each register input on its own, so any
       other path from rising clk_hram into clk_hram_90 has no row and
       fails.
     - ``cdc.txt`` of every routed run, test_delay_row_takes_only_its_nets
   * - H5
     - A run of exactly 40 taps passes training but leaves 19 whole taps
       (0.475 ns) on one side, below the 0.5 ns drift allowance.
     - low
     - Training needs 41 taps.
     - hram_eye_* (drift of 0.5 ns at every point of the sweep)
   * - H6
     - The CS# low time of a burst with a pause was given as 2.83 us,
       where the bench measures up to 3.13 us.
     - low
     - The figure is corrected and bounded by the read limit of H3
       (3.36 us for 256 words).
     - hram_eye_pause_*
   * - T1
     - The write budget leaves out the phase error between clk_hram and
       clk_hram_90. With CK 0.2 ns late and clk_hram falling 0.5 ns early
       the rising edge loses 0.0165 ns of hold at every FPHASE of an
       800 MHz VCO, and the capture pairs are not exactly 5.0 ns apart.
     - high
     - The phase error (0.2 ns, assumed) is in the write budget and in the
       read model's pair spacing. PLL B runs at 500 MHz and puts CK at
       2.75 ns, the middle of the 92 ps window, which leaves 0.046 ns. The
       thin margin and the 200 MHz single-rate launch that is not built are
       stated in the specification.
     - model (``python3 -m model.hram_eye write``),
       ``make -C tb/hram sweep-duty`` (2,418 points pass on the new
       capture, 193 of 834 fail on release 1.1)
   * - T2
     - A probe read that fails RWDS judges no DQ pin, so drift common to
       all lanes at 3 taps an interval moves a DQ setting out of its run
       with no error, and the stated k taps an interval is not followed.
     - medium
     - The specification states the limit of k / 2 = 2 taps an interval
       for common drift, and why separate RWDS and DQ probes are not
       built (four reads a round, a second judgement of every lane).
     - model (``track``), hram_eye_track_common_up and _down
   * - T3
     - Tracking never changes a lane's phase, so a lane whose run reaches
       tap 0 or 127 retrains after n - 2k taps of one-way drift, and each
       retraining cuts the frames of every active stream.
     - medium
     - A phase hand-over is designed and not built (HyperRAM design note,
       Phase hand-over). A lane whose setting nears a tap end moves to the
       neighbouring capture phase after a grid search and a check round,
       and retrains only when its hand-overs fail. Until it is built, the
       specification lists the weakness with the cost of a retraining
       (about 1 ms, queues full after 58 us, no pre-roll data for the host
       until it ends).
     - open until built. hram_eye_track_handover_up, _down, _dq and
       hram_eye_track_boundary_* (planned)
   * - T4
     - The bounds of the new crossings equal the time between the edges,
       so they leave nothing for the phase error, a duty error or setup.
     - medium
     - Each PLL B row of ``flow/crossings.tsv`` gives the time, the phase
       error, the duty error of a falling launch and the setup as terms,
       and ``check_cdc.py`` takes the bound and the hold gap from them.
     - test_bound_terms_give_bound_and_hold_gap, ``cdc.txt`` of the next
       routed run
   * - T5
     - The DELAYF-to-flip-flop rows carry no bound, so a routed spread of
       1.0 ns, which cuts the worst run to 22 taps, would pass unseen.
     - medium
     - The routed I/O check fails a run in which one pin's four delays
       differ by more than 0.7 ns, as it did for the release capture.
     - test_spread_over_bound_fails, ``io.txt`` of the next routed run
   * - T6
     - A device pause that ends a probe read short moves RWDS a tap, and
       repeated pauses walk the setting away from the middle of its run.
     - low
     - A probe read that ends short without RWDS reading high where a
       second beat should be drops the round, which runs again with no tap
       moved. Four dropped rounds in a row retrain.
     - hram_eye_track_pause, hram_eye_track_pause_apart. The trainer
       clears its count of dropped rounds on every round that is not
       dropped, so a round that moves DQ ends the row. The shell placement
       was frozen again with this change
   * - T7
     - The cost of a round left out the quiet cycles and the repeated
       rounds.
     - low
     - The specification gives 177 cycles for a round (0.54 %,
       0.76 MB/s), 1.50 MB/s for two in a row and 2.97 MB/s for four,
       from the RTL's states.
     - model (``track``)
   * - T8
     - No reset was stated for the new clocks or the taps. A clk_hram reset
       clears the trainer's tap count while DELAYF keeps its delay.
     - low
     - The capture flip-flops hold data only and have no reset. A
       clk_hram reset holds LOADN low on every DELAYF, and ready stays low
       until training ends.
     - hram_reset_alone, hram_reset_taps
   * - T9
     - The rule "within k of tap 0 or 127" can be read so that a 9-tap run
       at taps 0 to 8 is a read error at once, and retraining finds the
       same run again.
     - low
     - The probes are judged first, the setting then moves, and a new
       setting below k or above 127 - k is a read error.
     - hram_eye_track_edge_low, hram_eye_track_edge_high
   * - T10
     - The clocks were described as 90 and 270 degrees, and the worst case
       named the wrong neighbouring pair.
     - low
     - The names stay and the specification gives 99 and 279 degrees.
     - none needed
   * - T11
     - A probe read just beyond the edge of an RWDS run often ends short
       with no high second beat, which the dropped-round rule takes for a
       device pause. With CK high 5.0 ns, clk_hram_180 0.2 ns late and RWDS
       on phase 0, the upward probe frames no word, all four rounds of the
       interval drop and the unit retrains before RWDS has moved, so RWDS
       never asks for a hand-over. 652 of the read model's 768 error sets
       have such a capture pair in each direction.
     - high
     - A probe read that ends short is read once more at the same taps, and
       a second short read fails RWDS on that side, because a pause of up
       to 12 CK never ends a 32-word read short. A completed probe in which
       every DQ pin fails also fails RWDS on that side. This replaces the
       dropped round of row T6.
     - test_short_probe_fails_rwds, the _clkos2_late and _ck_short forms of
       hram_eye_track_common_* and _handover_up, _down (planned)
   * - T12
     - DQ is judged only in probe reads where RWDS passed (row T2). At
       2.05 taps an interval of common drift a DQ setting falls behind and
       leaves its run with no error, where today the tap end usually
       retrains the unit first. A model of RWDS and one DQ pin lost bytes
       in 5,956 of 6,480 runs with the hand-over and in 452 without it.
     - medium
     - In a round where RWDS fails one side, the DQ pins get a probe read
       of their own on that side with RWDS at its setting (73 cycles), so
       common drift is followed to k taps an interval. It was chosen over
       up to 2k moving rounds with a retraining at the cap, because its
       worst chain of four rounds takes 1,672 cycles against 2,752 for
       eight.
     - test_common_drift_followed, hram_eye_track_common_fast_up and _down
       (planned)
   * - T13
     - A lane asked when it moved toward an end with its setting in either
       band. RWDS trained at tap 119, with its run ending at 110, steps
       down to 118 and asks for the later phase, which cannot reach its
       run. All 11 grid reads fail, the lane is undone, and this repeats
       at 117 and 116, each time taking the interval's hand-over and
       holding the drain engine.
     - low
     - A lane asks only when it moves down to below 12 or up to above 115.
     - hram_eye_track_edge_low and _high, whose inward move must ask for
       nothing (planned)
   * - T14
     - Two planned bench checks fail on a correct design. The bench gives
       every DQ pin the same window, so the pins hand over together, and
       hram_eye_track_handover_up counts 2 to 4 events, not 9. The
       boundary tests give RWDS the DQ window, so the DQ pins reach the
       band later, hand over in a later interval and move every
       ``dq_offset`` back.
     - low
     - ``handovers`` counts lanes committed, and every lane must end on a
       new capture phase. The offsets are checked in the update in which
       ``rwds_phase`` changes.
     - hram_eye_track_handover_up, _down and hram_eye_track_boundary_*
       (planned)
   * - T15
     - The margin for framing earlier after a wrap was given as about 8
       cycles, from ``receive_window``. A word is taken only in READ, so
       one framed in LATENCY steps 6 to 10 is dropped without ``bad`` and
       the burst shifts by a word. The earliest first word, at tCKD 1 ns,
       is taken 5 cycles after READ begins.
     - low
     - The margin is about 4 cycles, set by READ, and the design note
       states the rule. A wrap needs one cycle.
     - hram_eye_track_boundary_0_earlier (planned)
   * - M1
     - At 30 fps a person enters a static scene in frame 100, which is not
       a multiple of 8. The gate judges frame 99 static, so frame 100 is
       skipped with a fixed "no wake", and the network's decision comes
       with frame 101, 35.0 ms after frame 100's last pixel (69.1 ms at
       15 fps). An event present in frame 100 only never reaches the host.
     - high
     - The decision stays one frame late. Every skipped frame now gives a
       skip record with SKIPPED and the gate's verdict in MOTION, through
       the normal result path within 4 ms, and MOTION wakes where the new
       WAKE field is set (off at reset). The gate is off at reset. The
       note states the cost (35.0 to 37.3 ms and 69.1 to 70.7 ms to the
       network's decision, a one-frame event seen only as MOTION) and the
       cost of the records, apart from the gate's bound.
     - top_motion_onset and top_motion_still in both images,
       head_skip_record, head_skip_record_classify, host_motion
   * - M2
     - A night scene whose binned green stays below 32 DN gives ``g = 0``
       everywhere, so nothing darker can make a frame moving. A simulated
       scene (10 to 28 DN, an object at 4 DN) was moving in 0 of 29 frames,
       so wake came only from forced frames, up to 7 frames late.
     - medium
     - A RANGE bit per sensor codes green in 8 DN steps. The same scene
       was moving in 9 of 29 frames with it and in none without the
       object. The onset figures are stated for objects that change a
       tile's sum by ``T``.
     - motion_tiles (RANGE 1 codes). No night scene has been run with
       RANGE 1, and no top-level test sets it
   * - M3
     - A flat wall at a bin edge (96 DN) flips about half its pixels each
       frame, so ``D`` has a deviation of 11.3, not 2.8. A frame of such
       tiles was moving in 6 of 29 frames at ``T = 32`` and in every frame
       at ``T = 16``.
     - medium
     - A fixed 2 x 2 ordered dither before the code. The wall then moved
       in 0 of 29 frames at ``T = 32`` and 1 of 29 at ``T = 16``. The reset
       SHIFT of 1 is derived from the flat tile (deviation at most 5.7),
       and the model gains flat scenes.
     - motion_tiles (flat scenes, one dither phase at its edge) and its
       planted copy with the dither phases swapped
   * - M4
     - ``top_motion_moving`` could not pass on the test network. Its 16 x 8
       window is one tile, in which the scene model's objects cancel, so 0
       of 1,089 frame pairs reached ``|D| >= 32``, and with the gate on the
       records cannot equal those of the gate-off case.
     - medium
     - The test runs a 640 x 32 window (five tiles) with appear, disappear
       and edge scenes and compares records and rows with the model's run
       list.
     - top_motion_moving, top_motion_moving_locate
   * - M5
     - The sweep expected 0.96 and 1.32 ms for a stream running 1 frame in
       8 beside a partner running every frame. The partner's tail still
       comes first, and a copy of the scheduler model gave 1.176 and
       1.623 ms.
     - medium
     - Every skip pattern is held to the release figures, 1.184 and
       1.636 ms. The 0.96 and 1.32 ms bound is stated only for a frame
       that ends while its partner holds no unfinished frame.
     - open: the scheduler sweep's skip patterns are not built
   * - M6
     - The last-pixel detect ``acc_x == W_in - 1`` and the threshold test
       map to 24 LUT4 equivalents against the 8 budgeted, which puts the
       gate at about 57 against the 49.4 of a tenth of the binning unit.
     - medium
     - The last column is taken from the fall of HREF, held in a flag.
       ``no_rw_check`` on the column accumulator lands first as its own
       change (328 LUT4 and 418 FF become 287 and 346 in a scratch map),
       and the gate's size is its growth over the unit after it.
     - motion_tiles and its planted copy with the last-column flag late.
       Yosys ``synth_ecp5 -nowidelut`` of ``aq_capture`` alone gives the
       gate 35 LUT4 equivalents over ``no_rw_check``, or 51 if the adder
       merge's saving is not credited (Motion gate, Size and timing).
       ``make unit-table`` does not report it yet
   * - M7
     - The busy-share criterion of 8.5 and 8.8 % within 0.1 point fails for
       any practical run, because the join frame and the next always run
       (15.0 % over 18 frames, 8.89 % over 402). It needs about 1,370
       frames.
     - low
     - Busy share is counted from the first forced frame over whole
       periods and compared with the run fraction times the model's
       all-run share.
     - open: the scheduler sweep's skip patterns are not built
   * - M8
     - ``sub ? a - g : a + g`` maps to two chains (34 LUT4 equivalents
       against 12 for the add), so it costs 22 LUT4 equivalents, not the
       11 of the note's fallback.
     - low
     - The design names ``a + ({11{sub}} ^ g) + sub`` (6 CCU2C and 3 LUT4),
       and the unit-table check fails if the capture unit gains six CCU2C
       or more.
     - Yosys ``synth_ecp5 -nowidelut`` of ``aq_capture`` alone: 79 CCU2C
       against 82 before the gate. The ``make unit-table`` rule is not
       built
   * - M9
     - An image with ``H_in = 60`` passes every store bound, but tile row 7
       never reaches its last row, so motion in binned rows 56 to 59 is
       never judged.
     - low
     - ``H_in`` a multiple of 8 becomes a store bound, refused with loader
       cause 6.
     - loader_height_multiple_8_8, loader_height_multiple_8_120,
       loader_height_multiple_8_60, loader_height_multiple_8_60_locate
   * - M10
     - Flicker was tested as a global gain alternating every frame. 100 Hz
       light at 30 fps gives rolling bands that step a third of a cycle a
       frame, so every frame moves from about 2.5 DN, and 120 Hz light with
       PCLK 2 % fast does the same from about 9 DN.
     - low
     - The scene model's flicker becomes a rolling band of a chosen mains
       frequency and frame rate, and the busy shares are stated as holding
       with anti-banding exposure set in the I2C start-up table.
     - top_motion_flicker in both images, at 8 and 80 DN in the 32-row
       window. The 2.5 DN onset of full frames is shown by the model
       alone
   * - M11
     - The host's rule that a gap without a lost-before bit or a changed
       error register is a run of skipped frames fails once a STREAM_ERROR
       bit is set, because the bits are sticky, and after a loader reload.
     - low
     - Every skipped frame now gives a record, so a skipped frame is no gap
       and no gap rule is needed.
     - top_motion_still, top_motion_still_locate
   * - M12
     - The reset tests had no clk_hram reset during skipping and no
       MOTION_CONTROL access in the first clk_ctrl cycle after a clk_ctrl
       reset, both of which the requirements ask for.
     - low
     - ``top_motion_disturb`` adds a clk_hram reset in a skipped frame, and
       ``top_ctrl_reset_first_access`` adds MOTION_CONTROL.
     - top_motion_disturb, top_motion_disturb_locate,
       top_ctrl_reset_first_access
