// Oldest-first merge of the banks' candidates into the free return.
//
// The compare stage orders the 16 arrivals among themselves and against the
// arrivals of the cycle before, with stamps taken relative to the start of
// the oldest stamp quarter with live entries. The rank stage sees those 16
// positions and the held ones of the cycle before, frees the oldest up to the
// credit limit in age order, and holds arrivals that missed the limit by
// less than eight for one more cycle. Each free reaches the load-store port
// one cycle after the rename port, and the live entries of each stamp
// quarter are counted here.

module top_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // banks
  input  wire [15:0]  cand_valid,
  input  wire [95:0]  cand_entry,
  input  wire [15:0]  cand_killed,
  input  wire [543:0] cand_record,
  output reg  [15:0]  take_accept,
  output reg  [15:0]  take_hold,
  output reg  [15:0]  take_late,

  // rename
  output reg  [7:0]   free_valid,
  output reg  [71:0]  free_entry,
  output reg  [7:0]   free_rel_valid,
  output reg  [79:0]  free_rel_preg,
  output reg  [7:0]   free_killed,
  input  wire [3:0]   free_credit,

  // load-store unit
  output reg  [7:0]   lsu_valid,
  output reg  [55:0]  lsu_lsq,
  output reg  [47:0]  lsu_exc,
  output reg  [7:0]   lsu_killed,

  // stamp quarters
  input  wire [15:0]  quarter_add,
  input  wire [1:0]   last_quarter,
  output wire [3:0]   quarter_live,

  // configuration
  input  wire [2:0]   cfg_free_limit
);

  function automatic [5:0] count_ones(input [31:0] bits);
    begin
      count_ones = 6'd0;
      for (int i = 0; i < 32; i = i + 1) begin
        count_ones = count_ones + {5'd0, bits[i]};
      end
    end
  endfunction

  function automatic [4:0] count_sixteen(input [15:0] bits);
    begin
      count_sixteen = 5'd0;
      for (int i = 0; i < 16; i = i + 1) begin
        count_sixteen = count_sixteen + {4'd0, bits[i]};
      end
    end
  endfunction

  // arrival registers
  reg [15:0] arrive_valid;
  wire [5:0]  arrive_entry [0:15];
  wire        arrive_killed [0:15];
  wire [33:0] arrive_record [0:15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 16'd0;
    end else begin
      arrive_valid <= cand_valid;
    end
  end

  for (genvar b = 0; b < 8; b = b + 1) begin : arrival
    wire       arrive_clk;
    reg [11:0] entry_q;
    reg [1:0]  killed_q;
    reg [67:0] record_q;

    rob_clock_gate u_arrive_gate (
      .clk     (clk),
      .enable  (cand_valid[2*b] | cand_valid[2*b+1]),
      .scan_en (scan_en),
      .gclk    (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      entry_q <= cand_entry[12*b +: 12];
      killed_q <= cand_killed[2*b +: 2];
      record_q <= cand_record[68*b +: 68];
    end

    for (genvar k = 0; k < 2; k = k + 1) begin : candidate
      assign arrive_entry[2*b+k] = entry_q[6*k +: 6];
      assign arrive_killed[2*b+k] = killed_q[k];
      assign arrive_record[2*b+k] = record_q[34*k +: 34];
    end
  end

  // compare stage
  // The stamps of the arrivals and of the previous arrivals (now in the rank
  // registers) are taken against the same base, so both orders agree. The
  // valid arrivals older than each arrival, and older than each previous
  // arrival, are counted here already, so the rank stage only counts the
  // held positions.
  reg [15:0] rank_valid;
  reg [5:0]  rank_entry [0:15];
  reg        rank_killed [0:15];
  reg [33:0] rank_record [0:15];
  reg [15:0] rank_before [0:15];
  reg [15:0] rank_cross [0:15];
  reg [4:0]  rank_base [0:15];
  reg [4:0]  held_base [0:15];
  reg [3:0]  oldest_quarter;

  logic [1:0]  oldest_next;
  logic [15:0] quarter_older;
  logic [15:0] before_next [0:15];
  logic [15:0] cross_next [0:15];
  logic [15:0] arrival_older [0:15];
  logic [15:0] previous_younger [0:15];
  logic [4:0]  rank_base_next [0:15];
  logic [4:0]  previous_base [0:15];

  // Every live stamp lies in one window of 1,024 that starts at the oldest
  // live quarter and does not wrap, because dispatch never enters a quarter
  // that holds live entries. Age is the stamp's distance from that start.
  // Two stamps of one quarter compare by their low bits alone, and stamps of
  // different quarters by the quarters' distances, so the stamps never pass
  // through a subtractor.
  function automatic logic stamp_older(input [9:0] first, input [9:0] second, input [15:0] order);
    if (first[9:8] == second[9:8]) begin
      stamp_older = first[7:0] < second[7:0];
    end else begin
      stamp_older = order[{first[9:8], second[9:8]}];
    end
  endfunction

  function automatic logic quarter_nearer(input [1:0] first, input [1:0] second, input [1:0] oldest);
    logic [1:0] first_distance;
    logic [1:0] second_distance;
    begin
      first_distance = first - oldest;
      second_distance = second - oldest;
      quarter_nearer = first_distance < second_distance;
    end
  endfunction

  // quarter_older[4x+y]: quarter x is nearer the oldest quarter than y.
  // The oldest quarter is kept one-hot, so that each of these is a single
  // gate from the registers.
  always_comb begin
    for (int x = 0; x < 4; x = x + 1) begin
      for (int y = 0; y < 4; y = y + 1) begin
        quarter_older[4*x+y] = 1'b0;
        for (int oldest = 0; oldest < 4; oldest = oldest + 1) begin
          if (quarter_nearer(x[1:0], y[1:0], oldest[1:0])) begin
            quarter_older[4*x+y] = quarter_older[4*x+y] | oldest_quarter[oldest];
          end
        end
      end
    end
  end

  // before_next[p][q] (p < q): arrival p is older than arrival q.
  // cross_next[p][h]: previous arrival h is older than arrival p.
  always_comb begin
    for (int p = 0; p < 16; p = p + 1) begin
      for (int q = 0; q < 16; q = q + 1) begin
        before_next[p][q] = (q > p) ? stamp_older(arrive_record[p][33:24], arrive_record[q][33:24], quarter_older) : 1'b0;
        cross_next[p][q] = stamp_older(rank_record[q][33:24], arrive_record[p][33:24], quarter_older);
      end
    end
    // arrival_older[p][q]: arrival q is older than arrival p
    // previous_younger[h][p]: arrival p is older than previous arrival h
    for (int p = 0; p < 16; p = p + 1) begin
      for (int q = 0; q < 16; q = q + 1) begin
        if (q < p) begin
          arrival_older[p][q] = before_next[q][p];
        end else if (q > p) begin
          arrival_older[p][q] = ~before_next[p][q];
        end else begin
          arrival_older[p][q] = 1'b0;
        end
        previous_younger[q][p] = ~cross_next[p][q];
      end
    end
    for (int p = 0; p < 16; p = p + 1) begin
      rank_base_next[p] = count_sixteen(arrival_older[p] & arrive_valid);
      previous_base[p] = count_sixteen(previous_younger[p] & arrive_valid);
    end
  end

  // rank stage inputs
  reg [15:0] held_valid;
  reg [15:0] held_valid_copy;
  reg [5:0]  held_entry [0:15];
  reg        held_killed [0:15];
  reg [33:0] held_record [0:15];
  reg [15:0] held_before [0:15];

  wire compare_clk;
  wire held_clk;
  logic [15:0] hold_next;

  rob_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (|arrive_valid),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  // Any arrival in the rank stage may be held, and that is known early.
  rob_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (|rank_valid),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // The counts of older arrivals load in every cycle, because a held
  // position needs its count of zero when no candidates arrive. The held
  // valid bits are kept twice, so that each copy drives half of the held
  // counts at the start of the rank stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 16'd0;
      held_valid <= 16'd0;
      held_valid_copy <= 16'd0;
    end else begin
      rank_valid <= arrive_valid;
      held_valid <= hold_next;
      held_valid_copy <= hold_next;
    end
    for (int p = 0; p < 16; p = p + 1) begin
      rank_base[p] <= rank_base_next[p];
      held_base[p] <= previous_base[p];
    end
  end

  always_ff @(posedge compare_clk) begin
    for (int p = 0; p < 16; p = p + 1) begin
      rank_entry[p] <= arrive_entry[p];
      rank_killed[p] <= arrive_killed[p];
      rank_record[p] <= arrive_record[p];
      rank_before[p] <= before_next[p];
      rank_cross[p] <= cross_next[p];
    end
  end

  always_ff @(posedge held_clk) begin
    for (int p = 0; p < 16; p = p + 1) begin
      held_entry[p] <= rank_entry[p];
      held_killed[p] <= rank_killed[p];
      held_record[p] <= rank_record[p];
      held_before[p] <= rank_before[p];
    end
  end

  // credits
  reg  [8:0] credit;
  reg  [3:0] credit_cap;
  wire [3:0] free_limit;
  wire [3:0] take_limit;

  assign free_limit = {1'b0, cfg_free_limit} + 4'd1;
  assign take_limit = (credit_cap < free_limit) ? credit_cap : free_limit;

  // rank stage
  // Positions 0 to 15 are this cycle's arrivals (bank b, candidate k at
  // 2b + k) and 16 to 31 the held ones from the cycle before. A held
  // position was an arrival of the cycle before, so its count of older
  // arrivals comes from the compare stage as its base.
  logic [31:0] position_valid;
  logic [15:0] held_older [0:31];
  logic [4:0]  position_base [0:31];
  logic [4:0]  held_count [0:31];
  logic [5:0]  rank [0:31];
  logic [7:0]  slot_open;
  logic [31:0] accept;
  logic [31:0] select [0:7];
  logic [5:0]  position_entry [0:31];
  logic        position_killed [0:31];
  logic [33:0] position_record [0:31];
  logic [5:0]  valid_count;
  logic [3:0]  free_count;

  always_comb begin
    position_valid = {held_valid, rank_valid};
    for (int p = 0; p < 16; p = p + 1) begin
      position_entry[p] = rank_entry[p];
      position_killed[p] = rank_killed[p];
      position_record[p] = rank_record[p];
      position_entry[16+p] = held_entry[p];
      position_killed[16+p] = held_killed[p];
      position_record[16+p] = held_record[p];
    end

    // held_older[p][h]: held position h is older than position p
    for (int p = 0; p < 16; p = p + 1) begin
      for (int h = 0; h < 16; h = h + 1) begin
        held_older[p][h] = rank_cross[p][h];
        if (h < p) begin
          held_older[16+p][h] = held_before[h][p];
        end else if (h > p) begin
          held_older[16+p][h] = ~held_before[p][h];
        end else begin
          held_older[16+p][h] = 1'b0;
        end
      end
      position_base[p] = rank_base[p];
      position_base[16+p] = held_base[p];
    end

    for (int p = 0; p < 16; p = p + 1) begin
      held_count[p] = count_sixteen(held_older[p] & held_valid_copy);
      held_count[16+p] = count_sixteen(held_older[16+p] & held_valid);
    end

    for (int p = 0; p < 32; p = p + 1) begin
      rank[p] = {1'b0, position_base[p]} + {1'b0, held_count[p]};
      accept[p] = position_valid[p] & (rank[p] < {2'd0, take_limit});
    end

    for (int p = 0; p < 16; p = p + 1) begin
      hold_next[p] = position_valid[p] & ~accept[p] & (rank[p] < {2'd0, take_limit} + 6'd8);
    end

    // A free's slot is its rank. The held count is matched against the slot
    // less the base, which is ready early, rather than the rank against the
    // slot, to keep the adder out of the way to the output multiplexers.
    for (int s = 0; s < 8; s = s + 1) begin
      slot_open[s] = s[3:0] < take_limit;
      for (int p = 0; p < 32; p = p + 1) begin
        select[s][p] = position_valid[p] & slot_open[s] & ({1'b0, held_count[p]} == s[5:0] - {1'b0, position_base[p]});
      end
    end

    valid_count = count_ones(position_valid);
    free_count = (valid_count < {2'd0, take_limit}) ? valid_count[3:0] : take_limit;
  end

  // output slots, oldest in slot 0
  logic [7:0]  slot_valid;
  logic [8:0]  slot_entry [0:7];
  logic        slot_killed [0:7];
  logic [33:0] slot_record [0:7];

  always_comb begin
    for (int s = 0; s < 8; s = s + 1) begin
      slot_valid[s] = |select[s];
      slot_entry[s] = 9'd0;
      slot_killed[s] = 1'b0;
      slot_record[s] = 34'd0;
      for (int p = 0; p < 32; p = p + 1) begin
        if (select[s][p]) begin
          slot_entry[s] = slot_entry[s] | {p[3:1], position_entry[p]};
          slot_killed[s] = slot_killed[s] | position_killed[p];
          slot_record[s] = slot_record[s] | position_record[p];
        end
      end
    end
  end

  // take registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_accept <= 16'd0;
      take_hold <= 16'd0;
      take_late <= 16'd0;
    end else begin
      take_accept <= accept[15:0];
      take_hold <= hold_next;
      take_late <= accept[31:16];
    end
  end

  // free registers
  // The stamp quarter of each free is kept for the live counts.
  reg [55:0] free_lsq;
  reg [47:0] free_exc;
  reg [15:0] free_quarter;
  wire       free_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 8'd0;
    end else begin
      free_valid <= slot_valid;
    end
  end

  // The gate opens on any candidate in the rank stage, which is known early,
  // rather than on the result of the rank.
  rob_clock_gate u_free_gate (
    .clk     (clk),
    .enable  ((|position_valid) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    for (int s = 0; s < 8; s = s + 1) begin
      if (!rst_n) begin
        free_entry[9*s +: 9] <= 9'd0;
        free_rel_valid[s] <= 1'b0;
        free_rel_preg[10*s +: 10] <= 10'd0;
        free_killed[s] <= 1'b0;
        free_lsq[7*s +: 7] <= 7'd0;
        free_exc[6*s +: 6] <= 6'd0;
        free_quarter[2*s +: 2] <= 2'd0;
      end else begin
        free_entry[9*s +: 9] <= slot_entry[s];
        free_rel_valid[s] <= slot_record[s][0];
        free_rel_preg[10*s +: 10] <= slot_record[s][10:1];
        free_killed[s] <= slot_killed[s];
        free_lsq[7*s +: 7] <= slot_record[s][17:11];
        free_exc[6*s +: 6] <= slot_record[s][23:18];
        free_quarter[2*s +: 2] <= slot_record[s][33:32];
      end
    end
  end

  // load-store registers
  wire lsu_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_valid <= 8'd0;
    end else begin
      lsu_valid <= free_valid;
    end
  end

  rob_clock_gate u_lsu_gate (
    .clk     (clk),
    .enable  (free_valid[0] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lsu_clk)
  );

  always_ff @(posedge lsu_clk) begin
    if (!rst_n) begin
      lsu_lsq <= 56'd0;
      lsu_exc <= 48'd0;
      lsu_killed <= 8'd0;
    end else begin
      lsu_lsq <= free_lsq;
      lsu_exc <= free_exc;
      lsu_killed <= free_killed;
    end
  end

  // credit count
  // Credits returned in a cycle are counted at its end, so the rank stage of
  // the next cycle can spend them. The count saturates at 511. The credits
  // arrive late in the cycle and are added to a difference formed early.
  // A copy capped at eight is kept beside the count, so that the rank stage
  // takes its limit from a register.
  wire [8:0] credit_left;
  wire [9:0] credit_sum;
  wire [8:0] credit_next;

  assign credit_left = credit - {5'd0, free_count};
  assign credit_sum = {1'b0, credit_left} + {6'd0, free_credit};
  assign credit_next = credit_sum[9] ? 9'd511 : credit_sum[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 9'd0;
      credit_cap <= 4'd0;
    end else begin
      credit <= credit_next;
      credit_cap <= (credit_next > 9'd8) ? 4'd8 : credit_next[3:0];
    end
  end

  // live entries of each stamp quarter
  // Dispatch adds its group and every free leaves its quarter. The oldest
  // quarter with live entries is the first one after the quarter of the
  // last dispatched stamp that holds any.
  reg   [8:0] quarter_count [0:3];
  logic [3:0] quarter_free [0:3];

  always_comb begin
    for (int q = 0; q < 4; q = q + 1) begin
      quarter_free[q] = 4'd0;
      for (int s = 0; s < 8; s = s + 1) begin
        if (free_valid[s] && free_quarter[2*s +: 2] == q[1:0]) begin
          quarter_free[q] = quarter_free[q] + 4'd1;
        end
      end
    end
    oldest_next = last_quarter;
    for (int step = 3; step >= 1; step = step - 1) begin
      if (quarter_live[last_quarter + step[1:0]]) begin
        oldest_next = last_quarter + step[1:0];
      end
    end
  end

  for (genvar q = 0; q < 4; q = q + 1) begin : quarter
    assign quarter_live[q] = quarter_count[q] != 9'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_quarter <= 4'b0001;
      for (int q = 0; q < 4; q = q + 1) begin
        quarter_count[q] <= 9'd0;
      end
    end else begin
      oldest_quarter <= 4'b0001 << oldest_next;
      for (int q = 0; q < 4; q = q + 1) begin
        quarter_count[q] <= quarter_count[q] + {5'd0, quarter_add[4*q +: 4]} - {5'd0, quarter_free[q]};
      end
    end
  end

endmodule
