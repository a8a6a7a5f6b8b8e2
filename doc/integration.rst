Integration notes
=================

gumweed-rob is delivered as one hardened block, ``rob_top``, with its eight
``rob_bank`` partitions inside. Each core carries one copy. It ships in two
speed bins with the same function, floorplan, pins and macros, from
release 1.4:

==========  ==========  ==============================  ===========================
Revision    ``clk``     Layout                          Sign-off configuration
==========  ==========  ==============================  ===========================
1.20 GHz    833.3 ps    the gated bank; the top         ``rob_bank_gated``,
                                                        ``rob_top_gated``
1.25 GHz    800 ps      the gated bank; the top's last  ``rob_bank_gated_1250``,
                        timing ECO round                ``rob_top_gated_1250``
==========  ==========  ==============================  ===========================

The gated bank is release 1.2's: each bank's register files have their
port clocks gated by their enables, which saves power at the workload
(Power below). Release 1.4's top is laid out again from RTL in which two
faults of release 1.2 are mended, so its layout, clock tree and scan
chains are new, and its timing figures below are its own. After a CONFIG
write that a core reset overtakes, XFER now reads 0x4 (cut) where it
stayed 0x0, and a resolution or kill of a tag in the cycle before the
tag's report on ``res_alloc_*`` is now ignored with an error bit, where the
block took it. Releases 1.1 and 1.2 shipped the same bins with the earlier
top (doc/release-1.1.rst, doc/release-1.2.rst).

Release 1.3 adds a third bin at 1.30 GHz. It has the same ports, pins,
pin order and outlines; its bank is release 1.2's gated bank after a
timing ECO round, and its top is laid out again in the same floorplan,
from the RTL before release 1.4's mends. Release 1.3 is not released: its
top as a clean build makes it misses sign-off's hold by 1.6 ps, and the
project's flat timing across both levels and its clock report miss
(1.30 GHz bin below, and the release note):

==========  ==========  ==============================  ===========================
Revision    ``clk``     Layout                          Sign-off configuration
==========  ==========  ==============================  ===========================
1.30 GHz    769.2 ps    the gated bank after its ECO    ``rob_bank_1300``,
                        round; the top laid out again   ``rob_top_1300``
==========  ==========  ==============================  ===========================

These notes give what the core's integration must connect and guarantee. The
ports themselves, and the cycle of every transfer, are in the Interfaces
document. Sizes and the derivation of every budget are in the Floorplan
document.

Pins and budgets
----------------

Every port is registered inside the block. The budgets below are the time
spent outside the block, at the slow corner. The constraints give them as
shares of the core period, so the 1.25 GHz revision keeps the shares and the
times shrink with the period.

==================  =====  =================  =====  =====  ==========  ==========
Interface           Edge   Ports              Dir    Share  1.20 GHz    1.25 GHz
==================  =====  =================  =====  =====  ==========  ==========
dispatch            north  ``disp_*``         in     45%    375.0 ps    360.0 ps
dispatch ready and  north  ``disp_ready``,    out    50%    416.7 ps    400.0 ps
entry numbers              ``disp_entry*``
free return         north  ``free_*``         out    50%    416.7 ps    400.0 ps
credits             north  ``free_credit``    in     45%    375.0 ps    360.0 ps
resolutions, kill   east   ``res_br_*``,      in     65%    541.6 ps    520.0 ps
                           ``res_ld_*``,
                           ``res_kill_*``
tag allocation      east   ``res_alloc_*``    out    65%    541.6 ps    520.0 ps
load-store output   south  ``lsu_*``          out    40%    333.3 ps    320.0 ps
scan, functional    north  ``scan_*``,        both   50%    416.7 ps    400.0 ps
                    south  ``scan_en``
                    west
configuration ring  west   ``ring_in_*``,     both   n/a    4 ns        4 ns
                           ``ring_out_*``
==================  =====  =================  =====  =====  ==========  ==========

In ``shift`` mode every port other than the ring's carries half the 10 ns
shift period outside, and the ring ports keep their 4 ns. The budgets count
from the mean clock arrival at the block's registers, with every input
driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. Each
bank's scan ports sit on the top edge nearest to that bank, north for the
north row and south for the south row. The top's own ``clk`` chains come out
on the north edge, and ``scan_en`` and the ring's chain on the west edge. The
ring's chain is timed on ``ring_clk`` with half its period (5 ns) outside.

The banks' own pins face the top's north band. Their budgets are the top's
register, repeated wire and skew outside the pin, which are cell and wire
delays and not shares of the period, so they are the same in both
revisions. Only the scan ports follow the period.

==================================  =====  ===========  ===========
Bank ports                          Dir    1.20 GHz     1.25 GHz
==================================  =====  ===========  ===========
``wr_*``, ``take_*``, ``rst_n``     in     310 ps       310 ps
``bc_*`` (broadcast)                in     525 ps       525 ps
``cand_*`` (candidates)             out    240 ps       240 ps
``scan_*``, functional              both   486.7 ps     470.0 ps
``scan_*``, shift                   both   5,070 ps     5,070 ps
==================================  =====  ===========  ===========

The 1.30 GHz bin
~~~~~~~~~~~~~~~~

The constraints keep the shares, so at 769.2 ps the port budgets outside
the block are: ``disp_*`` and ``free_credit`` in 346.1 ps, ``disp_ready``,
``disp_entry*`` and ``free_*`` out 384.6 ps, ``res_*`` in and
``res_alloc_*`` out 500.0 ps, ``lsu_*`` out 307.7 ps, and the functional
scan ports 384.6 ps; the ring's 4 ns and scan shift at 100 MHz are
unchanged. The bank ports' budgets are the same cell and wire figures as in
the other bins, and the bank's scan ports carry 454.6 ps. The crossings
and the reset pins are bound to 769.2 ps, one core period, in place of
800 ps.

In this bin the ``lsu_*`` output registers stand in the south band beside
their pins, so those outputs leave the block from a register next to the
edge. At sign-off the top's setup slack is +7.0 ps and its hold +0.2 ps,
the least of it at the ``res_`` inputs. The banks' registers come 35.0 ps
before the top's on average at SS (16.5 ps in the 1.20 GHz layout), which
is over the 30 ps that the bank port budgets allow; sign-off, through the
banks' views, passes, but the project's flat timing across both levels
does not (release note of release 1.3). Power at the workload is in that
note; it is an estimate on the register file's abstract model.

Clocks and latency
------------------

``clk`` is the core clock, at 1.20 GHz in the first revision and 1.25 GHz
in the second, where it comes from the bin's own PLL. It enters at the
middle of the north edge. ``ring_clk`` runs at 100 MHz with no phase
relation to ``clk`` and enters on the west edge. Both run at 100 MHz in scan
shift. Every clock is timed with 25 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation.

The timing views carry each level's insertion delay, so the chip's tree can
balance ``clk`` at the block's pin against them. The bank's figures are of
the bank as frozen (commit 83941df), whose register clocks the gated bank
keeps within 1 ps (``make gate-clocks``). The top's are of release 1.4's
1.20 GHz layout, from the project's clock report on both levels'
netlists and parasitics (``make clock-report CHECK_STAGE=gated``) and from
the top's whole sign-off run:

==================================  ======================  ==================================
Figure                              Value                   Run
==================================  ======================  ==================================
bank, mean register arrival         177.0 ps SS,            bank whole sign-off run
                                    128.3 ps TT,
                                    101.3 ps FF
bank, skew between registers        15.5 ps                 bank whole sign-off run
top ``clk`` registers, insertion    367.8 to 392.5 ps SS,   clock report
                                    217.3 to 231.4 ps FF
bank registers at the top           342.4 to 403.7 ps SS,   clock report
                                    the register files'
                                    clock pins the latest
bank registers from the top's mean  16.5 ps earlier SS,     clock report
                                    8.7 ps earlier FF
skew on a bank interface            -30.1 to +33.1 ps SS    clock report, capture side's mean
                                                            less the launch side's
``ring_clk`` registers, insertion   178.5 to 182.8 ps SS    clock report
top, sign-off latency and skew      353.4 ps, 20.8 ps       top whole sign-off run
==================================  ======================  ==================================

The ECO rounds leave the clock tree as it is: each round counts the tree's
cells and nets before and after and stops on a change (none in the two
rounds). The 1.25 GHz top's clock report reads the same figures within
0.2 ps (``CHECK_STAGE=gated1250``), and its sign-off run reads 353.4 ps of latency and 20.8 ps of skew, as at 1.20 GHz.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time
and in any order, each for at least two rising edges of its own clock. Each is synchronized inside the block, and
the constraints bound only the wire from each pin to its synchronizers
(800 ps in both revisions), with no hold check. No sequence between them is
needed, and a reset of either domain alone is supported, as the Clocks,
resets and test document describes. While a domain is in reset its ports
accept nothing.

Obligations on rename
---------------------

Dispatch
~~~~~~~~

* Slots are filled from slot 0 without gaps, oldest first.
* A group is taken whole in any cycle in which ``disp_valid[0]`` and
  ``disp_ready`` are high. The block does not look at what was offered in
  earlier cycles, so a group held while ``disp_ready`` is low may change.
* An operation that is both a branch and a load is taken as a branch.
* After a kill at the resolution port in cycle N, rename offers no
  operation of the killed branch's wrong path from cycle N+1 on, and
  withdraws any such group that it is holding. The block would accept a
  wrong-path group after the kill as a good one.
* The entry numbers of each group come back on ``disp_entry`` and must be
  taken when shown, because the block does not repeat them.
* A branch's own tag is not in its masks, so a branch can be freed before it
  resolves. A later kill of that branch still kills every younger
  operation.

Credits
~~~~~~~

* The credit count is zero after a core reset, so rename must grant credits
  before any entry can be freed. It grants them on ``free_credit``, 0 to 8 in
  a cycle.
* The credit count saturates at 511, so rename must keep its grants within
  the ceiling that the Interfaces document gives (Free return).
* Every free shown on ``free_*`` must be taken when shown. The block never
  shows more frees than it holds credits.

Obligations on the execution cluster
------------------------------------

* A tag may be resolved or killed only from the cycle after it is reported
  on ``res_alloc_*``, and always with the generation reported with it.
* Every tag reported live is returned exactly once: by its resolution, by
  the kill of that branch tag, or, for a tag freed by the kill of an older
  branch, by a resolution that stands as a cancel. A tag reported killed on
  ``res_alloc_killed`` is never returned.
* A tag is never resolved again after it has been returned. In particular,
  once a load's tag has been cancelled after a kill, the data return of that
  load is dropped by the cluster, or the cancel waits for it. The generation
  bit catches a late resolution across one reuse of the tag only.
* A tag freed by a kill stays out of allocation until it is returned. If the
  cluster drops such a return, the tag is lost to the window, and once the
  pool runs out ``disp_ready`` stays low.
* At most four branch resolutions, four load resolutions and one kill are
  presented in a cycle.

A resolution or kill of a tag that is free or not yet reported, or with the
wrong generation, is ignored and sets an error bit in the ring's STATUS
register, which software can read and clear. The block cannot detect other
breaches of these rules.

Load-store unit
---------------

The load-store unit receives each freed entry's queue index, exception
state and killed flag one cycle after rename sees the free, up to eight in a
cycle. It cannot hold the block off, so it must take every transfer.

Configuration ring
------------------

The block is one stop on the chip's configuration ring. It passes every
packet with a non-zero hop count on, one ``ring_clk`` later, and takes the
packet whose count is zero. After a ring reset alone the ring's CONFIG
register reads its reset value while the core keeps the configuration it
had, so software that wants the core to use another setting should write
CONFIG again and wait for XFER[0]. After a core reset the core takes its
configuration from the ring again, and dispatch stays held until it has.

Scan
----

``scan_en`` is active high, static in functional operation, and switches
only while the clocks are stopped. It reaches both domains and is timed on
``clk``. Every chain holds flops of one clock domain, all clocked on the
rising edge, so no lockup latches are needed at the block's edge.

``rob_top`` brings out 31 chains on ``scan_in`` and ``scan_out``. The bank
chains come first: chain ``3k + j`` is chain ``j`` of ``u_bank_k``. Then
come the top's own chains, with the ring's chain last. The lengths below are
from ``make scan-shift CHECK_STAGE=gated`` on release 1.4's 1.20 GHz
layouts, which shifted every chain through the top's pins.

===========  ============  ==================  =========================
Chains       Clock         Flops a chain       Source
===========  ============  ==================  =========================
0 to 23      ``clk``       1,381 or 1,382      three in each bank
24 to 29     ``clk``       1,373 or 1,374      the top's core logic
30           ``ring_clk``  56                  the configuration ring
===========  ============  ==================  =========================

That is 41,448 scan flops in all. The longest chain shifts in 13.8 us at
100 MHz. Each chain's order, and whether ``scan_out`` shows the shifted bit
or its complement, is in the scan chain file of the hand-off set. The ECO
rounds keep every register and its place on its chain, and the 1.25 GHz
chain files are traced from the rounds' own layouts.

How the banks sit in the top
----------------------------

The top places the eight banks in two rows of four, all unmirrored, with
their pins facing north toward the band that holds dispatch, the tags and
the merge. ``u_bank_0`` to ``u_bank_3`` form the north row from west to
east, and ``u_bank_4`` to ``u_bank_7`` the south row below them. Channels
between the banks are 11.964 um across and 11.952 um between the rows, and
hold repeaters only. The ring sits in a strip on the west edge, the
resolution input in a strip on the east edge, and the load-store output
registers in a band on the south edge. Each bank owns M1 to M6 inside its
outline, and the top routes over the banks on M7.

==================  ============================
Item                Size
==================  ============================
bank                62.100 x 92.880 um
top die             312.336 x 267.840 um
north band          60.080 um
south band          10.048 um
west strip          8.016 um
east strip          20.028 um
==================  ============================

Power
-----

The block is fed on the top's M7 straps, 0.544 um wide with VDD and VSS
1.6 um apart and a pair every 8.64 um. Each bank's M6 straps join them. The
block's own static IR drop is held to 3% of the supply, shared equally
between the bank and the top (1.5% each, 9.5 mV of the 0.63 V supply at
SS). Any drop in the chip's grid above the block comes on top of that.

The specification assumes 2 mW for each of the 16 SRAM macros. We keep the
SRAMs' Liberty power instead, as a margin in the drop, and the top loads
each bank instance with its bank run's whole power. Before the register
files' port clocks were gated (release 1.1, layouts of 83941df), the
figures were these:

===========================  ==========  =====================================
Figure                       Value       Run
===========================  ==========  =====================================
bank power at the workload   24.6 mW     bank whole sign-off run, 83941df
bank static IR drop          1.25%       bank whole sign-off run, 83941df
top static IR drop           0.88% VDD,  top whole sign-off run, 83941df
                             0.86% VSS
===========================  ==========  =====================================

The shipping figures, with the gated bank, follow.

Power with the gated bank
~~~~~~~~~~~~~~~~~~~~~~~~~

The gated bank of releases 1.2 and 1.4 has one layout for both bins, with
views written at each clock (``build/rob_bank/gated`` and
``build/rob_bank/gated/rev1250``). Its port views are within 1.0 ps of the
frozen bank's, arc by arc. The clock pin's own arcs differ: the latest
tree path is 11 ps longer at FF, because the register files' clocks pass
a gate, and the minimum low pulse 25 ps longer at SS. The power figures
below are estimates, because the register file's model charges every
clock edge in full, while a compiled SRAM gates much of its own clocking.

=======================  ===========  ===========  ===========  ===========
Figure                   1.20 GHz     1.20 GHz     1.25 GHz     1.25 GHz
                         release 1.2  release 1.4  release 1.2  release 1.4
=======================  ===========  ===========  ===========  ===========
bank power               18.0 mW      18.0 mW      18.6 mW      18.6 mW
bank static IR drop      0.77%        0.77%        0.79%        0.79%
top static IR drop, VDD  0.65%        0.65%        0.67%        0.67%
top power, banks in it   173.9 mW     172.6 mW     179.8 mW     178.7 mW
=======================  ===========  ===========  ===========  ===========

Each top takes every bank's power from the gated bank's own run at its
clock. The figures are from each release's sign-off runs
(doc/release-1.2.rst, doc/release-1.4.rst). In release 1.4 the drops of
the two levels add to 1.42% at 1.20 GHz and 1.46% at 1.25 GHz, within
the specification's 3%. Release 1.1's bank, before its gates, drew
24.6 mW at 1.20 GHz.

Hand-off sets
-------------

``make handoff`` builds a set for each level and revision. The shipping
sets are release 1.4's, in ``build/handoff/release-1.4/1200`` and
``1250`` (``make handoff-gated``): the gated bank with its views at each
clock, with the ECO stage's report, patch and scripts in ``eco/``, and the
top's layout of each bin streamed with the gated bank, its views written
with the gated bank's. The 1.25 GHz top is its last ECO round (round 2), or
round N with ``HANDOFF_ROUND=N``; make runs the rounds up to it first, each
a stage that reruns only when its inputs change. ``build/handoff/1200``
and ``1250`` hold the same tops with the bank before its gates, whose
configurations (``rob_bank``, ``rob_top`` and their 1.25 GHz twins) no
release signs off any more. ``make signoff`` and ``make release`` assemble
every set again after their runs, so that each ``signoff.txt`` carries its
run.

=====================  =======================================================
File                   Contents
=====================  =======================================================
``LEVEL.gds``          layout
``LEVEL.lef``          abstract
``LEVEL_SS.lib``,      timing views at SS, TT and FF, each written in a
``_TT``, ``_FF``       session of its own at the revision's period
``LEVEL.v``            routed netlist, without fill, taps and end caps
``LEVEL.def``          routed DEF
``LEVEL.spef``         extracted parasitics
``LEVEL.sdc``          the constraints, one file for both modes
``LEVEL_func.sdc``,    each mode's constraints at the revision's period, as
``LEVEL_shift.sdc``    the timer holds them on the routed level
``LEVEL_scan.txt``     scan chains: clock, edge, length, polarity and order
``signoff.txt``        verdict and figures of the revision's sign-off run,
                       or a line saying that no run was found
``eco/``               the top's 1.25 GHz set only: every round's count of
                       changed instances and its report, and the round's
                       scripts
``README.txt``         the commit, the layout and the clock periods of the set
``SHA256SUMS``         checksums of every file in the set
=====================  =======================================================

``LEVEL.sdc`` selects its mode by ``SIGNOFF_MODE`` (``func`` or ``shift``)
and the core period by ``CORE_PERIOD_PS``, and counts its port budgets from
the mean clock arrival once the tree is built. The mode files are that file
read on the routed level with its parasitics and written out by OpenROAD's
``write_sdc``, in ps and fF. Their port delays name a register clock pin as
reference, the one nearest the mean arrival at SS, TT and FF together.

ASAP7's extraction rules hold one set of resistance and capacitance, with
no corner of their own, so one SPEF serves all three corners, and the
corners differ only in the cells' Liberty. Sign-off extracts the same way:
the bank's whole run read 18.14 pF of wire capacitance at SS, TT and FF
alike.

The SRAM macros have a typical timing view only, so every arc in the
Liberty views that passes through an SRAM is an estimate. ``signoff.txt``
also says whether the set's GDS and DEF are the files that the run judged.

Not checked
-----------

* Release 1.4's four configurations are signed off in the working build
  (doc/release-1.4.rst): SIGNOFF PASS of all four, the banks' runs also with the release bars, the tops' with ``--record`` and not with the release bars (nothing is pending for them). The bank is release 1.2's, whose
  configurations were signed off with the release bars in a clean clone
  (doc/release-1.2.rst). The power figures are estimates on the register
  file's model.
* Sign-off times the top with the bank's views as given and does not judge
  them against the bank's layout. The project's flat timing of both levels
  (every bank's own netlist and parasitics) is the cross-check: setup
  +14.8 ps at SS and hold +4.5 ps at FF at 1.20 GHz, +9.0 ps and +4.0 ps at
  800 ps on the top's ECO round 2, both with the gated bank. Flat timing
  counts the port budgets from the register nearest the mean arrival of
  all registers, the banks' included, which is earlier than the top's own
  registers that sign-off and the mode files name as reference (41.6 ps
  before the resolution port's ``kill_same_q`` registers at FF); the chip
  should time the ports against the mode files' reference.
* The mode files are written by the timer and not read back by sign-off,
  which reads ``LEVEL.sdc`` itself.
* Crosstalk is not analysed, because the timer has no noise analysis.
  Current density is not judged, because ASAP7 states no current limits.
* The drop in the chip's grid above the block is left to the chip's own
  analysis.
* Scan is checked by shifting every chain in simulation and by tracing it
  in the routed layout. No test patterns or fault coverage have been made.
