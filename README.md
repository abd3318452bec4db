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
the weights in the configuration flash. A per-tile motion gate in each
capture unit can let the engines skip static frames (MOTION_CONTROL).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | arithmetic, networks, weight image, store maps, scheduler, deadline, resets, clock crossings, interface timing budgets |
| doc/interface.rst | ports, registers, QSPI commands, result log, WAKE_N, pre-roll and freeze, reset and ordering rules |
| doc/units.rst | ports between the internal units |
| doc/floorplan.rst | pin and bank plan, clocks at the pins, floorplan regions |
| doc/engine.rst, doc/shell.rst, doc/hram.rst, doc/i2c.rst | unit design notes |
| doc/motion.rst | the motion gate's design, its measured size and tests, and its open points |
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
shell-netlist checks, the formal proofs, an Icarus build of both images,
and the planted faults. It then compares every
failure with `tests/known_misses.tsv` and fails on any failure that is not
listed there, or on a listed one that now passes.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make -k -j12 THREADS=2 full` | every release figure, outside CI: the full-size and two-second simulations of both images, the HyperRAM eye sweep, the strict place and route with its bitstream and four seeds of each image on the frozen shell with the shell, crossing and I/O checks and one slack table, the simulation sign-off checks and the scheduler sweep |
| `make synth`, `make pack-check` | synthesis (shell and core apart, then joined), and packing for the device |
| `make pnr`, `make pnr-seeds` | place and route with the floorplan on the committed seed, and on it and three others, each with the crossing check and the sensor and QSPI budget check (`flow/io_budgets.tsv`) |
| `make dsp-check` | reads back every MULT18X18D of the `make pnr` run from its configuration and bitstream and compares its registers with the netlist (`make pnr` runs it too) |
| `make boundary-check`, `make sync-check`, `make shell-netlist` | the netlist checks of region boundaries, clock crossings and the shell of both images |
| `make shell-freeze` | writes the shell placement of a classify run to `constraints/shell_placement.tsv` |
| `make ooc UNIT=aq_engine` | out-of-context timing of one unit |
| `make formal` | the proofs under `formal/` (SymbiYosys): the scheduler's registered stream clear equals the expression it replaces, and the result crossing delivers only whole, offered records in order under mixed views of either clock domain's reset |
| `make lint`, `make pins-check` | Verilator lint, pin plan against the Trellis database |
| `make -C tb top-full`, `top-long` | the full-size and two-second simulations of the classify image |
| `make -C tb top-locate-full`, `top-locate-long`, `top-locate` | the same of the locate image, and its short top-level tests |
| `make -C tb/head`, `make -C tb/xfer`, `make -C tb/motion` | the result head, result crossing and motion gate (capture unit) benches |
| `make -C tb top-motion`, `top-motion-full` | the top-level motion gate tests of both images, and the classify image with the gate at full size |
| `make pnr-table`, `make unit-table` | the slack table of both images' runs, and the resources by unit |
| `make -C tb/hram sweep` | the HyperRAM eye sweep, 153 points |
| `make -C signoff all` | line coverage, and the netlist smoke test and the four-state run of each image |
| `python3 -m model case ...` | model case files for the testbench (see model/README.md) |
| `IMAGE=locate make ...` | the locate image |

`build/` holds every output and is never committed.

## Status

Release 2.2 is tagged `v2.2` on commit d659345 (earlier releases are
`v1.0`, `v1.1`, `v2.0` and `v2.1`). Main has since mended nine defects and
added the checks that find them: the result log's head and first burst
unit no longer read empty for three cycles after a record joins a waiting
one; `ring_free` counts one step a clk_core cycle and never past the rows
that have arrived, so a 1x1 stride-2 layer 0 no longer drops every frame
and its Gray code changes in one bit at a time; the scheduler's stream
clear, the capture unit's `core_ok` and the loader's `core_alive` come
only from second synchronizer flops; the sensor and QSPI budgets are
checked on every routed run; the QSPI data pads are taken into flip-flops
beside the pads before any logic, so QSPI input setup is met; the capture
unit's copy of `ring_free` takes no reset; the classify head carries each
record's slot and frame to its decision, so two frame ends of one engine
close together no longer give a record its partner's data; and
`ring_free` holds through a clk_core reset and for 256 cycles after it,
so a row that starts as the capture unit sees the reset no longer sets
STREAM_ERROR bit 1. The shell was placed again for the QSPI change (run P)
and frozen in 31b2729.

Main's figures come from clean clones: the layout from `make -k -j10
THREADS=2 full-pnr full-sweep full-schedule` on d6b068d (exit success in
8,269 s, run R); the full-size and two-second simulations from `make -k -j6
full-sim` on d6b068d (exit success in 18,212 s); the sign-off from `make -k
full-signoff` on 0b538fe (exit success in 11,290 s), whose RTL, constraints
and flow are those of d6b068d with the tests of the two last defects; and CI
from `.ci/run` on a clean clone of 89daf68. The commits after 0b538fe change
documents, run records and, in 89daf68, one expected message of a model
test. Main is not tagged as a release. Each figure names the run record or
command that gave it.

### Met

- The whole classify and locate design is built and integrated, the motion
  gate included: every net between floorplan regions registered at both
  ends, the lanes' and requantizers' products held in the MULT18X18D
  output registers, an engine that answers load-bus writes during its
  reset, a loader that refuses overlapping rings, tail work over the bound,
  a wrong locate pitch, out-of-range weights, shifts and head biases and a
  network whose heights are not multiples of 8, a pre-roll prefetch that
  shows only the units of reads that ended in full, and a clock monitor
  that accepts PCLKs of 5.11 to 27 MHz.
- Both images are built from one source and closed on one frozen shell.
  Run R places and routes the strict run (seed 1, with bitstream) and
  four seeds of each image on the shell placement committed in
  `constraints/shell_placement.tsv`. Every clock is met, hold too, on all
  ten runs, every crossing is within its bound, every interface budget is
  met, and 0 of the 26,587 shell cells is away from its frozen BEL in any
  run (`make shell-netlist`: the shell netlists of both images are
  identical). On the committed seed:

  | Image | clk_core (90) | clk_hram (100) | clk_ctrl (50) | qspi_sclk (50) | Least PCLK (27.54) | Least hold margin |
  |---|---|---|---|---|---|---|
  | classify | 114.36 (27.1 %) | 117.91 (17.9 %) | 92.20 | 148.28 | 78.25 | 0.027 ns |
  | locate | 113.48 (26.1 %) | 121.26 (21.3 %) | 89.15 | 147.28 | 77.60 | 0.027 ns |

  The other seeds reach clk_core 109.13 to 114.90 MHz and clk_hram 109.99
  to 121.43 in the classify image, and clk_core 104.77 to 110.64 MHz and
  clk_hram 118.30 to 120.85 in the locate image, so every run keeps at
  least 16.4 % on clk_core and 10.0 % on clk_hram, less than release 2.2's
  23.2 % and 19.6 %. Five of the eight distinct runs keep 0.027 ns of
  hold on an EBR address input. `make pnr-table` gives one table of least setup slack and hold
  margin per clock and run for both images (run record: Place and route
  of the classify image, Run R).
- The result log shows its oldest record from the fourth clk_ctrl cycle
  after it enters an empty log, and a record that joins a waiting one
  changes nothing that LOG_HEAD0 to LOG_HEAD3 or a burst's first unit
  shows. `host_log_head_arrival` (host bench, CI) sweeps reads and first
  burst units from 4 cycles before to 9 after an append; it fails 30 of
  260 trials on release 2.2's RTL and passes on main.
- `ring_free` counts up by one a clk_core cycle towards the rows layer 0
  has released, never past the rows that have arrived, and after a clear
  counts round to 0; the slot's scrub, and so its acknowledge, waits for
  the 0. `top_pointwise_stride2` and its locate run (layer 0 1x1 with
  stride 2, six sensors of eight frames, CI) give all 48 records with no
  error bit; on release 2.2's RTL every stream drops with STREAM_ERROR bit
  1 and no record arrives. Every engine monitor checks in every top-level
  run that `ring_free`'s Gray code, and each capture unit's registered
  Gray copy (`free_gray_core`, not on the netlist), change in at most one
  bit a cycle; top_smoke fails the first on release 2.2's RTL, and
  top_core_reset_alone the second on e7f2699, whose copy took the core
  reset.
- `ring_free` is kept in Gray code with no reset and holds from the
  assertion of the clk_core reset until 256 cycles after its release, so
  the capture unit, which sees the reset up to three PCLK edges late,
  compares every row start until it drops the stream with the count of
  before the reset. `top_core_reset_row_start` and its locate run (CI) aim
  the reset at nine PCLK cycles around the first HREF sample of sensor
  lines 7 and 11 (binned rows 1 and 2) and require STREAM_ERROR 0x4 each
  time; on 31b2729 the cycle before that sample reads 0x6 at both lines. The engine monitor checks the
  hold in every top-level run with a core reset (top_core_reset_alone
  fails it on 31b2729).
- The classify head takes each record's slot and frame at its last pool
  read and carries them to the decision, so the partner's record can start
  while the last products are in the pipeline. `head_partner_gap_classify`
  (head bench, CI) sweeps the two slots' frame ends 1 to 40 cycles apart in
  both orders and fails on 31b2729 (41 errors, a record with the wrong
  class, then one offered twice); `top_partner_frame_end` (CI, two 1x1
  stride-2 layers on a 4x8 window, partner sensors aligned) requires one
  record a frame and fails on 31b2729 with a record of the partner's data
  delivered twice. The locate runs of both tests pass on both commits,
  since the box decoder never read a moved slot.
- The scheduler's stream clear is computed from the second and third flops
  of its synchronizers, and the capture unit and the loader read the
  clk_core reset through two more flops after its reset synchronizer.
  `make sync-check` now fails on a first synchronizer flop that feeds
  anything but its second flop, counting a register cleared by another
  domain's reset as a source in that domain: it reports 14 findings on
  release 2.2's netlist and none on either image of main. `make formal`
  proves the registered clear equal to its expression, and each of the
  planted mutations of the new clear is caught.
- The sensor and QSPI budgets take the routed figures of run R's strict
  runs, and `make pnr` and `make pnr-seeds` fail when a figure passes its
  limit or a budgeted pin cannot be traced (`flow/io_budgets.tsv`,
  specification, Interface timing). On the strict classify run sensor
  setup keeps 9.446 ns and hold 13.105 ns, QSPI input setup 3.757 ns (the
  pads reach their flip-flops in 0.628 to 0.944 ns), input hold 5.097 ns,
  output setup 6.131 ns, enable 4.499 ns and output hold 3.820 ns; over
  the ten runs QSPI input setup keeps 3.543 to 3.794 ns. A write's last
  nibble is taken from the pads on edge 22, and a read's request leaves on
  edge 15. `host_qspi_write_edges` (host bench, CI) cuts writes 5 ns after
  edges 21 and 22, at 45 and 55 % duty and with clk_ctrl stopped, and
  checks the request edges; a planted copy whose write request leaves on
  edge 23 fails it.
- The motion gate (motion gate design note): per-tile green sums in each
  capture unit, skip records with the gate's verdict from the heads, and
  MOTION_CONTROL and the MOTION wake in the host unit. Its bench
  (`make -C tb/motion`, 12 tests), the head and loader benches, host tests
  and six top-level tests in each image pass in CI, and each planted fault
  in copies of the capture unit, head and host is caught. At full size
  (`make -C tb top-motion-full`, classify image, six streams of twelve
  frames with still, onset, appearing, disappearing and tile-step scenes,
  run on release 2.2's RTL and not again on main) all 72 records, 9,360
  rows and every pre-roll write match the model, 33 frames are skipped
  exactly as its run list has them, the worst latency is 0.887 ms, and a
  planted still onset fails the run (run record: Full-size run of the
  motion gate).
- HyperRAM: the four read capture phases are rising edges of clk_hram,
  clk_hram_90 (2.75 ns), clk_hram_180 (5.0 ns) and clk_hram_270 (7.75 ns)
  from PLL B at a VCO of 500 MHz, and CK on clk_hram_90 sits in the middle
  of the window that the duty-cycle and phase errors leave. Between
  transactions the trainer probes every lane 4 taps either side of its
  setting every 32,768 clk_hram cycles and moves it away from a failing
  side, so training needs a run of 9 taps instead of 41. With the 0.5 ns
  duty rows and 0.2 ns of phase error between PLL outputs in (both
  *assumed*), the tap-by-tap model (`python3 -m model.hram_eye`) gives a
  write margin of +0.046 ns and a worst read run of 29 taps against the 9
  needed (review rows H2 and T1 to T10). The capture spread of run R's
  routes is at most 0.566 ns against 0.7.
- The unit bench's duty sweep (`make -C tb/hram sweep-duty`, 2,418 points)
  passes on this capture and fails 193 of 834 on release 1.1's (run record:
  HyperRAM eye sweep, run on the capture change before release 2.1). The
  153-point eye sweep of `make full-sweep` on d6b068d passes all 153
  points, each trained in 992 to 1,033 us without a restart (run record:
  HyperRAM eye sweep).
- Probe rounds cut short by the device, a clk_hram reset inside a probe
  read and a 9-tap eye at either end of the tap range have tests of their
  own (`hram_eye_track_pause`, `hram_eye_track_pause_apart`,
  `hram_reset_taps`, `hram_eye_track_edge_low` and `_high`, review rows T6,
  T8 and T9), each seen to fail on a planted copy.
- The classify image's two-second run on d6b068d passes: 372 frames (62 a
  sensor) over 2.26 s of traffic, every row, record and pre-roll write
  matching, no frame over 4 ms, worst 1.105 ms to the log and 1.091 ms to
  WAKE_N, lane use 99.30 %, sensor 2 seen flagged 116 us after its clock
  stopped, 61 freezes with 63 held frames read back, 87,554 HyperRAM read
  pauses, 6,846 chains of probe rounds, no fall of the trainer's ready and
  no breach of the Gray check (run record: Two-second run of the classify
  image). Every figure equals that of d4f75a4.
- The locate image's two-second run on d6b068d passes: 186 frames (31 a
  sensor) over 2.39 s of traffic at 15 fps with drift of -2 to +2 %, a
  stopped and rejoined sensor seen flagged after 88 us, 30 freezes and
  host reads at 20 MB/s, all 186 records and 44,642 rows matching, worst
  1.506 ms to the result log and to WAKE_N against the scheduler model's
  1.636 ms, 7,248 chains of probe rounds and no fall of the trainer's
  ready (run record: Full-size and two-second runs of the locate image).
- The classify image at full size on d6b068d matches all 4,320 layer rows,
  18 records and 4,915,200 pre-roll bytes, worst latency 0.903 ms (run
  record: Full-size classify simulation).
- The locate image at full size on d6b068d (three frames from each of six
  sensors at 15 fps) matches all 4,320 layer rows and 18 records, boxes
  included, with a worst latency of 1.443 ms (run record: Full-size and
  two-second runs of the locate image).
- The locate head is tested on its own against the model's box decode
  (`make -C tb/head`): the best cell on every one of the 300 cells of the
  20x15 grid, boxes clipped at 0, 639 and 479 at every corner and edge,
  equal scores (first cell in raster order wins), an empty scene, extreme
  offsets and sizes, interleaved streams, stream clears and skip records.
  An empty scene at the top level wakes nothing (`top_locate_empty_scene`).
- The result crossing picks on one edge and sends on the next, so an
  asynchronous clk_core reset sends a whole record or none. `make formal`
  proves that it delivers only whole, offered records in order under any
  mixed view of either clock domain's clear (`formal/xfer_reset`, fails on
  the previous RTL), and its bench (`make -C tb/xfer`) passes with each of
  its planted faults caught.
- The routed crossing check bounds every register input timed from another
  clock, from the routed SDF, and agrees with nextpnr at the endpoint of
  nextpnr's critical path of every pair of clock events within 0.05 ns. The
  netlist checks find no net that crosses a region boundary unregistered
  and no clock crossing without its synchronizer, and both images
  synthesize the shell identically.
- The MULT18X18D registers are read back from each strict run's
  configuration and bitstream (`make dsp-check`, run by `make pnr`): all
  114 blocks of each image, 108 with the output register on CLK0
  (clk_core) and the 6 head blocks without, as the RTL asks, and no
  problem (run record: Place and route of the classify image, Run R).
- The registered multiplier is tested at the engine's three operand widths
  and at 18 x 18 (`make -C tb mult`), and the drain and prefetch fixes of
  release 1.1 have tests that fail on planted copies (test plan).
- Every domain's reset is tested alone in mid-traffic with an access in the
  first cycle after it at every port it serves (test plan).
- Per-unit resources from the synthesis of d6b068d, beside the
  requirements' estimate (`make IMAGE=locate unit-table`, units design
  note, Resources by unit): the locate image takes 41,912 LUT4
  equivalents against 48,000, 165 EBR against 152 and 114 MULT18 against
  108, and the classify image 43,158 LUT4 equivalents.
- Simulation sign-off of both images in `make full-signoff` on 0b538fe:
  line coverage 98.0 % (3,753 of 3,828 lines over the builds of both
  images, target 90 %) with all 106 of its tests passing; the netlist smoke
  test of each image passes (30 records and 480 rows match on the classify
  netlist, 144 records and 2,304 rows on the locate netlist), and so does
  the four-state run of each image (22 control signals known from 0.12 us,
  no X or Z) (run record: Simulation sign-off checks).
- CI (`.ci/run` on a clean clone of 89daf68 with an empty HOME) passes:
  885 checks passed, none failed, and no known miss is left. It took
  33 min, beside the two two-second runs and the sign-off. CI on 2c9adf8
  had failed one pytest test, whose expected refusal text of
  `tb/make_case.py` the new narrow cases had changed; it was mended in
  89daf68.
- Scheduler model: worst latency 1.184 ms (classify) and 1.636 ms (locate)
  over 3,600 cases each, no overflow, deadlock or miss, and a stopped
  stream never delays its partner (run record: Row scheduler sweep; run
  again unchanged by `make full-schedule` on d6b068d).
- The HyperRAM phase hand-over is designed and reviewed before any RTL
  (HyperRAM design note, Phase hand-over, rows T11 to T15), and not built.

### Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses of
main:

1. The `ring_free` hold after a clk_core reset rests on time: 256
   clk_core cycles cover three edges of a PCLK down to 1.1 MHz, and the
   capture unit drops the stream within three edges of the reset's
   assertion. A PCLK slower than that which the clock monitor has not yet
   marked lost (it marks a clock lost after a 20 us window with fewer than
   50 edges) is not covered. That `ring_free` is 0 at the acknowledge is
   now by construction (the scrub waits for it), but `make formal` does not
   prove it, because it leaves the task outcomes free; the engine monitor
   checks it in every top-level run. The hold check and the capture-side
   Gray check came after the full-size and two-second runs of d6b068d,
   which ran with the monitor of that commit. Zero-delay simulation cannot
   show a torn sample of the Gray code at the PCLK synchronizer, and the
   capture-side check does not run on the netlist.
2. The classify head's record is bounded at 80 clk_core cycles after
   `frame_done` where it was 64, because the partner's record may be
   computed first; the head bench measured at most 44 cycles from a
   record's ready time, which counts a waiting record from the previous
   take. `top_partner_frame_end` reaches one alignment of the partner
   sensors (closest frame ends 32 cycles apart); the 1 to 40-cycle sweep is
   in the head bench alone. On a network whose later stride-2 layer skips
   rows, the engine writes a row that no later layer reads (layer 0's last
   row in that test) after the frame's `frame_done` and record; the top
   monitor now requires the last layer's rows at `frame_done` and every row
   by the end, while the engine bench's description still says every row of
   every layer comes before `frame_done`.
3. The layout of d6b068d keeps less room than release 2.2's: clk_core at
   least 16.4 % and clk_hram at least 10.0 % over the ten runs, against
   23.2 % and 19.6 %. The least clk_core path is again a scheduler's frame
   order across its engine's band, and the least clk_hram path the
   trainer's tracking logic. Of run P's free-shell seeds only seed 3 was
   routed; seeds 1 and 2 were stopped while routing.
4. `host_log_head_arrival` covers the host unit alone. A record that
   becomes the oldest by a removal, later units of a burst and records
   through the result crossing from six streams are not swept. The
   synchronizer check takes a register with no asynchronous clear as
   cleared with most registers of its clock, accepts a second flop with a
   clock enable, and recognizes a Gray pointer by its name. The I/O budget
   check has no limit for the CS# recovery or the HyperRAM write skew. A
   read's request now leaves on SCLK edge 15, so one clk_ctrl cycle of
   margin is left before its status byte (interface, Dummy cycles).
   `host_qspi_write_edges` fails on e7f2699 only on that request edge, an
   internal timing, because that commit already took a write's last nibble
   from the pads; the cut-write part is shown to fail only on a planted
   copy, and cut writes are not run at the top level.
5. The motion gate is built, but parts of its check are not: no
   two-second run has the gate on, the full-size gated run covers the
   classify image only, for twelve frames a sensor without stops or
   resets, outside `make full`, on release 2.2's RTL and not again on
   main, with its planted fault in the case rather than the RTL, the
   scheduler sweep has no skip patterns, and the rule of `make unit-table`
   that should fail when the capture unit gains six CCU2C or more is not
   written. The gate stays
   under a tenth of the binning unit only when the `no_rw_check` saving
   made just before it is credited to it. A skipped frame's record is sent
   at its last pixel, so a stream that drops before the VSYNC fall has a
   record of a frame that the model does not call whole; a skip record
   that arrives while the previous one still waits replaces it and sets
   lost-before; and the onset frame of an event gets the gate's verdict,
   not the network's (review row M1). The top-level flicker test needs
   large bands because of its 32-row window (motion gate design note,
   Open points).
6. The HyperRAM write margin of +0.046 ns rests wholly on assumed figures
   (0.5 ns duty rows, 0.2 ns phase error), and the 200 MHz single-rate
   launch that would take the duty rows out is not built. A lane whose run
   reaches an end of the tap range retrains after about 0.5 ns of one-way
   drift, about 1 ms with the queues stopped, so the frames of every active
   stream are cut (review row T3); the phase hand-over that removes this is
   designed and not built. Drift common to all lanes faster than 2 taps an
   interval is not followed (row T2).
7. The result crossing's proof treats a flip-flop that sees a clear
   change as settling to either value; it does not model metastability
   beyond that.
8. Review rows D5 and D7 are fixed, but their tests do not reach the whole
   race: D5's reaches only the order in which the wake and the release
   cross in separate transfers, and D7's needs a routing delay that
   zero-delay simulation lacks. D2's restart half passes on the RTL before
   its fix too, because that RTL never had the restart race (the reset
   half fails there).
9. nextpnr 0.11.1 gives the I/O buffers and the primary clock network no
   delay, so the interface budgets take those from the speed-grade
   database or keep them assumed, and hold is judged with an assumed
   0.30 ns of clock skew. The reset assertions from clk_ctrl into the PCLK
   and clk_core reset synchronizers are reported but not bounded.
10. Both images take 165 EBR and 114 MULT18 against the requirements'
   estimate of 152 and 108 (each engine's third parameter EBR and its two
   requantizers), and the HyperRAM unit is 922 LUT4 equivalents (26 %)
   over its estimate, most of it the trainer's eye tracking and the six
   pre-roll queues. bottom_left, which holds the loader, uses 2,248 of its
   2,600 LUTs (86 %) in both images (run R).
11. The two-second runs cannot resume from a checkpoint, because Verilator
    5.046 refuses `--savable` with `--timing`, and each was run once, on
    seed 1. Their stopped sensor's loss is timed by the host's CLOCK_STATUS
    read, which waits for the link, not by the flag itself.
12. The MULT18X18D output register's clock-enable selection, and the reset
   selection of slots 1 and 5, have no bits in the Trellis database, so
   neither the configuration nor the bitstream shows them. The freeze
   feeds a frozen flip-flop through M where the packer pairs it with
   another LUT than in the frozen run, and that was read in a
   configuration, not simulated. No bitstream was loaded into a device.
13. CI took 33 min on 89daf68 beside the two two-second runs, over the
    twenty minutes it aims at, and its simulation lane set that time; it
    was not timed on an idle machine. Verilator 5.046 does not count the
    lines inside two functions of the head, so the coverage figure is
    slightly low there.
14. The Icarus build that the four-state check needs was first run in
    `make full`, outside CI, so a construct that Verilator and Yosys accept
    reached the release candidate 9d13431 and failed there. CI now builds
    both images in Icarus, but the four-state run itself (about an hour)
    stays outside CI.
