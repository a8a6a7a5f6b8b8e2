// Commit records of the bank in two register files, even entries and odd

module bank_record (
  input  wire        clk,
  input  wire        wr_valid,
  input  wire [5:0]  wr_entry,
  input  wire [33:0] wr_record,
  input  wire [1:0]  sel_valid,
  input  wire [9:0]  sel_word,
  output wire [33:0] even_record,
  output wire [33:0] odd_record
);

  // Only the low 34 bits of a word carry a record. The upper data and mask
  // bits are tied low, so those bits are never written.
  wire [63:0] write_data;
  wire [63:0] write_mask;
  wire [63:0] even_data;
  wire [63:0] odd_data;

  assign write_data = {30'b0, wr_record};
  assign write_mask = {30'b0, {34{1'b1}}};

  // even entries
  rob_sram_64x64 u_sram_even (
    .clk   (clk),
    .ren   (sel_valid[0]),
    .raddr ({1'b0, sel_word[4:0]}),
    .rdata (even_data),
    .wen   (wr_valid & ~wr_entry[0]),
    .waddr ({1'b0, wr_entry[5:1]}),
    .wdata (write_data),
    .wmask (write_mask)
  );

  // odd entries
  rob_sram_64x64 u_sram_odd (
    .clk   (clk),
    .ren   (sel_valid[1]),
    .raddr ({1'b0, sel_word[9:5]}),
    .rdata (odd_data),
    .wen   (wr_valid & wr_entry[0]),
    .waddr ({1'b0, wr_entry[5:1]}),
    .wdata (write_data),
    .wmask (write_mask)
  );

  assign even_record = even_data[33:0];
  assign odd_record = odd_data[33:0];

endmodule
