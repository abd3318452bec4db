// Result crossing with three offering heads, both reset synchronizers and a checker of the records taken.
module xfer_harness (
    input  logic       core_clk,
    input  logic       ctrl_clk,
    input  logic       core_arst_n,
    input  logic       ctrl_arst_n,
    input  logic [2:0] want,           // the head has a record to offer
    input  logic [1:0] watched_head,   // held from the first clk_core edge on
    input  logic       watch           // the watched head's next record is the watched one
);

    // RESETS
    logic rst_core_n;
    logic rst_ctrl_n;

    aq_reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(rst_core_n));
    aq_reset_sync u_ctrl_reset (.clk(ctrl_clk), .arst_n(ctrl_arst_n), .rst_n(rst_ctrl_n));

    // Both domains start in reset
    logic core_started = 1'b0;
    logic ctrl_started = 1'b0;

    always_ff @(posedge core_clk) core_started <= 1'b1;
    always_ff @(posedge ctrl_clk) ctrl_started <= 1'b1;

    always_comb begin
        if (!core_started) assume (!core_arst_n);
        if (!ctrl_started) assume (!ctrl_arst_n);
    end

    // RECORDS
    // One record of one head is watched, both chosen freely. Every record carries its head
    // and whether it came before, as or after the watched one, each field beside its
    // complement, so that a record mixed with zero is not a record. Bits 3:0 are the stream
    // (the head), and bit 10 is lost-before, which the check ignores.
    localparam logic [1:0] BEFORE  = 2'b01;
    localparam logic [1:0] WATCHED = 2'b10;
    localparam logic [1:0] AFTER   = 2'b11;

    function automatic logic [127:0] code(input logic [1:0] head, input logic [1:0] phase);
        logic [127:0] record;
        record      = '0;
        record[1:0] = head;
        record[5:4] = phase;
        record[7:6] = ~phase;
        record[9:8] = ~head;
        return record;
    endfunction

    logic [1:0] watched_first;
    logic       watched_held    = 1'b0;
    logic       watched_offered = 1'b0;
    logic       after_offered   = 1'b0;

    always_ff @(posedge core_clk) begin
        watched_held <= 1'b1;
        if (!watched_held)
            watched_first <= watched_head;
    end

    always_comb begin
        assume (watched_head != 2'd3);
        if (watched_held) assume (watched_head == watched_first);
    end

    // HEADS
    // Each head offers as aq_head does, with the record and the offer toggle in registers that
    // the clk_core reset clears, and the next record only once the registered take toggle
    // equals the offer.
    logic [2:0]        rec_offer;
    logic [2:0]        take_seen;
    logic [2:0]        head_take;
    logic [2:0][127:0] head_data;
    logic [2:0]        accepted;
    logic [2:0][1:0]   phase;

    for (genvar h = 0; h < 3; h++) begin : g_head
        assign accepted[h] = rec_offer[h] == take_seen[h] && want[h];
        assign phase[h]    = h != watched_head ? BEFORE :
                             watched_offered   ? AFTER  :
                             watch             ? WATCHED : BEFORE;

        always_ff @(posedge core_clk or negedge rst_core_n)
            if (!rst_core_n) begin
                rec_offer[h] <= 1'b0;
                take_seen[h] <= 1'b0;
                head_data[h] <= '0;
            end else begin
                take_seen[h] <= head_take[h];
                if (accepted[h]) begin
                    rec_offer[h] <= ~rec_offer[h];
                    head_data[h] <= code(2'(h), phase[h]);
                end
            end
    end

    always_ff @(posedge core_clk)
        if (rst_core_n && accepted[watched_head]) begin
            if (phase[watched_head] == WATCHED) watched_offered <= 1'b1;
            if (phase[watched_head] == AFTER)   after_offered   <= 1'b1;
        end

    // CROSSING
    logic         out_valid;
    logic [127:0] out_data;
    logic [7:0]   dropped_count;

    aq_result_xfer u_xfer (
        .core_clk      (core_clk),
        .core_rst_n    (rst_core_n),
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst_n    (rst_ctrl_n),
        .head_offer    (rec_offer),
        .head_take     (head_take),
        .head_data     (head_data),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .dropped_count (dropped_count)
    );

    // CHECKS
    // A record that the log takes must be whole, offered by its head, and later than the last
    // record taken from that head, which the watched record shows for every pair of records.
    logic [127:0] record;
    logic [1:0]   record_head;
    logic [1:0]   record_phase;
    logic         record_whole;

    always_comb begin
        record       = out_data;
        record[10]   = 1'b0;
        record_head  = record[1:0];
        record_phase = record[5:4];
        record_whole = record_head != 2'd3 && record_phase != 2'd0 &&
                       record == code(record_head, record_phase);
    end

    // Adding one flips bit 0 and every bit up to the lowest 0, which is set and the others
    // cleared. The check is written without an adder, which shortens the proof by about a third.
    function automatic logic one_more(input logic [7:0] old_count, input logic [7:0] new_count);
        logic [8:0] change;
        change   = {1'b0, old_count ^ new_count};
        one_more = change != '0;
        for (int i = 0; i < 8; i++)
            if (change[i] && ((i > 0 && !change[i - 1]) || new_count[i] == change[i + 1]))
                one_more = 1'b0;
        if (old_count == 8'hff && new_count == 8'h00)
            one_more = 1'b1;
    endfunction

    logic       watched_taken = 1'b0;
    logic       after_taken   = 1'b0;
    logic       not_whole     = 1'b0;
    logic       not_offered   = 1'b0;
    logic       out_of_order  = 1'b0;
    logic [7:0] count_before  = '0;

    always_ff @(posedge ctrl_clk) begin
        count_before <= dropped_count;
        if (out_valid) begin
            if (!record_whole)
                not_whole <= 1'b1;
            else if (record_head != watched_head) begin
                if (record_phase != BEFORE)
                    not_offered <= 1'b1;
            end else begin
                case (record_phase)
                    WATCHED: begin
                        if (!watched_offered)
                            not_offered <= 1'b1;
                        if (watched_taken || after_taken)
                            out_of_order <= 1'b1;
                        watched_taken <= 1'b1;
                    end
                    AFTER: begin
                        if (!after_offered)
                            not_offered <= 1'b1;
                        after_taken <= 1'b1;
                    end
                    default:
                        if (watched_taken || after_taken)
                            out_of_order <= 1'b1;
                endcase
            end
        end
    end

    always_comb begin
        assert (!not_whole);
        assert (!not_offered);
        assert (!out_of_order);
        assert (dropped_count == count_before || one_more(count_before, dropped_count));
    end

    // COVER
    // Records delivered after a clk_core reset that met a record on offer, and records dropped
    logic       pending_before = 1'b0;
    logic       reset_before   = 1'b0;
    logic       met_offer      = 1'b0;
    logic [1:0] after_reset    = '0;

    always_ff @(posedge core_clk) begin
        pending_before <= |(rec_offer ^ head_take);
        reset_before   <= rst_core_n;
        if (reset_before && !rst_core_n && pending_before)
            met_offer <= 1'b1;
    end

    always_ff @(posedge ctrl_clk)
        if (out_valid && met_offer && after_reset != 2'd3)
            after_reset <= after_reset + 2'd1;

    always_comb begin
        cover (after_reset == 2'd2 && watched_taken);
        cover (dropped_count == 8'd2);
    end

endmodule
