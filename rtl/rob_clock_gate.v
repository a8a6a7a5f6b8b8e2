// Clock gate on the kit's integrated clock-gating cell

module rob_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  // The kit cell is instantiated rather than a latch and gate, so that
  // synthesis and the clock tree see a real gating cell with its checks.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
