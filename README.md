# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz, to be raised to 1.25 GHz
by a timing ECO.

![rob_top routed](doc/images/rob_top_routed.png)

Both levels are signed off at 1.20 GHz: on the layouts built from commit
83941df, the netlist freeze, `signoff run signoff/rob_bank.toml` and then
`signoff run signoff/rob_top.toml --record` both ended SIGNOFF PASS.
The 1.25 GHz revision is not signed off. Two ECO rounds have run on both
levels ([runs/eco-1250.rst](runs/eco-1250.rst)); the bank meets 800 ps
without change, and the top's first round took it from -23.0 ps to +2.9 ps
by the flow's own timing, changing 965 of its 89,089 instances (0.06%
added or moved). At sign-off on round 2 the top meets 800 ps with +4.5 ps of
setup at SS and +8.6 ps of hold at FF, and the bank with +36.1 ps; the
items still open are in [signoff/pending](signoff/pending). The top's
1.25 GHz run passed 29 checks and failed only `record`, for want of a run
with `--record`.

## Targets

Figures come from the whole sign-off runs of 2026-12-21 on the layouts built
from commit 83941df (bank run of 02:23, top run of 02:49 with `--record`),
from the project's checks on the same layouts, and from the benches and
mutant run on its RTL, unless the row says otherwise. Slack is at SS, 0.63 V,
100 C with 5% OCV and 25 ps of setup uncertainty; hold is at FF with 8 ps.
[runs/runs.rst](runs/runs.rst) tables every run and
[runs/closure.rst](runs/closure.rst) records how the top was closed.

| Target | Specification | 1.20 GHz | 1.25 GHz | Run |
| --- | --- | --- | --- | --- |
| Core clock | 1.20 GHz (833.3 ps), then 1.25 GHz (800 ps) | bank +69.4 ps; top +8.3 ps | bank +36.1 ps; top +4.5 ps (sign-off runs of round 2, not signed off) | whole runs; `rob_bank_1250`, `rob_top_1250` on round 2 |
| Hold | no violation, FF | bank +9.2 ps; top +8.6 ps | bank +9.2 ps; top +8.6 ps | whole runs |
| Flat timing of both levels | setup at SS, hold at FF | +7.3 ps, +3.3 ps | see core clock | `make flat-timing CHECK_STAGE=final` |
| Dispatch rate | at least 7,900 per 1,000 cycles | 7,948 | same RTL | bench `workload` |
| Free rate | at least 7,900 per 1,000 cycles | 7,940 | same RTL | bench `workload` |
| Resolution to free | at most 9 cycles | 8 (workload), 9 (operation accepted with its resolution) | same RTL | bench `workload`, `latency` |
| SLVT share | at most 25% of cells (plan: 15% at 1.20 GHz) | bank 0.5%, top 12.3% | bank 0.45%, top 12.58% (round 2) | `make check-targets CHECK_STAGE=final` |
| Partition utilization, outline | 56%, rectangular 1.5:1 | 56.2% at 1.497:1 at the floorplan; 60.8% routed | frozen | check-targets, bank sign-off |
| Outline | frozen at RTL freeze | bank die 5,767.8 um2, top die 83,656.1 um2 (goals met) | frozen | whole runs |
| Channels between partitions | at most 12 um | 11.964 um | frozen | check-targets |
| Routing layers | M1 to M6 bank, M1 to M7 top | M6 and M7, router violations 0 | not run | whole runs |
| Static IR drop | 3% in all, 1.5% a level | bank 1.25%; top 0.88% (VDD), 0.86% (VSS); 2.13% in all | bank 1.29%; top 0.91% (VDD), 0.89% (VSS); 2.20% in all | whole runs |
| Bank select-and-update | one cycle | one-cycle loop; bank meets timing | same RTL | bank sign-off |
| Mutants, coverage | bars of the sign-off command | bank 30 of 30, top 29 of 30; 100% lines and branches | same RTL | whole runs |
| Block size | about 280,000 placed cells | about 245,000 (bank 19,517, top 89,081) | | routed layouts |

The SRAMs are loaded at their Liberty power at the workload (8.6 mW each),
above the specification's 2 mW, so both IR figures keep a margin. The top's
figure counts each bank's own whole-run power once (24.6 mW).

## Status

Closed:

- the specification ([doc/index.rst](doc/index.rst)), with the port contract in
  [doc/interface.rst](doc/interface.rst) and the review table in
  [doc/design_review.rst](doc/design_review.rst);
- the Murphi models of the tag protocol and the dispatch pipeline
  (`make -C model`: no error, all 17 seeded faults found);
- the RTL of both levels, the RTL freeze and the netlist freeze (below);
- the reference model and both self-checking testbenches (top 12 runs, bank
  7), passing in Verilator and in the simulator; coverage 100% of lines and
  branches at both levels, mutants 30 of 30 (bank) and 29 of 30 (top);
- synthesis, floorplan, scan, clock tree, routing, fill and GDS of both
  levels, the views and the hand-off sets (`make handoff`);
- SIGNOFF PASS of both levels at 1.20 GHz, in func and shift at SS, TT and
  FF, with the top's `levels` and `record` checks;
- equivalence of both routed netlists to the RTL, in CI and at sign-off;
- the project's own checks on the routed levels: outline and utilization,
  channels, SLVT share, routing layers, scan shift through all 31 chains
  (41,448 flops), the four-state run, flat timing across the levels and the
  clock report (`make checks CHECK_STAGE=final`).

Open:

- the 1.25 GHz revision and release 1.0: the rounds
  (`make eco-bank eco-views-bank eco-top`, `ECO_ROUND=N`), their count of
  changed instances against 3%, the configurations
  `signoff/rob_bank_1250.toml` and `signoff/rob_top_1250.toml` and the
  1.25 GHz hand-off targets exist, and two rounds are recorded in
  [runs/eco-1250.rst](runs/eco-1250.rst); neither level is signed off at
  1.25 GHz (see [signoff/pending](signoff/pending)), and no release is made;
- the top's candidate-reset mutant survives; its bank half is proved and
  its merge half is undecided (runs/mutants.rst);
- the merge's rank stage was not restructured in the freeze (its proof did
  not end in time); two of the five worst paths at 800 ps are in it.

## Netlist freeze

The RTL was frozen at commit 656b9dc. Three changes followed, each for a
sign-off or placement report and recorded with its proof in
[runs/closure.rst](runs/closure.rst): the tag list refill, the broadcast
validation and the dispatch ready rule. The netlist of the 1.20 GHz
revision is frozen at commit 83941df, and `make` rebuilds its routed
databases, from which the 1.25 GHz ECO starts, from committed files. The
outlines are unchanged since the RTL freeze:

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

Other targets: `make synth`, `make handoff` (the hand-off sets of both
revisions and levels), `make pictures`, `make checks`, `make eco-bank
eco-top` (a 1.25 GHz ECO round), `make -C model` (the protocol models; needs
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
