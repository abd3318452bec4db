// Result crossing between three head models on clk_core and a receiver on clk_ctrl.
module tb_xfer;
  import aq_tb_pkg::*;

  localparam int CTRL_PERIOD = 20000;   // ps
  localparam int CORE_PERIOD = 11111;   // ps
  localparam int CTRL_RESET_CYCLES = 18;

  // CLOCKS
  // clk_ctrl runs at 50 MHz from a phase drawn for each seed. clk_core wanders around 90 MHz
  // by up to drift_ps a cycle, so the two clocks pass through every relative phase.
  logic   clk_core = 0, clk_ctrl = 0;
  bit     seeded = 0;
  int     drift_ps = 40;
  int     core_period = CORE_PERIOD;
  longint ctrl_edges = 0;

  initial begin
    int start;
    wait (seeded);
    start = $urandom_range(CTRL_PERIOD - 1);
    #(start * 1ps);
    forever begin
      #((CTRL_PERIOD / 2) * 1ps) clk_ctrl = 1;
      #((CTRL_PERIOD / 2) * 1ps) clk_ctrl = 0;
    end
  end

  initial begin
    int offset, step, count;
    offset = 0;
    step = 1;
    count = 0;
    wait (seeded);
    forever begin
      core_period = CORE_PERIOD + offset;
      #((core_period / 2) * 1ps) clk_core = 1;
      #((core_period - core_period / 2) * 1ps) clk_core = 0;
      count++;
      if (drift_ps > 0 && count == 64) begin
        count = 0;
        offset += step;
        if (offset >= drift_ps || offset <= -drift_ps) step = -step;
      end
    end
  end

  // RESETS
  // Each is asserted at any moment and released just after an edge of its own clock, as the
  // output of a reset synchronizer. The edge is kept as the release time.
  localparam int RELEASE_DELAY = 100;   // ps
  logic   rst_core_n = 0, rst_ctrl_n = 0;
  longint ctrl_reset_from = -1, ctrl_reset_to = -1;
  longint core_reset_to = -1;

  task automatic assert_ctrl_reset();
    rst_ctrl_n = 0;
    ctrl_reset_from = $time;
    ctrl_reset_to = -1;
  endtask

  task automatic release_ctrl_reset();
    @(posedge clk_ctrl);
    ctrl_reset_to = $time;
    #(RELEASE_DELAY * 1ps) rst_ctrl_n = 1;
  endtask

  task automatic assert_core_reset();
    rst_core_n = 0;
    core_reset_to = -1;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    core_reset_to = $time;
    #(RELEASE_DELAY * 1ps) rst_core_n = 1;
  endtask

  // A fraction of the clock's cycle, for a moment that is never on an edge
  task automatic core_fraction(real fraction);
    int amount = int'(fraction * core_period);
    #(amount * 1ps);
  endtask

  task automatic ctrl_fraction(real fraction);
    int amount = int'(fraction * CTRL_PERIOD);
    #(amount * 1ps);
  endtask

  // CROSSING
  logic [2:0]        head_offer;
  logic [2:0]        head_take;
  logic [2:0][127:0] head_data;
  logic              out_valid;
  logic [127:0]      out_data;
  logic [7:0]        dropped_count;

  aq_result_xfer u_xfer (
      .core_clk      (clk_core),
      .core_rst_n    (rst_core_n),
      .ctrl_clk      (clk_ctrl),
      .ctrl_rst_n    (rst_ctrl_n),
      .head_offer    (head_offer),
      .head_take     (head_take),
      .head_data     (head_data),
      .out_valid     (out_valid),
      .out_data      (out_data),
      .dropped_count (dropped_count)
  );

  // RECORDS
  // Both layouts of the specification's Result record. The crossing reads only the stream
  // field and sets lost-before, so the image is a property of the records alone.
  string image = "classify";
  int    frame_of [6];

  function automatic bit [127:0] make_record(int stream);
    bit [31:0] word0 = '0, word1, word2, word3;
    bit        locate = image == "locate" || (image == "both" && $urandom_range(1) == 1);
    frame_of[stream]++;
    word0[3:0]   = 4'(stream);
    word0[9]     = locate;
    word0[10]    = $urandom_range(7) == 0;
    word0[31:16] = 16'(frame_of[stream]);
    if (!locate) begin
      word0[7:4] = 4'($urandom_range(3));
      word1 = $urandom;
      word2 = $urandom;
      word3 = $urandom;
    end else begin
      int x0 = $urandom_range(639), y0 = $urandom_range(479);
      int x1 = $urandom_range(639, x0), y1 = $urandom_range(479, y0);
      word1 = 32'(signed'(8'($urandom)));
      word2 = {16'(y0), 16'(x0)};
      word3 = {16'(y1), 16'(x1)};
    end
    return {word3, word2, word1, word0};
  endfunction

  // Head h serves streams h and h + 3, as engine h does.
  function automatic int stream_of(int head);
    return head + 3 * $urandom_range(1);
  endfunction

  // HEADS
  // Each head offers as aq_head does: the record and a toggle from registers, the next one
  // only once the take toggle, registered again, equals the offer. Every head flop takes the
  // clk_core reset.
  bit [127:0] waiting_records [3][$];
  bit         heads_hold = 0;
  int         gap_max = 0;
  bit [127:0] offered [3];
  bit         offer_open [3];
  longint     offer_time [3];
  int         others_since [3];
  int         lost_in_reset = 0;
  longint     all_three_at = -1;
  int         all_three_offers = 0;
  event       offer_made;

  for (genvar h = 0; h < 3; h++) begin : g_head
    logic         offer_toggle;
    logic         take_seen;
    logic [127:0] data;
    int           gap = 0;

    assign head_offer[h] = offer_toggle;
    assign head_data[h]  = data;

    always @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        offer_toggle <= 1'b0;
        take_seen    <= 1'b0;
        data         <= '0;
        gap = 0;
        if (offer_open[h]) begin
          offer_open[h] = 0;
          lost_in_reset++;
        end
      end else begin
        take_seen <= head_take[h];
        if (gap > 0) begin
          gap--;
        end else if (offer_toggle == take_seen && !heads_hold && waiting_records[h].size() > 0) begin
          offered[h] = waiting_records[h].pop_front();
          offer_toggle <= !offer_toggle;
          data         <= offered[h];
          offer_open[h] = 1;
          offer_time[h] = $time;
          others_since[h] = 0;
          gap = $urandom_range(gap_max);
          if (offer_time[0] == $time && offer_time[1] == $time && offer_time[2] == $time &&
              all_three_at != $time) begin
            all_three_at = $time;
            all_three_offers++;
          end
          ->offer_made;
        end
      end
  end

  // TAKES
  // A take is a change of head_take outside the clk_core reset. The taken record gets its
  // expected lost-before bit here, and the crossing must hold one record at a time.
  typedef struct {
    bit [127:0] data;
    int         head;
    longint     taken_at;
    longint     ctrl_edge;
  } flight_t;

  flight_t in_flight [$];
  bit      lost_before [6];
  int      takes = 0, delivered = 0, dropped = 0, all_pending_takes = 0;
  int      longest_wait = 0;
  event    record_taken;

  function automatic void took(int head);
    flight_t flight;
    int stream;
    if (!offer_open[head]) begin
      tb_error($sformatf("take without an offer at head %0d at %0.3f us", head, $time / 1.0e6));
      return;
    end
    if (offer_open[0] && offer_open[1] && offer_open[2]) all_pending_takes++;
    offer_open[head] = 0;
    if (in_flight.size() != 0)
      tb_error($sformatf("head %0d taken at %0.3f us while the record taken at %0.3f us was neither delivered nor counted",
                         head, $time / 1.0e6, in_flight[0].taken_at / 1.0e6));
    stream = int'(offered[head][3:0]);
    flight.data = offered[head];
    flight.data[10] = offered[head][10] | lost_before[stream];
    lost_before[stream] = 0;
    flight.head = head;
    flight.taken_at = $time;
    flight.ctrl_edge = ctrl_edges;
    in_flight.push_back(flight);
    takes++;

    // Round robin: a head that the arbiter saw pending waits for at most two other takes. The
    // arbiter picks on the edge before the take, from offers registered on the edge before that.
    if (others_since[head] > longest_wait) longest_wait = others_since[head];
    if (others_since[head] > 2)
      tb_error($sformatf("head %0d waited for %0d takes of other heads", head, others_since[head]));
    for (int other = 0; other < 3; other++)
      if (other != head && offer_open[other] && $time > offer_time[other] + 5 * core_period / 2)
        others_since[other]++;
    ->record_taken;
  endfunction

  logic [2:0] take_before = '0;
  /* verilator lint_off SYNCASYNCNET */
  always @(head_take) begin
    for (int h = 0; h < 3; h++)
      if (head_take[h] != take_before[h] && rst_core_n) took(h);
    take_before = head_take;
  end
  /* verilator lint_on SYNCASYNCNET */

  // RECEIVER
  // out_valid is taken on clk_ctrl edges outside the reset, as the log would take it. A taken
  // record ends either delivered whole or counted in dropped_count, once.
  logic [7:0] dropped_seen = '0;
  longint     arrival_edge_at = -1;    // edge that ends the cycle in which a record arrived
  longint     ctrl_edge_at = 0;

  function automatic bit ctrl_reset_since(longint from);
    return ctrl_reset_from >= 0 && (ctrl_reset_to < 0 || ctrl_reset_to >= from);
  endfunction

  function automatic string words_of(bit [127:0] record);
    return $sformatf("%08h %08h %08h %08h", record[31:0], record[63:32], record[95:64], record[127:96]);
  endfunction

  function automatic void deliver();
    flight_t flight;
    if (in_flight.size() == 0) begin
      tb_error($sformatf("record %s delivered at %0.3f us was never taken or was delivered before",
                         words_of(out_data), $time / 1.0e6));
      return;
    end
    flight = in_flight.pop_front();
    if (out_data != flight.data) begin
      if ((out_data ^ flight.data) == (128'(1) << 10))
        tb_error($sformatf("record of stream %0d frame %0d has lost-before %0d, expected %0d",
                           flight.data[3:0], flight.data[31:16], out_data[10], flight.data[10]));
      else
        tb_error($sformatf("head %0d: delivered %s, taken %s", flight.head, words_of(out_data),
                           words_of(flight.data)));
    end

    // Two synchronizer flops and out_valid lie between the take and the receiver, so the
    // record is seen on the fourth clk_ctrl edge after the take at the earliest.
    if (ctrl_edges - flight.ctrl_edge < 4)
      tb_error($sformatf("record of head %0d seen on out_valid at clk_ctrl edge %0d after its take, before two synchronizer flops could pass it",
                         flight.head, ctrl_edges - flight.ctrl_edge));
    delivered++;
  endfunction

  function automatic void count_drop();
    flight_t flight;
    if (dropped_count != dropped_seen + 8'd1)
      tb_error($sformatf("dropped_count went from %0d to %0d", dropped_seen, dropped_count));
    dropped_seen = dropped_count;
    if (in_flight.size() == 0) begin
      tb_error($sformatf("dropped_count rose at %0.3f us with no record in flight", $time / 1.0e6));
      return;
    end
    flight = in_flight.pop_front();
    if (!ctrl_reset_since(flight.taken_at))
      tb_error($sformatf("record of head %0d taken at %0.3f us counted as dropped without a clk_ctrl reset",
                         flight.head, flight.taken_at / 1.0e6));
    lost_before[flight.data[3:0]] = 1;
    dropped++;
  endfunction

  always @(posedge clk_ctrl) begin
    ctrl_edges++;
    ctrl_edge_at = $time;
    if (u_xfer.arrived) arrival_edge_at = $time;
    if (rst_ctrl_n && out_valid) deliver();
    if (dropped_count != dropped_seen) count_drop();
    if (in_flight.size() > 0 && ctrl_edges - in_flight[0].ctrl_edge > 10) begin
      tb_error($sformatf("record of head %0d taken at %0.3f us neither delivered nor counted after 10 clk_ctrl cycles",
                         in_flight[0].head, in_flight[0].taken_at / 1.0e6));
      void'(in_flight.pop_front());
    end
  end

  // HELPERS

  function automatic bit quiet();
    return in_flight.size() == 0 && !offer_open[0] && !offer_open[1] && !offer_open[2] &&
           waiting_records[0].size() == 0 && waiting_records[1].size() == 0 &&
           waiting_records[2].size() == 0;
  endfunction

  // Waits until every record has been delivered or counted and the answer is back in clk_core.
  task automatic settle();
    longint limit = $time + 400_000_000;
    while (!quiet() && $time < limit) @(posedge clk_ctrl);
    if (!quiet())
      tb_error($sformatf("records still waiting at %0.3f us: %0d %0d %0d at the heads, %0d offered, %0d in flight",
                         $time / 1.0e6, waiting_records[0].size(), waiting_records[1].size(),
                         waiting_records[2].size(), offer_open[0] + offer_open[1] + offer_open[2],
                         in_flight.size()));
    repeat (12) @(posedge clk_ctrl);
  endtask

  // The head is named by a constant index, because Verilator 5.046 keeps only the first push
  // into an element of an array of queues chosen by a variable inside a subroutine.
  task automatic offer_one(int stream);
    bit [127:0] record = make_record(stream);
    case (stream % 3)
      0:       waiting_records[0].push_back(record);
      1:       waiting_records[1].push_back(record);
      default: waiting_records[2].push_back(record);
    endcase
  endtask

  function automatic int part_of(longint delay, int period, int parts);
    int part = int'(delay * parts / period);
    return part < 0 ? 0 : part >= parts ? parts - 1 : part;
  endfunction

  // TESTS

  // All three heads hold their records and are let go on one edge, then offer back to back
  // and later with random gaps.
  task automatic test_heads();
    int count = 150;
    for (int round = 0; round < 2; round++) begin
      gap_max = round == 0 ? 0 : 40;
      heads_hold = 1;
      for (int h = 0; h < 3; h++) repeat (count) offer_one(stream_of(h));
      @(posedge clk_core);
      #(RELEASE_DELAY * 1ps) heads_hold = 0;
      settle();
    end
    gap_max = 0;
    tb_note($sformatf("%0d takes with all three heads pending, %0d edges with all three offering at once, longest wait %0d takes",
                      all_pending_takes, all_three_offers, longest_wait));
    if (all_three_offers == 0 || all_pending_takes < count)
      tb_error("the three heads were not pending together often enough");
    if (delivered != 6 * count) tb_error($sformatf("%0d of %0d records delivered", delivered, 6 * count));
  endtask

  // A record taken while clk_ctrl is in reset, with the release at edge k after the take
  // (k = 0: the head offers after the release, within the first clk_ctrl cycle). With k = 2
  // the record reaches clk_ctrl in the first cycle after the reset. A record that reaches it
  // in the reset is counted, and one that reaches it later is delivered.
  task automatic test_ctrl_reset_first_cycle();
    int hits [4] = '{default: 0};
    int outcomes [5][2];
    int attempt, offered_first = 0;
    for (attempt = 0; attempt < 400; attempt++) begin
      int k = attempt % 5, head = $urandom_range(2), part;
      int delivered_before, dropped_before;
      longint taken_at, release_at, first_edge;
      bit in_reset, first_cycle;
      if (k == 0 && hits[0] >= 2 && hits[1] >= 2 && hits[2] >= 2 && hits[3] >= 2) break;
      settle();
      delivered_before = delivered;
      dropped_before = dropped;
      heads_hold = 1;
      @(posedge clk_ctrl);
      ctrl_fraction(0.05 + 0.9 * $urandom_range(1000) / 1000.0);
      assert_ctrl_reset();
      repeat (CTRL_RESET_CYCLES + $urandom_range(4)) @(posedge clk_ctrl);
      offer_one(stream_of(head));
      repeat ($urandom_range(3)) @(posedge clk_core);
      if (k == 0) begin
        @(posedge clk_ctrl);
        release_at = $time;
        ctrl_reset_to = $time;
        #(RELEASE_DELAY * 1ps) rst_ctrl_n = 1;
        heads_hold = 0;
        @(record_taken);
        taken_at = $time;
        if (offer_time[head] > release_at && offer_time[head] <= release_at + CTRL_PERIOD) offered_first++;
        else tb_error("the head did not offer in the first clk_ctrl cycle after the reset");
        @(posedge clk_ctrl);
        first_edge = $time;
      end else begin
        heads_hold = 0;
        @(record_taken);
        taken_at = $time;
        @(posedge clk_ctrl);
        first_edge = $time;
        repeat (k - 1) @(posedge clk_ctrl);
        release_at = $time;
        ctrl_reset_to = $time;
        #(RELEASE_DELAY * 1ps) rst_ctrl_n = 1;
      end
      settle();

      // Where the record reached clk_ctrl, from the edge that ended its arrival cycle
      in_reset = arrival_edge_at <= release_at;
      first_cycle = arrival_edge_at == release_at + CTRL_PERIOD;
      part = part_of(first_edge - taken_at, CTRL_PERIOD, 4);
      if (first_cycle) hits[part]++;
      if (delivered == delivered_before + 1) outcomes[k][0]++;
      if (dropped == dropped_before + 1) outcomes[k][1]++;
      if (in_reset && delivered != delivered_before)
        tb_error($sformatf("k %0d: a record that reached clk_ctrl in its reset was delivered", k));
      if (!in_reset && dropped != dropped_before)
        tb_error($sformatf("k %0d: a record that reached clk_ctrl %0s after its reset was dropped", k,
                           first_cycle ? "in the first cycle" : "later"));
    end
    for (int k = 0; k < 5; k++)
      tb_note($sformatf("release at edge %0d after the take: %0d delivered, %0d dropped", k,
                        outcomes[k][0], outcomes[k][1]));
    tb_note($sformatf("%0d records offered in the first clk_ctrl cycle after the reset, first-cycle arrivals by phase of the take %0d %0d %0d %0d, %0d attempts",
                      offered_first, hits[0], hits[1], hits[2], hits[3], attempt));
    foreach (hits[part])
      if (hits[part] < 2)
        tb_error($sformatf("a record reached clk_ctrl in the first cycle after its reset only %0d times in phase quarter %0d",
                           hits[part], part));
  endtask

  // A clk_ctrl reset asserted in the cycle before the record's arrival, in the arrival cycle,
  // in the cycle in which out_valid is high and in the one after, each at five phases. Every
  // record ends delivered or counted.
  task automatic test_ctrl_reset_assert();
    int hits [4][5];
    int outcomes [4][2];
    int attempt, missing;
    for (attempt = 0; attempt < 400; attempt++) begin
      int aim = attempt % 4 - 1, part = (attempt / 4) % 5, head = $urandom_range(2), cycle;
      int delivered_before = delivered;
      longint assert_at, arrival_start;
      int jitter = $urandom_range(CTRL_PERIOD / 20);
      missing = 0;
      foreach (hits[i, j]) if (hits[i][j] == 0) missing++;
      if (missing == 0) break;
      settle();
      offer_one(stream_of(head));
      @(record_taken);
      repeat (2 + aim) @(posedge clk_ctrl);
      #(((2 * part + 1) * CTRL_PERIOD / 10 + jitter - CTRL_PERIOD / 40) * 1ps);
      assert_at = $time;
      assert_ctrl_reset();
      repeat (CTRL_RESET_CYCLES + $urandom_range(4)) @(posedge clk_ctrl);
      release_ctrl_reset();
      settle();

      arrival_start = arrival_edge_at - CTRL_PERIOD;
      cycle = int'((assert_at - arrival_start + 10 * CTRL_PERIOD) / CTRL_PERIOD) - 10;
      if (cycle >= -1 && cycle <= 2) begin
        hits[cycle + 1][part_of(assert_at - arrival_start - cycle * CTRL_PERIOD, CTRL_PERIOD, 5)]++;
        outcomes[cycle + 1][delivered == delivered_before ? 1 : 0]++;
      end
    end
    for (int cycle = -1; cycle <= 2; cycle++)
      tb_note($sformatf("reset asserted %0d cycles from the arrival cycle: %0d delivered, %0d dropped, phases %0d %0d %0d %0d %0d",
                        cycle, outcomes[cycle + 1][0], outcomes[cycle + 1][1], hits[cycle + 1][0],
                        hits[cycle + 1][1], hits[cycle + 1][2], hits[cycle + 1][3], hits[cycle + 1][4]));
    if (missing != 0) tb_error($sformatf("%0d of 20 placements of the reset were not reached", missing));
  endtask

  // Records queued during a clk_core reset, so that their heads offer them in the first
  // clk_core cycle after it. Every one is taken and delivered.
  task automatic test_core_reset_first_cycle();
    int hits [4] = '{default: 0};    // phase of the release in the clk_ctrl cycle
    int attempt, first = 0;
    for (attempt = 0; attempt < 200; attempt++) begin
      longint release_at;
      int heads;
      if (attempt >= 24 && hits[0] >= 2 && hits[1] >= 2 && hits[2] >= 2 && hits[3] >= 2) break;

      // Some records first, so that the take toggles stand at either value
      repeat ($urandom_range(3)) begin
        int head = $urandom_range(2);
        offer_one(stream_of(head));
      end
      settle();

      heads_hold = 1;
      @(posedge clk_core);
      core_fraction(0.05 + 0.9 * $urandom_range(1000) / 1000.0);
      assert_core_reset();
      heads = attempt % 3 == 0 ? 7 : $urandom_range(1, 7);
      for (int h = 0; h < 3; h++) if (heads[h]) offer_one(stream_of(h));
      repeat (3 + $urandom_range(9)) @(posedge clk_core);
      heads_hold = 0;
      release_core_reset();
      release_at = core_reset_to;
      hits[part_of(release_at - ctrl_edge_at, CTRL_PERIOD, 4)]++;

      // Every head with a record offers on the first edge after the release
      @(posedge clk_core);
      #1ps;
      for (int h = 0; h < 3; h++)
        if (heads[h] && offer_time[h] != $time - 1) tb_error($sformatf("head %0d did not offer in the first cycle after the clk_core reset", h));
      first += heads[0] + heads[1] + heads[2];
      settle();
    end
    tb_note($sformatf("%0d records offered in the first clk_core cycle after %0d resets, release phases in clk_ctrl %0d %0d %0d %0d",
                      first, attempt, hits[0], hits[1], hits[2], hits[3]));
    foreach (hits[part]) if (hits[part] < 2) tb_error($sformatf("release phase quarter %0d reached %0d times", part, hits[part]));
    if (lost_in_reset != 0) tb_error($sformatf("%0d records lost at a clk_core reset", lost_in_reset));
  endtask

  // A clk_core reset asserted in the cycle in which a head offers its record and in the
  // three cycles after, each at five phases. A record taken before the reset arrives once,
  // and one still at the head never arrives and is not counted.
  task automatic test_core_reset_assert();
    int hits [4][5];
    int outcomes [4][2];
    int attempt, missing;
    for (attempt = 0; attempt < 400; attempt++) begin
      int aim = attempt % 4, part = (attempt / 4) % 5, head = $urandom_range(2);
      int takes_before = takes, lost_before_reset = lost_in_reset;
      int jitter = $urandom_range(100);
      longint offered_at;
      missing = 0;
      foreach (hits[i, j]) if (hits[i][j] == 0) missing++;
      if (missing == 0) break;
      settle();
      offer_one(stream_of(head));
      @(offer_made);
      offered_at = $time;
      repeat (aim) @(posedge clk_core);
      core_fraction((2 * part + 1) / 10.0 + (jitter - 50) / 2000.0);
      assert_core_reset();
      hits[aim][part]++;
      repeat (3 + $urandom_range(9)) @(posedge clk_core);
      release_core_reset();
      settle();
      if (takes == takes_before + 1) outcomes[aim][0]++;
      else if (lost_in_reset == lost_before_reset + 1) outcomes[aim][1]++;
      else tb_error($sformatf("reset %0d cycles after the offer at %0.3f us: the record was neither taken nor lost",
                              aim, offered_at / 1.0e6));
    end
    for (int aim = 0; aim < 4; aim++)
      tb_note($sformatf("reset in cycle %0d of the offer: %0d taken and delivered, %0d lost at the head", aim,
                        outcomes[aim][0], outcomes[aim][1]));
    if (missing != 0) tb_error($sformatf("%0d of 20 placements of the reset were not reached", missing));
    if (dropped != 0) tb_error($sformatf("%0d records counted as dropped without a clk_ctrl reset", dropped));
  endtask

  // One transfer, with a clk_ctrl reset and then a clk_core reset asserted at every edge of
  // its clock from the take until the answer is back, at three phases each. The stream's
  // next record follows without a reset and carries lost-before if the swept one was dropped.
  task automatic test_reset_sweep();
    int outcomes [2][16][2];
    real fractions [3] = '{0.2, 0.5, 0.8};
    for (int domain = 0; domain < 2; domain++)
      for (int edge_count = 0; edge_count < (domain == 0 ? 8 : 16); edge_count++)
        foreach (fractions[f]) begin
          int stream = $urandom_range(5);
          int delivered_before, dropped_before;
          settle();
          delivered_before = delivered;
          dropped_before = dropped;
          offer_one(stream);
          @(record_taken);
          if (domain == 0) begin
            repeat (edge_count) @(posedge clk_ctrl);
            ctrl_fraction(fractions[f]);
            assert_ctrl_reset();
            repeat (CTRL_RESET_CYCLES + $urandom_range(4)) @(posedge clk_ctrl);
            release_ctrl_reset();
          end else begin
            repeat (edge_count) @(posedge clk_core);
            core_fraction(fractions[f]);
            assert_core_reset();
            repeat (3 + $urandom_range(7)) @(posedge clk_core);
            release_core_reset();
          end
          settle();
          outcomes[domain][edge_count][0] += delivered - delivered_before;
          outcomes[domain][edge_count][1] += dropped - dropped_before;
          offer_one(stream);
          settle();
        end
    for (int domain = 0; domain < 2; domain++)
      for (int edge_count = 0; edge_count < (domain == 0 ? 8 : 16); edge_count++)
        tb_note($sformatf("%0s reset %0d edges after the take: %0d delivered, %0d dropped",
                          domain == 0 ? "clk_ctrl" : "clk_core", edge_count, outcomes[domain][edge_count][0],
                          outcomes[domain][edge_count][1]));
    if (outcomes[0][0][1] == 0 || outcomes[0][7][0] == 0)
      tb_error("the clk_ctrl sweep did not reach both a dropped and a delivered record");
  endtask

  // A record dropped in a clk_ctrl reset, then a clk_core reset before its stream's next
  // record, once after the drop is answered and once with the answer reaching clk_core in
  // its reset. The next record of the stream must carry lost-before.
  task automatic test_lost_across_core_reset();
    for (int variant = 0; variant < 2; variant++)
      for (int stream = 0; stream < 6; stream++) begin
        int dropped_before;
        settle();
        dropped_before = dropped;
        offer_one(stream);
        @(record_taken);
        core_fraction(0.5);
        assert_ctrl_reset();
        if (variant == 1) begin
          @(posedge clk_ctrl);
          #(CTRL_PERIOD / 2 * 1ps);
          assert_core_reset();
        end
        repeat (CTRL_RESET_CYCLES + $urandom_range(4)) @(posedge clk_ctrl);
        release_ctrl_reset();
        if (variant == 0) begin
          settle();
          @(posedge clk_core);
          core_fraction(0.5);
          assert_core_reset();
        end
        repeat (6) @(posedge clk_core);
        release_core_reset();
        settle();
        if (dropped != dropped_before + 1) tb_error($sformatf("stream %0d: the record in the clk_ctrl reset was not dropped", stream));
        offer_one(stream);
        settle();
      end
  endtask

  // MAIN SEQUENCE

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) $fatal(1, "TEST FAILED: no +test");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("image=%s", image));
    void'($value$plusargs("drift_ps=%d", drift_ps));
    void'($urandom(seed));
    seeded = 1;
    tb_note($sformatf("test %s, seed %0d, %s records, clk_core drift up to %0d ps a cycle", test, seed, image,
                      drift_ps));

    // Power-on
    #200ns;
    release_core_reset();
    release_ctrl_reset();
    repeat (4) @(posedge clk_ctrl);

    case (test)
      "heads":               test_heads();
      "ctrl_reset_first":    test_ctrl_reset_first_cycle();
      "ctrl_reset_assert":   test_ctrl_reset_assert();
      "core_reset_first":    test_core_reset_first_cycle();
      "core_reset_assert":   test_core_reset_assert();
      "reset_sweep":         test_reset_sweep();
      "lost_across_core":    test_lost_across_core_reset();
      default: $fatal(1, "TEST FAILED: no test %s", test);
    endcase
    settle();

    // Every taken record ended once, and the count holds exactly the drops
    if (dropped_count != 8'(dropped)) tb_error($sformatf("dropped_count %0d, %0d records dropped", dropped_count, dropped));
    tb_note($sformatf("%0d taken, %0d delivered, %0d dropped, %0d lost at a head in a clk_core reset, %0.1f us",
                      takes, delivered, dropped, lost_in_reset, $time / 1.0e6));
    if (takes != delivered + dropped) tb_error($sformatf("%0d records taken, %0d delivered or dropped", takes, delivered + dropped));
    if (error_count == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d errors", error_count);
    $finish;
  end

  // Time-out
  initial begin
    #100ms;
    tb_error("time-out after 100 ms");
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule
