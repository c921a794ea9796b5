// Metadata RAM unit testbench
module metadata_ram_tb;

  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam int ENTRIES = 64;
  localparam int CYCLES = 4000;

  logic clk = 0;
  logic write = 0;
  logic [5:0] write_address = 0;
  logic [63:0] write_data = 0;
  logic read = 0;
  logic [5:0] read_address = 0;
  logic [63:0] read_data;

  always #(HALF_PERIOD) clk = ~clk;

  rre_metadata_ram dut (
    .clk(clk),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .read(read),
    .read_address(read_address),
    .read_data(read_data)
  );

  int errors = 0;
  int reads = 0;
  int meetings = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Bench copy of every entry
  logic [63:0] stored [ENTRIES];

  initial begin
    logic [63:0] expected;
    bit reading;
    bit meeting;
    $display("metadata_ram_tb: reads of entries written before and at the same edge");

    // Write every entry once, so that each read has a known word
    for (int entry = 0; entry < ENTRIES; entry++) begin
      @(posedge clk);
      #(SETTLE);
      cycle++;
      write = 1;
      write_address = 6'(entry);
      write_data = random_word();
      stored[entry] = write_data;
    end

    // Random reads and writes. A quarter of the reads meet a write of their own entry at
    // the same edge, which must return the entry's old word.
    reading = 0;
    meeting = 0;
    expected = '0;
    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      #(SETTLE);
      cycle++;
      if (reading) begin
        reads++;
        if (read_data !== expected)
          fail($sformatf("read of entry %0d%s gave %h, expected %h", read_address,
                         meeting ? " beside a write of it" : "", read_data, expected));
      end

      // Choose the accesses of the coming edge
      reading = $urandom_range(99) < 70;
      write = $urandom_range(99) < 70;
      read = reading;
      read_address = 6'($urandom_range(ENTRIES - 1));
      write_address = 6'($urandom_range(ENTRIES - 1));
      if (reading && write && $urandom_range(3) == 0)
        write_address = read_address;
      write_data = random_word();
      meeting = reading && write && write_address == read_address;
      if (meeting)
        meetings++;
      expected = stored[read_address];
      if (write)
        stored[write_address] = write_data;
    end
    @(posedge clk);
    #(SETTLE);
    if (reading) begin
      reads++;
      if (read_data !== expected)
        fail($sformatf("last read of entry %0d gave %h, expected %h", read_address, read_data, expected));
    end
    write = 0;
    read = 0;

    $display("%0d reads checked, %0d of them beside a write of the same entry, %0d errors", reads, meetings, errors);
    if (meetings == 0)
      fail("no read met a write of its entry");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
