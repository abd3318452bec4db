=========
Test plan
=========

Every test compares the design with the bit-exact model. The top-level
testbench drives six sensor models, the QSPI host model, the SPI flash model
and the HyperRAM device model. It checks every row that each layer writes,
every record, every byte written into the HyperRAM, and each frame's latency
at the pins. The I2C lines carry only pull-ups there, so the I2C masters are
tested in their own bench with I2C target models. Short-frame cases use the
test network of the specification or the two-layer network of the ``tiny``
case (a 64x32 sensor window in both) and run in CI. Full-size cases run from
make targets outside CI. Flow checks run on the routed design.

The Covers column names the rows of the design review, or the rule of the
specification or the interface that the test exists for. Where the two
documents differ, the bench follows the interface.

Short frames in CI
==================

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - top_smoke
     - Six sensors, five frames each, PCLK drift of -2 % to +2 % and
       random phases. The host drains the log.
     - Every binned and layer row, every record and wake bit, latency of
       each frame within 4 ms. Also run on the synthesized netlist.
     - baseline
   * - top_rgb_pass_rate
     - A 640x32 window (160x8 binned) on every sensor.
     - Layer 0 keeps one pass every 27 cycles with two requantized outputs
       a cycle.
     - R1
   * - top_qspi_first_after_reset
     - A register read (ID) 500 ns after RESET_N rises, one 100 ns after a
       second RESET_N pulse, and one 1 us after CS# rises on a write to
       RESET_CONTROL.CTRL.
     - Status 0xA9 and the right value at 500 ns and after the clk_ctrl
       reset, 0xA2 at 100 ns, with no lost SCLK edge.
     - R2, first access after reset
   * - top_qspi_back_to_back
     - 60 register reads and writes with CS# high for 20 ns and 10 ns from
       CS# falling to the first SCLK edge, SCLK at 50 MHz.
     - Every access served once, in order, with the right data.
     - R2
   * - top_ctrl_reset_read_status
     - A register read whose request reaches clk_ctrl during a clk_ctrl
       reset.
     - Status 0xA2 and zero data, then 0xA9 on a read 1 us later.
     - R8
   * - top_ctrl_reset_first_access
     - A write to RESET_CONTROL.CTRL, then a register read and a log read
       whose first requests are aimed at the first clk_ctrl cycle after the
       reset ends.
     - Both requests land in that cycle. The read returns 0xA9 with SCRATCH
       at 0, the log read 0xA1 (empty log). A request that lands earlier
       must get 0xA2. MOTION_CONTROL is then checked as in Motion gate,
       below.
     - first access after reset
   * - top_ctrl_reset_wake
     - WAKE_N low with the host not clearing wakes, then writes to
       RESET_CONTROL.CTRL, the later ones timed to end just before a waking
       record of stream 3 arrives.
     - WAKE_N rises within 2 clk_ctrl cycles of the reset. The record
       arrives 1 to 3 cycles after the reset ends (its request passes two
       flops), WAKE_N falls within 2 cycles of it and LOG_COUNT shows it.
       Up to twelve resets are tried, each aimed halfway between a delay
       that ended the reset too early and one that dropped the record.
     - first access after reset, wake line
   * - top_ctrl_reset_line_end
     - Writes to RESET_CONTROL.CTRL timed so that sensor 2's capture unit
       loses the configuration in the PCLK cycle in which one of its lines
       ends, then in the cycle in which its VSYNC rises, with the stream
       joined both times.
     - Both cases are reached. After each reset STREAM_ERROR of sensor 2
       has no frame-size, overflow or runt bit, and the stream rejoins with
       rows matching the model.
     - capture window rule, clk_ctrl reset
   * - top_ctrl_self_reset
     - A write to RESET_CONTROL.CTRL in mid traffic, with a record in
       flight.
     - One reset only, registers at reset values, log empty, a dropped
       record counted in LOG_DROPPED, the weight image loaded again, and
       every stream back at a full frame with rows matching the model.
     - R4
   * - top_core_reset_during_record
     - Twelve clk_core resets swept from before the head's grant to after
       the acknowledge reaches clk_core. A reset counts as after the take
       when it lands on or after the clk_ctrl edge at which the crossing
       takes the record, and the sweep must reach both middle cases.
     - A record that the crossing took before the reset arrives once, and
       a record not yet taken never arrives. No other record appears, and
       WAKE_N follows only real records.
     - R4, C1
   * - top_core_reset_alone
     - A clk_core reset in mid frame with every input ring holding rows,
       released two clk_core cycles before a VSYNC.
     - STREAM_STATUS reads zero during the reset. Every stream rejoins at
       its next full frame, rows after the rejoin match the model and no
       stale row is written.
     - R3, clk_core reset
   * - top_core_reset_during_load
     - LOADER_CONTROL in mid traffic, and a clk_core reset that asserts
       within four clk_core cycles of a load-bus write.
     - The write is dropped, the loader reads the image from the flash
       again, LOADER_STATUS ends valid, and every stream rejoins with rows
       matching the model.
     - clk_core reset during a load
   * - top_join_wrap_core_reset
     - Stream 0 is made to join 16 times by cutting lines of its frames.
       Its next frame runs in epoch 0, and clk_core is reset in the
       blanking after it and released before the next VSYNC.
     - The frame after the reset is processed and matches the model, and
       no overflow error is set.
     - D1
   * - top_hram_reset_alone
     - A host freeze of stream 3, then a clk_hram reset in mid traffic. Up
       to three more short resets, each with a pre-roll read aimed at the
       first clk_ctrl cycle after training ends.
     - Every pre-roll unit reports 0xA2 during the reset. FREEZE_STATUS,
       HELD, QUEUE and PREROLL_NEXT read zero. A read whose first request
       lands after training gets no 0xA2, and one that lands before shows
       no VALID unit. Each stream's first whole frame after the reset reads
       back equal to the sensor's raw frame.
     - R3, clk_hram reset
   * - top_pclk_reset_alone
     - RESET_CONTROL holds sensor 1's PCLK domain in reset while engine 1
       runs a row task of sensor 1 in one of the longest layers (layers 1
       and 3 of the test network tie) and holds a task of sensor 4 next,
       found in any frame of the ``long`` case that leaves sensor 1 two
       more to send, then releases it with a pixel in the first PCLK
       cycle.
     - The stream drops and rejoins at its next full frame with frame
       number 0, counted from the first VSYNC after the release. The
       partner's rows and records match the model.
     - R3, PCLK reset
   * - top_sensor_stop_restart
     - Sensor 4's PCLK stops in the second half of a longest-layer row,
       ends with a runt pulse and returns two frames later.
     - CLOCK_STATUS flags the loss within two frame times, and the lost bit
       stays until cleared. Nothing is written for the stale task, the
       rejoined rows match the model and the partner stays within the
       deadline. Lost before stays clear on the next record, because the
       lost frame never became a record.
     - R5, sensor loss
   * - top_pclk_low_limit
     - Sensor 4 runs at 98 % of the lowest nominal PCLK of the
       specification (5.11 MHz) from power-on, stops in mid frame and
       returns two frames later.
     - It is never marked lost while it runs, is flagged within two frame
       times after the stop, is released and joins again.
     - D8
   * - top_frame_error
     - A short line (sensor 0), a long frame (sensor 2) and an HREF in the
       blanking (sensor 5).
     - The frame-size bit alone is set, the stream drops, and it rejoins at
       the next VSYNC.
     - capture window rule
   * - top_pointwise_stride2, top_pointwise_stride2_locate
     - Six sensors, eight frames each, on the ``pointwise`` case: layer 0 is
       1x1 with stride 2 (Cin 3, Cout 32, ReLU) and the last layer 1x1 from
       32 to 4 channels (8 in the locate image), on a 64x32 window with
       lines of 250 PCLK. Each output row of layer 0 releases the binned row
       after the one it read, before that row is written.
     - STREAM_ERROR zero after two frames and at the end, and a record for
       every frame sent, with rows and records matching the model.
     - layer arithmetic, input ring
   * - top_partner_frame_end, top_partner_frame_end_locate
     - Six sensors, ten frames each, on the ``narrow`` case: two 1x1
       stride-2 layers (3 to 32 channels with ReLU, then 32 to 4, or 8 in
       the locate image) on a 16x32 window with lines of 160 PCLK. The two
       sensors of each engine run with the same PCLK and start together, so
       their last-layer last rows, one pixel of about 33 cycles each, run
       back to back.
     - Every record against the model, and exactly one record for every
       frame of every stream. Engine 1 must give two frame ends of its
       slots within 40 cycles, or the case was not made.
     - classify head, Result log
   * - top_core_reset_row_start, top_core_reset_row_start_locate
     - The ``narrow_s1`` case: layer 0 1x1 with stride 1 on a 16x32 window,
       sensors at 5.4 MHz (sensor 1 without drift) with lines of 32 PCLK,
       so the ring is empty at every row start. A clk_core reset is aimed
       at the PCLK cycle before the first HREF sample of line 7 of sensor 1
       (row 0 written and released, ``ring_free`` at 1) and at each of the
       four cycles either side, and likewise at line 11, with up to three
       tries a cycle. A PCLK reset of sensor 1 follows each.
     - STREAM_ERROR of sensor 1 is exactly 4 after every clk_core reset and
       0 after its PCLK reset, every aimed cycle is reached, and the stream
       joins again and gives records.
     - error bits 1 and 2, clk_core reset
   * - top_wake_rule
     - Nine settings of the class, threshold and stream masks, then
       WAKE_STREAM_MASK written in the cycle in which a record arrives.
     - Wake bits, WAKE_STATUS, WAKE_LAST, WAKE_COUNT, WAKE_N timing, and
       that the record is judged with the old mask.
     - wake rule, ordering
   * - top_log_overflow
     - The host stops reading until 18 records are refused.
     - LOG_COUNT, LOG_OVERFLOW and its clear on read, wakes of refused
       records, and lost before on each stream's next record.
     - result log
   * - top_loader_refuse
     - Images with a wrong magic, version, head kind, length and CRC, and
       one whose ring passes the store bound.
     - Each refusal cause (1 to 6) in LOADER_STATUS, no stream running, no
       task run, then the right image loads.
     - weight image
   * - top_loader_refuse_bounds
     - Images from ``make_case.py refused``: two layers whose rings share
       bytes, and 4.8 M MAC of tail work.
     - Refusal causes 8 and 9, no stream running, BUSY at zero, no row
       written, then the right image loads.
     - loader bounds
   * - top_loader_refuse_pitch
     - The same test on a design built with ``HEAD_KIND=1`` and the test
       network with the locate head: a 14x8 input on a 4x2 grid, whose cell
       pitch is 14 in x and 16 in y.
     - Refusal cause 10, then the locate image loads and its records match
       the model.
     - loader bounds
   * - top_loader_refuse_range
     - An image whose first weight byte is -128, with its CRC rebuilt, loaded
       through LOADER_CONTROL in mid traffic.
     - Refusal cause 11, no stream running and no row begun for 1.5 frames,
       then the right image loads and the rows match the model.
     - loader value ranges
   * - top_head_saturation
     - Head biases at 2^30, so that most scores saturate at 2^31 - 1, and a
       threshold of 0x7FFFFFFF.
     - Records and wake bits against the model.
     - classify head
   * - top_queue_high_water
     - Six aligned sensors at 27.54 MHz, the host reading pre-roll.
     - QUEUE high-water marks, expected near 655 bytes, and no frame cut
       short.
     - R10
   * - top_freeze_frames
     - Frame n of stream 4 wakes, stream 0 is frozen with it
       (FREEZE_WITH_WAKE), and stream 2 is reset while armed.
     - FREEZE_STATUS, FREEZE_FRAME with HELD, and the held frames read over
       QSPI against the sensors' raw frames. The reset stream is frozen at
       once with its frame incomplete.
     - R7, C3
   * - top_preroll_restart_during_fill
     - Streams 0 and 3 frozen. Ten pairs of reads, 34 units from a slot of
       stream 0 and then 40 units from a slot of stream 3, with gaps of 0
       to 0.9 us, and one pair around a clk_ctrl reset. Then 34 units of
       stream 0, so that a refill is under way, a write to
       RESET_CONTROL.CTRL and at once a 40-unit burst from stream 3, whose
       first request meets the reset and whose later ones come after it.
     - Every VALID unit of the second read carries stream 3's bytes in
       order, PREROLL_NEXT follows the VALID units, and the pre-roll reads
       correctly after the clk_ctrl reset. The burst that started in the
       reset shows no VALID unit, although the buffer refills from stream 0
       after the reset. On the RTL before the stream tag that burst shows
       36 VALID units and the test fails. The pairs of reads alone pass
       there, so the restart during a fill is not shown to reach its race.
     - D2
   * - top_freeze_held_count
     - Stream 3 released in mid frame r and woken by frame r+1, then reset
       in clk_hram and woken by the first frame after training.
     - FREEZE_FRAME gives r+2 with HELD 2, then the first frame plus one
       with HELD 2, and the held frames read back equal to the raw frames.
     - D3
   * - top_freeze_short_frame
     - Frame n of stream 3 wakes, and frame n+1 loses its lines from line
       20 on.
     - The stream freezes before the first pixel of n+2, with n+1 marked
       incomplete and HELD at 3, and frames n-2 to n read back whole.
     - D4
   * - top_wake_release_adjacent
     - Stream 3 frozen, its waking record and a host release timed to
       enter clk_ctrl in one cycle and in adjacent cycles.
     - A release one cycle after the wake leaves the stream released and
       not armed. A release in the same cycle or earlier leaves it armed.
       The channel is idle before the wake, so the two cross in separate
       transfers. The case of both in one transfer is not reached, because
       the channel would have to be busy with an earlier request when the
       wake enters. One QSPI host cannot place another request that close
       to its release, so only a record of another stream could, and no
       test lines up two records within the channel's round trip.
     - D5
   * - top_late_before_lock
     - clk_ref held low, so the PLLs do not lock. Two SCRATCH writes and an
       ID read, then clk_ref starts.
     - All three answered 0xA4 with zero data. After lock SCRATCH holds 0
       or the first value, never the second, and a repeated write is
       served.
     - D6
   * - top_reset_pulse_during_write
     - RESET_N low for 10 ns and for 100 ns, 5 ns after edge 22 of a
       SCRATCH write.
     - Pulses start 0 to 200 ns after the edge. Where clk_ctrl was reset
       SCRATCH stays 0, so the write was either refused (0xA2) or served
       before the pulse, and where it was not the write is served. The
       100 ns pulse must reset clk_ctrl. In simulation the request and the
       reset release both pass two flops without a routing delay, so the
       early release of the review is not reached, and a copy of the clock
       unit without the stretch also passes.
     - D7

The directed tests use the ``test``, ``long`` (the same scenes for 30
frames), ``tiny``, ``pointwise``, ``narrow`` and ``narrow_s1`` cases, most
of them ``tiny``, whose frames last 267 us and whose image loads in 0.8 ms.
The ``narrow`` cases have a 4x8 network input, too narrow for the scene
generator's objects and the team's calibration, so they take still scenes
and random weights with random head weights.

In every top-level run, the full-size and two-second runs included, each
engine monitor checks from power-up that the Gray code of ``ring_free``
changes in at most one bit per clk_core cycle in both stream slots, through
resets and stream clears, because the capture unit takes it through a plain
two-flop synchronizer. The same check runs on each capture unit's
``free_gray_core``, the register that the synchronizer samples, because a
reset of that register alone can move its code where ``ring_free`` does
not. The netlist keeps no register inside a unit, so a netlist run checks
only the engine's port. A breach is an error once per slot, and the closing
report gives the number of cycles with a breach. The monitor also checks
that ``ring_free`` is 0 in a slot when its ``stream_up`` rises, because the
capture unit starts its row count at 0 at the join, and that ``ring_free``
keeps the value it had when the engine reset asserted until 256 clk_core
cycles after the release. That check reads only the engine's ports, so it
can run on the netlist as well, which we have not done yet. At
``frame_done`` the monitor requires every row of the last layer, and the
closing checks every row of the frame, because a row that no later layer
reads can follow ``frame_done``. Both shipped networks and
the test network have a stride-2 layer 0, so top_smoke and most directed
tests reach the check. The binned-row check takes only the rows and
columns that layer 0 reads, input index ``i`` when ``(i + p) mod s < k``.

``make -C tb <test> SEEDS=1,2,3`` runs one of them on three seeds.
top_loader_refuse_pitch needs a second build of the bench with ``-GHEAD_KIND=1`` and a ``test_locate`` case (``python3 -m model
case --network test --head locate --frames 0-23``), which CI does not make
yet.

Checks seen to fail
-------------------

We ran each new test once on a design that must fail it, where we had one:

* On the RTL of the commit before the loader and engine-reset changes,
  top_loader_refuse_bounds fails (the overlap image is loaded),
  top_core_reset_during_load fails (the image is not read again) and
  top_pclk_low_limit fails (no record of the 5 MHz sensor).
* On copies of the RTL with one fault each, top_join_wrap_core_reset fails
  when the capture unit ignores the clk_core reset (overflow after the
  reset), top_ctrl_reset_first_access fails when clk_ctrl takes requests a
  cycle late, and top_preroll_restart_during_fill fails when the prefetch
  buffer shows the unit after the right one.
* top_ctrl_reset_wake fails when WAKE_N is not reset with clk_ctrl.
* top_preroll_restart_during_fill fails on the RTL of the commit before
  the stream tag, in its burst that starts in a clk_ctrl reset (36 VALID
  units of the stream that was open before the reset). The bench was built
  against that RTL with two probe names changed to its hierarchy.
* top_ctrl_reset_line_end fails on the capture unit that judged the window
  without the configuration (the one before the window checks needed
  cfg_on). STREAM_ERROR of sensor 2 reads 1 after the reset at the line
  end and 9 after the one at the VSYNC rise, the frame-size and runt bits.
* top_hram_reset_alone fails on the present RTL. The read-back of
  top_freeze_held_count and top_freeze_short_frame failed on an
  intermediate state of the RTL whose pre-roll reads returned wrong bytes.
* On the loader before its value-range check, the nine loader_range refusal
  tests and top_loader_refuse_range fail, because the images load (status
  done). The images at the limits load on both.
* On the prefetch buffer before the change for short reads,
  hram/hram_prefetch_short_read fails: 212 units are counted in
  ``preroll_level`` before their read has ended. With the change it passes.
  The host takes 7 units before ``hram_ready`` falls and starts again at
  unit 7.
* The multiplier bench fails on a copy of the MULT18X18D model without its
  output register, because the product moves with the operands before the
  clock edge (self_mult_unregistered), and when it wants each product in
  the cycle of its operands (self_mult_early_check).
* hram/hram_drain_end_pointer fails on a copy of the drain engine whose end
  register takes the end of the queue visited before in the first cycle of
  a visit (self_mutant_end_pointer). Queue 1 fetches the word at its own
  end, and the stale word it holds is written into the frame.
* hram/hram_prefetch_end_with_store fails on a copy of the prefetch buffer
  whose shown pointer leaves out a fourth word stored in the cycle in which
  a read ends (self_mutant_prefetch_end_store). The next read overwrites
  that unit, and the host reads wrong bytes from unit 63 on.
* host_log_head_arrival fails on a copy of the result log that restarts
  its three-cycle count at every append. A LOG_HEADn read taken 1 to 3
  cycles after an append behind a held record reads 0, and the first burst
  unit reads 0xA1 with zero data, in 30 of its 260 trials. It also fails on
  copies that show a record entering the empty log before its data are
  read, or that show nothing while the log holds one record.
* top_sensor_stop_restart fails on a copy of the scheduler whose
  ``ring_free`` counts only up to its target, so that it never returns to
  0 after a clear (``ring_free is 13 when the stream comes up, not 0`` in
  all three engines).
* On the RTL of commit d690b2f, whose scheduler loads ``ring_free`` with
  layer 0's advanced count, top_pointwise_stride2 and its locate run fail:
  ``ring_free`` goes from 0 to 2 in one cycle while one row has arrived,
  STREAM_ERROR reads 222222 after two frames (bit 1 of every sensor), and
  no record reaches the log. top_smoke fails there on the Gray check alone,
  with changes of 1 to 3 and 3 to 5 (two bits) and 5 to 8 (three bits) in
  every slot, while its rows and records match.
* On the RTL of commit e7f2699, whose capture units cleared their copy of
  ``ring_free`` with the clk_core reset, top_core_reset_alone fails on the
  Gray check of ``free_gray_core`` alone, in capture units 0, 1, 4 and 5
  (for example ``1110 to 0000``, three bits), while its rows match.
* host_qspi_write_edges fails on the RTL of commit e7f2699 only because a
  read's request leaves there on edge 14. Its cut writes take effect there
  as well, because that RTL also took the last nibble from the pads on
  edge 22. The write checks fail on a copy of the QSPI target whose write
  request leaves on edge 23 (self_host_write_request_late): the first
  write cut after edge 22 is not carried out.
* On the RTL of commit 31b2729, whose classify head took a record's slot
  and frame at its decision, top_partner_frame_end fails. The records of
  streams 3 to 5 reach clk_ctrl twice, the first with the partner's class
  and logits (``record 5/0/0: 00000125 00000492 0000212c 00001c9a,
  expected 00000005 00000000 000024c5 000024c5``). head_partner_gap_classify
  fails there from its first pair on (``record 4/65500 (class_3): class is
  0, the model gives 3``). The locate runs of both pass on that RTL, whose
  box decode takes the slot and frame as it starts.
* On the same RTL, whose scheduler cleared its ``ring_free`` target with
  the engine reset, top_core_reset_row_start and its locate run read
  STREAM_ERROR 6 for sensor 1 after the reset in the cycle before the first
  HREF sample of line 7, and again at line 11, and 4 in the other 16
  cycles. The engine monitors' hold check fails there in those two runs and
  in top_core_reset_alone (``ring_free went from 11 at the engine reset to
  12 during the reset``), which passes on that RTL without the check.
* These have not been seen to fail on a bad design: the HELD and INCOMPLETE
  checks of the two freeze tests, top_late_before_lock,
  top_wake_release_adjacent and top_reset_pulse_during_write.

Motion gate
===========

The gate's top-level tests run on cases made with it (``python3 -m model
case``, or ``tb/make_case.py rgb`` and ``tiny``, with ``--motion-enable`` and
the scene options of the model's README). Each runs in both images, the
locate one as ``<test>_locate`` on the same case made with the locate head.
The bench writes MOTION_CONTROL and WAKE_STREAM_MASK from ``case.txt``
before the sensors start, and every record is compared with the case's.

At the end the bench judges every frame of every stream by the run rule of
the Motion gate design note, with the verdicts of ``motion.txt``:

* The first frame with a record after a start or a disturbance joins, and
  it runs with the frame after it.
* Any later frame runs when ENABLE was clear at its VSYNC fall, the frame
  before moved or its number is a multiple of 8, and is skipped otherwise.
* A skipped frame gives a skip record whose MOTION is the model's verdict,
  and no row, binned read or frame_done.
* A stream's records arrive in frame order.

A frame whose VSYNC fall lies within 2 us of an ENABLE change is not judged,
and neither is a frame that overlaps a disturbance. Where a disturbance
makes a frame run that the case skips, its record comes from the ``N`` lines
of ``motion.txt`` and its rows from ``skipped_rows.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - top_motion_off
     - The ``test`` case with MOTION_CONTROL written to 0x3F3F0300 before
       the sensors start, every field but ENABLE away from its reset value.
     - The register reads back, and records, rows and latency are as in
       top_smoke, so bits 11 and 12 stay clear and WAKE alone wakes nothing.
     - ENABLE clear
   * - top_motion_still
     - Six still scenes of the test network, 40 frames.
     - The case runs frames 0, 1 and the multiples of 8, and the design runs
       exactly those. Every other frame gives a skip record without MOTION.
     - run rule, skip record
   * - top_motion_onset
     - ``onset:12`` on every stream (bright objects from frame 12), WAKE
       set for streams 3 and 4, WAKE_STREAM_MASK clear for stream 5.
     - Frame 12 gives a skip record with MOTION everywhere. Streams 0 to 2
       wake on the network record of 13 and freeze 11 to 14, streams 3 and
       4 wake on the skip record of 12 and freeze 10 to 13, and stream 5
       never wakes. FREEZE_STATUS, FREEZE_FRAME with HELD, and the held
       frames read over QSPI against the raw frames.
     - skip record wake, freeze
   * - top_motion_moving
     - A 640x32 window (the ``rgb`` network, five tiles) with ``appear``,
       ``disappear``, ``edge:100`` and ``edge:-40``, 18 frames.
     - Records and rows as the model's run list, with runs after the joins,
       skips and skips with MOTION all seen.
     - verdict over tiles
   * - top_motion_disturb
     - The ``tiny`` network, still scenes, 80 frames. In skipped frames
       sensor 4 stops for two frames, then clk_core, sensor 2's PCLK,
       clk_hram and clk_ctrl are reset one at a time.
     - Two runs after each of the 20 joins. After the clk_ctrl reset
       MOTION_CONTROL reads 0x100, LOG_DROPPED counts the crossing's drops,
       the image is read again and every frame runs until MOTION_CONTROL is
       written again. The partner of sensor 4 and every stream through the
       clk_hram reset keep the model's run list. Stream 1's pre-roll, frozen
       after skipped frames, reads back equal to the raw frames.
     - special cases
   * - top_motion_flicker
     - ``band:100,30,8`` on streams 0 to 2 and ``band:100,30,80`` on 3 to
       5, 24 frames.
     - Run list as the model: streams 3 to 5 run every frame, and 0 to 2
       skip the frame after each small step.
     - mains flicker

The test window's 32 rows span 71 degrees of a 100 Hz band at 30 fps, so
the window means of frames ``3k`` and ``3k + 1`` differ little. At 8 DN only
the other two steps of three move, and every step moves only from about 72
DN. With full frames the model moves every frame from 2.5 DN, as the design
note gives (``band:100,30,2.5`` at 640x480, seeds 1 to 3, 12 frames each).

top_ctrl_reset_first_access adds MOTION_CONTROL. It must read 0x100 after
RESET_N and keep SHIFT and RANGE on a write while ENABLE is set. A read aimed
at the first clk_ctrl cycle after a RESET_CONTROL.CTRL reset returns 0x100. A
write cannot reach that cycle, because its request leaves the host side about
490 ns after CS# falls and the reset ends about 460 ns after CS# rises on the
reset write. A write sent at once reaches clk_ctrl two cycles after the reset
and is taken. A write held before its last edge through a RESET_N pulse is
let go so that its request meets the first cycle after the stretched clk_ctrl
reset, and it is taken. One that meets the reset gets 0xA2 and changes
nothing.

Each test failed once on a copy of the RTL with one line changed, built
from the copy's own tree:

* top_motion_off, when the capture unit's run decision leaves out ENABLE.
  Frame 2 of every stream gives a skip record where the network's is due.
* top_motion_still, when the forced run comes every 16 frames. Frame 8 is
  skipped where the run list runs it.
* top_motion_onset, when the host lets a skip record with MOTION wake
  without its WAKE bit. WAKE_N falls on frame 12 of streams 0 to 2, whose
  records then carry bit 8 against the model.
* top_motion_moving, when the tile threshold is doubled. The ``edge:-40``
  stream and the streams with objects skip frames that the run list runs,
  and their skip records show MOTION at 0 where the model judged a change.
  The ``edge:100`` stream still passes.
* top_motion_disturb, when a frame keeps the verdict of the frame before
  it at a join instead of counting as moving. The frame after each rejoin
  of the clk_core reset and of the restarted sensor is skipped, while the
  joins at the start still pass.
* top_ctrl_reset_first_access, when SHIFT resets to 0. MOTION_CONTROL reads
  0 after RESET_N and in the first cycle after the CTRL reset.
* top_motion_flicker, when skip records carry MOTION at 0. The skipped
  frames of streams 0 to 2 disagree with the model's verdict.

Resets of one domain
====================

The specification's rule is that no port accepts a transfer while the logic
behind it is in reset, and that an access in the first cycle after the
reset is served normally. The table gives, for every domain and each port
that the domain serves, the test that resets the domain alone in mid
traffic and then uses the port. "First cycle" means that the bench aims the
access at the first cycle after the reset ends and checks where it landed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Domain
     - Port
     - Access after the reset
     - Test
   * - RESET_N
     - QSPI register access
     - Read 500 ns after RESET_N rises (the minimum), and 100 ns after it
       (IN_RESET). A write during a 10 ns and a 100 ns pulse.
     - top_qspi_first_after_reset, top_reset_pulse_during_write
   * - RESET_N
     - every other port
     - Power-on of every test: image load, joins, records, pre-roll
     - every top-level test
   * - clk_ctrl
     - QSPI register access
     - First cycle, and IN_RESET during the reset
     - top_ctrl_reset_first_access, top_ctrl_reset_read_status
   * - clk_ctrl
     - result-log read
     - First cycle, on an empty log
     - top_ctrl_reset_first_access
   * - clk_ctrl
     - result crossing, clk_ctrl side
     - A record reaching the crossing during the reset is dropped and
       counted, and later records are logged
     - top_ctrl_self_reset
   * - clk_ctrl
     - loader and load bus
     - The image is loaded again after the reset
     - top_ctrl_self_reset
   * - clk_ctrl
     - pre-roll read
     - Reads 1 us after the reset, of slots frozen across it
     - top_preroll_restart_during_fill
   * - clk_ctrl
     - WAKE_N
     - High within the reset, and low again for the first record that can
       arrive after it
     - top_ctrl_reset_wake
   * - clk_ctrl
     - configuration of the capture units
     - The configuration dropped in the cycle of a line end and of a VSYNC
       rise
     - top_ctrl_reset_line_end
   * - clk_ctrl
     - I2C masters
     - Reset inside an entry, and RESET_B rising in the first cycle after
       the reset
     - i2c/i2c_bus_clear_fast, i2c/i2c_bus_clear_standard
   * - clk_core
     - input ring read and join
     - A VSYNC two clk_core cycles after the release
     - top_core_reset_alone, top_join_wrap_core_reset
   * - clk_core
     - result crossing, clk_core side
     - Resets swept across one transfer
     - top_core_reset_during_record
   * - clk_core
     - load bus into the engines
     - Reset within four cycles of a write
     - top_core_reset_during_load
   * - clk_core
     - STREAM_STATUS and BUSY
     - STREAM_STATUS read during the reset
     - top_core_reset_alone
   * - clk_core
     - ``ring_free`` into the capture units
     - Reset asserted in each of nine PCLK cycles about a row start
     - top_core_reset_row_start
   * - clk_hram
     - pre-roll read
     - First cycle after training, and IN_RESET during the reset
     - top_hram_reset_alone
   * - clk_hram
     - freeze state, QUEUE, PREROLL_NEXT
     - Read during the reset and after training
     - top_hram_reset_alone, top_freeze_held_count
   * - clk_hram
     - pre-roll queues into the HyperRAM
     - Each stream's next frame written and read back
     - top_hram_reset_alone
   * - clk_hram
     - freeze, release and wake channel
     - A freeze during the reset, and one in the first cycles after it
     - hram/hram_reset_alone
   * - PCLK i
     - capture into the input ring and the pre-roll queue
     - A pixel in the first PCLK cycle after the release
     - top_pclk_reset_alone, hram/hram_pclk_reset_alone
   * - PCLK i
     - FRAME_COUNT and STREAM_ERROR
     - Read at the end of every test, and after the reset
     - top_pclk_reset_alone, every top-level test
   * - PCLK i
     - an armed stream's pre-roll
     - The stream freezes at once with its frame incomplete
     - top_freeze_frames
   * - QSPI logic
     - every transaction
     - CS# high for 20 ns and 10 ns to the first SCLK edge
     - top_qspi_back_to_back
   * - QSPI logic
     - register write
     - CS# rising 5 ns after edge 22 and after edge 21, then the next
       access at the minimum CS# high time
     - host_qspi_write_edges

Two pairs have no test yet: the clock monitors' restart after a clk_ctrl
reset, and a load-bus write in the first clk_core cycle after a clk_core
reset.

Unit and model tests in CI
==========================

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - engine_layer_kinds
     - One engine with the test network and both stream slots in
       different phases.
     - Every ``wr_*`` byte against the model.
     - layer arithmetic
   * - engine_saturation_limits
     - Weights and activations at their limits, biases that saturate
       ``acc + b`` at both ends, M of 65,535 and n of 0, 1 and 42.
     - Every output byte against the model.
     - R1
   * - engine_slot_drop
     - ``stream_up`` falls in the middle of one slot's longest task and
       rises at a later frame.
     - ``wr_valid`` stays low for the stale task, the slot's state is
       cleared and the partner's timing does not change.
     - R5
   * - mult_8x8, mult_18x17, mult_10x17, mult_18x18
     - ``aq_mult`` on the MULT18X18D model, at the operand widths of the
       lanes and the requantizer and at 18 x 18. Every pair of six corners
       of each operand (most negative, most negative plus one, -1, 0, 1,
       most positive), six of those pairs held for two cycles each, then
       20,000 random pairs.
     - The product shows after the clock edge that takes its operands and
       equals their signed product. It does not move when the operands
       change between edges.
     - registered multiplier
   * - host_log_head_arrival
     - The host bench with the log empty or holding one to three records,
       after every block RAM slot has been written once. A record enters
       the log while a read of LOG_HEAD0 to LOG_HEAD3, or the first unit of
       a result-log burst, is taken from 4 clk_ctrl cycles before its append
       to 9 after it, in steps of one cycle. The offset is read from the
       unit, and 1 to 3 must be reached for every probe.
     - Behind held records, the oldest record's word, or 0xA9 and the
       oldest record, at every offset. Into the empty log, the new record
       from the fourth cycle on, and before that the record or the empty
       answer (0, or 0xA1 and zero data). The log then drains in order.
     - result log
   * - host_qspi_write_edges
     - The host bench. SCRATCH writes whose CS# rises 5 ns after edge 22
       with SCLK still high, with every value on the last nibble, back to
       back at the minimum CS# high time and at 45 % and 55 % SCLK duty.
       Writes cut after edge 21. Then clk_ctrl is stopped so that a second
       write meets a busy request channel, and started again 0 to 800 ns
       into that write.
     - A write cut after edge 22 takes effect with every bit, and one cut
       after edge 21 never. With the channel free a read's request leaves
       on edge 15 and a write's on edge 22. A second write is carried out
       when its request left before CS# rose, and otherwise discarded.
     - register write, dummy cycles
   * - hram/hram_freeze_boundary, hram/hram_freeze_late,
       hram/hram_lost_armed, hram/hram_host_freeze,
       hram/hram_release_and_freeze
     - The HyperRAM unit with wakes before and inside frame n+1, a PCLK
       reset of an armed stream, host freezes and releases.
     - Freeze points, FREEZE_FRAME, HELD and the held frames.
     - R7, C3
   * - hram/hram_reset_alone, hram/hram_pclk_reset_alone
     - A clk_hram reset and a PCLK reset alone in mid traffic.
     - Freezes dropped during the reset, freezes and reads in the first
       cycles after it, the first pixel after the PCLK release.
     - R3
   * - hram/hram_eye_track_pause, hram/hram_eye_track_pause_apart
     - Device pauses that cut probe reads short in three rounds of a chain
       and then in four, and in rounds 1 to 3 and 5 around a round that
       moves DQ.
     - A dropped round runs again at the same taps, three in a row do not
       retrain and four do, a round that moves DQ ends the row, the
       host's reads match throughout.
     - T6
   * - hram/hram_reset_taps
     - A clk_hram reset inside a probe read with six streams running, and
       a pre-roll start in the first clk_ctrl cycle after it.
     - LOADN low and tap 0 on every DELAYF during the reset, the start
       refused, training from its start, every stream written and read
       back after it.
     - T8
   * - hram/hram_eye_track_edge_low, hram/hram_eye_track_edge_high
     - RWDS with its only 9-tap run at taps 0 to 8 or 119 to 127.
     - Training at tap 4 or 123, no read error while the eye stays, a
       retraining only after it moves out of the range.
     - T9
   * - formal clear_now (``make formal``)
     - The row scheduler under any inputs from reset, by induction.
     - The registered stream clear equals its expression in every cycle,
       and the registered end of scrub equals the scrub's last index. A
       slot is neither joined nor live while its scrub is requested or
       running, and its ``stream_epoch_ack`` holds. The join and the
       acknowledge come only in the cycle after the scrub writes entry 15.
     - stream clear, R5
   * - test_model_motion
     - The motion gate's model on synthetic tile sums and scenes.
     - Codes, sums, the alias bound, the verdict and run list, skip
       records.
     - M1 to M12 (model only)
   * - hram/hram_device_tckd_1ns, hram/hram_device_tckd_7ns
     - The HyperRAM model with tCKD of 1 and 7 ns, paused reads and
       refresh collisions.
     - Training finds a window and the pre-roll matches.
     - HyperRAM timing
   * - hram/hram_prefetch_short_read
     - A held frame read through the prefetch port while the device pauses
       for 80 clocks at word 44 of the second read burst, past the 48-cycle
       time-out. The host stops while ``hram_ready`` is low and then starts
       a new pre-roll read at the first unit it has not taken.
     - The read ends short and the unit retrains. No unit is counted in
       ``preroll_level`` before a read of the current stream that covers it
       has ended in full, and the frame reads back byte for byte, with no
       unit skipped or repeated.
     - short reads
   * - hram/hram_drain_end_pointer
     - Streams 0 and 1, half a frame apart. Right after a visit of queue 0
       whose end lies 128 to 896 words ahead of queue 1's read pointer,
       queue 1 is made eligible by forcing the level that the drain engine
       is given, four times each: empty in a line gap, empty with its end
       also forced 3 words behind the read pointer (in place of a runt PCLK
       pulse, which zero-delay simulation cannot make), and holding 1 to 3
       words inside a line.
     - In every HyperRAM unit test, each fetch lies 1 to 1,024 words before
       the end of the visited queue as the engine is given it in that
       cycle. The visits at or behind their end fetch and write nothing,
       those just ahead fetch every word before it unless a freeze ends the
       visit, and both frames are written whole and read back after a
       freeze.
     - drain end pointer
   * - hram/hram_prefetch_end_with_store
     - ``aq_hram_prefetch`` alone, with 24 reads answered at the
       sequencer's port in four kinds in turn: ended in the cycle after the
       last word, ended in the cycle of the last word (the fourth of an
       entry), and ended short after a word or in the cycle of a fourth
       word. The last read is of the second kind.
     - No unit is counted in ``preroll_level`` before a read of it has ended
       in full, every unit of the full reads reaches the host, the last
       read's too, and each matches the device.
     - short reads
   * - loader/loader_range_*
     - Images with a weight byte of -128, a shift n of 43 or 128 and a head
       bias of 2^30 + 1 or -2^30 - 1, at the first and last position of
       their sections, each with its CRC rebuilt. Images with every value
       at its limit (weights of -127 and 127, n of 42, biases of 2^30 and
       -2^30).
     - Refusal cause 11 for each out-of-range value. The images at the
       limits load, with every word in every band.
     - loader value ranges
   * - i2c/i2c_start_up_fast_classify, i2c/i2c_start_up_standard_locate
     - I2C target models with clock stretching, in fast and standard mode.
     - The start-up table is written in order, with the SCL low and high
       times of the specification.
     - I2C timing
   * - i2c/i2c_bus_clear_fast, i2c/i2c_bus_clear_standard
     - A clk_ctrl reset in the middle of an I2C transfer.
     - Nine SCL pulses and a STOP, then an idle bus.
     - clk_ctrl reset
   * - tests/test_model_bounds.py
     - The weight-image builder with a 1,046-word network (32,704 bytes)
       and the largest legal word counts.
     - The first is refused and the others accepted.
     - R9
   * - tests/test_model_ring_overlap.py
     - Three-layer tables whose first two rings share 2 or 256 bytes, start
       at one base, or overlap in the other order, tables whose rings only
       touch, and a last layer whose ring base lies inside another ring.
     - The bound check and the image parser (on an image built with the
       check off) refuse every overlap. Touching rings and the last layer,
       which has no ring, are accepted and read back. With the overlap check
       removed from a copy of the model, the nine refusal tests fail.
     - loader bounds
   * - tests/test_schedule.py
     - The task-level scheduler model over partner phases and drifts for
       both networks, with and without a stop and rejoin.
     - Worst latency within 4 ms, no ring overflow or deadlock, no rise in
       the partner's latency after the stop (run record Row scheduler
       sweep).
     - deadline, R5

The HyperRAM and I2C benches list all their tests, planted faults included,
in their own ``tests.txt``. The result crossing's own bench (Result crossing,
below) sweeps a reset of either domain over the cycle offsets of one
transfer (``xfer/xfer_reset_sweep``).

Result head
===========

The head bench (``make -C tb/head``) drives one ``aq_head`` with the bytes
that the drain gives for the last layer of a full-size network, and compares
every field of every record with the model's. The locate build takes the
20x15 grid of eight channels of the locate network and the classify build
that of the classify network, and both sit at engine 1 (streams 1 and 4).
Each pass gives its channel pairs in consecutive cycles and lasts 32 cycles,
and inner-layer bytes with ``wr_last`` low come between the rows in some
tests. A crossing model takes each record 1 to 8 cycles after its offer. In
every test the bench also checks that a record is offered within 80 cycles
of its ``frame_done`` (or of the take of the record before it), that
``rec_offer`` toggles only after the take and ``rec_data`` changes only with
an offer, and that ``load_taken`` follows each load-bus write by two cycles.
The vectors are written by ``tb/head/make_vectors.py`` at build time, and the
tests run in CI with the other unit benches.

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - head/head_every_cell
     - 300 frames with the best cell on each cell of the grid in turn, the
       two slots in turn, frame numbers across the 16-bit wrap.
     - Every record against the model.
     - locate head
   * - head/head_clip_corners, head/head_clip_edges
     - Best cells at the four corners and on every edge. Each box end that
       faces an edge is placed one past its limit, on it, one inside it and
       as far out as the fields reach, and at the corners boxes lie wholly
       outside the frame.
     - x0, y0, x1 and y1 against the model, clipped to 0, 639 and 479 and
       just not clipped.
     - locate head
   * - head/head_tie_first
     - Equal highest objectness in two to five cells, in the first and last
       cells, and in every cell at 127, 0 and -128. A later cell one above a
       tie, and objectness of both signs.
     - The first cell in raster order wins a tie, and objectness compares
       signed.
     - locate head
   * - head/head_empty_scene
     - Objectness of -128 in every cell, then below 0 at random.
     - Records against the model, and every score below the reset
       WAKE_THRESHOLD of 0.
     - wake rule
   * - head/head_extreme_fields
     - dx, dy, w and h in every combination of -128 and 127 at the corners
       and the centre, and offsets from -5 to 5.
     - The box against the model, so the arithmetic shift and ``w + 128``
       at their limits.
     - locate head
   * - head/head_interleaved_streams, head/head_slow_crossing
     - Rows of both slots interleaved, with inner-layer rows between and the
       frame end of one slot among the other's writes. Each slot's
       objectness is high where the partner's best cell is low. The second
       test takes each record 4,000 cycles after its offer.
     - Records against the model. In the second test at least one record
       waits for the take of the one before.
     - locate head, result offer
   * - head/head_stream_clear
     - A slot cleared in mid-frame after its highest cell, with the
       partner's frame running across the clear.
     - The slot's next record holds nothing of the cleared frame, and the
       partner's record is unchanged.
     - stream clear
   * - head/head_classify, head/head_classify_saturating
     - The classify head on rows all 127, all -128, all zero, with one
       channel high, and at random, both slots, partly interleaved. Classes 1
       and 2 have equal head weights and biases. The second image has biases
       of -2^30 and 2^30.
     - Class, score and both logits against the model, with the lowest
       class on a tie and 20 saturated scores.
     - classify head
   * - head/head_partner_gap, head/head_partner_gap_classify
     - 80 pairs of frames, one of each slot, whose frame ends come 1 to 40
       cycles apart, slot 0 first and then slot 1 first, so the second end
       meets every cycle of the first record's pool reads and of the FC
       pipeline. The engine gives one frame end a cycle, so 1 is the
       closest pair.
     - Every record against the model, each offered once.
     - classify head, Result log
   * - top_locate_empty_scene
     - The locate image of the test network on the ``locate_empty`` case of
       ``make_case.py``: six streams of five frames, with the objectness bias
       at -2^31. With the team weights the same scenes give 10 waking
       records.
     - Every row and record against the model, no waking record, and no
       fall of WAKE_N.
     - wake rule

We planted one fault at a time in copies of the head (``make -C tb/head
selftest``, run in CI), and each test above failed on its fault:

* head_tie_first with the tie rule reversed (``>=``), x0 of 572 against 0
* head_clip_corners with the x limit at 640, x1 of 640 against 639
* head_clip_edges with a lower clamp that lets -1 through, 65535 against 0
* head_extreme_fields with dx shifted without its sign, x0 of 48 against 0
* head_every_cell with objectness compared unsigned
* head_empty_scene with the score not sign-extended, a score of 128 that is
  not below WAKE_THRESHOLD
* head_interleaved_streams with both slots taking every byte
* head_stream_clear with the clear ignored, a score of 127 against 20
* head_slow_crossing with an offer that does not wait for the take, and with
  ``rec_data`` loaded in every cycle
* head_classify with the classify tie rule reversed, class 2 against 1
* head_classify_saturating with the score not saturated
* head_every_cell with the second stream numbered 3
* head_partner_gap_classify with the record's slot taken at its decision
  instead of its last pool read, a record of stream 4 with slot 0's frame
  number

The offer deadline and the ``load_taken`` check fail when the bench expects
4 cycles and 3 cycles. top_locate_empty_scene fails on the locate image
whose head does not sign-extend the score (``make -C tb/head
top-selftest``). Every record then wakes, WAKE_N falls 23 times and the
bench reports the wake rule giving 1 where the model gives 0. That run
needs a top-level build of its own, so it is not part of CI. No test found
a difference between the head and the model.

Result crossing
===============

The crossing bench (``make -C tb/xfer``) drives one ``aq_result_xfer`` from
three head models on clk_core and takes ``out_valid`` on clk_ctrl as the log
would. Each head offers as ``aq_head`` does and is reset with clk_core.
clk_ctrl runs at 50 MHz from a phase drawn for each seed, and clk_core
wanders around 90 MHz by up to 40 ps a cycle, so the two clocks pass through
every relative phase. Resets are asserted at any moment and released just
after an edge of their own clock, and a clk_ctrl reset lasts at least 18
cycles. The crossing reads only the stream field and sets lost-before, so it
is the same in both images. The bench makes records in both layouts of the
specification's Result record and carries them through unchanged.

A reference queue holds every record that the crossing took, with the
lost-before bit it must carry. Each must end once, delivered whole outside
the clk_ctrl reset or counted by one step of ``dropped_count``, within 10
clk_ctrl cycles. A drop is an error unless clk_ctrl was reset after the take,
and a take is an error for a head with nothing on offer or while a record is
still in flight. A record seen on ``out_valid`` before the fourth clk_ctrl
edge after its take has passed fewer than two synchronizer flops. A record
still at its head when clk_core is reset must never arrive. The tests run in
CI with the other unit benches.

Zero-delay simulation cannot show a clear that some flops see before an
edge and others after it. ``make formal`` therefore proves, on the RTL of
the crossing with three head models and the real reset synchronizers, that
every record the log takes is whole, was offered and is later than the last
one taken from its head, and that ``dropped_count`` moves by at most one
step, while every flop without reset may see any mixture of the cleared
flops at the first edge after a clear and any cleared flop may leave reset
an edge late (``formal/xfer_reset``, in CI's flow lane). The proof fails on
the crossing that granted and sent in one cycle and on a copy that loads
the held record on the send.

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - xfer/xfer_heads_classify, xfer/xfer_heads_locate
     - 150 records a head, let go on one edge and offered back to back,
       then 150 more with gaps of 0 to 40 cycles.
     - All 900 records in order, a waiting head taken within two takes of
       the others.
     - result crossing
   * - xfer/xfer_ctrl_reset_first_cycle
     - A record taken during a clk_ctrl reset, released on edge 0 to 4
       after the take. On edge 0 the head offers after the release, within
       the first clk_ctrl cycle.
     - A record that reaches clk_ctrl in the first cycle after the reset
       (release on edge 2) is delivered, one that reaches it in the reset
       (edges 3 and 4) is counted. First-cycle arrivals in every quarter of
       the clk_ctrl cycle.
     - first access after reset, clk_ctrl reset
   * - xfer/xfer_ctrl_reset_assert
     - A clk_ctrl reset asserted in the cycle before the record arrives, in
       its arrival cycle, in the cycle in which ``out_valid`` is high and in
       the one after, at five phases each.
     - All 20 placements reached. Each record is delivered or counted, the
       first three placements give counted records and the last a delivered
       one.
     - ordering at a reset
   * - xfer/xfer_core_reset_first_cycle
     - Records of one to three heads queued during a clk_core reset.
     - Each head offers on the first edge after the release and every
       record is delivered, with releases in every quarter of the clk_ctrl
       cycle.
     - first access after reset, clk_core reset
   * - xfer/xfer_core_reset_assert
     - A clk_core reset asserted in the cycle in which the head offers and
       in the three after, at five phases each.
     - A record still at the head (first two cycles) is lost without a
       record, a taken one arrives once, and nothing is counted.
     - clk_core reset
   * - xfer/xfer_reset_sweep
     - One transfer with a clk_ctrl reset on each of 8 clk_ctrl edges after
       the take, then a clk_core reset on each of 16 clk_core edges, at
       three phases each. The stream's next record follows each.
     - clk_ctrl resets give counted records up to edge 3 and delivered ones
       from edge 4, with lost-before on the next record after a drop.
       clk_core resets deliver every record once.
     - C1, R4
   * - xfer/xfer_lost_across_core_reset
     - A record dropped in a clk_ctrl reset, then a clk_core reset before
       its stream's next record, with the answer reaching clk_core before
       that reset and during it, on all six streams.
     - The next record of the stream carries lost-before.
     - result log

The first six tests pass on seeds 1 to 12, and the 20 placements of
xfer_ctrl_reset_assert give the same outcomes on seeds 1 to 4. xfer_lost_across_core_reset fails
on the crossing as built, on every stream and in both variants, because the
crossing clears its lost flags with clk_core. The interface (Result log)
gives no exception for a clk_core reset, so the test follows it. A copy of
the crossing that keeps its lost flags outside the clk_core reset passes all
seven tests.

We planted one fault at a time in copies of the crossing, made by the
bench's Makefile, and each test failed on its fault:

* xfer_heads_classify with the arbiter searching from the same head every
  time, a head waiting for 150 takes of the others
* xfer_heads_locate with the next head in turn granted whenever any head has
  a record, a take without an offer
* xfer_ctrl_reset_first_cycle with ``out_valid`` gated by a flop released a
  cycle after the reset, the record of the first cycle dropped
* xfer_ctrl_reset_assert with ``out_valid`` reset on the clock edge, a
  record neither delivered nor counted when the reset meets it high
* xfer_core_reset_first_cycle with the take toggles kept through the
  clk_core reset, a take without an offer
* xfer_core_reset_assert with the request toggle copying the synchronized
  acknowledge in the clk_core reset (the earlier rule of the
  specification's Toggle handshakes), a taken record that never arrives
* xfer_reset_sweep with a one-flop synchronizer for the request, a record
  seen on the third clk_ctrl edge after its take

The one-flop synchronizer and the grant to any head fail all six tests, and
the other five faults each fail one to three of them.
Zero-delay simulation cannot show metastability, so the synchronizer depth
is caught only by the latency it adds. With this bench C1 no longer rests on
top_core_reset_during_record alone.

top_freeze_frames now renumbers sensor 2's frames after the release of its
PCLK reset, as top_pclk_reset_alone does, and excuses stream 2 from the
reset to one frame after the release. It passes on seeds 1 to 4. A reset
that spans a VSYNC was not made, so the old numbering is not shown to fail.

top_preroll_restart_during_fill now counts the pairs of reads in which the
prefetch buffer stored units of stream 0 after clk_ctrl had sent the start
for stream 3 and before clk_hram answered it, which is the race of review
row D2, and fails if none did. On the present RTL 4 to 8 of the 10 pairs do
so on seeds 1 to 3, with 27 to 48 such units, and the test passes. It fails
when the second read waits 50 us for the refill to end. We built the bench
against the RTL before the stream tag (commit c0c19e4, the parent of the
fix), with the two probe names of the earlier hierarchy changed. There 5 of
the 10 pairs meet a fill, with 33 and 36 units on seeds 1 and 2, and every
pair passes, while the burst that starts in the clk_ctrl reset fails (36
and 39 VALID units). The restart race cannot fail there, because that RTL
already answered a start only after the running read, with the write
pointer it had reached, stopped storing from the cycle in which it saw the
start, and showed no unit in clk_ctrl until it had moved its read pointer to
the answered one. A planted copy of that prefetch buffer whose clk_ctrl side
restarts from its own synchronized write pointer without waiting, as the
review assumed, fails on seeds 1 and 2 with 28 to 37 VALID units of wrong
bytes in the reads of both streams.

Full-size and sign-off runs
===========================

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - top_full_classify
     - ``make -C tb top-full``: the classify image at 640x480, six
       streams, three frames each, with drift.
     - Every row and record against the model and each frame's latency
       at the pins within 4 ms (run record Full-size classify simulation).
     - requirements
   * - top_motion_full, self_motion_full_still_onset
     - ``make -C tb top-motion-full``: the classify image at 640x480 with
       ENABLE on all six streams and drift, twelve frames each of
       ``still``, ``onset:4``, ``appear:5``, ``disappear:6``, ``edge:100``
       and ``edge:-32`` (a tile stepping by exactly T), WAKE on streams 1
       and 5. The planted copy of the case judges stream 1's onset still
       and sends six frames.
     - Every row of run frames, every record with its SKIPPED and MOTION
       bits and every pre-roll write against the model, every frame by the
       run rule, each stream's run, skipped and MOTION counts against the
       model's run list, a forced eighth frame, WAKE_N on a skip record,
       each frame's latency within 4 ms and lane use of at least 90 % (run
       record Full-size run of the motion gate). The planted copy must
       fail on frame 4's MOTION.
     - requirements
   * - top_long_classify
     - ``make -C tb top-long``: 2 s of six-stream classify traffic with a
       sensor stop, HyperRAM pauses and the host reading pre-roll.
     - The same checks over every frame.
     - requirements
   * - top_full_locate
     - ``make -C tb top-locate-full``: the locate image at 640x480, six
       streams, three frames each at 15 fps, with drift.
     - Every row and record, box included, against the model, and each
       frame's latency within 4 ms.
     - requirements
   * - top_long_locate
     - ``make -C tb top-locate-long``: 2 s of six-stream locate traffic at
       15 fps (31 frames a sensor) with the classify run's drift, sensor
       stop and restart, HyperRAM refreshes and pauses, freezes and host
       reads at 20 MB/s.
     - The same checks over every frame, at least 30 frames from every
       sensor and 2 s of traffic, the stopped sensor flagged within two
       frame times and rejoining at its first full frame, its partner held
       up by no more than one task, lane use of at least 90 %.
     - requirements
   * - top_long_locate_short
     - CI: the same events on the test network with the locate head, 24
       frames a sensor.
     - The same checks, without the full-length ones.
     - requirements
   * - sign-off simulation
     - ``make -C signoff``: line coverage of the CI benches on both images,
       the smoke test on the synthesized netlist of each image, and a
       four-state Icarus run of power-on and each reset alone for each.
     - At least 90 % of RTL lines, matching netlist runs, no unknown
       control output after reset (run record Simulation sign-off checks).
     - release check

Flow checks
===========

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Test
     - Drives
     - Checks
     - Covers
   * - flow_first_placement
     - ``make pnr`` on the classify image, with the core regions sized for
       locate.
     - Use of LUTs, EBRs and multipliers per region and a placement
       picture.
     - R6
   * - flow_global_clocks
     - The place-and-route summary of ``make pnr``.
     - 12 global nets of 16, with clk_ref on a primary clock to PLL B.
     - R11
   * - cdc_routed_check
     - ``flow/check_cdc.py`` on the routed SDF and netlist of every run and
       the crossing list.
     - Every register input timed from another clock falls under one row
       and within its bound, and the arrival at the endpoint of nextpnr's
       critical path of each pair of clock events agrees with that path
       within 0.05 ns.
     - clock crossings
   * - cdc_hram_phase_check
     - The routed clk_hram to clk_hram_90 paths in both directions, and a
       planted copy that launches the CK enable on the rising edge.
     - Setup within 7.5 ns and hold of 2.5 ns plus the route. The planted
       copy must fail.
     - C2
   * - flow_io_budgets
     - ``flow/io_timing.py`` on the routed SDF and netlist of the strict run
       and every seed, with the limits of ``flow/io_budgets.tsv``
       (``flow/test_io_budgets.py`` gives it a small routed design with
       figures over their limits, missing pins and wrong registers).
     - Every sensor and QSPI pad-to-register or register-to-pad figure
       within the limit that its interface budget leaves, and every
       budgeted pin reaching registers of the budget's kind, clock and
       edge. ``make pnr`` fails otherwise.
     - interface timing
   * - flow_seeds
     - ``make pnr-seeds`` and ``IMAGE=locate make pnr-seeds``, the
       committed seed and three others of each image on the frozen shell.
     - Every clock met, hold too, on the committed seed and at least one
       other, all four reported, and 0 shell cells away from their frozen
       BEL.
     - release check
   * - flow_slack_table
     - ``make pnr-table`` after the strict runs and seeds of both images
       (``flow/test_slack_table.py`` gives it bad summaries).
     - One table of least setup slack and hold margin per clock and run,
       failing on a negative figure or an unparsed summary.
     - release check
   * - flow_unit_table
     - ``make unit-table`` on each image (``flow/test_unit_table.py``
       gives it bad netlists and reports).
     - Every cell of the joined netlist assigned to one unit, and the units
       adding up to the utilization report type by type.
     - resource estimate
   * - flow_pins
     - ``make pins-check`` and the port check of synthesis.
     - Every port has its pin and I/O standard, and banks match their
       VCCIO.
     - pin plan
   * - flow_dsp_check
     - ``make dsp-check``, part of ``make pnr``, on the strict run's
       configuration and bitstream (``flow/test_check_dsp.py`` gives it
       bad configurations and netlists).
     - Every MULT18X18D's input, pipeline and output registers, clocks and
       reset mode as the netlist asks.
     - registered multiplier
