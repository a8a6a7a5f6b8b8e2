`timescale 1ns/1ps

// Self-checking testbench of one bank partition, which plays the top at the bank's ports
module rob_bank_tb;
  import rob_ref_pkg::*;

  real period_ns = 0.8333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic wr_valid = 1'b0;
  logic [5:0] wr_entry = '0;
  logic [31:0] wr_branch_mask = '0;
  logic [31:0] wr_load_mask = '0;
  logic [33:0] wr_record = '0;
  logic [3:0] bc_br_valid = '0;
  logic [19:0] bc_br_tag = '0;
  logic [3:0] bc_ld_valid = '0;
  logic [19:0] bc_ld_tag = '0;
  logic bc_kill_valid = 1'b0;
  logic [4:0] bc_kill_tag = '0;
  logic [1:0] take_accept = '0;
  logic [1:0] take_hold = '0;
  logic [1:0] take_late = '0;
  wire [1:0] cand_valid;
  wire [11:0] cand_entry;
  wire [1:0] cand_killed;
  wire [67:0] cand_record;

  rob_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_entry(wr_entry),
    .wr_branch_mask(wr_branch_mask),
    .wr_load_mask(wr_load_mask),
    .wr_record(wr_record),
    .bc_br_valid(bc_br_valid),
    .bc_br_tag(bc_br_tag),
    .bc_ld_valid(bc_ld_valid),
    .bc_ld_tag(bc_ld_tag),
    .bc_kill_valid(bc_kill_valid),
    .bc_kill_tag(bc_kill_tag),
    .cand_valid(cand_valid),
    .cand_entry(cand_entry),
    .cand_killed(cand_killed),
    .cand_record(cand_record),
    .take_accept(take_accept),
    .take_hold(take_hold),
    .take_late(take_late),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  rob_bank_model model;
  string test = "random";
  string run_name;
  int seed = 1;
  int cycle = 0;
  int max_cycles = 20000;
  bit trace = 1'b0;

  // reset: inputs are not taken while in_reset, outputs are judged from check_from
  bit in_reset = 1'b1;
  int check_from = 4;

  // stimulus knobs
  bit auto_write = 1'b0;
  bit auto_broadcast = 1'b0;
  bit auto_take = 1'b0;
  int write_pct = 70;
  int density_pct = 15;
  int clear_pct = 30;
  int kill_per_mille = 10;
  int activate_pct = 40;
  int accept_pct = 70;
  int hold_pct = 15;
  int late_pct = 50;
  int both_pct = 5;

  // tag pools of the emulated top
  bit [31:0] active_br = '0;
  bit [31:0] active_ld = '0;
  int retired_br [TAGS];
  int retired_ld [TAGS];

  // one cycle's inputs, set by directed steps or by the generators
  bit next_wr_valid = 0;
  int next_wr_entry = 0;
  bit [31:0] next_wr_bmask;
  bit [31:0] next_wr_lmask;
  bit [33:0] next_wr_word;
  bit [3:0] next_br_valid;
  bit [19:0] next_br_tag;
  bit [3:0] next_ld_valid;
  bit [19:0] next_ld_tag;
  bit next_kill_valid = 0;
  bit [4:0] next_kill_tag;

  // candidates seen, for the takes three and four cycles later
  int seen_entry [int][2];
  int held [int][2];
  int forced_take [int][2];

  // expected candidate cycles of directed steps
  int expect_entry[$];
  int expect_cycle[$];
  int seen_at [ENTRIES];

  int total_candidates = 0;
  int total_frees = 0;

  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  function automatic bit [33:0] random_word();
    return {10'($urandom), 6'($urandom), 7'($urandom), 10'($urandom), 1'($urandom)};
  endfunction

  function automatic void clear_next();
    next_wr_valid = 0;
    next_wr_entry = 0;
    next_wr_bmask = 0;
    next_wr_lmask = 0;
    next_wr_word = 0;
    next_br_valid = 0;
    next_br_tag = 0;
    next_ld_valid = 0;
    next_ld_tag = 0;
    next_kill_valid = 0;
    next_kill_tag = 0;
  endfunction

  function automatic int free_entry(int parity, int at);
    int choices[$];
    for (int i = 0; i < ENTRIES; i++)
      if (model.is_free(i, at) && (parity < 0 || i % 2 == parity))
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  // the emulated top: tags come and go, writes use free entries
  function automatic void generate_inputs();
    if (auto_broadcast) begin
      for (int t = 0; t < TAGS; t++) begin
        if (!active_br[t] && retired_br[t] + 2 <= cycle && chance(activate_pct / 4))
          active_br[t] = 1;
        if (!active_ld[t] && retired_ld[t] + 2 <= cycle && chance(activate_pct / 4))
          active_ld[t] = 1;
      end
    end
    if (auto_write && !next_wr_valid && chance(write_pct)) begin
      int entry = free_entry(-1, cycle);
      if (entry >= 0) begin
        next_wr_valid = 1;
        next_wr_entry = entry;
        next_wr_word = random_word();
        for (int t = 0; t < TAGS; t++) begin
          if (active_br[t] && chance(density_pct))
            next_wr_bmask[t] = 1;
          if (active_ld[t] && chance(density_pct))
            next_wr_lmask[t] = 1;
        end
      end
    end
    if (auto_broadcast) begin
      for (int p = 0; p < 4; p++) begin
        if (chance(clear_pct)) begin
          int t = pick(0, TAGS - 1);
          next_br_valid[p] = 1;
          next_br_tag[5*p +: 5] = t;
          if (active_br[t]) begin
            active_br[t] = 0;
            retired_br[t] = cycle;
          end
        end
        if (chance(clear_pct)) begin
          int t = pick(0, TAGS - 1);
          next_ld_valid[p] = 1;
          next_ld_tag[5*p +: 5] = t;
          if (active_ld[t]) begin
            active_ld[t] = 0;
            retired_ld[t] = cycle;
          end
        end
      end
      if ($urandom_range(999, 0) < kill_per_mille) begin
        int t = pick(0, TAGS - 1);
        // the top never clears and kills one tag in the same broadcast
        for (int p = 0; p < 4; p++)
          if (next_br_valid[p] && next_br_tag[5*p +: 5] == t)
            next_br_valid[p] = 0;
        next_kill_valid = 1;
        next_kill_tag = t;
        if (active_br[t]) begin
          active_br[t] = 0;
          retired_br[t] = cycle;
        end
      end
    end
  endfunction

  // takes for the candidates of three cycles ago, late takes for four
  function automatic void generate_takes(output bit [1:0] accept, output bit [1:0] hold, output bit [1:0] late);
    accept = 0;
    hold = 0;
    late = 0;
    held[cycle][0] = -1;
    held[cycle][1] = -1;
    for (int p = 0; p < 2; p++) begin
      if (seen_entry.exists(cycle - 3) && seen_entry[cycle - 3][p] >= 0) begin
        int choice = forced_take.exists(cycle - 3) ? forced_take[cycle - 3][p] : -1;
        if (choice < 0) begin
          if (!auto_take)
            choice = 1;
          else begin
            int roll = pick(0, 99);
            if (roll < both_pct)
              choice = 3;
            else if (roll < both_pct + hold_pct)
              choice = chance(late_pct) ? 4 : 2;
            else if (roll < both_pct + hold_pct + accept_pct)
              choice = 1;
            else
              choice = 0;
          end
        end
        // 0 neither, 1 accept, 2 hold without late, 3 accept and hold, 4 hold then late
        accept[p] = choice == 1 || choice == 3;
        hold[p] = choice >= 2;
        if (choice == 4)
          held[cycle][p] = 1;
      end
      if (held.exists(cycle - 1) && held[cycle - 1][p] == 1)
        late[p] = 1;
    end
    if (seen_entry.exists(cycle - 3))
      seen_entry.delete(cycle - 3);
    if (forced_take.exists(cycle - 3))
      forced_take.delete(cycle - 3);
    if (held.exists(cycle - 1))
      held.delete(cycle - 1);
  endfunction

  // one clock cycle: check the outputs, then drive and model the inputs
  task automatic step();
    bit [1:0] accept;
    bit [1:0] hold;
    bit [1:0] late;
    @(negedge clk);
    cycle++;
    if (cycle > max_cycles) begin
      fail(cycle, "watchdog: the run did not finish");
      finish_report(run_name);
      $finish;
    end

    seen_entry[cycle][0] = -1;
    seen_entry[cycle][1] = -1;
    if (!in_reset && cycle >= check_from) begin
      if ($isunknown(cand_valid))
        fail(cycle, "cand_valid is unknown");
      model.check_candidates(cycle, cand_valid, cand_entry, cand_killed, cand_record);
      for (int p = 0; p < 2; p++)
        if (cand_valid[p] === 1'b1) begin
          int entry = cand_entry[6*p +: 6];
          seen_entry[cycle][p] = entry;
          total_candidates++;
          if (entry < ENTRIES)
            seen_at[entry] = cycle;
          foreach (expect_entry[i])
            if (expect_entry[i] == entry) begin
              if (expect_cycle[i] != cycle)
                fail(cycle, $sformatf("entry %0d became a candidate in cycle %0d, expected %0d", entry, cycle, expect_cycle[i]));
              expect_entry.delete(i);
              expect_cycle.delete(i);
              break;
            end
        end
      foreach (expect_cycle[i])
        if (expect_cycle[i] < cycle) begin
          fail(cycle, $sformatf("entry %0d was expected as a candidate in cycle %0d", expect_entry[i], expect_cycle[i]));
          expect_entry.delete(i);
          expect_cycle.delete(i);
          break;
        end
    end else if (in_reset && cycle >= check_from) begin
      if (cand_valid !== 2'b00)
        fail(cycle, $sformatf("cand_valid %b while the bank is in reset", cand_valid));
      // the candidate registers reset too, even with no candidate in flight
      if (cand_entry !== 12'h040 || cand_killed !== 2'b00 || cand_record !== '0)
        fail(cycle, $sformatf("cand_entry %h, cand_killed %b, cand_record %h while the bank is in reset", cand_entry,
                              cand_killed, cand_record));
    end

    if (trace)
      $display("T %0d cand v%b e%0d/%0d k%b", cycle, cand_valid, cand_entry[5:0], cand_entry[11:6], cand_killed);
    generate_inputs();
    if (in_reset) begin
      accept = 0;
      hold = 0;
      late = 0;
    end else begin
      generate_takes(accept, hold, late);
    end

    wr_valid = next_wr_valid;
    wr_entry = next_wr_entry[5:0];
    wr_branch_mask = next_wr_bmask;
    wr_load_mask = next_wr_lmask;
    wr_record = next_wr_word;
    bc_br_valid = next_br_valid;
    bc_br_tag = next_br_tag;
    bc_ld_valid = next_ld_valid;
    bc_ld_tag = next_ld_tag;
    bc_kill_valid = next_kill_valid;
    bc_kill_tag = next_kill_tag;
    take_accept = accept;
    take_hold = hold;
    take_late = late;
    if (trace)
      $display("T %0d in wr%b e%0d b%h l%h | br%b %h ld%b %h kill%b %0d | acc%b hold%b late%b", cycle, next_wr_valid,
               next_wr_entry, next_wr_bmask, next_wr_lmask, next_br_valid, next_br_tag, next_ld_valid, next_ld_tag,
               next_kill_valid, next_kill_tag, accept, hold, late);
    if (!in_reset) begin
      model.apply_inputs(cycle, next_wr_valid, next_wr_entry, next_wr_bmask, next_wr_lmask, next_wr_word,
                         next_br_valid, next_br_tag, next_ld_valid, next_ld_tag, next_kill_valid, next_kill_tag,
                         accept, hold, late);
      total_frees += $countones(accept | late);
    end
    clear_next();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step();
  endtask

  // Reset in the middle of traffic. The reset is a registered input, so the
  // bank leaves reset one cycle after rst_n is sampled high; the write of
  // that next cycle is the first access and must be taken.
  task automatic bank_reset(int cycles, bit first_write);
    int first_entry;
    rst_n = 1'b0;
    in_reset = 1;
    model.reset_state();
    seen_entry.delete();
    held.delete();
    forced_take.delete();
    expect_entry.delete();
    expect_cycle.delete();
    check_from = cycle + 2;
    $display("cycle %0d: rst_n low for %0d cycles", cycle, cycles);
    repeat (cycles)
      step();
    rst_n = 1'b1;
    in_reset = 0;
    if (first_write) begin
      first_entry = pick(0, ENTRIES - 1);
      write_one(first_entry, 0, 0);
      step();
      expect_entry.push_back(first_entry);
      expect_cycle.push_back(cycle + 4);
      $display("cycle %0d: first write after reset, entry %0d", cycle, first_entry);
    end
  endtask

  // stop writing, clear every tag, accept every candidate, and see the bank empty
  task automatic drain();
    int waited = 0;
    auto_write = 0;
    auto_broadcast = 0;
    auto_take = 1;
    accept_pct = 100;
    hold_pct = 0;
    both_pct = 0;
    for (int p = 0; p < 4; p++) begin
      next_br_valid = 4'hf;
      next_ld_valid = 4'hf;
      next_br_tag = {5'(4 * p + 3), 5'(4 * p + 2), 5'(4 * p + 1), 5'(4 * p)};
      next_ld_tag = next_br_tag;
      step();
      next_br_valid = 4'hf;
      next_ld_valid = 4'hf;
      next_br_tag = {5'(4 * p + 19), 5'(4 * p + 18), 5'(4 * p + 17), 5'(4 * p + 16)};
      next_ld_tag = next_br_tag;
      step();
    end
    while (model.live_count() != 0 && waited < 400) begin
      step();
      waited++;
    end
    if (model.live_count() != 0)
      fail(cycle, $sformatf("%0d entries never freed after every tag was cleared", model.live_count()));
    idle(8);
  endtask

  // directed cases

  task automatic write_one(int entry, bit [31:0] bmask, bit [31:0] lmask);
    next_wr_valid = 1;
    next_wr_entry = entry;
    next_wr_bmask = bmask;
    next_wr_lmask = lmask;
    next_wr_word = random_word();
  endtask

  task automatic run_latency();
    int w;
    $display("cycle %0d: write then candidate, W+4", cycle);
    write_one(4, 0, 0);
    step();
    expect_entry.push_back(4);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: clear then candidate, V+4", cycle);
    write_one(7, 32'h0000_0008, 0);
    step();
    idle(5);
    next_br_valid = 4'b0100;
    next_br_tag[10 +: 5] = 3;
    step();
    expect_entry.push_back(7);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: load clear on port 3 then candidate, V+4", cycle);
    write_one(9, 0, 32'h8000_0000);
    step();
    idle(3);
    next_ld_valid = 4'b1000;
    next_ld_tag[15 +: 5] = 31;
    step();
    expect_entry.push_back(9);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: kill then killed candidate, V+4", cycle);
    write_one(11, 32'h0000_0041, 32'h0000_0002);
    step();
    idle(4);
    next_kill_valid = 1;
    next_kill_tag = 6;
    step();
    expect_entry.push_back(11);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: a clear one cycle ahead of the write is taken by it", cycle);
    next_br_valid = 4'b0001;
    next_br_tag[0 +: 5] = 12;
    step();
    write_one(12, 32'h0000_1000, 0);
    step();
    expect_entry.push_back(12);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: a clear in the write's own cycle is taken by it", cycle);
    write_one(13, 0, 32'h0000_0100);
    next_ld_valid = 4'b0010;
    next_ld_tag[5 +: 5] = 8;
    step();
    expect_entry.push_back(13);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: a kill one cycle ahead of the write is taken by it", cycle);
    next_kill_valid = 1;
    next_kill_tag = 17;
    step();
    write_one(15, 32'h0002_0000, 32'h0000_0010);
    step();
    expect_entry.push_back(15);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: a kill in the write's own cycle is taken by it", cycle);
    write_one(16, 32'h0004_0000, 0);
    next_kill_valid = 1;
    next_kill_tag = 18;
    step();
    expect_entry.push_back(16);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    $display("cycle %0d: a clear two cycles ahead of the write is not taken", cycle);
    next_br_valid = 4'b0001;
    next_br_tag[0 +: 5] = 20;
    step();
    step();
    write_one(14, 32'h0010_0000, 0);
    step();
    w = cycle;
    idle(10);
    if (seen_at[14] > w)
      fail(cycle, "entry 14 became a candidate although its mask was never cleared");
    next_br_valid = 4'b0001;
    next_br_tag[0 +: 5] = 20;
    step();
    expect_entry.push_back(14);
    expect_cycle.push_back(cycle + 4);
    idle(12);

    // Entries are written in falling index order, so age and index disagree.
    $display("cycle %0d: oldest even and odd first among twelve made safe together", cycle);
    for (int i = 0; i < 12; i++) begin
      write_one(39 - 3 * i, 32'h0000_0004, 0);
      step();
    end
    idle(3);
    next_br_valid = 4'b0001;
    next_br_tag[0 +: 5] = 2;
    step();
    w = cycle;
    expect_entry.push_back(39);
    expect_cycle.push_back(w + 4);
    expect_entry.push_back(36);
    expect_cycle.push_back(w + 4);
    idle(30);

    $display("cycle %0d: write and clear race on one tag across eight entries", cycle);
    for (int i = 0; i < 8; i++) begin
      write_one(2 * i + 20, 32'h0000_0001 << i, 0);
      if (i >= 2) begin
        next_br_valid = 4'b0001;
        next_br_tag[0 +: 5] = i - 1;
      end
      step();
    end
    idle(4);
    next_br_valid = 4'b1111;
    next_br_tag = {5'd7, 5'd6, 5'd0, 5'd1};
    step();
    idle(30);
  endtask

  task automatic run_takes();
    int entries[$];
    $display("cycle %0d: each take outcome in turn", cycle);
    // 0 neither, 1 accept, 2 hold without late, 3 accept and hold, 4 hold then late
    for (int outcome = 0; outcome < 5; outcome++) begin
      int entry = 2 * outcome + 1;
      int first;
      write_one(entry, 0, 0);
      step();
      first = cycle + 4;
      forced_take[first][1] = outcome;
      forced_take[first][0] = -1;
      expect_entry.push_back(entry);
      expect_cycle.push_back(first);
      idle(14);
      if ((outcome == 0 || outcome == 2) && seen_at[entry] <= first)
        fail(cycle, $sformatf("entry %0d was not nominated again after take outcome %0d", entry, outcome));
      if ((outcome == 1 || outcome == 3 || outcome == 4) && seen_at[entry] != first)
        fail(cycle, $sformatf("entry %0d nominated again after take outcome %0d freed it", entry, outcome));
      $display("cycle %0d: take outcome %0d: entry %0d candidate in cycle %0d, last seen %0d", cycle, outcome, entry,
               first, seen_at[entry]);
    end

    $display("cycle %0d: freed entries written again two cycles after their take", cycle);
    auto_take = 1;
    for (int round = 0; round < 40; round++) begin
      int entry = free_entry(round % 2, cycle + 1);
      if (entry >= 0)
        write_one(entry, 0, 0);
      step();
    end
    idle(20);
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    run_name = $sformatf("test=%s seed=%0d", test, seed);
    void'($urandom(seed));
    model = new("bank");
    for (int t = 0; t < TAGS; t++) begin
      retired_br[t] = -10;
      retired_ld[t] = -10;
    end
    for (int i = 0; i < ENTRIES; i++)
      seen_at[i] = NONE;
    clear_next();
    $display("bank run %s, clock period %0.4f ns", run_name, period_ns);

    repeat (6)
      step();
    rst_n = 1'b1;
    step();
    in_reset = 0;
    check_from = cycle + 1;

    case (test)
      "workload": begin
        // every cycle a write, most candidates accepted: the bank's power run
        int window_start;
        int frees_at_start;
        auto_write = 1;
        auto_broadcast = 1;
        auto_take = 1;
        write_pct = 100;
        density_pct = 8;
        clear_pct = 45;
        kill_per_mille = 8;
        accept_pct = 90;
        hold_pct = 6;
        both_pct = 2;
        idle(300);
        window_start = cycle;
        frees_at_start = total_frees;
        idle(2000);
        $display("FIGURE bank_free_per_kcycle %0d", (total_frees - frees_at_start) * 1000 / (cycle - window_start));
        drain();
      end
      "latency": begin
        run_latency();
        drain();
      end
      "takes": begin
        run_takes();
        auto_write = 1;
        auto_broadcast = 1;
        auto_take = 1;
        accept_pct = 20;
        hold_pct = 40;
        late_pct = 30;
        both_pct = 10;
        idle(1500);
        drain();
      end
      "reset": begin
        auto_write = 1;
        auto_broadcast = 1;
        auto_take = 1;
        idle(400);
        bank_reset(5, 1);
        idle(300);
        bank_reset(1, 1);
        idle(300);
        bank_reset(12, 1);
        idle(200);
        drain();
        // The drained bank still shows its last candidates with cand_valid
        // low, and no select is pending when the reset arrives.
        bank_reset(4, 1);
        idle(30);
        drain();
      end
      default: begin
        // random mixes of the knobs, a different draw for every seed
        auto_write = 1;
        auto_broadcast = 1;
        auto_take = 1;
        for (int phase = 0; phase < 6; phase++) begin
          write_pct = pick(30, 100);
          density_pct = pick(2, 30);
          clear_pct = pick(10, 60);
          kill_per_mille = pick(0, 40);
          accept_pct = pick(20, 95);
          hold_pct = pick(0, 40);
          late_pct = pick(0, 100);
          both_pct = pick(0, 10);
          $display("cycle %0d: phase %0d writes %0d%% density %0d%% clears %0d%% kills %0d/1000 accept %0d%% hold %0d%%",
                   cycle, phase, write_pct, density_pct, clear_pct, kill_per_mille, accept_pct, hold_pct);
          idle(500);
        end
        drain();
      end
    endcase

    $display("candidates %0d, frees %0d, writes %0d, cycles %0d", total_candidates, total_frees, model.writes, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_report(run_name);
    $finish;
  end

endmodule
