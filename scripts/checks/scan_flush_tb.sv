`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 20;
  localparam int LEVEL_CHAINS = 4;
  localparam int WARMUP = 16;           // shifts while the partitions' reset synchronizers release
  localparam int MARGIN = 128;          // shifts compared once the longest chain is full
  localparam int MAX_SHIFTS = 4096;
  localparam real TCK_NS = 40.0;
  localparam real INPUT_NS = 10.0;      // tester drives after the rising edge
  localparam real SAMPLE_NS = 30.0;     // and samples before the next one

  `include "dla_ports.svh"

  int length [CHAINS];
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS];
  logic [31:0] state [CHAINS];
  int shifts;
  int failures;

  // CHAIN LENGTHS
  // The layout lists each level's chains as "chain scan_in[i] scan_out[i] N",
  // each followed by its flops and lock-up latches. A latch adds no shift.
  // Partition chain j is chain 4k + j at the top for every u_pairk.
  task automatic read_chains(input string path, input int copies);
    int file;
    string line;
    int index;
    int out_index;
    int count;
    int found;
    int listed;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    found = 0;
    listed = 0;
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 4) == "flop ")
        listed++;
      else if (line.substr(0, 5) == "chain ") begin
        if (found > 0 && listed != count)
          $fatal(1, "SCAN FAIL: %s: chain %0d lists %0d flops, not %0d", path, index, listed, count);
        if ($sscanf(line, "chain scan_in[%d] scan_out[%d] %d", index, out_index, count) != 3 || index != out_index)
          $fatal(1, "SCAN FAIL: %s: unread line %s", path, line);
        for (int copy = 0; copy < copies; copy++) begin
          int chain = copy * LEVEL_CHAINS + index;
          if (chain < 0 || chain >= CHAINS)
            $fatal(1, "SCAN FAIL: %s: chain %0d is not a port of the top", path, index);
          length[chain] = count;
        end
        found++;
        listed = 0;
      end
      else if (line.substr(0, 5) != "latch " && line != "\n")
        $fatal(1, "SCAN FAIL: %s: unread line %s", path, line);
    end
    $fclose(file);
    if (found > 0 && listed != count)
      $fatal(1, "SCAN FAIL: %s: chain %0d lists %0d flops, not %0d", path, index, listed, count);
    if (found != LEVEL_CHAINS)
      $fatal(1, "SCAN FAIL: %s lists %0d chains, not %0d", path, found, LEVEL_CHAINS);
  endtask

  // PATTERN
  // One xorshift sequence a chain, so that no two chains carry the same bits.
  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic bit delayed_by(int chain, int lag);
    for (int shift = lag + WARMUP; shift < shifts; shift++)
      if (seen[shift][chain] !== sent[shift - lag][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string pair_path;
    string top_path;
    int longest;

    if (!$value$plusargs("pair_chains=%s", pair_path) || !$value$plusargs("top_chains=%s", top_path))
      $fatal(1, "SCAN FAIL: +pair_chains= and +top_chains= name the chain lists");
    foreach (length[chain])
      length[chain] = -1;
    read_chains(pair_path, 4);
    read_chains(top_path, 1);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end
    shifts = longest + WARMUP + MARGIN;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "SCAN FAIL: chains of %0d flops are longer than this harness holds", longest);

    // SHIFT MODE
    // The functional clocks stand still, the resets are held inactive and
    // the TAP is held in reset, which keeps its flops off the chains quiet.
    quiet_inputs();
    tms = 1'b1;
    tdi = 1'b0;
    clk = 1'b0;
    axi_clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TCK_NS);

    // FLUSH
    for (int shift = 0; shift < shifts; shift++) begin
      tck = 1'b1;
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        sent[shift][chain] = next_bit(chain);
      scan_in = sent[shift];
      #(TCK_NS / 2.0 - INPUT_NS);
      tck = 1'b0;
      #(SAMPLE_NS - TCK_NS / 2.0);
      seen[shift] = scan_out;
      #(TCK_NS - SAMPLE_NS);
    end

    // COMPARE
    // A chain passes when what leaves it is what entered exactly its length
    // of shifts before, on every shift after the warm-up. The bits shifted in
    // while the partitions leave reset can be lost, so they are not compared.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = -1;
      for (int candidate = 0; candidate <= longest + MARGIN / 2; candidate++)
        if (delayed_by(chain, candidate)) begin
          lag = candidate;
          break;
        end
      if (lag == length[chain] && !delayed_by(chain, lag - 1) && !delayed_by(chain, lag + 1))
        $display("chain %2d: %4d flops, pattern out after %4d shifts", chain, length[chain], lag);
      else begin
        failures++;
        if (lag < 0)
          $display("chain %2d: %4d flops, pattern never seen at scan_out[%0d]", chain, length[chain], chain);
        else
          $display("chain %2d: %4d flops, pattern out after %4d shifts", chain, length[chain], lag);
      end
    end
    $display("FIGURE scan_chains_flushed %0d", CHAINS - failures);
    if (failures == 0)
      $display("SCAN PASS: %0d chains flushed with %0d shifts", CHAINS, shifts);
    else
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish(0);
  end

endmodule
