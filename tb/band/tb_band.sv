// Engine band testbench: two sensor models, their capture units and one engine.
module tb_band;
  import aq_tb_pkg::*;

  // CLOCK AND RESET

  bit clk_core = 0;
  always #5556ps clk_core = ~clk_core;
  logic core_rst_n = 0;
  logic pclk_reset = 1;

  // LOAD BUS

  logic load_we = 0;
  logic [1:0] load_target = 0;
  logic [13:0] load_addr = 0;
  logic [31:0] load_data = 0;
  logic image_valid = 0;
  logic cfg_valid = 0;
  logic [7:0] cfg_width = 0, cfg_height = 0;

  // SENSORS AND CAPTURE UNITS

  bit clock_on[2];
  bit stream_on[2];
  int drift_ppm[2];
  int renumber[2];
  logic [1:0] pclk, href, vsync;
  logic [7:0] pixel[2];
  logic [1:0][10:0] ring_addr;
  logic [1:0][7:0] ring_data;
  logic [1:0][3:0] ring_rows, ring_free, stream_epoch, stream_epoch_ack;
  logic [1:0] stream_up;
  logic [1:0][15:0] join_frame;
  logic [3:0] error_sticky[2];

  for (genvar s = 0; s < 2; s++) begin : slot
    aq_sensor_model #(.INDEX(3 * s)) u_sensor (
      .clock_on(clock_on[s]), .stream_on(stream_on[s]), .drift_ppm(drift_ppm[s]),
      .renumber(renumber[s]), .pclk(pclk[s]), .data(pixel[s]), .href(href[s]), .vsync(vsync[s])
    );

    aq_capture u_capture (
      .pclk(pclk[s]), .pclk_reset(pclk_reset), .pix_d(pixel[s]), .pix_href(href[s]),
      .pix_vsync(vsync[s]), .cfg_width(cfg_width), .cfg_height(cfg_height),
      .cfg_valid(cfg_valid), .core_clk(clk_core), .core_rst_n(core_rst_n),
      .ring_addr(ring_addr[s]), .ring_data(ring_data[s]), .ring_rows(ring_rows[s]),
      .ring_free(ring_free[s]), .stream_up(stream_up[s]), .stream_epoch(stream_epoch[s]),
      .stream_epoch_ack(stream_epoch_ack[s]), .join_frame(join_frame[s]), .pre_valid(),
      .pre_data(), .pre_sof(), .pre_frame(), .frame_count(), .error_sticky(error_sticky[s]),
      .motion_enable(1'b0), .motion_shift(2'd1), .motion_range(1'b0), .skip_toggle(),
      .skip_frame(), .skip_motion()
    );
  end

  // ENGINE

  logic wr_valid, wr_stream, wr_last, frame_done, frame_done_stream;
  logic [1:0] wr_mask, stream_clear;
  logic [3:0] wr_layer;
  logic [15:0] wr_frame, wr_data, frame_done_frame;
  logic [7:0] wr_row, wr_x;
  logic [5:0] wr_channel;
  logic [31:0] busy_cycles;

  aq_engine u_engine0 (
    .clk(clk_core), .rst_n(core_rst_n), .load_we(load_we), .load_target(load_target),
    .load_addr(load_addr), .load_data(load_data), .image_valid(image_valid),
    .ring_addr(ring_addr), .ring_data(ring_data), .ring_rows(ring_rows), .ring_free(ring_free),
    .stream_up(stream_up), .stream_epoch(stream_epoch), .stream_epoch_ack(stream_epoch_ack),
    .join_frame(join_frame), .wr_valid(wr_valid), .wr_mask(wr_mask), .wr_stream(wr_stream),
    .wr_layer(wr_layer), .wr_last(wr_last), .wr_frame(wr_frame), .wr_row(wr_row), .wr_x(wr_x),
    .wr_channel(wr_channel), .wr_data(wr_data), .frame_done(frame_done),
    .frame_done_stream(frame_done_stream), .frame_done_frame(frame_done_frame),
    .stream_clear(stream_clear), .busy_cycles(busy_cycles)
  );

  aq_engine_monitor #(.ENGINE(0)) u_monitor0 (
    .clk(clk_core), .rst_n(core_rst_n), .ring_addr(ring_addr), .ring_data(ring_data),
    .ring_rows(ring_rows), .ring_free(ring_free),
    .free_gray_core({slot[1].u_capture.free_gray_core, slot[0].u_capture.free_gray_core}),
    .stream_up(stream_up), .join_frame(join_frame), .wr_valid(wr_valid), .wr_mask(wr_mask), .wr_stream(wr_stream),
    .wr_layer(wr_layer), .wr_last(wr_last), .wr_frame(wr_frame), .wr_row(wr_row), .wr_x(wr_x),
    .wr_channel(wr_channel), .wr_data(wr_data), .frame_done(frame_done),
    .frame_done_stream(frame_done_stream), .frame_done_frame(frame_done_frame),
    .stream_clear(stream_clear)
  );

  // MAIN SEQUENCE

  function automatic bit sending(int s);
    return (s == 0) ? slot[0].u_sensor.sending : slot[1].u_sensor.sending;
  endfunction

  initial begin
    bit [1:0] target;
    bit [13:0] address;
    bit [31:0] data;
    int frames, required_frames;
    real frame_ps;
    longint latency, worst;
    string key;

    if (!$value$plusargs("case=%s", top_case_dir)) top_case_dir = "build/tb/cases/test";
    void'($value$plusargs("dump_rows=%d", dump_limit));
    top_case = new();
    top_image = new();
    top_expected = new();
    if (!top_case.load({top_case_dir, "/case.txt"}) || !top_image.load({top_case_dir, "/image.hex"}) ||
        !top_expected.load({top_case_dir, "/rows.txt"}))
      $fatal(1, "TEST FAILED: case %s unreadable", top_case_dir);
    top_board = new("band", top_image, top_expected);
    top_binned = new("band", top_expected);
    frames = top_case.get("last_frame").atoi() + 1;
    frame_ps = 1.0e12 / top_case.get("pclk_hz").atoreal() * top_case.get("line_pclk").atoi() *
               top_case.get("frame_lines").atoi();
    top_case_ready = 1;
    drift_ppm[0] = 15000;
    drift_ppm[1] = -20000;
    clock_on[0] = 1;
    clock_on[1] = 1;

    // Resets, then the image on the load bus
    #200ns;
    core_rst_n = 1;
    pclk_reset = 0;
    for (int i = 0; i < top_image.load_write_count(); i++) begin
      top_image.load_write(i, target, address, data);
      @(negedge clk_core);
      load_we = 1;
      load_target = target;
      load_addr = address;
      load_data = data;
      @(negedge clk_core);
      load_we = 0;
    end
    cfg_width = 8'(top_image.width_in());
    cfg_height = 8'(top_image.height_in());
    cfg_valid = 1;
    image_valid = 1;
    #10us;

    // Frames from both sensors, the right one a third of a frame later
    stream_on[0] = 1;
    #(frame_ps / 3.0 * 1ps);
    stream_on[1] = 1;
    wait (!sending(0) && !sending(1));
    #(frame_ps * 1ps);

    // Every frame that both sensors sent is required
    required_frames = 0;
    for (int s = 0; s < 2; s++) begin
      worst = 0;
      for (int f = 0; f < frames; f++) begin
        key = frame_key(3 * s, 0, f);
        if (!top_last_pixel.exists(key)) begin
          tb_error($sformatf("sensor %0d did not send frame %0d", 3 * s, f));
          continue;
        end
        required_frames++;
        if (!top_board.frame_complete(3 * s, f))
          tb_error($sformatf("frame %s: %0d rows missing", key, top_board.missing_rows(3 * s, f)));
        if (!top_binned.frame_read(3 * s, 0, f, top_image.height_in()))
          tb_error($sformatf("frame %s: binned rows not all read from the ring", key));
        if (!top_done_time.exists(key)) begin
          tb_error($sformatf("frame %s: no frame_done", key));
          continue;
        end
        latency = top_done_time[key] - top_last_pixel[key];
        if (latency > worst) worst = latency;
      end
      $display("sensor %0d: worst frame_done %0.3f ms after the last pixel, error flags %b", 3 * s,
               worst / 1.0e9, error_sticky[s]);
      if (error_sticky[s] != 0) tb_error($sformatf("capture %0d error flags %b", s, error_sticky[s]));
    end
    $display("%0d frames, %0d layer rows match, %0d differ, %0d binned rows read (%0d bytes, %0d bad)",
             required_frames, top_board.matched, top_board.mismatched, top_binned.rows_read,
             top_binned.bytes_checked, top_binned.bytes_bad);
    if (top_board.matched == 0 || top_binned.bytes_checked == 0) tb_error("nothing compared");
    top_board.report_timing();
    $display("%0d errors", error_count);
    if (error_count == 0) begin
      $display("TEST PASSED");
      $finish;
    end else begin
      $fatal(1, "TEST FAILED");
    end
  end

endmodule
