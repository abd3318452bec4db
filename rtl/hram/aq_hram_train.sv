// HyperRAM start-up and eye tracking: RESET# pulse, CR0 write, delay scans and probe rounds.

module aq_hram_train #(
    parameter int RESET_LOW_CYCLES  = 256,     // 2.56 us of RESET# low
    parameter int RESET_WAIT_CYCLES = 4096,    // 40.96 us from RESET# high to the first command
    parameter int PROBE_TAPS        = 4,       // k, taps either side of a setting
    parameter int TRACK_INTERVAL    = 32768,   // cycles from one probe round to the next
    parameter int MIN_WINDOW        = 2 * PROBE_TAPS + 1
) (
    input  logic            clk,
    input  logic            rst_n,
    output logic            device_reset_n,
    output logic            ready,

    // Sequencer
    output logic            request,
    output logic            request_read,
    output logic            request_register,
    output logic [21:0]     request_address,
    output logic [8:0]      request_words,
    input  logic            done,
    input  logic            timed_out,
    input  logic            capped,
    output logic            write_more,
    output logic [15:0]     write_word,
    input  logic            write_take,
    input  logic            receive_take,
    input  logic [15:0]     receive_word,
    input  logic            receive_bad,

    // Port ownership during a probe round
    input  logic            drain_idle,
    input  logic            sequencer_idle,
    output logic            hold_drain,
    output logic            own_port,

    // PHY settings
    output logic [8:0]      delay_load_n,
    output logic [8:0]      delay_move,
    output logic            delay_direction,
    output logic [1:0]      rwds_phase,
    output logic [7:0][2:0] dq_offset
);

  // CR0: normal operation, default drive, 6 clocks of fixed 2x latency, legacy 32-byte wrap.
  localparam logic [15:0] CONFIGURATION    = 16'h8F1F;
  localparam logic [21:0] CR0_ADDRESS      = 22'h000800;
  localparam logic [21:0] PATTERN_ADDRESS  = 22'h384000;   // byte 0x708000
  localparam int          PATTERN_WORDS    = 32;
  localparam int          RWDS             = 8;

  localparam logic [6:0]  LOWEST_SETTING   = 7'(PROBE_TAPS);
  localparam logic [6:0]  HIGHEST_SETTING  = 7'(127 - PROBE_TAPS);

  typedef enum logic [4:0] {
    RESET_LOW, RESET_WAIT, CONFIGURE, PATTERN, CLEAR, LOAD, MOVE, SETTLE, READ, FETCH, EVALUATE,
    APPLY_FETCH, APPLY_LOAD, APPLY_MOVE, CHECK, READY, QUIET, SHIFT, SHIFT_SETTLE, JUDGE, DECIDE
  } state_t;

  typedef enum logic [1:0] {UP, DOWN, RESTORE} stage_t;

  function automatic logic [15:0] pattern(input logic [4:0] index);
    logic [7:0] value;
    value = {index, 3'd0} + {index[2:0], 5'd0} + {3'd0, index} + 8'd91;   // 41 x index + 91
    return {value, ~value};
  endfunction

  state_t      state;
  logic [12:0] timer;
  logic        scanning_dq;                // RWDS scan first, then DQ
  logic [2:0]  phase;                      // RWDS capture edge, or DQ offset
  logic [6:0]  tap;
  logic [5:0]  index;
  logic [3:0]  lane;
  logic        bad;
  logic [7:0]  mismatch;
  logic        checking;                   // final read at the chosen settings
  logic        short_read;                 // the last read timed out
  logic        offer;                      // a write word is offered

  // Tracking
  logic [8:0][6:0] setting;                // trained tap of each lane, RWDS at lane 8
  logic [8:0][3:0] steps_left;             // tap moves still to make in this shift
  logic [$clog2(TRACK_INTERVAL)-1:0] interval;
  stage_t      stage;
  logic        tracking;                   // the reads are probes
  logic [$clog2(PROBE_TAPS+1)-1:0] rounds;    // rounds in a row that moved a lane
  logic [$clog2(PROBE_TAPS+1)-1:0] discards;   // rounds in a row that were dropped
  logic        up_bad, up_short;
  logic [7:0]  up_mismatch;
  logic        verdict_error, verdict_drop, verdict_moved;

  // No register carries these counts yet, so only the bench reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  capped_reads;               // reads after training cut off at their clock limit
  logic [7:0]  timed_out_reads;            // reads after training ended by the quiet limit
  /* verilator lint_on UNUSEDSIGNAL */

  // LANE TABLE
  // Runs of passing taps for each lane, RWDS at lane 8, fetched and then updated.
  typedef struct packed {
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic [2:0] best_phase;
  } lane_t;

  lane_t      lanes [9];
  lane_t      entry, updated;
  logic       lane_pass;
  logic       run_ends;
  logic [7:0] closed_length;
  logic [6:0] chosen;
  logic [3:0] first_lane, last_lane;
  logic [8:0] scanned;

  always_ff @(posedge clk) if (state == FETCH || state == APPLY_FETCH) entry <= lanes[lane];

  always_ff @(posedge clk)
    if (state == FETCH) lane_pass <= !short_read && (lane == 4'(RWDS) ? !bad : !mismatch[lane[2:0]]);
  assign run_ends      = !lane_pass || tap == 7'd127;
  assign closed_length = entry.run_length + 8'(lane_pass);
  assign chosen        = entry.best_start + 7'(entry.best_length >> 1);
  assign first_lane    = scanning_dq ? 4'd0 : 4'(RWDS);
  assign last_lane     = scanning_dq ? 4'd7 : 4'(RWDS);
  assign scanned       = scanning_dq ? 9'h0FF : 9'h100;

  always_comb begin
    updated = entry;
    if (lane_pass) begin
      if (entry.run_length == 8'd0) updated.run_start = tap;
      updated.run_length = entry.run_length + 8'd1;
    end
    if (run_ends) begin
      updated.run_length = '0;
      if (closed_length > entry.best_length) begin
        updated.best_length = closed_length;
        updated.best_start  = entry.run_length == 8'd0 ? tap : entry.run_start;
        updated.best_phase  = phase;
      end
    end
    if (state == CLEAR) updated = '0;
  end

  always_ff @(posedge clk)
    if (state == CLEAR || state == EVALUATE) lanes[lane] <= updated;

  logic [15:0] errors;                     // bits of the received word that differ
  assign errors = receive_word ^ pattern(index[4:0]);

  // PROBE JUDGEMENT
  // A probe read in which RWDS read high where a second beat should be fails RWDS on that
  // side and judges no DQ pin. A probe read that ended short without that was cut by the
  // device, so the round is dropped and run again without moving a tap.
  logic [8:0] fail_up, fail_down, lower, raise, out_of_range;
  logic [8:0][6:0] moved_setting;
  logic       discard, lane_error, lane_moved;

  assign fail_up   = {up_bad, up_bad ? 8'h00 : up_mismatch};
  assign fail_down = {bad, bad ? 8'h00 : mismatch};
  assign lower     = fail_up & ~fail_down;
  assign raise     = fail_down & ~fail_up;
  assign discard   = (up_short && !up_bad) || (short_read && !bad);

  always_comb
    for (int i = 0; i < 9; i++) begin
      moved_setting[i] = setting[i] - 7'(lower[i]) + 7'(raise[i]);
      out_of_range[i]  = moved_setting[i] < LOWEST_SETTING || moved_setting[i] > HIGHEST_SETTING;
    end

  assign lane_error = |(fail_up & fail_down) || |out_of_range;
  assign lane_moved = |(lower | raise);

  // SEQUENCER REQUESTS
  assign request          = state == CONFIGURE || state == PATTERN || state == READ;
  assign request_read     = state == READ;
  assign request_register = state == CONFIGURE;
  assign request_address  = state == CONFIGURE ? CR0_ADDRESS : PATTERN_ADDRESS;
  assign request_words    = 9'(PATTERN_WORDS);
  assign write_more       = offer;
  assign write_word       = state == CONFIGURE ? CONFIGURATION : pattern(index[4:0]);

  // A request stays up while its transaction runs. The sequencer takes requests only when
  // idle, and each state moves on with done, so no transaction is issued twice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= RESET_LOW;
      timer           <= '0;
      device_reset_n  <= 1'b0;
      ready           <= 1'b0;
      scanning_dq     <= 1'b0;
      phase           <= '0;
      tap             <= '0;
      index           <= '0;
      lane            <= '0;
      bad             <= 1'b0;
      mismatch        <= '0;
      checking        <= 1'b0;
      short_read      <= 1'b0;
      offer           <= 1'b0;
      delay_load_n    <= '0;        // every delay back to tap 0
      delay_move      <= '0;
      delay_direction <= 1'b0;
      rwds_phase      <= '0;
      dq_offset       <= '0;
      setting         <= '0;
      steps_left      <= '0;
      interval        <= '0;
      stage           <= UP;
      tracking        <= 1'b0;
      rounds          <= '0;
      discards        <= '0;
      up_bad          <= 1'b0;
      up_short        <= 1'b0;
      up_mismatch     <= '0;
      verdict_error   <= 1'b0;
      verdict_drop    <= 1'b0;
      verdict_moved   <= 1'b0;
      hold_drain      <= 1'b0;
      own_port        <= 1'b0;
    end else begin
      delay_load_n <= '1;
      delay_move   <= '0;

      case (state)
        // DEVICE RESET
        RESET_LOW: begin
          device_reset_n <= 1'b0;
          timer          <= timer + 13'd1;
          if (timer == 13'(RESET_LOW_CYCLES - 1)) begin
            state <= RESET_WAIT;
            timer <= '0;
          end
        end

        RESET_WAIT: begin
          device_reset_n <= 1'b1;
          timer          <= timer + 13'd1;
          if (timer == 13'(RESET_WAIT_CYCLES - 1)) begin
            state <= CONFIGURE;
            offer <= 1'b1;
          end
        end

        // CONFIGURATION AND PATTERN
        // CR0 takes one word, the pattern PATTERN_WORDS.
        CONFIGURE: begin
          if (write_take) offer <= 1'b0;
          if (done) begin
            state <= PATTERN;
            index <= '0;
            offer <= 1'b1;
          end
        end

        PATTERN: begin
          if (write_take) begin
            index <= index + 6'd1;
            if (index == 6'(PATTERN_WORDS - 1)) offer <= 1'b0;
          end
          if (done) begin
            state <= CLEAR;
            lane  <= '0;
          end
        end

        CLEAR: begin
          lane <= lane + 4'd1;
          if (lane == 4'(RWDS)) begin
            state       <= LOAD;
            scanning_dq <= 1'b0;
            phase       <= '0;
            checking    <= 1'b0;
          end
        end

        // SCANS
        // Each sweep loads tap 0 into the lanes under test, then steps them one tap per read.
        LOAD: begin
          delay_load_n    <= ~scanned;
          delay_direction <= 1'b0;
          tap             <= '0;
          timer           <= '0;
          if (!scanning_dq) rwds_phase <= phase[1:0];
          else              dq_offset <= {8{phase}};
          state <= SETTLE;
        end

        MOVE: begin
          delay_move <= scanned;
          tap        <= tap + 7'd1;
          timer      <= '0;
          state      <= SETTLE;
        end

        SETTLE: begin
          timer <= timer + 13'd1;
          if (timer == 13'd7) begin
            state    <= READ;
            index    <= '0;
            bad      <= 1'b0;
            mismatch <= '0;
          end
        end

        READ: begin
          if (receive_take) begin
            index    <= index + 6'd1;
            mismatch <= mismatch | errors[15:8] | errors[7:0];
          end
          if (receive_bad && index != 6'(PATTERN_WORDS)) bad <= 1'b1;
          if (done) begin
            short_read <= timed_out;
            lane       <= first_lane;
            timer      <= '0;
            if (tracking && stage == UP) begin
              up_bad      <= bad;
              up_short    <= timed_out;
              up_mismatch <= mismatch;
              stage       <= DOWN;
              steps_left  <= {9{4'(2 * PROBE_TAPS)}};
              delay_direction <= 1'b1;
              state       <= SHIFT;
            end else if (tracking) begin
              state <= JUDGE;
            end else if (checking) begin
              state <= CHECK;
            end else begin
              state <= FETCH;
            end
          end
        end

        FETCH: state <= EVALUATE;

        EVALUATE: begin
          lane  <= lane + 4'd1;
          state <= FETCH;
          if (lane == last_lane) begin
            if (tap != 7'd127) begin
              state <= MOVE;
            end else if (phase != (scanning_dq ? 3'd4 : 3'd3)) begin
              phase <= phase + 3'd1;
              state <= LOAD;
            end else begin
              lane  <= first_lane;
              state <= APPLY_FETCH;
            end
          end
        end

        // SETTINGS
        // Each lane is loaded with tap 0 and stepped to the middle of its widest window. A
        // window narrower than MIN_WINDOW restarts the whole sequence from the device reset.
        // The middle of a run of n taps is tap n / 2, so an odd minimum leaves the same
        // whole taps on both sides.
        APPLY_FETCH: state <= APPLY_LOAD;

        APPLY_LOAD:
          if (entry.best_length < 8'(MIN_WINDOW)) begin
            state <= RESET_LOW;
            timer <= '0;
          end else begin
            delay_load_n[lane] <= 1'b0;
            if (lane == 4'(RWDS)) rwds_phase <= entry.best_phase[1:0];
            else                  dq_offset[lane[2:0]] <= entry.best_phase;
            setting[lane] <= chosen;
            timer <= '0;
            state <= APPLY_MOVE;
          end

        APPLY_MOVE: begin
          timer <= timer + 13'd1;
          if (timer[0] && 7'(timer[7:1]) < chosen && timer[12:8] == 5'd0)
            delay_move[lane] <= 1'b1;
          if (timer == 13'd300) begin
            lane <= lane + 4'd1;
            if (lane != last_lane) begin
              state <= APPLY_FETCH;
            end else if (!scanning_dq) begin
              scanning_dq <= 1'b1;
              phase       <= '0;
              state       <= LOAD;
            end else begin
              checking <= 1'b1;
              timer    <= '0;
              state    <= SETTLE;
            end
          end
        end

        CHECK:
          if (short_read || bad || mismatch != 8'd0) begin
            state    <= PATTERN;
            index    <= '0;
            offer    <= 1'b1;
            checking <= 1'b0;
          end else begin
            state <= READY;
          end

        // RETRAINING
        // A short read after training means that the eye has moved. The scans run again
        // from a fresh pattern, and the RESET# pulse and wait are skipped because CR0 holds.
        READY:
          if (done && timed_out) begin
            ready    <= 1'b0;
            state    <= PATTERN;
            index    <= '0;
            offer    <= 1'b1;
            interval <= '0;
          end else begin
            ready    <= 1'b1;
            interval <= interval + 1'b1;
            if (interval == $bits(interval)'(TRACK_INTERVAL - 1)) begin
              hold_drain <= 1'b1;
              timer      <= '0;
              state      <= QUIET;
            end
          end

        // EYE TRACKING
        // The drain engine stops planning, and the round takes the sequencer once the engine
        // and the sequencer are idle. The last transaction of the engine can still end short,
        // which retrains as in READY.
        QUIET:
          if (done && timed_out) begin
            ready      <= 1'b0;
            hold_drain <= 1'b0;
            interval   <= '0;
            state      <= PATTERN;
            index      <= '0;
            offer      <= 1'b1;
          end else if (drain_idle && sequencer_idle) begin
            timer <= timer + 13'd1;
            if (timer == 13'd3) begin
              own_port        <= 1'b1;
              tracking        <= 1'b1;
              rounds          <= '0;
              discards        <= '0;
              stage           <= UP;
              steps_left      <= {9{4'(PROBE_TAPS)}};
              delay_direction <= 1'b0;
              timer           <= '0;
              state           <= SHIFT;
            end
          end else begin
            timer <= '0;
          end

        // Every lane with steps left moves one tap every two cycles, with the direction set
        // at least a cycle before the first move.
        SHIFT: begin
          timer <= timer + 13'd1;
          if (timer[0]) begin
            for (int i = 0; i < 9; i++)
              if (steps_left[i] != 4'd0) begin
                delay_move[i] <= 1'b1;
                steps_left[i] <= steps_left[i] - 4'd1;
              end
          end else if (steps_left == '0) begin
            timer <= '0;
            state <= SHIFT_SETTLE;
          end
        end

        SHIFT_SETTLE: begin
          timer <= timer + 13'd1;
          if (timer == 13'd7) begin
            index    <= '0;
            bad      <= 1'b0;
            mismatch <= '0;
            state    <= state_t'(stage == RESTORE ? DECIDE : READ);
          end
        end

        // The settings move after the judgement, and the taps go back to them together.
        JUDGE: begin
          stage           <= RESTORE;
          delay_direction <= 1'b0;
          timer           <= '0;
          state           <= SHIFT;
          for (int i = 0; i < 9; i++)
            steps_left[i] <= discard ? 4'(PROBE_TAPS) :
                             4'(PROBE_TAPS) - 4'(lower[i]) + 4'(raise[i]);
          if (!discard) setting <= moved_setting;
          if (discard) discards <= discards + 1'b1;
          else discards <= '0;
          if (!discard && lane_moved) rounds <= rounds + 1'b1;
          verdict_drop  <= discard;
          verdict_error <= lane_error && !discard;
          verdict_moved <= lane_moved && !discard;
        end

        // Up to PROBE_TAPS rounds that move a lane, or PROBE_TAPS dropped rounds, run in a row.
        DECIDE:
          if (verdict_error || (verdict_drop && discards == $bits(discards)'(PROBE_TAPS))) begin
            ready      <= 1'b0;
            hold_drain <= 1'b0;
            own_port   <= 1'b0;
            tracking   <= 1'b0;
            interval   <= '0;
            state      <= PATTERN;
            index      <= '0;
            offer      <= 1'b1;
          end else if (verdict_drop || (verdict_moved && rounds != $bits(rounds)'(PROBE_TAPS))) begin
            stage           <= UP;
            steps_left      <= {9{4'(PROBE_TAPS)}};
            delay_direction <= 1'b0;
            timer           <= '0;
            state           <= SHIFT;
          end else begin
            hold_drain <= 1'b0;
            own_port   <= 1'b0;
            tracking   <= 1'b0;
            interval   <= '0;
            state      <= READY;
          end

        default: state <= RESET_LOW;
      endcase
    end

  // READ ERRORS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capped_reads    <= '0;
      timed_out_reads <= '0;
    end else if ((state == READY || state == QUIET) && done && timed_out) begin
      if (capped && capped_reads != 8'hFF)      capped_reads    <= capped_reads + 8'd1;
      if (!capped && timed_out_reads != 8'hFF)  timed_out_reads <= timed_out_reads + 8'd1;
    end

endmodule
