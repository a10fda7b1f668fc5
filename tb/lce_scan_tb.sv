// Scan shift testbench
`timescale 1ns / 1ps

module lce_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_EVERY = 500;

  // Clocks, resets and test
  logic mclk = 1'b0;
  logic rclk = 1'b0;
  logic mrst_n;
  logic rrst_n;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Streams and ring
  logic hw_valid;
  wire hw_ready;
  logic [127:0] hw_data;
  logic [15:0] hw_tag;
  logic [1:0] hw_beats;
  wire hr_valid;
  logic hr_ready;
  wire [127:0] hr_data;
  wire [15:0] hr_tag;
  wire [1:0] hr_beats;
  wire hr_poison;
  logic mr_valid;
  wire mr_ready;
  logic [127:0] mr_data;
  logic [15:0] mr_tag;
  logic [1:0] mr_beats;
  wire mw_valid;
  logic mw_ready;
  wire [127:0] mw_data;
  wire [15:0] mw_tag;
  wire [1:0] mw_beats;
  logic ring_in_valid;
  logic [15:0] ring_in;
  wire ring_out_valid;
  wire [15:0] ring_out;

  lce dut (.*);

  // Drive both clocks from one source, as the tester does in scan shift
  always #(PERIOD_NS / 2) begin
    mclk = ~mclk;
    rclk = ~rclk;
  end

  // Read the chains that the layout traced
  int flops [CHAINS];
  int latches [CHAINS];
  bit invert [CHAINS];

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain, count, latch_count, inversions;
    bit seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain file %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d %d %d", chain, count, latch_count, inversions) != 4)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || seen[chain] || count < 1)
        $fatal(1, "bad chain entry in %s: %s", path, line);
      seen[chain] = 1'b1;
      flops[chain] = count;
      latches[chain] = latch_count;
      invert[chain] = inversions[0];
    end
    $fclose(file);
    foreach (seen[index])
      if (!seen[index]) $fatal(1, "chain %0d is missing from %s", index, path);
  endtask

  // Scramble the functional inputs and both resets every cycle, because a
  // shift must not depend on them
  task automatic scramble_inputs();
    logic [319:0] bits;
    for (int word = 0; word < 10; word++) bits[word * 32 +: 32] = $urandom;
    {hw_valid, hw_data, hw_tag, hw_beats, hr_ready, mr_valid, mr_data, mr_tag, mr_beats, mw_ready,
     ring_in_valid, ring_in, mrst_n, rrst_n} = bits[314:0];
  endtask

  initial begin
    string chain_file;
    int longest;
    int cycles;
    logic [7:0] sent [];
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int first_bad [CHAINS];
    int failed;
    string failed_names;

    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE given");
    read_chains(chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d lockup latch%s, %s", chain, flops[chain], latches[chain],
               latches[chain] == 1 ? "" : "es", invert[chain] ? "inverting" : "not inverting");
      if (flops[chain] > longest) longest = flops[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = 0;
    end

    // Flush every chain, then shift a whole chain's worth more through it
    cycles = 2 * longest;
    sent = new[cycles + 1];
    $display("shifting %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD_NS);

    // Change inputs at the falling edge, check scan_out before the next rising edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      sent[cycle] = 8'($urandom);
      scan_in = sent[cycle];
      scramble_inputs();
      @(posedge mclk);
      @(negedge mclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < flops[chain]) continue;
        expected = sent[cycle - flops[chain] + 1][chain] ^ invert[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_bad[chain] == 0) first_bad[chain] = cycle;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_bad[chain] == 0) first_bad[chain] = cycle;
        end
      end
      if (cycle % REPORT_EVERY == 0) $display("shift %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    failed_names = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong and %0d unknown at scan_out[%0d], the first at shift %0d",
                 chain, wrong[chain], checked[chain], unknown[chain], chain, first_bad[chain]);
        failed++;
        failed_names = {failed_names, $sformatf(" %0d", chain)};
      end else begin
        $display("chain %0d: %0d bits checked at scan_out[%0d]", chain, checked[chain], chain);
      end
    end
    if (failed != 0) begin
      $error("scan shift failed on chains%s", failed_names);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
