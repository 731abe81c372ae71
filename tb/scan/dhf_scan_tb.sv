// Scan flush through every chain of the routed dhf netlist
`timescale 1ns/1ps

module dhf_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int RANDOM_BITS = 192;
  localparam int PATTERN_BITS = 64 + RANDOM_BITS;

  logic           tester_clk = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic           cam_a_ready;
  logic           cam_b_ready;
  logic           eye_valid;
  logic [239:0]   eye_data;
  logic           reg_ack;
  logic [31:0]    reg_rdata;

  // Shift mode: scan_en held high, one tester clock on both clock pins
  dhf dut (
    .cam_a_valid (1'b0),
    .cam_a_ready (cam_a_ready),
    .cam_a_data  (516'b0),
    .eye_valid   (eye_valid),
    .eye_ready   (1'b0),
    .eye_data    (eye_data),
    .cam_b_valid (1'b0),
    .cam_b_ready (cam_b_ready),
    .cam_b_data  (516'b0),
    .clk         (tester_clk),
    .rst_n       (1'b1),
    .cfg_clk     (tester_clk),
    .cfg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'b0),
    .reg_wdata   (32'b0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) tester_clk = ~tester_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];

  // Chain lengths from the stitcher's report. Every scan flop drives its
  // successor from QN and the lockup latches do not invert, so a chain with an
  // odd number of flops returns the complement of what it was given.
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int flops;
    int lockups;
    int found;
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", chain, flops, lockups) != 3)
        continue;
      if (chain < 0 || chain >= CHAINS || flops <= 0 || length[chain] != 0)
        $fatal(1, "bad line in %s: %s", path, line);
      length[chain] = flops;
      inverted[chain] = flops % 2;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
  endtask

  // Walking one, walking zero, then random bits, different in every chain
  task automatic make_patterns(input int unsigned seed);
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < 64; i++)
        pattern[c][i] = (i >= 32) ^ (i == 16 || i == 48);
      for (int i = 64; i < PATTERN_BITS; i++)
        pattern[c][i] = $urandom % 2;
    end
  endtask

  function automatic bit bit_in(input int chain, input int index);
    return index < PATTERN_BITS ? pattern[chain][index] : 1'b0;
  endfunction

  string chains_file;
  int unsigned seed;
  int longest;
  int errors = 0;
  int checked [CHAINS];
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(chains_file);
    make_patterns(seed);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      checked[c] = 0;
      $display("chain %2d: %0d flops, %s", c, length[c], inverted[c] ? "inverting" : "not inverting");
    end

    // Bit k enters at rising edge k and reaches scan_out of a chain of n flops
    // at edge k + n - 1. scan_out is sampled and scan_in changed at falling edges.
    for (int k = 0; k <= longest + PATTERN_BITS; k++) begin
      @(negedge tester_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          expected = bit_in(c, k - length[c]) ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", c, k - length[c], scan_out[c], expected);
          end
        end
        scan_in[c] = bit_in(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] < PATTERN_BITS) begin
        errors++;
        $display("SCAN FAIL: chain %0d saw only %0d bits", c, checked[c]);
      end
    end
    $display("%0d shift cycles, at least %0d bits checked per chain", longest + PATTERN_BITS + 1, PATTERN_BITS);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
