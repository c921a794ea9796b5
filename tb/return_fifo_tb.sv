// Return FIFO unit testbench
//
// The specification's rule (Credit loop and return FIFO): ready is set for the next edge
// only if the beats held after the edge, counting that edge's write and pop, the current
// grant and the four grants before it come to fewer than 8, and ready falls only then, so
// that the lane loses no cycle to the credit loop. A reset empties the FIFO and ends every
// grant before it, whose beats the spine drops.
module return_fifo_tb;

  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam int DEPTH = 8;
  localparam int GRANT_DELAY = 5;
  localparam int CYCLES = 6000;

  logic clk = 0;
  logic reset = 1;
  logic write_valid = 0;
  logic [255:0] write_data = 0;
  logic pop = 0;
  logic empty;
  logic [255:0] head_data;
  logic ready;

  always #(HALF_PERIOD) clk = ~clk;

  lane_return_fifo dut (
    .clk(clk),
    .reset(reset),
    .test_mode(1'b0),
    .write_valid(write_valid),
    .write_data(write_data),
    .pop(pop),
    .empty(empty),
    .head_data(head_data),
    .ready(ready)
  );

  int errors = 0;
  int checks = 0;
  int resets = 0;
  int full_cycles = 0;
  int refused_cycles = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // Bench copy of the held beats and the grants since the last reset, newest first
  logic [255:0] held [$];
  bit grants [$];
  bit granted [$];

  // Beats come where a grant brings them, as the spine sends them, or in any cycle with
  // room, which is how the count is tested right after a short reset
  typedef enum {FOLLOW_GRANTS, ANY_ROOM} mode_t;
  mode_t mode = FOLLOW_GRANTS;
  int write_percent = 90;
  int pop_percent = 90;
  int reset_edges = 0;

  function automatic int grant_count();
    int count;
    count = 0;
    for (int k = 0; k < 4 && k < grants.size(); k++)
      count += grants[k];
    return count;
  endfunction

  function automatic void clear_state();
    held.delete();
    grants.delete();
    granted.delete();
  endfunction

  // Outputs after an edge
  function automatic void check_outputs(input bit expected_ready, input int count);
    checks++;
    if (ready !== expected_ready)
      fail($sformatf("ready %b, expected %b: %0d beats held and %0d grants since the reset in the last five cycles",
                     ready, expected_ready, held.size(), count - held.size()));
    if (empty !== (held.size() == 0))
      fail($sformatf("empty %b with %0d beats held", empty, held.size()));
    if (held.size() != 0 && head_data !== held[0])
      fail($sformatf("head beat %h, expected %h", head_data[31:0], held[0][31:0]));
  endfunction

  initial begin
    bit expected_ready;
    bit writing;
    bit popping;
    int count;
    $display("return_fifo_tb: ready against the beats held and the grants in flight");
    repeat (4) @(posedge clk);
    #(SETTLE);
    reset = 0;
    expected_ready = 0;
    for (int n = 0; n < CYCLES; n++) begin
      cycle++;

      // Change the way of writing every 500 cycles. Every 97 cycles a reset of one to four
      // edges cuts the traffic, and beats are then written in every cycle with no pop.
      if (n % 500 == 0) begin
        mode = (n / 500) % 2 == 0 ? FOLLOW_GRANTS : ANY_ROOM;
        write_percent = 60 + 10 * ((n / 500) % 4);
        pop_percent = 95 - 15 * ((n / 500) % 3);
      end
      if (n % 97 == 50 && reset_edges == 0)
        reset_edges = 1 + (n / 97) % 4;

      // Choose the inputs of the coming edge
      popping = held.size() != 0 && $urandom_range(99) < pop_percent;
      if (reset_edges == 0 && mode == ANY_ROOM && n % 97 > 50 && n % 97 < 60)
        popping = 0;
      if (mode == FOLLOW_GRANTS)
        writing = granted.size() >= GRANT_DELAY && granted[GRANT_DELAY - 1] && $urandom_range(99) < write_percent;
      else
        writing = held.size() - int'(popping) < DEPTH && $urandom_range(99) < write_percent;
      if (reset_edges == 0 && mode == ANY_ROOM && n % 97 > 50 && n % 97 < 60)
        writing = held.size() < DEPTH;
      reset = reset_edges != 0;
      write_valid = writing;
      write_data = {8{$urandom}};
      pop = popping;

      // Count and copy after the edge
      if (reset) begin
        expected_ready = 0;
        count = 0;
        clear_state();
      end else begin
        count = held.size() + int'(writing) - int'(popping) + int'(ready) + grant_count();
        expected_ready = count < DEPTH;
        if (popping)
          void'(held.pop_front());
        if (writing)
          held.push_back(write_data);
        if (held.size() > DEPTH)
          fail($sformatf("the bench wrote a ninth beat"));
        grants.push_front(ready);
        granted.push_front(ready);
        if (grants.size() > 4)
          void'(grants.pop_back());
        if (granted.size() > GRANT_DELAY)
          void'(granted.pop_back());
        if (!expected_ready)
          refused_cycles++;
        if (held.size() == DEPTH)
          full_cycles++;
      end

      @(posedge clk);
      #(SETTLE);
      if (reset_edges != 0) begin
        reset_edges--;
        if (reset_edges == 0)
          resets++;
      end
      check_outputs(expected_ready, count);
    end
    reset = 0;
    write_valid = 0;
    pop = 0;

    $display("%0d cycles checked, %0d resets, ready low in %0d, all eight entries full in %0d, %0d errors", checks,
             resets, refused_cycles, full_cycles, errors);
    if (refused_cycles == 0 || full_cycles == 0)
      fail("the FIFO never refused a beat or never filled, so the count was not checked at its limit");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
