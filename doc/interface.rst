Interfaces
==========

gumweed-rob has two levels. ``rob_top`` is the block that the core sees, and
``rob_bank`` is the hardened partition that ``rob_top`` places eight times
(``u_bank_0`` to ``u_bank_7``). This document gives every port of both levels,
the cycle in which each transfer is seen, and the outcome wherever two requests
can meet on one tag, entry, credit or resource. It is written to be verified
from: the reference model and both testbenches follow it.

Cycles are counted on ``clk``. "In cycle N" means that a signal is sampled at
the rising edge that ends cycle N. Vectors that carry one field for each slot
are packed with slot 0 in the low bits (slot ``i`` of a 10-bit field is
``[10*i+9:10*i]``).

Sizes
-----

=================  =======  ==============================================
Name               Value    Meaning
=================  =======  ==============================================
``BANKS``          8        bank partitions
``ENTRIES``        48       entries per bank (even, 24 to 48; planned at 40
                            and set to 48 after trial synthesis)
``SLOTS``          8        operations per dispatch group, frees per cycle
``TAGS``           32       branch tags, and separately 32 load tags
``STAMP``          10 bits  dispatch stamp, 1,024 values in four quarters
entry number       9 bits   ``{bank[2:0], index[5:0]}``
commit record      24 bits  released register, queue index, exception
=================  =======  ==============================================

The commit record of one operation is, from the low bit up:

==========  =====  ===============================================
Field       Bits   Meaning
==========  =====  ===============================================
rel_valid   1      the operation releases a physical register
rel_preg    10     the physical register that is released
lsq         7      load-store queue index
exc         6      exception state (bit 5 valid, bits 4:0 cause)
==========  =====  ===============================================

Inside the block the record travels with its 10-bit stamp above it, as a
34-bit word ``{stamp, exc, lsq, rel_preg, rel_valid}``.

rob_top ports
-------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ============================================
Port            Dir  Width  Meaning
==============  ===  =====  ============================================
``clk``         in   1      core clock, 1.20 GHz
``rst_n``       in   1      core reset, active low, asynchronous
``ring_clk``    in   1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``  in   1      ring reset, active low, asynchronous
``scan_en``     in   1      scan shift enable
``scan_in``     in   N      one input for each scan chain
``scan_out``    out  N      one output for each scan chain
==============  ===  =====  ============================================

N is the sum of the bank chains (``8 * BANK_CHAINS``) and the top's own
chains (``TOP_CHAINS``). The bank chains come first, bank 0 lowest, and the
top's last chain is the one on ``ring_clk``. With 48 entries a bank has three
chains and the top seven, so N is 31. The scan
outputs are driven low in the RTL and are connected when the chains are
stitched.

Dispatch (north edge)
~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================
``disp_valid``         in   8      slot holds an operation; slots are filled
                                   from slot 0 without gaps, slot 0 oldest
``disp_branch``        in   8      the operation is a branch
``disp_load``          in   8      the operation is a load
``disp_rel_valid``     in   8      record field rel_valid
``disp_rel_preg``      in   80     record field rel_preg, 10 bits a slot
``disp_lsq``           in   56     record field lsq, 7 bits a slot
``disp_exc``           in   48     record field exc, 6 bits a slot
``disp_ready``         out  1      the block accepts a group in this cycle
                                   (registered)
``disp_entry_valid``   out  8      entry numbers of the group accepted two
                                   cycles earlier (registered)
``disp_entry``         out  72     entry number of each slot, 9 bits a slot
=====================  ===  =====  ==========================================

A group is accepted in every cycle in which ``disp_valid[0]`` and
``disp_ready`` are both high. All valid slots are accepted together. An
operation that sets both ``disp_branch`` and ``disp_load`` is taken as a
branch only.

``disp_ready`` is a register. Its value in cycle N depends on whether a
group was accepted in cycle N-1, but never on that group's size, branches or
loads, so such a group is reserved for as a full group. When ``disp_ready``
is high in cycle N, the block has room for two full groups if a group was
accepted in cycle N-1, and for one otherwise. Room for a full group is a free
entry in every bank, eight free branch tags, eight free load tags, and eight
dispatch stamps that stay out of every quarter of the stamp range that still
holds live entries. The room is counted over what is certainly still held in
cycle N: the tags of operations accepted by cycle N-2 that were not returned
at the resolution port before cycle N-1, and the entries of operations
accepted by cycle N-2 that have not appeared on ``free_*`` by cycle N. For
example, with 17 load tags held in that sense and a group accepted in cycle
N-1, ``disp_ready`` is low in cycle N even if that group holds no load.

The RTL decides in cycle N-1 and reserves with more margin, so
``disp_ready`` can be low while the room above is there:

* every bank must have three free entries, for the group in the dispatch
  stage, the group at the port and the next one;
* each kind must have eight free tags beyond those that the groups accepted
  in cycles N-3 and N-2 take, and eight more when a group is accepted in
  cycle N-1;
* the next 24 stamps must stay out of every quarter that holds live entries.

An entry and its stamp count as free there if the entry appeared on
``free_*`` by cycle N-2. A tag counts as free there if it was free in cycle
N-2 or was returned at the resolution port by cycle N-4. A tag that a kill
frees before it is reported counts one cycle later, after a kill by cycle
N-5.

``disp_ready`` is low in reset, after a core reset until the configuration
has been reloaded from the ring (see Configuration ring), and while the ring's
dispatch hold bit is set.

The entry numbers of a group accepted in cycle A appear on ``disp_entry`` in
cycle A+2, slot for slot. Slot ``i`` of a group goes to bank
``(r + i) mod 8``, where ``r`` is 0 after a core reset and advances by the
group's size after each group, so a group never writes two operations into
one bank. Within the bank the lowest free entry is used. An entry shown on
``free_*`` in cycle F is free for the groups accepted from cycle F on. The
testbench must not depend on which entry is chosen beyond these rules.

**Kill against a stalled group.** When a kill arrives at the resolution port
in cycle N, rename offers no operation of the killed branch's wrong path from
cycle N+1 on. A group that it was holding with ``disp_ready`` low is
withdrawn. The block cannot tell a wrong-path group from a good one, so a
group accepted after cycle N is never killed by that kill.

Free return (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================
``free_valid``         out  8      freed entries, from slot 0 without gaps
``free_entry``         out  72     entry number, 9 bits a slot
``free_rel_valid``     out  8      record field rel_valid
``free_rel_preg``      out  80     record field rel_preg
``free_killed``        out  8      the operation was killed
``free_credit``        in   4      credits returned by rename in this cycle,
                                   0 to 8
=====================  ===  =====  ==========================================

All ``free_`` outputs are registered. The entries freed in one cycle are
ordered by age, slot 0 oldest, and none of them is younger than a candidate
that was passed over in the same cycle.

Rename grants credits on ``free_credit``. The block keeps a credit count,
zero after reset, and never frees more entries than it holds credits. Credits
returned in cycle N can be spent on frees that appear in cycle N+2. The count
saturates at 511, so the credits granted up to cycle N, less the frees shown
on ``free_*`` up to cycle N+1, must never exceed 511. The ring's free limit
caps the frees of one cycle (eight after reset).

Resolution (east edge)
~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================
``res_br_valid``       in   4      branch resolution on port ``i``
``res_br_tag``         in   20     branch tag, 5 bits a port
``res_br_gen``         in   4      generation of the tag
``res_ld_valid``       in   4      load resolution on port ``i``
``res_ld_tag``         in   20     load tag, 5 bits a port
``res_ld_gen``         in   4      generation of the tag
``res_kill_valid``     in   1      mispredict kill
``res_kill_tag``       in   5      branch tag of the mispredicted branch
``res_kill_gen``       in   1      its generation
``res_alloc_valid``    out  8      tag report of the group accepted three
                                   cycles earlier, slot for slot
``res_alloc_branch``   out  8      the slot holds a branch tag
``res_alloc_load``     out  8      the slot holds a load tag
``res_alloc_tag``      out  40     the tag, 5 bits a slot
``res_alloc_gen``      out  8      the tag's generation
``res_alloc_killed``   out  8      the operation was killed in its own
                                   acceptance cycle
``res_alloc_entry``    out  72     entry number of the slot
=====================  ===  =====  ==========================================

Every branch gets a branch tag and every load a load tag. A tag carries a
generation bit, which flips each time the tag is allocated. The tags of a
group accepted in cycle A are reported on ``res_alloc_*`` in cycle A+3. The
execution cluster may resolve or kill a tag from cycle A+4 on.

An operation's branch mask is the set of branch tags that are outstanding
when it is accepted, with those of older branches in its own group. Its load
mask is formed the same way from load tags. A resolution or kill at the port
in cycle N applies to every operation accepted in cycle N or earlier, and to
none accepted later.

A tag has four states in the top:

==========  ================================================================
State       Meaning
==========  ================================================================
free        may be allocated
new         allocated, not yet reported on ``res_alloc_*``
live        reported; waits for its resolution or kill
draining    freed by a kill while live; waits for the cluster to return it
==========  ================================================================

At the port, a tag that a group accepted in cycle A takes is new in cycles
A+1 and A+2 and live from its report in cycle A+3.

The execution cluster returns every tag that is reported live exactly once:
by a resolution, by a kill of that branch tag, or, for a tag freed by an
older branch's kill, by a resolution that stands as a cancel. A tag that is
reported killed on ``res_alloc_killed`` is never returned. A draining tag is
not allocated again until it is returned, so a late resolution can never
match the tag's next owner. The cluster never resolves a tag after it has
returned it: a load whose tag it cancelled drops its late data return, or
the cluster holds the cancel until the data returns. The generation bit
catches such an error across one reuse only, and sets ``gen_error``.

Outcomes at the resolution port:

===========================================  ===================================
Case                                         Outcome
===========================================  ===================================
resolution of a live tag, generation equal   the tag's column is cleared in
                                             every entry and the tag is freed
live tag, generation differs                 the resolution or kill is
                                             ignored, ``gen_error`` is set
resolution or kill of a free or new tag      ignored, ``free_error`` alone is
                                             set, whatever its generation
resolution of a draining tag                 the tag is returned and becomes
                                             free, with no other effect
draining tag, generation differs             the resolution or kill is
                                             ignored, ``gen_error`` is set,
                                             and the tag stays draining
two ports resolve one tag in one cycle       taken once, and a port whose
                                             generation differs is ignored
                                             and sets ``gen_error``
kill of a live branch tag                    every entry and in-flight
                                             operation that carries the tag is
                                             killed; the tag and every tag
                                             allocated after it are freed
kill and resolution of one tag, one cycle    a kill
resolution of a tag that the same kill       taken as that tag's return; its
frees                                        carriers are killed anyway
kill of a draining tag                       the tag is returned
kill in the cycle a group is accepted        operations of that group younger
                                             than the branch are killed, and
                                             their tags are reported killed
                                             and are free at once
all tags in use                              ``disp_ready`` stays low
===========================================  ===================================

Tags freed by a kill at the port in cycle N, other than the killed tag
itself, become draining if they were reported by cycle N+2 and free if they
are reported killed.

Load-store output (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===============================================
Port               Dir  Width  Meaning
=================  ===  =====  ===============================================
``lsu_valid``      out  8      the slots of ``free_valid``, one cycle later
``lsu_lsq``        out  56     record field lsq
``lsu_exc``        out  48     record field exc
``lsu_killed``     out  8      the operation was killed
=================  ===  =====  ===============================================

The load-store unit sees each free one cycle after rename does, in the same
slot.

Configuration ring (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ============================================
``ring_in_valid``    in   1      a packet arrives on ``ring_clk``
``ring_in_data``     in   32     the packet
``ring_out_valid``   out  1      a packet leaves, one ``ring_clk`` later
``ring_out_data``    out  32     the packet
===================  ===  =====  ============================================

A packet is ``{hop[7:0], write, address[6:0], data[15:0]}``. A packet whose
hop count is not zero passes through with its count lowered by one. A packet
with hop count zero is taken by this block and leaves with hop count 255 and,
for a read, the register's value in its data field. A write leaves with its
data unchanged. Reads of unused addresses return zero, and writes to them do
nothing.

=======  =========  ==============================================  ========
Address  Name       Fields                                          Reset
=======  =========  ==============================================  ========
0        CONFIG     [2:0] free limit minus one, [3] dispatch hold   0x0007
1        XFER       [0] the last CONFIG write reached the core,     0x0000
                    [1] a transfer is in progress,
                    [2] a transfer or reload was cut by a core
                    reset, or a CONFIG write was taken during one
                    (while ``rst_n`` is low or at the first
                    ``ring_clk`` edge after it rises, at the
                    second edge either way) or overtaken by one
                    before its transfer started
2        STATUS     [0] free_error, [1] gen_error, [2] the core is  0x0000
                    in reset; a write with bit 15 set clears the
                    error bits in the core
=======  =========  ==============================================  ========

Other bits read zero. XFER is read-only, and a STATUS write without bit 15
does nothing. XFER[2] stays set until the next CONFIG write or a ring reset,
and a cut that sets it clears XFER[0].

A write to CONFIG starts a transfer to the core. The core applies the new
configuration and acknowledges it, and XFER[0] is then set. A read taken 8
ring cycles after the ``ring_clk`` edge that takes a CONFIG write shows
XFER[0], or up to 7 ring cycles later when the write finds a transfer or
reload still in progress. STATUS is a copy of the core's status, renewed
every seven ring cycles, so a read taken 11 ring cycles after the resolution
that sets an error shows it. After a core reset, the reload arrives and
``disp_ready`` can rise within four ring cycles after ``rst_n`` rises, with
the ring out of reset.

rob_bank ports
--------------

All bank ports are registered inside the bank. A path between the top and a
bank is a flop, a wire and a flop; the broadcast is the one path with logic
ahead of its wire.

=====================  ===  =====  ==========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronized core reset, active low,
                                   registered like every input, so the bank
                                   takes its inputs from the second cycle in
                                   which ``rst_n`` is high
``wr_valid``           in   1      write one entry
``wr_entry``           in   6      entry index
``wr_branch_mask``     in   32     branch mask
``wr_load_mask``       in   32     load mask
``wr_record``          in   34     ``{stamp, exc, lsq, rel_preg, rel_valid}``
``bc_br_valid``        in   4      branch clears
``bc_br_tag``          in   20     their tags
``bc_ld_valid``        in   4      load clears
``bc_ld_tag``          in   20     their tags
``bc_kill_valid``      in   1      kill
``bc_kill_tag``        in   5      killed branch tag
``cand_valid``         out  2      candidate, bit 0 even entry, bit 1 odd
``cand_entry``         out  12     entry index, 6 bits a candidate
``cand_killed``        out  2      the entry is killed
``cand_record``        out  68     34-bit record word of each candidate
``take_accept``        in   2      the candidate is freed
``take_hold``          in   2      the candidate is held for one more cycle
``take_late``          in   2      the candidate held in the cycle before is
                                   freed
``scan_en``            in   1      scan shift enable
``scan_in``            in   C      scan chain inputs (C = ``BANK_CHAINS``)
``scan_out``           out  C      scan chain outputs
=====================  ===  =====  ==========================================

Bank timing, seen at its ports:

================================================  ============================
Event                                             Cycle
================================================  ============================
``wr_*`` presented                                W
entry valid, masks and safe flag written          W+1
earliest select (SRAM read address)               W+2
earliest ``cand_*`` for the entry                 W+4
``bc_*`` presented                                V
masks cleared and kills applied                   V+1
earliest ``cand_*`` for an entry made safe        V+4
``cand_*`` presented                              C
``take_accept`` and ``take_hold`` for it          C+3
``take_late`` for a held candidate                C+4
earliest ``wr_*`` to an accepted entry            C+4, or C+5 after a late
                                                  take
earliest select of a candidate not freed          C+5, or C+6 after a hold
                                                  without late
================================================  ============================

A write takes every broadcast from cycle W-1 on, so the top forms its masks
from tag state that is at most two cycles old. ``wr_valid`` is only set for a
free entry. A write with both masks zero is safe on arrival.

An entry is safe when it is valid, not nominated, and either killed or has
both masks zero. Each cycle the bank nominates its oldest safe even entry and
its oldest safe odd entry, reads their records, and shows them on ``cand_*``
two cycles later. A nominated entry stays out of selection until its outcome
arrives:

==============================  ==============================================
Take for a candidate            Outcome
==============================  ==============================================
accept                          the entry is freed
hold, then late in C+4          the entry is freed
hold, no late in C+4            the entry is eligible again
neither accept nor hold         the entry is eligible again
accept and hold together        accept
==============================  ==============================================

A kill never touches a nominated entry, because a safe entry carries no
unresolved tag, unless it is already killed. An entry is written only while
free and its record is read only while valid, so no SRAM word is read and
written in one cycle.

Reset
-----

``rst_n`` and ``ring_rst_n`` are synchronized in the top, each with
asynchronous assertion and synchronous release. All other registers reset
synchronously. Each reset must be held low for at least two rising edges of
its own clock (``clk`` for ``rst_n``, ``ring_clk`` for ``ring_rst_n``). The
banks take the core reset two cycles after the merge, so after a core pulse
that no rising edge samples, the merge leaves reset before the banks have
cleared their candidates and can free a stale one.

While a domain is in reset its ports accept nothing: ``disp_ready`` is low,
``free_credit`` and the resolution inputs are ignored, and ring packets are
dropped. After a core reset, ``free_credit`` and the resolution inputs are
taken from the cycle that ends at the third rising edge of ``clk`` after
``rst_n`` rises. After a ring reset, packets are taken from the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises. A core reset alone empties
the window and clears the credit count and tag state; when it ends the core
reloads its configuration from the ring's CONFIG register. A ring reset alone
leaves the core's configuration as it is. The two halves of every crossing
between the domains are reset together, and the core half stays in reset until
the ring half has confirmed through a synchronizer that its own reset has
taken effect, after either reset. A transfer cut by either reset is dropped
whole. A cut by a core reset is reported in XFER[2]; a ring reset clears XFER
with the rest of the ring's registers, so the ring master knows from its own
reset that the transfer did not land. The first access after a reset ends is
accepted in the first cycle in which ``disp_ready`` is high.
