// Board between the HyperRAM model and the unit's pins, giving read data the eye of the specification.
module aq_hram_eye (
  inout  wire  [7:0] pin_dq,           // the unit's side
  inout  wire        pin_rwds,
  input  logic       pin_ck,
  input  logic       pin_ck_n,
  input  logic       pin_cs_n,
  input  logic       pin_reset_n,
  output logic       device_ck,        // the device model's side
  output logic       device_ck_n,
  output logic       device_cs_n,
  output logic       device_reset_n,
  /* verilator lint_off SYNCASYNCNET */
  inout  wire  [7:0] device_dq,
  inout  wire        device_rwds,
  input  logic       device_dq_oe,
  input  logic       device_rwds_oe
  /* verilator lint_on SYNCASYNCNET */
);
  import aq_tb_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // SETTINGS

  // The eye is on when a board delay is given. Without it the pins follow the device at once.
  bit enabled = 0;
  int board_ps = 0;                    // device output to the unit's pin, the eye position
  int skew_ps = 1600;                  // DQ to RWDS skew, tDSS plus tDSH (assumed)
  int setup_hold_ps = 1000;            // flip-flop setup plus hold (assumed)
  int unknown_ps = -1;                 // part of the skew that every pin may take, all when not given
  int seed = 1;
  int pin_skew_ps[8];                  // each pin's own offset from RWDS
  int band_ps;                         // unknown part of each DQ beat
  int dq_drift_ps = 0;                 // DQ against RWDS, moved by drift

  // The controller's outputs reach the device at once unless one of these is given.
  bit shaped = 0;
  int drive_ps = 0;                    // every controller output to the device
  int ck_ps = -1;                      // CK and CK# to the device, drive_ps when not given
  int ck_high_ps = 0;                  // added to the CK high time at the device

  initial begin
    enabled = $value$plusargs("eye_board_ps=%d", board_ps);
    void'($value$plusargs("eye_skew_ps=%d", skew_ps));
    void'($value$plusargs("eye_setup_hold_ps=%d", setup_hold_ps));
    void'($value$plusargs("eye_unknown_ps=%d", unknown_ps));
    void'($value$plusargs("eye_seed=%d", seed));
    if (unknown_ps < 0) unknown_ps = skew_ps;
    shaped = $value$plusargs("eye_drive_ps=%d", drive_ps) |
             $value$plusargs("eye_ck_ps=%d", ck_ps) |
             $value$plusargs("eye_ck_high_ps=%d", ck_high_ps);
    if (ck_ps < 0) ck_ps = drive_ps;
    if (shaped && (drive_ps < 0 || ck_ps + (ck_high_ps < 0 ? ck_high_ps : 0) < 1))
      tb_error("eye: a controller output would reach the device before it leaves");
    if (shaped)
      tb_note($sformatf("eye: controller outputs delayed %0d ps, CK %0d ps, CK high time %0d ps longer",
                        drive_ps, ck_ps, ck_high_ps));
    if (unknown_ps > skew_ps) tb_error("eye: the unknown part of the skew exceeds the skew");

    // The simulated flip-flops have no setup or hold, so the pins are unknown for it as well.
    // A pin that takes only part of the skew sits at its own offset within the rest.
    band_ps = unknown_ps + setup_hold_ps;
    void'($urandom(seed));
    foreach (pin_skew_ps[i])
      pin_skew_ps[i] = skew_ps == unknown_ps ? 0 :
                       int'($urandom_range(skew_ps - unknown_ps)) - (skew_ps - unknown_ps) / 2;

    if (enabled) begin
      automatic string offsets = "";
      foreach (pin_skew_ps[i]) offsets = {offsets, $sformatf(" %0d", pin_skew_ps[i])};
      check_board(board_ps);
      tb_note($sformatf("eye: board %0d ps, DQ unknown for %0d ps of each beat, RWDS for %0d ps, pin offsets%s ps",
                        board_ps, band_ps, setup_hold_ps, offsets));
    end
  end

  // The unknown part starts before the edge, and it is scheduled from the device's change.
  function automatic void check_board(int ps);
    if (ps < (band_ps + skew_ps - unknown_ps) / 2 + 2)
      tb_error($sformatf("eye: a board delay of %0d ps is too short for the unknown part of a beat",
                         ps));
  endfunction

  // Moves the eye between transactions, as drift after training would.
  function automatic void move(int ps);
    check_board(ps);
    board_ps = ps;
    tb_note($sformatf("eye: board moved to %0d ps at %0t ps", ps, $time));
  endfunction

  // Moves DQ against RWDS, or both together, in steps of 1 ps at a steady rate during traffic.
  task automatic drift(int total_ps, real ps_per_ms, bit common);
    realtime step_time = 1ms / ps_per_ms;
    int      direction = total_ps < 0 ? -1 : 1;
    tb_note($sformatf("eye: %s drifts %0d ps at %0.2f ps/ms from %0t ps",
                      common ? "DQ with RWDS" : "DQ against RWDS", total_ps, ps_per_ms, $time));
    repeat (total_ps * direction) begin
      #(step_time);
      if (common) board_ps += direction;
      else dq_drift_ps += direction;
      check_board(board_ps + dq_drift_ps);
    end
    tb_note($sformatf("eye: board %0d ps, DQ %0d ps against RWDS at %0t ps", board_ps, dq_drift_ps,
                      $time));
  endtask

  // PIN DRIVERS

  logic [7:0] eye_dq = 0;
  logic       eye_rwds = 0;
  logic       eye_dq_oe = 0;
  logic       eye_rwds_oe = 0;
  longint     last_change = 0;

  assign pin_dq      = eye_dq_oe ? eye_dq : 8'bz;
  assign pin_rwds    = eye_rwds_oe ? eye_rwds : 1'bz;

  // The controller's drive reaches the device without delay unless the outputs are shaped.
  logic [7:0] forward_dq = 0;
  logic       forward_rwds = 0;
  logic       forward_ck, forward_ck_n, forward_cs_n, forward_reset_n;

  assign device_dq      = device_dq_oe || eye_dq_oe ? 8'bz : shaped ? forward_dq : pin_dq;
  assign device_rwds    = device_rwds_oe || eye_rwds_oe ? 1'bz : shaped ? forward_rwds : pin_rwds;
  assign device_ck      = shaped ? forward_ck : pin_ck;
  assign device_ck_n    = shaped ? forward_ck_n : pin_ck_n;
  assign device_cs_n    = shaped ? forward_cs_n : pin_cs_n;
  assign device_reset_n = shaped ? forward_reset_n : pin_reset_n;

  // CONTROLLER OUTPUTS

  // Every edge is delayed on its own. The falling edge of CK and the rising edge of CK# take
  // the change of the high time as well, so CK# stays the complement of CK at the device.
  wire [7:0] controller_dq   = eye_dq_oe ? 8'bz : pin_dq;
  wire       controller_rwds = eye_rwds_oe ? 1'bz : pin_rwds;

  always @(controller_dq)
    if (shaped) begin
      automatic logic [7:0] level = controller_dq;
      fork begin if (drive_ps > 0) #(drive_ps * 1ps); forward_dq = level; end join_none
    end

  always @(controller_rwds)
    if (shaped) begin
      automatic logic level = controller_rwds;
      fork begin if (drive_ps > 0) #(drive_ps * 1ps); forward_rwds = level; end join_none
    end

  always @(pin_cs_n)
    if (shaped) begin
      automatic logic level = pin_cs_n;
      fork begin if (drive_ps > 0) #(drive_ps * 1ps); forward_cs_n = level; end join_none
    end

  always @(pin_reset_n)
    if (shaped) begin
      automatic logic level = pin_reset_n;
      fork begin if (drive_ps > 0) #(drive_ps * 1ps); forward_reset_n = level; end join_none
    end

  // The two edges of CK take different delays, so a level that the ODDRX1F model shows for
  // one delta only would be stretched. CK and CK# therefore pass a level only once it has
  // held for 1 ps, which is part of their delay.
  always @(pin_ck)
    if (shaped) begin
      automatic logic level = pin_ck;
      automatic int delay = ck_ps + (level ? 0 : ck_high_ps);
      fork
        begin
          #1ps;
          if (pin_ck === level) begin
            if (delay > 1) #((delay - 1) * 1ps);
            forward_ck = level;
          end
        end
      join_none
    end

  always @(pin_ck_n)
    if (shaped) begin
      automatic logic level = pin_ck_n;
      automatic int delay = ck_ps + (level ? ck_high_ps : 0);
      fork
        begin
          #1ps;
          if (pin_ck_n === level) begin
            if (delay > 1) #((delay - 1) * 1ps);
            forward_ck_n = level;
          end
        end
      join_none
    end

  // PASS-THROUGH

  always @(device_dq or device_rwds or device_dq_oe or device_rwds_oe)
    if (!enabled) begin
      last_change = $time;
      eye_dq = device_dq;
      eye_rwds = device_rwds;
      eye_dq_oe = device_dq_oe;
      eye_rwds_oe = device_rwds_oe;
    end

  // OUTPUT ENABLES

  // A drive reaches the pin a board delay after the device starts it, and ends with it.
  int dq_turn = 0, rwds_turn = 0;

  always @(posedge device_dq_oe)
    if (enabled) begin
      automatic int turn = ++dq_turn;
      fork
        begin
          #(board_ps * 1ps);
          if (device_dq_oe && turn == dq_turn) begin
            last_change = $time;
            eye_dq = 8'($urandom);
            eye_dq_oe = 1;
          end
        end
      join_none
    end

  always @(negedge device_dq_oe)
    if (enabled) begin
      dq_turn++;
      last_change = $time;
      eye_dq_oe = 0;
    end

  always @(posedge device_rwds_oe)
    if (enabled) begin
      automatic int turn = ++rwds_turn;
      fork
        begin
          #(board_ps * 1ps);
          if (device_rwds_oe && turn == rwds_turn) begin
            last_change = $time;
            eye_rwds = device_rwds;
            eye_rwds_oe = 1;
          end
        end
      join_none
    end

  always @(negedge device_rwds_oe)
    if (enabled) begin
      rwds_turn++;
      last_change = $time;
      eye_rwds_oe = 0;
    end

  // BEATS

  // The model changes DQ and RWDS together tCKD after each CK edge, and the change reaches
  // the pins a board delay later. Each DQ pin is unknown for its own part of the beat around
  // that time, and RWDS around its own edge.
  longint last_beat = -1;

  always @(device_dq or device_rwds)
    if (enabled && (device_dq_oe || device_rwds_oe) && $time != last_beat) begin
      last_beat = $time;
      fork beat(); join_none
    end

  task automatic beat();
    logic [7:0] data;
    logic       strobe;
    #1ps;
    data = device_dq;
    strobe = device_rwds;
    fork rwds_beat(strobe); join_none
    for (int i = 0; i < 8; i++) begin
      automatic int pin = i;
      fork pin_beat(pin, data[pin]); join_none
    end
  endtask

  // RWDS has no skew of its own, and is unknown only for setup and hold around a change.
  logic rwds_sent = 0;

  task automatic rwds_beat(logic strobe);
    bit toggles = strobe != rwds_sent;
    int lead = board_ps - (toggles ? setup_hold_ps / 2 : 0) - 1;
    rwds_sent = strobe;
    if (lead > 0) #(lead * 1ps);
    last_change = $time;
    if (!toggles) begin
      eye_rwds = strobe;
      return;
    end
    eye_rwds = 1'($urandom);
    #(setup_hold_ps * 1ps);
    last_change = $time;
    eye_rwds = strobe;
  endtask

  task automatic pin_beat(int pin, logic value);
    int lead = board_ps + pin_skew_ps[pin] + dq_drift_ps - band_ps / 2 - 1;
    if (lead > 0) #(lead * 1ps);
    last_change = $time;
    eye_dq[pin] = 1'($urandom);
    #(band_ps * 1ps);
    last_change = $time;
    eye_dq[pin] = value;
  endtask

  // CONTROLLER DRIVE CHECK

  // The nets resolve as the OR of their drivers, so a controller that drives DQ or RWDS while
  // the board does shows as a level the board did not send. The pins are compared once a
  // nanosecond, and only where the board's own output has been still for 10 ps, so that a
  // change in the same time step is never taken for a second driver.
  initial forever begin
    wait (eye_dq_oe || eye_rwds_oe);
    #(1ns);
    if ((eye_dq_oe || eye_rwds_oe) && $time - last_change >= 10 &&
        ((eye_dq_oe && pin_dq !== eye_dq) || (eye_rwds_oe && pin_rwds !== eye_rwds)))
      tb_error($sformatf("eye: controller drives DQ or RWDS during read data at %0t ps", $time));
  end

endmodule
