// Resolution port, validation and the mask-clear broadcast.
//
// Resolutions and the kill are registered at the port. In the next cycle
// each one is checked against the tag state of top_tags (state live or
// draining, generation equal) and the checked clears and kill drive the
// banks' broadcast ports directly, which is the one path from the top to the
// banks with logic ahead of its wire. The same result is registered once more
// as the top's own copy of the broadcast, which top_tags and top_dispatch
// apply one cycle later, together with the returns of draining tags and the
// error pulses for the ring status.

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

  input  wire [31:0] br_live,
  input  wire [31:0] br_draining,
  input  wire [31:0] br_gen,
  input  wire [31:0] ld_live,
  input  wire [31:0] ld_draining,
  input  wire [31:0] ld_gen,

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
  // While the core is in reset the port is ignored.
  reg [3:0]  br_valid_q;
  reg [19:0] br_tag_q;
  reg [3:0]  br_gen_q;
  reg [3:0]  ld_valid_q;
  reg [19:0] ld_tag_q;
  reg [3:0]  ld_gen_q;
  reg        kill_valid_q;
  reg [4:0]  kill_tag_q;
  reg        kill_gen_q;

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
    end
  end

  // kill check
  wire kill_live;
  wire kill_draining;
  wire kill_gen_equal;
  wire kill_taken;
  wire kill_clear;
  wire kill_return;
  wire kill_free_error;
  wire kill_gen_error;

  assign kill_live = br_live[kill_tag_q];
  assign kill_draining = br_draining[kill_tag_q];
  assign kill_gen_equal = br_gen[kill_tag_q] == kill_gen_q;
  assign kill_clear = kill_valid_q & kill_live & kill_gen_equal;
  assign kill_return = kill_valid_q & kill_draining & kill_gen_equal;
  assign kill_taken = kill_clear | kill_return;
  assign kill_free_error = kill_valid_q & ~kill_live & ~kill_draining;
  assign kill_gen_error = kill_valid_q & (kill_live | kill_draining) & ~kill_gen_equal;

  // resolution checks
  // A branch resolution of the tag that a taken kill names in the same cycle
  // is dropped, because the kill wins. A resolution of a tag that the kill
  // frees as a younger branch or load still goes out as a clear; every entry
  // that carries that tag also carries the killed tag, so it is killed in the
  // same cycle and the clear changes nothing.
  wire [3:0] br_clear;
  wire [3:0] br_return;
  wire [3:0] br_free_error;
  wire [3:0] br_gen_error;
  wire [3:0] ld_clear;
  wire [3:0] ld_return;
  wire [3:0] ld_free_error;
  wire [3:0] ld_gen_error;

  genvar port;

  for (port = 0; port < 4; port = port + 1) begin : check
    wire [4:0] br_tag;
    wire [4:0] ld_tag;
    wire       br_live_hit;
    wire       br_draining_hit;
    wire       br_gen_equal;
    wire       br_killed_here;
    wire       ld_live_hit;
    wire       ld_draining_hit;
    wire       ld_gen_equal;

    assign br_tag = br_tag_q[5*port+4:5*port];
    assign ld_tag = ld_tag_q[5*port+4:5*port];

    assign br_live_hit = br_live[br_tag];
    assign br_draining_hit = br_draining[br_tag];
    assign br_gen_equal = br_gen[br_tag] == br_gen_q[port];
    assign br_killed_here = kill_taken & (kill_tag_q == br_tag);
    assign br_clear[port] = br_valid_q[port] & br_live_hit & br_gen_equal & ~br_killed_here;
    assign br_return[port] = br_valid_q[port] & br_draining_hit & br_gen_equal & ~br_killed_here;
    assign br_free_error[port] = br_valid_q[port] & ~br_live_hit & ~br_draining_hit & ~br_killed_here;
    assign br_gen_error[port] = br_valid_q[port] & (br_live_hit | br_draining_hit) & ~br_gen_equal & ~br_killed_here;

    assign ld_live_hit = ld_live[ld_tag];
    assign ld_draining_hit = ld_draining[ld_tag];
    assign ld_gen_equal = ld_gen[ld_tag] == ld_gen_q[port];
    assign ld_clear[port] = ld_valid_q[port] & ld_live_hit & ld_gen_equal;
    assign ld_return[port] = ld_valid_q[port] & ld_draining_hit & ld_gen_equal;
    assign ld_free_error[port] = ld_valid_q[port] & ~ld_live_hit & ~ld_draining_hit;
    assign ld_gen_error[port] = ld_valid_q[port] & (ld_live_hit | ld_draining_hit) & ~ld_gen_equal;
  end

  // broadcast to the banks
  assign bc_br_valid = br_clear;
  assign bc_br_tag = br_tag_q;
  assign bc_ld_valid = ld_clear;
  assign bc_ld_tag = ld_tag_q;
  assign bc_kill_valid = kill_clear;
  assign bc_kill_tag = kill_tag_q;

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
