// Watches one engine's ports inside aq_top: rows written, input ring reads and frame ends.
module aq_engine_monitor #(
  parameter int ENGINE = 0,
  parameter bit CAPTURE_PROBES = 1  // 0 where the capture units' registers are not visible
) (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0][10:0] ring_addr,
  input logic [1:0][7:0]  ring_data,
  input logic [1:0][3:0]  ring_rows,
  input logic [1:0][3:0]  ring_free,
  input logic [1:0][3:0]  free_gray_core,   // each slot's capture unit, the code that crosses to PCLK
  input logic [1:0]       stream_up,
  input logic [1:0][15:0] join_frame,
  input logic             wr_valid,
  input logic [1:0]       wr_mask,
  input logic             wr_stream,
  input logic [3:0]       wr_layer,
  input logic             wr_last,
  input logic [15:0]      wr_frame,
  input logic [7:0]       wr_row,
  input logic [7:0]       wr_x,
  input logic [5:0]       wr_channel,
  input logic [15:0]      wr_data,
  input logic             frame_done,
  input logic             frame_done_stream,
  input logic [15:0]      frame_done_frame,
  input logic [1:0]       stream_clear
);
  import aq_tb_pkg::*;

  int sensor_of[2] = '{ENGINE, ENGINE + 3};
  int trace_sensor = -1;        // +trace_rows=<sensor> prints that sensor's rows as they end

  initial void'($value$plusargs("trace_rows=%d", trace_sensor));

  // SLOT STATE

  bit live[2];
  bit [15:0] live_join[2];
  int generation[2];
  bit up_before[2];
  longint up_fall_cycle[2] = '{-1, -1};
  longint cycle = 0;
  longint rows_total[2];        // rows seen in this join, and rows released
  longint freed_total[2];
  bit [3:0] rows_before[2];
  bit [3:0] free_before[2];
  int outstanding_peak[2];

  // Ring reads in flight: two cycles of latency
  bit read_valid[2][2];
  int read_frame[2][2];
  int read_row[2][2];
  int read_index[2][2];

  function automatic void error(string text);
    top_monitor_errors++;
    tb_error($sformatf("engine %0d: %s", ENGINE, text));
  endfunction

  // A breach that lasts is an error once for each check and slot, so that it does not use up
  // the printed errors, and its cycles are counted for the closing report.
  localparam int RING_COUNT = 0, FREE_GRAY = 1, CAPTURE_GRAY = 2, FREE_HOLD = 3;
  int breaches[4][2];           // [check][slot]

  function automatic void repeated_error(int check, int s, string text);
    breaches[check][s]++;
    if (breaches[check][s] == 1) error(text);
  endfunction

  function automatic void report_breaches();
    for (int s = 0; s < 2; s++) begin
      if (breaches[RING_COUNT][s] > 0)
        $display("NOTE: engine %0d slot %0d: more rows released than received, or over 4 held, in %0d cycles",
                 ENGINE, s, breaches[RING_COUNT][s]);
      if (breaches[FREE_GRAY][s] > 0)
        $display("NOTE: engine %0d slot %0d: ring_free Gray code changed in more than one bit in %0d cycles",
                 ENGINE, s, breaches[FREE_GRAY][s]);
      if (breaches[CAPTURE_GRAY][s] > 0)
        $display("NOTE: capture unit %0d: free_gray_core changed in more than one bit in %0d cycles",
                 sensor_of[s], breaches[CAPTURE_GRAY][s]);
      if (breaches[FREE_HOLD][s] > 0)
        $display("NOTE: engine %0d slot %0d: ring_free moved in %0d cycles between an engine reset and %0d cycles after it",
                 ENGINE, s, breaches[FREE_HOLD][s], FREE_HOLD_CYCLES);
    end
    if (!CAPTURE_PROBES)
      $display("NOTE: engine %0d: free_gray_core of capture units %0d and %0d not checked, no probe", ENGINE,
               sensor_of[0], sensor_of[1]);
  endfunction

  // RING_FREE GRAY CODE

  // The capture unit takes ring_free in Gray code through two plain flops, so the code may
  // change in one bit a clk_core cycle at most. This holds from power-up, through resets and
  // stream clears alike, so the check has no enable. The same rule is checked on the capture
  // unit's own register that the synchronizer samples, because a reset of that register
  // alone can move it where ring_free does not.
  function automatic bit [3:0] gray(bit [3:0] value);
    return value ^ (value >> 1);
  endfunction

  bit [3:0] free_last[2];
  bit [3:0] capture_last[2];
  bit free_sampled = 0;

  always @(posedge clk) begin
    int bits;
    for (int s = 0; s < 2; s++) begin
      bits = $countones(gray(ring_free[s]) ^ gray(free_last[s]));
      if (free_sampled && bits > 1)
        repeated_error(FREE_GRAY, s,
                       $sformatf("slot %0d: ring_free went from %0d to %0d in one clk_core cycle, Gray %04b to %04b (%0d bits)",
                                 s, free_last[s], ring_free[s], gray(free_last[s]), gray(ring_free[s]), bits));
      free_last[s] = ring_free[s];

      bits = $countones(free_gray_core[s] ^ capture_last[s]);
      if (CAPTURE_PROBES && free_sampled && bits > 1)
        repeated_error(CAPTURE_GRAY, s,
                       $sformatf("slot %0d: capture unit %0d's free_gray_core went from %04b to %04b in one clk_core cycle (%0d bits)",
                                 s, sensor_of[s], capture_last[s], free_gray_core[s], bits));
      capture_last[s] = free_gray_core[s];
    end
    free_sampled = 1;
  end

  // RING_FREE THROUGH AN ENGINE RESET

  // The capture unit sees the engine reset up to three PCLK edges late and compares ring_free
  // at every row start until then, so ring_free must keep the value it had at the assertion
  // until 256 clk_core cycles after the release. A change made by the edge after the last of
  // them is first seen a cycle later, so 257 samples after the release are checked.
  localparam int FREE_HOLD_CYCLES = 256;
  bit [3:0] free_at_reset[2];
  bit free_holding = 0;
  int cycles_released = 0;

  always @(negedge rst_n) begin
    free_at_reset = '{ring_free[0], ring_free[1]};
    free_holding = 1;
    cycles_released = 0;
  end

  always @(posedge clk) begin
    if (!rst_n && !free_holding) begin
      free_at_reset = '{ring_free[0], ring_free[1]};
      free_holding = 1;
      cycles_released = 0;
    end
    if (free_holding) begin
      for (int s = 0; s < 2; s++)
        if (ring_free[s] != free_at_reset[s])
          repeated_error(FREE_HOLD, s,
                         $sformatf("slot %0d: ring_free went from %0d at the engine reset to %0d %s", s,
                                   free_at_reset[s], ring_free[s],
                                   rst_n ? $sformatf("%0d cycles after its release", cycles_released)
                                         : "during the reset"));
      if (rst_n) cycles_released++;
      if (cycles_released > FREE_HOLD_CYCLES) free_holding = 0;
    end
  end

  always @(posedge clk) begin
    int s, sensor, layer, frame, height, slot, index, missing;
    longint row_index;
    cycle++;
    height = (top_image != null) ? top_image.height_in() : 1;

    if (!rst_n) begin
      for (s = 0; s < 2; s++) begin
        live[s] = 0;
        up_before[s] = 0;
        up_fall_cycle[s] = -1;
        read_valid[s][0] = 0;
        read_valid[s][1] = 0;
      end
    end else begin
      for (s = 0; s < 2; s++) begin
        sensor = sensor_of[s];

        // Binned bytes read two cycles ago
        if (read_valid[s][1])
          top_binned.check(sensor, generation[s], read_frame[s][1], read_row[s][1],
                           read_index[s][1], ring_data[s]);
        read_valid[s][1] = read_valid[s][0];
        read_frame[s][1] = read_frame[s][0];
        read_row[s][1] = read_row[s][0];
        read_index[s][1] = read_index[s][0];

        // Joins, drops and clears
        // A join follows the VSYNC at which a restarted sensor begins its new generation.
        // The capture unit starts its row count at 0 when the stream joins, so the rows
        // released must be back at 0 by the time the stream comes up.
        if (stream_up[s] && !up_before[s] && ring_free[s] != 0)
          error($sformatf("slot %0d: ring_free is %0d when the stream comes up, not 0", s,
                          ring_free[s]));
        if (stream_up[s] && !up_before[s]) begin
          generation[s] = top_sensor_generation[sensor];
          top_generation[sensor] = generation[s];
          live[s] = 1;
          live_join[s] = join_frame[s];
          up_fall_cycle[s] = -1;
          rows_total[s] = 0;
          freed_total[s] = 0;
        end
        if (!stream_up[s] && up_before[s]) up_fall_cycle[s] = cycle;
        if (stream_clear[s]) begin
          if (sensor_of[s] == trace_sensor)
            $display("TRACE: %0.3f us: engine %0d slot %0d cleared", $time / 1.0e6, ENGINE, s);
          live[s] = 0;
          up_fall_cycle[s] = -1;
        end else if (up_fall_cycle[s] >= 0 && cycle - up_fall_cycle[s] > 64) begin
          error($sformatf("slot %0d: no stream_clear within 64 cycles of stream_up falling", s));
          up_fall_cycle[s] = -1;
        end
        up_before[s] = stream_up[s];

        // Ring counters in rows since the join
        if (stream_up[s]) begin
          rows_total[s] += 4'(ring_rows[s] - rows_before[s]);
          freed_total[s] += 4'(ring_free[s] - free_before[s]);
          if (freed_total[s] > rows_total[s] || rows_total[s] - freed_total[s] > 4)
            repeated_error(RING_COUNT, s, $sformatf("slot %0d: %0d rows received, %0d released", s,
                                                    rows_total[s], freed_total[s]));
          if (rows_total[s] - freed_total[s] > outstanding_peak[s])
            outstanding_peak[s] = int'(rows_total[s] - freed_total[s]);

          // The addressed slot holds row freed + ((slot - freed) mod 4) if that row is held
          slot = int'(ring_addr[s][10:9]);
          index = int'(ring_addr[s][8:0]);
          row_index = freed_total[s] + longint'((slot - int'(freed_total[s] % 4) + 4) % 4);
          read_valid[s][0] = row_index < rows_total[s] && index < 3 * top_image.width_in();
          read_frame[s][0] = int'(live_join[s]) + int'(row_index / height);
          read_row[s][0] = int'(row_index % height);
          read_index[s][0] = index;
        end else begin
          read_valid[s][0] = 0;
        end
        rows_before[s] = ring_rows[s];
        free_before[s] = ring_free[s];
      end

      // Rows written
      if (wr_valid) begin
        s = int'(wr_stream);
        layer = int'(wr_layer);
        frame = int'(wr_frame);
        if (!live[s]) begin
          error($sformatf("slot %0d: write for a cleared slot (frame %0d layer %0d row %0d)", s,
                          frame, layer, wr_row));
        end else if (frame < int'(live_join[s])) begin
          error($sformatf("slot %0d: write for frame %0d before the join frame %0d", s, frame,
                          live_join[s]));
        end else begin
          if (wr_last != (layer == top_image.layer_count - 1))
            error($sformatf("wr_last %0d on layer %0d", wr_last, layer));
          for (int b = 0; b < 2; b++)
            if (wr_mask[b] && top_board.put(sensor_of[s] + 8 * generation[s], frame, layer, int'(wr_row),
                                             int'(wr_x), int'(wr_channel) + b, wr_data[8*b +: 8], cycle) &&
                sensor_of[s] == trace_sensor)
              $display("TRACE: %0.3f us: engine %0d slot %0d frame %0d layer %0d row %0d written",
                       $time / 1.0e6, ENGINE, s, frame, layer, wr_row);
        end
      end

      // Frame ends
      if (frame_done) begin
        s = int'(frame_done_stream);
        frame = int'(frame_done_frame);
        if (!live[s]) begin
          error($sformatf("slot %0d: frame_done for frame %0d of a cleared slot", s, frame));
        end else if (top_done_time.exists(frame_key(sensor_of[s], generation[s], frame))) begin
          error($sformatf("slot %0d: second frame_done for frame %0d", s, frame));
        end else begin
          // frame_done marks the last row of the last layer. A row of an earlier layer that no
          // later layer reads, as with a 1x1 stride-2 layer after it, may still follow, and the
          // closing checks require every row of the frame.
          top_done_time[frame_key(sensor_of[s], generation[s], frame)] = $time;
          layer = top_image.layer_count - 1;
          missing = 0;
          for (int r = 0; r < top_image.layers[layer].height_out; r++)
            missing += !top_board.row_complete(sensor_of[s] + 8 * generation[s], frame, layer, r);
          if (missing > 0)
            error($sformatf("slot %0d: frame_done for frame %0d with %0d rows of the last layer missing", s,
                            frame, missing));
        end
      end
    end
  end

endmodule
