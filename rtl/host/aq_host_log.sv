// Result log, a FIFO of 128-bit records in block RAM with a two-deep peek.
module aq_host_log #(
    parameter int DEPTH_BITS = 9
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                push,
    input  logic [127:0]        push_data,      // from a register, kept for the cycle after push
    output logic                full,

    input  logic                pop,
    input  logic                read_index,     // record shown, counted after this cycle's pop
    input  logic                hold,           // keep read_data for one more cycle
    output logic [127:0]        read_data,      // three cycles after pop and read_index
    output logic                head_ready,     // read_data is the oldest record
    output logic [DEPTH_BITS:0] count
);

    localparam int DEPTH = 1 << DEPTH_BITS;

    // A read of the record being written is left undefined, so synthesis adds no bypass. A
    // record is never used before the cycle after its write.
    (* no_rw_check *) logic [127:0] records [DEPTH];
    logic [DEPTH_BITS-1:0] write_pointer;
    logic [DEPTH_BITS-1:0] read_pointer;
    logic                  empty;
    logic                  do_push;
    logic                  do_pop;

    assign full    = (count == (DEPTH_BITS+1)'(DEPTH));
    assign empty   = (count == '0);
    assign do_push = push && !full;
    assign do_pop  = pop && !empty;

    // STORAGE
    // The block RAMs sit below EBR row 82, so every port is driven from registers and the
    // read data are registered again on arrival. A write lands a cycle after its push, and
    // takes push_data from its own register, which holds it, because records arrive several
    // cycles apart.
    logic                  write_enable;
    logic [DEPTH_BITS-1:0] write_address;
    logic [DEPTH_BITS-1:0] read_address;
    logic [127:0]          memory_data;

    always_ff @(posedge clk) begin
        write_enable  <= do_push;
        write_address <= write_pointer;
        if (write_enable)
            records[write_address] <= push_data;
    end

    always_ff @(posedge clk) begin
        read_address <= read_pointer + DEPTH_BITS'(do_pop) + DEPTH_BITS'(read_index);
        memory_data  <= records[read_address];
        if (!hold)
            read_data <= memory_data;
    end

    // The oldest record is in read_data once its address has been steady for three cycles.
    // Only a push into an empty log writes the oldest record, so a push behind it leaves the
    // count alone.
    logic [1:0] steady;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            steady <= '0;
        else if ((do_push && empty) || do_pop || hold || read_index)
            steady <= '0;
        else if (steady != 2'd3)
            steady <= steady + 2'd1;
    end

    assign head_ready = steady == 2'd3 && !empty;

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (do_push)
                write_pointer <= write_pointer + DEPTH_BITS'(1);
            if (do_pop)
                read_pointer <= read_pointer + DEPTH_BITS'(1);
            count <= count + (DEPTH_BITS+1)'(do_push) - (DEPTH_BITS+1)'(do_pop);
        end
    end

endmodule
