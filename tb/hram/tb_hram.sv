// HyperRAM unit testbench: six pre-roll streams, the device model on the pins and host reads on clk_ctrl.
/* verilator lint_off INITIALDLY */
module tb_hram;
  import aq_tb_pkg::*;
  import aq_hram_tb_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS AND RESETS

  // PLL B of the clock unit gives the HyperRAM clocks with the phases of the RTL, and with
  // the errors of the EHXPLLL model's plusargs (+pll_b_<output>_duty_ps, _phase_ps). Its
  // reference rises at 10, 50 and 90 ns, so clk_hram starts at about 95 ns.
  bit  clk_ref = 0, clk_ctrl = 0;
  wire clk_hram, clk_hram_90, clk_hram_180, clk_hram_270;
  initial begin
    #10ns;
    forever begin
      clk_ref = 1;
      #20ns;
      clk_ref = 0;
      #20ns;
    end
  end
  initial forever #10ns clk_ctrl = ~clk_ctrl;

  /* verilator lint_off PINCONNECTEMPTY */
  aq_clocks u_clocks (
    .*, .clk_ref(clk_ref), .pin_reset_n(1'b1), .soft_reset_core(1'b0), .soft_reset_hram(1'b0),
    .soft_reset_ctrl(1'b0), .clk_core(), .clk_ctrl(), .rst_core_n(), .rst_ctrl_n(), .rst_hram_n(),
    .pll_locked()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic rst_hram_n = 0;
  logic rst_ctrl_n = 0;

  // STREAMS

  wire [5:0]       pclk, pclk_reset, pre_valid, pre_sof;
  wire [5:0][7:0]  pre_data;
  wire [5:0][15:0] pre_frame;

  for (genvar i = 0; i < 6; i++) begin : g_stream
    aq_pre_stream #(.SENSOR(i)) u_stream (
      .pclk(pclk[i]), .pclk_reset(pclk_reset[i]), .pre_valid(pre_valid[i]),
      .pre_data(pre_data[i]), .pre_sof(pre_sof[i]), .pre_frame(pre_frame[i]));
  end

  // CONTROL AND READ PORTS

  logic [5:0]  freeze_now = 0;
  logic [5:0]  freeze_release = 0;
  logic        freeze_wake = 0;
  logic [2:0]  freeze_wake_stream = 0;
  logic        freeze_wake_self = 0;
  logic [15:0] freeze_wake_frame = 0;
  logic [5:0]  freeze_wake_others = 0;
  wire [5:0]   frozen, armed, incomplete;
  wire [5:0][15:0] frozen_frame;
  wire [5:0][2:0]  held_frames;
  wire         hram_ready;
  logic        preroll_start = 0;
  logic [22:0] preroll_address = 0;
  logic        preroll_pop = 0;
  logic        preroll_index = 0;
  wire [127:0] preroll_data;
  wire [8:0]   preroll_level;
  wire [5:0][11:0] queue_high_water;
  wire [5:0][15:0] queue_overflow;

  // PINS

  wire       hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire [7:0] hr_dq;
  /* verilator lint_off SYNCASYNCNET */
  wire       device_rwds;
  /* verilator lint_on SYNCASYNCNET */
  wire [7:0] device_dq;

  wire       device_ck, device_ck_n, device_cs_n, device_reset_n;

  // Every port has a bench signal of its name, so a unit with the capture clocks
  // clk_hram_180 and clk_hram_270 takes them up without a change here.
  aq_hram u_hram (.*);

  aq_hyperram_model u_ram (.ck(device_ck), .ck_n(device_ck_n), .cs_n(device_cs_n),
                           .reset_n(device_reset_n), .dq(device_dq), .rwds(device_rwds));

  aq_hram_eye u_eye (.pin_dq(hr_dq), .pin_rwds(hr_rwds), .pin_ck(hr_ck), .pin_ck_n(hr_ck_n),
                     .pin_cs_n(hr_cs_n), .pin_reset_n(hr_reset_n), .device_ck(device_ck),
                     .device_ck_n(device_ck_n), .device_cs_n(device_cs_n),
                     .device_reset_n(device_reset_n), .device_dq(device_dq),
                     .device_rwds(device_rwds), .device_dq_oe(u_ram.dq_oe),
                     .device_rwds_oe(u_ram.rwds_oe));

  // The eye turns the model's read data over itself, so the model must change them at once.
  initial begin
    #1ps;
    if (u_eye.enabled) u_ram.invalid_ps = 0;
  end

  bind DELAYF aq_hram_tap_probe u_tap_probe (.taps(taps));

  // Planted for the self-test: a second driver on DQ in the first read after training.
  logic plant_drive = 0;
  assign hr_dq = plant_drive ? 8'hFF : 8'bz;
  initial if ($test$plusargs("plant_drive")) begin
    wait (hram_ready);
    @(posedge u_eye.eye_dq_oe);
    #(3ns);
    plant_drive = 1;
    #(10ns);
    plant_drive = 0;
  end

  // MONITORS

  string test = "smoke";
  int    reset_pulses = 0;

  always @(negedge hr_reset_n) reset_pulses++;
  always @(negedge hram_ready) ready_lost++;
  int    high_water[SENSORS] = '{default: 0};
  bit    watch_level = 0;
  int    ready_lost = 0;

  // Every byte the controller writes is checked against the frame that sent it.
  initial u_ram.log_writes = 1;
  always @(posedge clk_hram) begin
    while (u_ram.write_log.size() > 0) begin
      check_write(u_ram.write_log[0].address, u_ram.write_log[0].data,
                  u_ram.write_log[0].time_ps);
      void'(u_ram.write_log.pop_front());
    end
  end

  // Bytes sent and not yet written bound each queue's level from above.
  always @(posedge clk_hram) begin
    for (int s = 0; s < SENSORS; s++)
      if (watch_level && sent_bytes[s] - written_bytes[s] > high_water[s])
        high_water[s] = sent_bytes[s] - written_bytes[s];
  end

  for (genvar i = 0; i < 6; i++) begin : g_count
    always @(posedge pclk[i]) if (pre_valid[i] && !pclk_reset[i]) sent_bytes[i]++;
  end

  always @(posedge clk_ctrl) begin
    for (int s = 0; s < SENSORS; s++) begin
      if (frozen[s] && frozen_since[s] < 0) frozen_since[s] = $time;
      if (!frozen[s]) frozen_since[s] = -1;
    end
  end

  // CONTROL

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  task automatic pulse_freeze(bit [5:0] now_mask, bit [5:0] release_mask);
    @(posedge clk_ctrl);
    freeze_now <= now_mask;
    freeze_release <= release_mask;
    @(posedge clk_ctrl);
    freeze_now <= 0;
    freeze_release <= 0;
  endtask

  task automatic pulse_wake(int stream, int frame, bit self, bit [5:0] others,
                            bit [5:0] release_mask = 0);
    @(posedge clk_ctrl);
    freeze_wake <= 1;
    freeze_wake_stream <= 3'(stream);
    freeze_wake_frame <= 16'(frame);
    freeze_wake_self <= self;
    freeze_wake_others <= others;
    freeze_release <= release_mask;
    @(posedge clk_ctrl);
    freeze_wake <= 0;
    freeze_release <= 0;
  endtask

  // Status levels cross from clk_hram, so each is given 100 clk_ctrl cycles to follow.
  task automatic expect_status(string what, int stream, bit want_frozen, bit want_armed,
                               bit want_incomplete, int want_frame = -1);
    int waited = 0;
    while (waited < 100 && !(frozen[stream] == want_frozen && armed[stream] == want_armed &&
                            incomplete[stream] == want_incomplete)) begin
      ctrl_cycles(1);
      waited++;
    end
    if (frozen[stream] != want_frozen || armed[stream] != want_armed ||
        incomplete[stream] != want_incomplete)
      tb_error($sformatf("%s: stream %0d frozen %b armed %b incomplete %b, expected %b %b %b",
                         what, stream, frozen[stream], armed[stream], incomplete[stream],
                         want_frozen, want_armed, want_incomplete));
    else if (want_frame >= 0 && frozen_frame[stream] != 16'(want_frame))
      tb_error($sformatf("%s: stream %0d frozen_frame %0d, expected %0d", what, stream,
                         frozen_frame[stream], want_frame));
  endtask

  task automatic wait_frozen(int stream, int limit_us);
    longint deadline = $time + longint'(limit_us) * 1_000_000;
    while (!frozen[stream] && $time < deadline) ctrl_cycles(1);
    if (!frozen[stream]) tb_error($sformatf("stream %0d not frozen within %0d us", stream,
                                            limit_us));
  endtask

  task automatic wait_ready(int limit_us = 2000);
    longint deadline = $time + longint'(limit_us) * 1_000_000;
    while (!hram_ready && $time < deadline) ctrl_cycles(1);
    if (!hram_ready) tb_error($sformatf("hram_ready not seen within %0d us", limit_us));
  endtask

  // HOST READS

  int units_read = 0;
  int peeks_checked = 0;
  int dry_cycles = 0;                  // cycles a paced reader found the buffer empty

  // Reads 16-byte units through the prefetch port, taking at most one unit every
  // cycles_per_unit clk_ctrl cycles. Now and then the second unit is shown with index 1
  // first, and must be the one that index 0 shows after the next pop.
  task automatic host_read(int address, int count, output byte unsigned data[$],
                           input int cycles_per_unit = 2, input int limit_us = 2000);
    int units = (count + 15) / 16;
    int since = 0;
    bit [127:0] peeked;
    int peek_pending = 0;              // reads until the peeked unit is at index 0
    int peek_shown = 0;                // cycles until the index-1 unit shows
    bit peek_due = 0;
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
      preroll_index <= 0;
      since++;
      if (peek_shown == 2) begin
        peek_shown = 1;
      end else if (peek_shown == 1) begin
        peeked = preroll_data;
        peek_shown = 0;
        peek_pending = 2;
      end else if (preroll_level == 0 && since >= cycles_per_unit && data.size() > 0) begin
        dry_cycles++;
      end else if (preroll_level > 0 && since >= cycles_per_unit) begin
        if (peek_pending == 1) begin
          if (preroll_data != peeked)
            tb_error($sformatf("unit shown with index 1 was %h, then %h at index 0", peeked,
                               preroll_data));
          peeks_checked++;
        end
        if (peek_pending != 0) peek_pending--;
        for (int b = 0; b < 16; b++) data.push_back(preroll_data[8 * b +: 8]);
        units_read++;
        since = 0;
        preroll_pop <= 1;
        if (units_read % 7 == 0) peek_due = 1;
        if (peek_due && preroll_level > 2) begin
          preroll_index <= 1;
          peek_shown = 2;
          peek_due = 0;
        end
      end
    end
    @(posedge clk_ctrl);
    preroll_pop <= 0;
    preroll_index <= 0;
    if (data.size() < 16 * units)
      tb_error($sformatf("host read at %h gave %0d of %0d bytes", address, data.size(),
                         16 * units));
    while (data.size() > count) void'(data.pop_back());
  endtask

  // The held frames of a frozen stream are read back and compared with what was sent.
  task automatic check_held(int stream, int last_frame, bit last_incomplete,
                            int generation = -1, int count = 4, longint since = 0);
    for (int back = 0; back < count; back++) begin
      int number = last_frame - back;
      int id;
      byte unsigned got[$];
      int wrong = 0, first_wrong = -1;
      if (number < 0) continue;
      id = find_frame(stream, number, generation);
      if (id < 0) begin
        tb_error($sformatf("stream %0d frame %0d was never sent", stream, number));
        continue;
      end
      if (frames[id].sof_time < since) continue;
      host_read(slot_base(stream, number), frame_bytes(), got);
      if (back == 0 && last_incomplete) begin
        // The cut frame holds a prefix of the new frame and the older bytes after it.
        foreach (got[i]) if (got[i] != u_ram.peek(slot_base(stream, number) + i)) wrong++;
        if (wrong > 0)
          tb_error($sformatf("stream %0d incomplete frame %0d: %0d bytes differ from the device",
                             stream, number, wrong));
        continue;
      end
      if (!fully_written(id))
        tb_error($sformatf("stream %0d frame %0d held but %0d of %0d bytes written", stream,
                           number, frames[id].written_count, frame_bytes()));
      foreach (got[i]) begin
        if (i < frames[id].pixels.size() && got[i] != frames[id].pixels[i]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = i;
        end
      end
      if (wrong > 0)
        tb_error($sformatf("stream %0d frame %0d read back: %0d of %0d bytes differ, first at %0d",
                           stream, number, wrong, got.size(), first_wrong));
      else frames_verified++;
    end
  endtask

  int frames_verified = 0;

  // Every frame that ended at least margin_us ago, and began after since, must be written whole.
  task automatic check_all_written(int stream, longint since, int margin_us = 40);
    foreach (frames[i]) begin
      if (frames[i].sensor != stream || !frames[i].complete || frames[i].sof_time < since) continue;
      if (frames[i].end_time > $time - longint'(margin_us) * 1_000_000) continue;
      if (!fully_written(i))
        tb_error($sformatf("stream %0d frame %0d (generation %0d): %0d of %0d bytes written",
                           stream, frames[i].number, frames[i].generation,
                           frames[i].written_count, frame_bytes()));
    end
  endtask

  // STREAM CONTROL

  task automatic set_streams(int width, int height, int line_pclk, int frame_lines,
                             int drift_max_ppm, bit aligned, real period_ps = 41667.0);
    window_width = width;
    window_height = height;
    for (int s = 0; s < SENSORS; s++) begin
      int drift = aligned ? drift_max_ppm : $urandom_range(2 * drift_max_ppm) - drift_max_ppm;
      int phase = aligned ? 0 : $urandom_range(200_000_000);
      set_stream(s, line_pclk, frame_lines, drift, period_ps, phase);
    end
  endtask

  function automatic void set_stream(int s, int line_pclk, int frame_lines, int drift,
                                     real period_ps, int phase_ps);
    case (s)
      0: begin g_stream[0].u_stream.line_pclk = line_pclk; g_stream[0].u_stream.frame_lines = frame_lines;
               g_stream[0].u_stream.drift_ppm = drift; g_stream[0].u_stream.period_ps = period_ps;
               g_stream[0].u_stream.start_delay_ps = phase_ps; end
      1: begin g_stream[1].u_stream.line_pclk = line_pclk; g_stream[1].u_stream.frame_lines = frame_lines;
               g_stream[1].u_stream.drift_ppm = drift; g_stream[1].u_stream.period_ps = period_ps;
               g_stream[1].u_stream.start_delay_ps = phase_ps; end
      2: begin g_stream[2].u_stream.line_pclk = line_pclk; g_stream[2].u_stream.frame_lines = frame_lines;
               g_stream[2].u_stream.drift_ppm = drift; g_stream[2].u_stream.period_ps = period_ps;
               g_stream[2].u_stream.start_delay_ps = phase_ps; end
      3: begin g_stream[3].u_stream.line_pclk = line_pclk; g_stream[3].u_stream.frame_lines = frame_lines;
               g_stream[3].u_stream.drift_ppm = drift; g_stream[3].u_stream.period_ps = period_ps;
               g_stream[3].u_stream.start_delay_ps = phase_ps; end
      4: begin g_stream[4].u_stream.line_pclk = line_pclk; g_stream[4].u_stream.frame_lines = frame_lines;
               g_stream[4].u_stream.drift_ppm = drift; g_stream[4].u_stream.period_ps = period_ps;
               g_stream[4].u_stream.start_delay_ps = phase_ps; end
      default: begin g_stream[5].u_stream.line_pclk = line_pclk; g_stream[5].u_stream.frame_lines = frame_lines;
               g_stream[5].u_stream.drift_ppm = drift; g_stream[5].u_stream.period_ps = period_ps;
               g_stream[5].u_stream.start_delay_ps = phase_ps; end
    endcase
  endfunction

  function automatic void run_streams(bit [5:0] mask);
    if (mask[0]) g_stream[0].u_stream.running = 1;
    if (mask[1]) g_stream[1].u_stream.running = 1;
    if (mask[2]) g_stream[2].u_stream.running = 1;
    if (mask[3]) g_stream[3].u_stream.running = 1;
    if (mask[4]) g_stream[4].u_stream.running = 1;
    if (mask[5]) g_stream[5].u_stream.running = 1;
  endfunction

  task automatic pclk_reset_pulse(int stream, int length_ns, bit first_edge);
    case (stream)
      0: g_stream[0].u_stream.pulse_reset(length_ns, first_edge);
      1: g_stream[1].u_stream.pulse_reset(length_ns, first_edge);
      2: g_stream[2].u_stream.pulse_reset(length_ns, first_edge);
      3: g_stream[3].u_stream.pulse_reset(length_ns, first_edge);
      4: g_stream[4].u_stream.pulse_reset(length_ns, first_edge);
      default: g_stream[5].u_stream.pulse_reset(length_ns, first_edge);
    endcase
  endtask

  function automatic int generation_of(int stream);
    case (stream)
      0: return g_stream[0].u_stream.generation;
      1: return g_stream[1].u_stream.generation;
      2: return g_stream[2].u_stream.generation;
      3: return g_stream[3].u_stream.generation;
      4: return g_stream[4].u_stream.generation;
      default: return g_stream[5].u_stream.generation;
    endcase
  endfunction

  // Frame being sent, or -1 in blanking, and the number of the last frame begun.
  function automatic int sending_number(int stream);
    return sending[stream] < 0 ? -1 : frames[sending[stream]].number;
  endfunction

  function automatic int last_number(int stream);
    return last_frame[stream] < 0 ? -1 : frames[last_frame[stream]].number;
  endfunction

  task automatic wait_frame_end(int stream, int number);
    longint deadline = $time + 50_000_000_000;
    while ($time < deadline) begin
      int id = find_frame(stream, number, generation_of(stream));
      if (id >= 0 && frames[id].end_time >= 0) return;
      ctrl_cycles(8);
    end
    tb_error($sformatf("stream %0d frame %0d never ended", stream, number));
  endtask

  task automatic wait_frame_start(int stream, int number);
    longint deadline = $time + 50_000_000_000;
    while ($time < deadline) begin
      if (find_frame(stream, number, generation_of(stream)) >= 0) return;
      ctrl_cycles(1);
    end
    tb_error($sformatf("stream %0d frame %0d never started", stream, number));
  endtask

  // Waits until the stream is this far into the frame being sent.
  task automatic wait_into_frame(int stream, int number, int bytes);
    wait_frame_start(stream, number);
    while (frames[find_frame(stream, number, generation_of(stream))].pixels.size() < bytes)
      ctrl_cycles(1);
  endtask

  // START-UP

  task automatic start_up();
    #(100ns);
    rst_ctrl_n = 1;
    #(300ns);
    rst_hram_n = 1;
    wait_ready();
    tb_note($sformatf("hram_ready after %0d us", $time / 1_000_000));
  endtask

  // TESTS

  `include "tb_hram_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    run_test(test);
    u_ram.summary();
    tb_note($sformatf("%0d device writes checked, %0d training writes, %0d frames read back, %0d units, %0d index-1 peeks",
                      writes_checked, training_writes, frames_verified, units_read, peeks_checked));
    if (writes_checked == 0) tb_error("no write reached the device");
    report_late_writes();
    for (int s = 0; s < SENSORS; s++)
      if (queue_overflow[s] != 0)
        tb_error($sformatf("queue %0d cut %0d frames short when full", s, queue_overflow[s]));
    if (error_count == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", error_count);
    $finish;
  end

  initial begin
    automatic longint limit_us = 200_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    tb_error("time-out");
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule
