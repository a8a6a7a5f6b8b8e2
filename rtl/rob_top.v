// gumweed-rob: the commit and memory-ordering window, eight banks and the shared logic

module rob_top #(
  parameter BANK_CHAINS = 3,
  parameter TOP_CHAINS = 7
) (
  // clocks, resets and test
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                ring_clk,
  input  wire                                ring_rst_n,
  input  wire                                scan_en,
  input  wire [8*BANK_CHAINS+TOP_CHAINS-1:0] scan_in,
  output wire [8*BANK_CHAINS+TOP_CHAINS-1:0] scan_out,

  // dispatch
  input  wire [7:0]                          disp_valid,
  input  wire [7:0]                          disp_branch,
  input  wire [7:0]                          disp_load,
  input  wire [7:0]                          disp_rel_valid,
  input  wire [79:0]                         disp_rel_preg,
  input  wire [55:0]                         disp_lsq,
  input  wire [47:0]                         disp_exc,
  output wire                                disp_ready,
  output wire [7:0]                          disp_entry_valid,
  output wire [71:0]                         disp_entry,

  // free return
  output wire [7:0]                          free_valid,
  output wire [71:0]                         free_entry,
  output wire [7:0]                          free_rel_valid,
  output wire [79:0]                         free_rel_preg,
  output wire [7:0]                          free_killed,
  input  wire [3:0]                          free_credit,

  // resolution
  input  wire [3:0]                          res_br_valid,
  input  wire [19:0]                         res_br_tag,
  input  wire [3:0]                          res_br_gen,
  input  wire [3:0]                          res_ld_valid,
  input  wire [19:0]                         res_ld_tag,
  input  wire [3:0]                          res_ld_gen,
  input  wire                                res_kill_valid,
  input  wire [4:0]                          res_kill_tag,
  input  wire                                res_kill_gen,
  output wire [7:0]                          res_alloc_valid,
  output wire [7:0]                          res_alloc_branch,
  output wire [7:0]                          res_alloc_load,
  output wire [39:0]                         res_alloc_tag,
  output wire [7:0]                          res_alloc_gen,
  output wire [7:0]                          res_alloc_killed,
  output wire [71:0]                         res_alloc_entry,

  // load-store output
  output wire [7:0]                          lsu_valid,
  output wire [55:0]                         lsu_lsq,
  output wire [47:0]                         lsu_exc,
  output wire [7:0]                          lsu_killed,

  // configuration ring
  input  wire                                ring_in_valid,
  input  wire [31:0]                         ring_in_data,
  output wire                                ring_out_valid,
  output wire [31:0]                         ring_out_data
);

  // The banks are hardened with their own default size, which takes no
  // override here. ENTRIES must equal rob_bank's default.
  localparam ENTRIES = 48;

  // resets
  // The banks take the synchronized core reset through one more register,
  // as an ordinary input.
  wire core_rst_n;
  wire ring_rst_sync_n;
  reg  bank_rst_n;

  rob_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  rob_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // broadcast and its copy
  wire [3:0]  bc_br_valid;
  wire [19:0] bc_br_tag;
  wire [3:0]  bc_ld_valid;
  wire [19:0] bc_ld_tag;
  wire        bc_kill_valid;
  wire [4:0]  bc_kill_tag;
  wire [3:0]  copy_br_clear;
  wire [3:0]  copy_br_return;
  wire [19:0] copy_br_tag;
  wire [3:0]  copy_ld_clear;
  wire [3:0]  copy_ld_return;
  wire [19:0] copy_ld_tag;
  wire        copy_kill_valid;
  wire        copy_kill_return;
  wire [4:0]  copy_kill_tag;
  wire        free_error;
  wire        gen_error;

  // tag state
  wire [31:0]  br_gen;
  wire [31:0]  ld_gen;
  wire [31:0]  br_live_d;
  wire [31:0]  br_draining_d;
  wire [31:0]  br_gen_d;
  wire [31:0]  ld_live_d;
  wire [31:0]  ld_draining_d;
  wire [31:0]  ld_gen_d;
  wire [31:0]  br_outstanding;
  wire [31:0]  ld_outstanding;
  wire [39:0]  br_list;
  wire [39:0]  ld_list;
  wire [5:0]   br_free_count;
  wire [5:0]   ld_free_count;
  wire [3:0]   alloc_branch_count;
  wire [3:0]   alloc_load_count;
  wire [7:0]   report_branch;
  wire [7:0]   report_load;
  wire [39:0]  report_tag;
  wire [7:0]   report_killed;
  wire [255:0] report_mask;

  // bank ports
  wire [7:0]   wr_valid;
  wire [47:0]  wr_entry;
  wire [255:0] wr_branch_mask;
  wire [255:0] wr_load_mask;
  wire [271:0] wr_record;
  wire [15:0]  cand_valid;
  wire [95:0]  cand_entry;
  wire [15:0]  cand_killed;
  wire [543:0] cand_record;
  wire [15:0]  take_accept;
  wire [15:0]  take_hold;
  wire [15:0]  take_late;

  // quarters and configuration
  wire [3:0]  quarter_live;
  wire [15:0] quarter_add;
  wire [1:0]  last_quarter;
  wire [2:0]  cfg_free_limit;
  wire        cfg_hold;

  top_resolve u_resolve (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_br_valid     (res_br_valid),
    .res_br_tag       (res_br_tag),
    .res_br_gen       (res_br_gen),
    .res_ld_valid     (res_ld_valid),
    .res_ld_tag       (res_ld_tag),
    .res_ld_gen       (res_ld_gen),
    .res_kill_valid   (res_kill_valid),
    .res_kill_tag     (res_kill_tag),
    .res_kill_gen     (res_kill_gen),
    .br_live_d        (br_live_d),
    .br_draining_d    (br_draining_d),
    .br_gen_d         (br_gen_d),
    .ld_live_d        (ld_live_d),
    .ld_draining_d    (ld_draining_d),
    .ld_gen_d         (ld_gen_d),
    .bc_br_valid      (bc_br_valid),
    .bc_br_tag        (bc_br_tag),
    .bc_ld_valid      (bc_ld_valid),
    .bc_ld_tag        (bc_ld_tag),
    .bc_kill_valid    (bc_kill_valid),
    .bc_kill_tag      (bc_kill_tag),
    .copy_br_clear    (copy_br_clear),
    .copy_br_return   (copy_br_return),
    .copy_br_tag      (copy_br_tag),
    .copy_ld_clear    (copy_ld_clear),
    .copy_ld_return   (copy_ld_return),
    .copy_ld_tag      (copy_ld_tag),
    .copy_kill_valid  (copy_kill_valid),
    .copy_kill_return (copy_kill_return),
    .copy_kill_tag    (copy_kill_tag),
    .free_error       (free_error),
    .gen_error        (gen_error)
  );

  top_tags u_tags (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .copy_br_clear      (copy_br_clear),
    .copy_br_return     (copy_br_return),
    .copy_br_tag        (copy_br_tag),
    .copy_ld_clear      (copy_ld_clear),
    .copy_ld_return     (copy_ld_return),
    .copy_ld_tag        (copy_ld_tag),
    .copy_kill_valid    (copy_kill_valid),
    .copy_kill_return   (copy_kill_return),
    .copy_kill_tag      (copy_kill_tag),
    .alloc_branch_count (alloc_branch_count),
    .alloc_load_count   (alloc_load_count),
    .report_branch      (report_branch),
    .report_load        (report_load),
    .report_tag         (report_tag),
    .report_killed      (report_killed),
    .report_mask        (report_mask),
    .br_gen             (br_gen),
    .ld_gen             (ld_gen),
    .br_live_d          (br_live_d),
    .br_draining_d      (br_draining_d),
    .br_gen_d           (br_gen_d),
    .ld_live_d          (ld_live_d),
    .ld_draining_d      (ld_draining_d),
    .ld_gen_d           (ld_gen_d),
    .br_outstanding     (br_outstanding),
    .ld_outstanding     (ld_outstanding),
    .br_list            (br_list),
    .ld_list            (ld_list),
    .br_free_count      (br_free_count),
    .ld_free_count      (ld_free_count)
  );

  top_dispatch #(
    .ENTRIES            (ENTRIES)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_branch        (disp_branch),
    .disp_load          (disp_load),
    .disp_rel_valid     (disp_rel_valid),
    .disp_rel_preg      (disp_rel_preg),
    .disp_lsq           (disp_lsq),
    .disp_exc           (disp_exc),
    .disp_ready         (disp_ready),
    .disp_entry_valid   (disp_entry_valid),
    .disp_entry         (disp_entry),
    .res_alloc_valid    (res_alloc_valid),
    .res_alloc_branch   (res_alloc_branch),
    .res_alloc_load     (res_alloc_load),
    .res_alloc_tag      (res_alloc_tag),
    .res_alloc_gen      (res_alloc_gen),
    .res_alloc_killed   (res_alloc_killed),
    .res_alloc_entry    (res_alloc_entry),
    .br_outstanding     (br_outstanding),
    .ld_outstanding     (ld_outstanding),
    .br_list            (br_list),
    .ld_list            (ld_list),
    .br_free_count      (br_free_count),
    .ld_free_count      (ld_free_count),
    .br_gen             (br_gen),
    .ld_gen             (ld_gen),
    .alloc_branch_count (alloc_branch_count),
    .alloc_load_count   (alloc_load_count),
    .report_branch      (report_branch),
    .report_load        (report_load),
    .report_tag         (report_tag),
    .report_killed      (report_killed),
    .report_mask        (report_mask),
    .copy_kill_valid    (copy_kill_valid),
    .copy_kill_tag      (copy_kill_tag),
    .wr_valid           (wr_valid),
    .wr_entry           (wr_entry),
    .wr_branch_mask     (wr_branch_mask),
    .wr_load_mask       (wr_load_mask),
    .wr_record          (wr_record),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .quarter_live       (quarter_live),
    .quarter_add        (quarter_add),
    .last_quarter       (last_quarter),
    .cfg_hold           (cfg_hold)
  );

  top_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_entry     (cand_entry),
    .cand_killed    (cand_killed),
    .cand_record    (cand_record),
    .take_accept    (take_accept),
    .take_hold      (take_hold),
    .take_late      (take_late),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .free_rel_valid (free_rel_valid),
    .free_rel_preg  (free_rel_preg),
    .free_killed    (free_killed),
    .free_credit    (free_credit),
    .lsu_valid      (lsu_valid),
    .lsu_lsq        (lsu_lsq),
    .lsu_exc        (lsu_exc),
    .lsu_killed     (lsu_killed),
    .quarter_add    (quarter_add),
    .last_quarter   (last_quarter),
    .quarter_live   (quarter_live),
    .cfg_free_limit (cfg_free_limit)
  );

  top_ring u_ring (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .free_error      (free_error),
    .gen_error       (gen_error),
    .cfg_free_limit  (cfg_free_limit),
    .cfg_hold        (cfg_hold)
  );

  // banks
  // Bank b owns scan chains BANK_CHAINS*b and up. The top's own chains come
  // last and are stitched in layout.
  rob_bank u_bank_0 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[0]),
    .wr_entry       (wr_entry[5:0]),
    .wr_branch_mask (wr_branch_mask[31:0]),
    .wr_load_mask   (wr_load_mask[31:0]),
    .wr_record      (wr_record[33:0]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[1:0]),
    .cand_entry     (cand_entry[11:0]),
    .cand_killed    (cand_killed[1:0]),
    .cand_record    (cand_record[67:0]),
    .take_accept    (take_accept[1:0]),
    .take_hold      (take_hold[1:0]),
    .take_late      (take_late[1:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*0 +: BANK_CHAINS])
  );

  rob_bank u_bank_1 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[1]),
    .wr_entry       (wr_entry[11:6]),
    .wr_branch_mask (wr_branch_mask[63:32]),
    .wr_load_mask   (wr_load_mask[63:32]),
    .wr_record      (wr_record[67:34]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[3:2]),
    .cand_entry     (cand_entry[23:12]),
    .cand_killed    (cand_killed[3:2]),
    .cand_record    (cand_record[135:68]),
    .take_accept    (take_accept[3:2]),
    .take_hold      (take_hold[3:2]),
    .take_late      (take_late[3:2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*1 +: BANK_CHAINS])
  );

  rob_bank u_bank_2 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[2]),
    .wr_entry       (wr_entry[17:12]),
    .wr_branch_mask (wr_branch_mask[95:64]),
    .wr_load_mask   (wr_load_mask[95:64]),
    .wr_record      (wr_record[101:68]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[5:4]),
    .cand_entry     (cand_entry[35:24]),
    .cand_killed    (cand_killed[5:4]),
    .cand_record    (cand_record[203:136]),
    .take_accept    (take_accept[5:4]),
    .take_hold      (take_hold[5:4]),
    .take_late      (take_late[5:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*2 +: BANK_CHAINS])
  );

  rob_bank u_bank_3 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[3]),
    .wr_entry       (wr_entry[23:18]),
    .wr_branch_mask (wr_branch_mask[127:96]),
    .wr_load_mask   (wr_load_mask[127:96]),
    .wr_record      (wr_record[135:102]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[7:6]),
    .cand_entry     (cand_entry[47:36]),
    .cand_killed    (cand_killed[7:6]),
    .cand_record    (cand_record[271:204]),
    .take_accept    (take_accept[7:6]),
    .take_hold      (take_hold[7:6]),
    .take_late      (take_late[7:6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*3 +: BANK_CHAINS])
  );

  rob_bank u_bank_4 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[4]),
    .wr_entry       (wr_entry[29:24]),
    .wr_branch_mask (wr_branch_mask[159:128]),
    .wr_load_mask   (wr_load_mask[159:128]),
    .wr_record      (wr_record[169:136]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[9:8]),
    .cand_entry     (cand_entry[59:48]),
    .cand_killed    (cand_killed[9:8]),
    .cand_record    (cand_record[339:272]),
    .take_accept    (take_accept[9:8]),
    .take_hold      (take_hold[9:8]),
    .take_late      (take_late[9:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*4 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*4 +: BANK_CHAINS])
  );

  rob_bank u_bank_5 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[5]),
    .wr_entry       (wr_entry[35:30]),
    .wr_branch_mask (wr_branch_mask[191:160]),
    .wr_load_mask   (wr_load_mask[191:160]),
    .wr_record      (wr_record[203:170]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[11:10]),
    .cand_entry     (cand_entry[71:60]),
    .cand_killed    (cand_killed[11:10]),
    .cand_record    (cand_record[407:340]),
    .take_accept    (take_accept[11:10]),
    .take_hold      (take_hold[11:10]),
    .take_late      (take_late[11:10]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*5 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*5 +: BANK_CHAINS])
  );

  rob_bank u_bank_6 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[6]),
    .wr_entry       (wr_entry[41:36]),
    .wr_branch_mask (wr_branch_mask[223:192]),
    .wr_load_mask   (wr_load_mask[223:192]),
    .wr_record      (wr_record[237:204]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[13:12]),
    .cand_entry     (cand_entry[83:72]),
    .cand_killed    (cand_killed[13:12]),
    .cand_record    (cand_record[475:408]),
    .take_accept    (take_accept[13:12]),
    .take_hold      (take_hold[13:12]),
    .take_late      (take_late[13:12]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*6 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*6 +: BANK_CHAINS])
  );

  rob_bank u_bank_7 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .wr_valid       (wr_valid[7]),
    .wr_entry       (wr_entry[47:42]),
    .wr_branch_mask (wr_branch_mask[255:224]),
    .wr_load_mask   (wr_load_mask[255:224]),
    .wr_record      (wr_record[271:238]),
    .bc_br_valid    (bc_br_valid),
    .bc_br_tag      (bc_br_tag),
    .bc_ld_valid    (bc_ld_valid),
    .bc_ld_tag      (bc_ld_tag),
    .bc_kill_valid  (bc_kill_valid),
    .bc_kill_tag    (bc_kill_tag),
    .cand_valid     (cand_valid[15:14]),
    .cand_entry     (cand_entry[95:84]),
    .cand_killed    (cand_killed[15:14]),
    .cand_record    (cand_record[543:476]),
    .take_accept    (take_accept[15:14]),
    .take_hold      (take_hold[15:14]),
    .take_late      (take_late[15:14]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*7 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*7 +: BANK_CHAINS])
  );

  assign scan_out[8*BANK_CHAINS +: TOP_CHAINS] = {TOP_CHAINS{1'b0}};

endmodule
