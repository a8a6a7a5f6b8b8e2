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

Survivors still standing at the top, each without a test yet:

* an inverted row decode in bank 4's odd age matrix, which needs two entries
  of that parity made safe together at that row;
* bank 5's candidate reset stuck inactive: a core reset at the top lasts
  longer than the candidate pipeline, and the gated data registers it leaves
  are read only while ``cand_valid`` is high, so no port shows it;
* load tag 23 ignoring kills through its mask: the cluster still returns the
  killed load's tag, so only live against draining differs, and no output
  has been found that shows it;
* bank 0 entry 47 dropping load bit 23, which needs a full bank with tag 23
  as that entry's last outstanding load;
* the first term of the stamp quarter check, which is redundant because a
  group of at most eight always passes stamps 233 to 255, where the check is
  made, before a quarter's first stamp.

The top passes its bar with no spare, so the top's mutants are rerun after
every RTL change.

The protocol models' counterexamples first went into the tags run, which
then no longer caught mutant 4 (a term of the thermometer-code count of fresh
branch tags stuck at 1): the added cases changed the traffic that had caught
it, and the top fell to 25 of 30. They now form a run of their own,
``+test=protocol``, the tags run is as before, and the top catches 26 of 30
again (19 of 20 in control logic), with 11 runs in the top bench.
