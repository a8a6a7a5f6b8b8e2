// Extra top tests, spliced into a copy of the top bench by scripts/extra_bench.py

  // xfer_overtaken: CONFIG writes that a core reset overtakes

  // Sends a CONFIG write and returns at the ring_clk edge that takes it.
  task automatic config_write_taken(bit [3:0] value, output realtime taken);
    int id = ring_next_id++;
    ring_requests.push_back(ring_packet(0, 1, 0, {12'h000, value}));
    ring_request_ids.push_back(id);
    do
      @(posedge ring_clk);
    while (ring_in_valid !== 1'b1 || ring_sent_id != id);
    taken = $realtime;
    if (value[2:0] + 1 > model.free_limit)
      model.free_limit = value[2:0] + 1;
  endtask

  // Starts a core reset of EDGES rising clk edges at the first falling clk
  // edge that is DELAY_NS after TAKEN. Returns the time from TAKEN to rst_n low.
  task automatic core_reset_at(realtime taken, real delay_ns, int edges, output real offset_ns);
    if (taken + delay_ns > $realtime)
      #(taken + delay_ns - $realtime);
    reset_request = edges;
    @(negedge rst_n);
    offset_ns = $realtime - taken;
  endtask

  task automatic check_xfer(bit [2:0] expected, int reads, string what);
    bit [15:0] read;
    for (int i = 0; i < reads; i++) begin
      if (i > 0)
        ring_wait(3);
      ring_access(0, 1, 0, read);
      if (read[2:0] !== expected) begin
        fail(cycle, $sformatf("%s: XFER %h, expected %h", what, read, expected));
        break;
      end
    end
    $display("cycle %0d: %s: XFER %h after %0d reads", cycle, what, read, reads);
  endtask

  // After a core reset: the reload must carry the ring's CONFIG to the core.
  task automatic check_reload(bit [3:0] value, string what);
    bit [15:0] read;
    ring_access(0, 0, 0, read);
    if (read[3:0] !== value)
      fail(cycle, $sformatf("%s: CONFIG reads %h, written %h", what, read, value));
    check_limit_reached(value[2:0] + 1, what);
  endtask

  task automatic core_reset_wait(int cycles);
    reset_request = cycles;
    wait_cycles(1);
    wait_ready_run(600);
  endtask

  // A core reset that starts DELAY_NS after the ring_clk edge that takes a
  // CONFIG write. XFER must report the write as cut from the reload on.
  task automatic case_write_overtaken(bit [3:0] value, real delay_ns);
    realtime taken;
    real offset_ns;
    string what;
    config_write_taken(value, taken);
    core_reset_at(taken, delay_ns, 3, offset_ns);
    model.free_limit = value[2:0] + 1;
    model.dispatch_hold = value[3];
    what = $sformatf("write of %h, core reset %0.3f ns after the edge that took it", value, offset_ns);
    $display("cycle %0d: %s", cycle, what);
    wait_ready_run(600);
    ring_wait(12);
    check_xfer(3'b100, 3, what);
    check_reload(value, what);
    check_xfer(3'b100, 1, what);
  endtask

  // Two CONFIG writes two ring cycles apart, with a core reset of two clk
  // edges that starts and ends between the edge after the first write and
  // the second write's edge. The ring half's copy of the reset is released
  // two ring_clk edges after rst_n rises, so it still holds the reset when
  // it takes the second write.
  task automatic case_write_in_reset(bit [3:0] first, bit [3:0] second);
    realtime taken;
    realtime next_edge;
    realtime second_taken;
    realtime risen;
    real offset_ns;
    string what;
    config_write_taken(first, taken);
    @(posedge ring_clk);
    next_edge = $realtime;
    fork
      config_write_taken(second, second_taken);
      begin
        core_reset_at(next_edge, 3.0, 2, offset_ns);
        @(posedge rst_n);
        risen = $realtime;
      end
    join
    model.free_limit = second[2:0] + 1;
    model.dispatch_hold = second[3];
    what = $sformatf("second of two writes %0.1f ns apart, core reset from %0.3f to %0.3f ns after the first",
                     second_taken - taken, next_edge + offset_ns - taken, risen - taken);
    $display("cycle %0d: %s", cycle, what);
    if (second_taken - taken > 2.5 * RING_PERIOD_NS || risen > second_taken)
      fail(cycle, $sformatf("%s: the reset is not between the writes", what));
    wait_ready_run(600);
    ring_wait(12);
    check_xfer(3'b100, 3, what);
    check_reload(second, what);
    check_xfer(3'b100, 1, what);
  endtask

  task automatic run_xfer_overtaken();
    start_traffic();
    ring_traffic = 0;

    // a core reset after a completed write leaves XFER as it is
    set_config(4'h6);
    check_xfer(3'b001, 1, "completed write");
    core_reset_wait(20);
    check_xfer(3'b001, 2, "core reset after a completed write");

    // core resets within a ring cycle of the write's edge, then one with the transfer under way
    case_write_overtaken(4'h2, 2.5);
    case_write_overtaken(4'h5, 8.0);
    case_write_overtaken(4'h3, 12.0);
    case_write_in_reset(4'h1, 4'h4);

    // a cut write stays reported until a ring reset or the next write
    core_reset_wait(20);
    check_xfer(3'b100, 2, "core reset after a cut write");
    ring_reset(3);
    ring_wait(6);
    check_xfer(3'b000, 1, "ring reset after a cut write");
    set_config(4'h7);
    check_xfer(3'b001, 1, "write after the ring reset");
    wait_cycles(100);
  endtask

  // new_tag_port: resolutions and kills of a tag around its report

  rob_op tag_holders[$];

  // Leaves eight free tags of each kind, each with a generation that the
  // model has seen. The other 24 of each kind drain: their operations were
  // killed by an older branch's kill and the cluster holds their return, so
  // no later operation carries them. A group of eight branches or loads then
  // takes exactly the eight free tags of its kind, and a case can name them
  // at the port before the report says which slot holds which.
  task automatic hold_draining_tags();
    rob_group head = single(1, 0, 1);
    dispatch_reported(head);
    for (int round = 0; round < 6; round++) begin
      rob_group group = make_group(8, 8'h0f, 8'hf0);
      foreach (group.ops[i]) begin
        group.ops[i].hold = 1;
        tag_holders.push_back(group.ops[i]);
      end
      dispatch_reported(group);
    end
    wait_cycles(2);
    kill_now(head.ops[0], head.ops[0].gen);
    forget(head.ops[0]);
    wait_cycles(8);

    // one round of the free tags, for their generations
    for (int kind = 0; kind < 2; kind++) begin
      rob_group warm = make_group(8, kind == 0 ? 8'hff : 8'h00, kind == 1 ? 8'hff : 8'h00);
      foreach (warm.ops[i])
        warm.ops[i].hold = 1;
      dispatch_reported(warm);
      resolve_all(warm.ops);
      wait_cycles(6);
    end
    $display("cycle %0d: %0d branch and %0d load tags draining", cycle, model.outstanding_tags(0),
             model.outstanding_tags(1));
    if (model.outstanding_tags(0) != TAGS - 8 || model.outstanding_tags(1) != TAGS - 8)
      fail(cycle, "the tags held for the new-tag cases are not 24 of each kind");
  endtask

  // resolves the slots of GROUP set in SLOTS
  task automatic resolve_slots(rob_group group, bit [7:0] slots);
    rob_op ops[$];
    foreach (group.ops[i])
      if (slots[i])
        ops.push_back(group.ops[i]);
    resolve_all(ops);
  endtask

  // Every slot of a group of branches or loads carries the tags of the
  // slots before it and no other. It must be freed once it is killed or
  // every older slot has resolved, and not before.
  function automatic void check_carriers(rob_group group, string what, string phase);
    bit open = 0;
    foreach (group.ops[i]) begin
      rob_op op = group.ops[i];
      bit expected = op.killed || !open;
      if ((op.free_cycle != NONE) != expected)
        fail(cycle, $sformatf("%s, %s: slot %0d (op %0d, tag %0d) %s", what, phase, i, op.seq, op.tag,
                              expected ? "not freed" : "freed while an older slot's tag is unresolved"));
      if (!op.resolved)
        open = 1;
    end
  endfunction

  // A group of eight branches (KIND 0 or 2) or loads (KIND 1) is accepted
  // in cycle A and takes the eight free tags. In cycle A+OFFSET four of them
  // are resolved at the port (KIND 0 or 1), or one is killed (KIND 2), each
  // with the generation that it is then reported with. Up to A+2 the tags
  // are new and the port input is ignored. From A+3, the report cycle, they
  // are live. A kill whose tag lands in the last slot has no carriers, so
  // the kill case is run again with another tag.
  task automatic case_around_report(int kind, int offset);
    int tag_kind = kind == 1 ? 1 : 0;
    string what = $sformatf("%s of a new %s tag in A+%0d", kind == 2 ? "kill" : "resolution",
                            tag_kind ? "load" : "branch", offset);
    for (int attempt = 0; attempt < 3; attempt++) begin
      rob_group group;
      int free_tags[$];
      int named_tags[$];
      bit named_gens[$];
      bit [7:0] named = 0;
      int oldest_named = SLOTS;
      int at;
      quiet(6);
      for (int t = 0; t < TAGS; t++)
        if (model.tags[tag_kind][t].state == TAG_FREE && model.tags[tag_kind][t].gen_known)
          free_tags.push_back(t);
      if (free_tags.size() != 8) begin
        fail(cycle, $sformatf("%s: %0d free tags of known generation, the case needs 8", what, free_tags.size()));
        return;
      end
      if (kind == 2) begin
        named_tags.push_back(free_tags[3 * attempt]);
      end else begin
        for (int p = 0; p < 4; p++)
          named_tags.push_back(free_tags[p]);
      end
      foreach (named_tags[n])
        named_gens.push_back(!model.tags[tag_kind][named_tags[n]].gen);

      group = make_group(8, tag_kind ? 8'h00 : 8'hff, tag_kind ? 8'hff : 8'h00);
      foreach (group.ops[i])
        group.ops[i].hold = 1;
      dispatch(group);
      wait_cycles(offset - 1);
      if (kind == 2) begin
        inject_kill = 1;
        inject_kill_tag = named_tags[0];
        inject_kill_gen = named_gens[0];
      end else begin
        foreach (named_tags[n])
          resolve_tag(kind, named_tags[n], named_gens[n], n);
      end
      wait_cycles(1);
      at = kind == 2 ? last_kill_cycle : injected_at;
      foreach (group.ops[i])
        wait_reported(group.ops[i], 4);
      foreach (group.ops[i])
        foreach (named_tags[n])
          if (group.ops[i].tag == named_tags[n]) begin
            named[i] = 1;
            if (i < oldest_named)
              oldest_named = i;
            if (group.ops[i].gen != named_gens[n])
              fail(cycle, $sformatf("%s: tag %0d reported with generation %0d, named with %0d", what,
                                    named_tags[n], group.ops[i].gen, named_gens[n]));
          end
      $display("cycle %0d: %s: group accepted in %0d, tags %p at the port in %0d, reported in slots %b", cycle, what,
               group.ops[0].accept_cycle, named_tags, at, named);
      if (at != group.ops[0].accept_cycle + offset)
        fail(cycle, $sformatf("%s: the port saw the tags in cycle %0d, the group was accepted in %0d", what, at,
                              group.ops[0].accept_cycle));
      if ($countones(named) != named_tags.size())
        fail(cycle, $sformatf("%s: the group did not take every tag named at the port", what));

      if (offset < 3) begin
        // ignored: the carriers wait for the named tags' own return
        if (!model.expect_free_error)
          fail(cycle, $sformatf("%s: the model does not expect free_error", what));
        wait_cycles(14);
        check_carriers(group, what, "after the port input");
        check_status(what);
        resolve_slots(group, ~named);
        wait_cycles(14);
        check_carriers(group, what, "after the other slots resolved");
        if (kind == 2) begin
          kill_now(group.ops[oldest_named], group.ops[oldest_named].gen);
          forget(group.ops[oldest_named]);
          wait_cycles(1);
        end else begin
          resolve_slots(group, named);
        end
        wait_cycles(14);
        check_carriers(group, what, "after the named tags' own return");
        clear_errors();
      end else begin
        // live: taken at the port, with no error
        foreach (group.ops[i])
          if (named[i] && kind != 2)
            forget(group.ops[i]);
        if (kind == 2)
          forget(group.ops[oldest_named]);
        wait_cycles(14);
        check_carriers(group, what, "after the port input");
        resolve_slots(group, ~named);
        wait_cycles(14);
        check_carriers(group, what, "after the other slots resolved");
        ring_wait(12);
        check_status(what);
      end
      if (kind != 2 || oldest_named < SLOTS - 1)
        break;
      $display("cycle %0d: %s: the killed tag was in the last slot, so no slot carried it; again with another tag",
               cycle, what);
    end
  endtask

  task automatic run_new_tag_port();
    auto_dispatch = 0;
    clear_errors();
    hold_draining_tags();
    for (int kind = 0; kind < 3; kind++)
      case_around_report(kind, 2);
    for (int kind = 0; kind < 3; kind++)
      case_around_report(kind, 1);
    for (int kind = 0; kind < 3; kind++)
      case_around_report(kind, 3);

    // the draining tags come back
    resolve_all(tag_holders);
    tag_holders.delete();
    wait_cycles(8);
    ring_wait(12);
    check_status("returns of the draining tags");
    start_traffic();
    kill_per_mille = 10;
    wait_cycles(200);
  endtask
