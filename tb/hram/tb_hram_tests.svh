// Directed tests of tb_hram, included in its module.

// SMOKE

// Six streams with random drift and phase. Every stream is frozen by the host, read back,
// released, and frozen again once it has written two more frames.
task automatic test_smoke();
  longint release_time;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  // Planted for the self-test: every frame begun so far counts as stale from now on.
  if ($test$plusargs("plant_stale")) begin
    wait_into_frame(0, 2, frame_bytes() / 2);
    stale_before[0] = $time;
    stale_after[0] = $time;
  end
  wait_frame_end(5, 5);
  for (int s = 0; s < SENSORS; s++) check_all_written(s, 0);

  freeze_all_and_check("first freeze");
  release_time = $time;
  pulse_freeze(0, 6'h3F);
  for (int s = 0; s < SENSORS; s++) expect_status("release", s, 0, 0, 0);
  for (int s = 0; s < SENSORS; s++) wait_frame_end(s, last_number(s) + 2);
  freeze_all_and_check("second freeze", 6'h3F, release_time);
endtask

// The host freezes every stream at once. A stream between frames holds its last complete
// frame, and a stream inside a frame holds a cut frame marked incomplete.
task automatic freeze_all_and_check(string what, bit [5:0] mask = 6'h3F, longint since = 0);
  int last[SENSORS];
  bit mid_frame[SENSORS];
  for (int s = 0; s < SENSORS; s++) begin
    last[s] = last_number(s);
    mid_frame[s] = sending_number(s) >= 0;
  end
  pulse_freeze(mask, 0);
  for (int s = 0; s < SENSORS; s++) if (mask[s]) wait_frozen(s, 10);
  ctrl_cycles(20);
  for (int s = 0; s < SENSORS; s++) begin
    int held = frozen_frame[s];
    if (!mask[s]) continue;
    if (incomplete[s]) begin
      if (held != last[s] && held != last[s] - 1)
        tb_error($sformatf("%s: stream %0d holds cut frame %0d, sensor was in frame %0d", what,
                           s, held, last[s]));
    end else if (held != last[s] && !(mid_frame[s] && held == last[s] - 1)) begin
      tb_error($sformatf("%s: stream %0d holds frame %0d complete, sensor last began %0d", what,
                         s, held, last[s]));
    end
    check_held(s, held, incomplete[s], generation_of(s), 4, since);
  end
endtask

// QUEUE HIGH-WATER MARK

// All six sensors send 640-pixel lines at once with PCLK 2 % fast, while the host reads
// pre-roll at 25 MB/s from the spare area above the map.
task automatic test_queue_high_water();
  byte unsigned spare[$];
  int worst = 0;
  int limit = 2048;
  // Planted for the self-test: a smaller queue that the aligned lines must overflow.
  void'($value$plusargs("plant_queue_bytes=%d", limit));
  set_streams(640, 8, 1524, 12, 20000, 1, 1.0e12 / 27.0e6);
  start_up();
  watch_level = 1;
  run_streams(6'h3F);
  fork
    host_read('h708200, 60000, spare, 32, 5000);
    begin
      wait_frame_end(0, 3);
      ctrl_cycles(2000);
    end
  join
  if (dry_cycles > 0)
    tb_error($sformatf("host reads at 25 MB/s found the prefetch buffer empty in %0d cycles",
                       dry_cycles));
  for (int s = 0; s < SENSORS; s++) begin
    tb_note($sformatf("queue %0d high-water mark %0d bytes of 2048 sent and not written, %0d reported by the unit",
                      s, high_water[s], queue_high_water[s]));
    if (high_water[s] > worst) worst = high_water[s];
    if (high_water[s] >= limit)
      tb_error($sformatf("queue %0d reached %0d bytes, a %0d-byte queue would overflow", s,
                         high_water[s], limit));
  end
  tb_note($sformatf("worst queue %0d bytes, against about 655 derived in the specification",
                    worst));
  for (int s = 0; s < SENSORS; s++) check_all_written(s, 0, 60);
  freeze_all_and_check("after the aligned lines");
endtask

// WAKE FREEZE

// A wake on frame n arrives in the blanking before frame n+1. Stream 2 must hold n-2 to n+1,
// and stream 4, armed with it, the frame after the one it was writing.
task automatic test_freeze_boundary();
  int n = 5;
  int other;
  set_streams(64, 32, 160, 48, 0, 1);
  g_stream[4].u_stream.start_delay_ps = 120_000_000;
  start_up();
  run_streams(6'h3F);
  wait_frame_end(2, n);
  ctrl_cycles(200);
  if (sending_number(2) >= 0) tb_error("the wake was meant to arrive in blanking");
  other = sending_number(4);
  if (other < 0) tb_error("stream 4 was meant to be inside a frame");
  pulse_wake(2, n, 1, 6'b010000);
  expect_status("armed by the wake", 2, 0, 1, 0);
  expect_status("armed with the wake", 4, 0, 1, 0);

  wait_frame_end(2, n + 1);
  wait_frozen(2, 20);
  expect_status("frozen after n+1", 2, 1, 0, 0, n + 1);
  wait_frame_end(4, other + 1);
  wait_frozen(4, 20);
  expect_status("frozen after the next frame", 4, 1, 0, 0, other + 1);
  wait_frame_end(2, n + 3);
  check_held(2, n + 1, 0, generation_of(2));
  check_held(4, other + 1, 0, generation_of(4));
  for (int s = 0; s < SENSORS; s++) if (s != 2 && s != 4) check_all_written(s, 0);
endtask

// The wake on frame n comes well into frame n+1, and then, on another stream, after
// frame n+1 has ended, which freezes at once with frame n+2 cut.
task automatic test_freeze_late();
  int n = 4;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  wait_into_frame(1, n + 1, frame_bytes() / 2);
  pulse_wake(1, n, 1, 0);
  expect_status("armed inside n+1", 1, 0, 1, 0);
  wait_frame_end(1, n + 1);
  wait_frozen(1, 20);
  expect_status("frozen after n+1", 1, 1, 0, 0, n + 1);

  wait_into_frame(3, n + 2, frame_bytes() / 2);
  pulse_wake(3, n, 1, 0);
  wait_frozen(3, 5);
  expect_status("wake after n+1 ended", 3, 1, 0, 1, n + 2);
  wait_frame_end(1, n + 3);
  check_held(1, n + 1, 0, generation_of(1));
  check_held(3, n + 2, 1, generation_of(3));
endtask

// A stream armed by a wake loses its PCLK inside frame n+1. It freezes at once with that
// frame cut, and its new frames after the reset are not written until the host releases it.
task automatic test_lost_armed();
  int n = 3;
  int generation;
  longint release_time;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  wait_frame_end(1, n);
  pulse_wake(1, n, 1, 0);
  expect_status("armed", 1, 0, 1, 0);
  wait_into_frame(1, n + 1, frame_bytes() / 3);
  generation = generation_of(1);
  pclk_reset_pulse(1, 5000, 0);
  wait_frozen(1, 5);
  expect_status("lost while armed", 1, 1, 0, 1, n + 1);
  wait_frame_end(1, 1);
  check_held(1, n + 1, 1, generation);

  release_time = $time;
  pulse_freeze(0, 6'b000010);
  expect_status("released", 1, 0, 0, 0);
  wait_frame_end(1, last_number(1) + 2);
  check_all_written(1, release_time);
  for (int s = 0; s < SENSORS; s++) if (s != 1) check_all_written(s, 0);
endtask

// HOST FREEZE AND RELEASE

task automatic test_host_freeze();
  int cut, resumed, last;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);

  // Inside a frame
  wait_into_frame(0, 4, frame_bytes() / 2);
  cut = sending_number(0);
  pulse_freeze(6'b000001, 0);
  wait_frozen(0, 5);
  expect_status("host freeze inside a frame", 0, 1, 0, 1, cut);
  check_held(0, cut, 1, generation_of(0));

  // Release inside a frame: that frame is skipped and the next one is written.
  wait_into_frame(0, cut + 2, frame_bytes() / 2);
  resumed = cut + 3;
  pulse_freeze(0, 6'b000001);
  expect_status("release", 0, 0, 0, 0);
  wait_frame_end(0, resumed);
  ctrl_cycles(2000);
  if (frames[find_frame(0, cut + 2, generation_of(0))].written_count != 0)
    tb_error("the frame in progress at the release was written");
  if (!fully_written(find_frame(0, resumed, generation_of(0))))
    tb_error($sformatf("frame %0d after the release not written whole", resumed));

  // Between frames: the last complete frame is the last one held.
  wait_frame_end(0, resumed + 1);
  ctrl_cycles(300);
  last = last_number(0);
  if (sending_number(0) >= 0) tb_error("the second freeze was meant to be in blanking");
  pulse_freeze(6'b000001, 0);
  wait_frozen(0, 5);
  expect_status("host freeze in blanking", 0, 1, 0, 0, last);
  check_held(0, last, 0, generation_of(0), 2);
endtask

// Release and freeze of one stream in one cycle: the release goes first.
task automatic test_release_and_freeze();
  int held, n;
  bit cut;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  wait_frame_end(5, 3);
  ctrl_cycles(100);
  pulse_freeze(6'b100000, 0);
  wait_frozen(5, 5);
  ctrl_cycles(20);
  held = frozen_frame[5];
  cut = incomplete[5];

  // Release and freeze_now: frozen again at once, nothing written in between.
  wait_into_frame(5, held + 2, 100);
  pulse_freeze(6'b100000, 6'b100000);
  ctrl_cycles(100);
  expect_status("release with freeze_now", 5, 1, 0, 0, held);
  wait_frame_end(5, held + 3);
  check_held(5, held, cut, generation_of(5));

  // Release and a wake: armed again by the wake.
  n = last_number(5);
  pulse_wake(5, n, 1, 0, 6'b100000);
  expect_status("release with a wake", 5, 0, 1, 0);

  // A second wake on an armed stream changes nothing.
  pulse_wake(5, n + 5, 1, 0);
  wait_frame_end(5, n + 1);
  wait_frozen(5, 20);
  expect_status("frozen by the first wake", 5, 1, 0, 0, n + 1);

  // And neither does one on a frozen stream.
  pulse_wake(5, n + 2, 1, 0);
  wait_frame_end(5, n + 3);
  expect_status("wake on a frozen stream", 5, 1, 0, 0, n + 1);
  check_held(5, n + 1, 0, generation_of(5), 1);
endtask

// RESETS

// clk_hram alone is reset in mid traffic, with streams armed and frozen and the queues
// holding data. A freeze asked during the reset is dropped, and one in the first clk_ctrl
// cycle after it is served. The first host read starts in the first cycle of hram_ready.
task automatic test_hram_reset();
  longint reset_start, reset_end, ready_time;
  byte unsigned got[$];
  int wrong = 0;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  wait_frame_end(2, 3);
  pulse_freeze(6'b000100, 0);
  pulse_wake(4, last_number(4), 1, 0);
  wait_frozen(2, 5);
  wait_into_frame(0, 5, frame_bytes() / 2);

  @(posedge clk_hram);
  reset_start = $time;
  rst_hram_n <= 0;
  pulse_freeze(6'b001000, 0);
  ctrl_cycles(40);
  for (int s = 0; s < SENSORS; s++) begin
    stale_before[s] = reset_start;
  end
  @(posedge clk_hram);
  rst_hram_n <= 1;
  reset_end = $time;
  for (int s = 0; s < SENSORS; s++) stale_after[s] = reset_end;
  @(posedge clk_ctrl);
  freeze_now <= 6'b000001;
  @(posedge clk_ctrl);
  freeze_now <= 0;
  if (hram_ready) tb_error("hram_ready high in the first cycle after the reset");

  for (int s = 1; s < SENSORS; s++) expect_status("after the clk_hram reset", s, 0, 0, 0);
  wait_ready();
  ready_time = $time;
  tb_note($sformatf("hram_ready again %0d us after the reset", (ready_time - reset_end) / 1_000_000));
  host_read(slot_base(0, 0), 1024, got);
  foreach (got[i]) if (got[i] != u_ram.peek(slot_base(0, 0) + i)) wrong++;
  if (wrong > 0) tb_error($sformatf("first read after training: %0d of 1024 bytes differ", wrong));
  wait_frozen(0, 1);
  if (frozen[3]) tb_error("a freeze asked during the clk_hram reset was carried out");

  for (int s = 1; s < SENSORS; s++) wait_frame_end(s, last_number(s) + 2);
  for (int s = 1; s < SENSORS; s++) check_all_written(s, ready_time);
  freeze_all_and_check("after the clk_hram reset", 6'b111110, ready_time);
endtask

// One sensor's PCLK domain is reset inside a frame with its queue holding data, and its
// first pixel comes on the first PCLK edge after the release.
task automatic test_pclk_reset();
  longint reset_start;
  int generation;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  run_streams(6'h3F);
  wait_into_frame(3, 3, frame_bytes() / 2 + 10);
  reset_start = $time;
  stale_before[3] = reset_start;
  stale_after[3] = reset_start + 1000 * 10_000;
  pclk_reset_pulse(3, 10_000, 1);
  generation = generation_of(3);
  if (frozen[3] || armed[3]) tb_error("a PCLK reset froze a stream that was not armed");
  wait_frame_end(3, 2);
  ctrl_cycles(2000);
  if (!fully_written(find_frame(3, 0, generation)))
    tb_error("frame 0 begun on the first PCLK edge after the reset not written whole");
  check_all_written(3, reset_start);
  for (int s = 0; s < SENSORS; s++) if (s != 3) check_all_written(s, 0);
  freeze_all_and_check("after the PCLK reset", 6'h3F, reset_start);
endtask

// DEVICE TIMING

// Refresh collisions, pauses in read bursts and a given tCKD, with reads checked.
task automatic test_device_timing();
  u_ram.refresh_percent = 50;
  if (u_ram.pause_permille == 0) u_ram.pause_permille = 20;
  test_smoke();
  if (u_ram.pauses == 0) tb_error("no read pause was exercised");
  if (u_ram.cr0[3]) tb_note("the controller keeps fixed latency, so every access waits 2x");
  else if (u_ram.collisions == 0) tb_error("no refresh collision was exercised");
endtask

// READ EYE

// Training must finish within 1.2 ms of the reset release at the eye position of the eye
// plusargs, and frames written by one stream must then read back through the prefetch port.
// They are read again with the eye moved by the drift that training allows on each side.
task automatic test_eye();
  int limit_us = 1200;
  int drift_ps = 500;
  int trained_ps;
  int restarts, patterns, falls_at_ready;
  longint ready_time;
  void'($value$plusargs("ready_limit_us=%d", limit_us));
  void'($value$plusargs("eye_drift_ps=%d", drift_ps));
  set_streams(64, 16, 80, 20, 0, 1);
  #(100ns);
  if (!u_eye.enabled) begin
    tb_error("the eye test needs +eye_board_ps");
    return;
  end
  trained_ps = u_eye.board_ps;
  rst_ctrl_n = 1;
  #(300ns);
  rst_hram_n = 1;
  ready_time = $time;
  wait_ready(limit_us);
  show_taps++;
  tb_note($sformatf("eye: tCKD %0d ps, board %0d ps, ready %s, training restarted %0d times",
                    u_ram.tckd_ps, trained_ps,
                    hram_ready ? $sformatf("after %0d us", ($time - ready_time) / 1_000_000) :
                                 "never",
                    reset_pulses));
  if (!hram_ready) return;
  restarts = reset_pulses;
  patterns = training_writes;
  falls_at_ready = ready_lost;

  run_streams(6'h01);
  wait_frame_end(0, 4);
  ctrl_cycles(500);
  check_all_written(0, 0);
  freeze_all_and_check("eye", 6'h01);
  if (frames_verified < 4) tb_error($sformatf("eye: %0d frames read back, 4 expected", frames_verified));
  if (training_writes != patterns || ready_lost != falls_at_ready)
    tb_error("eye: training ran again at the trained eye position");

  // Drift after training, one side and then the other. The unit must read through it without
  // training again, which would show as a fall of hram_ready or a new pattern write.
  for (int side = -1; side <= 1 && drift_ps > 0; side += 2) begin
    int earlier = frames_verified;
    int written = training_writes;
    int falls = ready_lost;
    wait (hr_cs_n === 1'b1);
    u_eye.move(trained_ps + side * drift_ps);
    check_held(0, frozen_frame[0], incomplete[0], generation_of(0));
    if (frames_verified != earlier + 4)
      tb_error($sformatf("eye: %0d of 4 frames read back after a drift of %0d ps",
                         frames_verified - earlier, side * drift_ps));
    if (training_writes != written || ready_lost != falls)
      tb_error($sformatf("eye: training ran again after a drift of %0d ps (%0d pattern bytes written, hram_ready fell %0d times)",
                         side * drift_ps, training_writes - written, ready_lost - falls));
  end
  if (reset_pulses != restarts || !hram_ready)
    tb_error("eye: RESET# pulsed or hram_ready is low at the end");

  if (u_ram.pause_permille > 0 && u_ram.pauses == 0) tb_error("no read pause was exercised");
  if (u_ram.refresh_percent > 0 && !u_ram.cr0[3] && u_ram.collisions == 0)
    tb_error("no refresh collision was exercised");
endtask

// EYE TRACKING

// DQ drifts against RWDS, or with it (+eye_ramp_common), at a steady rate once training has
// finished, while one stream writes and the host freezes it, reads its frames back and
// releases it, round after round. Every frame must read back whole, and the unit must not
// train again.
task automatic test_eye_track();
  int     limit_us = 1200;
  int     total_ps = 1000;
  real    ps_per_ms = 76.29;           // one 25 ps tap every 32,768 cycles
  int     restarts, patterns, falls_at_ready;
  int     rounds = 0;
  bit     drifting = 1;
  bit     common = $test$plusargs("eye_ramp_common");
  longint ready_time;
  void'($value$plusargs("ready_limit_us=%d", limit_us));
  void'($value$plusargs("eye_ramp_ps=%d", total_ps));
  void'($value$plusargs("eye_ramp_ps_per_ms=%f", ps_per_ms));
  set_streams(64, 16, 80, 20, 0, 1);
  #(100ns);
  if (!u_eye.enabled) begin
    tb_error("the eye tracking test needs +eye_board_ps");
    return;
  end
  rst_ctrl_n = 1;
  #(300ns);
  rst_hram_n = 1;
  ready_time = $time;
  wait_ready(limit_us);
  show_taps++;
  tb_note($sformatf("eye: tCKD %0d ps, board %0d ps, ready %s, training restarted %0d times",
                    u_ram.tckd_ps, u_eye.board_ps,
                    hram_ready ? $sformatf("after %0d us", ($time - ready_time) / 1_000_000) :
                                 "never",
                    reset_pulses));
  if (!hram_ready) return;
  restarts = reset_pulses;
  patterns = training_writes;
  falls_at_ready = ready_lost;

  run_streams(6'h01);
  wait_frame_end(0, 3);
  fork
    begin
      u_eye.drift(total_ps, ps_per_ms, common);
      drifting = 0;
    end
    while (drifting) begin
      track_round(rounds);
      rounds++;
    end
  join
  track_round(rounds);
  rounds++;

  tb_note($sformatf("eye: %0d rounds of read-back during the drift, %0d frames read back",
                    rounds, frames_verified));
  show_taps++;
  if (training_writes != patterns || ready_lost != falls_at_ready || reset_pulses != restarts)
    tb_error($sformatf("eye: training ran again during the drift (%0d pattern bytes written, hram_ready fell %0d times, %0d RESET# pulses)",
                       training_writes - patterns, ready_lost - falls_at_ready,
                       reset_pulses - restarts));
  if (!hram_ready) tb_error("eye: hram_ready is low at the end");
endtask

longint release_time_track = 0;

// One freeze of stream 0, with every frame written since the last release read back, then
// a release and four more frames.
task automatic track_round(int round);
  longint since = round == 0 ? 0 : release_time_track;
  int     earlier = frames_verified;
  freeze_all_and_check($sformatf("drift round %0d", round), 6'h01, since);
  if (frames_verified == earlier)
    tb_error($sformatf("eye: drift round %0d read no frame back", round));
  release_time_track = $time;
  pulse_freeze(0, 6'h01);
  expect_status("drift release", 0, 0, 0, 0);
  wait_frame_end(0, last_number(0) + 4);
endtask

// PREFETCH READ CUT SHORT

// Each prefetch read is recorded at its request, with the stream tag its units carry, and
// closed at done. A unit may reach clk_ctrl only after a read of the current stream that
// covered it has ended in full, so every unit counted in preroll_level is looked up here.
// The head is the host's count of units taken six cycles back, which is never ahead of
// the pops that the level already includes.
bit         watch_units = 0;
int         watch_base;
longint     full_at[longint];               // tag and unit address to the end of its full read
int         read_start = -1, read_bytes;
longint     read_tag;
int         short_reads = 0;
int         taken_seen[6];
int         units_taken = 0;
int         units_checked = 0;
int         early_units = 0;
bit         watch_read_done = 0;

function automatic longint unit_key(longint tag, int address);
  return (tag << 24) + longint'(address);
endfunction

always @(posedge clk_hram) begin
  if (u_hram.accepted && u_hram.request_read && !u_hram.request_register && !u_hram.train_owns) begin
    read_start = 2 * int'(u_hram.request_address);
    read_bytes = 2 * int'(u_hram.request_words);
    read_tag   = longint'(u_hram.u_prefetch.fetch_tag);
  end else if (u_hram.done && read_start >= 0) begin
    if (u_hram.timed_out) begin
      short_reads += 1;
      tb_note($sformatf("prefetch read of %0d bytes at %h ended short at %0t ps", read_bytes,
                        read_start, $time));
    end else begin
      for (int a = read_start; a < read_start + read_bytes; a += 16)
        full_at[unit_key(read_tag, a)] = $time;
    end
    read_start = -1;
  end
end

always @(posedge clk_ctrl) begin
  if (watch_units) begin
    automatic int     head = taken_seen[5];
    automatic longint tag  = longint'(u_hram.u_prefetch.tag);
    for (int i = 5; i > 0; i--) taken_seen[i] = taken_seen[i - 1];
    taken_seen[0] = units_taken;
    for (int unit = units_checked; unit < head + int'(preroll_level); unit++) begin
      automatic bit early = !full_at.exists(unit_key(tag, watch_base + 16 * unit));
      if (early && early_units == 0)
        tb_error($sformatf("unit %0d at %h counted in preroll_level before a read of it ended in full",
                           unit, watch_base + 16 * unit));
      early_units += int'(early);
      units_checked = unit + 1;
    end
  end
end

// Stream 0 writes a few frames and is frozen. One held frame is read back, and the device
// pauses for 80 clocks in the middle of the second burst of that read, longer than the
// 48-cycle time-out allows. The read ends short and the unit retrains. The host stops while
// hram_ready is low and then starts a new pre-roll read at its first unit not taken, and
// the frame must read back byte for byte with every unit from a read that ended in full.
task automatic test_prefetch_short_read();
  int number, id, falls, written, wrong = 0, first_wrong = -1;
  int units, since = 0, restarts = 0, resumed_at = -1;
  bit paused = 0, stopped = 0;
  longint deadline;
  byte unsigned got[$];
  set_streams(64, 32, 160, 36, 0, 1);
  start_up();
  run_streams(6'h01);
  wait_frame_end(0, 2);
  ctrl_cycles(200);
  pulse_freeze(6'b000001, 0);
  wait_frozen(0, 10);
  ctrl_cycles(20);
  number = incomplete[0] ? frozen_frame[0] - 1 : frozen_frame[0];
  id = find_frame(0, number, generation_of(0));
  if (id < 0 || !fully_written(id)) begin
    tb_error($sformatf("frame %0d of stream 0 was not written whole", number));
    return;
  end

  // Adjacent units must differ, or a repeated or skipped unit could read back equal.
  units = frame_bytes() / 16;
  for (int u = 16; u < frame_bytes(); u += 16) begin
    bit same = 1;
    for (int b = 0; b < 16; b++) if (frames[id].pixels[u + b] != frames[id].pixels[u - 16 + b]) same = 0;
    if (same) tb_error($sformatf("units at %0d and %0d of the frame are equal", u - 16, u));
  end

  falls = ready_lost;
  written = training_writes;
  full_at.delete();
  taken_seen = '{default: 0};
  units_taken = 0;
  units_checked = 0;
  watch_base = slot_base(0, number);
  watch_units = 1;
  watch_read_done = 0;
  deadline = $time + longint'(5000) * 1_000_000;
  fork
    begin
      // Host, one unit every 8 cycles at most
      @(posedge clk_ctrl);
      preroll_start <= 1;
      preroll_address <= 23'(watch_base);
      @(posedge clk_ctrl);
      preroll_start <= 0;
      while (units_taken < units && $time < deadline) begin
        @(posedge clk_ctrl);
        preroll_pop <= 0;
        since++;
        if (!hram_ready) begin
          stopped = 1;
        end else if (stopped) begin
          // New start after the retraining
          stopped = 0;
          restarts++;
          if (resumed_at < 0) resumed_at = units_taken;
          units_checked = units_taken;
          preroll_start <= 1;
          preroll_address <= 23'(watch_base + 16 * units_taken);
          @(posedge clk_ctrl);
          preroll_start <= 0;
          since = 0;
        end else if (preroll_level > 0 && since >= 8) begin
          for (int b = 0; b < 16; b++) got.push_back(preroll_data[8 * b +: 8]);
          units_taken++;
          units_read++;
          since = 0;
          preroll_pop <= 1;
        end
      end
      @(posedge clk_ctrl);
      preroll_pop <= 0;
      watch_read_done = 1;
    end
    begin
      // Word 44 of a read in the second 512-byte block, in the middle of its sixth unit
      while (!paused && !watch_read_done) begin
        @(hr_ck or posedge watch_read_done);
        if (u_ram.active && u_ram.is_read && !u_ram.is_register && u_ram.beat == 88 &&
            2 * u_ram.start_word >= watch_base + 512 &&
            2 * u_ram.start_word < watch_base + frame_bytes()) begin
          u_ram.pause_left = 160;
          paused = 1;
          tb_note($sformatf("device pauses 80 clocks in a read at %h", 2 * u_ram.start_word));
        end
      end
    end
  join
  watch_units = 0;

  foreach (got[i]) begin
    if (got[i] != frames[id].pixels[i]) begin
      wrong++;
      if (first_wrong < 0) first_wrong = i;
    end
  end
  tb_note($sformatf("short read: %0d prefetch reads ended short, hram_ready fell %0d times, host started again %0d times at unit %0d",
                    short_reads, ready_lost - falls, restarts, resumed_at));
  tb_note($sformatf("short read: %0d units taken, %0d units checked, %0d counted early",
                    units_taken, units_checked, early_units));
  if (!paused) tb_error("the device never paused in the prefetch read");
  if (short_reads == 0) tb_error("no prefetch read ended short");
  if (ready_lost == falls || training_writes == written)
    tb_error("the unit did not retrain after the short read");
  if (restarts == 0) tb_error("the host never saw hram_ready fall and start again");
  if (!hram_ready) tb_error("hram_ready low at the end");
  if (units_taken < units)
    tb_error($sformatf("host took %0d of %0d units", units_taken, units));
  if (units_checked < units)
    tb_error($sformatf("%0d of %0d units reached clk_ctrl", units_checked, units));
  if (early_units > 0)
    tb_error($sformatf("%0d units counted in preroll_level before a read of them ended in full",
                       early_units));
  if (wrong > 0) begin
    automatic int held_unit = -1;
    for (int u = 0; u < units && held_unit < 0; u++) begin
      automatic bit same = 1;
      for (int b = 0; b < 16; b++) if (got[first_wrong / 16 * 16 + b] != frames[id].pixels[16 * u + b]) same = 0;
      if (same) held_unit = u;
    end
    tb_error($sformatf("frame %0d read across the short read: %0d of %0d bytes differ, first at %0d, where unit %0d holds unit %0d",
                       number, wrong, got.size(), first_wrong, first_wrong / 16, held_unit));
  end else frames_verified++;
endtask

// DRAIN END POINTER

// Every fetch of the drain engine must lie 1 to 1,024 words before the end of the visited
// queue as the engine is given it in that cycle. The check runs in every test.
int fetch_errors = 0;

always @(posedge clk_hram) begin
  if (u_hram.u_drain.fetch) begin
    automatic int        queue = int'(u_hram.u_drain.visit);
    automatic bit [10:0] ahead = u_hram.queue_end[queue] - u_hram.u_drain.fetch_pointer;
    if (ahead == 11'd0 || ahead > 11'd1024) begin
      if (fetch_errors == 0)
        tb_error($sformatf("queue %0d fetched word %0d with its end at %0d", queue,
                           u_hram.u_drain.fetch_pointer, u_hram.queue_end[queue]));
      fetch_errors++;
    end
  end
end

// Each visit is classed in its first cycle by where the end of its own queue lies from its
// read pointer (at it, behind it, or 1 to 3 words ahead) and by whether the end of the queue
// visited before lies 64 to 1,024 words ahead of that pointer, where a fetch would pass. A
// visit that a freeze or a loss ends may leave words behind.
int  visits_far[3] = '{default: 0};    // at, behind, just ahead, after a far end
int  visit_fetches = 0;
int  visit_writes = 0;
int  visit_class = -1;
int  visit_queue = -1;
int  visit_words = 0;                  // words before the end at the first cycle
int  previous_queue = -1;
bit  visit_was_far = 0;
int  empty_visit_errors = 0;
int  short_visit_errors = 0;
bit  visit_discarded = 0;
logic [2:0] drain_state_seen = 0;

function automatic string class_name(int index);
  return index == 0 ? "at its end" : index == 1 ? "with its end behind" : "with its end just ahead";
endfunction

task automatic close_visit();
  if (visit_queue < 0) return;
  if (visit_was_far && visit_class >= 0) visits_far[visit_class]++;
  if (visit_class >= 0 && visit_class < 2 && (visit_fetches != 0 || visit_writes != 0)) begin
    if (empty_visit_errors == 0)
      tb_error($sformatf("visit of queue %0d %s fetched %0d and wrote %0d words", visit_queue,
                         class_name(visit_class), visit_fetches, visit_writes));
    empty_visit_errors++;
  end
  if (visit_class == 2 && !visit_discarded && visit_fetches < visit_words) begin
    if (short_visit_errors == 0)
      tb_error($sformatf("visit of queue %0d with %0d words before its end fetched %0d",
                         visit_queue, visit_words, visit_fetches));
    short_visit_errors++;
  end
  previous_queue = visit_queue;
  visit_queue = -1;
endtask

// Drain states 0 and 1 are IDLE and VISIT, and 5 is READ.
always @(posedge clk_hram) begin
  automatic logic [2:0] state = u_hram.u_drain.state;
  if (state == 3'd1 && drain_state_seen == 3'd0) begin
    automatic int        queue = int'(u_hram.u_drain.visit);
    automatic bit [10:0] own = u_hram.queue_end[queue] - u_hram.u_drain.fetch_pointer;
    automatic bit [10:0] other;
    close_visit();
    visit_queue = queue;
    visit_fetches = 0;
    visit_writes = 0;
    visit_words = int'(own);
    visit_class = own == 11'd0 ? 0 : own > 11'd1024 ? 1 : own <= 11'd3 ? 2 : -1;
    visit_was_far = 0;
    visit_discarded = 0;
    if (previous_queue >= 0 && previous_queue != queue) begin
      other = u_hram.queue_end[previous_queue] - u_hram.u_drain.fetch_pointer;
      visit_was_far = other >= 11'd64 && other <= 11'd1024;
    end
  end else if (state == 3'd0 || state == 3'd5) begin
    close_visit();
  end
  if (visit_queue >= 0 && u_hram.u_drain.visit_discarded) visit_discarded = 1;
  if (visit_queue >= 0 && u_hram.u_drain.fetch) visit_fetches++;
  if (visit_queue >= 0 && u_hram.u_drain.write_take) visit_writes++;
  drain_state_seen = state;
end

// Stream 0 keeps the engine visiting queue 0, and stream 1 runs half a frame and 40 PCLK behind
// it, so the two queues' pointers lie about 500 words apart. Right after a visit of queue 0
// whose end lies 128 to 896 words ahead of queue 1's read pointer, queue 1 is made eligible by
// forcing the level that the engine is given, while queue 1 is empty in a line gap, or holds 1
// to 3 words inside a line. For the visit behind the end, the end given is forced 3 words
// behind the read pointer as well. That stands in for a runt PCLK pulse, which
// zero-delay simulation cannot make. Each visit must fetch and write only the words before
// its end, and every frame must then be written whole and read back.
task automatic steer_to_queue_1(int kind);
  longint deadline = $time + longint'(2_000) * 1_000_000;
  bit     steered = 0;
  while (!steered && $time < deadline) begin
    bit [10:0] far, own;
    int column;
    @(posedge clk_hram);
    far = u_hram.queue_end[0] - u_hram.queue_pointer[1];
    own = u_hram.queue_end[1] - u_hram.queue_pointer[1];
    column = g_stream[1].u_stream.column;
    if (!(u_hram.u_drain.fetching && u_hram.u_drain.visit == 3'd0 && far >= 11'd128 &&
          far <= 11'd896 && sending_number(1) >= 0 && u_hram.queue_level[1] < 11'd32))
      continue;
    if (kind < 2 && !(own == 11'd0 && u_hram.queue_level[1] == 11'd0 && column >= 84 && column < 136))
      continue;
    if (kind == 2 && !(own >= 11'd1 && own <= 11'd3 && column >= 20 && column < 72))
      continue;
    force u_hram.queue_level[1] = 11'd40;
    if (kind == 1) force u_hram.queue_end[1] = u_hram.queue_pointer[1] - 11'd3;
    steered = 1;
  end
  if (!steered) begin
    tb_error($sformatf("no moment found to steer a visit of queue 1 %s", class_name(kind)));
    return;
  end

  // The forces end once the visit has begun and its end register has taken them.
  begin
    int waited = 0;
    while (!(u_hram.u_drain.state == 3'd1 && u_hram.u_drain.visit == 3'd1) && waited < 1000) begin
      @(posedge clk_hram);
      waited++;
    end
    @(negedge clk_hram);
    release u_hram.queue_level[1];
    release u_hram.queue_end[1];
    if (waited >= 1000) tb_error("queue 1 was not visited within 1,000 cycles of the force");
  end
  repeat (400) @(posedge clk_hram);
endtask

task automatic test_drain_end();
  int rounds = 4;
  void'($value$plusargs("drain_rounds=%d", rounds));
  set_streams(64, 32, 160, 36, 0, 1);
  g_stream[1].u_stream.start_delay_ps = (18 * 160 + 40) * 41667;
  start_up();
  run_streams(6'b000011);
  wait_frame_end(1, 1);
  for (int round = 0; round < rounds; round++)
    for (int kind = 0; kind < 3; kind++) steer_to_queue_1(kind);
  wait_frame_end(1, last_number(1) + 2);
  close_visit();
  for (int kind = 0; kind < 3; kind++) begin
    tb_note($sformatf("drain end: %0d visits %s after a far end", visits_far[kind],
                      class_name(kind)));
    if (visits_far[kind] < rounds)
      tb_error($sformatf("only %0d visits %s after a far end, %0d wanted", visits_far[kind],
                         class_name(kind), rounds));
  end
  if (fetch_errors > 0) tb_error($sformatf("%0d fetches at or beyond the end", fetch_errors));
  if (empty_visit_errors > 0 || short_visit_errors > 0)
    tb_error($sformatf("%0d visits fetched past their end, %0d fetched short", empty_visit_errors,
                       short_visit_errors));
  for (int s = 0; s < 2; s++) check_all_written(s, 0);
  freeze_all_and_check("after the steered visits", 6'b000011);
endtask

// PATTERN READS

// Every read of the training pattern at the device is logged with the tap count of each DELAYF
// while it ran. Those that begin while hram_ready is high are probe reads. One whose taps lie
// k above the settings between rounds is an upward probe and starts a round, and one k below
// is a downward probe. A test can have the device pause in a probe read for 80 clocks, past
// the sequencer's 48-cycle time-out, so that the read ends short with RWDS low.
localparam int PATTERN_WORD = 'h384000;
localparam int PROBE_TAPS = 4;

class pattern_read;
  longint          start_ps;
  longint          end_ps = -1;
  bit              probe;
  int              round;              // probe rounds counted since the cut plan was set
  int              side;               // 1 upward, 2 downward, 0 neither
  bit              cut;
  int              beats;              // data beats the device sent, 64 for the whole pattern
  logic [8:0][6:0] taps;
  int              falls;              // ready_lost when it began
  int              pattern_bytes;      // training_writes when it began
endclass

pattern_read     pattern_log[$];
logic [8:0][6:0] probe_settings = '0;
bit              probe_all_lanes = 1;  // sides judged on every lane, or on RWDS alone
int              cut_plan[$];          // per round: 0 none, 1 cut the upward probe, 2 the downward
int              probe_rounds = 0;
int              map_reads = 0;        // reads of anything but the pattern
int              open_read = -1;
int              open_transaction = -1;
bit              cut_pending = 0;
longint          ready_fall_time = -1;
longint          ready_rise_time = -1;
longint          device_reset_rise = -1;

always @(negedge hram_ready) ready_fall_time = $time;
always @(posedge hram_ready) ready_rise_time = $time;
always @(posedge hr_reset_n) device_reset_rise = $time;

function automatic logic [8:0][6:0] lane_taps();
  logic [8:0][6:0] taps;
  taps[0] = 7'(u_hram.u_phy.g_pin[0].u_delay.taps);
  taps[1] = 7'(u_hram.u_phy.g_pin[1].u_delay.taps);
  taps[2] = 7'(u_hram.u_phy.g_pin[2].u_delay.taps);
  taps[3] = 7'(u_hram.u_phy.g_pin[3].u_delay.taps);
  taps[4] = 7'(u_hram.u_phy.g_pin[4].u_delay.taps);
  taps[5] = 7'(u_hram.u_phy.g_pin[5].u_delay.taps);
  taps[6] = 7'(u_hram.u_phy.g_pin[6].u_delay.taps);
  taps[7] = 7'(u_hram.u_phy.g_pin[7].u_delay.taps);
  taps[8] = 7'(u_hram.u_phy.g_pin[8].u_delay.taps);
  return taps;
endfunction

function automatic logic [8:0] lane_loadn();
  return {u_hram.u_phy.g_pin[8].u_delay.LOADN, u_hram.u_phy.g_pin[7].u_delay.LOADN,
          u_hram.u_phy.g_pin[6].u_delay.LOADN, u_hram.u_phy.g_pin[5].u_delay.LOADN,
          u_hram.u_phy.g_pin[4].u_delay.LOADN, u_hram.u_phy.g_pin[3].u_delay.LOADN,
          u_hram.u_phy.g_pin[2].u_delay.LOADN, u_hram.u_phy.g_pin[1].u_delay.LOADN,
          u_hram.u_phy.g_pin[0].u_delay.LOADN};
endfunction

function automatic string taps_text(logic [8:0][6:0] taps);
  string text = "";
  for (int lane = 0; lane < 9; lane++) text = {text, $sformatf(" %0d", taps[lane])};
  return {"DQ 0 to 7 and RWDS at", text};
endfunction

function automatic int probe_side(logic [8:0][6:0] taps);
  bit up = 1, down = 1;
  for (int lane = 0; lane < 9; lane++) begin
    if (!probe_all_lanes && lane < 8) continue;
    if (int'(taps[lane]) != int'(probe_settings[lane]) + PROBE_TAPS) up = 0;
    if (int'(taps[lane]) != int'(probe_settings[lane]) - PROBE_TAPS) down = 0;
  end
  return up ? 1 : down ? 2 : 0;
endfunction

always @(posedge clk_hram) begin
  if (open_read >= 0 && !(u_ram.active && u_ram.transaction == open_transaction)) begin
    pattern_log[open_read].end_ps = $time;
    pattern_log[open_read].beats = u_ram.beat;
    open_read = -1;
    cut_pending = 0;
  end
  if (u_ram.active && u_ram.transaction != open_transaction && u_ram.edges >= 7 &&
      u_ram.is_read && !u_ram.is_register) begin
    open_transaction = u_ram.transaction;
    if (u_ram.start_word == PATTERN_WORD) begin
      automatic pattern_read entry = new;
      entry.start_ps = $time;
      entry.probe = hram_ready;
      entry.taps = lane_taps();
      entry.falls = ready_lost;
      entry.pattern_bytes = training_writes;
      if (entry.probe) begin
        entry.side = probe_side(entry.taps);
        if (entry.side == 1) probe_rounds++;
        entry.round = probe_rounds;
        entry.cut = entry.side != 0 && entry.round >= 1 && entry.round <= cut_plan.size() &&
                    cut_plan[entry.round - 1] == entry.side;
        cut_pending = entry.cut;
      end
      pattern_log.push_back(entry);
      open_read = pattern_log.size() - 1;
    end else begin
      map_reads++;
    end
  end
  if (cut_pending && open_read >= 0 && u_ram.beat >= 20) begin
    u_ram.pause_left = 160;
    cut_pending = 0;
  end
end

// Waits for the next probe read and returns its log index and the number of probe reads of
// its chain of rounds, which ends 20 us after its last read or when hram_ready falls.
task automatic wait_probe_chain(output int first, output int reads, input int limit_us = 1000);
  int     from = pattern_log.size();
  longint deadline = $time + longint'(limit_us) * 1_000_000;
  first = -1;
  reads = 0;
  while (first < 0 && $time < deadline) begin
    @(posedge clk_ctrl);
    for (int i = from; i < pattern_log.size() && first < 0; i++)
      if (pattern_log[i].probe) first = i;
  end
  if (first < 0) begin
    tb_error($sformatf("no probe round within %0d us", limit_us));
    return;
  end
  while (hram_ready && !(open_read < 0 &&
                         $time - pattern_log[pattern_log.size() - 1].end_ps > 20_000_000))
    @(posedge clk_ctrl);
  for (int i = first; i < pattern_log.size(); i++) reads += int'(pattern_log[i].probe);
endtask

// Releases the resets with the eye of the plusargs and waits for hram_ready. The limit also
// holds for a retraining.
int ready_limit_us = 1200;

task automatic eye_start_up(output bit up);
  longint release_time;
  void'($value$plusargs("ready_limit_us=%d", ready_limit_us));
  up = 0;
  set_streams(64, 16, 80, 20, 0, 1);
  #(100ns);
  if (!u_eye.enabled) begin
    tb_error("this test needs +eye_board_ps");
    return;
  end
  rst_ctrl_n = 1;
  #(300ns);
  rst_hram_n = 1;
  release_time = $time;
  wait_ready(ready_limit_us);
  show_taps++;
  tb_note($sformatf("eye: tCKD %0d ps, board %0d ps, ready %s, training restarted %0d times",
                    u_ram.tckd_ps, u_eye.board_ps,
                    hram_ready ? $sformatf("after %0d us", ($time - release_time) / 1_000_000) :
                                 "never",
                    reset_pulses));
  up = hram_ready;
endtask

// HOST READS ACROSS A RETRAINING

// Reads pre-roll like host_read, but stops while hram_ready is low. With resume set it then
// starts again at its first unit not taken, as the host unit does after a retraining, and
// otherwise it returns the units taken so far.
int read_resumes = 0;
bit host_reading = 0;

task automatic host_read_resuming(int address, int count, bit resume,
                                  output byte unsigned data[$], input int cycles_per_unit = 4,
                                  input int limit_us = 3000);
  int     units = (count + 15) / 16;
  int     since = 0;
  bit     stopped = 0;
  longint deadline = $time + longint'(limit_us) * 1_000_000;
  data.delete();
  @(posedge clk_ctrl);
  preroll_start <= 1;
  preroll_address <= 23'(address);
  preroll_pop <= 0;
  preroll_index <= 0;
  @(posedge clk_ctrl);
  preroll_start <= 0;
  ctrl_cycles(2);
  while (data.size() < 16 * units && $time < deadline) begin
    @(posedge clk_ctrl);
    preroll_pop <= 0;
    since++;
    if (!hram_ready) begin
      stopped = 1;
      if (!resume) break;
    end else if (stopped) begin
      stopped = 0;
      read_resumes++;
      preroll_start <= 1;
      preroll_address <= 23'(address + data.size());
      @(posedge clk_ctrl);
      preroll_start <= 0;
      since = -2;
    end else if (preroll_level > 0 && since >= cycles_per_unit) begin
      for (int b = 0; b < 16; b++) data.push_back(preroll_data[8 * b +: 8]);
      units_read++;
      since = 0;
      preroll_pop <= 1;
    end
  end
  @(posedge clk_ctrl);
  preroll_pop <= 0;
  if (resume && data.size() < 16 * units)
    tb_error($sformatf("host read at %h across the retraining gave %0d of %0d bytes", address,
                       data.size(), 16 * units));
  while (data.size() > count) void'(data.pop_back());
endtask

// The whole frames that a frozen stream holds, read and compared byte by byte, over and over
// while host_reading is set. Without resume a read ends when hram_ready falls, and the bytes
// it took are still compared.
task automatic read_held_while(int stream, bit resume);
  while (host_reading) begin
    int last = incomplete[stream] ? frozen_frame[stream] - 1 : frozen_frame[stream];
    int whole = int'(held_frames[stream]);
    if (!frozen[stream] || whole == 0) begin
      tb_error($sformatf("stream %0d holds no whole frame to read", stream));
      return;
    end
    for (int back = 0; back < whole && back < 4 && host_reading; back++) begin
      int id = find_frame(stream, last - back, generation_of(stream));
      int wrong = 0, first_wrong = -1;
      byte unsigned got[$];
      if (id < 0 || !fully_written(id)) begin
        tb_error($sformatf("stream %0d frame %0d is held but was not written whole", stream,
                           last - back));
        return;
      end
      host_read_resuming(slot_base(stream, last - back), frame_bytes(), resume, got);
      foreach (got[i]) begin
        if (got[i] != frames[id].pixels[i]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = i;
        end
      end
      if (wrong > 0)
        tb_error($sformatf("stream %0d frame %0d read by the host: %0d of %0d bytes differ, first at %0d",
                           stream, last - back, wrong, got.size(), first_wrong));
      else if (got.size() == frame_bytes()) frames_verified++;
      if (!resume && !hram_ready) return;
    end
  end
endtask

// EYE TRACKING, DEVICE PAUSES

// The rounds of one chain from its first probe read. Rounds 1 to dropped each had one probe
// read cut short and must be run again at the same taps, every probe read must lie exactly k
// either side of the settings on every lane it is judged on, and each round must follow the
// last at once.
task automatic check_dropped_chain(string what, int first, int dropped, int want_rounds);
  int rounds = 0, cut_rounds = 0;
  longint round_end = -1;
  for (int r = 1; r <= want_rounds; r++) begin
    bit cut_seen = 0;
    for (int i = first; i < pattern_log.size(); i++)
      if (pattern_log[i].probe && pattern_log[i].round == r && pattern_log[i].cut) cut_seen = 1;
    cut_rounds += int'(cut_seen);
    if (!cut_seen && r <= dropped)
      tb_error($sformatf("%s: round %0d had no probe read cut by the device", what, r));
  end
  for (int i = first; i < pattern_log.size(); i++) begin
    pattern_read entry = pattern_log[i];
    if (!entry.probe) continue;
    if (entry.side == 0) begin
      tb_error($sformatf("%s: probe read at %0t ps at taps %s, not %0d either side of the settings %s",
                         what, entry.start_ps, taps_text(entry.taps), PROBE_TAPS,
                         taps_text(probe_settings)));
      continue;
    end
    if (entry.cut && entry.beats >= 64)
      tb_error($sformatf("%s: the device paused in the %s probe of round %0d, and the read still ended whole",
                         what, entry.side == 1 ? "upward" : "downward", entry.round));
    if (!entry.cut && entry.beats < 64 && entry.end_ps >= 0)
      tb_error($sformatf("%s: the %s probe of round %0d ended after %0d beats without a pause",
                         what, entry.side == 1 ? "upward" : "downward", entry.round, entry.beats));
    if (entry.side == 1 && round_end >= 0 && entry.start_ps - round_end > 10_000_000)
      tb_error($sformatf("%s: round %0d began %0d ns after the round before, not at once", what,
                         entry.round, (entry.start_ps - round_end) / 1000));
    if (entry.end_ps >= 0) round_end = entry.end_ps;
    if (entry.round > rounds) rounds = entry.round;
  end
  tb_note($sformatf("%s: %0d rounds, %0d of them with a probe read cut short", what, rounds,
                    cut_rounds));
  if (rounds != want_rounds)
    tb_error($sformatf("%s: %0d rounds ran, %0d expected", what, rounds, want_rounds));
endtask

// After training, the device pauses for 80 clocks in one probe read of each of three rounds in
// a row, so that each read ends short with RWDS low. Each round is dropped and runs again at
// the same taps, and a fourth round that passes ends the chain without a retraining. In the
// next interval four rounds in a row are dropped, and the fourth retrains without a RESET#
// pulse. The host reads held frames of stream 0 throughout and starts again at its next unit
// after the retraining. Stream 1 writes across the first chain and is read back. It is frozen
// before the retraining, because its queue would fill, and the words that it held would be
// written after later frames had been sent to the same slots, which the write check, knowing
// only the last frame sent to each address, takes for wrong bytes.
task automatic test_eye_track_pause();
  logic [8:0][6:0] settings;
  int  first, reads, falls, patterns, pulses, registers;
  bit  up;
  longint last_end;
  eye_start_up(up);
  if (!up) return;
  settings = lane_taps();
  probe_settings = settings;
  falls = ready_lost;
  patterns = training_writes;
  pulses = reset_pulses;
  registers = u_ram.register_writes;

  run_streams(6'h03);
  wait_frame_end(0, 2);
  pulse_freeze(6'b000001, 0);
  wait_frozen(0, 10);
  ctrl_cycles(20);

  // Three rounds dropped in a row, then one that passes
  cut_plan = '{1, 2, 1};
  probe_rounds = 0;
  host_reading = 1;
  fork
    begin
      wait_probe_chain(first, reads);
      host_reading = 0;
      if (first >= 0) begin
        if (ready_lost != falls || training_writes != patterns || reset_pulses != pulses)
          tb_error($sformatf("three dropped rounds in a row retrained (hram_ready fell %0d times, %0d pattern bytes written, %0d RESET# pulses)",
                             ready_lost - falls, training_writes - patterns, reset_pulses - pulses));
        check_dropped_chain("three dropped rounds", first, 3, 4);
        if (lane_taps() != settings)
          tb_error($sformatf("taps after three dropped rounds: %s, before: %s",
                             taps_text(lane_taps()), taps_text(settings)));
      end
    end
    read_held_while(0, 1);
  join
  if (first < 0) return;

  // Stream 1 wrote across the dropped rounds.
  wait_frame_end(1, last_number(1) + 1);
  ctrl_cycles(500);
  check_all_written(1, 0);
  pulse_freeze(6'b000010, 0);
  wait_frozen(1, 10);
  ctrl_cycles(20);
  check_held(1, frozen_frame[1], incomplete[1], generation_of(1));

  // Four rounds dropped in a row: the fourth retrains.
  cut_plan = '{2, 1, 2, 1};
  probe_rounds = 0;
  host_reading = 1;
  fork
    begin
      wait_probe_chain(first, reads);
      if (first >= 0) begin
        last_end = pattern_log[pattern_log.size() - 1].end_ps;
        if (ready_lost == falls) ctrl_cycles(100);
        check_dropped_chain("four dropped rounds", first, 4, 4);
        for (int i = first; i < pattern_log.size(); i++)
          if (pattern_log[i].probe && pattern_log[i].round == 4 && pattern_log[i].side == 1 &&
              (pattern_log[i].falls != falls || pattern_log[i].pattern_bytes != patterns))
            tb_error("three dropped rounds in a row retrained before the fourth round");
        if (ready_lost != falls + 1)
          tb_error($sformatf("four dropped rounds in a row: hram_ready fell %0d times, once expected",
                             ready_lost - falls));
        else if (ready_fall_time < last_end || ready_fall_time - last_end > 2_000_000)
          tb_error($sformatf("hram_ready fell %0d ns after the last probe read of the fourth dropped round",
                             (ready_fall_time - last_end) / 1000));
        wait_ready(ready_limit_us);
        if (training_writes == patterns)
          tb_error("the retraining after four dropped rounds wrote no pattern");
        if (reset_pulses != pulses || u_ram.register_writes != registers)
          tb_error("the retraining after four dropped rounds pulsed RESET# or wrote CR0");
        tb_note($sformatf("four dropped rounds: hram_ready again %0d us after it fell, taps %s",
                          (ready_rise_time - ready_fall_time) / 1_000_000, taps_text(lane_taps())));
      end
      ctrl_cycles(200);
      host_reading = 0;
    end
    read_held_while(0, 1);
  join
  if (read_resumes == 0) tb_error("the host never read across the retraining");

  // Both streams written again after the retraining and read back
  falls = ready_lost;
  patterns = training_writes;
  last_end = $time;
  pulse_freeze(0, 6'b000011);
  expect_status("release after the retraining", 0, 0, 0, 0);
  wait_frame_end(1, last_number(1) + 3);
  ctrl_cycles(500);
  check_all_written(0, last_end);
  check_all_written(1, last_end);
  freeze_all_and_check("after the retraining", 6'b000011, last_end);
  if (ready_lost != falls || training_writes != patterns)
    tb_error("the unit trained again after the retraining");
  tb_note($sformatf("pauses: %0d frames read back, the host started again %0d times",
                    frames_verified, read_resumes));
endtask

// Three rounds dropped in a row, a round in which DQ fails one probe and moves a tap, and one
// more dropped round. Only three dropped rounds lie in a row, so the chain must end without a
// retraining once a round passes. DQ is moved against RWDS (+pause_dq_shift_ps) for the probes
// of the fourth round only. At tCKD 4 ns and board 3.2 ns the DQ runs are taps 54 to 127, and
// 900 ps earlier they become 90 to 127, which fails only the downward probe of every DQ pin.
task automatic test_eye_track_pause_apart();
  logic [8:0][6:0] settings, moved;
  int  first, reads, falls, patterns, shift_ps = -900;
  bit  up, shifted = 0, restored = 0;
  longint deadline;
  void'($value$plusargs("pause_dq_shift_ps=%d", shift_ps));
  eye_start_up(up);
  if (!up) return;
  settings = lane_taps();
  probe_settings = settings;
  probe_all_lanes = 0;
  falls = ready_lost;
  patterns = training_writes;
  run_streams(6'h01);
  wait_frame_end(0, 2);
  pulse_freeze(6'b000001, 0);
  wait_frozen(0, 10);

  cut_plan = '{1, 2, 1, 0, 2};
  probe_rounds = 0;
  deadline = $time + longint'(1500) * 1_000_000;
  fork
    wait_probe_chain(first, reads, 1500);
    begin
      // The shift follows the last probe read of round 3 and ends with the last of round 4.
      while (!restored && ready_lost == falls && $time < deadline) begin
        @(posedge clk_ctrl);
        foreach (pattern_log[i]) begin
          if (!pattern_log[i].probe || pattern_log[i].side != 2 || pattern_log[i].end_ps < 0)
            continue;
          if (!shifted && pattern_log[i].round == 3) begin
            u_eye.dq_drift_ps = shift_ps;
            shifted = 1;
          end else if (shifted && !restored && pattern_log[i].round == 4) begin
            u_eye.dq_drift_ps = 0;
            restored = 1;
          end
        end
      end
    end
  join
  u_eye.dq_drift_ps = 0;
  if (first < 0) return;

  // The fourth round must have moved every DQ pin by one tap and RWDS by none.
  moved = lane_taps();
  for (int i = first; i < pattern_log.size(); i++)
    if (pattern_log[i].probe && pattern_log[i].round == 5 && pattern_log[i].side == 1)
      for (int lane = 0; lane < 9; lane++) moved[lane] = pattern_log[i].taps[lane] - 7'(PROBE_TAPS);
  for (int lane = 0; lane < 8; lane++)
    if (!shifted || (moved[lane] != settings[lane] + 7'd1 && moved[lane] != settings[lane] - 7'd1))
      tb_error($sformatf("the DQ shift was meant to move DQ %0d by one tap in round 4: %s, settings %s",
                         lane, taps_text(moved), taps_text(settings)));
  if (ready_lost != falls || training_writes != patterns)
    tb_error("a dropped round after three dropped rounds and a moved round retrained, with three dropped rounds in a row at most");
  check_dropped_chain("dropped rounds around a moved one", first, 0, 6);
  wait_ready(ready_limit_us);
  check_held(0, frozen_frame[0], incomplete[0], generation_of(0));
endtask

// CLK_HRAM RESET AND THE INPUT DELAYS

// clk_hram alone is reset in the middle of a probe read, with every tap k from its setting,
// while six streams write and the host reads a frozen stream. Every DELAYF must have LOADN low
// and its loaded tap, 0, for the whole reset, and hram_ready must stay low until training has
// run again from its RESET# pulse. A pre-roll start in the first clk_ctrl cycle after the
// reset is refused: no unit is shown and nothing is fetched for it. The streams then write
// and read back.
task automatic test_hram_reset_taps();
  logic [8:0][6:0] settings, at_reset;
  longint reset_start, reset_end, ready_time, deadline;
  int  registers, patterns, pulses, maps, from, trained_reads;
  int  loadn_errors = 0, tap_errors = 0, pin_errors = 0, ready_errors = 0, level_errors = 0;
  set_streams(64, 32, 160, 36, 20000, 0);
  start_up();
  settings = lane_taps();
  probe_settings = settings;
  tb_note($sformatf("reset taps: trained %s", taps_text(settings)));
  if (settings == '0) tb_error("every tap is 0 after training, so a reload cannot be seen");
  run_streams(6'h3F);
  wait_frame_end(5, 2);
  pulse_freeze(6'b000100, 0);
  wait_frozen(2, 5);
  ctrl_cycles(20);

  // The host reads stream 2 until the reset, and the reset comes inside the next probe read.
  host_reading = 1;
  fork
    read_held_while(2, 0);
  join_none
  deadline = $time + longint'(1000) * 1_000_000;
  while ($time < deadline &&
         !(open_read >= 0 && pattern_log[open_read].probe && u_ram.beat >= 20))
    @(posedge clk_hram);
  if ($time >= deadline) begin
    tb_error("no probe read to reset in within 1000 us");
    return;
  end
  at_reset = lane_taps();
  if (probe_side(at_reset) == 0)
    tb_error($sformatf("the reset was meant to meet taps %0d from their settings: %s", PROBE_TAPS,
                       taps_text(at_reset)));
  registers = u_ram.register_writes;
  patterns = training_writes;
  pulses = reset_pulses;
  maps = map_reads;
  from = pattern_log.size();
  reset_start = $time;
  host_reading = 0;
  rst_hram_n <= 0;
  for (int s = 0; s < SENSORS; s++) begin
    stale_before[s] = 64'h7FFF_FFFF_FFFF;
    stale_after[s] = reset_start;
  end

  // Every delay loaded for the whole reset
  #(10ps);
  while ($time < reset_start + 800_000) begin
    logic [8:0]      loadn = lane_loadn();
    logic [8:0][6:0] taps = lane_taps();
    if (loadn != 0) begin
      if (loadn_errors == 0)
        tb_error($sformatf("LOADN %b (RWDS first) high %0d ps into the clk_hram reset", loadn,
                           $time - reset_start));
      loadn_errors++;
    end
    if (taps != 0) begin
      if (tap_errors == 0)
        tb_error($sformatf("taps %s, not the loaded 0, %0d ps into the clk_hram reset",
                           taps_text(taps), $time - reset_start));
      tap_errors++;
    end
    if (hr_reset_n !== 1'b0) begin
      if (pin_errors == 0) tb_error("RESET# high during the clk_hram reset");
      pin_errors++;
    end
    if (hram_ready && $time > reset_start + 60_000) begin
      if (ready_errors == 0) tb_error("hram_ready high three clk_ctrl cycles into the clk_hram reset");
      ready_errors++;
    end
    #(100ps);
  end
  @(posedge clk_hram);
  rst_hram_n <= 1;
  reset_end = $time;

  // A pre-roll start in the first clk_ctrl cycle after the reset
  @(posedge clk_ctrl);
  preroll_start <= 1;
  preroll_address <= 23'(slot_base(0, 0));
  preroll_pop <= 0;
  preroll_index <= 0;
  @(posedge clk_ctrl);
  preroll_start <= 0;
  if (hram_ready) tb_error("hram_ready high in the first cycle after the clk_hram reset");

  deadline = $time + longint'(1500) * 1_000_000;
  while (!hram_ready && $time < deadline) begin
    @(posedge clk_ctrl);
    if (preroll_level != 0) begin
      if (level_errors == 0)
        tb_error($sformatf("preroll_level %0d before training ended, %0d ns after the reset",
                           preroll_level, ($time - reset_end) / 1000));
      level_errors++;
    end
  end
  if (!hram_ready) begin
    tb_error("hram_ready not seen within 1500 us of the clk_hram reset");
    return;
  end
  ready_time = ready_rise_time;
  for (int s = 0; s < SENSORS; s++) stale_before[s] = ready_time - 1_000_000;
  tb_note($sformatf("reset taps: hram_ready %0d us after the reset, taps %s",
                    (ready_time - reset_end) / 1_000_000, taps_text(lane_taps())));

  // Training from the start: one RESET# pulse of at least 2.56 us, CR0, one pattern write, and
  // the scans from tap 0 before hram_ready rose.
  trained_reads = 0;
  for (int i = from; i < pattern_log.size(); i++)
    if (pattern_log[i].start_ps < ready_time) trained_reads++;
  if (reset_pulses != pulses + 1 || device_reset_rise < reset_end + 2_550_000)
    tb_error($sformatf("after the clk_hram reset: %0d RESET# pulses, RESET# high %0d ns after the release",
                       reset_pulses - pulses, (device_reset_rise - reset_end) / 1000));
  if (u_ram.register_writes != registers + 1)
    tb_error($sformatf("%0d CR0 writes in the training after the clk_hram reset",
                       u_ram.register_writes - registers));
  if (training_writes != patterns + 64)
    tb_error($sformatf("%0d pattern bytes written in the training after the clk_hram reset, 64 expected",
                       training_writes - patterns));
  if (trained_reads < 512 + 640 + 1)
    tb_error($sformatf("hram_ready rose after %0d pattern reads, %0d for a whole training",
                       trained_reads, 512 + 640 + 1));
  else begin
    if (pattern_log[from].taps != '0)
      tb_error($sformatf("first pattern read after the clk_hram reset at taps %s",
                         taps_text(pattern_log[from].taps)));
    for (int i = 0; i < 128; i++)
      if (int'(pattern_log[from + i].taps[8]) != i) begin
        tb_error($sformatf("RWDS scan read %0d after the clk_hram reset at tap %0d", i,
                           pattern_log[from + i].taps[8]));
        break;
      end
  end

  // The refused start fetches nothing and shows no unit.
  ctrl_cycles(1000);
  if (preroll_level != 0)
    tb_error($sformatf("preroll_level %0d after training with no start since the clk_hram reset",
                       preroll_level));
  if (map_reads != maps)
    tb_error($sformatf("%0d pre-roll reads made for a start refused after the clk_hram reset",
                       map_reads - maps));

  for (int s = 0; s < SENSORS; s++) expect_status("after the clk_hram reset", s, 0, 0, 0);
  for (int s = 0; s < SENSORS; s++) wait_frame_end(s, last_number(s) + 2);
  for (int s = 0; s < SENSORS; s++) check_all_written(s, ready_time);
  freeze_all_and_check("after the clk_hram reset", 6'h3F, ready_time);
endtask

// EYE TRACKING AT THE ENDS OF THE TAP RANGE

// RWDS gets a passing region of 220 ps (+eye_rwds_valid_ps), placed so that its widest run is
// 9 taps at an end of the tap range of capture phase 0: taps 0 to 8 (+eye_edge=low) or 119 to
// 127 (high). The same region falls on phase 1 (low) or phase 3 (high) as well, and there the
// plusarg +pll_b_clkos3_phase_ps=-30 cuts it to 8 taps, so the run at the end is the only
// widest one. RWDS trains at k or 127 - k, and a round then passes. The eye moves one tap
// inwards, which moves RWDS one tap inwards, and back, which moves it back to k or 127 - k,
// without a read error. Last it moves one tap outwards. The probe on that side fails, the new
// setting would be k - 1 or 128 - k, and the unit trains again without a RESET# pulse. The eye
// goes back as hram_ready falls, so training finds the run again.
function automatic int rwds_tap();
  logic [8:0][6:0] taps = lane_taps();
  return int'(taps[8]);
endfunction

function automatic string probe_taps_text(int first);
  string text = "";
  for (int i = first; i < pattern_log.size(); i++)
    if (pattern_log[i].probe) text = {text, $sformatf(" %0d", pattern_log[i].taps[8])};
  return text;
endfunction

task automatic edge_chain(string what, int want_tap, int want_reads, int falls, int patterns);
  int first, reads;
  wait_probe_chain(first, reads);
  if (first < 0) return;
  tb_note($sformatf("edge, %s: RWDS probes at taps%s, then RWDS at tap %0d", what,
                    probe_taps_text(first), rwds_tap()));
  if (ready_lost != falls || training_writes != patterns) begin
    tb_error($sformatf("edge, %s: the unit trained again with RWDS probes at taps%s", what,
                       probe_taps_text(first)));
    wait_ready(ready_limit_us);
    return;
  end
  if (rwds_tap() != want_tap)
    tb_error($sformatf("edge, %s: RWDS at tap %0d after the rounds, %0d expected", what,
                       rwds_tap(), want_tap));
  if (reads != want_reads)
    tb_error($sformatf("edge, %s: %0d probe reads, %0d expected", what, reads, want_reads));
endtask

task automatic test_eye_track_edge();
  string  edge_name = "low";
  int     valid_ps = 220;
  int     edge_tap, inward_ps, board, first, reads, falls, patterns, pulses, registers;
  bit     high, up;
  longint last_end, since;
  void'($value$plusargs("eye_edge=%s", edge_name));
  void'($value$plusargs("eye_rwds_valid_ps=%d", valid_ps));
  high = edge_name == "high";
  edge_tap = high ? 127 - PROBE_TAPS : PROBE_TAPS;
  inward_ps = high ? 25 : -25;
  #(50ns);
  u_eye.setup_hold_ps = 5000 - valid_ps;
  eye_start_up(up);
  if (!up) return;
  board = u_eye.board_ps;
  tb_note($sformatf("edge: RWDS valid for %0d ps, taps %s", valid_ps, taps_text(lane_taps())));
  if (rwds_tap() != edge_tap) begin
    tb_error($sformatf("edge: RWDS trained at tap %0d, where the eye puts a run of 9 taps %s",
                       rwds_tap(), high ? "ending at tap 127" : "from tap 0"));
    return;
  end
  probe_settings = lane_taps();
  probe_all_lanes = 0;
  falls = ready_lost;
  patterns = training_writes;
  pulses = reset_pulses;
  registers = u_ram.register_writes;
  run_streams(6'h01);

  edge_chain("at the end of the range", edge_tap, 2, falls, patterns);
  wait (hr_cs_n === 1'b1);
  u_eye.move(board + inward_ps);
  edge_chain("one tap inwards", high ? edge_tap - 1 : edge_tap + 1, 4, falls, patterns);
  wait (hr_cs_n === 1'b1);
  u_eye.move(board);
  edge_chain("back", edge_tap, 4, falls, patterns);

  // The frames written at the end of the range read back.
  since = $time;
  wait_frame_end(0, last_number(0) + 2);
  ctrl_cycles(500);
  check_all_written(0, 0);
  freeze_all_and_check("edge", 6'h01);

  // One tap outwards: a read error once the probes are judged
  wait (hr_cs_n === 1'b1);
  u_eye.move(board - inward_ps);
  wait_probe_chain(first, reads);
  if (first < 0) return;
  last_end = pattern_log[pattern_log.size() - 1].end_ps;
  if (ready_lost == falls) ctrl_cycles(100);
  u_eye.move(board);
  tb_note($sformatf("edge, one tap outwards: RWDS probes at taps%s", probe_taps_text(first)));
  if (ready_lost != falls + 1)
    tb_error($sformatf("edge, one tap outwards: hram_ready fell %0d times, once expected",
                       ready_lost - falls));
  else if (reads != 2 || ready_fall_time < last_end || ready_fall_time - last_end > 2_000_000)
    tb_error($sformatf("edge, one tap outwards: hram_ready fell %0d ns after probe read %0d of the round",
                       (ready_fall_time - last_end) / 1000, reads));
  wait_ready(ready_limit_us);
  if (training_writes == patterns) tb_error("edge: the retraining wrote no pattern");
  if (reset_pulses != pulses || u_ram.register_writes != registers)
    tb_error("edge: the retraining pulsed RESET# or wrote CR0");
  if (rwds_tap() != edge_tap)
    tb_error($sformatf("edge: RWDS retrained at tap %0d, %0d expected", rwds_tap(), edge_tap));

  // Held frames again, then new ones
  falls = ready_lost;
  patterns = training_writes;
  check_held(0, frozen_frame[0], incomplete[0], generation_of(0));
  since = $time;
  pulse_freeze(0, 6'h01);
  expect_status("edge release", 0, 0, 0, 0);
  wait_frame_end(0, last_number(0) + 3);
  ctrl_cycles(500);
  check_all_written(0, since);
  freeze_all_and_check("edge, after the retraining", 6'h01, since);
  if (ready_lost != falls || training_writes != patterns)
    tb_error("edge: the unit trained again after the retraining");
endtask

task automatic run_test(string name);
  case (name)
    "smoke":             test_smoke();
    "queue_high_water":  test_queue_high_water();
    "freeze_boundary":   test_freeze_boundary();
    "freeze_late":       test_freeze_late();
    "lost_armed":        test_lost_armed();
    "host_freeze":       test_host_freeze();
    "release_and_freeze": test_release_and_freeze();
    "hram_reset":        test_hram_reset();
    "pclk_reset":        test_pclk_reset();
    "device_timing":     test_device_timing();
    "eye":               test_eye();
    "eye_track":         test_eye_track();
    "prefetch_short_read": test_prefetch_short_read();
    "drain_end":         test_drain_end();
    "eye_track_pause":   test_eye_track_pause();
    "eye_track_pause_apart": test_eye_track_pause_apart();
    "hram_reset_taps":   test_hram_reset_taps();
    "eye_track_edge":    test_eye_track_edge();
    default:             tb_error($sformatf("no test named %s", name));
  endcase
endtask
