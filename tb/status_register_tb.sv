// Register file unit testbench: STATUS set and clear in one cycle, a request held over a
// core reset, and the event counters
module status_register_tb;
  import rre_pkg::*;

  // Whole time units, so the bench runs alike under any time precision
  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam logic [9:0] ADDRESS_STATUS = 10'h006;
  localparam logic [9:0] ADDRESS_COUNT_CANDIDATES = 10'h020;
  localparam logic [9:0] ADDRESS_COUNT_REJECTED = 10'h021;
  localparam logic [9:0] ADDRESS_COUNT_REFINED = 10'h022;
  localparam logic [9:0] ADDRESS_COUNT_DROPPED = 10'h023;
  localparam logic [9:0] ADDRESS_COUNT_SURVIVORS = 10'h024;
  localparam logic [9:0] ADDRESS_COUNT_QUERIES = 10'h025;
  localparam int CAND_TAG = 0;
  localparam int CAND_NAN = 3;
  localparam int NO_PULSE = -1;

  // The request crosses a two-flop synchronizer, so the core performs an access at the
  // third clk edge after the request rises and acknowledges it at the fourth
  localparam int ACCESS_EDGE = 3;
  localparam int HANDSHAKE_LIMIT = 50;

  logic clk = 0;
  logic reset = 1;
  logic request = 0;
  logic [9:0] request_address = 0;
  logic request_write = 0;
  logic [31:0] request_write_data = 0;
  logic acknowledge;
  logic settling = 0;
  logic [31:0] read_data;
  logic core_ready;
  logic [7:0] batch_length;
  logic [34:0] record_base;
  logic threshold_write;
  logic [3:0] threshold_select;
  logic margin_write;
  logic [QUERY_SLOTS-1:0][31:0] threshold = '0;
  logic [31:0] margin = 0;
  logic candidate_taken = 0;
  logic candidate_rejected = 0;
  logic [3:0] record_valid = 0;
  logic [3:0] record_survive = 0;
  logic survivor_sent = 0;
  logic query_handed_off = 0;
  logic error_candidate_tag = 0;
  logic error_candidate_nan = 0;
  logic error_query_switch = 0;
  logic error_load_invalid = 0;
  logic [3:0] error_digit = 0;
  logic [3:0] error_tag = 0;

  longint cycle = 0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  engine_registers dut (
    .clk(clk),
    .reset(reset),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .settling(settling),
    .read_data(read_data),
    .core_ready(core_ready),
    .batch_length(batch_length),
    .record_base(record_base),
    .threshold_write(threshold_write),
    .threshold_select(threshold_select),
    .margin_write(margin_write),
    .threshold(threshold),
    .margin(margin),
    .candidate_taken(candidate_taken),
    .candidate_rejected(candidate_rejected),
    .record_valid(record_valid),
    .record_survive(record_survive),
    .survivor_sent(survivor_sent),
    .query_handed_off(query_handed_off),
    .error_candidate_tag(error_candidate_tag),
    .error_candidate_nan(error_candidate_nan),
    .error_query_switch(error_query_switch),
    .error_load_invalid(error_load_invalid),
    .error_digit(error_digit),
    .error_tag(error_tag)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  function automatic void drive_event(input int bit_number, input logic value);
    case (bit_number)
      CAND_TAG: error_candidate_tag = value;
      CAND_NAN: error_candidate_nan = value;
      default: fail($sformatf("no event drives STATUS bit %0d", bit_number));
    endcase
  endfunction

  function automatic string event_name(input int bit_number);
    return (bit_number == CAND_NAN) ? "cand_nan" : "cand_tag";
  endfunction

  function automatic string edge_words(input int offset);
    string side;
    int distance;
    if (offset == 0)
      return "at the edge of";
    side = "after";
    distance = offset;
    if (offset < 0) begin
      side = "before";
      distance = -offset;
    end
    if (distance == 1)
      return $sformatf("1 edge %s", side);
    return $sformatf("%0d edges %s", distance, side);
  endfunction

  // One register access through the request handshake. With a pulse bit, that bit's
  // event is high for the single edge that is offset edges after the access edge.
  task automatic access(input logic [9:0] address, input bit write, input logic [31:0] data,
                        input int pulse_bit, input int offset, output logic [31:0] value);
    int edges;
    @(posedge clk);
    #(SETTLE);
    request_address = address;
    request_write = write;
    request_write_data = data;
    request = 1;
    edges = 0;
    fork
      if (pulse_bit != NO_PULSE) begin
        repeat (ACCESS_EDGE + offset - 1) @(posedge clk);
        #(SETTLE);
        drive_event(pulse_bit, 1);
        @(posedge clk);
        #(SETTLE);
        drive_event(pulse_bit, 0);
      end
      begin
        do begin
          @(posedge clk);
          #(SETTLE);
          edges++;
        end while (acknowledge !== 1'b1 && edges < HANDSHAKE_LIMIT);
      end
    join
    value = read_data;
    if (edges != ACCESS_EDGE + 1)
      fail($sformatf("acknowledge rose %0d edges after the request, expected %0d", edges, ACCESS_EDGE + 1));

    // Release the request and wait for the acknowledge to fall
    request = 0;
    edges = 0;
    while (acknowledge !== 1'b0 && edges < HANDSHAKE_LIMIT) begin
      @(posedge clk);
      #(SETTLE);
      edges++;
    end
    if (acknowledge !== 1'b0)
      fail("acknowledge did not fall after the request was released");
  endtask

  task automatic write_status(input logic [31:0] data, input int pulse_bit, input int offset);
    logic [31:0] unused;
    access(ADDRESS_STATUS, 1, data, pulse_bit, offset, unused);
  endtask

  task automatic expect_status(input logic [11:0] wanted, input string label);
    logic [31:0] value;
    access(ADDRESS_STATUS, 0, 32'h0, NO_PULSE, 0, value);
    checks++;
    if (value !== {20'd0, wanted})
      fail($sformatf("%s: STATUS reads %h, expected %h", label, value, {20'd0, wanted}));
    else
      $display("[cycle %0d] %s: STATUS %h", cycle, label, value);
  endtask

  task automatic pulse(input int bit_number);
    @(posedge clk);
    #(SETTLE);
    drive_event(bit_number, 1);
    @(posedge clk);
    #(SETTLE);
    drive_event(bit_number, 0);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(SETTLE);
    reset = 1;
    repeat (4) @(posedge clk);
    #(SETTLE);
    reset = 0;
    while (core_ready !== 1'b1)
      @(posedge clk);
    #(SETTLE);
  endtask

  // Every case for one bit, the other bits staying clear
  task automatic check_bit(input int bit_number);
    logic [11:0] mask;
    string name;
    mask = 12'(1 << bit_number);
    name = event_name(bit_number);
    $display("STATUS[%0d] %s", bit_number, name);

    // Set by a pulse, kept over a write of 0 and of another bit, cleared by a write of 1
    pulse(bit_number);
    expect_status(mask, $sformatf("%s after a pulse", name));
    write_status(32'h0, NO_PULSE, 0);
    expect_status(mask, $sformatf("%s after writing 0", name));
    write_status(32'(~mask) & 32'h0000_0FFF, NO_PULSE, 0);
    expect_status(mask, $sformatf("%s after writing 1 to every other bit", name));
    write_status(32'(mask), NO_PULSE, 0);
    expect_status(12'h0, $sformatf("%s after writing 1", name));

    // A pulse at each edge around the clearing write: before it the write clears the
    // bit, and at the write's own edge or after it the bit stays set
    for (int offset = -2; offset <= 2; offset++) begin
      write_status(32'(mask), bit_number, offset);
      expect_status((offset >= 0) ? mask : 12'h0, $sformatf("%s set %s a write of 1", name, edge_words(offset)));
      write_status(32'(mask), NO_PULSE, 0);
    end

    // A pulse at the edge of a write of 0
    write_status(32'h0, bit_number, 0);
    expect_status(mask, $sformatf("%s set %s a write of 0", name, edge_words(0)));

    // Cleared by a reset
    core_reset();
    expect_status(12'h0, $sformatf("%s after a reset", name));
  endtask

  // A request that is high when a core reset begins and stays high after it is not taken:
  // the register file takes a request only after it has seen the request low since the
  // reset. It is acknowledged only once it has fallen and risen again.
  localparam int HELD_EDGES = 80;

  task automatic check_held_request();
    logic [31:0] unused;
    int acknowledged;
    $display("request held over a core reset");
    @(posedge clk);
    #(SETTLE);
    request_address = ADDRESS_STATUS;
    request_write = 0;
    request = 1;
    while (acknowledge !== 1'b1)
      @(posedge clk);
    #(SETTLE);
    reset = 1;
    repeat (4) @(posedge clk);
    #(SETTLE);
    reset = 0;
    acknowledged = 0;
    repeat (HELD_EDGES) begin
      @(posedge clk);
      #(SETTLE);
      if (acknowledge !== 1'b0)
        acknowledged++;
    end
    checks++;
    if (core_ready !== 1'b1)
      fail("core_ready did not rise while the request was held over the reset");
    if (acknowledged != 0)
      fail($sformatf("a request held over a core reset was acknowledged at %0d edges", acknowledged));
    else
      $display("[cycle %0d] request held for %0d edges after the reset: not acknowledged", cycle, HELD_EDGES);
    request = 0;
    repeat (4) @(posedge clk);
    #(SETTLE);
    expect_status(12'h0, "first access after the held request fell");
  endtask

  // The event counters. Each event input is held high for a number of edges, and the
  // counter is read when it reaches 0x3FF, 0x400, 0x7FF, 0x800, 0xFFF and 0x1000, so
  // that each of its low 13 bits is read both as 0 and as 1 and every carry into them
  // is taken.
  localparam int COUNTERS = 6;
  localparam int STEPS = 6;
  localparam int STEP_EDGES[STEPS] = '{1023, 1, 1023, 1, 2047, 1};

  function automatic string counter_name(input int counter);
    case (counter)
      0: return "COUNT_CANDIDATES";
      1: return "COUNT_REJECTED";
      2: return "COUNT_REFINED";
      3: return "COUNT_DROPPED";
      4: return "COUNT_SURVIVORS";
      default: return "COUNT_QUERIES";
    endcase
  endfunction

  function automatic logic [9:0] counter_address(input int counter);
    case (counter)
      0: return ADDRESS_COUNT_CANDIDATES;
      1: return ADDRESS_COUNT_REJECTED;
      2: return ADDRESS_COUNT_REFINED;
      3: return ADDRESS_COUNT_DROPPED;
      4: return ADDRESS_COUNT_SURVIVORS;
      default: return ADDRESS_COUNT_QUERIES;
    endcase
  endfunction

  // The event that each counter counts; a refined record survives, a dropped one does not
  function automatic void drive_counted(input int counter, input logic value);
    case (counter)
      0: candidate_taken = value;
      1: candidate_rejected = value;
      2: begin record_valid[0] = value; record_survive[0] = value; end
      3: begin record_valid[0] = value; record_survive[0] = 1'b0; end
      4: survivor_sent = value;
      default: query_handed_off = value;
    endcase
  endfunction

  task automatic expect_counter(input int counter, input logic [31:0] wanted);
    logic [31:0] value;
    access(counter_address(counter), 0, 32'h0, NO_PULSE, 0, value);
    checks++;
    if (value !== wanted)
      fail($sformatf("%s reads %h, expected %h", counter_name(counter), value, wanted));
    else
      $display("[cycle %0d] %s: %h", cycle, counter_name(counter), value);
  endtask

  task automatic check_counter(input int counter);
    logic [31:0] count;
    core_reset();
    expect_counter(counter, 32'h0);
    count = 0;
    for (int step = 0; step < STEPS; step++) begin
      @(posedge clk);
      #(SETTLE);
      drive_counted(counter, 1);
      repeat (STEP_EDGES[step]) @(posedge clk);
      #(SETTLE);
      drive_counted(counter, 0);
      count += STEP_EDGES[step];
      expect_counter(counter, count);
    end
  endtask

  initial begin
    $display("status_register_tb: STATUS set and clear in one cycle, and the event counters");
    repeat (4) @(posedge clk);
    #(SETTLE);
    reset = 0;
    while (core_ready !== 1'b1)
      @(posedge clk);
    #(SETTLE);
    expect_status(12'h0, "after reset");
    check_bit(CAND_NAN);
    check_bit(CAND_TAG);
    check_held_request();
    for (int counter = 0; counter < COUNTERS; counter++)
      check_counter(counter);
    $display("%0d register reads checked, %0d errors", checks, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(HALF_PERIOD * 200000);
    $display("ERROR watchdog: the unit run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
