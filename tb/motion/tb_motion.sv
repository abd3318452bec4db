// Capture unit with its motion gate, driven by a sensor stream and an engine stub on clk_core.
module tb_motion;
  import aq_tb_pkg::*;

  localparam int CORE_PERIOD = 11111;   // ps
  localparam int HELD_ROWS = 4;
  localparam int RESET_PCLK = 6;        // PCLK reset pulse
  localparam int CORE_RESET_NS = 2000;
  localparam int SKIP_LATENCY = 6;         // PCLK from the edge that takes the last pixel to the toggle
  localparam int DATA_CHANGE_MAX = 8;

  // CLOCKS
  // PCLK runs near 24 MHz at a period drawn for each seed, so that it slides against clk_core.
  logic pclk = 0, clk_core = 0;
  bit   seeded = 0;
  int   pclk_period = 41667;
  longint pclk_edges = 0;

  initial begin
    wait (seeded);
    forever begin
      #((pclk_period / 2) * 1ps) pclk = 1;
      #((pclk_period - pclk_period / 2) * 1ps) pclk = 0;
    end
  end

  initial begin
    int start;
    wait (seeded);
    start = $urandom_range(CORE_PERIOD - 1);
    #(start * 1ps);
    forever begin
      #((CORE_PERIOD / 2) * 1ps) clk_core = 1;
      #((CORE_PERIOD - CORE_PERIOD / 2) * 1ps) clk_core = 0;
    end
  end

  always @(posedge pclk) pclk_edges++;

  // CAPTURE UNIT
  logic        pclk_reset = 1;
  logic [7:0]  pix_d = 0;
  logic        pix_href = 0, pix_vsync = 0;
  logic [7:0]  cfg_width = 0, cfg_height = 0;
  logic        cfg_valid = 0;
  logic        core_rst_n = 0;
  logic [10:0] ring_addr = 0;
  logic [7:0]  ring_data;
  logic [3:0]  ring_rows, ring_free = 0;
  logic        stream_up;
  logic [3:0]  stream_epoch, stream_epoch_ack = 0;
  logic [15:0] join_frame;
  logic        pre_valid, pre_sof;
  logic [7:0]  pre_data;
  logic [15:0] pre_frame, frame_count;
  logic [3:0]  error_sticky;
  logic        motion_enable = 0;
  logic [1:0]  motion_shift = 2'd1;
  logic        motion_range = 0;
  logic        skip_toggle, skip_motion;
  logic [15:0] skip_frame;

  aq_capture u_capture (
      .pclk             (pclk),
      .pclk_reset       (pclk_reset),
      .pix_d            (pix_d),
      .pix_href         (pix_href),
      .pix_vsync        (pix_vsync),
      .cfg_width        (cfg_width),
      .cfg_height       (cfg_height),
      .cfg_valid        (cfg_valid),
      .core_clk         (clk_core),
      .core_rst_n       (core_rst_n),
      .ring_addr        (ring_addr),
      .ring_data        (ring_data),
      .ring_rows        (ring_rows),
      .ring_free        (ring_free),
      .stream_up        (stream_up),
      .stream_epoch     (stream_epoch),
      .stream_epoch_ack (stream_epoch_ack),
      .join_frame       (join_frame),
      .pre_valid        (pre_valid),
      .pre_data         (pre_data),
      .pre_sof          (pre_sof),
      .pre_frame        (pre_frame),
      .frame_count      (frame_count),
      .error_sticky     (error_sticky),
      .motion_enable    (motion_enable),
      .motion_shift     (motion_shift),
      .motion_range     (motion_range),
      .skip_toggle      (skip_toggle),
      .skip_frame       (skip_frame),
      .skip_motion      (skip_motion)
  );

  // CASE FILES
  typedef struct {
    int    width, height, range_bit, shift, lead, enable, wiggle;
    string start;
    int    line_pclk, href_start;
  } segment_t;

  typedef struct {
    int segment, number, picture, enable;
    int first_action, actions;
  } frame_t;

  typedef struct {
    string kind;
    int    value, line, column;
  } action_t;

  typedef struct {
    bit whole, joins, run_on, run_off, moving;
  } expected_t;

  segment_t  segments [$];
  frame_t    frames [$];
  action_t   actions [$];
  int        vsync_lines, front_lines, back_lines;
  byte unsigned raw_bytes [$], binned_bytes [$];
  int        raw_offset [int], raw_width [int], raw_height [int];
  int        binned_offset [int], binned_width [int];
  longint    raw_sum [int];
  expected_t expected [int];
  int        expected_order [$];
  int        picture_of [int];
  int        enable_of [int];
  bit        hold_of [int];
  string     case_dir;

  function automatic int frame_key(int generation, int number);
    return generation * 65536 + (number & 16'hFFFF);
  endfunction

  function automatic string key_text(int key);
    return $sformatf("%0d of generation %0d", key % 65536, key / 65536);
  endfunction

  function automatic void split(string text, byte separator, ref string parts[$]);
    int first = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator || text.getc(i) == "\n" || text.getc(i) == "\r") begin
        if (i > first) parts.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic bit read_stimulus(string path);
    int fd, segment = -1;
    string line;
    string words [$], parts [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      split(line, " ", words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      if (words[0] == "timing") begin
        vsync_lines = words[1].atoi();
        front_lines = words[2].atoi();
        back_lines = words[3].atoi();
      end else if (words[0] == "segment") begin
        segment_t s;
        s.width = words[1].atoi();
        s.height = words[2].atoi();
        s.range_bit = words[3].atoi();
        s.shift = words[4].atoi();
        s.lead = words[5].atoi();
        s.enable = words[6].atoi();
        s.wiggle = words[7].atoi();
        s.start = words[8];
        s.line_pclk = words[9].atoi();
        s.href_start = words[10].atoi();
        segments.push_back(s);
        segment++;
      end else if (words[0] == "frame" && segment >= 0) begin
        frame_t f;
        f.segment = segment;
        f.number = words[1].atoi();
        f.picture = words[2].atoi();
        f.enable = words[3].atoi();
        f.first_action = actions.size();
        f.actions = words.size() - 4;
        for (int i = 4; i < words.size(); i++) begin
          action_t a;
          split(words[i], ":", parts);
          a.kind = parts[0];
          a.value = parts.size() > 1 ? parts[1].atoi() : 0;
          a.line = parts.size() > 2 ? parts[2].atoi() : 0;
          a.column = parts.size() > 3 ? parts[3].atoi() : 0;
          if (a.kind inside {"pclk_reset", "core_reset", "short_line", "release"}) begin
            a.column = a.kind inside {"short_line", "release"} ? 0 : a.line;
            a.line = a.value;
            a.value = 0;
          end
          if (!(a.kind inside {"enable", "pclk_reset", "core_reset", "short_line", "hold", "release",
                               "errors"})) begin
            tb_error($sformatf("%s: unknown action %s", path, words[i]));
            return 0;
          end
          actions.push_back(a);
        end
        picture_of[frame_key(segment, f.number)] = f.picture;
        enable_of[frame_key(segment, f.number)] = f.enable;
        frames.push_back(f);
      end else begin
        tb_error($sformatf("%s: unparsed line '%s'", path, strip(line)));
        return 0;
      end
    end
    $fclose(fd);
    foreach (frames[i])
      for (int a = frames[i].first_action; a < frames[i].first_action + frames[i].actions; a++)
        if (actions[a].kind == "hold") hold_of[frame_key(frames[i].segment, frames[i].number)] = 1;
    return segments.size() > 0 && frames.size() > 0;
  endfunction

  // Pictures: a header line, then one line of hex bytes a row
  function automatic bit read_pictures(string path, bit binned);
    int fd, index = -1, rows_left = 0, width = 0, value;
    string line;
    string words [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      if (rows_left == 0) begin
        split(line, " ", words);
        if (words.size() != 4 || words[0] != "picture") begin
          tb_error($sformatf("%s: unparsed line '%s'", path, strip(line)));
          return 0;
        end
        index = words[1].atoi();
        width = words[2].atoi();
        rows_left = words[3].atoi();
        if (binned) begin
          binned_offset[index] = binned_bytes.size();
          binned_width[index] = width;
          width = 3 * width;
        end else begin
          raw_offset[index] = raw_bytes.size();
          raw_width[index] = width;
          raw_height[index] = rows_left;
          raw_sum[index] = 0;
        end
        continue;
      end
      line = strip(line);
      if (line.len() != 2 * width) begin
        tb_error($sformatf("%s: picture %0d row of %0d characters, expected %0d", path, index, line.len(),
                           2 * width));
        return 0;
      end
      for (int i = 0; i < width; i++) begin
        value = hex_byte(line, i);
        if (value < 0) begin
          tb_error($sformatf("%s: picture %0d holds a character that is not hex", path, index));
          return 0;
        end
        if (binned) binned_bytes.push_back(byte'(value));
        else begin
          raw_bytes.push_back(byte'(value));
          raw_sum[index] += value;
        end
      end
      rows_left--;
    end
    $fclose(fd);
    return index >= 0 && rows_left == 0;
  endfunction

  function automatic bit read_expected(string path);
    int fd;
    string line;
    string words [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      split(line, " ", words);
      if (words.size() == 0 || words[0].getc(0) == "#" || words[0] == "segment") continue;
      if (words.size() != 8) begin
        tb_error($sformatf("%s: unparsed line '%s'", path, strip(line)));
        return 0;
      end
      begin
        expected_t e;
        int key = frame_key(words[0].atoi(), words[1].atoi());
        e.whole = words[2].atoi() != 0;
        e.joins = words[3].atoi() != 0;
        e.run_on = words[4].atoi() != 0;
        e.run_off = words[5].atoi() != 0;
        e.moving = words[6].atoi() != 0;
        expected[key] = e;
        expected_order.push_back(key);
      end
    end
    $fclose(fd);
    return expected_order.size() > 0;
  endfunction

  // STATE SEEN BY THE MONITORS
  int     generation = 0;             // segment in progress, one per PCLK reset
  int     frame_in_progress = -1;     // key of the frame whose VSYNC fall came last
  int     last_ended = -1;            // key of the frame whose last pixel was sent last
  longint last_pixel_edge = 0;        // PCLK edge that samples that pixel
  int     errors_allowed [int];       // error bits expected per generation
  bit     reset_window = 0;           // PCLK reset asserted or just released
  longint core_reset_from [$], core_reset_to [$];
  bit     release_held = 0;

  // SENSOR
  // Outputs change on the falling PCLK edge. A slot starts with VSYNC high, and the frame
  // starts at its fall.
  function automatic int slot_lines(int height);
    return vsync_lines + front_lines + 4 * height + back_lines;
  endfunction

  task automatic pulse_pclk_reset(bit next_generation);
    pclk_reset = 1;
    reset_window = 1;
    if (next_generation) generation++;
    errors_reported = '0;
    fork
      begin
        repeat (RESET_PCLK) @(negedge pclk);
        pclk_reset = 0;
        repeat (8) @(negedge pclk);
        reset_window = 0;
      end
    join_none
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 0;
    core_reset_from.push_back($time);
    fork
      begin
        #(CORE_RESET_NS * 1ns);
        @(posedge clk_core);
        core_reset_to.push_back($time);
        #100ps core_rst_n = 1;
      end
    join_none
  endtask

  task automatic do_action(action_t a);
    case (a.kind)
      "enable":     motion_enable = a.value[0];
      "pclk_reset": begin
        check_errors_at_end();
        pulse_pclk_reset(1);
      end
      "core_reset": pulse_core_reset();
      "release":    release_held = 1;
      default: ;
    endcase
  endtask

  // Error bits of a generation are checked before the reset that ends it.
  task automatic check_errors_at_end();
    int allowed = errors_allowed.exists(generation) ? errors_allowed[generation] : 0;
    if (error_sticky != 4'(allowed))
      tb_error($sformatf("error flags %b at the end of generation %0d, expected %b", error_sticky, generation,
                         4'(allowed)));
  endtask

  // A blank stretch between segments: ENABLE low, SHIFT and RANGE set, a PCLK reset, the window
  // loaded, ENABLE as the segment starts. With wiggle, SHIFT and RANGE then move while ENABLE
  // is high, which the unit must ignore.
  task automatic start_segment(int index, bit first);
    segment_t s = segments[index];
    @(negedge pclk);
    if (!first) check_errors_at_end();
    motion_enable = 0;
    cfg_valid = 0;
    repeat (8) @(negedge pclk);
    motion_shift = 2'(s.shift);
    motion_range = s.range_bit[0];
    repeat (8) @(negedge pclk);
    pulse_pclk_reset(!first);
    repeat (12) @(negedge pclk);
    cfg_width = 8'(s.width);
    cfg_height = 8'(s.height);
    repeat (2) @(negedge pclk);
    if (s.lead == 0) cfg_valid = 1;
    repeat (8) @(negedge pclk);
    motion_enable = s.enable[0];
    repeat (16) @(negedge pclk);
    if (s.wiggle) begin
      motion_shift = 2'(s.shift ^ 2);
      motion_range = !s.range_bit[0];
    end
    repeat (16) @(negedge pclk);

    // Frames before the join, VSYNC alone and the window not yet valid
    if (s.lead > 0) begin
      for (int i = 0; i < s.lead; i++) begin
        pix_vsync = 1;
        repeat (4) @(negedge pclk);
        pix_vsync = 0;
        repeat (4) @(negedge pclk);
      end
      repeat (4) @(negedge pclk);
      if (frame_count != 16'(s.lead))
        tb_error($sformatf("frame_count %0d after %0d frames of VSYNC alone", frame_count, s.lead));
      cfg_valid = 1;
      repeat (16) @(negedge pclk);
    end
  endtask

  // PRE-ROLL TALLY
  int     pre_count = 0;
  longint pre_sum = 0;
  int     pre_key = -1;
  int     pre_checked = 0;

  task automatic check_preroll(int key, int picture);
    if (pre_key != key) return;
    if (pre_count != raw_width[picture] * raw_height[picture] || pre_sum != raw_sum[picture])
      tb_error($sformatf("pre-roll of frame %s: %0d bytes summing to %0d, the sensor sent %0d summing to %0d",
                         key_text(key), pre_count, pre_sum, raw_width[picture] * raw_height[picture],
                         raw_sum[picture]));
    pre_checked++;
  endtask

  task automatic send_frame(int index);
    frame_t f = frames[index];
    segment_t s = segments[f.segment];
    int lines = slot_lines(s.height);
    int raw_line_bytes = 4 * s.width;
    int key = frame_key(f.segment, f.number);
    int short_line = -1;
    int next_action = 0;
    int order [$];
    int offset = raw_offset[f.picture];

    if (f.segment != generation)
      tb_error($sformatf("frame %0d: segment %0d sent in generation %0d", f.number, f.segment, generation));

    // Actions without a place take effect at the start of the slot.
    for (int a = f.first_action; a < f.first_action + f.actions; a++) begin
      if (actions[a].kind == "errors") begin
        if (!errors_allowed.exists(f.segment)) errors_allowed[f.segment] = 0;
        errors_allowed[f.segment] |= actions[a].value;
      end else if (actions[a].kind == "short_line") begin
        short_line = actions[a].line;
      end else if (actions[a].kind != "hold") begin
        order.push_back(a);
      end
    end
    order.sort() with (actions[item].line * s.line_pclk + actions[item].column);

    for (int line = 0; line < lines; line++)
      for (int column = 0; column < s.line_pclk; column++) begin
        int active = line - vsync_lines - front_lines;
        int width = active == short_line ? raw_line_bytes - 4 : raw_line_bytes;
        longint position = line * s.line_pclk + column;
        @(negedge pclk);
        while (next_action < order.size() &&
               actions[order[next_action]].line * s.line_pclk + actions[order[next_action]].column <= position) begin
          do_action(actions[order[next_action]]);
          next_action++;
        end
        pix_vsync = line < vsync_lines;
        if (line == vsync_lines && column == 0) begin
          if (pre_key >= 0 && expected.exists(pre_key) && expected[pre_key].whole && picture_of.exists(pre_key))
            check_preroll(pre_key, picture_of[pre_key]);
          frame_in_progress = key;
          pre_key = key;
          pre_count = 0;
          pre_sum = 0;
          fork
            begin
              int number = f.number;
              repeat (6) @(negedge pclk);
              if (!reset_window && frame_count != 16'(number + 1))
                tb_error($sformatf("frame_count %0d after the VSYNC fall of frame %s", frame_count, key_text(key)));
            end
          join_none
        end
        if (active >= 0 && active < 4 * s.height && column >= s.href_start && column < s.href_start + width) begin
          pix_href = 1;
          pix_d = raw_bytes[offset + active * raw_line_bytes + column - s.href_start];
          if (active == 4 * s.height - 1 && column == s.href_start + width - 1) begin
            last_ended = key;
            last_pixel_edge = pclk_edges + 1;
          end
        end else begin
          pix_href = 0;
          pix_d = 8'($urandom);
        end
      end
  endtask

  // PCLK MONITORS
  // Outputs are taken on the falling edge, after the rising edge that changed them.
  bit     toggle_seen = 0;
  logic [16:0] data_seen = '0;
  longint data_changed_at = -1;
  int     toggle_count [int];
  bit     toggle_motion [int];
  int     toggles = 0, motion_toggles = 0;
  int     data_with_toggle = 0;          // toggles whose frame and verdict changed on the same edge
  int     latency_min = 1 << 30, latency_max = 0;
  int     pclk_records [$];                 // frame and verdict of each toggle, for the core side
  longint pclk_record_time [$];
  bit [3:0] errors_reported = '0;
  bit     monitors_on = 0;

  always @(negedge pclk) if (monitors_on) begin
    logic [16:0] data;
    int allowed;
    data = {skip_frame, skip_motion};
    allowed = errors_allowed.exists(generation) ? errors_allowed[generation] : 0;

    if (skip_toggle != toggle_seen) begin
      int latency;
      latency = int'(pclk_edges - last_pixel_edge);
      toggle_seen = skip_toggle;
      toggles++;
      if (reset_window || pclk_reset)
        tb_error($sformatf("skip toggle changed at a PCLK reset, generation %0d", generation));
      else if (last_ended < 0 || skip_frame != 16'(last_ended % 65536))
        tb_error($sformatf("skip toggle with frame %0d, the last frame to end was %s", skip_frame,
                           last_ended < 0 ? "none" : key_text(last_ended)));
      else begin
        if (!toggle_count.exists(last_ended)) toggle_count[last_ended] = 0;
        toggle_count[last_ended]++;
        toggle_motion[last_ended] = skip_motion;
        motion_toggles += skip_motion;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != SKIP_LATENCY)
          tb_error($sformatf("skip toggle of frame %s %0d PCLK after its last pixel", key_text(last_ended), latency));
      end
      if (data != data_seen) data_with_toggle++;
      pclk_records.push_back({15'd0, skip_frame, skip_motion});
      pclk_record_time.push_back($time);
      data_changed_at = -1;
    end else if (data != data_seen) begin
      data_changed_at = pclk_edges;
    end
    if (data_changed_at >= 0 && pclk_edges - data_changed_at > DATA_CHANGE_MAX) begin
      tb_error($sformatf("skip_frame or skip_motion changed without a toggle, now frame %0d motion %0d",
                         skip_frame, skip_motion));
      data_changed_at = -1;
    end
    data_seen = data;

    if (!reset_window && (error_sticky & ~4'(allowed) & ~errors_reported) != 0) begin
      tb_error($sformatf("error flags %b in frame %s, expected %b", error_sticky,
                         frame_in_progress < 0 ? "none" : key_text(frame_in_progress), 4'(allowed)));
      errors_reported |= error_sticky & ~4'(allowed);
    end

    if (pre_valid && frame_in_progress >= 0 && !reset_window) begin
      if (pre_frame != 16'(frame_in_progress % 65536))
        tb_error($sformatf("pre_frame %0d in frame %s", pre_frame, key_text(frame_in_progress)));
      pre_count++;
      pre_sum += pre_data;
    end
  end

  // ENGINE STUB
  // Joins and clears as the engine's scheduler does: a clear when stream_up falls or a new
  // epoch is seen while the stream is down, and the acknowledge after a scrub of 20 to 60
  // cycles. Every row is read back from the ring and compared with the model's binned row, then
  // released, unless its frame holds its last rows. A held slot is read again and again, and
  // must not change.
  logic       up_meta = 0, up_sync = 0, up_prev = 0;
  logic [3:0] epoch_meta = 0, epoch_sync = 0, rows_meta = 0, rows_sync = 0;
  bit         stub_joined = 0, clearing = 0, ack_after = 0;
  int         scrub_left = 0;
  logic [3:0] clear_epoch = 0;
  int         rows_taken = 0, stub_generation = 0;
  logic [15:0] stub_join = 0;
  int         held = 0;                       // rows read and not released
  int         ack_count [int];
  int         rows_seen [int];
  int         rows_checked = 0, bytes_bad = 0, held_reads = 0, stub_clears = 0;

  // Read pipeline: the byte of an address set at one edge is in ring_data at the third edge on.
  typedef struct {
    bit valid;
    int kind;       // 0 row, 1 held slot
    int slot, index, key, row;
  } read_t;
  read_t pipe [3];
  bit    reading = 0;
  int    read_slot, read_index, read_key, read_row, read_width;
  int    sweep_slot = 0, sweep_index = 0;
  byte unsigned shadow [4][512];
  int    shadow_width [4];
  int    shadow_key [4];
  int    held_slots [$];
  longint up_fell_at = -1;
  longint up_low [int];                      // stream_up low around the ack of a join, by join frame
  int     last_ack_key = -1;

  function automatic int height_of(int segment);
    return segment < segments.size() ? segments[segment].height : 1;
  endfunction

  function automatic int width_of(int segment);
    return segment < segments.size() ? segments[segment].width : 1;
  endfunction

  function automatic void clear_stub();
    stub_joined = 0;
    reading = 0;
    held = 0;
    held_slots.delete();
    foreach (pipe[i]) pipe[i].valid = 0;
  endfunction

  function automatic void check_byte(read_t r, byte unsigned data);
    if (r.kind == 0) begin
      int picture = picture_of[r.key];
      int model_byte = binned_bytes[binned_offset[picture] + r.row * 3 * binned_width[picture] + r.index];
      shadow[r.slot][r.index] = data;
      if (data != 8'(model_byte)) begin
        bytes_bad++;
        if (bytes_bad <= 4)
          tb_error($sformatf("ring row %0d of frame %s byte %0d is %02x, the model gives %02x", r.row,
                             key_text(r.key), r.index, data, model_byte));
      end
    end else begin
      held_reads++;
      if (data != shadow[r.slot][r.index]) begin
        bytes_bad++;
        if (bytes_bad <= 4)
          tb_error($sformatf("ring slot %0d changed while it held row %0d of frame %s: byte %0d is %02x, was %02x",
                             r.slot, r.row, key_text(r.key), r.index, data, shadow[r.slot][r.index]));
      end
    end
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_meta = 0;
      up_sync = 0;
      up_prev = 0;
      epoch_meta = 0;
      epoch_sync = 0;
      rows_meta = 0;
      rows_sync = 0;
      clearing = 0;
      ack_after = 0;
      stream_epoch_ack <= '0;
      clear_stub();
    end else begin
      bit clear;
      read_t issued;

      // The byte of the oldest read
      if (pipe[2].valid) check_byte(pipe[2], ring_data);
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      pipe[0].valid = 0;

      up_prev = up_sync;
      up_sync = up_meta;
      up_meta = stream_up;
      epoch_sync = epoch_meta;
      epoch_meta = stream_epoch;
      rows_sync = rows_meta;
      rows_meta = ring_rows;

      if (up_prev && !up_sync) up_fell_at = $time;
      if (!up_prev && up_sync && up_fell_at >= 0 && last_ack_key >= 0) begin
        up_low[last_ack_key] = $time - up_fell_at;
        up_fell_at = -1;
      end

      // JOIN AND CLEAR
      clear = (up_prev && !up_sync) || (!clearing && !up_sync && epoch_sync != stream_epoch_ack);
      if (clear) begin
        clearing = 1;
        scrub_left = $urandom_range(20, 60);
        ack_after = !up_prev || up_sync;
        clear_epoch = epoch_sync;
        ring_free <= '0;
        stub_clears++;
        clear_stub();
      end else if (clearing && scrub_left > 1) begin
        scrub_left--;
      end else if (clearing) begin
        clearing = 0;
        if (ack_after) begin
          int key;
          stream_epoch_ack <= clear_epoch;
          stub_joined = 1;
          stub_join = join_frame;
          stub_generation = generation;
          rows_taken = 0;
          key = frame_key(stub_generation, stub_join);
          if (!ack_count.exists(key)) ack_count[key] = 0;
          ack_count[key]++;
          last_ack_key = key;
        end
      end

      // ROWS
      if (stub_joined && up_sync && !clearing) begin
        int height;
        height = height_of(stub_generation);
        if (!reading && rows_sync != 4'(rows_taken)) begin
          read_key = frame_key(stub_generation, int'(stub_join) + rows_taken / height);
          read_row = rows_taken % height;
          read_slot = rows_taken % 4;
          read_width = 3 * width_of(stub_generation);
          read_index = 0;
          reading = 1;
          if (!rows_seen.exists(read_key)) rows_seen[read_key] = 0;
          rows_seen[read_key]++;
          if (!picture_of.exists(read_key)) begin
            tb_error($sformatf("ring row %0d arrived for frame %s, which the sensor never sent", read_row,
                               key_text(read_key)));
            reading = 0;
          end
          shadow_width[read_slot] = read_width;
          shadow_key[read_slot] = read_key;
          rows_taken++;
        end

        if (reading) begin
          issued.valid = 1;
          issued.kind = 0;
          issued.slot = read_slot;
          issued.index = read_index;
          issued.key = read_key;
          issued.row = read_row;
          pipe[0] = issued;
          ring_addr <= 11'(read_slot * 512 + read_index);
          read_index++;
          if (read_index == read_width) begin
            reading = 0;
            rows_checked++;
            // Released at once, or held when it is one of the last rows of a holding frame
            if (hold_of.exists(read_key) && read_row >= height - HELD_ROWS) begin
              held++;
              held_slots.push_back(read_slot);
            end else if (held == 0) begin
              ring_free <= ring_free + 4'd1;
            end else begin
              tb_error($sformatf("ring row %0d of frame %s arrived behind held rows", read_row, key_text(read_key)));
              held++;
              held_slots.push_back(read_slot);
            end
          end
        end else if (held > 0 && release_held) begin
          ring_free <= ring_free + 4'(held);
          held = 0;
          held_slots.delete();
          release_held = 0;
        end else if (held > 0) begin
          // Held slots read in turn
          if (sweep_slot >= held_slots.size()) sweep_slot = 0;
          issued.valid = 1;
          issued.kind = 1;
          issued.slot = held_slots[sweep_slot];
          issued.index = sweep_index;
          issued.key = shadow_key[issued.slot];
          issued.row = 0;
          pipe[0] = issued;
          ring_addr <= 11'(issued.slot * 512 + sweep_index);
          sweep_index++;
          if (sweep_index >= shadow_width[issued.slot]) begin
            sweep_index = 0;
            sweep_slot++;
          end
        end
      end
      if (held == 0) release_held = 0;
    end
  end

  // HEAD SIDE
  // The toggle passes two flops and the frame and verdict are taken when it has changed, as
  // the head takes them. In a clk_core reset the head follows the toggle and takes nothing.
  logic toggle_meta = 0, toggle_sync = 0, toggle_taken = 0;
  int   core_records [$];

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_core) begin
    if (core_rst_n && toggle_sync != toggle_taken) core_records.push_back({15'd0, skip_frame, skip_motion});
    toggle_taken <= toggle_sync;
    toggle_sync <= toggle_meta;
    toggle_meta <= skip_toggle;
  end
  /* verilator lint_on SYNCASYNCNET */

  function automatic bit near_core_reset(longint at);
    foreach (core_reset_from[i]) begin
      longint to = i < core_reset_to.size() ? core_reset_to[i] : $time;
      if (at >= core_reset_from[i] - 4 * CORE_PERIOD && at <= to + 4 * CORE_PERIOD) return 1;
    end
    return 0;
  endfunction

  function automatic void check_core_records();
    int next = 0, lost = 0;
    foreach (pclk_records[i]) begin
      if (next < core_records.size() && core_records[next] == pclk_records[i]) next++;
      else if (near_core_reset(pclk_record_time[i])) lost++;
      else tb_error($sformatf("skip record of frame %0d not taken on clk_core as the toggle gave it",
                              pclk_records[i] >> 1));
    end
    if (next != core_records.size())
      tb_error($sformatf("%0d records taken on clk_core, %0d matched the toggles", core_records.size(), next));
    tb_note($sformatf("%0d skip records taken on clk_core, %0d lost in a clk_core reset", next, lost));
  endfunction

  // VERDICTS
  // Each whole frame either wrote its rows or gave one skip record, as the model's run list
  // says for the ENABLE value seen at its VSYNC fall (either, where the change met the fall).
  // A join and a run after a skip step the epoch with join_frame at that frame.
  int runs = 0, skips = 0, rejoins = 0, either_seen [2];
  longint up_low_max = 0;

  function automatic void check_verdicts();
    int previous_generation = -1;
    bit previous_skipped = 0;
    foreach (expected_order[i]) begin
      int key = expected_order[i];
      expected_t e = expected[key];
      int rows = rows_seen.exists(key) ? rows_seen[key] : 0;
      int count = toggle_count.exists(key) ? toggle_count[key] : 0;
      int acks = ack_count.exists(key) ? ack_count[key] : 0;
      int enable = enable_of.exists(key) ? enable_of[key] : 1;
      int height = height_of(key / 65536);
      bit may_run, may_skip, ran, skipped, rejoin;
      if (key / 65536 != previous_generation) previous_skipped = 0;
      previous_generation = key / 65536;

      if (!e.whole) begin
        if (count != 0) tb_error($sformatf("skip record for frame %s, which was not whole", key_text(key)));
        if (acks != 0 && !e.joins) tb_error($sformatf("epoch stepped at frame %s, which was not whole", key_text(key)));
        previous_skipped = 0;
        continue;
      end

      may_run = enable == 0 ? e.run_off : enable == 1 ? e.run_on : (e.run_on || e.run_off);
      may_skip = enable == 0 ? !e.run_off : enable == 1 ? !e.run_on : (!e.run_on || !e.run_off);
      ran = rows > 0;
      skipped = count > 0;
      if (ran && skipped)
        tb_error($sformatf("frame %s wrote %0d ring rows and gave a skip record", key_text(key), rows));
      else if (!ran && !skipped)
        tb_error($sformatf("frame %s wrote no ring row and gave no skip record", key_text(key)));
      else if (ran && !may_run)
        tb_error($sformatf("frame %s ran, the model skips it (moving %0d)", key_text(key), e.moving));
      else if (skipped && !may_skip)
        tb_error($sformatf("frame %s was skipped, the model runs it", key_text(key)));
      if (enable == 2 && (ran || skipped)) either_seen[ran ? 0 : 1]++;

      if (ran && rows != height)
        tb_error($sformatf("frame %s wrote %0d ring rows, expected %0d", key_text(key), rows, height));
      if (skipped && count != 1)
        tb_error($sformatf("frame %s gave %0d skip toggles", key_text(key), count));
      if (skipped && toggle_motion[key] != e.moving)
        tb_error($sformatf("skip record of frame %s has MOTION %0d, the model gives %0d", key_text(key),
                           toggle_motion[key], e.moving));

      rejoin = e.joins || (ran && previous_skipped);
      if (rejoin && acks != 1)
        tb_error($sformatf("frame %s: %0d epoch steps with join_frame at it, expected one at the %s", key_text(key),
                           acks, e.joins ? "join" : "run after a skip"));
      if (!rejoin && acks != 0)
        tb_error($sformatf("frame %s: the epoch stepped with join_frame at it, expected none", key_text(key)));
      if (rejoin && !e.joins && up_low.exists(key) && up_low[key] > up_low_max) up_low_max = up_low[key];
      runs += ran;
      skips += skipped;
      rejoins += rejoin && !e.joins;
      previous_skipped = skipped;
    end

    foreach (ack_count[key])
      if (!expected.exists(key)) tb_error($sformatf("epoch stepped with join_frame %s, which is no frame of the case", key_text(key)));
    foreach (toggle_count[key])
      if (!expected.exists(key)) tb_error($sformatf("skip record for frame %s, which is no frame of the case", key_text(key)));
    foreach (rows_seen[key])
      if (!expected.exists(key)) tb_error($sformatf("ring rows for frame %s, which is no frame of the case", key_text(key)));
  endfunction

  // MAIN SEQUENCE

  initial begin
    int seed;
    string test;
    longint timeout_ms;

    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "TEST FAILED: no +case");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_ms=%d", timeout_ms)) timeout_ms = 3000;
    void'($urandom(seed));
    pclk_period = 41667 + $urandom_range(800) - 400;
    if (!read_stimulus({case_dir, "/stimulus.txt"}) || !read_pictures({case_dir, "/pictures.hex"}, 0) ||
        !read_pictures({case_dir, "/binned.hex"}, 1) || !read_expected({case_dir, "/motion.txt"})) begin
      $display("TEST FAILED: case %s unreadable", case_dir);
      $finish;
    end
    tb_note($sformatf("test %s, case %s: %0d segments, %0d frames, PCLK period %0d ps, seed %0d", test, case_dir,
                      segments.size(), frames.size(), pclk_period, seed));
    seeded = 1;
    fork
      begin
        #(timeout_ms * 1ms);
        tb_error($sformatf("time-out after %0d ms", timeout_ms));
        $display("TEST FAILED: time-out");
        $finish;
      end
    join_none

    // Power-on
    #500ns;
    @(posedge clk_core);
    #100ps core_rst_n = 1;
    @(negedge pclk);
    toggle_seen = skip_toggle;
    data_seen = {skip_frame, skip_motion};
    monitors_on = 1;

    foreach (frames[i]) begin
      if (i == 0 || frames[i].segment != frames[i - 1].segment)
        if (i == 0 || segments[frames[i].segment].start == "blank") start_segment(frames[i].segment, i == 0);
      send_frame(i);
    end
    repeat (2000) @(negedge pclk);
    if (pre_key >= 0 && expected.exists(pre_key) && expected[pre_key].whole)
      check_preroll(pre_key, picture_of[pre_key]);
    check_errors_at_end();

    check_verdicts();
    check_core_records();
    tb_note($sformatf("%0d frames ran, %0d skipped, %0d runs after a skip rejoined; %0d skip toggles, %0d with MOTION, latency %0d to %0d PCLK after the last pixel",
                      runs, skips, rejoins, toggles, motion_toggles, latency_min, latency_max));
    tb_note($sformatf("%0d ring rows read, %0d held-slot reads, %0d bad bytes, %0d stub clears, stream_up low at most %0.2f us at a run after a skip",
                      rows_checked, held_reads, bytes_bad, stub_clears, up_low_max / 1.0e6));
    tb_note($sformatf("%0d of %0d skip toggles changed skip_frame or skip_motion on the same PCLK edge",
                      data_with_toggle, toggles));
    tb_note($sformatf("%0d pre-roll frames checked; frames with ENABLE changed at the VSYNC fall ran %0d times, skipped %0d times",
                      pre_checked, either_seen[0], either_seen[1]));
    if (runs == 0 || skips == 0) tb_error("no frame both ran and was skipped in the case");
    if (error_count == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", error_count);
    $finish;
  end

endmodule
