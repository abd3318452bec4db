// Round-robin record arbiter in clk_core and toggle handshake into clk_ctrl.
module aq_result_xfer (
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 ctrl_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                 ctrl_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic [2:0]           head_offer,
    output logic [2:0]           head_take,
    input  logic [2:0][127:0]    head_data,

    output logic                 out_valid,
    output logic [127:0]         out_data,
    output logic [7:0]           dropped_count
);

    // HANDSHAKE FLOPS
    // None of these take a domain reset. A record in flight when either side
    // is reset alone arrives once, or is answered as dropped by a receiver
    // in reset, and the toggles agree again afterwards.
    logic         send_toggle;
    logic [127:0] held_record;
    logic         ack_meta;
    logic         ack_sync;
    logic         ack_seen;
    logic         send_meta;
    logic         send_sync;
    logic         ack_toggle;
    logic         ack_dropped;
    logic         answer_due;

    initial begin
        send_toggle   = 1'b0;
        held_record   = '0;
        ack_meta      = 1'b0;
        ack_sync      = 1'b0;
        ack_seen      = 1'b0;
        send_meta     = 1'b0;
        send_sync     = 1'b0;
        ack_toggle    = 1'b0;
        ack_dropped   = 1'b0;
        answer_due    = 1'b0;
        dropped_count = '0;
        out_valid     = 1'b0;
        out_data      = '0;
    end

    // HEAD OFFERS
    // Two of the heads sit in other bands, so their offers and records are taken in registers
    // here and the take toggles leave from registers. A head's record is pending while its
    // offer differs from its take toggle, and it is granted with rec_ready.
    logic [2:0]        offer_seen;
    logic [2:0]        rec_valid;
    logic [2:0]        rec_ready;
    logic [2:0][127:0] rec_data;

    assign rec_valid = offer_seen ^ head_take;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            offer_seen <= '0;
            head_take  <= '0;
        end else begin
            offer_seen <= head_offer;
            head_take  <= head_take ^ rec_ready;
        end
    end

    always_ff @(posedge core_clk)
        rec_data <= head_data;

    // CORE SIDE
    logic [1:0] last_grant;
    logic [1:0] grant;
    logic       grant_any;
    logic       idle;
    logic [5:0] lost;            // a record of this stream was dropped

    initial lost = '0;

    assign idle = (ack_sync == send_toggle);

    always_comb begin
        grant     = 2'd0;
        grant_any = 1'b0;
        for (int step = 1; step <= 3; step++) begin
            logic [1:0] head;
            head = 2'((int'(last_grant) + step) % 3);
            if (!grant_any && rec_valid[head]) begin
                grant     = head;
                grant_any = 1'b1;
            end
        end
    end

    // No head is pending while clk_core is in reset, because offer_seen and head_take are
    // cleared, so send needs no reset term.
    logic send;
    assign send = idle && grant_any;

    always_comb begin
        rec_ready = 3'b000;
        if (send)
            rec_ready[grant] = 1'b1;
    end

    // The dropped flag is read once the acknowledge has passed the
    // synchronizer, when it has been stable for two clk_core cycles.
    logic       answer_arrived;
    logic [3:0] held_stream;
    logic [5:0] dropped_now;
    logic [5:0] lost_now;
    assign answer_arrived = (ack_sync != ack_seen);
    assign held_stream    = held_record[3:0];
    assign dropped_now    = (answer_arrived && ack_dropped && held_stream < 4'd6) ?
                            6'(1) << held_stream[2:0] : 6'h00;
    assign lost_now       = lost | dropped_now;

    logic [127:0] granted;
    logic [3:0]   granted_stream;
    logic         granted_lost;
    logic [5:0]   granted_mask;
    assign granted        = rec_data[grant];
    assign granted_stream = granted[3:0];
    assign granted_lost   = granted_stream < 4'd6 && lost_now[granted_stream[2:0]];
    assign granted_mask   = (send && granted_stream < 4'd6) ? 6'(1) << granted_stream[2:0] : 6'h00;

    always_ff @(posedge core_clk) begin
        ack_meta <= ack_toggle;
        ack_sync <= ack_meta;
        ack_seen <= ack_sync;
        if (send) begin
            send_toggle <= ~send_toggle;
            held_record <= {granted[127:11], granted[10] || granted_lost, granted[9:0]};
        end

        // The lost flags stay through a clk_core reset, so that a record refused before it, or
        // answered as refused during it, still marks its stream's next record.
        lost <= lost_now & ~granted_mask;
    end

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) last_grant <= 2'd2;
        else if (send)   last_grant <= grant;

    // CONTROL SIDE
    // The clk_ctrl reset reaches only the reset pin of out_valid. The arrival is answered a
    // cycle later, as dropped unless out_valid carried the record through that cycle, so a
    // record is either delivered or counted, even when the reset asserts in between.
    logic arrived;
    assign arrived = (send_sync != ack_toggle) && !answer_due;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
        if (!ctrl_rst_n) out_valid <= 1'b0;
        else             out_valid <= arrived;

    always_ff @(posedge ctrl_clk) begin
        send_meta  <= send_toggle;
        send_sync  <= send_meta;
        answer_due <= arrived;
        if (arrived)
            out_data <= held_record;
        if (answer_due) begin
            ack_toggle  <= send_sync;
            ack_dropped <= !out_valid;
            if (!out_valid)
                dropped_count <= dropped_count + 8'd1;
        end
    end

endmodule
