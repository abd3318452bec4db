===========
Motion gate
===========

Each capture unit keeps a coarse green sum for every tile of its binned
frame and compares it with the same tile of the frame before. The frame
after a moving frame runs, and so do the two frames that start a join and
every eighth frame. Any other frame is skipped. It is binned, judged and
written to the pre-roll, but no row of it enters the input ring, so the
partner stream gets the lanes, and the head sends a skip record with the
gate's verdict in place of the network's.

The gate is built as this note describes, in the capture unit, the heads,
the host unit and the weight loader. The design figures are derived by
arithmetic, or come from scratch runs made outside the repository for this
design and its review (design review, rows M1 to M12): a copy of the
scheduler model with skip patterns, NumPy tile sums through the binning
rule, tile sums of the model's scenes, and Yosys 0.69 ``synth_ecp5
-nowidelut`` maps of small test modules and of ``aq_capture``. Size and
timing puts the maps of the built units beside them, and Tests says what was
run. Both images are placed and routed with the gate on a shell frozen for
it (release 2.2).

Design
======

Tiles and code
--------------

A tile is 32 x 8 binned pixels, so a full-size frame has 5 x 15 tiles. The
tile column is bits 7:5 of the binned column and the tile row bits 6:3 of
the binned row. A window whose width is not a multiple of 32 ends in a
narrower tile, and the test network's 16 x 8 window is one tile. ``H_in``
must be a multiple of 8, or the last tile row is never judged, so this
becomes a store bound (loader cause 6). Both networks and the test network
meet it.

A tile's statistic ``S`` sums a 3-bit code ``g`` over its pixels. ``G`` is
the binned green byte, ``R`` the sensor's RANGE bit, and ``d`` a 2 x 2
dither of 0, 16, 24 and 8 for binned (row, column) parity (even, even),
(even, odd), (odd, even) and (odd, odd)::

    g = min((G + (d >> 2R)) >> (5 - 2R), 7)

``R = 0`` steps every 32 DN, so a scene below 32 DN gives almost no signal.
``R = 1`` steps every 8 DN and gives 7 from ``G = 56`` on. The dither puts
the bin edges of a 2 x 2 block 8 DN apart (2 DN with ``R = 1``), so a flat
area at an edge flips a quarter of its pixels. The hardware forms ``h = G``,
or ``min(4G, 255)`` when ``R = 1``, then ``min((h + d) >> 5, 7)``, which
equals the formula for every input. ``S`` is at most 256 x 7 = 1,792.

Storage and arithmetic
----------------------

``acc_mem`` grows to 512 words, which its DP16KD (36 bits wide, 512
words) already holds, and keeps the column sums in words 0 to 159. Each tile has two
words, entry 0 and 1, in the green field at
``256 + 32 * tile column + 16 * entry + tile row`` (at most 414). Entry
``f mod 2`` is the own word of frame ``f``, the other entry its other word.
In line ``4r + 3`` the green adder adds ``g`` to both words of the pixel's
tile in an even frame and subtracts it in an odd one, and the own word
starts from zero at the tile's first pixel. The other word, which held
``-S(f-1)`` or ``+S(f-1)``, then ends at ``V = D`` in an even frame and
``-D`` in an odd one, with ``D = S(f) - S(f-1)``, and the own word keeps
``+S(f)`` or ``-S(f)`` for the next frame. ``V`` is modulo 2,048, and a
value in ``[-T, T)`` comes only from ``|D| <= T`` (``D = -T`` in an even
frame, ``D = +T`` in an odd one), because the next alias needs
``|D| >= 2048 - T``, at least 1,920 for ``T <= 128``.

Counting from the cycle in which ``group_done`` is high, pixel X reads its
column sums in cycle 1, its own word in cycle 2 (writing the column sums)
and its other word in cycle 3 (writing the own word), and writes the other
word in the next cycle 0. Gate words are used only in line ``4r + 3``, and
one word at most every 3 PCLK.

* The column-sum read moves one PCLK later, addressed by ``acc_x``, and
  binned bytes follow one PCLK later, bit for bit as before. Writes take
  address and enable from registers loaded by the read before them.
* ``g`` enters ``even_part`` at the end of cycle 2 and ``acc_phase`` stays 3,
  so the green adder takes it in cycles 3 and 0.
* The own word's zero is the EBR read register's synchronous reset
  (``rdsrst zero ungated`` in Yosys's ECP5 library).
* The add or subtract is written ``a + ({11{sub}} ^ g) + sub``, because a
  choice of ``a - g`` and ``a + g`` maps to a second chain.
* The last column is the group whose cycle 0 meets the fall of HREF, kept
  in a flag, because every judged line is exactly ``4 * W_in`` pixels.
* ``acc_mem`` carries ``no_rw_check``, landed first as a change of its own.

Rule and run decision
---------------------

A tile has changed when ``V`` lies outside ``[-T, T)``, where
``T = 2^(4 + SHIFT)``. The hardware tests that bits 10 to ``4 + SHIFT`` of
``V`` are not all equal, so ``D = +T`` changes in even frames only and
``-T`` in odd ones, as in the model. A frame is moving when a tile changed
or its verdict has no reference. It has one when the frame and the one
before were both whole (joined at their VSYNC fall and not dropped).
Statistics are gathered in every frame, with or without ENABLE.

The reset SHIFT is 1 (``T = 32``), set by the flat tile. With 2.5 DN of raw
noise (*assumed*), ``V`` of a textured tile has a deviation of 2.8 (2.86 in
the NumPy run). In a flat tile at most one dither phase (64 pixels) sits at
an edge, each pixel flipping with probability up to 0.5, so the deviation
is at most the root of 64 x 2 x 0.25, 5.7 (11.3 without the dither), and
``T = 32`` is 5.7 deviations. At ``T = 16`` a frame of 75 such tiles moves
about 30 % of the time, so SHIFT 0 suits textured scenes only. ``R = 1``
gives about 5.7 for both kinds. In the NumPy run a wall at 96 DN moved in 0
of 29 frames at ``T = 32`` and 1 of 29 at ``T = 16`` with the dither, and 6
and 29 without. A night scene (10 to 28 DN, object at 4 DN, no dither)
moved in 0 of 29 frames with ``R = 0`` and 9 of 29 with ``R = 1``.

At every VSYNC fall of a joined stream the capture unit decides::

    run(n) = not ENABLE  or  moving(n-1)  or  n mod 8 = 0

A stream that is not joined joins as it would without the gate and runs
that frame and the next. At most 7 frames in a row are skipped (233 ms at
30 fps). In a skipped frame ``row_open`` stays low, so no ring row is
written and the overflow check (STREAM_ERROR bit 1) is off, because the
engine may still hold rows of the frame before. The other checks, the
pre-roll and the frame counter are unchanged. A run frame after a skipped
one joins again as after a drop, so the epoch steps, rows restart at 0,
``join_frame`` takes its number and the engine clears the idle slot. The
scheduler does not change.

Ports and registers
-------------------

============================ === ==================================================
Port                         Dir Meaning
============================ === ==================================================
capture ``motion_enable``    in  ctrl: ENABLE bit of the sensor, two flops
capture ``motion_shift``     in  ctrl: SHIFT, sampled while ENABLE is seen low
capture ``motion_range``     in  ctrl: RANGE bit of the sensor, sampled likewise
capture ``skip_toggle``      out pclk: toggles at a skipped frame's verdict, no reset
capture ``skip_frame[15:0]`` out pclk: that frame's number, set with the toggle, no reset
capture ``skip_motion``      out pclk: that frame's verdict, likewise
head ``skip_*`` of each slot in  core: toggle through two flops, data registered
============================ === ==================================================

======== ============== ===== ===== ==============================================
Address  Register       Bits  Reset Field and meaning
======== ============== ===== ===== ==============================================
0xE0     MOTION_CONTROL 5:0   0     RW, ENABLE, the gate may skip sensor ``i``
\                       9:8   1     RW, SHIFT, ``T = 2^(4+SHIFT)``
\                       21:16 0     RW, RANGE, sensor ``i`` codes in 8 DN steps
\                       29:24 0     RW, WAKE, MOTION of sensor ``i`` may wake
======== ============== ===== ===== ==============================================

SHIFT and RANGE take a write only while ENABLE is zero before it, so they
are quasi-static wherever ENABLE is set. A write of ENABLE that meets a
VSYNC fall gives that frame the old or new value, the order being free.

Records
-------

A skipped frame that is still joined at its last pixel gives a skip
record. Six PCLK after that pixel the capture unit toggles ``skip_toggle``
and sets the frame number and verdict on the same edge, and holds them
until the next toggle. The head takes them on the toggle it has seen
through two flops, and loads the record into the stream's result slot once
the slot is empty and no network record loads it. It then takes the normal
result path (offer, result crossing, wake rule, log) within the
specification's 0.05 ms. Two zero bits of word 0 of the specification's
Result record are used, in both images:

====== ===== ======================== ==========================================
Word   Bits  Network record           Skip record
====== ===== ======================== ==========================================
0      11    0                        1, SKIPPED
0      12    0                        MOTION, the gate judged the frame moving
0      7:4   class                    0
1 to 3 31:0  score, logits or box     0
====== ===== ======================== ==========================================

Other fields are as in a network record. A SKIPPED record wakes when MOTION
and its stream's WAKE and WAKE_STREAM_MASK bits are set. The class and score
rules are not applied, because its zero score would meet the locate image's
reset threshold. It then sets bit 8, WAKE_STATUS and WAKE_N and freezes like
any waking record. ENABLE is 0 after reset, and with it at 0 nothing is
skipped, bits 11 and 12 stay zero and the device behaves as it did before
the gate, apart from the store bound on ``H_in``. With ENABLE set:

* The onset frame of an event is usually skipped and gets the gate's
  verdict. The network's decision follows with the next frame, 35.0 to
  37.3 ms after the onset frame's last pixel at 30 fps and 69.1 to 70.7 ms
  at 15 fps (the specification's bound to the deadline, a frame later),
  0.7 and 1.3 ms later with PCLK 2 % slow. An event in one frame only
  reaches the host only as MOTION.
* A stream's records come in frame order, one for every whole frame, so a
  skipped frame is no gap and the host needs no gap rule. Open points gives
  three cases in which the built design departs from this.
* BUSY counts run frames only, and STREAM_STATUS drops for about 1 us at
  the join that ends a skip.

Special cases
=============

======================= ===============================================================
Event                   Effect
======================= ===============================================================
Drop                    no record for the frame, and the rejoin frame and the next run
Sensor stop, PCLK reset the gate's flags clear and the engine clears the slot. The toggle
                        and held data keep their value, so no false record follows
clk_core reset          every stream drops and rejoins. The head follows the synchronized
                        toggle in reset, so a skip record in flight is lost
clk_ctrl reset          ENABLE falls and every frame from the next VSYNC fall runs.
                        Skip records meeting the reset count in LOG_DROPPED
clk_hram reset          no effect on the gate
Freeze                  a wake on frame ``n`` holds ``n-2`` to ``n+1``, skip record or not
Frame count wrap        parity alternates (65,535 odd, 0 even), and 0 runs
Mains flicker           100 Hz bands step a third of a cycle a frame at 30 fps, ``V`` is
                        about 13 times the band, and every frame moves from about 2.5 DN
                        (3 DN at 15 fps). 120 Hz with PCLK 2 % fast moves every frame from
                        about 9 DN (6 DN at 15 fps)
======================= ===============================================================

The busy shares below hold only with the sensors' anti-banding exposure (a
multiple of 10 or 8.33 ms) set in the I2C start-up table.

Size and timing
===============

The requirements ask for under a tenth of the binning unit. The units
design note (Resources by unit) gives the capture unit 494 LUT4
equivalents, 418 FF and 2 EBR a sensor. We hold the gate to a tenth of
that figure (49.4 LUT4 equivalents, 41.8 FF, no EBR), as growth over the
unit after ``no_rw_check``, so that change's saving is not credited to
it. LUT4 equivalents are LUT4 plus two per CCU2C.

Estimate
--------

=================================================== ======= ===
Part, a sensor                                      LUT4 eq FF
=================================================== ======= ===
Stage flags, write address and enable, binned row   0       20
Read address select and enable, first-pixel detect  10      0
Code ``g`` into ``even_part``, add or subtract      20      0
Last-column flag, last-pixel detect, threshold      8       1
Changed and whole flags, verdict, run, skip flag    5       4
Ring-write and overflow gating, join at a run       3       0
ENABLE synchronizer, SHIFT and RANGE sampling       1       5
Total                                               47      30
=================================================== ======= ===

The host adds the fields, their write rule and 14 bits of read multiplexer
(9 LUT4, 14 FF), so the gate takes 291 LUT4 equivalents and 194 FF, 48.5
and 32.3 a sensor. That is 98 % and 77 % of the bound, and 108 % and 93 %
of a tenth of the unit after ``no_rw_check`` (45.1 and 34.6). ``g`` maps to
17 LUT4 in the scratch run against 5 for ``G >> 5``, so the gate has no
settable tile count or forced period, which saves about 5 LUT4 and 7 FF a
sensor.

Skip records, counted apart, take 134 LUT4 equivalents and 258 FF: 1 LUT4
and 18 FF a sensor for the toggle and held data, 40 LUT4 and 48 FF a head
(synchronizers, boundary registers, the frame select into two slots, the
two new bits) and 8 LUT4 and 6 FF in the host (WAKE and the wake rule).
Words 1 to 3 and the class of the head's offer register lose their reset,
so a synchronous reset zeroes them. They hold data offered behind a toggle.

Measured
--------

We mapped each unit alone with Yosys 0.69 ``synth_ecp5 -nowidelut``. The
capture unit at each step:

============================================= ==== ===== ======= === ===
``aq_capture``                                LUT4 CCU2C LUT4 eq FF  EBR
============================================= ==== ===== ======= === ===
Before ``no_rw_check`` and the gate, b3b458e  328  82    492     418 2
``no_rw_check`` alone                         287  82    451     346 2
Gate                                          330  79    488     392 2
Gate without the skip record outputs          328  79    486     374 2
============================================= ==== ===== ======= === ===

The unit grows by 37 LUT4 equivalents and 46 FF over ``no_rw_check``
alone. The skip record's toggle and held data take 2 LUT4 and 18 FF of it,
and the gate itself 35 LUT4 equivalents and 28 FF, 71 % and 67 % of the
bound. ``acc_mem`` stays one 512 x 36 EBR, and the unit has 3 CCU2C fewer,
with no second chain. The gate keeps two flags
(``moving``, ``skip``) where the estimate has four, and the accumulator's
read port is always enabled.

The same maps against the estimate, in LUT4 equivalents and FF:

========================== ============= ============= ======= ========
Unit                       Before        Gate          Growth  Estimate
========================== ============= ============= ======= ========
``aq_capture``, a sensor   451 / 346     488 / 392     37 / 46 48 / 48
``aq_head``, classify      1,351 / 1,303 1,401 / 1,353 50 / 50 40 / 48
``aq_head``, locate        930 / 1,108   984 / 1,158   54 / 50 40 / 48
``aq_host``                1,928 / 2,381 1,938 / 2,401 10 / 20 17 / 20
========================== ============= ============= ======= ========

The capture unit's "before" is the unit with ``no_rw_check`` alone, and its
estimate is the gate's 47 and 30 with the skip record's 1 and 18. Each head
is 10 to 14 LUT4 equivalents over its estimate. Its 2 FF of lost-before for
a replaced skip record (Open points) were not in the estimate. The host's
growth holds the fields and the wake rule together. A sixth of all of it
brings the gate to 36.7 LUT4 equivalents and 31.3 FF a sensor, 74 % and
75 % of the bound.

Part of the capture unit's small growth comes from one change of form. The
gate merges the four green adders of the line phases into one, which adds
or subtracts as Storage and arithmetic says. Kept apart, the adders cost 87
LUT4 equivalents more in the same map, 9 more CCU2C (a second chain) among
them. The merge alone, made on the unit with ``no_rw_check``, saves 16 LUT4
equivalents there (283 LUT4 and 76 CCU2C). If that saving is not credited
to the gate, the gate is 51 LUT4 equivalents, 53 with the skip record
outputs, which is over both the estimate of 47 and the bound of 49.4. With
the saving credited the gate is under the bound, so SHIFT stays settable.

``make unit-table`` does not yet report the gate's growth, and its rule
that fails when the capture unit gains six CCU2C or more is not built. In
the whole-image synthesis of commit 545d635 the capture unit takes 496 LUT4
equivalents and 394 FF a sensor (units design note, Resources by unit). Two
of the FF are the core reset's second synchronizer, which is not part of
the gate.

``make ooc UNIT=aq_capture THREADS=1`` (seed 1) gave these Fmax figures in
MHz. The figures before the gate are those of the floorplan note (Pins,
clocks, floorplan, Status).

========= ====== =============== =======
Clock     Target Before the gate Gate
========= ====== =============== =======
PCLK      36.7   95.8            80.74
clk_core  120    243.7           227.38
========= ====== =============== =======

The worst PCLK path, 12.39 ns, runs from the EBR output through the green
adder, the rounding and the code into ``even_part``.

On the device, the release run of d659345 placed the gate with the shell
frozen for it, and every PCLK kept at least 76.32 MHz against its 27.54 MHz
check in all ten runs of both images (Place and route of the classify
image, Release run M).

A verdict is complete 6 PCLK after the last pixel of line 479, 13 lines
(0.83 ms at 30 fps) before it is used. The join after a skip clears the
slot, so the last run frame ``F`` must end by the VSYNC fall of ``F+2``,
538.5 lines after its last pixel (34.2 ms at 30 fps, and 0.758 ms in short
frames, where the scheduler copy gave the test network 0.235 ms at worst).
The join handshake takes about 0.5 us (*estimate*), well inside the 36
lines from the VSYNC fall to row 0. In the capture bench ``stream_up`` was
low for at most 1.54 us at a run after a skip, with the engine stub's two
scrubs of 20 to 60 clk_core cycles in it. Run frames keep the
specification's bound (1.69 and 2.41 ms), and the scheduler copy's worst
was 1.184 and 1.636 ms for every skip pattern. Only a frame that ends while
its partner holds no unfinished frame is bounded by 0.96 and 1.32 ms. From
the model's all-run busy share of 68.41 % (classify) and 69.84 % (locate), a
static pair takes 8.55 % and 8.73 %.

Tests
=====

The gate's tests are built and were run on this source, the benches under
Verilator 5.046. The model has ``model/motion.py`` (tile sums, words,
verdicts, run list, skip records), ``motion.txt`` per case (every ``V``
and every frame's verdict and run) and the scenes ``still``, ``flat:L``,
``onset:N``, ``appear``, ``disappear``, ``edge:D`` (one tile changes by
``D``) and ``band:HZ,FPS,A`` (rolling bands of ``A`` DN). The capture bench drives one
``aq_capture`` with an engine stub and a head model and checks only at the
unit's ports, so ``V`` is judged through verdicts, with single tiles changed
by ``T - 1``, ``T``, ``-T`` and ``-T - 1``. The test plan (Motion gate)
gives what the top-level tests drive and check. They run in CI in both
images, and ``make -C tb top-motion`` runs them alone.

.. list-table::
   :header-rows: 1
   :widths: 27 50 23

   * - Run
     - Tests of the gate
     - Result
   * - ``python3 -m pytest -q tests/test_model_motion.py
       tests/test_model_motion_case.py``
     - the model's codes, sums, alias bound, verdicts, run list and skip
       records
     - 57 passed
   * - ``make -C tb/motion``
     - motion_tiles, motion_threshold, motion_period, motion_rejoin,
       motion_resets, and copies of ``aq_capture`` with the parity sign
       swapped, the own word not zeroed, the last-column flag late, the
       forced run late, the overflow check on in skips, the dither phases
       swapped and the toggle reset by PCLK, each of which must fail
     - 12 passed, 0 failed
   * - ``make -C tb/head``
     - head_skip_record, head_skip_record_classify, head_skip_core_reset,
       head_skip_core_reset_classify and six planted runs, beside the
       bench's other tests
     - 36 passed
   * - ``make -C tb/loader``
     - loader_height_multiple_8_8, loader_height_multiple_8_120,
       loader_height_multiple_8_60, loader_height_multiple_8_60_locate and
       two planted copies, beside the bench's other tests
     - 28 passed
   * - ``make -C tb units``
     - host_motion and three copies of the host registers that must fail
       it (WAKE left out of a skip record's wake, the score rule applied
       to skip records, SHIFT and RANGE written while ENABLE is set),
       beside the band and host tests
     - 7 passed, 0 failed
   * - top-level bench, classify
     - top_motion_off, top_motion_still, top_motion_onset,
       top_motion_moving, top_motion_disturb, top_motion_flicker and
       top_ctrl_reset_first_access with MOTION_CONTROL
     - 10 passed
   * - top-level bench, locate
     - the six motion tests as ``<test>_locate``
     - 7 passed

Each top-level test failed once on a copy of the RTL with one line changed
(test plan, Motion gate). In the top-level tests every skip record reached
clk_ctrl at most 0.5 us after its frame's last pixel, and in the capture
bench every skip toggle came exactly 6 PCLK after the edge that took that
pixel. top_motion_disturb runs on the two-layer test network of 16 x 8.
top_motion_flicker uses bands of 8 DN (streams 0 to 2) and 80 DN (3 to 5),
because in the 32-row test window a 100 Hz band at 30 fps moves every frame
only from about 72 DN. On 640 x 480 frames the model moves every frame from
2.5 DN, as Special cases gives.

``make -C tb top-motion-full`` runs the classify image at full size with
ENABLE on all six streams, twelve frames each of a still scene, an onset,
an object that appears or disappears, and one tile stepped by 100 and by
exactly T (``edge:100``, ``edge:-32``). On the RTL of
d659345 all 72 records, 9,360 layer rows and 15,052,800 pre-roll bytes
matched, 33 frames were skipped exactly as the model's run list has them,
the worst latency to the log was 0.887 ms, and WAKE_N fell for the skip
records of streams 1 and 5. A copy of the case with the onset judged still
fails it (run record: Full-size run of the motion gate).

These are not built:

* The two-second runs of ``make full`` with the gate, in both images (still,
  onset and moving scenes), matching every row and record, one record per
  whole frame and no latency over 4 ms or over the run without the gate.
* The scheduler sweep's skip patterns: every frame, 1 in 8 beside every
  frame, both 1 in 8 and alternating, each at most 1.184 and 1.636 ms
  without overflow, deadlock or clip, and a busy share from the first
  forced frame over whole periods equal to the run fraction times the
  all-run share within 0.1 point.
* The rule of ``make unit-table`` that fails when the capture unit gains six
  CCU2C or more.

Open points
===========

* The gate is under the bound only with the adder merge's saving credited
  to it (Size and timing).
* A skipped frame that is still joined at its last pixel gets its skip
  record six PCLK later. If the stream drops between that pixel and the
  VSYNC fall, a record has already been sent for a frame that the model does
  not call whole. No test makes this happen.
* A skip record that arrives while the stream's previous skip record still
  waits for its slot replaces it and sets lost-before, so the earlier
  frame has no record.
* A skip record can overtake a network record of the frame before that is
  still in the head's 64-cycle pipeline. Frame order then rests on frame
  timing, 33 ms between frames at 30 fps against the 4 ms deadline.
* The top-level flicker test uses large bands, because of its 32-row
  window. The 2.5 DN onset of full frames comes from the model alone.
* Not run: the full 160 x 120 window in the capture bench (its columns and
  rows are run apart, and the whole window runs only at the top level), a second PCLK rate, and a sensor stop, clk_ctrl or
  clk_hram reset in that bench. At the top level there is no RANGE 1, no
  ENABLE that differs between sensors and no ENABLE change at a VSYNC fall
  (the model's tests and the capture bench run these), no clk_core reset
  met a skip record in flight, and the clk_ctrl reset dropped no skip record.
* A MOTION wake can come from a tree or a light that the network would
  reject. The next frame's network record tells the host.
* The dither with RANGE 1 has not been run on a night scene. Motion that
  keeps a tile's sum (inside a tile, a slow pan) waits for a forced frame.
* The store bound refuses images with ``H_in`` not a multiple of 8.
* The locate image has not been run with the gate at full size, and no
  gated full-size run has a sensor stop or a reset.
