// Host unit testbench: the QSPI host model against aq_host, with records fed to its log.
module tb_host;
  import aq_tb_pkg::*;

  localparam bit [7:0] SERVED = 8'hA9, EMPTY = 8'hA1, IN_RESET = 8'hA2;

  // CLOCKS AND RESET

  bit clk_ctrl = 0;
  bit clk_core = 0;
  bit ctrl_running = 1;         // cleared to stop clk_ctrl, as before PLL lock
  always #10ns if (ctrl_running) clk_ctrl = ~clk_ctrl;
  always #5556ps clk_core = ~clk_core;
  logic rst_ctrl_n = 0;
  logic reset_request;

  // The host unit's own CTRL reset bit is stretched here as the clock unit would.
  int stretch = 0;
  always @(posedge clk_ctrl or posedge reset_request) begin
    if (reset_request) stretch <= 18;
    else if (stretch > 0) stretch <= stretch - 1;
  end
  logic rst_ctrl_n_eff;
  longint reset_write_end = 0;
  always @(negedge rst_ctrl_n_eff) if (rst_ctrl_n)
    $display("NOTE: clk_ctrl reset %0d ns after the write's last edge", ($time - reset_write_end) / 1000);
  always @(posedge rst_ctrl_n_eff) if (reset_write_end > 0)
    $display("NOTE: clk_ctrl reset ends %0d ns after the write's last edge", ($time - reset_write_end) / 1000);
  assign rst_ctrl_n_eff = rst_ctrl_n && stretch == 0;

  // HOST UNIT

  wire qspi_sclk, qspi_cs_n, wake_n;
  wire [3:0] qspi_io;
  logic [3:0] io_out, io_oe;
  logic rec_valid = 0;
  logic [127:0] rec_data = 0;
  logic [5:0] motion_enable, motion_range;
  logic [1:0] motion_shift;
  logic freeze_wake, freeze_wake_self;
  logic [2:0] freeze_wake_stream;
  logic [15:0] freeze_wake_frame;

  for (genvar i = 0; i < 4; i++) begin : g_io
    assign qspi_io[i] = io_oe[i] ? io_out[i] : 1'bz;
  end

  aq_host u_host (
    .image_kind(1'b0), .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
    .qspi_io_out(io_out),
    .qspi_io_oe(io_oe), .clk_ctrl(clk_ctrl), .rst_ctrl_n(rst_ctrl_n_eff), .clk_core(clk_core),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_dropped_count(8'd0), .wake_n(wake_n),
    .soft_reset_core(), .soft_reset_hram(), .soft_reset_ctrl(reset_request), .sensor_reset(),
    .sensor_pwdn(), .sensor_reset_b(), .pll_locked(1'b1), .pclk_lost(6'd0),
    .pclk_lost_sticky(6'd0), .pclk_clear_sticky(), .stream_up(6'd0), .stream_error('0),
    .busy_cycles('0), .loader_status(8'h02), .cfg_valid(1'b1), .cfg_head_kind(1'b0),
    .cfg_width(8'd16), .cfg_height(8'd8), .loader_start(), .freeze_now(), .freeze_release(),
    .freeze_wake(freeze_wake), .freeze_wake_stream(freeze_wake_stream),
    .freeze_wake_self(freeze_wake_self), .freeze_wake_frame(freeze_wake_frame),
    .freeze_wake_others(), .frozen(6'd0), .armed(6'd0), .incomplete(6'd0), .frozen_frame('0),
    .hram_ready(1'b0), .preroll_start(), .preroll_address(), .preroll_pop(), .preroll_index(),
    .preroll_data(128'd0), .preroll_level(9'd0), .motion_enable(motion_enable),
    .motion_shift(motion_shift), .motion_range(motion_range)
  );

  aq_qspi_host u_qspi (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

  // CHECKS

  task automatic expect_read(bit [23:0] address, bit [31:0] value, bit [7:0] status_wanted);
    bit [31:0] got;
    bit [7:0] status;
    u_qspi.register_read(address, got, status);
    if (status != status_wanted || (status == SERVED && got != value) ||
        (status != SERVED && got != 0))
      tb_error($sformatf("read of %02x: status %02x data %08x, expected %02x and %08x", address,
                         status, got, status_wanted, value));
  endtask

  task automatic write(bit [23:0] address, bit [31:0] value);
    bit [7:0] status;
    u_qspi.register_write(address, value, status);
    if (status != SERVED) tb_error($sformatf("write of %02x: status %02x", address, status));
  endtask

  // The crossing holds its data stable around the valid cycle. The record is
  // driven on the falling edge, because a non-blocking drive on the rising
  // edge raced the wake rule's combinational terms under Verilator's timing
  // scheduler and logged the record without its wake bit.
  task automatic offer_record(bit [127:0] record);
    @(negedge clk_ctrl);
    rec_data = record;
    @(negedge clk_ctrl);
    rec_valid = 1;
    @(negedge clk_ctrl);
    rec_valid = 0;
  endtask

  // A write of RESET_CONTROL.CTRL, answered before its own reset takes the unit
  task automatic ctrl_self_reset();
    bit [3:0] data[$], none[$];
    for (int b = 0; b < 4; b++) begin
      data.push_back(4'h0);
      data.push_back(b == 0 ? 4'h4 : 4'h0);
    end
    u_qspi.transfer(8'h38, 24'h10, data, 0, none);
    reset_write_end = $time;
  endtask

  // QSPI, LOG AND WAKE LINE
  task automatic qspi_unit();
    bit [7:0] bytes[$];
    bit [127:0] record;

    // First transaction after reset, then back to back at the minimum CS# high time
    #100ns;
    expect_read(24'h00, 32'h4151_4E50, SERVED);
    for (int i = 0; i < 20; i++) begin
      bit [31:0] value = $urandom;
      write(24'h24, value);
      expect_read(24'h24, value, SERVED);
    end
    expect_read(24'h50, 32'hE, SERVED);

    // Records through the log, one waking (class 2) and one not
    record = {32'h0, 32'h0, 32'h5, 32'h0007_0021};
    offer_record(record);
    record = {32'h0, 32'h0, 32'h0, 32'h0008_0003};
    offer_record(record);
    #200ns;
    if (wake_n) tb_error("WAKE_N high after a waking record");
    u_qspi.log_read(3, bytes);
    if (bytes[0] != SERVED || bytes[17] != SERVED || bytes[34] != EMPTY)
      tb_error($sformatf("log statuses %02x %02x %02x", bytes[0], bytes[17], bytes[34]));
    if ({bytes[4], bytes[3], bytes[2], bytes[1]} != 32'h0007_0121)
      tb_error($sformatf("first record word 0 %02x%02x%02x%02x, expected 00070121 with wake set",
                         bytes[4], bytes[3], bytes[2], bytes[1]));
    if ({bytes[21], bytes[20], bytes[19], bytes[18]} != 32'h0008_0003)
      tb_error("second record word 0 differs");
    expect_read(24'h30, 0, SERVED);
    expect_read(24'h5C, 32'h02, SERVED);
    expect_read(24'h60, 32'h0007_0121, SERVED);
    write(24'h5C, 32'h3F);
    #100ns;
    if (!wake_n) tb_error("WAKE_N low after WAKE_STATUS was cleared");

    // A read that meets the clk_ctrl reset its own write asked for
    write(24'h24, 32'h1234_5678);
    ctrl_self_reset();
    expect_read(24'h00, 0, IN_RESET);
    #1us;
    expect_read(24'h24, 0, SERVED);
    expect_read(24'h00, 32'h4151_4E50, SERVED);
    if (u_qspi.transactions < 40) tb_error("too few transactions");
  endtask

  // MOTION_CONTROL
  localparam bit [23:0] MOTION_CONTROL = 24'hE0;
  localparam bit [31:0] MOTION_RESET = 32'h0000_0100;

  bit [5:0] enable_now = '0, range_now = '0, wake_now = '0;
  bit [1:0] shift_now = 2'd1;

  function automatic bit [31:0] motion_value();
    return {2'b00, wake_now, 2'b00, range_now, 6'd0, shift_now, 2'b00, enable_now};
  endfunction

  task automatic check_motion(string when);
    expect_read(MOTION_CONTROL, motion_value(), SERVED);
    if (motion_enable != enable_now || motion_shift != shift_now || motion_range != range_now)
      tb_error($sformatf("%s: motion outputs enable %02x shift %0d range %02x, expected %02x %0d %02x", when,
                         motion_enable, motion_shift, motion_range, enable_now, shift_now, range_now));
  endtask

  // SHIFT and RANGE take a write only while ENABLE held zero before it.
  task automatic write_motion(bit [31:0] value);
    if (enable_now == 0) begin
      shift_now = value[9:8];
      range_now = value[21:16];
    end
    enable_now = value[5:0];
    wake_now   = value[29:24];
    write(MOTION_CONTROL, value);
  endtask

  // WAKES SEEN BY THE HYPERRAM UNIT
  bit [19:0] wakes_seen[$];             // self, stream, frame
  always @(posedge clk_ctrl)
    if (rst_ctrl_n_eff && freeze_wake)
      wakes_seen.push_back({freeze_wake_self, 1'b0, freeze_wake_stream, freeze_wake_frame});

  // One skip record of every stream, verdict and head kind, with the stream's WAKE and
  // WAKE_STREAM_MASK bits as given, and a locate network record of score 0 beside them.
  int frame_number = 100;
  int skip_wakes = 0;

  task automatic wake_round(bit [5:0] wake_bits, bit [5:0] mask_bits, bit [31:0] threshold);
    bit [31:0] sent[$];
    bit [5:0] status = '0;
    bit [31:0] last_wake = '0;
    bit [7:0] bytes[$];
    int woken = 0;
    int control_stream = 0;
    bit [19:0] wakes_expected[$];

    write_motion({2'b00, wake_bits, 2'b00, range_now, 6'd0, shift_now, 2'b00, enable_now});
    write(24'h58, {26'd0, mask_bits});
    write(24'h54, threshold);
    wakes_seen.delete();
    while (control_stream < 5 && !mask_bits[control_stream]) control_stream++;

    for (int s = 0; s < 6; s++)
      for (int kind = 0; kind < 2; kind++)
        for (int motion = 0; motion < 2; motion++) begin
          bit [31:0] word0 = {16'(frame_number), 3'b000, 1'(motion), 1'b1, 1'b0, 1'(kind), 1'b0, 4'd0, 4'(s)};
          bit wakes = motion && wake_bits[s] && mask_bits[s];
          offer_record({96'd0, word0});
          repeat (4) @(negedge clk_ctrl);
          sent.push_back(word0 | (wakes ? 32'h100 : 32'h0));
          if (wakes) begin
            status[s] = 1'b1;
            last_wake = word0 | 32'h100;
            woken++;
            wakes_expected.push_back({1'b1, 1'b0, 3'(s), 16'(frame_number)});
          end
          if (wake_n != (status == 0))
            tb_error($sformatf("WAKE_N %0d four cycles after the skip record %08x, WAKE_STATUS should be %02x",
                               wake_n, word0, status));
          frame_number++;
        end
    skip_wakes += woken;

    // The same zero score in a locate network record wakes at a threshold of 0.
    begin
      bit [31:0] word0 = {16'(frame_number), 6'd0, 1'b1, 1'b0, 4'd0, 4'(control_stream)};
      bit wakes = mask_bits[control_stream] && $signed(threshold) <= 0;
      offer_record({96'd0, word0});
      repeat (4) @(negedge clk_ctrl);
      sent.push_back(word0 | (wakes ? 32'h100 : 32'h0));
      if (wakes) begin
        status[control_stream] = 1'b1;
        last_wake = word0 | 32'h100;
        woken++;
        wakes_expected.push_back({1'b1, 1'b0, 3'(control_stream), 16'(frame_number)});
      end
      frame_number++;
    end

    // Log, wake registers and the wakes passed on to freeze
    u_qspi.log_read(sent.size() + 1, bytes);
    foreach (sent[i]) begin
      bit [127:0] logged;
      for (int b = 0; b < 16; b++) logged[8 * b +: 8] = bytes[17 * i + 1 + b];
      if (bytes[17 * i] != SERVED || logged != {96'd0, sent[i]})
        tb_error($sformatf("log unit %0d: status %02x word 0 %08x, words 1 to 3 %024x, expected %08x and zero",
                           i, bytes[17 * i], logged[31:0], logged[127:32], sent[i]));
    end
    if (bytes[17 * sent.size()] != EMPTY) tb_error("the log holds more records than were sent");
    expect_read(24'h5C, {26'd0, status}, SERVED);
    expect_read(24'h64, woken, SERVED);
    if (woken > 0) expect_read(24'h60, last_wake, SERVED);
    if (wakes_seen.size() != wakes_expected.size())
      tb_error($sformatf("%0d wakes passed to the freeze logic, expected %0d", wakes_seen.size(),
                         wakes_expected.size()));
    else
      foreach (wakes_seen[i])
        if (wakes_seen[i] != wakes_expected[i])
          tb_error($sformatf("wake %0d to the freeze logic is %05x (self, stream, frame), expected %05x", i,
                             wakes_seen[i], wakes_expected[i]));
    write(24'h5C, 32'h3F);
    #100ns;
    if (!wake_n) tb_error("WAKE_N low after WAKE_STATUS was cleared");
  endtask

  task automatic host_motion();
    // Reset values and outputs
    #100ns;
    check_motion("after reset");

    // Every field written while ENABLE is zero, other bits ignored
    write_motion(32'hFFFF_FFFF);
    check_motion("all ones with ENABLE zero before");
    if (motion_value() != 32'h3F3F_033F) tb_error("bench expectation of an all-ones write is wrong");

    // With ENABLE set, SHIFT and RANGE hold and ENABLE and WAKE change.
    write_motion(32'h0002_0215);
    check_motion("ENABLE 3F before");
    write_motion(32'h2A01_0000);
    check_motion("ENABLE 15 before, ENABLE cleared");
    write_motion(32'h2A05_0001);
    check_motion("ENABLE zero before");
    write_motion(32'h2A00_0200);
    check_motion("a single ENABLE bit before");
    write_motion(32'h0000_0100);
    check_motion("back to the reset values");

    // Wake rule of skip records. Each stream takes every pair of WAKE and mask bits over four
    // rounds, at threshold 0 with ENABLE clear and at threshold 1 with ENABLE set.
    for (int round = 0; round < 8; round++) begin
      bit [5:0] wake_bits = '0, mask_bits = '0;
      for (int s = 0; s < 6; s++) begin
        int pair = (s + round) % 4;
        wake_bits[s] = pair[0];
        mask_bits[s] = pair[1];
      end
      if (round == 4) begin
        write_motion(32'h0000_013F);
        check_motion("ENABLE set for the wake rounds");
      end
      wake_round(wake_bits, mask_bits, round < 4 ? 32'd0 : 32'd1);
    end
    write(24'h58, 32'h3F);
    write(24'h54, 32'h0);
    if (skip_wakes != 24) tb_error($sformatf("%0d skip records woke, the rounds should give 24", skip_wakes));

    // A clk_ctrl reset returns the register and its outputs to their reset values.
    write_motion(32'h1503_0207);
    check_motion("before the clk_ctrl reset");
    ctrl_self_reset();
    #1us;
    enable_now = '0;
    shift_now = 2'd1;
    range_now = '0;
    wake_now = '0;
    check_motion("after the clk_ctrl reset");
    expect_read(MOTION_CONTROL, MOTION_RESET, SERVED);
  endtask

  // LOG HEAD AROUND AN ARRIVAL
  // Cycles of the last append and of the last register read or first burst unit taken in clk_ctrl
  int ctrl_cycle = 0;
  int push_cycle = 0;
  int push_total = 0;
  int probe_cycle = 0;
  int probe_total = 0;

  always @(posedge clk_ctrl) begin
    ctrl_cycle <= ctrl_cycle + 1;
    if (u_host.u_regs.log_push && !u_host.u_regs.log_full) begin
      push_cycle <= ctrl_cycle;
      push_total <= push_total + 1;
    end
    if (u_host.u_regs.act && u_host.u_regs.req_first &&
        (u_host.u_regs.req_kind == 2'd0 || u_host.u_regs.req_kind == 2'd2)) begin
      probe_cycle <= ctrl_cycle;
      probe_total <= probe_total + 1;
    end
  end

  // Every word nonzero, so a word read as zero is never a match.
  int record_serial = 0;

  function automatic bit [127:0] next_record();
    record_serial++;
    return {8'hC3, 8'd3, 16'(record_serial), 8'hC3, 8'd2, 16'(record_serial), 8'hC3, 8'd1,
            16'(record_serial), 16'(record_serial), 8'h00, 4'd1, 4'(record_serial % 6)};
  endfunction

  localparam int PROBES = 5;            // LOG_HEAD0 to LOG_HEAD3, then the first burst unit
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 9;

  function automatic string probe_name(int probe);
    return probe < 4 ? $sformatf("LOG_HEAD%0d", probe) : "first burst unit";
  endfunction

  // Offsets reached, per log state (0 empty, 1 holding records) and probe
  bit reached[2][PROBES][FIRST_OFFSET:LAST_OFFSET];

  task automatic take_probe(int probe, output bit [7:0] status, output bit [127:0] seen);
    bit [7:0] bytes[$];
    bit [31:0] value;
    seen = '0;
    if (probe < 4) begin
      u_qspi.register_read(24'h40 + 24'(4 * probe), value, status);
      seen[32 * probe +: 32] = value;
    end else begin
      u_qspi.log_read(1, bytes);
      status = bytes[0];
      for (int b = 0; b < 16; b++) seen[8 * b +: 8] = bytes[1 + b];
    end
  endtask

  // The delay moves the arrival against the probe in whole clk_ctrl cycles, and the offset that
  // results is taken from the unit, so the sweep does not rest on the crossing's latency.
  task automatic arrival_trial(int probe, int held, int delay, int phase_ps);
    bit [127:0] queue[$];
    bit [127:0] arriving;
    bit [127:0] oldest;
    bit [127:0] seen;
    bit [127:0] wanted;
    bit [7:0] status;
    bit [7:0] bytes[$];
    int pushes_before, probes_before;
    int offset;
    bit shows_record, shows_empty;
    string state;

    // Held records, settled
    for (int i = 0; i < held; i++) begin
      queue.push_back(next_record());
      offer_record(queue[$]);
    end
    repeat (12) @(posedge clk_ctrl);
    arriving = next_record();
    oldest = held > 0 ? queue[0] : arriving;
    queue.push_back(arriving);
    pushes_before = push_total;
    probes_before = probe_total;

    // Probe and arrival
    @(posedge clk_ctrl);
    #(phase_ps * 1ps);
    fork
      take_probe(probe, status, seen);
      begin
        repeat (delay) @(posedge clk_ctrl);
        offer_record(arriving);
      end
    join
    repeat (4) @(posedge clk_ctrl);
    if (push_total != pushes_before + 1 || probe_total != probes_before + 1) begin
      tb_error($sformatf("%s trial: %0d appends and %0d probes seen, expected one of each", probe_name(probe),
                         push_total - pushes_before, probe_total - probes_before));
      return;
    end
    offset = probe_cycle - push_cycle;
    if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) reached[held > 0][probe][offset] = 1;

    // Oldest record, or the empty answer before the fourth cycle after an arrival in an empty log
    wanted = '0;
    if (probe < 4) wanted[32 * probe +: 32] = oldest[32 * probe +: 32];
    else wanted = oldest;
    shows_record = status == SERVED && seen == wanted;
    shows_empty = seen == '0 && status == (probe < 4 ? SERVED : EMPTY);
    state = "into the empty log";
    if (held > 0) state = $sformatf("behind %0d held", held);
    if (!shows_record && !(held == 0 && offset < 4 && shows_empty))
      tb_error($sformatf("%s taken %0d cycles after an append %s: status %02x data %032x, expected %02x and %032x",
                         probe_name(probe), offset, state, status, seen, SERVED, wanted));
    if (probe == 4 && status == SERVED) void'(queue.pop_front());

    // Drain in order
    u_qspi.log_read(queue.size() + 1, bytes);
    foreach (queue[i]) begin
      bit [127:0] logged;
      for (int b = 0; b < 16; b++) logged[8 * b +: 8] = bytes[17 * i + 1 + b];
      if (bytes[17 * i] != SERVED || logged != queue[i])
        tb_error($sformatf("drain after the %s trial at offset %0d, unit %0d: status %02x data %032x, expected %032x",
                           probe_name(probe), offset, i, bytes[17 * i], logged, queue[i]));
    end
    if (bytes[17 * queue.size()] != EMPTY)
      tb_error($sformatf("drain after the %s trial at offset %0d: the log holds more records than were sent",
                         probe_name(probe), offset));
    repeat (8) @(posedge clk_ctrl);
  endtask

  task automatic log_head_arrival();
    bit [127:0] filled[$];
    bit [7:0] bytes[$];
    #100ns;
    write(24'h58, 32'h0);

    // Every block RAM slot written once, so that a slot shown too early never reads as zero
    for (int i = 0; i < 512; i++) begin
      filled.push_back(next_record());
      offer_record(filled[$]);
    end
    u_qspi.log_read(513, bytes);
    foreach (filled[i]) begin
      bit [127:0] logged;
      for (int b = 0; b < 16; b++) logged[8 * b +: 8] = bytes[17 * i + 1 + b];
      if (bytes[17 * i] != SERVED || logged != filled[i])
        tb_error($sformatf("fill unit %0d: status %02x data %032x, expected %032x", i, bytes[17 * i], logged,
                           filled[i]));
    end
    if (bytes[17 * 512] != EMPTY) tb_error("the log holds more records than were filled");

    for (int probe = 0; probe < PROBES; probe++)
      for (int empty = 0; empty < 2; empty++)
        for (int phase = 0; phase < 2; phase++)
          for (int delay = 4; delay <= 16; delay++)
            arrival_trial(probe, empty ? 0 : 1 + delay % 3, delay, phase ? 13000 : 3000);

    // Offsets each probe must have met
    for (int probe = 0; probe < PROBES; probe++)
      for (int held = 0; held < 2; held++) begin
        string offsets = "";
        string state = "into the empty log";
        if (held) state = "behind held records";
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          if (reached[held][probe][offset]) offsets = {offsets, $sformatf(" %0d", offset)};
        $display("NOTE: %s %s: offsets%s", probe_name(probe), state, offsets);
        for (int offset = 1; offset <= (held ? 3 : 5); offset++)
          if (!reached[held][probe][offset])
            tb_error($sformatf("%s %s: offset %0d not reached", probe_name(probe), state, offset));
      end
  endtask

  // WRITE EDGES
  localparam bit [23:0] SCRATCH = 24'h24;
  localparam bit [7:0] LATE = 8'hA4;

  // Rising edges since CS# fell, the edge on which the last request left, and how CS# rose
  int edges_seen = 0;
  int request_edge = 0;
  int requests = 0;
  longint rise_time = 0;
  longint deselect_time = 0;
  longint deselect_gap = 0;
  int deselect_edges = 0;
  bit deselect_sclk = 0;
  int shortest_high = 0;        // CS# high times at the 20 ns minimum

  always @(negedge qspi_cs_n) begin
    edges_seen = 0;
    if (deselect_time > 0 && $time - deselect_time == 20000) shortest_high++;
  end
  always @(posedge qspi_sclk) if (!qspi_cs_n) begin
    edges_seen++;
    rise_time = $time;
  end
  always @(u_host.req_toggle) begin
    request_edge = edges_seen;
    requests++;
  end
  always @(posedge qspi_cs_n) begin
    deselect_time = $time;
    deselect_edges = edges_seen;
    deselect_gap = $time - rise_time;
    deselect_sclk = qspi_sclk;
  end

  // With the channel free, a read's request leaves on edge 15 and a write's on edge 22.
  function automatic void check_request(int requests_before, int edge_wanted, string what);
    if (requests != requests_before + 1 || request_edge != edge_wanted)
      tb_error($sformatf("%s: %0d requests, the last on edge %0d, expected one on edge %0d", what,
                         requests - requests_before, request_edge, edge_wanted));
  endfunction

  task automatic timed_read(bit [23:0] address, bit [31:0] value);
    int requests_before = requests;
    expect_read(address, value, SERVED);
    check_request(requests_before, 15, $sformatf("read of %02x", address));
  endtask

  task automatic timed_write(bit [23:0] address, bit [31:0] value);
    int requests_before = requests;
    write(address, value);
    check_request(requests_before, 22, $sformatf("write of %02x", address));
  endtask

  // Every nibble differs from the last value's, so a nibble left over from it shows. A tail of
  // -1 draws the last nibble on the wire (bits 27:24) as well.
  function automatic bit [31:0] fresh_value(bit [31:0] last, int tail);
    bit [31:0] value;
    for (int n = 0; n < 8; n++) value[4 * n +: 4] = last[4 * n +: 4] ^ 4'($urandom_range(15, 1));
    if (tail >= 0) begin
      if (4'(tail) == last[27:24]) tb_error($sformatf("tail %x repeats the last value's", tail));
      value[27:24] = 4'(tail);
    end
    return value;
  endfunction

  // The first `nibbles` host nibbles of a SCRATCH write, then CS# rises 5 ns after the edge that
  // samples the last of them with SCLK still high, or with SCLK's fall.
  task automatic short_write(bit [31:0] value, int nibbles, bit sclk_high);
    bit [3:0] data[$], none[$];
    int requests_before = requests;
    for (int b = 0; b < 4; b++) begin
      data.push_back(value[8 * b + 4 +: 4]);
      data.push_back(value[8 * b +: 4]);
    end
    while (data.size() > nibbles) void'(data.pop_back());
    u_qspi.deselect_high = sclk_high ? 5000 : 0;
    u_qspi.transfer(8'h38, SCRATCH, data, 0, none);
    u_qspi.deselect_high = 0;
    #1ps;                       // lets the CS# watcher run when CS# rose with SCLK's fall
    if (deselect_edges != 14 + nibbles || deselect_sclk != sclk_high || (sclk_high && deselect_gap != 5000))
      tb_error($sformatf("write cut after %0d nibbles: CS# rose %0d ps after edge %0d with SCLK %0d", nibbles,
                         deselect_gap, deselect_edges, deselect_sclk));
    if (requests != requests_before && (nibbles < 8 || request_edge != 22))
      tb_error($sformatf("write cut after %0d nibbles: request on edge %0d", nibbles, request_edge));
  endtask

  // A write cut 5 ns after edge 22, read back
  task automatic cut_write(bit [31:0] value, inout bit [31:0] last);
    bit [31:0] got;
    bit [7:0] status;
    int requests_before;
    short_write(value, 8, 1);
    requests_before = requests;
    u_qspi.register_read(SCRATCH, got, status);
    if (status != SERVED) tb_error($sformatf("read after a cut write: status %02x", status));
    else if (got == last) tb_error($sformatf("write cut 5 ns after edge 22 not carried out, SCRATCH still %08x", got));
    else if (got != value)
      tb_error($sformatf("write cut 5 ns after edge 22: SCRATCH %08x, expected %08x", got, value));
    check_request(requests_before, 15, "read after a cut write");
    last = value;
  endtask

  task automatic stop_ctrl();
    @(negedge clk_ctrl);
    ctrl_running = 0;
  endtask

  // clk_ctrl stopped, so the first write's request is still unanswered on the second write's
  // edge 22. The first must be carried out once clk_ctrl runs, and the second, which could not
  // leave before its CS# rose, never.
  task automatic busy_discard(bit cut, inout bit [31:0] last);
    bit [31:0] first, second;
    bit [7:0] status;
    int requests_before;
    last = fresh_value(last, -1);
    write(SCRATCH, last);
    stop_ctrl();
    first = fresh_value(last, -1);
    u_qspi.register_write(SCRATCH, first, status);
    if (status != LATE) tb_error($sformatf("write with clk_ctrl stopped: status %02x, expected %02x", status, LATE));
    second = fresh_value(first, -1);
    requests_before = requests;
    if (cut) begin
      short_write(second, 8, 1);
    end else begin
      u_qspi.register_write(SCRATCH, second, status);
      if (status != LATE)
        tb_error($sformatf("write behind an unanswered one: status %02x, expected %02x", status, LATE));
    end
    expect_read(SCRATCH, 0, LATE);
    if (requests != requests_before)
      tb_error($sformatf("a request left on edge %0d with the channel busy", request_edge));
    #200ns;
    ctrl_running = 1;
    #1us;
    expect_read(SCRATCH, first, SERVED);
    last = first;
  endtask

  // clk_ctrl starts again during the second write, so that its request leaves on edge 22 or
  // later, or never. A request that left is carried out once, and one that did not is discarded.
  int busy_outcomes[string];
  int served_after_22 = 0;
  int never_sent = 0;
  longint restart_delay = -1;   // when set, clk_ctrl starts this long after the next CS# fall

  always @(negedge qspi_cs_n)
    if (restart_delay >= 0) begin
      #(restart_delay);
      restart_delay = -1;
      ctrl_running = 1;
    end

  task automatic busy_release(longint delay, inout bit [31:0] last);
    bit [31:0] first, second, value;
    bit [7:0] status, read_status;
    int requests_before;
    bit left;
    int edge_left;
    string outcome;
    write(SCRATCH, last);
    stop_ctrl();
    first = fresh_value(last, -1);
    u_qspi.register_write(SCRATCH, first, status);
    if (status != LATE) tb_error($sformatf("write with clk_ctrl stopped: status %02x, expected %02x", status, LATE));
    second = fresh_value(first, -1);
    requests_before = requests;
    restart_delay = delay;
    u_qspi.register_write(SCRATCH, second, status);
    wait (ctrl_running);
    left = requests != requests_before;
    edge_left = left ? request_edge : 0;
    if (requests - requests_before > 1) tb_error($sformatf("%0d requests left in one write", requests - requests_before));
    #1us;
    u_qspi.register_read(SCRATCH, value, read_status);
    if (read_status != SERVED) tb_error($sformatf("read after the restart: status %02x", read_status));
    if (status == SERVED && !left) tb_error("a write served without a request");
    if (status != SERVED && status != LATE)
      tb_error($sformatf("write with clk_ctrl restarted %0d ns after CS# fell: status %02x", delay / 1000, status));
    else if (value != (left ? second : first))
      tb_error($sformatf("clk_ctrl restarted %0d ns after CS# fell, request %0s, status %02x: SCRATCH %08x, expected %08x",
                         delay / 1000, left ? $sformatf("on edge %0d", edge_left) : "never sent", status, value,
                         left ? second : first));
    if (!left) outcome = "never sent";
    else if (status == SERVED) outcome = $sformatf("served, sent on edge %0d", edge_left);
    else outcome = $sformatf("LATE, sent on edge %0d", edge_left);
    busy_outcomes[outcome] = busy_outcomes.exists(outcome) ? busy_outcomes[outcome] + 1 : 1;
    if (status == SERVED && edge_left > 22) served_after_22++;
    if (!left) never_sent++;
    last = value;
  endtask

  task automatic write_edges();
    bit [31:0] value, last;
    bit [15:0] tails;
    longint high_times[2] = '{9000, 11000};
    string outcomes = "";
    #100ns;

    // Writes cut 5 ns after edge 22, each read back at the minimum CS# high time. Each round
    // puts every value on the last nibble.
    last = 32'h0F0F_0F0F;
    timed_write(SCRATCH, last);
    timed_read(SCRATCH, last);
    tails = '0;
    for (int round = 0; round < 3; round++)
      for (int tail = 0; tail < 16; tail++) begin
        cut_write(fresh_value(last, tail), last);
        tails[tail] = 1;
      end
    if (tails != 16'hFFFF) tb_error($sformatf("last nibbles %04x covered", tails));

    // Cut writes back to back
    for (int i = 0; i < 16; i++) begin
      cut_write(fresh_value(last, -1), last);
      value = fresh_value(last, -1);
      short_write(value, 8, 1);
      last = value;
      cut_write(fresh_value(last, -1), last);
    end

    // Cut after the second-last nibble, with SCLK high or low: discarded
    for (int i = 0; i < 16; i++) begin
      short_write(fresh_value(last, -1), 7, i % 2 == 0);
      timed_read(SCRATCH, last);
    end

    // 45 % and 55 % duty at 50 MHz
    foreach (high_times[d]) begin
      u_qspi.high_time = high_times[d];
      timed_read(24'h00, 32'h4151_4E50);
      for (int i = 0; i < 16; i++) begin
        value = fresh_value(last, -1);
        timed_write(SCRATCH, value);
        timed_read(SCRATCH, value);
        last = value;
        cut_write(fresh_value(last, -1), last);
        short_write(fresh_value(last, -1), 7, 1);
        timed_read(SCRATCH, last);
      end
    end
    u_qspi.high_time = 0;

    // Channel busy on edge 22
    for (int i = 0; i < 8; i++) busy_discard(i % 2 == 1, last);
    for (longint delay = 0; delay <= 800_000; delay += 10_000) busy_release(delay, last);
    foreach (busy_outcomes[outcome]) outcomes = {outcomes, $sformatf("\n  %s: %0d", outcome, busy_outcomes[outcome])};
    $display("NOTE: second writes with clk_ctrl restarted during them:%s", outcomes);
    if (served_after_22 == 0 || never_sent == 0)
      tb_error($sformatf("%0d second writes served from a request after edge 22 and %0d never sent, both are needed",
                         served_after_22, never_sent));

    if (shortest_high < 100) tb_error($sformatf("only %0d CS# high times of 20 ns", shortest_high));
    timed_read(24'h00, 32'h4151_4E50);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "host_qspi_unit";
    #200ns;
    rst_ctrl_n = 1;
    if (test == "host_motion") host_motion();
    else if (test == "host_log_head_arrival") log_head_arrival();
    else if (test == "host_qspi_unit") qspi_unit();
    else if (test == "host_qspi_write_edges") write_edges();
    else $fatal(1, "TEST FAILED: no test %s", test);

    $display("%0d transactions, %0d errors", u_qspi.transactions, error_count);
    if (error_count == 0) begin
      $display("TEST PASSED");
      $finish;
    end else begin
      $fatal(1, "TEST FAILED");
    end
  end

endmodule
