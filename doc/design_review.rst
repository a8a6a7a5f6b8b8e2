Design review
=============

The plan was reviewed before design work by reviewers who had only the
specification's targets and the plan, and who worked concrete cases through
it (R1 to R8 serious, m1 to m5 minor). A second review of the plan found five
more cases (S1 to S5). The protocol models then found two faults in the
specification and four rules that it had left open (P1 to P6), and testing
found one more (T1). Each finding
below was shown with a failing case, and the specification was changed as
stated. No target was eased. Serious findings need a test or a run that
shows them fixed, and the last column names it.

The covering runs are those of the top's testbench (``rob_top_tb``) and the
bank's (``rob_bank_tb``), named by their ``+test=`` argument, and the
sign-off and layout runs of each level. Every top run also checks each cycle,
against the reference model, that frees never exceed the credit count and
that the load-store port follows the rename port by one cycle. This table
names the runs only. Their results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - The broadcast had logic and a 470 um wire in one cycle with no stage
       for the wire. Counting one gave nine cycles, and a spare wire stage
       would have given ten.
     - serious
     - Validation sits next to the resolution registers and drives the wire
       straight into the banks' broadcast registers. The latency table
       counts eight cycles.
     - Top ``+test=latency`` (each resolution port, each bank position),
       bank ``+test=latency``, and flat timing of the routed levels of the
       netlist freeze (commit 83941df) from the validation registers to
       the banks' broadcast registers at SS: +92.5 ps into ``u_bank_4``,
       +27.3 ps into ``u_bank_0``, the farthest from the east strip.
   * - R2
     - After kills and refills the live stamps span more than half the
       range, so a modulo compare can rank a young entry older, form an
       order cycle and put two records in one slot.
     - serious
     - Live counts for each quarter of the stamp range. Dispatch never
       enters an occupied quarter, and the merge compares relative to the
       oldest occupied quarter.
     - Top ``+test=age``, and ``+test=corners``, which ends a quarter on a
       group boundary while the next quarter still holds the oldest entries.
   * - R3
     - An operation accepted in its resolution's own cycle needed nine
       cycles with one dispatch stage and ten with two.
     - serious
     - One top dispatch stage. If it misses timing, a bank loads a write
       that is safe on arrival straight into its candidate register.
     - Top ``+test=latency``, at the earliest legal resolution.
   * - R4
     - A bank tested only inside the top means eight bank netlists in one
       gate-level and power run, twice what sign-off fits in one level.
     - serious
     - The bank has its own self-checking testbench at its ports, driven
       from the reference model.
     - ``rob_bank_tb`` itself, and the bank's whole sign-off run, whose
       gate-level simulation and power from ``+test=workload`` completed
       and passed (first full pass, commit f7be74e).
   * - R5
     - A released tag stayed in the per-tag masks, so a kill of its next
       owner freed an older, unresolved branch's tag.
     - serious
     - A release clears the tag's column in every per-tag mask in the same
       cycle.
     - Top ``+test=tags``, and the tag protocol model.
   * - R6
     - A late resolution of a tag freed by a kill passed validation and
       cleared the tag's next owner, freeing entries before their load.
     - serious
     - A generation bit on every allocation, resolution and kill. A
       mismatch is ignored and counted. Operations killed in their own
       acceptance cycle are reported as killed.
     - Top ``+test=tags``, and the tag protocol model.
   * - R7
     - A core reset alone cleared a crossing's request and data while the
       ring's synchronizer still held the request, so the ring loaded a
       cleared or metastable word.
     - serious
     - Both halves of each crossing reset together, each reset is
       synchronized into the other domain, and a cut transfer is dropped
       and reported.
     - Top ``+test=core_reset`` and ``+test=ring_reset``, bank
       ``+test=reset``.
   * - R8
     - Two full merge groups back to back could free 16 entries against 8
       credits, because the second checked credits a cycle early.
     - serious
     - The credit limit is applied in the rank cycle, against the count
       left after the previous cycle's frees.
     - Top ``+test=credits``, and the credit check of every top run.
   * - m1
     - Four chains a bank overflow 1,500 flops at 48 entries.
     - minor
     - The chain count is the flop count divided by 1,500, rounded up. At
       48 entries a bank has 4,144 flops and three chains.
     - The floorplan and scan check in CI (``make check-floorplan``).
   * - m2
     - The bank outline of 72 by 108 um gave 56.8% and was not a whole
       number of sites.
     - minor
     - The outline is whole sites and rows. With the plan's estimate that
       was 1,344 sites by 403 rows (72.576 by 108.81 um, 56.0%). From the
       trial netlist it is now 1,142 by 342 (61.668 by 92.340 um, 56.1%).
     - The floorplan and scan check in CI (``make check-floorplan``).
   * - m3
     - North-edge bank pins on M6, which runs horizontally.
     - minor
     - All bank pins on M5.
     - The floorplan and scan check in CI (``make check-floorplan``).
   * - m4
     - The load-store outputs in the south band could not leave in the
       same cycle as the rename free.
     - minor
     - The south band registers them, and the load-store unit sees each
       free one cycle after rename.
     - The load-store check of every top run.
   * - m5
     - The top has no horizontal layer over the banks for about 1,250 nets
       running east to west. Not shown to fail.
     - minor
     - The north band's height is set from global-route congestion at the
       first placement.
     - Global routes of the first top placements (Floorplan, North band
       height). A 30 um band overflowed, and the band is now 60 um.
   * - S1
     - With one generation bit, a load freed by a kill can resolve late
       after its tag has been reused twice, match the third owner's
       generation and clear it.
     - serious
     - A tag freed by a kill drains until the execution cluster returns
       it, and is not allocated before. The cluster returns every live tag
       exactly once.
     - Top ``+test=tags``, and the tag protocol model.
   * - S2
     - A wrong-path group stalled at the dispatch port across a kill was
       accepted later, never killed, and freed as a good operation.
     - serious
     - Rename offers no wrong-path operation after the cycle of a kill and
       withdraws a stalled group.
     - Top ``+test=credits``, whose rename withdraws a group stalled
       across a kill.
   * - S3
     - A candidate that lost the merge once went back to its bank and
       reached rename five cycles over the bound of nine.
     - serious
     - The merge holds a losing candidate one more cycle and lets it
       compete again ahead of younger arrivals.
     - Top ``+test=latency`` (nine made safe together), bank
       ``+test=takes``.
   * - S4
     - A core reset of 4 ns between two ring clock edges restarted the
       core half of a crossing while the ring half still held a request,
       so a mixed word or a false "not done" could follow.
     - serious
     - After a core reset the core half of each crossing stays in reset
       until the ring half confirms its own reset through a synchronizer.
     - Top ``+test=core_reset``, with a short reset between two ring
       clock edges during a CONFIG write.
   * - S5
     - The top's IR-drop analysis could see no load for the eight banks,
       so both levels would pass 1.5% while the real drops add to more
       than 3%.
     - serious
     - The top's analysis loads each bank instance with the total power
       of that bank's own whole sign-off run (24.6 mW, its SRAMs' share
       included), stated as ``macro_mw.rob_bank`` in the top's sign-off
       configuration. The first top run took the banks' power from their
       Liberty views alone, because the bank had no passing run yet.
     - The top's whole sign-off run of the netlist freeze (commit
       83941df): each of the eight banks draws 24.6 mW once in its IR
       analysis (no SRAM of a bank is an instance of the top), and the
       drop is 0.88% on VDD and 0.86% on VSS, against the bank's own 1.25%,
       2.13% in all. The first top run (commit f7be74e) passed IR without
       the banks' load and does not cover the case.
   * - P1
     - Validation read the registered tag state, which lags the broadcast by
       a cycle. A repeated resolution of a tag in the next cycle was taken
       as valid, set no error, cleared the column again, and could release
       the tag after it had been given to a new branch.
     - serious
     - Validation reads the tag state as it will be once the previous
       broadcast's copy is applied, so the repeat is a resolution of a free
       tag.
     - Pipeline model (seeded fault 1 found), and top
       ``+test=protocol``, which repeats a resolution in the next cycle.
   * - P2
     - One generation bit tells a stale resolution from the tag's next
       owner only. A cancelled load whose data return is still resolved
       afterwards matches the owner after two reuses.
     - serious
     - The execution cluster never resolves a tag after it has returned it.
       The data return of a cancelled load is dropped by the cluster, or the
       cancel waits for it. The generation bit detects a breach across one
       reuse only.
     - Tag model (seeded fault 4 found), and top ``+test=tags`` with one
       reuse. Two reuses are a breach of the cluster's rule and are not
       tested.
   * - P3
     - The dispatch stage took only resolved and killed tags out of the
       outstanding set. An operation staged in the cycle a kill was applied
       kept a younger tag that the kill had freed, and waited for that
       tag's next owner.
     - serious
     - The dispatch stage captures exactly the tags that are new or live
       once the copy is applied, kill included.
     - Pipeline model (seeded fault 3 found), and top
       ``+test=protocol``.
   * - P4
     - A tag that turned live only when shown on ``res_alloc_*`` could be
       freed instead of drained by a kill in the cycle before, and its
       cancel then hit a free tag.
     - serious
     - A tag turns live when its report register is loaded, a cycle before
       it is shown.
     - Pipeline model (seeded fault 5 found), and top
       ``+test=protocol``.
   * - P5
     - A report stage that took its killed flags from the current
       validation reported a group as killed by a kill of a later cycle.
     - serious
     - The killed flags come from the top's copy of the broadcast.
     - Pipeline model (seeded fault 6 found), and top
       ``+test=protocol``.
   * - P6
     - A kill that took its freed set from the per-tag masks at validation
       missed a tag allocated in that same cycle, which then leaked.
     - serious
     - The freed set is taken from the registered per-tag masks when the
       copy is applied.
     - Pipeline model (seeded fault 7 found), and top
       ``+test=protocol``.
   * - T1
     - Found while testing resets: a core reset pulse of 0.3 ns just after
       a falling edge of ``clk``, which no rising edge samples, still reset
       every register behind the synchronizer, but the banks take the
       reset two cycles after the merge, so the merge left reset before
       the banks had cleared their candidates and freed stale entries five
       cycles later. Pulses of 0.5 ns and longer pass.
     - serious
     - The Interfaces document now requires each reset to be held low for
       at least two rising edges of its own clock. The RTL is unchanged.
     - Not covered by a run: the bench's reset runs hold ``rst_n`` low for
       several cycles, as required. A pulse under the minimum is outside
       the contract and fails on the RTL.

Release 1.2 port clock gates
----------------------------

Release 1.2's plan (the register-file port clocks in Clocks, resets and
test) was reviewed by one reviewer who had no part in it and had the
specification's targets and the plan, while the ECO stage was being
written. The reviewer worked the function, timing, power and placement
cases through it on the released layout and found two faults (G1, G2),
both in what the plan wrote down. Rows G3 to G8 are the cases that the
plan had to answer before it was written, each with the run that shows it
answered. The ECO's own figures are in the run record of the gated bank.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - G1
     - The plan changed the clock tree and the RTL of both bins without
       saying that the late change had frozen both. The Units document
       still gave ``rob_sram_64x64`` one clock and said that the 1.25 GHz
       revision may not change the RTL.
     - minor
     - The plan states the exception and its scope (four gates a bank and
       the nets they change), and the Units document gives the gated
       wrapper.
     - The ``[frozen]`` tables of ``rob_bank_gated`` and
       ``rob_bank_gated_1250`` (pins, pin order, outline and placement
       kept). ``rob_top_gated`` and ``rob_top_gated_1250`` judge the
       released tops' DEF files themselves.
   * - G2
     - Release 1.1's top configuration types 24.6 mW for each bank, so a
       copy of it reads 226.7 mW whatever the gated bank saves, above the
       181.3 mW goal.
     - minor
     - The gated tops take each bank's power from the gated bank's own run
       at that clock, through the run's report. The plan says so.
     - ``rob_top_gated`` and ``rob_top_gated_1250`` power figures.
   * - G3
     - The wrapper's ``ICGx1`` driving a 25 fF macro clock pin slews to
       385 ps at SS, past the library's 320 ps limit.
     - serious
     - The layout sizes the gates to ``ICGx8DC`` in LVT, 37 ps of slew at
       SS.
     - ``rob_bank_gated`` electrical check.
   * - G4
     - A later macro clock costs the write port's hold one for one, and
       that hold has +27.4 ps at FF in release 1.1. ``ICGx4`` behind the
       kept clock buffer put the macro clock 16 ps later at FF.
     - serious
     - ``ICGx8DC`` behind the kept buffer: 10 to 12 ps later at FF, within
       the plan's 15 ps.
     - ``make gate-clocks`` (15 ps at FF for each macro clock pin) and the
       bank's slack check at both clocks.
   * - G5
     - A gate samples its enable against its own clock pin, one gate delay
       before the macro pin, and the read enable comes through the
       selection.
     - serious
     - None needed: the read enable has over 100 ps of setup at SS at
       800 ps at the gate.
     - ``rob_bank_gated_1250`` slack check (clock gating checks), and the
       enable slack that ``make gate-clocks`` lists.
   * - G6
     - The 1.25 GHz top has used its three ECO rounds and has +1.9 ps of
       flat hold, so any move of the bank's register clocks or port timing
       reaches top paths that can no longer be repaired.
     - serious
     - The gates sit behind the macros' own buffers, so the register tree
       keeps its loads. Register clocks stay within 1 ps of release 1.1,
       and so do the port views, arc by arc.
     - ``make gate-clocks`` (1 ps on both), and flat timing at
       ``CHECK_STAGE=gated`` and ``gated1250``.
   * - G7
     - ``make signoff`` built the 1.20 GHz hand-off sets inside ``make
       all``, before the runs, so their ``signoff.txt`` said that no run
       was found.
     - minor
     - ``make signoff`` and ``make release`` assemble every set again after
       the runs.
     - ``signoff.txt`` of each set after the release run.
   * - G8
     - A stopped macro edge is harmless only if the macro does nothing on
       an edge with its enable low, and holds the read word.
     - serious
     - The macro's model and timing view do both. The patched RTL is
       proved equal to release 1.1's with the gates written in, at every
       register and port and every macro pin.
     - ``make equiv-patch``, and ``make macro-clocks`` (each macro clock
       edge against an access, on both benches' workloads).

Release 1.3: the 1.30 GHz bin
------------------------------

Release 1.3's plan (a timing ECO round on the gated bank, and the top
synthesized and laid out again in the released floorplan at 769.2 ps) was
reviewed once before the work, by reading, against the released run
records. Its five serious findings (T1 to T5) were fixed in the plan.
Each row gives the run that covers it; the figures are in the run record of
release 1.3 (runs/release-1.3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - T1
     - The gated bank's SS view states a minimum period of 770.9 ps, so
       the top's minimum-period check fails on all eight bank clock pins
       at 769.2 ps, although the bank's own sign-off reading passes.
     - serious
     - A timing ECO round on the routed gated bank at 769.2 ps to 10 ps of
       setup in the router's reading (22 threshold swaps, no cell added or
       moved), and views written at 769.2 ps: 758.8 ps at SS.
     - ``make view-periods`` (each view's minimum period against the
       clock; fails on the gated bank's own view and on
       ``make view-periods-case``), the top's slack check at sign-off.
   * - T2
     - The merge restructure's gain was measured on the merge alone at
       520 ps; in the full synthesis it was no better than the frozen rank.
     - serious
     - Not put in: at placement the merge rank had +22.1 ps at 769.2 ps, as
       much as the other groups, so placement shows no gain for it.
     - The placed trial's path groups (``groups_3_place.txt``) and the
       routed ones.
   * - T3
     - The cycle-0 decode at the resolution port has 244.2 ps after its
       65% input delay and had +3 to +11 ps at 800 ps, so about -8 to
       0 ps at 769.2 ps.
     - serious
     - Three attempts without the decode stage (below and in the run
       record): the layout alone; the top's clock gates in the tree's
       threshold; hold pads and named hold ends from sign-off's reading.
       The registered decode stage was not tried, since the last misses
       were hold at FF on these inputs, which a stage would not move.
     - The top's slack check at sign-off (``rob_top_1300``), and the
       path groups of each stage.
   * - T4
     - Flat timing reads the ``lsu_`` outputs 73.6 ps earlier than
       sign-off; at 769.2 ps they would miss by about 12 ps, unseen by
       the flow.
     - serious
     - The ``lsu_`` output registers, their inverters and their clock gate
       are held in the south band beside their ports through global
       placement (``flow/r1300/lsu_band.tcl``), so the long wire ends at a
       register.
     - The ``lsu_ports`` group at each stage (+187.8 ps after the round)
       and the top's slack check at sign-off.
   * - T5
     - CI takes 23 to 28 minutes, one step at a time, and a second top
       flow does not fit in the rest.
     - serious
     - The two top flows run side by side (``ci-levels``); one top flow
       peaks at 2.4 GB and takes about 4 minutes at 8 cores here. The
       whole CI run still took 43 minutes beside a top's sign-off run,
       over the aim; it is listed as open.
     - The run table's CI row of b764578.

Protocol models
---------------

The tag protocol and the dispatch pipeline that reads and writes it are
model-checked in Murphi (``make -C model``), at the smallest sizes at which
requests collide. Each model also has seeded faults, and every one of them
must be found, so each check is seen to fail.

============  =====================================================  ==========
Model         Size                                                   Faults
============  =====================================================  ==========
tag protocol  2 branch tags, 1 load tag, 3 operations, one           6
              resolution port and the kill
pipeline      2 branch tags, 2 load tags, groups of 2, 5 entries,    11
              one resolution port and the kill
============  =====================================================  ==========

In the latest runs of ``make -C model`` (commit 35f3f3c) the tag model found
no error in 347,376 states (7 s) and the pipeline model none in 381,322
states (27 s), and each of the 17 seeded faults was found. The model's own notes describe every
check in full.

The tag model checks ownership (no mask holds a free or draining tag, and the
cluster holds exactly the live and draining tags), that no stale resolution
reaches a tag's next owner, and that the window always drains. The pipeline
model runs cycle by cycle with every table of the Pipeline document and
checks the outcome of each port case, the killed flags on ``res_alloc_*``,
that no operation keeps a free or draining tag, and that the window drains
once rename stops. Both drain bounds are shown to be tight, because a bound
one step shorter fails.

The tag model takes each message as atomic, so it has no pipeline timing,
no groups, no banks and no two ports resolving one tag. The pipeline model
leaves out the generation bits, more than one resolution port and more than
one bank, groups with two branches or two loads, the bank's select and
everything after it (an entry leaves in the cycle it is safe), the
rotation, reset and the ring. A larger pipeline model (3 branch and 2 load
tags) did not finish within the five-minute limit and is not run.

