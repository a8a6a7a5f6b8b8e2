`timescale 1ns/1ps

// Self-checking testbench of the commit window. It plays rename, the
// execution cluster, the load-store unit and the ring master, and checks
// every port against the reference model.
module rob_top_tb;
  import rob_ref_pkg::*;

  real period_ns = 0.8333;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] disp_valid = '0;
  logic [7:0] disp_branch = '0;
  logic [7:0] disp_load = '0;
  logic [7:0] disp_rel_valid = '0;
  logic [79:0] disp_rel_preg = '0;
  logic [55:0] disp_lsq = '0;
  logic [47:0] disp_exc = '0;
  wire disp_ready;
  wire [7:0] disp_entry_valid;
  wire [71:0] disp_entry;
  wire [7:0] free_valid;
  wire [71:0] free_entry;
  wire [7:0] free_rel_valid;
  wire [79:0] free_rel_preg;
  wire [7:0] free_killed;
  logic [3:0] free_credit = '0;
  logic [3:0] res_br_valid = '0;
  logic [19:0] res_br_tag = '0;
  logic [3:0] res_br_gen = '0;
  logic [3:0] res_ld_valid = '0;
  logic [19:0] res_ld_tag = '0;
  logic [3:0] res_ld_gen = '0;
  logic res_kill_valid = 1'b0;
  logic [4:0] res_kill_tag = '0;
  logic res_kill_gen = 1'b0;
  wire [7:0] res_alloc_valid;
  wire [7:0] res_alloc_branch;
  wire [7:0] res_alloc_load;
  wire [39:0] res_alloc_tag;
  wire [7:0] res_alloc_gen;
  wire [7:0] res_alloc_killed;
  wire [71:0] res_alloc_entry;
  wire [7:0] lsu_valid;
  wire [55:0] lsu_lsq;
  wire [47:0] lsu_exc;
  wire [7:0] lsu_killed;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  rob_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .disp_valid(disp_valid),
    .disp_branch(disp_branch),
    .disp_load(disp_load),
    .disp_rel_valid(disp_rel_valid),
    .disp_rel_preg(disp_rel_preg),
    .disp_lsq(disp_lsq),
    .disp_exc(disp_exc),
    .disp_ready(disp_ready),
    .disp_entry_valid(disp_entry_valid),
    .disp_entry(disp_entry),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_rel_valid(free_rel_valid),
    .free_rel_preg(free_rel_preg),
    .free_killed(free_killed),
    .free_credit(free_credit),
    .res_br_valid(res_br_valid),
    .res_br_tag(res_br_tag),
    .res_br_gen(res_br_gen),
    .res_ld_valid(res_ld_valid),
    .res_ld_tag(res_ld_tag),
    .res_ld_gen(res_ld_gen),
    .res_kill_valid(res_kill_valid),
    .res_kill_tag(res_kill_tag),
    .res_kill_gen(res_kill_gen),
    .res_alloc_valid(res_alloc_valid),
    .res_alloc_branch(res_alloc_branch),
    .res_alloc_load(res_alloc_load),
    .res_alloc_tag(res_alloc_tag),
    .res_alloc_gen(res_alloc_gen),
    .res_alloc_killed(res_alloc_killed),
    .res_alloc_entry(res_alloc_entry),
    .lsu_valid(lsu_valid),
    .lsu_lsq(lsu_lsq),
    .lsu_exc(lsu_exc),
    .lsu_killed(lsu_killed),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks; the ring clock starts at an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  rob_window_model model;
  string test = "random";
  string run_name;
  int seed = 1;
  bit trace = 1'b0;
  int cycle = 0;
  int max_cycles = 30000;
  event cycle_done;

  // core reset state

  typedef enum int {CORE_RUN, CORE_RESET, CORE_WAIT} core_state_e;
  core_state_e core_state = CORE_RESET;
  int reset_cycle = 0;
  int release_cycle = NONE;
  int ready_cycle = NONE;
  int reset_request = 0;
  real reset_pulse_ns = 0.0;
  int resets_done = 0;
  bit first_cycle = 1'b0;
  int first_cycle_credit = -1;
  bit first_cycle_resolution = 1'b0;

  // rename

  bit auto_dispatch = 1'b0;
  bit full_groups = 1'b1;
  int bubble_pct = 0;
  int branch_per_mille = 120;
  int load_per_mille = 150;
  int both_per_mille = 5;
  rob_group rename_queue[$];
  int accepted_groups = 0;
  bit prev_accepted = 0;
  int ready_low_cycles = 0;
  int stall_cycles = 0;
  bit ready_now = 0;

  // execution cluster

  bit auto_resolve = 1'b1;
  int branch_delay_max = 6;
  int load_delay_max = 4;
  int miss_pct = 10;
  int miss_delay_min = 6;
  int miss_delay_max = 14;
  int kill_per_mille = 0;
  rob_op cluster[$];
  typedef struct {
    int kind;
    int tag;
    bit gen;
    int port;
  } resolution_t;
  resolution_t inject[$];
  bit inject_kill = 1'b0;
  int inject_kill_tag = 0;
  bit inject_kill_gen = 0;
  bit kill_with_accept = 1'b0;
  bit inject_with_accept = 1'b0;
  int last_kill_cycle = NONE;
  int injected_at = NONE;

  // credits

  bit auto_credit = 1'b1;
  int credit_owed = 0;
  int credit_plan = 0;
  int credit_total = 0;
  int frees_seen = 0;
  int max_frees_in_cycle = 0;
  int frees_this_cycle = 0;

  // ring

  bit ring_traffic = 1'b0;
  bit [15:0] ring_config = 16'h0007;
  int ring_cycle = 0;
  bit ring_in_reset = 1'b1;
  int ring_release = NONE;
  bit [31:0] ring_requests[$];
  int ring_request_ids[$];
  int ring_next_id = 1;
  bit [15:0] ring_answer [int];
  bit ring_sent = 0;
  bit [31:0] ring_sent_packet;
  int ring_sent_id = 0;
  bit ring_sent_in_reset = 0;
  int ring_first_answer = NONE;
  int ring_packets = 0;
  int ring_dropped = 0;

  // helpers

  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  function automatic rob_op new_op(bit branch, bit load);
    rob_op op = new();
    op.is_branch = branch;
    op.is_load = load && !branch;
    op.rel_valid = 1'($urandom);
    op.rel_preg = 10'($urandom);
    op.lsq = 7'($urandom);
    op.exc = 6'($urandom);
    return op;
  endfunction

  function automatic rob_group random_group();
    rob_group group = new();
    int size = full_groups ? SLOTS : pick(1, SLOTS);
    for (int i = 0; i < size; i++) begin
      int roll = pick(0, 999);
      rob_op op;
      if (roll < both_per_mille) begin
        op = new_op(1, 1);
        op.both = 1;
      end else if (roll < both_per_mille + branch_per_mille) begin
        op = new_op(1, 0);
      end else if (roll < both_per_mille + branch_per_mille + load_per_mille) begin
        op = new_op(0, 1);
      end else begin
        op = new_op(0, 0);
      end
      group.ops.push_back(op);
    end
    return group;
  endfunction

  // A group of plain operations, or with branch and load flags by slot.
  function automatic rob_group make_group(int size, bit [7:0] branches, bit [7:0] loads);
    rob_group group = new();
    for (int i = 0; i < size; i++)
      group.ops.push_back(new_op(branches[i], loads[i]));
    return group;
  endfunction

  function automatic int resolve_delay(rob_op op);
    if (op.is_branch)
      return pick(0, branch_delay_max);
    if (chance(miss_pct))
      return pick(miss_delay_min, miss_delay_max);
    return pick(0, load_delay_max);
  endfunction

  // one core cycle

  task automatic check_outputs();
    bit [7:0] expected_lsu;
    rob_group reported;
    if (core_state == CORE_RUN) begin
      if ($isunknown({disp_ready, disp_entry_valid, free_valid, lsu_valid, res_alloc_valid}))
        fail(cycle, "a valid or ready output is unknown");
      model.check_lsu(cycle, lsu_valid, lsu_lsq, lsu_exc, lsu_killed);
      model.check_frees(cycle, free_valid, free_entry, free_rel_valid, free_rel_preg, free_killed);
      model.check_entries(cycle, disp_entry_valid, disp_entry);
      reported = model.check_reports(cycle, res_alloc_valid, res_alloc_branch, res_alloc_load, res_alloc_tag,
                                     res_alloc_gen, res_alloc_killed, res_alloc_entry);
      if (reported != null)
        foreach (reported.ops[i]) begin
          rob_op op = reported.ops[i];
          if ((op.is_branch || op.is_load) && !(op.killed && op.kill_cycle == op.accept_cycle)) begin
            if (op.due == NONE && !op.hold)
              op.due = op.killed ? cycle + 1 + pick(0, 3) : cycle + 1 + resolve_delay(op);
            cluster.push_back(op);
          end
        end
      model.check_ready(cycle, disp_ready, prev_accepted);
      frees_this_cycle = $countones(free_valid);
      frees_seen += frees_this_cycle;
      if (frees_this_cycle > max_frees_in_cycle)
        max_frees_in_cycle = frees_this_cycle;
      if (auto_credit)
        credit_owed += frees_this_cycle;
      if (model.dispatch_hold && disp_ready)
        fail(cycle, "disp_ready high while the dispatch hold bit is applied");
    end else if (cycle >= reset_cycle + 2) begin
      if ((core_state == CORE_RESET && disp_ready !== 1'b0) || free_valid !== 8'h00 || lsu_valid !== 8'h00 || disp_entry_valid !== 8'h00 ||
          res_alloc_valid !== 8'h00)
        fail(cycle, $sformatf("port active in reset: ready %b free %b lsu %b entry %b alloc %b", disp_ready,
                              free_valid, lsu_valid, disp_entry_valid, res_alloc_valid));
    end
  endtask

  task automatic step();
    bit accepted;
    bit [31:0] kill_mask;
    bit [3:0] br_valid;
    bit [19:0] br_tag;
    bit [3:0] br_gen;
    bit [3:0] ld_valid;
    bit [19:0] ld_tag;
    bit [3:0] ld_gen;
    bit kill_valid;
    int kill_tag;
    bit kill_gen;
    int credit;
    int br_used;
    int ld_used;
    rob_op due_now[$];
    rob_op kept[$];
    rob_group group;

    @(negedge clk);
    cycle++;
    if (cycle > max_cycles) begin
      fail(cycle, "watchdog: the run did not finish");
      finish_report(run_name);
      $finish;
    end

    // outputs of this cycle
    ready_now = disp_ready === 1'b1;
    check_outputs();
    if (trace)
      $display("T %0d st%0d rdy%b ev%b fv%b lv%b av%b cr%0d live%0d", cycle, core_state, disp_ready, disp_entry_valid,
               free_valid, lsu_valid, res_alloc_valid, model.credit_count, model.live_ops());

    // core reset requests and release
    if (reset_request > 0 || reset_pulse_ns > 0.0) begin
      rst_n = 1'b0;
      core_state = CORE_RESET;
      reset_cycle = cycle;
      model.reset_state();
      model.error_unknown = 1;
      cluster.delete();
      inject.delete();
      inject_kill = 0;
      credit_owed = 0;
      prev_accepted = 0;
      resets_done++;
      if (reset_pulse_ns > 0.0) begin
        real pulse = reset_pulse_ns;
        fork
          begin
            #(pulse);
            rst_n = 1'b1;
          end
        join_none
        release_cycle = NONE;
        $display("cycle %0d: rst_n pulsed low for %0.1f ns", cycle, reset_pulse_ns);
      end else begin
        release_cycle = cycle + reset_request;
        $display("cycle %0d: rst_n low for %0d cycles", cycle, reset_request);
      end
      reset_request = 0;
      reset_pulse_ns = 0.0;
    end else if (core_state == CORE_RESET && release_cycle != NONE && cycle >= release_cycle) begin
      rst_n = 1'b1;
      core_state = CORE_WAIT;
    end else if (core_state == CORE_RESET && release_cycle == NONE && rst_n === 1'b1) begin
      core_state = CORE_WAIT;
    end
    first_cycle = 0;
    if (core_state == CORE_WAIT && ready_now) begin
      core_state = CORE_RUN;
      ready_cycle = cycle;
      first_cycle = 1;
      credit_owed += 64;
      $display("cycle %0d: disp_ready high, %0d cycles after rst_n was released", cycle,
               release_cycle == NONE ? -1 : cycle - release_cycle);
    end

    // rename: the front group stays presented until it is taken
    if (rename_queue.size() == 0 && auto_dispatch && !chance(bubble_pct))
      rename_queue.push_back(random_group());
    group = rename_queue.size() != 0 ? rename_queue[0] : null;
    accepted = group != null && ready_now && core_state == CORE_RUN && rst_n === 1'b1;
    if (!ready_now && group != null && core_state == CORE_RUN)
      ready_low_cycles++;

    // no case holds dispatch off for this long on purpose
    if (group != null && !accepted && core_state == CORE_RUN) begin
      stall_cycles++;
      if (stall_cycles == 1000)
        fail(cycle, $sformatf("dispatch stalled for 1000 cycles with %0d live operations, %0d branch and %0d load tags held",
                              model.live_ops(), model.outstanding_tags(0), model.outstanding_tags(1)));
    end else begin
      stall_cycles = 0;
    end

    // execution cluster
    br_valid = 0;
    br_tag = 0;
    br_gen = 0;
    ld_valid = 0;
    ld_tag = 0;
    ld_gen = 0;
    kill_valid = 0;
    kill_tag = 0;
    kill_gen = 0;
    br_used = 0;
    ld_used = 0;
    if (!inject_with_accept || accepted) begin
      // an injected resolution names its port; the cluster fills the ports above
      foreach (inject[i]) begin
        int port = inject[i].port;
        if (inject[i].kind == 0) begin
          br_valid[port] = 1;
          br_tag[5*port +: 5] = inject[i].tag;
          br_gen[port] = inject[i].gen;
          if (port + 1 > br_used)
            br_used = port + 1;
        end else begin
          ld_valid[port] = 1;
          ld_tag[5*port +: 5] = inject[i].tag;
          ld_gen[port] = inject[i].gen;
          if (port + 1 > ld_used)
            ld_used = port + 1;
        end
      end
      if (inject.size() != 0)
        injected_at = cycle;
      inject.delete();
      inject_with_accept = 0;
    end
    if (inject_kill && (!kill_with_accept || accepted)) begin
      kill_valid = 1;
      kill_tag = inject_kill_tag;
      kill_gen = inject_kill_gen;
      inject_kill = 0;
      kill_with_accept = 0;
    end
    if (first_cycle && first_cycle_resolution) begin
      br_valid[3] = 1;
      br_tag[15 +: 5] = 5;
      br_gen[3] = 0;
      br_used = 4;
      first_cycle_resolution = 0;
    end
    if (core_state == CORE_RUN && auto_resolve) begin
      foreach (cluster[i])
        if (!cluster[i].hold && cluster[i].due != NONE && cluster[i].due <= cycle)
          due_now.push_back(cluster[i]);
      due_now.sort(op) with (op.due);
      foreach (due_now[i]) begin
        rob_op op = due_now[i];
        if (op.is_branch && !kill_valid && !op.killed && $urandom_range(999, 0) < kill_per_mille) begin
          kill_valid = 1;
          kill_tag = op.tag;
          kill_gen = op.gen;
          op.due = NONE;
        end else if (op.is_branch && br_used < 4) begin
          br_valid[br_used] = 1;
          br_tag[5*br_used +: 5] = op.tag;
          br_gen[br_used] = op.gen;
          br_used++;
          op.due = NONE;
        end else if (op.is_load && ld_used < 4) begin
          ld_valid[ld_used] = 1;
          ld_tag[5*ld_used +: 5] = op.tag;
          ld_gen[ld_used] = op.gen;
          ld_used++;
          op.due = NONE;
        end
      end
      foreach (cluster[i])
        if (cluster[i].due != NONE || cluster[i].hold)
          kept.push_back(cluster[i]);
      cluster = kept;
    end

    // credits
    if (auto_credit) begin
      credit = credit_owed > 8 ? 8 : credit_owed;
      if (core_state != CORE_RUN)
        credit = 0;
      credit_owed -= credit;
    end else begin
      credit = credit_plan;
    end
    if (first_cycle && first_cycle_credit >= 0) begin
      credit = first_cycle_credit;
      first_cycle_credit = -1;
    end

    // drive
    disp_valid = 0;
    disp_branch = 0;
    disp_load = 0;
    disp_rel_valid = 0;
    disp_rel_preg = 0;
    disp_lsq = 0;
    disp_exc = 0;
    if (group != null)
      foreach (group.ops[i]) begin
        disp_valid[i] = 1;
        disp_branch[i] = group.ops[i].is_branch;
        disp_load[i] = group.ops[i].is_load || group.ops[i].both;
        disp_rel_valid[i] = group.ops[i].rel_valid;
        disp_rel_preg[10*i +: 10] = group.ops[i].rel_preg;
        disp_lsq[7*i +: 7] = group.ops[i].lsq;
        disp_exc[6*i +: 6] = group.ops[i].exc;
      end
    res_br_valid = br_valid;
    res_br_tag = br_tag;
    res_br_gen = br_gen;
    res_ld_valid = ld_valid;
    res_ld_tag = ld_tag;
    res_ld_gen = ld_gen;
    res_kill_valid = kill_valid;
    res_kill_tag = kill_tag;
    res_kill_gen = kill_gen;
    free_credit = credit;
    if (trace && (br_valid != 0 || ld_valid != 0 || kill_valid || accepted))
      $display("T %0d in acc%b br%b %h g%b ld%b %h g%b kill%b %0d g%b cred%0d", cycle, accepted, br_valid, br_tag,
               br_gen, ld_valid, ld_tag, ld_gen, kill_valid, kill_tag, kill_gen, credit);

    // model: the group, then the kill, then the resolutions
    prev_accepted = accepted;
    if (accepted) begin
      void'(rename_queue.pop_front());
      model.accept_group(cycle, group.ops);
      accepted_groups++;
    end
    if (core_state == CORE_RUN && rst_n === 1'b1) begin
      kill_mask = 0;
      if (kill_valid) begin
        model.apply_kill(cycle, kill_tag, kill_gen);
        kill_mask[kill_tag] = 1;
        last_kill_cycle = cycle;
        // rename withdraws whatever it was still offering
        if (!accepted && rename_queue.size() != 0) begin
          rob_group gone = rename_queue.pop_front();
          foreach (gone.ops[i])
            gone.ops[i].withdrawn = 1;
        end
        foreach (cluster[i])
          if (cluster[i].killed && cluster[i].kill_cycle == cycle && !cluster[i].hold)
            cluster[i].due = cycle + 1 + pick(0, 3);
      end
      for (int p = 0; p < 4; p++) begin
        if (br_valid[p])
          model.apply_resolution(cycle, 0, br_tag[5*p +: 5], br_gen[p], kill_mask);
        if (ld_valid[p])
          model.apply_resolution(cycle, 1, ld_tag[5*p +: 5], ld_gen[p], 0);
      end
      model.settle(cycle);
      model.add_credit(cycle, credit);
      credit_total += credit;
    end
    -> cycle_done;
  endtask

  initial begin
    wait (model != null);
    forever
      step();
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(cycle_done);
  endtask

  // waits for disp_ready after a reset, or fails after a limit
  task automatic wait_ready_run(int limit);
    int waited = 0;
    while (core_state != CORE_RUN && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (core_state != CORE_RUN)
      fail(cycle, $sformatf("disp_ready did not rise within %0d cycles of a reset", limit));
  endtask

  function automatic bit queued(rob_group group);
    foreach (rename_queue[i])
      if (rename_queue[i] == group)
        return 1;
    return 0;
  endfunction

  task automatic wait_accepted(rob_group group, int limit);
    int waited = 0;
    while (queued(group) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (queued(group) || group.ops[0].withdrawn)
      fail(cycle, $sformatf("a group was not accepted within %0d cycles", limit));
  endtask

  task automatic wait_reported(rob_op op, int limit);
    int waited = 0;
    while (!op.reported && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!op.reported)
      fail(cycle, $sformatf("op %0d was never reported on res_alloc", op.seq));
  endtask

  task automatic wait_freed(rob_op op, int limit);
    int waited = 0;
    while (op.free_cycle == NONE && waited < limit) begin
      @(cycle_done);
      waited++;
    end
  endtask

  // ring master

  function automatic bit [31:0] ring_packet(bit [7:0] hop, bit write, bit [6:0] address, bit [15:0] data);
    return {hop, write, address, data};
  endfunction

  task automatic ring_step();
    bit [31:0] expected;
    bit check_data;
    @(negedge ring_clk);
    ring_cycle++;

    // the packet sent one ring cycle ago leaves now
    if (ring_sent) begin
      bit [31:0] sent = ring_sent_packet;
      bit answered = ring_out_valid === 1'b1;
      expected = sent;
      check_data = 1;
      if (sent[31:24] != 0) begin
        expected[31:24] = sent[31:24] - 1;
      end else begin
        expected[31:24] = 8'hff;
        if (!sent[23]) begin
          case (sent[22:16])
            7'd0: expected[15:0] = ring_config;
            7'd1, 7'd2: check_data = 0;
            default: expected[15:0] = 0;
          endcase
        end
      end
      if (ring_sent_in_reset) begin
        if (answered)
          fail(cycle, $sformatf("ring packet %h answered although sent in ring reset", sent));
        ring_dropped++;
        if (ring_sent_id > 0)
          ring_answer[ring_sent_id] = 16'hdead;
      end else if (!answered && ring_release != NONE && ring_cycle <= ring_release + 3) begin
        // the first ring cycles after a ring reset may still be in reset inside
        ring_dropped++;
        if (ring_sent_id > 0)
          ring_answer[ring_sent_id] = 16'hdead;
      end else if (!answered) begin
        fail(cycle, $sformatf("ring packet %h got no answer", sent));
        if (ring_sent_id > 0)
          ring_answer[ring_sent_id] = 16'hdead;
      end else begin
        if (ring_first_answer == NONE && ring_release != NONE) begin
          ring_first_answer = ring_cycle - 1 - ring_release;
          $display("ring cycle %0d: first packet answered after the ring reset was sent %0d ring cycles after release",
                   ring_cycle, ring_first_answer);
        end
        if (ring_out_data[31:16] !== expected[31:16] || (check_data && ring_out_data[15:0] !== expected[15:0]))
          fail(cycle, $sformatf("ring packet %h left as %h, expected %h", sent, ring_out_data, expected));
        if (!check_data && ring_out_data[15:3] !== 0)
          fail(cycle, $sformatf("ring register %0d read %h with unused bits set", sent[22:16], ring_out_data[15:0]));
        if (ring_sent_id > 0)
          ring_answer[ring_sent_id] = ring_out_data[15:0];
        ring_packets++;
      end
    end else if (!ring_in_reset && ring_out_valid !== 1'b0) begin
      fail(cycle, $sformatf("ring_out_valid %b with no packet sent", ring_out_valid));
    end

    // next packet: a request of a case, else background traffic
    ring_sent = 0;
    ring_sent_id = 0;
    if (ring_requests.size() != 0) begin
      ring_sent = 1;
      ring_sent_packet = ring_requests.pop_front();
      ring_sent_id = ring_request_ids.pop_front();
    end else if (ring_traffic && chance(60)) begin
      int kind = pick(0, 9);
      ring_sent = 1;
      if (kind < 4)
        ring_sent_packet = ring_packet(8'(pick(1, 255)), 1'($urandom), 7'($urandom), 16'($urandom));
      else if (kind < 6)
        ring_sent_packet = ring_packet(0, 0, 0, 16'($urandom));
      else if (kind < 8)
        ring_sent_packet = ring_packet(0, 0, 7'(pick(1, 2)), 0);
      else if (kind < 9)
        ring_sent_packet = ring_packet(0, 0, 7'(pick(3, 127)), 0);
      else
        ring_sent_packet = ring_packet(0, 1, 7'(pick(3, 127)), 16'($urandom));
    end
    ring_sent_in_reset = ring_in_reset;
    if (ring_sent && !ring_in_reset && ring_sent_packet[31:24] == 0 && ring_sent_packet[23] &&
        ring_sent_packet[22:16] == 0)
      ring_config = {12'h000, ring_sent_packet[3:0]};
    ring_in_valid = ring_sent;
    ring_in_data = ring_sent ? ring_sent_packet : 32'h0;
  endtask

  initial begin
    wait (model != null);
    forever
      ring_step();
  end

  task automatic ring_access(bit write, int address, bit [15:0] data, output bit [15:0] value);
    int id = ring_next_id++;
    int waited = 0;
    ring_requests.push_back(ring_packet(0, write, address[6:0], data));
    ring_request_ids.push_back(id);
    while (!ring_answer.exists(id) && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_answer.exists(id)) begin
      fail(cycle, $sformatf("ring access to register %0d got no answer", address));
      value = 16'hdead;
    end else begin
      value = ring_answer[id];
      ring_answer.delete(id);
    end
  endtask

  task automatic ring_wait(int ring_cycles);
    repeat (ring_cycles)
      @(negedge ring_clk);
  endtask

  task automatic ring_reset(int ring_cycles);
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_sent_in_reset = 1;
    ring_config = 16'h0007;
    $display("cycle %0d: ring_rst_n low for %0d ring cycles", cycle, ring_cycles);
    repeat (ring_cycles)
      @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
    ring_release = ring_cycle;
    ring_first_answer = NONE;
  endtask

  // Writes CONFIG and waits for the core to acknowledge it in XFER[0].
  // While a CONFIG write travels, the model allows either word.
  task automatic write_config(bit [3:0] value);
    bit [15:0] read;
    ring_access(1, 0, {12'h000, value}, read);
    model.free_limit = value[2:0] + 1 > model.free_limit ? value[2:0] + 1 : model.free_limit;
    model.dispatch_hold = model.dispatch_hold && value[3];
  endtask

  task automatic set_config(bit [3:0] value);
    bit [15:0] read;
    int tries = 0;
    write_config(value);
    do begin
      ring_wait(2);
      ring_access(0, 1, 0, read);
      tries++;
    end while (read[0] !== 1'b1 && tries < 20);
    if (read[0] !== 1'b1)
      fail(cycle, $sformatf("CONFIG write %h never reached the core, XFER %h", value, read));
    model.free_limit = value[2:0] + 1;
    model.dispatch_hold = value[3];
  endtask

  // Clears the error bits and waits until STATUS shows them clear.
  task automatic clear_errors();
    bit [15:0] read;
    ring_access(1, 2, 16'h8000, read);
    ring_wait(24);
    ring_access(0, 2, 0, read);
    if (read[1:0] !== 2'b00)
      fail(cycle, $sformatf("STATUS %h after clearing the errors", read));
    model.expect_free_error = 0;
    model.expect_gen_error = 0;
    model.error_unknown = 0;
  endtask

  // Compares STATUS with the model's error bits, waiting for an expected bit to arrive.
  task automatic check_status(string what);
    bit [15:0] read;
    int tries = 0;
    bit [1:0] expected;
    expected = {model.expect_gen_error, model.expect_free_error};
    do begin
      ring_wait(4);
      ring_access(0, 2, 0, read);
      tries++;
    end while (read[1:0] !== expected && tries < 8);
    if (read[1:0] !== expected)
      fail(cycle, $sformatf("%s: STATUS error bits %b, expected gen %0d free %0d", what, read[1:0],
                            expected[1], expected[0]));
    else
      $display("cycle %0d: %s: STATUS %h as expected", cycle, what, read);
  endtask

  // run phases

  task automatic start_traffic();
    auto_dispatch = 1;
    auto_resolve = 1;
    auto_credit = 1;
  endtask

  // stop rename, resolve everything, and see every operation freed
  task automatic drain(int limit);
    int waited = 0;
    auto_dispatch = 0;
    auto_resolve = 1;
    auto_credit = 1;
    if (credit_owed < 64)
      credit_owed += 64;
    rename_queue.delete();
    foreach (cluster[i])
      if (cluster[i].hold) begin
        cluster[i].hold = 0;
        cluster[i].due = cycle + 1;
      end
    while ((model.live_ops() != 0 || cluster.size() != 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
      foreach (cluster[i])
        if (cluster[i].hold) begin
          cluster[i].hold = 0;
          cluster[i].due = cycle + 1;
        end
    end
    wait_cycles(12);
    if (model.live_ops() != 0)
      fail(cycle, $sformatf("%0d operations never freed (%0d awaiting their tag's return)", model.live_ops(),
                            cluster.size()));
    if (model.outstanding_tags(0) != 0 || model.outstanding_tags(1) != 0)
      fail(cycle, $sformatf("%0d branch and %0d load tags never came free", model.outstanding_tags(0),
                            model.outstanding_tags(1)));
  endtask

  task automatic final_checks();
    drain(3000);
    if (!model.error_unknown)
      check_status("end of run");
    $display("accepted %0d, freed %0d, dropped by core resets %0d, killed %0d, kills %0d, resolutions %0d, core resets %0d, ring packets %0d",
             model.accepted, model.freed, model.dropped, model.killed_ops, model.kills, model.resolutions, resets_done,
             ring_packets);
    if (model.accepted != model.freed + model.dropped)
      fail(cycle, $sformatf("%0d operations accepted but %0d freed and %0d dropped by resets", model.accepted,
                            model.freed, model.dropped));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // directed helpers

  task automatic dispatch(rob_group group);
    rename_queue.push_back(group);
    wait_accepted(group, 400);
  endtask

  task automatic dispatch_reported(rob_group group);
    dispatch(group);
    foreach (group.ops[i])
      if ((group.ops[i].is_branch || group.ops[i].is_load) && !group.ops[i].killed)
        wait_reported(group.ops[i], 20);
  endtask

  function automatic rob_group single(bit branch, bit load, bit hold);
    rob_group group = make_group(1, branch, load);
    group.ops[0].hold = hold;
    return group;
  endfunction

  function automatic void resolve_now(rob_op op, int port);
    resolution_t item;
    item.kind = op.is_branch ? 0 : 1;
    item.tag = op.tag;
    item.gen = op.gen;
    item.port = port;
    inject.push_back(item);
    op.hold = 1;
    op.due = NONE;
  endfunction

  function automatic void resolve_tag(int kind, int tag, bit gen, int port);
    resolution_t item;
    item.kind = kind;
    item.tag = tag;
    item.gen = gen;
    item.port = port;
    inject.push_back(item);
  endfunction

  function automatic void kill_now(rob_op op, bit gen);
    inject_kill = 1;
    inject_kill_tag = op.tag;
    inject_kill_gen = gen;
    op.hold = 1;
    op.due = NONE;
  endfunction

  // a held op leaves the cluster's care once the case has resolved it
  function automatic void forget(rob_op op);
    rob_op kept[$];
    foreach (cluster[i])
      if (cluster[i] != op)
        kept.push_back(cluster[i]);
    cluster = kept;
  endfunction

  function automatic void release_op(rob_op op, int delay);
    op.hold = 0;
    op.due = cycle + 1 + delay;
  endfunction

  // Accepts EARLIER (if any) in the cycle before the kill of BRANCH at the port,
  // and WITH_KILL (if any) in the kill's own cycle.
  task automatic kill_around(rob_op branch, rob_group earlier, rob_group with_kill, string what);
    int earlier_cycle = NONE;
    if (earlier != null) begin
      dispatch(earlier);
      earlier_cycle = earlier.ops[0].accept_cycle;
    end
    if (with_kill != null) begin
      rename_queue.push_back(with_kill);
      kill_with_accept = 1;
    end
    kill_now(branch, branch.gen);
    forget(branch);
    if (with_kill != null)
      wait_accepted(with_kill, 40);
    else
      wait_cycles(1);
    if (earlier != null && last_kill_cycle != earlier_cycle + 1)
      fail(cycle, $sformatf("%s: group accepted in cycle %0d, kill at the port in %0d", what, earlier_cycle,
                            last_kill_cycle));
    if (with_kill != null && with_kill.ops[0].accept_cycle != last_kill_cycle)
      fail(cycle, $sformatf("%s: group accepted in cycle %0d, kill at the port in %0d", what,
                            with_kill.ops[0].accept_cycle, last_kill_cycle));
  endtask

  task automatic quiet(int cycles);
    auto_dispatch = 0;
    wait_cycles(cycles);
  endtask

  // workload

  task automatic run_workload();
    int window = 2000;
    int light = 1000;
    start_traffic();
    full_groups = 1;
    bubble_pct = 0;
    branch_per_mille = 110;
    load_per_mille = 140;
    both_per_mille = 5;
    branch_delay_max = 6;
    load_delay_max = 4;
    miss_pct = 8;
    miss_delay_min = 6;
    miss_delay_max = 14;
    kill_per_mille = 5;

    // throughput: rename offers a full group every cycle
    wait_cycles(300);
    model.window_start = cycle + 1;
    model.window_end = cycle + 1 + window;
    wait_cycles(window);
    $display("throughput window cycles %0d to %0d: accepted %0d, freed %0d, kills %0d", model.window_start,
             model.window_end, model.window_accepted, model.window_freed, model.kills);
    $display("FIGURE dispatch_per_kcycle %0d", model.window_accepted * 1000 / window);
    $display("FIGURE free_per_kcycle %0d", model.window_freed * 1000 / window);

    // Latency: at eight frees a cycle some fifty older safe entries are always
    // in flight, so no event meets the bound's conditions. The same mix at a
    // lower offered rate gives the events that do.
    bubble_pct = 70;
    wait_cycles(100);
    model.latency_samples = 0;
    model.worst_latency = 0;
    model.worst_any = 0;
    model.window_start = cycle + 1;
    model.window_end = cycle + 1 + light;
    wait_cycles(light + 60);
    $display("latency window cycles %0d to %0d: %0d events within the bound's conditions, worst %0d; worst of all %0d",
             model.window_start, model.window_end, model.latency_samples, model.worst_latency, model.worst_any);
    if (model.latency_samples < 30)
      fail(cycle, $sformatf("only %0d latency events met the bound's conditions", model.latency_samples));
    $display("FIGURE resolve_to_free_cycles %0d", model.worst_latency);
  endtask

  // latency: R1, R3 and nine made safe together

  task automatic run_latency();
    rob_group head;
    rob_group tail;
    rob_op blocker;
    rob_op first;
    int resolved_at;
    model.judge_latency = 1;
    model.window_start = 0;
    model.window_end = 1 << 30;
    auto_dispatch = 0;
    auto_credit = 1;

    // R1: one resolution makes the oldest waiting entry safe, on each port and at each bank position
    for (int round = 0; round < 16; round++) begin
      int slot = round % 8;
      int port = round % 4;
      bit load = round >= 8;
      head = make_group(slot + 1, load ? 8'h00 : 8'h01 << slot, load ? 8'h01 << slot : 8'h00);
      blocker = head.ops[slot];
      blocker.hold = 1;
      tail = make_group(1 + round % 8, 0, 0);
      first = tail.ops[0];
      rename_queue.push_back(head);
      dispatch_reported(tail);
      wait_reported(blocker, 20);
      wait_cycles(12);
      resolve_now(blocker, port);
      forget(blocker);
      wait_cycles(1);
      resolved_at = injected_at;
      wait_freed(first, 40);
      $display("cycle %0d: R1 %s port %0d: oldest entry made safe freed %0d cycles after the resolution", cycle,
               load ? "load" : "branch", port, first.free_cycle - resolved_at);
      if (first.free_cycle == NONE || first.free_cycle - resolved_at > 9)
        fail(cycle, "R1: the oldest entry made safe missed the 9-cycle bound");
      wait_cycles(10);
    end

    // R3: an operation accepted in the resolution's own cycle, at the minimum resolution delay
    for (int attempt = 0; attempt < 6; attempt++) begin
      rob_op y;
      rob_group later;
      head = single(1, 0, 1);
      blocker = head.ops[0];
      dispatch(head);
      while (!blocker.reported)
        wait_cycles(1);
      later = single(0, 0, 0);
      y = later.ops[0];
      rename_queue.push_back(later);
      resolve_now(blocker, attempt % 4);
      forget(blocker);
      inject_with_accept = 1;
      wait_accepted(later, 40);
      wait_freed(y, 40);
      $display("cycle %0d: R3 branch accepted %0d, resolved and op accepted %0d (delay %0d), op freed %0d: %0d cycles",
               cycle, blocker.accept_cycle, y.accept_cycle, y.accept_cycle - blocker.accept_cycle, y.free_cycle,
               y.free_cycle - y.accept_cycle);
      if (blocker.resolve_cycle != y.accept_cycle)
        fail(cycle, "R3: the resolution did not land in the operation's acceptance cycle");
      if (y.free_cycle == NONE || y.free_cycle - y.accept_cycle > 9)
        fail(cycle, "R3: the operation missed the 9-cycle bound");
      if (!y.waited)
        fail(cycle, "R3: the operation did not carry the branch's tag");
      if (y.accept_cycle == blocker.accept_cycle + 4)
        break;
      wait_cycles(6);
    end

    // nine made safe together, the ninth in the other parity of a bank that has one already
    for (int round = 0; round < 3; round++) begin
      rob_op nine[$];
      int bank_one;
      int bank_nine;
      head = make_group(8, 8'h01, 8'h00);
      blocker = head.ops[0];
      blocker.hold = 1;
      tail = make_group(2, 0, 0);
      rename_queue.push_back(head);
      dispatch(tail);
      wait_cycles(4);
      for (int i = 1; i < 8; i++)
        nine.push_back(head.ops[i]);
      nine.push_back(tail.ops[0]);
      nine.push_back(tail.ops[1]);
      bank_one = head.ops[1].entry >> 6;
      bank_nine = tail.ops[1].entry >> 6;
      $display("cycle %0d: nine waiting, entries %0d .. %0d, the first and the ninth at %0d and %0d", cycle,
               head.ops[1].entry, tail.ops[1].entry, head.ops[1].entry, tail.ops[1].entry);
      if (bank_one != bank_nine || head.ops[1].entry % 2 == tail.ops[1].entry % 2)
        $display("note: the ninth entry did not land in the other parity of the first one's bank");
      wait_reported(blocker, 20);
      wait_cycles(12);
      resolve_now(blocker, 1);
      forget(blocker);
      wait_cycles(1);
      resolved_at = injected_at;
      wait_cycles(14);
      foreach (nine[i])
        if (nine[i].free_cycle == NONE || nine[i].free_cycle - resolved_at > 9)
          fail(cycle, $sformatf("nine together: entry %0d freed %0d cycles after the resolution", nine[i].entry,
                                nine[i].free_cycle == NONE ? -1 : nine[i].free_cycle - resolved_at));
      $display("cycle %0d: nine together: the youngest freed %0d cycles after the resolution", cycle,
               nine[8].free_cycle - resolved_at);
      wait_cycles(8);
    end

    // traffic with the bound judged on every event that meets its conditions
    start_traffic();
    full_groups = 0;
    bubble_pct = 50;
    kill_per_mille = 10;
    model.latency_samples = 0;
    model.worst_latency = 0;
    wait_cycles(600);
    $display("cycle %0d: random traffic: %0d events within the bound's conditions, worst %0d", cycle,
             model.latency_samples, model.worst_latency);
  endtask

  // age: R2, a long-waiting oldest entry under repeated kills and refills

  task automatic run_age();
    rob_group head;
    rob_op oldest;
    rob_op load;
    rob_op branches[$];
    int resolved_at;
    int stall_start;
    head = make_group(2, 8'h00, 8'h01);
    load = head.ops[0];
    load.hold = 1;
    oldest = head.ops[1];
    dispatch_reported(head);
    start_traffic();
    full_groups = 1;
    kill_per_mille = 0;
    for (int round = 0; round < 8; round++) begin
      rob_group marker = make_group(8, 8'h01, 8'h00);
      rob_op branch = marker.ops[0];
      int waited = 0;
      branch.hold = 1;
      rename_queue.push_front(marker);
      while (queued(marker) && waited < 150) begin
        wait_cycles(1);
        waited++;
      end
      // dispatch stops short of the quarter that still holds the oldest entry
      if (queued(marker)) begin
        $display("cycle %0d: dispatch held for %0d cycles with %0d live entries and %0d branch tags in use", cycle,
                 waited, model.live_ops(), model.outstanding_tags(0));
        if (model.live_ops() > BANKS * ENTRIES - 20)
          fail(cycle, "R2: the window filled instead of holding at the stamp quarter");
        rename_queue.delete();
        break;
      end
      wait_reported(branch, 20);
      stall_start = ready_low_cycles;
      wait_cycles(60);
      kill_now(branch, branch.gen);
      forget(branch);
      branches.push_back(branch);
      wait_cycles(2);
      $display("cycle %0d: round %0d killed behind branch %0d, window %0d live, ready low %0d cycles in the round",
               cycle, round, branch.seq, model.live_ops(), ready_low_cycles - stall_start);
    end
    auto_dispatch = 0;
    wait_cycles(40);
    model.judge_latency = 1;
    model.window_start = cycle + 1;
    model.window_end = cycle + 2;
    resolve_now(load, 2);
    forget(load);
    wait_cycles(1);
    resolved_at = injected_at;
    wait_freed(oldest, 40);
    $display("cycle %0d: R2 oldest entry freed %0d cycles after its resolution, %0d live behind it", cycle,
             oldest.free_cycle - resolved_at, model.live_ops());
    if (oldest.free_cycle == NONE || oldest.free_cycle - resolved_at > 9)
      fail(cycle, "R2: the long-waiting oldest entry missed the 9-cycle bound");
    foreach (model.ops[i])
      if (model.ops[i].safe_cycle == resolved_at && model.ops[i].free_cycle != NONE &&
          model.ops[i].free_cycle < oldest.free_cycle)
        fail(cycle, $sformatf("R2: op %0d freed ahead of the older entry made safe with it", model.ops[i].seq));
    model.judge_latency = 0;
    start_traffic();
    kill_per_mille = 20;
    wait_cycles(300);
  endtask

  // tags: the outcome table, R5, R6 and generation aliasing

  task automatic run_tags();
    rob_group group;
    rob_op older;
    rob_op branch;
    rob_op load;
    rob_op other;
    int tag;
    bit gen;
    auto_dispatch = 0;
    clear_errors();

    // resolution with a stale generation is ignored
    group = make_group(4, 8'h01, 8'h00);
    branch = group.ops[0];
    branch.hold = 1;
    dispatch_reported(group);
    wait_cycles(3);
    resolve_tag(0, branch.tag, !branch.gen, 0);
    wait_cycles(12);
    if (group.ops[1].free_cycle != NONE)
      fail(cycle, "a resolution with a stale generation freed the branch's dependents");
    check_status("stale generation");
    clear_errors();
    resolve_now(branch, 3);
    forget(branch);
    wait_cycles(12);

    // resolution of a free tag
    quiet(6);
    tag = branch.tag;
    resolve_tag(0, tag, branch.gen, 1);
    wait_cycles(3);
    check_status("resolution of a free branch tag");
    clear_errors();

    // A free tag's generation is not compared, so resolutions of free tags
    // on every port, with both generations, set free_error alone.
    for (int g = 0; g < 2; g++) begin
      int port = 0;
      for (int t = 0; t < TAGS && port < 4; t++)
        if (model.tags[0][t].state == TAG_FREE && model.tags[1][t].state == TAG_FREE) begin
          resolve_tag(0, t, g[0], port);
          resolve_tag(1, t, g[0], port);
          port++;
        end
      wait_cycles(1);
    end
    wait_cycles(3);
    check_status("resolutions of free tags on every port");
    clear_errors();

    // two ports resolve one tag in one cycle: taken once
    group = make_group(3, 8'h01, 8'h02);
    branch = group.ops[0];
    load = group.ops[1];
    branch.hold = 1;
    load.hold = 1;
    dispatch_reported(group);
    wait_cycles(2);
    resolve_now(branch, 0);
    resolve_now(branch, 2);
    resolve_now(load, 1);
    resolve_now(load, 3);
    forget(branch);
    forget(load);
    wait_cycles(14);
    if (group.ops[2].free_cycle == NONE)
      fail(cycle, "two ports on one tag: the dependent was not freed");
    check_status("two ports resolve one tag");

    // kill and resolution of one tag in one cycle is a kill
    group = make_group(6, 8'h01, 8'h04);
    branch = group.ops[0];
    branch.hold = 1;
    group.ops[2].hold = 1;
    dispatch_reported(group);
    wait_cycles(2);
    kill_now(branch, branch.gen);
    resolve_now(branch, 1);
    // a resolution of a tag that the same kill frees is that tag's return
    resolve_now(group.ops[2], 0);
    forget(branch);
    forget(group.ops[2]);
    wait_cycles(14);
    if (!group.ops[1].killed || group.ops[1].free_cycle == NONE)
      fail(cycle, "kill with a resolution of the same tag: the younger ops were not killed and freed");
    check_status("kill with a resolution of the same tag and of a tag it frees");
    quiet(4);
    resolve_tag(1, group.ops[2].tag, group.ops[2].gen, 2);
    wait_cycles(3);
    check_status("second return of a tag the kill freed");
    clear_errors();

    // kill of a draining tag returns it; kill with a stale generation and of a free tag are ignored
    group = make_group(5, 8'h05, 8'h00);
    branch = group.ops[0];
    other = group.ops[2];
    branch.hold = 1;
    other.hold = 1;
    dispatch_reported(group);
    wait_cycles(2);
    kill_now(branch, !branch.gen);
    wait_cycles(10);
    if (group.ops[1].killed || group.ops[1].free_cycle != NONE)
      fail(cycle, "a kill with a stale generation acted");
    check_status("kill with a stale generation");
    clear_errors();
    kill_now(branch, branch.gen);
    forget(branch);
    wait_cycles(6);
    kill_now(other, other.gen);
    forget(other);
    wait_cycles(6);
    check_status("kill of a draining tag");
    quiet(4);
    inject_kill = 1;
    inject_kill_tag = other.tag;
    inject_kill_gen = other.gen;
    wait_cycles(3);
    check_status("kill of a free tag");
    clear_errors();

    // kill in the cycle a group is accepted
    group = make_group(2, 8'h01, 8'h00);
    branch = group.ops[0];
    branch.hold = 1;
    dispatch_reported(group);
    wait_cycles(2);
    begin
      rob_group victims = make_group(8, 8'h22, 8'h44);
      rename_queue.push_back(victims);
      kill_now(branch, branch.gen);
      forget(branch);
      kill_with_accept = 1;
      wait_accepted(victims, 40);
      wait_cycles(16);
      foreach (victims.ops[i])
        if (!victims.ops[i].killed || victims.ops[i].kill_cycle != victims.ops[i].accept_cycle ||
            victims.ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("kill at acceptance: slot %0d not killed in its own cycle or not freed", i));
    end
    check_status("kill in the acceptance cycle");

    // R5: resolve, reuse and kill of one tag while an older branch is outstanding
    begin
      rob_group first_group = make_group(2, 8'h01, 8'h00);
      rob_group second_group = make_group(2, 8'h01, 8'h00);
      rob_op a;
      rob_op b;
      rob_op d;
      a = first_group.ops[0];
      a.hold = 1;
      b = second_group.ops[0];
      b.hold = 1;
      dispatch_reported(first_group);
      dispatch_reported(second_group);
      wait_cycles(2);
      resolve_now(a, 0);
      forget(a);
      wait_cycles(4);
      d = null;
      for (int round = 0; round < 80 && d == null; round++) begin
        rob_group probe = make_group(2, 8'h01, 8'h00);
        probe.ops[0].hold = 1;
        dispatch_reported(probe);
        if (probe.ops[0].tag == a.tag) begin
          d = probe.ops[0];
        end else begin
          resolve_now(probe.ops[0], 1);
          forget(probe.ops[0]);
          wait_cycles(2);
        end
      end
      if (d == null) begin
        fail(cycle, "R5: the resolved tag was never allocated again");
      end else begin
        $display("cycle %0d: R5 tag %0d reused by op %0d while branch %0d (tag %0d) waits", cycle, a.tag, d.seq, b.seq,
                 b.tag);
        kill_now(d, d.gen);
        forget(d);
        wait_cycles(8);
        resolve_now(b, 2);
        forget(b);
        wait_cycles(14);
        if (second_group.ops[1].free_cycle == NONE)
          fail(cycle, "R5: the older branch's resolution did not free its dependent");
      end
      check_status("R5 kill of a reused tag");
    end

    // R6 and generation aliasing: a killed load's tag drains until its late return
    begin
      rob_group front = make_group(4, 8'h05, 8'h02);
      rob_op late_load;
      rob_op late_branch;
      int seen_tag = 0;
      branch = front.ops[0];
      late_load = front.ops[1];
      late_branch = front.ops[2];
      branch.hold = 1;
      late_load.hold = 1;
      late_branch.hold = 1;
      dispatch_reported(front);
      wait_cycles(2);
      kill_now(branch, branch.gen);
      forget(branch);
      wait_cycles(4);
      if (!late_load.tag_draining || !late_branch.tag_draining)
        fail(cycle, "R6: the tags freed by the kill are not draining");
      // promptly resolved bursts cycle every other tag of both kinds three times
      for (int round = 0; round < 24; round++) begin
        rob_group burst = make_group(8, 8'h0f, 8'hf0);
        dispatch_reported(burst);
        foreach (burst.ops[i])
          if (burst.ops[i].is_load && burst.ops[i].tag == late_load.tag ||
              burst.ops[i].is_branch && burst.ops[i].tag == late_branch.tag)
            seen_tag++;
      end
      wait_cycles(20);
      if (seen_tag != 0)
        fail(cycle, "R6: a draining tag was allocated again before its return");
      resolve_now(late_load, 3);
      forget(late_load);
      resolve_now(late_branch, 2);
      forget(late_branch);
      wait_cycles(6);
      // the same late resolution again, now of a free tag
      quiet(4);
      resolve_tag(1, late_load.tag, late_load.gen, 0);
      wait_cycles(3);
      check_status("R6 late return, then a second one");
      clear_errors();
      // once the tag has a new owner, the old generation is stale
      other = null;
      for (int round = 0; round < 40 && other == null; round++) begin
        rob_group probe = make_group(1, 8'h00, 8'h01);
        probe.ops[0].hold = 1;
        dispatch_reported(probe);
        if (probe.ops[0].tag == late_load.tag)
          other = probe.ops[0];
        else begin
          resolve_now(probe.ops[0], 1);
          forget(probe.ops[0]);
          wait_cycles(1);
        end
      end
      if (other == null) begin
        fail(cycle, "R6: the returned tag was never allocated again");
      end else begin
        group = make_group(2, 0, 0);
        dispatch(group);
        wait_cycles(4);
        resolve_tag(1, late_load.tag, late_load.gen, 2);
        wait_cycles(12);
        if (group.ops[0].free_cycle != NONE)
          fail(cycle, "R6: a stale resolution cleared the tag's new owner");
        check_status("R6 stale resolution of a reused tag");
        clear_errors();
        resolve_now(other, 0);
        forget(other);
        wait_cycles(14);
      end
    end

    // all tags in use: disp_ready stays low
    begin
      rob_op held[$];
      int low_before;
      for (int round = 0; round < 5; round++) begin
        group = make_group(8, 8'hff, 8'h00);
        foreach (group.ops[i]) begin
          group.ops[i].hold = 1;
          held.push_back(group.ops[i]);
        end
        rename_queue.push_back(group);
      end
      wait_cycles(60);
      low_before = ready_low_cycles;
      wait_cycles(30);
      $display("cycle %0d: all branch tags in use: %0d branches held, %0d groups waiting, ready low %0d of 30 cycles",
               cycle, model.outstanding_tags(0), rename_queue.size(), ready_low_cycles - low_before);
      if (rename_queue.size() == 0)
        fail(cycle, "all tags in use: every group was accepted");
      foreach (held[i])
        if (held[i].reported)
          release_op(held[i], pick(0, 6));
      wait_cycles(40);
      foreach (held[i])
        if (held[i].hold)
          release_op(held[i], pick(0, 6));
      wait_cycles(30);
      held.delete();
      for (int round = 0; round < 5; round++) begin
        group = make_group(8, 8'h00, 8'hff);
        foreach (group.ops[i]) begin
          group.ops[i].hold = 1;
          held.push_back(group.ops[i]);
        end
        rename_queue.push_back(group);
      end
      wait_cycles(60);
      if (rename_queue.size() == 0)
        fail(cycle, "all load tags in use: every group was accepted");
      $display("cycle %0d: all load tags in use: %0d loads held", cycle, model.outstanding_tags(1));
      foreach (held[i])
        if (held[i].reported)
          release_op(held[i], pick(0, 6));
      wait_cycles(40);
      foreach (held[i])
        if (held[i].hold)
          release_op(held[i], pick(0, 6));
      wait_cycles(30);
    end
    clear_errors();

    for (int port = 0; port < 4; port++)
      sweep_port(port);

    start_traffic();
    full_groups = 0;
    kill_per_mille = 30;
    wait_cycles(400);
  endtask

  // protocol: the protocol models' counterexamples, each as a directed case
  task automatic run_protocol();
    rob_group group;
    rob_op older;
    rob_op branch;
    rob_op load;
    rob_op other;
    int tag;
    bit gen;
    auto_dispatch = 0;
    clear_errors();

    // P1: a resolution repeated in the next cycle is one of a free tag
    begin
      rob_group first_group = make_group(2, 8'h01, 8'h00);
      rob_group followers[$];
      rob_op reuse = null;
      int resolved_at;
      quiet(4);
      clear_errors();
      branch = first_group.ops[0];
      branch.hold = 1;
      dispatch_reported(first_group);
      wait_cycles(2);
      resolve_now(branch, 0);
      forget(branch);
      wait_cycles(1);
      resolved_at = injected_at;
      resolve_tag(0, branch.tag, branch.gen, 1);
      // held branches from the repeat's cycle on, so that one of them gets the tag at its first reuse
      for (int round = 0; round < 4; round++) begin
        group = make_group(8, 8'h55, 8'h00);
        foreach (group.ops[i])
          group.ops[i].hold = group.ops[i].is_branch;
        followers.push_back(group);
        rename_queue.push_back(group);
      end
      wait_cycles(16);
      foreach (followers[round])
        foreach (followers[round].ops[i])
          if (followers[round].ops[i].is_branch && followers[round].ops[i].tag == branch.tag && reuse == null)
            reuse = followers[round].ops[i];
      if (reuse == null) begin
        fail(cycle, $sformatf("P1: branch tag %0d, resolved in cycle %0d, was not allocated again in the 4 groups after it",
                              branch.tag, resolved_at));
      end else begin
        $display("cycle %0d: P1 tag %0d resolved in cycle %0d, repeated in %0d, given to op %0d accepted in %0d", cycle,
                 branch.tag, resolved_at, resolved_at + 1, reuse.seq, reuse.accept_cycle);
        // every other follower resolves, so the operations behind the reused tag wait on it alone
        foreach (followers[round])
          foreach (followers[round].ops[i])
            if (followers[round].ops[i].is_branch && followers[round].ops[i] != reuse)
              release_op(followers[round].ops[i], pick(0, 3));
        wait_cycles(20);
        foreach (followers[round])
          foreach (followers[round].ops[i])
            if (followers[round].ops[i].seq > reuse.seq && followers[round].ops[i].free_cycle != NONE)
              fail(cycle, $sformatf("P1: op %0d freed while branch %0d, which reused the repeated tag, is unresolved",
                                    followers[round].ops[i].seq, reuse.seq));
        resolve_now(reuse, 2);
        forget(reuse);
        wait_cycles(16);
        foreach (followers[round])
          foreach (followers[round].ops[i])
            if (followers[round].ops[i].free_cycle == NONE)
              fail(cycle, $sformatf("P1: op %0d not freed after the reused tag resolved", followers[round].ops[i].seq));
      end
      check_status("P1 resolution repeated in the next cycle");
      clear_errors();
    end

    // P3: an operation staged as the copy's kill frees a tag of the kill's own cycle does not carry that tag
    begin
      rob_group head = make_group(2, 8'h02, 8'h01);
      rob_group victim = make_group(1, 8'h00, 8'h01);
      rob_group next_group = make_group(2, 8'h00, 8'h00);
      load = head.ops[0];
      branch = head.ops[1];
      load.hold = 1;
      branch.hold = 1;
      quiet(4);
      dispatch_reported(head);
      wait_cycles(2);
      kill_around(branch, null, victim, "P3");
      rename_queue.push_back(next_group);
      wait_accepted(next_group, 40);
      if (next_group.ops[0].accept_cycle != last_kill_cycle + 1)
        fail(cycle, $sformatf("P3: operation accepted in cycle %0d, kill at the port in %0d", next_group.ops[0].accept_cycle,
                              last_kill_cycle));
      wait_cycles(16);
      if (next_group.ops[0].free_cycle != NONE || next_group.ops[0].killed)
        fail(cycle, "P3: the operation after the kill was freed or killed while the older load is unresolved");
      resolve_now(load, 1);
      forget(load);
      wait_cycles(16);
      foreach (next_group.ops[i])
        if (next_group.ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("P3: op %0d, accepted the cycle after the kill, not freed once its load resolved (it holds the killed load's tag %0d)",
                                next_group.ops[i].seq, victim.ops[0].tag));
      check_status("P3 operation staged as the kill frees a tag");
    end

    // P4: a branch accepted the cycle before a kill of an older branch is reported live and drains
    begin
      rob_group head = make_group(1, 8'h01, 8'h00);
      rob_group earlier = make_group(3, 8'h02, 8'h00);
      rob_op younger = earlier.ops[1];
      branch = head.ops[0];
      branch.hold = 1;
      younger.hold = 1;
      quiet(4);
      dispatch_reported(head);
      wait_cycles(2);
      kill_around(branch, earlier, null, "P4");
      wait_cycles(6);
      if (!younger.reported || !younger.killed || younger.kill_cycle == younger.accept_cycle)
        fail(cycle, "P4: the branch was not reported as a killed operation of an earlier cycle");
      if (!younger.tag_draining || model.tags[0][younger.tag].state != TAG_DRAINING)
        fail(cycle, "P4: the branch's tag is not draining in the model");
      resolve_now(younger, 3);
      forget(younger);
      wait_cycles(4);
      // the return must set no error, so wait for a STATUS renewal before reading it
      ring_wait(12);
      check_status("P4 return of a tag reported the cycle before the kill applied");
    end

    // P5: only the group of the kill's own port cycle is reported killed
    begin
      rob_group head = make_group(1, 8'h01, 8'h00);
      rob_group earlier = make_group(4, 8'h02, 8'h04);
      rob_group with_kill = make_group(4, 8'h02, 8'h04);
      branch = head.ops[0];
      branch.hold = 1;
      earlier.ops[1].hold = 1;
      earlier.ops[2].hold = 1;
      quiet(4);
      dispatch_reported(head);
      wait_cycles(2);
      kill_around(branch, earlier, with_kill, "P5");
      wait_cycles(6);
      // res_alloc_killed itself is compared slot by slot when the reports arrive
      foreach (earlier.ops[i])
        if (!earlier.ops[i].reported && (earlier.ops[i].is_branch || earlier.ops[i].is_load))
          fail(cycle, $sformatf("P5: slot %0d of the group before the kill was not reported live", i));
      foreach (with_kill.ops[i])
        if (!with_kill.ops[i].killed || with_kill.ops[i].kill_cycle != with_kill.ops[i].accept_cycle)
          fail(cycle, $sformatf("P5: slot %0d of the kill's own group not killed in its acceptance cycle", i));
      resolve_now(earlier.ops[1], 0);
      resolve_now(earlier.ops[2], 1);
      forget(earlier.ops[1]);
      forget(earlier.ops[2]);
      wait_cycles(16);
      foreach (earlier.ops[i])
        if (earlier.ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("P5: op %0d of the group before the kill not freed", earlier.ops[i].seq));
      foreach (with_kill.ops[i])
        if (with_kill.ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("P5: op %0d of the kill's own group not freed", with_kill.ops[i].seq));
      ring_wait(12);
      check_status("P5 groups either side of the kill");
    end

    // P6: a branch of the kill's own cycle is freed at once and its tag does not leak
    begin
      rob_group head = make_group(1, 8'h01, 8'h00);
      rob_group with_kill = make_group(3, 8'h02, 8'h00);
      rob_group held_groups[$];
      int held_count = 0;
      branch = head.ops[0];
      branch.hold = 1;
      quiet(4);
      dispatch_reported(head);
      wait_cycles(2);
      kill_around(branch, null, with_kill, "P6");
      wait_cycles(6);
      if (!with_kill.ops[1].killed || with_kill.ops[1].kill_cycle != with_kill.ops[1].accept_cycle)
        fail(cycle, "P6: the branch of the kill's cycle was not killed in its acceptance cycle");
      drain(600);
      // all 32 branch tags again, none of them returned by the cluster in between
      for (int round = 0; round < 4; round++) begin
        group = make_group(8, 8'hff, 8'h00);
        foreach (group.ops[i])
          group.ops[i].hold = 1;
        held_groups.push_back(group);
        rename_queue.push_back(group);
      end
      wait_cycles(60);
      foreach (held_groups[round])
        foreach (held_groups[round].ops[i])
          held_count += held_groups[round].ops[i].reported;
      $display("cycle %0d: P6 tag %0d killed at acceptance; after the drain %0d branches hold tags, %0d groups waiting",
               cycle, with_kill.ops[1].tag, held_count, rename_queue.size());
      if (held_count != TAGS)
        fail(cycle, $sformatf("P6: %0d branch tags allocatable after the drain, expected %0d", held_count, TAGS));
      rename_queue.delete();
      foreach (held_groups[round])
        foreach (held_groups[round].ops[i])
          if (held_groups[round].ops[i].reported)
            release_op(held_groups[round].ops[i], pick(0, 6));
      wait_cycles(40);
      check_status("P6 branch of the kill's own cycle");
    end

    clear_errors();
  endtask

  // corners: window shapes and reset timings that traffic seldom reaches

  // Dispatches groups of eight held loads until one takes load tag TAG. The
  // other loads stay held, for the case to resolve, except that the oldest
  // eight are resolved whenever sixteen are held, so the free tags move on.
  task automatic take_load_tag(int tag, output rob_op found, output rob_op others[$]);
    found = null;
    others.delete();
    for (int round = 0; round < 6 && found == null; round++) begin
      rob_group group = make_group(8, 8'h00, 8'hff);
      foreach (group.ops[i])
        group.ops[i].hold = 1;
      if (others.size() >= 16) begin
        resolve_all(others[0:7]);
        others = others[8:$];
      end
      dispatch_reported(group);
      foreach (group.ops[i]) begin
        if (group.ops[i].tag == tag && found == null)
          found = group.ops[i];
        else
          others.push_back(group.ops[i]);
      end
    end
    if (found == null)
      fail(cycle, $sformatf("no load took load tag %0d in six groups of loads", tag));
  endtask

  // resolves held operations, one on each port per cycle
  task automatic resolve_all(rob_op ops[$]);
    foreach (ops[i]) begin
      resolve_now(ops[i], i % 4);
      forget(ops[i]);
      if (i % 4 == 3 || i == ops.size() - 1)
        wait_cycles(1);
    end
  endtask

  // Stamp quarter entered on a group boundary. With full groups from the
  // reset on, a group ends exactly on the last stamp of a quarter, and the
  // next group opens the next quarter. Here that quarter still holds the
  // oldest entries, which wait for one held load, so dispatch must stop
  // there until they have left.
  task automatic case_quarter_boundary();
    rob_group head = make_group(8, 8'h00, 8'h01);
    rob_op load = head.ops[0];
    rob_op oldest = head.ops[1];
    int resolved_at;
    int held_groups;
    load.hold = 1;
    auto_dispatch = 0;
    dispatch_reported(head);

    // rounds of 64 behind a held branch, killed as a whole, up to stamp 968
    for (int round = 0; round < 15; round++) begin
      rob_group marker = make_group(8, 8'h01, 8'h00);
      rob_group last;
      rob_op branch = marker.ops[0];
      branch.hold = 1;
      rename_queue.push_back(marker);
      for (int i = 0; i < 7; i++) begin
        last = make_group(8, 8'h00, 8'h00);
        rename_queue.push_back(last);
      end
      wait_accepted(last, 100);
      wait_reported(branch, 20);
      kill_now(branch, branch.gen);
      forget(branch);
      wait_cycles(20);
    end

    // seven groups to the end of the quarter, back to back, and two beyond it
    for (int i = 0; i < 9; i++)
      rename_queue.push_back(make_group(8, 8'h00, 8'h00));
    wait_cycles(40);
    held_groups = rename_queue.size();
    $display("cycle %0d: quarter boundary: %0d operations accepted since the reset, %0d groups waiting", cycle,
             model.accepted, held_groups);

    // the oldest entries leave first, within the bound
    model.judge_latency = 1;
    model.window_start = cycle + 1;
    model.window_end = cycle + 2;
    resolve_now(load, 1);
    forget(load);
    wait_cycles(1);
    resolved_at = injected_at;
    wait_freed(oldest, 40);
    $display("cycle %0d: quarter boundary: oldest entry freed %0d cycles after its load resolved", cycle,
             oldest.free_cycle - resolved_at);
    if (oldest.free_cycle == NONE || oldest.free_cycle - resolved_at > 9)
      fail(cycle, "quarter boundary: the oldest entry missed the 9-cycle bound");
    model.judge_latency = 0;
    wait_cycles(40);
  endtask

  // Age order of a refilled bank. Bank 4 takes entries 0 to 24 behind one
  // branch and entries 25 to 31 behind a second one, so its odd entry 25 is
  // older than 27, 29 and 31. The first branch resolves and its entries
  // leave, then the second makes entry 25 the oldest entry made safe.
  task automatic case_bank_order();
    rob_group groups[$];
    rob_op first_branch;
    rob_op second_branch;
    rob_op first;
    int bank_slot;
    int resolved_at;
    quiet(10);
    if (model.rotation < 0) begin
      dispatch(make_group(8, 8'h00, 8'h00));
      quiet(10);
    end
    bank_slot = (12 - model.rotation) % BANKS;

    // the second branch goes just ahead of the operation that takes entry 25
    for (int g = 0; g < 32; g++) begin
      bit [7:0] branches = 8'h00;
      if (g == 0)
        branches = 8'h01;
      if (bank_slot > 0 && g == 25)
        branches = 8'h01 << (bank_slot - 1);
      if (bank_slot == 0 && g == 24)
        branches = 8'h80;
      groups.push_back(make_group(8, branches, 8'h00));
    end
    first_branch = groups[0].ops[0];
    second_branch = bank_slot > 0 ? groups[25].ops[bank_slot - 1] : groups[24].ops[7];
    first = groups[25].ops[bank_slot];
    first_branch.hold = 1;
    second_branch.hold = 1;
    foreach (groups[g])
      rename_queue.push_back(groups[g]);
    wait_accepted(groups[31], 200);
    wait_reported(second_branch, 20);
    if (first.entry != 4 * 64 + 25)
      $display("note: the operation after the second branch took entry %0d, not bank 4 entry 25", first.entry);

    // the entries behind the first branch leave
    resolve_now(first_branch, 0);
    forget(first_branch);
    wait_cycles(60);
    foreach (groups[g])
      foreach (groups[g].ops[i])
        if (groups[g].ops[i].seq <= second_branch.seq && groups[g].ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("bank order: op %0d ahead of the second branch was not freed", groups[g].ops[i].seq));

    // entry 25 goes first
    model.judge_latency = 1;
    model.window_start = cycle + 1;
    model.window_end = cycle + 2;
    resolve_now(second_branch, 2);
    forget(second_branch);
    wait_cycles(1);
    resolved_at = injected_at;
    wait_freed(first, 40);
    $display("cycle %0d: bank order: entry %0d freed %0d cycles after the resolution, ahead of the younger %0d", cycle,
             first.entry, first.free_cycle - resolved_at, groups[31].ops[bank_slot].entry);
    if (first.free_cycle == NONE || first.free_cycle - resolved_at > 9)
      fail(cycle, $sformatf("bank order: entry %0d, the oldest made safe, missed the 9-cycle bound", first.entry));
    model.judge_latency = 0;
    wait_cycles(40);
  endtask

  // A load killed through its branch mask drains. Groups accepted after the
  // kill must not wait for its tag, which the cluster returns late.
  task automatic case_draining_load();
    rob_group head = single(1, 0, 1);
    rob_op branch = head.ops[0];
    rob_op target;
    rob_op others[$];
    rob_group after [2];
    quiet(10);
    clear_errors();
    dispatch_reported(head);
    take_load_tag(23, target, others);
    if (target == null) begin
      resolve_all(others);
      return;
    end
    resolve_all(others);
    wait_cycles(2);
    kill_now(branch, branch.gen);
    forget(branch);
    wait_cycles(3);
    if (!target.tag_draining)
      fail(cycle, "draining load: the killed load's tag is not draining in the model");

    // two groups after the kill, with nothing older outstanding
    after[0] = make_group(8, 8'h00, 8'h00);
    dispatch(after[0]);
    wait_cycles(6);
    after[1] = make_group(8, 8'h00, 8'h00);
    dispatch(after[1]);
    wait_cycles(24);
    foreach (after[k])
      foreach (after[k].ops[i])
        if (after[k].ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("draining load: op %0d, accepted after the kill, waits for draining load tag %0d",
                                after[k].ops[i].seq, target.tag));

    // the late return sets no error
    resolve_now(target, 3);
    forget(target);
    wait_cycles(6);
    ring_wait(12);
    check_status("draining load returned late");
  endtask

  // Bank 0 filled to entry 47 behind a held load with tag 23, the only tag
  // that the operations behind it wait for. Nothing may leave until it
  // resolves.
  task automatic case_full_bank();
    rob_op target;
    rob_op others[$];
    rob_op last_entry;
    int live;
    int waited;
    int frees_before;
    quiet(10);
    take_load_tag(23, target, others);
    resolve_all(others);
    if (target == null)
      return;
    wait_cycles(30);

    // whole turns of the rotation from the held load on, so every bank fills
    live = model.live_ops();
    if (live % BANKS != 0)
      dispatch(make_group(BANKS - live % BANKS, 8'h00, 8'h00));
    for (int g = 0; g < 60; g++)
      rename_queue.push_back(make_group(8, 8'h00, 8'h00));
    waited = 0;
    while (waited < 30) begin
      int queued_groups = rename_queue.size();
      wait_cycles(1);
      waited = rename_queue.size() == queued_groups ? waited + 1 : 0;
    end
    rename_queue.delete();
    last_entry = model.by_entry[47];
    $display("cycle %0d: full bank: %0d live behind load tag %0d, bank 0 entry 47 %s", cycle, model.live_ops(),
             target.tag, last_entry == null ? "empty" : $sformatf("holds op %0d", last_entry.seq));
    if (last_entry == null)
      fail(cycle, "full bank: bank 0 did not fill to entry 47");

    // nothing leaves while the load is held
    frees_before = frees_seen;
    wait_cycles(30);
    if (frees_seen != frees_before)
      fail(cycle, $sformatf("full bank: %0d frees while the load that every entry waits for is held",
                            frees_seen - frees_before));
    resolve_now(target, 2);
    forget(target);
    wait_cycles(80);
  endtask

  // A core reset of one cycle in mid-traffic, while every bank shows
  // candidates that no credit lets go, with credits returned from the reset
  // on. The window is empty afterwards, so nothing may be freed. The credits
  // that the block counted once the reset ended are then cleared by a second,
  // long reset.
  task automatic case_short_reset();
    int wait_limit = 200;
    quiet(10);
    auto_credit = 0;
    credit_plan = 0;
    branch_per_mille = 0;
    load_per_mille = 0;
    both_per_mille = 0;
    full_groups = 1;
    bubble_pct = 0;
    auto_dispatch = 1;
    wait_cycles(40);
    while (model.credit_count != 0 && wait_limit > 0) begin
      wait_cycles(1);
      wait_limit--;
    end
    wait_cycles(20);
    $display("cycle %0d: short reset: %0d live, %0d credits", cycle, model.live_ops(), model.credit_count);

    credit_plan = 8;
    reset_request = 1;
    wait_cycles(1);
    auto_dispatch = 0;
    rename_queue.delete();
    wait_cycles(16);
    credit_plan = 0;
    wait_ready_run(800);
    $display("cycle %0d: short reset: ready again, no free seen", cycle);

    reset_request = 20;
    wait_cycles(2);
    wait_ready_run(800);
    auto_credit = 1;
  endtask

  task automatic run_corners();
    auto_dispatch = 0;
    case_quarter_boundary();
    drain(800);
    case_bank_order();
    drain(800);
    case_draining_load();
    drain(800);
    case_full_bank();
    drain(800);
    case_short_reset();
    start_traffic();
    kill_per_mille = 10;
    wait_cycles(200);
  endtask

  // Every tag of both kinds is resolved on one port while a group of eight,
  // one operation in each bank, waits on it. The cluster itself fills the
  // ports from port 0, so the higher ports see few tags without this.
  task automatic sweep_port(int port);
    rob_group group;
    rob_group waiting [2];
    rob_op held[$];
    quiet(10);
    $display("cycle %0d: every tag resolved on port %0d", cycle, port);
    for (int half = 0; half < 2; half++) begin
      // 24 of each kind on the first pass, then the other 8 once 8 are back
      for (int round = 0; round < (half == 0 ? 6 : 2); round++) begin
        group = make_group(8, 8'h55, 8'haa);
        foreach (group.ops[i]) begin
          group.ops[i].hold = 1;
          held.push_back(group.ops[i]);
        end
        dispatch_reported(group);
      end
      waiting[half] = make_group(8, 8'h00, 8'h00);
      dispatch(waiting[half]);
      wait_cycles(3);
      while (held.size() > (half == 0 ? 32 : 0)) begin
        for (int kind = 0; kind < 2; kind++) begin
          resolve_now(held[0], port);
          forget(held[0]);
          held.pop_front();
        end
        wait_cycles(1);
      end
    end
    wait_cycles(16);
    for (int half = 0; half < 2; half++)
      foreach (waiting[half].ops[i])
        if (waiting[half].ops[i].free_cycle == NONE)
          fail(cycle, $sformatf("port %0d sweep: op %0d in bank %0d was not freed after every tag was resolved", port,
                                waiting[half].ops[i].seq, waiting[half].ops[i].entry / 64));
  endtask

  // credits: R8, zero credits, a full window, saturation, a stalled group across a kill

  task automatic run_credits();
    int frees_before;
    int low_start;
    rob_group group;
    rob_op branch;
    auto_credit = 0;
    credit_plan = 0;
    auto_dispatch = 1;
    auto_resolve = 1;
    branch_per_mille = 0;
    load_per_mille = 0;
    both_per_mille = 0;
    full_groups = 1;

    // credits at zero: nothing is freed and the window fills
    wait_cycles(20);
    if (model.credit_count != 0)
      fail(cycle, $sformatf("%0d credits of the start left unused", model.credit_count));
    frees_before = frees_seen;
    wait_cycles(60);
    if (frees_seen != frees_before)
      fail(cycle, $sformatf("%0d frees with no credit granted", frees_seen - frees_before));
    low_start = ready_low_cycles;
    wait_cycles(20);
    $display("cycle %0d: zero credits: %0d live, ready low %0d of 20 cycles", cycle, model.live_ops(),
             ready_low_cycles - low_start);
    if (ready_low_cycles - low_start != 20)
      fail(cycle, "full window: disp_ready did not stay low");
    if (model.live_ops() != BANKS * ENTRIES)
      fail(cycle, $sformatf("full window holds %0d operations", model.live_ops()));

    // R8: credits held low with a full window of safe entries
    for (int round = 0; round < 60; round++) begin
      credit_plan = round % 3 == 0 ? 1 : 0;
      wait_cycles(1);
    end
    credit_plan = 8;
    wait_cycles(1);
    credit_plan = 8;
    wait_cycles(1);
    credit_plan = 0;
    wait_cycles(12);
    for (int round = 0; round < 40; round++) begin
      credit_plan = pick(0, 3);
      wait_cycles(1);
    end
    credit_plan = 0;
    wait_cycles(12);
    if (model.credit_count != 0)
      fail(cycle, $sformatf("%0d credits left unused with a full window of safe entries", model.credit_count));
    $display("cycle %0d: R8: %0d credits granted, %0d frees, widest cycle %0d", cycle, credit_total, frees_seen,
             max_frees_in_cycle);

    // the count saturates at 511: drain the window, then over-grant while it is empty
    auto_dispatch = 0;
    rename_queue.delete();
    credit_plan = 8;
    wait_cycles(60);
    credit_plan = 0;
    wait_cycles(20);
    if (model.live_ops() != 0)
      fail(cycle, "the window did not drain");
    frees_before = frees_seen;
    credit_plan = 8;
    wait_cycles(70);
    credit_plan = 0;
    model.credit_count = 511;
    auto_dispatch = 1;
    wait_cycles(160);
    auto_dispatch = 0;
    wait_cycles(30);
    $display("cycle %0d: 560 credits granted to an empty window, then %0d frees", cycle, frees_seen - frees_before);
    if (frees_seen - frees_before != 511)
      fail(cycle, $sformatf("credit count saturation: %0d frees after 560 credits, expected 511", frees_seen - frees_before));
    rename_queue.delete();
    credit_plan = 8;
    wait_cycles(60);
    credit_plan = 0;

    // a wrong-path group stalled at dispatch across a kill is withdrawn from the next cycle
    group = make_group(8, 8'h01, 8'h00);
    branch = group.ops[0];
    branch.hold = 1;
    dispatch_reported(group);
    auto_dispatch = 1;
    wait_cycles(60);
    begin
      rob_group stalled;
      int waited = 0;
      while ((ready_now || rename_queue.size() == 0) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      stalled = rename_queue[0];
      kill_with_accept = 0;
      kill_now(branch, branch.gen);
      forget(branch);
      wait_cycles(2);
      if (!stalled.ops[0].withdrawn)
        fail(cycle, "the stalled group was not withdrawn at the kill");
      else
        $display("cycle %0d: stalled group withdrawn at the kill in cycle %0d", cycle, last_kill_cycle);
      credit_plan = 8;
      wait_cycles(80);
      foreach (stalled.ops[i])
        if (stalled.ops[i].seq != 0)
          fail(cycle, "a withdrawn operation was accepted");
    end
    auto_credit = 1;
    credit_owed = 64;
    branch_per_mille = 120;
    load_per_mille = 150;
    kill_per_mille = 10;
    wait_cycles(200);
  endtask

  // core reset: R7 and the short reset during a ring write

  task automatic check_limit_reached(int limit, string what);
    int low_start = ready_low_cycles;
    max_frees_in_cycle = 0;
    start_traffic();
    wait_cycles(150);
    $display("cycle %0d: %s: widest free cycle %0d, free limit %0d", cycle, what, max_frees_in_cycle, limit);
    if (max_frees_in_cycle != limit)
      fail(cycle, $sformatf("%s: widest free cycle %0d, free limit %0d", what, max_frees_in_cycle, limit));
  endtask

  task automatic run_core_reset();
    bit [15:0] read;
    rob_group first_group;
    int frees_before;
    ring_traffic = 1;
    set_config(4'h4);
    check_limit_reached(5, "free limit 5");

    // core reset alone in mid-traffic, with credits and resolutions driven while it lasts
    reset_request = 100;
    wait_cycles(1);
    auto_credit = 0;
    credit_plan = 8;
    for (int i = 0; i < 20; i++) begin
      resolve_tag(0, pick(0, 31), 1'($urandom), 0);
      resolve_tag(1, pick(0, 31), 1'($urandom), 1);
      wait_cycles(1);
    end
    credit_plan = 0;
    begin
      bit seen = 0;
      while (!seen && rst_n === 1'b0) begin
        ring_access(0, 2, 0, read);
        seen = read[2] === 1'b1;
      end
      if (!seen)
        fail(cycle, "STATUS never showed the core in reset while rst_n was low");
    end
    while (core_state == CORE_RESET)
      wait_cycles(1);
    // first cycle after the reset: a group, three credits and a resolution of a free tag
    auto_dispatch = 0;
    rename_queue.delete();
    for (int i = 0; i < 4; i++)
      rename_queue.push_back(make_group(8, 0, 0));
    first_group = rename_queue[0];
    frees_before = frees_seen;
    first_cycle_credit = 3;
    first_cycle_resolution = 1;
    while (core_state != CORE_RUN)
      wait_cycles(1);
    credit_plan = 0;
    wait_cycles(40);
    $display("cycle %0d: first cycle after reset %0d: %0d frees from its 3 credits, %0d groups waiting", cycle,
             ready_cycle, frees_seen - frees_before, rename_queue.size());
    if (frees_seen - frees_before != 3)
      fail(cycle, $sformatf("credits of the first cycle after reset gave %0d frees, expected 3",
                            frees_seen - frees_before));
    if (first_group.ops[0].accept_cycle != ready_cycle)
      fail(cycle, $sformatf("the group waiting through the reset was accepted in cycle %0d, first ready cycle %0d",
                            first_group.ops[0].accept_cycle, ready_cycle));
    model.expect_free_error = 1;
    model.expect_gen_error = 0;
    model.error_unknown = 1;
    begin
      int tries = 0;
      do begin
        ring_wait(4);
        ring_access(0, 2, 0, read);
        tries++;
      end while (read[0] !== 1'b1 && tries < 8);
      if (read[0] !== 1'b1)
        fail(cycle, $sformatf("resolution in the first cycle after reset was not seen: STATUS %h", read));
    end
    clear_errors();
    auto_credit = 1;
    credit_owed = 64;
    model.free_limit = 5;
    check_limit_reached(5, "configuration reloaded after the core reset");

    // short core reset between two ring edges during a CONFIG write
    for (int round = 0; round < 2; round++) begin
      bit [3:0] held_word = round == 0 ? 4'hc : 4'hd;
      bit [3:0] new_word = round == 0 ? 4'h1 : 4'h6;
      set_config(held_word);
      auto_dispatch = 0;
      wait_cycles(60);
      write_config(new_word);
      @(posedge ring_clk);
      if (round == 1)
        @(posedge ring_clk);
      @(negedge clk);
      #0.01;
      reset_pulse_ns = 4.0;
      wait_cycles(2);
      model.dispatch_hold = 0;
      model.free_limit = new_word[2:0] + 1;
      wait_ready_run(600);
      ring_wait(30);
      ring_access(0, 1, 0, read);
      $display("cycle %0d: short reset during a write of %h: XFER %h", cycle, new_word, read);
      if (read[1] !== 1'b0 || (read[0] !== 1'b1 && read[2] !== 1'b1))
        fail(cycle, $sformatf("short core reset: XFER %h reports the write neither done nor cut", read));
      ring_access(0, 0, 0, read);
      if (read[3:0] !== new_word)
        fail(cycle, $sformatf("CONFIG reads %h after the short reset, written %h", read, new_word));
      check_limit_reached(new_word[2:0] + 1, "short reset: configuration after it");
      clear_errors();
    end
    set_config(4'h7);
  endtask

  // ring reset: R7, the ring alone in reset in mid-traffic

  task automatic run_ring_reset();
    bit [15:0] read;
    int accepted_before;
    ring_traffic = 1;
    set_config(4'h5);
    check_limit_reached(6, "free limit 6");

    // ring reset alone; the core keeps running and keeps its configuration
    accepted_before = accepted_groups;
    ring_traffic = 0;
    ring_wait(2);
    ring_traffic = 1;
    ring_reset(3);
    ring_traffic = 0;
    // A read of CONFIG in every ring cycle from the release on: the ring's own
    // reset synchronizer may drop the first ones, and from the first answer
    // on every read must return the reset value.
    begin
      int ids[$];
      int dropped = 0;
      bit answered = 0;
      for (int i = 0; i < 6; i++) begin
        ids.push_back(ring_next_id);
        ring_requests.push_back(ring_packet(0, 0, 0, 0));
        ring_request_ids.push_back(ring_next_id++);
      end
      ring_wait(9);
      foreach (ids[i]) begin
        bit [15:0] value = ring_answer.exists(ids[i]) ? ring_answer[ids[i]] : 16'hdead;
        if (value === 16'hdead) begin
          if (answered)
            fail(cycle, $sformatf("ring read %0d after the ring reset dropped after an earlier one was answered", i));
          dropped++;
        end else begin
          answered = 1;
          if (value !== 16'h0007)
            fail(cycle, $sformatf("CONFIG reads %h after the ring reset", value));
        end
        ring_answer.delete(ids[i]);
      end
      $display("cycle %0d: ring reads from the first ring cycle after release: %0d dropped, then answered", cycle,
               dropped);
      if (dropped > 2)
        fail(cycle, $sformatf("%0d ring reads dropped after the ring reset was released", dropped));
    end
    ring_traffic = 1;
    ring_wait(6);
    $display("cycle %0d: ring reset done, %0d groups accepted meanwhile", cycle, accepted_groups - accepted_before);
    if (accepted_groups == accepted_before)
      fail(cycle, "dispatch stopped during a ring reset");
    check_limit_reached(6, "core configuration kept across the ring reset");
    ring_access(0, 1, 0, read);
    $display("cycle %0d: XFER after the ring reset %h", cycle, read);

    // ring reset in the middle of a CONFIG transfer: the core keeps one whole word
    for (int round = 0; round < 2; round++) begin
      bit hold_seen;
      int low_start;
      set_config(4'h5);
      ring_access(1, 0, 16'h000a, read);
      if (round == 1)
        ring_wait(1);
      ring_reset(2);
      model.free_limit = 6;
      model.dispatch_hold = 0;
      max_frees_in_cycle = 0;
      low_start = ready_low_cycles;
      start_traffic();
      wait_cycles(150);
      hold_seen = ready_low_cycles - low_start >= 140;
      $display("cycle %0d: ring reset during a write: dispatch held %0d, widest free cycle %0d", cycle, hold_seen,
               max_frees_in_cycle);
      if (hold_seen && max_frees_in_cycle > 3)
        fail(cycle, "ring reset cut a write into a mixed word: hold set with the old free limit");
      if (!hold_seen && max_frees_in_cycle != 6)
        fail(cycle, "ring reset cut a write into a mixed word: hold clear with the new free limit");
      ring_wait(10);
      set_config(4'h7);
      wait_cycles(20);
    end
    ring_traffic = 1;
    start_traffic();
    wait_cycles(200);
  endtask

  // random mixes

  task automatic run_random();
    start_traffic();
    ring_traffic = 1;
    for (int phase = 0; phase < 8; phase++) begin
      int event_kind = pick(0, 9);
      full_groups = chance(50);
      bubble_pct = pick(0, 40);
      branch_per_mille = pick(50, 250);
      load_per_mille = pick(50, 300);
      both_per_mille = pick(0, 20);
      branch_delay_max = pick(0, 20);
      load_delay_max = pick(0, 10);
      miss_pct = pick(0, 20);
      miss_delay_max = pick(15, 60);
      kill_per_mille = pick(0, 60);
      $display("cycle %0d: phase %0d full %0d bubbles %0d%% branches %0d loads %0d kills %0d event %0d", cycle, phase,
               full_groups, bubble_pct, branch_per_mille, load_per_mille, kill_per_mille, event_kind);
      if (event_kind == 0) begin
        reset_request = pick(2, 40);
        wait_cycles(2);
        wait_ready_run(800);
        model.free_limit = ring_config[2:0] + 1;
        model.dispatch_hold = ring_config[3];
      end else if (event_kind == 1) begin
        ring_reset(pick(1, 4));
      end else if (event_kind <= 3) begin
        set_config(4'(pick(0, 7)));
      end else if (event_kind == 4) begin
        set_config(4'h8 | 4'(pick(0, 7)));
        wait_cycles(pick(20, 120));
        set_config(4'h7);
      end else if (event_kind == 5) begin
        auto_credit = 0;
        for (int i = 0; i < 200; i++) begin
          credit_plan = chance(30) ? pick(0, 8) : 0;
          wait_cycles(1);
        end
        auto_credit = 1;
        credit_owed = 64;
      end
      wait_cycles(400);
    end
    set_config(4'h7);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    run_name = $sformatf("test=%s seed=%0d", test, seed);
    void'($urandom(seed));
    $display("top run %s, clock period %0.4f ns", run_name, period_ns);
    model = new();

    // both resets at the start
    reset_request = 10;
    #20;
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
    wait_ready_run(400);
    model.error_unknown = 1;

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "age": run_age();
      "tags": run_tags();
      "protocol": run_protocol();
      "credits": run_credits();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "corners": run_corners();
      default: run_random();
    endcase

    final_checks();
    finish_report(run_name);
    $finish;
  end

endmodule
