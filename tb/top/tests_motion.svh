  // MOTION GATE

  localparam bit [23:0] MOTION_CONTROL = 24'hE0;
  localparam bit [31:0] MOTION_RESET = 32'h0000_0100;

  // Gate settings of the case, and its verdicts and run list from motion.txt
  bit motion_case = 0;
  bit [5:0] motion_case_enable, motion_case_range, motion_case_wake, motion_case_mask;
  bit [1:0] motion_case_shift;
  bit motion_verdict[string];           // key stream/frame, judged against the frame before
  bit motion_case_run[string];
  bit [31:0] motion_network_words[string][4];   // network records of the frames the case skips
  int motion_wake_frame[6] = '{default: -1};    // first waking frame and the frames it holds
  int motion_held_first[6], motion_held_last[6];
  int motion_values = 0;                // V lines

  function automatic bit [31:0] motion_register();
    return {2'b00, motion_case_wake, 2'b00, motion_case_range, 6'd0, motion_case_shift, 2'b00,
            motion_case_enable};
  endfunction

  function automatic string motion_key(int stream, int frame);
    return $sformatf("%0d/%0d", stream, frame);
  endfunction

  function automatic bit motion_load(string path);
    int fd, line_number = 0, stream, frame, first, second;
    bit [31:0] words[4];
    string line, kind, key;
    bit parsed;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0) continue;
      kind = line.substr(0, 0);
      case (kind)
        "F": begin
          parsed = $sscanf(line, "F %d %d %d %d", stream, frame, first, second) == 4;
          motion_verdict[motion_key(stream, frame)] = first != 0;
          motion_case_run[motion_key(stream, frame)] = second != 0;
        end
        "V": begin
          parsed = $sscanf(line, "V %d %d %d %d %d", stream, frame, first, second, words[0]) == 5;
          motion_values++;
        end
        "N": begin
          parsed = $sscanf(line, "N %d %d %h %h %h %h", stream, frame, words[0], words[1], words[2],
                           words[3]) == 6;
          key = motion_key(stream, frame);
          for (int w = 0; w < 4; w++) motion_network_words[key][w] = words[w];
        end
        "W": begin
          parsed = $sscanf(line, "W %d %d %d %d", stream, frame, first, second) == 4 && stream < 6;
          if (parsed) begin
            motion_wake_frame[stream] = frame;
            motion_held_first[stream] = first;
            motion_held_last[stream] = second;
          end
        end
        default: parsed = 0;
      endcase
      if (!parsed) begin
        tb_error($sformatf("%s:%0d: unparsed line", path, line_number));
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    if (motion_verdict.size() == 0) begin
      tb_error($sformatf("%s holds no verdicts", path));
      return 0;
    end
    return 1;
  endfunction

  // ENABLE OVER TIME

  // ENABLE after each change, uncertain from `from` to `to`.
  typedef struct {
    longint from;
    longint to;
    bit [5:0] value;
  } motion_change_t;
  motion_change_t motion_changes[$];

  function automatic void motion_enable_change(longint from, longint to, bit [5:0] value);
    motion_change_t change;
    change.from = from;
    change.to = to;
    change.value = value;
    motion_changes.push_back(change);
  endfunction

  // ENABLE as the capture unit samples it at a VSYNC fall, or -1 near a change. A sample
  // takes two flops of PCLK, and the fall is predicted from the frame's first pixel.
  function automatic int motion_enable_at(int sensor, longint moment);
    int value = 0;
    longint margin = 2_000_000 + longint'(0.03 * motion_vsync_lead());
    foreach (motion_changes[i]) begin
      if (moment >= motion_changes[i].from - margin && moment <= motion_changes[i].to + margin)
        return -1;
      if (moment > motion_changes[i].to) value = motion_changes[i].value[sensor];
    end
    return value;
  endfunction

  // Time from the VSYNC fall to the first pixel of a frame
  function automatic real motion_vsync_lead();
    real pclk_ps = 1.0e12 / top_case.get("pclk_hz").atoreal();
    int lines = top_case.get("frame_lines").atoi() - top_case.get("vsync_last_line").atoi() - 1;
    return pclk_ps * (lines * top_case.get("line_pclk").atoi() + top_case.get("href_start").atoi());
  endfunction

  // DISTURBANCES

  // A stream that was disturbed joins again at the first frame after it that has a record.
  window_t motion_windows[$];

  function automatic void motion_disturb(bit [5:0] sensors, longint from, longint to);
    window_t window;
    for (int s = 0; s < 6; s++)
      if (sensors[s]) begin
        window.sensor = s;
        window.from = from;
        window.to = to;
        motion_windows.push_back(window);
        excuse(s, from - DEADLINE, to);
      end
  endfunction

  // RECORDS

  int motion_last_frame[6] = '{default: -1};
  int motion_last_generation[6] = '{default: -1};
  bit motion_last_skipped[6];
  int motion_first_waking[6] = '{default: -1};
  longint motion_skip_worst = 0;
  int motion_skip_arrivals = 0;

  always @(negedge dut.u_clocks.rst_ctrl_n) if (reset_n) motion_wake_mask = 0;

  // A stream's records arrive in frame order.
  function automatic void motion_arrived(int sensor, int generation, int frame, bit [31:0] word0,
                                         bit wake, string key);
    if (!motion_case) return;
    if (generation == motion_last_generation[sensor] && frame <= motion_last_frame[sensor])
      tb_error($sformatf("record of stream %0d frame %0d arrived after the record of frame %0d",
                         sensor, frame, motion_last_frame[sensor]));
    motion_last_generation[sensor] = generation;
    motion_last_frame[sensor] = frame;
    motion_last_skipped[sensor] = word0[11];
    if (wake && motion_first_waking[sensor] < 0) motion_first_waking[sensor] = frame;
    if (word0[11]) begin
      motion_skip_arrivals++;
      if (top_last_pixel.exists(key) && $time - top_last_pixel[key] > motion_skip_worst)
        motion_skip_worst = $time - top_last_pixel[key];
    end
  endfunction

  function automatic bit motion_skipped(string key);
    return read_words.exists(key) && read_words[key][0][11];
  endfunction

  // The expected words of a record: the case's, or, where the gate judged a frame otherwise
  // because a disturbance changed its references, that frame's network record or a skip
  // record built here. MOTION of a skip record is judged in motion_final_checks.
  function automatic void motion_expected_words(string model_key, bit [31:0] word0,
                                                output bit [31:0] expected[4]);
    int stream = int'(word0[3:0]);
    for (int w = 0; w < 4; w++) expected[w] = records.words[model_key][w];
    if (!motion_case || stream > 5) return;
    if (!word0[11] && expected[0][11]) begin
      if (motion_network_words.exists(model_key))
        for (int w = 0; w < 4; w++) expected[w] = motion_network_words[model_key][w];
    end else if (word0[11] && (!expected[0][11] || expected[0][12] != word0[12])) begin
      expected[0] = expected[0] & 32'hFFFF_060F | 32'h800;
      expected[0][12] = word0[12];
      expected[0][8] = word0[12] && motion_case_wake[stream] && motion_case_mask[stream];
      for (int w = 1; w < 4; w++) expected[w] = 0;
    end
  endfunction

  function automatic bit motion_model_wake(string model_key, bit [31:0] word0);
    bit [31:0] expected[4];
    motion_expected_words(model_key, word0, expected);
    return expected[0][8];
  endfunction

  // SETTINGS AT THE START

  task automatic motion_setup();
    bit [31:0] value;
    if (test_name == "top_motion_off") begin
      // Every field but ENABLE away from its reset value, which must change nothing
      reg_write(MOTION_CONTROL, 32'hFF3F_FF00);
      expect_register(MOTION_CONTROL, 32'h3F3F_0300, 32'hFFFF_FFFF, "with ENABLE clear");
      motion_wake_mask = 6'h3F;
    end
    if (!top_case.has("motion_enable")) begin
      if (test_name inside {"top_motion_still", "top_motion_onset", "top_motion_moving",
                            "top_motion_disturb", "top_motion_flicker"})
        tb_error($sformatf("%s needs a case made with the motion gate", test_name));
      return;
    end
    motion_case = 1;
    motion_case_enable = 6'(top_case.get("motion_enable").atoi());
    motion_case_shift = 2'(top_case.get("motion_shift").atoi());
    motion_case_range = 6'(top_case.get("motion_range").atoi());
    motion_case_wake = 6'(top_case.get("motion_wake").atoi());
    motion_case_mask = 6'(top_case.get("wake_stream_mask").atoi());
    if (!motion_load({top_case_dir, "/motion.txt"})) return;

    // The network's rows of frames that the case skips, run here after a disturbance
    if (test_name == "top_motion_disturb" && !top_expected.load({top_case_dir, "/skipped_rows.txt"}))
      return;

    reg_write(WAKE_STREAM_MASK, motion_case_mask);
    reg_write(MOTION_CONTROL, motion_register());
    expect_register(MOTION_CONTROL, motion_register(), 32'hFFFF_FFFF, "as the case sets it");
    motion_wake_mask = motion_case_wake;
    motion_enable_change(0, $time, motion_case_enable);
    $display("NOTE: MOTION_CONTROL %08x, WAKE_STREAM_MASK %02x, %0d verdicts, %0d tile values, %0d skipped frames",
             motion_register(), motion_case_mask, motion_verdict.size(), motion_values,
             motion_network_words.size());

    // The full-size case counts lane use with the long run's counters
    if (test_name == "top_full") long_active = 1;
  endtask

  // RUN LIST AT THE END

  int motion_runs[6], motion_skips[6], motion_moving_skips[6], motion_anchors, motion_unjudged;

  function automatic bit motion_rows_written(ref bit seen[string], input int sensor, int generation,
                                             int frame);
    if (seen.exists(motion_key(sensor + 8 * generation, frame))) return 1;
    if (top_done_time.exists(frame_key(sensor, generation, frame))) return 1;
    for (int row = 0; row < top_image.height_in(); row++)
      if (top_binned.seen.exists(row_key(sensor + 8 * generation, frame, -1, row))) return 1;
    return 0;
  endfunction

  // Every frame that a disturbance leaves alone is judged by the rule, with ENABLE as it was
  // at the frame's VSYNC fall: the first frame with a record after a disturbance joins and
  // runs with the next, and any later frame runs when ENABLE is clear, the frame before
  // moved or its number is a multiple of 8. A skipped frame's record carries the case's
  // verdict as MOTION, and no row, binned read or frame_done of it is seen.
  task automatic motion_final_checks();
    bit seen[string];
    real line_time = line_ps;
    if (!motion_case) return;
    phase = "motion gate checks";
    foreach (top_board.rows[k]) seen[motion_key(top_board.rows[k].stream, top_board.rows[k].frame)] = 1;

    for (int s = 0; s < 6; s++)
      for (int g = 0; g <= top_sensor_generation[s]; g++) begin
        bit anchor_pending = 1;
        bit force_next = 0;
        longint end_before = -1;
        for (int f = 0; f < frames; f++) begin
          string key = frame_key(s, g, f);
          string model_key = motion_key(s, f);
          longint start_at, end_at, fall;
          bit disturbed = 0, gap = 0, skipped, ran, expect_run;
          int enable;
          if (!top_last_pixel.exists(key) || !top_first_pixel.exists(key)) continue;
          fall = top_first_pixel[key] - longint'(motion_vsync_lead());
          start_at = fall - longint'(2.0 * line_time);
          end_at = top_last_pixel[key] + 20_000_000;
          foreach (motion_windows[w])
            if (motion_windows[w].sensor == s) begin
              if (motion_windows[w].from <= end_at && motion_windows[w].to >= start_at) disturbed = 1;
              if (motion_windows[w].to < start_at && motion_windows[w].from > end_before) gap = 1;
            end
          end_before = end_at;
          skipped = motion_skipped(key);
          ran = read_words.exists(key) && !skipped;
          if (disturbed || gap) begin
            anchor_pending = 1;
            force_next = 0;
          end
          if (disturbed || !motion_verdict.exists(model_key)) begin
            motion_unjudged++;
            continue;
          end

          if (anchor_pending) begin
            if (!ran && !skipped) begin
              motion_unjudged++;
              continue;
            end
            expect_run = 1;
            anchor_pending = 0;
            force_next = 1;
            motion_anchors++;
          end else begin
            enable = motion_enable_at(s, fall);
            if (enable < 0) begin
              motion_unjudged++;
              force_next = 0;
              continue;
            end
            expect_run = force_next || !enable || motion_verdict[motion_key(s, f - 1)] || f % 8 == 0;
            force_next = 0;
          end

          if (!ran && !skipped) begin
            if (required(s, g, f)) tb_error($sformatf("frame %s: no record, the gate %s it", key,
                                                      expect_run ? "runs" : "skips"));
            motion_unjudged++;
            continue;
          end
          if (expect_run && skipped)
            tb_error($sformatf("frame %s: skip record, the run list runs the frame", key));
          if (!expect_run && ran)
            tb_error($sformatf("frame %s: network record, the run list skips the frame", key));
          if (skipped) begin
            motion_skips[s]++;
            if (read_words[key][0][12]) motion_moving_skips[s]++;
            if (!expect_run && read_words[key][0][12] != motion_verdict[model_key])
              tb_error($sformatf("frame %s: MOTION %0d, the model's verdict is %0d", key,
                                 read_words[key][0][12], motion_verdict[model_key]));
            if (motion_rows_written(seen, s, g, f))
              tb_error($sformatf("frame %s: skipped, but rows, binned reads or frame_done were seen", key));
          end else begin
            motion_runs[s]++;
          end
        end
      end

    for (int s = 0; s < 6; s++)
      $display("NOTE: stream %0d: %0d run frames, %0d skipped (%0d with MOTION) judged by the run list",
               s, motion_runs[s], motion_skips[s], motion_moving_skips[s]);
    $display("NOTE: %0d joins after a disturbance or at a start, %0d frames not judged, %0d skip records arrived, the latest %0.4f ms after its last pixel",
             motion_anchors, motion_unjudged, motion_skip_arrivals, motion_skip_worst / 1.0e9);
    if (motion_runs.sum() == 0) tb_error("no run frame judged");
    motion_test_checks();
  endtask

  function automatic bit motion_case_runs_all(int s);
    for (int f = 0; f < frames; f++)
      if (motion_case_run.exists(motion_key(s, f)) && !motion_case_run[motion_key(s, f)]) return 0;
    return 1;
  endfunction

  // Checks of each test on the run list as judged
  task automatic motion_test_checks();
    int all_runs = 0;
    case (test_name)
      "top_motion_still":
        for (int s = 0; s < 6; s++) begin
          int expected_runs = 2 + (frames - 1) / 8;
          for (int f = 0; f < frames; f++)
            if (motion_case_run[motion_key(s, f)] != (f < 2 || f % 8 == 0))
              tb_error($sformatf("the case runs stream %0d frame %0d as %0d, a still scene runs only J, J + 1 and multiples of 8",
                                 s, f, motion_case_run[motion_key(s, f)]));
          if (motion_runs[s] != expected_runs || motion_skips[s] != frames - expected_runs)
            tb_error($sformatf("stream %0d: %0d runs and %0d skips judged, expected %0d and %0d", s,
                               motion_runs[s], motion_skips[s], expected_runs, frames - expected_runs));
        end
      "top_motion_moving": begin
        if (motion_runs.sum() <= 12 || motion_skips.sum() == 0 || motion_moving_skips.sum() == 0)
          tb_error($sformatf("%0d runs after the joins, %0d skips and %0d skips with MOTION, all three are needed",
                             motion_runs.sum() - 12, motion_skips.sum(), motion_moving_skips.sum()));
      end
      "top_motion_flicker": begin
        for (int s = 0; s < 6; s++)
          if (motion_case_runs_all(s)) begin
            all_runs++;
            if (motion_skips[s] != 0 || motion_runs[s] != frames)
              tb_error($sformatf("stream %0d: the bands move every frame, %0d of %0d frames ran", s,
                                 motion_runs[s], frames));
          end else if (motion_skips[s] == 0) begin
            tb_error($sformatf("stream %0d: no frame skipped", s));
          end
        if (all_runs == 0 || all_runs == 6)
          tb_error($sformatf("%0d streams run every frame, the case needs some of each", all_runs));
      end
      "top_motion_disturb":
        if (motion_anchors < 6 + 2 * 6 + 2)
          tb_error($sformatf("%0d joins judged, the disturbances should give at least 20", motion_anchors));
      "top_full": motion_full_checks();
      default: ;
    endcase
  endtask

  // FULL-SIZE CASE

  // Nothing disturbs the full-size case, so every frame is judged and each stream's counts
  // equal those of the case's run list.
  task automatic motion_full_checks();
    int forced = 0, skip_falls = 0, skip_already_low = 0;
    longint engine_macs[3] = '{default: 0};
    longint cycles;
    int engine;

    // EVERY FRAME
    for (int s = 0; s < 6; s++)
      for (int f = 0; f < frames; f++) begin
        string key = frame_key(s, 0, f);
        string model_key = motion_key(s, f);
        string kind = "run", model_kind = "run";
        bit skipped = motion_skipped(key);
        if (!log_time.exists(key) || !top_last_pixel.exists(key) || !motion_case_run.exists(model_key))
          continue;
        if (skipped) kind = read_words[key][0][12] ? "skip with MOTION" : "skip";
        if (!motion_case_run[model_key]) model_kind = "skip";
        if (motion_verdict[model_key]) model_kind = {model_kind, ", moving"};
        $display("NOTE: stream %0d frame %0d: %s (model %s), log %0.4f ms, WAKE_N %s ms", s, f, kind, model_kind,
                 (log_time[key] - top_last_pixel[key]) / 1.0e9,
                 wake_time.exists(key) ? $sformatf("%0.4f", (wake_time[key] - top_last_pixel[key]) / 1.0e9) : "-");
        if (!skipped && f > 1 && f % 8 == 0 && !motion_verdict[motion_key(s, f - 1)]) forced++;
        if (skipped && expect_wake.exists(key) && expect_wake[key] && wake_time.exists(key)) begin
          if (wake_already_low.exists(key)) skip_already_low++;
          else skip_falls++;
        end
      end

    // COUNTS AGAINST THE RUN LIST
    for (int s = 0; s < 6; s++) begin
      int model_runs = 0, model_skips = 0, model_moving = 0;
      for (int f = 0; f < frames; f++) begin
        string model_key = motion_key(s, f);
        if (!motion_case_run.exists(model_key)) continue;
        if (motion_case_run[model_key]) begin
          model_runs++;
        end else begin
          model_skips++;
          model_moving += int'(motion_verdict[model_key]);
        end
      end
      $display("NOTE: stream %0d: %0d run, %0d skipped, %0d with MOTION, the model %0d, %0d and %0d", s,
               motion_runs[s], motion_skips[s], motion_moving_skips[s], model_runs, model_skips, model_moving);
      if (motion_runs[s] != model_runs || motion_skips[s] != model_skips || motion_moving_skips[s] != model_moving)
        tb_error($sformatf("stream %0d: %0d run, %0d skipped and %0d with MOTION, the model's run list has %0d, %0d and %0d",
                           s, motion_runs[s], motion_skips[s], motion_moving_skips[s], model_runs, model_skips,
                           model_moving));
    end
    if (motion_unjudged != 0) tb_error($sformatf("%0d frames not judged in an undisturbed run", motion_unjudged));
    if (motion_moving_skips.sum() == 0 || forced == 0 || skip_falls == 0)
      tb_error($sformatf("%0d skips with MOTION, %0d forced runs and %0d WAKE_N falls on a skip record, each is needed",
                         motion_moving_skips.sum(), forced, skip_falls));
    $display("NOTE: %0d forced runs after a still frame, WAKE_N fell for %0d skip records (%0d more while already low)",
             forced, skip_falls, skip_already_low);

    // LANE USE
    if (!INNER_PROBES) return;
    foreach (top_board.rows[key])
      if (top_board.rows[key].done) begin
        engine = (top_board.rows[key].stream % 8) % 3;
        engine_macs[engine] += layer_row_macs(top_board.rows[key].layer);
      end
    for (int e = 0; e < 3; e++) begin
      cycles = long_task_cycles[e];
      $display("NOTE: engine %0d: %0d frames done, %0d task cycles, lane use %0.2f %%", e, long_frames_done[e],
               cycles, cycles ? 100.0 * real'(engine_macs[e]) / (32.0 * real'(cycles)) : 0.0);
    end
    $display("NOTE: lane use %0.2f %% of %0d MACs a frame", long_lane_use(), frame_macs());
    if (long_lane_use() < long_lane_use_min)
      tb_error($sformatf("lane use %0.2f %%, under %0.1f %%", long_lane_use(), long_lane_use_min));
  endtask

  // TESTS

  // Onset of bright objects in frame 12 of every stream. Streams 3 and 4 have WAKE set, so
  // their skip record wakes and freezes 10 to 13. The others wake on the network's record of
  // frame 13 and freeze 11 to 14, except stream 5, which WAKE_STREAM_MASK holds off.
  task automatic test_motion_onset();
    bit [31:0] value, frame_value;
    bit [5:0] waking = 0;
    int last = 0;
    for (int s = 0; s < 6; s++)
      if (motion_wake_frame[s] >= 0) begin
        waking[s] = 1;
        if (motion_held_last[s] > last) last = motion_held_last[s];
      end
    if (waking == 0) tb_error("the case has no waking frame");
    phase = "motion onset: waiting for the freezes";
    `WAIT_FOR((dut.frozen & waking) == waking, (last + 3) * frame_period_ps(), 1us, "freeze of every waking stream")
    wait_frames(0.5);
    reg_read(FREEZE_STATUS, value);
    if (value[5:0] != waking || value[21:16] != 0)
      tb_error($sformatf("FREEZE_STATUS %08x, streams %02x should be frozen whole", value, waking));
    for (int s = 0; s < 6; s++) begin
      if (!waking[s]) continue;
      if (motion_first_waking[s] != motion_wake_frame[s])
        tb_error($sformatf("stream %0d: first wake on frame %0d, the model wakes on %0d", s,
                           motion_first_waking[s], motion_wake_frame[s]));
      reg_read(FREEZE_FRAME0 + 4 * s, frame_value);
      if (int'(frame_value[15:0]) != motion_held_last[s] ||
          int'(frame_value[18:16]) != motion_held_last[s] - motion_held_first[s] + 1)
        tb_error($sformatf("FREEZE_FRAME%0d %08x, expected frames %0d to %0d held", s, frame_value,
                           motion_held_first[s], motion_held_last[s]));
      else
        $display("NOTE: stream %0d woke on frame %0d and holds frames %0d to %0d", s,
                 motion_wake_frame[s], motion_held_first[s], motion_held_last[s]);
      for (int f = motion_held_first[s]; f <= motion_held_last[s]; f++) compare_preroll(s, f);
    end
    if (dut.frozen & ~waking) tb_error($sformatf("streams %02x frozen without a wake", dut.frozen & ~waking));
  endtask

  function automatic int motion_sensor_line(int index);
    case (index)
      0: return sensor[0].u_model.line;
      1: return sensor[1].u_model.line;
      2: return sensor[2].u_model.line;
      3: return sensor[3].u_model.line;
      4: return sensor[4].u_model.line;
      default: return sensor[5].u_model.line;
    endcase
  endfunction

  // In mid frame of a frame that the gate skips, after a skipped frame
  function automatic bit motion_in_skip(int s);
    int f = sending_frame(s);
    string model_key = motion_key(s, f);
    return sensor_in_frame(s) && motion_sensor_line(s) >= 8 && motion_sensor_line(s) < 24 &&
           motion_last_skipped[s] && motion_last_frame[s] == f - 1 &&
           motion_last_generation[s] == top_sensor_generation[s] &&
           motion_case_run.exists(model_key) && !motion_case_run[model_key];
  endfunction

  task automatic motion_wait_skip(int s);
    `WAIT_FOR(motion_in_skip(s), 12.0 * frame_period_ps(), 1us, $sformatf("a skipped frame of sensor %0d", s))
    $display("NOTE: %0.3f us: sensor %0d in skipped frame %0d", $time / 1.0e6, s, sending_frame(s));
  endtask

  // Waits until a stream has a record of a frame begun after a moment.
  task automatic motion_wait_record_after(int s, longint moment, int count);
    int seen = 0;
    longint limit = $time + longint'((count + 6) * frame_period_ps());
    while (seen < count && $time < limit) begin
      seen = 0;
      for (int f = 0; f < frames; f++) begin
        string key = frame_key(s, top_sensor_generation[s], f);
        if (log_time.exists(key) && top_first_pixel.exists(key) && top_first_pixel[key] > moment) seen++;
      end
      if (seen < count) #10us;
    end
    if (seen < count)
      tb_error($sformatf("stream %0d: %0d records of frames begun after %0.3f us, %0d expected", s, seen,
                         moment / 1.0e6, count));
  endtask

  // Restarted sensors send about as many frames as the others have left.
  function automatic int motion_frames_left();
    return frames - sending_frame(0) > 12 ? frames - sending_frame(0) : 12;
  endfunction

  task automatic test_motion_disturb();
    bit [31:0] value;
    longint from, to;
    int reads_before;
    error_allowed = '{default: 4'b0110};
    error_allowed[4] = 4'hF;
    wait_first_records(6'h3F);

    // Sensor 4 stops in a skip and returns two frames later
    phase = "motion disturb: sensor stop";
    motion_wait_skip(4);
    from = $time;
    clock_on[4] = 0;
    wait_frames(2.0);
    sensor[4].u_model.restart_frames = motion_frames_left();
    clock_on[4] = 1;
    to = $time;
    motion_disturb(6'h10, from, to);
    motion_wait_record_after(4, to, 3);

    // clk_core in a skip of stream 0
    phase = "motion disturb: clk_core reset";
    motion_wait_skip(0);
    from = $time;
    reg_write(RESET_CONTROL, 32'h1);
    #5us;
    reg_write(RESET_CONTROL, 32'h0);
    `WAIT_FOR(dut.u_clocks.rst_core_n, 1_000_000, 1ns, "end of the clk_core reset")
    to = $time;
    motion_disturb(6'h3F, from, to);
    for (int s = 0; s < 6; s++) motion_wait_record_after(s, to, 3);

    // PCLK of sensor 2 in a skip, released in the same frame
    phase = "motion disturb: PCLK reset";
    motion_wait_skip(2);
    from = $time;
    reg_write(RESET_CONTROL, 32'h1 << 10);
    #2us;
    reg_write(RESET_CONTROL, 32'h0);
    to = $time;
    sensor[2].u_model.restart_frames = motion_frames_left();
    renumber[2]++;
    motion_disturb(6'h04, from, to);
    motion_wait_record_after(2, to, 3);

    // clk_hram in a skip of stream 1, which leaves the gate alone
    phase = "motion disturb: clk_hram reset";
    motion_wait_skip(1);
    reg_write(RESET_CONTROL, 32'h2);
    #5us;
    reg_write(RESET_CONTROL, 32'h0);
    `WAIT_FOR(dut.u_clocks.rst_hram_n, 1_000_000, 1ns, "end of the clk_hram reset")
    wait_frames(3.0);

    // clk_ctrl in a skip of stream 0: ENABLE falls with MOTION_CONTROL and every frame runs
    // from the next VSYNC fall until it is written again
    phase = "motion disturb: clk_ctrl reset";
    motion_wait_skip(0);
    reads_before = u_flash.reads;
    ctrl_reset_window = 1;
    from = $time;
    ctrl_reset_write();
    `WAIT_FOR(!dut.u_clocks.rst_ctrl_n, 1_000_000, 1ns, "clk_ctrl reset")
    motion_enable_change(from, $time + 1_000_000, 6'h00);
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n, 1_000_000, 1ns, "end of the clk_ctrl reset")
    #1us;
    ctrl_reset_window = 0;
    expect_register(MOTION_CONTROL, MOTION_RESET, 32'hFFFF_FFFF, "after the clk_ctrl reset");
    reg_read(LOG_DROPPED, value);
    if (int'(value[7:0]) != xfer_dropped % 256)
      tb_error($sformatf("LOG_DROPPED %0d, the crossing dropped %0d", value[7:0], xfer_dropped));
    wait_loaded(60000);
    if (u_flash.reads <= reads_before) tb_error("the image was not read again after the clk_ctrl reset");
    to = $time;
    motion_disturb(6'h3F, from, to);
    for (int s = 0; s < 6; s++) motion_wait_record_after(s, to, 4);
    from = $time;
    reg_write(MOTION_CONTROL, motion_register());
    motion_enable_change(from, $time, motion_case_enable);
    motion_wake_mask = motion_case_wake;
    $display("NOTE: MOTION_CONTROL written again at %0.3f us", $time / 1.0e6);

    // Stream 1, the stopped sensor's partner, frozen after skips: its pre-roll holds the
    // raw frames
    phase = "motion disturb: pre-roll";
    wait_frames(3.0);
    reg_write(FREEZE_CONTROL, 32'h02);
    `WAIT_FOR(dut.frozen[1], 1_000_000_000, 1us, "freeze of stream 1")
    reg_read(FREEZE_FRAME0 + 4, value);
    begin
      bit [31:0] status;
      int last, held;
      reg_read(FREEZE_STATUS, status);
      last = int'(value[15:0]) - (status[17] ? 1 : 0);
      held = int'(value[18:16]);
      if (held < 2) tb_error($sformatf("FREEZE_FRAME1 %08x: fewer than two frames held", value));
      for (int f = last - held + 1; f <= last; f++) compare_preroll(1, f);
    end
    reg_write(FREEZE_CONTROL, 32'h0200);
  endtask

  // MOTION_CONTROL across clk_ctrl resets: its write rule, a read whose request reaches
  // clk_ctrl in the first cycle after a RESET_CONTROL.CTRL reset ends, a write as early after
  // one as the host can send it, and a write held through RESET_N and aimed at the first cycle
  // after the stretched clk_ctrl reset. A write needs about 490 ns from CS# falling to its
  // request and the CTRL reset ends about 460 ns after CS# rises on its write, so a write
  // cannot reach the first cycle after that reset.
  bit motion_held_busy = 0;
  bit [7:0] motion_held_status;

  task automatic motion_held_write_start(bit [31:0] value);
    u_qspi.hold_address = MOTION_CONTROL;
    u_qspi.hold_edge = 22;
    motion_held_busy = 1;
    fork
      begin
        u_qspi.register_write(MOTION_CONTROL, value, motion_held_status);
        motion_held_busy = 0;
      end
    join_none
    `WAIT_FOR(u_qspi.holding, 100_000_000, 10ns, "held MOTION_CONTROL write")
    u_qspi.hold_edge = 0;
  endtask

  task automatic motion_held_write_finish();
    u_qspi.holding = 0;
    `WAIT_FOR(!motion_held_busy, 10_000_000, 10ns, "end of the held MOTION_CONTROL write")
  endtask

  task automatic test_motion_first_access();
    bit [31:0] value;
    bit [7:0] status;
    longint read_delay, held_delay, release_after, target, offset, let_go;
    int read_hits = 0, write_hits = 0;
    phase = "ctrl reset first access: MOTION_CONTROL";
    expect_register(MOTION_CONTROL, MOTION_RESET, 32'hFFFF_FFFF, "after RESET_N");
    reg_write(MOTION_CONTROL, 32'hFF3F_FF3F);
    expect_register(MOTION_CONTROL, 32'h3F3F_033F, 32'hFFFF_FFFF, "written with ENABLE clear");
    reg_write(MOTION_CONTROL, 32'h0000_0200);
    expect_register(MOTION_CONTROL, 32'h003F_0300, 32'hFFFF_FFFF, "written with ENABLE set before");
    reg_write(MOTION_CONTROL, 32'h0012_0200);
    expect_register(MOTION_CONTROL, 32'h0012_0200, 32'hFFFF_FFFF, "written with ENABLE clear");

    // Delays from CS# falling to a read's request, and from letting a held write go to its
    // request
    reg_read(MOTION_CONTROL, value);
    read_delay = first_request_time - cs_fall_time;
    motion_held_write_start(32'h0012_0200);
    let_go = $time;
    motion_held_write_finish();
    held_delay = first_request_time - let_go;
    ctrl_reset_write();
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > cs_rise_time, 2_000_000, 1ns, "end of the clk_ctrl reset")
    release_after = ctrl_release_time - cs_rise_time;
    #2us;
    $display("NOTE: a MOTION_CONTROL read reaches clk_ctrl %0d ns after CS# falls, a held write %0d ns after it is let go",
             read_delay / 1000, held_delay / 1000);

    // A read in the first cycle after RESET_CONTROL.CTRL
    for (int attempt = 0; attempt < 8 && read_hits == 0; attempt++) begin
      phase = $sformatf("ctrl reset first access: MOTION_CONTROL read, attempt %0d", attempt);
      reg_write(MOTION_CONTROL, 32'h2A15_0315);
      ctrl_reset_write();
      target = cs_rise_time + release_after - read_delay + CTRL_PERIOD;
      if (target > $time) #(target - $time);
      u_qspi.register_read(MOTION_CONTROL, value, status);
      offset = first_request_time - ctrl_release_time;
      $display("NOTE: attempt %0d: MOTION_CONTROL read request %0d ns after clk_ctrl left reset, status %02x",
               attempt, offset / 1000, status);
      if (offset <= 0) begin
        if (status != IN_RESET)
          tb_error($sformatf("request %0d ns before the reset ended: status %02x", -offset / 1000, status));
      end else begin
        if (status != SERVED || value != MOTION_RESET)
          tb_error($sformatf("MOTION_CONTROL read after the clk_ctrl reset: status %02x, value %08x", status, value));
        if (offset < 2 * CTRL_PERIOD) read_hits++;
      end
      release_after += 3 * CTRL_PERIOD / 2 - offset;
      #2us;
    end

    // A write sent at once after RESET_CONTROL.CTRL
    phase = "ctrl reset first access: MOTION_CONTROL write after the CTRL reset";
    reg_write(MOTION_CONTROL, 32'h2A15_0315);
    ctrl_reset_write();
    u_qspi.register_write(MOTION_CONTROL, 32'h1B2A_0233, status);
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n, 2_000_000, 1ns, "end of the clk_ctrl reset")

    // The reset write's own request enters clk_ctrl after this write's CS# falls, so the
    // write's request is the latest one.
    offset = request_time - ctrl_release_time;
    $display("NOTE: MOTION_CONTROL write request %0d ns after the CTRL reset ended, status %02x", offset / 1000,
             status);
    if (offset <= 0 || status != SERVED)
      tb_error($sformatf("MOTION_CONTROL write %0d ns after the CTRL reset ended: status %02x", offset / 1000, status));
    expect_register(MOTION_CONTROL, 32'h1B2A_0233, 32'hFFFF_FFFF, "written just after the CTRL reset");

    // A write held through RESET_N and let go so that its request meets the first cycle after
    // clk_ctrl leaves reset
    phase = "ctrl reset first access: MOTION_CONTROL write after RESET_N";
    u_flash.cut_allowed = 1;
    release_after = -1;
    for (int attempt = 0; attempt < 10 && write_hits == 0; attempt++) begin
      longint rise;
      reg_write(MOTION_CONTROL, 32'h2A15_0315);
      motion_held_write_start(32'h1B2A_0233);
      reset_n = 0;
      #200ns;
      reset_n = 1;
      rise = $time;
      if (release_after < 0) begin
        `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > rise, 2_000_000, 1ns, "end of the clk_ctrl reset")
        release_after = ctrl_release_time - rise;
        $display("NOTE: clk_ctrl leaves reset %0d ns after RESET_N rises", release_after / 1000);
      end
      target = rise + release_after - held_delay + CTRL_PERIOD;
      if (target > $time) #(target - $time);
      motion_held_write_finish();
      `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > rise, 2_000_000, 1ns, "end of the clk_ctrl reset")
      offset = first_request_time - ctrl_release_time;
      status = motion_held_status;
      $display("NOTE: attempt %0d: held MOTION_CONTROL write request %0d ns after clk_ctrl left reset, status %02x",
               attempt, offset / 1000, status);
      #1us;
      if (offset <= 0) begin
        if (status != IN_RESET)
          tb_error($sformatf("write request %0d ns before the reset ended: status %02x", -offset / 1000, status));
        expect_register(MOTION_CONTROL, MOTION_RESET, 32'hFFFF_FFFF, "after a write answered IN_RESET");
      end else begin
        if (status != SERVED)
          tb_error($sformatf("MOTION_CONTROL write after RESET_N: status %02x", status));
        expect_register(MOTION_CONTROL, 32'h1B2A_0233, 32'hFFFF_FFFF, "written in the first cycles after RESET_N");
        if (offset < 2 * CTRL_PERIOD) write_hits++;
      end
      release_after += 3 * CTRL_PERIOD / 2 - offset;
      #2us;
    end
    if (read_hits == 0 || write_hits == 0)
      tb_error($sformatf("%0d MOTION_CONTROL reads and %0d writes reached clk_ctrl within two cycles of the reset ending",
                         read_hits, write_hits));
  endtask
