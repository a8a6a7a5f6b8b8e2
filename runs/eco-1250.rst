1.25 GHz timing ECO
===================

The 1.25 GHz revision starts from the routed, signed-off databases of the
1.20 GHz netlist freeze (commit 83941df) and changes them only by scripted
rounds: sizing, threshold swaps, buffering and cell moves, then incremental
routing, fill and a new GDS. ``scripts/eco_count.tcl`` counts each round's
changed instances against its start and fails a round that adds or moves
more than 3% of the level's instances (``make eco-count-case`` shows it
failing a round over the limit, in CI). Each round runs on four threads,
and a round's stamp holds the hash of its start database, scripts and
settings, so ``make`` reruns a round only when one of them changes. The
revision has three rounds of the top (``ECO_ROUNDS`` in flow/eco.mk), the
most that the revision allows; ``make eco`` builds them, and ``make eco-top
ECO_ROUND=N`` runs one.

Three rounds were also run on the bank (commits 4e4eeee and 18b4574, table
below). They changed nothing, because the bank meets 800 ps as frozen, so
from release 1.1 on the revision ships the frozen bank itself, with its
timing views and mode constraints written again at 800 ps
(``build/rob_bank/rev1250``, flow/eco.mk), and the bank has no round in
``make eco``. See "The frozen bank in the revision" at the end.

Rounds
------

Slack is the round's own figure at 800 ps, with the flow's extraction read
for each corner and the bank's timing views at the top (setup at SS, hold at
FF); it is not a sign-off figure. The start of round 1 is the freeze layout
itself.

========  =====  =====  =====  =====  =======  =======  ================  ==========  ======  ======
Level     Round  Added  Moved  Sized  Vt swap  Share    Setup WNS / TNS   Hold WNS /  SLVT    Router
                                               added,   at SS, ps         TNS at FF,          faults
                                               moved                      ps
========  =====  =====  =====  =====  =======  =======  ================  ==========  ======  ======
rob_bank  start  n/a    n/a    n/a    n/a      n/a      +29.1 / 0         +9.2 / 0    0.45%   0
rob_bank  1      0      0      0      0        0.00%    +29.1 / 0         +9.2 / 0    0.45%   0
rob_bank  2      0      0      0      0        0.00%    +29.1 / 0         +9.2 / 0    0.45%   0
rob_bank  3      0      0      0      0        0.00%    +29.1 / 0         +9.2 / 0    0.45%   0
rob_top   start  n/a    n/a    n/a    n/a      n/a      -23.0 / -1,258    +9.9 / 0    12.26%  0
rob_top   1      0      52     142    771      0.06%    +2.9 / 0          +9.9 / 0    12.58%  0
rob_top   2      0      0      0      21       0.00%    +2.9 / 0          +9.9 / 0    12.58%  0
rob_top   3      0      0      0      21       0.00%    +3.0 / 0          +9.9 / 0    12.60%  0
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

Round 3 answers flat timing. Timed flat across both levels at 800 ps
(``make flat-timing CHECK_STAGE=eco2``: every bank's own netlist and
parasitics), round 2 missed setup at SS by 6.8 ps (TNS -12.0 ps) on two
load-store outputs, ``lsu_exc[46]`` and ``lsu_lsq[39]``, and held five more
outputs under 10 ps, while sign-off gave the same ports +58.8 ps and more.
The difference is the register that the port budgets count from: flat
timing takes the one nearest the mean arrival of all registers, the banks'
33,152 included, and sign-off the one nearest the mean of the top's own
(``u_tags.ld_mask_q[15][5]``). The two readings of ``lsu_exc[46]`` differ
by 73.6 ps; flat timing's reference, ``u_bank_6.wr_branch_mask_q[21]``
behind the bank's write clock gate, is clocked 294.1 ps after the edge on
its capture path at SS, where the top's own registers lie at 356.4 to
372.6 ps (clock report of the freeze layouts). The
seven outputs run from ``u_merge`` registers through chains of eight repair
buffers to the pins on the south edge. Flat timing lists every endpoint
under the rounds' 10 ps margin (``FLAT_LATE_LIST``); that list is committed
as ``flow/eco/round3_endpoints.txt``, and round 3 takes each endpoint's
worst path to SLVT (``ECO_ENDPOINTS_rob_top_3``): 21 cells, no move, no new
wire. Flat timing on round 3 (``make flat-timing CHECK_STAGE=eco3``):

=======  ======  ==============================  ==============
Mode     Corner  Setup WNS / TNS, ps             Hold WNS, ps
=======  ======  ==============================  ==============
func     SS      +4.4 / 0                        +10.2
func     FF      +107.6 / 0                      +1.9
shift    SS      +392.8 / 0                      +10.2
shift    FF      +598.2 / 0                      +1.9
=======  ======  ==============================  ==============

Its worst setup endpoint is ``lsu_exc[46]`` at +4.4 ps, the only one left
under 10 ps. Round 2 read the same hold and +392.8 ps and +598.2 ps in
shift, and -6.8 ps at func SS.

Rebuilt from committed files
----------------------------

At commit 4e4eeee, ``make all eco`` rebuilt synthesis, both layouts, the
views and all three rounds of both levels from their stamps. Every DEF,
SPEF and netlist came out byte for byte as before (``sha256sum`` of the
frozen layouts' databases and DEFs and of every round's DEF, SPEF and
netlist); the GDS files differ only in the dates that the stream writer
puts in their headers.

Sign-off
--------

``signoff run signoff/rob_bank_1250.toml --record`` and ``signoff run
signoff/rob_top_1250.toml --record`` judge round 3 (the configurations'
default, ``-D round=N`` for another).

The bank's run ended SIGNOFF OPEN: 28 checks passed, setup +36.1 ps at SS
and hold +9.2 ps at FF at 800 ps, IR drop 1.29%, 25.5 mW at the workload,
DRC clean. Its ``frozen`` check could not run: no round changed the bank,
so the round's DEF is byte for byte the frozen start, which the check
refuses as "the final layout itself". The project's own count finds no
instance added, moved, resized or swapped (``build/rob_bank/eco3/count.txt``).
The item is listed in signoff/pending with a ``tool:`` reason.

The top's run on round 3 ended SIGNOFF OPEN: 29 checks passed and only
``levels`` is open, because the bank's run is OPEN. Its ``frozen`` check
found no change to the logic, pins, pin order, outline or clock tree since
the freeze, and counts 52 cells moved and 949 resized against the frozen
start over the three rounds (threshold swaps included). At 800 ps:

========  ======  ========  =======
Mode      Corner  Setup ps  Hold ps
========  ======  ========  =======
func      SS      +4.4      +22.2
func      TT      +76.7     +14.0
func      FF      +107.7    +8.6
shift     SS      +401.6    +22.2
shift     TT      +533.3    +14.0
shift     FF      +603.7    +8.6
========  ======  ========  =======

The static drop is 0.91% on VDD and 0.89% on VSS with each bank at its own
1.25 GHz power (25.5 mW), 234.8 mW in all; with the bank's own 1.29% it is
2.20%. Clock latency 337.7 ps and skew 18.8 ps, DRC clean on the windows
judged, router violations 0. The run ended

.. code-block:: text

   SIGNOFF OPEN rob_top_1250 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

and wrote its 17 figures to runs/signoff.csv (``--record``).

An earlier run of the same configuration on the same layout, beside a
second top run, ended SIGNOFF FAIL: its constraint checks (``sdc``,
``clocks``, ``constrained``, ``exceptions``) had not finished in the
default 60 minutes, and ``record`` failed on a pending row that had been
left from round 2; it read the same slack and power. The top
configurations now set ``patience = 6``. Two top runs started beside
others were stopped when the machine ran out of memory (a top run takes
about 24 GB) and were run again.

With the release bars (``--release``, each in a folder of its own) the
bank's run ended SIGNOFF FAIL, 29 checks passed and ``frozen`` failed, as
an open item fails there. The top's release run, started last at
4e4eeee, was stopped within its first minutes, since it did not fit before
the session's end.

Runs of 2026-12-21
------------------

On a new machine, ``make all eco`` rebuilt synthesis, both layouts, the
views and all three rounds of both levels from an empty build folder in 35
minutes at commit 18b4574. The frozen DEFs and every round-3 DEF have the
checksums of the hand-off sets (doc/release-1.0.rst). Then, one after the
other:

* ``signoff run signoff/rob_bank_1250.toml``: SIGNOFF OPEN, 29 checks
  passed (``record`` among them, which the ``--record`` run leaves out),
  ``frozen`` open; setup +36.1 ps at SS, hold +9.2 ps at FF, IR drop
  1.29%, 25.5 mW, as before;
* ``signoff run signoff/rob_top_1250.toml --release --out ...``: SIGNOFF
  FAIL in 58 minutes, 30 checks passed and ``levels`` failed, because the
  bank's report of the run above says OPEN. Setup +4.4 ps at SS, hold
  +8.6 ps at FF, IR drop 0.91%, 234.8 mW; ``frozen`` passed (5 of 5),
  ``record`` passed (19 of 19), ``goals`` passed (6 of 6) and the
  constraint checks ended in time (``sdc``, ``clocks``, ``constrained`` and
  ``exceptions`` after 3,482 s).

.. code-block:: text

   SIGNOFF OPEN rob_bank_1250 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL rob_top_1250 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

``make handoff`` then built the four hand-off sets again; their DEFs have
the checksums that doc/release-1.0.rst lists. Their ``signoff.txt`` says
that no run was found for the three configurations whose runs were not
made on this machine (``rob_bank``, ``rob_top``, and ``rob_top_1250``,
whose release run wrote to a folder of its own), and SIGNOFF OPEN for
``rob_bank_1250``.

The ``frozen`` row was tried again with the bank at signoff 1.6d, each with
``--only frozen`` in a folder of its own: round 3's DEF against the frozen
DEF is refused as "the final layout itself", the routed database cannot be
the start (``incompatible database schema revision 0.139 > 0.129``), and the
routed netlist as the start "can show only ports, logic, netlist,
clock_tree", not the pins, pin order and outline that the ECO keeps. The
row stays open with its ``tool:`` reason.

The timing views of both levels are written one corner to a session (SS,
TT and FF each in a timer session of its own, ``flow/common/views.tcl``),
as the sign-off command's notes now ask; the bank's round-3 views differ
by corner (clock to ``cand_valid[0]`` at its two lightest loads 290 to 300
ps at SS, 206 to 213 ps at TT and 160 to 165 ps at FF), so the top's FF
timing reads the bank's fast delays.

The frozen bank in the revision
-------------------------------

The bank's three rounds changed no instance, so the layout that
``rob_bank_1250`` judged was byte for byte the frozen bank, and its
``frozen`` check, which compares a changed layout with its start, refused
it. A round that changes nothing is no ECO, so release 1.1 configures the
revision as what it is: ``rob_bank_1250`` judges the frozen bank's own
netlist, DEF and GDS at 800 ps, with the same locked limits, the period
goal and the workload at 800 ps, and has no ``[frozen]`` table. A later
change to the bank for 1.25 GHz would be a round again, with its
``[frozen]`` table.

The top's rounds and ``rob_top_1250`` read the frozen bank's abstract and
GDS, and timing views written from its routed database with the core clock
at 800 ps, one corner a session. These views equal the 1.20 GHz views in
every timing arc; only the minimum period differs, in its last digits
(770.94586 ps against 770.94580 ps at SS, 421.73126 ps against
421.73120 ps at FF), since it follows the clock in the constraints. They
are byte for byte the views that the bank's round 3 wrote at 800 ps, so
the top's three rounds, run again on them, gave the same DEFs (round 3
``bc7cb97c...``, as in doc/release-1.0.rst).

One ``make release`` in a clean clone of f7286c3 (doc/release-1.1.rst)
rebuilt the bank's 800 ps views and the top's three rounds from an empty
build folder with the same DEFs, and both 1.25 GHz runs ended SIGNOFF PASS
with the release bars:

==============  ==============  ========  =======  ======================  ========
Configuration   Checks passed   Setup SS  Hold FF  IR drop                 Power
==============  ==============  ========  =======  ======================  ========
rob_bank_1250   29              +36.1 ps  +9.2 ps  1.29% VDD, 1.24% VSS    25.5 mW
rob_top_1250    31              +4.4 ps   +8.6 ps  0.91% VDD, 0.89% VSS    234.8 mW
==============  ==============  ========  =======  ======================  ========

``rob_top_1250``'s ``levels`` check read the bank's PASS on the same GDS,
and its ``frozen`` check found no change to the logic, pins, pin order,
outline or clock tree since the freeze.
