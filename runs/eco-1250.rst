1.25 GHz timing ECO
===================

The 1.25 GHz revision starts from the routed, signed-off databases of the
1.20 GHz netlist freeze (commit 83941df) and changes them only by scripted
rounds (``make eco-bank eco-views-bank eco-top``, ``ECO_ROUND=N`` for the
later ones): sizing, threshold swaps, buffering and cell moves, then
incremental routing, fill and a new GDS. ``scripts/eco_count.tcl`` counts
each round's changed instances against its start and fails a round that
adds or moves more than 3% of the level's instances. Each round runs on four
threads.

Rounds
------

Slack is the round's own figure at 800 ps, with the flow's extraction read
for each corner (setup at SS, hold at FF); it is not a sign-off figure. The
start of round 1 is the freeze layout itself.

========  =====  =====  =====  =====  =======  =======  ================  ==========  ======  ======
Level     Round  Added  Moved  Sized  Vt swap  Share    Setup WNS / TNS   Hold WNS /  SLVT    Router
                                               added,   at SS, ps         TNS at FF,          faults
                                               moved                      ps
========  =====  =====  =====  =====  =======  =======  ================  ==========  ======  ======
rob_bank  start  n/a    n/a    n/a    n/a      n/a      +29.1 / 0         +9.2 / 0    0.45%   0
rob_bank  1      0      0      0      0        0.00%    +29.1 / 0         +9.2 / 0    0.45%   0
rob_bank  2      0      0      0      0        0.00%    +29.1 / 0         +9.2 / 0    0.45%   0
rob_top   start  n/a    n/a    n/a    n/a      n/a      -23.0 / -1,258    +9.9 / 0    12.26%  0
rob_top   1      0      52     142    771      0.06%    +2.9 / 0          +9.9 / 0    12.58%  0
rob_top   2      0      0      0      21       0.00%    +2.9 / 0          +9.9 / 0    12.58%  0
========  =====  =====  =====  =====  =======  =======  ================  ==========  ======  ======

The counts are those of ``build/LEVEL/ecoN/count.txt``: the bank's 19,519
and the top's 89,089 instances at the start, taps and fill left out; a
resized cell keeps its place, and a threshold swap is counted apart from
other resizing. The top's 211 failing endpoints at the start were the
dispatch write masks from ``u_dispatch.report_tag_q`` and the merge's rank
and held registers (runs/closure.rst). Round 1 closed them with threshold
swaps and sizing on 965 cells. Round 2 found nothing under its 10 ps aim
that a swap could mend: the worst endpoints left are the resolution port's
decode registers (``u_resolve.kill_match_q``), whose inputs arrive at 65% of
the period and whose logic already runs in SLVT.

Sign-off
--------

``signoff run signoff/rob_bank_1250.toml -D round=2`` and ``signoff run
signoff/rob_top_1250.toml -D round=2`` were started on the round 2
databases; their results are below.

The bank's run (with ``--record``) ended SIGNOFF OPEN: 28 checks passed,
setup +36.1 ps at SS and hold +9.2 ps at FF at 800 ps, 25.5 mW at the
workload. Its ``frozen`` check could not run, because both rounds left the
bank untouched and the round's DEF is byte for byte the frozen start, which
the check refuses as "the final layout itself"; the project's own count
finds no instance added, moved, resized or swapped. The item is listed in
signoff/pending with a ``tool:`` reason.

The top's run (without ``--record``) on round 2 passed slack, hold,
electrical, frozen (logic, pins, pin order, outline and clock tree kept),
equivalence, IR and DRC. At 800 ps:

========  ======  ========  =======
Mode      Corner  Setup ps  Hold ps
========  ======  ========  =======
func      SS      +4.5      +22.3
func      TT      +76.8     +15.1
func      FF      +108.5    +8.6
shift     SS      +401.6    +22.3
shift     TT      +533.3    +15.1
shift     FF      +603.7    +8.6
========  ======  ========  =======

The static drop is 0.91% on VDD and 0.89% on VSS with each bank at its own
1.25 GHz power (25.5 mW), and the bank's own is 1.29%, 2.20% in all. The
top's ``levels`` check needs the bank's run to pass, which it does not only
because of the bank's ``frozen`` row, and its ``record`` needs a run with
``--record``; both are listed in signoff/pending. The run ended

.. code-block:: text

   SIGNOFF FAIL rob_top_1250 (not signed off): 29 passed; failed: record; open: levels; not applicable: antenna, rebuilt, faults

``record`` fails because runs/signoff.csv has no row for ``rob_top_1250``
yet, which a run with ``--record`` writes. Next: that run, and the bank's
``frozen`` row settled, before release 1.0.
