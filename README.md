# aqueduct-npu

An always-on camera wake-up processor for an ECP5 LFE5U-85F-8BG554. Six VGA
raw-Bayer sensors are binned to 160x120 RGB and run through a small int8
network on three 32-lane engines at 90 MHz. Every frame's wake decision
reaches the result log and WAKE_N within 4 ms of its last pixel. Raw frames
are kept in HyperRAM as pre-roll, and the host reads results, pre-roll and
registers over QSPI.

Two images come from one source. The classify image (30 fps, 33 M MAC
network) is built with `HEAD_KIND=0` and fixes the pinout and the shell
floorplan. The locate image (15 fps, 66 M MAC network, best box per stream)
is built with `HEAD_KIND=1`. The network is a layer table that travels with
the weights in the configuration flash.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | arithmetic, networks, weight image, store maps, scheduler, deadline, resets, clock crossings, interface timing budgets |
| doc/interface.rst | ports, registers, QSPI commands, result log, WAKE_N, pre-roll and freeze, reset and ordering rules |
| doc/units.rst | ports between the internal units |
| doc/floorplan.rst | pin and bank plan, clocks at the pins, floorplan regions |
| doc/engine.rst, doc/shell.rst, doc/hram.rst, doc/i2c.rst | unit design notes |
| doc/motion.rst | the motion gate's design, reviewed and not built |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/test_plan.rst | directed tests and runs |
| runs/ | records of the runs that decided something |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog: `aq_top.sv`, engine/, host/ (QSPI, registers, log, heads), shell/ (clocks, capture, loader), hram/, i2c/, sim/ (our behavioural models of the ECP5 primitives, simulation only) |
| model/ | bit-exact reference model (Python, NumPy) and the task-level scheduler model |
| tb/ | Verilator testbenches: engine, band, host, HyperRAM (with its eye sweep), I2C, loader and the top level of both images |
| tests/ | pytest tests of the model, the scheduler and the documents, the planted-fault table and the known misses |
| flow/, constraints/ | yosys and nextpnr flow, LPF, floorplan regions, and the report, crossing, boundary, synchronizer, shell and I/O checks |
| formal/ | SymbiYosys proofs |
| tools/ | pin-plan generator, CI driver, planted-fault tool |

## Commands

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs two lanes side by side. The simulation lane runs every
testbench: the engine, band, multiplier, host, HyperRAM, I2C and loader
benches, the self-tests, and the short top-level tests of both images. The flow lane
runs the model, flow and document tests (pytest), lint, the pin check,
synthesis packed for the device, the region-boundary, synchronizer and
shell-netlist checks, the formal proofs, and the planted faults. It then compares every
failure with `tests/known_misses.tsv` and fails on any failure that is not
listed there, or on a listed one that now passes.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make -k -j12 THREADS=2 full` | every release figure, outside CI: the full-size and two-second simulations of both images, the HyperRAM eye sweep, the strict place and route with its bitstream and four seeds of each image on the frozen shell with the shell, crossing and I/O checks and one slack table, the simulation sign-off checks and the scheduler sweep |
| `make synth`, `make pack-check` | synthesis (shell and core apart, then joined), and packing for the device |
| `make pnr`, `make pnr-seeds` | place and route with the floorplan on the committed seed, and on it and three others |
| `make dsp-check` | reads back every MULT18X18D of the `make pnr` run from its configuration and bitstream and compares its registers with the netlist (`make pnr` runs it too) |
| `make boundary-check`, `make sync-check`, `make shell-netlist` | the netlist checks of region boundaries, clock crossings and the shell of both images |
| `make shell-freeze` | writes the shell placement of a classify run to `constraints/shell_placement.tsv` |
| `make ooc UNIT=aq_engine` | out-of-context timing of one unit |
| `make formal` | the proofs by induction under `formal/` (SymbiYosys): the scheduler's registered stream clear equals the expression it replaces |
| `make lint`, `make pins-check` | Verilator lint, pin plan against the Trellis database |
| `make -C tb top-full`, `top-long` | the full-size and two-second simulations of the classify image |
| `make -C tb top-locate-full`, `top-locate-long`, `top-locate` | the same of the locate image, and its short top-level tests |
| `make -C tb/head`, `make -C tb/xfer` | the result head and result crossing unit benches |
| `make pnr-table`, `make unit-table` | the slack table of both images' runs, and the resources by unit |
| `make -C tb/hram sweep` | the HyperRAM eye sweep, 153 points |
| `make -C signoff all` | line coverage, and the netlist smoke test and the four-state run of each image |
| `python3 -m model case ...` | model case files for the testbench (see model/README.md) |
| `IMAGE=locate make ...` | the locate image |

`build/` holds every output and is never committed.

## Status

Release 2.0 is tagged `v2.0` (earlier releases are `v1.0` and `v1.1`). Its
RTL is that of release 1.1 (commit 0aaa429, netlist identical to afea3fc).
The figures of the full-size simulations, the place-and-route runs of both
images, the HyperRAM eye sweep and the scheduler sweep come from one run of
`make -k -j12 THREADS=2 full` on a clean clone of commit 0184029, which
ran every part to its end and failed in one step only, `make pnr-table`,
whose parser commit dee7052 fixes (Known issues); run again on the same
routed files the table is met. The sign-off figures come from `make -C
signoff all` on a clean clone of commit 7571a1a, which adds the sign-off
of both images, and CI from `.ci/run` on 7571a1a. The commits after
0184029 change no RTL, constraint or input of synthesis or nextpnr. Each
figure names the run record or command that gave it.

### Met

- The whole classify design is built and integrated: the HyperRAM read
  capture on both edges of clk_hram and clk_hram_90, every net between
  floorplan regions registered at both ends, the lanes' and requantizers'
  products held in the MULT18X18D output registers, an engine that answers
  load-bus writes during its reset, a loader that refuses overlapping
  rings, tail work over the bound, a wrong locate pitch and out-of-range
  weights, shifts and head biases, a pre-roll prefetch that shows only the
  units of reads that ended in full, and a clock monitor that accepts PCLKs
  of 5.11 to 27 MHz.
- The routed crossing check bounds every register input timed from
  another clock, from the routed SDF, and agrees with nextpnr at the
  endpoint of nextpnr's critical path of every pair of clock events within
  0.05 ns. It passed on all ten runs of release 2.0. The netlist checks
  find no net that crosses a region boundary unregistered and no clock
  crossing without its synchronizer, and both images synthesize the shell
  identically (22,740 cells).
- The registered multiplier is tested at the engine's three operand widths
  and at 18 x 18 (`make -C tb mult`), and the drain and prefetch fixes of
  release 1.1 have tests that fail on planted copies (test plan).
- Interface budgets take their FPGA figures from the strict classify run
  and the speed-grade database: sensor setup 9.49 ns and hold 13.15 ns,
  QSPI output 5.94 ns and input 2.40 ns (specification, Interface timing).
- Every domain's reset is tested alone in mid-traffic with an access in the
  first cycle after it at every port it serves (test plan).
- Both images are built from one source and closed on one frozen shell.
  `make full` places and routes the strict run (seed 1, with bitstream)
  and four seeds of each image on the shell placement committed in
  `constraints/shell_placement.tsv`. Every clock is met, hold too, on all
  ten runs, every crossing is within its bound, and 0 of the 25,936 shell
  cells is away from its frozen BEL in any run, so the shell placement is
  identical in both images (`make shell-netlist`: the shell netlists are
  identical too, 22,740 cells). On the committed seed:

  | Image | clk_core (90) | clk_hram (100) | clk_ctrl (50) | qspi_sclk (50) | Least PCLK (27.54) | Least hold margin |
  |---|---|---|---|---|---|---|
  | classify | 102.06 (13.4 %) | 121.40 (21.4 %) | 85.71 | 136.05 | 88.82 | 0.107 ns |
  | locate | 107.30 (19.2 %) | 124.95 (25.0 %) | 85.01 | 138.52 | 89.43 | 0.107 ns |

  The other seeds reach clk_core 105.61 to 110.56 MHz and clk_hram 116.75
  to 121.11 in the classify image, and clk_core 91.73 to 113.11 MHz and clk_hram
  124.73 to 130.09 in the locate image, where seed 3 keeps only 1.9 % on
  clk_core (91.73 MHz) on the known scheduler path (Known issues). `make
  pnr-table` gives one table of least setup slack and hold margin per clock
  and run for both images (run record: Place and route of the classify
  image, release run I).
- The locate image at full size agrees with the model and meets the
  deadline. The full-size run (three frames from each of six sensors at
  15 fps) matches all 4,320 layer rows and 18 records, boxes included, with
  a worst latency of 1.411 ms. The two-second run (31 frames from each sensor, 2.42 s of traffic at 15 fps with drift of -2 to +2 %, a stopped and rejoined sensor flagged after 96 us, HyperRAM read pauses and refreshes, 30 freezes and host reads at 20 MB/s) matches all 186 records and 44,642 rows with no frame over 4 ms: worst 1.518 ms to the result log and 1.489 ms to WAKE_N, against the scheduler model's 1.636 ms, lane use 99.65 % (run record:
  Full-size and two-second runs of the locate image).
- The classify image's two-second run passes again on the release RTL:
  372 frames (62 a sensor) over 2.23 s, every row and record matching, no frame over 4 ms, worst 1.108 ms to the log and 0.951 ms to WAKE_N, lane use 99.30 % (run record: Two-second run of the classify image).
- The locate head is tested on its own against the model's box decode
  (`make -C tb/head`): the best cell on every one of the 300 cells of the
  20x15 grid, boxes clipped at 0, 639 and 479 at every corner and edge,
  equal scores (first cell in raster order wins), an empty scene, extreme
  offsets and sizes, interleaved streams and stream clears. An empty scene
  at the top level wakes nothing (`top_locate_empty_scene`). Each of the
  13 planted faults in copies of the head is caught.
- The result crossing has a bench of its own (`make -C tb/xfer`), which
  offers records from three heads in both record layouts around resets of
  either clock domain, in the first cycle after a reset and in the cycle
  in which one asserts, at swept phases. Seven of its eight tests pass,
  and each of seven planted faults is caught. The eighth fails (Known
  issues).
- Per-unit resources of the locate image from its synthesis, beside the
  requirements' estimate (`make IMAGE=locate unit-table`, units design
  note, Resources by unit): 41,085 LUT4 equivalents against 48,000, 165 EBR
  against 152 and 114 MULT18 against 108. Capture and binning take 494
  LUT4 equivalents a sensor and the clock monitor 72, counted apart.
- Simulation sign-off of both images on commit 7571a1a: line coverage 98.2 % (3,519 of 3,584 lines over the builds of both images, target 90 %) with all 76 tests passing, the netlist smoke test of each image (30 records and 480 rows match on the classify netlist, 144 records and 2,304 rows on the locate netlist), and the four-state run of each image (22 control signals known from 0.12 us, no X or Z) (run
  record: Simulation sign-off checks).
- CI (`.ci/run` on a clean clone of 7571a1a with an empty HOME) passes: 672
  checks passed, and the one failure is the listed known miss. It took
  25 min 49 s beside the release runs on the same machine, which had a
  load of about 25 on its 15 cores.
- HyperRAM eye sweep (153 points) passes on all 153 points again (tCKD 1, 4 and 7 ns, board delay 2.0 to 7.0 ns in 0.1 ns steps), with training finished and four frames read back after a drift of 0.5 ns either way (run record: HyperRAM eye sweep). It runs with exact clocks; the duty-cycle errors are Known issue 1.
- Scheduler model: worst latency 1.184 ms (classify) and 1.636 ms (locate) over 3,600 cases each, no overflow, deadlock or miss, and a stopped stream never delays its partner (run record: Row scheduler sweep).

### After release 2.0: the HyperRAM capture change

The commits after the release tag change the HyperRAM capture and launch
(HyperRAM design note, Capture, launch and tracking) and keep the result
crossing's lost-before flags through a clk_core reset. Their figures:

- PLL B runs its VCO at 500 MHz. The four read capture phases are rising
  edges of clk_hram, clk_hram_90 (2.75 ns), clk_hram_180 (5.0 ns) and
  clk_hram_270 (7.75 ns), and CK on clk_hram_90 sits in the middle of the
  window that the duty-cycle and phase errors leave. Between transactions
  the trainer probes every lane 4 taps either side of its setting every
  32,768 clk_hram cycles and moves it away from a failing side, which
  follows drift of DQ against RWDS and of all lanes together, so training
  needs a run of 9 taps instead of 41. With the 0.5 ns duty rows and 0.2 ns
  of phase error between PLL outputs in (both *assumed*), the tap-by-tap
  model (`python3 -m model.hram_eye`) gives a write margin of +0.046 ns on
  three of the four sides and a worst read run of 29 taps against the 9
  needed; release 1.1's capture gives -0.204 ns and 14 taps against 41.
  The design was reviewed before its RTL, and its ten findings are rows T1
  to T10 of the review table.
- The unit bench's duty sweep (`make -C tb/hram sweep-duty`), with 0.5 ns
  of duty error on every launching and capturing edge and on CK at the
  device, 0.9 ns of spread on capture phases 1 and 3, every sign of the
  errors over the whole cycle at tCKD 1, 4 and 7 ns and the model's two
  narrowest sign sets at 153 eye positions, passes all 2,418 points, training without a restart in 964 to 1,028 us (run record: HyperRAM eye sweep); on the release 1.1
  capture it fails 193 of 834 points, where training never finds 41 taps.
  DQ moved 1.0 ns against RWDS, or with it, during traffic reads back
  without a wrong word on the new capture and not on release 1.1 (two of
  four drift tests fail there).
- Place and route: with the shell placed freely, seed 2 met every clock
  (clk_core 108.98, clk_hram 113.10 MHz), hold and crossing bound with 14
  of 16 primary clocks and a capture spread of at most 0.525 ns, and its
  shell was frozen again. On that shell both images meet every clock and hold on their strict runs (with bitstreams) and on seeds 3 and 4 of both and seed 2 of the locate image (classify seed 2 had not finished routing), with 0 of 26,712 shell cells moved and 14 of 16 primary clocks: classify clk_core 105.33 and clk_hram 111.58 MHz, locate 97.61 and 115.26 on the committed seed (run record: Place and route of the classify image, HyperRAM capture change).
- CI (`.ci/run` on a clean clone with an empty HOME) passes on commit
  6a0e740, the change merged after the release: 725 checks, none failed
  and no known miss, in 17 min 43 s on an otherwise idle machine. The result
  crossing's lost-before flags now stay through a clk_core reset, and
  `xfer/xfer_lost_across_core_reset` passes.
- Not yet run on this RTL: the two-second runs of either image with
  tracking active (one was started and stopped to give the release runs
  the machine), the full-size runs, and the simulation sign-off.

### Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses of
release 2.0, with what the commits after it change:

1. The HyperRAM capture of release 2.0 is that of release 1.1. With the
   duty-cycle rows that the HyperRAM budgets carry (0.5 ns an edge,
   *assumed*, because no ECP5 figure was found) and the 0.2 ns phase error
   between PLL B outputs (*assumed*), its write margin is -0.204 ns and
   its worst read run 14 taps against the 41 that training asks for, so
   the interface is not shown to close at 100 MHz (review row H2). The
   unit bench's duty sweep fails 193 of 834 points on it. The eye sweep of
   the release passes only because the bench clocks are exact. After the
   release, the rising-edge capture closes both budgets by the model and
   passes the duty sweep, but its write margin of +0.046 ns rests wholly on
   assumed figures, a lane whose run reaches an end of the tap range
   retrains after about 0.5 ns of one-way drift (about 1 ms with the
   queues stopped, so frames are cut; review row T3), and drift common to
   all lanes faster than 2 taps an interval is not followed. H2 stays open
   until the two-second runs pass with tracking active.
2. Drift that moves DQ but not RWDS is not detected by the release 2.0
   capture, so it does not retrain for it (two of the four drift tests of
   the duty sweep's bench fail on it). The tracking after the release
   follows it.
3. The motion gate is not built, so its cost in LUTs and margin is not
   known. The binning unit it is sized against is 494 LUT4 equivalents a
   sensor at most (units design note, Resources by unit).
4. clk_core is limited by the scheduler's stream clear in engine 0,
   decoded at the band's left edge, routed to the free-slot registers at
   its right and back as `stream_closing` (8 to 10 ns of routing). Seed 3
   of the locate image keeps only 1.9 % over target on it (91.73 MHz), and
   seeds 3 and 4 of the locate image keep 0.027 ns of hold on an EBR
   address input. A registered copy of the clear for the far loads, with a
   change to the drain's stale rule, would shorten it. It is not built.
   The frozen shell costs the core about 7 % against its free placement.
   On the shell frozen for the HyperRAM change the locate image's committed
   seed keeps only 8.5 % (97.61 MHz) on this path, under the 10 % asked.
5. The result crossing clears its lost-before flags on a clk_core reset,
   so a record refused during a clk_ctrl reset and followed by a clk_core
   reset leaves its stream's next record without the lost-before bit
   (`xfer/xfer_lost_across_core_reset` fails, listed in
   `tests/known_misses.tsv`); fixed after the release. Read in the RTL but
   not simulated: the
   crossing's take state is cleared asynchronously by the clk_core reset
   beside flip-flops without reset, so a reset released close to a clock
   edge could repeat or tear one record.
6. Review rows D5 and D7 are fixed, but their tests do not reach the whole
   race: D5's reaches only the order in which the wake and the release
   cross in separate transfers, and D7's needs a routing delay that
   zero-delay simulation lacks. D2's restart half passes on the RTL before
   its fix too, because that RTL never had the restart race (the reset
   half fails there).
7. nextpnr 0.11.1 gives the I/O buffers and the primary clock network no
   delay, so the interface budgets take those from the speed-grade
   database or keep them assumed, and hold is judged with an assumed
   0.30 ns of clock skew. The reset assertions from clk_ctrl into the PCLK
   and clk_core reset synchronizers are reported but not bounded.
8. Both images take 165 EBR and 114 MULT18 against the requirements'
   estimate of 152 and 108 (each engine's third parameter EBR and its two
   requantizers), and bottom_left, which holds the loader, uses 2,285 of
   its 2,600 LUTs (88 %).
9. The two-second runs cannot resume from a checkpoint, because Verilator
   5.046 refuses `--savable` with `--timing`, and each was run once, on
   seed 1.
10. Nothing checks that the MULT18X18D block, nextpnr and the bitstream
    give the one-cycle output register that our model and the netlist
    check assume. The freeze feeds a frozen flip-flop through M where the
    packer pairs it with another LUT than in the frozen run, and that was
    read in a configuration, not simulated. No bitstream was loaded into a
    device.
11. `make full` on 0184029 failed in one step, `make pnr-table`, whose
    parser took the notes under a summary's table for rows; commit dee7052
    fixes it, and run again on the same ten routed runs the table is met.
    The sign-off in that `make full` was still that of the classify image
    alone, so the sign-off of both images was run on its own on 7571a1a.
12. CI on the release commit took 25 min 49 s, over the twenty minutes it
    aims at, on a machine loaded by the release runs; on 6a0e740, after
    the release, it took 17 min 43 s on an idle machine.
    Verilator 5.046 does not count the lines inside two functions of the
    head, so the coverage figure is slightly low there.
