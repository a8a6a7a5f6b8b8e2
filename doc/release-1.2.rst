Release 1.2
===========

Release 1.2 of gumweed-rob is commit 9c679f9, the next stepping of both
speed bins. Its function at the ports, its pins, floorplan and tops are
release 1.1's. Each bank's two register files now have their read and
write clocks gated by their enables, which takes the bank from 24.6 mW to
18.0 mW at the workload at 1.20 GHz. Its four configurations are signed off with the
release bars, from one clean clone and build folder in which release 1.1's
four configurations passed again (below).

Release 1.1 (commit f7286c3) stays as released, and the same checkout
rebuilds and signs it off again: its RTL, scripts and databases are
unchanged, and ``make release RELEASES=1.1`` runs its four configurations
alone.

Configurations
--------------

==========  ==========  ==============================================  ==================================
Bin         ``clk``     Layout                                          Configurations
==========  ==========  ==============================================  ==================================
1.20 GHz    833.3 ps    the gated bank; the frozen top, streamed again  ``signoff/rob_bank_gated.toml``,
                        with the gated bank                             ``signoff/rob_top_gated.toml``
1.25 GHz    800 ps      the same gated bank, views at 800 ps; the top   ``signoff/rob_bank_gated_1250.toml``,
                        after its ECO round 3, streamed again           ``signoff/rob_top_gated_1250.toml``
==========  ==========  ==============================================  ==================================

What changed and why
--------------------

Release 1.1's sign-off runs showed the register files drawing 6.6 mW each
of Liberty power at the workload, about half of it on cycles with no
access, because their clock pins saw the core clock on every cycle. The
requirements ask for clock gating throughout, and these clocks were the
only ungated ones. The plan and its review are in Clocks, resets and test
and in the Design review (rows G1 to G8).

* The RTL change is one patch, ``eco/macro_clock_gates.patch``, which
  ``make`` applies to a copy of release 1.1's RTL in ``build/eco/rtl``.
  ``rob_sram_64x64`` gets a ``rob_clock_gate`` on each port, enabled by
  ``ren`` or ``wen`` and held open by ``scan_en``, and ``bank_record`` and
  ``rob_bank`` pass ``scan_en`` down to it. The designs
  ``rob_bank_gated`` and ``rob_top_gated`` name the copy, so the benches,
  coverage, mutants, gate simulation and the ``rtl`` check run on it.
* The ECO stage (``flow/eco/gate.tcl``, ``make gate-bank``) adds the four
  gates to release 1.1's routed bank behind each macro's own clock buffer,
  as ``ICGx8DC_ASAP7_75t_L`` (the wrapper's ``ICGx1`` cannot drive the
  macro's 25 fF clock pin). No placed cell moved, 12 nets were routed
  again, and the router left no violation. The register tree keeps its
  loads, so register clocks moved by 0.27 ps at most and the port views by
  1.0 ps at most. The macro clocks are 10 to 12 ps later at FF, within the
  plan's 15 ps, and the write port's hold went from +27.4 ps to +16.1 ps.
* The ECO netlist is proved equal to the patched RTL, and the patched RTL
  to release 1.1's with the intended gates written into release 1.1's
  reference, every register paired (the tool notes' equivalence runs).
* Each top is its bin's released layout, whose DEF file the top's
  configuration names itself, with the gated bank's abstract, views and
  GDS. Its power takes each bank's power from the gated bank's own run at
  that clock.
* New checks: the clock arrivals and port views against release 1.1
  (``make gate-clocks``), each register-file clock edge against its port's
  access on both benches' workloads (``make macro-clocks``), and the clock
  report's list of the 32 register-file clock pins.
* ``make signoff`` and ``make release`` run both releases (``RELEASES``)
  and assemble every hand-off set again after the runs.

Sign-off runs
-------------

The installed ``signoff`` command (version 1.6d) is the sign-off. Slack is
setup at SS and hold at FF, with 5% OCV and 25 ps of setup and 8 ps of
hold uncertainty. The runs were made in one clean clone with an empty
build folder (2026-12-22). ``make release RELEASES=1.1`` at commit
f95d5f2 rebuilt both levels, the top's ECO rounds and release 1.2's ECO
stage from committed files, passed the project's checks at
``CHECK_STAGE=final`` and ``eco3``, and ended with four SIGNOFF PASS
verdicts with the release bars (113 minutes), on the DEFs of release 1.1.
In the same clone and build folder, ``make release RELEASES=1.2`` at
9c679f9, which differs from f95d5f2 only in the recorded sign-off figures
of the four new configurations and a comment, rebuilt nothing, passed the
project's checks at ``CHECK_STAGE=gated`` and ``gated1250`` with release
1.2's own (the clock and view comparison, the port clock check on both
benches, and both equivalence proofs), and signed off three configurations
in 34 minutes. The fourth run, ``rob_top_gated_1250``, stopped at its start
because the machine's disk was full (an older build folder), so make ended
with an error. Once space was freed, that run was made again in the same
clone with the command and options that ``make release`` gives it
(``signoff run signoff/rob_top_gated_1250.toml -j 14 --release``, 31
minutes), and ``make handoff`` assembled the sets after it. The verdicts,
all with the release bars:

===================  =======================  ========  =======  ====================  ========
Configuration        Verdict                  Setup SS  Hold FF  IR drop               Power
===================  =======================  ========  =======  ====================  ========
rob_bank_gated       SIGNOFF PASS, 30 checks  +69.2 ps  +9.2 ps  0.77%                 18.0 mW
rob_top_gated        SIGNOFF PASS, 30 checks  +8.3 ps   +8.6 ps  0.65% VDD, 0.63% VSS  173.9 mW
rob_bank_gated_1250  SIGNOFF PASS, 30 checks  +35.9 ps  +9.2 ps  0.79%                 18.6 mW
rob_top_gated_1250   SIGNOFF PASS, 30 checks  +4.4 ps   +8.6 ps  0.67% VDD, 0.65% VSS  179.8 mW
===================  =======================  ========  =======  ====================  ========

Release 1.1's runs in the same clone gave its figures again: +69.4 and
+8.3 ps of setup and +9.2 and +8.6 ps of hold at 1.20 GHz, +36.1 and
+4.4 ps and +9.2 and +8.6 ps at 1.25 GHz, 24.6, 226.7, 25.5 and 234.8 mW.

Power
-----

Power by group at the workload at SS, from the sign-off runs (mW). The
figures of the saving are estimates on the register file's abstract model,
whose Liberty charges every clock edge in full; a compiled SRAM gates much
of its own clocking with its enables, so its saving would be smaller.

==============  ========  ========  ========  =========  =============
Configuration   Total     Macros    Clock     Leakage    Release 1.1
==============  ========  ========  ========  =========  =============
bank, 1.20 GHz  18.00     10.60     2.60      0.32       24.60
bank, 1.25 GHz  18.58     10.87     2.71      0.32       25.46
top, 1.20 GHz   173.87    144.01    6.05      1.35       226.66
top, 1.25 GHz   179.80    148.67    6.30      1.39       234.83
==============  ========  ========  ========  =========  =============

The macros' group of a bank is its two register files (3.30 mW each of
Liberty power at 1.20 GHz, 6.60 mW in release 1.1) and the specification's
2.0 mW allowance for each. At the top it is the eight banks. Every other
group is as in release 1.1. The saving is 26.8% for the bank and 23.3% for
the top at 1.20 GHz, and 27.0% and 23.4% at 1.25 GHz.

Hand-off
--------

``make handoff`` built release 1.2's sets in
``build/handoff/release-1.2/1200`` and ``1250`` after the runs, and
assembled release 1.1's again. Each of the eight sets' ``signoff.txt``
says SIGNOFF PASS with the release bars.

==========  ========  ========  ================================================================
Bin         Level     File      SHA-256
==========  ========  ========  ================================================================
both        rob_bank  DEF       94c57add5825b781f9ec72d637858346ebbeb34d3c9757310a31370505b698c5
both        rob_bank  netlist   52cf84634babf9b9f9e16b78295e3ab19ef4cd57c5d2399ab343542510e13d1b
1.20 GHz    rob_top   DEF       9c7743d1c6a455066bee3f9ba6cabe2c62a4a5ca0fe23c7998f4015f7bb9b9c4
1.25 GHz    rob_top   DEF       bc7cb97cac4feac7937ff7a5ac09ea20bc763f3587ced894c65e3c3076e0b80a
==========  ========  ========  ================================================================

The tops' DEFs and netlists are release 1.1's. The gated bank's DEF and
netlist were the same in the working build and in the clean clone.

Open
----

* The merge's rank stage was not restructured in the freeze, the top is
  about twice its planned size, and no scan test patterns or fault
  coverage were made, as in release 1.1.
* The top's surviving mutant rests on two proofs combined by an argument
  (runs/mutants.rst). The gated bank's one survivor, a write gate's enable
  held at 1, is caught by the port clock check and not by the bank bench,
  which the lock holds.
