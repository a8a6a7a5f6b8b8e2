// Scan shift through every chain of a stitched netlist

module scan_shift_tb;

  parameter int CHAINS = 3;
  parameter int MAX_LENGTH = 1500;
  parameter int FLOPS = 0;
  localparam int FLUSH = MAX_LENGTH + 16;
  localparam int PATTERN = 2 * MAX_LENGTH + 64;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // 100 MHz shift on every clock of the level
  always #5 clk = ~clk;

`ifdef SCAN_RING_CLOCK
  rob_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rob_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  bit history [CHAINS][PATTERN];
  bit polarity [CHAINS];
  int length [CHAINS];
  int failures = 0;
  int total = 0;

  initial begin
    logic [CHAINS-1:0] bits;

    // Flush with zeros. A chain that is cut or floats stays unknown.
    scan_en = 1'b1;
    repeat (FLUSH) begin
      @(negedge clk);
      scan_in = '0;
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = scan_out[chain];
      length[chain] = -1;
      if ($isunknown(scan_out[chain])) begin
        $display("scan_shift: FAIL chain %0d scan_out is unknown after %0d zeros", chain, FLUSH);
        failures++;
      end
    end

    // Random pattern, led by a one on every chain. The first change at
    // scan_out gives the length, and every later bit must be the input of
    // that many cycles before.
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && cycle > 0 && scan_out[chain] !== polarity[chain]) begin
          length[chain] = cycle;
        end
        if (length[chain] > 0 && scan_out[chain] !== (history[chain][cycle - length[chain]] ^ polarity[chain])) begin
          $display("scan_shift: FAIL chain %0d mismatch %0d cycles after its length of %0d", chain,
                   cycle - length[chain], length[chain]);
          failures++;
          length[chain] = 0;
        end
      end
      bits = cycle == 0 ? '1 : CHAINS'($urandom());
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = bits[chain];
      end
      scan_in = bits;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && length[chain] <= MAX_LENGTH) begin
        $display("scan_shift: PASS chain %0d length %0d %s", chain, length[chain],
                 polarity[chain] ? "inverting" : "non-inverting");
        total += length[chain];
      end else if (length[chain] < 0) begin
        $display("scan_shift: FAIL chain %0d scan_out never followed scan_in", chain);
        failures++;
      end else if (length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d length %0d, limit %0d", chain, length[chain], MAX_LENGTH);
        failures++;
      end
    end
    if (total != FLOPS) begin
      $display("scan_shift: FAIL %0d flops on the chains, %0d scan flops in the netlist", total, FLOPS);
      failures++;
    end else begin
      $display("scan_shift: PASS %0d flops on %0d chains", total, CHAINS);
    end

    if (failures > 0) begin
      $error("scan_shift: %0d failures", failures);
    end
    $finish;
  end

endmodule
