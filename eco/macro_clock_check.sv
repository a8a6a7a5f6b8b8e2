`timescale 1ns/1ps

// Register-file port clocks of release 1.2 against the ports' accesses

// one clock pin of one macro
module macro_clock_port #(
  parameter string MACRO = "",
  parameter string PORT = ""
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire enable,
  input wire macro_clk
);

  localparam int PRINTED = 10;

  bit judging = 1'b0;
  bit in_cycle = 1'b0;
  bit access = 1'b0;
  int cycle_edges = 0;
  int edges = 0;
  int accesses = 0;
  int cycles = 0;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= PRINTED)
      $error("macro_clocks: %s %s: %s at %0.3f ns", MACRO, PORT, text, $realtime);
  endfunction

  // access sampled at the core edge
  always @(posedge clk) begin
    if (judging) begin
      in_cycle = 1'b0;
      if (scan_en === 1'b0) begin
        in_cycle = 1'b1;
        cycles++;
        access = enable === 1'b1;
        if (access)
          accesses++;
        if (enable !== 1'b0 && enable !== 1'b1)
          fail("enable unknown at the core clock edge");
      end else if (scan_en !== 1'b1) begin
        fail("scan_en unknown at the core clock edge");
      end
    end
  end

  // macro clock edges
  always @(posedge macro_clk) begin
    if (judging && scan_en === 1'b0) begin
      edges++;
      cycle_edges++;
      if (macro_clk !== 1'b1)
        fail("macro clock unknown");
      if (clk !== 1'b1)
        fail("macro clock rose while the core clock was low");
    end
  end

  // The cycle is judged at the falling edge, when every edge that the
  // rising core edge caused has arrived. Judging starts at the first
  // falling edge with the bank out of reset.
  function automatic void judge_cycle();
    if (judging && in_cycle) begin
      if (access && cycle_edges == 0)
        fail("access without a macro clock edge");
      if (!access && cycle_edges > 0)
        fail("macro clock edge without an access");
      if (cycle_edges > 1)
        fail($sformatf("%0d macro clock edges in one core cycle", cycle_edges));
    end
    in_cycle = 1'b0;
    cycle_edges = 0;
  endfunction

  always @(negedge clk) begin
    judge_cycle();
    if (rst_n === 1'b1)
      judging = 1'b1;
  end

  // The bench may finish before the last cycle's falling edge.
  function automatic int report();
    judge_cycle();
    $display("macro_clocks: %s %s edges %0d accesses %0d cycles %0d", MACRO, PORT, edges, accesses, cycles);
    if (failures > PRINTED)
      $display("macro_clocks: %s %s: %0d cycle failures, the first %0d printed", MACRO, PORT, failures, PRINTED);
    if (edges != accesses) begin
      $error("macro_clocks: %s %s: %0d edges against %0d accesses", MACRO, PORT, edges, accesses);
      failures++;
    end
    if (accesses == 0) begin
      $error("macro_clocks: %s %s: no accesses", MACRO, PORT);
      failures++;
    end
    return failures;
  endfunction

endmodule


// both macros of one bank
module macro_clock_bank #(
  parameter string BANK = ""
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire even_ren,
  input wire even_rclk,
  input wire even_wen,
  input wire even_wclk,
  input wire odd_ren,
  input wire odd_rclk,
  input wire odd_wen,
  input wire odd_wclk
);

  macro_clock_port #(.MACRO({BANK, "u_record.u_sram_even"}), .PORT("rclk")) even_read (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (even_ren),
    .macro_clk (even_rclk)
  );

  macro_clock_port #(.MACRO({BANK, "u_record.u_sram_even"}), .PORT("wclk")) even_write (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (even_wen),
    .macro_clk (even_wclk)
  );

  macro_clock_port #(.MACRO({BANK, "u_record.u_sram_odd"}), .PORT("rclk")) odd_read (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (odd_ren),
    .macro_clk (odd_rclk)
  );

  macro_clock_port #(.MACRO({BANK, "u_record.u_sram_odd"}), .PORT("wclk")) odd_write (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (odd_wen),
    .macro_clk (odd_wclk)
  );

  function automatic int report();
    int failures;
    failures = even_read.report();
    failures += even_write.report();
    failures += odd_read.report();
    failures += odd_write.report();
    return failures;
  endfunction

endmodule


// pins of one bank instance of the bench
`define MACRO_CLOCK_BANK(NAME, PATH, LABEL) \
  macro_clock_bank #(.BANK(LABEL)) NAME ( \
    .clk       (PATH.clk), \
    .rst_n     (PATH.rst_n), \
    .scan_en   (PATH.scan_en), \
    .even_ren  (PATH.u_record.u_sram_even.u_macro.ren_in), \
    .even_rclk (PATH.u_record.u_sram_even.u_macro.rclk), \
    .even_wen  (PATH.u_record.u_sram_even.u_macro.wen_in), \
    .even_wclk (PATH.u_record.u_sram_even.u_macro.wclk), \
    .odd_ren   (PATH.u_record.u_sram_odd.u_macro.ren_in), \
    .odd_rclk  (PATH.u_record.u_sram_odd.u_macro.rclk), \
    .odd_wen   (PATH.u_record.u_sram_odd.u_macro.wen_in), \
    .odd_wclk  (PATH.u_record.u_sram_odd.u_macro.wclk) \
  );

// A second top beside the bank's testbench, or beside the top's with
// MACRO_CLOCKS_TOP defined
module macro_clock_check;

`ifdef MACRO_CLOCKS_TOP
  `MACRO_CLOCK_BANK(bank_0, rob_top_tb.dut.u_bank_0, "u_bank_0.")
  `MACRO_CLOCK_BANK(bank_1, rob_top_tb.dut.u_bank_1, "u_bank_1.")
  `MACRO_CLOCK_BANK(bank_2, rob_top_tb.dut.u_bank_2, "u_bank_2.")
  `MACRO_CLOCK_BANK(bank_3, rob_top_tb.dut.u_bank_3, "u_bank_3.")
  `MACRO_CLOCK_BANK(bank_4, rob_top_tb.dut.u_bank_4, "u_bank_4.")
  `MACRO_CLOCK_BANK(bank_5, rob_top_tb.dut.u_bank_5, "u_bank_5.")
  `MACRO_CLOCK_BANK(bank_6, rob_top_tb.dut.u_bank_6, "u_bank_6.")
  `MACRO_CLOCK_BANK(bank_7, rob_top_tb.dut.u_bank_7, "u_bank_7.")
`else
  `MACRO_CLOCK_BANK(bank, rob_bank_tb.dut, "")
`endif

  final begin
    int failures;
`ifdef MACRO_CLOCKS_TOP
    failures = bank_0.report();
    failures += bank_1.report();
    failures += bank_2.report();
    failures += bank_3.report();
    failures += bank_4.report();
    failures += bank_5.report();
    failures += bank_6.report();
    failures += bank_7.report();
`else
    failures = bank.report();
`endif
    if (failures == 0) begin
      $display("macro_clocks: PASS");
    end else begin
      $display("macro_clocks: FAIL");
      $error("macro_clocks: %0d failures", failures);
    end
  end

endmodule

`undef MACRO_CLOCK_BANK
