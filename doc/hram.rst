=============
HyperRAM unit
=============

``aq_hram`` writes the raw frames of the six sensors into the pre-roll map of
the HyperRAM and serves the host's pre-roll reads. Each sensor feeds a
dual-clock write queue on its own PCLK. One drain engine on clk_hram empties
the queues in bursts and fetches host reads into a 4 KB prefetch buffer,
which clk_ctrl reads. A stream table tracks each stream's frames and
freeze state, and a trainer sets up the device and the read capture after
every clk_hram reset.

================== ================= ======================================================
Module             Clock             Contains
================== ================= ======================================================
aq_hram_queue (6)  PCLK, clk_hram    1024x18 FIFO in one EBR, frame markers, epoch
aq_hram_drain      clk_hram          arbiter, skid, burst planning, prefetch reads
aq_hram_streams    clk_hram          frame, size and freeze state of the six streams
aq_hram_sequencer  clk_hram          CS#, command-address, latency, data beats
aq_hram_phy        four PLL B clocks DDR cells, CK forwarding, input delays, RWDS framing
aq_hram_train      clk_hram          RESET# pulse, CR0 write, delay scans, eye tracking
aq_hram_prefetch   clk_hram, ctrl    4 KB buffer in two EBRs, unit cache on clk_ctrl
aq_hram_control    clk_hram, ctrl    freeze requests in, stream status out
================== ================= ======================================================

Write path
==========

Queues
------

A queue word is 18 bits, so one EBR in 1024x18 mode holds 2,048 pixel bytes.
The write side packs two pixels into a word and puts a two-word frame marker
ahead of each frame's first pixel:

============ ============ ==============================================
Bits 17:16   Bits 15:0    Meaning
============ ============ ==============================================
00           two pixels   first pixel in 15:8
11           epoch in 3:0 first marker word
10           frame        second marker word
============ ============ ==============================================

The epoch counts releases of the write side's PCLK reset, and a marker
written in the first cycle after a release already carries the new value.
The drain engine starts a frame only on a marker whose epoch equals the
synchronized epoch, and discards every word up to such a marker. When the
queue is full the write side drops the rest of the frame and counts one
overflow. A frame with an odd pixel count loses its last pixel.

Neither pointer is cleared by a reset of one side. While clk_hram is in
reset, or while a stream is discarded, the read pointer follows the
synchronized write pointer. While its PCLK domain is in reset the write side
copies the synchronized read pointer only when it has fallen behind it,
which only a runt PCLK pulse can cause. The read side treats a write pointer
seen more than 1,024 words ahead as empty.

Drain engine
------------

A queue is eligible when it holds at least 32 words, or holds any word at
the end of a 256-cycle sweep. The engine visits eligible queues round robin.
A visit parses markers, drops words of a stream that is hunting for its
next frame, and then writes the pixels of the current frame in one burst.
A burst ends at a marker, when the queue runs dry, at a 512-byte boundary of
the address, or at the 307,200th byte of the frame. Slot bases are multiples
of 512, so every burst is at most 256 words and stays inside one 512-byte
block.

When the prefetch buffer wants data, a read burst goes ahead of the writes
whenever three write bursts have run since the last read or no queue is
eligible. The host therefore gets at least one burst in four, and the
writes at least three.

Queue boundary
--------------

The queues are placed with their EBRs below row 82 and the drain engine in
the top strip, about 75 rows away. Every net between them is registered at
both ends, so the engine sees each queue a few cycles late. In clk_hram
cycles, counting the cycle in which the engine acts as 0:

================================= ===== =====================================
Path                              Cycle Registers
================================= ===== =====================================
Fetch to word in the skid         4     queue address, EBR, queue output,
                                        boundary register in ``aq_hram``
Pop to read pointer moved         2     engine pop, queue pop
Pop to read pointer seen          4     then the pointer and boundary registers
Pop to level seen                 5     the level register adds one
Discard to read pointer following 1     queue discard register
================================= ===== =====================================

We derive the skid and the eligibility rules from these figures:

* A burst takes one word a cycle, so four fetches are in flight while the
  head word is consumed. The engine therefore caps the skid words plus the
  fetches in flight at 5, and the skid holds 5 words, which is where the
  words land when the sequencer stops taking them.
* A fetch needs the end pointer 1 to 1,024 words ahead of the fetch
  pointer. After a runt PCLK pulse the end pointer can trail the fetch
  pointer, and a plain inequality would then read the whole queue again.
* The engine registers the end pointer of the visited queue once more, so
  the six-way choice of the visit is not on the fetch path. In IDLE the
  register takes the end of the queue that the next visit would start, so
  the first cycle of a visit sees its own queue's end one cycle late. While
  a queue fills, that delays a fetch by a cycle. An end that moves back
  after a runt PCLK pulse already reaches the engine several cycles late
  through the boundary registers, and this adds one cycle to that.
* A queue rests for 4 cycles after the last cycle of its visit, and for 4
  cycles after a discard ends. The first eligibility test that can pass is
  then in cycle 5, when the level seen includes the last pop, and the visit
  that follows reads the read pointer in cycle 7 at the earliest, 3 cycles
  after it includes the last pop. A visit therefore never starts from a
  stale pointer, and no word is repeated.
* When a discard starts, the engine can still pop in that cycle and the
  next, and those pops reach the queue one and two cycles after its own
  discard register. The queue ignores pops for 3 cycles after a discard
  ends, because the discard has already moved its read pointer past their
  words. A visit cannot pop within that time, because of the rest above.
* The level seen is at most 3 cycles old, during which a queue gains at
  most one word at 27.54 MHz. The threshold stays at 32 words. A visit now
  waits 4 cycles instead of 2 for its first word, which adds 2 cycles to
  each burst's overhead.
* The sweep rule is unchanged. A queue that becomes due while it rests
  waits at most the 4 cycles of the rest.

Markers keep their order, because words enter the skid in fetch order and
the parse takes only the head.

Stream table
------------

The per-stream state (frame number, words written, length of the previous
frame, freeze target, status) sits in a six-entry LUT RAM. One stream is
updated every two cycles: the first cycle reads it and does the additions
and comparisons, the second decides and writes it back. The streams take
turns, so a loss or a host request waits at most twelve cycles. The
engine's markers and burst ends go ahead of the turns. Each is held until
the table takes it, and the engine waits two cycles more before it uses
the stream's state again.

The length of the previous frame of the same epoch is the expected length
of the current one. A frame is complete when that many words are written,
or 153,600 words when no length is known yet, so a short frame with no
known length ends only at the next marker.

HyperRAM transactions
=====================

The device runs with fixed latency, initial latency 6 clocks (2 x 6). The
trainer writes CR0 = 0x8F1F before anything else, so a part with another
default still runs this way. Every memory access is a linear burst.

================================ ==================================================
Item                             Value
================================ ==================================================
Command-address                  CA[47] read, CA[46] register space, CA[45] = 1,
                                 CA[34:16] word address 21:3, CA[2:0] word address 2:0
CR0 write                        CA 0x600001000000, then one word with no latency
First data clock                 15, counting the first CA clock as 1
Byte order                       byte 2w on the rising CK edge (word bits 15:8),
                                 byte 2w + 1 on the falling edge
RWDS in writes                   driven low from clock 14, no byte is masked
Training area                    32 words at byte 0x708000
================================ ==================================================

A read keeps CK running until RWDS has framed the requested number of
words, so a device that pauses in mid-burst gets the clocks it needs. The
words clocked out after the last one are ignored. A read of N words ends
short when no word arrives for 48 cycles (a time-out), or when it has sent
N + 64 clocks after the first data clock, N + 79 in all, without framing its
N words (the clock limit). Either way ``done`` comes with ``timed_out``, and
with ``capped`` as well at the clock limit.

PHY
===

================ ======================= ===========================================
Pin              Cells                   Clock
================ ======================= ===========================================
hr_ck, hr_ck_n   ODDRX1F                 clk_hram_90
hr_cs_n          ODDRX1F                 clk_hram
hr_dq[7:0]       BB, ODDRX1F, DELAYF,    clk_hram out, rising edges of the four
                 four fabric flip-flops  PLL B clocks in
hr_rwds          BB, ODDRX1F, DELAYF,    clk_hram out, rising edges of the four
                 four fabric flip-flops  PLL B clocks in
hr_reset_n       fabric flop             clk_hram
================ ======================= ===========================================

DQ and RWDS are launched on clk_hram and CK on clk_hram_90, so each CK edge
sits 2.75 ns into a beat (Capture, launch and tracking). CS# falls in the middle of the cycle before the
first CA beat and rises in the middle of the cycle after the last CK fall.

Read capture
------------

An ECP5 I/O cell has one clock for both its DDR output and its DDR input,
so an IDDRX1F beside the clk_hram ODDRX1F could sample only on the two
clk_hram edges. We therefore use no IDDRX1F. The DELAYF output leaves the
I/O cell on its INDD path, which nextpnr packs when the delay drives no
input register, and four flip-flops in the fabric sample it on the rising
edges of the four PLL B clocks, at 0, 2.75, 5.0 and 7.75 ns of each 10 ns
cycle (Capture, launch and tracking, Read capture). The specification
(Interface timing, HyperRAM) derives why these four edges and the 3.175 ns
delay range reach every position of the cycle, and the window that each
eye position gets. Further clk_hram flops delay the samples, so that the
four samples of one cycle form one row two cycles after the phase 0 edge.

Two older rows are kept, which gives each pin a history of samples 2.75
and 2.25 ns apart in turn, numbered oldest first from 0 (phase 0 of the
oldest row) to 11. RWDS takes sample 4 + k as the first beat of a word and
6 + k as the second, where k (0 to 3) is its trained phase. A word is framed
where RWDS reads 1 then 0. Each DQ pin takes samples 2 + k + j and
4 + k + j, where j (0 to 4) is its own trained offset, so a DQ pin can
sample from two phases before RWDS to two phases after it and the pins need
not share a capture edge. Samples 0 and 1 are never used and have no flop.

``u_hram.u_phy.ck_enable_fall`` is launched on the falling edge of clk_hram
and sampled by ``u_hram.u_phy.u_ck`` and ``u_hram.u_phy.u_ck_n`` on
clk_hram_90, 7.75 ns later. nextpnr times the INDD output of an I/O cell as
if the cell's own clock launched it, although no register does. The DELAYF
outputs into the phase 1, 2 and 3 flops therefore appear as paths from the
rising edge of clk_hram. They are pad inputs whose sample point training
sets, so they carry no bound, and the routed I/O check bounds the spread of
each pin's four paths instead.

For release 1.1, which captured on both edges of clk_hram and clk_hram_90,
``aq_hram`` synthesized alone (``synth_ecp5 -nowidelut``) had 72 more LUT4,
127 more flip-flops and one more LUT RAM than the IDDRX1F capture before
it. Placed out of context at 133 MHz through a wrapper that puts the
thirteen HyperRAM pins on their balls, the routed delays from one DELAYF to
its four flip-flops differed by at most 0.52, 0.45 and 0.66 ns on seeds 1
to 3, and the crossings from clk_hram_90 took at most 1.48 ns of their
7.5 ns. clk_hram reached 131.8, 141.4 and 126.7 MHz against 133 MHz, and on
every seed its worst path ran inside ``aq_hram_streams``. The rising-edge
capture has not been placed yet.

Training
========

After clk_hram leaves reset the trainer holds RESET# low for 2.56 us, waits
40.96 us, writes CR0, and writes the 32-word pattern. Word i of the pattern
is ``{v, ~v}`` with ``v = 41 i + 91`` modulo 256, so every DQ bit toggles
within each word and a word read one beat off fails on every pin. A word
read one word off fails too, because ``v`` changes its lowest bit from one
word to the next.

1. RWDS is scanned over phases 0 to 3 and taps 0 to 127, one read of the
   pattern per step (512 reads). A step passes when all 32 words are framed
   and RWDS never reads 1 where a second beat should be.
2. RWDS is set to the middle of its widest run of passing taps.
3. The DQ pins are scanned together over offsets 0 to 4 and taps 0 to 127
   (640 reads), and each pin records its own runs.
4. Each pin is set to the middle of its widest run.
5. One more read must pass on every pin. Then ``hram_ready`` rises.

A run never continues from one phase or offset into the next, because
their taps do not line up. A lane is set to tap ``b + n / 2``, rounded down,
of a widest run of n taps that starts at tap b. A widest run below 9 taps
restarts the sequence from the RESET# pulse, because 9 is the shortest run
that keeps both probes of the tracking, k = 4 taps on either side of the
setting, inside it. A run of exactly 8 restarts, and one of 9 is set at
``b + 4``. A failing final read restarts the sequence from the pattern
write. With the device model of the unit bench, ``hram_ready`` rose 950 us
after the reset release at tCKD of 4 ns and 956 us at 1 ns (``hram_smoke``
and ``hram_device_tckd_1ns``).

A throwaway copy of the unit bench, not part of the repository, printed
each lane's widest run with the bench's eye board in place (DQ unknown for
2.6 ns of each beat). The narrowest DQ run was 66 taps over board delays of
1.0 to 6.25 ns in steps of 0.25 ns at tCKD of 4 ns, and 64 and 68 taps in
steps of 0.8 ns at 7 and 1 ns. Training finished at every position tried,
in 1,022 to 1,076 us. The whole smoke case, with its read-back, passed at
three positions (board 3.4 ns at tCKD of 1 ns, 3.3 ns at 4 ns and
2.6 ns at 7 ns). These runs do not replace the sweep in steps of 0.1 ns
that the specification asks for.

Read errors
-----------

Once ``hram_ready`` is high, every read that ends short is a read error,
because the reads that passed training framed every word. The trainer then
drops its ready, writes the pattern again and repeats steps 1 to 5. The
RESET# pulse and the 40.96 us wait are skipped, because the device keeps
CR0. We expect a retraining to take about 0.98 ms, the first training less
its RESET# pulse and wait, but have not measured it alone.

Counting the cycle in which ``done`` reports the short read as 0, the
trainer's ready falls in cycle 1, which holds the drain engine in IDLE
before it can plan another transaction, and the unit's ready falls in
cycle 2, which hands the sequencer to the trainer. The sequencer is in its
gap until cycle 4, so no drain request is taken in between. While the unit
retrains:

* The queues are neither drained nor discarded. A queue that fills cuts its
  frame as in any long stall, which counts in the queue's overflow figure
  and restarts the stream's held count.
* The stream table keeps every freeze, arm and target, and takes freeze
  requests as usual, because it follows ``trained_once``, which only a
  clk_hram reset clears.
* ``hram_ready`` falls within three clk_ctrl cycles of cycle 2. The
  prefetch buffer empties on the clk_ctrl side and the host unit closes its
  pre-roll stream, so pre-roll units report IN_RESET, PREROLL_NEXT reads 0,
  and the first pre-roll read after the retraining flushes and refills from
  its own address under a new stream tag.

The trainer counts the read errors since the clk_hram reset in two 8-bit
counters that stop at 255:

================= ======================================================
Counter           Reads that ended
================= ======================================================
capped_reads      at the clock limit
timed_out_reads   after 48 cycles without a word
================= ======================================================

No register carries them yet, so the host sees a read error only as
FREEZE_STATUS bit 24 low during the retraining, and the counters are
visible only in simulation (``u_hram.u_train.capped_reads``). Nothing
reads them in the netlist, so synthesis drops them. The clock limit and
the retraining add 35 LUT4, 7 CCU2C and 11 flip-flops to ``aq_hram``
synthesized alone (``synth_ecp5 -nowidelut``).

With the inputs of the bench's ``self_eye_drift`` case (tCKD 4 ns, board
3.2 ns, the eye moved by 1.5 ns each way after training), reads were cut
off at the clock limit (the longest CS# low was 3,360 ns), the unit trained
again after each move with no RESET# pulse (3,497 reads in all against
1,191 with the 0.5 ns move of ``hram_eye_tckd_4ns_board_3200ps``), and all 12 frames read back. That case was written to fail
there, and it now passes, because the bench counts only RESET# pulses when
it checks that training did not run again.

The units that a read stored before it was cut off never reach the host,
because the prefetch buffer shows a read's units only once it has ended in
full (Prefetch buffer). Ordinary reads see only framing faults. Drift of DQ
within a framed word is seen by the probe reads of the eye tracking
(Capture, launch and tracking).

Capture, launch and tracking
============================

The PHY and training of release 1.1 left -0.004 ns on writes and 14 taps
against 41 on reads once the duty-cycle rows of the specification's budgets
(Interface timing, HyperRAM) were in, and drift of DQ against RWDS went
unseen. The RTL now has the design below in their place. Its figures come
from the tap-by-tap model (``python3 -m model.hram_eye``), and the PHY,
training and tracking have run in the unit bench only, not in a routed run.

Clocks
------

PLL B gives four 100 MHz clocks from a 500 MHz VCO:

============= ======== ====== ====== ========= =========================================
Clock         Output   CPHASE FPHASE Rises at  Drives
============= ======== ====== ====== ========= =========================================
clk_hram      CLKOP    2      0      0         the unit, DQ and RWDS ODDRX1F, phase 0
clk_hram_90   CLKOS    3      3      2.75 ns   CK ODDRX1F, phase 1, phase 3 hold
clk_hram_180  CLKOS2   4      4      5.0 ns    phase 2
clk_hram_270  CLKOS3   5      7      7.75 ns   phase 3
============= ======== ====== ====== ========= =========================================

clk_hram_90 and clk_hram_270 are 99 and 279 degrees late, not 90 and 270.
clk_hram_180 and clk_hram_270 take two more primary clocks (14 of 16). Each
capture pair is 5.0 ns apart whatever the duty cycle of any clock, give or
take the phase error between its two clocks, which the model includes.

Write launch
------------

DQ and RWDS keep their ODDRX1F cells on clk_hram, so beat 1 still starts on
the falling edge of clk_hram, and CK still falls on the falling edge of
clk_hram_90. Both duty errors and the phase error of clk_hram_90 therefore
stay in the write budget. Instead of removing them, CK is placed 0.25 ns
after the middle of the beat, in the middle of the 92 ps window in which
every side of both CK edges can be met. That leaves 46 ps on three sides
(specification, Interface timing, HyperRAM), which is thin. The 800 MHz
VCO of release 1.1 has no phase in that window. The CK enable from the
falling edge of clk_hram has 7.75 ns. CS# falls 7.75 ns before the first CK
rises and rises 7.25 ns after the last CK falls, against 3 ns and 0 ns.

Read capture
------------

Each DQ and RWDS pin keeps its DELAYF and four fabric flip-flops, now all on
rising edges, in ``g_pin[i]`` of ``aq_hram_phy``:

===== ============== ========= ================== =============================
Phase Capture clock  At        Flip-flop          Into clk_hram
===== ============== ========= ================== =============================
0     clk_hram       0         ``capture_0``      direct
1     clk_hram_90    2.75 ns   ``capture_90``     next clk_hram edge, 7.25 ns
2     clk_hram_180   5.0 ns    ``capture_180``    next clk_hram edge, 5.0 ns
3     clk_hram_270   7.75 ns   ``capture_270``    next clk_hram_90 edge
                                                  (``held_270``), 5.0 ns, then
                                                  next clk_hram, 7.25 ns
===== ============== ========= ================== =============================

The phase 3 sample is held on clk_hram_90 first because the next clk_hram
edge comes only 2.25 ns after clk_hram_270. Every crossing then has at
least 5 ns, as before. The capture flip-flops hold data only and have no
reset. The half-cycle paths on clk_hram and clk_hram_90 and the
falling-edge capture flops are gone. The history of samples, the RWDS phase
k and the DQ offsets j are unchanged, and only the sample spacing changes,
to 2.75, 2.25, 2.75 and 2.25 ns. Two phases are still 5.0 ns, so the
offsets of -2 to +2 phases keep their reach. The specification's read
budget then has only the CK high time as a duty term, and its worst widest
run is 29 taps.

The crossing table (``flow/crossings.tsv``) has rows for clk_hram_90 into
clk_hram, clk_hram_180 into clk_hram and clk_hram_270 into clk_hram_90,
each bounded by its time less the phase error and the setup, and DELAYF
rows for the phase 1, 2 and 3 flops from the I/O cell clock. The row into
the falling edge of clk_hram_90 is gone. Each pin block keeps its 2 by 2
tiles, one tile a clock.

Training changes
----------------

The scans are unchanged, with the phase now a choice of clock. A widest run
must have 2k + 1 = 9 taps instead of 41, because the drift after training
is followed by tracking instead of being held in the eye. The trainer keeps
each lane's setting, a 7-bit tap, for the tracker. The probe pattern is the
32-word training pattern at byte 0x708000, which training writes and
nothing else writes.

Eye tracking
------------

The tracker runs in ``aq_hram_train`` while the unit is ready. Its interval
counter runs in READY and asks for a round after 32,768 cycles:

============= ================================================================
State         Action
============= ================================================================
READY         count the interval, then hold the drain engine in IDLE
QUIET         wait for the drain engine and the sequencer to be idle, then 4
              cycles, and take the sequencer port
SHIFT         move the lanes one tap every 2 cycles: k up, 2k down, or back
              by k, k - 1 or k + 1 up
SHIFT_SETTLE  8 cycles, then the next probe, or DECIDE after the last shift
READ          read the pattern, record RWDS and each DQ pin
JUDGE         judge both probes of every lane and move its setting
DECIDE        retrain, run the round again, or give the port back to the
              drain engine and start the interval
============= ================================================================

The rules that judge a lane, the interval, the costs and the drift that is
followed are in the specification (Interface timing, HyperRAM, Eye
tracking). These are the interactions with the rest of the unit:

* Taps move only in SHIFT, while no read is in flight. DELAYF is stepped
  with its input quiet, and its direction is set a cycle before the first
  step, so no read sees a partly moved delay.
* A round due during a transaction waits for it to end, at most 3.36 us for
  a 256-word read cut off at its limit. It then goes ahead of the next write
  burst or prefetch read. A prefetch read that was about to be planned waits
  one round, or four at most, and then runs on the moved settings. The
  round does not count as one of the reads of the one-in-four rule.
* The drain engine is held in IDLE during a round, as during a retraining,
  but ``hram_ready`` stays high and the prefetch buffer keeps its units.
  At the peak line rate of 27.54 MB/s a queue gains 49 bytes in one round
  and 192 bytes in four, against 2,048 bytes and a worst measured queue of
  458 bytes.
* The device runs with fixed latency, so a probe read that meets a refresh
  has the same latency as any other. Its CS# stays low for at most 112
  cycles at the clock limit, far inside tCSM.
* A device pause of up to 12 CK inside a probe read is framed as in any
  read and adds up to 12 cycles to the round. A pause longer than the clock
  limit allows ends the read short. RWDS then has not read high where a
  second beat should be, so the round is dropped and run again with no tap
  moved, and the settings do not wander.
* A read error of an ordinary read still retrains as in Read errors, also
  when the read ends while a round waits in QUIET. A round that finds a lane
  failing on both sides, a setting below k or above 127 - k, or k dropped
  rounds in a row enters the same path. Retraining keeps the RESET# pulse
  and CR0 out, takes about 0.98 ms, and starts the interval again when it
  ends.
* A probe failure that is not a read error is not counted in
  ``capped_reads`` or ``timed_out_reads``.
* A clk_hram reset holds LOADN low on all nine DELAYFs, so every delay
  returns to tap 0 with the settings and the tracking state, and ready stays
  low until training ends.

The tracker adds a state field of 5 bits instead of 4, the nine 7-bit
settings, nine 4-bit step counters, a 15-bit interval counter and the
results of the upward probe.

Against release 1.1, drift of DQ against RWDS is now seen and followed.
One gap remains. Drift common to RWDS and DQ faster than 2 taps an interval
can move a DQ setting out of its run with no error, because a probe that
fails RWDS judges no DQ pin (specification, Interface timing, HyperRAM).

Results
-------

The unit bench now takes its HyperRAM clocks from ``aq_clocks``, so the
PLL model gives the phases above. With a monitor of the tracker's states
bound into a copy of the bench build, not part of the repository, a round
took 175 cycles from QUIET to READY when the drain engine was idle and no
lane moved, and up to about 300 when the round waited for a write burst.
The bench's ``eye_track`` test moved DQ against RWDS at 150 ps/ms, two taps
an interval, by 1.6 ns at tCKD of 4 ns and board 3.2 ns and by -1.0 ns at
tCKD of 1 ns and board 3.7 ns. The settings followed, 99 and 63 frames read
back, and training did not run again. Each run also reported one error
from a setup check of the bench's eye board, which the bench has since
corrected, so these two runs are not passes of the test. The same test at
one tap an interval, 1.0 ns at board 3.2 ns, moved no setting and read 123
frames back. The widest runs there were not printed.

Phase hand-over
---------------

The phase hand-over is planned and not built. Its figures are arithmetic
from the RTL's cycle counts and the specification's figures, or come from
throwaway Python models outside the repository (a prototype of the rules
below, and the smaller models of the review that gave rows T11 to T15 of
the design review). It removes the weakness of row T3. A lane whose
setting nears tap 0 or 127 moves to the neighbouring capture phase instead
of retraining. Every change is in ``aq_hram_train``.

A lane asks for a hand-over when a round moves its setting down to below
3k = 12, which takes it to the next later phase, or up to above
127 - 3k = 115, which takes it to the next earlier one. A lane that moves
away from an end does not ask, because the phase it would search cannot
reach its run (row T13). The band leaves 8 taps, so 8 attempts, before the
error rule retrains. At most one hand-over runs in an interval, right after
the round that asked and in the same hold of the drain engine. RWDS goes
first. Otherwise the hand-over takes every DQ pin that asked in the
direction of the lowest-numbered one, and these share the search reads. A
pin left out asks again at its next move.

One phase later moves the sample point 2.75 or 2.25 ns, 110 or 90 taps at
25 ps. The phase error (0.2 ns), the routed spread (0.7 ns) and a tap
spread of 10 % (*assumed*, we know no ECP5 figure) can move the new run 47
taps from there, more than the worst run of 29 taps, so the trainer
searches. For a later phase it loads tap 0 into the lanes of the hand-over
(LOADN), steps them to tap 127, switches their phase selects, and reads the
pattern at grid taps 127, 119, ..., 47 (11 taps, stride 8). A lane lands at
min(g - k, 115), where g is its first passing grid tap. For an earlier
phase the grid is 0, 8, ..., 80 and the landing max(g + k, 12). The landing
keeps k taps to the closing edge of the run, and k on the other side when
the run extends 2k + 8 = 16 taps from that edge. With taps of 22.5 to
27.5 ps that edge lies at tap 54 or above on a later phase and 73 or below
on an earlier one, inside the grid.

A search read judges only the lanes of the hand-over. RWDS passes when all
32 words are framed, it never reads high where a second beat should be,
and at least one DQ pin passes. An RWDS search read that ends short is a
failing grid tap. A DQ search read that ends short is read once more, and a
second short read undoes the hand-over. The trainer then runs an ordinary
round at the landings. A lane commits when both its probes pass. A lane
that fails either probe, or that no grid tap passed, is undone. Its DELAYF
is loaded to tap 0 and stepped back to its kept setting, its phase select
goes back, and one more round checks the old settings. The drain engine
stays in IDLE throughout, and the prefetch buffer shows only reads that
ended in full, so no word of a half-moved lane reaches the host.

Two rules of every round change with the hand-over:

* A probe read that ends short without RWDS reading high at a second beat
  is read once more at the same taps, and a second short read fails RWDS on
  that side. A probe read that completes with every DQ pin failing also
  fails RWDS, because a word skipped in framing fails every pin. This
  replaces the dropped round (row T6), which near the edge of an RWDS run
  retrains the unit before RWDS can reach its band (row T11).
* In a round where RWDS fails one side, the DQ pins get a probe read of
  their own on that side with RWDS at its setting (73 cycles), so common
  drift is followed to k taps an interval instead of 2 (row T12). We chose
  this over up to 2k moving rounds with a retraining at the cap, because
  the chain stays at k rounds. The worst chain is 1,672 cycles (four rounds
  with a short probe read, its repeat and the extra read), against 2,752
  for eight rounds with a short read and its repeat.

Tracking then follows k = 4 taps an interval (0.305 ns/ms) of any drift,
10 % less with 22.5 ps taps, and a hand-over must succeed within the band,
2 intervals at that rate.

When RWDS moves one phase, every ``dq_offset`` moves by one the other way in
the same update, so each DQ pin keeps its sample. From ``rwds_phase`` 3 a
move later sets it to 0, and RWDS then takes samples 4 and 6, which are
samples 8 and 10 a cycle later, so words are framed a clk_hram cycle later.
A move from phase 0 to 3 frames them a cycle earlier. A word is taken only
in state READ (``receive_take``), and one framed before it is dropped
without ``bad``. The earliest first word, at tCKD 1 ns, is taken 5 cycles
after READ begins, so framing can move about 4 cycles earlier (row T15).
Later framing uses the clock limit's slack, of which the specification
leaves about 58 cycles for pauses, so it can move about 46 cycles, and CS#
stays low for at most N + 80 cycles. The total drift is thus bounded by
about 40 ns earlier and 460 ns later, no longer by the taps, and both lie
far beyond the 6 ns of the tCKD range (*assumed*). An offset that would
leave 0 to 4 refuses the hand-over, a guard that no DQ pin within the
specification's 3.2 ns of the RWDS sample point can reach.

The phase select is a data mux on clk_hram, not a clock mux. The four
capture flip-flops of each pin sample on every edge of their clocks, and
``pick`` selects from ``history`` with ``rwds_phase`` and ``dq_offset``.
After training these change only in the new states HAND_START and
HAND_UNDO, in one register update, while ``own_port`` is high and
``receive_window`` low. DELAYF steps only while no read is in flight, and a
read follows 8 cycles after the last step. No crossing is added, and the
clk_hram reset clears every new register and puts ``rwds_phase`` and
``dq_offset`` to 0.

From the RTL's figures (2 cycles a tap, 8 of settling, 55 for a read, 113
for one cut at the clock limit), an RWDS hand-over takes at most 2,169
cycles (21.7 us): 256 to load and step to tap 127, 1,689 for 11 grid reads
with their settling, lane passes and steps, 33 to move to the landing, and
191 for the check round and the commit at 2 cycles a lane. A DQ hand-over
takes 1,531, because its grid reads pass in 55 cycles. A failed hand-over
ends with a check round of up to 344 cycles and an undo of up to 681, and
a move to an earlier phase saves 254 cycles of stepping. The longest hold
in one interval, a chain of four rounds (1,672) and a failed RWDS
hand-over (3,003), is then 4,675 cycles (46.8 us), and 5,419 (54.2 us) with
the wait for a transaction in flight and a 12 CK pause in each read. This
adds parts that hardly occur together. Against the specification:

* A hold shorter than one line (1,524 PCLK, 55.3 us at 27.54 MHz) spans at
  most one HREF of 640 bytes. With the specification's peak of 655 bytes
  and another wait behind six bursts (460), a queue stays below 1,755 of
  its 2,048 bytes.
* The hold takes 14.3 % of one interval, 20.0 MB/s against 65 MB/s spare.
  ``hram_ready`` stays high, and a host at 25 MB/s takes at most 1,355
  bytes of the 4 KB prefetch buffer.
* Common drift costs one RWDS hand-over each 90 to 110 taps, and one DQ
  hand-over or eight (3,700 or 14,417 cycles), 0.50 or 1.96 % of the link
  at 4 taps an interval and 0.08 or 0.32 % at 0.05 ns/ms.

The ``track`` part of ``model/hram_eye.py`` gains ``equivalent_taps``,
``handover_cycles``, ``handover_cases`` (the training result of every
board delay) and ``track_phases``, which follows RWDS and two DQ pins as a
phase and a tap over the error sets of ``worst_read`` under every rule
above. ``pair_runs`` tells a bad read from a short one, and ``Figures``
gains ``tap_spread`` (0.10, *assumed*). ``tests/test_hram_eye.py`` gains
test_equivalent_taps (110 and 90 taps at 25 ps, windows of -43 to +52 and
-41 to +50 taps over taps of 22.5 to 27.5 ps), test_grid_covers_window,
test_handover_cost, test_handover_follows_drift,
test_without_handover_retrains, test_short_probe_fails_rwds (row T11) and
test_common_drift_followed (2.05 taps an interval). The prototype, on the
rules before rows T11 to T13, saw no retraining and no failed hand-over.

Unless stated, every bench test below keeps the checks of
hram_eye_track_common_up (no retraining, every frame read back) and needs
``u_hram.u_train.failed_handovers`` at 0. That new counter and
``handovers`` count the lanes undone and committed, and are seen only in
simulation. The capture phase of a DQ pin is ``rwds_phase + dq_offset + 2``
modulo 4. Drift moves DQ and RWDS together, from tCKD 4 ns and board
3.2 ns, unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Test
     - Drives
     - Checks
   * - hram_eye_track_handover_up, _down
     - 4 ns of drift at 152.59 ps/ms (2 taps an interval)
     - ``handovers`` at least 9, each lane on a new capture phase
   * - _clkos2_late, _ck_short forms of those and of _common_up, _down
     - ``+pll_b_clkos2_phase_ps=200``, or ``+eye_ck_high_ps=-300`` with
       ``+eye_drive_ps=400``, which the board then needs
     - as the base test
   * - hram_eye_track_handover_dq
     - DQ alone, -2.0 ns at 305.18 ps/ms
     - ``handovers`` 8, RWDS on its phase
   * - hram_eye_track_common_fast_up, _down
     - 4 ns of drift at 160.22 ps/ms (2.1 taps an interval)
     - no "bytes differ"
   * - hram_eye_track_boundary_<p>_later, _earlier
     - RWDS passing for 2.4 ns (``+eye_rwds_valid_ps=2400``) on phase p by
       the tap end that 1.5 ns of drift nears (board from ``handover_cases``)
     - ``rwds_phase`` moves once, every ``dq_offset`` the other way in that
       update, and words are framed a cycle off at the wrap
   * - hram_eye_track_handover_pause
     - 80-clock pauses in RWDS and DQ grid reads and a check-round probe,
       then in a check-round probe and its repeat
     - RWDS a grid tap deeper, the other reads repeated at the same taps,
       then RWDS undone (``failed_handovers`` 1)
   * - hram_eye_track_pause, _pause_apart (changed)
     - as now, and in _pause a probe cut twice, then both probes cut twice
     - each cut read repeated once at the same taps, RWDS moved a tap from
       the twice-cut side, then a retraining without RESET# or CR0
   * - hram_eye_track_edge_low, _high (changed)
     - as now, with the neighbouring RWDS pair cut to 8 taps
     - no request on the inward move, the move back asks and is undone
       (``failed_handovers`` 1), the step outwards retrains
   * - hram_reset_handover
     - clk_hram reset in a grid read, in the select change and in an undo
     - as hram_reset_taps, ``rwds_phase`` and ``dq_offset`` 0
   * - self_handover_off, self_mutant_handover_offsets
     - planted: no hand-over, or RWDS hands over with ``dq_offset`` unmoved
     - "training ran again" on _handover_up, "bytes differ" or a retraining
       on boundary_3_later

The wrap pair (boundary_3_later, boundary_0_earlier), the pause tests and
the reset test fit in CI, and the drift cases go in ``make full``.

We synthesized ``aq_hram_train`` alone (yosys ``read_slang`` and
``synth_ecp5 -nowidelut``), which gave 646 LUT4, 126 CCU2C, 9 LUT RAM and
285 flip-flops. From its registers, not from a synthesis, we estimate that
the hand-over adds 220 to 320 LUT4, 4 CCU2C and 65 flip-flops, about 6
points of top_left, which held 70 % of its 4,248 LUTs in the last region
table. Each new path is a carry chain and two or three LUT levels, and
nothing has been placed. The shell must be frozen again, because
``u_hram.u_train`` is a shell unit and ``regions.py`` stops on a shell cell
missing from ``constraints/shell_placement.tsv``. Pins, regions and capture
blocks stay, and only that file is regenerated (``make shell-netlist``,
``make shell-freeze`` from a classify run with ``FROZEN_SHELL=``, then the
four seeds and the strict run of both images).

Timing budget
=============

Write beats and the device's read timing follow the specification's
Interface timing section. The figures below are the ones that this unit
sets. The device figures are tCSS, tCSH, tRWR, tCSM, tRP and tRPH of a
typical 1.8 V part.

================================= ========== ================ ========
Item                              Unit gives Device needs     Margin
================================= ========== ================ ========
CS# falling to first CK rising    7.75 ns    3 ns *assumed*   4.75 ns
Last CK falling to CS# rising     7.25 ns    0 ns *assumed*   7.25 ns
CS# high between transactions     50 ns      40 ns *assumed*  10 ns
CS# low, 512-byte write           2.71 us    4 us *assumed*   1.29 us
CS# low, 256-word read, cut off   3.36 us    4 us *assumed*   0.64 us
RESET# low                        2.56 us    200 ns *assumed* 2.36 us
RESET# high to first CS#          40.96 us   400 ns *assumed* 40.56 us
================================= ========== ================ ========

A read is never longer than its clock limit, so the read row is the limit
for 256 words. Reads that end normally are shorter (specification,
Interface timing, HyperRAM). The read window and its margin at every eye
position are derived there too.

Prefetch buffer
===============

The buffer is two EBRs in 512x36 mode, 512 entries of four words, two
entries to a 16-byte unit. Its pointers count units and cross in Gray code.
clk_ctrl keeps the next three units in a LUT RAM cache, so a pop leaves the
two units that ``preroll_index`` can ask for in place. ``preroll_level`` is
the number of units in the buffer, except while fewer than two are cached,
when it is the number cached.

``preroll_start`` sends the address to clk_hram with a toggle. clk_hram
answers once no read of its own is pending, with its write pointer held
beside the answer. clk_ctrl moves its read pointer there, and clk_hram
refills from the new address once it sees that pointer. A second start that
arrives before the answer is sent after it, with the newest address. The
level reads zero from the start until the first unit is cached.

A read burst asks for the free units up to the next 512-byte boundary, at
least 8 units or the rest of the block. The offer is registered and waits
three cycles after each read, so that it counts every unit the read stored.

clk_hram keeps two write pointers. The local one moves with every unit
stored and sets the free space and the length of the next read. The shown
pointer is the one that crosses to clk_ctrl and the one that a flush answer
carries. It takes the local pointer only when a read ends in full
(``ended`` without ``timed_out``), so the host never gets a unit of a read
that is still running or that failed. The next local entry is chosen between
the entry and its increment, both from the register, so the sequencer's
store and end signals drive only the last LUT before it. A read that ends short is forgotten.
Its units are dropped, the local pointer and the fetch address go back to
where the read started, and the same units are fetched again once the unit
has retrained. A read cut by a clk_hram reset is dropped in the same way.

The buffer's EBRs are placed below row 82, and the host unit in the other
half of the top strip. Every net between them is registered at both ends:

* clk_hram writes an entry from registers one cycle after its last word.
  The sequencer reports the end of a read one cycle after its last word
  too, so the last entry is written on the edge at the end of the ``ended``
  cycle, which also moves the shown pointer. The shown pointer is
  registered once more before it crosses, so clk_ctrl never sees an entry
  before it is written.
* clk_ctrl loads a unit in four cycles. Both halves are addressed from
  registers, and the block's output is registered in the top strip before
  it enters the cache. At one unit per 34 SCLK cycles the host needs a
  unit every 34 clk_ctrl cycles at the most.
* ``preroll_start``, ``preroll_address``, ``preroll_pop`` and
  ``preroll_index`` are registered on arrival in ``aq_hram``, so
  ``preroll_data`` and ``preroll_level`` show a pop or index two cycles
  after it is given.

Stream tag
----------

Each entry carries a 4-bit stream tag in four of the eight bits that the
two blocks have beyond the data. The rule is as follows:

* clk_ctrl advances its tag on every ``preroll_start`` and in the first
  cycle after its reset ends. A start request carries the new tag, and
  clk_hram writes the tag of the request it is filling for.
* clk_ctrl shows a unit only if both of its entries carry the current tag.
  A unit of an older tag at the head is dropped without a pop, and the
  level reads zero until the head carries the current tag. Units of one
  tag always follow those of older tags in the buffer, so only the head
  needs the test.
* clk_hram sees a clk_ctrl reset through its own synchronizer and stops
  filling, so the emptied buffer is not refilled from the old stream. It
  fills again only after the next start has been answered.
* The answer can reach clk_ctrl a cycle before the write pointer it
  carries. A write pointer seen behind the read pointer therefore counts
  as no unit, and the cache loads only units below the synchronized write
  pointer, so no entry left from an earlier lap of the buffer is shown.

In the flush race of the design review, the units that clk_hram stores for
X + 4096 before it sees the start for Y carry the old tag and are dropped,
and the first unit shown is the first unit of Y.

Freeze
======

The stream table applies the rules of Interface, Pre-roll, with these
choices:

* A frame is complete when its expected length is written, as above. A
  self-armed stream therefore freezes after the last burst of frame n + 1,
  and at the latest at the marker of the frame after it.
* A freeze stops a burst of the stream within three cycles, before the
  status can reach clk_ctrl, so no byte of a stream is written once
  ``frozen`` reads 1.
* FREEZE_FRAME is the last frame begun. Incomplete is set when the frame in
  progress has not reached its expected length. After a release the stream
  is between frames until its next marker, so a freeze in the same cycle
  reads complete.
* A wake on a stream whose PCLK domain is in reset freezes it at once, and
  so does a wake on a stream that was lost after its last marker. The frame
  that the loss cut is marked incomplete unless it had reached its
  expected length.
* The held count is kept as a chain per stream: the whole frames in a row
  just before the current one, 0 to 3. A marker that starts a frame adds
  one when the frame before it reached its expected length and the marker's
  number is one above it, and otherwise sets the chain to 0. A release, a
  clk_hram reset and the marker after a loss all start it again. When the
  stream freezes, ``held_frames`` takes the chain, plus one when the last
  frame begun is whole, and keeps it until the release.

Freeze requests cross to clk_hram in batches behind one toggle. A release
cancels the freezes and arms still pending before it, and each stream keeps
its first arm, so a batch applied as release, freeze, wake gives the result
of the single pulses. The stream table keeps the same rules for the requests
that wait for their stream's turn. A batch leaves only when the one before it
has been answered, so the requests of one stream take effect in clk_ctrl
order, whether they cross together or apart. A wake followed by a release
gives a released stream in both cases, and a release followed by a wake an
armed one.

The status returns behind a second toggle pair, as one snapshot of every
stream's flags, frame, held count and queue figures. The clk_ctrl copy has
no reset. ``hram_ready`` has its own two-flop synchronizer and falls within
three clk_ctrl cycles of a clk_hram reset.

Resets
======

============== ===========================================================
Reset          Effect in the unit
============== ===========================================================
clk_hram       stream table, freezes and the drain clear. Queues are
               discarded until training ends. The prefetch buffer empties
               from the clk_ctrl side. Freeze requests are answered and
               dropped. LOADN holds every DELAYF at tap 0 while the reset
               lasts. RESET# pulses and training runs again.
PCLK of i      the queue's write side stops. The stream counts as lost:
               an armed stream freezes, the table hunts for a marker of the
               new epoch, and the queue is discarded while the reset lasts.
clk_ctrl       pending freeze requests clear. Freezes and the status copies
               stay. The prefetch read side follows the write pointer and
               the stream tag advances when the reset ends. clk_hram stops
               filling until the next start, which the host's next read
               sends.
============== ===========================================================

The request, answer and status toggles and the data held behind them have
no reset, so a transfer in flight completes once whichever side is reset.

Ports
=====

The control, status and read ports on clk_ctrl are those of Interface, HyperRAM
unit ports. The others are:

======================== ===== ===========================================
Port                     Dir   Meaning
======================== ===== ===========================================
clk_hram, rst_hram_n     in
clk_hram_90              in    CK forwarding, capture phase 1, phase 3 hold
clk_hram_180             in    capture phase 2
clk_hram_270             in    capture phase 3
clk_ctrl, rst_ctrl_n     in
pclk[5:0]                in    sensor clocks
pclk_reset[5:0]          in    async, high, as given to the capture units
pre_valid, pre_sof       in    [5:0], on each PCLK
pre_data                 in    [5:0][7:0]
pre_frame                in    [5:0][15:0]
hr_ck, hr_ck_n, hr_cs_n, out   HyperRAM pins
hr_reset_n
hr_rwds, hr_dq[7:0]      inout
======================== ===== ===========================================

Results
=======

Lint is Verilator ``-Wall`` on ``aq_hram`` with the ECP5 primitive
declarations, clean. Synthesis is yosys ``synth_ecp5 -nowidelut`` of the unit
alone. Out-of-context timing is nextpnr-ecp5 on the 85k, CABGA554, speed 8,
at 133 MHz for clk_hram and clk_hram_90, 66.7 MHz for clk_ctrl and 36.7 MHz
for each PCLK. nextpnr packs DDR and delay cells only into pin-constrained
I/O, so the unit was placed through a wrapper that gives the four output
pins their own I/O cells, with the thirteen HyperRAM pins on the balls of the
pin plan.

=================== ======== =======================================
Resource            Used     Plan
=================== ======== =======================================
LUT4                2,865
CCU2C               414
TRELLIS_COMB        4,449    3,600 LUTs
Flip-flops          3,974
LUT RAM (16x4)      75
EBR                 8        8
=================== ======== =======================================

============= ========== ========== ========== ==========
Seed          clk_hram   clk_ctrl   PCLK, min  Crossings
============= ========== ========== ========== ==========
1             136.6 MHz  156.4 MHz  141.2 MHz  2.4 ns
2             141.5 MHz  154.1 MHz  135.3 MHz  2.9 ns
3             135.5 MHz  156.2 MHz  127.5 MHz  2.2 ns
============= ========== ========== ========== ==========

The crossing column is the longest routed delay between clocks, against
bounds of 7.5 ns and 10 ns. The CK enable path took 1.7 to 2.1 ns of its
7.5 ns. nextpnr reported no hold violation.

In simulation (Icarus, with a device model of fixed 2 x 6 latency) two
sensors wrote 64x32 frames while the host read two frames back through the
prefetch port, a wake on frame n froze its stream with frames n - 2 to n + 1
held, and a second stream froze with it. The same bench ran a host freeze in
a frame, release and freeze in one cycle, a PCLK reset of an armed stream, a
clk_ctrl reset with a stream frozen, and a clk_hram reset in mid traffic.
Training passed with tCKD of 1, 4 and 7 ns and with a read that pauses for
three clocks. The unit testbench's eleven cases pass.

The held count, the wake after a loss and the status copy without reset came
later. With them, all 37 checks of the unit bench (``make -C tb/hram``) pass:
the eleven unit cases, the device-model cases and the planted faults. A
throwaway copy of the bench with six more cases, not part of the repository,
gave these results:

======================================================= ============================
Case                                                    Result
======================================================= ============================
Wake on frame 5, the sixth frame written                frozen at 6, held 4
Release in frame 8, wake on 9, the first frame after it frozen at 10, held 2
Host freeze inside the fourth frame after a release     incomplete, held 3
Wake, then frame ``n + 1`` cut short in mid frame       frozen at the marker of
                                                        ``n + 2``, incomplete, held 3,
                                                        no byte of ``n + 2`` written
Wake in the blanking after ``n + 1``                    frozen at once at ``n + 1``,
                                                        held 4
PCLK reset inside ``n + 1``, then a wake on ``n``       frozen at once, incomplete,
                                                        held 3
clk_hram reset, wake on the second frame written        frozen after the third, held 3
Wake then release, next cycle and three cycles apart    released, not armed
Release then wake in the next cycle                     armed
======================================================= ============================

These figures are not in the unit bench yet. The resource and timing tables
above predate the held count, which adds about 80 flip-flops.

In the four-seed place and route of the full design that preceded the
queue boundary registers, the worst clk_hram path of every routed seed
crossed between the queues and the top strip:

====== ========== ===========================================================
Seed   clk_hram   Worst path
====== ========== ===========================================================
1      97.5 MHz   drain logic, ``queue_pop`` (4.6 ns of routing), read pointer
2      102.0 MHz  ``end_pointer`` (4.4 ns of routing), drain eligibility logic
3      none       no legal placement of a status copy flip-flop in top_left
4      98.4 MHz   ``level`` (5.1 ns of routing), stream table high-water compare
====== ========== ===========================================================

Those nets, and every other net between the unit's regions and the host
unit, are now registered at both ends. Counted by instance prefix in the
netlist of ``make synth``, against the netlist of that run, the queues, drain
engine, prefetch buffer, stream table and control crossing together take 78
LUTs and 789 flip-flops more. ``flow/check_boundary.py`` on the new netlist
reports no HyperRAM or host net.

Two place and route runs on seed 1, of an earlier form of these changes and
of this one, stopped in legalisation on a flip-flop of the control
crossing's status copy in top_left, as seed 3 of the run before them had.
The region needed 444 and then 431 of its 584 flip-flop tiles. Many of its
flip-flops have no LUT in front (the boundary registers and the status
copy), and the heap placer legalises those last. The full design therefore
has no placement with these changes yet.

A throwaway stress case of the unit bench, not in the repository, restarted
the pre-roll stream 600 times at random addresses of frozen slots and
compared every unit shown with the device model. The unit passed with
12,261 units checked. A copy in which clk_ctrl moves its read pointer to
the synchronized write pointer at the start, which is the race of the design
review, failed with its tag test removed and passed with it in place.

Not checked: the direction of DELAYF's DIRECTION input, which is taken as 0
for a longer delay (*assumed*), real DELAYF tap sizes, the spread of each
pin's routed delays to its four capture flip-flops in the full floorplan,
and any timing in context of the full floorplan.
