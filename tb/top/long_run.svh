  // LONG RUN SETTINGS

  localparam int LONG_STOP_SENSOR = 2;          // engine 2, slot 0, never wakes in the case
  localparam int LONG_PARTNER = 5;
  localparam longint LONG_CHUNK_PS = 182_045_000;  // one task of 16,384 clk_core cycles
  localparam real LONG_HOST_RATE = 20.0e6;      // pre-roll bytes a second
  localparam int LONG_BURST_UNITS = 128;
  real long_lane_use_min = 90.0;                // percent

  // Drifts cover both ends of the range, one band with both streams fast and one whose
  // streams slip past each other by a whole frame over the run.
  int long_drift[6] = '{20000, -20000, -10000, 18000, 5000, 12000};

  string long_summary_path = "";
  real long_stop_frames = 4.0;                  // frame times without PCLK
  int long_stop_at = -1;                        // frame of the sensor in which PCLK stops
  int long_restart_frames = -1;                 // frames sent after the restart
  bit long_active = 0;
  bit long_traffic_over = 0;
  longint long_start = 0;

  // CYCLED CASES

  // A case that gives distinct_frames sends last_frame + 1 frames, frame n showing file frame
  // n mod distinct_frames, so the expected rows and records of the later frames are copies.
  initial begin
    wait (top_case_ready);
    if (top_case.has("distinct_frames")) expand_cycled_case();
  end

  function automatic void copy_expected_row(int stream, int frame, int source_frame, int layer,
                                            int row);
    string source = row_key(stream, source_frame, layer, row);
    string target = row_key(stream, frame, layer, row);
    if (!top_expected.hex.exists(source)) return;
    top_expected.hex[target] = top_expected.hex[source];
    top_expected.byte_count[target] = top_expected.byte_count[source];
  endfunction

  function automatic void expand_cycled_case();
    int distinct = top_case.get("distinct_frames").atoi();
    int last = frames - 1;
    int copies = 0;
    bit [31:0] word;
    string source, target;
    for (int s = 0; s < 6; s++)
      for (int f = distinct; f <= last; f++) begin
        source = $sformatf("%0d/%0d", s, f % distinct);
        if (!records.words.exists(source)) continue;
        target = $sformatf("%0d/%0d", s, f);
        for (int w = 1; w < 4; w++) records.words[target][w] = records.words[source][w];
        word = records.words[source][0];
        word[31:16] = 16'(f);
        records.words[target][0] = word;
        for (int r = 0; r < top_image.height_in(); r++) copy_expected_row(s, f, f % distinct, -1, r);
        for (int l = 0; l < top_image.layer_count; l++)
          for (int r = 0; r < top_image.layers[l].height_out; r++)
            copy_expected_row(s, f, f % distinct, l, r);
        copies++;
      end
    tb_note($sformatf("case of %0d distinct frames sent as frames 0 to %0d, %0d stream frames copied",
                      distinct, last, copies));
  endfunction

  // LANE USE

  longint long_task_cycles[3];
  longint long_mac_cycles[3];
  int long_frames_done[3];

`ifndef AQ_NETLIST
  always @(posedge dut.clk_core) if (long_active) begin
    long_task_cycles[0] += longint'(dut.u_engine0.u_issue.running);
    long_task_cycles[1] += longint'(dut.u_engine1.u_issue.running);
    long_task_cycles[2] += longint'(dut.u_engine2.u_issue.running);
    long_mac_cycles[0] += longint'(dut.u_engine0.u_issue.mac_cycle);
    long_mac_cycles[1] += longint'(dut.u_engine1.u_issue.mac_cycle);
    long_mac_cycles[2] += longint'(dut.u_engine2.u_issue.mac_cycle);
    long_frames_done[0] += int'(dut.u_engine0.frame_done);
    long_frames_done[1] += int'(dut.u_engine1.frame_done);
    long_frames_done[2] += int'(dut.u_engine2.frame_done);
  end
`endif

  // HYPERRAM TRACKING
  // Chains of probe rounds started, and falls of the trainer's ready, while the traffic runs
  int long_track_chains = 0;
  int long_trainer_falls = 0;
  bit long_tracking_was = 0;
  bit long_ready_was = 0;

`ifndef AQ_NETLIST
  always @(posedge dut.u_hram.u_train.clk) begin
    if (long_active) begin
      long_track_chains += int'(dut.u_hram.u_train.tracking && !long_tracking_was);
      long_trainer_falls += int'(!dut.u_hram.u_train.ready && long_ready_was);
    end
    long_tracking_was = dut.u_hram.u_train.tracking;
    long_ready_was = dut.u_hram.u_train.ready;
  end
`endif

  function automatic longint layer_row_macs(int layer);
    return longint'(top_image.layers[layer].width_out) * top_image.layers[layer].cout *
           top_image.layers[layer].k * top_image.layers[layer].k * top_image.layers[layer].cin;
  endfunction

  function automatic longint frame_macs();
    longint total = 0;
    for (int l = 0; l < top_image.layer_count; l++)
      total += layer_row_macs(l) * top_image.layers[l].height_out;
    return total;
  endfunction

  // The MACs of every row written, over 32 lanes in every cycle in which a task runs.
  function automatic real long_lane_use();
    longint macs = 0, cycles = 0;
    for (int l = 0; l < top_image.layer_count; l++) macs += layer_row_macs(l) * top_board.stats[l].rows;
    for (int e = 0; e < 3; e++) cycles += long_task_cycles[e];
    return cycles ? 100.0 * real'(macs) / (32.0 * real'(cycles)) : 0.0;
  endfunction

  // HOST PRE-ROLL READS

  longint long_served = 0;                      // data bytes of served units
  int long_walk_address = 0;
  int long_freezes = 0;
  int long_releases = 0;
  int long_frames_compared = 0;
  int long_frames_differ = 0;
  longint long_held_bytes = 0;
  int long_freeze_of[6];

  // Bursts keep the reads at the host's share: a burst waits while the bytes served so far
  // are ahead of the share.
  task automatic long_preroll_burst(int address, int units, ref byte unsigned data[$],
                                    input int wanted);
    bit [7:0] bytes[$];
    longint due;
    due = long_start + longint'(real'(long_served) / LONG_HOST_RATE * 1.0e12);
    if ($time < due) #(due - $time);
    u_qspi.preroll_read(24'(address), units, bytes);
    for (int u = 0; u < units; u++)
      if (bytes[17 * u] == SERVED) begin
        long_served += 16;
        for (int i = 1; i <= 16; i++) if (data.size() < wanted) data.push_back(bytes[17 * u + i]);
      end else if (bytes[17 * u] != EMPTY) begin
        tb_error($sformatf("pre-roll unit status %02x at %h", bytes[17 * u], address));
      end

    // A log read waiting for the bus gets it before the next burst.
    #100ns;
  endtask

  task automatic long_compare_held(int sensor, int frame);
    byte unsigned data[$];
    int address = (4 * sensor + frame % 4) * SLOT_BYTES;
    int bad = 0, first = -1, bursts = 0;
    while (data.size() < top_window_bytes && bursts < 4 * top_window_bytes / (16 * LONG_BURST_UNITS)) begin
      long_preroll_burst(address + data.size(), LONG_BURST_UNITS, data, top_window_bytes);
      bursts++;
    end
    if (data.size() < top_window_bytes) begin
      tb_error($sformatf("held frame %0d of sensor %0d: %0d bytes served in %0d bursts", frame, sensor,
                         data.size(), bursts));
      long_frames_differ++;
      return;
    end
    for (int i = 0; i < data.size(); i++)
      if (data[i] != raw_byte(sensor, frame * top_window_bytes + i)) begin
        if (first < 0) first = i;
        bad++;
      end
    long_frames_compared++;
    long_held_bytes += data.size();
    if (bad > 0) begin
      long_frames_differ++;
      tb_error($sformatf("held frame %0d of sensor %0d differs from the raw frame in %0d bytes, first at %0d",
                         frame, sensor, bad, first));
    end
  endtask

  // Reads the frames that a frozen stream holds, compares them with what its sensor sent, and
  // releases the stream.
  task automatic long_read_held(int sensor);
    bit [31:0] status, value;
    int last, held, generation;
    string woke;
    reg_read(FREEZE_STATUS, status);
    reg_read(FREEZE_FRAME0 + 4 * sensor, value);
    last = int'(value[15:0]);
    held = int'(value[18:16]);
    if (status[16 + sensor]) last--;
    long_freezes++;
    long_freeze_of[sensor]++;
    generation = top_sensor_generation[sensor];
    woke = frame_key(sensor, generation, int'(value[15:0]) - 1);
    if (!expect_wake.exists(woke) || !expect_wake[woke])
      tb_error($sformatf("stream %0d frozen at frame %0d, and frame %s did not wake", sensor,
                         value[15:0], woke));
    if (held < 1 || held > 4)
      tb_error($sformatf("stream %0d frozen at frame %0d holds %0d whole frames", sensor, value[15:0],
                         held));
    for (int f = last - held + 1; f <= last; f++) if (f >= 0) long_compare_held(sensor, f);

    reg_write(FREEZE_CONTROL, 32'h1 << (8 + sensor));
    long_releases++;
    #1us;
    reg_read(FREEZE_STATUS, status);
    if (status[sensor] || status[8 + sensor])
      tb_error($sformatf("FREEZE_STATUS %08x after the release of stream %0d", status, sensor));
  endtask

  // Held frames first, otherwise a walk through the map whose bytes are not checked, because
  // a slot that is being written reads as a mix of two frames.
  task automatic long_host_reader();
    bit [31:0] status;
    byte unsigned data[$];
    do begin
      reg_read(FREEZE_STATUS, status);
      if (!status[24]) #20us;
    end while (!status[24] && $time - long_start < 10_000_000_000);
    if (!status[24]) tb_error("FREEZE_STATUS shows the HyperRAM not ready 10 ms after the image loaded");
    while (!long_traffic_over) begin
      reg_read(FREEZE_STATUS, status);
      if (status[5:0] != 0) begin
        for (int s = 0; s < 6; s++) if (status[s]) long_read_held(s);
      end else begin
        data.delete();
        long_preroll_burst(long_walk_address, LONG_BURST_UNITS, data, 16 * LONG_BURST_UNITS);
        long_walk_address = (long_walk_address + data.size()) % MAP_BYTES;
      end
    end
  endtask

  // SENSOR STOP AND RESTART

  longint long_stopped = -1;
  longint long_flagged = -1;
  longint long_restarted = -1;
  longint long_rejoined = -1;
  int long_sent_before_stop = 0;

  task automatic long_stop_restart();
    bit [31:0] value;
    int target = LONG_STOP_SENSOR;
    int longest = top_image.longest_layer();
    longint limit;
    error_allowed[target] = 4'hF;

    // PCLK stops in the second half of a longest-layer row of the chosen frame. The row must
    // belong to that frame, because one of the frame before may still be running at its start.
    `WAIT_FOR(sending_frame(target) >= long_stop_at && sensor[LONG_STOP_SENSOR].u_model.in_frame,
              (long_stop_at + 2) * frame_period_ps(), 10us, $sformatf("frame %0d of sensor %0d", long_stop_at,
                                                                     target))
    limit = $time + longint'(frame_period_ps());
    do @(posedge dut.clk_core);
    while (!(dut.u_engine2.wr_valid && !dut.u_engine2.wr_stream && dut.u_engine2.wr_layer == 4'(longest) &&
             int'(dut.u_engine2.wr_frame) == sending_frame(target) &&
             int'(dut.u_engine2.wr_x) >= top_image.layers[longest].width_out / 2) && $time < limit);
    if ($time >= limit) tb_error("no longest-layer row of the stopped sensor to stop in");
    long_stopped = $time;
    long_sent_before_stop = sensor[LONG_STOP_SENSOR].u_model.frames_sent[0];
    $display("NOTE: sensor %0d stopped at %0.3f ms in frame %0d, layer %0d row %0d", target,
             $time / 1.0e9, sending_frame(target), longest, dut.u_engine2.wr_row);
    excuse(target, long_stopped, long_stopped);
    clock_on[target] = 0;

    // Flagged within two frame times
    while (long_flagged < 0 && $time - long_stopped < 2.0 * frame_period_ps()) begin
      reg_read(CLOCK_STATUS, value);
      if (value[8 + target] && value[16 + target]) long_flagged = $time;
      else #5us;
    end
    if (long_flagged < 0)
      tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d not flagged within two frame times", value, target));
    else
      $display("NOTE: sensor %0d flagged lost %0.1f us after its clock stopped", target,
               (long_flagged - long_stopped) / 1.0e6);
    reg_read(STREAM_STATUS, value);
    if (value[target]) tb_error("STREAM_STATUS shows the stopped stream running");

    // The sensor sends the rest of its frames as a new generation
    wait_ps(long_stop_frames * frame_period_ps() - real'($time - long_stopped));
    sensor[LONG_STOP_SENSOR].u_model.restart_frames =
      (long_restart_frames > 0) ? long_restart_frames : frames - long_sent_before_stop;
    clock_on[target] = 1;
    long_restarted = $time;
    excuse(target, long_stopped, long_restarted);

    // The lost bit stays until cleared, and clears once the clock is back
    #200us;
    reg_read(CLOCK_STATUS, value);
    if (value[8 + target]) tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d still absent after its restart",
                                              value, target));
    if (!value[16 + target]) tb_error($sformatf("CLOCK_STATUS %08x: lost bit of sensor %0d cleared by itself",
                                                value, target));
    reg_write(CLOCK_STATUS, 32'h1 << (16 + target));

    // The stream rejoins at the VSYNC of the first frame after the restart
    `WAIT_FOR(dut.stream_up[target], 2.0 * frame_period_ps(), 1us, "rejoin of the stopped stream")
    long_rejoined = $time;
  endtask

  // A line every 100 ms of simulated time by default, flushed, so that a run of hours can be
  // followed.
  task automatic long_progress();
    longint step_ms = 100;
    void'($value$plusargs("long_progress_ms=%d", step_ms));
    while (!long_traffic_over) begin
      #(step_ms * 1ms);
      $display("NOTE: %0.1f ms: %0d layer rows match, %0d differ, %0d records read, %0d errors",
               $time / 1.0e9, top_board.matched, top_board.mismatched, records_read, error_count);
      $fflush;
    end
  endtask

  // LATENCY

  typedef struct {
    longint value;
    int sensor;
    int generation;
    int frame;
  } long_worst_t;

  long_worst_t long_worst_log = '{-1, -1, -1, -1};
  long_worst_t long_worst_wake = '{-1, -1, -1, -1};
  string long_frame_lines[$];
  int long_required = 0;
  int long_over = 0;
  longint long_partner_worst[3] = '{-1, -1, -1};   // before the stop, until the rejoin, after
  longint long_partner_outside = -1;
  int long_partner_count[3];

  function automatic void long_latencies();
    string key;
    longint log_latency, wake_latency, rejoin_end;
    int period;
    key = frame_key(LONG_STOP_SENSOR, 1, 0);
    rejoin_end = top_last_pixel.exists(key) ? top_last_pixel[key] : 64'h7FFF_FFFF_FFFF_FFFF;
    for (int s = 0; s < 6; s++)
      for (int g = 0; g <= top_sensor_generation[s]; g++)
        for (int f = 0; f < frames; f++) begin
          key = frame_key(s, g, f);
          if (!required(s, g, f) || !log_time.exists(key)) continue;
          long_required++;
          log_latency = log_time[key] - top_last_pixel[key];
          wake_latency = wake_time.exists(key) ? wake_time[key] - top_last_pixel[key] : -1;
          if (log_latency > long_worst_log.value) long_worst_log = '{log_latency, s, g, f};
          if (wake_latency > long_worst_wake.value) long_worst_wake = '{wake_latency, s, g, f};
          if (log_latency > DEADLINE || wake_latency > DEADLINE) long_over++;
          long_frame_lines.push_back($sformatf("frame %0d %0d %0d last_pixel_ms %0.4f log_ms %0.4f wake_ms %s",
                                               s, g, f, top_last_pixel[key] / 1.0e9, log_latency / 1.0e9,
                                               wake_latency < 0 ? "-" : $sformatf("%0.4f", wake_latency / 1.0e9)));
          if (s == LONG_PARTNER && long_stopped >= 0) begin
            period = (top_last_pixel[key] < long_stopped) ? 0 : (top_last_pixel[key] <= rejoin_end) ? 1 : 2;
            long_partner_count[period]++;
            if (log_latency > long_partner_worst[period]) long_partner_worst[period] = log_latency;
            if (period != 1 && log_latency > long_partner_outside) long_partner_outside = log_latency;
          end
        end
  endfunction

  // MAIN TASK

  function automatic int long_full_frames();
    return int'(2.0e12 / frame_period_ps());
  endfunction


  task automatic test_long_run();
    string key;
    bit [31:0] value;
    longint traffic_end;
    int total_sent[6];
    if (!INNER_PROBES) $fatal(1, "TEST FAILED: top_long counts lane use inside the engines and cannot run on the netlist");
    void'($value$plusargs("long_summary=%s", long_summary_path));
    void'($value$plusargs("long_stop_frames=%f", long_stop_frames));
    void'($value$plusargs("long_restart_frames=%d", long_restart_frames));
    void'($value$plusargs("long_lane_use_min=%f", long_lane_use_min));
    if (!$value$plusargs("long_stop_at=%d", long_stop_at)) long_stop_at = (frames * 2) / 5;
    if (long_stop_at < 1) long_stop_at = 1;
    drift_ppm = long_drift;
    long_start = $time;
    long_active = 1;
    phase = "long run";
    $display("NOTE: long run of %0d frames, sensor %0d stopped in frame %0d for %0.1f frame times",
             frames, LONG_STOP_SENSOR, long_stop_at, long_stop_frames);

    fork
      long_progress();
    join_none
    fork
      long_host_reader();
      long_stop_restart();
      begin
        wait (sensors_done());
        long_traffic_over = 1;
      end
    join
    traffic_end = $time;
    wait (!draining);
    phase = "long run: figures";

    // Frames sent and the required ones
    for (int s = 0; s < 6; s++) begin
      total_sent[s] = 0;
      for (int g = 0; g <= top_sensor_generation[s]; g++)
        case (s)
          0: total_sent[s] += sensor[0].u_model.frames_sent[g];
          1: total_sent[s] += sensor[1].u_model.frames_sent[g];
          2: total_sent[s] += sensor[2].u_model.frames_sent[g];
          3: total_sent[s] += sensor[3].u_model.frames_sent[g];
          4: total_sent[s] += sensor[4].u_model.frames_sent[g];
          default: total_sent[s] += sensor[5].u_model.frames_sent[g];
        endcase
    end
    long_latencies();
    if (long_over > 0) tb_error($sformatf("%0d frames over the 4 ms deadline", long_over));

    // The stopped sensor rejoins at its first full frame, which matches the model
    key = frame_key(LONG_STOP_SENSOR, 1, 0);
    if (!required(LONG_STOP_SENSOR, 1, 0))
      tb_error("the first frame after the restart is not a full frame of the run");
    else if (!top_board.frame_complete(LONG_STOP_SENSOR + 8, 0) || !read_words.exists(key))
      tb_error($sformatf("the first frame after the restart (%s) has no full rows or no record", key));

    // The partner is held up by no more than one task, against its frames before and after
    if (long_partner_count[0] + long_partner_count[2] == 0 || long_partner_count[1] == 0)
      tb_error($sformatf("partner frames: %0d before the stop, %0d until the rejoin, %0d after",
                         long_partner_count[0], long_partner_count[1], long_partner_count[2]));
    else if (long_partner_worst[1] > long_partner_outside + LONG_CHUNK_PS)
      tb_error($sformatf("partner sensor %0d: worst latency %0.3f ms while its partner was stopped, %0.3f ms otherwise",
                         LONG_PARTNER, long_partner_worst[1] / 1.0e9, long_partner_outside / 1.0e9));

    // Full length: two seconds of traffic and two seconds of frames from every sensor, 60 at
    // 30 fps and 30 at 15 fps
    if (frames >= long_full_frames()) begin
      if (traffic_end - long_start < 64'd2_000_000_000_000)
        tb_error($sformatf("traffic lasted %0.3f s after the image loaded", (traffic_end - long_start) / 1.0e12));
      for (int s = 0; s < 6; s++)
        if (total_sent[s] < long_full_frames())
          tb_error($sformatf("sensor %0d sent %0d whole frames", s, total_sent[s]));
    end
    if (long_lane_use() < long_lane_use_min)
      tb_error($sformatf("lane use %0.2f %%, under %0.1f %%", long_lane_use(), long_lane_use_min));
    if (long_freezes == 0 || long_releases == 0) tb_error("no stream froze on a wake and was released");
    if (u_ram.pauses == 0 || u_ram.collisions_hidden == 0)
      tb_error("the HyperRAM model paused no read or met no refresh");
    if (real'(long_served) < 0.97 * LONG_HOST_RATE * real'(traffic_end - long_start) / 1.0e12)
      tb_error($sformatf("the host was served %0.2f MB/s of pre-roll, below its share",
                         real'(long_served) / (real'(traffic_end - long_start) / 1.0e12) / 1.0e6));
    write_long_summary(traffic_end, total_sent);
  endtask

  // SUMMARY

  function automatic string milliseconds(longint ps);
    return ps < 0 ? "-" : $sformatf("%0.4f", ps / 1.0e9);
  endfunction

  task automatic write_long_summary(longint traffic_end, int total_sent[6]);
    int fd;
    longint macs;
    longint engine_macs[3];
    int engine;
    string key;
    real seconds = real'(traffic_end - long_start) / 1.0e12;
    if (long_summary_path == "") return;
    fd = $fopen(long_summary_path, "w");
    if (fd == 0) begin
      tb_error($sformatf("cannot write %s", long_summary_path));
      return;
    end
    $fdisplay(fd, "test %s", test_name);
    $fdisplay(fd, "case %s", top_case_dir);
    $fdisplay(fd, "seed %0d", seed);
    $fdisplay(fd, "image_loaded_ms %0.3f", long_start / 1.0e9);
    $fdisplay(fd, "traffic_ms %0.3f", (traffic_end - long_start) / 1.0e9);
    $fdisplay(fd, "simulated_ms %0.3f", $time / 1.0e9);
    for (int s = 0; s < 6; s++)
      $fdisplay(fd, "sensor %0d drift_ppm %0d frames_sent %0d generations %0d", s, drift_ppm[s],
                total_sent[s], top_sensor_generation[s] + 1);
    $fdisplay(fd, "required_frames %0d", long_required);
    $fdisplay(fd, "rows_matched %0d", top_board.matched);
    $fdisplay(fd, "rows_differ %0d", top_board.mismatched);
    $fdisplay(fd, "binned_rows_read %0d", top_binned.rows_read);
    $fdisplay(fd, "binned_bytes_bad %0d", top_binned.bytes_bad);
    $fdisplay(fd, "records_read %0d", records_read);
    $fdisplay(fd, "records_matched %0d", records_matched);
    $fdisplay(fd, "preroll_writes_checked %0d", preroll_checked);
    $fdisplay(fd, "preroll_writes_bad %0d", preroll_bad);
    $fdisplay(fd, "deadline_ms 4.0");
    $fdisplay(fd, "frames_over_deadline %0d", long_over);
    $fdisplay(fd, "worst_log_ms %0.4f sensor %0d generation %0d frame %0d", long_worst_log.value / 1.0e9,
              long_worst_log.sensor, long_worst_log.generation, long_worst_log.frame);
    $fdisplay(fd, "worst_wake_ms %0.4f sensor %0d generation %0d frame %0d", long_worst_wake.value / 1.0e9,
              long_worst_wake.sensor, long_worst_wake.generation, long_worst_wake.frame);

    engine_macs = '{default: 0};
    foreach (top_board.rows[key])
      if (top_board.rows[key].done) begin
        engine = (top_board.rows[key].stream % 8) % 3;
        engine_macs[engine] += layer_row_macs(top_board.rows[key].layer);
      end
    for (int e = 0; e < 3; e++) begin
      macs = engine_macs[e];
      $fdisplay(fd, "engine %0d frames_done %0d task_cycles %0d mac_cycles %0d lane_use_percent %0.2f lanes_busy_percent %0.2f",
                e, long_frames_done[e], long_task_cycles[e], long_mac_cycles[e],
                long_task_cycles[e] ? 100.0 * real'(macs) / (32.0 * real'(long_task_cycles[e])) : 0.0,
                long_task_cycles[e] ? 100.0 * real'(long_mac_cycles[e]) / real'(long_task_cycles[e]) : 0.0);
    end
    $fdisplay(fd, "frame_macs %0d", frame_macs());
    $fdisplay(fd, "lane_use_percent %0.2f", long_lane_use());
    $fdisplay(fd, "lanes_share_of_all_cycles_percent %0.2f",
              100.0 * real'(engine_macs[0] + engine_macs[1] + engine_macs[2]) /
              (3.0 * 32.0 * real'(traffic_end - long_start) / 11_111.111));

    $fdisplay(fd, "hram_tracking_chains %0d trainer_ready_falls %0d", long_track_chains,
              long_trainer_falls);

    $fdisplay(fd, "stop_sensor %0d stopped_ms %0.3f flagged_after_us %0.1f limit_us %0.1f restarted_ms %0.3f rejoined_ms %0.3f",
              LONG_STOP_SENSOR, long_stopped / 1.0e9, (long_flagged - long_stopped) / 1.0e6,
              2.0 * frame_period_ps() / 1.0e6, long_restarted / 1.0e9, long_rejoined / 1.0e9);
    $fdisplay(fd, "stop_sensor_frames_before %0d after %0d", long_sent_before_stop,
              total_sent[LONG_STOP_SENSOR] - long_sent_before_stop);
    $fdisplay(fd, "partner %0d worst_log_ms before %s (%0d frames) stopped %s (%0d) after %s (%0d)", LONG_PARTNER,
              milliseconds(long_partner_worst[0]), long_partner_count[0], milliseconds(long_partner_worst[1]),
              long_partner_count[1], milliseconds(long_partner_worst[2]), long_partner_count[2]);
    $fdisplay(fd, "freezes %0d releases %0d held_frames_compared %0d differ %0d held_bytes %0d",
              long_freezes, long_releases, long_frames_compared, long_frames_differ, long_held_bytes);
    for (int s = 0; s < 6; s++) if (long_freeze_of[s] > 0) $fdisplay(fd, "freezes_of %0d %0d", s, long_freeze_of[s]);
    $fdisplay(fd, "hram reads %0d writes %0d refresh_hidden %0d collisions %0d pauses %0d longest_pause_ck %0d longest_cs_low_ns %0d",
              u_ram.reads, u_ram.writes, u_ram.collisions_hidden, u_ram.collisions, u_ram.pauses,
              u_ram.pause_longest, u_ram.cs_low_max / 1000);
    $fdisplay(fd, "host preroll_bytes_clocked %0d preroll_bytes_served %0d served_mb_s %0.2f log_bytes %0d transactions %0d",
              u_qspi.preroll_bytes, long_served, real'(long_served) / seconds / 1.0e6, u_qspi.log_bytes,
              u_qspi.transactions);
    foreach (long_frame_lines[i]) $fdisplay(fd, "%s", long_frame_lines[i]);
    $fdisplay(fd, "errors_before_final_checks %0d", error_count);
    $fclose(fd);
  endtask

  // The end checks run after the summary was written, and a run that passes them says so here.
  int long_final_fd;
  final if (long_summary_path != "" && error_count == 0) begin
    long_final_fd = $fopen(long_summary_path, "a");
    if (long_final_fd != 0) begin
      $fdisplay(long_final_fd, "result passed");
      $fclose(long_final_fd);
    end
  end
