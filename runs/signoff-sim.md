# Simulation sign-off checks

The three simulation checks of a release are the targets of `signoff/Makefile`.
Each now runs for both images, the classify image (`HEAD_KIND=0`) and the
locate image (`HEAD_KIND=1`), and each exits non-zero on failure. The current
figures come from `make -k -C signoff all JOBS=3` on a clone of commit
837608c with the sign-off changes described here, whose RTL is that of
release 1.1. The two four-state runs were made on the same clone with
`make -C signoff four-state-locate` and `make -C signoff four-state-classify`
beside the coverage run, and the `all` run was stopped when it reached them
again. The machine also ran place-and-route and other simulation jobs, so
the times are only a guide.

| Target | Result | Figure | Time |
|---|---|---|---|
| `make -C signoff coverage` | passes, all 74 tests pass | 3,517 of 3,584 lines, 98.1 % (target 90 %) | 21 min |
| `make -C signoff netlist-smoke-classify` | passes | 480 rows and 30 records match, as on the RTL | 29 min |
| `make -C signoff netlist-smoke-locate` | passes | 2,304 rows and 144 records match, as on the RTL | 41 min |
| `make -C signoff four-state-classify` | passes | 22 signals, 532,569 samples, no X or Z | 22 min |
| `make -C signoff four-state-locate` | passes | 22 signals, 531,801 samples, no X or Z | 21 min |

`make netlist-smoke` and `make four-state` run both images, and `make all`
runs every target.

## Release 2.0

`make -k -C signoff all JOBS=3` on a clean clone of commit 7571a1a, whose
RTL is that of release 1.1 and whose tb Makefile adds
`top_long_locate_short` and `top_locate_empty_scene` to the locate tests,
ran every target in one make and passed in 160 min, beside the release's
place-and-route runs and two-second simulations:

| Target | Result | Figure |
|---|---|---|
| coverage | passes, all 76 tests pass, 4 on the locate build | 3,519 of 3,584 lines, 98.2 % (target 90 %) |
| netlist-smoke-classify | passes | 480 rows and 30 records match, 10 WAKE_N falls |
| netlist-smoke-locate | passes | 2,304 rows and 144 records match, 51 WAKE_N falls |
| four-state-classify | passes | 22 signals known from 0.12 us, no X or Z |
| four-state-locate | passes | 22 signals, 531,801 samples, no X or Z |

The new head and result-crossing unit benches are not among the coverage
builds; their lines are counted through the top-level tests only.

Until this run the checks covered the classify image only. The figures
before and after:

| Figure | afea3fc and 34a9fb2 | 837608c |
|---|---|---|
| Coverage builds | classify | classify, and the top-level bench with `HEAD_KIND=1` |
| Lines counted | 3,464 | 3,584 |
| Lines covered | 3,401 (98.2 %) | 3,517 (98.1 %) |
| Tests | 71 | 74, two of them on the locate build |
| Netlist smoke test | classify | classify and locate |
| Four-state run | classify | classify and locate |

The earlier release figures, on commit edb463a, were 3,396 of 3,463 lines
(98.1 %) with all 71 tests passing, the same netlist smoke result and the
same four-state figures.

## Release 2.1

`make -k -j12 THREADS=2 full` on a clean clone of commit cf32b3d ran the
sign-off as its part `make -k -C signoff all`, beside the release's other
runs. The four-state build had failed on the HyperRAM change before that
commit: Icarus refused the trainer's conditional of two enum constants
without a cast, which cf32b3d adds.

| Target | Result | Figure |
|---|---|---|
| coverage | fails: 84 of 85 tests pass, 4 on the locate build; `hram_eye_track_pause_apart` fails (listed known miss) | 3,627 of 3,702 lines, 98.0 % (target 90 %) |
| netlist-smoke-classify | passes | 480 rows and 30 records match, 10 WAKE_N falls |
| netlist-smoke-locate | passes | 2,304 rows and 144 records match, 51 WAKE_N falls |
| four-state-classify | passes | 22 signals known from 0.12 us, 532,569 samples, no X or Z |
| four-state-locate | passes | 22 signals, 531,801 samples, no X or Z |

The coverage target runs every test of the benches it builds, and it fails
when one fails. `hram_eye_track_pause_apart` fails because the HyperRAM
trainer counts dropped probe rounds from the start of a chain instead of
in a row; its fix renames the trainer's packed cells, which are shell
logic, so it waits for the next freeze of the shell placement. The planted
four-state copy (`wake_n` without its reset value) failed as it must, with
`wake_n` unknown until 2.46 us.

## Release 2.2

`make -k -j12 THREADS=2 full` on a clean clone of commit d659345 (the
motion gate, the result crossing's pick and send, the trainer fix and the
registered end of scrub) ran the sign-off beside the release's other runs.
A first run on 9d13431 failed in the four-state build, because Icarus could
not elaborate two part-selects that the motion gate had added to the head
(`result[offer][31:8]`, and `result[s][31:8]` as the target of a loop).
Commit 29dd24a rewrites them as whole words, and CI now builds both images
in Icarus (`make -C signoff four-state-build`), which fails on 9d13431's
head.

| Target | Result | Figure |
|---|---|---|
| coverage | passes: 98 of 98 tests, 10 on the locate build | 3,718 of 3,793 lines, 98.0 % (target 90 %) |
| netlist-smoke-classify | passes | 480 rows and 30 records match, 10 WAKE_N falls |
| netlist-smoke-locate | passes | 2,304 rows and 144 records match, 51 WAKE_N falls |
| four-state-classify | passes | 22 signals known from 0.12 us, 532,569 samples, no X or Z |
| four-state-locate | passes | 22 signals, 531,801 samples, no X or Z |

The least covered files are `aq_layer_table.sv` (94.0 %), `aq_head.sv` and
`aq_hram_train.sv` (95.2 %) and `aq_host_regs.sv` (96.8 %).

## Coverage

The benches are built a second time with `verilator --coverage-line` into
the sign-off folder, and the top-level bench a third time with
`HEAD_KIND=1`, as the testbench's `top_locate` binary is built.
`signoff/coverage.py` runs the CI list of engine, unit, smoke and directed
tests, the locate tests (`top_locate_smoke` and `top_loader_refuse_pitch`)
on the locate build, and the HyperRAM and I2C unit lists, 74 tests, and
merges their coverage files. A test counts only with exit code 0, `TEST
PASSED`, no `ERROR` line and a coverage file. A missing binary, an RTL file
that no build elaborates, and a locate build that adds no line all fail the
target. We gave it a binary that prints an `ERROR` line, one that passes
without writing coverage, an empty build folder and a locate list of engine
tests, and each failed it. The coverage build draws another scenario from
the same seed as the plain build, so it acts as a further seed.

Verilator counts only the lines that a build elaborates, and the two images
elaborate different branches of `aq_head`. The figure therefore counts each
RTL line once over the lines that any build elaborates, and a line is
covered when a test on any build reaches it. 120 lines, all in the locate
branch of `aq_head`, are elaborated only by the locate build, and 115 of
them are covered. This is exactly the rise from 3,464 to 3,584 lines. The
locate tests and the other tests, merged apart, give the same lines and the
same covered lines as the merge of all 74 files.

The five missed locate lines are the body of `aq_head`'s `clamp` function
(lines 601 to 606), whose first line counts 232 calls. The same holds for
`saturate32` in the classify branch (lines 71 to 76, 2,838 calls).
Verilator 5.046 does not count the lines inside these functions, so these
misses do not show which branches ran, and the figure errs low.

```
3517 of 3584 lines, 98.1 %, target 90 %: met
120 of these lines are elaborated only in the HEAD_KIND=1 build, 115 of them covered
74 coverage files from 74 tests, 74 passed (2 on the HEAD_KIND=1 build)
```

Least covered files on 837608c:

```
rtl/engine/aq_layer_table.sv 94.0 %: 157-158,164-165,188
rtl/host/aq_head.sv 94.7 %: 71-74,76,264-270,601-604,606
rtl/host/aq_host_regs.sv 95.6 %: 360-361,439,443,448-449,463,465-466
rtl/hram/aq_hram_train.sv 96.0 %: 282-283,314-317,335
```

### Earlier coverage runs

On commit 2bd7adb, 70 of the 71 tests passed. top_core_reset_during_record
reached no reset between clk_ctrl taking a record and the acknowledge (0
of 12 attempts). The bench took the record's arrival from the log, which
stores it a few cycles after the crossing takes it and less than one
clk_ctrl period before the acknowledge, while the reset lands on clk_ctrl
edges. So that case was reached only when the reset fell on the log's
edge. Commit edb463a times the take at the crossing itself. Seeds 1 to 6 of
the plain build then reached every case (16, 14, 25 and 17 resets), and the
coverage run passed.

Earlier runs found three other bench faults (commit 0cf36c6) and the
capture unit's frame-size fault, which commit 5edddc8 fixed and
top_ctrl_reset_line_end now covers.

| Test | Failure | Cause | Fix |
|---|---|---|---|
| top_pclk_reset_alone | four rows of frame 1 missing | the reset landed in the blanking after frame 1, while its tail work ran, and the specification drops that frame; the bench excused only frames that overlapped the reset | excuse the frames of the last deadline before the reset, as the other reset tests do |
| top_hram_reset_alone | 114 bytes of a pre-roll frame differ | the reads of six sensors took longer than four frames, so frame 13 had overwritten frame 9 | freeze all six streams before reading |
| top_ctrl_reset_wake | no waking record in the window | each retry tested a run-wide dropped count, so every attempt after the first drop gave up at once | compare the count with its value before the attempt |

## Netlist smoke test

`signoff/netlist.tcl` synthesizes the sources with the hierarchy kept, once
with `HEAD_KIND=0` and once with `HEAD_KIND=1`, each into its own folder,
and `signoff/sim_netlist.py` prepares each netlist for Verilator with the
Yosys cell models and our DP16KD, MULT18X18D and TRELLIS_IO models, which
`make models` first compares with their own synthesis (the three planted
copies failed, as they must). The bench is taken from the committed tree
and built with `AQ_NETLIST` defined and with the image's `HEAD_KIND`. The
classify netlist runs the arguments of `top_smoke` and the locate netlist
those of `top_locate_smoke`, both from the testbench's test list. From
commit 963c742 on, the bench takes the result crossing's grants from the
take toggles that the netlist keeps.

Classify, 1,026 s of simulation after a 10 min build:

```
30 required frames, 480 layer rows match, 0 differ, 240 binned rows read (1111353 bytes, 0 bad)
30 records read, 30 match, 30 reached clk_ctrl, 0 dropped there, 30 granted by the crossing, 0 refused by the log, 10 WAKE_N falls
```

Locate, 1,787 s of simulation after a 9 min build:

```
144 required frames, 2304 layer rows match, 0 differ, 1152 binned rows read (5183839 bytes, 0 bad)
144 records read, 144 match, 144 reached clk_ctrl, 0 dropped there, 144 granted by the crossing, 0 refused by the log, 51 WAKE_N falls
```

## Log, ring and reset changes

`make -k -j8 full-sim full-signoff` on a clean clone of commit 29baa3b
(the RTL of 545d635, with the new tests of the result-log head and the
stride-2 ring and the engine monitor's Gray check of `ring_free`) ran the
sign-off beside the layout of 545d635 and the two-second runs. The
netlists are those of 545d635's RTL.

| Target | Result | Figure |
|---|---|---|
| coverage | passes: 101 of 101 tests, 11 on the locate build | 3,726 of 3,801 lines, 98.0 % (target 90 %) |
| netlist-smoke-classify | passes | 480 rows and 30 records match, 10 WAKE_N falls |
| netlist-smoke-locate | passes | 2,304 rows and 144 records match, 51 WAKE_N falls |
| four-state-classify | passes | 22 signals known from 0.12 us, 532,569 samples, no X or Z |
| four-state-locate | passes | 22 signals, 531,801 samples, no X or Z |

The planted copy of `aq_host_regs.sv` failed the four-state run as it
must. `aq_host_log.sv` and `aq_capture.sv` are covered in full,
`aq_scheduler.sv` at 98.5 % and `aq_loader.sv` at 98.0 %. The least
covered files and their figures are those of release 2.2.

## Head and ring_free changes

`make -k full-signoff` on a clean clone of commit 0b538fe (the RTL of
d6b068d with the tests of the partner records, the `ring_free` hold, the
QSPI write edges and the capture-side Gray check) ran the sign-off beside
the layout and the two-second runs of d6b068d and two CI runs, and exited
with success in 11,290 s.

| Target | Result | Figure |
|---|---|---|
| coverage | passes: 106 of 106 tests, 13 on the locate build | 3,753 of 3,828 lines, 98.0 % (target 90 %) |
| netlist-smoke-classify | passes | 480 rows and 30 records match, 10 WAKE_N falls |
| netlist-smoke-locate | passes | 2,304 rows and 144 records match, 51 WAKE_N falls |
| four-state-classify | passes | 22 signals known from 0.12 us, 532,569 samples, no X or Z |
| four-state-locate | passes | 22 signals, 531,801 samples, no X or Z |

The planted copies of the primitive models and of `aq_host_regs.sv`
failed as they must. `aq_capture.sv` and `aq_host_log.sv` are covered in
full, `aq_scheduler.sv` at 98.6 %, `aq_host_qspi.sv` at 99.3 % and
`aq_head.sv` at 95.3 %, whose missed lines are the bodies of `saturate32`
and `clamp` (see Coverage) and the classify pooling branch for a byte
pair that starts at an odd channel, which no test in the coverage run
reaches (the head bench is not in it).

## Four-state run

`signoff/four_state/tb_four_state.sv` runs `aq_top` with our primitive
models in Icarus 13.0 from power-on, releases RESET_N at 2 us, serves the
image's test case from a small flash responder, and samples 22 control
outputs and internal resets at every clk_ref edge until 20 us after
`image_valid`. The image's `HEAD_KIND` is a parameter of the bench (set with
`iverilog -P`), and the responder serves the image at the base that the
loader reads for it, 0x400000 for the `test` case and 0x440000 for the
`test_locate` case. A planted copy of `aq_host_regs.sv` without the reset
value of `wake_n` must fail before either image runs, and did (`ERROR:
wake_n is 000000000000000x at 2.000 us`).

| Image | Case | Image valid | Samples after reset | Unknown | Time |
|---|---|---|---|---|---|
| classify | test (33,204 bytes) | 10,633.4 us | 532,569 | 0 | 22 min |
| locate | test_locate (33,156 bytes) | 10,618.0 us | 531,801 | 0 | 21 min |

In both images every signal was known by 0.12 us, before RESET_N rises.

## Not run

- The netlists run only their smoke tests, so the netlist of neither image
  was simulated with resets, drift or lost sensors.
- The lines inside `clamp` and `saturate32` are not counted (see Coverage).
  Other functions were not checked for this.
- The head and result-crossing unit benches are not in the coverage run.
- On 837608c the testbench's locate list held two tests. It now also holds
  top_long_locate_short and top_locate_empty_scene, which the coverage
  target takes from it but which this run did not include.
