`timescale 1ns/1ps

module lbm_bank_pair_tags_tb;

  localparam string Name = "lbm_bank_pair_tags";
  localparam real Period = 0.68;
  localparam int Words = 16;
  localparam int ReadDelay = 3;
  localparam int HeldCycles = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         current = 1'b0;
  logic         unload_valid = 1'b0;
  logic         unload_low = 1'b0;
  logic         unload_high = 1'b0;
  logic [7:0]   unload_address = '0;
  logic [7:0]   unload_next_address = '0;
  logic         write_valid = 1'b0;
  logic         write_low = 1'b0;
  logic         write_high = 1'b0;
  logic [7:0]   write_address = '0;
  logic [7:0]   write_next_address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;
  logic         read_low;
  logic         read_high;

  // direction 0, the pair that takes the next address for a wrapped beat
  lbm_bank_pair #(
    .WRAP     (1'b1),
    .OFFSET_Y (0),
    .OFFSET_Z (0)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .current             (current),
    .step_valid          (1'b0),
    .step_address        (8'd0),
    .unload_valid        (unload_valid),
    .unload_low          (unload_low),
    .unload_high         (unload_high),
    .unload_address      (unload_address),
    .unload_next_address (unload_next_address),
    .write_valid         (write_valid),
    .write_low           (write_low),
    .write_high          (write_high),
    .write_address       (write_address),
    .write_next_address  (write_next_address),
    .write_keep_low      (1'b0),
    .write_data          (write_data),
    .read_data           (read_data),
    .read_low            (read_low),
    .read_high           (read_high)
  );

  logic [127:0] stored [Words];
  int errors = 0;
  int reads = 0;
  int idle_checks = 0;

  // expected tags and words, ReadDelay cycles after their request
  bit           expect_low [$];
  bit           expect_high [$];
  bit           expect_word [$];
  logic [127:0] expect_data [$];

  always #(Period / 2) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("%s: %s", Name, message);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // compare after each edge the request made ReadDelay cycles earlier
  task automatic next_cycle(bit low, bit high, bit word, logic [127:0] data);
    expect_low.push_back(low);
    expect_high.push_back(high);
    expect_word.push_back(word);
    expect_data.push_back(data);
    @(negedge clk);
    if (expect_low.size() > ReadDelay) begin
      low = expect_low.pop_front();
      high = expect_high.pop_front();
      word = expect_word.pop_front();
      data = expect_data.pop_front();
      if (read_low !== low || read_high !== high)
        fail($sformatf("tags low %b high %b, expected %b and %b", read_low, read_high, low, high));
      if (word) begin
        reads++;
        if (read_data !== data)
          fail($sformatf("read word %h, expected %h", read_data, data));
      end else begin
        idle_checks++;
      end
    end
  endtask

  task automatic quiet();
    unload_valid = 1'b0;
    write_valid = 1'b0;
    next_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  // the write request runs one cycle ahead of its data
  task automatic write_word(int address, logic [127:0] data);
    write_valid = 1'b1;
    write_low = 1'b1;
    write_high = 1'b0;
    write_address = 8'(address);
    unload_valid = 1'b0;
    next_cycle(1'b0, 1'b0, 1'b0, '0);
    write_valid = 1'b0;
    write_data = data;
    next_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  // a read for an unload beat, as its low word, or as its high word at the
  // next address when the beat wraps from direction 18
  task automatic read_word(int address, bit high);
    unload_valid = 1'b1;
    unload_low = !high;
    unload_high = high;
    unload_address = 8'(high ? address - 1 : address);
    unload_next_address = 8'(address);
    next_cycle(!high, high, 1'b1, stored[address]);
  endtask

  // The position rests on the pair while the issuer waits for credit, so
  // its low or high request is held with no read. No word may be tagged.
  task automatic hold_position(bit low, bit high);
    unload_valid = 1'b0;
    unload_low = low;
    unload_high = high;
    repeat (HeldCycles)
      next_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    quiet();

    // load the buffer that is not current, make it current and unload it,
    // first into B and then into A
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < Words; address++) begin
        stored[address] = random_word();
        write_word(address, stored[address]);
      end
      repeat (4)
        quiet();
      current = !current;
      repeat (4)
        quiet();

      for (int address = 0; address < Words; address++)
        read_word(address, address % 3 == 2);

      // reads between held positions, as at a credit stall
      for (int address = 0; address < Words; address += 4) begin
        read_word(address, 1'b0);
        hold_position(1'b1, 1'b0);
        read_word(address + 1, 1'b1);
        hold_position(1'b0, 1'b1);
        read_word(address + 2, 1'b0);
        hold_position(1'b1, 1'b0);
      end
    end
    repeat (ReadDelay + 1)
      quiet();

    $display("%s: %0d reads and %0d cycles without a read checked", Name, reads, idle_checks);
    if (errors == 0) begin
      $display("mutant-tests: %s pass", Name);
    end else begin
      $display("mutant-tests: %s fail", Name);
      $error("%s: %0d errors", Name, errors);
    end
    $finish;
  end

  initial begin
    #(5000 * Period);
    $display("mutant-tests: %s fail", Name);
    $fatal(1, "%s: watchdog expired", Name);
  end

endmodule
