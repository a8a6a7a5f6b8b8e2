# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz and raised to 1.25 GHz by
a timing ECO of the top, in which the frozen banks meet the faster clock as
they are.

![rob_top routed](doc/images/rob_top_routed.png)

**Release 1.1** is commit f7286c3 ([doc/release-1.1.rst](doc/release-1.1.rst));
the commits after it change only documents and run records. Both revisions
are signed off at both levels with the release bars. One run of `make
release` in a clean clone of f7286c3 with an empty build folder
(2026-12-21) rebuilt both levels and the top's three ECO rounds from
committed files, passed the project's checks on the layouts of both
revisions, and ended with four SIGNOFF PASS verdicts:

- 1.20 GHz: `rob_bank` SIGNOFF PASS (29 checks) and `rob_top` SIGNOFF PASS
  (30 checks, `levels` and `record` among them): setup +69.4 ps and
  +8.3 ps at SS, hold +9.2 ps and +8.6 ps at FF.
- 1.25 GHz: `rob_bank_1250` SIGNOFF PASS (29 checks) on the frozen bank,
  which meets 800 ps unchanged, and `rob_top_1250` SIGNOFF PASS (31 checks,
  `frozen` and `levels` among them) on the top's ECO round 3: setup
  +36.1 ps and +4.4 ps at SS, hold +9.2 ps and +8.6 ps at FF. Three
  scripted rounds ([runs/eco-1250.rst](runs/eco-1250.rst)) took the top
  from -23.0 ps to meeting 800 ps with 965 threshold swaps, resizes and
  moves in round 1 and 21 threshold swaps in each of rounds 2 and 3 (at
  most 0.06% of its 89,089 instances added or moved).

signoff/pending is empty. Release 1.0 was commit bd65015
([doc/release-1.0.rst](doc/release-1.0.rst)).

## Targets

Figures come from the `make release` run of release 1.1 at commit f7286c3
(the four whole sign-off runs with `--release`, and the project's checks
at `CHECK_STAGE=final` and `eco3` on the same layouts), and from the
benches and mutant run on the RTL, unless the row says otherwise. Slack is
at SS, 0.63 V, 100 C with 5% OCV and 25 ps of setup uncertainty; hold is at
FF with 8 ps. [runs/runs.rst](runs/runs.rst) tables every run and
[runs/closure.rst](runs/closure.rst) records how the top was closed.

| Target | Specification | 1.20 GHz | 1.25 GHz | Run |
| --- | --- | --- | --- | --- |
| Core clock | 1.20 GHz (833.3 ps), then 1.25 GHz (800 ps) | bank +69.4 ps; top +8.3 ps | bank +36.1 ps; top +4.4 ps | whole runs |
| Hold | no violation, FF | bank +9.2 ps; top +8.6 ps | bank +9.2 ps; top +8.6 ps | whole runs |
| Flat timing of both levels | setup at SS, hold at FF | +7.3 ps, +3.3 ps | +4.4 ps, +1.9 ps | `make flat-timing CHECK_STAGE=final`, `CHECK_STAGE=eco3` |
| Dispatch rate | at least 7,900 per 1,000 cycles | 7,948 | same RTL | bench `workload` |
| Free rate | at least 7,900 per 1,000 cycles | 7,940 | same RTL | bench `workload` |
| Resolution to free | at most 9 cycles | 8 (workload), 9 (operation accepted with its resolution) | same RTL | bench `workload`, `latency` |
| SLVT share | at most 25% of cells (plan: 15% at 1.20 GHz) | bank 0.5%, top 12.3% | bank 0.5%, top 12.6% | `make check-targets CHECK_STAGE=final`, `CHECK_STAGE=eco3` |
| Partition utilization, outline | 56%, rectangular 1.5:1 | 56.2% at 1.497:1 at the floorplan; 60.8% routed | frozen | check-targets, bank sign-off |
| Outline | frozen at RTL freeze | bank die 5,767.8 um2, top die 83,656.1 um2 (goals met) | frozen | whole runs |
| Channels between partitions | at most 12 um | 11.964 um | frozen | check-targets |
| Routing layers | M1 to M6 bank, M1 to M7 top | M6 and M7, router violations 0 | the same, 0 | whole runs |
| Static IR drop | 3% in all, 1.5% a level | bank 1.25%; top 0.88% (VDD), 0.86% (VSS); 2.13% in all | bank 1.29%; top 0.91% (VDD), 0.89% (VSS); 2.20% in all | whole runs |
| Bank select-and-update | one cycle | one-cycle loop; bank meets timing | same RTL | bank sign-off |
| Mutants, coverage | bars of the sign-off command | bank 30 of 30, top 29 of 30; 100% lines and branches | same RTL | whole runs |
| Block size | about 280,000 placed cells | about 245,000 (bank 19,517, top 89,081) | the same, no instance added | routed layouts |

The SRAMs are loaded at their Liberty power at the workload (8.6 mW each),
above the specification's 2 mW, so both IR figures keep a margin. The top's
figure counts each bank's own whole-run power once (24.6 mW at 1.20 GHz,
25.5 mW at 1.25 GHz).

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
- SIGNOFF PASS of both levels in both revisions, in func and shift at SS,
  TT and FF, with the release bars (`--release`), the tops' `levels` and
  `record` checks and the 1.25 GHz top's `frozen` check, all from one
  `make release` in a clean clone of f7286c3;
- the 1.25 GHz timing ECO: three scripted rounds on the top
  ([runs/eco-1250.rst](runs/eco-1250.rst), `make eco`), each under the
  3% count of changed instances, and the frozen bank, which meets 800 ps
  as it is (three rounds on it changed nothing);
- equivalence of both routed netlists to the RTL, in CI and at sign-off;
- the hand-off sets of both revisions and levels (`make handoff`; DEF
  checksums in [doc/release-1.1.rst](doc/release-1.1.rst)) and the
  integrator's notes ([doc/integration.rst](doc/integration.rst));
- the top's one surviving mutant (bank 5's candidate reset) shown to be
  invisible at the top's ports: its bank half is proved with the gate
  cell's latch model, its merge half with each clock gate modelled as the
  enable of its registers (88 proved parts, `make formal`; with the latch
  model it stayed undecided), and the halves combine by an argument from
  register to register, not by one proof of the whole top
  ([runs/mutants.rst](runs/mutants.rst));
- the project's own checks on the routed levels of both revisions, run by
  `make signoff` and `make release`: outline and utilization, channels,
  SLVT share, routing layers, scan shift through all 31 chains (41,448
  flops), the four-state run, flat timing across the levels and the clock
  report (`CHECK_STAGE=final` and `eco3`).

Open, none of them a sign-off item ([signoff/pending](signoff/pending) is
empty):

- the merge's rank stage was not restructured in the freeze (its proof did
  not end in time); two of the five worst paths at 800 ps of the freeze
  layout are in it, and the ECO rounds met 800 ps without it;
- the top is about twice its planned size (65,343 synthesized cells against
  30,000); no scan test patterns or fault coverage were made.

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

Other targets: `make synth`, `make eco` (the top's three 1.25 GHz ECO
rounds, the views of the last, and the frozen bank's views at 800 ps;
`make eco-top ECO_ROUND=N` runs one round), `make handoff` (the hand-off
sets of both revisions and levels), `make pictures`, `make checks`
(`CHECK_STAGE=final` or `ecoN`), `make formal` (the two proofs of
runs/mutants.rst, about 10 minutes at eight tasks at once; needs
SymbiYosys, Yosys with its built-in `read_slang`, and Yices), `make -C
model` (the protocol models; needs Debian's `rumur`), `make signoff` and
`make release`. Every layout stage and ECO round reruns only when the hash
of its inputs changes.

`make signoff` builds both levels and both revisions (`make all eco`), runs
the project's checks on the layouts of both revisions, then the four
sign-off runs: the two banks side by side, then the two tops, each after
its bank. It fails when a check fails or a run ends SIGNOFF FAIL, and ends
with each run's verdict; the runs' output is in `build/runs`. `make
release` does the same with the release bars, where nothing may be open.
From a clean clone with an empty build folder `make release` took 91
minutes at f7286c3 and ended with four SIGNOFF PASS verdicts; `make
signoff`, the same runs without the bars, was not run on its own.

The project needs:

- `signoff`, the installed sign-off command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools listed
  with their versions, and the step each runs, in
  [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

The build folder `build/` is a link to a folder outside the checkout.
