// Resolution port, validation and the mask-clear broadcast.
//
// Resolutions and the kill are registered at the port, each tag also decoded
// to one-hot. Beside them we register, for each tag and generation, whether
// the tag is live or draining in the next cycle's view, formed from the next
// state of top_tags less the releases of the copy registered here. In that
// view a tag that top_tags reports in this cycle is still new, since its
// report reaches the port only in the next cycle. Validation
// is then an and-or of the one-hot tags with those vectors; its clears and
// kill drive the banks' broadcast ports directly and load the top's own copy
// of the broadcast, which top_tags and top_dispatch apply a cycle later.

module top_resolve (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  res_br_valid,
  input  wire [19:0] res_br_tag,
  input  wire [3:0]  res_br_gen,
  input  wire [3:0]  res_ld_valid,
  input  wire [19:0] res_ld_tag,
  input  wire [3:0]  res_ld_gen,
  input  wire        res_kill_valid,
  input  wire [4:0]  res_kill_tag,
  input  wire        res_kill_gen,

  input  wire [31:0] br_live_d,
  input  wire [31:0] br_draining_d,
  input  wire [31:0] br_gen_d,
  input  wire [31:0] ld_live_d,
  input  wire [31:0] ld_draining_d,
  input  wire [31:0] ld_gen_d,

  output wire [3:0]  bc_br_valid,
  output wire [19:0] bc_br_tag,
  output wire [3:0]  bc_ld_valid,
  output wire [19:0] bc_ld_tag,
  output wire        bc_kill_valid,
  output wire [4:0]  bc_kill_tag,

  output reg  [3:0]  copy_br_clear,
  output reg  [3:0]  copy_br_return,
  output reg  [19:0] copy_br_tag,
  output reg  [3:0]  copy_ld_clear,
  output reg  [3:0]  copy_ld_return,
  output reg  [19:0] copy_ld_tag,
  output reg         copy_kill_valid,
  output reg         copy_kill_return,
  output reg  [4:0]  copy_kill_tag,

  output reg         free_error,
  output reg         gen_error
);

  // input registers
  // While the core is in reset the port is ignored. A one-hot tag is zero
  // when its port is not valid. kill_same marks a branch port that names
  // the kill's tag, and kill_match one that also names its generation. The
  // generations are registered twice: the second copies drive the 32
  // release terms of each port, so the checks that feed the broadcast see a
  // light load.
  reg [3:0]  br_valid_q;
  reg [19:0] br_tag_q;
  reg [3:0]  br_gen_q;
  reg [3:0]  ld_valid_q;
  reg [19:0] ld_tag_q;
  reg [3:0]  ld_gen_q;
  reg        kill_valid_q;
  reg [4:0]  kill_tag_q;
  reg        kill_gen_q;

  reg [3:0][31:0] br_hot_q;
  reg [3:0][31:0] ld_hot_q;
  reg [31:0]      kill_hot_q;
  reg [3:0]       kill_same_q;
  reg [3:0]       kill_match_q;
  reg [3:0]       br_gen_release_q;
  reg [3:0]       ld_gen_release_q;
  reg             kill_gen_release_q;

  logic [3:0][31:0] br_hot_d;
  logic [3:0][31:0] ld_hot_d;
  logic [31:0]      kill_hot_d;
  logic [3:0]       kill_same_d;
  logic [3:0]       kill_match_d;

  always_comb begin
    for (int t = 0; t < 32; t = t + 1) begin
      kill_hot_d[t] = res_kill_valid & (res_kill_tag == t[4:0]);
      for (int p = 0; p < 4; p = p + 1) begin
        br_hot_d[p][t] = res_br_valid[p] & (res_br_tag[5*p +: 5] == t[4:0]);
        ld_hot_d[p][t] = res_ld_valid[p] & (res_ld_tag[5*p +: 5] == t[4:0]);
      end
    end
    for (int p = 0; p < 4; p = p + 1) begin
      kill_same_d[p] = res_kill_valid & (res_kill_tag == res_br_tag[5*p +: 5]);
      kill_match_d[p] = kill_same_d[p] & (res_kill_gen == res_br_gen[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid_q <= 4'd0;
      br_tag_q <= 20'd0;
      br_gen_q <= 4'd0;
      ld_valid_q <= 4'd0;
      ld_tag_q <= 20'd0;
      ld_gen_q <= 4'd0;
      kill_valid_q <= 1'b0;
      kill_tag_q <= 5'd0;
      kill_gen_q <= 1'b0;
      br_hot_q <= '0;
      ld_hot_q <= '0;
      kill_hot_q <= 32'd0;
      kill_same_q <= 4'd0;
      kill_match_q <= 4'd0;
      br_gen_release_q <= 4'd0;
      ld_gen_release_q <= 4'd0;
      kill_gen_release_q <= 1'b0;
    end else begin
      br_valid_q <= res_br_valid;
      br_tag_q <= res_br_tag;
      br_gen_q <= res_br_gen;
      ld_valid_q <= res_ld_valid;
      ld_tag_q <= res_ld_tag;
      ld_gen_q <= res_ld_gen;
      kill_valid_q <= res_kill_valid;
      kill_tag_q <= res_kill_tag;
      kill_gen_q <= res_kill_gen;
      br_hot_q <= br_hot_d;
      ld_hot_q <= ld_hot_d;
      kill_hot_q <= kill_hot_d;
      kill_same_q <= kill_same_d;
      kill_match_q <= kill_match_d;
      br_gen_release_q <= res_br_gen;
      ld_gen_release_q <= res_ld_gen;
      kill_gen_release_q <= res_kill_gen;
    end
  end

  // accepted tags
  // Bit t of entry g is set when tag t is live (draining) with generation
  // g in this cycle's view: the state registers of top_tags with the
  // releases of this cycle's copy taken out.
  reg [1:0][31:0] br_live_at;
  reg [1:0][31:0] br_draining_at;
  reg [1:0][31:0] ld_live_at;
  reg [1:0][31:0] ld_draining_at;

  // kill check
  wire [1:0] kill_live_found;
  wire [1:0] kill_draining_found;
  wire       kill_clear;
  wire       kill_return;
  wire       kill_free_error;
  wire       kill_gen_error;

  for (genvar g = 0; g < 2; g = g + 1) begin : kill_lookup
    assign kill_live_found[g] = |(kill_hot_q & br_live_at[g]);
    assign kill_draining_found[g] = |(kill_hot_q & br_draining_at[g]);
  end

  assign kill_clear = kill_live_found[kill_gen_q];
  assign kill_return = kill_draining_found[kill_gen_q];
  assign kill_free_error = kill_valid_q & ~(|kill_live_found) & ~(|kill_draining_found);
  assign kill_gen_error = kill_live_found[~kill_gen_q] | kill_draining_found[~kill_gen_q];

  // resolution checks
  // A branch resolution of the tag that a taken kill names in the same cycle
  // is dropped, because the kill wins. The kill is taken exactly when its tag
  // is in use with its generation, so the port's own check decides the rest:
  // a match of tag and generation drops a clear or return, and a match of
  // the tag alone drops a generation error. A resolution of a tag that the
  // kill frees as a younger branch or load still goes out as a clear; every
  // entry that carries that tag also carries the killed tag, so it is killed
  // in the same cycle and the clear changes nothing.
  wire [3:0] br_clear;
  wire [3:0] br_return;
  wire [3:0] br_free_error;
  wire [3:0] br_gen_error;
  wire [3:0] ld_clear;
  wire [3:0] ld_return;
  wire [3:0] ld_free_error;
  wire [3:0] ld_gen_error;

  for (genvar port = 0; port < 4; port = port + 1) begin : check
    wire [1:0] br_live_found;
    wire [1:0] br_draining_found;
    wire [1:0] ld_live_found;
    wire [1:0] ld_draining_found;
    wire       br_gen;
    wire       ld_gen;
    wire       killed_other;

    for (genvar g = 0; g < 2; g = g + 1) begin : lookup
      assign br_live_found[g] = |(br_hot_q[port] & br_live_at[g]);
      assign br_draining_found[g] = |(br_hot_q[port] & br_draining_at[g]);
      assign ld_live_found[g] = |(ld_hot_q[port] & ld_live_at[g]);
      assign ld_draining_found[g] = |(ld_hot_q[port] & ld_draining_at[g]);
    end

    assign br_gen = br_gen_q[port];
    assign ld_gen = ld_gen_q[port];
    assign killed_other = kill_same_q[port] & ~kill_match_q[port];

    assign br_clear[port] = br_live_found[br_gen] & ~kill_match_q[port];
    assign br_return[port] = br_draining_found[br_gen] & ~kill_match_q[port];
    assign br_free_error[port] = br_valid_q[port] & ~(|br_live_found) & ~(|br_draining_found);
    assign br_gen_error[port] = (br_live_found[~br_gen] | br_draining_found[~br_gen]) & ~killed_other;

    assign ld_clear[port] = ld_live_found[ld_gen];
    assign ld_return[port] = ld_draining_found[ld_gen];
    assign ld_free_error[port] = ld_valid_q[port] & ~(|ld_live_found) & ~(|ld_draining_found);
    assign ld_gen_error[port] = ld_live_found[~ld_gen] | ld_draining_found[~ld_gen];
  end

  // broadcast to the banks
  assign bc_br_valid = br_clear;
  assign bc_br_tag = br_tag_q;
  assign bc_ld_valid = ld_clear;
  assign bc_ld_tag = ld_tag_q;
  assign bc_kill_valid = kill_clear;
  assign bc_kill_tag = kill_tag_q;

  // releases of the next copy
  // These are the tags that top_tags takes out of its state when it applies
  // the copy registered below. Each port releases its tag when the tag is in
  // use with the port's generation, which is read per tag rather than from
  // the port's result, to keep the broadcast nets free of this load. A
  // branch port that the kill overrides names the kill's tag, which the
  // kill releases itself.
  logic [1:0][31:0] br_in_use;
  logic [1:0][31:0] ld_in_use;
  logic [31:0]      br_release;
  logic [31:0]      ld_release;

  always_comb begin
    br_in_use = br_live_at | br_draining_at;
    ld_in_use = ld_live_at | ld_draining_at;
    br_release = kill_hot_q & br_in_use[kill_gen_release_q];
    ld_release = 32'd0;
    for (int p = 0; p < 4; p = p + 1) begin
      br_release = br_release | (br_hot_q[p] & br_in_use[br_gen_release_q[p]]);
      ld_release = ld_release | (ld_hot_q[p] & ld_in_use[ld_gen_release_q[p]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_live_at <= '0;
      br_draining_at <= '0;
      ld_live_at <= '0;
      ld_draining_at <= '0;
    end else begin
      br_live_at[0] <= br_live_d & ~br_release & ~br_gen_d;
      br_live_at[1] <= br_live_d & ~br_release & br_gen_d;
      br_draining_at[0] <= br_draining_d & ~br_release & ~br_gen_d;
      br_draining_at[1] <= br_draining_d & ~br_release & br_gen_d;
      ld_live_at[0] <= ld_live_d & ~ld_release & ~ld_gen_d;
      ld_live_at[1] <= ld_live_d & ~ld_release & ld_gen_d;
      ld_draining_at[0] <= ld_draining_d & ~ld_release & ~ld_gen_d;
      ld_draining_at[1] <= ld_draining_d & ~ld_release & ld_gen_d;
    end
  end

  // copy for the top, and error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_br_clear <= 4'd0;
      copy_br_return <= 4'd0;
      copy_br_tag <= 20'd0;
      copy_ld_clear <= 4'd0;
      copy_ld_return <= 4'd0;
      copy_ld_tag <= 20'd0;
      copy_kill_valid <= 1'b0;
      copy_kill_return <= 1'b0;
      copy_kill_tag <= 5'd0;
      free_error <= 1'b0;
      gen_error <= 1'b0;
    end else begin
      copy_br_clear <= br_clear;
      copy_br_return <= br_return;
      copy_br_tag <= br_tag_q;
      copy_ld_clear <= ld_clear;
      copy_ld_return <= ld_return;
      copy_ld_tag <= ld_tag_q;
      copy_kill_valid <= kill_clear;
      copy_kill_return <= kill_return;
      copy_kill_tag <= kill_tag_q;
      free_error <= (|br_free_error) | (|ld_free_error) | kill_free_error;
      gen_error <= (|br_gen_error) | (|ld_gen_error) | kill_gen_error;
    end
  end

endmodule
