# Result head testbench

The bench drives one `aq_head` with the bytes that an engine's drain would give for the last layer of a full-size network, and compares every record that the head offers with the record of the bit-exact model. It is built twice, with `HEAD_KIND=1` on the locate network (a 20x15 grid of eight channels) and with `HEAD_KIND=0` on the classify network, both as the head of engine 1 (streams 1 and 4). The skip inputs of the two slots stand for the capture units of sensors 1 and 4.

## Stimulus

The bench first writes the weight image over the load bus in image order, with random gaps, as the loader would. It then plays an event file line by line:

| Line | Action |
|---|---|
| `W slot frame row hex` | one row of the last layer, one pass per pixel |
| `N slot frame layer row n` | `n` pixels of an inner layer (`wr_last` low) with random bytes |
| `D slot frame delay` | `frame_done`, `delay` cycles after the line before ends, beside the next line. Consecutive `D` lines start together, so their delays set the cycles between the two frame ends, and two in one cycle stop the bench |
| `C slot` | `stream_clear` for one cycle |
| `G cycles` | idle cycles |
| `S slot frame motion delay` | skip frame number and verdict at once, the slot's `skip_toggle` `delay` cycles after the line before ends |
| `K slot frame motion` | as `S`, with the toggle timed so that the skip would load the slot in the cycle in which the slot's last network record loads it |
| `X cycles` | the crossing takes each later record `cycles` after its offer (0 for 1 to 8 cycles) |
| `Z delay cycles` | clk_core reset, asserted `delay` cycles after the line before ends and held for `cycles` |
| `R stream frame w0 w1 w2 w3 note` | the model's record, matched by stream and frame |

A pass gives its channel pairs in consecutive cycles, as the drain does, and lasts 32 cycles (the 1x1 last layer with 32 input channels), with a stall of up to 3 cycles now and then. While `wr_valid` is low the other `wr_*` fields carry random values.

Skip toggles change on the falling edge of the core clock, and a slot's frame and verdict change only at its next `S` or `K`, at least 16 cycles after its toggle, as the capture unit holds them. For `K` the bench measures two load times on the file's first frame end and first skip, each with the head idle, by watching the head's `result_valid`: frame end to network record in the slot, and toggle to skip record in the slot. It then toggles the skip so that both loads fall in the same cycle, and fails unless a network record loads the slot in that cycle.

## Checks

- Every field of every record equals the model's: stream, class, wake bit (zero at the head), head kind, lost before, SKIPPED (bit 11), MOTION (bit 12), the zero bits, frame number, score, and the box (locate) or the two logits (classify). A skip record has class 0 and words 1 to 3 zero. Each record is offered once, and every record of the file is offered.
- The records of a stream are offered in the order of the file, so a skip record never overtakes the record that waits in its slot.
- A record is offered at most 80 cycles after its `frame_done` (a skip record after its toggle reaches the head), or after the crossing took the record before it. The head may compute the partner's record first, which the Head units note allows for.
- A clk_core reset clears the crossing model's side of the handshake, as in the result crossing, so a record offered and not yet taken is lost. No record may follow for a skip whose toggle met the reset.
- `rec_offer` toggles only after the crossing has taken the previous record, and `rec_data` changes only with a new offer. The crossing model takes a record 1 to 8 cycles after its offer, or after `+take_cycles`.
- `load_taken` follows each load-bus write by two cycles, and `head_kind` equals the parameter.
- With `+below_threshold=N` every score must be below `N` (the reset WAKE_THRESHOLD is 0).

## Tests

`make -C tb/head` writes the vectors, builds the benches and runs every test in `tests.txt`, ending with `N passed, N failed`. `make -C tb/head <test>` runs one, and `make -C tb/head selftest` runs the planted faults alone. Builds go to `build/tbhead/`, or under `AQ_BUILD`. `make_vectors.py` writes the images and event files from the model at build time, so nothing expected is committed.

| Test | Events |
|---|---|
| head_every_cell | 300 frames, the best cell on each cell of the grid in turn, both slots, frame numbers across the 16-bit wrap |
| head_clip_corners | the four corner cells, each box end placed at one past its limit, on it, one inside and as far out as the fields reach (0 and 639 in x, 0 and 479 in y), and boxes wholly outside |
| head_clip_edges | every edge cell, with the end that faces the edge placed as above |
| head_tie_first | equal highest objectness in two or more cells, the first and last cells included, every cell equal at 127, 0 and -128, and a later cell that wins by one |
| head_empty_scene | objectness -128 everywhere, then at random below 0, with `+below_threshold=0` |
| head_extreme_fields | every combination of -128 and 127 for dx, dy, w and h at the corners and the centre, and offsets near zero where an arithmetic shift differs from a truncating one |
| head_interleaved_streams | rows of the two slots interleaved, inner-layer rows between, and frame ends of one slot while the other writes. Each slot's objectness is higher where the partner's best cell is low |
| head_stream_clear | a slot cleared in mid-frame after its highest cell, while the partner's frame runs across the clear |
| head_slow_crossing | the interleaved events with the crossing taking each record 4,000 cycles after its offer, so that some records wait |
| head_skip_record, head_skip_record_classify | a network frame and a skip alone on slot 0 (the load times), seven skips of slot 1 over the frame-count wrap, skips of both slots in one cycle, a skip of slot 1 during slot 0's rows and 12 cycles after its frame end, a skip of each slot meeting its network record's load, and, with the crossing holding each record 3,000 cycles, a skip of each slot while slot 0's record waits, then network frames again. Both verdicts |
| head_skip_core_reset, head_skip_core_reset_classify | skip toggles in the cycle of a clk_core reset and one cycle before it, toggles 2 to 29 cycles before a reset while a held record of the partner keeps the skip from the crossing, and toggles of both slots during a reset, each followed by skips of both slots that must give records, and a network frame and a skip at the end |
| head_partner_gap, head_partner_gap_classify | 80 pairs of frames, one of each slot, whose frame ends come 1 to 40 cycles apart, slot 0 first and then slot 1 first. The second end meets every cycle of the first record's 32 pool reads and of the pipeline behind them. The engine gives one frame end a cycle, so 1 is the closest pair |
| head_classify, head_classify_saturating | the classify head with rows all 127, all -128, zero, one channel high and at random, both slots, partly interleaved. Head weights of classes 1 and 2 are equal, so those logits tie. The second image has biases of -2^30 and 2^30, so that scores saturate |

The planted faults are copies of the head with one line changed, each run on the test that must catch it: the tie rule reversed (head_tie_first), the x limit one too high (head_clip_corners), a lower clamp that passes -1 (head_clip_edges), dx shifted without its sign (head_extreme_fields), objectness compared unsigned (head_every_cell), the score not sign-extended (head_empty_scene), both slots taking every byte (head_interleaved_streams), the stream clear ignored (head_stream_clear), an offer while the previous one waits and `rec_data` loaded every cycle (head_slow_crossing events), the second stream numbered 3 (head_every_cell), the classify tie rule reversed (head_classify), the score not saturated (head_classify_saturating), the record's slot taken at its decision instead of its last pool read (head_partner_gap_classify), a skip record loaded over a network record that finishes in the same cycle (head_skip_record, both images), the seen flop of the skip synchronizer held in reset instead of following the toggle (head_skip_core_reset, both images) and words 1 to 3 of a skip record left as the slot's last network record had them (head_skip_record). Three more runs check the bench against a wrong expectation: a 4-cycle record limit, load answers expected after three cycles, and a timed skip expected two cycles after its network record loads.
