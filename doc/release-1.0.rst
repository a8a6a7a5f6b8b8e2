Release 1.0
===========

Release 1.0 of gumweed-rob is the commit tagged ``v1.0``. It ships the block
in two revisions with the same function, floorplan, pins, macros and clock
tree. Every figure below comes from the sign-off runs named here, made at
commit 4e4eeee on layouts that ``make all eco`` rebuilt from committed files
at that commit, except the two runs of 2026-12-21 made at commit 18b4574
(the bank's 1.25 GHz run again and the top's 1.25 GHz release run), on
layouts that ``make all eco`` rebuilt from an empty build folder on a new
machine, with the same DEF checksums. The later commits of the release
change documents, run records, signoff/pending, a proof of the merge
(runs/mutants.rst) and the top configurations' time-out factor
(``patience = 6``, set before the top's 1.25 GHz run).

Revisions
---------

==========  ==========  ============================================  =====================================
Revision    ``clk``     Layout                                        Configurations
==========  ==========  ============================================  =====================================
1.20 GHz    833.3 ps    the netlist freeze (commit 83941df), routed   ``signoff/rob_bank.toml``,
                                                                      ``signoff/rob_top.toml``
1.25 GHz    800 ps      ECO round 3 on the routed freeze layouts      ``signoff/rob_bank_1250.toml``,
                        (runs/eco-1250.rst)                           ``signoff/rob_top_1250.toml``
==========  ==========  ============================================  =====================================

The layouts rebuilt at 4e4eeee are byte for byte those of the freeze: the
routed databases, DEFs, parasitics and netlists of both levels, and every
ECO round's DEF, parasitics and netlist, have the checksums of the earlier
builds (runs/eco-1250.rst); a clean clone of 4e4eeee in CI rebuilt the same
routed databases of both levels. The GDS files differ only in the dates in
their headers.

Sign-off runs
-------------

The installed ``signoff`` command (version 1.6d) is the sign-off. Slack is
setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 25 ps of setup
and 8 ps of hold uncertainty.

==============  ======================================  ========================================  ========  =======  =====================
Configuration   Command                                 Verdict                                   Setup SS  Hold FF  IR drop, power
==============  ======================================  ========================================  ========  =======  =====================
rob_bank        ``signoff run signoff/rob_bank.toml     SIGNOFF PASS, 29 checks passed            +69.4 ps  +9.2 ps  1.25%, 24.6 mW
                --release``
rob_top         ``signoff run signoff/rob_top.toml      SIGNOFF PASS, 30 checks passed, levels,   +8.3 ps   +8.6 ps  0.88% VDD, 0.86% VSS;
                --release``                             record and goals among them                                  226.7 mW
rob_bank_1250   ``signoff run                           SIGNOFF OPEN, 28 passed, open: frozen     +36.1 ps  +9.2 ps  1.29%, 25.5 mW
                signoff/rob_bank_1250.toml --record``
rob_bank_1250   the same with ``--release``             SIGNOFF FAIL, 29 passed, failed: frozen   +36.1 ps  +9.2 ps  1.29%, 25.5 mW
rob_top_1250    ``signoff run                           SIGNOFF OPEN, 29 passed, open: levels     +4.4 ps   +8.6 ps  0.91% VDD, 0.89% VSS;
                signoff/rob_top_1250.toml --record``                                                                 234.8 mW
rob_bank_1250   ``signoff run                           SIGNOFF OPEN, 29 passed, open: frozen     +36.1 ps  +9.2 ps  1.29%, 25.5 mW
                signoff/rob_bank_1250.toml``
                (18b4574)
rob_top_1250    the same with ``--release``             SIGNOFF FAIL, 30 passed, failed: levels   +4.4 ps   +8.6 ps  0.91% VDD; 234.8 mW
                (18b4574)
==============  ======================================  ========================================  ========  =======  =====================

The 1.20 GHz revision is signed off and passes the release bars at both
levels. The 1.25 GHz revision is not signed off: its bank's run is open only
on the ``frozen`` item that the sign-off command cannot judge (below), and
the top's ``levels`` check is open with it. With the release bars an open
item fails, so neither 1.25 GHz configuration can pass them while the
bank's ``frozen`` item stays open: the bank's release run failed on it
alone, and the top's release run (58 minutes, beside single-threaded
proofs) failed on ``levels`` alone, which reads the
bank's run of the same commit; its other 30 checks passed, ``frozen``,
``record`` and ``goals`` among them. The ``record`` check passed in the
runs without ``--record``, so the bank's plain run counts 29 checks.

Excerpts of the runs' last lines:

.. code-block:: text

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN rob_bank_1250 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rob_bank_1250 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN rob_top_1250 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rob_bank_1250 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rob_top_1250 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The top's release run names the item that failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rob_bank: build/signoff/rob_bank_1250/report.json says OPEN [open: the bank's 1.25 GHz run on the same GDS ends SIGNOFF OPEN, not PASS, only because of its frozen row above (run of rob_top_1250 on round 3, commit 4e4eeee)]

Hand-off sets
-------------

``make handoff`` at the release commit builds four sets in
``build/handoff/REVISION/LEVEL`` (``1200`` and ``1250``; ``rob_bank`` and
``rob_top``): GDS, LEF abstract, Liberty views at SS, TT and FF each from a
session of its own, routed netlist, SPEF, DEF, the constraints with a file
for each mode as read on the routed level, the scan chain description, the
sign-off verdict and figures (``signoff.txt``) and a manifest of SHA-256
checksums (``SHA256SUMS``). The 1.25 GHz sets also hold every round's count
and report and the rounds' scripts. doc/integration.rst is the integrator's
note. The DEF checksums of the sets, which do not depend on the date of the
build:

========  ========  ================================================================
Revision  Level     SHA-256 of ``LEVEL.def``
========  ========  ================================================================
1.20 GHz  rob_bank  d0ce21173b977dd1c05a20ffe1b24e37b5e2a1e1102d7936a2cb82c3942f1067
1.20 GHz  rob_top   9c7743d1c6a455066bee3f9ba6cabe2c62a4a5ca0fe23c7998f4015f7bb9b9c4
1.25 GHz  rob_bank  d0ce21173b977dd1c05a20ffe1b24e37b5e2a1e1102d7936a2cb82c3942f1067
1.25 GHz  rob_top   bc7cb97cac4feac7937ff7a5ac09ea20bc763f3587ced894c65e3c3076e0b80a
========  ========  ================================================================

The bank's two sets hold the same layout, since no round changed it.

Listed misses
-------------

* ``rob_bank_1250:frozen`` (a ``tool:`` row): no ECO round changed the
  bank, which meets 800 ps as frozen (setup +36.1 ps at SS), so round 3's
  DEF is byte for byte the frozen start, and the sign-off command's
  ``frozen`` check refuses it as "the final layout itself". The project's
  count of changed instances stands in: 0 of 19,519 added, moved, resized
  or swapped in each round (``build/rob_bank/ecoN/count.txt``). With
  ``--release`` the bank's 1.25 GHz run fails on this item alone.
* ``rob_top_1250:levels``: the top's ``levels`` check needs the bank's
  1.25 GHz run to pass, which it does not only because of the row above.
* The top's mutant run leaves one survivor of 30 (``u_bank_5.rst_n_q``
  stuck at 1 in the candidate's reset; runs/mutants.rst). The mutants check
  passes its bar. The survivor cannot be seen at the top's ports: the bank
  half of that is proved with the gate cell's latch model, the merge half
  (88 parts, ``make formal``) with each clock gate modelled as the enable of
  its registers, and the two halves combine by an argument, not by one
  proof of the whole top.
* The merge's rank stage was not restructured before the netlist freeze
  (its proof ended too late, runs/closure.rst); two of the five worst paths
  of the freeze layout at 800 ps were in it, and the ECO rounds met 800 ps
  without it.
* The top is about twice its planned size (65,343 synthesized cells against
  the plan's 30,000, doc/index.rst), with the whole block at about 245,000
  placed cells against the planned 280,000.
* Scan is checked by shifting every chain and tracing it in the layout; no
  test patterns or fault coverage were made.
* Flat timing counts port budgets from a register about 70 ps earlier than
  sign-off's at SS; on round 2 this read -6.8 ps on two load-store outputs
  that sign-off passed with +58.8 ps and more, and round 3 took them to
  +4.4 ps (runs/eco-1250.rst).

Reproducing
-----------

From a clean checkout, ``make signoff`` synthesizes and lays out both
levels, runs the three ECO rounds (``make eco``) and then the four sign-off
runs, bank before top; ``make release`` runs the four with the release bars;
``make handoff`` builds the sets. The test command of CI is ``make ci``.
