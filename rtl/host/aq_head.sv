// Result head: pooled four-class decision or best-box decode for one engine's two streams.
module aq_head #(
    parameter logic HEAD_KIND = 1'b0,   // 0 classify, 1 locate
    parameter int   ENGINE    = 0
) (
    input  logic         clk,
    input  logic         rst_n,

    // Load bus
    input  logic         load_we,
    input  logic [1:0]   load_target,
    input  logic [13:0]  load_addr,
    input  logic [31:0]  load_data,

    // Requantizer output of the engine
    input  logic         wr_valid,
    input  logic [1:0]   wr_mask,
    input  logic         wr_stream,
    input  logic [3:0]   wr_layer,
    input  logic         wr_last,
    input  logic [15:0]  wr_frame,
    input  logic [7:0]   wr_row,
    input  logic [7:0]   wr_x,
    input  logic [5:0]   wr_channel,
    input  logic [15:0]  wr_data,

    input  logic         frame_done,
    input  logic         frame_done_stream,
    input  logic [15:0]  frame_done_frame,
    input  logic [1:0]   stream_clear,

    // Skipped frames of the two capture units, on their PCLKs
    input  logic [1:0]       skip_toggle,
    input  logic [1:0][15:0] skip_frame,
    input  logic [1:0]       skip_motion,

    output logic         load_taken,      // a load-bus write landed in this band
    output logic         head_kind,       // HEAD_KIND, for the shell

    output logic         rec_offer,       // toggles with each new record
    input  logic         rec_take,        // toggles as the crossing takes it
    /* verilator lint_off MULTIDRIVEN */
    output logic [127:0] rec_data
    /* verilator lint_on MULTIDRIVEN */
);

    assign head_kind = HEAD_KIND;

    // BOUNDARY REGISTERS
    // The load bus comes from the loader's region and is taken in a register of this band,
    // kept so that synthesis does not merge the copies. load_taken answers each write a cycle
    // after it landed, and stays low through a clk_core reset, which the loader reads as a
    // dropped write. The engine of the band takes the same write in the same cycle and shares
    // this reset.
    (* keep *) logic        bus_we;
    (* keep *) logic [1:0]  bus_target;
    (* keep *) logic [13:0] bus_addr;
    (* keep *) logic [31:0] bus_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_we     <= 1'b0;
            load_taken <= 1'b0;
        end else begin
            bus_we     <= load_we;
            load_taken <= bus_we;
        end
    end

    always_ff @(posedge clk) begin
        bus_target <= load_target;
        bus_addr   <= load_addr;
        bus_data   <= load_data;
    end

    // Record fields saturate to int32, because exact logits can need 34 bits
    function automatic logic [31:0] saturate32(input logic signed [36:0] value);
        if (value > 37'sd2147483647)
            return 32'h7FFFFFFF;
        else if (value < -37'sd2147483648)
            return 32'h80000000;
        else
            return value[31:0];
    endfunction

    localparam logic [3:0] STREAM0 = 4'(ENGINE);
    localparam logic [3:0] STREAM1 = 4'(ENGINE + 3);

    // INPUT STAGE
    // Frame ends pass two registers and bytes one, so a frame's last byte
    // is always counted before its record is started.
    logic         byte_valid;
    logic [1:0]   byte_mask;
    logic         byte_slot;
    logic [7:0]   byte_row;
    logic [7:0]   byte_x;
    logic [5:0]   byte_channel;
    logic [15:0]  byte_data;
    logic         byte_parity;       // frame number bit 0
    logic         done_early;
    logic         done_early_slot;
    logic [15:0]  done_early_frame;
    logic         done;
    logic         done_slot;
    logic [15:0]  done_frame;
    logic [1:0]   clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid       <= 1'b0;
            byte_mask        <= '0;
            byte_slot        <= 1'b0;
            byte_row         <= '0;
            byte_x           <= '0;
            byte_channel     <= '0;
            byte_data        <= '0;
            byte_parity      <= 1'b0;
            done_early       <= 1'b0;
            done_early_slot  <= 1'b0;
            done_early_frame <= '0;
            done             <= 1'b0;
            done_slot        <= 1'b0;
            done_frame       <= '0;
            clear            <= '0;
        end else begin
            byte_valid       <= wr_valid && wr_last;
            byte_mask        <= wr_mask;
            byte_slot        <= wr_stream;
            byte_row         <= wr_row;
            byte_x           <= wr_x;
            byte_channel     <= wr_channel;
            byte_data        <= wr_data;
            byte_parity      <= wr_frame[0];
            done_early       <= frame_done;
            done_early_slot  <= frame_done_stream;
            done_early_frame <= frame_done_frame;
            done             <= done_early;
            done_slot        <= done_early_slot;
            done_frame       <= done_early_frame;
            clear            <= stream_clear;
        end
    end

    // The layer and frame tags are not needed once wr_last selects the bytes.
    logic unused_tags;
    assign unused_tags = ^{wr_layer, wr_frame[15:1]};

    // RESULTS PER SLOT
    logic [1:0]        result_valid;
    logic [1:0][127:0] result;
    logic              finish;
    logic              finish_slot;
    logic [15:0]       finish_frame;
    logic [3:0]        finish_class;
    logic [31:0]       finish_score;
    logic [31:0]       finish_word2;
    logic [31:0]       finish_word3;
    logic              offer;

    // SKIP RECORDS
    // Each capture unit toggles skip_toggle once for every skipped frame, with the frame number
    // and verdict already held behind it. The synchronizer and the seen flop take no reset and
    // follow the toggle through a clk_core reset, so a skip record that arrives during the
    // reset is lost and none is made up after it.
    logic [1:0]       skip_meta;
    logic [1:0]       skip_sync;
    logic [1:0]       skip_seen;
    logic [1:0]       skip_arrived;
    logic [1:0][15:0] skip_held_frame;
    logic [1:0]       skip_held_motion;
    logic [1:0]       skip_pending;
    logic [1:0]       skip_lost;         // a skip record was replaced while it waited
    logic [1:0]       skip_load;

    initial begin
        skip_meta = '0;
        skip_sync = '0;
        skip_seen = '0;
    end

    assign skip_arrived = skip_sync ^ skip_seen;

    always_ff @(posedge clk) begin
        skip_meta <= skip_toggle;
        skip_sync <= skip_meta;
        skip_seen <= skip_sync;
        for (int s = 0; s < 2; s++) begin
            if (skip_arrived[s]) begin
                skip_held_frame[s]  <= skip_frame[s];
                skip_held_motion[s] <= skip_motion[s];
            end
        end
    end

    // A skip record waits for its slot to be empty, and a network record that finishes in the
    // same cycle goes first.
    for (genvar s = 0; s < 2; s++) begin : g_skip
        assign skip_load[s] = skip_pending[s] && !result_valid[s] && !(finish && finish_slot == 1'(s));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_pending <= '0;
            skip_lost    <= '0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (skip_arrived[s]) begin
                    skip_pending[s] <= 1'b1;
                    skip_lost[s]    <= skip_pending[s] && !skip_load[s];
                end else if (skip_load[s]) begin
                    skip_pending[s] <= 1'b0;
                end
            end
        end
    end

    // OFFER TO THE CROSSING
    // The crossing sits in another band, so the record leaves from registers and the take
    // toggle comes back into one. A record is offered while rec_offer differs from the take
    // toggle seen here, and the next one only after the two agree again.
    logic take_seen;
    logic offer_free;
    logic accepted;
    logic replaces;
    logic offer_skipped;
    logic [127:0] offered;

    assign offered    = result[offer];
    assign offer_free = rec_offer == take_seen;
    assign accepted   = offer_free && result_valid[offer];

    // A result that replaces one still waiting counts as a lost record.
    assign replaces = result_valid[finish_slot] && !(accepted && offer == finish_slot);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_seen       <= 1'b0;
            rec_offer       <= 1'b0;
            rec_data[31:8]  <= '0;
            rec_data[3:0]   <= '0;
        end else begin
            take_seen <= rec_take;
            if (accepted) begin
                rec_offer       <= ~rec_offer;
                rec_data[31:8]  <= offered[31:8];
                rec_data[3:0]   <= offered[3:0];
            end
        end
    end

    // The class and words 1 to 3 take no reset, so that a skip record can clear them with the
    // flip-flops' synchronous reset. They are read only behind a toggle of rec_offer.
    assign offer_skipped = offered[11];

    always_ff @(posedge clk) begin
        if (accepted) begin
            rec_data[127:32] <= offer_skipped ? 96'd0 : offered[127:32];
            rec_data[7:4]    <= offer_skipped ? 4'd0 : offered[7:4];
        end
    end

    // A skip record writes word 0 alone. Its class and words 1 to 3 are cleared on the way out.
    logic [127:0]      network_record;
    logic [1:0][127:0] skip_record;

    for (genvar s = 0; s < 2; s++) begin : g_skip_record
        assign skip_record[s] = {result[s][127:32], skip_held_frame[s], 3'd0, skip_held_motion[s], 1'b1,
                                 skip_lost[s], HEAD_KIND, 1'b0, result[s][7:4], s == 0 ? STREAM0 : STREAM1};
    end

    assign network_record = {finish_word3, finish_word2, finish_score, finish_frame, 5'd0, replaces,
                             HEAD_KIND, 1'b0, finish_class, finish_slot ? STREAM1 : STREAM0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= '0;
            result       <= '0;
            offer        <= 1'b0;
        end else begin
            if (accepted)
                result_valid[offer] <= 1'b0;
            if (!result_valid[offer] || accepted)
                offer <= ~offer;

            for (int s = 0; s < 2; s++) begin
                if (finish && finish_slot == 1'(s)) begin
                    result_valid[s] <= 1'b1;
                    result[s]       <= network_record;
                end else if (skip_load[s]) begin
                    result_valid[s] <= 1'b1;
                    result[s]       <= skip_record[s];
                end
            end
        end
    end

    if (HEAD_KIND == 1'b0) begin : g_classify

        // HEAD PARAMETERS
        logic [255:0]         weight;    // V[j][c] in byte 8j + c
        logic [3:0][31:0]     bias;      // e[j]

        // The image outlives a clk_core reset, as the engine stores do, so these
        // registers take no reset.
        always_ff @(posedge clk) begin
            if (bus_we && bus_target == 2'd3) begin
                if (bus_addr < 14'd8)
                    weight[32*bus_addr[2:0] +: 32] <= bus_data;
                else if (bus_addr < 14'd12)
                    bias[bus_addr[1:0]] <= bus_data;
            end
        end

        // POOLING
        // Pool sums sit in LUT RAM, one for even and one for odd channels,
        // so both bytes of a pair are added in the same cycle. Each frame
        // parity has its own bank, so the next frame can start while the
        // last one is still being read. A bank is emptied by clearing its
        // valid bits, and an entry without its bit reads as zero.
        //
        // Sums are 24 bits wide. The last layer has at most 160x120 pixels
        // of magnitude 128 or less, so a sum stays below 2^22.
        logic [23:0] pool_even [16];     // entry {slot, parity, channel / 2}
        logic [23:0] pool_odd  [16];
        logic [15:0] even_valid;
        logic [15:0] odd_valid;

        logic [1:0]       pending;
        logic [1:0]       pending_parity;
        logic [1:0][15:0] pending_frame;

        // Which byte of the pair goes to which memory, registered to keep
        // the read-modify-write of the LUT RAM a path of its own
        logic [6:0] channel_high;
        logic       even_hit;
        logic       odd_hit;
        logic [7:0] even_byte;
        logic [7:0] odd_byte;
        logic [3:0] even_entry;
        logic [3:0] odd_entry;

        assign channel_high = 7'(byte_channel) + 7'd1;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                even_hit   <= 1'b0;
                odd_hit    <= 1'b0;
                even_byte  <= '0;
                odd_byte   <= '0;
                even_entry <= '0;
                odd_entry  <= '0;
            end else if (!byte_channel[0]) begin
                even_hit   <= byte_valid && byte_mask[0] && byte_channel < 6'd8;
                even_byte  <= byte_data[7:0];
                even_entry <= {byte_slot, byte_parity, byte_channel[2:1]};
                odd_hit    <= byte_valid && byte_mask[1] && channel_high < 7'd8;
                odd_byte   <= byte_data[15:8];
                odd_entry  <= {byte_slot, byte_parity, byte_channel[2:1]};
            end else begin
                odd_hit    <= byte_valid && byte_mask[0] && byte_channel < 6'd8;
                odd_byte   <= byte_data[7:0];
                odd_entry  <= {byte_slot, byte_parity, byte_channel[2:1]};
                even_hit   <= byte_valid && byte_mask[1] && channel_high < 7'd8;
                even_byte  <= byte_data[15:8];
                even_entry <= {byte_slot, byte_parity, channel_high[2:1]};
            end
        end

        logic [23:0] even_sum;
        logic [23:0] odd_sum;
        assign even_sum = (even_valid[even_entry] ? pool_even[even_entry] : 24'd0) +
                          {{16{even_byte[7]}}, even_byte};
        assign odd_sum  = (odd_valid[odd_entry] ? pool_odd[odd_entry] : 24'd0) +
                          {{16{odd_byte[7]}}, odd_byte};

        always_ff @(posedge clk) begin
            if (even_hit)
                pool_even[even_entry] <= even_sum;
            if (odd_hit)
                pool_odd[odd_entry] <= odd_sum;
        end

        // Banks to empty: the one just read, and on a stream clear every
        // bank of that slot that is not waiting to be read.
        logic       busy;
        logic       slot;
        logic [1:0] pick;

        logic [15:0] bank_drop;
        logic        read_done;
        for (genvar b = 0; b < 4; b++) begin : g_bank
            localparam logic BANK_SLOT   = 1'(b / 2);
            localparam logic BANK_PARITY = 1'(b % 2);
            logic waiting;
            assign waiting = pending[BANK_SLOT] && pending_parity[BANK_SLOT] == BANK_PARITY;
            assign bank_drop[4*b +: 4] = {4{(read_done && slot == BANK_SLOT && waiting) ||
                                            (clear[BANK_SLOT] && !waiting)}};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                even_valid <= '0;
                odd_valid  <= '0;
            end else begin
                even_valid <= (even_valid & ~bank_drop) | (even_hit ? 16'(1) << even_entry : 16'h0000);
                odd_valid  <= (odd_valid & ~bank_drop) | (odd_hit ? 16'(1) << odd_entry : 16'h0000);
            end
        end

        // FC LAYER
        // One product a cycle, 32 cycles a record. Each 24-bit pool sum is
        // split, bits 16:0 into one MULT18X18D and bits 23:17 into the other.
        // The sequencer can start the partner's record while the last
        // products of a record are still in the pipeline, so the slot and
        // frame of a record are taken at its last read and go with it.
        logic [3:0] read_entry;
        logic [4:0] step;               // class in 4:3, channel in 2:0
        assign read_entry = {slot, pending_parity[slot], step[2:1]};
        assign read_done  = busy && step == 5'd31;

        // Issue stage
        logic        issue_valid;
        logic [23:0] operand_pool;
        logic [7:0]  operand_weight;
        logic [4:0]  issue_step;

        // Product stage
        logic              product_valid;
        logic signed [25:0] low;
        logic signed [14:0] high;
        logic [4:0]         product_step;

        // Sum and accumulate stages
        logic        partial_valid;
        logic [31:0] partial;
        logic [4:0]  partial_step;
        logic signed [35:0] logit;        // exact, up to 34 bits for a legal network
        logic signed [35:0] logit_zero;
        logic signed [35:0] best_logit;
        logic [1:0]  best_class;
        logic        record_slot;
        logic [15:0] record_frame;

        assign pick = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);

        logic        logit_ready;       // logit holds a finished class
        logic [1:0]  logit_class;
        logic        logit_last;
        logic        decided;
        logic signed [35:0] logit_now;
        logic signed [35:0] partial_wide;
        logic signed [36:0] score_wide;
        assign partial_wide = 36'($signed(partial));
        assign logit_now = (partial_step[2:0] == 3'd0) ? 36'($signed(bias[partial_step[4:3]])) + partial_wide
                                                       : logit + partial_wide;
        assign score_wide = 37'(best_logit) - 37'(logit_zero);

        logic [23:0] even_read;
        logic [23:0] odd_read;
        logic [23:0] pool_read;
        assign even_read = even_valid[read_entry] ? pool_even[read_entry] : 24'd0;
        assign odd_read  = odd_valid[read_entry] ? pool_odd[read_entry] : 24'd0;
        assign pool_read = step[0] ? odd_read : even_read;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending         <= '0;
                pending_parity  <= '0;
                pending_frame   <= '0;
                busy            <= 1'b0;
                slot            <= 1'b0;
                step            <= '0;
                issue_valid     <= 1'b0;
                operand_pool    <= '0;
                operand_weight  <= '0;
                issue_step      <= '0;
                product_valid   <= 1'b0;
                low             <= '0;
                high            <= '0;
                product_step    <= '0;
                partial_valid   <= 1'b0;
                partial         <= '0;
                partial_step    <= '0;
                logit           <= '0;
                logit_ready     <= 1'b0;
                logit_class     <= '0;
                logit_last      <= 1'b0;
                decided         <= 1'b0;
                logit_zero      <= '0;
                best_logit      <= '0;
                best_class      <= '0;
                finish          <= 1'b0;
                record_slot     <= 1'b0;
                record_frame    <= '0;
                finish_slot     <= 1'b0;
                finish_frame    <= '0;
                finish_class    <= '0;
                finish_score    <= '0;
                finish_word2    <= '0;
                finish_word3    <= '0;
            end else begin
                // Frame end
                if (read_done) begin
                    pending[slot] <= 1'b0;
                    record_slot   <= slot;
                    record_frame  <= pending_frame[slot];
                end
                if (done) begin
                    pending[done_slot]        <= 1'b1;
                    pending_parity[done_slot] <= done_frame[0];
                    pending_frame[done_slot]  <= done_frame;
                end

                // Sequencer
                issue_valid <= busy;
                if (busy) begin
                    operand_pool   <= pool_read;
                    operand_weight <= weight[8*step +: 8];
                    issue_step     <= step;
                    step           <= step + 5'd1;
                    if (step == 5'd31)
                        busy <= 1'b0;
                end else if (!pick[1] && !(done && done_slot == pick[0])) begin
                    busy <= 1'b1;
                    slot <= pick[0];
                    step <= '0;
                end

                // Products
                product_valid <= issue_valid;
                product_step  <= issue_step;
                low  <= $signed({1'b0, operand_pool[16:0]}) * $signed(operand_weight);
                high <= $signed(operand_pool[23:17]) * $signed(operand_weight);

                // Product of the full pool sum, modulo 2^32
                partial_valid <= product_valid;
                partial_step  <= product_step;
                partial <= 32'(low) + {high, 17'd0};

                // Logit
                if (partial_valid)
                    logit <= logit_now;
                logit_ready <= partial_valid && partial_step[2:0] == 3'd7;
                logit_class <= partial_step[4:3];
                logit_last  <= partial_step == 5'd31;

                // Decision, strictly greater so the lowest class wins a tie
                decided <= logit_ready && logit_last;
                if (logit_ready) begin
                    if (logit_class == 2'd0) begin
                        logit_zero <= logit;
                        best_logit <= logit;
                        best_class <= 2'd0;
                    end else if (logit > best_logit) begin
                        best_logit <= logit;
                        best_class <= logit_class;
                    end
                end

                finish <= decided;
                if (decided) begin
                    finish_slot  <= record_slot;
                    finish_frame <= record_frame;
                    finish_class <= {2'd0, best_class};
                    finish_score <= saturate32(score_wide);
                    finish_word2 <= saturate32(37'(best_logit));
                    finish_word3 <= saturate32(37'(logit_zero));
                end
            end
        end

        logic unused_position;
        assign unused_position = ^{byte_row, byte_x, bus_addr[13:4]};

    end else begin : g_locate

        // GRID SIZE FROM THE LAYER TABLE
        logic [7:0]       width_in;
        logic [7:0]       height_in;
        logic [3:0]       last_layer;
        logic [15:0][7:0] width_out;

        // Kept through a clk_core reset with the rest of the image
        always_ff @(posedge clk) begin
            if (bus_we && bus_target == 2'd0 && bus_addr < 14'd128) begin
                case (bus_addr[2:0])
                    3'd0: if (bus_data[17])
                              last_layer <= bus_addr[6:3];
                    3'd2: if (bus_addr[6:3] == 4'd0) begin
                              width_in  <= bus_data[7:0];
                              height_in <= bus_data[23:16];
                          end
                    3'd3: width_out[bus_addr[6:3]] <= bus_data[7:0];
                    default: ;
                endcase
            end
        end

        // BEST CELL
        logic [1:0]           pending;
        logic [1:0][15:0]     pending_frame;
        logic [1:0][7:0]      pending_row;
        logic [1:0][7:0]      pending_x;
        logic [1:0][4:0][7:0] pending_field;   // o, dx, dy, w, h

        logic [6:0] channel_high;
        assign channel_high = 7'(byte_channel) + 7'd1;

        for (genvar s = 0; s < 2; s++) begin : g_slot
            logic            candidate_have;
            logic [7:0]      candidate_row;
            logic [7:0]      candidate_x;
            logic [4:0][7:0] candidate_field;
            logic            best_have;
            logic [7:0]      best_row;
            logic [7:0]      best_x;
            logic [4:0][7:0] best_field;
            logic            mine;
            logic            moved;
            logic            ends;
            logic            candidate_wins;

            assign mine  = byte_valid && byte_slot == 1'(s);
            assign ends  = done && done_slot == 1'(s);
            assign moved = !candidate_have || candidate_row != byte_row || candidate_x != byte_x;

            // Strictly greater, so the first cell in raster order wins a tie.
            assign candidate_wins = candidate_have &&
                (!best_have || $signed(candidate_field[0]) > $signed(best_field[0]));

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    candidate_have   <= 1'b0;
                    candidate_row    <= '0;
                    candidate_x      <= '0;
                    candidate_field  <= '0;
                    best_have        <= 1'b0;
                    best_row         <= '0;
                    best_x           <= '0;
                    best_field       <= '0;
                    pending_row[s]   <= '0;
                    pending_x[s]     <= '0;
                    pending_field[s] <= '0;
                end else begin
                    // A new cell position closes the previous candidate.
                    if (mine) begin
                        if (moved) begin
                            if (candidate_wins) begin
                                best_have  <= 1'b1;
                                best_row   <= candidate_row;
                                best_x     <= candidate_x;
                                best_field <= candidate_field;
                            end
                            candidate_have  <= 1'b1;
                            candidate_row   <= byte_row;
                            candidate_x     <= byte_x;
                            candidate_field <= '0;
                        end
                        for (int f = 0; f < 5; f++) begin
                            if (byte_mask[0] && byte_channel == 6'(f))
                                candidate_field[f] <= byte_data[7:0];
                            if (byte_mask[1] && channel_high == 7'(f))
                                candidate_field[f] <= byte_data[15:8];
                        end
                    end

                    if (ends) begin
                        pending_row[s]   <= candidate_wins ? candidate_row : best_row;
                        pending_x[s]     <= candidate_wins ? candidate_x : best_x;
                        pending_field[s] <= candidate_wins ? candidate_field : best_field;
                    end
                    if (clear[s] || ends) begin
                        best_have <= 1'b0;
                        if (!mine)
                            candidate_have <= 1'b0;
                    end
                end
            end
        end

        // BOX DECODE
        // The pitch is 4 * W_in / W_grid, found by a restoring division
        // before each box, then the box is formed in four cycles.
        logic        busy;
        logic        slot;
        logic [4:0]  step;
        logic [9:0]  dividend;
        logic [9:0]  quotient;
        logic [8:0]  remainder;
        logic [7:0]  divisor;
        logic [1:0]  pick;
        logic signed [20:0] center_x;
        logic signed [20:0] center_y;
        logic [17:0] product_x;
        logic [17:0] product_y;

        assign pick    = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
        assign divisor = width_out[last_layer];

        logic [9:0] trial;
        assign trial = {remainder, dividend[9]} - {2'b0, divisor};

        function automatic logic [15:0] clamp(input logic signed [20:0] value, input logic [9:0] limit);
            if (value < 0)
                return 16'd0;
            else if (value > $signed({11'd0, limit}))
                return {6'd0, limit};
            else
                return value[15:0];
        endfunction

        logic [4:0][7:0] field;
        logic [9:0]      x_limit;
        logic [9:0]      y_limit;
        logic [8:0]      half_width;       // w + 128, with w signed
        logic [8:0]      half_height;
        assign field       = pending_field[slot];
        assign x_limit     = {width_in, 2'b00} - 10'd1;
        assign y_limit     = {height_in, 2'b00} - 10'd1;
        assign half_width  = {1'b0, ~field[3][7], field[3][6:0]};
        assign half_height = {1'b0, ~field[4][7], field[4][6:0]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending       <= '0;
                pending_frame <= '0;
                busy          <= 1'b0;
                slot          <= 1'b0;
                step          <= '0;
                dividend      <= '0;
                quotient      <= '0;
                remainder     <= '0;
                center_x      <= '0;
                center_y      <= '0;
                product_x     <= '0;
                product_y     <= '0;
                finish        <= 1'b0;
                finish_slot   <= 1'b0;
                finish_frame  <= '0;
                finish_class  <= '0;
                finish_score  <= '0;
                finish_word2  <= '0;
                finish_word3  <= '0;
            end else begin
                finish <= 1'b0;
                if (done) begin
                    pending[done_slot]       <= 1'b1;
                    pending_frame[done_slot] <= done_frame;
                end

                if (!busy) begin
                    if (!pick[1] && !(done && done_slot == pick[0])) begin
                        busy             <= 1'b1;
                        slot             <= pick[0];
                        step             <= '0;
                        dividend         <= {width_in, 2'b00};
                        quotient         <= '0;
                        remainder        <= '0;
                        pending[pick[0]] <= 1'b0;
                    end
                end else begin
                    step <= step + 5'd1;
                    if (step < 5'd10) begin
                        dividend <= {dividend[8:0], 1'b0};
                        if (!trial[9]) begin
                            remainder <= trial[8:0];
                            quotient  <= {quotient[8:0], 1'b1};
                        end else begin
                            remainder <= {remainder[7:0], dividend[9]};
                            quotient  <= {quotient[8:0], 1'b0};
                        end
                    end else if (step == 5'd10) begin
                        product_x <= quotient * pending_x[slot];
                        product_y <= quotient * pending_row[slot];
                    end else if (step == 5'd11) begin
                        center_x <= 21'(product_x) + 21'(quotient >> 1) +
                                    21'($signed(field[1]) >>> 2);
                        center_y <= 21'(product_y) + 21'(quotient >> 1) +
                                    21'($signed(field[2]) >>> 2);
                    end else begin
                        busy         <= 1'b0;
                        finish       <= 1'b1;
                        finish_slot  <= slot;
                        finish_frame <= pending_frame[slot];
                        finish_class <= '0;
                        finish_score <= {{24{field[0][7]}}, field[0]};
                        finish_word2 <= {clamp(center_y - 21'(half_height), y_limit),
                                         clamp(center_x - 21'(half_width), x_limit)};
                        finish_word3 <= {clamp(center_y + 21'(half_height), y_limit),
                                         clamp(center_x + 21'(half_width), x_limit)};
                    end
                end
            end
        end

        logic unused_load;
        assign unused_load = ^{bus_data[31:24], bus_data[16:8], bus_addr[13:7], byte_parity};

    end

endmodule
