// HyperRAM transaction sequencer: CS#, command-address, fixed latency and data beats on clk_hram.

module aq_hram_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Request, held until accepted
    input  logic        request,
    input  logic        request_read,
    input  logic        request_register,
    input  logic [21:0] request_address,     // word address
    input  logic [8:0]  request_words,       // read length, 1 to 256
    output logic        accepted,
    output logic        idle,                // no transaction and no gap
    output logic        done,
    output logic        timed_out,           // with done: the read ended short
    output logic        capped,              // with done: the read ended at its clock limit
    output logic [8:0]  word_count,          // with done: words written

    // Write data
    input  logic        write_more,          // a word is offered, from a register
    input  logic [15:0] write_word,
    output logic        write_take,
    output logic        take_slot,           // registered: a word offered now is taken

    // Read data
    input  logic        receive_valid,
    output logic        receive_take,
    output logic        receive_window,

    // Beat of the next clk_hram cycle, for the PHY
    output logic [1:0]  cs_n,                // {first half, second half}
    output logic        ck_enable,
    output logic [15:0] dq,                  // {first beat, second beat}
    output logic        dq_drive,
    output logic        rwds_drive
);

  // Fixed latency of 2 x 6 clocks counts from the third command clock, so data starts on the
  // fifteenth clock and eleven clocks lie between command and data.
  localparam int LATENCY_BEATS = 11;
  localparam int GAP_CYCLES    = 4;
  localparam int QUIET_LIMIT   = 48;
  localparam int READ_SLACK    = 64;

  typedef enum logic [2:0] {IDLE, SELECT, COMMAND, LATENCY, WRITE, READ, GAP} state_t;

  state_t      state, next_state;
  logic [3:0]  step, next_step;
  logic        next_take_slot;
  logic [47:0] command;
  logic        reading, register_access;
  logic [8:0]  count;                      // words written
  logic [8:0]  outstanding;                // words still to be read
  logic        one_left, none_left;
  logic        last_word;
  logic [5:0]  quiet;
  logic [9:0]  clocks_left;                // read clocks before the limit

  // COMMAND-ADDRESS
  logic [47:0] request_command;
  assign request_command = {request_read, request_register, 1'b1, 10'd0, request_address[21:3],
                            13'd0, request_address[2:0]};

  // NEXT BEAT
  logic [1:0]  beat_cs_n;
  logic        beat_ck, beat_drive, beat_rwds;
  logic [15:0] beat_dq;
  logic        finish;

  assign idle           = state == IDLE;
  assign receive_take   = receive_valid && state == READ && !none_left;
  assign last_word      = receive_take && one_left;
  assign receive_window = reading && (state == READ || (state == LATENCY && step >= 4'd6));

  always_comb begin
    next_state = state;
    next_step  = step;
    beat_cs_n  = 2'b11;
    beat_ck    = 1'b0;
    beat_dq    = dq;
    beat_drive = 1'b0;
    beat_rwds  = 1'b0;
    write_take = 1'b0;
    finish     = 1'b0;
    accepted   = 1'b0;

    case (state)
      IDLE:
        if (request && step == 4'd0) begin
          accepted   = 1'b1;
          next_state = SELECT;
          beat_cs_n  = 2'b10;
          beat_dq    = request_command[47:32];
          beat_drive = 1'b1;
        end

      SELECT: begin
        next_state = COMMAND;
        next_step  = 4'd0;
        beat_cs_n  = 2'b00;
        beat_ck    = 1'b1;
        beat_dq    = command[47:32];
        beat_drive = 1'b1;
      end

      COMMAND:
        if (step != 4'd2) begin
          next_step  = step + 4'd1;
          beat_cs_n  = 2'b00;
          beat_ck    = 1'b1;
          beat_dq    = step == 4'd0 ? command[31:16] : command[15:0];
          beat_drive = 1'b1;
        end else if (register_access) begin
          // Register writes have no latency.
          next_state = WRITE;
          finish     = !write_more;
          write_take = take_slot && write_more;
          beat_cs_n  = write_more ? 2'b00 : 2'b01;
          beat_ck    = write_more;
          beat_dq    = write_word;
          beat_drive = write_more;
        end else begin
          next_state = LATENCY;
          next_step  = 4'd0;
          beat_cs_n  = 2'b00;
          beat_ck    = 1'b1;
        end

      LATENCY:
        if (step != 4'(LATENCY_BEATS - 1)) begin
          next_step = step + 4'd1;
          beat_cs_n = 2'b00;
          beat_ck   = 1'b1;
          beat_rwds = !reading && step == 4'(LATENCY_BEATS - 2);
        end else if (reading) begin
          next_state = READ;
          beat_cs_n  = 2'b00;
          beat_ck    = 1'b1;
        end else begin
          next_state = WRITE;
          finish     = !write_more;
          write_take = take_slot && write_more;
          beat_cs_n  = write_more ? 2'b00 : 2'b01;
          beat_ck    = write_more;
          beat_dq    = write_word;
          beat_drive = write_more;
          beat_rwds  = write_more;
        end

      WRITE:
        if (write_more) begin
          write_take = take_slot;
          beat_cs_n  = 2'b00;
          beat_ck    = 1'b1;
          beat_dq    = write_word;
          beat_drive = 1'b1;
          beat_rwds  = 1'b1;
        end else begin
          finish    = 1'b1;
          beat_cs_n = 2'b01;
        end

      // Clocks run on until the last word has come back, so a device that pauses gets the
      // extra clocks it needs and the words clocked out after the last one are ignored.
      // A read that has not framed its words within READ_SLACK clocks of their count is cut
      // off, because RWDS that has drifted can frame words slowly enough to escape the quiet
      // limit and hold CS# past tCSM.
      READ:
        if (!last_word && !none_left && quiet != 6'(QUIET_LIMIT) && clocks_left != 10'd0) begin
          beat_cs_n = 2'b00;
          beat_ck   = 1'b1;
        end else begin
          finish    = 1'b1;
          beat_cs_n = 2'b01;
        end

      GAP:
        if (step == 4'd0) next_state = IDLE;
        else              next_step  = step - 4'd1;

      default: next_state = IDLE;
    endcase

    if (finish) begin
      next_state = GAP;
      next_step  = 4'(GAP_CYCLES - 1);
    end

    next_take_slot = next_state == WRITE ||
                     (next_state == COMMAND && next_step == 4'd2 && register_access) ||
                     (next_state == LATENCY && next_step == 4'(LATENCY_BEATS - 1) && !reading);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      step            <= 4'd0;
      take_slot       <= 1'b0;
      command         <= '0;
      reading         <= 1'b0;
      register_access <= 1'b0;
      count           <= '0;
      outstanding     <= '0;
      one_left        <= 1'b0;
      none_left       <= 1'b1;
      quiet           <= '0;
      done            <= 1'b0;
      timed_out       <= 1'b0;
      capped          <= 1'b0;
      clocks_left     <= '0;
      word_count      <= '0;
      cs_n            <= 2'b11;
      ck_enable       <= 1'b0;
      dq              <= '0;
      dq_drive        <= 1'b0;
      rwds_drive      <= 1'b0;
    end else begin
      state      <= next_state;
      step       <= next_step;
      take_slot  <= next_take_slot;
      cs_n       <= beat_cs_n;
      ck_enable  <= beat_ck;
      dq         <= beat_dq;
      dq_drive   <= beat_drive;
      rwds_drive <= beat_rwds;
      done       <= finish;
      timed_out  <= finish && reading && !last_word && !none_left;
      capped     <= finish && reading && !last_word && !none_left && clocks_left == 10'd0;
      word_count <= count + 9'(write_take);

      if (accepted) begin
        command         <= request_command;
        reading         <= request_read;
        register_access <= request_register;
        count           <= '0;
        outstanding     <= request_words;
        one_left        <= request_words == 9'd1;
        none_left       <= request_words == 9'd0;
        clocks_left     <= 10'(request_words) + 10'(READ_SLACK);
      end else begin
        if (state == READ && clocks_left != 10'd0) clocks_left <= clocks_left - 10'd1;
        if (write_take) count <= count + 9'd1;
        if (receive_take) begin
          outstanding <= outstanding - 9'd1;
          one_left    <= outstanding == 9'd2;
          none_left   <= one_left;
        end
      end

      if (state != READ || receive_take) quiet <= '0;
      else if (quiet != 6'(QUIET_LIMIT))  quiet <= quiet + 6'd1;
    end

endmodule
