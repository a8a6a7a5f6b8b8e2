// Candidates of the bank and the outcome of their takes.
//
// The winners of each select are registered with their killed flag, and in
// the next cycle their records from the register files go into the candidate
// registers that drive the cand_ ports. The entry's word then runs down a
// short delay line so that it is at hand when the take registers load, three
// cycles after the candidate was shown, and one cycle more for a held one.
// An accept or a late take frees the entry, and any other outcome makes it
// eligible again.

module bank_candidate #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,
  input  wire [1:0]         sel_valid,
  input  wire [9:0]         sel_word,
  input  wire [ENTRIES-1:0] grant,
  input  wire [ENTRIES-1:0] killed,
  input  wire [33:0]        even_record,
  input  wire [33:0]        odd_record,
  input  wire [1:0]         take_accept,
  input  wire [1:0]         take_hold,
  input  wire [1:0]         take_late,
  output wire [1:0]         cand_valid,
  output wire [11:0]        cand_entry,
  output wire [1:0]         cand_killed,
  output wire [67:0]        cand_record,
  output wire [ENTRIES-1:0] free,
  output wire [ENTRIES-1:0] unnominate
);

  localparam HALF = ENTRIES / 2;

  genvar parity;
  genvar position;

  for (parity = 0; parity < 2; parity = parity + 1) begin : side

    wire [HALF-1:0] granted_killed;
    wire [33:0]     read_record;
    wire            cand_clk;
    wire            taken;
    wire            hold;
    wire [4:0]      taken_word;

    reg        sel_valid_q;
    reg [4:0]  sel_word_q;
    reg        sel_killed_q;
    reg        cand_valid_q;
    reg [4:0]  cand_word_q;
    reg        cand_killed_q;
    reg [33:0] cand_record_q;
    reg [3:0]  track_valid_q;
    reg [19:0] track_word_q;
    reg        accept_q;
    reg        hold_q;
    reg        late_q;
    reg        held_valid_q;
    reg [4:0]  held_word_q;

    // select stage
    for (position = 0; position < HALF; position = position + 1) begin : flag
      assign granted_killed[position] = grant[2*position+parity] & killed[2*position+parity];
    end

    always @(posedge clk) begin
      if (reset) begin
        sel_valid_q <= 1'b0;
      end else begin
        sel_valid_q <= sel_valid[parity];
      end
      sel_word_q <= sel_word[5*parity+4:5*parity];
      sel_killed_q <= |granted_killed;
    end

    // candidate registers
    assign read_record = (parity == 0) ? even_record : odd_record;

    rob_clock_gate u_cand_gate (
      .clk     (clk),
      .enable  (sel_valid_q | reset),
      .scan_en (scan_en),
      .gclk    (cand_clk)
    );

    always @(posedge cand_clk) begin
      if (reset) begin
        cand_word_q <= 5'd0;
        cand_killed_q <= 1'b0;
        cand_record_q <= 34'd0;
      end else begin
        cand_word_q <= sel_word_q;
        cand_killed_q <= sel_killed_q;
        cand_record_q <= read_record;
      end
    end

    always @(posedge clk) begin
      if (reset) begin
        cand_valid_q <= 1'b0;
      end else begin
        cand_valid_q <= sel_valid_q;
      end
    end

    assign cand_valid[parity] = cand_valid_q;
    assign cand_entry[6*parity+5:6*parity] = {cand_word_q, parity == 1};
    assign cand_killed[parity] = cand_killed_q;
    assign cand_record[34*parity+33:34*parity] = cand_record_q;

    // take registers and delay line
    always @(posedge clk) begin
      if (reset) begin
        track_valid_q <= 4'd0;
        accept_q <= 1'b0;
        hold_q <= 1'b0;
        late_q <= 1'b0;
        held_valid_q <= 1'b0;
      end else begin
        track_valid_q <= {track_valid_q[2:0], cand_valid_q};
        accept_q <= take_accept[parity];
        hold_q <= take_hold[parity];
        late_q <= take_late[parity];
        held_valid_q <= taken & hold;
      end
      track_word_q <= {track_word_q[14:0], cand_word_q};
      held_word_q <= taken_word;
    end

    // outcome
    assign taken = track_valid_q[3];
    assign taken_word = track_word_q[19:15];
    assign hold = hold_q & ~accept_q;

    for (position = 0; position < HALF; position = position + 1) begin : outcome
      wire taken_here;
      wire held_here;

      assign taken_here = taken & (taken_word == position);
      assign held_here = held_valid_q & (held_word_q == position);
      assign free[2*position+parity] = (taken_here & accept_q) | (held_here & late_q);
      assign unnominate[2*position+parity] = (taken_here & ~hold) | held_here;
    end
  end

endmodule
