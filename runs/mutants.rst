First mutant runs
=================

The mutants check simulates the benches on the RTL as the sign-off command
reads and flattens it. On the top it stopped before its first mutant: with no
mutant active, the workload, credits, ring reset and random runs failed in
Verilator, while the same RTL passed in Verilator as written and in the
simulator. Dispatch stopped for good after 1,280 operations with an empty
window.

The dispatch stage counted each stamp quarter's new entries with an indexed
part-select write (``quarter_add_next[4*stamp[9:8] +: 4]``). The flattened
reading turns it into a part-select with a negative signed start, which
Verilator 5.046 takes as zero where the language (and Icarus) shift. Quarters
1 to 3 therefore never counted their dispatches, quarter 1's live count went
below zero on its frees, and dispatch refused to enter quarter 1 a second
time, at stamp 1280. A twelve-line case in Verilator and Icarus shows the
difference. Each quarter now compares its number with the group's quarters
instead (commit 656b9dc), proved equal to the previous module at all 5,130
points, and every run passes on the flattened reading.

Survivors then got better tests (commit 7ba5f6a):

========  ==========================  =======================  ============
Level     Mutants, all                Control                  Coverage
========  ==========================  =======================  ============
rob_bank  30 of 30                    20 of 20                 100% / 100%
rob_top   24 of 30, then 26 of 30     19 of 20                 100% / 100%
========  ==========================  =======================  ============

Coverage is lines and branches. The bars are 26 of 30 and 14 of 20.

The protocol models' counterexamples first went into the tags run, which
then no longer caught mutant 4 (a term of the thermometer-code count of fresh
branch tags stuck at 1): the added cases changed the traffic that had caught
it, and the top fell to 25 of 30. They now form a run of their own,
``+test=protocol``, the tags run is as before, and the top catches 26 of 30
again (19 of 20 in control logic), with 11 runs in the top bench.

Corner run
----------

Five survivors then stood at the top, each without a test. A twelfth run,
``+test=corners``, shapes the window for each of them in turn, and the
reference model and the bench's own checks judge it as in every other run.
Each case was first seen to fail on a scratch copy of the RTL with its
mutant applied by hand, and to pass on the RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 30

   * - Mutant
     - Change
     - Case
     - Seen on the hand-made mutant
   * - 0
     - row 12 of bank 4's odd age matrix decoded inverted on writes
     - Bank 4 takes entries 0 to 31 behind two held branches. The first
       resolves and entries 0 to 24 leave. The second then makes entry 25
       the oldest entry made safe, with entries 27, 29 and 31 written after
       it.
     - entry 25 freed 11 cycles after the resolution, over the bound of 9
   * - 16
     - load tag 23 not reached by a kill through its mask
     - A load with tag 23 behind a held branch is killed through the branch,
       and the cluster holds the tag's return. Two groups accepted after the
       kill must leave while the tag drains.
     - the 16 operations wait for tag 23, which stayed live
   * - 26
     - bank 0 entry 47 drops load bit 23
     - The window fills to 384 entries behind a held load with tag 23, the
       only tag that any of them waits for.
     - entry 47 freed while the load is held
   * - 91
     - first term of the stamp quarter check stuck at 0
     - Full groups from the reset on end quarter 3 on its last stamp. Quarter
       0 still holds the oldest entries, behind one held load, and rename
       offers groups throughout.
     - two groups enter quarter 0, and frees leave out of age order

Mutant 91 looks redundant, because a group of at most eight passes
stamps 233 to 255, where the second term checks the next quarter. It is not.
``disp_ready`` is formed from the stamp register, which counts a group two
cycles after it is accepted. With three full groups back to back from stamp
232, the one that ends at 255 is accepted on a ready formed while the
register still read 232. The register then reads 240 and 248, which hold
ready low, and 256, where only the first term keeps dispatch out of the
occupied quarter.

The run also resets the core for one cycle in mid-traffic, while every bank
shows candidates that no credit lets go, and returns credits from the reset
on. The window is empty after the reset, so nothing may be freed, and a
second, long reset then clears the credits that the block counted once the
first one ended. The case fails when bank 5's whole candidate unit ignores
reset, a stronger fault applied by hand, but it does not catch mutant 2.

Mutant 2 is the stuck reset of bank 5's candidate unit. In the netlist that
the check draws from, the inverted reset reaches only the enables of the two
candidate clock gates, because the registers' own resets use the reset
register directly. The mutant therefore keeps the candidate's entry, killed
flag and record through a reset instead of clearing them, while the valid
bits clear as before. Those registers load whenever their valid bit is set,
and the merge loads an invalid candidate's data beside a valid one from the
same bank but never selects, ranks or counts it. No input sequence shows the
mutant at the top's ports, so it stays a survivor. Two proofs were tried:

* the bank half, that the candidate unit with its clock gates' reset term
  removed shows the same valid bits, frees and returns, and the same data
  whenever a candidate is valid
  (``sby -f tb/formal/candidate_reset.sby -d build/formal/candidate_reset``):
  passed by k-induction at depth 24 (12 clock cycles) in 4 s. With the data
  compared while invalid as well, it fails at step 6, so the miter does see
  the mutant;
* the merge half, that the merge's outputs do not change with the data of
  bank 5's invalid candidates: a two-copy miter of the merge did not finish,
  neither with PDR in 15 minutes nor with ABC's ``dprove`` in 10. Plain
  k-induction cannot close it, because a difference in the credit count can
  stay hidden for any number of cycles.

The merge half was taken up again on 2026-12-21 with a stronger miter,
``tb/formal/merge_candidate_data_miter.sv`` with
``tb/formal/merge_candidate_data.sby``: two copies of the merge see the same
valid bits, credits, dispatch counts and limits, and the same data for every
valid candidate of all sixteen positions, not only bank 5's; the data of
invalid candidates is free in each copy. The property is that the takes,
frees, load-store returns and live quarters of both copies are equal. The
miter states an invariant for the induction: every register equal in both
copies except data that no valid bit covers (arrival, rank and held data and
bases, pair relations where both positions are valid, the credit count among
the registers that must be equal), and seven lemmas on the logic between
the registers (older valid arrivals, held counts, slot selects, the data
that each slot selects, and the slots' data).
Results, each task run with ``sby -f tb/formal/merge_candidate_data.sby -d
DIR TASK`` on the frozen RTL, at most ten at once. The first five rows ran
on the miter's first form (the register parts of the invariant as
separate assertions, without the lemmas) and were stopped; the part tasks and ``enable_bad`` ran
on the committed miter with ``tb/formal/run_merge_proof.sh`` (88 parts and
the bad input in 10 minutes at ten at once), which ``make formal`` calls
after the bank half:

=====================================  ==========================  =====================================
Tasks                                  Model of the clock gates    Result
=====================================  ==========================  =====================================
``prove`` (k-induction, whole          the kit cell's latch and    undecided: the base case passed to
invariant, depth 8)                    gate, two steps a cycle     depth 8 in 16 minutes; induction of
                                                                   length 2 had not ended after 60
                                                                   minutes; stopped
``pdr``                                the same                    undecided after 77 minutes (frame
                                                                   13 of its last pass); stopped
``bad`` (bad input, must fail)         the same                    undecided: no failure up to step 8
                                                                   in 73 minutes; stopped
``enable_prove`` (whole invariant)     each gate as the enable of  undecided: the base case passed to
                                       its registers, one step a   depth 6 in 2 minutes; induction of
                                       cycle                       length 1 had not ended after 37
                                                                   minutes; stopped
``enable_pdr``                         the same                    undecided after 23 minutes (frame
                                                                   9); stopped
``enable_partN``, one part of the      the same                    all 88 passed, by k-induction (see
invariant each (88 tasks)                                          below), each in 30 to 60 s
``enable_bad`` (bad input, must fail)  the same                    failed as it must, at step 4
=====================================  ==========================  =====================================

The part tasks check one part of the invariant each, assume the whole
invariant one cycle earlier and the parts listed before it in the same
cycle. That is sound: in a first failing cycle, the first part to fail
would fail in its own task, since every part held in the cycles before and
the parts before it held in that cycle. Two lemmas were still solving
after 10 to 15 minutes as a whole: valid arrivals older than each valid
previous arrival (lemma 17), and the slots' data (lemma 22), even for one
slot and with the selects and the positions' data cut free. Lemma 17 is
checked for each position, lemma 21 (the data of each position that a slot
selects) for each slot, and lemma 22 for each bit over all eight slots;
each of those tasks passes in under a minute. The bits of a vector proved
one by one under the same assumptions prove the vector. The bad input
brings other data on one valid position (position 10), and ``enable_bad``
finds the difference; the runner itself was seen to fail when one part
task got the bad input (``SBY_FILE`` with ``BAD_INPUT`` on part 9).

The enable model (``tb/formal/icg_as_enable.py`` on the flattened design,
with ``tb/formal/clock_gate_blackbox.v``) turns every register behind a
clock gate into a register with an enable of the gate's enable or scan
enable, on the ungated clock. The gate latches that value while the clock
is low, so the register loads at a rising edge exactly when it is 1 just
before the edge, as the enable of a one-clock model samples it; the script
stops on anything else that reads a gated clock. The proof is of the RTL
under that model of the gate cell, which is how the sign-off command's
equivalence checks treat clock gates too; with the cell's own latch model
it stayed undecided.

So the merge half is proved under the enable model, and the bank half with
the cell's latch model. Together they show that mutant 2 cannot be seen at
the top: the bank half gives the merge the same valid bits and the same
valid data whatever the mutant keeps, the merge half then gives the banks
the same takes, and both halves are from registers to registers, so the
two arguments combine cycle by cycle. No test can kill the mutant; it stays
a survivor of the mutant run (29 of 30), with these proofs as its record.
The combination of the two halves is an argument, not a proof run on the
whole top.

Results of ``signoff run signoff/rob_top.toml -j 4 --only mutants,coverage``
with the corner run added, first on the RTL of commit 45ef556 (mutants 612
s, coverage 100 s) and then on that of commit 74b4c97, whose tag lists
search their fresh tags in groups of eight (mutants 709 s):

========  ==========================  =======================  ============
RTL       Mutants, all                Control                  Coverage
========  ==========================  =======================  ============
45ef556   29 of 30                    20 of 20                 100% / 100%
74b4c97   28 of 30                    20 of 20                 100% / 100%
========  ==========================  =======================  ============

The new tag search moved part of the draw. On 74b4c97 the corner run still
catches mutants 0, 16 and 91, and the entry 47 mutant, now number 27. Mutant
2 survives as above, and so does a new one without a test yet, number 19: a
term of the grouped search of fresh branch tags (``!offset[g][7-k]``) stuck
at 0.

On the RTL of the netlist freeze (commit bb57c99, with the new broadcast
validation and ready rule as well) the draw moved again:
``signoff run signoff/rob_top.toml -j 4 --only mutants,coverage`` caught 29
of 30 mutants and 20 of 20 in control logic (635 s), with coverage 100% of
lines and branches (149 s). Mutant 2 is the one survivor. Mutant 23 (a bit
of the merge's record select that no selection reads) and control mutant 96
were judged equivalent by the check itself.

The corner run takes 2,041 cycles and 0.2 s. Every run of the top bench
passes on 45ef556 in Verilator and in the simulator, and on 74b4c97 in the
sign-off bench check (Verilator).

A reset pulse between two clock edges
-------------------------------------

A core reset pulse that no rising clock edge sees frees stale entries. With
``rst_n`` low for 0.3 ns just after a falling edge, in the corner run's
short-reset case, the top showed eight frees from the emptied window in the
fifth cycle after the reset. The merge leaves reset two edges after the
pulse, while the banks, whose reset passes one more register, still show the
candidates selected before it. Pulses of 0.5 ns and longer, which span a
rising edge, pass. The Interfaces document now requires each reset to be held for at least
two rising edges of its clock (review finding T1). A shorter pulse is
outside the contract, so the case is not in the bench.

Release 1.2's gated bank
------------------------

On the patched RTL of release 1.2, the gated bank's sign-off run caught 29
of 30 drawn mutants and every control mutant, at both clocks. The survivor,
number 4, holds the odd register file's write gate enable at 1, so that the
write port is clocked on every cycle again. The macro does nothing on an
edge with ``wen_in`` low, so no port or register shows it, and the sign-off
check neither proves it equivalent (the macro is cut out, and its clock pin
is what changes) nor sets it aside (the register file's pin names are not a
kit RAM's). The bank bench is locked and cannot see inside the bank, so the
better test is the project's port clock check: ``make macro-clocks-mutant``
applies the same change to the patched RTL, the bank bench passes it, and
the check fails it at the first write edge without an access. The top's
run keeps its one survivor, mutant 2 above, with the bank's RTL now the
patched copy.
