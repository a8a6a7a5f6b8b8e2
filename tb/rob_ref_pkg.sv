// Transaction-level reference model of the commit window, the scoreboard of both testbenches

package rob_ref_pkg;

  localparam int BANKS = 8;
  localparam int ENTRIES = 48;
  localparam int SLOTS = 8;
  localparam int TAGS = 32;
  localparam int NONE = -1000000;

  // failure count and report

  int unsigned failures = 0;
  int unsigned failure_lines = 0;

  function automatic void fail(int cycle, string text);
    failures++;
    failure_lines++;
    if (failure_lines <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (failure_lines == 31)
      $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void finish_report(string run);
    if (failures == 0) begin
      $display("run %s: no failures", run);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d failures", run, failures);
      $display("BENCH FAIL");
    end
  endfunction

  // bank model

  // An entry is safe for the select of cycle s when it was written by s-2 and
  // its masks were cleared (or it was killed) by a broadcast of s-2 or
  // earlier. A candidate that is not freed is eligible again one cycle after
  // its take, which like a write means the select of the cycle after that.
  // The model keeps a "maybe" and a "sure" cycle for that return so that the
  // window can be widened if the reading changes; both are equal now.
  class rob_bank_model;
    string name;
    bit valid [ENTRIES];
    bit killed [ENTRIES];
    bit [31:0] branch_mask [ENTRIES];
    bit [31:0] load_mask [ENTRIES];
    bit [33:0] word [ENTRIES];
    longint unsigned age [ENTRIES];
    int safe_from [ENTRIES];
    bit nominated [ENTRIES];
    int eligible_maybe [ENTRIES];
    int eligible_sure [ENTRIES];
    int writable_from [ENTRIES];
    longint unsigned write_count;

    // the previous cycle's broadcast, which an incoming write also takes
    bit [3:0] last_br_valid;
    bit [19:0] last_br_tag;
    bit [3:0] last_ld_valid;
    bit [19:0] last_ld_tag;
    bit last_kill_valid;
    bit [4:0] last_kill_tag;

    // candidates awaiting their take: [cycle][parity]
    int cand_entry_at [int][2];
    int held_entry [int][2];

    int frees;
    int writes;

    function new(string name);
      this.name = name;
      reset_state();
    endfunction

    function void reset_state();
      for (int i = 0; i < ENTRIES; i++) begin
        valid[i] = 0;
        killed[i] = 0;
        branch_mask[i] = 0;
        load_mask[i] = 0;
        word[i] = 0;
        safe_from[i] = NONE;
        nominated[i] = 0;
        eligible_maybe[i] = NONE;
        eligible_sure[i] = NONE;
        writable_from[i] = NONE;
      end
      last_br_valid = 0;
      last_ld_valid = 0;
      last_kill_valid = 0;
      cand_entry_at.delete();
      held_entry.delete();
    endfunction

    function bit is_free(int entry, int cycle);
      return !valid[entry] && writable_from[entry] <= cycle;
    endfunction

    function int live_count();
      int count = 0;
      for (int i = 0; i < ENTRIES; i++)
        count += valid[i];
      return count;
    endfunction

    function bit safe_at(int entry, int select);
      return valid[entry] && safe_from[entry] != NONE && safe_from[entry] <= select;
    endfunction

    // Mask clears and the kill of one broadcast act together on one entry, so
    // the kill sees the mask as it was before this broadcast's clears.
    function void apply_broadcast(int entry, int cycle, bit [3:0] br_valid, bit [19:0] br_tag,
                                  bit [3:0] ld_valid, bit [19:0] ld_tag, bit kill_valid, bit [4:0] kill_tag);
      bit was_safe = killed[entry] || (branch_mask[entry] == 0 && load_mask[entry] == 0);
      if (kill_valid && branch_mask[entry][kill_tag])
        killed[entry] = 1;
      for (int p = 0; p < 4; p++) begin
        if (br_valid[p])
          branch_mask[entry][br_tag[5*p +: 5]] = 0;
        if (ld_valid[p])
          load_mask[entry][ld_tag[5*p +: 5]] = 0;
      end
      if (!was_safe && (killed[entry] || (branch_mask[entry] == 0 && load_mask[entry] == 0)))
        safe_from[entry] = cycle + 2;
    endfunction

    // inputs of one cycle, after the candidates of that cycle were checked
    function void apply_inputs(int cycle, bit wr_valid, int wr_entry, bit [31:0] wr_bmask, bit [31:0] wr_lmask,
                               bit [33:0] wr_word, bit [3:0] br_valid, bit [19:0] br_tag, bit [3:0] ld_valid,
                               bit [19:0] ld_tag, bit kill_valid, bit [4:0] kill_tag,
                               bit [1:0] take_accept, bit [1:0] take_hold, bit [1:0] take_late);
      // takes for the candidates of cycle-3 and late takes for cycle-4
      held_entry[cycle][0] = -1;
      held_entry[cycle][1] = -1;
      for (int p = 0; p < 2; p++) begin
        int entry;
        if (cand_entry_at.exists(cycle - 3) && cand_entry_at[cycle - 3][p] >= 0) begin
          entry = cand_entry_at[cycle - 3][p];
          if (take_accept[p])
            release_entry(entry, cycle, 2);
          else if (take_hold[p])
            held_entry[cycle][p] = entry;
          else
            return_entry(entry, cycle);
        end else if (take_accept[p] || take_hold[p]) begin
          fail(cycle, $sformatf("%s bench drove a take with no candidate (parity %0d)", name, p));
        end
        if (held_entry.exists(cycle - 1) && held_entry[cycle - 1][p] >= 0) begin
          entry = held_entry[cycle - 1][p];
          if (take_late[p])
            release_entry(entry, cycle, 2);
          else
            return_entry(entry, cycle);
        end else if (take_late[p]) begin
          fail(cycle, $sformatf("%s bench drove a late take with no held candidate (parity %0d)", name, p));
        end
      end
      if (cand_entry_at.exists(cycle - 3))
        cand_entry_at.delete(cycle - 3);
      if (held_entry.exists(cycle - 1))
        held_entry.delete(cycle - 1);

      // the write takes the previous broadcast, then this one with every entry
      if (wr_valid) begin
        if (valid[wr_entry] || writable_from[wr_entry] > cycle)
          fail(cycle, $sformatf("%s bench wrote entry %0d that is not free", name, wr_entry));
        valid[wr_entry] = 1;
        killed[wr_entry] = 0;
        branch_mask[wr_entry] = wr_bmask;
        load_mask[wr_entry] = wr_lmask;
        word[wr_entry] = wr_word;
        age[wr_entry] = write_count++;
        nominated[wr_entry] = 0;
        eligible_maybe[wr_entry] = NONE;
        eligible_sure[wr_entry] = NONE;
        safe_from[wr_entry] = (wr_bmask == 0 && wr_lmask == 0) ? cycle + 2 : NONE;
        apply_broadcast(wr_entry, cycle - 1, last_br_valid, last_br_tag, last_ld_valid, last_ld_tag,
                        last_kill_valid, last_kill_tag);
        if (safe_from[wr_entry] != NONE && safe_from[wr_entry] < cycle + 2)
          safe_from[wr_entry] = cycle + 2;
        writes++;
      end
      for (int i = 0; i < ENTRIES; i++)
        if (valid[i])
          apply_broadcast(i, cycle, br_valid, br_tag, ld_valid, ld_tag, kill_valid, kill_tag);
      last_br_valid = br_valid;
      last_br_tag = br_tag;
      last_ld_valid = ld_valid;
      last_ld_tag = ld_tag;
      last_kill_valid = kill_valid;
      last_kill_tag = kill_tag;
    endfunction

    function void release_entry(int entry, int cycle, int margin);
      valid[entry] = 0;
      nominated[entry] = 0;
      writable_from[entry] = cycle + margin;
      frees++;
    endfunction

    function void return_entry(int entry, int cycle);
      nominated[entry] = 0;
      eligible_maybe[entry] = cycle + 2;
      eligible_sure[entry] = cycle + 2;
    endfunction

    // Candidates shown in cycle c were selected in cycle c-2.
    function void check_candidates(int cycle, bit [1:0] cvalid, bit [11:0] centry, bit [1:0] ckilled, bit [67:0] crecord);
      int select = cycle - 2;
      cand_entry_at[cycle][0] = -1;
      cand_entry_at[cycle][1] = -1;
      for (int p = 0; p < 2; p++) begin
        int oldest_sure = -1;
        for (int i = p; i < ENTRIES; i += 2)
          if (safe_at(i, select) && !nominated[i] && eligible_sure[i] <= select)
            if (oldest_sure < 0 || age[i] < age[oldest_sure])
              oldest_sure = i;
        if (cvalid[p]) begin
          int entry = centry[6*p +: 6];
          if (entry >= ENTRIES || entry % 2 != p) begin
            fail(cycle, $sformatf("%s candidate %0d names entry %0d, outside its parity or range", name, p, entry));
            continue;
          end
          if (!safe_at(entry, select))
            fail(cycle, $sformatf("%s candidate entry %0d was not valid and safe at its select (cycle %0d)", name, entry, select));
          else if (nominated[entry])
            fail(cycle, $sformatf("%s candidate entry %0d nominated again while its outcome is pending", name, entry));
          else if (eligible_maybe[entry] > select)
            fail(cycle, $sformatf("%s candidate entry %0d nominated before its take returned it", name, entry));
          if (oldest_sure >= 0 && oldest_sure != entry && age[oldest_sure] < age[entry])
            fail(cycle, $sformatf("%s candidate entry %0d passed over older safe entry %0d", name, entry, oldest_sure));
          if (valid[entry]) begin
            if (crecord[34*p +: 34] !== word[entry])
              fail(cycle, $sformatf("%s candidate entry %0d record %h, written %h", name, entry, crecord[34*p +: 34], word[entry]));
            if (ckilled[p] !== killed[entry])
              fail(cycle, $sformatf("%s candidate entry %0d killed flag %0d, expected %0d", name, entry, ckilled[p], killed[entry]));
          end
          nominated[entry] = 1;
          cand_entry_at[cycle][p] = entry;
        end else if (oldest_sure >= 0) begin
          fail(cycle, $sformatf("%s no candidate of parity %0d although entry %0d was safe and eligible at cycle %0d",
                                name, p, oldest_sure, select));
        end
      end
    endfunction
  endclass

  // window model of the top

  class rob_op;
    int unsigned seq;
    int accept_cycle;
    int slot;
    bit is_branch;
    bit is_load;
    bit rel_valid;
    bit [9:0] rel_preg;
    bit [6:0] lsq;
    bit [5:0] exc;
    int entry = -1;
    int tag = -1;
    bit gen;
    bit reported;
    bit waited;
    bit resolved;
    int resolve_cycle = NONE;
    bit killed;
    int kill_cycle = NONE;
    int safe_cycle = NONE;
    bit safe_by_event;
    int free_cycle = NONE;
    int tag_free_cycle = NONE;
    bit tag_draining;
    // execution cluster and rename: when to resolve, held back by a directed case, withdrawn
    int due = NONE;
    bit hold;
    bit withdrawn;
    bit both;
  endclass

  class rob_group;
    int cycle;
    rob_op ops[$];
  endclass

  typedef enum int {TAG_FREE, TAG_LIVE, TAG_DRAINING} tag_state_e;

  class rob_tag;
    tag_state_e state = TAG_FREE;
    rob_op owner;
    bit gen;
    bit gen_known;
    int free_cycle = NONE;
  endclass

  // one latency sample: the oldest entry made safe by the events of one cycle
  class rob_latency;
    int event_cycle;
    rob_op op;
    int older_waiting;
    int credits;
    int free_limit;
  endclass

  class rob_window_model;
    rob_op ops[$];
    rob_op blockers[$];
    rob_op by_entry [512];
    rob_op holders[$];
    rob_tag tags [2][TAGS];
    rob_group awaiting_entry[$];
    rob_group awaiting_report[$];
    rob_latency latencies[$];
    int unsigned next_seq;
    int unsigned mark_seq;

    // credits: returns by cycle, and the count for the current cycle
    int credit_returned [int];
    int credit_count;

    // frees of one cycle, for the load-store port a cycle later
    bit [7:0] last_free_valid;
    bit [55:0] last_free_lsq;
    bit [47:0] last_free_exc;
    bit [7:0] last_free_killed;
    int last_free_cycle;

    int free_limit = 8;
    bit dispatch_hold;
    int rotation = -1;
    bit expect_free_error;
    bit expect_gen_error;
    bit error_unknown;

    // latency judging
    bit judge_latency;
    int latency_bound = 9;
    int worst_latency;
    int worst_any;
    int latency_samples;
    int window_start = NONE;
    int window_end = NONE;

    // counts
    longint unsigned accepted;
    longint unsigned freed;
    longint unsigned killed_ops;
    longint unsigned dropped;
    longint unsigned window_accepted;
    longint unsigned window_freed;
    int resolutions;
    int kills;

    function new();
      for (int k = 0; k < 2; k++)
        for (int t = 0; t < TAGS; t++)
          tags[k][t] = new();
      for (int e = 0; e < 512; e++)
        by_entry[e] = null;
      reset_state();
    endfunction

    // A core reset empties the window and clears credits and tag state.
    function void reset_state();
      foreach (ops[i])
        if (ops[i].free_cycle == NONE)
          dropped++;
      ops.delete();
      blockers.delete();
      holders.delete();
      awaiting_entry.delete();
      awaiting_report.delete();
      latencies.delete();
      for (int e = 0; e < 512; e++)
        by_entry[e] = null;
      for (int k = 0; k < 2; k++)
        for (int t = 0; t < TAGS; t++) begin
          tags[k][t].state = TAG_FREE;
          tags[k][t].owner = null;
          tags[k][t].gen_known = 0;
          tags[k][t].free_cycle = NONE;
        end
      credit_returned.delete();
      credit_count = 0;
      last_free_valid = 0;
      last_free_cycle = NONE;
      rotation = -1;
      mark_seq = next_seq;
    endfunction

    function int live_ops();
      int count = 0;
      foreach (ops[i])
        if (ops[i].free_cycle == NONE)
          count++;
      return count;
    endfunction

    function int outstanding_tags(int kind);
      int count = 0;
      for (int t = 0; t < TAGS; t++)
        if (tags[kind][t].state != TAG_FREE)
          count++;
      return count;
    endfunction

    function rob_op find_seq(int unsigned seq);
      if (ops.size() == 0 || seq < ops[0].seq || seq >= ops[0].seq + ops.size())
        return null;
      return ops[seq - ops[0].seq];
    endfunction

    // dispatch

    function void accept_group(int cycle, rob_op group_ops[$]);
      rob_group group = new();
      group.cycle = cycle;
      foreach (group_ops[i]) begin
        rob_op op = group_ops[i];
        op.seq = next_seq++;
        op.accept_cycle = cycle;
        op.slot = i;
        ops.push_back(op);
        group.ops.push_back(op);
        op.waited = blockers.size() != 0;
        if (op.is_branch || op.is_load) begin
          blockers.push_back(op);
          holders.push_back(op);
        end
        accepted++;
        if (cycle >= window_start && cycle < window_end)
          window_accepted++;
      end
      awaiting_entry.push_back(group);
      awaiting_report.push_back(group);
    endfunction

    // entry numbers of the group accepted two cycles earlier
    function void check_entries(int cycle, bit [7:0] evalid, bit [71:0] entries);
      rob_group group;
      while (awaiting_entry.size() != 0 && awaiting_entry[0].cycle < cycle - 2) begin
        fail(cycle, $sformatf("no entry numbers for the group accepted in cycle %0d", awaiting_entry[0].cycle));
        void'(awaiting_entry.pop_front());
      end
      if (awaiting_entry.size() == 0 || awaiting_entry[0].cycle != cycle - 2) begin
        if (evalid != 0)
          fail(cycle, $sformatf("disp_entry_valid %b with no group accepted in cycle %0d", evalid, cycle - 2));
        return;
      end
      group = awaiting_entry.pop_front();
      if (evalid != (8'hff >> (8 - group.ops.size())))
        fail(cycle, $sformatf("disp_entry_valid %b for a group of %0d", evalid, group.ops.size()));
      foreach (group.ops[i]) begin
        rob_op op = group.ops[i];
        int entry = entries[9*i +: 9];
        int bank = entry >> 6;
        int index = entry & 63;
        op.entry = entry;
        if (index >= ENTRIES)
          fail(cycle, $sformatf("slot %0d got entry %0d, index outside the bank", i, entry));
        if (rotation >= 0 && bank != (rotation + i) % BANKS)
          fail(cycle, $sformatf("slot %0d went to bank %0d, rotation expects %0d", i, bank, (rotation + i) % BANKS));
        if (rotation < 0 && i == 0)
          rotation = bank;
        if (by_entry[entry] != null && by_entry[entry].free_cycle == NONE)
          fail(cycle, $sformatf("entry %0d given to op %0d while op %0d holds it", entry, op.seq, by_entry[entry].seq));
        else if (op.free_cycle == NONE)
          by_entry[entry] = op;
      end
      rotation = (rotation + group.ops.size()) % BANKS;
    endfunction

    // tag report of the group accepted three cycles earlier
    function rob_group check_reports(int cycle, bit [7:0] avalid, bit [7:0] abranch, bit [7:0] aload, bit [39:0] atag,
                                bit [7:0] agen, bit [7:0] akilled, bit [71:0] aentry);
      rob_group group;
      while (awaiting_report.size() != 0 && awaiting_report[0].cycle < cycle - 3) begin
        fail(cycle, $sformatf("no tag report for the group accepted in cycle %0d", awaiting_report[0].cycle));
        void'(awaiting_report.pop_front());
      end
      if (awaiting_report.size() == 0 || awaiting_report[0].cycle != cycle - 3) begin
        if (avalid != 0)
          fail(cycle, $sformatf("res_alloc_valid %b with no group accepted in cycle %0d", avalid, cycle - 3));
        return null;
      end
      group = awaiting_report.pop_front();
      if (avalid != (8'hff >> (8 - group.ops.size())))
        fail(cycle, $sformatf("res_alloc_valid %b for a group of %0d", avalid, group.ops.size()));
      foreach (group.ops[i]) begin
        rob_op op = group.ops[i];
        int kind = op.is_branch ? 0 : 1;
        int tag = atag[5*i +: 5];
        bit own_kill = op.killed && op.kill_cycle == op.accept_cycle;
        rob_tag state;
        if (abranch[i] != op.is_branch || aload[i] != op.is_load)
          fail(cycle, $sformatf("slot %0d reported branch %0d load %0d, dispatched as branch %0d load %0d",
                                i, abranch[i], aload[i], op.is_branch, op.is_load));
        if (op.entry >= 0 && aentry[9*i +: 9] != op.entry)
          fail(cycle, $sformatf("slot %0d reported entry %0d, disp_entry gave %0d", i, aentry[9*i +: 9], op.entry));
        if (akilled[i] != own_kill)
          fail(cycle, $sformatf("slot %0d reported killed %0d, expected %0d", i, akilled[i], own_kill));
        if (!(op.is_branch || op.is_load))
          continue;
        op.tag = tag;
        op.gen = agen[i];
        op.reported = 1;
        state = tags[kind][tag];
        if (state.state != TAG_FREE || state.free_cycle >= op.accept_cycle)
          fail(cycle, $sformatf("%s tag %0d allocated in cycle %0d while still in use (state %s, free since %0d)",
                                kind ? "load" : "branch", tag, op.accept_cycle, state.state.name(), state.free_cycle));
        if (state.gen_known && agen[i] == state.gen)
          fail(cycle, $sformatf("%s tag %0d allocated without its generation flipping", kind ? "load" : "branch", tag));
        state.gen = agen[i];
        state.gen_known = 1;
        state.owner = op;
        if (own_kill) begin
          state.state = TAG_FREE;
          state.free_cycle = op.accept_cycle;
        end else if (op.killed || op.resolved) begin
          state.state = TAG_DRAINING;
          op.tag_draining = 1;
        end else begin
          state.state = TAG_LIVE;
        end
      end
      return group;
    endfunction

    // resolution port

    function void set_safe(rob_op op, int cycle);
      if (op.safe_cycle == NONE) begin
        op.safe_cycle = cycle;
        op.safe_by_event = 1;
      end
    endfunction

    function void apply_kill(int cycle, int tag, bit gen);
      rob_tag state = tags[0][tag];
      rob_op branch;
      kills++;
      if (state.state == TAG_FREE) begin
        // a kill of a free tag, or of one not yet reported
        expect_free_error = 1;
        return;
      end
      if (state.gen != gen) begin
        expect_gen_error = 1;
        return;
      end
      if (state.state == TAG_DRAINING) begin
        state.state = TAG_FREE;
        state.free_cycle = cycle;
        state.owner.tag_free_cycle = cycle;
        return;
      end
      branch = state.owner;
      branch.resolved = 1;
      branch.resolve_cycle = cycle;
      branch.tag_free_cycle = cycle;
      state.state = TAG_FREE;
      state.free_cycle = cycle;
      foreach (ops[i]) begin
        rob_op op = ops[i];
        if (op.seq <= branch.seq || op.killed)
          continue;
        op.killed = 1;
        op.kill_cycle = cycle;
        killed_ops++;
        set_safe(op, cycle);
        if (op.is_branch || op.is_load) begin
          op.resolved = 1;
          op.resolve_cycle = cycle;
          if (op.accept_cycle == cycle) begin
            op.tag_free_cycle = cycle;
          end else if (op.reported && tags[op.is_branch ? 0 : 1][op.tag].owner == op &&
                       tags[op.is_branch ? 0 : 1][op.tag].state == TAG_LIVE) begin
            tags[op.is_branch ? 0 : 1][op.tag].state = TAG_DRAINING;
            op.tag_draining = 1;
          end
        end
      end
    endfunction

    function void apply_resolution(int cycle, int kind, int tag, bit gen, bit [31:0] killed_this_cycle);
      rob_tag state = tags[kind][tag];
      resolutions++;
      if (kind == 0 && killed_this_cycle[tag])
        return;
      if (state.state == TAG_FREE) begin
        if (state.free_cycle != cycle)
          expect_free_error = 1;
        return;
      end
      if (state.gen != gen) begin
        expect_gen_error = 1;
        return;
      end
      if (state.state == TAG_DRAINING) begin
        state.state = TAG_FREE;
        state.free_cycle = cycle;
        state.owner.tag_free_cycle = cycle;
        return;
      end
      state.owner.resolved = 1;
      state.owner.resolve_cycle = cycle;
      state.owner.tag_free_cycle = cycle;
      state.state = TAG_FREE;
      state.free_cycle = cycle;
    endfunction

    // After the cycle's kill and resolutions: the entries that are now safe.
    function void settle(int cycle);
      int unsigned frontier;
      rob_op first_new = null;
      while (blockers.size() != 0 && blockers[0].resolved)
        void'(blockers.pop_front());
      frontier = blockers.size() != 0 ? blockers[0].seq : next_seq;
      if (ops.size() != 0 && mark_seq < ops[0].seq)
        mark_seq = ops[0].seq;
      while (mark_seq < next_seq && mark_seq <= frontier) begin
        rob_op op = find_seq(mark_seq);
        if (op != null && op.safe_cycle == NONE) begin
          op.safe_cycle = cycle;
          op.safe_by_event = op.waited;
        end
        mark_seq++;
      end
      foreach (ops[i])
        if (ops[i].safe_cycle == cycle && ops[i].safe_by_event && ops[i].free_cycle == NONE) begin
          first_new = ops[i];
          break;
        end
      if (first_new != null) begin
        rob_latency sample = new();
        sample.event_cycle = cycle;
        sample.op = first_new;
        sample.older_waiting = 0;
        // every older entry that is safe and not yet freed is waiting ahead of it
        foreach (ops[i]) begin
          if (ops[i] == first_new)
            break;
          if (ops[i].safe_cycle != NONE && ops[i].safe_cycle < cycle && ops[i].free_cycle == NONE)
            sample.older_waiting++;
        end
        sample.credits = credit_count;
        sample.free_limit = free_limit;
        latencies.push_back(sample);
      end
      while (ops.size() != 0 && ops[0].free_cycle != NONE)
        void'(ops.pop_front());
      if (cycle % 16 == 0) begin
        rob_op kept[$];
        foreach (holders[i])
          if (holders[i].tag_free_cycle == NONE || holders[i].tag_free_cycle >= cycle - 8)
            kept.push_back(holders[i]);
        holders = kept;
      end
    endfunction

    // free return

    function void add_credit(int cycle, int count);
      credit_returned[cycle] = count;
    endfunction

    function void check_frees(int cycle, bit [7:0] fvalid, bit [71:0] fentry, bit [7:0] frel_valid,
                              bit [79:0] frel_preg, bit [7:0] fkilled);
      int count = 0;
      int unsigned last_seq = 0;
      bit gap = 0;
      if (credit_returned.exists(cycle - 2)) begin
        credit_count += credit_returned[cycle - 2];
        credit_returned.delete(cycle - 2);
      end
      last_free_valid = fvalid;
      last_free_cycle = cycle;
      last_free_killed = fkilled;
      for (int i = 0; i < SLOTS; i++) begin
        rob_op op;
        int entry;
        if (!fvalid[i]) begin
          gap = 1;
          continue;
        end
        if (gap)
          fail(cycle, $sformatf("free_valid %b has a gap", fvalid));
        count++;
        entry = fentry[9*i +: 9];
        op = by_entry[entry];
        if (op == null || op.free_cycle != NONE) begin
          fail(cycle, $sformatf("slot %0d frees entry %0d, which holds no operation", i, entry));
          continue;
        end
        if (op.safe_cycle == NONE || op.safe_cycle >= cycle)
          fail(cycle, $sformatf("slot %0d frees entry %0d (op %0d) while an older branch or load is unresolved", i, entry, op.seq));
        if (fkilled[i] != op.killed)
          fail(cycle, $sformatf("slot %0d entry %0d killed flag %0d, expected %0d", i, entry, fkilled[i], op.killed));
        if (frel_valid[i] != op.rel_valid || frel_preg[10*i +: 10] != op.rel_preg)
          fail(cycle, $sformatf("slot %0d entry %0d released register %0d/%0d, dispatched %0d/%0d",
                                i, entry, frel_valid[i], frel_preg[10*i +: 10], op.rel_valid, op.rel_preg));
        if (count > 1 && op.seq < last_seq)
          fail(cycle, $sformatf("slot %0d entry %0d is older than the slot before it", i, entry));
        last_seq = op.seq;
        last_free_lsq[7*i +: 7] = op.lsq;
        last_free_exc[6*i +: 6] = op.exc;
        last_free_killed[i] = op.killed;
        op.free_cycle = cycle;
        by_entry[entry] = null;
        freed++;
        if (cycle >= window_start && cycle < window_end)
          window_freed++;
      end
      if (count > credit_count)
        fail(cycle, $sformatf("%0d frees with %0d credits", count, credit_count));
      if (count > free_limit)
        fail(cycle, $sformatf("%0d frees over the free limit %0d", count, free_limit));
      credit_count -= count;
      judge_latencies(cycle);
    endfunction

    function void check_lsu(int cycle, bit [7:0] lvalid, bit [55:0] llsq, bit [47:0] lexc, bit [7:0] lkilled);
      bit [7:0] expected = (last_free_cycle == cycle - 1) ? last_free_valid : 8'h00;
      if (lvalid != expected) begin
        fail(cycle, $sformatf("lsu_valid %b, frees of the cycle before %b", lvalid, expected));
        return;
      end
      for (int i = 0; i < SLOTS; i++)
        if (lvalid[i] && (llsq[7*i +: 7] != last_free_lsq[7*i +: 7] || lexc[6*i +: 6] != last_free_exc[6*i +: 6] ||
                          lkilled[i] != last_free_killed[i]))
          fail(cycle, $sformatf("lsu slot %0d lsq %0d exc %h killed %0d, expected %0d %h %0d", i, llsq[7*i +: 7],
                                lexc[6*i +: 6], lkilled[i], last_free_lsq[7*i +: 7], last_free_exc[6*i +: 6],
                                last_free_killed[i]));
    endfunction

    // The bound holds for the oldest entry made safe, with credits at hand,
    // the full free limit, and at most eight older safe entries waiting.
    function void judge_latencies(int cycle);
      while (latencies.size() != 0) begin
        rob_latency sample = latencies[0];
        int latency;
        if (sample.op.free_cycle == NONE && cycle - sample.event_cycle <= latency_bound + 40)
          break;
        void'(latencies.pop_front());
        latency = sample.op.free_cycle == NONE ? cycle - sample.event_cycle : sample.op.free_cycle - sample.event_cycle;
        if (sample.event_cycle < window_start || sample.event_cycle >= window_end)
          continue;
        if (latency > worst_any)
          worst_any = latency;
        if (sample.older_waiting > 8 || sample.credits < 16 || sample.free_limit < 8)
          continue;
        latency_samples++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (judge_latency && latency > latency_bound)
          fail(cycle, $sformatf("op %0d made safe in cycle %0d freed after %0d cycles, bound %0d",
                                sample.op.seq, sample.event_cycle, latency, latency_bound));
      end
    endfunction

    // ready

    // disp_ready high promises a free entry in every bank and eight free tags
    // of each kind for a full group, and as much again for a group accepted
    // in the cycle before, whatever that group holds. Only entries and tags
    // that are certainly still held are counted.
    function void check_ready(int cycle, bit ready, bit prev_accepted);
      int busy_bank [BANKS];
      int busy_tags [2];
      int groups;
      if (!ready)
        return;
      groups = prev_accepted ? 2 : 1;
      busy_tags[0] = 0;
      busy_tags[1] = 0;
      foreach (holders[i]) begin
        rob_op op = holders[i];
        if (op.accept_cycle <= cycle - 2 && (op.tag_free_cycle == NONE || op.tag_free_cycle >= cycle - 1))
          busy_tags[op.is_branch ? 0 : 1]++;
      end
      if (busy_tags[0] > TAGS - 8 * groups)
        fail(cycle, $sformatf("disp_ready high with %0d branch tags held and %0d full groups to reserve",
                              busy_tags[0], groups));
      if (busy_tags[1] > TAGS - 8 * groups)
        fail(cycle, $sformatf("disp_ready high with %0d load tags held and %0d full groups to reserve",
                              busy_tags[1], groups));
      for (int b = 0; b < BANKS; b++)
        busy_bank[b] = 0;
      foreach (ops[i])
        if (ops[i].free_cycle == NONE && ops[i].entry >= 0 && ops[i].accept_cycle <= cycle - 2)
          busy_bank[ops[i].entry >> 6]++;
      for (int b = 0; b < BANKS; b++)
        if (busy_bank[b] > ENTRIES - groups)
          fail(cycle, $sformatf("disp_ready high with bank %0d holding %0d entries and %0d full groups to reserve",
                                b, busy_bank[b], groups));
    endfunction
  endclass

endpackage
