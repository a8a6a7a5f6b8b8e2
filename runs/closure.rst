Top closure at 1.20 GHz
=======================

The top of commit ec0b769 missed setup at sign-off by 23.3 ps on 31
endpoints, all into ``u_dispatch.disp_ready`` or ``u_resolve.ld_tag_q``, and
sat at 24.4% SLVT with about 98,000 cells, against the plan's 15% and
30,000. These runs find where the cells and the thresholds went, and fix
each cause. Every run here starts from the same synthesized netlist of the
top (RTL of commit ec0b769) unless it says otherwise, and is timed by the
flow's own extraction at SS with 5% OCV.

Repair at global route
----------------------

Counting cells and thresholds after each stage of the layout of ec0b769
shows that the global-route stage made most of the growth:

===============  ======  =====  =======
Stage            Cells   SLVT   Buffers
===============  ======  =====  =======
placement        82,897  13.8%  19,127
clock tree       85,272  13.4%  21,502
global route     98,013  21.8%  34,066
detailed route   98,105  21.8%  34,045
===============  ======  =====  =======

In that stage the slew and load repair reported 16,700 nets "into or over
blocks that need sharper edges" (the top's wires that run to the banks or
across them on M7) and inserted 16,669 buffers on them, although no slew or
load limit was broken. The setup repair that followed, with its 40 ps
margin, then met 4,135 failing endpoints, took 6,482 buffers out again and
changed 34,690 cells, 17,931 of them to a lower threshold. A setting of the
router's crosstalk model (coupling not counted) left the 16,700 nets
unchanged.

The same clock-tree database was routed without any repair at global route,
leaving the routed database's repair on extracted parasitics to do the
work. It reached the same worst slack with 12,000 fewer cells and no
threshold swaps beyond the clock-tree stage:

=========================  ======  =====  =======  ========  =========
Run                        Cells   SLVT   WNS ps   TNS ps    Hold ps
=========================  ======  =====  =======  ========  =========
repair at global route     98,105  21.8%  -14.9    -26.4     +5.3 (FF)
no repair at global route  86,033  13.4%  -15.4    -349.2    +6.3 (FF)
=========================  ======  =====  =======  ========  =========

The top's layout settings now skip that repair
(``SKIP_INCREMENTAL_REPAIR``).

Dispatch pins
-------------

The worst path of both runs starts at ``disp_valid`` or ``disp_branch``.
Those pins stood at the west end of the north edge (``disp_valid[0]`` at
x = 5.2 um, ``disp_branch[3]`` at 10.5 um), in bit order ahead of the wide
record fields, while the ready register was placed at x = 192.9 um, beside
the rest of the dispatch logic (whose cells centre on x = 157.6 um). The
path spent 93 ps in four wire buffers before its first gate. The merge's
cells centre on x = 74.2 um and the tag state's on 265.4 um, yet the free
return's pins stood east of the middle and the dispatch pins west of it.

The north edge now carries the free return west of the clock pin and
dispatch east of it, and each group's late control bits (``disp_valid``,
``disp_branch``, ``disp_load``, ``disp_ready``, ``free_credit``,
``free_valid``) next to the middle, with the record fields further out.
From the same netlist, with no repair at global route:

===============  ======  =====  =======  ======  =============  ========
Stage            Cells   SLVT   WNS ps   TNS ps  Hold SS / FF   Overflow
===============  ======  =====  =======  ======  =============  ========
placement        82,282  14.7%  n/r      n/r     n/r            n/a
detailed route   85,568  17.0%  +20.0    0.0     +15.5 / +10.0  232
===============  ======  =====  =======  ======  =============  ========

The global router's 232 tracks of overflow were resolved by detailed
routing, with no router violation. The 2.3 points of SLVT that the
clock-tree stage adds come from its setup repair, whose paths are the ones
that runs/placement.rst names in ``u_tags``, ``u_merge`` and ``u_resolve``.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit 656b9dc. The changes below each have a reason
from a report, and none changes what is seen at a port: each new module was
proved equal to the frozen one, register by register where the registers are
the same, and both benches pass unchanged.

Tag list refill (``top_tags``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the free-tag list refill had 740 to 860 ps of logic at placement
(runs/placement.rst), the longest of the top. The one 32-tag prefix count is
replaced by a search in four groups of eight, each compacting and counting
its own free, unlisted tags at once, whose lists are then merged pairwise.
The kept count is compared with the take count directly, which takes a
subtraction off the take path.

* Proof: Yosys ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct
  -seq 2`` of the new module against the frozen one, every register paired:
  all 6,086 equivalence points proved (unbounded). A one-line fault in the
  merge left 160 points unproved.
* Synthesis at 800 ps, paths into the list registers with ideal clocks:
  711 to 644 ps (``br_list_q``), 677 to 657 ps (``ld_list_q``). Synthesis
  spends the slack it gets on area, so under a 500 ps limit on these
  registers alone (a measurement, not a project constraint) the new logic
  meets with 478 ps at worst and the frozen logic misses with 558 ps.
  ``u_tags`` went from 23,859 to 22,226 cells.
* Top bench: 11 runs pass (dispatch 8,000 and free 7,994 per 1,000 cycles,
  8 cycles from resolution to free).

With the new refill and the new pins (flow figures, no repair at global
route), the top placed at 79,543 cells and 12.1% SLVT, and routed at 82,033
cells and 14.6% SLVT with a worst slack of -0.7 ps on two endpoints of the
merge. Sign-off had read the routed top of ec0b769 8.4 ps worse than the
flow's extraction, so the routed repair now aims at 10 ps of setup slack
instead of 0. On the same routed database that gave +8.5 ps at 82,031 cells
and 14.7% SLVT (hold +14.4 ps at SS, +7.5 ps at FF).

Broadcast validation (``top_resolve``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the validation ahead of the broadcast had 300 to 460 ps of logic at
placement against the plan's 150 ps (runs/placement.rst), and the routed
top of ec0b769 missed setup into the banks' ``bc_br_valid`` pins. Each
resolution tag is now decoded to one-hot before its port register, and
validation keeps its own registers of the live and draining tags of each
generation, loaded from the tag state's next value less the releases of the
copy registered in the same cycle. The broadcast cycle is then an and-or of
registered vectors, with the kill's priority. No cycle was added.

* Proof: the old and new ``top_resolve`` and ``top_tags`` together, wired as
  ``rob_top`` wires them, compared at their combined ports by Yosys
  ``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct`` (all 7,147
  points proved), and by SymbiYosys k-induction from reset over 156
  assertions (passed at depth 4). Dropping the release mask from one
  generation's vector fails from reset at step 3.
* Synthesis at 800 ps: ``bc_*_valid`` from 12 to 14 levels (491 to 561 ps
  of logic) to 7 levels (353 ps), arriving at the bank pins 538 to 544 ps
  after the clock instead of 740 to 789. The port cycle's decode takes 115
  to 160 ps of the 226 ps left after the 65% input delay. The new registers
  cost 561 flops and 2,000 to 3,400 cells, and their inputs follow the tag
  state's next-state logic by one gate.
* Top bench: every run passes with the same figures.

Merge rank (not changed)
~~~~~~~~~~~~~~~~~~~~~~~~

The merge's rank stage (550 to 800 ps at placement, runs/placement.rst) was
also restructured in a working copy, with pairwise compares registered in
the compare stage and one-hot selection. Its proof of equivalence with the
frozen module, a two-copy miter with different register encodings, had not
ended (PDR and k-induction runs of up to 45 minutes) when the netlist was
frozen, so the merge is unchanged in the freeze and the working copy was
neither benched here nor laid out.

The proof ended after the freeze, by a chain of three equivalence steps
through two intermediate designs (8,245, 7,397 and 6,791 points proved),
with a direct bounded check of depth 3 from reset; the working copy passed
the top bench with the frozen figures. By logic depth, with u_merge
synthesized alone for 520 ps, its worst path went from 618 to 504 ps, but
in the project's synthesis at 800 ps its new hold-count registers read 690
to 734 ps, no better than before. It stays out: the netlist is frozen, and
the 1.25 GHz revision may change only sizes, thresholds, buffers and
places. Its paths meet at 1.20 GHz; at 800 ps two of the five worst are in
the merge (see below).

Dispatch ready rule (``top_dispatch``, ``top_tags``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the sign-off miss from ``disp_valid`` and ``disp_branch`` to
``disp_ready`` (-23.3 ps on the layout of ec0b769), which would be about
33 ps worse at 800 ps. Ten restructures of the same function were
synthesized and none helped, because synthesis rebuilt the cone and its
estimate of the port path was about 135 ps too kind. The path from the
free-tag registers through their popcount to the same register had +35 ps
at sign-off and about +2 ps at 800 ps.

The rule now reserves room for an accepted group as for a full group of
eight branches and eight loads, so only ``disp_valid[0]`` (the accept) and
registers reach ``disp_ready``. The free-tag counts are registered a cycle
ahead as the popcount of the free and released tags less the tags taken,
a lower bound of the next cycle's free tags in which a tag freed by a kill
counts one cycle late. The Interfaces document states the new promise.

* Throughput, top bench workload: 8,000 to 7,948 dispatches and 7,994 to
  7,940 frees per 1,000 cycles (goal 7,900). Over seeds 0 to 9 of the
  workload, 7,916 to 7,964 dispatches. Reserving for a full group without
  counting the released tags gave 7,880, under the goal.
* Models (``make -C model``): the pipeline model takes the new rule and a
  new check that ``disp_ready`` returns two cycles after the window
  drains. Tag model 347,376 states (7 s), pipeline model 381,322 states
  (27 s), no error, and all 17 seeded faults found, three of them new (the
  count keeps the dispatch stage's take, nothing is reserved for the
  accepted group, the count is refreshed only with a group in the
  dispatch stage).
* Bench: the reference model's ready check now states the new promise;
  the previous RTL fails it in 5 of 12 runs, and the new RTL passes all.
* Synthesis, paths into ``disp_ready`` by logic depth at 800 ps:
  ``disp_valid`` +111 to +187 ps, ``disp_branch`` and ``disp_load`` no
  longer reach it, the new ``free_left`` registers +279 ps, bank room +68
  ps (the worst).

Threshold budget
----------------

With the three RTL changes and the new pins, the top routed at +10.6 ps
(flow figures) but at 16.0% SLVT: 13.9% after placement, and 16.1% after
the setup repair behind the clock tree, whose margin was 40 ps. Each
repair may swap thresholds as freely as it sizes or buffers. The top's
repairs now run twice, first with threshold swaps barred (sizing and
buffering only), then with them, so a lower threshold goes only to the
paths that the first pass left short, and the margin behind the tree is
20 ps, since with no repair at global route the extracted setup came out
within a few picoseconds of the placement estimate. From the same netlist:

=======================  ==========  ===========  ==========  ======  ========
Run                      Placement   Clock tree   Routed      Cells   WNS ps
=======================  ==========  ===========  ==========  ======  ========
free swaps, margin 40    13.9%       16.1%        16.0%       86,419  +10.6
swaps last, margin 40    11.3%       15.5%        15.4%       86,830  +17.2
swaps last, margin 20    11.3%       14.6%        14.5%       87,696  +11.8
=======================  ==========  ===========  ==========  ======  ========

The routed repair of the last run took setup from +17.8 to +11.8 ps to mend
4.5 ps of hold at FF, with 1,192 cells changed. Its worst endpoints are the
resolution port's new decode registers (``u_resolve.kill_match_q``,
``kill_same_q``, ``br_hot_q``), behind the 65% input delay.

The router's own power recovery on the routed database (``repair_timing
-recover_power``) changed no cell, with or without matched footprints, and
is not used.

Port buffers
------------

A ``--only slack,electrical`` run on the layout of commit 9d309ac passed
setup at +6.0 ps and hold at +9.7 ps, but failed the electrical check's
port buffers on ``res_ld_valid[0]`` and ``rst_n``: the timing-driven global
placement's repair had taken their lone buffers out. The top now keeps a
buffer at every port through its repairs, from global placement on. On the
rebuilt layout both ports have their buffer and no slew or load limit is
broken.

The freeze layout
-----------------

The netlist freeze is commit 83941df. Both levels were rebuilt from it
(``make final-bank views-bank final-top``); the bank's DEF is byte for
byte the one of its earlier passing runs. Stage by stage, in the top's own
cells (taps and fill left out):

===============  ======  =====  =======
Stage            Cells   SLVT   Buffers
===============  ======  =====  =======
synthesis        65,351  n/a    375
placement        84,854  5.3%   18,978
clock tree       87,950  12.3%  22,238
detailed route   89,081  12.3%  21,406
===============  ======  =====  =======

The routed top's 23,369 buffers and delay cells (hold cells included) are,
by the name their step gives them: 15,677 from setup repair's rebuffering
(``rebuffer``), 3,623 hold cells, 2,028 for slew and load, 463 for wire
length, 644 at the ports, 581 in the clock tree and 346 in the scan enable
tree. Synthesis times the top with ideal wires, and most of the top's nets
run across the 312 um band or down the channels to the banks (the dispatch
writes alone are 105 wires to each bank, 840 in all), so the repeaters are
wire repeaters rather than logic fixes. The growth from synthesis is 23,730
cells (36%), against 35,000 to 42,000 (57% to 68%) before.

Flow figures of the routed top: setup +10.3 ps at SS, hold +23.5 ps at SS
and +8.9 ps at FF, no failing endpoint, no slew or load violation, no router
violation, 187 tracks of global-route overflow on 186 gcell edges, all
resolved by detailed routing (the router's congestion report, drawn in
doc/images/rob_top_congestion.png, lists 177 tracks on 156 edges).

Flat timing of both levels (``make flat-timing CHECK_STAGE=final``, every
bank's own netlist and parasitics): func setup +7.3 ps at SS, hold +19.1 ps
at SS and +3.3 ps at FF; shift setup +392.8 ps, hold +3.3 ps at FF.

The clock report (``make clock-report CHECK_STAGE=final``) gives the top's
own ``clk`` registers 356.4 to 372.6 ps of insertion at SS (16.2 ps of
spread; 214.5 to 231.9 ps at FF), the banks' registers 16.5 ps earlier on
average at SS (11.4 ps at FF, budget 30), and ``ring_clk`` 10.8 ps of
spread. On each bank interface the mean capture side sits between 27.8 ps
before and 23.8 ps after the mean launch side at SS (``bc_`` out worst at
-27.8 ps, ``cand_`` in worst at +23.8 ps). The top's registers spread well
under 60 ps, so the tree is kept as built; the first pass's 171 to 404 ps
counted the ``ring_clk`` registers and the clock gates' pins with the
registers.

The same layout timed at 800 ps (``CORE_PERIOD_PS=800``, flat timing, not a
sign-off) is the starting gap of the 1.25 GHz ECO: setup -23.0 ps at SS
(TNS -1,136 ps), hold +19.1 ps at SS and +3.3 ps at FF. The worst paths run
from ``u_dispatch.report_tag_q`` into the write registers' load masks and
through the merge's rank and held registers:

Setup at SS, 800 ps, flat
~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===============================================  ========
Start                                    End                                              Slack ps
=======================================  ===============================================  ========
u_dispatch.report_tag_q[19]$_SDFF_PP0_   u_dispatch.bank_port[1].load_mask_q[21]$_DFF_P_  -23.0
u_dispatch.report_tag_q[19]$_SDFF_PP0_   u_dispatch.bank_port[7].load_mask_q[21]$_DFF_P_  -22.9
u_dispatch.report_tag_q[19]$_SDFF_PP0_   u_dispatch.bank_port[4].load_mask_q[21]$_DFF_P_  -22.7
u_merge.arrival[6].record_q[65]$_DFF_P_  u_merge.held_base[4][2]$_DFF_P_                  -19.8
u_merge.rank_cross[6][5]$_DFF_P_         u_merge.free_lsq[1]$_SDFF_PP0_                   -19.6
=======================================  ===============================================  ========


Sign-off of the freeze
----------------------

``signoff run signoff/rob_bank.toml`` and then ``signoff run
signoff/rob_top.toml --record`` on the layouts of commit 83941df:

.. code-block:: text

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check passed against the bank's run on the same GDS,
and its ``record`` wrote 17 figures to runs/signoff.csv. Worst slack of each
mode and corner, in ps:

========  ======  ========  =======  ========  =======
Mode      Corner  Bank      Bank     Top       Top
                  setup     hold     setup     hold
========  ======  ========  =======  ========  =======
func      SS      +69.4     +21.3    +8.3      +23.6
func      TT      +163.2    +14.9    +80.9     +15.1
func      FF      +195.6    +9.2     +117.6    +8.6
shift     SS      +4,720.7  +21.3    +401.6    +23.6
shift     TT      +4,783.3  +14.9    +533.3    +15.1
shift     FF      +4,816.6  +9.2     +603.7    +8.6
========  ======  ========  =======  ========  =======

==========================  =====================  ========================
Figure                      Bank                   Top
==========================  =====================  ========================
power at the workload       24.6 mW (SRAMs 17.2)   226.7 mW (banks 196.8)
static IR drop              1.25%                  0.88%
clock latency, skew         177 ps, 15.5 ps        338 ps, 18.6 ps
clock slew at registers     27.4 ps                32.7 ps
DRC                         0 judged markers       0 judged markers
                            (19,704 in rules       (136,228 in 16 rules
                            stock blocks break)    stock blocks break)
==========================  =====================  ========================

The DRC deck ran on 173 of the top's 864 windows, as the command draws
them. The five worst paths of each level, setup at SS and hold at FF, in
the functional mode:

rob_bank, setup at SS
~~~~~~~~~~~~~~~~~~~~~

========================  =======================================  ========
Start                     End                                      Slack ps
========================  =======================================  ========
bc_br_tag_q[6]$_DFF_P_    u_entry.entry[5].eligible_q$_SDFF_PP0_   +69.4
bc_kill_tag_q[3]$_DFF_P_  u_entry.entry[35].eligible_q$_SDFF_PP0_  +75.7
wr_entry_q[1]$_DFF_P_     u_entry.entry[44].eligible_q$_SDFF_PP0_  +83.3
bc_kill_tag_q[3]$_DFF_P_  u_entry.entry[13].eligible_q$_SDFF_PP0_  +84.9
wr_entry_q[0]$_DFF_P_     u_entry.entry[10].killed_q$_DFF_P_       +85.3
========================  =======================================  ========

rob_bank, hold at FF
~~~~~~~~~~~~~~~~~~~~

========================================  =================================================================  ========
Start                                     End                                                                Slack ps
========================================  =================================================================  ========
bc_br_tag_q[11]$_DFF_P_                   wr_load_mask_q[9]$_DFF_P_                                          +9.2
u_entry.entry[25].load_q[31]$_DFF_P_      u_entry.entry[19].load_q[18]$_DFF_P_                               +9.3
u_entry.entry[25].nominated_q$_SDFF_PP0_  u_age.side[1].pair_row[2].pair_column[1].stored.row_older$_DFF_P_  +9.4
u_entry.entry[8].load_q[25]$_DFF_P_       u_entry.entry[32].load_q[26]$_DFF_P_                               +9.4
u_entry.entry[25].load_q[25]$_DFF_P_      u_entry.entry[21].load_q[31]$_DFF_P_                               +9.5
========================================  =================================================================  ========

rob_top, setup at SS
~~~~~~~~~~~~~~~~~~~~

==============  ==================================  ========
Start           End                                 Slack ps
==============  ==================================  ========
res_ld_tag[6]   u_resolve.ld_hot_q[56]$_SDFF_PP0_   +8.3
res_br_tag[7]   u_resolve.br_hot_q[59]$_SDFF_PP0_   +8.6
res_ld_tag[3]   u_resolve.ld_hot_q[27]$_SDFF_PP0_   +8.9
res_ld_tag[19]  u_resolve.ld_hot_q[116]$_SDFF_PP0_  +9.0
res_br_tag[14]  u_resolve.br_hot_q[80]$_SDFF_PP0_   +9.2
==============  ==================================  ========

rob_top, hold at FF
~~~~~~~~~~~~~~~~~~~

=========================================  =========================================  ========
Start                                      End                                        Slack ps
=========================================  =========================================  ========
ring_in_data[24]                           u_ring.ring_out_data[24]$_SDFF_PP0_        +8.6
u_merge.free_entry[37]$_SDFF_PP0_          u_merge.free_entry[1]$_SDFF_PP0_           +9.4
u_dispatch.res_alloc_entry[56]$_SDFF_PP0_  u_dispatch.res_alloc_entry[54]$_SDFF_PP0_  +9.7
u_merge.rank_record[10][33]$_DFF_P_        u_merge.rank_record[8][33]$_DFF_P_         +9.8
u_dispatch.res_alloc_entry[38]$_SDFF_PP0_  u_dispatch.res_alloc_entry[39]$_SDFF_PP0_  +10.2
=========================================  =========================================  ========

