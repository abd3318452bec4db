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
the host unit and the weight loader. Its figures are still derived, and none
comes yet from synthesis, simulation or place and route of the built gate.
Each is derived by arithmetic, or comes from scratch runs made outside the
repository for this design and its review (design review, rows M1 to M12):
a copy of the scheduler model with skip patterns, NumPy tile sums through
the binning rule, tile sums of the model's scenes, and Yosys 0.69
``synth_ecp5 -nowidelut`` maps of small test modules and of ``aq_capture``.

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

``acc_mem`` grows to 512 words, which its PDPW16KD (512 x 36) already
holds, and keeps the column sums in words 0 to 159. Each tile has two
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

A stream that is not joined joins as today and runs that frame and the
next. At most 7 frames in a row are skipped (233 ms at 30 fps). In a
skipped frame ``row_open`` stays low, so no ring row is written and the
overflow check (STREAM_ERROR bit 1) is off, because the engine may still
hold rows of the frame before. The other checks, the pre-roll and the frame
counter are unchanged. A run frame after a skipped one joins again as after
a drop, so the epoch steps, rows restart at 0, ``join_frame`` takes its
number and the engine clears the idle slot. The scheduler does not change.

Ports and registers
-------------------

============================ === ==================================================
Port                         Dir Meaning
============================ === ==================================================
capture ``motion_enable``    in  ctrl: ENABLE bit of the sensor, two flops
capture ``motion_shift``     in  ctrl: SHIFT, sampled while ENABLE is seen low
capture ``motion_range``     in  ctrl: RANGE bit of the sensor, sampled likewise
capture ``skip_toggle``      out pclk: toggles at a skipped frame's verdict, no reset
capture ``skip_frame[15:0]`` out pclk: that frame's number, held, no reset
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

A skipped frame that ends joined gives a skip record. Six PCLK after its
last pixel the capture unit holds the frame number and verdict and toggles
``skip_toggle``. The head loads the record into the stream's result slot
once the slot is empty and no network record loads it. It then takes the
normal result path (offer, result crossing, wake rule, log) within the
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
skipped, bits 11 and 12 stay zero and the device behaves as today, apart
from the store bound on ``H_in``. With ENABLE set:

* The onset frame of an event is usually skipped and gets the gate's
  verdict. The network's decision follows with the next frame, 35.0 to
  37.3 ms after the onset frame's last pixel at 30 fps and 69.1 to 70.7 ms
  at 15 fps (the specification's bound to the deadline, a frame later),
  0.7 and 1.3 ms later with PCLK 2 % slow. An event in one frame only
  reaches the host only as MOTION.
* A stream's records come in frame order, one for every whole frame, so a
  skipped frame is no gap and the host needs no gap rule.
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
equivalents, 418 FF and 2 EBR a sensor. The scratch map gives 328 LUT4,
82 CCU2C and 418 FF today, and 287 LUT4, 82 CCU2C and 346 FF with
``no_rw_check``. We hold the gate to a tenth of the first, which the bound
was set against (49.4 LUT4 equivalents, 41.8 FF, no EBR), as growth over the
unit after ``no_rw_check``, so that change's saving is not credited to it.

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
sensor. After synthesis ``make unit-table`` gives the capture unit's growth
plus a sixth of the host's against the flow with ``no_rw_check`` alone. Its
check gains a rule that fails when the capture unit gains six CCU2C or more
(a second chain). Over the bound, SHIFT is fixed at 1 (about 2 LUT4 and
2 FF a sensor), and a miss left after that goes to the known issues.

Skip records, counted apart, take 134 LUT4 equivalents and 258 FF: 1 LUT4
and 18 FF a sensor for the toggle and held data, 40 LUT4 and 48 FF a head
(synchronizers, boundary registers, the frame select into two slots, the
two new bits) and 8 LUT4 and 6 FF in the host (WAKE and the wake rule).
Words 1 to 3 and the class of the head's offer register lose their reset,
so a synchronous reset zeroes them. They hold data offered behind a toggle.

A verdict is complete 6 PCLK after the last pixel of line 479, 13 lines
(0.83 ms at 30 fps) before it is used. The join after a skip clears the
slot, so the last run frame ``F`` must end by the VSYNC fall of ``F+2``,
538.5 lines after its last pixel (34.2 ms at 30 fps, and 0.758 ms in short
frames, where the scheduler copy gave the test network 0.235 ms at worst).
The join handshake takes about 0.5 us (*estimate*), well inside the 36
lines from the VSYNC fall to row 0. Run frames keep the specification's
bound (1.69 and 2.41 ms), and the scheduler copy's worst was 1.184 and
1.636 ms for every skip pattern. Only a frame that ends while its partner
holds no unfinished frame is bounded by 0.96 and 1.32 ms. From the model's
all-run busy share of 68.41 % (classify) and 69.84 % (locate), a static
pair takes 8.55 % and 8.73 %.

Tests
=====

All are planned. The model gains ``model/motion.py`` (tile sums, words,
verdicts, run list, skip records), ``motion.txt`` per case (every ``V`` and
every frame's verdict and run) and the scenes ``still``, ``flat:L``,
``onset:N``, ``appear``, ``disappear``, ``edge:D`` (one tile changes by
``D``) and ``band:HZ,FPS,A`` (rolling bands of ``A`` DN). The capture bench
(``make -C tb/motion``) has an engine stub that acknowledges epochs and
releases or holds rows.

=========================== ======================================== ================================================
Test                        Drives                                   Checks
=========================== ======================================== ================================================
motion_tiles                random, ``flat`` and ``edge`` scenes,    every ``V`` at its tile's last pixel as
                            RANGE 0 and 1, G of 0, 55, 56 and 255,   ``motion.txt`` in both parities, and a change
                            widths 160, 150 and 16                   in the last column alone
motion_threshold            ``edge`` with D of T - 1, T, -T, -T - 1  ``+T`` changes only in even frames, ``-T`` only
                            at each SHIFT                            in odd ones, the rest as the rule
motion_period               a still scene over the frame-count wrap, runs at the join, the next frame and each
                            ENABLE changed mid-frame and at VSYNC    multiple of 8 (0 after 65,535), ENABLE's effect
                                                                     from the next VSYNC fall
motion_rejoin               motion ending a skip, stub holding rows  epoch and ``join_frame`` at the run frame, rows
                                                                     from 0, no ring write or error in skips
motion_resets               a drop, PCLK and clk_core resets in      one skip toggle per skipped whole frame, none
                            skips, each parity and group cycle       from a reset, then two run frames
head_skip_record            skips of both slots, one in the cycle of layout table, each skip offered after the
                            a network record of its slot             slot's waiting record, none lost
host_motion                 writes, skip records under each WAKE     reset values, write rule, a wake only with
                            and stream mask bit, locate threshold 0  MOTION and both bits, never by the zero score
loader_height_multiple_8    images with ``H_in`` of 60, 8 and 120    60 refused with cause 6, the others loaded
top_motion_off              ``top_smoke`` with ENABLE 0              records, rows and latency as ``top_smoke``
top_motion_still            six still scenes, 40 frames              network records at J, J + 1 and each multiple
                                                                     of 8, a skip record for every other frame
top_motion_onset            ``onset:12``, bright, WAKE clear, then   skip record of 12 with MOTION. Clear: 13 wakes,
                            set                                      freeze 11 to 14. Set: 12 wakes, freeze 10 to 13
top_motion_moving           640 x 32 window, ``appear``,             records and rows as the model's run list, both
                            ``disappear`` and ``edge`` scenes        skips and runs seen
top_motion_disturb          sensor stop, then clk_core, PCLK,        two runs after each rejoin, the partner, the
                            clk_hram and clk_ctrl resets in skips    pre-roll and the run list as the model
top_ctrl_reset_first_access MOTION_CONTROL added                     written and read in the first cycle
top_motion_flicker          ``band:100,30,A`` at two amplitudes      run list as the model, one all runs
=========================== ======================================== ================================================

Top-level tests run on the test network in CI, in both images. Capture
tests must fail on copies with the parity sign swapped, the own word not
zeroed, the last-column flag late, the forced run late, the overflow check
on in skips, the dither phases swapped or the toggle reset by PCLK.
``make full`` runs two seconds of six streams in both images (still, onset
and moving scenes), matching every row and record, one record per whole
frame and no latency over 4 ms or over the run without the gate. The scheduler
sweep adds the patterns every frame, 1 in 8 beside every frame, both 1 in 8
and alternating, each at most 1.184 and 1.636 ms without overflow, deadlock
or clip, and a busy share from the first forced frame over whole periods
equal to the run fraction times the all-run share within 0.1 point.

Open points
===========

* The estimate is 98 % of the LUT bound and over a tenth of the unit after
  ``no_rw_check``. Only synthesis of the gate can show that it fits.
* A MOTION wake can come from a tree or a light that the network would
  reject. The next frame's network record tells the host.
* The dither with RANGE 1 has not been run on a night scene. Motion that
  keeps a tile's sum (inside a tile, a slow pan) waits for a forced frame.
* The store bound refuses images with ``H_in`` not a multiple of 8.
* The capture unit changes, so the shell placement must be frozen again and
  both images placed with four seeds each. The locate image's committed
  seed keeps only 8.5 % on clk_core today.
