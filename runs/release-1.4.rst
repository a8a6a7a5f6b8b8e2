Release 1.4: the mended top laid out again
==========================================

Two faults in the top's RTL were mended at 5766f49 (XFER after a CONFIG
write that a core reset overtakes, in ``top_ring``; a tag resolved or
killed in the cycle before its report, in ``top_tags``). The top was then
synthesized and laid out again with release 1.2's flow, floorplan and
settings, and the 1.25 GHz top taken from it by the ECO rounds. The bank
is release 1.2's gated bank, rebuilt byte for byte. Every figure below
comes from the working build of the commit named, on this machine, with
the top's flow at 4 cores.

Tests of the two faults
-----------------------

The top bench is locked, so the tests stand in
``tb/rob_top_extra_tests.svh``, spliced into a copy of the locked bench
(``make extra-bench``). ``make extra-bench-case`` takes each fix back by a
patch and requires its test to fail:

==================  =====================================================  ===========================================
Test                Old RTL (fix taken back)                               Mended RTL
==================  =====================================================  ===========================================
``xfer_overtaken``  BENCH FAIL: ``write of 2, core reset 2.826 ns after    BENCH PASS, 4,710 cycles
                    the edge that took it: XFER 0000, expected 4``, and
                    the same for 8.1 ns and the write taken in reset
``new_tag_port``    BENCH FAIL: ``slot 0 frees entry 128 (op 66) while     BENCH PASS, 3,134 cycles
                    an older branch or load is unresolved`` (A+10)
==================  =====================================================  ===========================================

The locked bench's twelve runs pass on the mended RTL, with the same
figures (7,948 dispatches and 7,940 frees per 1,000 cycles, 8 cycles from
resolution to free), and so do mutants (29 of 30, 20 of 20 in control
logic) and coverage (100% of lines and branches), by ``signoff run
signoff/rob_top.toml --only lock,design,bench,mutants,coverage``.

First layout
------------

Synthesis gave 64,601 cells, 8,318 of them registers (release 1.2's
netlist had 65,343). The routed top (the working tree of 5766f49 with the
make rules that e3b2fb0 commits, less the named hold ends) read +13.1 ps of setup at
SS and +5.4 ps of hold at FF in the router's extraction, 86,378 cells,
11.96% SLVT, no router violation. The 1.25 GHz rounds took it from
-18.5 ps at 800 ps to +7.7 ps (round 1, 2,672 threshold swaps, 26 resized,
6 moved) and +10.0 ps (round 2, 7 swaps), 13.80% SLVT.

Flat timing across both levels (``make flat-timing``) on this layout:

==============================  ==========  =========  =========================================================
Stage                           Setup, SS   Hold, FF   Worst hold
==============================  ==========  =========  =========================================================
``gated`` (1.20 GHz)            +14.8 ps    -0.2 ps    ``res_br_tag[17]`` to ``u_resolve.kill_same_q[3]``
``eco2``, frozen bank (800 ps)  +10.0 ps    -0.1 ps    the same
==============================  ==========  =========  =========================================================

Only two ends were under 2 ps: ``kill_same_q[3]`` at -0.2 ps and
``kill_same_q[0]`` at +1.4 ps, which the top alone read at +5.4 and
+7.0 ps. Flat timing counts the resolution port's input budgets from the
register nearest the mean of all registers, a bank register clocked at
186.6 ps at FF, while the top's ``kill_same_q`` registers are clocked at
228 ps. Round 2 left no setup endpoint under the 10 ps margin in flat
timing, so the top needs no third round (release 1.2's third round took
the flat-timing endpoints of the old layout, ``flow/eco/round3_endpoints.txt``).

Hold margin of 10 ps (dropped)
------------------------------

The routed repair's hold margin was raised from 2 to 10 ps. The router
inserted 2,308 hold buffers (87,873 cells) and ended at +4.8 ps of hold at
FF, short of its target: ``RSZ-0064`` (unable to repair all hold checks
within margin), and at some ends more hold margin would have cost the
setup margin, where the repair kept 3.6 ps. It was dropped, and the margin
is 2 ps again.

Named hold ends
---------------

The routed repair now pads the two named ends (``flow/rob_top/hold_ends.txt``,
``flow/common/hold_ends.tcl``): one ``BUFx2_ASAP7_75t_SL`` on each end's
shortest path at the pin nearest the end through which every path has at
least 25 ps of setup. ``kill_same_q[3]`` got its pad before the last gate
(``remap69085/A``, 32.0 ps of setup through it), ``kill_same_q[0]`` at its
D pin (27.6 ps). Two cells were added, four nets routed again, and the
router left no violation. The routed top (commit e3b2fb0) read +13.1 ps of
setup and +9.4 ps of hold, 86,380 cells, 11.96% SLVT. Round 1 at 800 ps
took it from -18.5 to +7.7 ps (2,672 threshold swaps), round 2 to +10.1 ps
(7 swaps, 6 resized, 2 moved), hold +8.6 ps at FF, no change to the clock
tree in either round.

The project's checks passed at both of release 1.4's stages, with every
bad input failing as it must (``make ... CHECK_STAGE=gated`` and
``gated1250``, the lists of the release recipe):

================================  ===================  ===================
Check                             1.20 GHz             1.25 GHz (round 2)
================================  ===================  ===================
flat timing, setup SS / hold FF   +14.8 / +4.5 ps      +9.0 / +4.0 ps
bank registers from the top's     16.5 ps earlier SS,  16.5 ps earlier SS,
mean (budget 30 ps)               8.7 ps FF            8.7 ps FF
SLVT, top                         12.0%                (round 2) 13.8%
scan chains shifted               31, 41,448 flops     31, 41,448 flops
gate clocks, views, port clocks,  pass                 run at the 1.20 GHz
proofs, extra bench and cases                          stage only
================================  ===================  ===================

The top's routed netlist is proved equal to the mended RTL by the
equivalence tool (``make equiv-top``, exit 0).

The 1.30 GHz flow on the mended RTL
-----------------------------------

A clean clone's CI run of e3b2fb0 also laid out release 1.3's top from
the mended RTL (``flow/r1300.mk``, the working build did not). It routed
at -88.3 ps of setup at SS and -22.9 ps of hold at FF; the routed repair's
one round made it worse (-192.7 ps) and was undone, and the ECO round with
release 1.3's named hold ends (3 padded, 1 not in the layout) ended at
-7.1 ps and -22.4 ps, 1,166 cells added. Release 1.3 is not released and
does not ship, and its ECO round's hold ends belong to its own layout, so
its rules were taken out of the build and CI; they run at f81141f, where
release 1.3 was judged. The same clone's 1.20 GHz top DEF was byte for
byte the working build's (ae333c76...).

Sign-off runs
-------------

The banks' runs were made first (plain, then again with ``--release``),
then each top's with ``--record``, in the working build of e3b2fb0:

===================  ===================  ========  =======  ============  ========
Configuration        Verdict              Setup SS  Hold FF  IR drop VDD   Power
===================  ===================  ========  =======  ============  ========
rob_bank_gated       SIGNOFF PASS, 30     +69.2 ps  +9.2 ps  0.77%         18.0 mW
rob_top_gated        SIGNOFF PASS, 29     +11.6 ps  +9.1 ps  0.65%         172.6 mW
rob_bank_gated_1250  SIGNOFF PASS, 30     +35.9 ps  +9.2 ps  0.79%         18.6 mW
rob_top_gated_1250   SIGNOFF PASS, 29     +2.3 ps   +9.1 ps  0.67%         178.7 mW
===================  ===================  ========  =======  ============  ========

Against release 1.2's tops (+8.3 and +4.4 ps of setup, +8.6 ps of hold,
173.9 and 179.8 mW), setup is 3.3 ps better at 1.20 GHz and 2.1 ps worse at 1.25 GHz, hold 0.5 ps better, and power 1.3 and 1.1 mW lower. The first 1.25 GHz top run was killed by the
kernel's memory limit 53 minutes in, when a second top run (``rob_top_gated
--release``) and both banks' release runs were started beside it; the
second top run was stopped, and the 1.25 GHz run made again with the same
options. The tops were not run with ``--release``.

A clean clone's ``.ci/run`` of 011418a passed in 52 minutes (3,107 s)
beside the tops' sign-off runs, every check passed and every bad input
failed as it must.

Sign-off runs
-------------

The banks' runs were made first (plain, then again with ``--release``),
then each top's with ``--record``, in the working build of e3b2fb0:

===================  ===================  ========  =======  ============  ========
Configuration        Verdict              Setup SS  Hold FF  IR drop VDD   Power
===================  ===================  ========  =======  ============  ========
rob_bank_gated       SIGNOFF PASS, 30     +69.2 ps  +9.2 ps  0.77%         18.0 mW
rob_top_gated        SIGNOFF PASS, 29     +11.6 ps  +9.1 ps  0.65%         172.6 mW
rob_bank_gated_1250  SIGNOFF PASS, 30     +35.9 ps  +9.2 ps  0.79%         18.6 mW
rob_top_gated_1250   SIGNOFF PASS, 29     +2.3 ps   +9.1 ps  0.67%         178.7 mW
===================  ===================  ========  =======  ============  ========

Against release 1.2's tops (+8.3 and +4.4 ps of setup, +8.6 ps of hold,
173.9 and 179.8 mW), setup is 3.3 ps better at 1.20 GHz and 2.1 ps worse at 1.25 GHz, hold 0.5 ps better, and power 1.3 and 1.1 mW lower. The first 1.25 GHz top run was killed by the
kernel's memory limit 53 minutes in, when a second top run (``rob_top_gated
--release``) and both banks' release runs were started beside it; the
second top run was stopped, and the 1.25 GHz run made again with the same
options. The tops were not run with ``--release``.

A clean clone's ``.ci/run`` of 011418a passed in 52 minutes (3,107 s)
beside the tops' sign-off runs, every check passed and every bad input
failed as it must.
