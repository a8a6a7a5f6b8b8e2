Release 1.3
===========

Release 1.3 of gumweed-rob is the 1.30 GHz bin (769.2 ps), half the
DDR5-5200 memory clock. Its function at the ports, pins, pin order and
outlines of both levels, the banks' places, the channels and the power
grid are release 1.2's. The 1.20 and 1.25 GHz bins keep shipping from
release 1.2 (commit 9c679f9) unchanged.

**Status: not released.** The bank ends SIGNOFF PASS with the release
bars. The top ended SIGNOFF PASS on the working build's layout, but the
layout that ``make`` builds from a clean checkout misses sign-off's hold by
1.6 ps and one slew limit by 2 ps, and two of the project's own checks
miss on both: flat timing across both levels, and the clock report's skew
between the banks' registers and the top's. Each miss stands in
signoff/pending with its figure and cause, and the hand-off set says so.

Configurations
--------------

==========  ==========  ===================================================  =========================
Bin         ``clk``     Layout                                               Configurations
==========  ==========  ===================================================  =========================
1.30 GHz    769.2 ps    release 1.2's gated bank after a timing ECO round    ``rob_bank_1300``,
                        at 769.2 ps; the top synthesized at 769.2 ps and     ``rob_top_1300``
                        laid out again in the released floorplan, then a
                        timing ECO round
==========  ==========  ===================================================  =========================

What changed and why
--------------------

The released layouts had little left at 800 ps (the plan and its review
rows T1 to T5 are in the Design review; every run is in the run record of
release 1.3).

* The bank (``make bank-1300``): a timing ECO round on the routed gated
  bank at 769.2 ps, setup repaired to 10 ps in the router's reading: 22
  threshold swaps from RVT to LVT, no cell added, moved or resized, no net
  rerouted, 0.45% SLVT. Its views are written at 769.2 ps, one corner a
  session, and ``make view-periods`` holds each view's minimum period to
  the clock: 758.8 ps at SS (the gated bank's own view stated 770.9 ps).
  No RTL change; the ECO netlist is proved equal to release 1.2's patched
  RTL.
* The top (``make final-top-1300``): synthesized at 769.2 ps from release
  1.2's patched RTL (65,424 cells), placed, clocked and routed again in the
  released floorplan with the released top's settings, and:

  - the load-store output registers, their inverters and their clock gate
    held in the south band beside their ports through global placement
    (T4), so the long wire from the merge ends at a register;
  - the top's 24 clock gates, which the RTL instantiates as
    ``ICGx1_ASAP7_75t_R``, sized to ``ICGx2_ASAP7_75t_L`` before placement:
    the RVT gate slows 2.4 times from FF to SS against the tree's 1.45, so
    gated and free registers moved apart from corner to corner, and the
    resolution port's input window lost at both ends;
  - a timing ECO round on the routed top at 769.2 ps (the 1.25 GHz rounds'
    script), which also pads hold where an end has 25 ps of setup, and pads
    four named ends that sign-off read short of hold on the one compare
    branch that sets their hold (``flow/eco/r1300_hold_ends.txt``): 123
    cells added, 46 resized, 0.14% of the instances.

  The routed netlist is proved equal to the RTL. Pins, pin order and
  outline are the released top's (sign-off's ``frozen``).
* Constraints: the crossings' and resets' bound is 800 ps or the core
  period where that is shorter, 769.2 ps here; the 1.20 and 1.25 GHz bins
  read 800 ps as before.
* ``make signoff`` and ``make release`` take any number of banks and tops a
  release, and compare releases 1.1 and 1.2's rebuilt DEFs and netlists
  with their release notes (``make release-sums``) before the runs.

Sign-off runs
-------------

The installed ``signoff`` command (version 1.6d) is the sign-off. Slack is
setup at SS and hold at FF, with 5% OCV and 25 ps of setup and 8 ps of
hold uncertainty. In the working build, at commit 65f1de9's layouts, each
configuration was run whole with ``--record`` (which writes
runs/signoff.csv), the bank first, then the top, whose ``levels`` check
reads the bank's run:

===============  =======================  ========  =======  ====================  ========
Configuration    Verdict                  Setup SS  Hold FF  IR drop               Power
===============  =======================  ========  =======  ====================  ========
rob_bank_1300    SIGNOFF PASS, 29 checks  +20.6 ps  +9.2 ps  0.81% VDD, 0.78% VSS  19.1 mW
rob_top_1300     SIGNOFF PASS, 30 checks  +7.0 ps   +0.2 ps  0.69% VDD, 0.67% VSS  184.9 mW
===============  =======================  ========  =======  ====================  ========

In one clean clone of 41f11f5 with an empty build folder, ``make release
RELEASES=1.3`` rebuilt every release (releases 1.1 and 1.2's twelve
checksums the same as their notes), failed the project's checks as above,
and signed off ``rob_bank_1300`` with the release bars (SIGNOFF PASS, 30
checks, the same figures and layout). Its top is not the working build's
layout: the working build's top was synthesized on a model of the gated
bank synthesized at 769.2 ps, because the top's synthesis period leaked to
that prerequisite (mended at 5fbbce9), while the clone's, as every build
from 5fbbce9 on, has release 1.2's gated netlist. The figures above of
``rob_top_1300`` are the working build's, and runs/signoff.csv records
them. In the clone, ``rob_top_1300`` on its own layout failed sign-off's
slack check (hold -1.6 ps at FF, 5 endpoints at the resolution port's
inputs) and its electrical check (one pin's slew 0.3221 ns against
0.32 ns); both are in signoff/pending.

Power by group at the workload at 769.2 ps at SS (mW), an estimate on the
register file's abstract model; there is no power goal for this bin:

==============  ========  ===================  ========  =========
Configuration   Total     Macros (banks, RFs)  Clock     Leakage
==============  ========  ===================  ========  =========
bank            19.14     11.13                2.82      0.32
top             184.94    153.12               6.02      1.50
==============  ========  ===================  ========  =========

The top's macro group is its eight banks, each drawing the bank run's
19.14 mW. The static drops of the two levels add to 1.50%, within the
specification's 3%.

Hand-off
--------

``make handoff-1300`` (and ``make handoff``, which every ``make signoff``
and ``make release`` runs after its runs) assembles the bin's sets in
``build/handoff/release-1.3/1300``. Each carries ``STATUS.txt``, which says
that release 1.3 is not released and why, beside the run's
``signoff.txt``. The checksums of the working build's layouts, whose
sign-off runs are above:

========  ========  ================================================================
Level     File      SHA-256
========  ========  ================================================================
rob_bank  DEF       01a1f5935ee4d564f6d08988127de7d754fb5746c71fd6f63b952fc85fd93087
rob_bank  netlist   2572c7fdfd9e874b9a22547973ee771784a0a615b2d225af105655b7c5bcdb29
rob_top   DEF       f193fc55ff2522459eeab0bd28c519710268f88f73f2f3d6d9d1d985fa8a91f3
rob_top   netlist   098425b6946404d5e49b1a89b658b022cfb8b9f99f307f7e99bbd6b41dbc13e3
========  ========  ================================================================

Project checks
--------------

``make checks``-style runs at ``CHECK_STAGE=r1300`` on the same layouts:
outline, channels, layers and SLVT (13.8% at the top) pass; scan shift
through all 31 chains (41,448 flops) passes; the four-state run passes;
the views' minimum period passes and fails its bad input; both
equivalence proofs pass. Flat timing across both levels **fails**: setup
-20.6 ps at SS on the ``res_alloc_`` outputs and hold -21.1 ps (SS) and
-17.0 ps (FF) on the ``res_`` inputs, with the port budgets counted from
the register nearest the mean of all registers, the banks' included. The
clock report **fails**: the banks' registers come 35.0 ps before the top's
on average at SS, over the bank port budgets' 30 ps (release 1.1: 16.5 ps).

The cause is the gated bank's view. Its ``max_clock_tree_path``, which the
top's tree builder takes as the bank's insertion delay, is now a register
file's gated port clock, 202.0 ps at SS against the registers' 183.4 ps in
release 1.1's view, so the tree clocks each bank about 18.5 ps early. The
sign-off runs read the banks through their views and pass; flat timing
sees the banks' registers themselves. A buffer before each bank's clock pin
after the tree was tried and dropped: the repair after the tree took the
top to 37% SLVT, over the specification's 25%. A view for the tree builder
whose insertion delay is the bank's registers', not its macros', is the
next step.

Open
----

* The flat timing and clock report misses above (signoff/pending).
* The top's sign-off hold at FF is +0.2 ps, at the resolution port's
  inputs, where setup and hold meet on the same registers.
* CI, with the two top flows side by side, took 43 minutes in a clean clone
  of b764578 beside a top's whole sign-off run: over its 30-minute aim
  (T5). It was not timed alone.
* As before: the merge's rank stage was not restructured (placement showed
  no gain for it at 769.2 ps, T2), the top is about twice its planned size,
  no scan test patterns or fault coverage were made, and the power figures
  rest on the register file's abstract model.
