# Result crossing under asynchronous resets

The clk_core reset of the result crossing asserts asynchronously and clears the arbiter's flip-flops (`offer_seen`, `head_take`, `last_grant`, `pick_valid`) while the handshake flip-flops keep their state. A clear that lands close to a clk_core edge can be seen by some flip-flops without reset and not by others. Before the arbiter was split into a pick and a send, a head's last record could then be sent a second time, or a record sent torn. This proof shows, on the RTL of `aq_result_xfer` itself and not on a transcription, that the crossing delivers only whole records, each offered by its head and later than the last one taken from it, under any such view of the clear.

`make formal` runs the `prove` task of `xfer_reset.sby` and fails unless it ends in PASS. The task stops after 600 s, which also fails. The `cover` task is run by hand (`sby -f xfer_reset.sby cover`), because the make target runs one task per folder.

## Harness

`xfer_harness.sv` places the crossing between three heads and a checker:

- Each head offers as `aq_head` does. The record and the offer toggle sit in registers that the clk_core reset clears, and the next record is offered only once the registered take toggle equals the offer. A free input decides in every cycle whether a head has a record.
- Both domains are reset through the real `aq_reset_sync`. The reset requests and both clocks are free inputs (`multiclock on`), and both domains start in reset.
- One head and one of its records are watched, both chosen freely. A record carries its head and whether it came before, as or after the watched record, each field beside its complement. Records of the other heads are all "before". A record mixed with zero is then never a record. A mixture of two records is either not a record or takes the head from one and the position from the other, and then, for the choice that watches the record giving the position, it reads as a record that was never offered. Only 8 record bits change, and the other 120 bits of each record register in the crossing are constant and are removed by Yosys.
- When the log takes a record (`out_valid` on a clk_ctrl edge), the checker asserts that it is whole (`not_whole`), that it was offered (`not_offered`: no watched or after record before the head offered one), and that it is in order (`out_of_order`: the watched record at most once, and no record from before it once it or a later one was taken). With the watched record chosen freely this covers every pair of records of every head, with no bound on the number of records.
- `dropped_count` must move by at most one step on each clk_ctrl edge.

Lost-before (bit 10) is not checked. The testbench of the crossing checks it.

## Clear model

`clear_mix.py` rewrites the flattened gate-level netlist between the two Yosys steps of the script. For each domain (clk_core with `rst_core_n`, clk_ctrl with `rst_ctrl_n`) it adds:

- MIX: at the first edge after the domain's reset asserts, every flip-flop of the crossing without reset computes its input from its own view of the cleared flip-flops. In that view each cleared flip-flop in its input cone is either cleared or still at its value from before the clear, chosen freely for each reader and each cleared flip-flop. The reader's input cone is copied for this. The cleared flip-flops are those of the crossing and of the heads, so that `rec_data` can also take a record torn by the heads' own clear.
- SKEW: each cleared flip-flop of the crossing leaves reset either with the domain reset or one edge later, chosen once for the run.

A view in which every source is cleared is the zero-delay design, so the proof covers that too. The views over-approximate the routing, because any cleared flip-flop may appear early or late to any reader. Equal flip-flops are not merged before the rewrite, so that each keeps a view of its own. Flip-flops without an initial value start at 0, as the ECP5 configures them. The model does not cover metastability beyond a flip-flop settling to either value, nor the log's own clear.

On the crossing as built the script reports 33 cleared clk_core flip-flops (9 in the crossing) read by 21 of the crossing's 31 remaining clk_core flip-flops without reset, and `out_valid` read by one clk_ctrl flip-flop (`ack_dropped`). Of the crossing's cleared flip-flops, only `pick_valid` reaches `send_toggle`. The `pick` register reads the arbiter, but it is used only while `pick_valid` is set, and `pick_valid` is set on the same edge as `pick` is loaded and never on the first edge after a clear. `held_record` and `dropped_count` read no cleared flip-flop.

## Results

On the crossing as built, one core each, on a machine shared with other jobs:

| Task | Engine | Result | Time |
|---|---|---|---|
| prove, MIX and SKEW in both domains | abc pdr | proven | 70 to 100 s |
| cover: two records delivered after a clk_core clear that met a record on offer | smtbmc yices, depth 40 | reached at step 34 | 10 s |
| cover: two records counted as dropped | smtbmc yices, depth 40 | reached at step 36 | (same run) |

`make formal` with both proofs of the repository took 92 s and 124 s in two runs. The dropped-count check is written without an adder, because with `dropped_count == count_before + 1` the proof took 112 to 198 s.

## Failures on bad inputs

We ran the same harness and script on copies of the crossing outside the repository. The first two rows are `make formal` itself (abc pdr) on a copy of the repository, and the step in brackets is that of the shortest failing trace, from bounded model checking (smtbmc yices, depth 40).

| Crossing | Domains mixed | Result |
|---|---|---|
| before the pick and send split (commit b3b458e) | both | fails in 8 s at step 19 on `not_whole`. The shortest trace (step 18) fails on `not_offered`: heads 0 and 1 offer together, a clear lands just before the send edge, and each `held_record` flip-flop loads from its own view of `offer_seen`, so the record taken mixes the two records into one that reads as a later record of head 1. |
| as built, with `held_record` loaded on `send` instead of on every idle edge | both | fails in 8 s at step 42 on `not_whole`. In the shortest trace (step 20) the clear reaches `send_toggle` through `pick_valid` and no `held_record` flip-flop, so the previous held record (zero) is delivered in place of head 0's. |
| before the split, no record waiting at the clear (assumed) | clk_core | fails at step 30: head 2's watched record delivered twice (`out_of_order`). `offer_seen` is seen at its old value and `head_take` cleared. |
| before the split | clk_ctrl | fails at step 30: `dropped_count` goes from 1 to 0, because its flip-flops sample `out_valid` while it clears. |
| before the split, no MIX and no SKEW (abc pdr) | none | proven in 39 s |

The copies were made with `git show b3b458e:rtl/host/aq_result_xfer.sv` and, for the planted one, `sed 's/^        if (idle)$/        if (send)/'` on the current file. The old crossing passes without the clear model, so each failure comes from the model and not from the harness.
