Pipeline
========

This page fixes the cycle-by-cycle work of each unit. The port view is in the
interface document; here we say which register holds what, so that the RTL,
the models and the floorplan agree.

Resolution to free
------------------

=====  ===============  ======================================================
Cycle  Where            Work
=====  ===============  ======================================================
0      top, east strip  ``res_*`` into the input registers, each tag also
                        decoded to one-hot
1      top to bank      validation against the tag state (an and-or of the
                        one-hot tag with registered tag vectors), then the
                        wire into every bank's ``bc_`` registers; the same
                        result is registered in the north band as the top's
                        own copy of the broadcast
2      bank             decode tags, clear mask columns, apply the kill,
                        register the safe flags
3      bank             select-and-update, SRAM read address
4      bank             SRAM read into the candidate registers
5      bank to top      ``cand_*`` wire into the merge's arrival registers
6      top              relative stamps, pairwise age compare
7      top              rank, credit limit, select into the output registers,
                        ``take_*`` registers
8      top, north edge  ``free_*`` at the rename port
9      top, south edge  ``lsu_*`` at the load-store port
=====  ===============  ======================================================

An entry reaches ``free_*`` within nine cycles of the resolution or kill that
makes it safe when all of the following hold:

* In the first cycle in which the bank can select it (cycle 3 above, or A+4
  below for an operation accepted in the resolution's own cycle A), no older
  entry of its bank and parity waits for selection.
* When it is made safe, the window holds at most fifteen entries older than
  it, or seven for an operation accepted in the resolution's own cycle,
  which has no cycle to spare in the merge.
* The free limit is eight.
* The block holds at least eight credits in every cycle until the entry is
  freed.

Each older entry of its bank and parity that waits for selection delays the
entry by a cycle, and more older entries can hold it in the merge for a cycle
or send it back to its bank.

Validation is combinational from the input registers. The tag state in
``top_tags`` lags the broadcast by one cycle, so validation must see it with
the releases of the broadcast copy taken out. Without that, a resolution
repeated one cycle after the first would be taken again, set no error, and
could release the tag in the cycle it is given to a new owner (found by the
pipeline model). We form that view a cycle early and keep it in registers in
``top_resolve``: for each tag and generation, whether the tag is live, and
whether it is draining. They load from the inputs of the ``top_tags`` state
registers, with the releases of the copy that is registered in the same
cycle taken out. Validation is then an and-or of each one-hot tag with these
vectors, a few gates between the registers and the broadcast wire. A late
resolution of a tag that the copy's kill frees still goes out as a clear;
every entry that carries it is killed, so it changes nothing.

Dispatch to bank write
----------------------

=====  =====================  ================================================
Cycle  Where                  Work
=====  =====================  ================================================
A      top, north edge        ``disp_*`` into the input registers
A+1    top, dispatch stage    tags, masks, entry choice, rotation, stamps;
                              registered into ``wr_*`` for the banks and into
                              the report stage
A+2    top to bank            ``wr_*`` wire into the bank's write registers,
                              which apply the bank's broadcast registers;
                              ``disp_entry`` at the rename port;
                              report stage forms the killed flags
A+3    bank                   entry written, safe flag registered, SRAM
                              written; ``res_alloc_*`` at the east port
A+4    bank                   earliest select
A+9    top, north edge        earliest free of the operation
=====  =====================  ================================================

An operation accepted in the cycle of a resolution that makes it safe reaches
the rename port in cycle 9, which meets the bound with nothing to spare.

Tag state and the broadcast copy
--------------------------------

``top_tags`` keeps, for each of the 32 branch and 32 load tags, its state,
its generation and its branch mask (the branch tags that were outstanding
when it was allocated). It applies the broadcast from the top's registered
copy, one cycle after validation:

* a resolution frees a live tag, returns a draining one, and clears the
  tag's column in every per-tag branch mask;
* a kill of branch tag ``k`` frees ``k`` and moves every tag whose branch mask
  holds ``k`` from live to draining or from new to free;
* the dispatch stage forms masks from the outstanding set with the copy's
  clears taken out, so that a tag released in this cycle is never captured.

The protocol models fixed four rules that the tag state must follow:

* the dispatch stage captures exactly the tags that are new or live once the
  copy is applied, so a tag that the copy's kill frees is never captured;
* a tag turns live when its report register loads (end of cycle A+2), so a
  kill whose copy applies in A+3 drains it rather than freeing it;
* the report stage takes its killed flags from the copy, so only a group
  accepted in the kill's own port cycle is reported killed;
* a kill's freed set is read from the registered per-tag branch masks when
  the copy is applied, which includes tags allocated in the kill's
  validation cycle.

A tag freed at the end of a cycle may be allocated from the cycle after next
(the free list is refilled from registers). By then
its clear has reached every bank, every operation between the dispatch stage
and the bank write, and every per-tag mask.

Merge
-----

The merge keeps two ranks of sixteen candidates: the arrivals of this cycle
and those of the cycle before. A candidate that ranks below the credit limit
in its first cycle, but within the next eight, is held for one more cycle and
competes again, ahead of younger arrivals. If it loses again it goes back to
its bank. The age relation between the two ranks is computed in the compare
stage, so the rank stage sees 32 positions with all their pairwise order
known, and counts for each how many valid positions are older.

Stamps are compared relative to the start of the oldest quarter of the stamp
range that holds live entries. The top keeps a count of live entries in each
quarter; dispatch increments it, a free decrements it, and dispatch never
enters a quarter whose count is not zero.
