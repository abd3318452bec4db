# Bit-exact model

The model computes what the engines, heads and loader must produce, from raw
Bayer frames to result records. It needs Python 3 and NumPy only, and is run
from the repository root as `python3 -m model`.

## Commands

| Command | Writes |
|---|---|
| `case --network classify\|locate\|test [--head classify\|locate] --streams 0-5 --frames 0-2 [--send-frames N] --seed N --out DIR` | a case folder for the testbench (below) |
| `image --network NAME --out FILE.bin` | the weight image, binary, or one byte a line in hex if `FILE` ends in `.hex` |
| `check-image FILE` | nothing; parses a `.bin` or `.hex` image as the loader would and prints its figures, exit status 1 if refused |
| `figures` | nothing; prints MAC, weight words, parameter entries, ring bytes and tail MACs per network and layer, and fails if one differs from the specification's tables |

A case folder contains:

- `image.hex`, the weight image;
- `sensor<i>.hex`, the raw frames of sensor `i`, back to back;
- `rows.txt`, a `B` line for every binned row and an `L` line for every row that every layer writes;
- `records.txt`, one result record per stream and frame, with the wake bit from the reset values of the wake registers;
- `case.txt`, the network, head, streams, frames, sensor window, line and frame timing and both seeds.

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
| `scene.py` | `Scene`, the synthetic sensor |
| `golden.py` | `run_frame`, `write_case` |
| `motion.py` | the motion gate, which the RTL does not have yet: `tile_codes`, `tile_sums`, `update_words`, `changed_tiles`, `skip_record`, `run_list` |
