// Write arbiter and burst engine for the six queues, with the prefetch reads.

module aq_hram_drain (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    output logic             idle,

    // Queues
    input  logic [5:0][10:0] queue_level,
    input  logic [5:0][10:0] queue_pointer,
    input  logic [5:0][10:0] queue_end,
    input  logic [5:0][17:0] queue_data,
    output logic [9:0]       queue_address,
    output logic [5:0]       queue_pop,

    // Streams
    input  logic [5:0]       discard_all,
    output logic [2:0]       visit,
    output logic [2:0]       event_stream,       // stream of the events below, held until taken
    input  logic             event_taken,
    input  logic             accept_pixels,      // of the visited stream
    input  logic [1:0]       slot,
    input  logic [17:0]      frame_words,
    output logic             marker_valid,
    output logic [3:0]       marker_epoch,
    output logic [15:0]      marker_frame,
    output logic             written_valid,
    output logic [8:0]       written_words,

    // Prefetch reads
    input  logic             prefetch_wanted,
    input  logic [21:0]      prefetch_address,   // word address
    input  logic [8:0]       prefetch_words,
    output logic             prefetch_started,
    output logic             prefetch_ended,
    output logic             prefetch_receiving,

    // Sequencer
    output logic             request,
    output logic             request_read,
    output logic [21:0]      request_address,
    output logic [8:0]       request_words,
    input  logic             accepted,
    input  logic             done,
    input  logic [8:0]       word_count,
    output logic             write_more,
    output logic [15:0]      write_word,
    input  logic             take_slot           // the sequencer takes an offered word now
);

  localparam logic [17:0] FRAME_WORDS = 18'd153600;
  localparam int          BATCH_WORDS = 32;         // a queue below this waits for a sweep
  localparam int          PARSE_STEPS = 63;         // words parsed in one visit
  localparam int          LATENCY     = 4;          // fetch to skid, across the queue boundary
  localparam int          SKID_WORDS  = LATENCY + 1;
  localparam logic [2:0]  COOLING     = 3'd4;       // cycles a queue rests after a visit

  typedef enum logic [2:0] {IDLE, VISIT, SETUP, PLAN, BURST, READ} state_t;

  state_t      state;
  logic [2:0]  last_visit;
  logic [1:0]  writes_in_row;
  logic [7:0]  sweep;                      // a queue below the batch size waits one sweep
  logic [5:0]  due;

  // SKID
  // A fetch reaches the skid four cycles after it is issued, through the queue's address
  // register, the EBR, the queue's output register and the boundary register in aq_hram.
  // Five words, counting those in flight, keep one word a cycle flowing into a burst.
  logic [17:0] skid [SKID_WORDS];
  logic [2:0]  skid_count;
  logic [LATENCY-1:0] inflight;            // reads issued one to four cycles ago
  logic [2:0]  occupancy;                  // skid words plus reads in flight
  logic [10:0] fetch_pointer;
  logic [10:0] end_pointer;
  logic [10:0] ahead;
  logic        fetchable;
  logic        arriving;
  logic        fetching;
  logic        fetch;
  logic        pop;
  logic [17:0] head;
  logic        head_valid, second_valid;
  logic        exhausted;
  logic        write_take;
  logic        visit_discarded;            // the visited stream is discarded, one cycle late
  logic [17:0] visited_data;

  assign visited_data = queue_data[visit];

  // Same as the sequencer's take, from two registers, so the skid does not wait on a path
  // through the sequencer.
  assign write_take = take_slot && write_more;

  // The end pointer seen here can trail the fetch pointer after a runt PCLK reset, so a
  // fetch needs the end between 1 and 1,024 words ahead, never a wrapped difference. The end
  // of the visited queue is registered here, which takes the six-way choice of the visit off
  // the fetch path: in IDLE it is taken from the queue that a visit would start, so a visit's
  // first cycle already sees its own queue's end. While the queue fills, the late end only
  // delays a fetch by a cycle. An end that moves back after a runt PCLK reset adds the
  // cycle to the latency of the boundary registers in aq_hram.
  assign head          = skid[0];
  assign head_valid    = skid_count != 3'd0;
  assign second_valid  = skid_count >= 3'd2;
  assign ahead         = end_pointer - fetch_pointer;
  assign fetchable     = ahead != 11'd0 && ahead <= 11'd1024;
  assign exhausted     = inflight == '0 && !fetchable;
  assign fetching      = state == VISIT || state == SETUP || state == PLAN || state == BURST;
  assign fetch         = fetching && fetchable && (occupancy != 3'(SKID_WORDS) || pop);
  assign arriving      = inflight[LATENCY-1] && fetching;
  assign queue_address = fetch_pointer[9:0];

  // PARSE
  logic        marker_half;                // first marker word taken, its epoch held
  logic [3:0]  held_epoch;
  logic [2:0]  settle;                     // cycles until the stream table is written back
  logic [5:0]  steps;
  logic        end_visit;
  logic        start_setup;
  logic        emit_marker;

  always_comb begin
    end_visit   = 1'b0;
    start_setup = 1'b0;
    emit_marker = 1'b0;
    pop         = 1'b0;
    if (state == BURST) begin
      pop = write_take;
    end else if (state == VISIT && settle == 3'd0) begin
      if (visit_discarded || steps == 6'(PARSE_STEPS)) begin
        end_visit = 1'b1;
      end else if (!head_valid) begin
        end_visit = exhausted;
      end else begin
        case (head[17:16])
          2'b11:
            if (second_valid) pop = 1'b1;
            else              end_visit = exhausted;
          2'b10: begin
            pop         = 1'b1;
            emit_marker = marker_half;
          end
          default:
            if (accept_pixels && !marker_half) start_setup = 1'b1;
            else                               pop = 1'b1;
        endcase
      end
    end
  end

  // The pop is registered, and the queue registers it again and applies it a cycle later.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_pop <= '0;
    end else begin
      queue_pop        <= '0;
      queue_pop[visit] <= pop && fetching;
    end

  // SCHEDULE
  function automatic logic [2:0] following(input logic [2:0] queue, input logic [2:0] offset);
    logic [3:0] sum;
    sum = {1'b0, queue} + {1'b0, offset} + 4'd1;
    return sum >= 4'd6 ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // Eligibility and the round-robin choice are registered, one and two cycles behind the
  // queue levels, which only delays a visit. A queue rests for COOLING cycles after a visit
  // or a discard, until its read pointer and level seen here include the last pop, so a
  // visit never starts from a stale pointer and repeats words.
  logic [5:0] eligible;
  logic       any_eligible;
  logic [2:0] chosen;
  logic       read_turn;
  logic [5:0][2:0] cooling;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cooling <= '0;
    end else begin
      for (int q = 0; q < 6; q++)
        if ((fetching && visit == 3'(q)) || discard_all[q]) cooling[q] <= COOLING;
        else if (cooling[q] != 3'd0)                        cooling[q] <= cooling[q] - 3'd1;
    end

  always_ff @(posedge clk) begin
    logic [2:0] pick;
    for (int q = 0; q < 6; q++)
      eligible[q] <= !discard_all[q] && cooling[q] == 3'd0 && queue_level[q] != 11'd0 &&
                     (queue_level[q] >= 11'(BATCH_WORDS) || due[q]) && !(fetching && visit == 3'(q));

    pick = last_visit;
    for (int offset = 5; offset >= 0; offset--) begin
      logic [2:0] candidate;
      candidate = following(last_visit, 3'(offset));
      if (eligible[candidate]) pick = candidate;
    end
    chosen       <= pick;
    any_eligible <= eligible != 6'd0;
  end

  // A read takes every fourth burst when writes are waiting, which guarantees the host at
  // least a quarter of the bursts.
  assign read_turn = prefetch_wanted && (writes_in_row == 2'd3 || !any_eligible);

  // BURST SETUP
  logic [21:0] burst_address;              // word address
  logic [8:0]  remaining;                  // words the burst may still take
  logic [17:0] setup_words;
  logic [10:0] setup_base;
  logic [4:0]  slot_index;
  logic [17:0] room;
  logic [8:0]  to_boundary;

  // Slot s of sensor i starts at byte (4i + s) x 307,200, which is word (4i + s) x 75 x 2048,
  // so the low eleven bits of a burst address are those of the frame's word count.
  logic [10:0] slot_base;

  assign slot_index  = {visit, slot};
  assign slot_base   = {slot_index, 6'd0} + {3'd0, slot_index, 3'd0} + {5'd0, slot_index, 1'b0} +
                       {6'd0, slot_index};
  assign room        = FRAME_WORDS - setup_words;
  assign to_boundary = 9'd256 - 9'(setup_words[7:0]);

  // SEQUENCER
  assign idle            = state == IDLE;
  assign request         = state == BURST || state == READ;
  assign request_read    = state == READ;
  assign request_address = state == READ ? prefetch_address : burst_address;
  assign request_words   = prefetch_words;
  assign write_word      = head[15:0];

  assign prefetch_started   = state == READ && accepted;
  assign prefetch_ended     = state == READ && done;
  assign prefetch_receiving = state == READ;

  always_ff @(posedge clk) visit_discarded <= discard_all[state == IDLE ? chosen : visit];
  always_ff @(posedge clk) end_pointer <= queue_end[state == IDLE ? chosen : visit];

  // The skid words need no reset, because skid_count says which are valid.
  always_ff @(posedge clk) begin
    logic [2:0] kept;
    kept = skid_count - 3'(pop);
    if (pop)
      for (int i = 0; i < SKID_WORDS - 1; i++) skid[i] <= skid[i+1];
    if (arriving) skid[kept] <= visited_data;
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      visit         <= '0;
      last_visit    <= '0;
      writes_in_row <= '0;
      sweep         <= '0;
      due           <= '0;
      skid_count    <= '0;
      inflight      <= '0;
      occupancy     <= '0;
      fetch_pointer <= '0;
      marker_half   <= 1'b0;
      held_epoch    <= '0;
      steps         <= '0;
      burst_address <= '0;
      remaining     <= '0;
      write_more    <= 1'b0;
      settle        <= '0;
      setup_words   <= '0;
      setup_base    <= '0;
      event_stream  <= '0;
      marker_valid  <= 1'b0;
      marker_epoch  <= '0;
      marker_frame  <= '0;
      written_valid <= 1'b0;
      written_words <= '0;
    end else begin
      // An event is held until the stream table takes it, and the engine waits until the
      // table has written the stream back.
      if (emit_marker || (state == BURST && done)) begin
        settle        <= 3'd7;
        event_stream  <= visit;
        marker_valid  <= emit_marker;
        marker_epoch  <= held_epoch;
        marker_frame  <= head[15:0];
        written_valid <= state == BURST && done;
        written_words <= word_count;
      end else if (event_taken) begin
        settle        <= 3'd2;
        marker_valid  <= 1'b0;
        written_valid <= 1'b0;
      end else if (settle != 3'd0 && !marker_valid && !written_valid) begin
        settle <= settle - 3'd1;
      end

      sweep <= sweep + 8'd1;
      for (int q = 0; q < 6; q++)
        if (queue_level[q] == 11'd0 || (state == VISIT && visit == 3'(q)))
          due[q] <= 1'b0;
        else if (sweep == 8'hFF)
          due[q] <= 1'b1;

      // Skid
      inflight  <= {inflight[LATENCY-2:0], fetch};
      occupancy <= occupancy - 3'(pop) + 3'(fetch);
      if (fetch) fetch_pointer <= fetch_pointer + 11'd1;
      begin
        logic [2:0] kept;
        kept = skid_count - 3'(pop);
        skid_count <= kept + 3'(arriving);
      end

      if (pop && state == VISIT) begin
        steps <= steps + 6'd1;
        if (head[17:16] == 2'b11) begin
          marker_half <= 1'b1;
          held_epoch  <= head[3:0];
        end else begin
          marker_half <= 1'b0;
        end
      end

      // The offer for the next cycle is registered, from the skid as it will be then.
      begin
        logic [2:0] count_next;
        logic       marker_next;
        logic       room_next;
        count_next = skid_count - 3'(pop) + 3'(arriving);
        if (skid_count == 3'd0 || (skid_count == 3'd1 && pop)) marker_next = visited_data[17];
        else if (pop)                                          marker_next = skid[1][17];
        else                                                   marker_next = skid[0][17];
        room_next  = write_take ? remaining != 9'd1 : remaining != 9'd0;
        // A freeze stops the stream's burst within three cycles, before clk_ctrl can see it.
        write_more <= (state == BURST && !done || state == PLAN) && count_next != 3'd0 &&
                      !marker_next && (state == PLAN || room_next) && !visit_discarded;
      end
      if (write_take) remaining <= remaining - 9'd1;

      case (state)
        IDLE:
          if (enable && settle == 3'd0) begin
            if (read_turn) begin
              state         <= READ;
              writes_in_row <= '0;
            end else if (any_eligible) begin
              state         <= VISIT;
              visit         <= chosen;
              last_visit    <= chosen;
              fetch_pointer <= queue_pointer[chosen];
              skid_count    <= '0;
              inflight      <= '0;
              occupancy     <= '0;
              marker_half   <= 1'b0;
              steps         <= '0;
            end
          end

        VISIT:
          if (end_visit) begin
            state      <= IDLE;
            skid_count <= '0;
            inflight   <= '0;
            occupancy  <= '0;
          end else if (start_setup) begin
            state <= SETUP;
          end

        // A stream frozen while its burst is planned is not written.
        SETUP: begin
          setup_words <= frame_words;
          setup_base  <= slot_base;
          if (visit_discarded) begin
            state      <= IDLE;
            skid_count <= '0;
            inflight   <= '0;
            occupancy  <= '0;
          end else begin
            state <= PLAN;
          end
        end

        PLAN: begin
          state         <= BURST;
          burst_address <= {setup_base, 11'd0} + 22'(setup_words);
          remaining     <= room < 18'(to_boundary) ? 9'(room) : to_boundary;
          if (writes_in_row != 2'd3) writes_in_row <= writes_in_row + 2'd1;
        end

        BURST:
          if (done) begin
            state      <= IDLE;
            skid_count <= '0;
            inflight   <= '0;
            occupancy  <= '0;
          end

        READ:
          if (done) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
