=============================
aqueduct-npu specification
=============================

The device is a wake-up processor for multi-camera security hubs. Six VGA
sensors stream raw Bayer pixels into one LFE5U-85F-8BG554. Every frame is
binned to 160x120 RGB, run through a small int8 network on one of three
32-lane engines, and turned into a wake decision within 4 ms of the frame's
last pixel. Raw frames are kept in HyperRAM as pre-roll, and the host reads
results, pre-roll and registers over QSPI.

Two images are built from one source. The classify image runs the sensors at
30 fps through a 33 M MAC network and reports a class per frame. The locate
image runs them at 15 fps through a 66 M MAC network and reports the best box
per stream in sensor pixels. The engine RTL is the same in both. The network
is a layer table that travels with the weights, and the head is an image
parameter (``HEAD_KIND``).

This document gives every number that the RTL, the model and the testbench
share. Ports and registers are given in Interface, the pins and the
floorplan in Pins, clocks, floorplan, and the boundaries between units in
Internal units.

Streams and engines
===================

Sensors 0 to 2 are on the left side (L0 to L2) and sensors 3 to 5 on the right
(R0 to R2). Engine ``i`` serves the stream pair (sensor ``i``, sensor
``i+3``). Within an engine, stream slot 0 is the left sensor and slot 1 the
right one. A stream is named by its sensor number everywhere outside the
engine.

Sensor input
============

The I2C start-up table sets the sensors, so the following timing is an
assumption of the board (marked *assumed*):

* 640x480 raw Bayer, RGGB, 8 bits, one pixel per PCLK. Data, HREF and VSYNC
  are launched on the falling edge of PCLK and sampled on the rising edge.
* PCLK is 24 MHz nominal (*assumed*), at most 27 MHz and at least 5.11 MHz,
  with +-2 % drift. The capture logic is timed at 27.54 MHz, and the lower
  limit is the clock monitor's (Sensor loss).
* A frame has 525 lines with 480 active. At 30 fps a line is 1,524 PCLK
  (63.5 us) and at 15 fps it is 3,048 PCLK (127 us). The 15 fps mode doubles
  the line, not the vertical blanking, so readout spans 480/525 = 91.4 % of
  the frame in both modes.
* HREF is high for exactly 640 PCLK in each active line and starts 100 PCLK
  after the line start (*assumed*).
* VSYNC is high for lines 490 to 492 of the previous frame's blanking
  (*assumed*). The capture unit takes the first HREF after a VSYNC falling
  edge as row 0.

The capture unit checks the window against the loaded layer table. Layer 0
has ``W_in`` x ``H_in`` binned pixels, so every active line must have
exactly ``4 * W_in`` pixels and every frame exactly ``4 * H_in`` lines. A
frame that breaks either rule is a frame error. The stream drops, and rejoins
at the next VSYNC. Short frames for simulation use the same rules with a
smaller window (for example 64x32 sensor pixels for a 16x8 input).

Binning
=======

Each binned pixel (X, Y) takes the 4x4 block of sensor rows 4Y to 4Y+3 and
columns 4X to 4X+3. In RGGB order, a pixel at even row and even column is R,
at odd row and odd column is B, and the other two are G. A block contains
4 R, 8 G and 4 B pixels.

* R = (sum of the 4 R pixels + 2) >> 2
* G = (sum of the 8 G pixels + 4) >> 3
* B = (sum of the 4 B pixels + 2) >> 2

Each result is an unsigned byte (0 to 255). The engine takes it as the signed
activation ``value - 128``, which is the byte with its top bit inverted.

A binned row holds 160 pixels x 3 channels = 480 bytes in pixel-major,
channel-minor order (R, G, B of pixel 0, then pixel 1). Binned row ``r`` of
the input ring sits in slot ``r mod 4`` at byte address ``slot * 512 + 3 * X
+ c``.

Layer arithmetic
================

Every layer is a convolution with kernel ``k`` of 1 or 3, stride ``s`` of 1
or 2 and zero padding ``p = (k - 1) / 2``. ``Cin`` is 3 for layer 0 and a
multiple of 32 up to 64 after it. ``Cout`` is a multiple of 32 up to 64,
except for the last layer, which may have 1 to 32 channels. Output size is
``W_out = ceil(W_in / s)`` and ``H_out = ceil(H_in / s)``.

For output pixel (x, y) and output channel o::

    acc = sum over ky, kx < k and ci < Cin of
          w[o][ky][kx][ci] * a[y*s + ky - p][x*s + kx - p][ci]

Activations outside the input are zero. Weights are symmetric int8
(-127 to 127) and activations int8 (-128 to 127).

The bound ``k * k * Cin <= 576`` keeps ``|acc| <= 576 * 127 * 128 =
9,363,456``, so a 25-bit signed accumulator never wraps. Then, with a
per-channel int32 bias ``b``, an unsigned 16-bit multiplier ``M`` and a shift
``n`` of 0 to 42:

1. ``t = sat27(acc + b)``, where the sum is exact and ``sat27`` clamps to
   -2^26 to 2^26 - 1.
2. ``q = t * M``, exact (at most 43 bits signed).
3. ``r = (q + 2^(n-1)) >> n`` for ``n >= 1``, an arithmetic shift that rounds
   half up, and ``r = q`` for ``n = 0``.
4. With ReLU, ``r = max(r, 0)``.
5. ``y = clamp(r, -128, 127)``.

This is the requantization of the reference article (Algorithm and
architecture optimization for fast object detection on DAC-SDC 2019 (HiPU),
Pynq technical article, 2020, section 2.3), with batch norm folded into
``M``, ``n`` and ``b`` and symmetric 8-bit weights.

In hardware, ``t`` is split into ``t[16:0]`` (unsigned) and ``t[26:17]``
(signed), and each half takes one MULT18X18D with ``M``. Two requantizers
give two outputs a cycle.

Pass order
----------

The 32 lanes compute 32 output channels of one output pixel in one pass of
``k * k * Cin`` cycles. Output channel ``o = 32 * g + j`` is lane ``j`` of
group ``g``. Cycle ``t`` of a pass reads input channel ``ci = t mod Cin`` at
tap ``kx = (t / Cin) mod k`` and ``ky = t / (k * Cin)``. Lanes whose channel
is ``>= Cout`` get zero weights and their outputs are not written. A row
task loops over ``x`` and, inside it, over ``g``. The words of a layer are
group-major, so cycle ``t`` of group ``g`` reads word
``weight_base + g * k * k * Cin + t``.

Networks
========

Both networks take 160x120x3 binned RGB. The MAC counts cover the
convolutions. Weight words are ``ceil(Cout/32) * k * k * Cin``. Ring bytes
are the output ring of each layer, ``slots * W_out * Cout``, in the stream's
own activation region. Tail MACs are the work that depends on the frame's
last binned row.

Classify (30 fps)
-----------------

===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========
Layer  k   s   Cin   Cout   In        Out       ReLU   MAC        Words Slots    Ring B
===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========
0      3   2   3     32     160x120   80x60     yes    4,147,200  27    4        10,240
1      3   2   32    32     80x60     40x30     yes    11,059,200 288   3        3,840
2      3   1   32    32     40x30     40x30     yes    11,059,200 288   2        2,560
3      1   1   32    32     40x30     40x30     yes    1,228,800  32    2        2,560
4      1   1   32    32     40x30     40x30     yes    1,228,800  32    2        2,560
5      1   1   32    32     40x30     40x30     yes    1,228,800  32    4        5,120
6      3   2   32    32     40x30     20x15     yes    2,764,800  288   2        1,280
7      1   1   32    8      20x15     20x15     no     76,800     32    head     0
===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========

Total 32,793,600 MAC (within 2 % of 33 M), 1,019 weight words, 232
parameter entries and 28,160 ring bytes per stream. The head pools the eight
channels of layer 7 and applies a 4-class FC layer (32 MAC).

Locate (15 fps)
---------------

===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========
Layer  k   s   Cin   Cout   In        Out       ReLU   MAC        Words Slots    Ring B
===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========
0      3   2   3     32     160x120   80x60     yes    4,147,200  27    3        7,680
1      3   1   32    32     80x60     80x60     yes    44,236,800 288   1        2,560
2      1   1   32    32     80x60     80x60     yes    4,915,200  32    4        10,240
3      3   2   32    32     80x60     40x30     yes    11,059,200 288   4        5,120
4      3   2   32    32     40x30     20x15     yes    2,764,800  288   1        640
5      1   1   32    8      20x15     20x15     no     76,800     32    head     0
===== === === ===== ====== ========= ========= ======= ========== ===== ======== =========

Total 67,200,000 MAC (within 2 % of 66 M), 955 weight words, 168 parameter
entries and 26,240 ring bytes per stream.

Test network
------------

Short frames in CI use a 16x8 input (a 64x32 sensor window) and a layer
table that has every layer kind, two output-channel groups and a narrow last
layer:

===== === === ===== ====== ========= ========= ======= ===== ========
Layer  k   s   Cin   Cout   In         Out       ReLU  Words Slots
===== === === ===== ====== ========= ========= ======= ===== ========
0      3   2   3     32     16x8       8x4       yes    27    3
1      3   1   32    32     8x4        8x4       yes    288   1
2      1   1   32    64     8x4        8x4       yes    64    4
3      3   2   64    32     8x4        4x2       yes    576   1
4      1   1   32    8      4x2        4x2       no     32    head
===== === === ===== ====== ========= ========= ======= ===== ========

Store bounds
------------

The weight-image builder rejects any layer table that breaks one of these:

* at most 16 layers, and layer ``l+1`` takes the size and channels that
  layer ``l`` gives;
* at most 1,024 weight words in total;
* at most 512 parameter entries (one per output channel);
* at most 28,672 ring bytes per stream (14 EBRs of 2 KB), every ring base
  even, and no byte shared by the rings of two layers (the builder places
  the rings one after another);
* ``k * k * Cin <= 576`` for every layer;
* at least ``k + s - 1`` output slots for every layer whose consumer has
  kernel ``k`` and stride ``s`` (1 for a 1x1 consumer is allowed);
* tail work at most 3.0 M MAC;
* a last layer with at most 32 channels, and ``W_in`` up to 160 and
  ``H_in`` up to 120 for layer 0;
* ``H_in`` of layer 0 a multiple of 8, or the motion gate's last tile row
  would never be judged;
* for the classify head, a last layer with at most 8 channels and zero head
  weights past its last channel;
* for the locate head, a last layer with at least 5 channels and an even
  cell pitch that is the same in x and y.

Compute budget
==============

An engine peaks at 32 lanes x 90 MHz = 2.88 GMAC/s and serves two streams.
The demand is 2 x 30 x 33 M MAC a second in the classify image and
2 x 15 x 66 M in the locate image, 1.98 GMAC/s in both. We derive the load
from that figure and then repeat the steps for the tabulated networks.

======================================== =============== ===============
Step                                     Classify        Locate
======================================== =============== ===============
Demand over 2.88 GMAC/s                  68.8 %          68.8 %
Load during readout (x 525/480)          75.2 %          75.2 %
At 90 % lane use and PCLK 2 % fast       85.2 %          85.2 %
The three steps for the tabulated net    68.3, 74.7,     70.0, 76.6,
                                         84.7 %          86.8 %
======================================== =============== ===============

* Work arrives only while binned rows arrive, which is 480 of the 525 lines
  of a frame, so the readout load is the one that must stay below 100 %.
* Lane use is the share of task cycles in which the lanes compute. Pipeline
  fill, task switching and the idle lanes of a narrow last layer are lost.
  The RTL must keep lane use at 90 % or more over a full-size frame, counted
  as the frame's MACs / (32 x cycles in which a task runs). The engine
  loses no cycle between passes or between tasks when the next task is
  prepared, and 68 to 83 cycles when the next task waits for the one that
  ended. A pass takes 16 cycles at least. With those figures the lane use
  is 99.3 % (classify) and 99.7 % (locate).
* The sensors may run 2 % fast. clk_core comes from the board oscillator,
  whose error we neglect.

Row tasks
---------

A row task runs ``W_out * ceil(Cout/32) * k * k * Cin`` pass cycles. A task
must finish within 16,384 cycles (0.18 ms) from start to end, overhead
included, because every latency bound below allows for one task that cannot
be interrupted. A longer row is split into the fewest chunks of equal width
in whole pixels that each fit, so the chunk count divides ``W_out``. Every
legal layer fits, because one pixel takes at most 2 x 576 = 1,152 cycles.

===== ================= =================
Layer Classify (cycles) Locate (cycles)
===== ================= =================
0     2,160             2,160
1     11,520            23,040
2     11,520            2,560
3     1,280             11,520
4     1,280             5,760
5     1,280             640
6     5,760
7     640
===== ================= =================

Only the rows of locate layer 1 need chunks. Each runs as two chunks of 40
pixels (11,520 pass cycles each).

Row scheduler
=============

Each engine has one scheduler for its two stream slots and all layers. It
starts one task at a time and never preempts it.

Row indices
-----------

For every stream slot and layer the scheduler keeps the continuous index of
the next output row, ``f * H_out + y``, where ``f`` counts frames from the
stream's join and ``y`` is the row within the frame. The index is not reset
at a frame boundary, so the tail of frame ``f`` and the head of frame
``f + 1`` stay apart in one ring.

* Indices are kept modulo 2^16 and compared by their signed 16-bit
  difference. Compared indices are never more than a frame apart, far inside
  2^15.
* The output slot of a row is a separate counter that steps with the row and
  wraps at ``slots``. Taking the 16-bit index modulo 3 would jump at the
  wrap and put two live rows in one slot.
* The row within the frame is also a counter of its own, so no division is
  needed.

Readiness
---------

A task for output row ``y`` of layer ``l`` in frame ``f`` is ready when all
of these hold:

* ``image_valid`` is high, and the stream slot is joined in an epoch that
  the engine has acknowledged since its own reset.
* Every row of its input window exists. The window is input rows
  ``y*s - p`` to ``y*s - p + k - 1`` of frame ``f``. Rows outside 0 to
  ``H_in - 1`` are zero padding and count as present, so at a frame edge the
  task waits only for rows of its own frame. A layer-0 input row exists once
  the capture unit counts it in ``ring_rows``, and a later layer's input row
  once the layer below has finished it.
* Its output ring has a free slot. Layer ``l`` holds its rows from the
  lowest one that layer ``l+1`` still needs up to its next row, and that
  count must be below ``slots``. The last layer writes to the head and needs
  no slot.

The lowest row that a consumer still needs is ``f' * H_in + max(0, y'*s -
p)`` for its next output row ``y'`` in frame ``f'``. When the consumer
finishes a row, the rows below the new lowest one are released. After the
last row of a frame the next row is row 0 of the following frame, so the
whole frame is released.

The second chunk of a row has the same window and slot as the first, so it
is ready as soon as the first has started.

Input ring
----------

Binned row ``r`` is written into slot ``r mod 4`` during sensor line
``4r + 3``. Layer 0 releases input rows under the rule above, and the
engine reports them in ``ring_free``. The capture unit must find a slot free
when it starts a row, or the frame is an error.

A stream whose ring holds three rows that are written or being written and
not released is one row from full. Its next layer-0 task is then guarded
and outranks every other candidate. The slot that this task frees is needed
eight lines after the row that made it ready was completed (0.50 ms at
30 fps with PCLK 2 % fast, for k = 3 and either stride). Before the task
ends the engine may run one chunk (0.18 ms), the partner's guarded layer-0
task and the task itself (2 x 2,160 cycles), which leaves 0.27 ms.

Priority
--------

The best ready candidate is picked in this order:

1. A guarded layer-0 task.
2. The stream whose oldest unfinished frame ended earlier. A frame ends when
   its last binned row is complete. An ended frame ranks ahead of a frame
   still arriving, and two frames still arriving rank by the time of their
   row 0.
3. The deepest ready layer of that stream.
4. Stream slot 0 on a tie.

Rule 2 lets a stream's tail wait only for the tail of a partner frame that
ended first, which the deadline bound below counts.

Next-task slot
--------------

The dependency check is a feedback loop from the row counters through the
compares and back. It is pipelined rather than relaxed, so it needs no
multicycle constraint. The scheduler checks one (stream slot, layer)
candidate a cycle, at most 32 of them, and keeps the best ready one in a
registered next-task slot while the current task runs. For the pair that is
running, the candidate is its next chunk or next row, checked against the
state before the running task ends. That check is safe because readiness
within an epoch only grows. The scan replaces the slot's candidate whenever
it finds one that outranks it, so a guarded task waits at most for the
running task. When that task ends, the slot's task starts.

Epochs
------

Each stream slot holds the epoch that the engine last acknowledged
(``stream_epoch_ack``). The slot's state, the running task and the next-task
slot all carry it.

* The slot is cleared when ``stream_up`` falls and when a new epoch is
  acknowledged. A running task of that slot then writes nothing more and
  its end updates no counter. A next-task slot that holds the stream is
  emptied. ``wr_valid`` is never asserted under a stale epoch.
* The partner's state, task and next-task slot are not touched.
* After its own reset the engine runs a slot only after it has cleared and
  acknowledged it. The reset value of ``stream_epoch_ack`` can equal the
  capture unit's epoch, so a match alone does not mean the slot is joined.

Joining
-------

A stream joins at a VSYNC. The capture unit increments ``stream_epoch``,
clears its row count and waits with ``stream_up`` low. The engine clears the
slot and acknowledges the epoch, with ``ring_free`` at 0, and the capture
unit then raises ``stream_up``. A row 0 that completes before the
acknowledge, an acknowledge that changes while the stream is up (an engine
reset), or a row that finds its slot still held makes the frame an error.
The stream then drops and joins again at the next VSYNC. Internal units
gives the ports and the exact handshake.

Deadline
========

The deadline is 4 ms from the last pixel of a frame to the wake decision
at the pins, for each stream while its partner is busy.

Tail work
---------

Tail work ``T`` is the work that depends on the frame's last binned row
(row 119) and therefore cannot start before it. We follow that row down
each network.

===== ================== ============= ================== =============
Layer Classify rows      MAC           Locate rows        MAC
===== ================== ============= ================== =============
0     59                 69,120        59                 69,120
1     29                 368,640       58, 59             1,474,560
2     28, 29             737,280       58, 59             163,840
3     28, 29             81,920        29                 368,640
4     28, 29             81,920        14                 184,320
5     28, 29             81,920        14                 5,120
6     14                 184,320
7     14                 5,120
Total                    1,610,240                        2,265,600
===== ================== ============= ================== =============

Bound
-----

The worst case is both streams of one engine ending a frame together, with
the partner's frame ranked first. The decision then comes at most this long
after the last pixel:

* ``(T_own + T_partner) / (0.9 x 2.88 GMAC/s)`` for both tails at 90 % lane
  use.
* One chunk (0.18 ms) that was already running.
* The backlog of one binned row of both streams, which is 2 x MAC / 120 at
  90 % lane use. At 85 % load the engine finishes each row's work before
  the next row arrives, apart from this much.
* 0.05 ms for the head, the result crossing, the wake rule and the pin.

The 10 % that the first term allows covers the engine's measured losses.
A classify tail takes 50,800 task cycles in 12 tasks and a locate tail
71,280 cycles in 10 tasks. With 83 cycles before every task, two tails take
1.15 ms (classify) and 1.62 ms (locate), against 1.24 ms and 1.75 ms in the
first term.

================================= ========== ==========
Term                              Classify   Locate
================================= ========== ==========
Both tails                        1.24 ms    1.75 ms
One chunk                         0.18 ms    0.18 ms
One binned row of both streams    0.21 ms    0.43 ms
Result path                       0.05 ms    0.05 ms
Bound                             1.69 ms    2.41 ms
================================= ========== ==========

A network at the store bound of 3.0 M tail MAC would reach 2.97 ms with the
locate backlog, still inside 4 ms.

Simulated worst cases
---------------------

The task-level scheduler model was run over 400 partner phases and every
pair of -2 %, 0 and +2 % drift, with and without a stream stop (run record
Row scheduler sweep, measured overheads). It runs the priorities above with
the engine's measured cycles: no lost cycle a pass, a pass of 16 cycles at
least, and 83 cycles before every task that was not prepared. The main run
picks the next task from the state just before the switch, as the next-task
slot does, so a task that the running one makes ready waits for one more
task. A second run picks it at the switch and pays the 83 cycles before
every task.

======================================== ========== ==========
Figure                                   Classify   Locate
======================================== ========== ==========
Worst latency, picked before the switch  1.184 ms   1.636 ms
Worst latency, picked at the switch      1.201 ms   1.652 ms
Mean latency, picked before the switch   0.821 ms   1.190 ms
Mean latency, picked at the switch       0.673 ms   0.896 ms
Input ring peak                          3 of 4     3 of 4
Partner's rise after a stream stop       0          0
======================================== ========== ==========

Both worst cases are the two streams ending a frame together, which runs
the two tails back to back. No ring overflowed or deadlocked. The model
flags a stop at once, and it does not model the sensor-loss detection time.

Frame timing at 15 fps
----------------------

The 15 fps mode must double the line, not the vertical blanking. With
63.5 us lines and a longer blanking, readout would last 480 x 63.5 us =
30.5 ms. Two streams in phase bring 2 x 67.2 M MAC of work in that time,
which takes 46.7 ms even with every lane busy, and all of it would have to
end within 30.5 + 4 = 34.5 ms. With 127 us lines the same work is spread
over 61.0 ms of readout and the load is the one tabulated above.

Heads
=====

Classify head
-------------

The head sums each channel of the last layer over all its pixels::

    pool[c] = sum over x, y of a_last[y][x][c]        (int32)

It then computes four class scores with int8 weights ``V`` and int32 biases
``e`` from the weight image::

    logit[j] = e[j] + sum over c < C_last of V[j][c] * pool[c]

The sum is exact (a legal network needs up to 34 bits) and the builder
limits ``|e[j]| <= 2^30``. The class is the index of the largest exact
logit, the lowest index on a tie. Class 0 is background. The score is
``logit[class] - logit[0]``. The record carries the score and the two logits
saturated to the int32 range, and the wake rule compares the saturated
score.

Locate head
-----------

The last layer has at least five channels per grid cell: objectness ``o``,
offsets ``dx`` and ``dy`` and sizes ``w`` and ``h``, all int8. The best cell
is the one with the largest ``o``, the first in raster order on a tie. With
grid cell (gx, gy) and a cell pitch ``P = 4 * W_in(layer 0) / W_grid``
sensor pixels (32 for both full-size networks)::

    cx = P * gx + P/2 + (dx >> 2)         cy = P * gy + P/2 + (dy >> 2)
    x0 = clamp(cx - (w + 128), 0, 4*W_in - 1)
    x1 = clamp(cx + (w + 128), 0, 4*W_in - 1)
    y0 = clamp(cy - (h + 128), 0, 4*H_in - 1)
    y1 = clamp(cy + (h + 128), 0, 4*H_in - 1)

where ``>>`` is an arithmetic shift. The score is ``o``.

Wake rule
---------

The wake rule is applied in the control domain to each record as it arrives,
with the registers of the interface document. A classify record wakes when
its class is not 0, the class's bit is set in ``WAKE_CLASS_MASK`` (reset
value 0b1110) and its score is at least ``WAKE_THRESHOLD`` (signed, reset
value 0). A locate record wakes when its score is at least
``WAKE_THRESHOLD``. Records of a stream whose bit is clear in
``WAKE_STREAM_MASK`` (reset value 0x3F) never wake.

A skip record wakes when its MOTION bit is set and its stream's bits are
set in both ``WAKE_STREAM_MASK`` and the WAKE field of ``MOTION_CONTROL``
(reset value 0). The class and score rules are not applied to it, because
its zero score would meet the reset value of ``WAKE_THRESHOLD`` in the
locate image.

Result record
=============

Each frame of each stream gives one record of four little-endian 32-bit
words.

====== ======= =============================================================
Word   Bits    Field
====== ======= =============================================================
0      3:0     stream (sensor number, 0 to 5)
0      7:4     class (classify), 0 (locate)
0      8       wake, set by the control domain's wake rule
0      9       head kind (0 classify, 1 locate)
0      10      lost before, set when records of this stream were lost on
               the way to the log since the previous record
0      11      skipped, the record is a skip record
0      12      motion, the gate's verdict of a skipped frame (1 moving)
0      15:13   zero
0      31:16   frame number (the capture unit's frame counter, modulo 2^16)
1      31:0    score (signed)
2      31:0    classify: ``logit[class]``. Locate: x0 in 15:0, y0 in 31:16
3      31:0    classify: ``logit[0]``. Locate: x1 in 15:0, y1 in 31:16
====== ======= =============================================================

Each capture unit counts frames from 0 after its own reset. The counter
advances at every VSYNC, including frames that are dropped, so the frame
number in a record matches the frame number in the pre-roll. A network
record is sent once the head has processed the last layer's last row, which
can be before the frame's last pixel.

A frame that the motion gate skips (Motion gate design note) never reaches
the engine. Its head sends a skip record in its place, in both images, with
bits 11 and 12 as above, class 0 and words 1 to 3 zero. Its stream, frame
number and lost-before bit are formed as in a network record. Bits 11 and 12
are zero in a network record, so with the gate off at reset every record is
a network record.

Weight image
============

The weight image is one little-endian byte string. Each image kind has its
own base address in the configuration flash: 0x400000 for classify and
0x440000 for locate, above the bitstream (*assumed* 16 MB flash).

======= ============== =====================================================
Offset  Size           Content
======= ============== =====================================================
0       64             header
64      32 x layers    layer table
\       32 x words     weights, word ``w`` at byte ``32 * w``, lane ``j`` at
                       byte ``j`` of the word
\       8 x entries    parameters, one entry per output channel
\       head bytes     head parameters
\       4              CRC-32 of every byte before it
======= ============== =====================================================

Header:

======= ===== ============================================================
Offset  Size  Field
======= ===== ============================================================
0       4     magic, the bytes "AQNW"
4       2     format version, 1
6       1     head kind (0 classify, 1 locate)
7       1     layer count, 1 to 16
8       2     weight words
10      2     parameter entries
12      2     head parameter bytes
14      2     zero
16      4     image length in bytes, CRC included
20      44    zero
======= ===== ============================================================

Layer table entry:

======= ===== ============================================================
Offset  Size  Field
======= ===== ============================================================
0       1     k (1 or 3)
1       1     s (1 or 2)
2       1     flags: bit 0 ReLU, bit 1 last layer (output to the head)
3       1     output slots (0 for the last layer)
4       2     Cin
6       2     Cout
8       2     W_in
10      2     H_in
12      2     W_out
14      2     H_out
16      2     weight base (word index)
18      2     weight words
20      2     parameter base (entry index)
22      2     output ring base (byte offset in the stream's region)
24      2     output row bytes (``W_out * Cout``)
26      6     zero
======= ===== ============================================================

Parameter entry: bias (int32, bytes 0 to 3), ``M`` (uint16, bytes 4 and 5),
``n`` (uint8, byte 6), zero (byte 7). Entry ``param_base + o`` belongs to
output channel ``o`` of that layer.

Head parameters: for classify, ``V[j][c]`` as int8 at byte ``8 * j + c`` for
``j < 4`` and ``c < 8`` (zero where ``c >= C_last``), then ``e[0..3]`` as
int32, 48 bytes in all. Locate has no head parameters.

The CRC is CRC-32 as in IEEE 802.3 (reflected, polynomial 0x04C11DB7,
initial value and final XOR 0xFFFFFFFF, the same as zlib's ``crc32``),
stored little-endian. An image with a wrong magic, version, head kind,
length or CRC, or one that breaks a store bound, is refused. The engines
then stay held and the loader reports the error. The loader checks every
store bound above itself, the ring overlap, the tail work and the locate
cell pitch included. For the tail work it follows the first dependent row
down the layers as in Tail work: ``d`` starts at ``H_in - 1`` of layer 0, a
layer's tail rows run from ``max(0, ceil((d - p) / s))`` to ``H_out - 1``,
and that first row is ``d`` of the next layer. The loader also refuses an
image with a weight byte of -128 (0x80, in any lane of any word), a
parameter entry with ``n`` above 42, or a classify head bias ``e[j]`` outside
-2^30 to 2^30 (both ends allowed). The builder refuses the same values, and
the head weights ``V`` may take the full int8 range.

Store maps
==========

Weight store
  1,024 words of 256 bits in two banks of 512 words. Each bank is 8 EBRs in
  512x36 mode, and EBR ``q`` of a bank holds bytes ``4q`` to ``4q+3`` of each
  word. Word ``w`` is in bank ``w >> 9`` at address ``w mod 512``.

Parameter store
  Three EBRs in 1024x18 mode, addressed by entry, with both ports read so
  the two requantizers each fetch one entry a cycle. An ECP5 EBR has a
  single read port in 36-bit mode, so two EBRs cannot deliver the 100 bits
  of two entries. EBR 0 holds ``bias[17:0]``, EBR 1 ``{n, bias[27:18]}``
  and EBR 2 ``M``. The bias is clamped to 28 bits on loading, which leaves
  every result unchanged because ``|acc| < 2^24`` and ``acc + b`` saturates
  at 27 bits. An engine therefore takes 47 EBRs, and its head keeps its
  pool sums in LUT RAM, so an engine band needs 47 of the 48 sites in its
  EBR row.

Activation store
  28 EBRs in 1024x18 mode, 14 per stream. Stream slot ``j`` owns bytes
  ``j * 28,672`` to ``j * 28,672 + 28,671``. Byte ``a`` of a stream's region
  is byte ``a mod 2`` of 16-bit word ``a >> 1``. The output row ``y`` of layer
  ``l`` (continuous index) sits at ``ring_base + (y mod slots) * row_bytes``,
  and its pixel ``x``, channel ``o`` at offset ``x * Cout + o`` from there.

Input ring
  One EBR in 2048x9 mode per sensor, four slots of 512 bytes, written on
  PCLK and read on clk_core.

Pre-roll
========

Every raw frame of every sensor is written to the HyperRAM (64 Mbit,
8,388,608 bytes), which keeps the last four frames of each stream for the
host. Six sensors x four slots x 307,200 bytes take 7,372,800 bytes. Frame
``f`` of sensor ``i`` goes to slot ``f mod 4`` of that sensor, and its pixel
(x, y) to byte ``slot_base + 640 * y + x``. Short frames use the same slot
bases with their own size.

====== ========= ========= ========= =========
Sensor Slot 0    Slot 1    Slot 2    Slot 3
====== ========= ========= ========= =========
0      0x000000  0x04B000  0x096000  0x0E1000
1      0x12C000  0x177000  0x1C2000  0x20D000
2      0x258000  0x2A3000  0x2EE000  0x339000
3      0x384000  0x3CF000  0x41A000  0x465000
4      0x4B0000  0x4FB000  0x546000  0x591000
5      0x5DC000  0x627000  0x672000  0x6BD000
====== ========= ========= ========= =========

Addresses are bytes. The device takes word addresses, which are the byte
address divided by 2. The 1,015,808 bytes from 0x708000 up are not used by
the pre-roll, and the PHY's training pattern sits in the first 512 bytes of
them.

Write queues
------------

Each sensor has a 2 KB write queue, a dual-clock FIFO in one EBR (2048x9)
written on its PCLK and read on clk_hram. Ahead of each frame's first pixel
(``pre_sof``) the write side queues a frame marker, whose entries have bit 8
set and carry the frame number and the queue's epoch. The epoch counts the
resets of the write side. The read side writes pixels only after a marker
whose epoch equals the synchronized count, so any entry queued before a
reset is discarded.

The controller drains the queues in bursts of at most 512 bytes, aligned to
512 bytes. A write burst keeps CS# low for about 2.8 us (3 CK of command,
12 CK of doubled latency and 256 CK of data), and a read of 256 words
ends after at most N + 79 clocks, 3.36 us (HyperRAM part of Interface
timing), inside tCSM of 4 us (*assumed*).

Traffic is 55.3 MB/s of writes at 30 fps (27.6 MB/s at 15 fps) and at most
25 MB/s of host reads, against 140 MB/s usable. Host reads are a prefetched
stream through a 4 KB FIFO with a guaranteed share of 25 MB/s, which leaves
the writes 115 MB/s. The queue depth follows from the worst line:

* All six sensors' lines coincide with PCLK at 27.54 MHz. Each line of 640
  pixels lasts 23.2 us, so 3,840 bytes arrive while 2,670 bytes drain, and
  195 bytes remain per queue.
* A queue may also wait behind six bursts (about 17 us), during which its
  sensor adds about 460 bytes.
* The peak is therefore about 655 bytes, so 2 KB holds it three times over.

Wake freeze
-----------

A wake decision on frame ``n`` of a stream holds frames ``n-2`` to ``n+1``
of that stream for the host.

* The wake record carries ``n`` in its frame number, and the control domain
  passes the stream and ``n`` to the HyperRAM unit, which arms the stream.
* An armed stream freezes once the last pixel of frame ``n+1`` has been
  written. From then its queue is drained and discarded, and its four slots
  hold ``n-2`` to ``n+1``.
* An armed stream whose frame ``n+1`` ends short never writes that frame's
  last pixel. It therefore also freezes at the marker of any later frame,
  before that frame's first pixel is written, with ``n+1`` marked
  incomplete.
* A stream that is lost or reset while armed freezes at once, and the frame
  it was writing is marked incomplete unless it was already whole. A wake
  that arrives after the stream was lost, before its next frame began,
  freezes it at once in the same way.
* A wake that arrives once frame ``n+1`` is already complete, which only
  frames shorter than the 4 ms deadline can cause, freezes the stream at once.
  If ``n+2`` has begun, it is held cut and marked incomplete.
* Every other stream selected by ``FREEZE_WITH_WAKE`` is armed by the same
  wake and freezes after the frame that follows the one it was writing.
* The host can freeze any stream at once and release any freeze. A
  released stream starts writing again at its next frame marker.
* A wake on a stream that is already armed or frozen changes nothing.

The HyperRAM unit keeps, for each stream, the last frame written, whether it
was complete, and how many whole frames in a row the slots hold, 0 to 4.
That count covers only frames written since writing last started, with
consecutive numbers. After a release, a clk_hram reset or a PCLK reset the
slots still hold frames from before the gap, whose numbers would otherwise
read as recent ones (Design review, row D3). Interface gives the registers
through which the host sees these and controls the freeze.

We name the last pixel of ``n+1`` rather than the next frame boundary
because of the blanking. Blanking is 45 lines, 2.86 ms at 30 fps and
5.7 ms at 15 fps, and the decision may come at any time up to 4 ms after
the last pixel of ``n``. It can therefore arrive before frame ``n+1``
starts, always so at 15 fps. Freezing at the next start marker would then
stop the writes before ``n+1``, and the slots would hold ``n-3`` to ``n``.

Sensor loss
===========

A sensor whose PCLK stops must be flagged within two frame times and
dropped without delaying its partner. It rejoins at its next full frame.

* The clock monitor counts PCLK edges in windows of 20 us. It marks the
  clock lost after one window with fewer than 50 edges, so the flag comes
  within 40 us of the last edge, far inside two frame times (66.7 ms at
  30 fps).
* ``pclk_reset`` then holds the capture unit in reset. ``stream_up`` falls at
  once, because its flop resets asynchronously, and the engine clears the
  stream slot without waiting for PCLK. The slot's running task writes
  nothing more and the partner's tasks go on unchanged.
* The frame in progress gives no record. The next record of the stream does
  not set lost before, which only marks records lost on the way to the log
  (interface, Result log), and the host finds the missing frames as a gap in
  the frame numbers.
* When two windows in a row see at least 100 edges, ``pclk_reset`` is
  released. The capture unit joins at the next VSYNC and counts frames from
  0 again.
* In the pre-roll an armed stream freezes at once. Otherwise its held-frame
  count starts again from its first frame after the loss, because the frame
  numbers restart.

The partner loses nothing, because a cleared slot only removes work from
the engine.

The two limits set the PCLK range. A running clock must never be marked
lost once two windows after configuration have counted it, and a clock that
returns must be released. A window counts at least ``f x 20 us - 1`` edges
of a clock at ``f``, so 100 edges need more than 5.0 MHz, which is 5.11 MHz
nominal when the clock runs 2 % slow. Such a
clock counts at least 100 edges, twice the loss limit. At 27.54 MHz a window
counts at most 552 edges, which the 10-bit counter holds. A clock between
2.5 and 5.0 MHz is outside the range. It is not marked lost while it runs,
but after a stop it is not released.

Resets
======

Power-on, PLL lock and the host's RESET_N reset every domain together. Each
domain also has a reset of its own, and this table gives what it does alone.
Every domain reset is asserted asynchronously and released through two flops
of its own clock. PCLK resets are released inside the capture unit. clk_ctrl
is held for 18 more of its cycles after the common reset ends, as after its
own soft reset, so that a short RESET_N pulse still outlasts a register
request that was already crossing into clk_ctrl.

============== ===================== ===========================================
Domain         Source                Effect alone
============== ===================== ===========================================
clk_core       ``soft_reset_core``   Engines, heads and the core side of the
                                     result crossing restart. Every stream
                                     drops and rejoins at its next full frame.
                                     The stores keep the weight image, so no
                                     reload is needed unless a load-bus
                                     write meets the reset (below).
clk_hram       ``soft_reset_hram``   Every pre-roll slot becomes empty and
                                     every freeze is cleared. The PHY is
                                     trained again before the first burst.
                                     Each stream starts writing at its next
                                     frame marker, with its held-frame count
                                     from 0.
PCLK i         clock monitor or      That stream drops and rejoins as under
               ``host_reset``        Sensor loss. Its partner is untouched.
clk_ctrl       ``soft_reset_ctrl``   Registers take their reset values, which
                                     releases any domain held in reset by the
                                     host. The log empties and WAKE_N goes
                                     high. Freezes are kept. I2C masters
                                     abandon a transfer and clear the bus with
                                     nine SCL pulses and a STOP, without
                                     running the start-up table again. Clock
                                     monitors restart their windows without
                                     asserting ``pclk_reset``. The loader
                                     loads the weight image again (about
                                     11 ms) with ``image_valid`` low, so every
                                     stream drops once its ring fills and
                                     rejoins at its first full frame after the
                                     load.
qspi_sclk      CS# high              The shift logic is held in reset while
                                     CS# is high, so every transaction starts
                                     framed.
============== ===================== ===========================================

No port accepts a transfer while the logic behind it is in reset:

* A register access during a clk_ctrl reset gets the in-reset status byte,
  and a write is not performed.
* A pre-roll unit during a clk_hram reset gets the in-reset status byte.
* A capture unit in reset writes no ring row and no queue entry, and its
  ``stream_up`` is low.
* An engine in reset starts no task, acknowledges no epoch and leaves
  ``ring_free`` unchanged, as it does for 256 clk_core cycles after the
  reset, so that the capture unit has dropped the stream before it moves.
  It answers a load-bus write with the dropped flag, and the loader then
  loads the image again.

* A result crossing whose clk_ctrl side is in reset answers with the
  dropped flag, as below.

The load-bus answer works as follows. The loader holds ``load_we`` high
for one clk_core cycle, and each engine and head takes the write into a
register of its own band, reset with clk_core, on the edge that ends that
cycle. Each band writes its store in the next cycle, and each head answers
``load_taken`` in the cycle after that. The loader collects the three
answers in flops that the clk_core reset clears. It acknowledges the write
four clk_core cycles after the bands took it, with the dropped flag set
unless all three heads answered. A clk_core reset that asserts at any time
from the cycle in which ``load_we`` is high until the acknowledge therefore
drops the write, whether or not a store took it and even if the heads have
already answered. A write that reaches clk_core while it is in reset is
dropped in the same way. The loader then starts the whole load again from
the flash once clk_core has left reset, with ``image_valid`` low, so every
stream drops and rejoins at its first full frame after the load, as after
a clk_ctrl reset. A clk_core reset that asserts while no write is on its
way drops nothing, because the loader issues no write while clk_core is in
reset.

Dual-clock FIFOs and rings
--------------------------

A reset on one side must not invent or repeat an entry. The pointer
registers that cross are not cleared by a reset of one side alone. The side
that leaves reset copies the other side's synchronized pointer into its own
before it is enabled, so the FIFO restarts empty on both sides. A copy can
move a Gray pointer by more than one step, and the other side can sample a
mixture for a cycle. The frame markers' epoch makes that harmless, because
the read side discards every entry up to a marker of the current epoch.

The input ring restarts through the join protocol instead. Its counters
count rows within an epoch and are not used until ``stream_up`` rises.

Toggle handshakes
-----------------

A request toggle, its acknowledge toggle and the data held with them are
kept out of every single-domain reset. A pending transfer therefore
completes exactly once, or the receiver, if it is in reset, acknowledges it
with an explicit dropped flag. A dropped transfer is counted
(``dropped_count``) and never reported as served.

An earlier rule made a side in reset copy the other side's synchronized
toggle into its own. That rule invents records, as this case shows:

1. Request and acknowledge are both 0. The engine side raises the request to
   1 with a record held.
2. clk_ctrl samples the request, logs the record and sets the acknowledge
   to 1.
3. clk_core is reset before that acknowledge arrives. In reset it copies
   the synchronized acknowledge, still 0, so the request falls to 0.
4. clk_ctrl sees the request differ from its acknowledge, takes it as a new
   transfer, logs a second record and sets the acknowledge to 0.
5. The acknowledge of step 2 now reaches clk_core, which copies 1. clk_ctrl
   sees a new transfer again, and so on for as long as the reset lasts.

Every round trip logs a record built from the held or cleared data. A
zeroed locate record has score 0, which meets the reset value of
``WAKE_THRESHOLD``, so the false records can also assert WAKE_N. Under the
present rule the request stays at 1 through the reset, clk_ctrl logs the
record once in step 2, and the engine side finds request and acknowledge
equal when it leaves reset. If clk_ctrl is in reset instead, it answers
with the dropped flag and nothing is logged. Either way there is one record
or none.

The clk_core reset asserts asynchronously, so its clear reaches the result
crossing's arbiter flops at any time against the clock, while the toggle,
the held record and the lost flags keep their state. A clear that lands
just before an edge can be seen by some of those flops and not by others.
When the arbiter granted and sent in one cycle, a head's last record could
then be sent a second time, or a record sent torn. The arbiter therefore
only picks a head, into ``pick_valid`` and a pick register without reset,
and the send follows on the next edge from ``pick_valid`` alone. The held
record is loaded on every edge while the crossing is idle, with its select
from the pick register, and a stream's lost flag is cleared in the cycle
after the toggle moved. A clear near an edge then sends the whole record or
nothing. A record picked in the cycle before the clear is lost with its
head, as a record still in a head is. On the clk_ctrl side
``dropped_count`` counts from the registered dropped flag one cycle later,
because ``out_valid`` may clear while the counter samples it. The pick costs
one clk_core cycle a record. ``make formal`` proves the crossing under any
such view of either clear (``formal/xfer_reset``).

The skip toggle of a capture unit has no acknowledge. The toggle and the
frame number and verdict held behind it keep their values through a PCLK
reset, so a reset makes no skip record. The head's synchronizer and its
copy of the toggle follow the toggle while clk_core is in reset, so a skip
record that reaches the head during the reset is lost with the frames in
the engines, and none is made up once the reset ends.

Clock crossings
===============

Every pair of clocks is asynchronous except the four outputs of PLL B
(clk_hram, clk_hram_90, clk_hram_180 and clk_hram_270), which have fixed
phases (Interface timing, HyperRAM). The table
lists every crossing. Its bound is the largest routed delay from the
launching flop to the first flop of the receiving side. For Gray buses and
handshake data it is one period of the faster clock, so that a value never
overtakes the next one or the control that announces it. Paths from the
pins, and the resets that clk_ctrl asserts asynchronously into the reset
synchronizers of PCLK i and clk_core, have no bound, because their first
flop is a synchronizer.

============== ============== ================================================ ========
From           To             Scheme                                           Bound
============== ============== ================================================ ========
PCLK i         clk_core       input ring in a dual-clock EBR, Gray-coded row   11.1 ns
                              counters, ``stream_up`` and epoch synchronized
PCLK i         clk_core       skip toggle through two flops, frame number and  11.1 ns
                              verdict of the skipped frame held behind it
clk_core       PCLK i         ``ring_free`` in Gray code, epoch acknowledge    11.1 ns
PCLK i         clk_hram       pre-roll write queue, dual-clock FIFO in EBR     10.0 ns
                              with Gray write pointer and frame markers
clk_hram       PCLK i         pre-roll write queue, Gray read pointer          10.0 ns
PCLK i         clk_ctrl       toggle synchronizer for the clock monitor,       20.0 ns
                              handshake for frame count and errors
clk_ctrl       PCLK i         ``cfg_*``, quasi-static while ``cfg_valid``,     20.0 ns
                              with ``cfg_valid`` synchronized
clk_ctrl       PCLK i         ``MOTION_CONTROL`` ENABLE through two flops,     20.0 ns
                              SHIFT and RANGE quasi-static while ENABLE is
                              seen low
clk_ctrl       PCLK i         ``pclk_reset``, asserted asynchronously,         n/a
                              released through two PCLK flops
clk_ctrl       clk_core       quasi-static registers with an update            11.1 ns
                              handshake, load bus by a toggle per write,
                              result acknowledge
clk_ctrl       clk_core       sensor and soft resets (``pclk_reset`` into the  n/a
                              capture unit's clear synchronizer), asserted
                              asynchronously
clk_core       clk_ctrl       result records by toggle handshake, busy         11.1 ns
                              counters in Gray code, update and load
                              acknowledges
clk_ctrl       clk_hram       freeze, release and pre-roll start requests by   10.0 ns
                              handshake
clk_hram       clk_ctrl       pre-roll prefetch buffer (4 KB), dual-clock      10.0 ns
                              FIFO with Gray pointers, read on clk_ctrl
clk_hram       clk_ctrl       freeze state, last frames and ready by           10.0 ns
                              handshake
qspi_sclk      clk_ctrl       request toggle with command, address and write   20.0 ns
                              data held stable
clk_ctrl       qspi_sclk      acknowledge toggle with status and read data     20.0 ns
                              held stable (registers, records, pre-roll)
pads           clk_ctrl       CS#, RESET_N, SDA and SCL through two-flop       n/a
                              synchronizers, SDA and SCL also filtered
clk_hram       clk_hram_90    CK enable, from the falling edge of clk_hram to  6.75 ns
                              the rising edge of clk_hram_90 (synchronous)
clk_hram_90    clk_hram       read samples of capture phases 1 and 3           6.75 ns
                              (synchronous)
clk_hram_180   clk_hram       read samples of capture phase 2 (synchronous)    4.5 ns
clk_hram_270   clk_hram_90    read samples of capture phase 3 (synchronous)    4.5 ns
clk_hram       clk_hram_90,   DELAYF outputs (``pin_delayed``) into the phase  n/a
               _180, _270     1, 2 and 3 capture flip-flops, timed by nextpnr
                              from the rising edge of the I/O cell's clock
                              although no register launches them
============== ============== ================================================ ========

The PLL B crossings are synchronous and are checked against the real
phases, because nextpnr times each clock net against its own frequency and
not the phase between two nets. A rising-edge launch on clk_hram would
leave 2.75 ns to the next clk_hram_90 edge, so the CK enable is launched on
the falling edge of clk_hram, which gives 7.75 ns to the clk_hram_90 output
register. The phase 1 sample crosses to clk_hram 7.25 ns after its edge and
the phase 2 sample 5.0 ns after its edge. The phase 3 sample would have
only 2.25 ns to the next clk_hram edge, so it is first held on clk_hram_90,
5.0 ns later, and then crosses with phase 1. Each bound is the time between
the two edges less 0.2 ns of phase error (*assumed*), 0.5 ns of duty error
where a falling edge launches (*assumed*) and 0.3 ns of setup, and the hold
check takes the edge before the capture edge, moved by the same errors. The
DELAYF outputs are pad inputs whose sample point is set by training (see
HyperRAM below), so their rows carry no bound, and the routed I/O check
bounds the spread of each pin's four paths instead.

A sensor whose clock stops leaves its write side frozen, possibly after a
runt pulse. The capture side is reset and resynchronized when the clock
returns, and the read sides discard entries up to the next frame marker.

nextpnr ignores ``set_false_path``, so the flow checks the crossings in the
routed delays instead. The crossing list is kept in ``flow/crossings.tsv``.
``flow/check_cdc.py`` walks the SDF of the routed design and takes, for
every register input, the worst arrival from each clock edge of another
clock. The arrival is clock-to-output plus routing and logic delays, with
global clock nets at zero delay as nextpnr counts them. Every such input
must fall in exactly one row of the list. A row may be restricted to the
nets that the launching register drives, to the capturing cells or to
their pins, and then it takes its inputs ahead of the unrestricted row of
the same clocks. The asynchronous reset assertions, the DELAYF outputs, the
skip records and ``MOTION_CONTROL`` have restricted rows, so one path never
hides the others of its pair. The
check must fail the build on an input that no row takes, an input over its
row's bound and a row that takes no input. For the PLL B clocks it checks
routed setup and hold against the bounds above, and any other path between
two of them has no row and fails. At the
endpoint of the critical path that nextpnr reports for each pair of clock
edges, the walk's arrival must agree with nextpnr's within 0.05 ns.

``flow/check_sync.py`` (``make sync-check``, and a CI stage after synthesis)
checks the structure of every crossing in the synthesized netlist. The
domain of a flip-flop is its clock net, traced back through clock buffers to
a PLL output or a clock pin. A flip-flop that takes data from another domain
must be the first of two flip-flops of its own clock with no logic before it
or between them, and it may feed nothing but the data input of the second.
Otherwise its clock enable, its synchronous reset or its data logic must
come from such a synchronizer through at most two more flip-flops, as in a
handshake or a Gray pointer compare. An asynchronous reset from another
domain must end in a reset synchronizer.

A register that a reset of another domain clears asynchronously changes at
a time that its own clock does not set. The check therefore treats it as a
source in that domain for every register of its clock that the same reset
does not clear (``stream_up``, which the PCLK reset clears through
``up_clear_n``, is such a source for the scheduler). The clear of a register
is traced back through logic and through the reset synchronizer stages of
its own clock, and a register with no asynchronous clear is taken to be
cleared with most registers of its clock. Such a crossing must end in a
first flip-flop as above, because an enable cannot hold off a clear.

Each dual-clock EBR needs a Gray-coded pointer (a register with ``gray`` in
its name) synchronized each way in its own unit, and the first flip-flops of
the pointer take it straight from that register. The check fails on a
crossing that the list lacks. Pin inputs are checked only for listed rows,
and flash MISO counts as clk_ctrl data because the flash shifts it on MCLK.
The check cannot see whether held data stay stable, so those bounds rest on
the routed check above. Nor can it see whether a Gray pointer moves by one
code at a time.

Interface timing
================

nextpnr does not time the pins against external delays, so each external
interface has a budget here. Figures marked *assumed* come from typical
parts and must be checked against the chosen ones. The FPGA figures come
from two places. Routes inside the device are the routed delays of the
strict run of each image on the committed layout (``make pnr``, seed 1 with
the frozen shell, ``io.txt``, read from nextpnr's SDF; run R of the
place-and-route record, on commit d6b068d). A route runs from the pad through any
LUTs to the register, and a register's clock to out is part of it. The I/O
buffers and the I/O registers are the speed-8 figures of the Trellis
timing database, because nextpnr 0.11.1 gives them no delay. nextpnr also
routes the primary clock network with no delay, so the network itself stays
*assumed* (at most 4.0 ns from the global buffer to a register, and 0.30 ns
of skew between two registers). Where a figure has a range, the worse end
is taken.

Each side of the sensor and QSPI budgets leaves its routed figures a limit,
which is what remains when every other term is at its worst.
``flow/io_budgets.tsv`` lists the limits with their terms, and
``flow/io_timing.py`` compares every routed figure of those budgets with
its limit. ``make pnr`` and ``make pnr-seeds`` fail when a figure is
beyond its limit, and also when a budgeted pin reaches no register, or a
register of another kind, clock or edge than its budget assumes.

Sensors
-------

PCLK is at most 27.54 MHz (27 MHz with 2 % drift), a period of 36.3 ns. The
sensor launches data, HREF and VSYNC on the falling edge and the PIO input
register samples them on the rising edge, half a period (18.155 ns) later.
The routed figure is the data pad's route to its input register less the
PCLK pad's route to its global buffer, at the worst pin.

==================================================== =========
Setup item                                            ns
==================================================== =========
Half period                                           18.155
Sensor clock to data, at most (*assumed*)             -8.0
Board skew between PCLK and data (*assumed*)          -0.5
PCLK input buffer, LVCMOS18, least (database)         +1.145
Primary network, least (*assumed*)                    0.0
Data input buffer, LVCMOS18, most (database)          -1.237
Input register setup, IREG (database)                 -0.317
Limit on the routed figure                            9.246
Routed figure, both images (0.05 - 0.25)              -0.200
Setup margin                                          9.446
==================================================== =========

Hold has the other half period. The capture clock arrives at most 1.237 ns
(PCLK buffer) plus 4.0 ns (primary network, *assumed*) after the PCLK ball,
and the data at least 1.145 ns after their balls. Less 0.5 ns of board skew
and 0.258 ns of IREG hold (database), with a sensor hold time of 0 ns
(*assumed*), the PCLK route less the data route may reach 13.305 ns. It is
0.200 ns in both images, a hold margin of 13.105 ns.

HyperRAM
--------

The HyperRAM runs at 100 MHz with double data rate. PLL B divides its
500 MHz VCO by 5 into four clocks, whose rising edges the PLL places in VCO
periods (CPHASE, 2.0 ns) and eighths of a VCO period (FPHASE, 0.25 ns):

============= ======== ====== ====== =============================== ========
Clock         Output   CPHASE FPHASE Rising edge after clk_hram      Degrees
============= ======== ====== ====== =============================== ========
clk_hram      CLKOP    2      0      0                               0
clk_hram_90   CLKOS    3      3      2.75 ns                         99
clk_hram_180  CLKOS2   4      4      5.0 ns                          180
clk_hram_270  CLKOS3   5      7      7.75 ns                         279
============= ======== ====== ====== =============================== ========

The names keep the requirements' shifted copy of clk_hram, although
clk_hram_90 and clk_hram_270 sit 9 degrees past their quarter. We take the
rising edges of any two of the four outputs to lie within 0.2 ns of their
nominal distance (*assumed*). Release 1.1 was built with an 800 MHz VCO,
clk_hram_90 at 2.5 ns and no clk_hram_180 or clk_hram_270, and captured
reads on both edges of clk_hram and clk_hram_90. Its figures are kept below
for comparison. The worst widest runs and write margins of both designs
come from the tap-by-tap model (``python3 -m model.hram_eye``).

Writes
~~~~~~

DQ and RWDS are launched by ODDRX1F cells on clk_hram, beat 0 on the rising
edge and beat 1 on the falling edge. CK and CK# are forwarded by ODDRX1F
cells on clk_hram_90, so CK rises 2.75 ns into beat 0 and falls 2.75 ns
into beat 1. The falling edge of clk_hram ends beat 0 and the falling CK
edge at the ball is the sampling edge of beat 1, so both carry a duty error.
We take each to lie within 0.5 ns (5 % of the period) of its nominal place,
at the flip-flops for clk_hram and at the ball for CK, which adds the
ODDRX1F and the LVCMOS18 driver to clk_hram_90 (*assumed*). We found no
duty-cycle figure for the ECP5 PLL outputs, the primary clock tree or the
LVCMOS18 driver in the Trellis database or in the documents we could
search. A CK pulse width of 4.5 ns at 100 MHz is what a HyperBus host
guarantees (AM654x, AM652x Sitara Processors data sheet, HyperBus timing),
so a HyperRAM has to accept it, but that is not an ECP5 figure. The phase
error moves both CK edges against the beats.

==================================================== ======== ======== ======== ========
Write item, ns                                       Rising   Rising   Falling  Falling
                                                     setup    hold     setup    hold
==================================================== ======== ======== ======== ========
CK edge to the beat change                           2.75     2.25     2.75     2.25
Device input setup or hold (*assumed*)               -1.0     -1.0     -1.0     -1.0
ODDRX1F output skew, routed and database             -0.004   -0.004   -0.004   -0.004
Primary clock skew between I/O cells (*assumed*)     -0.30    -0.30    -0.30    -0.30
Board skew (*assumed*)                               -0.2     -0.2     -0.2     -0.2
Phase of clk_hram_90 against clk_hram (*assumed*)    -0.2     -0.2     -0.2     -0.2
Falling edge of clk_hram, duty error (*assumed*)     0        -0.5     -0.5     0
Falling CK edge at the ball, duty error (*assumed*)  0        0        -0.5     -0.5
Margin                                               1.046    0.046    0.046    0.046
==================================================== ======== ======== ======== ========

The write margin is thin. Three sides keep 46 ps, and the budget holds only
while the assumed figures hold: any one of the duty errors, the phase error,
the clock skew or the board skew that is 46 ps worse than assumed makes it
negative. The placement of CK does not limit it. The three sides that lose
a duty term can all be met only while CK lies between 2.704 and 2.796 ns
after clk_hram, a window of 92 ps, and 2.75 ns is its middle. With an
800 MHz VCO the nearest phases are 2.656 and 2.812 ns, both outside the
window, which is why PLL B runs at 500 MHz. Margins in ns by the fine phase
of clk_hram_90 (CPHASE 3), with the worst widest read run of the same
phase (below):

====== ======== ============ ===========
FPHASE CK at    Least write  Read run
====== ======== ============ ===========
0      2.0      -0.704       24 taps
1      2.25     -0.454       29 taps
2      2.5      -0.204       34 taps
3      2.75     0.046        29 taps
4      3.0      -0.204       24 taps
5      3.25     -0.454       19 taps
====== ======== ============ ===========

Release 1.1 has CK at 2.5 ns, -0.004 ns on the setup of the falling edge
without the phase error and -0.204 ns with it. Command-address beats use the
same cells and the same budget.

A launch without duty terms of clk_hram and clk_hram_90 is not built. DQ
and RWDS would be launched and CK toggled by single-rate output registers
on the rising edges of two 200 MHz outputs of an 800 MHz VCO, CK 2.5 ns
after the data. Only the CK driver's 0.5 ns would remain, and the least
margin would be 0.296 ns (model). It costs a 200 MHz fabric domain for the
output registers, their enables and the beats of the sequencer, and
clk_hram_90 would lose its role in CK forwarding.

Reads
~~~~~

On reads the device drives DQ and RWDS edge-aligned, tCKD after CK, with
tCKD from 1 to 7 ns (*assumed*). That spread is wider than a beat, so the
capture point is trained. Each DQ pin and RWDS has an input delay (DELAYF,
taps 0 to 127 of 25 ps, so 0 to 3.175 ns, *assumed*). The delayed input is
sampled by four fabric flip-flops on the rising edges of clk_hram,
clk_hram_90, clk_hram_180 and clk_hram_270 (phases 0 to 3 at 0, 2.75, 5.0
and 7.75 ns). An IDDRX1F cannot be used, because an ECP5 I/O cell clocks
its DDR input and output from one clock and would offer only the two
clk_hram edges.

A capture edge with delay d samples the pin d earlier, so each edge reaches
the 3.175 ns of pin time before it. Phase 0 reaches -3.175 to 0 ns, phase 1
-0.425 to 2.75 ns, phase 2 1.825 to 5.0 ns and phase 3 4.575 to 7.75 ns.
Phase 0 overlaps phase 1, and phase 2 phase 3, by 0.425 ns. The other two
overlaps are 0.925 ns. Every position of the cycle can be sampled from one
edge or two. The eye position is the time after a rising edge of clk_hram
at which a pin changes to beat 0 at its DELAYF, which is tCKD plus the CK
output path, the board and the input path, taken modulo the cycle, so the
tCKD range only moves the eye around the cycle and every eye position gets
the window below. Whole cycles of latency are taken up by RWDS framing, and
the captured RWDS marks valid beats, so a device that pauses in mid-burst
is handled. We take the device to pause a read at most once a burst, for at
most 12 CK, the doubled initial latency (*assumed*).

A read of N words keeps CS# low for N + 16 cycles, plus the cycles that the
capture takes to frame the last word (about 5), plus its pauses.
For 256 words the unit bench measured 2.77 us without a pause, 2.89 to
2.90 us with one pause of up to 12 CK (``hram_eye_pause_tckd_7ns_7000ps``)
and up to 3.14 us where a burst pauses several times for up to 4 CK
(``hram_device_tckd_*``), on the release 1.1 capture.
The sequencer cuts a read off once it has sent N + 64 clocks after the
first data clock without framing N words (HyperRAM design note, HyperRAM
transactions). CS# is therefore never low for more than N + 80 cycles,
which is 3.36 us for 256 words and leaves 0.64 us of tCSM (4 us,
*assumed*). The pauses of one burst may add up to about 58 CK, and a read
that needs more ends as a read error, after which the unit trains again.

Both beats of a word are taken at one tap, by phases p and p + 2, which are
5.0 ns apart whatever the duty cycle, give or take the phase error between
their two clocks. The eye must hold the flip-flop's setup and hold (1.0 ns,
*assumed*). Drift after training is not taken from the eye, because eye
tracking (below) follows it and keeps k = 4 passing taps on each side of
every lane's setting. A lane is set to tap ``b + n / 2`` (rounded down) of
a widest run of n taps from tap b, so training asks for at least
2k + 1 = 9 taps on one capture pair, which puts both probes of the tracking
inside the run.

Only the CK high time at the device depends on duty cycle, because the
device turns data over tCKD after each CK edge and beat 0 lasts as long as
CK is high. We take the same 0.5 ns as in the write budget (*assumed*):

======================================================= ===============
Read item                                                ns
======================================================= ===============
Beat                                                     5.0
DQ to RWDS skew, tDSS and tDSH (*assumed*)               -1.6
Flip-flop setup and hold (*assumed*)                     -1.0
CK high time at the device, duty error (*assumed*)       -0.5
Passing region of a pin, L                               1.9
Smaller overlap of adjacent capture edges, o             0.425
Spread of one pin's paths to its four flip-flops, s      0.9
(*assumed*)
Widest run at the worst eye position, (L + o - s) / 2    0.7125
Widest run at the worst eye position, model              0.725 (29 taps)
Run that training requires, 2k + 1 taps                  0.225 (9 taps)
Margin, model                                            0.5 (20 taps)
======================================================= ===============

The spread s is the routed part, the largest difference between the
routed delays from one DELAYF to its four flip-flops, at most 0.7 ns, plus
the 0.2 ns of phase error between two of the four clocks (both
*assumed*). The model takes both beats at one tap, DQ invalid for 2.6 ns
around each change (the skew and the setup and hold above), the routed
spread added to the paths of every subset of the four phases, the phase
error added to every subset of the clocks, every eye position of the cycle
in steps of 10 ps, and each duty term at -1, 0 and +1 times its bound. The
worst widest runs are:

========================= =============== =================
Duty error of each edge   Release 1.1     Rising edges
========================= =============== =================
0                         44 taps         39 taps
0.05 ns                   41 taps         38 taps
0.1 ns                    38 taps         37 taps
0.2 ns                    32 taps         35 taps
0.5 ns                    14 taps         29 taps
========================= =============== =================

Release 1.1 has three duty terms (the falling edges of clk_hram and
clk_hram_90, and the CK high time). Its column matches the throwaway model
that these budgets first used, which put 0.9 ns on phases 1 and 3 or on 0
and 2 only. Its worst case at 0.5 ns is the eye position 2.15 ns, with
clk_hram falling 0.5 ns early, clk_hram_90 falling 0.5 ns late, CK high
0.5 ns short, clk_hram_90 late by the phase error and the routed spread on
phase 2, where the widest run is taps 0 to 13 of phase 2. The rising-edge
capture's worst case is the eye position 2.28 ns with CK high 0.5 ns short,
clk_hram_270 late by the phase error and the routed spread on phase 2,
where the widest run is taps 0 to 28 of phase 2.

Against its 41 taps, release 1.1 is 27 taps short at 0.5 ns (the arithmetic
of its budget gave -0.94 ns), and it holds only while each of its three
edges stays within about 0.05 ns of its place. The rising-edge capture keeps
20 taps over the 9 that training asks for, and its margin depends on the
duty cycle only through the CK high time. Its worst run falls by 5 taps for
each FPHASE step away from 2.5 ns, because the smaller overlap shrinks by
0.25 ns, which the phase table above shows. RWDS has no skew against
itself, so we take its passing region to be at least L (*assumed*). Every
routed run fails when one pin's delays from its DELAYF to its four
flip-flops differ by more than 0.7 ns (``io.txt`` of ``make pnr``, from
nextpnr's SDF).

RWDS is trained first and each DQ pin then samples at its own offset of -2
to +2 capture edges from RWDS. With its taps, a DQ pin reaches from 5.0 ns
before the RWDS sample point to 5.0 ns after it, wherever the RWDS tap sits.
A DQ passing region lies inside the RWDS beat that frames it, at most
3.2 ns from the RWDS sample point, which leaves 1.8 ns for differences
between the input paths of the pins.

Training writes a 32-word pattern at byte 0x708000 and reads it back once
per step. RWDS is scanned over 4 phases of 128 taps (512 reads) and the
eight DQ pins together over 5 offsets of 128 taps (640 reads). Each lane is
set to the middle of its widest run, and a widest run under 9 taps restarts
training from the device reset. The whole sequence, with the RESET# pulse
and wait, takes about 1.0 ms.

Eye tracking
~~~~~~~~~~~~

Once trained, the unit checks every lane's eye between transactions. Every
32,768 clk_hram cycles (327.68 us) it runs a probe round, which reads the
training pattern twice, first with every lane's tap moved k = 4 taps up
from its setting and then k taps down, and puts the taps back. RWDS and
each DQ pin are judged on their own:

* A probe read in which RWDS reads high where a second beat should be fails
  RWDS on that side and judges no DQ pin. Otherwise RWDS passes, and a DQ
  pin fails on that side if any of its bits differs from the pattern.
* A probe read that ends short without such an RWDS reading was cut by the
  device. The round is dropped and run again at once with no tap moved.
* After both probes are judged, a lane that failed only upwards moves its
  setting one tap down, and one that failed only downwards one tap up.
* A lane that failed on both sides, or whose new setting is below k or above
  127 - k, ends the round as a read error, after which the unit trains
  again.
* When a lane moved, the round is run again at once, up to k rounds in a
  row, and k dropped rounds in a row are a read error. A round that is not
  dropped ends the row of dropped rounds, so a chain holds at most k moved
  rounds and k - 1 dropped rounds before each of them and after the last,
  19 rounds in all, or about 3,300 cycles with the drain engine held. The
  interval then starts again from the end of the last round.

Taps move only while no read is in flight. A round starts when the drain
engine and the sequencer are idle, and it is taken ahead of the next write
burst or prefetch read. Without pauses a round takes 177 cycles when it
starts from the interval and 173 when it repeats: two reads of 32 words
(55 cycles each from the request to its end), three shifts of k, 2k and
up to k + 1 taps at 2 cycles a tap, three settling times of 8 cycles, and
4 cycles of quiet before the first. One round takes 0.54 % of the link's
time, 0.76 MB/s of the 140 MB/s usable, two in a row 1.50 MB/s and four
2.97 MB/s, against 65 MB/s spare above the 55 MB/s of writes and 20 MB/s of
host reads.

A passing round leaves at least k taps on each side of every setting. Drift
of one pin against the others, such as DQ against RWDS, is followed up to k
taps (0.305 ns/ms) an interval, and at one tap an interval (0.0763 ns/ms)
every setting keeps at least k - 1 = 3 taps on each side. Drift common to
RWDS and DQ is followed only up to k / 2 = 2 taps an interval
(0.153 ns/ms), where the four rounds of an interval are all used and the
settings keep 2 taps. RWDS reaches the edge of its run first and fails its
probe on that side, so DQ is not judged there and moves a round later. At 3
taps an interval a DQ setting leaves its run within five intervals without
a read error (model). Separate probe reads for RWDS and for DQ would follow
k taps of common drift, but they take four reads a round (about 290 cycles,
0.9 % of the link) and a second judgement of every lane, and we have not
built them. We assume drift after training of at most 0.05 ns/ms
(*assumed*), two thirds of a tap an interval. Faster changes, such as a
supply step, are not followed and are not in the budget.

Tracking moves taps and never changes a lane's phase, which is a known
weakness. A lane whose run reaches tap 0 or 127 is cut by the tap range, so
after n - 2k taps of drift in one direction, 21 taps (0.525 ns) for the
worst run of 29, its setting falls below k or above 127 - k and the unit
trains again, although the neighbouring capture pair may by then hold a
wide run. Such runs are usual, and the model's worst run above, taps 0 to
28, is one. A retraining takes about 1 ms. The queues are
not drained meanwhile, so a queue at the worst measured 458 bytes fills its
2,048 bytes after 58 us at the peak line rate, and every active stream
loses the rest of its frame. The prefetch buffer empties when
``hram_ready`` falls, so a host pre-roll read gets no data until training
ends.

The unit bench must show, for every eye position across a whole 5 ns beat
in steps of at most 0.1 ns, at tCKD of 1, 4 and 7 ns (at least 153 runs),
that ``hram_ready`` rises within 1.2 ms of the reset release and that a
written pattern then reads back without error. The device model delays
read DQ and RWDS together by the eye position, and holds DQ invalid for
2.6 ns around each change, which stands for the skew and for the setup and
hold that simulated flip-flops lack, so that each DQ passing region is
2.4 ns, the L of the budget without its duty-cycle rows. Since s is zero and
the clocks are exact in simulation, the widest run of every lane must then
be at least 54 taps on the rising-edge capture, which is (2.4 + 0.425) / 2
ns in whole taps less one at each end (59 taps on release 1.1). The bench
must also show that DQ moved against RWDS at one tap an interval, up to
1.0 ns each way, and DQ and RWDS moved together at 2 taps an interval, read
back without error or retraining at an eye position whose settings lie at
least 1.0 ns of taps from both ends of the tap range (a lane nearer an end
trains again, as the tracking rules say), and that a lane moved by more than
its run between two rounds trains again.

QSPI
----

SCLK runs at up to 50 MHz in SPI mode 0, with a duty cycle of 45 to 55 %.
The host launches on the falling edge and the target samples on the rising
one. The target launches read data on the rising edge on which the host
samples the previous nibble, so its output path has a full SCLK period.
Routed figures are from the SCLK pad to its global buffer and from the
register's clock to the pad, clock to out included, at the worst pin.

==================================================== =========
Output item                                           ns
==================================================== =========
SCLK period                                           20.0
Board delay, host to FPGA and back (*assumed*)        -1.0
SCLK input buffer, LVCMOS33, most (database)          -0.970
Primary network, most (*assumed*)                     -4.0
Output buffer, LVCMOS33, most (database)              -2.193
Host setup (*assumed*)                                -3.0
Limit on the routed figure                            8.837
Routed figure, classify (0.25 + 2.456)                2.706
Setup margin                                          6.131
==================================================== =========

The first nibble of a read leaves with its output enable, whose buffer
takes at most 2.542 ns (database), so the enable path's limit is 8.488 ns.
Its routed figure is 3.989 ns in the classify image, a margin of 4.499 ns.
Output hold is the shortest of the same path. The routed figure must stay
above the host hold (1 ns, *assumed*) less the least SCLK and output
buffers (0.921 and 1.819 ns), that is above -1.740 ns. It is 2.080 ns, a
margin of 3.820 ns.

On input the target samples on the rising edge, after the SCLK low time,
which is 9.0 ns at 50 MHz and a 45 % duty cycle. The routed figure is the
data pad's route through any LUTs to an SCLK register, less the SCLK pad's
route to its global buffer.

==================================================== =========
Input item                                            ns
==================================================== =========
SCLK low time at 45 % duty                            9.0
Host clock to out (*assumed*)                         -4.0
Board delay (*assumed*)                               -0.5
Data input buffer, LVCMOS33, most (database)          -0.970
SCLK input buffer, LVCMOS33, least (database)         +0.921
Primary network, least (*assumed*)                    0.0
Limit on the routed figure                            4.451
Routed figure, classify (qspi_io[0], 0.944 - 0.25)    0.694
Setup margin                                          3.757
==================================================== =========

Each data pad feeds two flip-flops on SCLK's rising edge and no logic: the
input register that the shift logic reads and the register that holds a
write's last nibble, both in a block of their own beside the pads
(floorplan, ``qspi_pads``). In the locate image the routed figure is
0.697 ns, a margin of 3.754 ns. Hold has the SCLK high time, 9.0 ns, less
the most SCLK buffer and primary network (0.970 and 4.0 ns) and the
flip-flop hold (0.232 ns), plus the least data buffer (0.921 ns), so the
SCLK route less the data route may reach 4.719 ns. It is -0.378 ns, a
margin of 5.097 ns.

Configuration flash
-------------------

The loader drives MCLK through USRMCLK at 25 MHz, toggled by clk_ctrl every
cycle, and reads with fast read (0x0B, eight dummy clocks). MOSI changes on
the falling edge of MCLK, which gives the flash half a period (20 ns). MISO
is sampled by clk_ctrl on the edge that makes the next falling edge of MCLK,
one full MCLK period (40 ns) after the launching edge. That period covers
the USRMCLK path (8 ns, *assumed*), the flash's clock to output (8 ns,
*assumed*), the board (1 ns) and the input register (1 ns), with 22 ns
left. Hold rests on the flash output hold (0 ns, *assumed*) plus the
shortest USRMCLK path, at least 2 ns (*assumed*).

I2C
---

Each sensor's I2C master runs in standard mode (100 kHz) or fast mode
(400 kHz), with SCL made from clk_ctrl by counting 500 or 125 cycles a bit.
In fast mode SCL is low for 70 cycles and high for 55, because an even
split (1.25 us low) would break the 1.3 us minimum low time. Standard mode
splits evenly. SDA changes in the middle of the low time. Both lines are
open drain with board pull-ups, and 2.2 kohm on 50 pF (*assumed*) gives a
rise time of about 95 ns, inside the 300 ns of fast mode. The master reads
SCL back through its synchronizer and waits while a sensor stretches the
clock.

Device resources
================

An engine has 47 EBRs and 36 multipliers:

* 16 EBRs of weights, two banks of 8 in 512x36 mode
* 3 EBRs of parameters (see Store maps)
* 28 EBRs of activations, 14 per stream slot, because each slot's rings
  need up to 28,672 bytes
* 32 lane multipliers and two requantizers of two multipliers each.

======================================== ===== ========= ======== ========
Unit                                     Count EBR each  EBR      MULT18
======================================== ===== ========= ======== ========
Capture, binning and input ring          6     2         12       0
Engine with its scheduler                3     47        141      108
Head                                     3     0         0        6
HyperRAM unit (six queues, read FIFO)    1     8         8        0
Host unit                                1     4         4        0
Loader                                   1     2         2        0
Total                                                    167      114
Device                                                   208      156
======================================== ===== ========= ======== ========

That is 80 % of the EBRs and 73 % of the multipliers. The head keeps its
pool sums in LUT RAM, which frees the two EBRs per head of the plan for the
third parameter EBR. An engine and its
head take 38 multipliers, inside one DSP row of 52. The logic is estimated
at about 48,000 of 83,640 LUTs (57 %). The first synthesis gives the real
counts.

Pins, clocks and floorplan
==========================

The pin and bank plan, the clock and reset plan and the floorplan are part
of the hand-off and are given in the floorplan notes. In summary:

* The sensors are 1.8 V, L0 to L2 in banks 7 and 6 on the left and R0 to R2
  in banks 2 and 3 on the right. Each sensor has its 15 pins in one bank
  with PCLK on a PCLKT pin of that bank.
* The HyperRAM has bank 0 (1.8 V) on the top, and the QSPI host link,
  WAKE_N, RESET_N and clk_ref have bank 1 (3.3 V) beside it. The
  configuration flash is on bank 8.
* PLL A makes clk_core and clk_ctrl, and PLL B clk_hram, clk_hram_90,
  clk_hram_180 and clk_hram_270, from the 25 MHz clk_ref. With the six
  PCLKs, qspi_sclk and clk_ref itself that is 14 global nets of 16 (12 in
  release 1.1, which has no clk_hram_180 or clk_hram_270). No clock is
  divided. The flash MCLK and the I2C SCL are registered data.
* PLL A sits at the upper right, where clk_ref arrives, and PLL B at the
  upper left beside the HyperRAM bank, with clk_ref brought to it on a
  primary clock.
* Engine ``i`` is placed in its own band of EBR and DSP rows, full width in
  those rows, and the shell holds the side strips, the top strip and the
  bottom rows, with shell memories in EBR row 82. The locate image must
  reuse the shell placement of the classify image unchanged.

The reset plan is the Resets section above.

Model output files
==================

The model writes a case folder that the testbench reads. All numbers are
decimal unless marked hex, and fields are separated by one space.

``image.hex``
  The weight image, one byte a line in two hex digits (``$readmemh``).

``sensor<i>.hex``
  The raw Bayer frames of sensor ``i``, frames back to back, one byte a line
  in two hex digits, each frame ``4*W_in x 4*H_in`` bytes in raster order.

``rows.txt``
  One expected row a line, in the order that the model computes them::

      B <stream> <frame> <row> <bytes> <hex>
      L <stream> <frame> <layer> <row> <bytes> <hex>

  ``B`` lines are binned rows as written to the input ring (unsigned bytes,
  480 for a full row). ``L`` lines are the rows that layer ``layer`` writes,
  in ring byte order (``W_out * Cout`` bytes, the last layer included). The
  hex string has two digits per byte, byte 0 first.

``records.txt``
  One expected record a line: ``<stream> <frame> <w0> <w1> <w2> <w3>`` with
  the four words as eight hex digits each, the wake bit computed with the
  reset values of the wake registers.

``case.txt``
  ``key value`` lines: network name, head kind, streams, first and last
  frame, sensor window, line and frame timing, and the scene seed. A case
  made with ``--send-frames`` also has ``distinct_frames``: the sensor files
  and expected rows hold that many frames, and frame ``n`` shows the scene of
  frame ``n mod distinct_frames``.
