// Entry state of the bank: valid, nominated, killed and the two tag masks.
//
// The broadcast clears mask columns and applies the kill in every valid
// entry, and the eligible flag (valid, not nominated, and killed or with both
// masks zero) is registered from the next state, so the select sees it one
// cycle later. A write loads the entry from the write registers, with the
// clears of the current broadcast taken out and the kills of this and the
// previous broadcast applied. The masks and killed bit sit behind a clock
// gate that opens on a write to the entry or on a broadcast to a valid one.

module bank_entry #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,
  input  wire [31:0]        br_clear,
  input  wire [31:0]        ld_clear,
  input  wire [31:0]        kill_now,
  input  wire [31:0]        kill_before,
  input  wire               bc_any,
  input  wire               wr_valid,
  input  wire [5:0]         wr_entry,
  input  wire [31:0]        wr_branch_mask,
  input  wire [31:0]        wr_load_mask,
  input  wire [ENTRIES-1:0] grant,
  input  wire [ENTRIES-1:0] free,
  input  wire [ENTRIES-1:0] unnominate,
  output wire [ENTRIES-1:0] eligible,
  output wire [ENTRIES-1:0] killed
);

  // write path
  wire [31:0] wr_branch_next;
  wire [31:0] wr_load_next;
  wire        wr_killed_next;
  wire        wr_ready;

  assign wr_branch_next = wr_branch_mask & ~br_clear;
  assign wr_load_next = wr_load_mask & ~ld_clear;
  assign wr_killed_next = |(wr_branch_mask & (kill_now | kill_before));
  assign wr_ready = wr_killed_next | ~(|{wr_branch_next, wr_load_next});

  genvar index;

  for (index = 0; index < ENTRIES; index = index + 1) begin : entry

    reg        valid_q;
    reg        nominated_q;
    reg        eligible_q;
    reg        killed_q;
    reg [31:0] branch_q;
    reg [31:0] load_q;

    wire        write;
    wire        mask_clk;
    wire [31:0] own_branch;
    wire [31:0] own_load;
    wire        own_killed;
    wire        own_ready;
    wire        valid_next;
    wire        nominated_next;
    wire        ready_next;

    assign write = wr_valid & (wr_entry == index);

    // masks and killed bit
    rob_clock_gate u_mask_gate (
      .clk     (clk),
      .enable  (write | (valid_q & bc_any)),
      .scan_en (scan_en),
      .gclk    (mask_clk)
    );

    assign own_branch = branch_q & ~br_clear;
    assign own_load = load_q & ~ld_clear;
    assign own_killed = killed_q | (|(branch_q & kill_now));

    always @(posedge mask_clk) begin
      branch_q <= write ? wr_branch_next : own_branch;
      load_q <= write ? wr_load_next : own_load;
      killed_q <= write ? wr_killed_next : own_killed;
    end

    // ready to leave
    // The write's ready flag is formed once for all entries, so the write
    // decode steers one multiplexer here and stays off the mask reduction.
    assign own_ready = own_killed | ~(|{own_branch, own_load});
    assign ready_next = write ? wr_ready : (valid_q & ~free[index] & own_ready);

    // valid, nominated and eligible
    assign valid_next = write | (valid_q & ~free[index]);
    assign nominated_next = ~write & (grant[index] | (nominated_q & ~free[index] & ~unnominate[index]));

    always @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        nominated_q <= 1'b0;
        eligible_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        nominated_q <= nominated_next;
        eligible_q <= ready_next & ~nominated_next;
      end
    end

    assign eligible[index] = eligible_q;
    assign killed[index] = killed_q;
  end

endmodule
