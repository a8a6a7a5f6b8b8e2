# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz, to be raised to 1.25 GHz
by a timing ECO.

![rob_top placed](doc/images/rob_top_placed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run in both modes at SS, TT and FF. The bank is signed off
at 1.20 GHz: `signoff run signoff/rob_bank.toml` gave SIGNOFF PASS on the
bank laid out from commit f7be74e, whose RTL and flow are unchanged since.
The top misses setup by 8.9 ps on one port path and has the open items
listed below. The 1.25 GHz ECO has not started.

## Targets

Figures come from the whole sign-off runs of 2026-12-20 on the layouts built
from commit f7be74e (bank routed at 19:30, top at 19:47), and the benches
from commit f68d4b7, unless the row says otherwise. Slack is at SS, 0.63 V,
100 C with 5% OCV and 25 ps of setup uncertainty; hold is at FF with 8 ps.
[runs/runs.rst](runs/runs.rst) tables every run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.20 GHz (833.3 ps) | bank +69 ps; top -23.3 ps on 31 endpoints (missed; -8.9 ps on one in the whole run of f7be74e's layout) | bank whole run; top `--only slack,electrical` on ec0b769's layout |
| Core clock after the ECO | 1.25 GHz (800 ps) | not started | |
| Hold | no violation, FF | bank +9.2 ps; top +9.0 ps | whole runs; top from its routed stage report |
| Dispatch rate | at least 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Free rate | at least 7,900 per 1,000 cycles | 7,994 | bench `workload` |
| Resolution to free | at most 9 cycles | 8 (workload), 9 (operation accepted with its resolution) | bench `workload`, `latency` |
| SLVT share | at most 25% of cells | bank 0.5%, top 24.4% | `make checks CHECK_STAGE=final` |
| Partition utilization, outline | 56%, rectangular 1.5:1 | 56.2% at 1.497:1 at the floorplan; 60.8% routed | check-targets, bank sign-off |
| Channels between partitions | at most 12 um | 11.964 um | check-targets |
| Routing layers | M1 to M6 bank, M1 to M7 top | M6 and M7, router violations 0 | whole runs |
| Static IR drop | 1.5% a level | bank 1.25% | bank sign-off (top: see below) |
| Bank select-and-update | one cycle | one-cycle loop; bank meets timing | bank sign-off |
| Block size | about 280,000 placed cells | about 254,000 (bank 19,517, top 97,955 with taps) | routed stage reports |

## Status

Closed:

- the specification ([doc/index.rst](doc/index.rst)), with the port contract in
  [doc/interface.rst](doc/interface.rst) and the review table in
  [doc/design_review.rst](doc/design_review.rst);
- the Murphi models of the tag protocol and the dispatch pipeline
  (`make -C model`);
- the RTL of both levels, and RTL freeze (below);
- the reference model and both self-checking testbenches (top 12 runs, bank
  7), passing in Verilator and in the simulator; coverage 100% of lines and branches at both
  levels, mutants 30 of 30 (bank) and 28 of 30 (top);
- synthesis, floorplan, scan, clock tree, routing, fill and GDS of both
  levels, the bank's views and the hand-off sets (`make handoff-bank
  handoff-top`);
- equivalence of both routed netlists to the RTL, in CI;
- the project's own checks: outline and utilization, channels, SLVT share,
  routing layers, scan shift through all 31 chains, the four-state run, flat
  timing across the levels and the clock report (`make checks`).

Open, each with its figure in [signoff/pending](signoff/pending):

- top setup at SS: -23.3 ps on 31 endpoints, worst from the dispatch ports
  to `u_dispatch.disp_ready`, on the layout of commit ec0b769 (the whole run
  on the layout of f7be74e read -8.9 ps on one endpoint, and flat timing of
  both levels -7.6 ps on the same one);
- the top's slew on the banks' `scan_en` pins failed the whole run of
  f7be74e's layout and passes on ec0b769's (`--only slack,electrical`);
- the top's `levels` and `record` checks, which need the bank's passing run
  on the same GDS and a whole top run with `--record` (about an hour);
- the 1.25 GHz ECO and its sign-off configurations.

## RTL freeze

The RTL is frozen at commit 656b9dc, the last change to `rtl/`. Every later
RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. The outlines are frozen with it:

| Outline | Size um | Area um2 |
| --- | --- | --- |
| bank core | 61.668 x 92.340 | 5,694.4 |
| bank die | 62.100 x 92.880 | 5,767.8 |
| top die | 312.336 x 267.840 | 83,656.1 |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks at both levels, synthesizes both levels,
takes them through detailed routing, runs the sign-off command's early checks
on each placed DEF, holds the placed and routed levels to the floorplan, scan
and CI targets (`scripts/check_floorplan.tcl`, `scripts/check_layout.tcl`),
and proves both routed netlists equal to the RTL. `.ci/run` installs what it
needs and calls it.

Other targets: `make synth`, `make handoff-bank handoff-top`, `make
pictures`, `make checks`, `make -C model` (the protocol models; needs
Debian's `rumur`), and `make signoff` (every level, then the sign-off
command, bank first).

The project needs:

- `signoff`, the installed sign-off command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools listed
  with their versions, and the step each runs, in
  [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

The build folder `build/` is a link to a folder outside the checkout.
