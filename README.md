# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz, to be raised to 1.25 GHz
by a timing ECO.

![rob_top routed](doc/images/rob_top_routed.png)

**Release 1.0** is the commit tagged `v1.0`
([doc/release-1.0.rst](doc/release-1.0.rst)). Its figures come from the
sign-off runs made at commit 4e4eeee on layouts that `make all eco` rebuilt
there from committed files, byte for byte the layouts of the netlist freeze
(commit 83941df) and of the three ECO rounds, and from two runs of
2026-12-21 made at commit 18b4574 on the same layouts rebuilt from an empty
build folder (the bank's 1.25 GHz run and the top's 1.25 GHz release run);
the later commits change documents, run records, signoff/pending, a proof
of the merge and the top configurations' time-out factor (`patience = 6`,
set before the top's 1.25 GHz run).

- 1.20 GHz: signed off. `signoff run signoff/rob_bank.toml --release` and
  `signoff run signoff/rob_top.toml --release` both ended SIGNOFF PASS (29
  and 30 checks, the top's `levels` and `record` among them): setup
  +69.4 ps and +8.3 ps at SS, hold +9.2 ps and +8.6 ps at FF.
- 1.25 GHz: three ECO rounds ([runs/eco-1250.rst](runs/eco-1250.rst)) took
  the top from -23.0 ps to meeting 800 ps with 965 threshold swaps,
  resizes and moves in round 1 and 21 threshold swaps in each of rounds 2
  and 3 (at most 0.06% of its 89,089 instances added or moved); the bank
  meets 800 ps unchanged. Not signed off: `rob_bank_1250` ends SIGNOFF OPEN
  (28 passed with `--record`, 29 without) on its `frozen` check alone, which
  refuses a layout that no round changed (a `tool:` row, tried again at
  signoff 1.6d), and `rob_top_1250` ends SIGNOFF OPEN (29 passed, setup
  +4.4 ps at SS, hold +8.6 ps at FF) with only `levels` open, which needs
  the bank's PASS. With `--release` both fail on those items alone (the
  top: 30 checks passed, `levels` failed). The open items are in
  [signoff/pending](signoff/pending).

## Targets

Figures come from the whole sign-off runs of 2026-12-21 made at commit
4e4eeee (1.20 GHz: `rob_bank` and `rob_top` with `--release`; 1.25 GHz:
`rob_bank_1250` and `rob_top_1250` on ECO round 3 with `--record`), from
the project's checks on the same layouts, and from the benches and mutant
run on the RTL, unless the row says otherwise. Slack is at SS, 0.63 V,
100 C with 5% OCV and 25 ps of setup uncertainty; hold is at FF with 8 ps.
[runs/runs.rst](runs/runs.rst) tables every run and
[runs/closure.rst](runs/closure.rst) records how the top was closed.

| Target | Specification | 1.20 GHz | 1.25 GHz | Run |
| --- | --- | --- | --- | --- |
| Core clock | 1.20 GHz (833.3 ps), then 1.25 GHz (800 ps) | bank +69.4 ps; top +8.3 ps | bank +36.1 ps; top +4.4 ps (round 3; not signed off, see Status) | whole runs |
| Hold | no violation, FF | bank +9.2 ps; top +8.6 ps | bank +9.2 ps; top +8.6 ps | whole runs |
| Flat timing of both levels | setup at SS, hold at FF | +7.3 ps, +3.3 ps | +4.4 ps, +1.9 ps (round 3; -6.8 ps on round 2) | `make flat-timing CHECK_STAGE=final`, `CHECK_STAGE=eco3` |
| Dispatch rate | at least 7,900 per 1,000 cycles | 7,948 | same RTL | bench `workload` |
| Free rate | at least 7,900 per 1,000 cycles | 7,940 | same RTL | bench `workload` |
| Resolution to free | at most 9 cycles | 8 (workload), 9 (operation accepted with its resolution) | same RTL | bench `workload`, `latency` |
| SLVT share | at most 25% of cells (plan: 15% at 1.20 GHz) | bank 0.5%, top 12.3% | bank 0.45%, top 12.60% (round 3) | `make check-targets CHECK_STAGE=final`, the round's count |
| Partition utilization, outline | 56%, rectangular 1.5:1 | 56.2% at 1.497:1 at the floorplan; 60.8% routed | frozen | check-targets, bank sign-off |
| Outline | frozen at RTL freeze | bank die 5,767.8 um2, top die 83,656.1 um2 (goals met) | frozen | whole runs |
| Channels between partitions | at most 12 um | 11.964 um | frozen | check-targets |
| Routing layers | M1 to M6 bank, M1 to M7 top | M6 and M7, router violations 0 | the same, 0 (no net routed again) | whole runs |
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
  FF, with the release bars (`--release`) and the top's `levels` and
  `record` checks;
- the 1.25 GHz timing ECO: three scripted rounds on both levels
  ([runs/eco-1250.rst](runs/eco-1250.rst), `make eco`), each under the
  3% count of changed instances, the top meeting 800 ps in every sign-off
  check that could judge it, and flat timing across both levels passing at
  800 ps on round 3;
- equivalence of both routed netlists to the RTL, in CI and at sign-off;
- the hand-off sets of both revisions and levels (`make handoff`; DEF
  checksums in [doc/release-1.0.rst](doc/release-1.0.rst)) and the
  integrator's notes ([doc/integration.rst](doc/integration.rst));
- the top's one surviving mutant (bank 5's candidate reset) shown to be
  invisible at the top's ports: its bank half is proved with the gate
  cell's latch model, its merge half with each clock gate modelled as the
  enable of its registers (88 proved parts, `make formal`; with the latch
  model it stayed undecided), and the halves combine by an argument from
  register to register, not by one proof of the whole top
  ([runs/mutants.rst](runs/mutants.rst));
- the project's own checks on the routed levels: outline and utilization,
  channels, SLVT share, routing layers, scan shift through all 31 chains
  (41,448 flops), the four-state run, flat timing across the levels and the
  clock report (`make checks CHECK_STAGE=final`).

Open (listed in [signoff/pending](signoff/pending) where the sign-off
command judges them):

- the 1.25 GHz sign-off: `rob_bank_1250` ends SIGNOFF OPEN on its `frozen`
  check alone, which cannot judge a layout that no round changed (a
  `tool:` row; the project's count, 0 of 19,519 instances changed, stands
  in), and with `--release` it fails on that item; `rob_top_1250`'s
  `levels` check is open with it, so its release bars cannot pass either:
  the bank's release run failed on that item alone, and the top's release
  run (2026-12-21, commit 18b4574) failed on `levels` alone with its other
  30 checks passed;
- the merge's rank stage was not restructured in the freeze (its proof did
  not end in time); two of the five worst paths at 800 ps of the freeze
  layout are in it;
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

Other targets: `make synth`, `make eco` (the three 1.25 GHz ECO rounds of
both levels and the views of the last; `make eco-bank eco-top ECO_ROUND=N`
runs one), `make handoff` (the hand-off sets of both revisions and levels),
`make pictures`, `make checks` (`CHECK_STAGE=final` or `ecoN`), `make
formal` (the two proofs of runs/mutants.rst, about 10 minutes at eight
tasks at once; needs SymbiYosys, Yosys with its built-in `read_slang`, and
Yices), `make -C model` (the protocol models; needs Debian's `rumur`), `make signoff` (both
levels, both revisions, then the four sign-off runs, each bank before its
top) and `make release` (the same four runs with the release bars). Every
layout stage and ECO round reruns only when the hash of its inputs
changes. `make signoff` runs the commands by which this release's runs
were made (`make all eco`, then each run); it was not run end to end as one
command, which takes about four hours, most of it in the two top runs.

The project needs:

- `signoff`, the installed sign-off command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools listed
  with their versions, and the step each runs, in
  [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

The build folder `build/` is a link to a folder outside the checkout.
