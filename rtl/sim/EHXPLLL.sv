// Behavioural model of the ECP5 EHXPLLL, written from its documented divider and phase rules.

module EHXPLLL #(
    parameter int    CLKI_DIV        = 1,
    parameter int    CLKFB_DIV       = 1,
    parameter int    CLKOP_DIV       = 8,
    parameter int    CLKOS_DIV       = 8,
    parameter int    CLKOS2_DIV      = 8,
    parameter int    CLKOS3_DIV      = 8,
    parameter string CLKOP_ENABLE    = "ENABLED",
    parameter string CLKOS_ENABLE    = "DISABLED",
    parameter string CLKOS2_ENABLE   = "DISABLED",
    parameter string CLKOS3_ENABLE   = "DISABLED",
    parameter int    CLKOP_CPHASE    = 0,
    parameter int    CLKOS_CPHASE    = 0,
    parameter int    CLKOS2_CPHASE   = 0,
    parameter int    CLKOS3_CPHASE   = 0,
    parameter int    CLKOP_FPHASE    = 0,
    parameter int    CLKOS_FPHASE    = 0,
    parameter int    CLKOS2_FPHASE   = 0,
    parameter int    CLKOS3_FPHASE   = 0,
    parameter string FEEDBK_PATH     = "CLKOP",
    parameter string PLLRST_ENA      = "DISABLED",
    parameter int    LOCK_REF_CYCLES = 16   // model only, reference periods from output to LOCK
) (
    input  logic CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // Only feedback from CLKOP is modelled, which is what the design uses.
  initial
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model supports FEEDBK_PATH CLKOP only");

  // REFERENCE
  realtime ref_edge   = 0.0;
  realtime ref_period = 0.0;
  realtime vco_period = 0.0;
  int      ref_edges  = 0;
  logic    running    = 1'b0;
  logic    locked     = 1'b0;

  initial
    forever begin
      @(posedge CLKI or posedge RST);
      if (RST && PLLRST_ENA == "ENABLED") begin
        ref_edges = 0;
        running   = 1'b0;
        locked    = 1'b0;
      end else if (CLKI) begin
        if (ref_edges > 0) ref_period = $realtime - ref_edge;
        ref_edge = $realtime;
        if (ref_edges < 1_000_000) ref_edges = ref_edges + 1;
        if (ref_edges == 3) begin
          vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
          running    = 1'b1;
        end
        if (ref_edges == 3 + LOCK_REF_CYCLES) locked = 1'b1;
      end
    end

  // BENCH ERRORS
  // A testbench can move the falling edge of an output (duty) and both of its edges (phase)
  // by plusargs named after the instance without its u_ prefix and the output, for example
  // +pll_b_clkos_duty_ps=-500 or +pll_b_clkos2_phase_ps=200. Without them every output is
  // exact.
  /* verilator lint_off UNUSEDSIGNAL */
  realtime op_duty = 0.0, os_duty = 0.0, os2_duty = 0.0, os3_duty = 0.0;
  realtime op_phase = 0.0, os_phase = 0.0, os2_phase = 0.0, os3_phase = 0.0;
  /* verilator lint_on UNUSEDSIGNAL */

  string   plusarg_name;

  function automatic string instance_name(string path);
    int cut = 0;
    for (int i = 0; i < path.len(); i++) if (path[i] == ".") cut = i + 1;
    path = path.substr(cut, path.len() - 1);
    if (path.len() > 2 && path.substr(0, 1) == "u_") path = path.substr(2, path.len() - 1);
    return path;
  endfunction

  // Nanoseconds from a plusarg in picoseconds. An error on an output that is not enabled
  // would change nothing, so it stops the simulation.
  function automatic realtime bench_error(string output_name, string kind, string enable);
    string key = {plusarg_name, "_", output_name, "_", kind, "_ps"};
    int    value = 0;
    if (!$value$plusargs({key, "=%d"}, value)) return 0.0;
    if (enable != "ENABLED") $fatal(1, "EHXPLLL model: +%s given for a disabled output", key);
    if (value != 0) $display("NOTE: +%s=%0d applied", key, value);
    return value / 1000.0;
  endfunction

  initial begin
    plusarg_name = instance_name($sformatf("%m"));
    op_duty   = bench_error("clkop", "duty", CLKOP_ENABLE);
    os_duty   = bench_error("clkos", "duty", CLKOS_ENABLE);
    os2_duty  = bench_error("clkos2", "duty", CLKOS2_ENABLE);
    os3_duty  = bench_error("clkos3", "duty", CLKOS3_ENABLE);
    op_phase  = bench_error("clkop", "phase", CLKOP_ENABLE);
    os_phase  = bench_error("clkos", "phase", CLKOS_ENABLE);
    os2_phase = bench_error("clkos2", "phase", CLKOS2_ENABLE);
    os3_phase = bench_error("clkos3", "phase", CLKOS3_ENABLE);
  end

  // OUTPUTS
  logic op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  function automatic realtime half_period(input int divider);
    return vco_period * divider / 2.0;
  endfunction

  // Each output starts CPHASE + FPHASE/8 VCO periods after a common reference edge, so the
  // relative phase of two outputs is the difference of their phase settings.
  function automatic realtime phase_delay(input int cphase, input int fphase);
    return vco_period * (cphase + fphase / 8.0);
  endfunction

  function automatic realtime first_edge(input realtime delay, input realtime phase);
    if (delay + phase < 0.0) $fatal(1, "EHXPLLL model: phase error before the first edge at %m");
    return delay + phase;
  endfunction

  function automatic realtime high_time(input realtime half, input realtime duty);
    if (duty <= -half || duty >= half) $fatal(1, "EHXPLLL model: duty error of a half period at %m");
    return half + duty;
  endfunction

  /* verilator lint_off ZERODLY */
  if (CLKOP_ENABLE == "ENABLED") begin : g_op
    initial
      forever begin
        op = 1'b0;
        wait (running);
        #(first_edge(phase_delay(CLKOP_CPHASE, CLKOP_FPHASE), op_phase));
        while (running) begin
          op = 1'b1;
          #(high_time(half_period(CLKOP_DIV), op_duty));
          op = 1'b0;
          #(half_period(CLKOP_DIV) - op_duty);
        end
      end
  end

  if (CLKOS_ENABLE == "ENABLED") begin : g_os
    initial
      forever begin
        os = 1'b0;
        wait (running);
        #(first_edge(phase_delay(CLKOS_CPHASE, CLKOS_FPHASE), os_phase));
        while (running) begin
          os = 1'b1;
          #(high_time(half_period(CLKOS_DIV), os_duty));
          os = 1'b0;
          #(half_period(CLKOS_DIV) - os_duty);
        end
      end
  end

  if (CLKOS2_ENABLE == "ENABLED") begin : g_os2
    initial
      forever begin
        os2 = 1'b0;
        wait (running);
        #(first_edge(phase_delay(CLKOS2_CPHASE, CLKOS2_FPHASE), os2_phase));
        while (running) begin
          os2 = 1'b1;
          #(high_time(half_period(CLKOS2_DIV), os2_duty));
          os2 = 1'b0;
          #(half_period(CLKOS2_DIV) - os2_duty);
        end
      end
  end

  if (CLKOS3_ENABLE == "ENABLED") begin : g_os3
    initial
      forever begin
        os3 = 1'b0;
        wait (running);
        #(first_edge(phase_delay(CLKOS3_CPHASE, CLKOS3_FPHASE), os3_phase));
        while (running) begin
          os3 = 1'b1;
          #(high_time(half_period(CLKOS3_DIV), os3_duty));
          os3 = 1'b0;
          #(half_period(CLKOS3_DIV) - os3_duty);
        end
      end
  end
  /* verilator lint_on ZERODLY */

  assign CLKOP    = op;
  assign CLKOS    = os;
  assign CLKOS2   = os2;
  assign CLKOS3   = os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op;

endmodule
