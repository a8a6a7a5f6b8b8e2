# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz and raised to 1.25 GHz by
a timing ECO of the top, in which the frozen banks meet the faster clock as
they are. Release 1.2, the next stepping of both bins, gates the banks'
register-file port clocks by a functional ECO on the released bank.

![rob_top routed](doc/images/rob_top_routed.png)

**Release 1.2** is commit 9c679f9 ([doc/release-1.2.rst](doc/release-1.2.rst)).
Each bank's two register files have their read and write clocks gated by
their enables. The change is a patch on release 1.1's RTL
(`eco/macro_clock_gates.patch`, applied to a copy) and a scripted ECO
stage on the released routed bank that adds four clock gates and moves no
cell ([runs/release-1.2.rst](runs/release-1.2.rst)). One gated bank serves
both bins, and each bin's released top places it. In one clean clone with an empty build folder (2026-12-22), `make release
RELEASES=1.1` at f95d5f2 signed off release 1.1's four configurations again
with the release bars (113 minutes), and `make release RELEASES=1.2` at
9c679f9 in the same clone, after the project's checks on the gated layouts,
signed off the four configurations below with the release bars (the last
of them made again alone after a full disk stopped it, doc/release-1.2.rst):

| Configuration | Verdict | Setup SS | Hold FF | Power |
| --- | --- | --- | --- | --- |
| `rob_bank_gated` (1.20 GHz) | SIGNOFF PASS (30 checks) | +69.2 ps | +9.2 ps | 18.0 mW (goal 19.6) |
| `rob_top_gated` (1.20 GHz) | SIGNOFF PASS (30 checks) | +8.3 ps | +8.6 ps | 173.9 mW (goal 181.3) |
| `rob_bank_gated_1250` (1.25 GHz) | SIGNOFF PASS (30 checks) | +35.9 ps | +9.2 ps | 18.6 mW (goal 20.3) |
| `rob_top_gated_1250` (1.25 GHz) | SIGNOFF PASS (30 checks) | +4.4 ps | +8.6 ps | 179.8 mW (goal 187.8) |

The power figures are estimates: the register file's model charges every
clock edge in full, while a compiled SRAM gates much of its own clocking,
so the saving on real memories would be smaller.

**Release 1.1** is commit f7286c3 ([doc/release-1.1.rst](doc/release-1.1.rst)):
both revisions signed off at both levels with the release bars, from one
`make release` in a clean clone of f7286c3 (2026-12-21). Its configurations
are unchanged, and `make release` signs them off again from this checkout
(below). Release 1.0 was commit bd65015
([doc/release-1.0.rst](doc/release-1.0.rst)). signoff/pending is empty.

## Targets

Figures come from the `make release` run of release 1.1 at commit f7286c3
(the four whole sign-off runs with `--release`, and the project's checks
at `CHECK_STAGE=final` and `eco3` on the same layouts), and from the
benches and mutant run on the RTL, unless the row says otherwise. Rows
marked release 1.2 come from release 1.2's runs (`make release RELEASES=1.2` at 9c679f9, and the project's checks at `CHECK_STAGE=gated` and `gated1250`). Slack is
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
| Power, release 1.2 (estimate) | bank at most 19.6 mW (1.20 GHz) and 20.3 mW (1.25 GHz); top at most 181.3 and 187.8 mW | bank 18.0 mW; top 173.9 mW | bank 18.6 mW; top 179.8 mW | release 1.2 runs |
| Register clocks and port views, release 1.2 | within 1 ps of release 1.1 at SS and FF | registers 0.27 ps; port arcs 1.0 ps | port arcs 1.0 ps | `make gate-clocks` |
| Register-file clock arrival, release 1.2 | within 15 ps of release 1.1 at FF | +10.2 to +11.7 ps | the same bank | `make gate-clocks` |
| Flat timing, release 1.2 | setup at SS, hold at FF | +7.7 ps, +4.1 ps | +6.1 ps, +2.0 ps | `make flat-timing CHECK_STAGE=gated`, `gated1250` |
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

- release 1.2 (doc/release-1.2.rst): the register files' port clocks gated
  as a functional ECO on the released bank, with its plan reviewed
  (doc/design_review.rst, G1 to G8), the patched RTL proved equal to release
  1.1's and the ECO netlist to the patched RTL, in CI and at sign-off, the
  new port clock check, and the power goals of both bins met (estimates on
  the register file's model).

Open, none of them a sign-off item ([signoff/pending](signoff/pending) is
empty):

- the merge's rank stage was not restructured in the freeze (its proof did
  not end in time); two of the five worst paths at 800 ps of the freeze
  layout are in it, and the ECO rounds met 800 ps without it;
- the top is about twice its planned size (65,343 synthesized cells against
  30,000); no scan test patterns or fault coverage were made;
- the gated bank's one surviving mutant (a write gate's enable held at 1)
  is caught by the port clock check, not by the bank bench, which the lock
  holds ([runs/mutants.rst](runs/mutants.rst)); the saving of release 1.2
  rests on the register file's abstract model.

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
and proves both routed netlists equal to the RTL. For release 1.2 it makes
the patched RTL copy, runs the lock, design and bench checks of the four
release 1.2 configurations on it, runs the ECO stage on the routed bank,
proves the ECO netlist equal to the patched RTL and the patched RTL equal
to release 1.1's, and runs the port clock check, each proof and check with
its bad input. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make eco` (the top's three 1.25 GHz ECO
rounds, the views of the last, and the frozen bank's views at 800 ps;
`make eco-top ECO_ROUND=N` runs one round), `make gated` (release 1.2: the
patched RTL, its synthesis, the ECO stage `make gate-bank`, the gated
bank's views at both clocks, and both tops streamed again with it), `make
handoff` (the hand-off sets of every revision and release), `make
pictures`, `make checks` (`CHECK_STAGE=final`, `ecoN`, `gated` or
`gated1250`), `make gate-clocks` (release 1.2's clock arrivals and port
views against release 1.1's), `make macro-clocks` (each register-file
clock edge against its port's access on the benches' workloads), `make
equiv-gated` and `make equiv-patch`, `make formal` (the two proofs of
runs/mutants.rst, about 10 minutes at eight tasks at once; needs
SymbiYosys, Yosys with its built-in `read_slang`, and Yices), `make -C
model` (the protocol models; needs Debian's `rumur`), `make signoff` and
`make release`. Every layout stage, ECO round and the ECO stage reruns only
when the hash of its inputs changes.

`make signoff` builds every level, revision and release (`make all eco
gated`). For each release it runs the project's checks on the layouts of
both bins, then the two banks' sign-off runs side by side, then the two
tops, each after its bank; it then assembles every hand-off set again, so
that each carries its run's verdict. It fails when a check fails or a run
ends SIGNOFF FAIL, and ends with each run's verdict; the runs' output is in
`build/runs`. `make release` does the same with the release bars, where
nothing may be open. `RELEASES` selects the releases: `make release
RELEASES=1.1` signs off release 1.1 alone from this checkout, `RELEASES=1.2`
release 1.2 alone, and both run by default. In one clean clone with an empty
build folder, `make release RELEASES=1.1` took 113 minutes at f95d5f2 and
`make release RELEASES=1.2` at 9c679f9 (which differs only in the
recorded figures of the new configurations) signed off three of its four
in 34 minutes; its last run stopped on a full disk and was made again
alone with the same command and options (doc/release-1.2.rst). Every run
ended SIGNOFF PASS; `make signoff`, the same runs without the
bars, was not run on its own. A clean clone's `.ci/run` with an empty home
folder passed at 9c679f9 in 23 minutes, beside the end of a top's
sign-off run, release 1.2's CI checks included.

The project needs:

- `signoff`, the installed sign-off command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools listed
  with their versions, and the step each runs, in
  [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

The build folder `build/` is a link to a folder outside the checkout.
