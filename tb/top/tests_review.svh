  // CASES OF THE DESIGN REVIEW

  // A stream's sixteenth join brings its epoch back to 0. A clk_core reset in the blanking
  // after the next frame must not cost the frame after it.
  task automatic test_join_wrap_core_reset();
    bit [31:0] value;
    int frame = -1;
    longint reset_at;
    error_allowed = '{default: 4'b0100};
    error_allowed[0] = 4'b0101;
    wait_first_records(6'h01);

    // Each cut frame drops stream 0, which joins again at the next VSYNC with the next epoch
    phase = "join wrap: cutting frames of sensor 0";
    sensor[0].u_model.fault = "short_line";
    for (int cut = 0; cut < 20 && frame < 0; cut++) begin
      `WAIT_FOR(!sensor[0].u_model.in_frame && sensor[0].u_model.line >= top_image.height_in() * 4 &&
                sensor[0].u_model.line < sensor[0].u_model.vsync_first, 2.0 * frame_period_ps(), 100ns,
                "blanking of sensor 0")
      if (!dut.stream_up[0] && dut.stream_epoch[0] == 4'hF) frame = sending_frame(0);
      else sensor[0].u_model.fault_frame = sending_frame(0);
      `WAIT_FOR(sensor[0].u_model.in_frame, frame_period_ps(), 100ns, "next frame of sensor 0")
    end
    sensor[0].u_model.fault = "";
    if (frame < 0) begin
      tb_error("stream 0 did not reach epoch 0 in 20 joins");
      return;
    end

    // clk_core reset after the last line of that frame, released before the next VSYNC
    phase = "join wrap: clk_core reset in the blanking";
    `WAIT_FOR(!sensor[0].u_model.in_frame, 2.0 * frame_period_ps(), 100ns, "end of the frame in epoch 0")
    if (!dut.stream_up[0] || dut.stream_epoch[0] != 0)
      tb_error($sformatf("stream 0: up %0d, epoch %0d after its sixteenth join", dut.stream_up[0],
                         dut.stream_epoch[0]));
    reset_at = $time;
    reg_write(RESET_CONTROL, 32'h1);
    #1us;
    reg_write(RESET_CONTROL, 0);
    if (sensor[0].u_model.line >= sensor[0].u_model.vsync_last)
      tb_error("the clk_core reset did not end before sensor 0's VSYNC");
    $display("NOTE: frame %0d of sensor 0 ran in epoch 0, acknowledge %0d; clk_core reset from %0.3f to %0.3f us",
             frame, dut.stream_epoch_ack[0], reset_at / 1.0e6, $time / 1.0e6);
    for (int s = 1; s < 6; s++) excuse(s, reset_at - DEADLINE, $time);
    excuse(0, reset_at - DEADLINE, reset_at);

    // The next frame is required by the final checks, and no overflow is flagged
    `WAIT_FOR(top_last_pixel.exists(frame_key(0, 0, frame + 1)), 3.0 * frame_period_ps(), 1us,
              "the frame after the reset")
    #50us;
    reg_read(STREAM_ERROR, value);
    if (value[1]) tb_error($sformatf("STREAM_ERROR of sensor 0 is %h: overflow after the reset", value[3:0]));
  endtask

  // A pre-roll read for a new address while the buffer is being filled for the old one, and
  // again after a clk_ctrl reset. Every unit shown VALID must belong to the new address.
  int restarts_in_burst = 0;
  int restarts = 0;
  always @(posedge dut.clk_ctrl) if (dut.preroll_start) begin
    restarts++;
    if (!hr_cs_n) restarts_in_burst++;
  end

  // Units of the old stream that the buffer stores after clk_ctrl has sent the start and
  // before clk_hram has answered it, which is the race of the review
  int window_stores = 0;
`ifndef AQ_NETLIST
  always @(posedge dut.u_hram.u_prefetch.clk_hram)
    if (dut.u_hram.u_prefetch.store &&
        dut.u_hram.u_prefetch.request_toggle != dut.u_hram.u_prefetch.request_seen)
      window_stores++;
`endif

  function automatic int slot_address(int sensor, int frame);
    return (4 * sensor + frame % 4) * SLOT_BYTES;
  endfunction

  // Reads units from an address and checks the VALID ones in order against a raw frame.
  task automatic read_and_match(int sensor, int frame, int offset, int units, output int valid_units);
    bit [7:0] bytes[$];
    int bad = 0;
    u_qspi.preroll_read(24'(slot_address(sensor, frame) + offset), units, bytes);
    valid_units = 0;
    for (int u = 0; u < units; u++) begin
      if (bytes[17 * u] == SERVED) begin
        for (int i = 0; i < 16; i++)
          if (bytes[17 * u + 1 + i] != raw_byte(sensor, frame * top_window_bytes + offset + 16 * valid_units + i))
            bad++;
        valid_units++;
      end else if (bytes[17 * u] != EMPTY) begin
        tb_error($sformatf("pre-roll unit status %02x", bytes[17 * u]));
      end
    end
    if (bad > 0)
      tb_error($sformatf("pre-roll read of sensor %0d frame %0d at %0d: %0d bytes of %0d VALID units differ",
                         sensor, frame, offset, bad, valid_units));
  endtask

  function automatic int held_whole_frame(bit [31:0] freeze_frame, bit incomplete);
    return int'(freeze_frame[15:0]) - (incomplete ? 1 : 0);
  endfunction

  task automatic test_preroll_restart_during_fill();
    bit [31:0] value, status;
    int frame_x, frame_y, valid_units, in_reset, empty, served, stores_before, restarts_in_fill = 0;
    longint reset_time;
    reg_write(FREEZE_ON_WAKE, 0);
    wait_first_records(6'h09);
    wait_frames(2.0);

    // Streams 0 and 3 frozen, so their slots hold known frames
    phase = "preroll restart: freezing streams 0 and 3";
    reg_write(FREEZE_CONTROL, 32'h09);
    reg_read(FREEZE_STATUS, status);
    reg_read(FREEZE_FRAME0, value);
    frame_x = held_whole_frame(value, status[16]);
    if (value[18:16] == 0) tb_error($sformatf("FREEZE_FRAME0 %08x holds no whole frame", value));
    reg_read(FREEZE_FRAME0 + 12, value);
    frame_y = held_whole_frame(value, status[19]);
    if (value[18:16] == 0) tb_error($sformatf("FREEZE_FRAME3 %08x holds no whole frame", value));

    // Open at X, take 34 units so that a refill is on its way, then ask for Y
    for (int attempt = 0; attempt < 10; attempt++) begin
      phase = $sformatf("preroll restart: attempt %0d", attempt);
      read_and_match(0, frame_x, 0, 34, valid_units);
      #(attempt * 100ns);
      stores_before = window_stores;
      read_and_match(3, frame_y, 512, 40, valid_units);
      if (window_stores > stores_before) restarts_in_fill++;
      reg_read(PREROLL_NEXT, value);
      if (value[22:0] != 23'(slot_address(3, frame_y) + 512 + 16 * valid_units))
        tb_error($sformatf("PREROLL_NEXT %08x after %0d units from %06x", value, valid_units,
                           slot_address(3, frame_y) + 512));
    end
    $display("NOTE: %0d of %0d pre-roll starts came while a HyperRAM burst was on, %0d of 10 restarts met a fill with %0d units of the old stream stored after the start",
             restarts_in_burst, restarts, restarts_in_fill, window_stores);
    if (restarts_in_fill == 0)
      tb_error("no restart met a fill of the old stream, so the race of the review was not reached");

    // After a clk_ctrl reset, from a new address and from where the old stream stopped
    phase = "preroll restart: clk_ctrl reset";
    read_and_match(0, frame_x, 0, 34, valid_units);
    ctrl_reset_window = 1;
    reset_time = $time;
    excuse_all(reset_time - DEADLINE, reset_time);
    reg_write(RESET_CONTROL, 32'h4);
    #1us;
    ctrl_reset_window = 0;
    read_and_match(3, frame_y, 1024, 40, valid_units);
    if (valid_units == 0) tb_error("no pre-roll unit after the clk_ctrl reset");
    read_and_match(0, frame_x, 16 * 34, 40, valid_units);

    // A burst that starts while clk_ctrl is in reset, with the buffer refilling from the
    // stream open before it. No unit of it may be VALID. The log reads stop first, so that no
    // other transaction comes between the reset write and the burst.
    phase = "preroll restart: burst starting in a clk_ctrl reset";
    wait_loaded(60000);
    hold_log = 1;
    #30us;
    read_and_match(0, frame_x, 0, 34, valid_units);
    ctrl_reset_window = 1;
    reset_time = $time;
    excuse_all(reset_time - DEADLINE, reset_time);
    ctrl_reset_write();
    preroll_statuses(24'(slot_address(3, frame_y) + 2048), 40, in_reset, empty, served);
    ctrl_reset_window = 0;
    hold_log = 0;
    $display("NOTE: burst from the clk_ctrl reset: %0d units IN_RESET, %0d empty, %0d VALID; clk_ctrl left reset %0.3f us after the reset write began, the burst ended %0.3f us after it",
             in_reset, empty, served, (ctrl_release_time - reset_time) / 1.0e6, ($time - reset_time) / 1.0e6);
    if (in_reset == 0 || ctrl_release_time < reset_time || ctrl_release_time > $time)
      tb_error("the burst did not start in the clk_ctrl reset and outlast it, so the case was not made");
    if (served != 0)
      tb_error($sformatf("%0d VALID units in a burst whose first request met the clk_ctrl reset", served));
    read_and_match(3, frame_y, 1024, 40, valid_units);
    if (valid_units == 0) tb_error("no pre-roll unit after the burst that met the clk_ctrl reset");
    wait_loaded(60000);
    excuse_all(reset_time - DEADLINE, $time);
    reg_write(FREEZE_CONTROL, 32'h09 << 8);
  endtask

  // Lets frame n, and only it, of one stream wake: the stream's mask bit is set once record
  // n - 1 has arrived and cleared once record n has.
  task automatic wake_on(int sensor, int frame);
    if (frame > 0)
      `WAIT_FOR(log_time.exists(frame_key(sensor, 0, frame - 1)), 4.0 * frame_period_ps(), 1us,
                $sformatf("record %0d of stream %0d", frame - 1, sensor))
    reg_write(WAKE_STREAM_MASK, 32'h1 << sensor);
    `WAIT_FOR(log_time.exists(frame_key(sensor, 0, frame)), 4.0 * frame_period_ps(), 1us,
              $sformatf("record %0d of stream %0d", frame, sensor))
    reg_write(WAKE_STREAM_MASK, 0);
    if (!expect_wake.exists(frame_key(sensor, 0, frame)) || !expect_wake[frame_key(sensor, 0, frame)])
      tb_error($sformatf("record %0d of stream %0d did not wake", frame, sensor));
  endtask

  task automatic expect_held(int sensor, int frame, int held, bit incomplete, string what);
    bit [31:0] value, status;
    reg_read(FREEZE_STATUS, status);
    reg_read(FREEZE_FRAME0 + 4 * sensor, value);
    if (!status[sensor] || status[16 + sensor] != incomplete || int'(value[15:0]) != frame ||
        int'(value[18:16]) != held)
      tb_error($sformatf("%s: FREEZE_STATUS %08x, FREEZE_FRAME%0d %08x, expected frozen at frame %0d with %0d held%0s",
                         what, status, sensor, value, frame, held, incomplete ? ", incomplete" : ""));
    else $display("NOTE: %s: frozen at frame %0d with %0d held", what, frame, held);
  endtask

  // HELD counts the whole frames written since writing last started.
  task automatic test_freeze_held_count();
    int release_frame, first_frame;
    reg_write(WAKE_STREAM_MASK, 0);
    registers_at_reset = 0;
    wait_first_records(6'h08);

    // Released in mid frame r, so writing resumes with r + 1, and frame r + 1 wakes
    phase = "held count: release";
    reg_write(FREEZE_CONTROL, 32'h08);
    wait_frames(1.5);
    `WAIT_FOR(sensor[3].u_model.in_frame && sensor[3].u_model.line >= 8, 2.0 * frame_period_ps(), 100ns,
              "mid frame of sensor 3")
    release_frame = sending_frame(3);
    reg_write(FREEZE_CONTROL, 32'h08 << 8);
    if (sending_frame(3) != release_frame) tb_error("the release did not land inside the frame");
    wake_on(3, release_frame + 1);
    `WAIT_FOR(dut.frozen[3], 4.0 * frame_period_ps(), 1us, "freeze of stream 3 after the release")
    expect_held(3, release_frame + 2, 2, 0, "wake after a release");
    compare_preroll(3, release_frame + 1);
    compare_preroll(3, release_frame + 2);
    reg_write(FREEZE_CONTROL, 32'h08 << 8);

    // clk_hram reset in mid frame, then the first frame after training wakes
    phase = "held count: clk_hram reset";
    wait_frames(1.0);
    `WAIT_FOR(sensor[3].u_model.in_frame && sensor[3].u_model.line >= 8, 2.0 * frame_period_ps(), 100ns,
              "mid frame of sensor 3")
    reg_write(RESET_CONTROL, 32'h2);
    #2us;
    reg_write(RESET_CONTROL, 0);
    `WAIT_FOR(dut.u_host.u_regs.hram_ready, 50_000_000_000, 100ns, "training after the clk_hram reset")
    first_frame = sending_frame(3) + (sensor[3].u_model.in_frame ? 1 : 0);
    wake_on(3, first_frame);
    `WAIT_FOR(dut.frozen[3], 4.0 * frame_period_ps(), 1us, "freeze of stream 3 after the clk_hram reset")
    expect_held(3, first_frame + 1, 2, 0, "wake after a clk_hram reset");
    compare_preroll(3, first_frame);
    compare_preroll(3, first_frame + 1);
    reg_write(FREEZE_CONTROL, 32'h08 << 8);
    registers_at_reset = 1;
    reg_write(WAKE_STREAM_MASK, 32'h3F);
  endtask

  // An armed stream whose target frame ends early freezes at the start of the next frame.
  task automatic test_freeze_short_frame();
    int n;
    longint cut_at;
    reg_write(WAKE_STREAM_MASK, 0);
    registers_at_reset = 0;
    error_allowed[3] = 4'b1001;
    wait_first_records(6'h08);
    wait_frames(3.0);

    // Frame n wakes and arms stream 3 for frame n + 1
    phase = "short frame: wake";
    n = sending_frame(3) + 1;
    wake_on(3, n);
    expect_register(FREEZE_STATUS, 32'h0100_0800, 32'h0108_0808, "after the wake");

    // Frame n + 1 loses its lines from line 20 on
    phase = "short frame: cutting frame n + 1";
    `WAIT_FOR(sending_frame(3) == n + 1 && sensor[3].u_model.in_frame && sensor[3].u_model.line == 20,
              3.0 * frame_period_ps(), 50ns, "line 20 of the frame after the wake")
    cut_at = $time;
    force dut.sen3_href = 1'b0;
    `WAIT_FOR(!sensor[3].u_model.in_frame, frame_period_ps(), 50ns, "end of the cut frame")
    release dut.sen3_href;
    excuse(3, cut_at, cut_at);
    if (dut.frozen[3]) tb_error("stream 3 froze inside the cut frame");

    // Frozen with n + 1 incomplete. Frame n + 2 goes to the slot of n - 2, so that frame
    // reads back whole only if no pixel of n + 2 was written.
    `WAIT_FOR(dut.frozen[3], 2.0 * frame_period_ps(), 100ns, "freeze of stream 3")
    $display("NOTE: stream 3 frozen %0.3f us after frame %0d began at the pins", (frozen_since[3] -
             (top_first_pixel.exists(frame_key(3, 0, n + 2)) ? top_first_pixel[frame_key(3, 0, n + 2)] : 0)) / 1.0e6,
             n + 2);
    expect_held(3, n + 1, n + 1 < 3 ? n + 1 : 3, 1, "target frame cut short");
    for (int f = n - 2; f <= n; f++) if (f >= 0) compare_preroll(3, f);
    reg_write(FREEZE_CONTROL, 32'h08 << 8);
    registers_at_reset = 1;
    reg_write(WAKE_STREAM_MASK, 32'h3F);
  endtask

  // A wake and a release of one frozen stream entering clk_ctrl one cycle apart, in both orders.
  longint hram_cycle = 0;
  longint wake_pulse_cycle = -1, release_pulse_cycle = -1;
  always @(posedge dut.clk_ctrl) begin
    hram_cycle++;
    if (dut.freeze_wake && dut.freeze_wake_stream == 3'd3) wake_pulse_cycle = hram_cycle;
    if (dut.freeze_release[3]) release_pulse_cycle = hram_cycle;
  end

  task automatic test_wake_release_adjacent();
    bit [31:0] status;
    longint delay = -1;
    int wake_first = 0, release_first = 0;
    wait_first_records(6'h08);
    for (int attempt = 0; attempt < 16 && (wake_first == 0 || release_first == 0); attempt++) begin
      longint wakes_before, releases_before;
      int distance, wanted;
      phase = $sformatf("wake and release: attempt %0d", attempt);
      reg_write(FREEZE_CONTROL, 32'h08);
      timed_write_start(FREEZE_CONTROL, 32'h08 << 8);
      `WAIT_FOR(dut.u_engine0.frame_done && dut.u_engine0.frame_done_stream, 3.0 * frame_period_ps(), 5ns,
                "frame_done of stream 3")
      if (delay < 0) delay = grant_delay[0] > 0 ? grant_delay[0] : 0;
      if (delay > 0) #(delay);
      wakes_before = wake_pulse_cycle;
      releases_before = release_pulse_cycle;
      timed_write_release();
      timed_write_finish();
      `WAIT_FOR(wake_pulse_cycle != wakes_before && release_pulse_cycle != releases_before, 20_000_000,
                10ns, "wake and release of stream 3")
      distance = int'(release_pulse_cycle - wake_pulse_cycle);
      #2us;
      reg_read(FREEZE_STATUS, status);
      $display("NOTE: attempt %0d: release %0d clk_ctrl cycles after the wake, FREEZE_STATUS %08x", attempt,
               distance, status);
      if (distance > 0) begin
        if (status[3] || status[11])
          tb_error($sformatf("release %0d cycles after a wake on the frozen stream: FREEZE_STATUS %08x, expected released and not armed",
                             distance, status));
        if (distance == 1) wake_first++;
      end else begin
        if (status[3] || !status[11])
          tb_error($sformatf("wake %0d cycles after the release: FREEZE_STATUS %08x, expected armed and not frozen",
                             -distance, status));
        if (distance >= -1) release_first++;
      end

      // Aim the next attempt at the order not yet seen
      wanted = wake_first == 0 ? 1 : -1;
      delay += longint'(wanted - distance) * CTRL_PERIOD;
      if (delay < 0) delay = 0;
    end
    if (wake_first == 0 || release_first == 0)
      tb_error($sformatf("%0d releases came one cycle after a wake and %0d within a cycle before it, both are needed",
                         wake_first, release_first));
  endtask

  // Accesses while clk_ctrl is stopped before the PLLs lock are answered LATE.
  task automatic test_late_before_lock();
    bit [31:0] value;
    phase = "late before lock";
    if (dut.pll_locked) tb_error("the PLLs locked with clk_ref stopped");
    reg_write(SCRATCH, 32'h1111_1111, LATE);
    reg_write(SCRATCH, 32'h2222_2222, LATE);
    reg_read(ID, value, LATE);
    ref_running = 1;
    `WAIT_FOR(dut.pll_locked && dut.u_clocks.rst_ctrl_n, 50_000_000, 10ns, "PLL lock and the end of the clk_ctrl reset")
    #500ns;

    // The first write may have been carried out, the second never
    reg_read(SCRATCH, value);
    if (value != 0 && value != 32'h1111_1111)
      tb_error($sformatf("SCRATCH %08x after two LATE writes, expected 0 or the first value", value));
    else $display("NOTE: the first LATE write was %0s", value == 0 ? "dropped" : "carried out");
    reg_write(SCRATCH, 32'h2222_2222);
    expect_register(SCRATCH, 32'h2222_2222, 32'hFFFF_FFFF, "after the repeated write");
  endtask

  // A RESET_N pulse just after the last host edge of a register write, swept over the time
  // the request takes to reach clk_ctrl.
  task automatic reset_pulse_during_write(longint delay, longint width, bit must_reset);
    bit [31:0] value, threshold;
    bit [7:0] status;
    bit done = 0;
    bit was_reset;
    reg_write(WAKE_THRESHOLD, 32'h0000_0D07);
    reg_write(SCRATCH, 0);
    u_qspi.hold_address = SCRATCH;
    u_qspi.hold_edge = 22;
    fork
      begin
        u_qspi.register_write(SCRATCH, 32'hD7D7_D7D7, status);
        done = 1;
      end
    join_none
    `WAIT_FOR(u_qspi.holding, 100_000_000, 100ns, "held host write")
    u_qspi.hold_edge = 0;
    u_qspi.holding = 0;
    #(3ns + delay);
    reset_n = 0;
    #(width);
    reset_n = 1;
    `WAIT_FOR(done, 10_000_000, 10ns, "end of the write")
    #1us;
    reg_read(WAKE_THRESHOLD, threshold);
    reg_read(SCRATCH, value);
    was_reset = threshold == 0;
    $display("NOTE: RESET_N low for %0d ns from %0d ns after edge 22: clk_ctrl %0s, write status %02x, SCRATCH %08x",
             width / 1000, delay / 1000, was_reset ? "reset" : "not reset", status, value);
    if (must_reset && !was_reset) tb_error($sformatf("a RESET_N pulse of %0d ns left clk_ctrl running", width / 1000));
    // Served before the pulse, the write is then undone by the reset. Served after it, it
    // would stay, which is the fault.
    if (was_reset && (value != 0 || !(status inside {IN_RESET, SERVED})))
      tb_error($sformatf("write meeting a RESET_N pulse of %0d ns: status %02x and SCRATCH %08x, expected 0",
                         width / 1000, status, value));
    if (!was_reset && (status != SERVED || value != 32'hD7D7_D7D7))
      tb_error($sformatf("write beside a RESET_N pulse of %0d ns that missed clk_ctrl: status %02x, SCRATCH %08x",
                         width / 1000, status, value));
  endtask

  task automatic test_reset_pulse_during_write();
    phase = "RESET_N pulse during a write";
    u_flash.cut_allowed = 1;
    for (int delay = 0; delay <= 200; delay += 8) reset_pulse_during_write(delay * 1000, 10_000, 0);
    reset_pulse_during_write(2_000, 100_000, 1);
  endtask

  // A sensor at the lowest PCLK of the specification is never taken as lost while it runs,
  // and after a stop it is flagged and comes back.
  real low_pclk_hz = 0;

  task automatic test_pclk_low_limit();
    bit [31:0] value;
    int target = 4;
    longint stopped, flagged;
    partner_check = 1;
    error_allowed[target] = 4'hF;
    wait_first_records(6'h12);

    // Running at the limit since power-on, and the lost bit is sticky
    phase = "lowest PCLK: running";
    `WAIT_FOR(arrivals_of[target] >= 2 && sensor[4].u_model.in_frame && sensor[4].u_model.line >= 8,
              16.0 * frame_period_ps(), 100ns, "mid frame of sensor 4 after two records")
    reg_read(CLOCK_STATUS, value);
    if (value[8 + target] || value[16 + target])
      tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d at %0.3f MHz taken as lost", value, target,
                         low_pclk_hz * 0.98 / 1.0e6));

    // Stop in mid frame, flagged within two frame times
    phase = "lowest PCLK: stopped";
    stopped = $time;
    clock_on[target] = 0;
    flagged = -1;
    while (flagged < 0 && $time - stopped < 2.0 * frame_period_ps()) begin
      reg_read(CLOCK_STATUS, value);
      if (value[8 + target] && value[16 + target]) flagged = $time;
      else #5us;
    end
    if (flagged < 0) tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d not flagged within two frame times", value, target));
    else $display("NOTE: sensor %0d at %0.3f MHz flagged lost %0.1f us after its clock stopped", target,
                  low_pclk_hz * 0.98 / 1.0e6, (flagged - stopped) / 1.0e6);
    wait_frames(2.0);
    clock_on[target] = 1;
    excuse(target, stopped, $time);

    // Released, and the stream joins again
    phase = "lowest PCLK: restarted";
    `WAIT_FOR(!dut.pclk_reset[target], 2.0 * frame_period_ps(), 1us, "release of the sensor's PCLK reset")
    `WAIT_FOR(dut.stream_up[target], 4.0 * frame_period_ps(), 1us, "the stream joining again")
    $display("NOTE: sensor %0d released and joined again %0.1f us after its clock returned", target,
             ($time - stopped) / 1.0e6 - 2.0 * frame_period_ps() / 1.0e6);
    reg_write(CLOCK_STATUS, 32'h1 << (16 + target));
  endtask
