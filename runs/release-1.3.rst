Release 1.3: the 1.30 GHz bin
=============================

The third bin runs the core clock at 769.2 ps. The 1.20 and 1.25 GHz bins
keep shipping from release 1.2. The bank is release 1.2's routed gated
bank after a timing ECO round at 769.2 ps, and the top is synthesized again
at 769.2 ps from release 1.2's patched RTL and laid out again in the
released floorplan, both as FLOW_VARIANT ``r1300`` of their level
(``flow/r1300.mk``). Every figure below names the make goal that wrote it;
all come from the working build of the commits named in each section, on
this machine, with the bank's runs at 4 cores and the top's at 8.

The released top at 769.2 ps (before)
-------------------------------------

``flow/common/group_paths.tcl`` reads a layout with the constraints read
again at 769.2 ps and the 1.30 GHz bank's views, and gives the worst setup
path at SS and the worst hold path at FF of each group that the plan
judges. On release 1.2's 1.25 GHz top (ECO round 3, extracted parasitics
of the flow), at 769.2 ps:

==========================  ===========  =========  ==================================================
Group                       Setup, SS    Hold, FF   Worst setup path
==========================  ===========  =========  ==================================================
merge rank                  -20.3        10.1       ``u_merge.held_valid_copy[0]`` to ``free_rel_valid[2]``
cycle-0 decode (res)        -7.8         11.7       ``res_br_tag[0]`` to ``u_resolve.kill_match_q[0]``
other resolution registers  -19.0        11.2       ``copy_kill_tag[1]`` to ``ld_draining_at[6]``
dispatch write masks        -8.3         72.1       ``bank_port[4].branch_mask_q[24]`` to ``u_bank_4``
writes and takes to banks   -17.5        65.8       ``u_merge.take_hold[14]`` to ``u_bank_7/take_hold[0]``
broadcast to the banks      -15.9        81.4       ``u_resolve.ld_live_at[27]`` to ``u_bank_0``
lsu output ports            +3.1         83.1       ``u_merge.lsu_exc[46]`` to ``lsu_exc[46]``
free output ports           +47.9        27.7       ``u_merge.free_rel_preg[26]``
whole top                   -20.4        9.9        (TNS -6,260.9 ps)
==========================  ===========  =========  ==================================================

89,081 cells, 12.60% SLVT. The flow's extraction reads the ``lsu_`` outputs
73.6 ps earlier than sign-off does (T4 in doc/design_review.rst), so those
+3.1 ps are about -70 ps at sign-off.

The bank: a timing ECO round at 769.2 ps
----------------------------------------

``make bank-1300`` runs ``flow/eco/round.tcl`` (the top's 1.25 GHz
rounds' script) on the routed gated bank at 769.2 ps, with a setup margin
of 10 ps and hold of 2 ps, and writes the final database, DEF, netlist and
GDS; ``scripts/eco_count.tcl`` counts the change against the gated bank's
DEF (``build/rob_bank/r1300/count.txt``).

=====================================  =========  ========
Figure (router's extraction)           Before     After
=====================================  =========  ========
setup, SS, at 769.2 ps                 -1.9       +10.4
hold, FF                               +9.3       +9.3
setup endpoints failing                1          0
threshold swaps                        --         22
cells added, removed, moved, resized   --         0
nets rerouted, router violations       --         0, 0
SLVT                                   0.45%      0.45%
=====================================  =========  ========

The 22 swaps took cells from RVT to LVT on the paths under the margin; the
first pass reached +10.2 ps and repair had nothing left to do. The round
took 5 seconds. ``make views-bank-1300`` writes the bank's abstract and
one timing view a corner at 769.2 ps, each in a session of its own, and
``make view-periods`` holds each view's minimum period to the clock:

======  ==================  =========
Corner  Minimum period, ps  Verdict
======  ==================  =========
SS      758.834             pass
TT      533.560             pass
FF      419.842             pass
======  ==================  =========

The gated bank's own SS view gave 770.946 ps, which the same check fails
at 769.2 ps; ``make view-periods-case`` shows it failing a copy of the new
SS view set to 771.2 ps.

The top: synthesis and the placed trial
---------------------------------------

``make synth-top-1300`` synthesizes the top at 769.2 ps from release 1.2's
patched RTL, with a model of the gated bank's synthesized netlist timed at
769.2 ps: 65,424 cells (65,351 at 800 ps for release 1.1), 8,318
registers, area 31,606.7 um2; synthesis's own estimate met 769 ps with
11 ps to spare.

``make place-top-1300`` places it in the released floorplan with the
released top's settings and two hooks of ``flow/r1300/``: ahead of global
placement, each ``lsu_`` output port's register and its inverter go
beside the port in the south band and stay there (FIRM) through global
placement and its timing-driven buffering, with their clock gate
``u_merge.u_lsu_gate`` in the middle of them; after it they are released
for legalization, and the chains are stitched as in the released top.
The hook moved 240 cells of 120 ports and the gate. Global placement
first ran with the registers moved after it instead; that found chains of
up to seven buffers that the placer had put on the long wire between each
register and its port, so the hook now works before the placer.

Placed trial at 769.2 ps (ideal clocks, placement wires, scan flops, clock
gates, 5% OCV and 25 ps of uncertainty in), ``groups_3_place.txt``:

==========================  ===========  ==================================================
Group                       Setup, SS    Worst setup path
==========================  ===========  ==================================================
merge rank                  +22.1        ``u_merge.held_valid[5]`` to ``free_exc[34]``
cycle-0 decode (res)        +21.2        ``res_kill_tag[1]`` to ``u_resolve.kill_match_q[3]``
other resolution registers  +16.0        ``res_ld_tag[9]`` to ``u_resolve.ld_hot_q[43]``
dispatch write masks        +84.3        ``bank_port[4].branch_mask_q[1]`` to ``u_bank_4``
broadcast to the banks      +47.2        ``u_resolve.ld_hot_q[11]`` to ``u_bank_4``
lsu registers (D)           +58.6        ``u_core_reset.stage[1]`` to ``u_merge.lsu_valid[1]``
lsu output ports            +247.8       ``u_merge.lsu_lsq[13]`` to ``lsu_lsq[13]``
free output ports           +101.7       ``u_merge.free_valid[5]``
free input ports            +50.3        ``free_credit[3]`` to ``u_merge.credit_cap[2]``
disp input ports            +39.6        ``disp_valid[3]`` to ``u_dispatch.in_size[2]``
whole top                   +8.9         (the flow's placement report)
==========================  ===========  ==================================================

84,426 cells, 14.03% SLVT; global route of the placed top left 142 tracks
of overflow on 137 gcell edges, none short of tracks (the released top:
209 at this band). The merge restructure (T2) was not tried: the merge
rank has +22.1 ps here, the same margin as the rest, so placement shows
no gain for it to bring.

After the tree and at global route
----------------------------------

``make grt-top-1300`` (tree and its repair, then global route):

==========================  ===========  =====================
Group, setup at SS          After tree   Global route
==========================  ===========  =====================
merge rank                  +7.5         -4.4
cycle-0 decode (res)        -13.5        -13.6
other resolution registers  -13.5        -17.9
dispatch write masks        +86.8        +13.2
broadcast to the banks      +29.9        -39.0
lsu output ports            +180.0       +190.3
free output ports           +57.8        +52.4
whole top                   -13.5        -39.0 (TNS -1,171.5)
hold at FF                  -3.0         -11.6
cells                       87,128       87,128
SLVT                        18.18%       18.18%
==========================  ===========  =====================

After the tree only the cycle-0 decode misses (T3): ``res_br_tag[7]`` to
``u_resolve.kill_match_q[1]`` arrives in 176 ps after its 500 ps input
delay, all SLVT, and the register's clock comes 58.3 ps before the tree's
mean arrival, to which the port budget counts (388.5 against 446.8 ps at
SS), while the register's own outputs have 114 ps to spare. For
comparison, the released top read -19.8 ps at global route and +10.3 ps
after its routed repair.

Three attempts at the resolution port
-------------------------------------

Each attempt was routed, taken through the top's timing ECO round
(``flow/eco/round.tcl`` at 769.2 ps, setup repaired to 10 ps and hold to
2 ps) and judged by sign-off's slack check (``signoff run
signoff/rob_top_1300.toml --only slack``); trials ran as variants beside
the committed one (``make final-top-1300 R1300_VARIANT=NAME``, judged with
``-D variant=NAME``).

**Attempt 1, the layout alone** (the released top's settings, the
``lsu_`` registers in the south band). Routed: +2.6 ps of setup and
-4.7 ps of hold at FF in the stage report, no router violation, 88,336
cells, 17.98% SLVT. The round read -4.2 and -10.9 ps, and left -0.0 and
-5.1 ps (261 cells added, 360 resized, 46 threshold swaps). Sign-off:
setup **-12.3 ps** (56 endpoints, 218.6 ps in all) and hold -0.6 ps (2
endpoints), all at the resolution port's inputs, ``res_br_tag[5]`` to
``u_resolve.kill_same_q[1]`` the worst.

Cause, from the paths: the port budgets count from the register nearest
the mean clock arrival at every corner, and that register was
``u_merge.lsu_exc[19]``, behind one of the top's 24 clock gates. The RTL
instantiates ``ICGx1_ASAP7_75t_R``, whose delay grows 2.4 times from FF to
SS (13.2 to 31.9 ps here), against 1.45 times for the tree's LVT
``BUFx12f``. So the gated registers moved against the free ones from one
corner to the other: ``kill_same_q[1]``'s clock came 43.6 ps before the
reference at SS and 45.6 ps after it at FF. The input window lost at both
ends, setup at SS and hold at FF on the same registers, and the round
could only trade one for the other.

**Attempt 2, the clock gates in the tree's threshold.** Ahead of global
placement the 24 gates go from ``ICGx1_ASAP7_75t_R`` to
``ICGx2_ASAP7_75t_L`` (``flow/r1300/gate_size.tcl``), so that the tree is
built on delays that scale like its own. After the tree -8.1 ps (TNS
-17.6 ps, against -13.5 and -85.6 ps), at global route -54.8 ps (TNS
-842.1 ps, against -1,171.5 ps), routed +10.2 ps and +1.2 ps, with 13.73%
SLVT. The round left +3.2 ps and +2.0 ps (87 cells added, 46 resized).
Sign-off: setup **+8.0 ps**, hold **-1.5 ps** at FF (7 endpoints, 5.4 ps
in all), from ``res_kill_tag`` to ``kill_same_q`` and ``kill_hot_q``.
Sign-off read hold 3.5 ps worse than the round. A round with hold
repaired to 6 ps instead took setup to -0.0 ps with 632 added cells and
left hold at +0.0 ps: the worst hold ends are the ends whose setup binds,
so the repair padded elsewhere; it was dropped.

**Attempt 3, hold pads where setup has room.** On attempt 2's routed
database the round pads each end under 6 ps of hold at FF with one SLVT
``BUFx2`` (8.8 ps at FF, 17.7 ps at SS), where the end has 25 ps of setup
or more: 32 pads, 11 ends left. Sign-off: +7.1 ps and -1.6 ps (4 endpoints,
4.3 ps in all). Those four ends, which sign-off reads short and the round
reads at +2.0 to +3.0 ps, are named in ``flow/eco/r1300_hold_ends.txt``.
Taking the cell that drives each one threshold up gave +3.5 ps and -0.6 ps
(one endpoint); the end's setup is set by another bit of the tag compare,
so the slower last stage cost setup too, and that was dropped. Instead
each named end gets a pad where its shortest path still has 25 ps of
setup, on the one compare branch that sets its hold (``res_kill_tag[2]``
into ``kill_same_q[2]`` had +33.0 ps of setup and +3.0 ps of hold, while
``res_kill_tag[4]`` into the same end had -1.5 and +13.5 ps). The round
then left +3.1 ps and +3.0 ps (123 cells added, 46 resized, 0.14% of the
instances), and sign-off's slack check passed: figures below.

The registered decode stage (T3's last resort) was not tried: after
attempt 2 the misses were hold at FF on these inputs, which a stage at the
port would not move, and attempt 3 met both.

The project's checks on the routed levels
-----------------------------------------

``make check-targets scan-shift xprop flat-timing clock-report
view-periods view-periods-case equiv-1300 CHECK_STAGE=r1300`` on the
committed layouts (attempt 3):

==========================  =====================================================
Check                       Result
==========================  =====================================================
outline, channels, layers   pass; top SLVT 12,168 of 88,480 cells, 13.8%; bank 0.5%
scan shift                  pass: 41,448 flops on 31 chains at the top, 4,144 on 3
four-state reset            pass at both levels
views' minimum period       pass: 758.8 ps (SS), 533.6 (TT), 419.8 (FF); the case
                            at 771.2 ps fails as it must
equivalence                 both EQUIVALENT (exit 0): the bank's ECO netlist and the
                            new top's routed netlist against release 1.2's RTL
flat timing, both levels    **FAIL**: setup -20.6 ps at SS (TNS -1,244.7 ps), on
                            ``res_alloc_`` outputs; hold -21.1 ps at SS and -17.0 ps
                            at FF, on ``res_`` inputs; shift setup passes
clock report                **FAIL**: bank registers 35.0 ps before the top's on
                            average at SS, budget 30 ps (release 1.1: 16.5 ps)
==========================  =====================================================

Flat timing counts port budgets from the register nearest the mean of all
registers, the banks' 33,168 included, so banks clocked early pull its
reference early, which sign-off, reading the banks through their views,
does not see. The cause is the gated bank's view: its
``max_clock_tree_path``, the bank's insertion delay to the tree builder, is
now a register file's gated port clock, 202.0 ps at SS against the
registers' 183.4 ps, so the tree clocked each bank about 18.5 ps early. A
trial put one ``BUFx12f_ASAP7_75t_L`` before each bank's clock pin after
the tree (variant ``r1300g``): the repair after the tree then met 628
failing ends into the banks' scan inputs (-46.4 ps) and 76.9 ps of hold
misses with 2,148 hold buffers and 4,190 threshold and size changes, and
the top came to 37.4% SLVT, over the specification's 25%, so the round
refused it. It was dropped; the miss is listed in signoff/pending.

The clean-clone release run
---------------------------

``make release RELEASES=1.3`` in a clean clone of 41f11f5 with an empty
build folder (``/work/rel13``, 2026-12-22) rebuilt every level of every
release; ``make release-sums`` found all twelve of releases 1.1 and 1.2's
DEF and netlist checksums the same as their release notes. The project's
checks at ``CHECK_STAGE=r1300`` failed as in the working build (flat
timing setup -16.0 ps at SS, TNS -526.0 ps; hold -21.3 ps at SS and
-18.5 ps at FF; clock report 36.7 ps), and ``rob_bank_1300`` ended
SIGNOFF PASS with the release bars, 30 checks, with the same figures and
the same DEF and netlist checksums as the working build.

The clone's 1.30 GHz top is **not** the working build's: its DEF is
``be283382...`` against ``f193fc55...``. Its synthesis had another bank
model. The period of the top's synthesis (769.2 ps) was a target-specific
make variable, which make passes on to prerequisites, so when ``make
r1300`` reached the gated bank's synthesis before ``make gated`` did, as in
the working build, the gated bank was synthesized at 769.2 ps in place of
release 1.2's 800 ps (16,924 cells against 17,023), and the bank model and
the top's netlist (65,424 cells against 65,668) followed. ``make release``
builds ``gated`` first, so the clone has release 1.2's gated netlist and a
different top. Commit 5fbbce9 makes the period private to the top's own
targets, so that every order of goals gives the clone's netlists. The
working build's sign-off figures and the recorded row of ``rob_top_1300``
in runs/signoff.csv are therefore of a layout that ``make`` no longer
builds; the clone's top is judged by its own run in that clone (below, or
in the closing note where it had not ended).

In that clone, ``rob_top_1300`` with the release bars, on the clone's own
top layout, passed every check up to its slack and electrical ones and
**failed** both: hold -1.6 ps at FF from ``res_br_valid[0]`` to
``u_resolve.br_hot_q[4]`` (5 endpoints, 3.7 ps in all), the same
resolution-port window as the attempts above, whose named hold ends were
taken from the working build's layout and do not cover this one; and one
pin's slew at SS, 0.3221 ns against the 0.32 ns limit
(``load_slew125495/A``). Both are in signoff/pending. The layout that
``make`` builds from 5fbbce9 is this one, so the named hold ends have to be
taken again from it, and the top signed off and recorded again.
