// Host unit: QSPI target, register bus crossing, registers, result log and wake line.
module aq_host (
    input  logic              image_kind,       // head kind of the core, constant

    // QSPI pins, after their I/O cells
    input  logic              qspi_sclk,
    input  logic              qspi_cs_n,
    input  logic [3:0]        qspi_io_in,
    output logic [3:0]        qspi_io_out,
    output logic [3:0]        qspi_io_oe,

    input  logic              clk_ctrl,
    input  logic              rst_ctrl_n,
    input  logic              clk_core,         // for the busy counters only

    // Records from the result crossing
    input  logic              rec_valid,
    input  logic [127:0]      rec_data,
    input  logic [7:0]        rec_dropped_count,

    output logic              wake_n,

    // Resets and sensor pins
    output logic              soft_reset_core,
    output logic              soft_reset_hram,
    output logic              soft_reset_ctrl,
    output logic [5:0]        sensor_reset,     // host_reset of each clock monitor
    output logic [5:0]        sensor_pwdn,
    output logic [5:0]        sensor_reset_b,

    // Status from other domains
    input  logic              pll_locked,       // clk_ctrl
    input  logic [5:0]        pclk_lost,        // clk_ctrl
    input  logic [5:0]        pclk_lost_sticky, // clk_ctrl
    output logic [5:0]        pclk_clear_sticky,
    input  logic [5:0]        stream_up,        // clk_core
    input  logic [5:0][3:0]   stream_error,     // each sensor's PCLK, sticky
    input  logic [5:0][15:0]  frame_count,      // each sensor's PCLK
    input  logic [2:0][31:0]  busy_cycles,      // clk_core
    input  logic [5:0]        i2c_busy,         // clk_ctrl
    input  logic [5:0]        i2c_done,
    input  logic [5:0]        i2c_nack_error,
    input  logic [5:0][4:0]   i2c_entry,

    // Weight loader, clk_ctrl
    input  logic [7:0]        loader_status,
    input  logic              cfg_valid,
    input  logic              cfg_head_kind,
    input  logic [7:0]        cfg_width,
    input  logic [7:0]        cfg_height,
    output logic              loader_start,

    // HyperRAM control and pre-roll read, clk_ctrl
    output logic [5:0]        freeze_now,
    output logic [5:0]        freeze_release,
    output logic              freeze_wake,
    output logic [2:0]        freeze_wake_stream,
    output logic              freeze_wake_self,
    output logic [15:0]       freeze_wake_frame,
    output logic [5:0]        freeze_wake_others,
    input  logic [5:0]        frozen,
    input  logic [5:0]        armed,
    input  logic [5:0]        incomplete,
    input  logic [5:0][15:0]  frozen_frame,
    input  logic [5:0][2:0]   held_frames,
    input  logic              hram_ready,
    output logic              preroll_start,
    output logic [22:0]       preroll_address,
    output logic              preroll_pop,
    output logic              preroll_index,
    input  logic [127:0]      preroll_data,
    input  logic [8:0]        preroll_level,
    input  logic [5:0][11:0]  queue_high_water,
    input  logic [5:0][15:0]  queue_overflow,

    // Motion gate of the capture units, clk_ctrl
    output logic [5:0]        motion_enable,
    output logic [1:0]        motion_shift,
    output logic [5:0]        motion_range
);

    // QSPI TARGET
    logic         req_toggle;
    logic [1:0]   req_kind;
    logic         req_first;
    logic         req_pop;
    logic         req_index;
    logic [23:0]  req_address;
    logic [31:0]  req_wdata;
    logic         ack_toggle;
    logic         resp_served;
    logic         resp_in_reset;
    logic         resp_valid;
    logic [127:0] resp_data;

    aq_host_qspi u_qspi (
        .sclk          (qspi_sclk),
        .cs_n          (qspi_cs_n),
        .io_in         (qspi_io_in),
        .io_out        (qspi_io_out),
        .io_oe         (qspi_io_oe),
        .req_toggle    (req_toggle),
        .req_kind      (req_kind),
        .req_first     (req_first),
        .req_pop       (req_pop),
        .req_index     (req_index),
        .req_address   (req_address),
        .req_wdata     (req_wdata),
        .ack_toggle    (ack_toggle),
        .resp_served   (resp_served),
        .resp_in_reset (resp_in_reset),
        .resp_valid    (resp_valid),
        .resp_data     (resp_data)
    );

    // INPUTS FROM OTHER REGIONS
    // The result crossing, the clock monitors, the I2C masters, the loader and the HyperRAM
    // unit are placed outside the host's part of the top strip, so their clk_ctrl outputs
    // are registered on arrival. A record in this register when clk_ctrl is reset is lost
    // with the log. The crossing offers no record while clk_ctrl is in reset, so none is
    // left here when the reset ends. A record stays in rec_data_arrived until the next one,
    // and the register file writes it into the log from there.
    logic              rec_valid_arrived;
    logic [127:0]      rec_data_arrived;
    logic [7:0]        rec_dropped_arrived;
    logic [5:0]        pclk_lost_arrived, pclk_lost_sticky_arrived;
    logic [5:0]        i2c_busy_arrived, i2c_done_arrived, i2c_nack_arrived;
    logic [5:0][4:0]   i2c_entry_arrived;
    logic [7:0]        loader_status_arrived;
    logic              cfg_valid_arrived, cfg_head_kind_arrived, image_kind_arrived;
    logic [7:0]        cfg_width_arrived, cfg_height_arrived;
    logic [5:0]        frozen_arrived, armed_arrived, incomplete_arrived;
    logic [5:0][15:0]  frozen_frame_arrived;
    logic [5:0][2:0]   held_frames_arrived;
    logic              hram_ready_arrived;
    logic [127:0]      preroll_data_arrived;
    logic [8:0]        preroll_level_arrived;
    logic [5:0][11:0]  high_water_arrived;
    logic [5:0][15:0]  overflow_arrived;

    always_ff @(posedge clk_ctrl)
        if (rec_valid)
            rec_data_arrived <= rec_data;

    always_ff @(posedge clk_ctrl) begin
        rec_valid_arrived        <= rec_valid;
        rec_dropped_arrived      <= rec_dropped_count;
        pclk_lost_arrived        <= pclk_lost;
        pclk_lost_sticky_arrived <= pclk_lost_sticky;
        i2c_busy_arrived         <= i2c_busy;
        i2c_done_arrived         <= i2c_done;
        i2c_nack_arrived         <= i2c_nack_error;
        i2c_entry_arrived        <= i2c_entry;
        loader_status_arrived    <= loader_status;
        cfg_valid_arrived        <= cfg_valid;
        cfg_head_kind_arrived    <= cfg_head_kind;
        image_kind_arrived       <= image_kind;
        cfg_width_arrived        <= cfg_width;
        cfg_height_arrived       <= cfg_height;
        frozen_arrived           <= frozen;
        armed_arrived            <= armed;
        incomplete_arrived       <= incomplete;
        frozen_frame_arrived     <= frozen_frame;
        held_frames_arrived      <= held_frames;
        hram_ready_arrived       <= hram_ready;
        preroll_data_arrived     <= preroll_data;
        preroll_level_arrived    <= preroll_level;
        high_water_arrived       <= queue_high_water;
        overflow_arrived         <= queue_overflow;
    end

    // STATUS SYNCHRONIZERS
    logic [5:0]       stream_up_ctrl;
    logic [5:0][3:0]  stream_error_ctrl;

    aq_host_sync #(.WIDTH(6)) u_stream_up_sync (
        .clk (clk_ctrl),
        .in  (stream_up),
        .out (stream_up_ctrl)
    );

    aq_host_sync #(.WIDTH(24)) u_stream_error_sync (
        .clk (clk_ctrl),
        .in  (stream_error),
        .out (stream_error_ctrl)
    );

    // A frame count is taken only when two successive synchronized samples agree. It steps
    // once a frame, so a sample caught while bits change, or while a PCLK reset clears the
    // count, is never passed on.
    logic [5:0][15:0] frame_count_ctrl;

    for (genvar s = 0; s < 6; s++) begin : g_frame_count
        logic [15:0] sampled;
        logic [15:0] previous;

        initial begin
            previous            = '0;
            frame_count_ctrl[s] = '0;
        end

        aq_host_sync #(.WIDTH(16)) u_sync (
            .clk (clk_ctrl),
            .in  (frame_count[s]),
            .out (sampled)
        );

        always_ff @(posedge clk_ctrl) begin
            previous <= sampled;
            if (sampled == previous)
                frame_count_ctrl[s] <= sampled;
        end
    end

    // Busy counters cross in Gray code, which is safe because each counter
    // moves by at most one per clk_core cycle.
    logic [2:0][31:0] busy_ctrl;

    function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
        logic [31:0] binary;
        binary[31] = gray[31];
        for (int b = 30; b >= 0; b--)
            binary[b] = binary[b+1] ^ gray[b];
        return binary;
    endfunction

    for (genvar e = 0; e < 3; e++) begin : g_busy
        logic [31:0] gray;
        logic [31:0] gray_ctrl;

        initial gray = '0;

        always_ff @(posedge clk_core)
            gray <= busy_cycles[e] ^ (busy_cycles[e] >> 1);

        aq_host_sync #(.WIDTH(32)) u_sync (
            .clk (clk_ctrl),
            .in  (gray),
            .out (gray_ctrl)
        );

        always_ff @(posedge clk_ctrl)
            busy_ctrl[e] <= gray_to_binary(gray_ctrl);
    end

    // REGISTERS, LOG AND WAKE
    aq_host_regs u_regs (
        .image_kind         (image_kind_arrived),
        .clk                (clk_ctrl),
        .rst_n              (rst_ctrl_n),
        .req_toggle         (req_toggle),
        .req_kind           (req_kind),
        .req_first          (req_first),
        .req_pop            (req_pop),
        .req_index          (req_index),
        .req_address        (req_address),
        .req_wdata          (req_wdata),
        .ack_toggle         (ack_toggle),
        .resp_served        (resp_served),
        .resp_in_reset      (resp_in_reset),
        .resp_valid         (resp_valid),
        .resp_data          (resp_data),
        .rec_valid          (rec_valid_arrived),
        .rec_data           (rec_data_arrived),
        .rec_dropped_count  (rec_dropped_arrived),
        .wake_n             (wake_n),
        .soft_reset_core    (soft_reset_core),
        .soft_reset_hram    (soft_reset_hram),
        .soft_reset_ctrl    (soft_reset_ctrl),
        .sensor_reset       (sensor_reset),
        .sensor_pwdn        (sensor_pwdn),
        .sensor_reset_b     (sensor_reset_b),
        .pll_locked         (pll_locked),
        .pclk_lost          (pclk_lost_arrived),
        .pclk_lost_sticky   (pclk_lost_sticky_arrived),
        .pclk_clear_sticky  (pclk_clear_sticky),
        .stream_up          (stream_up_ctrl),
        .stream_error       (stream_error_ctrl),
        .frame_count        (frame_count_ctrl),
        .busy_cycles        (busy_ctrl),
        .i2c_busy           (i2c_busy_arrived),
        .i2c_done           (i2c_done_arrived),
        .i2c_nack_error     (i2c_nack_arrived),
        .i2c_entry          (i2c_entry_arrived),
        .loader_status      (loader_status_arrived),
        .cfg_valid          (cfg_valid_arrived),
        .cfg_head_kind      (cfg_head_kind_arrived),
        .cfg_width          (cfg_width_arrived),
        .cfg_height         (cfg_height_arrived),
        .loader_start       (loader_start),
        .freeze_now         (freeze_now),
        .freeze_release     (freeze_release),
        .freeze_wake        (freeze_wake),
        .freeze_wake_stream (freeze_wake_stream),
        .freeze_wake_self   (freeze_wake_self),
        .freeze_wake_frame  (freeze_wake_frame),
        .freeze_wake_others (freeze_wake_others),
        .frozen             (frozen_arrived),
        .armed              (armed_arrived),
        .incomplete         (incomplete_arrived),
        .frozen_frame       (frozen_frame_arrived),
        .held_frames        (held_frames_arrived),
        .hram_ready         (hram_ready_arrived),
        .preroll_start      (preroll_start),
        .preroll_address    (preroll_address),
        .preroll_pop        (preroll_pop),
        .preroll_index      (preroll_index),
        .preroll_data       (preroll_data_arrived),
        .preroll_level      (preroll_level_arrived),
        .queue_high_water   (high_water_arrived),
        .queue_overflow     (overflow_arrived),
        .motion_enable      (motion_enable),
        .motion_shift       (motion_shift),
        .motion_range       (motion_range)
    );

endmodule
