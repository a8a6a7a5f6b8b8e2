First full pass
===============

Both levels went from synthesis through clock tree, routing, fill and GDS,
and each had a whole sign-off run in both modes (func and shift) at SS, TT
and FF. The layouts come from commit f7be74e: the bank was routed at 19:30
and the top at 19:47 on 2026-12-20. The stage reports are
``reports/.../5_route.txt`` of each level, written by
``flow/common/stage_report.tcl``.

Routed stage
------------

========  ========  =======  ========  ========  ===========  ======  =========
Level     Setup SS  TNS SS   Hold SS   Hold FF   Router DRC   Cells   Cell um2
========  ========  =======  ========  ========  ===========  ======  =========
rob_bank  +62.4 ps  0        +21.5 ps  +9.2 ps   0            19,517  2,968
rob_top   -8.2 ps   -8.2 ps  +23.0 ps  +9.0 ps   0            97,955  12,098
========  ========  =======  ========  ========  ===========  ======  =========

The bank's tree has 156 to 214 ps of insertion at SS and 58 ps of spread
across all sinks, SRAM clock pins included (the SRAMs hang on the register
tree, not on a separate macro tree). The top's registers see 171 to 404 ps,
and with the banks' registers 320 to 405 ps: the top's tree was balanced
against the insertion delay in the bank's timing view. The clock report
(``make clock-report CHECK_STAGE=final``) puts the banks' registers within
3.5 ps at SS and 2.8 ps at FF of the top's mean arrival.

Global routing of the top left 161 tracks of overflow on the 60 um band,
which detailed routing resolved with no violation.

Sign-off
--------

The bank's whole run (``signoff run signoff/rob_bank.toml``) passed every
check it judges, with these figures:

=========================  ==========================
Figure                     Value
=========================  ==========================
setup slack, SS func       +69.4 ps
hold slack, FF             +9.2 ps
clock skew, latency        15.5 ps, 177 ps
clock slew at registers    27.4 ps (limit 60)
power at the workload      24.6 mW, 17.2 of it SRAM
static IR drop             1.25% (limit 1.5)
DRC                        0 (19,704 markers in rules that stock blocks
                           break too, not judged)
mutants, coverage          100%, 100% of lines and branches
=========================  ==========================

A third whole run, with the configuration corrected and the pending list
holding only what fails, gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, goals and faults
had nothing to judge. Its figures are recorded in ``runs/signoff.csv``.

The first two whole runs failed only on their own configuration: the
scan ports' budget in the bank's sign-off file still held the broadcast
wire (0.70 ns) after the SDC had taken the scan pins' own wire (0.49 ns),
and the pending list still held rows from before layout. Nothing else
failed.

The top's whole run failed two checks of its own:

* ``slack``: setup at SS in func misses by 8.9 ps on one endpoint,
  ``disp_valid[6]`` to ``u_dispatch.disp_ready``. The port's 45% budget
  leaves 458 ps, and the ready logic behind the port takes the rest. The
  flat timing of both levels (``make flat-timing CHECK_STAGE=final``) gives
  -7.6 ps on the same endpoint.
* ``electrical``: the banks' ``scan_en`` pins see slews up to 744 ps against
  a limit of 260 ps. The flow had kept timing repair off the leaves of the
  scan enable tree at both levels; at the top those leaves drive bank pins
  across the band. Commit ec0b769 lets repair buffer them at the top; no
  whole run has seen it yet.

The layout of commit ec0b769, built by a clean ``make ci``, was then timed
by ``signoff run signoff/rob_top.toml --only slack,electrical``. The slew at
the banks' ``scan_en`` pins passes there. Setup at SS reads -23.3 ps on 31
endpoints (125 ps in all), the worst from ``disp_branch[3]`` to
``u_dispatch.disp_ready``, and the routed stage report of the same build
-14.9 ps on 7. The ready logic behind the dispatch ports is the cause in
every run, and the repair on the routed database does not close it.

``levels`` waits for a passing bank run on the same GDS, and ``record``
for a whole top run with ``--record``, which takes about an hour here.

Own checks
----------

``make checks CHECK_STAGE=final`` ran on the routed levels of the same
layouts (after commit d33f684, which reads the constraints again once the
tree is built):

================  ==========================================================
Check             Result
================  ==========================================================
check-targets     pass: bank core 61.668 x 92.340 um (1.497:1), 56.2% at the
                  floorplan; channels at most 11.964 um; SLVT 0.5% (bank)
                  and 24.4% (top); top layer M6 and M7
scan-shift        pass: 31 chains through the top, 1,381 or 1,382 flops a
                  bank chain, 1,277 or 1,278 a top chain on clk, 56 on
                  ring_clk; 40,875 flops in all
xprop             pass: every control output of both levels known on all
                  400 idle cycles after reset
flat-timing       fail: func SS setup -7.6 ps (the top's one endpoint),
                  hold +21.5 ps at SS and +9.0 ps at FF
clock-report      pass: banks' registers within 3.5 ps of the top's mean
================  ==========================================================

Each check was seen to fail on a bad input in ``tests/cases`` (``make
checks-cases``). The top's SLVT share of 24.4% meets the specification's
25% but not the plan's 15%, which was meant to leave room for the ECO.

Not run
-------

The 1.25 GHz ECO, the top's whole run on the layout of commit ec0b769, and
a second seed of the DRC deck's windows.
