// HyperRAM unit: pre-roll write queues, burst engine, PHY, freeze logic and host prefetch.

module aq_hram (
    input  logic             clk_hram,
    input  logic             clk_hram_90,
    input  logic             clk_hram_180,
    input  logic             clk_hram_270,
    input  logic             rst_hram_n,
    input  logic             clk_ctrl,
    input  logic             rst_ctrl_n,

    // Pre-roll feeds, each on its sensor's PCLK
    input  logic [5:0]       pclk,
    input  logic [5:0]       pclk_reset,
    input  logic [5:0]       pre_valid,
    input  logic [5:0][7:0]  pre_data,
    input  logic [5:0]       pre_sof,
    input  logic [5:0][15:0] pre_frame,

    // HyperRAM pins
    output logic             hr_ck,
    output logic             hr_ck_n,
    output logic             hr_cs_n,
    output logic             hr_reset_n,
    inout  wire              hr_rwds,
    inout  wire  [7:0]       hr_dq,

    // Freeze control and status, clk_ctrl
    input  logic [5:0]       freeze_now,
    input  logic [5:0]       freeze_release,
    input  logic             freeze_wake,
    input  logic [2:0]       freeze_wake_stream,
    input  logic             freeze_wake_self,
    input  logic [15:0]      freeze_wake_frame,
    input  logic [5:0]       freeze_wake_others,
    output logic [5:0]       frozen,
    output logic [5:0]       armed,
    output logic [5:0]       incomplete,
    output logic [5:0][15:0] frozen_frame,
    output logic [5:0][2:0]  held_frames,        // whole frames held up to frozen_frame
    output logic             hram_ready,

    // Pre-roll read, clk_ctrl
    input  logic             preroll_start,
    input  logic [22:0]      preroll_address,
    input  logic             preroll_pop,
    input  logic             preroll_index,
    output logic [127:0]     preroll_data,
    output logic [8:0]       preroll_level,

    // Queue status, clk_ctrl
    output logic [5:0][11:0] queue_high_water,   // bytes since the clk_hram reset
    output logic [5:0][15:0] queue_overflow      // frames cut short by a full queue, saturating
);

  // READY
  // Retraining after a read error drops ready but not trained_once, so the stream table keeps
  // its freezes and the queues back up instead of being discarded.
  logic ready;
  logic trained;
  logic trained_once;

  always_ff @(posedge clk_hram or negedge rst_hram_n)
    if (!rst_hram_n) begin
      ready        <= 1'b0;
      trained_once <= 1'b0;
    end else begin
      ready        <= trained;
      trained_once <= trained_once || trained;
    end

  aq_sync u_ready_sync (.clk(clk_ctrl), .in(ready), .out(hram_ready));

  // QUEUES AND STREAMS
  logic [5:0]       drop_all;
  logic [5:0]       queue_pop;
  logic [9:0]       queue_address;
  logic [5:0][17:0] queue_data;
  logic [5:0][10:0] queue_pointer;
  logic [5:0][10:0] queue_end;
  logic [5:0][10:0] queue_level;
  logic [5:0]       lost;
  logic [5:0][3:0]  epoch;
  logic [5:0][3:0]  overflow_events;
  logic [5:0][17:0] queue_data_out;
  logic [5:0][10:0] queue_pointer_out, queue_end_out, queue_level_out;
  logic [5:0]       lost_out;
  logic [5:0][3:0]  epoch_out, overflow_out;

  logic [2:0]       visit;
  logic [2:0]       event_stream;
  logic             event_taken;
  logic             accept_pixels;
  logic [1:0]       slot;
  logic [17:0]      frame_words;
  logic             marker_valid;
  logic [3:0]       marker_epoch;
  logic [15:0]      marker_frame;
  logic             written_valid;
  logic [8:0]       written_words;

  logic [5:0]       apply_release, apply_freeze, apply_arm_self, apply_arm_others;
  logic [5:0][15:0] apply_target;
  logic [5:0]       stream_frozen, stream_armed, stream_incomplete;
  logic [5:0][15:0] stream_frozen_frame;
  logic [5:0][2:0]  stream_held_frames;
  logic [5:0][11:0] stream_high_water;
  logic [5:0][15:0] stream_overflow;

  for (genvar i = 0; i < 6; i++) begin : g_stream
    aq_hram_queue u_queue (
        .pclk            (pclk[i]),
        .pclk_reset      (pclk_reset[i]),
        .pre_valid       (pre_valid[i]),
        .pre_data        (pre_data[i]),
        .pre_sof         (pre_sof[i]),
        .pre_frame       (pre_frame[i]),
        .clk             (clk_hram),
        .drop_all        (drop_all[i]),
        .pop             (queue_pop[i]),
        .read_address    (queue_address),
        .read_data       (queue_data_out[i]),
        .read_pointer    (queue_pointer_out[i]),
        .end_pointer     (queue_end_out[i]),
        .level           (queue_level_out[i]),
        .lost            (lost_out[i]),
        .epoch           (epoch_out[i]),
        .overflow_events (overflow_out[i])
    );

  end

  // QUEUE BOUNDARY
  // The queues sit below EBR row 82 and the drain engine in the top strip, so every net
  // between them is registered at both ends. The drain engine allows for these cycles.
  always_ff @(posedge clk_hram) begin
    queue_data      <= queue_data_out;
    queue_pointer   <= queue_pointer_out;
    queue_end       <= queue_end_out;
    queue_level     <= queue_level_out;
    lost            <= lost_out;
    epoch           <= epoch_out;
    overflow_events <= overflow_out;
  end

  aq_hram_streams u_streams (
      .clk             (clk_hram),
      .rst_n           (rst_hram_n),
      .ready           (trained_once),
      .lost            (lost),
      .epoch           (epoch),
      .level           (queue_level),
      .overflow_events (overflow_events),
      .visit           (visit),
      .event_stream    (event_stream),
      .event_taken     (event_taken),
      .marker_valid    (marker_valid),
      .marker_epoch    (marker_epoch),
      .marker_frame    (marker_frame),
      .written_valid   (written_valid),
      .written_words   (written_words),
      .accept_pixels   (accept_pixels),
      .slot            (slot),
      .frame_words     (frame_words),
      .release_now     (apply_release),
      .freeze_now      (apply_freeze),
      .arm_self        (apply_arm_self),
      .arm_others      (apply_arm_others),
      .arm_target      (apply_target),
      .discard_all     (drop_all),
      .frozen          (stream_frozen),
      .armed           (stream_armed),
      .incomplete      (stream_incomplete),
      .frozen_frame    (stream_frozen_frame),
      .held_frames     (stream_held_frames),
      .high_water      (stream_high_water),
      .overflow_count  (stream_overflow)
  );

  // CONTROL CROSSING
  // Freeze requests come from the host unit in the other half of the top strip and are
  // registered on arrival. They keep their order, because all of them wait one cycle. The
  // host clears its own pulses in a clk_ctrl reset, so these registers need no reset.
  logic [5:0]  freeze_now_arrived, freeze_release_arrived, freeze_others_arrived;
  logic        freeze_wake_arrived, freeze_self_arrived;
  logic [2:0]  freeze_stream_arrived;
  logic [15:0] freeze_frame_arrived;

  always_ff @(posedge clk_ctrl) begin
    freeze_now_arrived     <= freeze_now;
    freeze_release_arrived <= freeze_release;
    freeze_wake_arrived    <= freeze_wake;
    freeze_stream_arrived  <= freeze_wake_stream;
    freeze_self_arrived    <= freeze_wake_self;
    freeze_frame_arrived   <= freeze_wake_frame;
    freeze_others_arrived  <= freeze_wake_others;
  end

  aq_hram_control u_control (
      .clk_ctrl            (clk_ctrl),
      .rst_ctrl_n          (rst_ctrl_n),
      .freeze_now          (freeze_now_arrived),
      .freeze_release      (freeze_release_arrived),
      .freeze_wake         (freeze_wake_arrived),
      .freeze_wake_stream  (freeze_stream_arrived),
      .freeze_wake_self    (freeze_self_arrived),
      .freeze_wake_frame   (freeze_frame_arrived),
      .freeze_wake_others  (freeze_others_arrived),
      .frozen              (frozen),
      .armed               (armed),
      .incomplete          (incomplete),
      .frozen_frame        (frozen_frame),
      .held_frames         (held_frames),
      .queue_high_water    (queue_high_water),
      .queue_overflow      (queue_overflow),
      .clk_hram            (clk_hram),
      .rst_hram_n          (rst_hram_n),
      .apply_release       (apply_release),
      .apply_freeze        (apply_freeze),
      .apply_arm_self      (apply_arm_self),
      .apply_arm_others    (apply_arm_others),
      .apply_target        (apply_target),
      .stream_frozen       (stream_frozen),
      .stream_armed        (stream_armed),
      .stream_incomplete   (stream_incomplete),
      .stream_frozen_frame (stream_frozen_frame),
      .stream_held_frames  (stream_held_frames),
      .stream_high_water   (stream_high_water),
      .stream_overflow     (stream_overflow)
  );

  // SEQUENCER PORT
  // The trainer owns the sequencer until the unit is ready, then the drain engine does, except
  // during a probe round, which the trainer takes only once the engine and the sequencer are
  // idle.
  logic        train_owns, hold_drain, own_port;
  logic        drain_idle, sequencer_idle;
  logic        request, request_read, request_register;
  logic [21:0] request_address;
  logic [8:0]  request_words;
  logic        accepted, done, timed_out, capped;
  logic [8:0]  word_count;
  logic        write_more, write_take, take_slot;
  logic [15:0] write_word;
  logic        receive_valid, receive_take, receive_window, receive_bad;
  logic [15:0] receive_word;

  logic        train_request, train_read, train_register;
  logic [21:0] train_address;
  logic [8:0]  train_words;
  logic        train_more;
  logic [15:0] train_word;

  logic        drain_request, drain_read;
  logic [21:0] drain_address;
  logic [8:0]  drain_words;
  logic        drain_more;
  logic [15:0] drain_word;

  assign train_owns       = !ready || own_port;
  assign request          = train_owns ? train_request : drain_request;
  assign request_read     = train_owns ? train_read    : drain_read;
  assign request_register = train_owns && train_register;
  assign request_address  = train_owns ? train_address : drain_address;
  assign request_words    = train_owns ? train_words   : drain_words;
  assign write_more       = train_owns ? train_more    : drain_more;
  assign write_word       = train_owns ? train_word    : drain_word;

  logic [1:0]  beat_cs_n;
  logic        beat_ck, beat_drive, beat_rwds;
  logic [15:0] beat_dq;

  aq_hram_sequencer u_sequencer (
      .clk              (clk_hram),
      .rst_n            (rst_hram_n),
      .request          (request),
      .request_read     (request_read),
      .request_register (request_register),
      .request_address  (request_address),
      .request_words    (request_words),
      .accepted         (accepted),
      .idle             (sequencer_idle),
      .done             (done),
      .timed_out        (timed_out),
      .capped           (capped),
      .word_count       (word_count),
      .write_more       (write_more),
      .write_word       (write_word),
      .write_take       (write_take),
      .take_slot        (take_slot),
      .receive_valid    (receive_valid),
      .receive_take     (receive_take),
      .receive_window   (receive_window),
      .cs_n             (beat_cs_n),
      .ck_enable        (beat_ck),
      .dq               (beat_dq),
      .dq_drive         (beat_drive),
      .rwds_drive       (beat_rwds)
  );

  // TRAINING
  logic            device_reset_n;
  logic [8:0]      delay_load_n, delay_move;
  logic            delay_direction;
  logic [1:0]      rwds_phase;
  logic [7:0][2:0] dq_offset;

  aq_hram_train u_train (
      .clk              (clk_hram),
      .rst_n            (rst_hram_n),
      .device_reset_n   (device_reset_n),
      .ready            (trained),
      .request          (train_request),
      .request_read     (train_read),
      .request_register (train_register),
      .request_address  (train_address),
      .request_words    (train_words),
      .done             (done),
      .timed_out        (timed_out),
      .capped           (capped),
      .write_more       (train_more),
      .write_word       (train_word),
      .write_take       (write_take && train_owns),
      .receive_take     (receive_take && train_owns),
      .receive_word     (receive_word),
      .receive_bad      (receive_bad),
      .drain_idle       (drain_idle),
      .sequencer_idle   (sequencer_idle),
      .hold_drain       (hold_drain),
      .own_port         (own_port),
      .delay_load_n     (delay_load_n),
      .delay_move       (delay_move),
      .delay_direction  (delay_direction),
      .rwds_phase       (rwds_phase),
      .dq_offset        (dq_offset)
  );

  // DRAIN ENGINE AND PREFETCH
  logic        prefetch_wanted, prefetch_started, prefetch_ended, prefetch_receiving;
  logic [21:0] prefetch_address;
  logic [8:0]  prefetch_words;

  aq_hram_drain u_drain (
      .clk                (clk_hram),
      .rst_n              (rst_hram_n),
      .enable             (ready && trained && !hold_drain),
      .idle               (drain_idle),
      .queue_level        (queue_level),
      .queue_pointer      (queue_pointer),
      .queue_end          (queue_end),
      .queue_data         (queue_data),
      .queue_address      (queue_address),
      .queue_pop          (queue_pop),
      .discard_all        (drop_all),
      .visit              (visit),
      .event_stream       (event_stream),
      .event_taken        (event_taken),
      .accept_pixels      (accept_pixels),
      .slot               (slot),
      .frame_words        (frame_words),
      .marker_valid       (marker_valid),
      .marker_epoch       (marker_epoch),
      .marker_frame       (marker_frame),
      .written_valid      (written_valid),
      .written_words      (written_words),
      .prefetch_wanted    (prefetch_wanted),
      .prefetch_address   (prefetch_address),
      .prefetch_words     (prefetch_words),
      .prefetch_started   (prefetch_started),
      .prefetch_ended     (prefetch_ended),
      .prefetch_receiving (prefetch_receiving),
      .request            (drain_request),
      .request_read       (drain_read),
      .request_address    (drain_address),
      .request_words      (drain_words),
      .accepted           (accepted),
      .done               (done),
      .word_count         (word_count),
      .write_more         (drain_more),
      .write_word         (drain_word),
      .take_slot          (take_slot)
  );

  // The host unit sits in the other half of the top strip, so its pre-roll requests are
  // registered on arrival. A pop or index shows in preroll_data two cycles after it is given.
  logic        start_arrived, pop_arrived, index_arrived;
  logic [22:4] address_arrived;

  always_ff @(posedge clk_ctrl) begin
    start_arrived   <= preroll_start;
    pop_arrived     <= preroll_pop;
    index_arrived   <= preroll_index;
    address_arrived <= preroll_address[22:4];
  end

  logic unused_address_bits;
  assign unused_address_bits = ^preroll_address[3:0];

  aq_hram_prefetch u_prefetch (
      .clk_hram        (clk_hram),
      .rst_hram_n      (rst_hram_n),
      .ready           (ready),
      .wanted          (prefetch_wanted),
      .address         (prefetch_address),
      .words           (prefetch_words),
      .started         (prefetch_started),
      .ended           (prefetch_ended),
      .timed_out       (timed_out),
      .receiving       (prefetch_receiving),
      .receive_take    (receive_take),
      .receive_word    (receive_word),
      .clk_ctrl        (clk_ctrl),
      .rst_ctrl_n      (rst_ctrl_n),
      .ready_ctrl      (hram_ready),
      .preroll_start   (start_arrived),
      .preroll_address (address_arrived),
      .preroll_pop     (pop_arrived),
      .preroll_index   (index_arrived),
      .preroll_data    (preroll_data),
      .preroll_level   (preroll_level)
  );

  // PHY
  aq_hram_phy u_phy (
      .clk_hram       (clk_hram),
      .clk_hram_90    (clk_hram_90),
      .clk_hram_180   (clk_hram_180),
      .clk_hram_270   (clk_hram_270),
      .rst_n          (rst_hram_n),
      .cs_n           (beat_cs_n),
      .ck_enable      (beat_ck),
      .dq             (beat_dq),
      .dq_drive       (beat_drive),
      .rwds_drive     (beat_rwds),
      .device_reset_n (device_reset_n),
      .delay_load_n   (delay_load_n),
      .delay_move     (delay_move),
      .delay_direction (delay_direction),
      .rwds_phase     (rwds_phase),
      .dq_offset      (dq_offset),
      .receive_window (receive_window),
      .receive_valid  (receive_valid),
      .receive_word   (receive_word),
      .receive_bad    (receive_bad),
      .hr_ck          (hr_ck),
      .hr_ck_n        (hr_ck_n),
      .hr_cs_n        (hr_cs_n),
      .hr_reset_n     (hr_reset_n),
      .hr_rwds        (hr_rwds),
      .hr_dq          (hr_dq)
  );

endmodule
