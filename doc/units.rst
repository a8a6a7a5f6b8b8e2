Units
=====

The bank holds the entries and picks candidates, and the top feeds the banks
and merges what they pick. Each unit below is one RTL module of the same
name. Register counts are given at 48 entries, the size set from trial
synthesis, and change with ``ENTRIES``. A bank then holds 4,144 flops. The
cycles are those of the Pipeline document.

Bank units
----------

``rob_bank`` registers every port before use. The broadcast registers are
decoded into four 32-bit column vectors (branch clears, load clears, this
cycle's kill and the kill of the cycle before), which go to every entry. The
write registers drop the columns cleared by the broadcast registers as they
load, and the kill of that same broadcast is applied a cycle later, when the
write enters its entry. Together these give the rule of the Interfaces
document that a write takes every broadcast from the cycle before it is
presented.

==================  ==========  ==============================================
Registers           Bits        Contents
==================  ==========  ==============================================
reset               1           the core reset from the top, registered
broadcast           54          ``bc_*`` as presented
previous kill       6           the kill of the broadcast before
write               105         ``wr_*``, masks with the broadcast's clears
                                taken out
==================  ==========  ==============================================

bank_entry
~~~~~~~~~~

``bank_entry`` holds the state of every entry. Each cycle it clears the
broadcast's columns in the masks of every valid entry, and marks killed
every entry whose branch mask holds the killed tag. A write loads the entry
from the write registers, with the current clears taken out and both kills
applied.

=============  ====  =========================================================
Register       Bits  Meaning (each entry)
=============  ====  =========================================================
valid          1     the entry holds an operation
nominated      1     the entry is a candidate and waits for its take
killed         1     a kill has reached the entry
branch mask    32    branch tags the entry still waits for
load mask      32    load tags the entry still waits for
eligible       1     valid, not nominated, and killed or with both masks zero
=============  ====  =========================================================

This is 68 flops an entry, 3,264 in a bank. The masks and the killed bit sit
behind one clock gate for each entry, which opens on a write to the entry or
on any broadcast while the entry is valid. The eligible flag is registered
from the next state of the other five, so that it already reflects this
cycle's clears, kills, nominations and takes. It is what the Interfaces
document calls safe.

bank_age
~~~~~~~~

``bank_age`` orders the entries and picks the oldest eligible entry of each
parity. Only entries of one parity are ever compared, so it keeps two
triangular matrices of 24 entries, one bit for each pair (276 bits each, 552
in all). A bit is set when the higher-numbered entry of its pair is the
older. A write makes its entry younger than every other entry of its
parity, so the matrices change only on writes, and each one's clock is gated
on the writes of its parity.

An eligible entry is granted when no older eligible entry of its parity
exists. The result is a one-hot grant for each parity, and the granted
entry's word address (its index divided by two), which goes straight to the
SRAM of that parity as the read address.

bank_record
~~~~~~~~~~~

``bank_record`` holds the commit records in two ``rob_sram_64x64``, even
entries in one and odd in the other, at word address index divided by two.
Only the low 34 bits of 24 words are used at 48 entries. The write mask
covers the 34 record bits alone, so the upper bits are never written. A
record is written in the cycle its entry is written and read when its entry
is granted. The SRAM's read is registered, so the record appears in the
cycle after the grant. The unit has no flops of its own.

bank_candidate
~~~~~~~~~~~~~~

``bank_candidate`` turns each grant into a candidate and applies the take
that comes back for it. For each parity, the granted word and its killed
flag are registered in the select cycle, and in the next cycle they go into
the candidate registers together with the record from the SRAM. The word
then runs down a four-stage delay line, so that it is at hand when the take
registers load three cycles after the candidate was shown, and in one more
stage when the candidate is held.

===============  ====  =======================================================
Register         Bits  Meaning (each parity)
===============  ====  =======================================================
select           7     granted word, valid and killed flag
candidate        41    ``cand_*`` of this parity
delay line       24    word and valid of the last four candidates
take             3     ``take_accept``, ``take_hold`` and ``take_late``
held             6     word and valid of a held candidate
===============  ====  =======================================================

An accept, or a late take of a held candidate, frees the entry. Any other
outcome clears its nominated bit, so that it becomes eligible again. The
candidate registers are clock gated on a valid select.

The select-and-update loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The one loop of the design that closes in a single cycle runs through
``bank_entry`` and ``bank_age``. It starts at the eligible flags, goes
through the age matrix's pick to the grants, sets the nominated bits of the
granted entries, and ends at the eligible flags again, now cleared for the
granted entries.

The loop cannot be pipelined, because each cycle's pick must leave out the
entries picked in the cycle before. If the eligible flags were a cycle late,
an entry would be granted twice and appear as two candidates. For the same
reason the eligible flag is registered from the next state of valid and
nominated, and not from their current values. An entry freed by its take in
this cycle, or granted in this cycle, is then never eligible in the next.

The logic in the loop for one entry is an AND of each other same-parity
entry's eligible flag with one matrix bit, a 23-input OR, and the update of
two flags. The grant also feeds the encoder of the SRAM read address, whose
setup at the macro ends the longest branch of the loop. Both must fit one
cycle at 800 ps, since the 1.25 GHz revision's timing ECO may not change
the RTL. Release 1.2 changes only the register-file wrapper, by a
functional ECO in both bins (see Clocks, resets and test).

Top units
---------

top_dispatch
~~~~~~~~~~~~

``top_dispatch`` takes a group from the dispatch port and turns it into
eight bank writes in one stage. In that stage each branch and load takes the
next tag from the free lists of ``top_tags``, and each slot takes as its
masks the outstanding tags together with the tags of the older branches and
loads of its group. Slot ``i`` goes to bank ``(r + i) mod 8``, at that
bank's lowest free entry, and the slots get consecutive dispatch stamps. The
outstanding set is the set of tags that are new or live once the top's
registered copy of the broadcast is applied, so a tag released in this
cycle, or freed by a kill that is applied in this cycle, is never captured.
The per-tag branch mask of a newly allocated tag is the branch part of the
same capture. Between the
mask capture and the bank write an operation takes every clear and kill that
passes, as the Pipeline document lists.

The results are registered toward the banks, toward the rename port, and
into a report stage. The report stage marks the operations that a kill of
their own acceptance cycle reaches, before their tags go to the execution
cluster. It takes that kill from the top's copy of the broadcast, which in
that cycle holds the kill presented at the port in the acceptance cycle, so
a kill of a later cycle never marks the group. A tag turns live when the report stage
loads it, a cycle before ``res_alloc_*`` shows it, so a kill applied in
between drains it instead of freeing it and the cluster's cancel finds it
draining.

``disp_ready`` is registered, so when the next group is accepted up to three
groups can still need room: the one in the dispatch stage, the one at the
port and the next one. It is therefore set only while every bank has three
free entries, each kind of tag has eight free tags beyond those of the group
in the dispatch stage and eight more if a group is accepted, the next 24
stamps stay out of any quarter that holds live entries, and the
configuration does not hold dispatch. The group at the port is counted as
eight branches and eight loads whatever it holds, so of the port inputs only
``disp_valid[0]`` reaches ``disp_ready``, through the accept. The free tag
counts come from registers in ``top_tags``.

==========================  ================================================
Registers                   Contents
==========================  ================================================
dispatch input              the ``disp_*`` inputs of one group
rotation                    the bank that slot 0 of the next group goes to
stamp                       the next dispatch stamp
entry free maps             one bit for each entry of each bank
lowest free entry           for each bank, the entry the next write uses
write                       ``wr_*`` for each of the eight banks
report                      tags, kinds, entries and rotation of the group
                            on its way to ``res_alloc_*``
outputs                     ``disp_ready``, ``disp_entry_valid``,
                            ``disp_entry``, ``res_alloc_*``
==========================  ================================================

A written entry leaves its bank's free map, and an entry shown on the free
port joins it again.

top_tags
~~~~~~~~

``top_tags`` keeps the state of the 32 branch tags and the 32 load tags. It
applies the broadcast from the top's registered copy, a cycle after
validation. A clear frees a live tag and a return frees a draining one. A
kill frees the killed tag, and moves every tag whose branch mask holds it
from live to draining or from new to free. That set is read from the
registered per-tag masks when the copy is applied, not at validation, so a
tag allocated in the validation cycle is caught too. A release of a tag wins
over the kill of an older branch in the same copy, which is how a
resolution of a tag that the same kill frees counts as its return. Every tag that is released has
its column cleared in every per-tag mask in the same cycle, so a reused tag
never appears in an older tag's mask and a later kill of it cannot free an
older branch's tag.

Validation reads the tag state a cycle before the copy of the previous
broadcast has been applied to it. ``top_tags`` therefore gives
``top_resolve`` the inputs of its live, draining and generation registers,
and ``top_resolve`` takes the releases of the copy out of them as it
registers its own view, so a second resolution of a tag in the next cycle is
seen as a resolution of a free tag.

The lowest eight free tags of each kind are listed one cycle ahead from the
registered state, so the dispatch stage only selects from the lists. The
search for the tags that refill a list runs in four groups of eight at once.
Each group compacts and counts its own free tags that are not listed yet, and
the compacted lists are then merged pairwise, each merge selected by the count
of its lower list.

The free tags of each kind are also counted for ``disp_ready`` into a
register: the tags free in this cycle or released by the copy, less those
that the dispatch stage takes. That is the next cycle's count, except for
new tags that a kill frees, which are counted a cycle later. The register
keeps the count of 32 tags out of the ready path. In the table, every register
but the free lists and the free counts is kept for each of the 64 tags.

================  ======  ====================================================
Register          Bits    Contents
================  ======  ====================================================
new               1       allocated, not yet reported
live              1       reported, waiting for its return
draining          1       freed by a kill while live, waiting for its
                          return (a tag with none of the three is free)
generation        1       flips on every allocation
branch mask       32      the branch tags outstanding when the tag was
                          allocated
free lists        2 x 40  the lowest eight free branch and load tags
free counts       2 x 6   free branch and load tags for ``disp_ready``
================  ======  ====================================================

top_resolve
~~~~~~~~~~~

``top_resolve`` sits in the east strip next to the resolution pins. The
``res_*`` inputs are registered there, and each tag is also decoded to
one-hot on its way in. In the next cycle each resolution and the kill are
checked against the state and generation of their tag, as an and-or of the
one-hot tag with the accepted-tag vectors below. A resolution of a live tag
with the right generation becomes a clear, and a kill of one becomes a kill.
A branch resolution of the tag that the same cycle's kill names is dropped.
The kill is taken exactly when its tag is in use with its own generation, so
whether the resolution names the kill's tag and generation decides it, and
that comparison is made at the port.
A resolution or kill of a draining tag becomes that tag's return and is not
broadcast. The clears and the kill drive the wires into every bank's
broadcast registers with no register between, and the whole result,
returns included, is registered once more in the north band as the top's
own copy of the broadcast. ``top_tags`` and ``top_dispatch`` apply that copy
a cycle later. The outcome of every case is in the Interfaces document
(Resolution).

A resolution of a tag that the same cycle's kill frees, as a younger branch
or a load, still goes out as a clear. Every entry that carries such a tag
also carries the killed tag, so it is killed in the same cycle and the clear
changes nothing in the banks.

================  ======  ====================================================
Registers         Bits    Contents
================  ======  ====================================================
resolution input  63      ``res_*`` as presented, ignored in reset
one-hot tags      288     the nine tags decoded, zero where the port is not
                          valid
kill match        8       for each branch port: the kill names its tag, and
                          the kill names its tag and generation
accepted tags     256     for each kind, tag and generation: the tag is live,
                          and the tag is draining, in this cycle's view
generation copy   9       the ports' generations again, for the release terms
broadcast copy    63      clears, returns and the kill with their tags
error pulses      2       a ``free_error`` or ``gen_error`` case this cycle
================  ======  ====================================================

The accepted tags load in the cycle before they are read, from the inputs of
the ``top_tags`` state registers with the releases of the copy that is
registered in the same cycle taken out. They are therefore always the state
with the copy applied, and the broadcast needs no lookup into ``top_tags``.

The error pulses go to the core's status bits, which hold them until a
STATUS write from the ring clears them.

top_merge
~~~~~~~~~

``top_merge`` turns the banks' 16 candidates into up to eight frees. In its
arrival cycle the candidates are registered in the north band. In the
compare cycle each stamp is taken relative to the start of the oldest
quarter that holds live entries, and every pair is ordered, among the
arrivals and against the candidates held from the cycle before. The rank
cycle therefore sees 32 positions with their order known, and counts for
each how many valid positions are older. It frees the oldest, up to the
smaller of the credit count and the free limit, in age order into the output
registers, and sets the take registers for the banks.

An arrival that misses the limit by fewer than eight places is held and
competes again in the next cycle. It then ranks ahead of every younger
arrival, so it leaves in that cycle unless older candidates fill the limit.
If it loses again it goes back to its bank. An arrival further down goes
back at once.

The live entries of each stamp quarter are counted here. A dispatch adds its
group to its quarters and every free leaves its own. The oldest quarter with
live entries is the first that holds any, counting on from the quarter of
the last dispatched stamp.

==================  ==========================================================
Registers           Contents
==================  ==========================================================
arrival             ``cand_*`` of all eight banks
rank                the arrivals with their pair order, toward the rank cycle
held                the candidates held from the cycle before, and their
                    order
credit count        9 bits, zero after reset, saturating at 511
quarter counts      four counts of 9 bits, and the oldest live quarter
free output         ``free_*``
load-store output   ``lsu_*``, one cycle after ``free_*``, in the south band
take                ``take_accept``, ``take_hold`` and ``take_late`` for
                    each bank
==================  ==========================================================

top_ring
~~~~~~~~

``top_ring`` runs the ring packet path and the ring registers (CONFIG, XFER
and STATUS, listed in the Interfaces document) on ``ring_clk``, and holds
every crossing between ``ring_clk`` and ``clk``. There are three
handshakes, each a four-phase request and acknowledge whose two control bits
pass through ``rob_sync``:

* the configuration, from the ring to the core, after a CONFIG write and as
  a reload after either reset
* the clear of the core's error flags, after a STATUS write with bit 15 set
* the core's status, from the core to the ring, raised again as soon as the
  previous one ends, so STATUS is renewed every few ring cycles

The data of each handshake stays steady from its request until its
acknowledge, so it is only sampled while stable. Each domain's reset is
synchronized into the other by ``rob_reset_sync`` and resets the other
domain's half of the crossings.

The ring half shows the core that it is out of reset on one more level
through ``rob_sync``. After a reset of either kind, the core half stays in
reset until it has seen that level low and then high again. A level that was
already high before the reset is then never taken as the confirmation.

The core half keeps the free limit and the dispatch hold for
``top_dispatch`` and ``top_merge``. They are reset by the core reset alone,
so a ring reset leaves them as they are. After a core reset the core has no
configuration and holds dispatch until the reload from the ring arrives, so
a dispatch hold set in the ring is never missed. A reload is taken only
while the core has no configuration.

Wrappers
--------

The four wrappers are the only places where a kit cell or macro appears, and
both levels use them.

====================  ========================================================
Module                Contents
====================  ========================================================
``rob_clock_gate``    the kit's integrated clock-gating cell, enabled by
                      ``enable`` or ``scan_en``
``rob_reset_sync``    two stages, asynchronous assertion, synchronous release
``rob_sync``          two-flop synchronizer for levels and handshakes
``rob_sram_64x64``    one ``fakeregfile_64x64`` macro, read and write on
                      ``clk`` up to release 1.1. From release 1.2 each port
                      has its own ``rob_clock_gate``, enabled by ``ren`` or
                      ``wen`` or by ``scan_en``.
====================  ========================================================

The macro samples its read address at the clock edge and holds the word
until the next read. The kit's simulation model of the macro has other
ports, so the project keeps its own model with the macro's pin names.
