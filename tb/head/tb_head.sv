// Result head driven with last-layer rows from an event file and checked against the model's records.
module tb_head #(
    parameter bit HEAD_KIND = 1'b1,
    parameter int ENGINE    = 1
);
  import aq_tb_pkg::*;

  localparam time CORE_PERIOD = 11111ps;

  // CLOCK AND RESET
  logic clk = 0, rst_n = 0;
  bit   running = 0;         // monitors on, once the reset is released
  always #(CORE_PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // HEAD
  logic         load_we = 0;
  logic [1:0]   load_target = 0;
  logic [13:0]  load_addr = 0;
  logic [31:0]  load_data = 0;
  logic         wr_valid = 0;
  logic [1:0]   wr_mask = 0;
  logic         wr_stream = 0;
  logic [3:0]   wr_layer = 0;
  logic         wr_last = 0;
  logic [15:0]  wr_frame = 0;
  logic [7:0]   wr_row = 0;
  logic [7:0]   wr_x = 0;
  logic [5:0]   wr_channel = 0;
  logic [15:0]  wr_data = 0;
  logic         frame_done = 0;
  logic         frame_done_stream = 0;
  logic [15:0]  frame_done_frame = 0;
  logic [1:0]   stream_clear = 0;
  logic         load_taken, head_kind, rec_offer;
  logic         rec_take = 0;
  logic [127:0] rec_data;

  aq_head #(.HEAD_KIND(HEAD_KIND), .ENGINE(ENGINE)) u_head (
      .clk               (clk),
      .rst_n             (rst_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .wr_valid          (wr_valid),
      .wr_mask           (wr_mask),
      .wr_stream         (wr_stream),
      .wr_layer          (wr_layer),
      .wr_last           (wr_last),
      .wr_frame          (wr_frame),
      .wr_row            (wr_row),
      .wr_x              (wr_x),
      .wr_channel        (wr_channel),
      .wr_data           (wr_data),
      .frame_done        (frame_done),
      .frame_done_stream (frame_done_stream),
      .frame_done_frame  (frame_done_frame),
      .stream_clear      (stream_clear),
      .load_taken        (load_taken),
      .head_kind         (head_kind),
      .rec_offer         (rec_offer),
      .rec_take          (rec_take),
      .rec_data          (rec_data)
  );

  // EVENT FILE
  weight_image image;
  string       lines[$];
  bit [127:0]  expected[string];
  string       expected_note[string];
  longint      done_cycle[string];
  bit          received[string];
  int          pass_cycles = 32;
  int          record_cycles = 64;         // frame_done to the record's offer
  int          take_cycles = 0;            // crossing's answer, 1 to 8 cycles when 0
  int          load_answer_cycles = 2;
  longint      worst_offer = 0;
  int          waited = 0;                 // records offered only after the take before
  bit          expect_waiting = 0;
  int          below_threshold;
  bit          check_threshold = 0;

  function automatic string record_key(int stream, int frame);
    return $sformatf("%0d/%0d", stream, frame);
  endfunction

  function automatic bit read_events(string path);
    int fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      line = strip(line);
      if (line.len() > 0) lines.push_back(line);
    end
    $fclose(fd);
    return lines.size() > 0;
  endfunction

  // Records are known before the run, so one that arrives early is still matched.
  function automatic bit read_records();
    foreach (lines[i]) begin
      int stream, frame;
      bit [31:0] words[4];
      string note;
      if (lines[i].getc(0) != "R") continue;
      if ($sscanf(lines[i], "R %d %d %h %h %h %h %s", stream, frame, words[0], words[1], words[2],
                  words[3], note) != 7) begin
        tb_error($sformatf("unparsed record line: %s", lines[i]));
        return 0;
      end
      if (expected.exists(record_key(stream, frame))) begin
        tb_error($sformatf("record of stream %0d frame %0d listed twice", stream, frame));
        return 0;
      end
      expected[record_key(stream, frame)] = {words[3], words[2], words[1], words[0]};
      expected_note[record_key(stream, frame)] = note;
    end
    return expected.size() > 0;
  endfunction

  // DRIVERS
  // Inputs change on the falling edge. Unused bus fields carry random values while nothing is
  // valid, so a head that takes a byte without its strobe sees garbage.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      wr_valid   = 1'b0;
      wr_mask    = 2'($urandom);
      wr_last    = 1'($urandom);
      wr_row     = 8'($urandom);
      wr_x       = 8'($urandom);
      wr_channel = 6'($urandom);
      wr_data    = 16'($urandom);
    end
  endtask

  task automatic load_image();
    int count = image.load_write_count();
    for (int i = 0; i < count; i++) begin
      bit [1:0] target;
      bit [13:0] address;
      bit [31:0] data;
      image.load_write(i, target, address, data);
      @(negedge clk);
      load_we     = 1'b1;
      load_target = target;
      load_addr   = address;
      load_data   = data;
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        load_we   = 1'b0;
        load_data = $urandom;
      end
    end
    @(negedge clk);
    load_we = 1'b0;
  endtask

  // One pixel of one pass: the channel pairs in consecutive cycles, as the drain gives them,
  // then idle to the end of the pass, with a stall now and then.
  task automatic pixel(bit slot, int frame, int layer, bit last, int row, int x, int channels,
                       ref byte unsigned data[$], input int first);
    int pairs = (channels + 1) / 2;
    for (int p = 0; p < pairs; p++) begin
      @(negedge clk);
      wr_valid   = 1'b1;
      wr_stream  = slot;
      wr_layer   = 4'(layer);
      wr_last    = last;
      wr_frame   = 16'(frame);
      wr_row     = 8'(row);
      wr_x       = 8'(x);
      wr_channel = 6'(2 * p);
      wr_mask    = {2 * p + 1 < channels, 1'b1};
      wr_data    = {2 * p + 1 < channels ? data[first + 2 * p + 1] : 8'($urandom), data[first + 2 * p]};
    end
    idle(pass_cycles - pairs + ($urandom_range(7) == 0 ? $urandom_range(3) : 0));
  endtask

  task automatic last_row(int slot, int frame, int row, string text);
    byte unsigned data[$];
    int last = image.layer_count - 1;
    int width = image.layers[last].width_out;
    int channels = image.layers[last].cout;
    if (text.len() != 2 * width * channels)
      $fatal(1, "TEST FAILED: row %0d of slot %0d frame %0d has %0d hex digits, expected %0d", row,
             slot, frame, text.len(), 2 * width * channels);
    for (int i = 0; i < width * channels; i++) begin
      int value = hex_byte(text, i);
      if (value < 0) $fatal(1, "TEST FAILED: row %0d of slot %0d frame %0d is not hex", row, slot, frame);
      data.push_back(byte'(value));
    end
    for (int x = 0; x < width; x++)
      pixel(1'(slot), frame, last, 1'b1, row, x, channels, data, x * channels);
  endtask

  task automatic inner_row(int slot, int frame, int layer, int row, int pixels);
    byte unsigned data[$];
    int channels = image.layers[layer].cout;
    for (int x = 0; x < pixels; x++) begin
      data.delete();
      for (int c = 0; c < channels; c++) data.push_back(8'($urandom));
      pixel(1'(slot), frame, layer, 1'b0, row, x, channels, data, 0);
    end
  endtask

  // A frame end runs beside the next line, so it can meet the partner's writes.
  task automatic end_frame(int slot, int frame, int delay);
    repeat (delay) @(negedge clk);
    @(negedge clk);
    frame_done        = 1'b1;
    frame_done_stream = 1'(slot);
    frame_done_frame  = 16'(frame);
    @(negedge clk);
    frame_done        = 1'b0;
    frame_done_frame  = 16'($urandom);
  endtask

  task automatic play();
    if (lines[0].getc(0) != "H") $fatal(1, "TEST FAILED: the events do not begin with their header");
    foreach (lines[i]) begin
      int slot, frame, row, layer, count, head, engine;
      string text;
      case (lines[i].getc(0))
        "H": begin
          void'($sscanf(lines[i], "H %d %d", head, engine));
          if (head != int'(HEAD_KIND) || engine != ENGINE)
            $fatal(1, "TEST FAILED: events for head kind %0d engine %0d, bench built for %0d and %0d",
                   head, engine, HEAD_KIND, ENGINE);
        end
        "W": begin
          if ($sscanf(lines[i], "W %d %d %d %s", slot, frame, row, text) != 4)
            $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          last_row(slot, frame, row, text);
        end
        "N": begin
          if ($sscanf(lines[i], "N %d %d %d %d %d", slot, frame, layer, row, count) != 5)
            $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          inner_row(slot, frame, layer, row, count);
        end
        "D": begin
          if ($sscanf(lines[i], "D %d %d %d", slot, frame, count) != 3)
            $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          fork
            automatic int done_slot = slot;
            automatic int done_frame = frame;
            automatic int delay = count;
            end_frame(done_slot, done_frame, delay);
          join_none
        end
        "C": begin
          if ($sscanf(lines[i], "C %d", slot) != 1) $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          @(negedge clk);
          stream_clear[slot] = 1'b1;
          @(negedge clk);
          stream_clear = '0;
        end
        "G": begin
          if ($sscanf(lines[i], "G %d", count) != 1) $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          idle(count);
        end
        "R": ;
        default: $fatal(1, "TEST FAILED: unknown event line: %s", lines[i]);
      endcase
    end
  endtask

  // FRAME ENDS
  always @(posedge clk)
    if (running && frame_done)
      done_cycle[record_key(frame_done_stream ? ENGINE + 3 : ENGINE, int'(frame_done_frame))] = cycle;

  // RECORD CHECK
  function automatic void compare(string what, string key, longint actual, longint model);
    if (actual != model)
      tb_error($sformatf("record %s (%s): %s is %0d, the model gives %0d", key, expected_note[key], what,
                         actual, model));
  endfunction

  function automatic void check_record(bit [127:0] data, longint offered_at);
    int stream = int'(data[3:0]);
    int frame = int'(data[31:16]);
    string key = record_key(stream, frame);
    bit [127:0] model;
    if (stream != ENGINE && stream != ENGINE + 3) begin
      tb_error($sformatf("record of stream %0d from the head of engine %0d", stream, ENGINE));
      return;
    end
    if (!expected.exists(key)) begin
      tb_error($sformatf("record of stream %0d frame %0d is not in the model", stream, frame));
      return;
    end
    if (received.exists(key)) tb_error($sformatf("record %s offered twice", key));
    received[key] = 1;
    model = expected[key];

    // A record that waits for the crossing to take the one before is timed from that take.
    if (!done_cycle.exists(key)) begin
      tb_error($sformatf("record %s offered before its frame_done", key));
    end else begin
      longint ready = done_cycle[key] > last_take ? done_cycle[key] : last_take;
      waited += last_take > done_cycle[key];
      if (offered_at - ready > worst_offer) worst_offer = offered_at - ready;
      if (offered_at - ready > record_cycles)
        tb_error($sformatf("record %s offered %0d cycles after its frame_done or the take before, over %0d",
                           key, offered_at - ready, record_cycles));
    end

    compare("class", key, data[7:4], model[7:4]);
    compare("wake bit", key, data[8], model[8]);
    compare("head kind", key, data[9], model[9]);
    compare("lost before", key, data[10], model[10]);
    compare("bits 15:11", key, data[15:11], model[15:11]);
    compare("score", key, $signed(data[63:32]), $signed(model[63:32]));
    if (HEAD_KIND) begin
      compare("x0", key, data[79:64], model[79:64]);
      compare("y0", key, data[95:80], model[95:80]);
      compare("x1", key, data[111:96], model[111:96]);
      compare("y1", key, data[127:112], model[127:112]);
    end else begin
      compare("logit", key, $signed(data[95:64]), $signed(model[95:64]));
      compare("logit0", key, $signed(data[127:96]), $signed(model[127:96]));
    end
    if (check_threshold && $signed(data[63:32]) >= below_threshold)
      tb_error($sformatf("record %s: score %0d is not below WAKE_THRESHOLD %0d", key,
                         $signed(data[63:32]), below_threshold));
  endfunction

  // CROSSING
  // The crossing takes each record a few cycles after the offer, or take_cycles after it. The
  // head may offer again only once it has seen the take, and rec_data may change only with a
  // new offer.
  longint     last_take = 0;
  bit         offer_seen = 0;
  bit [127:0] data_seen = '0;
  bit         outstanding = 0;
  bit [127:0] offered;
  longint     offered_at;
  longint     take_at;
  int         offers = 0;

  always @(posedge clk) if (running) begin
    if (rec_offer != offer_seen) begin
      offers++;
      if (outstanding) tb_error("rec_offer toggled before the crossing took the previous record");
      outstanding = 1;
      offered = rec_data;
      offered_at = cycle;
      take_at = cycle + longint'(take_cycles > 0 ? take_cycles : $urandom_range(1, 8));
    end else if (rec_data != data_seen) begin
      tb_error($sformatf("rec_data changed at cycle %0d without a new offer", cycle));
    end
    offer_seen = rec_offer;
    data_seen = rec_data;
    if (outstanding && cycle >= take_at) begin
      check_record(offered, offered_at);
      rec_take <= ~rec_take;
      last_take = cycle;
      outstanding = 0;
    end
  end

  // LOAD ANSWERS
  // Each write is answered two cycles later.
  logic [3:0] load_history = '0;
  int         load_writes = 0;
  int         load_answers = 0;

  always @(posedge clk) if (running) begin
    if (load_taken != load_history[load_answer_cycles - 1])
      tb_error($sformatf("load_taken is %0d at cycle %0d, %0d cycles after load_we %0d", load_taken,
                         cycle, load_answer_cycles, load_history[load_answer_cycles - 1]));
    load_history = {load_history[2:0], load_we};
    load_writes += load_we;
    load_answers += load_taken;
  end

  // MAIN
  initial begin
    string image_path, events_path;
    int seed;
    longint limit;

    if (!$value$plusargs("image=%s", image_path)) $fatal(1, "TEST FAILED: no +image");
    if (!$value$plusargs("events=%s", events_path)) $fatal(1, "TEST FAILED: no +events");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("pass_cycles=%d", pass_cycles));
    void'($value$plusargs("record_cycles=%d", record_cycles));
    void'($value$plusargs("take_cycles=%d", take_cycles));
    void'($value$plusargs("load_answer_cycles=%d", load_answer_cycles));
    if (load_answer_cycles < 1 || load_answer_cycles > 4)
      $fatal(1, "TEST FAILED: +load_answer_cycles is 1 to 4");
    check_threshold = $value$plusargs("below_threshold=%d", below_threshold);
    expect_waiting = $test$plusargs("expect_waiting");
    void'($urandom(seed));
    image = new();
    if (!image.load(image_path)) $fatal(1, "TEST FAILED: image %s unreadable", image_path);
    if (image.head_kind != int'(HEAD_KIND))
      $fatal(1, "TEST FAILED: image of head kind %0d on a head built for %0d", image.head_kind, HEAD_KIND);
    if (!read_events(events_path) || !read_records())
      $fatal(1, "TEST FAILED: events %s unreadable or without records", events_path);

    // Time-out from the rows in the file
    limit = 100_000;
    foreach (lines[i]) limit += (lines[i].getc(0) == "W" || lines[i].getc(0) == "N") ? 40 * 32 : 20;
    fork
      begin
        wait (cycle > limit);
        $fatal(1, "TEST FAILED: time-out after %0d cycles", cycle);
      end
    join_none

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    repeat (5) @(negedge clk);
    if (head_kind != HEAD_KIND) tb_error($sformatf("head_kind is %0d, built as %0d", head_kind, HEAD_KIND));
    load_image();
    idle(20);
    play();
    idle(4 * record_cycles + take_cycles);
    wait (!outstanding);
    idle(4 * record_cycles + take_cycles);

    // SUMMARY
    if (load_writes != image.load_write_count() || load_answers != load_writes)
      tb_error($sformatf("%0d load writes, %0d answered, the image has %0d", load_writes, load_answers,
                         image.load_write_count()));
    foreach (expected[key])
      if (!received.exists(key)) tb_error($sformatf("record %s (%s) never offered", key, expected_note[key]));
    if (expect_waiting && waited == 0) tb_error("no record waited for the crossing to take the one before");
    tb_note($sformatf("%0d records offered, %0d expected, %0d cycles", offers, expected.size(), cycle));
    tb_note($sformatf("offers at most %0d cycles after the frame end, %0d waited for a take", worst_offer,
                      waited));
    if (error_count == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
