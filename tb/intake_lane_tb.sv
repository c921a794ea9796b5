// Intake unit testbench: the lane of each read request
//
// The specification's rule (Reads and refinement): a read's lane is chosen round robin
// over the lanes with a free metadata slot, and the slots of a lane are used in order.
// The bench drives the intake alone with a stream of candidates that are never rejected,
// frees metadata slots itself, and so knows each lane's used slots exactly. Every read
// must go to the first lane with a free slot, counted from the lane after the last read's.
module intake_lane_tb;
  import rre_pkg::*;

  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int READS = 900;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [31:0] INFINITY = 32'h7F80_0000;

  logic clk = 0;
  logic reset = 1;

  logic        candidate_valid = 0;
  logic [63:0] candidate_data = 0;
  logic        candidate_last = 0;
  logic        candidate_pop;
  logic [1:0][31:0] query_sum;
  logic [QUERY_SLOTS-1:0][31:0] slot_sum;
  logic        open_query;
  logic        open_qid;
  logic [3:0]  open_slot;
  logic [1:0]  query_live;
  logic        queue_qid;
  logic        handoff_ready;
  logic [3:0]  metadata_release = 0;
  logic [3:0]  metadata_write;
  logic [5:0]  metadata_slot;
  logic [27:0] metadata_index;
  logic        metadata_qid;
  logic [31:0] metadata_coarse;
  logic        request_valid;
  logic [34:0] request_address;
  logic [7:0]  request_tag;
  logic        batch_boundary;
  logic        candidate_taken;
  logic        candidate_rejected;
  logic        error_candidate_tag;
  logic        error_candidate_nan;
  logic        error_query_switch;

  // Every sum is +infinity, so no finite distance is rejected
  assign query_sum = {2{INFINITY}};
  assign slot_sum = {QUERY_SLOTS{INFINITY}};

  always #(HALF_PERIOD) clk = ~clk;

  engine_intake dut (
    .clk(clk),
    .reset(reset),
    .candidate_valid(candidate_valid),
    .candidate_data(candidate_data),
    .candidate_last(candidate_last),
    .candidate_pop(candidate_pop),
    .query_sum(query_sum),
    .slot_sum(slot_sum),
    .open_query(open_query),
    .open_qid(open_qid),
    .open_slot(open_slot),
    .query_live(query_live),
    .queue_qid(queue_qid),
    .handoff_ready(handoff_ready),
    .handoff(1'b0),
    .insert_valid(1'b0),
    .record_valid(4'd0),
    .record_survive(4'd0),
    .record_qid(4'd0),
    .metadata_release(metadata_release),
    .metadata_write(metadata_write),
    .metadata_slot(metadata_slot),
    .metadata_index(metadata_index),
    .metadata_qid(metadata_qid),
    .metadata_coarse(metadata_coarse),
    .request_valid(request_valid),
    .request_space(1'b1),
    .request_address(request_address),
    .request_tag(request_tag),
    .record_base(35'd0),
    .batch_length(8'd32),
    .batch_boundary(batch_boundary),
    .candidate_taken(candidate_taken),
    .candidate_rejected(candidate_rejected),
    .error_candidate_tag(error_candidate_tag),
    .error_candidate_nan(error_candidate_nan),
    .error_query_switch(error_query_switch)
  );

  int errors = 0;
  int reads = 0;
  longint cycle = 0;

  // The bench's copy of each lane's used slots and next slot, and of the round robin
  int used[LANES];
  int next_slot[LANES];
  int next_lane = 0;

  // Reads counted by how many full lanes the round robin passed over before its lane
  int passed_over[LANES];

  // Phases of slot release: none (every lane fills), then random frees, then a single
  // lane at a time, so that every count of full lanes ahead of the chosen one occurs
  int phase = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic int expected_lane(output int skipped);
    for (int i = 0; i < LANES; i++) begin
      if (used[(next_lane + i) % LANES] < SLOTS) begin
        skipped = i;
        return (next_lane + i) % LANES;
      end
    end
    skipped = LANES;
    return -1;
  endfunction

  // Releases for the next edge, chosen between edges from the bench's copy
  function automatic logic [3:0] choose_release();
    logic [3:0] release_lanes;
    int lane;
    release_lanes = 4'd0;
    case (phase)
      0: ;
      1: begin
        for (int n = 0; n < LANES; n++)
          if (used[n] > 0 && $urandom_range(99) < 12)
            release_lanes[n] = 1'b1;
      end
      default: begin
        // Free one slot of one lane only when every lane is full
        if (used[0] == SLOTS && used[1] == SLOTS && used[2] == SLOTS && used[3] == SLOTS) begin
          lane = $urandom_range(LANES - 1);
          release_lanes[lane] = 1'b1;
        end
      end
    endcase
    return release_lanes;
  endfunction

  initial begin
    int lane;
    int skipped;
    int quiet;
    $display("intake_lane_tb: the lane of each read request");
    for (int n = 0; n < LANES; n++) begin
      used[n] = 0;
      next_slot[n] = 0;
      passed_over[n] = 0;
    end
    repeat (4) @(posedge clk);
    #(SETTLE);
    reset = 0;
    // One open query of tag 0, the same candidate (distance 1.0) again and again
    candidate_valid = 1;
    candidate_data = {32'h3F80_0000, 4'd0, 28'd0};
    quiet = 0;
    // Between edges the bench's copy equals the intake's used slots, and the request
    // that is up is the read of the coming edge, when the chosen frees apply too
    while (reads < READS && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
      #(SETTLE);
      cycle++;
      metadata_release = choose_release();
      if (request_valid) begin
        lane = int'(request_tag[7:6]);
        if (lane != expected_lane(skipped))
          fail($sformatf("read %0d went to lane %0d; round robin from lane %0d over used slots %0d %0d %0d %0d gives lane %0d",
                         reads, lane, next_lane, used[0], used[1], used[2], used[3], expected_lane(skipped)));
        else
          passed_over[skipped]++;
        if (int'(request_tag[5:0]) != next_slot[lane])
          fail($sformatf("read %0d used slot %0d of lane %0d, expected slot %0d", reads, request_tag[5:0], lane, next_slot[lane]));
        used[lane]++;
        next_slot[lane] = (next_slot[lane] + 1) % SLOTS;
        next_lane = (lane + 1) % LANES;
        reads++;
        quiet = 0;
      end else begin
        quiet++;
      end
      for (int n = 0; n < LANES; n++)
        if (metadata_release[n])
          used[n]--;
      // Every lane full and no read for a while: go on to the next phase
      if (phase == 0 && quiet > 20) begin
        if (used[0] != SLOTS || used[1] != SLOTS || used[2] != SLOTS || used[3] != SLOTS)
          fail($sformatf("reads stopped with used slots %0d %0d %0d %0d", used[0], used[1], used[2], used[3]));
        $display("[cycle %0d] every lane full after %0d reads, no read for %0d cycles", cycle, reads, quiet);
        phase = 1;
      end
      if (phase == 1 && reads >= 600) begin
        $display("[cycle %0d] random frees ended after %0d reads", cycle, reads);
        phase = 2;
      end
    end
    @(posedge clk);
    #(SETTLE);
    candidate_valid = 0;
    metadata_release = 0;
    if (reads < READS)
      fail($sformatf("only %0d of %0d reads in %0d cycles", reads, READS, cycle));
    for (int i = 0; i < LANES; i++) begin
      $display("reads that passed over %0d full lanes: %0d", i, passed_over[i]);
      if (passed_over[i] == 0)
        fail($sformatf("no read passed over %0d full lanes, so that case was not checked", i));
    end
    $display("%0d reads checked, %0d errors", reads, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
