// Return beat FIFO without the grant history reset, a bad input for the four-state check
module lane_return_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         pop,
  output logic         empty,
  output logic [255:0] head_data,
  output logic         ready
);

  // Seven stored beats and the head register hold eight beats
  localparam int unsigned DEPTH = 8;
  localparam int unsigned STORED = DEPTH - 1;

  logic         head_valid;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   stored_count;
  logic [255:0] entry [STORED];

  // Move beats into the head register, passing the store when it is empty
  logic head_free;
  logic stored_empty;
  logic load_head;
  logic store_write;
  logic store_read;

  assign head_free = !head_valid || pop;
  assign stored_empty = (stored_count == 3'd0);
  assign load_head = head_free && (!stored_empty || write_valid);
  assign store_read = head_free && !stored_empty;
  assign store_write = write_valid && !(head_free && stored_empty);
  assign empty = !head_valid;

  // Store each entry under its own clock gate
  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic         entry_clock;
    logic [255:0] stored;

    rre_clock_gate u_gate (
      .clk(clk),
      .enable(store_write && (write_pointer == 3'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // Load the head register under its own clock gate
  logic head_clock;

  rre_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(test_mode),
    .gated_clk(head_clock)
  );

  logic [255:0] stored_head;

  always_comb begin
    stored_head = entry[0];
    for (int i = 1; i < STORED; i++) begin
      if (read_pointer == 3'(i))
        stored_head = entry[i];
    end
  end

  always_ff @(posedge head_clock) begin
    head_data <= stored_empty ? write_data : stored_head;
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored_count <= 3'd0;
    end else begin
      head_valid <= load_head || (head_valid && !pop);
      if (store_write)
        write_pointer <= (write_pointer == 3'(STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (store_read)
        read_pointer <= (read_pointer == 3'(STORED - 1)) ? 3'd0 : read_pointer + 3'd1;
      stored_count <= stored_count + {2'd0, store_write} - {2'd0, store_read};
    end
  end

  // Grant ready only with room for every beat it may still bring in. A grant
  // reaches the lane input register five cycles later, so the four older grants
  // in the history, the current one and the beat in the input register are
  // counted as arriving, and no later pop is assumed.
  logic [3:0] grant_history;
  logic [3:0] reserved;

  assign reserved = {1'b0, stored_count} + {3'd0, head_valid}
                  + {3'd0, write_valid} - {3'd0, pop}
                  + {3'd0, ready}
                  + {3'd0, grant_history[0]}
                  + {3'd0, grant_history[1]}
                  + {3'd0, grant_history[2]}
                  + {3'd0, grant_history[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (reserved < 4'(DEPTH));
      grant_history <= {grant_history[2:0], ready};
    end
  end

endmodule
