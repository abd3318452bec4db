// HyperRAM I/O cells, CK forwarding, input delays and RWDS-framed read capture.

module aq_hram_phy (
    input  logic            clk_hram,
    input  logic            clk_hram_90,
    input  logic            clk_hram_180,
    input  logic            clk_hram_270,
    input  logic            rst_n,

    // Beat from the sequencer, sent in the next cycle
    input  logic [1:0]      cs_n,
    input  logic            ck_enable,
    input  logic [15:0]     dq,
    input  logic            dq_drive,
    input  logic            rwds_drive,
    input  logic            device_reset_n,

    // Input delays, RWDS at bit 8
    input  logic [8:0]      delay_load_n,
    input  logic [8:0]      delay_move,
    input  logic            delay_direction, // 0 adds a tap, 1 removes one

    // Read capture
    input  logic [1:0]      rwds_phase,      // capture edge of the first beat, 0 to 3
    input  logic [7:0][2:0] dq_offset,       // capture edge of each DQ pin from RWDS, 0 to 4 for -2 to +2
    input  logic            receive_window,
    output logic            receive_valid,
    output logic [15:0]     receive_word,    // first beat in 15:8
    output logic            receive_bad,     // RWDS high where a second beat should be

    output logic            hr_ck,
    output logic            hr_ck_n,
    output logic            hr_cs_n,
    output logic            hr_reset_n,
    inout  wire             hr_rwds,
    inout  wire  [7:0]      hr_dq
);

  // OUTPUT ENABLES
  // The enables act one cycle after the beat is registered, as the DDR cells do.
  logic dq_enable, rwds_enable;

  always_ff @(posedge clk_hram or negedge rst_n)
    if (!rst_n) begin
      dq_enable   <= 1'b0;
      rwds_enable <= 1'b0;
      hr_reset_n  <= 1'b0;
    end else begin
      dq_enable   <= dq_drive;
      rwds_enable <= rwds_drive;
      hr_reset_n  <= device_reset_n;
    end

  // CLOCK FORWARDING
  // The CK enable is launched on the falling edge of clk_hram, 7.75 ns ahead of the
  // clk_hram_90 edge that sends it. A rising-edge launch would leave 2.75 ns.
  logic ck_enable_fall;

  always_ff @(negedge clk_hram or negedge rst_n)
    if (!rst_n) ck_enable_fall <= 1'b0;
    else        ck_enable_fall <= ck_enable;

  ODDRX1F u_ck   (.SCLK(clk_hram_90), .RST(1'b0), .D0(ck_enable_fall),  .D1(1'b0), .Q(hr_ck));
  ODDRX1F u_ck_n (.SCLK(clk_hram_90), .RST(1'b0), .D0(~ck_enable_fall), .D1(1'b1), .Q(hr_ck_n));
  ODDRX1F u_cs_n (.SCLK(clk_hram),    .RST(1'b0), .D0(cs_n[1]),         .D1(cs_n[0]), .Q(hr_cs_n));

  // DATA PINS
  // An ECP5 I/O cell clocks its DDR input and output registers from one clock, so the
  // delayed input leaves the cell through INDD and is sampled in the fabric on the rising
  // edges of the four PLL B clocks.
  logic [8:0] pin_out, pin_in, pin_delayed;
  logic [8:0][11:2] history;                 // samples 2.75 and 2.25 ns apart, oldest first

  for (genvar i = 0; i < 9; i++) begin : g_pin
    logic first_beat, second_beat;

    if (i < 8) begin : g_dq
      assign first_beat  = dq[8 + i];
      assign second_beat = dq[i];
      BB u_buffer (.I(pin_out[i]), .T(~dq_enable), .O(pin_in[i]), .B(hr_dq[i]));
    end else begin : g_rwds
      // Writes never mask a byte, so RWDS is driven low.
      assign first_beat  = 1'b0;
      assign second_beat = 1'b0;
      BB u_buffer (.I(pin_out[i]), .T(~rwds_enable), .O(pin_in[i]), .B(hr_rwds));
    end

    ODDRX1F u_out (.SCLK(clk_hram), .RST(1'b0), .D0(first_beat), .D1(second_beat), .Q(pin_out[i]));

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
        .A         (pin_in[i]),
        .LOADN     (delay_load_n[i]),
        .MOVE      (delay_move[i]),
        .DIRECTION (delay_direction),
        .Z         (pin_delayed[i]),
        .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CAPTURE, PHASES 0 TO 3
    // The capture flops hold data only and have no reset.
    logic capture_0, capture_90, capture_180, capture_270;

    always_ff @(posedge clk_hram)     capture_0   <= pin_delayed[i];
    always_ff @(posedge clk_hram_90)  capture_90  <= pin_delayed[i];
    always_ff @(posedge clk_hram_180) capture_180 <= pin_delayed[i];
    always_ff @(posedge clk_hram_270) capture_270 <= pin_delayed[i];

    // RETIMING INTO CLK_HRAM
    // The next clk_hram edge comes 2.25 ns after clk_hram_270, so phase 3 is held on
    // clk_hram_90 first. Every crossing then has at least 5 ns, which the routed crossing
    // check bounds.
    logic held_270;
    logic held_180, crossed_90, crossed_270;
    logic delayed_0, aligned_0, aligned_90, aligned_180;

    always_ff @(posedge clk_hram_90) held_270 <= capture_270;

    always_ff @(posedge clk_hram) begin
      held_180    <= capture_180;
      crossed_90  <= capture_90;
      crossed_270 <= held_270;
      delayed_0   <= capture_0;
      aligned_0   <= delayed_0;
      aligned_90  <= crossed_90;
      aligned_180 <= held_180;
    end

    // SAMPLE HISTORY
    // The newest row holds the four samples of the cycle two before. Samples 0 and 1 of the
    // oldest row are never selected.
    logic [3:0] newest, middle;
    logic [1:0] oldest;

    assign newest = {crossed_270, aligned_180, aligned_90, aligned_0};

    always_ff @(posedge clk_hram) begin
      middle <= newest;
      oldest <= middle[3:2];
    end

    assign history[i] = {newest, middle, oldest};
  end

  // WORD SELECTION
  // RWDS takes samples 4 + k and 6 + k, and DQ pin i samples 2 + k + j and 4 + k + j.
  function automatic logic pick(input logic [11:2] samples, input logic [3:0] index);
    return samples[index];
  endfunction

  logic       rwds_first, rwds_second;
  logic [7:0] byte_first, byte_second;

  assign rwds_first  = pick(history[8], 4'd4 + 4'(rwds_phase));
  assign rwds_second = pick(history[8], 4'd6 + 4'(rwds_phase));

  always_comb
    for (int i = 0; i < 8; i++) begin
      byte_first[i]  = pick(history[i], 4'd2 + 4'(rwds_phase) + 4'(dq_offset[i]));
      byte_second[i] = pick(history[i], 4'd4 + 4'(rwds_phase) + 4'(dq_offset[i]));
    end

  always_ff @(posedge clk_hram or negedge rst_n)
    if (!rst_n) begin
      receive_valid <= 1'b0;
      receive_bad   <= 1'b0;
    end else begin
      receive_valid <= receive_window && rwds_first && !rwds_second;
      receive_bad   <= receive_window && rwds_second;
    end

  always_ff @(posedge clk_hram) receive_word <= {byte_first, byte_second};

endmodule
