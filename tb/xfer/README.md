# Result crossing testbench

The bench drives one `aq_result_xfer` from three head models on clk_core and takes its output on clk_ctrl as the log would. Each head offers as `aq_head` does, with the record and a toggle leaving from registers and the next record only once the registered take toggle equals the offer, and every head flop takes the clk_core reset. clk_ctrl runs at 50 MHz from a phase drawn for each seed, and clk_core wanders around 90 MHz by up to 40 ps a cycle (0.36 %), so the clocks pass through every relative phase. Resets are asserted at any moment and released just after an edge of their own clock, as a reset synchronizer releases them, and a clk_ctrl reset lasts at least the 18 cycles of the specification.

The crossing reads only the stream field of a record and sets lost-before, so it is the same in both images. The bench makes records in the classify and the locate layout of the specification's Result record (`+image=classify`, `locate` or `both`) and carries them through unchanged.

## Checks

The bench keeps a reference queue of the records the crossing took, with the lost-before bit each must carry.

- A take comes only for a head with a record on offer, and only when no earlier record is still in flight.
- A head that the arbiter saw waiting is taken within two takes of the other heads. The arbiter picks a record on the edge before its take, from offers registered on the edge before that, so it has seen every offer made at least two and a half clk_core cycles before a take.
- Every taken record ends once, delivered whole on `out_valid` outside the clk_ctrl reset or counted by one step of `dropped_count`, within 10 clk_ctrl cycles. A record delivered that was not taken, or twice, is an error, and so is one that differs from the record taken (a torn record).
- A record is seen on `out_valid` no earlier than the fourth clk_ctrl edge after its take, behind two synchronizer flops and the output register.
- A record is counted as dropped only if clk_ctrl was reset after its take. The next record of its stream must carry lost-before.
- A record still at its head when clk_core is reset is lost without a record and never arrives.

## Tests

| Test | Stimulus | Reached and checked |
|---|---|---|
| xfer_heads_classify, xfer_heads_locate | 150 records a head, let go on one edge and offered back to back, then 150 more with gaps of 0 to 40 cycles | takes with all three heads waiting, round robin, 900 records delivered |
| xfer_ctrl_reset_first_cycle | a record taken during a clk_ctrl reset, released at edge 0 to 4 after the take (0: the head offers in the first clk_ctrl cycle after the release) | a record that reaches clk_ctrl in the first cycle after the reset is delivered, one that reaches it in the reset is counted, first-cycle arrivals at every quarter of the clk_ctrl cycle |
| xfer_ctrl_reset_assert | a clk_ctrl reset asserted in the cycle before the record arrives, in its arrival cycle, in the cycle in which `out_valid` is high and in the one after, at five phases each | every placement reached, each record delivered or counted |
| xfer_core_reset_first_cycle | records of one to three heads queued during a clk_core reset | each head offers on the first edge after the release, every record is delivered, releases at every quarter of the clk_ctrl cycle |
| xfer_core_reset_assert | a clk_core reset asserted in the cycle of the offer and the three after, at five phases each | a record still at the head is lost without a record, a taken one arrives once, nothing is counted |
| xfer_reset_sweep | one transfer with a clk_ctrl reset at each of 8 clk_ctrl edges after the take, then a clk_core reset at each of 16 clk_core edges, three phases each, and the stream's next record after each | clk_ctrl resets give dropped and delivered records, clk_core resets deliver every record once |
| xfer_lost_across_core_reset | a record dropped in a clk_ctrl reset, then a clk_core reset before the stream's next record, with the answer reaching clk_core before and during that reset | the next record carries lost-before |

`make -C tb/xfer` builds the bench and its planted copies and runs every test in `tests.txt`, ending with `N passed, N failed`. `make -C tb/xfer <test>` runs one, and `+seed=N` draws other phases and records. Builds go to `build/tbxfer/`, or under `AQ_BUILD`.

## Planted faults

Each self test runs a test on a copy of the crossing with one change, made by the Makefile under the build folder, and must fail with its message.

| Self test | Copy | Test |
|---|---|---|
| self_xfer_round_robin | the arbiter always searches from the same head | xfer_heads_classify |
| self_xfer_take_any | the next head in turn is granted whenever any head has a record | xfer_heads_locate |
| self_xfer_ctrl_late | `out_valid` waits for a flop released a cycle after the clk_ctrl reset | xfer_ctrl_reset_first_cycle |
| self_xfer_valid_sync_reset | `out_valid` is reset on the clock edge | xfer_ctrl_reset_assert |
| self_xfer_take_kept | the take toggles are not reset with clk_core | xfer_core_reset_first_cycle |
| self_xfer_toggle_copy | the request toggle copies the synchronized acknowledge in the clk_core reset | xfer_core_reset_assert |
| self_xfer_one_flop | the request crosses into clk_ctrl through one flop | xfer_reset_sweep |

xfer_lost_across_core_reset failed on the crossing of release 2.0, which cleared its lost flags with clk_core, and passes since the flags stay through a clk_core reset.

The bench is zero-delay, so every flip-flop sees an asynchronous clear at the same moment. A clk_core or clk_ctrl clear that some flip-flops without reset see before a clock edge and others after it is covered by the crossing's reset proof, which `make formal` runs.
