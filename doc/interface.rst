=========
Interface
=========

The host sees the device through three things: a QSPI target that carries
register accesses, result-log reads and pre-roll reads, an active-low wake
line, and its own RESET_N. Every register sits in the control domain
(clk_ctrl, 50 MHz). The QSPI shift logic runs on the host's SCLK and passes
each access to clk_ctrl over a request and acknowledge toggle pair. The
answer comes back with a status byte, so the host can always tell a served
access from one that met a reset or arrived too late.

This note gives what is seen at the pins and registers. The pins themselves
are in the floorplan document, and the fixed formats (result record, wake
rule, weight image) in the specification.

Top-level ports
===============

The sensor ports repeat for ``i`` from 0 to 5. Sensors 0 to 2 are on the left
side and 3 to 5 on the right.

=================== ===== =========== ==================================================
Port                Dir   Standard    Meaning
=================== ===== =========== ==================================================
clk_ref             in    LVCMOS33    25 MHz board reference
reset_n             in    LVCMOS33    host reset, active low, resets every domain
qspi_sclk           in    LVCMOS33    host clock, up to 50 MHz, runs only while CS# is low
qspi_cs_n           in    LVCMOS33    chip select, active low
qspi_io[3:0]        inout LVCMOS33    quad data, IO0 also carries the command
wake_n              out   LVCMOS33    wake line, active low, push-pull
sen<i>_d[7:0]       in    LVCMOS18    pixel data
sen<i>_pclk         in    LVCMOS18    pixel clock, on a PCLKT pin
sen<i>_href         in    LVCMOS18    line valid
sen<i>_vsync        in    LVCMOS18    frame sync
sen<i>_scl          inout LVCMOS18    I2C clock, open drain
sen<i>_sda          inout LVCMOS18    I2C data, open drain
sen<i>_reset_b      out   LVCMOS18    sensor reset, active low
sen<i>_pwdn         out   LVCMOS18    sensor power-down, active high
hr_ck, hr_ck_n      out   LVCMOS18    HyperRAM clock pair, driven as complements
hr_cs_n             out   LVCMOS18    HyperRAM chip select
hr_reset_n          out   LVCMOS18    HyperRAM reset
hr_rwds             inout LVCMOS18    read-write data strobe
hr_dq[7:0]          inout LVCMOS18    HyperRAM data
flash_cs_n          out   LVCMOS33    configuration flash select
flash_mosi          out   LVCMOS33    flash data out
flash_miso          in    LVCMOS33    flash data in
flash_wp_n          out   LVCMOS33    held high
flash_hold_n        out   LVCMOS33    held high
=================== ===== =========== ==================================================

The flash clock leaves through USRMCLK and has no port of its own.

We drive WAKE_N push-pull at 3.3 V because it goes to one host input and
needs no pull-up resistor to meet its edge rate. The pin has the weak pull-up
enabled, so it reads high while the device is unconfigured.

QSPI target
===========

The link is SPI mode 0. The host launches on the falling edge of SCLK and the
target samples on the rising edge. Every transaction has this shape:

* an 8-bit command on IO0 alone, most significant bit first (8 cycles)
* a 24-bit address on IO[3:0], most significant nibble first (6 cycles)
* for a register write, 4 data bytes from the host (8 cycles)
* 12 dummy cycles, during which the host releases IO[3:0]
* a status byte from the target
* for a read, data from the target for as long as the host clocks

Multi-byte values travel least significant byte first, and every byte travels
high nibble first on IO[3:0] (bit 7 on IO3). A record therefore crosses as the
16 bytes of its four little-endian words, word 0 first.

The target launches each of its nibbles on the rising edge on which the host
samples the previous one. This leaves the whole SCLK period for the output
path. The target drives IO[3:0] from the rising edge that launches the first
status nibble until CS# rises, and never at any other time.

Commands
--------

========= ================ ============================================================
Code      Command          Data after the status byte
========= ================ ============================================================
0xEB      register read    4 bytes, the register at the address
0x38      register write   none (the status byte is optional to read)
0xE5      result-log read  units of 17 bytes, each a status byte and one record
0xE7      pre-roll read    units of 17 bytes, each a status byte and 16 pre-roll bytes
========= ================ ============================================================

Any other code is ignored. The target then makes no request and leaves IO[3:0]
undriven until CS# rises.

A register access covers one 32-bit register. Register addresses are byte
addresses, and the two low address bits are ignored. After the 4 data bytes
of a register read the target sends zero bytes. A register write takes effect
once its fourth data byte has been clocked in. If CS# rises before that, the
write is discarded. If CS# rises after it, the write still takes place.

Counting SCLK rising edges from 1 after CS# falls, the host's last nibble is
sampled on edge ``L``, where ``L`` is 14 for reads and 22 for writes. The
target launches the first status nibble on edge ``L + 12`` and the host
samples it on edge ``L + 13``. Data follow without a gap.

Status byte
-----------

===== ========== ============================================================
Bit   Name       Meaning
===== ========== ============================================================
7:4   MARK       always 0b1010, so a floating bus is never read as a status
3     VALID      the data that follow are valid (a register value, a record
                 or 16 pre-roll bytes)
2     LATE       no answer from clk_ctrl by the time the status was launched
1     IN_RESET   the logic behind the access was in reset, nothing was done
0     SERVED     the access was carried out
===== ========== ============================================================

Exactly one of SERVED, IN_RESET and LATE is set. VALID is set only with
SERVED. A served register access reads 0xA9. A burst unit reads 0xA9 when it
carries data and 0xA1 when the log is empty or the pre-roll is not yet
fetched. IN_RESET reads 0xA2 and LATE 0xA4. Data that follow a status without
VALID are zero bytes.

A LATE access may or may not be carried out. Its request stays in the
crossing and reaches clk_ctrl when that clock starts, normally inside the
reset that follows PLL lock, where it is dropped. A request that finds
clk_ctrl out of reset is carried out once, without telling the host, and a
request that could not leave because the previous one was still unanswered
is discarded when CS# rises. LATE is seen only while clk_ctrl is stopped
(before the PLLs have locked), so after LATE the host reads the register
back and repeats a write that did not take effect.

Dummy cycles
------------

The dummy count covers the round trip of a request through clk_ctrl. With
SCLK and clk_ctrl both at 50 MHz (``T`` = 20 ns) the worst case is:

* The target takes IO[3:0] into a register beside the pads on every rising
  edge, and its shift logic reads that register one edge later. A read's
  request therefore leaves on edge ``L + 1``. A write's leaves on edge ``L``,
  because its last nibble goes from the pads straight into the register
  that holds it for clk_ctrl, so a write still takes place when CS# rises
  right after that edge. The worst case is a read.
* The request toggle is launched on edge ``L + 1``. It reaches the first flop of
  the clk_ctrl synchronizer, and a metastable first capture can cost one
  more cycle, so the second synchronizer flop holds it within 3T.
* The access takes at most 2 clk_ctrl cycles, and the acknowledge toggle
  flips with the data held behind it, 5T after edge ``L + 1``.
* We allow ``d`` = 40 ns for clock-to-out and routing of the two crossing
  nets together, which is the routed bound that the flow checks (one
  period of the faster clock on each net).
* The acknowledge is then at the SCLK synchronizer by 140 ns, which is 7T.
  It is captured for certain on edge ``L + 9``, passes the second flop on
  edge ``L + 10`` and is used on edge ``L + 11``.

The status could therefore be launched on edge ``L + 11``. We use 12 dummy
cycles and launch on ``L + 12``, which leaves one cycle of margin. A slower
SCLK only adds margin.

Bursts
------

The log and pre-roll reads return units of 17 bytes (34 cycles), each a status
byte and 16 data bytes. The first unit's status is sampled on edge 27 and
unit ``k`` starts on edge ``27 + 34k``. A unit's request is sent while the
previous unit is shifted out, so a burst runs at the full rate of
16/17 x 25 MB/s = 23.5 MB/s at 50 MHz. clk_ctrl answers the first unit in 2
cycles, as for a register access, and every later unit in 5, because its
data come from the result log's block RAM or from the HyperRAM unit. With
the synchronizers that is about 13 of the 34 cycles that a unit lasts.

A unit is consumed only when the host has sampled its last nibble, which is
the rising edge that launches the next unit. A result record is then removed
from the log, and the pre-roll stream moves on by 16 bytes. If CS# rises
earlier, the unit stays and comes first in the next burst. A unit without
VALID consumes nothing.

One case breaks this rule. If clk_ctrl has not answered the previous request
when a unit completes, its removal has to wait, and a CS# rise before the
answer loses it. The unit is then delivered again by the next burst. This
happens only after a LATE status.

CS# and resets
--------------

CS# high holds the SCLK logic in asynchronous reset, and CS# falling releases
it. Every transaction therefore starts from the same state, and the first
transaction after any reset loses no edge. The request toggle, the request
data held behind it and the acknowledge synchronizer are kept out of this
reset, so a request sent just before CS# rises is still carried out exactly
once.

======================================== ========= =========================================
Parameter                                 Value     Note
======================================== ========= =========================================
SCLK frequency                            50 MHz    maximum, duty cycle 45 to 55 %
CS# high time                             20 ns     minimum
CS# falling to first SCLK rising edge     10 ns     minimum, recovery of the SCLK logic
last SCLK rising edge to CS# rising       5 ns      minimum
host input setup                          3 ns      *assumed*, maximum
host input hold                           1 ns      *assumed*, maximum
target output valid after SCLK rising     17 ns     maximum (period minus host setup)
target output hold after SCLK rising      1 ns      minimum
RESET_N low time                          100 ns    minimum
RESET_N rising to CS# falling             500 ns    minimum for a served access
======================================== ========= =========================================

RESET_N asserts every domain reset at once, without a filter, so a pulse
shorter than 100 ns may reset some domains and not others. Once RESET_N has
passed a two-flop synchronizer, the clock unit holds clk_ctrl in reset for 18
more clk_ctrl cycles and releases it through two flops. clk_ctrl therefore
leaves reset within 22 clk_ctrl cycles (440 ns) of RESET_N rising, once the
PLLs are locked. The first request leaves no earlier than edge 15, which is
at least 290 ns after CS# falls, so a transaction that starts
500 ns after RESET_N rises is served with a margin of over 300 ns.

A request that reaches clk_ctrl after RESET_N falls and before that reset
ends is answered IN_RESET. This includes a request that was already in the
crossing when RESET_N fell, because it arrives within 4 clk_ctrl cycles (see
Dummy cycles) and the reset lasts at least 20. After configuration the PLLs
lock and the weight image loads before the engines run, but registers are
served as soon as clk_ctrl leaves reset.

A write to RESET_CONTROL.CTRL resets clk_ctrl for at least 18 clk_ctrl
cycles after the write is served. Accesses in that time are answered
IN_RESET. A transaction that starts 1 us after CS# rose on that write is
served.

Registers
=========

Registers are 32 bits. Unlisted bits read zero and ignore writes. Unlisted
addresses read zero and ignore writes, and an access to them is SERVED.

Access types:

* RO is read only, and writes are ignored.
* RW is read and write.
* W1C bits are cleared by writing 1. Writing 0 has no effect.
* RC registers return their value to a served read and are cleared by it.
* W registers act once on each write and read zero.

======== ================= ===== =============== ==============================================
Address  Register          Bits  Reset           Field and meaning
======== ================= ===== =============== ==============================================
0x00     ID                31:0  0x41514E50      RO, "AQNP"
0x04     VERSION           15:0  0x0100          RO, RTL version 1.0
\                          16    HEAD_KIND       RO, image kind built (0 classify, 1 locate)
0x08     LOADER_STATUS     7:0   0               RO, loader status byte (below)
\                          8     0               RO, weight image valid
\                          9     0               RO, head kind read from the image
\                          23:16 0               RO, layer 0 W_in from the image
\                          31:24 0               RO, layer 0 H_in from the image
0x0C     LOADER_CONTROL    0     0               W, 1 loads the weight image again
0x10     RESET_CONTROL     0     0               RW, hold clk_core in reset
\                          1     0               RW, hold clk_hram in reset
\                          2     0               W, 1 resets clk_ctrl, this register included
\                          13:8  0               RW, hold sensor ``i`` PCLK domain in reset
0x14     SENSOR_CONTROL    5:0   0               RW, PWDN pin level of sensor ``i``
\                          13:8  0x3F            RW, RESET_B pin level of sensor ``i``
0x18     CLOCK_STATUS      0     0               RO, both PLLs locked
\                          13:8  0x3F            RO, PCLK of sensor ``i`` absent now
\                          21:16 0               W1C, PCLK of sensor ``i`` lost since cleared
0x1C     STREAM_STATUS     5:0   0               RO, stream ``i`` joined and running
0x20     STREAM_ERROR      23:0  0               RO, 4 error bits of sensor ``i`` at ``4i``
0x24     SCRATCH           31:0  0               RW, no effect
0x28     I2C_STATUS        5:0   0               RO, BUSY, I2C master of sensor ``i`` busy
\                          13:8  0               RO, DONE, start-up table of sensor ``i`` written
\                          21:16 0               RO, FAILED, an entry of sensor ``i`` failed
0x2C     I2C_ENTRY         29:0  0               RO, table entry of sensor ``i`` in ``5i+4:5i``
0x30     LOG_COUNT         9:0   0               RO, records in the log (0 to 512)
0x34     LOG_OVERFLOW      15:0  0               RC, records refused by a full log, saturating
0x38     LOG_DROPPED       7:0   0               RO, records lost to a clk_ctrl reset, mod 256
0x3C     LOG_POP           \     \               W, any write removes the oldest record
0x40     LOG_HEAD0         31:0  0               RO, word 0 of the oldest record, 0 if empty
0x44     LOG_HEAD1         31:0  0               RO, word 1
0x48     LOG_HEAD2         31:0  0               RO, word 2
0x4C     LOG_HEAD3         31:0  0               RO, word 3
0x50     WAKE_CLASS_MASK   3:0   0b1110          RW, classes that may wake
0x54     WAKE_THRESHOLD    31:0  0               RW, signed score threshold
0x58     WAKE_STREAM_MASK  5:0   0x3F            RW, streams that may wake
0x5C     WAKE_STATUS       5:0   0               W1C, a record of stream ``i`` woke
0x60     WAKE_LAST         31:0  0               RO, word 0 of the latest waking record
0x64     WAKE_COUNT        15:0  0               RC, waking records, saturating
0x70     FREEZE_ON_WAKE    5:0   0x3F            RW, a wake on stream ``i`` freezes stream ``i``
0x74     FREEZE_WITH_WAKE  5:0   0               RW, streams frozen by a wake on any stream
0x78     FREEZE_CONTROL    5:0   0               W, 1 freezes stream ``i`` at once
\                          13:8  0               W, 1 releases stream ``i``
0x7C     FREEZE_STATUS     5:0   0               RO, stream ``i`` frozen
\                          13:8  0               RO, stream ``i`` armed, waiting for its last frame
\                          21:16 0               RO, stream ``i`` frozen with an incomplete frame
\                          24    0               RO, HyperRAM ready (out of reset, trained)
0x80     FREEZE_FRAME0     15:0  0               RO, last frame held for stream 0
\                          18:16 0               RO, HELD, whole frames held (0 to 4)
0x84     FREEZE_FRAME1     18:0  0               RO, stream 1
0x88     FREEZE_FRAME2     18:0  0               RO, stream 2
0x8C     FREEZE_FRAME3     18:0  0               RO, stream 3
0x90     FREEZE_FRAME4     18:0  0               RO, stream 4
0x94     FREEZE_FRAME5     18:0  0               RO, stream 5
0x98     PREROLL_NEXT      22:0  0               RO, address of the next pre-roll unit
\                          31    0               RO, a pre-roll stream is open
0x9C     PREROLL_LEVEL     8:0   0               RO, 16-byte units fetched and not consumed
0xA0     BUSY0             31:0  0               RO, lane-busy cycles of engine 0
0xA4     BUSY1             31:0  0               RO, engine 1
0xA8     BUSY2             31:0  0               RO, engine 2
0xB0     QUEUE0            11:0  0               RO, high-water mark of queue 0 in bytes
\                          31:16 0               RO, frames cut short by a full queue 0,
                                                 saturating
0xB4     QUEUE1            31:0  0               RO, queue 1
0xB8     QUEUE2            31:0  0               RO, queue 2
0xBC     QUEUE3            31:0  0               RO, queue 3
0xC0     QUEUE4            31:0  0               RO, queue 4
0xC4     QUEUE5            31:0  0               RO, queue 5
0xC8     FRAME_COUNT0      15:0  0               RO, frames begun by sensor 0, mod 2^16
0xCC     FRAME_COUNT1      15:0  0               RO, sensor 1
0xD0     FRAME_COUNT2      15:0  0               RO, sensor 2
0xD4     FRAME_COUNT3      15:0  0               RO, sensor 3
0xD8     FRAME_COUNT4      15:0  0               RO, sensor 4
0xDC     FRAME_COUNT5      15:0  0               RO, sensor 5
0xE0     MOTION_CONTROL    5:0   0               RW, ENABLE, the motion gate may skip frames of
                                                 sensor ``i``
\                          9:8   1               RW, SHIFT, tile threshold ``T = 2^(4+SHIFT)``
\                          21:16 0               RW, RANGE, sensor ``i`` codes green in 8 DN steps
\                          29:24 0               RW, WAKE, a MOTION skip record of stream ``i``
                                                 may wake
======== ================= ===== =============== ==============================================

The loader status byte has bit 0 busy, bit 1 done, bit 2 refused, and the
refusal cause in bits 7:4.

===== ============== ==========================================================
Cause Name           The image
===== ============== ==========================================================
1     magic          does not start with "AQNW"
2     version        has a format version other than 1
3     head kind      was built for the other image kind (VERSION bit 16)
4     length         has a head parameter size or length field that does not
                     match its sections
5     CRC            fails its CRC-32
6     store bound    breaks a store bound of the specification not listed
                     below
7     flash timeout  was not read and written within 84 ms of the load's start,
                     not counting time in which clk_core was in reset
8     ring overlap   has two layers whose rings share a byte
9     tail work      has more than 3,000,000 MAC of tail work
10    cell pitch     (locate only) has no even cell pitch that is the same in
                     x and y
11    value range    has a weight byte of 0x80, a parameter entry with ``n``
                     above 42, or a classify head bias outside -2^30 to 2^30
===== ============== ==========================================================

The checks run as the image is read, so a layer table entry that breaks
several bounds reports the lowest of causes 6, 8, 9 and 10 among them. A
header that breaks several checks reports the first of causes 1, 2, 3, 6
and 4, in that order. Cause 11 is reported only when the whole image has
been read and the CRC and every other check have passed, so a corrupted
image gives cause 5 even where a byte is out of range. A refused image
leaves bit 8 of LOADER_STATUS low, every stream out of STREAM_STATUS, the
BUSY counters unchanged and the result log without records, until a write
to LOADER_CONTROL loads an image that passes.

The absent bits of CLOCK_STATUS are the clock monitors' lost state. After
configuration they read 1, with every PCLK running, until two 20 us windows
have counted that clock, about 40 us after clk_ctrl first leaves reset.

The error bits of a sensor are the capture unit's sticky flags. They clear
only with that sensor's PCLK-domain reset.

=== ================ ============================================================
Bit Name             Set when
=== ================ ============================================================
0   frame size       a line has more or fewer than ``4 * W_in`` pixels, or a
                     line starts after ``4 * H_in`` lines
1   overflow         a row must start while four rows are written and not freed
2   acknowledge loss row 0 completes before the engine acknowledges the stream,
                     the acknowledge changes while the stream is up, or
                     clk_core is reset while the stream is up
3   runt             VSYNC rises while HREF is high, or no later than the end
                     of line ``4 * H_in``
=== ================ ============================================================

A line that ends short sets bit 0, also when it ends in the PCLK cycle in
which VSYNC rises. A stream that has dropped sets no bit until it joins
again.

BUSY counters come from clk_core in Gray code, so a read always returns a
value that the counter held within the last 4 clk_ctrl cycles.

The I2C fields are the status outputs of the six masters, as given in Sensor
I2C master, Status, and FAILED is its ``nack_error``. They are in clk_ctrl
already. DONE, FAILED and I2C_ENTRY describe the sensor, so no reset of the
device changes them. DONE and FAILED clear while the sensor's RESET_B is low.

The queue fields come from the HyperRAM unit. The high-water mark is the
largest level that the queue has reached since the last clk_hram reset, in
bytes at two per queue word, frame markers included. The overflow count is
the number of frames whose tail, or whole body, a full queue refused. Both
clear only with a clk_hram reset.

FRAME_COUNT is the capture unit's count of frames begun since its PCLK-domain
reset, one above the number of the frame in progress. It crosses from PCLK
as a plain binary word through two flops, and clk_ctrl takes a new value only
when two successive samples agree. Because it steps once a frame, a read
returns a value that the counter held within the last 5 clk_ctrl cycles, and
never a mixture of two values or of a value and the reset.

FREEZE_STATUS, FREEZE_FRAME and QUEUE are copied from clk_hram as one
snapshot behind a toggle handshake, so the fields of one snapshot agree with
each other. A copy is at most 12 clk_ctrl cycles old, and it is kept through
a clk_ctrl reset because the state it shows lives in clk_hram.

MOTION_CONTROL sets the motion gate of the capture units (Motion gate design
note). ENABLE and WAKE take every write. SHIFT and RANGE take a write only
when ENABLE reads zero before it, and otherwise keep their value while
ENABLE and WAKE change, so they never change under an enabled gate. A
sensor's capture unit takes ENABLE at each VSYNC fall, which decides whether
that frame may be skipped. With ENABLE at zero every frame runs and no skip
record is made.

Result log
==========

Records arrive from the three heads through the result crossing, one at a
time, in the format of the specification's Result record section. In
clk_ctrl each record gets its wake bit (below) and is then appended to the
log, a FIFO of 512 records in block RAM.

A frame that the motion gate skipped gives a skip record in place of the
network's record. It has SKIPPED (bit 11 of word 0) set and carries the
gate's verdict in MOTION (bit 12), with class 0 and words 1 to 3 zero. Bits
11 and 12 are zero in every network record. A stream's records arrive in
frame order, one for every whole frame, whether it ran or was skipped. A
frame error found after the frame's last binned row may or may not suppress
that frame's record.

The host empties the log with the result-log read command, whose address is
ignored. Each unit of the burst carries the oldest record, which is removed
once the host has clocked its last nibble. An empty log gives units with
status 0xA1 and zero data, and the host may keep clocking to wait for new
records. LOG_HEAD0 to LOG_HEAD3 and LOG_POP give the same records through
register accesses, for hosts that cannot burst. The first unit of a burst
and LOG_HEAD0 to LOG_HEAD3 see a record that entered an empty log, or that
became the oldest by a removal, from the fourth clk_ctrl cycle after that.

A record that arrives while the log holds 512 records is refused and counted
in LOG_OVERFLOW. Its wake bit still counts, so a full log never hides a wake.
Records that reach the result crossing while clk_ctrl is in reset are
refused there and counted in LOG_DROPPED. That counter is kept through
clk_ctrl resets and cleared only by reconfiguration.

The lost-before bit of a record is set when an earlier record of the same
stream was lost on the way, in any of three places:

* a head finished a record while its previous one was still waiting
* the result crossing refused a record because clk_ctrl was in reset
* the log was full

Frames that never became a record (a dropped stream, a reset engine) do not
set the bit. The host finds them as gaps in the frame numbers.

Wake line
=========

The wake rule of the specification is applied to each record as it enters
clk_ctrl, with the values that WAKE_CLASS_MASK, WAKE_THRESHOLD,
WAKE_STREAM_MASK and the WAKE field of MOTION_CONTROL hold in that cycle. A
skip record is judged by MOTION, WAKE and WAKE_STREAM_MASK alone, never by
its class or its zero score. A waking record sets bit 8 of its word 0, sets
the WAKE_STATUS bit of its stream, is copied into WAKE_LAST, adds one to
WAKE_COUNT and acts on the freeze (below), whether it is a skip record or
not.

WAKE_N is low while any WAKE_STATUS bit is set. It falls within 2 clk_ctrl
cycles of the record's arrival in clk_ctrl, and rises within 2 cycles of the
write that clears the last bit. Clearing a WAKE_STREAM_MASK bit leaves a
pending WAKE_STATUS bit of that stream set.

Pre-roll
========

The HyperRAM keeps the last four raw frames of every sensor. Frame ``f`` of
sensor ``s`` sits in slot ``f mod 4`` of that sensor, where ``f`` is the
capture unit's frame number. The byte of sensor row ``r`` and column ``c`` is
at::

    address = (4 * s + (f mod 4)) * 307200 + 640 * r + c

The map takes 7,372,800 of the 8,388,608 bytes. A short window (for example
64x32) starts at the base of its slot in the same way, with its own row
length in place of 640. Every frame is written, including frames that the
engines dropped. The bytes of a frame with a frame error are unspecified,
but stay in its own slot.

Freeze
------

A stream that is frozen is no longer written, so its four slots stay as they
are until the host releases it. A wake on frame ``n`` of stream ``s`` arms
stream ``s`` when FREEZE_ON_WAKE bit ``s`` is set. The stream then freezes
once the last pixel of frame ``n + 1`` is written, and its slots hold frames
``n - 2`` to ``n + 1``. The same wake arms every stream ``t`` whose
FREEZE_WITH_WAKE bit is set. Such a stream freezes after the frame that
follows the one it was writing when the wake arrived (or the last one it
began, in vertical blanking).

FREEZE_FRAME gives the last frame begun before the freeze, and the
INCOMPLETE bit of FREEZE_STATUS is set when that frame was not written whole.
The HELD field of FREEZE_FRAME gives the number of whole frames that the
slots hold, 0 to 4. They are FREEZE_FRAME and the frames just below it, or
only the frames below it when INCOMPLETE is set, and the host reads only
those. A frame is counted when it was written whole since writing last
started and its number is one above the previous counted frame. The count
therefore starts again from 0 after:

* a release
* a clk_hram reset
* a loss or PCLK-domain reset of the stream, from the stream's first frame
  after it, because its frame numbers restart
* a frame that was cut short, or a frame that a full queue refused entirely.

HELD is 4 whenever the stream has written at least four whole frames in a
row by its freeze point, and it reads 0 while the stream is not frozen. For
example, a stream released during frame 140 resumes with frame 141. A wake
on 141 freezes it after 142 with HELD at 2, while slots 3 and 0 still hold
frames from before the release.

A frame is written whole when it has as many pixels as the frame before it in
the same queue. The first frame after a clk_hram reset has nothing to be
compared with, and it counts as whole once the next frame begins.

Special cases:

* An armed stream whose target frame is cut short, for example by an early
  VSYNC, never writes that frame's last pixel. It freezes instead at the
  start of the next frame, before that frame's first pixel is written, with
  the target frame marked incomplete.
* A wake whose frame ``n + 1`` has already been written whole freezes the
  stream at once, with FREEZE_FRAME at ``n + 1``. If frame ``n + 2`` has
  begun, the stream also freezes at once, and ``n + 2`` is marked
  incomplete. Only frames shorter than the 4 ms wake deadline, as in short
  simulations, allow either case.
* A stream that is lost, or whose PCLK domain is reset, while it is armed
  freezes at once. The frame it was writing is marked incomplete unless it
  had already been written whole. A wake that reaches a stream that is lost,
  or has been lost since its last frame began, also freezes it at once.
* The host can freeze any stream at once through FREEZE_CONTROL. The frame
  being written is then marked incomplete in the same way, or, between
  frames, the last complete frame is the last one held.
* A release clears FROZEN, ARMED, INCOMPLETE and HELD for that stream at
  once, and writing resumes at the start of its next frame.
* A wake for a stream that is already armed or frozen changes nothing. The
  earlier freeze point stands.

Freeze, release and wake requests reach the HyperRAM unit in the order in
which they entered clk_ctrl (see Ordering).

Reading
-------

The pre-roll read command streams 16-byte units from a prefetch buffer of
4 KB. The low four address bits are ignored. The first request of the
transaction compares the address with PREROLL_NEXT. If they differ, or no
stream is open, the buffer is flushed and refilled from the new address, and
units report 0xA1 until the first HyperRAM read from there has ended without a
read error. Bytes of a read that ends in a read error are never delivered. If
the addresses are equal, the burst carries on where the previous one stopped. Each consumed unit advances
PREROLL_NEXT by 16.

Every flush starts a new pre-roll stream, and so does the end of a clk_ctrl
reset. A unit fetched for an earlier stream is never delivered, even when it
was already in the buffer or still on its way from the HyperRAM when the
flush or the reset came. After a clk_ctrl reset no stream is open, so the
next pre-roll read flushes and refills from its own address. A burst whose
first request was not served (IN_RESET, or LATE and dropped) delivers no unit
with VALID and consumes nothing, and neither do the later units of a burst
during which clk_ctrl was reset.

The host reads a frame only once its stream is frozen. A read of a slot that
is being written returns a mix of old and new bytes, in an order that is
free. Addresses above 7,372,799 return unspecified bytes. While clk_hram is
in reset or not yet trained (FREEZE_STATUS bit 24 low), every pre-roll unit
reports IN_RESET.

Resets
======

Each domain has its own reset. RESET_N asserts all of them. No port accepts a
transfer while the logic behind it is in reset. It answers IN_RESET (QSPI),
drops and counts the record (result crossing), or does not offer it (heads).

============== ================================================================================
Reset          Effect at the ports and registers
============== ================================================================================
RESET_N        every domain below. WAKE_N goes high. clk_ctrl stays in reset for 18 more
               clk_ctrl cycles (see CS# and resets). The SCLK logic is not reset, so a
               transaction whose request reaches clk_ctrl in that time completes with
               IN_RESET.
clk_ctrl       every register returns to its reset value, which releases the clk_core,
               clk_hram and sensor resets held in RESET_CONTROL. The log empties, together
               with a record that was entering it, WAKE_STATUS clears and WAKE_N goes high.
               The weight loader restarts and loads the image again. Freezes are kept,
               because they live in clk_hram. The CLOCK_STATUS absent bits and the I2C,
               FRAME_COUNT, FREEZE_STATUS, FREEZE_FRAME and QUEUE fields show state that
               this reset leaves alone, and are not cleared. QSPI accesses during the reset
               are answered IN_RESET, and records on their way are counted in LOG_DROPPED.
               ENABLE of MOTION_CONTROL falls, so every frame runs from its sensor's next
               VSYNC fall.
clk_core       every stream drops and rejoins at its next full frame. Frames in the engines
               and heads are lost without a record, and so is a skip record that waits in a
               head or reaches one during the reset. A record already in the crossing
               arrives once. STREAM_STATUS reads zero and BUSY counters restart from
               zero. The weight image is kept. During a load the reset pauses the loader,
               which goes on once clk_core leaves reset. If the reset met a load-bus
               write, the engines answer it as dropped and the loader starts the load
               again from the flash (about 11 ms). In both cases LOADER_STATUS shows
               busy and bit 8 low until the image is loaded, and the streams join at their
               first full frame after that.
clk_hram       the pre-roll becomes invalid. Every freeze, arm and incomplete mark clears,
               HELD and the QUEUE fields go to zero, the prefetch buffer empties,
               PREROLL_NEXT goes to zero and pre-roll units report IN_RESET until the
               controller has trained again.
PCLK of ``i``  stream ``i`` drops and rejoins at its next full frame, with its frame number
               and FRAME_COUNT restarting from 0. Its STREAM_ERROR bits clear. For the
               pre-roll it counts as a lost stream.
============== ================================================================================

The handshakes across clock domains are kept out of the single-domain
resets. A transfer that is pending when either side is reset alone completes
once. A receiver in reset answers it with a dropped flag, and the transfer is
never repeated after the reset ends. In particular a write to
RESET_CONTROL.CTRL is carried out exactly once.

Access in the first cycle after a reset is served normally.

Ordering
========

Where two requests meet on one register or resource, the outcome is as
follows.

* A host write and a hardware update of the same register in the same
  cycle. A W1C clear loses to a set of the same bit, which stays set
  (WAKE_STATUS, CLOCK_STATUS lost bits). An RC read that meets an increment
  returns the old value and leaves the counter at 1.
* A write to a wake register and a record in the same cycle. The record is
  judged with the old value.
* A write of ENABLE in MOTION_CONTROL that meets a VSYNC fall of that
  sensor. The frame is judged with the old or the new value, and the order
  is free.
* A record that arrives while a burst is reading the log. It is delivered
  either in this burst or in the next one, never twice and never lost. The
  order is free.
* LOG_POP in the same cycle as a record arriving at a full log. The record
  is refused, because the log is judged full before the pop.
* Freeze, release and wake requests for one stream. They cross to clk_hram
  through one channel and take effect in the order in which they entered
  clk_ctrl. Requests of one cycle are taken as release, then freeze, then
  wake. A wake in the same cycle as a release, or after it, acts on the
  released stream and normally arms it. A wake that enters while the stream
  is frozen changes nothing, even if a release follows in the next cycle, so
  the stream ends released and not armed.
* FREEZE_CONTROL with both bits of a stream set. The stream is released and
  then frozen at once.
* A pre-roll read of a slot that is being written. The order is free (see
  Pre-roll).
* A request that reaches clk_ctrl in the cycle in which its reset asserts.
  It is answered either SERVED or IN_RESET, and in both cases the registers
  hold their reset values once the reset has ended.
* An RC read answered LATE. If clk_ctrl carries it out later, it clears the
  register and the value is not seen by the host.

HyperRAM unit ports
===================

These are the control, status and read ports of ``aq_hram`` on clk_ctrl. The
host unit drives and reads them. The prefetch buffer is read on clk_ctrl, so
pre-roll data cross from clk_hram to clk_ctrl inside ``aq_hram`` and reach
SCLK through the same held response as register data.

===================== ===== ==================================================================
Port                  Dir   Meaning
===================== ===== ==================================================================
freeze_now[5:0]       in    pulse, freeze these streams at once
freeze_release[5:0]   in    pulse, release these streams
freeze_wake           in    pulse, a wake was decided
freeze_wake_stream    in    [2:0], waking stream, armed to freeze after ``freeze_wake_frame + 1``
freeze_wake_self      in    arm the waking stream (FREEZE_ON_WAKE bit)
freeze_wake_frame     in    [15:0], frame number ``n`` of the waking record
freeze_wake_others    in    [5:0], streams armed to freeze after their next frame
frozen[5:0]           out   level, stream frozen
armed[5:0]            out   level, stream armed
incomplete[5:0]       out   level, frozen with an incomplete frame
frozen_frame          out   [5:0][15:0], last frame written for each stream
held_frames           out   [5:0][2:0], whole frames held, 0 while not frozen (HELD)
hram_ready            out   level, out of reset and trained
preroll_start         in    pulse, flush the prefetch buffer and read from preroll_address
preroll_address       in    [22:0], byte address, a multiple of 16
preroll_pop           in    pulse, drop the oldest 16-byte unit
preroll_index         in    0 or 1, the unit to show, counted after a pop in the same cycle
preroll_data          out   [127:0], that unit, byte 0 in 7:0, two cycles after the pop and index
preroll_level         out   [8:0], units of the current stream after that pop, with preroll_data
queue_high_water      out   [5:0][11:0], high-water mark of each queue in bytes
queue_overflow        out   [5:0][15:0], frames cut short by each full queue, saturating
===================== ===== ==================================================================

Release is applied before freeze_now and freeze_wake of the same cycle, and
pulses of different cycles take effect in the order of their cycles.
The registered outputs show, in the cycle after a pop and an index, the unit
at that index and the level left by the pop.
