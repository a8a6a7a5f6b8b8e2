Runs
====

One row for each run that reached a stage. Slack is at the SS corner with 5%
OCV and 25 ps setup uncertainty, at 833.3 ps unless the row says otherwise.
Overflow is the global router's, in tracks. Areas are cell area as the stage
reports it (the top's includes the eight bank outlines). A run named ``ci``
is a clean ``make ci`` in a fresh clone of the commit given.

====================  ========  ========  ==============  =======  ========  =====  ========  =====  ==================
Run                   Commit    Level     Stage           WNS ps   TNS ps    Hold   Overflow  DRC    Area um2
====================  ========  ========  ==============  =======  ========  =====  ========  =====  ==================
trial-synth-40        ba335fe   rob_bank  synthesis       +11 (1)  n/a       n/a    n/a       n/a    2,006 + 459 SRAM
ci                    237caa0   rob_bank  synthesis       +3 (1)   n/a       n/a    n/a       n/a    2,404 + 459 SRAM
ci                    237caa0   rob_top   synthesis       +1 (1)   n/a       n/a    n/a       n/a    8,210
ci                    237caa0   rob_bank  placement       -5.9     -11.7     n/r    2         n/r    3,329 (58.5%)
ci                    237caa0   rob_top   placement       0.0      0.0       n/r    48,250    n/r    57,514 (75.4%)
band-r5               237caa0   rob_top   placement       0.0      0.0       n/r    209       n/r    (60 um band)
full-pass             f7be74e   rob_bank  detailed route  +62.4    0.0       +9.2   2         0      2,968
full-pass             f7be74e   rob_top   detailed route  -8.2     -8.2      +9.0   161       0      12,098
signoff               f7be74e   rob_bank  whole sign-off  +69.4    0.0       +9.2   n/a       0      2,968
signoff               f7be74e   rob_top   whole sign-off  -8.9     -8.9      n/r    n/a       n/r    12,098
ci                    ec0b769   rob_top   detailed route  -14.9    -26.4     +5.3   n/a       0      n/r
slack-electrical      ec0b769   rob_top   sign-off STA    -23.3    -125      n/r    n/a       n/a    n/r
no-grt-repair         ec0b769   rob_top   detailed route  -15.4    -349.2    +6.3   n/r       0      n/r
pins (2)              0c973bd   rob_top   detailed route  +20.0    0.0       +10.0  232       0      10,956
tags (2)              64a826b   rob_top   detailed route  -0.7     -0.8      +7.5   n/r       0      10,762
margin-10 (2)         74b4c97   rob_top   detailed route  +8.5     0.0       +7.5   n/r       0      n/r
resolve (2)           0611aa7   rob_top   detailed route  +13.9    0.0       +2.1   n/r       0      11,158
ready-rule (2)        35f3f3c   rob_top   detailed route  +10.6    0.0       +2.0   n/r       0      11,276
vt-last-m40 (2)       35f3f3c   rob_top   detailed route  +17.2    0.0       +3.5   n/r       0      11,325
vt-last-m20 (2)       9d309ac   rob_top   detailed route  +11.8    0.0       +2.1   n/r       0      n/r
slack-electrical      9d309ac   rob_top   sign-off STA    +6.0     0.0       +9.7   n/a       n/a    n/r
freeze                83941df   rob_top   detailed route  +10.3    0.0       +8.9   187       0      11,551
signoff               83941df   rob_bank  whole sign-off  +69.4    0.0       +9.2   n/a       0      2,968
signoff               83941df   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
flat-800 (3)          83941df   both      flat STA        -23.0    -1,136    +3.3   n/a       n/a    n/a
eco1 (4)              b7fcfd3   rob_top   ECO round       +2.9     0.0       +9.9   n/a       0      n/r
eco2 (4)              b7fcfd3   rob_top   ECO round       +2.9     0.0       +9.9   n/a       0      n/r
signoff-1250          b7fcfd3   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
signoff-1250          9d9570e   rob_top   whole sign-off  +4.5     0.0       +8.6   n/a       0      n/r
flat-800-eco2 (3)     4e4eeee   both      flat STA        -6.8     -12.0     +1.9   n/a       n/a    n/a
eco3 (4)              2963e05   rob_top   ECO round       +3.0     0.0       +9.9   n/a       0      n/r
flat-800-eco3 (3)     4e4eeee   both      flat STA        +4.4     0.0       +1.9   n/a       n/a    n/a
ci                    4e4eeee   both      detailed route  pass     n/a       n/a    n/a       0      n/r
release               4e4eeee   rob_bank  whole sign-off  +69.4    0.0       +9.2   n/a       0      2,968
signoff-1250          4e4eeee   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
release-1250          4e4eeee   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
release               4e4eeee   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
signoff-1250 (5)      4e4eeee   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
signoff-1250          4e4eeee   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
signoff-1250 (6)      18b4574   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
release-1250 (6)      18b4574   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
ci                    e736c4b   both      detailed route  pass     n/a       n/a    n/a       0      n/r
ci                    2dd2b25   both      detailed route  pass     n/a       n/a    n/a       0      n/r
release-1.1 (7)       f7286c3   rob_bank  whole sign-off  +69.4    0.0       +9.2   n/a       0      2,968
release-1.1 (7)       f7286c3   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
                                (800 ps)
release-1.1 (7)       f7286c3   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
release-1.1 (7)       f7286c3   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
                                (800 ps)
ci                    8154bd1   both      detailed route  pass     n/a       n/a    n/a       0      n/r
gate (8)              786666f   rob_bank  ECO stage       +62.2    0.0       +9.3   n/a       0      2,971
gated (8)             189fa99   rob_bank  whole sign-off  +69.2    0.0       +9.2   n/a       0      2,971
gated (8)             189fa99   rob_bank  whole sign-off  +35.9    0.0       +9.2   n/a       0      2,971
                                (800 ps)
flat-gated (8)        189fa99   both      flat STA        +7.7     0.0       +4.1   n/a       n/a    n/a
flat-gated (8)        d102305   both      flat STA        +6.1     0.0       +2.0   n/a       n/a    n/a
                                (800 ps)
gated (8)             d102305   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
gated (8)             6094b2b   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
                                (800 ps)
ci                    6094b2b   both      detailed route  pass     n/a       n/a    n/a       0      n/r
gated (8)             f95d5f2   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
                                (800 ps)
release-1.1 (9)       f95d5f2   rob_bank  whole sign-off  +69.4    0.0       +9.2   n/a       0      2,968
release-1.1 (9)       f95d5f2   rob_bank  whole sign-off  +36.1    0.0       +9.2   n/a       0      2,968
                                (800 ps)
release-1.1 (9)       f95d5f2   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
release-1.1 (9)       f95d5f2   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
                                (800 ps)
release-1.2 (9)       9c679f9   rob_bank  whole sign-off  +69.2    0.0       +9.2   n/a       0      2,971
release-1.2 (9)       9c679f9   rob_bank  whole sign-off  +35.9    0.0       +9.2   n/a       0      2,971
                                (800 ps)
release-1.2 (9)       9c679f9   rob_top   whole sign-off  +8.3     0.0       +8.6   n/a       0      11,551
release-1.2 (9)       9c679f9   rob_top   whole sign-off  +4.4     0.0       +8.6   n/a       0      11,558
                                (800 ps)
ci                    9c679f9   both      detailed route  pass     n/a       n/a    n/a       0      n/r
bank-1300 (10)        01a5b93   rob_bank  ECO round       +10.4    0.0       +9.3   n/a       0      n/r
                                769.2 ps
place-1300 (10)       01a5b93   rob_top   placement       +8.9     0.0       n/r    142       n/r    n/r
                                769.2 ps
attempt-1 (10)        01a5b93   rob_top   ECO round       -0.0     n/r       -5.1   n/a       0      n/r
attempt-1 (10)        01a5b93   rob_top   sign-off STA    -12.3    -218.6    -0.6   n/a       n/a    n/r
attempt-2 (10)        9239801   rob_top   ECO round       +3.2     0.0       +2.0   n/a       0      n/r
attempt-2 (10)        9239801   rob_top   sign-off STA    +8.0     0.0       -1.5   n/a       n/a    n/r
attempt-3 (10)        65f1de9   rob_top   ECO round       +3.1     0.0       +3.0   n/a       0      n/r
flat-1300 (10)        65f1de9   both      flat STA        -20.6    -1,245    -21.1  n/a       n/a    n/a
signoff-1300 (10)     65f1de9   rob_bank  whole sign-off  +20.6    0.0       +9.2   n/a       0      2,970.8
signoff-1300 (10)     65f1de9   rob_top   whole sign-off  +7.0     0.0       +0.2   n/a       0      11,570.3
ci                    b764578   both      detailed route  pass     n/a       n/a    n/a       0      n/r
first-layout (11)     5766f49+  rob_top   detailed route  +13.1    0.0       +5.4   n/r       0      n/r
first-layout (11)     5766f49+  both      flat STA        +14.8    0.0       -0.2   n/a       n/a    n/a
hold-margin-10 (11)   5766f49+  rob_top   detailed route  +13.3    0.0       +4.8   n/r       n/r    n/r
hold-ends (11)        e3b2fb0   rob_top   detailed route  +13.1    0.0       +9.4   n/r       0      n/r
eco1-1250 (11)        e3b2fb0   rob_top   ECO round       +7.7     0.0       +8.7   n/a       0      n/r
eco2-1250 (11)        e3b2fb0   rob_top   ECO round       +10.1    0.0       +8.6   n/a       0      n/r
flat-1200 (11)        e3b2fb0   both      flat STA        +14.8    0.0       +4.5   n/a       n/a    n/a
flat-1250 (11)        e3b2fb0   both      flat STA        +9.0     0.0       +4.0   n/a       n/a    n/a
signoff-1.4 (11)      e3b2fb0   rob_bank  whole sign-off  +69.2    0.0       +9.2   n/a       0      2,970.8
signoff-1.4 (11)      e3b2fb0   rob_top   whole sign-off  +11.6    0.0       +9.1   n/a       0      11,263.3
signoff-1.4 (11)      e3b2fb0   rob_bank  whole sign-off  +35.9    0.0       +9.2   n/a       0      2,970.8
                                (800 ps)
signoff-1.4 (11)      e3b2fb0   rob_top   whole sign-off  +2.3     0.0       +9.1   n/a       0      11,264.1
                                (800 ps)
r1300-mended (11)     e3b2fb0   rob_top   detailed route  -88.3    -3,761.8  -22.9  n/r       n/r    n/r
                                769.2 ps
ci                    011418a   both      detailed route  pass     n/a       n/a    n/a       0      n/r
====================  ========  ========  ==============  =======  ========  =====  ========  =====  ==================

Hold is at FF. The top's routed area is its own cells, taps included.

(1) Synthesis' own estimate for the 800 ps RTL clock, with wires estimated
from fan-out; not a layout figure.

(2) A trial in a flow variant of the build, on the RTL of the commit given and
the settings that runs/closure.rst names; the ``freeze`` row is the layout
that was signed off.

(3) Timed at 800 ps (``CORE_PERIOD_PS=800``), not a sign-off: the freeze
layouts, or the ECO round named (``make flat-timing CHECK_STAGE=ecoN``).
Every bank's own netlist and parasitics; port budgets count from the
register nearest the mean arrival of all registers, the banks' included.

(4) At 800 ps, the round's own timing (runs/eco-1250.rst); the bank's rounds
changed nothing and stayed at +29.1 ps. Every round was made again at
4e4eeee from its stamp, byte for byte the same.

(5) Ended SIGNOFF FAIL: its constraint checks timed out at 60 minutes
beside another top run (runs/eco-1250.rst); the next row is the same
configuration run again with ``patience = 6``.

(6) At 800 ps, on layouts that ``make all eco`` rebuilt from an empty build
folder on a new machine (the same DEF checksums); the bank's run without
``--record`` (SIGNOFF OPEN on ``frozen``), then the top's with
``--release``, which ended SIGNOFF FAIL on ``levels`` alone, with 30 checks
passed (runs/eco-1250.rst).

The ``ci`` row of 4e4eeee is a clean clone's ``.ci/run`` (42 minutes beside
sign-off runs): every check passed, and the routed databases of both levels
equal the build's byte for byte. The ``ci`` row of e736c4b is a clean clone's
``.ci/run`` with an empty home folder, 25 minutes beside nothing else:
every check passed, both routed netlists proved equal to the RTL, and each
check's own bad input failed as it must. ``release`` rows ran with ``--release``;
``release-1250`` ended SIGNOFF FAIL for the bank's ``frozen`` item alone (a
``tool:`` row in signoff/pending). n/r: not run at that stage. n/a: does not
apply.

(7) One ``make release`` in a clean clone of f7286c3 with an empty build
folder: the 1.20 GHz runs, then ``rob_bank_1250`` on the frozen bank and
``rob_top_1250`` on the top's ECO round 3, each with ``--release``, after
the project's checks passed at ``CHECK_STAGE=final`` and ``eco3``. All four
ended SIGNOFF PASS (doc/release-1.1.rst).

The ``ci`` row of 2dd2b25 is a clean clone's ``.ci/run`` with an empty home
folder, 18 minutes beside the first minutes of that release run, and the
row of 8154bd1 the same, 17 minutes beside nothing else: every check
passed in both.

(8) Release 1.2 in the working build (runs/release-1.2.rst): the ECO stage's
own timing at 833.3 ps (``gate``), then the gated bank and tops. The first
bank runs ended SIGNOFF FAIL on ``record`` alone and are not in the table;
the rows are their runs again with ``--record``, SIGNOFF PASS. The 1.20 GHz
gated top ended SIGNOFF FAIL on ``frozen`` alone, and the first 1.25 GHz
one on ``levels`` alone (its power then left the banks out); both
configurations were mended, and the last row is the 1.25 GHz top again,
SIGNOFF PASS. The ``ci`` row of 6094b2b is a clean clone's ``.ci/run``
with an empty home folder, 28 minutes beside a top's sign-off run: every
check passed, release 1.2's included.

(9) One clean clone with an empty build folder: ``make release
RELEASES=1.1`` at f95d5f2, then ``make release RELEASES=1.2`` at 9c679f9
in the same clone and build folder, every run with ``--release`` after the
project's checks passed on its layouts (doc/release-1.2.rst). The last
release 1.2 run stopped at its start on a full disk and was made again
alone with the same command and options. The ``ci`` row of 9c679f9 is a
clean clone's ``.ci/run`` with an empty home folder, 23 minutes, every
check passed and every bad input failed as it must.

(10) Release 1.3 at 769.2 ps, in the working build (runs/release-1.3.rst):
the bank's ECO round, the top's placed trial, the routed top of each of
the three attempts at the resolution port after its ECO round and in
sign-off's slack check alone (``--only slack``), flat timing across both
levels of the committed layouts (hold at SS; -17.0 ps at FF), and both
whole sign-off runs with ``--record``, SIGNOFF PASS. The ``ci`` row of
b764578 is a clean clone's ``.ci/run`` with an empty home folder: 43
minutes (2,593 s) beside the top's whole sign-off run at 14 cores, every
check passed, release 1.3's included (the two top flows side by side,
4 and 8 cores; one top flow peaked at 2.4 GB in detailed routing), and
every bad input failed as it must. It missed the 30-minute aim.

(11) Release 1.4, the mended top, in the working build
(runs/release-1.4.rst). The ``first-layout`` and ``hold-margin-10`` rows
were made from the working tree of 5766f49 with the make rules that
e3b2fb0 commits, less the named hold ends; the flat row is at 1.20 GHz
with the gated bank (-0.1 ps on round 2 with the frozen bank). Slack is
the router's extraction for the routed and ECO rows, and flat timing's
for the flat rows, at 800 ps for the 1.25 GHz rounds. The sign-off runs
are the tops' with ``--record`` and the banks' without. The
``r1300-mended`` row is release 1.3's top laid out from the mended RTL
by a clean clone's CI run of e3b2fb0, before those rules left the build.
The ``ci`` row of 011418a is a clean clone's ``.ci/run`` with an empty
home folder, beside the 1.25 GHz top's sign-off run.

Records
-------

* ``trial-synthesis.rst``: the bank's size and the choice of ``ENTRIES``
* ``placement.rst``: the first placement of both levels
* ``north-band.rst``: the height of the top's north band
* ``mutants.rst``: the first mutant runs and the survivors
* ``first-full-pass.rst``: clock trees, routing and the first whole sign-off runs
* ``closure.rst``: the top's closure at 1.20 GHz, the RTL changes after the
  freeze and the netlist freeze
* ``eco-1250.rst``: the three timing ECO rounds of the 1.25 GHz revision,
  flat timing of its rounds and its sign-off runs
* ``release-1.2.rst``: release 1.2's ECO stage, its timing, power,
  equivalence and tests, and its first sign-off runs
* ``release-1.3.rst``: release 1.3's bank ECO round, the top's placed trial,
  the three attempts at the resolution port and the project's checks
* ``release-1.4.rst``: the tests of the mended faults, the top laid out
  again, the named hold ends, the ECO rounds, the project's checks and the
  sign-off runs
* ``signoff.csv``: the figures that the sign-off command records with
  ``--record`` and compares in CI and releases (written by that command)
