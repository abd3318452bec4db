// Top-level testbench: aq_top with six sensors, the flash, the HyperRAM, the QSPI host and a scoreboard.
`ifndef FLASH_CLOCK
`define FLASH_CLOCK dut.u_loader.flash_clk
`endif

module tb_top #(
  parameter bit HEAD_KIND = 1'b0     // image kind of the design, 1 for locate
);
  import aq_tb_pkg::*;

  localparam longint DEADLINE = 64'd4_000_000_000;    // 4 ms in ps
  localparam longint CTRL_PERIOD = 20_000;
  localparam bit [23:0] ID = 24'h00, LOADER_STATUS = 24'h08, LOADER_CONTROL = 24'h0C;
  localparam bit [23:0] RESET_CONTROL = 24'h10, CLOCK_STATUS = 24'h18, STREAM_STATUS = 24'h1C;
  localparam bit [23:0] STREAM_ERROR = 24'h20, SCRATCH = 24'h24, LOG_COUNT = 24'h30;
  localparam bit [23:0] LOG_OVERFLOW = 24'h34, LOG_DROPPED = 24'h38;
  localparam bit [23:0] WAKE_CLASS_MASK = 24'h50, WAKE_THRESHOLD = 24'h54;
  localparam bit [23:0] WAKE_STREAM_MASK = 24'h58, WAKE_STATUS = 24'h5C, WAKE_LAST = 24'h60;
  localparam bit [23:0] WAKE_COUNT = 24'h64, FREEZE_ON_WAKE = 24'h70, FREEZE_WITH_WAKE = 24'h74;
  localparam bit [23:0] FREEZE_CONTROL = 24'h78, FREEZE_STATUS = 24'h7C, FREEZE_FRAME0 = 24'h80;
  localparam bit [23:0] BUSY0 = 24'hA0, FRAME_COUNT0 = 24'hC8;
  localparam bit [7:0] SERVED = 8'hA9, EMPTY = 8'hA1, IN_RESET = 8'hA2;
  localparam int SLOT_BYTES = 307_200;
  localparam int MAP_BYTES = 7_372_800;
  localparam int TRAINING_BASE = 'h708000;

  // BOARD

  logic clk_ref = 0;
  bit ref_running = 1;          // cleared to keep the PLLs from locking
  always #20ns clk_ref = ref_running ? ~clk_ref : 1'b0;

  logic reset_n = 0;
  wire qspi_sclk, qspi_cs_n, wake_n;
  wire [3:0] qspi_io;
  wire [5:0] pclk, href, vsync;
  wire [7:0] pixel [6];
  wire [5:0] scl, sda, reset_b, pwdn;
  wire hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire [7:0] hr_dq;
  wire flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  for (genvar i = 0; i < 6; i++) begin : pulls
    pullup (scl[i]);
    pullup (sda[i]);
  end

  // The synthesized netlist has no parameters.
`ifdef AQ_NETLIST
  `define AQ_TOP_PARAMETERS
`else
  `define AQ_TOP_PARAMETERS #(.HEAD_KIND(HEAD_KIND))
`endif
  aq_top `AQ_TOP_PARAMETERS dut (
    .clk_ref      (clk_ref),
    .reset_n      (reset_n),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .wake_n       (wake_n),
    .sen0_d       (pixel[0]), .sen0_pclk(pclk[0]), .sen0_href(href[0]), .sen0_vsync(vsync[0]),
    .sen0_scl     (scl[0]), .sen0_sda(sda[0]), .sen0_reset_b(reset_b[0]), .sen0_pwdn(pwdn[0]),
    .sen1_d       (pixel[1]), .sen1_pclk(pclk[1]), .sen1_href(href[1]), .sen1_vsync(vsync[1]),
    .sen1_scl     (scl[1]), .sen1_sda(sda[1]), .sen1_reset_b(reset_b[1]), .sen1_pwdn(pwdn[1]),
    .sen2_d       (pixel[2]), .sen2_pclk(pclk[2]), .sen2_href(href[2]), .sen2_vsync(vsync[2]),
    .sen2_scl     (scl[2]), .sen2_sda(sda[2]), .sen2_reset_b(reset_b[2]), .sen2_pwdn(pwdn[2]),
    .sen3_d       (pixel[3]), .sen3_pclk(pclk[3]), .sen3_href(href[3]), .sen3_vsync(vsync[3]),
    .sen3_scl     (scl[3]), .sen3_sda(sda[3]), .sen3_reset_b(reset_b[3]), .sen3_pwdn(pwdn[3]),
    .sen4_d       (pixel[4]), .sen4_pclk(pclk[4]), .sen4_href(href[4]), .sen4_vsync(vsync[4]),
    .sen4_scl     (scl[4]), .sen4_sda(sda[4]), .sen4_reset_b(reset_b[4]), .sen4_pwdn(pwdn[4]),
    .sen5_d       (pixel[5]), .sen5_pclk(pclk[5]), .sen5_href(href[5]), .sen5_vsync(vsync[5]),
    .sen5_scl     (scl[5]), .sen5_sda(sda[5]), .sen5_reset_b(reset_b[5]), .sen5_pwdn(pwdn[5]),
    .hr_ck        (hr_ck),
    .hr_ck_n      (hr_ck_n),
    .hr_cs_n      (hr_cs_n),
    .hr_reset_n   (hr_reset_n),
    .hr_rwds      (hr_rwds),
    .hr_dq        (hr_dq),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n)
  );

  // MODELS

  bit clock_on[6];
  bit stream_on[6];
  int drift_ppm[6];
  int renumber[6];

  for (genvar i = 0; i < 6; i++) begin : sensor
    aq_sensor_model #(.INDEX(i)) u_model (
      .clock_on (clock_on[i]),
      .stream_on(stream_on[i]),
      .drift_ppm(drift_ppm[i]),
      .renumber (renumber[i]),
      .pclk     (pclk[i]),
      .data     (pixel[i]),
      .href     (href[i]),
      .vsync    (vsync[i])
    );
  end

  aq_flash_model u_flash (
    .sclk(`FLASH_CLOCK),
    .cs_n(flash_cs_n),
    .mosi(flash_mosi),
    .miso(flash_miso)
  );

  aq_qspi_host u_qspi (
    .sclk(qspi_sclk),
    .cs_n(qspi_cs_n),
    .io  (qspi_io)
  );

  aq_hyperram_model u_ram (
    .ck     (hr_ck),
    .ck_n   (hr_ck_n),
    .cs_n   (hr_cs_n),
    .reset_n(hr_reset_n),
    .dq     (hr_dq),
    .rwds   (hr_rwds)
  );

  // Engine N serves sensors N and N + 3, whose capture units hold the Gray code that crosses.
  // The netlist keeps no register inside a unit.
`ifdef AQ_NETLIST
  localparam bit CAPTURE_PROBES = 0;
  `define AQ_FREE_GRAY(N) '0
`else
  localparam bit CAPTURE_PROBES = 1;
  `define AQ_FREE_GRAY(N) {dut.g_sensor[N + 3].u_capture.free_gray_core, dut.g_sensor[N].u_capture.free_gray_core}
`endif

`define AQ_MONITOR(N) \
  aq_engine_monitor #(.ENGINE(N), .CAPTURE_PROBES(CAPTURE_PROBES)) u_monitor``N ( \
    .clk(dut.u_engine``N.clk), .rst_n(dut.u_engine``N.rst_n), \
    .ring_addr(dut.u_engine``N.ring_addr), .ring_data(dut.u_engine``N.ring_data), \
    .ring_rows(dut.u_engine``N.ring_rows), .ring_free(dut.u_engine``N.ring_free), \
    .free_gray_core(`AQ_FREE_GRAY(N)), \
    .stream_up(dut.u_engine``N.stream_up), .join_frame(dut.u_engine``N.join_frame), \
    .wr_valid(dut.u_engine``N.wr_valid), .wr_mask(dut.u_engine``N.wr_mask), \
    .wr_stream(dut.u_engine``N.wr_stream), .wr_layer(dut.u_engine``N.wr_layer), \
    .wr_last(dut.u_engine``N.wr_last), .wr_frame(dut.u_engine``N.wr_frame), \
    .wr_row(dut.u_engine``N.wr_row), .wr_x(dut.u_engine``N.wr_x), \
    .wr_channel(dut.u_engine``N.wr_channel), .wr_data(dut.u_engine``N.wr_data), \
    .frame_done(dut.u_engine``N.frame_done), \
    .frame_done_stream(dut.u_engine``N.frame_done_stream), \
    .frame_done_frame(dut.u_engine``N.frame_done_frame), \
    .stream_clear(dut.u_engine``N.stream_clear));

  `AQ_MONITOR(0)
  `AQ_MONITOR(1)
  `AQ_MONITOR(2)

  // PROBES INSIDE THE UNITS

  // The synthesized netlist keeps the unit ports and the nets between units, not the registers
  // inside them. With AQ_NETLIST defined, the wake registers are taken at their reset values,
  // every record that arrives is taken as logged, and tests that time their stimulus on inner
  // signals refuse to run.
  logic [3:0]   probe_class_mask;
  logic [31:0]  probe_threshold;
  logic [5:0]   probe_stream_mask;
  logic         probe_regs_up, probe_staged, probe_log_full;
  logic [127:0] probe_staged_record;
  logic         probe_arrived, probe_ack_sync, probe_in_flight;
  logic [3:0]   probe_held_stream;
  logic         probe_task_running, probe_task_stream, probe_next_valid, probe_next_stream;
  logic [3:0]   probe_task_layer, probe_next_layer;
  logic         probe_record_valid;   // a record as the register file receives it
  logic [127:0] probe_record;
  logic [2:0]   probe_grant;          // the crossing takes a head's record
  logic [383:0] probe_head_data;      // the three heads' records, flattened as in the netlist
  assign probe_head_data = dut.u_xfer.head_data;

`ifndef AQ_NETLIST
  localparam bit INNER_PROBES = 1;
  assign probe_record_valid = dut.u_host.u_regs.rec_valid;
  assign probe_record = dut.u_host.u_regs.rec_data;
  assign probe_grant = dut.u_xfer.rec_valid & dut.u_xfer.rec_ready;
  assign probe_class_mask = dut.u_host.u_regs.wake_class_mask;
  assign probe_threshold = dut.u_host.u_regs.wake_threshold;
  assign probe_stream_mask = dut.u_host.u_regs.wake_stream_mask;
  assign probe_regs_up = dut.u_host.u_regs.rst_n;
  assign probe_staged = dut.u_host.u_regs.staged;
  assign probe_staged_record = dut.u_host.u_regs.staged_record;
  assign probe_log_full = dut.u_host.u_regs.log_full;
  assign probe_arrived = dut.u_xfer.arrived;
  assign probe_held_stream = dut.u_xfer.held_record[3:0];
  assign probe_ack_sync = dut.u_xfer.ack_sync;
  assign probe_in_flight = dut.u_xfer.send_toggle != dut.u_xfer.ack_toggle;
  assign probe_task_running = dut.u_engine1.u_issue.running;
  assign probe_task_stream = dut.u_engine1.u_issue.cur.stream;
  assign probe_task_layer = dut.u_engine1.u_issue.cur.layer;
  assign probe_next_valid = dut.u_engine1.u_scheduler.slot_valid;
  assign probe_next_stream = dut.u_engine1.u_scheduler.slot_pair[4];
  assign probe_next_layer = dut.u_engine1.u_scheduler.slot_pair[3:0];
`else
  localparam bit INNER_PROBES = 0;
  assign probe_record_valid = dut.u_xfer.out_valid;
  assign probe_record = dut.u_xfer.out_data;

  // A grant toggles the head's take line a cycle later.
  logic [2:0] take_before;
  always @(posedge dut.u_xfer.core_clk) take_before <= dut.u_xfer.head_take;
  assign probe_grant = dut.u_xfer.head_take ^ take_before;
  assign probe_class_mask = 4'b1110;
  assign probe_threshold = 0;
  assign probe_stream_mask = 6'h3F;
  assign probe_regs_up = dut.u_clocks.rst_ctrl_n;
  assign probe_log_full = 0;
  assign probe_arrived = 0;
  assign probe_held_stream = 0;
  assign probe_ack_sync = 0;
  assign probe_in_flight = 0;
  assign {probe_task_running, probe_task_stream, probe_task_layer} = '0;
  assign {probe_next_valid, probe_next_stream, probe_next_layer} = '0;
  // The host registers a record on arrival and stages it a cycle later.
  logic         arrived_valid;
  logic [127:0] arrived_record;
  always @(posedge dut.u_xfer.ctrl_clk) begin
    arrived_valid <= dut.u_xfer.out_valid;
    arrived_record <= dut.u_xfer.out_data;
    probe_staged <= arrived_valid;
    probe_staged_record <= arrived_record;
  end
`endif

  // TEST SETTINGS

  string test_name;
  string summary_path;
  string phase = "start";       // named in a time-out
  expected_records records;
  int seed;
  int frames;                   // frames each sensor sends
  real line_ps;                 // nominal line time
  bit ctrl_reset_window = 0;    // IN_RESET answers allowed
  bit draining = 0;
  bit hold_log = 0;             // the host stops reading the log
  bit [3:0] error_allowed[6];   // STREAM_ERROR bits that each sensor may show at the end
  bit check_wake_registers = 0;

  // Frames that overlap a disturbance are not required.
  typedef struct {
    int sensor;
    longint from;
    longint to;
  } window_t;
  window_t excuses[$];

  function automatic void excuse(int sensor, longint from, longint to);
    window_t window;
    window.sensor = sensor;
    window.from = from;
    window.to = to;
    excuses.push_back(window);
  endfunction

  function automatic void excuse_all(longint from, longint to);
    for (int s = 0; s < 6; s++) excuse(s, from, to);
  endfunction

  // STREAM TRACE

  // With +trace_streams, each join and drop is printed with the capture unit's state.
  bit trace_streams = 0;
  initial trace_streams = $test$plusargs("trace_streams");

  bit [5:0] up_seen;
  bit core_reset_seen;
  always @(posedge dut.clk_core) if (trace_streams) begin
    for (int i = 0; i < 6; i++)
      if (dut.stream_up[i] != up_seen[i])
        $display("TRACE: %0.3f us: stream %0d %s, epoch %0d, acknowledge %0d, join frame %0d, errors %b",
                 $time / 1.0e6, i, dut.stream_up[i] ? "up" : "down", dut.stream_epoch[i],
                 dut.stream_epoch_ack[i], dut.join_frame[i], dut.stream_error[i]);
    if (dut.u_clocks.rst_core_n != core_reset_seen)
      $display("TRACE: %0.3f us: rst_core_n %0d", $time / 1.0e6, dut.u_clocks.rst_core_n);
    up_seen = dut.stream_up;
    core_reset_seen = dut.u_clocks.rst_core_n;
  end

  // WATCHDOG

  initial begin
    longint limit_ms;
    wait (top_case_ready);
    #1ps;
    if (!$value$plusargs("timeout_ms=%d", limit_ms))
      limit_ms = 80 + longint'(3.0 * (frames + 6) * frame_period_ps() / 1.0e9);
    #(limit_ms * 1ms);
    tb_error($sformatf("time-out after %0d ms of simulated time, during: %s", limit_ms, phase));
    $fatal(1, "TEST FAILED");
  end

  // Waits on a condition polled every step, and fails the test when it never comes.
  `define WAIT_FOR(CONDITION, LIMIT_PS, STEP, TEXT) \
    begin \
      longint wait_end_ = $time + longint'(LIMIT_PS); \
      while (!(CONDITION) && $time < wait_end_) #(STEP); \
      if (!(CONDITION)) tb_error($sformatf("no %s within %0.1f us", TEXT, real'(LIMIT_PS) / 1.0e6)); \
    end

  // RESULT CROSSING AND LOG

  longint log_time[string];     // record arrival in clk_ctrl, key sensor/generation/frame
  bit expect_wake[string];
  bit [31:0] arrived_word0[string];
  int arrivals_of[6];
  int pending_generation[string][$];        // keys sensor/frame, in log order
  bit [31:0] read_words[string][4];
  int records_read = 0;
  int records_matched = 0;
  int xfer_arrivals = 0;
  int xfer_dropped = 0;
  int head_grants = 0;
  int log_refused = 0;
  int log_refused_of[6];
  int wakes_arrived = 0;
  longint last_waking_arrival = -1;
  string last_waking_key;
  bit [31:0] last_waking_word0;
  bit [5:0] wake_status_model = 0;
  longint wake_time[string];
  bit wake_already_low[string];
  int wake_falls = 0;
  longint last_arrival = -1;
  longint grant_time[2][$];     // for the directed reset tests: [0] time, [1] engine
  bit lost_in_crossing[6];      // a record of the stream was dropped in the crossing
  bit lost_in_log[6];           // or refused by a full log
  bit refused_key[string];
  int wake_arrivals_of[6];
  bit [5:0] wake_status_maybe = 0;
  bit expect_lost[string];
  bit registers_at_reset = 1;

  // The wake rule with the registers as they stand in this cycle, before this edge's writes.
  // MOTION_CONTROL.WAKE is kept as the bench wrote it, and a skip record wakes on MOTION
  // alone, without the class and score rules.
  bit [5:0] motion_wake_mask = 0;

  function automatic bit wake_rule(bit [31:0] word0, bit [31:0] score);
    int stream = int'(word0[3:0]);
    int klass = int'(word0[7:4]);
    if (stream > 5 || !probe_stream_mask[stream]) return 0;
    if (word0[11]) return word0[12] && motion_wake_mask[stream];
    if ($signed(score) < $signed(probe_threshold)) return 0;
    if (word0[9]) return 1;
    return klass != 0 && klass < 4 && probe_class_mask[klass];
  endfunction

  always @(posedge dut.u_xfer.ctrl_clk) begin
    // Records that reach the control side while it is in reset are answered as dropped.
    if (probe_arrived && !dut.u_xfer.ctrl_rst_n) begin
      int stream;
      stream = int'(probe_held_stream);
      xfer_dropped++;
      if (stream < 6) lost_in_crossing[stream] = 1;
    end

    if (probe_record_valid) begin
      bit [127:0] record;
      int sensor, frame, generation;
      string key, model_key;
      record = probe_record;
      sensor = int'(record[3:0]);
      frame = int'(record[31:16]);
      xfer_arrivals++;
      last_arrival = $time;
      if (sensor > 5) begin
        tb_error($sformatf("record for stream %0d reached clk_ctrl", sensor));
      end else begin
        generation = generation_before(sensor, frame, $time);
        key = frame_key(sensor, generation, frame);
        model_key = $sformatf("%0d/%0d", sensor, frame);
        if (log_time.exists(key)) tb_error($sformatf("record %s reached clk_ctrl twice", key));
        if (!records.words.exists(model_key)) begin
          tb_error($sformatf("record %s reached clk_ctrl, the model has no such frame", key));
        end else begin
          log_time[key] = $time;
          arrivals_of[sensor]++;
          expect_wake[key] = wake_rule(record[31:0], record[63:32]);
          if (registers_at_reset && expect_wake[key] != motion_model_wake(model_key, record[31:0]))
            tb_error($sformatf("record %s: the wake rule at reset values gives %0d, the model %0d",
                               key, expect_wake[key], motion_model_wake(model_key, record[31:0])));
          motion_arrived(sensor, generation, frame, record[31:0], expect_wake[key], key);
          if (expect_wake[key]) begin
            wakes_arrived++;
            last_waking_arrival = $time;
            last_waking_key = key;
            last_waking_word0 = record[31:0] | 32'h100 | (lost_in_log[sensor] ? 32'h400 : 32'h0);
            wake_status_model[sensor] = 1;
            wake_status_maybe[sensor] = 0;
            wake_arrivals_of[sensor]++;
            if (!wake_n) begin
              wake_time[key] = $time;
              wake_already_low[key] = 1;
            end
          end
          pending_generation[model_key].push_back(generation);
        end
      end
    end
  end

  // A record is appended to the log one cycle after it arrives, unless the log is full.
  always @(posedge dut.u_xfer.ctrl_clk) if (probe_regs_up && probe_staged) begin
    int sensor;
    string model_key, key;
    sensor = int'(probe_staged_record[3:0]);
    model_key = $sformatf("%0d/%0d", sensor, probe_staged_record[31:16]);
    if (sensor < 6 && pending_generation.exists(model_key) && pending_generation[model_key].size() > 0) begin
      key = frame_key(sensor, int'(pending_generation[model_key][$]),
                      int'(probe_staged_record[31:16]));
      if (probe_log_full) begin
        log_refused++;
        log_refused_of[sensor]++;
        refused_key[key] = 1;
        lost_in_crossing[sensor] = 0;
        lost_in_log[sensor] = 1;
        void'(pending_generation[model_key].pop_back());
      end else begin
        expect_lost[key] = lost_in_crossing[sensor] || lost_in_log[sensor];
        lost_in_crossing[sensor] = 0;
        lost_in_log[sensor] = 0;
      end
    end
  end

  // A clk_ctrl reset empties the log, with a record on its way into it.
  always @(negedge dut.u_clocks.rst_ctrl_n) if (reset_n) begin
    foreach (pending_generation[k]) pending_generation[k].delete();
    wake_status_model = 0;
    wake_status_maybe = 0;
    lost_in_log = '{default: 0};
  end

  // The crossing's own lost flags are kept in clk_core.
  always @(negedge dut.u_clocks.rst_core_n) if (reset_n) lost_in_crossing = '{default: 0};

  for (genvar e = 0; e < 3; e++) begin : grants
    always @(posedge dut.u_xfer.core_clk)
      if (probe_grant[e]) begin
        head_grants++;
        grant_time[0].push_back($time);
        grant_time[1].push_back(e);
      end
  end

  // WAKE_N falls within 2 clk_ctrl cycles of a waking record's arrival.
  always @(negedge wake_n) if (reset_n) begin
    wake_falls++;
    if (last_waking_arrival < 0 || $time - last_waking_arrival > 2 * CTRL_PERIOD + 1000) begin
      tb_error($sformatf("WAKE_N fell with no waking record in the 2 clk_ctrl cycles before (last %0.3f us)",
                         last_waking_arrival / 1.0e6));
    end else if (!wake_time.exists(last_waking_key)) begin
      wake_time[last_waking_key] = $time;
    end
  end

  function automatic void take_record(bit [7:0] bytes[$], int first);
    bit [31:0] words[4];
    bit [31:0] model_word0;
    bit [31:0] expected[4];
    int sensor, frame, generation;
    string key, model_key;
    for (int w = 0; w < 4; w++)
      words[w] = {bytes[first + 4*w + 3], bytes[first + 4*w + 2], bytes[first + 4*w + 1],
                  bytes[first + 4*w]};
    sensor = int'(words[0][3:0]);
    frame = int'(words[0][31:16]);
    records_read++;
    if (sensor > 5) begin
      tb_error($sformatf("record with stream %0d", sensor));
      return;
    end
    model_key = $sformatf("%0d/%0d", sensor, frame);
    if (!pending_generation.exists(model_key) || pending_generation[model_key].size() == 0) begin
      tb_error($sformatf("record of stream %0d frame %0d read, none such entered the log", sensor,
                         frame));
      return;
    end
    generation = int'(pending_generation[model_key].pop_front());
    key = frame_key(sensor, generation, frame);
    if (read_words.exists(key)) begin
      tb_error($sformatf("record %s read twice", key));
      return;
    end
    foreach (words[w]) read_words[key][w] = words[w];
    if (!records.words.exists(model_key)) begin
      tb_error($sformatf("record %s is not in the model's records", key));
      return;
    end
    motion_expected_words(model_key, words[0], expected);
    model_word0 = expected[0];
    model_word0[8] = expect_wake.exists(key) && expect_wake[key];
    model_word0[10] = expect_lost.exists(key) && expect_lost[key];
    if (words[0] != model_word0 || words[1] != expected[1] || words[2] != expected[2] ||
        words[3] != expected[3]) begin
      tb_error($sformatf("record %s: %08x %08x %08x %08x, expected %08x %08x %08x %08x", key,
                         words[0], words[1], words[2], words[3], model_word0, expected[1],
                         expected[2], expected[3]));
    end else begin
      records_matched++;
    end
  endfunction

  // PRE-ROLL WRITES

  int preroll_checked = 0;
  int preroll_loose = 0;
  int preroll_training = 0;
  int preroll_bad = 0;
  int frozen_writes[6];
  longint frozen_since[6] = '{-1, -1, -1, -1, -1, -1};
  longint frozen_latest[6];

  initial u_ram.log_writes = 1;

  function automatic void check_preroll_write(int address, byte unsigned value, longint moment);
    int sensor, slot, offset, index;
    if (address >= TRAINING_BASE && address < TRAINING_BASE + 512) begin
      preroll_training++;
      return;
    end
    if (address >= MAP_BYTES) begin
      preroll_bad++;
      tb_error($sformatf("HyperRAM write at %h, outside the pre-roll map", address));
      return;
    end
    sensor = address / (4 * SLOT_BYTES);
    slot = (address / SLOT_BYTES) % 4;
    offset = address % SLOT_BYTES;
    if (offset >= top_window_bytes) begin
      preroll_bad++;
      tb_error($sformatf("HyperRAM write at %h, beyond the window of its slot", address));
      return;
    end
    if (frozen_since[sensor] >= 0 && moment > frozen_since[sensor]) begin
      frozen_writes[sensor]++;
      if (moment - frozen_since[sensor] > frozen_latest[sensor])
        frozen_latest[sensor] = moment - frozen_since[sensor];
    end
    if (top_preroll_loose[sensor][slot]) begin
      preroll_loose++;
      return;
    end
    index = slot * top_window_bytes + offset;
    preroll_checked++;
    if (!top_preroll_sent[sensor][index]) begin
      preroll_bad++;
      tb_error($sformatf("HyperRAM write at %h of a byte that sensor %0d never sent", address,
                         sensor));
    end else if (top_preroll_byte[sensor][index] != value) begin
      preroll_bad++;
      tb_error($sformatf("HyperRAM write at %h: %02x, sensor %0d sent %02x for slot %0d byte %0d",
                         address, value, sensor, top_preroll_byte[sensor][index], slot, offset));
    end
  endfunction

  always @(posedge dut.clk_hram) begin
    while (u_ram.write_log.size() > 0) begin
      check_preroll_write(u_ram.write_log[0].address, u_ram.write_log[0].data,
                          u_ram.write_log[0].time_ps);
      void'(u_ram.write_log.pop_front());
    end
  end

  always @(posedge dut.clk_ctrl)
    for (int s = 0; s < 6; s++) begin
      if (dut.frozen[s] && frozen_since[s] < 0) frozen_since[s] = $time;
      if (!dut.frozen[s]) frozen_since[s] = -1;
    end

  // QSPI ACCESS WITH STATUS CHECKS

  task automatic reg_read(input bit [23:0] address, output bit [31:0] value,
                          input bit [7:0] expect_status = SERVED);
    bit [7:0] status;
    u_qspi.register_read(address, value, status);
    if (status != expect_status)
      tb_error($sformatf("read of %02x: status %02x, expected %02x", address, status,
                         expect_status));
    if (status != SERVED && value != 0)
      tb_error($sformatf("read of %02x: data %08x after status %02x", address, value, status));
  endtask

  task automatic reg_write(input bit [23:0] address, input bit [31:0] value,
                           input bit [7:0] expect_status = SERVED);
    bit [7:0] status;
    u_qspi.register_write(address, value, status);
    if (status != expect_status)
      tb_error($sformatf("write of %02x: status %02x, expected %02x", address, status,
                         expect_status));
  endtask

  task automatic expect_register(bit [23:0] address, bit [31:0] expected, bit [31:0] mask,
                                 string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      tb_error($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what,
                         address, value, expected, mask));
  endtask

  task automatic drain_log(int units);
    bit [7:0] bytes[$];
    u_qspi.log_read(units, bytes);
    for (int u = 0; u < units; u++) begin
      if (bytes[17 * u] == SERVED) take_record(bytes, 17 * u + 1);
      else if (bytes[17 * u] == IN_RESET && ctrl_reset_window) continue;
      else if (bytes[17 * u] != EMPTY)
        tb_error($sformatf("log unit status %02x", bytes[17 * u]));
      else
        for (int i = 1; i < 17; i++)
          if (bytes[17 * u + i] != 0) tb_error("non-zero data after an empty log unit");
    end
  endtask

  // WAKE_STATUS, WAKE_LAST and WAKE_COUNT are checked against the arrivals before and after
  // each read, because a record may arrive while the read is on its way.
  int wake_count_read = 0;

  task automatic check_wake_state();
    bit [31:0] value;
    bit [5:0] status_before, status_after;
    bit [31:0] last_before, last_after;
    int count_before, count_after;
    status_before = wake_status_model & ~wake_status_maybe;
    reg_read(WAKE_STATUS, value);
    status_after = wake_status_model | wake_status_maybe;
    if ((value[5:0] & ~status_after) != 0 || (status_before & ~value[5:0]) != 0)
      tb_error($sformatf("WAKE_STATUS %02x, expected between %02x and %02x", value[5:0],
                         status_before, status_after));
    last_before = last_waking_word0;
    reg_read(WAKE_LAST, value);
    last_after = last_waking_word0;
    if (wakes_arrived > 0 && value != last_before && value != last_after)
      tb_error($sformatf("WAKE_LAST %08x, expected %08x or %08x", value, last_before, last_after));
    count_before = wakes_arrived;
    reg_read(WAKE_COUNT, value);
    count_after = wakes_arrived;
    if (int'(value[15:0]) < count_before - wake_count_read ||
        int'(value[15:0]) > count_after - wake_count_read)
      tb_error($sformatf("WAKE_COUNT %0d, expected %0d to %0d", value[15:0],
                         count_before - wake_count_read, count_after - wake_count_read));
    wake_count_read += int'(value[15:0]);
  endtask

  // Clears the pending wakes, and WAKE_N must rise unless a new wake came meanwhile.
  task automatic clear_wakes();
    int wakes_before;
    int before_of[6];
    wakes_before = wakes_arrived;
    before_of = wake_arrivals_of;
    reg_write(WAKE_STATUS, 32'h3F, ctrl_reset_window ? IN_RESET : SERVED);
    for (int s = 0; s < 6; s++) begin
      wake_status_maybe[s] = wake_arrivals_of[s] != before_of[s];
      wake_status_model[s] = 0;
    end
    #(2 * CTRL_PERIOD + 1000);
    if (!wake_n && wakes_arrived == wakes_before && !ctrl_reset_window)
      tb_error("WAKE_N still low 2 clk_ctrl cycles after the write that cleared WAKE_STATUS");
  endtask

  // Reads the log and clears wakes while the test runs.
  initial forever begin
    wait (draining && !hold_log);
    drain_log(4);
    if (check_wake_registers && !wake_n) check_wake_state();
    if (!wake_n) clear_wakes();
    #20us;
  end

  // START-UP

  task automatic wait_loaded(longint limit_us);
    bit [31:0] value;
    longint start = $time;
    phase = "waiting for the weight image";
    do begin
      #50us;
      reg_read(LOADER_STATUS, value);
      if (value[2]) begin
        tb_error($sformatf("weight image refused, loader status %02x", value[7:0]));
        return;
      end
    end while (!value[8] && $time - start < limit_us * 1_000_000);
    if (!value[8]) tb_error($sformatf("weight image not loaded after %0d us", limit_us));
    else $display("NOTE: image loaded at %0.1f us, loader status %08x", $time / 1.0e6, value);
  endtask

  task automatic start_sensors(bit aligned = 0);
    for (int i = 0; i < 6; i++) begin
      automatic int index = i;
      fork
        begin
          if (!aligned) wait_ps($urandom_range(0, 1000) / 1000.0 * frame_period_ps());
          stream_on[index] = 1;
        end
      join_none
    end
  endtask

  function automatic real frame_period_ps();
    return line_ps * top_case.get("frame_lines").atoi();
  endfunction

  task automatic wait_ps(real delay);
    longint steps;
    steps = longint'(delay);
    #(steps * 1ps);
  endtask

  task automatic wait_frames(real count);
    wait_ps(count * frame_period_ps());
  endtask

  // Waits until every listed sensor has had a record logged, so that a disturbance never
  // lands in a stream's first frame.
  task automatic wait_first_records(bit [5:0] sensors);
    bit done;
    longint limit = $time + longint'(4.0 * frame_period_ps()) + DEADLINE;
    phase = "waiting for the first records";
    do begin
      done = 1;
      for (int s = 0; s < 6; s++) if (sensors[s] && arrivals_of[s] == 0) done = 0;
      if (!done) #5us;
    end while (!done && $time < limit);
    if (!done) tb_error($sformatf("sensors %02x: no record within %0.1f ms of the start", sensors,
                                  real'(limit) / 1.0e9));
  endtask

  // REQUIRED FRAMES

  // A frame is required when the sensor sent it whole, without a planted fault, and it does
  // not overlap a disturbance.
  function automatic bit required(int sensor, int generation, int frame);
    string key = frame_key(sensor, generation, frame);
    if (!top_last_pixel.exists(key) || !top_first_pixel.exists(key)) return 0;
    if (top_faulted.exists(key)) return 0;
    for (int w = 0; w < excuses.size(); w++)
      if (excuses[w].sensor == sensor && top_last_pixel[key] > excuses[w].from &&
          top_first_pixel[key] < excuses[w].to + longint'(4.0 * line_ps))
        return 0;
    return 1;
  endfunction

  function automatic bit all_required_read();
    string key;
    for (int s = 0; s < 6; s++)
      for (int g = 0; g <= top_sensor_generation[s]; g++)
        for (int f = 0; f < frames; f++) begin
          key = frame_key(s, g, f);
          if (required(s, g, f) && !read_words.exists(key) && !refused_key.exists(key)) return 0;
        end
    return 1;
  endfunction

  function automatic bit model_finished(int index);
    case (index)
      0: return sensor[0].u_model.finished;
      1: return sensor[1].u_model.finished;
      2: return sensor[2].u_model.finished;
      3: return sensor[3].u_model.finished;
      4: return sensor[4].u_model.finished;
      default: return sensor[5].u_model.finished;
    endcase
  endfunction

  function automatic longint next_frame_start(int index);
    case (index)
      0: return sensor[0].u_model.next_frame_start();
      1: return sensor[1].u_model.next_frame_start();
      2: return sensor[2].u_model.next_frame_start();
      3: return sensor[3].u_model.next_frame_start();
      4: return sensor[4].u_model.next_frame_start();
      default: return sensor[5].u_model.next_frame_start();
    endcase
  endfunction

  function automatic int sending_frame(int index);
    case (index)
      0: return sensor[0].u_model.frame_number;
      1: return sensor[1].u_model.frame_number;
      2: return sensor[2].u_model.frame_number;
      3: return sensor[3].u_model.frame_number;
      4: return sensor[4].u_model.frame_number;
      default: return sensor[5].u_model.frame_number;
    endcase
  endfunction

  function automatic bit sensors_done();
    for (int s = 0; s < 6; s++) if (!model_finished(s) || !stream_on[s]) return 0;
    return 1;
  endfunction

  // Runs until every sensor has sent its frames and every required record is read.
  task automatic run_traffic();
    longint finish_by;
    draining = 1;
    wait (sensors_done());
    phase = "waiting for the last records";
    finish_by = $time + DEADLINE + 500_000_000;
    while (!all_required_read() && $time < finish_by) #50us;
    #100us;
    draining = 0;
    #40us;
  endtask

  // CHECKS AT THE END

  // Every binned byte that layer 0 reads was read from the ring and checked. Input row or
  // column i is read when (i + p) mod s < k, so a 1x1 layer of stride 2 leaves odd ones unread.
  function automatic bit binned_frame_read(int sensor, int generation, int frame);
    layer_t first = top_image.layers[0];
    int pad = (first.k - 1) / 2;
    string key;
    for (int row = 0; row < first.height_in; row++) begin
      if ((row + pad) % first.stride >= first.k) continue;
      key = row_key(sensor + 8 * generation, frame, -1, row);
      if (!top_binned.seen.exists(key)) return 0;
      for (int x = 0; x < first.width_in; x++)
        if ((x + pad) % first.stride < first.k)
          for (int c = 0; c < 3; c++)
            if (!top_binned.seen[key][3 * x + c]) return 0;
    end
    return 1;
  endfunction

  longint worst_log[6], worst_wake[6], sum_log[6], sum_wake[6];
  int count_log[6], count_wake[6], count_already_low[6];

  task automatic final_checks();
    string key;
    int required_frames = 0;
    longint latency;
    bit [31:0] value;
    phase = "final checks";
    for (int s = 0; s < 6; s++)
      for (int g = 0; g <= top_sensor_generation[s]; g++)
        for (int f = 0; f < frames; f++) begin
          key = frame_key(s, g, f);
          if (!required(s, g, f)) begin
            if (top_last_pixel.exists(key))
              $display("NOTE: sensor %0d generation %0d frame %0d is not required", s, g, f);
            continue;
          end
          required_frames++;

          // A frame with a skip record has no rows, which motion_final_checks judges.
          if (!motion_skipped(key)) begin
            if (!top_board.frame_complete(s + 8 * g, f))
              tb_error($sformatf("frame %s: %0d rows missing, sent from %0.3f to %0.3f us", key,
                                 top_board.missing_rows(s + 8 * g, f), top_first_pixel[key] / 1.0e6,
                                 top_last_pixel[key] / 1.0e6));
            if (!binned_frame_read(s, g, f))
              tb_error($sformatf("frame %s: binned rows not all read from the ring", key));
            if (!top_done_time.exists(key)) tb_error($sformatf("frame %s: no frame_done", key));
          end
          if (!read_words.exists(key) && !refused_key.exists(key))
            tb_error($sformatf("frame %s: record not read", key));
          if (!log_time.exists(key)) begin
            tb_error($sformatf("frame %s: record never reached the log", key));
            continue;
          end
          latency = log_time[key] - top_last_pixel[key];
          if (latency > worst_log[s]) worst_log[s] = latency;
          sum_log[s] += latency;
          count_log[s]++;
          if (latency > DEADLINE)
            tb_error($sformatf("frame %s: record %0.3f ms after the last pixel, over 4 ms", key,
                               latency / 1.0e9));
          if (expect_wake.exists(key) && expect_wake[key] && !wake_time.exists(key))
            tb_error($sformatf("frame %s: waking record without WAKE_N low", key));
          if (wake_time.exists(key)) begin
            latency = wake_time[key] - top_last_pixel[key];
            if (wake_already_low.exists(key)) count_already_low[s]++;
            if (latency > worst_wake[s]) worst_wake[s] = latency;
            sum_wake[s] += latency;
            count_wake[s]++;
            if (latency > DEADLINE)
              tb_error($sformatf("frame %s: WAKE_N %0.3f ms after the last pixel, over 4 ms", key,
                                 latency / 1.0e9));
          end
          if (summary_path != "")
            frame_lines.push_back($sformatf("frame %0d %0d %0d last_pixel_us %0.3f log_ms %0.4f wake_ms %s",
                                            s, g, f, top_last_pixel[key] / 1.0e6,
                                            (log_time[key] - top_last_pixel[key]) / 1.0e9,
                                            wake_time.exists(key) ?
                                            $sformatf("%0.4f", (wake_time[key] - top_last_pixel[key]) / 1.0e9) : "-"));
        end
    for (int s = 0; s < 6; s++)
      $display("sensor %0d: latency to the log worst %0.3f mean %0.3f ms (%0d), to WAKE_N worst %s mean %s ms (%0d, %0d already low), drift %0d ppm",
               s, worst_log[s] / 1.0e9, count_log[s] ? sum_log[s] / 1.0e9 / count_log[s] : 0.0,
               count_log[s], count_wake[s] ? $sformatf("%0.3f", worst_wake[s] / 1.0e9) : "-",
               count_wake[s] ? $sformatf("%0.3f", sum_wake[s] / 1.0e9 / count_wake[s]) : "-",
               count_wake[s], count_already_low[s], drift_ppm[s]);
    $display("%0d required frames, %0d layer rows match, %0d differ, %0d binned rows read (%0d bytes, %0d bad)",
             required_frames, top_board.matched, top_board.mismatched, top_binned.rows_read,
             top_binned.bytes_checked, top_binned.bytes_bad);
    $display("%0d records read, %0d match, %0d reached clk_ctrl, %0d dropped there, %0d granted by the crossing, %0d refused by the log, %0d WAKE_N falls",
             records_read, records_matched, xfer_arrivals, xfer_dropped, head_grants, log_refused,
             wake_falls);
    $display("pre-roll: %0d bytes written and checked, %0d not checked (planted faults), %0d training, %0d bad",
             preroll_checked, preroll_loose, preroll_training, preroll_bad);

    // Every record that the crossing took arrives once or is counted as dropped.
    if (xfer_arrivals + xfer_dropped != head_grants &&
        !(xfer_arrivals + xfer_dropped == head_grants - 1 && probe_in_flight))
      tb_error($sformatf("the crossing took %0d records and delivered %0d, dropped %0d", head_grants,
                         xfer_arrivals, xfer_dropped));

    // A frozen stream is no longer written.
    for (int s = 0; s < 6; s++)
      if (frozen_writes[s] > 0)
        tb_error($sformatf("%0d bytes written to sensor %0d pre-roll after FROZEN rose, the last %0d ns after",
                           frozen_writes[s], s, frozen_latest[s] / 1000));

    // Frames begun since each capture unit's reset, which every sensor has sent in whole
    for (int s = 0; s < 6; s++) begin
      reg_read(FRAME_COUNT0 + 4 * s, value);
      if (int'(value[15:0]) != sending_frame(s))
        tb_error($sformatf("FRAME_COUNT%0d is %0d, sensor %0d began %0d frames since its last restart",
                           s, value[15:0], s, sending_frame(s)));
    end

    // Sticky capture errors of undisturbed sensors
    reg_read(STREAM_ERROR, value);
    for (int s = 0; s < 6; s++)
      if ((value[4 * s +: 4] & ~error_allowed[s]) != 0)
        tb_error($sformatf("STREAM_ERROR of sensor %0d is %h", s, value[4 * s +: 4]));

    u_monitor0.report_breaches();
    u_monitor1.report_breaches();
    u_monitor2.report_breaches();
    u_ram.summary();
    if (required_frames == 0) tb_error("no required frames");
    if (top_board.matched == 0 || records_matched == 0) tb_error("no rows or records compared");
    top_board.report_timing();
    if (summary_path != "") write_summary(required_frames);
  endtask

  string frame_lines[$];

  task automatic write_summary(int required_frames);
    int fd = $fopen(summary_path, "w");
    if (fd == 0) begin
      tb_error($sformatf("cannot write %s", summary_path));
      return;
    end
    $fdisplay(fd, "test %s", test_name);
    $fdisplay(fd, "case %s", top_case_dir);
    $fdisplay(fd, "seed %0d", seed);
    $fdisplay(fd, "simulated_ms %0.3f", $time / 1.0e9);
    $fdisplay(fd, "required_frames %0d", required_frames);
    $fdisplay(fd, "rows_matched %0d", top_board.matched);
    $fdisplay(fd, "rows_differ %0d", top_board.mismatched);
    $fdisplay(fd, "binned_rows_read %0d", top_binned.rows_read);
    $fdisplay(fd, "binned_bytes_bad %0d", top_binned.bytes_bad);
    $fdisplay(fd, "records_read %0d", records_read);
    $fdisplay(fd, "records_matched %0d", records_matched);
    $fdisplay(fd, "preroll_bytes_checked %0d", preroll_checked);
    $fdisplay(fd, "preroll_bytes_bad %0d", preroll_bad);
    for (int s = 0; s < 6; s++)
      $fdisplay(fd, "sensor %0d drift_ppm %0d frames %0d worst_log_ms %0.4f mean_log_ms %0.4f wake_frames %0d worst_wake_ms %s mean_wake_ms %s",
                s, drift_ppm[s], count_log[s], worst_log[s] / 1.0e9,
                count_log[s] ? sum_log[s] / 1.0e9 / count_log[s] : 0.0, count_wake[s],
                count_wake[s] ? $sformatf("%0.4f", worst_wake[s] / 1.0e9) : "-",
                count_wake[s] ? $sformatf("%0.4f", sum_wake[s] / 1.0e9 / count_wake[s]) : "-");
    foreach (frame_lines[i]) $fdisplay(fd, "%s", frame_lines[i]);
    for (int l = 0; l < top_image.layer_count; l++)
      if (top_board.stats[l].task_cycles > 0)
        $fdisplay(fd, "layer %0d lanes_busy_percent %0.1f", l,
                  100.0 * real'(top_board.stats[l].lane_cycles) / real'(top_board.stats[l].task_cycles));
    $fdisplay(fd, "errors %0d", error_count);
    $fclose(fd);
  endtask

  // HOST WRITE TIMED TO AN EVENT

  // The write waits before its last host edge; release_at() lets it go. Its effect in clk_ctrl
  // follows the release by a delay that the reset tests measure first.
  bit [31:0] timed_value;
  bit [23:0] timed_address;
  bit timed_busy = 0;

  task automatic timed_write_start(bit [23:0] address, bit [31:0] value);
    timed_address = address;
    timed_value = value;
    timed_busy = 1;
    u_qspi.hold_address = address;
    u_qspi.hold_edge = 22;
    fork
      begin
        reg_write(timed_address, timed_value, ctrl_reset_window ? IN_RESET : SERVED);
        timed_busy = 0;
      end
    join_none
    `WAIT_FOR(u_qspi.holding, 100_000_000, 100ns, "held host write")
    u_qspi.hold_edge = 0;
  endtask

  task automatic timed_write_release();
    u_qspi.holding = 0;
  endtask

  task automatic timed_write_finish();
    `WAIT_FOR(!timed_busy, 10_000_000, 10ns, "end of the held host write")
  endtask

  // DIRECTED TESTS

  task automatic test_first_after_reset();
    bit [31:0] value;
    bit [7:0] status;

    // After RESET_N: at the minimum time from its rise, before anything else
    #500ns;
    reg_read(ID, value);
    if (value != 32'h4151_4E50) tb_error($sformatf("ID %08x after RESET_N", value));

    // Earlier than that the request meets the stretched clk_ctrl reset. A read's request
    // leaves on edge 15, so CS# falls 20 ns after RESET_N rises.
    u_flash.cut_allowed = 1;
    reset_n = 0;
    #100ns;
    reset_n = 1;
    #20ns;
    reg_read(ID, value, IN_RESET);
    #500ns;
    reg_read(ID, value);
    if (value != 32'h4151_4E50) tb_error($sformatf("ID %08x after the second RESET_N", value));

    // After a clk_ctrl reset through its own register
    reg_write(SCRATCH, 32'h5A5A_1234);
    u_qspi.register_write(RESET_CONTROL, 32'h4, status);
    #1us;
    reg_read(ID, value);
    if (value != 32'h4151_4E50) tb_error($sformatf("ID %08x after the clk_ctrl reset", value));
    reg_read(SCRATCH, value);
    if (value != 0) tb_error($sformatf("SCRATCH %08x after the clk_ctrl reset", value));
  endtask

  task automatic test_back_to_back();
    bit [31:0] value, scratch, threshold;
    scratch = 0;
    threshold = 0;
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(0, 4))
        0: begin
          scratch = $urandom;
          reg_write(SCRATCH, scratch);
        end
        1: begin
          threshold = $urandom;
          reg_write(WAKE_THRESHOLD, threshold);
        end
        2: begin
          reg_read(SCRATCH, value);
          if (value != scratch) tb_error($sformatf("SCRATCH %08x, wrote %08x", value, scratch));
        end
        3: begin
          reg_read(WAKE_THRESHOLD, value);
          if (value != threshold)
            tb_error($sformatf("WAKE_THRESHOLD %08x, wrote %08x", value, threshold));
        end
        default: begin
          reg_read(ID, value);
          if (value != 32'h4151_4E50) tb_error($sformatf("ID %08x", value));
        end
      endcase
    end
    reg_write(WAKE_THRESHOLD, 0);
    $display("NOTE: %0d transactions at CS# high %0d ps", u_qspi.transactions, u_qspi.cs_high);
  endtask

  // The write ends after its fourth data byte, so the read that follows at the minimum
  // CS# high time reaches clk_ctrl while it is still in reset.
  task automatic test_ctrl_reset_read_status();
    bit [31:0] value;
    bit [3:0] data[$];
    bit [3:0] none[$];
    for (int b = 0; b < 4; b++) begin
      data.push_back(4'h0);
      data.push_back(b == 0 ? 4'h4 : 4'h0);
    end
    u_qspi.transfer(8'h38, RESET_CONTROL, data, 0, none);
    reg_read(ID, value, IN_RESET);
    #1us;
    reg_read(ID, value);
    if (value != 32'h4151_4E50) tb_error($sformatf("ID %08x after the reset", value));
  endtask

  int ctrl_resets = 0;
  always @(negedge dut.u_clocks.rst_ctrl_n) if (reset_n) ctrl_resets++;

  int core_resets = 0;
  longint core_reset_time = -1;
  longint core_release_time = -1;
  always @(negedge dut.u_clocks.rst_core_n) if (reset_n) begin
    core_resets++;
    core_reset_time = $time;
  end
  always @(posedge dut.u_clocks.rst_core_n) if (reset_n) core_release_time = $time;

  // Time from a frame_done to the crossing taking that frame's record, per engine.
  longint done_seen[3] = '{-1, -1, -1};
  longint grant_delay[3] = '{-1, -1, -1};
  for (genvar e = 0; e < 3; e++) begin : head_timing
    always @(posedge dut.u_xfer.core_clk) begin
      if (e == 0 && dut.u_engine0.frame_done || e == 1 && dut.u_engine1.frame_done ||
          e == 2 && dut.u_engine2.frame_done)
        done_seen[e] = $time;
      if (probe_grant[e] && done_seen[e] >= 0) begin
        grant_delay[e] = $time - done_seen[e];
        done_seen[e] = -1;
      end
    end
  end

  // A clk_ctrl reset through its own register, with a record crossing into clk_ctrl as it lands.
  task automatic test_ctrl_self_reset();
    bit [31:0] value;
    longint reset_time, release_delay, done_at;
    int reads_before, dropped_before, arrivals_after;
    phase = "ctrl self reset: setting registers";
    reg_write(SCRATCH, 32'hCAFE_F00D);
    reg_write(FREEZE_WITH_WAKE, 32'h3);
    reg_write(WAKE_CLASS_MASK, 32'hF);
    registers_at_reset = 0;
    wait_first_records(6'h3F);

    // Calibrate: frame_done to grant on engine 0, then release so that the reset covers it
    phase = "ctrl self reset: timing the write";
    `WAIT_FOR(grant_delay[0] > 0, 4.0 * frame_period_ps(), 1us, "record of engine 0")
    release_delay = grant_delay[0] - 250_000;
    if (release_delay < 0) release_delay = 0;
    timed_write_start(RESET_CONTROL, 32'h4);
    `WAIT_FOR(dut.u_engine0.frame_done, 2.0 * frame_period_ps(), 5ns, "frame_done of engine 0")
    done_at = $time;
    reads_before = u_flash.reads;
    dropped_before = xfer_dropped;
    #(release_delay);
    ctrl_reset_window = 1;
    timed_write_release();
    `WAIT_FOR(ctrl_resets > 0, 10_000_000, 1ns, "clk_ctrl reset")
    reset_time = $time;
    excuse_all(reset_time - DEADLINE, reset_time);
    timed_write_finish();
    `WAIT_FOR(dut.u_clocks.rst_ctrl_n, 10_000_000, 1ns, "end of the clk_ctrl reset")
    arrivals_after = xfer_arrivals;
    #1us;
    ctrl_reset_window = 0;
    registers_at_reset = 1;
    $display("NOTE: clk_ctrl reset %0.3f us after frame_done, crossing delay %0d ns, %0d records dropped",
             (reset_time - done_at) / 1.0e6, grant_delay[0] / 1000, xfer_dropped - dropped_before);
    if (xfer_dropped == dropped_before)
      tb_error("no record reached the crossing while clk_ctrl was in reset, so the case was not made");

    // Registers at their reset values and the log empty
    phase = "ctrl self reset: registers after the reset";
    expect_register(SCRATCH, 0, 32'hFFFF_FFFF, "after the clk_ctrl reset");
    expect_register(WAKE_CLASS_MASK, 32'hE, 32'hF, "after the clk_ctrl reset");
    expect_register(FREEZE_WITH_WAKE, 0, 32'h3F, "after the clk_ctrl reset");
    expect_register(RESET_CONTROL, 0, 32'h3F03, "after the clk_ctrl reset");
    expect_register(WAKE_STATUS, 0, 32'h3F, "after the clk_ctrl reset");
    reg_read(LOG_COUNT, value);
    if (int'(value[9:0]) > xfer_arrivals - arrivals_after)
      tb_error($sformatf("LOG_COUNT %0d after the clk_ctrl reset, %0d records arrived since", value[9:0],
                         xfer_arrivals - arrivals_after));
    reg_read(LOG_DROPPED, value);
    if (int'(value[7:0]) != xfer_dropped % 256)
      tb_error($sformatf("LOG_DROPPED %0d, the crossing dropped %0d", value[7:0], xfer_dropped));
    if (!wake_n && wakes_arrived == 0) tb_error("WAKE_N low after the clk_ctrl reset");

    // The image loads again and every stream comes back
    wait_loaded(60000);
    excuse_all(reset_time - DEADLINE, $time);
    if (u_flash.reads <= reads_before) tb_error("the image was not read again after the reset");
    #10us;
    if (ctrl_resets != 1) tb_error($sformatf("%0d clk_ctrl resets after one write", ctrl_resets));
  endtask

  // A clk_core reset held by RESET_CONTROL in mid frame, released as a sensor's VSYNC falls.
  task automatic test_core_reset_alone();
    bit [31:0] value;
    longint start, assert_delay, release_at, target;
    int holding_rows = 0;
    error_allowed = '{default: 4'b0100};
    wait_first_records(6'h3F);
    wait_frames(0.4);

    // Assert, and learn the delay from the released write to the reset
    phase = "core reset alone: assert";
    for (int s = 0; s < 6; s++)
      if (dut.ring_rows[s] != dut.ring_free[s]) holding_rows++;
    timed_write_start(RESET_CONTROL, 32'h1);
    start = $time;
    timed_write_release();
    `WAIT_FOR(core_resets > 0, 10_000_000, 1ns, "clk_core reset")
    assert_delay = core_reset_time - start;
    timed_write_finish();
    excuse_all(start - DEADLINE, start);
    $display("NOTE: clk_core reset %0d ns after the write was let go, %0d input rings holding rows",
             assert_delay / 1000, holding_rows);
    if (holding_rows == 0) tb_error("no input ring held a row when clk_core was reset");
    reg_read(STREAM_STATUS, value);
    if (value[5:0] != 0) tb_error($sformatf("STREAM_STATUS %02x during a clk_core reset", value[5:0]));
    #5us;

    // Release two clk_core cycles before sensor 2's VSYNC falls
    phase = "core reset alone: release";
    timed_write_start(RESET_CONTROL, 32'h0);
    target = next_frame_start(2);
    release_at = target - assert_delay - 22_222;
    if (release_at < $time) begin
      wait_ps(real'(target - $time) + 0.2 * line_ps);
      target = next_frame_start(2);
      release_at = target - assert_delay - 22_222;
    end
    #(release_at - $time);
    timed_write_release();
    `WAIT_FOR(core_release_time > start, 10_000_000, 1ns, "end of the clk_core reset")
    timed_write_finish();
    $display("NOTE: clk_core released %0d ns before sensor 2's VSYNC falls", (target - core_release_time) / 1000);
    for (int s = 0; s < 6; s++) excuse(s, start - DEADLINE, core_release_time);
  endtask

  // Holds one sensor's PCLK domain in reset in mid frame, and releases it in mid line.
  int partner_check = -1;

  // Row tasks of the longest layers, which several layers can share.
  function automatic bit longest_task(int layer);
    int longest = top_image.longest_layer();
    return top_image.layers[layer].width_out * ((top_image.layers[layer].cout + 31) / 32) *
           top_image.layers[layer].k * top_image.layers[layer].k * top_image.layers[layer].cin ==
           top_image.layers[longest].width_out * ((top_image.layers[longest].cout + 31) / 32) *
           top_image.layers[longest].k * top_image.layers[longest].k * top_image.layers[longest].cin;
  endfunction

  task automatic test_pclk_reset_alone();
    bit [31:0] value;
    int target = 1;
    int task_layer, next_layer;
    longint start, search;
    partner_check = 4;
    wait_first_records(6'h12);

    // The reset lands in mid frame while engine 1 runs a longest row task of sensor 1 and holds
    // a task of the partner, sensor 4, in its next-task slot, so the partner's task is the next
    // to start. The search runs on while sensor 1 has two frames left to send, so that its
    // rejoin is still seen.
    phase = "pclk reset alone: waiting for a long task with the partner's task next";
    `WAIT_FOR(sensor[1].u_model.in_frame && sensor[1].u_model.line >= 8, 2.0 * frame_period_ps(), 100ns,
              "line 8 of sensor 1")
    timed_write_start(RESET_CONTROL, 32'h1 << (8 + target));
    search = longint'((frames - 2 - sending_frame(target)) * frame_period_ps());
    `WAIT_FOR(probe_task_running && !probe_task_stream && longest_task(int'(probe_task_layer)) &&
              probe_next_valid && probe_next_stream,
              search, 5ns, "long task of sensor 1 with a task of sensor 4 next")
    task_layer = int'(probe_task_layer);
    next_layer = int'(probe_next_layer);
    start = $time;
    timed_write_release();
    timed_write_finish();
    $display("NOTE: sensor %0d PCLK reset during its layer %0d task in frame %0d, partner task of layer %0d next",
             target, task_layer, sending_frame(target), next_layer);
    #2us;
    reg_read(STREAM_STATUS, value);
    if (value[target]) tb_error("STREAM_STATUS shows the reset stream running");

    // Release inside a line, so that a pixel arrives in the first PCLK cycle after it. The
    // write waits before its last edge and goes as the line starts.
    timed_write_start(RESET_CONTROL, 32'h0);
    @(posedge href[target]);
    timed_write_release();
    timed_write_finish();
    if (!href[target]) tb_error("the PCLK reset was not released inside a line");

    // The sensor numbers from the first VSYNC after the release, because a reset that starts
    // in the blanking can span a VSYNC, and the frame that follows it begins in the reset.
    renumber[target]++;
    // The reset also clears the tail work of a frame that ended before it, which then gives no
    // record, as after a clk_core reset.
    excuse(target, start - DEADLINE, $time);
    $display("NOTE: sensor %0d PCLK domain held in reset from %0.3f to %0.3f us", target,
             start / 1.0e6, $time / 1.0e6);
  endtask

  // Stops a sensor's PCLK while its stream runs its longest task, and restarts it later.
  task automatic test_sensor_stop_restart();
    bit [31:0] value;
    int target = 4;             // engine 1, slot 1
    int longest = top_image.longest_layer();
    longint stopped, flagged;
    partner_check = 1;
    error_allowed[target] = 4'hF;
    wait_first_records(6'h12);
    phase = "sensor stop: waiting for the longest task";
    `WAIT_FOR(dut.u_engine1.wr_valid && dut.u_engine1.wr_stream && dut.u_engine1.wr_layer == longest &&
              int'(dut.u_engine1.wr_x) >= top_image.layers[longest].width_out / 2,
              3.0 * frame_period_ps(), 1ns, "second half of a longest-layer row of sensor 4")
    $display("NOTE: sensor %0d stopped at %0.3f us in layer %0d row %0d", target, $time / 1.0e6,
             longest, dut.u_engine1.wr_row);
    stopped = $time;
    excuse(target, stopped, stopped);
    clock_on[target] = 0;

    // Flagged within two frame times
    phase = "sensor stop: waiting for the flag";
    flagged = -1;
    while (flagged < 0 && $time - stopped < 2.0 * frame_period_ps()) begin
      reg_read(CLOCK_STATUS, value);
      if (value[8 + target] && value[16 + target]) flagged = $time;
      else #5us;
    end
    if (flagged < 0) tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d not flagged within two frame times",
                                        value, target));
    else $display("NOTE: sensor %0d flagged lost %0.1f us after its clock stopped", target,
                  (flagged - stopped) / 1.0e6);
    reg_read(STREAM_STATUS, value);
    if (value[target]) tb_error("STREAM_STATUS shows the stopped stream running");
    wait_frames(2.0);
    clock_on[target] = 1;
    excuse(target, stopped, $time);

    // The lost bit stays until cleared, and clears once the clock is back
    #(200us);
    reg_read(CLOCK_STATUS, value);
    if (value[8 + target]) tb_error($sformatf("CLOCK_STATUS %08x: sensor %0d still absent 200 us after its restart",
                                              value, target));
    if (!value[16 + target]) tb_error($sformatf("CLOCK_STATUS %08x: lost bit of sensor %0d cleared by itself",
                                                value, target));
    reg_write(CLOCK_STATUS, 32'h1 << (16 + target));
    reg_read(CLOCK_STATUS, value);
    if (value[16 + target]) tb_error("the lost bit did not clear on a write of 1");
  endtask

  // A clk_core reset swept across a record's trip through the crossing. The reset lands
  // before the grant, between the grant and clk_ctrl taking the record, or between that and
  // the acknowledge reaching clk_core. clk_ctrl takes the record on the edge at which the
  // crossing sees it arrive. The log stores it a few cycles later, closer to the acknowledge
  // than one clk_ctrl period, so the log time would leave the third case almost unreachable.
  longint ack_time = -1;
  longint take_times[$];
  bit ack_before;
  always @(posedge dut.u_xfer.core_clk) begin
    if (probe_ack_sync != ack_before) ack_time = $time;
    ack_before = probe_ack_sync;
  end
  always @(posedge dut.u_xfer.ctrl_clk)
    if (probe_arrived) take_times.push_back($time);

  task automatic test_core_reset_during_record();
    longint assert_delay = -1;
    longint offsets[$] = '{-60_000, -20_000, 10_000, 25_000, 40_000, 55_000, 70_000, 85_000,
                           100_000, 120_000, 140_000, 160_000};
    int reached[4];
    error_allowed = '{default: 4'b0100};
    wait_first_records(6'h3F);
    foreach (offsets[attempt]) begin
      longint done_at, release_delay, reset_at, granted, arrived_at, taken, acknowledged;
      int engine, slot, sensor_index, frame;
      string key, outcome;
      phase = $sformatf("core reset during record: attempt %0d", attempt);
      wait_frames(1.2);
      engine = attempt % 3;
      `WAIT_FOR(grant_delay[engine] > 0, 4.0 * frame_period_ps(), 1us, "record of the engine")
      timed_write_start(RESET_CONTROL, 32'h1);
      case (engine)
        0: `WAIT_FOR(dut.u_engine0.frame_done, 3.0 * frame_period_ps(), 5ns, "frame_done")
        1: `WAIT_FOR(dut.u_engine1.frame_done, 3.0 * frame_period_ps(), 5ns, "frame_done")
        default: `WAIT_FOR(dut.u_engine2.frame_done, 3.0 * frame_period_ps(), 5ns, "frame_done")
      endcase
      done_at = $time;
      case (engine)
        0: begin slot = dut.u_engine0.frame_done_stream; frame = dut.u_engine0.frame_done_frame; end
        1: begin slot = dut.u_engine1.frame_done_stream; frame = dut.u_engine1.frame_done_frame; end
        default: begin slot = dut.u_engine2.frame_done_stream; frame = dut.u_engine2.frame_done_frame; end
      endcase
      sensor_index = engine + 3 * slot;
      key = frame_key(sensor_index, generation_before(sensor_index, frame, $time), frame);

      // The first attempt learns the write's delay, with the release at frame_done.
      release_delay = (assert_delay < 0) ? 0 : grant_delay[engine] + offsets[attempt] - assert_delay;
      if (release_delay > 0) #(release_delay);
      timed_write_release();
      reset_at = $time;
      `WAIT_FOR(core_reset_time >= reset_at, 10_000_000, 1ns, "clk_core reset")
      if (assert_delay < 0) assert_delay = core_reset_time - reset_at;
      reset_at = core_reset_time;
      timed_write_finish();
      excuse_all(done_at - DEADLINE, reset_at);
      #3us;

      // Where the reset fell in this frame's record transfer
      granted = -1;
      for (int i = 0; i < grant_time[0].size(); i++)
        if (grant_time[0][i] >= done_at && grant_time[0][i] < reset_at && grant_time[1][i] == engine &&
            granted < 0)
          granted = grant_time[0][i];
      arrived_at = log_time.exists(key) ? log_time[key] : -1;
      taken = -1;
      foreach (take_times[i])
        if (granted >= 0 && take_times[i] > granted && taken < 0) taken = take_times[i];
      acknowledged = (taken >= 0 && ack_time > taken) ? ack_time : -1;
      if (granted < 0) begin
        outcome = "before the grant";
        reached[0]++;
        if (arrived_at >= 0)
          tb_error($sformatf("attempt %0d: record %s arrived, its head was reset before the grant",
                             attempt, key));
      end else if (taken < 0 || taken > reset_at) begin
        outcome = "between the grant and clk_ctrl taking the record";
        reached[1]++;
      end else if (acknowledged < 0 || acknowledged > reset_at) begin
        outcome = "between clk_ctrl taking the record and the acknowledge";
        reached[2]++;
      end else begin
        outcome = "after the acknowledge";
        reached[3]++;
      end
      if (granted >= 0 && arrived_at < 0)
        tb_error($sformatf("attempt %0d: record %s was granted and never arrived", attempt, key));
      $display("NOTE: attempt %0d, record %s: frame_done %0.4f us, grant %0.4f, taken %0.4f, logged %0.4f, acknowledge %0.4f, reset %0.4f, %s",
               attempt, key, done_at / 1.0e6, granted / 1.0e6, taken / 1.0e6, arrived_at / 1.0e6,
               acknowledged / 1.0e6, reset_at / 1.0e6, outcome);
      take_times.delete();
      reg_write(RESET_CONTROL, 32'h0);
      excuse_all(done_at - DEADLINE, $time);
    end
    if (reached[1] == 0 || reached[2] == 0)
      tb_error($sformatf("the sweep put %0d resets before the grant, %0d before clk_ctrl took the record, %0d before the acknowledge and %0d after it, so a case was not reached",
                         reached[0], reached[1], reached[2], reached[3]));
  endtask

  // Short line, long frame and HREF in the blanking, each on its own sensor.
  task automatic check_frame_error(int s, int frame, string what);
    bit [31:0] value;
    string key = frame_key(s, 0, frame);
    `WAIT_FOR(top_first_pixel.exists(key), 4.0 * frame_period_ps(), 1us, $sformatf("frame %s", key))
    case (s)
      0: `WAIT_FOR(sensor[0].u_model.line == 6, frame_period_ps(), 100ns, "line 6 of sensor 0")
      2: `WAIT_FOR(top_last_pixel.exists(key), frame_period_ps(), 100ns, "the long frame's extra line")
      default: `WAIT_FOR(top_last_pixel.exists(key) && sensor[5].u_model.line == top_image.height_in() * 4 + 1,
                         frame_period_ps(), 100ns, "the line after the HREF in the blanking")
    endcase
    reg_read(STREAM_STATUS, value);
    if (value[s]) tb_error($sformatf("stream %0d still running after its %s", s, what));
    reg_read(STREAM_ERROR, value);
    if (value[4 * s +: 4] != 4'b0001)
      tb_error($sformatf("STREAM_ERROR of sensor %0d is %h after its %s, not the frame-size bit alone",
                         s, value[4 * s +: 4], what));
  endtask

  task automatic test_frame_error();
    error_allowed = '{4'h1, 4'h0, 4'h1, 4'h0, 4'h0, 4'h1};
    phase = "frame errors";
    fork
      check_frame_error(0, 1, "short line");
      check_frame_error(2, 2, "long frame");
      check_frame_error(5, 1, "HREF in the blanking");
    join
  endtask

  // Wake registers changed between records, and a mask write timed into the cycle in which a
  // record arrives.
  typedef struct {
    bit [3:0] classes;
    bit [31:0] threshold;
    bit [5:0] streams;
  } wake_setting_t;

  // Cycle counts in clk_ctrl: a write is seen one cycle after the edge that applies it.
  int same_cycle_hits = 0;
  longint ctrl_cycle = 0;
  longint mask_written_cycle = -1;
  longint arrival_cycle_of[6];
  bit [5:0] mask_before_write;
  always @(posedge dut.clk_ctrl) begin
    ctrl_cycle++;
    if (probe_stream_mask != mask_before_write) mask_written_cycle = ctrl_cycle - 1;
    mask_before_write = probe_stream_mask;
    if (probe_record_valid && probe_record[3:0] < 6) arrival_cycle_of[probe_record[2:0]] = ctrl_cycle;
  end

  task automatic test_wake_rule();
    wake_setting_t settings[$] = '{
      '{4'b1110, 32'd0, 6'h3F}, '{4'b0010, 32'd0, 6'h3F}, '{4'b0100, 32'd0, 6'h3F},
      '{4'b1110, 32'd300, 6'h3F}, '{4'b1110, 32'd1200, 6'h3F}, '{4'b1110, 32'hFFFF_FFF0, 6'h3F},
      '{4'b1111, 32'd0, 6'h2F}, '{4'b1111, 32'd0, 6'h3D}, '{4'b0000, 32'd0, 6'h3F}};
    bit [31:0] value;
    int wakes_before;
    check_wake_registers = 1;
    registers_at_reset = 0;
    wait_first_records(6'h12);

    // Each setting stands for at least one record of streams 1 and 4
    foreach (settings[i]) begin
      int arrivals_before = arrivals_of[1] + arrivals_of[4];
      phase = $sformatf("wake rule: setting %0d", i);
      reg_write(WAKE_CLASS_MASK, settings[i].classes);
      reg_write(WAKE_THRESHOLD, settings[i].threshold);
      reg_write(WAKE_STREAM_MASK, settings[i].streams);
      `WAIT_FOR(arrivals_of[1] + arrivals_of[4] >= arrivals_before + 2, 3.0 * frame_period_ps(), 1us,
                "two records of streams 1 and 4")
    end
    reg_write(WAKE_CLASS_MASK, 32'hE);
    reg_write(WAKE_THRESHOLD, 0);
    reg_write(WAKE_STREAM_MASK, 32'h3F);

    // A write that clears stream 4's mask bit, let go as stream 4's record is granted
    for (int attempt = 0; attempt < 14 && same_cycle_hits < 2; attempt++) begin
      int arrivals_before;
      phase = $sformatf("wake rule: same-cycle write, attempt %0d", attempt);
      timed_write_start(WAKE_STREAM_MASK, 32'h2F);
      arrivals_before = arrivals_of[4];
      `WAIT_FOR(probe_grant[1] && probe_head_data[128 +: 4] == 4'd4, 3.0 * frame_period_ps(), 5ns,
                "grant of a stream 4 record")
      #((attempt % 7) * 10ns);
      timed_write_release();
      timed_write_finish();
      `WAIT_FOR(arrivals_of[4] > arrivals_before, 10_000_000, 10ns, "arrival of the stream 4 record")
      if (mask_written_cycle == arrival_cycle_of[4]) same_cycle_hits++;
      $display("NOTE: attempt %0d: WAKE_STREAM_MASK written %0d clk_ctrl cycles after the stream 4 record arrived",
               attempt, mask_written_cycle - arrival_cycle_of[4]);
      reg_write(WAKE_STREAM_MASK, 32'h3F);
    end
    if (same_cycle_hits == 0)
      tb_error("no WAKE_STREAM_MASK write landed in the cycle of a record's arrival");
    reg_read(WAKE_STREAM_MASK, value);
    registers_at_reset = 1;
  endtask

  // Over 512 records held in the log while the host does not read.
  task automatic test_log_overflow();
    bit [31:0] value;
    int refused, count;
    phase = "log overflow: filling the log";
    `WAIT_FOR(log_refused >= 18, (frames + 4) * frame_period_ps(), 10us, "18 refused records")
    reg_read(LOG_COUNT, value);
    if (value[9:0] != 512) tb_error($sformatf("LOG_COUNT %0d with the log full", value[9:0]));
    refused = log_refused;
    reg_read(LOG_OVERFLOW, value);
    if (int'(value[15:0]) < refused || int'(value[15:0]) > log_refused)
      tb_error($sformatf("LOG_OVERFLOW %0d, %0d to %0d records refused", value[15:0], refused,
                         log_refused));
    count = int'(value[15:0]);
    reg_read(LOG_OVERFLOW, value);
    if (int'(value[15:0]) > log_refused - count)
      tb_error($sformatf("LOG_OVERFLOW %0d after a read that should have cleared it", value[15:0]));

    // Wakes of refused records still count
    check_wake_state();
    for (int s = 0; s < 6; s++)
      $display("NOTE: sensor %0d: %0d records refused", s, log_refused_of[s]);
    hold_log = 0;
  endtask

  // A refused image of each kind, with the sensors running, then the right one.
  byte unsigned good_image[$];

  function automatic void set_u16(ref byte unsigned image[$], input int offset, input int value);
    image[offset] = value[7:0];
    image[offset + 1] = value[15:8];
  endfunction

  function automatic void reseal(ref byte unsigned image[$]);
    bit [31:0] crc = crc32(image, image.size() - 4);
    for (int b = 0; b < 4; b++) image[image.size() - 4 + b] = crc[8 * b +: 8];
  endfunction

  function automatic void make_refused(int cause, ref byte unsigned image[$]);
    image = good_image;
    case (cause)
      1: image[0] = "B";
      2: begin
        set_u16(image, 4, 2);
        reseal(image);
      end
      3: begin
        image[6] = 1;
        reseal(image);
      end
      4: begin
        image[16] = image[16] + 4;
        reseal(image);
      end
      5: image[top_image.weight_offset + 5] ^= 8'h20;
      default: begin
        set_u16(image, top_image.table_offset + 22, 28_672);
        reseal(image);
      end
    endcase
  endfunction

  task automatic test_loader_refuse();
    bit [31:0] value;
    byte unsigned image[$];
    int causes[6] = '{1, 2, 3, 4, 5, 6};
    int writes = 0;
    phase = "loader refuse";
    foreach (causes[i]) begin
      make_refused(causes[i], image);
      u_flash.image = image;
      if (i > 0) reg_write(LOADER_CONTROL, 1);
      `WAIT_FOR(dut.u_loader.status[2], 30_000_000_000, 10us, $sformatf("refusal of image %0d", causes[i]))
      reg_read(LOADER_STATUS, value);
      if (!value[2] || value[8] || value[7:4] != 4'(causes[i]))
        tb_error($sformatf("image with fault %0d: loader status %08x", causes[i], value));
      else $display("NOTE: image with fault %0d refused, loader status %08x", causes[i], value);
      if (i == 0) start_sensors();
      wait_frames(1.5);
      reg_read(STREAM_STATUS, value);
      if (value[5:0] != 0) tb_error($sformatf("STREAM_STATUS %02x with a refused image", value[5:0]));
      for (int e = 0; e < 3; e++) expect_register(BUSY0 + 4 * e, 0, 32'hFFFF_FFFF, "with a refused image");
    end
    if (top_board.rows.size() != 0) tb_error($sformatf("%0d rows written with a refused image",
                                                       top_board.rows.size()));
    excuse_all(0, $time);

    // The right image then loads and runs
    u_flash.image = good_image;
    reg_write(LOADER_CONTROL, 1);
    wait_loaded(60000);
    excuse_all(0, $time);
  endtask

  // Queue high-water with six aligned sensors 2 % fast and the host reading pre-roll.
  bit preroll_reading = 0;
  int preroll_units = 0;

  initial forever begin
    bit [7:0] bytes[$];
    bit [23:0] address;
    wait (preroll_reading);
    address = 24'((preroll_units * 16) % SLOT_BYTES);
    u_qspi.preroll_read(address, 128, bytes);
    for (int u = 0; u < 128; u++) if (bytes[17 * u] == SERVED) preroll_units++;
  end

  localparam bit [23:0] QUEUE0 = 24'hB0;

  task automatic test_queue_high_water();
    bit [31:0] value;
    int worst = 0;
    phase = "queue high water";
    preroll_reading = 1;
    wait (sensors_done());
    preroll_reading = 0;
    for (int s = 0; s < 6; s++) begin
      reg_read(QUEUE0 + 4 * s, value);
      $display("NOTE: queue %0d: high water %0d bytes, %0d frames cut short", s, value[11:0],
               value[31:16]);
      if (value[31:16] != 0) tb_error($sformatf("queue %0d cut %0d frames short", s, value[31:16]));
      if (int'(value[11:0]) > worst) worst = int'(value[11:0]);
    end
    $display("NOTE: worst queue %0d bytes of 2048, about 655 derived; host read %0d pre-roll units (%0.1f MB/s)",
             worst, preroll_units, preroll_units * 16.0 / ($time / 1.0e12) / 1.0e6);
    if (worst == 0) tb_error("no queue high-water mark reported");
    if (preroll_units == 0) tb_error("the host read no pre-roll");
  endtask

  // A wake on frame n of stream 4 holds frames n-2 to n+1, stream 0 is frozen with it, and
  // stream 2 is armed with it and then reset.
  task automatic read_preroll(int sensor, int frame, ref byte unsigned data[$]);
    bit [7:0] bytes[$];
    int address = (4 * sensor + frame % 4) * SLOT_BYTES;
    int attempts = 0;
    data.delete();
    while (data.size() < top_window_bytes && attempts < 400) begin
      u_qspi.preroll_read(24'(address + data.size()), 32, bytes);
      // A unit without VALID consumes nothing, so the stream goes on with the next one.
      for (int u = 0; u < 32 && data.size() < top_window_bytes; u++)
        if (bytes[17 * u] == SERVED) begin
          for (int i = 1; i <= 16; i++) data.push_back(bytes[17 * u + i]);
        end else if (bytes[17 * u] != EMPTY) begin
          tb_error($sformatf("pre-roll unit status %02x", bytes[17 * u]));
        end
      attempts++;
    end
    if (data.size() < top_window_bytes)
      tb_error($sformatf("pre-roll of sensor %0d frame %0d: %0d bytes read in %0d bursts", sensor,
                         frame, data.size(), attempts));
  endtask

  function automatic byte unsigned raw_byte(int index, int offset);
    case (index)
      0: return sensor[0].u_model.raw_byte(offset);
      1: return sensor[1].u_model.raw_byte(offset);
      2: return sensor[2].u_model.raw_byte(offset);
      3: return sensor[3].u_model.raw_byte(offset);
      4: return sensor[4].u_model.raw_byte(offset);
      default: return sensor[5].u_model.raw_byte(offset);
    endcase
  endfunction

  task automatic compare_preroll(int sensor, int frame);
    byte unsigned data[$];
    int bad = 0, first = -1;
    read_preroll(sensor, frame, data);
    for (int i = 0; i < data.size(); i++)
      if (data[i] != raw_byte(sensor, frame * top_window_bytes + i)) begin
        if (first < 0) first = i;
        bad++;
      end
    if (bad > 0)
      tb_error($sformatf("pre-roll of sensor %0d frame %0d differs from the raw frame in %0d of %0d bytes, first at %0d",
                         sensor, frame, bad, data.size(), first));
    else if (data.size() == top_window_bytes)
      $display("NOTE: pre-roll of sensor %0d frame %0d matches its raw frame", sensor, frame);
  endtask

  task automatic test_freeze_frames();
    bit [31:0] value, frame_value;
    int n, others_frame, lost_frame;
    bit near_boundary;
    longint wake_at, reset_at;
    phase = "freeze: no wakes yet";
    reg_write(WAKE_STREAM_MASK, 0);
    reg_write(FREEZE_WITH_WAKE, 32'h05);
    registers_at_reset = 0;
    wait_first_records(6'h15);

    // Let frame n of stream 4 wake
    `WAIT_FOR(arrivals_of[4] >= 3, 6.0 * frame_period_ps(), 1us, "third record of stream 4")
    n = sending_frame(4);
    if (log_time.exists(frame_key(4, 0, n))) n++;
    reg_write(WAKE_STREAM_MASK, 32'h10);
    `WAIT_FOR(log_time.exists(frame_key(4, 0, n)), 3.0 * frame_period_ps(), 10ns, "the waking record")
    wake_at = log_time[frame_key(4, 0, n)];
    others_frame = sending_frame(0);
    if (!sensor[0].u_model.in_frame) others_frame--;
    near_boundary = wake_at - sensor[0].u_model.last_boundary < 20_000_000;
    reg_write(WAKE_STREAM_MASK, 0);
    $display("NOTE: frame %0d of stream 4 woke at %0.3f us, stream 0 was writing frame %0d", n,
             wake_at / 1.0e6, others_frame);

    // Stream 2 is lost while armed
    phase = "freeze: stream 2 armed";
    reg_read(FREEZE_STATUS, value);
    if (!value[8 + 2]) tb_error($sformatf("FREEZE_STATUS %08x: stream 2 not armed by the wake", value));
    `WAIT_FOR(sensor[2].u_model.in_frame && sensor[2].u_model.line > 8, 2.0 * frame_period_ps(), 1us,
              "mid frame of sensor 2")
    lost_frame = sending_frame(2);
    reset_at = $time;
    reg_write(RESET_CONTROL, 32'h1 << 10);
    reg_read(FREEZE_STATUS, value);
    if (!value[2] || !value[16 + 2])
      tb_error($sformatf("FREEZE_STATUS %08x: stream 2 not frozen incomplete after its reset", value));
    reg_read(FREEZE_FRAME0 + 8, frame_value);
    if (int'(frame_value[15:0]) != lost_frame || int'(frame_value[18:16]) != (lost_frame < 3 ? lost_frame : 3))
      tb_error($sformatf("FREEZE_FRAME2 %08x, stream 2 was writing frame %0d with %0d whole frames before it",
                         frame_value, lost_frame, lost_frame < 3 ? lost_frame : 3));
    reg_write(RESET_CONTROL, 0);

    // The sensor numbers from the first VSYNC after the release, because a reset that spans a
    // VSYNC hides that frame's start from the capture unit.
    renumber[2]++;
    excuse(2, reset_at, $time + longint'(frame_period_ps()));

    // Stream 4 and stream 0 freeze after their next frames
    phase = "freeze: waiting for streams 4 and 0";
    `WAIT_FOR(dut.frozen[4] && dut.frozen[0], 3.0 * frame_period_ps(), 1us, "freeze of streams 4 and 0")
    reg_read(FREEZE_STATUS, value);
    if (value[5:0] != 6'b010101 || value[21:16] != 6'b000100)
      tb_error($sformatf("FREEZE_STATUS %08x, expected streams 0, 2 and 4 frozen and 2 incomplete", value));
    reg_read(FREEZE_FRAME0 + 16, frame_value);
    if (int'(frame_value[15:0]) != n + 1 || int'(frame_value[18:16]) != (n + 2 < 4 ? n + 2 : 4))
      tb_error($sformatf("FREEZE_FRAME4 %08x, expected frame %0d with %0d held", frame_value, n + 1,
                         n + 2 < 4 ? n + 2 : 4));
    reg_read(FREEZE_FRAME0, frame_value);
    if (near_boundary && int'(frame_value[15:0]) == others_frame) others_frame--;
    if (int'(frame_value[15:0]) != others_frame + 1 ||
        int'(frame_value[18:16]) != (others_frame + 2 < 4 ? others_frame + 2 : 4))
      tb_error($sformatf("FREEZE_FRAME0 %08x, expected frame %0d with %0d held", frame_value,
                         others_frame + 1, others_frame + 2 < 4 ? others_frame + 2 : 4));

    // Read back the held frames over QSPI
    phase = "freeze: reading pre-roll";
    wait_frames(1.0);
    for (int f = n - 2; f <= n + 1; f++) if (f >= 0) compare_preroll(4, f);
    for (int f = others_frame - 2; f <= others_frame + 1; f++) if (f >= 0) compare_preroll(0, f);
    for (int f = lost_frame - 3; f < lost_frame; f++) if (f >= 0) compare_preroll(2, f);

    // Release, and writing resumes
    reg_write(FREEZE_CONTROL, 32'h15 << 8);
    reg_read(FREEZE_STATUS, value);
    if (value[21:0] != 0) tb_error($sformatf("FREEZE_STATUS %08x after the release", value));
    registers_at_reset = 0;
  endtask

  // Layer 0 is 1x1 with stride 2, so the end of each of its output rows frees the binned row
  // after the one it read, which the capture unit has not yet written. Every frame must still
  // give its record, and no STREAM_ERROR bit may be set.
  task automatic test_pointwise_stride2();
    bit [31:0] value;
    if (top_image.layers[0].k != 1 || top_image.layers[0].stride != 2)
      tb_error($sformatf("layer 0 of the case has k %0d and stride %0d, the test needs 1 and 2",
                         top_image.layers[0].k, top_image.layers[0].stride));

    // A false overflow shows in the first frame, so it is reported ahead of the missing records
    phase = "pointwise stride 2: first frames";
    wait_frames(2.0);
    reg_read(STREAM_ERROR, value);
    if (value[23:0] != 0) tb_error($sformatf("STREAM_ERROR %06x after two frames", value[23:0]));
  endtask

  task automatic check_pointwise_stride2();
    for (int s = 0; s < 6; s++)
      if (count_log[s] != frames)
        tb_error($sformatf("sensor %0d: %0d records logged of the %0d frames sent", s, count_log[s],
                           frames));
  endtask

  // Partner sensors run with the same PCLK and line timing, so that their frames end together
  // and each engine's head gets the two frame ends about one last-layer row task apart, which
  // is one pixel of about 33 cycles on this network. Every frame of both streams must give
  // exactly its own record, and the case counts as made only when engine 1 gave two frame ends
  // within 40 cycles.
  localparam int PARTNER_GAP = 40;
  int partner_gap_min[3] = '{default: 1 << 30};
  int partner_close[3];

  for (genvar e = 0; e < 3; e++) begin : partner_ends
    longint core_cycle = 0;
    longint end_cycle[2] = '{-1, -1};
    bit done, slot;
    always @(posedge dut.clk_core) begin
      core_cycle++;
      case (e)
        0: {done, slot} = {dut.u_engine0.frame_done, dut.u_engine0.frame_done_stream};
        1: {done, slot} = {dut.u_engine1.frame_done, dut.u_engine1.frame_done_stream};
        default: {done, slot} = {dut.u_engine2.frame_done, dut.u_engine2.frame_done_stream};
      endcase
      if (done) begin
        if (end_cycle[!slot] >= 0 && core_cycle - end_cycle[!slot] < partner_gap_min[e])
          partner_gap_min[e] = int'(core_cycle - end_cycle[!slot]);
        if (end_cycle[!slot] >= 0 && core_cycle - end_cycle[!slot] <= PARTNER_GAP) partner_close[e]++;
        end_cycle[slot] = core_cycle;
      end
    end
  end

  task automatic test_partner_frame_end();
    if (top_image.layer_count != 2 || top_image.layers[1].width_out != 1)
      tb_error($sformatf("the case has %0d layers and a last layer %0d pixels wide, the test needs 2 and 1",
                         top_image.layer_count, top_image.layers[top_image.layer_count - 1].width_out));
  endtask

  task automatic check_partner_frame_end();
    for (int e = 0; e < 3; e++)
      $display("NOTE: engine %0d: %0d frame ends within %0d cycles of the partner's, closest %0d cycles",
               e, partner_close[e], PARTNER_GAP, partner_gap_min[e]);
    if (partner_close[1] == 0)
      tb_error($sformatf("no frame end of sensor 1 or 4 came within %0d cycles of the partner's, so the case was not made",
                         PARTNER_GAP));
    check_pointwise_stride2();
  endtask

  `include "long_run.svh"

  `include "tests_reset.svh"
  `include "tests_review.svh"
  `include "tests_range.svh"
  `include "tests_motion.svh"

  // MAIN SEQUENCE

  initial begin
    bit [31:0] value;
    int limit;

    // Case
    if (!$value$plusargs("case=%s", top_case_dir)) top_case_dir = "build/tb/cases/test";
    if (!$value$plusargs("test=%s", test_name)) test_name = "top_smoke";
    if (!$value$plusargs("summary=%s", summary_path)) summary_path = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("dump_rows=%d", dump_limit));
    void'($urandom(seed));
    top_case = new();
    top_image = new();
    top_expected = new();
    records = new();
    if (!top_case.load({top_case_dir, "/case.txt"}) || !top_image.load({top_case_dir, "/image.hex"}) ||
        !top_expected.load({top_case_dir, "/rows.txt"}) ||
        !records.load({top_case_dir, "/records.txt"}))
      $fatal(1, "TEST FAILED: case %s unreadable", top_case_dir);
    frames = top_case.get("last_frame").atoi() + 1;
    if ($value$plusargs("frames=%d", limit) && limit > 0 && limit < frames) frames = limit;
    line_ps = 1.0e12 / top_case.get("pclk_hz").atoreal() * top_case.get("line_pclk").atoi();
    top_board = new("top", top_image, top_expected);
    top_binned = new("top", top_expected);
    good_image = top_image.bytes;
    u_flash.image = top_image.bytes;
    u_flash.base = (top_image.head_kind == 0) ? 32'h40_0000 : 32'h44_0000;
    u_flash.enabled = 1;
    if (test_name == "top_loader_refuse") begin
      byte unsigned image[$];
      make_refused(1, image);
      u_flash.image = image;
    end
    if (test_name == "top_loader_refuse_bounds") begin
      if (!$value$plusargs("refused=%s", refused_dir)) $fatal(1, "TEST FAILED: %s needs +refused", test_name);
      use_refused_image(HEAD_KIND ? "pitch" : "overlap");
    end
    if (test_name == "top_late_before_lock") ref_running = 0;
    if (test_name == "top_frame_error") begin
      sensor[0].u_model.fault = "short_line";
      sensor[0].u_model.fault_frame = 1;
      sensor[2].u_model.fault = "long_frame";
      sensor[2].u_model.fault_frame = 2;
      sensor[5].u_model.fault = "blank_href";
      sensor[5].u_model.fault_frame = 1;
    end
    if (!INNER_PROBES && test_name inside {"top_pclk_reset_alone", "top_core_reset_during_record",
                                           "top_wake_rule", "top_log_overflow", "top_ctrl_self_reset",
                                           "top_hram_reset_alone", "top_ctrl_reset_first_access",
                                           "top_wake_release_adjacent", "top_ctrl_reset_wake",
                                           "top_ctrl_reset_line_end"})
      $fatal(1, "TEST FAILED: %s needs signals inside the units and cannot run on the netlist", test_name);
    top_case_ready = 1;
    $display("NOTE: test %s, case %s, seed %0d, %0d frames, line %0.2f us", test_name, top_case_dir,
             seed, frames, line_ps / 1.0e6);

    // Sensors drift by up to 2 % either way, and their clocks run from power-on
    for (int s = 0; s < 6; s++) begin
      drift_ppm[s] = (test_name == "top_queue_high_water") ? 20000 : $urandom_range(0, 40000) - 20000;
      clock_on[s] = 1;
    end
    if (test_name == "top_partner_frame_end")
      for (int s = 0; s < 3; s++) drift_ppm[s + 3] = drift_ppm[s];
    if (test_name == "top_core_reset_row_start") drift_ppm[ROW_START_SENSOR] = 0;
    if (test_name == "top_pclk_low_limit") begin
      if (!$value$plusargs("low_pclk_hz=%f", low_pclk_hz)) $fatal(1, "TEST FAILED: %s needs +low_pclk_hz", test_name);
      drift_ppm[4] = int'((0.98 * low_pclk_hz / top_case.get("pclk_hz").atoreal() - 1.0) * 1.0e6);
    end

    // Reset, with the PLLs locked well before its release. Every test but the first waits
    // out the clk_ctrl reset stretch.
    #2us;
    reset_n = 1;
    if (test_name != "top_qspi_first_after_reset") #1us;

    // Tests that need no traffic
    if (test_name == "top_qspi_first_after_reset") begin
      test_first_after_reset();
    end else if (test_name == "top_qspi_back_to_back") begin
      test_back_to_back();
    end else if (test_name == "top_ctrl_reset_read_status") begin
      test_ctrl_reset_read_status();
    end else if (test_name == "top_ctrl_reset_first_access") begin
      test_ctrl_reset_first_access();
      test_motion_first_access();
    end else if (test_name == "top_late_before_lock") begin
      test_late_before_lock();
    end else if (test_name == "top_reset_pulse_during_write") begin
      test_reset_pulse_during_write();
    end else begin
      motion_setup();
      if (test_name inside {"top_loader_refuse", "top_loader_refuse_bounds"}) begin
        wait (top_case_ready);
      end else begin
        wait_loaded(60000);
        start_sensors(test_name inside {"top_queue_high_water", "top_partner_frame_end"});
      end
      phase = "traffic";
      if (test_name == "top_log_overflow") hold_log = 1;
      if (test_name == "top_head_saturation") begin
        reg_write(WAKE_THRESHOLD, 32'h7FFF_FFFF);
        registers_at_reset = 0;
      end
      fork
        run_traffic();
        case (test_name)
          "top_smoke", "top_full", "top_rgb_pass_rate", "top_head_saturation": ;
          "top_motion_off", "top_motion_still", "top_motion_moving", "top_motion_flicker": ;
          "top_motion_onset": test_motion_onset();
          "top_motion_disturb": test_motion_disturb();
          "top_ctrl_self_reset": test_ctrl_self_reset();
          "top_core_reset_alone": test_core_reset_alone();
          "top_pclk_reset_alone": test_pclk_reset_alone();
          "top_sensor_stop_restart": test_sensor_stop_restart();
          "top_core_reset_during_record": test_core_reset_during_record();
          "top_frame_error": test_frame_error();
          "top_wake_rule": test_wake_rule();
          "top_log_overflow": test_log_overflow();
          "top_loader_refuse": test_loader_refuse();
          "top_queue_high_water": test_queue_high_water();
          "top_freeze_frames": test_freeze_frames();
          "top_hram_reset_alone": test_hram_reset_alone();
          "top_core_reset_during_load": test_core_reset_during_load();
          "top_loader_refuse_bounds": test_loader_refuse_bounds();
          "top_loader_refuse_range": test_loader_refuse_range();
          "top_join_wrap_core_reset": test_join_wrap_core_reset();
          "top_preroll_restart_during_fill": test_preroll_restart_during_fill();
          "top_freeze_held_count": test_freeze_held_count();
          "top_freeze_short_frame": test_freeze_short_frame();
          "top_wake_release_adjacent": test_wake_release_adjacent();
          "top_pclk_low_limit": test_pclk_low_limit();
          "top_ctrl_reset_wake": test_ctrl_reset_wake();
          "top_ctrl_reset_line_end": test_ctrl_reset_line_end();
          "top_pointwise_stride2": test_pointwise_stride2();
          "top_partner_frame_end": test_partner_frame_end();
          "top_core_reset_row_start": test_core_reset_row_start();
          "top_long": test_long_run();
          default: tb_error($sformatf("no test named %s", test_name));
        endcase
      join
      final_checks();
      motion_final_checks();
      if (test_name == "top_pointwise_stride2") check_pointwise_stride2();
      if (test_name == "top_partner_frame_end") check_partner_frame_end();
      if (test_name == "top_rgb_pass_rate") begin
        if (top_board.stats[0].pass_gaps == 0 || top_board.stats[0].gap_max != 27 ||
            top_board.stats[0].gap_min != 27)
          tb_error($sformatf("layer 0 passes take %0d to %0d cycles, not 27",
                             top_board.stats[0].gap_min, top_board.stats[0].gap_max));
      end
      if (partner_check >= 0)
        $display("NOTE: partner sensor %0d: worst latency %0.3f ms, mean %0.3f ms", partner_check,
                 worst_log[partner_check] / 1.0e9,
                 count_log[partner_check] ? sum_log[partner_check] / 1.0e9 / count_log[partner_check] : 0.0);
    end

    $display("%0d errors", error_count);
    if (error_count == 0) begin
      $display("TEST PASSED");
      $finish;
    end else begin
      $fatal(1, "TEST FAILED");
    end
  end

endmodule
