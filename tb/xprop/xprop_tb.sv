// Control outputs known after reset, on a netlist that starts from X

`timescale 1ns/1ps

module xprop_tb;

  parameter int RESET_CYCLES = 64;
  parameter int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // 1.20 GHz core clock, 100 MHz ring clock
  always #0.4167 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

`ifdef XPROP_TOP
  wire        disp_ready;
  wire [7:0]  disp_entry_valid;
  wire [7:0]  free_valid;
  wire [7:0]  res_alloc_valid;
  wire [7:0]  lsu_valid;
  wire        ring_out_valid;
  wire [30:0] scan_out;

  rob_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .disp_valid       ('0),
    .disp_branch      ('0),
    .disp_load        ('0),
    .disp_rel_valid   ('0),
    .disp_rel_preg    ('0),
    .disp_lsq         ('0),
    .disp_exc         ('0),
    .disp_ready       (disp_ready),
    .disp_entry_valid (disp_entry_valid),
    .free_valid       (free_valid),
    .free_credit      ('0),
    .res_br_valid     ('0),
    .res_br_tag       ('0),
    .res_br_gen       ('0),
    .res_ld_valid     ('0),
    .res_ld_tag       ('0),
    .res_ld_gen       ('0),
    .res_kill_valid   (1'b0),
    .res_kill_tag     ('0),
    .res_kill_gen     (1'b0),
    .res_alloc_valid  (res_alloc_valid),
    .lsu_valid        (lsu_valid),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (ring_out_valid)
  );

  wire [33:0] controls = {disp_ready, disp_entry_valid, free_valid, res_alloc_valid, lsu_valid, ring_out_valid};
  localparam string NAMES = "disp_ready disp_entry_valid free_valid res_alloc_valid lsu_valid ring_out_valid";
`else
  wire [1:0] cand_valid;
  wire [2:0] scan_out;

  rob_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (1'b0),
    .wr_entry       ('0),
    .wr_branch_mask ('0),
    .wr_load_mask   ('0),
    .wr_record      ('0),
    .bc_br_valid    ('0),
    .bc_br_tag      ('0),
    .bc_ld_valid    ('0),
    .bc_ld_tag      ('0),
    .bc_kill_valid  (1'b0),
    .bc_kill_tag    ('0),
    .cand_valid     (cand_valid),
    .take_accept    ('0),
    .take_hold      ('0),
    .take_late      ('0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  wire [1:0] controls = cand_valid;
  localparam string NAMES = "cand_valid";
`endif

  int unknown = 0;

  initial begin
    // Both resets asserted from the start, released on their own clocks
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Idle: every control output must be known on every cycle
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown == 0) begin
          $display("xprop: FAIL %s = %b unknown at %0t", NAMES, controls, $time);
        end
        unknown++;
      end
    end
    if (unknown > 0) begin
      $error("xprop: FAIL control outputs unknown on %0d of %0d idle cycles", unknown, IDLE_CYCLES);
    end else begin
      $display("xprop: PASS %s = %b, known on all %0d idle cycles", NAMES, controls, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
