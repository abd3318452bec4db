// QSPI host: register reads and writes and result-log bursts, SPI mode 0.
module aq_qspi_host (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam bit [7:0] READ = 8'hEB;
  localparam bit [7:0] WRITE = 8'h38;
  localparam bit [7:0] LOG_READ = 8'hE5;
  localparam bit [7:0] PREROLL_READ = 8'hE7;
  localparam int DUMMY = 12;

  // Timing in ps, at the limits of the interface by default
  longint half_period = 10000;  // 50 MHz
  longint select_setup = 10000; // CS# falling to the first rising edge
  longint cs_high = 20000;      // minimum CS# high time
  longint sample_setup = 3000;  // host input setup
  longint high_time = 0;        // SCLK high time when set, half_period otherwise
  longint deselect_high = 0;    // when set, CS# rises this long after the last rising edge

  int hold_edge = 0;            // when set, a write to hold_address waits before this edge
  bit [23:0] hold_address;
  bit holding = 0;              // until this is cleared

  logic [3:0] drive;
  logic [3:0] enable;
  int transactions = 0;
  longint log_bytes = 0;        // bytes clocked in by result-log and pre-roll reads
  longint preroll_bytes = 0;
  longint last_deselect = 0;

  for (genvar i = 0; i < 4; i++) begin : g_io
    assign io[i] = enable[i] ? drive[i] : 1'bz;
  end

  initial begin
    sclk = 0;
    cs_n = 1;
    drive = 0;
    enable = 0;
  end

  semaphore bus = new(1);

  // One transaction: host nibbles for edges 1..sent, then `nibbles` target nibbles
  // sampled from edge sent + DUMMY + 1 on.
  task automatic transfer(input bit [7:0] command, input bit [23:0] address,
                          input bit [3:0] host_nibbles[$], input int nibbles,
                          output bit [3:0] received[$]);
    int last_host_edge;
    int edges;
    int hold_at;
    bit [3:0] sampled;
    longint high, low;
    bit deselected = 0;
    bus.get(1);
    received.delete();
    hold_at = (command == WRITE && address == hold_address) ? hold_edge : 0;
    last_host_edge = 14 + host_nibbles.size();
    edges = (nibbles == 0) ? last_host_edge : last_host_edge + DUMMY + nibbles;
    high = (high_time > 0) ? high_time : half_period;
    low = 2 * half_period - high;
    if (deselect_high >= high)
      $fatal(1, "CS# rise %0d ps after the last edge is past the SCLK high time", deselect_high);

    // Keep CS# high for its minimum time since the last transaction
    if ($time < last_deselect + cs_high) #(last_deselect + cs_high - $time);
    cs_n = 0;
    enable = 4'b0001;
    drive = {3'b000, command[7]};
    #(select_setup - sample_setup);

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index > 1) #(low - sample_setup);
      if (edge_index == hold_at) begin
        holding = 1;
        wait (!holding);
      end
      sampled = io;
      #(sample_setup);
      sclk = 1;
      if (edge_index > last_host_edge + DUMMY) received.push_back(sampled);

      // CS# may rise while SCLK is still high after the last edge.
      if (edge_index == edges && deselect_high > 0) begin
        #(deselect_high);
        cs_n = 1;
        enable = 0;
        last_deselect = $time;
        deselected = 1;
        #(high - deselect_high);
        sclk = 0;
        break;
      end
      #(high);
      sclk = 0;

      // Host output for the next edge
      if (edge_index < 8) begin
        drive = {3'b000, command[7 - edge_index]};
      end else if (edge_index < 14) begin
        enable = 4'b1111;
        drive = address[4 * (13 - edge_index) +: 4];
      end else if (edge_index < last_host_edge) begin
        enable = 4'b1111;
        drive = host_nibbles[edge_index - 14];
      end else begin
        enable = 4'b0000;
      end
    end

    if (!deselected) begin
      cs_n = 1;
      enable = 0;
      last_deselect = $time;
    end
    transactions++;
    bus.put(1);
  endtask

  function automatic bit [7:0] byte_at(bit [3:0] nibbles[$], int index);
    return {nibbles[2 * index], nibbles[2 * index + 1]};
  endfunction

  task automatic register_read(input bit [23:0] address, output bit [31:0] value,
                               output bit [7:0] status);
    bit [3:0] none[$];
    bit [3:0] received[$];
    transfer(READ, address, none, 10, received);
    status = byte_at(received, 0);
    value = {byte_at(received, 4), byte_at(received, 3), byte_at(received, 2),
             byte_at(received, 1)};
  endtask

  task automatic register_write(input bit [23:0] address, input bit [31:0] value,
                                output bit [7:0] status);
    bit [3:0] data[$];
    bit [3:0] received[$];
    for (int b = 0; b < 4; b++) begin
      data.push_back(value[8 * b + 4 +: 4]);
      data.push_back(value[8 * b +: 4]);
    end
    transfer(WRITE, address, data, 2, received);
    status = byte_at(received, 0);
  endtask

  // Units of a status byte and 16 record bytes.
  task automatic log_read(input int units, output bit [7:0] bytes[$]);
    bit [3:0] none[$];
    bit [3:0] received[$];
    transfer(LOG_READ, 0, none, 34 * units, received);
    log_bytes += 17 * units;
    bytes.delete();
    for (int i = 0; i < 17 * units; i++) bytes.push_back(byte_at(received, i));
  endtask

  task automatic preroll_read(input bit [23:0] address, input int units, output bit [7:0] bytes[$]);
    bit [3:0] none[$];
    bit [3:0] received[$];
    transfer(PREROLL_READ, address, none, 34 * units, received);
    preroll_bytes += 17 * units;
    bytes.delete();
    for (int i = 0; i < 17 * units; i++) bytes.push_back(byte_at(received, i));
  endtask

endmodule
