=================================
Shell: clocks, capture and loader
=================================

The shell units own the clocks and resets, the six sensor captures with
their clock monitors, and the weight loader. They sit around the engine
bands in the regions of the floorplan notes. This note records how they are
built, where the specification leaves a choice, and what has been checked.

Clocks
======

Two EHXPLLL make the six internal clocks from the 25 MHz clk_ref. PLL A
sits at the upper right, where clk_ref arrives, and PLL B at the upper left.
PLL B takes clk_ref through a DCCA in ``u_clocks`` because the reference pin
only reaches the upper-right PLL.

============== ================== ==================
Setting        PLL A              PLL B
============== ================== ==================
CLKI_DIV       5 (PFD 5 MHz)      1 (PFD 25 MHz)
CLKFB_DIV      18                 4
CLKOP_DIV      5                  5
VCO            450 MHz            500 MHz
CLKOP          clk_core, 90 MHz   clk_hram, 100 MHz
CLKOS_DIV      9                  5
CLKOS          clk_ctrl, 50 MHz   clk_hram_90, 100 MHz
CLKOS2, _DIV   off                clk_hram_180, 5
CLKOS3, _DIV   off                clk_hram_270, 5
CLKOP_CPHASE   2                  2
CLKOS_CPHASE   2                  3, 4, 5 (CLKOS to CLKOS3)
FPHASE         0, 0               0, 3, 4, 7 (CLKOP to CLKOS3)
============== ================== ==================

Feedback is from CLKOP in both. The attributes ICP_CURRENT 12,
LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2 are the ones
that ecppll writes.

We ran ecppll 1.4 for both PLLs:

* ``ecppll -i 25 -o 90 --clkout1 50`` gives CLKI_DIV 5 and CLKFB_DIV 18, but
  CLKOP_DIV 7 (VCO 630 MHz) and a secondary of 52.5 MHz. It picks the VCO for
  CLKOP alone and prefers one near 600 MHz. We keep its input and feedback
  dividers and take CLKOP_DIV 5, so that 450 MHz divides into both outputs.
* ``ecppll -i 25 -o 100 --clkout1 100 --phase1 90`` gives CLKI_DIV 1,
  CLKFB_DIV 4 and CLKOP_DIV 6 (VCO 600 MHz), with CLKOS one CPHASE step
  above CLKOP and FPHASE 4. That is 1.5 VCO periods, or 2.5 ns.
* PLL B runs its VCO at 500 MHz (CLKOP_DIV 5), because the write budget
  needs CK 2.75 ns after clk_hram, which is one CPHASE step (2.0 ns) and
  three FPHASE steps (0.25 ns) there, and which no phase of an 800 MHz VCO
  gives (specification, Interface timing, HyperRAM). clk_hram_180 and
  clk_hram_270 follow at 5.0 and 7.75 ns. We did not run ecppll for this
  setting.

ecppll puts CLKOP_CPHASE at half the output divider and adds each
secondary's phase count to it. We set the counts by that rule by hand,
because ecppll's printed CLKOP_CPHASE comes out one low at divider 6 (2
rather than 3) from rounding in its arithmetic. Only the differences
between the counts of PLL B matter.

In simulation the behavioural EHXPLLL in ``rtl/sim`` measures the reference
period and produces each output from its dividers and phase counts. Its
outputs start three reference periods after power-up and LOCK follows 16
periods later, so every reset synchronizer sees clock edges while it is
held. The sim models in ``rtl/sim`` (EHXPLLL, DCCA, DELAYF, BB, ODDRX1F,
IDDRX1F, USRMCLK) are written from the primitives' documented behaviour, listed in
``rtl/sim/files.f`` and never synthesized. In simulation the flash clock is
``u_loader.flash_clk``, or ``u_usrmclk.cclk`` after the USRMCLK model.

Resets
======

Every domain reset is asserted asynchronously and released by two flops of
its own clock (``aq_reset_sync``). The base condition is RESET_N high and
both PLLs locked.

============ =============================================== ======================
Reset        Asserted by                                     Released on
============ =============================================== ======================
rst_core_n   base condition low, or ``soft_reset_core``      2nd clk_core edge
rst_hram_n   base condition low, or ``soft_reset_hram``      2nd clk_hram edge
rst_ctrl_n   base condition low, or the stretched            2nd clk_ctrl edge
             ``soft_reset_ctrl`` pulse
pll_locked   either LOCK low                                 2nd clk_ctrl edge
PCLK i       ``pclk_reset``, which is the clock monitor's    2nd PCLK edge, inside
             output or RESET_N low                           the capture unit
============ =============================================== ======================

The host's reset pulse clears the register that sent it, so the clock unit
stretches it with a counter that only the base condition clears. The
control domain is held for 18 clk_ctrl cycles plus the two of the
synchronizer. A simulation of ``aq_clocks`` measured 21 cycles.

A clk_ctrl reset alone restarts the clock monitors' windows but keeps their
lost state, so it never asserts ``pclk_reset``. That state starts lost at
configuration. The monitors therefore cannot pass RESET_N to the PCLK
domains, and the top level ORs RESET_N low into every ``pclk_reset``.

Capture unit
============

Each ``aq_capture`` runs on its sensor's PCLK. Data, HREF and VSYNC are taken
in the PIO input registers of the top level (``syn_useioff``), then once more
in the unit.

Pipeline
--------

* A column counter runs while HREF is high and a line counter steps at
  every HREF fall. The first VSYNC fall after reset starts frame 0, and each
  VSYNC fall after it starts the next frame.
* Two pair sums collect the even and the odd columns of each group of four
  pixels. Even lines give R and G, odd lines G and B.
* A column accumulator of 512 words of 31 bits in one EBR (512 x 36) holds
  the R, G and B sums of each binned pixel (10, 11 and 10 bits) in words 0
  to 159. The motion gate keeps its tile words in the green field from word
  256. A group reads its column sums one PCLK after ``group_done``, adds its
  pair sums and writes them back in the next PCLK. In line ``4r + 3`` the
  same port then reads and writes the group's two tile words. No read meets
  the write of the same word, so the memory carries ``no_rw_check`` and no
  read-first bypass is built.
* In line ``4r + 3`` the sums are rounded as the specification's binning
  rule says, and the three bytes go to ring address ``slot * 512 + 3X + c``
  in the three PCLK after the group. The last write of a row ends six PCLK
  after the row's last pixel, and the row is counted when the pipeline is
  empty.
* The input ring is one EBR of 2048 x 9. clk_core reads it through a fabric
  address register and the EBR's synchronous read, two cycles from
  ``ring_addr`` to ``ring_data``.

The motion gate sits in this pipeline (Motion gate). In line ``4r + 3`` the
green byte of each binned pixel is coded and added to its tile's words,
and at each VSYNC fall the unit decides whether the new frame runs. A
skipped frame is binned and passed to the pre-roll as usual, but
``row_open`` stays low, so no ring row is written and the overflow check is
off. Six PCLK after a skipped frame's last pixel ``skip_toggle`` carries its
number and verdict to the head. A run frame after a skipped one joins again
as after a drop. With ENABLE clear every frame runs.

The ring slot is the row count of the epoch modulo 4. It equals the row
within the frame whenever ``H_in`` is a multiple of 4, which holds for both
networks and the test network.

Frame numbers count from 0 after the unit's reset. ``frame_count`` is the
number of frames started, so it is one above the number of the frame in
progress. ``pre_frame`` and ``join_frame`` carry the frame number itself.

The pre-roll feed passes every pixel of a started frame inside the window,
with ``pre_sof`` on the first. Without a valid image the window is 640 x 480.

Window and errors
-----------------

The window is ``4 * cfg_width`` pixels by ``4 * cfg_height`` lines, sampled
when the synchronized ``cfg_valid`` rises. A stream that breaks a rule drops
and joins again at the next VSYNC fall. Errors count only while the stream
is joined.

=== ============== ============================================================
Bit Name           Set when
=== ============== ============================================================
0   frame size     a line has more or fewer than ``4 * W_in`` pixels, or a
                   line starts after ``4 * H_in`` lines
1   overflow       line ``4r + 3`` starts while four rows are written and not
                   released
2   ack loss       row 0 completes before the acknowledge, the acknowledge
                   changes while the stream is up, or clk_core is reset while
                   the stream is up
3   runt           VSYNC rises before ``4 * H_in`` lines, or during a line
=== ============== ============================================================

The slot is checked when the row's writes start, in line ``4r + 3``, which is
the point that the specification's input ring rule counts from. The bits
clear only with the unit's PCLK reset.

Join protocol as built
----------------------

* At a VSYNC fall a stream that is not joined joins if a valid image is
  loaded and clk_core is out of reset. The epoch steps by one, or by two if
  one step would equal the acknowledge in sight, so the engine always
  clears for a new epoch. Rows restart at 0 and ``join_frame`` takes the new
  frame's number.
* ``stream_up`` rises in PCLK once the acknowledge equals the epoch. The
  acknowledge is taken only after two equal synchronized samples, because
  the engine can move it by more than one.
* The epoch is kept through a PCLK reset. While that reset is held, and in
  the first cycle after it, the epoch follows the synchronized acknowledge
  (Design review, row R3). The next join then starts from the engine's
  own value. A clk_core reset clears the epoch to 0, together with the
  engine's acknowledge.
* On the clk_core side the rows and the epoch cross as Gray codes through
  two flops. ``join_frame`` is sampled when a new epoch has been seen twice,
  one PCLK after it settled.
* ``stream_up`` passes two flops that ``pclk_reset`` and the clk_core reset
  clear at once. After either reset the core side passes ``up`` again only
  after it has seen it low, so a stale high from before a clk_core reset is
  never forwarded.

Clock monitor
=============

``aq_clkmon`` toggles a flop on every PCLK edge and counts the toggles in
clk_ctrl windows of 1,000 cycles (20 us). PCLK at 27.54 MHz gives a level
of 36 ns, longer than the 20 ns clk_ctrl period, so no edge is missed. A
window below 50 edges marks the clock lost and sets ``lost_sticky``, and
two windows in a row of 100 edges or more release it. The limits follow
from the lowest PCLK of the specification (Sensor loss). The host's clear
of ``lost_sticky`` is registered on entry, and a loss in the same cycle
wins over it.

Weight loader
=============

``aq_loader`` reads the image at 0x400000 (``image_kind`` 0) or 0x440000
(``image_kind`` 1) after its reset, on ``start``, and after a load-bus write
comes back dropped. The loader takes no image parameter, so that the shell
is the same in both images. ``image_kind`` is an input, driven by the
``head_kind`` output of head 0, which is the head's ``HEAD_KIND``. The I2C
masters take the same signal.

* It sends one byte of clocks with CS# high, then waits 16 cycles. This
  lets the USRMCLK path settle before the flash sees a command.
* With CS# low it sends 0x0B, the three address bytes and one dummy byte,
  then reads the image for as long as the header's length says.
* MCLK is clk_ctrl / 2, made by a register, in SPI mode 0. MOSI changes on
  the falling edge of MCLK, and MISO is taken on the clk_ctrl edge that
  makes the next falling edge, as the specification's flash budget assumes.
* The CRC-32 is updated one byte a clock as the bytes arrive, for every byte
  ahead of the stored CRC.
* Each 4 bytes of the layer table, weights, parameters and head parameters
  become one load-bus write, at the word index within the section.
* Bytes follow each other every 16 clk_ctrl cycles. MCLK pauses after the
  header, after each layer table entry, and before a byte that would
  complete a word while the previous word still waits for the bus.
* ``cfg_width``, ``cfg_height`` and ``head_kind`` are set one cycle before
  ``cfg_valid`` rises, and only after the CRC and every bound have passed
  and the last write has been acknowledged. ``image_valid`` is
  ``cfg_valid`` through three clk_core flops, and each engine registers it
  once more in its own band.

The refusal causes of the loader status byte (Interface, Registers) come
from these checks:

=================== ==========================================================
Cause               Checks
=================== ==========================================================
1 magic             the bytes "AQNW"
2 version           format version 1
3 head kind         equal to ``image_kind``
4 length            head parameter bytes 48 (classify) or 0 (locate), and the
                    length field equal to the sum of the section sizes
5 CRC               the stored CRC against the computed one
6 store bound       1 to 16 layers, at most 1,024 words and 512 entries. Per
                    layer k, s, ``k * k * Cin <= 576``, the chain of sizes and
                    channels, ``W_out`` and ``H_out``, the last-layer flag and
                    slots, Cout 32 or 64 (1 to 32 for the last layer, at most
                    8 for classify, at least 5 for locate), the consumer's
                    slots, weight words, weight and parameter bases in range,
                    row bytes, even ring base and ring end within 28,672;
                    classify head weights past the last channel zero
7 flash timeout     the load has not finished 2^22 clk_ctrl cycles (84 ms)
                    after it began
8 ring overlap      the ring of a layer shares a byte with the ring of an
                    earlier layer (the last layer has no ring)
9 tail work         the tail work up to this layer exceeds 3,000,000 MAC
10 cell pitch       locate only: ``4 * W_in`` of layer 0 divided by the last
                    layer's ``W_out`` is exact and even, and times its
                    ``H_out`` gives ``4 * H_in``
11 value range      every weight byte other than 0x80, byte 6 (``n``) of every
                    parameter entry at most 42, and each classify head bias
                    (head bytes 32 to 47, four int32) within -2^30 to 2^30
                    with both ends allowed
=================== ==========================================================

An entry that fails several checks reports the lowest of causes 6, 8, 9 and
10 that it fails. The value ranges are checked on each byte as it arrives,
but only marked, and the image is refused with cause 11 at its end, after
the CRC and the head weights have passed. A head bias is judged at its top
byte, from bits 31:30 and whether any lower bit is set. A layer table
entry is checked in 25 cycles after its last byte. The row and ring products and the layer's tail rows times its taps
are formed in the first 8 cycles, one bit a cycle, the tail product in the
next 14, and the pitch division in the first 10 with its product in the
next 8. The rings of the earlier layers sit in a LUT RAM of 16 entries and
are compared with the new one, one a cycle, from cycle 8.

The tail work follows the specification's Tail work section. For each layer
the loader keeps ``d``, the first input row that depends on the frame's last
binned row (``H_in - 1`` for layer 0). The layer's first dependent output
row is ``ceil((d - p) / s)``, at least 0, its tail rows run from there to
``H_out - 1``, and that first row becomes ``d`` of the next layer.

From ``start`` to done, a load took 11.15 ms for the classify image
(34,836 bytes), 10.30 ms for the locate image and 10.63 ms for the test
network's image, in the harness below.

Load bus crossing
-----------------

Each write crosses into clk_core by a toggle. The request toggle, the data
held with it, the acknowledge toggle and the dropped flag take no domain
reset, only their configuration values.

* clk_ctrl sets the data and toggles the request one cycle later.
* clk_core sees the request after two flops and presents ``load_we`` for
  one cycle with the data.
* Every engine and head registers the bus in its own band and writes its
  stores a cycle later. Each head then raises ``load_taken`` for one cycle.
  Those registers are reset with clk_core, so a band in reset neither
  writes nor answers.
* The loader registers each ``load_taken`` as it arrives from the heads'
  bands. Four clk_core cycles after the bands take the write, it toggles
  the acknowledge, with the dropped flag set unless all three answers
  arrived since the write. A clk_core reset clears the answers collected
  so far. No write is presented while one is waiting for its answer.
* clk_ctrl takes the dropped flag into a register while the write is
  outstanding, reads it once the acknowledge has passed its synchronizer,
  and loads the image again.

A clk_core reset between two writes costs nothing, since the stores keep
what was written and the loader waits for clk_core before the next write.

Clock crossings
===============

============== ========== ================================ =================================
From           To         Signals                          Scheme
============== ========== ================================ =================================
PCLK i         clk_core   ring data                        dual-clock EBR
PCLK i         clk_core   rows written, epoch              Gray code, two flops, the epoch
                                                           taken on two equal samples
PCLK i         clk_core   ``up``                           two flops, cleared by
                                                           ``pclk_reset``
PCLK i         clk_core   ``join_number``                  held, sampled with a new epoch
PCLK i         clk_core   ``skip_toggle``                  two flops in the head
PCLK i         clk_core   ``skip_frame``, ``skip_motion``  held, sampled on a seen toggle
clk_core       PCLK i     ``ring_free``                    Gray code, two flops, the
                                                           copy not reset
clk_core       PCLK i     ``stream_epoch_ack``             two flops, two equal samples
clk_core       PCLK i     clk_core reset                   reset synchronizer
clk_ctrl       PCLK i     ``cfg_valid``                    two flops
clk_ctrl       PCLK i     ``cfg_width``, ``cfg_height``    quasi-static, see below
clk_ctrl       PCLK i     ``motion_enable``                two flops
clk_ctrl       PCLK i     ``motion_shift``                 quasi-static, taken while
                                                           ``motion_enable`` is seen low
clk_ctrl       PCLK i     ``motion_range``                 as ``motion_shift``
clk_ctrl, pins PCLK i     ``pclk_reset``                   asynchronous assert, two flops
PCLK i         clk_ctrl   clock monitor toggle             two flops
clk_ctrl       clk_core   load request toggle              two flops
clk_ctrl       clk_core   load bus data and target         held, sampled on the request
clk_ctrl       clk_core   ``cfg_valid`` (``image_valid``)  two flops
clk_core       clk_ctrl   load acknowledge toggle          two flops
clk_core       clk_ctrl   dropped flag                     held, read after the acknowledge
clk_core       clk_ctrl   clk_core reset                   reset synchronizer
pins           PCLK i     data, HREF, VSYNC                PIO input registers
============== ========== ================================ =================================

The ``cfg_*`` fields are safe without a handshake of their own. The loader
sets them only while ``cfg_valid`` is low, and one clk_ctrl cycle before it
rises. A capture unit samples them once, when its synchronized copy of
``cfg_valid`` rises, at least two PCLK after the fields last changed. It
stops using them when that copy falls, and the loader changes them no
earlier than the end of the next load, about 10 ms later. The host unit reads
them in clk_ctrl itself.

Checks
======

Every file lints clean with ``verilator --lint-only -Wall``, and so does
``aq_top`` for both head kinds with the files of ``flow/files.f``.

Out-of-context runs used ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 0.11.1
(``--85k --package CABGA554 --speed 8 --out-of-context``, seed 1) at about
1.33 times each clock. LUTs count LUT4 plus two per CCU2C.

========== ===== ===== === ==================================================
Unit       LUTs  FFs   EBR Fmax against target (MHz)
========== ===== ===== === ==================================================
aq_capture 485   412   2   pclk 89.4 of 37, core_clk 256.4 of 120
aq_loader  1,391 916   0   clk 99.8 of 67, core_clk 437.8 of 120
========== ===== ===== === ==================================================

Seed 2 gave the capture unit 86.5 MHz on PCLK and 232.8 MHz on clk_core. In
the capture unit the ring is one DP16KD of 2048 x 9 written on PCLK and read
on clk_core, and the accumulator one DP16KD of 512 x 36 on PCLK.

The throwaway harnesses that were run are not part of the repository:

* ``aq_capture`` under Icarus and Verilator, with a 64 x 32 window, sensor
  lines of 400 PCLK and an engine model that acknowledges and reads every
  row. All 64 binned rows of eight frames (all 255, a fixed RGGB pattern and
  six random frames) matched the binning of the model, and so did the 24
  rows of a three-frame case written by ``python3 -m model case``. The
  same harness ran an engine that stops releasing rows (overflow, rejoin
  after one frame), a short line (frame size), a PCLK reset in mid-frame
  (rejoin with frame numbers from 0) and a one-cycle clk_core reset (ack
  loss, rejoin). The pre-roll bytes matched the sensor bytes wherever the
  frame was well formed.
* ``aq_loader`` under Icarus with a fast-read flash model and the four
  images of the model (test and full-size networks, both heads). Every
  load-bus word matched the image. A flipped weight byte gave cause 5, a
  wrong magic 1, the wrong head kind 3, and images with a bad kernel, ring,
  weight count, parameter range, channel chain and length gave 6 and 4. A
  clk_core reset swept over the handshake in 5 ns steps always ended with
  the full image, by a reload when the write came back dropped. A clk_ctrl
  reset and a ``start`` in mid-load reloaded, and a clk_core reset held for
  good gave cause 7 with a shortened timeout.
* ``aq_clocks`` under Icarus and Verilator: clk_core 11.112 ns, clk_ctrl
  20.000 ns, clk_hram 10.000 ns with clk_hram_90 2.500 ns behind, and 8,999,
  5,000 and 10,000 edges in 100 us.
* ``aq_clkmon`` under Icarus: loss flagged 20 us after PCLK stopped,
  ``pclk_reset`` released 40 us after it returned, and no ``pclk_reset``
  from a clk_ctrl reset.

The whole design was synthesized and packed with the flow's
``make pack-check`` (``OUT=build/shell/flow``), classify image only:

* 40,982 LUTs (LUT4 plus two per CCU2C), 34,345 FFs, 165 EBRs, 114
  MULT18X18D and 2 EHXPLLL.
* nextpnr packed all 60 sensor input registers into IOLOGIC, 10 a sensor,
  which its log lists as ``g_pin_reg[i]`` components connected to PIO bels.
  That check needs the pin LOCATEs, so it cannot be made out of context.
* 12 DCCA, one USRMCLK, and all 117 ports on their balls.

The top-level testbench and the band testbench were built with Verilator
from the sources in the working tree, with ``rtl/i2c``, ``rtl/hram`` and ``rtl/sim``
on the library path:

* ``band_engine0`` passed: 80 binned rows and 160 layer rows matched.
* ``top_smoke`` passed on seeds 1 and 2: 240 binned rows, 480 layer rows
  and 30 records matched. So did ``top_qspi_first_after_reset``,
  ``top_qspi_back_to_back``, ``top_ctrl_reset_read_status`` and, on seed 3,
  ``top_pclk_reset_alone``.
* ``top_core_reset_alone`` fails. Rows match, but records after the reset
  carry zero logits, because the heads clear their parameters with the
  clk_core reset.
* ``top_pclk_reset_alone`` (seeds 1 and 2) and ``top_sensor_stop_restart``
  fail when the disturbance falls in the stream's first frame. No record of
  the first generation exists then, and the testbench files the records
  after the restart under it. On seed 2 the partner stream also has three
  layer rows that differ from the model, while its binned rows match.
* ``top_ctrl_self_reset`` finds no required frames, since the five frames
  of the case are sent during the reload. ``top_core_reset_during_record``
  had not finished after 28 minutes and was stopped.

A four-state run of ``aq_top`` under Icarus, with five sensors clocked, one
sensor without PCLK and the flash reading 0xFF, showed no unknown value
after 200 us on the pins or on the clocks, resets, ``pclk_reset``, the
capture and load-bus ports and the loader status. The loader refused the
blank flash with cause 1.

Placement and routing of the whole design (``make pnr``, seed 1) was
stopped after 35 minutes in nextpnr's strict legalisation of 48,841 cells,
so no routed timing of the shell exists yet.
