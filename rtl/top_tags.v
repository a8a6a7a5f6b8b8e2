// Branch and load tags: state, generation and the per-tag branch masks.
//
// Each tag is free, new (allocated, not yet reported), live or draining (freed
// by a kill while live). The top's copy of the broadcast frees resolved and
// killed tags, clears their columns in every per-tag mask and moves the tags
// whose mask holds a killed tag to draining or free. The j-th branch (load) of
// a group takes entry j of a registered list of free tags, which is refilled
// from the lowest free tags that it does not hold yet. A new tag's mask is
// written in its report cycle from its operation's registered mask, and in
// that cycle a kill reaches the tag through the report's killed flag.

module top_tags (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // copy of the broadcast
  input  wire [3:0]   copy_br_clear,
  input  wire [3:0]   copy_br_return,
  input  wire [19:0]  copy_br_tag,
  input  wire [3:0]   copy_ld_clear,
  input  wire [3:0]   copy_ld_return,
  input  wire [19:0]  copy_ld_tag,
  input  wire         copy_kill_valid,
  input  wire         copy_kill_return,
  input  wire [4:0]   copy_kill_tag,

  // branches and loads of the group in the dispatch stage
  input  wire [3:0]   alloc_branch_count,
  input  wire [3:0]   alloc_load_count,

  // report stage
  input  wire [7:0]   report_branch,
  input  wire [7:0]   report_load,
  input  wire [39:0]  report_tag,
  input  wire [7:0]   report_killed,
  input  wire [255:0] report_mask,

  // state seen by validation
  output wire [31:0]  br_live,
  output wire [31:0]  br_draining,
  output wire [31:0]  br_gen,
  output wire [31:0]  ld_live,
  output wire [31:0]  ld_draining,
  output wire [31:0]  ld_gen,

  // for the dispatch stage
  output wire [31:0]  br_outstanding,
  output wire [31:0]  ld_outstanding,
  output wire [39:0]  br_list,
  output wire [39:0]  ld_list,
  output wire [5:0]   br_free_count,
  output wire [5:0]   ld_free_count
);

  // sum of two counts in thermometer code, saturating at eight
  // Bit n of a code is set when the count is at least n + 1.
  function automatic [7:0] add_counts(input [7:0] a, input [7:0] b);
    begin
      add_counts = a | b;
      for (int n = 1; n < 8; n = n + 1) begin
        for (int i = 0; i < n; i = i + 1) begin
          add_counts[n] = add_counts[n] | (a[i] & b[n-1-i]);
        end
      end
    end
  endfunction

  // Running counts of the set bits of a vector, up to and including each
  // position, in thermometer code. The prefix tree has five levels of
  // and-or logic, which is shallower than binary adders here.
  function automatic [255:0] running_counts(input [31:0] bits);
    reg [7:0] count [0:31];
    begin
      for (int t = 0; t < 32; t = t + 1) begin
        count[t] = {7'd0, bits[t]};
      end
      for (int level = 0; level < 5; level = level + 1) begin
        for (int t = 0; t < 32; t = t + 1) begin
          if (((t >> level) & 1) == 1) begin
            count[t] = add_counts(count[t], count[((t >> level) << level) - 1]);
          end
        end
      end
      for (int t = 0; t < 32; t = t + 1) begin
        running_counts[8*t +: 8] = count[t];
      end
    end
  endfunction

  // the lowest eight set bits, as tag numbers, from their running counts
  function automatic [39:0] lowest_eight(input [31:0] bits, input [255:0] counts);
    reg [7:0] below;
    begin
      lowest_eight = 40'd0;
      for (int t = 0; t < 32; t = t + 1) begin
        below = (t == 0) ? 8'd0 : counts[8*(t-1) +: 8];
        for (int j = 0; j < 8; j = j + 1) begin
          if (bits[t] && (j == 0 || below[j-1]) && !below[j]) begin
            lowest_eight[5*j +: 5] = lowest_eight[5*j +: 5] | t[4:0];
          end
        end
      end
    end
  endfunction

  // the set bits whose running count is at most a limit of 0 to 8
  function automatic [31:0] first_bits(input [31:0] bits, input [255:0] counts, input [3:0] limit);
    reg [7:0] below;
    begin
      first_bits = 32'd0;
      for (int t = 0; t < 32; t = t + 1) begin
        below = (t == 0) ? 8'd0 : counts[8*(t-1) +: 8];
        for (int m = 1; m < 9; m = m + 1) begin
          if (limit == m[3:0] && !below[m-1]) begin
            first_bits[t] = bits[t];
          end
        end
      end
    end
  endfunction

  // a thermometer code of up to eight, as a number
  function automatic [3:0] thermometer_value(input [7:0] code);
    begin
      thermometer_value = 4'd0;
      for (int n = 0; n < 8; n = n + 1) begin
        if (code[n]) begin
          thermometer_value = n[3:0] + 4'd1;
        end
      end
    end
  endfunction

  function automatic [5:0] count_ones(input [31:0] bits);
    begin
      count_ones = 6'd0;
      for (int t = 0; t < 32; t = t + 1) begin
        count_ones = count_ones + {5'd0, bits[t]};
      end
    end
  endfunction

  // refill of a list: entries from shift on, then the fresh tags
  function automatic [39:0] refill(input [39:0] list, input [3:0] shift, input [3:0] remaining, input [39:0] fresh);
    begin
      refill = 40'd0;
      for (int j = 0; j < 8; j = j + 1) begin
        for (int k = 0; k < 8; k = k + 1) begin
          if (j < remaining && k == j + {28'd0, shift}) begin
            refill[5*j +: 5] = list[5*k +: 5];
          end
          if (j >= remaining && k == j - {28'd0, remaining}) begin
            refill[5*j +: 5] = fresh[5*k +: 5];
          end
        end
      end
    end
  endfunction

  reg [31:0] br_new_q;
  reg [31:0] br_live_q;
  reg [31:0] br_draining_q;
  reg [31:0] br_gen_q;
  reg [31:0] ld_new_q;
  reg [31:0] ld_live_q;
  reg [31:0] ld_draining_q;
  reg [31:0] ld_gen_q;
  reg [31:0] br_mask_q [0:31];
  reg [31:0] ld_mask_q [0:31];

  reg [39:0] br_list_q;
  reg [39:0] ld_list_q;
  reg [3:0]  br_list_count;
  reg [3:0]  ld_list_count;
  reg [31:0] br_listed;
  reg [31:0] ld_listed;
  reg [31:0] br_free;
  reg [31:0] ld_free;

  // copy and report decode
  logic [31:0] br_release;
  logic [31:0] ld_release;
  logic [31:0] br_victim;
  logic [31:0] ld_victim;
  logic [31:0] br_report;
  logic [31:0] ld_report;
  logic [31:0] br_report_killed;
  logic [31:0] ld_report_killed;
  logic [31:0] br_mask_write [0:31];
  logic [31:0] ld_mask_write [0:31];

  always_comb begin
    for (int t = 0; t < 32; t = t + 1) begin
      br_release[t] = (copy_kill_valid | copy_kill_return) & (copy_kill_tag == t[4:0]);
      ld_release[t] = 1'b0;
      for (int p = 0; p < 4; p = p + 1) begin
        br_release[t] = br_release[t] | ((copy_br_clear[p] | copy_br_return[p]) & (copy_br_tag[5*p +: 5] == t[4:0]));
        ld_release[t] = ld_release[t] | ((copy_ld_clear[p] | copy_ld_return[p]) & (copy_ld_tag[5*p +: 5] == t[4:0]));
      end
      br_report[t] = 1'b0;
      ld_report[t] = 1'b0;
      br_report_killed[t] = 1'b0;
      ld_report_killed[t] = 1'b0;
      br_mask_write[t] = 32'd0;
      ld_mask_write[t] = 32'd0;
      for (int s = 0; s < 8; s = s + 1) begin
        if (report_branch[s] && report_tag[5*s +: 5] == t[4:0]) begin
          br_report[t] = 1'b1;
          br_report_killed[t] = report_killed[s];
          br_mask_write[t] = report_mask[32*s +: 32];
        end
        if (report_load[s] && report_tag[5*s +: 5] == t[4:0]) begin
          ld_report[t] = 1'b1;
          ld_report_killed[t] = report_killed[s];
          ld_mask_write[t] = report_mask[32*s +: 32];
        end
      end
      // A tag in its report cycle has no mask written yet.
      br_victim[t] = br_report[t] ? br_report_killed[t] : (copy_kill_valid & br_mask_q[t][copy_kill_tag]);
      ld_victim[t] = ld_report[t] ? ld_report_killed[t] : (copy_kill_valid & ld_mask_q[t][copy_kill_tag]);
    end
  end

  // allocation by list position
  logic [3:0]  br_take;
  logic [3:0]  ld_take;
  logic [31:0] br_entry_hot [0:7];
  logic [31:0] ld_entry_hot [0:7];
  logic [31:0] br_alloc;
  logic [31:0] ld_alloc;

  always_comb begin
    br_take = alloc_branch_count;
    ld_take = alloc_load_count;
    br_alloc = 32'd0;
    ld_alloc = 32'd0;
    for (int j = 0; j < 8; j = j + 1) begin
      br_entry_hot[j] = 32'd1 << br_list_q[5*j +: 5];
      ld_entry_hot[j] = 32'd1 << ld_list_q[5*j +: 5];
      if (j < br_take) begin
        br_alloc = br_alloc | br_entry_hot[j];
      end
      if (j < ld_take) begin
        ld_alloc = ld_alloc | ld_entry_hot[j];
      end
    end
  end

  // state
  // A release (resolution, return or kill of the tag itself) makes a tag
  // free, and wins over the kill of an older branch in the same copy, which
  // is how a resolution of a tag that the same kill frees is taken as its
  // return. A victim of a kill goes from new to free and from live to
  // draining. A report moves a new tag to live.
  wire [31:0] br_keep;
  wire [31:0] ld_keep;
  wire [31:0] br_new_next;
  wire [31:0] br_live_next;
  wire [31:0] br_draining_next;
  wire [31:0] ld_new_next;
  wire [31:0] ld_live_next;
  wire [31:0] ld_draining_next;

  assign br_keep = ~br_release & ~br_victim;
  assign ld_keep = ~ld_release & ~ld_victim;

  assign br_new_next = br_alloc | (br_new_q & br_keep & ~br_report);
  assign br_live_next = (br_live_q & br_keep) | (br_new_q & br_keep & br_report);
  assign br_draining_next = (br_draining_q & ~br_release) | (br_live_q & ~br_release & br_victim);

  assign ld_new_next = ld_alloc | (ld_new_q & ld_keep & ~ld_report);
  assign ld_live_next = (ld_live_q & ld_keep) | (ld_new_q & ld_keep & ld_report);
  assign ld_draining_next = (ld_draining_q & ~ld_release) | (ld_live_q & ~ld_release & ld_victim);

  // The free vectors are kept as registers too, so the search for free tags
  // starts straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_free <= 32'hffff_ffff;
      ld_free <= 32'hffff_ffff;
    end else begin
      br_free <= ~(br_new_next | br_live_next | br_draining_next);
      ld_free <= ~(ld_new_next | ld_live_next | ld_draining_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_new_q <= 32'd0;
      br_live_q <= 32'd0;
      br_draining_q <= 32'd0;
      br_gen_q <= 32'd0;
      ld_new_q <= 32'd0;
      ld_live_q <= 32'd0;
      ld_draining_q <= 32'd0;
      ld_gen_q <= 32'd0;
    end else begin
      br_new_q <= br_new_next;
      br_live_q <= br_live_next;
      br_draining_q <= br_draining_next;
      br_gen_q <= br_gen_q ^ br_alloc;
      ld_new_q <= ld_new_next;
      ld_live_q <= ld_live_next;
      ld_draining_q <= ld_draining_next;
      ld_gen_q <= ld_gen_q ^ ld_alloc;
    end
  end

  // per-tag branch masks
  // A released branch tag leaves every mask in the cycle it is freed, so a
  // later kill of its next owner cannot reach an older tag through a stale
  // bit. The write takes the same release out, as the bank does.
  wire mask_enable;
  wire mask_clk;

  assign mask_enable = ~rst_n | (|report_branch) | (|report_load) | (|br_release);

  rob_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (mask_enable),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int t = 0; t < 32; t = t + 1) begin
      if (!rst_n) begin
        br_mask_q[t] <= 32'd0;
        ld_mask_q[t] <= 32'd0;
      end else begin
        br_mask_q[t] <= (br_report[t] ? br_mask_write[t] : br_mask_q[t]) & ~br_release;
        ld_mask_q[t] <= (ld_report[t] ? ld_mask_write[t] : ld_mask_q[t]) & ~br_release;
      end
    end
  end

  // views for validation and dispatch
  // Validation runs one cycle ahead of the copy, so the tags that the copy
  // releases are taken out of its view here.
  assign br_live = br_live_q & ~br_release;
  assign br_draining = br_draining_q & ~br_release;
  assign br_gen = br_gen_q;
  assign ld_live = ld_live_q & ~ld_release;
  assign ld_draining = ld_draining_q & ~ld_release;
  assign ld_gen = ld_gen_q;

  assign br_outstanding = (br_new_q | br_live_q) & br_keep;
  assign ld_outstanding = (ld_new_q | ld_live_q) & ld_keep;

  // free tags and the lists
  // The next list keeps the entries that this group does not take and adds
  // the lowest free tags that are not listed yet. A tag freed in this cycle
  // can join the list one cycle later. The listed tags are also kept as a
  // bit vector, so the search needs no decode of the list.
  wire [31:0]  br_fresh_bits;
  wire [31:0]  ld_fresh_bits;
  wire [255:0] br_fresh_counts;
  wire [255:0] ld_fresh_counts;
  wire [3:0]   br_remaining;
  wire [3:0]   ld_remaining;
  wire [3:0]   br_room;
  wire [3:0]   ld_room;
  wire [4:0]   br_count_sum;
  wire [4:0]   ld_count_sum;

  assign br_free_count = count_ones(br_free);
  assign ld_free_count = count_ones(ld_free);

  assign br_fresh_bits = br_free & ~br_listed;
  assign ld_fresh_bits = ld_free & ~ld_listed;
  assign br_fresh_counts = running_counts(br_fresh_bits);
  assign ld_fresh_counts = running_counts(ld_fresh_bits);
  assign br_remaining = (br_list_count > br_take) ? br_list_count - br_take : 4'd0;
  assign ld_remaining = (ld_list_count > ld_take) ? ld_list_count - ld_take : 4'd0;
  assign br_room = 4'd8 - br_remaining;
  assign ld_room = 4'd8 - ld_remaining;
  assign br_count_sum = {1'b0, br_remaining} + {1'b0, thermometer_value(br_fresh_counts[255:248])};
  assign ld_count_sum = {1'b0, ld_remaining} + {1'b0, thermometer_value(ld_fresh_counts[255:248])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j = j + 1) begin
        br_list_q[5*j +: 5] <= j[4:0];
        ld_list_q[5*j +: 5] <= j[4:0];
      end
      br_list_count <= 4'd8;
      ld_list_count <= 4'd8;
      br_listed <= 32'h0000_00ff;
      ld_listed <= 32'h0000_00ff;
    end else begin
      br_list_q <= refill(br_list_q, br_take, br_remaining, lowest_eight(br_fresh_bits, br_fresh_counts));
      ld_list_q <= refill(ld_list_q, ld_take, ld_remaining, lowest_eight(ld_fresh_bits, ld_fresh_counts));
      br_list_count <= (br_count_sum > 5'd8) ? 4'd8 : br_count_sum[3:0];
      ld_list_count <= (ld_count_sum > 5'd8) ? 4'd8 : ld_count_sum[3:0];
      br_listed <= (br_listed & ~br_alloc) | first_bits(br_fresh_bits, br_fresh_counts, br_room);
      ld_listed <= (ld_listed & ~ld_alloc) | first_bits(ld_fresh_bits, ld_fresh_counts, ld_room);
    end
  end

  assign br_list = br_list_q;
  assign ld_list = ld_list_q;

endmodule
