// Register bus target, register file, wake rule and result log in the control domain.
module aq_host_regs (
    input  logic              clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic              rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // Request from the QSPI logic, held stable behind its toggle
    input  logic              req_toggle,
    input  logic [1:0]        req_kind,
    input  logic              req_first,
    input  logic              req_pop,
    input  logic              req_index,
    input  logic [23:0]       req_address,
    input  logic [31:0]       req_wdata,
    output logic              ack_toggle,
    output logic              resp_served,
    output logic              resp_in_reset,
    output logic              resp_valid,
    output logic [127:0]      resp_data,

    // Records from the result crossing
    input  logic              rec_valid,
    input  logic [127:0]      rec_data,
    input  logic [7:0]        rec_dropped_count,

    output logic              wake_n,

    // Resets and sensor pins
    output logic              soft_reset_core,
    output logic              soft_reset_hram,
    output logic              soft_reset_ctrl,
    output logic [5:0]        sensor_reset,
    output logic [5:0]        sensor_pwdn,
    output logic [5:0]        sensor_reset_b,

    // Status, already in clk_ctrl
    input  logic              pll_locked,
    input  logic [5:0]        pclk_lost,
    input  logic [5:0]        pclk_lost_sticky,
    output logic [5:0]        pclk_clear_sticky,
    input  logic [5:0]        stream_up,
    input  logic [5:0][3:0]   stream_error,
    input  logic [5:0][15:0]  frame_count,
    input  logic [2:0][31:0]  busy_cycles,
    input  logic [5:0]        i2c_busy,
    input  logic [5:0]        i2c_done,
    input  logic [5:0]        i2c_nack_error,
    input  logic [5:0][4:0]   i2c_entry,

    // Weight loader
    input  logic [7:0]        loader_status,
    input  logic              cfg_valid,
    input  logic              cfg_head_kind,
    input  logic              image_kind,
    input  logic [7:0]        cfg_width,
    input  logic [7:0]        cfg_height,
    output logic              loader_start,

    // HyperRAM control and pre-roll read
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

    // Motion gate of the capture units
    output logic [5:0]        motion_enable,
    output logic [1:0]        motion_shift,
    output logic [5:0]        motion_range
);

    localparam logic [1:0] KIND_READ    = 2'd0;
    localparam logic [1:0] KIND_WRITE   = 2'd1;
    localparam logic [1:0] KIND_LOG     = 2'd2;
    localparam logic [1:0] KIND_PREROLL = 2'd3;

    localparam logic [5:0] ADDR_ID               = 6'h00;
    localparam logic [5:0] ADDR_VERSION          = 6'h01;
    localparam logic [5:0] ADDR_LOADER_STATUS    = 6'h02;
    localparam logic [5:0] ADDR_LOADER_CONTROL   = 6'h03;
    localparam logic [5:0] ADDR_RESET_CONTROL    = 6'h04;
    localparam logic [5:0] ADDR_SENSOR_CONTROL   = 6'h05;
    localparam logic [5:0] ADDR_CLOCK_STATUS     = 6'h06;
    localparam logic [5:0] ADDR_STREAM_STATUS    = 6'h07;
    localparam logic [5:0] ADDR_STREAM_ERROR     = 6'h08;
    localparam logic [5:0] ADDR_SCRATCH          = 6'h09;
    localparam logic [5:0] ADDR_I2C_STATUS       = 6'h0A;
    localparam logic [5:0] ADDR_I2C_ENTRY        = 6'h0B;
    localparam logic [5:0] ADDR_LOG_COUNT        = 6'h0C;
    localparam logic [5:0] ADDR_LOG_OVERFLOW     = 6'h0D;
    localparam logic [5:0] ADDR_LOG_DROPPED      = 6'h0E;
    localparam logic [5:0] ADDR_LOG_POP          = 6'h0F;
    localparam logic [5:0] ADDR_LOG_HEAD0        = 6'h10;
    localparam logic [5:0] ADDR_LOG_HEAD3        = 6'h13;
    localparam logic [5:0] ADDR_WAKE_CLASS_MASK  = 6'h14;
    localparam logic [5:0] ADDR_WAKE_THRESHOLD   = 6'h15;
    localparam logic [5:0] ADDR_WAKE_STREAM_MASK = 6'h16;
    localparam logic [5:0] ADDR_WAKE_STATUS      = 6'h17;
    localparam logic [5:0] ADDR_WAKE_LAST        = 6'h18;
    localparam logic [5:0] ADDR_WAKE_COUNT       = 6'h19;
    localparam logic [5:0] ADDR_FREEZE_ON_WAKE   = 6'h1C;
    localparam logic [5:0] ADDR_FREEZE_WITH_WAKE = 6'h1D;
    localparam logic [5:0] ADDR_FREEZE_CONTROL   = 6'h1E;
    localparam logic [5:0] ADDR_FREEZE_STATUS    = 6'h1F;
    localparam logic [5:0] ADDR_FREEZE_FRAME0    = 6'h20;
    localparam logic [5:0] ADDR_FREEZE_FRAME5    = 6'h25;
    localparam logic [5:0] ADDR_PREROLL_NEXT     = 6'h26;
    localparam logic [5:0] ADDR_PREROLL_LEVEL    = 6'h27;
    localparam logic [5:0] ADDR_BUSY0            = 6'h28;
    localparam logic [5:0] ADDR_BUSY2            = 6'h2A;
    localparam logic [5:0] ADDR_QUEUE0           = 6'h2C;
    localparam logic [5:0] ADDR_QUEUE5           = 6'h31;
    localparam logic [5:0] ADDR_FRAME_COUNT0     = 6'h32;
    localparam logic [5:0] ADDR_FRAME_COUNT5     = 6'h37;
    localparam logic [5:0] ADDR_MOTION_CONTROL   = 6'h38;

    // REQUEST RECEIVER
    // The receiver flops have no reset. While clk_ctrl is in reset they still
    // answer each request, marked in reset, so the toggles never disagree
    // after the reset and no request is carried out twice.
    logic req_meta;
    logic req_sync;
    logic seen;
    logic second;        // second cycle of an access answered at once
    logic [3:0] late;    // stages of a burst access whose data cross from another unit
    logic burst_ok;      // the burst's first pre-roll request was served
    logic preroll_burst; // the current pre-roll burst began with a served request
    logic refused;       // pre-roll access while the HyperRAM is not ready
    logic peek_valid;    // log record exists at the peeked index
    logic fresh_start;   // pre-roll stream restarted by this access

    initial begin
        req_meta      = 1'b0;
        req_sync      = 1'b0;
        seen          = 1'b0;
        second        = 1'b0;
        late          = '0;
        burst_ok      = 1'b0;
        preroll_burst = 1'b0;
        refused       = 1'b0;
        peek_valid    = 1'b0;
        fresh_start   = 1'b0;
        ack_toggle    = 1'b0;
        resp_served   = 1'b0;
        resp_in_reset = 1'b0;
        resp_valid    = 1'b0;
        resp_data     = '0;
    end

    // rst_n is read as data on purpose, so that a request meeting a reset is
    // answered as such instead of waiting for the release.
    logic start;
    logic act;
    logic ctrl_up;
    assign ctrl_up = rst_n;
    assign start = (req_sync != seen);
    assign act   = start && ctrl_up;

    // Register address decode
    logic        address_in_range;
    logic [5:0]  word;
    logic        write_word;
    assign address_in_range = (req_address[23:8] == '0);
    assign word             = req_address[7:2];
    assign write_word       = act && req_kind == KIND_WRITE && address_in_range;

    function automatic logic write_to(input logic [5:0] address);
        return write_word && word == address;
    endfunction

    // LOG AND PRE-ROLL ACCESS
    logic [9:0]   log_count;
    logic         log_full;
    logic [127:0] log_data;
    logic         log_pop;
    logic         log_push;
    logic [127:0] log_push_data;
    logic         register_pop;
    logic         burst_pop;
    logic [9:0]   count_after_pop;
    logic         log_peek_index;
    logic         log_head_ready;

    assign register_pop    = write_to(ADDR_LOG_POP);
    assign burst_pop       = act && req_kind == KIND_LOG && req_pop;
    assign log_pop         = register_pop || burst_pop;
    assign count_after_pop = log_count - 10'((log_pop && log_count != '0) ? 1 : 0);
    assign log_peek_index  = act && req_kind == KIND_LOG && req_index;

    aq_host_log #(.DEPTH_BITS(9)) u_log (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (log_push),
        .push_data  (log_push_data),
        .full       (log_full),
        .pop        (log_pop),
        .read_index (log_peek_index),
        .hold       (late[2]),
        .read_data  (log_data),
        .head_ready (log_head_ready),
        .count      (log_count)
    );

    logic [22:0] preroll_next;
    logic        preroll_open;
    logic        preroll_act;
    logic        preroll_restart;
    logic        preroll_take;
    logic        preroll_more;
    assign preroll_act     = act && req_kind == KIND_PREROLL && hram_ready;
    assign preroll_restart = preroll_act && req_first &&
                             (!preroll_open || req_address[22:0] != preroll_next || req_address[23]);
    assign preroll_more    = preroll_act && !req_first && preroll_burst;
    assign preroll_take    = preroll_more && req_pop;

    // The HyperRAM unit sits in the other half of the top strip, so its requests leave from
    // registers. A burst whose first request was not served pops and shows nothing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preroll_start   <= 1'b0;
            preroll_address <= '0;
            preroll_pop     <= 1'b0;
            preroll_index   <= 1'b0;
        end else begin
            preroll_start   <= preroll_restart;
            preroll_address <= {req_address[22:4], 4'h0};
            preroll_pop     <= preroll_take;
            preroll_index   <= preroll_more && req_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preroll_next <= '0;
            preroll_open <= 1'b0;
        end else if (!hram_ready) begin
            preroll_next <= '0;
            preroll_open <= 1'b0;
        end else if (preroll_restart) begin
            preroll_next <= {req_address[22:4], 4'h0};
            preroll_open <= 1'b1;
        end else if (preroll_take && preroll_level != '0) begin
            preroll_next <= preroll_next + 23'd16;
        end
    end

    // REGISTER FILE
    logic [31:0] scratch;
    logic        hold_core;
    logic        hold_hram;
    logic [5:0]  hold_sensor;
    logic [3:0]  wake_class_mask;
    logic [31:0] wake_threshold;
    logic [5:0]  wake_stream_mask;
    logic [5:0]  wake_status;
    logic [31:0] wake_last;
    logic [15:0] wake_count;
    logic [5:0]  freeze_on_wake;
    logic [5:0]  freeze_with_wake;
    logic [15:0] log_overflow;
    logic [5:0]  lost_flags;
    logic [5:0]  motion_wake;

    // Wake rule, applied in the cycle a record arrives
    logic [3:0]  record_stream;
    logic [3:0]  record_class;
    logic        record_kind;
    logic [15:0] record_frame;
    logic        stream_allowed;
    logic        score_passes;
    logic        class_passes;
    logic        record_skipped;
    logic        record_motion;
    logic        motion_passes;
    logic        wakes;

    assign record_stream  = rec_data[3:0];
    assign record_class   = rec_data[7:4];
    assign record_kind    = rec_data[9];
    assign record_frame   = rec_data[31:16];
    assign stream_allowed = record_stream < 4'd6 && wake_stream_mask[record_stream[2:0]];
    assign score_passes   = $signed(rec_data[63:32]) >= $signed(wake_threshold);
    assign class_passes   = record_kind ||
                            (record_class != 4'd0 && record_class < 4'd4 &&
                             wake_class_mask[record_class[1:0]]);
    assign record_skipped = rec_data[11];
    assign record_motion  = rec_data[12];
    assign motion_passes  = record_motion && motion_wake[record_stream[2:0]];

    // A skip record carries a zero score, which would meet the locate image's reset threshold,
    // so it is judged by its verdict alone.
    assign wakes          = rec_valid && stream_allowed &&
                            (record_skipped ? motion_passes : score_passes && class_passes);

    // The incoming wake bit is always zero and is replaced here.
    logic unused_wake_bit;
    assign unused_wake_bit = rec_data[8];

    // A refused record leaves its stream's flag set, so the next one that
    // enters the log carries lost-before.
    logic [31:9]  arriving_upper;
    assign arriving_upper = {rec_data[31:11],
                             rec_data[10] || (record_stream < 4'd6 && lost_flags[record_stream[2:0]]),
                             rec_data[9]};

    logic         staged;
    logic [31:8]  staged_upper;
    logic [127:0] staged_record;
    logic [2:0]   staged_stream;
    logic         staged_known;

    // Read-clear strobes, in the second cycle of a served read
    logic read_clears;
    assign read_clears = second && ctrl_up && !refused && req_kind == KIND_READ && address_in_range;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch            <= '0;
            hold_core          <= 1'b0;
            hold_hram          <= 1'b0;
            hold_sensor        <= '0;
            soft_reset_ctrl    <= 1'b0;
            sensor_pwdn        <= '0;
            sensor_reset_b     <= 6'h3F;
            pclk_clear_sticky  <= '0;
            loader_start       <= 1'b0;
            wake_class_mask    <= 4'b1110;
            wake_threshold     <= '0;
            wake_stream_mask   <= 6'h3F;
            wake_status        <= '0;
            wake_last          <= '0;
            wake_count         <= '0;
            freeze_on_wake     <= 6'h3F;
            freeze_with_wake   <= '0;
            freeze_now         <= '0;
            freeze_release     <= '0;
            freeze_wake        <= 1'b0;
            freeze_wake_stream <= '0;
            freeze_wake_self   <= 1'b0;
            freeze_wake_frame  <= '0;
            freeze_wake_others <= '0;
            log_overflow       <= '0;
            lost_flags         <= '0;
            motion_enable      <= '0;
            motion_shift       <= 2'd1;
            motion_range       <= '0;
            motion_wake        <= '0;
            staged             <= 1'b0;
            staged_upper       <= '0;
            staged_stream      <= '0;
            staged_known       <= 1'b0;
            wake_n             <= 1'b1;
        end else begin
            // Host writes
            if (write_to(ADDR_SCRATCH))
                scratch <= req_wdata;
            if (write_to(ADDR_RESET_CONTROL)) begin
                hold_core   <= req_wdata[0];
                hold_hram   <= req_wdata[1];
                hold_sensor <= req_wdata[13:8];
            end
            soft_reset_ctrl <= write_to(ADDR_RESET_CONTROL) && req_wdata[2];
            if (write_to(ADDR_SENSOR_CONTROL)) begin
                sensor_pwdn    <= req_wdata[5:0];
                sensor_reset_b <= req_wdata[13:8];
            end
            pclk_clear_sticky <= write_to(ADDR_CLOCK_STATUS) ? req_wdata[21:16] : 6'h00;
            loader_start      <= write_to(ADDR_LOADER_CONTROL) && req_wdata[0];
            if (write_to(ADDR_WAKE_CLASS_MASK))
                wake_class_mask <= req_wdata[3:0];
            if (write_to(ADDR_WAKE_THRESHOLD))
                wake_threshold <= req_wdata;
            if (write_to(ADDR_WAKE_STREAM_MASK))
                wake_stream_mask <= req_wdata[5:0];
            if (write_to(ADDR_FREEZE_ON_WAKE))
                freeze_on_wake <= req_wdata[5:0];
            if (write_to(ADDR_FREEZE_WITH_WAKE))
                freeze_with_wake <= req_wdata[5:0];
            freeze_now     <= write_to(ADDR_FREEZE_CONTROL) ? req_wdata[5:0] : 6'h00;

            // SHIFT and RANGE stay quasi-static for the capture units while any ENABLE is set.
            if (write_to(ADDR_MOTION_CONTROL)) begin
                motion_enable <= req_wdata[5:0];
                motion_wake   <= req_wdata[29:24];
                if (motion_enable == '0) begin
                    motion_shift <= req_wdata[9:8];
                    motion_range <= req_wdata[21:16];
                end
            end
            freeze_release <= write_to(ADDR_FREEZE_CONTROL) ? req_wdata[13:8] : 6'h00;

            // Wake decision
            freeze_wake <= wakes;
            if (wakes) begin
                freeze_wake_stream <= record_stream[2:0];
                freeze_wake_frame  <= record_frame;
                freeze_wake_self   <= freeze_on_wake[record_stream[2:0]];
                freeze_wake_others <= freeze_with_wake &
                                      ~(freeze_on_wake[record_stream[2:0]] ? 6'(1) << record_stream[2:0] : 6'h00);
                wake_last          <= {arriving_upper, 1'b1, rec_data[7:0]};
            end
            wake_status <= (wake_status & ~(write_to(ADDR_WAKE_STATUS) ? req_wdata[5:0] : 6'h00))
                         | (wakes ? 6'(1) << record_stream[2:0] : 6'h00);
            if (read_clears && word == ADDR_WAKE_COUNT)
                wake_count <= wakes ? 16'd1 : 16'd0;
            else if (wakes && wake_count != 16'hFFFF)
                wake_count <= wake_count + 16'd1;
            wake_n <= (wake_status == '0);

            // Stage the record with its wake bit, then append it
            staged <= rec_valid;
            if (rec_valid) begin
                staged_upper  <= {arriving_upper, wakes};
                staged_stream <= record_stream[2:0];
                staged_known  <= record_stream < 4'd6;
            end
            if (staged && staged_known)
                lost_flags[staged_stream] <= log_full;
            if (read_clears && word == ADDR_LOG_OVERFLOW)
                log_overflow <= (staged && log_full) ? 16'd1 : 16'd0;
            else if (staged && log_full && log_overflow != 16'hFFFF)
                log_overflow <= log_overflow + 16'd1;
        end
    end

    assign log_push      = staged;
    // The record's other bits stay in the host's arrival register until the next record,
    // which comes several cycles later, so only the bits changed here are staged.
    assign staged_record = {rec_data[127:32], staged_upper, rec_data[7:0]};
    assign log_push_data = staged_record;

    assign soft_reset_core = hold_core;
    assign soft_reset_hram = hold_hram;
    assign sensor_reset    = hold_sensor;

    // READ MUX
    logic [31:0] read_value;
    logic [2:0]  frame_select;
    logic [1:0]  busy_select;
    logic [1:0]  head_select;
    logic [2:0]  queue_select;
    logic [2:0]  count_select;
    assign frame_select = 3'(word - ADDR_FREEZE_FRAME0);
    assign busy_select  = 2'(word - ADDR_BUSY0);
    assign head_select  = 2'(word - ADDR_LOG_HEAD0);
    assign queue_select = 3'(word - ADDR_QUEUE0);
    assign count_select = 3'(word - ADDR_FRAME_COUNT0);

    always_comb begin
        read_value = '0;
        case (word)
            ADDR_ID:               read_value = 32'h4151_4E50;
            ADDR_VERSION:          read_value = {15'd0, image_kind, 16'h0100};
            ADDR_LOADER_STATUS:    read_value = {cfg_height, cfg_width, 6'd0, cfg_head_kind, cfg_valid,
                                                 loader_status};
            ADDR_RESET_CONTROL:    read_value = {18'd0, hold_sensor, 6'd0, hold_hram, hold_core};
            ADDR_SENSOR_CONTROL:   read_value = {18'd0, sensor_reset_b, 2'd0, sensor_pwdn};
            ADDR_CLOCK_STATUS:     read_value = {10'd0, pclk_lost_sticky, 2'd0, pclk_lost, 7'd0, pll_locked};
            ADDR_STREAM_STATUS:    read_value = {26'd0, stream_up};
            ADDR_STREAM_ERROR:     read_value = {8'd0, stream_error};
            ADDR_SCRATCH:          read_value = scratch;
            ADDR_I2C_STATUS:       read_value = {10'd0, i2c_nack_error, 2'd0, i2c_done, 2'd0, i2c_busy};
            ADDR_I2C_ENTRY:        read_value = {2'd0, i2c_entry};
            ADDR_LOG_COUNT:        read_value = {22'd0, log_count};
            ADDR_LOG_OVERFLOW:     read_value = {16'd0, log_overflow};
            ADDR_LOG_DROPPED:      read_value = {24'd0, rec_dropped_count};
            ADDR_WAKE_CLASS_MASK:  read_value = {28'd0, wake_class_mask};
            ADDR_WAKE_THRESHOLD:   read_value = wake_threshold;
            ADDR_WAKE_STREAM_MASK: read_value = {26'd0, wake_stream_mask};
            ADDR_WAKE_STATUS:      read_value = {26'd0, wake_status};
            ADDR_WAKE_LAST:        read_value = wake_last;
            ADDR_WAKE_COUNT:       read_value = {16'd0, wake_count};
            ADDR_FREEZE_ON_WAKE:   read_value = {26'd0, freeze_on_wake};
            ADDR_FREEZE_WITH_WAKE: read_value = {26'd0, freeze_with_wake};
            ADDR_FREEZE_STATUS:    read_value = {7'd0, hram_ready, 2'd0, incomplete, 2'd0, armed, 2'd0, frozen};
            ADDR_PREROLL_NEXT:     read_value = {preroll_open, 8'd0, preroll_next};
            ADDR_PREROLL_LEVEL:    read_value = {23'd0, preroll_level};
            ADDR_MOTION_CONTROL:   read_value = {2'd0, motion_wake, 2'd0, motion_range, 6'd0, motion_shift,
                                                 2'd0, motion_enable};
            default: begin
                if (word >= ADDR_LOG_HEAD0 && word <= ADDR_LOG_HEAD3)
                    read_value = peek_valid ? log_data[32*head_select +: 32] : 32'd0;
                else if (word >= ADDR_FREEZE_FRAME0 && word <= ADDR_FREEZE_FRAME5)
                    read_value = {13'd0, held_frames[frame_select], frozen_frame[frame_select]};
                else if (word >= ADDR_BUSY0 && word <= ADDR_BUSY2)
                    read_value = busy_cycles[busy_select];
                else if (word >= ADDR_QUEUE0 && word <= ADDR_QUEUE5)
                    read_value = {queue_overflow[queue_select], 4'd0, queue_high_water[queue_select]};
                else if (word >= ADDR_FRAME_COUNT0 && word <= ADDR_FRAME_COUNT5)
                    read_value = {16'd0, frame_count[count_select]};
            end
        endcase
        if (!address_in_range)
            read_value = '0;
    end

    // ANSWER
    // A register access, and the first unit of a burst, are answered in the second cycle from
    // the oldest record or unit, which the log and the HyperRAM unit keep in view. A later
    // unit of a burst pops or peeks, and its data come back from the result log's block RAM
    // or the HyperRAM unit four cycles later, well inside the unit time.
    logic slow;
    assign slow = (req_kind == KIND_LOG || req_kind == KIND_PREROLL) &&
                  (!req_first || req_pop || req_index);

    always_ff @(posedge clk) begin
        req_meta <= req_toggle;
        req_sync <= req_meta;
        second   <= 1'b0;
        late     <= {late[2:0], 1'b0};

        if (!ctrl_up)
            preroll_burst <= 1'b0;
        else if (start && req_kind == KIND_PREROLL && req_first)
            preroll_burst <= hram_ready;

        if (start) begin
            seen        <= req_sync;
            refused     <= req_kind == KIND_PREROLL && !hram_ready;
            peek_valid  <= slow ? count_after_pop > 10'(req_index) : log_head_ready;
            fresh_start <= preroll_restart;
            burst_ok    <= req_first || preroll_burst;
            if (ctrl_up && slow) begin
                late <= 4'b0001;
            end else if (ctrl_up) begin
                second <= 1'b1;
            end else begin
                ack_toggle    <= req_sync;
                resp_served   <= 1'b0;
                resp_in_reset <= 1'b1;
                resp_valid    <= 1'b0;
                resp_data     <= '0;
            end
        end

        if (second || late[3]) begin
            ack_toggle    <= seen;
            resp_served   <= ctrl_up && !refused;
            resp_in_reset <= !ctrl_up || refused;
            case (req_kind)
                KIND_LOG: begin
                    resp_valid <= ctrl_up && peek_valid;
                    resp_data  <= log_data;
                end
                KIND_PREROLL: begin
                    resp_valid <= ctrl_up && !refused && !fresh_start && burst_ok &&
                                  preroll_level > 9'(req_index);
                    resp_data  <= preroll_data;
                end
                default: begin
                    resp_valid <= ctrl_up;
                    resp_data  <= {96'd0, read_value};
                end
            endcase
        end
    end

endmodule
