=======================
Pins, clocks, floorplan
=======================

The device is an LFE5U-85F-8BG554. Every pin, bank and clock function below
was read from the Trellis database (``iodb.json`` of the LFE5U-85F, package
CABGA554), and every grid figure from the nextpnr-ecp5 0.11.1 chip database
through its Python API (``make grid`` prints them). ``tools/pinplan.py`` holds the pin plan, checks it
against the database and writes ``constraints/aq_top.lpf``. The floorplan is
``constraints/regions.py``, which nextpnr runs before placement.

Device grid
===========

We use the nextpnr coordinates, X for the column and Y for the row, with
row 0 along the top banks 0 and 1 and column 0 along the left banks 7
and 6.

* The grid has 127 columns (X 0 to 126) and 96 rows (Y 0 to 95). The pins
  are in column 0 (left), column 126 (right), row 0 (top) and row 95
  (bottom).
* Logic tiles span X 2 to 124 and Y 2 to 93, except the seven rows taken by
  block RAM and multipliers. That is 123 x 85 = 10,455 tiles of 8 LUTs and
  8 flip-flops, 83,640 of each.
* EBR rows are 22, 46, 70 and 82, with 52 DP16KD sites each (208). The sites
  are at X 4, 6, 8, 10, 13, 15, 17, 19 and so on, four in every nine
  columns, up to X 120.
* DSP rows are 10, 34 and 58, with 52 MULT18X18D sites each (156) from X 4
  to X 119 and 26 ALU54B sites.
* The PLL sites are EHXPLL_UL (X1/Y4), EHXPLL_UR (X125/Y4), EHXPLL_LL
  (X2/Y94) and EHXPLL_LR (X124/Y94).
* Each of the four clock quadrants has 16 primary clocks. The quadrants
  split at X 67/68 and Y 46/47.

Pins and banks
==============

Each sensor takes 15 pins in one 1.8 V bank, with its PCLK on a PCLKT pin of
that bank. Every bank of the plan has two PCLKT pins, and banks 7 and 2
hold one sensor each, so the plan's bank table is met without change. The
other pins of a sensor are given out nearest the PCLK pin first, in the
order d[0] to d[7], href, vsync, scl, sda, reset_b and pwdn, which is also
the order of the balls in the table.

===================== ==== ===== ============ ================ ============================================
Group                 Bank VCCIO Rows/columns Clock pin        Balls in port order
===================== ==== ===== ============ ================ ============================================
sen0 (L0)             7    1.8 V rows 35-44   K4 (PCLKT7_1)    L4 N6 N5 K5 J4 M6 M4 J6, K6 H4, L5 F5 F4 H6
sen1 (L1)             6    1.8 V rows 47-56   H3 (PCLKT6_1)    J3 H1 K2 J1 K3 L3 L2 M1, K1 L1, N1 N3 M3 N2
sen2 (L2)             6    1.8 V rows 47-80   H2 (PCLKT6_0)    P4 P5 P6 N4 R4 T5 R6 T4, V4 U5, U6 U4 W4 V6
sen3 (R0)             2    1.8 V rows 35-44   K23 (PCLKT2_1)   L23 N21 N22 K22 J23 M21 M23 J21, K21 H23,
                                                               L22 F22 F23 H21
sen4 (R1)             3    1.8 V rows 47-56   H24 (PCLKT3_1)   J24 H26 K25 J26 K24 L24 L25 M26, K26 L26,
                                                               N26 N24 M24 N25
sen5 (R2)             3    1.8 V rows 47-80   H25 (PCLKT3_0)   P23 P22 P21 N23 R23 T22 R21 T23, V23 U22,
                                                               U21 U23 W23 V21
HyperRAM              0    1.8 V cols 6-20    none             dq[7:0] A9 A8 A6 A5 D6 E6 C5 D5, rwds B4,
                                                               ck C6, ck_n B6, cs_n A4, reset_n B8
Host link             1    3.3 V cols 69-78   D13 (PCLKT1_0)   sclk D13, cs_n E13, io[3:0] B14 B13 C14 C13,
                                                               wake_n A14
Reference and reset   1    3.3 V cols 119-121 A24 (URC_GPLL1T) clk_ref A24, reset_n A23
Configuration flash   8    3.3 V row 95       none             cs_n AA2 (CSSPIN), mosi AE2 (D0),
                                                               miso AD2 (D1), wp_n AF2 (D2), hold_n AE1 (D3)
===================== ==== ===== ============ ================ ============================================

Notes on the choices:

* sen2 and sen5 have their PCLK on row 47 with the rest of their pins on rows
  71 to 80, because both PCLKT pins of banks 6 and 3 sit on row 47.
* sen1_pwdn and sen4_pwdn use the VREF1_6 (N2) and VREF1_3 (N25) pins as
  plain outputs. No bank of the design needs a reference voltage, since
  every standard is LVCMOS.
* The configuration flash keeps its sysCONFIG pins. Its chip select is the
  master SPI chip select CSSPIN (AA2, HOLDN/DI/BUSY/CSSPIN/CEN), not SN
  (AB2), which is the slave chip select. MCLK is not a user pin and is
  driven through USRMCLK. The LPF sets ``MASTER_SPI_PORT=DISABLE`` so that
  the pins stay user I/O after configuration.
* hr_ck and hr_ck_n are the A and B pins of one PIO pair (column 13). The
  top banks have no true differential output, so both are LVCMOS18.
* Bank 4 is unused, as are the remaining pins of the other banks.

Every port has an IO_TYPE equal to its bank's standard. Open-drain and
idle-high lines (SCL, SDA, RESET_B, the chip selects, RESET_N, WAKE_N,
QSPI IO and the flash pins) are pulled up. Lines that would float while
their source is idle or powered down (sensor data, PCLK, HREF, VSYNC, PWDN,
SCLK, HyperRAM DQ and RWDS) are pulled down. HyperRAM outputs and QSPI IO
use the fast slew rate.

``make pins`` regenerates the LPF and ``make pins-check`` fails if the
committed LPF differs from the plan or the plan breaks a rule. The rules
checked are one VCCIO per bank, no ball used twice, each sensor in one bank
with PCLK on a PCLKT pin of it, qspi_sclk on a PCLKT pin of bank 1, clk_ref
on URC_GPLL1T_IN, and each flash port on its sysCONFIG function. Synthesis
then fails if a port of the netlist has no LOCATE or a LOCATE names no port,
and packing fails if nextpnr does not place every port on its ball.

Clocks at the pins
==================

clk_ref enters on A24, the URC_GPLL1T_IN pin of bank 1. In the nextpnr
routing graph that pad reaches the reference input of EHXPLL_UR and of no
other PLL, so PLL A takes that site. PLL B takes EHXPLL_UL, beside the
HyperRAM bank, and must get clk_ref from a DCCA placed in ``u_clocks``,
which puts the reference on a primary clock. Without that buffer nextpnr
does not promote a net that only feeds PLL inputs, and the reference of PLL
B would run on general routing.

``constraints/pll_sites.py`` locks each PLL to its site before packing. It
finds them by the net on their CLKOP port, so PLL A must drive
``u_clocks.clk_core`` from CLKOP and PLL B ``u_clocks.clk_hram``.

=============== ===================== ======================= ======== =====================================
Clock           Source                Net (FREQUENCY target)  MHz      Global
=============== ===================== ======================= ======== =====================================
clk_ref         A24, URC_GPLL1T_IN    clk_ref (port)          25       DCCA in u_clocks, to PLL B
clk_core        PLL A CLKOP, UR       u_clocks.clk_core       90       promoted by nextpnr
clk_ctrl        PLL A CLKOS, UR       u_clocks.clk_ctrl       50       promoted by nextpnr
clk_hram        PLL B CLKOP, UL       u_clocks.clk_hram       100      promoted by nextpnr
clk_hram_90     PLL B CLKOS, UL       u_clocks.clk_hram_90    100      promoted by nextpnr
clk_hram_180    PLL B CLKOS2, UL      u_clocks.clk_hram_180   100      promoted by nextpnr
clk_hram_270    PLL B CLKOS3, UL      u_clocks.clk_hram_270   100      promoted by nextpnr
sen0..5 PCLK    PCLKT pins above      sen0_pclk .. sen5_pclk  27.54    promoted by nextpnr
qspi_sclk       D13, PCLKT1_0         qspi_sclk (port)        50       promoted by nextpnr
=============== ===================== ======================= ======== =====================================

The nets of the PLL outputs are the output ports of that name on instance
``u_clocks`` of ``aq_top``, and the LPF constrains them by those
hierarchical names. The PCLK limit is 27 MHz plus the 2 % drift. The global
count is 1 (clk_ref) + 6 (PLL outputs) + 6 (PCLK) + 1 (SCLK) = 14 of the 16
primary clocks, so every quadrant can take all of them.

The rising-edge HyperRAM capture (HyperRAM design note, Capture, launch and
tracking) takes clk_hram_180 and clk_hram_270 from CLKOS2 and CLKOS3 of
PLL B, whose VCO runs at 500 MHz. clk_hram_90 rises 2.75 ns after clk_hram,
clk_hram_180 5.0 ns and clk_hram_270 7.75 ns. clk_hram_180 and
clk_hram_270 each drive only the nine capture flip-flops of their phase, in
the pin blocks beside the HyperRAM pads, so both stay in the top left
quadrant. Release 1.1 had 12 of 16 without them. The LPF has a FREQUENCY
line for each. The
place-and-route summary counts the DCCA cells of the routed netlist and
fails above 16.

Floorplan
=========

The core is drawn row by row, as row R6 of the design review requires.
Each engine band takes its own DSP row and the 48 middle sites (X 8 to 116)
of its own EBR row, and the centre columns X 14 to 112 of the logic rows
around them. The shell keeps side strips of 12 columns (X 2 to 13 and X 113
to 124) beside the sensor banks, the top strip above the first band, and
the bottom rows below the last one. In the band rows the side strips narrow
to the two end sites of each EBR row (X 4 and 6, X 118 and 120), which hold
the capture EBRs of the band's two sensors. The top strip ends at row 9, so
that engine 0 lies next to its DSP row 10 as the other engines do.

Shell memories that do not fit at the band-row ends use EBR row 82. The
pre-roll queues of the HyperRAM unit are read on clk_hram through their
pointer and level logic, so that logic is placed in the bottom block beside
their six EBRs. The prefetch buffer is written from registers and read on
clk_ctrl, and the result log of the host is read on clk_ctrl, so only their
EBRs go to row 82 and their logic stays in the top strip. The loader keeps
the bottom-left block.

The registers on the read data of an EBR are placed beside it, wherever
its region has logic tiles, so the 68 read registers of the prefetch buffer
sit in hram_memory. No LUT feeds them, so the heap placer legalises them
last, and in the top strip two placements (seeds 1 and 2) found no free
tile for them (``Unable to find legal placement for cell
'u_hram.u_prefetch.read_word_TRELLIS_FF_Q_3'``). They take no reserved
tiles, because hram_memory has room.

================== ========================== ===================== ======== ========
Region             Logic rectangle             EBR sites             DSP row  LUTs
                   (X0, Y0)-(X1, Y1)
================== ========================== ===================== ======== ========
engine0            (14, 11)-(112, 33)         row 22, X 8-116       10       17,424
engine1            (14, 35)-(112, 57)         row 46, X 8-116       34       17,424
engine2            (14, 59)-(112, 81)         row 70, X 8-116       58       17,424
side_l0            (2, 27)-(13, 41)           row 22, X 4-6                  1,344
side_l1            (2, 42)-(13, 66)           row 46, X 4-6                  2,208
side_l2            (2, 67)-(13, 93)           row 70, X 4-6                  2,400
side_r0            (113, 27)-(124, 41)        row 22, X 118-120              1,344
side_r1            (113, 42)-(124, 66)        row 46, X 118-120              2,208
side_r2            (113, 67)-(124, 93)        row 70, X 118-120              2,400
top_left           (2, 2)-(72, 9)                                            4,544
top_right          (73, 2)-(124, 9)                                          3,328
top_left_reserved  (2, 11)-(13, 26)                                          1,440
top_right_reserved (113, 11)-(124, 26)                                       1,440
bottom_left        (14, 83)-(44, 93)          row 82, X 13-44                2,728
hram_memory        (45, 83)-(112, 93)         row 82, X 45-80                5,984
host_memory                                   row 82, X 82-111
================== ========================== ===================== ======== ========

A rectangle holds only the logic tiles inside it, so the EBR and DSP rows
that cross a rectangle belong to the region that lists them. The regions do
not overlap, and together they cover all 83,640 LUTs. The LUT column counts
each region before its centre reserved block and the HyperRAM capture blocks
are taken out (see below).

Every region is one block. The heap placer keeps each cell inside the
bounding box of its region's bels and legalises it by random search in that
box, so a region made of two distant rectangles strands cells in the space
between them. The static placer cannot be used with regions at all, because
it spreads every cell over the whole device before it looks at regions.

The cells of each instance are constrained by their name prefix, the first
match in this order:

================================================ =====================
Instances                                        Region
================================================ =====================
capture flip-flops of u_hram.u_phy.g_pin[i]      hram_dq0 .. hram_dq7, hram_rwds
u_hram.u_phy.ck_enable_fall                      hram_ck
u_hram.g_stream[i].u_queue, EBRs of u_prefetch   hram_memory
EBRs of u_host                                   host_memory
u_engine0, u_head0, u_host.g_busy[0].gray        engine0
u_engine1, u_head1, u_xfer, band_load_*          engine1
u_engine2, u_head2, u_host.g_busy[2].gray        engine2
u_host.g_busy[1].gray                            engine1
u_hram                                           top_left
u_host, u_clocks                                 top_right
u_loader                                         bottom_left
u_capture{i}, u_i2c{i}, u_clkmon{i}, i = 0 to 5  side_l0 .. side_r2
g_sensor[i], which holds the same three units     side_l0 .. side_r2
================================================ =====================

The busy-cycle Gray registers sit in the band of the engine that counts,
and the flip-flops of the loader that run on clk_core sit in engine1,
because they drove all three engines without a register on the engine side.
A LUT of the loader goes to engine1 with them when every flip-flop that it
reaches through LUTs alone, backward and forward, runs on clk_core. The
request logic between those flip-flops therefore stays in engine1 and no
net crosses the boundary twice. The boundary check runs the same
assignment on the synthesized netlist, so it follows the rule. The rule
stays until the boundary test in ``flow/test_checks.py``, which expects the
loader in engine1, is changed with it.

Synthesis maps each module on its own and flattens afterwards, so every
cell keeps its instance path as a prefix. The nextpnr packer renames the
cells that it splits, carry chains among them, and these take the region
that most of their neighbours have, one whole chain at a time. The packer
also puts a LUT into the slice of the flip-flop whose data input it drives.
A LUT, or its whole carry chain, therefore takes the region of the
flip-flops it feeds, and the script fails if those lie in two regions. This
moves the constant drivers and the unregistered outputs of a unit into the
region of their load.

nextpnr 0.11.1 accepts a tile only if its eight flip-flops share one clock
and one set/reset and the two of each slice share a clock enable. The heap
placer legalises the flip-flops that no LUT feeds after all the others, and
by then every tile of a shell region holds a flip-flop of one of the
region's main control sets, so a control set of its own, such as a reset
synchronizer, finds no tile. Each shell region therefore sets aside a
reserved block for its minor control sets:

* In every shell region but the two top strips, each set in which no
  flip-flop is fed by a LUT.
* In the two top strips, each such set of fewer than 8 flip-flops (one
  tile). Their larger unfed sets stay in the strip, because a first
  release run that moved every small set of the strip, fed or not, gave
  clk_hram paths across to the side strip and a placement estimate of
  48 MHz.
* In top_left, every clk_ctrl set of the HyperRAM unit (about 900
  flip-flops of u_control, u_prefetch and the arrival registers), and in
  top_right the asynchronous-reset set of the host register file (283
  flip-flops).

A side strip and the bottom blocks keep a block of 8 by 2 tiles at their
centre, moved up a row where it would meet a DSP or EBR row. The blocks of
the top strips take the side strips from row 11 to row 26 instead (180
tiles each), which adds tiles that the top strip lacks. A flip-flop stays
where it is when the LUT that feeds it, or that LUT's carry chain or LUT RAM,
also feeds a flip-flop that stays, because the packer puts the LUT into the
flip-flop's slice. A LUT, carry chain or LUT RAM whose loads all lie in a
top-strip block moves there as well, and a LUT RAM's write port goes with
its LUTs. The boundary check counts a reserved block as part of its region,
so these moves add no boundary crossing. The blocks do not depend on the
netlist, so the region table stays the same in both images, and the script
fails if a block is too small.

The heap placer's strict legalisation gives up on a cell after 10,000
attempts at its default. In a crowded strip a flip-flop of one of the main
sets, legalised last, can have its nearest free tile of that set farther
away than those attempts reach, so ``make pnr`` lifts the limit
(``--placer-heap-cell-placement-timeout 0``) and the placer rips cells up
until each one is legal. The clk_hram reset synchronizer
(``u_clocks.u_hram_reset``) belongs to the HyperRAM region, because its
release reaches the falling-edge CK enable in half a clk_hram period.

The four capture flip-flops of each HyperRAM DQ and RWDS pin
(``capture_0``, ``capture_90``, ``capture_180``, ``capture_270``) and
``held_270`` take their own region beside the
pad, and so does ``ck_enable_fall``, with the LUT that inverts it for
hr_ck_n, beside hr_ck. They are fed by one DELAYF, and the read budget
allows 0.6 to 0.7 ns between their routed delays (specification, Interface
timing, HyperRAM). Each pin block is 2 by 2 tiles, one for each of the
pin's four clocks, and pins A and B of one pad column are stacked. These
flip-flops take no part in the reserved-block rule, which had put three of
the four of every pin into the top_left block at (35, 5)-(42, 6), 17 to 36
columns from the pads. The first retiming stage stays in top_left. With it
in the pin blocks, seeds 3 and 4 could not place
``g_pin[0].capture_fall_90``, because the legaliser had spread the five
clk_hram flip-flops of the pin over more than one tile.

========= ===== ============= =======================
Region    Ball  Pad column    Block (X0, Y0)-(X1, Y1)
========= ===== ============= =======================
hram_rwds B4    6 (PIO A)     (6, 2)-(7, 3)
hram_dq0  D5    9 (PIO A)     (9, 2)-(10, 3)
hram_dq1  C5    9 (PIO B)     (9, 4)-(10, 5)
hram_dq2  E6    11 (PIO A)    (11, 2)-(12, 3)
hram_dq3  D6    11 (PIO B)    (11, 4)-(12, 5)
hram_ck   C6    13 (PIO A)    (13, 2)-(13, 2)
hram_dq4  A5    15 (PIO A)    (15, 2)-(16, 3)
hram_dq5  A6    15 (PIO B)    (15, 4)-(16, 5)
hram_dq6  A8    18 (PIO A)    (18, 2)-(19, 3)
hram_dq7  A9    18 (PIO B)    (18, 4)-(19, 5)
qspi_pads C13   74, 76        (74, 2)-(75, 3)
========= ===== ============= =======================

The QSPI input register (``u_host.u_qspi.pad_q``) and the register that
holds a write's last nibble (``held_tail``) take the region ``qspi_pads``
beside the four IO pads (C13, C14, B13 and B14 at columns 74 and 76 of row
0), carved from top_right. They are the only loads of those pads, so the
route from pad to flip-flop stays short on every layout. Their paths into the
rest of the host unit run on SCLK with a whole period, and the boundary check
lists them as exceptions.

These rules come from placement-only runs (``--no-route``, heap placer)
of the working tree that followed commit c0c19e4:

* With the rules before them, seeds 1, 3 and 4 stopped in the heap
  placer's legalisation in top_right, on ``u_host.frame_count_ctrl`` (seeds
  1 and 3) and ``u_host.u_regs.seen`` (seed 4), after 4 or 5 iterations.
  Each is a flip-flop that no LUT feeds, in the main clk_ctrl set, and it
  has a clock enable of its own. top_right then needed 290 to 304 of its
  368 FF tiles, as the RTL changed between the runs. The four-seed run of
  commit 9c9563e had stopped the same way in top_left on seed 3.
* Moving the clk_ctrl sets of u_hram and the host register file into the
  side-strip blocks, and the split of the top strip to column 72, leave
  top_left 313 of 531 FF tiles and top_right 253 of 416.
* With these rules and the joined netlist of ``make synth``, seed 1 came
  through all 17 HeAP iterations into annealing, which was not run to the
  end. Seeds 2, 3 and 4 still stop at the second iteration on
  ``u_hram.u_control.acknowledge_toggle`` in top_left.
  It is a clk_hram register that drives only a synchronizer in the
  top_left block, so the placer draws it into the crowded corner beside
  the HyperRAM pads. Moving every such register into the block needs more
  tiles than the block has, so the top strip is not yet robust on every
  seed.

Before placement the script also counts what each region needs under the
slice packing rules, with a LUT RAM taking three slices of a tile, and fails
if a region cannot hold it. ``make region-need`` runs only this step, after
packing and without placement, in about a minute (``flow/shell_regions.py``
is the nextpnr script that packs and then runs ``regions.py``).

Region need
===========

The core regions are sized for the locate image, and ``regions.py`` does
not depend on the image. The summary of each run records the region table
and fails if the other image's run of the same seed has a different one.

We synthesized both images of commit d3c704c and ran the need check on
each (``make synth`` and ``IMAGE=locate make synth``, then the nextpnr
command of ``make region-need``). Neither image has been placed with these
figures. Synthesis gives:

================== ======== ======== ==========================
Cells              classify locate   requirements, locate
================== ======== ======== ==========================
LUT4 + 2 x CCU2C   41,541   40,298   48,000
TRELLIS_FF         35,452   35,109
DP16KD             165      165      152
MULT18X18D         114      114      108
================== ======== ======== ==========================

The locate image is within the estimate's LUTs, and 13 EBR and 6
multipliers over it. The plan's own figures of 170 EBR and 114 multipliers
are met. Each engine takes 47 EBR against 40 in the estimate, while the
heads and the loader take none, and each engine takes 36 multipliers
against 34, because two requantizers need four.

Each region needs the following under the packing rules. LUTs include LUT
RAM at three slices a tile. FF tiles are tiles of eight flip-flops that
share clock and set/reset.

============== ======== ================ ================ ========= =========
Region         LUT      LUTs needed      FF tiles needed  EBR       MULT18
               sites    classify/locate  classify/locate
============== ======== ================ ================ ========= =========
engine0        17,424   11,676 / 11,155  1,071 / 1,058    47 of 48  38 of 52
engine1        17,424   11,989 / 11,486  1,122 / 1,109    47 of 48  38 of 52
engine2        17,424   11,670 / 11,173  1,071 / 1,058    47 of 48  38 of 52
side_l0        2,656    872 / 863        68 / 68          2 of 2
side_l1        2,080    872 / 863        68 / 68          2 of 2
side_l2        2,272    872 / 863        68 / 68          2 of 2
top_left       4,672    3,413 / 3,415    347 / 347
top_right      2,944    2,074 / 2,081    232 / 232
bottom_left    2,600    1,549 / 1,546    110 / 109        0 of 15
hram_memory    5,856    1,273 / 1,272    180 / 180        8 of 15
host_memory                                               4 of 14
============== ======== ================ ================ ========= =========

The right side strips need what the left ones need. The core regions hold
the locate image at 64 to 66 % of their LUTs and 49 to 51 % of their FF
tiles, with one EBR site and 14 DSP sites to spare in each band. The
locate image is the smaller of the two at this commit, so the core regions
are sized by the classify image for now.

On commit 1cef99f the need check, which every run prints before placement,
gives the engine bands 11,156 to 11,487 LUTs (64 to 65 %) in the locate
image and 11,650 to 12,076 (66 to 69 %) in the classify image, with 47 of
48 EBR and 38 of 52 multiplier sites in every band. Synthesis gives 41,051
and 42,377 LUT4 equivalents, 165 EBR and 114 MULT18 in each image.

Shell freeze
============

The shell is every placed cell (slice, EBR or multiplier) of a shell unit
or of the top level, chosen by its stable name alone with
``shell_cell()`` in ``regions.py``, which the freeze, its extraction and
its check all call. A name belongs to a shell unit when ``unit_region()``
gives it a region outside the three engine regions, so the loader's
clk_core registers in the middle band are frozen with the rest of the
loader. Two kinds of cell are never frozen, even where a floorplan rule
places them in a shell region:

* cells of ``u_engine*``, ``u_head*``, ``u_xfer``, the ``band_load_*``
  registers and the busy-cycle Gray registers, such as the engine
  flip-flops that sit beside the capture EBRs, whose ``_N`` suffixes Yosys
  numbers differently in each image,
* the packer's own cells (``$PACKER_GND``, ``$PACKER_VCC``), which it pairs
  with a shell flip-flop in one image and a core flip-flop in the other.

Pins, I/O registers and PLLs are not part of the shell either, because the
LPF and ``pll_sites.py`` already fix them. The classify image fixes the
shell placement, and the locate image must reuse it cell for cell. Two
flow steps enforce this.

Yosys maps a module differently when the rest of the design differs. At
commit d3c704c the HyperRAM drain, which has no image parameter, maps to
511 LUT4 in the classify image and 514 in the locate one. A single
synthesis of each image therefore cannot give the same shell, whatever the
RTL. ``make synth`` therefore synthesizes in three parts, with
``flow/shell_synth.tcl``, and every later step reads the joined netlist:

* the shell part reads the design with the core units (``aq_engine``,
  ``aq_head``, ``aq_result_xfer``) as black boxes, so that the core RTL is
  not even elaborated, and marks every shell cell ``keep``,
* the core part reads it with the shell units as black boxes,
* the join part puts the core module of each instance in place of its black
  box, flattens, and writes ``synth/aq_top.json``.

The ``keep`` marks stop one image's core from removing shell logic whose
output it leaves unused. On the working tree that followed commit 9ef6940 they cost 383
flip-flops, 42 LUT RAMs, 18 CCU2C and 2 LUT4 in the classify image.

``make shell-netlist`` synthesizes both images and compares the
shell cells of the two netlists by hierarchical name: type, parameters and
the net on every port. A net is named by one of its public names, outside
the core if it has one, with the fewest hierarchy levels and then the
shortest. Cells of ``u_engine*``, ``u_head*``, ``u_xfer``, the
``band_load_*`` registers and the busy-cycle Gray registers are core
cells and are left out, as in the frozen placement, so the loader's
clk_core flip-flops are compared with the rest of the loader (22,740 shell
cells on commit c95db9e, 69 more than with them left out). The step fails
on any difference and writes ``checks/shell_netlist.txt``, grouped by
instance. With ``make -j3`` it takes 3 min 42 s for both images.

The placement is carried between runs by cell name. Two syntheses of the
same source gave byte-identical netlists, and the packed cells keep their
synthesized names, with one exception. The carry cells that the packer adds
at the ends of a chain are numbered from one counter over the whole design
(``$nextpnr_CCU2C_<n>``), so any core change renumbers them. These are
named after the nearest netlist cell along the chain instead, with the
number of steps (``<cell><1`` before it, ``<cell>>2`` after it). At commit
d3c704c the classify shell has 23,316 packed cells, 1,082 of them renamed
this way, and no packer number is left in a shell name.

The freeze works as follows:

* The run that fixes the shell is a classify run made with
  ``make pnr FROZEN_SHELL=``, which places the shell freely.
* ``make shell-freeze`` reads ``routed.json`` of that run (``SHELL_RUN``
  selects another run folder) and writes
  ``constraints/shell_placement.tsv``, the BEL of every shell cell. The
  file is generated, and its first lines name the script, the routed
  netlist and its hash, the synthesized netlist hash and the checkout.
  Any routed classify run will do, frozen or free.
* Every later run of either image passes the file to ``regions.py``
  (``AQ_SHELL_PLACEMENT``). After assigning the regions, the script sets
  the ``BEL`` attribute of every frozen cell, which the heap placer binds
  at user strength before it places anything and never moves. It fails
  if a shell cell of the netlist is not in the file, if the file holds a
  cell that is missing from the netlist or is not a shell cell, or if a
  type differs.
* A bound cell takes the region that holds its BEL. The region rules count
  the cells of each region, and the constant drivers and some engine cells
  join shell regions, so they can put a shell cell in another region of
  the locate image (a reserved block instead of its strip, for example).
* After the run, ``shell_placement.ok`` compares the shell placement of
  the routed netlist with the file that the run used and fails on any
  difference, with the list in ``shell_placement.txt``. ``make pnr`` and
  ``make pnr-seeds`` include this check once the file exists, and always
  for the locate image, whose runs fail at once without the file.

The packer pairs a flip-flop with the LUT on its DI input, and the heap
placer places such a pair as one cluster, so it fails when only one of the
two is bound. The pairing is not the same in both images. On commit
1cef99f the packer pairs ``$PACKER_GND`` with a pre-roll queue flip-flop in
the classify netlist and with a flip-flop of ``u_xfer`` in the locate one,
and it pairs the ``next_entry`` carry cells of the prefetch with
``write_entry`` bit 0 in the classify netlist and with five
``shown_unit`` bits in the locate one, whose clock enable and reset differ.
Before binding, the freeze therefore makes each pair agree with the file:

* a frozen flip-flop that the file places away from its frozen LUT is fed
  through M instead of DI, which takes it out of the LUT's slice, and its
  ``SD`` parameter, from which the bitstream selects the input, is set to
  M as well,
* a free LUT paired with a frozen flip-flop (a constant driver) is bound
  beside it, or, when the file gives that place to another LUT, at the
  nearest LUT whose flip-flop place is free as well, with the flip-flop
  fed through M,
* a free flip-flop paired with a frozen LUT is bound beside it, and the
  run fails when the file gives that place to another flip-flop.

The script prints how many cells of each kind it handled on the
``shell freeze`` line of the log.

Shell freeze status
===================

The committed shell placement comes from seed 2 of the classify run of
commit afea3fc (run G), which placed the shell freely and met every clock
and every crossing bound on all four seeds (``make shell-freeze`` with the
rule above, 25,936 cells: 14,286 LUT cells, 11,540 flip-flops, 86 LUT RAM
cells and 24 EBR). The release run, ``make full-pnr`` on commit c95db9e
from an empty build folder, bound every frozen cell and found 0
differences on each of its five classify runs and on the locate run, and
every clock was met on all of them (place-and-route record of the classify
image, release run H). Its region table follows, the same in both images.

================ ======== ======= ===== ====== ======== =========
Region           LUT      LUTs    Use   FFs    EBR      MULT18
                 sites
================ ======== ======= ===== ====== ======== =========
engine0          17,424   11,342  65 %  7,970  47 of 48 38 of 52
engine1          17,424   11,768  68 %  8,714  47 of 48 38 of 52
engine2          17,424   11,435  66 %  7,973  47 of 48 38 of 52
top_left         4,248    2,962   70 %  2,486
top_left block   1,440    531     37 %  867
top_right        3,328    1,686   51 %  2,007
top_right block  1,440    296     21 %  293
bottom_left      2,600    2,285   88 %  1,001  0 of 15
hram_memory      5,856    1,273   22 %  1,610  8 of 15
host_memory                                    4 of 14
side_l0, r0      1,216    874     72 %  497    2 of 2
side_l1, r1      2,080    874     42 %  497    2 of 2
side_l2, r2      2,272    874     38 %  497    2 of 2
================ ======== ======= ===== ====== ======== =========

The engine bands hold 632 fewer flip-flops each than in release run F,
because the products of the lanes and the requantizers now sit in the
MULT18X18D output registers.

With the old file, the locate run stopped in nextpnr 0.11.1 before the
first placement step with an uncaught ``dict::at()``, because the packer
paired ``$PACKER_GND`` with a flip-flop of the result crossing in engine1
and the freeze bound the LUT of that pair alone. With the name rule and
the pair handling above, we extracted a shell from the routed classify
netlist of release run F (25,903 cells: 14,264 LUT cells, 11,529
flip-flops, 86 LUT RAM cells and 24 EBR, every common cell on the BEL of
the committed file) and placed both synthesized netlists of commit 1cef99f
on it, calling nextpnr as ``make pnr`` does on seed 1 (the locate run with
two threads instead of three):

======== ======= ======================= ============= ====== ======== ===========
Image    Bound   Partners bound          Fed through M HeAP   Outside  Differences
======== ======= ======================= ============= ====== ======== ===========
classify 25,903  ``$PACKER_GND``,        0             153 s  0        0
                 ``$PACKER_VCC``
locate   25,903  ``$PACKER_VCC``         5             137 s  0        0
======== ======= ======================= ============= ====== ======== ===========

The classify run was placed only (``--no-route``). The locate run was
routed (3,526 s of router1) and met every clock: clk_core 102.67 MHz
(target 90), clk_hram 113.31 (100), clk_ctrl 91.25 (50), qspi_sclk 162.58
(50) and the PCLKs 87.07 or more (27.54), with a least hold margin of
0.027 ns (clk_core) after 0.30 ns of assumed skew, and its bitstream
packed. The crossing and I/O checks were not run on it. The five
flip-flops fed through M are the ``shown_unit`` bits named above.
"Outside" counts placed cells outside their region as ``flow/report.py``
does, and "Differences" is the shell placement check.
In the locate netlist the region rules would give four frozen cells
another region than the one that holds their BEL (the two
``u_pclk_reset`` flip-flops of stream 0 and ``write_entry`` bit 0 of the
prefetch with its reset LUT), which is why a bound cell takes the region
of its BEL. In the classify netlist there are none.

On the release run of commit c95db9e, with the shell of run G, the locate
image bound all 25,936 frozen cells, placed no cell outside its region,
showed 0 differences and met every clock (clk_core 107.30 MHz, clk_hram
124.95, clk_ctrl 85.01), with every crossing within its bound.

The earlier work on commit d3c704c:

* On the single synthesis of commit d3c704c, 9,153 of 20,443 classify shell
  cells differ between the images. Three units take HEAD_KIND as a
  parameter: ``u_loader`` (2,530 cells, image base, head size and kind
  checks), ``u_i2c0`` to ``u_i2c5`` (398 each, the start-up table entry)
  and ``u_host.u_regs`` (2,229, the version register). ``u_hram.u_drain``
  (995) and ``u_hram.u_streams`` (979) differ only through the mapping.
* ``make -j3 shell-netlist`` on the working tree that followed commit
  9ef6940, where the loader and the I2C masters take the image kind as an
  input, fails with
  2,444 of 23,055 shell cells differing: ``u_host.u_regs`` (2,431), still
  with its HEAD_KIND parameter, ``u_loader`` (7) and each
  ``g_sensor[i].u_i2c`` (1), whose ``image_kind`` input is tied to 0 or 1
  at the top level. A constant is not a cell, so the image kind must reach
  the shell from a register in the core. No HyperRAM cell differs.
* In a copy of that working tree with ``image_kind`` and the host's
  HEAD_KIND tied to 0 in both images, as the RTL fix would make them
  equal, ``make -j3 shell-netlist`` passes, with 22,651 shell cells and
  none differing, in 3 min 16 s.
* The joined netlists of both images pack, and the need check passes on
  them. Their shell regions need the same LUTs, bottom_left 86 % of its
  LUTs and top_right 92 % of its FF tiles.
* The comparison was seen to fail on a planted change in a copy of commit
  d3c704c, where ``u_clkmon0`` took a HEAD_KIND-dependent ``LOST_BELOW``.
  On single syntheses of the copy it reported ``u_clkmon0`` (120 cells)
  beside the differences above, and no other clock monitor.
* The freeze was extracted from seed 1 of a ``make pnr-seeds`` run of
  commit d3c704c (23,316 cells) and applied in a placement-only run
  (``--no-route``) to a second synthesis of the same commit, whose netlist
  was byte-identical. Every frozen name was found, the heap placer bound
  all 23,316 cells, no cell lay outside its region, and the comparison
  with the file found 0 differences. HeAP took 257 s against 1,175 s for
  the free run. Its estimate of clk_core after placement was 71.1 MHz
  against 72.6 MHz for the free run, and clk_hram and clk_ctrl, whose
  paths all lie in the shell, were the same. The frozen run was not routed.
  Freezing the run of the place-and-route record and applying it to that
  run's own netlist also found 0 differences, with 143 s of HeAP.
* The check fails on seeds 2 and 4 of the d3c704c run, which placed the
  shell freely: all 23,316 names match, and 23,096 and 23,037 cells sit
  on other BELs.
* Applied to the locate netlist of d3c704c, ``regions.py`` stops before
  placement with 8,332 name differences.
* The joined classify netlist of that copy was placed (``--no-route``)
  three times to fix a shell from it, and each run stopped in the heap
  placer's legalisation of a top-strip flip-flop that no LUT feeds:
  ``u_hram.u_prefetch.read_word`` on seed 1 and on seed 2, then, with the
  read registers beside their EBR, ``u_host.u_regs.fresh_start`` on
  seed 1, when top_right needed 305 of its 368 FF tiles. A fourth try with
  the top strip split at column 72 instead of 76 (not adopted) stopped on
  ``u_host.frame_count_ctrl``. Seed 3 of the d3c704c run stopped the same
  way on ``u_hram.u_control.queue_overflow``. So the locate image has not
  been placed against a frozen shell, and the top strip needs more room,
  or fewer control sets, before the release run.
* Packed names of the two images at d3c704c match for 19,121 shell cells.
  The others all lie in the units listed above, and ``$PACKER_VCC`` falls
  in hram_memory in the classify image and in engine1 in the locate one,
  because the hram cells that it feeds differ.

Checks in the flow
==================

================== =================================================================
Target             Output under ``build/`` (``build/locate/`` with IMAGE=locate)
================== =================================================================
make lint          Verilator lint of both head kinds, ``lint/``
make synth         shell and core synthesized apart and joined, ``synth/aq_top.json`` and
                   ``synth/utilization.txt``
make pack-check    synthesis and nextpnr packing, ``pack/pack.txt``
make pnr           placement, routing, ``pnr/aq_top.bit``, ``pnr/summary.txt``,
                   ``pnr/cdc.txt`` and ``pnr/placement.png``, which is drawn
                   from the routed netlist in Python
make pnr-seeds     the committed seed (first in ``flow/seeds``) and three others,
                   ``pnr-seeds/summary.txt``
make ooc UNIT=m    out-of-context synthesis and timing, ``ooc/m/fmax.txt``
make flow-test     the flow checks on bad inputs
make region-need   packing and the region need check, ``need/need.txt``
make shell-netlist both images synthesized, shell cells compared,
                   ``checks/shell_netlist.txt``
make shell-freeze  the shell placement of a classify run written to
                   ``constraints/shell_placement.tsv``
make grid          the device grid figures, ``grid/grid.txt``
================== =================================================================

A stage reruns when the SHA-256 of its inputs, its options or the tool
version changes, as recorded in the ``stamp`` file beside its outputs.

The summary fails when nextpnr ignored a clock constraint, a clock misses
its target, nextpnr reports a hold violation or a negative hold margin is
found, more than 16 globals are used, or a cell lies outside its region.
nextpnr 0.11.1 checks hold on every path within a clock and between related
clocks, but it prints only a count of violations, and only when there are
some. The summary therefore also gives a hold margin per clock, which is
the least minimum arrival at a register input less the largest hold time
of that cell type in the speed 8 timing database. The routed reports hold
no clock-skew segment, so neither figure includes skew of the global tree.

nextpnr ignores false paths, so ``flow/check_cdc.py`` bounds every clock
crossing of the specification in the routed delays. ``flow/crossings.tsv``
lists each crossing in both directions with its bound, one period of the
faster clock. The check reads ``routed.sdf`` and ``routed.json`` of the run
and walks the timing arcs forward from every register output, with global
clock nets at zero delay as in nextpnr. At every register input (flip-flop,
EBR or I/O register, either edge) that another clock reaches, it keeps the
worst arrival before setup and the least arrival. Each such input must fall
in one row, and the row's bound applies to it alone, so a slow reset path
no longer hides the data paths of its pair. A row can be restricted to the
nets that the launching register drives, the capturing cells or their pins.
The check fails on an input in no row, an input over its bound, a row with
no input and a missing or unreadable SDF. Crossings into and out of the
pins, and the asynchronous resets that clk_ctrl asserts into reset
synchronizers, are listed with no bound and only reported.

As a cross-check, the walk's arrival at the endpoint of nextpnr's critical
path of each pair of clock edges in ``report.json`` must agree with that
path within 0.05 ns, which shows that the walk follows nextpnr's own
delays. The endpoint is nextpnr's, because nextpnr ranks a pair's
endpoints by arrival plus setup, so its path can end at an input whose
arrival is not the pair's worst.

The PLL B clocks are synchronous. The CK enable is launched on the falling
edge of clk_hram and has 7.75 ns to its clk_hram_90 register, read data
from clk_hram_90 has 7.25 ns back to clk_hram, and the phase 2 and phase 3
samples have 5.0 ns to clk_hram and to clk_hram_90. Each row's bound is that
time less the phase error, the duty error of a falling launch and the
setup, given as terms in ``flow/crossings.tsv`` (specification, Clock
crossings). For these rows the check also requires the least arrival at
each input, plus the time to the previous capture edge less the same
errors, to cover the largest hold time. The rows from the rising edge of
clk_hram into clk_hram_90, clk_hram_180 and clk_hram_270 take only the
DELAYF output nets, so a CK enable launched on the rising edge, or any
other register on that edge, has no row and fails.

Status
======

The pin plan passes ``make pins-check``. The release run (``make pnr`` on
commit c95db9e) took the whole classify design from synthesis to a packed
bitstream with the LPF, the PLL sites, the regions and the frozen shell
above. It met every clock, placed no cell outside its region and used 12
primary clocks. Before the units were written, the flow was run the same
way on a stand-in top level that has the real ports and a small block of
logic in place of every unit. The stand-in is not part of the
repository. It met every clock on all four seeds, placed no cell outside
its region, used 12 primary clocks with clk_ref on its own DCCA, and gave
the same region table in both images. The same runs saw each check fail
once on a bad input: lint on the stand-in's unused signals, the crossing
check on crossings that the stand-in lacks, and the region comparison on
a run made with an older region table.

Out-of-context runs of the units written so far, on the committed seed:

=============== ======= ===== ===== ====== ========================================
Unit            LUTs    FFs   EBR   MULT18 Fmax against target (MHz)
=============== ======= ===== ===== ====== ========================================
aq_engine       8,274   6,314 47    36     clk 106.4 of 120 (below target)
aq_head         1,145   1,123 0     2      clk 148.4 of 120
aq_capture      486     412   2     0      pclk 95.8 of 36.7, core_clk 243.7 of 120
aq_clkmon       74      31    0     0      clk 268.0 of 66.7, pclk 590.0 of 36.7
aq_host         1,703   1,527 4     0      clk_ctrl 110.4 of 66.7, qspi_sclk 167.2
aq_result_xfer  317     281   0     0      core_clk 156.5 of 120, ctrl_clk 370.1
aq_hram         3,974   3,656 8     0      not timed, see below
=============== ======= ===== ===== ====== ========================================

LUTs count LUT4 plus two per CCU2C. The engine's worst path runs from the
pass and task end logic of ``u_issue`` through the start and scan enables of
``u_scheduler`` (11 LUT levels, 9.4 ns), and it takes 47 EBRs, three of
them for the parameter store where the specification has two. If the locate
head takes the two EBRs of the plan, a band row is one site short.

aq_hram cannot be packed out of context, because nextpnr packs its DDR and
delay cells only against constrained pins. It is timed in the full design.

The full classify design has been placed and routed with these regions.
On the committed seed every clock met its target with no hold violation,
12 primary clocks were used and no cell lay outside its region. The figures,
the failures that led to the present regions and what is still open are
given in the place-and-route record of the classify image.
