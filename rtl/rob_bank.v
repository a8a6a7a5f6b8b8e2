// One bank partition of the window: entry state, age order, records and candidates.
//
// Every port is registered here first. The broadcast registers are decoded
// into column clears and a kill vector for the entries, and the write
// registers take the clears of the broadcast registers as they load. Each
// cycle the bank nominates its oldest eligible even and odd entry, reads
// their records, shows them as candidates two cycles later and frees or
// releases each one when its take arrives.

// The scan chain count follows from the flop count at 1,500 flops a chain:
// 68 for each entry, the two halves of the age matrix, and 328 in the port,
// candidate and take registers.
module rob_bank #(
  parameter ENTRIES = 48,
  parameter BANK_CHAINS = (ENTRIES * 68 + (ENTRIES / 2) * (ENTRIES / 2 - 1) + 328 + 1499) / 1500
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   wr_valid,
  input  wire [5:0]             wr_entry,
  input  wire [31:0]            wr_branch_mask,
  input  wire [31:0]            wr_load_mask,
  input  wire [33:0]            wr_record,
  input  wire [3:0]             bc_br_valid,
  input  wire [19:0]            bc_br_tag,
  input  wire [3:0]             bc_ld_valid,
  input  wire [19:0]            bc_ld_tag,
  input  wire                   bc_kill_valid,
  input  wire [4:0]             bc_kill_tag,
  output wire [1:0]             cand_valid,
  output wire [11:0]            cand_entry,
  output wire [1:0]             cand_killed,
  output wire [67:0]            cand_record,
  input  wire [1:0]             take_accept,
  input  wire [1:0]             take_hold,
  input  wire [1:0]             take_late,
  input  wire                   scan_en,
  input  wire [BANK_CHAINS-1:0] scan_in,
  output wire [BANK_CHAINS-1:0] scan_out
);

  // reset
  reg  rst_n_q;
  wire reset;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // broadcast registers
  reg [3:0]  bc_br_valid_q;
  reg [19:0] bc_br_tag_q;
  reg [3:0]  bc_ld_valid_q;
  reg [19:0] bc_ld_tag_q;
  reg        bc_kill_valid_q;
  reg [4:0]  bc_kill_tag_q;
  reg        kill_before_valid_q;
  reg [4:0]  kill_before_tag_q;

  always @(posedge clk) begin
    if (reset) begin
      bc_br_valid_q <= 4'd0;
      bc_ld_valid_q <= 4'd0;
      bc_kill_valid_q <= 1'b0;
      kill_before_valid_q <= 1'b0;
    end else begin
      bc_br_valid_q <= bc_br_valid;
      bc_ld_valid_q <= bc_ld_valid;
      bc_kill_valid_q <= bc_kill_valid;
      kill_before_valid_q <= bc_kill_valid_q;
    end
    bc_br_tag_q <= bc_br_tag;
    bc_ld_tag_q <= bc_ld_tag;
    bc_kill_tag_q <= bc_kill_tag;
    kill_before_tag_q <= bc_kill_tag_q;
  end

  // column decode
  wire [31:0] br_clear;
  wire [31:0] ld_clear;
  wire [31:0] kill_now;
  wire [31:0] kill_before;
  wire        bc_any;

  genvar tag;

  for (tag = 0; tag < 32; tag = tag + 1) begin : column
    wire [3:0] br_hit;
    wire [3:0] ld_hit;
    genvar port;

    for (port = 0; port < 4; port = port + 1) begin : resolve_port
      assign br_hit[port] = bc_br_valid_q[port] & (bc_br_tag_q[5*port+4:5*port] == tag);
      assign ld_hit[port] = bc_ld_valid_q[port] & (bc_ld_tag_q[5*port+4:5*port] == tag);
    end

    assign br_clear[tag] = |br_hit;
    assign ld_clear[tag] = |ld_hit;
    assign kill_now[tag] = bc_kill_valid_q & (bc_kill_tag_q == tag);
    assign kill_before[tag] = kill_before_valid_q & (kill_before_tag_q == tag);
  end

  assign bc_any = (|bc_br_valid_q) | (|bc_ld_valid_q) | bc_kill_valid_q;

  // write registers
  // The masks drop the columns cleared by the broadcast registers as they
  // load. The kill of that same broadcast is applied one cycle later, in the
  // entry write, from its delayed copy, to keep the port path short.
  reg        wr_valid_q;
  reg [5:0]  wr_entry_q;
  reg [31:0] wr_branch_mask_q;
  reg [31:0] wr_load_mask_q;
  reg [33:0] wr_record_q;
  wire       wr_clk;

  always @(posedge clk) begin
    if (reset) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  rob_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  always @(posedge wr_clk) begin
    wr_entry_q <= wr_entry;
    wr_branch_mask_q <= wr_branch_mask & ~br_clear;
    wr_load_mask_q <= wr_load_mask & ~ld_clear;
    wr_record_q <= wr_record;
  end

  // entries, age order, records and candidates
  wire [ENTRIES-1:0] eligible;
  wire [ENTRIES-1:0] killed;
  wire [ENTRIES-1:0] grant;
  wire [ENTRIES-1:0] free;
  wire [ENTRIES-1:0] unnominate;
  wire [1:0]         sel_valid;
  wire [9:0]         sel_word;
  wire [33:0]        even_record;
  wire [33:0]        odd_record;

  bank_entry #(
    .ENTRIES (ENTRIES)
  ) u_entry (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .br_clear       (br_clear),
    .ld_clear       (ld_clear),
    .kill_now       (kill_now),
    .kill_before    (kill_before),
    .bc_any         (bc_any),
    .wr_valid       (wr_valid_q),
    .wr_entry       (wr_entry_q),
    .wr_branch_mask (wr_branch_mask_q),
    .wr_load_mask   (wr_load_mask_q),
    .grant          (grant),
    .free           (free),
    .unnominate     (unnominate),
    .eligible       (eligible),
    .killed         (killed)
  );

  bank_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid_q),
    .wr_entry  (wr_entry_q),
    .eligible  (eligible),
    .grant     (grant),
    .sel_valid (sel_valid),
    .sel_word  (sel_word)
  );

  bank_record u_record (
    .clk         (clk),
    .wr_valid    (wr_valid_q),
    .wr_entry    (wr_entry_q),
    .wr_record   (wr_record_q),
    .sel_valid   (sel_valid),
    .sel_word    (sel_word),
    .even_record (even_record),
    .odd_record  (odd_record)
  );

  bank_candidate #(
    .ENTRIES (ENTRIES)
  ) u_candidate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .sel_valid   (sel_valid),
    .sel_word    (sel_word),
    .grant       (grant),
    .killed      (killed),
    .even_record (even_record),
    .odd_record  (odd_record),
    .take_accept (take_accept),
    .take_hold   (take_hold),
    .take_late   (take_late),
    .cand_valid  (cand_valid),
    .cand_entry  (cand_entry),
    .cand_killed (cand_killed),
    .cand_record (cand_record),
    .free        (free),
    .unnominate  (unnominate)
  );

  // Scan chains are stitched in layout.
  assign scan_out = {BANK_CHAINS{1'b0}};

endmodule
