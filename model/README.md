# Bit-exact model

The model computes what the engines, heads and loader must produce, from raw
Bayer frames to result records. It needs Python 3 and NumPy only, and is run
from the repository root as `python3 -m model`.

## Commands

| Command | Writes |
|---|---|
| `case --network classify\|locate\|test [--head classify\|locate] --streams 0-5 --frames 0-2 [--send-frames N] --seed N [scene and gate options] --out DIR` | a case folder for the testbench (below) |
| `image --network NAME --out FILE.bin` | the weight image, binary, or one byte a line in hex if `FILE` ends in `.hex` |
| `check-image FILE` | nothing; parses a `.bin` or `.hex` image as the loader would and prints its figures, exit status 1 if refused |
| `figures` | nothing; prints MAC, weight words, parameter entries, ring bytes and tail MACs per network and layer, and fails if one differs from the specification's tables |

A case folder contains:

- `image.hex`, the weight image;
- `sensor<i>.hex`, the raw frames of sensor `i`, back to back;
- `rows.txt`, a `B` line for every binned row and an `L` line for every row that every layer writes;
- `records.txt`, one result record per stream and frame, with the wake bit from the reset values of the wake registers;
- `case.txt`, the network, head, streams, frames, sensor window, line and frame timing and both seeds.

A case made with the motion gate also contains:

- `motion.txt`, the gate's view of every frame (below);
- `skipped_rows.txt`, the `B` and `L` lines of the frames that the gate skips, in the grammar of
  `rows.txt`, which holds the rows of run frames only.

Every file follows the specification's Model output files section. Frames are
numbered from 0 and the frame number in a record is that number modulo 2^16.

With `--send-frames N` the sensors send N frames and frame `n` shows the
scene of frame `n mod K`, where K frames are written, so a long run needs
the files of K frames only. `case.txt` then gives `last_frame` as `N - 1`
and `distinct_frames` as K, and the testbench takes the expected rows and
records of frame `n` from frame `n mod K`, with the frame number of the
record set to `n`.

The line timing of short windows is the model's own choice (8 blank lines,
VSYNC on lines `H+2` to `H+4`, at least 400 PCLK a line) and is written in
`case.txt`.

`--weight-seed` (default 1) draws the team weights, and `--stats` prints a
histogram summary of every layer's outputs on the calibration scenes. The
test network takes the classify head unless `--head locate` is given.
`--network words1046` names a network that the builder must refuse, because
its weights fill 1,046 words although they take only 32,704 bytes.

## Scenes and the motion gate

`--scene SPEC` sets the scene of every stream and `--stream-scene S=SPEC` that of
stream `S`. Without either, stream `i` shows `Scene(seed + i)` as below.

| Spec | Scene |
|---|---|
| `scene` | the default scene of the stream's seed |
| `still` | the default scene's background with its noise, and no object |
| `flat:L` | level `L` in every channel, with noise |
| `onset:N` | `still`, with bright objects from frame `N` on, held where they are in frame `N` |
| `appear[:N]`, `disappear[:N]` | `still`, with bright moving objects from frame `N` on, or before it (`N` is 10 unless given) |
| `edge:D` | level 100 without noise, in which the sum of the window's last tile steps by `D` from frame `3k` to `3k + 1` and back, because as many binned pixels as the size of `D` are 32 DN brighter (darker for a negative `D`), one code step at RANGE 0 |
| `band:HZ,FPS,A` | `still` under rolling bands of `A` DN at `HZ`, with the row timing of a 525-line frame at `FPS` |

Any of `--motion-enable`, `--motion-shift`, `--motion-range`, `--motion-wake` (masks of six bits,
as in MOTION_CONTROL) or `--wake-stream-mask` makes a gate case. Fields not given keep their reset
values. `case.txt` then gives the five values as `motion_enable`, `motion_shift`,
`motion_range`, `motion_wake` and `wake_stream_mask`, in decimal, and the testbench writes them
before the sensors start. Every frame is taken whole, so each stream joins at the first frame.
`records.txt` holds a skip record for each skipped frame in frame order, and the wake bits of
every record follow the given WAKE and WAKE_STREAM_MASK. A gate case cannot be sent with
`--send-frames`, because its run list does not repeat with the distinct frames.

`motion.txt` has one line per item, in frame order:

| Line | Meaning |
|---|---|
| `F stream frame moving run` | the verdict (1 when a tile changed or the frame has no reference) and the run decision |
| `V stream frame row column V` | `V` of every tile of a frame with a reference, after its last pixel |
| `N stream frame w0 w1 w2 w3` | the network record of a skipped frame, for a test in which a disturbance makes it run |
| `W stream frame first last` | the first waking record of the stream, and the frames that its freeze holds |

`tb/make_case.py rgb` and `tiny` take the same scene and gate options and `--head locate`.

## Team weights and scenes

Weights are drawn from `numpy.random.default_rng(seed)`. Batch-norm
statistics are measured on 18 calibration scenes (36 for short windows),
drawn around the measured values, folded into the weights and bias, and the
folded weights are quantized symmetrically per output channel. The output
scale puts about 2 to 4 % of each inner layer's outputs at 127.

Channel 0 of every inner layer carries a bright-region path, and channel 0 of
the last layer is fitted on the calibration scenes to respond to cells covered
by bright objects. The classify head counts those cells (class 1 above the
split, class 2 for large bright areas, class 3 never wins). The locate
objectness crosses 0 only in frames with a bright object.

Stream `i` shows the scene of seed `N + i`. Its kind follows the seed modulo
3 (empty background, dark objects, bright objects), so six streams always hold
two scenes of each kind. Only the bright kind wakes.

## Modules

| Module | Contains |
|---|---|
| `binning.py` | `bin_frame`, `to_activation` |
| `arith.py` | `sat27`, `convolve`, `requantize`, `run_layer`, `run_network` |
| `heads.py` | `classify_head`, `locate_head`, `wakes`, `record_words` |
| `networks.py` | the layer tables, their placement and figures, `check_bounds` |
| `image.py` | `build_image`, `parse_image`, hex reading and writing |
| `weights.py` | `team_parameters` |
| `scene.py` | `Scene`, the synthetic sensor, and the gate's scenes (`gate_scene`) |
| `golden.py` | `run_frame`, `write_case`, `GateSettings` |
| `motion.py` | the motion gate: `tile_codes`, `tile_sums`, `update_words`, `changed_tiles`, `skip_record`, `run_list` |
