// QSPI target shift logic on the host clock, with the request side of the register bus.
module aq_host_qspi (
    input  logic         sclk,
    input  logic         cs_n,
    input  logic [3:0]   io_in,
    output logic [3:0]   io_out,
    output logic [3:0]   io_oe,

    // Request toggle and the fields held behind it
    output logic         req_toggle,
    output logic [1:0]   req_kind,
    output logic         req_first,
    output logic         req_pop,
    output logic         req_index,
    output logic [23:0]  req_address,
    output logic [31:0]  req_wdata,

    // Answer from clk_ctrl
    input  logic         ack_toggle,
    input  logic         resp_served,
    input  logic         resp_in_reset,
    input  logic         resp_valid,
    input  logic [127:0] resp_data
);

    localparam logic [7:0] CMD_REG_READ  = 8'hEB;
    localparam logic [7:0] CMD_REG_WRITE = 8'h38;
    localparam logic [7:0] CMD_LOG_READ  = 8'hE5;
    localparam logic [7:0] CMD_PREROLL   = 8'hE7;

    localparam logic [1:0] KIND_READ    = 2'd0;
    localparam logic [1:0] KIND_WRITE   = 2'd1;
    localparam logic [1:0] KIND_LOG     = 2'd2;
    localparam logic [1:0] KIND_PREROLL = 2'd3;

    localparam int DUMMY_CYCLES = 12;
    localparam int UNIT_NIBBLES = 34;

    // CROSSING FLOPS
    // These stay out of the CS# reset, so a request sent on the last edge of
    // a transaction completes once and the next one knows it is still open.
    logic        ack_meta;
    logic        ack_sync;
    logic        toggle;
    logic [1:0]  held_kind;
    logic        held_first;
    logic        held_pop;
    logic        held_index;
    logic [23:0] held_address;
    logic [31:0] held_wdata;
    logic [3:0]  held_tail;        // last write nibble, taken from the pads on its own edge
    logic        held_use_tail;   // held_tail replaces the low nibble of held_wdata's last byte

    // Configuration sets these, and no reset touches them afterwards.
    initial begin
        ack_meta     = 1'b0;
        ack_sync     = 1'b0;
        toggle       = 1'b0;
        held_kind    = '0;
        held_first   = 1'b0;
        held_pop     = 1'b0;
        held_index   = 1'b0;
        held_address = '0;
        held_wdata   = '0;
        held_tail    = '0;
        held_use_tail = 1'b0;
    end

    assign req_toggle  = toggle;
    assign req_kind    = held_kind;
    assign req_first   = held_first;
    assign req_pop     = held_pop;
    assign req_index   = held_index;
    assign req_address = held_address;
    assign req_wdata   = {held_wdata[31:28], held_use_tail ? held_tail : held_wdata[27:24],
                          held_wdata[23:0]};

    always_ff @(posedge sclk) begin
        ack_meta <= ack_toggle;
        ack_sync <= ack_meta;
    end

    // INPUT REGISTER
    // IO[3:0] is taken into pad_q beside the pads on every rising edge, and the shift logic
    // reads pad_q, so it sees the nibble of edge n on edge n + 1. The only other load of the
    // pads is held_tail, which takes a write's last nibble on the edge that samples it, so that
    // a write still takes place when CS# rises right after that edge. Neither is reset.
    logic [3:0] pad_q;

    initial pad_q = '0;

    always_ff @(posedge sclk)
        pad_q <= io_in;

    logic channel_free;
    assign channel_free = (ack_sync == toggle);

    // TRANSACTION STATE
    logic [5:0]   edge_count;        // rising edges seen since CS# fell, saturating
    logic [6:0]   command;           // first seven command bits
    logic [23:0]  address;
    logic [31:0]  write_nibbles;
    logic         kind_known;
    logic [1:0]   kind;
    logic [135:0] unit_shift;        // status byte, then data bytes in wire order
    logic [5:0]   unit_nibble;
    logic         driving;
    logic         burst;
    logic         unit_valid;        // unit now on the wire carries data
    logic         pop_owed;          // a consumed unit whose removal is not yet sent
    logic         pending;           // a request waiting for a free channel
    logic         pending_pop;
    logic         pending_index;
    logic         pending_first;
    logic         mine;              // the open request is wanted by this transaction

    // Configuration clears the transaction state too, because CS# may not
    // rise before the first transaction.
    initial begin
        edge_count    = '0;
        command       = '0;
        address       = '0;
        write_nibbles = '0;
        kind_known    = 1'b0;
        kind          = KIND_READ;
        unit_shift    = '0;
        unit_nibble   = '0;
        driving       = 1'b0;
        burst         = 1'b0;
        unit_valid    = 1'b0;
        pop_owed      = 1'b0;
        pending       = 1'b0;
        pending_pop   = 1'b0;
        pending_index = 1'b0;
        pending_first = 1'b0;
        mine          = 1'b0;
    end

    // EDGE DECODE
    logic [5:0] edge_number;
    logic [7:0] command_next;
    logic [23:0] address_next;
    logic [31:0] write_nibbles_next;
    logic       command_done;
    logic       command_valid;
    logic       command_burst;
    logic [1:0] command_kind;
    logic       last_host_edge;
    logic       launch_first;
    logic       unit_end;

    assign edge_number        = edge_count + 6'd1;
    assign command_next       = {command, pad_q[0]};
    assign address_next       = {address[19:0], pad_q};
    assign write_nibbles_next = {write_nibbles[27:0], pad_q};
    assign command_done       = (edge_number == 6'd9);

    always_comb begin
        command_valid = 1'b1;
        command_kind  = KIND_READ;
        case (command_next)
            CMD_REG_READ:  command_kind = KIND_READ;
            CMD_REG_WRITE: command_kind = KIND_WRITE;
            CMD_LOG_READ:  command_kind = KIND_LOG;
            CMD_PREROLL:   command_kind = KIND_PREROLL;
            default:       command_valid = 1'b0;
        endcase
    end

    assign command_burst = command_valid && (command_kind == KIND_LOG || command_kind == KIND_PREROLL);

    // A read's request leaves on edge 15, once its last address nibble is in pad_q. A write's
    // leaves on edge 22, the edge that samples its last nibble, with that nibble in held_tail.
    assign last_host_edge = kind_known &&
        (edge_number == ((kind == KIND_WRITE) ? 6'd22 : 6'd15));
    assign launch_first = kind_known &&
        (edge_number == ((kind == KIND_WRITE) ? 6'(22 + DUMMY_CYCLES) : 6'(14 + DUMMY_CYCLES)));
    assign unit_end = driving && burst && (unit_nibble == 6'(UNIT_NIBBLES - 1));

    // UNIT ASSEMBLY
    logic         answer_here;
    logic [7:0]   status_byte;
    logic [127:0] data_wire;
    logic [135:0] unit_load;

    assign answer_here = mine && channel_free;

    always_comb begin
        if (answer_here)
            status_byte = {4'b1010, resp_valid, 1'b0, resp_in_reset, resp_served};
        else
            status_byte = 8'b1010_0100;
        for (int b = 0; b < 16; b++)
            data_wire[127 - 8*b -: 8] = (answer_here && resp_valid) ? resp_data[8*b +: 8] : 8'h00;
        unit_load = {status_byte, data_wire};
    end

    // NEXT REQUEST
    logic       new_request;
    logic       new_first;
    logic       new_pop;
    logic       new_index;
    logic       load_unit;
    logic       loaded_valid;

    assign load_unit    = launch_first || unit_end;
    assign loaded_valid = answer_here && resp_valid;

    always_comb begin
        new_request = 1'b0;
        new_first   = 1'b0;
        new_pop     = 1'b0;
        new_index   = 1'b0;
        if (last_host_edge) begin
            new_request = 1'b1;
            new_first   = 1'b1;
        end else if (load_unit && burst) begin
            // The unit that ended has been sampled whole, so it can go. A first
            // request that never left keeps its place, address compare included.
            new_request = 1'b1;
            new_first   = pending && pending_first;
            new_pop     = pop_owed || (unit_end && unit_valid);
            new_index   = loaded_valid;
        end
    end

    logic issue;
    logic issue_first;
    logic issue_pop;
    logic issue_index;

    logic [31:0] write_word;
    logic        tail_from_pads;
    logic        tail_take;

    assign issue       = channel_free && (new_request || pending);
    assign issue_first = new_request ? new_first : pending_first;
    assign issue_pop   = new_request ? new_pop : pending_pop;
    assign issue_index = new_request ? new_index : pending_index;
    // On edge 22 the write word is the six nibbles shifted in, the seventh in pad_q and the
    // eighth on the pads; on edge 23 the eighth is in pad_q; later it has been shifted in.
    assign tail_from_pads = last_host_edge && kind == KIND_WRITE;
    assign tail_take      = issue && tail_from_pads;
    assign write_word  = tail_from_pads ? {write_nibbles[23:0], pad_q, write_nibbles[3:0]}
                       : (edge_number == 6'd23) ? write_nibbles_next : write_nibbles;

    always_ff @(posedge sclk) begin
        if (issue) begin
            toggle       <= ~toggle;
            held_kind    <= kind;
            held_first   <= issue_first;
            held_pop     <= issue_pop;
            held_index   <= issue_index;
            held_address <= (last_host_edge && kind != KIND_WRITE) ? address_next : address;
            held_wdata   <= {write_word[7:0], write_word[15:8], write_word[23:16], write_word[31:24]};
            held_use_tail <= tail_from_pads;
        end
        if (tail_take)
            held_tail <= io_in;
    end

    // SHIFT LOGIC
    always_ff @(posedge sclk or posedge cs_n) begin
        if (cs_n) begin
            edge_count    <= '0;
            command       <= '0;
            address       <= '0;
            write_nibbles <= '0;
            kind_known    <= 1'b0;
            kind          <= KIND_READ;
            unit_shift    <= '0;
            unit_nibble   <= '0;
            driving       <= 1'b0;
            burst         <= 1'b0;
            unit_valid    <= 1'b0;
            pop_owed      <= 1'b0;
            pending       <= 1'b0;
            pending_pop   <= 1'b0;
            pending_index <= 1'b0;
            pending_first <= 1'b0;
            mine          <= 1'b0;
        end else begin
            if (edge_count != 6'h3F)
                edge_count <= edge_count + 6'd1;

            // Command and address
            if (edge_number <= 6'd8)
                command <= command_next[6:0];   // edge 1 shifts in a stale bit, which edge 8 drops
            if (command_done) begin
                kind_known <= command_valid;
                kind       <= command_kind;
                burst      <= command_burst;
            end
            if (edge_number >= 6'd10 && edge_number <= 6'd15)
                address <= address_next;
            if (edge_number >= 6'd16 && edge_number <= 6'd23)
                write_nibbles <= write_nibbles_next;

            // Output units
            if (load_unit) begin
                unit_shift  <= unit_load;
                unit_nibble <= '0;
                driving     <= 1'b1;
                unit_valid  <= loaded_valid;
            end else if (driving) begin
                unit_shift  <= {unit_shift[131:0], 4'h0};
                unit_nibble <= unit_nibble + 6'd1;
            end

            // Request bookkeeping
            if (load_unit && burst)
                pop_owed <= new_pop && !issue;
            else if (issue && issue_pop)
                pop_owed <= 1'b0;

            if (new_request && !issue) begin
                pending       <= 1'b1;
                pending_first <= new_first;
                pending_pop   <= new_pop;
                pending_index <= new_index;
            end else if (issue) begin
                pending <= 1'b0;
            end

            if (issue)
                mine <= 1'b1;
            else if (load_unit)
                mine <= 1'b0;
        end
    end

    // OUTPUT PINS
    assign io_out = unit_shift[135:132];
    assign io_oe  = {4{driving}};

endmodule
