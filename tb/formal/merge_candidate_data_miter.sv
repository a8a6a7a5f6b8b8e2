// Two merges that see the same candidates except the data of invalid ones

module merge_candidate_data_miter (
  input wire         clk,
  input wire         rst_n,
  input wire [15:0]  cand_valid,
  input wire [95:0]  cand_entry,
  input wire [15:0]  cand_killed,
  input wire [543:0] cand_record,
  input wire [95:0]  other_entry,
  input wire [15:0]  other_killed,
  input wire [543:0] other_record,
  input wire [3:0]   free_credit,
  input wire [15:0]  quarter_add,
  input wire [1:0]   last_quarter,
  input wire [2:0]   cfg_free_limit
);
  wire [15:0] take_accept_a, take_hold_a, take_late_a;
  wire [7:0]  free_valid_a, free_rel_valid_a, free_killed_a, lsu_valid_a, lsu_killed_a;
  wire [71:0] free_entry_a;
  wire [79:0] free_rel_preg_a;
  wire [55:0] lsu_lsq_a;
  wire [47:0] lsu_exc_a;
  wire [3:0]  quarter_live_a;
  wire [15:0] take_accept_b, take_hold_b, take_late_b;
  wire [7:0]  free_valid_b, free_rel_valid_b, free_killed_b, lsu_valid_b, lsu_killed_b;
  wire [71:0] free_entry_b;
  wire [79:0] free_rel_preg_b;
  wire [55:0] lsu_lsq_b;
  wire [47:0] lsu_exc_b;
  wire [3:0]  quarter_live_b;

  top_merge u_a (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cand_valid(cand_valid), .cand_entry(cand_entry),
    .cand_killed(cand_killed), .cand_record(cand_record), .take_accept(take_accept_a), .take_hold(take_hold_a),
    .take_late(take_late_a), .free_valid(free_valid_a), .free_entry(free_entry_a),
    .free_rel_valid(free_rel_valid_a), .free_rel_preg(free_rel_preg_a), .free_killed(free_killed_a),
    .free_credit(free_credit), .lsu_valid(lsu_valid_a), .lsu_lsq(lsu_lsq_a), .lsu_exc(lsu_exc_a),
    .lsu_killed(lsu_killed_a), .quarter_add(quarter_add), .last_quarter(last_quarter),
    .quarter_live(quarter_live_a), .cfg_free_limit(cfg_free_limit)
  );

  top_merge u_b (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cand_valid(cand_valid), .cand_entry(other_entry),
    .cand_killed(other_killed), .cand_record(other_record), .take_accept(take_accept_b), .take_hold(take_hold_b),
    .take_late(take_late_b), .free_valid(free_valid_b), .free_entry(free_entry_b),
    .free_rel_valid(free_rel_valid_b), .free_rel_preg(free_rel_preg_b), .free_killed(free_killed_b),
    .free_credit(free_credit), .lsu_valid(lsu_valid_b), .lsu_lsq(lsu_lsq_b), .lsu_exc(lsu_exc_b),
    .lsu_killed(lsu_killed_b), .quarter_add(quarter_add), .last_quarter(last_quarter),
    .quarter_live(quarter_live_b), .cfg_free_limit(cfg_free_limit)
  );

`ifdef ENABLE_MODEL
  // The clock gates are modelled as enables (icg_as_enable.py): one formal
  // step is one cycle, and the first three are in reset.
  localparam [2:0] FIRST_CHECKED = 3'd3;
  reg [2:0] steps = 3'd0;

  always @(posedge clk) begin
    if (steps != 3'd7)
      steps <= steps + 3'd1;
  end

  always @* begin
    if (steps < 3'd3)
      assume (!rst_n);
  end
`else
  // the core clock toggles on every formal step, and the first edges are in reset
  localparam [2:0] FIRST_CHECKED = 3'd6;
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
      assume (!rst_n);
  end
`endif

  // A valid candidate carries the same data into both merges.
  always @* begin
    for (int p = 0; p < 16; p = p + 1) begin
`ifdef BAD_INPUT
      // the check's own bad input: position 10 brings other data when valid
      if (cand_valid[p] && p != 10)
`else
      if (cand_valid[p])
`endif
        assume (cand_entry[6*p +: 6] == other_entry[6*p +: 6] && cand_killed[p] == other_killed[p] &&
                cand_record[34*p +: 34] == other_record[34*p +: 34]);
    end
  end

  // The invariant of the induction, in parts: every register is equal in
  // both merges, except data that no valid bit covers. A pair relation (one
  // arrival older than another) counts where both of its positions are valid.
  //    0 take outputs    1 free outputs    2 load-store outputs
  //    3 live quarters   4 valid bits      5 credits
  //    6 oldest quarter  7 free data       8 quarter counts
  //    9 arrival data   10 rank data      11 rank bases
  //   12 held data      13 held bases     14 pair relations
  //   15 latched enables of the clock gates (latch model only)
  // and lemmas on the logic between the registers, each a function of the
  // registers in the same cycle:
  //   16 older arrivals that are valid, for each valid arrival
  //   17 valid arrivals older than each valid previous arrival
  //   18 valid held positions older than each valid position
  //   19 counts of those, for each valid position
  //   20 the slot select of every position
  //   21 the data of every position that a slot selects
  //   22 the slots' valid bits and data
  // Lemma 17 is kept for each position, 21 for each slot and 22 for each
  // bit of a slot (0 valid, 1 killed, 2 to 10 entry, 11 to 44 record, over
  // all eight slots), so that each can be checked alone (CHECK_INDEX).
  logic [22:0] part_ok;
  logic [15:0] younger_ok;
  logic [7:0]  taken_ok;
  logic [44:0] slot_bit_ok;

  always @* begin
    part_ok = 23'h7fffff;
    younger_ok = 16'hffff;
    taken_ok = 8'hff;
    slot_bit_ok = {45{1'b1}};
    if (!(take_accept_a == take_accept_b && take_hold_a == take_hold_b && take_late_a == take_late_b))
      part_ok[0] = 1'b0;
    if (!(free_valid_a == free_valid_b && free_entry_a == free_entry_b && free_killed_a == free_killed_b &&
          free_rel_valid_a == free_rel_valid_b && free_rel_preg_a == free_rel_preg_b))
      part_ok[1] = 1'b0;
    if (!(lsu_valid_a == lsu_valid_b && lsu_lsq_a == lsu_lsq_b && lsu_exc_a == lsu_exc_b &&
          lsu_killed_a == lsu_killed_b))
      part_ok[2] = 1'b0;
    if (quarter_live_a != quarter_live_b)
      part_ok[3] = 1'b0;
    if (!(u_a.arrive_valid == u_b.arrive_valid && u_a.rank_valid == u_b.rank_valid &&
          u_a.held_valid == u_b.held_valid &&
          u_a.held_valid == u_a.held_valid_copy && u_b.held_valid == u_b.held_valid_copy))
      part_ok[4] = 1'b0;
    if (!(u_a.credit == u_b.credit && u_a.credit_cap == u_b.credit_cap))
      part_ok[5] = 1'b0;
    if (u_a.oldest_quarter != u_b.oldest_quarter)
      part_ok[6] = 1'b0;
    if (!(u_a.free_lsq == u_b.free_lsq && u_a.free_exc == u_b.free_exc && u_a.free_quarter == u_b.free_quarter))
      part_ok[7] = 1'b0;
    for (int q = 0; q < 4; q = q + 1)
      if (u_a.quarter_count[q] != u_b.quarter_count[q])
        part_ok[8] = 1'b0;
    for (int p = 0; p < 16; p = p + 1) begin
      if (u_a.arrive_valid[p] &&
          !(u_a.arrive_entry[p] == u_b.arrive_entry[p] && u_a.arrive_killed[p] == u_b.arrive_killed[p] &&
            u_a.arrive_record[p] == u_b.arrive_record[p]))
        part_ok[9] = 1'b0;
      if (u_a.rank_valid[p] &&
          !(u_a.rank_entry[p] == u_b.rank_entry[p] && u_a.rank_killed[p] == u_b.rank_killed[p] &&
            u_a.rank_record[p] == u_b.rank_record[p]))
        part_ok[10] = 1'b0;
      if (u_a.rank_valid[p] && u_a.rank_base[p] != u_b.rank_base[p])
        part_ok[11] = 1'b0;
      if (u_a.held_valid[p] &&
          !(u_a.held_entry[p] == u_b.held_entry[p] && u_a.held_killed[p] == u_b.held_killed[p] &&
            u_a.held_record[p] == u_b.held_record[p]))
        part_ok[12] = 1'b0;
      if (u_a.held_valid[p] && u_a.held_base[p] != u_b.held_base[p])
        part_ok[13] = 1'b0;
      for (int q = 0; q < 16; q = q + 1) begin
        if (q > p && u_a.rank_valid[p] && u_a.rank_valid[q] && u_a.rank_before[p][q] != u_b.rank_before[p][q])
          part_ok[14] = 1'b0;
        if (q > p && u_a.held_valid[p] && u_a.held_valid[q] && u_a.held_before[p][q] != u_b.held_before[p][q])
          part_ok[14] = 1'b0;
        if (u_a.rank_valid[p] && u_a.held_valid[q] && u_a.rank_cross[p][q] != u_b.rank_cross[p][q])
          part_ok[14] = 1'b0;
      end
    end
    for (int p = 0; p < 16; p = p + 1) begin
      if (u_a.arrive_valid[p] &&
          (u_a.arrival_older[p] & u_a.arrive_valid) != (u_b.arrival_older[p] & u_b.arrive_valid))
        part_ok[16] = 1'b0;
      if (u_a.rank_valid[p] &&
          (u_a.previous_younger[p] & u_a.arrive_valid) != (u_b.previous_younger[p] & u_b.arrive_valid))
        younger_ok[p] = 1'b0;
      if (u_a.rank_valid[p] &&
          (u_a.held_older[p] & u_a.held_valid_copy) != (u_b.held_older[p] & u_b.held_valid_copy))
        part_ok[18] = 1'b0;
      if (u_a.held_valid[p] &&
          (u_a.held_older[16+p] & u_a.held_valid) != (u_b.held_older[16+p] & u_b.held_valid))
        part_ok[18] = 1'b0;
      if (u_a.rank_valid[p] && u_a.held_count[p] != u_b.held_count[p])
        part_ok[19] = 1'b0;
      if (u_a.held_valid[p] && u_a.held_count[16+p] != u_b.held_count[16+p])
        part_ok[19] = 1'b0;
    end
    for (int s = 0; s < 8; s = s + 1) begin
      if (u_a.select[s] != u_b.select[s])
        part_ok[20] = 1'b0;
      for (int p = 0; p < 32; p = p + 1)
        if (u_a.select[s][p] &&
            !(u_a.position_entry[p] == u_b.position_entry[p] && u_a.position_killed[p] == u_b.position_killed[p] &&
              u_a.position_record[p] == u_b.position_record[p]))
          taken_ok[s] = 1'b0;
      if (u_a.slot_valid[s] != u_b.slot_valid[s])
        slot_bit_ok[0] = 1'b0;
      if (u_a.slot_killed[s] != u_b.slot_killed[s])
        slot_bit_ok[1] = 1'b0;
      for (int i = 0; i < 9; i = i + 1)
        if (u_a.slot_entry[s][i] != u_b.slot_entry[s][i])
          slot_bit_ok[2+i] = 1'b0;
      for (int i = 0; i < 34; i = i + 1)
        if (u_a.slot_record[s][i] != u_b.slot_record[s][i])
          slot_bit_ok[11+i] = 1'b0;
    end
    part_ok[17] = &younger_ok;
    part_ok[21] = &taken_ok;
    part_ok[22] = &slot_bit_ok;
`ifndef ENABLE_MODEL
    if (!(u_a.u_compare_gate.u_icg.enable_latched == u_b.u_compare_gate.u_icg.enable_latched &&
          u_a.u_held_gate.u_icg.enable_latched == u_b.u_held_gate.u_icg.enable_latched &&
          u_a.u_free_gate.u_icg.enable_latched == u_b.u_free_gate.u_icg.enable_latched &&
          u_a.u_lsu_gate.u_icg.enable_latched == u_b.u_lsu_gate.u_icg.enable_latched &&
          arrive_gates_equal))
      part_ok[15] = 1'b0;
`endif
  end

`ifndef ENABLE_MODEL
  logic [7:0] arrive_gate_equal;
  wire        arrive_gates_equal = &arrive_gate_equal;

  for (genvar b = 0; b < 8; b = b + 1) begin : arrive_gate
    assign arrive_gate_equal[b] = u_a.arrival[b].u_arrive_gate.u_icg.enable_latched ==
                                  u_b.arrival[b].u_arrive_gate.u_icg.enable_latched;
  end
`endif

`ifdef CHECK_PART
  // One part is checked (enable model only). The whole invariant is assumed
  // one cycle earlier, and the parts before it in the list in the same
  // cycle: the first part to fail in the first failing cycle would fail in
  // its own check, since all parts held in the cycles before and the parts
  // before it held in that cycle.
  reg invariant_before = 1'b1;
  wire [22:0] parts_before = (23'd1 << `CHECK_PART) - 23'd1;

  always @(posedge clk)
    invariant_before <= steps < FIRST_CHECKED || &part_ok;

  always @* begin
    assume (invariant_before);
    if (steps >= FIRST_CHECKED) begin
      assume ((part_ok & parts_before) == parts_before);
`ifdef CHECK_INDEX
      assert ((`CHECK_PART == 17) ? younger_ok[`CHECK_INDEX] :
              (`CHECK_PART == 21) ? taken_ok[`CHECK_INDEX] : slot_bit_ok[`CHECK_INDEX]);
`else
      assert (part_ok[`CHECK_PART]);
`endif
    end
  end
`else
  always @* begin
    if (steps >= FIRST_CHECKED)
      assert (&part_ok);
  end
`endif
endmodule
