# Place and route of the classify image

Every run used nextpnr-ecp5 0.11.1 with the heap placer and router1 on the
synthesized netlist of the commit named, with the committed LPF, PLL sites
and floorplan regions (`constraints/regions.py`). Runs side by side used
three threads each (two in the runs of 9c9563e, eae6beb, afea3fc and
c95db9e).

## Earlier placements

The first placements (commits up to 9c9563e) found that the static placer
legalises regions too slowly, that every region must be one compact block
for the heap placer, that a LUT must take the region of the flip-flops it
feeds, and that each shell region needs a reserved block for its control
sets in which no LUT feeds a flip-flop. Run 7 of that work met every clock
on seeds 1 to 3, but on a netlist of a working tree, not of a commit.

We repeated it on commit 9c9563e (`make -j4 OUT=build/base pnr-seeds`):

| Seed | clk_core | clk_hram | clk_ctrl | Result |
|---|---|---|---|---|
| 1 | 96.68 | 97.49 | 67.58 | clk_hram fails |
| 2 | 102.13 | 101.96 | 67.39 | all met |
| 3 | | | | no legal placement (`u_hram.u_control.queue_overflow`) |
| 4 | 104.49 | 98.36 | 65.80 | clk_hram fails |

The worst clk_core path ran from `u_loader.image_valid` across two regions
into the engine's scheduler (3.7 ns of routing), and the worst clk_hram
paths from the drain engine through `queue_pop` into a queue below EBR row
82 (4.6 to 5.1 ns of routing). Both are registered at each end now, and from
commit 5edddc8 on the boundary check finds no net between regions that is
not registered at both ends.

## Release runs

| Run | Commit | Change | Result |
|---|---|---|---|
| A | 7a27046 | new RTL, new floorplan rules | seeds 1, 2 and 4 stop in strict legalisation on flip-flops crowded into the top strip's side block by a rule that moved registers read only there |
| B | eae6beb | that rule removed, no per-cell legalisation limit | all four seeds legalise; nextpnr estimates clk_hram at 46.9 to 48.0 MHz after placement, so the runs were stopped |
| C | 81e0c11 | top strips keep their fed and larger unfed sets | seeds 1 and 3 routed: clk_hram 84.18 and 84.73 MHz (target 100), clk_core 106.86 and 105.14, clk_ctrl 92.28 and 89.61 |
| D | a45664a | clk_hram reset synchronizer placed with the HyperRAM unit | every clock met on all four seeds, but the crossing check fails on clk_ctrl to clk_core (12.39 to 13.01 ns against 11.1) |
| E | 074acaf | every region boundary registered, capture clear from its own PCLK synchronizer, prefetch and loader changes, shell placed freely | every clock and every crossing bound met on all four seeds; seed 1 frozen as the shell placement |
| F | 1cef99f | frozen shell of run E applied, strict run with bitstream (release 1.0) | every clock and every crossing bound met on the strict run and all four seeds, 0 shell cells moved |
| G | afea3fc | products held in the MULT18X18D output registers, drain end pointer registered, shell placed freely | every clock and every crossing bound met on all four seeds; seed 2 frozen as the shell placement |
| H | c95db9e | shell chosen by name and frozen from run G, strict run with bitstream, locate image on the same shell | every clock met on the strict run, all four seeds and the locate image, 0 shell cells moved in any; every crossing bound met with the check of 2cd431a |

In run C clk_hram missed on one path only, the release of the clk_hram
reset from `u_clocks.u_hram_reset`, which the floorplan had put at the
right side strip, into the falling-edge CK enable at the left end of the
device (4.56 ns of routing). Run D placed the synchronizer in the HyperRAM
region. In run D the crossing check's one worst path per pair of clocks
was the asynchronous assertion of a sensor's `pclk_reset`, from the clock
monitor (12,68) through a top-level OR placed at (73,9) to the capture
unit's core-side clear synchronizer (7,79), which hid the data crossings
of the pair. Commit 5edddc8 takes that clear from the capture unit's own
PCLK reset synchronizer and makes the crossing check bound every register
input on its own, from the routed SDF.

## Run E

`make -k -j4 THREADS=3 FROZEN_SHELL= pnr-seeds` on a checkout of commit
074acaf with an empty build folder, four seeds side by side beside two
simulations.

| Seed | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 103.91 | 115.41 | 91.59 | 158.25 | 86.86 | 0.107 | all within bound |
| 2 | 105.57 | 123.67 | 91.68 | 145.24 | 88.40 | 0.107 | all within bound |
| 3 | 104.23 | 120.12 | 88.10 | 155.35 | 86.88 | 0.107 | all within bound |
| 4 | 105.46 | 121.80 | 89.74 | 143.33 | 87.16 | 0.027 (an EBR address of engine 0) | all within bound |

Each seed took 1,400 to 2,550 s in the heap placer and 1,570 to 2,150 s in
router1. The shell placement of seed 1 is committed as
`constraints/shell_placement.tsv` (commit 1cef99f, 25,874 cells).

## Run F (release 1.0)

`make -k -j5 pnr pnr-seeds` on a checkout of commit 1cef99f whose build
folder was empty, with the committed shell placement applied to every run.
The strict run (`make pnr`) packed its bitstream. It is seed 1, and
`pnr-seeds/seed1` gave the same checksum.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|---|
| `make pnr`, seed 1 (committed) | 98.55 | 109.82 | 89.40 | 157.58 | 86.72 | 0.107 (0.310 on clk_hram_90) | all within bound | 0 of 25,874 |
| seed 1 | 98.55 | 109.82 | 89.40 | 157.58 | 86.72 | 0.107 (0.310) | all within bound | 0 |
| seed 2 | 102.69 | 117.32 | 88.87 | 163.03 | 87.47 | 0.027 (an EBR address of engine 0) | all within bound | 0 |
| seed 3 | 97.57 | 114.12 | 90.07 | 163.27 | 87.44 | 0.107 (0.310) | all within bound | 0 |
| seed 4 | 98.40 | 115.98 | 86.95 | 162.58 | 86.69 | 0.107 (0.310) | all within bound | 0 |

`flow/report.py seeds` reports the committed seed and all three others as
met. The heap placer took 149 to 178 s on each seed and router1 3,032 to
4,987 s, with five runs and two simulations side by side.

Fmax is in MHz against targets of 90 (clk_core), 100 (clk_hram), 50
(clk_ctrl and qspi_sclk) and 27.54 (PCLK); clk_hram_90 reached 530 MHz.
The least setup slack and hold margin of each clock, in ns, on every run
of E and F (seed 1 of F is the strict run):

| Clock | F strict | F seed 2 | F seed 3 | F seed 4 | E seed 1 | E seed 2 | E seed 3 | E seed 4 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 0.964 / 0.107 | 1.373 / 0.027 | 0.862 / 0.107 | 0.948 / 0.107 | 1.487 / 0.107 | 1.639 / 0.107 | 1.517 / 0.107 | 1.629 / 0.027 |
| clk_hram | 0.894 / 0.107 | 1.476 / 0.107 | 1.237 / 0.107 | 1.378 / 0.107 | 1.335 / 0.107 | 1.914 / 0.107 | 1.675 / 0.107 | 1.790 / 0.107 |
| clk_hram_90 | 8.114 / 0.310 | 8.114 / 0.310 | 8.114 / 0.310 | 8.114 / 0.310 | 8.114 / 0.310 | 8.118 / 0.166 | 8.114 / 0.177 | 8.118 / 0.166 |
| clk_ctrl | 8.814 / 0.107 | 8.747 / 0.107 | 8.897 / 0.107 | 8.499 / 0.107 | 9.082 / 0.107 | 9.093 / 0.107 | 8.649 / 0.107 | 8.857 / 0.107 |
| qspi_sclk | 13.654 / 0.107 | 13.866 / 0.107 | 13.875 / 0.107 | 13.849 / 0.107 | 13.681 / 0.107 | 13.115 / 0.107 | 13.563 / 0.107 | 13.023 / 0.107 |
| PCLKs, least | 24.779 / 0.107 | 24.879 / 0.107 | 24.874 / 0.107 | 24.775 / 0.107 | 24.798 / 0.107 | 24.999 / 0.107 | 24.801 / 0.107 | 24.838 / 0.107 |

The hold margins of 0.027 ns are EBR address inputs of engine 0's
activation store.

```
clk_core          90.00     98.55     0.964     met
clk_ctrl          50.00     89.40     8.814     met
clk_hram         100.00    109.82     0.894     met
clk_hram_90      100.00    530.22     8.114     met
qspi_sclk         50.00    157.58    13.654     met
```

With the shell bound, HeAP took 173 s against 1,400 s or more for a free
shell, annealing 190 s and router1 3,003 s. Every run used 12 of 16 primary
clocks and placed no cell outside its region, and the region table equals
the one that the locate netlist gets (`regions.json`).

The frozen shell costs the core some freedom: clk_core fell from 103.91 to
98.55 MHz and clk_hram from 115.41 to 109.82 MHz against seed 1 of run E.
The limiting paths are:

```
clk_core, 0.964 ns slack: 3.46 ns logic, 6.69 ns routing
  u_engine0.u_requant0.mult_in (67,11) -> low_in_MULT18X18D (109,10) -> low_product (74,11)
clk_hram, 0.894 ns slack: the drain engine's visit and state logic
  u_hram.u_drain.last_visit (59,7) -> LUT, LUT, carry chain -> u_hram.u_drain.state
```

The requantizer's multiplier of engine 0 was placed 42 columns from its
registers, and the drain engine's next-state logic ran through two LUTs, a
carry chain and four more LUTs after the six-way choice of the visited
queue's end pointer. That left 9.5 % (clk_core) and 9.8 % (clk_hram) over
target. A throwaway walk of the strict run's SDF over the same-clock paths
(not in the repository) ranked the other requantizers and the lanes'
multipliers next, each a register, a MULT18X18D and a register with the
block placed away from both, with engine 0's stream-clear logic in the
scheduler among them. Commit afea3fc removes both causes (run G).

## Run G

Commit afea3fc holds the products of the lanes and the requantizers in the
output registers of their MULT18X18D blocks, registers the drain engine's
end pointer and takes the prefetch buffer's entry step off the sequencer's
carry path. The shell was placed freely (`make -k -j4 THREADS=2
FROZEN_SHELL= pnr-seeds` on a checkout of afea3fc with an empty build
folder, beside the two-second run and the sign-off checks).

| Seed | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 103.21 | 123.55 | 86.35 | 148.50 | 85.82 | 0.107 | all within bound |
| 2 | 109.39 | 136.56 | 87.07 | 135.81 | 89.43 | 0.027 (an EBR address of engine 0) | all within bound |
| 3 | 104.11 | 127.93 | 90.21 | 147.19 | 83.11 | 0.107 | all within bound |
| 4 | 109.06 | 130.62 | 89.56 | 144.51 | 87.53 | 0.027 (an EBR address of engine 0) | all within bound |

Against run E (the same flow on 074acaf) clk_core rose from 103.91 to
105.57 MHz to 103.21 to 109.39 MHz and clk_hram from 115.41 to 123.67 MHz to
123.55 to 136.56 MHz. The heap placer took 898 to 1,018 s and router1 2,848
to 4,946 s. Seed 2 is committed as the shell placement (commit 716288f,
25,907 cells).

No requantizer or drain path is among the limiting paths any more:

```
seed 2, clk_core, 1.969 ns slack: 1.40 ns logic, 7.74 ns routing
  u_engine2.u_scheduler.epoch_sync (14,80) -> clear logic (84,79) -> stream_closing -> (16,77)
seeds 1 and 3, clk_core, 1.42 and 1.51 ns slack: 4.44 ns logic, 5.1 ns routing
  u_engine2.u_act EBR read data (107,70) -> held register (39,73)
seed 2, clk_hram, 2.677 ns slack: 1.84 ns logic, 5.49 ns routing
  u_hram.u_streams stream table: loss -> held_frames
```

## Release run H

`make -k -j6 THREADS=2 full-pnr` on a checkout of commit c95db9e whose
build folder was empty: the strict classify run with its bitstream, the
four seeds, the shell-netlist check and the locate image's strict run with
its bitstream, all on the shell of run G seed 2 chosen by name. The strict
run is seed 1, and `pnr-seeds/seed1` gave the same figures.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|---|
| classify, `make pnr`, seed 1 (committed) | 102.06 | 121.40 | 85.71 | 136.05 | 88.82 | 0.107 (0.255 on clk_hram_90) | all within bound | 0 of 25,936 |
| classify, seed 1 | 102.06 | 121.40 | 85.71 | 136.05 | 88.82 | 0.107 (0.255) | all within bound | 0 |
| classify, seed 2 | 106.62 | 116.75 | 85.68 | 137.91 | 89.58 | 0.107 (0.255) | all within bound | 0 |
| classify, seed 3 | 105.61 | 117.11 | 86.36 | 136.31 | 89.15 | 0.107 (0.255) | all within bound | 0 |
| classify, seed 4 | 110.56 | 121.11 | 86.21 | 141.02 | 89.43 | 0.107 (0.255) | all within bound (corrected check) | 0 |
| locate, `make IMAGE=locate pnr`, seed 1 | 107.30 | 124.95 | 85.01 | 138.52 | 89.43 | 0.107 (0.255) | all within bound | 0 of 25,936 |

Both strict runs packed their bitstreams. The heap placer took 122 to 180 s
with the shell bound and router1 2,192 to 3,021 s, with
six runs beside the two-second run. Every run used 12 of 16 primary clocks
and placed no cell outside its region, and the region table of the
classify run equals that of the locate run.

Over target, the committed seed keeps 13.4 % on clk_core and 21.4 % on
clk_hram, and the other three seeds at least 17.3 % and 16.8 %, against
9.5 % and 9.8 % on run F. The locate image, the larger network, keeps
19.2 % and 25.0 % on the same shell. The frozen shell costs the core
again: seed 2 of run G, whose shell this is, reached 109.39 and 136.56 MHz
with the shell placed freely.

The limiting paths:

```
classify seed 1, clk_core, 1.313 ns slack: 1.12 ns logic, 8.68 ns routing
  u_engine0.u_scheduler.epoch_sync (14,23) -> clear logic (93,17) -> stream_closing -> (15,23)
locate, clk_core, 1.791 ns slack: the same path, (14,27) -> (77,20) -> (14,28)
classify seed 2, clk_core, 1.732 ns slack: 2.68 ns logic, 6.70 ns routing
  u_engine0.u_scheduler.end_time -> s4_key (readiness scan)
classify seed 1, clk_hram, 1.763 ns slack: 1.84 ns logic, 6.40 ns routing
  u_hram.u_streams.loss -> stream table LUT RAM write data
```

The clk_core path is the scheduler's stream clear. `clear_now` is decoded
from the epoch and up synchronizers at the engine's left edge, drives the
clock enables of the free-slot registers, which the placer puts at the
right of the band, and comes back as `stream_closing` to the drain and the
scrub registers at the left edge: two routes of 3.4 to 3.9 ns. Driving the
far loads from a registered copy of the clear, or decoding it where the
free-slot registers sit, would take one of the two routes off the path.
Neither is built: `stream_closing` marks the drain's writes stale in the
cycle before the stream's tag moves, so a registered copy needs a change
to the drain's stale rule and a test of its own.

`make full-pnr` reported seed 4 as failed. Its clocks were met, but the
crossing check's comparison with nextpnr failed on one pair:

```
pads                     posedge qspi_sclk          4.269   4.055  +0.214  DIFFERS
  pads to posedge qspi_sclk: SDF walk 4.269 ns, nextpnr 4.055 ns
```

nextpnr's path of that pair ends at an LSR input of the QSPI unit with
0.287 ns of setup, and ranks the pair's endpoints by arrival plus setup,
while the check took the pair's worst arrival, at another input. Commit
2cd431a compares the walk at nextpnr's own endpoint. Run again with it on
the routed files of all six runs, the check passes on every one, and the
354 pairs agree to 0.000 ns:

```
pads                     posedge qspi_sclk          4.055   4.055  +0.000  ok  (pair worst 4.269)
```

The crossing check and the I/O report ran on every run. The clk_ctrl to
clk_core data crossings reach 4.625 ns on the strict run against the 11.1
ns bound, and each HyperRAM pin's four capture paths from its DELAYF
differ by 0.181 to 0.484 ns against 0.7 ns.

```
clk_core          90.00    102.06     1.313     met
clk_ctrl          50.00     85.71     8.333     met
clk_hram         100.00    121.40     1.763     met
clk_hram_90      100.00    532.48     8.122     met
qspi_sclk         50.00    136.05    12.650     met
```

## Release run I (release 2.0)

`make -k -j12 THREADS=2 full` on a clean clone of commit 0184029 placed and
routed the strict run (seed 1, with its bitstream) and four seeds of each
image on the frozen shell of run H, beside the two-second runs and the
sign-off checks. The RTL and the shell placement are those of run H, and
the classify strict run, classify seed 1 and the locate strict run gave
exactly the figures of run H.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 102.06 | 121.40 | 85.71 | 136.05 | 88.82 | 0.107 | all within bound | 0 of 25,936 |
| classify, seed 2 | 106.62 | 116.75 | 85.68 | 137.91 | 89.58 | 0.107 | all within bound | 0 |
| classify, seed 3 | 105.61 | 117.11 | 86.36 | 136.31 | 89.15 | 0.107 | all within bound | 0 |
| classify, seed 4 | 110.56 | 121.11 | 86.21 | 141.02 | 89.43 | 0.107 | all within bound | 0 |
| locate, strict, seed 1 (committed) | 107.30 | 124.95 | 85.01 | 138.52 | 89.43 | 0.107 | all within bound | 0 of 25,936 |
| locate, seed 2 | 109.33 | 129.55 | 85.31 | 135.87 | 89.61 | 0.107 | all within bound | 0 |
| locate, seed 3 | 91.73 | 130.09 | 85.39 | 138.79 | 89.37 | 0.027 | all within bound | 0 |
| locate, seed 4 | 113.11 | 124.73 | 85.48 | 141.52 | 88.78 | 0.027 | all within bound | 0 |

Every clock and hold is met on all ten runs, with 12 of 16 primary clocks,
and both strict runs packed their bitstreams. `make shell-netlist` found
the shell cells of both netlists identical, so the shell placement and the
shell netlist are the same in both images.

`make pnr-table` stopped the make: its parser took the notes under each
summary's SETUP table (`clk_ref only feeds PLLs and has no register path.`)
for rows. Commit dee7052 ends a table at its first sentence, and run again
on the same ten routed runs it gives, in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         1.313   1.732  1.642  2.066    1.791   1.964  0.210  2.270
clk_hram         1.763   1.435  1.461  1.743    1.997   2.281  2.313  1.983
HOLD MARGIN
clk_core         0.107   0.107  0.107  0.107    0.107   0.107  0.027  0.027
RESULT  met
```

Locate seed 3 keeps only 0.210 ns on clk_core, on the scheduler's stream
clear of engine 0 again, with 9.79 ns of routing:

```
u_engine0.u_scheduler.stream_epoch_ack (14,26) -> scrub logic (16,26)
  -> free_q CE, 3.87 ns -> clear_now (98,18) -> stream_closing, 4.11 ns -> (16,27)
```

The clear logic was placed 82 columns from the scheduler, at the free-slot
registers. The committed seeds keep 13.4 % (classify) and 19.2 % (locate)
on clk_core, above the 10 % asked of them, so the path was not changed for
this release. Locate seeds 3 and 4 keep 0.027 ns of hold on an EBR address
input of engine 1 and engine 0, the least of any run.

## HyperRAM capture change (after release 2.0)

The rising-edge capture adds clk_hram_180 and clk_hram_270 and renames the
capture flip-flops, so the shell was placed freely again. `make -k -j2
THREADS=2 FROZEN_SHELL= pnr-seeds SEEDS="1 2"` on commit 63ee3e1: seed 2
met every clock (clk_core 108.98, clk_hram 113.10, clk_ctrl 86.53 MHz),
hold (0.107 ns) and crossing bound with 14 of 16 primary clocks, and each
HyperRAM pin's four capture paths differ by at most 0.525 ns against
0.7 ns. Seed 1 was stopped in routing to free the machine. `make
shell-freeze` took seed 2's shell (26,712 cells) into commit 948b174.

`make -k -j10 THREADS=2 full-pnr` on a clean clone of 948b174 (the change,
the result crossing's lost-flag fix and the new shell), beside the release
runs:

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 105.33 | 111.58 | 86.85 | 152.98 | 85.00 | 0.107 | all within bound | 0 of 26,712 |
| classify, seed 3 | 104.78 | 110.69 | 87.52 | 152.53 | 83.52 | 0.107 | all within bound | 0 |
| classify, seed 4 | 108.64 | 115.49 | 85.67 | 152.49 | 81.99 | 0.107 | all within bound | 0 |
| locate, strict, seed 1 (committed) | 97.61 | 115.26 | 88.10 | 149.25 | 83.96 | 0.027 | all within bound | 0 of 26,712 |
| locate, seed 2 | 96.83 | 111.10 | 89.89 | 155.50 | 84.03 | 0.107 | all within bound | 0 |
| locate, seed 3 | 103.94 | 115.79 | 86.67 | 152.53 | 83.47 | 0.027 | all within bound | 0 |
| locate, seed 4 | 100.37 | 114.38 | 91.33 | 151.65 | 83.57 | 0.107 | all within bound | 0 |

Classify seed 2 was still in router1's last iterations (about 40 to 170
overused wires for 5,000 iterations, 7,500 s in) when this record was
written, so it is not reported. Both strict runs packed their bitstreams,
every finished run used 14 of 16 primary
clocks, and the capture spread stayed at or under 0.556 ns on both strict
runs. The new crossings (clk_hram_180 into clk_hram, clk_hram_270 into
clk_hram_90) reach 1.6 ns against bounds of 4.5 ns. clk_hram keeps 11.6 %
on the committed classify seed, against 21.4 % with the old capture. The
locate image's committed seed keeps only 8.5 % on clk_core, under the 10 %
asked of it, on the scheduler's stream clear of engine 0 once more
(`free_q` CE at (15,27) to `clear_now` at (92,20) and back, 9.13 ns of
routing). That path is not fixed.

## Release run J (release 2.1)

The locate image's committed seed kept only 8.5 % on clk_core on the shell
frozen for the HyperRAM change, on engine 0's stream clear:

```
u_engine0.u_scheduler.stream_epoch_ack (14,28) -> clear logic (15,27)
  -> free_q CE, 3.65 ns -> clear_now LUT (92,20) -> stream_closing, 3.86 ns -> (15,27)
1.12 ns logic, 9.13 ns routing
```

The clear was one LUT that fed the drain at the far side of the band as
well as the scheduler's own registers, so the placer put it between them
and the path crossed the band twice. Commit 5f9aaa7 makes `clear_now` a
flip-flop, loaded with the same expression on the next values of the
registers it reads, so every load starts from a register and no cycle
changes; `make formal` proves the two equal in every cycle (engine design
note, Stream slots). The shell netlist does not change, and the frozen
shell of the HyperRAM change is kept.

`make -k -j12 THREADS=2 full` on a clean clone of cf32b3d placed and routed
the strict run (seed 1, with its bitstream) and four seeds of each image on
that shell, beside the full-size and two-second simulations and the
sign-off. A first run of `make full` on 5f9aaa7 was stopped after six of its
ten runs had finished. Those six gave exactly the figures of cf32b3d, whose
core RTL is the same and whose shell netlist has the same cells,
connections and parameters (23,714 cells compared).

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 110.58 | 112.66 | 86.96 | 153.80 | 83.96 | 0.107 | all within bound | 0 of 26,712 |
| classify, seed 2 | 98.36 | 113.25 | 89.29 | 153.52 | 82.87 | 0.107 | all within bound | 0 |
| classify, seed 3 | 109.33 | 109.36 | 89.85 | 149.95 | 83.57 | 0.107 | all within bound | 0 |
| classify, seed 4 | 111.82 | 114.43 | 88.27 | 150.74 | 83.52 | 0.107 | all within bound | 0 |
| locate, strict, seed 1 (committed) | 102.73 | 115.10 | 88.73 | 153.02 | 82.79 | 0.107 | all within bound | 0 of 26,712 |
| locate, seed 2 | 109.00 | 116.29 | 88.09 | 146.22 | 83.98 | 0.027 | all within bound | 0 |
| locate, seed 3 | 107.49 | 110.11 | 88.74 | 155.55 | 81.99 | 0.107 | all within bound | 0 |
| locate, seed 4 | 97.88 | 118.89 | 89.17 | 151.88 | 84.02 | 0.107 | all within bound | 0 |

Before and after on the committed seeds, clk_core in MHz:

| Image | HyperRAM change (948b174) | Registered clear (cf32b3d) |
|---|---|---|
| classify | 105.33 (17.0 %) | 110.58 (22.9 %) |
| locate | 97.61 (8.5 %) | 102.73 (14.1 %) |

Both strict runs packed their bitstreams and used 14 of 16 primary clocks,
and the capture spread stayed at or under 0.556 ns. `make dsp-check`, now
part of `make pnr`, read back all 114 MULT18X18D blocks of each strict run
from its configuration and from the bitstream through `ecpunpack`: 108 with
the output register on CLK0 (clk_core) and no input or pipeline register,
and the 6 head blocks without registers, as the RTL asks, with 0 problems.
The output register's clock-enable selection, and the reset selection of
slots 1 and 5, have no bits in the Trellis database, so they are not shown.

The limiting clk_core path of the locate strict run is now engine 2's
readiness scan (`s4_key`), 8.1 ns of routing between the scheduler's two
ends, and classify seed 2 keeps only 9.3 % (98.36 MHz) on engine 2's frame
order (`frame_pop` to `end_time`, 8.51 ns of routing). Locate seed 2 keeps
0.027 ns of hold on an EBR address input of engine 1, as seeds 3 and 4 did
in release run I, and locate seed 4 keeps 8.8 % on clk_core (97.88 MHz) on engine 2's
readiness scan again (8.56 ns of routing).
Every clock and hold is met on all ten runs, and `make pnr-table` gives,
in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         2.068   0.944  1.964  2.168    1.377   1.937  1.808  0.894
clk_hram         1.124   1.170  0.856  1.261    1.312   1.401  0.918  1.589
HOLD MARGIN
clk_core         0.107   0.107  0.107  0.107    0.107   0.027  0.107  0.107
RESULT  met
```

## Run K (trainer fix, make full cut off)

The trainer fix (a row of dropped probe rounds ends at any round that is
not dropped) changes `u_hram.u_train`, which is shell logic. On the shell of
run J it renamed about 2,200 packed cells, and every frozen run stopped in
`regions.py`, so the shell was placed again. A free-shell run of commit
055f6f2 (`make FROZEN_SHELL= SEEDS="1 2" pnr-seeds`) met every clock on
both seeds:

| Free-shell seed | clk_core | clk_hram | clk_ctrl | Least hold margin | Capture spread |
|---|---|---|---|---|---|
| 1 (frozen) | 111.50 | 117.95 | 90.29 | 0.107 | 0.558 ns |
| 2 | 103.52 | 113.08 | | | |

`make shell-freeze SHELL_RUN=build/pnr-seeds/seed1` wrote its 26,714 shell
cells to `constraints/shell_placement.tsv` (d3cf859, on main as 3b0707a).
`make -k -j12 THREADS=2 full` on a clean clone of b3b458e then placed and
routed the strict run and four seeds of each image on that shell, beside
the full-size and two-second simulations and the sign-off. The machine was
shut down between 3 h 41 min and 3 h 54 min into the run, while both
two-second runs were in their last tenth of traffic, so the run has no exit status and its logs are gone. The figures
below were read from its reports before that. The release moved to the
motion gate's commit (Release run M).

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 113.52 | 118.71 | 90.14 | 145.54 | 0.027 | all within bound | 0 of 26,714 |
| classify, seed 2 | 106.37 | 116.16 | 90.75 | 141.16 | 0.107 | all within bound | 0 |
| classify, seed 3 | 102.17 | 116.48 | 90.69 | 141.84 | 0.107 | all within bound | 0 |
| classify, seed 4 | 117.61 | 115.98 | 89.04 | 141.20 | 0.107 | all within bound | 0 |
| locate, strict, seed 1 (committed) | 101.34 | 114.46 | 91.06 | 140.81 | 0.027 | all within bound | 0 of 26,714 |
| locate, seed 2 | 110.24 | 116.71 | 91.22 | 141.74 | 0.107 | all within bound | 0 |
| locate, seed 3 | 104.36 | 116.60 | 91.36 | 142.37 | 0.027 | all within bound | 0 |
| locate, seed 4 | 111.42 | 118.09 | 88.07 | 140.85 | 0.107 | all within bound | 0 |

Every clock keeps at least 12.6 % over its target on every run (locate,
committed seed: engine 0's stream clear, `scrub_index` to `clear_now`,
8.21 ns of routing). The 0.027 ns hold margins are EBR address inputs of
engine 0 or 1 (`u_weights` or `u_params`, ADB pins), as in runs I and J.
Both strict runs packed their bitstreams, the capture spread was at most
0.561 ns, and `make dsp-check` read back all 114 MULT18X18D blocks of each
image with 0 problems (1,393 and 1,397 register settings from the
bitstreams). `make shell-netlist` found the shell cells of both images
identical. Locate seed 3 routed slowly (router1 9,889 s against 3,178 s for
classify seed 2, on a loaded machine) but met every clock.
`make pnr-table`, in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         2.302   1.710  1.323  2.608    1.243   2.040  1.529  2.136
clk_hram         1.576   1.391  1.415  1.378    1.263   1.432  1.424  1.532
HOLD MARGIN
clk_core         0.027   0.107  0.107  0.107    0.027   0.107  0.027  0.107
RESULT  met
```

## Run L (motion gate, free shell)

The motion gate adds tile sums and verdicts to the capture unit, which is
shell logic, so the shell was placed again. `make FROZEN_SHELL= pnr-seeds`
on the motion gate's merge with the result crossing change (fb3e5f2, whose
RTL ceb93ec keeps) met every clock on seed 1 of the classify image:
clk_core 97.71, clk_hram 120.00 and clk_ctrl 90.65 MHz, least hold margin
0.107 ns, capture spread 0.496 ns. clk_core keeps only 8.6 % there, but a
free-shell run is judged on the shell alone, and the core is placed again
on the frozen shell. `make shell-freeze SHELL_RUN=build/pnr-seeds/seed1`
wrote its 26,549 shell cells to `constraints/shell_placement.tsv`
(ceb93ec), and `make sync-check` passed with the crossings table of that
commit.

A `make -k -j10 THREADS=2 full-pnr` on a clean clone of ceb93ec was cut
off by the same shutdown as run K, after six of its ten runs, all met with
0 shell cells moved and every crossing within bound. Its locate seed 3
kept only 7.7 % on clk_core (96.91 MHz), on engine 2's stream clear
(`scrub_index` to `clear_now`, 8.30 ns of routing across the band), the
path that held locate's committed seed in run K too.

## Release run M (release 2.2)

Two changes came after run L. The stream clear's cone read the scrub's
index counter through a compare (`job == J_SCRUB && scrub_index == 15`),
which held clk_core on run K's committed locate seed and on run L's locate
seed 3. Commit dbc8ac6 makes that compare a flip-flop set a cycle ahead
(`scrub_last`), so the clear is computed from registers alone; `make
formal` proves the two equal, and fails on a copy whose flip-flop is set at
index 13. Commit 29dd24a rewrites two part-selects of the head, which Icarus
could not elaborate, without changing their function. Neither is shell
logic, so the frozen shell of run L is kept.

`make -k -j12 THREADS=2 full` on a clean clone of d659345 placed and routed
the strict run (seed 1, with its bitstream) and four seeds of each image on
that shell, beside the full-size and two-second simulations and the
sign-off. A first run on 9d13431 was stopped after an hour because the
four-state build of the sign-off failed on the head's part-selects.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least hold margin | Crossings | Shell cells moved |
|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 114.35 | 121.67 | 89.06 | 164.55 | 0.107 | 124 lines within bound | 0 of 26,549 |
| classify, seed 2 | 115.01 | 119.90 | 91.33 | 169.58 | 0.107 | within bound | 0 |
| classify, seed 3 | 114.89 | 119.90 | 92.19 | 169.06 | 0.027 | within bound | 0 |
| classify, seed 4 | 113.53 | 121.70 | 88.11 | 168.21 | 0.027 | within bound | 0 |
| locate, strict, seed 1 (committed) | 116.81 | 121.07 | 88.91 | 167.93 | 0.107 | within bound | 0 of 26,549 |
| locate, seed 2 | 114.51 | 121.27 | 91.11 | 161.79 | 0.107 | within bound | 0 |
| locate, seed 3 | 110.85 | 119.63 | 89.97 | 166.83 | 0.027 | within bound | 0 |
| locate, seed 4 | 112.30 | 119.63 | 90.11 | 163.03 | 0.107 | within bound | 0 |

Every clock is met on every run, and clk_core keeps at least 23.2 % and
clk_hram at least 19.6 % over its target. Against run K, locate's committed
seed moves from 101.34 to 116.81 MHz on clk_core and run L's locate seed 3
from 96.91 to 110.85. The least clk_core path is now the frame order of
engine 0's scheduler on locate seed 3:

```
u_engine0.u_scheduler ... TRELLIS_FF_Q.Q (63,11) -> routing 2.51 -> (15,12)
  -> 2 LUT -> routing 2.13 -> (63,14) s4_key carry chain
```

The 0.027 ns hold margins are EBR address inputs of engine 0 or 1 (ADB
pins of `u_params`, `u_weights` or `u_act`), as in runs I to K. The
least PCLK Fmax is 76.63 MHz against 27.54. Both strict runs packed their
bitstreams, the capture spread was at most 0.509 ns, and `make dsp-check`
read back all 114 MULT18X18D blocks of each image with 0 problems (1,397
and 1,394 register settings). `make shell-netlist` found the shell cells of
both images identical. `make pnr-table`, in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         2.366   2.416  2.407  2.303    2.550   2.378  2.090  2.206
clk_hram         1.781   1.660  1.660  1.783    1.740   1.754  1.641  1.641
HOLD MARGIN
clk_core         0.107   0.107  0.027  0.027    0.107   0.107  0.027  0.107
RESULT  met
```

## Run N (log, ring and reset changes, free shell)

Four changes after release 2.2 touch shell units: the result log's head
(`u_host.u_regs.u_log`), and the capture unit and loader, whose reads of
the core reset now pass two more flops (b68e64e, 8157102). The frozen
shell of run L no longer matched those netlists, so the shell was placed
again. `make -k -j2 FROZEN_SHELL= SEEDS="1 2" THREADS=3 pnr-seeds` on a
clean clone of 8157102:

| Free-shell seed | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | Crossings |
|---|---|---|---|---|---|---|---|
| 2 (frozen) | 109.63 | 118.12 | 90.91 | 162.97 | 78.73 | 0.107 | within bound |
| 1 | stopped while routing | | | | | | |

Seed 2 routed in 2,124 s of router1 time. Seed 1 was still routing
(30,008 arcs overused after 3,380 s) when seed 2 had met every clock, and
was stopped to free its cores for the release run. `make shell-freeze
SHELL_RUN=build/pnr-seeds/seed2` wrote its 26,584 shell cells to
`constraints/shell_placement.tsv` (545d635), and `make sync-check` on both
images of 8157102 found no crossing finding with the extended check.

`flow/io_timing.py` with the I/O budget limits (90e47b8), run afterwards
on this seed's routed SDF, passes every budget but QSPI input setup:

```
FAIL QSPI input setup: data greatest less clock least 5.017 ns on qspi_io[0], at most 4.451 ns, margin -0.566 ns
PASS QSPI output setup: clock greatest plus data greatest 3.402 ns on qspi_io[0], at most 8.837 ns, margin 5.435 ns
PASS sensor input setup: data greatest less clock least -0.200 ns on sen0_d[0], at most 9.246 ns, margin 9.446 ns
```

The QSPI data pins reach the SCLK registers through LUTs (qspi_io[0] to
`command_done`). On the release 2.2 strict run, on run L's shell, the same
check gives 4.353 ns against the same limit. The shell was not placed
again for it, because the check landed after the freeze and a new
free-shell run did not fit before the release run.

## Run O (layout of the log, ring and reset changes)

`make -k -j12 THREADS=2 full-pnr full-sweep full-schedule` on a clean clone
of 545d635 placed and routed the strict run (seed 1, with its bitstream)
and four seeds of each image on the shell of run N, and exited with success
in 5,630 s, beside the two-second runs and the sign-off of 29baa3b, whose
RTL, constraints and flow are the same. The I/O budget check landed in
90e47b8, after the run had started. `make -k -j10 THREADS=2 full-pnr` in
the same clone on 0605131 then redid only the stages whose inputs had
changed (`io.txt` of every run and `cdc.txt`), with no nextpnr run, and
failed on `io.txt` of every run (eight distinct runs, since the first of
the four seeds is seed 1 again), on QSPI input setup alone.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | QSPI input setup margin | Capture spread | Shell cells moved |
|---|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 106.71 | 119.30 | 89.57 | 162.63 | 78.67 | 0.107 | -1.790 | 0.631 | 0 of 26,584 |
| classify, seed 2 | 103.06 | 118.79 | 90.74 | 166.58 | 79.06 | 0.027 | -1.710 | 0.486 | 0 |
| classify, seed 3 | 115.06 | 110.60 | 86.66 | 166.36 | 78.94 | 0.107 | -2.187 | 0.484 | 0 |
| classify, seed 4 | 113.99 | 118.30 | 92.00 | 168.52 | 79.06 | 0.027 | -0.967 | 0.530 | 0 |
| locate, strict, seed 1 (committed) | 107.91 | 113.79 | 91.40 | 166.33 | 78.83 | 0.027 | -1.468 | 0.525 | 0 of 26,584 |
| locate, seed 2 | 107.54 | 117.56 | 90.48 | 166.36 | 78.88 | 0.107 | -1.514 | 0.558 | 0 |
| locate, seed 3 | 109.16 | 117.51 | 87.04 | 162.97 | 78.58 | 0.107 | -2.871 | 0.557 | 0 |
| locate, seed 4 | 110.13 | 112.88 | 89.09 | 162.89 | 78.13 | 0.027 | -0.696 | 0.558 | 0 |

Every clock is met on every run, but with less room than run M: clk_core
keeps at least 14.5 % (classify seed 2, 103.06 MHz) and clk_hram at least
10.6 % (classify seed 3, 110.60 MHz). The least clk_core path runs in
engine 2's scheduler from a flip-flop at (82,77) across the band and back to
the frame order's `s4_key` carry chain at (63,78), 8.05 ns of routing in
9.70 ns. Every crossing is within its bound (124 lines on the strict
runs), `make dsp-check` read back all 114 MULT18X18D blocks of each strict
run with 0 problems (1,396 register settings each), and `make
shell-netlist` found the shell cells of both images identical. The HyperRAM
eye sweep passed all 153 points, and the scheduler sweep ran. `make
pnr-table`, in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         1.740   1.408  2.420  2.338    1.844   1.812  1.950  2.031
clk_hram         1.618   1.582  0.958  1.547    1.212   1.494  1.490  1.141
HOLD MARGIN
clk_core         0.107   0.027  0.107  0.027    0.027   0.107  0.107  0.027
RESULT  met
```

QSPI input setup fails on every run, by 0.696 to 2.871 ns. The data pads
sit at X74 to X76 of the top edge (sites C13, C14, B13, B14) and the QSPI
unit's SCLK registers between X104 and X120, so even a pad that meets a
flip-flop without logic (qspi_io[0] to `address`) takes 2.9 to 3.3 ns of
routing, and the worst pad reaches `command_valid` through LUTs in up to
6.49 ns. The strict classify run:

```
FAIL QSPI input setup: data greatest less clock least 6.241 ns on qspi_io[0], at most 4.451 ns, margin -1.790 ns
PASS QSPI input hold: clock greatest less data least -2.661 ns on qspi_io[0], at most 4.719 ns, margin 7.380 ns
PASS QSPI output setup: clock greatest plus data greatest 3.402 ns on qspi_io[0], at most 8.837 ns, margin 5.435 ns
PASS QSPI enable setup: clock greatest plus enable greatest 4.272 ns on qspi_io[1], at most 8.488 ns, margin 4.216 ns
PASS sensor input setup: data greatest less clock least -0.200 ns on sen0_d[0], at most 9.246 ns, margin 9.446 ns
```

Taking the data into a flip-flop beside each pad before any logic would
take most of that route out. It changes the host unit, a shell unit, so the
shell must be placed again, which this run does not do.

## Run P (QSPI input register, free shell)

Commit d4f75a4 takes the QSPI data pads into a register on SCLK's rising
edge before any logic (`pad_q`, placed in the region `qspi_pads` beside
the pads) and holds a write's last nibble straight from the pads
(`held_tail`). The host unit is a shell unit, so the shell was placed
again: `make -k -j3 FROZEN_SHELL= SEEDS="1 2 3" THREADS=3 pnr-seeds` on a
clean clone of d4f75a4.

| Free-shell seed | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | QSPI input setup margin | Crossings |
|---|---|---|---|---|---|---|---|---|
| 3 (frozen) | 111.19 | 120.71 | 89.78 | 149.21 | 78.08 | 0.107 | 3.712 | within bound |
| 1 | stopped while routing | | | | | | | |
| 2 | stopped while routing | | | | | | | |

Seed 3 routed in 2,762 s of router1 time and passed every interface
budget; its eight QSPI data paths reach the `pad_q` flip-flops' M inputs
in 0.672 to 0.989 ns:

```
PASS QSPI input setup: data greatest less clock least 0.739 ns on qspi_io[1], at most 4.451 ns, margin 3.712 ns
PASS QSPI input hold: clock greatest less data least -0.422 ns on qspi_io[2], at most 4.719 ns, margin 5.141 ns
PASS QSPI output setup: clock greatest plus data greatest 2.706 ns on qspi_io[3], at most 8.837 ns, margin 6.131 ns
PASS QSPI enable setup: clock greatest plus enable greatest 4.010 ns on qspi_io[1], at most 8.488 ns, margin 4.478 ns
PASS QSPI output hold: clock least plus data least 2.198 ns on qspi_io[2], at least -1.740 ns, margin 3.938 ns
PASS sensor input setup: data greatest less clock least -0.200 ns on sen0_d[0], at most 9.246 ns, margin 9.446 ns
```

Seeds 1 and 2 were still routing (about 71,000 and 44,600 overused arcs
after 2,030 and 2,403 s) when seed 3 had met every clock, and were stopped
to free their cores for the release run. `make shell-freeze
SHELL_RUN=build/pnr-seeds/seed3` wrote its 26,587 shell cells to
`constraints/shell_placement.tsv` (31b2729).

nextpnr would not pack these registers into the pads' IOLOGIC with
`syn_useioff`, because each pad input also feeds the write's last nibble
directly, so they sit in a fabric block of their own at (74,2) to (75,3).

## Run Q (layout of the QSPI input register)

`make -k -j10 THREADS=2 full-pnr full-sweep full-schedule` on a clean clone
of 31b2729 placed and routed the strict run and four seeds of each image
on the shell of run P and exited with success in 7,997 s, beside the
two-second runs of d4f75a4.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | QSPI input setup margin | Capture spread | Shell cells moved |
|---|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 104.44 | 120.25 | 91.63 | 146.84 | 77.89 | 0.027 | 3.788 | 0.496 | 0 of 26,587 |
| classify, seed 2 | 90.92 | 118.30 | 88.90 | 148.06 | 77.73 | 0.027 | 3.757 | 0.490 | 0 |
| classify, seed 3 | 113.96 | 120.13 | 88.91 | 146.80 | 78.25 | 0.027 | 3.716 | 0.500 | 0 |
| classify, seed 4 | 108.17 | 119.39 | 90.31 | 146.71 | 77.49 | 0.107 | 3.788 | 0.490 | 0 |
| locate, strict, seed 1 (committed) | 105.32 | 119.45 | 91.31 | 147.60 | 77.24 | 0.027 | 3.515 | 0.560 | 0 of 26,587 |
| locate, seed 2 | 104.59 | 119.60 | 89.57 | 147.58 | 78.24 | 0.027 | 3.522 | 0.449 | 0 |
| locate, seed 3 | 109.41 | 120.34 | 89.14 | 146.74 | 78.00 | 0.027 | 3.708 | 0.496 | 0 |
| locate, seed 4 | 114.12 | 119.02 | 89.45 | 147.58 | 77.35 | 0.027 | 3.757 | 0.486 | 0 |

Every clock and every interface budget is met on every run, and QSPI
input setup, which failed every run of run O, keeps 3.5 to 3.8 ns.
clk_core is thin on classify seed 2 (90.92 MHz, 0.112 ns of slack): the
path runs in engine 0's scheduler from the ring-row synchronizer at
(78,25) to logic at (19,26) and back to the frame order's `s4_key` at
(77,11) and (64,11), 9.34 ns of routing in 11.00 ns. `make dsp-check` read
back all 114 MULT18X18D blocks of the strict classify run with 0 problems
(1,394 register settings), `make shell-netlist` found the shell cells of
both images identical, and the HyperRAM eye sweep passed all 153 points.
The defects found in the head and in ring_free after this run changed
engine units only, so run R lays them out on the same shell.

## Run R (layout of the head and ring_free changes)

Commit d6b068d changes the classify head and the scheduler, both engine
units, so the shell of run P stands. `make -k -j10 THREADS=2 full-pnr
full-sweep full-schedule` on a clean clone of d6b068d placed and routed the
strict run and four seeds of each image and exited with success in
8,269 s, beside the two-second runs of the same commit and a sign-off.

| Run | clk_core | clk_hram | clk_ctrl | qspi_sclk | Least PCLK | Least hold margin | QSPI input setup margin | Capture spread | Shell cells moved |
|---|---|---|---|---|---|---|---|---|---|
| classify, strict, seed 1 (committed) | 114.36 | 117.91 | 92.20 | 148.28 | 78.25 | 0.027 | 3.757 | 0.560 | 0 of 26,587 |
| classify, seed 2 | 112.64 | 109.99 | 89.85 | 144.91 | 77.89 | 0.027 | 3.757 | 0.560 | 0 |
| classify, seed 3 | 109.13 | 121.43 | 88.95 | 147.75 | 77.35 | 0.027 | 3.704 | 0.496 | 0 |
| classify, seed 4 | 114.90 | 118.89 | 90.15 | 147.30 | 77.62 | 0.107 | 3.794 | 0.500 | 0 |
| locate, strict, seed 1 (committed) | 113.48 | 121.26 | 89.15 | 147.28 | 77.60 | 0.027 | 3.754 | 0.500 | 0 of 26,587 |
| locate, seed 2 | 104.77 | 120.85 | 89.41 | 148.72 | 77.20 | 0.107 | 3.543 | 0.500 | 0 |
| locate, seed 3 | 110.64 | 119.77 | 87.91 | 146.93 | 77.77 | 0.027 | 3.708 | 0.566 | 0 |
| locate, seed 4 | 108.68 | 118.30 | 90.69 | 148.06 | 77.88 | 0.107 | 3.758 | 0.560 | 0 |

Every clock, every crossing bound (124 lines on each strict run) and
every interface budget is met on all ten runs. clk_core keeps at least
16.4 % (locate seed 2, 104.77 MHz), where the path is again a scheduler
across its band: engine 2's ring-row synchronizer at (99,78) to logic at
(18,78) and back to the frame order at (62,77) to (66,78), 7.89 ns of
routing in 9.55 ns. clk_hram keeps at least 10.0 % (classify seed 2,
109.99 MHz), on the HyperRAM trainer's tracking logic, 6.38 ns of routing
in 9.09 ns. The strict classify run's budgets:

```
PASS sensor input setup: data greatest less clock least -0.200 ns on sen0_d[0], at most 9.246 ns, margin 9.446 ns
PASS sensor input hold: clock greatest less data least 0.200 ns on sen0_d[0], at most 13.305 ns, margin 13.105 ns
PASS QSPI input setup: data greatest less clock least 0.694 ns on qspi_io[0], at most 4.451 ns, margin 3.757 ns
PASS QSPI input hold: clock greatest less data least -0.378 ns on qspi_io[1], at most 4.719 ns, margin 5.097 ns
PASS QSPI output setup: clock greatest plus data greatest 2.706 ns on qspi_io[3], at most 8.837 ns, margin 6.131 ns
PASS QSPI enable setup: clock greatest plus enable greatest 3.989 ns on qspi_io[1], at most 8.488 ns, margin 4.499 ns
PASS QSPI output hold: clock least plus data least 2.080 ns on qspi_io[2], at least -1.740 ns, margin 3.820 ns
```

`make dsp-check` read back all 114 MULT18X18D blocks of each strict run
with 0 problems (1,393 and 1,395 register settings), `make shell-netlist`
found the shell cells of both images identical, the HyperRAM eye sweep
passed all 153 points, and the scheduler sweep ran. The committed
placement picture (`runs/placement-classify.png`) is that of the strict
classify run. `make pnr-table`, in ns:

```
SETUP SLACK   classify 1  c 2    c 3    c 4    locate 1  l 2    l 3    l 4
clk_core         2.367   2.233  1.948  2.408    2.299   1.566  2.073  1.910
clk_hram         1.519   0.908  1.765  1.589    1.753   1.725  1.651  1.547
HOLD MARGIN
clk_core         0.027   0.027  0.027  0.107    0.027   0.107  0.027  0.107
RESULT  met
```

## How hold is judged

nextpnr 0.11.1 prints no hold check. Its timing analyser adds no clock
network delay at launch or capture (the source leaves it as a to-do), and
its ECP5 model routes the primary clock network with no delay to any sink:
the SDF of run C gives 0 ns on every one of the 28,000 global clock
interconnects, so there is no routed clock skew to add. `flow/report.py`
therefore takes, for every endpoint of the detailed net timing report, the
least arrival less the hold time of that pin in the speed-8 database (the
largest over the pin's modes), less 0.30 ns of assumed skew between two
sinks of one primary clock. Paths between the two edges of one clock are
checked the same way, without the half period they gain. On run C the
least margin was 0.107 ns on every clock (a flip-flop's M input fed
straight from another flip-flop), and 0.177 ns on clk_hram_90. The earlier
check, which read a count of hold violations from the log, counted nothing,
because nextpnr prints no such line.

## Crossings and I/O

`flow/check_cdc.py` walks the routed SDF from every register and takes
the worst and least arrival at every register input timed from another
clock. Every input must fall under one row of `flow/crossings.tsv`, and
at the endpoint of nextpnr's critical path of each pair of clock events
the walk's arrival must agree with nextpnr's within 0.05 ns. On the strict
run of H:

```
  14 clk_ctrl           clk_core              58   4.625  11.100  ok    quasi-static registers, load bus toggle per write, result handshake acknowledge
  15 clk_ctrl           clk_core               2   2.202     n/a  --    sensor and soft resets, asserted asynchronously into reset synchronizers
  16 clk_core           clk_ctrl             235   7.232  11.100  ok    update and load acknowledges, result records by toggle handshake, busy counters in Gray code
```

On the five runs of F the clk_ctrl to clk_core data crossings reached
4.350 to 4.846 ns, against 12.39 to 13.01 ns for the reset path that
failed run D, and the pair comparison, then made on the pair's worst
arrival, differed by at most 0.021 ns.

The routed I/O delays that the interface budgets use come from `io.txt` of
the strict run of H. Each HyperRAM pin's four capture paths from its
DELAYF differ by 0.181 to 0.484 ns against the read budget's 0.7 ns.

## Locate image on the frozen shell

On run F, `make IMAGE=locate pnr` stopped in nextpnr right after the
frozen cells were bound:

```
shell freeze: 25874 cells bound to their BELs from constraints/shell_placement.tsv
Info: Placed 26065 cells based on constraints.
terminate called after throwing an instance of 'std::out_of_range'
  what():  dict::at()
```

In the locate netlist the packer paired `$PACKER_GND` with a flip-flop of
the result crossing in engine1 (in the classify netlist, with a shell
flip-flop of a pre-roll queue), so the freeze bound one cell of a packed
LUT and flip-flop pair, and the heap placer never placed the other.
Binding whole clusters still left 17 frozen cells outside their region,
among them engine flip-flops beside the capture EBRs whose `_N` names
Yosys numbers differently in the two images.

Commit c95db9e chooses the frozen shell by cell name (shell units and the
top level, never engine, head or crossing cells, never the packer's
constant drivers), lets a bound cell take the region of its BEL, and makes
every packed pair agree with the file before binding (floorplan, Shell
freeze). Before the release run, a shell extracted this way from run F
bound both netlists of 1cef99f with nothing outside its region and 0
differences, and the locate run on it routed and met every clock
(clk_core 102.67, clk_hram 113.31, clk_ctrl 91.25 MHz). On release run H
the locate image bound all 25,936 frozen cells with 0 moved, five
`shown_unit` flip-flops of the prefetch fed through M because the packer
paired them with another LUT than in the classify run, and met every clock
(table above).

## Unchecked and open

- Setup is nextpnr's figure, without clock skew, and hold takes an assumed
  0.30 ns of skew.
- The scheduler still spans its engine's band. In run R its frame order
  holds clk_core, with 16.4 % on the least seed, and the trainer holds
  clk_hram with 10.0 %.
- The CS# recovery and the HyperRAM write skew have no limit in the I/O
  check.
- The locate image's figures are those of a shell frozen from the
  classify image.
- The bitstreams were packed but not loaded into a device.
