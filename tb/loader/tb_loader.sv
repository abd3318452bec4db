// Weight loader against the flash model and three band answerers.
module tb_loader;
  import aq_tb_pkg::*;

  localparam time CTRL_PERIOD = 20ns;
  localparam time CORE_PERIOD = 11111ps;

  // CLOCKS AND RESETS
  logic clk_ctrl = 0, clk_core = 0;
  logic rst_ctrl_n = 0, rst_core_n = 0;

  always #(CTRL_PERIOD / 2) clk_ctrl = ~clk_ctrl;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // LOADER
  logic        start = 0, image_kind = 0;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_clk;
  logic        load_we, image_valid, head_kind, cfg_valid;
  logic [1:0]  load_target;
  logic [13:0] load_addr;
  logic [31:0] load_data;
  logic [2:0]  load_taken;
  logic [7:0]  cfg_width, cfg_height, status;

  aq_loader u_loader (
      .clk         (clk_ctrl),
      .rst_n       (rst_ctrl_n),
      .start       (start),
      .image_kind  (image_kind),
      .flash_cs_n  (flash_cs_n),
      .flash_mosi  (flash_mosi),
      .flash_miso  (flash_miso),
      .flash_clk   (flash_clk),
      .core_clk    (clk_core),
      .core_rst_n  (rst_core_n),
      .load_we     (load_we),
      .load_target (load_target),
      .load_addr   (load_addr),
      .load_data   (load_data),
      .load_taken  (load_taken),
      .image_valid (image_valid),
      .cfg_width   (cfg_width),
      .cfg_height  (cfg_height),
      .head_kind   (head_kind),
      .cfg_valid   (cfg_valid),
      .status      (status)
  );

  aq_flash_model u_flash (.sclk(flash_clk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // BANDS
  // Each band registers the bus, stores the write a cycle later and answers the cycle after,
  // as an engine band does, with all three flops reset by clk_core's reset.
  bit [31:0] stored [3][int];
  int writes [3] = '{0, 0, 0};

  for (genvar band = 0; band < 3; band++) begin : g_band
    logic        bus_we;
    logic [1:0]  bus_target;
    logic [13:0] bus_addr;
    logic [31:0] bus_data;

    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        bus_we            <= 1'b0;
        load_taken[band]  <= 1'b0;
      end else begin
        bus_we            <= load_we;
        load_taken[band]  <= bus_we;
      end

    always @(posedge clk_core) begin
      if (bus_we && rst_core_n) begin
        stored[band][{bus_target, bus_addr}] = bus_data;
        writes[band]++;
      end
      bus_target <= load_target;
      bus_addr   <= load_addr;
      bus_data   <= load_data;
    end
  end

  // EXPECTED CONTENTS
  byte unsigned image[$];
  bit [31:0] expected[int];

  function automatic int u16_at(int offset);
    return int'(image[offset]) | (int'(image[offset + 1]) << 8);
  endfunction

  // Every word after the header and before the CRC goes to its section at its word index.
  function automatic void expect_sections();
    int layers = image[7];
    int ends[4];
    int offset = 64;
    ends[0] = 64 + 32 * layers;
    ends[1] = ends[0] + 32 * u16_at(8);
    ends[2] = ends[1] + 8 * u16_at(10);
    ends[3] = ends[2] + u16_at(12);
    for (int target = 0; target < 4; target++) begin
      for (int index = 0; offset < ends[target]; index++, offset += 4)
        expected[{target[1:0], index[13:0]}] = {image[offset + 3], image[offset + 2],
                                                 image[offset + 1], image[offset]};
    end
  endfunction

  // PLANTED VALUES
  // A list such as weight:first:-128,shift:last:43,bias:3:-1073741825 writes each value into
  // the image, which is then sealed again with its CRC so that only the value can be refused.
  function automatic void split(string text, byte separator, ref string parts[$]);
    int from = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == separator) begin
        parts.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic longint signed_value(string text);
    if (text.len() > 1 && text[0] == "-") return -longint'(text.substr(1, text.len() - 1).atoi());
    return longint'(text.atoi());
  endfunction

  function automatic void plant_values(string list);
    string plants[$], fields[$];
    int weights_at = 64 + 32 * image[7];
    int params_at = weights_at + 32 * u16_at(8);
    int head_at = params_at + 8 * u16_at(10);
    split(list, ",", plants);
    foreach (plants[p]) begin
      int count, index, offset, size;
      longint value;
      split(plants[p], ":", fields);
      if (fields.size() != 3) $fatal(1, "TEST FAILED: plant %s is not section:position:value", plants[p]);
      case (fields[0])
        "weight": begin count = 32 * u16_at(8); offset = weights_at; size = 1; end
        "shift":  begin count = u16_at(10); offset = params_at + 6; size = 1; end
        "bias":   begin count = u16_at(12) >= 48 ? 4 : 0; offset = head_at + 32; size = 4; end
        default:  $fatal(1, "TEST FAILED: no section %s to plant in", fields[0]);
      endcase
      index = fields[1] == "first" ? 0 : fields[1] == "last" ? count - 1 : fields[1].atoi();
      if (index < 0 || index >= count)
        $fatal(1, "TEST FAILED: %s has no position %s in this image", fields[0], fields[1]);
      offset += (fields[0] == "shift" ? 8 : size) * index;
      value = signed_value(fields[2]);
      for (int b = 0; b < size; b++) image[offset + b] = value[8 * b +: 8];
      tb_note($sformatf("planted %0d as %s %0d at byte %0d", value, fields[0], index, offset));
    end
    begin
      bit [31:0] crc = crc32(image, image.size() - 4);
      for (int b = 0; b < 4; b++) image[image.size() - 4 + b] = crc[8 * b +: 8];
    end
  endfunction

  // CORE RESETS DURING THE LOAD
  // A reset on a presented write drops it and the load starts again. A reset between two
  // writes only pauses the load.
  string core_event = "none";
  int event_after = 200;
  int dropped_seen = 0;

  always @(posedge clk_ctrl)
    if (rst_ctrl_n && u_loader.answer_dropped) dropped_seen++;

  initial begin
    string path, plants;
    int expect_cause, kind;
    realtime limit;

    if (!$value$plusargs("image=%s", path)) $fatal(1, "TEST FAILED: no +image");
    if (!$value$plusargs("cause=%d", expect_cause)) expect_cause = 0;
    if (!$value$plusargs("kind=%d", kind)) kind = 0;
    void'($value$plusargs("core_event=%s", core_event));
    if (!read_byte_file(path, image)) $fatal(1, "TEST FAILED: cannot read %s", path);
    if ($value$plusargs("plant=%s", plants)) plant_values(plants);
    image_kind = kind[0];
    u_flash.image = image;
    u_flash.base = (kind != 0) ? 32'h44_0000 : 32'h40_0000;
    u_flash.enabled = 1;
    expect_sections();

    #200ns;
    rst_core_n = 1;
    #100ns;
    rst_ctrl_n = 1;

    if (core_event != "none") begin
      repeat (event_after) @(posedge load_we);
      if (core_event == "between") begin
        repeat (8) @(posedge clk_core);
        if (load_we || u_loader.answer_wait != 0) tb_error("a write is in flight at the pause");
      end
      #1ns;
      rst_core_n = 0;
      repeat (50) @(posedge clk_core);
      #1ns;
      rst_core_n = 1;
    end

    limit = $time + 60ms;
    wait (status[1] || status[2] || $time > limit);
    #1us;
    tb_note($sformatf("loader status %02x after %0.2f ms, %0d flash reads, %0d dropped answers",
                      status, $time / 1.0e9, u_flash.reads, dropped_seen));

    // OUTCOME
    if (expect_cause != 0) begin
      if (!status[2] || status[7:4] != 4'(expect_cause))
        tb_error($sformatf("expected refusal with cause %0d, status %02x", expect_cause, status));
      if (cfg_valid || image_valid) tb_error("image valid after a refusal");
    end else begin
      if (!status[1] || status[2]) tb_error($sformatf("image not loaded, status %02x", status));
      if (!cfg_valid || !image_valid) tb_error("cfg_valid or image_valid low after the load");
      if (head_kind != image_kind) tb_error("head kind differs from the image kind");
      if (cfg_width != 8'(u16_at(72)) || cfg_height != 8'(u16_at(74)))
        tb_error($sformatf("window %0dx%0d after the load, the image's layer 0 takes %0dx%0d", cfg_width,
                           cfg_height, u16_at(72), u16_at(74)));
      for (int band = 0; band < 3; band++) begin
        if (stored[band].size() != expected.size())
          tb_error($sformatf("band %0d holds %0d words, the image has %0d", band,
                             stored[band].size(), expected.size()));
        foreach (expected[key])
          if (!stored[band].exists(key) || stored[band][key] != expected[key]) begin
            tb_error($sformatf("band %0d: target %0d word %0d differs", band, key[15:14], key[13:0]));
            break;
          end
      end
    end

    if (core_event == "write" && (dropped_seen != 1 || u_flash.reads != 2))
      tb_error($sformatf("a write met the reset: %0d dropped answers and %0d flash reads, expected 1 and 2",
                         dropped_seen, u_flash.reads));
    if (core_event != "write" && (dropped_seen != 0 || u_flash.reads != 1))
      tb_error($sformatf("%0d dropped answers and %0d flash reads, expected 0 and 1", dropped_seen,
                         u_flash.reads));

    if (error_count == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
