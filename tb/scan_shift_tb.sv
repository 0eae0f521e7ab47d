// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 5;
  // Random bits shifted through every chain after the walking one
  parameter int RANDOM_BITS = 256;
  // Zeros between the walking one and the random bits
  localparam int GAP = 8;
  localparam int PROGRESS_STEP = 1000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold shift mode, with both clocks at 10 ns and both resets released
  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Rising edges at 5 ns past each 10 ns step
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit known [CHAINS];
  bit random_bits [CHAINS][RANDOM_BITS];
  int measured [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Return the bit that enters a chain at a cycle
  function automatic bit stimulus(int chain, int cycle, int flush);
    if (cycle < flush) return 1'b0;
    if (cycle == flush) return 1'b1;
    if (cycle <= flush + GAP) return 1'b0;
    if (cycle <= flush + GAP + RANDOM_BITS) return random_bits[chain][cycle - flush - GAP - 1];
    return 1'b0;
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int cycles;
    int inverted;
    int longest;
    int flush;
    int total;
    int failed;
    bit expected;

    // Read the length and inversion of every chain
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, cycles, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || cycles < 1) $fatal(1, "scan_shift_tb: bad line for chain %0d in %s", chain, path);
      length[chain] = cycles;
      invert[chain] = inverted[0];
      known[chain] = 1'b1;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!known[c]) $fatal(1, "scan_shift_tb: %s gives no length for chain %0d", path, c);
      if (length[c] > longest) longest = length[c];
      for (int b = 0; b < RANDOM_BITS; b++) random_bits[c][b] = 1'($urandom);
      measured[c] = -1;
    end
    flush = longest + 4;
    total = flush + GAP + RANDOM_BITS + longest + 4;
    $display("scan_shift_tb: %0d chains, longest %0d cycles, %0d cycles to run", CHAINS, longest, total);

    // Sample scan_out and drive scan_in a quarter period after each falling edge
    #2.5;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = stimulus(c, cycle - length[c], flush) ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 5) $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            mismatches[c]++;
          end
        end
        if (cycle >= flush && measured[c] < 0 && scan_out[c] !== invert[c]) measured[c] = cycle - flush;
        scan_in[c] = stimulus(c, cycle, flush);
      end
      if (cycle > 0 && cycle % PROGRESS_STEP == 0) $display("scan_shift_tb: cycle %0d of %0d", cycle, total);
      #10;
    end

    // Report every chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift_tb: chain %0d length %0d measured %0d invert %0d checked %0d mismatches %0d",
               c, length[c], measured[c], invert[c], checked[c], mismatches[c]);
      if (measured[c] != length[c] || mismatches[c] != 0) failed++;
    end
    if (failed != 0) begin
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan_shift_tb: chains failed");
    end
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
