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
    logic         count_due;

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
        count_due     = 1'b0;
        dropped_count = '0;
        out_valid     = 1'b0;
        out_data      = '0;
    end

    // HEAD OFFERS
    // Two of the heads sit in other bands, so their offers and records are taken in registers
    // here and the take toggles leave from registers. A head's record is pending while its
    // offer differs from its take toggle, and it is taken with rec_ready.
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
    // The clk_core reset clears the arbiter at once, at any time against the clock, while the
    // handshake flops keep their state. So the arbiter only picks a head, into pick_valid and a
    // pick register without reset, and the send follows on the next edge from pick_valid alone.
    // A clear near that edge then either sends the whole held record or sends nothing.
    logic [1:0] last_grant;
    logic [1:0] grant;
    logic       grant_any;
    logic       idle;
    logic       pick_valid;
    logic [1:0] pick;
    logic       pick_now;
    logic       send;
    logic       sent_seen;
    logic [5:0] lost;            // a record of this stream was dropped

    initial begin
        pick      = 2'd0;
        sent_seen = 1'b0;
        lost      = '0;
    end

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

    assign pick_now = idle && grant_any && !pick_valid;
    assign send     = idle && pick_valid;

    assign rec_ready = send ? 3'b001 << pick : 3'b000;

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            last_grant <= 2'd2;
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= pick_now;
            if (pick_now)
                last_grant <= grant;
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

    logic [127:0] picked;
    logic [3:0]   picked_stream;
    logic         picked_lost;
    logic         sent;
    logic [5:0]   sent_mask;
    assign picked        = rec_data[pick];
    assign picked_stream = picked[3:0];
    assign picked_lost   = picked_stream < 4'd6 && lost_now[picked_stream[2:0]];
    assign sent          = (send_toggle != sent_seen);
    assign sent_mask     = (sent && held_stream < 4'd6) ? 6'(1) << held_stream[2:0] : 6'h00;

    // The held record is loaded on every idle edge, not on the send, so that its enable and
    // select come from flops without reset. It stays put from the send until the answer.
    // A stream's lost flag is cleared in the cycle after its record was sent, from the toggle
    // itself, and stays through a clk_core reset, so that a record refused before it, or
    // answered as refused during it, still marks its stream's next record.
    always_ff @(posedge core_clk) begin
        ack_meta  <= ack_toggle;
        ack_sync  <= ack_meta;
        ack_seen  <= ack_sync;
        sent_seen <= send_toggle;
        if (pick_now)
            pick <= grant;
        if (send)
            send_toggle <= ~send_toggle;
        if (idle)
            held_record <= {picked[127:11], picked[10] || picked_lost, picked[9:0]};
        lost <= lost_now & ~sent_mask;
    end

    // CONTROL SIDE
    // The clk_ctrl reset reaches only the reset pin of out_valid. The arrival is answered a
    // cycle later, as dropped unless out_valid carried the record through that cycle, so a
    // record is either delivered or counted, even when the reset asserts in between. The
    // count follows the registered dropped flag a cycle later, because out_valid may clear
    // while the counter samples it.
    logic arrived;
    assign arrived = (send_sync != ack_toggle) && !answer_due;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
        if (!ctrl_rst_n) out_valid <= 1'b0;
        else             out_valid <= arrived;

    always_ff @(posedge ctrl_clk) begin
        send_meta  <= send_toggle;
        send_sync  <= send_meta;
        answer_due <= arrived;
        count_due  <= answer_due;
        if (arrived)
            out_data <= held_record;
        if (answer_due) begin
            ack_toggle  <= send_sync;
            ack_dropped <= !out_valid;
        end
        if (count_due && ack_dropped)
            dropped_count <= dropped_count + 8'd1;
    end

endmodule
