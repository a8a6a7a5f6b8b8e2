// Age order and oldest-first selection of the bank's entries.
//
// We keep the order of the entries of each parity in a triangular matrix of
// flops, one bit for each pair, which is set when the higher-numbered entry
// is the older of the two. The even and odd entries are selected apart, so no
// order is kept between an even and an odd entry. A write makes its entry
// younger than every other entry of its parity, so the matrix changes only on
// writes and its clock is gated on them. Each cycle an eligible entry is
// granted when no older eligible entry of its parity exists, which gives the
// oldest even and odd entry as one-hot vectors and as the word addresses of
// their records.

module bank_age #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               scan_en,
  input  wire               wr_valid,
  input  wire [5:0]         wr_entry,
  input  wire [ENTRIES-1:0] eligible,
  output wire [ENTRIES-1:0] grant,
  output wire [1:0]         sel_valid,
  output wire [9:0]         sel_word
);

  localparam HALF = ENTRIES / 2;

  genvar parity;
  genvar row;
  genvar column;

  for (parity = 0; parity < 2; parity = parity + 1) begin : side

    wire            write_side;
    wire            age_clk;
    wire [HALF-1:0] write_onehot;
    wire [HALF-1:0] request;
    wire [HALF-1:0] winner;
    wire [HALF*HALF-1:0] older;
    wire [4:0]      word;

    // write decode
    assign write_side = wr_valid & (wr_entry[0] == parity);

    for (row = 0; row < HALF; row = row + 1) begin : decode
      assign write_onehot[row] = write_side & (wr_entry[5:1] == row);
      assign request[row] = eligible[2*row+parity];
    end

    rob_clock_gate u_age_gate (
      .clk     (clk),
      .enable  (write_side),
      .scan_en (scan_en),
      .gclk    (age_clk)
    );

    // pair order
    // older[j*HALF+i] is set when entry j is older than entry i.
    for (row = 0; row < HALF; row = row + 1) begin : pair_row
      for (column = 0; column < HALF; column = column + 1) begin : pair_column
        if (column < row) begin : stored
          reg row_older;

          always @(posedge age_clk) begin
            row_older <= write_onehot[column] | (row_older & ~write_onehot[row]);
          end

          assign older[row*HALF+column] = row_older;
          assign older[column*HALF+row] = ~row_older;
        end else if (column == row) begin : diagonal
          assign older[row*HALF+column] = 1'b0;
        end
      end
    end

    // oldest eligible entry
    for (column = 0; column < HALF; column = column + 1) begin : pick
      wire [HALF-1:0] blocker;

      for (row = 0; row < HALF; row = row + 1) begin : blocking
        assign blocker[row] = request[row] & older[row*HALF+column];
      end

      assign winner[column] = request[column] & ~(|blocker);
      assign grant[2*column+parity] = winner[column];
    end

    // word address of the winner
    for (row = 0; row < 5; row = row + 1) begin : encode
      wire [HALF-1:0] has_bit;

      for (column = 0; column < HALF; column = column + 1) begin : position
        assign has_bit[column] = winner[column] & (((column >> row) & 1) == 1);
      end

      assign word[row] = |has_bit;
    end

    assign sel_valid[parity] = |request;
    assign sel_word[5*parity+4:5*parity] = word;
  end

endmodule
