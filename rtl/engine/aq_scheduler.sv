// Row scheduler: stream slots, row state, readiness scan and task preparation.
module aq_scheduler
  import aq_engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_we,            // load bus write to the table target
  input  logic [6:0]       load_addr,
  input  logic [31:0]      load_data,
  input  logic             image_valid,
  input  logic [1:0][3:0]  ring_rows,
  output logic [1:0][3:0]  ring_free,
  input  logic [1:0]       stream_up,
  input  logic [1:0][3:0]  stream_epoch,
  output logic [1:0][3:0]  stream_epoch_ack,
  input  logic [1:0][15:0] join_frame,
  output logic [1:0]       stream_clear,
  output logic [1:0]       stream_closing,    // clear in this cycle, tag moves next
  output logic [1:0][3:0]  stream_tag,
  input  logic             want_next,          // the issuer can take a task next cycle
  output logic             start,
  output task_t            next_task,
  input  logic             task_end,
  input  done_t            task_outcome,
  input  logic             task_done,
  output logic             frame_done,
  output logic             frame_done_stream,
  output logic [15:0]      frame_done_frame
);

  localparam logic [1:0] MODE_STATE = 2'd0;    // from the stored state
  localparam logic [1:0] MODE_CHUNK = 2'd1;    // next chunk of the running row
  localparam logic [1:0] MODE_ROW = 2'd2;      // row after the running one

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // LAYER TABLE
  logic   table_ready;
  logic [3:0] last_index;
  logic [7:0] input_rows;
  logic [3:0] scan_layer_index;
  logic       scan_k3, scan_s2, scan_last;
  logic [7:0] scan_slots, scan_h_in, scan_h_out;
  logic [3:0] job_layer_index;
  layer_t job_layer;
  logic [7:0] job_chunk;

  aq_layer_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .load_we(load_we),
    .load_addr(load_addr),
    .load_data(load_data),
    .image_valid(image_valid),
    .ready(table_ready),
    .last_index(last_index),
    .input_rows(input_rows),
    .scan_index(scan_layer_index),
    .scan_k3(scan_k3),
    .scan_s2(scan_s2),
    .scan_last(scan_last),
    .scan_slots(scan_slots),
    .scan_h_in(scan_h_in),
    .scan_h_out(scan_h_out),
    .job_index(job_layer_index),
    .job_layer(job_layer),
    .job_chunk(job_chunk)
  );

  // STATE STORE
  logic       state_write;
  logic [4:0] state_write_pair;
  state_t     state_write_data;
  logic [4:0] state_read_pair;
  state_t     state_read;

  aq_state_store u_state (
    .clk(clk),
    .write(state_write),
    .write_pair(state_write_pair),
    .write_state(state_write_data),
    .read_pair(state_read_pair),
    .read_state(state_read)
  );

  // JOIN AND CLEAR
  // stream_up can fall asynchronously when the capture unit loses PCLK, so
  // it and the counters that come with it pass two flops, and only the
  // second and later flops feed logic.
  logic [1:0]      up_meta, up_sync, up_prev, up_last;
  logic [1:0][3:0] epoch_meta, epoch_sync, epoch_prev;
  logic [1:0][3:0] rows_meta, rows_sync;
  logic [1:0]      joined;
  logic [1:0]      clearing;
  logic [1:0]      ack_after;
  logic [1:0][3:0] clear_epoch;
  logic [1:0][15:0] join_frame_q;
  logic [1:0]      scrub_req;
  logic [1:0]      scrub_taken;
  logic [1:0]      scrub_ready;      // requested, and ring_free is back at 0
  logic [1:0]      scrub_done;
  logic [1:0]      clear_now;
  logic [1:0]      live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_meta <= '0;
      up_sync <= '0;
      up_prev <= '0;
      up_last <= '0;
      epoch_meta <= '0;
      epoch_sync <= '0;
      epoch_prev <= '0;
      rows_meta <= '0;
      rows_sync <= '0;
    end else begin
      up_meta <= stream_up;
      up_sync <= up_meta;
      up_prev <= up_sync;
      up_last <= up_prev;
      epoch_meta <= stream_epoch;
      epoch_sync <= epoch_meta;
      epoch_prev <= epoch_sync;
      rows_meta <= ring_rows;
      rows_sync <= rows_meta;
    end
  end

  // A stream is cleared in the cycle in which
  //   clear = (up_last && !up_prev) ||
  //           (!clearing && !up_prev && epoch_prev != stream_epoch_ack).
  // clear_now holds that value as a register, computed a cycle ahead from
  // the next values of the same registers, so that its loads in the drain,
  // at the far side of the engine, start from a flip-flop. The formal
  // check in formal/clear_now proves it equal to the expression above in
  // every cycle.
  for (genvar j = 0; j < 2; j++) begin : g_join
    logic finish;
    logic clearing_next;
    logic [3:0] ack_next;

    assign live[j] = joined[j] && up_sync[j] && !clearing[j];
    assign stream_closing[j] = clear_now[j];
    assign finish = clearing[j] && scrub_done[j] && !scrub_req[j];
    assign clearing_next = clear_now[j] || (clearing[j] && !finish);
    assign ack_next = !clear_now[j] && finish && ack_after[j] ? clear_epoch[j]
                                                              : stream_epoch_ack[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) clear_now[j] <= 1'b0;
      else clear_now[j] <= (up_prev[j] && !up_sync[j]) ||
                           (!clearing_next && !up_sync[j] && epoch_sync[j] != ack_next);
    end

`ifdef FORMAL
    // The proof starts in reset.
    logic f_started = 1'b0;
    always_ff @(posedge clk) f_started <= 1'b1;
    always_comb if (!f_started) assume (!rst_n);
    // Reference: the expression of the clear on the registers of this cycle.
    always_comb begin
      if (rst_n)
        assert (clear_now[j] == ((up_last[j] && !up_prev[j]) ||
                                 (!clearing[j] && !up_prev[j] &&
                                  epoch_prev[j] != stream_epoch_ack[j])));
    end
`endif

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        joined[j] <= 1'b0;
        clearing[j] <= 1'b0;
        ack_after[j] <= 1'b0;
        clear_epoch[j] <= '0;
        scrub_req[j] <= 1'b0;
        stream_clear[j] <= 1'b0;
        stream_tag[j] <= '0;
        stream_epoch_ack[j] <= '0;
      end else begin
        stream_clear[j] <= clear_now[j];
        if (scrub_taken[j]) scrub_req[j] <= 1'b0;

        if (clear_now[j]) begin
          stream_tag[j] <= stream_tag[j] + 4'd1;
          joined[j] <= 1'b0;
          clearing[j] <= 1'b1;
          scrub_req[j] <= 1'b1;
          ack_after[j] <= !up_last[j] || up_prev[j];
          clear_epoch[j] <= epoch_prev[j];
        end else if (finish) begin
          clearing[j] <= 1'b0;
          if (ack_after[j]) begin
            stream_epoch_ack[j] <= clear_epoch[j];
            joined[j] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) if (finish && ack_after[j]) join_frame_q[j] <= join_frame[j];
  end

  // INPUT ROWS
  // ring_free crosses to PCLK in Gray code, so it moves by one a cycle
  // towards the rows freed, never past the rows that have arrived, because
  // layer 0 can release a row before the capture unit has written it. The
  // count is kept in Gray code with no reset, so that the asynchronous
  // assertion of the engine reset can catch only one changing bit.
  // From the reset until 256 cycles after it the count holds: the capture
  // unit sees the reset on its PCLK up to three edges late and compares
  // ring_free at every row start until then, and 256 cycles cover three
  // edges of a clock down to 1.1 MHz. After a clear the count runs on round
  // to 0, and the slot's scrub, and so its acknowledge, wait for the 0.
  logic [1:0][15:0] in_rows;
  logic [1:0][7:0]  arrived_row;
  logic [1:0][15:0] need0;
  logic [1:0][3:0]  free_target;
  logic [1:0][3:0]  free_gray = '0;
  logic [1:0][3:0]  free_count;
  logic [1:0][3:0]  free_q = '0;
  logic [1:0]       free_zero;
  logic [8:0]       settle;
  logic [1:0]       arrive;
  logic [1:0]       row0_event;
  logic [1:0]       end_event;
  logic [1:0]       guard;
  logic             need0_write;
  logic             need0_stream;
  logic [15:0]      need0_value;

  for (genvar j = 0; j < 2; j++) begin : g_rows
    assign arrive[j] = live[j] && rows_sync[j] != in_rows[j][3:0];
    assign row0_event[j] = arrive[j] && arrived_row[j] == 8'd0;
    assign end_event[j] = arrive[j] && arrived_row[j] == input_rows - 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_rows[j] <= '0;
        arrived_row[j] <= '0;
        need0[j] <= '0;
        guard[j] <= 1'b0;
      end else begin
        if (!live[j]) begin
          in_rows[j] <= '0;
          arrived_row[j] <= '0;
        end else if (arrive[j]) begin
          in_rows[j] <= in_rows[j] + 16'd1;
          arrived_row[j] <= end_event[j] ? 8'd0 : arrived_row[j] + 8'd1;
        end

        if (clear_now[j]) need0[j] <= '0;
        else if (need0_write && need0_stream == 1'(j)) need0[j] <= need0_value;

        // Three held rows leave one slot, so layer 0 must run next.
        guard[j] <= live[j] && $signed(in_rows[j] - need0[j]) >= 16'sd3;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) free_target[j] <= '0;
      else if (clear_now[j]) free_target[j] <= '0;
      else if ($signed(in_rows[j] - need0[j]) < 0) free_target[j] <= in_rows[j][3:0];
      else free_target[j] <= need0[j][3:0];
    end

    assign free_count[j] = from_gray(free_gray[j]);
    assign free_zero[j] = free_gray[j] == 4'd0;

    always_ff @(posedge clk) begin
      if (settle[8] && free_count[j] != free_target[j])
        free_gray[j] <= to_gray(free_count[j] + 4'd1);
      free_q[j] <= free_count[j];
    end
  end

  assign scrub_ready = scrub_req & free_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) settle <= '0;
    else if (!settle[8]) settle <= settle + 9'd1;
  end

  assign ring_free = free_q;

  // FRAME ORDER
  // Each stream keeps the row-0 and end times of its two oldest unfinished
  // frames. The oldest one ranks the stream.
  logic [TIME_BITS-1:0] now;
  logic [1:0][1:0][TIME_BITS-1:0] start_time;
  logic [1:0][1:0][TIME_BITS-1:0] end_time;
  logic [1:0][1:0] starts;
  logic [1:0][1:0] ends;
  logic [1:0]      frame_pop;
  logic [1:0]      frame_pop_q;      // frame order lags frame_done by a cycle
  logic            prefer_valid;
  logic            prefer;

  function automatic logic [1:0] fifo_count(input logic [1:0] count, input logic push,
                                            input logic pop);
    logic [1:0] after_pop;
    after_pop = (pop && count != 2'd0) ? count - 2'd1 : count;
    fifo_count = (push && after_pop != 2'd2) ? after_pop + 2'd1 : after_pop;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      prefer_valid <= 1'b0;
      prefer <= 1'b0;
    end else begin
      now <= now + 1'b1;
      if (starts[0] != 2'd0 && starts[1] == 2'd0) begin
        prefer_valid <= 1'b1;
        prefer <= 1'b0;
      end else if (starts[1] != 2'd0 && starts[0] == 2'd0) begin
        prefer_valid <= 1'b1;
        prefer <= 1'b1;
      end else if (starts[0] == 2'd0) begin
        prefer_valid <= 1'b0;
      end else if ((ends[0] != 2'd0) != (ends[1] != 2'd0)) begin
        prefer_valid <= 1'b1;
        prefer <= ends[1] != 2'd0;
      end else if (ends[0] != 2'd0) begin
        prefer_valid <= end_time[0][0] != end_time[1][0];
        prefer <= $signed(end_time[0][0] - end_time[1][0]) > 0;
      end else begin
        prefer_valid <= start_time[0][0] != start_time[1][0];
        prefer <= $signed(start_time[0][0] - start_time[1][0]) > 0;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_order
    logic [1:0] starts_left;
    logic [1:0] ends_left;

    assign starts_left = fifo_count(starts[j], 1'b0, frame_pop_q[j]);
    assign ends_left = fifo_count(ends[j], 1'b0, frame_pop_q[j]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        starts[j] <= '0;
        ends[j] <= '0;
      end else if (!live[j]) begin
        starts[j] <= '0;
        ends[j] <= '0;
      end else begin
        starts[j] <= fifo_count(starts[j], row0_event[j], frame_pop_q[j]);
        ends[j] <= fifo_count(ends[j], end_event[j], frame_pop_q[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (frame_pop_q[j]) begin
        start_time[j][0] <= start_time[j][1];
        end_time[j][0] <= end_time[j][1];
      end
      if (row0_event[j]) begin
        if (starts_left == 2'd0) start_time[j][0] <= now;
        else start_time[j][1] <= now;
      end
      if (end_event[j]) begin
        if (ends_left == 2'd0) end_time[j][0] <= now;
        else end_time[j][1] <= now;
      end
    end
  end

  // TASKS IN FLIGHT
  // A task is running in the issuer, or has ended and waits in this queue
  // until its last byte is written and its state is updated.
  done_t      queue_first;
  done_t      queue_second;
  logic [1:0] queue_count;
  logic [1:0] done_count;
  logic       queue_pop;
  logic       run_valid;
  logic [4:0] run_pair;
  logic       run_row_done;
  logic [7:0] run_x_end;

  function automatic logic queued(input logic [4:0] pair, input logic [1:0] count,
                                  input logic [4:0] first, input logic [4:0] second);
    queued = (count != 2'd0 && first == pair) || (count == 2'd2 && second == pair);
  endfunction

  logic [4:0] first_pair, second_pair;

  assign first_pair = {queue_first.stream, queue_first.layer};
  assign second_pair = {queue_second.stream, queue_second.layer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      done_count <= '0;
      run_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(task_end) - 2'(queue_pop);
      done_count <= done_count + 2'(task_done) - 2'(queue_pop);
      if (start) run_valid <= 1'b1;
      else if (task_end) run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) queue_first <= queue_second;
    if (task_end) begin
      if (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop)) queue_second <= task_outcome;
      else queue_first <= task_outcome;
    end
    if (start) begin
      run_pair <= {next_task.stream, next_task.layer};
      run_row_done <= next_task.row_end;
      run_x_end <= next_task.x_end;
    end
  end

  // JOB REGISTERS
  typedef enum logic [3:0] {
    J_IDLE, J_READ, J_PRODUCER, J_UPDATE, J_ADVANCE, J_WRITE, J_DESCRIBE, J_ROWS, J_FINISH,
    J_SCRUB
  } job_t;

  job_t job;

  logic [4:0]  job_pair;
  logic        job_complete;
  logic [3:0]  job_tag;
  logic [1:0]  job_mode;
  logic [7:0]  job_x0;
  logic        job_row_done;
  logic [7:0]  job_x_end;
  logic [3:0]  job_gen;
  logic        job_virtual;
  state_t      entry;
  layer_t      layer;
  logic [7:0]  chunk;
  logic [7:0]  producer_slots;
  logic [13:0] producer_bytes;
  logic [14:0] producer_base;
  logic        frame_end;
  logic [15:0] ended_frame;
  logic [7:0]  advance;
  logic [2:0]  row_step;
  logic [7:0]  walk_slot;
  logic [14:0] walk_off;
  logic [2:0]  walk_pad;
  logic [7:0]  walk_x0;
  logic        scrub_stream;
  logic [3:0]  scrub_index;
  logic        scrub_last;
  logic        job_stale;

  logic [8:0]  row_scaled;
  logic [8:0]  row_next_scaled;
  logic [8:0]  low_old;
  logic [8:0]  low_new;
  logic        update_frame_end;
  logic [9:0]  first_row;
  logic [9:0]  kkcin;

  // READINESS SCAN
  // One (stream, layer) pair enters the pipeline a cycle. Stage 2 takes the
  // producer's row count from the previous entry, and stage 3 the consumer's
  // lowest needed row from the entry then in stage 1, so each entry is read
  // once.
  logic scan_restart;
  logic scan_step;
  logic scan_stream;
  logic [3:0] scan_index;

  logic       s1_valid, s1_first, s1_last_of_sweep, s1_running, s1_row_next, s1_pending;
  logic [4:0] s1_pair;
  logic [3:0] s1_tag;
  logic [15:0] s1_rows, s1_need, s1_in_base, s1_in_rows;
  logic [7:0] s1_out_row, s1_slots, s1_h_in, s1_h_out;
  logic       s1_k3, s1_s2, s1_last;

  logic       s2_valid, s2_last_of_sweep, s2_pending, s2_k3, s2_s2, s2_last;
  logic [4:0] s2_pair;
  logic [3:0] s2_tag;
  logic [1:0] s2_mode;
  logic [7:0] s2_slots, s2_h_in, s2_row;
  logic [15:0] s2_prev, s2_base, s2_rows;
  logic [15:0] prev_rows;

  logic       s3_valid, s3_last_of_sweep, s3_pending, s3_last;
  logic [4:0] s3_pair;
  logic [3:0] s3_tag;
  logic [1:0] s3_mode;
  logic [7:0] s3_slots;
  logic [8:0] s3_high;
  logic [15:0] s3_avail, s3_out;

  logic       s4_valid, s4_ready, s4_last_of_sweep;
  logic [4:0] s4_pair;
  logic [3:0] s4_tag;
  logic [1:0] s4_mode;
  logic [6:0] s4_key;

  logic       best_valid;
  logic [4:0] best_pair;
  logic [3:0] best_tag;
  logic [1:0] best_mode;
  logic [6:0] best_key;

  logic       s4_better;
  logic       sweep_end;
  logic       final_valid;
  logic [4:0] final_pair;
  logic [3:0] final_tag;
  logic [1:0] final_mode;
  logic [6:0] final_key;

  logic [8:0] s2_window_top;
  logic       s1_frame_end;

  assign scan_restart = start || !table_ready;
  assign scan_step = job != J_READ;
  assign scan_layer_index = scan_index;
  assign state_read_pair = job == J_READ ? job_pair : {scan_stream, scan_index};
  assign s1_frame_end = s1_out_row == s1_h_out - 8'd1;
  assign s2_window_top = ({1'b0, s2_row} << s2_s2) + 9'(s2_k3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stream <= 1'b0;
      scan_index <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      best_valid <= 1'b0;
    end else if (scan_restart) begin
      scan_stream <= 1'b0;
      scan_index <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      best_valid <= 1'b0;
    end else if (scan_step) begin
      if (scan_index == last_index) begin
        scan_index <= '0;
        scan_stream <= !scan_stream;
      end else begin
        scan_index <= scan_index + 4'd1;
      end
      s1_valid <= 1'b1;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      if (sweep_end) best_valid <= 1'b0;
      else if (s4_better) best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step) begin
      // stage 1 entry read
      s1_pair <= {scan_stream, scan_index};
      s1_first <= scan_index == 4'd0;
      s1_last_of_sweep <= scan_stream && scan_index == last_index;
      s1_rows <= state_read.rows;
      s1_need <= state_read.need;
      s1_in_base <= state_read.in_base;
      s1_out_row <= state_read.out_row;
      s1_k3 <= scan_k3;
      s1_s2 <= scan_s2;
      s1_last <= scan_last;
      s1_slots <= scan_slots;
      s1_h_in <= scan_h_in;
      s1_h_out <= scan_h_out;
      s1_tag <= stream_tag[scan_stream];
      s1_running <= run_valid && run_pair == {scan_stream, scan_index};
      s1_row_next <= run_row_done;
      s1_pending <= queued({scan_stream, scan_index}, queue_count, first_pair, second_pair);
      s1_in_rows <= in_rows[scan_stream];

      // stage 2 running pair advanced
      prev_rows <= s1_rows;
      s2_pair <= s1_pair;
      s2_tag <= s1_tag;
      s2_last_of_sweep <= s1_last_of_sweep;
      s2_pending <= s1_pending;
      s2_k3 <= s1_k3;
      s2_s2 <= s1_s2;
      s2_last <= s1_last;
      s2_slots <= s1_slots;
      s2_h_in <= s1_h_in;
      s2_prev <= s1_first ? s1_in_rows : prev_rows;
      s2_mode <= !s1_running ? MODE_STATE : s1_row_next ? MODE_ROW : MODE_CHUNK;
      if (s1_running && s1_row_next) begin
        s2_row <= s1_frame_end ? 8'd0 : s1_out_row + 8'd1;
        s2_base <= s1_frame_end ? s1_in_base + 16'(s1_h_in) : s1_in_base;
        s2_rows <= s1_rows + 16'd1;
      end else begin
        s2_row <= s1_out_row;
        s2_base <= s1_in_base;
        s2_rows <= s1_rows;
      end

      // stage 3 window and ring differences
      s3_pair <= s2_pair;
      s3_tag <= s2_tag;
      s3_last_of_sweep <= s2_last_of_sweep;
      s3_pending <= s2_pending;
      s3_last <= s2_last;
      s3_mode <= s2_mode;
      s3_slots <= s2_slots;
      s3_avail <= s2_prev - s2_base;
      s3_high <= s2_window_top >= 9'(s2_h_in) ? 9'(s2_h_in) - 9'd1 : s2_window_top;
      s3_out <= s2_rows - s1_need;

      // stage 4 readiness and rank
      s4_pair <= s3_pair;
      s4_tag <= s3_tag;
      s4_mode <= s3_mode;
      s4_last_of_sweep <= s3_last_of_sweep;
      s4_ready <= !s3_pending && live[s3_pair[4]] && s3_tag == stream_tag[s3_pair[4]] &&
                  (s3_mode == MODE_CHUNK || $signed(s3_avail) > $signed({7'd0, s3_high})) &&
                  (s3_mode == MODE_CHUNK || s3_last || $signed(s3_out) < $signed({8'd0, s3_slots}));
      s4_key <= {guard[s3_pair[4]] && s3_pair[3:0] == 4'd0,
                 prefer_valid && prefer == s3_pair[4], s3_pair[3:0], !s3_pair[4]};

      // stage 5 best of the sweep
      if (s4_better) begin
        best_pair <= s4_pair;
        best_tag <= s4_tag;
        best_mode <= s4_mode;
        best_key <= s4_key;
      end
    end
  end

  assign s4_better = s4_valid && s4_ready && (!best_valid || s4_key > best_key);
  assign sweep_end = scan_step && s4_valid && s4_last_of_sweep;

  // The sweep's winner is registered before it meets the slot, so the rank
  // compares of the scan and of the slot are in different cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= !scan_restart && sweep_end && (s4_better || best_valid);
    end
  end

  always_ff @(posedge clk) begin
    final_pair <= s4_better ? s4_pair : best_pair;
    final_tag <= s4_better ? s4_tag : best_tag;
    final_mode <= s4_better ? s4_mode : best_mode;
    final_key <= s4_better ? s4_key : best_key;
  end

  // NEXT-TASK SLOT
  logic       slot_valid;
  logic       slot_prepared;
  logic       prep_req;
  logic [4:0] slot_pair;
  logic [3:0] slot_tag;
  logic [1:0] slot_mode;
  logic [7:0] slot_x0;
  logic [6:0] slot_key;
  logic [3:0] slot_gen;
  logic       slot_seen;
  logic       slot_load;
  logic       slot_stale;
  logic       prep_done;
  logic       slot_stale_load;
  task_t      slot_task;
  task_t      built;

  assign slot_stale = slot_tag != stream_tag[slot_pair[4]] || !table_ready;
  assign slot_load = final_valid && !slot_stale_load &&
                     (!slot_valid || (final_pair != slot_pair && (slot_seen || final_key > slot_key)));
  // START
  // The start is decided a cycle ahead and registered, so the issuer's
  // enables see a short path. A clear in the decision cycle shows in
  // stream_clear, which vetoes the start.
  logic       start_q;
  logic       stale_q;
  logic [1:0] queue_next;

  assign queue_next = queue_count + 2'(task_end) - 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      start_q <= want_next && !start && slot_valid && slot_prepared && !slot_stale &&
                 queue_next + 2'(want_next && run_valid && !task_end) < 2'd2;
      stale_q <= slot_stale;
    end
  end

  assign start = start_q && slot_valid && slot_prepared && !stale_q && image_valid &&
                 !stream_clear[slot_pair[4]];
  assign next_task = slot_task;
  assign slot_stale_load = final_tag != stream_tag[final_pair[4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_prepared <= 1'b0;
      prep_req <= 1'b0;
      slot_gen <= '0;
      slot_seen <= 1'b0;
    end else begin
      if (final_valid) slot_seen <= 1'b0;
      if (scan_step && s4_valid && s4_ready && slot_valid && s4_pair == slot_pair)
        slot_seen <= 1'b1;

      if (start || (slot_valid && slot_stale)) begin
        slot_valid <= 1'b0;
        slot_prepared <= 1'b0;
        prep_req <= 1'b0;
      end else if (slot_load) begin
        slot_valid <= 1'b1;
        slot_prepared <= 1'b0;
        prep_req <= 1'b1;
        slot_gen <= slot_gen + 4'd1;
      end else if (prep_done) begin
        slot_prepared <= 1'b1;
        prep_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start && slot_load) begin
      slot_pair <= final_pair;
      slot_tag <= final_tag;
      slot_mode <= final_mode;
      slot_x0 <= run_x_end;
      slot_key <= final_key;
    end else if (final_valid && slot_valid && final_pair == slot_pair) begin
      slot_key <= final_key;
    end
  end

  // JOBS
  // One job at a time uses the table and state ports: a completion, a
  // scrub of a cleared stream slot, or the preparation of the slot's task.

  function automatic logic [2:0] window_pad(input logic [9:0] first, input logic [7:0] height);
    logic signed [10:0] row;
    for (int ky = 0; ky < 3; ky++) begin
      row = 11'(signed'(first)) + 11'(ky);
      window_pad[ky] = row < 0 || row >= $signed({3'b000, height});
    end
  endfunction

  assign job_layer_index = job == J_PRODUCER ? job_pair[3:0] - 4'd1 : job_pair[3:0];
  // The tag moves only on clear_now, so this register is exact from the
  // second cycle of a job on, and the checks that use it come later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) job_stale <= 1'b0;
    else job_stale <= job_tag != stream_tag[job_pair[4]] || clear_now[job_pair[4]];
  end
  assign update_frame_end = entry.out_row == layer.h_out - 8'd1;
  assign row_scaled = {1'b0, entry.out_row} << layer.s2;
  assign row_next_scaled = ({1'b0, entry.out_row} + 9'd1) << layer.s2;
  assign low_old = row_scaled >= 9'(layer.k3) ? row_scaled - 9'(layer.k3) : 9'd0;
  assign low_new = update_frame_end ? 9'(layer.h_in)
                 : row_next_scaled >= 9'(layer.k3) ? row_next_scaled - 9'(layer.k3) : 9'd0;
  assign first_row = 10'(row_scaled) - 10'(layer.k3);
  assign kkcin = layer.k3 ? {layer.cin, 3'b000} + 10'(layer.cin) : 10'(layer.cin);

  assign queue_pop = job == J_WRITE || (job == J_UPDATE && job_complete && job_stale);
  assign prep_done = job == J_FINISH && slot_valid && slot_gen == job_gen;
  assign state_write = (job == J_WRITE && !job_stale) || job == J_SCRUB;
  assign state_write_pair = job == J_SCRUB ? {scrub_stream, scrub_index} : job_pair;
  assign state_write_data = job == J_SCRUB ? '0 : entry;
  assign need0_write = job == J_WRITE && !job_stale && job_pair[3:0] == 4'd0;
  assign need0_stream = job_pair[4];
  assign need0_value = entry.need;

  // scrub_last marks the last scrub cycle (J_SCRUB at index 15) from a
  // flip-flop set a cycle ahead, so that the stream clear, whose cone reads
  // scrub_done, starts from registers alone. A scrub is entered only from
  // J_IDLE, which sets the index to 0, and the index counts up by one a
  // cycle, so index 14 in J_SCRUB is always followed by index 15 in J_SCRUB.
  // The formal check in formal/clear_now proves the two equal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scrub_last <= 1'b0;
    else scrub_last <= job == J_SCRUB && scrub_index == 4'd14;
  end

`ifdef FORMAL
  always_comb if (rst_n) assert (scrub_last == (job == J_SCRUB && scrub_index == 4'd15));

  // No join or acknowledge during a scrub
  // The acknowledge is compared with its value of the cycle before, because
  // it moves on the edge that also takes the last scrub write.
  logic            f_before_valid = 1'b0;
  logic [1:0]      f_joined_before;
  logic [1:0][3:0] f_ack_before;
  logic [1:0]      f_scrub_end_before;
  logic [1:0]      f_scrubbing;

  always_ff @(posedge clk) begin
    f_before_valid <= 1'b1;
    f_joined_before <= joined;
    f_ack_before <= stream_epoch_ack;
  end

  for (genvar j = 0; j < 2; j++) begin : g_scrub_check
    assign f_scrubbing[j] = scrub_req[j] || (job == J_SCRUB && scrub_stream == 1'(j));

    always_ff @(posedge clk)
      f_scrub_end_before[j] <= job == J_SCRUB && scrub_stream == 1'(j) && scrub_index == 4'd15;

    always_comb begin
      if (rst_n && f_scrubbing[j]) begin
        assert (!joined[j]);
        assert (!live[j]);
        if (f_before_valid) assert (stream_epoch_ack[j] == f_ack_before[j]);
      end
    end

    // A scrub cut short ends before its last index, so the join and the
    // acknowledge are also tied to the write of entry 15 in the cycle before.
    always_comb begin
      if (rst_n && f_before_valid &&
          ((joined[j] && !f_joined_before[j]) || stream_epoch_ack[j] != f_ack_before[j]))
        assert (f_scrub_end_before[j]);
    end
  end
`endif

  always_comb begin
    scrub_taken = '0;
    if (job == J_IDLE && done_count == 2'd0) begin
      if (scrub_ready[0]) scrub_taken[0] = 1'b1;
      else if (scrub_ready[1]) scrub_taken[1] = 1'b1;
    end
    scrub_done = '0;
    if (scrub_last) scrub_done[scrub_stream] = 1'b1;
    frame_pop = '0;
    if (job == J_WRITE && !job_stale && layer.last && frame_end) frame_pop[job_pair[4]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= J_IDLE;
      frame_done <= 1'b0;
      frame_pop_q <= '0;
    end else begin
      frame_done <= |frame_pop;
      frame_pop_q <= frame_pop;
      case (job)
        J_IDLE: begin
          if (done_count != 2'd0) job <= J_READ;
          else if (scrub_ready != 2'b00) job <= J_SCRUB;
          else if (prep_req && slot_valid && !slot_load && !start) job <= J_READ;
        end
        J_READ: job <= J_PRODUCER;
        J_PRODUCER: job <= J_UPDATE;
        J_UPDATE: begin
          if (job_complete && job_stale) job <= J_IDLE;
          else if (job_complete ? job_row_done : job_virtual && job_mode == MODE_ROW)
            job <= J_ADVANCE;
          else if (job_complete) job <= J_WRITE;
          else job <= J_DESCRIBE;
        end
        J_ADVANCE: begin
          if (advance == 8'd0) begin
            if (job_complete) job <= J_WRITE;
            else job <= J_DESCRIBE;
          end
        end
        J_WRITE: job <= J_IDLE;
        J_DESCRIBE: job <= J_ROWS;
        J_ROWS: if (row_step == 3'd7) job <= J_FINISH;
        J_FINISH: job <= J_IDLE;
        J_SCRUB: if (scrub_last) job <= J_IDLE;
        default: job <= J_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (job)
      J_IDLE: begin
        scrub_index <= '0;
        scrub_stream <= !scrub_ready[0];
        if (done_count != 2'd0) begin
          job_complete <= 1'b1;
          job_pair <= {queue_first.stream, queue_first.layer};
          job_tag <= queue_first.tag;
          job_row_done <= queue_first.row_done;
          job_x_end <= queue_first.x_end;
        end else begin
          job_complete <= 1'b0;
          job_pair <= slot_pair;
          job_tag <= slot_tag;
          job_mode <= slot_mode;
          job_x0 <= slot_x0;
          job_gen <= slot_gen;
        end
      end

      J_READ: begin
        entry <= state_read;
        layer <= job_layer;
        chunk <= job_chunk;
        job_virtual <= (run_valid && run_pair == job_pair) ||
                       queued(job_pair, queue_count, first_pair, second_pair);
      end

      // The input ring of layer 0 is four slots of 512 bytes.
      J_PRODUCER: begin
        if (job_pair[3:0] == 4'd0) begin
          producer_slots <= 8'd4;
          producer_bytes <= 14'd512;
          producer_base <= '0;
        end else begin
          producer_slots <= job_layer.slots;
          producer_bytes <= job_layer.row_bytes;
          producer_base <= job_layer.ring_base;
        end
      end

      J_UPDATE: begin
        frame_end <= 1'b0;
        if (job_complete ? job_row_done : job_virtual && job_mode == MODE_ROW) begin
          frame_end <= update_frame_end;
          ended_frame <= entry.out_frame;
          advance <= 8'(low_new - low_old);
          entry.rows <= entry.rows + 16'd1;
          entry.out_row <= update_frame_end ? 8'd0 : entry.out_row + 8'd1;
          entry.out_frame <= entry.out_frame + 16'(update_frame_end);
          entry.in_base <= update_frame_end ? entry.in_base + 16'(layer.h_in) : entry.in_base;
          entry.next_x <= '0;
          if (!layer.last) begin
            if (entry.out_slot == layer.slots - 8'd1) begin
              entry.out_slot <= '0;
              entry.out_off <= '0;
            end else begin
              entry.out_slot <= entry.out_slot + 8'd1;
              entry.out_off <= entry.out_off + 15'(layer.row_bytes);
            end
          end
        end else if (job_complete) begin
          entry.next_x <= job_x_end;
        end else if (job_virtual && job_mode == MODE_CHUNK) begin
          entry.next_x <= job_x0;
        end
      end

      J_ADVANCE: begin
        if (advance != 8'd0) begin
          advance <= advance - 8'd1;
          entry.need <= entry.need + 16'd1;
          if (entry.need_slot == producer_slots - 8'd1) begin
            entry.need_slot <= '0;
            entry.need_off <= '0;
          end else begin
            entry.need_slot <= entry.need_slot + 8'd1;
            entry.need_off <= entry.need_off + 15'(producer_bytes);
          end
        end
      end

      J_DESCRIBE: begin
        built.stream <= job_pair[4];
        built.layer <= job_pair[3:0];
        built.tag <= job_tag;
        built.from_ring <= job_pair[3:0] == 4'd0;
        built.last <= layer.last;
        built.relu <= layer.relu;
        built.k3 <= layer.k3;
        built.s2 <= layer.s2;
        built.cin <= layer.cin;
        built.cout <= layer.cout;
        built.two_groups <= layer.cout > 7'd32;
        built.kkcin <= kkcin;
        built.pass_len <= kkcin < 10'(MIN_PASS) ? 10'(MIN_PASS) : kkcin;
        built.s_cin <= layer.s2 ? {layer.cin, 1'b0} : {1'b0, layer.cin};
        built.w_in <= layer.w_in;
        built.x_end <= entry.next_x + chunk;
        built.row_end <= entry.next_x + chunk == layer.w_out;
        built.row <= entry.out_row;
        built.frame <= join_frame_q[job_pair[4]] + entry.out_frame;
        built.row_pad <= window_pad(first_row, layer.h_in);
        walk_pad <= window_pad(first_row, layer.h_in);
        walk_x0 <= entry.next_x;
        built.x0 <= entry.next_x;
        built.xs0 <= ({2'b00, entry.next_x} << layer.s2) - 10'(layer.k3);
        built.wbase <= layer.wbase;
        built.pbase <= layer.pbase;
        built.out_addr <= layer.ring_base + entry.out_off +
                          (layer.cout > 7'd32 ? {1'b0, entry.next_x, 6'd0} : {2'b00, entry.next_x, 5'd0});
        walk_slot <= entry.need_slot;
        walk_off <= entry.need_off;
        built.col0 <= layer.k3 ? -16'(layer.cin) : 16'd0;
        row_step <= '0;
      end

      // Input rows of the window follow one another in the producer's ring.
      J_ROWS: begin
        row_step <= row_step + 3'd1;
        if (row_step < 3'd3 && !walk_pad[row_step[1:0]]) begin
          case (row_step[1:0])
            2'd0: built.row_base[0] <= producer_base + walk_off;
            2'd1: built.row_base[1] <= producer_base + walk_off;
            default: built.row_base[2] <= producer_base + walk_off;
          endcase
          if (walk_slot == producer_slots - 8'd1) begin
            walk_slot <= '0;
            walk_off <= '0;
          end else begin
            walk_slot <= walk_slot + 8'd1;
            walk_off <= walk_off + 15'(producer_bytes);
          end
        end
        if (walk_x0[row_step]) built.col0 <= built.col0 + (16'(built.s_cin) << row_step);
      end

      J_SCRUB: scrub_index <= scrub_index + 4'd1;

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (prep_done) slot_task <= built;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_stream <= 1'b0;
      frame_done_frame <= '0;
    end else if (|frame_pop) begin
      frame_done_stream <= job_pair[4];
      frame_done_frame <= join_frame_q[job_pair[4]] + ended_frame;
    end
  end

endmodule
