// The kit's clock-gating cell as a black box, for proofs that model each
// gate as the enable of the registers that it clocks (icg_as_enable.py)

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
endmodule
