// Top level of the wake-up processor, with its pins, units and engine band wiring.

module aq_top #(
    parameter logic HEAD_KIND = 1'b0
) (
    input  logic       clk_ref,
    input  logic       reset_n,

    input  logic [7:0] sen0_d,
    input  logic       sen0_pclk,
    input  logic       sen0_href,
    input  logic       sen0_vsync,
    inout  wire        sen0_scl,
    inout  wire        sen0_sda,
    output logic       sen0_reset_b,
    output logic       sen0_pwdn,

    input  logic [7:0] sen1_d,
    input  logic       sen1_pclk,
    input  logic       sen1_href,
    input  logic       sen1_vsync,
    inout  wire        sen1_scl,
    inout  wire        sen1_sda,
    output logic       sen1_reset_b,
    output logic       sen1_pwdn,

    input  logic [7:0] sen2_d,
    input  logic       sen2_pclk,
    input  logic       sen2_href,
    input  logic       sen2_vsync,
    inout  wire        sen2_scl,
    inout  wire        sen2_sda,
    output logic       sen2_reset_b,
    output logic       sen2_pwdn,

    input  logic [7:0] sen3_d,
    input  logic       sen3_pclk,
    input  logic       sen3_href,
    input  logic       sen3_vsync,
    inout  wire        sen3_scl,
    inout  wire        sen3_sda,
    output logic       sen3_reset_b,
    output logic       sen3_pwdn,

    input  logic [7:0] sen4_d,
    input  logic       sen4_pclk,
    input  logic       sen4_href,
    input  logic       sen4_vsync,
    inout  wire        sen4_scl,
    inout  wire        sen4_sda,
    output logic       sen4_reset_b,
    output logic       sen4_pwdn,

    input  logic [7:0] sen5_d,
    input  logic       sen5_pclk,
    input  logic       sen5_href,
    input  logic       sen5_vsync,
    inout  wire        sen5_scl,
    inout  wire        sen5_sda,
    output logic       sen5_reset_b,
    output logic       sen5_pwdn,

    output logic       hr_ck,
    output logic       hr_ck_n,
    output logic       hr_cs_n,
    output logic       hr_reset_n,
    inout  wire        hr_rwds,
    inout  wire  [7:0] hr_dq,
    input  logic       qspi_sclk,
    input  logic       qspi_cs_n,
    inout  wire  [3:0] qspi_io,
    output logic       wake_n,
    output logic       flash_cs_n,
    output logic       flash_mosi,
    input  logic       flash_miso,
    output logic       flash_wp_n,
    output logic       flash_hold_n
);

  // CLOCKS AND RESETS
  logic clk_core, clk_ctrl, clk_hram, clk_hram_90, clk_hram_180, clk_hram_270;
  logic rst_core_n, rst_ctrl_n, rst_hram_n, pll_locked;
  logic soft_reset_core, soft_reset_hram, soft_reset_ctrl;

  aq_clocks u_clocks (
      .clk_ref         (clk_ref),
      .pin_reset_n     (reset_n),
      .soft_reset_core (soft_reset_core),
      .soft_reset_hram (soft_reset_hram),
      .soft_reset_ctrl (soft_reset_ctrl),
      .clk_core        (clk_core),
      .clk_ctrl        (clk_ctrl),
      .clk_hram        (clk_hram),
      .clk_hram_90     (clk_hram_90),
      .clk_hram_180    (clk_hram_180),
      .clk_hram_270    (clk_hram_270),
      .rst_core_n      (rst_core_n),
      .rst_ctrl_n      (rst_ctrl_n),
      .rst_hram_n      (rst_hram_n),
      .pll_locked      (pll_locked)
  );

  // SENSOR PINS
  logic [5:0][7:0] pin_d;
  logic [5:0]      pclk, pin_href, pin_vsync;
  logic [5:0][7:0] pix_d;
  logic [5:0]      pix_href, pix_vsync;

  assign pin_d     = {sen5_d, sen4_d, sen3_d, sen2_d, sen1_d, sen0_d};
  assign pclk      = {sen5_pclk, sen4_pclk, sen3_pclk, sen2_pclk, sen1_pclk, sen0_pclk};
  assign pin_href  = {sen5_href, sen4_href, sen3_href, sen2_href, sen1_href, sen0_href};
  assign pin_vsync = {sen5_vsync, sen4_vsync, sen3_vsync, sen2_vsync, sen1_vsync, sen0_vsync};

  // Data, HREF and VSYNC are taken in the PIO input registers, half a PCLK after the sensor
  // launches them.
  for (genvar i = 0; i < 6; i++) begin : g_pin_reg
    (* syn_useioff = 1 *) logic [7:0] d_reg;
    (* syn_useioff = 1 *) logic       href_reg, vsync_reg;

    always_ff @(posedge pclk[i]) begin
      d_reg     <= pin_d[i];
      href_reg  <= pin_href[i];
      vsync_reg <= pin_vsync[i];
    end

    assign pix_d[i]     = d_reg;
    assign pix_href[i]  = href_reg;
    assign pix_vsync[i] = vsync_reg;
  end

  // LOADER
  logic        loader_start, load_we, image_valid;
  logic [2:0]  load_taken;
  logic        image_kind;
  logic [1:0]  load_target;
  logic [13:0] load_addr;
  logic [31:0] load_data;
  logic [7:0]  cfg_width, cfg_height, loader_status;
  logic        cfg_head_kind, cfg_valid, flash_clk;

  aq_loader u_loader (
      .clk         (clk_ctrl),
      .rst_n       (rst_ctrl_n),
      .start       (loader_start),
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
      .head_kind   (cfg_head_kind),
      .cfg_valid   (cfg_valid),
      .status      (loader_status)
  );

  // MCLK leaves through the configuration clock pin, driven at all times after configuration.
  USRMCLK u_usrmclk (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // SENSOR BLOCKS
  logic [5:0]       host_reset, pclk_lost, pclk_lost_sticky, pclk_clear_sticky;
  logic [5:0]       monitor_reset, pclk_reset;
  logic [5:0]       sensor_pwdn, sensor_reset_b;
  logic [5:0][10:0] ring_addr;
  logic [5:0][7:0]  ring_data;
  logic [5:0][3:0]  ring_rows, ring_free, stream_epoch, stream_epoch_ack, stream_error;
  logic [5:0]       stream_up;
  logic [5:0][15:0] join_frame, pre_frame, frame_count;
  logic [5:0]       pre_valid, pre_sof;
  logic [5:0][7:0]  pre_data;
  logic [5:0]       i2c_busy, i2c_done, i2c_nack_error;
  logic [5:0][4:0]  i2c_entry;
  logic [5:0]       motion_enable, motion_range;
  logic [1:0]       motion_shift;
  logic [5:0]       skip_toggle, skip_motion;
  logic [5:0][15:0] skip_frame;

  // RESET_N resets the PCLK domains too, which the clock monitors alone would not do.
  assign pclk_reset = monitor_reset | {6{~reset_n}};

  assign {sen5_reset_b, sen4_reset_b, sen3_reset_b, sen2_reset_b, sen1_reset_b, sen0_reset_b} =
      sensor_reset_b;
  assign {sen5_pwdn, sen4_pwdn, sen3_pwdn, sen2_pwdn, sen1_pwdn, sen0_pwdn} = sensor_pwdn;

  logic [5:0] scl_low, sda_low, scl_in, sda_in;

  for (genvar i = 0; i < 6; i++) begin : g_sensor
    aq_clkmon u_clkmon (
        .clk          (clk_ctrl),
        .rst_n        (rst_ctrl_n),
        .pclk         (pclk[i]),
        .host_reset   (host_reset[i]),
        .pclk_reset   (monitor_reset[i]),
        .lost         (pclk_lost[i]),
        .lost_sticky  (pclk_lost_sticky[i]),
        .clear_sticky (pclk_clear_sticky[i])
    );

    aq_capture u_capture (
        .pclk             (pclk[i]),
        .pclk_reset       (pclk_reset[i]),
        .pix_d            (pix_d[i]),
        .pix_href         (pix_href[i]),
        .pix_vsync        (pix_vsync[i]),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_valid        (cfg_valid),
        .core_clk         (clk_core),
        .core_rst_n       (rst_core_n),
        .ring_addr        (ring_addr[i]),
        .ring_data        (ring_data[i]),
        .ring_rows        (ring_rows[i]),
        .ring_free        (ring_free[i]),
        .stream_up        (stream_up[i]),
        .stream_epoch     (stream_epoch[i]),
        .stream_epoch_ack (stream_epoch_ack[i]),
        .join_frame       (join_frame[i]),
        .pre_valid        (pre_valid[i]),
        .pre_data         (pre_data[i]),
        .pre_sof          (pre_sof[i]),
        .pre_frame        (pre_frame[i]),
        .frame_count      (frame_count[i]),
        .error_sticky     (stream_error[i]),
        .motion_enable    (motion_enable[i]),
        .motion_shift     (motion_shift),
        .motion_range     (motion_range[i]),
        .skip_toggle      (skip_toggle[i]),
        .skip_frame       (skip_frame[i]),
        .skip_motion      (skip_motion[i])
    );

    aq_i2c u_i2c (
        .clk            (clk_ctrl),
        .rst_n          (rst_ctrl_n),
        .image_kind     (image_kind),
        .sensor_reset_b (sensor_reset_b[i]),
        .sensor_pwdn    (sensor_pwdn[i]),
        .scl_in         (scl_in[i]),
        .sda_in         (sda_in[i]),
        .scl_low        (scl_low[i]),
        .sda_low        (sda_low[i]),
        .busy           (i2c_busy[i]),
        .done           (i2c_done[i]),
        .nack_error     (i2c_nack_error[i]),
        .entry          (i2c_entry[i])
    );
  end

  // I2C PADS
  // SCL and SDA are open drain, so a pin drives 0 while its master pulls low and floats
  // otherwise. The pads stay outside the loop, because an inout port can join an array only
  // through an alias, which none of Verilator, slang and Icarus accepts.
  BB u_scl0 (.I(1'b0), .T(~scl_low[0]), .O(scl_in[0]), .B(sen0_scl));
  BB u_sda0 (.I(1'b0), .T(~sda_low[0]), .O(sda_in[0]), .B(sen0_sda));
  BB u_scl1 (.I(1'b0), .T(~scl_low[1]), .O(scl_in[1]), .B(sen1_scl));
  BB u_sda1 (.I(1'b0), .T(~sda_low[1]), .O(sda_in[1]), .B(sen1_sda));
  BB u_scl2 (.I(1'b0), .T(~scl_low[2]), .O(scl_in[2]), .B(sen2_scl));
  BB u_sda2 (.I(1'b0), .T(~sda_low[2]), .O(sda_in[2]), .B(sen2_sda));
  BB u_scl3 (.I(1'b0), .T(~scl_low[3]), .O(scl_in[3]), .B(sen3_scl));
  BB u_sda3 (.I(1'b0), .T(~sda_low[3]), .O(sda_in[3]), .B(sen3_sda));
  BB u_scl4 (.I(1'b0), .T(~scl_low[4]), .O(scl_in[4]), .B(sen4_scl));
  BB u_sda4 (.I(1'b0), .T(~sda_low[4]), .O(sda_in[4]), .B(sen4_sda));
  BB u_scl5 (.I(1'b0), .T(~scl_low[5]), .O(scl_in[5]), .B(sen5_scl));
  BB u_sda5 (.I(1'b0), .T(~sda_low[5]), .O(sda_in[5]), .B(sen5_sda));

  // ENGINE BANDS
  // Engine i serves capture i in slot 0 and capture i+3 in slot 1. Each engine takes the load
  // bus and image_valid, and each head the load bus and the skip records of its two captures,
  // into registers of its own band.
  logic [2:0][1:0][10:0]  band_ring_addr;
  logic [2:0][1:0][7:0]   band_ring_data;
  logic [2:0][1:0][3:0]   band_ring_rows, band_ring_free, band_epoch, band_epoch_ack;
  logic [2:0][1:0]        band_stream_up, stream_clear;
  logic [2:0][1:0][15:0]  band_join_frame;
  logic [2:0]             wr_valid, wr_stream, wr_last, frame_done, frame_done_stream;
  logic [2:0][1:0]        wr_mask;
  logic [2:0][3:0]        wr_layer;
  logic [2:0][15:0]       wr_frame, wr_data, frame_done_frame;
  logic [2:0][7:0]        wr_row, wr_x;
  logic [2:0][5:0]        wr_channel;
  logic [2:0][31:0]       busy_cycles;
  logic [2:0]             rec_offer, rec_take, head_kind;
  logic [2:0][127:0]      rec_data;
  logic [2:0][1:0]        band_skip_toggle, band_skip_motion;
  logic [2:0][1:0][15:0]  band_skip_frame;

  for (genvar e = 0; e < 3; e++) begin : g_band
    assign ring_addr[e]             = band_ring_addr[e][0];
    assign ring_addr[e+3]           = band_ring_addr[e][1];
    assign band_ring_data[e]        = {ring_data[e+3], ring_data[e]};
    assign band_ring_rows[e]        = {ring_rows[e+3], ring_rows[e]};
    assign ring_free[e]             = band_ring_free[e][0];
    assign ring_free[e+3]           = band_ring_free[e][1];
    assign band_stream_up[e]        = {stream_up[e+3], stream_up[e]};
    assign band_epoch[e]            = {stream_epoch[e+3], stream_epoch[e]};
    assign stream_epoch_ack[e]      = band_epoch_ack[e][0];
    assign stream_epoch_ack[e+3]    = band_epoch_ack[e][1];
    assign band_join_frame[e]       = {join_frame[e+3], join_frame[e]};
    assign band_skip_toggle[e]      = {skip_toggle[e+3], skip_toggle[e]};
    assign band_skip_frame[e]       = {skip_frame[e+3], skip_frame[e]};
    assign band_skip_motion[e]      = {skip_motion[e+3], skip_motion[e]};
  end

  aq_engine u_engine0 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .image_valid       (image_valid),
      .ring_addr         (band_ring_addr[0]),
      .ring_data         (band_ring_data[0]),
      .ring_rows         (band_ring_rows[0]),
      .ring_free         (band_ring_free[0]),
      .stream_up         (band_stream_up[0]),
      .stream_epoch      (band_epoch[0]),
      .stream_epoch_ack  (band_epoch_ack[0]),
      .join_frame        (band_join_frame[0]),
      .wr_valid          (wr_valid[0]),
      .wr_mask           (wr_mask[0]),
      .wr_stream         (wr_stream[0]),
      .wr_layer          (wr_layer[0]),
      .wr_last           (wr_last[0]),
      .wr_frame          (wr_frame[0]),
      .wr_row            (wr_row[0]),
      .wr_x              (wr_x[0]),
      .wr_channel        (wr_channel[0]),
      .wr_data           (wr_data[0]),
      .frame_done        (frame_done[0]),
      .frame_done_stream (frame_done_stream[0]),
      .frame_done_frame  (frame_done_frame[0]),
      .stream_clear      (stream_clear[0]),
      .busy_cycles       (busy_cycles[0])
  );

  aq_head #(.HEAD_KIND(HEAD_KIND), .ENGINE(0)) u_head0 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .wr_valid          (wr_valid[0]),
      .wr_mask           (wr_mask[0]),
      .wr_stream         (wr_stream[0]),
      .wr_layer          (wr_layer[0]),
      .wr_last           (wr_last[0]),
      .wr_frame          (wr_frame[0]),
      .wr_row            (wr_row[0]),
      .wr_x              (wr_x[0]),
      .wr_channel        (wr_channel[0]),
      .wr_data           (wr_data[0]),
      .frame_done        (frame_done[0]),
      .frame_done_stream (frame_done_stream[0]),
      .frame_done_frame  (frame_done_frame[0]),
      .stream_clear      (stream_clear[0]),
      .skip_toggle       (band_skip_toggle[0]),
      .skip_frame        (band_skip_frame[0]),
      .skip_motion       (band_skip_motion[0]),
      .load_taken        (load_taken[0]),
      .head_kind         (head_kind[0]),
      .rec_offer         (rec_offer[0]),
      .rec_take          (rec_take[0]),
      .rec_data          (rec_data[0])
  );

  aq_engine u_engine1 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .image_valid       (image_valid),
      .ring_addr         (band_ring_addr[1]),
      .ring_data         (band_ring_data[1]),
      .ring_rows         (band_ring_rows[1]),
      .ring_free         (band_ring_free[1]),
      .stream_up         (band_stream_up[1]),
      .stream_epoch      (band_epoch[1]),
      .stream_epoch_ack  (band_epoch_ack[1]),
      .join_frame        (band_join_frame[1]),
      .wr_valid          (wr_valid[1]),
      .wr_mask           (wr_mask[1]),
      .wr_stream         (wr_stream[1]),
      .wr_layer          (wr_layer[1]),
      .wr_last           (wr_last[1]),
      .wr_frame          (wr_frame[1]),
      .wr_row            (wr_row[1]),
      .wr_x              (wr_x[1]),
      .wr_channel        (wr_channel[1]),
      .wr_data           (wr_data[1]),
      .frame_done        (frame_done[1]),
      .frame_done_stream (frame_done_stream[1]),
      .frame_done_frame  (frame_done_frame[1]),
      .stream_clear      (stream_clear[1]),
      .busy_cycles       (busy_cycles[1])
  );

  aq_head #(.HEAD_KIND(HEAD_KIND), .ENGINE(1)) u_head1 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .wr_valid          (wr_valid[1]),
      .wr_mask           (wr_mask[1]),
      .wr_stream         (wr_stream[1]),
      .wr_layer          (wr_layer[1]),
      .wr_last           (wr_last[1]),
      .wr_frame          (wr_frame[1]),
      .wr_row            (wr_row[1]),
      .wr_x              (wr_x[1]),
      .wr_channel        (wr_channel[1]),
      .wr_data           (wr_data[1]),
      .frame_done        (frame_done[1]),
      .frame_done_stream (frame_done_stream[1]),
      .frame_done_frame  (frame_done_frame[1]),
      .stream_clear      (stream_clear[1]),
      .skip_toggle       (band_skip_toggle[1]),
      .skip_frame        (band_skip_frame[1]),
      .skip_motion       (band_skip_motion[1]),
      .load_taken        (load_taken[1]),
      .head_kind         (head_kind[1]),
      .rec_offer         (rec_offer[1]),
      .rec_take          (rec_take[1]),
      .rec_data          (rec_data[1])
  );

  aq_engine u_engine2 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .image_valid       (image_valid),
      .ring_addr         (band_ring_addr[2]),
      .ring_data         (band_ring_data[2]),
      .ring_rows         (band_ring_rows[2]),
      .ring_free         (band_ring_free[2]),
      .stream_up         (band_stream_up[2]),
      .stream_epoch      (band_epoch[2]),
      .stream_epoch_ack  (band_epoch_ack[2]),
      .join_frame        (band_join_frame[2]),
      .wr_valid          (wr_valid[2]),
      .wr_mask           (wr_mask[2]),
      .wr_stream         (wr_stream[2]),
      .wr_layer          (wr_layer[2]),
      .wr_last           (wr_last[2]),
      .wr_frame          (wr_frame[2]),
      .wr_row            (wr_row[2]),
      .wr_x              (wr_x[2]),
      .wr_channel        (wr_channel[2]),
      .wr_data           (wr_data[2]),
      .frame_done        (frame_done[2]),
      .frame_done_stream (frame_done_stream[2]),
      .frame_done_frame  (frame_done_frame[2]),
      .stream_clear      (stream_clear[2]),
      .busy_cycles       (busy_cycles[2])
  );

  aq_head #(.HEAD_KIND(HEAD_KIND), .ENGINE(2)) u_head2 (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .load_we           (load_we),
      .load_target       (load_target),
      .load_addr         (load_addr),
      .load_data         (load_data),
      .wr_valid          (wr_valid[2]),
      .wr_mask           (wr_mask[2]),
      .wr_stream         (wr_stream[2]),
      .wr_layer          (wr_layer[2]),
      .wr_last           (wr_last[2]),
      .wr_frame          (wr_frame[2]),
      .wr_row            (wr_row[2]),
      .wr_x              (wr_x[2]),
      .wr_channel        (wr_channel[2]),
      .wr_data           (wr_data[2]),
      .frame_done        (frame_done[2]),
      .frame_done_stream (frame_done_stream[2]),
      .frame_done_frame  (frame_done_frame[2]),
      .stream_clear      (stream_clear[2]),
      .skip_toggle       (band_skip_toggle[2]),
      .skip_frame        (band_skip_frame[2]),
      .skip_motion       (band_skip_motion[2]),
      .load_taken        (load_taken[2]),
      .head_kind         (head_kind[2]),
      .rec_offer         (rec_offer[2]),
      .rec_take          (rec_take[2]),
      .rec_data          (rec_data[2])
  );

  // The image kind reaches the shell as a signal from a head, so that the shell synthesizes
  // the same in both images.
  logic unused_kind;

  assign image_kind  = head_kind[0];
  assign unused_kind = ^head_kind[2:1];

  // RESULT CROSSING
  logic         out_valid;
  logic [127:0] out_data;
  logic [7:0]   dropped_count;

  aq_result_xfer u_xfer (
      .core_clk      (clk_core),
      .core_rst_n    (rst_core_n),
      .ctrl_clk      (clk_ctrl),
      .ctrl_rst_n    (rst_ctrl_n),
      .head_offer    (rec_offer),
      .head_take     (rec_take),
      .head_data     (rec_data),
      .out_valid     (out_valid),
      .out_data      (out_data),
      .dropped_count (dropped_count)
  );

  // HYPERRAM
  logic [5:0]       freeze_now, freeze_release, freeze_wake_others, frozen, armed, incomplete;
  logic             freeze_wake, freeze_wake_self, hram_ready;
  logic [2:0]       freeze_wake_stream;
  logic [15:0]      freeze_wake_frame;
  logic [5:0][15:0] frozen_frame;
  logic [5:0][2:0]  held_frames;
  logic [5:0][11:0] queue_high_water;
  logic [5:0][15:0] queue_overflow;
  logic             preroll_start, preroll_pop, preroll_index;
  logic [22:0]      preroll_address;
  logic [127:0]     preroll_data;
  logic [8:0]       preroll_level;

  aq_hram u_hram (
      .clk_hram           (clk_hram),
      .clk_hram_90        (clk_hram_90),
      .clk_hram_180       (clk_hram_180),
      .clk_hram_270       (clk_hram_270),
      .rst_hram_n         (rst_hram_n),
      .clk_ctrl           (clk_ctrl),
      .rst_ctrl_n         (rst_ctrl_n),
      .pclk               (pclk),
      .pclk_reset         (pclk_reset),
      .pre_valid          (pre_valid),
      .pre_data           (pre_data),
      .pre_sof            (pre_sof),
      .pre_frame          (pre_frame),
      .hr_ck              (hr_ck),
      .hr_ck_n            (hr_ck_n),
      .hr_cs_n            (hr_cs_n),
      .hr_reset_n         (hr_reset_n),
      .hr_rwds            (hr_rwds),
      .hr_dq              (hr_dq),
      .freeze_now         (freeze_now),
      .freeze_release     (freeze_release),
      .freeze_wake        (freeze_wake),
      .freeze_wake_stream (freeze_wake_stream),
      .freeze_wake_self   (freeze_wake_self),
      .freeze_wake_frame  (freeze_wake_frame),
      .freeze_wake_others (freeze_wake_others),
      .frozen             (frozen),
      .armed              (armed),
      .incomplete         (incomplete),
      .frozen_frame       (frozen_frame),
      .held_frames        (held_frames),
      .hram_ready         (hram_ready),
      .preroll_start      (preroll_start),
      .preroll_address    (preroll_address),
      .preroll_pop        (preroll_pop),
      .preroll_index      (preroll_index),
      .preroll_data       (preroll_data),
      .preroll_level      (preroll_level),
      .queue_high_water   (queue_high_water),
      .queue_overflow     (queue_overflow)
  );

  // HOST
  logic [3:0] qspi_io_in, qspi_io_out, qspi_io_oe;

  for (genvar k = 0; k < 4; k++) begin : g_qspi_io
    BB u_buffer (.I(qspi_io_out[k]), .T(~qspi_io_oe[k]), .O(qspi_io_in[k]), .B(qspi_io[k]));
  end

  aq_host u_host (
      .image_kind         (image_kind),
      .qspi_sclk          (qspi_sclk),
      .qspi_cs_n          (qspi_cs_n),
      .qspi_io_in         (qspi_io_in),
      .qspi_io_out        (qspi_io_out),
      .qspi_io_oe         (qspi_io_oe),
      .clk_ctrl           (clk_ctrl),
      .rst_ctrl_n         (rst_ctrl_n),
      .clk_core           (clk_core),
      .rec_valid          (out_valid),
      .rec_data           (out_data),
      .rec_dropped_count  (dropped_count),
      .wake_n             (wake_n),
      .soft_reset_core    (soft_reset_core),
      .soft_reset_hram    (soft_reset_hram),
      .soft_reset_ctrl    (soft_reset_ctrl),
      .sensor_reset       (host_reset),
      .sensor_pwdn        (sensor_pwdn),
      .sensor_reset_b     (sensor_reset_b),
      .pll_locked         (pll_locked),
      .pclk_lost          (pclk_lost),
      .pclk_lost_sticky   (pclk_lost_sticky),
      .pclk_clear_sticky  (pclk_clear_sticky),
      .stream_up          (stream_up),
      .stream_error       (stream_error),
      .frame_count        (frame_count),
      .busy_cycles        (busy_cycles),
      .i2c_busy           (i2c_busy),
      .i2c_done           (i2c_done),
      .i2c_nack_error     (i2c_nack_error),
      .i2c_entry          (i2c_entry),
      .loader_status      (loader_status),
      .cfg_valid          (cfg_valid),
      .cfg_head_kind      (cfg_head_kind),
      .cfg_width          (cfg_width),
      .cfg_height         (cfg_height),
      .loader_start       (loader_start),
      .freeze_now         (freeze_now),
      .freeze_release     (freeze_release),
      .freeze_wake        (freeze_wake),
      .freeze_wake_stream (freeze_wake_stream),
      .freeze_wake_self   (freeze_wake_self),
      .freeze_wake_frame  (freeze_wake_frame),
      .freeze_wake_others (freeze_wake_others),
      .frozen             (frozen),
      .armed              (armed),
      .incomplete         (incomplete),
      .frozen_frame       (frozen_frame),
      .held_frames        (held_frames),
      .hram_ready         (hram_ready),
      .preroll_start      (preroll_start),
      .preroll_address    (preroll_address),
      .preroll_pop        (preroll_pop),
      .preroll_index      (preroll_index),
      .preroll_data       (preroll_data),
      .preroll_level      (preroll_level),
      .queue_high_water   (queue_high_water),
      .queue_overflow     (queue_overflow),
      .motion_enable      (motion_enable),
      .motion_shift       (motion_shift),
      .motion_range       (motion_range)
  );

endmodule
