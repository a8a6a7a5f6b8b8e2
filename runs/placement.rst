First placement of both levels
==============================

Both levels were placed on their designed floorplans with scan flops swapped
in and chains stitched, clock gates present, and timing repaired during
placement (run ``ci`` of commit 237caa0, ``make place-bank place-top``).

========  ======  =======  ======  ===========  ========  ==========
Level     WNS ps  TNS ps   Util.   Cells        Overflow  SLVT share
========  ======  =======  ======  ===========  ========  ==========
rob_bank  -5.9    -11.7    58.5%   18,631       2         1.9%
rob_top   0.0     0.0      75.4%   83,894 (1)   48,250    25.1%
========  ======  =======  ======  ===========  ========  ==========

(1) The top's own cells, taps excluded; the banks are placed as blocks.

Both levels meet the stage's target of a worst slack no worse than -42 ps.
The bank's two failing endpoints are ``scan_out`` ports in functional mode.
The locked 50% scan budget leaves about 108 ps from the last scan flop's
clock to the port, which a scan flop with only a QN output does not meet.
Every register-to-register path of the bank meets.

Two results are not acceptable as they stand:

* The top's north band overflows at global route (48,250 tracks in this run,
  71,597 in an earlier one on the same floorplan). The record
  ``north-band`` gives the cause and the fix.
* Timing repair at placement swapped the top to 25.1% SLVT, over the
  specification's 25% and far over the 15% that the plan keeps at 1.20 GHz
  to leave room for the ECO. Synthesis gave 2.3%. The repair must be held to
  a Vt budget, and the long top paths that drive it (the free-tag list
  selection, the merge's rank stage and the validation ahead of the
  broadcast wire) shortened in the RTL.

Paths that set the top's slack at placement, all logic rather than wire:
``u_tags`` free-tag list selection (740 to 860 ps of logic),
``u_merge`` rank counting and selection (550 to 800 ps), and the broadcast
validation from ``u_resolve`` to the banks' ``bc_`` pins (300 to 460 ps,
against the plan's 150 ps).
