// Clock and reset unit with two PLLs and one reset synchronizer per domain.

module aq_clocks (
    input  logic clk_ref,
    input  logic pin_reset_n,
    input  logic soft_reset_core,
    input  logic soft_reset_hram,
    input  logic soft_reset_ctrl,
    output logic clk_core,
    output logic clk_ctrl,
    output logic clk_hram,
    output logic clk_hram_90,
    output logic clk_hram_180,
    output logic clk_hram_270,
    output logic rst_core_n,
    output logic rst_ctrl_n,
    output logic rst_hram_n,
    output logic pll_locked
);

  logic lock_a, lock_b;
  logic ref_global;   // clk_ref on a primary clock, for PLL B

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A, VCO 450 MHZ
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV     (5),
      .CLKFB_DIV    (18),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOP_DIV    (5),
      .CLKOP_CPHASE (2),
      .CLKOP_FPHASE (0),
      .CLKOS_ENABLE ("ENABLED"),
      .CLKOS_DIV    (9),
      .CLKOS_CPHASE (2),
      .CLKOS_FPHASE (0),
      .FEEDBK_PATH  ("CLKOP")
  ) u_pll_a (
      .CLKI         (clk_ref),
      .CLKFB        (clk_core),
      .PHASESEL1    (1'b0),
      .PHASESEL0    (1'b0),
      .PHASEDIR     (1'b1),
      .PHASESTEP    (1'b1),
      .PHASELOADREG (1'b1),
      .STDBY        (1'b0),
      .PLLWAKESYNC  (1'b0),
      .RST          (1'b0),
      .ENCLKOP      (1'b0),
      .ENCLKOS      (1'b0),
      .ENCLKOS2     (1'b0),
      .ENCLKOS3     (1'b0),
      .CLKOP        (clk_core),
      .CLKOS        (clk_ctrl),
      .LOCK         (lock_a),
      .CLKOS2       (),
      .CLKOS3       (),
      .INTLOCK      (),
      .REFCLK       (),
      .CLKINTFB     ()
  );

  // PLL B, VCO 500 MHZ
  // The reference pin reaches only the upper-right PLL, so PLL B takes clk_ref through a DCCA.
  DCCA u_ref_buffer (.CLKI(clk_ref), .CE(1'b1), .CLKO(ref_global));

  // The outputs rise 2.75, 5.0 and 7.75 ns after CLKOP, in VCO periods of 2 ns (CPHASE) and
  // eighths of one (FPHASE). clk_hram_90 is 99 degrees late rather than 90, so that CK sits
  // where the write beats have the same margin on every side.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV      (1),
      .CLKFB_DIV     (4),
      .CLKOP_ENABLE  ("ENABLED"),
      .CLKOP_DIV     (5),
      .CLKOP_CPHASE  (2),
      .CLKOP_FPHASE  (0),
      .CLKOS_ENABLE  ("ENABLED"),
      .CLKOS_DIV     (5),
      .CLKOS_CPHASE  (3),
      .CLKOS_FPHASE  (3),
      .CLKOS2_ENABLE ("ENABLED"),
      .CLKOS2_DIV    (5),
      .CLKOS2_CPHASE (4),
      .CLKOS2_FPHASE (4),
      .CLKOS3_ENABLE ("ENABLED"),
      .CLKOS3_DIV    (5),
      .CLKOS3_CPHASE (5),
      .CLKOS3_FPHASE (7),
      .FEEDBK_PATH   ("CLKOP")
  ) u_pll_b (
      .CLKI         (ref_global),
      .CLKFB        (clk_hram),
      .PHASESEL1    (1'b0),
      .PHASESEL0    (1'b0),
      .PHASEDIR     (1'b1),
      .PHASESTEP    (1'b1),
      .PHASELOADREG (1'b1),
      .STDBY        (1'b0),
      .PLLWAKESYNC  (1'b0),
      .RST          (1'b0),
      .ENCLKOP      (1'b0),
      .ENCLKOS      (1'b0),
      .ENCLKOS2     (1'b0),
      .ENCLKOS3     (1'b0),
      .CLKOP        (clk_hram),
      .CLKOS        (clk_hram_90),
      .LOCK         (lock_b),
      .CLKOS2       (clk_hram_180),
      .CLKOS3       (clk_hram_270),
      .INTLOCK      (),
      .REFCLK       (),
      .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // BASE RESET
  wire base_n = pin_reset_n & lock_a & lock_b;

  aq_reset_sync u_locked (.clk(clk_ctrl), .arst_n(lock_a & lock_b), .rst_n(pll_locked));

  // CONTROL DOMAIN
  // The host pulse resets the register that sent it, so it is stretched here, outside the
  // control domain. The base reset is stretched the same way, so that a short RESET_N pulse
  // still outlasts a register request that is already in the synchronizer.
  logic [4:0] stretch;   // at least 18 cycles of reset
  logic       stretch_hold;
  logic       base_ctrl_n;

  aq_reset_sync u_base_ctrl (.clk(clk_ctrl), .arst_n(base_n), .rst_n(base_ctrl_n));

  always_ff @(posedge clk_ctrl or negedge base_ctrl_n)
    if (!base_ctrl_n) begin
      stretch      <= 5'd18;
      stretch_hold <= 1'b1;
    end else if (soft_reset_ctrl) begin
      stretch      <= 5'd18;
      stretch_hold <= 1'b1;
    end else if (stretch != 5'd0) begin
      stretch      <= stretch - 5'd1;
      stretch_hold <= stretch != 5'd1;
    end

  aq_reset_sync u_ctrl_reset (.clk(clk_ctrl), .arst_n(base_n & ~stretch_hold), .rst_n(rst_ctrl_n));

  // CORE AND HYPERRAM DOMAINS
  aq_reset_sync u_core_reset (.clk(clk_core), .arst_n(base_n & ~soft_reset_core),
                              .rst_n(rst_core_n));
  aq_reset_sync u_hram_reset (.clk(clk_hram), .arst_n(base_n & ~soft_reset_hram),
                              .rst_n(rst_hram_n));

endmodule
