Release 1.1
===========

Release 1.1 of gumweed-rob is commit f7286c3. It ships the block in two
revisions with the same function, floorplan, pins, macros and clock tree,
and both revisions are signed off at both levels with the release bars.
Every figure below comes from one run of ``make release`` in a clean clone
of f7286c3 with an empty build folder (2026-12-21), which rebuilt
synthesis, both layouts, the views and the top's three ECO rounds from
committed files, ran the project's checks on the layouts of both revisions
and then the four sign-off runs. The commits after f7286c3 change only
documents and run records.

Revisions
---------

==========  ==========  ==============================================  =====================================
Revision    ``clk``     Layout                                          Configurations
==========  ==========  ==============================================  =====================================
1.20 GHz    833.3 ps    the netlist freeze (commit 83941df), routed     ``signoff/rob_bank.toml``,
                                                                        ``signoff/rob_top.toml``
1.25 GHz    800 ps      the frozen bank; the top after its ECO round 3  ``signoff/rob_bank_1250.toml``,
                        (runs/eco-1250.rst)                             ``signoff/rob_top_1250.toml``
==========  ==========  ==============================================  =====================================

Changes since release 1.0
-------------------------

Release 1.0 (commit bd65015) signed off the 1.20 GHz revision. The
1.25 GHz revision stayed open on one item: the bank's configuration judged
its ECO round 3, which had changed nothing, and the sign-off command's
``frozen`` check refuses a layout that is byte for byte its start. The
top's ``levels`` check, which needs the bank's PASS, stayed open with it.

* The 1.25 GHz revision ships the frozen bank. The bank meets 800 ps as
  frozen, and its three rounds changed no instance, so a bank round is no
  ECO. ``rob_bank_1250`` judges the frozen bank's netlist, DEF and GDS at
  800 ps with the same locked limits and no ``[frozen]`` table, and
  ``make eco`` runs the top's rounds only.
* The top's rounds, ``rob_top_1250`` and the 1.25 GHz hand-off sets read
  the frozen bank's LEF and GDS and its timing views written at 800 ps
  (``build/rob_bank/rev1250``). These views differ from the 1.20 GHz ones
  only in the minimum period, in its last digits, and equal the views that
  round 3 of the bank wrote, so the top's rounds gave the same DEFs as in
  release 1.0.
* ``make signoff`` and ``make release`` now run the project's own checks
  (check-targets, scan shift through every chain, the four-state run, flat
  timing across the levels and the clock report) on the frozen layouts
  (``CHECK_STAGE=final``) and on the top's round 3 with the frozen bank
  (``CHECK_STAGE=eco3``), and fail when one fails. The two banks' runs go
  side by side and the tops' runs one after the other, since a top's run
  takes about 24 GB. With each run replaced by a stand-in command, the
  target was seen to fail on a check stage that has no layout
  (``SIGNOFF_CHECK_STAGES="final eco9"``), and to skip ``rob_top`` and
  fail when the stand-in for ``rob_bank`` failed.
* signoff/pending is empty: the ``rob_bank_1250:frozen`` and
  ``rob_top_1250:levels`` rows were removed, since nothing fails under
  them.
* doc/floorplan.rst gives measured margins in place of the plan's
  estimates.

Sign-off runs
-------------

The installed ``signoff`` command (version 1.6d) is the sign-off. Slack is
setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 25 ps of setup
and 8 ps of hold uncertainty. ``make release`` runs each configuration with
``--release`` and a fixed number of cores (7 for a bank, 14 for a top).

==============  =====================================  ========  =======  ======================  ========
Configuration   Verdict                                Setup SS  Hold FF  IR drop                 Power
==============  =====================================  ========  =======  ======================  ========
rob_bank        SIGNOFF PASS, 29 checks passed         +69.4 ps  +9.2 ps  1.25%                   24.6 mW
rob_top         SIGNOFF PASS, 30 checks passed         +8.3 ps   +8.6 ps  0.88% VDD, 0.86% VSS    226.7 mW
rob_bank_1250   SIGNOFF PASS, 29 checks passed         +36.1 ps  +9.2 ps  1.29%                   25.5 mW
rob_top_1250    SIGNOFF PASS, 31 checks passed         +4.4 ps   +8.6 ps  0.91% VDD, 0.89% VSS    234.8 mW
==============  =====================================  ========  =======  ======================  ========

The drops of the two levels add to 2.13% at 1.20 GHz and 2.20% at
1.25 GHz, within the specification's 3%. Each top run loads every bank
with the power of its own revision's bank run. The last lines of
``make release``:

.. code-block:: text

   rob_bank: SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rob_top: SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rob_bank_1250: SIGNOFF PASS rob_bank_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rob_top_1250: SIGNOFF PASS rob_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``levels`` check read each revision's own bank run, and
``rob_top_1250``'s ``frozen`` check held the top to the freeze. The items,
as the two tops' ``report.json`` give them (check, item, text):

.. code-block:: text

   rob_top       levels  rob_bank     build/signoff/rob_bank/report.json says PASS
   rob_top_1250  levels  rob_bank     build/signoff/rob_bank_1250/report.json says PASS
   rob_top_1250  frozen  logic        0 changes
   rob_top_1250  frozen  pins         0 changes
   rob_top_1250  frozen  pin_order    0 changes
   rob_top_1250  frozen  outline      0 changes
   rob_top_1250  frozen  clock_tree   0 changes

Against the frozen top, the three rounds resized 949 cells (threshold
swaps included) and moved 52, and added or removed none. The whole
``make release`` took 91 minutes: 21 to rebuild both levels and the top's
rounds, 3 for the project's checks, 7 for the two bank runs side by side,
and 28 and 32 for the two top runs.

Project checks
--------------

=========================  ====================================  ====================================
Check                      1.20 GHz (``CHECK_STAGE=final``)      1.25 GHz (``CHECK_STAGE=eco3``)
=========================  ====================================  ====================================
check-targets              pass: outline, channels 11.964 um,    pass: the same, SLVT bank 0.5%,
                           SLVT bank 0.5%, top 12.3%, layers     top 12.6%
scan shift                 pass: 3 chains (4,144 flops) in the   pass: the same
                           bank, 31 (41,448) through the top
four-state run             pass: no control output unknown       pass
                           after reset
flat timing                setup +7.3 ps at SS, hold +3.3 ps     setup +4.4 ps at SS, hold +1.9 ps
                           at FF                                 at FF (at 800 ps)
clock report               pass: bank registers -16.5 ps (SS)    pass: the same
                           and -11.4 ps (FF) from the top's,
                           budget 30 ps
=========================  ====================================  ====================================

Hand-off sets
-------------

``make handoff`` builds four sets in ``build/handoff/REVISION/LEVEL``
(``1200`` and ``1250``; ``rob_bank`` and ``rob_top``): GDS, LEF abstract,
Liberty views at SS, TT and FF each from a session of its own, routed
netlist, SPEF, DEF, the constraints with a file for each mode as read on
the routed level, the scan chain description, the sign-off verdict and
figures (``signoff.txt``) and a manifest of SHA-256 checksums
(``SHA256SUMS``). The top's 1.25 GHz set also holds every round's count and
report and the rounds' scripts. The bank's 1.25 GHz set is the frozen
layout with its views and mode constraints at 800 ps. doc/integration.rst
is the integrator's note. ``make handoff`` in the clone of the release run
built the four sets, each with ``signoff.txt`` saying SIGNOFF PASS with the
release bars and its GDS and DEF the ones that the run judged. The
checksums of ``LEVEL.def`` and ``LEVEL.v`` below do not depend on the date
of the build (a GDS holds the date it was written). The DEFs have the
checksums of release 1.0:

========  ========  ========  ================================================================
Revision  Level     File      SHA-256
========  ========  ========  ================================================================
1.20 GHz  rob_bank  DEF       d0ce21173b977dd1c05a20ffe1b24e37b5e2a1e1102d7936a2cb82c3942f1067
1.20 GHz  rob_bank  netlist   d6918c906f82eb780f491993d7b39f2a8bb9f5d59cbe8b1ea30f9e9620b13f6a
1.20 GHz  rob_top   DEF       9c7743d1c6a455066bee3f9ba6cabe2c62a4a5ca0fe23c7998f4015f7bb9b9c4
1.20 GHz  rob_top   netlist   e5b26d26ebef1bf29d5bc928cda0903325eb344d63adfe2b525fed9950f44460
1.25 GHz  rob_bank  DEF       d0ce21173b977dd1c05a20ffe1b24e37b5e2a1e1102d7936a2cb82c3942f1067
1.25 GHz  rob_bank  netlist   d6918c906f82eb780f491993d7b39f2a8bb9f5d59cbe8b1ea30f9e9620b13f6a
1.25 GHz  rob_top   DEF       bc7cb97cac4feac7937ff7a5ac09ea20bc763f3587ced894c65e3c3076e0b80a
1.25 GHz  rob_top   netlist   88d21b75e8382ddf8c27d59588e1f9ae7b76277322a05958d02efe824ef2a83d
========  ========  ========  ================================================================

Listed misses
-------------

None of these is a sign-off item, and signoff/pending lists none.

* The top's mutant run leaves one survivor of 30 (``u_bank_5.rst_n_q``
  stuck at 1 in the candidate's reset; runs/mutants.rst). The mutants check
  passes its bar. The survivor cannot be seen at the top's ports: the bank
  half of that is proved with the gate cell's latch model, the merge half
  (88 parts, ``make formal``) with each clock gate modelled as the enable of
  its registers, and the two halves combine by an argument, not by one
  proof of the whole top.
* The merge's rank stage was not restructured before the netlist freeze
  (its proof ended too late, runs/closure.rst); the ECO rounds met 800 ps
  without it.
* The top is about twice its planned size (65,343 synthesized cells against
  the plan's 30,000, doc/index.rst), with the whole block at about 245,000
  placed cells against the planned 280,000.
* Scan is checked by shifting every chain and tracing it in the layout; no
  test patterns or fault coverage were made.
* Flat timing counts port budgets from a register about 70 ps earlier than
  sign-off's at SS, so it reads some top outputs tighter than sign-off does
  (runs/eco-1250.rst).

Reproducing
-----------

From a clean checkout of f7286c3, ``make release`` rebuilds both levels and
the top's ECO rounds, runs the project's checks and the four sign-off runs
with the release bars, and ends with a line for each run; ``make signoff``
does the same without the bars. ``make handoff`` then builds the sets. The
test command of CI is ``make ci``.
