================
Inference engine
================

The engine runs the layer table for the two stream slots of its sensor
pair. Each cycle one activation byte is broadcast to 32 lanes and each lane
multiplies it by its own weight byte. A pass of ``k * k * Cin`` cycles
leaves 32 accumulators, which move to a shadow bank at the end of the pass.
Two requantizers drain the shadow bank at two channels a cycle while the
next pass runs. One task at a time, a row or an equal chunk of a row of one
layer of one stream slot, is fed to the lanes by the pass issuer, and the
row scheduler picks the next task while the current one runs.

============================ =================================================
Module                       Contains
============================ =================================================
``aq_engine``                load-bus decode, operand alignment, busy counter
``aq_scheduler``             stream slots, readiness scan, next-task slot, jobs
``aq_layer_table``           layer table in LUT RAM, chunk widths
``aq_state_store``           row state of the 32 (stream slot, layer) pairs
``aq_issue``                 pass issuer
``aq_act_store``             output rings, operand mux, input ring port
``aq_weight_store``          weight words
``aq_param_store``           bias, M and n of every output channel
``aq_lanes``                 32 lanes and the shadow bank
``aq_mult``                  MULT18X18D with its output register
``aq_requant``               one requantizer, two instances
``aq_drain``                 pass queue, drain counter, ``wr_*`` and ring writes
``aq_engine_pkg``            types shared by the units above
============================ =================================================

Datapath
========

Cycle 0 below is the issuer's counter cycle of one tap. Every stage is a
register, so each route between the EBR rows, the DSP row and the fabric
has a cycle of its own.

===== ========================================= ==============================
Cycle Activation                                Weight
===== ========================================= ==============================
1     byte address = row base + column, pad     word = weight base + tap
2     EBR address and ``ring_addr``             word register
3     EBR read                                  EBR address
4     EBR output register                       EBR read
5     one byte of each group of four EBRs,      EBR output register
      both input ring bytes
6     group, input ring byte or zero            bank select
7     lane operand register                     lane operand register
8     product register                          
9     accumulator                               
===== ========================================= ==============================

The shadow bank takes the accumulators at the end of cycle 9 of the pass's
last tap, and the drain runs in the 16 cycles after it. A requantizer takes 10
cycles, and ``wr_*`` is registered once more, so the last byte of a pass
leaves 36 cycles after the pass's last tap. The input ring byte of layer 0
has its bit 7 inverted in cycle 6, and a padding tap is zeroed there. Both
streams' input ring bytes are registered in cycle 5 and the stream is
picked in cycle 6, because the input ring EBR sits in the capture unit's
region and its read data must enter a register first.

A lane is one MULT18X18D and a 25-bit accumulator in fabric. Yosys 0.69
packs no register into the block, so ``aq_mult`` instantiates it with its
output register on clk_core and the product leaves the block 0.58 ns after
the clock edge, against 3.07 ns from the operands of the unregistered
block (speed 8 timing database). The operand registers stay in fabric. The
routes to and from the block then lie on two register-to-register paths,
which keeps the block's place on the DSP row off the critical path. The
requantizer's two blocks are built the same way. The activation byte leaves
one register for all 32 lanes. That route has slack at 120 MHz, so no
copies were needed.

A pass reads input channel ``ci = t mod Cin`` at tap ``kx = (t / Cin) mod k``
and ``ky = t / (k * Cin)``. Within one ``ky`` the bytes are consecutive in
the ring, so the issuer adds a running column offset to the base address
of that input row. A task loops over the pixels of its chunk and, inside a
pixel, over the output-channel groups. Weight word ``w`` of a layer is
``weight base + g * k * k * Cin + t``, the order the model builds.

A pass shorter than 16 cycles (only a 1x1 layer 0, 3 taps) is padded to
16 cycles with its taps at the end. The drain of one pass takes 16 cycles,
and two shadow loads must be at least that far apart even when a short
pass follows a long one. No legal layer other than a 1x1 layer 0 is padded,
so every other pass runs with no lost cycle.

Requantizer
-----------

The requantizer follows the specification's Layer arithmetic exactly, which
is the requantization of Algorithm and architecture optimization for fast
object detection on DAC-SDC 2019 (HiPU), Pynq technical article, 2020,
section 2.3.

1. ``acc + b`` is summed in 29 bits and saturated to 27 bits.
2. ``t[16:0]`` (unsigned) and ``t[26:17]`` (signed) each take one
   MULT18X18D with M, and the two products are added with the upper one
   shifted by 17.
3. The product is shifted right by ``n - 1`` in two stages of 8 and 1 bits.
   Adding 1 and shifting once more gives ``(q + 2^(n-1)) >> n``, and
   ``n = 0`` bypasses both.
4. ReLU and the clamp to -128 to 127 come last.

The bias is kept in 28 bits, clamped at load. Because ``|acc| < 2^24``, a
bias beyond ±2^27 saturates ``acc + b`` to the same end as the full int32
value, so the result is exact for every bias.

Stores
======

=============== ===== ======================= ======================= =====================
Store           EBR   Mode                    Port A                  Port B
=============== ===== ======================= ======================= =====================
Weights         16    PDPW16KD, 512 x 36      load write              lane read
Parameters      3     DP16KD, 1024 x 18       load write, requant 0   requant 1
Activations     28    DP16KD, 1024 x 18       requantizer pair write  operand read
Layer table     0     LUT RAM, 16 entries     load write              scan and job reads
Row state       0     LUT RAM, 32 x 126 bits  job write               scan or job read
=============== ===== ======================= ======================= =====================

The engine therefore takes 47 EBRs and 36 MULT18X18D. All stores are
inferred, so Verilator and Icarus simulate plain RTL.

* The weight and activation stores follow the specification's Store maps.
  The activation store writes one 16-bit word a cycle, the two channels of
  the requantizer pair, because a stored layer has 32 or 64 channels and an
  even ring base. It reads one byte a cycle.
* The specification maps the parameter store to two EBRs in 512x36 mode
  with both ports read. An ECP5 EBR has only one read port in 36-bit mode,
  and two 1024x18 EBRs give 72 bits a cycle against the 100 bits of two
  entries. We use three 1024x18 EBRs. EBR 0 holds ``bias[17:0]``, EBR 1
  ``{n, bias[27:18]}`` and EBR 2 ``M``, and an entry is written whole when
  its second load word arrives, because the image puts the bias word
  first.
* The parameter EBRs carry Yosys's ``no_rw_check``. A read that meets a
  load write returns undefined data, which is harmless because no task
  runs during a load. Without it each EBR is duplicated.
* The layer table, the row state and the chunk widths are not reset, like
  the EBRs, so they survive an engine reset together with the weights.
* The load bus and ``image_valid`` come from the loader's region and enter
  registers of the engine's own band (``bus_*`` and ``image_seen``). These
  carry ``keep``, so that synthesis leaves one copy in each band. The
  write enable register is reset with the engine, so no store is written
  during an engine reset, and the head of the band answers the loader
  (Shell: clocks, capture and loader, Load bus crossing).

Row scheduler
=============

Row state
---------

Each (stream slot, layer) pair holds the fields below in LUT RAM. Row
indices are continuous, ``f * H + y`` from the join, kept modulo 2^16 and
compared by signed difference. Slot numbers step with their row and wrap at
``slots``, so a ring address is never computed from an index.

============== ==== ==========================================================
Field          Bits Meaning
============== ==== ==========================================================
rows           16   next output row
out_slot       8    its ring slot
out_off        15   its byte offset in the ring, ``out_slot * row_bytes``
out_row        8    its row within the frame
out_frame      16   frames finished since the join
next_x         8    first pixel of the next chunk
need           16   lowest input row still needed
need_slot      8    its slot in the producer's ring (the input ring for layer 0)
need_off       15   its byte offset in that ring
in_base        16   continuous index of input row 0 of the current frame
============== ==== ==========================================================

Layer 0's producer is the capture unit's ring of four 512-byte slots. Its
row count is the capture unit's count within the epoch, so input row ``r``
sits in slot ``r mod 4`` with ``r`` counted from the join.

Scan
----

The scan reads one pair a cycle, stream slot 0 then 1, layers 0 to the last,
through a pipeline of five stages. Stage 2 takes the producer's row count
from the previous entry, or the input ring count for layer 0, and stage 3
the consumer's ``need`` from the next entry, so each entry is read once.

* A pair is ready when its stream slot is live, its tag is current, every
  row of its window exists (``rows(l-1) - in_base > min(H_in - 1, y*s + p)``)
  and, unless it is the last layer, ``rows - need(l+1) < slots``.
* A pair whose task has ended but not yet written back is skipped.
* For the running pair the candidate is its next chunk, which is ready at
  once, or its next row checked with ``rows + 1`` and the advanced row and
  frame base.
* The rank is {guard, stream preference, layer, slot 0} compared as one
  7-bit key. The guard is set for layer 0 of a stream slot whose input ring
  holds three complete rows that are not released. The stream preference
  goes to the slot whose oldest unfinished frame ended first, or to the
  only one that ended, or else to the one whose row 0 came first. Each slot
  keeps the row-0 and end times of its two oldest unfinished frames from a
  26-bit cycle counter.

A sweep of ``n`` layers takes ``2n`` cycles, and its winner reaches the
next-task slot six cycles after the last read. It replaces the slot's
candidate when the slot is empty or the winner outranks it.

Jobs
----

One job sequencer owns the write port of the row state and the second
read port of the table. It takes one job at a time, in this order of
priority.

=========== ============================================================ ============
Job         Work                                                         Cycles
=========== ============================================================ ============
Completion  after the task's last byte, advance ``rows``, slot, frame    5, or 6 +
            and ``need``, or ``next_x`` for a chunk, and write back      rows released
Scrub       zero the 16 entries of a cleared stream slot                 16
Prepare     build the slot's task, with window rows and padding,         14, or 15 +
            column offset and weight, parameter and output bases         rows released
=========== ============================================================ ============

A prepared next-row candidate of the running pair is built from the state
advanced as its completion will advance it, unless that completion has
already been written. Up to two ended tasks wait for their completion, so
a third task waits to start only when two tasks shorter than the drain
latency run back to back, which no legal full-size layer does.

The start is decided one cycle ahead and registered, so the issuer's
enables see a short path. A task that is prepared before the running one
ends starts in the cycle after its last tap.

Chunks
------

When the table is loaded and ``image_valid`` rises, the table derives a
chunk width for every layer, the largest divisor of ``W_out`` whose pass
cycles fit in 16,320 cycles. The 64 cycles below the specification's
16,384 cover the drain and write-back after the last tap. No task starts
before the derivation ends, which takes at most a few hundred cycles a
layer. Locate layer 1 gives two chunks of 40 pixels, and no other layer of
the specification's networks is split.

Stream slots
------------

``stream_up``, ``stream_epoch`` and ``ring_rows`` pass two flops, because
``stream_up`` can fall asynchronously when the capture unit loses PCLK.
Only the second and later flops feed logic.

* A fall of ``stream_up`` clears the slot. So does an epoch that differs
  from ``stream_epoch_ack`` while ``stream_up`` is low, and that clear ends
  with the acknowledge. A clear increments the slot's 4-bit tag, pulses
  ``stream_clear``, brings ``ring_free`` back to 0 and scrubs the row state
  before the acknowledge.
* The clear is a register, computed a cycle ahead from the next values of
  the registers that its expression reads, so that its loads at the far
  side of the engine (the drain's stale check, the free-slot and tag
  registers) start from a flip-flop. The end of the scrub, which the
  expression reads, is a flip-flop too, set in the scrub's fifteenth cycle,
  so the clear's cone holds no counter compare. ``make formal`` proves by
  induction that both registers equal their expressions in every cycle out
  of reset, and that a slot is neither joined nor live while its scrub is
  requested or running.
* The running task compares its tag every cycle and stops at its next pass
  boundary when the tag is stale. Its remaining bytes and its completion
  write nothing, and a next-task slot with a stale tag is emptied.
* A slot runs only after the engine has cleared and acknowledged it since
  its own reset.
* ``ring_free`` counts up by one a cycle towards the rows that layer 0 has
  released, and never past the rows that have arrived, because a 1x1
  stride-2 layer 0 and every frame end release a row before the capture
  unit has written it. Its Gray code therefore changes in one bit a cycle
  across the crossing to PCLK. After a clear it counts on round to 0, and
  the slot's scrub, and with it the acknowledge, waits until it is 0.
* The count is kept in Gray code, with a power-up value of 0 and no reset,
  and a register decodes it to ``ring_free``. It holds from the assertion
  of the engine reset until 256 cycles after its release, so that the
  asynchronous assertion can catch only one changing bit, and the capture
  unit, which sees the reset through its PCLK synchronizer up to three
  edges later, compares every row start until it has dropped the stream
  with the count of before the reset. 256 cycles (2.8 us) cover three
  edges of a PCLK down to 1.1 MHz. The count then runs on to 0 as after a
  clear. The capture unit's registered copy and its Gray code take no
  reset either.

Results
=======

Simulation
----------

We ran the engine in Verilator, and the test case in Icarus as well, in a
development harness that is not part of the repository. The harness loads
each case folder of the model through the load bus, plays the binned rows
into two input-ring models with the join protocol, and compares every
``wr_*`` byte with the model's rows.

=================================== ============== =========================================
Case                                Frames x slots Result
=================================== ============== =========================================
test network, two phases            4 x 2          128 rows, all match
test network, rows as fast as the   4 x 2          128 rows, all match
ring allows
layer kinds (below), both pacings   4 x 2          256 rows, all match
classify, full size                 2 x 2          960 rows, all match
locate, full size                   2 x 2          960 rows, all match
stream drop in a layer-1 task,      8 x 2          201 of 202 written rows match, the other
rejoin at frame 5                                  is the row cut by the drop, no stale write
engine reset in mid-traffic, both   8 x 2          213 of 214 written rows match, the other
slots rejoin at frame 3                            is the row cut by the reset
=================================== ============== =========================================

The layer-kinds case is a 23x13 table of a 1x1 layer 0, a 3x3 stride-2
layer of 64 channels, a linear 1x1 stride-2 layer, a 3x3 stride-1 layer and
a last layer of 5 channels, with random weights and parameter entries at
the limits (biases of ±2^31, n of 0, 1 and 42, M of 0 and 65,535, lanes
whose weights are all 127 or -127). In the drop case the partner's frames
kept their cadence and every row of both slots after the rejoin matched.
The requantizer also matched a Python rendering of the specification's
arithmetic on 20,000 vectors that include every limit. After reset in
Icarus no engine output is unknown.

Throughput
----------

================================ ==================================================
Figure                           Measured
================================ ==================================================
Cycles a pass                    ``k * k * Cin``, 16 at least, with none between passes
Task switch, next task prepared  0 cycles (373 of 382 switches with rows as fast as
                                 the ring allows)
Task switch, next task waits     68 to 83 cycles, drain, completion, scan and
for the one that ended           preparation
Lane use, classify full size     99.3 % of task cycles
Lane use, locate full size       99.7 % of task cycles
================================ ==================================================

Lane use is the frame's MACs over 32 times the cycles in which a task runs.
The narrow last layer and its 24 idle lanes account for most of the loss.
In the full-size runs the slots were a quarter of a frame apart, and
``frame_done`` came 0.59 and 0.89 ms (classify) and 1.10 and 1.23 ms
(locate) after the frame's last binned row at 90 MHz. These are not worst
cases of the specification's Deadline section.

Out of context
--------------

Yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 ``--85k --package CABGA554
--speed 8 --out-of-context --freq 120 --threads 3``.

============================= ====================================
Resource                      Count
============================= ====================================
LUT4                          6,037
CCU2C                         1,179
TRELLIS_DPR16X4               146
nextpnr TRELLIS_COMB          9,841
Flip-flops                    6,777
DP16KD                        47
MULT18X18D                    36
Fmax, seed 1                  134.23 MHz
============================= ====================================

These are ``make ooc UNIT=aq_engine`` on commit afea3fc. Counted as LUT4
plus two per CCU2C, the engine takes 8,395 LUTs and its LUT RAM 292 more.
The worst path is in the scheduler, from ``layer`` to ``built``. Before
the products moved into the MULT18X18D output registers, the engine took
7,327 flip-flops and reached 130.3 MHz (seed 1) and 129.4 MHz (seed 2),
with its worst paths in the job sequencer and the readiness scan.

Open points
===========

* The parameter store takes three EBRs, one more than the specification's
  Store maps. An engine and its head then need 49 EBR sites of a band row.
* The guard counts complete rows only. For a 3x3 layer 0 this matches the
  specification's count of rows written or being written, because the task
  is not ready before its last window row is complete. For a 1x1 layer 0 it
  is set one row later.
* A stream slot ranks by its two oldest unfinished frames. A third
  unfinished frame, which only an overloaded engine has, is not timed.
* The specification's scheduler model assumes 2 lost cycles a pass and 24
  a task. The figures above are lower, except for a task that waits for the
  write-back of the one before it.
