Integration notes
=================

gumweed-rob is delivered as one hardened block, ``rob_top``, with its eight
``rob_bank`` partitions inside. Each core carries one copy. These notes give
what the core's integration must connect and guarantee. The ports themselves,
and the cycle of every transfer, are in the Interfaces document.

Pins and budgets
----------------

Every port is registered inside the block. The budgets below are the share
of the period spent outside the block, at the slow corner, and are
fractions of the period so that they hold for both revisions.

==================  =====  =================  =====  ========================
Interface           Edge   Ports              Dir    Outside the block
==================  =====  =================  =====  ========================
dispatch            north  ``disp_*``         in     45%
dispatch ready and  north  ``disp_ready``,    out    50%
entry numbers              ``disp_entry*``
free return         north  ``free_*``         out    50%
credits             north  ``free_credit``    in     45%
resolutions, kill   east   ``res_br_*``,      in     65%
                           ``res_ld_*``,
                           ``res_kill_*``
tag allocation      east   ``res_alloc_*``    out    65%
load-store output   south  ``lsu_*``          out    40%
configuration ring  west   ``ring_in_*``,     both   4 ns, in both modes
                           ``ring_out_*``
scan                any    ``scan_*``         both   50%
==================  =====  =================  =====  ========================

In ``shift`` mode every port other than the ring's carries half the shift
period outside. The budgets count from the mean clock arrival at the block's
registers, with every input driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. The core clock enters at the middle of the north edge and
``ring_clk`` on the west edge. Pin counts and the outline are in the
Floorplan document.

Clocks and resets
-----------------

``clk`` is the core clock, at 1.20 GHz in the first revision and 1.25 GHz
in the second, where it comes from the bin's own PLL. ``ring_clk`` runs at
100 MHz with no phase relation to ``clk``. Both run at 100 MHz in scan
shift.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time,
in any order, and for any length. Each is synchronized inside the block. No
sequence between them is needed, and a reset of either domain alone is
supported, as the Clocks, resets and test document describes.

Obligations on rename
---------------------

Dispatch
~~~~~~~~

* Slots are filled from slot 0 without gaps, oldest first.
* A group is taken whole in any cycle in which ``disp_valid[0]`` and
  ``disp_ready`` are high. The block does not look at what was offered in
  earlier cycles, so a group held while ``disp_ready`` is low may change.
* An operation that is both a branch and a load is taken as a branch.
* After a kill at the resolution port in cycle N, rename offers no
  operation of the killed branch's wrong path from cycle N+1 on, and
  withdraws any such group that it is holding. The block would accept a
  wrong-path group after the kill as a good one.
* The entry numbers of each group come back on ``disp_entry`` and must be
  taken when shown, because the block does not repeat them.
* A branch's own tag is not in its masks, so a branch can be freed before it
  resolves. A later kill of that branch still kills every younger
  operation.

Credits
~~~~~~~

* The credit count is zero after a core reset, so rename must grant credits
  before any entry can be freed. It grants them on ``free_credit``, 0 to 8 in
  a cycle.
* The credits that rename has granted and the block has not yet spent must
  never exceed 511, because the count saturates there.
* Every free shown on ``free_*`` must be taken when shown. The block never
  shows more frees than it holds credits.

Obligations on the execution cluster
------------------------------------

* A tag may be resolved or killed only from the cycle after it is reported
  on ``res_alloc_*``, and always with the generation reported with it.
* Every tag reported live is returned exactly once: by its resolution, by
  the kill of that branch tag, or, for a tag freed by the kill of an older
  branch, by a resolution that stands as a cancel. A tag reported killed on
  ``res_alloc_killed`` is never returned.
* A tag is never resolved again after it has been returned. In particular,
  once a load's tag has been cancelled after a kill, the data return of that
  load is dropped by the cluster, or the cancel waits for it. The generation
  bit catches a late resolution across one reuse of the tag only.
* A tag freed by a kill stays out of allocation until it is returned. If the
  cluster drops such a return, the tag is lost to the window, and once the
  pool runs out ``disp_ready`` stays low.
* At most four branch resolutions, four load resolutions and one kill are
  presented in a cycle.

A resolution or kill of a tag that is free or not yet reported, or with the
wrong generation, is ignored and sets an error bit in the ring's STATUS
register, which software can read and clear. The block cannot detect other
breaches of these rules.

Load-store unit
---------------

The load-store unit receives each freed entry's queue index, exception
state and killed flag one cycle after rename sees the free, up to eight in a
cycle. It cannot hold the block off, so it must take every transfer.

Configuration ring
------------------

The block is one stop on the chip's configuration ring. It passes every
packet with a non-zero hop count on, one ``ring_clk`` later, and takes the
packet whose count is zero. After a ring reset alone the ring's CONFIG
register reads its reset value while the core keeps the configuration it
had, so software that wants the core to use another setting should write
CONFIG again and wait for XFER[0]. After a core reset the core takes its
configuration from the ring again, and dispatch stays held until it has.

Scan
----

``rob_top`` has ``8 * BANK_CHAINS + TOP_CHAINS`` scan chains, 31 at 48
entries. The bank chains come first, bank 0 lowest, then the
top's own. The last chain is the ring's and shifts on ``ring_clk``, and
every other chain shifts on ``clk``. ``scan_en`` is timed on ``clk`` and
reaches both domains. Each chain holds at most 1,500 flops of one clock
domain, so no lockup latches are needed at the block's edge either.

Power
-----

The block is fed on its M7 straps. Its own static IR drop is held to 3% of
the supply, shared equally between the banks and the top, with 2 mW assumed
for each of the 16 SRAM macros. Any drop in the chip's grid above the block
comes on top of that.

Hand-off views
--------------

Both revisions are handed off at both levels:

* GDS
* LEF abstract
* Liberty timing views at the slow and fast corners
* the routed netlist
* SPEF at each corner
* the SDC of each mode

The 1.25 GHz revision also brings its ECO scripts and the record of each
ECO round. The SRAM macros have a typical timing view only, so every arc in
the Liberty views that passes through an SRAM is an estimate. None of these
views has been built yet.
