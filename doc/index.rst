gumweed-rob
===========

gumweed-rob is the commit and memory-ordering window of one server core. It
holds up to 384 operations from dispatch until every older branch and every
older load has resolved, and then frees them. An entry does not wait for its
own operation to finish, nor for older entries to leave, so entries leave the
window out of program order. Each of the processor's 96 cores carries one
copy.

The block is built in ASAP7. The first revision runs the core clock at
1.20 GHz. The next stepping's top bin runs it at 1.25 GHz, and that revision
is reached by timing ECO on the routed databases of the first, with function,
floorplan, pins, macros and clock tree frozen. Both revisions ship.

Structure
---------

The window is split into eight identical banks of 48 entries. ``rob_bank`` is
a hardened partition, and ``rob_top`` places it eight times as ``u_bank_0`` to
``u_bank_7`` and holds what the banks share:

* tag allocation and the state of every branch and load tag
* the resolution input, its validation and the broadcast to all banks
* the oldest-first merge of the banks' candidates into the frees of a cycle
* the configuration ring, on its own clock

The number of entries in a bank is the parameter ``ENTRIES``, which may lie
between 24 and 48 and is always even. The plan started from 40, and trial
synthesis of the bank came out far smaller than the plan's estimate, so it
was set to 48, the top of the range. Dispatch and free rates do not depend
on it.

The specification's estimates were 31,000 cells a bank, 30,000 at the top
and about 280,000 placed cells in all. With ``ENTRIES`` at the top of its
range and no logic added for size, the measured counts are lower for the
banks and higher for the top:

==========  ==========  ==================  ================================
Level       Estimate    Measured (placed)   Basis
==========  ==========  ==================  ================================
bank        31,000      about 19,500        routed bank of the netlist
                                            freeze, 48 entries (19,517)
top         30,000      about 89,000        routed top of the netlist freeze
                                            (89,081 of its own cells)
block       280,000     about 245,000       eight banks and the top
==========  ==========  ==================  ================================

A bank keeps its masks in 3,072 flops and its records in two SRAMs, which is
about 40% fewer cells than the estimate assumed. The top's own logic
synthesizes to 65,351 cells, more than twice the estimate, because the tag
state keeps a branch mask of 32 bits for each of the 64 tags, validation keeps
its own registers of the tag state, and the merge ranks 16 arrivals against
16 held ones. About 23,700 cells more are repeaters and hold cells on the
wires across the top (runs/closure.rst).

A bank keeps the two tag masks of each entry in flops, because a resolution
clears one column of them in every entry in a single cycle. The commit record
of each entry (the released physical register, the load-store queue index,
the exception state and the dispatch stamp) sits in one of two small
register-file SRAMs, even entries in one and odd entries in the other. Each
bank also has an age matrix that orders its entries.

The block talks to four neighbours, one on each edge.

==================  =====  ==================================================
Neighbour           Edge   What crosses
==================  =====  ==================================================
rename              north  dispatch groups in, ready and entry numbers out,
                           freed entries out and credits in
execution cluster   east   branch and load resolutions and kills in, tag
                           allocations out
load-store unit     south  queue index and exception state of freed entries
configuration ring  west   ring packets in and out, on ``ring_clk``
==================  =====  ==================================================

Normal operation
----------------

Rename offers a group of up to eight operations a cycle, oldest in slot 0,
and the top accepts it whole when ``disp_ready`` is high. The top gives every
branch a branch tag and every load a load tag, from pools of 32 each. It
records with each operation the tags that are still outstanding, as the
operation's branch mask and load mask. An operation later in the group also
sees the tags taken by the older operations of its own group.

The group is then spread over the banks, one operation to a bank, and the
starting bank rotates by the size of each group so that the banks fill
evenly. In each bank the top picks the lowest free entry and writes the
operation there, its masks into the entry's flops and its commit record into
the SRAM of the entry's parity. Rename then learns the entry numbers, and the
execution cluster learns the tags, which it needs before it can resolve them.

When the execution cluster resolves a tag, the top checks it against its own
tag state and broadcasts it to all eight banks, which clear that tag's column
in every entry. An entry whose two masks are both zero is safe. Every cycle
each bank nominates its oldest safe even entry and its oldest safe odd entry,
reads their commit records and sends both to the top as candidates. The top
orders the 16 candidates by age and frees up to eight of them, as far as
rename's credits and the configured free limit allow. Rename gets each freed
entry's number, its released register and its killed flag. The load-store
unit gets its queue index and exception state one cycle later, and rename
returns credits as it makes room.

A candidate that ranks below the credit limit, but within the next eight
places, is held for one more cycle and competes again ahead of younger
candidates. Any other candidate that is not freed, and a held one that loses
again, goes back to its bank, where it becomes eligible again.

Example
~~~~~~~

Suppose branch A holds branch tag 3 and no load is outstanding. In cycle 100
rename sends a group of three: branch B, load L and an add X. The rotation
stands at bank 5.

=====  ====  ===========  ===========  ==============
Slot   Op    Bank         Branch mask  Load mask
=====  ====  ===========  ===========  ==============
0      B     5            {3}          {}
1      L     6            {3, 7}       {}
2      X     7            {3, 7}       {2}
=====  ====  ===========  ===========  ==============

B takes branch tag 7 and L takes load tag 2, and the rotation moves on to
bank 0. The entry numbers reach rename in cycle 102 and the tags reach the
execution cluster in cycle 103, so the cluster may resolve them from cycle
104.

Branch A resolves in cycle 110. Column 3 is cleared in every bank, B's masks
are now empty, and B is freed at the rename port in cycle 118 and at the
load-store port in cycle 119. B resolves correctly in cycle 115, so L becomes
safe and leaves in cycle 123. X still waits for L's data. When that returns
and tag 2 resolves in cycle 240, X is freed in cycle 248. The cycles between
a resolution and the free, and the conditions under which the design meets
the specification's nine, are in the Pipeline document (Resolution to free).

Mispredicts and kills
---------------------

The execution cluster can kill one branch tag a cycle. Every entry that
carries the tag is marked killed, and a killed entry counts as safe, so it
leaves at once with its killed flag set, while older entries that are still
waiting stay. The killed tag and every tag allocated after it are freed. A
safe entry carries no unresolved tag, so a kill never reaches a candidate
that is already on its way to the merge.

In the example, suppose B mispredicts instead and the kill of tag 7 arrives
in cycle 115. L and X carry tag 7, so both are killed and leave together
around cycle 123. Load tag 2 was allocated after B, so the kill frees it as
well. Its load may still be waiting on memory, and a late resolution of that
load must not clear the tag's next owner. The freed tag is therefore held as
draining until the cluster returns it, here by resolving tag 2 when the
data arrives, and only then can it be allocated again. The cluster returns
every tag exactly once. Each tag also carries a generation bit, and a
resolution with the wrong generation is ignored and counted as an error, but
that is a check on the cluster and not what keeps the tags apart.

From the cycle after a kill, rename offers no operation from the killed
branch's wrong path. A group that it was holding while ``disp_ready`` was low
is withdrawn, because the block cannot tell a wrong-path group from a good one
and would never kill it.

Age across banks
~~~~~~~~~~~~~~~~

Within a bank the age matrix gives the order. Across banks each record
carries a 10-bit dispatch stamp, and the merge compares stamps. Because
killed entries leave while an older unsafe entry stays, the live stamps can
spread over more than half of the 1,024 values, where a plain modulo compare
would order them wrongly. The top therefore counts the live entries in each
quarter of the stamp range, dispatch never enters a quarter that still holds
live entries, and the merge compares stamps relative to the start of the
oldest quarter that holds any. That order is exact.

Errors, resets and configuration
--------------------------------

A resolution or kill of a free tag, or with a stale generation, changes
nothing and sets an error bit that the configuration
ring can read and clear. The ring also sets the free limit and a dispatch
hold. The ring runs at 100 MHz on its own clock, and all its crossings into
the core clock stay inside the top.

Each clock domain has its own reset. A core reset alone empties the window
and afterwards reloads the core's configuration from the ring. A ring reset
alone leaves the core running with the configuration it has. A transfer
between the domains that a reset cuts is dropped whole and reported to the
ring. The Clocks, resets and test document gives each case.

Further documents
-----------------

========================  ====================================================
Document                  Contents
========================  ====================================================
Interfaces                every port of both levels, the cycle of each
                          transfer and the outcome where requests meet
Pipeline                  which register holds what in each cycle
Units                     every unit of both levels and the bank's
                          select-and-update loop
Clocks, resets and test   clocks, resets, modes, scan and clock gating
Floorplan                 both levels' outlines, placement, pins and power
                          grid, with their derivation
Design review             the failing cases found in the plan and where each
                          is covered
Integration notes         what chip integration needs to connect and sign off
                          the block
Release 1.0               the revisions, their sign-off runs and hand-off
                          sets, and what is listed as missed
========================  ====================================================
