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
    output logic [3:0]  error_sticky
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
  logic rst_n;     // PCLK domain, released on PCLK
  logic core_ok;   // core out of reset, seen on PCLK

  aq_reset_sync u_reset (.clk(pclk), .arst_n(~pclk_reset), .rst_n(rst_n));
  aq_reset_sync u_core_seen (.clk(pclk), .arst_n(core_rst_n), .rst_n(core_ok));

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
  // A read never meets the write of the same entry, so no read-first bypass is built.
  (* ram_style = "block", no_rw_check *)
  logic [30:0] acc_mem [0:255];   // {blue 10, green 11, red 10} per binned pixel
  logic [30:0] acc_read;
  logic [8:0]  even_part, odd_part;
  logic [7:0]  acc_x;
  logic [1:0]  acc_phase;
  logic        acc_step;

  always_ff @(posedge pclk) begin
    if (group_done) begin
      acc_read  <= acc_mem[group_x];
      even_part <= even_sum;
      odd_part  <= odd_sum;
      acc_x     <= group_x;
      acc_phase <= group_phase;
    end
  end

  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n) acc_step <= 1'b0;
    else        acc_step <= group_done;

  wire [9:0]  red_old   = acc_read[9:0];
  wire [10:0] green_old = acc_read[20:10];
  wire [9:0]  blue_old  = acc_read[30:21];
  logic [9:0]  red_new, blue_new;
  logic [10:0] green_new;

  // Even lines carry R and G, odd lines G and B.
  always_comb
    case (acc_phase)
      2'd0: begin
        red_new   = {1'b0, even_part};
        green_new = {2'b00, odd_part};
        blue_new  = '0;
      end
      2'd1: begin
        red_new   = red_old;
        green_new = green_old + {2'b00, even_part};
        blue_new  = {1'b0, odd_part};
      end
      2'd2: begin
        red_new   = red_old + {1'b0, even_part};
        green_new = green_old + {2'b00, odd_part};
        blue_new  = blue_old;
      end
      default: begin
        red_new   = red_old;
        green_new = green_old + {2'b00, even_part};
        blue_new  = blue_old + {1'b0, odd_part};
      end
    endcase

  always_ff @(posedge pclk)
    if (acc_step) acc_mem[acc_x] <= {blue_new, green_new, red_new};

  wire [7:0] red_byte   = 8'((red_new + 10'd2) >> 2);
  wire [7:0] green_byte = 8'((green_new + 11'd4) >> 3);
  wire [7:0] blue_byte  = 8'((blue_new + 10'd2) >> 2);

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
  logic [3:0]  epoch;
  logic [15:0] join_number;

  wire [3:0] ring_used  = rows_written - free_count;
  wire       ring_full  = ring_used >= 4'd4;
  wire       pipe_idle  = !group_done && !acc_step && out_left == 2'd0;
  wire       commit     = commit_wait && pipe_idle;
  wire       group_line = line[1:0] == 2'd3;

  // The window checks need the configuration. In the cycle in which cfg_on falls the stream
  // still counts as joined and drops for that reason alone, so the 640x480 default must not
  // judge its line.
  wire windowed = joined && cfg_on;
  wire err_size = windowed && ((href && column >= line_pixels)
                            || (line_end && column != line_pixels)
                            || (line_start && line >= frame_lines));
  wire err_overflow = windowed && up && line_start && group_line && line < frame_lines && ring_full;
  wire err_ack  = joined && ((commit && !up) || (up && (ack_stable != epoch || !core_ok)));
  wire err_runt = windowed && frame_end && (line != frame_lines || href);
  wire drop     = err_size || err_overflow || err_ack || err_runt
               || (joined && (!cfg_on || !core_ok));

  // A new epoch never equals the acknowledge in sight, so the engine always clears for it.
  wire [3:0] epoch_step = epoch + 4'd1;
  wire [3:0] next_epoch = epoch_step == ack_stable ? epoch + 4'd2 : epoch_step;
  wire       join_now   = frame_start && !joined && cfg_on && core_ok && seeded;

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
        row_open    <= joined && (!up || !ring_full);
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
  end

  always_ff @(posedge pclk) epoch_gray <= to_gray(epoch);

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
      free_core      <= '0;
      free_gray_core <= '0;
    end else begin
      ring_rows      <= from_gray(rows_sync);
      epoch_last     <= epoch_sync;
      ack_core       <= stream_epoch_ack;
      free_core      <= ring_free;
      free_gray_core <= to_gray(free_core);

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
