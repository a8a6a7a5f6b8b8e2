// Candidate unit against a copy whose clock gates do not open on reset

module candidate_reset_miter (
  input wire        clk,
  input wire        reset,
  input wire [1:0]  sel_valid,
  input wire [9:0]  sel_word,
  input wire [47:0] grant,
  input wire [47:0] killed,
  input wire [33:0] even_record,
  input wire [33:0] odd_record,
  input wire [1:0]  take_accept,
  input wire [1:0]  take_hold,
  input wire [1:0]  take_late
);
  wire [1:0]  valid_real;
  wire [11:0] entry_real;
  wire [1:0]  killed_real;
  wire [67:0] record_real;
  wire [47:0] free_real;
  wire [47:0] unnominate_real;
  wire [1:0]  valid_mutant;
  wire [11:0] entry_mutant;
  wire [1:0]  killed_mutant;
  wire [67:0] record_mutant;
  wire [47:0] free_mutant;
  wire [47:0] unnominate_mutant;

  bank_candidate u_real (
    .clk(clk), .reset(reset), .scan_en(1'b0), .sel_valid(sel_valid), .sel_word(sel_word), .grant(grant),
    .killed(killed), .even_record(even_record), .odd_record(odd_record), .take_accept(take_accept),
    .take_hold(take_hold), .take_late(take_late), .cand_valid(valid_real), .cand_entry(entry_real),
    .cand_killed(killed_real), .cand_record(record_real), .free(free_real), .unnominate(unnominate_real)
  );

  bank_candidate_mutant u_mutant (
    .clk(clk), .reset(reset), .scan_en(1'b0), .sel_valid(sel_valid), .sel_word(sel_word), .grant(grant),
    .killed(killed), .even_record(even_record), .odd_record(odd_record), .take_accept(take_accept),
    .take_hold(take_hold), .take_late(take_late), .cand_valid(valid_mutant), .cand_entry(entry_mutant),
    .cand_killed(killed_mutant), .cand_record(record_mutant), .free(free_mutant), .unnominate(unnominate_mutant)
  );

  // the core clock toggles on every formal step, and the first edges are in reset
  (* gclk *) wire formal_clk;
  reg       clk_q = 1'b0;
  reg [2:0] steps = 3'd0;

  always @(posedge formal_clk) begin
    clk_q <= clk;
    if (steps != 3'd7)
      steps <= steps + 3'd1;
  end

  always @* begin
    assume (clk != clk_q);
    if (steps < 3'd5)
      assume (reset);
    if (steps >= 3'd6) begin
      assert (valid_real == valid_mutant);
      assert (free_real == free_mutant);
      assert (unnominate_real == unnominate_mutant);
      if (valid_real[0])
        assert (entry_real[5:0] == entry_mutant[5:0] && killed_real[0] == killed_mutant[0] &&
                record_real[33:0] == record_mutant[33:0]);
      if (valid_real[1])
        assert (entry_real[11:6] == entry_mutant[11:6] && killed_real[1] == killed_mutant[1] &&
                record_real[67:34] == record_mutant[67:34]);
    end
  end
endmodule
