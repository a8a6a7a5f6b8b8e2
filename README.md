# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 and ships in two speed bins, 1.20 GHz
and 1.25 GHz, the second by timing ECO rounds on the same top. A 1.30 GHz
bin was attempted and is not released.

![rob_top at 1.20 GHz, release 1.4, routed](doc/images/rob_top_routed.png)

The picture is release 1.4's routed top at 1.20 GHz (`make pictures`, with
the congestion map in [doc/images/rob_top_congestion.png](doc/images/rob_top_congestion.png));
release 1.3's 1.30 GHz top is [doc/images/rob_top_1300_routed.png](doc/images/rob_top_1300_routed.png).

## Releases

| Release | Commit | Bins | Status | Note |
| --- | --- | --- | --- | --- |
| 1.0 | bd65015 | 1.20, 1.25 GHz | superseded | [doc/release-1.0.rst](doc/release-1.0.rst) |
| 1.1 | f7286c3 | 1.20, 1.25 GHz | superseded | [doc/release-1.1.rst](doc/release-1.1.rst) |
| 1.2 | 9c679f9 | 1.20, 1.25 GHz (register-file port clocks gated) | superseded by 1.4 | [doc/release-1.2.rst](doc/release-1.2.rst) |
| 1.3 | f81141f | 1.30 GHz | **not released**: the top as a clean build makes it misses sign-off's hold by 1.6 ps, and two of the project's checks miss | [doc/release-1.3.rst](doc/release-1.3.rst) |
| 1.4 | e3b2fb0 (layouts; records in the commits after it) | 1.20, 1.25 GHz (two faults of the top's RTL mended, the top laid out again) | signed off, ships both bins (working-build runs; the tops without the release bars, below) | [doc/release-1.4.rst](doc/release-1.4.rst) |

`make` rebuilds the banks of releases 1.1 and 1.2 byte for byte, and
release 1.4's DEFs and netlists; `make release-sums` compares them with
the checksums in the release notes. The tops of releases 1.1 and 1.2 are
built at their own commits. So is the third ECO round of their 1.25 GHz
top, whose endpoint list (`flow/eco/round3_endpoints.txt`) stays in the
tree outside the build; it runs at 9c679f9.

## Targets

Slack is setup at SS (0.63 V, 100 C) with 5% OCV and 25 ps of uncertainty,
and hold at FF with 8 ps. The 1.20 and 1.25 GHz figures are release 1.4's
(the sign-off runs of the working build at e3b2fb0, tops with `--record`, named in [doc/release-1.4.rst](doc/release-1.4.rst), [runs/release-1.4.rst](runs/release-1.4.rst)); the 1.30 GHz
figures are release 1.3's at f81141f, on the RTL before release 1.4's
mends ([runs/release-1.3.rst](runs/release-1.3.rst),
[doc/release-1.3.rst](doc/release-1.3.rst)).
[runs/runs.rst](runs/runs.rst) tables every run.

| Target | Specification | 1.20 GHz | 1.25 GHz | 1.30 GHz (release 1.3) |
| --- | --- | --- | --- | --- |
| Core clock (sign-off) | 833.3, 800, 769.2 ps | bank +69.2 ps, top +11.6 ps | bank +35.9 ps, top +2.3 ps | bank +20.6 ps, top +7.0 ps |
| Hold (sign-off) | no violation at FF | bank +9.2, top +9.1 ps | bank +9.2, top +9.1 ps | bank +9.2, top +0.2 ps |
| Flat timing, both levels (project) | setup at SS, hold at FF | +14.8, +4.5 ps | +9.0, +4.0 ps | **-20.6 ps setup, -21.1 ps hold: missed** |
| Bank-to-top register skew (project) | at most 30 ps | 16.5 ps | 16.5 ps | **35.0 ps: missed** |
| Bank views' minimum period (project) | at most the clock | 770.9 ps | 770.9 ps | 758.8 ps (SS) |
| Dispatch, free rate | at least 7,900 per 1,000 cycles | 7,948, 7,940 | same RTL | 7,948, 7,940 |
| Resolution to free | at most 9 cycles, under the conditions in the Pipeline document (Resolution to free) | 8 at the workload (`+test=workload`), 9 in `+test=latency`, for the oldest entry made safe in a cycle with at most 8 older safe entries waiting, at least 16 credits and the free limit at 8, at a reduced offered rate (the reference model's judge, in the bench runs of the sign-off runs above) | same RTL | 8, 9 |
| SLVT share | at most 25% of cells | bank 0.5%, top 12.0% | bank 0.5%, top 13.8% | bank 0.5%, top 13.8% |
| Outline, channels | frozen; at most 12 um | bank 62.100 x 92.880 um, top 312.336 x 267.840 um; 11.964 um | the same | the same |
| Routing layers | M1 to M6 bank, M1 to M7 top | router violations 0 | 0 | 0 |
| Static IR drop | 1.5% a level, 3% in all | bank 0.77%, top 0.65% | bank 0.79%, top 0.67% | bank 0.81%, top 0.69% |
| Power at the workload (estimate) | release 1.2's goals: bank 19.6, 20.3 mW; top 181.3, 187.8 mW | bank 18.0, top 172.6 mW | bank 18.6, top 178.7 mW | bank 19.1 mW, top 184.9 mW (no goal) |
| Mutants, coverage | the sign-off command's bars | bank 30 of 30, top 29 of 30; 100% | same RTL | same bars, earlier RTL |

The power figures are estimates on the register file's abstract model,
which charges every clock edge in full.

## Status

Closed: the specification and interface document, the protocol models, the
RTL and both benches, synthesis, layout, scan, views and hand-off sets of
every bin; releases 1.1 and 1.2 with SIGNOFF PASS at both levels and both
bins with the release bars; release 1.4: the two faults of the top's RTL
(XFER after a CONFIG write that a core reset overtakes, and a tag resolved
or killed in the cycle before its report) mended, each with a test that
fails on the old RTL (`make extra-bench extra-bench-case`), the top laid
out again for both bins and proved equal to the RTL, with SIGNOFF PASS of
its four configurations in the working build and its project checks
passing at both bins' stages.

Open, each with its figure and cause in [signoff/pending](signoff/pending)
or the release notes:

- release 1.4's tops were signed off in the working build with
  `--record` and not again with the release bars (`--release`), and no
  clean clone ran `make release RELEASES=1.4`, for lack of time: a second
  top run started beside the 1.25 GHz one ran the machine out of memory,
  which killed that run, and it was made again alone. Nothing is pending
  for the four configurations, and the banks' runs with the release bars
  ended SIGNOFF PASS (30 checks each). A clean clone's CI run built the
  1.20 GHz top's DEF byte for byte;
- CI took 52 minutes at 011418a beside a top's sign-off run, over its
  30-minute aim; it was not timed alone;
- the 1.25 GHz top's setup at sign-off is +2.3 ps, thinner than release
  1.2's +4.4 ps;
- flat timing's hold at the resolution port is thin at both bins (+4.5
  and +4.0 ps at FF), and rests on two named hold pads
  (flow/rob_top/hold_ends.txt) that the routed repair adds, because flat
  timing counts the port's budgets from a bank register about 40 ps
  earlier than the top's own at FF;
- release 1.3 (1.30 GHz) is not released: its flat timing across both
  levels and its clock report miss, because the gated bank's view gives
  the top's tree builder the register files' gated clocks as the bank's
  insertion delay (banks clocked 35.0 ps before the top's registers,
  budget 30 ps), and its top as a clean build makes it missed sign-off's
  hold by 1.6 ps and one slew limit by 2 ps (runs/release-1.3.rst). Its
  figures are of the RTL before release 1.4's mends. On the mended RTL its
  rules lay out a top that routes at -88.3 ps of setup and -22.9 ps of
  hold (runs/release-1.4.rst), so they are outside the build and CI;
- the merge's rank stage was not restructured; the top is about twice its
  planned size; no scan test patterns or fault coverage were made;
- the top's surviving mutant rests on two proofs combined by an argument,
  and the gated bank's survivor is caught by the project's port clock
  check, not by the locked bank bench ([runs/mutants.rst](runs/mutants.rst));
- a core reset that cuts a reload (not a CONFIG write) also sets XFER[2]
  and clears XFER[0], as before release 1.4; the Interfaces document states
  it, and no test of the locked or extra bench covers it.

## Building, testing and signing off

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It runs the sign-off command's lock, design, bench, mutants and
coverage checks, the top's extra bench with its cases, synthesizes and
lays out both levels through detailed routing, runs the early checks, the
layout checks, the gated bank's ECO stage, every equivalence proof, and
each project check with a bad input that it must fail (`checks-cases` at
the placed stage, and the others' cases).

- `make` synthesizes and lays out both levels (the frozen bank and the
  top); `make eco` builds the top's 1.25 GHz rounds, and `make gated` the
  gated bank and both bins' tops with it; `make handoff` assembles every
  hand-off set;
- `make checks CHECK_STAGE=final|eco2|gated|gated1250` runs the project's
  checks on a stage's layouts;
- `make release` signs off release 1.4 with the release bars, after
  building everything, comparing the released checksums and running the
  project's checks with their bad inputs; `make signoff` does the same
  without the bars. A run's output is in `build/runs`;
- release 1.3's rules (`flow/r1300.mk`, `make r1300`) stay in the tree
  outside the build and CI and run at f81141f; on this RTL they lay out a
  1.30 GHz top that no sign-off has judged.

Each layout stage reruns only when the hash of its inputs changes. The
build folder `build/` is a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools, with
their versions and the steps each runs in [tools/README.rst](tools/README.rst);
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

## Where the figures come from

Release 1.4's figures come from the working build: the layouts of
e3b2fb0 (011418a and later commits change the build's rules for release
1.3 and documents only, not the shipping layouts), the banks' and tops'
whole sign-off runs (build/runs, the tops with `--record` into
runs/signoff.csv), and the project's checks at `CHECK_STAGE=gated` and
`gated1250` ([runs/release-1.4.rst](runs/release-1.4.rst)). A clean
clone's `.ci/run` of 011418a passed in 52 minutes beside the tops' sign-off runs, and built the 1.20 GHz top's DEF byte for byte (ae333c76...). Release 1.3's figures are of
f81141f and its runs (doc/release-1.3.rst); releases 1.1 and 1.2's of their
release notes.
