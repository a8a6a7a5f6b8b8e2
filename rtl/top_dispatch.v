// Dispatch port, group masks, entry choice and the writes to the banks.
//
// In one dispatch stage each branch and load takes the next tag from the
// lists of top_tags, each slot takes the outstanding tags and those of older
// branches and loads of its group as its masks, slot i goes to bank
// (r + i) mod 8 at that bank's lowest free entry, and the slots get
// consecutive stamps. The results are registered towards the banks, the
// rename port and a report stage, which marks the operations that a kill of
// the acceptance cycle reaches. disp_ready is registered and promises room
// for a full group on top of the group accepted in the cycle before.

module top_dispatch #(
  parameter ENTRIES = 40
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // rename
  input  wire [7:0]    disp_valid,
  input  wire [7:0]    disp_branch,
  input  wire [7:0]    disp_load,
  input  wire [7:0]    disp_rel_valid,
  input  wire [79:0]   disp_rel_preg,
  input  wire [55:0]   disp_lsq,
  input  wire [47:0]   disp_exc,
  output reg           disp_ready,
  output reg  [7:0]    disp_entry_valid,
  output reg  [71:0]   disp_entry,

  // execution cluster
  output reg  [7:0]    res_alloc_valid,
  output reg  [7:0]    res_alloc_branch,
  output reg  [7:0]    res_alloc_load,
  output reg  [39:0]   res_alloc_tag,
  output reg  [7:0]    res_alloc_gen,
  output reg  [7:0]    res_alloc_killed,
  output reg  [71:0]   res_alloc_entry,

  // tags
  input  wire [31:0]   br_outstanding,
  input  wire [31:0]   ld_outstanding,
  input  wire [39:0]   br_list,
  input  wire [39:0]   ld_list,
  input  wire [5:0]    br_free_count,
  input  wire [5:0]    ld_free_count,
  input  wire [31:0]   br_gen,
  input  wire [31:0]   ld_gen,
  output wire [3:0]    alloc_branch_count,
  output wire [3:0]    alloc_load_count,
  output wire [7:0]    report_branch,
  output wire [7:0]    report_load,
  output wire [39:0]   report_tag,
  output wire [7:0]    report_killed,
  output wire [255:0]  report_mask,

  // copy of the broadcast
  input  wire          copy_kill_valid,
  input  wire [4:0]    copy_kill_tag,

  // banks
  output reg  [7:0]    wr_valid,
  output wire [47:0]   wr_entry,
  output wire [255:0]  wr_branch_mask,
  output wire [255:0]  wr_load_mask,
  output wire [271:0]  wr_record,

  // frees and stamp quarters
  input  wire [7:0]    free_valid,
  input  wire [71:0]   free_entry,
  input  wire [3:0]    quarter_live,
  output reg  [15:0]   quarter_add,
  output reg  [1:0]    last_quarter,

  // configuration
  input  wire          cfg_hold
);

  // at least three free entries
  function automatic at_least_three(input [ENTRIES-1:0] bits);
    reg [1:0] count [0:63];
    begin
      for (int i = 0; i < 64; i = i + 1) begin
        count[i] = (i < ENTRIES) ? {1'b0, bits[i]} : 2'd0;
      end
      for (int step = 1; step < 64; step = step * 2) begin
        for (int i = 0; i < 64; i = i + 2 * step) begin
          count[i] = ({1'b0, count[i]} + {1'b0, count[i+step]} > 3'd3) ? 2'd3 : count[i] + count[i+step];
        end
      end
      at_least_three = count[0] == 2'd3;
    end
  endfunction

  // lowest set bit, as an index
  function automatic [5:0] lowest_index(input [ENTRIES-1:0] bits);
    reg       found [0:63];
    reg [5:0] index [0:63];
    begin
      for (int i = 0; i < 64; i = i + 1) begin
        found[i] = (i < ENTRIES) ? bits[i] : 1'b0;
        index[i] = i[5:0];
      end
      for (int step = 1; step < 64; step = step * 2) begin
        for (int i = 0; i < 64; i = i + 2 * step) begin
          if (!found[i]) begin
            found[i] = found[i+step];
            index[i] = index[i+step];
          end
        end
      end
      lowest_index = index[0];
    end
  endfunction

  function automatic [3:0] count_eight(input [7:0] bits);
    begin
      count_eight = 4'd0;
      for (int i = 0; i < 8; i = i + 1) begin
        count_eight = count_eight + {3'd0, bits[i]};
      end
    end
  endfunction

  // input registers
  // The group's size and its numbers of branches and loads are counted at
  // the port, where there is time, and registered with the group.
  reg [7:0]  in_valid;
  reg [7:0]  in_branch;
  reg [7:0]  in_load;
  reg [3:0]  in_size;
  reg [3:0]  in_branch_count;
  reg [3:0]  in_load_count;
  reg [7:0]  in_rel_valid;
  reg [79:0] in_rel_preg;
  reg [55:0] in_lsq;
  reg [47:0] in_exc;
  wire       accept;
  wire       in_clk;

  assign accept = disp_valid[0] & disp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 8'd0;
      in_branch <= 8'd0;
      in_load <= 8'd0;
      in_size <= 4'd0;
      in_branch_count <= 4'd0;
      in_load_count <= 4'd0;
    end else if (accept) begin
      in_valid <= disp_valid;
      in_branch <= disp_valid & disp_branch;
      in_load <= disp_valid & disp_load & ~disp_branch;
      in_size <= count_eight(disp_valid);
      in_branch_count <= count_eight(disp_valid & disp_branch);
      in_load_count <= count_eight(disp_valid & disp_load & ~disp_branch);
    end else begin
      in_valid <= 8'd0;
      in_branch <= 8'd0;
      in_load <= 8'd0;
      in_size <= 4'd0;
      in_branch_count <= 4'd0;
      in_load_count <= 4'd0;
    end
  end

  rob_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_rel_valid <= disp_rel_valid;
    in_rel_preg <= disp_rel_preg;
    in_lsq <= disp_lsq;
    in_exc <= disp_exc;
  end

  // dispatch stage registers
  // Each bank keeps its own copy of the slot it takes, (b - r) mod 8, so the
  // rotation does not fan out to every bank's multiplexers.
  reg [2:0]         rotation;
  reg [2:0]         bank_slot [0:7];
  reg [9:0]         stamp;
  reg [ENTRIES-1:0] entry_free [0:7];
  reg [5:0]         entry_lowest [0:7];

  // tags of each slot
  // Slot i takes list entry nb (nl) for its tag, where nb (nl) counts the
  // branches (loads) in older slots, and the first nb (nl) list entries are
  // the tags of those older branches (loads).
  logic [31:0] br_prefix [0:7];
  logic [31:0] ld_prefix [0:7];
  logic [2:0]  older_branches [0:7];
  logic [2:0]  older_loads [0:7];
  logic [4:0]  slot_tag [0:7];

  always_comb begin
    br_prefix[0] = 32'd0;
    ld_prefix[0] = 32'd0;
    for (int m = 1; m < 8; m = m + 1) begin
      br_prefix[m] = br_prefix[m-1] | (32'd1 << br_list[5*(m-1) +: 5]);
      ld_prefix[m] = ld_prefix[m-1] | (32'd1 << ld_list[5*(m-1) +: 5]);
    end
    older_branches[0] = 3'd0;
    older_loads[0] = 3'd0;
    for (int i = 1; i < 8; i = i + 1) begin
      older_branches[i] = older_branches[i-1] + {2'd0, in_branch[i-1]};
      older_loads[i] = older_loads[i-1] + {2'd0, in_load[i-1]};
    end
    for (int i = 0; i < 8; i = i + 1) begin
      if (in_branch[i]) begin
        slot_tag[i] = br_list[5*older_branches[i] +: 5];
      end else if (in_load[i]) begin
        slot_tag[i] = ld_list[5*older_loads[i] +: 5];
      end else begin
        slot_tag[i] = 5'd0;
      end
    end
  end

  assign alloc_branch_count = in_branch_count;
  assign alloc_load_count = in_load_count;

  // group size, stamps and banks
  logic [3:0]  group_size;
  logic [9:0]  slot_stamp [0:7];
  logic [2:0]  slot_bank [0:7];
  logic [8:0]  slot_entry [0:7];
  logic [15:0] quarter_add_next;
  logic [2:0]  last_slot;
  logic [8:0]  quarter_room;
  logic [3:0]  first_part;
  logic [1:0]  second_quarter;

  // A group's stamps are consecutive, so they fall into the quarter of the
  // first stamp and at most the next one.
  always_comb begin
    group_size = in_size;
    for (int i = 0; i < 8; i = i + 1) begin
      slot_stamp[i] = stamp + i[9:0];
      slot_bank[i] = rotation + i[2:0];
      slot_entry[i] = {slot_bank[i], entry_lowest[slot_bank[i]]};
    end
    last_slot = group_size[2:0] - 3'd1;
    quarter_room = 9'd256 - {1'b0, stamp[7:0]};
    first_part = (quarter_room < {5'd0, group_size}) ? quarter_room[3:0] : group_size;
    second_quarter = stamp[9:8] + 2'd1;

    // Each quarter's field is chosen by a compare rather than written at a
    // variable offset, which Verilator misreads once Yosys has flattened it.
    for (int q = 0; q < 4; q = q + 1) begin
      if (stamp[9:8] == q[1:0]) begin
        quarter_add_next[4*q +: 4] = first_part;
      end else if (second_quarter == q[1:0]) begin
        quarter_add_next[4*q +: 4] = group_size - first_part;
      end else begin
        quarter_add_next[4*q +: 4] = 4'd0;
      end
    end
  end

  // writes to the banks
  // Bank b takes slot (b - r) mod 8, so a group never writes one bank twice.
  // Each bank picks its slot's prefix of group tags directly, so the masks
  // pass one multiplexer rather than a slot choice and a rotation.
  logic [7:0]  bank_write;
  logic [33:0] slot_record [0:7];
  logic [31:0] bank_branch_mask [0:7];
  logic [31:0] bank_load_mask [0:7];

  always_comb begin
    for (int i = 0; i < 8; i = i + 1) begin
      slot_record[i] = {slot_stamp[i], in_exc[6*i +: 6], in_lsq[7*i +: 7], in_rel_preg[10*i +: 10], in_rel_valid[i]};
    end
    for (int b = 0; b < 8; b = b + 1) begin
      bank_write[b] = in_valid[bank_slot[b]];
      bank_branch_mask[b] = br_outstanding | br_prefix[older_branches[bank_slot[b]]];
      bank_load_mask[b] = ld_outstanding | ld_prefix[older_loads[bank_slot[b]]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 8'd0;
    end else begin
      wr_valid <= bank_write;
    end
  end

  for (genvar b = 0; b < 8; b = b + 1) begin : bank_port
    wire       write_clk;
    reg [5:0]  entry_q;
    reg [31:0] branch_mask_q;
    reg [31:0] load_mask_q;
    reg [33:0] record_q;

    rob_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (bank_write[b]),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      entry_q <= entry_lowest[b];
      branch_mask_q <= bank_branch_mask[b];
      load_mask_q <= bank_load_mask[b];
      record_q <= slot_record[bank_slot[b]];
    end

    assign wr_entry[6*b +: 6] = entry_q;
    assign wr_branch_mask[32*b +: 32] = branch_mask_q;
    assign wr_load_mask[32*b +: 32] = load_mask_q;
    assign wr_record[34*b +: 34] = record_q;
  end

  // free entries of each bank
  // A bank's written entry leaves its free map and the entries freed on the
  // free port join it; the lowest free entry is registered for the next
  // group.
  logic [ENTRIES-1:0] entry_free_next [0:7];
  logic [7:0]         bank_room;

  always_comb begin
    for (int b = 0; b < 8; b = b + 1) begin
      entry_free_next[b] = entry_free[b];
      if (bank_write[b]) begin
        entry_free_next[b][entry_lowest[b]] = 1'b0;
      end
      for (int s = 0; s < 8; s = s + 1) begin
        if (free_valid[s] && free_entry[9*s+6 +: 3] == b[2:0]) begin
          entry_free_next[b][free_entry[9*s +: 6]] = 1'b1;
        end
      end
      bank_room[b] = at_least_three(entry_free[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 3'd0;
      for (int b = 0; b < 8; b = b + 1) begin
        bank_slot[b] <= b[2:0];
      end
      stamp <= 10'd0;
      last_quarter <= 2'd3;
      quarter_add <= 16'd0;
      for (int b = 0; b < 8; b = b + 1) begin
        entry_free[b] <= {ENTRIES{1'b1}};
        entry_lowest[b] <= 6'd0;
      end
    end else begin
      rotation <= rotation + group_size[2:0];
      for (int b = 0; b < 8; b = b + 1) begin
        bank_slot[b] <= bank_slot[b] - group_size[2:0];
      end
      stamp <= stamp + {6'd0, group_size};
      if (group_size != 4'd0) begin
        last_quarter <= slot_stamp[last_slot][9:8];
      end
      quarter_add <= quarter_add_next;
      for (int b = 0; b < 8; b = b + 1) begin
        entry_free[b] <= entry_free_next[b];
        entry_lowest[b] <= lowest_index(entry_free_next[b]);
      end
    end
  end

  // entry numbers to rename, and the report stage
  reg [7:0]  report_valid;
  reg [7:0]  report_branch_q;
  reg [7:0]  report_load_q;
  reg [39:0] report_tag_q;
  reg [71:0] report_entry;
  reg [2:0]  report_rotation;
  wire       group_clk;

  rob_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (in_valid[0] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_entry_valid <= 8'd0;
      report_valid <= 8'd0;
      report_branch_q <= 8'd0;
      report_load_q <= 8'd0;
    end else begin
      disp_entry_valid <= in_valid;
      report_valid <= in_valid;
      report_branch_q <= in_branch;
      report_load_q <= in_load;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      disp_entry <= 72'd0;
      report_tag_q <= 40'd0;
      report_entry <= 72'd0;
      report_rotation <= 3'd0;
    end else begin
      for (int i = 0; i < 8; i = i + 1) begin
        disp_entry[9*i +: 9] <= slot_entry[i];
        report_tag_q[5*i +: 5] <= slot_tag[i];
        report_entry[9*i +: 9] <= slot_entry[i];
      end
      report_rotation <= rotation;
    end
  end

  assign report_branch = report_branch_q;
  assign report_load = report_load_q;
  assign report_tag = report_tag_q;

  for (genvar i = 0; i < 8; i = i + 1) begin : report_slot
    wire [2:0] bank;

    assign bank = report_rotation + i;
    assign report_mask[32*i +: 32] = wr_branch_mask[32*bank +: 32];
  end

  // killed in the acceptance cycle
  // The kill of the group's own acceptance cycle is in the copy now. The
  // write registers still hold the group's branch masks, one bank per slot,
  // and top_tags takes them as the masks of the group's new tags.
  logic [31:0] bank_mask;
  logic [7:0]  bank_killed;
  logic [7:0]  slot_killed;
  logic [7:0]  report_gen;

  always_comb begin
    for (int b = 0; b < 8; b = b + 1) begin
      bank_mask = wr_branch_mask[32*b +: 32];
      bank_killed[b] = copy_kill_valid & bank_mask[copy_kill_tag];
    end
    for (int i = 0; i < 8; i = i + 1) begin
      slot_killed[i] = report_valid[i] & bank_killed[report_rotation + i[2:0]];
      report_gen[i] = (report_branch_q[i] & br_gen[report_tag_q[5*i +: 5]]) | (report_load_q[i] & ld_gen[report_tag_q[5*i +: 5]]);
    end
  end

  assign report_killed = slot_killed;

  wire report_clk;

  rob_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (report_valid[0] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_alloc_valid <= 8'd0;
    end else begin
      res_alloc_valid <= report_valid;
    end
  end

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      res_alloc_branch <= 8'd0;
      res_alloc_load <= 8'd0;
      res_alloc_tag <= 40'd0;
      res_alloc_gen <= 8'd0;
      res_alloc_killed <= 8'd0;
      res_alloc_entry <= 72'd0;
    end else begin
      res_alloc_branch <= report_branch_q;
      res_alloc_load <= report_load_q;
      for (int i = 0; i < 8; i = i + 1) begin
        res_alloc_tag[5*i +: 5] <= (report_branch_q[i] | report_load_q[i]) ? report_tag_q[5*i +: 5] : 5'd0;
      end
      res_alloc_gen <= report_gen;
      res_alloc_killed <= slot_killed;
      res_alloc_entry <= report_entry;
    end
  end

  // ready
  // Three groups can still need room when the next one is accepted: the one
  // in the dispatch stage, the one at the port now, and the next. Each bank
  // keeps three free entries, and the next 24 stamps may only enter a
  // quarter with no live entries. For tags, the group at the port is counted
  // as eight branches and eight loads whatever it holds, so the late port
  // inputs reach disp_ready through accept alone. The free counts come
  // registered from top_tags.
  wire [6:0] br_spare;
  wire [6:0] ld_spare;
  wire       br_room;
  wire       ld_room;
  wire [1:0] next_quarter;
  wire       stamp_enter;
  wire       stamp_room;
  wire       tag_room;

  assign br_spare = {1'b0, br_free_count} - {3'd0, in_branch_count} - 7'd8;
  assign ld_spare = {1'b0, ld_free_count} - {3'd0, in_load_count} - 7'd8;
  assign br_room = ~br_spare[6] & (~accept | (br_spare[5:3] != 3'd0));
  assign ld_room = ~ld_spare[6] & (~accept | (ld_spare[5:3] != 3'd0));
  assign tag_room = br_room & ld_room;

  // The next stamp opens a new quarter when the counter sits on a quarter's
  // first stamp, or when 24 more stamps cross a quarter's end.
  assign next_quarter = last_quarter + 2'd1;
  assign stamp_enter = (stamp[9:8] != last_quarter) | (stamp[7:0] > 8'd232);
  assign stamp_room = ~stamp_enter | ~quarter_live[next_quarter];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= ~cfg_hold & tag_room & stamp_room & (&bank_room);
    end
  end

endmodule
