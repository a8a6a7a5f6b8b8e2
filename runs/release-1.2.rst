Release 1.2: register-file port clock gates
===========================================

Release 1.1's sign-off runs showed the bank's two register files drawing
6.6 mW each at the workload, 17.2 mW of the bank's 24.6 mW with the
specification's 2 mW allowance for each, and the top's eight banks
196.8 mW of its 226.7 mW. The macro's Liberty view charges internal power
on every edge of ``rclk`` and ``wclk``, and the workload has ``ren_in``
high on about 50% of the cycles and ``wen_in`` on about 48%, so about half
of that power went on cycles with no access. Release 1.2 gates each port's
clock with its enable, as a functional ECO on release 1.1's routed bank
(the plan is in Clocks, resets and test, and its review in the Design
review). Every figure of the saving is an estimate on the register file's
abstract model: a compiled SRAM gates much of its own clocking with its
enables, so the saving on real memories would be smaller.

The ECO stage
-------------

``make gate-bank`` runs ``flow/eco/gate.tcl`` on the bank's routed
database (``5_route.odb``, of which the final stage's ``6_1_fill.odb`` is
a byte-for-byte copy, so CI and ``make`` start from the same file). It
removes the fill, adds one gate for each macro clock pin behind the
macro's own clock buffer, locks every placed cell and legalizes the gates
alone, routes the changed nets again, fills, and writes the database, then
the flow's final report and GDS. The whole stage takes about 15 seconds.

=====================================  ======================================
Item                                   Result
=====================================  ======================================
gates added                            4 (``ICGx8DC_ASAP7_75t_L``), named as
                                       synthesis names the patched RTL's
cells moved, removed, resized          0
gate distance from its macro pin       8.4 to 12.3 um
nets routed again                      12 in the stage; 17 differ from
                                       release 1.1 in sign-off's ``frozen``
router violations                      0 (three passes: 9, 1, 0)
=====================================  ======================================

A first try put ``ICGx4`` gates behind the kept buffer. It met the slew
limit, but it made the macro clocks 15.4 to 16.4 ps later at FF, over the
plan's 15 ps. A second try removed each macro's buffer and drove the gates
from its input net on the register tree. That made the macro clocks
earlier, but the tree net, routed again with two more loads, moved
register clocks by up to 4.5 ps at SS, against the 1 ps allowed. The
``ICGx8DC``, whose delay into the 25 fF pin is 18 ps at FF against 30 ps
for the ``ICGx4``, behind the kept buffer met both.

Clock arrival and timing
------------------------

``make gate-clocks`` compares the gated bank with release 1.1's at SS and
FF (latest rising arrival, ps):

======================================  ========  ========  ========  ========
Macro clock pin                         SS, 1.1   SS, 1.2   FF, 1.1   FF, 1.2
======================================  ========  ========  ========  ========
``u_record.u_sram_even.u_macro/rclk``   213.7     233.1     126.0     137.7
``u_record.u_sram_even.u_macro/wclk``   214.3     232.7     126.6     137.2
``u_record.u_sram_odd.u_macro/rclk``    211.1     229.0     124.0     134.2
``u_record.u_sram_odd.u_macro/wclk``    210.5     229.8     123.4     134.9
======================================  ========  ========  ========  ========

The macro clocks are 10.2 to 11.7 ps later at FF, within the plan's 15 ps,
and 17.9 to 19.4 ps later at SS. The bank's 4,144 register clock pins
moved by 0.27 ps at most at SS and 0.15 ps at FF. The port timing views of
both clocks stay within 1.0 ps of release 1.1's, arc by arc, at SS, TT and
FF (the largest, 1.00 ps at SS, is the clock-to-output of
``cand_record[6]``). The clock pin's own arcs follow the macros: the
latest tree path is 11 ps longer at FF, and the minimum low pulse 25 ps
longer at SS, where the gates' latches set it.

Sign-off slack of the bank, before and after (the least hold at the
macros' pins is at ``wdata_in[30]`` of the odd macro in both):

==================================  ==============  ==============
Figure                              Release 1.1     Release 1.2
==================================  ==============  ==============
setup at SS, 833.3 ps               +69.4 ps        +69.2 ps
setup at SS, 800 ps                 +36.1 ps        +35.9 ps
hold at FF                          +9.2 ps         +9.2 ps
hold at the macros' pins, FF        +27.4 ps        +16.1 ps
read gate enable setup, SS, 800 ps  n/a             +98.6 ps
write gate enable setup, SS, 800    n/a             +341.5 ps
==================================  ==============  ==============

Flat timing across both levels (``make flat-timing``), release 1.1 against
1.2:

=============================  =================  =================
Bin (stages)                   Release 1.1        Release 1.2
=============================  =================  =================
1.20 GHz (final, gated)        +7.3, +3.3 ps      +7.7, +4.1 ps
1.25 GHz (eco3, gated1250)     +4.4, +1.9 ps      +6.1, +2.0 ps
=============================  =================  =================

Each pair is setup at SS and hold at FF.

Power
-----

Power by group (mW) from the sign-off runs, at the workload at SS, for each
bin and release:

=============  =============  =============  =============  =============
Group          1.20 GHz, 1.1  1.20 GHz, 1.2  1.25 GHz, 1.1  1.25 GHz, 1.2
=============  =============  =============  =============  =============
total          24.60          18.00          25.46          18.58
macros         17.20          10.60          17.75          10.87
clock          2.60           2.60           2.71           2.71
sequential     3.86           3.86           4.02           4.02
combinational  0.94           0.94           0.98           0.98
leakage        0.32           0.32           0.32           0.32
=============  =============  =============  =============  =============

At the tops, each bank instance draws the gated bank's own run's power at
that clock (mW):

=============  =============  =============  =============  =============
Group          1.20 GHz, 1.1  1.20 GHz, 1.2  1.25 GHz, 1.1  1.25 GHz, 1.2
=============  =============  =============  =============  =============
total          226.66         173.87         234.83         179.80
eight banks    196.80         144.01         203.70         148.67
clock          6.05           6.05           6.30           6.30
sequential     10.52          10.52          10.97          10.97
combinational  13.28          13.28          13.86          13.86
leakage        1.35           1.35           1.39           1.39
=============  =============  =============  =============  =============

The top's own groups do not move, since its layout and workload are
release 1.1's. With less current through the banks the static drop falls
too: the bank's from 1.25% to 0.77% at 1.20 GHz and from 1.29% to 0.79%
at 1.25 GHz, and the top's from 0.88% to 0.65% (VDD) and 0.86% to 0.63%
(VSS) at 1.20 GHz, and from 0.91% to 0.67% and 0.89% to 0.65% at
1.25 GHz.

Each register file now draws 3.30 mW of Liberty power at 1.20 GHz in
place of 6.60 mW (the 2.0 mW allowance of each comes on top in the
macros' group). The two kept clock buffers dropped from 59 to 23 uW in
all, and the four gates draw 36 uW.

Equivalence
-----------

Both proofs are described in the tool notes, with their bad inputs:

=====================================================  =====================
Proof                                                  Result
=====================================================  =====================
ECO netlist against the patched RTL (``equiv-gated``)  equivalent
patched RTL against release 1.1's, the gates written   equivalent, every
into release 1.1's reference (``equiv-patch``)         register paired
sign-off ``equiv`` and ``rtl`` of the gated bank       PASS, 6 of 6 each
=====================================================  =====================

Tests
-----

The locked benches pass on the patched RTL and on the ECO netlist
(sign-off ``bench`` and ``gatesim``). ``make macro-clocks`` runs both
benches' workloads with a checker that counts each macro clock edge
against its port's access. On the bank's workload each port had as many
edges as accesses (1,168 and 1,117 on the even macro's read and write
ports, 1,165 and 1,123 on the odd one's, in 2,331 cycles), and on the
top's all 32 ports did. On release 1.1's RTL the same run fails, with 2,331
edges on every port.

The sign-off mutant run of the gated bank caught 29 of 30 drawn mutants
and all control mutants. The survivor holds the odd write gate's enable at
1, so that the write port is clocked on every cycle again, which no port
shows. ``make macro-clocks-mutant`` applies the same change to the patched
RTL: the bank bench passes it, and the port clock check fails it.

First sign-off runs
-------------------

The first runs of the four configurations in the working build found three
faults of the configurations, none of the layout:

* Both gated bank runs ended SIGNOFF FAIL on ``record`` alone (29 checks
  passed): ``runs/signoff.csv`` had no row for the new names. Each was run
  again with ``--record``, and ended SIGNOFF PASS with 29 checks, 18.0 mW
  at 1.20 GHz and 18.6 mW at 1.25 GHz.
* ``rob_top_gated`` ended SIGNOFF FAIL on ``frozen`` alone (29 checks
  passed, 173.9 mW): its ``[frozen]`` table named the released top's DEF,
  which is also the file it judges, and the sign-off command refuses a
  start that is the final layout itself. The gated tops have no such table
  now, and say why.
* ``rob_top_gated_1250`` ended SIGNOFF FAIL on ``levels`` alone (28 checks
  passed): it named a copy of the gated bank's GDS, written before the ECO
  stage ran again and wrote the GDS anew, so no bank run had judged that
  file. With ``levels`` failed, each bank drew no power, and the top read
  31.1 mW, its own cells alone. The configuration now names the gated
  bank's own GDS, and the copy that the top's stream reads follows the
  GDS.

Not checked
-----------

- The saving on a compiled SRAM, which has no model here.
- Scan shift of the macros: in ``shift`` the gates are held open, as the
  ungated clock was, and the chains do not pass through the macros.
