# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 in three speed bins: 1.20 GHz, 1.25 GHz
by a timing ECO of the top, and 1.30 GHz, for which the bank takes a timing
ECO round and the top is synthesized and laid out again in the released
floorplan.

![rob_top at 1.30 GHz, routed](doc/images/rob_top_1300_routed.png)

The picture is the routed 1.30 GHz top (`make pictures-1300`); the
1.20 GHz one is [doc/images/rob_top_routed.png](doc/images/rob_top_routed.png).

## Releases

| Release | Commit | Bins | Status | Note |
| --- | --- | --- | --- | --- |
| 1.0 | bd65015 | 1.20, 1.25 GHz | superseded | [doc/release-1.0.rst](doc/release-1.0.rst) |
| 1.1 | f7286c3 | 1.20, 1.25 GHz | signed off | [doc/release-1.1.rst](doc/release-1.1.rst) |
| 1.2 | 9c679f9 | 1.20, 1.25 GHz (register-file port clocks gated) | signed off, ships both bins | [doc/release-1.2.rst](doc/release-1.2.rst) |
| 1.3 | see the closing lines below | 1.30 GHz | **not released**: the bank signs off; the top as a clean build makes it misses sign-off's hold by 1.6 ps, and two of the project's checks miss (below) | [doc/release-1.3.rst](doc/release-1.3.rst) |

`make` rebuilds releases 1.1 and 1.2's DEFs and netlists byte for byte from
this checkout, and `make release-sums` compares them with the checksums in
their release notes.

## Targets

Slack is setup at SS (0.63 V, 100 C) with 5% OCV and 25 ps of uncertainty,
and hold at FF with 8 ps. The 1.20 and 1.25 GHz figures are release 1.2's
(`make release RELEASES=1.2` at 9c679f9, with release 1.1's runs in the
same clone, doc/release-1.2.rst); the 1.30 GHz figures are release 1.3's
working-build runs named in [runs/release-1.3.rst](runs/release-1.3.rst)
and its release run in [doc/release-1.3.rst](doc/release-1.3.rst).
[runs/runs.rst](runs/runs.rst) tables every run.

| Target | Specification | 1.20 GHz | 1.25 GHz | 1.30 GHz |
| --- | --- | --- | --- | --- |
| Core clock (sign-off) | 833.3, 800, 769.2 ps | bank +69.2 ps, top +8.3 ps | bank +35.9 ps, top +4.4 ps | bank +20.6 ps, top +7.0 ps |
| Hold (sign-off) | no violation at FF | bank +9.2, top +8.6 ps | bank +9.2, top +8.6 ps | bank +9.2, top +0.2 ps |
| Flat timing, both levels (project) | setup at SS, hold at FF | +7.7, +4.1 ps | +6.1, +2.0 ps | **-20.6 ps setup, -21.1 ps hold: missed** |
| Bank-to-top register skew (project) | at most 30 ps | 16.5 ps | 16.5 ps | **35.0 ps: missed** |
| Bank views' minimum period (project) | at most the clock | 770.9 ps | 770.9 ps | 758.8 ps (SS) |
| Dispatch, free rate | at least 7,900 per 1,000 cycles | 7,948, 7,940 | same RTL | same RTL |
| Resolution to free | at most 9 cycles | 8 (workload), 9 | same RTL | same RTL |
| SLVT share | at most 25% of cells | bank 0.5%, top 12.3% | bank 0.5%, top 12.6% | bank 0.5%, top 13.8% |
| Outline, channels | frozen; at most 12 um | bank 62.100 x 92.880 um, top 312.336 x 267.840 um; 11.964 um | the same | the same |
| Routing layers | M1 to M6 bank, M1 to M7 top | router violations 0 | 0 | 0 |
| Static IR drop | 1.5% a level, 3% in all | bank 0.77%, top 0.65% | bank 0.79%, top 0.67% | bank 0.81%, top 0.69% (1.50% in all) |
| Power at the workload (estimate) | release 1.2: bank 19.6, 20.3 mW; top 181.3, 187.8 mW | bank 18.0, top 173.9 mW | bank 18.6, top 179.8 mW | bank 19.1 mW, top 184.9 mW (no goal) |
| Mutants, coverage | the sign-off command's bars | bank 30 of 30, top 29 of 30; 100% | same RTL | same RTL |

The power figures are estimates on the register file's abstract model,
which charges every clock edge in full.

## Status

Closed: the specification and interface document, the protocol models, the
RTL and both benches, synthesis, layout, scan, views and hand-off sets of
every bin; releases 1.1 and 1.2 with SIGNOFF PASS at both levels and both
bins with the release bars; release 1.3's bank ECO round (22 threshold
swaps, views at 769.2 ps), the 1.30 GHz top (synthesized at 769.2 ps, the
load-store output registers in the south band, the clock gates in the
tree's threshold, an ECO round with hold pads), both of its netlists
proved equal to the RTL, and its sign-off runs (figures above).

Open, each with its figure and cause in [signoff/pending](signoff/pending)
or the release notes:

- release 1.3's flat timing across both levels and the clock report miss:
  the gated bank's view gives the top's tree builder the register files'
  gated clocks as the bank's insertion delay, so the banks are clocked
  35.0 ps before the top's registers (budget 30 ps), and flat timing, which
  counts port budgets from the mean of all registers, fails on the
  resolution port by about 21 ps. A trial that delayed each bank's clock
  after the tree took the top to 37% SLVT and was dropped
  (runs/release-1.3.rst). Release 1.3 is therefore not released;
- the 1.30 GHz top as a clean build makes it (from 5fbbce9, the netlist
  of a clean clone of 41f11f5) misses sign-off's hold at FF by 1.6 ps on
  5 endpoints of the resolution port's inputs, whose setup and hold meet
  on the same registers, and one slew limit by 2 ps; the working build's
  layout, which passed (+7.0/+0.2 ps) and is recorded, was synthesized on
  a wrongly built bank model, and make no longer builds it
  (runs/release-1.3.rst);
- CI took 43 minutes at b764578, beside a top's whole sign-off run at 14
  cores, with the two top flows side by side: over its 30-minute aim; it
  was not timed alone;
- the merge's rank stage was not restructured; the top is about twice its
  planned size; no scan test patterns or fault coverage were made;
- the top's surviving mutant rests on two proofs combined by an argument,
  and the gated bank's survivor is caught by the project's port clock
  check, not by the locked bank bench ([runs/mutants.rst](runs/mutants.rst)).

## Building, testing and signing off

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It runs the sign-off command's lock, design, bench, mutants and
coverage checks, synthesizes and lays out both levels through detailed
routing (the released top and the 1.30 GHz top side by side), runs the
early checks, the layout checks, the ECO stages of releases 1.2 and 1.3,
the views' period check and every equivalence proof, each project check
with a bad input that it must fail.

- `make` builds every level of releases 1.1 and 1.2; `make eco`, `make
  gated` and `make r1300` build the 1.25 GHz rounds, release 1.2 and
  release 1.3; `make handoff` assembles every hand-off set;
- `make checks CHECK_STAGE=final|eco3|gated|gated1250|r1300` runs the
  project's checks on a release's layouts;
- `make release` signs off every release with the release bars, after
  building everything, comparing the released checksums and running the
  project's checks; `make release RELEASES=1.1`, `1.2` or `1.3` signs off
  one release; `make signoff` does the same without the bars. A run's
  output is in `build/runs`.

Each layout stage reruns only when the hash of its inputs changes. The
build folder `build/` is a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools, with
their versions and the steps each runs in [tools/README.rst](tools/README.rst);
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

## Where the figures come from

Release 1.3's figures come from the working build at commits 65f1de9 to
c08626d (runs/release-1.3.rst), and from one clean clone of 41f11f5 in
which `make release RELEASES=1.3` rebuilt every release with releases 1.1
and 1.2's checksums, failed the project's flat timing and clock report,
and signed off `rob_bank_1300` with the release bars; its `rob_top_1300`
run failed on hold (-1.6 ps) and one slew. That clone's 1.30 GHz top is a
different layout from the working build's, whose
synthesis took a gated bank netlist made at the wrong period (mended at
5fbbce9): the top's recorded sign-off figures belong to a layout that
`make` no longer builds, which is open. A clean clone's `.ci/run` passed at
b764578 in 43 minutes. The commits after 41f11f5 change documents, the
hand-off sets' status file and the make rule above.
