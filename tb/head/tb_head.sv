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
  logic [1:0]       skip_toggle = '0;
  logic [1:0][15:0] skip_frame = '0;
  logic [1:0]       skip_motion = '0;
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
      .skip_toggle       (skip_toggle),
      .skip_frame        (skip_frame),
      .skip_motion       (skip_motion),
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
  int          record_cycles = 80;         // frame_done to the record's offer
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

  function automatic int stream_of(int slot);
    return slot != 0 ? ENGINE + 3 : ENGINE;
  endfunction

  // Records of a stream, in the order of the event file
  string stream_order[int][$];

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
      stream_order[stream].push_back(record_key(stream, frame));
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

  // A frame end runs beside the next line, so it can meet the partner's writes. Ends of the
  // two slots can follow in consecutive cycles, so each is driven 1 ps after its falling edge,
  // after the end before it has let go. The engine gives one frame end a cycle, so two in one
  // cycle are a fault of the event file.
  task automatic end_frame(int slot, int frame, int delay);
    repeat (delay) @(negedge clk);
    @(negedge clk);
    #1ps;
    if (frame_done)
      $fatal(1, "TEST FAILED: frame ends of slots %0d and %0d in one cycle", frame_done_stream, slot);
    frame_done        = 1'b1;
    frame_done_stream = 1'(slot);
    frame_done_frame  = 16'(frame);
    @(negedge clk);
    frame_done        = 1'b0;
    frame_done_frame  = 16'($urandom);
  endtask

  // SKIP TOGGLES
  // The capture unit holds a skip's frame and verdict from before its toggle to the next one,
  // so new data for a slot may follow only a toggle that the head has had time to see.
  bit [1:0] toggle_pending = '0;
  longint   toggle_driven[2] = '{-1000, -1000};
  int       toggles = 0;

  task automatic skip_data(int slot, int frame, int motion);
    if (toggle_pending[slot] || cycle - toggle_driven[slot] < 16)
      $fatal(1, "TEST FAILED: skip data of slot %0d changed %0d cycles after its toggle", slot,
             cycle - toggle_driven[slot]);
    toggle_pending[slot] = 1'b1;
    skip_frame[slot]     = 16'(frame);
    skip_motion[slot]    = 1'(motion);
  endtask

  task automatic toggle_skip(int slot);
    skip_toggle[slot]    = ~skip_toggle[slot];
    toggle_pending[slot] = 1'b0;
    toggle_driven[slot]  = cycle;
    toggles++;
  endtask

  task automatic skip_after(int slot, int delay);
    repeat (delay) @(negedge clk);
    @(negedge clk);
    toggle_skip(slot);
  endtask

  // LOAD TIMES
  // The first frame end and the first skip of the file each find the head idle. The cycles
  // from either to its record entering the slot give the toggle time at which a skip meets
  // a network record loading the same slot.
  longint net_done = -1, net_load = -1, skip_seen = -1, skip_load = -1;
  int     net_slot, skip_slot;
  longint collision_at[2] = '{-1, -1};
  int     collisions = 0;
  int     collision_offset = 0;     // a wrong expectation, for the bench's own check

  task automatic collide(int slot, string pair);
    longint lead;
    while (!done_cycle.exists(pair)) @(negedge clk);
    if (net_load < 0 || skip_load < 0)
      $fatal(1, "TEST FAILED: a timed skip before the head's load times were measured");
    lead = (net_load - net_done) - (skip_load - skip_seen) + collision_offset;
    if (lead < 1)
      $fatal(1, "TEST FAILED: a skip loads %0d cycles after its toggle, a network record %0d after its end",
             skip_load - skip_seen, net_load - net_done);
    collision_at[slot] = done_cycle[pair] + net_load - net_done + collision_offset;
    repeat (lead - 1) @(negedge clk);
    toggle_skip(slot);
  endtask

  // CLK_CORE RESET
  int resets = 0;
  bit in_reset = 0;          // rst_n low, as the monitors see it

  task automatic core_reset(int delay, int cycles);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    resets++;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  string last_done[2] = '{"", ""};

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
          last_done[slot] = record_key(stream_of(slot), frame);
          fork
            automatic int done_slot = slot;
            automatic int done_frame = frame;
            automatic int delay = count;
            end_frame(done_slot, done_frame, delay);
          join_none
        end
        "S": begin
          int motion;
          if ($sscanf(lines[i], "S %d %d %d %d", slot, frame, motion, count) != 4)
            $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          skip_data(slot, frame, motion);
          fork
            automatic int skip_slot_now = slot;
            automatic int delay = count;
            skip_after(skip_slot_now, delay);
          join_none
        end
        "K": begin
          int motion;
          if ($sscanf(lines[i], "K %d %d %d", slot, frame, motion) != 3 || last_done[slot] == "")
            $fatal(1, "TEST FAILED: unparsed line or no frame end before it: %s", lines[i]);
          skip_data(slot, frame, motion);
          collisions++;
          fork
            automatic int skip_slot_now = slot;
            automatic string pair = last_done[slot];
            collide(skip_slot_now, pair);
          join_none
        end
        "X": begin
          if ($sscanf(lines[i], "X %d", take_cycles) != 1) $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
        end
        "Z": begin
          if ($sscanf(lines[i], "Z %d %d", layer, count) != 2)
            $fatal(1, "TEST FAILED: unparsed line: %s", lines[i]);
          core_reset(layer, count);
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

  // FRAME ENDS AND SKIPS
  // A skip record is timed from the cycle in which its toggle reaches the head.
  logic [1:0] toggle_seen = '0;
  logic [1:0] valid_before = '0;

  always @(posedge clk) if (running) begin
    if (frame_done && !in_reset) begin
      done_cycle[record_key(frame_done_stream ? ENGINE + 3 : ENGINE, int'(frame_done_frame))] = cycle;
      if (net_done < 0) begin
        net_done = cycle;
        net_slot = int'(frame_done_stream);
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (skip_toggle[s] != toggle_seen[s]) begin
        done_cycle[record_key(stream_of(s), int'(skip_frame[s]))] = cycle;
        if (skip_seen < 0) begin
          skip_seen = cycle;
          skip_slot = s;
        end
      end

      // Loads into the result slots
      if (u_head.result_valid[s] && !valid_before[s]) begin
        if (net_done >= 0 && net_load < 0 && s == net_slot && cycle > net_done) net_load = cycle;
        if (skip_seen >= 0 && skip_load < 0 && s == skip_slot && cycle > skip_seen) skip_load = cycle;
      end
      if (collision_at[s] >= 0 && cycle == collision_at[s]) begin
        if (!u_head.result_valid[s] || valid_before[s] || u_head.result[s][11])
          tb_error($sformatf("slot %0d: no network record loaded at cycle %0d, where its skip was timed to meet it",
                             s, cycle));
        collision_at[s] = -1;
      end
    end
    toggle_seen  = skip_toggle;
    valid_before = u_head.result_valid;
  end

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
    compare("SKIPPED bit 11", key, data[11], model[11]);
    compare("MOTION bit 12", key, data[12], model[12]);
    compare("bits 15:13", key, data[15:13], model[15:13]);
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

  int skips_offered = 0;
  int dropped_in_reset = 0;

  // A stream's records leave in the order of the file, so a skip never overtakes the record
  // that waits in its slot.
  function automatic void check_order(bit [127:0] data);
    int stream = int'(data[3:0]);
    string key = record_key(stream, int'(data[31:16]));
    string queue[$];
    string first;
    int position = -1;
    if (!stream_order.exists(stream)) return;
    queue = stream_order[stream];
    foreach (queue[i])
      if (position < 0 && queue[i] == key) position = i;
    if (position < 0) return;
    first = queue[0];
    if (position > 0)
      tb_error($sformatf("record %s offered before record %s of its stream, which arrived at cycle %0d", key,
                         first, done_cycle.exists(first) ? done_cycle[first] : -1));
    queue.delete(position);
    stream_order[stream] = queue;
  endfunction

  // A clk_core reset clears the crossing's side of the handshake, so a record offered and not
  // yet taken is lost, as in the result crossing.
  always @(posedge clk) if (running && in_reset) begin
    dropped_in_reset += outstanding;
    outstanding = 0;
    offer_seen = 1'b0;
    data_seen = rec_data;
    rec_take <= 1'b0;
  end

  always @(posedge clk) if (running && !in_reset) begin
    if (rec_offer != offer_seen) begin
      offers++;
      if (outstanding) tb_error("rec_offer toggled before the crossing took the previous record");
      outstanding = 1;
      offered = rec_data;
      offered_at = cycle;
      take_at = cycle + longint'(take_cycles > 0 ? take_cycles : $urandom_range(1, 8));
      skips_offered += rec_data[11];
      check_order(rec_data);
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
    void'($value$plusargs("collision_offset=%d", collision_offset));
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

    // Time-out from the rows, gaps, resets and crossing holds in the file
    limit = 100_000;
    foreach (lines[i]) begin
      int first, second;
      limit += (lines[i].getc(0) == "W" || lines[i].getc(0) == "N") ? 40 * 32 : 20;
      if ($sscanf(lines[i], "G %d", first) == 1 || $sscanf(lines[i], "X %d", first) == 1) limit += 4 * first;
      if ($sscanf(lines[i], "Z %d %d", first, second) == 2) limit += first + second;
    end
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
    foreach (collision_at[s])
      if (collision_at[s] >= 0) tb_error($sformatf("slot %0d: the timed skip never met its network record", s));
    if (toggles > 0)
      tb_note($sformatf("%0d skip toggles, %0d skip records offered, %0d timed to meet a network record, %0d clk_core resets, %0d offers lost in them",
                        toggles, skips_offered, collisions, resets, dropped_in_reset));
    if (collisions > 0)
      tb_note($sformatf("loads %0d cycles after a frame end, %0d after a skip toggle", net_load - net_done,
                        skip_load - skip_seen));
    tb_note($sformatf("%0d records offered, %0d expected, %0d cycles", offers, expected.size(), cycle));
    tb_note($sformatf("offers at most %0d cycles after the frame end, %0d waited for a take", worst_offer,
                      waited));
    if (error_count == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
