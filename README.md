# gumweed-rob

gumweed-rob is the out-of-order commit and memory-ordering window of a server
core. It holds 384 in-flight operations in eight hardened `rob_bank`
partitions of 48 entries under `rob_top`, frees each entry as soon as every
older branch and load has resolved, and returns up to eight freed entries a
cycle to rename. It is built in ASAP7 at 1.20 GHz, to be raised to 1.25 GHz
by a timing ECO.

![rob_top placed](doc/images/rob_top_placed.png)

The design is **not signed off**. The RTL, both testbenches, the protocol
models, synthesis and placement of both levels are done; clock trees,
routing, GDS and the sign-off runs are the open work.

## Targets

Figures come from commit 237caa0 (run `ci` in [runs/runs.rst](runs/runs.rst))
unless the row names another run. Slack is at SS with 5% OCV and 25 ps of
setup uncertainty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.20 GHz (833.3 ps) | placed WNS: bank -5.9 ps, top 0 ps | ci, placement |
| Core clock after the ECO | 1.25 GHz (800 ps) | not started | |
| Dispatch rate | at least 7,900 per 1,000 cycles | 8,000 | bench `workload` |
| Free rate | at least 7,900 per 1,000 cycles | 7,994 | bench `workload` |
| Resolution to free | at most 9 cycles | 8 (workload), 9 (operation accepted with its resolution) | bench `workload`, `latency` |
| SLVT share | at most 25% of cells | bank 1.9%, top 25.1% (missed) | ci, placement |
| Partition utilization, outline | 56%, rectangular 1.5:1 | 56.2% at 1.497:1 (58.5% once placed) | ci, floorplan |
| Channels between partitions | at most 12 um | 11.964 um | ci, floorplan |
| Routing layers | M1 to M6 bank, M1 to M7 top | set in the flow; not routed yet | |
| Static IR drop | 1.5% a level, 3% in all | not run | |
| Hold at FF | no violation | not run | |
| Bank select-and-update | one cycle | one-cycle loop; meets at placement | ci, placement |
| Block size | about 280,000 placed cells | about 233,000 (bank 18,631, top 83,894) | ci, placement |

## Status

Closed: the specification ([doc/](doc/index.rst), with the port contract in
[doc/interface.rst](doc/interface.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst)); the Murphi models of the tag
protocol and the dispatch pipeline (`make -C model`); the RTL of both levels;
the reference model and both self-checking testbenches, passing in Verilator
and in the simulator; synthesis and placement of both levels on their
floorplans; the project's own checks of the floorplan and scan targets.

Open, each with its figure in [signoff/pending](signoff/pending):

- clock trees, routing, fill and GDS at both levels, and the bank's views
  from the routed bank;
- the whole sign-off runs in both modes at SS, TT and FF;
- the top's SLVT share after placement repair (25.1%);
- the top's mutants check, which stops before its first mutant because the
  benches stall in Verilator on the flattened RTL;
- RTL freeze, equivalence and coverage in CI.

`ENTRIES` is 48, the value in the accepted range nearest the planned bank
size ([runs/trial-synthesis.rst](runs/trial-synthesis.rst)).

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, synthesizes both levels, places them,
checks the placed levels against the floorplan and scan targets, and runs
the sign-off command's early checks on each placed DEF. `.ci/run` installs
what it needs and calls it.

Other targets: `make synth`, `make place-bank place-top`, `make pictures`,
`make checks` (the project's own target, scan, four-state, flat timing and
clock checks), `make -C model` (the protocol models; needs Debian's `rumur`),
and `make signoff` (every level, then the sign-off command).

The project needs:

- `signoff`, the installed sign-off command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools listed
  with their versions in [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  OpenSTA, Verilator 5, KLayout, and Python 3 with docutils.

The build folder `build/` is a link to a folder outside the checkout.
