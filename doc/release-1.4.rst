Release 1.4
===========

Release 1.4 of gumweed-rob is the next stepping of the 1.20 and 1.25 GHz
bins, with two faults of the top's RTL mended. Its ports, pins, pin order,
outlines, floorplan and power grid are release 1.2's, and its bank is
release 1.2's gated bank, byte for byte. The top is synthesized from the
mended RTL and laid out again with release 1.2's flow, and the 1.25 GHz
top is that layout after its timing ECO rounds.

**Status: signed off.** All four configurations end SIGNOFF PASS. The runs
were made in the working build, the tops' with ``--record``, and not again
with the release bars or in a clean clone; the project's checks pass at both
bins' stages.

Configurations
--------------

==========  ==========  ==============================================  ==================================
Bin         ``clk``     Layout                                          Configurations
==========  ==========  ==============================================  ==================================
1.20 GHz    833.3 ps    release 1.2's gated bank; the top laid out      ``signoff/rob_bank_gated.toml``,
                        again, streamed with the gated bank             ``signoff/rob_top_gated.toml``
1.25 GHz    800 ps      the same gated bank, views at 800 ps; the top   ``signoff/rob_bank_gated_1250.toml``,
                        after its ECO round 2, streamed again           ``signoff/rob_top_gated_1250.toml``
==========  ==========  ==============================================  ==================================

What changed and why
--------------------

Release 1.2's top had two faults, each now mended at its cause and
covered by a test in the top's extra bench (``tb/rob_top_extra_tests.svh``,
``make extra-bench``) that fails on release 1.2's RTL (``make
extra-bench-case``):

* ``top_ring``: a CONFIG write that a core reset overtook before its
  transfer started, or that was taken during a core reset, was turned
  into the reload and reported nowhere, so XFER read 0x0 for good. Such a
  write is now reported as cut: XFER reads 0x4 until the next CONFIG write
  or a ring reset, while the reload still brings the written value to the
  core (Interfaces, Configuration ring, the XFER row gives the window).
* ``top_tags`` and ``top_resolve``: validation took a tag as live in the
  cycle before its report reached ``res_alloc_*``, so a resolution or kill
  in A+2 of a group accepted in cycle A cleared the tag's column and freed
  its carriers. The tag is now new at the port up to A+2, and such an
  input is ignored with ``free_error`` (Interfaces, Resolution). The
  change is at the inputs of the validation registers, off the broadcast
  path.

The top was synthesized from the mended RTL and laid out again with
release 1.2's flow, floorplan and settings, in which two changes were
made (runs/release-1.4.rst):

* Flat timing across both levels read the resolution port's hold at FF at
  -0.2 ps on the first layout, on the two ``kill_same_q`` ends that it
  counts from a bank register clocked 41.6 ps before them. The routed
  repair now pads those two named ends on their short branch
  (``flow/rob_top/hold_ends.txt``): two cells, four nets routed again.
* Flat timing on ECO round 2 found no setup endpoint under the 10 ps
  margin, so the 1.25 GHz top is round 2, and release 1.2's third round,
  which took the old layout's endpoints, is not part of the build.

The gated bank is release 1.2's, rebuilt byte for byte, with its sign-off
runs made again in the same build. The Interfaces, Pipeline, Clocks and
Index documents were corrected in the same release (false statements on
the merge's hold and the reset of the banks, and the conditions of the
nine-cycle bound).

Sign-off runs
-------------

The installed ``signoff`` command (version 1.6d) is the sign-off. Slack is
setup at SS and hold at FF, with 5% OCV and 25 ps of setup and 8 ps of
hold uncertainty. The runs were made in the working build of commit
e3b2fb0 (the layouts, which 011418a and the later commits leave as they
are): the banks' runs first, then again with the release bars
(``--release``), and each top's with ``--record``, which writes its
figures to runs/signoff.csv. Nothing is pending for these four
configurations. The tops' runs were not made again with ``--release``,
and no run was made in a clean clone (Open).

===================  =======================  ========  =======  ====================  ========
Configuration        Verdict                  Setup SS  Hold FF  IR drop               Power
===================  =======================  ========  =======  ====================  ========
rob_bank_gated       SIGNOFF PASS, 30 checks  +69.2 ps  +9.2 ps  0.77%                 18.0 mW
rob_top_gated        SIGNOFF PASS, 29 checks  +11.6 ps  +9.1 ps  0.65% VDD, 0.63% VSS  172.6 mW
rob_bank_gated_1250  SIGNOFF PASS, 30 checks  +35.9 ps  +9.2 ps  0.79%                 18.6 mW
rob_top_gated_1250   SIGNOFF PASS, 29 checks  +2.3 ps   +9.1 ps  0.67% VDD, 0.65% VSS  178.7 mW
===================  =======================  ========  =======  ====================  ========

The tops' runs include ``levels`` (each bank's own run passed, on this GDS
and RTL), ``goals`` (release 1.2's power goals, 181.3 and 187.8 mW, and the
bench's rates) and ``rtl`` and ``equiv``, which prove the final netlist
against the mended RTL. The tops' latency at SS is 353.4 ps at 1.20 GHz
with 20.8 ps of skew, and 353.4 ps with 20.8 ps at 1.25 GHz.

The project's checks of the release recipe passed at both stages
(``CHECK_STAGE=gated`` and ``gated1250``), each with its bad inputs:

====================================  ==================  ==================
Check                                 1.20 GHz            1.25 GHz
====================================  ==================  ==================
flat timing, setup SS / hold FF       +14.8 / +4.5 ps     +9.0 / +4.0 ps
bank registers from the top's mean    16.5 ps (SS)        16.5 ps (SS)
SLVT, top                             12.0%               13.8%
scan chains shifted                   31 (41,448 flops)   31 (41,448 flops)
====================================  ==================  ==================

At the 1.20 GHz stage the recipe's further checks passed too: the gated
bank's clocks and views against the frozen bank, the register-file port
clocks on both benches, the proofs of the gated bank, of the patch and of
the top's netlist (exit 0), and the extra bench with its cases.

Hand-off
--------

``make handoff`` assembles release 1.4's sets in
``build/handoff/release-1.4/1200`` and ``1250`` after the runs. The
DEFs and netlists, which ``make release-sums`` compares with a build:

==========  ========  ========  ================================================================
Bin         Level     File      SHA-256
==========  ========  ========  ================================================================
both        rob_bank  DEF       94c57add5825b781f9ec72d637858346ebbeb34d3c9757310a31370505b698c5
both        rob_bank  netlist   52cf84634babf9b9f9e16b78295e3ab19ef4cd57c5d2399ab343542510e13d1b
1.20 GHz    rob_top   DEF       ae333c762363547d36b9d8d1885b23584545eda81f7529c648d4b546699d5fa9
1.20 GHz    rob_top   netlist   695133fde77e7a0d3e90f3b336b569d4675f31d0f8e31086540b446896ccec8c
1.25 GHz    rob_top   DEF       9c5bdcce64a8249640130aa624dff3f5df4c82715e5f775b8e3a9c6a48614f32
1.25 GHz    rob_top   netlist   3373185a660f4e15577d75e117d56c7515723fb5e7b17498332bd925433a846b
==========  ========  ========  ================================================================

The bank's DEF and netlist are release 1.2's. A clean clone's CI run of
e3b2fb0 built the 1.20 GHz top's DEF byte for byte.

Open
----

* The tops' runs were not made again with the release bars, and no clean
  clone ran ``make release RELEASES=1.4``, for lack of time. Nothing is
  pending for the four configurations.
* The 1.25 GHz top's setup at sign-off is +2.3 ps (release 1.2's +4.4 ps)
  and flat timing's hold at the resolution port is thin (+4.5 and +4.0 ps
  at FF), resting on the two named hold pads.
* A core reset that cuts a reload also sets XFER[2] and clears XFER[0],
  as in release 1.2; the Interfaces document says so, and no test covers
  it. A resolution of a new tag in the cycle in which an older kill makes
  it draining is not tested either (the reference model gives
  ``free_error``).
* Release 1.3's 1.30 GHz rules are outside the build and CI (they run at
  f81141f); on the mended RTL they lay out a top at -88.3 ps of setup.
* CI took 52 minutes beside the tops' sign-off runs, over its 30-minute
  aim, and was not timed alone.
* As in release 1.2: the merge's rank stage was not restructured, the top
  is about twice its planned size, no scan test patterns or fault coverage
  were made, and the top's surviving mutant rests on two proofs combined
  by an argument.
