  // RESETS OF ONE DOMAIN AND THE FIRST ACCESS AFTER THEM

  localparam bit [23:0] PREROLL_NEXT = 24'h98;
  localparam bit [7:0] LATE = 8'hA4;

  // Requests as clk_ctrl takes them, and the ends of the resets
  logic probe_request;
`ifndef AQ_NETLIST
  assign probe_request = dut.u_host.u_regs.start;
`else
  assign probe_request = 0;
`endif

  longint cs_fall_time = -1;
  longint cs_rise_time = -1;
  longint request_time = -1;
  longint first_request_time = -1;
  longint ready_rise_time = -1;
  longint hram_release_time = -1;
  longint ctrl_release_time = -1;
  int load_writes = 0;

  always @(negedge qspi_cs_n) cs_fall_time = $time;
  always @(posedge qspi_cs_n) cs_rise_time = $time;
  always @(posedge dut.clk_ctrl) begin
    if (probe_request) begin
      if (request_time < cs_fall_time) first_request_time = $time;
      request_time = $time;
    end
  end
  always @(posedge dut.u_host.u_regs.hram_ready) ready_rise_time = $time;
  always @(posedge dut.u_clocks.rst_hram_n) hram_release_time = $time;
  always @(posedge dut.u_clocks.rst_ctrl_n) ctrl_release_time = $time;

  // One pre-roll read, counted by unit status. A unit without VALID must carry zero bytes.
  task automatic preroll_statuses(input bit [23:0] address, input int units, output int in_reset,
                                  output int empty, output int served);
    bit [7:0] bytes[$];
    u_qspi.preroll_read(address, units, bytes);
    in_reset = 0;
    empty = 0;
    served = 0;
    for (int u = 0; u < units; u++) begin
      case (bytes[17 * u])
        IN_RESET: in_reset++;
        EMPTY: empty++;
        SERVED: served++;
        default: tb_error($sformatf("pre-roll unit %0d at %06x: status %02x", u, address, bytes[17 * u]));
      endcase
      if (bytes[17 * u] != SERVED)
        for (int i = 1; i <= 16; i++)
          if (bytes[17 * u + i] != 0) begin
            tb_error($sformatf("pre-roll unit %0d at %06x: data after status %02x", u, address,
                               bytes[17 * u]));
            break;
          end
    end
  endtask

  // clk_hram reset alone in mid traffic, then a pre-roll read whose first request reaches
  // clk_ctrl as training ends.
  task automatic test_hram_reset_alone();
    bit [31:0] value;
    longint request_delay, train, target, offset;
    int in_reset, empty, served, in_line = 0, hit = 0;
    int first_frame[6];
    reg_write(FREEZE_ON_WAKE, 0);
    wait_first_records(6'h3F);

    // The delay from CS# falling to the first request, on a read that is served
    phase = "hram reset alone: timing a pre-roll read";
    preroll_statuses(24'h0, 1, in_reset, empty, served);
    request_delay = first_request_time - cs_fall_time;
    if (in_reset != 0) tb_error("pre-roll read answered IN_RESET before any clk_hram reset");

    // A freeze that the reset must clear
    expect_register(FREEZE_STATUS, 32'h0100_0000, 32'h013F_3F3F, "with FREEZE_ON_WAKE clear");
    reg_write(FREEZE_CONTROL, 32'h08);
    expect_register(FREEZE_STATUS, 32'h0100_0008, 32'h0100_3F3F, "after the host froze stream 3");

    // Assert in mid line, with the queues taking pixels
    phase = "hram reset alone: assert";
    `WAIT_FOR(href[1] && sensor[1].u_model.line >= 4, 2.0 * frame_period_ps(), 50ns, "a line of sensor 1")
    for (int s = 0; s < 6; s++) if (href[s]) in_line++;
    reg_write(RESET_CONTROL, 32'h2);
    `WAIT_FOR(!dut.u_clocks.rst_hram_n, 1_000_000, 1ns, "clk_hram reset")
    $display("NOTE: clk_hram reset at %0.3f us with %0d sensors inside a line", $time / 1.0e6, in_line);

    // Every port of the unit during the reset
    phase = "hram reset alone: during the reset";
    preroll_statuses(24'h100, 4, in_reset, empty, served);
    if (in_reset != 4) tb_error($sformatf("pre-roll read during the clk_hram reset: %0d of 4 units IN_RESET",
                                          in_reset));
    reg_read(FREEZE_STATUS, value);
    if (value[24] || value[21:0] != 0) tb_error($sformatf("FREEZE_STATUS %08x during the clk_hram reset", value));
    for (int s = 0; s < 6; s++) begin
      reg_read(FREEZE_FRAME0 + 4 * s, value);
      if (value[18:16] != 0) tb_error($sformatf("FREEZE_FRAME%0d %08x: HELD not zero in the clk_hram reset", s, value));
      reg_read(QUEUE0 + 4 * s, value);
      if (value != 0) tb_error($sformatf("QUEUE%0d %08x during the clk_hram reset", s, value));
    end
    reg_read(PREROLL_NEXT, value);
    if (value != 0) tb_error($sformatf("PREROLL_NEXT %08x during the clk_hram reset", value));
    #5us;

    // Release and learn the training time
    phase = "hram reset alone: training";
    reg_write(RESET_CONTROL, 0);
    `WAIT_FOR(dut.u_host.u_regs.hram_ready, 50_000_000_000, 100ns, "training after the clk_hram reset")
    train = ready_rise_time - hram_release_time;
    $display("NOTE: training took %0.3f us after the clk_hram reset; a request reaches clk_ctrl %0d ns after CS# falls",
             train / 1.0e6, request_delay / 1000);
    reg_read(FREEZE_STATUS, value);
    if (value[21:0] != 0) tb_error($sformatf("FREEZE_STATUS %08x after the clk_hram reset", value));

    // Short resets, each with a read aimed at the first cycle after training
    for (int attempt = 0; attempt < 3 && hit == 0; attempt++) begin
      phase = $sformatf("hram reset alone: read as training ends, attempt %0d", attempt);
      reg_write(RESET_CONTROL, 32'h2);
      #2us;
      reg_write(RESET_CONTROL, 0);
      `WAIT_FOR(dut.u_clocks.rst_hram_n, 1_000_000, 1ns, "end of the clk_hram reset")
      target = hram_release_time + train - request_delay + CTRL_PERIOD;
      if (target > $time) #(target - $time);
      preroll_statuses(24'h200, 4, in_reset, empty, served);
      `WAIT_FOR(dut.u_host.u_regs.hram_ready, 50_000_000_000, 100ns, "training after the clk_hram reset")
      offset = first_request_time - ready_rise_time;
      $display("NOTE: attempt %0d: first request %0d ns after ready, units %0d IN_RESET, %0d empty, %0d served",
               attempt, offset / 1000, in_reset, empty, served);
      if (offset > 0) begin
        if (in_reset != 0) tb_error($sformatf("a pre-roll read that reached clk_ctrl %0d ns after training got IN_RESET",
                                              offset / 1000));
        if (offset < 2 * CTRL_PERIOD) hit++;
      end else if (served != 0) begin
        tb_error($sformatf("a pre-roll read whose first request came %0d ns before training ended showed VALID data",
                           -offset / 1000));
      end
      train += 3 * CTRL_PERIOD / 2 - offset;
    end
    if (hit == 0) tb_error("no pre-roll read reached clk_ctrl within two cycles of training ending");

    // Each stream's next frame is written and reads back whole. The streams are frozen once
    // every such frame is in, because six reads take about as long as four tiny frames, after
    // which a slot is written again.
    phase = "hram reset alone: pre-roll after the reset";
    for (int s = 0; s < 6; s++) first_frame[s] = sending_frame(s) + (sensor_in_frame(s) ? 1 : 0);
    for (int s = 0; s < 6; s++) begin
      if (first_frame[s] >= frames) begin
        tb_error($sformatf("sensor %0d sends no frame after the clk_hram reset", s));
        continue;
      end
      `WAIT_FOR(top_last_pixel.exists(frame_key(s, 0, first_frame[s])), 3.0 * frame_period_ps(), 1us,
                $sformatf("frame %0d of sensor %0d", first_frame[s], s))
    end
    #20us;
    reg_write(FREEZE_CONTROL, 32'h3F);
    for (int s = 0; s < 6; s++) if (first_frame[s] < frames) compare_preroll(s, first_frame[s]);
    reg_write(FREEZE_CONTROL, 32'h3F00);
  endtask

  function automatic bit sensor_in_frame(int index);
    case (index)
      0: return sensor[0].u_model.in_frame;
      1: return sensor[1].u_model.in_frame;
      2: return sensor[2].u_model.in_frame;
      3: return sensor[3].u_model.in_frame;
      4: return sensor[4].u_model.in_frame;
      default: return sensor[5].u_model.in_frame;
    endcase
  endfunction

  // clk_core reset that asserts between a load-bus write and its answer. The engines answer
  // the write as dropped, so the loader reads the image from the flash again.
  longint load_we_time = -1;
  longint load_period = -1;
  always @(posedge dut.clk_core) if (dut.load_we) begin
    load_writes++;
    if (load_we_time >= 0) load_period = $time - load_we_time;
    load_we_time = $time;
  end

  task automatic test_core_reset_during_load();
    bit [31:0] value;
    int reads_before, writes_before;
    longint start, load_time, assert_delay = -1, release_at, met_by = -1;
    bit met = 0;

    // Streams drop at the reset (acknowledge loss) and while the image is invalid (overflow)
    error_allowed = '{default: 4'b0110};
    wait_first_records(6'h3F);

    // The delay from a released write to the reset, on a reset outside any load
    phase = "core reset during load: timing the reset";
    timed_write_start(RESET_CONTROL, 32'h1);
    start = $time;
    timed_write_release();
    `WAIT_FOR(core_reset_time >= start, 10_000_000, 1ns, "clk_core reset")
    assert_delay = core_reset_time - start;
    timed_write_finish();
    reg_write(RESET_CONTROL, 0);
    excuse_all(start - DEADLINE, $time);
    wait_frames(2.0);

    phase = "core reset during load: loading again";
    reads_before = u_flash.reads;
    writes_before = load_writes;
    start = $time;
    reg_write(LOADER_CONTROL, 1);
    excuse_all(start - DEADLINE, start);
    `WAIT_FOR(load_writes - writes_before >= top_image.load_write_count() / 3, 20_000_000_000, 100ns,
              "a third of the load-bus writes")
    load_time = 3 * ($time - start);

    // Assert one clk_core cycle after the next write is presented
    for (int attempt = 0; attempt < 5 && !met; attempt++) begin
      phase = $sformatf("core reset during load: attempt %0d", attempt);
      timed_write_start(RESET_CONTROL, 32'h1);
      @(posedge dut.clk_core iff dut.load_we);
      #1ps;
      release_at = load_we_time + load_period - assert_delay + 11_111;
      if (release_at > $time) #(release_at - $time);
      timed_write_release();
      `WAIT_FOR(core_reset_time >= release_at, 10_000_000, 1ns, "clk_core reset")
      timed_write_finish();
      met_by = core_reset_time - load_we_time;
      met = met_by <= 4 * 11_111;
      $display("NOTE: attempt %0d: clk_core reset %0d ps after a load-bus write, write period %0d ns", attempt,
               met_by, load_period / 1000);
      #2us;
      reg_write(RESET_CONTROL, 0);
    end
    if (!met) tb_error("no clk_core reset asserted within four cycles of a load-bus write");

    // The image is read again and every stream comes back
    phase = "core reset during load: waiting for the image";
    wait_loaded(60000);
    #(load_time);
    reg_read(LOADER_STATUS, value);
    if (!value[8] || value[2]) tb_error($sformatf("loader status %08x after the engine reset", value));
    if (u_flash.reads < reads_before + 2)
      tb_error($sformatf("the image was read %0d times after LOADER_CONTROL, not again after the dropped write",
                         u_flash.reads - reads_before));
    excuse_all(start - DEADLINE, $time);
  endtask

  // Images that break a bound of the loader, each refused with its cause, then the right one.
  string refused_dir = "";

  task automatic use_refused_image(string name);
    byte unsigned image[$];
    if (read_byte_file({refused_dir, "/", name, ".hex"}, image)) u_flash.image = image;
  endtask

  task automatic test_loader_refuse_bounds();
    bit [31:0] value;
    string names[$] = '{"overlap", "tail"};
    int causes[$] = '{8, 9};

    // The other images are of the classify kind, which a locate design refuses with cause 3
    if (HEAD_KIND) begin
      names = '{"pitch"};
      causes = '{10};
    end
    phase = "loader bounds";
    foreach (names[i]) begin
      if (i > 0) begin
        use_refused_image(names[i]);
        reg_write(LOADER_CONTROL, 1);
      end
      value = 0;
      for (int polls = 0; polls < 1000 && !value[2] && !value[8]; polls++) begin
        #20us;
        reg_read(LOADER_STATUS, value);
      end
      if (!value[2] || value[8] || int'(value[7:4]) != causes[i])
        tb_error($sformatf("%s image: loader status %08x, expected refused with cause %0d", names[i], value,
                           causes[i]));
      else $display("NOTE: %s image refused, loader status %08x", names[i], value);
      if (i == 0) start_sensors();
      wait_frames(1.5);
      reg_read(STREAM_STATUS, value);
      if (value[5:0] != 0) tb_error($sformatf("STREAM_STATUS %02x with the %s image refused", value[5:0], names[i]));
      for (int e = 0; e < 3; e++)
        expect_register(BUSY0 + 4 * e, 0, 32'hFFFF_FFFF, $sformatf("with the %s image refused", names[i]));
    end
    if (top_board.rows.size() != 0) tb_error($sformatf("%0d rows written with a refused image",
                                                       top_board.rows.size()));
    excuse_all(0, $time);

    u_flash.image = good_image;
    reg_write(LOADER_CONTROL, 1);
    wait_loaded(60000);
    excuse_all(0, $time);
  endtask

  // The reset write ends with its last data nibble, without the status byte, so that a
  // transaction can follow while clk_ctrl is still in reset.
  task automatic ctrl_reset_write();
    bit [3:0] data[$] = '{4'h0, 4'h4, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0};
    bit [3:0] none[$];
    u_qspi.transfer(8'h38, RESET_CONTROL, data, 0, none);
  endtask

  // clk_ctrl reset through its own register, with a register read and then a log read whose
  // first request reaches clk_ctrl in the first cycle after the reset ends.
  task automatic test_ctrl_reset_first_access();
    bit [31:0] value;
    bit [7:0] status, bytes[$];
    longint request_delay, release_after, target, offset;
    int hits = 0;
    phase = "ctrl reset first access: timing";
    reg_read(ID, value);
    request_delay = first_request_time - cs_fall_time;
    ctrl_reset_write();
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > cs_rise_time, 2_000_000, 1ns, "end of the clk_ctrl reset")
    release_after = ctrl_release_time - cs_rise_time;
    #2us;
    $display("NOTE: clk_ctrl leaves reset %0d ns after CS# rises on the write, a request arrives %0d ns after CS# falls",
             release_after / 1000, request_delay / 1000);

    for (int attempt = 0; attempt < 8 && hits < 2; attempt++) begin
      bit log_read = hits > 0;
      phase = $sformatf("ctrl reset first access: attempt %0d", attempt);
      reg_write(SCRATCH, 32'h600D_0000 + attempt);
      ctrl_reset_write();
      target = cs_rise_time + release_after - request_delay + CTRL_PERIOD;
      if (target > $time) #(target - $time);
      if (log_read) begin
        u_qspi.log_read(2, bytes);
        status = bytes[0];
        value = 0;
      end else begin
        u_qspi.register_read(SCRATCH, value, status);
      end
      offset = first_request_time - ctrl_release_time;
      $display("NOTE: attempt %0d: %0s request %0d ns after clk_ctrl left reset, status %02x", attempt,
               log_read ? "log" : "register", offset / 1000, status);
      if (offset <= 0) begin
        if (status != IN_RESET) tb_error($sformatf("request %0d ns before the reset ended: status %02x", -offset / 1000, status));
      end else if (log_read) begin
        if (status != EMPTY) tb_error($sformatf("log read after the clk_ctrl reset: status %02x, the log is empty", status));
        if (offset < 2 * CTRL_PERIOD) hits++;
      end else begin
        if (status != SERVED || value != 0)
          tb_error($sformatf("SCRATCH read after the clk_ctrl reset: status %02x, value %08x", status, value));
        if (offset < 2 * CTRL_PERIOD) hits++;
      end
      release_after += 3 * CTRL_PERIOD / 2 - offset;
      #2us;
    end
    if (hits < 2) tb_error($sformatf("%0d of the two reads reached clk_ctrl within two cycles of the reset ending", hits));
  endtask

  // WAKE_N rises with a clk_ctrl reset, and the first waking record that can arrive after
  // the reset pulls it low again.
  task automatic test_ctrl_reset_wake();
    bit [31:0] value;
    longint start, release_delay, arrival_delay = -1, done_at, release_at, offset = -1;
    longint early = -1, late = -1;    // delays whose resets ended too early, and too late
    int frame, hits = 0, dropped_before;
    string key;
    wait_first_records(6'h08);

    // The delay from stream 3's frame_done to its record in clk_ctrl
    phase = "ctrl reset wake: timing the record";
    `WAIT_FOR(dut.u_engine0.frame_done && dut.u_engine0.frame_done_stream, 3.0 * frame_period_ps(), 5ns,
              "frame_done of stream 3")
    done_at = $time;
    key = frame_key(3, 0, int'(dut.u_engine0.frame_done_frame));
    `WAIT_FOR(log_time.exists(key), 1_000_000_000, 10ns, "record of stream 3")
    arrival_delay = log_time[key] - done_at;

    // WAKE_N high within the reset, with the host no longer clearing wakes
    phase = "ctrl reset wake: WAKE_N in the reset";
    hold_log = 1;
    `WAIT_FOR(!wake_n, 3.0 * frame_period_ps(), 1us, "WAKE_N low")
    timed_write_start(RESET_CONTROL, 32'h4);
    start = $time;
    ctrl_reset_window = 1;
    timed_write_release();
    `WAIT_FOR(!dut.u_clocks.rst_ctrl_n, 10_000_000, 1ns, "clk_ctrl reset")
    excuse_all(start - DEADLINE, start);
    `WAIT_FOR(wake_n, 2 * CTRL_PERIOD + 1000, 1ns, "WAKE_N high in the clk_ctrl reset")
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n, 10_000_000, 1ns, "end of the clk_ctrl reset")
    release_delay = ctrl_release_time - start;
    timed_write_finish();
    ctrl_reset_window = 0;
    $display("NOTE: clk_ctrl leaves reset %0d ns after the write is let go, a record arrives %0d ns after frame_done",
             release_delay / 1000, arrival_delay / 1000);

    // Resets that end just before a record of stream 3 arrives. The window is one clk_ctrl
    // cycle wide, so the aim is halved between a delay that ended the reset too early and one
    // that dropped the record.
    for (int attempt = 0; attempt < 12 && hits == 0; attempt++) begin
      phase = $sformatf("ctrl reset wake: attempt %0d", attempt);

      // Bounds closer than the arrival varies are spread apart again
      if (early >= 0 && late >= 0 && late - early < CTRL_PERIOD / 4) begin
        early = arrival_delay - CTRL_PERIOD / 2;
        late = arrival_delay + CTRL_PERIOD / 2;
      end
      wait_loaded(60000);
      excuse_all(start - DEADLINE, $time);
      timed_write_start(RESET_CONTROL, 32'h4);
      `WAIT_FOR(dut.u_engine0.frame_done && dut.u_engine0.frame_done_stream, 6.0 * frame_period_ps(), 5ns,
                "frame_done of stream 3")
      done_at = $time;
      frame = int'(dut.u_engine0.frame_done_frame);
      key = frame_key(3, generation_before(3, frame, $time), frame);
      release_at = done_at + arrival_delay - release_delay - CTRL_PERIOD;
      if (release_at > $time) #(release_at - $time);
      ctrl_reset_window = 1;
      start = $time;
      dropped_before = xfer_dropped;
      timed_write_release();
      `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > start, 10_000_000, 1ns, "end of the clk_ctrl reset")
      timed_write_finish();
      ctrl_reset_window = 0;
      excuse_all(start - DEADLINE, $time);
      `WAIT_FOR(log_time.exists(key) || xfer_dropped > dropped_before && !probe_in_flight, 2_000_000, 10ns,
                "record of stream 3")
      if (!log_time.exists(key)) begin
        $display("NOTE: attempt %0d: the record met the reset and was dropped", attempt);
        late = arrival_delay;
        arrival_delay = early >= 0 ? (early + late) / 2 : arrival_delay - 2 * CTRL_PERIOD;
        continue;
      end
      offset = log_time[key] - ctrl_release_time;
      $display("NOTE: attempt %0d: record %0s arrived %0d ns after clk_ctrl left reset", attempt, key, offset / 1000);
      // The request passes two flops and is taken in the cycle after, so 3 cycles is the
      // earliest arrival of a request that the reset did not meet.
      if (offset > 0 && offset <= 3 * CTRL_PERIOD) begin
        hits++;
        `WAIT_FOR(!wake_n, log_time[key] + 2 * CTRL_PERIOD + 1000 - $time, 1ns, "WAKE_N low after the record")
        reg_read(LOG_COUNT, value);
        if (value[9:0] == 0) tb_error("the record that arrived after the clk_ctrl reset is not in the log");
      end
      if (offset > 0) begin
        early = arrival_delay;
        arrival_delay = late >= 0 ? (early + late) / 2 : arrival_delay + offset - 5 * CTRL_PERIOD / 2;
      end else begin
        late = arrival_delay;
        arrival_delay = early >= 0 ? (early + late) / 2 : arrival_delay + offset - 5 * CTRL_PERIOD / 2;
      end
    end
    if (hits == 0) tb_error("no waking record arrived within three cycles of a clk_ctrl reset ending");
    hold_log = 0;
    wait_loaded(60000);
    excuse_all(start - DEADLINE, $time);
  endtask

  // A clk_ctrl reset whose drop of the configuration reaches sensor 2's capture unit in the
  // cycle in which a line of that sensor ends, or in which its VSYNC rises. The stream drops
  // for the lost configuration alone, without a window error.
  localparam int EDGE_SENSOR = 2;
  longint edge_line_end = -1, edge_frame_end = -1, edge_config_off = -1, ctrl_reset_at = -1;
  bit edge_joined, edge_at_line_end, edge_at_frame_end;

  always @(negedge dut.u_clocks.rst_ctrl_n) if (reset_n) ctrl_reset_at = $time;

  // The flags are sampled half a PCLK cycle after the edge that clears cfg_on, in the cycle
  // that the window checks judge.
`ifndef AQ_NETLIST
  always @(negedge dut.g_sensor[EDGE_SENSOR].u_capture.href) edge_line_end = $time;
  always @(posedge dut.g_sensor[EDGE_SENSOR].u_capture.vsync) edge_frame_end = $time;
  always @(negedge dut.g_sensor[EDGE_SENSOR].u_capture.cfg_on) begin
    edge_config_off = $time;
    @(negedge pclk[EDGE_SENSOR]);
    edge_joined = dut.g_sensor[EDGE_SENSOR].u_capture.joined;
    edge_at_line_end = dut.g_sensor[EDGE_SENSOR].u_capture.href_last && !dut.g_sensor[EDGE_SENSOR].u_capture.href;
    edge_at_frame_end = !dut.g_sensor[EDGE_SENSOR].u_capture.vsync_last && dut.g_sensor[EDGE_SENSOR].u_capture.vsync;
  end

  function automatic bit edge_sensor_joined();
    return dut.g_sensor[EDGE_SENSOR].u_capture.joined;
  endfunction
`else
  function automatic bit edge_sensor_joined();
    return 0;
  endfunction
`endif

  task automatic test_ctrl_reset_line_end();
    bit [31:0] value;
    longint start, release_delay, lead, target, release_at, line_time, seen;
    int hits[2] = '{0, 0};
    string names[2] = '{"line end", "VSYNC rise"};
    wait_first_records(6'h3F);
    line_time = longint'(sensor[EDGE_SENSOR].u_model.line_time_ps());

    // The delay from a released write to the reset
    phase = "ctrl reset at a line end: timing the write";
    timed_write_start(RESET_CONTROL, 32'h4);
    ctrl_reset_window = 1;
    start = $time;
    timed_write_release();
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > start, 10_000_000, 1ns, "end of the clk_ctrl reset")
    timed_write_finish();
    ctrl_reset_window = 0;
    release_delay = ctrl_reset_at - start;
    lead = edge_config_off - ctrl_reset_at;
    $display("NOTE: clk_ctrl reset %0d ns after the write is let go, cfg_on of sensor %0d falls %0d ns after the reset",
             release_delay / 1000, EDGE_SENSOR, lead / 1000);

    // Resets aimed so that cfg_on falls at the edge that ends a line, then at a VSYNC rise
    for (int attempt = 0; attempt < 6 && (hits[0] == 0 || hits[1] == 0); attempt++) begin
      int kind = hits[0] == 0 ? 0 : 1;
      bit hit;
      phase = $sformatf("ctrl reset at a line end: attempt %0d", attempt);
      wait_loaded(60000);
      excuse_all(start - DEADLINE, $time);
      `WAIT_FOR(edge_sensor_joined() && sensor[EDGE_SENSOR].u_model.in_frame &&
                sensor[EDGE_SENSOR].u_model.line >= 4 && sensor[EDGE_SENSOR].u_model.line < 20,
                3.0 * frame_period_ps(), 100ns, "sensor 2 joined and in mid frame")
      seen = kind == 0 ? edge_line_end : edge_frame_end;
      `WAIT_FOR((kind == 0 ? edge_line_end : edge_frame_end) != seen, 1.5 * frame_period_ps(), 1ns,
                names[kind])
      target = kind == 0 ? edge_line_end + 2 * line_time :
               edge_frame_end + longint'(frame_period_ps() * line_time / line_ps);
      timed_write_start(RESET_CONTROL, 32'h4);
      release_at = target - lead - release_delay;
      if (release_at > $time) #(release_at - $time);
      ctrl_reset_window = 1;
      start = $time;
      timed_write_release();
      `WAIT_FOR(dut.u_clocks.rst_ctrl_n && ctrl_release_time > start, 10_000_000, 1ns, "end of the clk_ctrl reset")
      timed_write_finish();
      ctrl_reset_window = 0;
      excuse_all(start - DEADLINE, $time);

      hit = edge_joined && edge_config_off > start &&
            (kind == 0 ? edge_at_line_end : edge_at_frame_end);
      $display("NOTE: attempt %0d: cfg_on of sensor %0d fell %0d ns from the aimed %s, joined %0d, line end %0d, VSYNC rise %0d",
               attempt, EDGE_SENSOR, (edge_config_off - target) / 1000, names[kind], edge_joined,
               edge_at_line_end, edge_at_frame_end);
      #1us;
      reg_read(STREAM_ERROR, value);
      if ((value[4 * EDGE_SENSOR +: 4] & 4'b1011) != 0)
        tb_error($sformatf("STREAM_ERROR of sensor %0d is %h after a clk_ctrl reset that met its %s",
                           EDGE_SENSOR, value[4 * EDGE_SENSOR +: 4], names[kind]));
      if (hit) hits[kind]++;

      // Aim the next attempt by the error of this one
      release_delay = ctrl_reset_at - start;
      lead += edge_config_off - target;
    end
    if (hits[0] == 0 || hits[1] == 0)
      tb_error($sformatf("cfg_on of sensor %0d fell with the stream joined at %0d line ends and %0d VSYNC rises, one of each is needed",
                         EDGE_SENSOR, hits[0], hits[1]));
    wait_loaded(60000);
    excuse_all(start - DEADLINE, $time);
  endtask

  // A clk_core reset asserted at each PCLK cycle around the first HREF sample of line 7 of
  // sensor 1, the start of binned row 1 with row 0 written and released and ring_free at 1,
  // and likewise around line 11. Layer 0 is 1x1 with stride 1, so the ring is empty at every
  // row start and the reset may set the acknowledge-loss bit alone. A PCLK reset of the sensor
  // clears the sticky bits after each attempt, and the stream must join again.
  localparam int ROW_START_SENSOR = 1;
  localparam int ROW_START_SPAN = 4;          // PCLK cycles either side of the cycle before the sample
  localparam int ROW_START_LINES[2] = '{7, 11};

  // The rising PCLK edge that first samples HREF high in a line of the current frame. HREF is
  // driven on the falling edge before it.
  function automatic real href_sample_time(int line);
    real period = 2.0 * sensor[ROW_START_SENSOR].u_model.half_period();
    int positions = (line - sensor[ROW_START_SENSOR].u_model.line) * sensor[ROW_START_SENSOR].u_model.line_pclk +
                    sensor[ROW_START_SENSOR].u_model.href_start - sensor[ROW_START_SENSOR].u_model.column;
    return real'(sensor[ROW_START_SENSOR].u_model.last_negedge) + (positions + 1.5) * period;
  endfunction

  function automatic bit row_start_ahead(int line);
    return dut.stream_up[ROW_START_SENSOR] && sensor[ROW_START_SENSOR].u_model.in_frame &&
           sensor[ROW_START_SENSOR].u_model.line >= 3 && sensor[ROW_START_SENSOR].u_model.line <= line - 2;
  endfunction

  task automatic test_core_reset_row_start();
    bit [31:0] value;
    bit aimed;
    real period, sample, aim;
    longint release_at, assert_delay = 60_000, start;
    int target = ROW_START_SENSOR, wrong = 0, attempts = 0, placed, arrivals_before;
    int reached[2][2 * ROW_START_SPAN + 1];
    error_allowed = '{default: 4'b0100};
    if (top_image.layers[0].k != 1 || top_image.layers[0].stride != 1)
      tb_error($sformatf("layer 0 of the case has k %0d and stride %0d, the test needs 1 and 1",
                         top_image.layers[0].k, top_image.layers[0].stride));
    period = 2.0 * sensor[ROW_START_SENSOR].u_model.half_period();
    wait_first_records(6'h1 << target);

    for (int l = 0; l < 2; l++)
      for (int offset = -ROW_START_SPAN; offset <= ROW_START_SPAN; offset++)
        for (int tries = 0; tries < 3 && reached[l][offset + ROW_START_SPAN] == 0; tries++) begin
          int line = ROW_START_LINES[l];
          phase = $sformatf("core reset at a row start: line %0d, %0d PCLK cycles, try %0d", line, offset, tries);

          // Held write, then a frame in which the stream is up, early enough to aim
          timed_write_start(RESET_CONTROL, 32'h1);
          aimed = 0;
          for (int waits = 0; waits < 3 && !aimed; waits++) begin
            `WAIT_FOR(row_start_ahead(line), 4.0 * frame_period_ps(), 50ns,
                      $sformatf("sensor %0d up and before line %0d", target, line - 1))
            if (!row_start_ahead(line)) break;
            sample = href_sample_time(line);
            aim = sample + (offset - 0.5) * period;
            release_at = longint'(aim) - assert_delay;
            aimed = release_at > $time;
            if (!aimed)
              `WAIT_FOR(!sensor[ROW_START_SENSOR].u_model.in_frame, frame_period_ps(), 1us, "end of the frame")
          end
          if (!aimed) begin
            tb_error($sformatf("no frame of sensor %0d in which to aim a reset at line %0d", target, line));
            timed_write_release();
            timed_write_finish();
            reg_write(RESET_CONTROL, 32'h0);
            return;
          end
          #(release_at - $time);
          start = $time;
          timed_write_release();
          `WAIT_FOR(core_reset_time >= start, 10_000_000, 1ns, "clk_core reset")
          assert_delay = core_reset_time - start;
          timed_write_finish();
          excuse_all(start - DEADLINE, start);
          attempts++;

          // Cycle in which the reset asserted: 0 is the one that ends at the sample
          placed = int'($ceil((real'(core_reset_time) - sample) / period));
          if (placed >= -ROW_START_SPAN && placed <= ROW_START_SPAN) reached[l][placed + ROW_START_SPAN]++;
          #3us;
          reg_read(STREAM_ERROR, value);
          $display("NOTE: clk_core reset %0d PCLK cycles from the first HREF sample of line %0d (%0.1f ns before it), error bits of sensor %0d %h",
                   placed, line, (sample - real'(core_reset_time)) / 1000.0, target, value[4 * target +: 4]);
          if (value[4 * target +: 4] != 4'h4) begin
            tb_error($sformatf("STREAM_ERROR of sensor %0d is %h after a clk_core reset %0d PCLK cycles from the first HREF sample of line %0d, expected 4",
                               target, value[4 * target +: 4], placed, line));
            wrong++;
          end

          // Release the engines, and clear the sensor's bits with its own reset
          reg_write(RESET_CONTROL, 32'h1 << (8 + target));
          #2us;
          reg_write(RESET_CONTROL, 32'h0);
          renumber[target]++;
          reg_read(STREAM_ERROR, value);
          if (value[4 * target +: 4] != 0)
            tb_error($sformatf("STREAM_ERROR of sensor %0d is %h after its PCLK reset", target, value[4 * target +: 4]));
          excuse_all(start - DEADLINE, $time);
        end

    for (int l = 0; l < 2; l++)
      for (int o = 0; o <= 2 * ROW_START_SPAN; o++)
        if (reached[l][o] == 0)
          tb_error($sformatf("no clk_core reset asserted %0d PCLK cycles from the first HREF sample of line %0d",
                             o - ROW_START_SPAN, ROW_START_LINES[l]));
    $display("NOTE: %0d clk_core resets at row starts of sensor %0d, %0d with error bits other than 4",
             attempts, target, wrong);

    // The stream joins again and gives records
    phase = "core reset at a row start: records after the resets";
    arrivals_before = arrivals_of[target];
    `WAIT_FOR(arrivals_of[target] >= arrivals_before + 2, 5.0 * frame_period_ps() + DEADLINE, 1us,
              $sformatf("two records of sensor %0d after the last reset", target))
  endtask
