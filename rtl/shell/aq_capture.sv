// Sensor capture unit that bins each frame 4x4 into the dual-clock input ring of its engine.

module aq_capture (
    input  logic        pclk,
    input  logic        pclk_reset,
    input  logic [7:0]  pix_d,
    input  logic        pix_href,
    input  logic        pix_vsync,
    input  logic [7:0]  cfg_width,
    input  logic [7:0]  cfg_height,
    input  logic        cfg_valid,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [10:0] ring_addr,
    output logic [7:0]  ring_data,
    output logic [3:0]  ring_rows,
    input  logic [3:0]  ring_free,
    output logic        stream_up,
    output logic [3:0]  stream_epoch,
    input  logic [3:0]  stream_epoch_ack,
    output logic [15:0] join_frame,
    output logic        pre_valid,
    output logic [7:0]  pre_data,
    output logic        pre_sof,
    output logic [15:0] pre_frame,
    output logic [15:0] frame_count,
    output logic [3:0]  error_sticky,
    input  logic        motion_enable,
    input  logic [1:0]  motion_shift,
    input  logic        motion_range,
    output logic        skip_toggle,
    output logic [15:0] skip_frame,
    output logic        skip_motion
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RESETS
  logic rst_n;       // PCLK domain, released on PCLK
  logic core_seen;   // clears at once with the core reset
  logic core_ok;     // core out of reset, seen on PCLK

  aq_reset_sync u_reset (.clk(pclk), .arst_n(~pclk_reset), .rst_n(rst_n));

  // The core reset clears core_seen at any moment, so it passes two more flops before
  // logic reads it.
  aq_reset_sync u_core_seen (.clk(pclk), .arst_n(core_rst_n), .rst_n(core_seen));
  aq_sync u_core_sync (.clk(pclk), .in(core_seen), .out(core_ok));

  // CORE TO PCLK CROSSINGS
  logic [3:0] ack_core, free_core, free_gray_core;   // free_core is the engine's ring_free, registered
  logic [3:0] ack_sync, ack_last, ack_stable;
  logic [3:0] free_sync;
  logic       cfg_sync;

  aq_sync #(.WIDTH(4)) u_ack_sync (.clk(pclk), .in(ack_core), .out(ack_sync));
  aq_sync #(.WIDTH(4)) u_free_sync (.clk(pclk), .in(free_gray_core), .out(free_sync));
  aq_sync u_cfg_sync (.clk(pclk), .in(cfg_valid), .out(cfg_sync));

  // The acknowledge can jump by more than one, so take it only after two equal samples.
  always_ff @(posedge pclk) begin
    ack_last <= ack_sync;
    if (ack_sync == ack_last) ack_stable <= ack_sync;
  end

  wire [3:0] free_count = from_gray(free_sync);

  // MOTION CONTROL
  logic       enable_seen;
  logic [1:0] shift;
  logic       range;

  aq_sync u_enable_sync (.clk(pclk), .in(motion_enable), .out(enable_seen));

  // SHIFT and RANGE change only while ENABLE is low, and they are taken only while its
  // synchronized copy is low, so they have settled by the time it is seen high.
  always_ff @(posedge pclk)
    if (!enable_seen) begin
      shift <= motion_shift;
      range <= motion_range;
    end

  // WINDOW
  logic       cfg_on;
  logic [7:0] width_q, height_q;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) cfg_on <= 1'b0;
    else        cfg_on <= cfg_sync;

  // Sampled once as the synchronized valid rises, because the loader holds them only while
  // valid is high.
  always_ff @(posedge pclk)
    if (cfg_sync && !cfg_on) begin
      width_q  <= cfg_width;
      height_q <= cfg_height;
    end

  wire [9:0] line_pixels = cfg_on ? {width_q, 2'b00} : 10'd640;
  wire [9:0] frame_lines = cfg_on ? {height_q, 2'b00} : 10'd480;

  // INPUT STAGE
  logic [7:0] pixel;
  logic       href, vsync, href_last, vsync_last;

  always_ff @(posedge pclk) pixel <= pix_d;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) {href, vsync, href_last, vsync_last} <= 4'b0000;
    else        {href, vsync, href_last, vsync_last} <= {pix_href, pix_vsync, href, vsync};

  wire frame_start = vsync_last & ~vsync;
  wire frame_end   = ~vsync_last & vsync;
  wire line_start  = href & ~href_last;
  wire line_end    = ~href & href_last;

  // LINE AND FRAME COUNTERS
  logic [9:0]  column, line;
  logic        started;
  logic [15:0] frame_number;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      column       <= '0;
      line         <= '0;
      started      <= 1'b0;
      frame_number <= '0;
      frame_count  <= '0;
    end else begin
      if (!href)                    column <= '0;
      else if (column != 10'h3ff)   column <= column + 10'd1;

      if (frame_start) begin
        line         <= '0;
        started      <= 1'b1;
        frame_number <= frame_count;
        frame_count  <= frame_count + 16'd1;
      end else if (line_end && line != 10'h3ff) begin
        line <= line + 10'd1;
      end
    end

  wire in_window = started && href && column < line_pixels && line < frame_lines;

  // PRE-ROLL FEED
  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_sof   <= 1'b0;
      pre_frame <= '0;
    end else begin
      pre_valid <= in_window;
      pre_sof   <= in_window && line == 10'd0 && column == 10'd0;
      pre_frame <= frame_number;
    end

  always_ff @(posedge pclk) pre_data <= pixel;

  // BINNING, PAIR SUMS
  logic [8:0] even_sum, odd_sum;
  logic [7:0] group_x;
  logic [1:0] group_phase;
  logic       group_done;

  always_ff @(posedge pclk) begin
    if (in_window)
      case (column[1:0])
        2'd0: even_sum <= {1'b0, pixel};
        2'd1: odd_sum  <= {1'b0, pixel};
        2'd2: even_sum <= even_sum + {1'b0, pixel};
        2'd3: odd_sum  <= odd_sum + {1'b0, pixel};
      endcase
    group_x     <= column[9:2];
    group_phase <= line[1:0];
  end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) group_done <= 1'b0;
    else        group_done <= in_window && column[1:0] == 2'd3;

  // BINNING, COLUMN ACCUMULATORS
  // Counted from group_done, a group reads its column sums in cycle 1, writes them and reads
  // its tile's own word in cycle 2, writes that and reads the other word in cycle 3, and
  // writes the other word in the next cycle 0. Tile words are used in line 4r + 3 only. No
  // read meets the write of the same word, which is three PCLK apart at the least, so no
  // read-first bypass is built.
  (* ram_style = "block", no_rw_check *)
  logic [30:0] acc_mem [0:511];   // {blue 10, green 11, red 10}, tile words in green from 256
  logic [30:0] acc_read;
  logic [8:0]  even_part, odd_part;
  logic [7:0]  acc_x;
  logic [6:0]  acc_row;           // binned row
  logic [1:0]  acc_phase;
  logic        acc_last;          // last group of the line
  logic        column_step, acc_step, own_step, other_step;   // cycles 1, 2, 3 and 0
  logic [8:0]  write_address;
  logic        write_enable;
  logic [2:0]  code;

  always_ff @(posedge pclk) begin
    if (group_done) begin
      even_part <= even_sum;
      odd_part  <= odd_sum;
      acc_x     <= group_x;
      acc_row   <= line[8:2];
      acc_phase <= group_phase;
      acc_last  <= line_end;
    end else if (acc_step) begin
      even_part <= {6'd0, code};
    end
  end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) {column_step, acc_step, own_step, other_step} <= 4'b0000;
    else        {column_step, acc_step, own_step, other_step}
                  <= {group_done, column_step, acc_step, own_step};

  // Tile word 256 + 32 * tile column + 16 * entry + tile row, own entry f mod 2
  wire       tile_line    = acc_phase == 2'd3;
  wire       entry        = frame_number[0] ^ own_step;
  wire [8:0] read_address = column_step ? {1'b0, acc_x} : {1'b1, acc_x[7:5], entry, acc_row[6:3]};
  wire       first_pixel  = acc_step && tile_line && acc_row[2:0] == 3'd0 && acc_x[4:0] == 5'd0;

  // The own word starts from zero at the tile's first pixel. The zero is the synchronous
  // reset of the EBR's read register, so it costs no multiplexer.
  always_ff @(posedge pclk) begin
    if (first_pixel) acc_read <= '0;
    else             acc_read <= acc_mem[read_address];
    write_address <= read_address;
  end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) write_enable <= 1'b0;
    else        write_enable <= column_step || (tile_line && (acc_step || own_step));

  wire [9:0]  red_old   = acc_read[9:0];
  wire [10:0] green_old = acc_read[20:10];
  wire [9:0]  blue_old  = acc_read[30:21];
  logic [9:0]  red_new, blue_new;
  logic [10:0] green_new;

  // Even lines carry R and G, odd lines G and B.
  always_comb
    case (acc_phase)
      2'd0: begin
        red_new  = {1'b0, even_part};
        blue_new = '0;
      end
      2'd1: begin
        red_new  = red_old;
        blue_new = {1'b0, odd_part};
      end
      2'd2: begin
        red_new  = red_old + {1'b0, even_part};
        blue_new = blue_old;
      end
      default: begin
        red_new  = red_old;
        blue_new = blue_old + {1'b0, odd_part};
      end
    endcase

  // Tile words take the code in cycles 3 and 0, added in an even frame and subtracted in an
  // odd one. The subtract is an inverted operand and a carry in, because a choice between a
  // sum and a difference maps to a second carry chain.
  wire [10:0] green_base = acc_phase == 2'd0 ? 11'd0 : green_old;
  wire [8:0]  green_part = acc_phase[0] ? even_part : odd_part;
  wire        subtract   = frame_number[0] && !acc_step;

  assign green_new = green_base + ({11{subtract}} ^ {2'b00, green_part}) + {10'd0, subtract};

  always_ff @(posedge pclk)
    if (write_enable) acc_mem[write_address] <= {blue_new, green_new, red_new};

  wire [7:0] red_byte   = 8'((red_new + 10'd2) >> 2);
  wire [7:0] green_byte = 8'((green_new + 11'd4) >> 3);
  wire [7:0] blue_byte  = 8'((blue_new + 10'd2) >> 2);

  // TILE CODE
  // min((h + d) >> 5, 7), with h = G, or min(4G, 255) with RANGE set, and a dither d of 0,
  // 16, 24 and 8 by binned row and column parity. Bits 2:0 of h cannot carry into the result.
  wire [4:0] level  = !range ? green_byte[7:3] : |green_byte[7:6] ? 5'h1f : green_byte[5:1];
  wire [1:0] dither = {acc_row[0] ^ acc_x[0], acc_row[0]};
  wire [3:0] coded  = 4'(({1'b0, level} + {4'd0, dither}) >> 2);

  assign code = coded[3] ? 3'd7 : coded[2:0];

  // RING WRITE
  logic        row_open;
  logic [3:0]  rows_written;
  logic [1:0]  out_left;
  logic [23:0] out_bytes;
  logic [8:0]  out_offset;

  wire row_last_line = acc_step && acc_phase == 2'd3 && row_open;
  wire ring_we       = out_left != 2'd0 && row_open;
  wire [10:0] ring_waddr = {rows_written[1:0], out_offset};

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)               out_left <= 2'd0;
    else if (row_last_line)   out_left <= 2'd3;
    else if (out_left != 2'd0) out_left <= out_left - 2'd1;

  always_ff @(posedge pclk)
    if (row_last_line) begin
      out_bytes  <= {blue_byte, green_byte, red_byte};
      out_offset <= {acc_x, 1'b0} + {1'b0, acc_x};
    end else if (out_left != 2'd0) begin
      out_bytes  <= out_bytes >> 8;
      out_offset <= out_offset + 9'd1;
    end

  // INPUT RING
  logic [7:0]  ring_mem [0:2047];
  logic [10:0] read_addr;

  always_ff @(posedge pclk)
    if (ring_we) ring_mem[ring_waddr] <= out_bytes[7:0];

  always_ff @(posedge core_clk) begin
    read_addr <= ring_addr;
    ring_data <= ring_mem[read_addr];
  end

  // JOIN AND ERRORS
  logic        joined, up, seeded, commit_wait;
  logic        moving, skip;   // verdict of the frame so far, and this frame skipped
  logic [3:0]  epoch;
  logic [15:0] join_number;

  wire [3:0] ring_used  = rows_written - free_count;
  wire       ring_full  = ring_used >= 4'd4;
  wire       pipe_idle  = !group_done && !column_step && !acc_step && out_left == 2'd0;
  wire       commit     = commit_wait && pipe_idle;
  wire       group_line = line[1:0] == 2'd3;
  wire       lines_done = line == frame_lines;

  // The window checks need the configuration. In the cycle in which cfg_on falls the stream
  // still counts as joined and drops for that reason alone, so the 640x480 default must not
  // judge its line.
  wire windowed = joined && cfg_on;
  wire err_size = windowed && ((href && column >= line_pixels)
                            || (line_end && column != line_pixels)
                            || (line_start && line >= frame_lines));
  // A skipped frame has no overflow check, because the engine may still hold rows of the
  // frame before.
  wire err_overflow = windowed && up && !skip && line_start && group_line && line < frame_lines
                      && ring_full;
  wire err_ack  = joined && ((commit && !up) || (up && (ack_stable != epoch || !core_ok)));
  wire err_runt = windowed && frame_end && (!lines_done || href);
  wire drop     = err_size || err_overflow || err_ack || err_runt
               || (joined && (!cfg_on || !core_ok));

  // A new epoch never equals the acknowledge in sight, so the engine always clears for it.
  // A run frame after a skipped one joins again as after a drop.
  wire [3:0] epoch_step = epoch + 4'd1;
  wire [3:0] next_epoch = epoch_step == ack_stable ? epoch + 4'd2 : epoch_step;
  wire       held       = joined && !drop;
  wire       run_next   = !enable_seen || moving || frame_count[2:0] == 3'd0;
  wire       rejoin     = frame_start && held && skip && run_next;
  wire       join_now   = (frame_start && !joined && cfg_on && core_ok && seeded) || rejoin;

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      joined       <= 1'b0;
      up           <= 1'b0;
      seeded       <= 1'b0;
      row_open     <= 1'b0;
      commit_wait  <= 1'b0;
      rows_written <= '0;
      join_number  <= '0;
      error_sticky <= '0;
    end else begin
      seeded       <= 1'b1;
      error_sticky <= error_sticky | {err_runt, err_ack, err_overflow, err_size};

      if (drop) begin
        joined <= 1'b0;
        up     <= 1'b0;
      end else if (join_now) begin
        joined       <= 1'b1;
        up           <= 1'b0;
        rows_written <= '0;
        join_number  <= frame_count;
      end else if (joined && !up && ack_stable == epoch && core_ok) begin
        up <= 1'b1;
      end

      if (drop || join_now) begin
        row_open    <= 1'b0;
        commit_wait <= 1'b0;
      end else if (line_start && group_line && line < frame_lines) begin
        row_open    <= joined && !skip && (!up || !ring_full);
        commit_wait <= 1'b0;
      end else if (line_end && group_line && row_open && column == line_pixels) begin
        commit_wait <= 1'b1;
      end else if (commit) begin
        row_open     <= 1'b0;
        commit_wait  <= 1'b0;
        rows_written <= rows_written + 4'd1;
      end
    end

  // The epoch is kept through a PCLK reset and follows the acknowledge until the first cycle
  // after it, so both sides agree when the stream next joins.
  always_ff @(posedge pclk)
    if (!core_ok)      epoch <= '0;
    else if (!seeded)  epoch <= ack_stable;
    else if (join_now) epoch <= next_epoch;

  // MOTION GATE
  // A frame is moving from its VSYNC fall when the stream was not joined through the frame
  // before, and later on a changed tile or a drop. A tile has changed when V, the other
  // word at its last pixel, lies outside [-T, T), that is when bits 10 to 4 + SHIFT differ.
  // Every judged line ends at the fall of HREF, so its last group is the last column.
  wire [5:0] above      = green_new[9:4] ^ {6{green_new[10]}};
  wire       changed    = |above[5:3] || |(above[2:0] >> shift);
  wire       tile_end   = other_step && tile_line && acc_row[2:0] == 3'd7
                          && (acc_x[4:0] == 5'd31 || acc_last);
  wire       last_pixel = other_step && acc_last && lines_done;
  wire       verdict    = moving || (tile_end && changed);

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) begin
      moving <= 1'b1;
      skip   <= 1'b0;
    end else if (frame_start) begin
      moving <= !held;
      skip   <= held && !run_next;
    end else begin
      moving <= verdict || !joined;
    end

  // A skipped frame that ends joined is reported six PCLK after its last pixel. The toggle
  // and the data behind it take no reset, so that a reset never makes a record.
  always_ff @(posedge pclk)
    if (last_pixel && skip && held) begin
      skip_toggle <= ~skip_toggle;
      skip_frame  <= frame_number;
      skip_motion <= verdict;
    end

  // PCLK TO CORE CROSSINGS
  logic [3:0] epoch_gray, rows_gray;

  // Configuration values, so that a sensor that never clocks leaves nothing unknown in simulation.
  initial begin
    frame_count  = '0;
    pre_valid    = 1'b0;
    pre_sof      = 1'b0;
    pre_frame    = '0;
    error_sticky = '0;
    joined       = 1'b0;
    up           = 1'b0;
    rows_written = '0;
    join_number  = '0;
    epoch        = '0;
    epoch_gray   = '0;
    rows_gray    = '0;
    skip_toggle  = 1'b0;
    skip_frame   = '0;
    skip_motion  = 1'b0;
    free_core      = '0;
    free_gray_core = '0;
  end

  always_ff @(posedge pclk) epoch_gray <= to_gray(epoch);

  // The copy of ring_free takes no reset: ring_free moves one step a clk_core cycle and keeps
  // its value through the core reset, so its Gray code changes in at most one bit a cycle.
  always_ff @(posedge core_clk) begin
    free_core      <= ring_free;
    free_gray_core <= to_gray(free_core);
  end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) rows_gray <= '0;
    else        rows_gray <= to_gray(rows_written);

  logic [3:0] rows_sync, epoch_sync, epoch_last;
  logic       epoch_loaded, up_meta, up_sync, up_armed;

  aq_sync #(.WIDTH(4)) u_rows_sync (.clk(core_clk), .in(rows_gray), .out(rows_sync));
  aq_sync #(.WIDTH(4)) u_epoch_sync (.clk(core_clk), .in(epoch_gray), .out(epoch_sync));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ring_rows      <= '0;
      stream_epoch   <= '0;
      join_frame     <= '0;
      epoch_last     <= '0;
      epoch_loaded   <= 1'b0;
      ack_core       <= '0;
    end else begin
      ring_rows      <= from_gray(rows_sync);
      epoch_last     <= epoch_sync;
      ack_core       <= stream_epoch_ack;

      // join_number settled a PCLK cycle before the epoch it belongs to.
      if (epoch_sync == epoch_last
          && (from_gray(epoch_sync) != stream_epoch || !epoch_loaded)) begin
        stream_epoch <= from_gray(epoch_sync);
        join_frame   <= join_number;
        epoch_loaded <= 1'b1;
      end
    end

  // After either reset the core side waits to see the stream down before it passes up again.
  // The clear asserts at once and is released on clk_core through its own synchronizer. It
  // comes from the PCLK reset synchronizer, which pclk_reset clears at once, so that pclk_reset
  // itself, a clk_ctrl signal from outside the region, ends in the PCLK domain.
  logic up_clear_n;

  aq_reset_sync u_up_clear (.clk(core_clk), .arst_n(core_rst_n & rst_n), .rst_n(up_clear_n));

  always_ff @(posedge core_clk or negedge up_clear_n)
    if (!up_clear_n) begin
      up_meta   <= 1'b1;
      up_sync   <= 1'b1;
      up_armed  <= 1'b0;
      stream_up <= 1'b0;
    end else begin
      up_meta   <= up;
      up_sync   <= up_meta;
      up_armed  <= up_armed | ~up_sync;
      stream_up <= up_sync & up_armed;
    end

endmodule
