// Lane unit testbench: finished records across short resets
//
// A reset loses every record in the lane, however short it is, so each done_valid must
// belong to the oldest record whose five beats were sent since the last reset, with its
// index and qid, and no record may be lost without a reset.
module lane_tb;

  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam int GRANT_EDGES = 4;
  localparam int REQUEST_LEAD = 4;
  localparam int SLOTS = 64;
  localparam int RESETS = 80;
  localparam int CYCLE_LIMIT = 40000;
  localparam logic [31:0] INFINITY = 32'h7F80_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic clk = 0;
  logic reset_in = 1;
  logic [7:0] scan_out;
  logic ret_valid = 0;
  logic [255:0] ret_data = 0;
  logic [5:0] ret_tag = 0;
  logic ret_ready;
  logic meta_write = 0;
  logic [5:0] meta_slot = 0;
  logic [27:0] meta_index = 0;
  logic meta_qid = 0;
  logic [31:0] meta_coarse = 0;
  logic meta_release;
  logic table_write = 0;
  logic [2:0] table_select = 0;
  logic [5:0] table_row = 0;
  logic [255:0] table_data = 0;
  logic done_valid;
  logic done_survive;
  logic done_qid;
  logic [27:0] done_index;
  logic [31:0] done_distance;
  logic error_digit;
  logic error_tag;

  always #(HALF_PERIOD) clk = ~clk;

  lane dut (
    .clk(clk),
    .reset_in(reset_in),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_ready(ret_ready),
    .meta_write(meta_write),
    .meta_slot(meta_slot),
    .meta_index(meta_index),
    .meta_qid(meta_qid),
    .meta_coarse(meta_coarse),
    .meta_release(meta_release),
    .table_write(table_write),
    .table_select(table_select),
    .table_row(table_row),
    .table_data(table_data),
    .live_slot0(4'd0),
    .live_slot1(4'd1),
    .live_threshold0(INFINITY),
    .live_threshold1(INFINITY),
    .hold(1'b0),
    .done_valid(done_valid),
    .done_survive(done_survive),
    .done_qid(done_qid),
    .done_index(done_index),
    .done_distance(done_distance),
    .error_digit(error_digit),
    .error_tag(error_tag)
  );

  int errors = 0;
  longint cycle = 0;
  int finished = 0;
  int lost = 0;
  int resets = 0;
  int sent_records = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // Random digit bytes up to 242, with scale 1.0 and offset 0 in beat 4
  function automatic logic [255:0] random_beat(input int beat);
    logic [255:0] data;
    for (int j = 0; j < 32; j++)
      data[8 * j +: 8] = 8'($urandom_range(242));
    if (beat == 4)
      data[239:208] = {16'h0000, 16'h3C00};
    return data;
  endfunction

  // Records requested and not yet finished
  typedef struct {
    logic [27:0] index;
    logic        qid;
    int          slot;
    int          beats_sent;
    longint      requested;
  } record_t;

  record_t waiting [$];
  record_t sent [$];
  bit grants [$];
  int next_slot = 0;
  int free_slots = SLOTS;
  bit traffic = 0;

  // Lane outputs after an edge
  function automatic void check_outputs();
    record_t oldest;
    if (error_tag)
      fail("error_tag pulsed, though every beat carried its record's slot");
    if (error_digit)
      fail("error_digit pulsed, though every digit byte was at most 242");
    if (meta_release)
      free_slots++;
    if (!done_valid)
      return;
    if (sent.size() == 0) begin
      fail($sformatf("done_valid (index %0d) with no record whose five beats were sent since the last reset", done_index));
      return;
    end
    oldest = sent.pop_front();
    finished++;
    if (done_index !== oldest.index || done_qid !== oldest.qid)
      fail($sformatf("done_valid for index %0d qid %0d, expected the record of index %0d qid %0d", done_index, done_qid,
                     oldest.index, oldest.qid));
    if (done_survive !== 1'b1)
      fail($sformatf("record %0d with distance %h dropped against an infinite threshold", done_index, done_distance));
  endfunction

  // Spine inputs for the next edge
  function automatic void drive_spine();
    bit granted;
    ret_valid = 0;
    meta_write = 0;
    table_write = 0;
    grants.push_back(ret_ready);
    granted = grants.size() > GRANT_EDGES ? grants.pop_front() : 0;
    if (!traffic)
      return;

    // Send a beat four edges after its grant, which the lane stage, the foot's ready
    // register, the port and the foot's return register take in turn
    if (granted && waiting.size() != 0 && cycle - waiting[0].requested >= REQUEST_LEAD) begin
      ret_valid = 1;
      ret_tag = 6'(waiting[0].slot);
      ret_data = random_beat(waiting[0].beats_sent);
      waiting[0].beats_sent++;
      if (waiting[0].beats_sent == 5)
        sent.push_back(waiting.pop_front());
    end

    // Request a record into the next free metadata slot
    if (waiting.size() < 6 && free_slots > waiting.size() + sent.size() && $urandom_range(99) < 40) begin
      record_t record;
      record.index = 28'($urandom);
      record.qid = 1'($urandom_range(1));
      record.slot = next_slot;
      record.beats_sent = 0;
      record.requested = cycle;
      meta_write = 1;
      meta_slot = 6'(next_slot);
      meta_index = record.index;
      meta_qid = record.qid;
      meta_coarse = ONE;
      next_slot = (next_slot + 1) % SLOTS;
      free_slots--;
      sent_records++;
      waiting.push_back(record);
    end

    // Rewrite a table row now and then
    if ($urandom_range(99) < 3) begin
      table_write = 1;
      table_select = 3'($urandom_range(4));
      table_row = 6'($urandom_range(9));
      table_data = random_beat(0);
    end
  endfunction

  // Forget what a reset of the lane discards
  function automatic void forget_lane();
    lost += waiting.size() + sent.size();
    waiting.delete();
    sent.delete();
    grants.delete();
    next_slot = 0;
    free_slots = SLOTS;
  endfunction

  task automatic step();
    @(posedge clk);
    cycle++;
    check_outputs();
    #(SETTLE);
    drive_spine();
  endtask

  initial begin
    int length;
    int gap;
    $display("lane_tb: finished records across short resets");

    // Load the tables of slots 0 and 1
    repeat (4) step();
    reset_in = 0;
    repeat (2) step();
    for (int row = 0; row < 10; row++)
      for (int table_number = 0; table_number < 5; table_number++) begin
        step();
        table_write = 1;
        table_select = 3'(table_number);
        table_row = 6'(row);
        table_data = random_beat(0);
      end
    step();
    traffic = 1;

    // Cut the traffic by resets of one to five cycles
    for (int n = 0; n < RESETS; n++) begin
      gap = 20 + (n * 7) % 60;
      repeat (gap) step();
      length = (n % 4 == 3) ? 2 + n % 4 : 1;
      traffic = 0;
      reset_in = 1;
      ret_valid = 0;
      meta_write = 0;
      table_write = 0;
      repeat (length) step();
      reset_in = 0;

      // The lane registers reset_in, so its own reset ends an edge later, and a record
      // finished before that edge still counts
      step();
      forget_lane();
      resets++;
      step();
      traffic = 1;
    end

    // Drain the lane
    traffic = 0;
    repeat (200) step();
    if (waiting.size() != 0 || sent.size() != 0)
      fail($sformatf("%0d records never finished", waiting.size() + sent.size()));
    $display("%0d records requested, %0d finished, %0d lost to %0d resets, %0d errors", sent_records, finished, lost,
             resets, errors);
    if (finished < 100)
      fail("fewer than 100 records finished");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * HALF_PERIOD * CYCLE_LIMIT);
    $display("ERROR watchdog: the unit run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
