// Weight loader that reads, checks and stores the weight image of the configuration flash.

module aq_loader #(
    parameter int   TIMEOUT_CYCLES  = 4_194_304   // 84 ms of clk_ctrl, about eight loads
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        image_kind,   // head kind of the core, constant
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_clk,
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic        load_we,
    output logic [1:0]  load_target,
    output logic [13:0] load_addr,
    output logic [31:0] load_data,
    input  logic [2:0]  load_taken,
    output logic        image_valid,
    output logic [7:0]  cfg_width,
    output logic [7:0]  cfg_height,
    output logic        head_kind,
    output logic        cfg_valid,
    output logic [7:0]  status
);

  localparam logic [7:0]  FAST_READ  = 8'h0B;
  localparam int          RING_LIMIT = 28672;
  localparam int          TAIL_LIMIT = 3_000_000;

  wire [23:0] image_base = image_kind ? 24'h440000 : 24'h400000;
  wire [15:0] head_size  = image_kind ? 16'd0 : 16'd48;

  typedef enum logic [3:0] {
    CAUSE_NONE    = 4'd0,
    CAUSE_MAGIC   = 4'd1,
    CAUSE_VERSION = 4'd2,
    CAUSE_KIND    = 4'd3,
    CAUSE_LENGTH  = 4'd4,
    CAUSE_CRC     = 4'd5,
    CAUSE_BOUND   = 4'd6,
    CAUSE_TIMEOUT = 4'd7,
    CAUSE_OVERLAP = 4'd8,
    CAUSE_TAIL    = 4'd9,
    CAUSE_PITCH   = 4'd10,
    CAUSE_RANGE   = 4'd11
  } cause_t;

  typedef enum logic [3:0] {
    IDLE, WAKE, GAP, COMMAND, READ, HEADER, ENTRY, FINISH, PUBLISH, DONE, REFUSED
  } state_t;

  state_t state;
  cause_t cause;

  // CORE RESET SEEN FROM CLK_CTRL
  // The core reset clears core_seen at any moment, so it passes two more flops before
  // logic reads it.
  logic core_seen;
  logic core_alive;

  aq_reset_sync u_core_seen (.clk(clk), .arst_n(core_rst_n), .rst_n(core_seen));
  aq_sync u_core_sync (.clk(clk), .in(core_seen), .out(core_alive));

  // LOAD REQUESTS
  // The start pulse comes from the host unit's region and is registered first.
  logic want_load, write_dropped, start_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) start_seen <= 1'b0;
    else        start_seen <= start;

  wire begin_load = want_load && core_alive;

  // SPI BYTE ENGINE
  // In the data phase the engine runs on into the next byte unless the sequence must pause,
  // so bytes follow each other every 16 clk_ctrl cycles.
  logic       spi_start, spi_busy, spi_done, spi_chain;
  logic [3:0] spi_phase;
  logic [7:0] spi_tx, tx_shift, rx_shift;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spi_busy   <= 1'b0;
      spi_done   <= 1'b0;
      spi_phase  <= '0;
      flash_clk  <= 1'b0;
      flash_mosi <= 1'b0;
    end else begin
      spi_done <= 1'b0;
      if (begin_load) begin
        spi_busy  <= 1'b0;
        flash_clk <= 1'b0;
      end else if (spi_start) begin
        spi_busy   <= 1'b1;
        spi_phase  <= '0;
        flash_mosi <= spi_tx[7];
      end else if (spi_busy) begin
        spi_phase <= spi_phase + 4'd1;
        flash_clk <= ~spi_phase[0];
        if (spi_phase[0]) flash_mosi <= tx_shift[6];
        if (spi_phase == 4'd15) begin
          spi_busy <= spi_chain;
          spi_done <= 1'b1;
        end
      end
    end

  // MISO is taken on the edge that makes the next falling edge of MCLK, a full MCLK period
  // after the flash launched the bit.
  always_ff @(posedge clk) begin
    if (spi_start)                     tx_shift <= spi_tx;
    else if (spi_busy && spi_phase[0]) tx_shift <= tx_shift << 1;

    if (spi_busy && spi_phase[0]) rx_shift <= {rx_shift[6:0], flash_miso};
  end

  // IMAGE POSITION
  logic [16:0] position;                     // index of the byte in rx_shift at spi_done
  logic [16:0] table_end, weights_end, params_end, head_end, image_end;
  logic        ends_known;

  wire in_header  = position < 17'd64;
  wire in_table   = !in_header && position < table_end;
  wire in_weights = !in_header && !in_table && position < weights_end;
  wire in_params  = !in_header && !in_table && !in_weights && position < params_end;
  wire in_crc     = ends_known && !in_header && position >= head_end;
  wire in_head    = !in_header && !in_table && !in_weights && !in_params && !in_crc;
  wire [1:0] section = in_table ? 2'd0 : in_weights ? 2'd1 : in_params ? 2'd2 : 2'd3;
  wire byte_in    = state == READ && spi_done;

  // CRC
  logic [31:0] crc, stored_crc;

  aq_crc32 u_crc (
      .clk    (clk),
      .clear  (begin_load),
      .enable (byte_in && !in_crc),
      .data   (rx_shift),
      .crc    (crc)
  );

  // HEADER FIELDS
  logic [31:0] magic, image_length;
  logic [15:0] version, weight_words, param_entries, head_bytes;
  logic [7:0]  header_kind, layer_count;

  always_ff @(posedge clk)
    if (byte_in && in_header)
      case (position[5:0])
        6'd0, 6'd1, 6'd2, 6'd3:     magic <= {rx_shift, magic[31:8]};
        6'd4, 6'd5:                 version <= {rx_shift, version[15:8]};
        6'd6:                       header_kind <= rx_shift;
        6'd7:                       layer_count <= rx_shift;
        6'd8, 6'd9:                 weight_words <= {rx_shift, weight_words[15:8]};
        6'd10, 6'd11:               param_entries <= {rx_shift, param_entries[15:8]};
        6'd12, 6'd13:               head_bytes <= {rx_shift, head_bytes[15:8]};
        6'd16, 6'd17, 6'd18, 6'd19: image_length <= {rx_shift, image_length[31:8]};
        default: ;
      endcase

  wire [16:0] table_bytes   = {7'd0, layer_count[4:0], 5'd0};
  wire [16:0] weights_bytes = {weight_words[11:0], 5'd0};
  wire [16:0] params_bytes  = {4'd0, param_entries[9:0], 3'd0};

  cause_t header_cause;

  always_comb
    if (magic != 32'h574E5141)                           header_cause = CAUSE_MAGIC;   // "AQNW"
    else if (version != 16'd1)                           header_cause = CAUSE_VERSION;
    else if (header_kind != {7'd0, image_kind})          header_cause = CAUSE_KIND;
    else if (layer_count == 8'd0 || layer_count > 8'd16
          || weight_words > 16'd1024
          || param_entries > 16'd512)                    header_cause = CAUSE_BOUND;
    else if (head_bytes != head_size
          || image_length != {15'd0, image_end})         header_cause = CAUSE_LENGTH;
    else                                                 header_cause = CAUSE_NONE;

  // LAYER TABLE FIELDS
  logic [7:0]  kernel, stride, slots;
  logic        last_flag;
  logic [15:0] cin, cout, width_in, height_in, width_out, height_out;
  logic [15:0] weight_base, layer_words, param_base, ring_base, row_bytes;
  logic [4:0]  layer;
  logic [15:0] prev_cout, prev_width, prev_height;
  logic [7:0]  prev_slots;
  logic [7:0]  width_first, height_first;   // layer 0 window, kept from its entry

  always_ff @(posedge clk)
    if (byte_in && in_table)
      case (position[4:0])
        5'd0:         kernel <= rx_shift;
        5'd1:         stride <= rx_shift;
        5'd2:         last_flag <= rx_shift[1];
        5'd3:         slots <= rx_shift;
        5'd4, 5'd5:   cin <= {rx_shift, cin[15:8]};
        5'd6, 5'd7:   cout <= {rx_shift, cout[15:8]};
        5'd8, 5'd9:   width_in <= {rx_shift, width_in[15:8]};
        5'd10, 5'd11: height_in <= {rx_shift, height_in[15:8]};
        5'd12, 5'd13: width_out <= {rx_shift, width_out[15:8]};
        5'd14, 5'd15: height_out <= {rx_shift, height_out[15:8]};
        5'd16, 5'd17: weight_base <= {rx_shift, weight_base[15:8]};
        5'd18, 5'd19: layer_words <= {rx_shift, layer_words[15:8]};
        5'd20, 5'd21: param_base <= {rx_shift, param_base[15:8]};
        5'd22, 5'd23: ring_base <= {rx_shift, ring_base[15:8]};
        5'd24, 5'd25: row_bytes <= {rx_shift, row_bytes[15:8]};
        default: ;
      endcase

  // ENTRY CHECK
  // Products and the pitch division are formed one bit a cycle, which keeps multipliers out of
  // the loader. The entry is judged at CHECK_STEP.
  localparam logic [4:0] CHECK_STEP = 5'd24;

  logic [4:0]  step;
  logic [23:0] row_product, ring_product;

  wire        first_layer = layer == 5'd0;
  wire        last_layer  = layer == layer_count[4:0] - 5'd1;
  wire [19:0] taps        = kernel == 8'd3 ? {cin, 3'd0} + {4'd0, cin} : {4'd0, cin};
  wire [20:0] words_need  = cout > 16'd32 ? {taps, 1'b0} : {1'b0, taps};
  wire [15:0] width_next  = stride == 8'd2 ? (width_in + 16'd1) >> 1 : width_in;
  wire [15:0] height_next = stride == 8'd2 ? (height_in + 16'd1) >> 1 : height_in;
  wire [8:0]  slots_need  = 9'(kernel) + 9'(stride) - 9'd1;
  wire        head_fits   = image_kind ? cout >= 16'd5 : cout <= 16'd8;

  wire shape_ok =
       (kernel == 8'd1 || kernel == 8'd3) && (stride == 8'd1 || stride == 8'd2)
    && (first_layer ? cin == 16'd3 && width_in != 16'd0 && width_in <= 16'd160
                      && height_in != 16'd0 && height_in <= 16'd120 && height_in[2:0] == 3'd0
                    : cin == prev_cout && width_in == prev_width && height_in == prev_height
                      && 9'(prev_slots) >= slots_need)
    && taps <= 20'd576
    && width_out == width_next && height_out == height_next
    && last_flag == last_layer
    && (last_layer ? cout != 16'd0 && cout <= 16'd32 && slots == 8'd0 && head_fits
                   : (cout == 16'd32 || cout == 16'd64) && slots != 8'd0
                     && {8'd0, row_bytes} == row_product);

  wire stores_ok = {5'd0, layer_words} == words_need
                && 17'(weight_base) + 17'(layer_words) <= 17'(weight_words)
                && 17'(param_base) + 17'(cout) <= 17'(param_entries)
                && (last_layer || (!ring_base[0]
                                   && 24'(ring_base) + ring_product <= 24'(RING_LIMIT)));

  wire entry_ok = shape_ok && stores_ok;

  // Tail work. The first output row of a layer that depends on the frame's last binned row is
  // ceil((d - p) / s), where d is that row for its input, and the layer adds its rows from there
  // times W_out * Cout * k * k * Cin.
  logic [7:0]  tail_row;                    // d of the next layer
  logic [16:0] rows_taps;
  logic [31:0] layer_tail, tail_sum;

  wire [7:0] depend_row = first_layer ? height_in[7:0] - 8'd1 : tail_row;
  wire [8:0] depend_in  = {1'b0, depend_row} - {8'd0, kernel == 8'd3};
  wire [7:0] tail_first = depend_in[8] ? 8'd0 : stride == 8'd2 ? 8'((depend_in + 9'd1) >> 1)
                                                               : depend_in[7:0];
  wire [7:0] tail_rows  = tail_first >= height_out[7:0] ? 8'd0 : height_out[7:0] - tail_first;
  wire [32:0] tail_next = {1'b0, tail_sum} + {1'b0, layer_tail};

  // Ring overlap. The rings of the layers before are kept as [low, high) and scanned one a
  // cycle from step 8, once this layer's ring size is known.
  logic [15:0] ring_low  [16];
  logic [23:0] ring_high [16];
  logic        ring_clash;

  wire [3:0]  scan       = 4'(step - 5'd8);
  wire [23:0] ring_end   = 24'(ring_base) + ring_product;
  wire        scan_live  = step >= 5'd8 && {1'b0, scan} < layer && !last_layer;

  // Locate cell pitch. P = 4 * W_in / W_grid must divide exactly, be even and give
  // P * H_grid = 4 * H_in, where W_in and H_in belong to layer 0.
  logic [9:0]  pitch_dividend, pitch;
  logic [9:0]  pitch_remainder;
  logic [16:0] pitch_product;

  wire [7:0]  grid_width  = width_out[7:0];
  wire [7:0]  grid_height = height_out[7:0];
  wire [7:0]  input_width = first_layer ? width_in[7:0] : width_first;
  wire [7:0]  input_height = first_layer ? height_in[7:0] : height_first;
  wire [10:0] pitch_trial = {pitch_remainder, pitch_dividend[9]} - {3'd0, grid_width};
  wire        pitch_ok    = pitch_remainder == 10'd0 && !pitch[0]
                         && pitch_product == 17'({input_height, 2'b00});

  wire overlap_ok = !ring_clash;
  wire tail_ok    = !tail_next[32] && tail_next[31:0] <= 32'(TAIL_LIMIT);
  wire pitch_pass = !image_kind || !last_layer || pitch_ok;

  always_ff @(posedge clk)
    if (state != ENTRY) begin
      step            <= '0;
      row_product     <= '0;
      ring_product    <= '0;
      rows_taps       <= '0;
      layer_tail      <= '0;
      ring_clash      <= 1'b0;
      pitch_dividend  <= {input_width, 2'b00};
      pitch           <= '0;
      pitch_remainder <= '0;
      pitch_product   <= '0;
    end else if (step != CHECK_STEP) begin
      step <= step + 5'd1;

      if (step < 5'd8) begin
        if (width_out[{1'b0, step[2:0]}])
          row_product <= row_product + (24'(cout[6:0]) << step[2:0]);
        if (slots[step[2:0]])
          ring_product <= ring_product + (24'(row_bytes) << step[2:0]);
        if (tail_rows[step[2:0]])
          rows_taps <= rows_taps + (17'(taps) << step[2:0]);
      end else if (step < 5'd22) begin
        if (row_product[{1'b0, scan}])
          layer_tail <= layer_tail + (32'(rows_taps) << scan);
      end

      if (scan_live && 24'(ring_base) < ring_high[scan] && 24'(ring_low[scan]) < ring_end)
        ring_clash <= 1'b1;

      if (step < 5'd10) begin
        pitch_dividend <= {pitch_dividend[8:0], 1'b0};
        if (!pitch_trial[10]) begin
          pitch_remainder <= pitch_trial[9:0];
          pitch           <= {pitch[8:0], 1'b1};
        end else begin
          pitch_remainder <= {pitch_remainder[8:0], pitch_dividend[9]};
          pitch           <= {pitch[8:0], 1'b0};
        end
      end else if (step < 5'd18) begin
        if (grid_height[3'(step - 5'd10)])
          pitch_product <= pitch_product + (17'(pitch) << 3'(step - 5'd10));
      end
    end

  always_ff @(posedge clk) begin
    if (begin_load) tail_sum <= '0;
    else if (state == ENTRY && step == CHECK_STEP && entry_ok) tail_sum <= tail_next[31:0];

    if (state == ENTRY && step == CHECK_STEP && entry_ok) begin
      tail_row               <= tail_first;
      ring_low[layer[3:0]]   <= ring_base;
      ring_high[layer[3:0]]  <= ring_end;
    end
  end

  // Classify head weights past the last layer's channels must be zero.
  logic [5:0] head_offset;
  logic       head_weight_stray;

  always_ff @(posedge clk)
    if (begin_load) begin
      head_offset       <= '0;
      head_weight_stray <= 1'b0;
    end else if (byte_in && in_head && !head_offset[5]) begin
      head_offset <= head_offset + 6'd1;
      if ({1'b0, head_offset[2:0]} >= prev_cout[3:0] && rx_shift != 8'd0)
        head_weight_stray <= !image_kind;
    end

  // VALUE RANGES
  // A weight byte of 0x80, a shift n above 42 or a head bias beyond 2^30 is only marked here, and
  // the image is refused after its CRC has passed, so a corrupted image still reports cause 5.
  logic value_stray;
  logic bias_low_set;   // a lower byte of this head bias is nonzero

  wire weight_stray = in_weights && rx_shift == 8'h80;
  wire shift_stray  = in_params && position[2:0] == 3'd6 && rx_shift > 8'd42;
  // Top bits 10 lie below -2^30, and top bits 01 above 2^30 unless every lower bit is zero.
  wire bias_stray   = in_head && head_offset[5] && position[1:0] == 2'd3
                   && (rx_shift[7:6] == 2'b10
                       || (rx_shift[7:6] == 2'b01 && (bias_low_set || rx_shift[5:0] != 6'd0)));

  always_ff @(posedge clk) begin
    if (begin_load) value_stray <= 1'b0;
    else if (byte_in && (weight_stray || shift_stray || bias_stray)) value_stray <= 1'b1;

    if (byte_in) bias_low_set <= (position[1:0] != 2'd0 && bias_low_set) || rx_shift != 8'd0;
  end

  // LOAD BUS, CLK_CTRL SIDE
  // The toggles and the data held with them take no domain reset, so a write in flight when
  // either side is reset completes once, or comes back with the dropped flag.
  logic        req_toggle, ack_toggle, ack_dropped, ack_sync, ack_seen, presenting;
  logic        dropped_seen;   // ack_dropped, taken on clk_ctrl
  logic [31:0] bus_data;
  logic [13:0] bus_addr;
  logic [1:0]  bus_target;
  logic        word_ready, req_pending;
  logic [23:0] word;   // the bytes of a word ahead of its last
  logic [31:0] word_hold;
  logic [13:0] section_words, word_addr;
  logic [1:0]  word_target, last_section;

  initial begin
    req_toggle  = 1'b0;
    ack_toggle  = 1'b0;
    ack_dropped = 1'b0;
    ack_seen    = 1'b0;
    dropped_seen = 1'b0;
    presenting  = 1'b0;
    bus_data    = '0;
    bus_addr    = '0;
    bus_target  = '0;
  end

  aq_sync u_ack_sync (.clk(clk), .in(ack_toggle), .out(ack_sync));

  wire bus_idle  = req_toggle == ack_sync && !req_pending;
  wire issue     = word_ready && bus_idle && core_alive;
  wire word_done = byte_in && !in_header && !in_crc && position[1:0] == 2'd3;
  wire [13:0] word_index = section != last_section ? 14'd0 : section_words;

  // The data is set a cycle ahead of the toggle, so it has settled when clk_core sees the toggle.
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
    if (req_toggle != ack_sync) dropped_seen <= ack_dropped;
    if (req_pending) req_toggle <= ~req_toggle;
    if (issue) begin
      bus_data   <= word_hold;
      bus_target <= word_target;
      bus_addr   <= word_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      req_pending <= 1'b0;
      word_ready  <= 1'b0;
    end else begin
      req_pending <= issue;
      if (begin_load || issue) word_ready <= 1'b0;
      else if (word_done)      word_ready <= 1'b1;
    end

  // The dropped flag is read once the acknowledge has passed the synchronizer. It comes from
  // the middle band, so it is taken in a register while the write is outstanding, last on the
  // edge on which the acknowledge leaves the synchronizer, when it has settled for a cycle.
  wire answer_dropped = ack_sync != ack_seen && dropped_seen;

  always_ff @(posedge clk) begin
    if (byte_in)   word <= {rx_shift, word[23:8]};
    if (word_done) word_hold <= {rx_shift, word};

    if (begin_load) begin
      section_words <= '0;
      last_section  <= 2'd0;
    end else if (word_done) begin
      word_target   <= section;
      word_addr     <= word_index;
      last_section  <= section;
      section_words <= word_index + 14'd1;
    end
  end

  // SEQUENCE
  logic [2:0]  command_count;
  logic [3:0]  gap;
  logic [22:0] elapsed;

  wire read_stall = spi_busy || spi_done || spi_start || (word_ready && position[1:0] == 2'd3);

  // The byte in flight is byte position; the next one may follow at once unless this one ends a
  // check or the image, or the next one would complete a word while the last one still waits.
  assign spi_chain = state == READ && !want_load && position != 17'd63
                  && !(in_table && position[4:0] == 5'd31)
                  && !(in_crc && position == image_end - 17'd1)
                  && !(word_ready && position[1:0] == 2'd2);
  wire spi_idle   = !spi_busy && !spi_start && !spi_done;
  wire active     = state != IDLE && state != DONE && state != REFUSED;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      cause         <= CAUSE_NONE;
      want_load     <= 1'b1;
      write_dropped <= 1'b0;
      flash_cs_n    <= 1'b1;
      spi_start     <= 1'b0;
      spi_tx        <= '0;
      command_count <= '0;
      gap           <= '0;
      elapsed       <= '0;
      position      <= '0;
      layer         <= '0;
      ends_known    <= 1'b0;
      cfg_valid     <= 1'b0;
      cfg_width     <= '0;
      cfg_height    <= '0;
      head_kind     <= 1'b0;
    end else begin
      spi_start <= 1'b0;
      if (start_seen || answer_dropped) want_load <= 1'b1;
      if (answer_dropped)          write_dropped <= 1'b1;

      if (begin_load) begin
        state         <= WAKE;
        want_load     <= 1'b0;
        write_dropped <= 1'b0;
        cause         <= CAUSE_NONE;
        cfg_valid     <= 1'b0;
        flash_cs_n    <= 1'b1;
        command_count <= '0;
        gap           <= '0;
        elapsed       <= '0;
        position      <= '0;
        layer         <= '0;
        ends_known    <= 1'b0;
      end else if (active && elapsed == 23'(TIMEOUT_CYCLES)) begin
        cause      <= CAUSE_TIMEOUT;
        flash_cs_n <= 1'b1;
        state      <= REFUSED;
      end else begin
        // The time-out counts only while clk_core is up, so a clk_core reset pauses the load.
        if (active && core_alive) elapsed <= elapsed + 23'd1;

        case (state)
          // A byte of clocks with CS# high settles the USRMCLK path before the first command.
          WAKE: begin
            if (spi_idle && gap == 4'd0) begin
              spi_tx    <= 8'h00;
              spi_start <= 1'b1;
              gap       <= 4'd1;
            end else if (spi_done) begin
              gap   <= '0;
              state <= GAP;
            end
          end

          GAP: begin
            gap <= gap + 4'd1;
            if (gap == 4'd15) begin
              flash_cs_n <= 1'b0;
              state      <= COMMAND;
            end
          end

          // Command, three address bytes and one dummy byte.
          COMMAND: begin
            if (spi_idle && command_count == 3'd5) begin
              state <= READ;
            end else if (spi_idle) begin
              case (command_count)
                3'd0:    spi_tx <= FAST_READ;
                3'd1:    spi_tx <= image_base[23:16];
                3'd2:    spi_tx <= image_base[15:8];
                3'd3:    spi_tx <= image_base[7:0];
                default: spi_tx <= 8'h00;
              endcase
              spi_start     <= 1'b1;
              command_count <= command_count + 3'd1;
            end
          end

          READ: begin
            if (spi_done) begin
              position <= position + 17'd1;
              if (position == 17'd63)                           state <= HEADER;
              else if (in_table && position[4:0] == 5'd31)      state <= ENTRY;
              else if (in_crc && position == image_end - 17'd1) state <= FINISH;
            end else if (!read_stall) begin
              spi_tx    <= 8'h00;
              spi_start <= 1'b1;
            end
          end

          HEADER: begin
            if (!ends_known) begin
              ends_known <= 1'b1;
            end else if (header_cause != CAUSE_NONE) begin
              cause      <= header_cause;
              flash_cs_n <= 1'b1;
              state      <= REFUSED;
            end else begin
              state <= READ;
            end
          end

          ENTRY: begin
            if (step == CHECK_STEP) begin
              if (!entry_ok || !overlap_ok || !tail_ok || !pitch_pass) begin
                if (!entry_ok)        cause <= CAUSE_BOUND;
                else if (!overlap_ok) cause <= CAUSE_OVERLAP;
                else if (!tail_ok)    cause <= CAUSE_TAIL;
                else                  cause <= CAUSE_PITCH;
                flash_cs_n <= 1'b1;
                state      <= REFUSED;
              end else begin
                layer <= layer + 5'd1;
                state <= READ;
              end
            end
          end

          // The last write must have landed before the image is declared valid.
          FINISH: begin
            flash_cs_n <= 1'b1;
            if (!word_ready && bus_idle) begin
              if (crc != stored_crc) begin
                cause <= CAUSE_CRC;
                state <= REFUSED;
              end else if (head_weight_stray) begin
                cause <= CAUSE_BOUND;
                state <= REFUSED;
              end else if (value_stray) begin
                cause <= CAUSE_RANGE;
                state <= REFUSED;
              end else if (!write_dropped) begin
                cfg_width  <= width_first;
                cfg_height <= height_first;
                head_kind  <= header_kind[0];
                state      <= PUBLISH;
              end
            end
          end

          PUBLISH: begin
            cfg_valid <= 1'b1;
            state     <= DONE;
          end

          default: ;
        endcase
      end
    end

  // SECTION ENDS AND ENTRY HISTORY
  always_ff @(posedge clk) begin
    if (byte_in && in_crc) stored_crc <= {rx_shift, stored_crc[31:8]};

    if (state == HEADER && !ends_known) begin
      table_end   <= 17'd64 + table_bytes;
      weights_end <= 17'd64 + table_bytes + weights_bytes;
      params_end  <= 17'd64 + table_bytes + weights_bytes + params_bytes;
      head_end    <= 17'd64 + table_bytes + weights_bytes + params_bytes + {1'b0, head_bytes};
      image_end   <= 17'd68 + table_bytes + weights_bytes + params_bytes + {1'b0, head_bytes};
    end

    if (state == ENTRY && step == CHECK_STEP && entry_ok) begin
      if (first_layer) begin
        width_first  <= width_in[7:0];
        height_first <= height_in[7:0];
      end
      prev_cout   <= cout;
      prev_width  <= width_out;
      prev_height <= height_out;
      prev_slots  <= slots;
    end
  end

  // LOAD BUS, CLK_CORE SIDE
  logic req_sync, core_up, image_sync;
  logic [3:0] answer_wait;
  logic [2:0] taken_in;      // load_taken of each band, registered as it arrives
  logic [2:0] taken_seen;

  initial answer_wait = '0;

  aq_reset_sync u_core_up (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_up));
  aq_sync u_req_sync (.clk(core_clk), .in(req_toggle), .out(req_sync));
  aq_sync u_image_sync (.clk(core_clk), .in(cfg_valid), .out(image_sync));

  // The acknowledge is formed four cycles after the bands register the write, and carries the
  // dropped flag unless all three heads answered with load_taken.
  wire request = req_sync != ack_toggle && !presenting && answer_wait == 4'd0;

  always_ff @(posedge core_clk) begin
    presenting  <= request;
    answer_wait <= {answer_wait[2:0], presenting};
    if (answer_wait[3]) begin
      ack_toggle  <= ~ack_toggle;
      ack_dropped <= taken_seen != 3'b111;
    end
  end

  // The collected answers are cleared by the clk_core reset itself, not at the next edge, so a
  // reset that asserts after the heads have answered still drops the write.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) taken_in <= '0;
    else             taken_in <= load_taken;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)  taken_seen <= '0;
    else if (request) taken_seen <= '0;
    else              taken_seen <= taken_seen | taken_in;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      load_we     <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      load_we     <= request && core_up;
      image_valid <= image_sync;
    end

  always_ff @(posedge core_clk)
    if (request) begin
      load_target <= bus_target;
      load_addr   <= bus_addr;
      load_data   <= bus_data;
    end

  // STATUS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) status <= '0;
    else        status <= {cause, 1'b0, state == REFUSED, state == DONE, active || want_load};

endmodule
