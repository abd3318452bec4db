==============
Internal units
==============

The top level ``aq_top`` contains one clock unit, six capture units with
their clock monitors and I2C masters, three engines with their heads, the
HyperRAM controller, the host unit and the weight loader. This note fixes the
ports between them, so that each unit can be built and tested alone. Port
names are exact. Buses that hold one element per stream slot are packed
arrays ``[1:0]``, where slot 0 is the left sensor and slot 1 the right one.

========================== ========== =============== ===========================
Module (instance)          Clock      Region          Contains
========================== ========== =============== ===========================
aq_clocks (u_clocks)       all        shell           PLLs, reset synchronizers
aq_capture (u_capture)     pclk, core shell side      binning, input ring
aq_clkmon (u_clkmon)       ctrl       shell side      PCLK presence
aq_i2c (u_i2c)             ctrl       shell side      sensor start-up
aq_engine (u_engine0..2)   core       core band       lanes, stores, scheduler
aq_head (u_head0..2)       core       core band       pool and FC, or box decode
aq_result_xfer (u_xfer)    core, ctrl core            record arbiter and crossing
aq_hram (u_hram)           hram, ctrl shell top left  pre-roll queues, PHY
aq_host (u_host)           sclk, ctrl shell top right QSPI target, registers, log
aq_loader (u_loader)       ctrl, core shell bottom    flash read, CRC, load bus
========================== ========== =============== ===========================

The capture unit, clock monitor and I2C master of sensor ``i`` sit in the
generate block ``g_sensor[i]``, so their instance paths are
``g_sensor[i].u_capture``, ``g_sensor[i].u_clkmon`` and
``g_sensor[i].u_i2c``.

Every reset input below is active low, asserted asynchronously and released
synchronously to the unit's clock by ``aq_clocks`` (or, for PCLK, inside the
capture unit). Names ending in ``_n`` are active low.

Clock unit
==========

``aq_clocks`` has two EHXPLLL. PLL A makes clk_core (90 MHz) and clk_ctrl
(50 MHz). PLL B makes clk_hram (100 MHz) and clk_hram_90 (100 MHz, +90
degrees). The nets are named ``clk_core``, ``clk_ctrl``, ``clk_hram`` and
``clk_hram_90`` inside ``u_clocks``.

====================== === ============================================
Port                   Dir Meaning
====================== === ============================================
clk_ref                in  25 MHz reference
pin_reset_n            in  host RESET_N, already through its input cell
soft_reset_core        in  clk_ctrl level from the host unit
soft_reset_hram        in  clk_ctrl level from the host unit
soft_reset_ctrl        in  clk_ctrl pulse from the host unit
clk_core, clk_ctrl     out
clk_hram, clk_hram_90  out
rst_core_n, rst_ctrl_n out released two cycles after lock and reset_n
rst_hram_n             out
pll_locked             out both PLLs locked (clk_ctrl synchronized)
====================== === ============================================

``soft_reset_ctrl`` resets the control domain including the register that
asked for it. The clock unit stretches it to at least 18 clk_ctrl cycles so
the domain leaves reset cleanly.

Capture unit
============

``aq_capture`` runs on the sensor's PCLK. It bins each group of four lines
into one row of the input ring and passes raw pixels to the pre-roll queue.
The input ring's read side and its counters are on clk_core. The unit also
holds the motion gate's tile sums and run decision (Motion gate).

======================== === =============================================
Port                     Dir Meaning
======================== === =============================================
pclk                     in  sensor clock from its PCLKT pin
pclk_reset               in  async, high: from the clock monitor or a host
                             register; held while PCLK is absent
pix_d[7:0], pix_href,    in  sensor pins after the PIO input registers
pix_vsync
cfg_width[7:0]           in  layer 0 ``W_in`` (quasi-static, clk_ctrl)
cfg_height[7:0]          in  layer 0 ``H_in`` (quasi-static, clk_ctrl)
cfg_valid                in  image valid; quasi-static fields above are
                             sampled only while it is high
core_clk, core_rst_n     in
ring_addr[10:0]          in  core: ``slot * 512 + 3 * X + c``
ring_data[7:0]           out core: two cycles after ring_addr
ring_rows[3:0]           out core: rows complete in this epoch, mod 16
ring_free[3:0]           in  core: rows released in this epoch, mod 16,
                             one count a cycle, never past ``ring_rows``
stream_up                out core: the stream is joined and running
stream_epoch[3:0]        out core: join count, mod 16
stream_epoch_ack[3:0]    in  core: epoch the engine has cleared for
join_frame[15:0]         out core: frame number of the epoch's first frame
pre_valid, pre_data[7:0] out pclk: raw pixel for the pre-roll queue
pre_sof, pre_frame[15:0] out pclk: first pixel of a frame, its number
frame_count[15:0]        out pclk: frames since the unit's reset
error_sticky[3:0]        out pclk: frame size, overflow, ack loss, runt
motion_enable            in  ctrl: ENABLE bit of this sensor, two flops
motion_shift[1:0]        in  ctrl: SHIFT, taken while ENABLE is seen low
motion_range             in  ctrl: RANGE bit of this sensor, taken likewise
skip_toggle              out pclk: toggles six PCLK after the last pixel
                             of a skipped frame still joined, no reset
skip_frame[15:0]         out pclk: that frame's number, set with the
                             toggle and held, no reset
skip_motion              out pclk: that frame's verdict, likewise
======================== === =============================================

Join protocol
-------------

A stream joins at a VSYNC. The capture unit increments ``stream_epoch``,
clears its row count and records ``join_frame``, with ``stream_up`` low. The
engine clears that stream slot only while it sees ``stream_up`` low and
``stream_epoch`` different from its ``stream_epoch_ack``, and then sets the
acknowledge equal to the epoch with ``ring_free`` at 0. The capture unit
raises ``stream_up`` when the acknowledge matches. If row 0 completes before
that, or the acknowledge changes while the stream is up (an engine reset),
or a row finds its slot not yet free, the frame is an error. The stream then
drops (``stream_up`` low) and joins again at the next VSYNC.

The engine also clears a stream slot whenever it sees ``stream_up`` fall.
The engine runs a stream slot only after it has acknowledged that slot's
epoch since its own reset, because the reset value of the acknowledge can
equal the capture unit's epoch. Because the engine only acknowledges while
``stream_up`` is low, an engine reset in mid-frame leaves the stream idle until the capture unit notices the
changed acknowledge and rejoins at the next frame. A PCLK reset sets
``stream_up`` low at once (its flops reset asynchronously), so the engine
drops the stream without waiting for PCLK.

Clock monitor
=============

``aq_clkmon`` counts PCLK edges through a toggle synchronizer in clk_ctrl
windows of 20 us. A window with fewer than 100 edges marks the clock lost,
and ``pclk_reset`` stays asserted until two full windows in a row see at
least 400 edges. The loss is flagged in well under one frame time.

================= === ========================================
Port              Dir Meaning
================= === ========================================
clk, rst_n        in  clk_ctrl
pclk              in
host_reset        in  register bit: hold this sensor in reset
pclk_reset        out async reset for the capture unit
lost, lost_sticky out clock absent now, and since last cleared
clear_sticky      in
================= === ========================================

Engine
======

``aq_engine`` has 32 lanes, two requantizers, the weight, parameter and
activation stores and the row scheduler. It serves stream slots 0 and 1.

========================== === ==========================================
Port                       Dir Meaning
========================== === ==========================================
clk, rst_n                 in  clk_core and the core reset
load_we                    in  one 32-bit store write (load bus)
load_target[1:0]           in  0 layer table, 1 weights, 2 parameters,
                               3 head parameters (ignored by the engine)
load_addr[13:0]            in  32-bit word index within the target
load_data[31:0]            in
image_valid                in  high once the image is loaded and checked;
                               no task starts while it is low
ring_addr[1:0][10:0]       out to each capture unit
ring_data[1:0][7:0]        in
ring_rows[1:0][3:0]        in
ring_free[1:0][3:0]        out
stream_up[1:0]             in
stream_epoch[1:0][3:0]     in
stream_epoch_ack[1:0][3:0] out
join_frame[1:0][15:0]      in
wr_valid                   out requantizer output pair (see below)
wr_mask[1:0]               out which of the two bytes are written
wr_stream                  out stream slot
wr_layer[3:0]              out
wr_last                    out the layer is the last one (to the head)
wr_frame[15:0]             out frame number
wr_row[7:0]                out output row within the frame
wr_x[7:0]                  out output pixel
wr_channel[5:0]            out channel of byte 0; byte 1 is channel + 1
wr_data[15:0]              out byte 0 in 7:0, byte 1 in 15:8
frame_done                 out pulse: the last row of the last layer of a
                               frame has been written
frame_done_stream          out
frame_done_frame[15:0]     out
stream_clear[1:0]          out pulse: the stream slot was cleared
busy_cycles[31:0]          out lane-busy cycle count (status)
========================== === ==========================================

Load bus addresses: layer table word ``a`` is bytes ``4a`` to ``4a+3`` of the
table. A weight word ``w`` takes eight writes at ``8w + q`` (bytes ``4q`` to
``4q+3``). A parameter entry ``e`` takes two writes, ``2e`` (bias) and
``2e + 1`` (M in 15:0, n in 21:16). Head parameter word ``a`` is bytes
``4a`` to ``4a+3`` of the head parameters.

The ``wr_*`` port carries every byte that the requantizers write, for the
activation store and the head alike, in the order they are produced. It is
never asserted for a task whose stream epoch is stale. The head takes the
bytes with ``wr_last`` set, and the testbench assembles every row from this
port.

Head
====

``aq_head`` takes the engine's ``wr_*``, ``frame_done``, ``frame_done_*``
and ``stream_clear`` ports, the load bus (targets 0 and 3) and
``HEAD_KIND``. After ``frame_done`` it finishes the frame's record within 80
cycles, which allows for the record of the other slot being computed first,
and offers it to the result crossing. The crossing sits in another
band for two of the heads, so the offer is a toggle pair with registers on
both sides. A new record is offered by loading ``rec_data`` and toggling
``rec_offer`` in one cycle, and only while ``rec_offer`` equals the
registered ``rec_take``. The crossing toggles ``rec_take`` when it takes
the record.

Slot ``s`` of head ``e`` also takes the skip records of capture unit
``e + 3s``. A skip toggle seen through two flops makes a record of word 0
alone, with SKIPPED, MOTION and the frame number. It is loaded into the
slot once the slot is empty and no network record loads it in that cycle,
and then offered like any record. A skip record that arrives while the one
before still waits replaces it and sets lost-before.

====================== ==== =========================================
Port                   Dir  Meaning
====================== ==== =========================================
skip_toggle[1:0]       in   pclk of each slot's capture unit, taken
                            through two flops, no reset
skip_frame[1:0][15:0]  in   held frame number, registered on a seen
                            toggle
skip_motion[1:0]       in   held verdict, likewise
rec_offer              out  toggles with each record offered
rec_take               in   toggles when the crossing takes it
rec_data[127:0]        out  words 0 to 3 of the result record, word 0
                            in 31:0, wake bit zero, registered. The
                            class and words 1 to 3 take no reset
load_taken             out  pulse two cycles after a load-bus write,
                            low while clk_core is in reset
head_kind              out  ``HEAD_KIND``, a constant for the shell
====================== ==== =========================================

Result crossing
===============

``aq_result_xfer`` arbitrates the three heads' records round robin in
clk_core and moves one record at a time to clk_ctrl with a toggle
handshake. The toggle and its held data are outside the single-domain
resets, and a receiver in reset answers with a dropped flag, so a pending
record arrives once or is counted as dropped, never repeated. The arbiter
picks a head on one edge and the record is sent on the next, so that of the
flops the clk_core reset clears only ``pick_valid`` reaches the handshake
(Resets, Toggle handshakes, in the specification).

===================== === =================================
Port                  Dir Meaning
===================== === =================================
core_clk, core_rst_n  in
ctrl_clk, ctrl_rst_n  in
head_offer[2:0]       in  ``rec_offer`` of each head
head_take[2:0]        out ``rec_take`` of each head
head_data[2:0][127:0] in  ``rec_data`` of each head
out_valid             out clk_ctrl: one record, one cycle
out_data[127:0]       out
dropped_count[7:0]    out clk_ctrl: records lost to a reset
===================== === =================================

HyperRAM unit
=============

``aq_hram`` takes the six ``pre_*`` streams on their PCLKs and writes them
to the pre-roll map. It has its pins, the ODDRX1F, DELAYF and capture cells and a
clk_ctrl port for freeze, release and status, and a pre-roll read stream to
the host unit. Its control and read ports are given in the interface document.

Host unit
=========

``aq_host`` contains the QSPI target on qspi_sclk, the register bus, the
result log and the wake line on clk_ctrl. It owns every register of the
interface document and drives the control levels of the other units
(``soft_reset_*``, ``host_reset`` per sensor, wake masks, freeze controls).
The motion gate's fields of MOTION_CONTROL leave it as levels to the
capture units. WAKE stays inside, where it joins the wake rule for skip
records.

================== === ==================================================
Port               Dir Meaning
================== === ==================================================
motion_enable[5:0] out clk_ctrl: ENABLE, bit ``i`` to capture unit ``i``
motion_shift[1:0]  out clk_ctrl: SHIFT, to all six
motion_range[5:0]  out clk_ctrl: RANGE, bit ``i`` to capture unit ``i``.
                       SHIFT and RANGE change only while ENABLE is zero
================== === ==================================================

Weight loader
=============

``aq_loader`` reads the weight image from the configuration flash through
USRMCLK after configuration, checks it, and writes it to all three engines
and heads on the load bus, which it moves into clk_core with a toggle
handshake per write.

====================== === =============================================
Port                   Dir Meaning
====================== === =============================================
clk, rst_n             in  clk_ctrl
start                  in  pulse: load again (reset release or register)
image_kind             in  head kind of the core (``head_kind`` of head 0)
flash_cs_n, flash_mosi out
flash_miso             in
flash_clk              out to USRMCLK in the top level
core_clk, core_rst_n   in
load_we, load_target,  out clk_core, one write at a time
load_addr, load_data
load_taken[2:0]        in  clk_core, ``load_taken`` of each head
image_valid            out clk_core level; low during a load
cfg_width[7:0],        out clk_ctrl, quasi-static while cfg_valid
cfg_height[7:0],
head_kind, cfg_valid
status[7:0]            out clk_ctrl: busy, done, error code
====================== === =============================================

The image is written to the stores as it is read, with ``image_valid`` low.
Only when the CRC and every bound have passed does ``image_valid`` rise. A
refused image leaves it low and sets the error code.

Resources by unit
=================

We count the cells of each image's joined netlist by unit. A cell takes the
unit of its instance path in the shell and core parts of the split
synthesis, and a cell of ``aq_top`` itself is glue. ``make unit-table``
(``flow/unit_table.py``) writes ``units/units.txt`` and ``units/units.json``
and fails if a cell of the joined netlist is missing from the parts, if a
cell lies below an instance of no unit, if a unit has the wrong number of
instances, or if the units do not add up to the utilization report of
``make synth`` cell type by cell type. LUT4 equivalents are LUT4 plus two per
CCU2C, as in the README. LUT RAM (TRELLIS_DPR16X4) is counted apart and is
not in that figure.

The figures below are from the RTL of commit d6b068d, with the motion
gate, made with::

    make IMAGE=locate synth unit-table
    make IMAGE=classify synth unit-table

Both runs passed the check. The locate image against the requirements'
estimate:

======================================== ===== ============ ======== ======== ====== ===== ======== ====== ========
Unit                                     Count LUT4 eq each LUT4 eq  Estimate FF     EBR   Estimate MULT18 Estimate
======================================== ===== ============ ======== ======== ====== ===== ======== ====== ========
Sensor capture and binning               6     495          2,970    6,600    2,364  12    12       0      0
Clock monitor                            6     72           432      (above)  180    0     (above)  0      (above)
Inference engine with its weights        3     8,475-8,476  25,426   27,000   20,241 141   120      108    102
Result head (box decode)                 3     977-984      2,943    3,600    3,489  0     6        6      6
Sensor I2C master                        6     213          1,278    2,100    456    0     0        0      0
HyperRAM controller, pre-roll queues     1     4,522        4,522    3,600    5,162  8     8        0      0
Host QSPI target, registers, wake line   1     1,981        1,981    2,400    2,411  4     4        0      0
Flash weight loader                      1     1,990        1,990    1,800    1,077  0     2        0      0
Clocks and resets                        1     25           25       900      16     0     0        0      0
Result crossing                          1     323          323      none     677    0     none     0      none
Glue in ``aq_top``                                          22       none     60     0     none     0      none
Total                                                       41,912   48,000   36,133 165   152      114    108
======================================== ===== ============ ======== ======== ====== ===== ======== ====== ========

The estimate has one row for the capture unit and its clock monitor, so
6,600 stands against their sum of 3,402. The whole locate image is 6,088
LUT4 equivalents (13 %) under the estimate, and 13 EBR and 6 MULT18 over
it. It also has 506 DPR16X4 of LUT RAM: 140 in each engine, 76 in the
HyperRAM unit and 10 in the loader.

* The capture unit is one module, so the netlist does not split binning from
  the input ring's addressing, frame checks, crossings and motion gate in
  it. Before the gate, at commit 837608c, it took 494 LUT4 equivalents, 418
  flip-flops and 2 EBR a sensor. That is the upper bound that the gate is
  sized against (Motion gate design note, Size and timing), and a tenth of
  it is 49 LUT4 equivalents. With the gate it takes 495 and 394
  flip-flops, because the accumulator's ``no_rw_check``, which came just
  before the gate, saves about as much as the gate adds (41 against 37 LUT4
  equivalents in maps of the unit alone, Motion gate design note,
  Measured). Two of the flip-flops are the core reset's second synchronizer
  (``u_core_sync``), which commit 837608c did not have.
* Each engine has 47 EBR against 40: 16 of weights, 28 of activations and 3
  of parameters. Each has 36 MULT18 against 34: 32 lane multipliers and two
  requantizers of two each. The three engines are 21 EBR and 6 MULT18 over,
  while the heads use no EBR (6 under) and the loader none (2 under), which
  gives 165 EBR and 114 MULT18 against 152 and 108. The engines are 1,574
  LUT4 equivalents under.
* The HyperRAM unit is 922 LUT4 equivalents (26 %) over and the loader 190
  (11 %) over. In the HyperRAM unit the six pre-roll queues take 1,176, the
  trainer 898 (with eye tracking since release 2.1), the stream state 843,
  the drain engine 689 and the prefetch 436. In the loader 375 CCU2C, 750 of
  its 1,990, are carry chains.
* The clock unit holds only the two PLLs, a DCCA, its reset synchronizers
  and the stretch of the soft reset, 25 LUT4 equivalents against 900. The counters of the
  estimate's row are counted in the units that keep them, such as the frame
  counters of the capture units and the busy-cycle counters of the engines.
* The result crossing (323 LUT4 equivalents, 677 flip-flops) has no row of
  its own in the estimate. The glue is the 60 sensor pin registers, 22 LUT4
  of I/O enables and PCLK resets, 16 I/O buffers of the I2C and QSPI pins
  and USRMCLK.

The engine's sub-blocks, summed over the three engines of the locate image:

=================== ======== ====== ======= ===== ======
Sub-block           LUT4 eq  FF     DPR16X4 EBR   MULT18
=================== ======== ====== ======= ===== ======
u_scheduler         7,543    5,367  327     0     0
u_lanes             6,852    5,613  0       0     96
u_act               2,778    2,085  0       84    0
u_weights           2,433    2,655  0       48    0
u_requant0, 1       3,738    2,466  0       0     12
u_issue             1,569    1,155  0       0     0
u_drain             282      495    93      0     0
u_params            123      84     0       9     0
own cells           111      321    0       0     0
Total               25,426   20,241 420     141   108
=================== ======== ====== ======= ===== ======

The join removes cells of the parts whose outputs the joined design leaves
unused, so they are in neither the table nor the utilization report. In the
locate image these are 204 flip-flops and 18 DPR16X4 of the engines' drain,
issue and scheduler blocks, and in the classify image 378 flip-flops, 18
CCU2C and 42 DPR16X4 of the same blocks.

The two images, whole design:

========= ====== ===== ======= ====== ======= === ======
Image     LUT4   CCU2C LUT4 eq FF     DPR16X4 EBR MULT18
========= ====== ===== ======= ====== ======= === ======
locate    30,510 5,701 41,912  36,133 506     165 114
classify  31,820 5,669 43,158  36,595 554     165 114
========= ====== ===== ======= ====== ======= === ======

The shell units and the result crossing have the same counts in both
images. The classify image's engines take 25,406 LUT4 equivalents, and its heads, which
pool and apply the FC layer, take 4,209 LUT4 equivalents and 72 DPR16X4.
The classify heads are therefore 609 over the estimate's 3,600, which was
made for the locate image's box decode.
