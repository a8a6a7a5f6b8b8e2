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

  // generations for the report stage, and next state for validation
  output wire [31:0]  br_gen,
  output wire [31:0]  ld_gen,
  output wire [31:0]  br_live_d,
  output wire [31:0]  br_draining_d,
  output wire [31:0]  br_gen_d,
  output wire [31:0]  ld_live_d,
  output wire [31:0]  ld_draining_d,
  output wire [31:0]  ld_gen_d,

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

  // running counts within a group of eight, up to and including each position
  function automatic [63:0] group_counts(input [7:0] bits);
    reg [7:0] count [0:7];
    begin
      for (int p = 0; p < 8; p = p + 1) begin
        count[p] = {7'd0, bits[p]};
      end
      for (int level = 0; level < 3; level = level + 1) begin
        for (int p = 0; p < 8; p = p + 1) begin
          if (((p >> level) & 1) == 1) begin
            count[p] = add_counts(count[p], count[((p >> level) << level) - 1]);
          end
        end
      end
      for (int p = 0; p < 8; p = p + 1) begin
        group_counts[8*p +: 8] = count[p];
      end
    end
  endfunction

  // thermometer code equal to k
  function automatic is_value(input [7:0] code, input int k);
    begin
      is_value = (k == 0) ? ~code[0] : (code[k-1] & ~code[k]);
    end
  endfunction

  // tags of a group's set bits, in order
  // Empty entries must read as zero, because the merges OR lists together.
  function automatic [39:0] group_tags(input [7:0] bits, input [63:0] counts, input [1:0] group);
    reg [7:0] below;
    begin
      group_tags = 40'd0;
      for (int i = 0; i < 8; i = i + 1) begin
        if (counts[56+i]) begin
          group_tags[5*i+3 +: 2] = group;
        end
      end
      for (int p = 0; p < 8; p = p + 1) begin
        below = (p == 0) ? 8'd0 : counts[8*(p-1) +: 8];
        for (int i = 0; i < 8; i = i + 1) begin
          if (bits[p] && is_value(below, i)) begin
            group_tags[5*i +: 3] = group_tags[5*i +: 3] | p[2:0];
          end
        end
      end
    end
  endfunction

  // first eight entries of list a (count entries long), then list b
  function automatic [39:0] merge(input [39:0] a, input [7:0] count, input [39:0] b);
    begin
      merge = a;
      for (int s = 0; s < 8; s = s + 1) begin
        for (int k = 0; k <= s; k = k + 1) begin
          if (is_value(count, k)) begin
            merge[5*s +: 5] = merge[5*s +: 5] | b[5*(s-k) +: 5];
          end
        end
      end
    end
  endfunction

  // Search for the fresh tags that refill a list behind its kept entries.
  // The four groups of eight compact and count their own tags at once. The
  // compacted lists are then merged pairwise, each merge selected by the
  // count of its lower list, rather than ranked by a prefix count over all 32
  // tags. The result is {list length, newly listed tags, fill of the list}.
  function automatic [79:0] search(input [31:0] bits, input [7:0] kept);
    reg [63:0] counts [0:3];
    reg [39:0] tags [0:3];
    reg [7:0]  offset [0:3];
    reg [7:0]  lower_count;
    reg [7:0]  upper_count;
    reg [39:0] lower;
    reg [39:0] upper;
    reg [39:0] fill;
    reg [31:0] listed;
    reg [7:0]  length;
    reg [7:0]  below;
    begin
      for (int g = 0; g < 4; g = g + 1) begin
        counts[g] = group_counts(bits[8*g +: 8]);
        tags[g] = group_tags(bits[8*g +: 8], counts[g], g[1:0]);
      end

      // merge of the groups
      lower_count = add_counts(counts[0][63:56], counts[1][63:56]);
      upper_count = add_counts(counts[2][63:56], counts[3][63:56]);
      lower = merge(tags[0], counts[0][63:56], tags[1]);
      upper = merge(tags[2], counts[2][63:56], tags[3]);
      fill = merge(40'd0, kept, merge(lower, lower_count, upper));
      length = add_counts(add_counts(kept, lower_count), upper_count);

      // offsets of the groups, for the tags that land in the list
      offset[0] = kept;
      offset[1] = add_counts(kept, counts[0][63:56]);
      offset[2] = add_counts(kept, lower_count);
      offset[3] = add_counts(offset[1], add_counts(counts[1][63:56], counts[2][63:56]));
      listed = 32'd0;
      for (int g = 0; g < 4; g = g + 1) begin
        for (int p = 0; p < 8; p = p + 1) begin
          below = (p == 0) ? 8'd0 : counts[g][8*(p-1) +: 8];
          for (int k = 0; k < 8; k = k + 1) begin
            if (bits[8*g+p] && is_value(below, k) && !offset[g][7-k]) begin
              listed[8*g+p] = 1'b1;
            end
          end
        end
      end

      search = {length, listed, fill};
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

  // kept entries of a list, moved to its head
  function automatic [39:0] keep_entries(input [39:0] list, input [3:0] shift, input [7:0] kept);
    begin
      keep_entries = 40'd0;
      for (int j = 0; j < 8; j = j + 1) begin
        for (int k = 0; k < 8; k = k + 1) begin
          if (kept[j] && k == j + {28'd0, shift}) begin
            keep_entries[5*j +: 5] = list[5*k +: 5];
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
  // Validation keeps its own registers of the live and draining tags, loaded
  // from the inputs of the state registers here. It takes out the releases
  // of the copy that it registers in the same cycle, which this block
  // applies only one cycle later. A tag in its report cycle here is left
  // out of the live view: validation checks a port input one cycle after
  // the port takes it, and the tag is new at the port until its report
  // arrives there, one cycle after this block makes it live.
  assign br_gen = br_gen_q;
  assign ld_gen = ld_gen_q;
  assign br_live_d = br_live_q & br_keep;
  assign br_draining_d = br_draining_next;
  assign br_gen_d = br_gen_q ^ br_alloc;
  assign ld_live_d = ld_live_q & ld_keep;
  assign ld_draining_d = ld_draining_next;
  assign ld_gen_d = ld_gen_q ^ ld_alloc;

  assign br_outstanding = (br_new_q | br_live_q) & br_keep;
  assign ld_outstanding = (ld_new_q | ld_live_q) & ld_keep;

  // free tags and the lists
  // The next list keeps the entries that this group does not take and adds
  // the lowest free tags that are not listed yet. A tag freed in this cycle
  // can join the list one cycle later. The listed tags are also kept as a
  // bit vector, so the search needs no decode of the list.
  wire [31:0] br_fresh_bits;
  wire [31:0] ld_fresh_bits;
  wire [7:0]  br_kept;
  wire [7:0]  ld_kept;
  wire [79:0] br_search;
  wire [79:0] ld_search;

  // free counts for disp_ready
  // The counts are registered to keep the popcount out of the ready path.
  // Each is the free tags of the cycle before and the tags that the copy
  // released in it, less the dispatch stage's take. That is this cycle's
  // free count, except that new tags freed by a kill are counted one cycle
  // late, which can only hold disp_ready low a cycle longer.
  reg [5:0] br_free_left;
  reg [5:0] ld_free_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_free_left <= 6'd32;
      ld_free_left <= 6'd32;
    end else begin
      br_free_left <= count_ones(br_free | br_release) - {2'd0, br_take};
      ld_free_left <= count_ones(ld_free | ld_release) - {2'd0, ld_take};
    end
  end

  assign br_free_count = br_free_left;
  assign ld_free_count = ld_free_left;

  assign br_fresh_bits = br_free & ~br_listed;
  assign ld_fresh_bits = ld_free & ~ld_listed;

  // entries that stay in the list, in thermometer code
  for (genvar n = 0; n < 8; n = n + 1) begin : kept_code
    assign br_kept[n] = {1'b0, br_list_count} > {1'b0, br_take} + n;
    assign ld_kept[n] = {1'b0, ld_list_count} > {1'b0, ld_take} + n;
  end

  assign br_search = search(br_fresh_bits, br_kept);
  assign ld_search = search(ld_fresh_bits, ld_kept);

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
      br_list_q <= keep_entries(br_list_q, br_take, br_kept) | br_search[39:0];
      ld_list_q <= keep_entries(ld_list_q, ld_take, ld_kept) | ld_search[39:0];
      br_list_count <= thermometer_value(br_search[79:72]);
      ld_list_count <= thermometer_value(ld_search[79:72]);
      br_listed <= (br_listed & ~br_alloc) | br_search[71:40];
      ld_listed <= (ld_listed & ~ld_alloc) | ld_search[71:40];
    end
  end

  assign br_list = br_list_q;
  assign ld_list = ld_list_q;

endmodule
