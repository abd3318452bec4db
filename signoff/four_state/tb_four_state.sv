// Four-state run of aq_top from power-on to its first loaded weight image.

`timescale 1ps/1ps

module tb_four_state #(
  parameter bit HEAD_KIND = 1'b0     // 1 for the locate image
);

  // BOARD
  reg clk_ref = 1'b0;
  reg reset_n = 1'b0;
  reg qspi_sclk = 1'b0;
  reg qspi_cs_n = 1'b1;
  reg [5:0] pclk = 6'd0;
  reg flash_miso = 1'b1;

  wire [3:0] qspi_io;
  wire wake_n;
  wire [5:0] scl, sda, reset_b, pwdn;
  wire hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire [7:0] hr_dq;
  wire flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  always #20ns clk_ref = ~clk_ref;

  // Sensor clocks run from power-on with the rest of each sensor idle.
  always #18.5ns pclk[0] = ~pclk[0];
  always #18.7ns pclk[1] = ~pclk[1];
  always #18.9ns pclk[2] = ~pclk[2];
  always #19.1ns pclk[3] = ~pclk[3];
  always #19.3ns pclk[4] = ~pclk[4];
  always #19.5ns pclk[5] = ~pclk[5];

  // The QSPI and I2C lines have board pull-ups. No HyperRAM is fitted, so its DQ and RWDS are
  // pulled low, because a floating bus read during calibration is not a reset problem.
  genvar line;
  generate
    for (line = 0; line < 4; line = line + 1) begin : qspi_pulls
      pullup (qspi_io[line]);
    end
    for (line = 0; line < 6; line = line + 1) begin : i2c_pulls
      pullup (scl[line]);
      pullup (sda[line]);
    end
    for (line = 0; line < 8; line = line + 1) begin : hram_pulls
      pulldown (hr_dq[line]);
    end
  endgenerate
  pulldown (hr_rwds);

  aq_top #(.HEAD_KIND(HEAD_KIND)) dut (
    .clk_ref      (clk_ref),
    .reset_n      (reset_n),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .wake_n       (wake_n),
    .sen0_d       (8'd0), .sen0_pclk(pclk[0]), .sen0_href(1'b0), .sen0_vsync(1'b0),
    .sen0_scl     (scl[0]), .sen0_sda(sda[0]), .sen0_reset_b(reset_b[0]), .sen0_pwdn(pwdn[0]),
    .sen1_d       (8'd0), .sen1_pclk(pclk[1]), .sen1_href(1'b0), .sen1_vsync(1'b0),
    .sen1_scl     (scl[1]), .sen1_sda(sda[1]), .sen1_reset_b(reset_b[1]), .sen1_pwdn(pwdn[1]),
    .sen2_d       (8'd0), .sen2_pclk(pclk[2]), .sen2_href(1'b0), .sen2_vsync(1'b0),
    .sen2_scl     (scl[2]), .sen2_sda(sda[2]), .sen2_reset_b(reset_b[2]), .sen2_pwdn(pwdn[2]),
    .sen3_d       (8'd0), .sen3_pclk(pclk[3]), .sen3_href(1'b0), .sen3_vsync(1'b0),
    .sen3_scl     (scl[3]), .sen3_sda(sda[3]), .sen3_reset_b(reset_b[3]), .sen3_pwdn(pwdn[3]),
    .sen4_d       (8'd0), .sen4_pclk(pclk[4]), .sen4_href(1'b0), .sen4_vsync(1'b0),
    .sen4_scl     (scl[4]), .sen4_sda(sda[4]), .sen4_reset_b(reset_b[4]), .sen4_pwdn(pwdn[4]),
    .sen5_d       (8'd0), .sen5_pclk(pclk[5]), .sen5_href(1'b0), .sen5_vsync(1'b0),
    .sen5_scl     (scl[5]), .sen5_sda(sda[5]), .sen5_reset_b(reset_b[5]), .sen5_pwdn(pwdn[5]),
    .hr_ck        (hr_ck),
    .hr_ck_n      (hr_ck_n),
    .hr_cs_n      (hr_cs_n),
    .hr_reset_n   (hr_reset_n),
    .hr_rwds      (hr_rwds),
    .hr_dq        (hr_dq),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n)
  );

  // FLASH
  // Serves commands 0x0B and 0x03 from the weight image at the image's base and 0xFF elsewhere.
  localparam integer BASE = HEAD_KIND ? 32'h44_0000 : 32'h40_0000;
  reg [7:0] image [0:131071];
  integer image_bytes;
  reg [7:0] command;
  reg [23:0] address;
  reg [7:0] shift_out;
  integer bit_count, data_bit, dummy_bits;
  wire flash_clk = dut.u_loader.flash_clk;

  always @(negedge flash_cs_n) begin
    bit_count = 0;
    command = 8'd0;
    address = 24'd0;
  end

  always @(posedge flash_cs_n) flash_miso = 1'b1;

  always @(posedge flash_clk) if (!flash_cs_n) begin
    if (bit_count < 8) command = {command[6:0], flash_mosi};
    else if (bit_count < 32) address = {address[22:0], flash_mosi};
    dummy_bits = (command == 8'h0B) ? 8 : 0;
    bit_count = bit_count + 1;
  end

  always @(negedge flash_clk) if (!flash_cs_n && (command == 8'h0B || command == 8'h03)) begin
    data_bit = bit_count - 32 - dummy_bits;
    if (data_bit >= 0) begin
      if (data_bit % 8 == 0) begin
        if (address + data_bit / 8 >= BASE && address + data_bit / 8 < BASE + image_bytes)
          shift_out = image[address + data_bit / 8 - BASE];
        else
          shift_out = 8'hFF;
      end
      flash_miso = shift_out[7 - data_bit % 8];
    end
  end

  // CHECKED SIGNALS
  // Pin outputs, drive enables of the bidirectional pins, internal resets and image_valid.
  localparam integer SIGNALS = 22;
  reg [32*8-1:0] name [0:SIGNALS-1];
  reg [15:0] value [0:SIGNALS-1];

  always @* begin
    value[0]  = wake_n;                 name[0]  = "wake_n";
    value[1]  = dut.qspi_io_oe;         name[1]  = "qspi_io_oe";
    value[2]  = hr_cs_n;                name[2]  = "hr_cs_n";
    value[3]  = hr_reset_n;             name[3]  = "hr_reset_n";
    value[4]  = hr_ck;                  name[4]  = "hr_ck";
    value[5]  = hr_ck_n;                name[5]  = "hr_ck_n";
    value[6]  = reset_b;                name[6]  = "sen_reset_b";
    value[7]  = pwdn;                   name[7]  = "sen_pwdn";
    value[8]  = flash_cs_n;             name[8]  = "flash_cs_n";
    value[9]  = flash_clk;              name[9]  = "flash_clk";
    value[10] = flash_wp_n;             name[10] = "flash_wp_n";
    value[11] = flash_hold_n;           name[11] = "flash_hold_n";
    value[12] = dut.scl_low;            name[12] = "scl_low";
    value[13] = dut.sda_low;            name[13] = "sda_low";
    value[14] = dut.u_hram.u_phy.dq_enable;   name[14] = "hr_dq_enable";
    value[15] = dut.u_hram.u_phy.rwds_enable; name[15] = "hr_rwds_enable";
    value[16] = dut.rst_core_n;         name[16] = "rst_core_n";
    value[17] = dut.rst_ctrl_n;         name[17] = "rst_ctrl_n";
    value[18] = dut.rst_hram_n;         name[18] = "rst_hram_n";
    value[19] = dut.pll_locked;         name[19] = "pll_locked";
    value[20] = dut.image_valid;        name[20] = "image_valid";
    value[21] = {dut.g_sensor[0].u_capture.rst_n, dut.g_sensor[1].u_capture.rst_n,
                 dut.g_sensor[2].u_capture.rst_n, dut.g_sensor[3].u_capture.rst_n,
                 dut.g_sensor[4].u_capture.rst_n, dut.g_sensor[5].u_capture.rst_n};
    name[21] = "capture rst_n";
  end

  // CHECKS
  integer errors = 0;
  integer samples = 0;
  integer signal;
  reg armed = 1'b0;
  reg [SIGNALS-1:0] reported = {SIGNALS{1'b0}};
  real known_at [0:SIGNALS-1];

  initial for (signal = 0; signal < SIGNALS; signal = signal + 1) known_at[signal] = -1.0;

  always @(clk_ref) begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (^value[signal] === 1'bx) begin
        if (armed && !reported[signal]) begin
          $display("ERROR: %0s is %b at %0.3f us", name[signal], value[signal], $realtime / 1.0e6);
          reported[signal] = 1'b1;
          errors = errors + 1;
        end
      end else if (known_at[signal] < 0.0) begin
        known_at[signal] = $realtime / 1.0e6;
      end
    end
    if (armed) samples = samples + 1;
  end

  // SEQUENCE
  string image_path;
  integer file, code, byte_value;

  initial begin
    if (!$value$plusargs("image=%s", image_path)) begin
      $display("ERROR: no +image");
      $fatal(1, "TEST FAILED");
    end
    file = $fopen(image_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %0s", image_path);
      $fatal(1, "TEST FAILED");
    end
    image_bytes = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%h\n", byte_value);
      if (code == 1) begin
        image[image_bytes] = byte_value[7:0];
        image_bytes = image_bytes + 1;
      end
    end
    $fclose(file);
    $display("NOTE: image of %0d bytes at 0x%06h, HEAD_KIND %0d", image_bytes, BASE, HEAD_KIND);

    #2us;
    reset_n = 1'b1;
    armed = 1'b1;

    fork : load
      begin
        wait (dut.image_valid === 1'b1);
        $display("NOTE: image valid at %0.1f us", $realtime / 1.0e6);
      end
      begin
        #40ms;
        $display("ERROR: no image_valid after 40 ms");
        errors = errors + 1;
      end
      wait (errors > 0);
    join_any
    disable load;
    #20us;

    for (signal = 0; signal < SIGNALS; signal = signal + 1)
      $display("%-16s known from %10.3f us", name[signal], known_at[signal]);
    $display("%0d signals checked at %0d clk_ref edges after reset, %0d unknown", SIGNALS,
             samples, errors);
    if (errors == 0) begin
      $display("TEST PASSED");
      $finish;
    end
    $fatal(1, "TEST FAILED");
  end

endmodule
